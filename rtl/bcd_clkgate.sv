module bcd_clkgate (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  sky130_fd_sc_hd__sdlclkp_1 u_cell (
    .CLK  (clk),
    .GATE (en),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
