// Bank partition of the reorder buffer: entry state, free rows and two payload macros.
// Half h holds the even (h = 0) or odd (h = 1) macro numbers of the bank. Completion and
// gather inputs are registered here, and the direct inputs go to the units unregistered.
module rob_bank
  import rob_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [1:0]                  bank_id,

  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS_BANK-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS_BANK-1:0] scan_out,

  output logic [3:0]                  alloc_offer_valid,
  output logic [23:0]                 alloc_offer_row,
  input  logic [1:0]                  alloc_valid,
  input  logic [11:0]                 alloc_row,
  input  logic [1:0]                  alloc_thread,
  input  logic [15:0]                 alloc_position,
  input  logic [127:0]                alloc_payload,

  input  logic [7:0]                  cmp_valid,
  input  logic [71:0]                 cmp_index,
  input  logic [31:0]                 cmp_exception,
  output logic [15:0]                 count_completed,
  output logic [3:0]                  count_stray,

  input  logic                        flush_valid,
  input  logic [1:0]                  flush_thread,
  input  logic [7:0]                  flush_base,
  input  logic [7:0]                  flush_end,
  input  logic                        flush_wrap,
  output logic [7:0]                  count_flushed,

  input  logic [1:0]                  gather_valid,
  input  logic [11:0]                 gather_row,
  input  logic [1:0]                  gather_thread,
  input  logic [15:0]                 gather_position,
  output logic [1:0]                  gather_done,
  output logic [7:0]                  gather_exception,

  input  logic [1:0]                  read_valid,
  input  logic [11:0]                 read_row,
  output logic [127:0]                read_payload,

  input  logic [1:0]                  free_valid,
  input  logic [11:0]                 free_row
);

  localparam int ROWS = ROWS_PER_MACRO;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // Reset register
  logic rst_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  // Completion input registers, gated per port
  logic [LANES-1:0] cmp_valid_q;
  logic [LANES-1:0][INDEX_BITS-1:0] cmp_index_q;
  logic [LANES-1:0][EXCEPTION_BITS-1:0] cmp_exception_q;

  always_ff @(posedge clk) begin
    cmp_valid_q <= cmp_valid;
  end

  for (genvar p = 0; p < LANES; p++) begin : g_cmp
    logic cmp_clk;
    logic [INDEX_BITS-1:0] index_q;
    logic [EXCEPTION_BITS-1:0] exception_q;

    rob_clock_gate u_gate (
      .clk       (clk),
      .enable    (cmp_valid[p]),
      .scan_en   (scan_en),
      .gated_clk (cmp_clk)
    );

    always_ff @(posedge cmp_clk) begin
      index_q <= cmp_index[INDEX_BITS*p +: INDEX_BITS];
      exception_q <= cmp_exception[EXCEPTION_BITS*p +: EXCEPTION_BITS];
    end

    assign cmp_index_q[p] = index_q;
    assign cmp_exception_q[p] = exception_q;
  end

  // Gather input registers
  logic gather_clk;
  logic [1:0] gather_valid_q;
  logic [1:0][ROW_BITS-1:0] gather_row_q;
  logic [THREAD_BITS-1:0] gather_thread_q;
  logic [1:0][POSITION_BITS-1:0] gather_position_q;

  rob_clock_gate u_gather_gate (
    .clk       (clk),
    .enable    (|gather_valid),
    .scan_en   (scan_en),
    .gated_clk (gather_clk)
  );

  always_ff @(posedge clk) begin
    gather_valid_q <= gather_valid;
  end

  always_ff @(posedge gather_clk) begin
    gather_row_q <= gather_row;
    gather_thread_q <= gather_thread;
    gather_position_q <= gather_position;
  end

  // Units
  logic [1:0][1:0] offer_valid;
  logic [1:0][1:0][ROW_BITS-1:0] offer_row;
  logic [1:0][ROWS-1:0] release_row;
  logic [1:0][ROWS-1:0] entry_valid;
  logic [1:0][ROWS-1:0][THREAD_BITS-1:0] entry_thread;
  logic [1:0][ROWS-1:0][POSITION_BITS-1:0] entry_position;
  logic [1:0][ROWS-1:0] entry_done;
  logic [1:0][ROWS-1:0][EXCEPTION_BITS-1:0] entry_exception;

  rob_bank_freemap u_freemap (
    .clk         (clk),
    .reset       (reset),
    .alloc_valid (alloc_valid),
    .release_row (release_row),
    .offer_valid (offer_valid),
    .offer_row   (offer_row)
  );

  assign alloc_offer_valid = offer_valid;
  assign alloc_offer_row = offer_row;

  rob_bank_entries u_entries (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .bank_id         (bank_id),
    .alloc_valid     (alloc_valid),
    .alloc_row       (alloc_row),
    .alloc_thread    (alloc_thread),
    .alloc_position  (alloc_position),
    .cmp_valid       (cmp_valid_q),
    .cmp_index       (cmp_index_q),
    .cmp_exception   (cmp_exception_q),
    .count_completed (count_completed),
    .count_stray     (count_stray),
    .flush_valid     (flush_valid),
    .flush_thread    (flush_thread),
    .flush_base      (flush_base),
    .flush_end       (flush_end),
    .flush_wrap      (flush_wrap),
    .count_flushed   (count_flushed),
    .free_valid      (free_valid),
    .free_row        (free_row),
    .release_row     (release_row),
    .entry_valid     (entry_valid),
    .entry_thread    (entry_thread),
    .entry_position  (entry_position),
    .entry_done      (entry_done),
    .entry_exception (entry_exception)
  );

  rob_bank_gather u_gather (
    .clk              (clk),
    .reset            (reset),
    .gather_valid     (gather_valid_q),
    .gather_row       (gather_row_q),
    .gather_thread    (gather_thread_q),
    .gather_position  (gather_position_q),
    .entry_valid      (entry_valid),
    .entry_thread     (entry_thread),
    .entry_position   (entry_position),
    .entry_done       (entry_done),
    .entry_exception  (entry_exception),
    .gather_done      (gather_done),
    .gather_exception (gather_exception)
  );

  // Payload macros. Shift scrambles the top's grant and read registers, which can name one
  // row on both ports at one edge, so both ports are held off while scan_en is high.
  for (genvar h = 0; h < 2; h++) begin : g_payload
    rob_sram_64x64 u_sram (
      .clk          (clk),
      .write_enable (alloc_valid[h] & ~scan_en),
      .write_row    (alloc_row[ROW_BITS*h +: ROW_BITS]),
      .write_data   (alloc_payload[PAYLOAD_BITS*h +: PAYLOAD_BITS]),
      .read_enable  (read_valid[h] & ~scan_en),
      .read_row     (read_row[ROW_BITS*h +: ROW_BITS]),
      .read_data    (read_payload[PAYLOAD_BITS*h +: PAYLOAD_BITS])
    );
  end

  // Checks wait until reset has been seen at two edges in a row. The registers start
  // unknown, and the top's reset flop ahead of this bank's can hold a stray high for
  // one edge before the real reset arrives.
  logic reset_seen = 1'b0;
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset;
    if (reset && reset_seen) begin
      checking <= 1'b1;
    end
  end

  // A grant always names the current slot 0, because the top takes slot 1 only
  // when its previous grant is still to be popped here. A free names a live entry.
  always_ff @(posedge clk) begin
    if (checking && !reset) begin
      for (int h = 0; h < 2; h++) begin
        if (alloc_valid[h]) begin
          assert (offer_valid[h][0] && alloc_row[ROW_BITS*h +: ROW_BITS] == offer_row[h][0]);
        end
        if (free_valid[h]) begin
          assert (entry_valid[h][free_row[ROW_BITS*h +: ROW_BITS]]);
        end
      end
    end
  end

endmodule
