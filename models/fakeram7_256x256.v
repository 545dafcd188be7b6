module fakeram7_256x256 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [255:0] wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] memory [0:255];

  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {256{1'bx}};
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      memory[addr_in] <= wd_in;
      rd_out <= {256{1'bx}};
    end else begin
      rd_out <= {256{1'bx}};
      // an unknown enable or address may have written any word
      if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1)
          memory[word] <= {256{1'bx}};
      end
    end
  end

endmodule
