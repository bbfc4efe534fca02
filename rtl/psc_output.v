// Output beats and east-edge skid buffer
//
// Lane results are paired into beats as they leave the lanes, at most one beat
// for every advance. In sixteen-frame mode the beat of lane 0 is written when
// its second group arrives, and the matching beat of lane 1 waits one advance in
// the pending register, which four-frame beats also pass through. The skid
// buffer alone samples m_axis_tready, and the lanes advance while its spare
// entry is free.

module psc_output (
  input  wire         clk,
  input  wire         reset,
  input  wire         reset_early,
  input  wire         scan_en,
  output wire         advance,
  input  wire [41:0]  lane0_pixel,
  input  wire [41:0]  lane1_pixel,
  input  wire         result_valid,
  input  wire [1:0]   result_group,
  input  wire         result_sixteen,
  input  wire         result_row_end,
  input  wire         result_strip_first,
  input  wire         result_strip_last,
  output wire [127:0] m_axis_tdata,
  output wire [2:0]   m_axis_tuser,
  output wire         m_axis_tvalid,
  output wire         m_axis_tlast,
  input  wire         m_axis_tready
);

  // A beat is {tlast, tuser, right pixel, left pixel}
  wire pair_complete = result_sixteen & result_group[0];
  wire odd_line = result_sixteen & result_group[1];
  wire [2:0] marks = {result_strip_last, result_strip_first, odd_line};

  // Assembly
  wire assembly_clk;

  psc_clock_gate u_assembly_gate (
    .clk       (clk),
    .enable    (advance | reset),
    .scan_en   (scan_en),
    .gated_clk (assembly_clk)
  );

  reg [41:0] lane0_held;
  reg [41:0] lane1_held;
  reg [87:0] pending;
  reg        pending_valid;

  always @(posedge assembly_clk) begin
    lane0_held <= lane0_pixel;
    lane1_held <= lane1_pixel;
  end

  always @(posedge assembly_clk) begin
    if (result_sixteen) begin
      pending <= {result_row_end & result_group[1], marks, lane1_pixel, lane1_held};
    end else begin
      pending <= {result_row_end, marks, lane1_pixel, lane0_pixel};
    end
  end

  always @(posedge assembly_clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= result_valid & (~result_sixteen | result_group[0]);
    end
  end

  // A one-cycle reset leaves the skid buffer before the lanes are cleared, so a
  // beat is never offered while the units are in reset.
  wire        direct = result_valid & pair_complete;
  wire        beat_valid = advance & ~reset & (direct | pending_valid);
  wire [87:0] beat = direct ? {1'b0, marks, lane0_pixel, lane0_held} : pending;

  // Skid buffer
  reg        main_valid;
  reg        spare_valid;
  reg [3:0]  main_marks;
  reg [83:0] main_pixels;
  reg [87:0] spare_beat;

  wire main_free = ~main_valid | m_axis_tready;

  always @(posedge clk) begin
    if (reset_early) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (spare_valid) begin
      if (main_free) begin
        main_valid <= 1'b1;
        spare_valid <= 1'b0;
      end
    end else if (beat_valid) begin
      if (main_free) begin
        main_valid <= 1'b1;
      end else begin
        spare_valid <= 1'b1;
      end
    end else if (m_axis_tready) begin
      main_valid <= 1'b0;
    end
  end

  // Markers are reset so that TUSER and TLAST are never unknown
  always @(posedge clk) begin
    if (reset_early) begin
      main_marks <= 4'd0;
    end else if (spare_valid) begin
      if (main_free) begin
        main_marks <= spare_beat[87:84];
      end
    end else if (beat_valid & main_free) begin
      main_marks <= beat[87:84];
    end
  end

  always @(posedge clk) begin
    if (spare_valid) begin
      if (main_free) begin
        main_pixels <= spare_beat[83:0];
      end
    end else if (beat_valid & main_free) begin
      main_pixels <= beat[83:0];
    end
  end

  always @(posedge clk) begin
    if (beat_valid & ~main_free) begin
      spare_beat <= beat;
    end
  end

  assign advance = ~spare_valid;

  // Port fields, 16 bits a channel with the spare slot zero
  assign m_axis_tdata[15:0] = {2'b00, main_pixels[13:0]};
  assign m_axis_tdata[31:16] = {2'b00, main_pixels[27:14]};
  assign m_axis_tdata[47:32] = {2'b00, main_pixels[41:28]};
  assign m_axis_tdata[63:48] = 16'd0;
  assign m_axis_tdata[79:64] = {2'b00, main_pixels[55:42]};
  assign m_axis_tdata[95:80] = {2'b00, main_pixels[69:56]};
  assign m_axis_tdata[111:96] = {2'b00, main_pixels[83:70]};
  assign m_axis_tdata[127:112] = 16'd0;
  assign m_axis_tuser = main_marks[2:0];
  assign m_axis_tlast = main_marks[3];
  assign m_axis_tvalid = main_valid;

endmodule
