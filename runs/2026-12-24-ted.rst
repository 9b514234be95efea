2026-12-24-ted: target values of the first pass
===============================================

The reference model's front end was run with other sources of the first
pass's target values, at working noise (equalizer noise sigma 0.86 in
target-level units), EQ_TAPS 6, over seeds 200 to 223 of 9,216 bits with a
0.1% frequency offset and FREQ_INIT 50 ppm short. A seed counts as held when
the phase error stays under 0.5 UI.

==============================  ===========  ===============  =========  ==========
Target values                   d_k wrong    Gain per UI      KP 4 KI 9  KP 4 KI 11
==============================  ===========  ===============  =========  ==========
seven-level slicer (as built)   22.9%        17 +- 12         0 of 24    20 of 24
look-ahead with own feedback    22.2%        170 +- 18        18 of 24   12 of 24
eight-state search, delay one   17.2%        202 +- 14        24 of 24   24 of 24
true symbols                    0            406 +- 7         24 of 24   24 of 24
==============================  ===========  ===============  =========  ==========

The look-ahead decision with feedback of its own decisions keeps 42% of the
gain in open loop but loses lock through bursts of propagated errors (5.9%
wrong with the true history, 16.8% with its own). The eight-state search
runs the detector's forward step on the branch metrics without priors
(8-bit modulo metrics, costs clamped at 31) and, one step later, takes the
bits of the state whose metric plus the cheaper outgoing branch at
``z_(k+1)`` is lowest. Its one-cycle loop is the same add-compare-select as
the detector's, and the loop grows to 12 cycles, the bound. At lower noise
it keeps more gain than the slicer at every level tried, and at EQ_TAPS 7 it
holds 24 of 24 with 212 per UI.

A first RTL of the search matched the model on 27,645 bits and synthesized
to 2,682 cells, with its read-out path 15 ps inside the period before
placement. It is the planned fix of review case R1 and has not been put into
the design: it changes the loop latency, the specification, the cases and
about 5.7% of the cell count, which moves the choice of EQ_TAPS.
