Release run of commit a2730a0: run release-1
============================================

Run ``release-1`` is the release run of Colfax-L2C 1.0: ``make signoff``
and ``make views`` of one commit, a2730a0, from start to end, in a clean
clone on an empty build folder, pinned at 12 threads, on a machine of the
same kind (15 cores) as run ``closing-10``'s. Nothing moved the checkout
while it ran. The commands were:

.. code-block:: text

   git clone ... && git checkout a2730a0    # build/ a link to an empty folder
   make signoff FLOW_THREADS=12 SIGNOFF_CORES=12      # 6 h 07 min
   make views FLOW_THREADS=12
   signoff run signoff/colfax_l2c.toml --release -j 6 --out build/signoff/release

The release sign-off started two minutes after ``make signoff``'s own
``signoff run``, beside it, on the same final database; neither writes what
the other reads. Commit a2730a0's flow files are those of 3ed0811, with
which run ``closing-10`` built its ECO rounds, and its stages up to
detailed routing are those of a47ebe5 and closing-9. Every stage gave the
same figures as ``closing-10``: ``final.def`` is the same byte for byte,
``final.spef`` differs only in its date line, and the layout picture drawn
from ``final.odb`` is ``runs/closing-10.png`` byte for byte, so it is not
committed twice.

Sign-off gave **SIGNOFF PASS** in both runs: the full run 28 classes
passed, the release run 29 (``record`` is judged only at a release), in
``func``, ``shift`` and ``mbist`` at all three corners, setup +0.0788 ns
and hold +0.0506 ns. Every own check passed.

.. image:: closing-10.png

The lock check
--------------

Both sign-offs read the lock check as not applicable: the checkout lay in
the cache folder, where the locked copy of the limits is not beside it, so
there was nothing to compare. In a clean checkout of a2730a0 where the
locked copy lies, ``signoff lock`` gives LOCK PASS (0 of 1 locked files
missing or changed) and ``signoff run --only lock`` passes 2 of 2 items.
``signoff run --release`` on closing-10's database, in a checkout where
the locked copy lies (below), passed ``lock`` as well.

Stages
------

.. code-block:: text

   synth 61 s, place 148 s, cts 279 s, balance 473 s
   global_route 916 s: 6.27 m, -1.195 ns before repair; -0.100 ns and
     hold -0.003 ns after repair
   detailed_route 6,309 s (beside the release trial below)
   eco_1 -1.871 ns, session +0.057 ns, route 3,810 s
   eco_2 -0.311 ns, session +0.053 ns, route 1,501 s
   eco_3 -0.042 ns, session +0.060 ns, route 762 s
   eco_4 +0.025 ns, session +0.079 ns, route 898 s
   fill 257 s; sign-off 82 min (drc 4,913 s, lvs 3,536 s on 12 cores)
   final (flow timing, extracted): func and mbist slow +0.079 ns, hold
     +0.192 ns slow and +0.051 ns fast; core skew 0.562 ns slow and
     0.346 ns fast (limit 0.6 ns)

Each figure equals closing-10's (``runs/closing-10.rst``); only the times
differ, since the machine ran other work beside some stages.

Sign-off and own checks
-----------------------

