// Per-thread index lists: eight list macros, two per thread
module rob_index_list
  import rob_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   scan_en,

  input  logic [MACROS-1:0]                      write_enable,
  input  logic [MACROS*LIST_ROW_BITS-1:0]        write_row,
  input  logic [MACROS*LIST_SLOTS*INDEX_BITS-1:0] write_data,
  input  logic [MACROS*LIST_SLOTS-1:0]           write_mask,

  input  logic [MACROS-1:0]                      read_enable,
  input  logic [MACROS*LIST_ROW_BITS-1:0]        read_row,
  output logic [MACROS*LIST_SLOTS*INDEX_BITS-1:0] read_data
);

  localparam int USED_BITS = LIST_SLOTS * INDEX_BITS;
  localparam int SPARE_BITS = LIST_WIDTH - USED_BITS;

  for (genvar n = 0; n < MACROS; n++) begin : g_macro
    logic [LIST_WIDTH-1:0] macro_data;
    logic [LIST_WIDTH-1:0] macro_mask;
    logic [LIST_WIDTH-1:0] macro_read;

    // Slot mask to bit mask; the spare bits are written zero with every write
    always_comb begin
      macro_data = {{SPARE_BITS{1'b0}}, write_data[n*USED_BITS +: USED_BITS]};
      macro_mask = {{SPARE_BITS{1'b1}}, {USED_BITS{1'b0}}};
      for (int s = 0; s < LIST_SLOTS; s++) begin
        macro_mask[s*INDEX_BITS +: INDEX_BITS] = {INDEX_BITS{write_mask[n*LIST_SLOTS + s]}};
      end
    end

    // The enable flops shift junk during scan, which could read and write one
    // row at one edge, so both ports are held off while scan_en is high.
    rob_sram_32x46 u_list (
      .clk          (clk),
      .write_enable (write_enable[n] & ~scan_en),
      .write_row    (write_row[n*LIST_ROW_BITS +: LIST_ROW_BITS]),
      .write_data   (macro_data),
      .write_mask   (macro_mask),
      .read_enable  (read_enable[n] & ~scan_en),
      .read_row     (read_row[n*LIST_ROW_BITS +: LIST_ROW_BITS]),
      .read_data    (macro_read)
    );

    assign read_data[n*USED_BITS +: USED_BITS] = macro_read[USED_BITS-1:0];

    // Spare bits are written zero and never read
    logic spare_unused;
    assign spare_unused = ^macro_read[LIST_WIDTH-1:USED_BITS];
  end

endmodule
