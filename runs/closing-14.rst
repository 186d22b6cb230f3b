Free rows before the macro pins and an ECO clock balance: run closing-14
========================================================================

Run ``closing-13`` (release 1.2) met every sign-off check, but the own
core skew check failed on its final extracted database: 0.708 ns at the
slow corner and 0.392 ns at the fast corner, against the specification's
0.6 ns. Only tag macro T1's two clock pins were late, at 4.003 ns, where
the next latest sink was at 3.835 ns. In the first ECO round the clock-pin
slew edit (``flow/eco_clock.tcl``) had planned ``eco_clock_5``
(``sg13g2_buf_16``) for those pins at T1's centre, inside the macro. The
13 rows before T1's pins were 93 to 98% full (the fixed diodes in the first
row, T1's output registers behind them), so the legalizer set the buffer at
(2073, 1527) um, in the channel between T1 and T0, 100 um beyond the pin
row. Each later round then found the pins' diode beyond reach of them and
added another: six on that clock net. The same matching by distance added
121 to 284 diodes a round across the design, and left 584 diodes on nets
that no longer reached a macro.

Run ``closing-14`` lays out the same RTL from an empty build folder with
these changes:

* ``flow/macros.py`` blocks the three rows beyond each macro's keep-out,
  before its pins, with a placement blockage, and sets the output
  registers' band beyond them. ``flow/route.tcl`` opens the rows just
  before the diodes go in at global routing (``open_macro_fronts``).
* Each diode that ``flow/macro_diodes.tcl`` sets records its gate
  (property ``macro_diode_gate``). In an ECO round a gate keeps its own
  diode, moved onto its new net when a new buffer drives it; a diode whose
  gate no longer lies on a net into a macro is removed; a gate gets a new
  diode only if it has none of its own and no other diode of its net lies
  within reach. New diodes are numbered past the highest in the database
  (the first attempt at ECO round one stopped with DPL-0033, after ten new
  diodes took the names of diodes that the round had removed and were
  locked as old cells where they were created).
* Each ECO round sets every new cell that drives only macro pins on the
  first free row before them, over their mean x (``move_to_macro_fronts``),
  and the clock-pin slew plan takes a macro's clock pin by its own place.
* Each ECO round balances the core clock tree on its extraction
  (``balance_clock_tree`` of ``flow/balance.tcl``, with the timer on the
  extracted wires). The change came after the first detailed routing of
  this run: the route stage's balance on its own global route had read the
  sinks from 3.459 to 3.869 ns at the slow corner, and the extraction after
  detailed routing read 3.266 to 4.008 ns (0.743 ns). T0's clock pins and
  the gated subtree of the tag-value registers were latest, both behind
  ``clkbuf_leaf_20_core_clk``, whose input net from ``delaybuf_125`` runs
  about 2 mm to four leaf buffers (0.75 ns at the slow corner).
* The fifth and sixth ECO rounds left the build after this run's rounds
  five and six planned no edit: ``eco_path`` and ``eco_chain`` found no
  endpoint under the 0.05 ns margin, and the fourth round's extraction
  read setup +0.058 ns and hold +0.052 ns. ``flow/eco_path.tcl`` and
  ``flow/eco_chain.tcl`` stay in the tree and run in the flow at c1e59cd.

The run is ``make gds FLOW_THREADS=12``, then ``make signoff
FLOW_THREADS=12 SIGNOFF_CORES=12``, in the main checkout on an empty build
folder. Every stage ran from the files that commit 4246a75 holds:
synthesis to detailed routing at 129fde1, ECO rounds one to four at
c1e59cd, and finish, fill, GDS and sign-off at 4246a75, with no stage
input changed between those commits after the stage had run (the round
one attempts at 129fde1 and 2ba910e, and the rounds five and six at
c1e59cd, were discarded).

.. image:: closing-14.png

Stages
------

.. code-block:: text

   synth 30 s, place 76 s, stitch 27 s, cts 154 s, repair 139 s,
     hold 77 s, balance 283 s (3 buffers ahead of early subtrees, 9 delay
     buffers out; sinks 3.459 to 3.869 ns on its global route)
   global_route 458 s: no overflow, 6.63 m; -0.919 ns before repair,
     -0.221 ns (TNS -0.420 ns) after repair and the diodes, hold
     -0.202 ns (session of both corners); skew on the global route
     0.528 ns slow, 0.438 ns fast
   macro_diodes at global routing: the free rows of 11 macros opened;
     1,717 nets into macros, 2,562 gates on them, 2,300 diodes, 2,113
     fixed before a macro pin
   detailed_route 1,827 s: 0 markers; extracted skew 0.743 ns slow
   eco_1 to eco_4 as below
   final (flow timing, extracted): func and mbist slow +0.058 ns, fast
     +2.245 ns; hold +0.180 ns slow, +0.052 ns fast; shift setup
     +0.235 ns slow
   make views: 13 views, 133 s on 2 threads beside sign-off; make
     pinout: the same 67 pads

ECO rounds
----------

.. code-block:: text

   round  extracted in     session out      skew in  clock balance      diodes         other edits                   route
          setup / hold     setup / hold     (slow)
   eco_1  -1.884/-0.084    +0.051/+0.050    0.772    25 lifted,         12 added,      159 delay cells, 168 buffers  872 s
                                                     6 delay buffers    179 moved,     (repair_design), 45 hold
                                                     out                18 removed     buffers, 106 pin-slew buffers
   eco_2  -0.444/-0.119    +0.051/+0.050    0.538    1 lifted           0 added,       37 delay cells, 59 buffers,   712 s
                                                                        74 moved,      30 hold buffers, 2 pin-slew
                                                                        2 removed      buffers
   eco_3  -0.014/+0.052    +0.056/+0.052    0.519    none               0 added,       58 buffers                    405 s
                                                                        72 moved
   eco_4  +0.058/+0.052    +0.058/+0.052    0.519    none               0 added,       58 buffers, 2 pin-slew        398 s
                                                                        74 moved,      buffers
                                                                        1 removed
   final  setup +0.058 ns, hold +0.052 ns, core skew 0.519 ns slow and 0.371 ns fast (extracted)

