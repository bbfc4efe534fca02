// Weighted blend of composite and fallback
//
// Each channel is (w * C + (16 - w) * F + 8) >> 4. The two products and the
// rounding constant are reduced to carry-save form in the first stage, where
// only the carry out of the four fraction bits is resolved, and added in the
// second.

module psc_blend (
  input  wire        clk,
  input  wire [4:0]  weight,
  input  wire [4:0]  weight_complement,
  input  wire [41:0] composite,
  input  wire [41:0] fallback,
  output wire [41:0] blended
);

  genvar c;
  genvar b;
  generate
    for (c = 0; c < 3; c = c + 1) begin : gen_channel
      reg  [13:0]  blend_sum;
      reg  [13:0]  blend_carry;
      reg          blend_round;
      reg  [13:0]  channel;
      wire [197:0] partial_rows;
      wire [17:0]  partial_sum;
      wire [17:0]  partial_carry;
      wire [4:0]   fraction = partial_sum[3:0] + partial_carry[3:0];

      for (b = 0; b < 5; b = b + 1) begin : gen_row
        assign partial_rows[18*b +: 18] = {4'd0, composite[14*c +: 14] & {14{weight[b]}}} << b;
        assign partial_rows[18*(b+5) +: 18] = {4'd0, fallback[14*c +: 14] & {14{weight_complement[b]}}} << b;
      end

      assign partial_rows[180 +: 18] = 18'd8;

      psc_carry_save #(
        .WIDTH (18),
        .ROWS  (11)
      ) u_sum (
        .rows  (partial_rows),
        .sum   (partial_sum),
        .carry (partial_carry)
      );

      always @(posedge clk) begin
        blend_sum <= partial_sum[17:4];
        blend_carry <= partial_carry[17:4];
        blend_round <= fraction[4];
      end

      always @(posedge clk) begin
        channel <= blend_sum + blend_carry + blend_round;
      end

      assign blended[14*c +: 14] = channel;
    end
  endgenerate

endmodule
