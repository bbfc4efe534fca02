`timescale 1ns/1ps

// Four-state reset check of psc from an unknown start

module psc_four_state_tb;

  localparam integer DEPTH = 4096;
  localparam integer RESET_CYCLES = 8;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg [127:0] s_axis_tdata = 128'd0;
  reg [6:0] s_axis_tuser = 7'd0;
  reg s_axis_tvalid = 1'b0;
  reg s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire [2:0] m_axis_tuser;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  reg m_axis_tready = 1'b0;
  wire [7:0] scan_out;

  psc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  always #5 clk = !clk;

  // Stimulus
  reg [191:0] in_line [0:DEPTH-1];
  string case_file;
  integer cycles;
  integer count;
  integer i;

  initial begin
    for (i = 0; i < DEPTH; i = i + 1)
      in_line[i] = {192{1'b1}};
    if (!$value$plusargs("case=%s", case_file))
      case_file = "tests/cases/four_frame.in.hex";
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 1500;
    $readmemh(case_file, in_line);
    count = 0;
    while (count < DEPTH && in_line[count] !== {192{1'b1}})
      count = count + 1;
    if (count == 0) begin
      $display("FAIL: no stimulus in %s", case_file);
      $display("FOUR-STATE FAIL");
      $finish;
    end
  end

  // Reset, then the case with its idle gaps and a ready that drops one cycle in four
  integer cycle = 0;
  integer index = 0;
  integer idle_left = 0;
  integer unknown = 0;
  integer transfers = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == RESET_CYCLES - 1)
      rst_n <= 1'b1;
    m_axis_tready <= cycle % 4 != 3;

    if (cycle >= RESET_CYCLES) begin
      if (s_axis_tvalid && s_axis_tready) begin
        index = index + 1;
        idle_left = in_line[index][147:140];
      end
      if (!s_axis_tvalid || s_axis_tready === 1'b1) begin
        if (index < count && idle_left == 0) begin
          s_axis_tdata <= in_line[index][127:0];
          s_axis_tuser <= in_line[index][138:132];
          s_axis_tlast <= in_line[index][128];
          s_axis_tvalid <= 1'b1;
        end else begin
          s_axis_tvalid <= 1'b0;
          if (idle_left > 0)
            idle_left = idle_left - 1;
        end
      end
    end

    if (m_axis_tvalid === 1'b1 && m_axis_tready)
      transfers = transfers + 1;

    // The first edge with rst_n low is edge 0, so outputs are judged from edge 2 on
    if (cycle >= 2 && ^{s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser} === 1'bx) begin
      if (unknown < 8)
        $display("FAIL: unknown control output at edge %0d: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b",
                 cycle, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser);
      unknown = unknown + 1;
    end

    if (cycle == cycles) begin
      $display("%0d cycles, %0d of %0d input beats, %0d output beats, %0d edges with an unknown control output",
               cycles, index, count, transfers, unknown);
      if (unknown == 0 && index > 0 && transfers > 0)
        $display("FOUR-STATE PASS");
      else
        $display("FOUR-STATE FAIL");
      $finish;
    end
  end

endmodule
