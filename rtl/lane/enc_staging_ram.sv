// Bitstream staging buffer of 64-bit words
module enc_staging_ram #(
  parameter int ADDRESS_BITS = 10
) (
  input  logic                    clk,

  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [63:0]             write_data,

  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [63:0]             read_data
);

  // The packer writes while the encoder is busy and the buffer is read after it is done, but the
  // read port keeps reading at whatever address it holds, so a write can meet a read of the same
  // word. Those reads are never used, so the collision check is switched off.
  (* no_rw_check *) logic [63:0] words [2**ADDRESS_BITS];

  always_ff @(posedge clk)
    if (write) words[write_address] <= write_data;

  always_ff @(posedge clk)
    read_data <= words[read_address];

`ifndef SYNTHESIS
  // read during write
  // The reader's enable is not visible here, so the encoder's ports are taken by hierarchical name.
  // The emitter and the encoder testbench read a block's bitstream from the encoder's done until its
  // next start, so a read in those cycles is taken as used. The tail of a block cut by a reset can still be written after the reset, into words no
  // one reads.
  logic readable;

  always_ff @(posedge clk)
    if (encoder.busy)      readable <= 1'b0;
    else if (encoder.done) readable <= 1'b1;

  always_ff @(posedge clk)
    if (write && write_address == read_address && (readable || encoder.done))
      $error("staging buffer: word %0d is written in a cycle its stream is read", write_address);
`endif

endmodule
