// Pixel output queue

module samoa_pix_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pixel_valid,
  input  logic [127:0] pixel_data,
  input  logic [3:0]   pixel_id,

  output logic         pix_valid,
  output logic [127:0] pix_data,
  input  logic         pix_ready,

  output logic         pix_sent,
  output logic [3:0]   pix_sent_id
);

  // Three entries behind the port register hold the four credited pixels
  localparam int ENTRIES = 3;

  logic         clk_free;
  logic [ENTRIES-1:0] clk_entry;

  logic [127:0] entry_data [ENTRIES];
  logic [3:0]   entry_id [ENTRIES];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [1:0]   count;
  logic [3:0]   port_id;
  logic         port_load;
  logic         queue_pop;

  // Clock gates
  samoa_clock_gate u_gate_free (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (clk_free)
  );

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry_gate
    samoa_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (pixel_valid && (write_pointer == 2'(entry))),
      .test_enable (scan_en),
      .gclk        (clk_entry[entry])
    );
  end

  // Write the queue
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [127:0] data;
    logic [3:0]   id;

    always_ff @(posedge clk_entry[entry]) begin
      data <= pixel_data;
      id <= pixel_id;
    end

    assign entry_data[entry] = data;
    assign entry_id[entry] = id;
  end

  // Load the port register when it is empty or its pixel leaves
  assign port_load = !pix_valid || pix_ready;
  assign queue_pop = port_load && (count != 2'd0);

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      pix_valid <= 1'b0;
    end else begin
      if (pixel_valid) begin
        write_pointer <= (write_pointer == 2'(ENTRIES - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (queue_pop) begin
        read_pointer <= (read_pointer == 2'(ENTRIES - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count + {1'b0, pixel_valid} - {1'b0, queue_pop};
      if (port_load) begin
        pix_valid <= count != 2'd0;
      end
    end
  end

  always_ff @(posedge clk_free) begin
    if (queue_pop) begin
      pix_data <= entry_data[read_pointer];
      port_id <= entry_id[read_pointer];
    end
  end

  // Return the credit of a pixel that left
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      pix_sent <= 1'b0;
    end else begin
      pix_sent <= pix_valid && pix_ready;
    end
  end

  always_ff @(posedge clk_free) begin
    pix_sent_id <= port_id;
  end

endmodule
