Design review
=============

The plan of Colfax-L2C was reviewed before design work from the requirements
and the plan alone, working concrete cases through the plan and recomputing
its budgets. A second reading of the plan against the requirements added R13
to R18, the first global route added R19, the first pass of the frozen
RTL added R20, and the reading of that pass added F1 to F12 (Closure
findings, below). Every finding below was
shown with a failing case, and the plan was changed as the fix column says.
The last column names the test or run that covers the case. Bench runs are
runs of ``colfax_l2c_tb`` (``+test=NAME``); the core bench is
``tests/core``.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A write enters P0 and a read of the same word follows two cycles
       later. The write's slot forms only at P5, so the read sees the old
       word and returns it after the write. Two byte writes to one word
       lose the first, and an invalidate followed by a read of another word
       of the line returns the invalidated line.
     - A scoreboard entry is made when a write, invalidate or fill enters
       P0, on its data row and, if it can change a tag row, on its set. It
       clears when the last slot lands or P2 finds a write miss. A lookup on
       a held row or set waits in P0. A write can change a tag row (it
       invalidates its line when the old word is uncorrectable), so every
       entry holds its set.
     - Bench ``collide``; pipeline Murphi model.
   * - R2
     - minor
     - A scrub correction wins P0 over a host read, and a stuck bit repeats
       this every pass, against the rule that the scrubber uses idle
       cycles.
     - Scrub corrections and tag rewrites rank with scrub reads, below the
       host. A late scrub write-back is dropped if another write reached the
       row and way after the scrub read.
     - Bench ``scrub`` (read-hit latency with the scrubber on and off).
   * - R3
     - minor
     - With two scrub lanes a lookup needs two ways from each data macro, but
       one 4:1 select on the hit vector delivers one.
     - Each data macro gets a second 4:1 select on the scrubber's own way
       vector when L is 2.
     - Core bench scrub pass length at the chosen L.
   * - R4
     - serious
     - The SPI reset released by a synchronizer on ``spi_sclk`` loses the
       first two bits of the first command. A transfer cut by ``spi_cs_n``
       leaves the bit counter mid-word, and the next transfer completes the
       cut command.
     - The SPI slave is held in asynchronous reset while ``spi_cs_n`` is
       high. Recovery from ``spi_cs_n`` to ``spi_sclk`` is timed, and
       ``rst_n`` reaches only synchronizer chains.
     - Bench ``resets`` (first command after reset, a cut transfer and then
       a full one).
   * - R5
     - serious
     - An upset in an untriplicated synchronizer pulses the core reset and
       wipes the cache, or flips a Gray pointer bit so that an empty RX FIFO
       replays sixteen old flits without any error flag.
     - Synchronizers are triplicated, reset synchronizers included, and
       voted after the last stage. A synchronizer voter counts a
       disagreement only when it lasts two cycles.
     - Netlist structure (three chains a crossing); signoff crossings;
       mutants in a chain copy.
   * - R6
     - serious
     - MBIST starts between words 1 and 2 of a fill. After the test and the
       clear the fill resumes, marks the line valid, and later reads return
       zero words that decode clean.
     - MBIST starts only after ``rx_ready`` is held low, every accepted
       request, fill, write slot and scoreboard entry has drained, and the
       pending-miss table is cleared.
     - Bench ``mbist`` (MBIST requested in mid-fill, then reads of that
       line miss).
   * - R7
     - serious
     - A link reset discards a miss flit in the TX FIFO while the core keeps
       its pending-miss entry, or a response from before the reset leaves
       after it and is paired with the wrong request.
     - A link reset also resets the core side: request queue, responses in
       flight and pending-miss table. The reset table states it.
     - Bench ``resets`` (link reset with misses pending, then a read in the
       first cycle after).
   * - R8
     - serious
     - All four ways of a set are retired, and the next read miss must name
       a victim way, but none is legal.
     - A miss with no usable way, a full table or a line already pending is
       answered miss, no fill, and allocates nothing.
     - Protocol Murphi model; bench ``retire``.
   * - R9
     - minor
     - A retired way's bit lives only in the tag macros, so MBIST and the
       clear after reset make the way usable again, against "never".
     - Retirement holds until the next reset or MBIST.
     - Bench ``retire`` (retire, MBIST, retire again).
   * - R10
     - minor
     - A core reset 4 ns after a rising ``tx_clk`` edge clears the TX read
       pointer, so the falling-edge half of a flit already marked valid
       comes from another entry.
     - Each flit is registered whole at the rising edge before its halves
       leave, and far-side resets apply at message boundaries.
     - Bench ``resets`` (core reset in mid-response; every flit taken is
       whole).
   * - R11
     - serious
     - A 2.09 mm core with its pad ring needs a 2.77 mm die. A 2.6 mm die
       leaves a 1.93 mm core at 66% utilization.
     - The die is derived from the core plus the pad ring.
     - Floorplan check script (utilization and die size).
   * - R12
     - minor
     - Choosing L = 2 to approach 31,000 cells adds a second select and
       decoder lane only for size.
     - No change. L may be 1 or 2 after trial synthesis, and the second lane
       doubles the scrub rate, which is function.
     - Synthesis record of the cell count at both values of L.
   * - R13
     - serious
     - A read of line A misses and allocates an entry. Before the fill
       arrives, the host writes a word of A, which misses in the chip. The
       fill then installs the old word as valid, and later reads of A hit on
       stale data. An invalidate in the same window is lost the same way.
     - A write or invalidate that matches a pending line marks its entry
       stale. The fill for a stale entry is dropped and counted, and the
       entry is freed.
     - Bench ``collide``; protocol Murphi model.
   * - R14
     - serious
     - A write to line B in way w is followed by the fill of line A into the
       same way. The fill writes its rows directly, and the write's late
       slot puts B's old word over A's word 0, which then reads back with a
       clean code.
     - A fill waits in P0 while any older request holds its set or one of
       its data rows.
     - Bench ``collide``; pipeline Murphi model.
   * - R15
     - serious
     - A link reset discards an accepted write or invalidate but keeps the
       tags, so the old line stays valid while memory holds new data. A fill
       cut after some rows leaves the victim's tag over the new words and its
       scoreboard entry held forever.
     - A link reset resets the whole core side as a core reset does,
       scoreboard and write slots included, and the cache is cleared before
       ``rx_ready`` rises.
     - Bench ``resets`` (a line cached before a link reset misses after
       it).
   * - R16
     - serious
     - Nothing says how many flits may follow a falling ``rx_ready``. A host
       that needs one cycle to capture it, two or three to synchronize and
       one to stop sends four or five more, and a chip that keeps fewer free
       places loses them. A testbench host that stops at once hides this.
     - ``rx_ready`` gates only the start of messages. You may start messages
       for 8 link cycles after it falls and must complete each message, and
       the chip lowers it while fewer than 20 of 32 FIFO places are free.
       ``tx_ready`` has its own rule of 4 flits.
     - Bench ``flow`` (host at the full 8-cycle delay).
   * - R17
     - serious
     - A core reset lowers ``rx_ready`` in the middle of a fill message. The
       host finishes later and the cleared decoder takes a data flit as a
       header. MBIST entry waits for accepted fills that cannot complete
       while ``rx_ready`` is low.
     - Message framing is kept in the link domain, which a core reset does
       not touch. Flits are discarded by whole messages during a core reset,
       responses leave whole, and MBIST waits only for messages that the
       host has started, which it must complete.
     - Bench ``resets`` and ``mbist``.
   * - R18
     - serious
     - A triplicated register that reloads its voted value repairs an upset
       in one cycle, which a two-cycle disagreement filter never counts. A
       register that does not reload keeps the wrong copy for months until a
       second upset outvotes the good one.
     - Every held triplicated register reloads from its voted value in
       every cycle with no clock gating, and its voter counts one-cycle
       disagreements. Only synchronizer voters keep the two-cycle filter.
     - ``tmr_reg`` structure; bench check that ``VOTER_UPSETS`` stays 0.
   * - R19
     - serious
     - The first floorplan stacked T0 to T2 in the middle with B2 and B3
       beside them and B1 in the south bank. Column 1's narrow macro stood
       across the core from its wide one, each tag copy read into its own
       channel, and every net between the north and south halves had to
       cross or pass the stack. Global routing left 8,016 units of
       overflow after 30 iterations.
     - Each column's two macros stand side by side in one bank, and the
       tag copies stand as T0 and T1 side by side over T2, all reading into
       one channel.
     - Runs ``route-1`` (before) and ``route-2`` (after).
   * - R20
     - serious
     - ``tx_clk`` left through a DDR cell of two flops and an XOR. The
       hardware is sound, but OpenSTA derived either edge of the generated
       clock from either flop, and the transmit outputs read -4.6 ns of
       setup and -0.65 ns of hold that no delay could mend. The tree
       builder then fed the falling-edge data flops from a leaf 2 mm away,
       and their data left 1.9 ns after the ``tx_clk`` edge beside it.
     - ``tx_clk`` leaves through a clock gate on ``rx_clk`` (a unate path),
       and the falling-edge DDR flops' inverter is fed from the leaf that
       clocks that gate (``flow/cts.tcl``).
     - Runs ``final-1`` (before) and ``final-2`` (after).

