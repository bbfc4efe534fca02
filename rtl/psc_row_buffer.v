// Row store, refill and window file of the lanes

module psc_row_buffer #(
  parameter WINDOW_DEPTH = 8
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         reset_early,
  input  wire         scan_en,

  input  wire         ingest_accept,
  input  wire         ingest_config_done,
  input  wire         pixel_valid,
  input  wire [111:0] pixel_samples,
  input  wire [3:0]   pixel_frame,
  input  wire         pixel_tlast,
  input  wire         pixel_strip_first,
  input  wire         pixel_strip_last,
  input  wire [33:0]  pixel_strip_config,
  output wire         s_axis_tready,

  output wire         step_valid,
  input  wire         step_take,
  output wire [167:0] step_reference,
  output wire [419:0] step_frames,
  output wire [6:0]   step_x,
  output wire         step_row_parity,
  output wire         step_strip_first,
  output wire         step_strip_last,
  output wire [33:0]  step_strip_config
);

  // The write port counts its own position in the row, so pixel_frame is not
  // needed here.
  wire         write_request;
  wire [7:0]   write_pair;
  wire [7:0]   write_first;
  wire [7:0]   write_bank;
  wire [7:0]   write_load;
  wire [7:0]   write_address;
  wire [111:0] write_samples;
  wire [2:0]   write_row;
  wire [7:0]   write_position;
  wire         write_last_frame;
  wire [147:0] row_info;

  wire         write_hold;
  wire [2:0]   refill_row;
  wire         refill_row_advance;
  wire [7:0]   read_bank;
  wire [63:0]  read_address;
  wire [447:0] read_data;

  wire [31:0]             lane_select;
  wire [WINDOW_DEPTH-1:0] frame_base;
  wire [WINDOW_DEPTH+2:0] reference_base;
  wire [17:0]             slot_write;
  wire                    frame_column_done;
  wire                    reference_column_done;

  psc_row_write u_row_write (
    .clk                (clk),
    .reset              (reset),
    .reset_early        (reset_early),
    .scan_en            (scan_en),
    .ingest_accept      (ingest_accept),
    .ingest_config_done (ingest_config_done),
    .pixel_valid        (pixel_valid),
    .pixel_samples      (pixel_samples),
    .pixel_tlast        (pixel_tlast),
    .pixel_strip_first  (pixel_strip_first),
    .pixel_strip_last   (pixel_strip_last),
    .pixel_strip_config (pixel_strip_config),
    .s_axis_tready      (s_axis_tready),
    .refill_row         (refill_row),
    .refill_row_advance (refill_row_advance),
    .write_hold         (write_hold),
    .write_request      (write_request),
    .write_pair         (write_pair),
    .write_first        (write_first),
    .write_bank         (write_bank),
    .write_load         (write_load),
    .write_address      (write_address),
    .write_samples      (write_samples),
    .write_row          (write_row),
    .write_position     (write_position),
    .write_last_frame   (write_last_frame),
    .row_info           (row_info)
  );

  psc_row_store u_row_store (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .write_bank    (write_bank),
    .write_load    (write_load),
    .write_first   (write_first),
    .write_address (write_address),
    .write_samples (write_samples),
    .read_data     (read_data)
  );

  psc_refill #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_refill (
    .clk                   (clk),
    .reset                 (reset),
    .step_take             (step_take),
    .write_request         (write_request),
    .write_pair            (write_pair),
    .write_row             (write_row),
    .write_position        (write_position),
    .write_last_frame      (write_last_frame),
    .row_info              (row_info),
    .write_hold            (write_hold),
    .refill_row_advance    (refill_row_advance),
    .refill_row            (refill_row),
    .read_bank             (read_bank),
    .read_address          (read_address),
    .lane_select           (lane_select),
    .frame_base            (frame_base),
    .reference_base        (reference_base),
    .slot_write            (slot_write),
    .frame_column_done     (frame_column_done),
    .reference_column_done (reference_column_done)
  );

  psc_step u_step (
    .clk                   (clk),
    .reset                 (reset),
    .step_take             (step_take),
    .frame_column_done     (frame_column_done),
    .reference_column_done (reference_column_done),
    .row_info              (row_info),
    .step_valid            (step_valid),
    .step_x                (step_x),
    .step_row_parity       (step_row_parity),
    .step_strip_first      (step_strip_first),
    .step_strip_last       (step_strip_last),
    .step_strip_config     (step_strip_config)
  );

  psc_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .read_data      (read_data),
    .lane_select    (lane_select),
    .frame_base     (frame_base),
    .reference_base (reference_base),
    .slot_write     (slot_write),
    .step_take      (step_take),
    .step_x         (step_x),
    .step_reference (step_reference),
    .step_frames    (step_frames)
  );

endmodule
