2026-12-25-closure: the integral path, step -1 and the readout path
===================================================================

Review cases S1, S2 and F3 changed the RTL after the freeze (commit
644cbf3). The first rebuild of that change missed the tree's timing repair on
the loop filter stage, and the fix went to its causes in two steps: the RTL
of the readout stage (commits 9900101 and 2772611) and a placement region
for the timing loop (commit 77fe3a6). Every run below is ``make signoff`` on
a clean clone, eight threads, unless it says otherwise.

Model and bench
---------------

The model and the RTL changed together, and ``make cases`` wrote every case
again. ``make bench`` passed all runs bit-exact on each RTL commit below, and
the workload's pass takes 9,475 cycles (one more, for step -1). The three new
model tests fail on the previous model (``git show ba4f7bc:model/itd_model.py``
in a scratch tree)::

    AssertionError: seed 201: mean f -3.6 LSB from the offset
    AssertionError: FREQ_LAST -6
    assert 50 == 31        (z_0 without y(-1), case precursor)

A study on the model, with the clean channel of case ``clean`` (seeds 110 to
117, 144 windows, 0.1% offset, FREQ_INIT 0), gave the worst phase error in
UI and FREQ_LAST:

==================  ==========================  ==========================
Gains               new rule                    previous rule
==================  ==========================  ==========================
KP 4, KI 11         2.2 to 4.2 on 7 seeds,      not run
                    0.32 on one, 59 to 66
KP 3, KI 10         0.21 to 0.36 on 7 seeds,    2.2 to 7.2 on every seed,
                    1.21 on one, 63 to 66       -36 to -1
==================  ==========================  ==========================

At the reset gains the phase slips on most seeds before the integral term
has pulled ``f`` in, so the case runs at KP 3 and KI 10. The study's script
was not kept. It built each channel as ``model/gen_cases.py`` builds case
``clean``, with the seed and gains above.

The bench run ``cmd_phases`` makes 15 CMD writes whose data or strobes
change between the APB phases. Built against the previous register file
(``git show 644cbf3~1:rtl/itd_apb_regs.v`` in a scratch copy), it printed::

    BENCH FAIL at 68503.4 ns (cmd_phases): no interrupt within 6800 pclk cycles
    BENCH FAIL at 68523.5 ns (cmd_phases): STATUS shows busy 1 result 0, expected result 1
    BENCH FAIL at 68843.5 ns (cmd_phases): CMD 1 strobe 1111 in the setup phase, 2 strobe 1111 in the access phase: rejected

with 25 errors in all, BUSY set to the end. On the RTL of 644cbf3 it passes.

Run P (commit 644cbf3, stopped)
-------------------------------

The 31-bit integral shifter joined the search readout, the error select and
the proportional shifter in one cycle. Repair after the tree began far below
run N's start of -211 ps and did not converge::

       0* | ... |    +0.0% | -305.202 |   -79256.8 |   -12018.5 |     47 | u_frontend/u_loop/integral\[15\]$_DFF_P_/D
     720* | ... |    +0.0% |  -68.041 |   -66524.6 |    -2038.0 |     47 | u_frontend/u_loop/integral\[16\]$_DFF_P_/D

The run was stopped there. Commit 9900101 registers the integral error as it
is and shifts it in the frequency stage, and registers the product
``z_k d_(k-1)`` of the next readout, selected by the winner, so that the
readout subtracts from a register.

Run Q (commit 9900101)
----------------------

Repair after the tree began at -109.9 ps and ended at +0.0 ps, and repair at
global route went from -27.0 ps to +0.1 ps with no overflow. Detailed routing
went 14,975, 1,659, 1,047, 100, 16, 1, 1 and 0 violations. The flow's
extraction gave setup +15.1 ps at SS and hold +2.1 ps at FF, and the timing
ECO made one swap::

    [INFO FLW-0981] eco: before: setup +15.1 ps at slow, hold +2.1 ps at fast
    [INFO FLW-0982] eco: hold clkbuf_leaf_37_u_detector\/step_clk BUFx12_ASAP7_75t_R to BUFx12_ASAP7_75t_L, worst +3.3 ps

The whole sign-off run, with the outline goal in the lock, printed::

    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS itd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its worst setup at SS was +19.0 ps, on ``wdb_in_valid`` into the west
stage's clock gate, and hold +3.3 ps at FF. Run Q is kept as the fallback.
Its configuration had no faults yet, and its bench had no ``cmd_phases``.

At global route the worst path still ran from ``u_search/z_3[0]`` through
the negation of ``z_(k-1)`` and the candidate subtraction into
``u_loop/proportional[9]``, -17.8 ps with estimated wires, and its launch
clock arrived 665 ps against 502 ps at the capture register. The registers
of the search lay at x 98 to 146 um and y 8 to 92 um, with their clocks
from 578 to 722 ps, while the loop filter lay at x 58 to 68 um and y 83 to
97 um. Commit 2772611 registers the multiples of ``z_(k-1)`` a cycle ahead.

