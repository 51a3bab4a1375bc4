// Ray packet input

module samoa_ray_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ray_valid,
  input  logic [447:0] ray_data,
  output logic         ray_ready,
  input  logic         vol_built,
  input  logic         occ_offered,
  input  logic [11:0]  cfg_step_limit,
  output logic         new_valid,
  output logic [3:0]   new_id,
  output logic [3:0]   new_mask,
  output logic [239:0] new_entry,
  output logic [191:0] new_step,
  input  logic         new_take,
  output logic         init_valid,
  output logic [3:0]   init_id,
  output logic [15:0]  init_pixaddr,
  input  logic         pix_sent,
  input  logic [3:0]   pix_sent_id,
  output logic         ids_busy,
  output logic         ev_packet
);

  logic         clk_free;
  logic         clk_input;
  logic         clk_handoff;
  logic         in_valid;
  logic [447:0] in_data;
  logic [15:0]  id_used;
  logic [15:0]  id_free;
  logic [15:0]  id_free_next;
  logic [15:0]  id_used_next;
  logic [15:0]  id_alloc;
  logic [15:0]  id_release;
  logic [3:0]   alloc_id;
  logic         move;
  logic         in_after;
  logic         new_after;
  logic         free_one;
  logic         free_two;
  logic [3:0]   lane_mask;

  samoa_clock_gate u_gate_free (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (clk_free)
  );

  // The port register loads whenever ray_ready is high, so its enable is a register
  samoa_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (ray_ready),
    .test_enable (scan_en),
    .gclk        (clk_input)
  );

  samoa_clock_gate u_gate_handoff (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gclk        (clk_handoff)
  );

  // Pick the lowest free ID
  assign id_free = ~id_used;

  always_comb begin
    alloc_id = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (id_free[i]) begin
        alloc_id = 4'(i);
      end
    end
  end

  // Move the port register into the handoff register
  assign move = in_valid & (~new_valid | new_take) & (|id_free);
  assign id_alloc = move ? (16'd1 << alloc_id) : 16'd0;
  assign id_release = pix_sent ? (16'd1 << pix_sent_id) : 16'd0;
  assign id_used_next = (id_used | id_alloc) & ~id_release;
  assign id_free_next = ~id_used_next;

  // Count free IDs up to two
  always_comb begin
    free_one = 1'b0;
    free_two = 1'b0;
    for (int i = 0; i < 16; i++) begin
      free_two = free_two | (free_one & id_free_next[i]);
      free_one = free_one | id_free_next[i];
    end
  end

  // Raise ray_ready only when a packet arriving now and one arriving next can both be held
  assign in_after = ray_ready | (in_valid & ~move);
  assign new_after = move | (new_valid & ~new_take);

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      ray_ready <= 1'b0;
      in_valid <= 1'b0;
      new_valid <= 1'b0;
      id_used <= 16'd0;
      init_valid <= 1'b0;
      ev_packet <= 1'b0;
    end else begin
      ray_ready <= vol_built & ~occ_offered & (in_after ? (~new_after & free_two) : free_one);
      in_valid <= ray_ready ? ray_valid : (in_valid & ~move);
      new_valid <= new_after;
      id_used <= id_used_next;
      init_valid <= move;
      ev_packet <= move;
    end
  end

  // Capture the port
  always_ff @(posedge clk_input) begin
    in_data <= ray_data;
  end

  // Mark lanes with a ray
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_mask[i] = (|in_data[108*i+60 +: 48]) & (|cfg_step_limit);
    end
  end

  // Unpack into the handoff register
  always_ff @(posedge clk_handoff) begin
    new_id <= alloc_id;
    new_mask <= lane_mask;
    init_id <= alloc_id;
    init_pixaddr <= in_data[447:432];
    for (int i = 0; i < 4; i++) begin
      new_entry[60*i +: 60] <= in_data[108*i +: 60];
      new_step[48*i +: 48] <= in_data[108*i+60 +: 48];
    end
  end

  assign ids_busy = in_valid | new_valid | (|id_used);

endmodule
