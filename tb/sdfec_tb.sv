// ----------------------------------------------------------------------
// sdfec_tb.sv
// Self-checking testbench of the decoder top
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module sdfec_tb;

  import fec_model_pkg::*;

  parameter int U = 8;

  localparam int LATENCY           = 20;
  localparam int COUNT_DELAY       = 8;
  localparam int FIRST_WORD_CYCLES = 12;
  localparam int READY_AFTER_LAST  = 8;
  localparam int READY_AFTER_RESET = 12;
  localparam int COMPLETION_CYCLES = 3;
  localparam int NEVER             = 32'h7fff_ffff;
  localparam int REPORT_LIMIT      = 40;

  localparam logic [7:0]  ADDRESS_MODE   = 8'h01;
  localparam logic [7:0]  ADDRESS_PRESET = 8'h02;
  localparam logic [1:0]  MODE_RESERVED  = 2'b11;
  localparam logic [47:0] COUNT_MAX      = '1;

  // Stimulus styles
  localparam int STYLE_RANDOM = 0;
  localparam int STYLE_SOFT   = 1;
  localparam int STYLE_FLAT   = 2;
  localparam int STYLE_LOW    = 3;
  localparam int STYLE_BUNCH  = 4;

  typedef struct {
    logic [511:0] data;
    logic [3:0]   fail;
    logic         start;
    int           corrected;
    int           failed;
  } expect_t;

  typedef struct {
    int cycle;
    int corrected;
    int failed;
  } count_event_t;

  typedef struct {
    int            cycle;
    int            resets;
    bit            accepted;
    logic          valid;
    logic          marker;
    logic          start;
    logic [2047:0] llr;
  } input_record_t;

  typedef enum int {PM_IDLE, PM_WAIT, PM_STREAM, PM_CLOSE} pm_state_t;

  // --------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------

  realtime core_period = 1.0;
  realtime pm_period   = 4.004;
  realtime pm_offset   = 1.37;

  logic clk_core   = 1'b0;
  logic clk_pm     = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_pm_n   = 1'b0;

  logic [2047:0] in_llr    = '0;
  logic          in_valid  = 1'b0;
  logic          in_start  = 1'b0;
  logic          in_marker = 1'b0;
  logic          pm_req    = 1'b0;
  logic          scan_en   = 1'b0;
  logic [8:0]    scan_in   = '0;

  logic [511:0] out_data;
  logic [3:0]   out_fail;
  logic         out_valid;
  logic         out_start;
  logic         pm_ready;
  logic         pm_valid;
  logic         pm_last;
  logic [15:0]  pm_data;
  logic [8:0]   scan_out;

  sdfec dut (
    .clk_core   (clk_core),
    .clk_pm     (clk_pm),
    .rst_core_n (rst_core_n),
    .rst_pm_n   (rst_pm_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_llr     (in_llr),
    .in_valid   (in_valid),
    .in_start   (in_start),
    .in_marker  (in_marker),
    .out_data   (out_data),
    .out_fail   (out_fail),
    .out_valid  (out_valid),
    .out_start  (out_start),
    .pm_req     (pm_req),
    .pm_ready   (pm_ready),
    .pm_valid   (pm_valid),
    .pm_last    (pm_last),
    .pm_data    (pm_data)
  );

  string   test_name = "workload";
  bit      verbose = 1'b0;
  int      seed = 1;
  realtime watchdog_ns = 100000.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("pm_period_ns=%f", pm_period));
    void'($value$plusargs("pm_offset_ns=%f", pm_offset));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    fill_pools();
    if (telling_pool.size() < 64 || failing_pool.size() < 16) begin
      fail("bench: too few mode-telling or failing words");
    end
    check_review_cases();
    check_neighbour_case();
  end

  initial begin
    #0;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // clk_pm runs slightly off 4 ns, so its phase against clk_core drifts
  // through the whole core period during a run.
  initial begin
    #0;
    #(pm_offset);
    forever begin
      clk_pm = ~clk_pm;
      #(pm_period / 2.0);
    end
  end

  int      core_edges = 0;
  int      pm_edges = 0;
  realtime last_pm_edge_time = 0.0;

  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge clk_pm) begin
    pm_edges <= pm_edges + 1;
    last_pm_edge_time = $realtime;
  end

  function automatic int core_edges_at(input realtime at);
    return int'($floor(at / core_period + 0.5));
  endfunction

  function automatic int pm_edges_at(input realtime at);
    if (at < pm_offset) begin
      return 0;
    end
    return int'($floor((at - pm_offset) / pm_period)) + 1;
  endfunction

  // --------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("MISMATCH %0.1f ns core %0d pm %0d [%s] %s", $realtime, core_edges + 1, pm_edges + 1,
               test_name, message);
    end
  endfunction

  function automatic void note(input string message);
    if (verbose) begin
      $display("note %0.1f ns core %0d pm %0d: %s", $realtime, core_edges + 1, pm_edges + 1, message);
    end
  endfunction

  initial begin
    #0;
    #(watchdog_ns);
    $display("MISMATCH watchdog: %s did not finish within %0.0f ns", test_name, watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  end

  // --------------------------------------------------------------------
  // Reset state seen by the bench
  // --------------------------------------------------------------------

  int      accept_from = NEVER;
  int      ignore_output_cycle = -1;
  realtime core_fall_time = -1.0;
  realtime core_end_time = -1.0;
  bit      core_fall_seen = 1'b0;
  int      pm_zero_until = NEVER;
  realtime pm_fall_time = -1.0;
  int      pm_take_from = NEVER;
  bit      core_checking = 1'b0;
  bit      pm_checking = 1'b0;
  int      core_resets = 0;
  int      pm_resets = 0;
  bit      core_reset_busy = 1'b0;
  bit      pm_reset_busy = 1'b0;
  bit      readout_busy = 1'b0;

  // --------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------

  input_record_t input_records[$];
  expect_t      expected[int];
  int           input_cycles[$];
  logic [1:0]   mode = MODE_CHASE;
  logic [511:0] last_data;
  bit           last_data_known = 1'b0;
  int           last_output_cycle = -1000;
  int           first_sustained = -1;
  int           last_sustained = -1;
  longint       codewords_in = 0;
  longint       codewords_out = 0;
  int           latency_max = 0;
  int           latency_min = NEVER;
  int           packets_taken = 0;
  int           frame_starts = 0;

  // Outcome tallies
  int tally_fail[3];
  int tally_flips[3][7];
  int tally_miscorrect[3];
  int tally_lrp_ties = 0;

  // Original codewords, kept for the miscorrection tally
  logic [127:0] sent_words[int];
  logic [127:0] pending_words[4];
  bit           pending_valid = 1'b0;

  // Counter mirror: what is surely counted, what may be, and the snapshot
  longint       certain_corrected = 0;
  longint       certain_failed = 0;
  bit           certain_known = 1'b1;
  count_event_t count_events[$];
  bit           unread = 1'b0;
  bit           snapshot_known = 1'b0;
  logic [47:0]  snapshot_corrected;
  logic [47:0]  snapshot_failed;
  longint       range_low[2];
  longint       range_high[2];
  longint       range_total[2];

  // Copies that a dropped request may have made, and the cuts of the
  // counts that the next snapshot may hold. Both counters are copied at
  // one edge, so a snapshot is the sure counts plus a leading run of the
  // candidate events, the same run for both.
  int           window_first[$];
  int           window_last[$];
  longint       cut_sure[2];
  count_event_t cut_events[$];
  bit           cut_allowed[$];
  bit           cut_current[$];
  bit           fit_current;

  // A completion withdrawn by a clk_pm reset leaves the snapshot unread,
  // so the next readout may repeat it. The counter state without the new
  // copy is kept until the readout shows which one happened.
  bit           repeat_possible = 1'b0;
  realtime      last_word_time = 0.0;
  logic [47:0]  repeat_corrected;
  logic [47:0]  repeat_failed;
  longint       backup_certain[2];
  count_event_t backup_events[$];
  int           wait_drops = 0;
  int           close_drops = 0;
  int           repeats = 0;
  int           early_copies = 0;

  // Readout state seen by the bench
  pm_state_t    pm_state = PM_IDLE;
  int           take_sample = 0;
  realtime      take_time = 0.0;
  int           word_index = 0;
  logic [15:0]  words[6];
  bit           words_exact = 1'b0;
  int           ready_due = NEVER;
  int           last_word_sample = 0;
  int           pm_takes = 0;
  int           pm_done = 0;
  int           pm_drops = 0;
  int           first_word_worst = 0;
  int           ready_worst = 0;
  logic [15:0]  partial_words[6];
  int           partial_count = 0;
  int           take_core_resets = 0;

  function automatic longint saturate(input longint value);
    return (value > longint'(COUNT_MAX)) ? longint'(COUNT_MAX) : value;
  endfunction

  function automatic void core_reset_fell();
    core_fall_time = $realtime;
    core_fall_seen = 1'b0;
    core_end_time = 1.0e30;
    accept_from = NEVER;
    ignore_output_cycle = core_edges + 1;
    expected.delete();
    input_cycles.delete();
    mode = MODE_CHASE;
    certain_corrected = 0;
    certain_failed = 0;
    certain_known = 1'b1;
    count_events.delete();
    unread = 1'b0;
    snapshot_known = 1'b0;
    partial_count = 0;
    window_first.delete();
    window_last.delete();
    repeat_possible = 1'b0;
    core_resets++;
    note("core reset falls");
  endfunction

  function automatic void core_reset_rose();
    int rise_edges;
    rise_edges = core_edges_at($realtime);
    accept_from = rise_edges + 3;
    core_end_time = (real'(rise_edges + 2) - 0.5) * core_period;
    note($sformatf("core reset rises, first input taken in cycle %0d", accept_from));
    ready_due_at(pm_edges_at(core_end_time) + 1 + READY_AFTER_RESET);
  endfunction

  function automatic void pm_reset_fell();
    pm_fall_time = $realtime;
    pm_zero_until = NEVER;
    pm_take_from = NEVER;
    pm_resets++;
    note("clk_pm reset falls");
  endfunction

  function automatic void pm_reset_rose();
    int rise_edges;
    rise_edges = pm_edges_at($realtime);
    pm_zero_until = rise_edges + 3;
    pm_take_from = rise_edges + 3;
    note("clk_pm reset rises");
    ready_due_at(rise_edges + 3 + READY_AFTER_RESET);
  endfunction

  // --------------------------------------------------------------------
  // Input side: what the decoder must take
  // --------------------------------------------------------------------

  function automatic void take_input(input input_record_t record);
    expect_t       entry;
    dec_result_t   result;
    logic [511:0]  lane;
    int            cycle;
    logic          marker;
    logic          start;
    logic [2047:0] llr;

    // Inputs from before the latest core reset are gone with it
    if (!record.accepted || !record.valid || record.resets != core_resets) begin
      return;
    end
    cycle = record.cycle;
    marker = record.marker;
    start = record.start;
    llr = record.llr;

    // Configuration packet, lane 0 only
    if (marker) begin
      packets_taken++;
      if (llr[7:0] == ADDRESS_MODE && llr[9:8] != MODE_RESERVED) begin
        mode = llr[9:8];
      end else if (llr[7:0] == ADDRESS_PRESET) begin
        if (expected.size() != 0 || cycle <= last_output_cycle + COUNT_DELAY + 2 || !certain_known ||
            pm_state == PM_WAIT || window_first.size() != 0 || repeat_possible) begin
          fail("bench: counter preset sent while results are still being counted");
        end
        note($sformatf("preset %0d %0d", llr[63:16], llr[111:64]));
        certain_corrected = longint'(llr[63:16]);
        certain_failed = longint'(llr[111:64]);
        certain_known = 1'b1;
        count_events.delete();
      end
      return;
    end

    // Codeword cycle
    entry.start = start;
    entry.corrected = 0;
    entry.failed = 0;
    for (int k = 0; k < 4; k++) begin
      lane = llr[512*k +: 512];
      result = decode(lane, mode, U);
      entry.data[128*k +: 128] = result.data;
      entry.fail[k] = result.fail;
      if (result.fail && result.flips != 0) begin
        fail("bench: model reports flips on a failed codeword");
      end
      if (mode == MODE_BYPASS && (result.fail || result.flips != 0)) begin
        fail("bench: model corrects in bypass");
      end
      entry.corrected += int'(result.flips);
      entry.failed += int'(result.fail);
      tally(lane, result, cycle, k);
    end
    expected[cycle + LATENCY] = entry;
    input_cycles.push_back(cycle);
    codewords_in += 4;
    frame_starts += int'(start);
  endfunction

  function automatic void tally(input logic [511:0] lane, input dec_result_t result, input int cycle,
                                input int index);
    int           which;
    logic [127:0] original;
    int           magnitude_count[8];
    which = (mode == MODE_CHASE) ? 0 : (mode == MODE_HARD) ? 1 : 2;
    if (result.fail) begin
      tally_fail[which]++;
    end else begin
      tally_flips[which][result.flips]++;
    end
    if (sent_words.exists(cycle * 4 + index)) begin
      original = sent_words[cycle * 4 + index];
      if (!result.fail && result.data != original) begin
        tally_miscorrect[which]++;
      end
      sent_words.delete(cycle * 4 + index);
    end
    foreach (magnitude_count[m]) magnitude_count[m] = 0;
    for (int i = 0; i < 128; i++) begin
      magnitude_count[lane[4*i +: 3]]++;
    end
    // The fourth least reliable position was chosen among equal magnitudes
    begin
      int below;
      below = 0;
      for (int m = 0; m < 8; m++) begin
        if (below < 4 && below + magnitude_count[m] > 4) begin
          tally_lrp_ties++;
        end
        below += magnitude_count[m];
      end
    end
  endfunction

  // The model runs here rather than in the test processes, where every
  // call would be compiled again at each call site.
  always @(posedge clk_core) begin
    while (input_records.size() != 0) begin
      take_input(input_records.pop_front());
    end
  end

  // --------------------------------------------------------------------
  // Output side, checked cycle by cycle
  // --------------------------------------------------------------------

  initial begin
    forever begin
      @(negedge clk_core);
      check_output(core_edges + 1);
    end
  end

  function automatic void check_output(input int cycle);
    expect_t entry;
    int      latency;

    if (!core_checking) begin
      return;
    end

    if ($isunknown({out_valid, out_start, out_fail})) begin
      fail($sformatf("control output unknown: out_valid %b out_start %b out_fail %b",
                     out_valid, out_start, out_fail));
    end

    // Sampled between a reset's fall and the next edge: either value
    if (cycle == ignore_output_cycle) begin
      expected.delete(cycle);
      last_data = out_data;
      last_data_known = 1'b1;
      return;
    end

    if (expected.exists(cycle)) begin
      entry = expected[cycle];
      expected.delete(cycle);
      if (out_valid !== 1'b1) begin
        fail($sformatf("out_valid 0 where the codewords taken in cycle %0d are due", cycle - LATENCY));
      end else begin
        for (int k = 0; k < 4; k++) begin
          if (out_data[128*k +: 128] !== entry.data[128*k +: 128]) begin
            fail($sformatf("lane %0d of cycle %0d: out_data %h, expected %h (differs at %h)", k,
                           cycle - LATENCY, out_data[128*k +: 128], entry.data[128*k +: 128],
                           out_data[128*k +: 128] ^ entry.data[128*k +: 128]));
          end
        end
        if (out_fail !== entry.fail) begin
          fail($sformatf("cycle %0d: out_fail %b, expected %b", cycle - LATENCY, out_fail, entry.fail));
        end
        if (out_start !== entry.start) begin
          fail($sformatf("cycle %0d: out_start %b, expected %b", cycle - LATENCY, out_start, entry.start));
        end
        count_events.push_back('{cycle: cycle, corrected: entry.corrected, failed: entry.failed});
      end
    end else begin
      if (out_valid !== 1'b0) begin
        fail("out_valid 1 with no codeword cycle due");
      end
      if (out_start !== 1'b0 || out_fail !== 4'b0) begin
        fail($sformatf("out_start %b out_fail %b while out_valid is 0", out_start, out_fail));
      end
      if (last_data_known && out_data !== last_data) begin
        fail("out_data changed while out_valid is 0");
      end
    end

    if (out_valid === 1'b1) begin
      if (input_cycles.size() != 0) begin
        latency = cycle - input_cycles.pop_front();
        latency_max = (latency > latency_max) ? latency : latency_max;
        latency_min = (latency < latency_min) ? latency : latency_min;
      end
      codewords_out += 4;
      last_output_cycle = cycle;
      if (first_sustained < 0) begin
        first_sustained = cycle;
      end
      last_sustained = cycle;
    end
    last_data = out_data;
    last_data_known = 1'b1;
  endfunction

  // --------------------------------------------------------------------
  // Readout side, checked at every clk_pm edge
  // --------------------------------------------------------------------

  function automatic void ready_due_at(input int sample);
    if (ready_due == NEVER || sample > ready_due) begin
      ready_due = sample;
    end
  endfunction

  initial begin
    forever begin
      @(negedge clk_pm);
      check_readout(pm_edges + 1);
    end
  end

  // Copy the counters into the snapshot as the bench sees them. The copy
  // falls in this readout's window or in one left by a dropped request.
  function automatic void snapshot_copy(input int copy_first, input int copy_last);
    longint       sure[2];
    longint       maybe[2];
    longint       prefix[2];
    longint       first_value[2];
    bit           unique_value;
    int           earliest;
    count_event_t later[$];

    window_first.push_back(copy_first);
    window_last.push_back(copy_last);
    earliest = window_first[0];
    sure[0] = certain_corrected;
    sure[1] = certain_failed;
    maybe[0] = 0;
    maybe[1] = 0;
    cut_events.delete();
    foreach (count_events[i]) begin
      if (count_events[i].cycle + COUNT_DELAY < earliest) begin
        sure[0] += count_events[i].corrected;
        sure[1] += count_events[i].failed;
      end else if (count_events[i].cycle - 2 <= copy_last) begin
        maybe[0] += count_events[i].corrected;
        maybe[1] += count_events[i].failed;
        cut_events.push_back(count_events[i]);
      end else begin
        later.push_back(count_events[i]);
      end
    end
    count_events = later;

    // Cut n holds the first n candidates: event n-1 may be in the counter
    // by the end of some window, and event n may still be out at its start
    cut_allowed.delete();
    cut_current.delete();
    for (int n = 0; n <= cut_events.size(); n++) begin
      bit allowed;
      bit current;
      allowed = 1'b0;
      current = 1'b0;
      foreach (window_first[w]) begin
        if ((n == 0 || cut_events[n-1].cycle - 2 <= window_last[w]) &&
            (n == cut_events.size() || cut_events[n].cycle + COUNT_DELAY >= window_first[w])) begin
          allowed = 1'b1;
          current = (w == window_first.size() - 1);
        end
      end
      cut_allowed.push_back(allowed);
      cut_current.push_back(current);
    end
    window_first.delete();
    window_last.delete();
    cut_sure = sure;

    unique_value = 1'b1;
    prefix = sure;
    first_value[0] = -1;
    for (int n = 0; n <= cut_events.size(); n++) begin
      if (n > 0) begin
        prefix[0] += cut_events[n-1].corrected;
        prefix[1] += cut_events[n-1].failed;
      end
      if (cut_allowed[n]) begin
        if (first_value[0] < 0) begin
          first_value[0] = saturate(prefix[0]);
          first_value[1] = saturate(prefix[1]);
        end else if (saturate(prefix[0]) != first_value[0] || saturate(prefix[1]) != first_value[1]) begin
          unique_value = 1'b0;
        end
      end
    end

    for (int j = 0; j < 2; j++) begin
      range_low[j] = saturate(sure[j]);
      range_high[j] = saturate(sure[j] + maybe[j]);
      range_total[j] = sure[j] + maybe[j];
    end
    if (!certain_known) begin
      fail("bench: snapshot copied while the counter value is unknown");
    end
    unread = 1'b1;
    note($sformatf("snapshot copied between cycles %0d and %0d: corrected %0d to %0d, failed %0d to %0d",
                   earliest, copy_last, range_low[0], range_high[0], range_low[1], range_high[1]));
    if (unique_value) begin
      snapshot_corrected = first_value[0][47:0];
      snapshot_failed = first_value[1][47:0];
      snapshot_known = 1'b1;
      certain_corrected = (first_value[0] == longint'(COUNT_MAX)) ? 0 : range_total[0] - first_value[0];
      certain_failed = (first_value[1] == longint'(COUNT_MAX)) ? 0 : range_total[1] - first_value[1];
      certain_known = 1'b1;
    end else begin
      snapshot_known = 1'b0;
      certain_known = 1'b0;
    end
  endfunction

  // True when both counts come from one allowed cut. fit_current tells
  // whether that cut can lie in the window of the readout itself.
  function automatic bit snapshot_fits(input logic [47:0] corrected, input logic [47:0] failed);
    longint prefix[2];
    bit     fits;
    prefix = cut_sure;
    fits = 1'b0;
    fit_current = 1'b0;
    for (int n = 0; n <= cut_events.size(); n++) begin
      if (n > 0) begin
        prefix[0] += cut_events[n-1].corrected;
        prefix[1] += cut_events[n-1].failed;
      end
      if (cut_allowed[n] && saturate(prefix[0]) == longint'(corrected) && saturate(prefix[1]) == longint'(failed)) begin
        fits = 1'b1;
        fit_current |= cut_current[n];
      end
    end
    return fits;
  endfunction

  // A snapshot taken while results were being counted becomes known here
  function automatic void snapshot_learn(input logic [47:0] corrected, input logic [47:0] failed);
    longint seen[2];
    bit     in_range;
    seen[0] = longint'(corrected);
    seen[1] = longint'(failed);
    in_range = 1'b1;
    for (int j = 0; j < 2; j++) begin
      if (seen[j] < range_low[j] || seen[j] > range_high[j]) begin
        fail($sformatf("readout %s count %0d outside %0d to %0d, the values the counter can hold at the copy",
                       (j == 0) ? "corrected-bit" : "failure", seen[j], range_low[j], range_high[j]));
        in_range = 1'b0;
      end
    end
    if (in_range && !snapshot_fits(corrected, failed)) begin
      fail($sformatf("readout counts %0d and %0d are not the two counters at one copy", seen[0], seen[1]));
    end else if (in_range && !fit_current) begin
      note("snapshot copied before the request was dropped");
      early_copies++;
    end
    snapshot_corrected = corrected;
    snapshot_failed = failed;
    snapshot_known = 1'b1;
    certain_corrected = (seen[0] == longint'(COUNT_MAX)) ? 0 : range_total[0] - seen[0];
    certain_failed = (seen[1] == longint'(COUNT_MAX)) ? 0 : range_total[1] - seen[1];
    certain_known = 1'b1;
  endfunction

  // The readout repeated the snapshot, so the copy before it never happened
  function automatic void snapshot_repeated();
    int last_cycle;
    count_event_t merged[$];
    merged = backup_events;
    last_cycle = (backup_events.size() != 0) ? backup_events[backup_events.size()-1].cycle : -1;
    foreach (count_events[i]) begin
      if (count_events[i].cycle > last_cycle) begin
        merged.push_back(count_events[i]);
      end
    end
    count_events = merged;
    certain_corrected = backup_certain[0];
    certain_failed = backup_certain[1];
    certain_known = 1'b1;
    snapshot_corrected = repeat_corrected;
    snapshot_failed = repeat_failed;
    snapshot_known = 1'b1;
    repeats++;
  endfunction

  function automatic logic [15:0] snapshot_word(input int index);
    logic [95:0] both;
    both = {snapshot_failed, snapshot_corrected};
    return both[16*index +: 16];
  endfunction

  function automatic void check_readout(input int sample);
    bit in_pm_reset;
    bit core_hold;
    bit dropped;
    bit own_drop;
    bit repeated;
    bit fresh;

    if (!pm_checking) begin
      return;
    end

    if ($isunknown({pm_ready, pm_valid, pm_last, pm_data})) begin
      fail($sformatf("readout output unknown: pm_ready %b pm_valid %b pm_last %b pm_data %h",
                     pm_ready, pm_valid, pm_last, pm_data));
    end
    if (pm_valid !== 1'b1 && pm_data !== 16'h0) begin
      fail($sformatf("pm_data %h while pm_valid is 0", pm_data));
    end
    if (pm_last === 1'b1 && pm_valid !== 1'b1) begin
      fail("pm_last without pm_valid");
    end

    in_pm_reset = (pm_fall_time >= 0.0) && ($realtime > pm_fall_time) && (sample <= pm_zero_until);
    // The first clk_pm edge after the fall drops the readout even when the
    // core is already out of reset again.
    core_hold = (core_fall_time >= 0.0) && (last_pm_edge_time > core_fall_time) &&
                (last_pm_edge_time <= core_end_time || !core_fall_seen);
    if (core_hold) begin
      core_fall_seen = 1'b1;
    end

    // Between the fall and the next clk_pm edge the core reset may already
    // have cleared the clk_pm side, since it reaches it asynchronously.
    if (!in_pm_reset && !core_hold && core_fall_time >= 0.0 && !core_fall_seen && $realtime > core_fall_time &&
        pm_state != PM_IDLE && pm_valid !== 1'b1) begin
      pm_drops++;
      note("readout dropped ahead of the clk_pm edge");
      pm_state = PM_IDLE;
      return;
    end

    if (in_pm_reset || core_hold) begin
      if (pm_ready !== 1'b0 || pm_valid !== 1'b0 || pm_last !== 1'b0) begin
        fail($sformatf("%s: pm_ready %b pm_valid %b pm_last %b, all must be 0",
                       in_pm_reset ? "clk_pm reset" : "core reset", pm_ready, pm_valid, pm_last));
      end
      dropped = (pm_state != PM_IDLE);
      own_drop = !core_hold && core_resets == take_core_resets;

      // Before the first word the core may have copied the counters or
      // not. The req synchronizer and the copy take up to four clk_core
      // edges after the fall.
      if (pm_state == PM_WAIT && own_drop) begin
        wait_drops++;
        if (!unread) begin
          window_first.push_back(core_edges_at(take_time) + 1);
          window_last.push_back(core_edges_at(pm_fall_time) + 4);
        end
      end

      if (pm_state == PM_STREAM && !words_exact && own_drop) begin
        for (int i = 0; i < word_index; i++) begin
          partial_words[i] = words[i];
        end
        partial_count = word_index;
      end

      // A reset ahead of the edge that takes the last word drops the
      // readout, so the same snapshot must follow. The core can miss the
      // completion only if the reset falls within three clk_core cycles
      // after that edge. Later on, the next readout must bring a new copy.
      if (pm_state == PM_CLOSE && own_drop) begin
        close_drops++;
        if (!snapshot_known) begin
          fail("bench: snapshot still unknown after its last word");
        end
        if (pm_fall_time < last_word_time) begin
          note("readout dropped at its last word");
        end else if (pm_fall_time <= last_word_time + real'(COMPLETION_CYCLES) * core_period) begin
          repeat_possible = 1'b1;
          repeat_corrected = snapshot_corrected;
          repeat_failed = snapshot_failed;
          unread = 1'b0;
        end else begin
          unread = 1'b0;
        end
      end
      if (dropped) begin
        pm_drops++;
        note("readout dropped");
      end
      pm_state = PM_IDLE;
      return;
    end

    if (pm_ready === 1'b1) begin
      ready_due = NEVER;
    end else if (sample > ready_due) begin
      fail($sformatf("pm_ready still 0 at clk_pm sample %0d, due by %0d", sample, ready_due));
      ready_due = NEVER;
    end

    case (pm_state)
      PM_IDLE: begin
        if (pm_valid !== 1'b0) begin
          fail("pm_valid 1 with no readout requested");
        end
      end

      PM_WAIT: begin
        if (pm_ready !== 1'b0) begin
          fail("pm_ready 1 while a readout is open");
        end
        if (pm_valid === 1'b1) begin
          first_word_worst = (sample - take_sample > first_word_worst) ? sample - take_sample : first_word_worst;
          if (sample - take_sample > FIRST_WORD_CYCLES + 1) begin
            fail($sformatf("first word %0d clk_pm cycles after the request", sample - take_sample - 1));
          end
          // A core reset since the request drops this readout at the next edge
          if (core_resets != take_core_resets) begin
            words_exact = 1'b0;
          end else begin
            if (!unread) begin
              if (repeat_possible) begin
                backup_certain[0] = certain_corrected;
                backup_certain[1] = certain_failed;
                backup_events = count_events;
              end
              snapshot_copy(core_edges_at(take_time) + 1, core_edges_at(last_pm_edge_time));
            end
            words_exact = snapshot_known && !repeat_possible;
          end
          word_index = 0;
          pm_state = PM_STREAM;
        end else if (sample - take_sample > FIRST_WORD_CYCLES + 1) begin
          fail("no first word within 12 clk_pm cycles of the request");
          pm_state = PM_IDLE;
        end
      end

      PM_CLOSE: begin
        if (pm_valid !== 1'b0) begin
          fail("pm_valid 1 after pm_last");
        end
        if (pm_ready === 1'b1) begin
          ready_worst = (sample - last_word_sample > ready_worst) ? sample - last_word_sample : ready_worst;
          if (core_resets == take_core_resets) begin
            unread = 1'b0;
          end
          note($sformatf("readout done: %h %h %h %h %h %h", words[0], words[1], words[2], words[3], words[4], words[5]));
          pm_done++;
          pm_state = PM_IDLE;
        end else if (sample - last_word_sample >= READY_AFTER_LAST) begin
          fail($sformatf("pm_ready not back within %0d clk_pm cycles of pm_last", READY_AFTER_LAST));
          unread = 1'b0;
          pm_state = PM_IDLE;
        end
      end

      default: ;
    endcase

    if (pm_state == PM_STREAM) begin
      if (pm_ready !== 1'b0) begin
        fail("pm_ready 1 during the word stream");
      end
      if (pm_valid !== 1'b1) begin
        fail($sformatf("gap in the readout after word %0d", word_index - 1));
        pm_state = PM_IDLE;
      end else begin
        words[word_index] = pm_data;
        if (words_exact && pm_data !== snapshot_word(word_index)) begin
          fail($sformatf("readout word %0d is %h, expected %h", word_index, pm_data, snapshot_word(word_index)));
        end
        if (pm_last !== (word_index == 5)) begin
          fail($sformatf("pm_last %b on word %0d", pm_last, word_index));
        end
        if (word_index == 5) begin
          if (repeat_possible && core_resets == take_core_resets) begin
            repeated = ({words[5], words[4], words[3]} === repeat_failed) &&
                       ({words[2], words[1], words[0]} === repeat_corrected);
            fresh = snapshot_fits({words[2], words[1], words[0]}, {words[5], words[4], words[3]});
            if (repeated && fresh) begin
              fail("bench: the repeated snapshot cannot be told from a new copy");
            end
            if (repeated) begin
              note("snapshot repeated");
              snapshot_repeated();
            end else if (snapshot_known) begin
              if (!fresh) begin
                fail($sformatf("readout %h %h %h %h %h %h is neither the snapshot sent before nor the new copy",
                               words[0], words[1], words[2], words[3], words[4], words[5]));
              end
            end else begin
              snapshot_learn({words[2], words[1], words[0]}, {words[5], words[4], words[3]});
            end
            repeat_possible = 1'b0;
          end else if (!words_exact && core_resets == take_core_resets) begin
            snapshot_learn({words[2], words[1], words[0]}, {words[5], words[4], words[3]});
          end
          if (partial_count != 0 && core_resets == take_core_resets) begin
            for (int i = 0; i < partial_count; i++) begin
              if (partial_words[i] !== words[i]) begin
                fail($sformatf("word %0d of the resent snapshot is %h, the dropped readout showed %h",
                               i, words[i], partial_words[i]));
              end
            end
            partial_count = 0;
          end
          last_word_sample = sample;
          last_word_time = $realtime + pm_period / 2.0;
          pm_state = PM_CLOSE;
        end
        word_index++;
      end
    end

    // A request taken at this edge
    if (pm_state == PM_IDLE && pm_ready === 1'b1 && pm_req === 1'b1) begin
      if (sample < pm_take_from && pm_fall_time >= 0.0) begin
        fail("pm_ready 1 while the clk_pm side is still in reset");
      end
      pm_state = PM_WAIT;
      take_sample = sample;
      take_time = $realtime + pm_period / 2.0;
      take_core_resets = core_resets;
      pm_takes++;
      note($sformatf("request taken, snapshot %s", unread ? "unread" : "read"));
    end
  endfunction

  // --------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------

  function automatic logic [112:0] random_info();
    logic [127:0] bits;
    bits = {$urandom(), $urandom(), $urandom(), $urandom()};
    return bits[112:0];
  endfunction

  function automatic logic [511:0] word_llr(input logic [127:0] word, input int error_count,
                                            input int style);
    logic [511:0] llr;
    logic [127:0] errors;
    int           flat;
    int           bunch;
    int           position;
    errors = '0;
    for (int n = 0; n < error_count; n++) begin
      do begin
        position = ($urandom_range(15, 0) == 0) ? 127 : $urandom_range(127, 0);
      end while (errors[position]);
      errors[position] = 1'b1;
    end
    flat = $urandom_range(7, 0);
    bunch = 32 * $urandom_range(3, 0);
    for (int i = 0; i < 128; i++) begin
      llr[4*i + 3] = word[i] ^ errors[i];
      case (style)
        // Low magnitudes bunched in one quarter of the word, ties likely
        STYLE_BUNCH: llr[4*i +: 3] = (i >= bunch && i < bunch + 32 && $urandom_range(3, 0) == 0) ?
                                     3'($urandom_range(2, 0)) : 3'd7;
        STYLE_SOFT: llr[4*i +: 3] = errors[i] ? 3'($urandom_range(2, 0)) : 3'($urandom_range(7, 3));
        STYLE_FLAT: llr[4*i +: 3] = 3'(flat);
        STYLE_LOW:  llr[4*i +: 3] = 3'($urandom_range(1, 0));
        default:    llr[4*i +: 3] = 3'($urandom_range(7, 0));
      endcase
    end
    return llr;
  endfunction

  function automatic logic [511:0] set_magnitude(input logic [511:0] llr, input int position,
                                                 input int magnitude);
    logic [511:0] changed;
    changed = llr;
    changed[4*position +: 3] = 3'(magnitude);
    return changed;
  endfunction

  function automatic logic [511:0] flip(input logic [511:0] llr, input int position);
    logic [511:0] changed;
    changed = llr;
    changed[4*position + 3] = ~changed[4*position + 3];
    return changed;
  endfunction

  function automatic logic [511:0] plain_llr(input logic [127:0] word, input int magnitude);
    logic [511:0] llr;
    for (int i = 0; i < 128; i++) begin
      llr[4*i +: 4] = {word[i], 3'(magnitude)};
    end
    return llr;
  endfunction

  // A word whose LRPs are the first positions of a random set, wrong where
  // the pattern flips them, with up to two more errors at magnitude 2 or 3
  function automatic logic [511:0] pattern_llr(input int pattern, input int extra);
    logic [127:0] word;
    logic [511:0] llr;
    logic [127:0] used;
    int           gray;
    int           position;
    word = encode(random_info());
    llr = plain_llr(word, 7);
    used = '0;
    gray = pattern ^ (pattern >> 1);
    for (int b = 0; b < 4; b++) begin
      do begin
        position = $urandom_range(127, 0);
      end while (used[position]);
      used[position] = 1'b1;
      llr = set_magnitude(llr, position, b / 2);
      if (gray[b]) begin
        llr = flip(llr, position);
      end
    end
    for (int n = 0; n < extra % 3; n++) begin
      do begin
        position = $urandom_range(127, 0);
      end while (used[position]);
      used[position] = 1'b1;
      llr = set_magnitude(flip(llr, position), position, 2 + n);
    end
    return llr;
  endfunction

  // Words whose result tells the mode apart, and words that hard decoding
  // fails, found once at the start
  logic [511:0] telling_pool[$];
  logic [511:0] failing_pool[$];
  logic [511:0] chase_failing_pool[$];
  int           telling_next = 0;
  int           failing_next = 0;

  function automatic void fill_pools();
    logic [127:0] word;
    logic [511:0] llr;
    dec_result_t  chase;
    dec_result_t  hard;
    for (int attempt = 0; attempt < 2000 && telling_pool.size() < 64; attempt++) begin
      word = encode(random_info());
      llr = word_llr(word, 3, STYLE_SOFT);
      chase = decode(llr, MODE_CHASE, U);
      hard = decode(llr, MODE_HARD, U);
      if (!chase.fail && chase.data == word && (hard.fail || hard.data != word)) begin
        telling_pool.push_back(llr);
      end
    end
    for (int attempt = 0; attempt < 2000 && failing_pool.size() < 16; attempt++) begin
      word = encode(random_info());
      llr = word_llr(word, 3 + $urandom_range(3, 0), STYLE_RANDOM);
      if (decode(llr, MODE_HARD, U).fail) begin
        failing_pool.push_back(llr);
      end
    end
    if (test_name == "capability") begin
      for (int attempt = 0; attempt < 4000 && chase_failing_pool.size() < 8; attempt++) begin
        word = encode(random_info());
        llr = word_llr(word, 5 + $urandom_range(3, 0), STYLE_SOFT);
        if (decode(llr, MODE_CHASE, U).fail) begin
          chase_failing_pool.push_back(llr);
        end
      end
    end
  endfunction

  function automatic logic [511:0] telling_llr();
    telling_next++;
    if (telling_pool.size() == 0) begin
      return '0;
    end
    return telling_pool[telling_next % telling_pool.size()];
  endfunction

  function automatic logic [511:0] failing_llr();
    failing_next++;
    if (failing_pool.size() == 0) begin
      return '0;
    end
    return failing_pool[failing_next % failing_pool.size()];
  endfunction

  function automatic logic [2047:0] random_cycle(input int error_low, input int error_high,
                                                 input int style);
    logic [2047:0] llr;
    logic [127:0]  word;
    for (int k = 0; k < 4; k++) begin
      word = encode(random_info());
      llr[512*k +: 512] = word_llr(word, $urandom_range(error_high, error_low), style);
      pending_words[k] = word;
    end
    pending_valid = 1'b1;
    return llr;
  endfunction

  function automatic logic [2047:0] junk();
    logic [2047:0] bits;
    for (int i = 0; i < 64; i++) begin
      bits[32*i +: 32] = $urandom();
    end
    return bits;
  endfunction

  function automatic logic [2047:0] packet(input logic [7:0] address, input logic [1:0] new_mode,
                                           input logic [47:0] corrected, input logic [47:0] failed);
    logic [2047:0] llr;
    llr = junk();
    llr[7:0] = address;
    if (address == ADDRESS_MODE) begin
      llr[9:8] = new_mode;
    end
    if (address == ADDRESS_PRESET) begin
      llr[63:16] = corrected;
      llr[111:64] = failed;
    end
    // Lane 1 looks like a packet of its own and must be ignored
    llr[519:512] = ($urandom_range(1, 0) == 1) ? ADDRESS_MODE : ADDRESS_PRESET;
    return llr;
  endfunction

  // Inputs for the coming clk_core edge, set just after a falling edge
  function automatic void apply(input logic valid, input logic marker, input logic start,
                                input logic [2047:0] llr);
    int cycle;
    cycle = core_edges + 1;
    in_valid = valid;
    in_marker = marker;
    in_start = start;
    in_llr = llr;
    if (valid && !marker && pending_valid) begin
      for (int k = 0; k < 4; k++) begin
        sent_words[cycle * 4 + k] = pending_words[k];
      end
    end
    pending_valid = 1'b0;
    if (valid) begin
      input_records.push_back('{cycle: cycle, resets: core_resets, accepted: rst_core_n && cycle >= accept_from,
                                valid: valid, marker: marker, start: start, llr: llr});
    end
  endfunction

  // A cycle that no test drives is idle
  always @(posedge clk_core) begin
    #(core_period / 10.0);
    in_valid = 1'b0;
    in_marker = 1'($urandom_range(1, 0));
    in_start = 1'($urandom_range(1, 0));
  end

  task automatic drive(input logic valid, input logic marker, input logic start, input logic [2047:0] llr);
    @(negedge clk_core);
    apply(valid, marker, start, llr);
  endtask

  // Waits for the falling edge and returns the cycle that its inputs go to
  task automatic next_cycle(output int cycle);
    @(negedge clk_core);
    cycle = core_edges + 1;
  endtask

  task automatic send_cycle(input logic [2047:0] llr, input logic start);
    drive(1'b1, 1'b0, start, llr);
  endtask

  task automatic send_random(input int cycles, input int error_low, input int error_high,
                             input int style, input int frame);
    for (int n = 0; n < cycles; n++) begin
      send_cycle(random_cycle(error_low, error_high, style), (frame > 0) && (n % frame == 0));
    end
  endtask

  task automatic send_packet(input logic [7:0] address, input logic [1:0] new_mode,
                             input logic [47:0] corrected, input logic [47:0] failed);
    drive(1'b1, 1'b1, 1'($urandom_range(1, 0)), packet(address, new_mode, corrected, failed));
  endtask

  task automatic set_mode(input logic [1:0] new_mode);
    send_packet(ADDRESS_MODE, new_mode, 48'($urandom()), 48'($urandom()));
  endtask

  // Idle cycles carry junk on every other input
  task automatic idle(input int cycles);
    for (int n = 0; n < cycles; n++) begin
      drive(1'b0, 1'($urandom_range(1, 0)), 1'($urandom_range(1, 0)), junk());
    end
  endtask

  // Idle until every result is out and counted
  task automatic wait_quiet();
    int limit;
    limit = 0;
    while (input_records.size() != 0 || expected.size() != 0 ||
           core_edges + 1 <= last_output_cycle + COUNT_DELAY + 2) begin
      idle(1);
      if (++limit > 200) begin
        fail("results still due after 200 idle cycles");
        break;
      end
    end
  endtask

  task automatic pm_drive(input logic level);
    @(posedge clk_pm);
    #(pm_period / 4.0);
    pm_req = level;
    note($sformatf("pm_req %b", level));
  endtask

  task automatic wait_pm(input int cycles);
    repeat (cycles) @(posedge clk_pm);
  endtask

  // One readout, from request to pm_ready
  task automatic readout();
    int takes;
    readout_busy = 1'b1;
    takes = pm_takes;
    pm_drive(1'b1);
    readout_taken(takes);
    readout_busy = 1'b0;
  endtask

  // With pm_req up: waits for the take, lowers pm_req and waits for the end
  task automatic readout_taken(input int takes);
    int done;
    int drops;
    int limit;
    limit = 0;
    while (pm_takes == takes && limit < 64) begin
      @(posedge clk_pm);
      limit++;
    end
    #(pm_period / 4.0);
    pm_req = 1'b0;
    if (pm_takes == takes) begin
      fail("readout request not taken within 64 clk_pm cycles");
      return;
    end
    // The readout before may finish at the very edge that takes this one
    done = pm_done;
    drops = pm_drops;
    limit = 0;
    while (pm_done == done && pm_drops == drops && limit < 64) begin
      @(posedge clk_pm);
      limit++;
    end
    if (pm_done == done && pm_drops == drops) begin
      fail("readout did not finish within 64 clk_pm cycles");
    end
  endtask

  task automatic wait_stream(input int word);
    int limit;
    limit = 0;
    while (!(pm_state == PM_STREAM && word_index >= word) && limit < 64) begin
      @(posedge clk_pm);
      limit++;
    end
    if (limit >= 64) begin
      fail($sformatf("readout never reached word %0d", word));
    end
  endtask

  // Resets begin and end a quarter period after an edge of their own clock
  task automatic core_reset(input realtime low_ns);
    core_reset_busy = 1'b1;
    @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b0;
    core_reset_fell();
    #(low_ns);
    rst_core_n = 1'b1;
    core_reset_rose();
    core_reset_busy = 1'b0;
  endtask

  // Short pulse placed between two clk_pm edges
  task automatic core_reset_pulse(input realtime low_ns);
    @(posedge clk_pm);
    @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b0;
    core_reset_fell();
    #(low_ns);
    rst_core_n = 1'b1;
    core_reset_rose();
  endtask

  // Applied only where the core's snapshot state is settled: not between a
  // request and its first word, and not while the completion crosses.
  // Those windows have runs of their own.
  task automatic pm_reset(input realtime low_ns);
    pm_reset_busy = 1'b1;
    do begin
      @(posedge clk_pm);
    end while (pm_state == PM_WAIT || pm_state == PM_CLOSE);
    #(pm_period / 4.0);
    rst_pm_n = 1'b0;
    pm_reset_fell();
    #(low_ns);
    rst_pm_n = 1'b1;
    pm_reset_rose();
    pm_reset_busy = 1'b0;
  endtask

  task automatic wait_core_reset_done();
    while (!rst_core_n || core_edges + 1 < accept_from) begin
      idle(1);
    end
  endtask

  // --------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_pm_n = 1'b0;
    repeat (8) @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b1;
    core_reset_rose();
    #(pm_period * 1.3);
    rst_pm_n = 1'b1;
    pm_reset_rose();
    pm_zero_until = 0;
    ready_due = NEVER;
    while (core_edges + 1 < accept_from) begin
      idle(1);
    end
    core_checking = 1'b1;
    while (pm_edges < pm_take_from) begin
      idle(1);
    end
    pm_checking = 1'b1;
    ready_due_at(pm_edges + 1 + READY_AFTER_RESET);
  endtask

  task automatic test_workload();
    int cycles;
    cycles = 1600;
    void'($value$plusargs("cycles=%d", cycles));
    first_sustained = -1;
    send_random(cycles, 0, 4, STYLE_RANDOM, 64);
    wait_quiet();
    if (last_sustained - first_sustained + 1 > 0) begin
      $display("FIGURE codewords_per_cycle %0.3f",
               real'(codewords_out) / real'(last_sustained - first_sustained + 1));
    end
    readout();
  endtask

  task automatic test_capability();
    logic [1:0] modes[3];
    modes = '{MODE_CHASE, MODE_HARD, MODE_BYPASS};
    foreach (modes[m]) begin
      set_mode(modes[m]);
      for (int errors_per_word = 0; errors_per_word <= 7; errors_per_word++) begin
        for (int style = STYLE_RANDOM; style <= STYLE_BUNCH; style++) begin
          for (int n = 0; n < 3; n++) begin
            send_cycle(random_cycle(errors_per_word, errors_per_word, style), n == 0);
            if ($urandom_range(3, 0) == 0) begin
              idle($urandom_range(2, 1));
            end
          end
        end
      end
      // Every pattern in turn holds the errors on its least reliable positions
      for (int pattern = 0; pattern < 2 * U; pattern++) begin
        logic [2047:0] llr;
        for (int k = 0; k < 4; k++) begin
          llr[512*k +: 512] = pattern_llr(pattern, k);
        end
        send_cycle(llr, 1'b0);
        send_cycle(llr, 1'b0);
      end

      // Words that no chase pattern decodes
      for (int n = 0; n < 2; n++) begin
        logic [2047:0] llr;
        for (int k = 0; k < 4; k++) begin
          llr[512*k +: 512] = (chase_failing_pool.size() != 0) ?
                              chase_failing_pool[(4 * n + k) % chase_failing_pool.size()] : '0;
        end
        send_cycle(llr, 1'b0);
      end

      // Ties everywhere: every magnitude 0 or every magnitude 7
      for (int n = 0; n < 4; n++) begin
        logic [2047:0] llr;
        for (int k = 0; k < 4; k++) begin
          logic [127:0] word;
          word = encode(random_info());
          llr[512*k +: 512] = word_llr(word, k + n, STYLE_FLAT);
          for (int i = 0; i < 128; i++) begin
            llr[512*k + 4*i +: 3] = (n % 2 == 0) ? 3'd0 : 3'd7;
          end
        end
        send_cycle(llr, 1'b0);
      end
    end

    // LRPs of one quarter in every order of its groups, on every lane in
    // both deal phases, alternating the half-word between lanes
    set_mode(MODE_CHASE);
    for (int order = 0; order < 256; order++) begin
      for (int side = 0; side < 2; side++) begin
        logic [2047:0] llr;
        logic [511:0]  lane;
        for (int k = 0; k < 4; k++) begin
          if (!lrp_order_llr(order, side + 2 * ((k + order) % 2), lane)) begin
            fail($sformatf("bench: no word for LRP order %h in quarter %0d", order, side + 2 * ((k + order) % 2)));
          end
          llr[512*k +: 512] = lane;
        end
        send_cycle(llr, 1'b0);
        send_cycle(llr, 1'b0);
      end
    end
    wait_quiet();
    readout();
  endtask

  // Parity-position cases. The second codeword is fixed, so that the check
  // at the start and the test build the same cases.
  localparam logic [112:0] REVIEW_INFO = 113'h1_5a3c_96e1_0f72_d4b8_29c5_e036_1b7f;

  function automatic void review_case(input int index, output logic [511:0] llr, output logic [127:0] word,
                                      output int flips);
    logic [511:0] base;
    int           magnitude[128];
    word = (index < 3) ? '0 : encode(REVIEW_INFO);
    case (index)
      // Single error at 127, then errors at 10 and 127
      0, 3: begin
        llr = set_magnitude(flip(plain_llr(word, 7), 127), 127, 3);
        flips = 1;
      end
      1, 4: begin
        llr = set_magnitude(flip(set_magnitude(flip(plain_llr(word, 7), 127), 127, 3), 10), 10, 2);
        flips = 2;
      end
      // Error at 127 on the least reliable position
      2: begin
        base = plain_llr(word, 5);
        for (int i = 0; i < 128; i++) begin
          base = set_magnitude(base, i, 3 + (i * 7) % 5);
        end
        llr = set_magnitude(flip(base, 127), 127, 0);
        flips = 1;
      end
      // All-zero word, LRPs 0 to 3 right at magnitude 1, bit 127 wrong at 4
      default: begin
        base = plain_llr('0, 7);
        for (int i = 0; i < 4; i++) begin
          base = set_magnitude(base, i, 1);
        end
        llr = set_magnitude(flip(base, 127), 127, 4);
        word = '0;
        flips = 1;
      end
    endcase
  endfunction

  // The outcomes follow from the decoding rule alone
  function automatic void check_review_cases();
    logic [511:0] llr;
    logic [127:0] word;
    int           flips;
    dec_result_t  result;
    logic [1:0]   modes[3];
    modes = '{MODE_CHASE, MODE_HARD, MODE_BYPASS};
    for (int c = 0; c < 6; c++) begin
      review_case(c, llr, word, flips);
      foreach (modes[m]) begin
        result = decode(llr, modes[m], U);
        if (modes[m] == MODE_BYPASS) begin
          if (result.fail || result.flips != 0 || result.data != hard_bits(llr)) begin
            fail($sformatf("model: parity case %0d in bypass", c));
          end
        end else if (result.fail || result.data != word || int'(result.flips) != flips) begin
          fail($sformatf("model: parity case %0d in mode %b gives fail %b flips %0d", c, modes[m],
                         result.fail, result.flips));
        end
      end
    end
  endfunction

  // Valid patterns beaten in their own batch

  function automatic int gray_code(input int j);
    return j ^ (j >> 1);
  endfunction

  function automatic int batch_of(input int j);
    return j / U;
  endfunction

  // Four distinct positions below 127, in increasing order
  function automatic void pick_lrps(output int lrp[4], inout logic [127:0] used);
    int position;
    int swap;
    for (int b = 0; b < 4; b++) begin
      do begin
        position = $urandom_range(126, 0);
      end while (used[position]);
      used[position] = 1'b1;
      lrp[b] = position;
    end
    for (int a = 0; a < 3; a++) begin
      for (int b = 0; b < 3 - a; b++) begin
        if (lrp[b] > lrp[b+1]) begin
          swap = lrp[b];
          lrp[b] = lrp[b+1];
          lrp[b+1] = swap;
        end
      end
    end
  endfunction

  // Pattern `winner` finds the sent word through errors at its own LRPs
  // and at up to two positions of magnitude 2. The errors left over for
  // pattern `beaten` lie on a weight-6 codeword whose other two positions
  // have magnitude 5, so that pattern is valid with a higher metric. A
  // lower pattern that reaches the same flips may win in place of
  // `winner`, in the first batch too. With `second` set, `winner` itself
  // must win and every other valid pattern of the batch must have a metric above
  // `beaten`.
  function automatic bit beaten_llr(input int beaten, input int winner, input bit second,
                                    output logic [511:0] llr);
    int           lrp[4];
    int           diff;
    int           position;
    logic [127:0] used;
    logic [127:0] errors;
    logic [127:0] residual;
    logic [127:0] word;
    syndrome_t    syndrome;
    correction_t  answer;
    dec_detail_t  detail;
    bit           good;

    diff = gray_code(beaten) ^ gray_code(winner);
    llr = '0;
    if ($countones(diff) < 2 || batch_of(beaten) != batch_of(winner)) begin
      return 1'b0;
    end

    for (int attempt = 0; attempt < 200; attempt++) begin
      used = '0;
      errors = '0;
      residual = '0;
      pick_lrps(lrp, used);
      for (int b = 0; b < 4; b++) begin
        errors[lrp[b]] = 1'((gray_code(winner) >> b) & 1);
        residual[lrp[b]] = 1'((diff >> b) & 1);
      end
      for (int n = $countones(diff); n < 4; n++) begin
        do begin
          position = $urandom_range(126, 0);
        end while (used[position]);
        used[position] = 1'b1;
        errors[position] = 1'b1;
        residual[position] = 1'b1;
      end
      syndrome = syndromes(residual);
      answer = solve_errors(syndrome.s1, syndrome.s3);
      if (answer.fail || answer.count != 2'd2) begin
        continue;
      end

      word = encode(random_info());
      llr = plain_llr(word ^ errors, 7);
      if (used[answer.position[0]] || used[answer.position[1]]) begin
        continue;
      end
      for (int i = 0; i < 128; i++) begin
        llr = set_magnitude(llr, i, lrp_member(lrp, i) ? 1 : used[i] ? 2 : $urandom_range(7, 6));
      end
      for (int k = 0; k < 2; k++) begin
        llr = set_magnitude(llr, int'(answer.position[k]), 5);
      end

      detail = decode_detail(llr, MODE_CHASE, U);
      good = detail.pattern_valid[beaten] && detail.pattern_valid[winner] && !detail.result.fail &&
             detail.result.data == word && detail.pattern_metric[beaten] > detail.pattern_metric[winner];
      if (good && second) begin
        good = int'(detail.winner) == winner;
        for (int j = batch_of(winner) * U; j < (batch_of(winner) + 1) * U; j++) begin
          if (j != beaten && j != winner && detail.pattern_valid[j] &&
              detail.pattern_metric[j] <= detail.pattern_metric[beaten]) begin
            good = 1'b0;
          end
        end
      end
      if (good) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit lrp_member(input int lrp[4], input int position);
    foreach (lrp[b]) begin
      if (lrp[b] == position) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Pattern 0 decodes to the neighbour at distance six, and pattern 2
  // finds the sent word with metric 0.
  localparam int NEIGHBOUR[6] = '{11, 33, 49, 55, 77, 106};

  function automatic logic [511:0] neighbour_llr(input logic [127:0] word);
    logic [511:0] llr;
    llr = plain_llr(word, 7);
    for (int n = 0; n < 4; n++) begin
      llr = set_magnitude(flip(llr, NEIGHBOUR[n]), NEIGHBOUR[n], 0);
    end
    return llr;
  endfunction

  function automatic void check_neighbour_case();
    logic [127:0] weight_six;
    logic [127:0] word;
    dec_detail_t  detail;
    weight_six = '0;
    foreach (NEIGHBOUR[n]) begin
      weight_six[NEIGHBOUR[n]] = 1'b1;
    end
    if (syndromes(weight_six) != '0) begin
      fail("bench: the weight-6 neighbour is not a codeword");
    end
    word = encode(REVIEW_INFO);
    detail = decode_detail(neighbour_llr(word), MODE_CHASE, U);
    if (!detail.pattern_valid[0] || detail.pattern_metric[0] != 6'd14 || detail.winner != 4'd2 ||
        detail.metric != 6'd0 || detail.result.data != word) begin
      fail("model: the weight-6 neighbour case does not decode as planned");
    end
  endfunction

  int beaten_pairs = 0;
  int beaten_second = 0;

  // One word for every pair of patterns in a batch that differ in at
  // least two LRPs. Two valid patterns that differ in one LRP always
  // reach the same codeword, so no such word exists for them.
  function automatic void beaten_words(ref logic [511:0] words[$]);
    logic [511:0] llr;
    bit           found;
    words.push_back(neighbour_llr(encode(random_info())));
    for (int beaten = 0; beaten < 2 * U; beaten++) begin
      for (int winner = beaten + 1; winner < 2 * U; winner++) begin
        if (batch_of(beaten) != batch_of(winner) ||
            $countones(gray_code(beaten) ^ gray_code(winner)) < 2) begin
          continue;
        end
        found = 1'b0;
        if ($countones(gray_code(beaten) ^ gray_code(winner)) == 2) begin
          found = beaten_llr(beaten, winner, 1'b1, llr);
          beaten_second += int'(found);
        end
        if (!found) begin
          found = beaten_llr(beaten, winner, 1'b0, llr);
        end
        if (!found) begin
          fail($sformatf("bench: no word where pattern %0d is valid and beaten by pattern %0d", beaten, winner));
          continue;
        end
        words.push_back(llr);
        beaten_pairs++;
      end
    end
  endfunction

  // LRPs spread over the groups of a quarter

  // Rank r of the four LRPs lies in group (order >> 2r) & 3 of the
  // quarter, which covers every count that one group list can put ahead
  // of an entry. Errors on all four LRPs and two more at magnitude 4 leave
  // pattern 10 as the only way back to the sent word, so a wrong LRP
  // changes the result.
  function automatic bit lrp_order_llr(input int order, input int quarter, output logic [511:0] llr);
    int           group[4];
    int           position[4];
    int           magnitude[4];
    logic [7:0]   taken;
    logic [127:0] word;
    logic [127:0] errors;
    int           spare;
    int           local_position;
    dec_detail_t  detail;

    for (int r = 0; r < 4; r++) begin
      group[r] = (order >> (2 * r)) & 3;
    end

    // Positions rise with rank inside a group
    for (int g = 0; g < 4; g++) begin
      int count;
      count = 0;
      taken = '0;
      for (int r = 0; r < 4; r++) begin
        count += int'(group[r] == g);
      end
      for (int n = 0; n < count; n++) begin
        do begin
          local_position = $urandom_range(7, 0);
        end while (taken[local_position]);
        taken[local_position] = 1'b1;
      end
      for (int r = 0; r < 4; r++) begin
        if (group[r] == g) begin
          for (int i = 0; i < 8; i++) begin
            if (taken[i]) begin
              taken[i] = 1'b0;
              position[r] = 32 * quarter + 8 * g + i;
              break;
            end
          end
        end
      end
    end

    // A tie is allowed only where the index order agrees with the rank
    magnitude[0] = 0;
    for (int r = 1; r < 4; r++) begin
      magnitude[r] = magnitude[r-1] + ((position[r] > position[r-1] && $urandom_range(1, 0) == 0) ? 0 : 1);
    end

    for (int attempt = 0; attempt < 50; attempt++) begin
      word = encode(random_info());
      errors = '0;
      for (int r = 0; r < 4; r++) begin
        errors[position[r]] = 1'b1;
      end
      for (int n = 0; n < 2; n++) begin
        do begin
          spare = $urandom_range(127, 0);
        end while (errors[spare]);
        errors[spare] = 1'b1;
      end
      llr = plain_llr(word ^ errors, 7);
      for (int i = 0; i < 128; i++) begin
        llr = set_magnitude(llr, i, errors[i] ? 4 : $urandom_range(7, 5));
      end
      for (int r = 0; r < 4; r++) begin
        llr = set_magnitude(llr, position[r], magnitude[r]);
      end
      detail = decode_detail(llr, MODE_CHASE, U);
      if (!detail.result.fail && detail.result.data == word && gray_code(int'(detail.winner)) == 15) begin
        for (int r = 0; r < 4; r++) begin
          if (int'(detail.lrp[r]) != position[r]) begin
            fail($sformatf("bench: LRP %0d of order %h is %0d, planned %0d", r, order, detail.lrp[r], position[r]));
          end
        end
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic test_review();
    logic [1:0]    modes[3];
    logic [511:0]  cases[6];
    logic [511:0]  beaten[$];
    logic [127:0]  word;
    int            flips;
    logic [2047:0] llr;

    for (int c = 0; c < 6; c++) begin
      review_case(c, cases[c], word, flips);
    end
    modes = '{MODE_CHASE, MODE_HARD, MODE_BYPASS};
    foreach (modes[m]) begin
      set_mode(modes[m]);
      foreach (cases[c]) begin
        for (int k = 0; k < 4; k++) begin
          llr[512*k +: 512] = cases[(c + k) % 6];
        end
        send_cycle(llr, c == 0);
        idle(c % 3);
      end
      // Each case alone on every lane, in both deal phases
      foreach (cases[c]) begin
        for (int k = 0; k < 4; k++) begin
          llr[512*k +: 512] = (k == c % 4) ? cases[c] : cases[(c + 1) % 6];
        end
        send_cycle(llr, 1'b0);
        send_cycle(llr, 1'b1);
      end
    end

    // Valid patterns beaten in their batch, each word on every lane in
    // both deal phases
    set_mode(MODE_CHASE);
    beaten_words(beaten);
    for (int turn = 0; turn < 4; turn++) begin
      for (int base = 0; base < beaten.size(); base += 4) begin
        for (int k = 0; k < 4; k++) begin
          llr[512*k +: 512] = beaten[(base + (k + turn) % 4) % beaten.size()];
        end
        send_cycle(llr, 1'b0);
        send_cycle(llr, 1'b0);
      end
    end
    wait_quiet();
    readout();
  endtask

  // Mode changes land exactly between codeword cycles
  task automatic test_config();
    logic [127:0]  word;
    logic [2047:0] llr;
    logic [1:0]    next_mode;
    logic [7:0]    address;

    // A different mode for each codeword cycle, packets between them
    for (int step = 0; step < 24; step++) begin
      set_mode(2'(step % 3));
      for (int k = 0; k < 4; k++) begin
        llr[512*k +: 512] = telling_llr();
      end
      send_cycle(llr, 1'(step % 2));
      if (step % 4 == 3) begin
        for (int k = 0; k < 4; k++) begin
          llr[512*k +: 512] = telling_llr();
        end
        send_cycle(llr, 1'b0);
      end
    end

    for (int step = 0; step < 120; step++) begin
      case ($urandom_range(9, 0))
        0, 1: begin
          next_mode = 2'($urandom_range(3, 0));
          send_packet(ADDRESS_MODE, next_mode, 48'($urandom()), 48'($urandom()));
        end
        2: begin
          // Back-to-back packets, the last one wins
          set_mode(2'($urandom_range(2, 0)));
          set_mode(2'($urandom_range(2, 0)));
          set_mode(MODE_RESERVED);
        end
        3: begin
          do begin
            address = 8'($urandom_range(255, 0));
          end while (address == ADDRESS_MODE || address == ADDRESS_PRESET);
          send_packet(address, 2'($urandom_range(3, 0)), 48'($urandom()), 48'($urandom()));
        end
        4: begin
          // A mode written in a gap, in lane 1 or with in_valid low
          llr = packet(ADDRESS_MODE, 2'($urandom_range(2, 0)), '0, '0);
          drive(1'b0, 1'b1, 1'b1, llr);
          llr[511:0] = junk();
          llr[7:0] = 8'ha5;
          llr[519:512] = ADDRESS_MODE;
          llr[521:520] = 2'($urandom_range(2, 0));
          drive(1'b1, 1'b1, 1'b0, llr);
        end
        default: begin
          for (int k = 0; k < 4; k++) begin
            llr[512*k +: 512] = telling_llr();
          end
          send_cycle(llr, 1'($urandom_range(1, 0)));
        end
      endcase
    end
    wait_quiet();
    readout();
  endtask

  // Frame starts and gaps at every spacing and deal phase
  task automatic test_framing();
    // Frames of one codeword cycle: in_start on every cycle
    send_random(24, 0, 4, STYLE_SOFT, 1);
    // Frames of three, with in_start at cycles 0 and 3 first
    send_random(24, 0, 4, STYLE_SOFT, 3);
    // Starts in each deal phase
    for (int phase = 0; phase < 2; phase++) begin
      for (int frame = 1; frame <= 5; frame++) begin
        send_random(frame, 0, 3, STYLE_SOFT, frame);
        if (phase == 1) begin
          send_random(1, 0, 3, STYLE_SOFT, 0);
        end
      end
    end
    // Gaps of 0 to 6 cycles after either phase, some holding packets
    for (int gap = 0; gap <= 6; gap++) begin
      for (int phase = 0; phase < 2; phase++) begin
        send_random(1 + phase, 0, 4, STYLE_RANDOM, 2);
        for (int n = 0; n < gap; n++) begin
          if ($urandom_range(2, 0) == 0) begin
            set_mode(MODE_CHASE);
          end else begin
            idle(1);
          end
        end
        send_random(2, 0, 4, STYLE_SOFT, 1);
      end
    end
    // Random spacing
    for (int n = 0; n < 150; n++) begin
      case ($urandom_range(5, 0))
        0: idle($urandom_range(3, 1));
        1: send_packet(8'($urandom_range(255, 3)), 2'b00, '0, '0);
        default: send_cycle(random_cycle(0, 4, STYLE_SOFT), 1'($urandom_range(1, 0)));
      endcase
    end
    wait_quiet();
    readout();
  endtask

  task automatic traffic_through_reset(input int cycles, input bit packet_before);
    logic [127:0]  word;
    logic [2047:0] llr;
    int            cycle;
    for (int n = 0; n < cycles; n++) begin
      for (int k = 0; k < 4; k++) begin
        llr[512*k +: 512] = telling_llr();
      end
      next_cycle(cycle);
      if (rst_core_n && cycle == accept_from - 1 && packet_before) begin
        // Second edge after the rise: still in reset, so this packet is ignored
        apply(1'b1, 1'b1, 1'b0, packet(ADDRESS_MODE, MODE_BYPASS, '0, '0));
      end else begin
        apply(1'b1, 1'b0, 1'($urandom_range(1, 0)), llr);
      end
    end
  endtask

  task automatic test_core_reset();
    // Long reset in hard mode with traffic and a readout open
    set_mode(MODE_HARD);
    send_random(40, 1, 3, STYLE_SOFT, 8);
    fork
      traffic_through_reset(90, 1'b1);
      begin
        readout();
      end
      begin
        wait_stream(2);
        core_reset(12.0);
      end
    join
    if (pm_drops == 0) begin
      fail("the core reset did not meet an open readout");
    end

    // Mode packet in the first cycle that can be taken
    set_mode(MODE_HARD);
    send_random(10, 1, 3, STYLE_SOFT, 0);
    fork
      core_reset(7.0);
      begin
        int cycle;
        int resets;
        resets = core_resets;
        forever begin
          logic [2047:0] llr;
          llr = random_cycle(1, 3, STYLE_SOFT);
          next_cycle(cycle);
          if (core_resets != resets && rst_core_n && cycle == accept_from) begin
            apply(1'b1, 1'b1, 1'b0, packet(ADDRESS_MODE, MODE_BYPASS, '0, '0));
            break;
          end
          apply(1'b1, 1'b0, 1'b0, llr);
        end
        traffic_through_reset(10, 1'b0);
      end
    join
    wait_quiet();
    readout();

    // Short reset during a readout, traffic running
    repeat (3) begin
      fork
        traffic_through_reset(80, 1'b0);
        readout();
        begin
          wait_stream(1 + $urandom_range(3, 0));
          core_reset_pulse(1.0);
        end
      join
      wait_quiet();
      readout();
    end

    // Request held through a core reset is refused until the core is out
    send_random(20, 1, 3, STYLE_SOFT, 0);
    wait_quiet();
    fork
      core_reset(20.0);
      begin
        pm_drive(1'b1);
        wait_pm(20);
        pm_drive(1'b0);
      end
      traffic_through_reset(60, 1'b0);
    join
    wait_quiet();
    readout();
  endtask

  task automatic test_pm_reset();
    set_mode(MODE_HARD);
    send_random(40, 1, 3, STYLE_SOFT, 0);
    wait_quiet();
    // Dropped in mid-stream, then the same snapshot again
    repeat (2) begin
      fork
        send_random(160, 0, 3, STYLE_SOFT, 16);
        begin
          readout();
        end
        begin
          wait_stream(1 + $urandom_range(3, 0));
          pm_reset(9.0);
          // Request from the first clk_pm cycle after the reset
          #(pm_period * 0.1);
          pm_req = 1'b1;
          wait_pm(30);
          pm_drive(1'b0);
        end
      join
      wait_quiet();
      readout();
      readout();
    end
    // Reset with no readout open, request held through it
    fork
      send_random(60, 0, 3, STYLE_SOFT, 0);
      begin
        pm_drive(1'b1);
        pm_reset(20.0);
        wait_pm(20);
        pm_drive(1'b0);
      end
    join
    wait_quiet();
    readout();

    // Both resets together in mid-readout, from hard mode
    set_mode(MODE_HARD);
    fork
      traffic_through_reset(100, 1'b0);
      readout();
      begin
        wait_stream(2);
        fork
          core_reset(11.0);
          pm_reset(11.0);
        join
      end
    join
    wait_quiet();
    readout();
  endtask

  // --------------------------------------------------------------------
  // clk_pm reset windows
  // --------------------------------------------------------------------

  localparam int RELEASE_ACCESS[4] = '{0, 1, 3, 4};

  // The fall steps by three quarters of a clk_core period, so it meets
  // every clk_core cycle of a window at a new phase each time
  function automatic realtime window_offset(input int trial);
    return 0.01 + 0.75 * real'(trial) * core_period;
  endfunction

  // Trials that cover a window of the given clk_pm cycles
  function automatic int window_trials(input int cycles);
    return int'(real'(cycles) * pm_period / (0.75 * core_period)) + 2;
  endfunction

  bit traffic_on = 1'b0;

  // Hard mode with one to three errors a word moves both counters. Every
  // other cycle is enough, and halves the time spent in the model.
  task automatic traffic_while_on();
    while (traffic_on) begin
      send_cycle(random_cycle(1, 3, STYLE_SOFT), 1'b0);
      idle(1);
    end
  endtask

  // Returns at the clk_pm edge that takes the request
  task automatic take_request();
    int takes;
    int limit;
    takes = pm_takes;
    pm_drive(1'b1);
    limit = 0;
    while (pm_takes == takes && limit < 64) begin
      @(posedge clk_pm);
      limit++;
    end
    if (pm_takes == takes) begin
      fail("readout request not taken within 64 clk_pm cycles");
    end
    fork
      begin
        #(pm_period / 4.0);
        pm_req = 1'b0;
      end
    join_none
  endtask

  // The fall lands where the caller puts it. The rise comes a quarter
  // period after a clk_pm edge, clear of the synchronizer.
  task automatic pm_reset_here(input realtime low_ns);
    pm_reset_busy = 1'b1;
    rst_pm_n = 1'b0;
    pm_reset_fell();
    #(low_ns);
    @(posedge clk_pm);
    #(pm_period / 4.0);
    rst_pm_n = 1'b1;
    pm_reset_rose();
    pm_reset_busy = 1'b0;
  endtask

  // Called at the release. Edge 0 raises pm_req in the first clk_pm cycle
  // and holds it until taken. Edge n gives a one-cycle pulse sampled at the
  // nth edge after the release, which must leave no trace while pm_ready
  // is 0.
  task automatic access_after_release(input int edge_index);
    int takes;
    takes = pm_takes;
    if (edge_index == 0) begin
      #(pm_period * 0.1);
      pm_req = 1'b1;
      readout_taken(takes);
      return;
    end
    repeat (edge_index - 1) @(posedge clk_pm);
    #(pm_period * 0.1);
    pm_req = 1'b1;
    @(posedge clk_pm);
    #(pm_period / 4.0);
    pm_req = 1'b0;
    if (pm_takes != takes) begin
      readout_taken(takes);
    end else begin
      readout();
    end
  endtask

  // Fall between the take and the first word. The trial that first lands
  // past the first word ends the sweep.
  task automatic test_pm_reset_request();
    bit past;
    int trials;
    trials = window_trials(FIRST_WORD_CYCLES + 1);
    set_mode(MODE_HARD);
    traffic_on = 1'b1;
    fork
      traffic_while_on();
      begin
        // Results reach the counters before the first trial
        repeat (LATENCY + COUNT_DELAY) @(posedge clk_core);
        past = 1'b0;
        for (int trial = 0; trial < trials && !past; trial++) begin
          take_request();
          #(window_offset(trial));
          past = (pm_state != PM_WAIT);
          pm_reset_here(0.5 + (trial % 3) * 1.5);
          access_after_release(RELEASE_ACCESS[trial % 4]);
        end
        if (!past) begin
          fail("the sweep never reached the first word");
        end
        traffic_on = 1'b0;
      end
    join
    wait_quiet();
    readout();
  endtask

  // Fall from the cycle of pm_last until pm_ready is back. Each trial
  // presets the counters far above what one trial counts, so a repeated
  // snapshot cannot be mistaken for a new one, and ends with an exact
  // readout of what is left, ahead of the next preset.
  task automatic test_pm_reset_last();
    bit past;
    int trials;
    trials = window_trials(READY_AFTER_LAST + 1);
    set_mode(MODE_HARD);
    past = 1'b0;
    for (int trial = 0; trial < trials && !past; trial++) begin
      wait_quiet();
      send_packet(ADDRESS_PRESET, 2'b00, {16'h0001, 32'($urandom())}, {16'h0002, 32'($urandom())});
      idle(4);
      traffic_on = 1'b1;
      fork
        traffic_while_on();
        begin
          take_request();
          wait_stream(5);
          #(window_offset(trial));
          past = (pm_state == PM_IDLE);
          pm_reset_here(0.5 + (trial % 3) * 1.5);
          access_after_release(RELEASE_ACCESS[trial % 4]);
          traffic_on = 1'b0;
        end
      join
      wait_quiet();
      readout();
    end
    if (!past) begin
      fail("the sweep never reached pm_ready after pm_last");
    end
  endtask

  task automatic test_readout();
    logic [127:0]  word;
    logic [2047:0] llr;

    // Preset values land in the right fields
    wait_quiet();
    send_packet(ADDRESS_PRESET, 2'b11, 48'h1234_5678_9abc, 48'h0fed_cba9_8765);
    idle(3);
    send_packet(8'h03, 2'b00, 48'h1111_1111_1111, 48'h2222_2222_2222);
    idle(30);
    readout();

    // Saturation of both counters
    send_packet(ADDRESS_PRESET, 2'b00, COUNT_MAX - 48'd10, COUNT_MAX - 48'd2);
    idle(30);
    set_mode(MODE_HARD);
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 4; k++) begin
        word = encode(random_info());
        llr[512*k +: 512] = word_llr(word, 2, STYLE_SOFT);
      end
      send_cycle(llr, 1'b0);
      for (int k = 0; k < 4; k++) begin
        llr[512*k +: 512] = failing_llr();
      end
      send_cycle(llr, 1'b0);
    end
    wait_quiet();
    readout();
    // Restarted from the increment of the copy cycle
    send_random(20, 1, 2, STYLE_SOFT, 0);
    wait_quiet();
    readout();

    // Snapshot in cycles that all carry increments
    repeat (3) begin
      fork
        send_random(150, 2, 2, STYLE_SOFT, 0);
        begin
          wait_pm(5 + $urandom_range(10, 0));
          readout();
        end
      join
      wait_quiet();
      readout();
    end

    // pm_req held high: readouts back to back
    fork
      send_random(200, 0, 3, STYLE_SOFT, 0);
      begin
        int done;
        done = pm_done;
        pm_drive(1'b1);
        while (pm_done < done + 4) begin
          @(posedge clk_pm);
        end
        pm_drive(1'b0);
      end
    join
    wait_quiet();
    readout();

    // Requests while pm_ready is 0 leave no trace
    fork
      send_random(120, 0, 3, STYLE_SOFT, 0);
      begin
        int takes;
        readout();
        takes = pm_takes;
        pm_drive(1'b1);
        wait_stream(0);
        pm_drive(1'b0);
        wait_stream(2);
        pm_drive(1'b1);
        pm_drive(1'b0);
        wait_pm(30);
        if (pm_takes != takes + 1) begin
          fail($sformatf("%0d requests taken, expected 1", pm_takes - takes));
        end
      end
    join
    wait_quiet();

    // Requests during each reset are refused
    fork
      core_reset(15.0);
      begin
        pm_drive(1'b1);
        wait_pm(12);
        pm_drive(1'b0);
      end
    join
    wait_quiet();
    fork
      pm_reset(15.0);
      begin
        pm_drive(1'b1);
        wait_pm(12);
        pm_drive(1'b0);
      end
    join
    readout();

    // Presets in reset are ignored, the first after it is taken
    send_packet(ADDRESS_PRESET, 2'b00, 48'd500, 48'd50);
    idle(30);
    fork
      core_reset(6.0);
      begin
        int cycle;
        while (rst_core_n) begin
          idle(1);
        end
        forever begin
          next_cycle(cycle);
          if (rst_core_n && cycle == accept_from) begin
            apply(1'b1, 1'b1, 1'b0, packet(ADDRESS_PRESET, 2'b00, 48'd999, 48'd99));
            break;
          end
          apply(1'b1, 1'b1, 1'b0, packet(ADDRESS_PRESET, 2'b00, 48'd777, 48'd77));
        end
      end
    join
    idle(30);
    readout();
  endtask

  task automatic test_random();
    int cycles;
    cycles = 2400;
    for (int n = 0; n < cycles; n++) begin
      case ($urandom_range(99, 0))
        0, 1: idle($urandom_range(4, 1));
        2: send_packet(ADDRESS_MODE, 2'($urandom_range(3, 0)), '0, '0);
        3: send_packet(8'($urandom_range(255, 3)), 2'($urandom_range(3, 0)), 48'($urandom()), 48'($urandom()));
        4: begin
          if (!readout_busy) begin
            fork
              readout();
            join_none
          end
          send_cycle(random_cycle(0, 4, $urandom_range(3, 0)), 1'b0);
        end
        5: begin
          if ($urandom_range(3, 0) == 0 && !core_reset_busy) begin
            fork
              core_reset(real'($urandom_range(12, 1)));
            join_none
          end
          send_cycle(random_cycle(0, 4, $urandom_range(3, 0)), 1'b0);
        end
        6: begin
          if ($urandom_range(3, 0) == 0 && !pm_reset_busy) begin
            fork
              pm_reset(real'($urandom_range(12, 2)));
            join_none
          end
          send_cycle(random_cycle(0, 4, $urandom_range(3, 0)), 1'b0);
        end
        default: send_cycle(random_cycle(0, 4, $urandom_range(3, 0)), 1'($urandom_range(7, 0) == 0));
      endcase
    end
    wait_core_reset_done();
    wait_quiet();
    while (pm_state != PM_IDLE || pm_reset_busy || readout_busy || core_reset_busy) begin
      idle(1);
    end
    wait_core_reset_done();
    wait_quiet();
    idle(80);
    readout();
  endtask

  // --------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------

  initial begin
    #0;
    power_up();
    case (test_name)
      "workload":         test_workload();
      "capability":       test_capability();
      "review":           test_review();
      "config":           test_config();
      "framing":          test_framing();
      "core_reset":       test_core_reset();
      "pm_reset":         test_pm_reset();
      "readout":          test_readout();
      "pm_reset_request": test_pm_reset_request();
      "pm_reset_last":    test_pm_reset_last();
      "random":           test_random();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    wait_core_reset_done();
    wait_quiet();
    idle(10);
    if (expected.size() != 0) begin
      fail($sformatf("%0d codeword cycles never came out", expected.size()));
    end
    if (pm_state != PM_IDLE) begin
      fail("a readout is still open at the end");
    end
    if (codewords_out == 0) begin
      fail("no codeword came out");
    end
    if (latency_max != LATENCY || latency_min != LATENCY) begin
      fail($sformatf("latency %0d to %0d cycles", latency_min, latency_max));
    end
    check_reach();
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("summary %s seed %0d: %0d codewords in, %0d out, %0d packets, %0d frame starts, %0d readouts, %0d dropped, %0d core resets, %0d clk_pm resets",
             test_name, seed, codewords_in, codewords_out, packets_taken, frame_starts, pm_done, pm_drops,
             core_resets, pm_resets);
    for (int m = 0; m < 2; m++) begin
      $display("summary %s: %0d failed, %0d miscorrected, by flips %0d %0d %0d %0d %0d %0d %0d",
               (m == 0) ? "chase" : "hard", tally_fail[m], tally_miscorrect[m], tally_flips[m][0],
               tally_flips[m][1], tally_flips[m][2], tally_flips[m][3], tally_flips[m][4],
               tally_flips[m][5], tally_flips[m][6]);
    end
    $display("summary bypass: %0d words; LRP ties %0d; first word after %0d, pm_ready after %0d clk_pm cycles",
             tally_flips[2][0], tally_lrp_ties, first_word_worst - 1, ready_worst);
    if (wait_drops + close_drops != 0) begin
      $display("summary reset windows: %0d readouts dropped before the first word (%0d copied before the drop), %0d after pm_last (%0d snapshots repeated)",
               wait_drops, early_copies, close_drops, repeats);
    end
    if (beaten_pairs != 0) begin
      $display("summary beaten patterns: %0d pairs, %0d of them with the beaten pattern second in its batch",
               beaten_pairs, beaten_second);
    end
    if (errors != 0) begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // The stimulus must have reached the cases that each test is for
  function automatic void check_reach();
    case (test_name)
      "capability": begin
        if (tally_fail[0] == 0 || tally_fail[1] == 0) begin
          fail("no decoding failure in chase or hard mode");
        end
        if (tally_flips[0][3] + tally_flips[0][4] + tally_flips[0][5] + tally_flips[0][6] == 0) begin
          fail("chase mode never corrected three or more positions");
        end
        if (tally_miscorrect[1] == 0) begin
          fail("hard mode never miscorrected");
        end
        if (tally_lrp_ties == 0) begin
          fail("no tie among least reliable positions");
        end
      end
      "readout", "pm_reset", "core_reset": begin
        if (pm_drops == 0 && test_name != "readout") begin
          fail("no readout was dropped");
        end
      end
      "pm_reset_request": begin
        if (wait_drops == 0) begin
          fail("no clk_pm reset fell between a request and its first word");
        end
      end
      "pm_reset_last": begin
        if (close_drops == 0) begin
          fail("no clk_pm reset fell after pm_last");
        end
      end
      default: ;
    endcase
  endfunction

endmodule
