Colfax-L2C specification
========================

Colfax-L2C is a radiation-hardened, 32 KB, four-way, look-aside cache chip
for a space on-board computer, built in IHP SG13G2 as one flat level with its
pad ring. The host's memory controller sends requests over a
source-synchronous DDR link, and the chip answers hits with data and misses
with a miss flit, after which the host fills the line. The core runs at
103 MHz. What is seen at the pins and registers is specified in the interface
page; this page gives the structure behind it, its clocks, its floorplan and
the budgets that size them. The code of the data words is defined in the
ECC page.

Structure
---------

The top module ``colfax_l2c`` holds the 67 pads and the core ``l2c_core``.
The core holds the link, the SPI port and register file, the reset and
synchronizer logic, and the cache pipeline ``cache_pipeline``.

==================== ========== ===================================================
Unit                 Domain     Job
==================== ========== ===================================================
``link_rx``          link       DDR capture, flit assembly, message framing, RX FIFO
                                write side, ``rx_ready``
``link_tx``          link       TX FIFO read side, DDR output, forwarded clock,
                                ``tx_ready``
``async_fifo``       both       Gray-pointer FIFOs, 32 flits each way
``request``          core       request decode and queue, fill collection
``arbiter``          core       P0 choice and the scoreboard
``tag_path``         core       tag macros, vote, compare, retired mask, victim
``data_path``        core       data macros, local way selects
``bch_encode``,      core       encoder; syndrome, locator and correction stages
``bch_decode``
``pending_miss``     core       eight-entry pending-miss table
``scrubber``         core       idle-cycle scrub, tag copy rewrite, pass counter
``error_manager``    core       failure tracking and way retirement
``init_clear``       core       clears tags and check bits after reset or MBIST
``mbist``            core       March test of all eleven macros in parallel
``spi_port``         SPI        SPI slave
``registers``        core       register file, counters, logs
``tmr_reg``,         any        triplicated register and bitwise majority
``voter``
wrappers             any        SRAMs, clock gates, synchronizers, pads, DDR cells
==================== ========== ===================================================

Memories
--------

=========== ===================================== ===== ==================
Macro       Kit name                              Count Use
=========== ===================================== ===== ==================
A0 to A3    ``RM_IHPSG13_1P_1024x64_c2_bm_bist``  4     data columns
B0 to B3    ``RM_IHPSG13_1P_1024x16_c2_bm_bist``  4     data columns
T0 to T2    ``RM_IHPSG13_1P_256x64_c2_bm_bist``   3     tag copies
=========== ===================================== ===== ==================

A line is 32 bytes, so each way holds 256 sets of four 64-bit words. A data
row is addressed by set and word (10 bits) and holds one 79-bit codeword a
way. The four codewords are bit-interleaved over the 320 columns of the pairs
Ai and Bi: pair i holds columns 80i to 80i+79, Ai the first 64 and Bi the
last 16, and column c holds codeword bit c/4 of way c%4. Adjacent columns
therefore always belong to different codewords, so a multi-cell upset lands
in different words. The four columns of bit 79 are spare and written 0. A tag
row holds four 16-bit way fields (bits 13:0 tag, bit 14 valid, bit 15
retired), and each of the three tag macros holds one copy. Writes use the
macros' bit masks, so writing one way leaves the other three as they are.
``A_DLY`` is tied high, and the BIST ports are driven only by MBIST.

The all-zero word is a codeword, so ``init_clear`` makes the cache valid and
empty by writing zeros to all 1,024 data rows and all 256 tag rows of the
three copies, in 1,024 cycles.

Pipeline
--------

One lookup, from the host or the scrubber, enters the pipeline each core
cycle.

===== =================================================================
Stage Work
===== =================================================================
P0    request register; the arbiter's choice drives address, enables and
      write data to all eleven macros
P1    macro access; each macro's outputs are registered beside its pins
P2    vote of the three tag copies, compare, valid and retired mask, way
      select, victim choice
P3    syndromes
P4    error locator, Chien search, correction and classification
P5    merge bytes and re-encode for a write, error events
P6    response register
===== =================================================================

