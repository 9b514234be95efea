# Chegutu-ITD

Chegutu-ITD is the iterative timing-recovery detector of a two-reader (TDMR)
hard-disk read channel. It buffers both readers' 6-bit samples for one LDPC
codeword of 9,216 bits and runs detection passes with the decoder beside it:
a 4-tap, 32-phase interpolator under a second-order timing loop, a 2-D
equalizer to the target 1 + 2D + 2D^2 + D^3, and a sliding-window max-log
forward-backward detector over an 8-state trellis that streams extrinsic
LLRs back to the decoder. It is one flat ASAP7 hard macro at 850 MHz with
five SRAM macros. The design is given in the Chegutu-ITD specification and
its ports and registers in the Chegutu-ITD interface, both in `doc/`.

![routed layout](doc/images/itd_routed.png)

The picture is the routed database of the release run of
2026-12-25-release (`make signoff` of commit 1c19483 from a clean checkout),
without the power grid.
`doc/images/itd_placed.png` is the placed database of run G of
2026-12-24-regfile.

## Status

This is **release 1.0**, and the block is **signed off**. `make signoff` of
commit 1c19483 on a clean clone (the release run of 2026-12-25-release, 88
minutes on eight threads) rebuilt the block from synthesis, ran the timing
ECO, built and checked the hand-off views, and printed SIGNOFF PASS (30
checks passed, the faults and the record among them, 4 not applicable, the
lock compared). Every project script passed, and `signoff run --release` on
the same database, at commit 6d10d6f (which adds only `signoff/pending`),
printed SIGNOFF PASS as well. The RTL was frozen at commit 5e600eb and
changed after the freeze for review cases S1, S2 and F3 and for the readout
path that S1 lengthened (commits 644cbf3, 9900101 and 2772611). The outline
stays as frozen (die 238.14 x 119.07 um, core 235.98 x 116.91 um), and the
locked limits hold it as a goal. The release run reproduced run S of
2026-12-25-closure (commit 2ccdc9b) figure for figure, since no flow input
changed between them. Every figure below comes from the release run unless
its row names another.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at SS / TT / FF, func (sign-off) | >= 0 | +22.3 / +189.1 / +264.2 ps | release run |
| Setup at SS / TT / FF, shift (sign-off) | >= 0 | +940.4 / +1,020.3 / +1,060.4 ps | release run |
| Hold at SS / TT / FF, both modes (sign-off) | >= 0 | +31.8 / +19.5 / +7.2 ps | release run |
| TNS, every mode and corner | 0 | 0 | release run |
| Slew, capacitance, fanout (sign-off `electrical`) | <= 0.2 ns | met | release run |
| Clock-pin slew at TT (sign-off `clocks`) | <= 60 ps | 38.0 ps | release run |
| Skew at port registers, clk, SS | <= 58.8 ps | 44.0 ps | release run |
| Detailed routing | no violation | 0 | release run |
| DRC (kit deck, sampled windows) | 0 | 0 | release run |
| LVS (traced, no kit deck) | clean | 0 shorts, 0 of 54,909 nets open | release run |
| Static IR drop at SS | <= 2% per rail | VDD 1.17%, VSS 1.31% (from the M9 pins, no bump map) | release run |
| Power at the workload, SS | estimate | 46.0 mW | release run |
| Die area (outline goal of the limits) | 28,354 to 28,357 um2 | 28,355 um2 | release run |
| Placed instances | about 47,000 cells | 54,347 with tree, repair and taps (47,433 synthesized) | release run |
| Utilization | 54% at start | 60.3% placed | release run |
| Load cycles | <= 2,800 | 2,390 | bench `workload` |
| Pass cycles | <= 9,600 | 9,475 | bench `workload` |
| Four instances at two passes | >= 1,400 Mb/s | 1,468 Mb/s | bench `workload` |
| Timing-loop latency | <= 12 cycles | 12 (bit-exact with the model) | bench, all runs |
| First-pass lock at working noise (review R1) | held | 8 of 8 seeds (slicer 4 of 8) | model tests |
| Frequency pull-in, clean channel at 0.1% from FREQ_INIT 0 (review S1) | FREQ_LAST near 65.5 | 65 | model tests, bench `short` (case `clean`) |
| Coverage (lines, branches) | >= 90% each | 100%, 99.8% | release run |
| Mutants (all, control) | >= 26 of 30, >= 14 of 20 | 28 of 30, 18 of 20 | release run |
| Vt mix (SLVT <= 28%, RVT >= 35%) | both | SLVT 22.1%, RVT 67.1% of 54,209 cells (own script, routed) | release run |
| Scan shift simulation of the final netlist | every chain flushes | 8 chains, 11,622 bits (own script) | release run |
| Four-state simulation after reset | no unknown control output | XCHECK PASS (own script) | release run |
| Faults planted for the own scripts | each script fails | 4 of 4 caught (sign-off `faults`) | release run |
| Hand-off SDC against the flow SDC, worst slack of every port group, both modes, SS and FF | within 1 ps | within 0.01 ps | release run |
| Timing models against the flat block, every port group, func, SS and FF | at most 2 ps optimistic | 0.00 ps | release run |
| Sign-off (`signoff run signoff/itd.toml`), and with `--release` | SIGNOFF PASS | SIGNOFF PASS, both | release run |

