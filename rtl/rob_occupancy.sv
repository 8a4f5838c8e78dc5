// Occupancy keeps each thread's incomplete ops, a count of free rows in every
// payload macro, the extended-cap holder and the fetch gates, and loads
// disp_ready from them. A thread is ready when a full group fits under its
// current cap after every group that may still be on its way, and when each
// macro has a free row for every group that can be steered before the count
// next sees them. Freed rows are counted back three edges after the bank
// frees them, by which time the bank's offer queue has taken them in.
module rob_occupancy
  import rob_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset,
  input  logic        ports_open,

  input  logic [31:0] tail,
  input  logic [31:0] head,

  input  logic        alloc_event_valid,
  input  logic [1:0]  alloc_event_thread,
  input  logic [3:0]  alloc_event_count,
  input  logic [7:0]  alloc_event_macros,
  input  logic        group_pending_valid,
  input  logic        group_pending_kept,
  input  logic [1:0]  group_pending_thread,
  input  logic [3:0]  group_pending_count,
  input  logic [3:0]  group_taken,

  input  logic        retire_event_valid,
  input  logic [7:0]  retire_event_macros,

  input  logic        flush_apply_valid,
  input  logic [1:0]  flush_apply_thread,
  input  logic [47:0] flush_apply_macro_freed,

  input  logic [63:0] count_completed,
  input  logic [31:0] count_flushed,

  input  logic [3:0]  fe_llc_wait,
  input  logic [27:0] iq_occupancy,

  input  logic [7:0]  normal_cap,
  input  logic [7:0]  extended_cap,
  input  logic [7:0]  incomplete_threshold,
  input  logic [7:0]  gate_on_margin,
  input  logic [7:0]  gate_off_margin,
  input  logic [6:0]  iq_share_on,
  input  logic [6:0]  iq_share_off,

  output logic [3:0]  disp_ready,
  output logic [3:0]  fe_fetch_gate,

  output logic [31:0] thread_count,
  output logic [31:0] thread_incomplete,
  output logic [3:0]  extended_holder,
  output logic [3:0]  fetch_gate
);

  localparam int FREE_BITS = $clog2(ROWS_PER_MACRO + 1);
  localparam int FREE_DELAY = 3;

  // Front-end pin registers
  logic [THREADS-1:0]      llc_wait_q;
  logic [THREADS-1:0][6:0] iq_occupancy_q;

  always_ff @(posedge clk) begin
    llc_wait_q <= fe_llc_wait;
    iq_occupancy_q <= iq_occupancy;
  end

  // Live ops per thread
  logic [THREADS-1:0][POSITION_BITS-1:0] head_by_thread;
  logic [THREADS-1:0][POSITION_BITS-1:0] tail_by_thread;
  logic [THREADS-1:0][POSITION_BITS-1:0] count_now;
  logic [THREADS-1:0][POSITION_BITS-1:0] count_q;

  assign head_by_thread = head;
  assign tail_by_thread = tail;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      count_now[t] = tail_by_thread[t] - head_by_thread[t];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= '0;
    end else begin
      count_q <= count_now;
    end
  end

  // Incomplete ops: up at allocation, down at completion and for a flush.
  // The banks' counts come over a long wire, so their sums are registered
  // first and incomplete_q is corrected at f+5 for a flush at f.
  logic [BANKS-1:0][THREADS-1:0][3:0]    completed_by_bank;
  logic [BANKS-1:0][7:0]                 flushed_by_bank;
  logic [THREADS-1:0][5:0]               completed_sum;
  logic [THREADS-1:0][5:0]               completed_q;
  logic [7:0]                            flushed_sum;
  logic [7:0]                            flushed_q;
  logic [2:0]                            flush_delay_valid;
  logic [2:0][1:0]                       flush_delay_thread;
  logic [THREADS-1:0][7:0]               incomplete_q;
  logic [THREADS-1:0][7:0]               incomplete_next;

  assign completed_by_bank = count_completed;
  assign flushed_by_bank = count_flushed;

  always_comb begin
    flushed_sum = '0;
    for (int b = 0; b < BANKS; b++) begin
      flushed_sum = flushed_sum + flushed_by_bank[b];
    end
    for (int t = 0; t < THREADS; t++) begin
      completed_sum[t] = '0;
      for (int b = 0; b < BANKS; b++) begin
        completed_sum[t] = completed_sum[t] + 6'(completed_by_bank[b][t]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      completed_q <= '0;
      flushed_q <= '0;
      flush_delay_valid <= '0;
    end else begin
      completed_q <= completed_sum;
      flushed_q <= flushed_sum;
      flush_delay_valid <= {flush_delay_valid[1:0], flush_apply_valid};
    end
    flush_delay_thread <= {flush_delay_thread[1:0], flush_apply_thread};
  end

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      logic [7:0] added;
      logic [7:0] removed;
      added = (alloc_event_valid && alloc_event_thread == 2'(t)) ? 8'(alloc_event_count) : 8'd0;
      removed = (flush_delay_valid[2] && flush_delay_thread[2] == 2'(t)) ? flushed_q : 8'd0;
      incomplete_next[t] = incomplete_q[t] + added - 8'(completed_q[t]) - removed;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      incomplete_q <= '0;
    end else begin
      incomplete_q <= incomplete_next;
    end
  end

  // Free rows per macro
  logic [MACROS-1:0]                         granted_rows;
  logic [FREE_DELAY-1:0][MACROS-1:0]         retire_delay;
  logic [FREE_DELAY-1:0][MACROS-1:0][5:0]    flush_delay;
  logic [MACROS-1:0][FREE_BITS-1:0]          free_q;

  assign granted_rows = alloc_event_macros & {MACROS{alloc_event_valid}};

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_delay <= '0;
      flush_delay <= '0;
    end else begin
      retire_delay <= {retire_delay[FREE_DELAY-2:0], retire_event_macros & {MACROS{retire_event_valid}}};
      flush_delay <= {flush_delay[FREE_DELAY-2:0], flush_apply_valid ? flush_apply_macro_freed : 48'd0};
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (reset) begin
        free_q[m] <= FREE_BITS'(ROWS_PER_MACRO);
      end else begin
        free_q[m] <= free_q[m]
                     - FREE_BITS'(granted_rows[m])
                     + FREE_BITS'(retire_delay[FREE_DELAY-1][m])
                     + FREE_BITS'(flush_delay[FREE_DELAY-1][m]);
      end
    end
  end

  // Pool check. The groups that may still take a row before free_q sees them
  // are the allocation event, the pin register and a transfer at this edge.
  // group_taken comes late from the pins, so both outcomes are computed and
  // it only picks one at the end, here and in the cap check below.
  logic [MACROS-1:0] macro_ok_idle;
  logic [MACROS-1:0] macro_ok_taken;
  logic              pool_ok;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      logic [FREE_BITS-1:0] groups_ahead;
      groups_ahead = FREE_BITS'(granted_rows[m]) + FREE_BITS'(group_pending_valid);
      macro_ok_idle[m] = free_q[m] > groups_ahead;
      macro_ok_taken[m] = free_q[m] > groups_ahead + FREE_BITS'(1);
    end
    pool_ok = (group_taken != '0) ? &macro_ok_taken : &macro_ok_idle;
  end

  // Cap check: count + ops on their way + 8 <= cap, a group taken at this
  // edge counted as eight. count_q is a cycle old, so the group of the
  // allocation event is added; a retire it misses only makes the check
  // stricter. A group in the pin register counts even when the flush beside
  // it discards it, which at worst holds disp_ready low one more cycle and
  // keeps the flush pin registers out of this path.
  logic [THREADS-1:0]      holder_q;
  logic [THREADS-1:0][7:0] cap_now;
  logic [THREADS-1:0]      fits_cap;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      logic [5:0] ahead;
      logic [8:0] room_idle;
      logic [8:0] room_taken;
      cap_now[t] = holder_q[t] ? extended_cap : normal_cap;
      ahead = 6'd8;
      if (alloc_event_valid && alloc_event_thread == 2'(t)) begin
        ahead = ahead + 6'(alloc_event_count);
      end
      if (group_pending_valid && group_pending_thread == 2'(t)) begin
        ahead = ahead + 6'(group_pending_count);
      end
      room_idle = {1'b0, cap_now[t]} - {3'd0, ahead};
      room_taken = room_idle - 9'd8;
      if (group_taken[t]) begin
        fits_cap[t] = !room_taken[8] && count_q[t] <= room_taken[7:0];
      end else begin
        fits_cap[t] = !room_idle[8] && count_q[t] <= room_idle[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    disp_ready <= {THREADS{rst_n & ports_open & pool_ok}} & fits_cap;
  end

  // Normal-cap test of the extended cap. It counts exactly the ops taken, so
  // it leaves out the group at this edge, whose size is not known yet, and a
  // group in the pin register that the flush there discards.
  logic [THREADS-1:0] over_normal;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      logic [5:0] ahead;
      logic [8:0] normal_room;
      ahead = 6'd8;
      if (alloc_event_valid && alloc_event_thread == 2'(t)) begin
        ahead = ahead + 6'(alloc_event_count);
      end
      if (group_pending_kept && group_pending_thread == 2'(t)) begin
        ahead = ahead + 6'(group_pending_count);
      end
      normal_room = {1'b0, normal_cap} - {3'd0, ahead};
      over_normal[t] = normal_room[8] || count_q[t] > normal_room[7:0];
    end
  end

  // Extended cap: held by at most one thread, lowest qualifying thread first.
  // The normal-cap condition is taken from a register to keep the ready
  // arithmetic and the grant in separate cycles.
  logic [THREADS-1:0] held_by_normal_q;
  logic [THREADS-1:0] below_threshold;
  logic [THREADS-1:0] qualify;
  logic [THREADS-1:0] holder_next;

  // Incomplete ops include the groups that incomplete_q will only count later
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      logic [9:0] incomplete_now;
      incomplete_now = 10'(incomplete_q[t]);
      if (alloc_event_valid && alloc_event_thread == 2'(t)) begin
        incomplete_now = incomplete_now + 10'(alloc_event_count);
      end
      if (group_pending_kept && group_pending_thread == 2'(t)) begin
        incomplete_now = incomplete_now + 10'(group_pending_count);
      end
      below_threshold[t] = incomplete_now < 10'(incomplete_threshold);
    end
    qualify = llc_wait_q & held_by_normal_q & below_threshold;
    if (holder_q != '0) begin
      holder_next = holder_q & llc_wait_q & below_threshold;
    end else begin
      holder_next = qualify & (~qualify + 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      holder_q <= '0;
      held_by_normal_q <= '0;
    end else begin
      holder_q <= holder_next;
      held_by_normal_q <= over_normal;
    end
  end

  // Fetch gate against the current cap; a margin above the cap counts as 0
  logic [THREADS-1:0][7:0] on_limit_q;
  logic [THREADS-1:0][7:0] off_limit_q;
  logic [THREADS-1:0]      gate_q;
  logic [THREADS-1:0]      gate_next;

  always_ff @(posedge clk) begin
    for (int t = 0; t < THREADS; t++) begin
      on_limit_q[t] <= (cap_now[t] >= gate_on_margin) ? cap_now[t] - gate_on_margin : 8'd0;
      off_limit_q[t] <= (cap_now[t] >= gate_off_margin) ? cap_now[t] - gate_off_margin : 8'd0;
    end
  end

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      logic raise;
      logic lower;
      raise = count_q[t] >= on_limit_q[t] || iq_occupancy_q[t] >= iq_share_on;
      lower = count_q[t] < off_limit_q[t] && iq_occupancy_q[t] < iq_share_off;
      gate_next[t] = raise || (gate_q[t] && !lower);
    end
  end

  always_ff @(posedge clk) begin
    gate_q <= gate_next & {THREADS{rst_n & ~reset}};
  end

  assign fe_fetch_gate = gate_q;
  assign fetch_gate = gate_q;
  assign thread_count = count_q;
  assign thread_incomplete = incomplete_q;
  assign extended_holder = holder_q;

endmodule
