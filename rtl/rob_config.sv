// Configuration takes one request at a time into its pin register, executes
// it in the next cycle and loads the reply register at the end of that cycle.
// The reply register holds while cfg_rsp_ready is low, and the request port
// opens again one edge after the reply has transferred. Writes to the
// cap-like registers saturate, and a write to a counter clears it.
module rob_config
  import rob_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset,
  input  logic        ports_open,

  input  logic        cfg_req_valid,
  input  logic [31:0] cfg_req_data,
  output logic        cfg_req_ready,
  output logic        cfg_rsp_valid,
  output logic [31:0] cfg_rsp_data,
  input  logic        cfg_rsp_ready,

  output logic [7:0]  normal_cap,
  output logic [7:0]  extended_cap,
  output logic [7:0]  incomplete_threshold,
  output logic [7:0]  gate_on_margin,
  output logic [7:0]  gate_off_margin,
  output logic [6:0]  iq_share_on,
  output logic [6:0]  iq_share_off,

  input  logic [31:0] thread_count,
  input  logic [31:0] thread_incomplete,
  input  logic [3:0]  extended_holder,
  input  logic [3:0]  fetch_gate,
  input  logic [5:0]  stray_event_count,
  input  logic        flush_ignored_event
);

  localparam int DATA_BITS = 22;

  // Request pin register
  logic        req_transfer;
  logic        req_valid_q;
  logic [31:0] req_data_q;

  assign req_transfer = cfg_req_valid & cfg_req_ready & rst_n;

  always_ff @(posedge clk) begin
    req_valid_q <= req_transfer;
    if (req_transfer) begin
      req_data_q <= cfg_req_data;
    end
  end

  // One request in progress
  logic busy_q;
  logic busy_next;
  logic rsp_taken_q;

  assign busy_next = req_transfer | (busy_q & ~rsp_taken_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= busy_next;
    end
    rsp_taken_q <= cfg_rsp_valid & cfg_rsp_ready & rst_n;
    cfg_req_ready <= rst_n & ports_open & ~reset & ~busy_next;
  end

  // Decode
  logic [1:0]           op;
  logic [7:0]           register;
  logic [DATA_BITS-1:0] data;
  logic                 op_ok;
  logic                 known;
  logic                 read_only;
  logic                 write;
  logic [7:0]           value8;
  logic [6:0]           value7;

  assign op = req_data_q[31:30];
  assign register = req_data_q[29:22];
  assign data = req_data_q[DATA_BITS-1:0];
  assign op_ok = op == CFG_OP_WRITE || op == CFG_OP_READ;
  assign known = register <= REG_IGNORED_FLUSHES;
  assign read_only = register == REG_ID || (register >= REG_THREAD0 && register < REG_STRAY_COMPLETIONS);
  assign write = req_valid_q && op == CFG_OP_WRITE && known && !read_only;
  assign value8 = (data[DATA_BITS-1:8] != '0) ? 8'hFF : data[7:0];
  assign value7 = (data[DATA_BITS-1:7] != '0) ? 7'h7F : data[6:0];

  // Registers
  logic [15:0] stray_q;
  logic [15:0] ignored_q;
  logic [16:0] stray_sum;
  logic [16:0] ignored_sum;

  assign stray_sum = {1'b0, stray_q} + 17'(stray_event_count);
  assign ignored_sum = {1'b0, ignored_q} + 17'(flush_ignored_event);

  always_ff @(posedge clk) begin
    if (reset) begin
      normal_cap <= RESET_NORMAL_CAP;
      extended_cap <= RESET_EXTENDED_CAP;
      incomplete_threshold <= RESET_INCOMPLETE_THRESHOLD;
      gate_on_margin <= RESET_GATE_ON_MARGIN;
      gate_off_margin <= RESET_GATE_OFF_MARGIN;
      iq_share_on <= RESET_IQ_SHARE_ON;
      iq_share_off <= RESET_IQ_SHARE_OFF;
    end else if (write) begin
      case (register)
        REG_NORMAL_CAP: normal_cap <= value8;
        REG_EXTENDED_CAP: extended_cap <= value8;
        REG_INCOMPLETE_THRESHOLD: incomplete_threshold <= value8;
        REG_GATE_ON_MARGIN: gate_on_margin <= value8;
        REG_GATE_OFF_MARGIN: gate_off_margin <= value8;
        REG_IQ_SHARE_ON: iq_share_on <= value7;
        REG_IQ_SHARE_OFF: iq_share_off <= value7;
        default: ;
      endcase
    end
  end

  // Counters saturate; a write clears them and drops the events of that edge
  always_ff @(posedge clk) begin
    if (reset || (write && register == REG_STRAY_COMPLETIONS)) begin
      stray_q <= '0;
    end else if (stray_sum[16]) begin
      stray_q <= 16'hFFFF;
    end else begin
      stray_q <= stray_sum[15:0];
    end
    if (reset || (write && register == REG_IGNORED_FLUSHES)) begin
      ignored_q <= '0;
    end else if (ignored_sum[16]) begin
      ignored_q <= 16'hFFFF;
    end else begin
      ignored_q <= ignored_sum[15:0];
    end
  end

  // Register contents as read before this edge's write
  logic [THREADS-1:0][7:0] count_by_thread;
  logic [THREADS-1:0][7:0] incomplete_by_thread;
  logic [DATA_BITS-1:0]    read_value;
  logic [1:0]              thread_pick;

  assign count_by_thread = thread_count;
  assign incomplete_by_thread = thread_incomplete;
  assign thread_pick = register[1:0];

  always_comb begin
    read_value = '0;
    case (register)
      REG_ID: read_value[15:0] = {8'(ENTRIES_PER_BANK), ID_REVISION};
      REG_NORMAL_CAP: read_value[7:0] = normal_cap;
      REG_EXTENDED_CAP: read_value[7:0] = extended_cap;
      REG_INCOMPLETE_THRESHOLD: read_value[7:0] = incomplete_threshold;
      REG_GATE_ON_MARGIN: read_value[7:0] = gate_on_margin;
      REG_GATE_OFF_MARGIN: read_value[7:0] = gate_off_margin;
      REG_IQ_SHARE_ON: read_value[6:0] = iq_share_on;
      REG_IQ_SHARE_OFF: read_value[6:0] = iq_share_off;
      REG_STRAY_COMPLETIONS: read_value[15:0] = stray_q;
      REG_IGNORED_FLUSHES: read_value[15:0] = ignored_q;
      default: begin
        if (register >= REG_THREAD0 && register < REG_STRAY_COMPLETIONS) begin
          read_value[17:0] = {fetch_gate[thread_pick], extended_holder[thread_pick],
                              incomplete_by_thread[thread_pick], count_by_thread[thread_pick]};
        end
      end
    endcase
  end

  // Reply: a write returns what the register now holds
  logic [1:0]           status;
  logic [DATA_BITS-1:0] reply_value;

  always_comb begin
    status = CFG_STATUS_DONE;
    reply_value = read_value;
    if (!op_ok) begin
      status = CFG_STATUS_BAD_OP;
      reply_value = '0;
    end else if (!known) begin
      status = CFG_STATUS_UNKNOWN;
      reply_value = '0;
    end else if (op == CFG_OP_WRITE && read_only) begin
      status = CFG_STATUS_READ_ONLY;
    end else if (op == CFG_OP_WRITE) begin
      case (register)
        REG_IQ_SHARE_ON, REG_IQ_SHARE_OFF: reply_value = DATA_BITS'(value7);
        REG_STRAY_COMPLETIONS, REG_IGNORED_FLUSHES: reply_value = '0;
        default: reply_value = DATA_BITS'(value8);
      endcase
    end
  end

  // Reply register, loaded while empty or being taken
  logic rsp_load;

  assign rsp_load = ~cfg_rsp_valid | cfg_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
    end else if (rsp_load) begin
      cfg_rsp_valid <= req_valid_q;
    end
    if (rsp_load && req_valid_q) begin
      cfg_rsp_data <= {status, register, reply_value};
    end
  end

endmodule
