Closing run with the ECO repairing by sizing alone: run closing-10
==================================================================

Run ``closing-10`` ran in a clean checkout on an empty build folder, on 12
threads, on a new machine of the same kind (15 cores) that runs the flow
about 2.2 times slower than the one of run ``closing-9`` (placement 154 s
against 74 s, detailed routing 5,159 s against 2,700 s). It ran in four
steps, with nothing running between them:

#. ``make build/flow/5_2_route.odb FLOW_THREADS=12`` at commit a47ebe5,
   synthesis through detailed routing;
#. the checkout moved to commit 3ed0811, whose only change to a flow file
   is ``flow/eco.tcl``, which no stage before the ECO reads; ``make eco
   FLOW_THREADS=12`` redid none of the earlier stages (make stamps each
   stage by the content of its inputs) and ran the four ECO rounds;
#. ``make signoff FLOW_THREADS=12 SIGNOFF_CORES=12`` at 3ed0811: the
   finish, fill and GDS stages and the flow's timing reports, which showed
   setup met. The run was then stopped, in the first minutes of
   ``signoff run``, and commit 7400515 took the setup row out of
   ``signoff/pending``, a file that no flow stage reads (a pending row
   that finds nothing under it fails sign-off, as the pSD.b row did in
   run closing-9);
#. the checkout moved to 7400515, and ``make signoff FLOW_THREADS=12
   SIGNOFF_CORES=12`` followed by ``make views FLOW_THREADS=12`` redid no
   flow stage and ran sign-off in full, the own checks beside it, and the
   views.

Every stage's inputs are therefore those of commit 7400515, whose flow
files are those of 3ed0811. The stages up
to detailed routing gave the same figures as ``closing-9``'s, whose inputs
to them are the same.

The change under test (commit 3ed0811): each ECO round repairs setup by
sizing alone, with the routed, extracted wires kept on every net in the
timer. Pin swaps, gate cloning, buffering and buffer removal are left out
of the setup repair, and ``repair_timing`` is told that the design is not
routed, so that it does not switch the parasitics to the global routes.
The reason is below (trials ``p1`` and ``t2``).

Sign-off gave **SIGNOFF PASS**: 29 classes passed and none open, in
``func``, ``shift`` and ``mbist`` at all three corners, setup +0.0788 ns
and hold +0.0506 ns (``runs/signoff.csv``). Every own check passed.
``sg13g2_buf_1`` stays out of every repair stage, as in closing-8 and
closing-9: with the ECO's setup repair by sizing alone, setup closed
without it, so the loss of those runs came from the ECO's moves.

.. image:: closing-10.png

The picture is the final database (``final.odb``).

Stages
------

.. code-block:: text

   synth 60 s, place 154 s, cts 362 s, balance 426 s
   global_route 793 s: 6.27 m, -1.195 ns before repair; -0.100 ns,
     TNS -0.301 ns and hold -0.003 ns after repair (as closing-9)
   detailed_route 5,159 s: 1 marker (as closing-9), repaired by the first
     ECO round's routing
   eco_1: -1.871 ns, TNS -387.8 ns, hold -0.014 ns on the extracted wires
     (as closing-9); repair_design 5 buffers on 11 nets, 2 resized; setup
     repair 137 cells sized up; 71 hold buffers; 94 cells added, 127
     resized or moved, 434 nets routed again; session +0.057 ns, hold
     +0.051 ns; route 3,222 s, 0 markers
   eco_2: -0.311 ns, TNS -0.485 ns, hold +0.013 ns (closing-9: -0.611 ns,
     TNS -8.64 ns); 2 fanout buffers on 1 net, 10 cells sized up, 15 hold
     buffers; 19 added, 10 resized or moved, 59 nets; session +0.053 ns;
     route 1,481 s, 0 markers
   eco_3: -0.042 ns, TNS -0.126 ns, hold +0.049 ns, 3 endpoints (the three
     copies of u_pending_miss.u_fill_check bit 3; closing-9: -0.202 ns,
     TNS -1.12 ns); 5 cells sized up, 1 hold buffer; 8 added, 5 resized or
     moved, 25 nets; session +0.060 ns; route 1,014 s, 0 markers
   eco_4: +0.025 ns, TNS 0, hold +0.051 ns on the extracted wires
     (closing-9: -0.117 ns); 3 cells sized up to the 0.05 ns margin, no
     hold violation; 6 nets; session +0.079 ns; route 995 s, 0 markers
   finish 16 s, final extraction 39 s, fill 302 s, gds 22 s
   final (flow timing, extracted, one corner a session): func and mbist
     slow +0.079 ns (TNS 0), hold +0.192 ns; shift slow +0.302 ns; every
     mode fast +2.247 ns, hold +0.051 ns; core skew 0.562 ns slow and
     0.346 ns fast (limit 0.6 ns)

From the second round on, each round's extraction reads within 0.1 ns of
its session: the second round's session read +0.053 ns and its routing
-0.042 ns, the third's +0.060 and +0.025 ns, the fourth's +0.079 ns in its
session and +0.079 ns on the final database. In closing-9 the same rounds
lost 0.15 to 0.66 ns each. The first round still lost 0.37 ns, on paths
through a buffer that its repair_design added (next section).

