// ----------------------------------------------------------------------
// sky130_sram_1kbyte_1rw1r_32x256_8.v
// Behavioural 256x32 dual-port SRAM for Icarus
// ----------------------------------------------------------------------

// The kit's model reads its memory array in a display statement above the
// array's declaration, which Icarus cannot bind, so it fails to elaborate.
// This model keeps the kit model's behaviour: inputs are taken at the
// rising edge, the array is written and read at the falling edge, and the
// read data is unknown from 1 ns after every rising edge until 3 ns after
// the falling edge of a read. The array starts unknown.

`timescale 1ns/1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input             clk0,
  input             csb0,
  input             web0,
  input      [3:0]  wmask0,
  input      [7:0]  addr0,
  input      [31:0] din0,
  output reg [31:0] dout0,
  input             clk1,
  input             csb1,
  input      [7:0]  addr1,
  output reg [31:0] dout1
);

  reg [31:0] memory [0:255];

  reg        select0;
  reg        write0;
  reg [3:0]  mask0;
  reg [7:0]  address0;
  reg [31:0] data0;
  reg        select1;
  reg [7:0]  address1;

  // port 0, read and write
  always @(posedge clk0) begin
    select0  = !csb0;
    write0   = !web0;
    mask0    = wmask0;
    address0 = addr0;
    data0    = din0;
    dout0   <= #1 32'bx;
  end

  always @(negedge clk0) begin
    if (select0 && write0) begin
      if (mask0[0]) memory[address0][7:0]   = data0[7:0];
      if (mask0[1]) memory[address0][15:8]  = data0[15:8];
      if (mask0[2]) memory[address0][23:16] = data0[23:16];
      if (mask0[3]) memory[address0][31:24] = data0[31:24];
    end
    if (select0 && !write0)
      dout0 <= #3 memory[address0];
  end

  // port 1, read only
  always @(posedge clk1) begin
    select1  = !csb1;
    address1 = addr1;
    dout1   <= #1 32'bx;
  end

  always @(negedge clk1) begin
    if (select1)
      dout1 <= #3 memory[address1];
  end

endmodule
