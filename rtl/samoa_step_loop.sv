// Six-stage step loop

module samoa_step_loop #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         new_valid,
  input  logic [3:0]   new_id,
  input  logic [3:0]   new_mask,
  input  logic [239:0] new_entry,
  input  logic [191:0] new_step,
  output logic         new_take,
  input  logic         wk_valid,
  input  logic [511:0] wk_packet,
  input  logic [5:0]   wk_slot,
  output logic         wk_take,
  input  logic         pk_room,
  output logic         pk_park,
  output logic         pk_write,
  output logic [511:0] pk_packet,
  output logic         lk_valid,
  output logic         lk_pass,
  output logic [3:0]   lk_id,
  output logic [3:0]   lk_active,
  output logic [191:0] lk_allow,
  output logic         lk_woke,
  output logic [5:0]   lk_wait_slot,
  input  logic [3:0]   lk_hit,
  input  logic         lk_can_wait,
  input  logic         lk_oldest,
  output logic         smp_valid,
  output logic [3:0]   smp_id,
  output logic [3:0]   smp_lanes,
  output logic [179:0] smp_coord,
  output logic [47:0]  smp_step,
  output logic         exit_valid,
  output logic [3:0]   exit_id,
  input  logic [63:0]  lane_done,
  input  logic         pix_sent,
  input  logic         fill_write_next,
  output logic         fill_defer,
  input  logic [3:0]   dist_we,
  input  logic [7:0]   dist_addr,
  input  logic [127:0] dist_wdata,
  input  logic [11:0]  cfg_step_limit,
  output logic [2:0]   ev_samples,
  output logic         ev_pass
);

  // Packet vector layout
  localparam int MASK_LSB = 4;
  localparam int POS_LSB = 8;
  localparam int STEP_LSB = 272;
  localparam int N_LSB = 464;
  localparam int HOLD_CYCLES = (4 + LANES - 1) / LANES - 1;

  // Passes in a row that the oldest packet may lose for any cause, with narrow samplers, before it takes priority.
  // Each priority pass shifts the samplers' phase by an idle cycle, so a packet held by their hold waits a few
  // passes first.
  localparam int STARVE_PASSES = 16;

  // Passes in a row that plane writes may hold the oldest packet before its pass defers one. At full fill rate a
  // plane takes five cycles, and its announcement covers ANNOUNCE_CYCLES of them, as fill_write_next rises
  // HOLD_CYCLES cycles early. The oldest packet passes L5 every six cycles, one cycle later in each plane, so
  // the planes of one brick hold it on at most ANNOUNCE_CYCLES passes in a row, and a gap between two bricks at
  // most doubles that. Only fills paced near the loop's period hold it longer. The count runs on from one brick to
  // the next, so one plane of a brick at full rate right behind a slower brick can still be deferred.
  localparam int ANNOUNCE_CYCLES = HOLD_CYCLES + 1;
  localparam int WRITE_PASSES = 2 * ANNOUNCE_CYCLES + 1;

  logic clk_free;

  samoa_clock_gate u_gate_free (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (clk_free)
  );

  // Stage registers
  logic         s1_valid;
  logic [511:0] s1_packet;
  logic         s1_woke;
  logic         s1_prio;
  logic         s1_defer;
  logic [5:0]   s1_wait_slot;
  logic [7:0]   s1_bank;
  logic [19:0]  s1_nibble;
  logic [31:0]  s1_word;
  logic [31:0]  s1_addr;

  logic         s2_valid;
  logic [511:0] s2_packet;
  logic         s2_woke;
  logic         s2_prio;
  logic         s2_defer;
  logic [5:0]   s2_wait_slot;
  logic [7:0]   s2_bank;
  logic [19:0]  s2_nibble;
  logic [3:0]   s2_fail;
  logic [511:0] s2_data;

  logic         s3_valid;
  logic [511:0] s3_packet;
  logic         s3_woke;
  logic         s3_prio;
  logic         s3_defer;
  logic [5:0]   s3_wait_slot;
  logic [3:0]   s3_radius;

  logic         s4_valid;
  logic [511:0] s4_packet;
  logic         s4_woke;
  logic         s4_prio;
  logic         s4_defer;
  logic [5:0]   s4_wait_slot;
  logic         s4_fine;
  logic [5:0]   s4_jump;
  logic [287:0] s4_offset;

  logic         s5_valid;
  logic [511:0] s5_packet;
  logic         s5_woke;
  logic         s5_prio;
  logic         s5_defer;
  logic [5:0]   s5_wait_slot;
  logic         s5_fine;
  logic [263:0] s5_new_pos;
  logic [47:0]  s5_new_n;
  logic [3:0]   s5_leave;
  logic [191:0] s5_allow;
  logic [15:0]  s5_earlier;
  logic [15:0]  s5_before;

  logic         r_return;
  logic         r_park;
  logic         r_prio;
  logic         r_defer;
  logic [511:0] r_packet;

  logic [2:0]   credits;

  // Stage L0

  logic [511:0]  new_packet;
  logic [1535:0] candidate_packet;
  logic [2:0]    candidate_select;
  logic [11:0]   candidate_active;
  logic [95:0]   candidate_addr;
  logic [11:0]   candidate_ce;
  logic [511:0]  l0_packet;
  logic          l0_valid;
  logic [3:0]    l0_active;
  logic [7:0]    l0_bank;
  logic [19:0]   l0_nibble;
  logic [31:0]   l0_word;
  logic [31:0]   bank_addr;
  logic [3:0]    bank_ce;
  logic [511:0]  bank_rdata;

  // Extend a new packet to the loop format
  always_comb begin
    new_packet = '0;
    new_packet[3:0] = new_id;
    new_packet[MASK_LSB +: 4] = new_mask;
    for (int i = 0; i < 4; i++) begin
      for (int a = 0; a < 3; a++) begin
        new_packet[POS_LSB + 66*i + 22*a +: 22] = {new_entry[60*i + 20*a +: 20], 2'b00};
        new_packet[STEP_LSB + 48*i + 16*a +: 16] = new_step[48*i + 16*a +: 16];
      end
    end
  end

  // Select return, then woken, then new
  assign wk_take = wk_valid & ~r_return;
  assign new_take = new_valid & ~r_return & ~wk_valid;
  assign l0_valid = r_return | wk_valid | new_valid;
  assign candidate_select = {new_take, wk_take, r_return};
  assign candidate_packet = {new_packet, wk_packet, r_packet};

  // Arbitrate the distance banks for every candidate before the select, so that only a 3:1 select lies in front of the macro pins
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [511:0] packet;
      logic [3:0]   done;
      packet = candidate_packet[512*c +: 512];

      // Clear done lanes from the mask. A new packet skips this: its ID may be cleared in this very cycle, and the bits still belong to the ID's last packet.
      done = (c == 2) ? 4'd0 : lane_done[4*packet[3:0] +: 4];
      candidate_active[4*c +: 4] = packet[MASK_LSB +: 4] & ~done;

      // Give each bank to its lowest active lane
      for (int b = 0; b < 4; b++) begin
        logic taken;
        taken = 1'b0;
        candidate_addr[32*c + 8*b +: 8] = 8'd0;
        for (int i = 0; i < 4; i++) begin
          logic [1:0] bank;
          logic [7:0] word;
          logic       want;
          bank = {packet[POS_LSB + 66*i + 17] ^ packet[POS_LSB + 66*i + 44 + 17],
                  packet[POS_LSB + 66*i + 22 + 17] ^ packet[POS_LSB + 66*i + 44 + 17]};
          word = {packet[POS_LSB + 66*i + 44 + 19 +: 3], packet[POS_LSB + 66*i + 22 + 19 +: 3], packet[POS_LSB + 66*i + 20 +: 2]};
          want = candidate_active[4*c + i] & (bank == 2'(b));
          if (want && !taken) begin
            candidate_addr[32*c + 8*b +: 8] = word;
          end
          taken = taken | want;
        end
        candidate_ce[4*c + b] = taken;
      end
    end
  end

  // Select the entering packet and its bank addresses
  always_comb begin
    l0_packet = 512'd0;
    l0_active = 4'd0;
    bank_addr = 32'd0;
    bank_ce = 4'd0;
    for (int c = 0; c < 3; c++) begin
      l0_packet = l0_packet | ({512{candidate_select[c]}} & candidate_packet[512*c +: 512]);
      l0_active = l0_active | ({4{candidate_select[c]}} & candidate_active[4*c +: 4]);
      bank_addr = bank_addr | ({32{candidate_select[c]}} & candidate_addr[32*c +: 32]);
      bank_ce = bank_ce | ({4{candidate_select[c]}} & candidate_ce[4*c +: 4]);
    end
  end

  // Find each lane's bank, word and nibble for the later stages
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [4:0] cell_x;
      logic [4:0] cell_y;
      logic [4:0] cell_z;
      cell_x = l0_packet[POS_LSB + 66*i + 17 +: 5];
      cell_y = l0_packet[POS_LSB + 66*i + 22 + 17 +: 5];
      cell_z = l0_packet[POS_LSB + 66*i + 44 + 17 +: 5];
      l0_bank[2*i +: 2] = {cell_x[0] ^ cell_z[0], cell_y[0] ^ cell_z[0]};
      l0_word[8*i +: 8] = {cell_z[4:2], cell_y[4:2], cell_x[4:3]};
      l0_nibble[5*i +: 5] = {cell_z[1:0], cell_y[1], cell_x[2:1]};
    end
  end

  // Distance banks
  for (genvar b = 0; b < 4; b++) begin : g_dist_bank
    samoa_sram_256x128 u_dist_bank (
      .clk   (clk),
      .ce    (bank_ce[b] | dist_we[b]),
      .we    (dist_we[b]),
      .addr  (dist_we[b] ? dist_addr : bank_addr[8*b +: 8]),
      .wdata (dist_wdata),
      .rdata (bank_rdata[128*b +: 128])
    );
  end

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= l0_valid;
    end
  end

  always_ff @(posedge clk_free) begin
    s1_packet <= {l0_packet[511:MASK_LSB+4], l0_active, l0_packet[MASK_LSB-1:0]};
    s1_woke <= wk_take;
    s1_prio <= r_return & r_prio;
    s1_defer <= r_return & r_defer;
    s1_wait_slot <= wk_slot;
    s1_bank <= l0_bank;
    s1_nibble <= l0_nibble;
    s1_word <= l0_word;
    s1_addr <= bank_addr;
  end

  // Stage L1

  logic [3:0] l1_fail;

  // Mark lanes that needed another word of a taken bank
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      l1_fail[i] = s1_word[8*i +: 8] != s1_addr[8*s1_bank[2*i +: 2] +: 8];
    end
  end

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  // Register the macro outputs
  always_ff @(posedge clk_free) begin
    s2_packet <= s1_packet;
    s2_woke <= s1_woke;
    s2_prio <= s1_prio;
    s2_defer <= s1_defer;
    s2_wait_slot <= s1_wait_slot;
    s2_bank <= s1_bank;
    s2_nibble <= s1_nibble;
    s2_fail <= l1_fail;
    s2_data <= bank_rdata;
  end

  // Stage L2

  logic [15:0] lane_radius;
  logic [3:0]  pair_low;
  logic [3:0]  pair_high;
  logic [3:0]  l2_radius;

  // Select each lane's nibble, ignoring lanes that are not active
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [127:0] word;
      word = s2_data[128*s2_bank[2*i +: 2] +: 128];
      if (!s2_packet[MASK_LSB + i]) begin
        lane_radius[4*i +: 4] = 4'hf;
      end else if (s2_fail[i]) begin
        lane_radius[4*i +: 4] = 4'h0;
      end else begin
        lane_radius[4*i +: 4] = word[4*s2_nibble[5*i +: 5] +: 4];
      end
    end
  end

  // Take the minimum over the lanes
  assign pair_low = (lane_radius[3:0] < lane_radius[7:4]) ? lane_radius[3:0] : lane_radius[7:4];
  assign pair_high = (lane_radius[11:8] < lane_radius[15:12]) ? lane_radius[11:8] : lane_radius[15:12];
  assign l2_radius = (pair_low < pair_high) ? pair_low : pair_high;

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk_free) begin
    s3_packet <= s2_packet;
    s3_woke <= s2_woke;
    s3_prio <= s2_prio;
    s3_defer <= s2_defer;
    s3_wait_slot <= s2_wait_slot;
    s3_radius <= l2_radius;
  end

  // Stage L3

  logic         l3_fine;
  logic [5:0]   l3_jump;
  logic [287:0] l3_offset;

  // Jump 4r steps, or one step on a fine pass
  assign l3_fine = s3_radius == 4'd0;
  assign l3_jump = l3_fine ? 6'd1 : {s3_radius, 2'b00};

  // Multiply each step by r, then by four
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int a = 0; a < 3; a++) begin
        logic signed [15:0] step;
        logic signed [20:0] product;
        step = s3_packet[STEP_LSB + 48*i + 16*a +: 16];
        product = step * $signed({1'b0, s3_radius});
        if (l3_fine) begin
          l3_offset[24*(3*i + a) +: 24] = {{8{step[15]}}, step};
        end else begin
          l3_offset[24*(3*i + a) +: 24] = {product[20], product, 2'b00};
        end
      end
    end
  end

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk_free) begin
    s4_packet <= s3_packet;
    s4_woke <= s3_woke;
    s4_prio <= s3_prio;
    s4_defer <= s3_defer;
    s4_wait_slot <= s3_wait_slot;
    s4_fine <= l3_fine;
    s4_jump <= l3_jump;
    s4_offset <= l3_offset;
  end

  // Stage L4

  logic [263:0] l4_new_pos;
  logic [47:0]  l4_new_n;
  logic [3:0]   l4_leave;
  logic [191:0] l4_allow;
  logic [63:0]  l4_key;
  logic [15:0]  l4_earlier;
  logic [15:0]  l4_before;

  // Add the offsets and test the exit
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic        outside;
      logic [12:0] sum_n;
      outside = 1'b0;
      for (int a = 0; a < 3; a++) begin
        logic [23:0] sum;
        sum = {2'b00, s4_packet[POS_LSB + 66*i + 22*a +: 22]} + s4_offset[24*(3*i + a) +: 24];
        outside = outside | sum[23] | sum[22] | (&sum[21:15]);
        l4_new_pos[66*i + 22*a +: 22] = sum[21:0];
      end
      sum_n = {1'b0, s4_packet[N_LSB + 12*i +: 12]} + {7'd0, s4_jump};
      l4_new_n[12*i +: 12] = sum_n[11:0];
      l4_leave[i] = outside | (sum_n >= {1'b0, cfg_step_limit});
    end
  end

  // Find the bricks of each sample neighbourhood
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int a = 0; a < 3; a++) begin
        logic [6:0] voxel;
        logic [3:0] brick_low;
        logic [3:0] brick_high;
        logic       spill;
        voxel = s4_packet[POS_LSB + 66*i + 22*a + 15 +: 7];
        brick_low = voxel[6:3];
        brick_high = voxel[6:3] + 4'd1;
        spill = &voxel[2:0];
        for (int v = 0; v < 4; v++) begin
          for (int t = 0; t < 4; t++) begin
            l4_allow[48*i + 16*a + 4*v + t] = ((brick_low[1:0] == 2'(v)) & (brick_low[3:2] == 2'(t)))
                                            | (spill & (brick_high[1:0] == 2'(v)) & (brick_high[3:2] == 2'(t)));
          end
        end
      end
    end
  end

  // Form each lane's voxel word key: the even and odd voxel of each axis, as far as a word address tells them apart
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [4:0] x;
      logic [4:0] y;
      logic [4:0] z;
      logic [1:0] x_even;
      logic [1:0] y_even;
      logic [3:0] z_even;
      x = s4_packet[POS_LSB + 66*i + 15 +: 5];
      y = s4_packet[POS_LSB + 66*i + 22 + 15 +: 5];
      z = s4_packet[POS_LSB + 66*i + 44 + 15 +: 5];
      x_even = x[4:3] + {1'b0, &x[2:0]};
      y_even = y[4:3] + {1'b0, &y[2:0]};
      z_even = z[4:1] + {3'd0, z[0]};
      l4_key[16*i +: 16] = {x_even, x[4:3], y_even, y[4:3], z_even, z[4:1]};
    end
  end

  // Order lanes by step index, then lane, where their words collide
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        logic [11:0] n_j;
        logic [11:0] n_i;
        logic        earlier;
        n_j = s4_packet[N_LSB + 12*j +: 12];
        n_i = s4_packet[N_LSB + 12*i +: 12];
        earlier = (n_j < n_i) | ((n_j == n_i) & (j < i));
        l4_earlier[4*j + i] = (i != j) & earlier;
        l4_before[4*j + i] = (i != j) & earlier & (l4_key[16*j +: 16] != l4_key[16*i +: 16]);
      end
    end
  end

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk_free) begin
    s5_packet <= s4_packet;
    s5_woke <= s4_woke;
    s5_prio <= s4_prio;
    s5_defer <= s4_defer;
    s5_wait_slot <= s4_wait_slot;
    s5_fine <= s4_fine;
    s5_new_pos <= l4_new_pos;
    s5_new_n <= l4_new_n;
    s5_leave <= l4_leave;
    s5_allow <= l4_allow;
    s5_earlier <= l4_earlier;
    s5_before <= l4_before;
  end

  // Stage L5

  logic [3:0]   l5_active;
  logic [3:0]   l5_candidate;
  logic [3:0]   l5_first;
  logic [3:0]   l5_lose;
  logic         l5_blocked;
  logic [3:0]   l5_sampled;
  logic [3:0]   l5_moved;
  logic [3:0]   l5_mask;
  logic         l5_all_missed;
  logic         l5_park;
  logic         l5_exit;
  logic         l5_return;
  logic [511:0] l5_packet;
  logic [179:0] l5_coord;
  logic [2:0]   l5_count;
  logic         hold_busy;
  logic         prio_near;
  logic         l5_starved;
  logic         l5_write_held;
  logic         l5_prio_next;
  logic         l5_defer_next;
  logic [4:0]   starve_count;
  logic [3:0]   write_count;

  assign l5_active = s5_packet[MASK_LSB +: 4];

  // Look up residency on a fine pass
  assign lk_valid = s5_valid & s5_fine;
  assign lk_pass = s5_valid;
  assign lk_id = s5_packet[3:0];
  assign lk_active = l5_active;
  assign lk_allow = s5_allow;
  assign lk_woke = s5_woke;
  assign lk_wait_slot = s5_wait_slot;

  // Arbitrate the voxel banks among lanes that hit
  assign l5_candidate = l5_active & lk_hit;

  // Find the first lane that hits, which wins every bank
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      l5_first[j] = l5_candidate[j];
      for (int k = 0; k < 4; k++) begin
        l5_first[j] = l5_first[j] & ~(l5_candidate[k] & s5_earlier[4*k + j]);
      end
    end
  end

  // Hold the lanes that need another word than the winner. A lane that itself holds blocks no one.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      l5_lose[i] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        l5_lose[i] = l5_lose[i] | (l5_first[j] & s5_before[4*j + i]);
      end
    end
  end

  // Hold every lane in the fill-write cycle and between the cycles of a narrow sampler pass. A deferring pass
  // ignores the announcement, because the fill receiver defers the plane write around it, and the passes ahead
  // of any priority pass do not sample where their narrow sampler pass would still run when it arrives.
  assign l5_blocked = (fill_write_next & ~s5_defer) | hold_busy | prio_near;

  assign l5_sampled = {4{s5_valid & s5_fine & ~l5_blocked}} & l5_candidate & ~l5_lose;
  assign l5_moved = s5_fine ? l5_sampled : ({4{s5_valid}} & l5_active);
  assign l5_mask = l5_active & ~(l5_moved & s5_leave);

  // Decide park, exit or return
  assign l5_all_missed = s5_fine & (|l5_active) & ~(|l5_candidate);
  assign l5_park = s5_valid & l5_all_missed & lk_can_wait & pk_room;
  assign l5_exit = s5_valid & ~(|l5_mask) & (credits != 3'd0);
  assign l5_return = s5_valid & ~l5_park & ~l5_exit;

  // The oldest packet held on a fine pass with lanes that hit takes priority on its next pass. After
  // WRITE_PASSES passes in a row that plane writes held, that pass defers the plane write. With narrow samplers,
  // after STARVE_PASSES held passes in a row for any cause, that pass keeps the samplers free but still yields
  // to a plane write, so only a fill paced near the loop's period is ever deferred.
  assign l5_starved = s5_valid & s5_fine & lk_oldest & (|l5_candidate) & ~(|l5_sampled);
  assign l5_write_held = l5_starved & fill_write_next & ~s5_defer;
  assign l5_defer_next = l5_write_held & (write_count >= 4'(WRITE_PASSES - 1));
  assign l5_prio_next = l5_defer_next | (l5_starved & (HOLD_CYCLES > 0) & (starve_count >= 5'(STARVE_PASSES - 1)));

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      starve_count <= 5'd0;
      write_count <= 4'd0;
    end else if (s5_valid && lk_oldest) begin
      starve_count <= !l5_starved ? 5'd0 : (starve_count + 5'(starve_count != 5'd31));
      write_count <= !l5_write_held ? 4'd0 : (write_count + 4'(write_count != 4'd15));
    end
  end

  assign pk_park = l5_park;

  // Move the lanes that moved
  always_comb begin
    l5_packet = s5_packet;
    l5_packet[MASK_LSB +: 4] = l5_mask;
    for (int i = 0; i < 4; i++) begin
      if (l5_moved[i]) begin
        l5_packet[POS_LSB + 66*i +: 66] = s5_new_pos[66*i +: 66];
        l5_packet[N_LSB + 12*i +: 12] = s5_new_n[12*i +: 12];
      end
    end
  end

  // Form sample coordinates
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int a = 0; a < 3; a++) begin
        l5_coord[45*i + 15*a +: 15] = s5_packet[POS_LSB + 66*i + 22*a + 7 +: 15];
      end
    end
  end

  assign l5_count = 3'(l5_sampled[0]) + 3'(l5_sampled[1]) + 3'(l5_sampled[2]) + 3'(l5_sampled[3]);

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      r_return <= 1'b0;
      r_park <= 1'b0;
      r_prio <= 1'b0;
      r_defer <= 1'b0;
      smp_valid <= 1'b0;
      exit_valid <= 1'b0;
      ev_samples <= 3'd0;
      ev_pass <= 1'b0;
    end else begin
      r_return <= l5_return;
      r_park <= l5_park;
      r_prio <= l5_return & l5_prio_next;
      r_defer <= l5_return & l5_defer_next;
      smp_valid <= |l5_sampled;
      exit_valid <= l5_exit;
      ev_samples <= l5_count;
      ev_pass <= s5_valid;
    end
  end

  always_ff @(posedge clk_free) begin
    r_packet <= l5_packet;
    smp_id <= s5_packet[3:0];
    smp_lanes <= l5_sampled;
    smp_coord <= l5_coord;
    smp_step <= s5_packet[N_LSB +: 48];
    exit_id <= s5_packet[3:0];
  end

  assign pk_write = r_park;
  assign pk_packet = r_packet;

  // Count pixel credits
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      credits <= 3'd4;
    end else begin
      credits <= credits - 3'(l5_exit) + 3'(pix_sent);
    end
  end

  // Keep fine passes apart while a narrow sampler finishes one
  if (HOLD_CYCLES > 0) begin : g_hold
    logic [1:0] hold_count;

    always_ff @(posedge clk_free) begin
      if (!rst_n) begin
        hold_count <= 2'd0;
      end else if (|l5_sampled) begin
        hold_count <= 2'(HOLD_CYCLES);
      end else if (hold_count != 2'd0) begin
        hold_count <= hold_count - 2'd1;
      end
    end

    assign hold_busy = hold_count != 2'd0;

    // A pass one stage ahead of a priority pass would hold the samplers when it arrives
    assign prio_near = s4_prio & s4_valid;

    // Defer the plane write while a deferring pass arrives at L5 and while its samplers read
    assign fill_defer = (s4_defer & s4_valid) | (s5_defer & s5_valid);
  end else begin : g_no_hold
    assign hold_busy = 1'b0;
    assign prio_near = 1'b0;
    assign fill_defer = s4_defer & s4_valid;
  end

endmodule
