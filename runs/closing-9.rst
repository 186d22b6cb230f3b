Closing run from one commit: run closing-9
==========================================

Run ``closing-9`` is ``make signoff FLOW_THREADS=12 SIGNOFF_CORES=12``
followed by ``make views FLOW_THREADS=12``, in a clean checkout of commit
875bfa7 on an empty build folder, started at 15:15 and not moved while it
ran: every stage from synthesis to sign-off and the views comes from that
one commit (finding F8). ``make signoff`` took 2 h 54 min and the views
2 min, on a new machine of the same kind (15 cores).

Against run ``closing-8`` (bd6fc22) the flow differs in two ways: the ECO
round's setup margin is back at 0.05 ns (commit 875bfa7), and a setup
repair that stops with RSZ-0074 keeps its changes and goes on (commit
20b6e4d). ``sg13g2_buf_1`` stays out of every repair stage. Against run
``closing-7``, which reached -0.013 ns, the one difference in the ECO is
that buf_1 stays out; the placement, tree, repair and routing stages also
keep it out.

Sign-off gave **SIGNOFF FAIL**: 27 classes pass; ``slack`` is open on its
pending row (setup -0.117 ns at the slow corner in ``func`` and ``mbist``,
13 of 20,851 endpoints, TNS -0.878 ns), and ``drc`` fails only because the
pending row for the pSD.b marker of runs ``closing-5`` and ``closing-7``
found nothing under it: the fill cell that ``flow/finish.tcl`` puts back
from commit ccef0d8 cleared it on the full die with seal ring and fill. The
row is taken out of ``signoff/pending`` in commit dd75da9, which changes no
input of any flow stage. ``signoff run`` in full on the same database from
a checkout of dd75da9 (``-j 8``, 40 min) then gave **SIGNOFF OPEN**: 29
classes passed, ``drc`` among them, and ``slack`` open with the same
figures.

.. image:: closing-9.png

The picture is the final database (``final.odb``).

Stages
------

.. code-block:: text

   synth 31 s, place 74 s, cts 132 s, repair 152 s, hold 4 x 14-24 s
   place: -2.680 ns after repair_design, -0.106 ns after repair_timing
     (placement estimate)
   repair: -0.244 ns, hold +0.030 ns, TNS -0.732 ns
   balance 206 s; global_route 388 s: 6.27 m, -1.195 ns before repair,
     -0.100 ns, TNS -0.301 ns and hold -0.003 ns after repair; the same
     figures as closing-8, whose inputs to these stages are the same
   detailed_route 2,700 s: 1 marker, a Metal5 short of net11113 with VDD
     at (1725.86, 1418.10), as in closing-8
   eco_1: -1.871 ns, TNS -387.8 ns, hold -0.014 ns on the extracted wires;
     94 cells added, 110 resized or moved, pins swapped on 39 cells,
     477 nets routed again; session +0.052 ns; route 1,520 s, 0 markers
   eco_2: -0.611 ns, TNS -8.64 ns, hold +0.049 ns; 3 added, 11 resized or
     moved, pins swapped on 21; 70 nets; session +0.050 ns; route 955 s,
     0 markers
   eco_3: -0.202 ns, TNS -1.12 ns, hold +0.054 ns; 7 added, 4 resized or
     moved, pins swapped on 19; 60 nets; session +0.038 ns; route 473 s,
     0 markers
   eco_4: -0.117 ns, TNS -0.758 ns, hold +0.052 ns; no cell added or
     resized, pins swapped on 14; 28 nets; session +0.029 ns; route 460 s,
     0 markers
   finish 7 s, final extraction 22 s, fill 156 s, gds 9 s
   final (flow timing, extracted, one corner a session): func and mbist
     slow -0.117 ns (TNS -0.878 ns), hold +0.193 ns; shift slow +0.302 ns;
     every mode fast +2.247 ns, hold +0.052 ns

The first round's routed result read -0.611 ns after a session at
+0.052 ns; closing-8's read -0.295 ns after a session at +0.156 ns. The fourth
round changed no cell, swapped pins on 14, and its session read
+0.029 ns; its extracted wires read -0.117 ns, as at its start.

Sign-off and own checks
-----------------------

