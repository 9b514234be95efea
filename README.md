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

The picture is the routed database of run K of 2026-12-24-first-pass (flow
of commit ffc4de1 with a 30% slew margin, frozen RTL of commit 5e600eb,
`EQ_TAPS` 4), without the power grid. `doc/images/itd_placed.png` is the
placed database of run G of 2026-12-24-regfile.

## Status

The block is **not signed off**. The RTL is frozen at commit 5e600eb and the
outline is fixed from its synthesis (die 238.14 x 119.07 um, core
235.98 x 116.91 um). Run K is routed clean, and the whole sign-off run on it
failed only `clocks`: one `pclk` clock pin at 62.2 ps against 60 ps at TT,
in both modes. Those two items stand in `signoff/pending`, so the verdict
with the list is SIGNOFF OPEN; the run itself printed SIGNOFF FAIL, since
the list was written after it. Run K's slew margin is committed in
`flow/config.mk` after the run, and `make signoff` has not yet rebuilt it
from the committed files. Every figure below comes from sign-off run K
unless its row names another.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at SS / TT / FF, func (sign-off) | >= 0 | +7.0 / +171.5 / +253.0 ps | 2026-12-24-first-pass, run K |
| Setup at SS / TT / FF, shift (sign-off) | >= 0 | +939.5 / +1,019.8 / +1,064.2 ps | 2026-12-24-first-pass, run K |
| Hold at SS / TT / FF, both modes (sign-off) | >= 0 | +24.8 / +14.8 / +8.4 ps | 2026-12-24-first-pass, run K |
| Slew (sign-off `electrical`) | <= 0.2 ns | met (50 pins over at SS in run J) | 2026-12-24-first-pass, run K |
| Clock-pin slew (sign-off `clocks`) | <= 60 ps | **1 of 8,957 pins at 62.2 ps at TT** | 2026-12-24-first-pass, run K |
| Skew at port registers, clk, SS | <= 58.8 ps | 32.9 ps | 2026-12-24-first-pass, run K |
| Detailed routing | no violation | 0 | 2026-12-24-first-pass, run K |
| DRC (kit deck, sampled windows) | 0 | 0 on 58 of 288 windows | 2026-12-24-first-pass, run K |
| LVS (traced, no kit deck) | clean | 0 shorts, 0 of 55,569 nets open | 2026-12-24-first-pass, run K |
| Static IR drop at SS | <= 2% per rail | VDD 1.17%, VSS 1.21% (from the M9 pins, no bump map) | 2026-12-24-first-pass, run K |
| Placed instances | about 47,000 cells | 55,032 with tree, repair and taps (46,950 synthesized) | 2026-12-24-first-pass, run K |
| Utilization | 54% at start | 60.5% placed, 53.9% start | 2026-12-24-first-pass, run K |
| Load cycles | <= 2,800 | 2,390 | bench `workload` |
| Pass cycles | <= 9,600 | 9,474 | bench `workload` |
| Four instances at two passes | >= 1,400 Mb/s | 1,468 Mb/s | bench `workload` |
| Timing-loop latency | <= 12 cycles | 12 (bit-exact with the model) | bench, all runs |
| First-pass lock at working noise (review R1) | held | 8 of 8 seeds (slicer 4 of 8) | model tests, 2026-12-24-taps |
| Coverage (lines, branches) | >= 90% each | 100%, 99.7% | 2026-12-24-first-pass, run K |
| Mutants (all, control) | >= 26 of 30, >= 14 of 20 | 28 of 30, 18 of 20 | 2026-12-24-first-pass, run K |
| Vt mix (SLVT <= 28%, RVT >= 35%) | both | SLVT 22.6%, RVT 65.6% of 54,894 cells (own script, routed) | 2026-12-24-first-pass, run K |
| Scan shift simulation of the final netlist | every chain flushes | 8 chains, 11,555 bits (own script) | 2026-12-24-first-pass, run K |
| Sign-off (`signoff run signoff/itd.toml`) | SIGNOFF PASS | FAIL on `clocks` only (27 checks passed), OPEN with the pending list | 2026-12-24-first-pass, run K |

Figures come from the runs named in `runs/`, each on the commit that its
record gives. Timing figures before detailed routing are the flow's own,
on estimated parasitics, and the SRAM figures rest on typical-only models.

## Closed and open

Closed: specification, reference model and generated cases, RTL of every
unit with the first-pass search of review case R1, RTL freeze and the
outline, macro models, floorplan with every macro's M4 pins on M4 tracks,
pins, power grid, scan swap and stitching, clock tree with the macro and
pass-through stage clocks set against the register mean, constraints for
`func` and `shift`, placement, global and detailed routing, GDS, the
hand-off views (`make views`), coverage in CI, `signoff run --early` on the
placed database, and a whole sign-off run with the project's own scripts
(2026-12-24-first-pass).

Open: the clock-pin slew of one `pclk` register at TT (the
`signoff/pending` rows), a rebuild of run K from the committed
configuration, the thin margins (setup 7.0 ps at SS, hold 8.4 ps at FF),
IR drop measured from the M9 pins rather than from a bump map (the flow's
own analysis, without the workload's activity, printed 2.41% on VDD), DRC
judged on sampled windows only, and the open rows of the design review
table in `doc/`.

Four mutants survive the sign-off's draw (13, 18, 90 and 105 of
2026-12-24-first-pass) and have no better test. Reading the RTL, and
property runs that are not in the repository, found none of them visible at
the ports: 13 differs only for command code 0, which the register file
rejects unless `apb_pwdata` changes between the setup and access phases
(not allowed by APB4), 18 and 90 only while the macro ignores the changed
pin, and 105 only before a pass start clears the prior buffer. The same
reading found a weakness: a master that does change `apb_pwdata` to 0
between the two phases gets a command that starts neither a load nor a
pass, and `busy` then stays high until `rst_n`.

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
| `make views` | hand-off views of the routed block (netlist, abstract, SPEF, SDC, Liberty at SS and FF) in `build/itd/views` |
| `make signoff` | the flow from a clean build, the views, the sign-off command and the project's own scripts (four-state and scan shift simulations, Vt mix, floorplan check) |

The test command of CI is `make ci`, called by `.ci/run`.
