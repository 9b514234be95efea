2026-12-24-first-pass: macro pins on tracks, first routed database and whole sign-off run
=========================================================================================

Runs I, J and K, on the frozen RTL (commit 5e600eb, ``EQ_TAPS`` 4) and the flow of
commits f454895 and ffc4de1, eight threads. Run J is the first routed database
of the block: detailed routing ended with no violation, and the whole sign-off
run on it (``signoff run signoff/itd.toml --record``, commit ffc4de1 for the
flow, the project's own scripts on the same database) failed only
``electrical``, on data-pin slew. Run K repeated the flow from the resized
placement with a 30% slew margin on repair; its whole sign-off run failed only
``clocks``, on one clock pin at 62.2 ps against 60 at TT, which stands in
``signoff/pending``.

Register-file pins (DRT-0255)
-----------------------------

The detailed router's log of every earlier run warned on each pin of the
register file::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_detector/u_sm_mem/u_macro/rdata_out[0]

and its pin-access summary found no planar access point on any macro pin::

    #macroGenAp            = 9138
    #macroValidPlanarAp    = 0
    #macroValidViaAp       = 1790

The macros' signal pins are 0.024 um squares on M4 at a 0.144 um pitch, three
M4 tracks (offset 0.012 um, pitch 0.048 um). Flush with the core's north edge,
the register file stood at y 84.39 um, and its pin centres fell 6 nm off the
tracks. On run G's global-route database with only the register file lowered
by 6 nm, pin access found 210 planar access points and iteration 0 ran through
without DRT-0255 (the power vias, which that edit left 6 nm off, made the rest
of that test meaningless, and it was stopped). ``macro_place.tcl`` now lowers
each north macro to the next position at which its first M4 pin centre lies
on a track (commit f454895).

Run I
-----

With the north macros aligned (register file at y 84.384, sample macros at
33.984), detailed routing fell from 15,550 violations after iteration 0 to 50
by iteration 12 and stayed there. The report of iteration 10 held:

- 46 M4 shorts between the prior macros' M4 obstruction (it covers the whole
  macro, pins included) and the wires into their pins. At the south edge
  (y 1.08) the prior macros' pin centres stood half a track off.
- 4 M4 spacing markers at x 0 between ``clk`` and ``apb_pslverr``, and between
  ``pclk`` and ``apb_prdata[12]`` / ``apb_pwdata[3]``: the clock port nets
  carry the tree's double-spacing rule (``CTS_NDR_0``, ``CTS_NDR_26``), and
  the pins beside them stand one track away.

Run I was stopped. Commit ffc4de1 raises the south macros to the next aligned
position (24 nm, y 1.104), takes "flush" in ``check_floorplan.tcl`` as inside
the core and under one M4 pitch from its edge, and clears the non-default
rule on the ``clk`` and ``pclk`` port nets in ``cts_post.tcl`` (each is a
2 um stub to its port buffer).

Run J
-----

From the floorplan on. Flow log figures:

- global route: no overflow; repair at global route ended at WNS +0.001 ps
  (``u_frontend/u_loop/proportional[6]`` D pin) with 11.8 ps of hold margin
  left against the flow's 15 ps (RSZ-0064).
- detailed route: 0 violations after the 10th guides-tiles iteration; no
  DRT-0419 warning on any macro pin; pin access found 1,256 planar access
  points on macro pins.
- the whole flow took 3,198 s (``make finish``, elapsed-time table).

Sign-off run J
--------------

