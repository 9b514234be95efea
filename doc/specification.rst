Chegutu-ITD specification
=========================

Chegutu-ITD is the iterative timing-recovery detector of a two-reader (TDMR)
hard-disk read channel. It buffers the raw 6-bit samples of both readers for
one LDPC codeword of up to 9,216 channel bits and then runs detection passes
with the LDPC decoder beside it. Each pass interpolates the stored samples
under a timing loop, equalizes the two readers to the partial-response target
1 + 2D + 2D^2 + D^3, and runs a sliding-window max-log forward-backward
detector whose extrinsic LLRs stream back to the decoder. A 257-bit write-data
bus passes through the block on its way to the write formatter.

The block is one flat ASAP7 hard macro named ``itd`` with a core clock of
850 MHz and an APB clock of 100 MHz. What is seen at the ports and registers
is given in the interface description (Chegutu-ITD interface). This document
gives the arithmetic, the pipeline, the floorplan, the clocks and the budgets.

The bit-exact reference model (``model/itd_model.py``) implements every
formula below, and the testbench compares the RTL against the cases that the
model writes.

Notation
--------

All values are two's-complement integers. ``rhu(x, n)`` is rounding half up
after a right shift by ``n`` bits, ``floor((x + 2^(n-1)) / 2^n)``, and
``rhu(x, 0) = x``. ``sat_w(x)`` saturates ``x`` to the signed ``w``-bit range
``[-2^(w-1), 2^(w-1) - 1]``. ``clamp(x, lo, hi)`` limits ``x`` to
``[lo, hi]``. A bit ``b`` maps to the symbol ``a = 1 - 2b``, so bit 0 is
``+1``. Every LLR is positive for bit 0.

Number formats
--------------

=========================  =======  ===========================================
Quantity                   Bits     Format
=========================  =======  ===========================================
raw sample ``x``           6        signed, one ADC step per LSB
interpolated ``y``         8        signed, half an ADC step per LSB
equalizer coefficient      8        signed, 1/64 per LSB
equalizer output ``z``     8        signed, 8 LSB per target level unit
prior ``L``                5        signed, 0.5 nat per LSB
soft symbol                5        signed, 8 per unit (table below)
target value ``d``         7        signed, same scale as ``z``
timing error ``e``         16       signed
frequency ``f``            16       signed, 2^-16 sample per bit
frequency accumulator      31       signed, 2^-31 sample per bit
``F``
phase                      15.16    sample index and fraction, index -1 at step -1 for a PHASE_INIT pointer of 0
branch metric              5        unsigned, 0 to 31
state metric               8        unsigned, modulo 256
a-posteriori LLR           10       signed, branch-metric units
extrinsic LLR ``E``        6        signed, prior units
=========================  =======  ===========================================

Loading
-------

A LOAD of ``B`` beats (1 to 2,560) takes ``B`` sample beats. Beat ``m``
carries samples ``4m`` to ``4m + 3`` of reader A in bits 23:0 and of reader B
in bits 47:24, oldest in the low bits. Sample ``s`` of a reader is stored in
row ``floor(s / 40)`` of that reader's sample macro, in bits
``6(s mod 40) + 5`` down to ``6(s mod 40)``. Bits 255:240 of a row are
written as zero. A row is assembled in flops and written whole after its tenth
beat, and the last row is written when the ``B``-th beat arrives, whether it
is full or not.

The loaded length ``S = 4B`` is kept until the next LOAD or a core reset,
which sets it to zero. In a pass, a sample ``x[s]`` with ``s < 0`` or
``s >= S`` reads as zero, whatever the macro holds.

Pass front end
--------------

A pass of ``N`` windows (1 to 144) detects ``K = 64N`` bits. The front end
computes one interpolated sample per reader at each step ``n = -1 .. K + 2``,
and the equalizer output of bit ``k`` at step ``k + 2``. Step -1 only brings
``y_(-1)``, which the last tap of ``z_0`` needs. The last step only brings
``z_K``, which serves as the look-ahead sample of bit ``K - 1`` in the timing
error detector and is not passed to the detector.

Phase
~~~~~

The phase at step ``n`` is ``theta_n = P_n + mu_n / 65536`` with integer
pointer ``P_n`` (15 bits) and fraction ``mu_n`` (16 bits). A pass starts at
step -1, one sample before PHASE_INIT: ``P_(-1)`` is PHASE_INIT's integer
field less one, so -1 for a pointer of 0, ``mu_(-1)`` its fraction field,
``f_(-1) = 0`` and the frequency accumulator ``F_(-1)`` is FREQ_INIT times
``2^15``. For
``n >= -1``::

    e_in   = e_(n-11)            (zero when n - 11 < 1)
    p_n    = rhu(16 * e_in, KP)
    step_n = clamp(65536 + f_n + p_n, 0, 131072)
    theta_(n+1) = theta_n + step_n / 65536
    F_(n+1) = sat_31(F_n + e_in * 2^(15 - KI))
    f_(n+1) = sat_16(rhu(F_(n+1), 15))

``KP`` and ``KI`` are the LOOP_GAIN fields (0 to 15). Step -1 has no error
and ``f_(-1)`` is zero, so it advances by exactly one sample, and step 0 is
at PHASE_INIT with ``f_0`` equal to FREQ_INIT. The integral term enters the
accumulator exactly, 15 bits below the LSB of ``f``, so an error smaller than
``2^KI`` still moves the frequency over many steps. The integer advance of
the pointer, ``P_(n+1) - P_n``, is 0, 1 or 2. FREQ_LAST reports ``f`` after
the last step of the pass. The phase and the accumulator are separate
one-cycle register loops, and ``f`` is registered, so the rounding of ``F``
adds nothing to the phase loop.

Interpolator
~~~~~~~~~~~~

With ``phi_n = floor(mu_n / 2048)`` (0 to 31)::

    y_n = sat_8(rhu(c[phi][0] x[P-1] + c[phi][1] x[P] + c[phi][2] x[P+1] + c[phi][3] x[P+2], 5))

