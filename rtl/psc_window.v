// Window register file
//
// Fifteen frame slots of WINDOW_DEPTH entries and three reference slots of
// WINDOW_DEPTH + 3 entries hold the samples around the lanes' sites, each slot a
// circular buffer indexed by a site counter that runs on across rows. An SRAM
// word lands in four consecutive entries, and every entry has its own clock
// gate. The read pointers are one-hot registers, so each read port is a single
// AND-OR, and the mirrored border sites are chosen when the pointers load.

module psc_window #(
  parameter WINDOW_DEPTH = 8
) (
  input  wire                    clk,
  input  wire                    reset,
  input  wire                    scan_en,

  input  wire [447:0]            read_data,
  input  wire [31:0]             lane_select,
  input  wire [WINDOW_DEPTH-1:0] frame_base,
  input  wire [WINDOW_DEPTH+2:0] reference_base,
  input  wire [17:0]             slot_write,

  input  wire                    step_take,
  input  wire [6:0]              step_x,
  output reg  [167:0]            step_reference,
  output reg  [419:0]            step_frames
);

  localparam FRAME_DEPTH = WINDOW_DEPTH;
  localparam REFERENCE_DEPTH = WINDOW_DEPTH + 3;

  integer w;
  integer b;
  integer n;
  integer s;
  genvar e;
  genvar i;
  genvar f;

  // bank select
  reg [223:0] lane_word;

  always @* begin
    lane_word = 224'b0;
    for (w = 0; w < 4; w = w + 1) begin
      for (b = 0; b < 8; b = b + 1) begin
        lane_word[56*w +: 56] = lane_word[56*w +: 56] | ({56{lane_select[8*w+b]}} & read_data[56*b +: 56]);
      end
    end
  end

  // word position
  // Sample i of a word goes to the entry i places after the slot's base.
  wire [14*4*FRAME_DEPTH-1:0]     frame_in;
  wire [14*2*REFERENCE_DEPTH-1:0] reference_in;
  wire [FRAME_DEPTH-1:0]          frame_window;
  wire [REFERENCE_DEPTH-1:0]      reference_window;

  generate
    for (e = 0; e < FRAME_DEPTH; e = e + 1) begin : gen_frame_position
      wire [3:0] position;
      for (i = 0; i < 4; i = i + 1) begin : gen_sample
        assign position[i] = frame_base[(e + FRAME_DEPTH - i) % FRAME_DEPTH];
      end
      for (f = 0; f < 4; f = f + 1) begin : gen_lane
        assign frame_in[14*(FRAME_DEPTH*f + e) +: 14] =
          ({14{position[0]}} & lane_word[56*f +: 14]) |
          ({14{position[1]}} & lane_word[56*f + 14 +: 14]) |
          ({14{position[2]}} & lane_word[56*f + 28 +: 14]) |
          ({14{position[3]}} & lane_word[56*f + 42 +: 14]);
      end
      assign frame_window[e] = |position;
    end

    for (e = 0; e < REFERENCE_DEPTH; e = e + 1) begin : gen_reference_position
      wire [3:0] position;
      for (i = 0; i < 4; i = i + 1) begin : gen_sample
        assign position[i] = reference_base[(e + REFERENCE_DEPTH - i) % REFERENCE_DEPTH];
      end
      for (f = 0; f < 2; f = f + 1) begin : gen_lane
        assign reference_in[14*(REFERENCE_DEPTH*f + e) +: 14] =
          ({14{position[0]}} & lane_word[112*f +: 14]) |
          ({14{position[1]}} & lane_word[112*f + 14 +: 14]) |
          ({14{position[2]}} & lane_word[112*f + 28 +: 14]) |
          ({14{position[3]}} & lane_word[112*f + 42 +: 14]);
      end
      assign reference_window[e] = |position;
    end
  endgenerate

  // frame slots, frame f takes lane f mod 4
  wire [14*15*FRAME_DEPTH-1:0] frame_entry;

  generate
    for (f = 1; f < 16; f = f + 1) begin : gen_frame_slot
      for (e = 0; e < FRAME_DEPTH; e = e + 1) begin : gen_entry
        wire      entry_clk;
        reg [13:0] entry;

        psc_clock_gate u_gate (
          .clk       (clk),
          .enable    (reset | (slot_write[f-1] & frame_window[e])),
          .scan_en   (scan_en),
          .gated_clk (entry_clk)
        );

        always @(posedge entry_clk) begin
          entry <= frame_in[14*(FRAME_DEPTH*(f%4) + e) +: 14];
        end

        assign frame_entry[14*(FRAME_DEPTH*(f-1) + e) +: 14] = entry;
      end
    end
  endgenerate

  // reference slots: row above and own row from lane 0, row below from lane 2
  wire [14*3*REFERENCE_DEPTH-1:0] reference_entry;

  generate
    for (f = 0; f < 3; f = f + 1) begin : gen_reference_slot
      for (e = 0; e < REFERENCE_DEPTH; e = e + 1) begin : gen_entry
        wire       entry_clk;
        reg [13:0] entry;

        psc_clock_gate u_gate (
          .clk       (clk),
          .enable    (reset | (slot_write[15+f] & reference_window[e])),
          .scan_en   (scan_en),
          .gated_clk (entry_clk)
        );

        always @(posedge entry_clk) begin
          entry <= reference_in[14*(REFERENCE_DEPTH*(f/2) + e) +: 14];
        end

        assign reference_entry[14*(REFERENCE_DEPTH*f + e) +: 14] = entry;
      end
    end
  endgenerate

  // read pointers of the next step
  reg [FRAME_DEPTH-1:0]     frame_pointer;
  reg [REFERENCE_DEPTH-1:0] reference_left;
  reg [REFERENCE_DEPTH-1:0] reference_center;
  reg [REFERENCE_DEPTH-1:0] reference_right;

  wire [FRAME_DEPTH-1:0]     frame_pointer_odd;
  wire [FRAME_DEPTH-1:0]     frame_pointer_next;
  wire [REFERENCE_DEPTH-1:0] center_plus_1;
  wire [REFERENCE_DEPTH-1:0] center_plus_2;
  wire [REFERENCE_DEPTH-1:0] center_plus_3;
  wire [REFERENCE_DEPTH-1:0] center_plus_4;

  generate
    for (e = 0; e < FRAME_DEPTH; e = e + 1) begin : gen_frame_pointer
      assign frame_pointer_odd[e] = frame_pointer[(e + FRAME_DEPTH - 1) % FRAME_DEPTH];
      assign frame_pointer_next[e] = frame_pointer[(e + FRAME_DEPTH - 2) % FRAME_DEPTH];
    end
    for (e = 0; e < REFERENCE_DEPTH; e = e + 1) begin : gen_reference_pointer
      assign center_plus_1[e] = reference_center[(e + REFERENCE_DEPTH - 1) % REFERENCE_DEPTH];
      assign center_plus_2[e] = reference_center[(e + REFERENCE_DEPTH - 2) % REFERENCE_DEPTH];
      assign center_plus_3[e] = reference_center[(e + REFERENCE_DEPTH - 3) % REFERENCE_DEPTH];
      assign center_plus_4[e] = reference_center[(e + REFERENCE_DEPTH - 4) % REFERENCE_DEPTH];
    end
  endgenerate

  // Site -1 reads site 1 and site 128 reads site 126.
  always @(posedge clk) begin
    if (reset) begin
      frame_pointer <= {{(FRAME_DEPTH-1){1'b0}}, 1'b1};
      reference_center <= {{(REFERENCE_DEPTH-1){1'b0}}, 1'b1};
      reference_left <= {{(REFERENCE_DEPTH-2){1'b0}}, 2'b10};
      reference_right <= {{(REFERENCE_DEPTH-3){1'b0}}, 3'b100};
    end else if (step_take) begin
      frame_pointer <= frame_pointer_next;
      reference_center <= center_plus_2;
      if (step_x == 7'd126) begin
        reference_left <= center_plus_3;
      end else begin
        reference_left <= center_plus_1;
      end
      if (step_x == 7'd124) begin
        reference_right <= center_plus_2;
      end else begin
        reference_right <= center_plus_4;
      end
    end
  end

  // read ports
  always @* begin
    step_frames = 420'b0;
    step_reference = 168'b0;
    for (s = 0; s < 15; s = s + 1) begin
      for (n = 0; n < FRAME_DEPTH; n = n + 1) begin
        step_frames[28*s +: 14] = step_frames[28*s +: 14] | ({14{frame_pointer[n]}} & frame_entry[14*(FRAME_DEPTH*s + n) +: 14]);
        step_frames[28*s + 14 +: 14] = step_frames[28*s + 14 +: 14] | ({14{frame_pointer_odd[n]}} & frame_entry[14*(FRAME_DEPTH*s + n) +: 14]);
      end
    end
    for (s = 0; s < 3; s = s + 1) begin
      for (n = 0; n < REFERENCE_DEPTH; n = n + 1) begin
        step_reference[56*s +: 14] = step_reference[56*s +: 14] | ({14{reference_left[n]}} & reference_entry[14*(REFERENCE_DEPTH*s + n) +: 14]);
        step_reference[56*s + 14 +: 14] = step_reference[56*s + 14 +: 14] | ({14{reference_center[n]}} & reference_entry[14*(REFERENCE_DEPTH*s + n) +: 14]);
        step_reference[56*s + 28 +: 14] = step_reference[56*s + 28 +: 14] | ({14{center_plus_1[n]}} & reference_entry[14*(REFERENCE_DEPTH*s + n) +: 14]);
        step_reference[56*s + 42 +: 14] = step_reference[56*s + 42 +: 14] | ({14{reference_right[n]}} & reference_entry[14*(REFERENCE_DEPTH*s + n) +: 14]);
      end
    end
  end

endmodule
