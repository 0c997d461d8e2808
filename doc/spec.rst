Embothrium-PLT specification
============================

Embothrium-PLT (``plt_search``) is the palette-mode rate-distortion search
engine of a VVC screen-content encoder. For each coding unit (CU) of 4:4:4,
10-bit samples, 8x8, 16x16 or 32x32, it derives a palette of up to 31 colors,
maps every sample to its nearest palette entry or to escape, and searches both
traverse scans with a four-state trellis that prices every choice by CABAC bin
cost. It returns the cheaper scan's palette, run types, indices, escape levels,
updated predictor and cost. The block is built flat in ASAP7, in two speed grades
that share one layout plan: 900 MHz (release 1.2) and 1.0 GHz (release 1.3).

This document defines the function bit for bit, the pipeline and its budgets,
the memories, clocks, resets and test modes. What is seen at the ports and
registers is in the interface specification. The reference model
(``model/plt_model.py``) follows this document exactly, and where the two
disagree this document is right.

Notation
--------

A CU has size ``S`` (8, 16 or 32) and ``N = S * S`` samples. A sample has three
10-bit components ``c0``, ``c1``, ``c2``, and its color is the 30-bit value
``{c2, c1, c0}``. The raster index of the sample at column ``x`` and row ``y``
is ``r = y * S + x``. All arithmetic is on unsigned integers, ``>>`` is a
logical shift, and ``min`` of two equal values returns either.

Two scans are searched:

=========== ===================================== ================================
scan        position ``p`` to sample              "above" of a position
=========== ===================================== ================================
horizontal  line ``l = p / S`` is row ``y``       sample ``(x, y - 1)``
            ``x = k`` if ``l`` is even, else
            ``S - 1 - k``, with ``k = p % S``
vertical    line ``l = p / S`` is column ``x``    sample ``(x - 1, y)``
            ``y = k`` if ``l`` is even, else
            ``S - 1 - k``
=========== ===================================== ================================

The first line of a scan (``l = 0``) has no above sample. The coordinate that
runs along a line (``x`` for the horizontal scan, ``y`` for the vertical one)
is the position's column ``col(p)``, so the above sample of ``p`` is the
position of line ``l - 1`` with the same column.

Processing of one CU
--------------------

Histogram
~~~~~~~~~

