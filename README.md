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

![Chip after detailed routing and fill cells, run column-east](runs/column-east.png)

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

The design is **not signed off**, and no release has been made.

Two runs give the figures. Run column-east (`runs/column-east.rst`) took the
frozen RTL through the whole flow with the tag macros in a column at the
east end of the core, at commit 7a7098e (fill stage at c74855d, same
output), on 6 threads, to a GDS with seal ring and fill; `signoff` ran its
timing group on it, and the own checks ran on its final database. It is not
a single-commit closing run: its stages up to global routing ran as a
floorplan trial with the same scripts except for one setting written as a
number. Run final-2 (`runs/final-2.rst`, commit 7b2b489, tag macros in a
row) is the last run with `signoff` in full (`runs/signoff.csv`); its
figures stand where column-east has none. "Flow" figures are the flow's own
timing, one corner a session.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 103 MHz (9.708 ns) | constrained at 9.708 ns in `func` and `mbist` | all |
| Setup, slow corner | 0 at sign-off | sign-off timing: -1.318 ns, 496 of 20,851 endpoints; flow, extracted: -0.691 ns (final-2: -5.48 ns at sign-off) | column-east |
| Hold, every corner | 0 at sign-off | sign-off timing: -0.072 ns slow (14 endpoints), -0.068 ns fast (98); scan and link inputs met (final-2: -4.00 ns) | column-east |
| Link pins against `rx_clk` and `tx_clk` | 0 | receive inputs met; `rx_ready` hold -0.205 ns (fast), `tx_data[4]` setup -0.144 ns (slow); other outputs met | column-east |
| Core skew | at most 0.6 ns | 0.850 ns slow, 0.392 ns fast on extracted wires (0.731 ns at the tree) | column-east |
| Clock slew | at most 150 ps (typical) | 48 of 9,482 clock pins over, worst 294 ps | column-east |
| Read-hit latency, request to response register | at most 8 core cycles | 6 cycles | core bench |
| Scrub pass | 4,096/L idle cycles | 4,096 at L = 1 (2,048 at L = 2) | core bench |
| Link busy, power-virus run | at least 95% | 100.0% | bench `test=workload` |
| Cells | about 38,700 at L = 1 (the planned 31,000 corrected to the frozen RTL's count; sign-off limit 93,000) | 38,632 logic cells | final-2, column-east |
| Utilization | 56% | 55.2% on the final database | column-east |
| Die and core | 2,946 um square die | die 2,946 um, core 2,268.00 um | column-east |
| Global routing | no overflow | 0, 5.89 m of wire (final-2: 0, 6.58 m) | column-east |
| Detailed routing, antennas | no markers | 5 Metal5 shorts over T2 after 61 passes; 76 antenna nets, 0 after two rounds of diodes | column-east |
| Static IR drop | at most 2% (24 mV) at 1.25 times the workload's power | own check: 10.25 mV (VDD) and 10.10 mV (VSS) at cell pins, 9.04 and 7.66 mV at the macros' pins (estimate), maps beside final-2's in `runs/column-east-ir-*.png`; sign-off `ir` passed on final-2 and has not run on column-east | column-east |
| LVS | clean | sign-off `lvs` passes (macros, pads and fillers as black boxes) | final-2 |
| DRC | clean | final-2: 174,024 markers, each class fixed in its script and clean on clips; no full-die DRC of column-east's GDS yet | final-2 |
| Metal fill density | every 800 um window at least 25% | own check (`make drc-density`): one Metal2 window at 24.89%, every other window of Activ and Metal1 to Metal5 at 25% or more (final-2: 9 windows under) | column-east |
| Scan shift, MBIST and reset on the final netlist | pass | eight chains shift every bit; MBIST passes on all eleven macros, every row written and read; no control output X or Z after reset | column-east |
| Mutants | 85% of 30, and 70% of 20 in control | 27 of 30, 18 of 20 (survivors listed in `tb/README.rst`) | CI at 4391c9a |
| Coverage | 90% of lines and branches | 99.2% lines, 96.9% branches | CI at 4391c9a |
| Protocol models | no error within 5 minutes each | protocol 2.7 M states, pipeline 30.2 M states, both clean | `make model` |

## Status

Closed: the floorplan without a north-south barrier (the tag column at the
east end, derived in the specification from global routing of the row, a
middle column and the east column), timing repair on the global routes,
wide-rule routing of the long clock trunks, core skew measured after the
tree, on the global routes and on extracted wires, receive capture with
each falling-edge flop fed beside its rising-edge twin and on its own data
branch, scan-in hold met in `shift`, the transmit DDR halves launched from
the forwarded clock's leaf, the DRC classes of run final-2 fixed in the
scripts that draw them (checked on clips), metal fill seven times faster
with the same output, the static drop record with the macros' supply pins
(`doc/ir.rst`), MBIST on the final netlist with a stuck cell that must fail,
the hand-off views (`make views`), the pinout, the integration notes, every
surviving mutant listed, and CI back to 20 minutes.

Open, each in `signoff/pending` with its figure:

- Setup at the slow corner, -1.32 ns at sign-off on run column-east's
  extracted wires (-0.69 ns in the flow's own timing): the repair at global
  route read -0.04 ns in its own session but -0.82 ns on the saved routes,
  and nothing repairs the routed, extracted database yet. The worst paths
  run from the error manager into P0 and from the T2 registers, which drive
  0.41 pF round the column's end, to B2's way select.
- Core skew 0.85 ns (limit 0.6 ns), clock slew at 48 pins, and the hold
  misses that follow the skew (-0.07 ns).
- `rx_ready` output hold at the fast corner (-0.205 ns) and `tx_data[4]`
  setup at the slow corner (-0.144 ns).
- Five Metal5 shorts over T2 left by the detailed router.
- Sign-off in full on the new floorplan: DRC, LVS, IR, power and the rest
  have not run on column-east's GDS, and no closing run from one commit has
  been made (finding F8). Release 1.0 waits for it.
- One Metal2 fill window at 24.89% in column-east's GDS (own density
  check).

The 32 falling-edge DDR registers sit 1.3 ns after the other link port
registers behind the `rx_clk` pad's slower falling edge. They are listed as
clocked apart for pin timing (`[[timing.offset]]`), and sign-off's clocks
check then passes port skew on run column-east; the pin windows themselves
are checked as slack.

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
From a clean clone it took 16 minutes at commit ec7653b, and 19 to 20
minutes at earlier commits with flow runs beside it.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow stages into `build/flow/` |
| `make flow-check` | constraint, macro, supply, pinout and floorplan checks, and `signoff --early` |
| `make model` | both Murphi models (outside CI) |
| `make core-bench` | read-hit latency and scrub pass length from the core-level bench |
| `make signoff` | every stage from a clean checkout to GDS, the timing at global route and on extracted wires, then `signoff run` in full and the own checks (several hours, outside CI) |
| `make stitch cts route eco finish gds` | the stages after placement, each on a copy of the one before; `eco` repairs timing, slew and clock-pin slew on the routed, extracted database and routes the changed nets again |
| `make timing-repair timing-route timing-final` | timing of each mode, one corner a session, with core skew at global route |
| `make own-checks` | utilization, core skew on extracted wires, scan shift, MBIST and reset on the final netlist, static drop, core bench |
| `make check-drop-test`, `make check-mbist-test` | the drop and MBIST checks on bad inputs (a pad off the ring, a macro pin off the grid, a stuck SRAM cell) |
| `make views` | hand-off views of the final database: GDS, LEF abstract, Liberty at three corners, netlists, SPEF, SDC per mode (`doc/integration.rst`) |
| `make pinout PINOUT_RUN=NAME` | `doc/pinout.rst` from the final database |
| `make drc-test`, `drc-joints`, `drc-fill`, `drc-density`, `drc-clip` | the kit's rule deck on drawn cases and on clips of a stage's layout |

`build/` is meant to be a link to a cache folder outside the checkout. Every
stage is redone when the content of its inputs changes.
