module bcd_builder (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  bcd_pkg::cfg_t     cfg,
  input  logic [15:0]       noise,
  output logic              rx_rd_en,
  output logic [8:0]        rx_rd_addr,
  input  logic [31:0]       rx_rd_data,
  output logic              wr_en,
  output logic [3:0]        wr_code,
  output logic [4:0]        wr_tap,
  output logic [31:0]       wr_data,
  output logic              done,
  output logic [15:0]       active,
  output logic [7:0]        keep,
  output logic [2:0]        rs,
  output logic [15:0][4:0]  qexp
);

  localparam int SUM_WIDTH = 21;
  localparam int LINE = 14;

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    SETTLE,
    BUILD,
    DRAIN
  } state_t;

  typedef logic [SUM_WIDTH-1:0] part_t;

  // one part of j^p times a tap, in one's complement where negated. The imaginary part of j^p x
  // is the real part of j^(p-1) x, so one datapath serves both parts in turn.
  function automatic part_t rotate(input logic [1:0] phase, input logic imaginary, input logic [31:0] sample);
    logic [1:0]  turn;
    logic [15:0] source;
    turn = phase - {1'b0, imaginary};
    source = turn[0] ? sample[31:16] : sample[15:0];
    return part_t'($signed(source ^ {16{turn[0] ^ turn[1]}}));
  endfunction

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  function automatic logic [5:0] bit_length(input logic [36:0] value);
    logic [5:0] length;
    length = '0;
    for (int i = 0; i < 37; i++) begin
      if (value[i]) begin
        length = 6'(i + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [3:0] lowest(input logic [15:0] mask);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (mask[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  state_t                 state_q;
  state_t                 state_d;
  logic [6:0]             count_q;
  logic [6:0]             count_d;
  logic [3:0]             code_q;
  logic [3:0]             code_d;
  logic [15:0]            todo_q;
  logic [15:0]            todo_d;
  logic [15:0]            active_d;
  logic                   frame_end;
  logic                   half_q;
  logic                   reading;
  logic [6:0]             index;

  logic                   scan_read_q;
  logic [1:0]             read_d1_q;
  logic [1:0]             read_d2_q;
  logic                   line_scan_q;
  logic [LINE-1:0][31:0]  line_q;

  logic [31:0]            chips_a_q;
  logic [19:0]            chips_b_q;
  logic [9:0]             chips_c_q;
  logic [4:0]             negate_real;
  logic [4:0]             negate_imag;
  logic [4:0]             negate_real_q;
  logic [4:0]             negate_imag_q;
  logic [4:0]             negate_count;
  part_t                  round_row;

  logic [5:0][SUM_WIDTH-1:0] a_rows;
  logic [8:0][SUM_WIDTH-1:0] b_rows;
  logic [6:0][SUM_WIDTH-1:0] c_rows;
  part_t                  a_sum;
  part_t                  a_carry;
  part_t                  b_sum;
  part_t                  b_carry;
  part_t                  c_sum;
  part_t                  c_carry;
  part_t                  a_sum_q;
  part_t                  a_carry_q;
  part_t                  a_sum_d_q;
  part_t                  a_carry_d_q;
  part_t                  b_sum_q;
  part_t                  b_carry_q;
  part_t                  b_sum_d_q;
  part_t                  b_carry_d_q;
  part_t                  c_sum_q;
  part_t                  c_carry_q;
  part_t                  full_q;
  part_t                  shifted;
  logic [15:0]            real_q;

  logic [3:0][9:0]        control_q;

  logic [31:0]            square_word;
  logic [15:0]            square_in;
  logic [31:0]            square_sum;
  logic [31:0]            square_carry;
  logic [31:0]            square_sum_q;
  logic [31:0]            square_carry_q;
  logic                   square_valid;
  logic                   square_first;
  logic                   square_last;
  logic [4:0]             square_flags_q;
  logic [3:0]             square_code_q;
  logic [36:0]            total_base;
  logic [36:0]            total_sum;
  logic [36:0]            total_carry;
  logic [36:0]            total_q;
  logic                   total_last_q;
  logic                   total_scan_q;
  logic [3:0]             total_code_q;
  logic [6:0]             tap_count_q;

  logic [15:0]            tap_or_q;
  logic [15:0]            shift_or_q;
  logic [15:0]            kept_or_q;
  logic [2:0]             shift_index_q;
  logic [5:0]             kept_length;

  logic [4:0]             product_count_q;
  logic [16:0]            product_high_q;
  logic [15:0]            product_low_q;
  logic [16:0]            product_add;

  logic [5:0]             code_length;
  logic [4:0]             code_exponent;

  logic                   done_q;
  logic [15:0]            active_q;
  logic [7:0]             keep_q;
  logic [2:0]             rs_q;
  logic [15:0][4:0]       qexp_q;

  // sequencer, one step a window of two cycles (real part, then imaginary part)
  always_comb begin
    state_d = state_q;
    count_d = count_q + 7'd1;
    code_d = code_q;
    todo_d = todo_q;
    frame_end = 1'b0;
    for (int k = 0; k < 16; k++) begin
      active_d[k] = cfg.code_map[k][4] & keep_q[cfg.code_map[k][2:0]];
    end

    case (state_q)
      SCAN: begin
        if (count_q == 7'd127) begin
          state_d = SETTLE;
          count_d = '0;
        end
      end
      SETTLE: begin
        if (count_q == 7'd15) begin
          frame_end = 1'b1;
          todo_d = active_d;
        end
      end
      BUILD: begin
        if (count_q == 7'd30) begin
          frame_end = 1'b1;
        end
      end
      DRAIN: begin
        if (count_q == 7'd7) begin
          state_d = IDLE;
        end
      end
      default: begin
        count_d = count_q;
      end
    endcase

    // the next frame takes the lowest code still to build
    if (frame_end) begin
      count_d = '0;
      if (todo_d == '0) begin
        state_d = DRAIN;
      end else begin
        state_d = BUILD;
        code_d = lowest(todo_d);
        todo_d[code_d] = 1'b0;
      end
    end
  end

  assign reading = (state_q == SCAN) || (state_q == BUILD && count_q < 7'd16);
  assign index = (state_q == SCAN) ? count_q : {cfg.code_map[code_q][2:0], count_q[3:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      count_q <= '0;
      code_q <= '0;
      todo_q <= '0;
      half_q <= 1'b0;
      rx_rd_en <= 1'b0;
      scan_read_q <= 1'b0;
      rx_rd_addr <= '0;
    end else if (start) begin
      state_q <= SCAN;
      count_q <= '0;
      half_q <= 1'b0;
      rx_rd_en <= 1'b0;
      scan_read_q <= 1'b0;
    end else begin
      half_q <= ~half_q;
      if (half_q) begin
        state_q <= state_d;
        count_q <= count_d;
        code_q <= code_d;
        todo_q <= todo_d;
      end
      rx_rd_en <= ~half_q && reading;
      scan_read_q <= ~half_q && (state_q == SCAN);
      rx_rd_addr <= 9'(bcd_pkg::TAP_BASE) + 9'(index);
    end
  end

  // read data arrive in the second cycle of the next window and enter the line at its end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1_q <= '0;
      read_d2_q <= '0;
      line_scan_q <= 1'b0;
    end else if (start) begin
      read_d1_q <= '0;
      read_d2_q <= '0;
      line_scan_q <= 1'b0;
    end else begin
      read_d1_q <= {rx_rd_en, scan_read_q};
      read_d2_q <= read_d1_q;
      if (half_q) begin
        line_scan_q <= read_d2_q[0];
      end
    end
  end

  // taps outside a request enter as zero, so each frame ends with 15 zero samples
  always_ff @(posedge clk) begin
    if (half_q) begin
      line_q[0] <= read_d2_q[1] ? rx_rd_data : '0;
      for (int p = 1; p < LINE; p++) begin
        line_q[p] <= line_q[p-1];
      end
    end
  end

  // chips of the frame, one window later per module
  always_ff @(posedge clk) begin
    if (half_q) begin
      if (state_d == BUILD && count_d == 7'd0) begin
        chips_a_q <= cfg.code_chips[code_d];
      end
      chips_b_q <= chips_a_q[19:0];
      chips_c_q <= chips_b_q[9:0];
      negate_real_q <= negate_real;
      negate_imag_q <= negate_imag;
    end
  end

  // negated terms need +1 each, added as a count in module b
  always_comb begin
    negate_real = '0;
    negate_imag = '0;
    for (int m = 0; m < 16; m++) begin
      negate_real = negate_real + 5'(chips_a_q[2*m] ^ chips_a_q[2*m+1]);
      negate_imag = negate_imag + 5'(chips_a_q[2*m+1]);
    end
  end

  assign round_row = (rs_q == 3'd0) ? '0 : part_t'(1) << (rs_q - 3'd1);

  // module a: taps 10 to 15, two windows ahead of the output
  for (genvar m = 10; m < 16; m++) begin : g_module_a
    assign a_rows[m-10] = rotate(chips_a_q[2*m+1:2*m], half_q, line_q[m-2]);
  end

  // module b: taps 5 to 9, one window ahead, with module a and the constants
  for (genvar m = 5; m < 10; m++) begin : g_module_b
    assign b_rows[m-5] = rotate(chips_b_q[2*m+1:2*m], half_q, line_q[m-1]);
  end

  assign b_rows[5] = a_sum_d_q;
  assign b_rows[6] = a_carry_d_q;
  assign negate_count = half_q ? negate_imag_q : negate_real_q;
  assign b_rows[7] = part_t'(negate_count);
  assign b_rows[8] = round_row;

  // module c: taps 0 to 4 with module b
  for (genvar m = 0; m < 5; m++) begin : g_module_c
    assign c_rows[m] = rotate(chips_c_q[2*m+1:2*m], half_q, line_q[m]);
  end

  assign c_rows[5] = b_sum_d_q;
  assign c_rows[6] = b_carry_d_q;

  bcd_csa_tree #(.ROWS(6), .WIDTH(SUM_WIDTH)) u_module_a (.rows(a_rows), .sum(a_sum), .carry(a_carry));
  bcd_csa_tree #(.ROWS(9), .WIDTH(SUM_WIDTH)) u_module_b (.rows(b_rows), .sum(b_sum), .carry(b_carry));
  bcd_csa_tree #(.ROWS(7), .WIDTH(SUM_WIDTH)) u_module_c (.rows(c_rows), .sum(c_sum), .carry(c_carry));

  // each part waits one cycle between modules, so a module keeps the parity of its part
  always_ff @(posedge clk) begin
    a_sum_q <= a_sum;
    a_carry_q <= a_carry;
    a_sum_d_q <= a_sum_q;
    a_carry_d_q <= a_carry_q;
    b_sum_q <= b_sum;
    b_carry_q <= b_carry;
    b_sum_d_q <= b_sum_q;
    b_carry_d_q <= b_carry_q;
    c_sum_q <= c_sum;
    c_carry_q <= c_carry;
    full_q <= c_sum_q + c_carry_q;
  end

  // rounding was added in module b. The scale keeps every tap of a kept shift under 2^(11 + RS),
  // so a sum of 16 terms shifted by RS fits 16 bits and needs no clamp.
  assign shifted = part_t'($signed(full_q) >>> rs_q);

  always_ff @(posedge clk) begin
    if (half_q) begin
      wr_data <= {shifted[15:0], real_q};
    end else begin
      real_q <= shifted[15:0];
    end
  end

  // frame position and code, four windows from request to written word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_q <= '0;
    end else if (start) begin
      control_q <= '0;
    end else if (half_q) begin
      control_q[0] <= {state_q == BUILD, code_q, count_q[4:0]};
      for (int d = 1; d < 4; d++) begin
        control_q[d] <= control_q[d-1];
      end
    end
  end

  assign wr_en = control_q[3][9] & ~half_q;
  assign wr_code = control_q[3][8:5];
  assign wr_tap = control_q[3][4:0];

  // squares of the taps in the scan and of the response words in the build
  assign square_word = control_q[3][9] ? wr_data : line_q[0];
  assign square_in = half_q ? square_word[31:16] : square_word[15:0];
  assign square_valid = control_q[3][9] | line_scan_q;
  assign square_first = ~half_q && (control_q[3][9] ? (wr_tap == 5'd0) : (tap_count_q[3:0] == 4'd0));
  assign square_last = half_q && (control_q[3][9] ? (wr_tap == 5'd30) : (tap_count_q[3:0] == 4'd15));

  bcd_square #(.WIDTH(16), .SIGNED(1'b1)) u_square (
    .value (square_in),
    .sum   (square_sum),
    .carry (square_carry)
  );

  always_ff @(posedge clk) begin
    square_sum_q <= square_sum;
    square_carry_q <= square_carry;
    square_code_q <= wr_code;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_flags_q <= '0;
      total_last_q <= 1'b0;
      total_scan_q <= 1'b0;
      tap_count_q <= '0;
    end else if (start) begin
      square_flags_q <= '0;
      total_last_q <= 1'b0;
      total_scan_q <= 1'b0;
      tap_count_q <= '0;
    end else begin
      square_flags_q <= {square_valid, square_first, square_last, ~control_q[3][9], half_q};
      total_last_q <= square_flags_q[4] & square_flags_q[2];
      total_scan_q <= square_flags_q[1];
      if (line_scan_q && half_q) begin
        tap_count_q <= tap_count_q + 7'd1;
      end
    end
  end

  // tap energy of a shift, or the sum of squares of a code
  assign total_base = square_flags_q[3] ? '0 : total_q;

  bcd_csa_tree #(.ROWS(3), .WIDTH(37)) u_total (
    .rows  ({total_base, 37'(square_carry_q), 37'(square_sum_q)}),
    .sum   (total_sum),
    .carry (total_carry)
  );

  always_ff @(posedge clk) begin
    if (square_flags_q[4]) begin
      total_q <= total_sum + total_carry;
    end
    total_code_q <= square_code_q;
  end

  // largest tap part of each shift, kept as an or of magnitudes
  always_ff @(posedge clk) begin
    if (!half_q) begin
      tap_or_q <= magnitude(line_q[0][15:0]) | magnitude(line_q[0][31:16]);
    end
    if (square_flags_q[4] && square_flags_q[1] && !square_flags_q[0]) begin
      shift_or_q <= square_flags_q[3] ? tap_or_q : shift_or_q | tap_or_q;
    end
  end

  // shift threshold: SHIFT_THR * N, one bit of N a cycle
  assign product_add = product_high_q + (product_low_q[0] ? {1'b0, cfg.shift_thr} : 17'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_count_q <= '0;
    end else if (start) begin
      product_count_q <= 5'd16;
    end else if (product_count_q != 5'd0) begin
      product_count_q <= product_count_q - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      product_high_q <= '0;
      product_low_q <= noise;
    end else if (product_count_q != 5'd0) begin
      product_high_q <= {1'b0, product_add[16:1]};
      product_low_q <= {product_add[0], product_low_q[15:1]};
    end
  end

  // keep decision and scale
  assign kept_length = bit_length(37'(kept_or_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keep_q <= '0;
      shift_index_q <= '0;
      kept_or_q <= '0;
      active_q <= '0;
      rs_q <= '0;
    end else if (start) begin
      keep_q <= '0;
      shift_index_q <= '0;
      kept_or_q <= '0;
      active_q <= '0;
      rs_q <= '0;
    end else begin
      if (total_last_q && total_scan_q) begin
        shift_index_q <= shift_index_q + 3'd1;
        if (40'(total_q) > {product_high_q[15:0], product_low_q, 8'd0}) begin
          keep_q[shift_index_q] <= 1'b1;
          kept_or_q <= kept_or_q | shift_or_q;
        end
      end
      if (state_q == SETTLE && count_q == 7'd15 && half_q) begin
        active_q <= active_d;
        rs_q <= (kept_length > 6'd11) ? 3'(kept_length - 6'd11) : 3'd0;
      end
    end
  end

  // row exponent of each code
  assign code_length = bit_length(total_q);
  assign code_exponent = (code_length > 6'd19) ? 5'(code_length - 6'd11) : 5'd8;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (start) begin
        qexp_q[k] <= 5'd8;
      end else if (total_last_q && !total_scan_q && total_code_q == 4'(k)) begin
        qexp_q[k] <= code_exponent;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else if (start) begin
      done_q <= 1'b0;
    end else if (half_q && state_q == DRAIN && state_d == IDLE) begin
      done_q <= 1'b1;
    end
  end

  assign done = done_q;
  assign active = active_q;
  assign keep = keep_q;
  assign rs = rs_q;
  assign qexp = qexp_q;

endmodule
