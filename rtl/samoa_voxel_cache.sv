// Voxel cache

module samoa_voxel_cache #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                smp_valid,
  input  logic [3:0]          smp_id,
  input  logic [3:0]          smp_lanes,
  input  logic [4*3*15-1:0]   smp_coord,
  input  logic [4*12-1:0]     smp_step,

  input  logic                fill_wr_en,
  input  logic                fill_wr_parity,
  input  logic [7:0]          fill_wr_addr,
  input  logic [4*128-1:0]    fill_wr_data,

  input  logic                scr_en,
  input  logic [7:0]          scr_ce,
  input  logic [7:0]          scr_we,
  input  logic [8*8-1:0]      scr_addr,
  input  logic [8*128-1:0]    scr_wdata,
  output logic [8*128-1:0]    scr_rdata,

  output logic [LANES-1:0]    sample_valid,
  output logic [3:0]          sample_id,
  output logic [LANES*2-1:0]  sample_lane,
  output logic [LANES*12-1:0] sample_step,
  output logic [LANES*64-1:0] sample_voxels,
  output logic [LANES*24-1:0] sample_fraction
);

  localparam int PHASES = (4 + LANES - 1) / LANES;

  // Word indices and parities of one lane: {z0, y0, y21_next, y21, x0, x21_next, x21}
  localparam int SELECT_BITS = 11;

  logic                   clk_free;
  logic                   clk_v1;
  logic                   clk_v2;
  logic [7:0]             clk_read;
  logic [LANES-1:0]       clk_lane;

  // V0 address generation
  logic [3:0]             first_lane;
  logic [3:0]             pick_base [3];
  logic [3:0]             pick_next [3];
  logic [3:0]             lane_base [4][3];
  logic [3:0]             lane_next [4][3];
  logic [SELECT_BITS-1:0] lane_select [4];
  logic [7:0]             read_addr [8];

  // Bank pins
  logic [7:0]             bank_ce;
  logic [7:0]             bank_we;
  logic [7:0]             bank_addr [8];
  logic [127:0]           bank_wdata [8];
  logic [127:0]           bank_rdata [8];

  // V1 and V2 registers
  logic                   valid_v1;
  logic [3:0]             id_v1;
  logic [3:0]             lanes_v1;
  logic [SELECT_BITS-1:0] select_v1 [4];
  logic [23:0]            fraction_v1 [4];
  logic [11:0]            step_v1 [4];
  logic                   valid_v2;
  logic [3:0]             id_v2;
  logic [3:0]             lanes_v2;
  logic [SELECT_BITS-1:0] select_v2 [4];
  logic [23:0]            fraction_v2 [4];
  logic [11:0]            step_v2 [4];
  logic [127:0]           read_word [8];
  logic [1:0]             phase;

  // V2 lane select
  logic [LANES-1:0]       pick_valid;
  logic [1:0]             pick_lane [LANES];
  logic [SELECT_BITS-1:0] pick_select [LANES];
  logic [23:0]            pick_fraction [LANES];
  logic [11:0]            pick_step [LANES];
  logic [7:0]             bank_byte [LANES][8];
  logic [63:0]            pick_voxels [LANES];

  // Clock gates
  samoa_clock_gate u_gate_free (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (clk_free)
  );

  samoa_clock_gate u_gate_v1 (
    .clk         (clk),
    .enable      (smp_valid),
    .test_enable (scan_en),
    .gclk        (clk_v1)
  );

  samoa_clock_gate u_gate_v2 (
    .clk         (clk),
    .enable      (valid_v1),
    .test_enable (scan_en),
    .gclk        (clk_v2)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_read_gate
    samoa_clock_gate u_gate_read (
      .clk         (clk),
      .enable      (valid_v1),
      .test_enable (scan_en),
      .gclk        (clk_read[bank])
    );
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    samoa_clock_gate u_gate_lane (
      .clk         (clk),
      .enable      (pick_valid[lane]),
      .test_enable (scan_en),
      .gclk        (clk_lane[lane])
    );
  end

  // Address the banks from the lowest sampling lane, whose words every sampling lane shares
  assign first_lane[0] = smp_lanes[0];
  assign first_lane[1] = smp_lanes[1] & ~smp_lanes[0];
  assign first_lane[2] = smp_lanes[2] & ~|smp_lanes[1:0];
  assign first_lane[3] = smp_lanes[3] & ~|smp_lanes[2:0];

  // Split each lane coordinate for the even and odd banks
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int axis = 0; axis < 3; axis++) begin
        lane_base[lane][axis] = smp_coord[(3*lane + axis)*15 + 9 +: 4];
        lane_next[lane][axis] = lane_base[lane][axis] + {3'b000, smp_coord[(3*lane + axis)*15 + 8]};
      end
      lane_select[lane] = {smp_coord[(3*lane + 2)*15 + 8],
                           smp_coord[(3*lane + 1)*15 + 8],
                           lane_next[lane][1][1:0],
                           lane_base[lane][1][1:0],
                           smp_coord[(3*lane + 0)*15 + 8],
                           lane_next[lane][0][1:0],
                           lane_base[lane][0][1:0]};
    end
  end

  // Select the first lane's coordinates
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      pick_base[axis] = '0;
      pick_next[axis] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        pick_base[axis] = pick_base[axis] | (lane_base[lane][axis] & {4{first_lane[lane]}});
        pick_next[axis] = pick_next[axis] | (lane_next[lane][axis] & {4{first_lane[lane]}});
      end
    end
  end

  // Form the word address {slot, z[2:1]} of each bank
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [1:0] brick_x;
      logic [1:0] brick_y;
      logic [3:0] word_z;
      brick_x = bank[2] ? pick_base[0][3:2] : pick_next[0][3:2];
      brick_y = bank[1] ? pick_base[1][3:2] : pick_next[1][3:2];
      word_z = bank[0] ? pick_base[2] : pick_next[2];
      read_addr[bank] = {word_z[3:2], brick_y, brick_x, word_z[1:0]};
    end
  end

  // Drive the bank pins: scratch, then fill write, then sample read
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      if (scr_en) begin
        bank_ce[bank] = scr_ce[bank];
        bank_we[bank] = scr_we[bank];
        bank_addr[bank] = scr_addr[8*bank +: 8];
        bank_wdata[bank] = scr_wdata[128*bank +: 128];
      end else if (fill_wr_en && (bank[0] == fill_wr_parity)) begin
        bank_ce[bank] = 1'b1;
        bank_we[bank] = 1'b1;
        bank_addr[bank] = fill_wr_addr;
        bank_wdata[bank] = fill_wr_data[128*(bank >> 1) +: 128];
      end else begin
        // Leave the fill data on the data pins of a read, which saves a multiplexer
        bank_ce[bank] = smp_valid;
        bank_we[bank] = 1'b0;
        bank_addr[bank] = read_addr[bank];
        bank_wdata[bank] = fill_wr_data[128*(bank >> 1) +: 128];
      end
    end
  end

  // Voxel banks {x[0], y[0], z[0]}
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    samoa_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_addr[bank]),
      .wdata (bank_wdata[bank]),
      .rdata (bank_rdata[bank])
    );

    assign scr_rdata[128*bank +: 128] = bank_rdata[bank];
  end

  // Track the sample through V1 and V2
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      valid_v1 <= 1'b0;
      valid_v2 <= 1'b0;
    end else begin
      valid_v1 <= smp_valid;
      if (valid_v1) begin
        valid_v2 <= 1'b1;
      end else if (phase == 2'(PHASES - 1)) begin
        valid_v2 <= 1'b0;
      end
    end
  end

  // Step through the lane groups of a pass
  if (PHASES > 1) begin : g_phase
    always_ff @(posedge clk_free) begin
      if (!rst_n) begin
        phase <= '0;
      end else if (valid_v1) begin
        phase <= '0;
      end else if (valid_v2 && (phase != 2'(PHASES - 1))) begin
        phase <= phase + 2'd1;
      end
    end
  end else begin : g_no_phase
    assign phase = '0;
  end

  // V0: capture the sample tags
  always_ff @(posedge clk_v1) begin
    id_v1 <= smp_id;
    lanes_v1 <= smp_lanes;
    for (int lane = 0; lane < 4; lane++) begin
      select_v1[lane] <= lane_select[lane];
      fraction_v1[lane] <= {smp_coord[(3*lane + 2)*15 +: 8],
                            smp_coord[(3*lane + 1)*15 +: 8],
                            smp_coord[(3*lane + 0)*15 +: 8]};
      step_v1[lane] <= smp_step[12*lane +: 12];
    end
  end

  // V1: register the bank words next to the macros
  // The words load only after a read, so they hold through every lane group of a pass.
  for (genvar bank = 0; bank < 8; bank++) begin : g_read_word
    logic [127:0] word;

    always_ff @(posedge clk_read[bank]) begin
      word <= bank_rdata[bank];
    end

    assign read_word[bank] = word;
  end

  always_ff @(posedge clk_v2) begin
    id_v2 <= id_v1;
    lanes_v2 <= lanes_v1;
    for (int lane = 0; lane < 4; lane++) begin
      select_v2[lane] <= select_v1[lane];
      fraction_v2[lane] <= fraction_v1[lane];
      step_v2[lane] <= step_v1[lane];
    end
  end

  // V2: assign packet lanes to sampler lanes for this phase
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pick_valid[lane] = 1'b0;
      pick_lane[lane] = 2'(lane);
      pick_select[lane] = select_v2[lane];
      pick_fraction[lane] = fraction_v2[lane];
      pick_step[lane] = step_v2[lane];
      for (int group = 0; group < PHASES; group++) begin
        if ((lane + group*LANES < 4) && (phase == 2'(group))) begin
          pick_valid[lane] = valid_v2 && lanes_v2[lane + group*LANES];
          pick_lane[lane] = 2'(lane + group*LANES);
          pick_select[lane] = select_v2[lane + group*LANES];
          pick_fraction[lane] = fraction_v2[lane + group*LANES];
          pick_step[lane] = step_v2[lane + group*LANES];
        end
      end
    end
  end

  // V2: take each lane's voxel from every bank word, then order by offset
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < 8; bank++) begin
        logic [1:0] index_x;
        logic [1:0] index_y;
        index_x = bank[2] ? pick_select[lane][1:0] : pick_select[lane][3:2];
        index_y = bank[1] ? pick_select[lane][6:5] : pick_select[lane][8:7];
        bank_byte[lane][bank] = read_word[bank][8*{index_y, index_x} +: 8];
      end
      for (int offset = 0; offset < 8; offset++) begin
        logic [2:0] source;
        source[2] = pick_select[lane][4] ^ offset[0];
        source[1] = pick_select[lane][9] ^ offset[1];
        source[0] = pick_select[lane][10] ^ offset[2];
        pick_voxels[lane][8*offset +: 8] = bank_byte[lane][source];
      end
    end
  end

  // V2: register the neighbourhoods for the samplers
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      sample_valid <= '0;
    end else begin
      sample_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk_free) begin
    sample_id <= id_v2;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_out
    logic [1:0]  packet_lane;
    logic [11:0] step;
    logic [63:0] voxels;
    logic [23:0] fraction;

    always_ff @(posedge clk_lane[lane]) begin
      packet_lane <= pick_lane[lane];
      step <= pick_step[lane];
      voxels <= pick_voxels[lane];
      fraction <= pick_fraction[lane];
    end

    assign sample_lane[2*lane +: 2] = packet_lane;
    assign sample_step[12*lane +: 12] = step;
    assign sample_voxels[64*lane +: 64] = voxels;
    assign sample_fraction[24*lane +: 24] = fraction;
  end

endmodule
