Worst paths of signoff-6
========================

The worst setup path at SS and the worst hold path at FF in the functional
mode of run signoff-6 (route-6's final database, extracted by sign-off, 5%
OCV), as sign-off's timing reports print them (``timing/func/SS/setup.rpt``
and ``timing/func/FF/hold.rpt`` of the run). Times are in ns, capacitance in
fF. The mbist mode has the same worst setup path; the scan shift mode's
worst hold at FF is the same path.

Setup at SS
-----------

Both registers are in the horizontal lane. The launch register's clock
arrives at 280.5 ps through ``core_clk_tree_2_4`` and two balancing buffers,
the capture register's at 234.0 ps (1.3450 less the period) through the same
tree driver and a repeater, so with the check's 5% derates 46.5 ps of the tree's spread works against
this path; the data path itself takes 1,013.5 ps, through two buffers that
drive 46 and 32 loads.

::

    Startpoint: u_lane_h.path[2][1]
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_lane_h.escape_line[3][18]
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.7529    0.0260    0.0108    0.0108 ^ core_clk (in)
         1   10.6904    0.0143    0.0221    0.0329 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   10.8305    0.0150    0.0282    0.0611 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         5   27.4064    0.0284    0.0330    0.0941 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    8.7043    0.0137    0.0289    0.1229 ^ core_clk_repeater_5/Y (BUFx16f_ASAP7_75t_SL)
         8   36.5097    0.0356    0.0323    0.1552 ^ core_clk_tree_2_4/Y (BUFx16f_ASAP7_75t_SL)
         9   23.6404    0.0259    0.0364    0.1916 ^ core_clk_tree_1_23/Y (BUFx16f_ASAP7_75t_SL)
        10   18.1098    0.0213    0.0300    0.2216 ^ core_clk_tree_0_170/Y (BUFx16f_ASAP7_75t_SL)
         1    1.0218    0.0084    0.0198    0.2414 ^ core_clk_balance_b_branch_180/Y (BUFx4f_ASAP7_75t_SL)
         1    2.2240    0.0104    0.0161    0.2576 ^ core_clk_balance_a_87_0/Y (BUFx4f_ASAP7_75t_SL)
         5    5.2281    0.0191    0.0222    0.2798 ^ u_lane_h.u_clock_gate.u_cell_copy32/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0191    0.0007    0.2805 ^ u_lane_h.path[2][1]/CLK (SDFHx1_ASAP7_75t_L)
         1    1.2066    0.0291    0.0631    0.3436 v u_lane_h.path[2][1]/QN (SDFHx1_ASAP7_75t_L)
         5    8.6141    0.0205    0.0302    0.3737 v rebuffer8810/Y (BUFx6f_ASAP7_75t_L)
         2    1.6893    0.0113    0.0288    0.4025 v rebuffer8809/Y (BUFx3_ASAP7_75t_L)
         4    3.0908    0.0191    0.0284    0.4310 v place7443/Y (BUFx2_ASAP7_75t_L)
         3    7.4809    0.0469    0.0434    0.4744 ^ _116441_/Y (XNOR2x2_ASAP7_75t_SL)
         5    2.7719    0.0205    0.0447    0.5191 v _117196_/Y (XNOR2x2_ASAP7_75t_SL)
         1    0.6949    0.0177    0.0397    0.5588 v _117200_/Y (OA21x2_ASAP7_75t_R)
         1    0.4900    0.0139    0.0207    0.5795 v _117201_/Y (AO21x1_ASAP7_75t_SL)
         1    0.4818    0.0182    0.0400    0.6195 v _117202_/Y (AO22x1_ASAP7_75t_R)
         2    1.4701    0.0283    0.0537    0.6732 v _117203_/Y (AO32x1_ASAP7_75t_R)
         1    0.7364    0.0143    0.0278    0.7010 v _117217_/Y (AO22x1_ASAP7_75t_SL)
         2    1.6580    0.0182    0.0252    0.7263 v _117218_/Y (AO21x1_ASAP7_75t_SL)
         2    1.1627    0.0118    0.0265    0.7527 v _117219_/Y (AND2x2_ASAP7_75t_L)
         1    0.5508    0.0110    0.0220    0.7747 v _117232_/Y (OA21x2_ASAP7_75t_SL)
         1    1.4066    0.0196    0.0318    0.8065 v _117233_/Y (AO221x1_ASAP7_75t_SL)
         1    1.2632    0.0141    0.0279    0.8344 v _117234_/Y (MAJx2_ASAP7_75t_SL)
         1    0.9154    0.0114    0.0227    0.8571 v _117235_/Y (OR2x2_ASAP7_75t_SL)
         3    3.6780    0.0334    0.0318    0.8889 v _117267_/Y (AO21x1_ASAP7_75t_SL)
         1    1.0494    0.0147    0.0283    0.9171 v _117276_/Y (AO21x1_ASAP7_75t_SL)
         1    1.0311    0.0257    0.0187    0.9358 ^ _117277_/Y (NAND2x1_ASAP7_75t_R)
         1    1.7272    0.0265    0.0355    0.9713 ^ _117317_/Y (AO221x1_ASAP7_75t_SL)
         2    2.3396    0.0334    0.0145    0.9858 v _117319_/Y (AOI21x1_ASAP7_75t_SL)
         1    0.6868    0.0162    0.0306    1.0164 v _117320_/Y (AO22x1_ASAP7_75t_SL)
         2    5.9582    0.0407    0.0548    1.0712 v _117322_/Y (OR4x2_ASAP7_75t_SL)
         2    2.0620    0.0323    0.0228    1.0940 ^ _117323_/Y (INVx1_ASAP7_75t_SL)
        46   46.0028    0.1035    0.0302    1.1243 ^ place3591/Y (BUFx6f_ASAP7_75t_L)
         1    1.2641    0.0241    0.0923    1.2166 ^ _117330_/Y (OR3x1_ASAP7_75t_SL)
        32   32.4857    0.0662    0.0315    1.2481 ^ place3522/Y (BUFx6f_ASAP7_75t_SL)
         1    0.7506    0.0162    0.0459    1.2939 ^ _117419_/Y (AO21x1_ASAP7_75t_SL)
                        0.0162    0.0001    1.2940 ^ u_lane_h.escape_line[3][18]/D (SDFHx1_ASAP7_75t_L)
                                            1.2940   data arrival time
    
                                  1.1110    1.1110   clock core_clk (rise edge)
                                  0.0000    1.1110   clock source latency
         1    2.1595    0.0218    0.0077    1.1187 ^ core_clk (in)
         1   10.0970    0.0137    0.0193    1.1379 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   10.2372    0.0144    0.0247    1.1626 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         5   24.8000    0.0263    0.0286    1.1912 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    8.1110    0.0132    0.0250    1.2162 ^ core_clk_repeater_5/Y (BUFx16f_ASAP7_75t_SL)
         8   32.4835    0.0324    0.0279    1.2441 ^ core_clk_tree_2_4/Y (BUFx16f_ASAP7_75t_SL)
         2    8.7841    0.0146    0.0275    1.2716 ^ core_clk_repeater_12/Y (BUFx16f_ASAP7_75t_SL)
         9   24.5782    0.0257    0.0261    1.2977 ^ core_clk_tree_1_30/Y (BUFx16f_ASAP7_75t_SL)
         5    9.1822    0.0143    0.0235    1.3213 ^ core_clk_tree_0_228/Y (BUFx16f_ASAP7_75t_SL)
        11    6.2188    0.0216    0.0228    1.3441 ^ u_lane_h.u_clock_gate.u_cell_copy86/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0217    0.0009    1.3450 ^ u_lane_h.escape_line[3][18]/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0330    1.3120   clock uncertainty
                                  0.0221    1.3341   clock reconvergence pessimism
                                 -0.0234    1.3107   library setup time
                                            1.3107   data required time
    -------------------------------------------------------------------------------------
                                            1.3107   data required time
                                           -1.2940   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0167   slack (MET)

