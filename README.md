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

![Chip after the clock trees and hold repair, run final-1](runs/final-1.png)

The interface (pins, flits, registers, collisions, resets) is in
[doc/interface.rst](doc/interface.rst), the structure, clocks, floorplan,
budgets and the RTL freeze in [doc/specification.rst](doc/specification.rst),
the code in [doc/ecc.rst](doc/ecc.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), the protocol models in
[doc/models.rst](doc/models.rst) and the test plan in
[tb/README.rst](tb/README.rst).

## Targets and results

Figures are from the frozen RTL (commit 84b5ed3) in run final-1 unless a row
says otherwise. "Run" names the record in `runs/` or the bench run that made
the figure. Timing after the clock tree rests on placement parasitics, since
no run has yet been extracted.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 103 MHz (9.708 ns) | constrained at 9.708 ns in `func` and `mbist` | all |
| Setup, slow corner, `func`, core and link clocks | 0 at sign-off | -0.134 ns (core), -0.045 ns (link) after the tree and hold repair | final-1 |
| Setup and hold, transmit outputs | 0 | setup -4.600 ns, hold -0.649 ns (fast); the forwarded clock's model is wrong, see the record | final-1 |
| Hold, fast corner, core and link clocks | 0 | +0.030 ns, +0.033 ns | final-1 |
| Setup, `shift` (20 MHz) | 0 | core +19.0 ns, link +2.9 ns; scan-out pins -1.780 ns | final-1 |
| Core skew | at most 0.6 ns | 0.599 ns slow, 0.338 ns fast (estimated wires) | final-1 |
| Read-hit latency, request to response register | at most 8 core cycles | 6 cycles | core bench |
| Scrub pass | 4,096/L idle cycles | 4,096 at L = 1 (2,048 at L = 2) | core bench |
| Link busy, power-virus run | at least 95% | 100.0% | bench `test=workload` |
| Cells | about 31,000 (sign-off limit 93,000) | 38,539 logic cells at L = 1 | final-1 |
| Utilization | 56% | 56% placed, 60.2% after the tree and repair | final-1 |
| Die and core | square, core plus pad ring | die 2,855 um, core 2,177.28 um | final-1 |
| Global routing | no overflow | 0, Metal1 to Metal5 | final-1 |
| Detailed routing | no markers | 0 after 37 passes; 73 antenna nets, one left after the first repair round | final-1 |
| Mutants | 85% of 30, and 70% of 20 in control | 26 of 30, 18 of 20 | CI |
| Coverage | 90% of lines and branches | 99.2% lines, 96.9% branches | CI |
| Protocol models | no error within 5 minutes each | protocol 2.7 M states, pipeline 30.2 M states, both clean | `make model` |
| Static IR drop | at most 2% (24 mV) at 1.25 times the workload's power | 9.38 mV (VDD), 6.61 mV (VSS), an estimate on the trial netlist's tree database | own check |
| DRC, LVS, antennas | clean | not run yet | |
| MBIST and scan on the final netlist | pass | MBIST passes in RTL simulation; all eight chains shift on the trial netlist's stitched database | bench, own check |

## Status

The RTL is frozen as of commit 84b5ed3 with the core and die outline that
56% utilization gives (doc/specification.rst). The frozen RTL is placed,
scanned, clocked and routed with no overflow and no router marker. The
design is **not signed off**: no full `signoff` run has been made, since no
run has yet reached a GDS.

Closed in the flow so far: the floorplan with each data column's macros in
one bank and the three tag copies reading into one channel (R19, runs
route-1 and route-2), scan stitching by location into eight chains, clock
trees within the skew limit, the twelve core supply pads joined to a closed
core ring (`check_power`), hold repair one mode and corner a session, global
routing with no overflow, detailed routing with no marker, and the own checks
for scan shift, reset X and drop, each seen to fail on a broken input.

Open:

- Antenna repair on the routed wires (one net left of 73), fill, GDS with seal ring
  and metal fill, the full `signoff` run and the first routed drop maps.
  The first `make signoff` from a clean checkout is still to be run.
- The forwarded clock `tx_clk` leaves through an XOR DDR cell, and OpenSTA
  pairs each of its edges with either branch, so the transmit outputs read
  -2.08 ns of hold before repair. The clock needs a model or a structure in
  which each edge follows its own branch (runs/final-1.rst).
- Utilization after the tree and repair is 60.2%, above 56% +/- 3.
- The cell count is 24% above the planned 31,000, mostly in the register
  file and the two flop-based link FIFOs.
- Every open item of the sign-off is listed with its figure in
  `signoff/pending`.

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

This runs `signoff run signoff/colfax_l2c.toml --only lock,design,bench,mutants,coverage`,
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
| `make signoff` | every stage from a clean checkout to GDS, then `signoff run` in full and the own checks (several hours, outside CI) |
| `make stitch cts route finish gds` | the stages after placement, each on a copy of the one before |
| `make timing-repair timing-route timing-final` | timing of each mode, one corner a session |

`build/` is meant to be a link to a cache folder outside the checkout. Every
stage is redone when the content of its inputs changes.
