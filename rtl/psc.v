// Sneezewort-PSC pixel-shift composite engine

module psc #(
  parameter WINDOW_DEPTH = 6
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [127:0] s_axis_tdata,
  input  wire [6:0]   s_axis_tuser,
  input  wire         s_axis_tvalid,
  input  wire         s_axis_tlast,
  output wire         s_axis_tready,
  output wire [127:0] m_axis_tdata,
  output wire [2:0]   m_axis_tuser,
  output wire         m_axis_tvalid,
  output wire         m_axis_tlast,
  input  wire         m_axis_tready,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  // Chains are stitched by the flow
  assign scan_out = 8'd0;

  // Reset
  wire reset_early;
  wire reset;

  psc_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .reset_early (reset_early),
    .reset       (reset)
  );

  // Ingest
  wire         ingest_accept;
  wire         ingest_config_done;
  wire         pixel_valid;
  wire [111:0] pixel_samples;
  wire [3:0]   pixel_frame;
  wire         pixel_tlast;
  wire         pixel_strip_first;
  wire         pixel_strip_last;
  wire [33:0]  pixel_strip_config;

  psc_ingest u_ingest (
    .clk                (clk),
    .reset              (reset),
    .s_axis_tdata       (s_axis_tdata[111:0]),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tready      (s_axis_tready),
    .ingest_accept      (ingest_accept),
    .ingest_config_done (ingest_config_done),
    .pixel_valid        (pixel_valid),
    .pixel_samples      (pixel_samples),
    .pixel_frame        (pixel_frame),
    .pixel_tlast        (pixel_tlast),
    .pixel_strip_first  (pixel_strip_first),
    .pixel_strip_last   (pixel_strip_last),
    .pixel_strip_config (pixel_strip_config)
  );

  // Row store and window file
  wire         step_valid;
  wire         step_take;
  wire [167:0] step_reference;
  wire [419:0] step_frames;
  wire [6:0]   step_x;
  wire         step_row_parity;
  wire         step_strip_first;
  wire         step_strip_last;
  wire [33:0]  step_strip_config;

  psc_row_buffer #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_row_buffer (
    .clk                (clk),
    .reset              (reset),
    .reset_early        (reset_early),
    .scan_en            (scan_en),
    .ingest_accept      (ingest_accept),
    .ingest_config_done (ingest_config_done),
    .pixel_valid        (pixel_valid),
    .pixel_samples      (pixel_samples),
    .pixel_frame        (pixel_frame),
    .pixel_tlast        (pixel_tlast),
    .pixel_strip_first  (pixel_strip_first),
    .pixel_strip_last   (pixel_strip_last),
    .pixel_strip_config (pixel_strip_config),
    .s_axis_tready      (s_axis_tready),
    .step_valid         (step_valid),
    .step_take          (step_take),
    .step_reference     (step_reference),
    .step_frames        (step_frames),
    .step_x             (step_x),
    .step_row_parity    (step_row_parity),
    .step_strip_first   (step_strip_first),
    .step_strip_last    (step_strip_last),
    .step_strip_config  (step_strip_config)
  );

  // Lane control
  wire         advance;
  wire [167:0] reference;
  wire [1:0]   lane0_step_colour;
  wire [1:0]   lane1_step_colour;
  wire [1:0]   group;
  wire [7:0]   threshold_gain;
  wire [13:0]  threshold_offset;
  wire         sixteen;
  wire [3:0]   count_floor;
  wire [4:0]   blend_slope;
  wire         weight_load;
  wire         result_valid;
  wire [1:0]   result_group;
  wire         result_sixteen;
  wire         result_row_end;
  wire         result_strip_first;
  wire         result_strip_last;

  psc_lane_control u_lane_control (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .advance            (advance),
    .step_valid         (step_valid),
    .step_take          (step_take),
    .step_reference     (step_reference),
    .step_x             (step_x),
    .step_row_parity    (step_row_parity),
    .step_strip_first   (step_strip_first),
    .step_strip_last    (step_strip_last),
    .step_strip_config  (step_strip_config),
    .reference          (reference),
    .lane0_step_colour  (lane0_step_colour),
    .lane1_step_colour  (lane1_step_colour),
    .group              (group),
    .threshold_gain     (threshold_gain),
    .threshold_offset   (threshold_offset),
    .sixteen            (sixteen),
    .count_floor        (count_floor),
    .blend_slope        (blend_slope),
    .weight_load        (weight_load),
    .result_valid       (result_valid),
    .result_group       (result_group),
    .result_sixteen     (result_sixteen),
    .result_row_end     (result_row_end),
    .result_strip_first (result_strip_first),
    .result_strip_last  (result_strip_last)
  );

  // Lane operands: lane 0 at site x and lane 1 at x+1
  wire [209:0] lane0_frames;
  wire [209:0] lane1_frames;
  wire [125:0] lane0_neighbourhood;
  wire [125:0] lane1_neighbourhood;

  genvar f;
  genvar j;
  genvar i;
  generate
    for (f = 0; f < 15; f = f + 1) begin : gen_frame
      assign lane0_frames[14*f +: 14] = step_frames[28*f +: 14];
      assign lane1_frames[14*f +: 14] = step_frames[28*f + 14 +: 14];
    end

    for (j = 0; j < 3; j = j + 1) begin : gen_row
      for (i = 0; i < 3; i = i + 1) begin : gen_site
        assign lane0_neighbourhood[14*(3*j+i) +: 14] = reference[14*(4*j+i) +: 14];
        assign lane1_neighbourhood[14*(3*j+i) +: 14] = reference[14*(4*j+i+1) +: 14];
      end
    end
  endgenerate

  // Lanes
  wire [41:0] lane0_pixel;
  wire [41:0] lane1_pixel;

  psc_lane u_lane0 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .advance          (advance),
    .step_take        (step_take),
    .step_frames      (lane0_frames),
    .neighbourhood    (lane0_neighbourhood),
    .step_colour      (lane0_step_colour),
    .group            (group),
    .threshold_gain   (threshold_gain),
    .threshold_offset (threshold_offset),
    .sixteen          (sixteen),
    .count_floor      (count_floor),
    .blend_slope      (blend_slope),
    .weight_load      (weight_load),
    .pixel            (lane0_pixel)
  );

  psc_lane u_lane1 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .advance          (advance),
    .step_take        (step_take),
    .step_frames      (lane1_frames),
    .neighbourhood    (lane1_neighbourhood),
    .step_colour      (lane1_step_colour),
    .group            (group),
    .threshold_gain   (threshold_gain),
    .threshold_offset (threshold_offset),
    .sixteen          (sixteen),
    .count_floor      (count_floor),
    .blend_slope      (blend_slope),
    .weight_load      (weight_load),
    .pixel            (lane1_pixel)
  );

  // Output
  psc_output u_output (
    .clk                (clk),
    .reset              (reset),
    .reset_early        (reset_early),
    .scan_en            (scan_en),
    .advance            (advance),
    .lane0_pixel        (lane0_pixel),
    .lane1_pixel        (lane1_pixel),
    .result_valid       (result_valid),
    .result_group       (result_group),
    .result_sixteen     (result_sixteen),
    .result_row_end     (result_row_end),
    .result_strip_first (result_strip_first),
    .result_strip_last  (result_strip_last),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tuser       (m_axis_tuser),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tready      (m_axis_tready)
  );

endmodule