A read hit takes six cycles from P0 to P6, within the eight allowed. The
macros' clock-to-output at the slow corner is 7.3 ns for data and 5.2 ns for
tags, so only a register follows them in P1. Way select is local: each data
macro's wrapper carries its own 4:1 selects, driven by the hit vector from
P2, so only the 79 selected bits and the hit vector cross the core.

Writes (read-modify-write, scrub correction, tag rewrite, invalidate,
retirement) return through P0 as write slots. A fill's words arrive complete,
are encoded on the way into P0 and are written directly, data rows first and
the tag row last. The scoreboard, the priorities and the drop rules are those
of the collision table in the interface page. A read enters P0 only when the
TX FIFO is sure to have room for its response, so the pipeline never stalls
behind the link.

Scrub lanes
~~~~~~~~~~~

The decoder pipeline has lane 0 for host lookups and scrub lookups, and for
L = 2 a second lane that lets one scrub lookup decode two ways of its row. A
pass then takes 4,096/L idle cycles. L is set after the first synthesis to
the value that brings the chip nearest 31,000 cells; the count at both values
is kept in the run records. L is 1.

The planned size of about 31,000 cells is corrected to the frozen RTL's own
count, about 38,700 cells at L = 1 (38,632 logic cells in run ``final-2``).
The difference lies mostly in the register file and the two flop-based link
FIFOs. The sign-off cell limit is unchanged.

Triplication
------------

Control and configuration flops are triplicated: state machines, counters,
pointers, configuration, the pending-miss table, and each pipeline stage's
valid, opcode, way and address. Each copy is a separate cell that synthesis
keeps apart. Every held triplicated register reloads from its voted value in
every cycle and is never clock-gated, so an upset lasts exactly one cycle and
a second upset cannot meet the first. Its voter reports that one-cycle
disagreement. Data words, codewords and raw tag bits rely on the code and on
the three tag copies.

Synchronizers are triplicated too, reset synchronizers included: three chains
a bit, voted after the last stage, so a Gray pointer votes to either its old
or its new value. A synchronizer voter reports only a disagreement that lasts
two cycles, so that the normal one-cycle difference of metastable resolution
is not counted. Every disagreement is counted in ``VOTER_UPSETS``.

Clocks
------

=============== ============== ============ ======== ======================
Clock           Source         func, mbist  shift    Setup / hold margin
=============== ============== ============ ======== ======================
``core_clk``    ``clk``        9.708 ns     50 ns    0.3 / 0.05 ns
``link_clk``    ``rx_clk``     20 ns        50 ns    0.6 / 0.05 ns
``tx_clk``      output         20 ns        50 ns    0.6 / 0.05 ns
                ``tx_clk``,
                from
                ``link_clk``
``spi_clk``     ``spi_sclk``   100 ns       50 ns    3.0 / 0.05 ns
=============== ============== ============ ======== ======================

The three sources are asynchronous to each other. Every crossing goes through
a triplicated synchronizer or a FIFO whose pointers cross in Gray code, and
every crossing path has a maximum delay in the constraints. Core skew is at
most 0.6 ns over registers and macro clock pins; the flow balances the tree
on a global route of its own and again on each ECO round's extraction
(``flow/balance.tcl``), and ``make check-final-skew`` judges it on the final
extracted wires. Timing must hold at the slow
corner (1.08 V, 125 C) with 5% on-chip variation, and hold must also be met
at the fast corner.

Resets
------

``rst_n`` asserts asynchronously and releases through triplicated
synchronizers in the core and link domains. It reaches nothing but
synchronizer chains. The SPI slave is held in reset by ``spi_cs_n``. The core
and link soft resets are register bits. The reset table in the interface page
gives what each does alone.

Test
----

Scan uses eight chains, each within one clock domain, so no lockup cell is
needed: six in the core domain, one in the link domain and one in the SPI
domain. In the link chain the falling-edge capture flops come first, so no
bit passes two flops in one shift cycle. No chain ends on a synchronizer's
first stage. In ``test_mode`` the reset synchronizers are bypassed and the
clock gates follow ``scan_en``.

Each chain's scan input comes from a pad with no minimum input delay, while
the core clock reaches the chain's first flop 2 to 4 ns after the pin edge.
Hold at the chain heads is met by delay cells that hold repair adds in
``shift`` at both corners, against the same pin-edge budgets that sign-off
reads. No falling-edge scan flop is put ahead of the chains: the first flop
of a core chain can be a functional P1 register of a data macro, whose
7.3 ns clock-to-output at the slow corner would then get half a period.

