Layout of the corrected RTL after the shift-hold and slew fixes: run closing-12
===============================================================================

Run ``closing-12`` lays out the same RTL as run ``closing-11``
(``runs/closing-11.rst``) with two changes to the timing ECO, made for
closing-11's two sign-off misses (commit 62afaf3):

* each ECO round reads its extraction in ``shift`` one corner a session
  (``flow/eco_shift.tcl``) and puts ``sg13g2_dlygate4sd3_1`` cells in
  front of each scan-data pin under 0.05 ns of hold, enough for 0.10 ns at
  both corners;
* ``flow/eco_drv.tcl`` puts a ``sg13g2_buf_4`` beside the driver of each
  signal net with a pin over its slew limit.

It ran in closing-11's clone and build folder, moved to 62afaf3, with
``make signoff FLOW_THREADS=12 SIGNOFF_CORES=12``. Make stamps each stage
by its inputs' content, so the stages from synthesis to detailed routing
were not redone: they are closing-11's, built from 9e6e65e, whose files
those stages read are the same at 62afaf3. The four ECO rounds, fill,
final database, extraction, timing and own checks ran at 62afaf3.

The GDS steps were then compared by date, and make did not read
``final.def``'s date again after the finish stage rewrote it (the file has
no recipe of its own). The GDS therefore stayed closing-11's, and that
sign-off failed ``drc`` and ``lvs`` on it: 424 cells and 7,760 Metal5
shapes of the new database were not in the GDS. Commit 9409ff2 stamps the
GDS, seal ring and fill steps by content; ``make gds`` at 9409ff2 rebuilt
all three from the new database (2 min 15 s), and sign-off ran again on
them, in full and with ``--release``.

.. image:: closing-12.png

Stages
------

.. code-block:: text

   synth to detailed_route: closing-11's (40,457 logic cells; global
     route 6.65 m, no overflow; 0 markers after detailed routing)
   eco_1 -2.075 ns extracted, session -0.778 ns (as in closing-11);
     33 delay cells before the 32 scan-data pins under 0.05 ns at
     either corner (2 before rx_data[5]'s chain head, at -0.377 ns
     slow and -0.224 ns fast; 1 before each of the others, -0.005 to
     +0.050 ns), 2 buffers behind the drivers of the two slow nets;
     route 1,140 s
   eco_2 -0.277 ns, session +0.053 ns; 7 delay cells; route 953 s
   eco_3 +0.048 ns, session +0.051 ns; none; route 972 s
   eco_4 +0.051 ns, session +0.051 ns; none; route 490 s,
     0 markers, 0 antenna violations
   final (flow timing, extracted): func and mbist slow +0.051 ns, hold
     +0.189 ns slow and +0.051 ns fast; shift hold +0.189 ns slow,
     +0.051 ns fast; no slew or load miss but the 20 output pads'
   make signoff to own checks 1 h 49 min

In closing-11 the scan-in path from ``rx_data[5]`` to the head of its
chain (``u_registers.error_log[44]``, SCD) read +0.032 ns after the hold
stage, -0.269 ns on the global routes and -0.369 ns (slow) on the
extracted wires: the register tree's routed wires came later than the
placement estimate, and only the hold stage repaired ``shift``. The four
slew pins were two nets, an ``o21ai_1`` (``_56050_``) and a ``nand4_1``
(``_56631_``) each driving one load 230 and 185 um away through 0.24 and
0.17 pF of routed wire; repair_design counted both and changed neither.

Sign-off and own checks
-----------------------

.. code-block:: text

   signoff run (make signoff-run, -j 8): SIGNOFF PASS, 29 passed;
     not applicable: frozen, rebuilt, levels, faults, record; drc
     2,901 s
   signoff run --release (-j 6, beside it, out build/signoff/release):
     SIGNOFF PASS, 30 passed, lock and record among them; not
     applicable: frozen, rebuilt, levels, faults; at a release the
     kit's extra DRC rules are left out for a design of over 10,000
     cells, and the full run checks them
   slack 57 of 57: setup +0.0514 ns (func and mbist, slow), hold
     +0.0506 ns (fast); shift hold +0.189 ns slow, +0.051 ns fast;
     tx_valid and rx_ready on both edges of tx_clk; port skew 0.256 ns
   electrical 28 of 28; clocks 27 of 27, clock slew worst 121.4 ps
   drc 3 of 3 on the full GDS with seal ring and fill, no marker
     counted; lvs 25 of 25; routing, antenna, crossings, sdc, equiv
     and gatesim pass
   ir: 8.59 mV (0.72%) VDD, 8.03 mV (0.67%) VSS
   mutants 27 of 30 and 18 of 20; coverage 99.3% of lines (811 of
     817), 97.0% of branches (328 of 338)
   own checks (make signoff at 62afaf3): utilization 57.7% (1.314 mm2
     of cells); 67 of 67 pads; 9,730 of 9,730 flops scan flops; core
     skew 0.429 ns slow, 0.286 ns fast (extracted, 8,201 sinks); scan
     shift through all eight chains; MBIST on the final netlist, 11 of
     11 macros, no failing macro; reset_x on both netlists; drop
     10.48 mV VDD and 9.84 mV VSS at cell pins at 1.25 times 143.08 mW
     (estimate, typical-only SRAM power); core bench passes
   make views: 13 views; the GDS view copied again from the new GDS
   make pinout PINOUT_RUN=closing-12: 67 pads, the same as release 1.0's

The first sign-off, on closing-11's GDS, gave SIGNOFF FAIL with 25
passed: drc and lvs as above, and slack and electrical because the two
pending rows for closing-11's misses had nothing under them. Its other
figures equal these.

Antennas under a stricter deck
------------------------------

The stricter copy of the kit's antenna deck (a protection diode counted
only once the etched metal joins it) was run on this run's ``final.gds``
(20 min, one thread), and its markers were located in ``final.odb`` by a
session outside the flow (not a committed check). It gives 58 markers:
six pairs of gates, each pair marked on every metal from the first one
over the ratio, all six inside SRAM macros, on the macros' own gates:

.. code-block:: text

   gates at (um)      cumulative ratio    macro
   (1887.2, 2312)     261.2 (Metal3 on)   A1 (data_path gen_column[1])
   (1888.7, 636)      255.9 (Metal3 on)   A3 (gen_column[3])
   (1041.1, 2308)     237.3 (Metal4 on)   A0 (gen_column[0])
   (1891.3, 632)      229.3 (Metal3 on)   A3
   (1875.0, 1152)     204.6 (Metal3 on)   T2 (tag_path gen_copy[2])
   (1865.8, 2304)     203.8 (Metal3 on)   A1

Closing-11's GDS gives the same six, with the same ratios. Release 1.0's
had five nets, four of them in macros (256.4, 237.2 and 229.4 are the
same gates of A3 and A0) and one on a buffer's input, which is gone here.
Four are over 220. Sign-off's ``antenna`` check and the kit's own deck pass
them. The fix, a diode beside each macro input, changes the layout.

Open
----

* A place counts, up to 3, the writes that follow each failing lookup
  (``README.md``, Status).
* The strict antenna deck's markers, above.
