Worst paths of signoff-8
========================

The worst setup path at SS and the worst hold path at FF in the functional
mode of run signoff-8 (release 1.2, route-8's final database after the
metal-only change, extracted by sign-off, 5% OCV), as sign-off's timing
reports print them (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt`` of the run). Times are in ns, capacitance in fF.
The mbist mode has the same worst setup slack (+16.5 ps), and every mode the
same worst hold slack at FF (+7.5 ps). Neither path passes through the change:
the paths into ``u_regs.table_mixed`` and ``reply_data[4]`` are not among the
reports' worst, so their slack is above these (+537.0 and +624.5 ps of setup
and +67.9 and +77.7 ps of hold on the global routes before detailed routing).

Setup at SS
-----------

The same mapper path as in release 1.1 (signoff-7, +12.5 ps), with 4.0 ps
more slack. It is the base's path: the change did not touch it.

::

    Startpoint: u_mapper.escape_sample[27]
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_mapper.levels[25]
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.7468    0.0260    0.0108    0.0108 ^ core_clk (in)
         1   10.7145    0.0143    0.0221    0.0329 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   10.8925    0.0151    0.0282    0.0611 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         5   25.7166    0.0270    0.0326    0.0937 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    6.2793    0.0122    0.0226    0.1163 ^ core_clk_balance_a_branch_27/Y (BUFx16f_ASAP7_75t_SL)
         1    5.1477    0.0185    0.0232    0.1396 ^ core_clk_repeater_4/Y (BUFx4f_ASAP7_75t_SL)
         4   18.5801    0.0217    0.0251    0.1646 ^ core_clk_tree_2_1/Y (BUFx16f_ASAP7_75t_SL)
         7   17.5440    0.0202    0.0318    0.1964 ^ core_clk_tree_1_4/Y (BUFx24_ASAP7_75t_SL)
         6    9.1918    0.0212    0.0255    0.2220 ^ core_clk_tree_0_34/Y (BUFx6f_ASAP7_75t_SL)
         1    2.1949    0.0161    0.0235    0.2455 ^ core_clk_balance_b_43_0/Y (BUFx2_ASAP7_75t_SL)
        15   11.1887    0.0344    0.0304    0.2759 ^ u_mapper.u_clock_gate.u_cell_copy60/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0345    0.0010    0.2769 ^ u_mapper.escape_sample[27]/CLK (SDFHx1_ASAP7_75t_L)
        10   10.5121    0.1377    0.1228    0.3997 ^ u_mapper.escape_sample[27]/QN (SDFHx1_ASAP7_75t_L)
        11    8.3355    0.0567    0.0608    0.4605 ^ place7020/Y (BUFx2_ASAP7_75t_L)
         1    0.9517    0.0177    0.0322    0.4927 ^ _138095_/Y (OA21x2_ASAP7_75t_L)
         1    0.9396    0.0172    0.0249    0.5176 ^ _138096_/Y (AO31x2_ASAP7_75t_SL)
         3    2.9517    0.0380    0.0346    0.5523 ^ _138098_/Y (AO22x1_ASAP7_75t_SL)
         1    1.4587    0.0166    0.0332    0.5854 ^ _138156_/Y (OA31x2_ASAP7_75t_SL)
         1    1.0113    0.0131    0.0339    0.6194 v _138157_/Y (XNOR2x2_ASAP7_75t_SL)
         4    4.3505    0.0253    0.0330    0.6523 v _138158_/Y (XOR2x2_ASAP7_75t_SL)
         3    1.3127    0.0176    0.0322    0.6845 v _138192_/Y (AO21x1_ASAP7_75t_L)
         1    0.6759    0.0179    0.0432    0.7277 v _138194_/Y (OA211x2_ASAP7_75t_L)
         3    2.5800    0.0239    0.0459    0.7736 v _138198_/Y (OA21x2_ASAP7_75t_R)
         1    2.0509    0.0258    0.0406    0.8142 v _138299_/Y (AO22x1_ASAP7_75t_L)
         1    2.5983    0.0286    0.0397    0.8539 v _138300_/Y (AO221x1_ASAP7_75t_SL)
         4    5.9189    0.0346    0.0448    0.8987 v _138367_/Y (OA222x2_ASAP7_75t_SL)
         3    2.8627    0.0223    0.0410    0.9397 v _138372_/Y (MAJx2_ASAP7_75t_SL)
         1    0.8235    0.0294    0.0158    0.9556 ^ _138382_/Y (AOI22x1_ASAP7_75t_SL)
         1    0.9430    0.0157    0.0185    0.9740 ^ _138386_/Y (OR4x1_ASAP7_75t_SL)
         2    1.7904    0.0235    0.0236    0.9976 ^ _138415_/Y (AO21x1_ASAP7_75t_SL)
         5    4.0435    0.0332    0.0427    1.0403 ^ _138466_/Y (AND4x2_ASAP7_75t_SL)
         5    3.6872    0.0252    0.0286    1.0689 ^ _138509_/Y (AO21x2_ASAP7_75t_SL)
         4    2.8837    0.0242    0.0298    1.0986 ^ _138517_/Y (MAJx2_ASAP7_75t_SL)
         2    1.2224    0.0189    0.0198    1.1185 ^ _138520_/Y (OR3x1_ASAP7_75t_SL)
         6    4.5984    0.0578    0.0478    1.1663 ^ _138570_/Y (AND4x1_ASAP7_75t_SL)
         1    0.6631    0.0142    0.0276    1.1939 ^ _138588_/Y (OA21x2_ASAP7_75t_SL)
         1    0.7821    0.0167    0.0158    1.2098 ^ _138589_/Y (AO21x1_ASAP7_75t_SL)
         1   17.3859    0.1033    0.0503    1.2601 ^ _138590_/Y (AND2x2_ASAP7_75t_SL)
                        0.1106    0.0153    1.2754 ^ u_mapper.levels[25]/D (SDFHx1_ASAP7_75t_L)
                                            1.2754   data arrival time
    
                                  1.1110    1.1110   clock core_clk (rise edge)
                                  0.0000    1.1110   clock source latency
         1    2.1534    0.0218    0.0077    1.1187 ^ core_clk (in)
         1   10.1211    0.0137    0.0193    1.1379 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   10.2992    0.0146    0.0247    1.1627 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         5   23.7729    0.0254    0.0283    1.1910 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    1.8710    0.0150    0.0245    1.2155 ^ core_clk_balance_a_branch_83/Y (BUFx2_ASAP7_75t_SL)
         8   23.7760    0.0237    0.0243    1.2398 ^ core_clk_tree_2_3/Y (BUFx24_ASAP7_75t_SL)
         1    7.6134    0.0196    0.0255    1.2653 ^ core_clk_repeater_6/Y (BUFx6f_ASAP7_75t_SL)
         7   18.6979    0.0208    0.0285    1.2938 ^ core_clk_tree_1_17/Y (BUFx24_ASAP7_75t_SL)
         6   12.4234    0.0269    0.0250    1.3188 ^ core_clk_tree_0_128/Y (BUFx6f_ASAP7_75t_SL)
        15    8.2821    0.0275    0.0274    1.3463 ^ u_mapper.u_clock_gate.u_cell_copy193/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0275    0.0007    1.3469 ^ u_mapper.levels[25]/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0330    1.3139   clock uncertainty
                                  0.0137    1.3276   clock reconvergence pessimism
                                 -0.0357    1.2919   library setup time
                                            1.2919   data required time
    -------------------------------------------------------------------------------------
                                            1.2919   data required time
                                           -1.2754   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0165   slack (MET)

