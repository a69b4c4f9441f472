// Four-state reset testbench

`timescale 1ns/100fs

module xstate_tb;

  localparam real CLK_PERIOD = 0.937;
  localparam real RING_PERIOD = 0.833;
  localparam real APB_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 4;
  localparam int APB_RESET_CYCLES = 4;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  logic post_valid = 1'b0;
  logic post_header = 1'b0;
  logic post_last = 1'b0;
  logic [3:0] post_keep = '0;
  logic [63:0] post_data = '0;
  logic result_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_tag = '0;
  logic [255:0] ring_in_data = '0;
  logic test_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic [13:0] scan_in = '0;

  wire post_ready;
  wire result_valid;
  wire result_last;
  wire [63:0] result_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire ring_out_valid;
  wire [7:0] ring_out_tag;
  wire [255:0] ring_out_data;
  wire [13:0] scan_out;

  int check_cycles = 400;
  int errors = 0;
  int core_checks = 0;

  saat_slice dut (.*);

  // Run the clocks
  always #(CLK_PERIOD / 2) clk = !clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;
  always #(APB_PERIOD / 2) apb_clk = !apb_clk;

  // Track each domain's reset
  wire core_in_reset;
  wire core_running;
  wire ring_in_reset;
  wire ring_running;
  wire apb_in_reset;
  wire apb_running;

  xstate_domain core_domain (.clk(clk), .rst_n(rst_n), .in_reset(core_in_reset), .running(core_running));
  xstate_domain ring_domain (.clk(ring_clk), .rst_n(ring_rst_n), .in_reset(ring_in_reset), .running(ring_running));
  xstate_domain apb_domain (.clk(apb_clk), .rst_n(apb_rst_n), .in_reset(apb_in_reset), .running(apb_running));

  // Count failures by check, printing the first of each
  string failed_checks[$];
  int failed_counts[$];

  task automatic report(input string check, input string message);
    int index = -1;
    errors++;
    foreach (failed_checks[i]) begin
      if (failed_checks[i] == check) begin
        index = i;
      end
    end
    if (index < 0) begin
      failed_checks.push_back(check);
      failed_counts.push_back(1);
      $display("xstate: ERROR at %.3f ns: %s", $realtime, message);
    end else begin
      failed_counts[index]++;
    end
  endtask

  task automatic expect_low(input string name, input logic value);
    if (value !== 1'b0) begin
      report({name, " in reset"}, $sformatf("%s is %b in reset, expected 0", name, value));
    end
  endtask

  task automatic expect_known(input string name, input int width, input logic [13:0] value);
    string bits;
    if ($isunknown(value)) begin
      bits = $sformatf("%b", value);
      report(name, $sformatf("%s is unknown (%s)", name, bits.substr(14 - width, 13)));
    end
  endtask

  // Check the core outputs
  // Outputs are sampled on the falling edge of their own clock, half a period
  // away from every register update of that domain.
  always @(negedge clk) begin
    if (core_in_reset) begin
      expect_low("post_ready", post_ready);
      expect_low("result_valid", result_valid);
    end
    if (core_running) begin
      core_checks++;
      expect_known("post_ready", 1, post_ready);
      expect_known("result_valid", 1, result_valid);
      expect_known("result_last", 1, result_last);
      expect_known("scan_out[11:0]", 12, scan_out[11:0]);
    end
  end

  // Check the ring outputs
  always @(negedge ring_clk) begin
    if (ring_in_reset) begin
      expect_low("ring_out_valid", ring_out_valid);
    end
    if (ring_running) begin
      expect_known("ring_out_valid", 1, ring_out_valid);
      expect_known("scan_out[12]", 1, scan_out[12]);
    end
  end

  // Check the APB outputs
  always @(negedge apb_clk) begin
    if (apb_in_reset) begin
      expect_low("apb_pready", apb_pready);
    end
    if (apb_running) begin
      expect_known("apb_pready", 1, apb_pready);
      expect_known("apb_pslverr", 1, apb_pslverr);
      expect_known("scan_out[13]", 1, scan_out[13]);
    end
  end

  // Release each reset after its minimum length
  // Inputs change on falling edges, so that a zero-delay netlist never sees
  // an input move at the clock edge that samples it.
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        $display("xstate: rst_n released at %.3f ns after %0d clk cycles", $realtime, CORE_RESET_CYCLES);
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        $display("xstate: ring_rst_n released at %.3f ns after %0d ring_clk cycles", $realtime, RING_RESET_CYCLES);
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_clk);
        @(negedge apb_clk);
        apb_rst_n = 1'b1;
        $display("xstate: apb_rst_n released at %.3f ns after %0d apb_clk cycles", $realtime, APB_RESET_CYCLES);
      end
    join
  end

  // Read one APB register
  task automatic apb_read(input logic [11:0] address, input string name);
    int waited;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_paddr = address;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    for (waited = 0; waited < 20 && apb_pready !== 1'b1; waited++) begin
      @(negedge apb_clk);
    end
    if (apb_pready !== 1'b1) begin
      report("apb read", $sformatf("APB read of %s got no apb_pready", name));
    end else begin
      $display("xstate: APB read of %s: prdata %h, pslverr %b", name, apb_prdata, apb_pslverr);
    end
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = '0;
  endtask

  // Send one ring beat
  task automatic ring_beat();
    int waited;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_tag = 8'h5a;
    ring_in_data = {8{32'hc3a5_0f96}};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    for (waited = 0; waited < 5 && ring_out_valid !== 1'b1; waited++) begin
      @(negedge ring_clk);
    end
    if (ring_out_valid !== 1'b1) begin
      report("ring beat", "ring beat did not leave the east stage");
    end else begin
      $display("xstate: ring beat out with tag %h", ring_out_tag);
    end
  endtask

  // Open and end an empty query
  // A first header with post_last gives a trailer and no candidate, so the
  // drain runs without reading the unwritten candidate lists.
  task automatic empty_query();
    int waited;
    @(negedge clk);
    post_valid = 1'b1;
    post_header = 1'b1;
    post_last = 1'b1;
    post_data = {1'b1, 7'd0, 8'd1, 24'd0, 9'd0, 15'd0};
    for (waited = 0; waited < 100 && post_ready !== 1'b1; waited++) begin
      @(negedge clk);
    end
    @(negedge clk);
    post_valid = 1'b0;
    post_header = 1'b0;
    post_last = 1'b0;
    post_data = '0;
    for (waited = 0; waited < 200 && !(result_valid === 1'b1 && result_last === 1'b1); waited++) begin
      @(negedge clk);
    end
    if (result_valid === 1'b1 && result_last === 1'b1) begin
      $display("xstate: trailer %h", result_data);
    end else begin
      report("empty query", "the empty query gave no trailer");
    end
  endtask

  // Idle after reset, then a few transfers
  initial begin
    int ready_cycle;
    void'($value$plusargs("cycles=%d", check_cycles));
    $display("xstate: resets asserted at 0 ns, every flop and memory starts unknown");
    wait (core_running && ring_running && apb_running);
    $display("xstate: every domain out of reset at %.3f ns", $realtime);

    ready_cycle = -1;
    for (int cycle = 1; cycle <= check_cycles; cycle++) begin
      @(negedge clk);
      if (ready_cycle < 0 && post_ready === 1'b1) begin
        ready_cycle = cycle;
        $display("xstate: post_ready high %0d clk cycles after the core reset ended", cycle);
      end
      if (cycle % 100 == 0) begin
        $display("xstate: %0d idle clk cycles checked, %0d errors", cycle, errors);
      end
    end
    if (ready_cycle < 0) begin
      report("sweep", $sformatf("post_ready still low %0d cycles after reset", check_cycles));
    end

    $display("xstate: first transfers");
    apb_read(12'h000, "ID");
    apb_read(12'h108, "STATUS");
    apb_read(12'hffc, "an unmapped address");
    ring_beat();
    empty_query();
    repeat (100) @(negedge clk);

    $display("xstate: %0d core samples after reset, %0d errors", core_checks, errors);
    foreach (failed_checks[i]) begin
      $display("xstate: %s failed in %0d samples", failed_checks[i], failed_counts[i]);
    end
    if (errors == 0) begin
      $display("XSTATE PASS");
    end else begin
      $display("XSTATE FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20us;
    $display("xstate: watchdog expired at %.3f ns", $realtime);
    $display("XSTATE FAIL");
    $finish;
  end

endmodule

// Reset window of one domain
// The domain is in reset from the second rising edge after its port falls
// and runs from the second rising edge after the port rises.
module xstate_domain (
  input  logic clk,
  input  logic rst_n,
  output logic in_reset,
  output logic running
);

  int edges_low = 0;
  int edges_high = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      edges_low <= edges_low + 1;
      edges_high <= 0;
    end else begin
      edges_high <= edges_high + 1;
      edges_low <= 0;
    end
  end

  assign in_reset = rst_n === 1'b0 && edges_low >= 2;
  assign running = rst_n === 1'b1 && edges_high >= 2;

endmodule
