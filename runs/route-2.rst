Second global routing, on the new floorplan
===========================================

This run took the trial netlist through ``make place`` and ``make cts`` on
the floorplan of R19 (each column's macros side by side in one bank, T0 and
T1 over T2 across a 200 um channel), then through global routing with the
settings of ``route-1``. The picture shows the placement density.

.. code-block:: text

   skew: core_clk, slow 0.584 ns, fast 0.318 ns, limit 0.600 ns (7,914 sinks)
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          934200        203256           21.76%             0 /  1 /    3
   Metal3         1110880        280977           25.29%             2 /  0 /   17
   Metal4         1068104         83618            7.83%             0 /  3 /  208
   Metal5         1679894        137271            8.17%             2 /  1 /  653
   Total          4793078        705122           14.71%             4 /  5 /  881
   [INFO GRT-0018] Total wirelength: 6373080 um
   [INFO GRT-0303] Global routing runtime = 00:25:58

Cause
-----

Of the 627 units in the congestion report, 441 lay on the 47 nets between
the bond pads and the pad cells, in routing cells of the pad ring that have
no capacity. Those nets need no wire, because each bond pad abuts its pad
cell's outer pin on every metal layer. The rest sat in the middle of the tag
channel (x = 1000 to 1500 um, y = 1300 to 1500 um on the die), where the
tag registers, the vote and the arbiter's P0 logic share 120 um of rows
between the keep-outs. With overflow left, every round of antenna repair
ran all 30 congestion iterations again, and the run was stopped in the
second round.

Fixes
-----

``flow/pads.py`` marks the signal pad nets special, so that neither router
takes them. A trial on the same database then showed no overflow in the
ring. The tag channel is widened from 200 to 260 um.

=============================  ==========  ==========
figure                         route-1     route-2
=============================  ==========  ==========
overflow, total                8,016       881
overflow on pad nets           n/a         441
wire length (m)                10.58       6.37
func setup after repair (ns)   -2.361      -1.448
core skew, slow (ns)           0.530       0.584
=============================  ==========  ==========

The setup figure is from ``make timing-repair`` on placement parasitics.
The worst paths start at the request head and end in the arbiter's P0
registers (-1.45 ns at ``p0_tag_value``, -1.04 ns at the P0 access
register, -1.03 ns at ``p0_codeword``), 223 endpoints in all. The transmit
DDR cells on the falling edge were unclocked in this run by the tree
builder's open clone, so nothing of it was taken further.
