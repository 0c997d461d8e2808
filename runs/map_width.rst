Mapper width
============

``MAP_WIDTH`` was to be set within 16 to 32 so that the placed design comes
nearest 50,000 cells. The first synthesis at width 32 (run ``synth-1`` in the
runs table) gave 94,924 cells, of which 87,776 are logic cells without buffers
and ties, so every width lies far above the estimate, and the count alone would
pick 16.

Width changes the mapper alone. Synthesized on its own with the flow's recipe,
stage C has 24,675 cells at width 32 and 20,264 at width 16, so width 16 would
remove about 4,400 cells, 5% of the block. Because the palette holds up to 31
colors, any width of 30 or less maps a full palette in two passes, and widths 31
and 32 build the same hardware.

The bench was first built with the top's default width set to 16, in a
scratch copy of the first RTL, and run on the sustained cases (``cu16`` 651
cycles). Run width-2 repeated it on the RTL of release 2.1 (commit
aa8871e) with a scratch copy of the bench that passes ``MAP_WIDTH`` to the
block, streams any set, and logs the edge at which each CU's last result word
is taken. It added two scratch sets of twelve back-to-back 16x16 CUs with a
full predictor (``Q0`` = 63) and 31 colors, each checked against the model:
noisy screen content, and a set in which every sample has its own random color
with components up to 639 at QP 0 and lambda 16, so that 222 to 225 of the 256
samples escape. Every run passed.

The bench's figure is the mean interval from the third CU's result to the
last. Two CUs are in flight on ping-pong halves, so the intervals alternate
short and long, and the bench's window of nine intervals holds five short ones
and reads low. The sustained interval is the mean over whole short and long
pairs:

================================ ===== ============ ========== ==========
set                              width short, long  bench      sustained
================================ ===== ============ ========== ==========
``cu16`` (committed)             32    333 to 369,  518        539
                                       709 to 750
\                                16    542 to 579,  652        665
                                       752 to 789
screen content, ``Q0`` 63        32    274 to 352,  503        524
                                       679 to 742
\                                16    480 to 544,  635        648
                                       739 to 804
all escape, ``Q0`` 63            32    339 to 340,  538        563
                                       785 to 786
\                                16    524 to 525,  672        691
                                       856 to 857
``workload`` (32x32, committed)  32    1,379 to     1,883      2,009
                                       1,499,
                                       2,537 to
                                       2,591
\                                16    2,140 to     2,445      2,521
                                       2,260,
                                       2,800 to
                                       2,854
``escape32`` (32x32, committed)  32    1,298,       1,883      2,176
                                       3,054
\                                16    2,059,       2,478      2,688
                                       3,317
================================ ===== ============ ========== ==========

At width 32 the run gives the bench's committed figures exactly (1,883, 518
and 1,883). Sustained over pairs, the 16x16 interval is 524 to 563 cycles
against 650, and the 32x32 interval 2,009 to 2,176 against 2,300, as the
specification's sample-half bound of 1,950 to 2,200 says. At width 16 the
16x16 interval reaches 648 to 691 cycles sustained (the bench's figure 652 on
``cu16``), over its 650-cycle target, so width 16 does not meet the
targets. The 32x32 interval at width 16, 2,521 to 2,688, stays within the
3,400 cycles that the requirements allow at that width. The throughput
targets are requirements, while the cell counts are estimates, so
``MAP_WIDTH`` stays at 32.

Run width-2 also sent twelve CUs one at a time at width 32 (four each of
8x8, 16x16 and 32x32, ``Q0`` 0 to 63, 4 to 31 colors, 0 to 991 escapes) and
measured each from the edge at which its header was taken to the edge at
which its last result word was taken. The last word came at most 20.5 cycles
later than the sum of the specification's stage figures, and up to 246
cycles earlier for a CU of four colors, where stage F ends well inside its
bound. Stages C, D and E took exactly their figures, A took ``N + 2``, B took
167 cycles at ``Q0`` 0 (the figure says 172) and ``172 + Q0`` within a cycle
otherwise, and the hand-offs between stages add 13 cycles. Stage F, counted
from E's end with its hand-off, took 2.5 to 5.5 cycles over its bound on the
8x8 and 16x16 CUs with ``Q0`` 63. Whether that is the hand-off or stage F was
not traced further.

The block is larger than the estimate because of the
two trellis lanes (about 12,700 cells each), the traceback and emit unit
(about 25,900 cells, with six quantizers and a 1,024-bit escape map) and the
mapper, not because of the width. The placed count is reported in the runs
table against the 50,000-cell estimate.
