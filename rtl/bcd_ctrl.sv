module bcd_ctrl #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  // slot hand-off
  input  logic [1:0]             rx_full,
  input  logic [1:0]             rx_tag [2],
  input  logic [1:0]             rx_realign,
  output logic [1:0]             rx_release,
  input  logic                   enable,
  output logic                   cfg_take,
  // receive buffer read port
  output logic                   rx_rd_en,
  output logic                   rx_rd_sel,
  output logic [8:0]             rx_rd_addr,
  input  logic [31:0]            rx_rd_data,
  // banks
  output logic [3:0]             bank_p0_en,
  output logic [3:0]             bank_p0_we,
  output logic [8:0]             bank_p0_addr [4],
  output logic [31:0]            bank_p0_wdata [4],
  output logic [3:0]             bank_p1_en,
  output logic [8:0]             bank_p1_addr [4],
  // estimate memories
  output logic [1:0]             est_p0_en,
  output logic [1:0]             est_p0_we,
  output logic [8:0]             est_p0_addr [2],
  output logic [31:0]            est_p0_wdata [2],
  output logic [1:0]             est_p1_en,
  output logic [8:0]             est_p1_addr [2],
  // response builder
  output logic                   build_start,
  output logic [15:0]            noise,
  input  logic                   build_rd_en,
  input  logic [8:0]             build_rd_addr,
  input  logic                   build_wr_en,
  input  logic [3:0]             build_wr_code,
  input  logic [4:0]             build_wr_tap,
  input  logic [31:0]            build_wr_data,
  input  logic                   build_done,
  input  logic [15:0]            active,
  input  logic [2:0]             rs,
  input  logic [15:0][4:0]       qexp,
  // reciprocals
  output logic                   recip_clear,
  output logic                   g_valid,
  output logic [4:0]             g_code,
  output logic [15:0]            g_value,
  input  logic [31:0][15:0]      recip,
  input  logic [31:0]            recip_ready,
  output logic [15:0][15:0]      gval,
  // decision
  output logic                   slot_start,
  output logic [15:0]            cur_set,
  output logic                   round_start,
  output logic                   upd_valid,
  output logic [3:0]             upd_code,
  output logic [31:0]            upd_d,
  output logic                   round_end,
  input  logic                   decided,
  input  logic [15:0]            next_set,
  input  logic                   settled,
  output logic                   finish,
  output logic [1:0]             rounds,
  output logic [1:0]             tag,
  output logic                   realign,
  input  logic                   frame_done,
  // result hand-off
  output logic                   frame_valid,
  input  logic                   frame_ready,
  output logic                   slot_done,
  output logic                   busy,
  // lanes
  output logic [1:0]             mode,
  output logic [1:0]             pass,
  output logic [15:0]            codes,
  output logic [2:0]             term_x,
  output logic                   term_valid,
  output logic                   term_first,
  output logic                   term_last,
  output logic                   term_half,
  // estimate window
  output logic                   fetch_valid,
  output logic                   fetch_field,
  output logic [3:0]             fetch_code,
  output logic [1:0]             fetch_slot,
  output logic                   est_field,
  output logic [3:0]             est_code,
  output logic [1:0]             est_slot,
  output logic [3:0]             sel_code,
  output logic                   sel_field,
  output logic [1:0]             sel_slot,
  output logic                   sel_head,
  output logic                   sel_tail,
  output logic                   sel_first,
  // reduction
  output logic [LANES-1:0][4:0]  res_shift,
  output logic [15:0]            upd_recip,
  input  logic                   res_valid,
  input  logic [3:0]             res_lane,
  input  logic [31:0]            res_word,
  input  logic                   est_valid,
  input  logic [31:0]            est_word
);

  import bcd_sched_pkg::*;

  localparam int USED = lanes_used(LANES);
  localparam int CYCLES = update_cycles(LANES);
  localparam int DEPTH = (USED > 4) ? USED : 4;
  localparam int DRAIN = 12 + USED;
  localparam int SETTLE = 12;

  // a lane's result is written 10 cycles after its block's last term, and the read stream leaves two cycles free there
  localparam int HOLE = 10;

  typedef enum logic [3:0] {
    IDLE,
    NOISE,
    BUILD,
    FILTER,
    CORR,
    RECIP,
    SWEEP,
    DECIDE,
    FINISH,
    FRAME
  } state_t;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [4:0] t;
    logic [4:0] tap;
    logic [5:0] block;
    logic [2:0] x;
    logic [3:0] code;
    logic       field;
    logic [4:0] symbol;
    logic [1:0] slot;
    logic       first_sweep;
    logic       sweep1;
  } term_t;

  typedef struct packed {
    logic       valid;
    logic [3:0] code;
    logic       field;
    logic [4:0] symbol;
    logic [1:0] slot;
    logic       sweep1;
  } update_t;

  typedef logic [3:0][15:0] pass_mask_t;
  typedef logic [3:0][7:0][4:0] port_lane_t;
  typedef logic [3:0][15:0][4:0] lane_code_t;
  typedef logic [7:0][7:0][6:0] port_term_t;

  function automatic pass_mask_t pass_mask_table();
    pass_mask_t table_v;
    int code;
    table_v = '0;
    for (int p = 0; p < MAX_PASSES; p++) begin
      for (int l = 0; l < USED; l++) begin
        code = lane_code(LANES, l, p);
        if (code >= 0) begin
          table_v[p][code] = 1'b1;
        end
      end
    end
    return table_v;
  endfunction

  function automatic port_lane_t port_lane_table();
    port_lane_t table_v;
    int code;
    table_v = '0;
    for (int p = 0; p < MAX_PASSES; p++) begin
      for (int l = 0; l < USED; l++) begin
        code = lane_code(LANES, l, p);
        if (code >= 0) begin
          table_v[p][code_port(code)] = {1'b1, 4'(l)};
        end
      end
    end
    return table_v;
  endfunction

  function automatic lane_code_t lane_code_table();
    lane_code_t table_v;
    int code;
    table_v = '0;
    for (int p = 0; p < MAX_PASSES; p++) begin
      for (int l = 0; l < USED; l++) begin
        code = lane_code(LANES, l, p);
        if (code >= 0) begin
          table_v[p][l] = {1'b1, 4'(code)};
        end
      end
    end
    return table_v;
  endfunction

  function automatic port_term_t port_term_table();
    port_term_t table_v;
    int g;
    table_v = '0;
    for (int x = 0; x < CYCLES; x++) begin
      for (int bp = 0; bp < 8; bp++) begin
        g = port_term(LANES, bp, x);
        if (g >= 0) begin
          table_v[x][bp] = {1'b1, 4'(term_code(g)), 2'(term_offset(g))};
        end
      end
    end
    return table_v;
  endfunction

  localparam pass_mask_t PASS_MASK = pass_mask_table();
  localparam port_lane_t PORT_LANE = port_lane_table();
  localparam lane_code_t LANE_CODE = lane_code_table();
  localparam port_term_t PORT_TERM = port_term_table();

  function automatic logic [4:0] lowest(input logic [15:0] mask);
    logic [4:0] index;
    index = 5'h10;
    for (int i = 15; i >= 0; i--) begin
      if (mask[i]) begin
        index = 5'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [4:0] next_code(input logic [15:0] mask, input logic [3:0] code);
    logic [15:0] above;
    above = mask & ~((16'h0002 << code) - 16'h0001);
    return lowest(above);
  endfunction

  function automatic logic [2:0] next_pass(input logic [15:0] mask, input logic [2:0] from);
    logic [2:0] found;
    found = 3'd4;
    for (int p = MAX_PASSES - 1; p >= 0; p--) begin
      if (3'(p) >= from && (|(PASS_MASK[p] & mask))) begin
        found = 3'(p);
      end
    end
    return found;
  endfunction

  state_t            state_q;
  logic              buffer_q;
  logic [3:0]        wait_q;
  logic [15:0]       noise_q;
  logic [15:0]       codes_q;
  logic [15:0]       set_q;
  logic [1:0]        round_q;
  logic [1:0]        tag_q;
  logic              realign_q;
  logic [1:0]        pass_q;
  logic [1:0]        mode_q;

  // filter and correlation stream
  logic              stream_run_q;
  logic [5:0]        stream_symbol_q;
  logic [3:0]        stream_row_q;
  logic [1:0]        stream_offset_q;
  logic [4:0]        stream_t_q;
  logic [4:0]        drain_q;
  logic [9:0]        end_history_q;
  logic              hole;

  // sweep stream
  logic              sweep_run_q;
  logic [2:0]        sweep_x_q;
  logic              sweep_field_q;
  logic [3:0]        sweep_code_q;
  logic [4:0]        sweep_symbol_q;
  logic              sweep_second_q;
  logic [1:0]        sweep_slot_q;

  term_t             issue;
  term_t             line_q [DEPTH];
  update_t           update_q [10];

  logic [5:0]        back_symbol_q;
  logic [3:0]        back_row_q;
  logic [1:0]        back_offset_q;

  logic [4:0]        stream_t_low;
  logic [4:0]        stream_t_high;
  logic              block_last;

  logic [4:0]        result_code;
  logic              result_g;
  logic [8:0]        result_addr;

  logic [3:0]        build_p0;
  logic [3:0]        stream_p0;
  logic [3:0]        stream_p1;
  logic [3:0]        result_p0;
  logic [3:0]        sweep_p0;
  logic [3:0]        sweep_p1;
  logic [8:0]        stream_addr [8];
  logic [8:0]        sweep_addr [8];

  logic              build_phase_q;
  logic              build_wr_q;
  logic [3:0]        build_code_q;
  logic [4:0]        build_tap_q;
  logic [31:0]       build_data_q;

  logic              rx_en_q;
  logic [8:0]        rx_addr_q;

  logic              start;
  logic              build_end;
  logic              start_round;
  logic              recips_ready;
  logic [15:0]       round_set;
  logic [4:0]        round_code;
  logic [4:0]        first_row;
  logic [4:0]        row_next;
  logic [4:0]        set_next;
  logic [4:0]        first_code;
  logic [2:0]        build_pass;
  logic [2:0]        first_pass;
  logic [2:0]        later_pass;
  logic              pass_end;

  // slot sequence
  assign start = (state_q == IDLE) && rx_full[buffer_q] && enable;
  assign build_end = (state_q == BUILD) && (wait_q == 4'd3) && build_done;
  assign first_code = lowest(set_q);
  assign first_row = lowest(codes_q);
  assign row_next = next_code(codes_q, stream_row_q);
  assign set_next = next_code(set_q, sweep_code_q);
  assign build_pass = next_pass(active, 3'd0);
  assign first_pass = next_pass(codes_q, 3'd0);
  assign later_pass = next_pass(codes_q, 3'(pass_q) + 3'd1);
  assign pass_end = (state_q == FILTER || state_q == CORR) && !stream_run_q && drain_q == 5'(DRAIN);
  assign start_round = (state_q == RECIP && recips_ready)
                       || (state_q == DECIDE && decided && (next_set != set_q || !settled || round_q == 2'd0) && round_q != 2'd2);
  assign round_set = (state_q == RECIP) ? codes_q : next_set;

  // both reciprocals of every candidate: of its own correlation and of its truncated one
  assign recips_ready = (recip_ready[15:0] & codes_q) == codes_q && (recip_ready[31:16] & codes_q) == codes_q;
  assign round_code = lowest(round_set);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      buffer_q <= 1'b0;
      wait_q <= '0;
      mode_q <= MODE_IDLE;
      pass_q <= '0;
      set_q <= '0;
      round_q <= '0;
      cfg_take <= 1'b0;
      build_start <= 1'b0;
      slot_start <= 1'b0;
      recip_clear <= 1'b0;
      rx_release <= '0;
      finish <= 1'b0;
      rounds <= '0;
      frame_valid <= 1'b0;
      slot_done <= 1'b0;
      round_end <= 1'b0;
      build_phase_q <= 1'b0;
    end else begin
      cfg_take <= 1'b0;
      build_start <= 1'b0;
      slot_start <= 1'b0;
      recip_clear <= 1'b0;
      rx_release <= '0;
      finish <= 1'b0;
      slot_done <= 1'b0;
      round_end <= 1'b0;
      case (state_q)
        IDLE: begin
          if (start) begin
            cfg_take <= 1'b1;
            wait_q <= '0;
            state_q <= NOISE;
          end
        end
        NOISE: begin
          wait_q <= wait_q + 4'd1;
          if (wait_q == 4'd2) begin
            build_start <= 1'b1;
            slot_start <= 1'b1;
            recip_clear <= 1'b1;
            build_phase_q <= 1'b1;
            wait_q <= '0;
            state_q <= BUILD;
          end
        end
        BUILD: begin
          if (wait_q != 4'd3) begin
            wait_q <= wait_q + 4'd1;
          end else if (build_done) begin
            build_phase_q <= 1'b0;
            if (active == '0) begin
              rx_release[buffer_q] <= 1'b1;
              finish <= 1'b1;
              rounds <= 2'd0;
              state_q <= FINISH;
            end else begin
              mode_q <= MODE_FILTER;
              state_q <= FILTER;
            end
          end
        end
        FILTER: begin
          if (!stream_run_q && drain_q == 5'(DRAIN)) begin
            if (later_pass[2]) begin
              rx_release[buffer_q] <= 1'b1;
              mode_q <= MODE_CORR;
              state_q <= CORR;
            end
          end
        end
        CORR: begin
          if (!stream_run_q && drain_q == 5'(DRAIN) && later_pass[2]) begin
            mode_q <= MODE_IDLE;
            state_q <= RECIP;
          end
        end
        RECIP: begin
          if (recips_ready) begin
            mode_q <= MODE_SWEEP;
            set_q <= codes_q;
            round_q <= '0;
            wait_q <= '0;
            state_q <= SWEEP;
          end
        end
        SWEEP: begin
          if (!sweep_run_q && wait_q == 4'(SETTLE)) begin
            round_end <= 1'b1;
            state_q <= DECIDE;
          end else if (!sweep_run_q && wait_q != 4'(SETTLE)) begin
            wait_q <= wait_q + 4'd1;
          end
        end
        DECIDE: begin
          wait_q <= '0;
          if (decided) begin
            if ((next_set != set_q || !settled || round_q == 2'd0) && round_q != 2'd2) begin
              set_q <= next_set;
              round_q <= round_q + 2'd1;
              state_q <= SWEEP;
            end else begin
              finish <= 1'b1;
              rounds <= round_q + 2'd1;
              mode_q <= MODE_IDLE;
              state_q <= FINISH;
            end
          end
        end
        FINISH: begin
          if (frame_done) begin
            frame_valid <= 1'b1;
            state_q <= FRAME;
          end
        end
        FRAME: begin
          if (frame_ready) begin
            frame_valid <= 1'b0;
            slot_done <= 1'b1;
            buffer_q <= ~buffer_q;
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase

      // passes of the filter and correlation
      if (build_end) begin
        pass_q <= build_pass[1:0];
      end else if (pass_end) begin
        pass_q <= later_pass[2] ? first_pass[1:0] : later_pass[1:0];
      end
    end
  end

  // slot copies
  always_ff @(posedge clk) begin
    if (start) begin
      tag_q <= rx_tag[buffer_q];
      realign_q <= rx_realign[buffer_q];
    end
    if (state_q == NOISE && wait_q == 4'd2) begin
      noise_q <= rx_rd_data[15:0];
    end
    if (build_end) begin
      codes_q <= active;
    end
  end

  // filter and correlation terms
  always_comb begin
    if (mode_q == MODE_FILTER) begin
      stream_t_low = '0;
      stream_t_high = (stream_symbol_q == 6'd21 || stream_symbol_q == 6'd43) ? 5'd15 : 5'd30;
    end else begin
      // offsets 0 to 2 are delta -1 to +1, and offset 3 the truncated delta 0 (taps 0 to 15)
      stream_t_low = (stream_offset_q == 2'd2) ? 5'd16 : 5'd0;
      stream_t_high = (stream_offset_q == 2'd0) ? 5'd14 : ((stream_offset_q == 2'd3) ? 5'd15 : 5'd30);
    end
  end

  assign hole = end_history_q[HOLE-2] | end_history_q[HOLE-1];
  assign block_last = (stream_t_q == stream_t_high);

  always_comb begin
    issue = '0;
    if (stream_run_q && !hole) begin
      issue.valid = 1'b1;
      issue.first = (stream_t_q == stream_t_low);
      issue.last = block_last;
      issue.t = stream_t_q;
      if (mode_q == MODE_FILTER) begin
        issue.tap = stream_t_q;
        issue.block = stream_symbol_q;
      end else begin
        issue.tap = stream_t_q - {stream_offset_q == 2'd2, 4'd0} + {stream_offset_q == 2'd0, 4'd0};
        issue.block = {stream_row_q, stream_offset_q};
      end
    end else if (sweep_run_q) begin
      issue.valid = 1'b1;
      issue.first = (sweep_x_q == 3'd0);
      issue.last = (sweep_x_q == 3'(CYCLES - 1));
      issue.x = sweep_x_q;
      issue.code = sweep_code_q;
      issue.field = sweep_field_q;
      issue.symbol = sweep_symbol_q;
      issue.slot = sweep_slot_q;
      issue.first_sweep = (round_q == 2'd0) && !sweep_second_q;
      issue.sweep1 = sweep_second_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_run_q <= 1'b0;
      stream_symbol_q <= '0;
      stream_row_q <= '0;
      stream_offset_q <= '0;
      stream_t_q <= '0;
      drain_q <= '0;
      end_history_q <= '0;
    end else begin
      end_history_q <= {end_history_q[8:0], line_q[0].valid & line_q[0].last & (mode_q != MODE_SWEEP)};
      if (drain_q != 5'(DRAIN)) begin
        drain_q <= drain_q + 5'd1;
      end

      if (build_end && active != '0) begin
        stream_run_q <= 1'b1;
        stream_symbol_q <= '0;
        stream_t_q <= '0;
      end else if (pass_end) begin
        // next pass, or the first correlation pass
        if (!(state_q == CORR && later_pass[2])) begin
          stream_run_q <= 1'b1;
          stream_symbol_q <= '0;
          stream_row_q <= first_row[3:0];
          stream_offset_q <= '0;
          stream_t_q <= '0;
        end
      end else if (stream_run_q && !hole) begin
        if (!block_last) begin
          stream_t_q <= stream_t_q + 5'd1;
        end else if (mode_q == MODE_FILTER) begin
          stream_t_q <= '0;
          stream_symbol_q <= stream_symbol_q + 6'd1;
          if (stream_symbol_q == 6'd43) begin
            stream_run_q <= 1'b0;
            drain_q <= '0;
          end
        end else begin
          // The full rows of a pass come first. The truncated rows follow them, since their results take the
          // words of the responses' taps 16 to 30, which the full rows read until the pass's last row.
          if (stream_offset_q == 2'd3) begin
            stream_t_q <= '0;
            stream_row_q <= row_next[3:0];
            if (row_next[4]) begin
              stream_run_q <= 1'b0;
              drain_q <= '0;
            end
          end else if (stream_offset_q != 2'd2) begin
            stream_offset_q <= stream_offset_q + 2'd1;
            stream_t_q <= (stream_offset_q == 2'd1) ? 5'd16 : 5'd0;
          end else begin
            stream_t_q <= '0;
            if (row_next[4]) begin
              stream_offset_q <= 2'd3;
              stream_row_q <= first_row[3:0];
            end else begin
              stream_offset_q <= '0;
              stream_row_q <= row_next[3:0];
            end
          end
        end
      end
    end
  end

  // sweep terms, fields alternating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_run_q <= 1'b0;
      sweep_x_q <= '0;
      sweep_field_q <= 1'b0;
      sweep_code_q <= '0;
      sweep_symbol_q <= '0;
      sweep_second_q <= 1'b0;
      sweep_slot_q <= '0;
      round_start <= 1'b0;
    end else begin
      round_start <= 1'b0;
      if (start_round) begin
        // a round without codes has nothing to update
        sweep_run_q <= !round_code[4];
        round_start <= round_code[4];
        sweep_code_q <= round_code[3:0];
        sweep_x_q <= '0;
        sweep_field_q <= 1'b0;
        sweep_symbol_q <= '0;
        sweep_second_q <= 1'b0;
      end else if (sweep_run_q) begin
        if (sweep_x_q != 3'(CYCLES - 1)) begin
          sweep_x_q <= sweep_x_q + 3'd1;
        end else begin
          sweep_x_q <= '0;
          sweep_field_q <= ~sweep_field_q;
          if (sweep_field_q) begin
            if (!set_next[4]) begin
              sweep_code_q <= set_next[3:0];
            end else begin
              sweep_code_q <= first_code[3:0];
              sweep_slot_q <= sweep_slot_q + 2'd1;
              if (sweep_symbol_q != 5'd21) begin
                sweep_symbol_q <= sweep_symbol_q + 5'd1;
              end else begin
                sweep_symbol_q <= '0;
                sweep_second_q <= ~sweep_second_q;
                if (sweep_second_q) begin
                  sweep_run_q <= 1'b0;
                end else begin
                  round_start <= 1'b1;
                end
              end
            end
          end
        end
      end
    end
  end

  // term line
  // lane l reads in the filter and correlation passes l cycles after lane 0, from entry l
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        line_q[i] <= '0;
      end
    end else begin
      line_q[0] <= issue;
      for (int i = 1; i < DEPTH; i++) begin
        line_q[i] <= line_q[i-1];
      end
    end
  end

  assign term_x = line_q[3].x;
  assign term_valid = line_q[3].valid;
  assign term_first = line_q[3].first;
  assign term_last = line_q[3].last;
  assign term_half = line_q[3].t[0];

  // window selection
  assign sel_code = line_q[3].code;
  assign sel_field = line_q[3].field;
  assign sel_slot = line_q[3].slot;
  assign sel_head = (line_q[3].symbol == 5'd0);
  assign sel_tail = (line_q[3].symbol == 5'd21);
  assign sel_first = line_q[3].first_sweep;

  // old estimates are fetched in the second cycle of an update, so that they never meet a new estimate of
  // the same field on the window's write bus
  assign fetch_valid = line_q[3].valid && line_q[3].x == 3'd1 && mode_q == MODE_SWEEP;
  assign fetch_field = line_q[3].field;
  assign fetch_code = line_q[3].code;
  assign fetch_slot = line_q[3].slot + 2'd2;

  // updates in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 10; i++) begin
        update_q[i] <= '0;
      end
    end else begin
      update_q[0].valid <= line_q[0].valid & line_q[0].last & (mode_q == MODE_SWEEP);
      update_q[0].code <= line_q[0].code;
      update_q[0].field <= line_q[0].field;
      update_q[0].symbol <= line_q[0].symbol;
      update_q[0].slot <= line_q[0].slot;
      update_q[0].sweep1 <= line_q[0].sweep1;
      for (int i = 1; i < 10; i++) begin
        update_q[i] <= update_q[i-1];
      end
    end
  end

  // symbol 21 of each field divides by its truncated correlation
  always_ff @(posedge clk) begin
    upd_recip <= recip[{update_q[5].symbol == 5'd21, update_q[5].code}];
  end

  assign est_field = update_q[9].field;
  assign est_code = update_q[9].code;
  assign est_slot = update_q[9].slot;

  // exponents are held by the builder until the next slot starts

  // block of the pending results
  always_ff @(posedge clk) begin
    if (line_q[0].valid && line_q[0].last && mode_q != MODE_SWEEP) begin
      back_symbol_q <= line_q[0].block;
      back_row_q <= line_q[0].block[5:2];
      back_offset_q <= line_q[0].block[1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (mode_q == MODE_FILTER) begin
        res_shift[l] <= qexp[LANE_CODE[pass_q][l][3:0]] + 5'(rs) - 5'd8;
      end else begin
        res_shift[l] <= qexp[back_row_q];
      end
    end
  end

  // result writes
  assign result_code = LANE_CODE[pass_q][res_lane];
  assign result_g = (mode_q == MODE_CORR) && result_code[3:0] == back_row_q && back_offset_q[0];

  always_comb begin
    if (mode_q == MODE_FILTER) begin
      result_addr = {result_code[1:0], 7'd80 + {1'b0, back_symbol_q}};
    end else if (back_offset_q == 2'd3) begin
      result_addr = {result_code[1:0], 3'd1, back_row_q};
    end else begin
      result_addr = {result_code[1:0], 7'd32 + 7'd3 * {3'd0, back_row_q} + {5'd0, back_offset_q}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_valid <= 1'b0;
    end else begin
      g_valid <= res_valid & result_g;
    end
  end

  always_ff @(posedge clk) begin
    g_code <= {back_offset_q[1], result_code[3:0]};
    g_value <= res_word[15:0];
    if (res_valid && result_g && !back_offset_q[1]) begin
      gval[result_code[3:0]] <= res_word[15:0];
    end
  end

  // builder writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_wr_q <= 1'b0;
    end else begin
      build_wr_q <= build_wr_en & build_phase_q;
    end
  end

  always_ff @(posedge clk) begin
    build_code_q <= build_wr_code;
    build_tap_q <= build_wr_tap;
    build_data_q <= build_wr_data;
  end

  // bank port users
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      build_p0[b] = build_wr_q && build_code_q[3:2] == 2'(b);
      result_p0[b] = res_valid && result_code[4] && result_code[3:2] == 2'(b);
    end
  end

  for (genvar bp = 0; bp < 8; bp++) begin : g_port
    logic [4:0] lane;
    logic [4:0] code;
    logic [6:0] term;
    term_t      line;
    logic       read;

    assign lane = PORT_LANE[pass_q][bp];
    assign code = LANE_CODE[pass_q][lane[3:0]];

    always_comb begin
      line = '0;
      for (int l = 0; l < DEPTH; l++) begin
        if (lane[3:0] == 4'(l)) begin
          line = line_q[l];
        end
      end
    end

    assign read = (mode_q == MODE_FILTER || mode_q == MODE_CORR) && lane[4] && codes_q[code[3:0]] && line.valid;
    assign stream_addr[bp] = {code[1:0], 2'b00, line.tap};

    assign term = PORT_TERM[line_q[0].x][bp];

    always_comb begin
      if (term[5:2] == line_q[0].code && term[1:0] == 2'd1) begin
        sweep_addr[bp] = {line_q[0].code[1:0], 7'd80 + 7'(line_q[0].field ? 5'd22 : 5'd0) + {2'd0, line_q[0].symbol}};
      end else if (term[1:0] == 2'd1 && line_q[0].symbol == 5'd21) begin
        sweep_addr[bp] = {term[3:2], 3'd1, line_q[0].code};
      end else begin
        sweep_addr[bp] = {term[3:2], 7'd32 + 7'd3 * {3'd0, line_q[0].code} + {5'd0, term[1:0]}};
      end
    end

    if (bp % 2 == 0) begin : g_p0
      assign stream_p0[bp/2] = read;
      assign sweep_p0[bp/2] = (mode_q == MODE_SWEEP) && line_q[0].valid && term[6];
    end else begin : g_p1
      assign stream_p1[bp/2] = read;
      assign sweep_p1[bp/2] = (mode_q == MODE_SWEEP) && line_q[0].valid && term[6];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_p0_en <= '0;
      bank_p0_we <= '0;
      bank_p1_en <= '0;
    end else begin
      bank_p0_en <= build_p0 | stream_p0 | result_p0 | sweep_p0;
      bank_p0_we <= build_p0 | result_p0;
      bank_p1_en <= stream_p1 | sweep_p1;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (build_p0[b]) begin
        bank_p0_addr[b] <= {build_code_q[1:0], 2'b00, build_tap_q};
        bank_p0_wdata[b] <= build_data_q;
      end else if (result_p0[b]) begin
        bank_p0_addr[b] <= result_addr;
        bank_p0_wdata[b] <= res_word;
      end else if (stream_p0[b]) begin
        bank_p0_addr[b] <= stream_addr[2*b];
      end else if (sweep_p0[b]) begin
        bank_p0_addr[b] <= sweep_addr[2*b];
      end
      if (stream_p1[b]) begin
        bank_p1_addr[b] <= stream_addr[2*b+1];
      end else if (sweep_p1[b]) begin
        bank_p1_addr[b] <= sweep_addr[2*b+1];
      end
    end
  end

  // estimate memories
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_p0_en <= '0;
      est_p0_we <= '0;
      est_p1_en <= '0;
    end else begin
      est_p0_en[0] <= build_wr_q || (est_valid && !update_q[9].field);
      est_p0_we[0] <= build_wr_q || (est_valid && !update_q[9].field);
      est_p0_en[1] <= est_valid && update_q[9].field;
      est_p0_we[1] <= est_valid && update_q[9].field;
      est_p1_en[0] <= (mode_q == MODE_CORR && line_q[0].valid)
                      || (mode_q == MODE_SWEEP && line_q[0].valid && line_q[0].x == 3'd1 && !line_q[0].field);
      est_p1_en[1] <= mode_q == MODE_SWEEP && line_q[0].valid && line_q[0].x == 3'd1 && line_q[0].field;
    end
  end

  always_ff @(posedge clk) begin
    if (build_wr_q) begin
      est_p0_addr[0] <= {build_code_q, build_tap_q};
      est_p0_wdata[0] <= build_data_q;
    end else begin
      est_p0_addr[0] <= {update_q[9].code, update_q[9].symbol};
      est_p0_wdata[0] <= est_word;
    end
    est_p0_addr[1] <= {update_q[9].code, update_q[9].symbol};
    est_p0_wdata[1] <= est_word;
    if (mode_q == MODE_CORR) begin
      est_p1_addr[0] <= {line_q[0].block[5:2], line_q[0].t};
    end else begin
      est_p1_addr[0] <= {line_q[0].code, (line_q[0].symbol < 5'd20) ? line_q[0].symbol + 5'd2 : line_q[0].symbol - 5'd20};
    end
    est_p1_addr[1] <= {line_q[0].code, (line_q[0].symbol < 5'd20) ? line_q[0].symbol + 5'd2 : line_q[0].symbol - 5'd20};
  end

  // receive buffer reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_en_q <= 1'b0;
    end else begin
      rx_en_q <= start || (mode_q == MODE_FILTER && line_q[0].valid && !line_q[0].t[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      rx_addr_q <= 9'(bcd_pkg::NOISE_ADDR);
    end else begin
      rx_addr_q <= {line_q[0].block, 3'b000} + {5'd0, line_q[0].t[4:1]};
    end
  end

  assign rx_rd_en = build_phase_q ? build_rd_en : rx_en_q;
  assign rx_rd_addr = build_phase_q ? build_rd_addr : rx_addr_q;
  assign rx_rd_sel = buffer_q;

  // second sweep estimates to the decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= est_valid && update_q[9].sweep1 && update_q[9].symbol != 5'd21;
    end
  end

  always_ff @(posedge clk) begin
    upd_code <= update_q[9].code;
    upd_d <= est_word;
  end

  assign noise = noise_q;
  assign cur_set = set_q;
  assign codes = codes_q;
  assign mode = mode_q;
  assign pass = pass_q;
  assign tag = tag_q;
  assign realign = realign_q;
  assign busy = (state_q != IDLE);

  // a fetch and a new estimate of one field share the window's write bus
  a_window_bus: assert property (@(posedge clk) disable iff (!rst_n)
    !(fetch_valid && est_valid && fetch_field == update_q[9].field));

  // no bank port serves two users in a cycle
  for (genvar b = 0; b < 4; b++) begin : g_check
    a_bank_ports: assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0({build_p0[b], stream_p0[b], result_p0[b], sweep_p0[b]}) && $onehot0({stream_p1[b], sweep_p1[b]}));
  end

endmodule
