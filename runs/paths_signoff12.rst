Worst paths of signoff-12
=========================

The worst setup paths and the worst hold paths at SS and FF in the functional
mode of run signoff-12 (release 1.3's build route-12 from a clean checkout of
commit d906cf3, extracted by sign-off, 5% OCV, ``core_clk`` at 1.000 ns), as
sign-off's timing reports print them (``timing/func/SS/setup.rpt``,
``timing/func/FF/setup.rpt``, ``timing/func/SS/hold.rpt`` and
``timing/func/FF/hold.rpt`` of the run; the first path of each setup report
is a ``path delay`` group of the reset and ring bounds, so these are the first
``core_clk`` paths). Times are in ns, capacitance in fF. The mbist mode's
worst setup at SS is +25.8 ps (the mapper's broadcast copy to a column's
partial sum) and its worst hold at FF +10.1 ps; scan_shift's are +475.8 ps
and +7.3 ps.

Setup at SS
-----------

A port path: ``res_ready`` with its 555 ps input budget, counted from the
registers' mean arrival, to the result register that it enables (+21.2 ps).
The input carries a hold buffer and fans out to 63 result registers through a
BUFx10. Signoff-10's worst setup path was the same port path at +16.2 ps.

::

    Startpoint: res_ready (input port clocked by core_clk)
    Endpoint: res_data[4] (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.7422    0.0259    0.0108    0.0108 ^ core_clk (in)
         1   11.6926    0.0150    0.0221    0.0329 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   13.9211    0.0173    0.0297    0.0626 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         5   28.1626    0.0291    0.0374    0.1000 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    8.7560    0.0213    0.0354    0.1354 ^ core_clk_repeater_7/Y (BUFx8_ASAP7_75t_SL)
         9   38.0670    0.0336    0.0353    0.1707 ^ core_clk_tree_2_4/Y (BUFx24_ASAP7_75t_SL)
         1    6.2597    0.0178    0.0335    0.2042 ^ core_clk_repeater_15/Y (BUFx6f_ASAP7_75t_SL)
         9   24.3000    0.0241    0.0307    0.2349 ^ core_clk_tree_1_32/Y (BUFx24_ASAP7_75t_SL)
         6   17.3699    0.0359    0.0344    0.2693 ^ core_clk_tree_0_208/Y (BUFx6f_ASAP7_75t_SL)
        11    8.9422    0.0295    0.0331    0.3024 ^ u_lane_h.u_clock_gate.u_cell_copy55/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0296    0.0009    0.3033 ^ u_lane_h.end_cost[11]/CLK (SDFHx1_ASAP7_75t_L)
                                  0.5550    0.8583 v input external delay
         1    0.6652    0.0111    0.0023    0.8606 v res_ready (in)
         1    0.5802    0.0106    0.0283    0.8889 v hold11829/Y (BUFx2_ASAP7_75t_R)
         4   10.1971    0.0471    0.0324    0.9213 v input9818/Y (BUFx2_ASAP7_75t_SL)
         1    1.3021    0.0197    0.0418    0.9630 v _157011_/Y (AO21x1_ASAP7_75t_SL)
        63   41.1811    0.0356    0.0297    0.9927 v place6289/Y (BUFx10_ASAP7_75t_SL)
         1    0.9248    0.0255    0.1544    1.1471 v _157263_/Y (OA211x2_ASAP7_75t_R)
         1    0.5808    0.0189    0.0372    1.1843 v _157264_/Y (AO21x1_ASAP7_75t_R)
                        0.0189    0.0000    1.1843 v res_data[4]/D (SDFHx1_ASAP7_75t_L)
                                            1.1843   data arrival time
    
                                  1.0000    1.0000   clock core_clk (rise edge)
                                  0.0000    1.0000   clock source latency
         1    2.1488    0.0218    0.0076    1.0076 ^ core_clk (in)
         1   11.0993    0.0143    0.0193    1.0269 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   13.3277    0.0168    0.0261    1.0530 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         5   26.3350    0.0276    0.0327    1.0857 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    8.2083    0.0203    0.0312    1.1168 ^ core_clk_repeater_7/Y (BUFx8_ASAP7_75t_SL)
         9   35.9270    0.0322    0.0310    1.1479 ^ core_clk_tree_2_4/Y (BUFx24_ASAP7_75t_SL)
         1    8.8527    0.0226    0.0306    1.1785 ^ core_clk_repeater_12/Y (BUFx6f_ASAP7_75t_SL)
         7   14.4427    0.0198    0.0239    1.2024 ^ core_clk_tree_1_23/Y (BUFx12f_ASAP7_75t_SL)
         5   10.1478    0.0309    0.0272    1.2296 ^ core_clk_tree_0_148/Y (BUFx4f_ASAP7_75t_SL)
        12    7.1162    0.0245    0.0261    1.2557 ^ u_traceback.u_clock_gate.u_cell_copy178/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0246    0.0006    1.2563 ^ res_data[4]/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0330    1.2233   clock uncertainty
                                  0.0000    1.2233   clock reconvergence pessimism
                                 -0.0178    1.2055   library setup time
                                            1.2055   data required time
    -------------------------------------------------------------------------------------
                                            1.2055   data required time
                                           -1.1843   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0212   slack (MET)

Setup at FF
-----------

The same port path, +160.2 ps.

::

    Startpoint: res_ready (input port clocked by core_clk)
    Endpoint: res_data[4] (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    3.2332    0.0130    0.0057    0.0057 ^ core_clk (in)
         1   12.1837    0.0080    0.0129    0.0186 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   14.4121    0.0089    0.0216    0.0402 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         5   29.7217    0.0182    0.0265    0.0667 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    9.2493    0.0121    0.0235    0.0902 ^ core_clk_repeater_7/Y (BUFx8_ASAP7_75t_SL)
         9   39.7916    0.0217    0.0237    0.1138 ^ core_clk_tree_2_4/Y (BUFx24_ASAP7_75t_SL)
         1    6.7529    0.0104    0.0239    0.1377 ^ core_clk_repeater_15/Y (BUFx6f_ASAP7_75t_SL)
         9   26.4352    0.0167    0.0207    0.1584 ^ core_clk_tree_1_32/Y (BUFx24_ASAP7_75t_SL)
         6   18.1673    0.0198    0.0202    0.1786 ^ core_clk_tree_0_219/Y (BUFx6f_ASAP7_75t_SL)
        11    8.6879    0.0149    0.0180    0.1966 ^ u_lane_h.u_clock_gate.u_cell_copy147/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0151    0.0009    0.1975 ^ u_lane_h.line_held[2][1]/CLK (SDFHx1_ASAP7_75t_L)
                                  0.5550    0.7525 v input external delay
         1    0.7356    0.0052    0.0012    0.7537 v res_ready (in)
         1    0.6628    0.0050    0.0129    0.7666 v hold11829/Y (BUFx2_ASAP7_75t_R)
         4   10.7001    0.0285    0.0163    0.7829 v input9818/Y (BUFx2_ASAP7_75t_SL)
         1    1.5480    0.0125    0.0299    0.8128 v _157011_/Y (AO21x1_ASAP7_75t_SL)
        63   45.7802    0.0124    0.0165    0.8294 v place6289/Y (BUFx10_ASAP7_75t_SL)
         1    1.0301    0.0144    0.1197    0.9490 v _157263_/Y (OA211x2_ASAP7_75t_R)
         1    0.6915    0.0110    0.0180    0.9670 v _157264_/Y (AO21x1_ASAP7_75t_R)
                        0.0110    0.0000    0.9670 v res_data[4]/D (SDFHx1_ASAP7_75t_L)
                                            0.9670   data arrival time
    
                                  1.0000    1.0000   clock core_clk (rise edge)
                                  0.0000    1.0000   clock source latency
         1    2.6394    0.0112    0.0042    1.0042 ^ core_clk (in)
         1   11.5898    0.0078    0.0114    1.0156 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   13.8183    0.0088    0.0189    1.0346 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         5   27.9700    0.0174    0.0232    1.0577 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    8.7107    0.0117    0.0208    1.0785 ^ core_clk_repeater_7/Y (BUFx8_ASAP7_75t_SL)
         9   37.8536    0.0210    0.0208    1.0993 ^ core_clk_tree_2_4/Y (BUFx24_ASAP7_75t_SL)
         1    9.4016    0.0128    0.0210    1.1203 ^ core_clk_repeater_12/Y (BUFx6f_ASAP7_75t_SL)
         7   16.3965    0.0128    0.0161    1.1364 ^ core_clk_tree_1_23/Y (BUFx12f_ASAP7_75t_SL)
         5   11.7694    0.0181    0.0168    1.1532 ^ core_clk_tree_0_148/Y (BUFx4f_ASAP7_75t_SL)
        12    8.2315    0.0143    0.0157    1.1689 ^ u_traceback.u_clock_gate.u_cell_copy178/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0144    0.0007    1.1696 ^ res_data[4]/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0330    1.1366   clock uncertainty
                                  0.0000    1.1366   clock reconvergence pessimism
                                 -0.0093    1.1273   library setup time
                                            1.1273   data required time
    -------------------------------------------------------------------------------------
                                            1.1273   data required time
                                           -0.9670   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1602   slack (MET)

Hold at SS
----------

A scan input port to the first flop of its chain (+26.9 ps); in the
functional mode the scan enable is held low, and the path is the scan input's
hold check with a zero input delay.

::

    Startpoint: scan_in[9] (input port clocked by core_clk)
    Endpoint: u_mapper.nearest_index[1]
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.1488    0.0218    0.0076    0.0076 ^ core_clk (in)
         1   11.0993    0.0143    0.0193    0.0269 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   13.3277    0.0168    0.0261    0.0530 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         5   26.3350    0.0276    0.0327    0.0857 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    8.2083    0.0203    0.0312    0.1168 ^ core_clk_repeater_7/Y (BUFx8_ASAP7_75t_SL)
         9   35.9270    0.0322    0.0310    0.1479 ^ core_clk_tree_2_4/Y (BUFx24_ASAP7_75t_SL)
         1    5.7120    0.0167    0.0292    0.1771 ^ core_clk_repeater_15/Y (BUFx6f_ASAP7_75t_SL)
         9   21.9081    0.0226    0.0268    0.2039 ^ core_clk_tree_1_32/Y (BUFx24_ASAP7_75t_SL)
         6   13.3686    0.0285    0.0279    0.2317 ^ core_clk_tree_0_208/Y (BUFx6f_ASAP7_75t_SL)
        11    7.6533    0.0259    0.0272    0.2589 ^ u_lane_h.u_clock_gate.u_cell_copy55/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0260    0.0007    0.2596 ^ u_lane_h.end_cost[11]/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0000    0.2596 v input external delay
         1    0.4930    0.0103    0.0016    0.2611 v scan_in[9] (in)
         1    0.4144    0.0099    0.0248    0.2860 v hold12045/Y (BUFx2_ASAP7_75t_R)
         1   16.7512    0.0864    0.0355    0.3215 v input9835/Y (BUFx2_ASAP7_75t_L)
                        0.1334    0.0338    0.3553 v u_mapper.nearest_index[1]/SI (SDFHx1_ASAP7_75t_L)
                                            0.3553   data arrival time
    
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.7422    0.0259    0.0108    0.0108 ^ core_clk (in)
         1   11.6926    0.0150    0.0221    0.0329 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   13.9211    0.0173    0.0297    0.0626 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         5   28.1626    0.0291    0.0374    0.1000 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         9   26.9218    0.0264    0.0357    0.1357 ^ core_clk_tree_2_3/Y (BUFx24_ASAP7_75t_SL)
         1    0.5732    0.0093    0.0237    0.1595 ^ core_clk_balance_a_branch_78/Y (BUFx2_ASAP7_75t_SL)
         1    0.6905    0.0086    0.0161    0.1756 ^ core_clk_balance_a_branch_79/Y (BUFx2_ASAP7_75t_SL)
         1    0.7751    0.0090    0.0162    0.1917 ^ core_clk_balance_a_branch_80/Y (BUFx2_ASAP7_75t_SL)
         1    2.5624    0.0175    0.0208    0.2125 ^ core_clk_balance_a_branch_81/Y (BUFx2_ASAP7_75t_SL)
         8   20.6260    0.0218    0.0270    0.2396 ^ core_clk_tree_1_21/Y (BUFx24_ASAP7_75t_SL)
         5   14.4359    0.0429    0.0350    0.2745 ^ core_clk_tree_0_133/Y (BUFx4f_ASAP7_75t_SL)
        15    9.9881    0.0323    0.0358    0.3103 ^ u_mapper.u_clock_gate.u_cell_copy217/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0324    0.0012    0.3115 ^ u_mapper.nearest_index[1]/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0100    0.3215   clock uncertainty
                                  0.0000    0.3215   clock reconvergence pessimism
                                  0.0070    0.3284   library hold time
                                            0.3284   data required time
    -------------------------------------------------------------------------------------
                                            0.3284   data required time
                                           -0.3553   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0269   slack (MET)

Hold at FF
----------

The mapper's vertical-map write data register to the macro ``u_map_v0``,
whose Liberty asks 50 ps of hold (+7.3 ps, over the release's +2 ps). In
signoff-10 a path of the same register bank to the same macro was the worst
at +1.3 ps.

::

    Startpoint: mapper_map_v_wdata[53]
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_map_v0.u_macro (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.6394    0.0112    0.0042    0.0042 ^ core_clk (in)
         1   11.5898    0.0078    0.0114    0.0156 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   13.8183    0.0088    0.0189    0.0346 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         5   27.9700    0.0174    0.0232    0.0577 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    8.7107    0.0117    0.0208    0.0785 ^ core_clk_repeater_7/Y (BUFx8_ASAP7_75t_SL)
         9   37.8536    0.0210    0.0208    0.0993 ^ core_clk_tree_2_4/Y (BUFx24_ASAP7_75t_SL)
         1    4.0004    0.0092    0.0186    0.1179 ^ core_clk_repeater_14/Y (BUFx4f_ASAP7_75t_SL)
         9   18.6443    0.0135    0.0161    0.1340 ^ core_clk_tree_1_22/Y (BUFx24_ASAP7_75t_SL)
         6   12.1166    0.0141    0.0154    0.1495 ^ core_clk_tree_0_140/Y (BUFx6f_ASAP7_75t_SL)
        15   10.1997    0.0170    0.0162    0.1657 ^ u_mapper.u_clock_gate.u_cell_copy293/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0171    0.0008    0.1665 ^ mapper_map_v_wdata[53]/CLK (SDFHx1_ASAP7_75t_L)
         4    8.0551    0.0511    0.0486    0.2150 ^ mapper_map_v_wdata[53]/QN (SDFHx1_ASAP7_75t_L)
         1    5.9968    0.0370    0.0229    0.2379 v _109122_/Y (OAI21x1_ASAP7_75t_R)
                        0.0280    0.0017    0.2397 v u_map_v0.u_macro/wd_in[53] (fakeram_256x128)
                                            0.2397   data arrival time
    
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    3.2332    0.0130    0.0057    0.0057 ^ core_clk (in)
         1   12.1837    0.0080    0.0129    0.0186 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   14.4121    0.0089    0.0216    0.0402 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         5   29.7217    0.0182    0.0265    0.0667 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    9.2493    0.0121    0.0235    0.0902 ^ core_clk_repeater_7/Y (BUFx8_ASAP7_75t_SL)
         9   39.7916    0.0217    0.0237    0.1138 ^ core_clk_tree_2_4/Y (BUFx24_ASAP7_75t_SL)
         1    4.5389    0.0100    0.0212    0.1350 ^ core_clk_repeater_14/Y (BUFx4f_ASAP7_75t_SL)
         9   20.4710    0.0143    0.0184    0.1534 ^ core_clk_tree_1_22/Y (BUFx24_ASAP7_75t_SL)
         1    1.0370    0.0061    0.0148    0.1682 ^ core_clk_balance_a_branch_2/Y (BUFx2_ASAP7_75t_SL)
         1   25.3537    0.0238    0.0191    0.1873 ^ core_clk_macro_5/Y (BUFx8_ASAP7_75t_SL)
                        0.0199    0.0045    0.1918 ^ u_map_v0.u_macro/clk (fakeram_256x128)
                                  0.0100    0.2018   clock uncertainty
                                 -0.0194    0.1824   clock reconvergence pessimism
                                  0.0500    0.2324   library hold time
                                            0.2324   data required time
    -------------------------------------------------------------------------------------
                                            0.2324   data required time
                                           -0.2397   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0073   slack (MET)