MBIST is one March controller that drives all eleven macros' BIST ports at
once, with a compare and a sticky fail bit at each macro. The entry sequence
in the interface page makes sure no request is half done when it starts.

Floorplan
---------

The die is square, with the pad ring around a square core that is sized for
56% utilization, counting standard cells and macros over the core area.

============================= ========= ===========================================
Quantity                      Value     Derivation
============================= ========= ===========================================
Macro area                    1.654 mm2 4 x 784.48 x 336.46 + 4 x 236.8 x 336.46
                                        + 3 x 784.48 x 118.78 um2
Standard cells (estimate)     0.8 mm2   after scan, clock tree and repair
Core area at 56%              4.38 mm2  (1.654 + 0.8) / 0.56
Core side                     2.09 mm   square root of the core area
Ring on each side             337 um    core ring 17, pad cell 180, bond pad 70,
                                        seal ring offset 70
Die side                      2.77 mm   core side plus twice the ring
Pad places a side             26        (2.77 mm - 2 x 320 um) / 80 um, at least 23
============================= ========= ===========================================

The core and die outline are fixed at RTL freeze, from the synthesized
netlist of the frozen RTL (``flow/floorplan.py``, run ``final-2``). The
allowance for the tree and repair is the growth that run ``final-1``
measured on the same RTL (0.862 to 1.202 mm2 of cells); the 20% planned
before it gave a core of 2,177.28 um and 60.2% utilization after the tree.

============================= ============ ========================================
Quantity                      Value        Derivation
============================= ============ ========================================
Standard cells                0.7249 mm2   synthesized, without scan
Scan flops                    0.1376 mm2   growth from plain to scan flops
Tree and repair allowance     39%          on cells and scan, measured in final-1
Core side at 56%              2,257.1 um   square root of (1.1989 + 1.6540) / 0.56
Core side                     2,268.00 um  nearest step of the 30.24 um site and
                                           row grid
Core origin                   (337.44,     the ring rounded up to the site and
                              340.20) um   row grid
Die side                      2,946 um     core side plus the ring on each side
============================= ============ ========================================

RTL freeze
----------

The RTL was frozen at commit 84b5ed3. Later RTL changes need a reason from a
report, a review or a failing test, and each is recorded here and in
``runs/``:

============================== =========================================================
Change                         Reason
============================== =========================================================
``tx_clk`` by a clock gate     ``tx_clk`` now leaves through a clock gate on ``rx_clk``
                               in place of a DDR cell (two flops and an XOR). With the
                               DDR cell, OpenSTA derived either edge of ``tx_clk`` from
                               either flop, and the transmit outputs read -4.6 ns of
                               setup and -0.65 ns of hold that no delay could mend (run
                               ``final-1``, ``runs/final-1.rst``).
``sram_data`` pins by name     The data macros' pins are connected by name in place of
                               ``.*``. ``signoff``'s ``rtl`` check could not elaborate
                               the RTL against its macro models, which carry supply pins
                               that ``.*`` has no signal for. The synthesized netlist
                               is unchanged, byte for byte.
SPI requests across a chip     The core side of the SPI port counts both requests as
reset                          taken from reset until its synchronizers have filled, so
                               it takes only a request that rises after it has seen it
                               low. A write held on the SPI side through ``rst_n``, or
                               sent while ``rst_n`` was low, was applied after the
                               release, and a ``CONTROL`` write with ``CORE_RESET`` set
                               held the core in reset (bench run ``resets``).
One count for each upset       Each error manager place remembers which of its words
                               have failed, and counts such a word again only when a
                               write, fill or scrub write-back reached it after the
                               counted lookup. One bad bit in a word read four times
                               retired a healthy way at the reset threshold of 4 (bench
                               run ``places``).
First free place               A new place takes the first free entry. The table always
                               dropped its last entry, so the entry that a retirement
                               freed moved down and a followed place was lost (bench run
                               ``places``).
