First full pass to GDS: run final-2
===================================

This run took the frozen RTL, with the forwarded-clock change that run
``final-1`` called for, through ``make signoff`` in a clean work tree
(``/var/cache`` folder, empty build folder) on 8 threads. The work tree
started at commit 36300f8 and was moved forward as fixes landed; the content
stamps then redid exactly the stages whose inputs changed:

=================  ===========================================================
commit             what it changed, and the stages it redid
=================  ===========================================================
36300f8            start: synthesis, floorplan, placement, ports, stitching
22937ac            CTS crashed in the tree builder's latency balancing
                   (segmentation fault in ``cts::LatencyBalancer::buildGraph``)
                   on the gated ``tx_clk`` reaching its pad cell; the pad now
                   leaves the gate's net while the trees are built. Redid CTS
                   and after.
69c3d0e, 5c1fd46   the transmit DDR cells' falling-edge flops clocked from
                   the forwarded clock's leaf, in inverters of eight flops
                   (see below). Redid CTS and after.
53ba8e4            moved in during detailed routing: constraints (port
                   budgets from the pin edge), the own checks' Makefile
                   rules, metal fill, and the data macros' pins connected
                   by name (synthesis redone, its netlist byte for byte the
                   same, so nothing after it). Fill, the final timing
                   reports, ``signoff`` and the own checks ran at this commit.
=================  ===========================================================

Flow figures
------------

.. code-block:: text

   synth: logic cells 38632, all cells 38720, flops 9482, clock gates 115
   floorplan: tree and repair allowance 39%, planned cells 1.1989 mm2, macros 1.6540 mm2
   floorplan: core 2268.00 um square (30.24 um grid), ring 337.0 um, die 2946 um square
   place: worst slack max -0.008 (ideal clocks)
   cts: clone_1__46550_/A moved from clknet_5_8_0_core_rx_clk_regs to clknet_leaf_5_core_rx_clk,
        which clocks u_core.u_link_tx.u_clock.u_cell
   cts: ddr_fall_inverter_0 clocks 8 of the flops of clone_1__46550_
   hold: 4 delay cells in func at the fast corner, 2 in shift at the slow corner
   skew (4_5_hold, estimated wires): slow 0.556 ns, fast 0.354 ns, limit 0.600
   check_targets (4_5_hold): utilization 55.3% (1.190 mm2 of cells, 1.654 mm2 of macros, core 5.144 mm2)
   global route: 0 overflow, 6.58 m, 5 min 51 s; 216 antenna nets before diodes, 0 after
   detailed route: 33,153 markers after the first pass, 0 at the 23rd; 5.31 m, 462,259 vias;
                   81 antenna nets, 1 after the first round of diodes, 0 after the second (65 min)
   finish: 97,724 fill cells taken out of stretches of 20 um or more

Stage times (s): synthesis 94, placement 279, stitching 96, CTS 299, repair
191, hold 175 (four sessions), global route 351, detailed route 3,915,
finish 38, GDS 13, seal ring 3.

Timing after hold repair, placement parasitics (``flow/timing.tcl``, one
corner a session), worst slack by group in ns:

=============  ============  ============  ============  ============
group          func setup,   func hold,    shift setup,  shift hold,
               slow          fast          slow          fast
=============  ============  ============  ============  ============
core_clk       -0.152        +0.030        +21.663       +0.030
link_clk       +0.032        +0.061        +2.814        +0.033
tx_clk         +0.398        +0.032        +0.757        +0.034
spi_clk        +41.088       +0.157        +19.946       +0.157
=============  ============  ============  ============  ============

The transmit outputs, -4.60 ns of setup and -0.65 ns of hold in run
``final-1``, now meet both. The core_clk miss is one path from the fill
write values into the P0 codeword (-0.152 ns, TNS -0.161 ns), through a
repair_design fanout tree of single-drive buffers.

The forwarded clock
-------------------

With ``tx_clk`` leaving through a clock gate on ``rx_clk`` (commit
385e4d2), the first CTS run at 22937ac gave the transmit outputs -1.271 ns
of setup at the slow corner after hold repair:

.. code-block:: text

   10.000   10.000   clock link_clk' (rise edge)
    1.503   11.503 v u_pad_rx_clk.u_cell/p2c (sg13g2_IOPadIn)
    ...     13.840 v max_length15784/X (sg13g2_buf_16)
    0.539   14.379 v wire15783/X (sg13g2_buf_16)
    0.382   14.761 ^ clone_1__46550_/Y (sg13g2_inv_4)
    0.722   15.563 ^ u_core.u_link_tx.gen_data[5].u_ddr.fall$_DFF_NN0_/Q
    4.634   21.602 ^ gen_tx_data[5].u_pad.u_cell/pad (sg13g2_IOPadOut16mA)
   20.000   20.000   clock tx_clk (rise edge)
    0.386   21.745 ^ u_core.u_link_tx.u_clock.u_cell/GCLK (sg13g2_slgcp_1)
    4.158   25.903 ^ u_pad_tx_clk.u_cell/pad (sg13g2_IOPadOut16mA)
           -1.271   slack (VIOLATED)

