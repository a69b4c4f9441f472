// STALLS saturation testbench

`timescale 1ns/1ps

module saturation_tb;

  import saat_model::*;

  localparam bit [11:0] AddrControl = 12'h100;
  localparam bit [31:0] Top = 32'hFFFF_FFFF;
  localparam int Steps = 8;

  saat_tb bench ();

`ifdef GATE_LEVEL
  `include "stalls_load.svh"
`endif

  bit [31:0] stored_inverted = '0;
  longint    period_ps = 0;
  int        loads = 0;
  int        steps_run = 0;

  function automatic void fail(string text);
    bench.fail(text);
  endfunction

  function automatic void note(string text);
    bench.note(text);
  endfunction

  // Take each counter flop's polarity from its output while the count is 0
  // A flop that stores its bit inverted shows QN low at a count of 0. The outputs must hold
  // still over a few edges, and a four-state simulator must see no X on them.
  task automatic take_polarity();
`ifdef GATE_LEVEL
    logic [31:0] qn_zero;
    logic [31:0] qn;
    @(negedge bench.clk);
    stalls_sample(qn_zero);
    repeat (4) begin
      @(negedge bench.clk);
      stalls_sample(qn);
      if (qn !== qn_zero || bench.post_valid) begin
        fail($sformatf("saturation: counter flop outputs %b then %b with the input idle at a count of 0, polarity unknown",
                       qn_zero, qn));
        return;
      end
    end
    if ($isunknown(qn_zero)) begin
      fail($sformatf("saturation: counter flop outputs %b at a count of 0, polarity unknown", qn_zero));
      return;
    end
    stored_inverted = ~qn_zero;
    note($sformatf("saturation: %0d of the 32 counter flops of %s store their bit inverted (mask 0x%08h)",
                   $countones(stored_inverted), StallsNetlist, stored_inverted));
`else
    note("saturation: RTL run, the count is loaded by a deposit on dut.u_bridge.stalls");
