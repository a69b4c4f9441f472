// Score-at-a-time slice

module saat_slice
  import saat_pkg::*;
(
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // Postings
  input  logic         post_valid,
  output logic         post_ready,
  input  logic         post_header,
  input  logic         post_last,
  input  logic [3:0]   post_keep,
  input  logic [63:0]  post_data,

  // Results
  output logic         result_valid,
  input  logic         result_ready,
  output logic         result_last,
  output logic [63:0]  result_data,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Ring
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_tag,
  input  logic [255:0] ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_tag,
  output logic [255:0] ring_out_data,

  // Test
  input  logic         test_mode,
  input  logic         scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [13:0]  scan_out
);

  // Resets and bank phase
  logic                                        core_rst;
  logic                                        ring_rst;
  logic                                        apb_rst;
  logic                                        phase;
  logic [7:0]                                  cycle_count;

  // Posting input to query control
  logic                                        qc_allow_start;
  logic                                        qc_stop;
  logic [1:0]                                  qc_rebuild_pass;
  logic                                        pi_open;
  logic [7:0]                                  pi_k;
  logic                                        pi_end;
  logic [1:0]                                  pi_end_reason;
  logic [23:0]                                 pi_postings;
  logic                                        pi_pass_done;

  // Posting input to crossbar
  logic                                        op_valid;
  logic [1:0]                                  op_mark;
  logic [BANKS-1:0][LANES-1:0]                 op_bank_lanes;
  logic [LANES-1:0][1:0]                       op_lane_rank;
  logic [LANES-1:0][ROW_BITS-1:0]              op_lane_row;
  logic [IMPACT_BITS-1:0]                      op_impact;
  logic [SCORE_BITS-1:0]                       op_bound;
  logic [BANKS-1:0][2:0]                       op_need;
  logic                                        op_accept;
  logic                                        op_check;
  logic [7:0]                                  op_stamp;

  // Crossbar to banks
  logic [BANKS-1:0]                            issue_valid;
  logic [BANKS-1:0][1:0]                       issue_mark;
  logic [BANKS-1:0][PAYLOAD_BITS-1:0]          issue_payload;
  logic [BANKS-1:0]                            issue_check;
  logic [BANKS-1:0][7:0]                       issue_stamp;

  // Bank control
  logic [TAG_BITS-1:0]                         q_tag;
  logic [3:0]                                  q_shift;
  logic                                        sweep;
  logic [WORD_BITS-1:0]                        sweep_addr;

  // Update records
  logic [BANKS-1:0]                            rec_valid;
  logic [BANKS-1:0][DOC_BITS-1:0]              rec_doc;
  logic [BANKS-1:0][SCORE_BITS-1:0]            rec_score;
  logic [BANKS-1:0]                            rec_first;
  logic [BANKS-1:0][BUCKET_BITS-1:0]           rec_old_bkt;
  logic [BANKS-1:0][BUCKET_BITS-1:0]           rec_new_bkt;
  logic [BANKS-1:0][1:0]                       rec_mark;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0][SCORE_BITS-1:0]            rec_bound;
  /* verilator lint_on UNUSEDSIGNAL */

  // Histogram and threshold
  logic                                        query_clear;
  logic [7:0]                                  query_k;
  logic                                        check_req;
  logic                                        latch_req;
  logic [SCORE_BITS-1:0]                       check_bound;
  logic [2**BUCKET_BITS-1:0][SCORE_BITS-1:0]   bucket_count;
  logic [BUCKET_BITS-1:0]                      t_adm;
  logic [BUCKET_BITS-1:0]                      t_final;
  logic                                        check_end;

  // Candidate writer
  logic                                        list_clear;
  logic [1:0]                                  pass_mode;
  logic                                        flush;
  logic                                        fill_list;
  logic                                        writer_busy;
  logic                                        lost_any;
  logic [BUCKET_BITS-1:0]                      lost_top;
  logic                                        overflow;
  logic [BUCKET_BITS-1:0]                      overflow_bkt;
  logic [2**BUCKET_BITS-1:0][9:0]              list_count;
  logic [2**BUCKET_BITS-1:0][5:0]              list_first;

  // Result drain
  logic                                        drain_start;
  logic [1:0]                                  drain_reason;
  logic                                        drain_rebuilt;
  logic                                        drain_busy;
  logic                                        drain_active;
  logic                                        drain_read;
  logic [5:0]                                  drain_addr;
  logic                                        drain_stall;
  logic [255:0]                                drain_rdata;

  // Registers
  logic                                        bridge_req;
  logic [3:0]                                  bridge_addr;
  logic [3:0]                                  bridge_wdata;
  logic                                        bridge_write;
  logic                                        bridge_ack;
  logic [31:0]                                 bridge_rdata;
  logic                                        core_rst_flag;
  logic [3:0]                                  reg_shift;
  logic                                        ev_query_end;
  logic                                        ev_overflow;
  logic                                        ev_rebuild;
  logic [2:0]                                  ev_postings;
  logic                                        ev_drop_beat;
  logic [2:0]                                  ev_drop_ids;
  logic                                        ev_stall;
  logic                                        st_open;
  logic                                        st_sweep;
  logic                                        st_rebuild;
  logic                                        st_draining;
  logic [7:0]                                  st_tag;

  // Ring between the stages
  logic                                        ring_mid_valid;
  logic [7:0]                                  ring_mid_tag;
  logic [255:0]                                ring_mid_data;

  // Synchronise the resets
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .test_mode (test_mode),
    .rst       (apb_rst)
  );

  // Alternate the bank groups
  // Even banks read while phase is 0 and odd banks while it is 1.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Count cycles for the latency assertion
  // Only the assertions read the count and the stamps that follow the postings, so
  // synthesis removes them.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 8'd1;
    end
  end

  // Postings in
  posting_input u_input (
    .clk             (clk),
    .rst             (core_rst),
    .post_valid      (post_valid),
    .post_ready      (post_ready),
    .post_header     (post_header),
    .post_last       (post_last),
    .post_keep       (post_keep),
    .post_data       (post_data),
    .qc_allow_start  (qc_allow_start),
    .qc_stop         (qc_stop),
    .qc_rebuild_pass (qc_rebuild_pass),
    .pi_open         (pi_open),
    .pi_k            (pi_k),
    .pi_end          (pi_end),
    .pi_end_reason   (pi_end_reason),
    .pi_postings     (pi_postings),
    .pi_pass_done    (pi_pass_done),
    .ev_postings     (ev_postings),
    .ev_drop_beat    (ev_drop_beat),
    .ev_drop_ids     (ev_drop_ids),
    .ev_stall        (ev_stall),
    .op_valid        (op_valid),
    .op_mark         (op_mark),
    .op_bank_lanes   (op_bank_lanes),
    .op_lane_rank    (op_lane_rank),
    .op_lane_row     (op_lane_row),
    .op_impact       (op_impact),
    .op_bound        (op_bound),
    .op_need         (op_need),
    .op_accept       (op_accept),
    .cycle_count     (cycle_count),
    .op_check        (op_check),
    .op_stamp        (op_stamp)
  );

  bank_crossbar u_crossbar (
    .clk           (clk),
    .rst           (core_rst),
    .phase         (phase),
    .op_valid      (op_valid),
    .op_mark       (op_mark),
    .op_bank_lanes (op_bank_lanes),
    .op_lane_rank  (op_lane_rank),
    .op_lane_row   (op_lane_row),
    .op_impact     (op_impact),
    .op_bound      (op_bound),
    .op_need       (op_need),
    .op_accept     (op_accept),
    .issue_valid   (issue_valid),
    .issue_mark    (issue_mark),
    .issue_payload (issue_payload),
    .cycle_count   (cycle_count),
    .op_check      (op_check),
    .op_stamp      (op_stamp),
    .issue_check   (issue_check),
    .issue_stamp   (issue_stamp)
  );

  // Accumulator banks
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    acc_bank #(
      .BANK (b)
    ) u_bank (
      .clk           (clk),
      .rst           (core_rst),
      .issue_valid   (issue_valid[b]),
      .issue_mark    (issue_mark[b]),
      .issue_payload (issue_payload[b]),
      .q_tag         (q_tag),
      .q_shift       (q_shift),
      .sweep         (sweep),
      .sweep_addr    (sweep_addr),
      .rec_valid     (rec_valid[b]),
      .rec_doc       (rec_doc[b]),
      .rec_score     (rec_score[b]),
      .rec_first     (rec_first[b]),
      .rec_old_bkt   (rec_old_bkt[b]),
      .rec_new_bkt   (rec_new_bkt[b]),
      .rec_mark      (rec_mark[b]),
      .rec_bound     (rec_bound[b]),
      .phase         (phase),
      .cycle_count   (cycle_count),
      .issue_check   (issue_check[b]),
      .issue_stamp   (issue_stamp[b])
    );
  end

  // Query sequencing
  // Marker kinds and bounds are read from bank 0, which sees every marker in order.
  query_control u_query (
    .clk             (clk),
    .rst             (core_rst),
    .qc_allow_start  (qc_allow_start),
    .qc_stop         (qc_stop),
    .qc_rebuild_pass (qc_rebuild_pass),
    .pi_open         (pi_open),
    .pi_k            (pi_k),
    .pi_end          (pi_end),
    .pi_end_reason   (pi_end_reason),
    .pi_pass_done    (pi_pass_done),
    .rec_mark        (rec_mark),
    .mark_bound      (rec_bound[0]),
    .q_tag           (q_tag),
    .q_shift         (q_shift),
    .sweep           (sweep),
    .sweep_addr      (sweep_addr),
    .clear           (query_clear),
    .query_k         (query_k),
    .check_req       (check_req),
    .latch_req       (latch_req),
    .check_bound     (check_bound),
    .t_final         (t_final),
    .check_end       (check_end),
    .list_clear      (list_clear),
    .pass_mode       (pass_mode),
    .flush           (flush),
    .fill_list       (fill_list),
    .writer_busy     (writer_busy),
    .lost_any        (lost_any),
    .lost_top        (lost_top),
    .overflow        (overflow),
    .drain_start     (drain_start),
    .drain_reason    (drain_reason),
    .drain_rebuilt   (drain_rebuilt),
    .drain_busy      (drain_busy),
    .drain_active    (drain_active),
    .reg_shift       (reg_shift),
    .ev_query_end    (ev_query_end),
    .ev_overflow     (ev_overflow),
    .ev_rebuild      (ev_rebuild),
    .st_open         (st_open),
    .st_sweep        (st_sweep),
    .st_rebuild      (st_rebuild),
    .st_draining     (st_draining),
    .st_tag          (st_tag)
  );

  // Counts and threshold
  score_histogram u_histogram (
    .clk         (clk),
    .clear       (query_clear),
    .rec_valid   (rec_valid),
    .rec_first   (rec_first),
    .rec_old_bkt (rec_old_bkt),
    .rec_new_bkt (rec_new_bkt),
    .count       (bucket_count)
  );

  threshold_unit u_threshold (
    .clk         (clk),
    .rst         (core_rst),
    .clear       (query_clear),
    .k           (query_k),
    .shift       (q_shift),
    .check_req   (check_req),
    .latch_req   (latch_req),
    .check_bound (check_bound),
    .count       (bucket_count),
    .t_adm       (t_adm),
    .t_final     (t_final),
    /* verilator lint_off PINCONNECTEMPTY */
    .latched     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .check_end   (check_end)
  );

  // Candidate lists
  candidate_writer u_writer (
    .clk          (clk),
    .rst          (core_rst),
    .rec_valid    (rec_valid),
    .rec_doc      (rec_doc),
    .rec_score    (rec_score),
    .rec_new_bkt  (rec_new_bkt),
    .t_adm        (t_adm),
    .clear        (list_clear),
    .pass_mode    (pass_mode),
    .flush        (flush),
    .fill_list    (fill_list),
    .busy         (writer_busy),
    .lost_any     (lost_any),
    .lost_top     (lost_top),
    .overflow     (overflow),
    .overflow_bkt (overflow_bkt),
    .list_count   (list_count),
    .list_first   (list_first),
    .drain_read   (drain_read),
    .drain_addr   (drain_addr),
    .drain_stall  (drain_stall),
    .drain_rdata  (drain_rdata)
  );

  // Results out
  result_drain u_drain (
    .clk          (clk),
    .rst          (core_rst),
    .start        (drain_start),
    .list_count   (list_count),
    .list_first   (list_first),
    .final_t      (t_final),
    .shift        (q_shift),
    .tag          (q_tag),
    .reason       (drain_reason),
    .postings     (pi_postings),
    .rebuilt      (drain_rebuilt),
    .overflow     (overflow),
    .overflow_bkt (overflow_bkt),
    .busy         (drain_busy),
    .active       (drain_active),
    .read         (drain_read),
    .read_addr    (drain_addr),
    .read_stall   (drain_stall),
    .read_data    (drain_rdata),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_last  (result_last),
    .result_data  (result_data)
  );

  // Registers
  apb_regs u_apb (
    .clk           (apb_clk),
    .rst           (apb_rst),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .bridge_req    (bridge_req),
    .bridge_addr   (bridge_addr),
    .bridge_wdata  (bridge_wdata),
    .bridge_write  (bridge_write),
    .bridge_ack    (bridge_ack),
    .bridge_rdata  (bridge_rdata),
    .core_rst_flag (core_rst_flag)
  );

  reg_bridge u_bridge (
    .clk           (clk),
    .rst           (core_rst),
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

  // Neighbour's ring, west stage then east stage
  ring_stage u_ring_west (
    .clk         (ring_clk),
    .rst         (ring_rst),
    .scan_enable (scan_enable),
    .in_valid    (ring_in_valid),
    .in_tag      (ring_in_tag),
    .in_data     (ring_in_data),
    .out_valid   (ring_mid_valid),
    .out_tag     (ring_mid_tag),
    .out_data    (ring_mid_data)
  );

  ring_stage u_ring_east (
    .clk         (ring_clk),
    .rst         (ring_rst),
    .scan_enable (scan_enable),
    .in_valid    (ring_mid_valid),
    .in_tag      (ring_mid_tag),
    .in_data     (ring_mid_data),
    .out_valid   (ring_out_valid),
    .out_tag     (ring_out_tag),
    .out_data    (ring_out_data)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
