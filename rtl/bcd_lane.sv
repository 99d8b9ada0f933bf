module bcd_lane #(
  parameter int LANE = 0,
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            mode,
  input  logic [1:0]            pass,
  input  logic [15:0]           codes,
  input  logic [15:0]           set,
  // operand x from the bank read ports, 2 * bank + port
  input  logic [7:0][31:0]      port_data,
  // sweep operands and term control, all lanes together
  input  logic [2:0]            term_x,
  input  logic                  term_valid,
  input  logic                  term_first,
  input  logic                  term_last,
  input  logic [31:0]           sweep_y,
  // filter and correlation operands, passed lane to lane
  input  logic [31:0]           chain_y_in,
  input  logic                  chain_valid_in,
  input  logic                  chain_first_in,
  input  logic                  chain_last_in,
  output logic [31:0]           chain_y_out,
  output logic                  chain_valid_out,
  output logic                  chain_first_out,
  output logic                  chain_last_out,
  // partial sums, zero except in the cycle they are complete
  output logic                  part_next,
  output logic                  part_valid,
  output logic [39:0]           part_sum_i,
  output logic [39:0]           part_carry_i,
  output logic [39:0]           part_sum_q,
  output logic [39:0]           part_carry_q
);

  import bcd_sched_pkg::*;

  localparam int CYCLES = update_cycles(LANES);

  // offset of the four product rows of one part, removed in the accumulator
  localparam logic [39:0] PRODUCT_OFFSET = 40'(64'd2 * (64'd65536 * 64'd21845));
  localparam logic [39:0] ACC_CONSTANT = 40'(-PRODUCT_OFFSET);

  function automatic int pass_port(input int pass_index);
    int code;
    code = lane_code(LANES, LANE, pass_index);
    return (code < 0) ? -1 : code_port(code);
  endfunction

  function automatic int sweep_port(input int x);
    int g;
    g = (x < CYCLES) ? lane_term(LANES, LANE, x) : -1;
    return (g < 0) ? -1 : g % 8;
  endfunction

  function automatic logic [15:0] pass_codes(input int pass_index);
    int code;
    code = lane_code(LANES, LANE, pass_index);
    return (code < 0) ? 16'h0000 : (16'h0001 << code);
  endfunction

  function automatic logic [15:0] sweep_codes();
    logic [15:0] mask;
    int g;
    mask = '0;
    for (int x = 0; x < CYCLES; x++) begin
      g = lane_term(LANES, LANE, x);
      if (g >= 0) begin
        mask[term_code(g)] = 1'b1;
      end
    end
    return mask;
  endfunction

  localparam int PASS_PORT [4] = '{pass_port(0), pass_port(1), pass_port(2), -1};
  localparam int SWEEP_PORT [8] = '{sweep_port(0), sweep_port(1), sweep_port(2), sweep_port(3),
                                    sweep_port(4), sweep_port(5), sweep_port(6), sweep_port(7)};
  localparam logic [15:0] PASS_CODES [4] = '{pass_codes(0), pass_codes(1), pass_codes(2), 16'h0000};
  localparam logic [15:0] SWEEP_CODES = sweep_codes();

  logic              sweep;
  logic              active;
  logic              load;
  logic              front_en;
  logic              front_clk;
  logic              acc_clk;
  logic [31:0]       x_next;

  logic [31:0]       y_q;
  logic              chain_valid_q;
  logic              chain_first_q;
  logic              chain_last_q;
  logic [31:0]       x_q;
  logic              valid0;

  logic [8:0][31:0]  ii_rows;
  logic [8:0][31:0]  qq_rows;
  logic [8:0][31:0]  iq_rows;
  logic [8:0][31:0]  qi_rows;
  logic [1:0][31:0]  ii_next;
  logic [1:0][31:0]  qq_next;
  logic [1:0][31:0]  iq_next;
  logic [1:0][31:0]  qi_next;
  logic [1:0][31:0]  ii_q;
  logic [1:0][31:0]  qq_q;
  logic [1:0][31:0]  iq_q;
  logic [1:0][31:0]  qi_q;
  logic              valid1_q;
  logic              first1_q;
  logic              last1_q;

  logic [6:0][39:0]  real_rows;
  logic [6:0][39:0]  imag_rows;
  logic [39:0]       real_sum;
  logic [39:0]       real_carry;
  logic [39:0]       imag_sum;
  logic [39:0]       imag_carry;
  logic [39:0]       real_sum_q;
  logic [39:0]       real_carry_q;
  logic [39:0]       imag_sum_q;
  logic [39:0]       imag_carry_q;
  logic              out_q;

  logic              negate_ii;
  logic              negate_qq;
  logic              negate_iq;
  logic              negate_qi;

  assign sweep = (mode == MODE_SWEEP);

  // lane activity
  always_comb begin
    if (sweep) begin
      active = |(set & SWEEP_CODES);
    end else begin
      active = |(codes & PASS_CODES[pass]);
    end
  end

  // read crossbar
  always_comb begin
    x_next = '0;
    for (int bank_port = 0; bank_port < 8; bank_port++) begin
      if (sweep ? (SWEEP_PORT[term_x] == bank_port) : (PASS_PORT[pass] == bank_port)) begin
        x_next = x_next | port_data[bank_port];
      end
    end
  end

  // operand y and term flags run free so that the chain passes idle lanes
  always_ff @(posedge clk) begin
    if (mode != MODE_IDLE) begin
      y_q <= sweep ? sweep_y : chain_y_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_valid_q <= 1'b0;
      chain_first_q <= 1'b0;
      chain_last_q <= 1'b0;
    end else if (sweep) begin
      chain_valid_q <= term_valid;
      chain_first_q <= term_first;
      chain_last_q <= term_last;
    end else begin
      chain_valid_q <= chain_valid_in;
      chain_first_q <= chain_first_in;
      chain_last_q <= chain_last_in;
    end
  end

  assign chain_y_out = y_q;
  assign chain_valid_out = chain_valid_q;
  assign chain_first_out = chain_first_q;
  assign chain_last_out = chain_last_q;

  assign load = (sweep ? term_valid : chain_valid_in) & active;
  assign valid0 = chain_valid_q & active;

  // operand x and products
  assign front_en = load | valid0;

  bcd_clkgate u_gate_front (
    .clk     (clk),
    .en      (front_en),
    .scan_en (scan_en),
    .gclk    (front_clk)
  );

  always_ff @(posedge front_clk) begin
    x_q <= x_next;
  end

  // product signs for conj(x) * y, conj(y) * x and -(x * y)
  always_comb begin
    case (mode)
      MODE_CORR: {negate_ii, negate_qq, negate_iq, negate_qi} = 4'b0010;
      MODE_SWEEP: {negate_ii, negate_qq, negate_iq, negate_qi} = 4'b1011;
      default: {negate_ii, negate_qq, negate_iq, negate_qi} = 4'b0001;
    endcase
  end

  bcd_booth_rows #(.XW(16), .YW(16), .OW(32)) u_rows_ii (
    .x      (x_q[15:0]),
    .y      (y_q[15:0]),
    .negate (negate_ii),
    .rows   (ii_rows)
  );

  bcd_booth_rows #(.XW(16), .YW(16), .OW(32)) u_rows_qq (
    .x      (x_q[31:16]),
    .y      (y_q[31:16]),
    .negate (negate_qq),
    .rows   (qq_rows)
  );

  bcd_booth_rows #(.XW(16), .YW(16), .OW(32)) u_rows_iq (
    .x      (x_q[15:0]),
    .y      (y_q[31:16]),
    .negate (negate_iq),
    .rows   (iq_rows)
  );

  bcd_booth_rows #(.XW(16), .YW(16), .OW(32)) u_rows_qi (
    .x      (x_q[31:16]),
    .y      (y_q[15:0]),
    .negate (negate_qi),
    .rows   (qi_rows)
  );

  bcd_csa_tree #(.ROWS(9), .WIDTH(32)) u_tree_ii (
    .rows  (ii_rows),
    .sum   (ii_next[0]),
    .carry (ii_next[1])
  );

  bcd_csa_tree #(.ROWS(9), .WIDTH(32)) u_tree_qq (
    .rows  (qq_rows),
    .sum   (qq_next[0]),
    .carry (qq_next[1])
  );

  bcd_csa_tree #(.ROWS(9), .WIDTH(32)) u_tree_iq (
    .rows  (iq_rows),
    .sum   (iq_next[0]),
    .carry (iq_next[1])
  );

  bcd_csa_tree #(.ROWS(9), .WIDTH(32)) u_tree_qi (
    .rows  (qi_rows),
    .sum   (qi_next[0]),
    .carry (qi_next[1])
  );

  always_ff @(posedge front_clk) begin
    ii_q <= ii_next;
    qq_q <= qq_next;
    iq_q <= iq_next;
    qi_q <= qi_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1_q <= 1'b0;
      first1_q <= 1'b0;
      last1_q <= 1'b0;
      out_q <= 1'b0;
    end else begin
      valid1_q <= valid0;
      first1_q <= chain_first_q;
      last1_q <= chain_last_q;
      out_q <= valid1_q & last1_q;
    end
  end

  // carry-save accumulation
  assign real_rows[0] = 40'(ii_q[0]);
  assign real_rows[1] = 40'(ii_q[1]);
  assign real_rows[2] = 40'(qq_q[0]);
  assign real_rows[3] = 40'(qq_q[1]);
  assign real_rows[4] = first1_q ? '0 : real_sum_q;
  assign real_rows[5] = first1_q ? '0 : real_carry_q;
  assign real_rows[6] = ACC_CONSTANT;

  assign imag_rows[0] = 40'(iq_q[0]);
  assign imag_rows[1] = 40'(iq_q[1]);
  assign imag_rows[2] = 40'(qi_q[0]);
  assign imag_rows[3] = 40'(qi_q[1]);
  assign imag_rows[4] = first1_q ? '0 : imag_sum_q;
  assign imag_rows[5] = first1_q ? '0 : imag_carry_q;
  assign imag_rows[6] = ACC_CONSTANT;

  bcd_csa_tree #(.ROWS(7), .WIDTH(40)) u_tree_real (
    .rows  (real_rows),
    .sum   (real_sum),
    .carry (real_carry)
  );

  bcd_csa_tree #(.ROWS(7), .WIDTH(40)) u_tree_imag (
    .rows  (imag_rows),
    .sum   (imag_sum),
    .carry (imag_carry)
  );

  bcd_clkgate u_gate_acc (
    .clk     (clk),
    .en      (valid1_q),
    .scan_en (scan_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    real_sum_q <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q <= imag_sum;
    imag_carry_q <= imag_carry;
  end

  assign part_next = valid1_q & last1_q;
  assign part_valid = out_q;
  assign part_sum_i = real_sum_q & {40{out_q}};
  assign part_carry_i = real_carry_q & {40{out_q}};
  assign part_sum_q = imag_sum_q & {40{out_q}};
  assign part_carry_q = imag_carry_q & {40{out_q}};

endmodule
