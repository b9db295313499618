// The counter cleared by the FIFO side's own reset
module same_reset (
  input  logic       clk_write,
  input  logic       clk_read,
  input  logic       reset_write,
  input  logic       reset_read,
  input  logic       valid,
  output logic [7:0] count
);

  logic read_reset;
  logic side_reset;
  logic running;

  reset_sync read_reset_sync (.clk(clk_read), .reset_in(reset_read), .reset_out(read_reset));
  reset_sync side_reset_sync (.clk(clk_write), .reset_in(reset_write || read_reset), .reset_out(side_reset));

  always_ff @(posedge clk_write or posedge side_reset) begin
    if (side_reset) running <= 1'b0;
    else            running <= 1'b1;
  end

  always_ff @(posedge clk_write or posedge side_reset) begin
    if (side_reset)            count <= '0;
    else if (valid && running) count <= count + 1'b1;
  end

endmodule
