// Four-state reset check

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam realtime CLK_PERIOD = 1.176;
  localparam realtime RING_PERIOD = 10.0;
  localparam int CORE_RESET_EDGES = 64;
  localparam int RING_RESET_EDGES = 8;
  localparam int CORE_CYCLES = 3000;
  localparam int RING_CYCLES = 300;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ray_ready;
  logic         fill_tready;
  logic         req_valid;
  logic [15:0]  req_data;
  logic         pix_valid;
  logic [127:0] pix_data;
  logic [7:0]   ring_out;
  logic [20:0]  scan_out;

  // Hold every input idle and defined
  samoa_rce dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ray_valid   (1'b0),
    .ray_data    ('0),
    .ray_ready   (ray_ready),
    .fill_tvalid (1'b0),
    .fill_tdata  ('0),
    .fill_tuser  ('0),
    .fill_tlast  (1'b0),
    .fill_tready (fill_tready),
    .req_valid   (req_valid),
    .req_data    (req_data),
    .req_ready   (1'b1),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .pix_ready   (1'b1),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_ctl    (2'b00),
    .ring_in     (8'h00),
    .ring_out    (ring_out),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // Run the core clock at 850 MHz and the ring clock at 100 MHz, out of phase
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.3;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Control outputs of each clock
  wire [3:0] core_controls = {ray_ready, fill_tready, req_valid, pix_valid};
  wire [7:0] ring_controls = ring_out;
  string core_names [4] = '{"ray_ready", "fill_tready", "req_valid", "pix_valid"};

  int core_edges;
  int ring_edges;
  int core_after;
  int ring_after;
  int core_defined_at [4] = '{-1, -1, -1, -1};
  int ring_defined_at = -1;
  int core_unknown [4];
  int core_errors;
  int ring_errors;

  // Release each reset after its minimum number of rising edges
  always @(posedge clk) begin
    core_edges++;
    if (!rst_n && core_edges == CORE_RESET_EDGES) begin
      #0.1 rst_n = 1'b1;
      $display("reset_xcheck: rst_n released after %0d clk edges at %0.1f ns", core_edges, $realtime);
    end
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (!ring_rst_n && ring_edges == RING_RESET_EDGES) begin
      #0.1 ring_rst_n = 1'b1;
      $display("reset_xcheck: ring_rst_n released after %0d ring_clk edges at %0.1f ns", ring_edges, $realtime);
    end
  end

  // Check the core outputs ahead of every clk edge
  always @(negedge clk) begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      logic value;
      value = core_controls[3 - bit_index];
      if (core_defined_at[bit_index] < 0 && (value === 1'b0 || value === 1'b1)) begin
        core_defined_at[bit_index] = core_edges;
      end
    end
    if (rst_n) begin
      core_after++;
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        logic value;
        value = core_controls[3 - bit_index];
        if (value !== 1'b0 && value !== 1'b1) begin
          if (core_errors < 5) begin
            $display("reset_xcheck: %s is %b in clk cycle %0d after reset", core_names[bit_index], value, core_after);
          end
          core_unknown[bit_index]++;
          core_errors++;
        end
      end
    end
  end

  // Check the ring output ahead of every ring_clk edge
  always @(negedge ring_clk) begin
    if (ring_defined_at < 0 && !$isunknown(ring_controls)) begin
      ring_defined_at = ring_edges;
    end
    if (ring_rst_n) begin
      ring_after++;
      if ($isunknown(ring_controls)) begin
        if (ring_errors < 5) begin
          $display("reset_xcheck: ring_out is %b in ring_clk cycle %0d after reset", ring_controls, ring_after);
        end
        ring_errors++;
      end
    end
  end

  // Report progress and the result
  initial begin
    $display("reset_xcheck: checking ray_ready, fill_tready, req_valid, pix_valid on clk and ring_out[7:0] on ring_clk");
    wait (core_after == CORE_CYCLES / 2);
    $display("reset_xcheck: %0d clk cycles after reset", core_after);
    wait (core_after >= CORE_CYCLES && ring_after >= RING_CYCLES);
    $display("port         clock     cycles checked  unknown cycles  first defined at edge");
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      $display("%-11s  clk       %14d  %14d  %0d", core_names[bit_index], core_after, core_unknown[bit_index], core_defined_at[bit_index]);
    end
    $display("%-11s  ring_clk  %14d  %14d  %0d", "ring_out", ring_after, ring_errors, ring_defined_at);
    if (core_errors != 0 || ring_errors != 0) begin
      $display("RESET XCHECK FAIL");
      $fatal(1, "a control output is unknown after reset");
    end
    $display("RESET XCHECK PASS");
    $finish;
  end

endmodule
