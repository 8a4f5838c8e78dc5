// Entry state of both halves of a bank: valid, thread, position, done and exception code.
// Allocation writes an entry, the registered completion ports whose index names this
// bank mark entries done, and a free or a matching flush clears valid and returns the
// row to the free map. The completion and flush counts are added up one cycle later.
module rob_bank_entries
  import rob_pkg::*;
(
  input  logic                                               clk,
  input  logic                                               reset,
  input  logic                                               scan_en,
  input  logic [1:0]                                         bank_id,

  input  logic [1:0]                                         alloc_valid,
  input  logic [1:0][ROW_BITS-1:0]                           alloc_row,
  input  logic [THREAD_BITS-1:0]                             alloc_thread,
  input  logic [1:0][POSITION_BITS-1:0]                      alloc_position,

  input  logic [LANES-1:0]                                   cmp_valid,
  input  logic [LANES-1:0][INDEX_BITS-1:0]                   cmp_index,
  input  logic [LANES-1:0][EXCEPTION_BITS-1:0]               cmp_exception,
  output logic [THREADS-1:0][3:0]                            count_completed,
  output logic [3:0]                                         count_stray,

  input  logic                                               flush_valid,
  input  logic [THREAD_BITS-1:0]                             flush_thread,
  input  logic [POSITION_BITS-1:0]                           flush_base,
  input  logic [POSITION_BITS-1:0]                           flush_end,
  input  logic                                               flush_wrap,
  output logic [7:0]                                         count_flushed,

  input  logic [1:0]                                         free_valid,
  input  logic [1:0][ROW_BITS-1:0]                           free_row,

  output logic [1:0][ROWS_PER_MACRO-1:0]                     release_row,
  output logic [1:0][ROWS_PER_MACRO-1:0]                     entry_valid,
  output logic [1:0][ROWS_PER_MACRO-1:0][THREAD_BITS-1:0]    entry_thread,
  output logic [1:0][ROWS_PER_MACRO-1:0][POSITION_BITS-1:0]  entry_position,
  output logic [1:0][ROWS_PER_MACRO-1:0]                     entry_done,
  output logic [1:0][ROWS_PER_MACRO-1:0][EXCEPTION_BITS-1:0] entry_exception
);

  localparam int ROWS = ROWS_PER_MACRO;
  localparam int PORTS = LANES;

  localparam int ENTRIES = 2 * ROWS;
  localparam int TRIPLES = (ENTRIES + 2) / 3;

  // Adder tree over up to 128 small numbers
  function automatic logic [7:0] add_up(input logic [127:0][7:0] values);
    logic [127:0][7:0] sum;
    sum = values;
    for (int width = 64; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        sum[i] = sum[2*i] + sum[2*i+1];
      end
    end
    add_up = sum[0];
  endfunction

  function automatic logic [7:0] count_ones(input logic [PORTS-1:0] bits);
    logic [127:0][7:0] values;
    values = '0;
    for (int i = 0; i < PORTS; i++) begin
      values[i] = 8'(bits[i]);
    end
    count_ones = add_up(values);
  endfunction

  // Allocation and free decode
  logic [1:0][ROWS-1:0] alloc_hit;
  logic [1:0][ROWS-1:0] free_hit;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int r = 0; r < ROWS; r++) begin
        alloc_hit[h][r] = alloc_valid[h] && alloc_row[h] == ROW_BITS'(r);
        free_hit[h][r] = free_valid[h] && free_row[h] == ROW_BITS'(r);
      end
    end
  end

  // Flush range [base, end), which passes 255 when wrap is set. The top sends the end
  // and the wrap bit rather than a span, so that no adder sits ahead of the compare.
  logic [1:0][ROWS-1:0] flush_match;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int r = 0; r < ROWS; r++) begin
        logic above_base;
        logic below_end;
        logic in_range;
        above_base = entry_position[h][r] >= flush_base;
        below_end = entry_position[h][r] < flush_end;
        in_range = above_base ? (flush_wrap || below_end) : (flush_wrap && below_end);
        flush_match[h][r] = flush_valid && entry_valid[h][r] && entry_thread[h][r] == flush_thread && in_range;
      end
    end
  end

  assign release_row = free_hit | flush_match;

  // Completion ports naming this bank; a port repeats when a lower port names its entry
  logic [PORTS-1:0] port_named;
  logic [PORTS-1:0] port_repeat;
  logic [PORTS-1:0][1:0][ROWS-1:0] port_hit;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_named[p] = cmp_valid[p] && cmp_index[p][1:0] == bank_id;
    end
    for (int p = 0; p < PORTS; p++) begin
      port_repeat[p] = 1'b0;
      for (int q = 0; q < p; q++) begin
        if (port_named[q] && cmp_index[q][INDEX_BITS-1:2] == cmp_index[p][INDEX_BITS-1:2]) begin
          port_repeat[p] = 1'b1;
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int h = 0; h < 2; h++) begin
        for (int r = 0; r < ROWS; r++) begin
          port_hit[p][h][r] = port_named[p] && cmp_index[p][2] == 1'(h) && cmp_index[p][INDEX_BITS-1:3] == ROW_BITS'(r);
        end
      end
    end
  end

  // Done and exception code to write, from the lowest port naming each entry
  logic [1:0][ROWS-1:0] completion_set;
  logic [1:0][ROWS-1:0][EXCEPTION_BITS-1:0] completion_code;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int r = 0; r < ROWS; r++) begin
        logic named;
        logic [EXCEPTION_BITS-1:0] code;
        named = 1'b0;
        code = '0;
        for (int p = 0; p < PORTS; p++) begin
          if (port_hit[p][h][r] && !port_repeat[p]) begin
            named = 1'b1;
            code = code | cmp_exception[p];
          end
        end
        completion_set[h][r] = named && entry_valid[h][r] && !entry_done[h][r];
        completion_code[h][r] = code;
      end
    end
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= alloc_hit | (entry_valid & ~release_row);
    end
  end

  // Gated entry fields: thread and position load at allocation only, done and
  // exception at allocation or at the completion that sets done
  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic alloc_clk;
      logic state_clk;
      logic [THREAD_BITS-1:0] thread;
      logic [POSITION_BITS-1:0] position;
      logic done;
      logic [EXCEPTION_BITS-1:0] exception;

      rob_clock_gate u_alloc_gate (
        .clk       (clk),
        .enable    (alloc_hit[h][r]),
        .scan_en   (scan_en),
        .gated_clk (alloc_clk)
      );

      rob_clock_gate u_state_gate (
        .clk       (clk),
        .enable    (alloc_hit[h][r] || completion_set[h][r]),
        .scan_en   (scan_en),
        .gated_clk (state_clk)
      );

      always_ff @(posedge alloc_clk) begin
        thread <= alloc_thread;
        position <= alloc_position[h];
      end

      always_ff @(posedge state_clk) begin
        done <= !alloc_hit[h][r];
        exception <= alloc_hit[h][r] ? '0 : completion_code[h][r];
      end

      assign entry_thread[h][r] = thread;
      assign entry_position[h][r] = position;
      assign entry_done[h][r] = done;
      assign entry_exception[h][r] = exception;
    end
  end

  // Flushed entries, and how many of them were not done in each group of three.
  // The groups are added up before the register because the count of all the
  // entries would not fit the next cycle.
  logic flush_clk;
  logic flush_seen;
  logic [1:0][ROWS-1:0] flushed;
  logic [ENTRIES-1:0] open_entries;
  logic [TRIPLES-1:0][1:0] open_triples;
  logic [TRIPLES-1:0][1:0] flushed_open;

  assign open_entries = flush_match & ~entry_done;

  always_comb begin
    for (int g = 0; g < TRIPLES; g++) begin
      open_triples[g] = '0;
      for (int i = 3 * g; i < 3 * g + 3 && i < ENTRIES; i++) begin
        open_triples[g] = open_triples[g] + 2'(open_entries[i]);
      end
    end
  end

  rob_clock_gate u_flush_gate (
    .clk       (clk),
    .enable    (flush_valid),
    .scan_en   (scan_en),
    .gated_clk (flush_clk)
  );

  always_ff @(posedge flush_clk) begin
    flushed <= flush_match;
    flushed_open <= open_triples;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_seen <= 1'b0;
    end else begin
      flush_seen <= flush_valid;
    end
  end

  logic [127:0][7:0] open_counts;

  always_comb begin
    open_counts = '0;
    for (int g = 0; g < TRIPLES; g++) begin
      open_counts[g] = 8'(flushed_open[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !flush_seen) begin
      count_flushed <= '0;
    end else begin
      count_flushed <= add_up(open_counts);
    end
  end

  // Completions that count: the entry's first completion, unless a free or a
  // flush releases the entry at the same edge. Each entry keeps its own bit for a
  // cycle and the bits are added up per thread behind the register, so no port has
  // to look its entry's thread up across the bank. The flush compare comes in late,
  // so its drop is taken from the flushed entries after the edge.
  logic [ENTRIES-1:0] counted_next;
  logic [ENTRIES-1:0] counted;
  logic [ENTRIES-1:0] flushed_entries;
  logic [ENTRIES-1:0][THREAD_BITS-1:0] counted_thread;

  assign counted_next = completion_set & ~free_hit;
  assign flushed_entries = flush_seen ? flushed : '0;
  assign counted_thread = entry_thread;

  // Ones in sixteen bits, added in pairs
  function automatic logic [3:0] count_sixteen(input logic [15:0] bits);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;
    for (int i = 0; i < 8; i++) begin
      pairs[i] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = 3'(pairs[2*i]) + 3'(pairs[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = 4'(quads[2*i]) + 4'(quads[2*i+1]);
    end
    count_sixteen = octets[0] + octets[1];
  endfunction

  // Ones in up to 128 entries' bits, sixteen at a time. No more than eight entries
  // complete at one edge, so four bits hold every sum.
  function automatic logic [3:0] count_entries(input logic [127:0] bits);
    logic [7:0][3:0] groups;
    logic [3:0][3:0] pairs;
    logic [1:0][3:0] quads;
    for (int g = 0; g < 8; g++) begin
      groups[g] = count_sixteen(bits[16*g +: 16]);
    end
    for (int i = 0; i < 4; i++) begin
      pairs[i] = groups[2*i] + groups[2*i+1];
    end
    for (int i = 0; i < 2; i++) begin
      quads[i] = pairs[2*i] + pairs[2*i+1];
    end
    count_entries = quads[0] + quads[1];
  endfunction

  // Per-port state for the stray count. A port whose entry the flush released at
  // the decode edge is dropped, looked up in the flushed entries after the edge.
  logic port_clk;
  logic [PORTS-1:0] named_q;
  logic [PORTS-1:0][INDEX_BITS-3:0] entry_q;
  logic [1:0][63:0] flushed_rows;
  logic [PORTS-1:0] dropped;

  rob_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (|port_named),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      named_q <= '0;
    end else begin
      named_q <= port_named;
    end
  end

  always_ff @(posedge port_clk) begin
    counted <= counted_next;
    for (int p = 0; p < PORTS; p++) begin
      entry_q[p] <= cmp_index[p][INDEX_BITS-1:2];
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      flushed_rows[h] = 64'(flushed[h]);
    end
    for (int p = 0; p < PORTS; p++) begin
      dropped[p] = named_q[p] && flush_seen && flushed_rows[entry_q[p][0]][entry_q[p][ROW_BITS:1]];
    end
  end

  // Every named port either completes, is dropped or is stray
  logic [ENTRIES-1:0] completed;
  logic [THREADS-1:0][3:0] completed_sum;
  logic [3:0] completed_total;

  assign completed = counted & ~flushed_entries;
  assign completed_total = count_entries(128'(completed));

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      logic [ENTRIES-1:0] bits;
      for (int e = 0; e < ENTRIES; e++) begin
        bits[e] = completed[e] && counted_thread[e] == THREAD_BITS'(t);
      end
      completed_sum[t] = count_entries(128'(bits));
    end
  end

  always_ff @(posedge clk) begin
    if (reset || named_q == '0) begin
      count_completed <= '0;
      count_stray <= '0;
    end else begin
      count_completed <= completed_sum;
      count_stray <= 4'(count_ones(named_q)) - completed_total - 4'(count_ones(dropped));
    end
  end

endmodule
