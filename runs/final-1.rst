First pass of the frozen RTL
============================

This run took the frozen RTL (commit 84b5ed3: merged data-macro wrapper,
shortened P0 arbiter) through ``make signoff`` in a clean work tree at commit
788da03, up to hold repair. Global and detailed routing were then run at
commits f54166a and 1eb05b5, whose only changes to the flow are the routing
shares in ``flow/settings.tcl``, with the earlier stages kept (``make -o`` on
their stamps). Detailed routing ended with no marker; antenna repair was
running when the run was recorded, and fill, GDS and a ``signoff`` run had
not started.

.. code-block:: text

   synth: logic cells (no buffers, ties, pads or macros) 38539, flops 9484, clock gates 114
   floorplan: core 2177.28 um square (30.24 um grid), ring 337.0 um, die 2855 um square
   place: worst slack max -0.003
   cts: joined clone_1__46565_/A to clknet_4_7_1_core_rx_clk_regs
   skew: core_clk, slow 0.599 ns, fast 0.338 ns, limit 0.600 ns (7,953 sinks)
   repair: worst slack max -0.134, worst slack min -0.018
   check_targets: utilization 60.2% (1.202 mm2 of cells, 1.654 mm2 of macros, core 4.741 mm2)

Timing after hold repair
------------------------

From ``make timing-repair`` (one corner a session, placement parasitics),
worst slack by path group in ns:

=============  ===========  ===========  ===========  ===========
group          func setup,  func hold,   shift setup, shift hold,
               slow         fast         slow         fast
=============  ===========  ===========  ===========  ===========
core_clk       -0.134       +0.030       +19.013      +0.078
link_clk       -0.045       +0.033       +2.904       +0.312
tx_clk         -4.600       -0.649       -1.780       +1.620
spi_clk        +41.195      +0.165       +16.747      +0.475
=============  ===========  ===========  ===========  ===========

The core and link groups are within 0.14 ns of closure. The transmit
outputs are not, for a reason in the constraints' model of the forwarded
clock rather than in the layout. ``tx_clk`` leaves the chip through the
same DDR cell as the data, an XOR of a rising-edge and a falling-edge flop.
OpenSTA derives each edge of the generated clock from either branch of that
XOR, whatever the edge of ``rx_clk`` that launches it:

.. code-block:: text

   Startpoint: u_core.u_link_tx.gen_data[7].u_ddr.rise$_DFF_PN0_ (link_clk)
   Endpoint: tx_data[7] (output port clocked by tx_clk)
      0.000    0.000   clock tx_clk (rise edge)
      0.000    0.000 v rx_clk (in)
      1.040    1.040 v u_pad_rx_clk.u_cell/p2c (sg13g2_IOPadIn)
      0.171    2.467 ^ clone_1__46565_/Y (sg13g2_inv_4)
      0.306    2.776 ^ u_core.u_link_tx.u_clock.fall$_DFF_NN0_/Q
      1.921    4.970 ^ u_pad_tx_clk.u_cell/pad (sg13g2_IOPadOut16mA)
            -2.083   slack (VIOLATED)

A rising-edge data bit is held against a ``tx_clk`` rising edge that the
falling-edge flop makes, and the input pad's falling edge is 0.94 ns slower
than its rising one at the fast corner. Disabling the XOR's second input in
a trial session only moved the error to the other edge (the falling-edge
bits then read +0.965 ns, against a true margin near -0.46 ns). The hold
stage then stacked three delay cells an output in each of three sessions,
81 in all, which no amount of delay could satisfy and which cost 4.6 ns of
setup. ``flow/hold.tcl`` now stops at two cells an output. On this run's
repair database, one session (``func`` at the fast corner) then set 36
cells, two on each of the 18 outputs, and left them missing hold by -1.26
to -1.62 ns. The forwarded clock needs a model in which each edge follows
its own branch, or a forwarded clock that is a unate copy of ``rx_clk``.

Routing
-------

=============================  ================  ================
figure                         shares 0.2/0.2/   shares 0.65/0.5/
                               0.1/0.1           0.15/0.15
=============================  ================  ================
overflow                       0                 0
Metal2 demand                  210,396           120,670
wire length (m)                n/a               6.37
global routing time            26 min            3 min 47 s
=============================  ================  ================

With the routing views, global routing put 2,350 guide boxes of 901 nets on
Metal4 over the macros. The detailed router's passes left 65,647, 16,029,
14,555 and 9,968 markers, and then it stalled:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9336.
   Viol/Layer      Metal2 Metal4   Via4 Metal5
   Cut Spacing          0      0    155      0
   Metal Spacing        3   1032      0    403
   Short                1   6455      0   1287

after 9,553 and 9,443 in the two passes before, and it was stopped.
The second route keeps Metal4 over the macros free of signals
(``macro_metal4_adjustment`` 1.0); global routing again ends with no
overflow (Metal4 18.6%, Metal5 14.0% used), with 99 antenna diodes and
102 jumpers. The detailed router then converged in 37 passes and 35 minutes
on 8 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 27058.   (first pass)
   [INFO DRT-0199]   Number of violations = 5678.
   [INFO DRT-0199]   Number of violations = 329.
   [INFO DRT-0199]   Number of violations = 96.      (twelfth pass, 85 of them Metal4 and Metal5 shorts)
   [INFO DRT-0199]   Number of violations = 0.       (37th pass)
   Total wire length = 5459001 um, Metal2 0.98 m, Metal3 1.67 m, Metal4 1.25 m, Metal5 1.56 m
   Total number of vias = 474435.
   [INFO ANT-0002] Found 73 net violations.

The 73 antenna violations on the routed wires went into the stage's rounds
of diode repair and rerouting. After the first round the router again ended
with no marker and one net was left over the ratio; the second round was
running when the run was recorded.

=============================  ================  ================
figure                         Metal4 over       Metal4 kept off
                               macros (0.74)     macros (1.0)
=============================  ================  ================
markers after the first pass   65,647            27,058
markers after the seventh      9,336             n/a
passes to no marker            stopped           37
=============================  ================  ================

In the first attempt at detailed routing, a router left behind by a stopped
``make`` kept running on the routes of the 0.2 shares and wrote into the same
log as the new one, so only the counts from the log after that router was stopped are used
here.
``make -o`` does not pass to a sub-make either, so the ``signoff`` target
could not be driven that way; the stages were run one by one.

Not run
-------

Antenna repair had not finished when the run was recorded. Fill, GDS, seal
ring and metal fill, the full ``signoff`` run, the first drop maps of a
routed run and the own checks on a final database did not run in this pass.