No place in a retired way      A failure in a way that is retired, or whose retirement
                               has not landed, opens no place. A lookup already in the
                               pipeline retired the same way again, and ``WAYS_RETIRED``
                               counted it twice (bench run ``places``).
Held message at a core reset   A core or link reset adds the flits of the message that
                               the request decoder holds or is assembling, and of a flit
                               popped in the same cycle, to ``FLITS_DISCARDED``. Such a
                               message was counted nowhere (bench run ``flow``). The
                               counters take increments of up to 31 to carry it.
============================== =========================================================

The 67 pads are placed as follows. Core supply pads stand at the middle of
each side, nearest the centre of the core, where the decoders draw the most
current.

======= ======================================================= ==================== =====
Side    Signal pads                                             Core / I/O supplies  Pads
======= ======================================================= ==================== =====
west    ``rx_clk``, ``rx_data[15:0]``, ``rx_valid``,            1+1 / 1+1            23
        ``rx_ready``
east    ``tx_clk``, ``tx_data[15:0]``, ``tx_valid``,            1+1 / 1+1            23
        ``tx_ready``
south   ``clk``, ``rst_n``, ``spi_sclk``, ``spi_cs_n``,         2+2 / 1+1            15
        ``spi_mosi``, ``spi_miso``, ``test_mode``,
        ``scan_en``, ``mbist_en``
north   none                                                    2+2 / 1+1            6
======= ======================================================= ==================== =====

Link and SPI outputs use 16 mA pads, because a 4 mA pad takes about 14 ns to
swing the 10 pF board load.

============== ==================================================
Region         Contents
============== ==================================================
north bank     B0, A0, A1, B1 along the north edge, pins facing
               south
south bank     B2, A2, A3, B3, mirrored, pins facing north
tag column     T0 over T1 at the east end of the middle band, facing
               each other across a 260 um channel, and T2 below T1,
               back to back, pins facing south
west band      link receive, RX FIFO, request decode, arbiter
centre         tag vote and compare, decoders, pending-miss table,
               scrubber
east band      response, TX FIFO, link transmit
south band     SPI, registers, error manager, MBIST controller,
               reset synchronizers
============== ==================================================

Each macro's pins face a band of logic that uses them, no bus is routed
across a macro, and the P1 output registers and way selects sit in the
channel along each macro's pin edge. Each data column's wide and narrow
macros stand side by side in one bank. The floorplan script finds the macros
by name and places them from the core's size. Signals route on Metal2 to
Metal5.

No signal crosses a macro from north to south. Metal2 and Metal3 lie under
the macros' obstructions, Metal4 is held back over them, Metal5 runs east to
west and TopMetal1 carries no signals. The tag macros are therefore placed
so that the nets that pass in every cycle between the data banks, the tag
vote and the decoders need not go round a macro. Three arrangements were
weighed by the worst one-cycle path, which runs from the tag registers
through the vote, compare and way select to the farthest data macro's way
select, and by what each leaves between the banks' pin edges.

================= ============ ============================ ==============================
Arrangement       Width        Farthest way select from     Between the banks
                               the vote (wire)
================= ============ ============================ ==============================
Row: T0 and T1    1,609 um     about 2.0 mm, round the      blocked over 1,609 um;
side by side, T2                row's ends                   corridors of about 300 um
below                                                        (run ``final-2``)
Column at the     784 um       about 2.6 mm                 open over 1,400 um, but the
west end                                                     receive logic by the west
                                                             pads sits in the tag channels
Column in the     784 um       about 1.8 mm, 2.0 mm to the  corridors of about 700 um on
middle                         farthest corner              either side
Column at the     784 um       about 2.6 mm                 open over 1,300 um, with the
east end                                                     transmit port cells in a band
                                                             beside the column
================= ============ ============================ ==============================

A column at the east end is used. Judged at global route on the routes'
own parasitics (worst setup in ``func``), the floorplans gave:

=================================== ============== ============== ===========
Floorplan (run)                     Overflow       Setup, slow    Wire
=================================== ============== ============== ===========
Row (``final-2``)                   0              -3.03 ns       6.58 m
Column in the middle (``final-3a``) 2,783 after    not reached
                                    3 rounds, not
                                    settled after
                                    90
Column in the middle, cells kept    not settled    not reached
out above and below (trial)         after 24
                                    rounds (70
                                    minutes)
