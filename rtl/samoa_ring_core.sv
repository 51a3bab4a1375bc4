// Core-side configuration and status

module samoa_ring_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Configuration from the ring
  input  logic         cfg_req,
  input  logic [51:0]  cfg_data,
  output logic         cfg_ack,

  // Status to the ring
  output logic         status_req,
  output logic [114:0] status_data,
  input  logic         status_ack,

  // Volume and traffic state
  input  logic         vol_start,
  input  logic         vol_built,
  input  logic         ids_busy,

  // Events
  input  logic [2:0]   ev_samples,
  input  logic         ev_pass,
  input  logic         ev_packet,
  input  logic         ev_miss,
  input  logic         ev_unexpected,
  input  logic         ev_occ_drop,

  // Active configuration
  output logic [7:0]   cfg_ramp_low,
  output logic [7:0]   cfg_ramp_gain,
  output logic [9:0]   cfg_ramp_max,
  output logic [9:0]   cfg_threshold,
  output logic [3:0]   cfg_volume,
  output logic [11:0]  cfg_step_limit
);

  localparam logic [51:0] CFG_RESET = {12'hfff, 4'h0, 10'h3f0, 10'h3ff, 8'h40, 8'h20};

  logic         clk_free;
  logic         clk_pending;
  logic         clk_active;
  logic         clk_snapshot;
  logic         cfg_req_sync;
  logic         cfg_take;
  logic [51:0]  pending;
  logic [51:0]  active;
  logic         pending_flag;
  logic         status_ack_sync;
  logic         status_start;
  logic [31:0]  samples;
  logic [31:0]  passes;
  logic [15:0]  packets;
  logic [15:0]  misses;
  logic [7:0]   unexpected;
  logic [7:0]   occ_dropped;

  // Gate the counters and handshakes freely, the configuration and snapshot by their loads
  samoa_clock_gate u_gate_free (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (clk_free)
  );

  samoa_clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (cfg_take || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_pending)
  );

  samoa_clock_gate u_gate_active (
    .clk         (clk),
    .enable      (vol_start || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_active)
  );

  samoa_clock_gate u_gate_snapshot (
    .clk         (clk),
    .enable      (status_start),
    .test_enable (scan_en),
    .gclk        (clk_snapshot)
  );

  samoa_sync u_sync_cfg_req (
    .clk (clk_free),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  samoa_sync u_sync_status_ack (
    .clk (clk_free),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  // Copy a configuration as soon as its request is seen, then acknowledge
  assign cfg_take = rst_n && cfg_req_sync && !cfg_ack;

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else if (cfg_take) begin
      cfg_ack <= 1'b1;
    end else if (!cfg_req_sync) begin
      cfg_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk_pending) begin
    if (!rst_n) begin
      pending <= CFG_RESET;
    end else begin
      pending <= cfg_data;
    end
  end

  // Make the pending configuration active when a volume starts
  always_ff @(posedge clk_active) begin
    if (!rst_n) begin
      active <= CFG_RESET;
    end else begin
      active <= pending;
    end
  end

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      pending_flag <= 1'b0;
    end else begin
      pending_flag <= cfg_take || (pending_flag && !vol_start);
    end
  end

  assign cfg_ramp_low = active[7:0];
  assign cfg_ramp_gain = active[15:8];
  assign cfg_ramp_max = active[25:16];
  assign cfg_threshold = active[35:26];
  assign cfg_volume = active[39:36];
  assign cfg_step_limit = active[51:40];

  // Count the events
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      samples <= '0;
      passes <= '0;
      packets <= '0;
      misses <= '0;
      unexpected <= '0;
      occ_dropped <= '0;
    end else begin
      samples <= samples + {29'd0, ev_samples};
      passes <= passes + {31'd0, ev_pass};
      packets <= packets + {15'd0, ev_packet};
      misses <= misses + {15'd0, ev_miss};
      unexpected <= unexpected + {7'd0, ev_unexpected};
      occ_dropped <= occ_dropped + {7'd0, ev_occ_drop};
    end
  end

  // Refresh the status snapshot whenever the last acknowledge has fallen
  assign status_start = rst_n && !status_req && !status_ack_sync;

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      status_req <= 1'b0;
    end else if (status_start) begin
      status_req <= 1'b1;
    end else if (status_ack_sync) begin
      status_req <= 1'b0;
    end
  end

  always_ff @(posedge clk_snapshot) begin
    status_data <= {pending_flag, ids_busy, vol_built, occ_dropped, unexpected, misses, packets, passes, samples};
  end

endmodule
