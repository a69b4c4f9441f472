// Bank crossbar and queues

module bank_crossbar
  import saat_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   phase,

  // Operation from the input stage
  input  logic                                   op_valid,
  input  logic [1:0]                             op_mark,
  input  logic [BANKS-1:0][LANES-1:0]            op_bank_lanes,
  input  logic [LANES-1:0][1:0]                  op_lane_rank,
  input  logic [LANES-1:0][ROW_BITS-1:0]         op_lane_row,
  input  logic [IMPACT_BITS-1:0]                 op_impact,
  input  logic [SCORE_BITS-1:0]                  op_bound,
  input  logic [BANKS-1:0][2:0]                  op_need,
  output logic                                   op_accept,

  // Entries for the banks' next read slots
  output logic [BANKS-1:0]                       issue_valid,
  output logic [BANKS-1:0][1:0]                  issue_mark,
  output logic [BANKS-1:0][PAYLOAD_BITS-1:0]     issue_payload,

  // Latency stamps, read only by assertions
  input  logic [7:0]                             cycle_count,
  input  logic                                   op_check,
  input  logic [7:0]                             op_stamp,
  output logic [BANKS-1:0]                       issue_check,
  output logic [BANKS-1:0][7:0]                  issue_stamp
);

  localparam int PTR_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = PTR_BITS + 1;
  localparam int MAX_LATENCY = 10;

  logic [BANKS-1:0] room;
  logic [BANKS-1:0] clear;
  logic             entry_check;

  // Accept an operation when every queue has room for its entries
  assign op_accept = op_valid && &room;

  // Count an uncontended posting only when every queue it needs is empty
  assign entry_check = op_check && &clear;

  for (genvar b = 0; b < BANKS; b++) begin : gen_queue
    logic [COUNT_BITS-1:0]                     count;
    logic [PTR_BITS-1:0]                       write_ptr;
    logic [PTR_BITS-1:0]                       read_ptr;
    logic [QUEUE_DEPTH-1:0][1:0]               slot_mark;
    logic [QUEUE_DEPTH-1:0][PAYLOAD_BITS-1:0]  slot_payload;
    logic [QUEUE_DEPTH-1:0]                    slot_check;
    logic [QUEUE_DEPTH-1:0][7:0]               slot_stamp;
    logic [QUEUE_DEPTH-1:0][PTR_BITS-1:0]      slot_offset;
    logic [QUEUE_DEPTH-1:0]                    slot_write;
    logic [LANES-1:0][1:0]                     lane_column;
    logic [LANES-1:0][PAYLOAD_BITS-1:0]        column_payload;
    logic [2:0]                                push;

    // Check room
    // The room is taken before this cycle's pop, so a queue is one entry short at most.
    assign room[b] = COUNT_BITS'(op_need[b]) <= COUNT_BITS'(QUEUE_DEPTH) - count;
    assign clear[b] = op_need[b] == 3'd0 || count == '0;
    assign push = op_accept ? op_need[b] : 3'd0;

    // Steer each lane of this bank to its column
    // Slot s lies in column s mod 4, and the entry of rank r goes to the slot r places
    // behind the tail, so one select per column serves both of its slots.
    always_comb begin
      for (int j = 0; j < LANES; j++) begin
        lane_column[j] = op_lane_rank[j] + write_ptr[1:0];
      end
    end

    for (genvar k = 0; k < LANES; k++) begin : gen_column
      always_comb begin
        column_payload[k] = '0;
        if (op_mark != MARK_NONE) begin
          column_payload[k] = PAYLOAD_BITS'(op_bound);
        end else begin
          for (int j = 0; j < LANES; j++) begin
            if (op_bank_lanes[b][j] && lane_column[j] == 2'(k)) begin
              column_payload[k] = {op_impact, op_lane_row[j]};
            end
          end
        end
      end
    end

    // Write the entries behind the tail
    // Free slots are written whether or not the operation is accepted, so the accept only
    // moves the pointers. A refused operation writes the same slots again in its next cycle.
    for (genvar s = 0; s < QUEUE_DEPTH; s++) begin : gen_slot
      assign slot_offset[s] = PTR_BITS'(s) - write_ptr;
      assign slot_write[s] = op_valid && 32'(slot_offset[s]) < 32'(op_need[b])
                             && COUNT_BITS'(slot_offset[s]) < COUNT_BITS'(QUEUE_DEPTH) - count;

      always_ff @(posedge clk) begin
        if (slot_write[s]) begin
          slot_mark[s] <= op_mark;
          slot_payload[s] <= column_payload[s % LANES];
          slot_check[s] <= entry_check && op_mark == MARK_NONE && slot_offset[s] == '0;
          slot_stamp[s] <= op_stamp;
        end
      end
    end

    // Issue the head before the bank's read slot
    // An empty queue passes its first new entry straight to the bank, so an entry written
    // in this cycle can be read in the next. A marker needs no read, so it goes in the
    // cycle between two slots and a header costs the bank no posting slot.
    assign issue_valid[b] = (count != '0 || push != 3'd0) && (phase != 1'(b % 2) || issue_mark[b] != MARK_NONE);

    always_comb begin
      if (count != '0) begin
        issue_mark[b] = slot_mark[read_ptr];
        issue_payload[b] = slot_payload[read_ptr];
        issue_check[b] = slot_check[read_ptr];
        issue_stamp[b] = slot_stamp[read_ptr];
      end else begin
        issue_mark[b] = op_mark;
        issue_payload[b] = column_payload[write_ptr[1:0]];
        issue_check[b] = entry_check && op_mark == MARK_NONE;
        issue_stamp[b] = op_stamp;
      end
    end

    // Move the pointers
    always_ff @(posedge clk) begin
      if (rst) begin
        count <= '0;
        write_ptr <= '0;
        read_ptr <= '0;
      end else begin
        count <= count + COUNT_BITS'(push) - COUNT_BITS'(issue_valid[b]);
        write_ptr <= write_ptr + PTR_BITS'(push);
        read_ptr <= read_ptr + PTR_BITS'(issue_valid[b]);
      end
    end

    // Check the queue bound and the age of uncontended entries
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (count <= COUNT_BITS'(QUEUE_DEPTH))
          else $error("queue %0d holds %0d entries", b, count);
        for (int s = 0; s < QUEUE_DEPTH; s++) begin
          if (32'(PTR_BITS'(PTR_BITS'(s) - read_ptr)) < 32'(count) && slot_check[s]) begin
            assert (8'(cycle_count - slot_stamp[s]) <= 8'(MAX_LATENCY))
              else $error("queue %0d holds an uncontended posting for too long", b);
          end
        end
      end
    end
  end

endmodule