The tree builder had cloned the inverter that makes rx_clk's falling edge
beside the 16 falling-edge flops on the east side, but fed it from a leaf
beside the rx_clk pad on the west side, 2 mm away, so that the falling-edge
data left 1.9 ns after the ``tx_clk`` edge beside it. Fed from the leaf that
clocks the gate of ``tx_clk`` (a trial on the same database, no repair),
the outputs read +0.405 ns setup and +0.436 ns hold at the slow corner,
+2.280 and +0.034 ns at the fast one. The same change left the inverter
driving 16 flops, twice the fanout limit; ``flow/cts.tcl`` now gives each
eight flops an inverter of their own, set amid them.

Routing trial: Metal4 over the tag macros
-----------------------------------------

At global routing, timing on the routes' estimate read -3.03 ns of setup
(TNS -424 ns) and -0.385 ns of hold at the slow corner. The clock nets'
routes were 2.4 times their half-perimeter (983 mm against 404 mm), up to
3.2 mm longer on one net: with Metal4 held back over every macro, a clock
or signal net that crosses the tag macros' row in the middle of the core
goes round it. A trial that held back 0.74 of Metal4 over the three tag
macros only (the share their supply straps take) shortened the clock
routes by 6% and left setup at -2.97 ns (TNS -248 ns); it was not taken
further.

Timing on extracted wires
-------------------------