Column at the east end              0              -0.80 ns, then 5.89 m
(``column-east``)                                  -0.04 ns after
                                                   repair
=================================== ============== ============== ===========

With the column in the middle, the placer set the logic in a ring round it,
and 2,344 nets between the ring's north and south sides had to cross the
column, where no layer runs north to south. At the east end the logic
stands west of the column, and only the transmit port cells stand in the
100 um band of rows between the column's keep-out and the core's east edge.
T0 and T1 face one channel, where their output registers, the vote and the
compare sit. T2 stands below T1, back to back, with its pins facing south,
and its registered outputs reach the vote round the column's west end. The
decode, correct and encode logic sits between the two banks' pin edges west
of the column. The worst one-cycle path, from the tag registers through the
vote, compare and way select to the farthest data macro's way select (B0 and
B2 at the west end), is about 2.6 mm of wire, and global routing's repair
met it with the rest of the core at -0.04 ns. A first arrangement, with B2
and B3 also in the middle column and B1 in the south bank, left 8,016 units
of global-routing overflow (run ``route-1``).

The placement estimate draws a net straight across the column, so repair on
it neither buffers nor sizes for the way round. In run ``closing-2`` the T2
row registers, size-1 scan flops below T2, drove the vote round the
column's west end with up to 410.6 fF, and the channel's drivers of T2's
write mask reached its pins with up to 0.888 ns of slew. The placement stage
therefore moves every load with more than 150 um of detour round a macro
onto a ``sg13g2_buf_8`` at the corner of the macro's nearer end, on the
driver's side, just outside its keep-out (``flow/detour.tcl``), and does so
again after each timing repair. Both nets then lie where their routes go,
and the estimates and repairs that follow see their true length.

The strip west of the column and the channel between T0 and T1 carry the
most wire of the core, and the global router takes some nets into them the
long way round: in run ``closing-4`` two nets from detour buffers at the
column's west corners were routed 1.8 mm round its east end, where the way
round its west end is about 0.77 mm, and reached T1's and T2's pins with up
to 0.86 ns of slew. Repair buffers by the estimate, which is the short way,
so the timing ECO puts a ``sg13g2_buf_4`` beside each macro input pin that
the extracted wires leave over 90% of its slew limit, and behind each cell
over its load limit (``flow/eco_drv.tcl``). From run ``closing-5`` on, no
pin is over its slew or load limit at sign-off. In run ``closing-11`` two
nets of the corrected RTL, an ``o21ai_1`` and a ``nand4_1`` each driving one
load 230 and 185 um away through 0.24 and 0.17 pF of routed wire, reached
3.61 and 3.04 ns of slew against the slow corner's 2.507 ns; neither was
over its load limit, and repair_design counted both and changed neither.
The ECO therefore also puts a ``sg13g2_buf_4`` beside the driver of every
signal net with a pin over its slew limit.

Shift mode's hold is repaired at the hold stage on placement estimates
(``flow/hold.tcl``), and the ECO rounds repair in ``func``. In run
``closing-11`` the register tree's routed wires came later than the
estimate, and scan-in hold from ``rx_data[5]`` to the head of its chain
went from +0.032 ns after the hold stage to -0.369 ns (slow) and -0.221 ns
(fast) on the extracted wires. Each ECO round therefore reads its
extraction in ``shift`` one corner a session (``flow/eco_shift.tcl``) and
puts ``sg13g2_dlygate4sd3_1`` cells in front of each scan-data pin under
0.05 ns, enough for 0.10 ns at both corners, where the slow corner's setup
in ``shift`` keeps 0.5 ns. Only scan-data pins are mended so, since no
other mode times them; a hold miss at another endpoint is printed and left.
In run ``closing-12`` the first two rounds put 40 delay cells before 39
scan-data pins and the first round two buffers behind the slow nets'
drivers, and sign-off finds no hold, slew or load miss.

