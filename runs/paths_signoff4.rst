Worst paths of signoff-4
========================

The worst setup path at SS and the worst hold path at FF in the functional
mode of run signoff-4 (route-4's final database, extracted by sign-off, 5%
OCV), as sign-off's timing reports print them. Times are in ns, capacitance
in fF. The mbist mode has the same worst setup path; the scan shift mode's
worst hold at FF is the same path.

Setup at SS
-----------

Both registers are in the mapper. The launch register's clock arrives at
303.8 ps through ``core_clk_tree_2_0`` and a balancing buffer, the capture
register's at 253.3 ps through ``core_clk_tree_2_2``, so 50 ps of the tree's
spread works against this path.

::

    Startpoint: u_mapper.escape_sample[24]
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_mapper.levels[25]
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.5436    0.0246    0.0099    0.0099 ^ core_clk (in)
         1   10.8726    0.0148    0.0218    0.0317 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   11.3238    0.0155    0.0284    0.0601 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         4   23.0467    0.0252    0.0317    0.0918 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    2.3997    0.0121    0.0282    0.1200 ^ core_clk_balance_a_branch_108/Y (BUFx4f_ASAP7_75t_SL)
         1    8.8124    0.0132    0.0189    0.1389 ^ core_clk_repeater_1/Y (BUFx16f_ASAP7_75t_SL)
         8   42.3046    0.0405    0.0324    0.1713 ^ core_clk_tree_2_0/Y (BUFx16f_ASAP7_75t_SL)
         1    5.6044    0.0132    0.0312    0.2025 ^ core_clk_repeater_14/Y (BUFx16f_ASAP7_75t_SL)
         7   24.1394    0.0254    0.0260    0.2285 ^ core_clk_tree_1_4/Y (BUFx16f_ASAP7_75t_SL)
         6   11.6467    0.0162    0.0276    0.2561 ^ core_clk_tree_0_32/Y (BUFx16f_ASAP7_75t_SL)
         1    2.1657    0.0106    0.0195    0.2756 ^ core_clk_balance_b_20_0/Y (BUFx4f_ASAP7_75t_SL)
        15    9.3482    0.0299    0.0269    0.3026 ^ u_mapper.u_clock_gate.u_cell_copy59/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0301    0.0012    0.3038 ^ u_mapper.escape_sample[24]/CLK (SDFHx1_ASAP7_75t_L)
         7    8.0630    0.1095    0.1078    0.4116 ^ u_mapper.escape_sample[24]/QN (SDFHx1_ASAP7_75t_L)
         6    6.0235    0.0430    0.0552    0.4668 ^ place7024/Y (BUFx2_ASAP7_75t_L)
         4    3.0184    0.0559    0.0265    0.4932 v _138170_/Y (NOR2x1_ASAP7_75t_SL)
         3    2.4423    0.0254    0.0611    0.5544 v _138171_/Y (MAJx2_ASAP7_75t_R)
         1    1.1302    0.0134    0.0300    0.5844 ^ _138186_/Y (XNOR2x2_ASAP7_75t_SL)
         2    2.0981    0.0168    0.0358    0.6201 v _138187_/Y (XNOR2x2_ASAP7_75t_SL)
         6    4.4956    0.0361    0.0575    0.6776 v _138188_/Y (MAJx2_ASAP7_75t_R)
         1    0.6567    0.0147    0.0413    0.7189 v _138196_/Y (AO21x1_ASAP7_75t_R)
         1    0.7507    0.0177    0.0412    0.7601 v _138197_/Y (AO22x1_ASAP7_75t_R)
         3    2.4741    0.0234    0.0342    0.7942 v _138198_/Y (OA21x2_ASAP7_75t_R)
         1    2.3406    0.0282    0.0419    0.8362 v _138299_/Y (AO22x1_ASAP7_75t_L)
         1    2.6500    0.0290    0.0407    0.8769 v _138300_/Y (AO221x1_ASAP7_75t_SL)
         4    6.0328    0.0351    0.0451    0.9220 v _138367_/Y (OA222x2_ASAP7_75t_SL)
         3    2.8696    0.0225    0.0412    0.9632 v _138372_/Y (MAJx2_ASAP7_75t_SL)
         1    0.8206    0.0296    0.0160    0.9792 ^ _138382_/Y (AOI22x1_ASAP7_75t_SL)
         1    1.0190    0.0164    0.0188    0.9980 ^ _138386_/Y (OR4x1_ASAP7_75t_SL)
         2    1.7861    0.0235    0.0237    1.0217 ^ _138415_/Y (AO21x1_ASAP7_75t_SL)
         5    4.0916    0.0335    0.0428    1.0645 ^ _138466_/Y (AND4x2_ASAP7_75t_SL)
         5    3.7895    0.0256    0.0289    1.0935 ^ _138509_/Y (AO21x2_ASAP7_75t_SL)
         4    2.9551    0.0244    0.0300    1.1234 ^ _138517_/Y (MAJx2_ASAP7_75t_SL)
         2    1.2288    0.0190    0.0196    1.1431 ^ _138520_/Y (OR3x1_ASAP7_75t_SL)
         6    4.4608    0.0564    0.0472    1.1903 ^ _138570_/Y (AND4x1_ASAP7_75t_SL)
         1    0.6528    0.0141    0.0275    1.2178 ^ _138588_/Y (OA21x2_ASAP7_75t_SL)
         1    0.8015    0.0169    0.0159    1.2337 ^ _138589_/Y (AO21x1_ASAP7_75t_SL)
         1   15.5196    0.0931    0.0475    1.2812 ^ _138590_/Y (AND2x2_ASAP7_75t_SL)
                        0.0983    0.0125    1.2937 ^ u_mapper.levels[25]/D (SDFHx1_ASAP7_75t_L)
                                            1.2937   data arrival time

                                  1.1110    1.1110   clock core_clk (rise edge)
                                  0.0000    1.1110   clock source latency
         1    1.9502    0.0204    0.0069    1.1179 ^ core_clk (in)
         1   10.2792    0.0141    0.0190    1.1369 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   10.7304    0.0149    0.0249    1.1617 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         4   21.7544    0.0248    0.0278    1.1895 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    7.4897    0.0132    0.0268    1.2162 ^ core_clk_repeater_3/Y (BUFx16f_ASAP7_75t_SL)
         1    2.8589    0.0093    0.0201    1.2363 ^ core_clk_repeater_4/Y (BUFx16f_ASAP7_75t_SL)
         8   38.7298    0.0363    0.0218    1.2581 ^ core_clk_tree_2_2/Y (BUFx16f_ASAP7_75t_SL)
         1    5.8950    0.0137    0.0327    1.2908 ^ core_clk_repeater_16/Y (BUFx16f_ASAP7_75t_SL)
         7   21.7580    0.0239    0.0235    1.3144 ^ core_clk_tree_1_16/Y (BUFx16f_ASAP7_75t_SL)
         6   12.6253    0.0168    0.0232    1.3376 ^ core_clk_tree_0_124/Y (BUFx16f_ASAP7_75t_SL)
        15    8.3348    0.0272    0.0261    1.3636 ^ u_mapper.u_clock_gate.u_cell_copy193/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0273    0.0007    1.3643 ^ u_mapper.levels[25]/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0330    1.3313   clock uncertainty
                                  0.0133    1.3446   clock reconvergence pessimism
                                 -0.0348    1.3098   library setup time
                                            1.3098   data required time
    -------------------------------------------------------------------------------------
                                            1.3098   data required time
                                           -1.2937   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0162   slack (MET)

