module bcd_input_stream #(
  parameter logic [8:0] FIRST_ADDR = 9'd0,
  parameter logic [8:0] FINAL_ADDR = 9'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  // input stream
  input  logic        valid,
  output logic        ready,
  input  logic        last,
  input  logic [1:0]  slot,
  input  logic [31:0] data,
  // pairing and write port
  input  logic        drop,
  input  logic        start,
  input  logic        grant,
  input  logic        complete,
  output logic        at_head,
  output logic        running,
  output logic        done,
  output logic        write_request,
  output logic [1:0]  current_tag,
  output logic [1:0]  tag,
  output logic [8:0]  addr,
  output logic [31:0] head_data,
  output logic        framing_error,
  output logic        missing_last,
  output logic        overrun
);

  typedef enum logic [1:0] {
    DISCARD,
    HEAD,
    RUN,
    DONE
  } frame_state_t;

  logic [34:0]  beat;
  logic         take_valid_q;
  logic [34:0]  take_q;
  logic [34:0]  entry0_q;
  logic [34:0]  entry1_q;
  logic [34:0]  entry2_q;
  logic [1:0]   fill_count_q;
  logic [1:0]   fill_count_next;
  logic [1:0]   write_slot;
  logic         ready_q;
  logic         pop;
  logic         head_valid;
  logic         head_last;
  logic [1:0]   head_slot;
  logic         head_short;

  frame_state_t state_q;
  frame_state_t state_next;
  logic [8:0]   addr_q;
  logic [8:0]   addr_next;
  logic [1:0]   tag_q;
  logic [1:0]   tag_next;

  assign beat = {last, slot, data};

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_valid_q <= 1'b0;
    end else begin
      take_valid_q <= valid && ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid && ready_q) begin
      take_q <= beat;
    end
  end

  // beat queue, head at entry 0
  // ready is registered, so it is taken from the queue level as if the input register
  // were full: at most one entry in use leaves room for the beats already in flight.
  assign fill_count_next = fill_count_q + 2'(take_valid_q) - 2'(pop);
  assign write_slot = fill_count_q - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count_q <= '0;
      ready_q <= 1'b0;
    end else begin
      fill_count_q <= fill_count_next;
      ready_q <= fill_count_next <= 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_valid_q && write_slot == 2'd0) begin
      entry0_q <= take_q;
    end else if (pop) begin
      entry0_q <= entry1_q;
    end
    if (take_valid_q && write_slot == 2'd1) begin
      entry1_q <= take_q;
    end else if (pop) begin
      entry1_q <= entry2_q;
    end
    if (take_valid_q && write_slot == 2'd2) begin
      entry2_q <= take_q;
    end
  end

  assign head_valid = (fill_count_q != 2'd0);
  assign head_last = entry0_q[34];
  assign head_slot = entry0_q[33:32];

  // a slot whose last is already queued among its first beats ended early, before it was compared
  assign head_short = (state_q == HEAD)
                      && ((fill_count_q >= 2'd1 && entry0_q[34]) || (fill_count_q >= 2'd2 && entry1_q[34])
                          || (fill_count_q == 2'd3 && entry2_q[34]));

  // slot framing
  always_comb begin
    state_next = state_q;
    addr_next = addr_q;
    tag_next = tag_q;
    pop = 1'b0;
    framing_error = 1'b0;
    missing_last = 1'b0;
    overrun = 1'b0;
    case (state_q)
      // A discard counts the slot's beats, so that a discarded slot with no last on its final beat is
      // seen to take the next slot as well.
      DISCARD: begin
        if (head_valid) begin
          pop = 1'b1;
          if (head_last) begin
            state_next = HEAD;
          end else if (addr_q == FINAL_ADDR) begin
            addr_next = FIRST_ADDR;
            overrun = 1'b1;
          end else begin
            addr_next = addr_q + 9'd1;
          end
        end
      end
      HEAD: begin
        if (head_short) begin
          state_next = DISCARD;
          addr_next = FIRST_ADDR;
          framing_error = 1'b1;
        end else if (drop) begin
          state_next = DISCARD;
          addr_next = FIRST_ADDR;
        end else if (start && head_valid) begin
          state_next = RUN;
          addr_next = FIRST_ADDR;
          tag_next = head_slot;
        end
      end
      RUN: begin
        if (drop) begin
          state_next = DISCARD;
        end else if (grant) begin
          pop = 1'b1;
          addr_next = addr_q + 9'd1;
          if (head_last) begin
            if (addr_q == FINAL_ADDR) begin
              state_next = DONE;
            end else begin
              state_next = HEAD;
              framing_error = 1'b1;
            end
          end else if (addr_q == FINAL_ADDR) begin
            state_next = DISCARD;
            addr_next = FIRST_ADDR;
            framing_error = 1'b1;
            missing_last = 1'b1;
          end
        end
      end
      default: begin
        if (drop || complete) begin
          state_next = HEAD;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= DISCARD;
      addr_q <= FIRST_ADDR;
      tag_q <= '0;
    end else begin
      state_q <= state_next;
      addr_q <= addr_next;
      tag_q <= tag_next;
    end
  end

  // status towards pairing and the write port
  assign at_head = (state_q == HEAD) && head_valid && !head_short;
  assign running = (state_q == RUN) || (state_q == DONE);
  assign done = (state_q == DONE);
  assign write_request = (state_q == RUN) && head_valid;
  assign current_tag = (state_q == HEAD) ? head_slot : tag_q;

  assign ready = ready_q;
  assign tag = tag_q;
  assign addr = addr_q;
  assign head_data = entry0_q[31:0];

endmodule