.. code-block:: text

   make signoff's signoff run: SIGNOFF PASS, 28 passed; not applicable:
     lock, frozen, rebuilt, levels, faults, record
   signoff run --release: SIGNOFF PASS, 29 passed; not applicable: lock,
     frozen, rebuilt, levels, faults; 3,466 s on 6 cores; at a release
     the kit's extra DRC rules are left out for a design of over 10,000
     cells, and the full run checks them
   slack 57 of 57: setup +0.0788 ns, hold +0.0506 ns; clock slew worst
     119.8 ps; electrical 28 of 28; port skew 0.299 ns
   ir: 8.42 mV (0.70%) VDD, 8.69 mV (0.72%) VSS
   drc: no marker on the full GDS with seal ring and fill
   mutants: 90% of 30 and 90% of 20 in control (27 and 18), as listed in
     tb/README.rst; coverage passes (3 of 3)
   runs/signoff.csv: renewed by the run, equal to closing-10's
   own checks: utilization 56.7% (1.264 mm2 of cells); 67 of 67 pads on
     their planned sides; core skew 0.562 ns slow, 0.346 ns fast
     (extracted, 9,504 clock pins); scan shift through all eight chains;
     MBIST on the final netlist, 11 of 11 macros, no failing macro;
     reset_x on the synthesized and final netlists; drop 10.27 mV VDD and
     10.66 mV VSS at cell pins, 9.06 and 7.71 mV at the macros' pins, at
     1.25 times 139.65 mW (estimate, typical-only SRAM power), 198,253
     pin activities annotated; core bench read hit 6 cycles, scrub pass
     4,096 cycles
   make check-mbist-test (after the run, same database): the copy with
     T1 row 200 bit 37 stuck at 1 fails T1 alone, 7 min 18 s
   make views: 13 views (build/flow/views/manifest.txt), 3 min 39 s; each
     corner's session read func setup +0.079, +1.537 and +2.247 ns and
     hold +0.192, +0.110 and +0.051 ns at slow, typical and fast

Receive capture groups, measured by hand in an OpenSTA session on the
final database with its extracted wires (not a flow stage or a committed
check): ``rx_clk`` arrives at the 16 ``low_capture`` registers from 13.702
to 13.838 ns and at the 16 ``flit_high`` registers from 2.327 to 2.499 ns
at the slow corner (12.028 to 12.102 and 1.021 to 1.106 ns fast), so each
register is within 0.092 ns of its group's mean (limit 0.6 ns).

The drop maps of this run beside run final-2's are in
``runs/release-1-ir-VDD.png`` and ``runs/release-1-ir-VSS.png``
(``doc/ir.rst``).

Release trial on closing-10's database
--------------------------------------

Before this run reached its sign-off, ``signoff run --release`` was tried
on run closing-10's final database, in that run's checkout at 7400515, on
3 cores at a lower priority beside this run's detailed routing: SIGNOFF
PASS, 30 classes passed (``lock`` among them), not applicable
``frozen``, ``rebuilt``, ``levels`` and ``faults``, in 5,381 s, with setup
+0.0788 ns and hold +0.0506 ns.

Antennas under a stricter deck
------------------------------

A copy of the kit's antenna deck that counts a protection diode only once
the metal being etched joins it (the net's lower metals alone, not a
driver that only a higher metal reaches) was run on this run's
``final.gds`` (2,242 s, one thread). The kit's own deck and sign-off's
``antenna`` check pass every net. The stricter copy finds five nets over
the cumulative ratio of 200, each at two gates of one cell:

.. code-block:: text

   gates at (um)        cumulative ratio    where
   (1888.7, 632)        256.4 (Metal1-3)    inside data macro A3 (gen_column[3]);
                                            nearest pin A_BIST_ADDR[5], net of wire12403 (buf_8)
   (1064.1, 2312)       237.2 (Metal1-3)    inside data macro A0 (gen_column[0]);
                                            nearest pin A_BIST_ADDR[5], net of wire12394 (buf_8)
   (1891.3, 632)        229.4 (Metal1-3)    inside data macro A3;
                                            nearest pin A_ADDR[4], net of wire12568 (buf_8)
   (2353.1, 1684)       201.6 (Metal1-4)    inside tag macro T0 (gen_copy[0]);
                                            nearest pin A_BM[54], net of wire13540 (buf_8)
   (1202.4, 1548)       200.5 (Metal1-4)    input A of fanout10910 (buf_2), net net10913

The four in the macros lie on the macros' own gates, 2 to 46 um from the
nearest pin, which the flow's antenna repair sees only through each pin's
antenna figures in the macro's LEF; the pin named is the nearest one, not
a traced connection. Three of the five are over 220. They stand open in
release 1.0: the fix is a diode beside each macro input (and on the
buffer's net), which changes the layout and needs a new run.

Open
----

* The five antenna nets above.
* The first ECO round still loses 0.37 ns between its session and its
  routing, on the buffers that repair_design adds; the later rounds make
  it up (``runs/closing-10.rst``).
