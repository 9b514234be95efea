2026-12-25-clock-figures: insertion delay and hold buffers of run N
===================================================================

``make hold-buffers`` and ``make clock-insertion`` of commit 74b1b20 ran on
a copy of run N's results in ``build/itd`` (``6_final.odb`` after the timing
ECO, ``6_final.spef``, ``4_cts.odb``, ``5_1_grt.odb`` and the logs of the
tree and global routing), four threads. The figures are written up for the
Clock tree section of the Chegutu-ITD specification under the title
Insertion delay and hold buffers in ``doc/``.

=========================  ==========  ============================
Target                     Wall time   Sessions
=========================  ==========  ============================
``make hold-buffers``      5 min 5 s   one, at FF (297 s in script)
``make clock-insertion``   1 min 33 s  SS (35 s) and FF (43 s)
=========================  ==========  ============================

Each session printed the worst slacks before its work. Setup at SS
(+4.12 ps) and hold at FF (+3.27 ps) are sign-off's figures for run N.

Hold buffers
------------

Repair names its hold buffers ``hold<N>``, under the module of the net it
repairs. The script counts the instances so named in ``4_cts.odb`` and
``5_1_grt.odb`` and stops unless the counts equal the sum of the
``RSZ-0032`` lines in ``4_1_cts.log`` and ``5_1_grt.log``. Both matched,
every buffer of both repairs is in the final database, and none came
later::

    stage from 4_cts.odb and 5_1_grt.odb, repair printed 3930 and 458 inserted
    [INFO FLW-0991] hold buffers: 4388 in 297 s, 319.89 um2, report in build/itd/reports/asap7/itd/base/hold_buffers.rpt

Each buffer is classed by the worst hold path through its output at FF in
the flow's mode (``ITD_SCAN_FREE``), because the shift paths into the scan
inputs are not timed in functional mode. For a path from an input port the
launch arrival is that of the port's reference register, read from the
constraints in force (``write_sdc``), because it is chosen when the
constraints are read and moves once the parasitics are loaded. The skew as
timed subtracts the reconvergence credit at the last pin that both clock
paths share, which the script works out itself. On every one of the 4,388
paths the required time less the capture clock, the hold time and that
credit left exactly the hold uncertainty of the constraints, so the credit
agrees with the timer's::

    skew from -50.9 to 45.6 ps, as timed from -23.7 to 80.4 ps, hold uncertainty 8.0 ps

The worst case is a scan path in the extrinsic output buffer, from
``u_detector/u_ext_out/det_done`` on the ungated tree to
``gen_half[0].entries[343]/SI`` behind the ``gen_half[0]`` gate, with a
nominal skew of 45.6 ps, 79.6 ps as timed (3.5 ps credit) and four hold
buffers. The paths into load slot 1, whose clock the record of
2026-12-24-signoff gives as 75 ps late on run L, reach 35.3 ps nominal and
68.9 ps as timed on run N, so that figure compares with the timed measure.

=============  =====  =====  =====  =====  =====  ====  =====
Timed (ps)     < 0    0-10   10-25  25-50  50-75  > 75  Total
=============  =====  =====  =====  =====  =====  ====  =====
port paths     0      0      131    1,417  0      0     1,548
same gates     7      150    371    21     0      0     549
other gates    334    68     1,125  488    236    40    2,291
=============  =====  =====  =====  =====  =====  ====  =====

Of the 1,548 buffers on port paths, 1,146 are on ``wdb_in``, 343 on the
sample and prior inputs, 31 on APB inputs and 28 on ``scan_in``. The SRAM
inputs take 512 buffers at a negative nominal skew, 157 of them at
``u_sm_mem``.

Insertion delay
---------------

Each register and SRAM clock pin is traced back to its clock port through
the tree, and the script stops at any cell that is neither a buffer nor a
clock gate, at a falling-edge register, or at a pin whose clock comes from
no clock port. All 8,957 registers and the six SRAM clock pins were
reached::

    [INFO FLW-0993] clock insertion: 8963 clock pins at slow in 35 s, report in build/itd/reports/asap7/itd/base/clock_insertion_ss.rpt
    [INFO FLW-0993] clock insertion: 8963 clock pins at fast in 43 s, report in build/itd/reports/asap7/itd/base/clock_insertion_ff.rpt

At SS the report reads::

    clock  sinks      count    mean     min     max        levels  gated  gate cells  buffers   wires
    clk    register    8746   459.4   420.9   505.0    8-11 (9.2)   8258        29.0    370.8    61.2
    clk    macro          6   412.6   402.7   424.5    8-10 (9.3)      0           -    310.0    52.4
    pclk   register     211   258.2   252.6   272.1     6-7 (6.2)    166        29.7    215.7    19.2

The SRAM pins were hung at 400 to 430 ps against targets of 407 to 409 ps
at the slow corner on estimated wires (``FLW-0931`` in ``4_1_cts.log``). On
the extracted wires they arrive 35 to 57 ps ahead of the register mean at
SS, short of the 60 ps aimed at.

Checks and what was not run
---------------------------

The scripts were seen to fail on bad input: ``hold_buffers.tcl`` with the
global-route log given for the tree's (``FLW-0990``, 3930 buffers against
458 reported) and with ``3_place.odb`` given for the tree's database (0
against 3930), ``clock_insertion.tcl`` with both corners loaded
(``FLW-0992``), and ``make clock-insertion`` with a SPEF that does not exist.
The check of the reconvergence credit against the hold uncertainty was not
seen to fail. No output port ended a hold path here, so that branch of the
skew measure is untried. The SRAM models are typical only, at every corner,
so the SRAM rows and the 512 buffers at SRAM inputs are estimates. The TT
corner was not timed.

