2026-12-25-release: release 1.0
===============================

The release run is ``make signoff`` of commit 1c19483 on a clean clone, with
an empty ``HOME``, eight threads. Its flow inputs are those of run S of
2026-12-25-closure (commit 2ccdc9b). The commits between them changed the
views check, the documents and the ``views`` target, which now also puts the
GDS and the scan chain order into the views folder. The run rebuilt the
block from synthesis and gave the same figures as run S throughout. The
global and detailed routing logs differ from run S's only in paths and
times, the ECO again swapped no cell, the views check tables are equal line
for line, and the routed picture is the same file.

==========================  ===========  ==========================================
Step                        Wall time    Result
==========================  ===========  ==========================================
synthesis to routed GDS     55 min       detailed routing 33 min, 0 violations
timing ECO                  1 min        0 swaps, setup +22.3 ps SS, hold +7.2 ps FF
``make views``              9 min        views check PASS
``signoff run``             16 min       SIGNOFF PASS
own scripts                 8 min        XCHECK PASS, SCAN PASS, Vt mix, floorplan
whole ``make signoff``      88 min       exit 0, 20.4 GB peak
==========================  ===========  ==========================================

The sign-off printed::

    PASS  faults       4 of 4 items passed, 582 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS itd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and the project's scripts::

    XCHECK PASS
    SCAN PASS: 8 chains, longest 1258 flops, 11622 bits checked
    vt mix: 54209 cells, RVT 67.1%, LVT 10.8%, SLVT 22.1%, other 0
    [INFO FLW-0951] floorplan check: targets met on build/itd/results/asap7/itd/base/6_final.odb

Figures
-------

===================================  =========================================
Figure                               Release run
===================================  =========================================
setup func SS / TT / FF              +22.3 / +189.1 / +264.2 ps
setup shift SS / TT / FF             +940.4 / +1,020.3 / +1,060.4 ps
hold, both modes, SS / TT / FF       +31.8 / +19.5 / +7.2 ps
TNS                                  0 in every mode and corner
global route overflow                0
detailed route violations            0
DRC (kit deck, 58 of 288 windows)    0, and 33,976 markers in 19 stock rules
LVS (traced)                         0 shorts, 0 of 54,909 nets open
IR drop at SS                        VDD 1.17%, VSS 1.31%
power at the workload, SS            46.0 mW
placed cells                         54,347 (47,433 synthesized)
cell area, utilization               7,837.5 um2, 60.3%
die area                             28,355 um2
Vt mix                               SLVT 22.1%, LVT 10.8%, RVT 67.1% of 54,209
coverage, lines and branches         100%, 99.8%
mutants, all and control             28 of 30, 18 of 20
bench                                load 2,390, pass 9,475, codeword 21,499 cycles
===================================  =========================================

The worst setup path at SS runs inside the timing loop
(``u_frontend/u_loop/u_search/metric[0][0]`` to ``proportional[6]``), and
the worst hold path at FF, in both modes, ends at the scan input of a
configuration register of the control unit, from the equalizer.

Hand-off views
--------------

``make views`` wrote the four SDC files, both timing models with their early
companions, the abstract, netlist, SPEF, GDS and chain order, and the Vt mix
came from ``make vt-mix`` in the recipe. The views check compared 108
slacks of the hand-off SDC with the flow's SDC (every port group and the
register-to-register paths, setup and hold, both modes at SS and FF) and 50
slacks of the timing models with the flat block (every port group, func at
SS and FF). The largest SDC difference was 0.01 ps and every model slack
equalled the flat block's. A few lines of the report::

    Hand-off SDC read back, func at SS: worst slack (ps)
    wdb_in    setup  57.41     57.41         0.00        ok
    reg2reg   setup  22.30     22.30         0.00        ok
    Timing model itd_ff (itd_ff_min early) against the flat block, func at FF (ps)
    wdb_in    hold   requirement      219.83   219.83   16.47       16.47        0.00      ok
    views check: PASS

In shift mode the registers behind clock gates are not timed in OpenSTA,
where a clock gate with SE held at 1 passes no edge, so the shift tables
compare the ungated registers only.

After the run
-------------

On the release run's database, ``make integration-figures`` printed the
figures of the integration notes (equal to run S's, apart from the verdict
of the report read), ``make clock-insertion`` and ``make hold-buffers`` the
clock figures (register mean 450.5 ps at SS and 263.7 ps at FF, 4,173 hold
buffers, 182 of them at the register file's inputs), and ``make
layout-image`` the picture.

More draws of the sign-off's DRC ran on the release database with
``signoff run signoff/itd.toml --only drc --seed N -j 2``, seeds 11 to 14
one after another and then seeds 15 to 38 in six streams side by side.
Seeds 18, 22, 26 and 30 were not run, because the draws had stopped finding
new windows. Every one of the 24 draws passed with no violation, with 32,348
to 36,848 markers in 17 to 20 stock rules left unjudged, in 17 to 20
minutes each. ``scripts/drc_windows.py`` counted the windows::

    itd: 58 windows, 58 distinct, 58 new
    drc-11: 58 windows, 58 distinct, 39 new
    drc-12: 58 windows, 58 distinct, 27 new
    drc-13: 58 windows, 58 distinct, 14 new
    ...
    drc-33: 58 windows, 57 distinct, 2 new
    ...
    drc-38: 58 windows, 58 distinct, 1 new
    distinct windows: 210 of 288
    .#.#..###..#########....
    #....###...############.
    .#..####....############
    ##..####.###############
    ##..####.###.###########
    ##..#####..#..##..######
    #..#####...#..##.#######
    ##...####..#..##.#######
    ############..##.######.
    ############..##..#####.
    ############..##.######.
    ..##########..##..###...

The script tells windows apart by the median centre of the shapes in each
window's GDS file, on a grid of 24 x 12 windows. In draw 33 two windows fell
on one grid cell, so the count is close but not exact. Read against the
floorplan, 60 of the 78 windows never drawn lie mostly over the SRAMs,
whose layout the GDS does not hold, and the other 18 lie at the die's
corners and along the east edge. None of them has been checked.

``signoff run signoff/itd.toml --release`` then ran on the same database,
from the clone moved on to commit 6d10d6f, which adds only
``signoff/pending`` with the project's row on the locked setting ``cells``.
It printed ``SIGNOFF PASS itd: 30 passed; not applicable: frozen, antenna,
rebuilt, levels`` with the release flag set in its report, in 24 minutes
beside the first DRC draws above. The sign-off does not print the project's own
row.

What was not run: DRC on the whole die, IR drop from a bump map, and any
check of the SoC around the block.
