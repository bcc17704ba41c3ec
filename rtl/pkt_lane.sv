// Peak-tracker lane

module pkt_lane
  import pkt_pkg::*;
#(
  parameter int LANE = 0
) (
  // clocks and resets
  input  logic                 core_clk,
  input  logic [3:0]           shift_clk,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic                 rst_n,

  // operation into the lane entry register
  input  logic [2:0]           op_kind,
  input  logic [7:0]           op_pixel,
  input  logic [10:0]          op_bin,

  // readout chain
  input  logic                 chain_in_valid,
  input  logic [SET_BITS-1:0]  chain_in_set,
  input  logic [CANDIDATES-1:0] chain_in_poisoned,
  output logic                 chain_out_valid,
  output logic [SET_BITS-1:0]  chain_out_set,
  output logic [CANDIDATES-1:0] chain_out_poisoned,

  // memory BIST
  input  logic                 bist_enable,
  input  logic                 bist_a_men,
  input  logic                 bist_a_wen,
  input  logic                 bist_a_ren,
  input  logic                 bist_b_men,
  input  logic                 bist_b_wen,
  input  logic                 bist_b_ren,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_pattern,
  input  logic                 bist_check,
  input  logic                 bist_check_port_b,
  input  logic                 bist_expect,
  output logic                 bist_fail
);

  localparam int FIELD_BITS = CENTER_BITS + COUNT_BITS + CONFIDENCE_BITS;
  localparam int SUM_BITS = COUNT_BITS + 2;

  typedef logic [FIELD_BITS-1:0] fields_t;
  typedef logic [SUM_BITS-1:0] sum_t;

  // Select the clocks of the scan groups and the macros
  logic [CANDIDATES-1:0] group_clock;
  logic                  memory_clock;

  for (genvar g = 0; g < CANDIDATES; g++) begin : g_group_clock
    pkt_clock_mux u_clock_mux (
      .functional_clock(core_clk),
      .test_clock(shift_clk[g]),
      .test_mode(test_mode),
      .clock(group_clock[g])
    );
  end

  pkt_clock_mux u_memory_clock_mux (
    .functional_clock(core_clk),
    .test_clock(shift_clk[0]),
    .test_mode(test_mode),
    .clock(memory_clock)
  );

  // Register the entry
  logic [2:0]  entry_kind;
  logic [7:0]  entry_pixel;
  logic [10:0] entry_bin;
  logic        entry_reads;

  always_ff @(posedge group_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      entry_kind <= OP_IDLE;
    end else begin
      entry_kind <= op_kind;
    end
  end

  always_ff @(posedge group_clock[0]) begin
    entry_pixel <= op_pixel;
    entry_bin <= op_bin;
  end

  assign entry_reads = (entry_kind == OP_TIMESTAMP) || (entry_kind == OP_SWEEP) || (entry_kind == OP_READOUT);

  // Find the ops that write back from the read stage
  logic [2:0]  access_kind;
  logic [7:0]  access_pixel;
  logic [10:0] access_bin;
  logic [2:0]  read_kind;
  logic [7:0]  read_pixel;
  logic [10:0] read_bin;
  logic        sweep_valid;
  logic [7:0]  sweep_pixel;
  logic        update_valid;
  logic [7:0]  update_pixel;
  logic        access_rewrites;
  logic        read_rewrites;

  assign access_rewrites = (access_kind == OP_TIMESTAMP) || (access_kind == OP_READOUT) || (access_kind == OP_CLEAR);
  assign read_rewrites = (read_kind == OP_TIMESTAMP) || (read_kind == OP_READOUT) || (read_kind == OP_CLEAR);

  // Match the entry pixel against every write in flight
  logic newest_hit;
  logic newest_sweep_hit;
  logic update_hit;
  logic history_hit;

  assign newest_hit = access_rewrites && (access_pixel == entry_pixel);
  assign newest_sweep_hit = (read_kind == OP_SWEEP) && (read_pixel == entry_pixel);
  assign update_hit = (read_rewrites && (read_pixel == entry_pixel)) || (sweep_valid && (sweep_pixel == entry_pixel));
  assign history_hit = update_valid && (update_pixel == entry_pixel);

  // Register the bypass selects, newest source first
  logic access_take_timestamp;
  logic access_take_sweep;
  logic access_take_update;
  logic access_take_history;
  logic access_take_memory;

  always_ff @(posedge group_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      access_kind <= OP_IDLE;
      access_take_timestamp <= 1'b0;
      access_take_sweep <= 1'b0;
      access_take_update <= 1'b0;
      access_take_history <= 1'b0;
      access_take_memory <= 1'b1;
    end else begin
      access_kind <= entry_kind;
      access_take_timestamp <= entry_reads && newest_hit && (access_kind == OP_TIMESTAMP);
      access_take_sweep <= entry_reads && !newest_hit && newest_sweep_hit;
      access_take_update <= entry_reads && !newest_hit && !newest_sweep_hit && update_hit;
      access_take_history <= entry_reads && !newest_hit && !newest_sweep_hit && !update_hit && history_hit;
      access_take_memory <= !(newest_hit || newest_sweep_hit || update_hit || history_hit);
    end
  end

  always_ff @(posedge group_clock[1]) begin
    access_pixel <= entry_pixel;
    access_bin <= entry_bin;
  end

  // Update the window and recenter copies as a configuration op leaves the access stage
  logic       access_config;
  logic [5:0] config_window;
  logic [2:0] config_recenter;

  assign access_config = (access_kind == OP_CONFIG);

  always_ff @(posedge group_clock[2] or negedge rst_n) begin
    if (!rst_n) begin
      config_window <= 6'd8;
      config_recenter <= 3'd2;
    end else begin
      if (access_config && (access_pixel[3:0] == CFG_WINDOW)) begin
        config_window <= access_bin[5:0];
      end
      if (access_config && (access_pixel[3:0] == CFG_RECENTER)) begin
        config_recenter <= access_bin[2:0];
      end
    end
  end

  // Clamp the window bounds to the center range
  logic [CENTER_BITS-1:0] access_position;
  logic [CENTER_BITS:0]   low_sum;
  logic [CENTER_BITS:0]   high_sum;
  logic [CENTER_BITS-1:0] access_low;
  logic [CENTER_BITS-1:0] access_high;

  assign access_position = {access_bin, 1'b0};
  assign low_sum = {1'b0, access_position} - {{(CENTER_BITS-5){1'b0}}, config_window};
  assign high_sum = {1'b0, access_position} + {{(CENTER_BITS-5){1'b0}}, config_window};
  assign access_low = low_sum[CENTER_BITS] ? '0 : low_sum[CENTER_BITS-1:0];
  assign access_high = high_sum[CENTER_BITS] ? '1 : high_sum[CENTER_BITS-1:0];

  // Split the position at the recenter shift
  logic [CENTER_BITS-1:0] access_position_high;
  logic [6:0]             access_low_mask;
  logic [6:0]             access_position_low;
  logic [7:0]             access_shift_select;

  assign access_position_high = access_position >> config_recenter;
  assign access_low_mask = ~(7'h7F << config_recenter);
  assign access_position_low = access_position[6:0] & access_low_mask;

  // Decode the recenter shift, so that the loop shifts the center with one AND-OR level
  assign access_shift_select = 8'b1 << config_recenter;

  // Register the read stage control
  logic                   read_from_memory;
  logic [CENTER_BITS-1:0] read_low;
  logic [CENTER_BITS-1:0] read_high;
  logic [7:0]             read_shift_select;
  logic [CENTER_BITS-1:0] read_position_high;
  logic [6:0]             read_position_low;
  logic [6:0]             read_low_mask;
  logic [CENTER_BITS-1:0] read_position;

  always_ff @(posedge group_clock[3] or negedge rst_n) begin
    if (!rst_n) begin
      read_from_memory <= 1'b1;
    end else begin
      read_from_memory <= access_take_memory;
    end
  end

  always_ff @(posedge group_clock[3] or negedge rst_n) begin
    if (!rst_n) begin
      read_kind <= OP_IDLE;
    end else begin
      read_kind <= access_kind;
    end
  end

  always_ff @(posedge group_clock[2]) begin
    read_pixel <= access_pixel;
    read_bin <= access_bin;
    read_high <= access_high;
  end

  always_ff @(posedge group_clock[0]) begin
    read_low <= access_low;
  end

  always_ff @(posedge group_clock[1]) begin
    read_shift_select <= access_shift_select;
  end

  always_ff @(posedge group_clock[3]) begin
    read_position_high <= access_position_high;
    read_position_low <= access_position_low;
    read_low_mask <= access_low_mask;
  end

  assign read_position = {read_bin, 1'b0};

  // Update the sweep copies as a configuration op leaves the read stage.
  // The sweep stage reads aging and confidence one stage later, which is safe because an idle slot always
  // follows the last sweep op.
  logic        read_config;
  logic [7:0]  aging_decoded;
  logic [5:0]  config_merge;
  logic [10:0] config_confidence;
  logic        inject_armed;
  logic [1:0]  inject_slot;
  logic        update_load;

  assign read_config = (read_kind == OP_CONFIG);

  // Keep the aging shift decoded, bit K - 1 for shift K, so that the sweep shifts with one AND-OR level
  assign aging_decoded = 8'b1 << read_bin[2:0];

  always_ff @(posedge group_clock[3] or negedge rst_n) begin
    if (!rst_n) begin
      config_confidence <= 11'd16;
    end else begin
      if (read_config && (read_pixel[3:0] == CFG_CONFIDENCE)) begin
        config_confidence <= read_bin;
      end
    end
  end

  always_ff @(posedge group_clock[2] or negedge rst_n) begin
    if (!rst_n) begin
      config_merge <= 6'd4;
    end else begin
      if (read_config && (read_pixel[3:0] == CFG_MERGE)) begin
        config_merge <= read_bin[5:0];
      end
    end
  end

  // Arm the parity injection, and disarm it on the next write
  always_ff @(posedge group_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      inject_armed <= 1'b0;
      inject_slot <= 2'd0;
    end else begin
      if (read_config && (read_pixel[3:0] == CFG_PARITY_INJECT)) begin
        inject_armed <= read_bin[4] && (read_bin[3:2] == 2'(LANE));
        inject_slot <= read_bin[1:0];
      end else if (update_load) begin
        inject_armed <= 1'b0;
      end
    end
  end

  // Merge the registered bypass sources ahead of the update loop.
  // A readout or clear one op ahead selects none of them and so hands on the empty set.
  fields_t               sorted_fields [CANDIDATES];
  fields_t               bypass_sorted_fields [CANDIDATES];
  logic [CANDIDATES-1:0] sorted_poisoned;
  fields_t               update_fields [CANDIDATES];
  logic [CANDIDATES-1:0] update_poisoned;
  fields_t               history_fields [CANDIDATES];
  logic [CANDIDATES-1:0] history_poisoned;
  fields_t               registered_fields [CANDIDATES];
  logic [CANDIDATES-1:0] registered_poisoned;

  // Combine the sources with one AND-OR level, because at most one select is set
  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      registered_fields[k] = bypass_sorted_fields[k] | ({FIELD_BITS{access_take_update}} & update_fields[k]) | ({FIELD_BITS{access_take_history}} & history_fields[k]);
      registered_poisoned[k] = (access_take_sweep && sorted_poisoned[k]) || (access_take_update && update_poisoned[k]) || (access_take_history && history_poisoned[k]);
    end
  end

  // Bypass and update sets
  logic [WORD_BITS-1:0]  memory_data [CANDIDATES];
  fields_t               bypass_fields [CANDIDATES];
  fields_t               timestamp_fields [CANDIDATES];
  logic [CANDIDATES-1:0] bypass_poisoned;
  logic [CANDIDATES-1:0] timestamp_poisoned;

  // Register the read data, one slot per group clock.
  // The parity of each half is checked ahead of the register, except for bit 30, which lies at the far end of the
  // macro's pin edge from the rest of the low half and is joined in the loop from the stored parity bits.
  // Second copies of each center and count serve the update loop alone, because the first copy also drives the
  // sweep sums, the chain and the compaction. The copies are stored inverted so that synthesis cannot merge them.
  logic [WORD_BITS-1:0]   read_word [CANDIDATES];
  logic [CENTER_BITS-1:0] loop_center [CANDIDATES];
  logic [COUNT_BITS-1:0]  loop_count [CANDIDATES];
  logic [CANDIDATES-1:0]  slot_poisoned;

  for (genvar j = 0; j < CANDIDATES; j++) begin : g_read_word
    fields_t                fields;
    logic [CENTER_BITS-1:0] center_inverted;
    logic [COUNT_BITS-1:0]  count_inverted;
    logic [1:0]             parity;
    logic                   low_fold;
    logic                   low_parity_good;
    logic                   high_parity_good;
    logic                   bypassed_poisoned;

    always_ff @(posedge group_clock[j]) begin
      fields <= bypass_fields[j];
      center_inverted <= ~bypass_fields[j][CENTER_BITS-1:0];
      count_inverted <= ~bypass_fields[j][CENTER_BITS+COUNT_BITS-1:CENTER_BITS];
      parity <= access_take_memory ? memory_data[j][WORD_BITS-1:FIELD_BITS] : 2'b00;
      low_fold <= ^memory_data[j][14:0];
      high_parity_good <= ^{memory_data[j][31], memory_data[j][29:15]};
      bypassed_poisoned <= bypass_poisoned[j];
    end

    assign read_word[j] = {parity, fields};
    assign loop_center[j] = ~center_inverted;
    assign loop_count[j] = ~count_inverted;

    // Check the parity of a word from the macro, else take the bypassed flag
    assign low_parity_good = low_fold ^ parity[0];
    assign slot_poisoned[j] = read_from_memory ? !(low_parity_good && high_parity_good) : bypassed_poisoned;
  end

  // Run the slot datapaths
  logic [CANDIDATES-1:0]      slot_empty;
  logic [CANDIDATES-1:0]      slot_valid;
  logic [CANDIDATES-1:0]      slot_in_window;
  logic [COUNT_BITS-1:0]      slot_next_count [CANDIDATES];
  logic [CENTER_BITS-1:0]     slot_next_center [CANDIDATES];
  logic [CENTER_BITS-1:0]     read_center [CANDIDATES];
  logic [COUNT_BITS-1:0]      read_count [CANDIDATES];
  logic [CONFIDENCE_BITS-1:0] read_confidence [CANDIDATES];
  fields_t                    read_fields [CANDIDATES];
  fields_t                    next_fields [CANDIDATES];

  for (genvar j = 0; j < CANDIDATES; j++) begin : g_slot
    assign read_fields[j] = read_word[j][FIELD_BITS-1:0];
    assign read_center[j] = read_word[j][CENTER_BITS-1:0];
    assign read_count[j] = read_word[j][CENTER_BITS+COUNT_BITS-1:CENTER_BITS];
    assign read_confidence[j] = read_word[j][FIELD_BITS-1:CENTER_BITS+COUNT_BITS];

    pkt_slot u_slot (
      .poisoned(slot_poisoned[j]),
      .loop_center(loop_center[j]),
      .loop_count(loop_count[j]),
      .window_low(read_low),
      .window_high(read_high),
      .shift_select(read_shift_select),
      .position_high(read_position_high),
      .position_low(read_position_low),
      .low_mask(read_low_mask),
      .empty(slot_empty[j]),
      .valid(slot_valid[j]),
      .in_window(slot_in_window[j]),
      .next_count(slot_next_count[j]),
      .next_center(slot_next_center[j])
    );

    assign next_fields[j] = {read_confidence[j], slot_next_count[j], slot_next_center[j]};
  end

  // Pick the lowest matching slot
  logic [CANDIDATES-1:0] slot_match;
  logic [CANDIDATES-1:0] lowest_match;
  logic                  any_match;

  assign slot_match = slot_valid & slot_in_window;
  assign any_match = |slot_match;

  always_comb begin
    for (int j = 0; j < CANDIDATES; j++) begin
      lowest_match[j] = slot_match[j];
      for (int i = 0; i < j; i++) begin
        if (slot_match[i]) begin
          lowest_match[j] = 1'b0;
        end
      end
    end
  end

  // Compare the counts beside the window compares
  logic same_count [CANDIDATES][CANDIDATES];

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = 0; j < CANDIDATES; j++) begin
        same_count[i][j] = (i == j);
        if (i < j) begin
          same_count[i][j] = (loop_count[i] == loop_count[j]);
        end
      end
    end
  end

  // Check the order of the classes: valid, then empty, then poisoned.
  // Counts are not compared, because every write is sorted and only a parity failure can break the order.
  logic [1:0] slot_class [CANDIDATES];
  logic       in_order;

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      slot_class[k] = slot_poisoned[k] ? 2'd2 : (slot_valid[k] ? 2'd0 : 2'd1);
    end
  end

  always_comb begin
    in_order = 1'b1;
    for (int k = 0; k < CANDIDATES - 1; k++) begin
      if ((slot_empty[k] && slot_valid[k+1]) || (slot_poisoned[k] && !slot_poisoned[k+1])) begin
        in_order = 1'b0;
      end
    end
  end

  // Place a match at slot j from the count compares alone.
  // The updated candidate moves up to the first slot with its old count, and the slots from there to j - 1 move
  // down by one.
  logic moves_down [CANDIDATES][CANDIDATES];
  logic receives_update [CANDIDATES][CANDIDATES];

  always_comb begin
    for (int j = 0; j < CANDIDATES; j++) begin
      for (int k = 0; k < CANDIDATES; k++) begin
        moves_down[j][k] = 1'b0;
        for (int i = 0; i < k; i++) begin
          moves_down[j][k] = moves_down[j][k] || same_count[i][j];
        end
        receives_update[j][k] = !moves_down[j][k] && same_count[k][j];
        if (k > j) begin
          moves_down[j][k] = 1'b0;
          receives_update[j][k] = 1'b0;
        end
      end
    end
  end

  // Fill the first empty slot, else replace the last valid one
  logic [CANDIDATES-1:0] first_empty;
  logic [CANDIDATES-1:0] last_valid;
  logic [CANDIDATES-1:0] take_arrival;
  logic                  any_empty;
  fields_t               arrival_fields;

  assign any_empty = |slot_empty;
  assign arrival_fields = {{CONFIDENCE_BITS{1'b0}}, {{(COUNT_BITS-1){1'b0}}, 1'b1}, read_position};

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      if (k == 0) begin
        first_empty[k] = slot_empty[k];
      end else begin
        first_empty[k] = slot_empty[k] && slot_valid[k-1];
      end
      if (k == CANDIDATES - 1) begin
        last_valid[k] = slot_valid[k];
      end else begin
        last_valid[k] = slot_valid[k] && !slot_valid[k+1];
      end
      take_arrival[k] = in_order && (any_empty ? first_empty[k] : last_valid[k]);
    end
  end

  // Rank each slot for the compaction: valid, then empty, then poisoned, each in slot order
  logic [1:0]            compact_rank [CANDIDATES];
  fields_t               compact_fields [CANDIDATES];
  logic [CANDIDATES-1:0] compact_poisoned;

  always_comb begin
    for (int j = 0; j < CANDIDATES; j++) begin
      compact_rank[j] = '0;
      for (int i = 0; i < CANDIDATES; i++) begin
        if ((i < j) && (slot_class[i] <= slot_class[j])) begin
          compact_rank[j] = compact_rank[j] + 1'b1;
        end
        if ((i > j) && (slot_class[i] < slot_class[j])) begin
          compact_rank[j] = compact_rank[j] + 1'b1;
        end
      end
    end
  end

  // Compact the set beside the match, so that it reaches the slot results as one term
  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      compact_fields[k] = '0;
      compact_poisoned[k] = 1'b0;
      for (int j = 0; j < CANDIDATES; j++) begin
        if (compact_rank[j] == 2'(k)) begin
          compact_fields[k] = compact_fields[k] | read_fields[j];
          compact_poisoned[k] = slot_poisoned[j];
        end
      end
      timestamp_poisoned[k] = in_order ? slot_poisoned[k] : compact_poisoned[k];
    end
  end

  // Decode the selects of every destination slot, once for the read word's bypass and once for the update
  // register. Each select drives the field bits of one slot only, and has the bypass or update condition folded
  // in, so that the update loop passes a single AND-OR level after the slot datapaths. An in-order set takes the
  // match's placement or the arrival, and a set out of order drops the arrival and is compacted.
  localparam int BYPASS = 0;
  localparam int UPDATE = 1;

  logic                  loop_enable [2];
  logic [CANDIDATES-1:0] select_update [2][CANDIDATES];
  logic [CANDIDATES-1:0] select_above [2];
  logic [CANDIDATES-1:0] select_own [2];
  logic [CANDIDATES-1:0] select_fresh [2];
  logic                  select_compact [2];
  fields_t               loop_fields [2][CANDIDATES];

  assign loop_enable[BYPASS] = access_take_timestamp;
  assign loop_enable[UPDATE] = (read_kind == OP_TIMESTAMP);

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      select_compact[d] = loop_enable[d] && !in_order;
      for (int k = 0; k < CANDIDATES; k++) begin
        select_above[d][k] = 1'b0;
        select_own[d][k] = !any_match && !take_arrival[k];
        for (int j = 0; j < CANDIDATES; j++) begin
          select_update[d][k][j] = loop_enable[d] && in_order && lowest_match[j] && receives_update[j][k];
          select_above[d][k] = select_above[d][k] || (lowest_match[j] && moves_down[j][k]);
          select_own[d][k] = select_own[d][k] || (lowest_match[j] && !moves_down[j][k] && !receives_update[j][k]);
        end
        select_above[d][k] = loop_enable[d] && in_order && select_above[d][k];
        select_own[d][k] = loop_enable[d] && in_order && select_own[d][k];
        select_fresh[d][k] = loop_enable[d] && in_order && !any_match && take_arrival[k];
      end
    end
  end

  // Combine the slot results with one AND-OR level, because at most one select is set
  always_comb begin
    for (int d = 0; d < 2; d++) begin
      for (int k = 0; k < CANDIDATES; k++) begin
        loop_fields[d][k] = ({FIELD_BITS{select_own[d][k]}} & read_fields[k]) | ({FIELD_BITS{select_fresh[d][k]}} & arrival_fields) | ({FIELD_BITS{select_compact[d]}} & compact_fields[k]);
        if (k > 0) begin
          loop_fields[d][k] = loop_fields[d][k] | ({FIELD_BITS{select_above[d][k]}} & read_fields[k-1]);
        end
        for (int j = 0; j < CANDIDATES; j++) begin
          loop_fields[d][k] = loop_fields[d][k] | ({FIELD_BITS{select_update[d][k][j]}} & next_fields[j]);
        end
      end
    end
  end

  // Bypass a registered source or the slot results, else pass the macro word.
  // A timestamp one op ahead excludes the registered sources, so the two never overlap. The macro word enters
  // through a mux at the register, because in a wider AND-OR synthesis puts the late read data at the far end
  // of a chain.
  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      bypass_fields[k] = access_take_memory ? memory_data[k][FIELD_BITS-1:0] : (registered_fields[k] | loop_fields[BYPASS][k]);
      bypass_poisoned[k] = access_take_timestamp ? timestamp_poisoned[k] : registered_poisoned[k];
      timestamp_fields[k] = loop_fields[UPDATE][k];
    end
  end

  // Add two sums with a Kogge-Stone prefix over generate and propagate, written out so that synthesis keeps a
  // logarithmic carry depth (the merge compares and partner sums lie on the loop from the read word to the sweep)
  function automatic sum_t prefix_add(input sum_t a, input sum_t b, input logic carry_in);
    sum_t generate_bits;
    sum_t propagate_bits;
    sum_t generate_next;
    sum_t propagate_next;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int distance = 1; distance < SUM_BITS; distance = distance * 2) begin
      generate_next = generate_bits;
      propagate_next = propagate_bits;
      for (int b = distance; b < SUM_BITS; b++) begin
        generate_next[b] = generate_bits[b] | (propagate_bits[b] & generate_bits[b-distance]);
        propagate_next[b] = propagate_bits[b] & propagate_bits[b-distance];
      end
      generate_bits = generate_next;
      propagate_bits = propagate_next;
    end
    return (a ^ b) ^ {generate_bits[SUM_BITS-2:0], carry_in};
  endfunction

  // Reduce three sums to two in one full-adder level: a + b + c = sum + carry, returned as {carry, sum}
  // The function returns both rather than through output arguments, which Icarus Verilog does not take.
  function automatic logic [2*SUM_BITS-1:0] carry_save(input sum_t a, input sum_t b, input sum_t c);
    sum_t carry_bits;
    carry_bits = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry_bits, a ^ b ^ c};
  endfunction

  // Find the merge partners of the sweep.
  // |ci - cj| <= merge holds when ci - cj - merge - 1 and cj - ci - merge - 1 are both negative, which
  // needs only the sign of two three-operand sums: one carry-save level ahead of a prefix adder.
  logic                   close [CANDIDATES][CANDIDATES];
  logic                   merges_into [CANDIDATES][CANDIDATES];
  logic [CANDIDATES-1:0]  merged_away;
  sum_t                   merge_limit;
  sum_t                   ahead_sum;
  sum_t                   ahead_carry;
  sum_t                   behind_sum;
  sum_t                   behind_carry;
  sum_t                   ahead;
  sum_t                   behind;

  assign merge_limit = ~{{(SUM_BITS-6){1'b0}}, config_merge};

  always_comb begin
    ahead = '0;
    behind = '0;
    ahead_sum = '0;
    ahead_carry = '0;
    behind_sum = '0;
    behind_carry = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = 0; j < CANDIDATES; j++) begin
        close[i][j] = 1'b0;
      end
      for (int j = i + 1; j < CANDIDATES; j++) begin
        {ahead_carry, ahead_sum} = carry_save({{(SUM_BITS-CENTER_BITS){1'b0}}, read_center[i]},
                                              ~{{(SUM_BITS-CENTER_BITS){1'b0}}, read_center[j]}, merge_limit);
        {behind_carry, behind_sum} = carry_save({{(SUM_BITS-CENTER_BITS){1'b0}}, read_center[j]},
                                                ~{{(SUM_BITS-CENTER_BITS){1'b0}}, read_center[i]}, merge_limit);
        ahead = prefix_add(ahead_sum, ahead_carry, 1'b1);
        behind = prefix_add(behind_sum, behind_carry, 1'b1);
        close[i][j] = ahead[SUM_BITS-1] && behind[SUM_BITS-1];
      end
    end
  end

  always_comb begin
    merged_away = '0;
    for (int j = 0; j < CANDIDATES; j++) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        merges_into[j][i] = 1'b0;
      end
    end
    for (int j = 1; j < CANDIDATES; j++) begin
      for (int i = 0; i < j; i++) begin
        if (slot_valid[j] && !merged_away[j] && slot_valid[i] && !merged_away[i] && close[i][j]) begin
          merges_into[j][i] = 1'b1;
          merged_away[j] = 1'b1;
        end
      end
    end
  end

  // Add every set of merge partners beside the compares, so that the merge only selects a saturated sum.
  // Slot i can take the slots i + 1 to 3, so bit b of a partner set stands for slot i + 1 + b.
  localparam int PARTNER_SETS = 1 << (CANDIDATES - 1);

  logic [COUNT_BITS-1:0] partner_count [CANDIDATES][PARTNER_SETS];
  sum_t                  operands [CANDIDATES];
  int                    operand_count;
  sum_t                  first_sum;
  sum_t                  first_carry;
  sum_t                  second_sum;
  sum_t                  second_carry;
  sum_t                  total;

  // Each sum takes carry-save levels down to two operands, then one prefix adder
  always_comb begin
    total = '0;
    first_sum = '0;
    first_carry = '0;
    second_sum = '0;
    second_carry = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int set = 0; set < PARTNER_SETS; set++) begin
        for (int k = 0; k < CANDIDATES; k++) begin
          operands[k] = '0;
        end
        operands[0] = {2'b00, read_count[i]};
        operand_count = 1;
        for (int b = 0; b < CANDIDATES - 1; b++) begin
          if (((set >> b) & 1) && (i + 1 + b < CANDIDATES)) begin
            operands[operand_count] = {2'b00, read_count[i+1+b]};
            operand_count = operand_count + 1;
          end
        end
        case (operand_count)
          1: total = operands[0];
          2: total = prefix_add(operands[0], operands[1], 1'b0);
          3: begin
            {first_carry, first_sum} = carry_save(operands[0], operands[1], operands[2]);
            total = prefix_add(first_sum, first_carry, 1'b0);
          end
          default: begin
            {first_carry, first_sum} = carry_save(operands[0], operands[1], operands[2]);
            {second_carry, second_sum} = carry_save(first_sum, first_carry, operands[3]);
            total = prefix_add(second_sum, second_carry, 1'b0);
          end
        endcase
        partner_count[i][set] = (total[SUM_BITS-1:COUNT_BITS] != 2'b00) ? '1 : total[COUNT_BITS-1:0];
      end
    end
  end

  // Select the saturated merged count
  logic [CANDIDATES-2:0] partner_set [CANDIDATES];
  logic [COUNT_BITS-1:0] merged_count [CANDIDATES];

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      partner_set[i] = '0;
      for (int b = 0; b < CANDIDATES - 1; b++) begin
        if (i + 1 + b < CANDIDATES) begin
          partner_set[i][b] = merges_into[i+1+b][i];
        end
      end
      merged_count[i] = partner_count[i][partner_set[i]];
    end
  end

  // Keep the larger confidence of a merge.
  // The pairwise compares run beside the merge compares; ties go to the lower slot.
  logic confidence_wins [CANDIDATES][CANDIDATES];
  logic merge_member [CANDIDATES][CANDIDATES];
  logic largest [CANDIDATES][CANDIDATES];
  logic [CONFIDENCE_BITS-1:0] merged_confidence [CANDIDATES];

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      for (int m = 0; m < CANDIDATES; m++) begin
        if (k < m) begin
          confidence_wins[k][m] = (read_confidence[k] >= read_confidence[m]);
        end else begin
          confidence_wins[k][m] = (read_confidence[k] > read_confidence[m]);
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int k = 0; k < CANDIDATES; k++) begin
        merge_member[i][k] = (k == i) || ((k > i) && merges_into[k][i]);
      end
      merged_confidence[i] = '0;
      for (int k = i; k < CANDIDATES; k++) begin
        largest[i][k] = merge_member[i][k];
        for (int m = i; m < CANDIDATES; m++) begin
          if ((m != k) && merge_member[i][m] && !confidence_wins[k][m]) begin
            largest[i][k] = 1'b0;
          end
        end
        merged_confidence[i] = merged_confidence[i] | ({CONFIDENCE_BITS{largest[i][k]}} & read_confidence[k]);
      end
    end
  end

  // Register the sweep stage, one slot per group clock
  always_ff @(posedge group_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      sweep_valid <= 1'b0;
    end else begin
      sweep_valid <= (read_kind == OP_SWEEP);
    end
  end

  always_ff @(posedge group_clock[1]) begin
    sweep_pixel <= read_pixel;
  end

  // Step the confidence and age each swept slot.
  // A second copy of each merged count, stored inverted so that synthesis keeps it, drives the order compares
  // alone, because the first copy also drives the aging shifters and the confidence compare.
  fields_t               sweep_fields [CANDIDATES];
  logic [COUNT_BITS-1:0] sweep_merged [CANDIDATES];
  logic [CANDIDATES-1:0] sweep_slot_valid;
  logic [CANDIDATES-1:0] sweep_slot_poisoned;

  for (genvar j = 0; j < CANDIDATES; j++) begin : g_sweep_slot
    logic [CENTER_BITS-1:0]     center;
    logic [COUNT_BITS-1:0]      merged;
    logic [COUNT_BITS-1:0]      order_count_inverted;
    logic [CONFIDENCE_BITS-1:0] confidence;
    logic                       valid;
    logic                       poisoned;
    logic                       confident;
    logic [CONFIDENCE_BITS-1:0] stepped;
    logic [6:0]                 aging_select;
    logic [COUNT_BITS-1:0]      aging_loss;
    logic [COUNT_BITS-1:0]      aged;

    // Keep a copy of the decoded aging shift for each slot, so that the select drives one shifter only
    always_ff @(posedge group_clock[j] or negedge rst_n) begin
      if (!rst_n) begin
        aging_select <= 7'b0001000;
      end else if (read_config && (read_pixel[3:0] == CFG_AGING)) begin
        aging_select <= aging_decoded[7:1];
      end
    end

    always_ff @(posedge group_clock[j]) begin
      center <= read_center[j];
      merged <= merged_count[j];
      order_count_inverted <= ~merged_count[j];
      confidence <= merged_confidence[j];
      valid <= slot_valid[j] && !merged_away[j];
      poisoned <= slot_poisoned[j];
    end

    assign confident = (merged >= {{(COUNT_BITS-11){1'b0}}, config_confidence});

    always_comb begin
      stepped = confidence;
      if (confident && (confidence != '1)) begin
        stepped = confidence + 1'b1;
      end
      if (!confident && (confidence != '0)) begin
        stepped = confidence - 1'b1;
      end
    end

    // Shift by the decoded aging select; no select bit is set when aging is off
    always_comb begin
      aging_loss = '0;
      for (int k = 1; k < 8; k++) begin
        aging_loss = aging_loss | ({COUNT_BITS{aging_select[k-1]}} & (merged >> k));
      end
    end

    assign aged = merged - aging_loss;
    assign sweep_merged[j] = ~order_count_inverted;
    assign sweep_fields[j] = {stepped, aged, center};
    assign sweep_slot_valid[j] = valid;
    assign sweep_slot_poisoned[j] = poisoned;
  end

  // Order the swept set by merged count with ties in slot order, then empty, then poisoned.
  // Aging never reverses two counts, so the compares run beside the aging.
  logic [1:0] sweep_class [CANDIDATES];
  logic       goes_before [CANDIDATES][CANDIDATES];
  logic [1:0] sweep_rank [CANDIDATES];

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      sweep_class[k] = sweep_slot_poisoned[k] ? 2'd2 : (sweep_slot_valid[k] ? 2'd0 : 2'd1);
    end
  end

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      goes_before[i][i] = 1'b0;
      for (int j = i + 1; j < CANDIDATES; j++) begin
        goes_before[j][i] = (sweep_class[j] < sweep_class[i]) || (sweep_slot_valid[i] && sweep_slot_valid[j] && (sweep_merged[j] > sweep_merged[i]));
        goes_before[i][j] = !goes_before[j][i];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < CANDIDATES; j++) begin
      sweep_rank[j] = '0;
      for (int i = 0; i < CANDIDATES; i++) begin
        if ((i != j) && goes_before[i][j]) begin
          sweep_rank[j] = sweep_rank[j] + 1'b1;
        end
      end
    end
  end

  // Place each valid slot at its rank
  logic sweep_place [CANDIDATES][CANDIDATES];

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      for (int j = 0; j < CANDIDATES; j++) begin
        sweep_place[k][j] = (sweep_rank[j] == 2'(k)) && sweep_slot_valid[j];
      end
    end
  end

  // Write empty slots as the empty word and poisoned slots as the poisoned word
  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      sorted_fields[k] = '0;
      sorted_poisoned[k] = 1'b0;
      for (int j = 0; j < CANDIDATES; j++) begin
        sorted_fields[k] = sorted_fields[k] | ({FIELD_BITS{sweep_place[k][j]}} & sweep_fields[j]);
        if ((sweep_rank[j] == 2'(k)) && sweep_slot_poisoned[j]) begin
          sorted_poisoned[k] = 1'b1;
        end
      end
    end
  end

  // Fold the sweep bypass select into the placement, so that the swept slot passes one AND-OR level on its
  // way to the bypass
  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      bypass_sorted_fields[k] = '0;
      for (int j = 0; j < CANDIDATES; j++) begin
        bypass_sorted_fields[k] = bypass_sorted_fields[k] | ({FIELD_BITS{access_take_sweep && sweep_place[k][j]}} & sweep_fields[j]);
      end
    end
  end

  // Load the update register from the arrival, the sweep, or the empty set
  logic [CANDIDATES-1:0] update_inject;

  assign update_load = sweep_valid || read_rewrites;

  always_ff @(posedge group_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= update_load;
    end
  end

  always_ff @(posedge group_clock[0]) begin
    update_pixel <= sweep_valid ? sweep_pixel : read_pixel;
  end

  // Load the slot results or the swept set.
  // The slot results are already gated by the timestamp op, so the swept set only has to give way to it.
  logic update_take_sweep;

  assign update_take_sweep = sweep_valid && (read_kind != OP_TIMESTAMP);

  for (genvar j = 0; j < CANDIDATES; j++) begin : g_update_slot
    fields_t fields;
    logic    poisoned;
    logic    inject;

    always_ff @(posedge group_clock[j] or negedge rst_n) begin
      if (!rst_n) begin
        inject <= 1'b0;
      end else begin
        inject <= update_load && inject_armed && (inject_slot == 2'(j));
      end
    end

    always_ff @(posedge group_clock[j]) begin
      fields <= timestamp_fields[j] | ({FIELD_BITS{update_take_sweep}} & sorted_fields[j]);
      if (read_kind == OP_TIMESTAMP) begin
        poisoned <= timestamp_poisoned[j];
      end else if (sweep_valid) begin
        poisoned <= sorted_poisoned[j];
      end else begin
        poisoned <= 1'b0;
      end
    end

    assign update_fields[j] = fields;
    assign update_poisoned[j] = poisoned;
    assign update_inject[j] = inject;
  end

  // Encode the write: parity, poisoned slots as zero, then the injected inversion
  logic [WORD_BITS-1:0] write_data [CANDIDATES];

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      write_data[k] = {!(^update_fields[k][29:15]), !(^update_fields[k][14:0]), update_fields[k]};
      if (update_poisoned[k]) begin
        write_data[k] = POISON_WORD;
      end
      write_data[k][WORD_BITS-1:FIELD_BITS] = write_data[k][WORD_BITS-1:FIELD_BITS] ^ {2{update_inject[k]}};
    end
  end

  // Keep the set written on the last edge for a read sampled on that edge.
  // Its pixel tag is the update register's, compared one stage early.
  for (genvar j = 0; j < CANDIDATES; j++) begin : g_history_slot
    fields_t fields;
    logic    poisoned;

    always_ff @(posedge group_clock[j]) begin
      fields <= update_fields[j];
      poisoned <= update_poisoned[j];
    end

    assign history_fields[j] = fields;
    assign history_poisoned[j] = poisoned;
  end

  // Pass the readout chain, loading the read set in a readout op's slot
  always_ff @(posedge group_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      chain_out_valid <= 1'b0;
    end else begin
      chain_out_valid <= (read_kind == OP_READOUT) || chain_in_valid;
    end
  end

  for (genvar j = 0; j < CANDIDATES; j++) begin : g_chain_slot
    logic [WORD_BITS-1:0] word;
    logic                 poisoned;

    always_ff @(posedge group_clock[j]) begin
      if (read_kind == OP_READOUT) begin
        word <= read_word[j];
        poisoned <= slot_poisoned[j];
      end else begin
        word <= chain_in_set[j*WORD_BITS +: WORD_BITS];
        poisoned <= chain_in_poisoned[j];
      end
    end

    assign chain_out_set[j*WORD_BITS +: WORD_BITS] = word;
    assign chain_out_poisoned[j] = poisoned;
  end

  // Register the BIST commands beside each macro.
  // The controller's registers sit in the west strip and would otherwise drive every macro pin of the core,
  // so each macro takes the commands from its own copy one cycle later, and the compare below waits one more
  // cycle to match.
  logic [WORD_BITS-1:0] memory_bist_data [CANDIDATES];

  for (genvar j = 0; j < CANDIDATES; j++) begin : g_memory
    logic       local_enable;
    logic       local_a_men;
    logic       local_a_wen;
    logic       local_a_ren;
    logic       local_b_men;
    logic       local_b_wen;
    logic       local_b_ren;
    logic [7:0] local_address;
    logic       local_pattern;

    always_ff @(posedge group_clock[j] or negedge rst_n) begin
      if (!rst_n) begin
        local_enable <= 1'b0;
        local_a_men <= 1'b0;
        local_a_wen <= 1'b0;
        local_a_ren <= 1'b0;
        local_b_men <= 1'b0;
        local_b_wen <= 1'b0;
        local_b_ren <= 1'b0;
        local_address <= 8'd0;
        local_pattern <= 1'b0;
      end else begin
        local_enable <= bist_enable;
        local_a_men <= bist_a_men;
        local_a_wen <= bist_a_wen;
        local_a_ren <= bist_a_ren;
        local_b_men <= bist_b_men;
        local_b_wen <= bist_b_wen;
        local_b_ren <= bist_b_ren;
        local_address <= bist_addr;
        local_pattern <= bist_pattern;
      end
    end

    pkt_sram u_sram (
      .clock(memory_clock),
      .test_mode(test_mode),
      .read_enable(entry_reads),
      .read_address(entry_pixel),
      .read_data(memory_data[j]),
      .write_enable(update_valid),
      .write_address(update_pixel),
      .write_data(write_data[j]),
      .bist_enable(local_enable),
      .bist_a_men(local_a_men),
      .bist_a_wen(local_a_wen),
      .bist_a_ren(local_a_ren),
      .bist_b_men(local_b_men),
      .bist_b_wen(local_b_wen),
      .bist_b_ren(local_b_ren),
      .bist_address(local_address),
      .bist_pattern(local_pattern),
      .bist_read_data(memory_bist_data[j])
    );
  end

  // Delay the BIST check to meet the read data, one cycle for the local command registers and one for the macro
  logic                  bist_check_delayed;
  logic                  bist_port_b_delayed;
  logic                  bist_expect_delayed;
  logic [CANDIDATES-1:0] slot_failed;

  always_ff @(posedge group_clock[3] or negedge rst_n) begin
    if (!rst_n) begin
      bist_check_delayed <= 1'b0;
      bist_port_b_delayed <= 1'b0;
      bist_expect_delayed <= 1'b0;
    end else begin
      bist_check_delayed <= bist_check;
      bist_port_b_delayed <= bist_check_port_b;
      bist_expect_delayed <= bist_expect;
    end
  end

  // Compare every macro on both ports, one flag per port and byte.
  // Each port has its own flags so that they can sit beside that port's pins, and a byte matches an all-zero or
  // all-one pattern by a plain OR or AND, which keeps the compare short behind the macro's late read data.
  for (genvar j = 0; j < CANDIDATES; j++) begin : g_bist_slot
    logic       check_port_a;
    logic       check_port_b;
    logic       expect_one;
    logic [3:0] port_a_mismatch;
    logic [3:0] port_b_mismatch;

    // Keep a copy of the delayed check beside each macro
    always_ff @(posedge group_clock[j] or negedge rst_n) begin
      if (!rst_n) begin
        check_port_a <= 1'b0;
        check_port_b <= 1'b0;
        expect_one <= 1'b0;
      end else begin
        check_port_a <= bist_check_delayed && !bist_port_b_delayed;
        check_port_b <= bist_check_delayed && bist_port_b_delayed;
        expect_one <= bist_expect_delayed;
      end
    end

    always_ff @(posedge group_clock[j] or negedge rst_n) begin
      if (!rst_n) begin
        port_a_mismatch <= '0;
        port_b_mismatch <= '0;
      end else begin
        for (int b = 0; b < 4; b++) begin
          port_a_mismatch[b] <= check_port_a && (expect_one ? !(&memory_data[j][8*b +: 8]) : (|memory_data[j][8*b +: 8]));
          port_b_mismatch[b] <= check_port_b && (expect_one ? !(&memory_bist_data[j][8*b +: 8]) : (|memory_bist_data[j][8*b +: 8]));
        end
      end
    end

    // Keep a sticky fail beside each macro, so that the byte flags need not travel to one central register
    always_ff @(posedge group_clock[j] or negedge rst_n) begin
      if (!rst_n) begin
        slot_failed[j] <= 1'b0;
      end else begin
        slot_failed[j] <= slot_failed[j] || (|port_a_mismatch) || (|port_b_mismatch);
      end
    end
  end

  assign bist_fail = |slot_failed;

endmodule
