module bcd_input (
  input  logic        clk,
  input  logic        rst_n,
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
  // receive buffer writes
  output logic [1:0]  rx_wr_en,
  output logic [8:0]  rx_wr_addr,
  output logic [31:0] rx_wr_data,
  // buffer hand-off
  output logic [1:0]  rx_full,
  output logic [1:0]  rx_tag [2],
  output logic [1:0]  rx_realign,
  input  logic [1:0]  rx_release,
  // status events
  output logic        chip_error,
  output logic        chan_error,
  output logic        realign
);

  import bcd_pkg::*;

  logic        chip_drop;
  logic        chip_grant;
  logic        chip_at_head;
  logic        chip_running;
  logic        chip_done;
  logic        chip_write_request;
  logic [1:0]  chip_current_tag;
  logic [1:0]  chip_tag;
  logic [8:0]  chip_addr;
  logic [31:0] chip_head_data;
  logic        chip_framing_error;
  logic        chip_missing_last;
  logic        chip_overrun;
  logic        chip_want;

  logic        chan_drop;
  logic        chan_grant;
  logic        chan_at_head;
  logic        chan_running;
  logic        chan_done;
  logic        chan_write_request;
  logic [1:0]  chan_current_tag;
  logic [8:0]  chan_addr;
  logic [31:0] chan_head_data;
  logic        chan_framing_error;
  logic        chan_missing_last;
  logic        chan_overrun;
  logic        chan_want;

  logic        pair;
  logic        pair_both;
  logic        start;
  logic [1:0]  tag_distance;
  logic signed [5:0] lead_q;
  logic signed [6:0] lead_sum;
  logic signed [2:0] lead_row;
  logic signed [3:0] window_low;
  logic signed [3:0] distance;
  logic        complete;
  logic        priority_q;
  logic        fill_q;
  logic [1:0]  full_q;
  logic [1:0]  rx0_tag_q;
  logic [1:0]  rx1_tag_q;
  logic [1:0]  realign_store_q;
  logic        pending_q;
  logic [1:0]  wr_en_q;
  logic [8:0]  wr_addr_q;
  logic [31:0] wr_data_q;
  logic        chip_error_q;
  logic        chan_error_q;
  logic        realign_q;

  // chip and channel streams
  bcd_input_stream #(
    .FIRST_ADDR (9'd0),
    .FINAL_ADDR (9'(CHIP_BEATS - 1))
  ) u_chip (
    .clk           (clk),
    .rst_n         (rst_n),
    .valid         (chip_valid),
    .ready         (chip_ready),
    .last          (chip_last),
    .slot          (chip_slot),
    .data          (chip_data),
    .drop          (chip_drop),
    .start         (start),
    .grant         (chip_grant),
    .complete      (complete),
    .at_head       (chip_at_head),
    .running       (chip_running),
    .done          (chip_done),
    .write_request (chip_write_request),
    .current_tag   (chip_current_tag),
    .tag           (chip_tag),
    .addr          (chip_addr),
    .head_data     (chip_head_data),
    .framing_error (chip_framing_error),
    .missing_last  (chip_missing_last),
    .overrun       (chip_overrun)
  );

  bcd_input_stream #(
    .FIRST_ADDR (9'(TAP_BASE)),
    .FINAL_ADDR (9'(TAP_BASE + CHAN_BEATS - 1))
  ) u_chan (
    .clk           (clk),
    .rst_n         (rst_n),
    .valid         (chan_valid),
    .ready         (chan_ready),
    .last          (chan_last),
    .slot          (chan_slot),
    .data          (chan_data),
    .drop          (chan_drop),
    .start         (start),
    .grant         (chan_grant),
    .complete      (complete),
    .at_head       (chan_at_head),
    .running       (chan_running),
    .done          (chan_done),
    .write_request (chan_write_request),
    .current_tag   (chan_current_tag),
    .tag           (),
    .addr          (chan_addr),
    .head_data     (chan_head_data),
    .framing_error (chan_framing_error),
    .missing_last  (chan_missing_last),
    .overrun       (chan_overrun)
  );

  // slot pairing
  assign pair_both = chip_at_head && chan_at_head && !full_q[fill_q];
  assign pair = pair_both || (chip_at_head && chan_running) || (chan_at_head && chip_running);
  assign tag_distance = chan_current_tag - chip_current_tag;

  // The tag distance is read as the channel stream's lead in slots, one of the four values from
  // window_low up. The window follows the slots each stream has lost since the last pair started, so
  // that a stream which dropped slots for framing is taken to be the newer one. Left-out slots are
  // not seen, and a source leaves out no two in a row, so the lead lies within one of the count. The
  // count is kept whole and limited to -3..+3 only here, where it selects the window.
  always_comb begin
    if (lead_q > 6'sd3) begin
      lead_row = 3'sd3;
    end else if (lead_q < -6'sd3) begin
      lead_row = -3'sd3;
    end else begin
      lead_row = lead_q[2:0];
    end
  end
  assign window_low = (lead_row > 3'sd0) ? 4'(lead_row) - 4'sd2 : 4'(lead_row) - 4'sd1;

  always_comb begin
    distance = signed'({2'b00, tag_distance});
    if (distance < window_low) begin
      distance = distance + 4'sd4;
    end else if (distance > window_low + 4'sd3) begin
      distance = distance - 4'sd4;
    end
  end

  assign start = pair && (distance == 4'sd0);
  assign chip_drop = pair && (distance > 4'sd0);
  assign chan_drop = pair && (distance < 4'sd0);

  // slots lost since the last pair, the channel stream's count less the chip stream's: one for a
  // framing error, two for a missing last, which discards the next slot too, one for a tag discard, and
  // one more each time a discard passes a slot's final beat without last and so takes the next slot
  always_comb begin
    lead_sum = 7'(lead_q);
    if (chan_framing_error) begin
      lead_sum = lead_sum + (chan_missing_last ? 7'sd2 : 7'sd1);
    end
    if (chan_drop) begin
      lead_sum = lead_sum + 7'sd1;
    end
    if (chan_overrun) begin
      lead_sum = lead_sum + 7'sd1;
    end
    if (chip_framing_error) begin
      lead_sum = lead_sum - (chip_missing_last ? 7'sd2 : 7'sd1);
    end
    if (chip_drop) begin
      lead_sum = lead_sum - 7'sd1;
    end
    if (chip_overrun) begin
      lead_sum = lead_sum - 7'sd1;
    end
  end

  // the count holds at +-31, far beyond the four slots that the interface lets one stream lead the other
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_q <= '0;
    end else if (start) begin
      lead_q <= '0;
    end else if (lead_sum > 7'sd31) begin
      lead_q <= 6'sd31;
    end else if (lead_sum < -7'sd31) begin
      lead_q <= -6'sd31;
    end else begin
      lead_q <= lead_sum[5:0];
    end
  end
  assign complete = chip_done && chan_done;

  // write port arbitration
  // a running stream waits one cycle while the other pairs, so that the pairing result
  // stays off the pop path.
  assign chip_want = chip_write_request && !chan_at_head;
  assign chan_want = chan_write_request && !chip_at_head;
  assign chip_grant = chip_want && (!chan_want || !priority_q);
  assign chan_grant = chan_want && (!chip_want || priority_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_q <= 1'b0;
    end else if (chip_want && chan_want) begin
      priority_q <= !priority_q;
    end else if (chip_want || chan_want) begin
      priority_q <= chip_want;
    end
  end

  // buffer writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_q <= '0;
    end else begin
      wr_en_q[0] <= (chip_grant || chan_grant) && !fill_q;
      wr_en_q[1] <= (chip_grant || chan_grant) && fill_q;
    end
  end

  always_ff @(posedge clk) begin
    if (chip_grant || chan_grant) begin
      wr_addr_q <= chan_grant ? chan_addr : chip_addr;
      wr_data_q <= chan_grant ? chan_head_data : chip_head_data;
    end
  end

  // buffer hand-off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_q <= 1'b0;
      full_q <= '0;
      rx0_tag_q <= '0;
      rx1_tag_q <= '0;
      realign_store_q <= '0;
      pending_q <= 1'b0;
    end else begin
      full_q <= full_q & ~rx_release;
      if (complete) begin
        full_q[fill_q] <= 1'b1;
        if (fill_q) begin
          rx1_tag_q <= chip_tag;
        end else begin
          rx0_tag_q <= chip_tag;
        end
        realign_store_q[fill_q] <= pending_q;
        fill_q <= !fill_q;
        pending_q <= 1'b0;
      end else if (chip_framing_error || chan_framing_error || chip_drop || chan_drop) begin
        pending_q <= 1'b1;
      end
    end
  end

  // status events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_error_q <= 1'b0;
      chan_error_q <= 1'b0;
      realign_q <= 1'b0;
    end else begin
      chip_error_q <= chip_framing_error;
      chan_error_q <= chan_framing_error;
      realign_q <= chip_drop || chan_drop;
    end
  end

  assign rx_wr_en = wr_en_q;
  assign rx_wr_addr = wr_addr_q;
  assign rx_wr_data = wr_data_q;
  assign rx_full = full_q;
  assign rx_tag[0] = rx0_tag_q;
  assign rx_tag[1] = rx1_tag_q;
  assign rx_realign = realign_store_q;
  assign chip_error = chip_error_q;
  assign chan_error = chan_error_q;
  assign realign = realign_q;

endmodule
