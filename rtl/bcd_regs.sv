module bcd_regs (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  // access from the bridge
  input  logic                 reg_valid,
  input  logic                 reg_write,
  input  logic [9:0]           reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_done,
  output logic [31:0]          reg_rdata,
  output logic                 reg_error,
  // status sources
  input  logic                 chip_error,
  input  logic                 chan_error,
  input  logic                 realign,
  input  logic [1:0]           rx_full,
  input  logic                 busy,
  input  logic                 slot_done,
  // slot configuration
  input  logic                 cfg_take,
  output logic                 enable,
  output bcd_pkg::cfg_t        cfg
);

  import bcd_pkg::*;

  localparam int W_ID = 0;
  localparam int W_CTRL = 1;
  localparam int W_STATUS = 2;
  localparam int W_SHIFT_THR = 3;
  localparam int W_CODE_THR = 4;
  localparam int W_SF1_RATIO = 5;
  localparam int W_SF1_KURT = 6;
  localparam int W_SLOT_COUNT = 7;

  logic                   gclk_live;
  logic                   in_low;
  logic                   in_map;
  logic                   in_chips;
  logic [3:0]             index;
  logic                   live_hit;
  logic                   read_only;
  logic                   known;
  logic [31:0]            rdata;
  logic                   write_live_q;
  logic [7:0]             select_low_q;
  logic [CODES-1:0]       select_map_q;
  logic [CODES-1:0]       select_chips_q;
  logic                   done_q;
  logic                   error_q;
  logic [31:0]            rdata_q;
  logic                   ctrl_q;
  cfg_t                   live_q;
  cfg_t                   copy_q;
  logic [2:0]             sticky_q;
  logic [15:0]            slot_count_q;
  logic [2:0]             sticky_clear;

  // address decode
  assign in_low = (reg_addr[9:3] == 7'd0);
  assign in_map = (reg_addr[9:4] == 6'd1);
  assign in_chips = (reg_addr[9:4] == 6'd2);
  assign index = reg_addr[3:0];
  assign read_only = in_low && (reg_addr[2:0] == 3'(W_ID) || reg_addr[2:0] == 3'(W_SLOT_COUNT));
  assign known = in_low || in_map || in_chips;
  assign live_hit = in_map || in_chips || (in_low && reg_addr[2:0] != 3'(W_ID)
                    && reg_addr[2:0] != 3'(W_STATUS) && reg_addr[2:0] != 3'(W_SLOT_COUNT));

  // read data
  always_comb begin
    rdata = '0;
    if (in_map) begin
      rdata[4:0] = live_q.code_map[index];
    end else if (in_chips) begin
      rdata = live_q.code_chips[index];
    end else if (in_low) begin
      case (reg_addr[2:0])
        3'(W_ID): rdata = BLOCK_ID;
        3'(W_CTRL): rdata[0] = ctrl_q;
        3'(W_STATUS): rdata[10:0] = {rx_full[1], rx_full[0], busy, 5'd0, sticky_q};
        3'(W_SHIFT_THR): rdata[15:0] = live_q.shift_thr;
        3'(W_CODE_THR): rdata[15:0] = live_q.code_thr;
        3'(W_SF1_RATIO): rdata[15:0] = live_q.sf1_ratio;
        3'(W_SF1_KURT): rdata[15:0] = live_q.sf1_kurt;
        default: rdata[15:0] = slot_count_q;
      endcase
    end
  end

  // access response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= '0;
      write_live_q <= 1'b0;
    end else begin
      done_q <= reg_valid;
      write_live_q <= reg_valid && reg_write && live_hit;
      if (reg_valid) begin
        error_q <= !known || (reg_write && read_only);
        rdata_q <= (reg_write || !known) ? 32'd0 : rdata;
      end
    end
  end

  assign reg_done = done_q;
  assign reg_error = error_q;
  assign reg_rdata = rdata_q;

  // live registers
  // the write lands one cycle after the request, on a clock that runs only in that cycle.
  // its selects are registered, and the data are still held by the bridge then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_low_q <= '0;
      select_map_q <= '0;
      select_chips_q <= '0;
    end else begin
      for (int w = 0; w < 8; w++) begin
        select_low_q[w] <= reg_valid && reg_write && in_low && reg_addr[2:0] == 3'(w);
      end
      for (int k = 0; k < CODES; k++) begin
        select_map_q[k] <= reg_valid && reg_write && in_map && index == 4'(k);
        select_chips_q[k] <= reg_valid && reg_write && in_chips && index == 4'(k);
      end
    end
  end

  bcd_clkgate u_gate_live (
    .clk     (clk),
    .en      (write_live_q),
    .scan_en (scan_en),
    .gclk    (gclk_live)
  );

  always_ff @(posedge gclk_live or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_q <= 1'b0;
      live_q <= '0;
    end else begin
      if (select_low_q[W_CTRL]) begin
        ctrl_q <= reg_wdata[0];
      end
      if (select_low_q[W_SHIFT_THR]) begin
        live_q.shift_thr <= reg_wdata[15:0];
      end
      if (select_low_q[W_CODE_THR]) begin
        live_q.code_thr <= reg_wdata[15:0];
      end
      if (select_low_q[W_SF1_RATIO]) begin
        live_q.sf1_ratio <= reg_wdata[15:0];
      end
      if (select_low_q[W_SF1_KURT]) begin
        live_q.sf1_kurt <= reg_wdata[15:0];
      end
      for (int k = 0; k < CODES; k++) begin
        if (select_map_q[k]) begin
          live_q.code_map[k] <= {reg_wdata[4], 1'b0, reg_wdata[2:0]};
        end
        if (select_chips_q[k]) begin
          live_q.code_chips[k] <= reg_wdata;
        end
      end
    end
  end

  assign enable = ctrl_q;

  // slot copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_q <= '0;
    end else if (cfg_take) begin
      copy_q <= live_q;
    end
  end

  assign cfg = copy_q;

  // status bits
  // a set in the same cycle as its clear wins, so no event is lost.
  assign sticky_clear = (reg_valid && reg_write && in_low && reg_addr[2:0] == 3'(W_STATUS))
                        ? reg_wdata[2:0] : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_q <= '0;
      slot_count_q <= '0;
    end else begin
      sticky_q <= (sticky_q & ~sticky_clear) | {realign, chan_error, chip_error};
      if (slot_done) begin
        slot_count_q <= slot_count_q + 16'd1;
      end
    end
  end

endmodule
