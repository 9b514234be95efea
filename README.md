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

The picture is the routed database of run N of 2026-12-24-signoff
(`make signoff` of commit 705eb17 from a clean checkout, the timing ECO
included), without the power grid. `doc/images/itd_placed.png` is the placed
database of run G of 2026-12-24-regfile.

## Status

The block is **signed off**. `make signoff` of commit 705eb17 from a clean
checkout (run N) rebuilt it from synthesis through the timing ECO, and the
whole sign-off run printed SIGNOFF PASS (29 checks passed, 5 not
applicable, the lock compared). The project's own scripts passed on the same
database. Later commits change documents and the hand-off views, which are
written after the flow, and `make signoff` has not been run on them. The RTL
is frozen at commit 5e600eb and the outline is fixed from its synthesis (die
238.14 x 119.07 um, core 235.98 x 116.91 um). Every figure below comes from
sign-off run N unless its row names another.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at SS / TT / FF, func (sign-off) | >= 0 | +4.1 / +174.0 / +253.0 ps | 2026-12-24-signoff, run N |
| Setup at SS / TT / FF, shift (sign-off) | >= 0 | +933.7 / +1,016.2 / +1,060.0 ps | 2026-12-24-signoff, run N |
| Hold at SS / TT / FF, both modes (sign-off) | >= 0 | +35.2 / +21.4 / +3.3 ps | 2026-12-24-signoff, run N |
| Slew, capacitance, fanout (sign-off `electrical`) | <= 0.2 ns | met | 2026-12-24-signoff, run N |
| Clock-pin slew at TT (sign-off `clocks`) | <= 60 ps | 38.5 ps | 2026-12-24-signoff, run N |
| Skew at port registers, clk, SS | <= 58.8 ps | 22.8 ps | 2026-12-24-signoff, run N |
| Detailed routing | no violation | 0 | 2026-12-24-signoff, run N |
| DRC (kit deck, sampled windows) | 0 | 0 | 2026-12-24-signoff, run N |
| LVS (traced, no kit deck) | clean | 0 shorts, 0 of 55,554 nets open | 2026-12-24-signoff, run N |
| Static IR drop at SS | <= 2% per rail | VDD 1.17%, VSS 1.21% (from the M9 pins, no bump map) | 2026-12-24-signoff, run N |
| Placed instances | about 47,000 cells | 55,017 with tree, repair and taps (46,950 synthesized) | 2026-12-24-signoff, run N |
| Utilization | 54% at start | 60.5% placed, 53.9% start | 2026-12-24-signoff, run N |
| Load cycles | <= 2,800 | 2,390 | bench `workload` |
| Pass cycles | <= 9,600 | 9,474 | bench `workload` |
| Four instances at two passes | >= 1,400 Mb/s | 1,468 Mb/s | bench `workload` |
| Timing-loop latency | <= 12 cycles | 12 (bit-exact with the model) | bench, all runs |
| First-pass lock at working noise (review R1) | held | 8 of 8 seeds (slicer 4 of 8) | model tests, 2026-12-24-taps |
| Coverage (lines, branches) | >= 90% each | 100%, 99.7% | 2026-12-24-signoff, run N |
| Mutants (all, control) | >= 26 of 30, >= 14 of 20 | 28 of 30, 18 of 20 | 2026-12-24-signoff, run N |
| Vt mix (SLVT <= 28%, RVT >= 35%) | both | SLVT 22.6%, RVT 65.6% of 54,879 cells (own script, routed) | 2026-12-24-signoff, run N |
| Scan shift simulation of the final netlist | every chain flushes | 8 chains, 11,555 bits (own script) | 2026-12-24-signoff, run N |
| Four-state simulation after reset | no unknown control output | XCHECK PASS (own script) | 2026-12-24-signoff, run N |
| Sign-off (`signoff run signoff/itd.toml`) | SIGNOFF PASS | SIGNOFF PASS | 2026-12-24-signoff, run N |
| Hand-off SDC against the flow SDC, worst slack of every port group, both modes, SS and FF | within 1 ps | within 0.55 ps | 2026-12-25-views, run N database |
| Timing models against the flat block, every port group, func, SS and FF | at most 2 ps optimistic | 0.00 ps | 2026-12-25-views, run N database |

