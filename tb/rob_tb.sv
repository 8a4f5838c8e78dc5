// Kanjiroba-ROB testbench: scripted runs from tests/cases and a scoreboard per thread
`timescale 1ns / 1ps

module rob_tb;
  import rob_pkg::*;

  localparam int SCRIPT_DEPTH = 16384;
  localparam int STREAM_DEPTH = 16384;
  localparam int RING = 4096;
  localparam int CANDIDATES = 1024;
  localparam int STUCK_CYCLES = 2000;
  localparam int LAST_CYCLE = 600000;
  localparam int QUIET_DEFAULT = 40;
  localparam int READY_RISE_LIMIT = 64;
  localparam int RETIRE_BOUND = 64;
  localparam int STRAY_EDGES = 3;
  localparam logic [31:0] NO_POSITION = 32'hFFFF_FFFF;
  localparam logic [31:0] POSITION_FROM_BENCH = 32'hFFFF_FFFE;

  // Command codes, as written by model/make_cases.py
  localparam int C_END = 0, C_DISP = 1, C_CMP = 2, C_FLUSH = 3, C_QUIET = 4, C_CFG = 5;
  localparam int C_CHECK = 6, C_SET = 7, C_WAITRET = 8, C_RESET = 9, C_AUTO = 10;
  localparam int C_DRAIN = 11, C_IDLE = 12, C_BURST = 13, C_WAITSHOWN = 14, C_REBASE = 15;
  localparam int SET_LLC = 0, SET_IQ = 1, SET_RET_READY = 2, SET_RSP_READY = 3, SET_RET_HOLD = 4;
  localparam int ALWAYS = 256;

  // Executor states
  localparam int E_RESET = 0, E_FETCH = 1, E_DISP = 2, E_BUNDLE = 3, E_QUIET = 4, E_CFG = 5;
  localparam int E_WAITRET = 6, E_IDLE = 7, E_BURST = 8, E_AUTO = 9, E_DRAIN = 10;
  localparam int E_DONE = 11, E_WAITSHOWN = 12, E_REBASE = 13;

  // Ring states of a serial
  localparam int S_NONE = 0, S_LIVE = 1, S_RETIRED = 2, S_FLUSHED = 3, S_DISCARDED = 4;

  // Ports

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic disp_valid;
  logic [1:0] disp_thread;
  logic [7:0] disp_lane_valid;
  logic [511:0] disp_payload;
  logic [3:0] disp_ready;
  logic iq_tag_valid;
  logic [1:0] iq_tag_thread;
  logic [7:0] iq_tag_position;
  logic [7:0] iq_tag_lane_valid;
  logic [71:0] iq_tag_index;
  logic [27:0] iq_occupancy;
  logic [7:0] cmp_valid;
  logic [71:0] cmp_index;
  logic [31:0] cmp_exception;
  logic [7:0] cmp_ready;
  logic flush_valid;
  logic [1:0] flush_thread;
  logic [7:0] flush_position;
  logic flush_ready;
  logic ret_valid;
  logic [1:0] ret_thread;
  logic [7:0] ret_lane_valid;
  logic [511:0] ret_payload;
  logic [31:0] ret_exception;
  logic ret_ready;
  logic [3:0] fe_llc_wait;
  logic [3:0] fe_fetch_gate;
  logic cfg_req_valid;
  logic [31:0] cfg_req_data;
  logic cfg_req_ready;
  logic cfg_rsp_valid;
  logic [31:0] cfg_rsp_data;
  logic cfg_rsp_ready;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  rob_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .disp_valid(disp_valid),
    .disp_thread(disp_thread),
    .disp_lane_valid(disp_lane_valid),
    .disp_payload(disp_payload),
    .disp_ready(disp_ready),
    .iq_tag_valid(iq_tag_valid),
    .iq_tag_thread(iq_tag_thread),
    .iq_tag_position(iq_tag_position),
    .iq_tag_lane_valid(iq_tag_lane_valid),
    .iq_tag_index(iq_tag_index),
    .iq_occupancy(iq_occupancy),
    .cmp_valid(cmp_valid),
    .cmp_index(cmp_index),
    .cmp_exception(cmp_exception),
    .cmp_ready(cmp_ready),
    .flush_valid(flush_valid),
    .flush_thread(flush_thread),
    .flush_position(flush_position),
    .flush_ready(flush_ready),
    .ret_valid(ret_valid),
    .ret_thread(ret_thread),
    .ret_lane_valid(ret_lane_valid),
    .ret_payload(ret_payload),
    .ret_exception(ret_exception),
    .ret_ready(ret_ready),
    .fe_llc_wait(fe_llc_wait),
    .fe_fetch_gate(fe_fetch_gate),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_data(cfg_req_data),
    .cfg_req_ready(cfg_req_ready),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_data(cfg_rsp_data),
    .cfg_rsp_ready(cfg_rsp_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings

  string test_name;
  int seed;
  logic verbose;
  real period_ns;
  logic [7:0] run_tag;
  logic [31:0] random_state;

  logic [127:0] script [SCRIPT_DEPTH];
  logic [63:0] stream [STREAM_DEPTH];
  int stream_next [4];

  int cycle;
  int errors;
  logic finished;

  // Scoreboard: ops by thread and position

  logic op_live [4][256];
  logic op_done [4][256];
  logic op_tagged [4][256];
  logic op_held [4][256];
  logic op_scripted [4][256];
  logic [3:0] op_exception [4][256];
  logic [31:0] op_serial [4][256];
  logic [8:0] op_index [4][256];
  logic [7:0] op_epoch [4][256];
  logic op_released [4][256];
  logic op_maybe [4][256];

  // Serials, for commands that name an op
  int ring_state [4][RING];
  int ring_freed_cycle [4][RING];
  logic ring_tagged [4][RING];
  logic [8:0] ring_index [4][RING];

  // Entries
  logic index_live [512];
  logic [1:0] index_thread [512];
  logic [7:0] index_position [512];
  logic index_flushed_now [512];
  logic index_maybe_stray [512];
  int index_guard [512];
  int macro_live [8];

  logic [7:0] head [4];
  logic [7:0] tail [4];
  logic stopped [4];
  logic stop_seen [4];
  logic [7:0] stop_position [4];
  int offer_wait [4];
  logic [31:0] next_serial [4];
  logic [31:0] serial_base [4];
  logic [7:0] position_base [4];
  logic [7:0] epoch;

  // Tags expected one and two edges ahead
  logic pipe_valid [2];
  logic [1:0] pipe_thread [2];
  logic [7:0] pipe_position [2];
  logic [7:0] pipe_lanes [2];
  logic [31:0] pipe_serial [2];

  // Offers held until they transfer
  logic disp_busy;
  logic [31:0] disp_first_serial;
  logic disp_scripted;
  logic [31:0] disp_expect;
  logic [7:0] cmp_busy;
  logic flush_busy;
  logic [31:0] flush_expect;

  // Ops the offers come from
  logic cmp_source_valid [8];
  logic [1:0] cmp_source_thread [8];
  logic [31:0] cmp_source_serial [8];
  logic flush_source_valid;
  logic [31:0] flush_source_serial;

  // Flush waiting on the output register
  logic flush_open;
  logic [1:0] flush_open_thread;
  logic [7:0] flush_open_kept;
  logic [7:0] flush_open_last;
  logic [7:0] flush_open_p;
  int flush_open_cycle;
  logic req_busy;

  // Configuration
  logic cfg_outstanding;
  logic [31:0] cfg_expect_reply, cfg_expect_mask, cfg_pending_reply, cfg_pending_mask;
  logic [7:0] cfg_expect_flags, cfg_pending_flags;
  logic [31:0] cfg_expect_request;
  int stray_count;
  int ignored_count;
  logic [7:0] normal_cap;
  logic [7:0] extended_cap;
  int cap_write_window;

  // Output history for the hold rules
  logic held_ret;
  logic [1:0] held_ret_thread;
  logic [7:0] held_ret_lanes;
  logic [511:0] held_ret_payload;
  logic [31:0] held_ret_exception;
  logic held_rsp;
  logic [31:0] held_rsp_data;
  logic [7:0] cmp_ready_seen;
  logic flush_ready_seen;
  logic ret_idle_unready;
  int ret_hold_thread;
  logic reset_seen;
  logic in_reset;
  int since_reset;
  logic [3:0] llc_recent [4];

  int quiet_cycles;

  // Gate inputs and liveness history by edge, newest at 0
  logic [7:0] gate_registers [8];
  int settings_window;
  logic [7:0] count_history [4][5];
  logic [6:0] iq_history [4][3];
  logic [4:0] steady_history [4];
  logic [3:0] gate_last;
  localparam int ROOM_HISTORY = 12;
  localparam int FAR_UNDER_CAP = 40;
  logic [ROOM_HISTORY-1:0] room_history;

  // Activity, printed at the end of the run
  int total_dispatched, total_retired, total_flushed, total_discarded, total_completed;
  int total_applied, total_ignored, total_stray, total_replies, total_groups, total_checks;
  int peak_live;
  int total_clamped, total_kept_stops, total_released_stops, worst_offer_wait, total_unready_loads;
  int total_transfer_flushes;
  real running_worst;
  logic running_measured;

  // Executor
  int pc;
  int state;
  int bundle_end;
  int wait_cycles;
  int stuck_cycles;
  int reset_cycles;
  int burst_kind;
  int burst_left;
  logic [7:0] burst_position;
  int ret_ready_chance;
  int rsp_ready_chance;

  // Traffic of the bench's own
  logic traffic_on;
  logic dispatch_on;
  logic draining;
  int auto_cycle;
  int auto_cycles;
  logic [3:0] auto_mask;
  logic [3:0] stall_mask;
  logic random_dispatch;
  logic random_completion;
  logic random_iq;
  logic random_llc;
  logic double_completion;
  logic twin_ports;
  logic empty_groups;
  logic stalled_flushes;
  logic interrupts;
  int group_size;
  int figure_kind;
  int stall_limit;
  int exception_rate;
  int flush_rate;
  int idle_rate;
  int reset_at;
  int reset_length;
  int background_next;
  int background_end;
  int window_start;
  int window_alloc;
  int window_retire;
  int stall_dispatched [4];
  logic stall_marked [4];
  int turn;
  logic [1:0] candidate_thread [CANDIDATES];
  logic [7:0] candidate_position [CANDIDATES];
  logic [31:0] candidate_serial [CANDIDATES];
  int candidate_count;
  logic exception_flush_pending [4];
  logic [7:0] exception_flush_position [4];
  int exception_flush_cycle [4];

  // Common functions

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(input int range);
    return int'(next_random() % 32'(range));
  endfunction

  function automatic logic chance(input int per_256);
    if (per_256 >= ALWAYS) return 1'b1;
    return pick(256) < per_256;
  endfunction

  // ret_ready by chance, or low exactly while the held thread's group is shown
  function automatic logic retire_ready_now();
    if (ret_hold_thread >= 0) return !(ret_valid === 1'b1 && ret_thread == 2'(ret_hold_thread));
    return chance(ret_ready_chance);
  endfunction

  function automatic logic [63:0] payload_of(input logic [1:0] thread, input logic [31:0] serial);
    logic [31:0] key, mixed;
    key = {run_tag, thread, serial[21:0]};
    mixed = key;
    mixed ^= mixed >> 16;
    mixed *= 32'h7feb352d;
    mixed ^= mixed >> 15;
    mixed *= 32'h846ca68b;
    mixed ^= mixed >> 16;
    return {mixed, key};
  endfunction

  function automatic int lanes_of(input logic [7:0] lanes);
    int n;
    n = 0;
    while (n < 8 && lanes[n]) n++;
    return n;
  endfunction

  function automatic logic [7:0] count_of(input int thread);
    return tail[thread] - head[thread];
  endfunction

  function automatic int incomplete_of(input int thread);
    int n;
    n = 0;
    for (logic [7:0] position = head[thread]; position != tail[thread]; position++)
      if (!op_done[thread][position]) n++;
    return n;
  endfunction

  function automatic logic index_usable(input logic [8:0] index);
    return int'(index[8:3]) < ENTRIES_PER_BANK / 2;
  endfunction

  function automatic logic pool_has_room();
    for (int m = 0; m < 8; m++)
      if (macro_live[m] >= ENTRIES_PER_BANK / 2) return 1'b0;
    return 1'b1;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
    if (errors >= 10) finish_run();
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("SUMMARY cycles %0d", cycle);
    $display("SUMMARY ops dispatched %0d retired %0d flushed %0d discarded %0d completed %0d stray %0d",
             total_dispatched, total_retired, total_flushed, total_discarded, total_completed, total_stray);
    $display("SUMMARY retire groups %0d, flushes applied %0d ignored %0d, replies %0d, settled checks %0d, peak live %0d",
             total_groups, total_applied, total_ignored, total_replies, total_checks, peak_live);
    $display("SUMMARY flushes ended at a shown group %0d, stops kept %0d released %0d, longest wait for an offer %0d",
             total_clamped, total_kept_stops, total_released_stops, worst_offer_wait);
    $display("SUMMARY flushes at a retire transfer of their thread %0d", total_transfer_flushes);
    $display("SUMMARY groups loaded while ret_ready was low %0d", total_unready_loads);
    // Worst running thread beside stalled ones
    if (running_measured) $display("FIGURE running_thread_retire_per_cycle %0.4f", running_worst);
    if (errors == 0 && state == E_DONE) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors == 0 ? 1 : errors);
    $finish;
  endtask

  // Entries and ops

  task automatic free_index(input logic [8:0] index);
    if (index_live[index]) begin
      index_live[index] = 1'b0;
      macro_live[index[2:0]]--;
    end
  endtask

  task automatic clear_scoreboard();
    for (int t = 0; t < 4; t++) begin
      for (int p = 0; p < 256; p++) begin
        op_live[t][p] = 1'b0;
        op_done[t][p] = 1'b0;
        op_tagged[t][p] = 1'b0;
        op_held[t][p] = 1'b0;
        op_scripted[t][p] = 1'b0;
        op_released[t][p] = 1'b0;
        op_maybe[t][p] = 1'b0;
      end
      head[t] = 8'd0;
      tail[t] = 8'd0;
      stopped[t] = 1'b0;
      stop_seen[t] = 1'b0;
      offer_wait[t] = 0;
      exception_flush_pending[t] = 1'b0;
      stall_marked[t] = 1'b0;
      stall_dispatched[t] = 0;
    end
    for (int i = 0; i < 512; i++) begin
      index_live[i] = 1'b0;
      index_flushed_now[i] = 1'b0;
      index_maybe_stray[i] = 1'b0;
      index_guard[i] = -1;
    end
    flush_open = 1'b0;
    ret_idle_unready = 1'b0;
    for (int m = 0; m < 8; m++) macro_live[m] = 0;
    for (int s = 0; s < 2; s++) pipe_valid[s] = 1'b0;
    candidate_count = 0;
    cfg_outstanding = 1'b0;
    held_ret = 1'b0;
    held_rsp = 1'b0;
    stray_count = 0;
    ignored_count = 0;
    normal_cap = RESET_NORMAL_CAP;
    extended_cap = RESET_EXTENDED_CAP;
    cap_write_window = 0;
    gate_registers[REG_NORMAL_CAP] = RESET_NORMAL_CAP;
    gate_registers[REG_EXTENDED_CAP] = RESET_EXTENDED_CAP;
    gate_registers[REG_GATE_ON_MARGIN] = RESET_GATE_ON_MARGIN;
    gate_registers[REG_GATE_OFF_MARGIN] = RESET_GATE_OFF_MARGIN;
    gate_registers[REG_IQ_SHARE_ON] = 8'(RESET_IQ_SHARE_ON);
    gate_registers[REG_IQ_SHARE_OFF] = 8'(RESET_IQ_SHARE_OFF);
    settings_window = 0;
    room_history = '0;
    for (int t = 0; t < 4; t++) begin
      steady_history[t] = '0;
      for (int h = 0; h < 5; h++) count_history[t][h] = 8'd0;
      for (int h = 0; h < 3; h++) iq_history[t][h] = 7'd0;
    end
    cmp_ready_seen = '0;
    flush_ready_seen = 1'b0;
  endtask

  task automatic add_candidate(input int thread, input logic [7:0] position);
    if (candidate_count < CANDIDATES) begin
      candidate_thread[candidate_count] = 2'(thread);
      candidate_position[candidate_count] = position;
      candidate_serial[candidate_count] = op_serial[thread][position];
      candidate_count++;
    end
  endtask

  // Monitor: runs just before each rising edge and applies that edge's transfers

  task automatic check_reset_outputs();
    if (disp_ready !== 4'd0 || cmp_ready !== 8'd0 || flush_ready !== 1'b0 || cfg_req_ready !== 1'b0)
      fail($sformatf("a ready is high after a reset edge: disp %h cmp %h flush %b cfg %b",
                     disp_ready, cmp_ready, flush_ready, cfg_req_ready));
    if (ret_valid !== 1'b0 || iq_tag_valid !== 1'b0 || cfg_rsp_valid !== 1'b0 || fe_fetch_gate !== 4'd0)
      fail($sformatf("an output is high after a reset edge: ret %b tag %b rsp %b gate %h",
                     ret_valid, iq_tag_valid, cfg_rsp_valid, fe_fetch_gate));
  endtask

  task automatic check_tag();
    int n;
    logic [8:0] index;
    logic [7:0] position;
    if (!pipe_valid[1]) begin
      if (iq_tag_valid !== 1'b0) fail("iq_tag_valid without a dispatch two edges before");
      return;
    end
    if (iq_tag_valid !== 1'b1) begin
      fail($sformatf("no tag one cycle after the transfer of thread %0d position %0d",
                     pipe_thread[1], pipe_position[1]));
      return;
    end
    if (iq_tag_thread !== pipe_thread[1] || iq_tag_position !== pipe_position[1] ||
        iq_tag_lane_valid !== pipe_lanes[1])
      fail($sformatf("tag thread %0d position %0d lanes %b, expected %0d %0d %b",
                     iq_tag_thread, iq_tag_position, iq_tag_lane_valid,
                     pipe_thread[1], pipe_position[1], pipe_lanes[1]));
    n = lanes_of(pipe_lanes[1]);
    for (int k = 0; k < n; k++) begin
      index = iq_tag_index[9*k+:9];
      position = pipe_position[1] + 8'(k);
      if (!index_usable(index)) fail($sformatf("tag index %h names an unused row", index));
      if (index_live[index])
        fail($sformatf("index %h handed out again while thread %0d position %0d is live",
                       index, index_thread[index], index_position[index]));
      // Stray guard, the bank writing this entry at this edge
      if (index_guard[index] >= cycle)
        fail($sformatf("bench rule: index %h handed out %0d edges after a stray completion named it",
                       index, cycle - index_guard[index] + STRAY_EDGES));
      for (int j = 0; j < k; j++)
        if (iq_tag_index[9*j+:9] == index) fail($sformatf("index %h twice in one tag", index));
      // The ops may have been flushed at the edge that loaded the tag
      if (op_live[pipe_thread[1]][position] && op_serial[pipe_thread[1]][position] == pipe_serial[1] + k) begin
        op_tagged[pipe_thread[1]][position] = 1'b1;
        op_index[pipe_thread[1]][position] = index;
        index_live[index] = 1'b1;
        index_thread[index] = pipe_thread[1];
        index_position[index] = position;
        macro_live[index[2:0]]++;
        if (traffic_on) add_candidate(pipe_thread[1], position);
      end
      ring_tagged[pipe_thread[1]][(pipe_serial[1] + k) % RING] = 1'b1;
      ring_index[pipe_thread[1]][(pipe_serial[1] + k) % RING] = index;
    end
  endtask

  task automatic check_retire_offer();
    int thread, n;
    logic [7:0] position;
    logic [3:0] code;
    if (!ret_valid) return;
    thread = ret_thread;
    n = lanes_of(ret_lane_valid);
    if (verbose)
      $display("cycle %0d: thread %0d offers %0d, head %0d count %0d stopped %b ready %b", cycle, thread, n,
               head[thread], count_of(thread), stopped[thread], ret_ready);
    if (n == 0 || ret_lane_valid != 8'((1 << n) - 1)) begin
      fail($sformatf("ret_lane_valid %b is not a run of ones from lane 0", ret_lane_valid));
      return;
    end
    if (stopped[thread]) begin
      fail($sformatf("thread %0d offers ops beyond an exception before its flush", thread));
      return;
    end
    if (n > count_of(thread)) begin
      fail($sformatf("thread %0d offers %0d ops with %0d live", thread, n, count_of(thread)));
      return;
    end
    for (int k = 0; k < 8; k++) begin
      code = ret_exception[4*k+:4];
      if (k >= n) begin
        if (code != 4'd0) fail($sformatf("exception code %h on invalid lane %0d", code, k));
        if (ret_payload[64*k+:64] !== 64'd0)
          fail($sformatf("payload %h on invalid lane %0d", ret_payload[64*k+:64], k));
        continue;
      end
      position = head[thread] + 8'(k);
      if (!op_live[thread][position] || !op_done[thread][position]) begin
        fail($sformatf("thread %0d position %0d offered before it is done", thread, position));
        continue;
      end
      if (ret_payload[64*k+:64] !== payload_of(2'(thread), op_serial[thread][position]))
        fail($sformatf("thread %0d position %0d payload %h, expected %h (serial %0d)", thread,
                       position, ret_payload[64*k+:64],
                       payload_of(2'(thread), op_serial[thread][position]), op_serial[thread][position]));
      if (code != op_exception[thread][position])
        fail($sformatf("thread %0d position %0d exception %h, expected %h", thread, position,
                       code, op_exception[thread][position]));
      if (k < n - 1 && op_exception[thread][position] != 4'd0)
        fail($sformatf("thread %0d group goes on past the exception at position %0d", thread, position));
    end

    // Stop seen on ret_*
    position = head[thread] + 8'(n - 1);
    if (op_live[thread][position] && op_exception[thread][position] != 4'd0 &&
        !op_released[thread][position] && !stop_seen[thread]) begin
      stop_seen[thread] = 1'b1;
      stop_position[thread] = position;
    end
  endtask

  task automatic check_holds();
    if (held_ret) begin
      if (ret_valid !== 1'b1 || ret_thread !== held_ret_thread || ret_lane_valid !== held_ret_lanes ||
          ret_payload !== held_ret_payload || ret_exception !== held_ret_exception)
        fail("retire group changed while ret_ready was low");
    end
    if (held_rsp) begin
      if (cfg_rsp_valid !== 1'b1 || cfg_rsp_data !== held_rsp_data)
        fail("configuration reply changed while cfg_rsp_ready was low");
    end
    // A group may be loaded while ret_ready is low, and is then held by the check above
    if (ret_idle_unready && ret_valid === 1'b1) total_unready_loads++;
    for (int k = 0; k < 8; k++) begin
      if (cmp_ready_seen[k] && cmp_ready[k] !== 1'b1) fail($sformatf("cmp_ready[%0d] fell outside reset", k));
      if (cmp_ready[k] === 1'b1) cmp_ready_seen[k] = 1'b1;
    end
    if (flush_ready_seen && flush_ready !== 1'b1) fail("flush_ready fell outside reset");
    if (flush_ready === 1'b1) flush_ready_seen = 1'b1;
    if (cfg_outstanding && cfg_req_ready !== 1'b0) fail("cfg_req_ready high while a request waits for its reply");
    if (cfg_rsp_valid === 1'b1 && !cfg_outstanding) fail("configuration reply with no request taken");
    if (since_reset == READY_RISE_LIMIT && (cmp_ready !== 8'hFF || flush_ready !== 1'b1 || disp_ready === 4'd0))
      fail("readies did not rise after reset");
  endtask

  // Place of a position from the head, with head - 1 at 0
  function automatic logic [7:0] place(input int thread, input logic [7:0] position);
    return position - head[thread] + 8'd1;
  endfunction

  // Frees the ops after q. A stray counted at the flush's edge on an op freed here is dropped instead.
  task automatic free_after(input int thread, input logic [7:0] q, input int flush_cycle);
    logic [7:0] position;
    logic [8:0] index;
    position = q + 8'd1;
    while (position != tail[thread]) begin
      if (op_tagged[thread][position]) begin
        index = op_index[thread][position];
        free_index(index);
        index_flushed_now[index] = 1'b1;
        if (index_maybe_stray[index]) begin
          index_maybe_stray[index] = 1'b0;
          stray_count--;
          total_stray--;
        end
      end
      op_live[thread][position] = 1'b0;
      op_held[thread][position] = 1'b0;
      op_maybe[thread][position] = 1'b0;
      ring_state[thread][op_serial[thread][position] % RING] = S_FLUSHED;
      ring_freed_cycle[thread][op_serial[thread][position] % RING] = flush_cycle;
      total_flushed++;
      position++;
    end
    tail[thread] = q + 8'd1;
  endtask

  // Stop release
  task automatic finish_flush(input int thread, input logic [7:0] q, input logic [7:0] p);
    if (q != p) total_clamped++;
    if (stop_seen[thread] || stopped[thread]) begin
      if (q == stop_position[thread]) begin
        if (op_live[thread][q]) op_released[thread][q] = 1'b1;
        stop_seen[thread] = 1'b0;
        stopped[thread] = 1'b0;
        total_released_stops++;
      end else if (!stopped[thread] && !op_live[thread][stop_position[thread]]) begin
        stop_seen[thread] = 1'b0;
      end else begin
        total_kept_stops++;
        if (verbose) $display("cycle %0d: flush at %0d keeps thread %0d stopped at %0d", cycle, q, thread,
                              stop_position[thread]);
      end
    end
    if (op_live[thread][q]) op_held[thread][q] = 1'b0;
    exception_flush_pending[thread] = exception_flush_pending[thread] && exception_flush_position[thread] != p;
  endtask

  task automatic apply_flush(output logic [1:0] flushed_thread, output logic flushing);
    int thread, shown, slot;
    logic [7:0] p, kept, last, position;
    logic applied, blocked;
    flushing = flush_valid && flush_ready;
    flushed_thread = flush_thread;
    if (!flushing) return;
    flush_busy = 1'b0;
    thread = flush_thread;
    p = flush_position;
    applied = place(thread, p) <= count_of(thread);
    if (verbose)
      $display("cycle %0d: flush (%0d, %0d) head %0d tail %0d applied %b", cycle, thread, p, head[thread],
               tail[thread], applied);

    // Late flush from a freed op
    if (flush_source_valid) begin
      slot = flush_source_serial % RING;
      if (ring_state[thread][slot] == S_FLUSHED && ring_freed_cycle[thread][slot] <= cycle - 2)
        fail($sformatf("bench rule: flush (%0d, %0d) from serial %0d, freed by the flush %0d edges earlier",
                       thread, p, flush_source_serial, cycle - ring_freed_cycle[thread][slot]));
    end
    if (flush_expect != NO_POSITION && flush_expect != 32'(applied))
      fail($sformatf("flush (%0d, %0d): bench judges applied=%b, model %0d", thread, p, applied, flush_expect));
    flush_expect = NO_POSITION;
    if (ret_valid && ret_ready && ret_thread == 2'(thread)) total_transfer_flushes++;
    if (!applied) begin
      if (ignored_count < 16'hFFFF) ignored_count++;
      total_ignored++;
      return;
    end
    total_applied++;

    // A group in the output register at this edge counts as retired
    kept = p;
    shown = 0;
    if (ret_valid && ret_thread == 2'(thread)) begin
      shown = lanes_of(ret_lane_valid);
      last = head[thread] + 8'(shown - 1);
      if (place(thread, last) > place(thread, kept)) kept = last;
    end

    // So does one that the register loads at this edge, which is seen after it. The register is
    // taken as able to load whenever it is empty, whatever ret_ready, since that has its own check.
    last = kept;
    blocked = (ret_valid && !ret_ready) || stopped[thread] ||
              (shown > 0 && op_exception[thread][head[thread] + 8'(shown - 1)] != 4'd0 &&
               !op_released[thread][head[thread] + 8'(shown - 1)]);
    position = head[thread] + 8'(shown);
    for (int k = 0; k < 8 && !blocked && position != tail[thread]; k++) begin
      if (!op_live[thread][position] || !op_done[thread][position]) break;
      if (place(thread, position) > place(thread, kept)) begin
        last = position;
        op_maybe[thread][position] = 1'b1;
      end
      if (op_exception[thread][position] != 4'd0) break;
      position++;
    end
    free_after(thread, last, cycle);
    if (last != kept) begin
      flush_open = 1'b1;
      flush_open_thread = 2'(thread);
      flush_open_kept = kept;
      flush_open_last = last;
      flush_open_p = p;
      flush_open_cycle = cycle;
    end else
      finish_flush(thread, kept, p);
  endtask

  // The output register after a flush's edge shows which of the ops it may have loaded stay
  task automatic resolve_flush();
    int thread, n;
    logic [7:0] q, shown_last, position;
    if (!flush_open) return;
    flush_open = 1'b0;
    thread = flush_open_thread;
    q = flush_open_kept;
    if (ret_valid && ret_thread == 2'(thread)) begin
      n = lanes_of(ret_lane_valid);
      shown_last = head[thread] + 8'(n - 1);
      if (n > 0 && place(thread, shown_last) > place(thread, q) &&
          place(thread, shown_last) <= place(thread, flush_open_last))
        q = shown_last;
    end
    position = flush_open_kept + 8'd1;
    while (position != flush_open_last + 8'd1) begin
      op_maybe[thread][position] = 1'b0;
      if (place(thread, position) <= place(thread, q) && op_tagged[thread][position])
        index_maybe_stray[op_index[thread][position]] = 1'b0;
      position++;
    end
    if (verbose) $display("cycle %0d: flush (%0d, %0d) ends at %0d", cycle, thread, flush_open_p, q);
    free_after(thread, q, flush_open_cycle);
    finish_flush(thread, q, flush_open_p);
    count_history[thread][0] = count_of(thread);
  endtask

  task automatic apply_retire();
    int thread, n;
    logic [7:0] position;
    logic [63:0] expected;
    logic [3:0] last;
    held_ret = ret_valid && !ret_ready;
    ret_idle_unready = !ret_valid && !ret_ready;
    held_ret_thread = ret_thread;
    held_ret_lanes = ret_lane_valid;
    held_ret_payload = ret_payload;
    held_ret_exception = ret_exception;
    if (!(ret_valid && ret_ready)) return;
    thread = ret_thread;
    n = lanes_of(ret_lane_valid);
    if (n == 0 || n > count_of(thread) || stopped[thread]) begin
      fail($sformatf("thread %0d group of %0d taken against the rules above", thread, n));
      return;
    end
    last = 4'd0;
    for (int k = 0; k < n; k++) begin
      position = head[thread] + 8'(k);
      if (op_scripted[thread][position]) begin
        // Ops that the model marks optional may have been freed with a split held group
        forever begin
          while (stream[stream_next[thread]][63:56] != 8'hFF && stream[stream_next[thread]][63:56] != 8'(thread))
            stream_next[thread]++;
          expected = stream[stream_next[thread]];
          if (!expected[15] || expected[63:56] == 8'hFF ||
              (expected[55:48] == op_epoch[thread][position] &&
               expected[47:16] == op_serial[thread][position] - serial_base[thread]))
            break;
          stream_next[thread]++;
        end
        if (expected[63:56] == 8'hFF)
          fail($sformatf("thread %0d retired serial %0d beyond the expected stream", thread,
                         op_serial[thread][position] - serial_base[thread]));
        else begin
          if (expected[55:48] != op_epoch[thread][position] ||
              expected[47:16] != op_serial[thread][position] - serial_base[thread] ||
              expected[3:0] != op_exception[thread][position])
            fail($sformatf("thread %0d retired epoch %0d serial %0d code %h, model expects %0d %0d %h",
                           thread, op_epoch[thread][position],
                           op_serial[thread][position] - serial_base[thread],
                           op_exception[thread][position], expected[55:48], expected[47:16], expected[3:0]));
          stream_next[thread]++;
        end
      end
      if (op_tagged[thread][position]) free_index(op_index[thread][position]);
      op_live[thread][position] = 1'b0;
      ring_state[thread][op_serial[thread][position] % RING] = S_RETIRED;
      last = op_exception[thread][position];
    end
    if (verbose) $display("cycle %0d: thread %0d retires %0d from position %0d", cycle, thread, n, head[thread]);
    head[thread] = head[thread] + 8'(n);
    total_retired += n;
    total_groups++;
    if (traffic_on && auto_cycle >= window_start && auto_cycle < auto_cycles &&
        (figure_kind != 3 || !stall_mask[thread]))
      window_retire += n;
    if (last != 4'd0 && !op_released[thread][head[thread] - 8'd1]) begin
      stopped[thread] = 1'b1;
      stop_seen[thread] = 1'b1;
      stop_position[thread] = head[thread] - 8'd1;
      if (traffic_on) begin
        exception_flush_pending[thread] = 1'b1;
        exception_flush_position[thread] = head[thread] - 8'd1;
        exception_flush_cycle[thread] = cycle + pick(6);
      end
    end
  endtask

  task automatic apply_completions();
    int thread, slot;
    logic [7:0] position;
    logic [8:0] index;
    for (int k = 0; k < 8; k++) begin
      if (!(cmp_valid[k] && cmp_ready[k])) continue;
      cmp_busy[k] = 1'b0;
      index = cmp_index[9*k+:9];

      // Late completion of a freed op
      if (cmp_source_valid[k]) begin
        slot = cmp_source_serial[k] % RING;
        if (ring_state[cmp_source_thread[k]][slot] == S_FLUSHED && ring_freed_cycle[cmp_source_thread[k]][slot] < cycle)
          fail($sformatf("bench rule: port %0d completes thread %0d serial %0d %0d edges after the flush that freed it",
                         k, cmp_source_thread[k], cmp_source_serial[k],
                         cycle - ring_freed_cycle[cmp_source_thread[k]][slot]));
      end
      cmp_source_valid[k] = 1'b0;

      if (index_flushed_now[index]) continue;
      if (index_live[index]) begin
        thread = index_thread[index];
        position = index_position[index];
        if (!op_done[thread][position]) begin
          total_completed++;
          op_done[thread][position] = 1'b1;
          op_exception[thread][position] = cmp_exception[4*k+:4];
          continue;
        end
      end

      // Stray guard
      index_guard[index] = cycle + STRAY_EDGES;
      if (stray_count < 16'hFFFF) begin
        stray_count++;
        if (index_live[index] && op_maybe[index_thread[index]][index_position[index]]) index_maybe_stray[index] = 1'b1;
      end
      total_stray++;
    end
  endtask

  task automatic apply_dispatch(input logic [1:0] flushed_thread, input logic flushing);
    int thread, n, allowed;
    logic [7:0] position;
    if (!(disp_valid && disp_ready[disp_thread])) return;
    disp_busy = 1'b0;
    thread = disp_thread;
    n = lanes_of(disp_lane_valid);

    // Caps: the count already includes every group taken
    allowed = normal_cap;
    if (llc_recent[thread] != 4'd0 && extended_cap > allowed) allowed = extended_cap;
    if (cap_write_window == 0 && int'(count_of(thread)) + 8 > allowed)
      fail($sformatf("thread %0d took a group at count %0d with cap %0d", thread, count_of(thread), allowed));
    if (int'(count_of(thread)) + 8 > MAX_LIVE)
      fail($sformatf("thread %0d took a group at count %0d", thread, count_of(thread)));

    if (flushing && flushed_thread == 2'(thread)) begin
      if (verbose) $display("cycle %0d: thread %0d group of %0d discarded by the flush", cycle, thread, n);
      if (disp_expect != NO_POSITION) fail("model expects a group that a flush discards");
      for (int k = 0; k < n; k++) ring_state[thread][(disp_first_serial + k) % RING] = S_DISCARDED;
      total_discarded += n;
      return;
    end
    if (n == 0) return;
    if (disp_expect != NO_POSITION && disp_expect != POSITION_FROM_BENCH &&
        8'(disp_expect) != 8'(tail[thread] - position_base[thread]))
      fail($sformatf("thread %0d group at position %0d, model %0d", thread,
                     8'(tail[thread] - position_base[thread]), disp_expect));
    if (disp_scripted && disp_expect == NO_POSITION) fail("model expects a discard, the group was taken");
    for (int k = 0; k < n; k++) begin
      position = tail[thread] + 8'(k);
      op_live[thread][position] = 1'b1;
      op_done[thread][position] = 1'b0;
      op_tagged[thread][position] = 1'b0;
      op_held[thread][position] = 1'b0;
      op_exception[thread][position] = 4'd0;
      op_released[thread][position] = 1'b0;
      op_maybe[thread][position] = 1'b0;
      op_serial[thread][position] = disp_first_serial + k;
      op_scripted[thread][position] = disp_scripted;
      op_epoch[thread][position] = epoch;
      ring_state[thread][(disp_first_serial + k) % RING] = S_LIVE;
      ring_tagged[thread][(disp_first_serial + k) % RING] = 1'b0;
    end
    if (traffic_on && stall_mask[thread] && !stall_marked[thread]) begin
      op_held[thread][tail[thread]] = 1'b1;
      stall_marked[thread] = 1'b1;
    end
    if (verbose) $display("cycle %0d: thread %0d takes %0d at position %0d", cycle, thread, n, tail[thread]);
    total_dispatched += n;
    pipe_valid[0] = 1'b1;
    pipe_thread[0] = 2'(thread);
    pipe_position[0] = tail[thread];
    pipe_lanes[0] = disp_lane_valid;
    pipe_serial[0] = disp_first_serial;
    tail[thread] = tail[thread] + 8'(n);
    if (traffic_on && auto_cycle >= window_start && auto_cycle < auto_cycles) window_alloc += n;
  endtask

  task automatic apply_configuration();
    logic [31:0] data;
    logic [1:0] op;
    logic [7:0] register;
    if (cfg_rsp_valid && cfg_rsp_ready && cfg_outstanding) begin
      data = cfg_expect_reply;
      if (cfg_expect_flags[1]) data[21:0] = 22'(stray_count);
      if (cfg_expect_flags[2]) data[21:0] = 22'(ignored_count);
      if (cfg_expect_flags[2:1] != 2'd0) cfg_expect_mask = 32'hFFFF_FFFF;
      if (cfg_expect_flags[3]) data[15:0] = {8'(incomplete_of(int'(cfg_expect_request[23:22]))),
                                             count_of(int'(cfg_expect_request[23:22]))};
      if ((cfg_rsp_data & cfg_expect_mask) !== (data & cfg_expect_mask))
        fail($sformatf("request %h: reply %h, expected %h (mask %h)", cfg_expect_request,
                       cfg_rsp_data, data, cfg_expect_mask));
      if (verbose) $display("cycle %0d: reply %h to %h", cycle, cfg_rsp_data, cfg_expect_request);
      op = cfg_expect_request[31:30];
      register = cfg_expect_request[29:22];
      if (op == CFG_OP_WRITE && cfg_rsp_data[31:30] == CFG_STATUS_DONE) begin
        if (register == REG_NORMAL_CAP) normal_cap = cfg_rsp_data[7:0];
        if (register == REG_EXTENDED_CAP) extended_cap = cfg_rsp_data[7:0];
        if (register == REG_NORMAL_CAP || register == REG_EXTENDED_CAP) cap_write_window = 5;
        if (register <= REG_IQ_SHARE_OFF) begin
          gate_registers[register] = cfg_rsp_data[7:0];
          settings_window = 5;
        end
      end
      cfg_outstanding = 1'b0;
      total_replies++;
    end
    held_rsp = cfg_rsp_valid && !cfg_rsp_ready;
    held_rsp_data = cfg_rsp_data;
    if (cfg_req_valid && cfg_req_ready) begin
      req_busy = 1'b0;
      cfg_outstanding = 1'b1;
      cfg_expect_request = cfg_req_data;
      cfg_expect_reply = cfg_pending_reply;
      cfg_expect_mask = cfg_pending_mask;
      cfg_expect_flags = cfg_pending_flags;
      if (cfg_req_data[31:30] == CFG_OP_WRITE &&
          (cfg_req_data[29:22] == REG_NORMAL_CAP || cfg_req_data[29:22] == REG_EXTENDED_CAP))
        cap_write_window = 1000000;
      if (cfg_req_data[31:30] == CFG_OP_WRITE && cfg_req_data[29:22] <= REG_IQ_SHARE_OFF)
        settings_window = 1000000;
      if (cfg_req_data[31:30] == CFG_OP_WRITE && cfg_req_data[29:22] == REG_STRAY_COMPLETIONS) stray_count = 0;
      if (cfg_req_data[31:30] == CFG_OP_WRITE && cfg_req_data[29:22] == REG_IGNORED_FLUSHES) ignored_count = 0;
    end
  endtask

  function automatic logic gate_rule(input int count, input int iq, input logic held);
    int on_level, off_level;
    on_level = int'(normal_cap) - int'(gate_registers[REG_GATE_ON_MARGIN]);
    off_level = int'(normal_cap) - int'(gate_registers[REG_GATE_OFF_MARGIN]);
    if (on_level < 0) on_level = 0;
    if (off_level < 0) off_level = 0;
    if (count >= on_level || iq >= int'(gate_registers[REG_IQ_SHARE_ON])) return 1'b1;
    if (count < off_level && iq < int'(gate_registers[REG_IQ_SHARE_OFF])) return 1'b0;
    return held;
  endfunction

  // Threads that may hold the extended cap, and cycles near a settings write, are left out
  task automatic track_gates_and_ready();
    int highest;
    logic steady, room, expected;
    if (settings_window > 0 && settings_window < 1000000) settings_window--;
    // Free rows reach disp_ready a few edges after an entry is freed, so room must have lasted
    room = 1'b1;
    for (int m = 0; m < 8; m++) if (ENTRIES_PER_BANK / 2 - macro_live[m] < 16) room = 1'b0;
    room_history = {room_history[ROOM_HISTORY-2:0], room};
    room = &room_history;
    for (int t = 0; t < 4; t++) begin
      for (int h = 4; h > 0; h--) count_history[t][h] = count_history[t][h-1];
      count_history[t][0] = count_of(t);
      for (int h = 2; h > 0; h--) iq_history[t][h] = iq_history[t][h-1];
      iq_history[t][0] = iq_occupancy[7*t+:7];
      steady = settings_window == 0 && cap_write_window == 0 && llc_recent[t] == 4'd0 && since_reset > 8;
      steady_history[t] = {steady_history[t][3:0], steady};

      // The gate seen now was loaded at the previous edge e. It judges iq_occupancy as sampled at
      // e - 1 but the count left by edge e - 3, so it can fall when the occupancy drops one cycle
      // after the count has risen back.
      if (&steady_history[t]) begin
        expected = gate_rule(int'(count_history[t][4]), int'(iq_history[t][2]), gate_last[t]);
        if (fe_fetch_gate[t] !== expected)
          fail($sformatf("fe_fetch_gate[%0d] %b after gate %b, count %0d and iq %0d, expected %b",
                         t, fe_fetch_gate[t], gate_last[t], count_history[t][4], iq_history[t][2], expected));
      end
      gate_last[t] = fe_fetch_gate[t];

      // Far under its cap, with room in every macro, a thread must be offered dispatch
      highest = 0;
      for (int h = 0; h < 5; h++) if (int'(count_history[t][h]) > highest) highest = int'(count_history[t][h]);
      if (room && steady && since_reset > 16 && highest + FAR_UNDER_CAP <= normal_cap && disp_ready[t] !== 1'b1) begin
        int fullest;
        fullest = 0;
        for (int m = 0; m < 8; m++) if (macro_live[m] > fullest) fullest = macro_live[m];
        fail($sformatf("disp_ready[%0d] low with count %0d far under cap %0d (fullest macro %0d of %0d rows)",
                       t, count_of(t), normal_cap, fullest, ENTRIES_PER_BANK / 2));
      end
    end
  endtask

  // Offer bound
  task automatic track_offers(input logic [3:0] head_ready);
    for (int t = 0; t < 4; t++) begin
      if ((ret_valid && ret_thread == 2'(t)) || !ret_ready || !head_ready[t]) offer_wait[t] = 0;
      else offer_wait[t]++;
      if (offer_wait[t] > worst_offer_wait) worst_offer_wait = offer_wait[t];
      if (offer_wait[t] > RETIRE_BOUND) begin
        fail($sformatf("thread %0d head position %0d done and not offered in %0d cycles of ret_ready high",
                       t, head[t], RETIRE_BOUND));
        offer_wait[t] = 0;
      end
    end
  endtask

  task automatic monitor();
    logic [1:0] flushed_thread;
    logic flushing;
    logic [3:0] head_ready;
    if (!reset_seen) begin
      if (rst_n === 1'b0) begin
        reset_seen = 1'b1;
        in_reset = 1'b1;
        clear_scoreboard();
      end
      return;
    end

    if (verbose) $display("cycle %0d: disp_ready %b gate %b llc %b", cycle, disp_ready, fe_fetch_gate, fe_llc_wait);

    // Outputs loaded at the previous edge
    if (in_reset) check_reset_outputs();
    else begin
      resolve_flush();
      check_holds();
      check_tag();
      check_retire_offer();
    end
    for (int t = 0; t < 4; t++)
      head_ready[t] = !in_reset && count_of(t) != 8'd0 && op_live[t][head[t]] && op_done[t][head[t]] && !stopped[t];
    for (int t = 0; t < 4; t++) llc_recent[t] = {llc_recent[t][2:0], fe_llc_wait[t]};
    if (cap_write_window > 0 && cap_write_window < 1000000) cap_write_window--;

    // Transfers at this edge
    if (rst_n === 1'b0) begin
      // A reset frees every op, like a flush
      for (int t = 0; t < 4; t++)
        for (int p = 0; p < 256; p++)
          if (op_live[t][p]) begin
            ring_state[t][op_serial[t][p] % RING] = S_FLUSHED;
            ring_freed_cycle[t][op_serial[t][p] % RING] = cycle;
          end
      in_reset = 1'b1;
      since_reset = 0;
      clear_scoreboard();
      held_ret = 1'b0;
      held_rsp = 1'b0;
      quiet_cycles = 0;
      return;
    end
    in_reset = 1'b0;
    since_reset++;
    pipe_valid[1] = pipe_valid[0];
    pipe_thread[1] = pipe_thread[0];
    pipe_position[1] = pipe_position[0];
    pipe_lanes[1] = pipe_lanes[0];
    pipe_serial[1] = pipe_serial[0];
    pipe_valid[0] = 1'b0;
    for (int i = 0; i < 512; i++) index_flushed_now[i] = 1'b0;
    apply_flush(flushed_thread, flushing);
    apply_retire();
    apply_completions();
    apply_dispatch(flushed_thread, flushing);
    apply_configuration();

    begin
      int live;
      live = 0;
      for (int m = 0; m < 8; m++) live += macro_live[m];
      if (live > peak_live) peak_live = live;
    end
    track_gates_and_ready();
    track_offers(head_ready);
    if (!ret_valid && !pipe_valid[0] && !pipe_valid[1] && !iq_tag_valid && !disp_busy && !flush_busy &&
        cmp_busy == 8'd0)
      quiet_cycles++;
    else
      quiet_cycles = 0;
  endtask

  // Offers

  task automatic offer_dispatch(input int thread, input int lanes, input logic scripted,
                                input logic [31:0] expect_position);
    disp_busy = 1'b1;
    disp_valid = 1'b1;
    disp_thread = 2'(thread);
    disp_lane_valid = 8'((1 << lanes) - 1);
    disp_first_serial = next_serial[thread];
    disp_scripted = scripted;
    disp_expect = expect_position;
    for (int k = 0; k < 8; k++)
      disp_payload[64*k+:64] = k < lanes ? payload_of(2'(thread), next_serial[thread] + k)
                                         : {next_random(), next_random()};
    next_serial[thread] += lanes;
  endtask

  // The source is the op an offer comes from, and strays and probes have none
  task automatic offer_completion(input int port, input logic [8:0] index, input logic [3:0] code,
                                  input logic source_valid = 1'b0, input int source_thread = 0,
                                  input logic [31:0] source_serial = 0);
    cmp_source_valid[port] = source_valid;
    cmp_source_thread[port] = 2'(source_thread);
    cmp_source_serial[port] = source_serial;
    cmp_busy[port] = 1'b1;
    cmp_valid[port] = 1'b1;
    cmp_index[9*port+:9] = index;
    cmp_exception[4*port+:4] = code;
  endtask

  task automatic offer_flush(input int thread, input logic [7:0] position, input logic [31:0] expect_applied,
                             input logic source_valid = 1'b0, input logic [31:0] source_serial = 0);
    flush_source_valid = source_valid;
    flush_source_serial = source_serial;
    flush_busy = 1'b1;
    flush_valid = 1'b1;
    flush_thread = 2'(thread);
    flush_position = position;
    flush_expect = expect_applied;
  endtask

  task automatic offer_request(input logic [31:0] request, input logic [31:0] reply, input logic [31:0] mask,
                               input logic [7:0] flags);
    req_busy = 1'b1;
    cfg_req_valid = 1'b1;
    cfg_req_data = request;
    cfg_pending_reply = reply;
    cfg_pending_mask = mask;
    cfg_pending_flags = flags;
  endtask

  // Traffic of the bench's own

  function automatic logic completable(input int thread, input logic [7:0] position, input logic [31:0] serial);
    return op_live[thread][position] && op_serial[thread][position] == serial && op_tagged[thread][position] &&
           !op_done[thread][position];
  endfunction

  task automatic drop_candidate(input int i);
    candidate_count--;
    candidate_thread[i] = candidate_thread[candidate_count];
    candidate_position[i] = candidate_position[candidate_count];
    candidate_serial[i] = candidate_serial[candidate_count];
  endtask

  function automatic int random_free_port();
    int port, start;
    port = -1;
    start = pick(8);
    for (int k = 0; k < 8; k++) begin
      int q;
      q = (start + k) % 8;
      if (!cmp_busy[q] && port < 0) port = q;
    end
    return port;
  endfunction

  task automatic complete_on_free_port(input int thread, input logic [7:0] position);
    int port;
    logic [3:0] code;
    port = random_free_port();
    if (port < 0) return;
    code = 4'd0;
    if (!draining && pick(1024) < exception_rate) code = 4'(1 + pick(15));
    offer_completion(port, op_index[thread][position], code, 1'b1, thread, op_serial[thread][position]);
    if (twin_ports && !draining && pick(32) == 0) begin
      port = random_free_port();
      if (port >= 0)
        offer_completion(port, op_index[thread][position], 4'(pick(16)), 1'b1, thread, op_serial[thread][position]);
    end
  endtask

  function automatic int free_ports();
    int n;
    n = 0;
    for (int k = 0; k < 8; k++) if (!cmp_busy[k]) n++;
    return n;
  endfunction

  function automatic logic op_offered(input logic [8:0] index);
    for (int k = 0; k < 8; k++) if (cmp_busy[k] && cmp_index[9*k+:9] == index) return 1'b1;
    return 1'b0;
  endfunction

  task automatic traffic_completions();
    int attempts, i, thread;
    logic [7:0] position;
    if (!random_completion || draining) begin
      i = 0;
      while (i < candidate_count && free_ports() > 0) begin
        thread = candidate_thread[i];
        position = candidate_position[i];
        if (!completable(thread, position, candidate_serial[i])) drop_candidate(i);
        else if (op_held[thread][position] && !draining) i++;
        else begin
          complete_on_free_port(thread, position);
          drop_candidate(i);
        end
      end
    end else begin
      attempts = pick(9);
      for (int a = 0; a < attempts && candidate_count > 0 && free_ports() > 0; a++) begin
        i = pick(candidate_count);
        thread = candidate_thread[i];
        position = candidate_position[i];
        if (!completable(thread, position, candidate_serial[i])) drop_candidate(i);
        else if (!op_held[thread][position]) begin
          complete_on_free_port(thread, position);
          drop_candidate(i);
        end
      end
    end

    // Second completion of a done op, which counts as stray
    if (double_completion && !draining && pick(24) == 0 && free_ports() > 0) begin
      thread = pick(4);
      if (count_of(thread) != 8'd0) begin
        position = head[thread] + 8'(pick(int'(count_of(thread))));
        // An op whose flush waits on the output register may be freed before this transfers
        if (op_live[thread][position] && op_tagged[thread][position] && op_done[thread][position] &&
            !op_maybe[thread][position])
          complete_on_free_port(thread, position);
      end
    end
  endtask

  task automatic traffic_flushes();
    int thread;
    logic [7:0] position;
    if (flush_busy) return;
    for (int t = 0; t < 4; t++)
      if (exception_flush_pending[t] && cycle >= exception_flush_cycle[t]) begin
        offer_flush(t, exception_flush_position[t], 32'hFFFF_FFFF);
        exception_flush_pending[t] = 1'b0;
        return;
      end
    if (draining) return;

    // Interrupt at the edge at which the thread's group transfers. The head before that transfer
    // judges its range, so it is applied and ends at the group.
    if (interrupts && ret_valid && ret_ready && pick(16) == 0) begin
      offer_flush(ret_thread, head[ret_thread] - 8'd1, 32'd1);
      return;
    end

    if (pick(1024) >= flush_rate) return;
    thread = pick(4);
    if (interrupts && count_of(thread) != 8'd0 && pick(4) == 0) begin
      offer_flush(thread, head[thread] - 8'd1, 32'd1);
      return;
    end

    // Only flushes beyond the tail of a waiting thread, which must cost the others nothing
    if (stalled_flushes) begin
      if (stall_mask[thread] && count_of(thread) < 8'd255)
        offer_flush(thread, tail[thread] + 8'(pick(255 - int'(count_of(thread)))), 32'hFFFF_FFFF);
      return;
    end
    if (count_of(thread) != 8'd0 && pick(4) != 0) begin
      // Wrong path: keep an op that is not done, also behind an exception that waits for its own flush
      position = head[thread] + 8'(pick(int'(count_of(thread))));
      if (!op_live[thread][position] || !op_tagged[thread][position] || op_done[thread][position] ||
          op_offered(op_index[thread][position]))
        return;
      op_held[thread][position] = 1'b1;
      offer_flush(thread, position, NO_POSITION, 1'b1, op_serial[thread][position]);
    end else if (count_of(thread) == 8'd0 && pick(2) == 0) begin
      offer_flush(thread, head[thread] - 8'd1, 32'hFFFF_FFFF);
    end else if (count_of(thread) < 8'd255) begin
      // Beyond the tail: positions tail to head - 2 are out of range
      position = tail[thread] + 8'(pick(255 - int'(count_of(thread))));
      offer_flush(thread, position, 32'hFFFF_FFFF);
    end
  endtask

  function automatic logic may_dispatch(input int thread, input int lanes);
    if (!auto_mask[thread]) return 1'b0;
    if (stall_mask[thread] && stall_dispatched[thread] + lanes > stall_limit) return 1'b0;
    return 1'b1;
  endfunction

  task automatic traffic_dispatch();
    int thread, lanes;
    if (disp_busy || !dispatch_on) return;
    if (!random_dispatch) begin
      lanes = group_size == 0 ? 8 : group_size;
      for (int k = 0; k < 4; k++) begin
        thread = (turn + k) % 4;
        if (disp_ready[thread] && may_dispatch(thread, lanes)) begin
          offer_dispatch(thread, lanes, 1'b0, 32'hFFFF_FFFF);
          stall_dispatched[thread] += lanes;
          turn = thread + 1;
          return;
        end
      end
      return;
    end
    if (pick(1024) < idle_rate) return;
    thread = pick(4);
    lanes = group_size == 0 ? 1 + pick(8) : group_size;
    if (pick(4) == 0) lanes = 8;
    if (empty_groups && pick(64) == 0) lanes = 0;
    if (!may_dispatch(thread, lanes)) return;
    offer_dispatch(thread, lanes, 1'b0, 32'hFFFF_FFFF);
    stall_dispatched[thread] += lanes;
  endtask

  task automatic traffic_inputs();
    int thread;
    if (random_iq && !draining && pick(32) == 0) begin
      thread = pick(4);
      iq_occupancy[7*thread+:7] = 7'(pick(128));
    end
    if (random_llc && !draining && pick(64) == 0) begin
      thread = pick(4);
      fe_llc_wait[thread] = !fe_llc_wait[thread];
    end
  endtask

  task automatic traffic_background();
    logic [127:0] word;
    if (req_busy || cfg_outstanding || background_next >= background_end || pick(8) != 0) return;
    word = script[background_next];
    offer_request(word[95:64], word[63:32], word[31:0], word[119:112]);
    background_next++;
  endtask

  // Every interface is busy through a reset, so the first cycle after it has an offer on each
  task automatic offers_for_reset();
    // Offers from ops that the reset drops are withdrawn, as the clusters are reset too
    for (int k = 0; k < 8; k++)
      if (cmp_source_valid[k]) begin
        cmp_busy[k] = 1'b0;
        cmp_valid[k] = 1'b0;
        cmp_source_valid[k] = 1'b0;
      end
    if (flush_source_valid) begin
      flush_busy = 1'b0;
      flush_valid = 1'b0;
      flush_source_valid = 1'b0;
    end
    if (!disp_busy) offer_dispatch(pick(4), 8, 1'b0, 32'hFFFF_FFFF);
    if (cmp_busy == 8'd0) offer_completion(pick(8), 9'h1F7, 4'd0);
    if (!flush_busy) offer_flush(pick(4), pick(2) == 0 ? 8'hFF : 8'(pick(256)), 32'hFFFF_FFFF);
    if (!req_busy && !cfg_outstanding)
      offer_request({CFG_OP_READ, REG_ID, 22'd0},
                    {CFG_STATUS_DONE, REG_ID, 6'd0, 8'(ENTRIES_PER_BANK), ID_REVISION}, 32'hFFFF_FFFF, 8'd0);
  endtask

  task automatic report_figures();
    real cycles, alloc, retire;
    cycles = real'(auto_cycles - window_start);
    alloc = real'(window_alloc) / cycles;
    retire = real'(window_retire) / cycles;
    case (figure_kind)
      1: begin
        $display("FIGURE alloc_per_cycle %0.4f", alloc);
        $display("FIGURE retire_per_cycle %0.4f", retire);
        if (alloc < 7.99) fail($sformatf("four threads allocate %0.4f ops a cycle, goal 7.99", alloc));
        if (retire < 7.99) fail($sformatf("four threads retire %0.4f ops a cycle, goal 7.99", retire));
      end
      2: begin
        $display("FIGURE single_thread_retire_per_cycle %0.4f", retire);
        if (retire < 7.99) fail($sformatf("one thread retires %0.4f ops a cycle, goal 7.99", retire));
      end
      3: begin
        $display("running threads %b retire %0.4f ops a cycle", auto_mask & ~stall_mask, retire);
        if (!running_measured || retire < running_worst) running_worst = retire;
        running_measured = 1'b1;
        if (retire < 7.99)
          fail($sformatf("threads %b retire %0.4f ops a cycle beside stalled threads, goal 7.99",
                         auto_mask & ~stall_mask, retire));
      end
      default: ;
    endcase
  endtask

  task automatic start_traffic(input logic [127:0] word);
    logic [31:0] flags, rates, extra;
    flags = word[95:64];
    rates = word[63:32];
    extra = word[31:0];
    auto_cycles = int'(word[111:96]);
    auto_cycle = 0;
    auto_mask = flags[3:0];
    stall_mask = flags[7:4];
    random_dispatch = flags[8];
    group_size = int'(flags[12:9]);
    random_completion = flags[13];
    random_iq = flags[14];
    random_llc = flags[15];
    double_completion = flags[16];
    twin_ports = flags[17];
    figure_kind = int'(flags[19:18]);
    stall_limit = int'(flags[27:20]);
    empty_groups = flags[28];
    stalled_flushes = flags[29];
    interrupts = flags[30];
    exception_rate = int'(rates[9:0]);
    flush_rate = int'(rates[19:10]);
    idle_rate = int'(rates[29:20]);
    reset_at = int'(extra[15:0]);
    reset_length = int'(extra[23:16]);
    background_next = pc + 1;
    background_end = pc + 1 + int'(extra[31:24]);
    window_start = auto_cycles / 4 < 400 ? auto_cycles / 4 : 400;
    window_alloc = 0;
    window_retire = 0;
    for (int t = 0; t < 4; t++) begin
      stall_dispatched[t] = 0;
      stall_marked[t] = 1'b0;
    end
    traffic_on = 1'b1;
    dispatch_on = 1'b1;
    draining = 1'b0;
  endtask

  task automatic start_drain();
    draining = 1'b1;
    dispatch_on = 1'b0;
    traffic_on = 1'b1;
    iq_occupancy = '0;
    fe_llc_wait = '0;
    candidate_count = 0;
    for (int t = 0; t < 4; t++)
      for (int p = 0; p < 256; p++) begin
        op_held[t][p] = 1'b0;
        if (op_live[t][p] && op_tagged[t][p] && !op_done[t][p]) add_candidate(t, 8'(p));
      end
  endtask

  function automatic logic drained();
    for (int t = 0; t < 4; t++)
      if (count_of(t) != 8'd0 || stopped[t] || exception_flush_pending[t]) return 1'b0;
    return !disp_busy && !flush_busy && cmp_busy == 8'd0 && !req_busy && !cfg_outstanding &&
           quiet_cycles >= QUIET_DEFAULT;
  endfunction

  task automatic rebase();
    epoch++;
    for (int t = 0; t < 4; t++) begin
      serial_base[t] = next_serial[t];
      position_base[t] = head[t];
    end
  endtask

  // Script

  function automatic logic [31:0] real_serial(input int thread, input logic [31:0] serial);
    return serial_base[thread] + serial;
  endfunction

  // Starts the commands from pc to bundle_end at one edge, once every ready is up
  function automatic logic bundle_ready();
    logic [127:0] word;
    int thread, port;
    logic [31:0] serial;
    for (int i = pc; i < bundle_end; i++) begin
      word = script[i];
      thread = int'(word[97:96]);
      case (int'(word[127:120]))
        C_DISP: if (!disp_ready[thread] || disp_busy) return 1'b0;
        C_FLUSH: if (!flush_ready || flush_busy) return 1'b0;
        C_CMP: begin
          port = int'(word[2:0]);
          serial = real_serial(thread, word[95:64]);
          if (!cmp_ready[port] || cmp_busy[port]) return 1'b0;
          if (ring_state[thread][serial % RING] == S_NONE || !ring_tagged[thread][serial % RING]) return 1'b0;
        end
        default: ;
      endcase
    end
    return 1'b1;
  endfunction

  task automatic start_bundle();
    logic [127:0] word;
    int thread;
    logic [31:0] serial;
    for (int i = pc; i < bundle_end; i++) begin
      word = script[i];
      thread = int'(word[97:96]);
      case (int'(word[127:120]))
        C_DISP: offer_dispatch(thread, int'(word[67:64]), 1'b1, word[63:32]);
        C_FLUSH: offer_flush(thread, word[71:64] + position_base[thread], word[63:32], word[31:0] != 32'd0,
                             real_serial(thread, word[31:0] - 32'd1));
        C_CMP: begin
          serial = real_serial(thread, word[95:64]);
          offer_completion(int'(word[2:0]), ring_index[thread][serial % RING], word[35:32], 1'b1, thread, serial);
        end
        default: fail("bad command in an edge bundle");
      endcase
    end
  endtask

  task automatic start_command();
    logic [127:0] word;
    int op, thread;
    logic [31:0] serial;
    logic [3:0] expect_ready, expect_gate, gate_mask, ready_now;
    for (int instant = 0; instant < 16; instant++) begin
      word = script[pc];
      op = int'(word[127:120]);
      thread = int'(word[97:96]);
      stuck_cycles = 0;
      if (verbose) $display("cycle %0d: command %0d code %0d %h", cycle, pc, op, word);
      bundle_end = pc + 1;
      while (bundle_end < SCRIPT_DEPTH && script[bundle_end][112] == 1'b1) bundle_end++;
      case (op)
        C_END: begin
          for (int t = 0; t < 4; t++) begin
            while (stream[stream_next[t]][63:56] != 8'hFF &&
                   (stream[stream_next[t]][63:56] != 8'(t) || stream[stream_next[t]][15]))
              stream_next[t]++;
            if (stream[stream_next[t]][63:56] != 8'hFF)
              fail($sformatf("thread %0d never retired serial %0d that the model expects", t,
                             stream[stream_next[t]][47:16]));
          end
          state = E_DONE;
          finish_run();
          return;
        end
        C_DISP: begin
          if (bundle_end == pc + 1) begin
            offer_dispatch(thread, int'(word[67:64]), 1'b1, word[63:32]);
            state = E_DISP;
          end else state = E_BUNDLE;
          if (state == E_BUNDLE && bundle_ready()) begin
            start_bundle();
            state = E_DISP;
          end
          return;
        end
        C_CMP, C_FLUSH: begin
          state = E_BUNDLE;
          if (bundle_ready()) begin
            start_bundle();
            state = E_DISP;
          end
          return;
        end
        C_QUIET: begin
          wait_cycles = int'(word[111:96]);
          quiet_cycles = 0;
          state = E_QUIET;
          return;
        end
        C_CFG: begin
          offer_request(word[95:64], word[63:32], word[31:0], word[119:112]);
          state = E_CFG;
          return;
        end
        C_CHECK: begin
          expect_ready = word[99:96] & {4{pool_has_room()}};
          expect_gate = word[103:100];
          gate_mask = word[107:104];
          ready_now = disp_ready;
          total_checks++;
          if (ready_now !== expect_ready)
            fail($sformatf("disp_ready %b once settled, expected %b", ready_now, expect_ready));
          if ((fe_fetch_gate & gate_mask) !== (expect_gate & gate_mask))
            fail($sformatf("fe_fetch_gate %b once settled, expected %b (mask %b)", fe_fetch_gate,
                           expect_gate, gate_mask));
          pc++;
        end
        C_SET: begin
          case (int'(word[111:96]))
            SET_LLC: fe_llc_wait = word[67:64];
            SET_IQ: iq_occupancy[7*int'(word[33:32])+:7] = word[70:64];
            SET_RET_READY: begin
              ret_ready_chance = int'(word[95:64]);
              ret_hold_thread = -1;
              ret_ready = retire_ready_now();
            end
            SET_RET_HOLD: begin
              ret_hold_thread = int'(word[65:64]);
              ret_ready = retire_ready_now();
            end
            SET_RSP_READY: rsp_ready_chance = int'(word[95:64]);
            default: fail("bad input in a SET command");
          endcase
          pc++;
        end
        C_WAITRET: begin
          state = E_WAITRET;
          return;
        end
        C_WAITSHOWN: begin
          state = E_WAITSHOWN;
          return;
        end
        C_REBASE: begin
          state = E_REBASE;
          return;
        end
        C_RESET: begin
          reset_cycles = int'(word[111:96]);
          rst_n = 1'b0;
          pc++;
          epoch++;
          for (int t = 0; t < 4; t++) begin
            serial_base[t] = next_serial[t];
            position_base[t] = 8'd0;
          end
          state = E_RESET;
          return;
        end
        C_AUTO: begin
          start_traffic(word);
          state = E_AUTO;
          return;
        end
        C_DRAIN: begin
          start_drain();
          state = E_DRAIN;
          return;
        end
        C_IDLE: begin
          wait_cycles = int'(word[111:96]);
          state = E_IDLE;
          return;
        end
        C_BURST: begin
          burst_kind = int'(word[111:96]);
          burst_left = int'(word[95:64]);
          burst_position = word[39:32] + position_base[0];
          state = E_BURST;
          return;
        end
        default: begin
          fail($sformatf("unknown command %0d at %0d", op, pc));
          pc++;
        end
      endcase
    end
  endtask

  task automatic drive();
    logic [127:0] word;
    int thread;
    logic [31:0] serial;

    // Idle inputs carry junk that must be ignored
    disp_valid = disp_busy;
    flush_valid = flush_busy;
    cfg_req_valid = req_busy;
    cmp_valid = cmp_busy;
    if (!disp_busy) begin
      disp_payload = {16{next_random()}};
      disp_thread = 2'(pick(4));
      disp_lane_valid = 8'(next_random());
    end
    if (!flush_busy) begin
      flush_thread = 2'(pick(4));
      flush_position = 8'(next_random());
    end
    for (int k = 0; k < 8; k++)
      if (!cmp_busy[k]) begin
        cmp_index[9*k+:9] = 9'(next_random());
        cmp_exception[4*k+:4] = 4'(next_random());
      end
    if (!req_busy) cfg_req_data = next_random();
    ret_ready = retire_ready_now();
    cfg_rsp_ready = chance(rsp_ready_chance);

    stuck_cycles++;
    if (stuck_cycles > STUCK_CYCLES) begin
      fail($sformatf("watchdog: command %0d (code %0d, state %0d) made no progress", pc,
                     script[pc][127:120], state));
      finish_run();
    end
    if (cycle > LAST_CYCLE) begin
      fail("watchdog: the run is too long");
      finish_run();
    end

    if (traffic_on) begin
      if (state == E_AUTO) begin
        auto_cycle++;
        if (reset_at != 0 && auto_cycle == reset_at) begin
          offers_for_reset();
          rst_n = 1'b0;
          reset_cycles = reset_length;
        end else if (rst_n == 1'b0) begin
          reset_cycles--;
          if (reset_cycles <= 0) begin
            rst_n = 1'b1;
            offers_for_reset();
            for (int t = 0; t < 4; t++) begin
              stall_marked[t] = 1'b0;
              stall_dispatched[t] = 0;
            end
            epoch++;
          end
        end
        if (auto_cycle == auto_cycles) begin
          dispatch_on = 1'b0;
          report_figures();
        end
      end
      if (rst_n) begin
        traffic_dispatch();
        traffic_completions();
        traffic_flushes();
        traffic_inputs();
        if (state == E_AUTO) traffic_background();
      end
    end

    case (state)
      E_RESET: begin
        reset_cycles--;
        if (reset_cycles <= 0) begin
          rst_n = 1'b1;
          state = E_FETCH;
        end
      end
      E_FETCH: start_command();
      E_DISP: if (!disp_busy && !flush_busy && cmp_busy == 8'd0) begin
        pc = bundle_end;
        start_command();
      end
      E_BUNDLE: if (bundle_ready()) begin
        start_bundle();
        state = E_DISP;
      end
      E_QUIET: if (quiet_cycles >= wait_cycles && !req_busy && !cfg_outstanding) begin
        pc++;
        start_command();
      end
      E_CFG: if (!req_busy && !cfg_outstanding) begin
        pc++;
        start_command();
      end
      E_WAITRET: begin
        word = script[pc];
        thread = int'(word[97:96]);
        serial = real_serial(thread, word[95:64]);
        if (ring_state[thread][serial % RING] == S_RETIRED) begin
          pc++;
          start_command();
        end
      end
      E_WAITSHOWN: if (ret_valid === 1'b1 && ret_thread == script[pc][97:96]) begin
        pc++;
        start_command();
      end
      E_REBASE: begin
        thread = int'(script[pc][97:96]);
        if (count_of(thread) == 8'd0 && !stopped[thread] && !flush_open && !(ret_valid && ret_thread == 2'(thread))) begin
          position_base[thread] = head[thread];
          pc++;
          start_command();
        end
      end
      E_IDLE: begin
        wait_cycles--;
        if (wait_cycles <= 0) begin
          pc++;
          start_command();
        end
      end
      E_BURST: begin
        if (burst_left <= 0) begin
          if (!flush_busy && cmp_busy == 8'd0) begin
            pc++;
            start_command();
          end
        end else if (burst_kind == 0) begin
          if (cmp_busy == 8'd0) begin
            for (int k = 0; k < 8; k++) offer_completion(k, 9'(next_random()), 4'(next_random()));
            burst_left--;
          end
        end else if (!flush_busy) begin
          offer_flush(0, burst_position, 32'd0);
          burst_left--;
        end
        stuck_cycles = 0;
      end
      E_AUTO: begin
        if (auto_cycle < auto_cycles) stuck_cycles = 0;
        if (auto_cycle >= auto_cycles && rst_n && background_next >= background_end && !req_busy &&
            !cfg_outstanding) begin
          pc = background_end;
          start_command();
        end
      end
      E_DRAIN: if (drained()) begin
        traffic_on = 1'b0;
        draining = 1'b0;
        stall_mask = '0;
        rebase();
        pc++;
        start_command();
      end
      default: ;
    endcase
  endtask

  // Clock, reset and the run

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    run_tag = 8'(seed * 37 + 11);
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    for (int i = 0; i < test_name.len(); i++)
      random_state = (random_state ^ 32'(test_name[i])) * 32'h0100_0193;
    if (random_state == 0) random_state = 32'd1;

    for (int i = 0; i < SCRIPT_DEPTH; i++) script[i] = '0;
    for (int i = 0; i < STREAM_DEPTH; i++) stream[i] = '1;
    $readmemh({"tests/cases/", test_name, ".hex"}, script);
    $readmemh({"tests/cases/", test_name, "_retire.hex"}, stream);
    if (script[0] == '0) begin
      $display("ERROR: tests/cases/%s.hex is missing or empty", test_name);
      $display("BENCH FAIL");
      $finish;
    end

    errors = 0;
    finished = 1'b0;
    total_dispatched = 0;
    total_retired = 0;
    total_flushed = 0;
    total_discarded = 0;
    total_completed = 0;
    total_applied = 0;
    total_ignored = 0;
    total_stray = 0;
    total_replies = 0;
    total_groups = 0;
    total_checks = 0;
    peak_live = 0;
    total_clamped = 0;
    total_kept_stops = 0;
    total_released_stops = 0;
    worst_offer_wait = 0;
    total_unready_loads = 0;
    total_transfer_flushes = 0;
    running_measured = 1'b0;
    cycle = 0;
    pc = 0;
    state = E_RESET;
    reset_cycles = 8;
    epoch = 8'd1;
    for (int t = 0; t < 4; t++) begin
      stream_next[t] = 0;
      next_serial[t] = 0;
      serial_base[t] = 0;
      position_base[t] = 0;
      llc_recent[t] = 4'd0;
      for (int r = 0; r < RING; r++) begin
        ring_state[t][r] = S_NONE;
        ring_freed_cycle[t][r] = 0;
        ring_tagged[t][r] = 1'b0;
      end
    end
    clear_scoreboard();
    reset_seen = 1'b0;
    in_reset = 1'b0;
    since_reset = 0;
    quiet_cycles = 0;
    disp_busy = 1'b0;
    cmp_busy = '0;
    flush_busy = 1'b0;
    req_busy = 1'b0;
    flush_expect = NO_POSITION;
    disp_expect = NO_POSITION;
    flush_source_valid = 1'b0;
    for (int k = 0; k < 8; k++) cmp_source_valid[k] = 1'b0;
    traffic_on = 1'b0;
    dispatch_on = 1'b0;
    draining = 1'b0;
    auto_cycle = 0;
    auto_cycles = 0;
    stall_mask = '0;
    figure_kind = 0;
    turn = 0;
    ret_ready_chance = ALWAYS;
    ret_hold_thread = -1;
    rsp_ready_chance = ALWAYS;
    iq_occupancy = '0;
    fe_llc_wait = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;

    forever begin
      clk = 1'b0;
      drive();
      #(period_ns / 2.0 - period_ns / 8.0);
      monitor();
      #(period_ns / 8.0);
      clk = 1'b1;
      cycle++;
      #(period_ns / 2.0);
    end
  end

endmodule
