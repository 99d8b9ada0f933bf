module bcd_sram (
  input  logic        clk,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        read0_q;
  logic        read1_q;
  logic [31:0] rdata0_q;
  logic [31:0] rdata1_q;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~p0_en),
    .web0   (~p0_we),
    .wmask0 (4'hf),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (~p1_en),
    .addr1  (p1_addr),
    .dout1  (dout1)
  );

  // read request flags
  always_ff @(posedge clk) begin
    read0_q <= p0_en & ~p0_we;
    read1_q <= p1_en;
  end

  // the macro drives dout after the falling edge, so it is registered before any logic
  always_ff @(posedge clk) begin
    if (read0_q) begin
      rdata0_q <= dout0;
    end
    if (read1_q) begin
      rdata1_q <= dout1;
    end
  end

  assign p0_rdata = rdata0_q;
  assign p1_rdata = rdata1_q;

endmodule
