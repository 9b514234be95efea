2026-12-25-tree: a shallower, balanced clock tree
=================================================

Release 1.0 clocked its 8,804 ``clk`` registers at 394.7 to 494.4 ps at SS
(mean 450.5) through 7 to 11 buffer levels, and hold repair inserted 4,173
buffers. These trials changed only the tree step's scripts, from the placed
database of the release run (its ``3_place.odb``, copied into a scratch work
folder), and were judged after the tree and after global routing. Each ran
``do-4_1_cts`` and ``do-5_1_grt`` of the flow at six or eight threads.

Cause
-----

The tree step's log of the release run and the clock paths of its routed
database showed three causes.

- Each of the 23 ``clk`` gates drove a tree of its own. The detector's gate
  (4,306 registers over 117 x 88 um) stood four buffers below the port and
  had five more below it. The front end's pipeline gate (797 registers) had
  its registers spread over the whole west half.
- The tree builder then balanced the sub-trees with chains of delay
  buffers: five in a row from the port to the centre in front of the 488
  registers behind no gate, and enough above the small gates of the sample
  packer to put nine buffers over them, whose registers then arrived up to
  28 ps after the mean. The mean followed the slowest sub-tree.
- The slew repair split a net by taking the sinks farthest from its driver,
  which gave the second driver sinks on both sides of the first:
  ``clkbuf_split_1`` drove a leaf buffer 73 um away, 70 ps for that stage.

Trials
------

The insertion delay below is the mean over the ``clk`` registers at SS,
midway between early and late arrival. After the tree it is the mean that
the tree step prints (its macro targets plus the advance); after global
routing it was timed with the global-route parasitics in a session of its
own, which reads about 7% above the extracted figure (release 1.0: 482.7
against 450.5 ps). Hold buffers are those that repair printed after the tree
and after global routing.

=====  ===============================================  =====  ============  ========================
Trial  Change from the one before                       Tree   Hold buffers  Global route, mean
                                                        mean   tree + route  (min to max)
=====  ===============================================  =====  ============  ========================
1.0    release 1.0, for comparison                      472    3,828 + 345   482.7 (424.5 to 533.2)
1      gates of more than 96 registers cloned, one      451    2,329         not run
       clone per compact group, each with its own tree
2      groups of at most 36, each gate drives its       458    1,892 + 219   467.7 (407.8 to 540.0)
       registers (ICGx4), the tree builder skips
       their nets
3      the tree builder's delay buffers removed         381    2,379 + 332   390.5 (322.6 to 468.0)
4      equal groups, ICGx5, escaped net names fixed,    383    1,843         not run
       one buffer in front of the ungated tree
5      stopped: the alignment step timed every          
       register seven times
6      up to three buffers for the ungated tree,        383    1,475 + 49    399.2 (363.1 to 462.0)
       stage offsets at SS only, fakerams 90 ps
       ahead
7      an early stage padded with one buffer, west      383    1,466 + 49    399.0 (363.4 to 462.5)
       -28 and east +15 ps
8      groups also cut to 24 um, gate clusters moved    387    1,564 + 176   403.2 (328.8 to 427.6)
       to a nearer branch of any level
9      a second driver for branches that reach          383    1,345 + 99    405.3 (350.8 to 439.3)
       farther than 40 um instead of moves, a
       weaker macro buffer for an early pin
10     no second drivers, gates a level short get a     388    1,209 + 89    406.6 (368.2 to 435.0)
       buffer
=====  ===============================================  =====  ============  ========================

The tree mean is in ps at SS on the tree step's estimated wires, the global
route figures in ps. Hold buffers are the counts that repair printed.

Notes on the trials
-------------------

Trial 1 left each clone a tree of its own, and the tree builder's latency
balancer still padded the small trees to the slowest. Trial 2 made every gate
a leaf, which took the levels under the gates away, but the balancer then
inserted 108 delay buffers on ``clk``, up to five on one path. Removing them
(trial 3) brought the mean down by about 90 ps. Trial 3 also showed two
faults of its own: the tree builder built trees under the 14 gates whose net
names hold brackets, because it reads the skip list with the escapes
removed, and the 488 ungated registers arrived 50 ps ahead of the gated
ones, whose gate delay they lack. Trial 4 renamed those nets and put one
buffer in front of the ungated tree; two were needed (trial 6).

