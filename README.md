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

The picture is the routed database of run S of 2026-12-25-closure (`make
signoff` of commit 2ccdc9b from a clean checkout), without the power grid.
`doc/images/itd_placed.png` is the placed database of run G of
2026-12-24-regfile.

## Status

The block is **signed off** from run S, whose last whole sign-off run is
named below. The RTL was frozen
at commit 5e600eb and changed after the freeze for review cases S1, S2 and F3
and for the readout path that S1 lengthened (commits 644cbf3, 9900101 and
2772611). The outline stays as frozen (die 238.14 x 119.07 um, core
235.98 x 116.91 um), and the locked limits hold it as a goal. `make signoff`
of commit 2ccdc9b on a clean clone (run S) rebuilt the block, and its flow
met setup and hold before the timing ECO, which swapped nothing. Its views
check then stopped on a fault of the check itself, fixed in commit 4fdfa52,
and the rest of the recipe ran by hand on run S's database at that commit,
whose flow inputs are those of 2ccdc9b. The whole sign-off run passed every
check but `record`, because the wire length fell 4.1% with the placement
region, and `runs/signoff.csv` was written again with `--record` from run S.
The last whole sign-off run, on run S's database at commit 5b5dc62, printed
SIGNOFF PASS (30 checks passed, the faults and the record among them, 4 not
applicable, the lock compared).
Every figure below comes from run S unless its row names another.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at SS / TT / FF, func (sign-off) | >= 0 | +22.3 / +189.1 / +264.2 ps | 2026-12-25-closure, run S |
| Setup at SS / TT / FF, shift (sign-off) | >= 0 | +940.4 / +1,020.3 / +1,060.4 ps | 2026-12-25-closure, run S |
| Hold at SS / TT / FF, both modes (sign-off) | >= 0 | +31.8 / +19.5 / +7.2 ps | 2026-12-25-closure, run S |
| TNS, every mode and corner | 0 | 0 | 2026-12-25-closure, run S |
| Slew, capacitance, fanout (sign-off `electrical`) | <= 0.2 ns | met | 2026-12-25-closure, run S |
| Clock-pin slew at TT (sign-off `clocks`) | <= 60 ps | 38.0 ps | 2026-12-25-closure, run S |
| Skew at port registers, clk, SS | <= 58.8 ps | 44.0 ps | 2026-12-25-closure, run S |
| Detailed routing | no violation | 0 | 2026-12-25-closure, run S |
| DRC (kit deck, sampled windows) | 0 | 0 | 2026-12-25-closure, run S |
| LVS (traced, no kit deck) | clean | 0 shorts, 0 of 54,909 nets open | 2026-12-25-closure, run S |
| Static IR drop at SS | <= 2% per rail | VDD 1.17%, VSS 1.31% (from the M9 pins, no bump map) | 2026-12-25-closure, run S |
| Power at the workload, SS | estimate | 46.0 mW | 2026-12-25-closure, run S |
| Die area (outline goal of the limits) | 28,354 to 28,357 um2 | 28,355 um2 | 2026-12-25-closure, run S |
| Placed instances | about 47,000 cells | 54,347 with tree, repair and taps (47,433 synthesized) | 2026-12-25-closure, run S |
| Utilization | 54% at start | 60.3% placed | 2026-12-25-closure, run S |
| Load cycles | <= 2,800 | 2,390 | bench `workload` |
| Pass cycles | <= 9,600 | 9,475 | bench `workload` |
| Four instances at two passes | >= 1,400 Mb/s | 1,468 Mb/s | bench `workload` |
| Timing-loop latency | <= 12 cycles | 12 (bit-exact with the model) | bench, all runs |
| First-pass lock at working noise (review R1) | held | 8 of 8 seeds (slicer 4 of 8) | model tests |
| Frequency pull-in, clean channel at 0.1% from FREQ_INIT 0 (review S1) | FREQ_LAST near 65.5 | 65 | model tests, bench `short` (case `clean`) |
| Coverage (lines, branches) | >= 90% each | 100%, 99.8% | 2026-12-25-closure, run S |
| Mutants (all, control) | >= 26 of 30, >= 14 of 20 | 28 of 30, 18 of 20 | 2026-12-25-closure, run S |
| Vt mix (SLVT <= 28%, RVT >= 35%) | both | SLVT 22.1%, RVT 67.1% of 54,209 cells (own script, routed) | 2026-12-25-closure, run S |
| Scan shift simulation of the final netlist | every chain flushes | 8 chains, 11,622 bits (own script) | 2026-12-25-closure, run S |
| Four-state simulation after reset | no unknown control output | XCHECK PASS (own script) | 2026-12-25-closure, run S |
| Faults planted for the own scripts | each script fails | 4 of 4 caught (sign-off `faults`) | 2026-12-25-closure, run S |
| Hand-off SDC against the flow SDC, worst slack of every port group, both modes, SS and FF | within 1 ps | within 0.01 ps | 2026-12-25-closure, run S |
| Timing models against the flat block, every port group, func, SS and FF | at most 2 ps optimistic | 0.00 ps | 2026-12-25-closure, run S |
| Sign-off (`signoff run signoff/itd.toml`) | SIGNOFF PASS | SIGNOFF PASS | 2026-12-25-closure, run S at 5b5dc62 |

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
the hand-off views with their read-back check (`make views`), a fault for
each own script of `make signoff`, coverage in CI, `signoff run --early` on
the placed database, and `make signoff` from a clean checkout with the
sign-off and every project script passing (run S).

