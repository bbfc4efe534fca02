// Refill scheduler of the window file
//
// For each word column of row R we read the two neighbour-row words of the
// reference frame (one mirrored word at the first and last row of a strip) and
// then the frame words in pairs of consecutive frames. The operations go out in
// that order, up to two a cycle, once the input has written the column, the
// lanes have taken the last step that reads the entries it replaces, and no
// input beat holds the bank. A read lands in the file two cycles after its
// issue, through the registered bank select.

module psc_refill #(
  parameter WINDOW_DEPTH = 8
) (
  input  wire                    clk,
  input  wire                    reset,

  input  wire                    step_take,

  input  wire                    write_request,
  input  wire [7:0]              write_pair,
  input  wire [2:0]              write_row,
  input  wire [7:0]              write_position,
  input  wire                    write_last_frame,
  input  wire [147:0]            row_info,
  output wire                    write_hold,
  output wire                    refill_row_advance,

  output reg  [2:0]              refill_row,
  output reg  [7:0]              read_bank,
  output reg  [63:0]             read_address,

  output reg  [31:0]             lane_select,
  output reg  [WINDOW_DEPTH-1:0] frame_base,
  output reg  [WINDOW_DEPTH+2:0] reference_base,
  output reg  [17:0]             slot_write,
  output reg                     frame_column_done,
  output reg                     reference_column_done
);

  localparam FRAME_DEPTH = WINDOW_DEPTH;
  localparam REFERENCE_DEPTH = WINDOW_DEPTH + 3;

  // Steps that the lanes may still have to take on a column before its words
  // can replace older entries. The lag counter is biased by 8.
  localparam LEAD = (WINDOW_DEPTH - 2) / 2;
  localparam [3:0] NEIGHBOUR_LAG = 8 - LEAD;
  localparam [3:0] PAIR_LAG = 9 - LEAD;
  localparam [3:0] CROSS_LAG = 10 - LEAD;

  integer n;
  integer w;
  genvar e;

  // refill position
  reg [4:0]                 column;
  reg                       column_last;
  reg [9:0]                 op;
  reg                       row_fresh;
  reg                       row_first;
  reg                       row_last;
  reg                       row_sixteen;
  reg [FRAME_DEPTH-1:0]     column_frame_base;
  reg [REFERENCE_DEPTH-1:0] column_reference_base;

  // registered issue conditions
  reg [3:0] lanes_ahead;
  reg       window_neighbour;
  reg       window_pair;
  reg       window_cross;
  reg       ready_head;
  reg       ready_cross;
  reg       input_ahead;
  reg [7:0] up_bank;
  reg [7:0] up_cross_bank;
  reg [7:0] down_bank;
  reg [7:0] pair_bank_0;
  reg [7:0] pair_bank_1;
  reg [7:0] pair_bank_2;
  reg [7:0] pair_bank_3;

  wire [2:0] row_up = refill_row - 3'd1;
  wire [2:0] row_down = refill_row + 3'd1;
  wire [4:0] column_next = column + 5'd1;
  wire [7:0] mirror_bank = row_last ? up_bank : down_bank;

  // head operation: 0 upper neighbour or mirrored word, 1 lower neighbour, 2 to 9 pairs
  wire       merged = row_first | row_last;
  wire       head_up = op[0] & ~merged;
  wire       head_mirror = op[0] & merged;
  wire       head_down = op[1];
  wire [7:0] head_pair_select = op[9:2];
  wire       head_pair = |head_pair_select;
  wire       head_even = op[2] | op[4] | op[6] | op[8];
  wire       head_odd = op[3] | op[5] | op[7] | op[9];
  wire       head_is_last = row_sixteen ? op[9] : op[3];
  wire       cross_allowed = head_is_last & ~merged & ~column_last;

  // input beat against the refill
  // Against an input that has run ahead into row R+2 the pairs go first and the
  // input holds. Otherwise every read avoids the banks of the input beat, and
  // a beat that may not be written yet claims none.
  wire [7:0] claimed = write_pair & {8{write_request}};
  wire [7:0] pair_claimed = claimed & {8{~input_ahead}};
  wire       up_free = ~|(claimed & up_bank);
  wire       up_cross_free = ~|(claimed & up_cross_bank);
  wire       down_free = ~|(claimed & down_bank);
  wire       mirror_free = row_last ? up_free : down_free;
  wire       even_free = ~|(pair_claimed & (pair_bank_0 | pair_bank_1));
  wire       odd_free = ~|(pair_claimed & (pair_bank_2 | pair_bank_3));
  wire       pairs_possible = ready_head & window_pair & (head_pair | head_down);

  assign write_hold = input_ahead & pairs_possible;

  // issue
  wire head_neighbour_go = window_neighbour & ((head_up & up_free) | (head_mirror & mirror_free) | (head_down & down_free));
  wire head_pair_go = window_pair & ((head_even & even_free) | (head_odd & odd_free));
  wire head_go = ready_head & (head_neighbour_go | head_pair_go);
  wire crossing = head_go & head_pair & cross_allowed & ready_cross & window_cross & up_cross_free;
  wire next_pair_go = (head_up & down_free) | (head_down & window_pair & even_free) | (head_even & ~head_is_last & odd_free) | (head_odd & ~head_is_last & even_free);
  wire next_go = crossing | (head_go & next_pair_go);

  wire [7:0] issue_pair = ({8{head_go}} & head_pair_select) | ({8{next_go & ~head_is_last}} & {head_pair_select[6:0], head_down});
  wire       issue_up = (head_go & head_up) | crossing;
  wire       issue_down = (head_go & head_down) | (next_go & head_up);
  wire       issue_mirror = head_go & head_mirror;

  // Lanes 0 and 1 carry the pairs that start on a frame 0 mod 4, lanes 2 and 3
  // the others. The upper neighbour uses lane 0 and the lower one lane 2, so
  // any two operations issued together use different lanes and banks, and the
  // lane contents follow from the head operation alone.
  wire       lane_0_pair = head_even | head_down | (head_odd & ~head_is_last);
  wire       lane_2_pair = head_odd | (head_even & ~head_is_last);
  wire [1:0] even_group = {op[5] | op[6] | op[7] | op[8], op[3] | op[4] | op[7] | op[8]};
  wire [1:0] odd_group = {op[6] | op[7] | op[8] | op[9], op[4] | op[5] | op[8] | op[9]};
  wire [2:0] up_word = head_pair ? column_next[4:2] : column[4:2];
  wire       mirror_half = row_last ? row_up[1] : row_down[1];
  wire       up_half = head_mirror ? mirror_half : row_up[1];
  wire       down_half = head_mirror ? mirror_half : row_down[1];

  wire [3:0]  lane_valid;
  wire [31:0] lane_bank;
  wire [31:0] lane_address;

  assign lane_valid[0] = (issue_pair[0] | issue_pair[2] | issue_pair[4] | issue_pair[6]) | issue_up | issue_mirror;
  assign lane_valid[1] = issue_pair[0] | issue_pair[2] | issue_pair[4] | issue_pair[6];
  assign lane_valid[2] = (issue_pair[1] | issue_pair[3] | issue_pair[5] | issue_pair[7]) | issue_down | issue_mirror;
  assign lane_valid[3] = issue_pair[1] | issue_pair[3] | issue_pair[5] | issue_pair[7];

  assign lane_bank[7:0] = lane_0_pair ? pair_bank_0 : (head_mirror ? mirror_bank : (head_pair ? up_cross_bank : up_bank));
  assign lane_bank[15:8] = pair_bank_1;
  assign lane_bank[23:16] = lane_2_pair ? pair_bank_2 : (head_mirror ? mirror_bank : down_bank);
  assign lane_bank[31:24] = pair_bank_3;

  assign lane_address[7:0] = lane_0_pair ? {refill_row[1], even_group, 2'd0, column[4:2]} : {up_half, 4'd0, up_word};
  assign lane_address[15:8] = {refill_row[1], even_group, 2'd1, column[4:2]};
  assign lane_address[23:16] = lane_2_pair ? {refill_row[1], odd_group, 2'd2, column[4:2]} : {down_half, 4'd0, column[4:2]};
  assign lane_address[31:24] = {refill_row[1], odd_group, 2'd3, column[4:2]};

  // read requests
  // Lanes never share a bank except for a mirrored word, which reads one
  // address for two lanes, so the addresses are merged without the issue
  // decision and only the bank enables wait for it.
  reg [31:0] lane_read;

  always @* begin
    read_bank = 8'b0;
    read_address = 64'b0;
    for (w = 0; w < 4; w = w + 1) begin
      lane_read[8*w +: 8] = lane_bank[8*w +: 8] & {8{lane_valid[w]}};
      read_bank = read_bank | lane_read[8*w +: 8];
      for (n = 0; n < 8; n = n + 1) begin
        read_address[8*n +: 8] = read_address[8*n +: 8] | ({8{lane_bank[8*w+n]}} & lane_address[8*w +: 8]);
      end
    end
  end

  // advance
  wire [9:0] op_after_head = head_mirror ? 10'b00_0000_0100 : {op[8:0], 1'b0};
  wire       next_is_last = row_sixteen ? op_after_head[9] : op_after_head[3];
  wire       column_advance = (head_go & head_is_last) | (next_go & ~head_is_last & next_is_last);
  wire       row_advance = column_advance & column_last;

  assign refill_row_advance = row_advance;

  wire [FRAME_DEPTH-1:0]     frame_base_next;
  wire [REFERENCE_DEPTH-1:0] reference_base_next;

  generate
    for (e = 0; e < FRAME_DEPTH; e = e + 1) begin : gen_frame_base
      assign frame_base_next[e] = column_frame_base[(e + FRAME_DEPTH - 4) % FRAME_DEPTH];
    end
    for (e = 0; e < REFERENCE_DEPTH; e = e + 1) begin : gen_reference_base
      assign reference_base_next[e] = column_reference_base[(e + REFERENCE_DEPTH - 4) % REFERENCE_DEPTH];
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      refill_row <= 3'd0;
      column <= 5'd0;
      column_last <= 1'b0;
      op <= 10'b00_0000_0001;
      row_fresh <= 1'b0;
      column_frame_base <= {{(FRAME_DEPTH-1){1'b0}}, 1'b1};
      column_reference_base <= {{(REFERENCE_DEPTH-1){1'b0}}, 1'b1};
    end else begin
      row_fresh <= row_advance;
      if (column_advance) begin
        column <= column_next;
        column_last <= column == 5'd30;
        column_frame_base <= frame_base_next;
        column_reference_base <= reference_base_next;
      end
      if (row_advance) begin
        refill_row <= row_down;
      end
      if (crossing) begin
        op <= 10'b00_0000_0010;
      end else if (column_advance) begin
        op <= 10'b00_0000_0001;
      end else if (next_go) begin
        op <= {op_after_head[8:0], 1'b0};
      end else if (head_go) begin
        op <= op_after_head;
      end
    end
  end

  // banks of the next column
  // Column k of row R reads its pairs from banks {R[0], k + R[1] + lane} and its
  // neighbour words from the other half of the store. A new column turns each
  // one-hot by one bank within its half, and a new row starts again at column 0
  // (reset starts row 0 as if it followed row 7).
  wire [2:0] row_before = reset ? 3'd7 : refill_row;
  wire [2:0] row_start = row_before + 3'd1;
  wire       start_half = row_start[0];
  wire [1:0] start_pair = {1'b0, row_start[1]};
  wire [1:0] start_up = {1'b0, row_before[1]};
  wire [1:0] start_down = {1'b0, ~row_before[1]};

  function [7:0] turn;
    input [7:0] banks;
    begin
      turn = {banks[6:4], banks[7], banks[2:0], banks[3]};
    end
  endfunction

  always @(posedge clk) begin
    if (reset | row_advance) begin
      up_bank <= 8'b1 << {~start_half, start_up};
      up_cross_bank <= 8'b1 << {~start_half, start_up + 2'd1};
      down_bank <= 8'b1 << {~start_half, start_down};
      pair_bank_0 <= 8'b1 << {start_half, start_pair};
      pair_bank_1 <= 8'b1 << {start_half, start_pair + 2'd1};
      pair_bank_2 <= 8'b1 << {start_half, start_pair + 2'd2};
      pair_bank_3 <= 8'b1 << {start_half, start_pair + 2'd3};
    end else if (column_advance) begin
      up_bank <= turn(up_bank);
      up_cross_bank <= turn(up_cross_bank);
      down_bank <= turn(down_bank);
      pair_bank_0 <= turn(pair_bank_0);
      pair_bank_1 <= turn(pair_bank_1);
      pair_bank_2 <= turn(pair_bank_2);
      pair_bank_3 <= turn(pair_bank_3);
    end
  end

  // lanes against refill
  wire [3:0] ahead_take = lanes_ahead + 4'd1;
  wire [3:0] ahead_advance = lanes_ahead - 4'd2;
  wire [3:0] ahead_both = lanes_ahead - 4'd1;

  always @(posedge clk) begin
    if (reset) begin
      lanes_ahead <= 4'd8;
      window_neighbour <= 8 >= NEIGHBOUR_LAG;
      window_pair <= 8 >= PAIR_LAG;
      window_cross <= 8 >= CROSS_LAG;
    end else if (step_take & column_advance) begin
      lanes_ahead <= ahead_both;
      window_neighbour <= ahead_both >= NEIGHBOUR_LAG;
      window_pair <= ahead_both >= PAIR_LAG;
      window_cross <= ahead_both >= CROSS_LAG;
    end else if (column_advance) begin
      lanes_ahead <= ahead_advance;
      window_neighbour <= ahead_advance >= NEIGHBOUR_LAG;
      window_pair <= ahead_advance >= PAIR_LAG;
      window_cross <= ahead_advance >= CROSS_LAG;
    end else if (step_take) begin
      lanes_ahead <= ahead_take;
      window_neighbour <= ahead_take >= NEIGHBOUR_LAG;
      window_pair <= ahead_take >= PAIR_LAG;
      window_cross <= ahead_take >= CROSS_LAG;
    end else begin
      window_neighbour <= lanes_ahead >= NEIGHBOUR_LAG;
      window_pair <= lanes_ahead >= PAIR_LAG;
      window_cross <= lanes_ahead >= CROSS_LAG;
    end
  end

  // Columns of row R that the input has written, the lower neighbour included.
  // The writer state is a cycle old, which is safe because writing only moves
  // on. Nothing is ready for two cycles at a row change while the flags load.
  wire [2:0] rows_written = write_row - refill_row;
  wire [5:0] beat_words = {1'b0, write_position[3:0], 1'b0};
  wire [5:0] row_words = (rows_written != 3'd0) ? 6'd32 : (write_last_frame ? beat_words : 6'd0);
  wire [5:0] down_words = (row_last | (rows_written >= 3'd2)) ? 6'd32 : ((rows_written == 3'd1) ? ((write_position[7:4] != 4'd0) ? 6'd32 : beat_words) : 6'd0);
  wire [5:0] available = (row_words < down_words) ? row_words : down_words;
  wire [5:0] column_plus_2 = {1'b0, column} + 6'd2;

  always @(posedge clk) begin
    if (reset) begin
      ready_head <= 1'b0;
      ready_cross <= 1'b0;
      input_ahead <= 1'b0;
      row_first <= 1'b0;
      row_last <= 1'b0;
      row_sixteen <= 1'b0;
    end else begin
      input_ahead <= rows_written == 3'd2;
      row_first <= row_info[37*refill_row[1:0]];
      row_last <= row_info[37*refill_row[1:0] + 1];
      row_sixteen <= row_info[37*refill_row[1:0] + 3];
      if (row_advance | row_fresh) begin
        ready_head <= 1'b0;
        ready_cross <= 1'b0;
      end else if (column_advance) begin
        ready_head <= {1'b0, column_next} < available;
        ready_cross <= column_plus_2 < available;
      end else begin
        ready_head <= {1'b0, column} < available;
        ready_cross <= {1'b0, column_next} < available;
      end
    end
  end

  // read stage
  reg [31:0]                read_lane_select;
  reg [17:0]                read_slot_write;
  reg [FRAME_DEPTH-1:0]     read_frame_base;
  reg [REFERENCE_DEPTH-1:0] read_reference_base;
  reg                       read_frame_done;
  reg                       read_reference_done;

  always @(posedge clk) begin
    if (reset) begin
      read_slot_write <= 18'b0;
      read_frame_done <= 1'b0;
      read_reference_done <= 1'b0;
    end else begin
      for (n = 1; n < 16; n = n + 1) begin
        read_slot_write[n-1] <= issue_pair[n/2];
      end
      read_slot_write[15] <= issue_up | issue_mirror;
      read_slot_write[16] <= issue_pair[0];
      read_slot_write[17] <= issue_down | issue_mirror;
      read_frame_done <= row_sixteen ? issue_pair[7] : issue_pair[1];
      read_reference_done <= issue_pair[0];
    end
  end

  always @(posedge clk) begin
    read_lane_select <= lane_read;
    read_frame_base <= column_frame_base;
    if (crossing) begin
      read_reference_base <= reference_base_next;
    end else begin
      read_reference_base <= column_reference_base;
    end
  end

  // landing stage, drives the bank select and the file write
  always @(posedge clk) begin
    if (reset) begin
      slot_write <= 18'b0;
      frame_column_done <= 1'b0;
      reference_column_done <= 1'b0;
    end else begin
      slot_write <= read_slot_write;
      frame_column_done <= read_frame_done;
      reference_column_done <= read_reference_done;
    end
  end

  always @(posedge clk) begin
    lane_select <= read_lane_select;
    frame_base <= read_frame_base;
    reference_base <= read_reference_base;
  end

endmodule
