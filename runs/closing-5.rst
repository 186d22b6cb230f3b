Pin-side hold delay and pin buffers in the ECO: run closing-5
=============================================================

Run ``closing-5`` is ``make signoff FLOW_THREADS=12 SIGNOFF_CORES=12`` in a
clean checkout, started at 22:32 on an empty build folder at commit 0ec4d44
(the flow of 3d4d117). After its detailed routing the checkout moved to
commit 56efc3c and ``make signoff`` went on in the same build folder. The
two commits differ only in the ECO's own files (``flow/eco.tcl``,
``flow/eco_drv.tcl`` and the list of the ECO's inputs in ``flow/flow.mk``),
none of them an input of a stage before the ECO, and ``make signoff`` at
56efc3c found every earlier stage's inputs unchanged by their content and
redid none of them. The run's stages before the ECO are therefore those of
``make signoff`` at 56efc3c, and the ECO and every stage after it ran from
56efc3c. The flow's own timing views and the own checks ran beside
``signoff run``, as ``make signoff`` runs them.

.. image:: closing-5.png

Stages
------

.. code-block:: text

   synth 67 s, place 171 s, stitch 44 s, cts 262 s, repair 241 s
   place: 203 detour buffers (buf_8), 150 more after repair; -0.171 ns
   repair: 28 clock detour buffers (buf_16), 61 signal; 1,385 delay cells at
     638 macro input pins (flow/hold_pins.tcl); -0.079 ns, hold +0.030 ns,
     TNS -0.357 ns (placement estimate)
   balance 782 s, global_route 965 s (a trial ran beside them on 3 threads):
     6.18 m, no overflow; -0.960 ns before repair; 8 delay cells at macro
     pins; -0.009 ns (TNS -0.026 ns) and hold +0.024 ns after repair
   flow timing on the saved global routes (func): setup -0.261 ns slow
     (TNS -1.47 ns), hold +0.136 ns slow, -0.040 ns fast; core skew
     0.373 ns slow, 0.343 ns fast
   detailed_route 3,902 s: markers by pass 27,442, 5,660, 5,005, 409, 122,
     100, 68, 55, 55, 32, 31, 6, 6, 4, 4, 1, 1, 1, 0; two antenna rounds;
     0 markers left
   eco_1 (both corners in one session): -1.296 ns, TNS -226.6 ns, hold
     -0.038 ns on the extracted wires; clock plan 2 drivers resized and 5
     buffers (worst clock-pin slew 0.568 ns typical); 51 buf_4 beside macro
     input pins and 3 behind cells over their load limit (flow/eco_drv.tcl);
     141 cells added, 165 resized or moved, 640 nets routed again;
     eco_1_route 1,723 s, 0 markers
   eco_2: -0.042 ns, TNS -0.171 ns, hold +0.021 ns on the extracted wires;
     no macro pin over its slew limit; clock plan 2 buffers (worst
     clock-pin slew 0.139 ns typical); 48 cells added, 130 nets routed
     again; session estimate +0.024 ns; eco_2_route 942 s, 0 markers
   finish, extraction, open-net check (every net joins its pins), GDS, seal
     ring, fill 215 s

Flow timing of the final database (extracted wires, one corner a session):
``func`` and ``mbist`` setup -0.121 ns (TNS -0.213 ns) slow, +2.215 ns
fast; hold +0.170 ns slow, +0.046 ns fast; ``shift`` setup +0.207 ns slow,
hold +0.171 ns slow, +0.046 ns fast. Apart from the 20 output pads under
their board load, no pin is over its slew or load limit.

Sign-off
--------

``signoff run`` in full (signoff 1.6d, 12 cores), from 01:20 to 02:40:

.. code-block:: text

   PASS  lock design size placement structure antenna grid bench parasitics
         corners equiv macros crossings constrained exceptions sdc coverage
         rtl gatesim power ir mutants
   FAIL  electrical   28 of 30: only the pending rows for load and slew,
                      under which nothing fails any more
   FAIL  slack        55 of 58: the pending hold row, under which nothing
                      fails; setup -0.12073 ns in func and mbist at the slow
                      corner, 4 of 20,851 endpoints, TNS -0.2127 ns
   FAIL  clocks       27 of 28: only the pending clock-slew row
   FAIL  routing      6 of 8: only the two pending Metal5 short rows
   FAIL  lvs          25 of 26: only the pending short row
   ir    8.41 mV (0.70%) VDD, 8.27 mV (0.69%) VSS
   FAIL  drc          3 of 4: 1 pSD.b marker at (1016.32, 740.88); the 846
                      markers inside the I/O cells are not counted (F11)
   SIGNOFF FAIL: 23 passed; failed: routing, drc, lvs, slack, clocks,
     electrical; setup_slack_ns -0.12073, hold_slack_ns 0.04567,
     power_mw 169.49, cell_area_um2 1.2188e+06, wire_length_um 4.8863e+06

Apart from the setup misses and the one DRC marker, every class failed
only on a pending row under which nothing fails: sign-off finds no pin over
its slew or load limit, no hold miss at any corner, no clock pin over
150 ps and no routing or LVS short. The pending rows were taken out
afterwards (commit e22c178). The pSD.b marker lies where a scan flop in an
R0 row ends one site before a buf_8 in the MX row below starts, both beside
open stretches whose fill cells the finish stage takes out; their pSD,
reaching 0.07 and 0.24 um past their sides, face each other 0.17 um apart
against 0.31 um. Commit ccef0d8 puts a fill cell back there
(``runs/closing-7.rst``). The run took 80 minutes of sign-off, DRC the
last to end.

The setup misses are four endpoints in the lane 0 decoder,
``p4_syndrome1[3]`` to ``p5_data[7]`` worst. The path runs through size-1
fanout buffers of the placement stage's repair (``fanout12861``, a buf_1 at
91 fF and 0.47 ns of slew; ``fanout10818``, a buf_1 at 79 fF) and an
xnor2_1 at 70 fF and 0.93 ns, with its capture clock 0.34 ns earlier than
its launch (0.27 ns of it given back as reconvergence pessimism). The second ECO round's session had read
+0.024 ns. Each round routes its changed nets, the 174 nets that tie two
pins of one macro and the 52 wide-rule clock trunks again, and its session
sees none of that routing. The third and fourth rounds (commits 01f8da3 and
9771147) start again from the extraction: runs ``closing-6`` and
``closing-7`` (``runs/closing-7.rst``).

Own checks, beside sign-off: every pad on its planned side, 9,482 of 9,482
flops scan flops, signal layers Metal2 to Metal5; core skew 0.591 ns slow,
0.316 ns fast on extracted wires (limit 0.6 ns; 0.373 and 0.343 ns on the
global routes); scan shift through all eight chains; MBIST on all eleven
macros; no control output X or Z after reset, on the synthesized and on the
final netlist; static drop at 1.25 times the workload's 139.08 mW,
10.26 mV VDD and 10.14 mV VSS at cell pins, 9.04 mV (T2 ``VDD!``) and
7.68 mV (T1 ``VSS!``) at the macros' pins (estimate, typical-only SRAM
power), 99.6% of pins annotated; core bench PASS.
