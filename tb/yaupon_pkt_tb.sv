// Yaupon-PKT top-level testbench

module yaupon_pkt_tb;

  // Sizes
  localparam int LANES = 4;
  localparam int LANE_PIXELS = 256;
  localparam int ZONE_WORDS = 1024;
  localparam int MAX_FILE_BEATS = 1 << 17;
  localparam int MAX_FILE_WORDS = 1 << 15;
  localparam real RESULT_HALF_NS = 5.0;
  localparam longint WATCHDOG_CYCLES = 40000;
  localparam longint RUN_CYCLE_LIMIT = 3000000;
  localparam int CUT_WORDS = 3;
  localparam int CUT_WINDOW_CYCLES = 64;
  localparam logic [35:0] CLOSING_WORD = {1'b0, 2'b10, 1'b1, 32'h0000_0000};

  // Control opcodes
  localparam int OPCODE_MARK = 1;
  localparam int OPCODE_ZONE_END = 2;
  localparam int OPCODE_CONFIG = 3;

  // Configuration reset values
  localparam int RESET_WINDOW = 8;
  localparam int RESET_RECENTER = 2;
  localparam int RESET_AGING = 4;
  localparam int RESET_CONFIDENCE = 16;

  // Types
  typedef logic [91:0] beat_t;
  typedef logic [35:0] word_t;

  typedef struct packed {
    logic [15:0] epoch;
    logic [15:0] zone;
    word_t       word;
  } expected_t;

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM,
    READY_BURSTY,
    READY_PHASED,
    READY_HOLD_LAST
  } ready_mode_t;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic [3:0]  ts_valid = '0;
  logic [31:0] ts_pixel = '0;
  logic [43:0] ts_bin = '0;
  logic        ts_ctrl = 1'b0;
  wire         ts_stall;
  logic        result_clk = 1'b0;
  logic        result_rst_n = 1'b1;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire  [1:0]  m_axis_tuser;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [1:0]  scan_phase;
  logic        bist_mode = 1'b0;
  wire         bist_done;
  wire         bist_fail;

  // Design under test
  yaupon_pkt dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ts_valid      (ts_valid),
    .ts_pixel      (ts_pixel),
    .ts_bin        (ts_bin),
    .ts_ctrl       (ts_ctrl),
    .ts_stall      (ts_stall),
    .result_clk    (result_clk),
    .result_rst_n  (result_rst_n),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_phase    (scan_phase),
    .bist_mode     (bist_mode),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // Run settings
  string  test_name = "workload";
  string  case_dir = "tests/cases";
  int     seed = 1;
  real    core_period_ns = 7.5;
  real    core_half_ns = 3.75;
  logic   scan_clock_on = 1'b0;
  logic   trace_words = 1'b0;
  logic   judge_ports = 1'b1;

  // Error count
  int     errors = 0;
  int     error_lines = 30;
  logic   reported_scan_out = 1'b0;
  logic   reported_scan_phase = 1'b0;
  logic   reported_bist_done = 1'b0;
  logic   reported_stall_reset = 1'b0;
  logic   reported_stall_bist = 1'b0;
  logic   reported_valid_reset = 1'b0;

  // Core side state
  longint core_cycle = 0;
  int     core_reset_request = 0;
  int     core_reset_left = 8;
  int     core_reset_age = 0;
  int     core_release_count = 0;
  longint core_release_cycle = 0;
  int     core_resets = 0;
  logic   core_checks_armed = 1'b0;
  logic   waiting_stall_fall = 1'b0;
  logic   bist_run_active = 1'b0;
  longint progress_cycle = 0;

  // Beat stream
  beat_t  beat_file [0:MAX_FILE_BEATS-1];
  beat_t  beat_queue [$];
  logic   stream_enabled = 1'b0;
  logic   ignore_gaps = 1'b0;
  int     extra_gap_percent = 0;
  int     extra_gap_max = 0;
  logic   presenting = 1'b0;
  beat_t  presented_beat = '0;
  logic   gap_loaded = 1'b0;
  int     idle_left = 0;
  longint beats_taken = 0;
  longint timestamps_taken = 0;
  int     marks_taken = 0;
  int     zone_ends_taken = 0;
  int     configs_taken = 0;
  longint held_beat_cycles = 0;

  // Workload measurement
  logic   measure_enabled = 1'b0;
  logic   first_offer_seen = 1'b0;
  real    first_offer_ns = 0.0;
  longint peak_first_beat = -1;
  longint peak_last_beat = -1;
  real    peak_start_ns = -1.0;
  real    peak_end_ns = -1.0;
  logic   in_stretch = 1'b0;
  longint stretch_end_cycle = -1;
  longint stretch_owner = -1;
  longint last_sweep_control = -1;
  longint last_sweep_control_cycle = -1;
  longint last_other_control = -1;
  longint last_other_control_cycle = -1;
  longint last_control = -1;
  int     stall_charged [longint];
  longint mark_beats [$];
  longint config_beats [$];
  longint unexplained_stall_cycles = 0;

  // Result side state
  word_t     word_file [0:MAX_FILE_WORDS-1];
  expected_t expected_queue [$];
  longint    result_cycle = 0;
  int        result_reset_request = 0;
  int        result_reset_left = 6;
  int        result_reset_age = 0;
  int        result_release_count = 0;
  int        result_resets = 0;
  logic      result_checks_armed = 1'b0;
  logic      result_first_cycle = 1'b0;
  ready_mode_t ready_mode = READY_HIGH;
  int        ready_percent = 50;
  int        bursty_low_min = 100;
  int        bursty_low_max = 400;
  int        ready_stretch_left = 0;
  logic      ready_stretch_low = 1'b0;
  logic      previous_blocked = 1'b0;
  word_t     previous_word = '0;
  longint    words_accepted = 0;
  int        zone_word_index = 0;
  logic [31:0] current_zone_tag = '0;
  int        zones_received = 0;
  int        words_dropped = 0;
  real       last_accept_ns = 0.0;
  int        mismatches = 0;
  longint    starved_cycles = 0;
  longint    blocked_cycles = 0;
  int        lane_mismatches [0:LANES-1] = '{default: 0};

  // Core reset cut of the result stream
  logic        cut_expect_held = 1'b0;
  logic        cut_expect_closing = 1'b0;
  logic        cut_in_flight = 1'b0;
  int          cut_words_left = 0;
  longint      cut_result_cycle = 0;
  logic        cut_gap_wanted = 1'b0;
  logic        cut_in_gap = 1'b0;
  logic [15:0] cut_epoch = '0;
  logic [15:0] epoch = '0;
  int          closing_words = 0;

  // Bench model for generated zones
  logic        model_active = 1'b0;
  logic        model_dirty = 1'b0;
  logic        model_tainted = 1'b0;
  int          model_zone = 0;
  int          model_count [0:ZONE_WORDS-1] = '{default: 0};
  int          model_center [0:ZONE_WORDS-1] = '{default: 0};
  int          model_confidence [0:ZONE_WORDS-1] = '{default: 0};

  // Directed zone, with the expected error flag and data of every word
  logic [32:0] directed_word [0:ZONE_WORDS-1] = '{default: '0};

  // Generated zone
  int          zone_arrivals [0:ZONE_WORDS-1] = '{default: 0};
  int          zone_base [0:ZONE_WORDS-1] = '{default: 0};

  // Report a failure
  function automatic void fail(input string message);
    errors++;
    if (errors <= error_lines) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // End the run
  task automatic finish_run();
    $display("result port: %0d cycles with a word held by tready low, %0d cycles inside a zone with tready high and no word",
             blocked_cycles, starved_cycles);
    $display("summary: %0d beats taken (%0d timestamps, %0d marks, %0d zone ends, %0d configuration writes), %0d words accepted, %0d zones whole, %0d closing words, %0d core resets, %0d result resets",
             beats_taken, timestamps_taken, marks_taken, zone_ends_taken, configs_taken, words_accepted,
             zones_received, closing_words, core_resets, result_resets);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Beat fields
  function automatic int beat_gap(input beat_t beat);
    return int'(beat[91:84]);
  endfunction

  function automatic int beat_opcode(input beat_t beat);
    return int'(beat[51:48]);
  endfunction

  function automatic beat_t make_beat(input int gap, input logic ctrl, input logic [3:0] valid,
                                      input logic [31:0] pixel, input logic [43:0] bin);
    logic [7:0] gap_field;
    gap_field = 8'(gap);
    return {gap_field, 3'b000, ctrl, valid, pixel, bin};
  endfunction

  function automatic logic [43:0] random_bins();
    logic [43:0] lane_bins;
    lane_bins[31:0] = $urandom;
    lane_bins[43:32] = 12'($urandom);
    return lane_bins;
  endfunction

  // Fill ignored fields of a control beat with noise
  function automatic beat_t make_control(input int gap, input int opcode, input int address, input int value);
    logic [31:0] pixel;
    logic [43:0] bin;
    pixel = $urandom;
    bin = random_bins();
    pixel[7:4] = 4'(opcode);
    pixel[3:0] = 4'(address);
    bin[10:0] = 11'(value);
    return make_beat(gap, 1'b1, 4'($urandom), pixel, bin);
  endfunction

  // Assert both resets with a falling edge so that they act at once from any start
  initial begin
    #0.5;
    core_rst_n = 1'b0;
    result_rst_n = 1'b0;
  end

  // Clocks
  // A run may slow core_clk for a while, so that the result side drains the FIFO inside a zone
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 7.5;
    end
    core_half_ns = core_period_ns / 2.0;
    forever begin
      #(core_half_ns) core_clk = ~core_clk;
    end
  end

  // Start the result clock at an offset so that no edge meets a core edge
  initial begin
    #3.142;
    forever begin
      #(RESULT_HALF_NS) result_clk = ~result_clk;
    end
  end

  initial begin
    wait (scan_clock_on);
    forever begin
      #2.5 scan_clk = ~scan_clk;
    end
  end

  // Bench model
  function automatic void model_clear();
    for (int index = 0; index < ZONE_WORDS; index++) begin
      model_count[index] = 0;
      model_center[index] = 0;
      model_confidence[index] = 0;
    end
  endfunction

  function automatic void model_arrival(input int lane, input int pixel, input int bin);
    int index;
    int position;
    int distance;
    index = lane * LANE_PIXELS + pixel;
    position = 2 * bin;
    if (model_dirty) begin
      model_tainted = 1'b1;
    end
    if (model_count[index] == 0) begin
      model_center[index] = position;
      model_count[index] = 1;
      model_confidence[index] = 0;
    end else begin
      distance = position - model_center[index];
      if (distance > RESET_WINDOW || distance < -RESET_WINDOW) begin
        fail($sformatf("bench: generated arrival lane %0d pixel %0d bin %0d is outside the window", lane, pixel, bin));
      end
      if (model_count[index] < 16383) begin
        model_count[index] = model_count[index] + 1;
      end
      model_center[index] = model_center[index] + (distance >>> RESET_RECENTER);
    end
  endfunction

  // Age a set that holds one candidate: nothing merges
  function automatic void model_mark();
    if (model_dirty) begin
      model_tainted = 1'b1;
    end
    for (int index = 0; index < ZONE_WORDS; index++) begin
      if (model_count[index] != 0) begin
        if (model_count[index] >= RESET_CONFIDENCE) begin
          if (model_confidence[index] < 15) begin
            model_confidence[index] = model_confidence[index] + 1;
          end
        end else if (model_confidence[index] > 0) begin
          model_confidence[index] = model_confidence[index] - 1;
        end
        model_count[index] = model_count[index] - (model_count[index] >> RESET_AGING);
      end
    end
  endfunction

  function automatic void model_zone_end();
    expected_t entry;
    logic [31:0] data;
    if (model_tainted) begin
      fail("bench: a generated zone ended under a configuration that the bench model does not cover");
    end
    for (int index = 0; index < ZONE_WORDS; index++) begin
      data = '0;
      if (model_count[index] != 0) begin
        data[11:0] = 12'(model_center[index]);
        data[25:12] = 14'(model_count[index]);
        data[29:26] = 4'(model_confidence[index]);
      end
      entry.epoch = epoch;
      entry.zone = 16'(model_zone);
      entry.word = {1'b0, 1'b0, index == 0, index == ZONE_WORDS - 1, data};
      expected_queue.push_back(entry);
    end
    model_zone++;
    model_clear();
  endfunction

  // Take a beat
  function automatic void take_beat(input beat_t beat);
    longint index;
    real taken_ns;
    int opcode;
    index = beats_taken;
    beats_taken++;
    progress_cycle = core_cycle;
    taken_ns = $realtime + core_period_ns / 2.0;

    // Peak section beats are numbered as file elements, from 1
    if (index + 1 == peak_first_beat) begin
      peak_start_ns = taken_ns;
    end
    if (index + 1 == peak_last_beat) begin
      peak_end_ns = taken_ns;
    end
    if (beats_taken % 20000 == 0) begin
      $display("progress %0.1f ns: %0d beats taken, %0d left", $realtime, beats_taken, beat_queue.size());
    end

    // Control packet
    if (beat[80]) begin
      opcode = beat_opcode(beat);
      last_control = index;
      if (opcode == OPCODE_MARK) begin
        marks_taken++;
        mark_beats.push_back(index);
        last_sweep_control = index;
        last_sweep_control_cycle = core_cycle;
        if (model_active) begin
          model_mark();
        end
      end else if (opcode == OPCODE_ZONE_END) begin
        zone_ends_taken++;
        $display("zone end taken at %0.1f ns (beat %0d)", taken_ns, index + 1);
        last_sweep_control = index;
        last_sweep_control_cycle = core_cycle;
        if (model_active) begin
          model_zone_end();
        end
      end else begin
        if (opcode == OPCODE_CONFIG) begin
          configs_taken++;
          config_beats.push_back(index);
          if (model_active) begin
            model_dirty = 1'b1;
          end
        end
        last_other_control = index;
        last_other_control_cycle = core_cycle;
      end
      return;
    end

    // Timestamp beat
    for (int lane = 0; lane < LANES; lane++) begin
      if (beat[76 + lane]) begin
        timestamps_taken++;
        if (model_active) begin
          model_arrival(lane, int'(beat[44 + 8 * lane +: 8]), int'(beat[11 * lane +: 11]));
        end
      end
    end
  endfunction

  // Pick the control beat that a stall stretch is charged to
  function automatic longint stretch_cause();
    if (last_sweep_control >= 0 && last_sweep_control_cycle >= stretch_end_cycle) begin
      return last_sweep_control;
    end
    if (last_other_control >= 0 && last_other_control_cycle >= stretch_end_cycle) begin
      return last_other_control;
    end
    return last_control;
  endfunction

  // Drop the expected words of an epoch cut by a core reset
  function automatic void flush_epoch(input logic [15:0] old_epoch);
    int dropped;
    dropped = 0;
    while (expected_queue.size() > 0 && expected_queue[0].epoch == old_epoch) begin
      void'(expected_queue.pop_front());
      dropped++;
    end
    words_dropped += dropped;
    $display("result stream %0.1f ns: %0d expected words of the cut epoch dropped", $realtime, dropped);
  endfunction

  function automatic void note_core_reset();
    core_resets++;
    cut_epoch = epoch;
    epoch = epoch + 16'd1;
    model_clear();
    model_dirty = 1'b0;
    model_tainted = 1'b0;
    $display("core reset asserted at %0.1f ns (tvalid %0b tready %0b, word %0d of the zone)",
             $realtime, m_axis_tvalid, m_axis_tready, zone_word_index);
    cut_in_gap = result_rst_n && m_axis_tvalid === 1'b0 && zone_word_index != 0;
    if (result_rst_n && m_axis_tvalid === 1'b1 && !m_axis_tready) begin
      cut_expect_held = 1'b1;
    end else begin
      // Let up to three more words of the cut epoch leave, and the word being accepted
      cut_in_flight = 1'b1;
      cut_words_left = CUT_WORDS + ((result_rst_n && m_axis_tvalid === 1'b1) ? 1 : 0);
      cut_result_cycle = result_cycle;
    end
  endfunction

  function automatic void note_core_release();
    core_release_count++;
    core_release_cycle = core_cycle;
    core_checks_armed = 1'b1;
    progress_cycle = core_cycle;
    bist_run_active = bist_mode;
    waiting_stall_fall = !bist_mode;
    $display("core reset released at %0.1f ns (bist_mode %0b)", $realtime, bist_mode);
  endfunction

  // Core side: drive beats and judge ts_stall between core edges
  always @(negedge core_clk) begin : core_driver
    logic stall;
    logic stall_effective;
    logic stalled_cycle;
    longint since_release;
    core_cycle++;

    // Step the core reset
    if (core_rst_n && core_reset_request > 0
        && (!cut_gap_wanted || (m_axis_tvalid === 1'b0 && zone_word_index != 0))) begin
      core_rst_n = 1'b0;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      core_reset_age = 0;
      note_core_reset();
    end else if (!core_rst_n) begin
      core_reset_age++;
      if (core_reset_left > 0) begin
        core_reset_left--;
      end
      if (core_reset_left == 0) begin
        core_rst_n = 1'b1;
        note_core_release();
      end
    end

    // Judge ts_stall
    stall = ts_stall;
    if (judge_ports && !core_rst_n && core_reset_age >= 3 && stall !== 1'b1 && !reported_stall_reset) begin
      reported_stall_reset = 1'b1;
      fail("ts_stall is low while core_rst_n is asserted");
    end
    since_release = core_cycle - core_release_cycle;
    if (judge_ports && core_rst_n && waiting_stall_fall) begin
      if (stall === 1'b0) begin
        waiting_stall_fall = 1'b0;
        $display("ts_stall fell %0d cycles after core reset release", since_release);
        if (since_release < 256 || since_release > 270) begin
          fail($sformatf("ts_stall fell %0d cycles after core reset release, expected 256 to 270", since_release));
        end
      end else if (since_release > 270) begin
        waiting_stall_fall = 1'b0;
        fail("ts_stall still high 270 cycles after core reset release");
      end
    end
    if (core_rst_n && bist_run_active && stall !== 1'b1 && !reported_stall_bist) begin
      reported_stall_bist = 1'b1;
      fail("ts_stall is low after a core reset released with bist_mode high");
    end

    // Judge the static outputs
    if (judge_ports && core_checks_armed && core_rst_n && since_release > 2) begin
      if (scan_out !== 16'h0000 && !reported_scan_out) begin
        reported_scan_out = 1'b1;
        fail($sformatf("scan_out is %04h in functional mode", scan_out));
      end
      if (scan_phase !== 2'b00 && !reported_scan_phase) begin
        reported_scan_phase = 1'b1;
        fail($sformatf("scan_phase is %0d while test_mode is low", scan_phase));
      end
      if (!bist_run_active && bist_done !== 1'b0 && !reported_bist_done) begin
        reported_bist_done = 1'b1;
        fail("bist_done is high without a BIST run");
      end
    end

    // Offer the next beat after its idle cycles
    stall_effective = (stall !== 1'b0) || !core_rst_n;
    if (!presenting && stream_enabled && beat_queue.size() > 0) begin
      if (!gap_loaded) begin
        idle_left = ignore_gaps ? 0 : beat_gap(beat_queue[0]);
        if (extra_gap_percent > 0 && $urandom_range(99, 0) < extra_gap_percent) begin
          idle_left += $urandom_range(extra_gap_max, 1);
        end
        gap_loaded = 1'b1;
      end
      if (idle_left > 0) begin
        idle_left--;
      end else begin
        presented_beat = beat_queue.pop_front();
        gap_loaded = 1'b0;
        presenting = 1'b1;
        if (!first_offer_seen && measure_enabled) begin
          first_offer_seen = 1'b1;
          first_offer_ns = $realtime + core_period_ns / 2.0;
        end
      end
    end

    // Drive the port, with noise in idle cycles
    if (presenting) begin
      ts_ctrl = presented_beat[80];
      ts_valid = presented_beat[79:76];
      ts_pixel = presented_beat[75:44];
      ts_bin = presented_beat[43:0];
    end else begin
      ts_ctrl = 1'b0;
      ts_valid = 4'b0000;
      ts_pixel = $urandom;
      ts_bin = random_bins();
    end

    // Charge stall cycles to the control beat that caused them
    stalled_cycle = presenting && stall_effective && core_rst_n;
    if (measure_enabled) begin
      if (stalled_cycle) begin
        if (!in_stretch) begin
          in_stretch = 1'b1;
          stretch_owner = stretch_cause();
        end
        if (stretch_owner >= 0) begin
          if (stall_charged.exists(stretch_owner)) begin
            stall_charged[stretch_owner] = stall_charged[stretch_owner] + 1;
          end else begin
            stall_charged[stretch_owner] = 1;
          end
        end else begin
          unexplained_stall_cycles++;
        end
      end else if (in_stretch) begin
        in_stretch = 1'b0;
        stretch_end_cycle = core_cycle;
      end
    end

    // Take the beat on the next edge unless stalled
    if (presenting) begin
      if (!stall_effective) begin
        take_beat(presented_beat);
        presenting = 1'b0;
      end else begin
        held_beat_cycles++;
      end
    end
  end

  // ts_stall rises at once with core reset
  always @(negedge core_rst_n) begin
    #0.5;
    if (core_checks_armed && ts_stall !== 1'b1) begin
      fail("ts_stall did not rise at once when core_rst_n was asserted");
    end
  end

  // Watchdog
  always @(negedge core_clk) begin
    if (core_cycle - progress_cycle > WATCHDOG_CYCLES || core_cycle > RUN_CYCLE_LIMIT) begin
      fail($sformatf("watchdog: no progress for %0d core cycles (%0d beats left, %0d expected words left, word %0d of the zone, tvalid %0b, ts_stall %0b)",
                     core_cycle - progress_cycle, beat_queue.size() + (presenting ? 1 : 0),
                     expected_queue.size(), zone_word_index, m_axis_tvalid, ts_stall));
      finish_run();
    end
  end

  // Choose tready for the next result edge
  function automatic logic next_ready(input logic valid, input logic last);
    int phase;
    case (ready_mode)
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      READY_RANDOM: return $urandom_range(99, 0) < ready_percent;
      READY_HOLD_LAST: return !(valid && last);
      READY_BURSTY: begin
        if (ready_stretch_left == 0) begin
          ready_stretch_low = !ready_stretch_low;
          ready_stretch_left = ready_stretch_low ? $urandom_range(bursty_low_max, bursty_low_min) : $urandom_range(300, 20);
        end
        ready_stretch_left--;
        return ready_stretch_low ? 1'b0 : ($urandom_range(99, 0) < ready_percent);
      end
      READY_PHASED: begin
        // Cycle through full rate, random, sparse and long pauses
        phase = int'((result_cycle / 600) % 4);
        if (phase == 0) begin
          return 1'b1;
        end
        if (phase == 1) begin
          return $urandom_range(99, 0) < 50;
        end
        if (phase == 2) begin
          return $urandom_range(99, 0) < 8;
        end
        return (result_cycle % 600) >= 450;
      end
      default: return 1'b1;
    endcase
  endfunction

  // Compare one transfer with the next expected word
  function automatic void compare_next(input word_t word);
    expected_t entry;
    if (word[33] !== (zone_word_index == 0)) begin
      fail($sformatf("tuser[0] is %0b on word %0d of a zone", word[33], zone_word_index));
    end
    if (word[32] !== (zone_word_index == ZONE_WORDS - 1)) begin
      fail($sformatf("tlast is %0b on word %0d of a zone", word[32], zone_word_index));
    end
    if (expected_queue.size() == 0) begin
      fail($sformatf("unexpected word %09h (tuser %0b tlast %0b data %08h)", word, word[34:33], word[32], word[31:0]));
    end else begin
      entry = expected_queue.pop_front();
      if (trace_words) begin
        $display("word %0d of zone %0d: expected %09h, got %09h", zone_word_index, entry.zone, entry.word, word);
      end
      if (zone_word_index == 0) begin
        current_zone_tag = {entry.epoch, entry.zone};
      end else if ({entry.epoch, entry.zone} != current_zone_tag) begin
        fail($sformatf("word %0d of a zone is compared with zone %0d of epoch %0d", zone_word_index, entry.zone, entry.epoch));
      end
      if (entry.word !== word) begin
        mismatches++;
        lane_mismatches[zone_word_index / LANE_PIXELS]++;
        fail($sformatf("zone %0d word %0d (lane %0d pixel %0d): expected tuser %02b tlast %0b data %08h, got tuser %02b tlast %0b data %08h",
                       entry.zone, zone_word_index, zone_word_index / LANE_PIXELS, zone_word_index % LANE_PIXELS,
                       entry.word[34:33], entry.word[32], entry.word[31:0], word[34:33], word[32], word[31:0]));
      end
    end
    if (zone_word_index == ZONE_WORDS - 1) begin
      zone_word_index = 0;
      zones_received++;
      $display("zone %0d received whole at %0.1f ns (%0d words accepted)", current_zone_tag[15:0], $realtime, words_accepted);
    end else begin
      zone_word_index++;
    end
  endfunction

  function automatic void accept(input word_t word);
    words_accepted++;
    progress_cycle = core_cycle;
    last_accept_ns = $realtime + RESULT_HALF_NS;

    // Word held through a core reset
    if (cut_expect_held) begin
      cut_expect_held = 1'b0;
      $display("result stream %0.1f ns: word held through the core reset accepted", $realtime);
      compare_next(word);
      if (zone_word_index != 0) begin
        cut_expect_closing = 1'b1;
      end else begin
        flush_epoch(cut_epoch);
      end
      return;
    end

    // Last words and closing word of a zone cut while no word was held
    if (cut_in_flight) begin
      if (zone_word_index != 0 && word === CLOSING_WORD
          && !(expected_queue.size() > 0 && expected_queue[0].epoch == cut_epoch && expected_queue[0].word === word)) begin
        cut_in_flight = 1'b0;
        closing_words++;
        $display("result stream %0.1f ns: closing word after word %0d of the cut zone", $realtime, zone_word_index);
        zone_word_index = 0;
        flush_epoch(cut_epoch);
        return;
      end
      if (cut_words_left == 0) begin
        fail($sformatf("more than %0d words of the cut zone after the core reset, or no closing word after word %0d (got tuser %02b tlast %0b data %08h)",
                       CUT_WORDS, zone_word_index, word[34:33], word[32], word[31:0]));
      end else if (expected_queue.size() == 0 || expected_queue[0].epoch != cut_epoch) begin
        fail($sformatf("word after the core reset with no word of the cut epoch left (tuser %02b tlast %0b data %08h)",
                       word[34:33], word[32], word[31:0]));
      end else begin
        cut_words_left--;
        $display("result stream %0.1f ns: word %0d of the cut zone left after the core reset", $realtime, zone_word_index);
      end
      compare_next(word);
      return;
    end

    // Closing word of a zone cut by a core reset
    if (cut_expect_closing) begin
      cut_expect_closing = 1'b0;
      closing_words++;
      if (word !== CLOSING_WORD) begin
        fail($sformatf("expected the closing word (tuser 10 tlast 1 data 0) after word %0d of a cut zone, got tuser %02b tlast %0b data %08h",
                       zone_word_index, word[34:33], word[32], word[31:0]));
      end else begin
        $display("result stream %0.1f ns: closing word after word %0d of the cut zone", $realtime, zone_word_index);
      end
      zone_word_index = 0;
      flush_epoch(cut_epoch);
      return;
    end

    compare_next(word);
  endfunction

  function automatic void note_result_reset();
    int dropped;
    result_resets++;
    dropped = 0;
    $display("result reset asserted at %0.1f ns (tvalid %0b tready %0b, word %0d of the zone)",
             $realtime, m_axis_tvalid, m_axis_tready, zone_word_index);
    if (cut_expect_held || cut_expect_closing || cut_in_flight) begin
      fail("bench: result reset placed during a core reset cut");
    end
    if (zone_word_index != 0) begin
      while (expected_queue.size() > 0 && {expected_queue[0].epoch, expected_queue[0].zone} == current_zone_tag) begin
        void'(expected_queue.pop_front());
        dropped++;
      end
      zone_word_index = 0;
    end
    words_dropped += dropped;
    $display("result stream: %0d expected words of the cut zone dropped", dropped);
    if (expected_queue.size() > 0) begin
      fail("bench: result reset placed while a later zone was already waiting");
    end
  endfunction

  // Result side: drive tready and judge the stream between result edges
  always @(negedge result_clk) begin : result_monitor
    logic valid;
    logic ready;
    word_t word;
    result_cycle++;

    if (result_rst_n && result_reset_request > 0) begin
      result_rst_n = 1'b0;
      result_reset_left = result_reset_request;
      result_reset_request = 0;
      result_reset_age = 0;
      previous_blocked = 1'b0;
      note_result_reset();
      m_axis_tready = 1'b1;
    end else begin
      // Step the result reset
      if (!result_rst_n) begin
        result_reset_age++;
        if (result_reset_left > 0) begin
          result_reset_left--;
        end
        if (result_reset_left == 0) begin
          result_rst_n = 1'b1;
          result_release_count++;
          result_checks_armed = 1'b1;
          result_first_cycle = 1'b1;
          $display("result reset released at %0.1f ns", $realtime);
        end
      end

      valid = m_axis_tvalid;
      word = {1'b0, m_axis_tuser, m_axis_tlast, m_axis_tdata};
      if (!judge_ports) begin
        m_axis_tready = 1'b0;
      end else if (!result_rst_n) begin
        if (result_reset_age >= 3 && valid !== 1'b0 && !reported_valid_reset) begin
          reported_valid_reset = 1'b1;
          fail("m_axis_tvalid is high while result_rst_n is asserted");
        end
        previous_blocked = 1'b0;
        m_axis_tready = 1'b1;
      end else begin
        // Judge the handshake
        if (result_first_cycle) begin
          result_first_cycle = 1'b0;
          if (valid !== 1'b0) begin
            fail("m_axis_tvalid is high in the first cycle after result reset release");
          end
        end
        if (previous_blocked) begin
          if (valid !== 1'b1) begin
            fail("m_axis_tvalid dropped while m_axis_tready was low");
          end else if (word !== previous_word) begin
            fail($sformatf("payload changed from %09h to %09h while m_axis_tready was low", previous_word, word));
          end
        end

        // Count cycles with the FIFO drained inside a zone and with a word held
        if (valid !== 1'b1 && m_axis_tready && zone_word_index != 0) begin
          starved_cycles++;
        end
        if (valid === 1'b1 && !m_axis_tready) begin
          blocked_cycles++;
        end

        // Offer tready and account the transfer on the next edge
        ready = next_ready(valid, word[32]);
        m_axis_tready = ready;
        if (valid === 1'b1 && ready && result_checks_armed) begin
          accept(word);
        end
        previous_blocked = (valid === 1'b1) && !ready;
        previous_word = word;

        // End a cut once its window has passed with no word presented
        if (cut_in_flight && valid !== 1'b1 && result_cycle - cut_result_cycle > CUT_WINDOW_CYCLES) begin
          if (zone_word_index != 0) begin
            fail($sformatf("no closing word %0d result cycles after a core reset cut the zone at word %0d",
                           result_cycle - cut_result_cycle, zone_word_index));
            zone_word_index = 0;
          end
          cut_in_flight = 1'b0;
          flush_epoch(cut_epoch);
        end
      end
    end
  end

  // tvalid drops at once with result reset
  always @(negedge result_rst_n) begin
    #0.5;
    if (result_checks_armed && m_axis_tvalid !== 1'b0) begin
      fail("m_axis_tvalid did not drop at once when result_rst_n was asserted");
    end
  end

  // Waits
  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_result(input int cycles);
    repeat (cycles) @(negedge result_clk);
  endtask

  task automatic wait_power_on();
    wait (core_release_count > 0 && result_release_count > 0);
  endtask

  task automatic wait_stall_low();
    do begin
      @(negedge core_clk);
    end while (ts_stall !== 1'b0);
  endtask

  // Wait for every beat to be taken and every expected word to arrive
  task automatic wait_drained();
    do begin
      @(negedge result_clk);
    end while (beat_queue.size() > 0 || presenting || expected_queue.size() > 0 || zone_word_index != 0
               || cut_expect_held || cut_expect_closing || cut_in_flight);

    // Look for stray words
    wait_result(400);
  endtask

  task automatic request_core_reset(input int cycles);
    int count_before;
    count_before = core_release_count;
    core_reset_request = cycles;
    wait (core_release_count > count_before);
  endtask

  task automatic request_result_reset(input int cycles);
    int count_before;
    count_before = result_release_count;
    result_reset_request = cycles;
    wait (result_release_count > count_before);
  endtask

  // Case files
  function automatic logic file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output int beats, output int words);
    string beats_path;
    string words_path;
    beats_path = {case_dir, "/", name, ".beats.hex"};
    words_path = {case_dir, "/", name, ".words.hex"};
    beats = 0;
    words = 0;
    if (!file_exists(beats_path) || !file_exists(words_path)) begin
      fail($sformatf("case %s is missing (%s, %s)", name, beats_path, words_path));
      finish_run();
      return;
    end

    // Read the beats
    beat_file[0] = '0;
    $readmemh(beats_path, beat_file);
    beats = int'(beat_file[0]);
    if (beats <= 0 || beats >= MAX_FILE_BEATS) begin
      fail($sformatf("case %s gives %0d beats, the bench holds 1 to %0d", name, beats, MAX_FILE_BEATS - 1));
      finish_run();
      return;
    end
    for (int index = 1; index <= beats; index++) begin
      beat_queue.push_back(beat_file[index]);
    end

    // Read the expected words
    word_file[0] = '0;
    $readmemh(words_path, word_file);
    words = int'(word_file[0]);
    if (words <= 0 || words >= MAX_FILE_WORDS || words % ZONE_WORDS != 0) begin
      fail($sformatf("case %s gives %0d words, expected whole zones of 1,024 and at most %0d", name, words, MAX_FILE_WORDS - 1));
      finish_run();
      return;
    end
    for (int index = 1; index <= words; index++) begin
      expected_queue.push_back({16'd0, 16'((index - 1) / ZONE_WORDS), word_file[index]});
    end
    $display("case %s: %0d beats, %0d words (%0d zones)", name, beats, words, words / ZONE_WORDS);
  endtask

  task automatic read_meta(input string name);
    string path;
    string line;
    string key;
    longint value;
    int handle;
    path = {case_dir, "/", name, ".meta"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("%s is missing", path));
      return;
    end
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if ($sscanf(line, "%s %d", key, value) == 2) begin
        if (key == "peak_first_beat") begin
          peak_first_beat = value;
        end else if (key == "peak_last_beat") begin
          peak_last_beat = value;
        end
      end
    end
    $fclose(handle);
    if (peak_first_beat < 0 || peak_last_beat < peak_first_beat) begin
      fail($sformatf("%s gives no peak section (peak_first_beat %0d, peak_last_beat %0d)", path, peak_first_beat, peak_last_beat));
    end
  endtask

  // Queue a zone whose words the bench model predicts
  task automatic queue_zone(input logic with_mark, input logic config_first, input logic config_last, input int gap_percent);
    logic deferred [0:LANE_PIXELS-1];
    int start;
    int stride;
    int pixel;
    int beats_before;
    beats_before = beat_queue.size();

    // Pick arrivals per pixel, all within one bin of a base bin
    for (int index = 0; index < ZONE_WORDS; index++) begin
      zone_arrivals[index] = $urandom_range(3, 0);
      zone_base[index] = $urandom_range(2046, 1);
    end
    start = $urandom_range(255, 0);
    stride = 2 * $urandom_range(127, 0) + 1;
    if (config_first) begin
      queue_scrambled_configuration();
    end

    // Send the first arrival of every pixel, and the rest of some of them right behind it
    for (int step = 0; step < LANE_PIXELS; step++) begin
      pixel = (start + step * stride) % LANE_PIXELS;
      deferred[pixel] = ($urandom_range(1, 0) == 1);
      queue_round(pixel, 0, gap_percent);
      if (!deferred[pixel]) begin
        queue_round(pixel, 1, gap_percent);
        queue_round(pixel, 2, gap_percent);
      end
    end
    if (with_mark) begin
      queue_mark_neighbours();
    end

    // Send the deferred arrivals
    for (int step = LANE_PIXELS - 1; step >= 0; step--) begin
      pixel = (start + step * stride) % LANE_PIXELS;
      if (deferred[pixel]) begin
        queue_round(pixel, 1, gap_percent);
        queue_round(pixel, 2, gap_percent);
      end
    end
    if (config_last) begin
      queue_scrambled_configuration();
    end
    beat_queue.push_back(make_control(0, OPCODE_ZONE_END, 0, 0));
    $display("queued a generated zone of %0d beats (mark %0b)", beat_queue.size() - beats_before, with_mark);
  endtask

  // Queue a mark between arrivals that the sweep must see through the bypass
  function automatic void queue_mark_neighbours();
    int hot_pixels [8] = '{0, 1, 2, 3, 252, 253, 254, 255};

    // Raise a few counts past the confidence threshold so that the sweep changes them
    for (int round = 0; round < 18; round++) begin
      foreach (hot_pixels[index]) begin
        queue_hot(hot_pixels[index]);
      end
    end

    // Hit the first pixels of the sweep just before the mark and the last ones just after it
    queue_hot(2);
    queue_hot(1);
    queue_hot(0);
    beat_queue.push_back(make_control(0, OPCODE_MARK, 0, 0));
    queue_hot(255);
    queue_hot(254);
    queue_hot(253);
    queue_hot(252);
    queue_hot(0);
  endfunction

  // Queue one arrival in every lane at the same pixel
  function automatic void queue_hot(input int pixel);
    logic [31:0] pixels;
    logic [43:0] lane_bins;
    int bin;
    for (int lane = 0; lane < LANES; lane++) begin
      bin = zone_base[lane * LANE_PIXELS + pixel] + $urandom_range(2, 0) - 1;
      pixels[8 * lane +: 8] = 8'(pixel);
      lane_bins[11 * lane +: 11] = 11'(bin);
    end
    beat_queue.push_back(make_beat(0, 1'b0, 4'b1111, pixels, lane_bins));
  endfunction

  // Queue one arrival round of a pixel; lane k uses pixel p + 61 k
  function automatic void queue_round(input int pixel, input int round, input int gap_percent);
    logic [3:0] valid;
    logic [31:0] pixels;
    logic [43:0] lane_bins;
    int lane_pixel;
    int index;
    int bin;
    int gap;
    valid = '0;
    pixels = $urandom;
    lane_bins = random_bins();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_pixel = (pixel + 61 * lane) % LANE_PIXELS;
      index = lane * LANE_PIXELS + lane_pixel;
      if (zone_arrivals[index] > round) begin
        bin = zone_base[index] + $urandom_range(2, 0) - 1;
        valid[lane] = 1'b1;
        pixels[8 * lane +: 8] = 8'(lane_pixel);
        lane_bins[11 * lane +: 11] = 11'(bin);
      end
    end
    if (valid == 4'b0000) begin
      return;
    end
    gap = 0;
    if ($urandom_range(99, 0) < gap_percent) begin
      gap = $urandom_range(3, 1);
    end
    beat_queue.push_back(make_beat(gap, 1'b0, valid, pixels, lane_bins));
  endfunction

  // Write every register away from its reset value
  task automatic queue_scrambled_configuration();
    beat_queue.push_back(make_control(0, OPCODE_CONFIG, 0, 0));
    beat_queue.push_back(make_control(0, OPCODE_CONFIG, 1, 0));
    beat_queue.push_back(make_control(0, OPCODE_CONFIG, 2, 1));
    beat_queue.push_back(make_control(0, OPCODE_CONFIG, 3, 63));
    beat_queue.push_back(make_control(0, OPCODE_CONFIG, 4, 1));
  endtask

  // Runs
  task automatic run_case(input string name);
    int beats;
    int words;
    load_case(name, beats, words);
    stream_enabled = 1'b1;
    wait_power_on();
    wait_drained();
    if (words_accepted != longint'(words) || zones_received != words / ZONE_WORDS) begin
      fail($sformatf("case %s: %0d words and %0d whole zones accepted, expected %0d and %0d",
                     name, words_accepted, zones_received, words, words / ZONE_WORDS));
    end
    $display("case %s: %0d words compared, %0d mismatches (lanes 0 to 3: %0d %0d %0d %0d)", name, words_accepted, mismatches,
             lane_mismatches[0], lane_mismatches[1], lane_mismatches[2], lane_mismatches[3]);
  endtask

  task automatic run_workload();
    int beats;
    int words;
    real cycles;
    real efficiency;
    int mark_gap;
    int config_gap;
    longint cause;
    load_case("workload", beats, words);
    read_meta("workload");
    ignore_gaps = 1'b1;
    ready_mode = READY_HIGH;
    wait_power_on();

    // Keep the clearing sweep out of the measured window
    wait_stall_low();
    measure_enabled = 1'b1;
    stream_enabled = 1'b1;
    wait_drained();
    if (words_accepted != longint'(words) || zones_received != words / ZONE_WORDS) begin
      fail($sformatf("workload: %0d words and %0d whole zones accepted, expected %0d and %0d",
                     words_accepted, zones_received, words, words / ZONE_WORDS));
    end
    $display("workload: %0d words compared, %0d mismatches", words_accepted, mismatches);

    // Figures
    cycles = (last_accept_ns - first_offer_ns) / core_period_ns;
    efficiency = 100.0 * (real'(timestamps_taken) / 4.0 + 256.0 * marks_taken + 1400.0 * zone_ends_taken) / cycles;
    mark_gap = 0;
    foreach (mark_beats[index]) begin
      cause = mark_beats[index];
      if (stall_charged.exists(cause) && 1 + stall_charged[cause] > mark_gap) begin
        mark_gap = 1 + stall_charged[cause];
      end else if (mark_gap == 0) begin
        mark_gap = 1;
      end
    end
    config_gap = 0;
    foreach (config_beats[index]) begin
      cause = config_beats[index];
      if (stall_charged.exists(cause) && 1 + stall_charged[cause] > config_gap) begin
        config_gap = 1 + stall_charged[cause];
      end else if (config_gap == 0) begin
        config_gap = 1;
      end
    end
    $display("workload: %0d timestamps, %0d marks, %0d zone ends, %0d configuration writes in %0.1f core cycles, %0d cycles with a beat held",
             timestamps_taken, marks_taken, zone_ends_taken, configs_taken, cycles, held_beat_cycles);
    $display("FIGURE stream_efficiency_pct %0.2f", efficiency);
    $display("FIGURE mark_gap_cycles %0d", mark_gap);
    $display("FIGURE config_gap_cycles %0d", config_gap);
    $display("FIGURE peak_start_ns %0.1f", peak_start_ns);
    $display("FIGURE peak_end_ns %0.1f", peak_end_ns);
    $display("FIGURE cycles %0d", longint'(cycles));

    // Goals
    if (marks_taken == 0 || configs_taken == 0) begin
      fail("workload: the case needs marks and configuration writes to measure their intake cost");
    end
    if (unexplained_stall_cycles != 0) begin
      fail($sformatf("workload: %0d stall cycles without a control beat to cause them", unexplained_stall_cycles));
    end
    if (efficiency < 98.0) begin
      fail($sformatf("stream efficiency %0.2f%% is below the goal of 98%%", efficiency));
    end
    if (mark_gap > 257) begin
      fail($sformatf("mark intake gap of %0d cycles is over the goal of 257", mark_gap));
    end
    if (config_gap > 1) begin
      fail($sformatf("configuration intake gap of %0d cycles is over the goal of 1", config_gap));
    end
    if (peak_start_ns < 0.0 || peak_end_ns < 0.0) begin
      fail("workload: the peak section's beats were not taken");
    end
  endtask

  task automatic run_backpressure();
    ready_mode = READY_BURSTY;
    ready_percent = 60;
    bursty_low_min = 300;
    bursty_low_max = 1500;
    extra_gap_percent = 20;
    extra_gap_max = 6;
    run_case("readout");
  endtask

  task automatic run_reset_core();
    longint beats_mark;
    int zone_ends_mark;
    model_active = 1'b1;
    model_clear();
    ready_mode = READY_HIGH;
    queue_zone(1'b1, 1'b0, 1'b1, 5);
    queue_zone(1'b1, 1'b0, 1'b0, 5);
    stream_enabled = 1'b1;
    wait_power_on();

    // Cut zone 0 with a word held on the port and a beat held on the timestamp port
    do begin
      @(negedge result_clk);
    end while (!(zones_received == 0 && zone_word_index >= 300));
    ready_mode = READY_LOW;
    wait_result(24);
    if (!(m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0 && presenting)) begin
      fail("bench: no word and beat held before the first core reset");
    end
    $display("step 1: core reset with word %0d held on the result port and a beat held by ts_stall", zone_word_index);
    request_core_reset(6);

    // Keep the word waiting so that the next zone's readout must wait for the closing word
    wait_core(1500);
    ready_mode = READY_HIGH;
    wait_drained();

    // Cut after the last word of a zone while beats flow
    $display("step 2: core reset with the last word of a zone held and beats flowing");
    queue_zone(1'b1, 1'b0, 1'b0, 0);
    queue_zone(1'b0, 1'b1, 1'b0, 0);
    ready_mode = READY_HOLD_LAST;
    beats_mark = 0;
    do begin
      @(negedge core_clk);
      if (zone_ends_taken == 3 && configs_taken >= 10 && beats_mark == 0) begin
        beats_mark = beats_taken;
      end
    end while (!(beats_mark != 0 && beats_taken >= beats_mark + 40 && m_axis_tvalid === 1'b1
                 && m_axis_tlast === 1'b1 && m_axis_tready === 1'b0 && ts_stall === 1'b0));
    request_core_reset(6);
    wait_core(100);
    ready_mode = READY_HIGH;
    wait_drained();

    // Cut a sweep while the result port is idle
    $display("step 3: core reset during a sweep with the result port idle");
    queue_zone(1'b1, 1'b0, 1'b0, 0);
    beats_mark = longint'(marks_taken);
    do begin
      @(negedge core_clk);
    end while (longint'(marks_taken) == beats_mark);
    wait_core(60);
    if (expected_queue.size() != 0 || zone_word_index != 0 || m_axis_tvalid !== 1'b0 || ts_stall !== 1'b1) begin
      fail("bench: the result port is not idle or no sweep runs before the third core reset");
    end
    request_core_reset(6);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    wait_drained();
    if (closing_words != 1 || zones_received != 4) begin
      fail($sformatf("reset_core: %0d closing words and %0d whole zones, expected 1 and 4", closing_words, zones_received));
    end

    // Cut a zone with a mid-zone word held, then read a short zone while tready stays low
    // The readout of the short zone must wait for the closing word, so the FIFO holds none of its words
    // before the held word and the closing word have gone.
    $display("step 4: core reset with a mid-zone word held, then a short zone read while tready stays low");
    queue_zone(1'b1, 1'b0, 1'b0, 0);
    ready_mode = READY_HIGH;
    do begin
      @(negedge result_clk);
    end while (!(zones_received == 4 && zone_word_index >= 500));
    ready_mode = READY_LOW;
    wait_result(24);
    if (!(m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0 && ts_stall === 1'b1)) begin
      fail("bench: no mid-zone word held before the fourth core reset");
    end
    queue_short_zone(12);
    zone_ends_mark = zone_ends_taken;
    request_core_reset(6);
    do begin
      @(negedge core_clk);
    end while (zone_ends_taken == zone_ends_mark);
    wait_core(400);
    if (!(m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0 && cut_expect_held)) begin
      fail("bench: the held word is not on the port 400 cycles after the short zone's zone end");
    end
    $display("step 4: short zone ended 400 cycles ago, raising tready");
    ready_mode = READY_HIGH;
    wait_drained();
    if (closing_words != 2 || zones_received != 5) begin
      fail($sformatf("reset_core: %0d closing words and %0d whole zones after step 4, expected 2 and 5",
                     closing_words, zones_received));
    end

    // Cut a zone while tvalid is low inside it
    // Slow core_clk to a quarter rate so that the result side drains the FIFO, then assert the reset in a
    // cycle in which no word is presented.
    $display("step 5: core reset while tvalid is low inside an open zone");
    queue_zone(1'b0, 1'b0, 1'b0, 0);
    ready_mode = READY_HIGH;
    do begin
      @(negedge result_clk);
    end while (!(zones_received == 5 && zone_word_index >= 200));
    queue_zone(1'b1, 1'b0, 1'b0, 0);
    core_half_ns = 2.0 * core_period_ns;
    wait_result(60);
    cut_gap_wanted = 1'b1;
    request_core_reset(6);
    cut_gap_wanted = 1'b0;
    core_half_ns = core_period_ns / 2.0;
    if (!cut_in_gap) begin
      fail("bench: the fifth core reset did not meet tvalid low inside an open zone");
    end
    wait_drained();
    if (closing_words != 3 || zones_received != 6) begin
      fail($sformatf("reset_core: %0d closing words and %0d whole zones after step 5, expected 3 and 6",
                     closing_words, zones_received));
    end
  endtask

  // Queue a short zone: two arrivals on a few pixels of every lane, then a zone end
  task automatic queue_short_zone(input int pixels);
    int start;
    int pixel;
    for (int index = 0; index < ZONE_WORDS; index++) begin
      zone_arrivals[index] = 0;
      zone_base[index] = $urandom_range(2046, 1);
    end
    start = $urandom_range(255, 0);
    for (int step = 0; step < pixels; step++) begin
      pixel = (start + 37 * step) % LANE_PIXELS;
      for (int lane = 0; lane < LANES; lane++) begin
        zone_arrivals[lane * LANE_PIXELS + (pixel + 61 * lane) % LANE_PIXELS] = 2;
      end
      queue_round(pixel, 0, 0);
      queue_round(pixel, 1, 0);
    end
    beat_queue.push_back(make_control(0, OPCODE_ZONE_END, 0, 0));
    $display("queued a short zone of %0d beats", 2 * pixels + 1);
  endtask

  task automatic run_reset_result();
    longint beats_mark;
    model_active = 1'b1;
    model_clear();
    ready_mode = READY_HIGH;
    queue_zone(1'b1, 1'b0, 1'b0, 5);
    queue_zone(1'b1, 1'b0, 1'b0, 5);
    stream_enabled = 1'b1;
    wait_power_on();

    // Cut zone 0 with a word held on the port
    do begin
      @(negedge result_clk);
    end while (!(zones_received == 0 && zone_word_index >= 200));
    ready_mode = READY_LOW;
    wait_result(20);
    if (!(m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0)) begin
      fail("bench: no word held before the first result reset");
    end
    $display("step 1: result reset with word %0d held on the port", zone_word_index);
    ready_mode = READY_HIGH;
    request_result_reset(4);

    // Cut the tail of zone 2 while the next zone's beats flow
    queue_zone(1'b0, 1'b0, 1'b0, 0);
    queue_zone(1'b1, 1'b0, 1'b0, 0);
    do begin
      @(negedge result_clk);
    end while (!(current_zone_tag[15:0] == 16'd2 && zone_word_index >= 1004
                 && (ts_stall === 1'b0 || zone_word_index >= 1018)));
    $display("step 2: result reset at word %0d of zone 2 with tready high (ts_stall %0b)", zone_word_index, ts_stall);
    request_result_reset(4);

    // Reset the idle result side while beats flow
    beats_mark = beats_taken;
    do begin
      @(negedge core_clk);
    end while (beats_taken < beats_mark + 200);
    if (expected_queue.size() != 0 || zone_word_index != 0) begin
      fail("bench: the result port is not idle before the third result reset");
    end
    $display("step 3: result reset with the result port idle and beats flowing");
    request_result_reset(4);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    wait_drained();
    if (zones_received != 2 || closing_words != 0) begin
      fail($sformatf("reset_result: %0d whole zones and %0d closing words, expected 2 and 0", zones_received, closing_words));
    end
  endtask

  task automatic run_mbist();
    longint done_cycle;
    scan_clock_on = 1'b1;
    bist_mode = 1'b1;
    model_active = 1'b1;
    model_clear();
    ready_mode = READY_HIGH;

    // Hold the first beat of a zone on the port for the whole BIST run
    queue_zone(1'b1, 1'b0, 1'b0, 0);
    stream_enabled = 1'b1;
    wait_power_on();
    do begin
      @(negedge core_clk);
      if (m_axis_tvalid !== 1'b0) begin
        fail("m_axis_tvalid is high during BIST");
      end
      if (core_cycle - core_release_cycle > 5200) begin
        fail("bist_done did not rise within 5,200 cycles of core reset release");
        finish_run();
        return;
      end
    end while (bist_done !== 1'b1);
    done_cycle = core_cycle - core_release_cycle;
    progress_cycle = core_cycle;
    $display("bist_done rose %0d cycles after core reset release, bist_fail %0b", done_cycle, bist_fail);
    if (done_cycle < 5120) begin
      fail($sformatf("bist_done rose after %0d cycles, a March C- run on 256 words takes 5,120", done_cycle));
    end
    if (bist_fail !== 1'b0) begin
      fail("bist_fail is high on fault-free macros");
    end

    // Status held until the next core reset
    repeat (300) begin
      @(negedge core_clk);
      if (bist_done !== 1'b1 || bist_fail !== 1'b0 || ts_stall !== 1'b1 || m_axis_tvalid !== 1'b0 || !presenting) begin
        fail("BIST status, ts_stall or the port changed after bist_done");
        break;
      end
    end

    // Return to normal operation and check that the clearing sweep rewrote the macros
    core_reset_request = 6;
    wait (core_rst_n === 1'b0);
    bist_mode = 1'b0;
    wait (core_release_count > 1);
    wait_core(3);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      fail("bist_done or bist_fail still high after core reset");
    end
    wait_drained();
    if (zones_received != 1) begin
      fail($sformatf("mbist: %0d whole zones after BIST, expected 1", zones_received));
    end
  endtask

  // Directed zones
  function automatic void directed_clear();
    for (int index = 0; index < ZONE_WORDS; index++) begin
      directed_word[index] = '0;
    end
  endfunction

  // Push the expected words of a directed zone and its zone end
  function automatic void directed_zone_end();
    expected_t entry;
    beat_queue.push_back(make_control(0, OPCODE_ZONE_END, 0, 0));
    for (int index = 0; index < ZONE_WORDS; index++) begin
      entry.epoch = epoch;
      entry.zone = 16'(model_zone);
      entry.word = {1'b0, directed_word[index][32], index == 0, index == ZONE_WORDS - 1, directed_word[index][31:0]};
      expected_queue.push_back(entry);
    end
    model_zone++;
  endfunction

  // Form a result word from the valid candidates in set order
  function automatic logic [31:0] result_data(input int valid, input int count [4], input int center [4],
                                              input int confidence);
    int above;
    int averaged;
    int sum;
    if (valid == 0) begin
      return '0;
    end
    above = 0;
    for (int slot = 0; slot < valid; slot++) begin
      if (2 * count[slot] > count[0]) begin
        above++;
      end
    end
    averaged = (above >= 4) ? 2 : ((above >= 2) ? 1 : 0);
    sum = 0;
    for (int slot = 0; slot < (1 << averaged); slot++) begin
      sum += center[slot];
    end
    return {2'(averaged), 4'(confidence), 14'(count[0]), 12'(sum >> averaged)};
  endfunction

  // Queue one beat that sends the same pixel and bin to every lane in valid
  function automatic void queue_same(input logic [3:0] valid, input int pixel, input int bin);
    logic [31:0] pixels;
    logic [43:0] lane_bins;
    pixels = $urandom;
    lane_bins = random_bins();
    for (int lane = 0; lane < LANES; lane++) begin
      if (valid[lane]) begin
        pixels[8 * lane +: 8] = 8'(pixel);
        lane_bins[11 * lane +: 11] = 11'(bin);
      end
    end
    beat_queue.push_back(make_beat(0, 1'b0, valid, pixels, lane_bins));
  endfunction

  // Build the set {bin 100: 5, bin 200: 4, bin 300: 3, bin 400: 3} on a pixel of every lane
  // Arrivals on a candidate's own bin leave its center at twice the bin.
  function automatic void queue_four_candidates(input int pixel);
    int candidate_bins [4] = '{100, 200, 300, 400};
    int counts [4] = '{5, 4, 3, 3};
    for (int slot = 0; slot < 4; slot++) begin
      repeat (counts[slot]) begin
        queue_same(4'b1111, pixel, candidate_bins[slot]);
      end
    end
  endfunction

  // Expect the word of a four-candidate set with one slot poisoned
  // Slot 0 holds count 6 after the injecting arrival, which hits bin 100.
  function automatic void expect_poisoned(input int lane, input int pixel, input int poisoned_slot);
    int counts [4] = '{6, 4, 3, 3};
    int centers [4] = '{200, 400, 600, 800};
    int valid_count [4];
    int valid_center [4];
    int valid;
    valid = 0;
    for (int slot = 0; slot < 4; slot++) begin
      if (slot != poisoned_slot) begin
        valid_count[valid] = counts[slot];
        valid_center[valid] = centers[slot];
        valid++;
      end
    end
    directed_word[lane * LANE_PIXELS + pixel] = {1'b1, result_data(valid, valid_count, valid_center, 0)};
  endfunction

  // Return the configuration to its reset values with a core reset between zones
  task automatic directed_start(input string name);
    wait_drained();
    $display("%s: core reset before the directed zone", name);
    request_core_reset(6);
    directed_clear();
  endtask

  // Check the count of whole zones after a directed zone
  task automatic directed_finish(input string name, input int zones_before);
    wait_drained();
    if (zones_received != zones_before + 1) begin
      fail($sformatf("%s: %0d whole zones, expected %0d", name, zones_received, zones_before + 1));
    end
  endtask

  // Fill both skid entries behind a mark, with a held beat whose lanes differ from the second entry's
  task automatic directed_skid();
    int pixel;
    int zones_before;
    directed_start("skid");
    zones_before = zones_received;
    $display("skid: beats right behind marks, held beats with other lane valid bits");
    pixel = 0;
    for (int round = 0; round < 4; round++) begin
      beat_queue.push_back(make_control(0, OPCODE_MARK, 0, 0));
      for (int beat = 0; beat < 3; beat++) begin
        logic [3:0] valid;
        valid = (beat < 2) ? 4'b1111 : ((round % 2 == 0) ? 4'b0001 : 4'b1110);
        queue_same(valid, pixel, 50 + 7 * pixel);
        for (int lane = 0; lane < LANES; lane++) begin
          if (valid[lane]) begin
            directed_word[lane * LANE_PIXELS + pixel] = {1'b0, 2'd0, 4'd0, 14'd1, 12'(2 * (50 + 7 * pixel))};
          end
        end
        pixel++;
      end
    end
    directed_zone_end();
    directed_finish("skid", zones_before);
  endtask

  // Sweep four candidates with aging off
  task automatic directed_aging_off();
    int pixel;
    int zones_before;
    int counts [4] = '{5, 4, 3, 3};
    int centers [4] = '{200, 400, 600, 800};
    directed_start("aging off");
    zones_before = zones_received;
    $display("aging off: four candidates swept with aging off");
    beat_queue.push_back(make_control(0, OPCODE_CONFIG, 2, 0));
    for (pixel = 20; pixel < 24; pixel++) begin
      queue_four_candidates(pixel);
      for (int lane = 0; lane < LANES; lane++) begin
        directed_word[lane * LANE_PIXELS + pixel] = {1'b0, result_data(4, counts, centers, 0)};
      end
    end
    beat_queue.push_back(make_control(0, OPCODE_MARK, 0, 0));
    directed_zone_end();
    directed_finish("aging off", zones_before);
  endtask

  // Step the confidence of four candidates to 10, then show each slot's candidate as the peak
  // Every count is 2 and the threshold 1, so each sweep steps every slot up and keeps the set in place. One
  // more arrival then moves the candidate of slot s to slot 0.
  task automatic directed_confidence();
    int zones_before;
    int counts [4];
    int centers [4];
    int moved;
    int position;
    directed_start("confidence");
    zones_before = zones_received;
    $display("confidence: four candidates in every slot stepped to 10 by ten marks");
    beat_queue.push_back(make_control(0, OPCODE_CONFIG, 4, 1));
    for (int pixel = 30; pixel < 34; pixel++) begin
      for (int slot = 0; slot < 4; slot++) begin
        repeat (2) begin
          queue_same(4'b1111, pixel, 100 * (slot + 1));
        end
      end
    end
    repeat (10) begin
      beat_queue.push_back(make_control(0, OPCODE_MARK, 0, 0));
    end
    for (int pixel = 31; pixel < 34; pixel++) begin
      queue_same(4'b1111, pixel, 100 * (pixel - 29));
    end

    // Expect the moved candidate first, then the others in slot order
    for (int pixel = 30; pixel < 34; pixel++) begin
      moved = pixel - 30;
      counts[0] = (moved == 0) ? 2 : 3;
      centers[0] = 200 * (moved + 1);
      position = 1;
      for (int slot = 0; slot < 4; slot++) begin
        if (slot != moved) begin
          counts[position] = 2;
          centers[position] = 200 * (slot + 1);
          position++;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        directed_word[lane * LANE_PIXELS + pixel] = {1'b0, result_data(4, counts, centers, 10)};
      end
    end
    directed_zone_end();
    directed_finish("confidence", zones_before);
  endtask

  // Poison slot 0, 1 or 2 of four candidates in every lane
    // Pixels 10 to 12 meet the parity failure in the sweep, pixels 13 to 15 first in an arrival, which is
    // dropped while the set is put in order. The arrival hits a valid candidate, so counting it would show.
  task automatic directed_parity();
    int pixel;
    int slot;
    int zones_before;
    directed_start("parity failures");
    zones_before = zones_received;
    $display("parity failures: met by a sweep and by an arrival in every lane");
    for (pixel = 10; pixel < 16; pixel++) begin
      queue_four_candidates(pixel);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (pixel = 10; pixel < 16; pixel++) begin
        slot = (pixel - 10) % 3;
        beat_queue.push_back(make_control(0, OPCODE_CONFIG, 5, 16 + 4 * lane + slot));
        queue_same(4'(1 << lane), pixel, 100);
        expect_poisoned(lane, pixel, slot);
      end
    end

    // Space the arrivals four beats from the last injecting write, so that they read the macro
    repeat (4) begin
      beat_queue.push_back(make_control(0, 0, 0, 0));
    end
    for (pixel = 13; pixel < 16; pixel++) begin
      slot = (pixel - 10) % 3;
      queue_same(4'b1111, pixel, (slot == 0) ? 200 : 100);
    end
    beat_queue.push_back(make_control(0, OPCODE_MARK, 0, 0));
    directed_zone_end();
    directed_finish("parity failures", zones_before);
  endtask

  // Check the stagger phase in test mode, then its return to zero
  task automatic run_scan();
    int previous;
    int since_change;
    int steps;

    // Judge only scan_phase, since the functional outputs are not defined after a test mode spell
    judge_ports = 1'b0;
    test_mode = 1'b1;
    scan_clock_on = 1'b1;
    wait_power_on();
    previous = -1;
    steps = 0;

    // Toggle scan_en at every stagger phase, once inside the stopped frame
    for (int change = 0; change < 10; change++) begin
      @(negedge scan_clk);
      scan_en = !scan_en;
      since_change = 0;
      repeat ((change == 4) ? 2 : 40 + change) begin
        @(negedge scan_clk);
        since_change++;

        // Expect the restart on phase 0 once the stopped frame is over
        if (since_change == 5 && scan_phase !== 2'd0) begin
          fail($sformatf("scan_phase is %0d at the end of the stopped frame, expected 0", scan_phase));
        end

        // Skip the retiming and the stopped frame that follow a change of scan_en
        if (since_change > 12) begin
          steps++;
          if (int'(scan_phase) != (previous + 1) % 4) begin
            fail($sformatf("scan_phase went from %0d to %0d in one scan_clk cycle with scan_en steady", previous, scan_phase));
          end
        end
        previous = int'(scan_phase);
      end
      $display("scan_en %0b: scan_phase checked over %0d scan_clk cycles", scan_en, steps);
    end

    // Leave test mode
    test_mode = 1'b0;
    scan_en = 1'b0;
    repeat (4) @(negedge scan_clk);
    repeat (16) begin
      @(negedge scan_clk);
      if (scan_phase !== 2'b00) begin
        fail($sformatf("scan_phase is %0d after test_mode fell", scan_phase));
        break;
      end
    end
  endtask

  // Main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    trace_words = $test$plusargs("trace_words");
    void'($value$plusargs("error_lines=%d", error_lines));
    void'($urandom(seed));
    model_clear();
    $display("run %s, seed %0d, core_clk %0.3f ns, result_clk 10 ns, cases in %s", test_name, seed, core_period_ns, case_dir);

    case (test_name)
      "workload": run_workload();
      "hazard": begin
        ready_mode = READY_HIGH;
        run_case("hazard");
        directed_skid();
      end
      "readout": begin
        ready_mode = READY_PHASED;
        run_case("readout");
      end
      "parity": begin
        ready_mode = READY_RANDOM;
        ready_percent = 60;
        run_case("parity");
        directed_parity();
      end
      "configuration": begin
        ready_mode = READY_RANDOM;
        ready_percent = 85;
        run_case("configuration");
        directed_aging_off();
        directed_confidence();
      end
      "ranking": begin
        ready_mode = READY_HIGH;
        run_case("ranking");
      end
      "merging": begin
        ready_mode = READY_HIGH;
        run_case("merging");
      end
      "backpressure": run_backpressure();
      "reset_core": run_reset_core();
      "reset_result": run_reset_result();
      "mbist": run_mbist();
      "scan": run_scan();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
