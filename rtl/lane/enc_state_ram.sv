// State table, one block RAM: port A writes, port B reads or writes
module enc_state_ram (
  input  logic        clk,

  input  logic        write_a,
  input  logic [9:0]  address_a,
  input  logic [12:0] data_a,

  input  logic        write_b,
  input  logic [9:0]  address_b,
  input  logic [12:0] data_b,
  output logic [12:0] q_b
);

  // The table builder writes only while the encoder is idle, but port B reads every cycle from
  // its address register, so a port A write can meet a port B read of the same entry. The encoder
  // never uses those reads, and the collision check is switched off to let yosys map both ports
  // onto one DP16KD.
  (* no_rw_check *) logic [12:0] cells [1024];

  always_ff @(posedge clk)
    if (write_a) cells[address_a] <= data_a;

  always_ff @(posedge clk) begin
    if (write_b) cells[address_b] <= data_b;
    q_b <= cells[address_b];
  end

`ifndef SYNTHESIS
  // read during write
  // The device leaves a port B read undefined when port A writes the same entry in that cycle.
  // The flags of the item whose address is on port B say whether the read becomes its state. They
  // are taken from the state path by hierarchical name, because no port carries them here.
  logic read_used;

  assign read_used = enc_state_path.valid_2 && !enc_state_path.opening_2 && !enc_state_path.finish_2;

  always_ff @(posedge clk) begin
    if (write_a && write_b && address_a == address_b)
      $error("state table: both ports write entry %0d", address_a);
    if (write_a && !write_b && address_a == address_b && read_used)
      $error("state table: entry %0d is read for a state in the cycle port A writes it", address_a);
  end
`endif

endmodule
