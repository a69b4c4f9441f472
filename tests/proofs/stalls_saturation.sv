// STALLS saturation in the register bridge

module stalls_saturation (
  input  logic        clk,
  input  logic        rst,
  input  logic        bridge_req,
  input  logic [3:0]  bridge_addr,
  input  logic [3:0]  bridge_wdata,
  input  logic        bridge_write,
  input  logic        ev_query_end,
  input  logic        ev_overflow,
  input  logic        ev_rebuild,
  input  logic [2:0]  ev_postings,
  input  logic        ev_drop_beat,
  input  logic [2:0]  ev_drop_ids,
  input  logic        ev_stall,
  input  logic        st_open,
  input  logic        st_sweep,
  input  logic        st_rebuild,
  input  logic        st_draining,
  input  logic [7:0]  st_tag
);

  logic        bridge_ack;
  logic [31:0] bridge_rdata;
  logic        core_rst_flag;
  logic [3:0]  reg_shift;

  reg_bridge u_dut (
    .clk           (clk),
    .rst           (rst),
    .bridge_req    (bridge_req),
    .bridge_addr   (bridge_addr),
    .bridge_wdata  (bridge_wdata),
    .bridge_write  (bridge_write),
    .bridge_ack    (bridge_ack),
    .bridge_rdata  (bridge_rdata),
    .core_rst_flag (core_rst_flag),
    .ev_query_end  (ev_query_end),
    .ev_overflow   (ev_overflow),
    .ev_rebuild    (ev_rebuild),
    .ev_postings   (ev_postings),
    .ev_drop_beat  (ev_drop_beat),
    .ev_drop_ids   (ev_drop_ids),
    .ev_stall      (ev_stall),
    .st_open       (st_open),
    .st_sweep      (st_sweep),
    .st_rebuild    (st_rebuild),
    .st_draining   (st_draining),
    .st_tag        (st_tag),
    .reg_shift     (reg_shift)
  );

  logic        first = 1'b1;
  logic        reset_or_clear;
  logic [31:0] last_stalls;

  // Keep the previous edge
  always_ff @(posedge clk) begin
    first <= 1'b0;
    reset_or_clear <= rst || u_dut.clear;
    last_stalls <= u_dut.stalls;
  end

  // Check the count between edges
  always_comb begin
    if (!first && !reset_or_clear) begin
      assert (u_dut.stalls >= last_stalls);
      assert (!(last_stalls == 32'hFFFF_FFFF && u_dut.stalls == '0));
    end
    if (!first && u_dut.stalls < last_stalls) begin
      assert (reset_or_clear);
    end
  end

  // Flag checks, left out on the release 2.0 bridge
`ifdef STALLS_FLAG
  // Start where the flag matches the count
  // The other registers start free. A reset clears the flag and the count, so every state
  // after a reset is covered, and the assertion below keeps the match at every later step.
  always_comb begin
    if (first) assume (u_dut.stalls_full == (u_dut.stalls == 32'hFFFF_FFFF));
  end

  always_comb begin
    assert (u_dut.stalls_full == (u_dut.stalls == 32'hFFFF_FFFF));
  end

  // Check bit 4 of a STATUS read
  logic status_read;
  logic status_full;

  always_ff @(posedge clk) begin
    status_read <= u_dut.perform && bridge_addr == 4'd2;
    status_full <= u_dut.stalls_full;
  end

  always_comb begin
    if (!first && status_read) assert (bridge_rdata[4] == status_full);
  end
`endif

endmodule
