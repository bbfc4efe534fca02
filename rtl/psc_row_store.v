// Eight row-store banks with their pin registers

module psc_row_store (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire [7:0]   read_bank,
  input  wire [63:0]  read_address,

  input  wire [7:0]   write_bank,
  input  wire [7:0]   write_load,
  input  wire [7:0]   write_first,
  input  wire [7:0]   write_address,
  input  wire [111:0] write_samples,

  output wire [447:0] read_data
);

  genvar b;

  generate
    for (b = 0; b < 8; b = b + 1) begin : gen_bank

      reg         access;
      reg         write;
      reg  [7:0]  address;
      reg  [55:0] data;
      wire        data_clk;
      wire [63:0] macro_data;

      // pin registers, placed at the macro
      always @(posedge clk) begin
        if (reset) begin
          access <= 1'b0;
          write <= 1'b0;
        end else begin
          access <= read_bank[b] | write_bank[b];
          write <= write_bank[b];
        end
      end

      // The address follows the refill's candidate read whenever the bank is not
      // written, so it does not wait for the issue decision.
      always @(posedge clk) begin
        if (write_bank[b]) begin
          address <= write_address;
        end else begin
          address <= read_address[8*b +: 8];
        end
      end

      // The low word of a beat goes to the first bank of its pair.
      psc_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (reset | write_load[b]),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
      );

      always @(posedge data_clk) begin
        if (write_first[b]) begin
          data <= write_samples[55:0];
        end else begin
          data <= write_samples[111:56];
        end
      end

      psc_sram u_sram (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (access),
        .write      (write),
        .address    (address),
        .write_data ({8'b0, data}),
        .read_data  (macro_data)
      );

      assign read_data[56*b +: 56] = macro_data[55:0];

    end
  endgenerate

endmodule
