// Core register bridge

module reg_bridge
  import saat_pkg::BANKS;
(
  input  logic        clk,
  input  logic        rst,

  // Handshake from the APB side
  input  logic        bridge_req,
  input  logic [3:0]  bridge_addr,
  input  logic [3:0]  bridge_wdata,
  input  logic        bridge_write,
  output logic        bridge_ack,
  output logic [31:0] bridge_rdata,
  output logic        core_rst_flag,

  // Events
  input  logic        ev_query_end,
  input  logic        ev_overflow,
  input  logic        ev_rebuild,
  input  logic [2:0]  ev_postings,
  input  logic        ev_drop_beat,
  input  logic [2:0]  ev_drop_ids,
  input  logic        ev_stall,

  // Status
  input  logic        st_open,
  input  logic        st_sweep,
  input  logic        st_rebuild,
  input  logic        st_draining,
  input  logic [7:0]  st_tag,

  output logic [3:0]  reg_shift
);

  localparam logic [3:0] ADDR_CONTROL = 4'd0;
  localparam logic [3:0] ADDR_SHIFT = 4'd1;
  localparam logic [3:0] ADDR_STATUS = 4'd2;
  localparam logic [3:0] ADDR_QUERIES = 4'd3;
  localparam logic [3:0] ADDR_POSTINGS = 4'd4;
  localparam logic [3:0] ADDR_DROP_BEATS = 4'd5;
  localparam logic [3:0] ADDR_DROP_IDS = 4'd6;
  localparam logic [3:0] ADDR_OVERFLOWS = 4'd7;
  localparam logic [3:0] ADDR_REBUILDS = 4'd8;
  localparam logic [3:0] ADDR_BANKS = 4'd9;
  localparam logic [3:0] ADDR_STALLS = 4'd10;

  logic        req_sync;
  logic        armed;
  logic        perform;
  logic        clear;
  logic [31:0] read_value;
  logic [3:0]  shift;

  logic        query_end_event;
  logic        overflow_event;
  logic        rebuild_event;
  logic [2:0]  postings_event;
  logic        drop_beat_event;
  logic [2:0]  drop_ids_event;
  logic        stall_event;

  logic        status_open;
  logic        status_sweep;
  logic        status_rebuild;
  logic        status_draining;
  logic [7:0]  status_tag;

  logic [31:0] queries;
  logic [31:0] postings;
  logic [31:0] drop_beats;
  logic [31:0] drop_ids;
  logic [31:0] overflows;
  logic [31:0] rebuilds;
  logic [31:0] stalls;
  logic        stalls_full;

  // Send the reset flag to the APB side
  // The flop is kept apart from any copy of the reset elsewhere, so that the synchroniser has one source.
  (* keep *)
  always_ff @(posedge clk) begin
    core_rst_flag <= rst;
  end

  // Synchronise the request
  sync_cell u_req_sync (
    .clk (clk),
    .d   (bridge_req),
    .q   (req_sync)
  );

  // Acknowledge each request once
  // A request found high when the reset ends may have been answered with an error already,
  // so it is ignored until it has been seen low.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      bridge_ack <= 1'b0;
    end else begin
      armed <= armed || !req_sync;
      bridge_ack <= armed && req_sync;
    end
  end

  assign perform = armed && req_sync && !bridge_ack;
  assign clear = perform && bridge_write && bridge_addr == ADDR_CONTROL && bridge_wdata[0];

  // Register the events and status
  always_ff @(posedge clk) begin
    if (rst) begin
      query_end_event <= 1'b0;
      overflow_event <= 1'b0;
      rebuild_event <= 1'b0;
      postings_event <= '0;
      drop_beat_event <= 1'b0;
      drop_ids_event <= '0;
      stall_event <= 1'b0;
    end else begin
      query_end_event <= ev_query_end;
      overflow_event <= ev_overflow;
      rebuild_event <= ev_rebuild;
      postings_event <= ev_postings;
      drop_beat_event <= ev_drop_beat;
      drop_ids_event <= ev_drop_ids;
      stall_event <= ev_stall;
    end
  end

  always_ff @(posedge clk) begin
    status_open <= st_open;
    status_sweep <= st_sweep;
    status_rebuild <= st_rebuild;
    status_draining <= st_draining;
    status_tag <= st_tag;
  end

  // Count the events, the clear taking priority
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      queries <= '0;
      postings <= '0;
      drop_beats <= '0;
      drop_ids <= '0;
      overflows <= '0;
      rebuilds <= '0;
      stalls <= '0;
    end else begin
      queries <= queries + 32'(query_end_event);
      postings <= postings + 32'(postings_event);
      drop_beats <= drop_beats + 32'(drop_beat_event);
      drop_ids <= drop_ids + 32'(drop_ids_event);
      overflows <= overflows + 32'(overflow_event);
      rebuilds <= rebuilds + 32'(rebuild_event);
      stalls <= stalls + 32'(stall_event && !stalls_full);
    end
  end

  // Hold STALLS at its top
  // The flag is set at the edge at which the count reaches all ones, so the
  // compare feeds only the flag and the increment is gated by the flag alone.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      stalls_full <= 1'b0;
    end else if (stall_event && stalls == 32'hFFFF_FFFE) begin
      stalls_full <= 1'b1;
    end
  end

  // Write the bucket shift
  always_ff @(posedge clk) begin
    if (rst) begin
      shift <= '0;
    end else if (perform && bridge_write && bridge_addr == ADDR_SHIFT) begin
      shift <= bridge_wdata;
    end
  end

  assign reg_shift = shift;

  // Capture the read data, held while the acknowledge is high
  always_comb begin
    case (bridge_addr)
      ADDR_SHIFT: read_value = {28'b0, shift};
      ADDR_STATUS: read_value = {16'b0, status_tag, 3'b0, stalls_full, status_draining, status_rebuild, status_sweep, status_open};
      ADDR_QUERIES: read_value = queries;
      ADDR_POSTINGS: read_value = postings;
      ADDR_DROP_BEATS: read_value = drop_beats;
      ADDR_DROP_IDS: read_value = drop_ids;
      ADDR_OVERFLOWS: read_value = overflows;
      ADDR_REBUILDS: read_value = rebuilds;
      ADDR_BANKS: read_value = 32'(BANKS);
      ADDR_STALLS: read_value = stalls;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      bridge_rdata <= read_value;
    end
  end

endmodule
