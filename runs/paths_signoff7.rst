Worst paths of signoff-7
========================

The worst setup path at SS and the worst hold path at FF in the functional
mode of run signoff-7 (route-7's final database, extracted by sign-off, 5%
OCV), as sign-off's timing reports print them (``timing/func/SS/setup.rpt``
and ``timing/func/FF/hold.rpt`` of the run). Times are in ns, capacitance in
fF. The mbist mode has the same worst setup slack (+12.5 ps); every mode has
the same worst hold slack at FF (+8.3 ps).

Setup at SS
-----------

Both registers are in the mapper, behind two copies of its clock gate. The
launch register's clock arrives at 276.9 ps through ``core_clk_tree_2_1``,
``core_clk_tree_1_4`` (BUFx24), ``core_clk_tree_0_34`` (BUFx6f) and one
balancing buffer; the capture register's at 235.9 ps (1.3470 less the period)
through ``core_clk_tree_2_3`` and ``core_clk_tree_1_17`` (BUFx24) with one
balancing buffer ahead of them, so 40.9 ps of the tree's spread works against
this path (46.5 ps in signoff-6's worst path). The data path takes 1,002.6 ps.
The slack is +12.5 ps against +16.7 ps in signoff-6.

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
         1    2.7539    0.0260    0.0108    0.0108 ^ core_clk (in)
         1   10.6953    0.0143    0.0221    0.0329 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   11.1674    0.0153    0.0283    0.0612 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         5   25.6748    0.0270    0.0328    0.0939 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    6.3345    0.0122    0.0226    0.1166 ^ core_clk_balance_a_branch_27/Y (BUFx16f_ASAP7_75t_SL)
         1    5.1423    0.0185    0.0233    0.1398 ^ core_clk_repeater_4/Y (BUFx4f_ASAP7_75t_SL)
         4   18.5866    0.0217    0.0251    0.1649 ^ core_clk_tree_2_1/Y (BUFx16f_ASAP7_75t_SL)
         7   17.8099    0.0204    0.0318    0.1967 ^ core_clk_tree_1_4/Y (BUFx24_ASAP7_75t_SL)
         6    8.9927    0.0208    0.0255    0.2222 ^ core_clk_tree_0_34/Y (BUFx6f_ASAP7_75t_SL)
         1    2.1944    0.0161    0.0234    0.2456 ^ core_clk_balance_b_52_0/Y (BUFx2_ASAP7_75t_SL)
        15   11.0877    0.0343    0.0302    0.2758 ^ u_mapper.u_clock_gate.u_cell_copy60/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0344    0.0011    0.2769 ^ u_mapper.escape_sample[27]/CLK (SDFHx1_ASAP7_75t_L)
        10   10.3505    0.1357    0.1220    0.3990 ^ u_mapper.escape_sample[27]/QN (SDFHx1_ASAP7_75t_L)
        11    8.2515    0.0562    0.0604    0.4594 ^ place7020/Y (BUFx2_ASAP7_75t_L)
         1    0.9517    0.0176    0.0318    0.4912 ^ _138095_/Y (OA21x2_ASAP7_75t_L)
         1    0.8485    0.0168    0.0247    0.5158 ^ _138096_/Y (AO31x2_ASAP7_75t_SL)
         3    3.0535    0.0391    0.0349    0.5508 ^ _138098_/Y (AO22x1_ASAP7_75t_SL)
         1    1.6261    0.0175    0.0341    0.5849 ^ _138156_/Y (OA31x2_ASAP7_75t_SL)
         1    1.0113    0.0131    0.0341    0.6190 v _138157_/Y (XNOR2x2_ASAP7_75t_SL)
         4    4.3655    0.0254    0.0330    0.6520 v _138158_/Y (XOR2x2_ASAP7_75t_SL)
         3    1.2992    0.0175    0.0321    0.6841 v _138192_/Y (AO21x1_ASAP7_75t_L)
         1    0.6577    0.0178    0.0431    0.7272 v _138194_/Y (OA211x2_ASAP7_75t_L)
         3    2.4514    0.0232    0.0454    0.7726 v _138198_/Y (OA21x2_ASAP7_75t_R)
         1    2.7237    0.0312    0.0435    0.8162 v _138299_/Y (AO22x1_ASAP7_75t_L)
         1    2.5240    0.0282    0.0405    0.8566 v _138300_/Y (AO221x1_ASAP7_75t_SL)
         4    5.9848    0.0349    0.0449    0.9015 v _138367_/Y (OA222x2_ASAP7_75t_SL)
         3    2.8828    0.0225    0.0412    0.9427 v _138372_/Y (MAJx2_ASAP7_75t_SL)
         1    0.8258    0.0295    0.0159    0.9586 ^ _138382_/Y (AOI22x1_ASAP7_75t_SL)
         1    1.0000    0.0162    0.0187    0.9773 ^ _138386_/Y (OR4x1_ASAP7_75t_SL)
         2    1.7782    0.0234    0.0236    1.0009 ^ _138415_/Y (AO21x1_ASAP7_75t_SL)
         5    4.2129    0.0341    0.0432    1.0441 ^ _138466_/Y (AND4x2_ASAP7_75t_SL)
         5    3.6902    0.0252    0.0285    1.0726 ^ _138509_/Y (AO21x2_ASAP7_75t_SL)
         4    2.8732    0.0242    0.0299    1.1025 ^ _138517_/Y (MAJx2_ASAP7_75t_SL)
         2    1.2089    0.0188    0.0198    1.1223 ^ _138520_/Y (OR3x1_ASAP7_75t_SL)
         6    4.6520    0.0582    0.0481    1.1704 ^ _138570_/Y (AND4x1_ASAP7_75t_SL)
         1    0.6428    0.0141    0.0276    1.1980 ^ _138588_/Y (OA21x2_ASAP7_75t_SL)
         1    0.7653    0.0165    0.0157    1.2138 ^ _138589_/Y (AO21x1_ASAP7_75t_SL)
         1   17.4358    0.1037    0.0504    1.2642 ^ _138590_/Y (AND2x2_ASAP7_75t_SL)
                        0.1109    0.0153    1.2795 ^ u_mapper.levels[25]/D (SDFHx1_ASAP7_75t_L)
                                            1.2795   data arrival time
    
                                  1.1110    1.1110   clock core_clk (rise edge)
                                  0.0000    1.1110   clock source latency
         1    2.1606    0.0219    0.0077    1.1187 ^ core_clk (in)
         1   10.1019    0.0137    0.0193    1.1379 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   10.5741    0.0148    0.0248    1.1627 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         5   23.7311    0.0254    0.0285    1.1912 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    1.8768    0.0150    0.0245    1.2157 ^ core_clk_balance_a_branch_84/Y (BUFx2_ASAP7_75t_SL)
         8   23.9882    0.0237    0.0245    1.2403 ^ core_clk_tree_2_3/Y (BUFx24_ASAP7_75t_SL)
         1    7.7182    0.0198    0.0251    1.2654 ^ core_clk_repeater_6/Y (BUFx6f_ASAP7_75t_SL)
         7   18.6414    0.0207    0.0286    1.2940 ^ core_clk_tree_1_17/Y (BUFx24_ASAP7_75t_SL)
         6   12.2318    0.0266    0.0248    1.3188 ^ core_clk_tree_0_128/Y (BUFx6f_ASAP7_75t_SL)
        15    8.3728    0.0278    0.0274    1.3462 ^ u_mapper.u_clock_gate.u_cell_copy193/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0279    0.0008    1.3470 ^ u_mapper.levels[25]/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0330    1.3140   clock uncertainty
                                  0.0137    1.3277   clock reconvergence pessimism
                                 -0.0357    1.2920   library setup time
                                            1.2920   data required time
    -------------------------------------------------------------------------------------
                                            1.2920   data required time
                                           -1.2795   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0125   slack (MET)

Hold at FF
----------

The path runs from the input port ``side_data[57]``, whose external delay
counts from the clock arrival that the port budgets take as the registers'
mean, through a hold buffer and an input buffer to
``side_pred_write_data[57]``. With the check's 5% derates that reference
arrives at 158.1 ps (early) and the register's clock at 182.2 ps (late),
below ``core_clk_tree_2_2`` (BUFx24) and one balancing buffer. The path keeps
+8.3 ps, against +2.1 ps for signoff-6's worst hold path (the same kind of
path, ``side_data[46]``).