for each reader, with ``P = P_n``. The table ``c`` holds cubic Lagrange
weights at ``mu = phi / 32``, each rounded half up from 64 times its value,
with ``c[phi][1]`` then corrected so that each row sums to 64.

=====  ====  ====  ====  ====    =====  ====  ====  ====  ====
phi    c0    c1    c2    c3      phi    c0    c1    c2    c3
=====  ====  ====  ====  ====    =====  ====  ====  ====  ====
0      0     64    0     0       16     -4    36    36    -4
1      -1    63    2     0       17     -4    34    38    -4
2      -1    62    4     -1      18     -4    32    40    -4
3      -2    61    6     -1      19     -4    29    43    -4
4      -2    59    8     -1      20     -3    26    45    -4
5      -3    58    11    -2      21     -3    24    47    -4
6      -3    56    13    -2      22     -3    22    49    -4
7      -3    54    15    -2      23     -3    20    51    -4
8      -3    51    18    -2      24     -2    16    53    -3
9      -4    51    20    -3      25     -2    15    54    -3
10     -4    49    22    -3      26     -2    13    56    -3
11     -4    47    24    -3      27     -2    11    58    -3
12     -4    44    27    -3      28     -1    8     59    -2
13     -4    43    29    -4      29     -1    7     60    -2
14     -4    41    31    -4      30     -1    4     62    -1
15     -4    38    34    -4      31     0     2     63    -1
=====  ====  ====  ====  ====    =====  ====  ====  ====  ====

Equalizer
~~~~~~~~~

The equalizer has ``T = EQ_TAPS`` taps per reader (4 to 10) with coefficients
``gA[j]`` and ``gB[j]`` from the EQ_A and EQ_B registers. The cursor is tap 2,
so taps 0 and 1 are pre-cursor taps for every ``T``::

    z_k = sat_8(rhu(sum over j = 0 .. T-1 of (gA[j] yA_(k+2-j) + gB[j] yB_(k+2-j)), 6))

with ``y_n = 0`` for ``n < -1``. At the design's four taps every sample that
``z_0`` uses is interpolated. At ``T`` taps of five or more, the taps of
``z_0`` to ``z_(T-5)`` that reach before step -1 read zero.

Timing error detector
~~~~~~~~~~~~~~~~~~~~~

In a pass without priors the target values come from an eight-state search
over the trellis of the detector, with the state ``s`` and the branch level
``r`` as defined under Branch metrics. The search decides each bit one step
late, after one sample of look-ahead. Its cost of ``z_k`` against a level
``r`` (-6 to 6) is the branch metric without prior::

    c_k(r) = min(31, floor((z_k - 8 r)^2 / 32))

