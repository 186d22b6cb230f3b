# Colfax-L2C

Colfax-L2C is a radiation-hardened, 32 KB, four-way, look-aside cache chip
for a space on-board computer, in IHP SG13G2. A host memory controller drives
it over a 50 MHz source-synchronous DDR link with 32-bit flits. The core runs
at 103 MHz and does one lookup a cycle over eleven SRAM macros: eight data
macros holding each 64-bit word under a 79-bit double-error-correcting,
triple-detecting BCH code, bit-interleaved across the ways, and three tag
macros holding three voted copies of every tag row. A scrubber rewrites
corrected words in idle cycles, an error manager retires failing ways,
control and configuration flops are triplicated, and an SPI port gives access
to configuration, counters, error injection and memory BIST.

![Chip after the timing ECO and fill cells, run closing-2](runs/closing-2.png)

The interface (pins, flits, registers, collisions, resets) is in
[doc/interface.rst](doc/interface.rst), the structure, clocks, floorplan,
budgets and the RTL freeze in [doc/specification.rst](doc/specification.rst),
the code in [doc/ecc.rst](doc/ecc.rst), the review tables in
[doc/design_review.rst](doc/design_review.rst), the static drop record in
[doc/ir.rst](doc/ir.rst), the board-level notes and hand-off views in
[doc/integration.rst](doc/integration.rst) with the pinout in
[doc/pinout.rst](doc/pinout.rst), the protocol models in
[doc/models.rst](doc/models.rst) and the test plan in
[tb/README.rst](tb/README.rst).

## Targets and results

The design is **not signed off**, and no release has been made: `signoff`
gives SIGNOFF FAIL on run closing-2 (failed: slack, routing, lvs, and drc only
for its five pending rows, which no marker fills any more; open: clocks,
electrical).