::

    Startpoint: side_data[57] (input port clocked by core_clk)
    Endpoint: side_pred_write_data[57]
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.6511    0.0113    0.0042    0.0042 ^ core_clk (in)
         1   10.5925    0.0078    0.0114    0.0157 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   11.0646    0.0084    0.0179    0.0336 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         5   25.6093    0.0158    0.0200    0.0535 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1    9.5664    0.0090    0.0173    0.0708 ^ core_clk_repeater_3/Y (BUFx12f_ASAP7_75t_SL)
         8   40.7826    0.0210    0.0210    0.0918 ^ core_clk_tree_2_2/Y (BUFx24_ASAP7_75t_SL)
         8   18.8796    0.0145    0.0232    0.1150 ^ core_clk_tree_1_9/Y (BUFx24_ASAP7_75t_SL)
         1    0.9744    0.0059    0.0125    0.1274 ^ core_clk_balance_a_branch_78/Y (BUFx2_ASAP7_75t_SL)
         5   11.0371    0.0172    0.0132    0.1406 ^ core_clk_tree_0_80/Y (BUFx4f_ASAP7_75t_SL)
        15   10.5197    0.0175    0.0167    0.1574 ^ u_mapper.u_clock_gate.u_cell_copy121/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0176    0.0008    0.1581 ^ u_mapper.palette[384]/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0000    0.1581 v input external delay
         1    0.5887    0.0049    0.0009    0.1590 v side_data[57] (in)
         1    0.5164    0.0047    0.0113    0.1704 v hold9510/Y (BUFx2_ASAP7_75t_R)
         1    6.2537    0.0189    0.0145    0.1849 v input8224/Y (BUFx2_ASAP7_75t_L)
         1    0.6641    0.0063    0.0207    0.2056 v _129870_/Y (AO21x1_ASAP7_75t_R)
                        0.0063    0.0000    0.2056 v side_pred_write_data[57]/D (SDFHx1_ASAP7_75t_L)
                                            0.2056   data arrival time
    
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    3.2450    0.0131    0.0057    0.0057 ^ core_clk (in)
         1   11.1863    0.0080    0.0129    0.0186 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
         1   11.6585    0.0086    0.0205    0.0391 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
         5   27.4050    0.0167    0.0229    0.0620 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
         1   10.1049    0.0093    0.0197    0.0816 ^ core_clk_repeater_3/Y (BUFx12f_ASAP7_75t_SL)
         8   43.6958    0.0221    0.0239    0.1055 ^ core_clk_tree_2_2/Y (BUFx24_ASAP7_75t_SL)
        10   18.4143    0.0144    0.0280    0.1336 ^ core_clk_tree_1_11/Y (BUFx24_ASAP7_75t_SL)
         1    1.4620    0.0071    0.0164    0.1500 ^ core_clk_balance_a_branch_65/Y (BUFx2_ASAP7_75t_SL)
         6   16.1115    0.0176    0.0143    0.1643 ^ core_clk_tree_0_91/Y (BUFx6f_ASAP7_75t_SL)
        10    6.8931    0.0124    0.0175    0.1819 ^ u_side.u_clock_gate.u_cell_copy6/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0125    0.0003    0.1822 ^ side_pred_write_data[57]/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0100    0.1922   clock uncertainty
                                  0.0000    0.1922   clock reconvergence pessimism
                                  0.0052    0.1973   library hold time
                                            0.1973   data required time
    -------------------------------------------------------------------------------------
                                            0.1973   data required time
                                           -0.2056   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0083   slack (MET)
