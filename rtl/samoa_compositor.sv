// Front-to-back compositor

module samoa_compositor #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [LANES-1:0]    sample_valid,
  input  logic [3:0]          sample_id,
  input  logic [LANES*2-1:0]  sample_lane,
  input  logic [LANES*12-1:0] sample_step,

  input  logic [LANES*8-1:0]  density,
  input  logic [LANES*10-1:0] alpha,

  input  logic [9:0]          cfg_threshold,

  input  logic                init_valid,
  input  logic [3:0]          init_id,
  input  logic [15:0]         init_pixaddr,
  input  logic                exit_valid,
  input  logic [3:0]          exit_id,

  output logic [63:0]         lane_done,

  output logic                pixel_valid,
  output logic [127:0]        pixel_data,
  output logic [3:0]          pixel_id
);

  localparam int PHASES = (4 + LANES - 1) / LANES;

  // Exit delay: L5 to the last accumulator write, plus the later lane groups of a pass
  localparam int EXIT_DELAY = 9 + PHASES - 1;

  logic                clk_free;
  logic [63:0]         clk_entry;
  logic [15:0]         clk_pixaddr;

  // Sample tags, index 0 seen in V4 and index 2 in V6
  logic [LANES-1:0]    tag_valid [3];
  logic [3:0]          tag_id [3];
  logic [1:0]          tag_lane [3][LANES];
  logic [7:0]          tag_depth [3][LANES];

  // Accumulators by entry 4*ID + lane
  logic [12:0]         acc_transmittance [64];
  logic [11:0]         acc_luminance [64];
  logic                acc_hit [64];
  logic [7:0]          acc_depth [64];
  logic                acc_done [64];
  logic                acc_fresh [64];
  logic [15:0]         pixaddr [16];
  logic [12:0]         done_limit;

  // V6 read
  logic [5:0]          read_entry [LANES];
  logic                read_fresh [LANES];

  // V7 weight
  logic [LANES-1:0]    held_valid;
  logic [3:0]          held_id;
  logic [1:0]          held_lane [LANES];
  logic [12:0]         held_transmittance [LANES];
  logic [11:0]         held_luminance [LANES];
  logic                held_hit [LANES];
  logic [7:0]          held_depth [LANES];
  logic [7:0]          held_step_depth [LANES];
  logic [22:0]         weight_product [LANES];

  // V8 update
  logic [LANES-1:0]    update_valid;
  logic [3:0]          update_id;
  logic [1:0]          update_lane [LANES];
  logic [12:0]         update_transmittance [LANES];
  logic [11:0]         update_luminance [LANES];
  logic [11:0]         update_weight [LANES];
  logic [7:0]          update_density [LANES];
  logic                update_hit [LANES];
  logic [7:0]          update_depth [LANES];
  logic [12:0]         next_transmittance [LANES];
  logic [11:0]         next_luminance [LANES];
  logic [19:0]         light [LANES];
  logic [LANES-1:0]    next_done;

  // Entry writes
  logic [LANES-1:0]    first_hit;
  logic [63:0]         entry_init;
  logic [63:0]         entry_write;

  // Exit delay and pixel formation
  logic [EXIT_DELAY-1:0] exit_pipe_valid;
  logic [3:0]          exit_pipe_id [EXIT_DELAY];

  // Clock gates
  samoa_clock_gate u_gate_free (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (clk_free)
  );

  for (genvar entry = 0; entry < 64; entry++) begin : g_entry_gate
    samoa_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (!rst_n || entry_init[entry] || entry_write[entry]),
      .test_enable (scan_en),
      .gclk        (clk_entry[entry])
    );
  end

  for (genvar id = 0; id < 16; id++) begin : g_pixaddr_gate
    samoa_clock_gate u_gate_pixaddr (
      .clk         (clk),
      .enable      (init_valid && (init_id == 4'(id))),
      .test_enable (scan_en),
      .gclk        (clk_pixaddr[id])
    );
  end

  // Carry the sample tags from V3 to V6
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        tag_valid[stage] <= '0;
      end
    end else begin
      tag_valid[0] <= sample_valid;
      for (int stage = 1; stage < 3; stage++) begin
        tag_valid[stage] <= tag_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk_free) begin
    tag_id[0] <= sample_id;
    for (int lane = 0; lane < LANES; lane++) begin
      tag_lane[0][lane] <= sample_lane[2*lane +: 2];
      tag_depth[0][lane] <= (sample_step[12*lane + 8 +: 4] != 4'd0) ? 8'hff : sample_step[12*lane +: 8];
    end
    for (int stage = 1; stage < 3; stage++) begin
      tag_id[stage] <= tag_id[stage - 1];
      for (int lane = 0; lane < LANES; lane++) begin
        tag_lane[stage][lane] <= tag_lane[stage - 1][lane];
        tag_depth[stage][lane] <= tag_depth[stage - 1][lane];
      end
    end
  end

  // Keep the termination limit, since opacity >= threshold exactly when T <= 4096 - 4 * threshold
  // A threshold of 0 acts as 1, so that only a sample with nonzero opacity can end a lane.
  always_ff @(posedge clk_free) begin
    if (cfg_threshold == 10'd0) begin
      done_limit <= 13'h1000 - 13'd4;
    end else begin
      done_limit <= 13'h1000 - {1'b0, cfg_threshold, 2'b00};
    end
  end

  // V6: read the accumulator, substituting start values for a fresh entry
  // The read leads the write in V8 by two cycles. Samples of one lane are at least six cycles
  // apart, because a packet comes back to L5 no sooner, and an ID is cleared only after its pixel left.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (PHASES == 1) begin
        read_entry[lane] = {tag_id[2], 2'(lane)};
      end else begin
        read_entry[lane] = {tag_id[2], tag_lane[2][lane]};
      end
      read_fresh[lane] = acc_fresh[read_entry[lane]];
    end
  end

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        held_valid[lane] <= tag_valid[2][lane] && !acc_done[read_entry[lane]];
      end
    end
  end

  always_ff @(posedge clk_free) begin
    held_id <= tag_id[2];
    for (int lane = 0; lane < LANES; lane++) begin
      held_lane[lane] <= read_entry[lane][1:0];
      held_transmittance[lane] <= read_fresh[lane] ? 13'h1000 : acc_transmittance[read_entry[lane]];
      held_luminance[lane] <= read_fresh[lane] ? 12'd0 : acc_luminance[read_entry[lane]];
      held_hit[lane] <= !read_fresh[lane] && acc_hit[read_entry[lane]];
      held_depth[lane] <= read_fresh[lane] ? 8'hff : acc_depth[read_entry[lane]];
      held_step_depth[lane] <= tag_depth[2][lane];
    end
  end

  // V7: form w = (T * alpha) >> 10 and the first hit
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      weight_product[lane] = held_transmittance[lane] * alpha[10*lane +: 10];
      first_hit[lane] = !held_hit[lane] && (alpha[10*lane +: 10] != 10'd0);
    end
  end

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      update_valid <= '0;
    end else begin
      update_valid <= held_valid;
    end
  end

  always_ff @(posedge clk_free) begin
    update_id <= held_id;
    for (int lane = 0; lane < LANES; lane++) begin
      update_lane[lane] <= held_lane[lane];
      update_transmittance[lane] <= held_transmittance[lane];
      update_luminance[lane] <= held_luminance[lane];
      update_weight[lane] <= weight_product[lane][21:10];
      update_density[lane] <= density[8*lane +: 8];
      update_hit[lane] <= held_hit[lane] || first_hit[lane];
      update_depth[lane] <= first_hit[lane] ? held_step_depth[lane] : held_depth[lane];
    end
  end

  // V8: new transmittance, luminance and termination
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      next_transmittance[lane] = update_transmittance[lane] - {1'b0, update_weight[lane]};
      light[lane] = {update_luminance[lane], 8'h00} + update_weight[lane] * update_density[lane];
      next_luminance[lane] = light[lane][19:8];
      next_done[lane] = next_transmittance[lane] <= done_limit;
    end
  end

  // Select the entries written this cycle
  always_comb begin
    for (int entry = 0; entry < 64; entry++) begin
      entry_init[entry] = init_valid && (init_id == 4'(entry / 4));
      entry_write[entry] = update_valid[(entry % 4) % LANES] &&
                           (update_id == 4'(entry / 4)) &&
                           (update_lane[(entry % 4) % LANES] == 2'(entry % 4));
    end
  end

  // Clear an entry for a new packet, or write its update
  for (genvar entry = 0; entry < 64; entry++) begin : g_entry
    localparam int SOURCE = (entry % 4) % LANES;

    logic [12:0] transmittance;
    logic [11:0] luminance;
    logic        hit;
    logic [7:0]  depth;
    logic        done;
    logic        fresh;

    // Mark a cleared entry fresh instead of loading its start values, which its readers substitute
    always_ff @(posedge clk_entry[entry]) begin
      transmittance <= next_transmittance[SOURCE];
      luminance <= next_luminance[SOURCE];
      hit <= update_hit[SOURCE];
      depth <= update_depth[SOURCE];
      if (!rst_n || entry_init[entry]) begin
        done <= 1'b0;
        fresh <= 1'b1;
      end else begin
        done <= next_done[SOURCE];
        fresh <= 1'b0;
      end
    end

    assign acc_transmittance[entry] = transmittance;
    assign acc_luminance[entry] = luminance;
    assign acc_hit[entry] = hit;
    assign acc_depth[entry] = depth;
    assign acc_done[entry] = done;
    assign acc_fresh[entry] = fresh;
    assign lane_done[entry] = done;
  end

  for (genvar id = 0; id < 16; id++) begin : g_pixaddr
    logic [15:0] address;

    always_ff @(posedge clk_pixaddr[id]) begin
      address <= init_pixaddr;
    end

    assign pixaddr[id] = address;
  end

  // Delay each exit until its last sample is composited
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      exit_pipe_valid <= '0;
    end else begin
      exit_pipe_valid <= {exit_pipe_valid[EXIT_DELAY-2:0], exit_valid};
    end
  end

  always_ff @(posedge clk_free) begin
    exit_pipe_id[0] <= exit_id;
    for (int stage = 1; stage < EXIT_DELAY; stage++) begin
      exit_pipe_id[stage] <= exit_pipe_id[stage - 1];
    end
  end

  // Form the pixel of the exiting packet
  assign pixel_valid = exit_pipe_valid[EXIT_DELAY-1];
  assign pixel_id = exit_pipe_id[EXIT_DELAY-1];

  always_comb begin
    pixel_data[127:112] = pixaddr[pixel_id];
    for (int lane = 0; lane < 4; lane++) begin
      logic        fresh;
      logic [12:0] transmittance;
      fresh = acc_fresh[{pixel_id, 2'(lane)}];
      transmittance = acc_transmittance[{pixel_id, 2'(lane)}];
      if (fresh) begin
        pixel_data[28*lane +: 28] = {8'hff, 20'd0};
      end else begin
        pixel_data[28*lane + 20 +: 8] = acc_depth[{pixel_id, 2'(lane)}];
        pixel_data[28*lane + 10 +: 10] = (transmittance == 13'd0) ? 10'h3ff : 10'((13'h1000 - transmittance) >> 2);
        pixel_data[28*lane +: 10] = acc_luminance[{pixel_id, 2'(lane)}][11:2];
      end
    end
  end

endmodule
