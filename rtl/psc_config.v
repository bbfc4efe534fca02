// Registers written by configuration beats

module psc_config (
  input  wire         clk,
  input  wire         reset,
  input  wire         write,
  input  wire [3:0]   select,
  input  wire [3:0]   frame,
  input  wire [60:16] data,
  output wire [13:0]  black,
  output wire [11:0]  gain,
  output wire [14:0]  offset,
  output wire [33:0]  strip_config
);

  reg  [13:0]  black_level;
  reg          sixteen;
  reg  [1:0]   bayer_phase;
  reg  [13:0]  threshold_offset;
  reg  [7:0]   threshold_gain;
  reg  [3:0]   count_floor;
  reg  [4:0]   blend_slope;
  wire [191:0] gain_table;
  wire [239:0] offset_table;

  wire write_mode = write & (select == 4'd0);
  wire write_black = write & (select == 4'd1);
  wire write_frame = write & (select == 4'd2);
  wire write_agreement = write & (select == 4'd3);

  // Stream registers
  always @(posedge clk) begin
    if (reset) begin
      black_level <= 14'd0;
    end else if (write_black) begin
      black_level <= data[29:16];
    end
  end

  genvar f;
  generate
    for (f = 0; f < 16; f = f + 1) begin : gen_frame
      reg [11:0] frame_gain;
      reg [14:0] frame_offset;

      always @(posedge clk) begin
        if (reset) begin
          frame_gain <= 12'd1024;
          frame_offset <= 15'd0;
        end else if (write_frame && frame == f) begin
          frame_gain <= data[27:16];
          frame_offset <= data[46:32];
        end
      end

      assign gain_table[12*f +: 12] = frame_gain;
      assign offset_table[15*f +: 15] = frame_offset;
    end
  endgenerate

  assign black = black_level;
  assign gain = gain_table[12*frame +: 12];
  assign offset = offset_table[15*frame +: 15];

  // Pending strip registers
  always @(posedge clk) begin
    if (reset) begin
      sixteen <= 1'b0;
      bayer_phase <= 2'd0;
    end else if (write_mode) begin
      sixteen <= data[16];
      bayer_phase <= data[18:17];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      threshold_offset <= 14'd256;
      threshold_gain <= 8'd32;
      count_floor <= 4'd0;
      blend_slope <= 5'd6;
    end else if (write_agreement) begin
      threshold_offset <= data[29:16];
      threshold_gain <= data[39:32];
      count_floor <= data[51:48];
      blend_slope <= data[60:56];
    end
  end

  assign strip_config = {blend_slope, count_floor, threshold_gain, threshold_offset, bayer_phase, sixteen};

endmodule
