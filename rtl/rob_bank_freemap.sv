// Free rows of both halves of a bank and the two-slot offer queue of each half.
// The bitmap holds the rows that are free and not offered. Each cycle the lowest
// bitmap row moves into the first slot left empty after the pop, so a half that
// is granted at every edge keeps both slots full while its bitmap has rows.
module rob_bank_freemap
  import rob_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,

  input  logic [1:0]                           alloc_valid,
  input  logic [1:0][ROWS_PER_MACRO-1:0]       release_row,

  output logic [1:0][1:0]                      offer_valid,
  output logic [1:0][1:0][ROW_BITS-1:0]        offer_row
);

  localparam int ROWS = ROWS_PER_MACRO;
  localparam int GROUPS = 8;
  localparam int GROUP_ROWS = 8;

  // Lowest set bit of eight
  function automatic logic [7:0] lowest_one(input logic [7:0] bits);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      lowest_one[i] = bits[i] && !seen;
      seen = seen || bits[i];
    end
  endfunction

  // Number of the bit set in a one-hot byte
  function automatic logic [2:0] encode(input logic [7:0] onehot);
    encode = '0;
    for (int i = 0; i < 8; i++) begin
      if (onehot[i]) begin
        encode = encode | 3'(i);
      end
    end
  endfunction

  logic [1:0][ROWS-1:0] bitmap;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [GROUPS*GROUP_ROWS-1:0] padded;
    logic [GROUPS-1:0] group_any;
    logic [GROUPS-1:0] group_pick;
    logic [GROUP_ROWS-1:0] group_bits;
    logic [GROUP_ROWS-1:0] bit_pick;
    logic pick_valid;
    logic [ROW_BITS-1:0] pick_row;
    logic [ROWS-1:0] pick_onehot;

    logic kept0_valid;
    logic kept1_valid;
    logic [ROW_BITS-1:0] kept0_row;
    logic take;
    logic [1:0] next_valid;
    logic [1:0][ROW_BITS-1:0] next_row;

    // Priority encoder, eight groups of eight rows
    assign padded = (GROUPS * GROUP_ROWS)'(bitmap[h]);

    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        group_any[g] = |padded[g*GROUP_ROWS +: GROUP_ROWS];
      end
      group_pick = lowest_one(group_any);
      group_bits = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (group_pick[g]) begin
          group_bits = group_bits | padded[g*GROUP_ROWS +: GROUP_ROWS];
        end
      end
      bit_pick = lowest_one(group_bits);
      pick_valid = |group_any;
      pick_row = {encode(group_pick), encode(bit_pick)};
      for (int r = 0; r < ROWS; r++) begin
        pick_onehot[r] = group_pick[r / GROUP_ROWS] && bit_pick[r % GROUP_ROWS];
      end
    end

    // Pop, then refill the first empty slot
    always_comb begin
      kept0_valid = alloc_valid[h] ? offer_valid[h][1] : offer_valid[h][0];
      kept0_row = alloc_valid[h] ? offer_row[h][1] : offer_row[h][0];
      kept1_valid = offer_valid[h][1] && !alloc_valid[h];
      take = pick_valid && !kept1_valid;
      next_valid[0] = kept0_valid || take;
      next_row[0] = kept0_valid ? kept0_row : pick_row;
      next_valid[1] = kept1_valid || (take && kept0_valid);
      next_row[1] = kept1_valid ? offer_row[h][1] : pick_row;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        offer_valid[h] <= '0;
        bitmap[h] <= '1;
      end else begin
        offer_valid[h] <= next_valid;
        bitmap[h] <= (bitmap[h] & ~(pick_onehot & {ROWS{take}})) | release_row[h];
      end
      offer_row[h] <= next_row;
    end
  end

endmodule
