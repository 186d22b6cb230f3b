First global routing
====================

Global routing ran in short tries of three congestion iterations on the
repaired database of ``cts-trial-1``, and in one full run on that of
``cts-trial-2``. It did not reach zero overflow, and the full run crashed
after routing, so nothing of it was saved.

The picture shows the overflow of the full run by routing cell, orange
where some capacity is left and red where none is, over the macro outlines
(blue). The first tries held back 0.65 of Metal2, 0.5 of Metal3 and 0.15
above. A full run spent 25 minutes on 14 of its congestion iterations and
was stopped. Three iterations gave:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          386707        133393           34.49%             1 /  6 / 4576
   Metal3          691839        232446           33.60%             6 /  1 / 2255
   Metal4          943120        275106           29.17%             1 / 11 / 35264
   Metal5         1188528        254985           21.45%             9 /  1 / 5420
   Total          3210194        895930           27.91%            17 / 19 / 47515

Cause
-----

Of the overflow, 29,471 units lay inside the macros, in routing cells of
zero capacity, and 1,849 nets crossed a macro there, most of them the tag
stack (T0 to T2, 785 by 119 um with 119 um between them) north to south.
Only Metal2 and Metal4 run north to south, and the global router merges
all obstructions of a macro on one layer into a single box, so it sees
Metal4 blocked over every SRAM. The SRAMs' Metal4 obstructions are supply
straps 2.29 um wide on a 5.62 um pitch, paired, which leave a 3.33 um gap
every 11.24 um: six tracks where the pitch allows 23.

Fixes
-----

``flow/route_view.py`` swaps the macros to copies of their masters without
the Metal4 obstructions, and ``flow/route.tcl`` holds back 0.74 of Metal4
over each macro instead, the share that the straps take. Metal2 and Metal3
keep more of their tracks (0.3 and 0.25 held back). On three iterations,
with 0.8 of Metal4 held back over the macros, the overflow fell from 35,993
(the same layer adjustments on the kit's masters) to 16,876.

The full run with these settings and 30 iterations took 69 minutes and left
8,016 units of overflow, 6,163 of them over the macros and 1,621 in the
channels beside the tag stack (around x = 1000 and 1850 um, y = 1100 to 1500
um). It then crashed while swapping the kit's masters back: the timer looks
up the Liberty view of the master being replaced, and the routing view has
none.

.. code-block:: text

   [INFO GRT-0303] Global routing runtime = 01:09:14
   Signal 11 received
    2# sta::equivCellsArcs(sta::LibertyCell const*, sta::LibertyCell const*)
    3# sta::dbStaCbk::inDbInstSwapMasterBefore(odb::dbInst*, odb::dbMaster*)

The next run saves the routes right after antenna repair, and
``flow/route_restore.py`` swaps the masters back on the database alone,
outside the timer. It also holds back less (0.2 of Metal2 and Metal3, 0.1
above), since the remaining overflow sits in the channels.

=============================  ==========  ==========  ==========
figure                         first, 3    views, 3    views, 30
=============================  ==========  ==========  ==========
adjustments M2/M3/M4,M5        0.65/0.5/   0.3/0.25/   0.3/0.25/
                               0.15        0.15        0.15
overflow, total                47,515      16,876      8,016
overflow, Metal4               35,264      14,508      5,637
overflow over macros           n/a         13,378      6,163
wire length (m)                7.89        n/a         10.58
=============================  ==========  ==========  ==========

The tag stack itself is the cause that no routing setting removes: every
net between the P1 registers in its channels and the logic north or south
of it must leave through the two 120 um gaps beside it. Turning the tag
macros upright, or opening a channel through the stack, is a floorplan
change and was not tried here.
