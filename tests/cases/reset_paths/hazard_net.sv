// The side reset itself in front of a counter that only the write reset clears
module hazard_net (
  input  logic       clk_write,
  input  logic       clk_read,
  input  logic       reset_write,
  input  logic       reset_read,
  input  logic       valid,
  output logic [7:0] count
);

  logic read_reset;
  logic side_reset;
  logic count_reset;

  reset_sync read_reset_sync (.clk(clk_read), .reset_in(reset_read), .reset_out(read_reset));
  reset_sync side_reset_sync (.clk(clk_write), .reset_in(reset_write || read_reset), .reset_out(side_reset));
  reset_sync count_reset_sync (.clk(clk_write), .reset_in(reset_write), .reset_out(count_reset));

  always_ff @(posedge clk_write or posedge count_reset) begin
    if (count_reset)               count <= '0;
    else if (valid && !side_reset) count <= count + 1'b1;
  end

endmodule
