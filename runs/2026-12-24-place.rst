2026-12-24-place: first placement at 7 taps
===========================================

``make place`` then ``make place-report check-floorplan layout-image`` on
commit 6668c18, eight threads.

Timing
------

Setup at the slow corner in ``func`` with ideal clocks, scan flops, clock
gates, 5% derates and 35 ps of uncertainty::

    setup at slow: WNS 108.8 ps, TNS 0.0 ps, 0 failing endpoints
    hold at fast: WNS -9.0 ps (ideal clocks, before hold repair)

=================  ===========
Unit               Worst (ps)
=================  ===========
ports              108.8
u_frontend         226.7
u_wdb_pipe         227.6
u_detector         244.5
u_prior_buf        287.6
u_ctrl             638.9
u_cmd_cdc          861.8
u_apb_regs         954.4
=================  ===========

The worst path is the pass-through output, from the east stage to
``wdb_out_data`` against the 640 ps budget. The two single-cycle loops keep
more than 15% of the period: the front end and the detector both show over
220 ps of slack.

Floorplan
---------

The floorplan check passed (``floorplan check: targets met``). The placed
utilization is 57.9% (7,066 um2 of cells and 8,676 um2 of macros in a core of
234.36 x 116.10 um). The macros stand where the floorplan table puts them, in
R0 or MY, flush with their edges.

=================  ===========
Region             Density
=================  ===========
west column        14.2%
sample channel     54.5%
front-end strip    37.9%
prior channel      59.5%
detector           44.8%
east column        26.8%
=================  ===========

The detector region, the subject of review finding B1, holds 44.8%. Eight scan
chains were stitched: 259 ``pclk`` flops on chain 0 and 1,249 or 1,250
``clk`` flops on each of chains 1 to 7, more than the planned 1,000 because
the design has 9,000 flops.

Vt mix of the placed cells (``make vt-mix``): RVT 66.2%, LVT 10.9%,
SLVT 22.9%.

``signoff run --early`` on the global-placement database passed lock,
placement (taps), constrained, exceptions and sdc in both modes.

Scan shift simulation
---------------------

``scripts/scan_shift_sim.sh`` on a copy of the placed database and its chain
list (Icarus, the kit's cell models, 3 min 37 s) shifted a random pattern
through all eight chains in shift mode and compared every bit that came out::

    SCAN PASS: 8 chains, longest 1250 flops, 11504 bits checked

On a copy of that netlist with one scan input of chain 7 tied low, the same
script failed with ``SCAN FAIL: 661 of 11504 bits wrong`` and exit status 1.
The final netlist has not been simulated yet, because it does not exist.
