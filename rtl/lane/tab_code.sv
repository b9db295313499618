// Table of one code type. It counts its present symbols, normalizes its histogram, places each
// symbol's region in the encoder's state table, feeds the spread with runs of ranks, and turns
// the spread's cells into encoder table entries. One store per code keeps each symbol's count,
// slot and the rank of its next cell. The code with COSTS set also forms the repeat decision's cost
// products on its multiplier.
module tab_code #(
  parameter int SYMBOLS     = 53,
  parameter int SYMBOL_BITS = 6,
  parameter bit COSTS       = 1'b0
) (
  input  logic                   clk,

  // block settings
  input  logic                   clear,
  input  logic [3:0]             table_log,
  input  logic [9:0]             table_size,
  input  logic [10:0]            sequence_count,

  // histogram stream
  input  logic                   hist_valid,
  input  logic [1:0]             hist_pass,
  input  logic [5:0]             hist_symbol,
  input  logic [10:0]            hist_count,

  // steps
  input  logic                   divide_load,
  input  logic                   divide_step,
  input  logic                   fix_last,
  input  logic                   fix_largest,
  input  logic                   class_clear,
  input  logic [3:0]             class_index,
  input  logic                   place_request,
  input  logic                   spread_start,
  input  logic                   take,

  // cells of the spread in increasing order, each symbol a cycle ahead of its state
  input  logic                   cell_issued,
  input  logic [SYMBOL_BITS-1:0] cell_found,
  input  logic [8:0]             cell_state,

  // results
  output logic                   rle,
  output logic [SYMBOL_BITS-1:0] first_symbol,
  output logic [SYMBOL_BITS-1:0] last_symbol,
  output logic [8:0]             normalized,
  output logic [SYMBOL_BITS-1:0] largest,
  output logic [9:0]             shortfall,
  output logic                   ready,
  output logic [SYMBOL_BITS-1:0] symbol_a,
  output logic [SYMBOL_BITS-1:0] symbol_b,
  output logic                   scanning,

  // cost products of the repeat decision, on cost reads
  input  logic [8:0]             cost_operand,
  output logic [19:0]            cost_product,

  // encoder tables
  output logic                   symbol_write,
  output logic [5:0]             symbol_address,
  output logic [22:0]            symbol_data,
  output logic                   state_write_a,
  output logic [9:0]             state_address_a,
  output logic [12:0]            state_data_a,
  output logic                   state_write_b,
  output logic [9:0]             state_address_b,
  output logic [12:0]            state_data_b
);

  localparam logic [1:0] PASS_COUNT     = 2'd0;
  localparam logic [1:0] PASS_NORMALIZE = 2'd1;
  localparam logic [1:0] PASS_COST      = 2'd3;

  // bit length of a nine-bit value, which is the region bits p of a count n given n - 1
  function automatic logic [3:0] bit_length(input logic [8:0] value);
    bit_length = 4'd0;
    for (int i = 0; i < 9; i++)
      if (value[i]) bit_length = 4'(i + 1);
  endfunction

  // bit length of n - 1, without the subtraction
  function automatic logic [3:0] region_bits(input logic [8:0] count);
    region_bits = 4'd0;
    for (int i = 0; i < 9; i++)
      if (count[i]) region_bits = 4'(i) + 4'(|(count & 9'((1 << i) - 1)));
  endfunction

  // symbols of this code as a mask over the six-bit symbol
  localparam logic [63:0] CODE_SYMBOLS = 64'((65'd1 << SYMBOLS) - 65'd1);

  logic in_range;
  logic counted;

  assign in_range = CODE_SYMBOLS[hist_symbol];
  assign counted  = in_range && hist_count != 11'd0;

  // present symbols, and the table cells S - P left for the counts above one
  // The spare cells and one fewer are both kept, so that the division can start with the last
  // count of the presence pass through a multiplexer alone. They are set a cycle after the block
  // starts, once its table size is there.
  logic [5:0] present;
  logic       presence;
  logic       starting;
  logic [9:0] spare;
  logic [9:0] spare_less;

  assign presence = hist_valid && hist_pass == PASS_COUNT && counted;

  always_ff @(posedge clk) begin
    starting <= clear;
    if (clear) begin
      present <= 6'd0;
    end else if (presence) begin
      present     <= present + 6'd1;
      last_symbol <= SYMBOL_BITS'(hist_symbol);
      if (present == 6'd0)
        first_symbol <= SYMBOL_BITS'(hist_symbol);
    end
    if (starting) begin
      spare      <= table_size;
      spare_less <= table_size - 10'd1;
    end else if (presence) begin
      spare      <= spare_less;
      spare_less <= spare_less - 10'd1;
    end
  end

  assign rle = present == 6'd1;

  // factor, its division started with the last count of the presence pass
  logic [15:0] factor;

  tab_divider divider (
    .clk,
    .load      (divide_load),
    .step      (divide_step),
    .numerator (presence ? spare_less : spare),
    .divisor   (sequence_count),
    .quotient  (factor)
  );

  // counts: product, then 1 + (c * f) >> 12
  logic [26:0]            product;
  logic                   product_valid;
  logic [1:0]             product_pass;
  logic [SYMBOL_BITS-1:0] product_symbol;
  logic                   product_present;
  logic                   product_kept;

  // A cost read multiplies its count by the signed operand instead of the factor.
  if (COSTS) begin : g_costs
    logic signed [16:0] multiplicand;

    assign multiplicand = hist_pass == PASS_COST ? 17'(signed'(cost_operand)) : signed'({1'b0, factor});

    always_ff @(posedge clk)
      product <= 27'(signed'({1'b0, hist_count}) * multiplicand);
  end else begin : g_counts
    logic unused;

    assign unused = ^cost_operand;

    always_ff @(posedge clk)
      product <= hist_count * factor;
  end

  assign cost_product = product[19:0];

  always_ff @(posedge clk) begin
    product_valid   <= hist_valid;
    product_pass    <= hist_pass;
    product_symbol  <= SYMBOL_BITS'(hist_symbol);
    product_present <= counted;
    product_kept    <= in_range;
  end

  logic                   normalized_valid;
  logic                   normalized_present;
  logic                   normalized_kept;
  logic [SYMBOL_BITS-1:0] normalized_symbol;
  logic [3:0]             normalized_class;
  logic                   normalizing;

  always_ff @(posedge clk) begin
    normalized         <= product_present ? product[20:12] + 9'd1 : 9'd0;
    normalized_class   <= bit_length(product[20:12]);
    normalized_valid   <= product_valid && product_pass == PASS_NORMALIZE;
    normalized_present <= product_present;
    normalized_kept    <= product_kept;
    normalized_symbol  <= product_symbol;
  end

  assign normalizing = normalized_valid && normalized_present;

  // shortfall and largest count
  logic [10:0]            remaining;
  logic [8:0]             largest_count;
  logic [3:0]             largest_class;
  logic [8:0]             fixed_count;
  logic [8:0]             fixed_count_r;
  logic [3:0]             fixed_class;

  always_ff @(posedge clk) begin
    if (clear) begin
      largest_count <= 9'd0;
    end else begin
      if (divide_load)
        remaining <= 11'(table_size);
      if (normalizing) begin
        remaining <= remaining - 11'(normalized);
        if (normalized > largest_count) begin
          largest_count <= normalized;
          largest_class <= normalized_class;
          largest       <= normalized_symbol;
        end
      end
    end
  end

  assign shortfall   = remaining[9:0];
  assign fixed_count = largest_count + 9'(remaining);

  always_ff @(posedge clk) begin
    if (fix_last) begin
      fixed_count_r <= fixed_count;
      fixed_class   <= region_bits(fixed_count);
    end
  end

  // class store: region tallies, then the region pointers, largest regions first, each pointer
  // in units of its own region size
  // Region classes are tallied for every present symbol but the largest, and a symbol that stops
  // being the largest is tallied when it is overtaken. The largest symbol is added in the chain
  // itself, once its count is final. Every access is decided a cycle ahead, so the store's
  // address comes straight from a register.
  typedef enum logic [1:0] {
    CLASS_NONE,
    CLASS_CLEAR,
    CLASS_COUNT,
    CLASS_CHAIN
  } class_op_t;

  class_op_t              class_op;
  logic [3:0]             class_address;
  logic [9:0]             class_value;
  logic [9:0]             chain;
  logic                   run_valid;
  logic [SYMBOL_BITS-1:0] run_symbol;
  logic [8:0]             run_count;

  (* ram_style = "distributed" *) logic [9:0] class_store [10];

  always_ff @(posedge clk) begin
    if (clear) begin
      class_op <= CLASS_NONE;
    end else begin
      class_op <= CLASS_NONE;
      if (class_clear) begin
        class_op      <= CLASS_CLEAR;
        class_address <= class_index;
      end else if (normalizing && largest_count != 9'd0) begin
        class_op      <= CLASS_COUNT;
        class_address <= normalized > largest_count ? largest_class : normalized_class;
      end else if (place_request) begin
        class_op      <= CLASS_CHAIN;
        class_address <= class_op == CLASS_CHAIN ? class_address - 4'd1 : 4'd9;
      end else if (run_valid) begin
        class_op      <= CLASS_COUNT;
        class_address <= region_bits(run_count);
      end
    end
  end

  // one adder for the tallies, the pointers and the chain
  logic [9:0] class_sum;

  assign class_sum = class_value + (class_op == CLASS_CHAIN ? chain : 10'd0) +
                     10'(class_op == CLASS_COUNT || class_address == fixed_class);

  always_ff @(posedge clk) begin
    case (class_op)
      CLASS_CLEAR: class_store[class_address] <= 10'd0;
      CLASS_COUNT: class_store[class_address] <= class_sum;
      CLASS_CHAIN: class_store[class_address] <= chain;
      default: ;
    endcase
  end

  assign class_value = class_store[class_address];

  always_ff @(posedge clk) begin
    if (fix_last)
      chain <= 10'd0;
    else if (class_op == CLASS_CHAIN)
      chain <= {class_sum[8:0], 1'b0};
  end

  // symbol store: count, slot and rank of the next cell
  logic                   store_write;
  logic [SYMBOL_BITS-1:0] store_address;
  logic [27:0]            store_data;
  logic [SYMBOL_BITS-1:0] store_read_address;
  logic [8:0]             stored_count;
  logic [9:0]             stored_slot;
  logic [8:0]             stored_rank;

  (* ram_style = "distributed" *) logic [27:0] symbol_store [SYMBOLS];

  // scanner: from the first present symbol to the last, passing over absent ones
  // A present symbol's run waits in a register after its read, which keeps the store out of the
  // expander's paths. The scan address register also holds the symbol of each cell later on, so
  // the store's read address comes from one register.
  logic [SYMBOL_BITS-1:0] scan_address;
  logic                   cell_valid;
  logic [SYMBOL_BITS-1:0] cell_symbol;
  logic                   scan_active;
  logic                   room;
  logic                   issue;
  logic                   push;
  logic                   fetched_valid;
  logic [SYMBOL_BITS-1:0] fetched_symbol;
  logic [8:0]             fetched_count;

  assign push  = fetched_valid && room;
  assign issue = scan_active && (!fetched_valid || push);

  assign cell_symbol = scan_address;

  always_ff @(posedge clk) begin
    if (clear)
      cell_valid <= 1'b0;
    else
      cell_valid <= cell_issued;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      scan_active   <= 1'b0;
      fetched_valid <= 1'b0;
      run_valid     <= 1'b0;
    end else if (cell_issued) begin
      scan_address <= cell_found;
    end else if (spread_start) begin
      scan_address  <= first_symbol;
      scan_active   <= !rle;
      fetched_valid <= 1'b0;
    end else begin
      run_valid  <= push;
      run_symbol <= fetched_symbol;
      run_count  <= fetched_count;
      if (push)
        fetched_valid <= 1'b0;
      if (issue) begin
        scan_address <= scan_address + SYMBOL_BITS'(1);
        if (scan_address == last_symbol)
          scan_active <= 1'b0;
        if (stored_count != 9'd0) begin
          fetched_valid  <= 1'b1;
          fetched_symbol <= scan_address;
          fetched_count  <= stored_count;
        end
      end
    end
  end

  tab_expander #(.SYMBOL_BITS(SYMBOL_BITS)) expander (
    .clk,
    .clear      (clear || spread_start),
    .run_valid  (push),
    .run_symbol (fetched_symbol),
    .run_count  (fetched_count),
    .room,
    .ready,
    .take,
    .symbol_a,
    .symbol_b
  );

  // slot of each scanned symbol: pointer lookup, then the offset bit-reversed
  logic                   lookup_valid;
  logic [SYMBOL_BITS-1:0] lookup_symbol;
  logic [8:0]             lookup_count;
  logic                   units_valid;
  logic [SYMBOL_BITS-1:0] units_symbol;
  logic [8:0]             units_count;
  logic [3:0]             units_class;
  logic [9:0]             units;
  logic [9:0]             offset;
  logic [9:0]             slot;

  always_ff @(posedge clk) begin
    if (clear) begin
      lookup_valid <= 1'b0;
      units_valid  <= 1'b0;
    end else begin
      lookup_valid  <= run_valid;
      lookup_symbol <= run_symbol;
      lookup_count  <= run_count;
      units_valid   <= lookup_valid;
      units_symbol  <= lookup_symbol;
      units_count   <= lookup_count;
      units_class   <= class_address;
      units         <= class_value;
    end
  end

  assign offset = units << units_class;

  for (genvar i = 0; i < 10; i++) begin : g_slot
    assign slot[i] = offset[9 - i];
  end

  assign scanning = scan_active || fetched_valid || run_valid || lookup_valid || units_valid;

  // Each cell takes the next rank of its symbol, a read-modify-write in one cycle, so the next
  // cell of the same symbol reads the new rank straight from the store.
  always_comb begin
    store_write   = normalized_valid && normalized_kept;
    store_address = normalized_symbol;
    store_data    = {normalized, 19'd0};
    if (cell_valid) begin
      store_write   = 1'b1;
      store_address = cell_symbol;
      store_data    = {stored_count, stored_slot, stored_rank + 9'd1};
    end else if (fix_largest) begin
      store_write   = 1'b1;
      store_address = largest;
      store_data    = {fixed_count_r, 19'd0};
    end else if (units_valid) begin
      store_write   = 1'b1;
      store_address = units_symbol;
      store_data    = {units_count, slot, 9'd0};
    end
  end

  assign store_read_address = scan_address;

  always_ff @(posedge clk)
    if (store_write) symbol_store[store_address] <= store_data;

  assign {stored_count, stored_slot, stored_rank} = symbol_store[store_read_address];

  // cell with its symbol's count, slot and rank
  logic                   entry_valid;
  logic [8:0]             entry_state;
  logic [SYMBOL_BITS-1:0] entry_symbol;
  logic [8:0]             entry_count;
  logic [9:0]             entry_slot;
  logic [8:0]             entry_rank;

  always_ff @(posedge clk) begin
    if (clear)
      entry_valid <= 1'b0;
    else
      entry_valid <= cell_valid;
    entry_state  <= cell_state;
    entry_symbol <= cell_symbol;
    entry_count  <= stored_count;
    entry_slot   <= stored_slot;
    entry_rank   <= stored_rank;
  end

  tab_states #(.SYMBOL_BITS(SYMBOL_BITS)) states (
    .clk,
    .clear,
    .table_log,
    .in_valid  (entry_valid),
    .in_state  (entry_state),
    .in_symbol (entry_symbol),
    .in_count  (entry_count),
    .in_slot   (entry_slot),
    .in_rank   (entry_rank),
    .symbol_write,
    .symbol_address,
    .symbol_data,
    .state_write_a,
    .state_address_a,
    .state_data_a,
    .state_write_b,
    .state_address_b,
    .state_data_b
  );

`ifndef SYNTHESIS
  // The products of an FSE table stay below 2**21, and the counts never pass the table size. The checks wait 32
  // cycles from the start of the simulation, because until the table builder's reset state has reached them the
  // flags they read, which have no reset, hold the simulator's start values.
  int unsigned cycles_since_start;

  initial cycles_since_start = 0;

  always_ff @(posedge clk) begin
    if (cycles_since_start < 32) cycles_since_start <= cycles_since_start + 1;
    if (cycles_since_start >= 32 && product_valid && product_pass == PASS_NORMALIZE && product_kept &&
        present > 6'd1 && product[26:21] != 6'd0)
      $error("normalization product out of range: %0d", product);
    if (cycles_since_start >= 32 && fix_last && present > 6'd1 && remaining[10])
      $error("normalized counts sum to more than the table size %0d", table_size);
  end
`endif

endmodule
