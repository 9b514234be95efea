2026-12-24-route: clock tree, global route and detailed route
==============================================================

``make place cts global-route route`` from the floorplan, three times (the
third is still running), with six threads up to the first tree and eight
after it. The runs changed the clock tree, fenced the pass-through stages,
added a second design repair on the global routes and moved two macros, but
none got through detailed routing, so the sign-off on the real layout did not
run.

Clock tree
----------

The first tree (2026-12-24-cts) missed hold at the fast corner by 98 ps on the
write data of the sample macros. The path shows the macro clocked late, not
early. ``cts_post.tcl`` had hung the macro clock pin straight on the leaf net
whose driver arrived nearest the target, and that leaf drove 19 registers and
a long wire to the pin::

    19   82.67   16.03   44.16  305.94 ^ clkbuf_leaf_16_clk_regs/Y (BUFx24_ASAP7_75t_R)
                357.31  157.95  463.88 ^ u_frontend/u_smp_mem_a/u_macro/clk (fakeram7_256x256)

The pin arrived 158 ps after the leaf driver at the fast corner, with a slew
of 357 ps, so the macro was clocked about 90 ps after the register mean. The
same tree spread the registers over 163 ps at the slow corner (446 to 610 ps),
put a port register 77 ps off the mean, and had 133 clock pins over 60 ps of
slew, the worst at 407 ps on the front-end gated tree. Two causes stood out:

* The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
  and above, and M5 has 19 ohm/um, so the tree builder balanced and sized
  against wires three times too resistive.
* The tree builder treats every clock gate as a macro sink and builds the
  gates a separate tree, and its BUFx24 clusters left long leaf wires.

The tree is now built with ``set_wire_rc -clock -layer M5``, of BUFx12 under a
BUFx24 root (``CTS_ARGS``). After the tree, ``cts_post.tcl`` does three
things before timing repair:

* It sizes up each tree driver whose pins see more than 60 ps at the slow
  corner, and splits a net that is still over the limit, its far half of sinks
  moving to a second driver. Each clock port gets a BUFx24 at the pin, because
  the port's driver (a BUFx4, as the specification sets it) cannot drive the
  wire to the root at mid-block.
* It places a BUFx24 in the channel beside each macro clock pin, so the pin
  sees a few microns of wire, and joins its input to the tree net within 80 um
  whose arrival brings the pin nearest 60 ps ahead of the register mean at the
  slow corner. Each choice is timed in place, because the wire to the buffer
  adds a delay that depends on distance. The first trial calibrates that delay
  and the best of three stays::

      [INFO FLW-0933] cts: 5 clock drivers sized up, 8 clock wires split for the slew limit
      [INFO FLW-0931] cts: u_frontend/u_smp_mem_a/u_macro/clk by clkbuf_macro_2 on clknet_leaf_2_clk, pin at 406 ps against a target of 399 ps
      [INFO FLW-0931] cts: u_prior_buf/u_pri_mem_0/u_macro/clk by clkbuf_macro_4 on u_prior_buf/delaynet_5_clk, pin at 402 ps against a target of 400 ps

* It repairs setup and then hold with the SDC sourced again, so port budgets
  count from the built tree. Hold is repaired with 15 ps to spare
  (``HOLD_SLACK_MARGIN``), because sign-off times extracted wires.

Hold repair then met its margin at the fast corner::

    final |       0 |    4758 |            0 |    +2.1% |  15.001 |   0.000 | u_detector/u_ext_out/gen_half[1].entries[79]$_DFF_P_/SI

Most of those buffers are on scan paths, which the flow times with
``scan_en`` free.

Pass-through stages
-------------------

The two register stages of the pass-through bus had landed anywhere along the
bus (east stage from x 2 to 213 um), because any position on the line costs
the placer the same wire. Their gated trees then spanned the block, and the
outputs drove up to 258 ps of slew against the 200 ps limit.
``macro_place.tcl`` now fences the first stage and its clock gate in the west
column and the second in the east column, both in the band at mid-height.

Global route
------------

No layer overflowed (19.9% of the resources used). Hold repair on the global
routes left stage-to-stage nets of the bus over the 200 ps slew limit (up to
270 ps), so ``grt_post.tcl`` repairs the design rules once more and routes the
changed nets incrementally. A full global route after that repair moved other
bus nets over the limit, and an incremental route started before the repair
stopped with GRT-0183 on a hold buffer's net. In the final run the repair met
ten nets, and five pins stayed over the limit, on hold buffers and
``scan_out[0]``::

    hold11194/A                           200.00  234.03  -34.03 (VIOLATED)
    scan_out[0]                           200.00  207.46   -7.46 (VIOLATED)

The worst setup path on the global routes is a pass-through input that hold
repair had padded with seven buffers against a register that the tree clocks
70 ps before the reference register::

    571.3  571.3   clock network delay (propagated)
    640.0 1211.3 ^ input external delay
    ...
     66.7 1627.4 ^ hold11216/Y (BUFx2_ASAP7_75t_R)
    -54.9   slack (VIOLATED)

The same flow before the macro move below gave +25.3 ps of setup and +12.7 ps
of hold at global route, with the registers between 437 and 528 ps, so the
tree's balance is not yet stable from one placement to the next.

