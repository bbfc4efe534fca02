// Bilinear fallback from the reference neighbourhood

module psc_fallback (
  input  wire [125:0] neighbourhood,
  input  wire [1:0]   colour,
  output reg  [41:0]  fallback
);

  // Neighbourhood, row-major from the upper left
  wire [13:0] diagonal_1 = neighbourhood[0 +: 14];
  wire [13:0] vertical_1 = neighbourhood[14 +: 14];
  wire [13:0] diagonal_2 = neighbourhood[28 +: 14];
  wire [13:0] horizontal_1 = neighbourhood[42 +: 14];
  wire [13:0] centre = neighbourhood[56 +: 14];
  wire [13:0] horizontal_2 = neighbourhood[70 +: 14];
  wire [13:0] diagonal_3 = neighbourhood[84 +: 14];
  wire [13:0] vertical_2 = neighbourhood[98 +: 14];
  wire [13:0] diagonal_4 = neighbourhood[112 +: 14];

  // Rounded means
  wire [15:0] cross_sum = horizontal_1 + horizontal_2 + vertical_1 + vertical_2 + 16'd2;
  wire [15:0] diagonal_sum = diagonal_1 + diagonal_2 + diagonal_3 + diagonal_4 + 16'd2;
  wire [14:0] horizontal_sum = horizontal_1 + horizontal_2 + 15'd1;
  wire [14:0] vertical_sum = vertical_1 + vertical_2 + 15'd1;

  wire [13:0] cross_mean = cross_sum[15:2];
  wire [13:0] diagonal_mean = diagonal_sum[15:2];
  wire [13:0] horizontal_mean = horizontal_sum[14:1];
  wire [13:0] vertical_mean = vertical_sum[14:1];

  // Channels by centre colour, as {B, G, R}
  always @(*) begin
    case (colour)
      2'd0: fallback = {diagonal_mean, cross_mean, centre};
      2'd1: fallback = {vertical_mean, centre, horizontal_mean};
      2'd2: fallback = {horizontal_mean, centre, vertical_mean};
      default: fallback = {centre, cross_mean, diagonal_mean};
    endcase
  end

endmodule
