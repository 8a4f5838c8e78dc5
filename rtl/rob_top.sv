// Kanjiroba-ROB top level: reset flops, the four bank partitions and the top's
// own units. Per-macro vectors are in macro order; macro m sits in half m[2] of
// bank m[1:0], and the slicing to the banks is done here.
module rob_top
  import rob_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   disp_valid,
  input  logic [1:0]             disp_thread,
  input  logic [7:0]             disp_lane_valid,
  input  logic [511:0]           disp_payload,
  output logic [3:0]             disp_ready,

  output logic                   iq_tag_valid,
  output logic [1:0]             iq_tag_thread,
  output logic [7:0]             iq_tag_position,
  output logic [7:0]             iq_tag_lane_valid,
  output logic [71:0]            iq_tag_index,
  input  logic [27:0]            iq_occupancy,

  input  logic [7:0]             cmp_valid,
  input  logic [71:0]            cmp_index,
  input  logic [31:0]            cmp_exception,
  output logic [7:0]             cmp_ready,

  input  logic                   flush_valid,
  input  logic [1:0]             flush_thread,
  input  logic [7:0]             flush_position,
  output logic                   flush_ready,

  output logic                   ret_valid,
  output logic [1:0]             ret_thread,
  output logic [7:0]             ret_lane_valid,
  output logic [511:0]           ret_payload,
  output logic [31:0]            ret_exception,
  input  logic                   ret_ready,

  input  logic [3:0]             fe_llc_wait,
  output logic [3:0]             fe_fetch_gate,

  input  logic                   cfg_req_valid,
  input  logic [31:0]            cfg_req_data,
  output logic                   cfg_req_ready,
  output logic                   cfg_rsp_valid,
  output logic [31:0]            cfg_rsp_data,
  input  logic                   cfg_rsp_ready,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Edges from the first high rst_n to ports_open. The banks and the top's
  // units leave reset together, and the banks need two more edges to fill
  // their offer queues.
  localparam int OPEN_DELAY = 4;

  // Reset flops. The banks leave reset one edge after the top, so the top's
  // reset is held one edge longer to drop what the banks report from before
  // their own reset.
  logic       reset;
  logic       bank_rst_n;
  logic [2:0] open_count;
  logic       ports_open;

  always_ff @(posedge clk) begin
    reset <= ~(rst_n & bank_rst_n);
    bank_rst_n <= rst_n;
    if (!rst_n) begin
      open_count <= '0;
    end else if (open_count != 3'(OPEN_DELAY)) begin
      open_count <= open_count + 3'd1;
    end
    ports_open <= rst_n & (open_count == 3'(OPEN_DELAY));
  end

  // Dispatch
  logic [31:0]  tail;
  logic [31:0]  written_tail;
  logic [31:0]  head;
  logic [31:0]  front;
  logic [7:0]   list_write_enable;
  logic [39:0]  list_write_row;
  logic [287:0] list_write_data;
  logic [31:0]  list_write_mask;
  logic         alloc_event_valid;
  logic [1:0]   alloc_event_thread;
  logic [3:0]   alloc_event_count;
  logic [7:0]   alloc_event_macros;
  logic         group_pending_valid;
  logic         group_pending_kept;
  logic [1:0]   group_pending_thread;
  logic [3:0]   group_pending_count;
  logic [3:0]   group_taken;
  logic [15:0]  alloc_offer_valid;
  logic [95:0]  alloc_offer_row;
  logic [7:0]   alloc_valid;
  logic [47:0]  alloc_row;
  logic [7:0]   alloc_thread;
  logic [63:0]  alloc_position;
  logic [511:0] alloc_payload;

  // Flush
  logic         flush_pin_valid;
  logic [1:0]   flush_pin_thread;
  logic [7:0]   flush_pin_position;
  logic         flush_apply_valid;
  logic [1:0]   flush_apply_thread;
  logic [7:0]   flush_apply_position;
  logic [7:0]   flush_apply_freed;
  logic [47:0]  flush_apply_macro_freed;
  logic         flush_ignored_event;
  logic         bank_flush_valid;
  logic [1:0]   bank_flush_thread;
  logic [7:0]   bank_flush_base;
  logic [7:0]   bank_flush_end;
  logic         bank_flush_wrap;

  // Completion
  logic [7:0]   cmp_pin_valid;
  logic [71:0]  cmp_pin_index;
  logic [31:0]  cmp_pin_exception;
  logic [15:0]  count_stray;
  logic [5:0]   stray_event_count;
  logic [63:0]  count_completed;
  logic [31:0]  count_flushed;

  // Retire
  logic         retire_event_valid;
  logic [1:0]   retire_event_thread;
  logic [3:0]   retire_event_count;
  logic [7:0]   retire_event_macros;
  logic [7:0]   list_read_enable;
  logic [39:0]  list_read_row;
  logic [287:0] list_read_data;
  logic [7:0]   gather_valid;
  logic [47:0]  gather_row;
  logic [1:0]   gather_thread;
  logic [63:0]  gather_position;
  logic [7:0]   gather_done;
  logic [31:0]  gather_exception;
  logic [7:0]   read_valid;
  logic [47:0]  read_row;
  logic [511:0] read_payload;
  logic [7:0]   free_valid;
  logic [47:0]  free_row;

  // Occupancy and configuration
  logic [31:0]  thread_count;
  logic [31:0]  thread_incomplete;
  logic [3:0]   extended_holder;
  logic [3:0]   fetch_gate;
  logic [7:0]   normal_cap;
  logic [7:0]   extended_cap;
  logic [7:0]   incomplete_threshold;
  logic [7:0]   gate_on_margin;
  logic [7:0]   gate_off_margin;
  logic [6:0]   iq_share_on;
  logic [6:0]   iq_share_off;

  rob_dispatch u_dispatch (
    .clk                  (clk),
    .rst_n                (rst_n),
    .reset                (reset),
    .scan_en              (scan_en),
    .disp_valid           (disp_valid),
    .disp_thread          (disp_thread),
    .disp_lane_valid      (disp_lane_valid),
    .disp_payload         (disp_payload),
    .disp_ready           (disp_ready),
    .group_taken          (group_taken),
    .iq_tag_valid         (iq_tag_valid),
    .iq_tag_thread        (iq_tag_thread),
    .iq_tag_position      (iq_tag_position),
    .iq_tag_lane_valid    (iq_tag_lane_valid),
    .iq_tag_index         (iq_tag_index),
    .alloc_offer_valid    (alloc_offer_valid),
    .alloc_offer_row      (alloc_offer_row),
    .alloc_valid          (alloc_valid),
    .alloc_row            (alloc_row),
    .alloc_thread         (alloc_thread),
    .alloc_position       (alloc_position),
    .alloc_payload        (alloc_payload),
    .head                 (head),
    .front                (front),
    .tail                 (tail),
    .written_tail         (written_tail),
    .flush_pin_valid      (flush_pin_valid),
    .flush_pin_thread     (flush_pin_thread),
    .flush_pin_position   (flush_pin_position),
    .alloc_event_valid    (alloc_event_valid),
    .alloc_event_thread   (alloc_event_thread),
    .alloc_event_count    (alloc_event_count),
    .alloc_event_macros   (alloc_event_macros),
    .group_pending_valid  (group_pending_valid),
    .group_pending_kept   (group_pending_kept),
    .group_pending_thread (group_pending_thread),
    .group_pending_count  (group_pending_count),
    .write_enable         (list_write_enable),
    .write_row            (list_write_row),
    .write_data           (list_write_data),
    .write_mask           (list_write_mask)
  );

  rob_index_list u_index_list (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (list_write_enable),
    .write_row    (list_write_row),
    .write_data   (list_write_data),
    .write_mask   (list_write_mask),
    .read_enable  (list_read_enable),
    .read_row     (list_read_row),
    .read_data    (list_read_data)
  );

  rob_retire u_retire (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reset               (reset),
    .scan_en             (scan_en),
    .written_tail        (written_tail),
    .list_write_enable   (list_write_enable),
    .list_write_row      (list_write_row),
    .list_read_enable    (list_read_enable),
    .list_read_row       (list_read_row),
    .list_read_data      (list_read_data),
    .cmp_pin_valid       (cmp_pin_valid),
    .cmp_pin_index       (cmp_pin_index),
    .flush_pin_valid     (flush_pin_valid),
    .flush_pin_thread    (flush_pin_thread),
    .flush_apply_valid   (flush_apply_valid),
    .flush_apply_thread  (flush_apply_thread),
    .flush_apply_position (flush_apply_position),
    .gather_valid        (gather_valid),
    .gather_row          (gather_row),
    .gather_thread       (gather_thread),
    .gather_position     (gather_position),
    .gather_done         (gather_done),
    .gather_exception    (gather_exception),
    .read_valid          (read_valid),
    .read_row            (read_row),
    .read_payload        (read_payload),
    .free_valid          (free_valid),
    .free_row            (free_row),
    .head                (head),
    .front               (front),
    .retire_event_valid  (retire_event_valid),
    .retire_event_thread (retire_event_thread),
    .retire_event_count  (retire_event_count),
    .retire_event_macros (retire_event_macros),
    .ret_valid           (ret_valid),
    .ret_thread          (ret_thread),
    .ret_lane_valid      (ret_lane_valid),
    .ret_payload         (ret_payload),
    .ret_exception       (ret_exception),
    .ret_ready           (ret_ready)
  );

  rob_completion u_completion (
    .clk               (clk),
    .rst_n             (rst_n),
    .reset             (reset),
    .ports_open        (ports_open),
    .cmp_valid         (cmp_valid),
    .cmp_index         (cmp_index),
    .cmp_exception     (cmp_exception),
    .cmp_ready         (cmp_ready),
    .cmp_pin_valid     (cmp_pin_valid),
    .cmp_pin_index     (cmp_pin_index),
    .cmp_pin_exception (cmp_pin_exception),
    .count_stray       (count_stray),
    .stray_event_count (stray_event_count)
  );

  rob_flush u_flush (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .reset                   (reset),
    .ports_open              (ports_open),
    .flush_valid             (flush_valid),
    .flush_thread            (flush_thread),
    .flush_position          (flush_position),
    .flush_ready             (flush_ready),
    .flush_pin_valid         (flush_pin_valid),
    .flush_pin_thread        (flush_pin_thread),
    .flush_pin_position      (flush_pin_position),
    .head                    (head),
    .front                   (front),
    .tail                    (tail),
    .flush_apply_valid       (flush_apply_valid),
    .flush_apply_thread      (flush_apply_thread),
    .flush_apply_position    (flush_apply_position),
    .flush_apply_freed       (flush_apply_freed),
    .flush_apply_macro_freed (flush_apply_macro_freed),
    .flush_ignored_event     (flush_ignored_event),
    .bank_flush_valid        (bank_flush_valid),
    .bank_flush_thread       (bank_flush_thread),
    .bank_flush_base         (bank_flush_base),
    .bank_flush_end          (bank_flush_end),
    .bank_flush_wrap         (bank_flush_wrap)
  );

  rob_occupancy u_occupancy (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .reset                   (reset),
    .ports_open              (ports_open),
    .tail                    (tail),
    .head                    (head),
    .alloc_event_valid       (alloc_event_valid),
    .alloc_event_thread      (alloc_event_thread),
    .alloc_event_count       (alloc_event_count),
    .alloc_event_macros      (alloc_event_macros),
    .group_pending_valid     (group_pending_valid),
    .group_pending_kept      (group_pending_kept),
    .group_pending_thread    (group_pending_thread),
    .group_pending_count     (group_pending_count),
    .group_taken             (group_taken),
    .retire_event_valid      (retire_event_valid),
    .retire_event_macros     (retire_event_macros),
    .flush_apply_valid       (flush_apply_valid),
    .flush_apply_thread      (flush_apply_thread),
    .flush_apply_macro_freed (flush_apply_macro_freed),
    .count_completed         (count_completed),
    .count_flushed           (count_flushed),
    .fe_llc_wait             (fe_llc_wait),
    .iq_occupancy            (iq_occupancy),
    .normal_cap              (normal_cap),
    .extended_cap            (extended_cap),
    .incomplete_threshold    (incomplete_threshold),
    .gate_on_margin          (gate_on_margin),
    .gate_off_margin         (gate_off_margin),
    .iq_share_on             (iq_share_on),
    .iq_share_off            (iq_share_off),
    .disp_ready              (disp_ready),
    .fe_fetch_gate           (fe_fetch_gate),
    .thread_count            (thread_count),
    .thread_incomplete       (thread_incomplete),
    .extended_holder         (extended_holder),
    .fetch_gate              (fetch_gate)
  );

  rob_config u_config (
    .clk                  (clk),
    .rst_n                (rst_n),
    .reset                (reset),
    .ports_open           (ports_open),
    .cfg_req_valid        (cfg_req_valid),
    .cfg_req_data         (cfg_req_data),
    .cfg_req_ready        (cfg_req_ready),
    .cfg_rsp_valid        (cfg_rsp_valid),
    .cfg_rsp_data         (cfg_rsp_data),
    .cfg_rsp_ready        (cfg_rsp_ready),
    .normal_cap           (normal_cap),
    .extended_cap         (extended_cap),
    .incomplete_threshold (incomplete_threshold),
    .gate_on_margin       (gate_on_margin),
    .gate_off_margin      (gate_off_margin),
    .iq_share_on          (iq_share_on),
    .iq_share_off         (iq_share_off),
    .thread_count         (thread_count),
    .thread_incomplete    (thread_incomplete),
    .extended_holder      (extended_holder),
    .fetch_gate           (fetch_gate),
    .stray_event_count    (stray_event_count),
    .flush_ignored_event  (flush_ignored_event)
  );

  // Per-bank slices of the macro vectors
  logic [BANKS-1:0][3:0]   bank_offer_valid;
  logic [BANKS-1:0][23:0]  bank_offer_row;
  logic [BANKS-1:0][1:0]   bank_alloc_valid;
  logic [BANKS-1:0][11:0]  bank_alloc_row;
  logic [BANKS-1:0][1:0]   bank_alloc_thread;
  logic [BANKS-1:0][15:0]  bank_alloc_position;
  logic [BANKS-1:0][127:0] bank_alloc_payload;
  logic [BANKS-1:0][1:0]   bank_gather_valid;
  logic [BANKS-1:0][11:0]  bank_gather_row;
  logic [BANKS-1:0][15:0]  bank_gather_position;
  logic [BANKS-1:0][1:0]   bank_gather_done;
  logic [BANKS-1:0][7:0]   bank_gather_exception;
  logic [BANKS-1:0][1:0]   bank_read_valid;
  logic [BANKS-1:0][11:0]  bank_read_row;
  logic [BANKS-1:0][127:0] bank_read_payload;
  logic [BANKS-1:0][1:0]   bank_free_valid;
  logic [BANKS-1:0][11:0]  bank_free_row;
  logic [BANKS-1:0][15:0]  bank_count_completed;
  logic [BANKS-1:0][3:0]   bank_count_stray;
  logic [BANKS-1:0][7:0]   bank_count_flushed;
  logic [BANKS-1:0][SCAN_CHAINS_BANK-1:0] bank_scan_in;
  logic [BANKS-1:0][SCAN_CHAINS_BANK-1:0] bank_scan_out;

  assign bank_alloc_thread = alloc_thread;
  assign count_completed = bank_count_completed;
  assign count_stray = bank_count_stray;
  assign count_flushed = bank_count_flushed;

  for (genvar b = 0; b < BANKS; b++) begin : g_slice
    for (genvar h = 0; h < 2; h++) begin : g_half
      localparam int M = BANKS * h + b;

      for (genvar s = 0; s < 2; s++) begin : g_slot
        assign alloc_offer_valid[2 * M + s] = bank_offer_valid[b][2 * h + s];
        assign alloc_offer_row[ROW_BITS * (2 * M + s) +: ROW_BITS] = bank_offer_row[b][ROW_BITS * (2 * h + s) +: ROW_BITS];
      end

      assign bank_alloc_valid[b][h] = alloc_valid[M];
      assign bank_alloc_row[b][ROW_BITS * h +: ROW_BITS] = alloc_row[ROW_BITS * M +: ROW_BITS];
      assign bank_alloc_position[b][POSITION_BITS * h +: POSITION_BITS] = alloc_position[POSITION_BITS * M +: POSITION_BITS];
      assign bank_alloc_payload[b][PAYLOAD_BITS * h +: PAYLOAD_BITS] = alloc_payload[PAYLOAD_BITS * M +: PAYLOAD_BITS];

      assign bank_gather_valid[b][h] = gather_valid[M];
      assign bank_gather_row[b][ROW_BITS * h +: ROW_BITS] = gather_row[ROW_BITS * M +: ROW_BITS];
      assign bank_gather_position[b][POSITION_BITS * h +: POSITION_BITS] = gather_position[POSITION_BITS * M +: POSITION_BITS];
      assign gather_done[M] = bank_gather_done[b][h];
      assign gather_exception[EXCEPTION_BITS * M +: EXCEPTION_BITS] = bank_gather_exception[b][EXCEPTION_BITS * h +: EXCEPTION_BITS];

      assign bank_read_valid[b][h] = read_valid[M];
      assign bank_read_row[b][ROW_BITS * h +: ROW_BITS] = read_row[ROW_BITS * M +: ROW_BITS];
      assign read_payload[PAYLOAD_BITS * M +: PAYLOAD_BITS] = bank_read_payload[b][PAYLOAD_BITS * h +: PAYLOAD_BITS];

      assign bank_free_valid[b][h] = free_valid[M];
      assign bank_free_row[b][ROW_BITS * h +: ROW_BITS] = free_row[ROW_BITS * M +: ROW_BITS];
    end

    assign bank_scan_in[b] = scan_in[SCAN_CHAINS_TOP + SCAN_CHAINS_BANK * b +: SCAN_CHAINS_BANK];
    assign scan_out[SCAN_CHAINS_TOP + SCAN_CHAINS_BANK * b +: SCAN_CHAINS_BANK] = bank_scan_out[b];
  end

  // The top's own chains are stitched by the flow
  logic top_scan_unused;

  assign scan_out[SCAN_CHAINS_TOP-1:0] = '0;
  assign top_scan_unused = ^scan_in[SCAN_CHAINS_TOP-1:0];

  // Event fields that no unit here needs
  logic event_unused;

  assign event_unused = ^{flush_apply_freed, retire_event_thread, retire_event_count};

  // Banks
  rob_bank u_bank0 (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .bank_id          (2'd0),
    .scan_en          (scan_en),
    .scan_in          (bank_scan_in[0]),
    .scan_out         (bank_scan_out[0]),
    .alloc_offer_valid (bank_offer_valid[0]),
    .alloc_offer_row  (bank_offer_row[0]),
    .alloc_valid      (bank_alloc_valid[0]),
    .alloc_row        (bank_alloc_row[0]),
    .alloc_thread     (bank_alloc_thread[0]),
    .alloc_position   (bank_alloc_position[0]),
    .alloc_payload    (bank_alloc_payload[0]),
    .cmp_valid        (cmp_pin_valid),
    .cmp_index        (cmp_pin_index),
    .cmp_exception    (cmp_pin_exception),
    .count_completed  (bank_count_completed[0]),
    .count_stray      (bank_count_stray[0]),
    .flush_valid      (bank_flush_valid),
    .flush_thread     (bank_flush_thread),
    .flush_base       (bank_flush_base),
    .flush_end        (bank_flush_end),
    .flush_wrap       (bank_flush_wrap),
    .count_flushed    (bank_count_flushed[0]),
    .gather_valid     (bank_gather_valid[0]),
    .gather_row       (bank_gather_row[0]),
    .gather_thread    (gather_thread),
    .gather_position  (bank_gather_position[0]),
    .gather_done      (bank_gather_done[0]),
    .gather_exception (bank_gather_exception[0]),
    .read_valid       (bank_read_valid[0]),
    .read_row         (bank_read_row[0]),
    .read_payload     (bank_read_payload[0]),
    .free_valid       (bank_free_valid[0]),
    .free_row         (bank_free_row[0])
  );

  rob_bank u_bank1 (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .bank_id          (2'd1),
    .scan_en          (scan_en),
    .scan_in          (bank_scan_in[1]),
    .scan_out         (bank_scan_out[1]),
    .alloc_offer_valid (bank_offer_valid[1]),
    .alloc_offer_row  (bank_offer_row[1]),
    .alloc_valid      (bank_alloc_valid[1]),
    .alloc_row        (bank_alloc_row[1]),
    .alloc_thread     (bank_alloc_thread[1]),
    .alloc_position   (bank_alloc_position[1]),
    .alloc_payload    (bank_alloc_payload[1]),
    .cmp_valid        (cmp_pin_valid),
    .cmp_index        (cmp_pin_index),
    .cmp_exception    (cmp_pin_exception),
    .count_completed  (bank_count_completed[1]),
    .count_stray      (bank_count_stray[1]),
    .flush_valid      (bank_flush_valid),
    .flush_thread     (bank_flush_thread),
    .flush_base       (bank_flush_base),
    .flush_end        (bank_flush_end),
    .flush_wrap       (bank_flush_wrap),
    .count_flushed    (bank_count_flushed[1]),
    .gather_valid     (bank_gather_valid[1]),
    .gather_row       (bank_gather_row[1]),
    .gather_thread    (gather_thread),
    .gather_position  (bank_gather_position[1]),
    .gather_done      (bank_gather_done[1]),
    .gather_exception (bank_gather_exception[1]),
    .read_valid       (bank_read_valid[1]),
    .read_row         (bank_read_row[1]),
    .read_payload     (bank_read_payload[1]),
    .free_valid       (bank_free_valid[1]),
    .free_row         (bank_free_row[1])
  );

  rob_bank u_bank2 (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .bank_id          (2'd2),
    .scan_en          (scan_en),
    .scan_in          (bank_scan_in[2]),
    .scan_out         (bank_scan_out[2]),
    .alloc_offer_valid (bank_offer_valid[2]),
    .alloc_offer_row  (bank_offer_row[2]),
    .alloc_valid      (bank_alloc_valid[2]),
    .alloc_row        (bank_alloc_row[2]),
    .alloc_thread     (bank_alloc_thread[2]),
    .alloc_position   (bank_alloc_position[2]),
    .alloc_payload    (bank_alloc_payload[2]),
    .cmp_valid        (cmp_pin_valid),
    .cmp_index        (cmp_pin_index),
    .cmp_exception    (cmp_pin_exception),
    .count_completed  (bank_count_completed[2]),
    .count_stray      (bank_count_stray[2]),
    .flush_valid      (bank_flush_valid),
    .flush_thread     (bank_flush_thread),
    .flush_base       (bank_flush_base),
    .flush_end        (bank_flush_end),
    .flush_wrap       (bank_flush_wrap),
    .count_flushed    (bank_count_flushed[2]),
    .gather_valid     (bank_gather_valid[2]),
    .gather_row       (bank_gather_row[2]),
    .gather_thread    (gather_thread),
    .gather_position  (bank_gather_position[2]),
    .gather_done      (bank_gather_done[2]),
    .gather_exception (bank_gather_exception[2]),
    .read_valid       (bank_read_valid[2]),
    .read_row         (bank_read_row[2]),
    .read_payload     (bank_read_payload[2]),
    .free_valid       (bank_free_valid[2]),
    .free_row         (bank_free_row[2])
  );

  rob_bank u_bank3 (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .bank_id          (2'd3),
    .scan_en          (scan_en),
    .scan_in          (bank_scan_in[3]),
    .scan_out         (bank_scan_out[3]),
    .alloc_offer_valid (bank_offer_valid[3]),
    .alloc_offer_row  (bank_offer_row[3]),
    .alloc_valid      (bank_alloc_valid[3]),
    .alloc_row        (bank_alloc_row[3]),
    .alloc_thread     (bank_alloc_thread[3]),
    .alloc_position   (bank_alloc_position[3]),
    .alloc_payload    (bank_alloc_payload[3]),
    .cmp_valid        (cmp_pin_valid),
    .cmp_index        (cmp_pin_index),
    .cmp_exception    (cmp_pin_exception),
    .count_completed  (bank_count_completed[3]),
    .count_stray      (bank_count_stray[3]),
    .flush_valid      (bank_flush_valid),
    .flush_thread     (bank_flush_thread),
    .flush_base       (bank_flush_base),
    .flush_end        (bank_flush_end),
    .flush_wrap       (bank_flush_wrap),
    .count_flushed    (bank_count_flushed[3]),
    .gather_valid     (bank_gather_valid[3]),
    .gather_row       (bank_gather_row[3]),
    .gather_thread    (gather_thread),
    .gather_position  (bank_gather_position[3]),
    .gather_done      (bank_gather_done[3]),
    .gather_exception (bank_gather_exception[3]),
    .read_valid       (bank_read_valid[3]),
    .read_row         (bank_read_row[3]),
    .read_payload     (bank_read_payload[3]),
    .free_valid       (bank_free_valid[3]),
    .free_row         (bank_free_row[3])
  );

endmodule