Run closing-2 (`runs/closing-2.rst`) gives the figures: `make signoff` in a
clean clone of commit c60565e, on an empty build folder, with every stage
from that one commit, pinned at 8 threads. Its stages up to detailed routing
gave the same databases as run column-east. "Sign-off" figures are
`signoff run` in full on its database (`runs/signoff.csv`); "flow" figures
are the flow's own timing on extracted wires, one corner a session. Later
commits change the flow after that run: the clock tree balancing
(995e085, trial balance-1 in `runs/balance-trial.rst`) and a second ECO
round (37256b5, trial eco-2 in `runs/eco-2-trial.rst`); their figures are
trials, not a closing run. Since then the flow buffers every net and clock
net that goes round a macro at the macro's corner (`flow/detour.tcl`,
commits 88d2b55 and 1507cde). Run closing-3 (`runs/closing-3.rst`) took the
signal part to global routing and into detailed routing, and stopped; trial
clock-detour read -0.180 ns after repair on the global routes (closing-2:
-0.043 ns in the session, closing-3: -1.053 ns). Run closing-4, `make
signoff` at commit 1507cde from an empty build folder on 12 threads
(`runs/closing-4.rst`), routed with no marker (closing-2: 5) and read
-1.389 ns on extracted wires before its ECO and -0.206 ns (TNS -2.10 ns,
hold +0.044 ns, flow timing) after the first round; it was stopped in the
second round and has not reached sign-off, so none of its figures is in
this table. Commit
3d4d117 then puts the macros' input hold delay on each pin's own branch
(trial hold-pins: -0.009 ns after repair on the global routes).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 103 MHz (9.708 ns) | constrained at 9.708 ns in `func` and `mbist` | all |
| Setup, slow corner | 0 at sign-off | sign-off: -0.366 ns, 29 of 20,851 endpoints, TNS -3.43 ns (column-east before the ECO: -1.318 ns); trial eco-2: -0.296 ns (flow) | closing-2 |
| Hold, every corner | 0 at sign-off | sign-off: -0.092 ns fast (32 endpoints), -0.003 ns typical (1), met at slow; trial eco-2: +0.032 ns fast (flow) | closing-2 |
| Link pins against `rx_clk` and `tx_clk` | 0 | every input and output met at every corner (sign-off's output setup and hold pass) | closing-2 |
| Core skew | at most 0.6 ns | 0.916 ns slow, 0.456 ns fast on extracted wires (0.632 ns at the tree, 0.818 ns on the global routes); trial balance-1: 0.414 ns slow, 0.224 ns fast on the global routes, 0.574 and 0.338 ns on its final extraction after one ECO round | closing-2 |
| Clock slew | at most 150 ps (typical) | 3 of 9,482 clock pins over, worst 188.7 ps at `u_link_tx.high_half[3]` | closing-2 |
| Slew and load, every corner | Liberty limits | 26 pins over in slew at the slow corner (T2's `A_BM`, worst 0.888 ns against 0.595 ns), 5 over in load (T2 row registers, worst 410.6 fF against 300 fF) | closing-2 |
| Read-hit latency, request to response register | at most 8 core cycles | 6 cycles | core bench |
| Scrub pass | 4,096/L idle cycles | 4,096 at L = 1 (2,048 at L = 2) | core bench |
| Link busy, power-virus run | at least 95% | 100.0% | bench `test=workload` |
| Cells | about 38,700 at L = 1 (the planned 31,000 corrected to the frozen RTL's count; sign-off limit 93,000) | 38,632 logic cells | final-2, column-east |
| Utilization | 56% | 55.3% (1.191 mm2 of cells) on the final database | closing-2 |
| Die and core | 2,946 um square die | die 2,946 um, core 2,268.00 um | closing-2 |
| Global routing | no overflow | 0, 5.89 m of wire | closing-2 |
| Detailed routing, antennas | no markers | 4 Metal5 shorts over T2 after the ECO (sign-off `routing`: 2 shorts); antennas pass | closing-2 |
| Static IR drop | at most 2% (24 mV) at 1.25 times the workload's power | own check: 10.28 mV (VDD) and 10.11 mV (VSS) at cell pins, 9.05 and 7.67 mV at the macros' pins (estimate, typical-only SRAM power), 99.6% of pins annotated from the workload; sign-off `ir`: 8.43 mV (0.70%) VDD, 8.24 mV (0.69%) VSS | closing-2 |
| LVS | clean | sign-off `lvs`: 1 short, VSS with the two nets of the Metal5 shorts; otherwise clean (macros, pads and fillers as black boxes; run final-2 passed) | closing-2 |
| DRC | clean | sign-off `drc` on the full GDS with seal ring and fill: no marker of any rule of the kit's decks; 846 markers where bond pads meet their I/O cells lie inside the kit's cells and are not counted (finding F11); metal density passes every window (final-2: 174,024 markers) | closing-2 |
| Scan shift, MBIST and reset on the final netlist | pass | eight chains shift every bit; MBIST passes on all eleven macros, every row written and read; no control output X or Z after reset | closing-2 |
| Mutants | 85% of 30, and 70% of 20 in control | 27 of 30, 18 of 20 (survivors listed in `tb/README.rst`) | CI trial at c60565e |
| Coverage | 90% of lines and branches | 99.2% lines, 96.9% branches | CI trial at c60565e |
| Protocol models | no error within 5 minutes each | protocol 2.7 M states, pipeline 30.2 M states, both clean | `make model` |

## Status

Closed: the floorplan without a north-south barrier (the tag column at the
east end, derived in the specification), timing repair on the global routes
and, by the ECO stage, on the routed and extracted database, wide-rule
routing of the long clock trunks with no open net (checked on the extracted
wires), receive capture and scan-in hold, the transmit link pins at every
corner, the DRC classes of run final-2 (sign-off's full-die DRC of
closing-2's GDS finds no marker), the single-commit closing run (run
closing-2), the static drop
record with the macros' supply pins (`doc/ir.rst`), MBIST on the final
netlist with a stuck cell that must fail, the hand-off views (`make views`),
the pinout, the integration notes, every surviving mutant listed, and CI in
14 minutes from a clean clone (commit c60565e).

Open, each in `signoff/pending` with its figure:

- Setup at the slow corner, -0.366 ns at sign-off (-0.296 ns after a second
  ECO round in trial eco-2). Every remaining miss starts at a T2 row
  register, a size-1 scan flop below T2 whose output goes round the tag
  column to the vote above T1 (0.37 pF); repair_timing's buffering of those
  nets fails (RSZ-0075), so no round buffers or upsizes them. The same
  registers give the 5 load misses; T2's write-mask inputs (`A_BM`), driven
  from the channel round the column, take most of the 26 slew misses. The
  placement estimate drew these nets straight across the column; the flow
  now buffers them at the column's corners (`flow/detour.tcl`), which has
  been through global routing only (runs closing-3 and trial clock-detour).
- Hold at the fast corner on the P0 registers' paths into the tag macros:
  the macros' hold time is 0.454 ns there, and T1 was clocked 0.29 ns after
  T0 from a clock buffer below T2 (run closing-3), so that hold repair set
  delay cells on paths that setup needs. The clock nets that go round a
  macro are now buffered before the tree is balanced (commit 1507cde):
  hold +0.023 ns and setup -0.180 ns after repair on the global routes in
  trial clock-detour, against -0.136 and -1.053 ns in closing-3. T1's clock
  pins still read 0.51 ns of slew at the fast corner there (limit 0.38 ns),
  before the ECO's clock edits.
- Core skew 0.916 ns on extracted wires (limit 0.6 ns), from the P0 codeword
  gate's registers (early) to the transmit FIFO's (late), and the hold misses
  that follow it (-0.092 ns fast). The tree balancing of commit 995e085
  reads 0.414 ns on the global routes and 0.574 ns slow, 0.338 ns fast on
  the final extraction in trial balance-1 (setup -0.296 ns, hold -0.089 ns
  after one ECO round, flow timing); it has not been through a closing run.
- Clock slew at 3 pins (188.7 ps at the typical corner).
- Two wire-buffer nets cross T2 and T1 north to south and leave Metal5
  shorts with each other and a VSS strap over T2's lower edge (sign-off
  `routing` and `lvs` fail on them), in every routing of runs column-east
  and closing-2; trial balance-1's routing and ECO left no marker.
- Setup after detailed routing: -1.389 ns on extracted wires in closing-4
  before its ECO (closing-2: -1.318 ns), against -0.180 ns on the global
  routes. Its worst path carries two hold delay cells behind a P0 register
  that also drives tag macro inputs (0.454 ns of macro hold at the fast
  corner), now put on the pins' own branches (commit 3d4d117, global
  routing only), and three size-1 fanout buffers from the placement stage.
- Run closing-4 (commit 1507cde) has to go through both ECO rounds and
  `signoff run`; the sign-off figures above stay closing-2's until a
  closing run gets there. The next closing run should take commit 3d4d117
  or later.
- Release 1.0 waits for a run that gives SIGNOFF PASS.

The 32 falling-edge DDR registers sit 1.3 ns after the other link port
registers behind the `rx_clk` pad's slower falling edge. They are listed as
clocked apart for pin timing (`[[timing.offset]]`), and sign-off's clocks
check then passes port skew; the pin windows themselves are checked as
slack.

## Tools

The project needs the `signoff` command installed on the machine: it is the
project's sign-off, and only its `SIGNOFF PASS` counts as signed off. It also
uses Yosys (with `read_slang`), OpenROAD, Verilator, KLayout, Python 3 and the
IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`, with the OpenROAD platform files at
`$FLOW_HOME/platforms/ihp-sg13g2`. `make model` also needs `rumur` (Debian
package) and gcc.

## Test command

Continuous integration runs `.ci/run`, which installs what it uses and calls

    make -j 2 ci

This runs, side by side, `signoff run signoff/colfax_l2c.toml --only
lock,design,bench,mutants,coverage` followed by the unit benches (code, link
side, core-level bench with its latency and scrub pass figures, reference
model), and the flow through placement at 103 MHz followed by the flow checks
on the placed database, the pinout generator's test and `signoff run --early`.
From a clean clone it took 15 to 17 minutes at commits 88d2b55, 1507cde and 3d4d117 (beside
a flow run),
14 minutes at c60565e, 16 minutes at ec7653b, and 19 to 20 minutes at
earlier commits with flow runs beside it.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow stages into `build/flow/` |
| `make flow-check` | constraint, macro, supply, pinout and floorplan checks, and `signoff --early` |
| `make model` | both Murphi models (outside CI) |
| `make core-bench` | read-hit latency and scrub pass length from the core-level bench |
| `make signoff` | every stage from a clean checkout to GDS, the timing at global route and on extracted wires, then `signoff run` in full with the own checks beside it (several hours, outside CI; `FLOW_THREADS` and `SIGNOFF_CORES` set the threads) |
| `make stitch cts route eco finish gds` | the stages after placement, each on a copy of the one before; `route` balances the core clock tree on a global route of its own, then routes again and repairs; `eco` repairs timing, slew and clock-pin slew on the routed, extracted database in two rounds and routes the changed nets again |
| `make timing-repair timing-route timing-final` | timing of each mode, one corner a session, with core skew at global route |
| `make own-checks` | utilization, core skew on extracted wires, scan shift, MBIST and reset on the final netlist, static drop, core bench |
| `make check-drop-test`, `make check-mbist-test` | the drop and MBIST checks on bad inputs (a pad off the ring, a macro pin off the grid, a stuck SRAM cell) |
| `make views` | hand-off views of the final database: GDS, LEF abstract, Liberty at three corners, netlists, SPEF, SDC per mode (`doc/integration.rst`) |
| `make pinout PINOUT_RUN=NAME` | `doc/pinout.rst` from the final database |
| `make drc-test`, `drc-joints`, `drc-fill`, `drc-density`, `drc-clip` | the kit's rule deck on drawn cases and on clips of a stage's layout |

`build/` is meant to be a link to a cache folder outside the checkout. Every
stage is redone when the content of its inputs changes.
