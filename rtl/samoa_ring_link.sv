// Ring segment and ring-side crossings

module samoa_ring_link (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,

  // Ring port
  input  logic [1:0]   ring_ctl,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,

  // Configuration to the core
  output logic         cfg_req,
  output logic [51:0]  cfg_data,
  input  logic         cfg_ack,

  // Status from the core
  input  logic         status_req,
  input  logic [114:0] status_data,
  output logic         status_ack
);

  localparam logic [1:0] CTL_SHIFT = 2'd1;
  localparam logic [1:0] CTL_CAPTURE = 2'd2;
  localparam logic [1:0] CTL_UPDATE = 2'd3;

  // Configuration reset values, low field first
  localparam logic [51:0] CFG_RESET = {12'hfff, 4'h0, 10'h3f0, 10'h3ff, 8'h40, 8'h20};

  logic         clk_ring;
  logic         clk_shadow;
  logic         clk_send;
  logic         clk_status;
  logic [7:0]   segment [24];
  logic [51:0]  shadow;
  logic [51:0]  segment_config;
  logic [114:0] status_shadow;
  logic         update;
  logic         cfg_dirty;
  logic         cfg_ack_sync;
  logic         cfg_start;
  logic         status_req_sync;
  logic         status_take;

  // Gate the segment and handshakes freely, the shadows by their loads
  samoa_clock_gate u_gate_ring (
    .clk         (ring_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (clk_ring)
  );

  samoa_clock_gate u_gate_shadow (
    .clk         (ring_clk),
    .enable      (update || !ring_rst_n),
    .test_enable (scan_en),
    .gclk        (clk_shadow)
  );

  samoa_clock_gate u_gate_send (
    .clk         (ring_clk),
    .enable      (cfg_start),
    .test_enable (scan_en),
    .gclk        (clk_send)
  );

  samoa_clock_gate u_gate_status (
    .clk         (ring_clk),
    .enable      (status_take || !ring_rst_n),
    .test_enable (scan_en),
    .gclk        (clk_status)
  );

  samoa_sync u_sync_cfg_ack (
    .clk (clk_ring),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  samoa_sync u_sync_status_req (
    .clk (clk_ring),
    .d   (status_req),
    .q   (status_req_sync)
  );

  assign update = (ring_ctl == CTL_UPDATE);

  // Collect the configuration fields of bytes 0 to 8
  assign segment_config = {segment[8][3:0], segment[7], segment[6][3:0], segment[5][1:0], segment[4],
                           segment[3][1:0], segment[2], segment[1], segment[0]};

  // Place the configuration fields in bytes 0 to 8
  function automatic logic [71:0] config_bytes(input logic [51:0] fields);
    return {4'b0000, fields[51:48], fields[47:40], 4'b0000, fields[39:36], 6'b000000, fields[35:34],
            fields[33:26], 6'b000000, fields[25:24], fields[23:16], fields[15:8], fields[7:0]};
  endfunction

  localparam logic [71:0] SEGMENT_RESET = config_bytes(CFG_RESET);

  // Shift, capture or hold the segment. A reset loads the configuration reset values into bytes 0 to 8.
  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      for (int i = 0; i < 9; i++) begin
        segment[i] <= SEGMENT_RESET[8*i +: 8];
      end
      for (int i = 9; i < 24; i++) begin
        segment[i] <= '0;
      end
    end else if (ring_ctl == CTL_SHIFT) begin
      segment[0] <= ring_in;
      for (int i = 1; i < 24; i++) begin
        segment[i] <= segment[i-1];
      end
    end else if (ring_ctl == CTL_CAPTURE) begin
      segment[0] <= shadow[7:0];
      segment[1] <= shadow[15:8];
      segment[2] <= shadow[23:16];
      segment[3] <= {6'b000000, shadow[25:24]};
      segment[4] <= shadow[33:26];
      segment[5] <= {6'b000000, shadow[35:34]};
      segment[6] <= {4'b0000, shadow[39:36]};
      segment[7] <= shadow[47:40];
      segment[8] <= {4'b0000, shadow[51:48]};
      for (int i = 0; i < 14; i++) begin
        segment[9+i] <= status_shadow[8*i +: 8];
      end
      segment[23] <= {5'b00000, status_shadow[114:112]};
    end
  end

  assign ring_out = segment[23];

  // Load the configuration shadow on update
  always_ff @(posedge clk_shadow) begin
    if (!ring_rst_n) begin
      shadow <= CFG_RESET;
    end else begin
      shadow <= segment_config;
    end
  end

  // Send the shadow when it changed and the last acknowledge has fallen
  assign cfg_start = ring_rst_n && cfg_dirty && !cfg_req && !cfg_ack_sync;

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      cfg_req <= 1'b0;
      cfg_dirty <= 1'b0;
    end else begin
      cfg_dirty <= update || (cfg_dirty && !cfg_start);
      if (cfg_start) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_sync) begin
        cfg_req <= 1'b0;
      end
    end
  end

  // Hold the sent configuration stable; a reset leaves it as it is for a transfer in flight
  always_ff @(posedge clk_send) begin
    cfg_data <= shadow;
  end

  // Take each status snapshot once and acknowledge it
  assign status_take = ring_rst_n && status_req_sync && !status_ack;

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      status_ack <= 1'b0;
    end else if (status_take) begin
      status_ack <= 1'b1;
    end else if (!status_req_sync) begin
      status_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk_status) begin
    if (!ring_rst_n) begin
      status_shadow <= '0;
    end else begin
      status_shadow <= status_data;
    end
  end

endmodule
