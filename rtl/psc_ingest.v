// Input stream ingest
//
// Every input lands in a flop at the west edge, and a beat then passes three
// fixed stages that never stall: black level, gain product, then rounding,
// offset and saturation. Configuration beats are decoded in the input stage,
// where the stream registers are also read, so each pixel beat sees exactly the
// configuration beats ahead of it. The pending strip set is delayed to match the
// pixel pipeline rather than carried with every beat.

module psc_ingest (
  input  wire         clk,
  input  wire         reset,
  input  wire [111:0] s_axis_tdata,
  input  wire [6:0]   s_axis_tuser,
  input  wire         s_axis_tvalid,
  input  wire         s_axis_tlast,
  input  wire         s_axis_tready,
  output wire         ingest_accept,
  output wire         ingest_config_done,
  output wire         pixel_valid,
  output wire [111:0] pixel_samples,
  output wire [3:0]   pixel_frame,
  output wire         pixel_tlast,
  output wire         pixel_strip_first,
  output wire         pixel_strip_last,
  output wire [33:0]  pixel_strip_config
);

  // Input stage
  reg  [111:0] input_data;
  reg  [6:0]   input_user;
  reg          input_last;
  reg          input_valid;

  always @(posedge clk) begin
    input_data <= s_axis_tdata;
    input_user <= s_axis_tuser;
    input_last <= s_axis_tlast;
  end

  always @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= s_axis_tvalid & s_axis_tready;
    end
  end

  wire input_config = input_valid & input_user[4];

  // Configuration
  wire [13:0] black;
  wire [11:0] gain;
  wire [14:0] offset;
  wire [33:0] strip_config;

  psc_config u_config (
    .clk          (clk),
    .reset        (reset),
    .write        (input_config),
    .select       (input_data[3:0]),
    .frame        (input_user[3:0]),
    .data         (input_data[60:16]),
    .black        (black),
    .gain         (gain),
    .offset       (offset),
    .strip_config (strip_config)
  );

  // Beat markers through the stages
  reg [1:0] level_beat;
  reg [1:0] scaled_beat;
  reg [1:0] output_beat;
  reg [6:0] level_marks;
  reg [6:0] scaled_marks;
  reg [6:0] output_marks;

  always @(posedge clk) begin
    if (reset) begin
      level_beat <= 2'b00;
      scaled_beat <= 2'b00;
      output_beat <= 2'b00;
    end else begin
      level_beat <= {input_user[4], input_valid};
      scaled_beat <= level_beat;
      output_beat <= scaled_beat;
    end
  end

  always @(posedge clk) begin
    level_marks <= {input_last, input_user[6:5], input_user[3:0]};
    scaled_marks <= level_marks;
    output_marks <= scaled_marks;
  end

  // Gain and offset follow the beat
  reg [11:0] level_gain;
  reg [14:0] level_offset;
  reg [14:0] scaled_offset;

  always @(posedge clk) begin
    level_gain <= gain;
    level_offset <= offset;
    scaled_offset <= level_offset;
  end

  // Strip set as it stood when the beat was in the input stage
  reg [33:0] strip_config_delayed;
  reg [33:0] output_strip_config;

  always @(posedge clk) begin
    strip_config_delayed <= strip_config;
    output_strip_config <= strip_config_delayed;
  end

  // Sample arithmetic. The gain product and its rounding bit leave their stage
  // in carry-save form, with only the carry out of the ten fraction bits
  // resolved, and are added in the last stage together with the offset.
  genvar i;
  genvar k;
  generate
    for (i = 0; i < 8; i = i + 1) begin : gen_sample
      reg  [13:0]  level;
      reg  [15:0]  product_sum;
      reg  [15:0]  product_carry;
      reg          product_round;
      reg  [13:0]  result;
      wire [14:0]  difference = {1'b0, input_data[14*i +: 14]} - {1'b0, black};
      wire [337:0] partial_rows;
      wire [25:0]  partial_sum;
      wire [25:0]  partial_carry;
      wire [10:0]  fraction = partial_sum[9:0] + partial_carry[9:0];
      wire [17:0]  total = {2'b00, product_sum} + {2'b00, product_carry} + {17'd0, product_round} + {{3{scaled_offset[14]}}, scaled_offset};

      always @(posedge clk) begin
        if (difference[14]) begin
          level <= 14'd0;
        end else begin
          level <= difference[13:0];
        end
      end

      for (k = 0; k < 12; k = k + 1) begin : gen_row
        assign partial_rows[26*k +: 26] = {12'd0, level & {14{level_gain[k]}}} << k;
      end

      assign partial_rows[312 +: 26] = 26'd512;

      psc_carry_save #(
        .WIDTH (26),
        .ROWS  (13)
      ) u_product (
        .rows  (partial_rows),
        .sum   (partial_sum),
        .carry (partial_carry)
      );

      always @(posedge clk) begin
        product_sum <= partial_sum[25:10];
        product_carry <= partial_carry[25:10];
        product_round <= fraction[10];
      end

      always @(posedge clk) begin
        if (total[17]) begin
          result <= 14'd0;
        end else if (total[16:14] != 3'd0) begin
          result <= 14'h3fff;
        end else begin
          result <= total[13:0];
        end
      end

      assign pixel_samples[14*i +: 14] = result;
    end
  endgenerate

  assign ingest_accept = input_valid;
  assign ingest_config_done = output_beat[0] & output_beat[1];
  assign pixel_valid = output_beat[0] & ~output_beat[1];
  assign pixel_frame = output_marks[3:0];
  assign pixel_strip_first = output_marks[4];
  assign pixel_strip_last = output_marks[5];
  assign pixel_tlast = output_marks[6];
  assign pixel_strip_config = output_strip_config;

endmodule