.. code-block:: text

   signoff: SIGNOFF FAIL, 27 passed; failed: drc (pending pSD.b row with
     nothing under it); open: slack
   setup -0.11698 ns func and mbist slow, from u_arbiter.u_p0 copy 0 bit
     40 to u_arbiter.p0_tag_value[53]; hold +0.0518 ns
   drc: 0 markers counted on the full GDS with seal ring and fill; 846
     inside the kit's pad cells not counted (finding F11)
   lvs, routing, antenna, ir, power, clocks, electrical pass
   mutants: survivors 1, 16, 25 (all) and 96, 108 (control), as listed in
     tb/README.rst
   own checks: utilization 56.7%; core skew 0.527 ns slow, 0.304 ns fast
     (extracted); scan shift through all eight chains; MBIST on the final
     netlist, no failing macro; reset_x PASS; drop 10.27 mV VDD and
     10.64 mV VSS at cell pins, 9.06 and 7.71 mV at the macros' pins, at
     1.25 times 139.64 mW (estimate, typical-only SRAM power); core bench
     PASS
   views: 13 views in build/flow/views/manifest.txt

Why the ECO rounds lose on their routing
----------------------------------------

Flow timing on the second and third rounds' databases, each on its own
extraction at the slow corner in ``func``, and the flow's ECO session run
by hand on the third round's inputs on 3 threads, with the slack of three
endpoints reported after each step:

.. code-block:: text

   endpoint                                   start    after      routed and
                                                       repair_timing extracted
   u_arbiter.u_p0 copy 1 bit 9                -0.089   +0.101     -0.092
   u_scoreboard entry 3 data clock gate       -0.122   +0.038     -0.117
   u_pending_miss.u_fill_check copy 1 bit 3   -0.202   +0.073     -0.103

The first two paths have the same cells, sizes and connections before and
after the third round (compared cell by cell in the two extractions'
reports), and their delays agree within 20 ps; the session's repair_timing
alone moved them by 0.16 to 0.19 ns, and the routed result did not keep
it. No other step of the session moved them (repair_design, the slew and
load buffers, hold repair, legalization, the global route's end). On the
same database, ``estimate_parasitics -global_routing`` read the whole design
at +0.079 ns where its extraction read -0.202 ns, with 1.20 to 1.74 times
less wire capacitance than the extraction on seven nets of the first path.
The likely cause is that repair_timing re-estimates on the global routes
every net it touches, pin swaps included, and so reads the paths through
them as faster than their routed wires are; it is not yet shown net by net.

Trial eco-calibrated: scaling each corner's layer capacitance by the ratio
of the signal nets' extracted to estimated wire capacitance in the session
(1.069 slow, 0.840 fast, over all signal nets). It stopped in repair_design
with RSZ-0074 on ``u_core.u_cache.next_fill_line[18]`` once
``estimate_parasitics -global_routing`` had been called in the session, and
the whole-design ratio is too small to account for the 0.16 to 0.19 ns. It
is not in the flow.

Trial eco-no-swap: the flow's ECO round with ``-skip_pin_swap`` on the
setup repair, run as a fifth round on closing-9's fourth-round database on
8 threads (commit dd75da9 with that one change). repair_timing stopped at
once with RSZ-0074 on ``net5939`` (a placement-stage fanout net whose
global route reached 1 of its 4 pins) and changed nothing, so the round
says nothing of pin swapping. Its routing still took the wires off the 140
nets that tie two pins of one macro and the 53 wide-rule clock trunks and
routed them again: 0 markers, and -0.117 ns on the new extraction, as
before. Routing those nets afresh, with nothing else changed, takes
nothing off the worst slack; the rounds' loss comes with the changes that
the session credits.

Open
----

* Setup, at -0.117 ns. Next: find why the incremental global route leaves
  nets that reach only some of their pins (RSZ-0074 in closing-8,
  closing-9's trials and eco-margin), so that the repair can run without
  pin swapping; time each round's changed nets on parasitics that match
  the extraction (or route and extract them within the round), judged by
  the session's figure against the routed round's extraction.
* Run ``closing-7``'s -0.013 ns had buf_1 in the placement-stage repairs;
  with buf_1 out (closing-8, closing-9) the first round's routing loses
  more, so keeping buf_1 out has not paid for itself.
