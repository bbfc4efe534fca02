// Wrapper around one fakeram_256x64 macro

module psc_sram (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        enable,
  input  wire        write,
  input  wire [7:0]  address,
  input  wire [63:0] write_data,
  output wire [63:0] read_data
);

  // Pin flops shift scan data, so the macro is held idle during shift.
  wire chip_enable = enable & ~scan_en;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
