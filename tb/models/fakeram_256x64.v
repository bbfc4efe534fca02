// Simulation model of the fakeram_256x64 macro

// Every enabled cycle of every instance is logged here in order, so that a
// testbench can check how the design uses its macros without reaching inside it.
// The log is a ring, and a reader must keep up with it.
package fakeram_256x64_pins;

  localparam integer LOG_SIZE = 256;

  integer instances = 0;
  string instance_name [0:63];
  integer logged = 0;
  integer log_instance [0:LOG_SIZE-1];
  reg log_write [0:LOG_SIZE-1];
  reg [7:0] log_address [0:LOG_SIZE-1];

  function automatic integer enrol(input string name);
    instance_name[instances % 64] = name;
    instances = instances + 1;
    return instances - 1;
  endfunction

  task automatic record(input integer which, input reg write, input reg [7:0] address);
    log_instance[logged % LOG_SIZE] = which;
    log_write[logged % LOG_SIZE] = write;
    log_address[logged % LOG_SIZE] = address;
    logged = logged + 1;
  endtask

endpackage

// A write replaces the stored word and a read during a write returns the old
// word. rd_out keeps its value while ce_in is low. The kit's own model ORs each
// write into the word and drives X after an idle cycle, which breaks reused rows.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  import fakeram_256x64_pins::*;

  reg [63:0] mem [0:255];
  integer pins_id;

  initial pins_id = enrol($sformatf("%m"));

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      record(pins_id, we_in, addr_in);
    end
  end

endmodule
