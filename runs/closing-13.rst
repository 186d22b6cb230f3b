Diodes at the macro inputs: run closing-13
==========================================

Run ``closing-12``'s GDS broke the antenna ratio of 200 at six pairs of
gates inside SRAM macros A1, A3, A0 and T2 (ratios 204 to 261) under a
stricter copy of the kit's antenna deck, which counts a protection diode
only from the metal that joins it to the gate. Sign-off's ``antenna`` check
does not see the metal and gates inside the macros, and the kit's own deck
counts a diode or driver that only a higher metal joins.

Run ``closing-13`` lays out the same RTL with a diode beside each macro
input (``flow/macro_diodes.tcl``). After timing repair at global routing,
each gate on a net into a macro gets a ``sg13g2_antennanp`` of its own: a
macro pin's diode is fixed in one of the first three rows beyond the keep-out,
in front of the pin, where the route enters the keep-out, and the other
gates' diodes are placed at their cells. Each ECO round calls the same
procedure for the pins that its new buffers drive. The strict deck is now an
own check (``make check-antenna-strict``, ``flow/antenna_strict.py``), with
drawn cases that CI runs, one of which the kit's deck passes and the strict
deck fails.

The run is ``make gds FLOW_THREADS=12``, then ``make signoff
FLOW_THREADS=12 SIGNOFF_CORES=12``, in the main checkout on an empty build
folder. Every stage ran from the files that commit d22228b holds: synthesis
to detailed routing at 3aaac4b, the ECO rounds one to four at 330da2f, the
fifth at 36458ad and the sixth, fill, GDS and sign-off at d22228b, with no
stage input changed between those commits after the stage had run.

.. image:: closing-13.png

ECO rounds
----------

The first attempt at ECO round one stopped with DPL-0033: the procedure
fixed 284 new diodes on sites that only the other diodes were kept off,
and 109 of them overlapped cells that the round had locked. The rounds now
leave their new diodes free for the legalizer (330da2f).

Rounds two to four then stopped at one endpoint, the enable of the TX
FIFO's entry 15 clock gate (-0.481 to -0.489 ns). Its ``sg13g2_nor2_2``
drove 0.143 pF of routed wire at 0.92 ns of slew, and sizing, the only
setup move of the rounds, had no larger cell. A fifth round
(``flow/eco_path.tcl``) puts a ``sg13g2_buf_8`` beside each output over
0.6 ns of slew on a path under the setup margin, which took the endpoint
to -0.221 ns. The path then ran through ten single-load buffers set at
different stages (detour, wire and slow-driver buffers), 4.25 mm of chain
for 0.74 mm between its ends, round T1 and T2 and back. A sixth round
(``flow/eco_chain.tcl``) replaces such a chain by buffers on the line
between its ends, one on each side of every macro keep-out that the line
crosses, here three ``sg13g2_buf_8`` over T0. Its first two attempts
stopped inside the round's incremental global route, with GRT-0703 from
remove_buffers' merge of nets and then at a buffer name that insert_buffer
had numbered (0646f0f, d22228b).

.. code-block:: text

   round  extracted in   session out   diodes added  other edits         route
   eco_1  -2.144 ns      -0.725 ns     284           62 delay cells,     879 s
                                                     153 buffers
   eco_2  -0.815 ns      -0.488 ns     143           16 delay cells,     734 s
                                                     18 buffers
   eco_3  -0.481 ns      -0.481 ns     128           6 buffers           394 s
   eco_4  -0.489 ns      -0.489 ns     121           none                425 s
   eco_5  -0.485 ns      -0.462 ns     122           1 slow-driver       408 s
                                                     buffer, 4 buffers
   eco_6  -0.221 ns      +0.060 ns     131           10 chain buffers    466 s
                                                     replaced by 3
   final  +0.060 ns (flow timing, func and mbist, slow corner)

Each round's session times a new buffer's nets without wires, so the
fifth round's -0.462 ns and the sixth's +0.060 ns are estimates; the
final figure is on the extracted wires. Every round's routing left no
marker, and check_antennas found no violation after at most one round of
diode repair.

Stages
------

