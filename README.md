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

![Placed chip, run rtl-place-8](runs/rtl-place-8.png)

The interface (pins, flits, registers, collisions, resets) is in
[doc/interface.rst](doc/interface.rst), the structure, clocks, floorplan and
budgets in [doc/specification.rst](doc/specification.rst), the code in
[doc/ecc.rst](doc/ecc.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), the protocol models in
[doc/models.rst](doc/models.rst) and the test plan in
[tb/README.rst](tb/README.rst).

## Targets and results

Figures are from commit e691b72 unless a row says otherwise. "Run" names
the record in `runs/` or the bench run that made the figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 103 MHz (9.708 ns) | constrained at 9.708 ns in `func` and `mbist` | all |
| Placed setup, slow corner, `func` | within 5% of the period (-0.49 ns) now, 0 at sign-off | +0.004 ns, TNS 0 | ci-e691b72 |
| Placed setup, `shift` (20 MHz) | 0 | +2.147 ns | ci-e691b72 |
| Hold, fast corner | 0 | -0.755 ns before the clock tree (open) | ci-e691b72 |
| Read-hit latency, request to response register | at most 8 core cycles | 6 cycles | core bench |
| Scrub pass | 4,096/L idle cycles | 4,096 at L = 1 (2,048 at L = 2) | core bench |
| Link busy, power-virus run | at least 95% | 100.0% | bench `test=workload` |
| Cells | about 31,000 (sign-off limit 93,000) | 38,980 logic cells at L = 1, 42,085 at L = 2 | synthesis-lanes |
| Utilization | 56% | 56.3% placed | ci-e691b72 |
| Die and core | square, core plus pad ring | die 2,855 um, core 2,177.28 um | ci-e691b72 |
| Mutants | 26 of 30, and 14 of 20 in control | 26 of 30, 18 of 20 | ci-e691b72 |
| Coverage (bar from RTL freeze) | 90% of lines and branches | 99.3% lines, 96.6% branches | bench, commit 8a794e1 |
| Protocol models | no error within 5 minutes each | protocol 2.7 M states, pipeline 30.2 M states, both clean | `make model` |
| Core skew | at most 0.6 ns | 0.529 ns at the slow corner, first tree trial | cts-trial-1 |
| Static IR drop | at most 1.6% at the workload's power | not run yet | |
| DRC, LVS, antennas | clean | not run yet | |
| MBIST and scan on the final netlist | pass | MBIST passes in RTL simulation; no final netlist yet | bench `test=mbist` |

## Status

The trial netlist is complete: every unit of the plan is in the RTL with
all eleven macros at their kit sizes, the testbench written from the
interface specification passes all twelve runs and catches signoff's
mutants, both Murphi models pass, the reference model passes its scenarios,
and the chip is placed at 103 MHz with setup met at the slow corner in every
mode. The design is **not signed off**: no `signoff` run beyond
`--only lock,design,bench,mutants` and `--early` has been made.

Open:

- The stages after placement (`make stitch cts route finish gds`) are
  being brought up: scan stitching and the clock trees run, and core skew
  is 0.529 ns, but func setup at the slow corner is -2.49 ns after repair
  (run cts-trial-1), and routing, fill and the GDS with seal ring and fill
  have not run. Hold, skew, slew at the macro pins,
  drop, DRC and LVS are therefore still to come.
- 260 macro input pins miss their 0.6 ns slew limit and 20 output pads miss
  their own capacitance and slew limits under the 10 pF board load after
  placement. The pads need `[[timing.macro_pin]]` entries.
- The cell count is 26% above the planned 31,000, mostly in the register
  file and the two flop-based link FIFOs.
- Two pipeline cases that the Murphi model found (a retirement or an
  uncorrectable read's invalidation against a fill of the same way) are met
  in the RTL by rules that the models do not check, and no directed bench
  run reproduces them.
- The RTL is not frozen, and the core outline is not yet fixed.

## Tools

The project needs the `signoff` command installed on the machine: it is the
project's sign-off, and only its `SIGNOFF PASS` counts as signed off. It also
uses Yosys (with `read_slang`), OpenROAD, Verilator, KLayout, Python 3 and the
IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`, with the OpenROAD platform files at
`$FLOW_HOME/platforms/ihp-sg13g2`. `make model` also needs `rumur` (Debian
package) and gcc.

## Test command

Continuous integration runs `.ci/run`, which installs what it uses and calls

    make ci

This runs `signoff run signoff/colfax_l2c.toml --only lock,design,bench,mutants`,
the unit benches (code, link side, core-level bench with its latency and scrub
pass figures, reference model), the flow through placement at 103 MHz, the
flow checks on the placed database, and `signoff run --early` on it.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow stages into `build/flow/` |
| `make flow-check` | constraint, macro, supply and floorplan checks, and `signoff --early` |
| `make model` | both Murphi models (outside CI) |
| `make core-bench` | read-hit latency and scrub pass length from the core-level bench |

`build/` is meant to be a link to a cache folder outside the checkout. Every
stage is redone when the content of its inputs changes.
