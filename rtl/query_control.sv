// Query control

module query_control
  import saat_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,

  // Posting input
  output logic                                       qc_allow_start,
  output logic                                       qc_stop,
  output logic [1:0]                                 qc_rebuild_pass,
  input  logic                                       pi_open,
  input  logic [7:0]                                 pi_k,
  input  logic                                       pi_end,
  input  logic [1:0]                                 pi_end_reason,
  input  logic                                       pi_pass_done,

  // Markers of the update records
  input  logic [BANKS-1:0][1:0]                      rec_mark,
  input  logic [SCORE_BITS-1:0]                      mark_bound,

  // Bank control
  output logic [TAG_BITS-1:0]                        q_tag,
  output logic [3:0]                                 q_shift,
  output logic                                       sweep,
  output logic [WORD_BITS-1:0]                       sweep_addr,

  // Histogram and threshold
  output logic                                       clear,
  output logic [7:0]                                 query_k,
  output logic                                       check_req,
  output logic                                       latch_req,
  output logic [SCORE_BITS-1:0]                      check_bound,
  input  logic [BUCKET_BITS-1:0]                     t_final,
  input  logic                                       check_end,

  // Candidate writer
  output logic                                       list_clear,
  output logic [1:0]                                 pass_mode,
  output logic                                       flush,
  output logic                                       fill_list,
  input  logic                                       writer_busy,
  input  logic                                       lost_any,
  input  logic [BUCKET_BITS-1:0]                     lost_top,
  input  logic                                       overflow,

  // Result drain
  output logic                                       drain_start,
  output logic [1:0]                                 drain_reason,
  output logic                                       drain_rebuilt,
  input  logic                                       drain_busy,
  input  logic                                       drain_active,

  // Registers
  input  logic [3:0]                                 reg_shift,
  output logic                                       ev_query_end,
  output logic                                       ev_overflow,
  output logic                                       ev_rebuild,
  output logic                                       st_open,
  output logic                                       st_sweep,
  output logic                                       st_rebuild,
  output logic                                       st_draining,
  output logic [7:0]                                 st_tag
);

  // Markers a bank can deliver ahead of the slowest bank, rounded up to a power of two
  localparam int MARK_DEPTH = 2 ** $clog2(QUEUE_DEPTH + 8);
  localparam int MARK_PTR_BITS = $clog2(MARK_DEPTH);
  localparam int MARK_COUNT_BITS = $clog2(MARK_DEPTH + 1);

  localparam logic [1:0] PASS_NONE = 2'd0;
  localparam logic [1:0] PASS_ABOVE = 2'd1;
  localparam logic [1:0] PASS_AT = 2'd2;
  localparam logic [1:0] REASON_BOUND = 2'd2;

  typedef enum logic [2:0] {
    SWEEP,
    IDLE,
    OPEN,
    PASS_ONE,
    PASS_TWO,
    FLUSH,
    CLOSE
  } query_state_t;

  // Marker events
  logic [BANKS-1:0]                         mark_seen;
  logic [BANKS-1:0][MARK_COUNT_BITS-1:0]    mark_count;
  logic                                     fire;
  logic [MARK_DEPTH-1:0][1:0]               fifo_kind;
  logic [MARK_DEPTH-1:0][SCORE_BITS-1:0]    fifo_bound;
  logic [MARK_PTR_BITS-1:0]                 fifo_write;
  logic [MARK_PTR_BITS-1:0]                 fifo_read;
  logic                                     event_valid;
  logic [1:0]                               event_kind;
  logic [1:0]                               event_wait_valid;
  logic [1:0][1:0]                          event_wait_kind;
  logic                                     end_event;
  logic                                     pass_event;

  // Query state
  query_state_t                             state;
  logic                                     end_seen;
  logic [1:0]                               end_reason;
  logic                                     bound_end;
  logic                                     rebuild_needed;

  // Count the markers of every bank
  // An event fires once every bank has delivered its next marker. Its kind and bound
  // come from bank 0, whose markers are kept in order.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      mark_seen[b] = rec_mark[b] != MARK_NONE;
    end
  end

  always_comb begin
    fire = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      fire = fire && mark_count[b] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_count <= '0;
      fifo_write <= '0;
      fifo_read <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        mark_count[b] <= mark_count[b] + MARK_COUNT_BITS'(mark_seen[b]) - MARK_COUNT_BITS'(fire);
      end
      if (mark_seen[0]) begin
        fifo_write <= fifo_write + 1'b1;
      end
      if (fire) begin
        fifo_read <= fifo_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mark_seen[0]) begin
      fifo_kind[fifo_write] <= rec_mark[0];
      fifo_bound[fifo_write] <= mark_bound;
    end
  end

  // Step the event to the threshold unit and on to the decision
  // A marker can follow the last posting of its bank in the next cycle, so the counts
  // hold every posting before the marker from the cycle the event fires. The check is
  // requested a cycle later and decided two cycles after that, when t and n come from
  // those counts. END and PASS events wait the same three cycles, so they see every
  // earlier check decided.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
      event_wait_valid <= '0;
    end else begin
      event_valid <= fire;
      event_wait_valid <= {event_wait_valid[0], event_valid};
    end
  end

  always_ff @(posedge clk) begin
    event_kind <= fifo_kind[fifo_read];
    check_bound <= fifo_bound[fifo_read];
    event_wait_kind <= {event_wait_kind[0], event_kind};
  end

  assign check_req = event_valid && event_kind == MARK_CHECK && state == OPEN;
  assign latch_req = event_valid && event_kind == MARK_END;
  assign end_event = event_wait_valid[1] && event_wait_kind[1] == MARK_END;
  assign pass_event = event_wait_valid[1] && event_wait_kind[1] == MARK_PASS;

  // Stop the posting input on a bound end
  // The decision comes from a register in the threshold unit and the posting input
  // registers the stop, so it is passed on without a register of its own.
  assign qc_stop = check_end && state == OPEN && !(end_seen || pi_end);

  // Rebuild when a lost candidate could reach the final t
  assign rebuild_needed = lost_any && lost_top >= t_final;

  // Sequence the query
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SWEEP;
      sweep <= 1'b1;
      sweep_addr <= '0;
      clear <= 1'b1;
      list_clear <= 1'b1;
      qc_allow_start <= 1'b0;
      qc_rebuild_pass <= PASS_NONE;
      pass_mode <= PASS_NONE;
      flush <= 1'b0;
      fill_list <= 1'b0;
      drain_start <= 1'b0;
      ev_query_end <= 1'b0;
      ev_overflow <= 1'b0;
      ev_rebuild <= 1'b0;
      q_tag <= '0;
      q_shift <= '0;
      query_k <= 8'd1;
      end_seen <= 1'b0;
      end_reason <= '0;
      bound_end <= 1'b0;
      drain_rebuilt <= 1'b0;
    end else begin
      clear <= 1'b0;
      list_clear <= 1'b0;
      flush <= 1'b0;
      drain_start <= 1'b0;
      ev_query_end <= 1'b0;
      ev_overflow <= 1'b0;
      ev_rebuild <= 1'b0;

      if (pi_pass_done) begin
        qc_rebuild_pass <= PASS_NONE;
      end

      if (pi_end && !end_seen) begin
        end_seen <= 1'b1;
        end_reason <= pi_end_reason;
      end

      case (state)
        SWEEP: begin
          clear <= 1'b1;
          list_clear <= 1'b1;
          sweep_addr <= sweep_addr + 1'b1;
          if (sweep_addr == '1) begin
            sweep <= 1'b0;
            qc_allow_start <= 1'b1;
            state <= IDLE;
          end
        end

        IDLE: begin
          if (pi_open) begin
            qc_allow_start <= 1'b0;
            clear <= 1'b1;
            list_clear <= 1'b1;
            if (q_tag == '1) begin
              q_tag <= TAG_BITS'(1);
            end else begin
              q_tag <= q_tag + 1'b1;
            end
            q_shift <= reg_shift;
            query_k <= pi_k;
            pass_mode <= PASS_NONE;
            end_seen <= 1'b0;
            bound_end <= 1'b0;
            drain_rebuilt <= 1'b0;
            state <= OPEN;
          end
        end

        OPEN: begin
          if (check_end) begin
            bound_end <= 1'b1;
          end
          if (end_event) begin
            if (rebuild_needed) begin
              ev_rebuild <= 1'b1;
              list_clear <= 1'b1;
              pass_mode <= PASS_ABOVE;
              qc_rebuild_pass <= PASS_ABOVE;
              drain_rebuilt <= 1'b1;
              state <= PASS_ONE;
            end else begin
              state <= FLUSH;
            end
          end
        end

        PASS_ONE: begin
          if (pass_event) begin
            pass_mode <= PASS_AT;
            qc_rebuild_pass <= PASS_AT;
            state <= PASS_TWO;
          end
        end

        PASS_TWO: begin
          if (pass_event) begin
            state <= FLUSH;
          end
        end

        FLUSH: begin
          if (!writer_busy) begin
            flush <= 1'b1;
            state <= CLOSE;
          end
        end

        CLOSE: begin
          if (!writer_busy && !drain_busy) begin
            drain_start <= 1'b1;
            fill_list <= !fill_list;
            ev_query_end <= 1'b1;
            ev_overflow <= overflow;
            if (q_tag == '1) begin
              sweep <= 1'b1;
              sweep_addr <= '0;
              state <= SWEEP;
            end else begin
              qc_allow_start <= 1'b1;
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= SWEEP;
        end
      endcase
    end
  end

  // Report the end reason, bound first
  assign drain_reason = bound_end ? REASON_BOUND : end_reason;

  // Report status
  assign st_open = state == OPEN;
  assign st_sweep = sweep;
  assign st_rebuild = state == PASS_ONE || state == PASS_TWO;
  assign st_draining = drain_active;
  assign st_tag = q_tag;

  // Check the event order
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (!(mark_seen[b] && !fire && mark_count[b] == MARK_COUNT_BITS'(MARK_DEPTH)))
          else $error("query control: bank %0d delivered more than %0d markers ahead", b, MARK_DEPTH);
      end
      assert (!(pi_open && state != IDLE))
        else $error("query control: query opened while not idle");
      assert (!(end_event && state != OPEN))
        else $error("query control: END event outside an open query");
      assert (!(pass_event && state != PASS_ONE && state != PASS_TWO))
        else $error("query control: PASS event outside a rebuild");
      assert (!(event_valid && event_kind == MARK_CHECK && state != OPEN))
        else $error("query control: CHECK event outside an open query");
    end
  end

endmodule
