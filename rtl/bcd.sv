module bcd #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  // chip stream
  input  logic        chip_valid,
  output logic        chip_ready,
  input  logic        chip_last,
  input  logic [1:0]  chip_slot,
  input  logic [31:0] chip_data,
  // channel stream
  input  logic        chan_valid,
  output logic        chan_ready,
  input  logic        chan_last,
  input  logic [1:0]  chan_slot,
  input  logic [31:0] chan_data,
  // result stream
  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_last,
  output logic [31:0] res_data,
  // apb slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  // test ports
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  import bcd_pkg::*;

  logic          rst_sync_n;
  logic          prst_sync_n;
  logic          clk_rst_pclk_n;

  logic          reg_valid;
  logic          reg_write;
  logic [9:0]    reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_done;
  logic [31:0]   reg_rdata;
  logic          reg_error;

  logic          chip_error;
  logic          chan_error;
  logic          realign;
  logic          enable;
  logic          cfg_take;
  cfg_t          cfg;
  logic          slot_done;
  logic          busy;

  logic [1:0]    rx_wr_en;
  logic [8:0]    rx_wr_addr;
  logic [31:0]   rx_wr_data;
  logic [1:0]    rx_full;
  logic [1:0]    rx_tag [2];
  logic [1:0]    rx_realign;
  logic [1:0]    rx_release;
  logic          rx_rd_en;
  logic          rx_rd_sel;
  logic [8:0]    rx_rd_addr;
  logic [31:0]   rx_rd_data;
  logic [31:0]   rx0_p0_rdata;
  logic [31:0]   rx1_p0_rdata;
  logic [31:0]   rx0_p1_rdata;
  logic [31:0]   rx1_p1_rdata;
  logic [1:0]    rx_sel_q;

  logic [3:0]    bank_p0_en;
  logic [3:0]    bank_p0_we;
  logic [8:0]    bank_p0_addr [4];
  logic [31:0]   bank_p0_wdata [4];
  logic [31:0]   bank_p0_rdata [4];
  logic [3:0]    bank_p1_en;
  logic [8:0]    bank_p1_addr [4];
  logic [31:0]   bank_p1_rdata [4];
  logic [1:0]    est_p0_en;
  logic [1:0]    est_p0_we;
  logic [8:0]    est_p0_addr [2];
  logic [31:0]   est_p0_wdata [2];
  logic [31:0]   est_p0_rdata [2];
  logic [1:0]    est_p1_en;
  logic [8:0]    est_p1_addr [2];
  logic [31:0]   est_p1_rdata [2];

  logic          frame_valid;
  logic          frame_ready;
  logic [31:0]   frame_word [FRAME_WORDS];

  // reset synchronizers
  bcd_rst_sync u_rst_clk (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_sync_n)
  );

  bcd_rst_sync u_rst_pclk (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (prst_sync_n)
  );

  // rst_n into pclk, cleared at once so that the bridge sees even a short pulse
  bcd_rst_sync u_rst_c2p (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_pclk_n)
  );

  // configuration access
  bcd_apb_bridge u_bridge (
    .pclk        (pclk),
    .presetn     (prst_sync_n),
    .clk_rst_n   (clk_rst_pclk_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_done    (reg_done),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  bcd_regs u_regs (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_done   (reg_done),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error),
    .chip_error (chip_error),
    .chan_error (chan_error),
    .realign    (realign),
    .rx_full    (rx_full),
    .busy       (busy),
    .slot_done  (slot_done),
    .cfg_take   (cfg_take),
    .enable     (enable),
    .cfg        (cfg)
  );

  // input stage and receive buffers
  bcd_input u_input (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .chip_valid (chip_valid),
    .chip_ready (chip_ready),
    .chip_last  (chip_last),
    .chip_slot  (chip_slot),
    .chip_data  (chip_data),
    .chan_valid (chan_valid),
    .chan_ready (chan_ready),
    .chan_last  (chan_last),
    .chan_slot  (chan_slot),
    .chan_data  (chan_data),
    .rx_wr_en   (rx_wr_en),
    .rx_wr_addr (rx_wr_addr),
    .rx_wr_data (rx_wr_data),
    .rx_full    (rx_full),
    .rx_tag     (rx_tag),
    .rx_realign (rx_realign),
    .rx_release (rx_release),
    .chip_error (chip_error),
    .chan_error (chan_error),
    .realign    (realign)
  );

  bcd_sram u_rx0 (
    .clk      (clk),
    .p0_en    (rx_wr_en[0]),
    .p0_we    (1'b1),
    .p0_addr  (rx_wr_addr),
    .p0_wdata (rx_wr_data),
    .p0_rdata (rx0_p0_rdata),
    .p1_en    (rx_rd_en && !rx_rd_sel),
    .p1_addr  (rx_rd_addr),
    .p1_rdata (rx0_p1_rdata)
  );

  bcd_sram u_rx1 (
    .clk      (clk),
    .p0_en    (rx_wr_en[1]),
    .p0_we    (1'b1),
    .p0_addr  (rx_wr_addr),
    .p0_wdata (rx_wr_data),
    .p0_rdata (rx1_p0_rdata),
    .p1_en    (rx_rd_en && rx_rd_sel),
    .p1_addr  (rx_rd_addr),
    .p1_rdata (rx1_p1_rdata)
  );

  // read data return two cycles after the request, so the select is delayed to match
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      rx_sel_q <= '0;
    end else begin
      rx_sel_q <= {rx_sel_q[0], rx_rd_sel};
    end
  end

  assign rx_rd_data = rx_sel_q[1] ? rx1_p1_rdata : rx0_p1_rdata;

  // per-code banks and estimate memories
  bcd_sram u_bank0 (
    .clk      (clk),
    .p0_en    (bank_p0_en[0]),
    .p0_we    (bank_p0_we[0]),
    .p0_addr  (bank_p0_addr[0]),
    .p0_wdata (bank_p0_wdata[0]),
    .p0_rdata (bank_p0_rdata[0]),
    .p1_en    (bank_p1_en[0]),
    .p1_addr  (bank_p1_addr[0]),
    .p1_rdata (bank_p1_rdata[0])
  );

  bcd_sram u_bank1 (
    .clk      (clk),
    .p0_en    (bank_p0_en[1]),
    .p0_we    (bank_p0_we[1]),
    .p0_addr  (bank_p0_addr[1]),
    .p0_wdata (bank_p0_wdata[1]),
    .p0_rdata (bank_p0_rdata[1]),
    .p1_en    (bank_p1_en[1]),
    .p1_addr  (bank_p1_addr[1]),
    .p1_rdata (bank_p1_rdata[1])
  );

  bcd_sram u_bank2 (
    .clk      (clk),
    .p0_en    (bank_p0_en[2]),
    .p0_we    (bank_p0_we[2]),
    .p0_addr  (bank_p0_addr[2]),
    .p0_wdata (bank_p0_wdata[2]),
    .p0_rdata (bank_p0_rdata[2]),
    .p1_en    (bank_p1_en[2]),
    .p1_addr  (bank_p1_addr[2]),
    .p1_rdata (bank_p1_rdata[2])
  );

  bcd_sram u_bank3 (
    .clk      (clk),
    .p0_en    (bank_p0_en[3]),
    .p0_we    (bank_p0_we[3]),
    .p0_addr  (bank_p0_addr[3]),
    .p0_wdata (bank_p0_wdata[3]),
    .p0_rdata (bank_p0_rdata[3]),
    .p1_en    (bank_p1_en[3]),
    .p1_addr  (bank_p1_addr[3]),
    .p1_rdata (bank_p1_rdata[3])
  );

  bcd_sram u_est0 (
    .clk      (clk),
    .p0_en    (est_p0_en[0]),
    .p0_we    (est_p0_we[0]),
    .p0_addr  (est_p0_addr[0]),
    .p0_wdata (est_p0_wdata[0]),
    .p0_rdata (est_p0_rdata[0]),
    .p1_en    (est_p1_en[0]),
    .p1_addr  (est_p1_addr[0]),
    .p1_rdata (est_p1_rdata[0])
  );

  bcd_sram u_est1 (
    .clk      (clk),
    .p0_en    (est_p0_en[1]),
    .p0_we    (est_p0_we[1]),
    .p0_addr  (est_p0_addr[1]),
    .p0_wdata (est_p0_wdata[1]),
    .p0_rdata (est_p0_rdata[1]),
    .p1_en    (est_p1_en[1]),
    .p1_addr  (est_p1_addr[1]),
    .p1_rdata (est_p1_rdata[1])
  );

  // detector engine
  bcd_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .rx_full       (rx_full),
    .rx_tag        (rx_tag),
    .rx_realign    (rx_realign),
    .rx_release    (rx_release),
    .enable        (enable),
    .cfg_take      (cfg_take),
    .cfg           (cfg),
    .rx_rd_en      (rx_rd_en),
    .rx_rd_sel     (rx_rd_sel),
    .rx_rd_addr    (rx_rd_addr),
    .rx_rd_data    (rx_rd_data),
    .bank_p0_en    (bank_p0_en),
    .bank_p0_we    (bank_p0_we),
    .bank_p0_addr  (bank_p0_addr),
    .bank_p0_wdata (bank_p0_wdata),
    .bank_p0_rdata (bank_p0_rdata),
    .bank_p1_en    (bank_p1_en),
    .bank_p1_addr  (bank_p1_addr),
    .bank_p1_rdata (bank_p1_rdata),
    .est_p0_en     (est_p0_en),
    .est_p0_we     (est_p0_we),
    .est_p0_addr   (est_p0_addr),
    .est_p0_wdata  (est_p0_wdata),
    .est_p0_rdata  (est_p0_rdata),
    .est_p1_en     (est_p1_en),
    .est_p1_addr   (est_p1_addr),
    .est_p1_rdata  (est_p1_rdata),
    .frame_valid   (frame_valid),
    .frame_ready   (frame_ready),
    .frame_word    (frame_word),
    .slot_done     (slot_done),
    .busy          (busy)
  );

  // result stream
  bcd_result u_result (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .frame_valid (frame_valid),
    .frame_ready (frame_ready),
    .frame_word  (frame_word),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_last    (res_last),
    .res_data    (res_data)
  );

  // stitched after placement
  assign scan_out = '0;

endmodule