From ``make timing-final`` (the flow's own extraction, one corner a session),
worst slack in ns:

=============  ===========  ===========  ===========  ===========
mode           setup, slow  hold, slow   setup, fast  hold, fast
=============  ===========  ===========  ===========  ===========
func, mbist    -4.465       -2.865       +2.377       -1.499
shift          +0.943       -3.801       +2.504       -2.132
=============  ===========  ===========  ===========  ===========

.. code-block:: text

   Startpoint: u_core.u_cache.u_lookup.u_p5.gen_copy[0].gen_bit[17].u_flop.q$_DFF_PN0_
   Endpoint: u_core.u_cache.u_scoreboard.gen_entry[0].data[67]$_DFF_P_
        2    0.284    1.466    1.006    8.639 v _27545_/Y (sg13g2_inv_1)
        1    0.290    3.676    2.886   13.097 ^ _27552_/Y (sg13g2_nor2_1)
                                       -4.465   slack (VIOLATED)

Small cells drive nets of 0.28 and 0.29 pF: the nets that join logic on
either side of the tag macros' row are routed round it, since Metal2 and
Metal3 lie under the macros' obstructions and Metal4 is held back over
them. The clock nets do the same, which puts the core skew at 1.382 ns on
extracted wires against 0.556 ns on the tree stage's estimate.

Sign-off
--------

``signoff run signoff/colfax_l2c.toml --record`` (from ``make signoff``),
in ``func``, ``shift`` and ``mbist`` at the slow, typical and fast corners:

.. code-block:: text

   PASS  design, size, bench, coverage, mutants
   FAIL  structure, placement, antenna, equiv, parasitics, corners, crossings,
         constrained, exceptions, sdc, rtl, grid, gatesim, macros, power,
         routing, ir: each only for a row of signoff/pending that nothing
         failed under any more (the rows were written before any final
         database existed); their own items all pass
   FAIL  electrical   10 of 28 items passed
   FAIL  slack        40 of 58 items passed
   OPEN  clocks       17 of 27 items passed

   fail setup/mbist/slow_1p08V_125C: -5.4757 ns, u_lookup.u_p5 ... to
        u_scoreboard.gen_entry[0].data[67]; 1847 of 20851 endpoints miss
   fail hold/func/slow_1p08V_125C: -2.9324 ns, rx_data[6] to
        u_link_rx.low_capture[6]/D; 461 of 20727 endpoints miss
   fail hold/shift/slow_1p08V_125C: -4.0002 ns, rx_data[3] to
        gen_column[2].u_narrow.column[6]/SCD; 446 of 20722 endpoints miss
   fail output_hold/func/fast_1p32V_m40C: -0.15071 ns, tx_data[12]; 12 of 19
   fail capacitance/func/slow_1p08V_125C: 29 pins over; worst fanout6143/X 454 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 111 pins over; worst _27586_/A_N 4.395 ns (at most 2.507)
   fail port_skew/func/slow_1p08V_125C/link_clk: 1.7334 ns (at most 0.6),
        u_link_rx.low_capture[7]/CLK at 4.1, mean 2.367
   fail slew/func/typ_1p20V_25C (clocks): 499.52 ps (at most 150), 124 of 9482 pins over

DRC (``drc``, 5,460 s), with 846 markers left out where a bond pad meets its
I/O cell (inside the kit's cells):

.. code-block:: text

   fail rule/GFil.j: 173710 of 'Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18'
   fail rule/M2Fil.h: 1, M3Fil.h: 3, M4Fil.h: 3, M5Fil.h: 2 of 'Min. Metal and Metal:filler
        coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00', around (1200 to 2000, 800 to 1200)
   fail rule/NW.b: 1 at (2512.80, 1372.14)
   fail rule/Slt.c.TM1: 4, Slt.c.TM2: 8 of 'Max. width without requiring a slit = 30.00'
   fail rule/TV2.a: 144 of 'Min. and max. TopVia2 width: 0.9 um' at (2640.92, 1582.51) ...
   fail rule/TV2.b: 148 of 'Min. TopVia2 space: 1.06 um' at (1659.57, 2616.18) ...
   density: Activ 41.56%, GatPoly 21.99%, Metal1 45.14%, Metal2 37.76%, Metal3 45.51%,
            Metal4 46.00%, Metal5 45.56%, TopMetal1 28.80%, TopMetal2 28.32%

The fill puts GatPoly boxes across Activ boxes, as the kit's own fill does,
but without the end cap that GFil.j asks where they cross. The TopMetal2
joints of the core supply pads are 30.48 and 40 um wide, over the 30 um at
which the kit asks for slits, and their TopVia2 arrays merge with or crowd
the cuts that the ring already has there (two cuts merged into one
0.9 x 1.065 um shape, cuts 0.92 um apart). All global densities pass,
Metal2 at 37.8% with the new fill.

LVS (``lvs``) and static IR (``ir``) pass; ``record`` wrote 17 figures to
``runs/signoff.csv`` (power 171.7 mW, wire 5.29 m, cell area 1.191 mm2).
The run's verdict line:

.. code-block:: text

   SIGNOFF FAIL colfax_l2c (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure,
   crossings, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack,
   electrical, sdc, constrained, exceptions, record; open: drc, clocks

Of the failed checks, all but slack and electrical failed only for a row of
``signoff/pending`` that nothing failed under: their own items pass. Those
rows have been removed.

The link and scan inputs' hold misses follow from the constraints' change
to budgets counted from the pin edge (commit 1fad2cf), which reached this
run only at sign-off: the flow's hold repair had seen the earlier budgets.
The rx_data falling-edge capture flops sit behind the inverter that makes
rx_clk's falling edge, on a branch that the tree builder leaves
unbalanced against the link port registers.

Own checks
----------

``make -k own-checks`` on the final database, at the same commit, in
parallel with the ``signoff`` run:

.. code-block:: text

   check_targets: utilization 55.3% (1.191 mm2 of cells, 1.654 mm2 of macros, core 5.144 mm2), target 56.0 +/- 3.0
   check_targets: core 2268.00 um, die 2946.00 um, ring 337.0 um; 67 of 67 pads on their planned sides; PASS
   skew: slow corner, core_clk arrives from 3.205 ns to 4.586 ns, skew 1.382 ns
   skew: fast corner, skew 0.926 ns
   skew: FAIL, 1.382 ns is over the 0.600 ns limit
   scan_shift: chains 0 to 7 (1330, 1343, 1328, 1310, 1310, 1310, 1462 and 89 flops), every bit out, PASS
   reset_x: synthesized netlist PASS; final netlist PASS (rx_ready, tx_valid, tx_clk, spi_miso, tx_data
            free of X and Z over the last 200 ns)
   drop: workload power 141.19 mW: sequential 28.84, combinational 5.19, clock 42.98, SRAM 64.11 mW
   drop: VDD worst drop 10.59 mV (0.88% of 1.2 V) at 1.25 times power, limit 24 mV, PASS
   drop: VSS worst drop 9.85 mV (0.82% of 1.2 V) at 1.25 times power, limit 24 mV, PASS
   core bench: PASS, L = 1

The drop maps of this first routed run, kept for comparison with the final
run, are ``runs/final-2-drop-VDD.png`` and ``runs/final-2-drop-VSS.png``.
The drop check's activity comes from the workload run on the final netlist
without cell delays, and its power from the typical corner, so its figures
are estimates.

Not run in this pass
--------------------

A hold repair on the routed database (extracted wires, incremental global
and detailed routing) was tried on run ``final-1``'s routed database: on
three threads, it repaired hold from -2.83 to -0.95 ns with 1,487 cells
added or resized, but its incremental global route had not ended after 35
minutes and it was stopped. No such stage is in the flow.
