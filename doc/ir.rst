Static IR drop
==============

The core of ``colfax_l2c`` is fed from twelve core supply pads, six for VDD
and six for VSS, at the middle of each side. Each pad is joined to the core
ring of its net, and the ring feeds a mesh of TopMetal2 trunks (east to west)
and TopMetal1 straps (north to south) that reaches the Metal1 rails under the
cells and, through Metal5 straps, the Metal4 supply pins of the eleven SRAM
macros. The chip is one level, with nothing hardened separately, so the whole
drop budget of 2% of 1.2 V belongs to this level's grid.

You run the check with ``make check-drop`` on a routed database. The figures
on this page come from run ``final-2`` (``final.odb`` and ``final.spef`` of
that run).

Limit
-----

Each net must stay within 24 mV (2% of 1.2 V) at 1.25 times the workload's
power. The check fails on either net over the limit, on a macro supply pin
that is not in the solution, on a grid that carries less than 99% of the
power, on activity that covers less than 99% of the pins and on any input it
cannot read.

How the figure is made
----------------------

``flow/drop_activity.sh`` writes the netlist of the database, builds the
chip testbench around it and runs ``+test=workload``. This is the power-virus
workload of the specification: back-to-back read hits at full link rate with
the scrubber at its highest rate, so all eleven macros are read every cycle.
A counter bound into the testbench counts the toggles and high time of every
net over the testbench's own measurement window, and the counts are written
as SAIF. The run is zero-delay, so the activity holds no glitches.

``flow/drop.tcl`` then reads the database with the typical Liberty views
(1.20 V, 25 C) of the cells, pads and SRAMs. The typical corner is used
because the requirement's power figure is typical, and because the kit's SRAM
Liberty gives read and write energy as one value per corner. Wire loads come
from the run's SPEF. The pad cells are left out, since their power is mostly
the board load on IOVDD and the analysis sees no metal inside the pad ring.

Each net is solved by OpenROAD's ``analyze_power_grid`` with ideal sources on
the core ring in front of the twelve core pads only (the ``[power] sources``
list of ``signoff/colfax_l2c.toml``). Sheet and via resistances are taken from
the kit's technology LEF, not from the platform's fitted wire values. The
factor of 1.25 on the workload's power is the specification's margin, which
leaves 1.6% of the supply to the workload itself. Static drop is linear in the
load currents, so the check solves at the workload's power and multiplies the
drop by 1.25.

================================= ================================================
Input (run ``final-2``)           Value
================================= ================================================
Window                            31,139.7 to 52,133.1 ns of ``+test=workload``
Annotated pins                    194,821 of 195,625 (99.6%)
Workload power                    141.19 mW, of which SRAMs 64.11 mW (estimate)
Pads left out                     67 cells, 31.05 mW with the board load
Factor                            1.25
Feed points                       6 per net, on TopMetal2 of the core ring
================================= ================================================

The analysis gives one voltage per pin. A standard cell's pin is its rail
node. For a macro, the analysis ties all shapes of one supply pin into one
node and draws the macro's current there, split evenly between the macro's
pins on the net (``VDD!`` and ``VDDARRAY!`` on VDD). A macro pin's figure is
therefore the drop of that node, not the worst point along the macro's own
rails.

The power of the SRAMs rests on the kit's typical-only SRAM power models. It
is 45% of the grid's load, so every figure on this page, and the macro
figures most of all, are estimates.

Results
-------

Drop at 1.25 times the workload's power in run ``final-2``:

=== ========= ========== ================ ================ =====
Net Cell pins Macro pins Worst macro pin  Worst node       Limit
=== ========= ========== ================ ================ =====
VDD 10.58 mV  9.51 mV    T2 ``VDDARRAY!`` 10.59 mV (0.88%) 24 mV
VSS 9.85 mV   8.14 mV    T2 ``VSS!``      9.85 mV (0.82%)  24 mV
=== ========= ========== ================ ================ =====

The macros are labelled as in the floorplan: Ai is data column i's wide
macro, Bi its narrow macro and Ti tag copy i. Power and drop of each macro
(estimates):