Where the first round still lost
--------------------------------

Flow timing on the first round's extraction, ``func``, slow corner: the
worst path, -0.311 ns, runs from ``u_lookup.u_p3`` (copy 0, bit 27) to the
clock gate of scoreboard entry 0's data (``u_data_gate``), through
``fanout5249`` and ``fanout17990`` (both buf_2). ``fanout17990`` was added by
the round's repair_design for a fanout of more than 8. The same path in the
round's session, timed from the session's database on the extraction it
started from, read +0.166 ns:

.. code-block:: text

                               session            routed and extracted
   net                      load    delay         load    delay
   fanout5249/X             0.151   0.477         0.107   0.403
   fanout17990/X            0.020   0.290         0.144   0.476
   _49410_/Y (nand2_1)      0.060   0.338         0.060   0.522
   _30460_/Y (a21oi_2)      0.082   0.526         0.124   0.727

   load in pF (pins and wire), delay in ns, slow corner

In the session the new buffer's input net keeps the whole extracted network
of the net it split, and its output net, 460 um of wire to ``_49410_``
in routing, has none at all: about 0.36 ns of the path's 0.48 ns loss is
on the buffer, its load and that wire. ``_30460_``'s net was routed again
after its load ``fanout12237`` was sized up from buf_2 to buf_8 and moved
8 um by legalization, and came out 0.04 pF heavier: 0.20 ns more on that
cell. Extracted networks left stale and heavier elsewhere on the path gave
back about 0.1 ns.

Trials on the timer's parasitics
--------------------------------

Trial ``p1``: the flow's ECO session (``flow/eco.tcl`` of a47ebe5 with
probes) on run closing-10's global-route database, with the global routes'
own parasitics written as SPEF and scaled to 1.5 times their capacitance,
so that any net the timer re-estimates shows as a change. The probes took
each net's wire capacitance in the timer after each step.

.. code-block:: text

   start: -1.977 ns, TNS -849.0 ns; no estimated parasitics in the session
     (EST-0027), so the extracted networks stay on the nets
   repair with pin swaps (the flow of a47ebe5): -1.977 to +0.040 ns,
     389 cells sized up, pins swapped on 121; 235 nets changed their
     wire capacitance in the timer, every one of them a net of a swapped
     pin
   repair by sizing alone: -1.977 to -0.121 ns, 458 cells sized up;
     no net changed its wire capacitance in the timer

A pin swap leaves each net's extracted network on the pin it no longer
drives, and the timer then reads those nets' loads wrongly; on this
database the swaps credited 0.16 ns that sizing alone did not give. That
agrees with run closing-9's fourth round, whose only change was 14 pin
swaps: its session read +0.029 ns and its extraction -0.117 ns, as before
the round. On a routed database, repair_timing would also set the
parasitics source to detailed routing, under which every net it touches is
re-timed on its global route; that is where RSZ-0074 came from in runs
closing-8 and closing-9 (a net whose guides reach only some of its pins).

Trial ``t2``: the first round's session with every net whose pins changed
after repair_design and the slew and load buffers (43 nets) estimated on
its Steiner tree at 1.3 times the platform's wire resistance and
capacitance (``est::estimate_parasitic_net``). The new buffer's nets then
read 0.156 and 0.108 pF, against 0.144 and 0.107 pF routed, but the timer
gave the buffer's arc no delay and no slew, and the session still ended
at +0.057 ns. It is not in the flow.

Sign-off and own checks
-----------------------

.. code-block:: text

   signoff: SIGNOFF PASS, 29 passed; not applicable: frozen, rebuilt,
     levels, faults, record (drc 4,627 s, lvs 3,150 s on 12 cores)
   slack 57 of 57: setup +0.0788 ns, hold +0.0506 ns over every mode and
     corner; clock slew worst 119.8 ps; electrical 28 of 28
   ir: 8.42 mV (0.70%) VDD, 8.69 mV (0.72%) VSS
   drc: no marker on the full GDS with seal ring and fill
   mutants: 27 of 30 and 18 of 20 killed; survivors 1, 16, 25 and 96,
     108 (control), as listed in tb/README.rst; coverage 99.2% lines,
     96.9% branches
   own checks: utilization 56.7% (1.264 mm2 of cells); 67 of 67 pads on
     their planned sides; core skew 0.562 ns slow, 0.346 ns fast
     (extracted); scan shift through all eight chains; MBIST on the final
     netlist, no failing macro, and the stuck-cell copy fails T1 alone
     (make check-mbist-test); reset_x on the synthesized and final
     netlists; drop 10.27 mV VDD and 10.66 mV VSS at cell pins, 9.06 and
     7.71 mV at the macros' pins, at 1.25 times 139.65 mW (estimate,
     typical-only SRAM power), 99.6% of pins annotated; core bench read
     hit 6 cycles, scrub pass 4,096 cycles
   views: 13 views (build/flow/views/manifest.txt), 3 min

Open
----

* This run moved its checkout twice, between stages, so it is not a run of
  one commit from start to end; the release run (``make signoff`` of the
  release commit on an empty build folder, then ``signoff run
  --release``) has not been run.
* The first ECO round still loses 0.37 ns between its session and its
  routing, on the buffers that repair_design adds; the later rounds make
  it up.
