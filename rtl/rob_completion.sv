// Completion pin registers, broadcast to the banks and to retire
module rob_completion
  import rob_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset,
  input  logic        ports_open,

  input  logic [7:0]  cmp_valid,
  input  logic [71:0] cmp_index,
  input  logic [31:0] cmp_exception,
  output logic [7:0]  cmp_ready,

  output logic [7:0]  cmp_pin_valid,
  output logic [71:0] cmp_pin_index,
  output logic [31:0] cmp_pin_exception,

  input  logic [15:0] count_stray,
  output logic [5:0]  stray_event_count
);

  localparam int PORTS = 8;

  logic [PORTS-1:0] cmp_transfer;

  assign cmp_transfer = cmp_valid & cmp_ready & {PORTS{rst_n}};

  always_ff @(posedge clk) begin
    cmp_ready <= {PORTS{rst_n & ports_open}};
    cmp_pin_valid <= cmp_transfer;
    for (int k = 0; k < PORTS; k++) begin
      if (cmp_transfer[k]) begin
        cmp_pin_index[INDEX_BITS * k +: INDEX_BITS] <= cmp_index[INDEX_BITS * k +: INDEX_BITS];
        cmp_pin_exception[EXCEPTION_BITS * k +: EXCEPTION_BITS] <= cmp_exception[EXCEPTION_BITS * k +: EXCEPTION_BITS];
      end
    end
  end

  // Stray completions of the four banks
  logic [BANKS-1:0][3:0] stray_by_bank;
  logic [5:0]            stray_sum;

  assign stray_by_bank = count_stray;

  always_comb begin
    stray_sum = '0;
    for (int b = 0; b < BANKS; b++) begin
      stray_sum = stray_sum + 6'(stray_by_bank[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stray_event_count <= '0;
    end else begin
      stray_event_count <= stray_sum;
    end
  end

endmodule
