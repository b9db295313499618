// Two-flop synchronizer. Bits are synchronized one by one, so a bus must be gray
// coded or otherwise change one bit at a time.
module cdc_sync #(
  parameter int WIDTH      = 1,
  parameter bit SYNC_RESET = 1'b0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] data_meta;
  logic [WIDTH-1:0] data_sync;

  if (SYNC_RESET) begin : clocked_reset
    always_ff @(posedge clk) begin
      if (reset) begin
        data_meta <= '0;
        data_sync <= '0;
      end else begin
        data_meta <= d;
        data_sync <= data_meta;
      end
    end
  end else begin : direct_reset
    always_ff @(posedge clk or posedge reset) begin
      if (reset) begin
        data_meta <= '0;
        data_sync <= '0;
      end else begin
        data_meta <= d;
        data_sync <= data_meta;
      end
    end
  end

  assign q = data_sync;

endmodule
