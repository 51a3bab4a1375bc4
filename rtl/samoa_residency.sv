// Brick residency table

module samoa_residency (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         lk_valid,
  input  logic         lk_pass,
  input  logic [3:0]   lk_id,
  input  logic [3:0]   lk_active,
  input  logic [191:0] lk_allow,
  input  logic         lk_woke,
  input  logic [5:0]   lk_wait_slot,
  output logic [3:0]   lk_hit,
  output logic         lk_can_wait,
  output logic         lk_oldest,
  input  logic         pk_write,
  output logic [5:0]   rec_slot,
  output logic         rec_woken,
  input  logic         new_take,
  input  logic [3:0]   new_id,
  input  logic         exit_valid,
  input  logic [3:0]   exit_id,
  input  logic         ids_busy,
  output logic         wake_fill,
  output logic [5:0]   wake_fill_slot,
  output logic         wake_zero,
  output logic [5:0]   wake_zero_slot,
  input  logic [3:0]   wake_fill_count,
  input  logic [3:0]   wake_zero_count,
  input  logic         fill_done,
  input  logic [5:0]   fill_done_slot,
  input  logic         vol_start,
  output logic [63:0]  res_pending,
  output logic [383:0] res_tag,
  output logic         loop_idle,
  output logic         rq_valid,
  output logic [11:0]  rq_brick,
  input  logic         rq_ready,
  output logic         ev_miss
);

  // Find the lowest set bit as a tree of pair selects, so that the depth grows with log2 of the width
  function automatic logic [5:0] lowest(input logic [63:0] vector);
    logic [63:0] found;
    logic [5:0]  index [64];
    for (int n = 0; n < 64; n++) begin
      found[n] = vector[n];
      index[n] = 6'd0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int n = 0; n < (32 >> level); n++) begin
        index[n] = found[2*n] ? index[2*n] : (index[2*n + 1] | (6'(found[2*n + 1]) << level));
        found[n] = found[2*n] | found[2*n + 1];
      end
    end
    return index[0];
  endfunction

  logic clk_free;

  samoa_clock_gate u_gate_free (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (clk_free)
  );

  // Slot table
  logic [63:0]  slot_valid;
  logic [63:0]  slot_pending;
  logic [383:0] slot_tag;
  logic [255:0] slot_count;
  logic [63:0]  slot_pin;
  logic [63:0]  slot_claim;
  logic [3:0]   pin_owner;
  logic [63:0]  slot_request;

  // Entry order
  logic [15:0]  live;
  logic [119:0] order;
  logic [15:0]  oldest;

  // Park record and wake events
  logic [63:0]  record_pending;
  logic [63:0]  record_held;
  logic         fill_last;
  logic [5:0]   fill_last_slot;
  logic         zero_event;
  logic [5:0]   zero_slot;

  // Wake counts of the last cycle and the last decrement, applied one cycle late
  logic [3:0]   fill_added;
  logic [3:0]   zero_added;
  logic [5:0]   zero_added_slot;
  logic         zero_check;
  logic [5:0]   zero_check_slot;

  // Per lane and slot lookup
  logic [255:0] need;
  logic [255:0] match;
  logic [255:0] miss;
  logic [63:0]  miss_any;
  logic [383:0] miss_tag;

  // Compare every slot with what each lane needs there
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int s = 0; s < 64; s++) begin
        logic [3:0] allow_x;
        logic [3:0] allow_y;
        logic [3:0] allow_z;
        logic [5:0] tag;
        allow_x = lk_allow[48*i + 4*(s % 4) +: 4];
        allow_y = lk_allow[48*i + 16 + 4*((s / 4) % 4) +: 4];
        allow_z = lk_allow[48*i + 32 + 4*(s / 16) +: 4];
        tag = slot_tag[6*s +: 6];
        need[64*i + s] = (|allow_x) & (|allow_y) & (|allow_z);
        match[64*i + s] = slot_valid[s] & allow_x[tag[1:0]] & allow_y[tag[3:2]] & allow_z[tag[5:4]];
        miss[64*i + s] = lk_valid & lk_active[i] & need[64*i + s] & ~match[64*i + s];
      end
      lk_hit[i] = ~(|miss[64*i +: 64]);
    end
  end

  // Encode the tag that each lane needs at each slot coordinate
  logic [95:0] lane_tag;

  always_comb begin
    for (int g = 0; g < 48; g++) begin
      logic [3:1] allow;
      allow = lk_allow[4*g + 1 +: 3];
      lane_tag[2*g +: 2] = {allow[3] | allow[2], allow[3] | allow[1]};
    end
  end

  // Take the tag of the lowest lane that misses each slot
  always_comb begin
    for (int s = 0; s < 64; s++) begin
      logic [3:0] first;
      first[0] = miss[s];
      first[1] = miss[64 + s] & ~miss[s];
      first[2] = miss[128 + s] & ~miss[64 + s] & ~miss[s];
      first[3] = miss[192 + s] & ~miss[128 + s] & ~miss[64 + s] & ~miss[s];
      miss_tag[6*s +: 6] = 6'd0;
      for (int i = 0; i < 4; i++) begin
        miss_tag[6*s +: 6] = miss_tag[6*s +: 6] | ({6{first[i]}} & {lane_tag[24*i + 16 + 2*(s / 16) +: 2],
                                                                  lane_tag[24*i + 8 + 2*((s / 4) % 4) +: 2],
                                                                  lane_tag[24*i + 2*(s % 4) +: 2]});
      end
      miss_any[s] = |first;
    end
  end

  // Find the oldest packet's lowest active lane
  logic [1:0]  low_lane;
  logic        is_oldest;
  logic [63:0] low_need;
  logic [63:0] low_match;
  logic [63:0] own_pin;

  always_comb begin
    low_lane = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (lk_active[i]) begin
        low_lane = 2'(i);
      end
    end
  end

  assign is_oldest = oldest[lk_id];
  assign lk_oldest = is_oldest;
  assign low_need = need[64*low_lane +: 64];
  assign low_match = match[64*low_lane +: 64] & low_need;
  assign own_pin = {64{lk_valid & is_oldest & (|lk_active)}} & low_match;

  // Add the last cycle's wake counts to the stored counts
  logic [255:0] count_settled;

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      logic [3:0] fill_part;
      logic [3:0] zero_part;
      fill_part = (fill_last_slot == 6'(s)) ? fill_added : 4'd0;
      zero_part = (zero_added_slot == 6'(s)) ? zero_added : 4'd0;
      count_settled[4*s +: 4] = slot_count[4*s +: 4] + fill_part + zero_part;
    end
  end

  // Decode the slot of the last fill
  logic [63:0] fill_last_hot;
  logic [63:0] fill_last_below;

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      fill_last_hot[s] = fill_last_slot == 6'(s);
      fill_last_below[s] = 6'(s) < fill_last_slot;
    end
  end

  // Decide which misses replace their slot
  logic [63:0] others_zero;
  logic [63:0] late_block;
  logic [63:0] replace;
  logic [63:0] wait_slot_hit;

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      logic [3:0] count;
      count = count_settled[4*s +: 4];
      wait_slot_hit[s] = lk_woke & (lk_wait_slot == 6'(s));
      others_zero[s] = (count == 4'd0) | ((count == 4'd1) & wait_slot_hit[s]);
      late_block[s] = rec_woken & fill_last_hot[s];
      replace[s] = miss_any[s] & ((~slot_valid[s] & ~slot_pending[s])
                 | (slot_valid[s] & (~slot_pin[s] | is_oldest) & ~own_pin[s] & others_zero[s] & ~late_block[s]));
    end
  end

  // Park on any missed slot except the oldest packet's own pins and the valid slots that its lowest lane misses,
  // because only its next pass releases or replaces them
  logic [63:0] own_keep;

  assign own_keep = slot_valid & {64{is_oldest}} & (slot_pin | own_pin | miss[64*low_lane +: 64]);
  assign lk_can_wait = |(miss_any & ~own_keep);

  // Choose the park record of the packet that parks now
  logic [63:0] record_vector;

  assign record_vector = (|record_pending) ? record_pending : record_held;
  assign rec_slot = lowest(record_vector);

  // A fill that ended as the packet decided to park wakes it as it parks. Test the filled slot's bit and
  // the bits below it directly, so that the wake does not wait for the encoded record slot.
  assign rec_woken = pk_write & fill_last & (|(record_pending & fill_last_hot)) & ~(|(record_pending & fill_last_below));

  // Decode the slot of the queued wake
  logic [63:0] zero_hot;

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      zero_hot[s] = zero_slot == 6'(s);
    end
  end

  // Pass wake events to the park entries, held slots only while valid. A release wake is dropped when its slot
  // is replaced in the same cycle, because its count would land on a pending slot. The slot's fill wakes the entries.
  assign wake_fill = fill_done;
  assign wake_fill_slot = fill_done_slot;
  assign wake_zero = zero_event & (|(zero_hot & slot_valid & ~replace));
  assign wake_zero_slot = zero_slot;

  // Count woken waiters. The wake counts of this cycle are registered and added in the next one,
  // so that the park compare and the count adders do not share a cycle.
  logic [255:0] count_next;
  logic [63:0]  count_zero;

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      logic [3:0] adjust;
      logic       decrement;
      decrement = lk_pass & wait_slot_hit[s];
      adjust = (decrement & ~late_block[s]) ? 4'hf : {3'd0, late_block[s] & ~decrement};
      count_next[4*s +: 4] = count_settled[4*s +: 4] + adjust;
    end
  end

  // Test the count of the last decremented slot once its wake counts have been added
  always_comb begin
    for (int s = 0; s < 64; s++) begin
      count_zero[s] = zero_check & (zero_check_slot == 6'(s)) & (count_settled[4*s +: 4] == 4'd0);
    end
  end

  // Pin every slot that the oldest packet's lowest lane needs, whatever it holds, until that packet passes again
  logic [63:0] pin_next;

  always_comb begin
    pin_next = slot_pin;
    if (lk_pass && is_oldest) begin
      pin_next = {64{lk_valid & (|lk_active)}} & low_need;
    end else if (!oldest[pin_owner]) begin
      pin_next = 64'd0;
    end
  end

  // Claim every valid slot that the oldest packet's lowest lane misses and could not replace in this pass. A
  // claimed slot queues no release wake, so its woken-waiter count drains and the next pass replaces it.
  logic [63:0] claim_next;

  always_comb begin
    claim_next = slot_claim & ~replace;
    if (lk_pass && is_oldest) begin
      claim_next = {64{lk_valid}} & miss[64*low_lane +: 64] & slot_valid & ~replace;
    end else if (!oldest[pin_owner]) begin
      claim_next = 64'd0;
    end
  end

  // Release the pins when their owner is no longer the oldest packet
  always_ff @(posedge clk_free) begin
    if (lk_pass && is_oldest) begin
      pin_owner <= lk_id;
    end
  end

  // Queue a wake for every held slot whose count returned to zero or whose pin was released
  logic [63:0] wake_pending;
  logic [63:0] wake_ready;
  logic [5:0]  wake_pick;

  assign wake_ready = wake_pending & ~slot_claim;
  assign wake_pick = lowest(wake_ready);

  // Pick the lowest request flag
  logic [5:0]  request_slot;
  logic        request_load;
  logic [5:0]  request_tag;

  assign request_slot = lowest(slot_request);

  assign request_load = (|slot_request) & (~rq_valid | rq_ready);
  assign request_tag = slot_tag[6*request_slot +: 6];

  // Update the slot table
  always_ff @(posedge clk_free) begin
    if (!rst_n || vol_start) begin
      slot_valid <= 64'd0;
      slot_pending <= 64'd0;
      slot_count <= 256'd0;
      slot_pin <= 64'd0;
      slot_claim <= 64'd0;
      slot_request <= 64'd0;
      zero_event <= 1'b0;
      wake_pending <= 64'd0;
      fill_last <= 1'b0;
      fill_added <= 4'd0;
      zero_added <= 4'd0;
      zero_check <= 1'b0;
    end else begin
      for (int s = 0; s < 64; s++) begin
        if (replace[s]) begin
          slot_valid[s] <= 1'b0;
          slot_pending[s] <= 1'b1;
          slot_request[s] <= 1'b1;
        end else begin
          if (fill_done && fill_done_slot == 6'(s)) begin
            slot_valid[s] <= 1'b1;
            slot_pending[s] <= 1'b0;
          end
          if (request_load && request_slot == 6'(s)) begin
            slot_request[s] <= 1'b0;
          end
        end
      end
      slot_count <= count_next;
      slot_pin <= pin_next;
      slot_claim <= claim_next;
      wake_pending <= (wake_pending & ~({63'd0, |wake_ready} << wake_pick)) | count_zero | (slot_pin & ~pin_next);
      zero_event <= |wake_ready;
      fill_last <= fill_done;
      fill_added <= {4{fill_done}} & wake_fill_count;
      zero_added <= {4{wake_zero}} & wake_zero_count;
      zero_check <= lk_pass & lk_woke;
    end
  end

  always_ff @(posedge clk_free) begin
    for (int s = 0; s < 64; s++) begin
      if (replace[s]) begin
        slot_tag[6*s +: 6] <= miss_tag[6*s +: 6];
      end
    end
    zero_slot <= wake_pick;
    zero_added_slot <= zero_slot;
    zero_check_slot <= lk_wait_slot;
    fill_last_slot <= fill_done_slot;
    record_pending <= miss_any & (slot_pending | replace);
    record_held <= miss_any & slot_valid & ~replace & ~own_keep;
  end

  // Send requests
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      rq_valid <= 1'b0;
      ev_miss <= 1'b0;
    end else begin
      rq_valid <= request_load | (rq_valid & ~rq_ready);
      ev_miss <= request_load;
    end
  end

  always_ff @(posedge clk_free) begin
    if (request_load) begin
      rq_brick <= {request_tag[5:4], request_slot[5:4], request_tag[3:2], request_slot[3:2], request_tag[1:0], request_slot[1:0]};
    end
  end

  // Track entry order
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      live <= 16'd0;
    end else begin
      for (int k = 0; k < 16; k++) begin
        if (new_take && new_id == 4'(k)) begin
          live[k] <= 1'b1;
        end else if (exit_valid && exit_id == 4'(k)) begin
          live[k] <= 1'b0;
        end
      end
    end
  end

  // Keep one order bit for each pair of IDs, set when the lower ID entered first
  function automatic int pair(input int first, input int second);
    return 15*first - (first*(first - 1))/2 + second - first - 1;
  endfunction

  always_ff @(posedge clk_free) begin
    for (int k = 0; k < 16; k++) begin
      if (new_take && new_id == 4'(k)) begin
        for (int j = 0; j < 16; j++) begin
          if (j < k) begin
            order[pair(j, k)] <= 1'b1;
          end
          if (j > k) begin
            order[pair(k, j)] <= 1'b0;
          end
        end
      end
    end
  end

  // Find the oldest live packet
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      oldest <= 16'd0;
    end else begin
      for (int k = 0; k < 16; k++) begin
        logic beaten;
        beaten = 1'b0;
        for (int j = 0; j < 16; j++) begin
          if (j < k) begin
            beaten = beaten | (live[j] & order[pair(j, k)]);
          end
          if (j > k) begin
            beaten = beaten | (live[j] & ~order[pair(k, j)]);
          end
        end
        oldest[k] <= live[k] & ~beaten;
      end
    end
  end

  assign res_pending = slot_pending;
  assign res_tag = slot_tag;
  assign loop_idle = ~ids_busy & ~(|slot_pending);

endmodule
