// Agreement count and blend weight
//
// For every frame other than the reference we test |s - e| <= t in the form
// e - t <= s <= e + t, so only three colour bounds are computed and each frame
// needs two compares. The stages are the threshold, the bounds, the compares
// with the count, and the weight. In sixteen-frame mode frames 4 to 15 are read
// straight from the lane's operand flops in the compare stage, which still hold
// the step at that time.

module psc_agree (
  input  wire         clk,
  input  wire [41:0]  fallback,
  input  wire [209:0] frames,
  input  wire [1:0]   colour,
  input  wire [7:0]   threshold_gain,
  input  wire [13:0]  threshold_offset,
  input  wire         sixteen,
  input  wire [3:0]   count_floor,
  input  wire [4:0]   blend_slope,
  input  wire         weight_load,
  output reg  [4:0]   weight,
  output reg  [4:0]   weight_complement,
  output reg  [41:0]  weight_fallback
);

  // Operands
  reg [41:0] fallback_1;
  reg [41:0] samples_1;
  reg [1:0]  colour_1;

  always @(posedge clk) begin
    fallback_1 <= fallback;
    samples_1 <= frames[41:0];
    colour_1 <= colour;
  end

  // Carried to the bounds and compares
  reg [41:0] fallback_2;
  reg [41:0] samples_2;
  reg [1:0]  colour_2;
  reg [41:0] fallback_3;
  reg [41:0] samples_3;

  always @(posedge clk) begin
    fallback_2 <= fallback_1;
    samples_2 <= samples_1;
    colour_2 <= colour_1;
    fallback_3 <= fallback_2;
    samples_3 <= samples_2;
  end

  // Thresholds t = (256 offset + e * gain) >> 8 leave their stage in carry-save
  // form, with only the carry out of the eight fraction bits resolved. A bound
  // outside 0 to 16383 passes every sample, so it is kept as a flag.
  wire [89:0] channel_bounds;

  genvar c;
  genvar b;
  generate
    for (c = 0; c < 3; c = c + 1) begin : gen_channel
      reg  [14:0]  threshold_sum;
      reg  [14:0]  threshold_carry;
      reg          threshold_round;
      wire [206:0] partial_rows;
      wire [22:0]  partial_sum;
      wire [22:0]  partial_carry;
      wire [8:0]   fraction = partial_sum[7:0] + partial_carry[7:0];
      wire [13:0]  expected = fallback_2[14*c +: 14];
      wire [15:0]  upper = expected + threshold_sum + threshold_carry + threshold_round;
      wire [16:0]  lower = {3'b000, expected} - {2'b00, threshold_sum} - {2'b00, threshold_carry} - {16'd0, threshold_round};

      for (b = 0; b < 8; b = b + 1) begin : gen_row
        assign partial_rows[23*b +: 23] = {9'd0, fallback_1[14*c +: 14] & {14{threshold_gain[b]}}} << b;
      end

      assign partial_rows[184 +: 23] = {1'b0, threshold_offset, 8'd0};

      psc_carry_save #(
        .WIDTH (23),
        .ROWS  (9)
      ) u_threshold (
        .rows  (partial_rows),
        .sum   (partial_sum),
        .carry (partial_carry)
      );

      always @(posedge clk) begin
        threshold_sum <= partial_sum[22:8];
        threshold_carry <= partial_carry[22:8];
        threshold_round <= fraction[8];
      end

      assign channel_bounds[30*c +: 30] = {upper[15] | upper[14], upper[13:0], lower[16], lower[13:0]};
    end
  endgenerate

  // Bounds for frame k of a group: colour index 0 is red, 3 blue, else green
  wire [119:0] bounds;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : gen_bound
      wire [1:0] frame_colour = colour_2 ^ k;
      reg  [29:0] bound;

      always @(posedge clk) begin
        case (frame_colour)
          2'd0: bound <= channel_bounds[29:0];
          2'd3: bound <= channel_bounds[89:60];
          default: bound <= channel_bounds[59:30];
        endcase
      end

      assign bounds[30*k +: 30] = bound;
    end
  endgenerate

  // Compares, frames 1 to 15
  wire [223:14] compare_samples = {frames[209:42], samples_3};
  wire [15:1]   agree;

  genvar f;
  generate
    for (f = 1; f < 16; f = f + 1) begin : gen_frame
      wire [29:0] bound = bounds[30*(f % 4) +: 30];
      wire [13:0] sample = compare_samples[14*f +: 14];
      wire        above = bound[14] | (sample >= bound[13:0]);
      wire        below = bound[29] | (sample <= bound[28:15]);

      if (f < 4) begin : gen_base
        assign agree[f] = above & below;
      end else begin : gen_extra
        assign agree[f] = above & below & sixteen;
      end
    end
  endgenerate

  // Count in a tree of five triples
  wire [1:0] triple_0 = agree[1] + agree[2] + agree[3];
  wire [1:0] triple_1 = agree[4] + agree[5] + agree[6];
  wire [1:0] triple_2 = agree[7] + agree[8] + agree[9];
  wire [1:0] triple_3 = agree[10] + agree[11] + agree[12];
  wire [1:0] triple_4 = agree[13] + agree[14] + agree[15];
  wire [3:0] count = triple_0 + triple_1 + triple_2 + triple_3 + triple_4;

  reg [3:0]  count_4;
  reg [41:0] fallback_4;

  always @(posedge clk) begin
    count_4 <= count;
    fallback_4 <= fallback_3;
  end

  // Weight, held for the four groups of a sixteen-frame step
  wire [3:0] excess = (count_4 > count_floor) ? count_4 - count_floor : 4'd0;
  wire [8:0] raw_weight = excess * blend_slope;

  always @(posedge clk) begin
    if (weight_load) begin
      if (raw_weight > 9'd16) begin
        weight <= 5'd16;
        weight_complement <= 5'd0;
      end else begin
        weight <= raw_weight[4:0];
        weight_complement <= 5'd16 - raw_weight[4:0];
      end
      weight_fallback <= fallback_4;
    end
  end

endmodule
