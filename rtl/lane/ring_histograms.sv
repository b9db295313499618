// Code histograms of the four ring slots, counted as the sequences are written.
// A slot is swept back to zero after its block is released or aborted, one entry per cycle in
// the cycles the counts leave free, and the ring counts nothing into a slot still waiting for
// its sweep.
module ring_histograms (
  input  logic        clk,
  input  logic        reset,

  // one sequence counted per cycle
  input  logic        count,
  input  logic [1:0]  count_slot,
  input  logic [4:0]  count_ll,
  input  logic [5:0]  count_ml,
  input  logic [3:0]  count_of,

  // slots to sweep, and the slots not yet swept
  input  logic        clear_release,
  input  logic [1:0]  release_slot,
  input  logic        clear_abort,
  input  logic [1:0]  abort_slot,
  output logic [3:0]  dirty,

  // back-end read, three cycles of latency
  input  logic [1:0]  read_slot,
  input  logic [5:0]  read_ll,
  input  logic [5:0]  read_ml,
  input  logic [4:0]  read_of,
  output logic [10:0] ll_count,
  output logic [10:0] ml_count,
  output logic [10:0] of_count
);

  // Kept in distributed RAM, because the count's read-modify-write has to be short. The back end
  // reads a copy of each in block RAM, which takes the same writes a cycle later, so the
  // distributed RAM needs no second read port. The copies' read port follows the table builder's
  // address in every cycle, so a count or a sweep can write the entry being read. The table
  // builder takes a count only from a slot whose block is closed and not yet released, which no
  // write touches, and the collision check is off to keep each copy in one DP16KD.
  (* ram_style = "distributed" *) logic [10:0] ll_cells [128];
  (* ram_style = "distributed" *) logic [10:0] ml_cells [256];
  (* ram_style = "distributed" *) logic [10:0] of_cells [64];

  (* ram_style = "block", no_rw_check *) logic [10:0] ll_copy [128];
  (* ram_style = "block", no_rw_check *) logic [10:0] ml_copy [256];
  (* ram_style = "block", no_rw_check *) logic [10:0] of_copy [64];

  // Read-modify-write over two cycles: the count is read in the first, and incremented and
  // written in the second. A count written in the cycle of a read to the same entry is
  // forwarded. A count that meets the abort of its slot is dropped.
  logic        write_pending;
  logic [1:0]  write_slot;
  logic [4:0]  write_ll;
  logic [5:0]  write_ml;
  logic [3:0]  write_of;
  logic [10:0] read_ll_count, read_ml_count, read_of_count;

  always_ff @(posedge clk) begin
    write_pending <= count && !reset;
    write_slot    <= count_slot;
    write_ll      <= count_ll;
    write_ml      <= count_ml;
    write_of      <= count_of;
    read_ll_count <= ll_cells[{count_slot, count_ll}];
    read_ml_count <= ml_cells[{count_slot, count_ml}];
    read_of_count <= of_cells[{count_slot, count_of}];
  end

  logic        write;
  logic        forward;
  logic [1:0]  forward_slot;
  logic [4:0]  forward_ll;
  logic [5:0]  forward_ml;
  logic [3:0]  forward_of;
  logic [10:0] forward_ll_count, forward_ml_count, forward_of_count;
  logic [10:0] ll_new, ml_new, of_new;

  assign write  = write_pending && !(clear_abort && abort_slot == write_slot);
  assign ll_new = (forward && forward_slot == write_slot && forward_ll == write_ll ? forward_ll_count :
                   read_ll_count) + 11'd1;
  assign ml_new = (forward && forward_slot == write_slot && forward_ml == write_ml ? forward_ml_count :
                   read_ml_count) + 11'd1;
  assign of_new = (forward && forward_slot == write_slot && forward_of == write_of ? forward_of_count :
                   read_of_count) + 11'd1;

  always_ff @(posedge clk) begin
    forward          <= write;
    forward_slot     <= write_slot;
    forward_ll       <= write_ll;
    forward_ml       <= write_ml;
    forward_of       <= write_of;
    forward_ll_count <= ll_new;
    forward_ml_count <= ml_new;
    forward_of_count <= of_new;
  end

  // sweep, one slot at a time through 64 entries of every code
  logic       sweeping;
  logic [1:0] sweep_slot;
  logic [5:0] sweep_entry;
  logic       sweep_write;

  assign sweep_write = sweeping && !write_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      dirty    <= 4'hF;
      sweeping <= 1'b0;
    end else begin
      if (!sweeping && dirty != 4'd0) begin
        sweeping    <= 1'b1;
        sweep_entry <= '0;
        sweep_slot  <= dirty[0] ? 2'd0 : dirty[1] ? 2'd1 : dirty[2] ? 2'd2 : 2'd3;
      end else if (sweep_write) begin
        sweep_entry <= sweep_entry + 6'd1;
        if (sweep_entry == 6'd63) begin
          sweeping          <= 1'b0;
          dirty[sweep_slot] <= 1'b0;
        end
      end
      if (clear_release) dirty[release_slot] <= 1'b1;
      if (clear_abort)   dirty[abort_slot]   <= 1'b1;
    end
  end

  // the one write port of each RAM
  always_ff @(posedge clk) begin
    if (write) begin
      ll_cells[{write_slot, write_ll}] <= ll_new;
      ml_cells[{write_slot, write_ml}] <= ml_new;
      of_cells[{write_slot, write_of}] <= of_new;
    end else if (sweep_write) begin
      if (sweep_entry < 6'd32) ll_cells[{sweep_slot, sweep_entry[4:0]}] <= '0;
      ml_cells[{sweep_slot, sweep_entry}] <= '0;
      if (sweep_entry < 6'd16) of_cells[{sweep_slot, sweep_entry[3:0]}] <= '0;
    end
  end

  // block RAM copies, written from registers
  // The selects use the pending write rather than the write itself, which keeps these registers off
  // the abort's path. A dropped write leaves the enables low, so its data does not matter.
  logic        copy_ll_write, copy_ml_write, copy_of_write;
  logic [6:0]  copy_ll_address;
  logic [7:0]  copy_ml_address;
  logic [5:0]  copy_of_address;
  logic [10:0] copy_ll_data, copy_ml_data, copy_of_data;

  always_ff @(posedge clk) begin
    copy_ll_write   <= write || sweep_write && sweep_entry < 6'd32;
    copy_ml_write   <= write || sweep_write;
    copy_of_write   <= write || sweep_write && sweep_entry < 6'd16;
    copy_ll_address <= write_pending ? {write_slot, write_ll} : {sweep_slot, sweep_entry[4:0]};
    copy_ml_address <= write_pending ? {write_slot, write_ml} : {sweep_slot, sweep_entry};
    copy_of_address <= write_pending ? {write_slot, write_of} : {sweep_slot, sweep_entry[3:0]};
    copy_ll_data    <= write_pending ? ll_new : '0;
    copy_ml_data    <= write_pending ? ml_new : '0;
    copy_of_data    <= write_pending ? of_new : '0;
  end

  always_ff @(posedge clk) begin
    if (copy_ll_write) ll_copy[copy_ll_address] <= copy_ll_data;
    if (copy_ml_write) ml_copy[copy_ml_address] <= copy_ml_data;
    if (copy_of_write) of_copy[copy_of_address] <= copy_of_data;
  end

  // back-end read: address, count, then zero for codes that are never counted
  logic [1:0]  slot_q;
  logic [5:0]  ll_q, ml_q;
  logic [4:0]  of_q;
  logic [10:0] ll_cell, ml_cell, of_cell;
  logic        ll_out, of_out;

  always_ff @(posedge clk) begin
    slot_q   <= read_slot;
    ll_q     <= read_ll;
    ml_q     <= read_ml;
    of_q     <= read_of;
    ll_cell  <= ll_copy[{slot_q, ll_q[4:0]}];
    ml_cell  <= ml_copy[{slot_q, ml_q}];
    of_cell  <= of_copy[{slot_q, of_q[3:0]}];
    ll_out   <= ll_q[5];
    of_out   <= of_q[4];
    ll_count <= ll_out ? 11'd0 : ll_cell;
    ml_count <= ml_cell;
    of_count <= of_out ? 11'd0 : of_cell;
  end

`ifndef SYNTHESIS
  // read during write
  // A copy's read is undefined when the same entry is written in that cycle. The table builder
  // tags each address it uses. The lane does not bring the tag here, so it is taken by hierarchical
  // name and registered with the address. Literal length codes from 32 and offset codes from 16
  // read an aliased entry whose count is replaced by zero, so their reads are not used.
  logic read_used;

  always_ff @(posedge clk)
    read_used <= lane.tables.read_tag[$bits(lane.tables.read_tag) - 1];

  always_ff @(posedge clk) begin
    if (!reset && read_used) begin
      if (copy_ll_write && copy_ll_address == {slot_q, ll_q[4:0]} && !ll_q[5])
        $error("histogram copy: literal length %0d of slot %0d is read in the cycle it is written", ll_q,
               slot_q);
      if (copy_ml_write && copy_ml_address == {slot_q, ml_q})
        $error("histogram copy: match length %0d of slot %0d is read in the cycle it is written", ml_q,
               slot_q);
      if (copy_of_write && copy_of_address == {slot_q, of_q[3:0]} && !of_q[4])
        $error("histogram copy: offset %0d of slot %0d is read in the cycle it is written", of_q, slot_q);
    end
  end
`endif

endmodule
