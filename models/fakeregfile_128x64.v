module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  integer word;

  // a read of the word that is written at the same edge returns an unknown
  // word, because the macro gives no defined data in that case.
  wire write_collision = wen_in !== 1'b0 && (^waddr_in === 1'bx || waddr_in == raddr_in);

  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !write_collision)
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

  // write port
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      // an unknown enable or address may have written any word
      for (word = 0; word < 128; word = word + 1)
        memory[word] <= {64{1'bx}};
    end
  end

endmodule
