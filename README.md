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

![Chip after four timing ECO rounds, fill cells and metal fill, run closing-9](runs/closing-9.png)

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
gives SIGNOFF OPEN on run closing-9's database at commit dd75da9, with 29
classes passed and one open, `slack` (setup -0.117 ns at the slow corner
in `func` and `mbist`, 13 of 20,851 endpoints, in `signoff/pending`). The
run's own sign-off at 875bfa7 gave SIGNOFF FAIL with the same figures,
where `drc` failed only because its pending row for the pSD.b marker of
runs closing-5 and closing-7 found nothing under it; dd75da9 takes that row
out, and changes no input of any flow stage.

Run closing-9 (`runs/closing-9.rst`) gives the figures: `make signoff`
followed by `make views`, in a clean checkout of commit 875bfa7 on an empty
build folder, pinned at 12 threads, with no stage taken from another
commit. "Sign-off" figures are `signoff run` in full on its database
(`runs/signoff.csv`); "flow" figures are the flow's own timing on
extracted wires, one corner a session; "own check" figures come from
`make own-checks` beside sign-off. The commits after 875bfa7 change
records and documents only. Earlier runs' sign-offs are in their records
(closing-7 reached -0.013 ns from stages built at four commits).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 103 MHz (9.708 ns) | constrained at 9.708 ns in `func` and `mbist` | all |
| Setup, slow corner | 0 at sign-off | sign-off: -0.117 ns in `func` and `mbist`, 13 of 20,851 endpoints, TNS -0.878 ns (closing-7: -0.0133 ns, 1 endpoint; closing-2: -0.366 ns, 29); flow: +2.247 ns fast, `shift` +0.302 ns slow | closing-9 |
| Hold, every corner | 0 at sign-off | sign-off: met in every mode at every corner, +0.052 ns (flow: +0.193 ns slow, +0.052 ns fast; closing-2: -0.092 ns fast) | closing-9 |
| Link pins against `rx_clk` and `tx_clk` | 0 | every input and output met at every corner (sign-off `slack`) | closing-9 |
| Core skew | at most 0.6 ns | own check: 0.527 ns slow, 0.304 ns fast on extracted wires (closing-7: 0.592 and 0.317 ns); sign-off `clocks` passes | closing-9 |
| Clock slew | at most 150 ps (typical) | no clock pin over (sign-off `clocks`); worst 0.120 ns at the typical corner in the last ECO round's plan (closing-2: 3 pins over, 188.7 ps) | closing-9 |
| Slew and load, every corner | Liberty limits | no pin over its slew or load limit at any corner (sign-off `electrical`; closing-2: 26 over in slew, 5 in load); the 20 output pads face the board load, whose slew sign-off does not judge | closing-9 |
| Read-hit latency, request to response register | at most 8 core cycles | 6 cycles | core bench |
| Scrub pass | 4,096/L idle cycles | 4,096 at L = 1 (2,048 at L = 2) | core bench |
| Link busy, power-virus run | at least 95% | 100.0% | bench `test=workload` |
| Cells | about 38,700 at L = 1 (the planned 31,000 corrected to the frozen RTL's count; sign-off limit 93,000) | 38,632 logic cells | final-2, column-east |
| Utilization | 56% | 56.7% (1.264 mm2 of cells) on the final database (closing-7: 55.9%) | closing-9 |
| Die and core | 2,946 um square die | die 2,946 um, core 2,268.00 um | closing-9 |
| Global routing | no overflow | 0, 6.27 m of wire (closing-5: 6.18 m) | closing-9 |
| Detailed routing, antennas | no markers | 1 marker after detailed routing (a Metal5 short with VDD), repaired by the first ECO round's routing; 0 after each of the four ECO rounds; sign-off `routing` finds no short and antennas pass (closing-2: 2 Metal5 shorts) | closing-9 |
| Static IR drop | at most 2% (24 mV) at 1.25 times the workload's power | own check: 10.27 mV (VDD) and 10.64 mV (VSS) at cell pins, 9.06 and 7.71 mV at the macros' pins (estimate, typical-only SRAM power), from the workload's 139.64 mW; sign-off `ir`: 8.42 mV (0.70%) VDD, 8.67 mV (0.72%) VSS | closing-9 |
| LVS | clean | sign-off `lvs` passes (macros, pads and fillers as black boxes; closing-2: 1 short) | closing-9 |
| DRC | clean | sign-off `drc` passes on the full GDS with seal ring and fill (sign-off at dd75da9): no marker counted; the pSD.b marker of closing-5 and closing-7 is gone (fill cell put back, commit ccef0d8); 846 markers where bond pads meet their I/O cells lie inside the kit's cells and are not counted (finding F11); metal density passes every window | closing-9 |
| Scan shift, MBIST and reset on the final netlist | pass | eight chains shift every bit; MBIST passes on all eleven macros, every row written and read, with no failing macro, and a copy with one T1 cell stuck at 1 fails T1 alone (`make check-mbist-test` on closing-9's database, at 875bfa7); no control output X or Z after reset, on the synthesized and the final netlist | closing-9 |
| Mutants | 85% of 30, and 70% of 20 in control | 27 of 30, 18 of 20 (survivors listed in `tb/README.rst`) | closing-9 |
| Coverage | 90% of lines and branches | 99.2% lines, 96.9% branches | closing-9 |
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
(runs closing-5, closing-7 and closing-9), receive capture and scan-in
hold, the transmit link pins at every corner, the DRC classes of run
final-2 and the pSD.b marker of closing-5 and closing-7 (no marker counted
on closing-9's full die), the static drop record with the macros' supply
pins (`doc/ir.rst`, on closing-7's maps), MBIST on the final netlist with a
stuck cell that must fail, the hand-off views (`make views`, built in
closing-9 from its own database; each corner's SPEF scaled as the flow's
extraction is), the pinout, the integration notes, every surviving mutant
listed, a closing `make signoff` from one commit on an empty build folder
through sign-off and the views (closing-9 at 875bfa7, finding F8), and CI
in 9 to 17 minutes from a clean clone (8.9 minutes at 875bfa7 on this
machine, 15.5 minutes at 50ace41).

Open:

- Setup at the slow corner: -0.117 ns at 13 endpoints in `func` and
  `mbist` at sign-off of closing-9 (`signoff/pending`), worst from
  `u_arbiter.u_p0` (copy 0, bit 40) to `u_arbiter.p0_tag_value[53]`. Each
  ECO round's session ends at +0.03 to +0.05 ns, and the next extraction
  reads 0.15 to 0.66 ns less: -0.611, -0.202, -0.117 and -0.117 ns after
  rounds one to four. On paths whose cells a round did not change, the
  session's repair_timing alone moved the slack by 0.16 to 0.19 ns, which
  the routed result did not keep, and the global-route estimate reads the
  whole design 0.28 ns better than its extraction
  (`runs/closing-9.rst`). The likely cause is that the repair times the
  nets it touches, pin swaps included, on that estimate. A round that
  changed nothing but routed the 140 macro-tie nets and 53 clock trunks
  afresh (trial eco-no-swap) kept -0.117 ns, so that rerouting takes
  nothing off. Without pin swapping (same trial), and with the estimate's
  layer capacitance scaled to the extraction (trial eco-calibrated), the
  session stopped with RSZ-0074, a net whose incremental global route
  reaches only some of its pins; neither is in the flow. Next: the cause
  of those incomplete routes, then changed nets timed on parasitics that
  match the extraction.
- `sg13g2_buf_1` out of every repair stage (closing-8, closing-9) gave
  -0.100 ns at global routing against closing-5's -0.009 ns and a first
  ECO round that read -0.611 ns (closing-8 at its 0.15 ns margin:
  -0.295 ns); closing-7, with buf_1 in the placement-stage repairs, reached
  -0.013 ns. Keeping it out has not paid for itself so far.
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
From a clean clone with an empty HOME it took 8.9 minutes at commit 875bfa7 (a new machine, beside the closing run's early stages), 13 minutes at commit 484b455, 14 minutes at a3332cd and 15 to 17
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
