// Scan flush testbench

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 21;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic [20:0]  scan_in = '0;
  logic [20:0]  scan_out;
  logic         ray_ready;
  logic         fill_tready;
  logic         req_valid;
  logic [15:0]  req_data;
  logic         pix_valid;
  logic [127:0] pix_data;
  logic [7:0]   ring_out;

  samoa_rce dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .ray_valid   (1'b0),
    .ray_data    ('0),
    .ray_ready   (ray_ready),
    .fill_tvalid (1'b0),
    .fill_tdata  ('0),
    .fill_tuser  ('0),
    .fill_tlast  (1'b0),
    .fill_tready (fill_tready),
    .req_valid   (req_valid),
    .req_data    (req_data),
    .req_ready   (1'b0),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .pix_ready   (1'b0),
    .ring_clk    (ring_clk),
    .ring_rst_n  (1'b0),
    .ring_ctl    (2'b00),
    .ring_in     (8'h00),
    .ring_out    (ring_out),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Chain table from the netlist
  int length [CHAINS];
  bit inverting [CHAINS];
  bit on_ring [CHAINS];
  bit well_formed [CHAINS];
  int off_chain;
  bit all_flops_on_chains;

  // Flush state
  int fill_bits;
  int total_bits;
  int edges [2];
  int checked [CHAINS];
  int errors [CHAINS];

  // Give 0011 repeated past the longest chain, then a single one in a field of zeros
  function automatic bit pattern(int index);
    if (index < fill_bits) begin
      return index % 4 >= 2;
    end
    return index == fill_bits;
  endfunction

  // Check and drive every chain on one clock after its falling edge
  task automatic shift(bit ring_domain);
    edges[ring_domain]++;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_ring[chain] != ring_domain) continue;
      if (length[chain] > 0 && edges[ring_domain] >= length[chain] && edges[ring_domain] - length[chain] < total_bits) begin
        checked[chain]++;
        if (scan_out[chain] !== (pattern(edges[ring_domain] - length[chain]) ^ inverting[chain])) begin
          if (errors[chain] < 3) begin
            $display("scan_flush: chain %0d bit %0d reads %b, expected %b", chain, edges[ring_domain] - length[chain],
              scan_out[chain], pattern(edges[ring_domain] - length[chain]) ^ inverting[chain]);
          end
          errors[chain]++;
        end
      end
      scan_in[chain] = edges[ring_domain] < total_bits ? pattern(edges[ring_domain]) : 1'b0;
    end
  endtask

  initial begin
    string table_file;
    int channel;
    int chain;
    int count;
    int longest;
    bit failed;

    // Read the chain table
    if (!$value$plusargs("chains=%s", table_file)) begin
      table_file = "chains.txt";
    end
    channel = $fopen(table_file, "r");
    if (channel == 0) begin
      $display("scan_flush: cannot read %s", table_file);
      $display("SCAN FLUSH FAIL");
      $fatal(1, "no chain table");
    end
    all_flops_on_chains = 1'b0;
    while (!$feof(channel)) begin
      int chain_length;
      int parity;
      int ring;
      int good;
      if ($fscanf(channel, "%d %d %d %d %d\n", chain, chain_length, parity, ring, good) != 5) break;
      if (chain == CHAINS) begin
        off_chain = chain_length;
        all_flops_on_chains = good != 0;
      end else if (chain < CHAINS) begin
        length[chain] = chain_length;
        inverting[chain] = parity != 0;
        on_ring[chain] = ring != 0;
        well_formed[chain] = good != 0;
        count++;
      end
    end
    $fclose(channel);

    // Size the stream so that the single one leaves every chain
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] > longest) longest = length[index];
    end
    fill_bits = (longest + 3) / 4 * 4 + 4;
    total_bits = fill_bits + longest + 8;
    $display("scan_flush: %0d chains read, longest %0d flops, %0d bits a chain", count, longest, total_bits);

    // Run both clocks at 10 ns, ring_clk a quarter period behind clk
    scan_in = '0;
    for (int index = 0; index < CHAINS; index++) begin
      scan_in[index] = pattern(0);
    end
    #5;
    for (int cycle = 1; cycle < total_bits + longest + 2; cycle++) begin
      clk = 1'b1;
      #2.5;
      ring_clk = 1'b1;
      #2.5;
      clk = 1'b0;
      #0.1;
      shift(1'b0);
      #2.4;
      ring_clk = 1'b0;
      #0.1;
      shift(1'b1);
      #2.4;
      if (cycle % 500 == 0) begin
        $display("scan_flush: %0d shift cycles", cycle);
      end
    end

    // Report each chain
    $display("chain  clock     length  inverting  bits checked  errors  result");
    failed = count != CHAINS || !all_flops_on_chains;
    for (int index = 0; index < CHAINS; index++) begin
      bit chain_failed;
      string clock_name;
      string inverts;
      string result;
      chain_failed = !well_formed[index] || length[index] == 0 || errors[index] != 0 || checked[index] < total_bits;
      failed |= chain_failed;
      clock_name = on_ring[index] ? "ring_clk" : "clk";
      inverts = inverting[index] ? "yes" : "no";
      result = chain_failed ? "FAIL" : "pass";
      if (!well_formed[index]) result = "FAIL, see the trace";
      $display("%5d  %-8s  %6d  %-9s  %12d  %6d  %s", index, clock_name, length[index], inverts, checked[index], errors[index], result);
    end
    if (!all_flops_on_chains) begin
      $display("scan_flush: %0d scan flops on no chain", off_chain);
    end
    if (failed) begin
      $display("SCAN FLUSH FAIL");
      $fatal(1, "scan flush failed");
    end
    $display("SCAN FLUSH PASS");
    $finish;
  end

endmodule