No repair stage adds ``sg13g2_buf_1`` (``repair_dont_use`` in
``flow/settings.tcl``): in runs ``closing-4`` to ``closing-7`` the worst
setup paths after the ECO ran through size-1 fanout buffers of the
placement stage's repair, each at 0.40 to 0.43 ns of slew on its routed
wires. Each ECO round repairs setup to 0.05 ns over the extracted wires.
Routing its changed nets and the clock trunks that it routes afresh took
0.04 to 0.15 ns off paths that its session did not touch in run
``closing-7``; a margin of 0.15 ns in run ``closing-8`` changed more nets a
round, and routing then took 0.30 to 0.45 ns off.

The ECO takes four rounds. Each round first balances the core clock tree on
its extraction: it lifts each early subtree by a buffer ahead of it and
takes out the tree builder's delay buffers ahead of late subtrees, against
a window from 0.15 ns before to 0.20 ns after the median arrival at the
slow corner. The tree is balanced at global routing on the router's
estimate, and in run ``closing-14`` the extraction after detailed routing
read its sinks 0.743 ns apart, T0's clock pins and the tag-value registers'
gated subtree latest; after the first round's balance and routing its
extraction read 0.538 ns, and the final extracted database reads 0.519 ns.

Each gate on a net into a macro has a protection diode
(``sg13g2_antennanp``) of its own, set after timing repair at global
routing (``flow/macro_diodes.tcl``). The three rows beyond each macro's
keep-out, before its pins, are kept free of placement until then by a
placement blockage (``flow/macros.py``). A macro pin's diode is fixed in
them, in front of the pin, so that the route joins it before it reaches the
pin, and the macro's output registers stand in the band beyond them. Each
diode records the gate that it serves. An ECO round sets each new cell that
drives only macro pins in the free rows before them, where the legalizer
keeps it beside the pins, and moves the pin's own diode onto the new cell's
net; it removes a diode whose gate no longer lies on a net into a macro,
and adds one only for a gate that has none. A macro's own wire takes up to
41% of the ratio of 200 that the technology LEF allows, and OpenROAD's
antenna check does not see the gates inside the macros. With diodes only
where that check asked for them, run ``closing-12`` left six pairs of gates
inside the macros at ratios of 204 to 261 when a diode is counted only from
the metal that joins it, which the kit's own deck does not do. The own
check ``make check-antenna-strict`` runs the kit's deck with that count on
the final GDS, and it fails on any marker but a ratio of 220 or less.

Power grid
----------

Metal1 rails run under the cells. Over the macros, Metal5 straps cross the
macros' Metal4 supply pins and join TopMetal1. TopMetal1 straps run north to
south across the core, and TopMetal2 trunks run east to west from a core ring
fed by the twelve core pads. The straps are evenly spaced: the set at half
the pitch that ``flow/pdn.tcl`` adds over the middle of the core falls on
the regular straps, and pdngen drops it (``doc/ir.rst``). The drop passes
without it.

=========================== ========= =======================================
Quantity                    Value     Derivation
=========================== ========= =======================================
Macro read power            64 mW     (4 x 92 + 4 x 26 + 3 x 50) pJ x 103 MHz,
                                      typical corner
Chip power (estimate)       100 mW    macros plus logic
Supply current (estimate)   85 mA     at 1.2 V
Drop limit                  24 mV     2% of 1.2 V at 1.25 times the
                                      workload's power
Drop limit at the workload  1.6%      2% / 1.25, since static drop scales
                                      with current
=========================== ========= =======================================

The whole drop budget belongs to this one level, because nothing is hardened
separately. The power-virus workload is the bench run ``test=workload``:
back-to-back read hits with alternating data patterns at full link rate and
the scrubber at its highest rate, so all eleven macros are read every cycle.

Timing budgets
--------------

=============================== ======== ==========================================
Path                            Budget   Derivation
=============================== ======== ==========================================
Macro to P1 register            1.3 ns   9.708 - 7.3 x 1.05 - 0.3 uncertainty -
                                         setup and clock skew
Link input, per edge            5.5 ns   10 ns half period - 4.5 ns input delay,
                                         for pad, capture setup and clock
                                         insertion
Link output, per edge           5.0 ns   10 ns half period - 5.0 ns output delay,
                                         for clock insertion, clock-to-output
                                         and the 16 mA pad into 10 pF
SPI output                      50 ns    100 ns period - 50 ns output delay,
                                         from the rising edge
=============================== ======== ==========================================

The slack figures reached so far are in the run records and the README.