`endif
  endtask

  // Place a count in the register at the next clk edge, and give the model its base
  // Gate-level runs force the D pins during exactly that edge. RTL runs deposit the count just
  // after the edge, where it stands as the register's state after that edge.
  task automatic load_next_edge(input bit [31:0] count, output longint at_edge);
`ifdef GATE_LEVEL
    logic [31:0] scan_enables;
    logic [31:0] qn;
    stalls_force_d = count ^ stored_inverted;
    stalls_force();
    @(posedge bench.clk);
    stalls_scan_enables(scan_enables);
    #0.001;
    at_edge = bench.stall_model.last_edge();
    @(negedge bench.clk);
    stalls_release();
    stalls_sample(qn);
    if (scan_enables !== '0)
      fail($sformatf("saturation: counter flop scan enables %b at the load edge", scan_enables));
    if (qn !== ~stalls_force_d)
      fail($sformatf("saturation: counter flop outputs %b after loading 0x%08h, expected %b", qn, count, ~stalls_force_d));
`else
    @(posedge bench.clk);
    #0.001;
    bench.dut.u_bridge.stalls = count;
    at_edge = bench.stall_model.last_edge();
`endif
    bench.stall_model.loaded(at_edge, count);
    loads++;
  endtask

  // Load the count so that the access queued next acts at a count of target
  // The master takes a request at the next apb_clk edge and launches it at the one after, and
  // the bridge acts at the second clk edge after the first one that follows the launch. The
  // held input adds one at every edge, so the load is as far below target as it is edges early.
  task automatic placed_load(input bit [31:0] target, output longint act_edge);
    longint launch_ps;
    longint next_edge;
    longint next_ps;
    longint load_edge;
    longint first_after;
    forever begin
      @(posedge bench.apb_clk);
      launch_ps = bench.now_ps() + 20000;
      #0.001;
      next_edge = bench.stall_model.last_edge() + 1;
      next_ps = bench.stall_model.edge_ps[next_edge - 1] + period_ps;
      if ((launch_ps - next_ps) % period_ps != 0) break;
    end
    first_after = next_edge + (launch_ps - next_ps) / period_ps + 1;
    act_edge = first_after + 2;
    load_next_edge(target - 32'(first_after + 1 - next_edge), load_edge);
    if (load_edge != next_edge) fail($sformatf("saturation: load at edge %0d, expected %0d", load_edge, next_edge));
  endtask

  // Hold the input behind a held drain, so that STALLS counts at every edge
  task automatic hold_input();
    bench.ready_mode = bench.ReadyLow;
    bench.first_header(4, 0, 32767);
    bench.posting(30, 700, 701, 702, 703, 4'b1111, 1);
    bench.first_header(4, 0, 32767);
    bench.posting(30, 710, 711, 712, 713, 4'b1111, 1);
    bench.posting(10, 1, 2, 3, 4);
    while (!(bench.offer_active && !bench.post_ready && bench.post_items.size() == 0 && bench.cycle - bench.offer_start > 20))
      @(posedge bench.clk);
  endtask

  // Checks of one read
  task automatic stalls_is(input string where, input bit [31:0] expected);
    bit [31:0] value;
    bench.read_stalls({"saturation, ", where}, value);
    if (!bench.stall_read_exact || value != expected)
      fail($sformatf("saturation, %s: STALLS 0x%08h, expected exactly 0x%08h (read %0s)", where, value, expected,
                     bench.stall_read_exact ? "exact" : "not placed at one clk edge"));
  endtask

  task automatic status_is(input string where, input bit full);
    bit [31:0] value;
    bit slverr;
    bench.read_status({"saturation, ", where}, value, slverr);
    if (slverr || !bench.status_read_exact || value[4] != full)
      fail($sformatf("saturation, %s: STATUS 0x%08h pslverr %0d, expected bit 4 %0d (read %0s)", where, value, slverr,
                     full, bench.status_read_exact ? "exact" : "not placed at one clk edge"));
  endtask

  // A read that must act at a given edge
  task automatic placed_stalls_is(input string where, input bit [31:0] target);
    longint act_edge;
    placed_load(target, act_edge);
    stalls_is(where, target);
    if (bench.counted_first != act_edge || bench.counted_last != act_edge)
      fail($sformatf("saturation, %s: read acted at edges %0d to %0d, placed at %0d", where, bench.counted_first,
                     bench.counted_last, act_edge));
  endtask

  task automatic placed_status_is(input string where, input bit [31:0] target, input bit full);
    longint act_edge;
    placed_load(target, act_edge);
    status_is(where, full);
    if (bench.counted_first != act_edge || bench.counted_last != act_edge)
      fail($sformatf("saturation, %s: read acted at edges %0d to %0d, placed at %0d", where, bench.counted_first,
                     bench.counted_last, act_edge));
  endtask

  task automatic clear();
    bench.write_expect(AddrControl, 1);
    if (bench.stall_model.base_low != bench.stall_model.base_high) fail("saturation: clear not placed at one clk edge");
  endtask

  function automatic void step_done(string what);
    steps_run++;
    note($sformatf("saturation: step %0d of %0d done, %s", steps_run, Steps, what));
  endfunction

  initial begin : saturation
    bit [31:0] value;
    longint act_edge;
    // Leave the bench's own tests alone, so that one build also runs them
    #0.01;
    if (bench.test_name != "hosted") disable saturation;
    bench.start_up();
    period_ps = bench.stall_model.edge_ps[bench.stall_model.last_edge()] - bench.stall_model.edge_ps[bench.stall_model.last_edge() - 1];

    // Count and bit 4 clear after the core reset, and the flops' polarity
    note("saturation: STALLS and STATUS bit 4 after the core reset");
    stalls_is("after the core reset", 0);
    status_is("after the core reset", 0);
    take_polarity();
    stalls_is("after reading the polarity", 0);
    step_done("reset values");

    // Load near the top with the input idle, and read it back
    note($sformatf("saturation: load 0x%08h with the input idle", Top - 15));
    @(negedge bench.clk);
    load_next_edge(Top - 15, act_edge);
    stalls_is("load read back", Top - 15);
    status_is("after the load", 0);
    step_done("load read back");

    // Last increments and the held value, with the input held
    note("saturation: last increments and the held count, input held");
    hold_input();
    clear();
    placed_stalls_is("two below the top", Top - 2);
    clear();
    placed_stalls_is("one below the top", Top - 1);
    stalls_is("held at the top", Top);
    bench.wait_cycles(200);
    stalls_is("held at the top 200 cycles later", Top);
    step_done("last increments and held count");

    // Bit 4 at the edges around the top
    note("saturation: STATUS bit 4 one edge before the top and at the top");
    clear();
    placed_status_is("one edge before the top", Top - 1, 0);
    status_is("at the top while stalls continue", 1);
    clear();
    placed_status_is("first edge at the top", Top, 1);
    step_done("bit 4 placed");

    // Clear at the top, first core access after it
    note("saturation: clear at the top, STATUS then STALLS as the first core accesses");
    stalls_is("at the top before a clear", Top);
    clear();
    status_is("first core access after a clear at the top", 0);
    bench.read_stalls("saturation, after a clear at the top", value);
    if (!bench.stall_read_exact || value == 0 || value > 1000)
      fail($sformatf("saturation: STALLS %0d after a clear at the top with the input held", value));
    placed_stalls_is("back at the top", Top);
    clear();
    bench.read_stalls("saturation, first core access after a clear at the top", value);
    if (!bench.stall_read_exact || value == 0 || value > 1000)
      fail($sformatf("saturation: STALLS %0d as the first core access after a clear at the top", value));
    status_is("after a clear at the top", 0);
    step_done("clear at the top");

    // Clear at the edge at which the count would reach the top
    note("saturation: clear and the counted edge that reaches the top at one edge");
    placed_load(Top - 1, act_edge);
    clear();
    if (bench.stall_model.base_low != bench.stall_model.total[act_edge - 1]
        || bench.stall_model.total[act_edge - 1] != bench.stall_model.total[act_edge - 2] + 1)
      fail($sformatf("saturation: the clear did not act at edge %0d with a counted edge", act_edge));
    status_is("first core access after the clear that wins", 0);
    bench.read_stalls("saturation, after the clear that wins", value);
    if (!bench.stall_read_exact || value > 1000)
      fail($sformatf("saturation: STALLS %0d after the clear that wins", value));
    step_done("clear wins");

    // Held while idle
    note("saturation: count held at the top with the input idle");
    placed_stalls_is("at the top before the input is released", Top);
    bench.ready_mode = bench.ReadyHigh;
    bench.wait_quiet();
    stalls_is("held at the top with the input idle", Top);
    status_is("held at the top with the input idle", 1);
    step_done("held while idle");

    // Core reset at the top
    note("saturation: core reset at the top");
    bench.core_reset(80);
    status_is("first core access after a core reset at the top", 0);
    stalls_is("after a core reset at the top", 0);
    bench.wait_core_up();
    stalls_is("after the sweep", 0);
    step_done("core reset at the top");

    note($sformatf("saturation: %0d of %0d steps run, %0d loads", steps_run, Steps, loads));
    bench.hosted_done = 1;
  end

endmodule
