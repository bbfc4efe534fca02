// Pixel lane
//
// A lane loads the frame samples of its site on step_take and computes the
// fallback, the composite of the current group, the agreement weight and the
// blend over seven stages that all advance together. In sixteen-frame mode the
// operands stay for four cycles, one group each, and the weight and fallback of
// the step's first group serve all four.

module psc_lane (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         advance,
  input  wire         step_take,
  input  wire [209:0] step_frames,
  input  wire [125:0] neighbourhood,
  input  wire [1:0]   step_colour,
  input  wire [1:0]   group,
  input  wire [7:0]   threshold_gain,
  input  wire [13:0]  threshold_offset,
  input  wire         sixteen,
  input  wire [3:0]   count_floor,
  input  wire [4:0]   blend_slope,
  input  wire         weight_load,
  output wire [41:0]  pixel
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

  // Operands
  reg [209:0] frames;
  reg [1:0]   colour;

  always @(posedge operand_clk) begin
    frames <= step_frames;
    colour <= step_colour;
  end

  // Fallback and composite
  wire [41:0] fallback;
  wire [41:0] composite;

  psc_fallback u_fallback (
    .neighbourhood (neighbourhood),
    .colour        (colour),
    .fallback      (fallback)
  );

  psc_composite u_composite (
    .reference (neighbourhood[56 +: 14]),
    .frames    (frames),
    .group     (group),
    .colour    (colour),
    .composite (composite)
  );

  // Agreement
  wire [4:0]  weight;
  wire [4:0]  weight_complement;
  wire [41:0] weight_fallback;

  psc_agree u_agree (
    .clk               (lane_clk),
    .fallback          (fallback),
    .frames            (frames),
    .colour            (colour),
    .threshold_gain    (threshold_gain),
    .threshold_offset  (threshold_offset),
    .sixteen           (sixteen),
    .count_floor       (count_floor),
    .blend_slope       (blend_slope),
    .weight_load       (weight_load),
    .weight            (weight),
    .weight_complement (weight_complement),
    .weight_fallback   (weight_fallback)
  );

  // Composite waits for its weight
  reg [41:0] composite_1;
  reg [41:0] composite_2;
  reg [41:0] composite_3;
  reg [41:0] composite_4;
  reg [41:0] composite_5;

  always @(posedge lane_clk) begin
    composite_1 <= composite;
    composite_2 <= composite_1;
    composite_3 <= composite_2;
    composite_4 <= composite_3;
    composite_5 <= composite_4;
  end

  // Blend
  psc_blend u_blend (
    .clk               (lane_clk),
    .weight            (weight),
    .weight_complement (weight_complement),
    .composite         (composite_5),
    .fallback          (weight_fallback),
    .blended           (pixel)
  );

endmodule
