`timescale 1ns/1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  parameter NUM_WMASKS = 4;
  parameter DATA_WIDTH = 32;
  parameter ADDR_WIDTH = 9;
  parameter RAM_DEPTH = 1 << ADDR_WIDTH;
  parameter DELAY = 3;
  parameter VERBOSE = 0;
  parameter T_HOLD = 1;

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input                   clk0;
  input                   csb0;
  input                   web0;
  input  [NUM_WMASKS-1:0] wmask0;
  input  [ADDR_WIDTH-1:0] addr0;
  input  [DATA_WIDTH-1:0] din0;
  output [DATA_WIDTH-1:0] dout0;
  input                   clk1;
  input                   csb1;
  input  [ADDR_WIDTH-1:0] addr1;
  output [DATA_WIDTH-1:0] dout1;

  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];
  reg [DATA_WIDTH-1:0] dout0;
  reg [DATA_WIDTH-1:0] dout1;

  // inputs registered on the rising edge
  reg                  csb0_q;
  reg                  web0_q;
  reg [NUM_WMASKS-1:0] wmask0_q;
  reg [ADDR_WIDTH-1:0] addr0_q;
  reg [DATA_WIDTH-1:0] din0_q;
  reg                  csb1_q;
  reg [ADDR_WIDTH-1:0] addr1_q;

  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
  end

  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
  end

  // Read data go unknown T_HOLD after every rising edge. The event is skipped while the output is
  // already unknown, which saves simulation time and changes nothing that can be seen.
  reg dout0_known;
  reg dout1_known;
  reg [DATA_WIDTH-1:0] read0;
  reg [DATA_WIDTH-1:0] read1;

  initial begin
    dout0_known = 1'b1;
    dout1_known = 1'b1;
  end

  always @(posedge clk0)
    if (dout0_known) begin
      #(T_HOLD);
      dout0 = {DATA_WIDTH{1'bx}};
      dout0_known = 1'b0;
    end

  always @(posedge clk1)
    if (dout1_known) begin
      #(T_HOLD);
      dout1 = {DATA_WIDTH{1'bx}};
      dout1_known = 1'b0;
    end

  // port 0 write on the falling edge
  integer byte_index;

  always @(negedge clk0)
    if (!csb0_q && !web0_q)
      for (byte_index = 0; byte_index < NUM_WMASKS; byte_index = byte_index + 1)
        if (wmask0_q[byte_index])
          mem[addr0_q][8*byte_index +: 8] = din0_q[8*byte_index +: 8];

  // reads sample the array on the falling edge and show it DELAY later
  always @(negedge clk0)
    if (!csb0_q && web0_q) begin
      read0 = mem[addr0_q];
      #(DELAY);
      dout0 = read0;
      dout0_known = 1'b1;
    end

  // A port 1 read of the word that port 0 writes in the same cycle returns unknown data.
  always @(negedge clk1)
    if (!csb1_q) begin
      if (!csb0_q && !web0_q && addr0_q == addr1_q)
        read1 = {DATA_WIDTH{1'bx}};
      else
        read1 = mem[addr1_q];
      #(DELAY);
      dout1 = read1;
      dout1_known = 1'b1;
    end

endmodule