Hold at FF
----------

A sample input port into the ingest unit's beat register, against the
specification's input budget.

::

    Startpoint: smp_data[3] (input port clocked by core_clk)
    Endpoint: u_ingest.beat_data[3]
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.6440    0.0112    0.0042    0.0042 ^ core_clk (in)
         1   10.6117    0.0078    0.0114    0.0157 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   10.7897    0.0084    0.0179    0.0336 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         5   25.6511    0.0158    0.0198    0.0534 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    2.3735    0.0092    0.0166    0.0699 ^ core_clk_balance_a_branch_83/Y (BUFx2_ASAP7_75t_SL)
         8   25.7130    0.0159    0.0156    0.0855 ^ core_clk_tree_2_3/Y (BUFx24_ASAP7_75t_SL)
         1    7.8292    0.0078    0.0136    0.0991 ^ core_clk_balance_a_branch_91/Y (BUFx16f_ASAP7_75t_SL)
         9   20.3521    0.0140    0.0189    0.1180 ^ core_clk_tree_1_28/Y (BUFx24_ASAP7_75t_SL)
         6   11.8842    0.0143    0.0178    0.1358 ^ core_clk_tree_0_211/Y (BUFx6f_ASAP7_75t_SL)
         1    1.8461    0.0078    0.0123    0.1481 ^ core_clk_balance_a_15_0/Y (BUFx2_ASAP7_75t_SL)
         3    2.0505    0.0063    0.0101    0.1582 ^ u_traceback.u_clock_gate.u_cell_copy276/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0063    0.0002    0.1584 ^ u_traceback.pointer_word[9]/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0000    0.1584 v input external delay
         1    0.5276    0.0047    0.0008    0.1592 v smp_data[3] (in)
         1    0.5099    0.0047    0.0113    0.1705 v hold9722/Y (BUFx2_ASAP7_75t_R)
         1    6.1908    0.0189    0.0139    0.1844 v input8290/Y (BUFx2_ASAP7_75t_L)
         1    0.8089    0.0070    0.0221    0.2065 v _103217_/Y (AO21x1_ASAP7_75t_R)
                        0.0070    0.0001    0.2066 v u_ingest.beat_data[3]/D (SDFHx1_ASAP7_75t_L)
                                            0.2066   data arrival time
    
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    3.2378    0.0130    0.0057    0.0057 ^ core_clk (in)
         1   11.2055    0.0080    0.0129    0.0186 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   11.3836    0.0085    0.0205    0.0391 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         5   27.4468    0.0167    0.0227    0.0618 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    4.8584    0.0102    0.0201    0.0819 ^ core_clk_repeater_1/Y (BUFx4f_ASAP7_75t_SL)
         1   13.2079    0.0145    0.0180    0.0998 ^ core_clk_repeater_2/Y (BUFx8_ASAP7_75t_SL)
         4   24.9046    0.0156    0.0265    0.1264 ^ core_clk_tree_2_0/Y (BUFx24_ASAP7_75t_SL)
         7   17.7425    0.0138    0.0194    0.1458 ^ core_clk_tree_1_0/Y (BUFx12f_ASAP7_75t_SL)
         5   14.5749    0.0220    0.0200    0.1658 ^ core_clk_tree_0_8/Y (BUFx4f_ASAP7_75t_SL)
         9    7.0216    0.0130    0.0175    0.1834 ^ u_ingest.u_clock_gate.u_cell_copy8/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0131    0.0004    0.1838 ^ u_ingest.beat_data[3]/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0100    0.1938   clock uncertainty
                                  0.0000    0.1938   clock reconvergence pessimism
                                  0.0052    0.1990   library hold time
                                            0.1990   data required time
    -------------------------------------------------------------------------------------
                                            0.1990   data required time
                                           -0.2066   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0075   slack (MET)
