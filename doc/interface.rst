Embothrium-PLT interface
========================

You drive ``plt_search`` through four valid/ready interfaces and a register
ring. Samples enter on the west edge, side information on the north edge,
results leave on the east edge, and the ring, clocks, resets and test controls
are on the south edge. The function behind them is defined in the
specification.

Ports
-----

=================== ====== ===== ============ ==========================================
port                dir    width clock        use
=================== ====== ===== ============ ==========================================
``core_clk``        in     1                  core clock, 1.000 ns (1.111 ns in the 900 MHz grade)
``core_rst_n``      in     1     async        core reset, active low
``ring_clk``        in     1                  ring clock, 10 ns, asynchronous to the core
``ring_rst_n``      in     1     async        ring reset, active low
``smp_valid``       in     1     core_clk     sample beat valid
``smp_ready``       out    1     core_clk     sample beat taken
``smp_data``        in     128   core_clk     four samples, bits 119:0 (127:120 ignored)
``side_valid``      in     1     core_clk     side word valid
``side_ready``      out    1     core_clk     side word taken
``side_data``       in     64    core_clk     side information word
``res_valid``       out    1     core_clk     result word valid
``res_ready``       in     1     core_clk     result word taken
``res_last``        out    1     core_clk     last word of a CU's result
``res_data``        out    64    core_clk     result word
``ring_in_valid``   in     1     ring_clk     request byte valid
``ring_in_ready``   out    1     ring_clk     request byte taken
``ring_in_data``    in     8     ring_clk     request byte
``ring_out_valid``  out    1     ring_clk     response byte valid
``ring_out_ready``  in     1     ring_clk     response byte taken
``ring_out_data``   out    8     ring_clk     response byte
``scan_en``         in     1                  scan shift enable, also the clock gates' test enable
``scan_mode``       in     1     static       scan test mode, reset pins have no effect
``mbist_mode``      in     1     static       memory BIST mode
``scan_in``         in     16                 scan chain inputs, chain 15 on ``ring_clk``
``scan_out``        out    16                 scan chain outputs
=================== ====== ===== ============ ==========================================

A word is transferred at a rising clock edge where both valid and ready are 1.
Valid may be raised without waiting for ready, and once raised, valid and data
must stay unchanged until the transfer. The block follows the same rule on
``res_valid`` and ``ring_out_valid``. Ready may change at any cycle.

Every ready and valid output of the block is driven low while its domain is in
reset, and goes low in the same cycle in which the logic behind it enters reset,
so a transfer seen at a port is always one that the logic took or gave.

Samples
-------

A CU's samples arrive as ``N / 4`` beats in raster order, four samples to a
beat. Sample ``j`` of a beat is in bits ``30j+29:30j``, with ``c0`` in the low
ten bits, ``c1`` in the middle and ``c2`` in the high ten bits. The block takes
at most one beat every four cycles. The beats of a CU are taken only after that
CU's header word has been taken on the side interface. ``smp_valid`` may be
raised before that, and ``smp_ready`` stays low until then. The CUs' sample
streams follow one another with no gap word.

Side information
----------------

Each CU has a packet of 35 side words, sent in this order:

======= ============================================================
word    content
======= ============================================================
0       header: [1:0] size (0 8x8, 1 16x16, 2 32x32, 3 taken as 32x32),
        [7:2] QP, [19:8] lambda in 1/16 units, [25:20] predictor size
        ``Q0``
1-32    predictor: entry ``2(i-1)`` in [29:0] and ``2(i-1)+1`` in
        [61:32] of word ``i``, entry 63 ignored, entries from ``Q0``
        ignored
33      context probabilities 0 to 3 in [14:0], [30:16], [46:32], [62:48]
34      context probabilities 4 and 5 in [14:0], [30:16]
======= ============================================================

Bits that the table does not name are ignored in every word, for example bits
[31:30] and [63:62] of a predictor word.

The header of CU ``k + 1`` is taken once stage A has started CU ``k``. Its
predictor and context words are taken once CU ``k - 1`` has left the block, so
``side_ready`` can stay low for a whole CU time between word 0 and word 1. The
side information of a CU may be sent as early as the block takes it: each CU
keeps its own header, predictor and costs, which later packets never change.

Results
-------

The block emits one packet a CU, in the order in which the CUs were sent. The
packet's words are listed in the specification's result table. ``res_last`` is 1
on the last word only. A low ``res_ready`` stalls the packet at any word and
eventually stops the whole pipeline, and with it ``smp_ready`` and
``side_ready``. Nothing is dropped or repeated.

Register ring
-------------

A request is a command byte ``{write, address[6:0]}``, followed for a write by
four data bytes, least significant first. The block answers with a status byte,
followed for a read by four data bytes, least significant first:

====== =====================================================
status meaning
====== =====================================================
0      done
1      the core is in reset, nothing was done (read data 0)
2      unmapped address, nothing was done (read data 0)
====== =====================================================

