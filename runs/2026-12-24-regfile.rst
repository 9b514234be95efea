2026-12-24-regfile: pass-through column, R1 netlist and register-file pins
==========================================================================

Eight flow runs (C to H and two partial ones) on the netlist of commit
5e600eb (``EQ_TAPS`` 4 with the first-pass search) and on the one before it,
with eight threads for the main runs. They cleared the global-routing
overflow beside the west sample macro and brought the R1 netlist through the
clock tree and global routing with setup and hold met on the flow's
estimates, but every detailed route stopped in its first pass with DRT-0255
on pins of the register file, so there is still no routed database, GDS or
whole sign-off run.

Pass-through column
-------------------

The last run of 2026-12-24-route overflowed global routing (100) at x 0 to
15 um, y 65 to 77 um. The congestion report names the stage nets and hold
buffers of the pass-through bus, and a count on the tree database found 541
hold buffers in that column, all on the ``D`` inputs of the west stage::

    541 u_wdb_pipe/west_data\/D
      4 u_frontend/u_load/slot_regs\/SI

The fence was exclusive, so the port and hold buffers of its 257 inputs were
legalized around it, in the 10 um column between the core edge and
``u_smp_mem_a``. The fast-corner hold path showed why each input needed
buffers: the west registers were clocked 30 ps after the reference register
of the port budget (5% late derate on the capture clock, 5% early on the
launch), against an input delay of zero::

    250.06   u_detector/u_llr/alpha_relative[10]$_DFF_P_/CLK   (reference)
    280.18   u_wdb_pipe/west_data[5]$_DFF_P_/CLK
     29.59   slack (MET) after five hold buffers

Two changes followed. ``fence_util.tcl`` adds the port and hold buffers of
both stages to their fences before every legalization (514 at placement,
40 at global route), and the fences are 36 um tall. ``cts_post.tcl`` hangs
each stage's clock gate on the tree net that puts its registers 35 ps before
(west) or 25 ps after (east) the register mean. Run G reported::

    [INFO FLW-0934] cts: u_wdb_pipe/u_west_gate/u_icg on clknet_leaf_5_clk, registers from the mean: slow -49 ps, fast -29 ps against -35 ps
    [INFO FLW-0934] cts: u_wdb_pipe/u_east_gate/u_icg on u_prior_buf/delaynet_8_clk, registers from the mean: slow +31 ps, fast +18 ps against 25 ps

Global routing then had no overflow on the old netlist and on the new one.

Register file pins
------------------

Run C (register file at mid-height, 3 um keep-out, and no core M5 strap
within 5.4 um of its pin edge) stopped on five nets, all in windows
x 191.52 to 195.51 um, the window that holds the register file's pin edge
(x 195.08)::

    [ERROR DRT-0255] Maze Route cannot find path of net u_detector/sm_rdata\[3\] in worker of routeBox ( 191520 39900 ) ( 195510 43890 ).

The pass-through bus crosses the register file at mid-height, on M6, the
only layer that crosses a macro east-west, and the first failing net had its
other access point on M6 at the window's east edge. The register file was
moved flush north (run D). The initial global route of that run had 326
overflows without extra iterations, in rows where the bus crosses the sample
and prior macros with six M6 tracks a gcell, and the incremental route after
hold repair did not converge in 20 minutes, so the run was stopped.
``grt_pre.tcl`` now keeps 90% of M6 for the global router (the platform
keeps 75%), and run E routed globally in six minutes with no overflow. Its
detailed route stopped all the same, in the same column of windows::

    Failed to find a path between pin u_detector/u_sm_mem/u_macro/wdata_in[20] and source aps:
    ( 308 470 3 ) (Idx) / ( 191520 96876 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net u_detector/u_sm_mem/net9405 in worker of routeBox ( 191520 95760 ) ( 195510 99750 ).

Two more causes were tried and ruled out:

* The register file's M4 obstruction stops 0.1 um short of its pin edge,
  where the sample and prior macros obstruct all of M4. Run F read a copy of
  its abstract with all of M4 obstructed and stopped on the same four nets,
  so the change was dropped.
* The 64 write-mask pins are tied high, each by its own tie cell, and the
  placer had put the 64 ties in one cluster. One of the failing nets was such
  a tie (``wmask_in[52]``). Run G fixed every tie in front of its own pin and
  stopped on four nets of the same windows, so that change was dropped too.

* The 3 um placement keep-out in front of the pin edge was widened to 6 um
  (run H, from the floorplan of commit 9168d36). It stopped on four nets of
  the same windows, and the keep-out stays at 3 um.

In every run the failures lie in the windows of every other row (y from
39.90 or 87.78 um in steps of 7.98 um), all in the column x 191.52 to
195.51 um, and with one to three nets each. The cause has not been found.
Untried: pin access settings of the router, and the router's debug output
for one failing window.

Figures
-------

Run C, the first on the R1 netlist, placed 48,507 standard cells, the count
that the specification gives for 4 taps. Run G (commit of this record's flow, with the tie placement it describes)
on the R1 netlist at ``EQ_TAPS`` 4, read from the flow's own repair and
reports (estimated parasitics, flow SDC with ``scan_en`` free):

===========================================  =================================
Figure                                       Run G
===========================================  =================================
synthesized cells                            46,955
placed standard cells (no taps)              48,426, 7,128 um2
utilization after placement                  57%
setup WNS at SS after the tree repair        +2.9 ps
setup WNS at SS after global-route repair    +0.4 ps (worst: ``u_loop/proportional``)
hold at FF after global-route repair         +15.0 ps margin met (220 buffers)
hold buffers at the tree                     3,404
global route overflow                        0
standard cells at global route               53,963, 7,768 um2
Vt mix at global route (own script)          RVT 65.4%, LVT 11.7%, SLVT 22.9%
output drivers sized up for long wires       4
detailed route                               stopped, DRT-0255 on 4 nets
===========================================  =================================

The tightest setup paths are in the new search readout of the timing loop
(lookahead cost register to ``proportional`` and ``integral``), about 30
logic levels between registers. Run E gave +0.2 ps there after repair. These
are flow estimates, so the margin at sign-off is not known.

Not run
-------

No detailed route completed, so the GDS, the hand-off views, the scan shift
simulation of the final netlist and ``signoff run signoff/itd.toml`` whole
were not run, and ``signoff/pending`` was not written.

Cause found
-----------

The record 2026-12-24-first-pass gives the cause: the register file's M4 pin
centres stood 6 nm off the M4 tracks at its flush-north position, and no
macro pin had a planar access point. With every macro aligned to the tracks,
run J routed clean.