===== ========== ============= ================== =============
Macro Power (mW) ``VDD!`` (mV) ``VDDARRAY!`` (mV) ``VSS!`` (mV)
===== ========== ============= ================== =============
A0    9.46       5.71          4.91               4.89
A1    9.46       5.98          5.24               4.40
A2    9.46       7.67          6.55               5.70
A3    9.46       8.25          7.11               5.72
B0    2.73       5.17          4.99               4.86
B1    2.73       5.66          5.50               4.74
B2    2.73       7.13          6.92               6.12
B3    2.73       8.09          7.86               6.42
T0    5.11       8.25          7.88               6.89
T1    5.11       8.73          8.29               7.24
T2    5.11       9.47          9.51               8.14
===== ========== ============= ================== =============

The tag macros see the most drop because they stand in the middle of the
core, about 900 um from the nearest pad of either net. The south bank sees
about 2 mV more on VDD than the north bank, because the busiest logic and the
hot spots lie south of the centre, between T2 and the south bank.

The maps are ``runs/final-2-ir-VDD.png`` and ``runs/final-2-ir-VSS.png``.
Every standard cell pin is drawn at its place, each macro is filled with the
colour of its worst supply pin and labelled with that figure, each macro
pin's node is marked with a diamond, the feed points are white squares and
the hot spots are ringed and numbered. They were drawn by
``flow/drop_map.py --name final-2`` from the drop folder of the check, the
same script that ``make check-drop`` calls for its own maps.

Hot spots
---------

