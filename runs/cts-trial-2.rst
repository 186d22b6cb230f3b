Second clock-tree trial
=======================

This run took the placed database of ``ci-3413ddf`` through ``make cts``:
link port cells beside their pads, scan stitching, the clock trees, setup
and hold repair against the trees, and hold repair one mode and corner a
session. Timing is from ``make timing-repair`` (one corner a session,
placement parasitics), skew from ``flow/skew.tcl``.

.. code-block:: text

   skew: slow corner, core_clk arrives from 3.298 ns (u_core.u_cache.u_arbiter.p0_codeword[52]$_SDFF_PP0_/CLK) to 3.827 ns (u_core.u_tx_fifo.gen_entry[28].stored[22]$_DFF_P_/CLK), skew 0.529 ns
   skew: fast corner, core_clk arrives from 1.536 ns (...first_stage$_DFF_PN0_/CLK) to 1.833 ns (...slot_tag_value[43]$_DFF_P_/CLK), skew 0.297 ns
   hold: 15 delay cells added in shift at the slow corner
   hold: 10 delay cells added in func at the slow corner

Causes and fixes
----------------

The trees were first built with the platform's clock wire estimate, whose
resistance is close to Metal2's. Core arrivals then spread from 2.910 to
3.999 ns at the slow corner (1.089 ns), behind leaf nets of up to 1.4 mm.
``flow/cts.tcl`` now estimates clock wires on Metal4 and Metal5, where
``flow/route.tcl`` also routes them, and the spread fell to 0.518 ns on the
same stitched database. Clock buffers of sizes 4 and 8 instead of 16 cut the
legalization after the tree from 12.4 to 8.9 um of average displacement
(HPWL +14% to +10%).

The tree builder stops at the inverter that makes the link clock's falling
edge, so the 33 falling-edge DDR flops sat on one net that
``repair_clock_nets`` buffered, 6.4 ns after their edge. The inverter output
now gets a clock of its own during the tree build. The tx DDR cells had been
placed 1.2 mm from their pads, and by the path report a data edge then left
the chip 4.4 ns after the forwarded clock's, against a budget of 5.0 ns less
0.6 ns of uncertainty. ``flow/ports.py`` now sets them beside their pads
first.

With both corners loaded, OpenSTA mixes them in the forwarded clock's
latency and reads ``tx_data`` hold as -9.2 ns. The outputs are left out of
that session (``flow/tree_timing.tcl``) and repaired in
``flow/hold.tcl``, one corner a session, where they read -0.886 ns (slow)
and -0.605 ns (fast): the pad's falling edge is 0.65 ns faster than its
rising one, which the forwarded clock uses. ``repair_timing`` can not buffer
the pad's own port net, so delay cells are set before the pad. The same
stage repairs the shift mode's hold on the ``rx_data`` capture flops (-0.981
ns), which has no minimum input delay.

Results
-------

=====================  ===============  ===============
figure                 cts-trial-1      cts-trial-2
=====================  ===============  ===============
core skew, slow (ns)   0.529            0.530
core skew, fast (ns)   0.300            0.297
func setup, slow (ns)  -2.493           -2.361
func TNS, slow (ns)    -36.900          -135.838
func hold, slow (ns)   -0.886           0.044
func hold, fast (ns)   -0.605           0.030
shift hold, slow (ns)  -1.037           0.045
shift hold, fast (ns)  -0.604           0.030
cell area (um2)        n/a              1,146,035
utilization            n/a              59.1%
=====================  ===============  ===============

The TNS grew because the scan inputs are now timed in the functional mode
(OpenSTA times ``SCD`` setup although ``scan_en`` is held low, as sign-off
will). The worst path is the SPI chain's scan-in from ``rx_data[7]`` on the
west side to the SPI flops on the south side (-2.361 ns, timed as a
synchronous link to SPI path), then ``rx_data[5]`` to its chain's first core
flop (-1.383 ns), then the P0 arbiter's fanout to the codeword registers
(-0.874 ns). Slew violations (179) are the macros' ``A_BM`` pins against
their 0.6 ns limit and the output pads under the board load. None of this
was routed, so the figures rest on placement parasitics.
