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

![Chip after four timing ECO rounds and fill cells, run closing-7](runs/closing-7.png)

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
gives SIGNOFF FAIL on run closing-7, with two classes failing: `slack` (setup -0.0133 ns at one endpoint) and `drc` (one pSD.b marker); the other 27 pass.

Run closing-7 (`runs/closing-7.rst`) gives the figures, since no later run reached sign-off (run closing-8 at bd6fc22 stopped in its ECO, see Open; the flow changed after e22c178 in 50ace41, bd6fc22 and 20b6e4d, and the views in 46955cc): `make signoff` in a
clean checkout of commit e22c178, pinned at 12 threads. Its stages through
the third ECO round were built in the same build folder by `make signoff`
at the commits before it, whose inputs to those stages are the same file
for file: run closing-5 (`runs/closing-5.rst`) from an empty build folder
at 0ec4d44 through detailed routing and at 56efc3c through two ECO rounds,
then run closing-6 at 01f8da3 through the third round. Make redid no stage
whose inputs' content had not changed. "Sign-off" figures are `signoff run`
in full on closing-7's database (`runs/signoff.csv`); "flow" figures are
the flow's own timing on extracted wires, one corner a session; "own
check" figures come from `make own-checks` beside sign-off. Run
closing-5's own sign-off, two ECO rounds earlier, is in its record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 103 MHz (9.708 ns) | constrained at 9.708 ns in `func` and `mbist` | all |
| Setup, slow corner | 0 at sign-off | sign-off: -0.0133 ns in `func` and `mbist`, 1 of 20,851 endpoints (closing-5 after two ECO rounds: -0.121 ns, 4 endpoints; closing-2: -0.366 ns, 29); flow: +2.276 ns fast, `shift` +0.375 ns slow | closing-7 |
| Hold, every corner | 0 at sign-off | sign-off: met in every mode at every corner (flow: +0.170 ns slow, +0.051 ns fast; closing-2: -0.092 ns fast) | closing-7 |
| Link pins against `rx_clk` and `tx_clk` | 0 | every input and output met at every corner (sign-off `slack`) | closing-7 |
| Core skew | at most 0.6 ns | own check: 0.592 ns slow, 0.317 ns fast on extracted wires (closing-5: 0.373 and 0.343 ns on the global routes); sign-off `clocks` passes | closing-7 |
| Clock slew | at most 150 ps (typical) | no clock pin over (sign-off `clocks`); worst 0.122 ns at the typical corner in the last ECO round's plan (closing-2: 3 pins over, 188.7 ps) | closing-7 |
| Slew and load, every corner | Liberty limits | no pin over its slew or load limit at any corner (sign-off `electrical`; closing-2: 26 over in slew, 5 in load); the 20 output pads face the board load, whose slew sign-off does not judge | closing-7 |
| Read-hit latency, request to response register | at most 8 core cycles | 6 cycles | core bench |
| Scrub pass | 4,096/L idle cycles | 4,096 at L = 1 (2,048 at L = 2) | core bench |
| Link busy, power-virus run | at least 95% | 100.0% | bench `test=workload` |
| Cells | about 38,700 at L = 1 (the planned 31,000 corrected to the frozen RTL's count; sign-off limit 93,000) | 38,632 logic cells | final-2, column-east |
| Utilization | 56% | 55.9% (1.219 mm2 of cells) on the final database | closing-7 |
| Die and core | 2,946 um square die | die 2,946 um, core 2,268.00 um | closing-7 |
| Global routing | no overflow | 0, 6.18 m of wire | closing-5 |
| Detailed routing, antennas | no markers | 0 markers after detailed routing and after each of the four ECO rounds; sign-off `routing` finds no short and antennas pass (closing-2: 2 Metal5 shorts) | closing-5, closing-7 |
| Static IR drop | at most 2% (24 mV) at 1.25 times the workload's power | own check: 10.26 mV (VDD) and 10.14 mV (VSS) at cell pins, 9.04 and 7.68 mV at the macros' pins (estimate, typical-only SRAM power), 99.6% of pins annotated from the workload's 139.09 mW; sign-off `ir`: 8.41 mV (0.70%) VDD, 8.27 mV (0.69%) VSS | closing-7 |
| LVS | clean | sign-off `lvs` passes (macros, pads and fillers as black boxes; closing-2: 1 short) | closing-7 |
| DRC | clean | sign-off `drc` on the full GDS with seal ring and fill: 1 pSD.b marker at (1016.32, 740.88), where facing rows' cells end one site apart beside open stretches (fixed in commit ccef0d8, not yet through a closing run); 846 markers where bond pads meet their I/O cells lie inside the kit's cells and are not counted (finding F11); metal density passes every window | closing-7 |
| Scan shift, MBIST and reset on the final netlist | pass | eight chains shift every bit; MBIST passes on all eleven macros, every row written and read, and a copy with one T1 cell stuck at 1 fails T1 alone; no control output X or Z after reset, on the synthesized and the final netlist | closing-7 |
| Mutants | 85% of 30, and 70% of 20 in control | 27 of 30, 18 of 20 (survivors listed in `tb/README.rst`) | closing-7 |
| Coverage | 90% of lines and branches | 99.2% lines, 96.9% branches | CI trial at c60565e |
| Protocol models | no error within 5 minutes each | protocol 2.7 M states, pipeline 30.2 M states, both clean | `make model` |

## Status

Closed: the floorplan without a north-south barrier (the tag column at the
east end, derived in the specification), timing repair on the global routes
and, by four ECO rounds, on the routed and extracted database, the nets and
clock nets that go round a macro buffered at its corners
(`flow/detour.tcl`), the tag macros' input hold delay on each pin's own
branch (`flow/hold_pins.tcl`), the macro input pins and cells that only the
routed wires leave over their limits (`flow/eco_drv.tcl`), wide-rule
routing of the long clock trunks with no open net (checked on the extracted
wires), core skew within 0.6 ns on extracted wires, clock slew, slew and
load at every pin, hold at every corner, routing and LVS with no short
(run closing-5's sign-off and closing-7's), receive capture and scan-in
hold, the transmit link pins at every corner, the DRC classes of run
final-2, the static drop record with the macros' supply pins
(`doc/ir.rst`), MBIST on the final netlist with a stuck cell that must
fail, the hand-off views (`make views`, built on run closing-7's database; from commit 46955cc each corner's SPEF is scaled as the flow's extraction is, which took the slow session from +0.395 to -0.013 ns of setup on that database, sign-off's figure), the
pinout, the integration notes, every surviving mutant listed, and CI in 14
to 17 minutes from a clean clone (13 minutes at 484b455, 15.5 minutes at 50ace41).

Open:

- Setup at the slow corner: -0.0133 ns at one endpoint in `func` and
  `mbist` at sign-off (`signoff/pending`), from a P5 register of the lookup
  through four size-1 fanout buffers of the placement stage's repair and
  seven gates of the code's encoder to a scoreboard entry, with the capture
  clock 0.50 ns before the launch clock. The rounds after the second move
  the worst endpoint rather than close it: -0.121, -0.000 and -0.013 ns
  after rounds two to four (runs closing-5, closing-6, closing-7). Each
  round's session ends near its 0.05 ns margin, and its routing then takes
  0.04 to 0.15 ns off on paths it did not touch: besides the changed nets
  it routes afresh the 173 nets that tie two pins of one macro and the 52
  wide-rule clock trunks, for the reasons given in `flow/eco_route.tcl`.
  A fifth round on closing-7's database (trial eco-5, `runs/closing-7.rst`)
  made no cell change, swapped pins on 22 nets, and read -0.001 ns on its
  extraction, but its routing left 2,008 markers after a net lost its pin
  access; it is not in the flow. The size-1 buffers have stood on every worst path since run
  closing-4: the ECO keeps `sg13g2_buf_1` out of what it adds, but the
  placement stage's repair still used it. Run closing-8 kept it out of
  every repair, with the result below; routing the trunks in the ECO only
  when they change has not been tried.
- Run closing-8 (`runs/closing-8.rst`): `make signoff` from an empty build
  folder at one commit, bd6fc22, with `sg13g2_buf_1` kept out of every
  repair stage and a 0.15 ns setup margin in each ECO round. Global routing
  read -0.100 ns after repair (closing-5: -0.009 ns) and detailed routing
  left 1 marker, which the first ECO round's routing repaired. Each round's
  session reached +0.15 ns, but its routing then took 0.45, 0.31 and
  0.30 ns off (-0.295, -0.161, -0.145 ns after rounds one to three, flow
  timing), three times the loss at the 0.05 ns margin; the two changes came
  together, so the run does not say which caused it. The fourth round
  stopped the run with RSZ-0074, repair_timing failing on a net whose
  global route reached 1 of its 3 pins (trial eco-margin met the same on
  closing-7's database); commit 20b6e4d keeps the repair's changes and goes
  on, not yet through a closing run. No sign-off came from closing-8.
- No `make signoff` of one commit from an empty build folder has reached
  sign-off since closing-2 (closing-8 stopped in its ECO): closing-7's stages come from four commits, each of which
  changed only files that no earlier stage reads (finding F8).
- DRC: one pSD.b marker at (1016.32, 740.88) in closing-5 and closing-7,
  where a scan flop and a buf_8 on facing rows end one site apart beside
  open stretches whose fill cells the finish stage takes out, their pSD
  0.17 um apart against 0.31 um (`signoff/pending`). Commit ccef0d8 puts a
  fill cell back there; on closing-7's ECO database the kit's rule reads 0
  markers on a clip of the cell layout, but the fix has not been through a
  closing run or a full-die DRC.
- Release 1.0 waits for a run that gives SIGNOFF PASS; `signoff run
  --release` has not been run.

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
From a clean clone it took 13 minutes at commit 484b455, 14 minutes at a3332cd and 15 to 17
minutes at 88d2b55, 1507cde and 3d4d117, each beside a flow run, 14 minutes
at c60565e, 16 minutes at ec7653b, and 19 to 20 minutes at earlier commits
with flow runs beside them.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow stages into `build/flow/` |
| `make flow-check` | constraint, macro, supply, pinout and floorplan checks, and `signoff --early` |
| `make model` | both Murphi models (outside CI) |
| `make core-bench` | read-hit latency and scrub pass length from the core-level bench |
| `make signoff` | every stage from a clean checkout to GDS, the timing at global route and on extracted wires, then `signoff run` in full with the own checks beside it (several hours, outside CI; `FLOW_THREADS` and `SIGNOFF_CORES` set the threads) |
| `make stitch cts route eco finish gds` | the stages after placement, each on a copy of the one before; `route` balances the core clock tree on a global route of its own, then routes again and repairs; `eco` repairs timing, slew and clock-pin slew on the routed, extracted database in four rounds, each from a fresh extraction, buffers the macro input pins and cells that the routed wires leave over their limits, and routes the changed nets again |
| `make timing-repair timing-route timing-final` | timing of each mode, one corner a session, with core skew at global route |
| `make own-checks` | utilization, core skew on extracted wires, scan shift, MBIST and reset on the final netlist, static drop, core bench |
| `make check-drop-test`, `make check-mbist-test` | the drop and MBIST checks on bad inputs (a pad off the ring, a macro pin off the grid, a stuck SRAM cell) |
| `make views` | hand-off views of the final database: GDS, LEF abstract, Liberty at three corners, netlists, SPEF, SDC per mode (`doc/integration.rst`) |
| `make pinout PINOUT_RUN=NAME` | `doc/pinout.rst` from the final database |
| `make drc-test`, `drc-joints`, `drc-fill`, `drc-density`, `drc-clip` | the kit's rule deck on drawn cases and on clips of a stage's layout |

`build/` is meant to be a link to a cache folder outside the checkout. Every
stage is redone when the content of its inputs changes.
