# Chegutu-ITD

Chegutu-ITD is the iterative timing-recovery detector of a two-reader (TDMR)
hard-disk read channel. It buffers both readers' 6-bit samples for one LDPC
codeword of 9,216 bits and runs detection passes with the decoder beside it:
a 4-tap, 32-phase interpolator under a second-order timing loop, a 2-D
equalizer of four taps per reader (six planned) to the target
1 + 2D + 2D^2 + D^3, and a sliding-window max-log
forward-backward detector over an 8-state trellis that streams extrinsic
LLRs back to the decoder. It is one flat ASAP7 hard macro at 850 MHz with
five SRAM macros. The design is given in the Chegutu-ITD specification and
its ports and registers in the Chegutu-ITD interface, both in `doc/`.

![routed layout](doc/images/itd_routed.png)

The picture is the routed database of the release 1.1 run (2026-12-25-release-1.1),
without the power grid. `doc/images/itd_placed.png` is its placed database.
`doc/images/itd_eco1.png` is the release 1.2 ECO of the development run of
2026-12-26-eco: its 959 cells in red and the wires of its 1,283 rerouted nets
in blue, over the release's cells in grey and the SRAMs in green
(`make eco-image`).

## Status

**Release 1.2 is built as an ECO on the release 1.1 database and is not yet
released.** It adds the EXT_DAMP register, which makes the damping of the
extrinsic LLRs programmable from 1/8 to 8/8, and reads ID 0x49544402
(interface, Registers; specification, LLRs). At its reset value every output
equals release 1.1's. The change is the patch `eco/itd_eco1.patch`, and the
ECO script `eco/itd_eco1.tcl` puts it into the release 1.1 final database,
whose placement, clock tree and routing stay (specification, ECO of release
1.2). It is signed off with its own configuration, `signoff/itd_eco1.toml`.
In the development run of 2026-12-26-eco on the release 1.1 database,
`signoff run signoff/itd_eco1.toml --record` printed SIGNOFF PASS, with
`frozen`, `equiv` and `rtl` passing (the ECO netlist proved against the
patched synthesis and the patched RTL), `signoff run --release` on the same
database passed with the release flag set, and the own scripts and the views
check of the ECO database passed. The release run, `make signoff` of a release commit on a
clean clone, has not been made, so release 1.2 is not signed off, and the
figures of release 1.2 below come from the development run.

**Release 1.1 is commit 89845e7 and is signed off.** `make signoff` of that
commit on a clean clone with an empty `HOME` (the release run of
2026-12-25-release-1.1) printed SIGNOFF PASS with every project script
passing, and `signoff run --release` passed on the same database. Release
1.1 changes the flow only: the RTL, the outline, the locked limits and the
requirements' figures are those of release 1.0. Large clock gates are cloned
into groups of at most 24 registers, every gate drives its registers as a
leaf of one H-tree, the tree builder's delay buffers are removed, the leaves
are balanced after the SRAM clock pins are hung, the scan chains are
stitched again leaf by leaf before hold repair, and the timing ECO keeps 31
ps of setup slack by its own timing (specification, Clock tree and Scan).
The hand-off views and the integration notes (`doc/integration.rst`) describe
release 1.1.

**Release 1.0 is commit 1c19483** (the release run of 2026-12-25-release),
also signed off, and still builds with `make signoff` from its own checkout.

Every figure below comes from the release 1.1 run, and the release 1.0
figure stands beside it. The trials and runs that led to 1.1 are recorded in
2026-12-25-tree.

