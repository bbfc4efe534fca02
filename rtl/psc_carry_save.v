// Carry-save reduction of equal-width rows to a sum and a carry row
//
// Rows are taken three at a time into full-adder rows until two remain, so the
// depth grows with the logarithm of the row count and the carry-propagate add is
// left to the next pipeline stage. Every row is a non-negative part of a total
// below 2^WIDTH, so the carries dropped at the top bit are always zero.

module psc_carry_save #(
  parameter WIDTH = 16,
  parameter ROWS = 3
) (
  input  wire [WIDTH*ROWS-1:0] rows,
  output wire [WIDTH-1:0]      sum,
  output wire [WIDTH-1:0]      carry
);

  // Row count after a number of full-adder levels
  function integer count_after;
    input integer levels;
    integer level;
    begin
      count_after = ROWS;
      for (level = 0; level < levels; level = level + 1) begin
        if (count_after > 2) begin
          count_after = 2 * (count_after / 3) + count_after % 3;
        end
      end
    end
  endfunction

  function integer depth;
    input integer unused;
    integer level;
    begin
      depth = 0;
      for (level = 0; level < 16; level = level + 1) begin
        if (count_after(level) > 2) begin
          depth = level + 1;
        end
      end
    end
  endfunction

  localparam LEVELS = depth(0);
  localparam SPAN = WIDTH * ROWS;

  wire [SPAN*(LEVELS+1)-1:0] stage_rows;

  assign stage_rows[SPAN-1:0] = rows;

  genvar l;
  genvar g;
  generate
    for (l = 0; l < LEVELS; l = l + 1) begin : gen_level
      localparam COUNT = count_after(l);
      localparam GROUPS = COUNT / 3;
      localparam KEPT = COUNT % 3;
      localparam NEXT = 2 * GROUPS + KEPT;
      localparam BASE = SPAN * l;
      localparam TARGET = SPAN * (l + 1);

      for (g = 0; g < GROUPS; g = g + 1) begin : gen_group
        wire [WIDTH-1:0] first = stage_rows[BASE + WIDTH*(3*g) +: WIDTH];
        wire [WIDTH-1:0] second = stage_rows[BASE + WIDTH*(3*g+1) +: WIDTH];
        wire [WIDTH-1:0] third = stage_rows[BASE + WIDTH*(3*g+2) +: WIDTH];
        wire [WIDTH-1:0] majority = (first & second) | (first & third) | (second & third);

        assign stage_rows[TARGET + WIDTH*(2*g) +: WIDTH] = first ^ second ^ third;
        assign stage_rows[TARGET + WIDTH*(2*g+1) +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
      end

      if (KEPT > 0) begin : gen_kept
        assign stage_rows[TARGET + WIDTH*(2*GROUPS) +: WIDTH*KEPT] = stage_rows[BASE + WIDTH*(3*GROUPS) +: WIDTH*KEPT];
      end

      if (NEXT < ROWS) begin : gen_unused
        assign stage_rows[TARGET + WIDTH*NEXT +: WIDTH*(ROWS-NEXT)] = {(WIDTH*(ROWS-NEXT)){1'b0}};
      end
    end
  endgenerate

  assign sum = stage_rows[SPAN*LEVELS +: WIDTH];
  assign carry = stage_rows[SPAN*LEVELS + WIDTH +: WIDTH];

endmodule
