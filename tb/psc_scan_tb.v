// Scan shift testbench for a psc netlist

`timescale 1ns/10ps

module psc_scan_tb;

  // Chain lengths, inversions and SRAM enables, traced from the netlist by scripts/scan_shift.sh
  `include "chains.vh"

  localparam EXTRA = 256;
  localparam CYCLES = LONGEST + EXTRA;

  reg        clk = 1'b0;
  reg  [7:0] scan_in = 8'b0;
  wire [7:0] scan_out;

  always #5 clk = ~clk;

  psc dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (128'b0),
    .s_axis_tuser  (7'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tuser  (),
    .m_axis_tvalid (),
    .m_axis_tlast  (),
    .m_axis_tready (1'b0)
  );

  // Pattern
  reg [CYCLES-1:0] sent [0:7];
  integer seed;
  integer chain;
  integer cycle;

  initial begin
    seed = 32'h5ca17e57;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
        sent[chain][cycle] = $random(seed);
      end
    end
  end

  // Shift and compare
  // Bit k enters at rising edge k and reaches scan_out after rising edge
  // k + length - 1, inverted once for every inverting stage.
  integer compared [0:7];
  integer mismatches [0:7];
  integer first_mismatch [0:7];
  integer sram_active;
  integer taken;
  integer length;
  integer failed;
  reg     expected;

  initial begin
    sram_active = 0;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      scan_in[chain] = sent[chain][0];
    end

    for (taken = 0; taken < CYCLES; taken = taken + 1) begin
      @(posedge clk);
      @(negedge clk);
      if (sram_enable !== {SRAMS{1'b0}}) begin
        sram_active = sram_active + 1;
      end
      for (chain = 0; chain < 8; chain = chain + 1) begin
        length = LENGTHS[32*chain +: 32];
        if (taken >= length - 1) begin
          expected = sent[chain][taken - length + 1] ^ INVERTING[chain];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = taken;
            end
          end
        end
        if (taken + 1 < CYCLES) begin
          scan_in[chain] = sent[chain][taken + 1];
        end
      end
    end

    // Results
    failed = 0;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      length = LENGTHS[32*chain +: 32];
      if (INVERTING[chain]) begin
        $display("chain %0d: length %0d, inverting, %0d bits compared, %0d mismatches",
                 chain, length, compared[chain], mismatches[chain]);
      end else begin
        $display("chain %0d: length %0d, not inverting, %0d bits compared, %0d mismatches",
                 chain, length, compared[chain], mismatches[chain]);
      end
      if (mismatches[chain] != 0) begin
        $display("FAIL chain %0d: first mismatch after rising edge %0d", chain, first_mismatch[chain]);
        failed = failed + 1;
      end
      if (compared[chain] < EXTRA) begin
        $display("FAIL chain %0d: only %0d bits compared", chain, compared[chain]);
        failed = failed + 1;
      end
    end
    if (sram_active != 0) begin
      $display("FAIL an SRAM was enabled in %0d shift cycles", sram_active);
      failed = failed + 1;
    end
    if (failed != 0) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
