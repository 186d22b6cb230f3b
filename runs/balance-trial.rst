Clock tree balancing: trial balance-1
=====================================

This trial took run ``closing-2``'s stages up to scan stitching (commit
c60565e, byte-identical databases) and ran the clock tree, repair, hold and
global routing on 6 threads with the balancing of commit 995e085
(``flow/balance.tcl``), in a scratch work tree. It judges the balancing at
global route against ``closing-2``, whose stages to global routing equal
run ``column-east``'s. It is a trial, not a closing run.

Why
---

The timer's view of the tree in ``closing-2`` (slow corner, core_clk
arrivals at the 7,953 register and macro clock pins):

.. code-block:: text

   after the tree, placement estimates:  3.168 to 3.799 ns, median 3.449 ns
     earliest: the 79 registers behind the P0 codeword gate (depth 18 against 22 to 26)
   global routes:                        3.172 to 3.990 ns, median 3.511 ns
     latest: the transmit FIFO's 541 registers behind 32 clock gates in the
     north-east corner, 3.77 to 3.99 ns, behind the builder's delay buffers

The project's skew check had read 0.731 ns at the tree stage: it estimated
the wires before propagating the clocks, and ``estimate_parasitics`` leaves
out ideal clock nets, so the tree was timed without its wires (2.08 ns at a
P0 codeword register where its wires give 3.43 ns). Commit 2d5bc2b
propagates first; on the same database the check now reads 0.632 ns. The
skew on the global routes and on extracted wires was not affected.

What it does
------------

- After the tree, in ``flow/repair.tcl``: each largest subtree whose latest
  sink arrives more than 0.15 ns before the median gets clock buffers
  (``sg13g2_buf_4``) ahead of it, one a round, until its earliest sink is
  within 0.15 ns of the median or its latest within 0.05 ns.
- On a global route of its own (the ``balance`` stage): the same lift, then
  each of the builder's delay buffers (``delaybuf_*``, one load) whose
  subtree reaches more than 0.20 ns past the median is taken out when the
  subtree's earliest sink stays within the window without it. The balanced
  design is saved and routed again from the start: repair in the same
  session stopped with EST-0104 (inconsistent parasitics state) once delay
  buffers had been taken out, whether the changed nets were rerouted
  incrementally or the whole design was routed again.

Results
-------

.. code-block:: text

   repair stage:  9 buffers ahead of early subtrees; 3.168..3.799 -> 3.316..3.799 ns
   balance stage: 2 buffers ahead of early subtrees, 3 delay buffers taken out;
                  3.239..3.876 -> 3.371..3.774 ns (global routes)
   global_route:  5.891 m of wire, no overflow; before repair -0.696 ns
                  (closing-2: -0.795), after repair in the session -0.110 ns (closing-2: -0.043)

=========================== ================== ==================
core skew, slow / fast      trial balance-1    closing-2
=========================== ================== ==================
after the tree (placement)  0.483 / 0.301 ns   0.632 / 0.350 ns
global routes               0.414 / 0.224 ns   0.818 / 0.421 ns
=========================== ================== ==================

Both closing-2 figures were read with the corrected check (commit 2d5bc2b).

The flow's timing on the saved routes, one corner a session
(``make timing-route``):

=============  ================  ============  ============  ================
mode           setup, slow       hold, slow    setup, fast   hold, fast
=============  ================  ============  ============  ================
func, mbist    -0.936 (-0.816)   +0.125        +2.049        -0.095 (-0.035)
shift          +0.004            +0.125        +2.108        -0.095
=============  ================  ============  ============  ================

Figures in brackets are closing-2's. TNS at the slow corner is -36.8 ns
against -10.7 ns. The worst paths now end at the transmit FIFO's clock
gates: from a write-pointer register through 0.39 pF of wire buffers to
each entry's gate enable. With the delay buffers ahead of those gates taken
out, the gates' clock comes 0.2 ns earlier and the enable has that much less
time. The same paths read -0.110 ns after repair in the routing session; the
gap between the session and the saved routes (finding F2) is larger here.

Detailed routing
----------------

.. code-block:: text

   detailed_route: 27,799 markers in the first pass (closing-2: 28,402), 5,131 in the second;
     0 markers left by the router, 3 antenna rounds with 1 antenna net found in each
     (5,978 s on 6 threads beside other runs)

The Metal5 shorts over T2 that every routing of ``column-east`` and
``closing-2`` left did not come back in this routing. The placement round
T2 differs after the balanced tree's repair; whether a wire-buffer net still
crosses T2 and T1 was not checked.

On the extracted wires of the routed database, before the ECO:

=========================== ================== ==================
core skew, slow / fast      trial balance-1    closing-2
=========================== ================== ==================
extracted, routed           0.493 / 0.256 ns   —
extracted, final            —                  0.916 / 0.456 ns
=========================== ================== ==================

Core skew passes the 0.6 ns limit at both corners on extracted wires, from
``gen_column[1].u_wide.first[4]`` at 3.282 ns to the transmit FIFO at
3.775 ns (slow corner). The ECO session read setup -1.710 ns (TNS -246 ns)
and hold -0.069 ns on those wires before its repair, against -1.318 ns and
-0.072 ns for ``closing-2``: the transmit FIFO's clock-gate enables are the
worst paths. Its clock-slew plan found 20 nets with a pin over 0.130 ns at
the typical corner (worst 0.395 ns), against 17 (0.294 ns).

After the ECO
-------------

.. image:: balance-1.png

The picture shows the trial's final database after the ECO and fill cells.

One ECO round of commit c60565e (the trial's work tree predates the second
round), then fill cells and extraction:

.. code-block:: text

   ECO session: setup -1.710 -> +0.053 ns, hold -0.069 -> +0.051 ns (estimates)
   222 cells added, 158 resized or moved, 824 nets routed again
   eco_1_route: 3,028 s; 0 markers left by the router; 3 antenna rounds, 1 net left
     (net7961 into T0's A_BM[63], cumulative ratio 214.4 against 200)
   check_opens: every net joins all its pins

=========================== ================== ==================
on the final extraction     trial balance-1    closing-2
=========================== ================== ==================
core skew, slow / fast      0.574 / 0.338 ns   0.916 / 0.456 ns
setup, slow (flow)          -0.296 ns          -0.366 ns
setup TNS, slow             -10.53 ns          -3.43 ns
hold, fast (flow)           -0.089 ns          -0.092 ns
slew / load misses, slow    39 / 29            46 / 25
router markers              0                  8 (4 Metal5 shorts)
=========================== ================== ==================

Core skew passes at both corners on the final extraction; the ECO's clock
buffers took the slow figure from 0.493 to 0.574 ns, close to the limit.
The worst setup path now runs from the error manager's retire register to
P0 (-0.296 ns), with the T2 row register paths next (-0.287 ns). Hold at
the fast corner is still missed by 0.089 ns; a second ECO round met it on
closing-2's database (``runs/eco-2-trial.rst``).

Not done
--------

No sign-off run was made on this trial; its figures are the flow's own
timing and the project's skew check. The antenna net left into T0 was not
traced. The trial ran its early stages on 6 threads, so a closing run from
the current commit will not repeat its databases exactly.