| Target | Required | Release 1.1 | Release 1.0 |
|---|---|---|---|
| Setup at SS / TT / FF, func (sign-off) | >= 0, and >= +22.3 ps at SS | +30.2 / +169.9 / +247.2 ps | +22.3 / +189.1 / +264.2 ps |
| Setup at SS / TT / FF, shift (sign-off) | >= 0 | +934.9 / +1,016.0 / +1,060.6 ps | +940.4 / +1,020.3 / +1,060.4 ps |
| Hold at SS / TT / FF, both modes (sign-off) | >= 0 | +25.8 / +13.8 / +9.5 ps | +31.8 / +19.5 / +7.2 ps |
| TNS, every mode and corner | 0 | 0 | 0 |
| Clock-pin slew at TT (sign-off `clocks`) | <= 60 ps | 53.6 ps | 38.0 ps |
| Port buffers (sign-off `electrical`) | every port buffered | met | met |
| `clk` register insertion at SS, mean | <= 400 ps | 353.3 ps | 450.5 ps |
| `clk` register insertion at SS, spread | <= 60 ps | 50.3 ps (327.5 to 377.8) | 99.7 ps |
| `clk` register insertion at FF | | 212.4 ps (194.4 to 228.1) | 263.7 ps (235.5 to 294.6) |
| Buffer levels from the port | | 5 to 8 (mean 6.1) | 7 to 11 (mean 9.2) |
| Hold buffers | <= 2,000 | 1,869 (136.3 um2) | 4,173 (304.2 um2) |
| `u_sm_mem` clock pins ahead of the register mean, SS | 45 to 75 ps | 54.1 and 53.7 ps | 13.4 and 12.8 ps |
| Skew at port registers, clk, SS | <= 58.8 ps | 21.6 ps | 44.0 ps |
| Cell area | <= 7,837.5 um2 | 7,573.2 um2 | 7,837.5 um2 |
| Power at the workload, SS (estimate) | <= 46.0 mW | 44.9 mW (clock network 3.64) | 46.0 mW (4.62) |
| Static IR drop at SS | <= 2% per rail | VDD 1.20%, VSS 1.20% (from the M9 pins) | VDD 1.17%, VSS 1.31% |
| Vt mix (SLVT <= 28%, RVT >= 35%) | both | SLVT 23.1%, RVT 65.1% of 51,154 cells | SLVT 22.1%, RVT 67.1% of 54,209 |
| Detailed routing, DRC (sampled), LVS (traced) | clean | 0, 0, 0 shorts and 0 opens | 0, 0, 0 shorts and 0 opens |
| Placed instances | about 47,000 cells | 51,292 (47,433 synthesized) | 54,347 |
| Die area (outline goal of the limits) | 28,354 to 28,357 um2 | 28,355 um2 | 28,355 um2 |
| Load / pass cycles, four instances | <= 2,800 / <= 9,600, >= 1,400 Mb/s | 2,390 / 9,475, 1,468 Mb/s | the same |
| Coverage, mutants | >= 90%; >= 26 of 30, >= 14 of 20 | 100% lines, 99.8% branches; 28 of 30, 18 of 20 | the same |
| Four-state and scan shift simulations, floorplan check (own scripts) | pass | XCHECK PASS; SCAN PASS, 8 chains, 11,622 bits; targets met | pass |
| Views check (own script) | pass | pass | pass |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, and with `--release` | SIGNOFF PASS, and with `--release` |

The SRAM figures rest on typical-only models, and power and IR drop are
estimates for that reason. The records in `runs/` give each run's commits.

### Release 1.2 against release 1.1

The ECO's figures come from the sign-off of `itd_eco1` in the development
run of 2026-12-26-eco (commit given in its record), against the release 1.1
run.