Run S
-----

The same targets ran at commit 763e7cb, whose two scripts are those of
74b1b20, on a copy of the results of run S of 2026-12-25-closure (``make
signoff`` of commit 2ccdc9b on a clean clone) in ``build/itd``: its
``6_final.odb`` after the timing ECO, ``6_final.spef``, ``4_cts.odb``,
``5_1_grt.odb``, ``scan_chains.tsv`` and the logs of the tree, global routing
and ECO. The copies matched the originals by SHA-256. Each target ran alone
with four threads::

    make hold-buffers
    make clock-insertion

=========================  ==========  ============================
Target                     Wall time   Sessions
=========================  ==========  ============================
``make hold-buffers``      4 min 13 s  one, at FF (245 s in script)
``make clock-insertion``   1 min 13 s  SS (32 s) and FF (29 s)
=========================  ==========  ============================

The sessions printed setup +22.30 ps at SS and hold +7.21 ps at FF, the
ECO's figures (``setup +22.3 ps at slow, hold +7.2 ps at fast``, no cell
swapped). Run S's whole sign-off run, made by hand once its views check was
corrected (run record 2026-12-25-closure), gave setup +22.3 ps at SS and hold
+7.2 ps at FF as well.

Both repairs are whole in the final database, and every path again left
exactly the hold uncertainty beside the capture clock, the hold time and the
credit::

    stage from 4_cts.odb and 5_1_grt.odb, repair printed 3828 and 345 inserted
    skew from -32.8 to 29.8 ps, as timed from -5.1 to 66.0 ps, hold uncertainty 8.0 ps
    [INFO FLW-0991] hold buffers: 4173 in 245 s, 304.21 um2, report in build/itd/reports/asap7/itd/base/hold_buffers.rpt
    [INFO FLW-0993] clock insertion: 9024 clock pins at slow in 32 s, report in build/itd/reports/asap7/itd/base/clock_insertion_ss.rpt
    [INFO FLW-0993] clock insertion: 9024 clock pins at fast in 29 s, report in build/itd/reports/asap7/itd/base/clock_insertion_ff.rpt

At SS the report reads::

    clock  sinks      count    mean     min     max        levels  gated  gate cells  buffers   wires
    clk    register    8804   450.5   394.7   494.4    7-11 (9.2)   8316        30.1    367.5    54.4
    clk    macro          6   411.4   390.4   437.7    9-10 (9.3)      0           -    307.8    52.5
    pclk   register     214   236.0   230.3   242.0     5-6 (5.2)    166        28.9    186.2    27.3

==========================================  ==============  ==============
Figure                                      Run N           Run S
==========================================  ==============  ==============
worst setup at SS, hold at FF (ps)          +4.12, +3.27    +22.30, +7.21
clock pins reached                          8,963           9,024
``clk`` registers at SS, mean (min-max)     459 (421-505)   451 (395-494)
``clk`` registers at FF, mean (min-max)     272 (248-299)   264 (236-295)
``clk`` SRAM pins at SS, mean (min-max)     413 (403-425)   411 (390-438)
``pclk`` registers at SS, mean (min-max)    258 (253-272)   236 (230-242)
``pclk`` registers at FF, mean (min-max)    145 (141-156)   127 (123-130)
SRAM pins ahead of the mean at SS           35 to 57        13 to 60
tree buffers, ``clk`` and ``pclk``          990, 81         971, 79
hold buffers after the tree                 3,930           3,828
hold buffers after global routing           458             345
hold buffer area (um2)                      319.89          304.21
nominal skew (ps)                           -50.9 to 45.6   -32.8 to 29.8
skew as timed (ps)                          -23.7 to 80.4   -5.1 to 66.0
buffers on port paths                       1,548           1,270
buffers at SRAM inputs                      512             223
==========================================  ==============  ==============

The insertion delays are in ps. Both ``u_sm_mem`` pins arrive only 13 ps
ahead of the register mean at SS. The tree builder had hung them on
``clknet_1_1_0_clk_regs`` already past their target on estimated wires::

    [INFO FLW-0931] cts: u_detector/u_sm_mem/u_macro/wclk by clkbuf_macro_0 on clknet_1_1_0_clk_regs, pin at 445 ps against a target of 412 ps
    [INFO FLW-0931] cts: u_detector/u_sm_mem/u_macro/rclk by clkbuf_macro_1 on clknet_1_1_0_clk_regs, pin at 450 ps against a target of 412 ps

The worst skew as timed is again a scan path, from
``u_frontend/u_equalizer/tap[1].product_b[3]`` behind a gate to
``u_prior_buf/remaining[7]/SI`` on the ungated tree at 11 levels, with a
nominal skew of 29.2 ps, 66.0 ps as timed (3.2 ps credit) and four hold
buffers. The 46 buffers on paths into load slot 1
(``u_frontend/u_load/slot_regs[1]``) see at most 10.0 ps nominal and
24.1 ps as timed.

The checks of the scripts on bad input were not repeated on run S. The
endpoint count, the buffers on one path, the port groups, the derates between
registers and the ranges at the SRAM pins in the specification were counted
from ``hold_buffers.tsv`` and the two ``clock_insertion`` tables, which the
scripts wrote but did not sum. The SRAM models are still typical only, and
TT was not timed.