``flow/drop_map.py`` takes as hot spots the highest peaks of the cell drop
that reach 80% of the net's worst and lie at least 400 um apart, and sums the
power that the instances within 100 um of each draw (``instances.txt`` of the
drop folder, from the analysis's own instance power). Every hot spot in
``final-2`` lies in the middle of the core, between the row of T0 and T1 and
the south bank. In each of them, clock buffers and flip-flops draw 92% or
more of the local power.

=== ==== ========== ========= ========== ================================================
Net Spot Place (um) Drop (mV) Power (mW) Cells that draw the current
=== ==== ========== ========= ========== ================================================
VDD H1   1348, 1158 10.58     2.02       upper levels of the ``core_clk`` tree, eight
                                         ``sg13g2_buf_16`` (``clkbuf_6_24`` to
                                         ``clkbuf_6_31``) and ``delaybuf_119``, beside
                                         the register file (clock buffers 71%)
VDD H2   1752, 972  10.28     2.09       flops of the error manager, arbiter and row
                                         clear, with their leaf clock buffers (54%)
VDD H3   2158, 1052 10.05     2.39       the triplicated lookup stages ``u_lookup.u_p1``
                                         to ``u_p5`` with their voters, and their leaf
                                         clock buffers (50%)
VDD H4   1752, 1402 9.83      1.33       the tag channel by T2, tag path and P3 stage
                                         flops with their clock buffers (54%)
VSS H1   1408, 1178 9.85      1.65       as VDD H1 (clock buffers 67%)
VSS H2   1992, 1248 8.85      1.36       pending-miss table entries and their clock
                                         buffers (53%)
VSS H3   2042, 792  8.31      1.94       write slots and counters by A3, with their clock
                                         buffers (56%)
VSS H4   1002, 998  7.91      1.68       receive FIFO pointers and their clock buffers
                                         (61%)
=== ==== ========== ========= ========== ================================================

The clock tree is the largest load among the standard cells. Its 3,158
``clkbuf`` cells draw 38.05 mW, and the clock network as a whole 42.98 mW,
against 28.84 mW for all sequential cells together.

The decoders' XOR trees are not a hot spot in ``final-2``. The one BCH
decoder (``gen_lane[0].u_decode``) sits north of T0 and T1, around
(1416, 1890) um, where the drop is 7.4 mV on VDD and 6.1 mV on VSS. Its 290
named cells draw 0.83 mW, and all XOR and XNOR cells of the chip draw
0.31 mW. Note that the activity is zero-delay, so the glitches that XOR
trees make are not in these figures, and the decoder's share of the power is
understated by an amount that has not been measured.

Current path
------------

The south bank of macros covers the core from its south edge up to y = 677 um,
and the north bank from y = 2,268 um to its north edge. No cells sit under
them, so the current of the middle of the core must cross a bank or come from
the side. From the four south and north pads of each net it runs through the
pad joints into the ring and then along the TopMetal1 straps over the bank.
From the west and east pads it runs along the TopMetal2 trunks, about 1,000 um
to the centre. The straps and trunks hand it down to the Metal1 rails through
the via stacks at every crossing. The hot spots are 780 to 1,050 um from the
nearest pad of their net.

On a line from south to north through H1 (x = 1348 um), the drop of the cell
pins is:

======== === ==== ==== ==== ==== ==== ====
y (um)   700 900  1100 1300 1500 1900 2200
======== === ==== ==== ==== ==== ==== ====
VDD (mV) 9.0 10.0 10.6 9.6  9.2  7.4  6.4
VSS (mV) 7.7 8.4  9.7  8.3  7.6  6.1  5.4
======== === ==== ==== ==== ==== ==== ====

The first cells north of the south bank already see 9.0 mV on VDD, 85% of
the worst, and the last 1.6 mV builds up over the 450 um to H1. Most of the
drop is therefore in the straps and trunks that carry the current across the
banks and the outer core, not in the rails and stacks near the cells. The
trial below with more straps over the middle agrees: it takes a third off the
worst drop.

Grid record
-----------

The grid of ``final-2`` contains the following strap sets, via arrays and
joints. Counts are per net as VDD / VSS. A trial changes one item on a copy
of ``final-2``'s database, and its drop is given where one was measured.

============================== ============================================ ================ =================
Item                           Layers and size                              Count (VDD /     Trial drop (VDD /
                                                                            VSS)             VSS, mV)
============================== ============================================ ================ =================
Core ring                      TopMetal1 west and east, TopMetal2 south and 1 / 1            none
                               north, 5 um wide, 2 um apart, VDD outside
Ring corner arrays             TopVia2, 4 cuts, made by pdngen              2 / 4            none
Ring fill and corners          VDD west side filled on TopMetal1, its south 2 fills, 2       none
                               and north ends on TopMetal2, west corners    corners / none
                               joined by 4 TopVia2 cuts
Rails                          Metal1, 0.44 um, under every row             452 / 456 pieces none
Straps                         TopMetal1, 6 um, 100 um pitch, north to      22 / 23          none
                               south
Trunks                         TopMetal2, 10 um, 100 um pitch, east to west 22 / 22          none
Centre straps at half pitch    TopMetal1 and TopMetal2, 9 per layer and net none built       10.59 / 9.85 with
                               asked for by flow/pdn.tcl                                     and without
Centre straps at quarter pitch as above, offset by 25 um (trial only, not   9 + 9 / 9 + 9    7.31 / 6.97 with,
                               in the grid)                                                  estimate
Rail to strap stacks           Via1 to Via4 with 14 cuts each, TopVia1 with 3,760 / 3,898    none
                               6 cuts
Rail to ring stacks            Via1 to Via4 with 12 cuts each, TopVia1 with 591 / 602        none
                               5 cuts
Strap to trunk arrays          TopVia2, 15 cuts                             484 / 506        none
Strap and trunk to ring arrays TopVia2, 6 and 10 cuts                       54 / 56          none
Macro straps                   Metal5, 2 um, 30 um pitch, over each macro   100 / 100        none
Macro pin vias                 Via4, 24 cuts, Metal4 pin to Metal5 strap    4,528 / 4,688    none
Macro strap vias               TopVia1, 6 cuts, Metal5 strap to TopMetal1   558 / 510        none
                               strap
Pad ring connections           TopMetal2, 13.33 um (VSS also 3.33 um), west 44 / 88          none
                               and east sides, with TopVia2 arrays at the
                               pad rails, the ring and the straps they
                               cross
Pad joints, south and north    VDD on TopMetal2, 40 um, no cuts. VSS on     4 / 4            none
                               TopMetal1, 40 um, 40 TopVia2 cuts each
Pad joints, west and east      VDD on TopMetal2, 30.48 um, 30 TopVia2 cuts  2 / 2            none
                               each. VSS on TopMetal2, 40 um, 220 TopVia2
                               cuts each
============================== ============================================ ================ =================

The centre set is added by ``flow/pdn.tcl`` to double the strap density over
the middle 40% of the core. It starts 775 um into the core, half a pitch past
a strap of the regular set. The regular set already places its VDD and VSS
straps half a pitch apart, so every strap of the centre set falls exactly on
a regular strap, and pdngen builds none of them and gives no message. A
pdngen run on ``final-2``'s floorplan with and without the centre set gives
the same 66,154 shapes, and the trial on the routed copy removed no shape
and gave the same drop to the last digit. The middle of the core has the
same strap density as the rest, so the specification's statement that the
straps are densest over the centre does not hold for ``final-2``.

With the centre set a quarter pitch (25 um) from the regular straps, pdngen
builds it, and the drop of a routed copy with that grid falls from 10.59 to
7.31 mV on VDD and from 9.85 to 6.97 mV on VSS. That copy has rail stacks
through signal wires, so its figures are an estimate of a new run from the
floorplan. Both trials are recorded in ``runs/ir-trial-straps.rst``, and
``runs/final-2-ir-trial-VDD.png`` and ``runs/final-2-ir-trial-VSS.png`` show
``final-2`` beside the quarter-pitch copy on one scale.

Comparing runs
--------------

``flow/drop_map.py`` draws two runs' maps side by side on one colour scale
when it is given the two runs' drop folders (``drop/`` beside each run's
``final.odb``):

