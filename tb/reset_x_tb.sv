// Four-state reset testbench for rob_top, run by scripts/reset_x.py
`timescale 1ns / 1ps

module reset_x_tb;
  localparam int SCAN_CHAINS = 20;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 64;
  localparam int TRAFFIC_CYCLES = 256;
  localparam int SECOND_IDLE_CYCLES = 32;
  localparam int PENDING_DEPTH = 1024;

  // Ports

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic disp_valid = 1'b0;
  logic [1:0] disp_thread = '0;
  logic [7:0] disp_lane_valid = '0;
  logic [511:0] disp_payload = '0;
  logic [3:0] disp_ready;
  logic iq_tag_valid;
  logic [1:0] iq_tag_thread;
  logic [7:0] iq_tag_position;
  logic [7:0] iq_tag_lane_valid;
  logic [71:0] iq_tag_index;
  logic [27:0] iq_occupancy = '0;
  logic [7:0] cmp_valid = '0;
  logic [71:0] cmp_index = '0;
  logic [31:0] cmp_exception = '0;
  logic [7:0] cmp_ready;
  logic flush_valid = 1'b0;
  logic [1:0] flush_thread = '0;
  logic [7:0] flush_position = '0;
  logic flush_ready;
  logic ret_valid;
  logic [1:0] ret_thread;
  logic [7:0] ret_lane_valid;
  logic [511:0] ret_payload;
  logic [31:0] ret_exception;
  logic ret_ready = 1'b0;
  logic [3:0] fe_llc_wait = '0;
  logic [3:0] fe_fetch_gate;
  logic cfg_req_valid = 1'b0;
  logic [31:0] cfg_req_data = '0;
  logic cfg_req_ready;
  logic cfg_rsp_valid;
  logic [31:0] cfg_rsp_data;
  logic cfg_rsp_ready = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  rob_top dut (.*);

  always #5 clk = ~clk;

  // Checked outputs, one bit group each

  localparam int WATCHED = 12;
  logic [WATCHED-1:0] unknown;
  int unknown_count [WATCHED];
  int first_unknown [WATCHED];
  string watched_name [WATCHED] = '{
    "disp_ready", "cmp_ready", "flush_ready", "cfg_req_ready", "ret_valid", "iq_tag_valid",
    "cfg_rsp_valid", "fe_fetch_gate", "ret_thread", "ret_lane_valid", "iq_tag_thread",
    "iq_tag_lane_valid"};

  // A field counts only while its valid is high, and an unknown valid counts on its own
  always_comb begin
    unknown[0] = $isunknown(disp_ready);
    unknown[1] = $isunknown(cmp_ready);
    unknown[2] = $isunknown(flush_ready);
    unknown[3] = $isunknown(cfg_req_ready);
    unknown[4] = $isunknown(ret_valid);
    unknown[5] = $isunknown(iq_tag_valid);
    unknown[6] = $isunknown(cfg_rsp_valid);
    unknown[7] = $isunknown(fe_fetch_gate);
    unknown[8] = ret_valid === 1'b1 && $isunknown(ret_thread);
    unknown[9] = ret_valid === 1'b1 && $isunknown(ret_lane_valid);
    unknown[10] = iq_tag_valid === 1'b1 && $isunknown(iq_tag_thread);
    unknown[11] = iq_tag_valid === 1'b1 && $isunknown(iq_tag_lane_valid);
  end

  // Outputs are checked from the first edge that samples rst_n low, the clock gates' enables
  // from the first edge that samples it high
  int cycle = 0;
  bit checking = 1'b0;
  bit released = 1'b0;
  int samples = 0;
  int gate_unknown = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      checking <= 1'b1;
    end else if (checking) begin
      released <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      samples <= samples + 1;
      for (int n = 0; n < WATCHED; n++) begin
        if (unknown[n]) begin
          if (unknown_count[n] == 0) begin
            first_unknown[n] = cycle;
          end
          unknown_count[n] = unknown_count[n] + 1;
        end
      end
    end
  end

  // Traffic on threads 0 to 2, flushes on thread 3

  bit traffic = 1'b0;
  int dispatched = 0;
  int completed = 0;
  int retired = 0;
  int replies = 0;
  int group = 0;
  logic [8:0] pending [PENDING_DEPTH];
  int pending_head = 0;
  int pending_tail = 0;
  int request = 0;

  function automatic logic [31:0] config_request(int number);
    case (number)
      0: return {2'b10, 8'h00, 22'd0};
      1: return {2'b01, 8'h01, 22'd100};
      2: return {2'b10, 8'h08, 22'd0};
      3: return {2'b01, 8'h0C, 22'd0};
      4: return {2'b00, 8'h01, 22'd0};
      default: return {2'b10, 8'h0D, 22'd0};
    endcase
  endfunction

  function automatic int ones(logic [7:0] bits);
    int count = 0;
    for (int k = 0; k < 8; k++) begin
      count += bits[k];
    end
    return count;
  endfunction

  // Transfers at the edge
  always @(posedge clk) begin
    if (rst_n) begin
      if (ret_valid === 1'b1 && ret_ready) begin
        retired <= retired + ones(ret_lane_valid);
      end
      if (cfg_rsp_valid === 1'b1 && cfg_rsp_ready) begin
        replies <= replies + 1;
      end
      if (cfg_req_valid && cfg_req_ready === 1'b1) begin
        request <= request + 1;
      end
      if (disp_valid && disp_ready[disp_thread] === 1'b1) begin
        dispatched <= dispatched + ones(disp_lane_valid);
      end
      completed <= completed + ones(cmp_valid & cmp_ready);
    end
  end

  // Inputs change at the falling edge, from the outputs that the rising edge left
  always @(negedge clk) begin
    int thread;

    if (!rst_n) begin
      pending_head = 0;
      pending_tail = 0;
    end else if (iq_tag_valid === 1'b1) begin
      for (int k = 0; k < 8; k++) begin
        if (iq_tag_lane_valid[k] === 1'b1 && pending_tail - pending_head < PENDING_DEPTH) begin
          pending[pending_tail % PENDING_DEPTH] = iq_tag_index[9*k +: 9];
          pending_tail = pending_tail + 1;
        end
      end
    end

    disp_valid = 1'b0;
    cmp_valid = '0;
    flush_valid = 1'b0;
    if (traffic && rst_n) begin
      thread = group % 3;
      if (disp_ready[thread] === 1'b1 && cycle % 5 != 4) begin
        disp_valid = 1'b1;
        disp_thread = 2'(thread);
        disp_lane_valid = 8'hff >> (group % 8);
        disp_payload = {16{32'(group)}};
        group = group + 1;
      end

      // Completions a few cycles after their tags, up to six a cycle
      for (int k = 0; k < 6; k++) begin
        if (pending_tail - pending_head > 8 && cmp_ready[k] === 1'b1) begin
          cmp_valid[k] = 1'b1;
          cmp_index[9*k +: 9] = pending[pending_head % PENDING_DEPTH];
          cmp_exception[4*k +: 4] = '0;
          pending_head = pending_head + 1;
        end
      end

      // Thread 3 is empty, so head - 1 is applied and any other position ignored
      if (cycle % 40 == 20 && flush_ready === 1'b1) begin
        flush_valid = 1'b1;
        flush_thread = 2'd3;
        flush_position = cycle % 80 == 20 ? 8'hff : 8'd10;
      end

      ret_ready = cycle % 7 != 3;
      cfg_rsp_ready = cycle % 11 != 5;
      fe_llc_wait = cycle % 64 < 32 ? 4'b0001 : 4'b0000;
      iq_occupancy = cycle % 100 < 50 ? {7'd0, 7'd0, 7'd50, 7'd0} : '0;
    end else begin
      // Idle readies stay low, so that a reply or retire register without reset keeps its X
      ret_ready = 1'b0;
      cfg_rsp_ready = 1'b0;
      fe_llc_wait = '0;
      iq_occupancy = '0;
    end

    // One request at a time, raised only against a high ready so that it transfers at once
    cfg_req_valid = 1'b0;
    if (traffic && rst_n && cfg_req_ready === 1'b1 && cycle % 9 == 0) begin
      cfg_req_valid = 1'b1;
      cfg_req_data = config_request(request % 6);
    end
  end

  // Phases: reset from X, idle, traffic, a one-cycle reset, idle
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk) traffic = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b0;
    @(posedge clk);
    @(negedge clk) begin
      rst_n = 1'b1;
      traffic = 1'b0;
    end
    repeat (SECOND_IDLE_CYCLES) @(posedge clk);
    @(negedge clk);

    for (int n = 0; n < WATCHED; n++) begin
      if (unknown_count[n] != 0) begin
        $display("RESETX unknown %s %0d %0d", watched_name[n], unknown_count[n], first_unknown[n]);
      end
    end
    $display("RESETX samples %0d", samples);
    $display("RESETX gates %0d", gate_unknown);
    $display("RESETX traffic %0d %0d %0d %0d", dispatched, completed, retired, replies);
    $display("RESETX done");
    $finish;
  end

endmodule

// The library's clock gate: a latch open while CLK is low, then an AND. An unknown enable
// passes an unknown clock, which a flop takes as an edge, so it is counted instead.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

  always @(posedge CLK) begin
    if (reset_x_tb.released && $isunknown(enable_latch)) begin
      reset_x_tb.gate_unknown = reset_x_tb.gate_unknown + 1;
    end
  end

endmodule
