// Park buffer

module samoa_park (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         wk_valid,
  output logic [511:0] wk_packet,
  output logic [5:0]   wk_slot,
  input  logic         wk_take,
  output logic         pk_room,
  input  logic         pk_park,
  input  logic         pk_write,
  input  logic [511:0] pk_packet,
  input  logic [5:0]   rec_slot,
  input  logic         rec_woken,
  input  logic         wake_fill,
  input  logic [5:0]   wake_fill_slot,
  input  logic         wake_zero,
  input  logic [5:0]   wake_zero_slot,
  output logic [3:0]   wake_fill_count,
  output logic [3:0]   wake_zero_count
);

  logic clk_free;

  samoa_clock_gate u_gate_free (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (clk_free)
  );

  // Entry state
  logic [7:0]  reserved;
  logic [7:0]  parked;
  logic [7:0]  woken;
  logic [7:0]  target;
  logic [7:0]  wake_select;
  logic [5:0]  entry_slot [8];
  logic [511:0] entry_read [8];

  // Find the lowest free entry
  logic [7:0] free_select;
  logic       has_free;

  always_comb begin
    free_select = 8'd0;
    for (int e = 7; e >= 0; e--) begin
      if (!reserved[e]) begin
        free_select = 8'd1 << e;
      end
    end
  end

  assign has_free = ~(&reserved);

  // Park in a free entry, else swap with the woken entry
  logic [7:0] target_next;
  logic [7:0] taken;
  logic [7:0] written;
  logic       swap_next;

  assign target_next = has_free ? free_select : wake_select;
  assign taken = {8{wk_take}} & wake_select;
  assign written = {8{pk_write}} & target;
  assign swap_next = pk_park & ~has_free & ~wk_take;

  // Wake entries parked on a filled slot, or on a held slot that was released
  logic [7:0] fill_match;
  logic [7:0] zero_match;
  logic       record_fill;
  logic       record_zero;
  logic       record_woken;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      fill_match[e] = parked[e] & ~woken[e] & wake_fill & (entry_slot[e] == wake_fill_slot);
      zero_match[e] = parked[e] & ~woken[e] & ~fill_match[e] & wake_zero & (entry_slot[e] == wake_zero_slot);
    end
  end

  assign record_fill = pk_write & ~rec_woken & wake_fill & (rec_slot == wake_fill_slot);
  assign record_zero = pk_write & ~rec_woken & ~record_fill & wake_zero & (rec_slot == wake_zero_slot);
  assign record_woken = rec_woken | record_fill | record_zero;

  // Count the newly woken packets for the waiter counts
  always_comb begin
    wake_fill_count = 4'(record_fill);
    wake_zero_count = 4'(record_zero);
    for (int e = 0; e < 8; e++) begin
      wake_fill_count = wake_fill_count + 4'(fill_match[e]);
      wake_zero_count = wake_zero_count + 4'(zero_match[e]);
    end
  end

  // Update entry flags
  logic [7:0] reserved_next;
  logic [7:0] parked_next;
  logic [7:0] woken_next;
  logic [7:0] wake_next;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      reserved_next[e] = (reserved[e] & ~taken[e]) | written[e] | (pk_park & target_next[e]);
      parked_next[e] = (parked[e] & ~taken[e]) | written[e];
      if (written[e]) begin
        woken_next[e] = record_woken;
      end else begin
        woken_next[e] = (woken[e] | fill_match[e] | zero_match[e]) & ~taken[e];
      end
    end
    wake_next = 8'd0;
    for (int e = 7; e >= 0; e--) begin
      if (parked_next[e] && woken_next[e]) begin
        wake_next = 8'd1 << e;
      end
    end
  end

  // Keep the swapped entry selected so that its packet enters L0 in the next cycle
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      reserved <= 8'd0;
      parked <= 8'd0;
      woken <= 8'd0;
      target <= 8'd0;
      wake_select <= 8'd0;
      wk_valid <= 1'b0;
      pk_room <= 1'b0;
    end else begin
      reserved <= reserved_next;
      parked <= parked_next;
      woken <= woken_next;
      if (pk_park) begin
        target <= target_next;
      end
      if (swap_next) begin
        wake_select <= wake_select;
        wk_valid <= 1'b1;
      end else begin
        wake_select <= wake_next;
        wk_valid <= |wake_next;
      end
      pk_room <= ~(&reserved_next) | ((|wake_next) & ~swap_next);
    end
  end

  // Park entries
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic         clk_entry;
    logic [511:0] packet;
    logic [5:0]   slot;

    samoa_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (written[e]),
      .test_enable (scan_en),
      .gclk        (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      packet <= pk_packet;
      slot <= rec_slot;
    end

    assign entry_slot[e] = slot;
    assign entry_read[e] = {512{wake_select[e]}} & packet;
  end

  // Read the selected woken entry
  always_comb begin
    wk_packet = 512'd0;
    wk_slot = 6'd0;
    for (int e = 0; e < 8; e++) begin
      wk_packet = wk_packet | entry_read[e];
      wk_slot = wk_slot | ({6{wake_select[e]}} & entry_slot[e]);
    end
  end

endmodule
