// Distance field builder

module samoa_dist_build (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Occupancy from the fill receiver
  input  logic             occ_valid,
  input  logic [7:0]       occ_beat,
  input  logic [127:0]     occ_data,
  output logic             occ_ready,
  input  logic             occ_abort,
  input  logic             vol_start,

  // Scratch port of the voxel banks
  output logic             scr_en,
  output logic [7:0]       scr_ce,
  output logic [7:0]       scr_we,
  output logic [8*8-1:0]   scr_addr,
  output logic [8*128-1:0] scr_wdata,
  input  logic [8*128-1:0] scr_rdata,

  // Distance bank writes
  output logic [3:0]       dist_we,
  output logic [7:0]       dist_addr,
  output logic [127:0]     dist_wdata,

  output logic             vol_built
);

  localparam int HALF = 16;
  localparam logic [7:0] FAR = 8'd255;

  // Radius thresholds: r(d) is the number of them that d reaches
  localparam logic [15*8-1:0] THRESHOLDS = {
    8'd56, 8'd53, 8'd50, 8'd47, 8'd43, 8'd40, 8'd36, 8'd33,
    8'd30, 8'd26, 8'd23, 8'd20, 8'd17, 8'd13, 8'd9
  };

  typedef enum logic [2:0] {
    IDLE,
    FORWARD,
    FORWARD_DRAIN,
    BACKWARD,
    BACKWARD_DRAIN,
    PACK,
    PACK_DRAIN
  } state_t;

  // Row tag, one stage a cycle; half 0 of a row works one cycle ahead of half 1
  typedef struct packed {
    logic       valid;
    logic       prologue;
    logic       first;
    logic       window_absent;
    logic [4:0] y;
    logic [4:0] z;
    logic       window_y1;
    logic [1:0] window_pair;
  } row_tag_t;

  // Pack tag: word {Z, Y, X, p, q} of the distance banks
  typedef struct packed {
    logic       valid;
    logic [9:0] word;
  } pack_tag_t;

  // Take the smaller of two values
  function automatic logic [8:0] smaller(input logic [8:0] a, input logic [8:0] b);
    return (a < b) ? a : b;
  endfunction

  // Offer a half row to the next row: min(r(i)+3, r(i-1)+4, r(i+1)+4), with the adds ahead of the
  // minimum tree
  function automatic logic [HALF*9-1:0] offer(input logic [HALF*8-1:0] row, input logic [7:0] left,
                                              input logic [7:0] right);
    logic [HALF*9-1:0] result;
    logic [8:0] neighbour_left;
    logic [8:0] neighbour_right;
    for (int i = 0; i < HALF; i++) begin
      neighbour_left = (i == 0) ? {1'b0, left} : {1'b0, row[8*(i-1) +: 8]};
      neighbour_right = (i == HALF - 1) ? {1'b0, right} : {1'b0, row[8*(i+1) +: 8]};
      result[9*i +: 9] = smaller(smaller({1'b0, row[8*i +: 8]} + 9'd3, neighbour_left + 9'd4),
                                 neighbour_right + 9'd4);
    end
    return result;
  endfunction

  // Bias of frame cell i of a half: 3 per cell to the end of the row
  function automatic logic [8:0] bias(input int i, input logic second);
    return 9'(3 * (HALF - 1 - i)) + (second ? 9'd0 : 9'd48);
  endfunction

  // Count the thresholds that a distance reaches
  function automatic logic [3:0] radius(input logic [7:0] distance);
    logic [3:0] count;
    count = 4'd0;
    for (int k = 0; k < 15; k++) begin
      count = count + {3'b000, distance >= THRESHOLDS[8*k +: 8]};
    end
    return count;
  endfunction

  logic clk_free;
  logic clk_capture;
  logic clk_window_raw;
  logic clk_window_first;
  logic clk_window_second;
  logic clk_plane;
  logic clk_candidate;
  logic clk_run;
  logic clk_result_first;
  logic clk_result_second;

  // Sequencer
  state_t     state;
  logic       phase;
  logic       backward;
  logic [4:0] seq_y;
  logic [4:0] seq_z;
  logic       seq_prologue;
  logic [9:0] seq_word;
  logic [4:0] window_z;
  logic [4:0] window_y;
  row_tag_t   entry;
  logic       enter;
  logic       enter_pack;
  row_tag_t [6:0] stage;
  pack_tag_t [2:0] pack_stage;
  logic       pipeline_busy;
  logic       write_y1;

  // Captured macro outputs and the window of the neighbouring plane
  logic [31:0]  occupancy_entry;
  logic [31:0]  occupancy;
  logic [255:0] captured;
  logic [HALF*8-1:0] window_current;
  logic [HALF*8-1:0] window_next;
  logic [7:0]        window_corner;
  logic [255:0] window_low;
  logic [255:0] window_center;

  // Half-row stages
  logic               plane_valid;
  logic               plane_second;
  logic               plane_prologue;
  logic               plane_forward_bank;
  logic [HALF*8-1:0]  window_half;
  logic [7:0]         window_edge;
  logic [HALF*8-1:0]  window_spread;
  logic [HALF*8-1:0]  low_half;
  logic [HALF*8-1:0]  center_half;
  logic [HALF*8-1:0]  low_next;
  logic [HALF*9-1:0]  plane_next;
  logic [HALF*8-1:0]  forward_next;
  logic [HALF*9-1:0]  plane;
  logic [HALF*8-1:0]  forward_half;
  logic [HALF-1:0]    occupied;
  logic               candidate_valid;
  logic               candidate_second;
  logic [HALF*9-1:0]  candidate_next;
  logic [HALF*9-1:0]  candidate;
  logic               run_valid;
  logic [HALF*9-1:0]  run_next;
  logic [HALF*9-1:0]  run;
  logic               result_valid;
  logic               result_second;
  logic               result_first;
  logic [8:0]         carry;
  logic [HALF*8-1:0]  result_next;
  logic [HALF*8-1:0]  distance_first;
  logic [HALF*8-1:0]  distance_second;
  logic               above_second;
  logic               above_first_row;
  logic [HALF*9-1:0]  above_next;
  logic [HALF*9-1:0]  above;
  logic [127:0]       pack_next;

  // Gate the free registers and each wide register group
  samoa_clock_gate u_gate_free (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (clk_free)
  );

  samoa_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (stage[1].valid || pack_stage[1].valid),
    .test_enable (scan_en),
    .gclk        (clk_capture)
  );

  samoa_clock_gate u_gate_window_raw (
    .clk         (clk),
    .enable      (stage[1].valid || stage[2].valid),
    .test_enable (scan_en),
    .gclk        (clk_window_raw)
  );

  samoa_clock_gate u_gate_window_first (
    .clk         (clk),
    .enable      (stage[2].valid),
    .test_enable (scan_en),
    .gclk        (clk_window_first)
  );

  samoa_clock_gate u_gate_window_second (
    .clk         (clk),
    .enable      (stage[3].valid),
    .test_enable (scan_en),
    .gclk        (clk_window_second)
  );

  samoa_clock_gate u_gate_plane (
    .clk         (clk),
    .enable      (plane_valid && !plane_prologue),
    .test_enable (scan_en),
    .gclk        (clk_plane)
  );

  samoa_clock_gate u_gate_candidate (
    .clk         (clk),
    .enable      (candidate_valid),
    .test_enable (scan_en),
    .gclk        (clk_candidate)
  );

  samoa_clock_gate u_gate_run (
    .clk         (clk),
    .enable      (run_valid),
    .test_enable (scan_en),
    .gclk        (clk_run)
  );

  samoa_clock_gate u_gate_result_first (
    .clk         (clk),
    .enable      ((result_valid && !result_second) || pack_stage[2].valid),
    .test_enable (scan_en),
    .gclk        (clk_result_first)
  );

  samoa_clock_gate u_gate_result_second (
    .clk         (clk),
    .enable      (result_valid && result_second),
    .test_enable (scan_en),
    .gclk        (clk_result_second)
  );

  // Consume an occupancy beat when its last row reaches E0
  assign occ_ready = stage[0].valid && !stage[0].prologue && !backward && (stage[0].y[1:0] == 2'd3);

  // Choose the next row or prologue slot; rows enter only when phase is 0
  always_comb begin
    enter = !phase && (((state == FORWARD) && (seq_prologue || occ_valid)) || (state == BACKWARD));
    window_z = backward ? seq_z + 5'd1 : seq_z - 5'd1;
    entry = '0;
    entry.valid = enter;
    entry.prologue = seq_prologue;
    entry.y = seq_y;
    entry.z = seq_z;
    if (backward) begin
      entry.first = (seq_y == 5'd31);
      window_y = seq_prologue ? 5'd31 : seq_y - 5'd1;
      entry.window_absent = (seq_z == 5'd31) || (!seq_prologue && (seq_y == 5'd0));
    end else begin
      entry.first = (seq_y == 5'd0);
      window_y = seq_prologue ? 5'd0 : seq_y + 5'd1;
      entry.window_absent = (seq_z == 5'd0) || (!seq_prologue && (seq_y == 5'd31));
    end
    entry.window_y1 = window_y[1];
    entry.window_pair = window_z[1:0];
  end

  assign enter_pack = (state == PACK);

  assign pipeline_busy = stage[0].valid || stage[1].valid || stage[2].valid || stage[3].valid
                      || stage[4].valid || stage[5].valid || stage[6].valid || (scr_ce != 8'h00)
                      || pack_stage[0].valid || pack_stage[1].valid || pack_stage[2].valid
                      || (dist_we != 4'h0);

  // Step the build through the forward sweep, the backward sweep and the pack
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      state <= IDLE;
      phase <= 1'b0;
      backward <= 1'b0;
      seq_y <= '0;
      seq_z <= '0;
      seq_prologue <= 1'b0;
      seq_word <= '0;
      scr_en <= 1'b0;
      vol_built <= 1'b0;
    end else begin
      phase <= !phase;
      if (vol_start) begin
        vol_built <= 1'b0;
      end
      if (occ_abort) begin
        state <= IDLE;
        scr_en <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (occ_valid && (occ_beat == 8'h00)) begin
              state <= FORWARD;
              vol_built <= 1'b0;
              backward <= 1'b0;
              seq_y <= '0;
              seq_z <= '0;
              seq_prologue <= 1'b1;
              scr_en <= 1'b1;
            end
          end
          FORWARD: begin
            if (enter && seq_prologue) begin
              seq_prologue <= 1'b0;
            end else if (enter) begin
              seq_y <= seq_y + 5'd1;
              if (seq_y == 5'd31) begin
                seq_z <= seq_z + 5'd1;
                seq_prologue <= 1'b1;
                if (seq_z == 5'd31) begin
                  state <= FORWARD_DRAIN;
                end
              end
            end
          end
          FORWARD_DRAIN: begin
            if (!pipeline_busy) begin
              state <= BACKWARD;
              backward <= 1'b1;
              seq_y <= 5'd31;
              seq_z <= 5'd31;
              seq_prologue <= 1'b1;
            end
          end
          BACKWARD: begin
            if (enter && seq_prologue) begin
              seq_prologue <= 1'b0;
            end else if (enter) begin
              seq_y <= seq_y - 5'd1;
              if (seq_y == 5'd0) begin
                seq_z <= seq_z - 5'd1;
                seq_prologue <= 1'b1;
                if (seq_z == 5'd0) begin
                  state <= BACKWARD_DRAIN;
                end
              end
            end
          end
          BACKWARD_DRAIN: begin
            if (!pipeline_busy) begin
              state <= PACK;
              seq_word <= '0;
            end
          end
          PACK: begin
            seq_word <= seq_word + 10'd1;
            if (seq_word == 10'd1023) begin
              state <= PACK_DRAIN;
            end
          end
          PACK_DRAIN: begin
            if (!pipeline_busy) begin
              state <= IDLE;
              scr_en <= 1'b0;
              vol_built <= 1'b1;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // Advance the row and pack tags
  always_ff @(posedge clk_free) begin
    if (!rst_n || occ_abort) begin
      for (int k = 0; k < 7; k++) begin
        stage[k] <= '0;
      end
      for (int k = 0; k < 3; k++) begin
        pack_stage[k] <= '0;
      end
    end else begin
      stage[0] <= entry;
      for (int k = 1; k < 7; k++) begin
        stage[k] <= stage[k-1];
      end
      pack_stage[0].valid <= enter_pack;
      pack_stage[0].word <= seq_word;
      pack_stage[1] <= pack_stage[0];
      pack_stage[2] <= pack_stage[1];
    end
  end

  // Drive the scratch port from registers: reads at entry (odd cycles), writes after E5 (even cycles).
  // Row y of plane z sits in bank pair z[1:0] at address {z[4:2], y}, and bank s of the pair holds
  // frame half s^y[1], so that the pack finds the eight rows of a distance word in eight banks.
  always_ff @(posedge clk_free) begin
    if (!rst_n || occ_abort) begin
      scr_ce <= '0;
      scr_we <= '0;
      scr_addr <= '0;
      write_y1 <= 1'b0;
    end else begin
      scr_ce <= '0;
      scr_we <= '0;
      // Select each bank pair by a compare rather than an indexed part-select, which some tools read differently once synthesized
      for (int pair = 0; pair < 4; pair++) begin
        if (enter && !entry.window_absent && (window_z[1:0] == 2'(pair))) begin
          scr_ce[2*pair +: 2] <= 2'b11;
          scr_addr[16*pair +: 16] <= {2{window_z[4:2], window_y}};
        end
        if (enter && backward && !seq_prologue && (seq_z[1:0] == 2'(pair))) begin
          scr_ce[2*pair +: 2] <= 2'b11;
          scr_addr[16*pair +: 16] <= {2{seq_z[4:2], seq_y}};
        end
        if (stage[6].valid && !stage[6].prologue && (stage[6].z[1:0] == 2'(pair))) begin
          scr_ce[2*pair +: 2] <= 2'b11;
          scr_we[2*pair +: 2] <= 2'b11;
          scr_addr[16*pair +: 16] <= {2{stage[6].z[4:2], stage[6].y}};
        end
      end
      if (stage[6].valid && !stage[6].prologue) begin
        write_y1 <= stage[6].y[1];
      end
      if (enter_pack) begin
        scr_ce <= 8'hff;
        for (int bank = 0; bank < 8; bank++) begin
          // bank {k, s} holds row y = {Y, s^X1^1, q^k0} of plane {Z, k}
          scr_addr[8*bank +: 8] <= {seq_word[9:4],
                                    seq_word[3] ^ (bank % 2 == 0),
                                    seq_word[0] ^ ((bank / 2) % 2 == 1)};
        end
      end
    end
  end

  // Write bank s of the pair with frame half s^y1
  for (genvar pair = 0; pair < 4; pair++) begin : g_write_data
    assign scr_wdata[256*pair +: 128] = write_y1 ? distance_second : distance_first;
    assign scr_wdata[256*pair + 128 +: 128] = write_y1 ? distance_first : distance_second;
  end

  // Take the occupancy row of the beat at E0
  always_ff @(posedge clk_free) begin
    occupancy_entry <= occ_data[32*stage[0].y[1:0] +: 32];
  end

  // Capture the macro outputs at E1: both banks of a pair, or four cells a bank for the pack
  always_ff @(posedge clk_capture) begin
    logic odd;
    if (pack_stage[1].valid) begin
      for (int bank = 0; bank < 8; bank++) begin
        odd = pack_stage[1].word[1] ^ ((bank / 2) % 2 == 1);
        for (int m = 0; m < 4; m++) begin
          // slot 15 - (8*X0 + 2*m + (p^k0)) in the backward frame
          captured[32*bank + 8*m +: 8] <= scr_rdata[128*bank + 8*(15 - 8*int'(pack_stage[1].word[2]) - 2*m
                                          - int'(odd)) +: 8];
        end
      end
    end else begin
      captured <= scr_rdata[256*stage[1].z[1:0] +: 256];
    end
    occupancy <= occupancy_entry;
  end

  // Capture the window row in frame order at E1, then move half 1 forward after E2 of half 0,
  // so that E2 reads its half straight from a register. An absent row was not read: take it as far.
  always_ff @(posedge clk_window_raw) begin
    if (stage[1].valid) begin
      if (stage[1].window_absent) begin
        window_current <= {HALF{FAR}};
        window_next <= {HALF{FAR}};
      end else begin
        window_current <= scr_rdata[256*stage[1].window_pair + 128*stage[1].window_y1 +: 128];
        window_next <= scr_rdata[256*stage[1].window_pair + 128*(!stage[1].window_y1) +: 128];
      end
    end else begin
      window_current <= window_next;
      window_corner <= window_current[8*(HALF-1) +: 8];
    end
  end

  // Pick the half at E2: half 0 of a row from stage 2, half 1 from stage 3
  assign plane_valid = stage[2].valid || stage[3].valid;

  // Decode the E2 selects a cycle early, so that the wide half multiplexers see register outputs
  always_ff @(posedge clk_free) begin
    if (stage[1].valid) begin
      plane_second <= 1'b0;
      plane_prologue <= stage[1].prologue;
      plane_forward_bank <= !stage[1].y[1];
    end else begin
      plane_second <= 1'b1;
      plane_prologue <= stage[2].prologue;
      plane_forward_bank <= stage[2].y[1];
    end
  end

  // Take the edge cell from the other half
  assign window_half = window_current;
  assign window_edge = plane_second ? window_corner : window_next[7:0];

  // Form the spread row, the plane term min(W(y), W(y-1)+1, W(y+1)+1) and the next low row
  // as two-level minimum trees, because E2 also carries the half select
  assign low_half = plane_second ? window_low[128 +: 128] : window_low[127:0];
  assign center_half = plane_second ? window_center[128 +: 128] : window_center[127:0];

  always_comb begin
    logic [8:0] here;
    logic [8:0] left;
    logic [8:0] right;
    for (int i = 0; i < HALF; i++) begin
      here = {1'b0, window_half[8*i +: 8]};
      if (i == 0) begin
        left = plane_second ? {1'b0, window_edge} : {1'b0, FAR};
      end else begin
        left = {1'b0, window_half[8*(i-1) +: 8]};
      end
      if (i == HALF - 1) begin
        right = plane_second ? {1'b0, FAR} : {1'b0, window_edge};
      end else begin
        right = {1'b0, window_half[8*(i+1) +: 8]};
      end
      window_spread[8*i +: 8] = 8'(smaller(smaller(here, left + 9'd1), right + 9'd1));
      plane_next[9*i +: 9] = smaller(smaller({1'b0, low_half[8*i +: 8]}, here + 9'd1),
                                     smaller(left + 9'd2, right + 9'd2));
      low_next[8*i +: 8] = 8'(smaller(smaller({1'b0, center_half[8*i +: 8]} + 9'd1, here),
                                      smaller(left + 9'd1, right + 9'd1)));
    end
    if (plane_prologue) begin
      low_next = window_spread;
    end
  end

  always_ff @(posedge clk_window_first) begin
    window_low[127:0] <= low_next;
    window_center[127:0] <= window_spread;
  end

  always_ff @(posedge clk_window_second) begin
    window_low[128 +: 128] <= low_next;
    window_center[128 +: 128] <= window_spread;
  end

  // Take the forward values in the backward frame: other half, reversed
  always_comb begin
    for (int i = 0; i < HALF; i++) begin
      forward_next[8*i +: 8] = captured[128*plane_forward_bank + 8*(HALF - 1 - i) +: 8];
    end
  end

  always_ff @(posedge clk_plane) begin
    plane <= plane_next;
    forward_half <= forward_next;
    occupied <= occupancy[16*plane_second +: 16];
  end

  // Form the biased candidates at E3 and take the first level of the running minimum
  assign candidate_valid = (stage[3].valid && !stage[3].prologue) || (stage[4].valid && !stage[4].prologue);
  assign candidate_second = !(stage[3].valid && !stage[3].prologue);

  always_comb begin
    logic [8:0] value [HALF];
    for (int i = 0; i < HALF; i++) begin
      if (backward) begin
        value[i] = smaller({1'b0, forward_half[8*i +: 8]} + bias(i, candidate_second),
                           plane[9*i +: 9] + 9'd3 + bias(i, candidate_second));
      end else begin
        value[i] = occupied[i] ? bias(i, candidate_second) : plane[9*i +: 9] + 9'd3 + bias(i, candidate_second);
      end
    end
    for (int i = 0; i < HALF; i++) begin
      candidate_next[9*i +: 9] = (i == 0) ? value[i] : smaller(value[i], value[i-1]);
    end
  end

  always_ff @(posedge clk_candidate) begin
    candidate <= candidate_next;
  end

  // Continue the running minimum at E4: levels 2, 4 and 8 within the half
  assign run_valid = (stage[4].valid && !stage[4].prologue) || (stage[5].valid && !stage[5].prologue);

  always_comb begin
    logic [8:0] level [4][HALF];
    for (int i = 0; i < HALF; i++) begin
      level[0][i] = candidate[9*i +: 9];
    end
    for (int j = 0; j < 3; j++) begin
      for (int i = 0; i < HALF; i++) begin
        level[j+1][i] = (i >= (2 << j)) ? smaller(level[j][i], level[j][i - (2 << j)]) : level[j][i];
      end
    end
    for (int i = 0; i < HALF; i++) begin
      run_next[9*i +: 9] = level[3][i];
    end
  end

  // Offer the previous row of the plane one cycle early: spread plus 3. Cell 15 of half 0 still
  // lacks cell 16, which the previous row finishes in this same cycle, so E5 adds it.
  assign above_second = !(stage[4].valid && !stage[4].prologue);
  assign above_first_row = above_second ? stage[5].first : stage[4].first;

  always_comb begin
    if (above_first_row) begin
      above_next = {HALF{9'(FAR)}};
    end else if (above_second) begin
      above_next = offer(distance_second, distance_first[8*(HALF-1) +: 8], FAR);
    end else begin
      above_next = offer(distance_first, FAR, FAR);
    end
  end

  always_ff @(posedge clk_run) begin
    run <= run_next;
    above <= above_next;
  end

  // Finish at E5: carry from half 0, remove the bias, and meet the previous row of the plane.
  // The previous row joins after the running minimum, not before it: that row is already closed
  // along x, and its offer to this row stays closed, so the minimum need not run over it again.
  assign result_valid = (stage[5].valid && !stage[5].prologue) || (stage[6].valid && !stage[6].prologue);
  assign result_second = !(stage[5].valid && !stage[5].prologue);
  assign result_first = result_second ? stage[6].first : stage[5].first;

  always_ff @(posedge clk_free) begin
    if (result_valid && !result_second) begin
      carry <= run[9*(HALF-1) +: 9];
    end
  end

  // Compare the biased run and carry with the biased offer, in parallel with the bias removal, so that
  // no compare waits for a subtraction. Every candidate stays below 354 and at or above its bias, so
  // the biased compares give the same minimum as the unbiased ones.
  always_comb begin
    logic [8:0] offered;
    logic [7:0] ceiling;
    logic [8:0] threshold;
    logic       run_below;
    logic       carry_below;
    logic       carry_lower;
    logic [8:0] lowest;
    for (int i = 0; i < HALF; i++) begin
      offered = above[9*i +: 9];
      if ((i == HALF - 1) && !result_second && !result_first) begin
        offered = smaller(offered, {1'b0, distance_second[7:0]} + 9'd4);
      end
      ceiling = offered[8] ? FAR : offered[7:0];
      threshold = {1'b0, ceiling} + bias(i, result_second);
      run_below = run[9*i +: 9] < threshold;
      carry_below = result_second && (carry < threshold);
      carry_lower = result_second && (carry < run[9*i +: 9]);
      lowest = (carry_lower ? carry : run[9*i +: 9]) - bias(i, result_second);
      result_next[8*i +: 8] = (run_below || carry_below) ? lowest[7:0] : ceiling;
    end
  end

  // Keep the row in frame order; the first half also holds the packed distance word
  always_ff @(posedge clk_result_first) begin
    distance_first <= pack_stage[2].valid ? pack_next : result_next;
  end

  always_ff @(posedge clk_result_second) begin
    distance_second <= result_next;
  end

  // Pack one distance word at K2: bank {k, s} gives nibbles {k, s^X1^1, m}
  always_comb begin
    logic [3:0] cell_radius [32];
    logic       swap;
    for (int index = 0; index < 32; index++) begin
      cell_radius[index] = radius(captured[8*index +: 8]);
    end
    swap = !pack_stage[2].word[3];
    for (int k = 0; k < 4; k++) begin
      for (int half = 0; half < 2; half++) begin
        for (int m = 0; m < 4; m++) begin
          pack_next[4*(8*k + 4*half + m) +: 4] = cell_radius[4*(2*k + (half ^ int'(swap))) + m];
        end
      end
    end
  end

  assign dist_wdata = distance_first;

  always_ff @(posedge clk_free) begin
    if (!rst_n || occ_abort) begin
      dist_we <= '0;
      dist_addr <= '0;
    end else begin
      dist_we <= pack_stage[2].valid ? 4'(1 << pack_stage[2].word[1:0]) : 4'h0;
      dist_addr <= pack_stage[2].word[9:2];
    end
  end

endmodule
