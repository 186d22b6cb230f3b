Detour buffers from one commit: run closing-3 and trial clock-detour
=====================================================================

Run ``closing-3`` was ``make signoff`` in a clean clone, started on an empty
build folder and pinned at 12 threads (``SIGNOFF_CORES=12``), to take the
detour buffers of ``flow/detour.tcl`` through sign-off. It stopped twice at
global routing and was stopped by hand in detailed routing; no sign-off run
was made on it. Each attempt took the commit that fixed the stop before,
in the same build folder, where the stages whose inputs had not changed by
content (synthesis to hold) were kept and every stage after was run again.
Trial ``clock-detour`` then ran the tree's repair to global routing from
this run's tree, and its change started run ``closing-4``.

Attempts
--------

.. code-block:: text

   88d2b55  synth .. hold from an empty folder
            place: 203 detour buffers (buf_8), 150 more after repair;
              -0.171 ns on the placement estimate
            repair (tree): 61 more; -0.065 ns, hold +0.030 ns (placement estimate)
            global_route: -0.961 ns before repair, -0.124 ns after (TNS -1.50 ns);
              stopped in repair_antennas with GRT-0232 on six gcells just inside
              T1's upper edge (capacity 0, usage 1)
   20dc3bd  incremental windows opened ahead of the repairs, congestion allowed:
              -2.199 ns after repair (TNS -179 ns); hold repair set delay cells on
              the P0 registers' setup paths and legalization moved 22,515 um;
              stopped by hand in detailed routing
   53405d0  repairs outside the windows again, congestion allowed throughout:
              global_route -0.961 ns before repair, -1.053 ns after (TNS -37.9 ns),
              257 hold buffers, 22,515 um of legalization; no stop in the stage;
              6.07 m of global routes
            flow timing on the global routes (func, slow): -1.296 ns, 43 slew and
              20 load misses
            detailed_route: markers by pass 30,831, 5,522, 5,063, 411, 123, 114,
              96, 88, 88 (closing-2: 28,402, 5,256, 4,689, 317, 129, 116, 83, 51,
              48); stopped by hand after the ninth pass

The worst path on the global routes of 53405d0 starts at a P0 register
(``u_p0.gen_copy[2].gen_bit[42]``) and goes through two delay cells of the
hold repair (0.74 and 0.83 ns) into an ``a21oi_1`` driving 0.10 pF at
1.27 ns of slew. The hold repair needed them because T1 was clocked late:
at the fast corner its ``A_CLK`` arrived at 1.998 ns against 1.71 to
1.82 ns at the other ten macros and 1.59 to 1.80 ns at the P0 registers
that feed it, with 0.64 ns of slew against the pin's 0.38 ns. The tree
builder had set T1's clock buffer (``delaybuf_36_core_clk``, a buf_16)
below T2 at (2,069, 1,100) um, with T1's clock pins on T1's upper edge at
(2,067, 1,423) um: 1.1 mm of wire round the column. The macros' hold time
at the fast corner is 0.454 ns, on top of the clock offset.

Trial clock-detour
------------------

``flow/detour.tcl`` on the built trees' clock nets (a buf_16 at the
macro's corner on the driver's side), ahead of the balancing, from
``closing-3``'s tree at 53405d0, on 4 threads from the tree's repair to
global routing:

.. code-block:: text

   repair: 28 clock buffers, mean detour 594 um (T1's clock pins; the
     scrubber's slot registers in the channel, whose leaf buffers stood north
     of T0; the transmit half registers of rx_clk; three core_clk leaf
     buffers); 61 signal buffers after the repair
   balance (global routes): core_clk sinks 3.369 to 3.975 ns, after 3.374 to
     3.779 ns (closing-3 at 53405d0: 3.392 to 3.888 ns)
   global_route: -0.722 ns before repair (closing-3: -0.961), hold -0.217 ns
     (-0.601); after repair -0.180 ns, TNS -0.95 ns (-1.053, -37.9), hold
     +0.023 ns; 109 hold buffers (257), 6,515 um of legalization (22,515)
   slew before repair: T2's A_BM[3] 1.01 ns, T1's clock pins 0.51 ns (fast,
     against 0.38 ns)

The trial did not go on to detailed routing. Its change is commit 1507cde,
and run ``closing-4`` takes it from an empty build folder.