Detailed route
--------------

The first detailed route stopped in its first pass on 16 macro pins, all on
the west edges of ``u_smp_mem_b`` and ``u_sm_mem``::

    Failed to find a path between pin u_frontend/u_smp_mem_b/u_macro/rd_out[10] and source aps:
    ( 328 729 3 ) (Idx) / ( 75810 34716 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net u_frontend/rdata_b\[10\] in worker of routeBox ( 75810 31920 ) ( 79800 35910 ).

Every failing path starts at the west edge of its routing window, and the
router's windows lie on a 3.99 um grid from the die origin. The pin edge of
``u_smp_mem_b`` stood 0.27 um inside a window (x 76.08 against 75.81) and that
of ``u_sm_mem`` 1.57 um, which leaves the 24 nm M4 pins no room to be reached
from the window edge across the halo. The three other macros had 1.55 um or
more on their approach side and routed. ``u_smp_mem_b`` moved 0.5 um west (x
74.5, the tolerance of the floorplan check) and ``u_sm_mem`` 1.5 um east (x
197.5), so both pin edges stand about 3 um inside a window, and the flow was
run again from the floorplan.

The second detailed route passed ``u_smp_mem_b`` but stopped again on seven
pins of ``u_sm_mem`` and two cell pins beside it. The register file brings
about 200 pins out of one 33.6 um edge, and 239 cells stood within 3 um of its
halo, so ``macro_place.tcl`` now puts a 3 um placement blockage beyond the halo
on its pin side. The same blockage was applied to the second run's global-route
database, where detailed placement moved the cells out, but the third detailed
route stopped on five pins of the register file all the same::

    Failed to find a path between pin u_detector/u_sm_mem/u_macro/wclk and source aps:
    ( 324 663 3 ) (Idx) / ( 195510 74028 ) (coords)

The paths now start in an empty strip, and the only metal between them and the
pins is a pair of core M5 straps at x 195.7 to 196.0 with a via stack from M2
on every rail, 0.5 um from the halo. Every approach on M4 has to cross that
column. The register file was moved to x 194.0, where its pin edge stands 3.5
um inside a window and 2.4 um clear of the nearest strap, and a fourth run was
started from the floorplan. It was ended in global routing, and a fifth run of
the same settings stopped there with overflow (below).

The table gives the second run at global route, which has the same tree and
repairs as the fourth.

=======================================  ====================  ======================
Figure                                   First tree            Second run, global route
=======================================  ====================  ======================
setup WNS at SS (flow SDC)               not repaired          -54.9 ps (TNS -135 ps)
hold WNS at FF (flow SDC)                -98.3 ps              +9.8 ps
hold buffers                             655                   6,459
register clock arrival at SS             446 to 610 ps         469 to 573 ps
register clock arrival at FF             273 to 432 ps         266 to 343 ps
port registers, worst from the mean      -77 ps                -50 ps (SS), -47 ps (FF)
macro pins ahead of the mean at SS       -92 to +47 ps         68 to 83 ps
macro pins ahead of the mean at FF       -90 to +46 ps         39 to 65 ps
macro clock pin slew                     up to 368 ps          27 to 28 ps
clock tree pins over 60 ps at SS         133                   70, three of them sinks
global route overflow                    0                     0
standard cells without taps              not counted           56,073
Vt mix (RVT, LVT, SLVT)                  66.2, 10.9, 22.9%     70.1, 9.9, 19.9%
=======================================  ====================  ======================

The figures of this run are read on the global routes with the flow's SDC,
which leaves ``scan_en`` and ``test_mode`` free. The macros have only a
typical view, so the macro figures are estimates.

Last attempt
------------

With ``u_sm_mem`` at x 194 and its 3 um keep-out, on commit b8a3083, the
global router did not clear its overflow in 30 extra iterations and
stopped::

    Total          3143217        715494           22.76%             2 /  5 / 100
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow is on M3 (40) and M5 (41), with a few on M4, M6 and M7. The
congestion map of this run has not been read yet. The second run's
placement of the register file (x 197.5, no keep-out) routed globally
without overflow but failed detailed routing on its pins, so the next step
is to read both maps and choose a position and keep-out that serve both
routers, rather than to move the macro again by trial.

Open
----

* No run has been routed in detail, so no database, GDS or sign-off run on the
  real layout exists yet. ``signoff/itd.toml`` names ``6_final.odb`` and
  ``6_final.gds`` of ``build/itd``.
* Setup misses by 55 ps at global route on the pass-through inputs, behind the
  hold buffers of the skew between the west stage and the reference register.
* Three clock sinks exceed 60 ps at the slow corner (up to 96 ps on a slot of
  the sample loader), and 67 internal tree pins do (up to 150 ps at the root
  buffer's input). These are slow-corner figures; sign-off's limit is at the
  typical corner.
* Five pins stay over the 200 ps slew limit after the repair on the global
  routes.
* The pass-through bus is not steered to its M6 band. The global router has no
  per-net layer range in this version, and the bus takes the free tracks.
* ASAP7 has no antenna rules, so antenna repair has nothing to do.
* ``crossings`` and ``structure`` passed on the placed database with the new
  entries of ``signoff/itd.toml``. No other sign-off check was run.
