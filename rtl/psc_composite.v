// Composite of one frame group

module psc_composite (
  input  wire [13:0]  reference,
  input  wire [209:0] frames,
  input  wire [1:0]   group,
  input  wire [1:0]   colour,
  output wire [41:0]  composite
);

  // Frame k of the group sees colour index (colour ^ k)
  wire [223:0] all_frames = {frames, reference};
  wire [55:0]  quad = all_frames[56*group +: 56];

  wire [13:0] red = quad[14*colour +: 14];
  wire [13:0] green_1 = quad[14*(colour ^ 2'd1) +: 14];
  wire [13:0] green_2 = quad[14*(colour ^ 2'd2) +: 14];
  wire [13:0] blue = quad[14*(colour ^ 2'd3) +: 14];

  wire [14:0] green_sum = green_1 + green_2 + 15'd1;

  assign composite = {blue, green_sum[14:1], red};

endmodule