Trial 4 also put 711 hold buffers in front of fakeram inputs, because the
registers that write them no longer arrived late, and a 60 ps advance at SS
is only about 35 ps at FF. With the fakeram pins hung 90 ps ahead (trial 6)
none were left after the tree.

In trial 6 the east pass-through stage came out 50 ps late, because no tree
net within reach gave its target. Trial 7 takes an earlier net and pads the
stage with one buffer.

At global route the latest gates were those whose cluster buffer hung on a
branch 94 um away, on the far side of a cut of the H-tree, and the gates of
the front-end pipeline, whose groups spread over 40 um. Trial 8 limited the
groups to 24 um of half-perimeter, which fixed the second cause, and moved
two cluster buffers to a nearer branch net, but one of a higher level, which
put 170 registers one level short. Trial 9 gave far branches a second driver instead, whose seven
loads made them later still (latest gate inputs 379 ps against 369 ps).
Trial 10 drops both and pads the one gate that the tree builder hung a level
short (in trial 9 its registers came about 50 ps early). The far clusters stay, and the latest registers are theirs.

In trial 10 the earliest registers were those of the west pass-through stage,
38 ps ahead of the mean on global-route wires for a target of -28 ps after the
tree, against +28 ps for the latest gates, 66.8 ps in all. The release run
hangs the west stage at -20 ps, which trades some input hold buffers on
``wdb_in_data`` for the spread.

Run T: the routed block
-----------------------

Run T is ``make signoff`` of commit e2ab2a1 (the tree of trial 10 with the
west stage at -20 ps) on a clean clone, with an empty ``HOME`` and eight
threads. It rebuilt the block from synthesis. Synthesis and placement came
out as in release 1.0, and the placement chains were the same file. The tree
step printed::

    [INFO FLW-0944] cts: 22 clock gates cloned into 274 more, groups of at most 36 registers
    [INFO FLW-0945] cts: 316 clock gates drive their registers as leaves (ICGx5_ASAP7_75t_R)
    [INFO FLW-0946] cts: 75 delay buffers of the tree builder removed
    [INFO FLW-0952] cts: gates 4 1 5 295 (buffers above, count), 1 buffers added to reach 5
    [INFO RSZ-0032] Inserted 1445 hold buffers.

Global routing had no overflow and added 95 hold buffers, and detailed
routing ended with no violation. The timing ECO, still at its 3 ps target,
found +19.6 ps of setup at SS and swapped nothing. The views were written,
and ``make views-check`` failed, which stopped ``make signoff`` before the
sign-off::

    scan_out  setup  none      none                      FAIL

In shift mode OpenSTA passes no clock edge through a gate whose test enable
is held, and after the second stitch every chain ended on a flop behind a
gate, so no path to ``scan_out`` was timed in that mode.

