// Slice testbench

`timescale 1ns/1ps

module saat_tb;

  import saat_model::*;

  // Register map
  localparam bit [11:0] AddrId        = 12'h000;
  localparam bit [11:0] AddrBridge    = 12'h004;
  localparam bit [11:0] AddrControl   = 12'h100;
  localparam bit [11:0] AddrShift     = 12'h104;
  localparam bit [11:0] AddrStatus    = 12'h108;
  localparam bit [11:0] AddrQueries   = 12'h10C;
  localparam bit [11:0] AddrPostings  = 12'h110;
  localparam bit [11:0] AddrDropBeats = 12'h114;
  localparam bit [11:0] AddrDropIds   = 12'h118;
  localparam bit [11:0] AddrOverflows = 12'h11C;
  localparam bit [11:0] AddrRebuilds  = 12'h120;
  localparam bit [11:0] AddrBanks     = 12'h124;
  localparam bit [11:0] AddrStalls    = 12'h128;
  localparam bit [31:0] IdValue       = 32'h5AA7_0001;

  // Result ready modes
  localparam int ReadyHigh   = 0;
  localparam int ReadyRandom = 1;
  localparam int ReadyLow    = 2;

  // Design ports
  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         apb_clk;
  logic         apb_rst_n;
  logic         post_valid;
  logic         post_ready;
  logic         post_header;
  logic         post_last;
  logic [3:0]   post_keep;
  logic [63:0]  post_data;
  logic         result_valid;
  logic         result_ready;
  logic         result_last;
  logic [63:0]  result_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         ring_in_valid;
  logic [7:0]   ring_in_tag;
  logic [255:0] ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_tag;
  logic [255:0] ring_out_data;
  logic         test_mode;
  logic         scan_enable;
  logic [13:0]  scan_in;
  logic [13:0]  scan_out;

  saat_slice dut (.*);

  logic test_mode_drive = 1'b0;
  assign test_mode = test_mode_drive;
  assign scan_enable = 1'b0;
  assign scan_in = '0;

  // APB transfer request
  class apb_request;
    bit        write;
    bit [11:0] addr;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit        slverr;
    bit        done;
    bit        aborted;
    bit        started;
    bit        keep_in_reset;
    int        start_resets;
    longint    start_cycle;
    longint    end_cycle;
    longint    start_edge;
    longint    end_edge;
    longint    launch_ps = -1;
    longint    end_ps;
  endclass

  // Posting driver item
  typedef struct {
    bit        header;
    bit        last;
    bit [3:0]  keep;
    bit [63:0] data;
    int        gap;
    bit        opens;
  } post_item_t;

  // Run settings
  string      test_name = "";
  int         seed = 0;
  real        period_ns = 0.937;
  saat_random rng;
  saat_random rng_ready;
  saat_random rng_ring;
  saat_random rng_apb;

  // Errors and progress
  int         errors = 0;
  bit         finished = 0;
  bit         verbose = 1;

  // Reset drives: the always blocks hold a port low for a number of edges,
  // and a sequence may pull it low between edges through the async term
  logic       core_reset_drive = 1'b0;
  logic       core_reset_async = 1'b1;
  logic       apb_reset_drive = 1'b0;
  logic       apb_reset_async = 1'b1;
  logic       ring_reset_drive = 1'b0;
  logic       ring_reset_async = 1'b1;
  int         core_hold = 70;
  int         apb_hold = 6;
  int         ring_hold = 6;

  assign rst_n = core_reset_drive & core_reset_async;
  assign apb_rst_n = apb_reset_drive & apb_reset_async;
  assign ring_rst_n = ring_reset_drive & ring_reset_async;

  // Core domain model
  longint     cycle = 0;
  bit [1:0]   core_sync = 2'b11;
  bit         core_in_reset = 0;
  bit         core_low_seen = 0;
  bit         core_port_before = 1;
  bit         core_armed = 0;
  bit         core_up = 0;
  bit         ready_wait = 0;
  longint     reset_end_cycle = 0;
  longint     ready_rise_wait = 0;
  int         core_resets = 0;

  // Posting driver
  post_item_t post_items[$];
  post_item_t drive_item;
  bit         drive_busy = 0;
  bit         drive_flush = 0;
  bit         gen_open = 0;
  bit         opening_offered = 0;
  bit         offer_active = 0;
  longint     offer_start = 0;
  longint     posting_offers = 0;

  // Result port
  int         ready_mode = ReadyHigh;
  int         ready_percent = 100;
  int         ready_low_left = 0;
  bit         result_held = 0;
  bit         held_last = 0;
  bit [63:0]  held_data = '0;
  longint     ready_low_cycle = 0;
  longint     result_beats = 0;

  // Scoreboard
  saat_query  queries[$];
  saat_query  current;
  bit         stream_open = 0;
  int         trail_index = 0;
  int         last_tag = 0;
  bit [63:0]  pending_candidates[$];
  longint     pending_first_cycle = 0;
  int         checked_queries = 0;
  int         total_checked = 0;
  longint     drop_outside = 0;
  longint     outside_cycles[$];
  longint     taken_lanes = 0;
  longint     trailed_postings = 0;
  longint     last_drain_cycles = 0;

  // Run statistics
  int         ended_by[3] = '{0, 0, 0};
  int         rebuilt_queries = 0;
  int         overflow_queries = 0;
  int         empty_queries = 0;
  int         exact_checks = 0;

  // Expected counters since the last core reset or clear
  longint     expect_queries = 0;
  longint     expect_postings = 0;
  longint     expect_drop_min = 0;
  longint     expect_drop_max = 0;
  longint     expect_overflows = 0;
  longint     expect_rebuilds = 0;
  stall_counter stall_model = new();
  int         stall_reads = 0;
  int         stall_exact_reads = 0;
  bit         stall_read_exact = 0;
  bit         status_read_exact = 0;
  longint     counted_first = 0;
  longint     counted_last = 0;

  // Register state known to the bench
  int         shift_value = 0;
  int         shift_alternative = 0;
  bit         shift_unknown = 0;
  bit         shift_busy = 0;
  bit         last_core_error = 0;

  // APB domain model and master
  longint     apb_cycle = 0;
  bit [1:0]   apb_sync = 2'b11;
  bit         apb_in_reset = 0;
  bit         apb_low_seen = 0;
  bit         apb_port_before = 1;
  bit         apb_armed = 0;
  longint     apb_reset_end_cycle = 0;
  int         apb_resets = 0;
  apb_request apb_queue[$];
  apb_request apb_current;
  int         apb_state = 0;
  int         apb_wait = 0;
  int         apb_accesses = 0;
  bit         background_stop = 0;
  bit         background_done = 1;

  // Set by an enclosing testbench at the end of its own sequence (test hosted)
  bit         hosted_done = 0;

  // Ring domain model and traffic
  longint     ring_cycle = 0;
  bit [1:0]   ring_sync = 2'b11;
  bit         ring_in_reset = 0;
  bit         ring_low_seen = 0;
  bit         ring_port_before = 1;
  bit         ring_checking = 0;
  longint     ring_reset_end_cycle = 0;
  int         ring_mode = 0;
  int         ring_rate = 50;
  bit [1:0]   ring_seen_valid = '0;
  bit [1:0]   ring_seen_reset = '0;
  bit [7:0]   ring_seen_tag [2];
  bit [255:0] ring_seen_data [2];
  longint     ring_beats = 0;
  longint     ring_dropped = 0;
  bit         ring_hold_ready = 0;
  bit         ring_reset_before = 0;
  bit [7:0]   ring_last_tag = '0;
  bit [255:0] ring_last_data = '0;
  longint     ring_holds = 0;

  // Report an error
  function automatic void fail(string text);
    if (finished) return;
    errors++;
    $display("[%0.3f ns] ERROR %s", $realtime, text);
    if (errors >= 40) begin
      $display("[%0.3f ns] too many errors, stopping", $realtime);
      finish_run();
    end
  endfunction

  // Take the time through a real, because Verilator reads $realtime as whole ns inside an integer cast
  function automatic longint now_ps();
    real now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic string pick(bit condition, string chosen, string other);
    return condition ? chosen : other;
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // End the run with its verdict
  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    $display("[%0.3f ns] %0d clk cycles, %0d queries checked, %0d result beats, %0d ring beats, %0d APB transfers, %0d stalled cycles",
             $realtime, cycle, total_checked, result_beats, ring_beats, apb_accesses, stall_model.stalled_cycles());
    $display("[%0.3f ns] %0d STALLS reads, %0d of them exact", $realtime, stall_reads, stall_exact_reads);
    $display("[%0.3f ns] queries ended by stream %0d, budget %0d, bound %0d; %0d empty, %0d rebuilt, %0d with overflow; %0d checks predicted exactly",
             $realtime, ended_by[0], ended_by[1], ended_by[2], empty_queries, rebuilt_queries, overflow_queries, exact_checks);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  // Settings and clocks
  real clk_high;
  real clk_low;
  real ring_high;
  real ring_low;
  real apb_high;
  real apb_low;
  real ring_start;
  real apb_start;

  initial begin : clocks
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.937;
    rng = new(seed);
    rng_ready = new(seed + 1000);
    rng_ring = new(seed + 2000);
    rng_apb = new(seed + 3000);

    // Start the resets test from the power-up state, every other test in reset
    if (test_name == "resets") begin
      core_reset_drive = 1'b1;
      apb_reset_drive = 1'b1;
      ring_reset_drive = 1'b1;
      core_hold = 0;
      apb_hold = 0;
      ring_hold = 0;
    end

    // Round each half period to the 1 ps grid
    clk_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low = period_ns - clk_high;
    ring_high = 0.417;
    ring_low = 0.416;
    apb_high = 5.0;
    apb_low = 5.0;
    ring_start = 0.001 * (1 + rng.below(833));
    apb_start = 0.001 * (1 + rng.below(10000));
    clk = 1'b0;
    ring_clk = 1'b0;
    apb_clk = 1'b0;
    $display("[%0.3f ns] test %s seed %0d, clk %0.3f ns, ring_clk 0.833 ns from %0.3f ns, apb_clk 10 ns from %0.3f ns",
             $realtime, test_name, seed, period_ns, ring_start, apb_start);
    fork
      forever begin
        #(clk_low) clk = 1'b1;
        #(clk_high) clk = 1'b0;
      end
      begin
        #(ring_start);
        forever begin
          ring_clk = 1'b1;
          #(ring_high) ring_clk = 1'b0;
          #(ring_low);
        end
      end
      begin
        #(apb_start);
        forever begin
          apb_clk = 1'b1;
          #(apb_high) apb_clk = 1'b0;
          #(apb_low);
        end
      end
    join_none
  end

  // ---------------------------------------------------------------------------
  // Core domain: reset model, posting and result ports, scoreboard

  function automatic bit [2:0] lane_count(bit [3:0] keep);
    return 3'(keep[0]) + 3'(keep[1]) + 3'(keep[2]) + 3'(keep[3]);
  endfunction

  function automatic void core_reset_entered();
    core_resets++;
    queries.delete();
    stream_open = 0;
    trail_index = 0;
    last_tag = 0;
    pending_candidates.delete();
    shift_value = 0;
    drop_outside = 0;
    outside_cycles.delete();
    taken_lanes = 0;
    trailed_postings = 0;
    expect_queries = 0;
    expect_postings = 0;
    expect_drop_min = 0;
    expect_drop_max = 0;
    expect_overflows = 0;
    expect_rebuilds = 0;
    core_up = 0;
    ready_wait = 0;
    result_held = 0;
    if (verbose) note("core in reset");
  endfunction

  // A rebuild reads every document twice, four a cycle, with post_ready low. Judge it
  // only when the other list was idle and result_ready high from the end of the query,
  // and allow the next first header 64 cycles ahead of the first result for the drain's
  // read latency.
  function automatic void check_rebuild_timing(saat_query q);
    saat_query previous;
    longint length;
    if (q.index == 0) return;
    previous = queries[q.index - 1];
    if (!previous.rebuilt || previous.reason != 0) return;
    if (q.index >= 2 && queries[q.index - 2].trailer_cycle > previous.close_cycle) return;
    if (q.open_cycle + 64 < previous.first_result_cycle)
      fail($sformatf("query %0d opened at cycle %0d, during the rebuild of query %0d (first result at %0d)",
                     q.index, q.open_cycle, previous.index, previous.first_result_cycle));
    foreach (outside_cycles[i])
      if (outside_cycles[i] > previous.close_cycle + 32 && outside_cycles[i] + 64 < previous.first_result_cycle)
        fail($sformatf("beat taken at cycle %0d, during the rebuild of query %0d (last beat %0d, first result %0d)",
                       outside_cycles[i], previous.index, previous.close_cycle, previous.first_result_cycle));
    if (previous.ready_high_through) begin
      length = previous.first_result_cycle - previous.close_cycle;
      if (length < 8100 || length > 9000)
        fail($sformatf("query %0d: first result %0d cycles after its last beat with a rebuild, expected 8100 to 9000",
                       previous.index, length));
      else if (verbose) note($sformatf("query %0d: rebuild and first result %0d cycles after the last beat", previous.index, length));
    end
  endfunction

  // Print the beats of a failed query, headers with their neighbours
  function automatic void dump_query(saat_query q);
    int lanes = 0;
    $display("  query %0d tag %0d shift %0d opened at cycle %0d, last beat at %0d, trailer at %0d: 0x%016h",
             q.index, q.tag, q.shift, q.open_cycle, q.close_cycle, q.trailer_cycle, q.trailer);
    foreach (q.beats[i]) begin
      beat_t b = q.beats[i];
      bit near = 0;
      for (int j = i - 2; j <= i + 2; j++)
        if (j >= 0 && j < q.beats.size() && q.beats[j].header) near = 1;
      if (near || i < 2 || i + 2 >= q.beats.size())
        $display("  beat %3d cycle %0d (offered %0d) %s last %0d keep %b data 0x%016h, %0d lanes before it",
                 i, b.cycle, b.offer_cycle, pick(b.header, "header ", "posting"), b.last, b.keep, b.data, lanes);
      if (!b.header && i > 0) lanes += lane_count(b.keep);
    end
  endfunction

  function automatic void try_check(saat_query q);
    if (!q.closed || !q.trailed || q.checked) return;
    check_query(q);
    q.checked = 1;
    foreach (q.errors[i]) fail(q.errors[i]);
    if (q.errors.size() != 0) dump_query(q);
    check_rebuild_timing(q);
    expect_queries++;
    expect_postings += q.postings;
    expect_drop_min += q.drop_min;
    expect_drop_max += q.drop_max;
    expect_overflows += q.overflow;
    expect_rebuilds += q.rebuilt;
    checked_queries++;
    total_checked++;
    if (q.reason < 3) ended_by[q.reason]++;
    rebuilt_queries += q.rebuilt;
    overflow_queries += q.overflow;
    if (q.beats.size() == 1) empty_queries++;
    exact_checks += q.exact_checks;
    if (verbose)
      note($sformatf("query %0d tag %0d checked: k %0d shift %0d, %0d lanes sent, reason %0d, postings %0d, final_t %0d, %0d candidates%s%s%s",
                     q.index, q.tag, q.k, q.shift, q.lanes, q.reason, q.postings, q.final_t, q.count,
                     pick(q.rebuilt, ", rebuilt", ""), pick(q.overflow, $sformatf(", overflow lost %0d", q.lost), ""),
                     pick(q.errors.size() != 0, ", FAILED", "")));
  endfunction

  function automatic void close_query();
    current.closed = 1;
    current.close_cycle = cycle;
    stream_open = 0;
    try_check(current);
  endfunction

  function automatic void open_query(beat_t beat);
    saat_query q = new();
    q.index = queries.size();
    q.tag = (last_tag == 255) ? 1 : last_tag + 1;
    last_tag = q.tag;
    q.shift = shift_value;
    q.open_cycle = beat.cycle;
    q.beats.push_back(beat);
    if (shift_unknown) fail($sformatf("query %0d opened while the SHIFT value is unknown to the bench", q.index));
    if (q.index >= 2 && !queries[q.index - 2].trailed)
      fail($sformatf("first header of query %0d taken before the trailer of query %0d", q.index, q.index - 2));
    queries.push_back(q);
    current = q;
    stream_open = 1;
    if (beat.last) close_query();
  endfunction

  function automatic void beat_taken(beat_t beat);
    if (!stream_open) begin
      if (beat.header && beat.data[63]) open_query(beat);
      else begin
        drop_outside++;
        outside_cycles.push_back(beat.cycle);
      end
      return;
    end
    current.beats.push_back(beat);
    if (!beat.header) taken_lanes += lane_count(beat.keep);
    if (beat.last) close_query();
  endfunction

  function automatic void result_taken(bit last, bit [63:0] data);
    saat_query q;
    result_beats++;
    if (!last) begin
      if (pending_candidates.size() == 0) pending_first_cycle = cycle;
      pending_candidates.push_back(data);
      return;
    end
    if (trail_index >= queries.size()) begin
      fail($sformatf("trailer 0x%016h after %0d candidates with no query waiting for it", data, pending_candidates.size()));
      pending_candidates.delete();
      return;
    end
    q = queries[trail_index];
    trail_index++;
    q.trailer = data;
    q.candidates = pending_candidates;
    pending_candidates.delete();
    q.trailed = 1;
    q.trailer_cycle = cycle;
    q.first_result_cycle = (q.candidates.size() != 0) ? pending_first_cycle : cycle;
    q.ready_high_through = q.closed && ready_low_cycle < q.close_cycle;
    trailed_postings += data[23:0];

    // Drain time bound, counted from the last beat when the other list was idle
    if (q.closed && ready_low_cycle < q.close_cycle
        && (q.index == 0 || queries[q.index - 1].trailer_cycle <= q.close_cycle)) begin
      longint limit = data[49] ? 5000 + 9000 : 5000;
      last_drain_cycles = cycle - q.close_cycle;
      if (cycle - q.close_cycle > limit)
        fail($sformatf("query %0d tag %0d: trailer %0d cycles after its last beat, limit %0d",
                       q.index, q.tag, cycle - q.close_cycle, limit));
    end
    try_check(q);
  endfunction

  always @(posedge clk) begin : core_side
    bit     in_reset;
    bit     held_low;
    bit     taken;
    beat_t  beat;
    longint waited;

    cycle++;

    // Model the reset synchroniser. With test_mode high the port resets the logic at
    // the next edge, and the outputs are judged from the second edge that sees it low.
    in_reset = test_mode ? !rst_n : !core_sync[1];
    held_low = test_mode ? (!rst_n && !core_port_before) : in_reset;
    if (in_reset && !core_in_reset) core_reset_entered();
    if (!in_reset && core_in_reset && core_low_seen) begin
      core_armed = 1;
      ready_wait = 1;
      reset_end_cycle = cycle - 1;
      if (verbose) note("core reset ends");
    end
    core_in_reset = in_reset;
    core_sync = {core_sync[0], rst_n};
    core_port_before = rst_n;
    if (!rst_n) core_low_seen = 1;

    // Count a refused offer as the register bridge does
    stall_model.step(now_ps(), in_reset, post_valid, post_ready);

    // Outputs forced low by the reset
    if (held_low) begin
      if (post_ready) fail("post_ready high while the core is in reset");
      if (result_valid) fail("result_valid high while the core is in reset");
    end

    // Sweep after the reset
    if (ready_wait && !in_reset) begin
      waited = cycle - reset_end_cycle;
      if (post_ready) begin
        ready_wait = 0;
        core_up = 1;
        if (waited < 256 || waited > 301)
          fail($sformatf("post_ready rose %0d cycles after the core reset ended, expected 256 to 301", waited));
        else if (verbose) note($sformatf("post_ready rose %0d cycles after the core reset ended", waited));
      end else if (waited > 301) begin
        fail("post_ready still low 300 cycles after the core reset ended");
        ready_wait = 0;
        core_up = 1;
      end
    end

    // Posting port
    taken = post_valid && post_ready;
    if (!post_valid) offer_active = 0;
    else if (!offer_active) begin
      offer_active = 1;
      offer_start = cycle;
    end
    if (post_valid && !post_header) posting_offers++;
    if (taken) begin
      offer_active = 0;
      if (core_armed && !in_reset) begin
        beat.header = post_header;
        beat.last = post_last;
        beat.keep = post_keep;
        beat.data = post_data;
        beat.cycle = cycle;
        beat.offer_cycle = offer_start;
        beat.offers = posting_offers;
        beat_taken(beat);
      end
    end

    // Result port
    if (core_armed && !in_reset) begin
      if (result_held && (!result_valid || result_last != held_last || result_data != held_data))
        fail($sformatf("result beat changed while result_ready was low: valid %0d last %0d data 0x%016h, held 0x%016h",
                       result_valid, result_last, result_data, held_data));
      result_held = result_valid && !result_ready;
      held_last = result_last;
      held_data = result_data;
      if (!result_ready) ready_low_cycle = cycle;
      if (result_valid && result_ready) result_taken(result_last, result_data);
    end else begin
      result_held = 0;
    end

    // Posting driver
    if (taken) drive_busy = 0;
    if (drive_flush) begin
      post_items.delete();
      drive_busy = 0;
      drive_flush = 0;
    end
    if (!drive_busy && post_items.size() != 0) begin
      if (post_items[0].gap > 0) begin
        post_items[0].gap = post_items[0].gap - 1;
      end else if (!(post_items[0].opens && shift_busy)) begin
        drive_item = post_items.pop_front();
        drive_busy = 1;
      end
    end
    opening_offered = drive_busy && drive_item.opens;
    post_valid <= drive_busy;
    post_header <= drive_item.header;
    post_last <= drive_item.last;
    post_keep <= drive_item.keep;
    post_data <= drive_item.data;

    // Result ready, with an optional limit on a low stretch
    if (ready_mode == ReadyLow && ready_low_left > 0) begin
      ready_low_left--;
      if (ready_low_left == 0) ready_mode = ReadyHigh;
    end
    case (ready_mode)
      ReadyHigh: result_ready <= 1'b1;
      ReadyRandom: result_ready <= rng_ready.chance(ready_percent);
      default: result_ready <= 1'b0;
    endcase

    // Core reset port
    if (core_hold > 0) begin
      core_reset_drive <= 1'b0;
      core_hold--;
    end else begin
      core_reset_drive <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // APB domain: reset model and master

  function automatic bit is_core_register(bit [11:0] addr);
    return addr[11:2] >= AddrControl[11:2] && addr[11:2] <= AddrStalls[11:2];
  endfunction

  function automatic bit is_clear(apb_request r);
    return r.write && r.addr[11:2] == AddrControl[11:2] && r.wdata[0];
  endfunction

  function automatic bit is_shift(bit [11:0] addr);
    return addr[11:2] == AddrShift[11:2];
  endfunction

  function automatic void apb_abort();
    apb_request r = apb_current;
    r.aborted = 1;
    r.done = 1;
    r.end_cycle = apb_cycle;
    r.end_edge = cycle;
    r.end_ps = now_ps();
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_state = 0;
    if (r.write && is_shift(r.addr)) begin
      shift_busy = 0;
      if (r.wdata[3:0] != shift_value) begin
        shift_unknown = 1;
        shift_alternative = r.wdata[3:0];
      end
    end
  endfunction

  // Core edge at which a bridge access acts
  // The slave raises its request at the APB edge after apb_psel rises, and the bridge acts at
  // the third clk edge after that, once both synchroniser flops hold the request. A clk edge on
  // the same instant may or may not see the request. The acknowledge then takes four APB edges
  // to end the access, and the edge is only trusted when the access ended that way. Otherwise
  // the whole access bounds it.
  function automatic bit access_edges(apb_request r, output longint first, output longint last);
    longint late;
    longint early;
    first = r.start_edge + 1;
    last = r.end_edge;
    if (r.launch_ps < 0 || r.aborted || r.slverr) return 0;
    late = stall_model.edge_after(r.launch_ps) + 2;
    early = stall_model.edge_on(r.launch_ps) ? late - 1 : late;
    if (late > stall_model.last_edge()) return 0;
    if (r.end_ps - stall_model.edge_ps[late] < 30000 || r.end_ps - stall_model.edge_ps[early] > 40000) return 0;
    first = early;
    last = late;
    return 1;
  endfunction

  function automatic void apb_complete();
    apb_request r = apb_current;
    longint first;
    longint last;
    r.rdata = apb_prdata;
    r.slverr = apb_pslverr;
    r.done = 1;
    r.end_cycle = apb_cycle;
    r.end_edge = cycle;
    r.end_ps = now_ps();
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_state = 0;
    apb_accesses++;
    if (r.slverr && !r.write && r.rdata != 0)
      fail($sformatf("read of 0x%03h ended with pslverr and data 0x%08h", r.addr, r.rdata));
    if (is_core_register(r.addr)) last_core_error = r.slverr;

    // Place the STALLS base at the clear
    // An aborted clear may still reach the core, so its base stays open until a later
    // core access ends.
    if (stall_model.clearing && is_core_register(r.addr)) begin
      if (is_clear(r) && !r.slverr) begin
        void'(access_edges(r, first, last));
        stall_model.cleared(first, last);
      end else begin
        stall_model.clear_unknown(r.end_edge);
      end
    end

    // Follow the SHIFT register
    if (is_shift(r.addr)) begin
      if (r.write) begin
        shift_busy = 0;
        if (!r.slverr) begin
          shift_value = (core_resets != r.start_resets) ? 0 : int'(r.wdata[3:0]);
          shift_unknown = 0;
        end
      end else if (!r.slverr && core_resets == r.start_resets) begin
        if (r.rdata[31:4] != 0) fail($sformatf("SHIFT reads 0x%08h, reserved bits set", r.rdata));
        if (shift_unknown) begin
          if (r.rdata[3:0] != shift_value && r.rdata[3:0] != shift_alternative)
            fail($sformatf("SHIFT reads %0d after an interrupted write, expected %0d or %0d",
                           r.rdata[3:0], shift_value, shift_alternative));
          shift_value = int'(r.rdata[3:0]);
          shift_unknown = 0;
        end else if (int'(r.rdata[3:0]) != shift_value) begin
          fail($sformatf("SHIFT reads %0d, expected %0d", r.rdata[3:0], shift_value));
        end
      end
    end
  endfunction

  always @(posedge apb_clk) begin : apb_side
    bit         in_reset;
    bit         held_low;
    bit         defer;
    apb_request next;

    apb_cycle++;

    // Model the reset synchroniser
    in_reset = test_mode ? !apb_rst_n : !apb_sync[1];
    held_low = test_mode ? (!apb_rst_n && !apb_port_before) : in_reset;
    if (in_reset && !apb_in_reset) begin
      apb_resets++;
      last_core_error = 0;
    end
    if (!in_reset && apb_in_reset && apb_low_seen) begin
      apb_armed = 1;
      apb_reset_end_cycle = apb_cycle - 1;
    end
    apb_in_reset = in_reset;
    apb_sync = {apb_sync[0], apb_rst_n};
    apb_port_before = apb_rst_n;
    if (!apb_rst_n) apb_low_seen = 1;
    if (held_low && apb_pready) fail("apb_pready high while the APB domain is in reset");

    // Master
    case (apb_state)
      0: begin
        if (apb_queue.size() != 0) begin
          next = apb_queue[0];
          defer = (next.write && is_shift(next.addr) && opening_offered) || (!apb_rst_n && !next.keep_in_reset);
          if (!defer) begin
            void'(apb_queue.pop_front());
            apb_current = next;
            next.started = 1;
            next.start_cycle = apb_cycle;
            next.start_edge = cycle;
            next.start_resets = core_resets;
            if (next.write && is_shift(next.addr)) shift_busy = 1;
            if (is_clear(next)) stall_model.clear_start();
            apb_psel <= 1'b1;
            apb_penable <= 1'b0;
            apb_pwrite <= next.write;
            apb_paddr <= next.addr;
            apb_pwdata <= next.wdata;
            apb_state = 1;
          end
        end
      end
      1: begin
        if (!apb_rst_n && !apb_current.keep_in_reset) begin
          apb_abort();
        end else begin
          apb_current.launch_ps = now_ps();
          apb_penable <= 1'b1;
          apb_state = 2;
          apb_wait = 0;
        end
      end
      default: begin
        if (apb_pready) begin
          apb_complete();
        end else if (!apb_rst_n && !apb_current.keep_in_reset) begin
          apb_abort();
        end else begin
          apb_wait++;
          if (apb_wait > 100) begin
            fail($sformatf("APB access to 0x%03h: no pready in 100 cycles", apb_current.addr));
            apb_abort();
          end
        end
      end
    endcase

    // APB reset port
    if (apb_hold > 0) begin
      apb_reset_drive <= 1'b0;
      apb_hold--;
    end else begin
      apb_reset_drive <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring domain: reset model, traffic and checker

  always @(posedge ring_clk) begin : ring_side
    bit in_reset;
    bit held_low;
    bit expect_valid;

    ring_cycle++;

    // Model the reset synchroniser
    in_reset = test_mode ? !ring_rst_n : !ring_sync[1];
    held_low = test_mode ? (!ring_rst_n && !ring_port_before) : in_reset;
    if (!in_reset && ring_in_reset && ring_low_seen) ring_reset_end_cycle = ring_cycle - 1;
    ring_in_reset = in_reset;
    ring_sync = {ring_sync[0], ring_rst_n};
    ring_port_before = ring_rst_n;
    if (!ring_rst_n) ring_low_seen = 1;
    if (in_reset) ring_checking = 1;

    // Each beat leaves two cycles after it entered, unless a reset came between
    if (held_low) begin
      if (ring_out_valid) fail("ring_out_valid high while the ring is in reset");
    end else if (ring_checking && !in_reset) begin
      expect_valid = ring_seen_valid[1] && !ring_seen_reset[1] && !ring_seen_reset[0];
      if (expect_valid) begin
        if (!ring_out_valid || ring_out_tag != ring_seen_tag[1] || ring_out_data != ring_seen_data[1])
          fail($sformatf("ring beat lost or changed: valid %0d tag 0x%02h, expected tag 0x%02h", ring_out_valid,
                         ring_out_tag, ring_seen_tag[1]));
        else ring_beats++;
      end else if (ring_out_valid) begin
        fail("ring_out_valid high with no beat two cycles earlier");
      end
      if (ring_seen_valid[1] && !expect_valid) ring_dropped++;
    end

    // Tag and data hold between beats
    // The east stage loads only for a valid beat or in reset, so outside reset the outputs
    // change only together with ring_out_valid.
    if (ring_hold_ready && !ring_reset_before && !in_reset && !ring_out_valid) begin
      if (ring_out_tag != ring_last_tag || ring_out_data != ring_last_data)
        fail($sformatf("ring_out_tag or ring_out_data changed with ring_out_valid low: tag 0x%02h, before 0x%02h",
                       ring_out_tag, ring_last_tag));
      else ring_holds++;
    end
    ring_hold_ready = ring_checking;
    ring_reset_before = in_reset;
    ring_last_tag = ring_out_tag;
    ring_last_data = ring_out_data;

    // Remember what entered at this edge
    ring_seen_valid = {ring_seen_valid[0], ring_in_valid};
    ring_seen_reset = {ring_seen_reset[0], in_reset};
    ring_seen_tag[1] = ring_seen_tag[0];
    ring_seen_tag[0] = ring_in_tag;
    ring_seen_data[1] = ring_seen_data[0];
    ring_seen_data[0] = ring_in_data;

    // Drive the next beat
    if (ring_mode != 0) begin
      ring_in_valid <= rng_ring.chance(ring_rate);
      ring_in_tag <= 8'(rng_ring.next64());
      ring_in_data <= {rng_ring.next64(), rng_ring.next64(), rng_ring.next64(), rng_ring.next64()};
    end else begin
      ring_in_valid <= 1'b0;
    end

    // Ring reset port
    if (ring_hold > 0) begin
      ring_reset_drive <= 1'b0;
      ring_hold--;
    end else begin
      ring_reset_drive <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence helpers

  // Queue one beat for the posting driver
  function automatic void push_beat(bit header, bit last, bit [3:0] keep, bit [63:0] data, int gap);
    post_item_t item;
    item.header = header;
    item.last = last;
    item.keep = keep;
    item.data = data;
    item.gap = gap;
    item.opens = 0;
    if (!gen_open) begin
      if (header && data[63]) begin
        item.opens = 1;
        gen_open = !last;
      end
    end else if (last) begin
      gen_open = 0;
    end
    post_items.push_back(item);
  endfunction

  function automatic void first_header(int k, int budget = 0, int bound = 32767, bit last = 0, int gap = 0);
    push_beat(1'b1, last, 4'b0000, header_word(1'b1, k, budget, bound), gap);
  endfunction

  function automatic void segment_header(int bound, int gap = 0, bit first = 0, bit last = 0);
    push_beat(1'b1, last, 4'b0000, header_word(first, 0, 0, bound), gap);
  endfunction

  function automatic void posting(int impact, int id0, int id1 = 0, int id2 = 0, int id3 = 0,
                                  bit [3:0] keep = 4'b1111, bit last = 0, int gap = 0);
    push_beat(1'b0, last, keep, posting_word(impact, id0, id1, id2, id3), gap);
  endfunction

  // Queue a list of documents at one impact, four to a beat
  function automatic void posting_list(int impact, input int ids[$], input bit last = 0, input int gap = 0);
    for (int i = 0; i < ids.size(); i += 4) begin
      int lane_ids[4];
      bit [3:0] keep = '0;
      for (int l = 0; l < 4; l++) begin
        lane_ids[l] = (i + l < ids.size()) ? ids[i + l] : 0;
        keep[l] = (i + l < ids.size());
      end
      posting(impact, lane_ids[0], lane_ids[1], lane_ids[2], lane_ids[3], keep,
              last && (i + 4 >= ids.size()), (i == 0) ? gap : 0);
    end
  endfunction

  // Drop the queued beats and the one on the port
  task automatic post_flush();
    drive_flush = 1;
    gen_open = 0;
    do @(posedge clk); while (drive_flush);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_apb_cycles(int count);
    repeat (count) @(posedge apb_clk);
  endtask

  task automatic wait_post_idle(int limit = 100000);
    longint start = cycle;
    while (post_items.size() != 0 || drive_busy) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("postings not taken within %0d cycles (%0d queued)", limit, post_items.size()));
        post_flush();
        return;
      end
    end
  endtask

  // Wait until every query sent has been checked
  task automatic wait_quiet(int limit = 40000);
    longint start = cycle;
    wait_post_idle(limit);
    while (stream_open || trail_index != queries.size() || pending_candidates.size() != 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("results incomplete after %0d cycles: %0d queries, %0d trailers, query open %0d",
                       limit, queries.size(), trail_index, stream_open));
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_core_up(int limit = 2000);
    longint start = cycle;
    while (!core_up) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("core did not come out of reset");
        return;
      end
    end
  endtask

  // APB transfers
  task automatic apb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit slverr, input bit keep_in_reset = 0);
    apb_request r = new();
    r.write = write;
    r.addr = addr;
    r.wdata = wdata;
    r.keep_in_reset = keep_in_reset;
    apb_queue.push_back(r);
    while (!r.done) @(posedge apb_clk);
    rdata = r.rdata;
    slverr = r.slverr || r.aborted;
  endtask

  task automatic apb_read(input bit [11:0] addr, output bit [31:0] data, output bit slverr);
    apb_transfer(1'b0, addr, '0, data, slverr);
  endtask

  task automatic apb_write(input bit [11:0] addr, input bit [31:0] data, output bit slverr);
    bit [31:0] unused;
    apb_transfer(1'b1, addr, data, unused, slverr);
  endtask

  task automatic read_expect(bit [11:0] addr, bit [31:0] expected, bit expect_error = 0, string what = "");
    bit [31:0] data;
    bit slverr;
    apb_read(addr, data, slverr);
    if (slverr != expect_error || data != expected)
      fail($sformatf("read %s0x%03h: data 0x%08h pslverr %0d, expected 0x%08h pslverr %0d",
                     what, addr, data, slverr, expected, expect_error));
  endtask

  task automatic write_expect(bit [11:0] addr, bit [31:0] data, bit expect_error = 0);
    bit slverr;
    apb_write(addr, data, slverr);
    if (slverr != expect_error)
      fail($sformatf("write 0x%08h to 0x%03h: pslverr %0d, expected %0d", data, addr, slverr, expect_error));
  endtask

  task automatic set_shift(int value);
    write_expect(AddrShift, value);
  endtask

  // Read a core register, repeating while the bridge reports the core in reset
  task automatic read_core(input bit [11:0] addr, output bit [31:0] data, input int limit = 40);
    bit slverr = 1;
    for (int i = 0; i < limit && slverr; i++) begin
      apb_read(addr, data, slverr);
      if (slverr) wait_apb_cycles(2);
    end
    if (slverr) fail($sformatf("read of 0x%03h kept ending with pslverr", addr));
  endtask

  // Read a register captured together with STALLS, and the count's range at the read
  // The count is exact when the read is timed to one clk edge and the base is known. A read
  // during which the total stood still gives that total in still_total, else -1. A core reset
  // or an open clear during the read leaves the base anywhere between its values before and after.
  task automatic read_counted(input bit [11:0] addr, input int tries, output bit [31:0] value, output bit slverr,
                              output longint low, output longint high, output longint still_total);
    apb_request r;
    longint     base_low;
    longint     base_high;
    longint     reset_edge;
    bit         clearing;
    bit         moved;
    longint     first;
    longint     last;

    // Repeat while the bridge reports the core in reset
    for (int i = 0; i < tries; i++) begin
      base_low = stall_model.base_low;
      base_high = stall_model.base_high;
      reset_edge = stall_model.reset_edge;
      clearing = stall_model.clearing;
      r = new();
      r.addr = addr;
      apb_queue.push_back(r);
      while (!r.done) @(posedge apb_clk);
      if (!r.slverr && !r.aborted) break;
      if (i + 1 < tries) wait_apb_cycles(2);
    end
    value = r.rdata;
    slverr = r.slverr || r.aborted;
    low = 0;
    high = 0;
    still_total = -1;
    if (slverr) return;

    // Bound the base over the read
    void'(access_edges(r, first, last));
    moved = clearing || stall_model.reset_edge != reset_edge;
    if (stall_model.base_low < base_low) base_low = stall_model.base_low;
    if (stall_model.base_high > base_high) base_high = stall_model.base_high;
    if (clearing && stall_model.total[last - 2] > base_high) base_high = stall_model.total[last - 2];
    stall_model.read_range(first, last, base_low, base_high, low, high);
    counted_first = first;
    counted_last = last;
    if (!moved && stall_model.total[first - 2] == stall_model.total[last - 2]) still_total = stall_model.total[first - 2];
  endtask

  // Read STALLS and compare it with the model
  // A saturated count says nothing of the base, so only a lower count settles it.
  task automatic read_stalls(input string where, output bit [31:0] value, input bit [11:0] addr = AddrStalls);
    bit     slverr;
    longint low;
    longint high;
    longint still_total;
    read_counted(addr, 40, value, slverr, low, high, still_total);
    if (slverr) begin
      fail($sformatf("read of 0x%03h kept ending with pslverr", addr));
      return;
    end

    // Compare
    stall_reads++;
    stall_read_exact = low == high;
    if (stall_read_exact) stall_exact_reads++;
    if (value < low || value > high)
      fail($sformatf("%s: STALLS %0d, expected %s", where, value,
                     stall_read_exact ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high)));
    else if (still_total >= 0 && longint'(value) != StallsTop)
      stall_model.settle(still_total - value);
  endtask

  // Read STATUS and compare bit 4 with the STALLS count at the read
  task automatic read_status(input string where, output bit [31:0] value, output bit slverr, input int tries = 40);
    longint low;
    longint high;
    longint still_total;
    bit     full_low;
    bit     full_high;
    read_counted(AddrStatus, tries, value, slverr, low, high, still_total);
    if (slverr) return;
    stall_model.full_range(low, high, full_low, full_high);
    status_read_exact = full_low == full_high;
    if (value[4] < full_low || value[4] > full_high)
      fail($sformatf("%s: STATUS bit 4 is %0d with STALLS %s", where, value[4],
                     low == high ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high)));
  endtask

  // Compare every counter with the traffic sent, at a quiet time
  task automatic check_counters(string where);
    bit [31:0] value;
    bit [31:0] stalls;
    read_core(AddrQueries, value);
    if (value != 32'(expect_queries)) fail($sformatf("%s: QUERIES %0d, expected %0d", where, value, expect_queries));
    read_core(AddrPostings, value);
    if (value != 32'(expect_postings)) fail($sformatf("%s: POSTINGS %0d, expected %0d", where, value, expect_postings));
    read_core(AddrDropBeats, value);
    if (value < 32'(drop_outside + expect_drop_min) || value > 32'(drop_outside + expect_drop_max))
      fail($sformatf("%s: DROP_BEATS %0d, expected %0d to %0d", where, value, drop_outside + expect_drop_min,
                     drop_outside + expect_drop_max));
    read_core(AddrDropIds, value);
    if (value != 0) fail($sformatf("%s: DROP_IDS %0d, expected 0", where, value));
    read_core(AddrOverflows, value);
    if (value != 32'(expect_overflows)) fail($sformatf("%s: OVERFLOWS %0d, expected %0d", where, value, expect_overflows));
    read_core(AddrRebuilds, value);
    if (value != 32'(expect_rebuilds)) fail($sformatf("%s: REBUILDS %0d, expected %0d", where, value, expect_rebuilds));
    read_stalls(where, stalls);
    note($sformatf("%s: counters match (%0d queries, %0d postings, %0d to %0d dropped beats, %0d overflows, %0d rebuilds, %0d stalls)",
                   where, expect_queries, expect_postings, drop_outside + expect_drop_min,
                   drop_outside + expect_drop_max, expect_overflows, expect_rebuilds, stalls));
  endtask

  // Expected counters after a clear at a quiet time
  function automatic void counters_cleared();
    drop_outside = 0;
    expect_queries = 0;
    expect_postings = 0;
    expect_drop_min = 0;
    expect_drop_max = 0;
    expect_overflows = 0;
    expect_rebuilds = 0;
  endfunction

  // STATUS at a quiet time: idle, with the last tag
  task automatic check_status_idle(string where);
    bit [31:0] value;
    bit slverr;
    read_status(where, value, slverr);
    if (slverr) fail($sformatf("read of 0x%03h kept ending with pslverr", AddrStatus));
    else if ((value & ~32'h10) != {16'h0, 8'(last_tag), 8'h0})
      fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h apart from bit 4", where, value, {16'h0, 8'(last_tag), 8'h0}));
  endtask

  // Every register at its reset value
  task automatic check_reset_values(string where);
    bit [31:0] value;
    bit slverr;
    read_expect(AddrId, IdValue);
    read_expect(AddrBridge, {30'h0, last_core_error, 1'b0}, 0, "BRIDGE ");
    read_core(AddrControl, value);
    if (value != 0) fail($sformatf("%s: CONTROL 0x%08h after reset", where, value));
    read_core(AddrShift, value);
    if (value != 0) fail($sformatf("%s: SHIFT 0x%08h after reset", where, value));
    read_status(where, value, slverr);
    if (slverr) fail($sformatf("read of 0x%03h kept ending with pslverr", AddrStatus));
    else if ((value & ~32'h10) != 0) fail($sformatf("%s: STATUS 0x%08h after reset", where, value));
    for (bit [11:0] addr = AddrQueries; addr <= AddrRebuilds; addr += 4) begin
      read_core(addr, value);
      if (value != 0) fail($sformatf("%s: counter 0x%03h reads %0d after reset", where, addr, value));
    end
    read_core(AddrBanks, value);
    if (value != 8) fail($sformatf("%s: BANKS %0d", where, value));
    read_stalls(where, value);
  endtask

  // Poll a STATUS bit until it shows the wanted value
  task automatic poll_status(input int index, input bit wanted, input int limit, output bit seen);
    bit [31:0] value;
    bit slverr;
    seen = 0;
    for (int i = 0; i < limit && !seen; i++) begin
      apb_read(AddrStatus, value, slverr);
      if (!slverr && value[index] == wanted) seen = 1;
    end
  endtask

  // Core reset of a given length, driven at a clk edge
  task automatic core_reset(int length, bit flush = 1);
    if (flush) post_flush();
    core_hold = length;
    do @(posedge clk); while (!core_in_reset);
  endtask

  task automatic start_up();
    wait_core_up(1000);
    while (!apb_armed) @(posedge apb_clk);
    wait_apb_cycles(2);
  endtask

  // Queue a small query right behind another, to see when its first header is taken
  function automatic void successor_query();
    posting(9, doc_id(2, 3, 4), 0, 0, 0, 4'b0001, 0, 40);
    first_header(2, 0, 32767);
    posting(7, doc_id(1, 1, 1), doc_id(6, 2, 2), 0, 0, 4'b0011, 1);
  endfunction

  // Random list helpers
  function automatic void shuffle(inout int values[$]);
    for (int i = values.size() - 1; i > 0; i--) begin
      int j = rng.below(i + 1);
      int swap = values[i];
      values[i] = values[j];
      values[j] = swap;
    end
  endfunction

  // Balanced spread: every group of eight postings covers each bank once
  function automatic void balanced_ids(output int ids[$], input int count, input bit permutation);
    int rows[8][$];
    ids.delete();
    for (int b = 0; b < 8; b++) begin
      rows[b].delete();
      for (int r = 0; r < 2048; r++) rows[b].push_back(r);
      if (permutation) shuffle(rows[b]);
    end
    for (int g = 0; g < count / 8; g++) begin
      int banks[$];
      for (int b = 0; b < 8; b++) banks.push_back(b);
      shuffle(banks);
      foreach (banks[i]) begin
        int row = permutation ? rows[banks[i]][g % 2048] : rng.below(2048);
        ids.push_back(banks[i] + 8 * row);
      end
    end
  endfunction

  function automatic void uniform_ids(output int ids[$], input int count);
    ids.delete();
    for (int i = 0; i < count; i++) ids.push_back(rng.below(Docs));
  endfunction

  // Queue a query whose segments fall from impact 255 to 1 and grow in size
  function automatic void segmented_query(input int ids[$], input int k, input int segments);
    int sizes[$];
    int impacts[$];
    int weight_sum = 0;
    int assigned = 0;
    int next = 0;
    for (int s = 0; s < segments; s++) begin
      impacts.push_back(255 - (254 * s) / (segments - 1));
      weight_sum += (256 - impacts[s]) * (256 - impacts[s]);
    end
    for (int s = 0; s < segments; s++) begin
      int size = ((ids.size() * (256 - impacts[s]) * (256 - impacts[s])) / weight_sum) / 8 * 8;
      if (size < 8) size = 8;
      sizes.push_back(size);
      assigned += size;
    end
    sizes[segments - 1] += ids.size() - assigned;
    first_header(k, 0, 32767);
    for (int s = 0; s < segments; s++) begin
      int part[$];
      if (s != 0) segment_header(32767);
      for (int i = 0; i < sizes[s]; i++) part.push_back(ids[next + i]);
      next += sizes[s];
      posting_list(impacts[s], part, s == segments - 1);
    end
  endfunction

  // Postings per kilocycle over the posting beats of one query, from the 64th
  function automatic longint query_rate(saat_query q);
    longint postings = 0;
    longint offers_before = -1;
    longint offers_last = 0;
    int number = 0;
    foreach (q.beats[i]) begin
      if (q.beats[i].header) continue;
      number++;
      if (number == 63) offers_before = q.beats[i].offers;
      if (number >= 64) begin
        postings += lane_count(q.beats[i].keep);
        offers_last = q.beats[i].offers;
      end
    end
    if (offers_before < 0 || offers_last <= offers_before) return 0;
    return (1000 * postings) / (offers_last - offers_before);
  endfunction

  // ---------------------------------------------------------------------------
  // Random traffic

  function automatic int random_bound(int impact);
    case (rng.below(20))
      0, 1, 2, 3, 4, 5, 6: return 32767;
      7, 8, 9, 10, 11: return rng.range(0, 16);
      12, 13, 14, 15: return impact * rng.range(1, 3);
      16, 17: return rng.range(0, 600);
      default: return rng.range(0, 4000);
    endcase
  endfunction

  function automatic void random_query(int size_class);
    int k;
    int budget;
    int beats;
    int pool[$];
    int segment_end[$];
    int impact;
    int segment;
    int saturate;
    int bank;
    int word;

    // Result size, including out-of-range values
    case (rng.below(20))
      0: k = 0;
      1, 2: k = 1;
      3, 4, 5, 6, 7, 8: k = rng.range(2, 8);
      9, 10, 11, 12: k = rng.range(9, 64);
      13, 14, 15: k = rng.range(1, 128);
      16: k = 128;
      default: k = rng.range(129, 255);
    endcase

    // Documents: one word, one bank, a small set, a large set or the whole range
    saturate = (size_class == 1 && rng.chance(10));
    case (rng.below(6))
      0: begin
        bank = rng.below(8);
        word = rng.below(256);
        for (int l = 0; l < 8; l++) pool.push_back(doc_id(bank, word, l));
      end
      1: begin
        bank = rng.below(8);
        for (int i = 0; i < 32; i++) pool.push_back(doc_id(bank, rng.below(256), rng.below(8)));
      end
      2: for (int i = rng.range(4, 64); i > 0; i--) pool.push_back(rng.below(Docs));
      3: for (int i = rng.range(100, 600); i > 0; i--) pool.push_back(rng.below(Docs));
      default: ;
    endcase
    if (saturate) begin
      pool.delete();
      pool.push_back(rng.below(Docs));
      pool.push_back(rng.below(Docs));
    end

    // Size, budget and segments
    case (size_class)
      0: beats = rng.range(1, 24);
      1: beats = saturate ? rng.range(70, 90) : rng.range(25, 120);
      default: beats = rng.range(120, 300);
    endcase
    budget = rng.chance(35) ? rng.range(1, beats * 4 + 4) : 0;
    for (int s = rng.range(1, 5); s > 1; s--) segment_end.push_back(rng.range(1, beats - 1));
    segment_end.sort();
    impact = saturate ? 255 : rng.range(0, 255);

    // Empty query
    if (rng.chance(4)) begin
      first_header(k, budget, random_bound(impact), 1, rng.chance(50) ? 0 : rng.range(1, 4));
      return;
    end

    first_header(k, budget, random_bound(impact), 0, rng.chance(70) ? 0 : rng.range(1, 3));
    segment = 0;
    for (int b = 0; b < beats; b++) begin
      int ids[4];
      bit [3:0] keep;
      int gap;
      bit exact = 0;

      // Segment header, sometimes followed by a long gap
      while (segment < segment_end.size() && segment_end[segment] == b) begin
        segment++;
        if (!saturate) impact = impact - rng.range(0, 60);
        if (impact < 0) impact = 0;
        segment_header(random_bound(impact), rng.chance(80) ? 0 : rng.range(1, 3), rng.chance(10));
        exact = rng.chance(40);
      end

      for (int l = 0; l < 4; l++) ids[l] = (pool.size() != 0) ? pool[rng.below(pool.size())] : rng.below(Docs);
      if (rng.chance(15)) ids[rng.below(4)] = ids[rng.below(4)];
      keep = (rng.chance(70) || saturate) ? 4'b1111 : 4'(rng.below(16));
      case (rng.below(20))
        0, 1, 2, 3: gap = rng.range(1, 3);
        4: gap = rng.range(4, 12);
        default: gap = 0;
      endcase
      if (exact) gap = rng.range(24, 40);
      posting(impact, ids[0], ids[1], ids[2], ids[3], keep, b == beats - 1, gap);
    end
  endfunction

  // Beats outside any query
  function automatic void stray_beats();
    for (int i = rng.range(1, 3); i > 0; i--) begin
      case (rng.below(4))
        0: segment_header(rng.below(32768), rng.range(0, 3), 0, rng.chance(30));
        default: posting(rng.below(256), rng.below(Docs), rng.below(Docs), rng.below(Docs), rng.below(Docs),
                         4'(rng.below(16)), rng.chance(30), rng.range(0, 3));
      endcase
    end
  endfunction

  // APB traffic beside the postings
  task automatic apb_background();
    bit [31:0] value;
    bit slverr;
    int low;
    longint low_postings;
    background_done = 0;
    while (!background_stop) begin
      repeat (rng_apb.range(2, 30)) @(posedge apb_clk);
      if (background_stop) break;
      case (rng_apb.below(11))
        0: read_expect(AddrId, IdValue);
        1: begin
          apb_read(AddrBanks, value, slverr);
          if (slverr || value != 8) fail($sformatf("BANKS reads %0d pslverr %0d", value, slverr));
        end
        2: begin
          read_status("background", value, slverr, 1);
          if (slverr || value[31:16] != 0 || value[7:5] != 0)
            fail($sformatf("STATUS reads 0x%08h pslverr %0d", value, slverr));
        end
        3: begin
          low = trail_index;
          apb_read(AddrQueries, value, slverr);
          if (slverr || value < 32'(low) || value > 32'(queries.size()))
            fail($sformatf("QUERIES reads %0d pslverr %0d, expected %0d to %0d", value, slverr, low, queries.size()));
        end
        4: begin
          low_postings = trailed_postings;
          apb_read(AddrPostings, value, slverr);
          if (slverr || value < 32'(low_postings) || value > 32'(taken_lanes))
            fail($sformatf("POSTINGS reads %0d pslverr %0d, expected %0d to %0d", value, slverr, low_postings,
                           taken_lanes));
        end
        5: begin
          bit [11:0] addr = 12'h200 + 12'(4 * rng_apb.below(256));
          read_expect(addr, 32'h0, 1, "unmapped ");
        end
        6: begin
          apb_read(AddrShift, value, slverr);
          if (slverr) fail("SHIFT read ended with pslverr");
        end
        7: begin
          // Change the shift while a query is open; it applies from the next query
          if (stream_open) write_expect(AddrShift, rng_apb.below(16));
        end
        8: write_expect(AddrId, 32'hFFFF_FFFF);
        9: read_stalls("background", value);
        default: read_expect(AddrDropIds, 32'h0);
      endcase
    end
    background_done = 1;
  endtask

  task automatic stop_background();
    background_stop = 1;
    while (!background_done) @(posedge apb_clk);
    background_stop = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    int ids[$];
    saat_query first_query;
    saat_query last_query;
    longint postings = 0;
    longint rate;
    int first_index;

    start_up();
    ring_mode = 1;
    ring_rate = 50;
    ready_mode = ReadyHigh;
    set_shift(3);

    // One query over a balanced spread, each document once
    note("workload: 16384 postings, balanced spread, k 128");
    balanced_ids(ids, 16384, 1);
    segmented_query(ids, 128, 16);
    wait_quiet(60000);
    rate = query_rate(queries[queries.size() - 1]);
    $display("FIGURE postings_per_kcycle %0d", rate);

    // One query over independent uniform IDs
    note("workload: 16384 postings, uniform IDs, k 16");
    uniform_ids(ids, 16384);
    segmented_query(ids, 16, 16);
    wait_quiet(60000);
    rate = query_rate(queries[queries.size() - 1]);
    $display("FIGURE postings_per_kcycle_random %0d", rate);

    // Back-to-back queries of 4096 postings with k 128
    note("workload: 8 back-to-back queries of 4096 postings, k 128");
    first_index = queries.size();
    for (int i = 0; i < 8; i++) begin
      balanced_ids(ids, 4096, 0);
      segmented_query(ids, 128, 8);
    end
    wait_quiet(60000);
    first_query = queries[first_index];
    last_query = queries[queries.size() - 1];
    for (int i = first_index; i < queries.size(); i++)
      foreach (queries[i].beats[j])
        if (!queries[i].beats[j].header) postings += lane_count(queries[i].beats[j].keep);
    rate = (1000 * postings) / (last_query.beats[last_query.beats.size() - 1].cycle - first_query.beats[0].offer_cycle + 1);
    $display("FIGURE postings_per_kcycle_queries %0d", rate);

    check_counters("workload");
    check_status_idle("workload");
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_random();
    int count = 150;
    int large_queries = 0;

    start_up();
    ring_mode = 1;
    ring_rate = 30;
    fork
      apb_background();
    join_none
    note($sformatf("random: %0d queries", count));
    for (int n = 0; n < count; n++) begin
      int size_class;

      // Result port pattern for this stretch
      if (rng.chance(20)) begin
        case (rng.below(4))
          0: ready_mode = ReadyHigh;
          1: begin ready_mode = ReadyRandom; ready_percent = rng.range(10, 90); end
          2: begin ready_mode = ReadyRandom; ready_percent = rng.range(60, 100); end
          default: begin
            ready_mode = ReadyLow;
            ready_low_left = rng.range(50, 800);
          end
        endcase
      end

      // Shift between queries
      if (rng.chance(30)) set_shift(rng.below(16));

      if (rng.chance(10)) stray_beats();
      size_class = rng.chance(70) ? 0 : 1;
      if (large_queries < 2 && rng.chance(4)) begin
        size_class = 2;
        large_queries++;
      end
      random_query(size_class);

      // Keep the driver queue short
      while (post_items.size() > 150) @(posedge clk);
    end
    if (rng.chance(50)) stray_beats();
    ready_mode = ReadyHigh;
    wait_quiet(60000);
    stop_background();
    check_counters("random");
    check_status_idle("random");
  endtask

  // Review findings R1 to R8 and the later cases
  task automatic test_review();
    int ids[$];
    int a;
    int b;
    int c;
    saat_query q;
    bit [31:0] value;
    bit slverr;

    start_up();
    ring_mode = 1;
    ring_rate = 50;

    // R1: the check must see the recomputed t
    note("R1: k 2, shift 2, bound 3 after A 200, B 200, C 199; C's last posting must be scored");
    set_shift(2);
    a = doc_id(1, 10, 2);
    b = doc_id(4, 77, 5);
    c = doc_id(6, 200, 0);
    first_header(2, 0, 32767, 0, 0);
    posting(120, a, b, c, 0, 4'b0111);
    segment_header(32767);
    posting(80, a, b, 0, 0, 4'b0011);
    segment_header(32767);
    posting(79, c, 0, 0, 0, 4'b0001);
    segment_header(3, 40);
    posting(2, c, 0, 0, 0, 4'b0001, 1, 40);
    wait_quiet();
    q = queries[queries.size() - 1];
    if (q.reason != 0 || q.postings != 7 || q.final_t != 50)
      fail($sformatf("R1: reason %0d postings %0d final_t %0d, expected 0, 7, 50", q.reason, q.postings, q.final_t));

    note("R1: the same with bound 0, which ends the query before C's last posting");
    first_header(2, 0, 32767, 0, 0);
    posting(120, a, b, c, 0, 4'b0111);
    segment_header(32767);
    posting(80, a, b, 0, 0, 4'b0011);
    segment_header(32767);
    posting(79, c, 0, 0, 0, 4'b0001);
    segment_header(0, 40);
    posting(2, c, 0, 0, 0, 4'b0001, 1, 40);
    wait_quiet();
    q = queries[queries.size() - 1];
    if (q.reason != 2 || q.postings != 6 || q.final_t != 50)
      fail($sformatf("R1: reason %0d postings %0d final_t %0d, expected 2, 6, 50", q.reason, q.postings, q.final_t));

    // R2: a posting taken while the check is pending lifts A above the latched t
    note("R2: k 1, shift 2, A and B at 44, bound 3, then A +20 while the check is pending");
    for (int delay = 0; delay < 8; delay++) begin
      first_header(1, 0, 32767);
      posting(44, a, b, 0, 0, 4'b0011);
      segment_header(3, 20);
      posting(20, a, 0, 0, 0, 4'b0001, 0, delay);
      posting(20, c, a, 0, 0, 4'b0011, 1, 0);
    end
    wait_quiet();

    // R3: the shift changes while the previous query drains
    note("R3: back-to-back queries, shift 3 then 4, the first drain held by result_ready");
    set_shift(3);
    ready_mode = ReadyLow;
    first_header(2, 0, 32767);
    posting(200, doc_id(0, 3, 3), 0, 0, 0, 4'b0001);
    posting(160, doc_id(1, 50, 1), doc_id(3, 51, 2), 0, 0, 4'b0011);
    posting(5, doc_id(3, 51, 2), doc_id(4, 4, 4), 0, 0, 4'b0011, 1);
    wait_post_idle();
    wait_cycles(30);
    set_shift(4);
    first_header(2, 0, 32767);
    posting(200, doc_id(0, 3, 3), doc_id(6, 9, 1), 0, 0, 4'b0011);
    posting(100, doc_id(1, 50, 1), doc_id(6, 9, 1), doc_id(2, 2, 2), 0, 4'b0111, 1);
    wait_post_idle();
    wait_cycles(200);
    ready_mode = ReadyHigh;
    wait_quiet();
    if (queries[queries.size() - 2].shift != 3 || queries[queries.size() - 1].shift != 4)
      fail("R3: the queries did not run with shifts 3 and 4");

    // R4: ties at t fill the list, then the best document arrives late
    note("R4: k 128, shift 2, 600 documents at 200, then 150 more for a dropped one");
    set_shift(2);
    ids.delete();
    for (int i = 0; i < 600; i++) ids.push_back(i * 27 % Docs);
    first_header(128, 0, 32767);
    posting_list(200, ids);
    segment_header(32767, 30);
    posting(150, ids[599], 0, 0, 0, 4'b0001, 1, 30);
    successor_query();
    wait_quiet();
    q = queries[queries.size() - 2];
    if (!q.overflow || !q.rebuilt || q.lost != 50)
      fail($sformatf("R4: rebuilt %0d overflow %0d lost %0d, expected 1, 1, 50", q.rebuilt, q.overflow, q.lost));
    begin
      bit found = 0;
      foreach (q.candidates[i])
        if (q.candidates[i][13:0] == 14'(ids[599]) && q.candidates[i][30:16] == 350) found = 1;
      if (!found) fail("R4: the best document (score 350) was not sent");
    end

    // R5: a full list over many buckets must drain within the stated bound
    note("R5: a full list of 512 entries over many buckets, then a query of 2048 postings");
    set_shift(0);
    ids.delete();
    for (int i = 0; i < 128; i++) ids.push_back(doc_id(i % 8, 100 + i / 8, i % 8));
    first_header(128, 0, 32767);
    posting_list(1, ids);
    for (int round = 0; round < 3; round++) begin
      int more[$];
      for (int i = 1; i < 128; i++) more.push_back(ids[i]);
      if (round == 0) for (int i = 1; i < 4; i++) more.push_back(ids[i]);
      segment_header(32767);
      for (int i = 0; i < more.size(); i += 4) begin
        int lane_ids[4];
        bit [3:0] keep;
        for (int l = 0; l < 4; l++) begin
          lane_ids[l] = (i + l < more.size()) ? more[i + l] : 0;
          keep[l] = (i + l < more.size());
        end
        posting(rng.range(1, 20), lane_ids[0], lane_ids[1], lane_ids[2], lane_ids[3], keep,
                round == 2 && i + 4 >= more.size());
      end
    end
    wait_quiet();
    q = queries[queries.size() - 1];
    note($sformatf("R5: %0d candidates drained in %0d cycles after the last beat", q.count, last_drain_cycles));
    if (q.count != 512 || q.rebuilt) fail($sformatf("R5: %0d candidates, rebuilt %0d; expected a full list of 512", q.count, q.rebuilt));
    set_shift(3);
    balanced_ids(ids, 2048, 0);
    segmented_query(ids, 128, 8);
    wait_quiet();

    // R6: each reset in mid-traffic, the core reset falling 0.4 ns before an edge
    note("R6: core reset falling 0.4 ns before an edge that takes a beat");
    balanced_ids(ids, 2048, 0);
    segmented_query(ids, 128, 8);
    do @(posedge clk); while (!(post_valid && post_ready && stream_open && current.beats.size() > 40));
    #(period_ns - 0.4);
    core_reset_async = 1'b0;
    core_hold = 63;
    @(posedge clk);
    #(clk_high / 2);
    core_reset_async = 1'b1;
    post_flush();
    while (!core_in_reset) @(posedge clk);
    wait_core_up();
    set_shift(1);
    balanced_ids(ids, 512, 0);
    segmented_query(ids, 20, 4);
    wait_quiet();

    note("R6: APB reset in mid-traffic");
    balanced_ids(ids, 1024, 0);
    segmented_query(ids, 64, 4);
    wait_cycles(50);
    begin
      apb_request r = new();
      r.write = 0;
      r.addr = AddrStatus;
      apb_queue.push_back(r);
      while (!r.started) @(posedge apb_clk);
      apb_hold = 4;
      while (!r.done) @(posedge apb_clk);
      while (!apb_armed || apb_cycle <= apb_reset_end_cycle) @(posedge apb_clk);
      read_expect(AddrId, IdValue);
      read_core(AddrShift, value);
    end
    wait_quiet();

    note("R6: ring reset in mid-traffic");
    ring_rate = 100;
    repeat (20) @(posedge ring_clk);
    ring_hold = 4;
    repeat (20) @(posedge ring_clk);
    ring_rate = 50;

    // R7 and case 2-4: core reset of 64 cycles started in each phase of a core write
    note("R7 and case 2-4: core reset of 64 cycles started at each point of a SHIFT write (request, acknowledge, release)");
    for (int offset = 0; offset < 60; offset += 2) core_reset_during_write(offset, 64, 4'(offset % 15 + 1));

    // R8: reset after the first posting of tag 1, then the same posting again
    note("R8: core reset after the first posting of tag 1, then the same query again");
    for (int bank = 0; bank < 8; bank++) begin
      int delay = 1 + 2 * (bank % 6);
      int doc = doc_id(bank, 10 + bank, 2);
      core_reset(64);
      wait_core_up();
      first_header(4, 0, 32767);
      posting(50, doc, doc + 8, 0, 0, 4'b0011);
      wait_post_idle();
      wait_cycles(delay);
      core_reset(64);
      wait_core_up();
      first_header(4, 0, 32767);
      posting(50, doc, doc + 8, 0, 0, 4'b0011, 1);
      wait_quiet();
      q = queries[queries.size() - 1];
      if (q.tag != 1) fail($sformatf("R8: rerun query has tag %0d", q.tag));
    end

    // Case 2-1: the reserve fills, the last raise is lost, the rebuild restores it
    note("case 2-1: k 128, shift 4, 512 documents at 100, 128 of them raised to 190 and 270");
    set_shift(4);
    ids.delete();
    for (int i = 0; i < 512; i++) ids.push_back(1000 + i * 29);
    first_header(128, 0, 32767);
    posting_list(100, ids);
    begin
      int raised[$];
      for (int i = 0; i < 128; i++) raised.push_back(ids[4 * i + 1]);
      segment_header(32767);
      posting_list(90, raised);
      segment_header(32767);
      posting_list(80, raised, 1);
    end
    successor_query();
    wait_quiet();
    q = queries[queries.size() - 2];
    if (!q.rebuilt || q.overflow || q.count != 128 || q.final_t != 16)
      fail($sformatf("case 2-1: rebuilt %0d overflow %0d count %0d final_t %0d, expected 1, 0, 128, 16",
                     q.rebuilt, q.overflow, q.count, q.final_t));

    // Case 2-2: ties refused at bucket t, later raises refused as ties
    note("case 2-2: k 10, shift 6, 400 documents at 70, ten raised to 90");
    set_shift(6);
    ids.delete();
    for (int i = 0; i < 400; i++) ids.push_back(5 + i * 37);
    first_header(10, 0, 32767);
    posting_list(70, ids);
    begin
      int raised[$];
      for (int i = 0; i < 10; i++) raised.push_back(ids[390 + i]);
      segment_header(32767);
      posting_list(20, raised, 1);
    end
    successor_query();
    wait_quiet();
    q = queries[queries.size() - 2];
    if (!q.rebuilt || q.overflow || q.count != 400 || q.final_t != 1)
      fail($sformatf("case 2-2: rebuilt %0d overflow %0d count %0d final_t %0d, expected 1, 0, 400, 1",
                     q.rebuilt, q.overflow, q.count, q.final_t));
    check_counters("review");
  endtask

  // Start a SHIFT write, reset the core a number of cycles after the write started,
  // and check that the register holds its reset value afterwards
  task automatic core_reset_during_write(int offset, int length, bit [3:0] value);
    apb_request r = new();
    bit [31:0] data;
    r.write = 1;
    r.addr = AddrShift;
    r.wdata = {28'h0, value};
    apb_queue.push_back(r);
    while (!r.started) @(posedge clk);
    wait_cycles(offset);
    core_reset(length, 0);
    while (!r.done) @(posedge clk);
    wait_core_up();

    // Read twice, far enough apart for a late write to show
    read_core(AddrShift, data);
    if (data != 0)
      fail($sformatf("core reset %0d cycles into a SHIFT write (pslverr %0d): SHIFT reads %0d afterwards",
                     offset, r.slverr, data));
    wait_apb_cycles(12);
    read_core(AddrShift, data);
    if (data != 0)
      fail($sformatf("core reset %0d cycles into a SHIFT write (pslverr %0d): SHIFT reads %0d later",
                     offset, r.slverr, data));
    if (verbose) note($sformatf("reset %0d cycles into the write: pslverr %0d, SHIFT stays 0", offset, r.slverr));
  endtask

  // Start a SHIFT write and reset the chosen domains at their minimum length a number of
  // APB cycles after apb_psel rises, then check the register
  task automatic resets_during_write(int offset, bit core, bit apb, bit ring);
    apb_request r = new();
    bit [31:0] data;
    int old_value = shift_value;
    int resets_before = core_resets;
    r.write = 1;
    r.addr = AddrShift;
    r.wdata = 32'((old_value + 7) % 16);
    apb_queue.push_back(r);
    while (!r.started) @(posedge apb_clk);
    wait_apb_cycles(offset);
    if (core) core_hold = 64;
    if (apb) apb_hold = 4;
    if (ring) ring_hold = 4;
    while (!r.done) @(posedge apb_clk);
    if (core) begin
      while (core_resets == resets_before) @(posedge clk);
      wait_core_up();
    end
    while (!apb_armed || apb_in_reset || apb_cycle <= apb_reset_end_cycle) @(posedge apb_clk);

    read_core(AddrShift, data);
    if (core && data != 0)
      fail($sformatf("resets %s %0d APB cycles into a SHIFT write: SHIFT %0d, expected 0",
                     pick(apb, "together", "core"), offset, data));
    if (!core && apb && data != old_value && data != r.wdata)
      fail($sformatf("APB reset %0d APB cycles into a SHIFT write of %0d over %0d: SHIFT %0d", offset, r.wdata,
                     old_value, data));
    if (!core && !apb && (r.slverr || r.aborted || data != r.wdata))
      fail($sformatf("ring reset %0d APB cycles into a SHIFT write of %0d: pslverr %0d, SHIFT %0d", offset,
                     r.wdata, r.slverr, data));
    shift_value = int'(data[3:0]);
    shift_unknown = 0;
  endtask

  // Core reset while a drain reads its candidate list: a query whose drain sends many
  // candidates, reset a number of cycles after its first result beat is taken, then a
  // query with candidates whose results must hold no entry of the list read before the reset
  task automatic core_reset_in_drain(int offset, int ready);
    int ids[$];
    longint beats_before;
    longint start;
    ready_mode = ready;
    ready_percent = 50;
    balanced_ids(ids, 512, 0);
    segmented_query(ids, 64, 4);
    wait_post_idle();
    beats_before = result_beats;
    start = cycle;
    while (result_beats == beats_before && cycle - start < 20000) @(posedge clk);
    if (result_beats == beats_before) fail("resets: no result beat within 20000 cycles of the drained query");
    wait_cycles(offset);
    core_hold = 64;
    while (!core_in_reset) @(posedge clk);
    if (verbose) note($sformatf("resets: core reset %0d cycles into a drain, %0d beats of it taken", offset,
                                result_beats - beats_before));
    ready_mode = ReadyHigh;
    wait_core_up();
    balanced_ids(ids, 256, 0);
    segmented_query(ids, 16, 4);
    wait_quiet();
  endtask

  task automatic test_resets();
    int ids[$];
    bit [31:0] value;
    bit slverr;
    longint mark;

    // First reset of every domain at its minimum length, from the power-up state,
    // all together for odd seeds and one domain at a time for even seeds
    wait_cycles(rng.range(10, 60));
    note($sformatf("resets: power-up state shows result_valid %0d result_data 0x%016h ring_out_tag 0x%02h",
                   result_valid, result_data, ring_out_tag));
    if (seed % 2 == 1) begin
      note("resets: all three at their minimum length, from the power-up state");
      core_hold = 64;
      apb_hold = 4;
      ring_hold = 4;
    end else begin
      note("resets: ring, APB and core reset alone at their minimum length, from the power-up state");
      ring_hold = 4;
      repeat (rng.range(8, 20)) @(posedge ring_clk);
      apb_hold = 4;
      wait_apb_cycles(rng.range(8, 12));
      core_hold = 64;
    end
    while (!core_in_reset) @(posedge clk);
    wait_core_up();
    while (!apb_armed) @(posedge apb_clk);
    wait_apb_cycles(1);
    check_reset_values("first reset");
    ring_mode = 1;
    ring_rate = 60;
    set_shift(2);
    balanced_ids(ids, 256, 0);
    segmented_query(ids, 16, 4);
    wait_quiet();

    // Core reset alone in mid-traffic, a query and a SHIFT read offered one cycle before and
    // in the first cycle after it ends
    for (int variant = 0; variant < 2; variant++) begin
      apb_request access = new();
      real end_ns;
      real setup_ns = 0.0;
      note($sformatf("resets: core reset in mid-traffic, next query and SHIFT read offered %s the reset ends",
                     pick(variant == 0, "in the first cycle after", "one cycle before")));
      balanced_ids(ids, 1024, 0);
      segmented_query(ids, 64, 4);
      wait_cycles(rng.range(60, 200));

      // The port is sampled low at the 64 edges after this one, so the reset ends at the
      // 66th; a beat queued at edge 65 is first offered at edge 66, one queued at 66 at 67
      mark = cycle;
      core_hold = 64;
      drive_flush = 1;
      gen_open = 0;
      end_ns = $realtime + 66 * period_ns;

      // Queue the read just after the last APB edge before the chosen time, so that the
      // master raises apb_psel at the first APB edge after it
      access.write = 0;
      access.addr = AddrShift;
      fork
        begin
          real at = end_ns - 10.0 * variant;
          while ($realtime + 10.0 < at) @(posedge apb_clk);
          #0.1;
          apb_queue.push_back(access);
          @(posedge apb_clk);
          #0.1;
          if (access.started) setup_ns = $realtime - 0.1;
        end
      join_none

      while (cycle != mark + 66 - variant) @(posedge clk);
      first_header(8, 0, 32767);
      posting(90, 11, 12, 13, 14);
      posting(40, 11, 15, 16, 17, 4'b1111, 1);
      while (!access.done) @(posedge apb_clk);
      if (!access.slverr && access.rdata != 0)
        fail($sformatf("SHIFT read at the end of the core reset: data 0x%08h", access.rdata));
      note($sformatf("resets: apb_psel raised %0.3f ns from the end of the core reset, pslverr %0d, data %0d",
                     setup_ns - end_ns, access.slverr, access.rdata));
      if (setup_ns - end_ns < -10.0 * variant || setup_ns - end_ns >= 10.0 * (1 - variant))
        fail("resets: SHIFT read not placed in the intended APB cycle");

      // Read STALLS while the sweep refuses the first header
      read_stalls("first core access without error after the core reset", value);
      note($sformatf("resets: STALLS %0d in the first core access without error after the core reset", value));
      wait_quiet();
      read_core(AddrShift, value);
      if (value != 0) fail($sformatf("SHIFT %0d after the core reset", value));
      shift_value = 0;
      check_counters("after core reset");
    end

    // APB reset alone, during core traffic and APB transfers
    for (int variant = 0; variant < 2; variant++) begin
      apb_request r;
      note($sformatf("resets: APB reset in mid-transfer, next access with its setup phase %s",
                     pick(variant == 0, "in the first cycle after the reset", "in the last cycle of the reset")));
      balanced_ids(ids, 1024, 0);
      segmented_query(ids, 64, 4);
      wait_cycles(100);
      r = new();
      r.write = 1;
      r.addr = AddrShift;
      r.wdata = shift_value;
      apb_queue.push_back(r);
      while (!r.started) @(posedge apb_clk);
      wait_apb_cycles(rng.range(0, 2));

      // The port is sampled low at the next 4 edges and the reset ends at the 6th; an access
      // queued at edge 5 has its setup phase at edge 6, one queued at 6 at edge 7
      mark = apb_cycle;
      apb_hold = 4;
      while (apb_cycle != mark + 6 - variant) @(posedge apb_clk);
      r = new();
      r.write = 0;
      r.addr = AddrId;
      r.keep_in_reset = 1;
      apb_queue.push_back(r);
      while (!r.done) @(posedge apb_clk);
      if (r.aborted || r.slverr || r.rdata != IdValue)
        fail($sformatf("ID access started at the end of the APB reset: data 0x%08h pslverr %0d", r.rdata, r.slverr));
      read_core(AddrShift, value);
      wait_quiet();
    end

    // APB reset during a core write that changes the value
    note("resets: APB reset in each APB cycle of a SHIFT write, the write done or not done");
    for (int offset = 0; offset < 10; offset++) begin
      apb_request r = new();
      int old_value = shift_value;
      r.write = 1;
      r.addr = AddrShift;
      r.wdata = 32'((old_value + 5) % 16);
      apb_queue.push_back(r);
      while (!r.started) @(posedge apb_clk);
      wait_apb_cycles(offset);
      apb_hold = 4;
      while (!r.done) @(posedge apb_clk);
      while (!apb_armed || apb_in_reset || apb_cycle <= apb_reset_end_cycle) @(posedge apb_clk);
      read_core(AddrShift, value);
      if (value != old_value && value != r.wdata)
        fail($sformatf("SHIFT %0d after an APB reset during a write of %0d over %0d", value, r.wdata, old_value));
      else note($sformatf("APB reset %0d cycles into the write: SHIFT %0d (old %0d, written %0d)", offset, value,
                          old_value, r.wdata));
    end

    // Ring reset alone at full rate
    note("resets: ring reset at its minimum length during full-rate ring traffic");
    ring_rate = 100;
    for (int i = 0; i < 6; i++) begin
      repeat (rng.range(10, 40)) @(posedge ring_clk);
      ring_hold = 4;
    end
    repeat (20) @(posedge ring_clk);
    ring_rate = 60;

    // All three together in mid-traffic
    note("resets: all three at their minimum length in mid-traffic");
    balanced_ids(ids, 1024, 0);
    segmented_query(ids, 64, 4);
    fork
      apb_background();
    join_none
    wait_cycles(rng.range(100, 300));
    post_flush();
    core_hold = 64;
    apb_hold = 4;
    ring_hold = 4;
    while (!core_in_reset) @(posedge clk);
    stop_background();
    wait_core_up();
    check_reset_values("reset together");
    shift_value = 0;
    set_shift(5);
    balanced_ids(ids, 256, 0);
    segmented_query(ids, 16, 4);
    wait_quiet();

    // Core reset in each of the first cycles of a drain, with result_ready high and at random
    note("resets: core reset of 64 cycles in each of the first 32 cycles of a drain");
    for (int offset = 0; offset < 32; offset++) core_reset_in_drain(offset, (offset % 2 == 0) ? ReadyHigh : ReadyRandom);
    check_counters("after the drain resets");

    // Core reset started in each cycle of a core register write
    note("resets: core reset of 64 cycles started in each cycle of a SHIFT write, release included");
    for (int offset = 0; offset < 100; offset++) begin
      verbose = 0;
      core_reset_during_write(offset, 64, 4'(offset % 15 + 1));
    end
    verbose = 1;
    wait_core_up();
    check_reset_values("after the write sweep");

    // Length of a bridge transfer: the second of two writes also waits for the release of the first
    begin
      apb_request first = new();
      apb_request second = new();
      first.write = 1;
      first.addr = AddrShift;
      first.wdata = 3;
      second.write = 1;
      second.addr = AddrShift;
      second.wdata = 6;
      apb_queue.push_back(first);
      apb_queue.push_back(second);
      while (!second.done) @(posedge apb_clk);
      note($sformatf("resets: a SHIFT write takes %0d APB cycles, and one right behind it %0d",
                     first.end_cycle - first.start_cycle, second.end_cycle - second.start_cycle));
    end

    // All three resets together, then the ring reset alone, in each APB cycle of a SHIFT write
    note("resets: all three at their minimum length in each APB cycle of a SHIFT write");
    ring_rate = 100;
    for (int offset = 0; offset < 10; offset++) resets_during_write(offset, 1, 1, 1);
    note("resets: ring reset alone in each APB cycle of a SHIFT write");
    for (int offset = 0; offset < 10; offset++) resets_during_write(offset, 0, 0, 1);
    ring_rate = 60;

    // With test_mode high each port resets its domain at the next edge
    note("resets: test_mode high, each reset port acting on its domain directly");
    balanced_ids(ids, 512, 0);
    segmented_query(ids, 32, 4);
    wait_cycles(40);
    test_mode_drive = 1'b1;
    ring_rate = 100;
    post_flush();
    core_hold = 64;
    apb_hold = 4;
    ring_hold = 4;
    while (!core_in_reset) @(posedge clk);
    wait_core_up();
    check_reset_values("test_mode reset");
    set_shift(2);
    balanced_ids(ids, 256, 0);
    segmented_query(ids, 16, 4);
    wait_quiet();
    repeat (10) @(posedge ring_clk);
    test_mode_drive = 1'b0;
    wait_cycles(10);
  endtask

  task automatic test_apb();
    bit [31:0] value;
    bit slverr;
    bit seen;
    int ids[$];
    saat_query q;
    bit [31:0] before_clear;
    bit [31:0] after_clear;
    bit [31:0] later;
    bit        timed;
    bit [11:0] unmapped[$] = '{12'h008, 12'h00C, 12'h010, 12'h0FC, 12'h12C, 12'h130, 12'h134, 12'h138,
                                12'h13C, 12'h1FC, 12'h200, 12'h400, 12'h800, 12'h904, 12'hFFC};

    start_up();
    note("apb: reset values");
    check_reset_values("apb");

    note("apb: SHIFT write and read, reserved bits");
    for (int v = 0; v < 16; v++) begin
      set_shift(v);
      read_expect(AddrShift, v);
    end
    set_shift(32'hFFFF_FFF5);
    read_expect(AddrShift, 5);
    set_shift(32'h0000_00FA);
    read_expect(AddrShift, 10);

    note("apb: address bits 1:0 are ignored");
    read_expect(12'h001, IdValue);
    read_expect(12'h002, IdValue);
    read_expect(12'h003, IdValue);
    write_expect(12'h106, 9);
    shift_value = 9;
    read_expect(12'h104, 9);
    read_expect(12'h107, 9);
    read_expect(12'h126, 8);
    read_stalls("apb, address bits 1:0 of STALLS", value, 12'h12B);

    note("apb: writes to read-only registers are ignored");
    write_expect(AddrId, 32'hFFFF_FFFF);
    write_expect(AddrBridge, 32'hFFFF_FFFF);
    write_expect(AddrStatus, 32'hFFFF_FFFF);
    for (bit [11:0] addr = AddrQueries; addr <= AddrRebuilds; addr += 4) write_expect(addr, 32'hFFFF_FFFF);
    write_expect(AddrBanks, 32'h0000_0003);
    write_expect(AddrStalls, 32'hFFFF_FFFF);
    read_expect(AddrId, IdValue);
    read_expect(AddrBridge, 0);
    read_status("apb after writes to read-only registers", value, slverr, 1);
    if (slverr || (value & ~32'h10) != 0)
      fail($sformatf("apb: STATUS 0x%08h pslverr %0d after writes to read-only registers", value, slverr));
    for (bit [11:0] addr = AddrQueries; addr <= AddrRebuilds; addr += 4) read_expect(addr, 0);
    read_expect(AddrBanks, 8);
    read_stalls("apb after writes to read-only registers", value);

    note("apb: unmapped addresses end with pslverr, read 0 and change nothing");
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 0, 1, "unmapped ");
      write_expect(unmapped[i], 32'h0000_0003, 1);
    end
    read_expect(AddrShift, 9);
    read_expect(AddrId, IdValue);
    read_expect(AddrControl, 0);

    // Traffic for the counters
    note("apb: counters against traffic (stray beats, budget end, empty query, overflow with rebuild)");
    set_shift(2);
    posting(10, 1, 2, 3, 4);
    segment_header(100);
    posting(10, 1, 2, 3, 4, 4'b1111, 1);
    first_header(4, 0, 32767);
    posting(30, 100, 200, 300, 400);
    posting(20, 100, 201, 301, 401, 4'b0111, 1);
    first_header(2, 6, 32767);
    posting(30, 10, 20, 30, 40);
    posting(30, 50, 60, 70, 80);
    posting(30, 90, 91, 92, 93);
    segment_header(5);
    posting(10, 10, 20, 30, 40, 4'b1111, 1);
    first_header(3, 0, 0, 1);
    ids.delete();
    for (int i = 0; i < 600; i++) ids.push_back(i * 27 % Docs);
    first_header(128, 0, 32767);
    posting_list(200, ids, 1);
    posting(10, 1, 2, 3, 4, 4'b0011, 0, 5);
    while (queries.size() < 4 || !queries[3].closed) @(posedge clk);
    poll_status(2, 1, 400, seen);
    if (!seen) fail("STATUS rebuild bit never seen during a rebuild");
    wait_quiet();
    check_counters("apb");
    check_status_idle("apb");

    note("apb: CONTROL clears the counters and reads 0");
    write_expect(AddrControl, 0);
    check_counters("apb after CONTROL write of 0");
    write_expect(AddrControl, 32'hFFFF_FFFF);
    read_expect(AddrControl, 0);
    counters_cleared();
    check_counters("apb after clear");

    // Hold the input with a drain held by result_ready and the next query ended behind it,
    // so that only STALLS counts while the clear runs
    note("apb: STALLS with the input held, cleared in mid-count");
    ready_mode = ReadyLow;
    first_header(4, 0, 32767);
    posting(30, 700, 701, 702, 703, 4'b1111, 1);
    first_header(4, 0, 32767);
    posting(30, 710, 711, 712, 713, 4'b1111, 1);
    posting(10, 1, 2, 3, 4);
    while (!(offer_active && !post_ready && post_items.size() == 0 && cycle - offer_start > 100)) @(posedge clk);
    read_stalls("apb before a clear in mid-count", before_clear);
    timed = stall_read_exact;
    write_expect(AddrControl, 1);
    timed &= stall_model.base_low == stall_model.base_high;
    read_stalls("apb after a clear in mid-count", after_clear);
    timed &= stall_read_exact;
    wait_cycles(100);
    read_stalls("apb after a clear in mid-count", later);
    timed &= stall_read_exact;
    note($sformatf("apb: STALLS %0d before the clear, %0d after it, %0d later", before_clear, after_clear, later));
    if (before_clear < 100 || later <= after_clear)
      fail("apb: STALLS did not count while the input was held");

    // A count one edge early or late shows only if these accesses are placed at one clk edge
    if (!timed) fail("apb: a STALLS read or the clear in mid-count was not placed at one clk edge");
    ready_mode = ReadyHigh;
    wait_quiet();
    read_stalls("apb after the held input", later);
    if (!stall_read_exact) fail("apb: STALLS read after the held input not exact");
    write_expect(AddrControl, 1);
    counters_cleared();
    check_counters("apb after a second clear");

    note("apb: STATUS query open and draining");
    first_header(4, 0, 32767);
    posting(30, 500, 501, 502, 503);
    wait_post_idle();
    poll_status(0, 1, 5, seen);
    if (!seen) fail("STATUS query-open bit not seen while a query is open");
    read_core(AddrStatus, value);
    if (value[15:8] != 8'(last_tag)) fail($sformatf("STATUS tag %0d, expected %0d", value[15:8], last_tag));
    ready_mode = ReadyLow;
    posting(30, 504, 505, 506, 507, 4'b1111, 1);
    wait_post_idle();
    wait_cycles(40);
    poll_status(3, 1, 5, seen);
    if (!seen) fail("STATUS draining bit not seen while result_ready is low");
    ready_mode = ReadyHigh;
    wait_quiet();
    check_status_idle("apb after drain");

    note("apb: SHIFT written while a query is open applies to the next query");
    set_shift(2);
    first_header(2, 0, 32767);
    posting(100, 600, 601, 602, 603);
    wait_post_idle();
    set_shift(5);
    posting(50, 600, 604, 0, 0, 4'b0011, 1);
    first_header(2, 0, 32767);
    posting(100, 600, 601, 602, 603, 4'b1111, 1);
    wait_quiet();
    q = queries[queries.size() - 2];
    if (q.shift != 2 || queries[queries.size() - 1].shift != 5)
      fail("apb: SHIFT written during a query was not applied from the next query");

    note("apb: BRIDGE bits and core accesses during a core reset");
    read_stalls("apb before the core reset", value);
    if (value == 0) fail("apb: no stalled cycle before the core reset");
    core_hold = 600;
    while (!core_in_reset) @(posedge clk);
    posting(10, 5, 6, 7, 8);
    seen = 0;
    for (int i = 0; i < 20 && !seen; i++) begin
      apb_read(AddrBridge, value, slverr);
      if (value[0]) seen = 1;
    end
    if (!seen) fail("BRIDGE bit 0 not set during a core reset");
    read_expect(AddrShift, 0, 1, "SHIFT during core reset ");
    write_expect(AddrShift, 7, 1);
    read_expect(AddrBridge, 3, 0, "BRIDGE ");
    while (core_hold > 0) @(posedge clk);
    seen = 0;
    for (int i = 0; i < 20 && !seen; i++) begin
      apb_read(AddrBridge, value, slverr);
      if (!value[0]) seen = 1;
    end
    if (!seen) fail("BRIDGE bit 0 still set after the core reset");
    read_stalls("apb, first core access after the core reset", value);
    note($sformatf("apb: STALLS %0d in the first core access after the core reset", value));
    poll_status(1, 1, 10, seen);
    if (!seen) fail("STATUS sweep bit not seen after a core reset");
    read_core(AddrShift, value);
    if (value != 0) fail($sformatf("SHIFT %0d after a core reset and a failed write", value));
    read_expect(AddrBridge, 0, 0, "BRIDGE ");
    wait_core_up();
    check_status_idle("apb after core reset");
    check_counters("apb after core reset");
  endtask

  task automatic test_endings();
    int ids[$];
    saat_query q;
    saat_query held;
    int best;

    start_up();
    ring_mode = 1;
    ring_rate = 20;
    set_shift(3);

    note("endings: beats before any query are dropped");
    posting(100, 1, 2, 3, 4);
    segment_header(10, 0, 0, 1);
    posting(100, 5, 6, 7, 8, 4'b0101, 1);

    note("endings: budget reached inside a beat, later lanes dropped");
    best = doc_id(3, 3, 3);
    first_header(4, 10, 32767);
    posting(50, 100, 101, 102, 103);
    posting(50, 104, 105, 106, 107);
    posting(50, 108, 109, best, best);
    posting(40, best, best, best, best);
    posting(40, 110, 111, 112, 113, 4'b1111, 1);
    wait_quiet();
    q = queries[queries.size() - 1];
    if (q.reason != 1 || q.postings != 10) fail($sformatf("budget 10: reason %0d postings %0d", q.reason, q.postings));

    note("endings: budget reached in sparse lanes");
    for (int budget = 1; budget <= 7; budget++) begin
      first_header(3, budget, 32767);
      posting(60, 200, 201, 202, 203, 4'b1010);
      posting(60, 204, 205, 206, 207, 4'b0101);
      posting(60, 208, 209, 210, 211, 4'b1001);
      posting(60, 212, 213, 214, 215, 4'b0000);
      posting(60, 216, 217, 218, 219, 4'b0110, 1);
    end
    wait_quiet();

    note("endings: budget equal to the postings of the stream");
    first_header(3, 8, 32767);
    posting(60, 300, 301, 302, 303);
    posting(60, 304, 305, 306, 307, 4'b1111, 1);
    first_header(3, 8, 32767);
    posting(60, 300, 301, 302, 303);
    posting(60, 304, 305, 306, 307, 4'b1111);
    segment_header(10);
    posting(30, 300, 301, 302, 303, 4'b1111, 1);
    wait_quiet();
    note($sformatf("endings: budget equal to the stream ends with reason %0d", queries[queries.size() - 2].reason));

    note("endings: bound end decided in a gap after the header");
    first_header(2, 0, 32767);
    posting(200, 400, 401, 402, 403);
    posting(100, 400, 401, 0, 0, 4'b0011);
    segment_header(5, 0);
    posting(5, 402, 403, 404, 405, 4'b1111, 0, 30);
    posting(5, 402, 403, 404, 405);
    posting(5, 402, 403, 404, 405, 4'b1111, 1);
    wait_quiet();
    q = queries[queries.size() - 1];
    if (q.reason != 2 || q.postings != 6) fail($sformatf("bound end in a gap: reason %0d postings %0d", q.reason, q.postings));

    note("endings: bound end with postings in flight after the header");
    for (int delay = 0; delay < 4; delay++) begin
      first_header(2, 0, 32767);
      posting(200, 400, 401, 402, 403);
      posting(100, 400, 401, 0, 0, 4'b0011);
      segment_header(5, 20);
      for (int i = 0; i < 6; i++) posting(5, 402, 403, 404, 405 + i, 4'b1111, i == 5, i == 0 ? delay : 0);
    end
    wait_quiet();

    note("endings: bound check still pending at post_last, and at the budget");
    first_header(2, 0, 32767);
    posting(200, 400, 401, 402, 403);
    segment_header(5, 20);
    posting(5, 402, 0, 0, 0, 4'b0001, 1);
    first_header(2, 9, 32767);
    posting(200, 400, 401, 402, 403);
    posting(100, 400, 401, 0, 0, 4'b0011);
    segment_header(5, 20);
    posting(5, 402, 403, 404, 405, 4'b1111);
    posting(5, 402, 403, 404, 405, 4'b1111, 1);
    wait_quiet();

    note("endings: segment header with the first bit inside a query");
    first_header(3, 0, 32767);
    posting(80, 700, 701, 702, 703);
    segment_header(32767, 0, 1);
    posting(70, 700, 704, 705, 706, 4'b1111, 1);
    wait_quiet();

    note("endings: empty queries, and k out of range");
    first_header(0, 0, 32767, 1);
    first_header(200, 5, 32767, 1);
    first_header(0, 0, 32767);
    posting(90, 800, 801, 802, 803);
    posting(80, 800, 804, 805, 806, 4'b1111, 1);
    first_header(255, 0, 32767);
    posting(90, 800, 801, 802, 803, 4'b1111, 1);
    wait_quiet();

    note("endings: saturation at 32767, two lanes of one beat on one document");
    set_shift(9);
    first_header(1, 0, 32767);
    for (int i = 0; i < 34; i++) posting(255, 900, 900, 900, 900, 4'b1111, i == 33);
    wait_quiet();
    set_shift(3);

    note("endings: entries lost below the final t, no rebuild");
    set_shift(4);
    ids.delete();
    for (int i = 0; i < 500; i++) ids.push_back(2000 + i * 13);
    first_header(100, 0, 32767);
    posting_list(20, ids);
    ids.delete();
    for (int i = 0; i < 100; i++) ids.push_back(9000 + i * 17);
    segment_header(32767);
    posting_list(200, ids, 1);
    wait_quiet();
    q = queries[queries.size() - 1];
    if (q.rebuilt || q.overflow || q.final_t != 12)
      fail($sformatf("losses below t: rebuilt %0d overflow %0d final_t %0d, expected 0, 0, 12", q.rebuilt, q.overflow,
                     q.final_t));

    note("endings: rebuild without overflow");
    set_shift(6);
    ids.delete();
    for (int i = 0; i < 400; i++) ids.push_back(7 + i * 41);
    first_header(10, 0, 32767);
    posting_list(70, ids, 1);
    successor_query();
    wait_quiet();
    q = queries[queries.size() - 2];
    if (!q.rebuilt || q.overflow || q.lost != 0) fail($sformatf("rebuild: rebuilt %0d overflow %0d lost %0d", q.rebuilt, q.overflow, q.lost));

    note("endings: rebuild with overflow");
    set_shift(2);
    ids.delete();
    for (int i = 0; i < 560; i++) ids.push_back(3 + i * 29);
    first_header(128, 0, 32767);
    posting_list(200, ids);
    segment_header(32767);
    posting(100, ids[559], ids[558], 0, 0, 4'b0011, 1);
    successor_query();
    wait_quiet();
    q = queries[queries.size() - 2];
    if (!q.rebuilt || !q.overflow || q.lost != 50)
      fail($sformatf("overflow: rebuilt %0d overflow %0d lost %0d", q.rebuilt, q.overflow, q.lost));

    note("endings: a query ends while the other list drains with result_ready low");
    set_shift(3);
    ready_mode = ReadyLow;
    first_header(8, 0, 32767);
    for (int i = 0; i < 8; i++) posting(100 - i, 1000 + i, 1100 + i, 1200 + i, 1300 + i, 4'b1111, i == 7);
    wait_post_idle();
    held = queries[queries.size() - 1];
    first_header(8, 0, 32767);
    for (int i = 0; i < 8; i++) posting(100 - i, 2000 + i, 2100 + i, 2200 + i, 2300 + i, 4'b1111, i == 7);
    wait_post_idle();
    q = queries[queries.size() - 1];
    if (!q.closed) fail("the second query was not taken while the first drain was held");
    posting(10, 1, 2, 3, 4, 4'b1111, 0, 30);
    wait_cycles(300);
    if (!drive_busy) fail("a beat was taken after a query ended while the other list was still draining");
    ready_mode = ReadyHigh;
    wait_quiet();
    if (held.trailer_cycle < q.close_cycle) fail("the first drain ended before the second query ended");

    note("endings: every bank under same-word, repeated-document and one-bank beats");
    set_shift(0);
    for (int bank = 0; bank < 8; bank++) begin
      first_header(3, 0, 32767);
      for (int i = 0; i < 6; i++)
        posting(1 + i % 3, doc_id(bank, 20, 4 * (i % 2)), doc_id(bank, 20, 4 * (i % 2) + 1),
                doc_id(bank, 20, 4 * (i % 2) + 2), doc_id(bank, 20, 4 * (i % 2) + 3));
      for (int i = 0; i < 4; i++) posting(2, doc_id(bank, 21, 5), doc_id(bank, 21, 5), doc_id(bank, 21, 5), doc_id(bank, 21, 5));
      for (int i = 0; i < 6; i++)
        posting(1, doc_id(bank, rng.below(256), rng.below(8)), doc_id(bank, rng.below(256), rng.below(8)),
                doc_id(bank, rng.below(256), rng.below(8)), doc_id(bank, rng.below(256), rng.below(8)));
      for (int lanes = 1; lanes <= 3; lanes++)
        for (int i = 0; i < 3; i++) begin
          int ids4[4];
          for (int l = 0; l < 4; l++)
            ids4[l] = (l < lanes) ? doc_id(bank, 22 + i, l) : doc_id((bank + 1 + l) % 8, 30, l);
          posting(3, ids4[0], ids4[1], ids4[2], ids4[3]);
        end
      posting(1, doc_id(bank, 20, 0), 0, 0, 0, 4'b0001, 1);
    end
    wait_quiet();

    note("endings: bucket counts in every bank, k 1 and 2, shift 0");
    verbose = 0;
    for (int bank = 0; bank < 8; bank++) begin
      int moves[14][3] = '{'{1, 2, 1}, '{2, 3, 1}, '{1, 5, 4}, '{3, 6, 5}, '{2, 7, 6}, '{6, 9, 8}, '{4, 12, 10},
                           '{9, 17, 16}, '{15, 30, 24}, '{20, 33, 32}, '{31, 45, 40}, '{40, 58, 50},
                           '{50, 63, 62}, '{0, 63, 63}};
      for (int i = 0; i < 14; i++)
        for (int k = 1; k <= 2; k++) begin
          int first = doc_id(bank, 40 + i, k);
          int second = doc_id(bank, 60 + i, 7 - k);
          first_header(k, 0, 32767);
          if (moves[i][0] != 0) posting(moves[i][0], first, 0, 0, 0, 4'b0001);
          posting(moves[i][1] - moves[i][0], first, second, 0, 0, 4'b0001);
          posting(moves[i][2], second, 0, 0, 0, 4'b0001, 1);
        end
    end
    wait_quiet();
    verbose = 1;
    note($sformatf("endings: %0d queries checked so far", total_checked));

    // A bound end decided while later postings raise t: the decision latches t as
    // the check saw it, and every document in that bucket must still be sent with
    // its final score. Each stream runs at 16 start phases and with 0, 1 or 2 empty
    // beats ahead of the second group of updates, one beat offered every cycle.
    note("endings: bound end while a later posting raises t, 16 start phases, three spacings");
    set_shift(5);
    verbose = 0;
    for (int spacing = 0; spacing < 3; spacing++)
      for (int phase = 0; phase < 16; phase++) begin
        int lead = doc_id(0, 90, 0);
        int fresh[$];
        for (int i = 0; i < 16; i++) fresh.push_back(doc_id(i % 8, 91 + i / 8, 1));
        wait_quiet();
        while (cycle % 16 != phase) @(posedge clk);
        first_header(1, 0, 32767);
        posting(250, lead, 0, 0, 0, 4'b0001);
        segment_header(240);
        posting_list(230, fresh);
        segment_header(10);
        posting(10, lead, 0, 0, 0, 4'b0001);
        for (int i = 0; i < spacing; i++) posting(10, 0, 0, 0, 0, 4'b0000);
        posting_list(10, fresh);
        posting(10, 0, 0, 0, 0, 4'b0000, 1);
      end
    wait_quiet();
    note("endings: bound below the true gain while a later posting raises t, even and odd banks, 16 start phases, three spacings");
    for (int odd = 0; odd < 2; odd++)
      for (int spacing = 0; spacing < 3; spacing++)
        for (int phase = 0; phase < 16; phase++) begin
          int lead[$];
          int fresh[$];
          for (int i = 0; i < 4; i++) lead.push_back(doc_id(2 * i + odd, 92, 2));
          for (int i = 0; i < 16; i++) fresh.push_back(doc_id(i % 8, 93 + i / 8, 3));
          wait_quiet();
          while (cycle % 16 != phase) @(posedge clk);
          first_header(1, 0, 32767);
          posting_list(255, lead);
          segment_header(13);
          posting(226, lead[0], 0, 0, 0, 4'b0001);
          for (int i = 0; i < spacing; i++) posting(10, 0, 0, 0, 0, 4'b0000);
          posting_list(226, fresh);
          posting(10, 0, 0, 0, 0, 4'b0000, 1);
        end
    wait_quiet();
    verbose = 1;
    note($sformatf("endings: %0d queries checked so far", total_checked));
    set_shift(3);

    note("endings: tag wrap after 255 queries, stale words of tag 1 read as zero");
    core_reset(64);
    wait_core_up();
    set_shift(3);
    first_header(4, 0, 32767);
    posting(10, doc_id(2, 40, 0), doc_id(2, 40, 1), doc_id(2, 40, 7), doc_id(5, 1, 1), 4'b1111, 1);
    for (int i = 0; i < 254; i++) first_header(1, 0, 32767, 1);
    first_header(4, 0, 32767);
    posting(10, doc_id(2, 40, 0), doc_id(2, 40, 2), doc_id(5, 1, 1), 0, 4'b0111, 1);
    verbose = 0;
    wait_quiet(60000);
    verbose = 1;
    q = queries[queries.size() - 1];
    if (q.tag != 1 || queries.size() != 256) fail($sformatf("after 255 queries the next tag is %0d", q.tag));
    else note("endings: query 256 has tag 1 and was checked");
    check_counters("endings");
  endtask

  task automatic test_ring();
    start_up();
    note("ring: random valid with ring resets");
    ring_mode = 1;
    for (int burst = 0; burst < 30; burst++) begin
      ring_rate = rng.chance(50) ? 100 : rng.range(10, 90);
      repeat (rng.range(50, 300)) @(posedge ring_clk);
      if (rng.chance(60)) ring_hold = rng.chance(50) ? 4 : rng.range(5, 20);
    end
    ring_rate = 100;
    repeat (100) @(posedge ring_clk);
    note($sformatf("ring: %0d beats checked, %0d dropped by resets", ring_beats, ring_dropped));
    if (ring_beats < 1000) fail("ring: too few beats checked");
    check_counters("ring");
  endtask

  // Outputs that must hold: ring tag and data between beats, post_ready through a rebuild
  task automatic test_holds();
    int ids[$];
    int raised[$];
    int last_scored;
    longint end_cycle;
    longint waited;
    bit [31:0] first_stalls;
    bit [31:0] second_stalls;
    saat_query q;

    start_up();

    // Ring resets between sparse beats, judged by the ring checker
    note("holds: ring resets at their minimum length between sparse beats");
    ring_mode = 1;
    for (int i = 0; i < 12; i++) begin
      ring_rate = rng.range(5, 40);
      repeat (rng.range(20, 60)) @(posedge ring_clk);
      ring_hold = 4;
    end
    repeat (40) @(posedge ring_clk);
    note($sformatf("holds: ring outputs held in %0d idle cycles, %0d beats checked", ring_holds, ring_beats));
    if (ring_holds < 200) fail("holds: too few idle ring cycles checked");
    ring_rate = 30;

    // Budget end that rebuilds the list, as in case 2-1, with dropped beats offered while
    // each pass runs. The first comes about 700 cycles into the first pass and the second
    // about 700 cycles into the second, and each pass reads 4,096 beats.
    note("holds: budget end with a rebuild, dropped beats offered during both passes");
    set_shift(4);
    for (int i = 0; i < 512; i++) ids.push_back(1000 + i * 29);
    for (int i = 0; i < 128; i++) raised.push_back(ids[4 * i + 1]);
    first_header(128, 768, 32767);
    posting_list(100, ids);
    segment_header(32767);
    posting_list(90, raised);
    segment_header(32767);
    posting_list(80, raised);
    posting(50, ids[0], ids[1], ids[2], ids[3], 4'b1111, 0, 700);
    posting(50, ids[4], ids[5], ids[6], ids[7], 4'b1111, 0, 700);
    posting(50, ids[8], ids[9], ids[10], ids[11], 4'b1111, 0, 20);
    posting(50, ids[12], ids[13], ids[14], ids[15], 4'b1111, 1, 20);

    // Read STALLS twice while the first dropped beat waits
    while (!(offer_active && !post_ready && cycle - offer_start > 200 && post_items.size() == 3)) @(posedge clk);
    read_stalls("holds, input stopped by the rebuild", first_stalls);
    wait_cycles(300);
    read_stalls("holds, input stopped by the rebuild", second_stalls);
    note($sformatf("holds: STALLS reads %0d and %0d while a beat waits for the rebuild", first_stalls, second_stalls));
    if (second_stalls < first_stalls + 300)
      fail($sformatf("holds: STALLS rose by %0d over 300 stalled cycles", second_stalls - first_stalls));
    wait_quiet(30000);

    q = queries[queries.size() - 1];
    if (q.reason != 1 || !q.rebuilt || q.overflow || q.count != 128 || q.final_t != 16)
      fail($sformatf("holds: reason %0d rebuilt %0d overflow %0d count %0d final_t %0d, expected 1, 1, 0, 128, 16",
                     q.reason, q.rebuilt, q.overflow, q.count, q.final_t));

    // Check the waits of the beats offered during the passes
    last_scored = q.beats.size() - 5;
    end_cycle = q.beats[last_scored].cycle;
    for (int i = 1; i <= 2; i++) begin
      waited = q.beats[last_scored + i].cycle - q.beats[last_scored + i].offer_cycle;
      note($sformatf("holds: dropped beat %0d offered %0d cycles after the budget end, taken %0d cycles later",
                     i, q.beats[last_scored + i].offer_cycle - end_cycle, waited));
      if (waited < 3000)
        fail($sformatf("holds: beat offered during rebuild pass %0d taken after %0d cycles", i, waited));
    end
    if (q.beats[last_scored + 1].cycle < end_cycle + 4096)
      fail("holds: a dropped beat was taken before the first rebuild pass could end");

    wait_quiet();
    check_counters("holds");
  endtask

  // ---------------------------------------------------------------------------
  // Run selection and watchdog

  initial begin : main
    real limit_ns;
    post_valid = 1'b0;
    post_header = 1'b0;
    post_last = 1'b0;
    post_keep = '0;
    post_data = '0;
    result_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    ring_in_valid = 1'b0;
    ring_in_tag = '0;
    ring_in_data = '0;
    drive_item = '{default: 0};
    ring_seen_tag = '{default: 0};
    ring_seen_data = '{default: 0};
    #0.001;
    case (test_name)
      "workload": limit_ns = 120000;
      "random": limit_ns = 150000;
      "review": limit_ns = 200000;
      "resets": limit_ns = 150000;
      "apb": limit_ns = 100000;
      "endings": limit_ns = 150000;
      "ring": limit_ns = 30000;
      "holds": limit_ns = 40000;
      "hosted": limit_ns = 200000;
      default: limit_ns = 1000;
    endcase
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
        finish_run();
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "review": test_review();
      "resets": test_resets();
      "apb": test_apb();
      "endings": test_endings();
      "ring": test_ring();
      "holds": test_holds();
      "hosted": wait (hosted_done);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    finish_run();
  end

endmodule