``signoff run signoff/itd.toml -j 10 --record`` on run J, with ``make views``
first. The tool's summary line::

    SIGNOFF FAIL itd (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The failing items, as printed::

    fail slew/func/SS: 50 pins over; worst place6376/A 0.2715 ns (at most 0.2), u_wdb_pipe/_0714_/A 0.2428 ns (at most 0.2)
    fail slew/func/TT: 21 pins over; worst place6376/A 0.2148 ns (at most 0.2), u_wdb_pipe/east_data[48]$_DFF_P_/SE 0.2056 ns (at most 0.2)
    fail slew/func/FF: 21 pins over; worst u_wdb_pipe/east_data[48]$_DFF_P_/SE 0.2093 ns (at most 0.2), u_wdb_pipe/east_data[29]$_DFF_P_/SE 0.2092 ns (at most 0.2)

and the same three for ``shift``. A probe of the extracted database at SS
(OpenSTA with the flow's SPEF) gave the nets behind the worst pins:

============================================  ====================  =======  ===============
Pin                                           Driver                Fanout   Net box (um)
============================================  ====================  =======  ===============
place6376/A                                   INVx3 in u_wdb_pipe   2        151.2 x 1.6
u_wdb_pipe/_0714_/A                           SDFHx1 west_data[56]  3        42.6 x 8.1
u_wdb_pipe/east_data[48]$_DFF_P_/SE           BUFx10 place8898      60       11.5 x 13.8
u_frontend/u_loop/u_search/_7079_/A1          OAI22x1               7        30.3 x 2.7
output544/A                                   INVx1 in u_apb_regs   2        0.1 x 31.9
============================================  ====================  =======  ===============

The flow's repair sized these nets on global-route estimates; the extracted
wires are slower. Run K repeats the flow from the resized placement with
``SLEW_MARGIN`` 30.

Figures of sign-off run J (report.json):

=========================  =========  =========  =========
Mode, corner               Setup (ps) Hold (ps)  TNS (ps)
=========================  =========  =========  =========
func SS                    +12.7      +29.2      0
func TT                    +161.3     +15.6      0
func FF                    +246.1     +3.2       0
shift SS                   +935.3     +29.2      0
shift TT                   +1,017.1   +15.6      0
shift FF                   +1,059.8   +3.2       0
=========================  =========  =========  =========

The worst setup path at SS is ``wdb_in_valid`` to the west pass-through gate's
enable (``u_wdb_pipe/u_west_gate/u_icg/ENA``); the worst hold is a scan shift
path in the load slots at FF. TNS is zero because no slack is negative.

- placement: 55,443 placed instances, 7,880.3 um2 of standard cells and
  8,675.9 um2 of macros, utilization 60.5% of the core (sign-off's figure);
  die 238.14 x 119.07 um, core 235.98 x 116.91 um.
- IR drop, static at SS with the fixed macro powers: VDD 1.17% (7.39 mV),
  VSS 1.21% (7.64 mV), both worst at the register file. The note reads
  "static, with ideal supplies: VDD over its 11 pin shapes on M9": the drop is
  measured from the block's M9 pins, not from bump positions.
- power 46.07 mW on the bench's workload.
- DRC: 0 violations on the 58 of 288 windows that the deck ran on (the tool
  samples windows; 34,871 markers in 19 rules that stock blocks break are not
  judged); ``gds/wires`` and ``gds/cells`` 0.
- LVS: 0 shorts, 0 of 55,994 nets open, 0 of 733 ports without a label. The
  kit has no LVS deck, and the tool traced metal and vias to cell pins.
- antenna: not applicable, as the tool states that the kit has no antenna rules.
- coverage 100% of lines (744), 99.7% of branches (397 of 398); mutants 28 of
  30 and 18 of 20. The four survivors, as the tool names them: 13
  (``cmd_code[0]`` stuck at 1 in the load decode of ``itd_ctrl``), 18
  (register-file read enable stuck at 1 where ``sm_read_pending`` clears), 90
  (``row_wrap`` inverted in the sample fetch) and 105 (a constant bit in the
  prior buffer's reset branch). None has a better test yet.
- goals: load 2,390 cycles, pass 9,474, 1,468.5 Mb/s for four instances.

The project's own scripts on the same database:

- ``scripts/scan_shift_sim.sh``: ``SCAN PASS: 8 chains, longest 1250 flops,
  11555 bits checked``.
- ``scripts/sim_xcheck.sh``: ``XCHECK PASS``.
- ``make vt-mix`` on 6_final: ``55305 cells, RVT 66.7%, LVT 11.4%, SLVT 21.9%``
  (limits: SLVT at most 28%, RVT at least 35%).
- ``make check-floorplan`` on 6_final: targets met, start utilization 53.9%,
  placed 60.0% by its own count (cells without taps and fill); every macro at
  its table position, north macros 6 nm and south macros 24 nm from the
  edge. Its first run on 6_final failed every signal net with "routed on M1":
  the check took the first point of each wire, on its M1 pin, for routing.
  It now counts a layer only where a wire runs on it; on a copy of run J with
  one net rewired along 1 um of M1 and a prior macro raised 48 nm it failed
  with exactly those two items.

``runs/signoff.csv`` holds the figures that ``--record`` wrote for this run.

Run K
-----

Run J's flow from ``3_4_place_resized`` on, with ``SLEW_MARGIN=30`` on make's
command line (committed to ``flow/config.mk`` after the run), eight threads, 4,789 s. Repair
at global route ended at WNS +4.0 ps and met the 15 ps hold margin with 470
hold buffers (RSZ-0032). Detailed routing went 15,456, 2,227, 1,486, 207, 124,
47, 47 and 0 violations.

Sign-off run K, on commit 07dbd82 with ``signoff/pending`` removed (its
electrical row had nothing left under it)::

    fail slew/func/TT: 62.176 ps (at most 60), u_apb_regs/apb_prdata[16]$_SDFF_PP0_/CLK; 1 of 8957 pins over
    fail slew/shift/TT: 62.176 ps (at most 60), u_apb_regs/apb_prdata[16]$_SDFF_PP0_/CLK; 1 of 8957 pins over
    SIGNOFF FAIL itd (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

``electrical`` passed 13 of 13. The clock-pin item is on the ``pclk`` tree,
which ``cts_post.tcl`` sizes against the flow's limit at the slow corner only.
Both rows stand in ``signoff/pending``; with them the verdict is SIGNOFF OPEN.

=========================  ==========  =========  =========
Mode, corner               Setup (ps)  Hold (ps)  TNS (ps)
=========================  ==========  =========  =========
func SS                    +7.0        +24.8      0
func TT                    +171.5      +14.8      0
func FF                    +253.0      +8.4       0
shift SS                   +939.5      +24.8      0
shift TT                   +1,019.8    +14.8      0
shift FF                   +1,064.2    +8.4       0
=========================  ==========  =========  =========

The worst setup path at SS is now the search readout into the loop filter
(``u_search/quarter[2]`` to ``u_loop/proportional[7]``), 7.0 ps.

======================================  =====================  =====================
Figure (sign-off unless named)          Run J                  Run K
======================================  =====================  =====================
``electrical`` slew, pins over at SS    50                     0
``clocks`` slew, pins over at TT        0                      1 (62.2 ps)
placed instances                        55,443                 55,032
standard-cell area (um2)                7,880.3                7,877.4
utilization                             60.5%                  60.5%
IR drop VDD / VSS                       1.17% / 1.21%          1.17% / 1.21%
power (mW)                              46.07                  46.20
skew at port registers, clk, SS         not read               32.9 ps (limit 58.8)
DRC (58 of 288 windows) / LVS opens     0 / 0 of 55,994        0 / 0 of 55,569
Vt mix (own script): SLVT, RVT          21.9%, 66.7%           22.6%, 65.6%
scan shift simulation (own script)      PASS, 8 chains         PASS, 8 chains
======================================  =====================  =====================

The flow's own static analysis in its final report (OpenROAD PSM, without
the workload's activity or the fixed macro powers) printed 2.41% on VDD and
17.1 mV on VSS for run K, above the limit; sign-off's analysis, which is the
judge, gave 1.17% and 1.21%. The two were not reconciled.

Open after run K: the two clock-pin rows, a rebuild of run K from the
committed configuration (not run), and the thin margins (setup 7.0 ps at SS,
hold 8.4 ps at FF).