Commit ab57133 raised the ECO's setup target to 23 ps. On a copy of run T's
build at that commit, ``make eco`` swapped ``u_frontend/u_loop/proportional[6]``
from RVT to SLVT in two steps (+19.6 to +23.1 ps at SS, hold at FF unchanged
at +10.8 ps), ``make views`` wrote the views again with the same views-check
failure, and ``signoff run --record`` wrote ``runs/signoff.csv`` and
printed::

    FAIL  electrical   12 of 13 items passed, 123 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_out[7]
    FAIL  clocks       14 of 16 items passed, 427 s
            fail slew/func/TT: 68.693 ps (at most 60), u_frontend/u_fetch/window_a[19]$_SDFF_PP0_/CLK; 33 of 9018 pins over
    SIGNOFF FAIL itd (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed, equivalence among them with the 274 cloned gates. The four-state simulation (XCHECK PASS) and the floorplan
check passed on the final database, and the scan shift simulation flushed
every chain of the restitched netlist (``SCAN PASS: 8 chains, longest 1258
flops, 11622 bits checked``). The figures below come from this
database, by ``make clock-insertion``, ``make hold-buffers``, ``make
vt-mix`` and ``make integration-figures``.

Three faults remain, each from the new steps.

- ``port_buffers``: the second stitch connects the first flop of a chain to
  the net of the ``scan_in`` pin and the last to the ``scan_out`` pin,
  past the port buffers that the flow inserted at placement. Where hold
  repair later put no buffer on the path (``scan_in[0]``, ``scan_out[7]``),
  the port meets a flop.
- ``scan_out`` in the views check, as above.
- Clock-pin slew at TT: 33 pins behind leaf gates read up to 68.7 ps
  extracted, the worst at ``u_frontend/u_fetch/window_a[19]``. Groups of
  fewer than 16 registers are not cut for their span, and the widest came
  out scattered: a gate of the front-end pipeline drives 8 registers over
  101 um of half-perimeter, one of the snapshot registers 8 over 70 um, and
  two of the sample packer 12 over 51 um. The slew repair after the tree saw
  them under its 48 ps target on estimated wires, and it splits only
  buffer-driven nets.

Before and after
----------------

Release 1.0 is its release run (2026-12-25-release); run T as above, after
the ECO at ab57133. Times are in ps at the corner named. The insertion
delays, levels and hold buffers come from ``make clock-insertion`` and
``make hold-buffers``, and the slacks, power and IR drop from the sign-off.

=============================================  ============================  ============================
Figure                                         Release 1.0                   Run T
=============================================  ============================  ============================
``clk`` registers at SS: mean (min to max)     450.5 (394.7 to 494.4)        364.1 (333.2 to 404.8)
spread at SS                                   99.7                          71.6
``clk`` registers at FF: mean (min to max)     263.7 (235.5 to 294.6)        218.9 (197.2 to 251.3)
buffer levels from the port (mean)             7 to 11 (9.2)                 6 to 8 (6.1)
``clk`` tree cells                             971 buffers, 24 gates         178 buffers, 298 gates
``pclk`` tree cells                            79 buffers, 20 gates          14 buffers, 20 gates
hold buffers, after the tree + global route    3,828 + 345 = 4,173           1,445 + 95 = 1,540
hold buffer area                               304.2 um2                     112.3 um2
hold buffers by endpoint: SI, D, SRAM input    2,631, 1,319, 223             189, 1,345, 6
by cause: port paths, other gates, same gates  1,270, 2,236, 667             1,102, 432, 6
of them on ``wdb_in_data``                     905                           760
skew as timed on these paths                   -5.1 to 66.0                  -11.7 to 58.8
``u_sm_mem`` ahead of the mean, SS and FF      13 and 4                      52 and 33
fakeram pins ahead of the mean, SS             44.9 to 60.0                  88.5 to 93.1
setup ``func`` SS / TT / FF                    +22.3 / +189.1 / +264.2       +23.1 / +175.1 / +253.3
setup ``shift`` SS / TT / FF                   +940.4 / +1,020.3 / +1,060.4  +938.5 / +1,018.1 / +1,059.1
hold, both modes, SS / TT / FF                 +31.8 / +19.5 / +7.2          +14.4 / +13.4 / +10.2
clock-pin slew at TT (limit 60)                38.0                          68.7, 33 pins over
skew at ``clk`` port registers, SS             44.0                          31.0
cell area                                      7,837.5 um2                   7,499.2 um2
placed cells                                   54,347                        50,722
power at the workload, SS (clock network)      46.0 mW (4.62)                44.5 mW (3.33)
Vt mix: SLVT, LVT, RVT                         22.1%, 10.8%, 67.1% of        23.4%, 11.7%, 65.0% of
                                               54,209                        50,584
IR drop at SS, VDD and VSS                     1.17%, 1.31%                  1.16%, 1.20%
=============================================  ============================  ============================

Hold buffers by port group in run T, all but 18 of them placed after the
tree: ``wdb_in_data`` 760, ``smp_data`` 192, ``pri_data`` 81,
``apb_pwdata`` 36, ``scan_in`` 25, ``wdb_in_valid`` 5 and three more. An
input's minimum delay is zero at the mean register arrival, so a path from a
port needs the hold time, the 8 ps of uncertainty and the flow's 15 ps of
margin, less what its capturing register gains by arriving before the mean.
The west pass-through stage arrives 31 ps before the mean at SS and 22 ps at
FF, so ``wdb_in_data`` needs about one buffer a bit. The ``smp``, ``pri`` and
APB input registers stand at the mean and need one or two.

Run U: scan ports and chain ends
--------------------------------

Run U starts from run T's placement with the flow of ab57133 and two changes
of the scan scripts, which land with this record. The second stitch starts a
chain on the output of the ``scan_in`` pin's input buffer and ends it on the
input of the ``scan_out`` pin's output buffer, and it ends every chain on a
flop behind no clock gate as well as on no synchronizer's first stage. It
ran ``do-4_1_cts`` to ``do-finish`` at six threads, then ``make eco``, ``make
views``, ``signoff run --record``, ``make clock-insertion``, ``make
hold-buffers``, ``make vt-mix``, ``make check-floorplan`` and the scan shift
simulation on its database. ``runs/signoff.csv`` holds its figures.

- The views check passed, ``scan_out`` included (setup 87.3 ps and hold 95.8
  ps in ``func`` at SS).
- The sign-off printed ``SIGNOFF FAIL itd (not signed off): 28 passed;
  failed: clocks``. ``electrical`` passed. Clock-pin slew at TT read 64.4 ps
  at ``u_frontend/u_fetch/window_a[19]``, 20 of 9,018 pins over 60 ps.
- The timing ECO swapped three cells for +31.7 ps at SS, and the sign-off
  read setup +32.8 / +176.8 / +254.1 ps in ``func`` and hold +16.1 / +14.2 /
  +9.9 ps at SS / TT / FF.
- ``clk`` registers at SS 366.7 ps (333.9 to 405.4, spread 71.5), at FF
  221.0 ps (198.1 to 251.8), 6 to 8 levels. ``u_sm_mem`` 51.4 and 51.1 ps
  ahead at SS, 32.3 and 32.1 ps at FF.
- 1,452 + 79 = 1,531 hold buffers (111.6 um2): SI 199, D 1,326, SRAM input
  6; port paths 1,098 (``wdb_in_data`` 760), other gates 427, same gates 6.
- Cell area 7,500.9 um2, 50,740 placed cells, power 44.5 mW (clock network
  3.33 mW), IR drop VDD 1.16% and VSS 1.20%, Vt mix SLVT 23.4%, LVT 11.7%,
  RVT 64.9% of 50,602 cells. SCAN PASS (8 chains, 11,622 bits), floorplan
  targets met, faults 4 of 4.

The slew and the spread stay open. Run V, with groups of any size cut for
their span, was started on the same placement and has not finished.

Trials 11 to 17: slew, spread and the leaf balance
--------------------------------------------------

Run V did not finish: the session that started it ended, and its build folder
was lost with it. The placement was built again with ``make place`` of 7ef78e8
at eight threads on a new checkout. 7ef78e8's own tree step on it cloned the
22 clock gates into 277 (274 in run T), so this placement is not run T's. Each trial below
ran ``do-cts`` and ``do-5_1_grt`` of the flow on a copy of that placement. The
figures come from the tree step's log and from ``make clock-leaves``
(``scripts/clock_leaves.tcl``, added with this record), which times the
``clk`` register clock pins at SS on the stored global routes, or on the
placement estimate with the tree's M5 wires where a trial stopped before
global routing. Its "spread" is over the 8,804 register clock pins, without
the macro pins.

Trial 11 cut every group of more than 48 um of half-perimeter, whatever its
size (281 clones). The tree builder then built a different tree: two gates
hung a level short, and the west pass-through stage found no tree net within
80 um that was not late, so the stage choice, which ranked every late net
behind every early one, hung it on the clock port's own net. Its registers
came 120 ps ahead of the mean. At global route the registers spread from
268.8 to 434.3 ps (165.5). Per leaf driver, trial 11's placement estimate
after the tree step lay within 5.1 ps (one standard deviation, -14.4 to +8.9
ps at the extremes) of its global-route figures, so the estimate serves to
balance the leaves. On 7ef78e8's tree of the same placement (estimate), the
gate inputs, all five buffers deep, arrived over 40 ps apart: the small gates
of the front-end pipeline near x = 145 um at -73 ps from the mean, the
detector's full groups in the north-east at -32 ps. Clock-pin slew
at TT on the global routes reached 78.0 ps, at a detector gate driving 36
registers over 23 um: a full group's load, not its span, decided the slew.

Trial 12 let a late stage cost twice its lateness instead of barring it. The
west stage then took a net 42 ps late, since the nets that would have served
lay just beyond 80 um. Trial 13 balanced the gates before the ungated
registers and the stages were hung, found them within 17 ps of their late
reference there, and was stopped: the spread arises after that point.

Trial 14 balanced every leaf driver at the end of the tree step (the leaf
balance below) with groups of 36. It added 220 pads, and the stage and the
macro pins (taken for units by mistake) lost their offsets: 4,156 hold
buffers after the tree. Its placement estimate read a spread of 60.9 ps with
the west stage 42 ps late. It was stopped.

Trial 15 cut groups at 24 registers (343 clones). Clock-pin slew at TT on
its global routes fell to 48.1 ps at most at a register. The leaf balance
still took the macro clock buffers for units and padded them, and a gate of
the sample loader, 52 um from its tree buffer, drove its port registers up
to 35 ps after the mean: 2,793 + 127 hold buffers, 629 of them in
``u_frontend/u_load`` and 408 in front of the fakerams. Global route read
mean 399.5 ps and spread 60.1 ps.

Trial 16 is this checkout's flow:

- groups of at most 24 registers, and groups under 16 cut when they span
  more than 48 um;
- the stage choice ranks nets within 120 um by the predicted offset, a late
  one at twice its lateness, plus 0.5 ps a micron, times the best eight in
  place, and pads an early stage with up to three buffers;
- the leaf balance (FLW-0954 and FLW-0953) leaves out the macro pins and the
  pass-through stages, hangs each unit more than 8 ps after the late
  reference on a nearer tree net (the sample loader's gate went from +16 to
  -32 ps of it), and pads every unit more than 36 ps before the reference
  (4 BUFx2 pads, 28.1 ps each).

It printed::

    [INFO FLW-0944] cts: 23 clock gates cloned into 343 more, groups of at most 24 registers
    [INFO FLW-0934] cts: u_wdb_pipe/u_west_gate/u_icg on clknet_1_0_0_clk, registers from the mean: slow -14 ps, fast -9 ps against -20 ps; ...
    [INFO FLW-0954] cts: 1 late leaf units hung nearer: u_frontend/u_load/slot_regs\[8\].u_gate/u_icg +16 to -32 ps
    [INFO FLW-0953] cts: leaf units balanced within 36 ps of the late reference at the slow corner by 4 BUFx2_ASAP7_75t_R pads; ...
    [INFO RSZ-0032] Inserted 1795 hold buffers.

Global routing added 74 hold buffers (1,869 in all), and ``make
clock-leaves`` on its routes read the ``clk`` registers at SS at mean 393.4
ps, 359.7 to 419.2 (spread 59.5), the earliest the west stage at -33.7 ps
and the latest a detector gate at +25.9 ps. Of the hold buffers after the
tree, 1,423 stand at the top level (port paths), 155 in
``u_detector/u_gamma_buf``, 74 in ``u_prior_buf`` and 61 in
``u_frontend/u_load``.

Trial 17 re-hung every unit after the late reference (``ITD_LEAF_LATE_PS`` 0
instead of 8), at four threads. It moved 12 units and padded 10, and took
1,765 + 66 hold buffers, but the latest registers stayed where they were
(419.2 ps) and the spread on global routes grew to 62.5 ps (356.7 to 419.2).
It was not taken.

Run W: trial 16 routed
----------------------

Run W continued trial 16 at eight threads: ``do-5_2_route`` to
``do-finish`` (detailed routing ended with 0 violations), ``make eco``,
``make views`` and ``signoff run --record``. With the ECO's target at 23 ps
the ECO read +23.3 ps after 8 swaps, but the sign-off read +15.7 ps at SS
in ``func``, on the clock-gating check of the west stage's gate from
``wdb_in_valid``, where the ECO had read +22.3 ps: the ECO times the flow's
SPEF with both corners in one session, the sign-off its own extraction one
corner at a time. Every other check passed, and ``clocks`` failed only
because the pending slew row no longer covered any failure. The ECO's
target was raised to 31 ps, and the ECO ran again from the routed database
(``6_final_routed.odb``): 13 swaps, +31.7 ps by its own timing. The views
check passed, and the sign-off, with both pending rows removed, printed
``SIGNOFF PASS itd: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, record``, setup +30.2 ps at SS in ``func`` and hold +9.5 ps at FF.
``runs/signoff.csv`` holds its figures. ``make clock-insertion`` on its
database read the ``clk`` registers at SS at 353.3 ps (327.5 to 377.8,
spread 50.3) and at FF at 212.4 ps (194.4 to 228.1), and ``u_sm_mem`` 54.1
and 53.7 ps ahead of the mean at SS; ``make hold-buffers`` counted 1,795 +
74 = 1,869 hold buffers.
