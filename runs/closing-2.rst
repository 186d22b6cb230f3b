Single-commit run with the timing ECO: run closing-2
====================================================

This run is ``make signoff SIGNOFF_CORES=8`` in a clean clone of commit
c60565e, started on an empty build folder, with the flow pinned at 8
threads. Every stage from synthesis to sign-off ran from that one commit
(finding F8). Its stages up to detailed routing gave the same results as
run ``column-east`` (the same 5.890507 m of global routes, the same 28,402
markers in the router's first pass, the same timing), as the flow repeats
exactly at a fixed thread count.

.. image:: closing-2.png

The picture shows the final database after the ECO and fill cells.

Stages
------

.. code-block:: text

   synth 52 s, place 135 s, cts 245 s, repair 127 s, hold 147 s
   global_route 519 s: -0.795 ns before repair, -0.043 ns after (in the session)
   detailed_route 4,745 s: 28,402 markers in the first pass, 5,256 in the second;
     76 antenna nets, 89 diodes, then 2 and 2; 5 markers left (3 Metal5 shorts)
   eco_1: 30 + 19 + 47 + 5 + 217 s, eco_1_route 2,635 s
   finish 13 s, final_extract 39 s, check_opens 5 s: every net joins all its pins

ECO, one round
--------------

.. code-block:: text

   eco_clock (typical corner): 9,619 clock sink pins, worst slew 0.294 ns, 17 nets with
     a pin over 0.130 ns: 2 drivers resized, 16 clock buffers added
   in the ECO session, on the extracted wires with new nets unextracted:
     setup, slow -1.318 -> +0.051 ns   hold, fast -0.072 -> +0.052 ns   TNS -209.1 -> 0
   239 cells added, 166 resized or moved, 904 nets routed again (3 trunks without the wide rule)
   eco_1_route: 263 nets that tie two pins of one macro and 30 wide-rule trunks lose
     their wires; 10,872 markers in the first pass; 8 markers left (4 Metal5 shorts
     and 4 recheck markers on the same two nets), 1 antenna round

Timing on extracted wires
-------------------------

The flow's own timing (``make timing-final``), one corner a session, worst
slack in ns, against run ``closing-1`` where it has a figure:

=============  ==================  ============  ============  ==================
mode           setup, slow         hold, slow    setup, fast   hold, fast
=============  ==================  ============  ============  ==================
func, mbist    -0.366 (-0.453)     +0.128        +2.188        -0.092 (-0.100)
shift          +0.158 (+0.151)     +0.128        +2.188        -0.092
=============  ==================  ============  ============  ==================

TNS at the slow corner is -3.43 ns. The worst setup path runs from a T2 row
register, a size-1 scan flop driving 0.368 pF round the column's end
(1.85 ns), through the vote and way select to B2's ``first[4]`` register,
whose clock arrives 0.49 ns before the launch's:

.. code-block:: text

    3.596 ^ u_core.u_cache.u_tag_path.gen_copy[2].u_sram.row[21]$_DFF_P_/CLK
    5.449 ^ .../row[21]$_DFF_P_/Q (sg13g2_sdfrbpq_1)        0.368 pF, 1.853 ns
   12.578 v u_core.u_cache.u_data_path.gen_column[2].u_wide.first[4]$_DFF_P_/D
   12.576   capture clock (3.107 ns of insertion)
   -0.366   slack (VIOLATED)

The worst hold path at the fast corner runs from ``p0_inject_field[9]``
(clock at 1.427 ns) to T1's ``A_DIN[9]`` (clock at 1.817 ns): the 0.39 ns
of skew between the P0 codeword gate's registers and the tag macros.

Core skew on the extracted wires is 0.916 ns slow and 0.456 ns fast (limit
0.6 ns), from ``p0_codeword[32]`` at 3.019 ns to the transmit FIFO's
``gen_entry[31].stored[18]`` at 3.935 ns (read with ``flow/skew.tcl`` on
``final.odb`` and ``final_CORNER.spef``). Both ends are the subtrees that
the balancing of commit 995e085 moves (``runs/balance-trial.rst``).

The Metal5 shorts
-----------------

Both nets (``net8904`` and ``net12895``) are wire-buffer nets that run
north to south at x 2,020 to 2,030 um, from buffers at y 1,090 um below T2
to buffers at y 1,470 um above T1, across both macros (T2 at y 1,145 to
1,264 um, T1 at 1,304 to 1,423 um). The shorts lie at y 1,154 to 1,168 um,
just inside T2's lower edge, between the two nets and a VSS strap of the
macro grid on Metal5. The detailed router did not clear them in the last
passes of either routing.

Sign-off
--------

``signoff run signoff/colfax_l2c.toml -j 8 --record`` on the final
database (``make signoff-run``), 6,076 s for the DRC, the longest check;
``runs/signoff.csv`` holds its recorded figures. It ended::

   SIGNOFF FAIL colfax_l2c (not signed off): 23 passed; failed: routing, drc, lvs, slack;
   open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

================== ====== ==============================================================
check              result figure
================== ====== ==============================================================
others             PASS   lock, design, size, structure, placement, antenna, grid,
                          parasitics, equiv, corners, bench, crossings, constrained,
                          exceptions, sdc, rtl, gatesim, power, macros, coverage
slack              FAIL   setup -0.366 ns slow (29 of 20,851 endpoints, TNS -3.43 ns); hold
                          -0.092 ns fast (32) and -0.003 ns typical (1); output setup and
                          hold pass, so their pending rows had to go
electrical         OPEN   slew: 26 pins slow, worst T2's ``A_BM[19]`` 0.888 ns against
                          0.595 ns; load: 5 pins slow, T2 row registers up to 410.6 fF
                          against 300 fF
clocks             OPEN   clock slew at 3 of 9,482 pins, worst 188.7 ps at
                          ``u_link_tx.high_half[3]`` (typical); port skew passes
routing            FAIL   2 Metal5 shorts over T2 (net12895, net8904, VSS)
lvs                FAIL   1 short: VSS with net12895 and net8904, the same Metal5 shorts
ir                 PASS   VDD 8.43 mV (0.70%), VSS 8.24 mV (0.69%), static, 6 feed points a net
mutants            PASS   27 of 30, 18 of 20 in control
drc                FAIL   no marker of any rule of the kit's decks on the full GDS with
                          seal ring and fill; fails only for its five pending rows
                          (GFil.j, M*Fil.h, NW.b, Slt.c, TV2), which no marker fills
                          any more and which are removed; 846 markers inside the
                          kit's I/O cells not counted (finding F11)
================== ====== ==============================================================

Own checks
----------

=========================== =============================================== =======
Check                       Result                                          Verdict
=========================== =============================================== =======
utilization and outline     55.3% (1.191 mm2 of cells), 67 of 67 pads on    PASS
                            their planned sides, core 2,268, die 2,946 um
core skew, extracted        0.916 ns slow, 0.456 ns fast (limit 0.6)        FAIL
scan shift                  eight chains, every bit out                     PASS
MBIST, final netlist        11 of 11 macros, every row written and read     PASS
reset, synthesized and      no control output X or Z                        PASS
final netlists
static drop at 1.25 times   10.28 mV VDD, 10.11 mV VSS at cell pins;        PASS
the workload's power        9.05 and 7.67 mV at macro pins (estimate)
core bench (RTL)            read hit 6 cycles, scrub pass 4,096 cycles      PASS
=========================== =============================================== =======

``make views`` then built all thirteen hand-off views from this run's final
database (``build/flow/views/manifest.txt``, not committed).
