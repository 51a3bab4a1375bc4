// Fill port receiver

module samoa_fill_rx #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             fill_tvalid,
  input  logic [127:0]     fill_tdata,
  input  logic [12:0]      fill_tuser,
  input  logic             fill_tlast,
  output logic             fill_tready,

  output logic             occ_valid,
  output logic [7:0]       occ_beat,
  output logic [127:0]     occ_data,
  input  logic             occ_ready,
  output logic             occ_abort,

  input  logic             loop_idle,
  input  logic [63:0]      res_pending,
  input  logic [64*6-1:0]  res_tag,
  output logic             occ_offered,
  output logic             vol_start,

  output logic             fill_write_next,
  input  logic             fill_defer,
  output logic             fill_wr_en,
  output logic             fill_wr_parity,
  output logic [7:0]       fill_wr_addr,
  output logic [4*128-1:0] fill_wr_data,
  output logic             fill_done,
  output logic [5:0]       fill_done_slot,

  output logic             ev_unexpected,
  output logic             ev_occ_drop
);

  // Extra cycles of fill_write_next ahead of each plane write
  localparam int EARLY_ANNOUNCE = (4 + LANES - 1) / LANES - 1;

  // Check a brick index against the residency table
  function automatic logic brick_expected(input logic [11:0] brick, input logic [63:0] pending,
                                          input logic [64*6-1:0] tags);
    logic [5:0] slot;
    logic [5:0] tag;
    slot = {brick[9:8], brick[5:4], brick[1:0]};
    tag = {brick[11:10], brick[7:6], brick[3:2]};
    return pending[slot] && (tags[6*slot +: 6] == tag);
  endfunction

  logic         clk_free;
  logic         clk_port;
  logic [3:0]   clk_stage;

  // Port register and skid register
  logic         ready_q;
  logic         port_valid;
  logic [127:0] port_data;
  logic [12:0]  port_user;
  logic         port_last;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [12:0]  skid_user;
  logic         skid_last;

  // Head of the port
  logic         head_valid;
  logic [127:0] head_data;
  logic [12:0]  head_user;
  logic         head_last;
  logic         head_occupancy;
  logic         head_match;
  logic         head_take;
  logic         head_keep;
  logic         head_abort;
  logic         head_drop_occupancy;
  logic         head_drop_brick;

  // Beat register towards the builder and the staging
  logic         beat_valid;
  logic         beat_occupancy;
  logic         beat_abort;
  logic [127:0] beat_data;
  logic [7:0]   beat_number;
  logic         beat_last;
  logic         beat_stage;
  logic         beat_free;

  // Occupancy and brick state
  logic         occ_active;
  logic [7:0]   occ_next;
  logic         occ_in_order;
  logic         occ_start;
  logic         brick_active;
  logic         brick_keep;
  logic [4:0]   brick_beat;
  logic [5:0]   brick_slot;

  // Plane write state
  logic         plane_full;
  logic         plane_entering;
  logic         write_wait;
  logic         write_last;

  // Clock gates
  samoa_clock_gate u_gate_free (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (clk_free)
  );

  samoa_clock_gate u_gate_port (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gclk        (clk_port)
  );

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_stage_gate
    samoa_clock_gate u_gate_stage (
      .clk         (clk),
      .enable      (beat_stage && (beat_number[1:0] == 2'(quarter))),
      .test_enable (scan_en),
      .gclk        (clk_stage[quarter])
    );
  end

  assign fill_tready = ready_q;

  // Capture the port and shift an unread beat into the skid register while ready
  always_ff @(posedge clk_port) begin
    port_data <= fill_tdata;
    port_user <= fill_tuser;
    port_last <= fill_tlast;
    skid_data <= port_data;
    skid_user <= port_user;
    skid_last <= port_last;
  end

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q <= !(head_valid && !head_take);
      skid_valid <= head_valid && !head_take;
      if (ready_q) begin
        port_valid <= fill_tvalid;
      end
    end
  end

  // Present the oldest beat
  assign head_valid = port_valid || skid_valid;
  assign head_data = skid_valid ? skid_data : port_data;
  assign head_user = skid_valid ? skid_user : port_user;
  assign head_last = skid_valid ? skid_last : port_last;
  assign head_occupancy = head_user[12];

  // Check the first beat of a brick
  assign head_match = brick_expected(head_user[11:0], res_pending, res_tag);

  // Check the occupancy beat order
  assign occ_in_order = occ_active && (head_user[7:0] == occ_next) && (head_last == (occ_next == 8'hff));
  assign occ_start = !occ_active && (head_user[7:0] == 8'h00) && !head_last;

  // Decide the head beat: keep it, turn it into an abort, or drop it
  always_comb begin
    head_keep = 1'b0;
    head_abort = 1'b0;
    head_drop_occupancy = 1'b0;
    head_drop_brick = 1'b0;
    if (head_valid && head_occupancy) begin
      if (occ_in_order) begin
        head_keep = beat_free;
      end else if (occ_active) begin
        head_abort = beat_free;
      end else if (occ_start) begin
        head_keep = beat_free && loop_idle;
      end else begin
        head_drop_occupancy = 1'b1;
      end
    end else if (head_valid) begin
      if (brick_active ? brick_keep : head_match) begin
        head_keep = beat_free;
      end else begin
        head_drop_brick = 1'b1;
      end
    end
  end

  assign head_take = head_keep || head_abort || head_drop_occupancy || head_drop_brick;

  // Follow the occupancy and the brick framing
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      occ_active <= 1'b0;
      occ_next <= '0;
      brick_active <= 1'b0;
      brick_keep <= 1'b0;
      brick_beat <= '0;
      brick_slot <= '0;
    end else begin
      if (head_keep && head_occupancy) begin
        occ_active <= !head_last;
        occ_next <= occ_next + 8'd1;
      end else if (head_abort) begin
        occ_active <= 1'b0;
        occ_next <= '0;
      end
      if (head_valid && !head_occupancy && head_take) begin
        brick_active <= !head_last;
      end
      if (head_valid && !head_occupancy && head_take && !brick_active) begin
        brick_keep <= head_keep;
      end
      // Take the slot from a kept brick only, because a dropped brick can pass while the last plane
      // of the previous brick still waits in the beat register
      if (head_keep && !head_occupancy && !brick_active) begin
        brick_slot <= {head_user[9:8], head_user[5:4], head_user[1:0]};
      end
      if (head_keep && !head_occupancy) begin
        brick_beat <= head_last ? 5'd0 : brick_beat + 5'd1;
      end
    end
  end

  // Hold the beat for the builder or the staging. The last beat of a plane waits while the loop defers the write.
  assign beat_stage = beat_valid && !beat_occupancy && !write_wait && !(fill_defer && (beat_number[1:0] == 2'd3));
  assign beat_free = !beat_valid || beat_abort || (beat_occupancy ? occ_ready : beat_stage);

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (beat_free) begin
      beat_valid <= head_keep || head_abort;
    end
  end

  always_ff @(posedge clk_free) begin
    if (beat_free) begin
      beat_occupancy <= head_occupancy;
      beat_abort <= head_abort;
      beat_data <= head_data;
      beat_number <= head_occupancy ? head_user[7:0] : {3'b000, brick_beat};
      beat_last <= head_last;
    end
  end

  assign occ_valid = beat_valid && beat_occupancy && !beat_abort;
  assign occ_abort = beat_valid && beat_abort;
  assign occ_beat = beat_number;
  assign occ_data = beat_data;
  assign occ_offered = (port_valid && port_user[12]) || (skid_valid && skid_user[12]) || occ_valid;

  // Stage a quarter plane, with beat byte 8*y0 + 2*x21 + x0 in word {x0, y0}
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_stage
    logic [31:0] rows [4];

    always_ff @(posedge clk_stage[quarter]) begin
      for (int word = 0; word < 4; word++) begin
        for (int column = 0; column < 4; column++) begin
          rows[word][8*column +: 8] <= beat_data[8*(8*(word % 2) + 2*column + word / 2) +: 8];
        end
      end
    end

    for (genvar word = 0; word < 4; word++) begin : g_word
      assign fill_wr_data[128*word + 32*quarter +: 32] = rows[word];
    end
  end

  // Announce and write each finished plane
  // The staging holds no further beat until the write, so a plane costs five cycles at full rate.
  // With fewer than four lanes fill_write_next also rises as the fourth beat enters the beat register, so that
  // the announcement covers the longer sampler pass.
  assign plane_full = beat_stage && (beat_number[1:0] == 2'd3);
  assign plane_entering = (EARLY_ANNOUNCE > 0) && beat_free && head_keep && !head_occupancy &&
                          (brick_beat[1:0] == 2'd3);

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      write_wait <= 1'b0;
      fill_write_next <= 1'b0;
      fill_wr_en <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      write_wait <= plane_full;
      fill_write_next <= plane_full || plane_entering;
      fill_wr_en <= write_wait;
      fill_done <= fill_wr_en && write_last;
    end
  end

  always_ff @(posedge clk_free) begin
    if (plane_full) begin
      fill_wr_addr <= {brick_slot, beat_number[4:3]};
      fill_wr_parity <= beat_number[2];
      write_last <= beat_last;
    end
  end

  assign fill_done_slot = fill_wr_addr[7:2];

  // Report drops and the start of a volume
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      vol_start <= 1'b0;
      ev_occ_drop <= 1'b0;
      ev_unexpected <= 1'b0;
    end else begin
      vol_start <= occ_valid && occ_ready && (occ_beat == 8'h00);
      ev_occ_drop <= head_drop_occupancy || head_abort;
      ev_unexpected <= head_drop_brick && !brick_active;
    end
  end

endmodule
