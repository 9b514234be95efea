2026-12-25-release-1.1: release 1.1
===================================

The release run is ``make signoff`` of commit 89845e7 on a clean clone, with
an empty ``HOME`` and eight threads. Its flow inputs are those of run W of
2026-12-25-tree (trial 16 routed, with the ECO and the sign-off run again at
89845e7), whose ``signoff run --record`` wrote ``runs/signoff.csv``. The
commits since release 1.0 change the flow's clock tree and scan scripts, the
ECO's setup target and the documents; the RTL, the outline, the locked
limits and the requirements' figures are release 1.0's.

=========================  ===========  ===============================================
Step                       Wall time    Result
=========================  ===========  ===============================================
tree step (``4_1_cts``)    19 min       343 clones, 4 leaf pads, 1,795 hold buffers
global route               7 min        74 hold buffers
detailed route             31 min       0 violations at the end
timing ECO                              13 swaps, +31.7 ps SS by its own timing
``make views``                          views check PASS
``signoff run``                         SIGNOFF PASS, record 21 of 21
whole ``make signoff``     118 min      exit 0, 20.2 GB peak (``/usr/bin/time``)
=========================  ===========  ===============================================

The run rebuilt the block from synthesis. Its tree step printed the same
lines as trial 16's, detailed routing went through the same violation counts
(15,861, 1,896, 1,375, 197, 145, 64, 62, 62, 0), the ECO made the same 13
swaps, and every figure of the sign-off's report equals run W's but the RTL
simulation's wall time. ``make clock-insertion``, ``make hold-buffers`` and
``make integration-figures`` on its database gave reports equal to run W's
line for line, and ``make layout-image`` drew the pictures in
``doc/images``. The own scripts printed ``XCHECK PASS``, ``SCAN PASS: 8
chains, longest 1258 flops, 11622 bits checked``, ``vt mix: 51154 cells, RVT
65.1%, LVT 11.8%, SLVT 23.1%`` and ``floorplan check: targets met``.

The sign-off printed::

    PASS  clocks       16 of 16 items passed, 411 s
    PASS  faults       4 of 4 items passed, 997 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS itd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``signoff run signoff/itd.toml --release --out build/signoff/release`` then
ran on the same database and checkout, with an empty ``HOME``:
``SIGNOFF PASS itd: 30 passed; not applicable: frozen, antenna, rebuilt,
levels``, with the release flag set in its report (``"release": true``).

Before and after
----------------

Release 1.0 is its release run (2026-12-25-release), release 1.1 this run.
Times are in ps at the corner named. The insertion delays, levels and hold
buffers come from ``make clock-insertion`` and ``make hold-buffers``, the
slacks, power, IR drop and Vt mix from the sign-off and ``make vt-mix``.

=============================================  ============================  ============================
Figure                                         Release 1.0                   Release 1.1
=============================================  ============================  ============================
``clk`` registers at SS: mean (min to max)     450.5 (394.7 to 494.4)        353.3 (327.5 to 377.8)
spread at SS (bound 60)                        99.7                          50.3
``clk`` registers at FF: mean (min to max)     263.7 (235.5 to 294.6)        212.4 (194.4 to 228.1)
buffer levels from the port (mean)             7 to 11 (9.2)                 5 to 8 (6.1)
``clk`` tree cells                             971 buffers, 24 gates         204 buffers, 366 gates
``pclk`` tree cells                            79 buffers, 20 gates          14 buffers, 21 gates
hold buffers, after the tree + global route    3,828 + 345 = 4,173           1,795 + 74 = 1,869
hold buffer area                               304.2 um2                     136.3 um2
hold buffers by endpoint: SI, D, SRAM input    2,631, 1,319, 223             221, 1,642, 6
by cause: port paths, other gates, same gates  1,270, 2,236, 667             1,298, 564, 7
of them on ``wdb_in_data``                     905                           986
skew as timed on these paths                   -5.1 to 66.0                  -13.3 to 50.2
``u_sm_mem`` ahead of the mean, SS and FF      13.4 / 12.8 and 4.3 / 3.7     54.1 / 53.7 and 33.5 / 33.3
fakeram pins ahead of the mean, SS             44.9 to 60.0                  84.6 to 93.7
setup ``func`` SS / TT / FF                    +22.3 / +189.1 / +264.2       +30.2 / +169.9 / +247.2
setup ``shift`` SS / TT / FF                   +940.4 / +1,020.3 / +1,060.4  +934.9 / +1,016.0 / +1,060.6
hold, both modes, SS / TT / FF                 +31.8 / +19.5 / +7.2          +25.8 / +13.8 / +9.5
clock-pin slew at TT (limit 60)                38.0                          53.6
skew at ``clk`` port registers, SS             44.0                          21.6
cell area                                      7,837.5 um2                   7,573.2 um2
placed cells                                   54,347                        51,292
power at the workload, SS (clock network)      46.0 mW (4.62)                44.9 mW (3.64)
Vt mix: SLVT, LVT, RVT                         22.1%, 10.8%, 67.1% of 54,209  23.1%, 11.8%, 65.1% of 51,154
IR drop at SS, VDD and VSS                     1.17%, 1.31%                  1.20%, 1.20%
=============================================  ============================  ============================

What changed in the tree
------------------------

Release 1.0's tree gave each of its 23 ``clk`` gates a tree of its own: the
detector's gate covered 4,306 registers with four buffers above it and five
below, and the tree builder padded every other branch with delay buffers to
the slowest, which set the mean at 450.5 ps and the spread at 99.7 ps. In
release 1.1 every gate of more than 24 registers is cloned, one clone for
each compact group (366 gates in all), and each gate drives its registers
as a leaf of one H-tree, so all gates hang five buffers deep and the gate
delay is one cell. The tree builder's delay buffers are removed. Without
them the H-tree's leaves arrive as its wires leave them, over 40 ps apart,
so the tree step ends with a leaf balance: a leaf more than 8 ps after the
time that 97% of the registers reach is hung on a nearer tree net, and a
leaf more than 36 ps before it is padded. The group size of 24, down from
36, holds the clock-pin slew: a gate driving 36 registers read 78.0 ps at TT
on global routes. The SRAM clock pins keep their own buffers, 54 ps ahead of
the mean for the register file, within the planned 45 to 75 ps, and 85 to
94 ps for the fakerams, and the west pass-through stage stays about 22 ps
early for the input hold of ``wdb_in_data``, which sets the earliest
registers.

What changed in the scan order
------------------------------

Release 1.0 stitched the chains by location after global placement only,
so neighbours on different gate branches were joined by scan paths that the
skew made short, and hold repair put 2,631 buffers on scan inputs. In
release 1.1 the chains are stitched again after the tree and before its hold
repair, in the order of the leaf clock nets and by location within each
leaf, with the same eight chains by clock, the same ports and balanced
lengths (214 on ``pclk``, 1,257 or 1,258 on ``clk``). A chain starts after
its ``scan_in`` buffer, ends on its ``scan_out`` buffer, and ends on a flop
behind no gate that is no synchronizer's first stage, since OpenSTA times no
shift path through a gate whose test enable is held. Only the joints between
leaves now cross skew, and 221 scan-input buffers remain. The chain order
view is written from the final order, and the scan shift simulation flushed
every chain of the final netlist.

What was not run: DRC beyond the sign-off's draw of 58 windows, IR drop from
a bump map, and any check of the SoC around the block.
