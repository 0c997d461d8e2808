Memory BIST faults
==================

The memory BIST runs March C- on all twelve macros in parallel and reports each
failing macro in BIST_STATUS, bit 2 + k for macro k in the order that the
interface document gives in its section Registers. Twenty-four planted faults,
a stuck data bit and a stuck address bit on each macro, show that every macro
is tested and that a failure names its own macro and no other.

RTL run
-------

The mbist run of the bench passes on the RTL of 46bb207 with the testbench's
failure report described below. It was run with
``signoff run signoff/plt_search.toml --only design,bench -j 4``, in which
both checks and all ten bench runs pass. The run reads BIST_STATUS just before
March C- can end and again just after the end of a second BIST:

.. code-block:: text

   run mbist on set mixed, core period 1.111 ns
   bin-cost table bincost loaded at 15849.3 ns
   BIST_STATUS reads 00000000 2556.3 cycles after the BIST_CONTROL write
   BIST_STATUS reads 00000001 2574.3 cycles after the BIST_CONTROL write
   bin-cost table bincost loaded at 39819.3 ns
   checked 307 words in 5 packets, 175 side words and 80 beats sent
   BENCH PASS

When BIST fails, the run waits for it to end, prints the final BIST_STATUS
with the names of the macros that it reports, and then fails.

Planted faults
--------------

Each fault forces one bit of a macro's BIST port where the top level
instantiates the macro's wrapper, so it reaches that instance alone. A data
fault holds one bit of the BIST write data, and an address fault holds one bit
of the BIST address, or of both the read and the write address of a register
file. The faults sit on the BIST port rather than on the functional port
because the mbist run checks CUs before it enters ``mbist`` mode, and a fault
there could fail those CUs and end the run before BIST.

The sign-off faults check plants each fault in a copy of the project and
requires the bench run ``test=mbist`` to fail. You repeat it with::

   signoff run signoff/plt_search.toml --only faults -j 4 --out OUT

The check caught all 24 faults in 499 s on 4 cores, and each fault's mbist log
is in ``OUT/faults/NAME/run/bench``. Each run failed at the read just before
March C- can end, where the failed bit and the macro's bit were already set, and
printed the final status given in the table.

============= === ============================= =========== =============
instance      bit fault                         BIST_STATUS macro named
============= === ============================= =========== =============
u_smp_ram0    2   smp_ram0_data_0_stuck_0       00000007    u_smp_ram0
u_smp_ram0    2   smp_ram0_address_0_stuck_0    00000007    u_smp_ram0
u_smp_ram1    3   smp_ram1_data_127_stuck_1     0000000b    u_smp_ram1
u_smp_ram1    3   smp_ram1_address_7_stuck_1    0000000b    u_smp_ram1
u_map_h0      4   map_h0_data_37_stuck_0        00000013    u_map_h0
u_map_h0      4   map_h0_address_3_stuck_1      00000013    u_map_h0
u_map_h1      5   map_h1_data_64_stuck_1        00000023    u_map_h1
u_map_h1      5   map_h1_address_5_stuck_0      00000023    u_map_h1
u_map_v0      6   map_v0_data_5_stuck_0         00000043    u_map_v0
u_map_v0      6   map_v0_address_4_stuck_0      00000043    u_map_v0
u_map_v1      7   map_v1_data_100_stuck_1       00000083    u_map_v1
u_map_v1      7   map_v1_address_6_stuck_1      00000083    u_map_v1
u_bp_h        8   bp_h_data_31_stuck_0          00000103    u_bp_h
u_bp_h        8   bp_h_address_2_stuck_0        00000103    u_bp_h
u_bp_v        9   bp_v_data_8_stuck_1           00000203    u_bp_v
u_bp_v        9   bp_v_address_7_stuck_0        00000203    u_bp_v
u_hist_rf0    10  hist_rf0_data_41_stuck_0      00000403    u_hist_rf0
u_hist_rf0    10  hist_rf0_address_6_stuck_1    00000403    u_hist_rf0
u_hist_rf1    11  hist_rf1_data_0_stuck_1       00000803    u_hist_rf1
u_hist_rf1    11  hist_rf1_address_1_stuck_0    00000803    u_hist_rf1
u_pred_rf     12  pred_rf_data_63_stuck_0       00001003    u_pred_rf
u_pred_rf     12  pred_rf_address_5_stuck_1     00001003    u_pred_rf
u_bincost_ram 13  bincost_ram_data_16_stuck_1   00002003    u_bincost_ram
u_bincost_ram 13  bincost_ram_address_6_stuck_0 00002003    u_bincost_ram
============= === ============================= =========== =============

A fault's name gives the port, the bit and the value it is stuck at. Every final
status reads done and failed in bits 1:0 and a single macro bit.

Gate-level run
--------------

Sign-off's gate simulation ran ``test=mbist`` on the final netlist of
release 1.2 (build route-8, after the metal-only change) in run signoff-8, and
on the base's in run signoff-8-base, from three random start states and from
all ones, and every run passed (``gatesim``, item ``final/test=mbist``:
"passes from seed1, seed2, seed3, ones"). It did the same on the final
netlists of route-7 in run signoff-7, of route-6 in run signoff-6, of route-4 in run
signoff-4 and of route-3 in run signoff-3. The run from seed 1 of signoff-7
printed the same lines as that of signoff-4::

    loaded 28 CUs of set mixed
    run mbist on set mixed, core period 1.111 ns
    bin-cost table bincost loaded at 15849.3 ns
    BIST_STATUS reads 00000000 2556.3 cycles after the BIST_CONTROL write
    BIST_STATUS reads 00000001 2574.3 cycles after the BIST_CONTROL write
    bin-cost table bincost loaded at 39819.3 ns
    checked 307 words in 5 packets, 175 side words and 80 beats sent
    BENCH PASS

The planted faults were run on the RTL only, as the ``faults`` check runs
them; they were not run on the final netlist.
