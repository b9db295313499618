// The FIFO side's reset driven from a plain flop of the write clock, so it asserts synchronously
module synchronous (
  input  logic       clk_write,
  input  logic       reset_write,
  input  logic       clear,
  input  logic       valid,
  output logic [7:0] count
);

  logic side_reset;
  logic count_reset;
  logic running;

  always_ff @(posedge clk_write) side_reset <= clear;

  reset_sync count_reset_sync (.clk(clk_write), .reset_in(reset_write), .reset_out(count_reset));

  always_ff @(posedge clk_write or posedge side_reset) begin
    if (side_reset) running <= 1'b0;
    else            running <= 1'b1;
  end

  always_ff @(posedge clk_write or posedge count_reset) begin
    if (count_reset)           count <= '0;
    else if (valid && running) count <= count + 1'b1;
  end

endmodule
