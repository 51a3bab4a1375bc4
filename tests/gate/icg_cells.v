// Clock gate models for netlist runs

// Hold the enable through the high phase of the clock
`define SAMOA_ICG(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable_latched; \
  always @* \
    if (!CLK) \
      enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

`SAMOA_ICG(ICGx2_ASAP7_75t_L)
`SAMOA_ICG(ICGx2_ASAP7_75t_SL)
`SAMOA_ICG(ICGx3_ASAP7_75t_SL)
`SAMOA_ICG(ICGx4_ASAP7_75t_SL)
`SAMOA_ICG(ICGx5_ASAP7_75t_SL)