Figures come from the runs named in `runs/`, each on the commits that its
record gives. The SRAM figures rest on typical-only models, and power and IR
drop are estimates for that reason.

## Closed and open

Closed: specification, reference model and generated cases, RTL of every
unit with the first-pass search of review case R1, RTL freeze and the
outline, macro models, floorplan with every macro's M4 pins on M4 tracks,
pins, power grid, scan swap and stitching, clock tree with the macro and
pass-through stage clocks set against the register mean and the clock-pin
slew held with margin, constraints for `func` and `shift`, placement, global
and detailed routing, the timing ECO (`make eco`), GDS, the hand-off views
(`make views`), coverage in CI, `signoff run --early` on the placed
database, and `make signoff` from a clean checkout with SIGNOFF PASS and
every project script passing (2026-12-24-signoff, run N). `signoff run
--release` passed on the same database built as run L-eco.

Open: the thin margins left by the ECO (setup 4.1 ps at SS, hold 3.3 ps at
FF, each over the ECO's 3 ps target), IR drop measured from the M9 pins
rather than from a bump map (the flow's own analysis, without the
workload's activity, printed 2.41% on VDD in run K), DRC judged on the
tool's sampled windows only, a whole sign-off run with the faults of the own
scripts (so far run in the faults check alone, on the database of run N), and
the open rows of the design review table in `doc/`. In shift mode OpenSTA
does not time the registers behind clock gates whose SE is held at 1, so the
views check compares only the input arrivals of the scan inputs there.

Four mutants survive the sign-off's draw (13, 18, 90 and 105) and have no
better test. Reading the RTL, and property runs that are not in the
repository, found none of them visible at the ports: 13 differs only for
command code 0, which the register file rejects unless `apb_pwdata` changes
between the setup and access phases (not allowed by APB4), 18 and 90 only
while the macro ignores the changed pin, and 105 only before a pass start
clears the prior buffer. The same reading found a weakness, now stated in
the interface: a master that does change `apb_pwdata` to 0 between the two
phases gets a command that starts neither a load nor a pass, and `busy` then
stays high until `rst_n`.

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
| `make views` | hand-off views of the routed block (netlist, abstract, SPEF, SDC of each mode at SS and FF, Liberty at SS and FF with their early delays) in `build/itd/views`, then `make views-check` |
| `make views-check` | reads the views back in OpenSTA against the flow SDC and the flat block (about 2 minutes) |
| `make eco` | the timing ECO on the routed database (threshold swaps), with the GDS streamed again |
| `make signoff` | the flow from a clean build, the timing ECO, the views, the sign-off command and the project's own scripts (four-state and scan shift simulations, Vt mix, floorplan check) |
| `signoff run signoff/itd.toml --only faults` | the faults check alone (about 12 minutes, most of it two scan shift simulations) |
| `make clock-insertion` | clock insertion delay of the routed block from the clock ports to the register and SRAM clock pins, at SS and at FF (reports in `build/itd/reports`) |
| `make hold-buffers` | hold buffers of the routed block by stage, endpoint class, clock skew at FF and master |

Each own script of `make signoff` has a fault in `signoff/itd.toml`, which
the faults check plants in its copy of the project and build: a reset
dropped from the prior beat counter (four-state check), an open scan input
in chain 3 (scan shift simulation), every LVT cell swapped to SLVT (Vt mix)
and the first sample memory turned to R0 (floorplan check). The patch and the
scripts in `tests/faults` change only that copy.

The test command of CI is `make ci`, called by `.ci/run`.
