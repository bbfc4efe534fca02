// Lane step control
//
// The lanes take a step when the window file offers one and the output has
// room. A four-frame step occupies the lanes for one cycle and a sixteen-frame
// step for four, one group a cycle. This module also holds the reference
// operands and step information, and carries each stage's fields alongside the
// lanes' pipeline.

module psc_lane_control (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         advance,
  input  wire         step_valid,
  output wire         step_take,
  input  wire [167:0] step_reference,
  input  wire [6:0]   step_x,
  input  wire         step_row_parity,
  input  wire         step_strip_first,
  input  wire         step_strip_last,
  input  wire [33:0]  step_strip_config,
  output reg  [167:0] reference,
  output wire [1:0]   lane0_step_colour,
  output wire [1:0]   lane1_step_colour,
  output wire [1:0]   group,
  output reg  [7:0]   threshold_gain,
  output wire [13:0]  threshold_offset,
  output wire         sixteen,
  output wire [3:0]   count_floor,
  output wire [4:0]   blend_slope,
  output wire         weight_load,
  output wire         result_valid,
  output wire [1:0]   result_group,
  output wire         result_sixteen,
  output wire         result_row_end,
  output wire         result_strip_first,
  output wire         result_strip_last
);

  // Clock gates
  wire operand_clk;
  wire lane_clk;

  psc_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (step_take | reset),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  psc_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (advance | reset),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // Step operands
  reg        row_end_0;
  reg        strip_first_0;
  reg        strip_last_0;
  reg [33:0] config_0;

  always @(posedge operand_clk) begin
    reference <= step_reference;
    row_end_0 <= (step_x == 7'd126);
    strip_first_0 <= step_strip_first;
    strip_last_0 <= step_strip_last;
    config_0 <= step_strip_config;
  end

  // Group sequence
  reg       valid_0;
  reg [1:0] group_0;

  wire last_group = ~valid_0 | ~config_0[0] | (group_0 == 2'd3);

  assign step_take = step_valid & advance & last_group;

  always @(posedge lane_clk) begin
    if (reset) begin
      valid_0 <= 1'b0;
      group_0 <= 2'd0;
    end else if (last_group) begin
      valid_0 <= step_valid;
      group_0 <= 2'd0;
    end else begin
      group_0 <= group_0 + 2'd1;
    end
  end

  // Centre colour of the step: lane 0 sits on an even site and lane 1 on the
  // odd site. Each lane registers its own copy with its operands, because a
  // colour decoded after a shared register was the setup limit of the
  // composite select.
  wire step_row_colour = step_row_parity ^ step_strip_config[2];

  assign lane0_step_colour = {step_row_colour, step_strip_config[1]};
  assign lane1_step_colour = {step_row_colour, ~step_strip_config[1]};
  assign group = group_0;

  // Stage fields
  reg [6:0]  control_1;
  reg [6:0]  control_2;
  reg [6:0]  control_3;
  reg [6:0]  control_4;
  reg [6:0]  control_5;
  reg [6:0]  control_6;
  reg [6:0]  control_7;
  reg [13:0] threshold_offset_1;
  reg [8:0]  weight_map_1;
  reg [8:0]  weight_map_2;
  reg [8:0]  weight_map_3;
  reg [8:0]  weight_map_4;

  always @(posedge lane_clk) begin
    if (reset) begin
      control_1 <= 7'd0;
      control_2 <= 7'd0;
      control_3 <= 7'd0;
      control_4 <= 7'd0;
      control_5 <= 7'd0;
      control_6 <= 7'd0;
      control_7 <= 7'd0;
    end else begin
      control_1 <= {strip_last_0, strip_first_0, row_end_0, config_0[0], group_0, valid_0};
      control_2 <= control_1;
      control_3 <= control_2;
      control_4 <= control_3;
      control_5 <= control_4;
      control_6 <= control_5;
      control_7 <= control_6;
    end
  end

  always @(posedge lane_clk) begin
    threshold_gain <= config_0[24:17];
    threshold_offset_1 <= config_0[16:3];
    weight_map_1 <= config_0[33:25];
    weight_map_2 <= weight_map_1;
    weight_map_3 <= weight_map_2;
    weight_map_4 <= weight_map_3;
  end

  assign threshold_offset = threshold_offset_1;
  assign sixteen = control_3[3];
  assign count_floor = weight_map_4[3:0];
  assign blend_slope = weight_map_4[8:4];
  assign weight_load = (control_4[2:1] == 2'd0);

  assign result_valid = control_7[0];
  assign result_group = control_7[2:1];
  assign result_sixteen = control_7[3];
  assign result_row_end = control_7[4];
  assign result_strip_first = control_7[5];
  assign result_strip_last = control_7[6];

endmodule
