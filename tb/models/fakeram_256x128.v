// Behavioural model of fakeram_256x128

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];

  // Replace the word on a write and register the read; the output is unknown after a cycle without ce_in
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