Run R (commit 2772611, stopped)
-------------------------------

Repair after the tree began at -137.2 ps, and repair at global route ended
at +0.2 ps with no overflow, so the readout change alone did not improve
the start of repair. Run R's placement was not measured. It was stopped at
detailed routing to free its threads for run S.

Region trial (run R's synthesis, commit 77fe3a6, four threads)
---------------------------------------------------------------

Placement from run R's synthesis with an inclusive region for
``u_frontend/u_loop`` in the front-end strip. The first attempt kept the
region through legalization and stopped::

    [INFO DPL-0035]  place6826
    [ERROR DPL-0036] Detailed placement failed.

because repair buffers on the loop's nets join no group and could not leave
a region 31 um tall. Released after global placement, the region gave:

========================  ===========  ===========
Stage                     Run R        Trial
========================  ===========  ===========
tree repair, start        -137.2 ps    -10.4 ps
tree repair, end          +0.0 ps      +10.5 ps
hold buffers, tree        4,410        3,828
global route repair       +0.2 ps      +0.8 ps
global route overflow     0            0
routing usage             17.5%        16.8%
========================  ===========  ===========

The CI's placed checks (``make ci-check``) passed on the trial's placed
database.

Run S (commit 2ccdc9b)
----------------------

The whole flow with the region, from a clean clone. Its tree repair and
global-route repair repeated the trial's figures exactly (-10.4 to +10.5 ps,
3,828 hold buffers, then -30.6 to +0.8 ps and 345 hold buffers, no
overflow). Detailed routing went 15,788, 1,800, 1,103, 19, 11, 11 and 0
violations. The flow's extraction met both checks with margin, and the
timing ECO had nothing to do::

    [INFO FLW-0981] eco: before: setup +22.3 ps at slow, hold +7.2 ps at fast
    [INFO FLW-0981] eco: after 0 swaps: setup +22.3 ps at slow, hold +7.2 ps at fast

``make views`` then stopped on its own check. Every ``clk`` port group at FF
in ``func`` read 1.12 to 1.15 ps apart between the flow SDC and the hand-off
SDC::

    FAIL sdc func ff smp_in setup: flow 342.67, hand-off 341.52

The check had timed the flow SDC in OpenSTA alone. There the sign-off's SDC
helper finds no database, so the six SRAM clock pins join the mean register
arrival, and the register nearest the mean moved by 1.1 ps. The flow and its
views take the mean without them. Timed in openroad from ``6_final.odb``, as
the flow times it, the flow SDC gave 341.53 ps, and the check passed on run
S's views with every group within 0.01 ps (commit 4fdfa52). The rest of the
``make signoff`` recipe (``make views``, the whole sign-off run and the four
own scripts) was then run by hand on run S's database at commit 4fdfa52,
whose flow inputs equal those of 2ccdc9b.

The whole sign-off run on run S's database printed::

    PASS  slack        36 of 36 items passed, 123 s
    PASS  faults       4 of 4 items passed, 697 s
    FAIL  record       20 of 21 items passed, 0 s
            fail wire_length_um: 3.2349e+05, recorded as 3.3719e+05 (within 6.74e+03)
    SIGNOFF FAIL itd (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

The region shortened the wiring by 4.1%, beyond the record's 2%, so
``runs/signoff.csv`` was written again from run S with ``signoff run
--record`` (every check but ``faults``, which records no figure). The own
scripts passed on the same database::

    XCHECK PASS
    SCAN PASS: 8 chains, longest 1258 flops, 11622 bits checked
    vt mix: 54209 cells, RVT 67.1%, LVT 10.8%, SLVT 22.1%, other 0
    [INFO FLW-0951] floorplan check: targets met on build/itd/results/asap7/itd/base/6_final.odb

==============================  ==========  ==========  ==========
Figure (sign-off)               Run N       Run Q       Run S
==============================  ==========  ==========  ==========
setup, func, SS                 +4.1 ps     +19.0 ps    +22.3 ps
worst setup path, func, SS      readout     wdb_in      readout
                                into loop   into west   into loop
                                filter      gate        filter
hold, FF                        +3.3 ps     +3.3 ps     +7.2 ps
ECO swaps                       12          1           0
hold buffers, tree / route      3,930/458   4,120/383   3,828/345
placed instances                55,017      54,758      54,347
cell area                       7,878.4     7,877.8     7,837.5
wire length                     337,194 um  338,085 um  323,492 um
IR drop VDD / VSS               1.17/1.21%  1.17/1.21%  1.17/1.31%
power at the workload, SS       46.2 mW     45.9 mW     46.0 mW
Vt mix SLVT / RVT               22.6/65.6%  21.7/66.9%  22.1/67.1%
==============================  ==========  ==========  ==========

With the new record committed (commit 5b5dc62), the whole sign-off run on
run S's database printed::

    PASS  faults       4 of 4 items passed, 660 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS itd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``.ci/run`` on a clean clone of commit 5b5dc62 passed in 836 s.
