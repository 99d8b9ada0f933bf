`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 20;
  localparam real PERIOD = 50.0;

  logic              clk = 1'b0;
  logic              pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // shift mode: every other input held low
  bcd dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .chip_valid(1'b0),
    .chip_ready(),
    .chip_last(1'b0),
    .chip_slot(2'b0),
    .chip_data(32'b0),
    .chan_valid(1'b0),
    .chan_ready(),
    .chan_last(1'b0),
    .chan_slot(2'b0),
    .chan_data(32'b0),
    .res_valid(),
    .res_ready(1'b0),
    .res_last(),
    .res_data(),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'b0),
    .apb_pwdata(32'b0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bit t of a chain's output is sampled after clock edge t, so a chain of N flops shows input bit
  // t - N + 1 there. Both clocks shift together.
  initial begin
    int shifts;
    int seed;
    string sent [CHAINS];
    string seen [CHAINS];
    if (!$value$plusargs("shifts=%d", shifts))
      shifts = 1100;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int shift = 0; shift < shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = 1'($urandom);
      #(PERIOD / 4);
      clk = 1'b1;
      pclk = 1'b1;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain] = {sent[chain], $sformatf("%b", scan_in[chain])};
        seen[chain] = {seen[chain], $sformatf("%b", scan_out[chain])};
      end
      #(PERIOD / 4);
      clk = 1'b0;
      pclk = 1'b0;
      #(PERIOD / 4);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan %0d in  %s", chain, sent[chain]);
      $display("scan %0d out %s", chain, seen[chain]);
    end
    $finish;
  end

endmodule
