module bcd_apb_bridge (
  // apb side
  input  logic        pclk,
  input  logic        presetn,
  input  logic        clk_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  // register side
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_PEND,
    APB_OWN
  } apb_state_t;

  typedef enum logic [2:0] {
    REG_SETTLE0,
    REG_SETTLE1,
    REG_DRAIN,
    REG_IDLE,
    REG_BUSY,
    REG_ACK
  } reg_state_t;

  apb_state_t  apb_state_q;
  logic        req_q;
  logic        ack_sync;
  logic        clk_down_sync;
  logic        up_sync;
  logic        reset_seen_q;
  logic        raise;
  logic        hold_write_q;
  logic [9:0]  hold_addr_q;
  logic [31:0] hold_wdata_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  reg_state_t  reg_state_q;
  logic        req_sync;
  logic        ack_q;
  logic        up_q;
  logic        reset_seen_sync;
  logic        valid_q;
  logic        write_q;
  logic [9:0]  addr_q;
  logic [31:0] wdata_q;
  logic        ret_error_q;
  logic [31:0] ret_rdata_q;

  // apb access state
  // rst_n reaches the state logic only through u_clk_down_sync, so no other register here reads a
  // signal that rst_n clears asynchronously. the synchronizers have no reset and presetn leaves them.
  bcd_sync u_clk_down_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (~clk_rst_n),
    .q     (clk_down_sync)
  );

  bcd_sync u_up_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (up_q),
    .q     (up_sync)
  );

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_state_q <= APB_IDLE;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else begin
      pready_q <= 1'b0;
      case (apb_state_q)
        APB_IDLE: begin
          if (apb_psel && !pready_q) begin
            apb_state_q <= APB_PEND;
          end
        end
        APB_PEND: begin
          if (clk_down_sync) begin
            apb_state_q <= APB_IDLE;
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            prdata_q <= '0;
          end else if (raise) begin
            apb_state_q <= APB_OWN;
          end
        end
        APB_OWN: begin
          if (clk_down_sync) begin
            apb_state_q <= APB_IDLE;
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            prdata_q <= '0;
          end else if (ack_sync) begin
            apb_state_q <= APB_IDLE;
            pready_q <= 1'b1;
            pslverr_q <= ret_error_q;
            prdata_q <= ret_rdata_q;
          end
        end
        default: begin
          apb_state_q <= APB_IDLE;
        end
      endcase
    end
  end

  // request handshake
  // only rst_n clears the request, so a request left by presetn still completes its four phases and
  // the next access cannot take its stale acknowledge. after rst_n the clk side serves nothing until
  // it has seen reset_seen_q, set where the request is cleared, and no request is raised until the
  // clk side is up again. a request raised on the synchronizers' stale values in the first cycles of
  // a reset is thus cleared unserved.
  assign raise = (apb_state_q == APB_PEND) && !clk_down_sync && !reset_seen_q && !req_q && !ack_sync;

  always_ff @(posedge pclk) begin
    if (clk_down_sync) begin
      req_q <= 1'b0;
    end else if (raise) begin
      req_q <= 1'b1;
    end else if (ack_sync) begin
      req_q <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (clk_down_sync) begin
      reset_seen_q <= 1'b1;
    end else if (up_sync) begin
      reset_seen_q <= 1'b0;
    end
  end

  bcd_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (ack_q),
    .q     (ack_sync)
  );

  // held access fields
  always_ff @(posedge pclk) begin
    if (apb_psel && !req_q && !ack_sync) begin
      hold_write_q <= apb_pwrite;
      hold_addr_q <= apb_paddr[11:2];
      hold_wdata_q <= apb_pwdata;
    end
  end

  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

  // request synchronizer
  bcd_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_q),
    .q     (req_sync)
  );

  bcd_sync u_reset_seen_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reset_seen_q),
    .q     (reset_seen_sync)
  );

  // register access sequence
  // the two settle states let the synchronizers fill with real samples. the drain waits until the
  // apb side has seen this reset and the request is low, and up_q then lets it raise the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_state_q <= REG_SETTLE0;
      ack_q <= 1'b0;
      up_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      valid_q <= 1'b0;
      case (reg_state_q)
        REG_SETTLE0: begin
          reg_state_q <= REG_SETTLE1;
        end
        REG_SETTLE1: begin
          reg_state_q <= REG_DRAIN;
        end
        REG_DRAIN: begin
          if (reset_seen_sync && !req_sync) begin
            reg_state_q <= REG_IDLE;
            up_q <= 1'b1;
          end
        end
        REG_IDLE: begin
          if (req_sync) begin
            reg_state_q <= REG_BUSY;
            valid_q <= 1'b1;
          end
        end
        REG_BUSY: begin
          if (reg_done) begin
            reg_state_q <= REG_ACK;
            ack_q <= 1'b1;
          end
        end
        REG_ACK: begin
          if (!req_sync) begin
            reg_state_q <= REG_IDLE;
            ack_q <= 1'b0;
          end
        end
        default: begin
          reg_state_q <= REG_SETTLE0;
        end
      endcase
    end
  end

  // access capture
  always_ff @(posedge clk) begin
    if (reg_state_q == REG_IDLE && req_sync) begin
      write_q <= hold_write_q;
      addr_q <= hold_addr_q;
      wdata_q <= hold_wdata_q;
    end
  end

  // returned read data
  always_ff @(posedge clk) begin
    if (reg_state_q == REG_BUSY && reg_done) begin
      ret_error_q <= reg_error;
      ret_rdata_q <= reg_rdata;
    end
  end

  assign reg_valid = valid_q;
  assign reg_write = write_q;
  assign reg_addr = addr_q;
  assign reg_wdata = wdata_q;

endmodule
