`timescale 1ns/1ps

// Self-checking top-level testbench of psc

module psc_tb;

  localparam integer DEPTH = 16384;
  localparam integer FIRST_RESET_CYCLES = 8;
  localparam integer QUIET_LIMIT = 2000;
  localparam integer DRAIN_CYCLES = 200;
  localparam integer REPORT_LIMIT = 8;
  localparam integer MESSAGE_LIMIT = 24;

  // A run sends up to four cases, with a reset between each two, numbered from 1
  // in the order sent
  localparam integer MOST_CASES = 4;
  localparam integer NONE = 0;
  localparam integer BARRED = -1;

  // Case lines are read 48 digits wide so that a line longer than its format shows
  // up as bits above the format, because $readmemh truncates a long line silently.
  localparam [191:0] EMPTY_LINE = {192{1'b1}};

  // Run options
  string test_name;
  string pre_name;
  string then_name;
  string then_pre_name;
  string ready_mode;
  string figure_name;
  string then_figure_name;
  real period_ns;
  integer seed;
  integer ready_pct;
  integer gap_pct;
  integer reset_after;
  integer reset_cycles;
  integer stall_after;
  integer stall_cycles;
  integer then_reset_after;
  integer then_reset_cycles;
  integer timeout_cycles;
  reg steady_input;

  // Ports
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

  // Case store
  reg [191:0] in_line [0:DEPTH-1];
  reg [191:0] out_line [0:DEPTH-1];
  integer in_base [1:MOST_CASES];
  integer in_count [1:MOST_CASES];
  integer out_base [1:MOST_CASES];
  integer out_count [1:MOST_CASES];
  string case_name [1:MOST_CASES];
  integer cases = 0;

  // How each case ends: cut by a reset after some input beats or after an output
  // stall, or else run to its last output beat and drained
  integer cut_after [1:MOST_CASES];
  integer cut_stall_after [1:MOST_CASES];
  integer cut_stall_cycles [1:MOST_CASES];
  integer next_reset_cycles [1:MOST_CASES];
  string case_figure [1:MOST_CASES];

  // Run state, written with nonblocking assignments so that every block sees
  // the values from before the edge
  integer cycle = 0;
  integer reset_start = 0;
  integer reset_end = FIRST_RESET_CYCLES;
  integer case_before = NONE;
  integer case_after = 1;
  reg stalling = 1'b0;
  integer stall_count = 0;
  integer blocked_cycles = 0;
  reg draining = 1'b0;
  integer drain_left = 0;
  integer accepted [1:MOST_CASES];
  integer received [1:MOST_CASES];
  integer first_out_cycle [1:MOST_CASES];
  integer last_out_cycle [1:MOST_CASES];
  integer input_held_cycles = 0;
  integer first_held_cycle = 0;

  integer errors = 0;
  integer messages = 0;
  integer mismatched = 0;

  // Reporting
  task automatic fail(input string text);
    errors = errors + 1;
    if (messages < MESSAGE_LIMIT)
      $display("FAIL: %s", text);
    messages = messages + 1;
  endtask

  reg stopped = 1'b0;

  task automatic stop_run;
    if (stopped)
      return;
    stopped = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic reg is_cut(input integer which);
    return cut_after[which] >= 0 || cut_stall_after[which] >= 0;
  endfunction

  function automatic string label(input integer which);
    return is_cut(which) ? {case_name[which], " (before reset)"} : case_name[which];
  endfunction

  // Random sources, seeded from +seed so that a run repeats exactly
  reg [31:0] ready_random = 32'd1;
  reg [31:0] gap_random = 32'd1;

  function automatic [31:0] xorshift(input [31:0] state);
    reg [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Case loading
  task automatic load_case(input string name, input integer cut, input integer stall,
                           input integer stall_length, input integer reset_length,
                           input string figure);
    string file;
    integer which;
    integer in_start;
    integer out_start;
    integer i;

    in_start = 0;
    out_start = 0;
    if (cases > 0) begin
      in_start = in_base[cases] + in_count[cases];
      out_start = out_base[cases] + out_count[cases];
    end
    cases = cases + 1;
    which = cases;
    case_name[which] = name;
    in_base[which] = in_start;
    out_base[which] = out_start;
    cut_after[which] = cut;
    cut_stall_after[which] = stall;
    cut_stall_cycles[which] = stall_length;
    next_reset_cycles[which] = reset_length;
    case_figure[which] = figure;

    file = {"tests/cases/", name, ".in.hex"};
    $readmemh(file, in_line, in_start);
    i = in_start;
    while (i < DEPTH && in_line[i] != EMPTY_LINE)
      i = i + 1;
    in_count[which] = i - in_start;
    if (i == DEPTH)
      fail({file, " does not fit the bench"});
    if (in_count[which] == 0)
      fail({file, " is missing or empty"});
    for (i = in_start; i < in_start + in_count[which]; i = i + 1)
      if (in_line[i][191:148] != 0 || in_line[i][139] || in_line[i][131:129] != 0)
        fail($sformatf("%s beat %0d does not fit the 37-digit format", file, i - in_start));

    file = {"tests/cases/", name, ".out.hex"};
    $readmemh(file, out_line, out_start);
    i = out_start;
    while (i < DEPTH && out_line[i] != EMPTY_LINE)
      i = i + 1;
    out_count[which] = i - out_start;
    if (i == DEPTH)
      fail({file, " does not fit the bench"});
    if (out_count[which] == 0)
      fail({file, " is missing or empty"});
    for (i = out_start; i < out_start + out_count[which]; i = i + 1)
      if (out_line[i][191:136] != 0 || out_line[i][135] || out_line[i][131:129] != 0)
        fail($sformatf("%s beat %0d does not fit the 34-digit format", file, i - out_start));
  endtask

  // Options, cases and clock
  initial begin : setup
    integer i;
    realtime high_time;
    realtime low_time;

    for (i = 0; i < DEPTH; i = i + 1) begin
      in_line[i] = EMPTY_LINE;
      out_line[i] = EMPTY_LINE;
    end
    for (i = 1; i <= MOST_CASES; i = i + 1) begin
      in_base[i] = 0;
      in_count[i] = 0;
      out_base[i] = 0;
      out_count[i] = 0;
      accepted[i] = 0;
      received[i] = 0;
      first_out_cycle[i] = 0;
      last_out_cycle[i] = 0;
      case_name[i] = "";
      cut_after[i] = -1;
      cut_stall_after[i] = -1;
      cut_stall_cycles[i] = 0;
      next_reset_cycles[i] = 0;
      case_figure[i] = "";
    end

    test_name = "";
    pre_name = "";
    then_name = "";
    then_pre_name = "";
    ready_mode = "always";
    figure_name = "";
    then_figure_name = "";
    period_ns = 0.941;
    seed = 1;
    ready_pct = 50;
    gap_pct = 0;
    reset_after = -1;
    reset_cycles = 4;
    stall_after = -1;
    stall_cycles = 600;
    then_reset_after = -1;
    then_reset_cycles = 4;
    timeout_cycles = 0;
    steady_input = $test$plusargs("steady_input");
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("pre=%s", pre_name));
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("then_pre=%s", then_pre_name));
    void'($value$plusargs("ready=%s", ready_mode));
    void'($value$plusargs("figure=%s", figure_name));
    void'($value$plusargs("then_figure=%s", then_figure_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready_pct=%d", ready_pct));
    void'($value$plusargs("gap_pct=%d", gap_pct));
    void'($value$plusargs("reset_after=%d", reset_after));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("stall_after=%d", stall_after));
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
    void'($value$plusargs("then_reset_after=%d", then_reset_after));
    void'($value$plusargs("then_reset_cycles=%d", then_reset_cycles));
    void'($value$plusargs("timeout=%d", timeout_cycles));
    void'($value$plusargs("period_ns=%f", period_ns));

    if (test_name == "")
      fail("no +test=NAME given");
    if (ready_mode != "always" && ready_mode != "random" && ready_mode != "stretch")
      fail({"unknown +ready=", ready_mode});
    if (reset_cycles < 1)
      fail("+reset_cycles must be at least 1");
    if (pre_name != "" && reset_after < 0 && stall_after < 0)
      fail("+pre needs +reset_after or +stall_after");
    if (then_reset_cycles < 1)
      fail("+then_reset_cycles must be at least 1");
    if (then_pre_name != "" && (then_name == "" || then_reset_after < 0))
      fail("+then_pre needs +then and +then_reset_after");
    if (then_figure_name != "" && then_name == "")
      fail("+then_figure needs +then");
    if (errors != 0)
      stop_run();

    // +pre is cut by a reset, +test runs to the end, and so does +then, after a
    // reset and after +then_pre if that is given
    if (pre_name != "")
      load_case(pre_name, reset_after, stall_after, stall_cycles, reset_cycles, "");
    load_case(test_name, -1, -1, 0, then_reset_cycles, figure_name);
    if (then_pre_name != "")
      load_case(then_pre_name, then_reset_after, -1, 0, then_reset_cycles, "");
    if (then_name != "")
      load_case(then_name, -1, -1, 0, 0, then_figure_name);
    if (errors != 0)
      stop_run();

    if (timeout_cycles == 0) begin
      timeout_cycles = 20000;
      for (i = 1; i <= cases; i = i + 1)
        timeout_cycles = timeout_cycles + 8 * (in_count[i] + out_count[i]);
    end
    ready_random = xorshift(32'h9e3779b9 ^ seed);
    gap_random = xorshift(32'h7f4a7c15 ^ (seed * 3));

    // Whole picoseconds, so that the two halves add up to the period exactly
    high_time = $floor(period_ns * 500.0) / 1000.0;
    low_time = period_ns - high_time;
    forever begin
      #(low_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  // Which case an edge belongs to. Transfers up to the edge after E0 still belong to the
  // traffic before a reset, none may happen from there to the edge after D0, and the
  // traffic after the reset starts at the edge after that.
  function automatic integer edge_case(input integer at);
    if (at <= reset_start + 1)
      return case_before;
    if (at <= reset_end + 1)
      return BARRED;
    return case_after;
  endfunction

  function automatic integer idle_of(input integer which, input integer index);
    return in_line[in_base[which] + index][147:140];
  endfunction

  function automatic integer extra_gap();
    integer gap;
    gap = 0;
    if (gap_pct > 0) begin
      gap_random = xorshift(gap_random);
      if (gap_random % 100 < gap_pct) begin
        gap_random = xorshift(gap_random);
        gap = 1 + gap_random % 8;
      end
    end
    return gap;
  endfunction

  task automatic offer(input integer which, input integer index);
    reg [191:0] word;
    word = in_line[in_base[which] + index];
    s_axis_tdata <= word[127:0];
    s_axis_tuser <= word[138:132];
    s_axis_tlast <= word[128];
  endtask

  // Reset and run control
  always @(posedge clk) begin : control
    integer current;
    reg trigger;

    cycle <= cycle + 1;
    current = case_after;

    if (cycle == reset_end - 1)
      rst_n <= 1'b1;

    if (!m_axis_tready && (stalling || ready_mode == "stretch") && s_axis_tvalid && !s_axis_tready)
      blocked_cycles <= blocked_cycles + 1;
    if (stalling)
      stall_count <= stall_count + 1;
    if (!stalling && cut_stall_after[current] >= 0 && edge_case(cycle) == current
        && received[current] >= cut_stall_after[current])
      stalling <= 1'b1;

    // Cut in mid-traffic
    trigger = 1'b0;
    if (edge_case(cycle) == current) begin
      if (cut_after[current] >= 0 && accepted[current] >= cut_after[current])
        trigger = 1'b1;
      if (cut_stall_after[current] >= 0 && stalling && stall_count >= cut_stall_cycles[current])
        trigger = 1'b1;
    end

    // Drained after its last output beat
    if (!draining && edge_case(cycle) == current && !is_cut(current)
        && accepted[current] == in_count[current] && received[current] >= out_count[current]) begin
      draining <= 1'b1;
      drain_left <= DRAIN_CYCLES;
    end
    if (draining) begin
      drain_left <= drain_left - 1;
      if (drain_left == 0) begin
        if (current == cases) begin
          finish_run();
        end else begin
          close_case(current);
          draining <= 1'b0;
          trigger = 1'b1;
        end
      end
    end

    if (trigger) begin
      if (cut_stall_after[current] >= 0 && blocked_cycles == 0)
        fail("the input was never held off while the output was stalled");
      $display("reset at cycle %0d after %0d input and %0d output beats of %s",
               cycle + 1, accepted[current], received[current], case_name[current]);
      rst_n <= 1'b0;
      reset_start <= cycle + 1;
      reset_end <= cycle + 1 + next_reset_cycles[current];
      case_before <= current;
      case_after <= current + 1;
      stalling <= 1'b0;
    end

    if (cycle >= timeout_cycles) begin
      fail($sformatf("watchdog after %0d cycles, %0d of %0d input and %0d of %0d output beats of %s",
                     cycle, accepted[current], in_count[current], received[current], out_count[current],
                     case_name[current]));
      stop_run();
    end
  end

  // Input driver
  integer drive_case = NONE;
  integer drive_index = 0;
  integer idle_left = 0;

  always @(posedge clk) begin : driver
    integer next;
    integer gap;

    // Offer the next case's first beat all through reset, where it must not be taken
    if (cycle >= reset_start + 1 && cycle <= reset_end) begin
      drive_case <= case_after;
      drive_index <= 0;
      offer(case_after, 0);
      if (cycle == reset_end) begin
        gap = idle_of(case_after, 0) + extra_gap();
        s_axis_tvalid <= gap == 0;
        idle_left <= gap;
      end else begin
        s_axis_tvalid <= 1'b1;
      end
    end else if (drive_case != NONE) begin
      if (s_axis_tvalid && s_axis_tready) begin
        // A first beat offered with no idle must be taken at D0+2, the first edge
        // at which the interface allows a transfer after reset
        if (drive_index == 0) begin
          $display("first beat of %s taken at edge %0d, D0+%0d", label(drive_case), cycle,
                   cycle - reset_end);
          if (idle_of(drive_case, 0) == 0 && gap_pct == 0 && cycle != reset_end + 2)
            fail($sformatf("first beat of %s taken at edge %0d, not at D0+2 (edge %0d)",
                           label(drive_case), cycle, reset_end + 2));
        end
        accepted[drive_case] <= accepted[drive_case] + 1;
        next = drive_index + 1;
        drive_index <= next;
        if (next < in_count[drive_case]) begin
          gap = idle_of(drive_case, next) + extra_gap();
          offer(drive_case, next);
          s_axis_tvalid <= gap == 0;
          idle_left <= gap - 1;
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end else if (!s_axis_tvalid && drive_index < in_count[drive_case]) begin
        if (idle_left <= 0)
          s_axis_tvalid <= 1'b1;
        else
          idle_left <= idle_left - 1;
      end
    end
  end

  // Output ready patterns
  reg stretch_high = 1'b1;
  integer stretch_left = 512;

  always @(posedge clk) begin : receiver
    if (stalling) begin
      m_axis_tready <= 1'b0;
    end else if (draining || ready_mode == "always") begin
      m_axis_tready <= 1'b1;
    end else if (ready_mode == "random") begin
      ready_random = xorshift(ready_random);
      m_axis_tready <= ready_random % 100 < ready_pct;
    end else begin
      // Low stretches of hundreds of cycles let the input run ahead until it blocks
      if (stretch_left == 0) begin
        ready_random = xorshift(ready_random);
        if (stretch_high)
          stretch_left <= 300 + ready_random % 600;
        else
          stretch_left <= 64 + ready_random % 448;
        stretch_high <= !stretch_high;
        m_axis_tready <= !stretch_high;
      end else begin
        stretch_left <= stretch_left - 1;
        m_axis_tready <= stretch_high;
      end
    end
  end

  // Output checker
  reg held = 1'b0;
  reg [131:0] held_beat = 132'd0;
  reg [1:0] barred_seen = 2'b00;
  integer quiet = 0;

  function automatic string channel(input integer k);
    case (k)
      0: return "left red";
      1: return "left green";
      2: return "left blue";
      3: return "left bits 63:48";
      4: return "right red";
      5: return "right green";
      6: return "right blue";
      default: return "right bits 127:112";
    endcase
  endfunction

  task automatic report_beat(input integer which, input integer index,
                             input [135:0] got, input [135:0] want);
    integer row;
    integer start;
    integer k;

    row = 0;
    start = 0;
    for (k = 0; k < index; k = k + 1)
      if (out_line[out_base[which] + k][128]) begin
        row = row + 1;
        start = k + 1;
      end
    $display("FAIL: %s output beat %0d (row %0d, beat %0d of the row) differs",
             label(which), index, row, index - start);
    if (got[135:132] != want[135:132])
      $display("  tuser got %0d expected %0d", got[135:132], want[135:132]);
    if (got[128] != want[128])
      $display("  tlast got %0d expected %0d", got[128], want[128]);
    for (k = 0; k < 8; k = k + 1)
      if (got[16*k +: 16] != want[16*k +: 16])
        $display("  %s got %0d expected %0d", channel(k), got[16*k +: 16], want[16*k +: 16]);
    if (index > 0 && got == out_line[out_base[which] + index - 1][135:0])
      $display("  the beat repeats expected beat %0d", index - 1);
    if (index + 1 < out_count[which] && got == out_line[out_base[which] + index + 1][135:0])
      $display("  the beat is expected beat %0d, so beat %0d was lost", index + 1, index);
  endtask

  always @(posedge clk) begin : monitor
    integer which;
    integer index;
    reg [135:0] got;
    reg [135:0] want;
    reg moved;

    which = edge_case(cycle);

    // Reset window
    if (which == BARRED) begin
      if (s_axis_tready !== 1'b0 && !barred_seen[0]) begin
        fail($sformatf("s_axis_tready high at edge %0d, inside reset (rst_n low from edge %0d to %0d)",
                       cycle, reset_start, reset_end - 1));
        barred_seen[0] <= 1'b1;
      end
      if (m_axis_tvalid !== 1'b0 && !barred_seen[1]) begin
        fail($sformatf("m_axis_tvalid high at edge %0d, inside reset (rst_n low from edge %0d to %0d)",
                       cycle, reset_start, reset_end - 1));
        barred_seen[1] <= 1'b1;
      end
    end else begin
      barred_seen <= 2'b00;
    end
    if (cycle == reset_end + 2 && s_axis_tready !== 1'b1)
      fail($sformatf("s_axis_tready still low at edge %0d, two edges after rst_n rose", cycle));
    if (which == case_after && cycle >= reset_end + 2 && accepted[which] == 0 && m_axis_tvalid)
      fail($sformatf("m_axis_tvalid high at edge %0d before any input after reset", cycle));

    // Unknown outputs
    if (cycle >= reset_start + 2 && $isunknown({s_axis_tready, m_axis_tvalid}))
      fail($sformatf("s_axis_tready or m_axis_tvalid unknown at edge %0d", cycle));
    if (cycle >= reset_start + 2 && m_axis_tvalid === 1'b1
        && $isunknown({m_axis_tuser, m_axis_tlast, m_axis_tdata}))
      fail($sformatf("valid output beat with unknown bits at edge %0d", cycle));

    // A beat on offer stays until taken
    if (held && (cycle - 1 < reset_start || cycle - 1 > reset_end + 1)) begin
      if (!m_axis_tvalid)
        fail($sformatf("m_axis_tvalid fell at edge %0d before its beat was taken", cycle - 1));
      else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} != held_beat)
        fail($sformatf("output beat changed at edge %0d before it was taken", cycle - 1));
    end
    held <= m_axis_tvalid && !m_axis_tready;
    held_beat <= {m_axis_tuser, m_axis_tlast, m_axis_tdata};

    // Output beats against the model
    if (m_axis_tvalid && m_axis_tready && which != NONE && which != BARRED) begin
      index = received[which];
      if (index >= out_count[which]) begin
        fail($sformatf("%s output beat %0d at edge %0d is beyond the %0d expected",
                       label(which), index, cycle, out_count[which]));
      end else begin
        got = {1'b0, m_axis_tuser, 3'b000, m_axis_tlast, m_axis_tdata};
        want = out_line[out_base[which] + index][135:0];
        if (got != want) begin
          if (mismatched < REPORT_LIMIT)
            report_beat(which, index, got, want);
          mismatched = mismatched + 1;
          errors = errors + 1;
        end
      end
      received[which] <= index + 1;
      if (index == 0)
        first_out_cycle[which] <= cycle;
      last_out_cycle[which] <= cycle;
    end

    // Count the cycles in which the input is held off. With +steady_input any such
    // cycle fails the run, since in a sixteen-frame strip with the output always
    // ready the input goes first on its banks and never has to wait.
    if (which == case_after && cycle >= reset_end + 2 && s_axis_tvalid && s_axis_tready !== 1'b1) begin
      if (input_held_cycles == 0)
        first_held_cycle <= cycle;
      input_held_cycles <= input_held_cycles + 1;
    end

    // Progress watchdog, counting only cycles in which the output may move
    moved = (m_axis_tvalid && m_axis_tready) || (s_axis_tvalid && s_axis_tready);
    if (moved || which == BARRED || which == NONE || draining)
      quiet <= 0;
    else if (m_axis_tready)
      quiet <= quiet + 1;
    if (quiet >= QUIET_LIMIT) begin
      which = case_after;
      fail($sformatf("no transfer for %0d cycles with m_axis_tready high at edge %0d, %0d of %0d input and %0d of %0d output beats of %s",
                     QUIET_LIMIT, cycle, accepted[which], in_count[which], received[which],
                     out_count[which], label(which)));
      stop_run();
    end
  end

  // SRAM use
  // The macro model logs each enabled cycle. Every enable must be either the write
  // of the next input beat, at the banks and addresses of the plan's row store
  // layout, or a read of a word that the refill schedule still has to read. A frame
  // 0 word is read once for its own row and once for each neighbouring row of its
  // strip, and every other word once.
  // Accesses left over from traffic before a reset reach the macros until the units'
  // own reset has acted, so each reset starts the count again after edge D0+2. The
  // first transfer after reset can come at that edge, and its writes come cycles
  // later. Nothing is judged before the first reset.
  localparam integer STORE_WORDS = 2048;

  integer bank_of [0:63];
  integer log_seen = 0;
  reg store_checked = 1'b0;
  reg [1:0] reads_due [0:STORE_WORDS-1];
  reg [13:0] beats_unwritten [$];
  integer input_row = 0;
  integer row_position = 0;
  reg [1:0] frame_zero_neighbours = 2'd0;
  integer store_writes = 0;
  integer store_reads = 0;

  initial begin : store_setup
    integer i;
    for (i = 0; i < 64; i = i + 1)
      bank_of[i] = -2;
    for (i = 0; i < STORE_WORDS; i = i + 1)
      reads_due[i] = 2'd0;
  end

  // Banks are told apart by the generate index in the instance name, which a
  // netlist keeps inside its escaped names.
  function automatic integer bank_in_name(input string name);
    integer i;
    integer j;
    for (i = 0; i + 8 <= name.len(); i = i + 1)
      if (name.substr(i, i + 7) == "gen_bank")
        for (j = i + 8; j < name.len(); j = j + 1)
          if (name[j] >= "0" && name[j] <= "7")
            return name[j] - "0";
    return -1;
  endfunction

  function automatic string word_name(input integer bank, input [7:0] address);
    integer frame;
    frame = address[6:3];
    return $sformatf("bank %0d address %0d (row slot %0d, frame %0d, word %0d)", bank, address,
                     2 * address[7] + bank / 4, frame,
                     4 * address[2:0] + ((bank - frame - address[7]) & 3));
  endfunction

  // Pixel beats in input order, with row slot, frame and beat of the row's frame
  always @(posedge clk) begin : input_beats
    integer which;
    reg [1:0] neighbours;

    which = edge_case(cycle);
    if (s_axis_tvalid && s_axis_tready && which != NONE && which != BARRED && !s_axis_tuser[4]) begin
      neighbours = frame_zero_neighbours;
      if (row_position == 0) begin
        neighbours = !s_axis_tuser[5] + !s_axis_tuser[6];
        frame_zero_neighbours = neighbours;
      end
      beats_unwritten.push_back({neighbours, input_row[1:0], s_axis_tuser[3:0], 2'b00, row_position[3:0]});
      if (s_axis_tlast) begin
        input_row = input_row + 1;
        row_position = 0;
      end else begin
        row_position = row_position + 1;
      end
    end
  end

  task automatic store_read(input integer bank, input [7:0] address);
    integer word;
    word = 256 * bank + address;
    store_reads = store_reads + 1;
    if (reads_due[word] == 0)
      fail($sformatf("SRAM read at edge %0d of %s, which has no read due", cycle - 1,
                     word_name(bank, address)));
    else
      reads_due[word] = reads_due[word] - 1;
  endtask

  task automatic store_write(input integer count, input integer bank_a, input [7:0] address_a,
                             input integer bank_b, input [7:0] address_b);
    reg [13:0] beat;
    reg [1:0] row;
    reg [3:0] frame;
    integer half;
    integer word;
    integer bank [0:1];
    reg [7:0] address [0:1];

    store_writes = store_writes + count;
    if (beats_unwritten.size() == 0) begin
      fail($sformatf("%0d SRAM writes at edge %0d with no input beat left to write", count, cycle - 1));
      return;
    end
    beat = beats_unwritten.pop_front();
    row = beat[11:10];
    frame = beat[9:6];
    for (half = 0; half < 2; half = half + 1) begin
      word = 2 * beat[3:0] + half;
      bank[half] = 4 * row[0] + ((frame + word + row[1]) & 3);
      address[half] = {row[1], frame, word[4:2]};
    end
    if (count != 2 || !((bank_a == bank[0] && address_a == address[0] && bank_b == bank[1] && address_b == address[1])
                        || (bank_a == bank[1] && address_a == address[1] && bank_b == bank[0] && address_b == address[0]))) begin
      fail($sformatf("SRAM writes at edge %0d: %0d words, the first at bank %0d address %0d, where frame %0d beat %0d of row slot %0d goes to %s and %s",
                     cycle - 1, count, bank_a, address_a, frame, beat[3:0], row,
                     word_name(bank[0], address[0]), word_name(bank[1], address[1])));
      return;
    end
    for (half = 0; half < 2; half = half + 1) begin
      word = 256 * bank[half] + address[half];
      if (reads_due[word] != 0)
        fail($sformatf("SRAM write at edge %0d over %s, which still has %0d reads due", cycle - 1,
                       word_name(bank[half], address[half]), reads_due[word]));
      reads_due[word] = frame == 0 ? 1 + beat[13:12] : 1;
    end
  endtask

  // Runs after the edge, so that every macro has logged it
  always @(negedge clk) begin : store_use
    integer entry;
    integer place;
    integer bank;
    integer writes;
    integer write_bank [0:1];
    reg [7:0] write_address [0:1];
    integer i;

    if (fakeram_256x64_pins::logged - log_seen > fakeram_256x64_pins::LOG_SIZE)
      fail("the SRAM access log overflowed");
    writes = 0;
    for (entry = log_seen; entry < fakeram_256x64_pins::logged; entry = entry + 1) begin
      place = entry % fakeram_256x64_pins::LOG_SIZE;
      i = fakeram_256x64_pins::log_instance[place] % 64;
      if (bank_of[i] == -2) begin
        bank_of[i] = bank_in_name(fakeram_256x64_pins::instance_name[i]);
        if (bank_of[i] < 0)
          fail({"no bank in SRAM instance name ", fakeram_256x64_pins::instance_name[i]});
      end
      bank = bank_of[i];
      if (store_checked && bank >= 0) begin
        if (fakeram_256x64_pins::log_write[place]) begin
          if (writes < 2) begin
            write_bank[writes] = bank;
            write_address[writes] = fakeram_256x64_pins::log_address[place];
          end
          writes = writes + 1;
        end else begin
          store_read(bank, fakeram_256x64_pins::log_address[place]);
        end
      end
    end
    log_seen = fakeram_256x64_pins::logged;
    if (writes == 1)
      store_write(1, write_bank[0], write_address[0], -1, 8'd0);
    else if (writes > 0)
      store_write(writes, write_bank[0], write_address[0], write_bank[1], write_address[1]);

    if (cycle == reset_end + 3) begin
      for (i = 0; i < STORE_WORDS; i = i + 1)
        reads_due[i] = 2'd0;
      beats_unwritten.delete();
      input_row = 0;
      row_position = 0;
      store_writes = 0;
      store_reads = 0;
      store_checked = 1'b1;
    end
  end

  task automatic finish_store;
    integer i;
    integer left;
    integer first;

    left = 0;
    first = -1;
    for (i = 0; i < STORE_WORDS; i = i + 1)
      if (reads_due[i] != 0) begin
        left = left + 1;
        if (first < 0)
          first = i;
      end
    $display("SRAM use: %0d words written, %0d read", store_writes, store_reads);
    if (!store_checked)
      fail("the SRAM accesses were never checked");
    if (beats_unwritten.size() != 0)
      fail($sformatf("%0d input beats never written to the SRAMs", beats_unwritten.size()));
    if (left != 0)
      fail($sformatf("%0d SRAM words still have reads due, the first %s", left,
                     word_name(first / 256, first % 256)));
  endtask

  // End of a case that ran to its last beat
  task automatic close_case(input integer which);
    real rate;

    $display("%s: %0d of %0d input beats, %0d of %0d output beats, %0d cycles",
             case_name[which], accepted[which], in_count[which], received[which], out_count[which],
             cycle);
    if (accepted[which] != in_count[which])
      fail($sformatf("%0d of %0d input beats of %s accepted", accepted[which], in_count[which],
                     case_name[which]));
    if (received[which] != out_count[which])
      fail($sformatf("%0d output beats of %s for %0d expected", received[which], case_name[which],
                     out_count[which]));
    finish_store();
    if (case_figure[which] != "" && received[which] > 1) begin
      rate = 2.0 * received[which] / (last_out_cycle[which] - first_out_cycle[which] + 1);
      $display("FIGURE %s %0.3f", case_figure[which], rate);
    end
  endtask

  // End of run
  task automatic finish_run;
    integer which;
    integer total;

    close_case(cases);
    if (stall_after >= 0 || ready_mode == "stretch")
      $display("input held off for %0d cycles while the output was stalled", blocked_cycles);
    if (ready_mode == "stretch" && blocked_cycles == 0)
      fail("the output stalls never held off the input");
    if (steady_input && input_held_cycles > 0)
      fail($sformatf("s_axis_tready low with TVALID high for %0d cycles from edge %0d, where the input may never wait",
                     input_held_cycles, first_held_cycle));
    total = 0;
    for (which = 1; which <= cases; which = which + 1)
      total = total + received[which];
    if (mismatched > 0)
      fail($sformatf("%0d of %0d output beats differ from the model", mismatched, total));
    $display("FIGURE cycles %0d", cycle);
    stop_run();
  endtask

endmodule