Every sample's color is hashed to one of 128 buckets::

    bucket = c[6:0] ^ c[13:7] ^ c[20:14] ^ c[27:21] ^ {5'b0, c[29:28]}

with ``c = {c2, c1, c0}``. Samples are counted in raster order. An empty
bucket takes the color with a count of 1, a bucket that holds the same color
counts it up by 1, and a color that meets a bucket holding another color is not
counted at all.

Palette selection
~~~~~~~~~~~~~~~~~

The occupied buckets are ranked by count, highest first, and among equal counts
by bucket number, lowest first. The first ``P = min(31, occupied buckets)`` of
them are the selected colors, in rank order. ``P`` is at least 1.

The predictor holds ``Q0`` entries (0 to 63) from the side information. Going
through the predictor in order, entry ``j`` is reused (``reuse[j] = 1``) when
it equals a selected color that no earlier entry has matched. The palette is
the reused predictor entries in predictor order, followed by the selected colors
that no entry matched, in rank order. The updated predictor is the palette
followed by the predictor entries that were not reused, in predictor order, cut
to 63 entries, so it holds ``Q = min(63, P + Q0 - R)`` entries, where ``R`` is
the number of reused entries.

Mapping
~~~~~~~

Each sample is compared with every palette entry ``k < P`` by the sum of
absolute differences ``D(k) = |c0 - p0| + |c1 - p1| + |c2 - p2|``. The nearest
index ``n`` is the ``k`` of the smallest ``D(k)``, the lowest ``k`` among equal
values, and ``Didx = D(n)`` (12 bits).

For each scan, two flags compare ``n`` with the nearest index ``na`` of the
scan's above sample: ``eq = (n == na)`` and ``gt = (n > na)``. Both are 0 in
the first line.

Escape
~~~~~~

Each component is quantized at the CU's ``QP`` (0 to 63) with
``qs = {26214, 23302, 20560, 18396, 16384, 14564}[QP % 6]``,
``is = {40, 45, 51, 57, 64, 72}[QP % 6]`` and ``sh = 14 + QP / 6``::

    level = min(1023, (c * qs + (1 << (sh - 1))) >> sh)
    rec   = min(1023, (((level * is) << (QP / 6)) + 32) >> 6)

The escape distortion is ``Desc`` = the sum of ``|c - rec|`` over the three
components. Each level is coded with a 5th-order Exp-Golomb code of
``2 * floor(log2(level + 32)) - 4`` bits, and ``bits`` is the sum over the
components. The escape cost is::

    Jesc = min(8191, Desc + ((lambda * bits) >> 4))

where ``lambda`` is the CU's 12-bit Lagrange multiplier in units of 1/16
distortion per bit.

Bin costs
~~~~~~~~~

Six contexts are priced, each from a 15-bit probability ``prob`` of the bin
value 1 given in the side information:

======= =========================================== ==================
context syntax element                              condition
======= =========================================== ==================
0       run_copy_flag                               previous sample in index mode, index 0
1       run_copy_flag                               previous sample in index mode, index 1 or 2
2       run_copy_flag                               previous sample in index mode, index 3 or more
3       run_copy_flag                               previous sample in copy-above mode
4       copy_above_palette_indices_flag             
5       palette_transpose_flag                      
======= =========================================== ==================

The escape symbol has index ``P`` for the context choice. The bin-cost table
(128 words) is addressed by ``q = prob[14:8]``, and its word holds the cost of
a bin of value 1 in bits 15:0 and of value 0 in bits 31:16, in 1/256 bit. The
table is loaded over the register ring. A CU whose context costs are read
while the ring writes the table prices with a mix of old and new words, and
STATUS bit 4 records that such a write took place (interface specification,
section Shared resources). The lambda-weighted cost of a bin of value ``v`` in
context ``i`` is::

    L(i, v) = (lambda * cost_v(table[q_i])) >> 12

and a bypass-coded field of ``len`` bits costs ``B(len) = (lambda * len) >> 4``.

Trellis
~~~~~~~

Each scan is searched by its own trellis lane over positions ``p = 0`` to
``N - 1``. The symbol of a sample is either its nearest index ``n`` or escape,
and its mode is index or copy-above. The four states name the mode and symbol
chosen at a position:

===== ========== ========================================================
state name       meaning
===== ========== ========================================================
0     IDX        index mode, symbol ``n`` (index value ``n``)
1     ESC        index mode, escape (index value ``P``)
2     CPY_IDX    copy-above, symbol ``n`` (the above sample's symbol is its ``n`` and ``eq`` is 1)
3     CPY_ESC    copy-above, escape (the above sample was coded as escape)
===== ========== ========================================================

A copy-above run copies whatever the path coded at the above position. The lane
therefore keeps, for each state, the escape decisions of its survivor path for
the last line: an ``S``-bit vector indexed by column, in which bit ``col(p)`` is
the decision at the above position when ``p`` is priced, and is replaced by the
decision at ``p`` (1 for states 1 and 3) when the state takes its survivor.
Let ``b`` be that bit of the predecessor state ``s``.

The coded syntax of a position ``p > 0`` is a run_copy_flag that continues the
previous position's run, then, where it is 0, a copy_above_palette_indices_flag
(only outside the first line and after an index-mode position), and, in index
mode, the index as a truncated binary code. An escape symbol also codes its
three levels, which ``Jesc`` prices. The index of a new index run cannot equal
the index that the run flag would have continued: the previous index after an
index-mode position, and the above position's index value after a copy-above
position. That index is removed from the alphabet before coding.

The branch cost from state ``s`` at ``p - 1`` to state ``t`` at ``p`` is
``min(16383, Dpart(t) + R(s, t, b))``, where ``Dpart`` is ``Didx`` for states 0
and 2 and ``Jesc`` for states 1 and 3. With ``first = (p < S)``,
``prevcpy`` true for ``s`` in 2 and 3, ``prev`` the index value of ``s``
(``n`` of position ``p - 1`` for states 0 and 2, ``P`` for 1 and 3), ``cur``
the index value of ``t`` at ``p``, and ``ctx`` the run_copy_flag context above:

* ``t`` is 2: legal only if not ``first``, ``b = 0`` and ``eq = 1``.
  ``t`` is 3: legal only if not ``first`` and ``b = 1``. For either,
  ``R = L(3, 1)`` if ``prevcpy``, else ``L(ctx, 0) + L(4, 1)``.
* ``t`` is 0 or 1, not ``prevcpy`` and ``cur == prev``: the run continues,
  ``R = L(ctx, 1)``.
* ``t`` is 0 or 1 otherwise: the removed index is ``excl = prev`` if not
  ``prevcpy``, else ``P`` if ``b = 1``, else the above sample's ``n``. The
  branch is illegal if ``cur == excl``. Otherwise
  ``R = L(ctx, 0) + C + B(tb(v, P))`` with ``C = L(4, 0)`` if neither ``first``
  nor ``prevcpy``, else 0, and ``v = cur - 1`` if ``cur > excl``, else ``cur``.
  For ``t = 0`` after a copy-above state with ``b = 0``, ``cur > excl`` is the
  flag ``gt``, and ``cur == excl`` is ``eq``.

At ``p = 0`` only states 0 and 1 are legal, with cost
``min(16383, Dpart(t) + B(tb(cur, P + 1)))``.

``tb(v, M)`` is the length of the truncated binary code of ``v`` among ``M``
values: 0 if ``M <= 1``, else with ``k = floor(log2(M))`` and
``u = 2^(k+1) - M``, ``k`` if ``v < u`` and ``k + 1`` otherwise.

Each state's path cost is a 24-bit sum. At each position, state ``t`` takes
the legal predecessor with the smallest path cost plus branch cost, the lowest
state number among equal sums, and a state with no legal predecessor is
invalid. States 0 and 1 are always valid. The back-pointer of position ``p`` is
one byte, with the chosen predecessor of state ``t`` in bits ``2t+1:2t`` (0 for
an invalid state and for ``p = 0``).

The scan's cost is the smallest path cost among the valid states at
``N - 1`` (the lowest state number among equal costs) plus ``L(5, 0)`` for the
horizontal scan or ``L(5, 1)`` for the vertical one. The vertical scan wins
only if its cost is lower. The CU's cost is the winning scan's (25 bits).

Traceback and result
~~~~~~~~~~~~~~~~~~~~

The winning scan is traced back from its end state through the back-pointers.
Each position then has a state, an index value (``n``, or ``P`` for states 1
and 3) and an escape flag (states 1 and 3). ``E`` is the number of escaped
positions. The escape levels of the escaped samples are emitted in raster order.

The result of a CU is a packet of 64-bit words, in this order:

=================== ================ ==========================================
words               content          layout
=================== ================ ==========================================
0                   header           [0] scan (0 horizontal, 1 vertical),
                                     [5:1] ``P``, [7:6] size code (2 for
                                     a CU sent with 3), [32:8] cost,
                                     [43:33] ``E``,
                                     [49:44] ``Q``, [63:50] zero
1                   reuse flags      [62:0] ``reuse[j]`` for ``j < Q0``, else 0
2 to 17             palette          entry ``2i`` in [29:0] and ``2i+1`` in
                                     [61:32] of word ``2 + i``, zero from ``P``
18 to 49            updated          entry ``2i`` in [29:0] and ``2i+1`` in
                    predictor        [61:32] of word ``18 + i``, zero from ``Q``
50 to 49 + N/8      runs             byte ``p % 8`` of word ``50 + p / 8``:
                                     [1:0] state, [6:2] index value, [7] zero,
                                     in the winning scan's order
then ``ceil(E/2)``  escape levels    escaped sample ``2i`` in [29:0] and
                                     ``2i+1`` in [61:32] as
                                     ``{level2, level1, level0}``, zero after
                                     the last
=================== ================ ==========================================

``res_last`` marks the packet's last word. All bits not named are zero.

Pipeline
--------

The block is a macro-pipeline of six stages, each stage one unit that works on
one CU at a time. The sample RAM, the index maps, the histogram tables and the
predictor are ping-pong halves, and CU ``k`` uses half ``k % 2`` of each, so two
CUs are in flight. Each CU also has a context record (size, QP, lambda,
``Q0``, palette, reuse flags and lambda-weighted bin costs) in the half of its
predictor.

===== ============================ ====================================== ============================
stage unit                         cycles for ``N`` samples                holds
===== ============================ ====================================== ============================
A     ``plt_ingest``, ``plt_hist`` ``N``, one sample a cycle               sample half, histogram half
B     ``plt_select``               about ``172 + Q0``, more while F holds
                                   the predictor's read port              histogram half, record half
C     ``plt_mapper``,              ``N + 9``, or ``2N + 9`` when ``P``     sample half, map halves
      ``plt_escape``               exceeds ``MAP_WIDTH``
D     two ``plt_trellis`` lanes    ``N + 8``                              map halves, back-pointer RAMs
E     ``plt_traceback``            ``N/4 + 6``                            back-pointer RAM, map halves
F     ``plt_traceback`` (emit)     ``50 + N/4 + max(N/4, E/2)`` at most   map halves, record half,
                                                                          sample half (32x32)
===== ============================ ====================================== ============================

For a lone CU, the last result word is taken at most 32 cycles later than the
sum of the stage figures after its header word is taken.

Stage ``X`` starts CU ``k`` when stage ``X - 1`` has finished it, stage ``X``
has finished CU ``k - 1``, and the resources that the stage takes are free of
CU ``k - 2`` (halves) or CU ``k - 1`` (the back-pointer RAMs). The resources are
released as follows:

=========================== ============================================
resource of half ``h``      released at the end of
=========================== ============================================
sample half                 C for 8x8 and 16x16, F for 32x32
histogram half              B (every bucket is clear when stage B ends)
record and predictor half   F
horizontal and vertical     F
map halves
back-pointer RAMs           E (shared by every CU)
=========================== ============================================

The side information of a CU has two parts. Its header word is taken into a
stage A register as soon as the previous header has been passed on, because
stage A needs the size. Its predictor and context words are taken only when the
CU's record half is free, and the header then moves into the record. So a third
small CU can be in stage A while two others occupy both records.

For 8x8 and 16x16 CUs stage C also writes each sample's three escape levels
into the horizontal map half, so that the sample half is released at the end of
C. A 32x32 CU has no free map words, so stage C writes the levels of each sample
word over that word in the sample half, in a cycle in which it does not read.
Each word is read once, before its levels are written. The CU keeps its sample
half to the end of F, which reads the levels from there.

Stage E writes the traced states into the losing scan's map half, which is idle
after D, and F reads the runs forwards from there and the index values from the
winning scan's map half.

Budgets
~~~~~~~

With ``MAP_WIDTH`` = 32 the sustained interval is set by the longest hold:

============================ ========================= ========================
bound (cycles)               32x32                     16x16
============================ ========================= ========================
sample half                  (A+B+C+D+E+F)/2,          (A+B+C)/2, about 360
                             1,950 to 2,200
record half                  (B+C+D+E+F)/2, about      about 480
                             1,450 to 1,700
back-pointer RAMs            D+E, about 1,320          about 360
target                       2,300                     650
============================ ========================= ========================

The 32x32 range runs from the peak workload to a CU in which every sample
escapes. The testbench's sustained runs measure the intervals
(``bench_cu32_interval_cycles`` and ``bench_cu16_interval_cycles``) over a
window of nine intervals. Short and long intervals alternate, and the window
holds five short ones, so it reads below the sustained interval, the mean over
whole pairs. The block is built at ``MAP_WIDTH`` 32. At 16 the 16x16 interval
reaches about 650 to 690 cycles, over its 650-cycle target (32x32 about 2,500
to 2,700), so a width of 16 does not meet the targets.

Memories
--------

=========================== ======================= ===========================================
instance                    macro                   word layout
=========================== ======================= ===========================================
``u_smp_ram0``, ``1``       fakeram_256x128         word ``r / 4`` holds raster samples
                                                    ``r`` to ``r + 3``, sample ``j`` in
                                                    bits ``30j+29:30j`` as on ``smp_data``.
                                                    For 32x32, after C, the same bits hold
                                                    sample ``j``'s levels as
                                                    ``{level2, level1, level0}``
``u_map_h0``, ``1``,        fakeram_256x128         word ``p / 4`` holds positions ``p`` to
``u_map_v0``, ``1``                                 ``p + 3`` of the scan, position ``j`` in
                                                    bits ``32j+31:32j``: [4:0] ``n``,
                                                    [5] ``eq``, [6] ``gt``, [18:7] ``Didx``,
                                                    [31:19] ``Jesc``. After D, the losing
                                                    scan's words ``p / 4`` hold the traced
                                                    states, position ``j`` in bits
                                                    ``32j+1:32j``. For 8x8 and 16x16, words
                                                    ``128 + r / 4`` of the horizontal half
                                                    hold the levels of raster samples ``r``
                                                    to ``r + 3``, sample ``j`` in bits
                                                    ``32j+29:32j`` as
                                                    ``{level2, level1, level0}``
``u_bp_h``, ``u_bp_v``      fakeram7_256x32         word ``p / 4`` holds the back-pointer bytes
                                                    of positions ``p`` to ``p + 3``
``u_hist_rf0``, ``1``       fakeregfile_128x64      word ``bucket``: [29:0] color,
                                                    [40:30] count, [41] occupied
``u_pred_rf``               fakeregfile_64x64       word ``32h + i`` of half ``h`` holds
                                                    predictor entries ``2i`` and ``2i+1``
                                                    as in the side information
``u_bincost_ram``           fakeram7_128x64         word ``q``: [15:0] cost of 1,
                                                    [31:16] cost of 0, [63:32] zero
=========================== ======================= ===========================================

The register files' write masks are tied to ones. Stage F has priority on the
predictor's read port over stage B. The side-information unit has priority on
the bin-cost table over a register access, which waits a cycle.

Every macro sits behind a wrapper of its type that multiplexes it to the BIST
engine in ``mbist`` mode. The kit's models of these macros are missing or have
the wrong ports, so the project has its own, and their Liberty is typical only:
figures that rest on it are estimates.

Clocks and resets
-----------------

``core_clk`` (1.000 ns; 1.111 ns in the 900 MHz grade) drives everything but the
ring node, which runs on
``ring_clk`` (10 ns). The two are asynchronous. ``core_rst_n`` and
``ring_rst_n`` are active low. Each passes a reset synchronizer with
asynchronous assertion and synchronous release, then two ordinary flops, so that
the reset reaches the logic and the port gating aligned to its clock. Only the
synchronizers' first two flops reset asynchronously. In ``scan_mode`` their
asynchronous reset is held off, so ``core_rst_n`` and ``ring_rst_n`` have no
effect and the scan chains control the logic's reset through the last two
flops. Every other flop has a synchronous reset or none.

Each unit's registers are clocked through a clock gate whose enable is ORed
with the unit's reset, so every gated flop sees clock edges while it is in
reset.

Register groups that hold their value in most of their unit's cycles have a
clock gate of their own, enabled by the group's load condition and, like the
unit gates, by the unit's reset. Each such gate takes ``core_clk`` directly, so
that it adds no level to the clock tree, and its load condition implies its
unit's enable. None of these registers is used by the BIST engine or the macro
wrappers, so no gate needs a term for ``mbist`` mode.

============= =============================== =======================================
unit          registers                       load condition
============= =============================== =======================================
mapper        record copy (palette, size)     ``start``
mapper        each of the 16 tile slots       a result arrives for the slot
mapper        line indices                    a result of a tile's bottom row arrives
mapper        horizontal and vertical writes  a map word is written
trellis lanes CU constants                    ``start`` and the two cycles after it
trellis lanes map word                        a map read returns
traceback     each of the 32 escape flag rows the row is cleared or written
traceback     each of the 16 queue entries    a push writes the entry
============= =============================== =======================================

The record copies rely on the record being stable from ``start`` to ``done``.
The simulation model stops with an error if a record input changes while its
unit is active.

=============== ========================================= ==================
reset           clears                                    minimum length
=============== ========================================= ==================
``core_rst_n``  every CU in flight, the side and sample    40 ns (four ``ring_clk``
                inputs, the result output, registers,      periods)
                BIST state
``ring_rst_n``  the ring node and any request in it        30 ns (three ``ring_clk``
                                                           periods)
=============== ========================================= ==================

The core reset must last four ring periods because the ring node samples it
through a two-flop synchronizer and must see it for at least one of its cycles
to answer a request with the core-in-reset status. After the core reset ends,
the block clears both histogram tables (128 cycles) before it raises
``side_ready`` and ``smp_ready``. The bin-cost table is not cleared by a reset.

Register ring crossing
~~~~~~~~~~~~~~~~~~~~~~

A ring request crosses to the core by a four-phase request/acknowledge
handshake through two-flop synchronizers. The address, write flag and write data
are held in registers without reset while the request is up, and the read data
and status in registers without reset while the acknowledge is up. After its
own reset, each side waits until the other side's handshake signal is low
before it starts or accepts a transfer, so an interrupted request is never
replayed. The core's reset state reaches the ring node through a synchronizer.

Test modes
----------

Full scan uses 16 chains, stitched by location after placement: chains 0 to 14
on ``core_clk`` and chain 15 on ``ring_clk``. ``scan_en`` selects shift and
also drives the test enable of every clock gate. In ``scan_mode`` the reset
pins have no effect, and the data ports and the ring are not used, so what they
do is free. To leave scan mode, both resets are asserted, ``scan_mode`` is
cleared, and each reset is held for its minimum length after ``scan_mode``
falls. A scan shift leaves every flop at random, so both domains must be reset.
The scan flops (SDFHx1) have only an inverted output, so a chain inverts at
every stage.

In ``mbist`` mode the BIST engine runs March C- on all twelve macros in
parallel, each over its own depth, the register files through their separate
read and write ports. ``mbist_mode`` changes only while ``core_rst_n`` is
asserted. In ``mbist`` mode ``side_ready`` and ``smp_ready`` stay low. BIST
destroys every macro's contents, so the bin-cost table must be loaded again
over the ring after it.

Floorplan and clocking
----------------------

The outline is a 3:2 rectangle, long side east-west, with the data flowing
west to east. A 256x128 macro is 84 um tall, so the six wide macros stand in
one row along the south edge, in back-to-back pairs with their pins facing the
logic between them: samples, horizontal maps and vertical maps, with the mapper
between the sample pair and the horizontal maps, the trellis lanes between the
two map pairs and the traceback at the east edge beside the result pins. The
histogram tables, the predictor, the bin-cost table and the back-pointer RAMs
lie in the north band above the logic that uses them. Utilization is
(standard cells, taps and macros) / core area at 52%.

``core_clk`` enters at the middle of the south edge in the lane band. A placed
trunk runs to the centroid of the sinks just above the macro row, and a tree
built by location, ten loads to a buffer, works below it. Each clock gate is
copied for groups of at most 16 registers within 20 um. The macros' clock pins
hang on the register tree, each behind a buffer of its own.
Insertion must be at most 350 ps at SS, skew at most 80 ps, and registers on
port paths within 50 ps of the mean arrival at every corner.

Clock slew must be at most 60 ps at TT on every pin of both trees: buffer
inputs, clock gates, macro clock pins and register clock pins. The trees are
built for 60 ps at SS as well. Slew at SS is about 1.4 times that at TT where a
cell sets it, but only 1 to 6% higher at the end of a long wire, where the wire
resistance sets it. Clock nets are routed on M6 and M7, whose resistance is
about 40% below that of M4 and M5, and no clock net reaches a load more than
60 um from its driver.