The budgets that the review recomputed and found to close are: 67 pads by
side, 1.654 mm2 of macros, 64 mW of macro read energy at 103 MHz, P1 slack of
about 1.3 ns at the slow corner with 5% OCV, P2 within about 5 ns of 9.4 ns,
link inputs with delay cells at the fast corner, link outputs with a 16 mA
pad into 10 pF, the 1.6% drop limit at the workload's own power, the
six-cycle read hit and the 4,096/L scrub pass.

Closure findings
----------------

Reading run ``final-2`` against the requirements gave F1 to F9, and one
further reading of the floorplan revision gave F10 to F12, which amend F1,
F7 and F5. The last column gives the run that covers each and whether the
finding is closed.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - serious
     - T0 and T1 side by side with T2 below spanned 1,590 of the core's
       2,268 um across its middle. No signal crosses a macro north to
       south (Metal2 and Metal3 lie under its obstructions, Metal4 is held
       back over it, Metal5 runs east to west), so every net and clock net
       between the halves went round the row's ends: clock routes 2.4
       times their half-perimeter, core skew 1.382 ns extracted against
       0.556 ns estimated, setup -5.48 ns.
     - The tag macros stand in a column at the east end of the middle band,
       T0 and T1 facing one channel and T2 below them back to back, with a
       band of rows for the transmit port cells beside it. A column in the
       middle drew the logic into a ring whose sides crossed the column
       (F10). The choice is derived in the specification (Floorplan).
     - Runs ``column-1``, ``final-3a`` (ring round the column), ``column-east`` and ``closing-2``. Open: ``closing-2``, from one commit, settles global routing with no overflow (5.89 m) and leaves 4 Metal5 shorts over T2 after the ECO, on two wire-buffer nets that cross T2 and T1 north to south at x 2,020 um; sign-off's figures are in ``runs/closing-2.rst``. The nets that go round the column (the T2 row registers to the vote, the channel's drivers of T2's write mask, clock nets across T0 and T1) are buffered at the column's corners from placement on (``flow/detour.tcl``, commits 88d2b55 and 1507cde); run ``closing-3`` and trial ``clock-detour`` took them through global routing (``runs/closing-3.rst``), and run ``closing-4`` from one commit is not finished. Runs ``closing-5`` to ``closing-7`` (``runs/closing-5.rst``, ``runs/closing-7.rst``): global routing with no overflow (6.18 m), 0 markers after detailed routing and after each ECO round, and sign-off's ``routing`` and ``lvs`` find no short in ``closing-5``; no load or slew miss at any pin. Closed by ``closing-5``; the timing that the column's detours leave is under F2.
   * - F2
     - serious
     - Timing was repaired on placement estimates only (-0.15 ns), and
       global routing then read -3.03 ns, from which detailed routing
       started.
     - ``flow/route.tcl`` runs ``repair_design`` and ``repair_timing``
       (setup, then hold) on the routes' parasitics with incremental global
       routing, in the session of the global route, with the macros'
       routing views timed from run-time copies of their Liberty.
     - Run ``closing-2``. The ECO stage (``flow/eco.tcl`` and the scripts it calls) repairs the routed, extracted database at both corners on 8 threads, with clock-slew and output-pad edits planned first: setup at sign-off went from -1.318 ns (``column-east``, the same routed database) to -0.366 ns, TNS from -209 to -3.4 ns, with hold -0.092 ns at the fast corner. Open: the ECO session times its new nets without extraction and read +0.051 ns, so the stage now runs two rounds, each from a fresh extraction (commit 37256b5); trial ``eco-2`` on ``closing-2``'s database met hold at both corners (+0.032 ns) and took setup to -0.296 ns, every remaining miss on the T2 row register nets that repair cannot buffer (RSZ-0075). The routing session still reads -0.043 ns against -0.816 ns on the saved routes. Each global_route call sets the router's allow-congestion flag afresh, and the incremental route's end had cleared it, so repair_antennas stopped with GRT-0232 in run ``closing-3``; every incremental call and repair_antennas now carry it (commit 53405d0). Opening the incremental windows ahead of the repairs instead gave -2.199 ns (``closing-3`` at 20dc3bd) and was taken back. The hold repair had set the delay that the tag macros' 0.454 ns input hold needs right after the P0 registers, on branches their setup paths share (``closing-4``: -1.389 ns on extracted wires before the ECO); ``flow/hold_pins.tcl`` (commit 3d4d117) puts it on each macro pin's own branch ahead of every hold repair, and trial ``hold-pins`` read -0.009 ns after repair on the global routes (``runs/closing-4.rst``). Run ``closing-5`` read -0.009 ns after repair on the global routes and -1.296 ns on the extracted wires before the ECO; ``flow/eco_drv.tcl`` (commit 56efc3c) buffers the macro input pins that the routed wires leave slow, which repair_design's estimate does not see (trial ``pin-slew``, ``runs/pin-slew-trial.rst``). Sign-off of ``closing-5`` after two ECO rounds: hold met at every corner, no slew or load miss, setup -0.121 ns on 4 endpoints. Third and fourth rounds (``closing-6``, ``closing-7``): -0.000 ns, then -0.013 ns on 1 endpoint (flow timing), each round's session ending near its 0.05 ns margin and its routing taking 0.04 to 0.15 ns off elsewhere. Open: setup, with size-1 fanout buffers of the placement stage's repair on every worst path since ``closing-4``. Run ``closing-8`` (``runs/closing-8.rst``, one commit, bd6fc22) kept ``sg13g2_buf_1`` out of every repair and gave each ECO round a 0.15 ns margin: -0.100 ns after repair on the global routes, then -0.295, -0.161 and -0.145 ns after ECO rounds one to three, each round's routing taking 0.30 to 0.45 ns off its session's +0.15 ns; its fourth round stopped with RSZ-0074 (a net whose global route reached 1 of its 3 pins), which commit 20b6e4d now gets past. Run ``closing-9`` (``runs/closing-9.rst``, one commit, 875bfa7) kept buf_1 out with the margin back at 0.05 ns: -0.611, -0.202, -0.117 and -0.117 ns after rounds one to four, each after a session at +0.03 to +0.05 ns; sign-off -0.117 ns on 13 endpoints. In its third round the session's repair_timing moved two paths whose cells it did not change by 0.16 to 0.19 ns, which the routed result did not keep, and the global-route estimate read the whole database 0.28 ns better than its extraction: the likely cause is that the repair times the nets it touches, pin swaps included, on that estimate. Trial ``p1`` (``runs/closing-10.rst``) showed the mechanism: in the ECO session the extracted networks stay on the nets, and a pin swap leaves each net's network on the pin it no longer drives, so that the timer reads the swapped nets' loads wrongly (121 swaps credited 0.16 ns that sizing alone did not give); on a routed database repair_timing also switches to the global routes for every net it touches, which is where RSZ-0074 came from. Commit 3ed0811 repairs setup in each ECO round by sizing alone, with the extracted wires kept on every net. Run ``closing-10`` (``runs/closing-10.rst``; stages through detailed routing the same as ``closing-9``'s): -0.311, -0.042 and +0.025 ns after rounds one to three, each round from the second on within 0.1 ns of its session, and +0.079 ns on the final database (flow timing, slow corner, ``func`` and ``mbist``). Sign-off of ``closing-10`` gives SIGNOFF PASS, ``slack`` among 29 classes passed (setup +0.0788 ns). Closed.
   * - F3
     - serious
     - Core skew read 0.556 ns at the tree stage and 1.382 ns slow on the
       extracted wires; 124 clock pins were over 150 ps of slew at the
       typical corner.
     - Clock trunks route on Metal4 and Metal5 at twice the width and
       spacing (``clock_ndr``); the leaf nets keep the default rule, since
       with the wide rule on them global routing did not settle. Skew is
       measured after the tree, on the global routes and on the extracted
       wires.
     - Open: ``closing-2`` reads 0.632 ns at the tree (the skew check estimated wires before propagating the clocks and had read 0.731 ns; fixed in commit 2d5bc2b), 0.818 ns on the global routes and 0.916 ns slow, 0.456 ns fast on extracted wires. ``flow/balance.tcl`` (commit 995e085) lifts early subtrees and takes out the builder's delay buffers ahead of late ones; trial ``balance-1`` read 0.483 ns at the tree and 0.414 ns slow, 0.224 ns fast on the global routes. Not yet through detailed routing from one commit. The tree builder set T1's clock buffer below T2, 1.1 mm round the column from T1's clock pins, and leaf buffers north of T0 for registers in the channel; those clock nets are buffered at the column's corners before balancing (commit 1507cde): trial ``clock-detour`` read core_clk sinks from 3.374 to 3.779 ns on the global routes after balancing. Run ``closing-5``, from one commit through detailed routing: core skew 0.373 ns slow and 0.343 ns fast on the global routes, 0.591 ns slow and 0.316 ns fast on the extracted wires after the ECO (limit 0.6 ns); sign-off's ``clocks`` check finds no clock pin over 150 ps. Closed by ``closing-5``, with 9 ps to spare at the slow corner; run ``closing-7`` after four rounds: 0.592 ns slow and 0.317 ns fast, and sign-off's ``clocks`` check passes.
   * - F4
     - serious
     - Hold -2.93 ns from ``rx_data[6]`` to ``u_link_rx.low_capture[6]``
       and port skew 1.73 ns: the falling-edge capture flops had a tree of
       their own behind the clock inverter, 1.7 ns after the other link
       port registers.
     - Each falling-edge capture flop takes an inverter fed from the branch
       that clocks its rising-edge twin (``flow/cts.tcl``), so both edges
       of a bit share the link tree; hold repair reads the same pin-edge
       budgets as sign-off, in one commit (F8).
     - Runs ``column-1`` and ``column-east``. Open: every receive input meets setup and hold at the pins in sign-off's timing of ``column-east``; link port skew read 1.30 ns, all of it the 32 falling-edge registers behind the ``rx_clk`` pad's slower falling edge; listed as clocked apart for pin timing, they leave port skew passing in sign-off's clocks check. Run ``release-1``: the spread within each edge group, measured by hand in OpenSTA on the final database with its extracted wires (``rx_clk`` arrival at the clock pins of the 16 ``low_capture`` and the 16 ``flit_high`` registers; a session outside the flow, not a committed check), is 0.137 ns falling and 0.171 ns rising at the slow corner, 0.073 and 0.085 ns at the fast corner, each register within 0.092 ns of its group's mean (limit 0.6 ns), and sign-off's ``slack`` passes every receive input at every corner. Closed by ``release-1``.
   * - F5
     - moderate
     - Scan-in hold -4.00 ns at the slow corner from ``rx_data[3]`` to the
       first flop of a core chain: the input minimum is 0 ns from the pin
       edge and the core tree's insertion was 3.2 to 4.6 ns.
     - Hold is repaired in ``shift`` at both corners against the budgets
       that sign-off reads (``flow/hold.tcl``). No falling-edge scan head is
       added: the failing head is a P1 register of macro B2, whose 7.3 ns
       clock-to-output would get half a period (F12).
     - Runs ``column-east`` and ``closing-2``. Scan-in hold is met (no scan input among sign-off's hold misses) and shift hold is met at the slow corner; in ``closing-2`` shift hold misses by 0.092 ns at the fast corner on one core path, ``p0_inject_field`` to T1's ``A_DIN``, which follows core skew (F3). Run ``closing-5``: sign-off finds no hold miss in any mode at any corner. Run ``closing-11`` (the corrected RTL) missed scan-in hold from ``rx_data[5]`` to the head of its chain by 0.369 ns at the slow corner: the register tree's routed wires came later than the hold stage's placement estimate, and only that stage repaired ``shift``. Each ECO round now plans ``shift`` hold on its extraction, one corner a session, and puts delay cells before the scan-data pins short of it (``flow/eco_shift.tcl``, commit 62afaf3); run ``closing-12``'s sign-off finds no hold miss in any mode at any corner. Closed.
   * - F6
     - moderate
     - Transmit outputs missed hold by 0.15 ns at the fast corner on the
       extracted wires (12 of 19, ``tx_data[12]`` worst), with +0.03 ns on
       the tree stage's estimate.
     - The transmit DDR cells' rising-edge flops hang on buffers fed from the leaf that clocks the ``tx_clk`` gate, as the falling-edge flops already did, so that both halves share the tree with the forwarded clock; delay cells before the pads are sized at placement to 0.2 ns of hold, the margin that run final-2 lost to the extracted wires.
     - Runs ``column-east`` and ``closing-2``. In ``closing-2`` the ECO stage sizes the delay cells before the output pads on the extracted wires (``flow/eco_pads.tcl``), and every output meets setup and hold at every corner in sign-off's output checks. Closed.
   * - F7
     - serious
     - DRC: 173,710 GFil.j, 9 fill windows under 25% on Metal2 to Metal5,
       12 Slt.c, 292 TV2.a and TV2.b, 1 NW.b.
     - ``flow/fill.py`` locks GatPoly fill to the Activ fill lattice with
       the end cap and drops any box that fails it; ``flow/pad_joints.tcl``
       splits joints into fingers of 30 um at most and keeps its TopVia2
       cuts 1.06 um clear of the grid's own. ``flow/fill.py`` fills each 400 um tile to its own density first and fills Metal5 over the macros, whose abstracts name no Metal5, and ``flow/finish.tcl`` puts a fill cell back where two facing wells would end 0.48 um apart. ``make drc-test`` runs the kit's deck on drawn cases, four of which must fail.
     - Clips of run ``final-2`` (0 markers of each class after the fix, 0 of 9 windows on the worst window), then run ``closing-2``: sign-off's full-die DRC of its GDS with seal ring and fill finds no marker of any rule (846 inside the kit's I/O cells not counted, F11), and metal density passes every window. Runs ``closing-5`` and ``closing-7``: one pSD.b marker at (1016.32, 740.88), where a scan flop and a buf_8 on facing rows end one site apart beside open stretches whose fill cells the finish stage takes out; ``flow/finish.tcl`` puts a fill cell back there from commit ccef0d8 (0 markers on a clip of closing-7's cell layout), not yet through a full-die DRC. Run ``closing-9``: sign-off's full-die DRC counts no marker; the pSD.b row found nothing and is taken out of ``signoff/pending``. Closed.
   * - F8
     - serious
     - Run final-2's work tree moved forward while it ran, so hold repair
       read other port budgets than sign-off.
     - The closing ``make signoff`` runs from one commit in a clean work
       tree, named in ``runs/`` and the README.
     - Run ``closing-2``: ``make signoff`` in a clean clone of commit c60565e on an empty build folder, every stage from that commit. Closed for that run; each later change to a stage's inputs needs such a run again. Runs ``closing-5`` to ``closing-7`` moved the checkout at stage boundaries (0ec4d44, 56efc3c, 01f8da3, e22c178), each move changing only files that no earlier stage reads, and make, which stamps each stage by its inputs' content, redid none of the earlier stages; the records say so. A ``make signoff`` of e22c178 from an empty build folder has not been run. Run ``closing-8`` ran from one commit (bd6fc22) on an empty build folder through three ECO rounds and stopped in the fourth, before sign-off. Run ``closing-9``: ``make signoff`` and ``make views`` in a clean checkout of commit 875bfa7 on an empty build folder, every stage through sign-off and the views from that commit (``runs/closing-9.rst``, named in the README). Closed for that run. Run ``closing-10`` ran in one clean checkout on an empty build folder, built through detailed routing at a47ebe5, through the ECO at 3ed0811 and through sign-off and the views at 7400515; each move changed no input of a stage already built, and make redid none (``runs/closing-10.rst``). It is not a run of one commit from start to end. Run ``release-1`` ran ``make signoff`` and ``make views`` of commit a2730a0 from start to end in a clean clone on an empty build folder, with nothing moving the checkout (``runs/release-1.rst``, named in the README as release 1.0), and gave SIGNOFF PASS in the full run and in ``signoff run --release``; its final database is byte for byte closing-10's. Closed by ``release-1``.
   * - F9
     - moderate
     - 4 of 30 and 2 of 20 mutants survived with no record of which.
     - Each survivor is listed in ``tb/README.rst``; mutant 23 is killed by
       a new step of ``errors``, four are argued equivalent at the pins, and
       mutant 96 changes only the latency of a response.
     - Bench and mutants rerun (27 of 30 and 18 of 20 caught); closed.
   * - F10
     - serious
     - Metal4 opened over the tag macros was offered as a way through. Run
       final-2 tried it: 0.74 held back over the tag macros gave -2.97 ns
       against -3.03 ns at global route, and over every macro it stalled
       detailed routing at 6,455 Metal4 shorts.
     - Named as not enough on its own; the macros are placed again (F1)
       and every floorplan is judged at global route and then by detailed
       routing's markers.
     - Runs ``final-3a`` and ``column-east``; closed.
   * - F11
     - serious
     - Sign-off left out 846 markers where bond pads meet their I/O cells.
     - Checked: all 67 bond pads sit at (5, -70) um in their I/O cell's frame, the offset of the platform's own pad-ring script and of the I/O LEF's ``pad`` pin. The kit's cells leave the bond pad for 3 um against the 7 um of the recommended Pad.fR rule, and all 846 markers lie inside I/O cell outlines, a fixed count for each master. None comes from the project's placement.
     - Run ``final-2``'s GDS; closed.
   * - F12
     - moderate
     - A functional flop at a chain's head moved to the falling edge would
       give the P1 register of a 1024x16 macro half a period after its
       7.3 ns clock-to-output.
     - Hold repair in ``shift`` (F5), written down in the specification.
     - Runs ``column-east`` and ``closing-2``. Scan-in hold is met (no scan input among sign-off's hold misses) and shift hold is met at the slow corner; in ``closing-2`` shift hold misses by 0.092 ns at the fast corner on one core path, ``p0_inject_field`` to T1's ``A_DIN``, which follows core skew (F3). Run ``closing-5``: sign-off finds no hold miss in any mode at any corner. Run ``closing-11`` (the corrected RTL) missed scan-in hold from ``rx_data[5]`` to the head of its chain by 0.369 ns at the slow corner: the register tree's routed wires came later than the hold stage's placement estimate, and only that stage repaired ``shift``. Each ECO round now plans ``shift`` hold on its extraction, one corner a session, and puts delay cells before the scan-data pins short of it (``flow/eco_shift.tcl``, commit 62afaf3); run ``closing-12``'s sign-off finds no hold miss in any mode at any corner. Closed.