Hold at FF
----------

The path runs from the input port ``side_data[46]``, whose external delay
counts from the clock arrival that the port budgets take as the registers'
mean, through a hold buffer and an input buffer to
``side_pred_write_data[46]``. With the check's 5% derates that reference
arrives at 161.5 ps (early) and the register's clock at 189.0 ps (late),
below ``core_clk_tree_2_2`` and three balancing buffers. The path keeps
+2.1 ps, against +10.1 ps for route-4's worst hold path (an input of
``u_map_v0``).

::

    Startpoint: side_data[46] (input port clocked by core_clk)
    Endpoint: side_pred_write_data[46]
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.6500    0.0113    0.0042    0.0042 ^ core_clk (in)
         1   10.5876    0.0078    0.0114    0.0157 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   10.7277    0.0083    0.0179    0.0336 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         5   26.9530    0.0164    0.0199    0.0535 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    6.5363    0.0076    0.0130    0.0664 ^ core_clk_balance_a_branch_27/Y (BUFx16f_ASAP7_75t_SL)
         1    2.2887    0.0060    0.0121    0.0786 ^ core_clk_balance_a_branch_28/Y (BUFx4f_ASAP7_75t_SL)
         1    5.2808    0.0067    0.0104    0.0889 ^ core_clk_repeater_4/Y (BUFx16f_ASAP7_75t_SL)
         4   18.6204    0.0127    0.0135    0.1024 ^ core_clk_tree_2_1/Y (BUFx16f_ASAP7_75t_SL)
         1    2.4257    0.0064    0.0126    0.1150 ^ core_clk_balance_a_branch_42/Y (BUFx4f_ASAP7_75t_SL)
         8   27.2670    0.0166    0.0129    0.1278 ^ core_clk_tree_1_5/Y (BUFx16f_ASAP7_75t_SL)
         5    9.9688    0.0094    0.0178    0.1456 ^ core_clk_tree_0_39/Y (BUFx16f_ASAP7_75t_SL)
         7    8.7535    0.0152    0.0145    0.1601 ^ u_side.g_record[0].g_palette[29].u_palette_gate.u_cell_copy3/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0157    0.0014    0.1615 ^ u_side.g_record[0].g_palette[29].color[22]/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0000    0.1615 v input external delay
         1    0.5594    0.0048    0.0008    0.1624 v side_data[46] (in)
         1    0.5261    0.0047    0.0113    0.1737 v hold9439/Y (BUFx2_ASAP7_75t_R)
         1    5.1424    0.0166    0.0134    0.1871 v input8212/Y (BUFx2_ASAP7_75t_L)
         1    0.6554    0.0063    0.0194    0.2065 v _129895_/Y (AO21x1_ASAP7_75t_R)
                        0.0063    0.0001    0.2065 v side_pred_write_data[46]/D (SDFHx1_ASAP7_75t_L)
                                            0.2065   data arrival time
    
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    3.2439    0.0131    0.0057    0.0057 ^ core_clk (in)
         1   11.1814    0.0080    0.0129    0.0186 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   11.3216    0.0085    0.0205    0.0391 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         5   29.5347    0.0176    0.0229    0.0620 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1   11.4716    0.0091    0.0226    0.0846 ^ core_clk_repeater_3/Y (BUFx16f_ASAP7_75t_SL)
         8   34.9698    0.0190    0.0231    0.1076 ^ core_clk_tree_2_2/Y (BUFx16f_ASAP7_75t_SL)
         1    2.8712    0.0074    0.0179    0.1256 ^ core_clk_balance_a_branch_53/Y (BUFx4f_ASAP7_75t_SL)
         5   13.3091    0.0103    0.0129    0.1385 ^ core_clk_tree_1_14/Y (BUFx16f_ASAP7_75t_SL)
         1    2.8771    0.0068    0.0135    0.1519 ^ core_clk_balance_a_branch_61/Y (BUFx4f_ASAP7_75t_SL)
         2    3.2899    0.0060    0.0114    0.1634 ^ core_clk_tree_0_112/Y (BUFx16f_ASAP7_75t_SL)
         1    2.5502    0.0061    0.0104    0.1738 ^ core_clk_balance_b_246_0/Y (BUFx4f_ASAP7_75t_SL)
        10    7.9593    0.0136    0.0144    0.1882 ^ u_side.u_clock_gate.u_cell_copy17/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0137    0.0008    0.1890 ^ side_pred_write_data[46]/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0100    0.1990   clock uncertainty
                                  0.0000    0.1990   clock reconvergence pessimism
                                  0.0054    0.2044   library hold time
                                            0.2044   data required time
    -------------------------------------------------------------------------------------
                                            0.2044   data required time
                                           -0.2065   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0021   slack (MET)