Figures come from the runs named in `runs/`, each on the commits that its
record gives. The SRAM figures rest on typical-only models, and power and IR
drop are estimates for that reason.

## Closed and open

Closed: specification, reference model and generated cases, RTL of every
unit with the first-pass search of review case R1 and the fixes of review
cases S1, S2 and F3, the outline and its goal in the limits, macro models,
floorplan with every macro's M4 pins on M4 tracks and a placement region for
the timing loop, pins, power grid, scan swap and stitching, clock tree with
the macro and pass-through stage clocks set against the register mean and
the clock-pin slew held with margin, constraints for `func` and `shift`,
placement, global and detailed routing, the timing ECO (`make eco`), GDS,
the hand-off views with their read-back check (`make views`), the
integration notes (`doc/integration.rst`, from the release run), a fault
for each own script of `make signoff`, coverage in CI, `signoff run --early`
on the placed database, and release 1.0 from `make signoff` of a clean
checkout with the sign-off, `--release` and every project script passing.

Open:

- The locked setting `cells` is 94,000, twice the estimate of about 47,000
  placed cells in the requirements. It stands in `signoff/pending` as a row
  of the project's own. The design lies within the size check's bound at
  either figure (44,596 logic cells as the check counts them).
- IR drop is measured from the M9 pins rather than from a bump map. The
  flow's own analysis, without the workload's activity, printed 2.41% on VDD
  in run K of 2026-12-24-first-pass.
- DRC is judged on sampled windows only. 24 more draws of the sign-off's
  DRC on the release database (`--seed` 11 to 38, four seeds left out) found
  no violation, and with the default draw they covered about 210 of the
  die's 288 windows (`scripts/drc_windows.py`). Of the 78 windows never
  drawn, 60 lie mostly over the SRAMs, whose layout the GDS does not hold,
  and 18 at the die's corners and east edge.
- The clock pins of the register file `u_detector/u_sm_mem` arrive 13 ps
  ahead of the register mean at SS, against the 60 ps that the
  specification plans, and 182 hold buffers stand at its inputs. The
  register file sits at the east end of the detector, and the best tree
  net within the 80 um reach of its clock buffers (`clknet_1_1_0_clk_regs`)
  gave its pins 445 and 450 ps at the tree step against a target of 412 ps
  (`FLW-0931` in `4_1_cts.log` of the release run). A larger advance needs a
  buffer chain of its own from the trunk, which the flow does not build. The
  SRAM figures are estimates.
- In shift mode OpenSTA passes no clock edge through a clock gate whose SE
  is held at 1, so the views check compares the shift-mode slack of the
  ungated registers only. The sign-off times the gated ones.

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
KLayout, Python 3 with NumPy, and pytest (installed by `.ci/run`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the CI (about 12 minutes): model tests, four-state check, bench, coverage and mutants, flow to global placement with its checks, `signoff run --early` |
| `make cases` | writes the test cases from the reference model |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan and placement (ORFS, results in `build/itd`) |
| `make place-report check-floorplan layout-image` | placed timing by unit, the floorplan and scan targets, the picture |
| `make views` | hand-off views of the routed block in `build/itd/views` (listed under Hand-off views), then `make views-check` |
| `make views-check` | reads the views back in OpenSTA against the flow SDC and the flat block (about 2 minutes) |
| `make eco` | the timing ECO on the routed database (threshold swaps), with the GDS streamed again |
| `make signoff` | the flow from a clean build, the timing ECO, the views, the sign-off command and the project's own scripts (four-state and scan shift simulations, Vt mix, floorplan check) |
| `signoff run signoff/itd.toml --only faults` | the faults check alone (about 12 minutes, most of it two scan shift simulations) |
| `make clock-insertion` | clock insertion delay of the routed block from the clock ports to the register and SRAM clock pins, at SS and at FF (reports in `build/itd/reports`) |
| `make hold-buffers` | hold buffers of the routed block by stage, endpoint class, clock skew at FF and master |
| `make integration-figures` | the pin, supply, scan-chain and sign-off figures that the integration notes quote, from a routed database and its sign-off report |
| `signoff run signoff/itd.toml --only drc --seed N --out build/signoff/drc-N` | another draw of 58 DRC windows; `$PYTHON_EXE scripts/drc_windows.py build/signoff/itd build/signoff/drc-N ...` counts the distinct windows of several draws |

Each own script of `make signoff` has a fault in `signoff/itd.toml`, which
the faults check plants in its copy of the project and build: a reset
dropped from the prior beat counter (four-state check), an open scan input
in chain 3 (scan shift simulation), every LVT cell swapped to SLVT (Vt mix)
and the first sample memory turned to R0 (floorplan check). The patch and the
scripts in `tests/faults` change only that copy.

The test command of CI is `make ci`, called by `.ci/run`.
