// Gate-level scan test

`timescale 1ns/1ps

module scan_gate_tb;

  localparam int CHAINS = 16;
  localparam int GROUPS = 4;
  localparam int MACROS = 16;
  localparam int MARGIN = 40;
  localparam int UNKNOWN_LENGTH_SHIFTS = 1024;
  localparam int MAX_SHIFTS = 2 * UNKNOWN_LENGTH_SHIFTS + 64;
  localparam int MAX_LENGTH = MAX_SHIFTS;
  localparam int MIN_OVERLAP = 64;
  localparam realtime SCAN_HALF_PERIOD = 2.5;
  localparam realtime DRIVE_DELAY = 2.0;
  localparam realtime SAMPLE_DELAY = 1.0;

  // Drive the ports
  // The tester stops the functional clocks in scan, keeps bist_mode low and holds the functional inputs.
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        result_clk = 1'b0;
  logic        result_rst_n = 1'b1;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [1:0]  scan_phase;
  wire         ts_stall;
  wire         m_axis_tvalid;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire  [1:0]  m_axis_tuser;
  wire         bist_done;
  wire         bist_fail;

  yaupon_pkt dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ts_valid      (4'b0000),
    .ts_pixel      (32'h0),
    .ts_bin        (44'h0),
    .ts_ctrl       (1'b0),
    .ts_stall      (ts_stall),
    .result_clk    (result_clk),
    .result_rst_n  (result_rst_n),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_phase    (scan_phase),
    .bist_mode     (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // Read the chain table, clock probes and macro pins of this netlist
  `include "scan_probes.svh"

  // Count errors and verdicts
  int errors = 0;
  int check_failures = 0;
  string failed_checks = "";

  // Pick one of two strings in a function, because Icarus pads a conditional between string literals
  function automatic string choose(input logic condition, input string when_true, input string when_false);
    if (condition) return when_true;
    return when_false;
  endfunction

  function automatic void note_error(input string message);
    errors++;
    if (errors <= 40) begin
      $display("scan_gate_tb: ERROR at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void verdict(input string check, input logic passed, input string detail);
    if (passed) begin
      $display("PASS %s: %s", check, detail);
    end else begin
      $display("FAIL %s: %s", check, detail);
      check_failures++;
      failed_checks = {failed_checks, " ", check};
    end
  endfunction

  // Draw pseudo-random words
  // Both simulators must draw identical patterns, so the bench keeps its own xorshift state.
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Run the scan clock
  logic scan_clock_on = 1'b0;

  always begin
    wait (scan_clock_on);
    #SCAN_HALF_PERIOD scan_clk = ~scan_clk;
  end

  // Model the shift clocks
  // After every scan_en change the stagger unit clocks nothing on the retiming edge and the four after it. Then
  // the groups shift on phases 0 to 3 while scan_en is high, or all capture on phase 0 while it is low.
  logic       model_valid = 1'b0;
  logic       model_enable = 1'b0;
  int         model_edge = 0;
  logic [3:0] expected_pulse = 4'b0000;
  logic       clock_check_on = 1'b0;
  int         clock_errors = 0;
  int         end_clock_errors = 0;
  int         judged_edges = 0;
  int         shift_pulses [GROUPS];
  int         capture_pulses [GROUPS];
  int         gate_rises [GROUPS];
  int         first_rises [CHAINS];
  int         last_rises [CHAINS];
  realtime    last_rise_time [GROUPS];
  realtime    period_min = 1.0e9;
  realtime    period_max = 0.0;
  realtime    offset_min = 1.0e9;
  realtime    offset_max = 0.0;
  int         phase_errors = 0;

  always @(posedge test_mode) begin
    model_valid = 1'b1;
    model_enable = 1'b0;
    model_edge = 0;
  end

  always @(posedge scan_clk) begin
    if (scan_en !== model_enable) begin
      model_enable = scan_en;
      model_edge = 0;
    end else begin
      model_edge++;
    end
    if (!model_valid || model_edge < 5) begin
      expected_pulse = 4'b0000;
    end else if (model_enable) begin
      expected_pulse = 4'b0001 << ((model_edge - 5) % 4);
    end else begin
      expected_pulse = ((model_edge - 5) % 4 == 0) ? 4'b1111 : 4'b0000;
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_gate_probe
    always @(posedge shift_gate_clock[group]) begin
      gate_rises[group]++;
      if (clock_check_on && model_enable && model_edge >= 9) begin
        if ($realtime - last_rise_time[group] < period_min) period_min = $realtime - last_rise_time[group];
        if ($realtime - last_rise_time[group] > period_max) period_max = $realtime - last_rise_time[group];
      end
      if (clock_check_on && model_enable && model_edge >= 6) begin
        if ($realtime - last_rise_time[(group + 3) % 4] < offset_min) begin
          offset_min = $realtime - last_rise_time[(group + 3) % 4];
        end
        if ($realtime - last_rise_time[(group + 3) % 4] > offset_max) begin
          offset_max = $realtime - last_rise_time[(group + 3) % 4];
        end
      end
      last_rise_time[group] = $realtime;
    end
  end

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain_probe
    always @(posedge first_flop_clock[chain]) first_rises[chain]++;
    always @(posedge last_flop_clock[chain]) last_rises[chain]++;
  end

  // Judge each scan_clk cycle while the pulses are high
  always @(posedge scan_clk) begin
    #SAMPLE_DELAY;
    if (clock_check_on) begin
      judged_edges++;
      for (int group = 0; group < GROUPS; group++) begin
        if (gate_rises[group] != int'(expected_pulse[group]) || shift_gate_clock[group] !== expected_pulse[group]) begin
          clock_errors++;
          note_error($sformatf("shift gate %0d rose %0d times and reads %b, expected %b (edge %0d after scan_en %b)",
                          group, gate_rises[group], shift_gate_clock[group], expected_pulse[group], model_edge,
                          model_enable));
        end
        if (expected_pulse[group] && model_enable) shift_pulses[group]++;
        if (expected_pulse[group] && !model_enable) capture_pulses[group]++;
      end

      // Let a flop behind a functional clock gate skip the capture edge, because its own enable decides
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        logic wrong;
        expected = expected_pulse[chain / 4];
        if (model_enable) begin
          wrong = first_rises[chain] != int'(expected) || last_rises[chain] != int'(expected);
        end else begin
          wrong = first_rises[chain] > int'(expected) || last_rises[chain] > int'(expected);
        end
        if (CHAIN_PROBED[chain] && wrong) begin
          end_clock_errors++;
          note_error($sformatf("chain %0d end flops rose %0d and %0d times, expected %b as group %0d in %s",
                               chain, first_rises[chain], last_rises[chain], expected, chain / 4,
                               choose(model_enable, "shift", "capture")));
        end
      end
      if (scan_phase !== 2'(model_edge % 4)) begin
        phase_errors++;
        note_error($sformatf("scan_phase is %b %0d edges after scan_en changed", scan_phase, model_edge));
      end
    end
    for (int group = 0; group < GROUPS; group++) gate_rises[group] = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_rises[chain] = 0;
      last_rises[chain] = 0;
    end
  end

  // Watch the macro enables
  logic monitor_on = 1'b0;
  int   enable_errors = 0;
  int   strobe_rises = 0;
  int   monitored_edges = 0;

  always @(macro_enable or monitor_on) begin
    if (monitor_on && macro_enable !== '0) begin
      enable_errors++;
      for (int index = 0; index < MACROS; index++) begin
        if (macro_enable[index] !== 1'b0) begin
          note_error($sformatf("enable of macro %s reads %b in test mode", macro_name(index), macro_enable[index]));
        end
      end
    end
  end

  always @(posedge scan_clk) begin
    if (monitor_on) monitored_edges++;
  end

  for (genvar index = 0; index < MACROS; index++) begin : g_strobe_probe
    always @(posedge macro_strobe[index]) begin
      if (monitor_on) strobe_rises++;
    end
  end

  // Record the chain streams
  // sent[n] is scan_in at shift n of a pass, seen[n] is scan_out before shift n, and seen[count] after the last.
  logic [CHAINS-1:0] sent [MAX_SHIFTS];
  logic [CHAINS-1:0] seen [MAX_SHIFTS + 1];
  logic [CHAINS-1:0] pattern [MAX_SHIFTS];
  int                measured_length [CHAINS];
  int                load_shifts = UNKNOWN_LENGTH_SHIFTS;

  task automatic step();
    @(posedge scan_clk);
    #DRIVE_DELAY;
  endtask

  // Change scan_en and wait out the quiet frame, ending just ahead of the first edge that clocks a group
  task automatic change_enable(input logic value);
    scan_en = value;
    repeat (5) step();
  endtask

  // Shift a pass, one frame per shift, driving each group's inputs after its own edge
  task automatic shift_pass(input int count);
    seen[0] = scan_out;
    scan_in = sent[0];
    for (int shift = 0; shift < count; shift++) begin
      for (int group = 0; group < GROUPS; group++) begin
        step();
        for (int chain = 4 * group; chain < 4 * group + 4; chain++) begin
          seen[shift + 1][chain] = scan_out[chain];
          if (shift + 1 < count) scan_in[chain] = sent[shift + 1][chain];
        end
      end
    end
  endtask

  task automatic fill_random(input int count);
    for (int shift = 0; shift < count; shift++) sent[shift] = CHAINS'(random_word());
  endtask

  task automatic fill_pattern(input int count);
    for (int shift = 0; shift < count; shift++) sent[shift] = pattern[shift];
  endtask

  // Compare scan_out of one chain with scan_in of a source chain delayed by a length
  function automatic logic repeats(input int chain, input int source, input int delay, input int count,
                                   input logic inverted);
    for (int shift = delay; shift <= count; shift++) begin
      if (seen[shift][chain] !== (sent[shift - delay][source] ^ inverted)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int first_mismatch(input int chain, input int delay, input int count);
    for (int shift = delay; shift <= count; shift++) begin
      if (seen[shift][chain] !== sent[shift - delay][chain]) return shift;
    end
    return -1;
  endfunction

  // Measure every chain from a pass of random data
  task automatic measure_chains(input int count);
    int failures;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int expected;
      int found;
      string detail;
      expected = expected_length(chain);
      found = 0;
      measured_length[chain] = 0;
      if (expected > 0 && expected <= count - MIN_OVERLAP && repeats(chain, chain, expected, count, 1'b0)) begin
        found = expected;
      end else begin
        for (int delay = 1; delay <= count - MIN_OVERLAP && found == 0; delay++) begin
          if (repeats(chain, chain, delay, count, 1'b0)) found = delay;
        end
      end
      if (found > 0) begin
        measured_length[chain] = found;
        verdict($sformatf("chain %0d", chain), found == expected,
                $sformatf("group %0d, measured length %0d, expected %0d", chain / 4, found,
                          expected));
        if (found != expected) failures++;
        continue;
      end

      // Name what scan_out carries instead
      failures++;
      detail = "";
      for (int source = 0; source < CHAINS && detail == ""; source++) begin
        for (int delay = 1; delay <= count - MIN_OVERLAP && detail == ""; delay++) begin
          if (source != chain && repeats(chain, source, delay, count, 1'b0)) begin
            detail = $sformatf("scan_out[%0d] repeats scan_in[%0d] after %0d shifts", chain, source, delay);
          end else if (repeats(chain, source, delay, count, 1'b1)) begin
            detail = $sformatf("scan_out[%0d] repeats scan_in[%0d] inverted after %0d shifts", chain, source, delay);
          end
        end
      end
      if (detail == "" && expected > 0) begin
        detail = $sformatf("scan_out[%0d] does not repeat scan_in[%0d], first mismatch at shift %0d of %0d for the expected length %0d",
                           chain, chain, first_mismatch(chain, expected, count), count, expected);
      end else if (detail == "") begin
        detail = $sformatf("scan_out[%0d] repeats no scan input at any length up to %0d", chain,
                           count - MIN_OVERLAP);
      end
      verdict($sformatf("chain %0d", chain), 1'b0, $sformatf("group %0d, %s", chain / 4, detail));
    end
    verdict("chain lengths", failures == 0, $sformatf("%0d of %0d chains shift at their expected length",
                                                       CHAINS - failures, CHAINS));
  endtask

  // Keep the captured responses
  // Bit i of a response is seen[i] of the pass after the capture, so the flop at position length - i.
  logic [MAX_LENGTH-1:0] response [4][CHAINS];
  int                    response_unknown [4];
  int                    shift_errors_after [4];
  int                    response_file = 0;

  task automatic unload_capture(input int capture, input int count, input string label);
    response_unknown[capture] = 0;
    shift_errors_after[capture] = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int mismatch;
      length = measured_length[chain];
      response[capture][chain] = '0;
      if (length == 0) continue;
      for (int bit_index = 0; bit_index < length; bit_index++) begin
        response[capture][chain][bit_index] = seen[bit_index][chain];
        if (seen[bit_index][chain] !== 1'b0 && seen[bit_index][chain] !== 1'b1) response_unknown[capture]++;
      end
      mismatch = first_mismatch(chain, length, count);
      if (mismatch >= 0) begin
        shift_errors_after[capture]++;
        note_error($sformatf("chain %0d: after capture %s scan_out differs from scan_in at shift %0d", chain, label,
                        mismatch));
      end
      if (response_file != 0) begin
        $fwrite(response_file, "%s %0d %0d ", label, chain, length);
        for (int bit_index = 0; bit_index < length; bit_index++) begin
          $fwrite(response_file, "%b", seen[bit_index][chain]);
        end
        $fwrite(response_file, "\n");
      end
    end
  endtask

  function automatic int differing_bits(input int first, input int second);
    int count;
    count = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < measured_length[chain]; bit_index++) begin
        if (response[first][chain][bit_index] !== response[second][chain][bit_index]) count++;
      end
    end
    return count;
  endfunction

  // Preset the read registers of every macro model
  // Test mode never enables a macro, so its outputs keep whatever the last functional read left. The bench
  // presets them to one of two sets of random words, or to the unknown value, which only a four-state simulator
  // keeps.
  logic [31:0] macro_word [2][MACROS][2];

  task automatic preset_macros(input int set);
    for (int index = 0; index < MACROS; index++) begin
      if (set < 2) begin
        set_macro_outputs(index, macro_word[set][index][0], macro_word[set][index][1]);
      end else begin
        set_macro_outputs(index, 32'hxxxx_xxxx, 32'hxxxx_xxxx);
      end
    end
  endtask

  // Capture once with the stagger unit's own timing: scan_en low, the quiet frame, the capture edge, scan_en high
  task automatic capture();
    change_enable(1'b0);
    step();
    change_enable(1'b1);
  endtask

  // Run the test
  int      seed = 1;
  logic    four_state = 1'b0;
  string   response_path = "";
  string   vcd_path = "";
  int      vcd_frames = 0;
  realtime vcd_start = 0.0;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (32'(seed) * 32'h9e37_79b9);
      if (random_state == 0) random_state = 32'h1;
    end
    four_state = $test$plusargs("four_state");
    void'($value$plusargs("responses=%s", response_path));
    void'($value$plusargs("vcd=%s", vcd_path));
    void'($value$plusargs("frames=%d", vcd_frames));
    if (response_path != "") begin
      response_file = $fopen(response_path, "w");
      if (response_file == 0) note_error($sformatf("cannot open %s", response_path));
    end

    // Shift the longest expected chain plus a margin, or a fixed count when a length is missing
    begin
      int longest;
      longest = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (expected_length(chain) == 0) longest = UNKNOWN_LENGTH_SHIFTS;
        if (expected_length(chain) + MARGIN > longest) longest = expected_length(chain) + MARGIN;
      end
      load_shifts = longest > UNKNOWN_LENGTH_SHIFTS ? UNKNOWN_LENGTH_SHIFTS : longest;
    end
    for (int set = 0; set < 2; set++) begin
      for (int index = 0; index < MACROS; index++) begin
        macro_word[set][index][0] = random_word();
        macro_word[set][index][1] = random_word();
      end
    end
    $display("scan_gate_tb: seed %0d, %s simulation, %0d shifts per load", seed,
             choose(four_state, "four-state", "two-state"), load_shifts);

    // Clear the stagger unit with test_mode, then reset every register from the pins
    // In test mode the reset pins reach the registers directly, so the tester holds them high through shift
    // and capture.
    #5.0;
    test_mode = 1'b0;
    core_rst_n = 1'b0;
    result_rst_n = 1'b0;
    #10.0;
    test_mode = 1'b1;
    #10.0;
    core_rst_n = 1'b1;
    result_rst_n = 1'b1;
    #10.0;
    monitor_on = 1'b1;
    clock_check_on = 1'b1;
    scan_clock_on = 1'b1;
    step();
    preset_macros(0);

    // Shift random data through every chain and measure it
    fill_random(load_shifts);
    for (int shift = 0; shift < load_shifts; shift++) begin
      pattern[shift] = CHAINS'(random_word());
      sent[load_shifts + shift] = pattern[shift];
    end
    $display("scan_gate_tb: shift test, %0d frames of random data at %0.1f ns", 2 * load_shifts, $realtime);
    change_enable(1'b1);
    shift_pass(2 * load_shifts);
    measure_chains(2 * load_shifts);

    // Dump shift frames with random fill for the shift-power analysis
    if (vcd_path != "") begin
      vcd_start = $realtime;
      $display("scan_gate_tb: dumping %0d shift frames of scope scan_gate_tb.dut from %0.1f ns to %s", vcd_frames,
               vcd_start, vcd_path);
      $dumpfile(vcd_path);
      $dumpvars(1, dut);
      for (int remaining = vcd_frames; remaining > 0; remaining -= load_shifts) begin
        fill_random(remaining < load_shifts ? remaining : load_shifts);
        shift_pass(remaining < load_shifts ? remaining : load_shifts);
      end
      $dumpflush;
      $dumpoff;
      $display("scan_gate_tb: VCD window %0.1f ns to %0.1f ns, %0d frames of 20 ns", vcd_start, $realtime,
               vcd_frames);
    end else begin

      // Capture with the macro outputs preset, then preset to other words, then as the first time
      $display("scan_gate_tb: capture A with the macro outputs preset at %0.1f ns", $realtime);
      capture();
      fill_pattern(load_shifts);
      shift_pass(load_shifts);
      unload_capture(0, load_shifts, "A");
      $display("scan_gate_tb: capture B with other macro outputs at %0.1f ns", $realtime);
      preset_macros(1);
      capture();
      fill_pattern(load_shifts);
      shift_pass(load_shifts);
      unload_capture(1, load_shifts, "B");
      $display("scan_gate_tb: capture C as A at %0.1f ns", $realtime);
      preset_macros(0);
      capture();
      fill_pattern(load_shifts);
      shift_pass(load_shifts);
      unload_capture(2, load_shifts, "C");

      // Capture once more with the macro outputs unknown, as after power-up
      if (four_state) begin
        $display("scan_gate_tb: capture D with the macro outputs unknown at %0.1f ns", $realtime);
        preset_macros(2);
        capture();
        fill_random(load_shifts);
        shift_pass(load_shifts);
        unload_capture(3, load_shifts, "D");
      end
    end
    clock_check_on = 1'b0;
    monitor_on = 1'b0;

    // Report the checks
    verdict("shift clocks", clock_errors == 0 && phase_errors == 0 && shift_pulses[0] > 0,
            $sformatf("%0d scan_clk edges judged, shift pulses per group %0d %0d %0d %0d, capture pulses %0d %0d %0d %0d, %0d errors",
                      judged_edges, shift_pulses[0], shift_pulses[1], shift_pulses[2], shift_pulses[3],
                      capture_pulses[0], capture_pulses[1], capture_pulses[2], capture_pulses[3],
                      clock_errors + phase_errors));
    verdict("shift clock spacing", period_min > 19.999 && period_max < 20.001 && offset_min > 4.999
            && offset_max < 5.001, $sformatf("period %0.3f to %0.3f ns, next group %0.3f to %0.3f ns later",
                                             period_min, period_max, offset_min, offset_max));
    verdict("chain end clocks", CHAIN_PROBED == '1 && end_clock_errors == 0,
            $sformatf("first and last flops of %0d chains pulse with their group in shift and at most on the capture edge, %0d errors",
                      $countones(CHAIN_PROBED), end_clock_errors));
    verdict("macro enables", enable_errors == 0 && monitored_edges > 0,
            $sformatf("%0d rises or unknowns of an enable of %0d macros in %0d scan_clk cycles (the BIST write and read strobes, which act only under BIST_EN and BIST_MEN, rose %0d times)",
                      enable_errors, MACROS, monitored_edges, strobe_rises));
    if (vcd_path == "") begin
      string states;
      int shift_errors;
      int unmeasured;
      states = choose(four_state, "four-state run", "two-state run, which shows no unknown");
      verdict("capture unknowns", response_unknown[0] == 0 && response_unknown[1] == 0 && response_unknown[2] == 0,
              $sformatf("%0d, %0d and %0d unknown bits after captures A, B and C (%s)", response_unknown[0],
                        response_unknown[1], response_unknown[2], states));
      shift_errors = shift_errors_after[0] + shift_errors_after[1] + shift_errors_after[2] + shift_errors_after[3];
      unmeasured = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured_length[chain] == 0) unmeasured++;
      end
      verdict("shift after capture", shift_errors == 0,
              $sformatf("%0d chain loads after a capture differ from scan_in, %0d chains without a measured length left out",
                        shift_errors, unmeasured));
      verdict("capture repeat", differing_bits(0, 2) == 0,
              $sformatf("captures A and C differ in %0d bits", differing_bits(0, 2)));
      $display("INFO capture macro dependence: %0d captured bits differ between captures A and B",
               differing_bits(0, 1));
      if (four_state) begin
        $display("INFO capture with unknown macro outputs: %0d unknown bits after capture D",
                 response_unknown[3]);
      end
    end
    if (response_file != 0) $fclose(response_file);
    $display("scan_gate_tb: %0d errors, %0d checks failed%s", errors, check_failures, failed_checks);
    $display("SCAN TB %s", choose(errors == 0 && check_failures == 0, "PASS", "FAIL"));
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000;
    $display("scan_gate_tb: ERROR watchdog at %0.1f ns", $realtime);
    $display("SCAN TB FAIL");
    $finish;
  end

endmodule
