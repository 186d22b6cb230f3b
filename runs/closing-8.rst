Closing run from one commit: run closing-8
==========================================

Run ``closing-8`` is ``make signoff FLOW_THREADS=12 SIGNOFF_CORES=12`` in a
clean checkout of commit bd6fc22 on an empty build folder, started at 04:52
and not moved while it ran: every stage it ran, from synthesis through the
third ECO round, comes from that one commit (finding F8). Against run ``closing-7``'s flow
it differs in two ways (commit 50ace41, and bd6fc22 for the hold stage):

* No repair stage adds ``sg13g2_buf_1`` (``repair_dont_use`` in
  ``flow/settings.tcl``, applied after ``read_db`` in the placement, tree,
  repair, hold and routing stages). The ECO already kept it out.
* Each ECO round repairs setup to 0.15 ns over the extracted wires, where it
  had 0.05 ns.

A first start at 50ace41 stopped at the hold stage, which does not read
``flow/common.tcl`` and so did not know the procedure that sets the list;
bd6fc22 sets it there directly, and the run was started again from an empty
build folder.

The run stopped in its fourth ECO round, before the finish stage: no final
database, GDS or sign-off came from it. Run ``closing-7`` stays the latest
sign-off (``runs/closing-7.rst``).

.. image:: closing-8.png

The picture is the third round's routed database (``5_3_eco_3.odb``).

Stages
------

.. code-block:: text

   synth, floorplan, macros, scan, pdn about 6 min; place 171 s
   place: 203 detour buffers (buf_8); -2.680 ns after repair_design
     (closing-5: -5.507 ns), -0.106 ns after repair_timing (closing-5:
     -0.171 ns), placement estimate
   repair: 57 more detour buffers; 1,448 delay cells at 663 macro input
     pins (flow/hold_pins.tcl), 187 pins with less room or more need than
     the cells cover; -0.244 ns, hold +0.030 ns, TNS -0.732 ns (closing-5:
     -0.079 ns, TNS -0.357 ns)
   balance 392 s: core_clk sinks from 3.387 to 3.792 ns (slow, global routes)
   global_route 782 s: 6.27 m (closing-5: 6.18 m); -1.195 ns before
     repair (closing-5: -0.960 ns); 123 delay cells at macro pins
     (closing-5: 8); -0.100 ns, TNS -0.301 ns and hold -0.003 ns after
     repair (closing-5: -0.009 ns, -0.026 ns, +0.024 ns)
   detailed_route 5,657 s (closing-5: 3,902 s): 3 markers from the 49th
     pass to the 60th, then 1; one antenna round; 1 marker left, a Metal5
     short of net11113 with VDD at (1725.86, 1418.10), a net that the
     global route's congestion report already placed on a cell with no
     capacity
   eco_1: -1.871 ns, TNS -387.8 ns, hold -0.014 ns on the extracted wires;
     10 buf_4 beside macro input pins, 1 behind a cell over its load limit;
     94 cells added, 132 resized or moved, 525 nets routed again; session
     estimate +0.156 ns; eco_1_route 2,897 s, 0 markers (the marker of
     detailed routing repaired)
   eco_2: -0.295 ns, TNS -0.979 ns, hold -0.032 ns on the extracted wires;
     23 cells added, 16 resized or moved, 124 nets routed again; session
     estimate +0.152 ns; eco_2_route 934 s, 0 markers
   eco_3: -0.161 ns, TNS -0.484 ns, hold +0.041 ns on the extracted wires;
     11 cells added, 2 resized or moved, 59 nets routed again; session
     estimate +0.155 ns; eco_3_route 1,787 s, 0 markers
   eco_4: -0.145 ns, TNS -0.436 ns, hold +0.051 ns at its start;
     repair_timing stopped after 78 s with RSZ-0074 ("found route to 1
     pins, expected 3") on net _11495_, driven by _38734_ (nor2_2), and the
     run ended there

Each round's session reached its 0.15 ns margin, and the next extraction
read 0.45, 0.31 and 0.30 ns less: three times what the rounds of
``closing-5`` to ``closing-7`` lost at a 0.05 ns margin (0.04 to 0.15 ns).
The two changes were made together, so this run cannot say which one
accounts for the larger loss, nor for the worse timing at global routing.

Worst path after the second round
---------------------------------

Flow timing on ``5_3_eco.odb``'s extracted wires, ``func``, slow corner,
-0.161 ns: from the receive FIFO's read pointer (``u_rx_fifo``, copy 0,
bit 2) through four levels of fanout buffers (buf_2 to buf_8), a chain of
nor2, nand and inverter gates, and a rebuffer of the first round to
``u_pending_miss.u_fill_check`` (copy 2, bit 3); 9.07 ns of data path. The
capture clock arrives 0.35 ns before the launch clock (3.173 against
3.522 ns), with 0.187 ns of reconvergence pessimism back. No size-1 buffer
is on the path.

Trial eco-margin
----------------

The flow's ECO round with the 0.15 ns margin, run by hand on 3 threads on a
copy of closing-7's fourth-round database (``5_3_eco_4.odb``):

.. code-block:: text

   eco_5: -0.013 ns at its start; repair_timing stopped with RSZ-0074 on
     net12008 (a placement-stage fanout net, route to 1 of its 8 pins)
     after it had reached +0.049 ns
   held net and driver (set_dont_touch), again: stopped at the same net
   repaired again with -skip_buffering: stopped at the same net
   net marked for the incremental router (a load taken off and put back):
     stopped at the same net
   changes kept, repair not run again (commit 20b6e4d): session +0.049 ns,
     3 cells resized, 26 nets routed again; eco_5_route: the first attempt
     stopped at a macro pin without access points (DRT-1231,
     A_BIST_ADDR[3] of a data macro) and the second left 2,057 markers
     (1,407 shorts, 647 spacing), as trial eco-5 had (2,008); extracted
     -0.098 ns on that broken routing

Commit 20b6e4d keeps the ECO's setup changes when repair_timing stops with
RSZ-0074, so that the flow goes on to hold repair and routing; it has not
been through a closing run. The cause of the incomplete global routes has
not been found.

Open
----

* Setup: the rounds with the 0.15 ns margin lose more to routing than the
  earlier rounds; next, a run that separates the two changes (buf_1 kept
  out, 0.05 ns margin), judged at global routing against closing-5's
  -0.009 ns before detailed routing is started.
* The pSD.b fill-cell fix of commit ccef0d8 has still not been through a
  full-die DRC.
* No sign-off of one commit from an empty build folder since closing-2
  (F8).