Open:

- IR drop is measured from the M9 pins rather than from a bump map. The
  flow's own analysis, without the workload's activity, printed 2.41% on VDD
  in run K of 2026-12-24-first-pass.
- DRC is judged on the sign-off's sampled windows only.
- The clock pins of the register file `u_detector/u_sm_mem` arrive 13 ps
  ahead of the register mean at SS in run S, against the 60 ps that the
  specification plans, and 182 hold buffers stand at its inputs. The SRAM
  figures are estimates.
- In shift mode OpenSTA does not time the registers behind clock gates whose
  SE is held at 1, so the views check compares only the input arrivals of
  the scan inputs there.
- The open rows of the design review table in `doc/`.
- Release 1.0 (integration notes from the release run, `signoff run
  --release`) has not been made. `doc/integration.rst` carries the figures
  of run Q of 2026-12-25-closure (commit 9900101, SIGNOFF PASS), which run S
  supersedes.

Four mutants survive the sign-off's draw (1, 18, 91 and 106) and have no
better test. Reading the RTL found none of them visible at the ports with
legal inputs. Mutant 1 changes the value that an interpolator holds outside
a pass, which no equalizer output reads at four taps, since step -1
interpolates the last tap of bit 0. Mutant 18 takes the register file's
output in cycles without a read, which the macro model holds unchanged. Mutant
91 changes the sample read address only in cycles without a read, and mutant
106 sets the prior buffer's read count in reset, which a pass start clears
before any prior is taken. No property runs stand behind these statements.

## Tools

The project needs the machine's `signoff` command (the sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator 5, Icarus Verilog,
KLayout, Python 3 with NumPy, and pytest (installed by `.ci/run`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the CI (about 14 minutes): model tests, four-state check, bench, coverage and mutants, flow to global placement with its checks, `signoff run --early` |
| `make cases` | writes the test cases from the reference model |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan and placement (ORFS, results in `build/itd`) |
| `make place-report check-floorplan layout-image` | placed timing by unit, the floorplan and scan targets, the picture |
| `make views` | hand-off views of the routed block (netlist, abstract, SPEF, SDC of each mode at SS and FF, Liberty at SS and FF with their early delays) in `build/itd/views`, then `make views-check` |
| `make views-check` | reads the views back in OpenSTA against the flow SDC and the flat block (about 2 minutes) |
| `make eco` | the timing ECO on the routed database (threshold swaps), with the GDS streamed again |
| `make signoff` | the flow from a clean build, the timing ECO, the views, the sign-off command and the project's own scripts (four-state and scan shift simulations, Vt mix, floorplan check) |
| `signoff run signoff/itd.toml --only faults` | the faults check alone (about 12 minutes, most of it two scan shift simulations) |
| `make clock-insertion` | clock insertion delay of the routed block from the clock ports to the register and SRAM clock pins, at SS and at FF (reports in `build/itd/reports`) |
| `make hold-buffers` | hold buffers of the routed block by stage, endpoint class, clock skew at FF and master |
| `make integration-figures` | the pin, supply, scan-chain and sign-off figures that the integration notes quote, from a routed database and its sign-off report |

Each own script of `make signoff` has a fault in `signoff/itd.toml`, which
the faults check plants in its copy of the project and build: a reset
dropped from the prior beat counter (four-state check), an open scan input
in chain 3 (scan shift simulation), every LVT cell swapped to SLVT (Vt mix)
and the first sample memory turned to R0 (floorplan check). The patch and the
scripts in `tests/faults` change only that copy.

The test command of CI is `make ci`, called by `.ci/run`.
