// APB register slave

module apb_regs (
  input  logic        clk,
  input  logic        rst,

  // APB3 slave
  input  logic        apb_psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Handshake to the core registers
  output logic        bridge_req,
  output logic [3:0]  bridge_addr,
  output logic [3:0]  bridge_wdata,
  output logic        bridge_write,
  input  logic        bridge_ack,
  input  logic [31:0] bridge_rdata,
  input  logic        core_rst_flag
);

  localparam logic [31:0] ID_VALUE = 32'h5AA7_0001;

  logic        ack_sync;
  logic        core_in_reset;
  logic [9:0]  word;
  logic        id_sel;
  logic        bridge_sel;
  logic        core_sel;
  logic        pending;
  logic        core_error;
  logic        core_done;
  logic        start;
  logic        answer;
  logic        unmapped;
  logic [31:0] read_value;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        last_error;

  // Synchronise the core's acknowledge and reset flag
  sync_cell u_ack_sync (
    .clk (clk),
    .d   (bridge_ack),
    .q   (ack_sync)
  );

  sync_cell u_flag_sync (
    .clk (clk),
    .d   (core_rst_flag),
    .q   (core_in_reset)
  );

  // Decode the word address
  assign word = apb_paddr[11:2];
  assign id_sel = word == 10'h000;
  assign bridge_sel = word == 10'h001;
  assign core_sel = word[9:4] == 6'h04 && word[3:0] <= 4'd10;
  assign unmapped = !id_sel && !bridge_sel && !core_sel;

  // Register the answer from the first cycle with psel, because the 5 ns input and output budgets
  // leave no time for a path from the bus to the outputs. The access phase then needs no penable,
  // and an access whose setup fell into reset is answered one cycle later.
  assign pending = apb_psel && !pready_q;

  // Decide the core access outcome
  assign core_error = pending && core_sel && core_in_reset;
  assign core_done = pending && core_sel && bridge_req && ack_sync && !core_in_reset;
  assign start = pending && core_sel && !bridge_req && !ack_sync && !core_in_reset && !rst;
  assign answer = (pending && !core_sel) || core_error || core_done;

  // Select the read data
  always_comb begin
    if (core_done) begin
      read_value = bridge_rdata;
    end else if (pending && id_sel) begin
      read_value = ID_VALUE;
    end else if (pending && bridge_sel) begin
      read_value = {30'b0, last_error, core_in_reset};
    end else begin
      read_value = '0;
    end
  end

  // Update the control flops
  always_ff @(posedge clk) begin
    if (rst) begin
      pready_q <= 1'b0;
      bridge_req <= 1'b0;
      last_error <= 1'b0;
    end else begin
      pready_q <= answer;
      bridge_req <= start || (bridge_req && !ack_sync && !core_in_reset);
      if (core_error) begin
        last_error <= 1'b1;
      end else if (core_done) begin
        last_error <= 1'b0;
      end
    end
  end

  // Register the answer
  always_ff @(posedge clk) begin
    pslverr_q <= core_error || (pending && unmapped);
    prdata_q <= read_value;
  end

  // Hold the request while it is raised
  always_ff @(posedge clk) begin
    if (start) begin
      bridge_addr <= word[3:0];
      bridge_wdata <= apb_pwdata[3:0];
      bridge_write <= apb_pwrite;
    end
  end

  // Force the ready low from the first cycle of reset, one edge before the flop clears
  assign apb_pready = pready_q && !rst;

  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

endmodule