A write's response is the status byte alone. One request is handled at a
time. ``ring_in_ready`` goes low after the last byte of a request is taken
and stays low up to and including the cycle in which the last byte of its
response is taken. It can be high from the next cycle.

Registers
---------

Registers are 32 bits wide and live in the core clock domain.

======= =============== ====== =====================================================
address name            access content
======= =============== ====== =====================================================
0x00    ID              RO     0x504C5401
0x01    CONFIG          RO     [5:0] ``MAP_WIDTH``
0x02    STATUS          RO,    [0] a CU is in flight, 1 from just after a header is
                        W1C    taken, before any beat, until just after that CU's
                               last result word is taken, [1] ``mbist_mode``,
                               [2] BIST done, [3] BIST failed, [4] bin-cost
                               table mixed (sticky, write 1 to clear)
0x03    CU_COUNT        RO     result packets completed since reset, each counted
                               when its last word is taken, wraps
0x04    BINCOST_ADDR    RW     [6:0] bin-cost table address
0x05    BINCOST_DATA    RW     write: stores ``{32'b0, data}`` at BINCOST_ADDR,
                               then BINCOST_ADDR increments (127 wraps to 0).
                               read: bits 31:0 of the word at BINCOST_ADDR, which
                               stays unchanged
0x06    BIST_CONTROL    WO     bit 0 = 1 starts BIST in ``mbist`` mode, and is
                               ignored otherwise. Reads 0
0x07    BIST_STATUS     RO     [0] done, [1] failed, [13:2] failing macros
======= =============== ====== =====================================================

Bits not named read 0. Other addresses answer status 2. The failing-macro bits
are, from bit 2 up: ``u_smp_ram0``, ``u_smp_ram1``, ``u_map_h0``,
``u_map_h1``, ``u_map_v0``, ``u_map_v1``, ``u_bp_h``, ``u_bp_v``,
``u_hist_rf0``, ``u_hist_rf1``, ``u_pred_rf``, ``u_bincost_ram``.

Shared resources
~~~~~~~~~~~~~~~~

The bin-cost table is read by the side unit while it loads a CU's context costs
and written or read by BINCOST_DATA. The side unit reads a CU's six words in
the 12 core cycles after it takes the CU's side word 34. The side unit goes
first, and the register access waits until the table is free, so both complete.
A CU whose costs are loaded while the table is being written takes each word as
it is at the time of its read, so the order is free: load the table before you
send the first CU, and again after BIST.

STATUS bit 4 shows that this happened. It is set when a BINCOST_DATA write
stores a word into the table while the side unit is loading a CU's context
costs, from the load's first table read to its last. The bit stays set until a
core reset, or until a ring write to STATUS with bit 4 set clears it. Bits 3:0
of STATUS are read-only, and a write to STATUS answers status 0. The bit
changes neither the order nor the time that any access takes.

A ring write to BINCOST_ADDR followed by a BINCOST_DATA access acts on the new
address, because requests are handled one at a time.

Resets
------

``core_rst_n`` must be held low for at least 40 ns and ``ring_rst_n`` for at
least 30 ns. Either may be asserted at any time, alone or together with the
other.

A core reset drops every CU in flight, including beats, side words and result
words already transferred, and clears the registers and the BIST state, but not
the bin-cost table. ``smp_ready``, ``side_ready`` and ``res_valid`` are low
during the reset and while the histogram tables are cleared after it. The first
side word or beat is taken at the 134th core clock edge after ``core_rst_n``
rises, or at the 135th where the release meets the synchronizer's first edge. A
ring request that completes while the core is in reset, or that the core reset
interrupts, is answered with status 1, and a write it carried may or may not
have been done.

A ring reset drops any request in the ring node and any response not yet sent.
A write whose request had reached the core before the ring reset is done
completely or not at all. The core's CU processing is not affected. After the
ring reset the first request is accepted once the core side has closed the
interrupted handshake, within 10 ring cycles after ``ring_rst_n`` rises.
``ring_in_ready`` stays low until then.

Test modes
----------

``scan_mode`` and ``mbist_mode`` are static: change them only while
``core_rst_n`` is asserted. In ``mbist`` mode the data interfaces hold their
ready signals low, and BIST_CONTROL starts the march test. BIST takes 2,560
core cycles, ten operations on each of 256 addresses. Every macro's contents
are lost, so reload the bin-cost table after BIST. ``scan_en`` must be 0
outside scan shift.

In scan mode the reset synchronizers' asynchronous reset is held off, so
``core_rst_n`` and ``ring_rst_n`` have no effect and the scan chains control
the logic's reset. The data ports and the ring are not used in scan mode, and
what they do is free. To leave scan mode, assert both resets, clear
``scan_mode``, and hold each reset for its minimum length after ``scan_mode``
falls. A scan shift leaves every flop at random, so both domains must be
reset.
