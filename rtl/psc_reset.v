// Reset pipe from the north edge

module psc_reset (
  input  wire clk,
  input  wire rst_n,
  output reg  reset_early,
  output reg  reset
);

  always @(posedge clk) begin
    reset_early <= ~rst_n;
    reset <= reset_early;
  end

endmodule
