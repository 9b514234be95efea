Insertion delay and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are timed on the routed block with its extracted
parasitics and propagated clocks, in a session of its own for each corner,
because with several corners loaded OpenSTA mixes their clock latencies.
They come from ``make clock-insertion`` and ``make hold-buffers`` on the
database of sign-off run N.

The insertion delay runs from the clock port to each register or SRAM clock
pin in functional mode. Each arrival is taken midway between the early and
the late arrival, so the 5% derates of the constraints cancel. The levels
count every buffer on the way, from the port buffer to the SRAM clock
buffer, and the clock gates are counted apart.

=====  ==========  ======  =====  ====  ===  ===  ========  ==========
Clock  Pins        Corner  Count  Mean  Min  Max  Levels    Gate delay
=====  ==========  ======  =====  ====  ===  ===  ========  ==========
clk    registers   SS      8,746  459   421  505  8 to 11   29
clk    registers   FF      8,746  272   248  299  8 to 11   15
clk    SRAM        SS      6      413   403  425  8 to 10   none
clk    SRAM        FF      6      242   228  247  8 to 10   none
pclk   registers   SS      211    258   253  272  6 to 7    30
pclk   registers   FF      211    145   141  156  6 to 7    15
=====  ==========  ======  =====  ====  ===  ===  ========  ==========

Times are in ps. The ``clk`` tree has 990 buffers and 24 clock gates, and
the ``pclk`` tree 81 buffers and 20 clock gates. 8,258 of the ``clk``
registers and 166 of the ``pclk`` registers are behind one gate, and none
is behind two. Of the mean ``clk`` register delay, the buffers take 371 ps at
SS and 201 ps at FF (9.2 levels on average), the gate 29 ps and 15 ps, and
the wires 61 ps and 57 ps.

Each SRAM clock pin is driven by its own BUFx24, whose cell delay is 47 to
55 ps at SS and 25 to 30 ps at FF. With the wire from its tree net, it adds
54 to 75 ps at SS to that net's arrival. The SRAM pins arrive 35 to 57 ps
ahead of the register mean at SS and 25 to 44 ps ahead at FF. These figures
rest on the typical-only SRAM models and are estimates.

Hold repair inserted 3,930 buffers after the tree and 458 after global
routing. They are 8.0% of the 55,017 placed instances, every one a
BUFx2_ASAP7_75t_R of 0.0729 um2, 319.9 um2 in all. Repair names each of them
``hold<N>``, and the stage is that of the first database that holds it.
Each buffer is classed by the endpoint of the worst hold path through it at
FF, timed as the flow repaired it, with ``scan_en`` and ``test_mode`` free.
The buffers sit on the paths to 2,499 endpoints, up to seven on one path.

============  =====  =====  ===========  =====  =====
Stage         SI     D      SRAM input   Other  Total
============  =====  =====  ===========  =====  =====
after tree    2,068  1,485  377          0      3,930
global route  208    115    135          0      458
============  =====  =====  ===========  =====  =====

The skew is the capture minus the launch clock arrival at FF. For a path
from an input port, the launch arrival is that of the register which the
constraints name as the port's reference. The nominal skew takes each
arrival midway between early and late. The skew as timed is that of the
hold check, the late capture less the early launch arrival and less the
reconvergence credit.

================  =====  =====  =====  =====  =====  ====
Skew (ps)         < 0    0-10   10-25  25-50  50-75  > 75
================  =====  =====  =====  =====  =====  ====
nominal, tree     1,933  1,467  297    233    0      0
nominal, route    324    91     30     13     0      0
as timed, tree    242    178    1,464  1,785  221    40
as timed, route   99     40     163    141    15     0
================  =====  =====  =====  =====  =====  ====

The nominal skew on these paths is at most 46 ps, and the hold check sees
at most 80 ps, because the derates act on the parts of the two clock paths
that are not shared. Between registers they add 21 ps on average and up to
36 ps. 2,291 buffers sit between registers behind
different clock gates, 1,733 of them in front of scan inputs, where a chain
stitched by placement crosses from one gated branch to another. 1,548 sit on
paths from input ports, whose minimum input delay is zero against the
reference register, and 1,146 of these are on the pass-through input bus.
549 sit between registers behind the same gates. The 512 in front of SRAM
inputs meet the 50 ps hold requirement of the typical-only models although
those pins are clocked early, so their count is an estimate.
