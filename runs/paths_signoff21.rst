Worst paths of signoff-21
=========================

The worst setup paths and the worst hold paths at SS and FF in the functional
mode of run signoff-21 (release 2.0's build route-21 from a clean checkout of
commit 8e40965, extracted by sign-off, 5% OCV, ``core_clk`` at 1.000 ns), as
sign-off's timing reports print them (``timing/func/SS/setup.rpt``,
``timing/func/FF/setup.rpt``, ``timing/func/SS/hold.rpt`` and
``timing/func/FF/hold.rpt`` of the run; the first paths of each setup report
are in the ``path delay`` group of the reset and ring bounds, so these are the
first ``core_clk`` paths). Times are in ns, capacitance in fF. The mbist
mode's worst setup at SS is the same path as func's (+26.9 ps) and its worst
hold at FF +9.1 ps; scan_shift's are +785.1 ps and +9.1 ps. The worst
output paths are +83.4 ps (setup, SS) and +40.0 ps (hold, FF).

Setup at SS
-----------

A register path in the emit unit (+26.9 ps): the index register
``u_traceback.w1_index[0]`` fans out through three placement buffers to 113
loads, and after six gates the word reaches ``u_traceback.w2_data[12]``
through two more buffers of the placement's repair (``place10620``,
``place10619``). The launch clock arrives 60.9 ps after the capture clock
(the two clock gate copies' outputs stand 59.1 ps apart), of which 13.9 ps
come back as reconvergence pessimism. Signoff-12's worst setup path was the
``res_ready`` port path at +21.2 ps.

::

    Startpoint: u_traceback.w1_index[0]
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_traceback.w2_data[12]
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.6830    0.0255    0.0105    0.0105 ^ core_clk (in)
         1   10.4156    0.0145    0.0219    0.0324 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   12.2725    0.0162    0.0280    0.0604 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         7   33.6113    0.0334    0.0359    0.0963 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    6.6217    0.0129    0.0247    0.1209 ^ core_clk_balance_a_branch_59/Y (BUFx16f_ASAP7_75t_SL)
         1    2.3561    0.0167    0.0246    0.1455 ^ core_clk_balance_a_branch_60/Y (BUFx2_ASAP7_75t_SL)
         4   11.9680    0.0160    0.0212    0.1667 ^ core_clk_tree_2_5/Y (BUFx16f_ASAP7_75t_SL)
         1    2.3700    0.0168    0.0242    0.1910 ^ core_clk_balance_a_branch_75/Y (BUFx2_ASAP7_75t_SL)
         6   10.2051    0.0155    0.0193    0.2103 ^ core_clk_tree_1_19/Y (BUFx12f_ASAP7_75t_SL)
         1    2.3763    0.0168    0.0233    0.2336 ^ core_clk_balance_a_branch_80/Y (BUFx2_ASAP7_75t_SL)
        10   28.8673    0.0336    0.0259    0.2594 ^ core_clk_tree_0_103/Y (BUFx12f_ASAP7_75t_SL)
        11    8.2178    0.0284    0.0319    0.2913 ^ u_traceback.u_clock_gate.u_cell_copy140/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0293    0.0029    0.2942 ^ u_traceback.w1_index[0]/CLK (SDFHx1_ASAP7_75t_L)
         4    3.2939    0.0484    0.0802    0.3744 v u_traceback.w1_index[0]/QN (SDFHx1_ASAP7_75t_L)
         7   18.6422    0.0434    0.0400    0.4144 v place15360/Y (BUFx5_ASAP7_75t_SL)
        44   37.7131    0.0498    0.0640    0.4784 v place15356/Y (BUFx8_ASAP7_75t_SL)
       113   64.0619    0.0849    0.0784    0.5568 v place15351/Y (BUFx8_ASAP7_75t_L)
         1    0.7304    0.0796    0.1400    0.6968 ^ _094713_/Y (NOR2xp33_ASAP7_75t_R)
         1    0.6371    0.0676    0.0365    0.7333 v _094714_/Y (AOI211xp5_ASAP7_75t_R)
         1    2.7880    0.1706    0.0944    0.8277 ^ _094715_/Y (A2O1A1O1Ixp25_ASAP7_75t_R)
         1    0.5284    0.0497    0.0472    0.8749 v _094716_/Y (OAI22xp33_ASAP7_75t_R)
         1    0.7556    0.0664    0.0460    0.9208 ^ _094748_/Y (OAI311xp33_ASAP7_75t_R)
         1   11.5523    0.0560    0.0452    0.9661 ^ place10931/Y (BUFx3_ASAP7_75t_L)
         1    0.7261    0.0602    0.0434    1.0095 v _094749_/Y (OAI21xp33_ASAP7_75t_R)
         1    2.3014    0.0233    0.0571    1.0666 v _094752_/Y (AO21x2_ASAP7_75t_R)
         1   11.4811    0.0216    0.0333    1.0999 v place10620/Y (BUFx10_ASAP7_75t_L)
         1   21.0104    0.0176    0.0449    1.1447 v place10619/Y (BUFx24_ASAP7_75t_L)
                        0.0632    0.0198    1.1646 v u_traceback.w2_data[12]/D (SDFHx1_ASAP7_75t_L)
                                            1.1646   data arrival time

                                  1.0000    1.0000   clock core_clk (rise edge)
                                  0.0000    1.0000   clock source latency
         1    2.0897    0.0214    0.0074    1.0074 ^ core_clk (in)
         1    9.8223    0.0138    0.0190    1.0265 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   11.6791    0.0157    0.0245    1.0510 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         7   31.5357    0.0317    0.0313    1.0824 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    6.4628    0.0179    0.0279    1.1103 ^ core_clk_repeater_7/Y (BUFx6f_ASAP7_75t_SL)
         1   10.7876    0.0168    0.0193    1.1296 ^ core_clk_repeater_8/Y (BUFx12f_ASAP7_75t_SL)
         4   18.1676    0.0206    0.0305    1.1601 ^ core_clk_tree_2_4/Y (BUFx24_ASAP7_75t_SL)
         6   12.7365    0.0182    0.0233    1.1833 ^ core_clk_tree_1_23/Y (BUFx12f_ASAP7_75t_SL)
         5    8.7908    0.0273    0.0252    1.2086 ^ core_clk_tree_0_119/Y (BUFx4f_ASAP7_75t_SL)
        11    5.3405    0.0202    0.0237    1.2322 ^ u_traceback.u_clock_gate.u_cell_copy177/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0204    0.0010    1.2333 ^ u_traceback.w2_data[12]/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0330    1.2003   clock uncertainty
                                  0.0139    1.2142   clock reconvergence pessimism
                                 -0.0227    1.1915   library setup time
                                            1.1915   data required time
    -------------------------------------------------------------------------------------
                                            1.1915   data required time
                                           -1.1646   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0269   slack (MET)

Setup at FF
-----------

A port path: ``side_valid`` with its 555 ps input budget, counted from the
registers' mean arrival, to the enable of one copy of the side unit's clock
gate (+203.5 ps).

::

    Startpoint: side_valid (input port clocked by core_clk)
    Endpoint: u_side.u_clock_gate.u_cell_copy19
              (rising clock gating-check end-point clocked by core_clk)
    Path Group: core_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    3.1741    0.0128    0.0056    0.0056 ^ core_clk (in)
         1   10.9067    0.0079    0.0128    0.0184 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   12.7635    0.0087    0.0202    0.0385 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         7   35.3317    0.0203    0.0247    0.0632 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    6.7446    0.0102    0.0210    0.0842 ^ core_clk_repeater_9/Y (BUFx6f_ASAP7_75t_SL)
         1    4.3302    0.0090    0.0148    0.0990 ^ core_clk_repeater_10/Y (BUFx4f_ASAP7_75t_SL)
         5   30.3528    0.0179    0.0183    0.1174 ^ core_clk_tree_2_6/Y (BUFx24_ASAP7_75t_SL)
         5   11.8387    0.0106    0.0198    0.1371 ^ core_clk_tree_1_31/Y (BUFx12f_ASAP7_75t_SL)
        10   28.8551    0.0259    0.0235    0.1606 ^ core_clk_tree_0_158/Y (BUFx8_ASAP7_75t_SL)
        11    8.6255    0.0150    0.0207    0.1813 ^ u_lane_h.u_clock_gate.u_cell_copy62/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0150    0.0006    0.1819 ^ u_lane_h.run_escape_cost[10]/CLK (SDFHx1_ASAP7_75t_L)
                                  0.5550    0.7369 v input external delay
         1    0.7239    0.0052    0.0012    0.7381 v side_valid (in)
         2    6.7058    0.0191    0.0135    0.7516 v input17458/Y (BUFx2_ASAP7_75t_SL)
         1    0.6454    0.0213    0.0215    0.7731 ^ _158550_/Y (AOI21xp33_ASAP7_75t_R)
         2    1.3829    0.0455    0.0181    0.7912 v _158552_/Y (NAND5xp2_ASAP7_75t_SL)
         1    9.8820    0.0220    0.0222    0.8135 v rebuffer18045/Y (BUFx3_ASAP7_75t_L)
        19   31.5676    0.0443    0.0397    0.8531 v u_side.u_clock_gate.enable_enable_cts_0_1/Y (BUFx4f_ASAP7_75t_L)
                        0.0676    0.0186    0.8718 v u_side.u_clock_gate.u_cell_copy19/ENA (ICGx4_ASAP7_75t_SL)
                                            0.8718   data arrival time

                                  1.0000    1.0000   clock core_clk (rise edge)
                                  0.0000    1.0000   clock source latency
         1    2.5802    0.0111    0.0041    1.0041 ^ core_clk (in)
         1   10.3128    0.0077    0.0113    1.0154 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   12.1697    0.0085    0.0176    1.0330 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         7   33.4312    0.0194    0.0216    1.0546 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    6.6498    0.0125    0.0169    1.0715 ^ core_clk_repeater_5/Y (BUFx4f_ASAP7_75t_SL)
         9   45.4985    0.0240    0.0195    1.0910 ^ core_clk_tree_2_2/Y (BUFx24_ASAP7_75t_SL)
         7   12.6750    0.0112    0.0228    1.1139 ^ core_clk_tree_1_16/Y (BUFx16f_ASAP7_75t_SL)
         6    6.9142    0.0095    0.0121    1.1260 ^ core_clk_tree_0_89/Y (BUFx6f_ASAP7_75t_SL)
         1    1.8794    0.0076    0.0120    1.1380 ^ core_clk_balance_a_109_0/Y (BUFx2_ASAP7_75t_SL)
                        0.0077    0.0001    1.1381 ^ u_side.u_clock_gate.u_cell_copy19/CLK (ICGx4_ASAP7_75t_SL)
                                 -0.0330    1.1051   clock uncertainty
                                  0.0000    1.1051   clock reconvergence pessimism
                                 -0.0299    1.0752   library setup time
                                            1.0752   data required time
    -------------------------------------------------------------------------------------
                                            1.0752   data required time
                                           -0.8718   data arrival time
    -------------------------------------------------------------------------------------
                                            0.2035   slack (MET)

Hold at SS
----------

A scan input: ``scan_in[13]`` with no input delay beyond the registers'
mean arrival, through its input buffer to the first flop of chain 13
(+12.6 ps).

::

    Startpoint: scan_in[13] (input port clocked by core_clk)
    Endpoint: u_lane_v.index_after_copy_index[4]
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.0897    0.0214    0.0074    0.0074 ^ core_clk (in)
         1    9.8223    0.0138    0.0190    0.0265 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   11.6791    0.0157    0.0245    0.0510 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         7   31.5357    0.0317    0.0313    0.0824 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    6.8210    0.0187    0.0286    0.1110 ^ core_clk_repeater_6/Y (BUFx6f_ASAP7_75t_SL)
         5   18.4611    0.0200    0.0272    0.1382 ^ core_clk_tree_2_3/Y (BUFx24_ASAP7_75t_SL)
         1    6.9123    0.0119    0.0196    0.1578 ^ core_clk_balance_a_branch_12/Y (BUFx16f_ASAP7_75t_SL)
         5   10.9085    0.0160    0.0201    0.1778 ^ core_clk_tree_1_17/Y (BUFx12f_ASAP7_75t_SL)
        10    8.5614    0.0138    0.0182    0.1960 ^ core_clk_tree_0_91/Y (BUFx12f_ASAP7_75t_SL)
         1    1.5367    0.0127    0.0184    0.2144 ^ core_clk_balance_a_75_0/Y (BUFx2_ASAP7_75t_SL)
        14    7.8292    0.0257    0.0233    0.2377 ^ u_mapper.u_clock_gate.u_cell_copy173/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0258    0.0008    0.2385 ^ u_mapper.tile_distance[7][2]/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0000    0.2385 v input external delay
         1    0.4738    0.0102    0.0015    0.2400 v scan_in[13] (in)
         1   16.9900    0.0871    0.0342    0.2742 v input17382/Y (BUFx2_ASAP7_75t_L)
                        0.1452    0.0380    0.3122 v u_lane_v.index_after_copy_index[4]/SI (SDFHx1_ASAP7_75t_L)
                                            0.3122   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.6830    0.0255    0.0105    0.0105 ^ core_clk (in)
         1   10.4156    0.0145    0.0219    0.0324 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   12.2725    0.0162    0.0280    0.0604 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         7   33.6113    0.0334    0.0359    0.0963 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    6.9596    0.0190    0.0319    0.1282 ^ core_clk_repeater_7/Y (BUFx6f_ASAP7_75t_SL)
         1   11.3353    0.0171    0.0220    0.1502 ^ core_clk_repeater_8/Y (BUFx12f_ASAP7_75t_SL)
         4   19.7238    0.0216    0.0345    0.1847 ^ core_clk_tree_2_4/Y (BUFx24_ASAP7_75t_SL)
         2    3.4130    0.0143    0.0266    0.2114 ^ core_clk_tree_1_25/Y (BUFx4f_ASAP7_75t_SL)
         5   10.8245    0.0325    0.0279    0.2392 ^ core_clk_tree_0_130/Y (BUFx4f_ASAP7_75t_SL)
         1    2.2660    0.0171    0.0251    0.2643 ^ core_clk_balance_b_129_0/Y (BUFx2_ASAP7_75t_SL)
         6    4.1925    0.0168    0.0223    0.2867 ^ u_lane_v.u_clock_gate.u_cell_copy27/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0168    0.0002    0.2869 ^ u_lane_v.index_after_copy_index[4]/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0100    0.2969   clock uncertainty
                                  0.0000    0.2969   clock reconvergence pessimism
                                  0.0027    0.2996   library hold time
                                            0.2996   data required time
    -------------------------------------------------------------------------------------
                                            0.2996   data required time
                                           -0.3122   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0126   slack (MET)

Hold at FF
----------

One scan hop with no cell between the flops: ``mapper_smp_wdata[2]/QN`` to
``mapper_smp_wdata[28]/SI`` (+9.1 ps); the capture clock arrives 26.0 ps
after the launch clock, of which 19.1 ps return as reconvergence
pessimism, since both branches share the tree down to
``core_clk_tree_1_1``.

::

    Startpoint: mapper_smp_wdata[2]
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: mapper_smp_wdata[28]
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.5802    0.0111    0.0041    0.0041 ^ core_clk (in)
         1   10.3128    0.0077    0.0113    0.0154 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   12.1697    0.0085    0.0176    0.0330 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         7   33.4312    0.0194    0.0216    0.0546 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    6.8092    0.0128    0.0187    0.0733 ^ core_clk_repeater_2/Y (BUFx4f_ASAP7_75t_SL)
         1    2.8743    0.0070    0.0128    0.0861 ^ core_clk_repeater_3/Y (BUFx4f_ASAP7_75t_SL)
         1   17.2448    0.0111    0.0097    0.0958 ^ core_clk_repeater_4/Y (BUFx12f_ASAP7_75t_SL)
         3   16.5607    0.0134    0.0233    0.1191 ^ core_clk_tree_2_0/Y (BUFx12f_ASAP7_75t_SL)
         2    6.5864    0.0092    0.0133    0.1323 ^ core_clk_tree_1_1/Y (BUFx6f_ASAP7_75t_SL)
         5   13.7866    0.0157    0.0133    0.1457 ^ core_clk_tree_0_5/Y (BUFx6f_ASAP7_75t_SL)
         7    5.3098    0.0106    0.0147    0.1604 ^ u_mapper.u_clock_gate.u_cell_copy17/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0107    0.0005    0.1609 ^ mapper_smp_wdata[2]/CLK (SDFHx1_ASAP7_75t_L)
         3    2.0339    0.0182    0.0312    0.1921 v mapper_smp_wdata[2]/QN (SDFHx1_ASAP7_75t_L)
                        0.0182    0.0002    0.1922 v mapper_smp_wdata[28]/SI (SDFHx1_ASAP7_75t_L)
                                            0.1922   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    3.1741    0.0128    0.0056    0.0056 ^ core_clk (in)
         1   10.9067    0.0079    0.0128    0.0184 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   12.7635    0.0087    0.0202    0.0385 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         7   35.3317    0.0203    0.0247    0.0632 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    7.0156    0.0132    0.0213    0.0845 ^ core_clk_repeater_2/Y (BUFx4f_ASAP7_75t_SL)
         1    3.3184    0.0076    0.0145    0.0990 ^ core_clk_repeater_3/Y (BUFx4f_ASAP7_75t_SL)
         1   17.6889    0.0112    0.0109    0.1099 ^ core_clk_repeater_4/Y (BUFx12f_ASAP7_75t_SL)
         3   17.6782    0.0141    0.0264    0.1363 ^ core_clk_tree_2_0/Y (BUFx12f_ASAP7_75t_SL)
         2    7.0220    0.0097    0.0151    0.1514 ^ core_clk_tree_1_1/Y (BUFx6f_ASAP7_75t_SL)
         4   11.8679    0.0183    0.0169    0.1684 ^ core_clk_tree_0_9/Y (BUFx4f_ASAP7_75t_SL)
         8    6.4279    0.0124    0.0166    0.1850 ^ u_mapper.u_clock_gate.u_cell_copy18/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0134    0.0019    0.1869 ^ mapper_smp_wdata[28]/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0100    0.1969   clock uncertainty
                                 -0.0191    0.1778   clock reconvergence pessimism
                                  0.0054    0.1832   library hold time
                                            0.1832   data required time
    -------------------------------------------------------------------------------------
                                            0.1832   data required time
                                           -0.1922   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0091   slack (MET)