.. code-block:: text

   synth 31 s (40,457 logic cells), place 73 s, cts 139 s, repair 118 s,
     hold 73 s, balance 328 s
   global_route 212 s: no overflow, 6.65 m; -0.860 ns before repair,
     -0.699 ns (TNS -9.98 ns) after repair and the diodes, hold -0.081 ns
     at the fast corner (tag macro T0's inputs)
   macro_diodes at global routing: 1,701 nets into macros, 2,587 gates
     on them, 2,319 diodes, 2,123 fixed before a macro pin; legalizing
     moved cells 48,345 um in all, 77.7 um at most
   detailed_route 1,690 s: 0 markers after one antenna round
   eco_1 to eco_6 as above
   final (flow timing, extracted): func and mbist slow +0.060 ns, fast
     +2.275 ns; hold +0.199 ns slow, +0.050 ns fast; shift hold +0.199 ns
     slow, +0.050 ns fast
   make views: 13 views; make pinout: the same 67 pads

The final database holds 3,376 diodes, 3,248 of them set by
``macro_diodes``. Read from ``final.odb`` by a session outside the flow,
2,242 of the 2,366 macro input pins have a diode on their net within 60 um
of the pin, 115 within 100 um and 9 farther, 142 um at most. 584 of the
procedure's diodes sit on nets that no longer reach a macro: an ECO buffer
set in front of a macro pin leaves the diode on the net before it, and a
diode that the legalizer moves beyond reach is followed by another in the
next round.

Sign-off and own checks
-----------------------

.. code-block:: text

   signoff run (make signoff-run, -j 12): SIGNOFF PASS, 29 passed;
     not applicable: frozen, rebuilt, levels, faults, record; drc
     2,696 s, the whole run 2,834 s
   signoff run --release (-j 12, after it, out build/signoff/release):
     SIGNOFF PASS, 30 passed, lock and record among them; not
     applicable: frozen, rebuilt, levels, faults; at a release the
     kit's extra DRC rules are left out for a design of over 10,000
     cells, and the full run checks them; 2,476 s
   slack 57 of 57: setup +0.0597 ns (func and mbist, slow), hold
     +0.0500 ns (fast); shift setup +0.506 ns slow, hold +0.199 ns slow
     and +0.050 ns fast; port skew 0.267 ns
   electrical 28 of 28; clocks 27 of 27, clock slew worst 110.7 ps
   drc 3 of 3 on the full GDS with seal ring and fill (863 rules and
     density), no marker counted; lvs 25 of 25; routing, antenna,
     crossings, sdc, equiv and gatesim pass
   ir: 8.58 mV (0.72%) VDD, 8.04 mV (0.67%) VSS
   mutants 27 of 30 and 18 of 20; coverage 99.3% of lines (811 of
     817), 97.0% of branches (328 of 338)
   own checks (make own-checks beside it): utilization 58.2% (1.338 mm2
     of cells); 67 of 67 pads; 9,730 of 9,730 flops scan flops; scan
     shift through all eight chains; MBIST on the final netlist, 11 of
     11 macros, no failing macro; reset_x on both netlists; drop
     10.48 mV VDD and 9.85 mV VSS at cell pins at 1.25 times 143.24 mW
     (estimate, typical-only SRAM power); core bench passes; strict
     antenna check on final.gds: 0 markers, deck 968 s on 12 threads
     (the fifth round's GDS also gave 0, 1,026 s on 4 threads)
   core skew FAIL: 0.708 ns slow, 0.392 ns fast (extracted, 8,201
     sinks), limit 0.6 ns

The core skew miss comes from tag macro T1's two clock pins alone, at
4.003 ns (slow) where the next latest sink is at 3.835 ns and the earliest
at 3.296 ns. The global route read 0.424 ns. In the first ECO round the
clock-pin slew edit (``flow/eco_clock.tcl``) put ``eco_clock_5``
(``sg13g2_buf_16``) in front of the pins of the net from
``detour_clock_10``, 705 um long, and the legalizer set it at (2073,
1527) um, in the channel between T1 and T0 and 100 um beyond the pin row,
where the rows before the keep-out are full. Each round then added a
diode to that net, since each new diode was set beyond reach, and the net
ended with six. Sign-off's ``clocks`` check, which holds the registers to
their mean arrival, passes.

Open
----

* A place counts, up to 3, the writes that follow each failing lookup
  (``README.md``, Status).
* Core skew, 0.708 ns against 0.6 ns, from T1's clock pins (above).
* The ECO rounds add diodes for pins that already have one beyond reach,
  and leave 584 on nets that no longer reach a macro (above).
* ``flow/eco_path.tcl`` and ``flow/eco_chain.tcl`` open the same session
  in the same 12 lines.
