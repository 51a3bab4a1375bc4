// Brick request port

module samoa_req_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rq_valid,
  input  logic [11:0] rq_brick,
  output logic        rq_ready,
  input  logic [3:0]  cfg_volume,
  output logic        req_valid,
  output logic [15:0] req_data,
  input  logic        req_ready
);

  logic clk_free;
  logic load;
  logic valid_next;

  samoa_clock_gate u_gate_free (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (clk_free)
  );

  // Take a request only into an empty port register
  assign load = rq_valid & rq_ready;
  assign valid_next = load | (req_valid & ~req_ready);

  // Hold the request until the fabric takes it
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      rq_ready <= 1'b0;
    end else begin
      req_valid <= valid_next;
      rq_ready <= ~valid_next;
    end
  end

  // Load volume and brick
  always_ff @(posedge clk_free) begin
    if (load) begin
      req_data <= {cfg_volume, rq_brick};
    end
  end

endmodule
