Worst paths of signoff-24
=========================

The worst setup path at SS and the worst hold paths at FF in the functional
mode of run signoff-24 (release 2.1's build route-24 from a clean checkout of
commit 56dc82d, extracted by sign-off, 5% OCV, ``core_clk`` at 1.000 ns), as
sign-off's timing reports print them (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt`` of the run). The first paths of the setup report
are in the ``path delay`` group of the reset and ring bounds (+643.4 ps and
more), so the path below is the first ``core_clk`` path. Times are in ns,
capacitance in fF. The mbist mode's worst setup and hold are the same paths.

Setup at SS
-----------

A register path from the schedule into the emit unit (+26.8 ps): the
schedule's ``stage_half[4]`` fans out through five buffers of timing repair
and placement to over 100 loads, and after six gates reaches
``u_traceback.w2_data[42]``. The launch clock arrives at 290.3 ps and the
capture clock at 243.2 ps behind the traceback's gate copy, 47.1 ps earlier,
of which 13.7 ps come back as reconvergence pessimism. Signoff-21's worst
setup path was also a ``w2_data`` endpoint of the emit unit (+26.9 ps).

::

    Startpoint: u_schedule.stage_half[4]
    Endpoint: u_traceback.w2_data[42]
                        0.0080    0.0000    0.2903 ^ u_schedule.stage_half[4]/CLK (SDFHx1_ASAP7_75t_L)
       1    0.6172    0.0229    0.0546    0.3449 v u_schedule.stage_half[4]/QN (SDFHx1_ASAP7_75t_L)
      75   52.7597    0.0610    0.1134    0.6169 v place16961/Y (BUFx8_ASAP7_75t_SL)
      28   16.8421    0.0466    0.1259    0.7427 v place16960/Y (BUFx4f_ASAP7_75t_SL)
       1    6.4973    0.1585    0.0759    1.0057 ^ _096193_/Y (A2O1A1Ixp33_ASAP7_75t_SL)
       1   17.3890    0.0273    0.0614    1.1449 v place10535/Y (BUFx10_ASAP7_75t_L)
                        0.0853    0.0268    1.1717 v u_traceback.w2_data[42]/D (SDFHx1_ASAP7_75t_L)
      11    5.8763    0.0215    0.0241    1.2421 ^ u_traceback.u_clock_gate.u_cell_copy119/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0217    0.0011    1.2432 ^ u_traceback.w2_data[42]/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0330    1.2102   clock uncertainty
                                  0.0137    1.2239   clock reconvergence pessimism
                                 -0.0254    1.1984   library setup time
                                            0.0268   slack (MET)

Hold at FF
----------

The worst hold path is the sample input ``smp_data[5]`` into
``u_ingest.beat_data[5]`` at +10.0 ps, the input's hold budget against a
register behind the ingest unit's gate copy (clock at 190.7 ps). The next is
a register into a macro input at +10.1 ps: ``side_pred_write_data[4]`` into
the predictor register file's ``wdata_in[4]``, whose 50 ps hold time is met
by the register's clock-to-output and two cells, one a buffer of the hold
repair.

::

    Startpoint: side_pred_write_data[4]
    Endpoint: u_pred_rf.u_macro
                        0.0156    0.0017    0.1661 ^ side_pred_write_data[4]/CLK (SDFHx1_ASAP7_75t_L)
       3    5.2154    0.0343    0.0398    0.2060 v side_pred_write_data[4]/QN (SDFHx1_ASAP7_75t_L)
       1    0.6455    0.0158    0.0149    0.2208 ^ _099137_/Y (AOI21xp5_ASAP7_75t_R)
       1    6.5396    0.0218    0.0176    0.2384 ^ place12789/Y (BUFx2_ASAP7_75t_L)
                        0.0170    0.0023    0.2407 ^ u_pred_rf.u_macro/wdata_in[4] (fakeregfile_64x64)
       1   25.5658    0.0255    0.0207    0.1859 ^ core_clk_macro_2/Y (BUFx8_ASAP7_75t_SL)
                        0.0203    0.0036    0.1895 ^ u_pred_rf.u_macro/wclk (fakeregfile_64x64)
                                  0.0100    0.1995   clock uncertainty
                                 -0.0189    0.1807   clock reconvergence pessimism
                                  0.0500    0.2307   library hold time
                                            0.0101   slack (MET)
