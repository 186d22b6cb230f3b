Macro input pins left slow by the routed wires: trial pin-slew
===============================================================

Trial ``pin-slew`` is one ECO round (``flow/eco.tcl``, then the changed
nets' routing and an extraction) on run closing-4's database after its
first ECO round (``runs/closing-4.rst``), on 3 threads, with a buffer
beside every macro input pin over 90% of its slew limit after
``repair_design``. It is the first half of ``flow/eco_drv.tcl`` (commit
56efc3c); the second half, a buffer behind each standard cell over its load
limit, was run through the ECO session only, as noted below. Timing was
read with the flow's own view script (``flow/timing.tcl``, one corner a
session) on the round's extraction.

Cause
-----

In closing-4 the first ECO round left 11 macro input pins over the
SRAM macros' 0.5952 ns input slew limit at the slow corner, worst T1's
``A_BIST_ADDR[0]`` at 0.86 ns and T2's ``A_ADDR[0]`` at 0.78 ns. Both nets
start at a detour buffer (``flow/detour.tcl``) by a west corner of the tag
column, and their routes run 1.87 and 1.80 mm, round the column's east end,
where the path round its west end is about 0.77 mm: the strip west of the
column and the channel between T0 and T1 are where the global router
reports its overflow in closing-4 (its congestion report: x = 1,476 to
1,505 um, y = 1,173 to 1,469 um). ``repair_design`` buffers by the Steiner estimate, the short
path, so it found these pins and changed nothing; their drivers are already
buf_8. The same holds for the two load misses, each a size-1 cell: a
placement-stage buf_1 on a reset net routed 1.54 mm between pins about
0.3 mm apart, and a hold delay cell routed 1.74 mm to a load 0.24 mm away.

Result
------

.. code-block:: text

   session: 59 buf_4 at macro input pins over 0.536 ns after repair_design
     (data macros' A_BM and A_BIST_DIN, tag macros' A_BM, A_BIST_ADDR,
     A_BIST_EN, A_DIN); 62 cells added, 21 resized or moved, 186 nets routed
     again (closing-4's own second round: 3 added, 101 nets); 122 s
   eco_2_route 2,100 s on 3 threads: 0 markers, one antenna round
   extracted, func slow: setup -0.113 ns, TNS -0.490 ns, hold +0.186 ns;
     no macro pin over its slew limit; 20 pins over in slew and 22 in load,
     of which 20 are the output pads under their board load; the other two
     the size-1 load misses above at 0.31 pF against 0.30 pF
   extracted, func fast: setup +2.194 ns, hold +0.049 ns; no macro pin over
   before this round (closing-4 after its first round, both corners in one
     session): setup -0.206 ns, TNS -2.10 ns, hold +0.044 ns; 11 macro pins
     over in slew

The round's gain in setup is not all the pin buffers': closing-4's own
second round, which had no pin buffers, was stopped before its extraction,
and trial eco-2 (``runs/eco-2-trial.rst``) took closing-2 from -0.366 to
-0.296 ns with a second round alone.

Worst setup path on the extracted wires: from the receive FIFO's read
pointer (``u_rx_fifo.u_read_pointer``) through about 9.1 ns of logic and
fanout buffers to the pending-miss fill check
(``u_pending_miss.u_fill_check``), with the capture clock 0.26 ns earlier
than the launch (3.177 against 3.434 ns); no macro and no detour buffer on
it.

The load half of ``flow/eco_drv.tcl`` was run through the ECO session
only (same database, 3 threads, 124 s): it put a buf_4 behind both
size-1 cells. The session still reads 0.30 pF on the delay cell's output,
since its net keeps its extracted wire there until the changed nets are
routed; that half has not been through routing and extraction.