| Figure | Bound | Release 1.2 (development run) | Release 1.1 |
|---|---|---|---|
| Cells added (sign-off `frozen`) | <= 1,021 | 959: 817 of the patched cones (16 flops, 1 gate), 136 repair buffers, 6 tie cells | |
| Cells resized, moved, removed | <= 81, 0, 0 | 0, 0, 0 (999 filler cells removed under new cells, 489 placed in the gaps) | |
| Release cells left as tied-low spares | | 102 | |
| Nets rerouted (sign-off `frozen`) | <= 3,268 | 1,586: the 1,283 whose pins changed and neighbours that detailed routing moved | |
| Setup at SS / TT / FF, func | >= +22.3 ps at SS | +28.0 / +168.1 / +246.5 ps | +30.2 / +169.9 / +247.2 ps |
| Setup at SS / TT / FF, shift | >= 0 | +883.8 / +978.4 / +1,029.8 ps | +934.9 / +1,016.0 / +1,060.6 ps |
| Hold at SS / TT / FF, both modes | >= 0 | +26.0 / +13.9 / +9.6 ps | +25.8 / +13.8 / +9.5 ps |
| Worst setup path at SS | | EXT_DAMP snapshot bit 1 through the damping product to the reorder buffer | west stage gate enable |
| Cell area | <= 7,837.5 um2 | 7,678.5 um2 | 7,573.2 um2 |
| Power at the workload, SS (estimate) | <= 46.0 mW | 45.1 mW (clock network 3.64) | 44.9 mW (3.64) |
| Vt mix | SLVT <= 28%, RVT >= 35% | SLVT 23.4%, LVT 12.0%, RVT 64.6% of 52,107 | SLVT 23.1%, LVT 11.8%, RVT 65.1% of 51,154 |
| Static IR drop at SS, VDD and VSS | <= 2% per rail | 1.20% and 1.20% (from the M9 pins) | 1.20% and 1.20% |
| Clock-pin slew at TT | <= 60 ps | 53.6 ps | 53.6 ps |
| DRC (sampled windows) | clean | 0 in 176 of 288 windows (the sign-off's draw and seeds 1 to 7), 67 of the 80 that hold ECO cells or rerouted wires | 0 in 58 |
| Four-state and scan shift simulations, floorplan check, views check (own scripts) | pass | XCHECK PASS on the patched RTL; SCAN PASS, 8 chains, longest 1,267 flops, 11,750 bits; targets met; pass | the same, 11,622 bits |
| Sign-off | SIGNOFF PASS | `itd_eco1`: SIGNOFF PASS (30 passed, faults 5 of 5) with `--record`, and with `--release` (31 passed, record 21 of 21) | `itd`: SIGNOFF PASS, and with `--release` |

## Closed and open

Closed: specification, reference model and generated cases, RTL of every
unit, the outline and its goal in the limits, macro models, floorplan,
pins, power grid, constraints for `func` and `shift`, placement, the clock
tree, routing, the timing ECO, GDS, the hand-off views with their read-back
check, the integration notes, a fault for each own script of `make
signoff`, coverage in CI, `signoff run --early` on the placed database, and
releases 1.0 and 1.1. For release 1.2: the patch with its tests, the edit
list derived from the two syntheses, the ECO script, its sign-off
configuration with the `[frozen]` table and its own bounds, the ECO's hand-off
views and picture (`doc/images/itd_eco1.png`). `signoff/pending` is empty. The locked setting `cells`
(94,000) is the size check's ceiling, and the specification's Size section
gives it beside the estimate of about 47,000 placed cells.

Open for release 1.2:

- The release run: `make signoff` of the release 1.2 commit on a clean
  clone, which builds release 1.1, runs the ECO and signs off both
  configurations, and `signoff run --release` on that run's `itd_eco1`
  database.
- The interface and specification describe release 1.2; the integration
  notes, whose figures come from release runs, still describe release 1.1.
- DRC of the ECO database ran on 176 of the 288 windows (the sign-off's
  draw and seeds 1 to 7) and found nothing. Of the 80 windows that hold ECO
  cells or rerouted wires (`make eco-windows`), 13 were never drawn: columns
  0, 3 and 23 at the west and east edges and columns 12, 13, 16, 17 and 21 in
  rows 0 to 2, mostly over the prior SRAMs, which the damping nets cross.

Open, outside the sign-off's checks:

- IR drop is measured from the M9 pins without a bump map.
- DRC covers the sign-off's draw of 58 of the die's 288 windows in the
  release 1.1 run; release 1.0's database was drawn 24 more times, about 210
  windows in all, and release 1.1's was not.
- In shift mode the views check compares the ungated registers only, since
  OpenSTA passes no clock edge through a gate whose test enable is held; the
  sign-off times the gated registers.
- The timing ECO's own timing reads the flow's SPEF with both corners in one
  session, and on the west stage's gate enable it read 6.6 ps more setup
  slack than the sign-off (run W of 2026-12-25-tree); its target carries 8 ps
  for that.

Four mutants survive the sign-off's draw (1, 18, 91 and 106) and have no
better test. Reading the RTL found none of them visible at the ports with
legal inputs. Mutant 1 changes the value that an interpolator holds outside
a pass, which no equalizer output reads at four taps, since step -1
interpolates the last tap of bit 0. Mutant 18 takes the register file's
output in cycles without a read, which the macro model holds unchanged. Mutant
91 changes the sample read address only in cycles without a read, and mutant
106 sets the prior buffer's read count in reset, which a pass start clears
before any prior is taken. No property runs stand behind these statements.

## Hand-off views

`make signoff` builds every view that chip integration receives, and `make
views` builds them again from a routed database. They land in
`build/itd/views` and are not committed. The integration notes
(`doc/integration.rst`) describe each file and how the block is placed,
powered, clocked, reset and tested.

| File | Contents |
|---|---|
| `itd.gds` | layout after the timing ECO (the SRAMs as empty cells) |
| `itd.lef` | abstract |
| `itd.v` | final netlist |
| `itd.spef` | parasitics of the routed block |
| `itd_ss.lib`, `itd_ff.lib` | timing models at SS and FF, with `itd_ss_min.lib` and `itd_ff_min.lib` for the early delays |
| `itd_func_ss.sdc`, `itd_func_ff.sdc`, `itd_shift_ss.sdc`, `itd_shift_ff.sdc` | plain SDC of each mode at each corner, the register arrivals written as numbers |
| `itd_scan_chains.tsv` | scan chain order |
| `itd_vt_mix.csv` | measured Vt mix of the placed standard cells |

## Tools

The project needs the machine's `signoff` command (the sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator 5, Icarus Verilog,
KLayout, Python 3 with NumPy, pytest (installed by `.ci/run`), GNU patch, and
for the ECO's edit list the z3 solver.

## Use

| Command | What it does |
|---|---|
| `make ci` | the CI (about 15 minutes): model tests, four-state check, bench, coverage and mutants, the patched copy's model tests and bench, flow to global placement with its checks, `signoff run --early` |
| `make cases` | writes the test cases from the reference model |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan and placement (ORFS, results in `build/itd`) |
| `make place-report check-floorplan layout-image` | placed timing by unit, the floorplan and scan targets, the picture |
| `make views` | hand-off views of the routed block in `build/itd/views` (listed under Hand-off views), then `make views-check` |
| `make views-check` | reads the views back in OpenSTA against the flow SDC and the flat block (about 2 minutes) |
| `make eco` | the timing ECO on the routed database (threshold swaps), with the GDS streamed again |
| `make signoff` | the flow from a clean build, the timing ECO, the views, the damping ECO and its views, the sign-off command for `itd` and `itd_eco1` and the project's own scripts on each database (four-state and scan shift simulations, Vt mix, floorplan check) |
| `make eco-src` | the patched copy of the RTL, model, testbench and case generator in `build/eco1/src`, with its cases |
| `make eco-test` | the patched copy's model tests and `signoff run signoff/itd_eco1.toml --only lock,design,bench` |
| `make eco1` | the damping ECO: synthesis of the patched RTL, the edit list written again and compared with `eco/itd_eco1_edits.tcl`, the ECO on the release 1.1 database with its GDS (`build/eco1`), its views, its DRC window list and its picture |
| `make eco-image eco-windows` | the ECO's picture with its cells and rerouted nets, and the DRC windows that hold them |
| `signoff run signoff/itd.toml --only faults` | the faults check alone (about 12 minutes, most of it two scan shift simulations) |
| `make clock-insertion` | clock insertion delay of the routed block from the clock ports to the register and SRAM clock pins, at SS and at FF (reports in `build/itd/reports`) |
| `make clock-leaves` | `clk` register arrival at SS by leaf driver (clock gate or buffer), on the global routes of the tree's database by default (`ITD_LEAVES_DB`, `ITD_LEAVES_PAR`, `ITD_LEAVES_SPEF`), with the spread over the register clock pins |
| `make hold-buffers` | hold buffers of the routed block by stage, endpoint class, clock skew at FF, port group and master |
| `make integration-figures` | the pin, supply, scan-chain and sign-off figures that the integration notes quote, from a routed database and its sign-off report |
| `signoff run signoff/itd.toml --only drc --seed N --out build/signoff/drc-N` | another draw of 58 DRC windows; `$PYTHON_EXE scripts/drc_windows.py build/signoff/itd build/signoff/drc-N ...` counts the distinct windows of several draws, and with `--need build/eco1/reports/asap7/itd/base/eco1_windows.txt` fails when a listed window was never drawn |

Each own script of `make signoff` has a fault in `signoff/itd.toml`, which
the faults check plants in its copy of the project and build: a reset
dropped from the prior beat counter (four-state check), an open scan input
in chain 3 (scan shift simulation), every LVT cell swapped to SLVT (Vt mix)
and the first sample memory turned to R0 (floorplan check). The patch and the
scripts in `tests/faults` change only that copy. `signoff/itd_eco1.toml` has
the same faults on the ECO's patched RTL and database, and a fifth for the
ECO's own check: a line dropped from the committed edit list, which `make
eco-edits` reports as differing from the list that the two syntheses give.

The test command of CI is `make ci`, called by `.ci/run`.
