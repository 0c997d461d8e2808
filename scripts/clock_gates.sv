// Clock gate cell models for the project's simulations, one module for each ICG cell of the kit in every
// threshold voltage: the enable (ENA or SE) is held while the clock is high, and GCLK follows CLK when it is set.
// The models that cells read from Liberty leave clock gates out, so the scan shift and four-state reset
// simulations take these.

`define PLT_CLOCK_GATE(NAME) \
module NAME ( \
  input  logic CLK, \
  input  logic ENA, \
  input  logic SE, \
  output logic GCLK \
); \
  logic enable_latched; \
  always_latch begin \
    if (!CLK) begin \
      enable_latched = ENA | SE; \
    end \
  end \
  assign GCLK = CLK & enable_latched; \
endmodule

`PLT_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`PLT_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`PLT_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`PLT_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`PLT_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`PLT_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`PLT_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`PLT_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`PLT_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`PLT_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`PLT_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`PLT_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`PLT_CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`PLT_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`PLT_CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`PLT_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`PLT_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`PLT_CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`PLT_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`PLT_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`PLT_CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`PLT_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`PLT_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`PLT_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`PLT_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`PLT_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`PLT_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`PLT_CLOCK_GATE(ICGx8DC_ASAP7_75t_L)
`PLT_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
`PLT_CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)
