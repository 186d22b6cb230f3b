Detour buffers on signal and clock nets from one commit: run closing-4
=======================================================================

Run ``closing-4`` is ``make signoff FLOW_THREADS=12 SIGNOFF_CORES=12`` in a
clean clone of commit 1507cde, started at 20:06 on an empty build folder.
This record holds what it had done when this record was written: every
stage through the first ECO round, and the second round's detailed routing
under way, which the end of the working session then stopped. Sign-off has
not run on it. Its stages to global routing repeat
trial ``clock-detour`` (``runs/closing-3.rst``) figure for figure. The
flow's timing of ``func`` at global routing, core skew at global routing
and one timing view of the routed, extracted database were read beside the
run with the flow's own scripts.

.. image:: closing-4-route.png

The picture shows the routed database before the ECO.

Stages
------

.. code-block:: text

   synth 54 s, place 189 s, stitch 55 s, cts 277 s, repair 221 s, hold 118 s
   place: 203 detour buffers (buf_8), 150 more after repair; -0.171 ns
   repair: 28 clock detour buffers (buf_16), 61 signal; -0.079 ns, hold
     +0.030 ns, TNS -0.367 ns (placement estimate)
   balance 350 s: core_clk sinks 3.369 to 3.975 ns, after 3.374 to 3.779 ns
     (slow, global routes)
   global_route 537 s: 6.08 m, no overflow; -0.722 ns before repair, -0.180 ns
     (TNS -0.95 ns) and hold +0.023 ns after; 109 hold buffers
   flow timing on the global routes (func): setup -0.180 ns slow (TNS -1.13 ns),
     hold +0.073 ns slow, +0.023 ns fast; core skew 0.435 ns slow, 0.378 ns fast
   detailed_route 3,605 s: markers by pass 29,929, 5,615, 4,968, 363, 139, 115,
     97, 86, 71, 70, 42, 39, 39, 7, 7, 7, 6, 26, 14, 11, 11, 3, 3, 3, 3, 7, 1, 1, 0;
     80 antenna nets, then 2, in two antenna rounds; 0 markers left
     (closing-2: 5 markers, 3 of them Metal5 shorts)
   eco_1: extraction 25 s, clock plan 15 s (2 drivers resized, 4 buffers,
     two of them on detour clock nets to T1 and the transmit half registers),
     session 166 s
   eco_1_route: 0 markers after the first pass of the changed nets and after
     one antenna round; 262 nets that tie two pins of one macro and 52
     wide-rule clock trunks routed afresh
   eco_2: clock plan at the typical corner: worst clock-pin slew 0.142 ns
     (limit 0.150 ns), 1 buffer; session 102 s; eco_2_route stopped

On the extracted wires after detailed routing (func, slow corner): setup
-1.389 ns, TNS -311.0 ns, hold -0.068 ns; 52 pins over in slew (20 of them
the output pads under their board load) and 22 in load. At the start of the
ECO session, with both corners: -1.390 ns, hold -0.093 ns; the session's
own estimate after its repairs, +0.053 ns and +0.050 ns, counts the nets it
changes without their wires (``runs/eco-2-trial.rst``). On the extracted wires after the first round, at the start of the second
round's session with both corners: setup -0.206 ns, TNS -2.10 ns, hold
+0.044 ns (closing-2 after its one round, at sign-off: -0.366 ns, TNS
-3.43 ns, hold -0.092 ns); the tag macros' input pins still read up to
0.77 ns of slew (T2's ``A_ADDR[0]``) against 0.595 ns.

Worst path
----------

The worst setup path on the extracted wires runs from a P0 register
(``u_p0.gen_copy[2].gen_bit[23]``) through two delay cells of the hold
repair (0.67 and 0.83 ns), round the tag column through two detour buffers,
and through three size-1 fanout buffers of the placement stage's
repair_design, to ``p0_tag_value[48]``. The delay cells are there because
the register also drives tag macro inputs, which hold 0.454 ns at the fast
corner; commit 3d4d117 puts that delay on each macro pin's own branch
(trial ``hold-pins``, below). The slew misses are the tag macros' input
pins, up to 0.86 ns at T1's ``A_BIST_ADDR[0]`` against 0.595 ns.

Trial hold-pins
---------------

``flow/hold_pins.tcl`` ahead of every hold repair, from this run's tree, on
3 threads from the tree's repair to global routing:

.. code-block:: text

   repair: 1,385 delay cells at 638 macro input pins; -0.079 ns, hold +0.030 ns
     (placement estimate); the hold sessions add none
   balance: core_clk sinks after 3.358 to 3.716 ns (closing-4: 3.374 to 3.779)
   global_route: -0.960 ns before repair, hold -0.091 ns (closing-4: -0.722,
     -0.217); 8 delay cells at macro pins; after repair -0.009 ns, TNS
     -0.026 ns, hold +0.024 ns, 90 hold buffers (109), 4,414 um of
     legalization (6,515)

The trial did not go on to detailed routing.
