// Rebuild pass starts on empty queues

module rebuild_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         post_valid,
  input  logic         post_header,
  input  logic         post_last,
  input  logic [3:0]   post_keep,
  input  logic [63:0]  post_data,
  input  logic         result_ready,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_tag,
  input  logic [255:0] ring_in_data
);

  logic         post_ready;
  logic         result_valid;
  logic         result_last;
  logic [63:0]  result_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         ring_out_valid;
  logic [7:0]   ring_out_tag;
  logic [255:0] ring_out_data;
  logic [13:0]  scan_out;

  // Functional mode, every domain on one clock
  saat_slice u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (clk),
    .ring_rst_n     (rst_n),
    .apb_clk        (clk),
    .apb_rst_n      (rst_n),
    .post_valid     (post_valid),
    .post_ready     (post_ready),
    .post_header    (post_header),
    .post_last      (post_last),
    .post_keep      (post_keep),
    .post_data      (post_data),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_last    (result_last),
    .result_data    (result_data),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .ring_in_valid  (ring_in_valid),
    .ring_in_tag    (ring_in_tag),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_tag   (ring_out_tag),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_enable    (1'b0),
    .scan_in        (14'h0),
    .scan_out       (scan_out)
  );

  // Hold the reset port low for the first three cycles
  // The synchroniser then asserts the core reset at the third edge, and the check starts
  // from the state that reset leaves.
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk) begin
    if (age != 2'd3) age <= age + 2'd1;
  end

  always_comb begin
    if (age != 2'd3) assume (!rst_n);
  end

  // Lemmas on the markers in flight
  // quiet is set while the last operation that the crossbar took was an END or a PASS
  // marker, and outstanding counts the markers taken and not yet fired by query_control.
  // Each bank's queue and pipeline are in order, so with quiet set the youngest item of
  // every bank is that marker.
  localparam logic [1:0] MarkNone = 2'd0;

  logic       core_rst;
  logic       taken;
  logic       quiet;
  logic [5:0] outstanding;

  assign core_rst = u_dut.core_rst;
  assign taken = u_dut.u_input.op_valid && u_dut.u_input.op_accept;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      quiet <= 1'b1;
      outstanding <= '0;
    end else begin
      if (taken) quiet <= u_dut.u_input.op_mark[1];
      outstanding <= outstanding + 6'(taken && u_dut.u_input.op_mark != MarkNone) - 6'(u_dut.u_query.fire);
    end
  end

  function automatic logic kind_fits(logic valid, logic [1:0] kind, logic [2:0] state);
    if (!valid || !kind[1]) return 1'b1;
    return kind[0] ? (state == 3'd3 || state == 3'd4) : state == 3'd2;
  endfunction

  logic [7:0]      path_empty;
  logic [7:0][5:0] in_flight;
  logic [7:0]      youngest_last;
  logic [7:0][5:0] last_in_path;
  logic [7:0]      bank_ok;

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    logic [3:0] count;
    logic [2:0] read_ptr;
    logic [2:0] write_ptr;
    logic [7:0][1:0] slot_mark;
    logic [7:0] occupied;
    logic [4:0] stage_valid;
    logic [4:0][1:0] stage_mark;
    logic [5:0] queue_marks;
    logic [5:0] queue_last;
    logic [5:0] stage_marks;
    logic [5:0] stage_last;
    logic [1:0] youngest;

    assign count = u_dut.u_crossbar.gen_queue[b].count;
    assign read_ptr = u_dut.u_crossbar.gen_queue[b].read_ptr;
    assign write_ptr = u_dut.u_crossbar.gen_queue[b].write_ptr;
    assign slot_mark = u_dut.u_crossbar.gen_queue[b].slot_mark;

    // Stages from the youngest: read, pend, acc, upd, rec
    assign stage_valid = {u_dut.gen_bank[b].u_bank.rec_mark != MarkNone, u_dut.gen_bank[b].u_bank.upd_valid,
                          u_dut.gen_bank[b].u_bank.acc_valid, u_dut.gen_bank[b].u_bank.pend_valid,
                          u_dut.gen_bank[b].u_bank.read_valid};
    assign stage_mark = {u_dut.gen_bank[b].u_bank.rec_mark, u_dut.gen_bank[b].u_bank.upd_mark,
                         u_dut.gen_bank[b].u_bank.acc_mark, u_dut.gen_bank[b].u_bank.pend_mark,
                         u_dut.gen_bank[b].u_bank.read_mark};

    logic kinds_fit;

    always_comb begin
      kinds_fit = 1'b1;
      for (int s = 0; s < 8; s++) begin
        if (occupied[s] && !kind_fits(1'b1, slot_mark[s], u_dut.u_query.state)) kinds_fit = 1'b0;
      end
      for (int i = 0; i < 5; i++) begin
        if (!kind_fits(stage_valid[i], stage_mark[i], u_dut.u_query.state)) kinds_fit = 1'b0;
      end
    end

    always_comb begin
      queue_marks = '0;
      queue_last = '0;
      for (int s = 0; s < 8; s++) begin
        occupied[s] = 4'(3'(3'(s) - read_ptr)) < count;
        queue_marks += 6'(occupied[s] && slot_mark[s] != MarkNone);
        queue_last += 6'(occupied[s] && slot_mark[s][1]);
      end
      stage_marks = '0;
      stage_last = '0;
      youngest = MarkNone;
      for (int i = 4; i >= 0; i--) begin
        stage_marks += 6'(stage_valid[i] && stage_mark[i] != MarkNone);
        stage_last += 6'(stage_valid[i] && stage_mark[i][1]);
        if (stage_valid[i]) youngest = stage_mark[i];
      end
      if (count != '0) youngest = slot_mark[3'(write_ptr - 3'd1)];
    end

    assign path_empty[b] = count == '0 && stage_valid == '0;
    assign in_flight[b] = queue_marks + stage_marks;
    assign youngest_last[b] = youngest[1];
    assign last_in_path[b] = queue_last + stage_last;

    assign bank_ok[b] = count <= 4'd8
                        && 3'(read_ptr + 3'(count)) == write_ptr
                        && 6'(u_dut.u_query.mark_count[b]) + in_flight[b] == outstanding
                        && (!quiet || path_empty[b] || youngest_last[b])
                        && last_in_path[b] <= 6'd1
                        && (quiet || last_in_path[b] == '0)
                        && kinds_fit;
  end

  // Markers delivered by bank 0 and waiting in query_control
  logic [3:0] fifo_read;
  logic [3:0] fifo_write;
  logic [15:0] fifo_held;
  logic [5:0] fifo_last;
  logic       youngest_fifo_last;
  logic       fifo_fit;

  assign fifo_read = u_dut.u_query.fifo_read;
  assign fifo_write = u_dut.u_query.fifo_write;

  always_comb begin
    fifo_last = '0;
    for (int e = 0; e < 16; e++) begin
      fifo_held[e] = 5'(4'(4'(e) - fifo_read)) < u_dut.u_query.mark_count[0];
      fifo_last += 6'(fifo_held[e] && u_dut.u_query.fifo_kind[e][1]);
    end
    youngest_fifo_last = u_dut.u_query.fifo_kind[4'(fifo_write - 4'd1)][1];
    fifo_fit = 1'b1;
    for (int e = 0; e < 16; e++) begin
      if (!kind_fits(fifo_held[e], u_dut.u_query.fifo_kind[e], u_dut.u_query.state)) fifo_fit = 1'b0;
    end
  end

  // Quiet input: nothing waits to be sent and no query may open
  logic input_quiet;
  assign input_quiet = u_dut.u_input.state != 2'd1 && !u_dut.u_input.end_pending && !u_dut.u_input.pass_pending
                       && !u_dut.u_input.rebuild_active && !u_dut.u_input.rebuild_start
                       && u_dut.u_input.op_count == 2'd0 && !u_dut.qc_allow_start && !u_dut.u_input.allow_q;

  logic event_last;
  assign event_last = (u_dut.u_query.event_valid && u_dut.u_query.event_kind[1])
                      || (u_dut.u_query.event_wait_valid[0] && u_dut.u_query.event_wait_kind[0][1])
                      || (u_dut.u_query.event_wait_valid[1] && u_dut.u_query.event_wait_kind[1][1]);

  logic pass_change;
  assign pass_change = u_dut.qc_rebuild_pass != 2'd0 && u_dut.qc_rebuild_pass != u_dut.u_input.rebuild_q;

  // Query states of query_control against the posting input
  logic [2:0] query_state;
  logic       no_rebuild;
  logic       state_ok;

  assign query_state = u_dut.u_query.state;
  assign no_rebuild = !u_dut.u_input.pass_pending && !u_dut.u_input.rebuild_active && !u_dut.u_input.rebuild_start;

  always_comb begin
    case (query_state)
      3'd0, 3'd5, 3'd6: state_ok = quiet && outstanding == '0 && &path_empty && input_quiet;
      3'd1: state_ok = quiet && outstanding == '0 && &path_empty && no_rebuild && u_dut.u_input.op_count == 2'd0
                       && (u_dut.u_input.state != 2'd1 || u_dut.pi_open);
      3'd2: state_ok = no_rebuild && !u_dut.qc_allow_start;
      3'd3, 3'd4: state_ok = u_dut.u_input.state != 2'd1 && !u_dut.u_input.end_pending && !u_dut.qc_allow_start
                             && !u_dut.u_input.allow_q;
      default: state_ok = 1'b0;
    endcase
  end

  // A marker in the operation buffer takes one entry in every queue, and an END or PASS
  // marker is the last operation until the next pass or query
  logic op_need_ok;

  always_comb begin
    op_need_ok = 1'b1;
    for (int e = 0; e < 2; e++) begin
      if ((u_dut.u_input.op_count == 2'd2 || (u_dut.u_input.op_count == 2'd1 && 1'(e) == u_dut.u_input.op_rptr))
          && u_dut.u_input.op_store_mark[e] != MarkNone) begin
        for (int b = 0; b < 8; b++) begin
          if (u_dut.u_input.op_store_need[e][b] != 3'd1) op_need_ok = 1'b0;
        end
        if (!kind_fits(1'b1, u_dut.u_input.op_store_mark[e], u_dut.u_query.state)) op_need_ok = 1'b0;
        if (u_dut.u_input.op_store_mark[e][1]
            && ((u_dut.u_input.op_count == 2'd2 && 1'(e) == u_dut.u_input.op_rptr)
                || u_dut.u_input.state == 2'd1 || u_dut.u_input.end_pending || u_dut.u_input.pass_pending
                || u_dut.u_input.rebuild_active || u_dut.u_input.rebuild_start))
          op_need_ok = 1'b0;
      end
    end
  end

  // Fold every lemma and the check into one property, so that the engine proves them together
  logic fifo_ok;
  logic last_ok;
  logic event_ok;
  logic start_ok;

  assign fifo_ok = outstanding <= 6'd15
                   && 4'(fifo_write - fifo_read) == u_dut.u_query.mark_count[0][3:0]
                   && u_dut.u_input.op_count <= 2'd2
                   && (u_dut.u_input.op_wptr ^ u_dut.u_input.op_rptr) == u_dut.u_input.op_count[0]
                   && u_dut.u_input.state != 2'd3
                   && (u_dut.u_input.state != 2'd1
                       || !(u_dut.u_input.end_pending || u_dut.u_input.pass_pending || u_dut.u_input.rebuild_active))
                   && !(u_dut.u_input.pass_pending && u_dut.u_input.rebuild_active)
                   && (!u_dut.pi_open || (query_state == 3'd1 && u_dut.u_input.open_block
                                             && u_dut.u_input.state != 2'd2))
                   && (!u_dut.u_input.allow_q || u_dut.qc_allow_start || u_dut.u_input.open_block)
                   && op_need_ok
                   && fifo_fit;
  assign last_ok = 6'(u_dut.u_query.event_valid && u_dut.u_query.event_kind[1])
                   + 6'(u_dut.u_query.event_wait_valid[0] && u_dut.u_query.event_wait_kind[0][1])
                   + 6'(u_dut.u_query.event_wait_valid[1] && u_dut.u_query.event_wait_kind[1][1])
                   + fifo_last + last_in_path[0] <= 6'd1
                   && ((quiet && outstanding != '0)
                       ? (fifo_last + last_in_path[0] == 6'd1
                          && (fifo_last == '0 || (youngest_fifo_last && u_dut.u_query.mark_count[0] != '0))
                          && input_quiet)
                       : fifo_last == '0);

  assign event_ok = (!(event_last || pass_change) || (quiet && outstanding == '0 && &path_empty && input_quiet))
                    && kind_fits(u_dut.u_query.event_valid, u_dut.u_query.event_kind, query_state)
                    && kind_fits(u_dut.u_query.event_wait_valid[0], u_dut.u_query.event_wait_kind[0], query_state)
                    && kind_fits(u_dut.u_query.event_wait_valid[1], u_dut.u_query.event_wait_kind[1], query_state)
                    && (!(quiet && outstanding != '0) || (query_state >= 3'd2 && query_state <= 3'd4));

  // Check that a rebuild pass starts on empty queues
  // rebuild_pass takes this as given and shows from it that the pass never meets a full
  // operation buffer.
  assign start_ok = !u_dut.u_input.rebuild_start || (&path_empty && u_dut.u_input.op_count == 2'd0);

  always_comb begin
    if (age == 2'd3 && !core_rst) begin
      assert (&bank_ok && fifo_ok && last_ok && event_ok && state_ok && start_ok);
    end
  end

endmodule
