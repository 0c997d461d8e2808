Worst paths of signoff-10
=========================

The worst setup path at SS and the worst hold path at FF in the functional
mode of run signoff-10 (release 1.3's first build, route-10, extracted by
sign-off, 5% OCV, ``core_clk`` at 1.000 ns), as sign-off's timing reports print
them (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` of the run;
the first path of each is a ``path delay`` group of the reset and ring bounds,
so these are the first ``core_clk`` paths). Times are in ns, capacitance in
fF. The mbist mode's worst setup at SS is +25.1 ps (the mapper's broadcast copy
to a column's partial sum) and its worst hold at FF +10.2 ps.

Setup at SS
-----------

A port path: ``res_ready`` with its 555 ps input budget, counted from the
registers' mean arrival, to the result register that it enables. The input
carries a hold buffer and fans out to 63 result registers through a BUFx10.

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
         1   11.7044    0.0150    0.0221    0.0329 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   13.9779    0.0174    0.0297    0.0626 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         5   28.2728    0.0292    0.0375    0.1001 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    7.1691    0.0190    0.0285    0.1286 ^ core_clk_repeater_4/Y (BUFx6f_ASAP7_75t_SL)
         1    4.0552    0.0158    0.0241    0.1527 ^ core_clk_repeater_5/Y (BUFx4f_ASAP7_75t_SL)
         9   35.0894    0.0309    0.0299    0.1826 ^ core_clk_tree_2_2/Y (BUFx24_ASAP7_75t_SL)
         1    3.6839    0.0159    0.0324    0.2150 ^ core_clk_repeater_17/Y (BUFx4f_ASAP7_75t_SL)
         7   17.7716    0.0229    0.0227    0.2377 ^ core_clk_tree_1_9/Y (BUFx12f_ASAP7_75t_SL)
        10   27.6151    0.0327    0.0289    0.2666 ^ core_clk_tree_0_59/Y (BUFx12f_ASAP7_75t_SL)
        15   11.5418    0.0365    0.0371    0.3037 ^ u_mapper.u_clock_gate.u_cell_copy101/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0365    0.0002    0.3039 ^ u_mapper.palette[16]/CLK (SDFHx1_ASAP7_75t_L)
                                  0.5550    0.8589 v input external delay
         1    0.6652    0.0111    0.0023    0.8612 v res_ready (in)
         1    0.5802    0.0106    0.0283    0.8895 v hold11829/Y (BUFx2_ASAP7_75t_R)
         4   10.5746    0.0489    0.0324    0.9219 v input9818/Y (BUFx2_ASAP7_75t_SL)
         1    1.3073    0.0194    0.0436    0.9655 v _157011_/Y (AO21x1_ASAP7_75t_SL)
        63   41.3631    0.0356    0.0292    0.9947 v place6289/Y (BUFx10_ASAP7_75t_SL)
         1    0.9248    0.0257    0.1575    1.1522 v _157263_/Y (OA211x2_ASAP7_75t_R)
         1    0.5808    0.0186    0.0373    1.1895 v _157264_/Y (AO21x1_ASAP7_75t_R)
                        0.0186    0.0000    1.1895 v res_data[4]/D (SDFHx1_ASAP7_75t_L)
                                            1.1895   data arrival time

                                  1.0000    1.0000   clock core_clk (rise edge)
                                  0.0000    1.0000   clock source latency
         1    2.1488    0.0218    0.0076    1.0076 ^ core_clk (in)
         1   11.1111    0.0143    0.0193    1.0269 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   13.3845    0.0168    0.0261    1.0530 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         5   26.4451    0.0277    0.0328    1.0858 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    8.2011    0.0203    0.0312    1.1170 ^ core_clk_repeater_7/Y (BUFx8_ASAP7_75t_SL)
         9   36.1701    0.0323    0.0311    1.1480 ^ core_clk_tree_2_4/Y (BUFx24_ASAP7_75t_SL)
         1    8.6348    0.0222    0.0306    1.1786 ^ core_clk_repeater_12/Y (BUFx6f_ASAP7_75t_SL)
         7   14.4410    0.0198    0.0238    1.2024 ^ core_clk_tree_1_23/Y (BUFx12f_ASAP7_75t_SL)
         5   10.1947    0.0310    0.0271    1.2295 ^ core_clk_tree_0_148/Y (BUFx4f_ASAP7_75t_SL)
        12    7.2074    0.0248    0.0262    1.2557 ^ u_traceback.u_clock_gate.u_cell_copy178/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0248    0.0006    1.2563 ^ res_data[4]/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0330    1.2233   clock uncertainty
                                  0.0000    1.2233   clock reconvergence pessimism
                                 -0.0177    1.2056   library setup time
                                            1.2056   data required time
    -------------------------------------------------------------------------------------
                                            1.2056   data required time
                                           -1.1895   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0162   slack (MET)



Hold at FF
----------

The mapper's vertical-map write data register to the macro ``u_map_v0``,
whose Liberty asks 50 ps of hold and whose clock arrives 24 ps after the
register's. The slack of +1.3 ps misses the release's +2 ps.

::

    Startpoint: mapper_map_v_wdata[112]
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_map_v0.u_macro (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.6394    0.0112    0.0042    0.0042 ^ core_clk (in)
         1   11.6016    0.0078    0.0114    0.0156 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   13.8751    0.0088    0.0189    0.0346 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         5   28.0802    0.0175    0.0232    0.0578 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    8.7035    0.0117    0.0208    0.0786 ^ core_clk_repeater_7/Y (BUFx8_ASAP7_75t_SL)
         9   38.0966    0.0211    0.0209    0.0994 ^ core_clk_tree_2_4/Y (BUFx24_ASAP7_75t_SL)
         1    4.0709    0.0093    0.0185    0.1180 ^ core_clk_repeater_14/Y (BUFx4f_ASAP7_75t_SL)
         9   18.5852    0.0135    0.0161    0.1341 ^ core_clk_tree_1_22/Y (BUFx24_ASAP7_75t_SL)
         5   11.6584    0.0183    0.0161    0.1502 ^ core_clk_tree_0_141/Y (BUFx4f_ASAP7_75t_SL)
        15   10.1924    0.0172    0.0167    0.1669 ^ u_mapper.u_clock_gate.u_cell_copy285/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0173    0.0007    0.1676 ^ mapper_map_v_wdata[112]/CLK (SDFHx1_ASAP7_75t_L)
         4    5.1127    0.0356    0.0419    0.2094 ^ mapper_map_v_wdata[112]/QN (SDFHx1_ASAP7_75t_L)
         1    6.6740    0.0378    0.0224    0.2319 v _109038_/Y (OAI21x1_ASAP7_75t_R)
                        0.0286    0.0019    0.2337 v u_map_v0.u_macro/wd_in[112] (fakeram_256x128)
                                            0.2337   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    3.2332    0.0130    0.0057    0.0057 ^ core_clk (in)
         1   12.1955    0.0080    0.0129    0.0186 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   14.4689    0.0089    0.0216    0.0402 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         5   29.8319    0.0183    0.0265    0.0667 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    9.2421    0.0121    0.0235    0.0902 ^ core_clk_repeater_7/Y (BUFx8_ASAP7_75t_SL)
         9   40.0347    0.0219    0.0237    0.1139 ^ core_clk_tree_2_4/Y (BUFx24_ASAP7_75t_SL)
         1    4.6094    0.0101    0.0211    0.1351 ^ core_clk_repeater_14/Y (BUFx4f_ASAP7_75t_SL)
         9   20.4119    0.0143    0.0184    0.1535 ^ core_clk_tree_1_22/Y (BUFx24_ASAP7_75t_SL)
         1    1.0370    0.0061    0.0148    0.1682 ^ core_clk_balance_a_branch_2/Y (BUFx2_ASAP7_75t_SL)
         1   25.3538    0.0238    0.0191    0.1873 ^ core_clk_macro_5/Y (BUFx8_ASAP7_75t_SL)
                        0.0199    0.0045    0.1918 ^ u_map_v0.u_macro/clk (fakeram_256x128)
                                  0.0100    0.2018   clock uncertainty
                                 -0.0194    0.1824   clock reconvergence pessimism
                                  0.0500    0.2324   library hold time
                                            0.2324   data required time
    -------------------------------------------------------------------------------------
                                            0.2324   data required time
                                           -0.2337   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0013   slack (MET)


