A second ECO round: trial eco-2
===============================

This trial ran the ECO round of commit c60565e a second time
(``FLOW_ECO_ROUND`` of ``flow/flow.mk``, round name ``eco_2``) on run
``closing-2``'s database after its first round (``5_3_eco.odb``), in a
scratch work tree on 4 threads beside other runs, then extracted the result
and read the flow's timing and skew on it. It shows what a second round
gains; no sign-off run was made on it.

Why
---

The first round's session reads its own result on the extracted wires of
the nets it did not touch and on no extraction for the nets it made: it read
+0.051 ns of setup and +0.052 ns of hold where the extracted result of
``closing-2`` reads -0.366 and -0.092 ns. A second round starts from a fresh
extraction of the whole routed database.

Results
-------

.. code-block:: text

   eco_2_clock (typical corner): worst clock-pin slew 0.199 ns, 4 nets with a pin
     over 0.130 ns: 2 clock buffers, 1 inverter resized
   eco_2_pads: 18 outputs' hold read at the fast corner, 0 output edits
   eco_2 session: setup -0.366 -> +0.051 ns (estimate), hold -0.092 -> +0.052 ns (estimate)
   78 cells added, 8 resized or moved, 227 nets routed again
   eco_2_route: 3,209 s; 4 markers left, the same Metal5 shorts between net12895,
     net8904 and VSS over T2 as after the first round

The flow's timing on the extracted result, one corner a session, against
``closing-2`` after one round:

=============  ==================  ============  ============  ==================
mode           setup, slow         hold, slow    setup, fast   hold, fast
=============  ==================  ============  ============  ==================
func, mbist    -0.296 (-0.366)     +0.150        +2.292        +0.032 (-0.092)
shift          +0.421 (+0.158)     +0.150        +2.292        +0.032
=============  ==================  ============  ============  ==================

Setup TNS went from -3.43 to -2.13 ns. Hold is met at both corners. Every
remaining setup miss starts at T2's ``row[21]`` register and ends at a way
select register of B2 or B3: the register is a size-1 scan flop whose
output net goes from below T2 round the column to the vote above T1
(0.37 pF), and repair_timing's buffering of it fails in every round
(RSZ-0075, ``makeBufferedNet failed``), so the ECO neither buffers nor
upsizes it. Core skew is unchanged (0.918 ns slow, 0.462 ns fast).

Outcome
-------

Commit 37256b5 makes two rounds the flow's ECO
stage. The T2 register nets and core skew (``runs/balance-trial.rst``) are
the causes left for setup.
