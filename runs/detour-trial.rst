Detour buffers round the tag column: trial detour-1
===================================================

This trial tried ``flow/detour.tcl`` in a scratch work tree on commit
4d65fae with the script's first form, on 12 threads, from placement to
global routing. It failed at global routing; the form committed in 88d2b55
comes from what it showed. No sign-off run was made on it.

Why
---

In run ``closing-2`` every setup miss at sign-off started at a T2 row
register, a size-1 scan flop below T2 whose output reaches the vote in the
channel above T1 round the column's west end (up to 410.6 fF against
300 fF), and most slew misses were T2's write-mask pins, driven from the
channel the same way (up to 0.888 ns against 0.595 ns). The placement
estimate draws these nets straight across the column, where no layer runs
north to south, so repair saw short nets. repair_timing's own buffering of
the register nets failed (RSZ-0075) in every round.

What was tried
--------------

1. A buf_8 beside the driver for the loads across the macro, with
   ``set_dont_touch`` on it: repair_design then stopped (RSZ-3006, it may not
   put a buffer ahead of a dont_touch cell's input). Without the
   dont_touch, the buffers' nets were still drawn across the column, and
   repair_design's own buffers on them stood over the macro until
   legalization moved them to either side.
2. The buffer at the column's end, halfway between driver and loads: 202
   buffers at placement, 139 more after repair (loads of repair_design's
   new buffers), placement estimate -0.158 ns (``closing-2``: +0.003 ns),
   38 more after the tree's repair, setup -0.108 ns on the placement
   estimate. Global routing: no overflow in the first route, -0.739 ns
   (``closing-2``: -0.795 ns), 15 slew misses (21); repair_timing then
   stopped in its own reroute with GRT-0232 at one gcell on T1's upper edge
   with no vertical track. With the router following the repairs with
   congestion allowed, setup read -0.215 ns after repair (``closing-2``:
   -0.043 ns), and repair_antennas stopped at the same gcell (GRT-0232).
   The net there, ``net8934``, joined a channel driver to T1's ``A_BM[21]``
   on T1's upper edge and to a detour buffer set beside T1, below that edge,
   so that its Steiner tree ran down across T1.

What was kept
-------------

The buffer stands at the corner of the macro's nearer end on the driver's
side, just outside the keep-out (40 um halo and 5 um), so that the driver's
net stays on its own side of the macro and no Steiner tree of a net with a
pin on the macro's edge runs across it. Far loads north and south of one
driver get a buffer each. On placement alone this form gives 203 buffers,
150 more after repair, and -0.171 ns on the placement estimate. The router
follows the repairs with congestion allowed (``flow/route.tcl``). Run
``closing-3`` takes it through global routing and beyond.
