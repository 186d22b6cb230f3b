Third and fourth ECO rounds: runs closing-6 and closing-7
=========================================================

Run ``closing-5`` (``runs/closing-5.rst``) ended its two ECO rounds at
-0.121 ns of setup on 4 endpoints, where its second round's session had read
+0.024 ns. Commit 01f8da3 adds a third round and commit 9771147 a fourth,
each from a fresh extraction of the round before with the same scripts; the
first two rounds' inputs stay as they were. Commit e22c178 then empties
``signoff/pending``, whose rows closing-5's sign-off found nothing failing
under.

Run ``closing-6`` is ``make signoff FLOW_THREADS=12 SIGNOFF_CORES=12`` in a
clean checkout of 01f8da3 on a copy of closing-5's build folder, and run
``closing-7`` the same at e22c178 on a copy of closing-6's. Make found every
stage's inputs unchanged by content up to the third round (closing-6) and
the fourth round (closing-7), and redid none of them. Closing-6's sign-off
was stopped at its start, once its flow timing had read -0.000 ns, for the
fourth round.

.. image:: closing-7.png

Stages
------

.. code-block:: text

   closing-6, eco_3 (both corners in one session): -0.121 ns, TNS -0.213 ns,
     hold +0.046 ns on the extracted wires; 8 buf_4 beside macro input pins
     over 0.536 ns of slew; 22 cells added, 1 resized, 63 nets routed again;
     session estimate +0.042 ns; eco_3_route 841 s, 0 markers
   closing-6, final database (flow timing, one corner a session): func setup
     -0.000 ns (TNS -0.001 ns) slow at the response pointer's registers,
     hold +0.170 ns slow, +0.051 ns fast
   closing-7, eco_4: -0.000 ns, TNS -0.001 ns, hold +0.051 ns; 5 buf_4 beside
     macro input pins; 5 cells added, 1 resized, 28 nets routed again;
     session estimate +0.054 ns; eco_4_route 863 s, 0 markers, 173 nets that
     tie two pins of one macro and 52 wide-rule clock trunks routed afresh
   closing-7, final database (flow timing): func and mbist setup -0.013 ns
     (TNS -0.013 ns, 1 endpoint) slow, +2.276 ns fast; hold +0.170 ns slow,
     +0.051 ns fast; shift setup +0.375 ns slow

The rounds after the second move the worst endpoint rather than close it:
-0.121 ns (4 endpoints, lane 0 decoder), -0.000 ns (response pointer),
-0.013 ns (1 endpoint, scoreboard). Each round's session ends near its
0.05 ns margin (+0.024, +0.042 and +0.054 ns), and each round's routing of
the changed nets and of the 225 nets it routes afresh then takes 0.04 to
0.15 ns off, on paths the session did not touch.

Worst path
----------

From a P5 register of the lookup (``u_lookup.u_p5``, copy 0, bit 18) to
``u_scoreboard.gen_entry[1].data[68]``, through four size-1 fanout buffers
of the placement stage's repair (``fanout9298``, ``fanout9297``,
``fanout6842``, ``fanout6535``, each at 0.40 to 0.43 ns of slew) and a
chain of seven xnor2_1 gates of the code's encoder; the capture clock
arrives 0.50 ns before the launch clock (2.970 against 3.472 ns) with
0.028 ns of reconvergence pessimism, so the two branches part near the
tree's root. The size-1 buffers were on the worst paths of closing-4 and
closing-5 too: the ECO keeps sg13g2_buf_1 out of the cells it adds, but the
placement stage's repair still uses it, and repair_timing leaves a path's
buffers as they are once its estimate meets the margin.

Trial eco-5
-----------

A fifth round, by hand with the flow's round (``FLOW_ECO_ROUND``) on a copy
of closing-7's ECO database, on 4 threads beside closing-7's sign-off:

.. code-block:: text

   eco_5 session: -0.013 ns, TNS -0.013 ns, hold +0.051 ns at its start; no
     pin buffer, no cell added, resized or moved; 22 nets routed again, whose
     pins repair_timing swapped; session estimate +0.054 ns
   eco_5_route 1,944 s: the first attempt stopped at pins without access
     points and one net lost its wires; 2,008 markers left after one antenna
     round
   extracted, func: setup -0.001 ns (TNS -0.001 ns) slow, same endpoint;
     hold +0.170 ns slow, +0.051 ns fast

The pin swaps took 0.012 ns back, but the routing broke, so the flow keeps
four rounds.

Sign-off
--------

``signoff run`` in full (signoff 1.6d, 12 cores), from 02:28 to 03:36, with
``signoff/pending`` empty:

.. code-block:: text

   PASS  lock design size placement structure antenna grid bench parasitics
         electrical corners equiv macros crossings clocks constrained
         exceptions sdc coverage rtl gatesim power routing ir mutants lvs
         goals
   FAIL  slack        55 of 57: setup -0.013344 ns in func and mbist at the
                      slow corner, 1 of 20,851 endpoints (the path above);
                      hold met in every mode at every corner
   FAIL  drc          3 of 4: 1 pSD.b marker at (1016.32, 740.88); the 846
                      markers inside the I/O cells are not counted (F11)
   ir    8.41 mV (0.70%) VDD, 8.27 mV (0.69%) VSS
   SIGNOFF FAIL: 27 passed; failed: drc, slack; setup_slack_ns -0.013344,
     hold_slack_ns 0.05134, power_mw 169.5, cell_area_um2 1.2193e+06,
     wire_length_um 4.8877e+06 (runs/signoff.csv)

The pSD.b marker is closing-5's, at the same place: a scan flop
(``p0_codeword[47]``) in an R0 row ends one site before a buf_8
(``fanout5712``) in the MX row below starts, both beside open stretches
whose fill cells the finish stage takes out, and their pSD, reaching 0.07
and 0.24 um past their sides, face each other 0.17 um apart. Commit ccef0d8
puts a fill cell back wherever facing rows' cells end one site apart across
their ground rail: run on this database's ECO output, the finish stage put
back 2 such cells beside the 3 for the wells, and the kit's pSD.b and NW.b
rules on clips of the cell layout around the three places read 0 markers,
where this run's own layout has 1. A full-die DRC with the fix has not been
run.

Own checks, beside sign-off: every pad on its planned side, utilization
55.9% (1.219 mm2 of cells), 9,482 of 9,482 flops scan flops; core skew
0.592 ns slow, 0.317 ns fast on extracted wires; scan shift through all
eight chains; MBIST on all eleven macros, and the MBIST test against a copy
of the final netlist with T1 stuck at 1 in row 200, bit 37
(``tests/mbist/test_bad.sh``, run afterwards) failed T1 alone; no control
output X or Z after reset on the synthesized and the final netlist; static
drop at 1.25 times the workload's 139.09 mW, 10.26 mV VDD and 10.14 mV VSS
at cell pins, 9.04 and 7.68 mV at the macros' pins (estimate), 99.6% of
pins annotated (``doc/ir.rst``); core bench PASS. ``make views`` on this
database, afterwards, on 4 threads: 13 views (``doc/integration.rst``).

