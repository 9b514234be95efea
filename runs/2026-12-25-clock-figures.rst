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