The search metrics ``m_k(s)`` are 8-bit, wrap modulo 256 and are all zero
before bit 0. Each step is the forward step of the detector on these costs,
and ``x_k(s')`` records the predecessor that it takes::

    m_k(s') = minmod over x in {0, 1} of (m_(k-1)(s_x) + c_k(r(s_x, b))) mod 256,
              with s_x = 2 (s' mod 4) + x and b = floor(s' / 4)
    x_k(s') = the x taken, 1 when the two sums are equal

Bit ``k`` is read out once ``z_(k+1)`` is known. A state ``s' = 4 b_k +
2 b_(k-1) + b_(k-2)`` leaves on two branches whose levels are ``w - 1`` and
``w + 1``, with ``w = 2 a_k + 2 a_(k-1) + a_(k-2)``, and its look-ahead value
adds the cost of the nearer one::

    v_k(s') = (m_k(s') + min(c_(k+1)(w - 1), c_(k+1)(w + 1))) mod 256

The winner ``S_k`` is the state of smallest ``v_k``, with ties to the lower
state, where ``u`` is smaller than ``v`` when ``(u - v) mod 256`` is 128 or
more. The target value is the branch level of the winner's own survivor::

    b_k = floor(S_k / 4),  b_(k-1) = floor(S_k / 2) mod 2,  b_(k-2) = S_k mod 2,  b_(k-3) = x_k(S_k)
    d_k = 8 (a_k + 2 a_(k-1) + 2 a_(k-2) + a_(k-3))

``d_(k-1)`` and ``d_k`` come from two winners and need not agree on the bits
that they share. The metrics of one step spread by at most 93, as in the
detector (below), and the look-ahead cost adds at most 31, so two compared
values differ by at most 124 and the modulo compare is exact. The model
asserts this bound on every compare of every case. Costs clamped above 31
would break it.

In a pass with priors each prior gives a soft symbol ``s_k = T[L_k]`` from the
table below, which is 8 tanh(L/4) rounded half up, and::

    d_k = s_k + 2 s_(k-1) + 2 s_(k-2) + s_(k-3)

with ``s_n = 0`` for ``n < 0``.

=====  ==========================================================
L      -16 .. -7  -6  -5  -4  -3  -2  -1  0  1  2  3  4  5  6  7 .. 15
T[L]   -8         -7  -7  -6  -5  -4  -2  0  2  4  5  6  7  7  8
=====  ==========================================================

The Mueller-Muller error of bit ``k`` is::

    e_k = z_k d_(k-1) - z_(k-1) d_k

with ``z_(-1) = d_(-1) = 0``. Its sign makes a positive error mean that the
sampling instant is early, so that ``p_n`` and ``i_n`` push the phase later.

Loop latency
~~~~~~~~~~~~

``z_k`` needs ``y_(k+2)``, which is interpolated at the phase of step
``k + 2``, and in both passes ``e_k`` first moves the phase of step
``k + 12``. The pipeline advances one step a cycle, and the cycles add up to
12 against the bound of 12:

========================  ======  ==============================================================
Stage                     Cycles  Work
========================  ======  ==============================================================
sample fetch              1       window of the step's samples from the row buffers
interpolation             2       products, then sum and rounding
pre-cursor wait           2       ``z_k`` waits for the pre-cursor samples ``y_(k+1)`` and ``y_(k+2)``
equalization              3       products, group sums, total and saturation into ``z_k``
costs                     1       level and look-ahead costs of ``z_k``, or the products with priors
search step               1       ``m_k`` and ``x_k``, costs of ``z_(k+1)``, or the error with priors
readout and loop filter   1       look-ahead values, winner, ``d_k``, ``e_k``, the KP and KI shifts
phase update              1       phase accumulator and frequency
========================  ======  ==============================================================

With priors, the target value and the two products are formed in the cycle
of the costs and the error in the cycle of the search step, so that both
passes share the loop filter stage and the same ``e_in``. The pre-cursor
wait is ``p = 2`` for every ``EQ_TAPS``, because the cursor is tap 2 at every
length and the taps after it are post-cursor taps.

Detector
--------

Branch metrics
~~~~~~~~~~~~~~

The trellis state before bit ``k`` is ``s = 4 b_(k-1) + 2 b_(k-2) + b_(k-3)``.
Input bit ``b = b_k`` leads to ``s' = 4 b + floor(s / 2)``. The branch's
noiseless value is ``r = a_k + 2 a_(k-1) + 2 a_(k-2) + a_(k-3)`` and::

    c     = min(31, floor((z_k - 8 r)^2 / 32))
    pen   = max(L_k, 0) if b = 1, else max(-L_k, 0)
    gamma = min(31, c + pen)

``L_k`` is zero in a pass without priors. Every branch metric lies in 0 to 31,
which is the clamp that keeps the modulo compare exact (below).

Recursions
~~~~~~~~~~

State metrics are costs, so the smaller one wins. They are 8-bit and wrap
modulo 256, which is the one intended exception to saturating arithmetic. The
compare of two metrics ``u`` and ``v`` takes ``u`` when ``(u - v) mod 256`` is
128 or more, and ``v`` otherwise. Each recursion step is::

    alpha_k(s')   = minmod over x in {0, 1} of (alpha_(k-1)(s_x) + gamma_k(s_x, b)) mod 256,
                    with s_x = 2 (s' mod 4) + x and b = floor(s' / 4)
    beta_(k-1)(s) = minmod over b in {0, 1} of (beta_k(s'(s, b)) + gamma_k(s, b)) mod 256

Metrics never decrease along a path and every state is reachable from every
other in three steps, so the spread of the metrics of one step is at most
3 x 31 = 93, and two compared sums differ by at most 93 + 31 = 124, less
than 128. The model asserts this bound on every step of every case.

Window schedule
~~~~~~~~~~~~~~~

Windows are 64 bits. Window ``j`` holds bits ``64j`` to ``64j + 63`` and
arrives in slot ``j``. Three recursions of the same add-compare-select unit
(``itd_acs``) run one step a cycle:

==========================  ======  ============================================
Recursion                   Slot    Start and direction
==========================  ======  ============================================
acquisition of window j     j + 1   all metrics 0 after bit 64j + 63, backward
forward of window j         j + 2   alpha after bit 64j - 1 (all 0 for j = 0), forward, writes bank j mod 2
backward of window j        j + 3   acquisition result of window j + 1 (all 0 for the last window), backward
==========================  ======  ============================================

The forward recursion writes ``alpha_(k-1)`` (the metrics before bit ``k``)
to row ``64 (j mod 2) + (k mod 64)`` of ``u_sm_mem``, and the backward
recursion reads them in reverse.

LLRs
~~~~

At bit ``k`` the backward recursion holds ``beta_k``, and with
``alpha_(k-1)`` from the metric memory the LLR unit forms, for each of the 16
branches, ``M = ar(s) + gamma_k(s, b) + br(s')`` where ``ar(s)`` is
``(alpha_(k-1)(s) - alpha_(k-1)(0)) mod 256`` read as a signed 8-bit number
(values 128 to 255 stand for -128 to -1), and likewise ``br`` against
``beta_k(0)``. Both differences are exact because the spread is under 128.
Then::

    LLR_k = (min of M over branches with b = 1) - (min of M over branches with b = 0)
    E_k   = sat_6(rhu((DAMP + 1) (LLR_k - L_k), 3))

DAMP is the EXT_DAMP register of the pass's snapshot, so the extrinsics are
damped by ``(DAMP + 1)/8``, from 1/8 to 8/8, ahead of the decoder. Its reset
value 5 gives the usual 3/4 of max-log detectors, and since
``rhu(6x, 3) = rhu(3x, 2)`` for every ``x`` the outputs then equal those of
release 1.1, whose damping is fixed at ``sat_6(rhu(3 (LLR_k - L_k), 2))``.

The LLR unit computes this as ``sat_6((k LLR_k - (k L_k - 4)) >> 3)`` with
``k = DAMP + 1``. The offset ``k L_k - 4`` lies in -132 to 116 and is formed
in the unit's first stage as a 9-bit number (the only case that needs the
ninth bit is DAMP 7 with ``L_k = -16``). It travels with the LLR to the last
stage, where the difference, at most 8,316 in magnitude, is a 15-bit number.
The shift is arithmetic. The unit keeps its five stages, so the pass length
is that of release 1.1.

Output order
~~~~~~~~~~~~

The backward recursion produces a window's LLRs from bit 63 down to bit 0. A
double-buffered 64-entry reorder buffer returns them to bit order, and each
extrinsic beat ``m`` carries ``E_(2m)`` in bits 5:0 and ``E_(2m+1)`` in bits
11:6. A pass sends ``32N`` beats.

Pipeline and cycle counts
-------------------------

A pass moves the whole pipeline one step per cycle under one ``advance``
enable. ``advance`` falls only when the extrinsic output FIFO is nearly full
or when the prior row that the front end needs next has not been written yet
in this pass. With the decoder ready and the priors written ahead, a pass
never stalls after its first prior row.

A pass of ``N`` windows takes ``64N`` steps to bring in its windows, three
slots of detector latency (192 cycles), half a slot to send the last window
(32 cycles) and the pipeline fill of the front end and the detector. The
front end's look-ahead step overlaps the detector latency and adds no cycle,
and step -1 adds one. The fill depends on PHASE_INIT's pointer ``P_0``, at
one cycle for each 40-sample row before the row of the first sample read,
``x[P_0 - 2]``. Without stalls, with or without priors written ahead,
PASS_CYCLES is ``64N + 248 + floor((P_0 - 2) / 40)`` for every ``P_0`` from 0
to 255. That is ``64N + 247`` at ``P_0`` of 0 and 1 and ``64N + 254`` at 255,
so 9,463 to 9,470 cycles for ``N = 144`` against the budget of 9,600. A
load of ``B`` beats takes ``B`` cycles plus the row write and the handshake, so a
codeword of 9,216 bits with 1% frequency margin (2,330 beats) loads in about
2,340 cycles against the budget of 2,800. Four instances at one load and two
passes a codeword carry ``4 x 9,216 x 850 MHz / (load + 2 x pass)`` of channel
bits, about 1.47 Gb/s against the target of 1.4 Gb/s. The workload run of the
testbench measures these figures.

Clocks and resets
-----------------

=========  ================================================  ==============
Name       Use                                               Frequency
=========  ================================================  ==============
``clk``    core clock: every datapath register and SRAM      850 MHz
``pclk``   APB clock: register file and interrupt            100 MHz, asynchronous
=========  ================================================  ==============

Each reset is synchronized into both domains by a chain of three scan flops,
and the raw reset reaches nothing else. The ``clk`` logic takes its reset
from the third stage and the ready outputs from the second, so the readies
fall one cycle ahead of the reset. The ``pclk`` register file and its half of
the command crossing take ``presetn`` from the second stage, so that a write
in the first ``pclk`` cycle after the reset is served. Registers use the synchronized reset
of their own domain synchronously, or no reset where the datapath does not
need one, because no ASAP7 scan flop has an asynchronous reset. ``test_mode``
holds every synchronized reset released. Every clock gate opens while its own
domain's reset is asserted, so that the synchronous resets reach the
registers behind it. The two pass-through gates are the exception, because
no register behind them has a reset. What each reset does at the ports is given in the
interface description.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 3 ``pclk`` cycles (30 ns). The
``pclk`` synchronizer of the other domain's reset then samples it low on at
least two ``pclk`` edges, whatever the phase of the assertion, and the
``clk`` side sees it for more than 20 cycles, which covers its three-stage
synchronizer, the one-cycle ready lead and the longest pipeline that the
reset must clear. The command crossing is cleared in both domains while
either synchronized reset is asserted.

Scan
~~~~

Every flop is on one of eight scan chains (``scan_in[7:0]``,
``scan_out[7:0]``). Chain 0 holds the ``pclk`` flops and chains 1 to 7 the
``clk`` flops, about 1,000 flops each. No chain ends on a synchronizer's first
stage. Clock gates are ICG cells behind the wrapper ``itd_cgate``, with the
test enable on ``scan_en``. In shift mode both clocks run at 100 MHz with
``test_mode`` and ``scan_en`` high.

The chains are stitched twice. After global placement they follow location
only, so that placement sees the scan wires. After the clock tree, and before
its hold repair, they are stitched again leaf by leaf: the flops are grouped
by the clock net that drives their clock pins, the leaves of each band of rows
are taken eastward in its lower half and westward in its upper half, and the
flops of a leaf in the direction of travel. The sequence is then cut into
chains of equal length with the same ports, so that only the joints between
leaves cross any skew, and every chain starts and ends near the scan pins on
the west edge. Each chain starts on the output of its ``scan_in`` pin's input
buffer and ends on the input of its ``scan_out`` pin's output buffer. A chain
ends on a flop that is neither a synchronizer's first stage nor behind a
clock gate, taking the last such flop of its sequence, because OpenSTA passes
no clock edge through a gate whose test enable is held and would time no
path to ``scan_out`` in shift mode. The chain order file of the hand-off
views is written from this second stitch.

Floorplan
---------

The block is a 2:1 rectangle, long side east-west, with its core sized so
that the synthesized cell area plus the macro area fills 54% of it. The
macros take 8,676 um2 (two 33.25 x 84.0 um sample macros, two
16.72 x 84.0 um prior macros and one 8.36 x 33.6 um register file). The RTL
was frozen at commit 5e600eb (``EQ_TAPS`` 4, with the first-pass search of the
timing error detector), and every later RTL change names in its commit the
report, review finding or failing test that calls for it. The outline was
fixed at that freeze from the flow's synthesis of the frozen RTL, which gives
6,191.1 um2 of standard cells (46,955 cells). The RTL changed after the freeze
for review cases S1, S2 and F3 (commit 644cbf3) and for the search readout
path that the change of S1 lengthened (commits 9900101 and 2772611). The
outline stays as frozen, and its cell-area figure is not derived again.
The core height is the smallest multiple of the 0.27 um row that holds
(6,191.1 + 8,675.9) / 0.54 = 27,531 um2 in a 2:1 die with a 1.08 um ring.

==========  ===============  ===============  ==============
Outline     Width (um)       Height (um)      Area (um2)
==========  ===============  ===============  ==============
die         238.14           119.07           28,355
core        235.98           116.91           27,589
==========  ===============  ===============  ==============

The macros are 84 um tall in a core 117 um tall, so they cannot be stacked,
and each pair is placed flush with the edge whose interface feeds it.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Region
     - Position (um, x from west, y from south)
     - Contents
   * - west column
     - x 0 to 12
     - APB register file, synchronizers, first pass-through stage
   * - sample macros
     - flush north, ``u_smp_mem_a`` at x 12 (MY), ``u_smp_mem_b`` at x 74.5 (R0)
     - pins face the sample channel
   * - sample channel
     - x 45 to 75
     - sample loader, row buffers, fetch, interpolators
   * - front-end strip
     - x 12 to 118, y 0 to 32
     - equalizer, timing loop
   * - prior macros
     - flush south, ``u_pri_mem_0`` at x 120 (MY), ``u_pri_mem_1`` at x 157 (R0)
     - pins face the prior channel
   * - prior channel
     - x 137 to 157
     - prior packer and reader
   * - detector
     - x 175 to 225, and x 118 to 175 above the prior macros
     - window buffers, recursions, ``u_sm_mem`` at x 194 (R0) flush north, LLR, reorder buffer
   * - east column
     - x 225 to 232
     - second pass-through stage

The macros sit on the manufacturing grid in R0 or MY only, because their
pins are on M4 at one edge, with a 2 um halo in which the rows are cut.
``u_smp_mem_b`` stands at x 74.5 rather than 75, because the detailed
router works in windows on a 3.99 um grid and could not reach pins that
stood just inside a window edge. The register file sits flush north at x 194,
above the band of the pass-through bus, so that the bus does not cross it on
M6, the only layer that crosses it east-west. It also has
a 3 um placement keep-out beyond its halo on its pin side, and no core M5
strap stands in the halo or within 5.4 um in front of that edge, so that its
pins at a 0.144 um pitch on M4 can be reached without crossing a column of
strap vias. The two pass-through stages are fenced in the west and east
columns, in a 36 um band at mid-height, so that the long wire is the
stage-to-stage path. Each fence also holds the port and hold buffers of its
stage.

The timing loop (``u_frontend/u_loop`` with its search) is held by an
inclusive region through global placement, in the front-end strip under the
mouth of the sample channel, from the west sample macro's halo to the east
sample macro's east edge (x 48.3 to 108.8 um and y 1.1 to 31.9 um from the
die's south-west corner). That is where its neighbours in the phase
loop meet, the equalizer in the strip and the fetch at the foot of the
channel. Without it the placer spread the search about 45 um east of the
strip and put the loop filter 50 um up the channel, and the readout path
crossed both, with its launch clock on a gated leaf about 100 ps later than
its capture clock. The region is released once global placement ends,
because repair and tree buffers on the loop's nets join no group and the
legalizer could not move them out of a region 31 um tall. Pins
are placed by edge: clocks, resets, APB, scan and the pass-through input on
the west edge, the pass-through output on the east edge, the sample stream on
the north edge and the prior and extrinsic streams on the south edge. The
257 pass-through pins sit in a band of about 19 um at mid-height on both
edges. Signals route on M2 to M7, and M8 and M9 carry only the power mesh
with the block's power pins on M9. The detector region holds about 7,000 um2
of rows, which keeps its placed density under 50%.

Timing budgets
--------------

The core clock period is 1,176 ps with 35 ps of setup and 8 ps of hold
uncertainty, and every cell and net carries a 5% derate early and late (10%
on the macros, which have only a typical timing view). Port delays count from
the mean clock arrival at the registers.

======================  ===============  ============================================
Path                    External delay   Budget inside the block
======================  ===============  ============================================
register to register    none             1,176 - 35 = 1,141 ps, less the derate
``smp_*`` port          530 ps           1,176 - 530 - 35 = 611 ps
``pri_*``, ``ext_*``    470 ps           1,176 - 470 - 35 = 671 ps
``wdb_*`` port          640 ps           1,176 - 640 - 35 = 501 ps
APB port                5,000 ps         10,000 - 5,000 - 35 = 4,965 ps
crossings clk to pclk   none             bounded at 1,176 ps, no hold check
======================  ===============  ============================================

The three single-cycle loops, the add-compare-select step of the detector,
the search step of the timing error detector and the phase accumulator, are
built to close in RVT at the slow corner with at least 15% of the period to
spare after placement. The readout of the search is not a loop and is held
to the period alone. It is built with a one-hot winner from all 28
pairwise compares, an error candidate selected by each state's own
predecessor choice while the compares settle, and ``3 z`` registered a cycle
ahead, so that the winner drives only the last select ahead of the shifts.

Clock tree
~~~~~~~~~~

``clk`` enters at mid-height on the west edge, where a BUFx24 takes the
wire from the port to the root at the centre of the core. Every clock gate
of more than 24 registers is cloned in the flow, one clone for each compact
group of its registers (at most 24 registers within 24 um of
half-perimeter; a group of fewer than 16 may span up to 48 um), and every
gate of that size drives its registers directly as an ICGx5, so each gate is
a leaf of the tree. The group size is set by the clock-pin slew: with groups
of 36 a gate driving 36 registers over 23 um read 78.0 ps at TT on global
routes against the limit of 60, and with groups of 24 no register pin read
more than 48.1 ps (trials 11 and 15 of 2026-12-25-tree). The clones share the
original gate's enable and test enable, and the sign-off's equivalence check
passed with cloned gates in run T of 2026-12-25-tree. The tree builder then
builds two H-trees of BUFx12 to BUFx24 under the root: one to the gates,
clustered by four within 40 um, and one to the 488 registers that are behind
no gate. Its delay buffers are removed, because they padded every branch to
the slowest one. A gate that the tree builder hangs one level short gets a
buffer in front of it, and the ungated registers' tree gets the buffers that
line its mean up with the gated registers, which arrive one gate delay later
than the gate inputs.

The gates of the two pass-through stages are not cloned. Each keeps a tree of
its own and is hung on the tree net within 120 um, padded with up to three
buffers where the net is early, that puts its registers nearest a set offset
from the mean at the slow corner: 20 ps early for the west stage, for the
input hold of ``wdb_in_data``, and 15 ps late for the east stage, for the
output hold of ``wdb_out_data``. A late net costs twice its lateness in that
choice, because only an early one can be padded. The offsets are bounded by
the 60 ps that the ``clk`` registers may spread at the slow corner.

Last, after the SRAM clock pins are hung (below), the leaves are balanced.
Without the delay buffers the gate inputs arrive as the H-tree's wires leave
them, over 40 ps apart at the same depth on one placement. Each leaf driver
that drives only register clock pins, a gate or a buffer of the ungated
tree, is a unit; the pass-through stages and the SRAM pins keep their own
offsets. The late reference is the time at the slow corner that all but 3%
of the registers reach. A unit more than 8 ps after it is hung on the
nearest of three tree nets within 40 um that brings it nearer the middle of
the band, and a unit more than 36 ps before it gets BUFx2 pads in front of
its clock input. The ``clk`` registers then spread 59.5 ps on global routes
(trial 16 of 2026-12-25-tree).

Every tree pin is held to the 60 ps clock-pin limit at the slow corner by
sizing drivers and splitting nets, and a net that reaches register,
clock-gate or macro clock pins is held to 48 ps there. The 20% covers the
worst gap seen between that estimate and the extracted wire at TT, where the
limit is judged: a ``pclk`` leaf with one register 45 um from its other
sixteen read 53.3 ps estimated and 62.2 ps extracted (run K of
2026-12-24-first-pass), a factor of 1.17. A split net keeps the half of its
sinks nearer the driver, halved along the longer side of their box.

The SRAM clock pins are kept off the tree builder, which would put them on a
tree of their own. Afterwards each gets a buffer in the channel beside its
pin, joined to a tree net so that the pin arrives ahead of the register mean
at the slow corner: the register file ``u_sm_mem`` by 60 ps, as planned, and
the four fakerams by 90 ps. Every macro input needs 50 ps of hold, and the
advance shrinks to about 0.6 times at the fast corner, where hold is judged.
At 60 ps the fakerams took 711 hold buffers at their inputs once the
registers that write them arrived at the mean, and none at 90 ps (trials 4
and 6 of 2026-12-25-tree). The input paths of the fakerams have the setup
margin for it, and their read paths gain it. A pin that comes out early is
driven by a weaker buffer. ``pclk`` has its own tree in the west column.

Insertion delay and hold buffers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The figures below are timed on the routed block with its extracted
parasitics and propagated clocks, in a session of its own for each corner,
because with several corners loaded OpenSTA mixes their clock latencies.
They come from ``make clock-insertion`` and ``make hold-buffers`` on the
final database of release 1.1 (the release run of
2026-12-25-release-1.1). Release 1.0 had a mean of 450.5 ps (394.7 to 494.4)
at SS through 7 to 11 levels, and 4,173 hold buffers.

The insertion delay runs from the clock port to each register or SRAM clock
pin in functional mode. Each arrival is taken midway between the early and
the late arrival, so the 5% derates of the constraints cancel. The levels
count every buffer on the way, from the port buffer to the SRAM clock
buffer, and the clock gates are counted apart.

=====  ==========  ======  =====  =====  =====  =====  ========  ==========
Clock  Pins        Corner  Count  Mean   Min    Max    Levels    Gate delay
=====  ==========  ======  =====  =====  =====  =====  ========  ==========
clk    registers   SS      8,804  353.3  327.5  377.8  5 to 8    46.9
clk    registers   FF      8,804  212.4  194.4  228.1  5 to 8    23.3
clk    SRAM        SS      6      275.8  259.6  299.6  4 to 6    none
clk    SRAM        FF      6      164.6  153.8  179.1  4 to 6    none
pclk   registers   SS      214    163.3  133.7  181.7  2 to 3    36.2
pclk   registers   FF      214    89.2   73.1   98.9   2 to 3    18.5
=====  ==========  ======  =====  =====  =====  =====  ========  ==========

Times are in ps, and the gate delay is the mean over the gated registers.
The ``clk`` tree has 204 buffers and 366 clock gates, and the ``pclk`` tree
14 buffers and 21 clock gates. 8,316 of the ``clk`` registers and 166 of the
``pclk`` registers are behind one gate, and none is behind two. The
``clk`` registers spread 50.3 ps at SS, within the 60 ps bound, and the
earliest of them are those of the west pass-through stage.

The register file's pins arrive 54.1 and 53.7 ps ahead of the register mean
at SS and 33.5 and 33.3 ps at FF, and the four fakeram pins 84.6 to 93.7 ps
at SS and 51.6 to 58.6 ps at FF. These figures rest on the typical-only SRAM
models and are estimates.

Hold repair inserted 1,795 buffers after the tree and 74 after global
routing, every one a BUFx2, 1,867 of them in RVT and two that the timing ECO
moved to LVT and SLVT, 136.3 um2 in all. Repair names each of them ``hold<N>``, and the stage
is that of the first database that holds it. Each buffer is classed by the
endpoint of the worst hold path through it at FF, timed as the flow repaired
it, with ``scan_en`` and ``test_mode`` free.

============  =====  =====  ===========  =====  =====
Stage         SI     D      SRAM input   Other  Total
============  =====  =====  ===========  =====  =====
after tree    195    1,595  5            0      1,795
global route  26     47     1            0      74
============  =====  =====  ===========  =====  =====

1,298 of the buffers sit on paths from input ports, whose minimum input
delay is zero against the mean register arrival: 986 on ``wdb_in_data``,
167 on ``smp_data``, 90 on ``pri_data``, 29 on ``scan_in``, 19 on
``apb_pwdata`` and 7 on single-bit inputs. Such a path needs the hold time,
the 8 ps of uncertainty and the flow's 15 ps of margin, less what its
capturing register gains by arriving before the mean. The west stage arrives
about 22 ps before the mean at SS and 18 ps at FF, less than the hold need of
a pass-through bit, so ``wdb_in_data`` takes about four buffers a bit. 564
sit between registers whose clocks pass through different gates, where the
derates act on the parts of the two clock paths that are not shared, and 7
between registers behind the same gate. The skew as the hold check times it
ranges from -13.3 to 50.2 ps on these paths.

Port drivers and loads
~~~~~~~~~~~~~~~~~~~~~~

Every data input is driven by a BUFx2 in RVT, which stands for the output
register of the neighbouring block and gives slow edges, so that the budgets
are not flattered. The clock inputs are driven by a BUFx4, a leaf of the
SoC's clock tree. Every output drives 4 fF (the input of the adjacent block
plus about 20 um of wire), and the pass-through outputs drive 10 fF because
their far end needs a repeater about 50 um from the pin. The maximum
transition is 200 ps everywhere.

Repair margins and the timing ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow repairs on estimated wires, and sign-off times the extracted ones.
Between the two, the worst setup slack at SS moved by -10 ps to +3 ps and the
worst hold slack at FF by about -17 ps to -7 ps over runs K and L of
2026-12-24-first-pass and 2026-12-24-signoff. Hold is repaired with 15 ps to
spare at the fast corner, setup with none, and slew to 70% of its limit.
A wider hold margin was tried and dropped: 25 ps took 10,956
hold buffers after the tree, against 3,930 at 15 ps (run M, stopped in
detailed routing).

What the margins leave is closed on the routed database by ``make eco``,
which is part of ``make signoff``. It reads the flow's extracted parasitics at
both corners, which gave the same worst slacks as sign-off on run L to
0.1 ps. On the worst setup path it moves cells to a faster threshold flavour,
and on the worst hold path it moves the capturing register's clock branch to
a faster flavour and fast data cells to a slower one, until setup at SS has
31 ps and hold at FF 3 ps to spare. The setup target keeps the 22.3 ps that
release 1.0 signed off with, plus 8 ps, because the ECO read 22.3 ps on the
west stage's gate enable where the sign-off read 15.7 ps (run W of
2026-12-25-tree). A swap stands only when its endpoint gains and the other check
stays at 3 ps or at its earlier figure. The flavours of a cell share one
footprint and one pin layout, so the routing and its parasitics stand and
only the GDS is streamed again. The routed database before the ECO is kept
as ``6_final_routed.odb``.

Hand-off views
--------------

``make views`` writes the views of the routed block to ``build/itd/views``
from the final database and its parasitics, one corner in each session, and
then reads them back in OpenSTA (``make views-check``). The views need
nothing beyond the kit's Liberty and one another.

======================================  =====================================================
File                                    Content
======================================  =====================================================
``itd.v``, ``itd.lef``                  netlist without physical cells, abstract
``itd.spef``                            parasitics of the final database
``itd_MODE_CORNER.sdc``                 constraints of mode ``func`` or ``shift`` at SS or FF
``itd_ss.lib``, ``itd_ff.lib``          timing model with the late clock-to-output delays
``itd_ss_min.lib``, ``itd_ff_min.lib``  the same model with the early ones
``itd_vt_mix.csv``                      placed cells by threshold flavour (``make vt-mix``)
======================================  =====================================================

The flow's SDC takes its port budgets from the mean clock arrival at the
registers through the sign-off tool's helper, which refers every port delay
to the clock pin of the register nearest the mean. The hand-off SDC of a
corner gives that register's early and late arrival as numbers and adds
them to the budgets, so a port delay holds the same time at that corner.
Every other constraint and the reason for every exception are the flow's.

The timing model is written by ``write_timing_model`` without the port
drivers, and its figures are then taken again from the flat block with the
drivers of "Port drivers and loads", because ``write_timing_model`` sets the
derates aside and keeps only the late clock-to-output delay. Its input
checks carry the derates, and its delays do not, since a timer derates a
model's delays but not its checks. Each figure counts from the model's pin
as OpenSTA sees it with those drivers and loads, where the model matches the
flat block. For other drivers and loads the model has only
write_timing_model's load slopes and the pin capacitance, which stands for
the whole port net. Without derates the early clock-to-output delays are 12
to 32 ps shorter than the late ones at SS (6 to 17 ps at FF), because early
timing takes the smaller pin capacitances and slews, so they stand in a
second file that is read with ``read_liberty -min``. The model covers the
functional mode.

The check holds every port group, and for the SDC also the paths between
registers, to these limits at SS and at FF:

=============================================  ===========================
Comparison                                     Limit
=============================================  ===========================
hand-off SDC against the flow SDC, both modes  worst slack within 1 ps
timing model against the flat block, ``func``  no more than 2 ps optimistic
=============================================  ===========================

In shift mode OpenSTA passes no rising edge through a clock gate whose SE is
held at 1, so the registers behind the gates are not timed with either SDC,
and the mean arrival of that mode is taken over the other registers. The scan
inputs reach only such registers, and for them the check compares the input
arrivals that the two SDCs give instead.

Size
----

The block is planned at about 47,000 placed standard cells with the five
SRAMs. This estimate sets ``EQ_TAPS`` below and the outline, and the
README compares the placed count with it. The sign-off's size check is set
at 94,000 cells, twice the estimate, because synthesis settings alone move
the count by about half. That setting is a ceiling on the synthesized
netlist (the check counts its logic cells, buffers and ties aside, and
allows 1.5 times the setting), not a second estimate.

Equalizer length
----------------

``EQ_TAPS`` is set from the flow's synthesis to the value whose placed cell
count comes nearest the estimate of 47,000 cells. The two placements with the
seven-level slicer, at 6 and 7 taps, gave 46,198 and 47,427 placed standard
cells for 45,559 and 46,807 synthesized ones, a ratio of about 1.013. With
the delay-one search of the timing error detector the flow's synthesis gives
the counts below, and each tap adds about 1,000 to 1,500 cells. The count at
4 taps is the total of the flow's synthesis at that length.

=======  ==================  ==========================
Taps     Synthesized cells   Placed cells
=======  ==================  ==========================
4        46,955              48,507 (placed)
5        48,317              about 48,900 (by the ratio)
6        49,332              about 50,000 (by the ratio)
7        50,813              about 51,500 (by the ratio)
=======  ==================  ==========================

``EQ_TAPS`` is 4, the shortest length that the equalizer allows, because 5
taps already comes out about 1,900 cells above the estimate. The synthesized
counts include the five macros, and the placed counts leave out taps, end
caps and the macros. The placement at 4 taps (run 2026-12-24-regfile) came
out 3.3% above its synthesized count, more than the 1.3% of the earlier
placements, because the port and hold buffers of the pass-through stages are
now placed in their fences, so the estimates at 5 to 7 taps are low if
anything.

ECO of release 1.2
------------------

Release 1.2 adds the EXT_DAMP register (interface, Registers) and the damped
extrinsics (LLRs) to the signed-off release 1.1 as a functional ECO: the
release 1.1 database keeps its placement, clock tree and routing, and only
the logic that the change needs is added to it. ``rtl/``, ``model/``,
``tb/``, ``tests/cases/`` and the flow scripts stay as release 1.1 has
them, so ``make signoff`` still builds the release 1.1 database first. The
change itself is the patch ``eco/itd_eco1.patch`` to the RTL, the model, the
testbench and the case generator, which ``make eco-src`` applies to a copy
in ``build/eco1/src`` before it writes the cases there. Sign-off judges the
ECO with its own configuration, ``signoff/itd_eco1.toml``, whose limits are
those of ``itd``.

======================  ======================================================================
Unit                    Change
======================  ======================================================================
``itd_apb_regs``        EXT_DAMP at word 0x00D, one more configuration byte register with its gate, reset 5; ID 0x49544402
``itd_ctrl``            a 3-bit register in the configuration snapshot
``itd_llr``             offset ``k L - 4`` of 9 bits in the first stage, ``(k LLR - offset) >> 3`` in the last
======================  ======================================================================

Netlist edits
~~~~~~~~~~~~~

The patched RTL is synthesized with the release's settings (``make
eco-synth``). ABC maps a changed module anew, so gates and their names differ
between the two netlists even where the function does not, and registers,
ports and RTL wires keep their names. ``eco/eco_cones.py`` therefore matches
nets by function. It simulates every net of both netlists on 4,096 random
patterns of the register outputs and ports from the cells' Liberty
functions, and takes two nets as equal when their patterns agree and either
their structure is the same or z3 proves them equal. The edits follow:

- A module port whose value changed is redriven by the patched cone. The
  only such ports are the six extrinsic bits between the LLR unit and the
  reorder buffer.
- With those ports cut, a register whose next state changed takes a new
  input: the read data bits 2 to 0, PSLVERR and the write qualifier of the
  register file, and bits 6 to 0 of ``offset_1``.
- A register or gate that only the patch has is added with its input cone:
  the three EXT_DAMP flops and their gate, the three snapshot flops, and
  bits 8 and 7 of ``offset_1`` to ``offset_5``.

Each cone is copied gate for gate from the patched synthesis, back to
registers, ports and nets whose function the release netlist already has.
The result is the edit list ``eco/itd_eco1_edits.tcl``, which ``make
eco-edits`` writes again from both syntheses and compares with the committed
one. The sign-off's ``equiv`` proves the ECO netlist against the patched
synthesis, and ``rtl`` against the patched RTL.

Placement, clocks and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO script ``eco/itd_eco1.tcl`` (``make eco-layout``) reads the release
1.1 final database, after its timing ECO, and the edit list. It finds every
release object by query: a register or gate by its name, a net as the net on
a named cell's pin, and a port's net behind its input buffer. No release cell
moves.

A new cell is placed at the centre of the cells that it connects, found over
40 rounds so that cells of one cone settle between their ends. It is then put
in the nearest run of filler and decap cells wide enough for it, within 40
rows. Only the filler cells under it are removed, and the rest of a run stays
empty until filler cells are placed again after routing.

A new flop behind a release clock gate is clocked from the leaf of that gate,
or of one of its clones, whose registers lie nearest its loads, and is placed
beside the nearest of those registers. The new gate of EXT_DAMP takes the
``pclk`` leaf of the nearest register-file gate and sits beside it, and its
three flops beside it. Every new flop is an SDFHx1. It joins the chain of its
clock between two neighbours on its own leaf where such a pair exists, else
beside the nearest flop of its clock, with that neighbour's scan enable. The
chain order view is written again.

Release cells that no longer drive a load after the edits (the old final
stage of the LLR unit, the old offset, and the read-data logic that EXT_DAMP
replaced) are not removed. Their inputs are taken off the live nets and tied
low, one tie cell for each 20 um square, so that they load nothing and never
switch, and they stay in place as spares.

Routing and repair
~~~~~~~~~~~~~~~~~~

Every net whose pins changed loses its wires, clock leaves and scan joints
included, and is routed again: global routing is incremental on the
release's routes, and detailed routing keeps every other wire. Repair runs
before detailed routing on global-route parasitics. Release cells that are
not on a changed net and the nets that the edits left alone are held. Repair
may size new cells and buffer changed nets, but it removes no buffer, clones
no gate and swaps no pins, and a release cell on a changed net that it sizes
to another width gets its own master back and is held, while the nets that it
drives are buffered instead. Setup is repaired to 31 ps at SS, the target of
the release's timing ECO, and hold to 15 ps at FF, the flow's margin. The
database, DEF and netlist are written before extraction, which would drop the
router's patches, and the GDS is streamed from the DEF.

Bounds
~~~~~~

The ECO's own targets stand as goals in ``signoff/itd_eco1.toml`` on the
figures of the sign-off's ``frozen`` check, which does not count filler
cells. Each is derived from the size of the patch's synthesized cones,
``C`` = 817 cells in the edit list, and none from a run.

=================  ===========  =============================================================================
Figure             Bound        Derivation
=================  ===========  =============================================================================
cells added        1,021        ``C`` and a quarter of ``C`` for the buffers and tie cells that the cones' nets need, under three times the 9% that the flow's repair, tree and hold buffers added to the synthesized block
cells resized      81           a tenth of ``C``, for threshold swaps of release cells on the changed nets
cells moved        0            no release cell moves
cells removed      0            no release cell is removed
nets rerouted      3,268        four nets a cell of ``C``, for the nets on the cells' pins and the neighbours that detailed routing moves aside
=================  ===========  =============================================================================

The development run of 2026-12-26-eco added 959 cells: the 817 of the edit
list (16 flops and one clock gate among them), 136 buffers from repair and 6
tie cells for 102 spares. It resized, moved and removed no release cell,
removed 999 filler cells under new cells and placed 489 in the gaps, and
rerouted 1,586 nets. The sign-off read 28.0 ps of setup slack at SS on the
path from the snapshot's DAMP bit 1 through the damping product to the
reorder buffer, against the 22.3 ps that release 1.0 signed off with.
