// Lane step control: operand readiness and step information

module psc_step (
  input  wire         clk,
  input  wire         reset,

  input  wire         step_take,
  input  wire         frame_column_done,
  input  wire         reference_column_done,
  input  wire [147:0] row_info,

  output reg          step_valid,
  output wire [6:0]   step_x,
  output reg          step_row_parity,
  output reg          step_strip_first,
  output reg          step_strip_last,
  output reg  [33:0]  step_strip_config
);

  // Twice the landed columns less the steps taken, for frames and reference.
  // Step j reads frames of column j/2 and reference sites up to column (j+1)/2,
  // except the last step of a row, whose right neighbour is mirrored.
  reg  [5:0] step_in_row;
  reg  [1:0] lane_row;
  reg  [4:0] frames_ahead;
  reg  [4:0] references_ahead;

  wire [4:0] frames_hold = frames_ahead + {3'b0, frame_column_done, 1'b0};
  wire [4:0] frames_take = frames_hold - 5'd1;
  wire [4:0] references_hold = references_ahead + {3'b0, reference_column_done, 1'b0};
  wire [4:0] references_take = references_hold - 5'd1;

  wire       odd_hold = step_in_row[0];
  wire       end_hold = step_in_row == 6'd63;
  wire       end_take = step_in_row == 6'd62;

  wire frames_ready_hold = frames_hold >= (odd_hold ? 5'd1 : 5'd2);
  wire frames_ready_take = frames_take >= (odd_hold ? 5'd2 : 5'd1);
  wire references_ready_hold = references_hold >= (end_hold ? 5'd1 : (odd_hold ? 5'd3 : 5'd2));
  wire references_ready_take = references_take >= (end_take ? 5'd1 : (odd_hold ? 5'd2 : 5'd3));

  always @(posedge clk) begin
    if (reset) begin
      step_in_row <= 6'd0;
      lane_row <= 2'd0;
      frames_ahead <= 5'd0;
      references_ahead <= 5'd0;
      step_valid <= 1'b0;
    end else if (step_take) begin
      step_in_row <= step_in_row + 6'd1;
      lane_row <= lane_row + {1'b0, end_hold};
      frames_ahead <= frames_take;
      references_ahead <= references_take;
      step_valid <= frames_ready_take & references_ready_take;
    end else begin
      frames_ahead <= frames_hold;
      references_ahead <= references_hold;
      step_valid <= frames_ready_hold & references_ready_hold;
    end
  end

  assign step_x = {step_in_row, 1'b0};

  // row information of the step
  wire [1:0]  lane_row_next = lane_row + 2'd1;
  wire [36:0] info_current = row_info[37*lane_row +: 37];
  wire [36:0] info_next = row_info[37*lane_row_next +: 37];

  always @(posedge clk) begin
    if (reset) begin
      step_strip_first <= 1'b0;
      step_strip_last <= 1'b0;
      step_row_parity <= 1'b0;
      step_strip_config <= 34'b0;
    end else if (step_take & end_hold) begin
      {step_strip_config, step_row_parity, step_strip_last, step_strip_first} <= info_next;
    end else begin
      {step_strip_config, step_row_parity, step_strip_last, step_strip_first} <= info_current;
    end
  end

endmodule
