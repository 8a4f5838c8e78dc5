// Dispatch takes rename's group into the pin register and in the next cycle
// steers lane k onto the offered row of payload macro (tail + k)[2:0]. A macro
// granted in the cycle before gets its second offered row, because the bank
// pops its queue only one edge after a grant. The allocation, tag and list
// write registers load at the edge after the transfer, except the third list
// row of a misaligned group, which waits one edge in the spill register and
// is merged with the thread's next group when that group follows at once.
module rob_dispatch
  import rob_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           reset,
  input  logic           scan_en,

  input  logic           disp_valid,
  input  logic [1:0]     disp_thread,
  input  logic [7:0]     disp_lane_valid,
  input  logic [511:0]   disp_payload,
  input  logic [3:0]     disp_ready,
  output logic [3:0]     group_taken,

  output logic           iq_tag_valid,
  output logic [1:0]     iq_tag_thread,
  output logic [7:0]     iq_tag_position,
  output logic [7:0]     iq_tag_lane_valid,
  output logic [71:0]    iq_tag_index,

  input  logic [15:0]    alloc_offer_valid,
  input  logic [95:0]    alloc_offer_row,
  output logic [7:0]     alloc_valid,
  output logic [47:0]    alloc_row,
  output logic [7:0]     alloc_thread,
  output logic [63:0]    alloc_position,
  output logic [511:0]   alloc_payload,

  input  logic [31:0]    head,
  input  logic [31:0]    front,
  output logic [31:0]    tail,
  output logic [31:0]    written_tail,

  input  logic           flush_pin_valid,
  input  logic [1:0]     flush_pin_thread,
  input  logic [7:0]     flush_pin_position,

  output logic           alloc_event_valid,
  output logic [1:0]     alloc_event_thread,
  output logic [3:0]     alloc_event_count,
  output logic [7:0]     alloc_event_macros,
  output logic           group_pending_valid,
  output logic           group_pending_kept,
  output logic [1:0]     group_pending_thread,
  output logic [3:0]     group_pending_count,

  output logic [7:0]     write_enable,
  output logic [39:0]    write_row,
  output logic [287:0]   write_data,
  output logic [31:0]    write_mask
);

  localparam int LIST_MACROS = 2 * THREADS;

  // Ops in a run of lane valids
  function automatic logic [3:0] run_length(input logic [LANES-1:0] run);
    logic [3:0] length;
    length = 4'd0;
    for (int k = 0; k < LANES; k++) begin
      if (run[k]) begin
        length = 4'(k + 1);
      end
    end
    return length;
  endfunction

  // Pin register
  logic                                 disp_transfer;
  logic                                 pin_clk;
  logic                                 pin_valid;
  logic [1:0]                           pin_thread;
  logic [LANES-1:0]                     pin_lane_valid;
  logic [LANES-1:0][PAYLOAD_BITS-1:0]   pin_payload;

  assign disp_transfer = disp_valid & disp_ready[disp_thread] & rst_n;

  rob_clock_gate u_pin_gate (
    .clk       (clk),
    .enable    (disp_transfer),
    .scan_en   (scan_en),
    .gated_clk (pin_clk)
  );

  // Thread of a group taken at this edge, for the next disp_ready
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      group_taken[t] = disp_valid & disp_ready[t] & (disp_thread == 2'(t));
    end
  end

  // An empty group transfers but is dropped here, so it gets no tag
  always_ff @(posedge clk) begin
    pin_valid <= disp_transfer & disp_lane_valid[0];
  end

  always_ff @(posedge pin_clk) begin
    pin_thread <= disp_thread;
    pin_lane_valid <= disp_lane_valid;
    pin_payload <= disp_payload;
  end

  // Thread state
  logic [THREADS-1:0][POSITION_BITS-1:0] head_by_thread;
  logic [THREADS-1:0][POSITION_BITS-1:0] tail_q;
  logic [THREADS-1:0][POSITION_BITS-1:0] tail_next;
  logic [THREADS-1:0][POSITION_BITS-1:0] landing_q;
  logic [THREADS-1:0][POSITION_BITS-1:0] landing_next;
  logic [THREADS-1:0][POSITION_BITS-1:0] written_tail_q;
  logic [THREADS-1:0][POSITION_BITS-1:0] written_tail_next;

  assign head_by_thread = head;
  assign tail = tail_q;
  assign written_tail = written_tail_q;

  // Flush range test and new tail, the same as rob_flush makes, so that tail
  // moves at f+1. Each thread is tested in parallel to keep the thread mux
  // off the adders.
  logic [THREADS-1:0][POSITION_BITS-1:0] front_by_thread;
  logic [7:0]                            flush_base;
  logic [THREADS-1:0][POSITION_BITS-1:0] flush_new_tail;
  logic [THREADS-1:0][POSITION_BITS-1:0] flush_offset;
  logic [THREADS-1:0]                    flush_hit;

  assign front_by_thread = front;
  assign flush_base = flush_pin_position + 8'd1;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      logic [7:0] offset;
      logic [7:0] retired;
      logic [7:0] live;
      offset = flush_base - head_by_thread[t];
      retired = front_by_thread[t] - head_by_thread[t];
      live = tail_q[t] - head_by_thread[t];
      flush_hit[t] = flush_pin_valid & (flush_pin_thread == 2'(t)) & (offset <= live);
      flush_new_tail[t] = offset < retired ? front_by_thread[t] : flush_base;
      flush_offset[t] = offset < retired ? retired : offset;
    end
  end

  // Group in the pin register
  logic                          discard;
  logic                          go;
  logic [THREADS-1:0]            thread_hot;
  logic [THREADS-1:0][LANES-1:0] rotation_q;
  logic [LANES-1:0]              rotation_hot;
  logic [7:0]                    group_tail;
  logic [4:0]                    group_upper_next;
  logic [3:0]                    group_count;

  assign discard = flush_pin_valid & (flush_pin_thread == pin_thread);
  assign go = pin_valid & ~discard;
  assign group_count = run_length(pin_lane_valid);
  assign group_upper_next = group_tail[7:3] + 5'd1;

  // rotation_q holds tail[2:0] of each thread one-hot, so that the steering
  // selects below are wiring of one AND-OR level off flops
  always_comb begin
    group_tail = '0;
    rotation_hot = '0;
    for (int t = 0; t < THREADS; t++) begin
      thread_hot[t] = pin_thread == 2'(t);
      group_tail = group_tail | (tail_q[t] & {POSITION_BITS{thread_hot[t]}});
      rotation_hot = rotation_hot | (rotation_q[t] & {LANES{thread_hot[t]}});
    end
  end

  // The payload selects load every bit of the alloc payload register, so
  // they are decoded from the tail bits on a net of their own and the
  // control logic keeps the lightly loaded rotation_hot.
  logic [LANES-1:0] payload_rotation;

  assign payload_rotation = 8'b0000_0001 << group_tail[2:0];

  // Steering: macro m takes lane j when the rotation is (m - j) mod 8
  logic [MACROS-1:0]                      alloc_valid_q;
  logic [MACROS-1:0]                      granted;
  logic [MACROS-1:0]                      offer_ok;
  logic [MACROS-1:0][ROW_BITS-1:0]        offer_row;
  logic [MACROS-1:0][PAYLOAD_BITS-1:0]    macro_payload;
  logic [MACROS-1:0][POSITION_BITS-1:0]   macro_position;
  logic [MACROS-1:0][INDEX_BITS-1:0]      macro_index;
  logic [LANES-1:0][INDEX_BITS-1:0]       lane_index;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      logic lane_on;
      logic wrapped;
      logic slot;
      lane_on = 1'b0;
      macro_payload[m] = '0;
      for (int j = 0; j < LANES; j++) begin
        lane_on = lane_on | (rotation_hot[(m - j) & 7] & pin_lane_valid[j]);
        macro_payload[m] = macro_payload[m] | (pin_payload[j] & {PAYLOAD_BITS{payload_rotation[(m - j) & 7]}});
      end
      granted[m] = go & lane_on;

      // positions below the rotation belong to the next group of eight
      wrapped = 1'b0;
      for (int r = m + 1; r < LANES; r++) begin
        wrapped = wrapped | rotation_hot[r];
      end
      macro_position[m] = {wrapped ? group_upper_next : group_tail[7:3], 3'(m)};

      slot = alloc_valid_q[m];
      offer_ok[m] = alloc_offer_valid[2 * m + int'(slot)];
      offer_row[m] = alloc_offer_row[ROW_BITS * (2 * m + int'(slot)) +: ROW_BITS];
      macro_index[m] = {offer_row[m], 3'(m)};
    end

    // lane k comes from macro (rotation + k) mod 8
    for (int k = 0; k < LANES; k++) begin
      lane_index[k] = '0;
      for (int m = 0; m < MACROS; m++) begin
        lane_index[k] = lane_index[k] | (macro_index[m] & {INDEX_BITS{rotation_hot[(m - k) & 7]}});
      end
    end
  end

  // Checks wait for the first reset, because the registers start unknown
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // Every granted macro must hold a valid row in the slot we take
  always_ff @(posedge clk) begin
    if (checking && go) begin
      granted_offer_valid : assert ((granted & ~offer_ok) == '0);
    end
  end

  // List rows of the group
  logic [1:0][LIST_SLOTS-1:0]             half_granted;
  logic [1:0][LIST_SLOTS-1:0][INDEX_BITS-1:0] half_data;
  logic [1:0][LIST_SLOTS-1:0]             now_mask;
  logic [1:0][LIST_ROW_BITS-1:0]          now_row;
  logic [LIST_SLOTS-1:0]                  from_start;
  logic                                   first_half;
  logic [LIST_ROW_BITS-1:0]               first_row;
  logic [LIST_ROW_BITS-1:0]               next_row;
  logic [LIST_SLOTS-1:0]                  spill_mask_next;

  assign half_granted = granted;
  assign half_data = macro_index;
  assign first_half = group_tail[2];
  assign first_row = group_tail[7:3];
  assign next_row = first_row + 5'd1;

  always_comb begin
    for (int s = 0; s < LIST_SLOTS; s++) begin
      from_start[s] = 2'(s) >= group_tail[1:0];
    end
    for (int h = 0; h < 2; h++) begin
      if (first_half == 1'(h)) begin
        now_mask[h] = half_granted[h] & from_start;
      end else begin
        now_mask[h] = half_granted[h];
      end
    end
    now_row[0] = first_half ? next_row : first_row;
    now_row[1] = first_row;
    spill_mask_next = half_granted[first_half] & ~from_start;
  end

  // Spill register for the third row of a misaligned group
  logic                                   spill_valid;
  logic [1:0]                             spill_thread;
  logic                                   spill_half;
  logic [LIST_ROW_BITS-1:0]               spill_row;
  logic [LIST_SLOTS-1:0]                  spill_mask;
  logic [LIST_SLOTS-1:0][INDEX_BITS-1:0]  spill_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      spill_valid <= 1'b0;
    end else begin
      spill_valid <= |spill_mask_next;
    end
    spill_thread <= pin_thread;
    spill_half <= first_half;
    spill_row <= next_row;
    spill_mask <= spill_mask_next;
    spill_data <= half_data[first_half];
  end

  // List write port, list macro 2T + h
  logic [LIST_MACROS-1:0]                          enable_next;
  logic [LIST_MACROS-1:0][LIST_ROW_BITS-1:0]       row_next;
  logic [LIST_MACROS-1:0][LIST_SLOTS-1:0]          mask_next;
  logic [LIST_MACROS-1:0][LIST_SLOTS-1:0][INDEX_BITS-1:0] data_next;
  logic [LIST_MACROS-1:0]                          merge_row_ok;

  always_comb begin
    for (int n = 0; n < LIST_MACROS; n++) begin
      logic                  group_here;
      logic                  spill_here;
      logic [LIST_SLOTS-1:0] group_mask;
      group_here = thread_hot[n / 2];
      spill_here = spill_valid & (spill_thread == 2'(n / 2)) & (spill_half == 1'(n % 2));
      group_mask = group_here ? now_mask[n % 2] : '0;
      mask_next[n] = group_mask | (spill_here ? spill_mask : '0);
      enable_next[n] = |mask_next[n];
      row_next[n] = spill_here ? spill_row : now_row[n % 2];
      merge_row_ok[n] = !(spill_here && group_mask != '0) || now_row[n % 2] == spill_row;
      for (int s = 0; s < LIST_SLOTS; s++) begin
        data_next[n][s] = (spill_here & spill_mask[s]) ? spill_data[s] : half_data[n % 2][s];
      end
    end
  end

  // A following group of the spilled thread starts in the spilled row
  always_ff @(posedge clk) begin
    if (checking && !reset) begin
      spill_merge_same_row : assert (&merge_row_ok);
    end
  end

  logic list_clk;

  // Every group writes a row, so this covers every write
  rob_clock_gate u_list_gate (
    .clk       (clk),
    .enable    (go | spill_valid),
    .scan_en   (scan_en),
    .gated_clk (list_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= '0;
    end else begin
      write_enable <= enable_next;
    end
  end

  // Only the row bits of each index are registered. The low three bits name the
  // payload macro, which is fixed by the list macro and slot.
  logic [LIST_MACROS-1:0][LIST_SLOTS-1:0][ROW_BITS-1:0] write_rows;

  always_ff @(posedge list_clk) begin
    write_row <= row_next;
    write_mask <= mask_next;
    for (int n = 0; n < LIST_MACROS; n++) begin
      for (int s = 0; s < LIST_SLOTS; s++) begin
        write_rows[n][s] <= data_next[n][s][INDEX_BITS-1:3];
      end
    end
  end

  always_comb begin
    for (int n = 0; n < LIST_MACROS; n++) begin
      for (int s = 0; s < LIST_SLOTS; s++) begin
        write_data[(n*LIST_SLOTS+s)*INDEX_BITS +: INDEX_BITS] = {write_rows[n][s], 3'(4 * (n % 2) + s)};
      end
    end
  end

  // Tail, landing point of the list writes, written tail. Each thread adds
  // the group to its own tail, so no thread mux sits in front of the adders.
  // A group spills into a third list row when tail[1:0] + ops > 8.
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      logic [7:0] grown;
      logic       spills;
      grown = tail_q[t] + 8'(group_count);
      spills = 4'(tail_q[t][1:0]) + group_count > 4'd8;
      tail_next[t] = tail_q[t];
      landing_next[t] = tail_q[t];
      if (flush_hit[t]) begin
        tail_next[t] = flush_new_tail[t];
        landing_next[t] = flush_new_tail[t];
      end else if (go && thread_hot[t]) begin
        tail_next[t] = grown;
        landing_next[t] = spills ? {grown[7:2], 2'b00} : grown;
      end

      // After a flush the written tail never passes the new tail
      written_tail_next[t] = landing_q[t];
      if (flush_hit[t] && 8'(landing_q[t] - head_by_thread[t]) > flush_offset[t]) begin
        written_tail_next[t] = flush_new_tail[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_q <= '0;
      landing_q <= '0;
      written_tail_q <= '0;
      rotation_q <= {THREADS{8'b0000_0001}};
    end else begin
      tail_q <= tail_next;
      landing_q <= landing_next;
      written_tail_q <= written_tail_next;
      for (int t = 0; t < THREADS; t++) begin
        rotation_q[t] <= 8'b0000_0001 << tail_next[t][2:0];
      end
    end
  end

  // Allocation and tag registers
  logic group_clk;

  rob_clock_gate u_group_gate (
    .clk       (clk),
    .enable    (go),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_valid_q <= '0;
    end else begin
      alloc_valid_q <= granted;
    end
    iq_tag_valid <= rst_n & go;
  end

  assign alloc_valid = alloc_valid_q;

  always_ff @(posedge group_clk) begin
    alloc_row <= offer_row;
    alloc_position <= macro_position;
    alloc_payload <= macro_payload;
    alloc_thread <= {BANKS{pin_thread}};
    iq_tag_thread <= pin_thread;
    iq_tag_position <= group_tail;
    iq_tag_lane_valid <= pin_lane_valid;
    iq_tag_index <= lane_index;
  end

  // Events
  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_event_valid <= 1'b0;
    end else begin
      alloc_event_valid <= go;
    end
    alloc_event_thread <= pin_thread;
    alloc_event_count <= group_count;
    alloc_event_macros <= granted;
  end

  assign group_pending_valid = pin_valid;
  assign group_pending_kept = go;
  assign group_pending_thread = pin_thread;
  assign group_pending_count = group_count;

endmodule
