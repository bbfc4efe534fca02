--- a/rtl/psc_config.v
+++ b/rtl/psc_config.v
@@ -6,14 +6,17 @@
   input  wire         write,
   input  wire [3:0]   select,
   input  wire [3:0]   frame,
-  input  wire [60:16] data,
-  output wire [13:0]  black,
+  input  wire [77:16] data,
+  output wire [55:0]  black,
   output wire [11:0]  gain,
   output wire [14:0]  offset,
   output wire [33:0]  strip_config
 );
 
   reg  [13:0]  black_level;
+  reg  [13:0]  black_gr;
+  reg  [13:0]  black_gb;
+  reg  [13:0]  black_b;
   reg          sixteen;
   reg  [1:0]   bayer_phase;
   reg  [13:0]  threshold_offset;
@@ -27,13 +30,26 @@
   wire write_black = write & (select == 4'd1);
   wire write_frame = write & (select == 4'd2);
   wire write_agreement = write & (select == 4'd3);
+  wire write_levels = write & (select == 4'd4);
 
-  // Stream registers
+  // Stream registers. A select 1 write sets all four black levels, so that
+  // software that writes one level gets the output it had before.
   always @(posedge clk) begin
     if (reset) begin
       black_level <= 14'd0;
+      black_gr <= 14'd0;
+      black_gb <= 14'd0;
+      black_b <= 14'd0;
     end else if (write_black) begin
       black_level <= data[29:16];
+      black_gr <= data[29:16];
+      black_gb <= data[29:16];
+      black_b <= data[29:16];
+    end else if (write_levels) begin
+      black_level <= data[29:16];
+      black_gr <= data[45:32];
+      black_gb <= data[61:48];
+      black_b <= data[77:64];
     end
   end
 
@@ -58,7 +74,7 @@
     end
   endgenerate
 
-  assign black = black_level;
+  assign black = {black_b, black_gb, black_gr, black_level};
   assign gain = gain_table[12*frame +: 12];
   assign offset = offset_table[15*frame +: 15];
 
--- a/rtl/psc_ingest.v
+++ b/rtl/psc_ingest.v
@@ -4,8 +4,10 @@
 // fixed stages that never stall: black level, gain product, then rounding,
 // offset and saturation. Configuration beats are decoded in the input stage,
 // where the stream registers are also read, so each pixel beat sees exactly the
-// configuration beats ahead of it. The pending strip set is delayed to match the
-// pixel pipeline rather than carried with every beat.
+// configuration beats ahead of it. The black level of a sample is picked by its
+// colour channel, which we track here from the row parity, the strip's Bayer
+// phase and the frame's offset in its group. The pending strip set is delayed to
+// match the pixel pipeline rather than carried with every beat.
 
 module psc_ingest (
   input  wire         clk,
@@ -47,9 +49,10 @@
   end
 
   wire input_config = input_valid & input_user[4];
+  wire input_pixel = input_valid & ~input_user[4];
 
   // Configuration
-  wire [13:0] black;
+  wire [55:0] black;
   wire [11:0] gain;
   wire [14:0] offset;
   wire [33:0] strip_config;
@@ -60,13 +63,53 @@
     .write        (input_config),
     .select       (input_data[3:0]),
     .frame        (input_user[3:0]),
-    .data         (input_data[60:16]),
+    .data         (input_data[77:16]),
     .black        (black),
     .gain         (gain),
     .offset       (offset),
     .strip_config (strip_config)
   );
 
+  // Row and strip of the pixel beats
+  reg       row_start;
+  reg       row_parity;
+  reg [1:0] strip_phase;
+
+  always @(posedge clk) begin
+    if (reset) begin
+      row_start <= 1'b1;
+    end else if (input_pixel) begin
+      row_start <= input_last;
+    end
+  end
+
+  // The first beat of a row takes its parity and phase by bypass, so that a
+  // strip_first row starts at row 0 with the pending phase as it stands now.
+  wire       strip_start = row_start & input_user[5];
+  wire       beat_parity = row_start ? ~(input_user[5] | row_parity) : row_parity;
+  wire [1:0] beat_phase = strip_start ? strip_config[2:1] : strip_phase;
+
+  always @(posedge clk) begin
+    if (reset) begin
+      row_parity <= 1'b0;
+      strip_phase <= 2'd0;
+    end else if (input_pixel & row_start) begin
+      row_parity <= beat_parity;
+      strip_phase <= beat_phase;
+    end
+  end
+
+  // Channel of even and odd sites: 0 R, 1 Gr, 2 Gb, 3 B
+  wire        channel_row = beat_parity ^ input_user[1] ^ beat_phase[1];
+  wire        channel_column = input_user[0] ^ beat_phase[0];
+  wire [1:0]  even_channel = {channel_row, channel_column};
+  wire [1:0]  odd_channel = {channel_row, ~channel_column};
+  // The two selected levels are kept as nets, so that the release 1.0
+  // subtractors can be rewired to them in the ECO instead of being copied;
+  // this changes no function.
+  (* keep *) wire [13:0] even_black = black[14*even_channel +: 14];
+  (* keep *) wire [13:0] odd_black = black[14*odd_channel +: 14];
+
   // Beat markers through the stages
   reg [1:0] level_beat;
   reg [1:0] scaled_beat;
@@ -125,7 +168,8 @@
       reg  [15:0]  product_carry;
       reg          product_round;
       reg  [13:0]  result;
-      wire [14:0]  difference = {1'b0, input_data[14*i +: 14]} - {1'b0, black};
+      wire [13:0]  sample_black = (i % 2 == 0) ? even_black : odd_black;
+      wire [14:0]  difference = {1'b0, input_data[14*i +: 14]} - {1'b0, sample_black};
       wire [337:0] partial_rows;
       wire [25:0]  partial_sum;
       wire [25:0]  partial_carry;
