// Done and exception selection for the retire scan, one entry per half.
// The registered gather row selects the entry's fields, and the entry counts as done
// only when it is valid and still holds the thread and position that the scan expects.
module rob_bank_gather
  import rob_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              reset,

  input  logic [1:0]                                        gather_valid,
  input  logic [1:0][ROW_BITS-1:0]                          gather_row,
  input  logic [THREAD_BITS-1:0]                            gather_thread,
  input  logic [1:0][POSITION_BITS-1:0]                     gather_position,

  input  logic [1:0][ROWS_PER_MACRO-1:0]                    entry_valid,
  input  logic [1:0][ROWS_PER_MACRO-1:0][THREAD_BITS-1:0]   entry_thread,
  input  logic [1:0][ROWS_PER_MACRO-1:0][POSITION_BITS-1:0] entry_position,
  input  logic [1:0][ROWS_PER_MACRO-1:0]                    entry_done,
  input  logic [1:0][ROWS_PER_MACRO-1:0][EXCEPTION_BITS-1:0] entry_exception,

  output logic [1:0]                                        gather_done,
  output logic [1:0][EXCEPTION_BITS-1:0]                    gather_exception
);

  localparam int ROWS = ROWS_PER_MACRO;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [ROWS-1:0] select;
    logic ready;
    logic [THREAD_BITS-1:0] thread;
    logic [POSITION_BITS-1:0] position;
    logic [EXCEPTION_BITS-1:0] exception;
    logic hit;

    // Row select, then one AND-OR per field
    always_comb begin
      for (int r = 0; r < ROWS; r++) begin
        select[r] = gather_row[h] == ROW_BITS'(r);
      end
      ready = 1'b0;
      thread = '0;
      position = '0;
      exception = '0;
      for (int r = 0; r < ROWS; r++) begin
        if (select[r]) begin
          ready = ready || (entry_valid[h][r] && entry_done[h][r]);
          thread = thread | entry_thread[h][r];
          position = position | entry_position[h][r];
          exception = exception | entry_exception[h][r];
        end
      end
      hit = !reset && gather_valid[h] && ready && thread == gather_thread && position == gather_position[h];
    end

    always_ff @(posedge clk) begin
      gather_done[h] <= hit;
      gather_exception[h] <= hit ? exception : '0;
    end
  end

endmodule
