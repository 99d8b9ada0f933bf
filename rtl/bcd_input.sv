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

  // stream 0 chip, stream 1 channel
  localparam int DEPTH = 3;
  localparam logic [8:0] FIRST_ADDR [2] = '{9'd0, 9'(TAP_BASE)};
  localparam logic [8:0] FINAL_ADDR [2] = '{9'(CHIP_BEATS - 1), 9'(TAP_BASE + CHAN_BEATS - 1)};

  typedef enum logic [1:0] {
    DISCARD,
    HEAD,
    RUN,
    DONE
  } frame_state_t;

  typedef struct packed {
    logic        last;
    logic [1:0]  slot;
    logic [31:0] data;
  } beat_t;

  logic         in_valid [2];
  beat_t        in_beat [2];
  logic         ready_q [2];
  logic         take_valid_q [2];
  beat_t        take_beat_q [2];
  beat_t        fifo_q [2][DEPTH];
  logic [1:0]   fill_count_q [2];
  logic [1:0]   fill_count_next [2];
  logic [1:0]   write_slot [2];
  logic         pop [2];

  frame_state_t state_q [2];
  frame_state_t state_next [2];
  logic [8:0]   addr_q [2];
  logic [8:0]   addr_next [2];
  logic [1:0]   tag_q [2];
  logic [1:0]   tag_next [2];
  logic         head_valid [2];
  logic         at_head [2];
  logic         running [2];
  logic [1:0]   current_tag [2];
  logic         want [2];
  logic         grant [2];
  logic         drop [2];
  logic         framing_error [2];
  logic         pair;
  logic         pair_both;
  logic [1:0]   tag_distance;
  logic         complete;
  logic         priority_q;
  logic         fill_q;
  logic [1:0]   full_q;
  logic [1:0]   tag_store_q [2];
  logic [1:0]   realign_store_q;
  logic         pending_q;
  logic [1:0]   wr_en_q;
  logic [8:0]   wr_addr_q;
  logic [31:0]  wr_data_q;
  logic         chip_error_q;
  logic         chan_error_q;
  logic         realign_q;

  assign in_valid[0] = chip_valid;
  assign in_valid[1] = chan_valid;
  assign in_beat[0] = '{last: chip_last, slot: chip_slot, data: chip_data};
  assign in_beat[1] = '{last: chan_last, slot: chan_slot, data: chan_data};

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        take_valid_q[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        take_valid_q[s] <= in_valid[s] && ready_q[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (in_valid[s] && ready_q[s]) begin
        take_beat_q[s] <= in_beat[s];
      end
    end
  end

  // beat queues, head at entry 0
  // ready is registered, so it is taken from the queue level as if the input register
  // were full: at most one entry in use leaves room for the beats already in flight.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      fill_count_next[s] = fill_count_q[s] + 2'(take_valid_q[s]) - 2'(pop[s]);
      write_slot[s] = fill_count_q[s] - 2'(pop[s]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        fill_count_q[s] <= '0;
        ready_q[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        fill_count_q[s] <= fill_count_next[s];
        ready_q[s] <= fill_count_next[s] <= 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (take_valid_q[s] && write_slot[s] == 2'(e)) begin
          fifo_q[s][e] <= take_beat_q[s];
        end else if (pop[s] && e < DEPTH - 1) begin
          fifo_q[s][e] <= fifo_q[s][(e+1)%DEPTH];
        end
      end
    end
  end

  // slot pairing
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      head_valid[s] = (fill_count_q[s] != 2'd0);
      at_head[s] = (state_q[s] == HEAD) && head_valid[s];
      running[s] = (state_q[s] == RUN) || (state_q[s] == DONE);
      current_tag[s] = (state_q[s] == HEAD) ? fifo_q[s][0].slot : tag_q[s];
    end
  end

  assign pair_both = at_head[0] && at_head[1] && !full_q[fill_q];
  assign pair = pair_both || (at_head[0] && running[1]) || (at_head[1] && running[0]);
  assign tag_distance = current_tag[1] - current_tag[0];
  assign drop[0] = pair && (tag_distance == 2'd1 || tag_distance == 2'd2);
  assign drop[1] = pair && (tag_distance == 2'd3);
  assign complete = (state_q[0] == DONE) && (state_q[1] == DONE);

  // write port arbitration
  // a running stream waits one cycle while the other pairs, so that the pairing result
  // stays off the pop path.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      want[s] = (state_q[s] == RUN) && head_valid[s] && !at_head[1-s];
    end
    grant[0] = want[0] && (!want[1] || !priority_q);
    grant[1] = want[1] && (!want[0] || priority_q);
  end

  // slot framing
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      state_next[s] = state_q[s];
      addr_next[s] = addr_q[s];
      tag_next[s] = tag_q[s];
      pop[s] = 1'b0;
      framing_error[s] = 1'b0;
      case (state_q[s])
        DISCARD: begin
          if (head_valid[s]) begin
            pop[s] = 1'b1;
            if (fifo_q[s][0].last) begin
              state_next[s] = HEAD;
            end
          end
        end
        HEAD: begin
          if (drop[s]) begin
            state_next[s] = DISCARD;
          end else if (pair && tag_distance == 2'd0 && head_valid[s]) begin
            state_next[s] = RUN;
            addr_next[s] = FIRST_ADDR[s];
            tag_next[s] = fifo_q[s][0].slot;
          end
        end
        RUN: begin
          if (drop[s]) begin
            state_next[s] = DISCARD;
          end else if (grant[s]) begin
            pop[s] = 1'b1;
            addr_next[s] = addr_q[s] + 9'd1;
            if (fifo_q[s][0].last) begin
              if (addr_q[s] == FINAL_ADDR[s]) begin
                state_next[s] = DONE;
              end else begin
                state_next[s] = HEAD;
                framing_error[s] = 1'b1;
              end
            end else if (addr_q[s] == FINAL_ADDR[s]) begin
              state_next[s] = DISCARD;
              framing_error[s] = 1'b1;
            end
          end
        end
        default: begin
          if (drop[s] || complete) begin
            state_next[s] = HEAD;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        state_q[s] <= DISCARD;
        addr_q[s] <= '0;
        tag_q[s] <= '0;
      end
      priority_q <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        state_q[s] <= state_next[s];
        addr_q[s] <= addr_next[s];
        tag_q[s] <= tag_next[s];
      end
      if (want[0] && want[1]) begin
        priority_q <= !priority_q;
      end else if (want[0] || want[1]) begin
        priority_q <= want[0];
      end
    end
  end

  // buffer writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_q <= '0;
    end else begin
      wr_en_q[0] <= (grant[0] || grant[1]) && !fill_q;
      wr_en_q[1] <= (grant[0] || grant[1]) && fill_q;
    end
  end

  always_ff @(posedge clk) begin
    if (grant[0] || grant[1]) begin
      wr_addr_q <= grant[1] ? addr_q[1] : addr_q[0];
      wr_data_q <= grant[1] ? fifo_q[1][0].data : fifo_q[0][0].data;
    end
  end

  // buffer hand-off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_q <= 1'b0;
      full_q <= '0;
      tag_store_q[0] <= '0;
      tag_store_q[1] <= '0;
      realign_store_q <= '0;
      pending_q <= 1'b0;
    end else begin
      full_q <= full_q & ~rx_release;
      if (complete) begin
        full_q[fill_q] <= 1'b1;
        tag_store_q[fill_q] <= tag_q[0];
        realign_store_q[fill_q] <= pending_q;
        fill_q <= !fill_q;
        pending_q <= 1'b0;
      end else if (framing_error[0] || framing_error[1] || drop[0] || drop[1]) begin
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
      chip_error_q <= framing_error[0];
      chan_error_q <= framing_error[1];
      realign_q <= drop[0] || drop[1];
    end
  end

  assign chip_ready = ready_q[0];
  assign chan_ready = ready_q[1];
  assign rx_wr_en = wr_en_q;
  assign rx_wr_addr = wr_addr_q;
  assign rx_wr_data = wr_data_q;
  assign rx_full = full_q;
  assign rx_tag = tag_store_q;
  assign rx_realign = realign_store_q;
  assign chip_error = chip_error_q;
  assign chan_error = chan_error_q;
  assign realign = realign_q;

endmodule
