2026-12-24-taps: equalizer length
=================================

The flow's synthesis (``make synth`` with ``VERILOG_TOP_PARAMS="EQ_TAPS n"``)
was run at 5, 7 and 8 taps beside the first full run at 6 taps, on commit
ab84758. The counts are the totals of ``synth_stat.txt``.

=======  ==================  ===============================
Taps     Synthesized cells   Placed standard cells
=======  ==================  ===============================
5        44,521              not placed
6        45,559              46,198 (ratio 1.014)
7        46,807              47,427
8        47,925              not placed
=======  ==================  ===============================

Each tap adds about 1,150 cells, two 8 x 8 products and their adders. By the
ratio of the first placement, 7 taps comes out at about 47,460 placed cells
and 6 taps at 46,198, so ``EQ_TAPS`` was set to 7. The placement at 7 taps
gave 47,427. The loop latency does not change, because taps beyond the sixth
are post-cursor taps.
