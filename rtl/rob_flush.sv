// Flush registers the flush at the pins and in the next cycle judges it
// against the thread's head and tail. An applied flush goes out to the banks
// as the window of positions to free, [base, end) with a wrap bit, and to the rest of the top with the
// number of ops and rows it frees in each macro. Any other flush is only
// counted.
module rob_flush
  import rob_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset,
  input  logic        ports_open,

  input  logic        flush_valid,
  input  logic [1:0]  flush_thread,
  input  logic [7:0]  flush_position,
  output logic        flush_ready,

  output logic        flush_pin_valid,
  output logic [1:0]  flush_pin_thread,
  output logic [7:0]  flush_pin_position,

  input  logic [31:0] head,
  input  logic [31:0] front,
  input  logic [31:0] tail,

  output logic        flush_apply_valid,
  output logic [1:0]  flush_apply_thread,
  output logic [7:0]  flush_apply_position,
  output logic [7:0]  flush_apply_freed,
  output logic [47:0] flush_apply_macro_freed,
  output logic        flush_ignored_event,

  output logic        bank_flush_valid,
  output logic [1:0]  bank_flush_thread,
  output logic [7:0]  bank_flush_base,
  output logic [7:0]  bank_flush_end,
  output logic        bank_flush_wrap
);

  // Pin register
  logic flush_transfer;

  assign flush_transfer = flush_valid & flush_ready & rst_n;

  always_ff @(posedge clk) begin
    flush_ready <= rst_n & ports_open;
    flush_pin_valid <= flush_transfer;
    if (flush_transfer) begin
      flush_pin_thread <= flush_thread;
      flush_pin_position <= flush_position;
    end
  end

  // Range test, (p - head + 1) mod 256 <= (tail - head) mod 256, and the freed window
  // with its rows per macro, made for every thread in parallel so that the thread mux
  // comes last. Ops up to front are in the retire output register or gone, and count
  // as retired, so the freed window never starts below front.
  logic [THREADS-1:0][POSITION_BITS-1:0] head_by_thread;
  logic [THREADS-1:0][POSITION_BITS-1:0] front_by_thread;
  logic [THREADS-1:0][POSITION_BITS-1:0] tail_by_thread;
  logic [7:0]                            pin_base;
  logic [THREADS-1:0]                    in_range;
  logic [THREADS-1:0][7:0]               base_by_thread;
  logic [THREADS-1:0][7:0]               span_by_thread;
  logic [THREADS-1:0]                    wrap_by_thread;
  logic [THREADS-1:0][MACROS-1:0][5:0]   macro_freed_by_thread;
  logic                                  applies;
  logic [7:0]                            base;
  logic [7:0]                            freed;
  logic [MACROS-1:0][5:0]                macro_freed;

  assign head_by_thread = head;
  assign front_by_thread = front;
  assign tail_by_thread = tail;
  assign pin_base = flush_pin_position + 8'd1;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      logic [7:0] offset;
      logic [7:0] retired;
      logic [7:0] live;
      offset = pin_base - head_by_thread[t];
      retired = front_by_thread[t] - head_by_thread[t];
      live = tail_by_thread[t] - head_by_thread[t];
      in_range[t] = offset <= live;
      base_by_thread[t] = offset < retired ? front_by_thread[t] : pin_base;
      span_by_thread[t] = tail_by_thread[t] - base_by_thread[t];
      wrap_by_thread[t] = tail_by_thread[t] < base_by_thread[t];
      for (int m = 0; m < MACROS; m++) begin
        logic [2:0] distance;
        distance = 3'(m) - base_by_thread[t][2:0];
        macro_freed_by_thread[t][m] = {1'b0, span_by_thread[t][7:3]} + {5'd0, distance < span_by_thread[t][2:0]};
      end
    end
    applies = flush_pin_valid & in_range[flush_pin_thread];
    base = base_by_thread[flush_pin_thread];
    freed = span_by_thread[flush_pin_thread];
    macro_freed = macro_freed_by_thread[flush_pin_thread];
  end

  // Applied flush and ignored-flush event; the fields load at every edge
  always_ff @(posedge clk) begin
    if (reset) begin
      flush_apply_valid <= 1'b0;
      bank_flush_valid <= 1'b0;
      flush_ignored_event <= 1'b0;
    end else begin
      flush_apply_valid <= applies;
      bank_flush_valid <= applies;
      flush_ignored_event <= flush_pin_valid & ~applies;
    end
    flush_apply_thread <= flush_pin_thread;
    flush_apply_position <= base - 8'd1;
    flush_apply_freed <= freed;
    flush_apply_macro_freed <= macro_freed;
    bank_flush_thread <= flush_pin_thread;
    bank_flush_base <= base;
    bank_flush_end <= tail_by_thread[flush_pin_thread];
    bank_flush_wrap <= wrap_by_thread[flush_pin_thread];
  end

endmodule