.. code-block:: text

   python3 flow/drop_map.py --compare FINAL_2/drop FINAL/drop --names final-2 final VDD runs/final-ir-VDD.png

The folders must come from the same check, at the same power factor and
limit, or the script stops. Run ``column-east``, with the tag macros in a
column at the east end of the core, is compared with ``final-2`` in
``runs/column-east-ir-VDD.png`` and ``runs/column-east-ir-VSS.png``. The
single-commit run ``closing-2`` has the same floorplan, grid and pads as
``column-east`` and the timing ECO on top; its figures come from the own
check of ``make signoff``. Run ``closing-7``, the last closing run, has the
same floorplan, grid and pads again, with the detour buffers, the macro pins'
hold delay cells and four ECO rounds; its maps are drawn beside
``closing-2``'s on one scale in ``runs/closing-7-ir-VDD.png`` and
``runs/closing-7-ir-VSS.png``:

========================== ============ =============== ============= ============= ============== ==============
Figure at 1.25 times power ``final-2``  ``column-east`` ``closing-2`` ``closing-7`` ``closing-10`` ``release-1``
========================== ============ =============== ============= ============= ============== ==============
Workload power             141.19 mW    138.62 mW       138.74 mW     139.09 mW     139.65 mW      139.65 mW
VDD, cell pins             10.58 mV     10.25 mV        10.27 mV      10.26 mV      10.27 mV       10.27 mV
VDD, macro pins (estimate) 9.51 mV (T2) 9.04 mV (T2)    9.05 mV (T2)  9.04 mV (T2)  9.06 mV (T2)   9.06 mV (T2)
VSS, cell pins             9.85 mV      10.10 mV        10.11 mV      10.14 mV      10.66 mV       10.66 mV
VSS, macro pins (estimate) 8.14 mV (T2) 7.66 mV (T1)    7.67 mV (T1)  7.68 mV (T1)  7.71 mV (T1)   7.71 mV (T1)
========================== ============ =============== ============= ============= ============== ==============

In ``closing-2`` 99.6% of the cell pins take the workload's activity
(194,691 of 195,481), and sign-off's own ``ir`` check, at its own power
figure with six feed points a net, reads 8.43 mV (0.70%) on VDD and
8.24 mV (0.69%) on VSS. In ``closing-7`` 99.6% take it (197,719 of
198,510), and sign-off's ``ir`` reads 8.41 mV (0.70%) on VDD and 8.27 mV
(0.69%) on VSS. In ``closing-10``, the latest closing run (the same floorplan,
grid and pads, with its own ECO rounds), 99.6% take it (198,253 of
199,044), and sign-off's ``ir`` reads 8.42 mV (0.70%) on VDD and 8.69 mV
(0.72%) on VSS. Run ``release-1``, the release run of commit a2730a0
from one commit on an empty build folder, built the same final database
as ``closing-10``, byte for byte, and gave the same figures; sign-off's
``ir`` reads 8.42 mV and 8.69 mV again.

The maps of the release beside those of the first routed run are
``runs/release-1-ir-VDD.png`` and ``runs/release-1-ir-VSS.png``:

.. image:: ../runs/release-1-ir-VDD.png

.. image:: ../runs/release-1-ir-VSS.png

The drop folders of ``final-2`` were not on the machine of the release
run, so ``--compare`` could not draw the pair. Each panel was drawn by
``flow/drop_map.py`` alone, at the same power factor and limit (1.25 and
24 mV), whose colour scale runs from 0 to the limit on every map: the
left panel is ``final-2``'s from ``runs/column-east-ir-VDD.png`` (and
VSS), the right one ``release-1``'s, drawn from its drop folder with
``--name release-1``, and the two are set side by side with ImageMagick:

