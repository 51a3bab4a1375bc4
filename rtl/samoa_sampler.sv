// Trilinear sampler lane

module samoa_sampler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         sample_valid,
  input  logic [63:0]  voxels,
  input  logic [23:0]  fraction,

  input  logic [7:0]   cfg_ramp_low,
  input  logic [7:0]   cfg_ramp_gain,
  input  logic [9:0]   cfg_ramp_max,

  output logic [7:0]   density,
  output logic [9:0]   alpha
);

  // Blend two 8-bit voxels, exact and unshifted
  // Each difference wraps in two's complement at the width of the result, which holds the true sum.
  function automatic logic [15:0] blend_voxel(input logic [7:0] low, input logic [7:0] high,
                                              input logic [7:0] weight);
    logic [15:0] delta;
    delta = {8'd0, high} - {8'd0, low};
    return {low, 8'h00} + delta * {8'd0, weight};
  endfunction

  // Blend two 16-bit values and drop eight fraction bits
  function automatic logic [15:0] blend_value(input logic [15:0] low, input logic [15:0] high,
                                              input logic [7:0] weight);
    logic [23:0] delta;
    logic [23:0] sum;
    delta = {8'd0, high} - {8'd0, low};
    sum = {low, 8'h00} + delta * {16'd0, weight};
    return 16'(sum >> 8);
  endfunction

  logic        clk_free;
  logic        clk_v3;
  logic        clk_v4;
  logic        clk_v5;
  logic        clk_v6;

  logic        valid_v4;
  logic        valid_v5;
  logic        valid_v6;

  logic [15:0] lerp_x [4];
  logic [7:0]  frac_y_v4;
  logic [7:0]  frac_z_v4;
  logic [15:0] lerp_y [2];
  logic [7:0]  frac_z_v5;
  logic [7:0]  density_v6;

  // V6 terms
  logic        above_low;
  logic [7:0]  excess;
  logic [15:0] ramp;
  logic [12:0] ramp_scaled;

  // Clock gates
  samoa_clock_gate u_gate_free (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (clk_free)
  );

  samoa_clock_gate u_gate_v3 (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gclk        (clk_v3)
  );

  samoa_clock_gate u_gate_v4 (
    .clk         (clk),
    .enable      (valid_v4),
    .test_enable (scan_en),
    .gclk        (clk_v4)
  );

  samoa_clock_gate u_gate_v5 (
    .clk         (clk),
    .enable      (valid_v5),
    .test_enable (scan_en),
    .gclk        (clk_v5)
  );

  samoa_clock_gate u_gate_v6 (
    .clk         (clk),
    .enable      (valid_v6),
    .test_enable (scan_en),
    .gclk        (clk_v6)
  );

  // Track samples through the lane
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      valid_v4 <= 1'b0;
      valid_v5 <= 1'b0;
      valid_v6 <= 1'b0;
    end else begin
      valid_v4 <= sample_valid;
      valid_v5 <= valid_v4;
      valid_v6 <= valid_v5;
    end
  end

  // V3: lerp in x
  always_ff @(posedge clk_v3) begin
    for (int row = 0; row < 4; row++) begin
      lerp_x[row] <= blend_voxel(voxels[16*row +: 8], voxels[16*row + 8 +: 8], fraction[7:0]);
    end
    frac_y_v4 <= fraction[15:8];
    frac_z_v4 <= fraction[23:16];
  end

  // V4: lerp in y
  always_ff @(posedge clk_v4) begin
    lerp_y[0] <= blend_value(lerp_x[0], lerp_x[1], frac_y_v4);
    lerp_y[1] <= blend_value(lerp_x[2], lerp_x[3], frac_y_v4);
    frac_z_v5 <= frac_z_v4;
  end

  // V5: lerp in z
  always_ff @(posedge clk_v5) begin
    density_v6 <= 8'(blend_value(lerp_y[0], lerp_y[1], frac_z_v5) >> 8);
  end

  // V6: opacity ramp
  assign above_low = density_v6 > cfg_ramp_low;
  assign excess = density_v6 - cfg_ramp_low;
  assign ramp = {8'd0, excess} * {8'd0, cfg_ramp_gain};
  assign ramp_scaled = 13'(ramp >> 3);

  always_ff @(posedge clk_v6) begin
    density <= density_v6;
    if (!above_low) begin
      alpha <= '0;
    end else if (ramp_scaled > {3'b000, cfg_ramp_max}) begin
      alpha <= cfg_ramp_max;
    end else begin
      alpha <= ramp_scaled[9:0];
    end
  end

endmodule