"Skew in" is the balance's reading in the round's session, on the round's
extraction after the planned clock-pin edits, from the earliest to the
latest core_clk sink at the slow corner. The first round's clock-pin plan
resized two drivers and added three buffers, the second's added one; the
first round also buffered 3 cells over their load limit and 5 drivers of
nets over their slew limit. Each round's
session times a new buffer's nets without wires; the final figures are on
the extracted wires. In every round ``move_to_macro_fronts`` set 49 to 221
new cells before macro pins, and the legalizer kept each within 9.4 um of
that place. Every round's routing left no marker, and check_antennas found
no violation.

The first round's clock-pin slew plan again put a ``sg13g2_buf_16`` before
T1's two clock pins (``eco_clock_3``, on the 771 um net from
``detour_clock_7``). It stands at (2062.6, 1474.2) um, in the third free
row before T1's pins, 51.6 um from the pin row, with one diode on its net.

From the second round on, repair_design buffers 58 nets a round over the
Liberty fanout limit of 8, where the diodes count as loads; in the same
rounds 49 to 51 new cells drive only macro pins and 72 to 74 diodes move
onto new nets, and the next round finds the same count. That the same
nets come back each round, their diodes with them, is likely but has not
been shown net by net. The final database again has 58 such nets in the
flow's timing. Sign-off's ``electrical`` check counts a diode as
capacitance and not as fanout, and passes.

The final database holds 2,421 diodes (closing-13: 3,376), 2,291 of them
set by ``macro_diodes`` with their gate recorded, and none of those on a
net that no longer reaches a macro. Read from ``final.odb`` by a session
outside the flow, every one of the 2,366 macro input pins has a diode on
its net within 58 um of the pin, 2,115 of them a diode of their own
(closing-13: 2,242 within 60 um, 115 within 100 um and 9 farther, 142 um at
most).

Sign-off and own checks
-----------------------

.. code-block:: text

   signoff run (make signoff-run, -j 12): SIGNOFF PASS, 29 passed;
     not applicable: frozen, rebuilt, levels, faults, record; drc
     3,618 s (beside the own checks)
   slack 57 of 57: setup +0.0580 ns (func and mbist, slow), hold
     +0.0516 ns (fast); shift setup +0.235 ns slow, hold +0.180 ns slow
     and +0.052 ns fast; port skew 0.362 ns
   electrical 28 of 28; clocks 27 of 27, clock slew worst 123.4 ps
   drc 3 of 3 on the full GDS with seal ring and fill, no marker
     counted (846 inside the pads' black boxes not counted); lvs 25 of
     25; routing, antenna, crossings, sdc, equiv and gatesim pass
   ir: 8.68 mV (0.72%) VDD, 8.06 mV (0.67%) VSS
   mutants 27 of 30 and 18 of 20; coverage 99.3% of lines (811 of
     817), 97.0% of branches (328 of 338)
   own checks (make own-checks beside it, all pass): utilization 58.2%
     (1.339 mm2 of cells); 67 of 67 pads; 9,730 of 9,730 flops scan
     flops; scan shift through all eight chains; MBIST on the final
     netlist, 11 of 11 macros, no failing macro; reset_x on both
     netlists; drop 10.59 mV VDD and 9.89 mV VSS at cell pins at 1.25
     times 143.30 mW (estimate, typical-only SRAM power); core bench
     passes
   core skew PASS: 0.519 ns slow, 0.371 ns fast (extracted, 8,201
     sinks), limit 0.6 ns; latest p0_inject_field[2] of the arbiter at
     3.970 ns, earliest p5_data[58] of lane 0's decode at 3.451 ns
   strict antenna check on final.gds: passes, 26 markers at or below
     220, 0 over; deck 1,026 s on 12 threads
   signoff run --release (-j 12, after it, out build/signoff/release,
     beside a CI trial): SIGNOFF PASS, 30 passed, lock and record among
     them; not applicable: frozen, rebuilt, levels, faults; at a
     release the kit's extra DRC rules are left out for a design of
     over 10,000 cells, and the full run checks them; 52 minutes

The strict antenna deck finds 26 markers on this GDS, where closing-13's
had none: three gate pairs, each marked from Metal3 or Metal4 up to
TopMetal1. One is inside tag macro T2 at (1863.8, 1151.8) um, at its
``A_DIN[16]`` pin (ratio 208.44), whose own diode stands in the first free
row in front of the pin, at (1863.36, 1099.98) um. The others are the input
of ``hold_pin_1251`` (``sg13g2_dlygate4sd3_1``, ratio 200.85), on a net
from a wire buffer, and the inputs of an SPI header scan flop (ratio
201.94); neither net reaches a macro, and neither has a diode. All stand
under the check's allowance of 220. Why the routes join the diode or the
driver only above the gate's metal there has not been traced.

Open
----

* A place counts, up to 3, the writes that follow each failing lookup
  (``README.md``, Status).
* The ECO rounds' 58 fanout buffers a round (above).
* The strict deck's 26 markers at three gate pairs, within 220 (above).
* ``flow/eco_path.tcl`` and ``flow/eco_chain.tcl`` open the same session
  in the same 12 lines; neither is in the build.
