// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 14;
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_enable = 1'b1;
  logic [13:0] scan_in = '0;
  wire [13:0] scan_out;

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

  saat_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .post_valid(1'b0),
    .post_ready(post_ready),
    .post_header(1'b0),
    .post_last(1'b0),
    .post_keep(4'b0),
    .post_data(64'b0),
    .result_valid(result_valid),
    .result_ready(1'b0),
    .result_last(result_last),
    .result_data(result_data),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'b0),
    .apb_pwdata(32'b0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .ring_in_valid(1'b0),
    .ring_in_tag(8'b0),
    .ring_in_data(256'b0),
    .ring_out_valid(ring_out_valid),
    .ring_out_tag(ring_out_tag),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  integer length [0:CHAINS-1];
  integer inversions [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  reg pattern [0:CHAINS-1][0:MAX_CYCLES-1];
  integer cycles;
  integer longest;
  integer seed;
  integer failures;
  integer early_changes;
  real edge_time;

  // Read the chain table: chain, length, inversions
  task automatic read_chains;
    string file_name;
    integer file;
    integer chain;
    integer count;
    integer inverted;
    integer found;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = 0;
    end
    if (!$value$plusargs("chains=%s", file_name)) begin
      $display("scan_shift: no +chains=FILE given");
      $display("SCAN SHIFT: FAIL");
      $finish;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("scan_shift: cannot open %s", file_name);
      $display("SCAN SHIFT: FAIL");
      $finish;
    end
    while ($fscanf(file, "%d %d %d\n", chain, count, inverted) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        length[chain] = count;
        inversions[chain] = inverted;
      end
    end
    $fclose(file);
    found = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] > 0) found = found + 1;
    end
    if (found != CHAINS) begin
      $display("scan_shift: %0d of %0d chains in %s", found, CHAINS, file_name);
      $display("SCAN SHIFT: FAIL");
      $finish;
    end
  endtask

  // Flag scan_out edges that come with the clock edge
  // The simulation netlist gives every flop 20 ps of clock to output, so an
  // output that moves at the clock edge means that delay is missing.
  always @(scan_out) begin
    if ($realtime - edge_time < 0.010 && $realtime > PERIOD) begin
      early_changes = early_changes + 1;
    end
  end

  integer chain;
  integer cycle;
  reg expected;

  initial begin
    failures = 0;
    early_changes = 0;
    edge_time = 0.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    read_chains();
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      if (length[chain] > longest) longest = length[chain];
      $display("scan_shift: chain %0d, %0d flops, %0d inversions", chain, length[chain], inversions[chain]);
    end

    // Shift long enough to fill the longest chain and empty it again
    cycles = 2 * longest + 16;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: %0d cycles needed, the bench holds %0d", cycles, MAX_CYCLES);
      $display("SCAN SHIFT: FAIL");
      $finish;
    end
    $display("scan_shift: seed %0d, %0d shift cycles at %0.1f ns", seed, cycles, PERIOD);

    // Drive scan_in after the falling edge and compare before the next rising edge
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #1;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        pattern[chain][cycle] = $random(seed);
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 2 - 1);
      edge_time = $realtime;
      clk = 1'b1;
      ring_clk = 1'b1;
      apb_clk = 1'b1;
      #(PERIOD / 2 - 1);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain] - 1) begin
          expected = pattern[chain][cycle - length[chain] + 1] ^ (inversions[chain] % 2 == 1);
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (mismatches[chain] <= 3) begin
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
      #1;
      clk = 1'b0;
      ring_clk = 1'b0;
      apb_clk = 1'b0;
      if (cycle % 200 == 199) begin
        $display("scan_shift: cycle %0d of %0d", cycle + 1, cycles);
        $fflush;
      end
    end

    // Report each chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("scan_shift: chain %0d: %0d bits compared after %0d cycles, %0d mismatches",
               chain, compared[chain], length[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < length[chain]) failures = failures + 1;
    end
    if (early_changes != 0) begin
      $display("scan_shift: %0d scan_out changes at a clock edge, flop output delay missing", early_changes);
      failures = failures + 1;
    end
    if (failures == 0) begin
      $display("SCAN SHIFT: PASS");
    end else begin
      $display("SCAN SHIFT: FAIL (%0d problems)", failures);
    end
    $finish;
  end

endmodule