Hold at FF
----------

The launch register feeds the write data of the vertical map RAM ``u_map_v0``.
The macro's Liberty asks 50 ps of hold at its data inputs, and its clock pin
hangs on a balancing chain below ``core_clk_tree_1_19``, 31 ps later than the
launch register's clock at this corner. The ECO's hold repair (10 ps margin on
its own extraction) left 10.1 ps here.

::

    Startpoint: mapper_map_v_wdata[47]
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_map_v0.u_macro (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.4407    0.0106    0.0038    0.0038 ^ core_clk (in)
         1   10.7698    0.0077    0.0113    0.0151 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   11.2210    0.0085    0.0180    0.0331 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         4   22.8173    0.0145    0.0195    0.0526 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    7.9802    0.0085    0.0194    0.0720 ^ core_clk_repeater_3/Y (BUFx16f_ASAP7_75t_SL)
         1    3.3495    0.0064    0.0146    0.0866 ^ core_clk_repeater_4/Y (BUFx16f_ASAP7_75t_SL)
         8   41.4553    0.0202    0.0132    0.0998 ^ core_clk_tree_2_2/Y (BUFx16f_ASAP7_75t_SL)
         1    6.3855    0.0092    0.0248    0.1246 ^ core_clk_repeater_16/Y (BUFx16f_ASAP7_75t_SL)
         7   25.1919    0.0158    0.0158    0.1405 ^ core_clk_tree_1_16/Y (BUFx16f_ASAP7_75t_SL)
         6   14.9225    0.0114    0.0168    0.1573 ^ core_clk_tree_0_126/Y (BUFx16f_ASAP7_75t_SL)
        15    9.6041    0.0157    0.0160    0.1733 ^ u_mapper.u_clock_gate.u_cell_copy203/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0158    0.0004    0.1737 ^ mapper_map_v_wdata[47]/CLK (SDFHx1_ASAP7_75t_L)
         3    3.6353    0.0274    0.0380    0.2117 ^ mapper_map_v_wdata[47]/QN (SDFHx1_ASAP7_75t_L)
         2    9.9613    0.0330    0.0204    0.2321 ^ place7665/Y (BUFx2_ASAP7_75t_L)
         1    5.9142    0.0342    0.0260    0.2580 v _106957_/Y (OAI21x1_ASAP7_75t_R)
                        0.0258    0.0014    0.2594 v u_map_v0.u_macro/wd_in[47] (fakeram_256x128)
                                            0.2594   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    3.0346    0.0123    0.0053    0.0053 ^ core_clk (in)
         1   11.3636    0.0079    0.0127    0.0180 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   11.8148    0.0086    0.0206    0.0386 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         4   24.0302    0.0150    0.0223    0.0609 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    8.5741    0.0087    0.0223    0.0832 ^ core_clk_repeater_3/Y (BUFx16f_ASAP7_75t_SL)
         1    3.9433    0.0067    0.0167    0.0999 ^ core_clk_repeater_4/Y (BUFx16f_ASAP7_75t_SL)
         8   44.6560    0.0217    0.0150    0.1150 ^ core_clk_tree_2_2/Y (BUFx16f_ASAP7_75t_SL)
         1    1.2365    0.0060    0.0197    0.1346 ^ core_clk_balance_a_branch_58/Y (BUFx4f_ASAP7_75t_SL)
         1    2.8689    0.0065    0.0103    0.1449 ^ core_clk_balance_a_branch_59/Y (BUFx4f_ASAP7_75t_SL)
         9   34.8187    0.0200    0.0153    0.1602 ^ core_clk_tree_1_19/Y (BUFx16f_ASAP7_75t_SL)
         1    1.2870    0.0056    0.0163    0.1765 ^ core_clk_balance_a_branch_60/Y (BUFx4f_ASAP7_75t_SL)
         1    2.8421    0.0064    0.0102    0.1867 ^ core_clk_balance_a_branch_61/Y (BUFx4f_ASAP7_75t_SL)
         1   25.4329    0.0158    0.0140    0.2007 ^ core_clk_macro_5/Y (BUFx16f_ASAP7_75t_SL)
                        0.0142    0.0038    0.2045 ^ u_map_v0.u_macro/clk (fakeram_256x128)
                                  0.0100    0.2145   clock uncertainty
                                 -0.0151    0.1993   clock reconvergence pessimism
                                  0.0500    0.2493   library hold time
                                            0.2493   data required time
    -------------------------------------------------------------------------------------
                                            0.2493   data required time
                                           -0.2594   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0101   slack (MET)
