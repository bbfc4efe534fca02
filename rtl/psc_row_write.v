// Input FIFO, credit count and row-store write port
//
// Processed pixel beats wait in a small FIFO until their two banks are free,
// and each beat is written as two SRAM words. The credit count covers every
// beat from the port to the FIFO head, so s_axis_tready can fall early enough
// for the beats still inside ingest. The write position of the head beat is
// kept here and shared with the refill, which compares it with its reads.

module psc_row_write #(
  parameter FIFO_DEPTH = 10
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         reset_early,
  input  wire         scan_en,

  input  wire         ingest_accept,
  input  wire         ingest_config_done,
  input  wire         pixel_valid,
  input  wire [111:0] pixel_samples,
  input  wire         pixel_tlast,
  input  wire         pixel_strip_first,
  input  wire         pixel_strip_last,
  input  wire [33:0]  pixel_strip_config,
  output reg          s_axis_tready,

  input  wire [2:0]   refill_row,
  input  wire         refill_row_advance,
  input  wire         write_hold,
  output wire         write_request,
  output reg  [7:0]   write_pair,
  output reg  [7:0]   write_first,
  output wire [7:0]   write_bank,
  output wire [7:0]   write_load,
  output wire [7:0]   write_address,
  output wire [111:0] write_samples,
  output reg  [2:0]   write_row,
  output reg  [7:0]   write_position,
  output reg          write_last_frame,
  output wire [147:0] row_info
);

  localparam ENTRY_BITS = 113;

  integer n;
  genvar i;

  // FIFO storage
  reg  [FIFO_DEPTH-1:0]            push_pointer;
  reg  [FIFO_DEPTH-1:0]            pop_pointer;
  reg  [3:0]                       fifo_count;
  reg                              head_valid;
  wire [ENTRY_BITS*FIFO_DEPTH-1:0] entry_data;
  reg  [ENTRY_BITS-1:0]            head;

  generate
    for (i = 0; i < FIFO_DEPTH; i = i + 1) begin : gen_entry
      wire                  entry_clk;
      reg  [ENTRY_BITS-1:0] entry;

      psc_clock_gate u_gate (
        .clk       (clk),
        .enable    (reset | (pixel_valid & push_pointer[i])),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= {pixel_tlast, pixel_samples};
      end

      assign entry_data[ENTRY_BITS*i +: ENTRY_BITS] = entry;
    end
  endgenerate

  always @* begin
    head = {ENTRY_BITS{1'b0}};
    for (n = 0; n < FIFO_DEPTH; n = n + 1) begin
      head = head | ({ENTRY_BITS{pop_pointer[n]}} & entry_data[ENTRY_BITS*n +: ENTRY_BITS]);
    end
  end

  wire head_last = head[112];

  assign write_samples = head[111:0];

  // write decision
  reg        write_allowed;
  wire       write_go;

  assign write_request = head_valid & write_allowed;
  assign write_go = write_request & ~write_hold;
  assign write_bank = write_pair & {8{write_go}};
  assign write_load = write_pair & {8{head_valid}};
  assign write_address = {write_row[1], write_position[7:1]};

  // FIFO pointers
  always @(posedge clk) begin
    if (reset) begin
      push_pointer <= {{(FIFO_DEPTH-1){1'b0}}, 1'b1};
      pop_pointer <= {{(FIFO_DEPTH-1){1'b0}}, 1'b1};
      fifo_count <= 4'd0;
      head_valid <= 1'b0;
    end else begin
      if (pixel_valid) begin
        push_pointer <= {push_pointer[FIFO_DEPTH-2:0], push_pointer[FIFO_DEPTH-1]};
      end
      if (write_go) begin
        pop_pointer <= {pop_pointer[FIFO_DEPTH-2:0], pop_pointer[FIFO_DEPTH-1]};
      end
      fifo_count <= fifo_count + {3'b0, pixel_valid} - {3'b0, write_go};
      head_valid <= pixel_valid | (fifo_count > 4'd1) | ((fifo_count == 4'd1) & ~write_go);
    end
  end

  // credits
  // A beat may be accepted at the edge that loads tready, and another in the
  // cycle that follows, so room is kept for both on top of the count.
  reg  [3:0] credit_used;
  wire [4:0] credit_demand = {1'b0, credit_used} + {4'b0, ingest_accept} - {4'b0, ingest_config_done} + {4'b0, s_axis_tready} + 5'd1;

  always @(posedge clk) begin
    if (reset) begin
      credit_used <= 4'd0;
    end else begin
      credit_used <= credit_used + {3'b0, ingest_accept} - {3'b0, ingest_config_done} - {3'b0, write_go};
    end
  end

  // The credits clear at the edge that ends the unit reset, so tready can rise
  // there even when reset_early has already fallen, as after a one-cycle reset.
  always @(posedge clk) begin
    if (reset_early) begin
      s_axis_tready <= 1'b0;
    end else if (reset) begin
      s_axis_tready <= 1'b1;
    end else if (write_go) begin
      s_axis_tready <= credit_demand <= FIFO_DEPTH + 1;
    end else begin
      s_axis_tready <= credit_demand <= FIFO_DEPTH;
    end
  end

  // row information of the next row to enter the FIFO
  reg        input_row_start;
  reg        hold_first;
  reg        hold_last;
  reg        hold_parity;
  reg [33:0] hold_config;

  always @(posedge clk) begin
    if (reset) begin
      input_row_start <= 1'b1;
      hold_first <= 1'b0;
      hold_last <= 1'b0;
      hold_parity <= 1'b0;
      hold_config <= 34'b0;
    end else if (pixel_valid) begin
      input_row_start <= pixel_tlast;
      if (input_row_start) begin
        hold_first <= pixel_strip_first;
        hold_last <= pixel_strip_last;
        hold_parity <= ~pixel_strip_first & ~hold_parity;
        if (pixel_strip_first) begin
          hold_config <= pixel_strip_config;
        end
      end
    end
  end

  // write position of the head beat
  reg        write_sixteen;
  wire       row_start = write_position == 8'd0;
  wire [2:0] next_row = head_last ? write_row + 3'd1 : write_row;
  wire [7:0] next_position = head_last ? 8'd0 : write_position + 8'd1;
  wire       next_sixteen = row_start ? hold_config[0] : write_sixteen;
  wire [1:0] next_pair = next_position[5:4] + {next_position[0], 1'b0} + {1'b0, next_row[1]};
  wire [2:0] next_first_bank = {next_row[0], next_pair};
  wire [2:0] next_second_bank = {next_row[0], next_pair + 2'd1};
  wire       next_last_frame = next_position[7:4] == (next_sixteen ? 4'd15 : 4'd3);

  always @(posedge clk) begin
    if (reset) begin
      write_row <= 3'd0;
      write_position <= 8'd0;
      write_sixteen <= 1'b0;
      write_last_frame <= 1'b0;
      write_first <= 8'b0000_0001;
      write_pair <= 8'b0000_0011;
    end else if (write_go) begin
      write_row <= next_row;
      write_position <= next_position;
      write_sixteen <= next_sixteen;
      write_last_frame <= next_last_frame;
      write_first <= 8'b1 << next_first_bank;
      write_pair <= (8'b1 << next_first_bank) | (8'b1 << next_second_bank);
    end
  end

  // Rows that the head beat is ahead of the refill, for the next cycle. A beat
  // may be written while that is at most two.
  wire [2:0] rows_ahead = write_row - refill_row;
  wire [2:0] rows_ahead_more = rows_ahead + 3'd1;
  wire [2:0] rows_ahead_less = rows_ahead - 3'd1;
  wire       row_written = write_go & head_last;

  always @(posedge clk) begin
    if (reset) begin
      write_allowed <= 1'b1;
    end else if (row_written & ~refill_row_advance) begin
      write_allowed <= rows_ahead_more <= 3'd2;
    end else if (refill_row_advance & ~row_written) begin
      write_allowed <= rows_ahead_less <= 3'd2;
    end else begin
      write_allowed <= rows_ahead <= 3'd2;
    end
  end

  // row information, kept with each row slot
  wire [36:0] info_written = {hold_config, hold_parity, hold_last, hold_first};
  wire        info_write = write_go & row_start;

  reg  [36:0] slot_info_0;
  reg  [36:0] slot_info_1;
  reg  [36:0] slot_info_2;
  reg  [36:0] slot_info_3;

  always @(posedge clk) begin
    if (reset) begin
      slot_info_0 <= 37'b0;
      slot_info_1 <= 37'b0;
      slot_info_2 <= 37'b0;
      slot_info_3 <= 37'b0;
    end else if (info_write) begin
      case (write_row[1:0])
        2'd0: slot_info_0 <= info_written;
        2'd1: slot_info_1 <= info_written;
        2'd2: slot_info_2 <= info_written;
        default: slot_info_3 <= info_written;
      endcase
    end
  end

  assign row_info = {slot_info_3, slot_info_2, slot_info_1, slot_info_0};

endmodule
