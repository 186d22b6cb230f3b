First timing ECO on the routed database: run closing-1
======================================================

This run carried run ``column-east``'s routed database (``5_2_route.odb`` of
commit 6704278, byte-identical to column-east's) through one round of the
timing ECO stage of commit 78ff47c, then fill, GDS and ``signoff``. Its
stages up to detailed routing came from commit 6704278 by their content
stamps, so it is not the single-commit closing run that finding F8 asks
for. Its work folder was lost with the machine before its sign-off run
ended, so no layout picture was kept; the figures below were read from its
logs and reports while it ran.

ECO, one round
--------------

.. code-block:: text

   eco plan (typical corner): 2 clock drivers resized, 16 clock buffers at over-slew sink groups
   eco plan (pads): 3 output delay-cell edits
   in the ECO session (routes' parasitics, new nets on placement estimates):
     setup, slow  -1.318 -> +0.051 (estimate)
     hold, fast   -0.072 -> +0.052 (estimate)
   239 cells added, 171 resized, 934 nets rerouted
   eco_route: 2,847 s, 4 markers left (Metal5 shorts), 1 antenna round, 0 antenna nets

Two faults of the stage were found and fixed before this round:

- Without the macros' Metal4 region adjustment in the ECO's incremental
  global route, detailed routing stalled at 920 to 1,300 shorts.
- An unlocked ``detailed_placement`` moved 1,252 cells that the ECO had not
  touched, with 2,933 nets to reroute. Unchanged cells are now locked around
  it.

Timing on extracted wires
-------------------------

The flow's own timing (``make timing-final``):

.. code-block:: text

   func, mbist: setup -0.453 ns slow (TNS -6.0 ns), hold -0.100 ns fast
   shift:       setup +0.151 ns slow

The ECO session read +0.051 ns where the extracted database reads
-0.453 ns. Its new nets are timed on placement estimates (EST-0027), and
its repair_design put ``sg13g2_buf_1`` on a 0.163 pF net in the worst path:
a T2 row register through that buffer to B2's way select. Commit c60565e
keeps ``sg13g2_buf_1`` out of the ECO. The worst hold path runs from
``p0_inject_field`` and ``p0_tag_value`` to T1's ``A_DIN``, whose clock the
ECO's clock buffer on ``delaynet_36`` made later.

Core skew on extracted wires, 0.980 ns slow and 0.497 ns fast (limit
0.6 ns). The east-end branches (the transmit FIFO's 541 registers, lookup
188, request 124, the T2 row registers 52) arrive 0.3 to 0.5 ns after the
bulk of the sinks (3.3 to 3.4 ns slow), and the P0 codeword gate's 79
registers 0.35 ns before it. With 1.12 times the extracted capacitance the
earliest sink arrives at 3.016 ns and the latest at 3.884 ns; delaying the
early groups alone cannot reach 0.6 ns.

Sign-off, partial
-----------------

``signoff run`` in full was started on this database; these checks had
reported when the machine was lost. The lock check read N/A, since the work
tree had no copy of the locked limits beside it.

=================== ====== =========================================================
check               result figure
=================== ====== =========================================================
others              PASS   design, size, structure, antenna, placement, equiv, bench,
                           grid, crossings, corners, rtl, constrained, exceptions, sdc,
                           gatesim
parasitics          FAIL   7 wide-rule clock trunks open in the extracted wires
electrical          FAIL   slew: 22 pins at the slow corner, worst T2 ``A_BM`` 0.884 ns
                           against 0.595 ns; capacitance passes
slack               FAIL   setup -0.453 ns slow (44 endpoints), hold -0.100 ns fast
                           (50), typical -0.017 ns; output setup and output hold pass
clocks              OPEN   clock slew at 3 pins, worst 184 ps at the scrubber's
                           ``slot_tag_value[45]``
drc, lvs, ir, power —      not reported before the machine was lost
=================== ====== =========================================================

The seven open nets (``clknet_leaf_10_core_clk``, ``clknet_leaf_25_core_clk``,
``clknet_2_0_2_core_clk``, ``clknet_2_3_2_core_clk``,
``clknet_6_46_0_core_clk_regs``, ``delaynet_113_core_clk``,
``delaynet_121_core_clk``) are wide-rule trunks that the ECO changed and
whose old wires it kept. Commit c60565e destroys the wires of every wide-rule
trunk before the ECO's detailed route, routes changed trunks at normal
width, and fails the final stage on any open net (``flow/check_opens.py``,
which finds exactly these seven in this run's SPEF and passes
column-east's).

The four Metal5 shorts lie over T2 (die y 1,154 to 1,168 um), between
``net12895`` and ``net8904``, wire-buffer nets that cross T2 and T1 north
to south, and the macro grid's VSS straps.
