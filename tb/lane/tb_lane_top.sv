// Lane under test with probes on its back end for the cycle counts
module tb_lane_top (
  input  logic        clk,
  input  logic        reset,

  input  logic        object_valid,
  output logic        object_ready,
  input  logic [20:0] object_length,
  input  logic        object_abort,
  input  logic        repeat_tables,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [7:0]  in_byte,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic [2:0]  out_bytes,
  output logic        out_last,
  output logic        out_abort,

  output logic [31:0] frames_good,
  output logic [31:0] frames_aborted,
  output logic [31:0] input_bytes,
  output logic [31:0] output_bytes,
  output logic [31:0] stall_output_cycles,
  output logic [31:0] stall_input_cycles,
  output logic [31:0] gate_wait_cycles,
  output logic [31:0] port_conflicts,
  output logic        finder_fault,

  output logic        probe_block_begin,
  output logic        probe_block_end,
  output logic        probe_recoded,
  output logic        probe_compressed,
  output logic [13:0] probe_block_size,
  output logic [10:0] probe_block_sequences,
  output logic [3:0]  probe_state,
  output logic        probe_frame_begin,
  output logic        probe_forward,
  output logic [31:0] probe_power_up
);

  lane dut (.*);

  assign probe_block_begin     = dut.sequencer.state == dut.sequencer.BLOCK;
  assign probe_block_end       = dut.release_block;
  assign probe_recoded         = dut.recoded;
  assign probe_compressed      = dut.sequencer.compressed;
  assign probe_block_size      = dut.head.size;
  assign probe_block_sequences = dut.head.sequences;
  assign probe_state           = dut.sequencer.state;
  assign probe_frame_begin     = dut.sequencer.entered && dut.sequencer.state == dut.sequencer.HEADER;
  assign probe_forward         = dut.histograms.write && dut.histograms.forward &&
                                 dut.histograms.forward_slot == dut.histograms.write_slot;

  // holds its value from power-up, which is random only under random initialization
  logic [31:0] power_up_word;

  always_ff @(posedge clk) power_up_word <= power_up_word;

  assign probe_power_up = power_up_word;

endmodule