.. code-block:: text

   python3 flow/drop_map.py --name release-1 --instances D/instances.txt \
     D/drop_VDD.csv D/layout.txt VDD 1.2 1.25 24 release.png
   convert runs/column-east-ir-VDD.png -crop 605x704+0+0 +repage left.png
   convert left.png release.png +append -colors 64 runs/release-1-ir-VDD.png

In ``final-2`` the hot spots lie round T2 in the middle of the core, where
the tag row stood between the logic and the pads. In ``release-1`` the tag
macros stand in a column at the east end, the logic fills the core west of
it, and the hot spots lie in that logic, 650 to 1,120 um from the nearest
feed point, with clock buffers and flip-flops drawing 82 to 97% of the
power within 100 um of each:

=== ==== ========= =========== =================================================
Net Spot Drop      Power       Cells within 100 um, mostly of
=== ==== ========= =========== =================================================
VDD H1   10.27 mV  1.17 mW     ``u_pending_miss`` entries 7 and 0, ``u_arbiter.u_p0``
VDD H2   9.99 mV   2.17 mW     ``u_scrubber.u_walk``, ``u_arbiter.u_p0``, ``u_mbist.u_march``
VDD H3   9.50 mV   1.19 mW     ``u_lookup`` and its clock buffers, west of T1
VDD H4   9.50 mV   2.40 mW     ``u_scrubber.u_held``, ``u_write_slots`` slots 3 and 1
VSS H1   10.66 mV  1.52 mW     ``u_pending_miss`` entries 3, 5 and 0
VSS H2   9.92 mV   1.30 mW     ``u_lookup.u_p1``, ``u_pending_miss`` entries 7 and 4
VSS H3   8.70 mV   2.18 mW     ``u_arbiter.u_p0``, ``u_mode.u_control``, ``u_scrubber.u_held``
=== ==== ========= =========== =================================================

The current of each reaches the pads over the core's grid to the feed
points in front of the supply pads, six a net (two on the south side, two
on the north, one on the west and one on the east); the worst spots are
those farthest from every pad, in the middle of the logic, not those with
the most power. The worst cell figure is 0.31 mV under ``final-2``'s on
VDD and 0.81 mV over it on VSS; the tag macros' pins read 0.45 mV (VDD)
and 0.43 mV (VSS) less than in ``final-2``.

``closing-7``'s hot spots lie where ``closing-2``'s do, in the logic west
of the tag column, 720 to 1,120 um from the nearest pad, and draw their
current mostly in clock buffers and flip-flops (49 to 60% clock buffers and
30 to 43% flip-flops within 100 um): on VDD the lookup's P1 stage and the
pending-miss entries (10.26 mV), the scrubber's walk and the P0 stage, and
the lookup's clock buffer by T1; on VSS the pending-miss entries
(10.14 mV), the scrubber, the transmit FIFO's write pointer and the lookup's
P5 stage. No hot spot names the ECO's pin buffers or the macro pins' hold
delay cells among its cells, and the worst figures moved by 0.03 mV at most
from ``closing-2``.

The hot spots of ``column-east`` lie in the logic west of the tag column,
780 to 1,000 um from the nearest pad, and again draw their current mostly
in clock buffers and flip-flops (53 to 64% clock buffers within 100 um):
the lookup stages ``u_lookup.u_p1`` to ``u_p5``, the error manager's
placement logic and the scrubber. The grid and the pads are the same in
both runs, so the drop follows the logic's place and power, and stays under
half of the 24 mV limit.

Testing the check
-----------------

``tests/drop/test_bad.sh DATABASE WORKLOAD.saif`` runs the check on a good
database and then on bad inputs, each of which must fail: one feed point per
net, a feed point off the ring, a missing activity file and a copy of the
database with T2's ``VDDARRAY!`` pin off its net (made by
``tests/cases/drop/open_macro_pin.tcl``). ``tests/drop/test_map.sh`` runs
``flow/drop_map.py`` on the small cases in ``tests/cases/drop/``. A macro
with no supply pin in the voltages and two runs checked at different power
factors must fail there.

What is not checked
-------------------

The following are outside this check and have not been run on ``final-2``:

- dynamic drop and the decoupling that the cells and macros hold
- electromigration on the grid and the pad joints
- the drop along a macro's own rails, below its pin node
- the IOVDD and IOVSS rings of the pad cells
- glitch power, which the zero-delay activity leaves out
