module bcd_reduce #(
  parameter int LANES = 8,
  parameter int PAIRS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    sweep,
  // lane partials
  input  logic [LANES-1:0]        part_valid,
  input  logic [LANES-1:0][39:0]  part_sum_i,
  input  logic [LANES-1:0][39:0]  part_carry_i,
  input  logic [LANES-1:0][39:0]  part_sum_q,
  input  logic [LANES-1:0][39:0]  part_carry_q,
  // filter and correlation results, one lane at a time
  input  logic [LANES-1:0][4:0]   res_shift,
  output logic                    res_valid,
  output logic [3:0]              res_lane,
  output logic [31:0]             res_word,
  // estimates, with the reciprocal one cycle after the partials
  input  logic [15:0]             recip,
  output logic                    est_valid,
  output logic [PAIRS-1:0][31:0]  est_word
);

  // offset of the reciprocal product rows, and the rounding half of the shift by 25
  localparam logic [45:0] RECIP_OFFSET = 46'(64'd268435456 * 64'd87381);
  localparam logic [45:0] RECIP_CONSTANT = 46'(64'd16777216) - RECIP_OFFSET;

  function automatic logic [15:0] sat16(input logic [40:0] value);
    if (!value[40] && (|value[39:15])) begin
      return 16'h7fff;
    end else if (value[40] && !(&value[39:15])) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [27:0] sat28(input logic [39:0] value);
    if (!value[39] && (|value[38:27])) begin
      return 28'h7ffffff;
    end else if (value[39] && !(&value[38:27])) begin
      return 28'h8000000;
    end
    return value[27:0];
  endfunction

  logic [2*LANES-1:0][39:0] real_rows;
  logic [2*LANES-1:0][39:0] imag_rows;
  logic [1:0][39:0]         real_part;
  logic [1:0][39:0]         imag_part;
  logic [3:0]               lane_index;
  logic [4:0]               lane_shift;

  logic                     a_valid;
  logic [3:0]               a_lane;
  logic [4:0]               a_shift;
  logic [1:0][39:0]         a_real;
  logic [1:0][39:0]         a_imag;

  logic [39:0]              b_real_next;
  logic [39:0]              b_imag_next;
  logic                     b_valid;
  logic [3:0]               b_lane;
  logic [4:0]               b_shift;
  logic [15:0]              b_recip;
  logic [39:0]              b_real;
  logic [39:0]              b_imag;

  logic [9:0][45:0]         c_real_booth;
  logic [9:0][45:0]         c_imag_booth;
  logic [10:0][45:0]        c_real_rows;
  logic [10:0][45:0]        c_imag_rows;
  logic [45:0]              c_real_sum_next;
  logic [45:0]              c_real_carry_next;
  logic [45:0]              c_imag_sum_next;
  logic [45:0]              c_imag_carry_next;
  logic                     c_valid;
  logic [3:0]               c_lane;
  logic [45:0]              c_real_sum;
  logic [45:0]              c_real_carry;
  logic [45:0]              c_imag_sum;
  logic [45:0]              c_imag_carry;
  logic [39:0]              real_shifted;
  logic [39:0]              imag_shifted;
  logic [1:0][15:0]         c_low;
  logic [1:0]               c_round;
  logic [1:0]               c_high;
  logic [1:0]               c_sign;
  logic [1:0]               c_low_limit;

  logic [45:0]              d_real_total;
  logic [45:0]              d_imag_total;
  logic [31:0]              d_estimate;
  logic [1:0][15:0]         d_result;

  // a: two rows a part
  for (genvar l = 0; l < LANES; l++) begin : g_rows
    assign real_rows[2*l] = part_sum_i[l];
    assign real_rows[2*l+1] = part_carry_i[l];
    assign imag_rows[2*l] = part_sum_q[l];
    assign imag_rows[2*l+1] = part_carry_q[l];
  end

  bcd_csa_tree #(.ROWS(2 * LANES), .WIDTH(40)) u_tree_real (
    .rows  (real_rows),
    .sum   (real_part[0]),
    .carry (real_part[1])
  );

  bcd_csa_tree #(.ROWS(2 * LANES), .WIDTH(40)) u_tree_imag (
    .rows  (imag_rows),
    .sum   (imag_part[0]),
    .carry (imag_part[1])
  );

  // filter and correlation partials, one lane at a time
  always_comb begin
    lane_index = '0;
    lane_shift = '0;
    for (int l = 0; l < LANES; l++) begin
      if (part_valid[l]) begin
        lane_index = lane_index | 4'(l);
        lane_shift = lane_shift | res_shift[l];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= |part_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|part_valid) begin
      a_lane <= lane_index;
      a_shift <= lane_shift;
      a_real <= real_part;
      a_imag <= imag_part;
    end
  end

  // b: carry-propagate add
  bcd_adder #(.WIDTH(40)) u_add_real_b (
    .a   (a_real[0]),
    .b   (a_real[1]),
    .sum (b_real_next)
  );

  bcd_adder #(.WIDTH(40)) u_add_imag_b (
    .a   (a_imag[0]),
    .b   (a_imag[1]),
    .sum (b_imag_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_lane <= a_lane;
      b_shift <= a_shift;
      b_recip <= recip;
      b_real <= b_real_next;
      b_imag <= b_imag_next;
    end
  end

  // c: saturation and reciprocal product
  bcd_booth_rows #(.XW(28), .YW(18), .OW(46)) u_rows_real (
    .x      (sat28(b_real)),
    .y      ({2'b00, b_recip}),
    .negate (1'b0),
    .rows   (c_real_booth)
  );

  bcd_booth_rows #(.XW(28), .YW(18), .OW(46)) u_rows_imag (
    .x      (sat28(b_imag)),
    .y      ({2'b00, b_recip}),
    .negate (1'b0),
    .rows   (c_imag_booth)
  );

  assign c_real_rows = {RECIP_CONSTANT, c_real_booth};
  assign c_imag_rows = {RECIP_CONSTANT, c_imag_booth};

  bcd_csa_tree #(.ROWS(11), .WIDTH(46)) u_tree_real_c (
    .rows  (c_real_rows),
    .sum   (c_real_sum_next),
    .carry (c_real_carry_next)
  );

  bcd_csa_tree #(.ROWS(11), .WIDTH(46)) u_tree_imag_c (
    .rows  (c_imag_rows),
    .sum   (c_imag_sum_next),
    .carry (c_imag_carry_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid && sweep) begin
      c_real_sum <= c_real_sum_next;
      c_real_carry <= c_real_carry_next;
      c_imag_sum <= c_imag_sum_next;
      c_imag_carry <= c_imag_carry_next;
    end
  end

  // c: results shifted by one less than the exponent
  // the last bit shifted out rounds in d, which then needs only a 16-bit increment
  always_comb begin
    if (b_shift == 5'd0) begin
      real_shifted = {b_real[38:0], 1'b0};
      imag_shifted = {b_imag[38:0], 1'b0};
    end else begin
      real_shifted = $signed(b_real) >>> (b_shift - 5'd1);
      imag_shifted = $signed(b_imag) >>> (b_shift - 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid && !sweep) begin
      c_lane <= b_lane;
      c_low[0] <= real_shifted[16:1];
      c_low[1] <= imag_shifted[16:1];
      c_round[0] <= real_shifted[0] && (b_shift != 5'd0);
      c_round[1] <= imag_shifted[0] && (b_shift != 5'd0);
      c_sign[0] <= real_shifted[39];
      c_sign[1] <= imag_shifted[39];
      c_high[0] <= real_shifted[39] ? !(&real_shifted[38:16]) : (|real_shifted[38:16]);
      c_high[1] <= imag_shifted[39] ? !(&imag_shifted[38:16]) : (|imag_shifted[38:16]);
      c_low_limit[0] <= !real_shifted[39] && (&real_shifted[15:1]);
      c_low_limit[1] <= !imag_shifted[39] && (&imag_shifted[15:1]);
    end
  end

  // d: estimate copies, one beside each lane pair
  bcd_adder #(.WIDTH(46)) u_add_real_d (
    .a   (c_real_sum),
    .b   (c_real_carry),
    .sum (d_real_total)
  );

  bcd_adder #(.WIDTH(46)) u_add_imag_d (
    .a   (c_imag_sum),
    .b   (c_imag_carry),
    .sum (d_imag_total)
  );

  assign d_estimate = {sat16(41'($signed(d_imag_total[45:25]))), sat16(41'($signed(d_real_total[45:25])))};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      est_valid <= c_valid & sweep;
      res_valid <= c_valid & ~sweep;
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid && sweep) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        est_word[pair] <= d_estimate;
      end
    end
  end

  // d: result rounding and saturation
  for (genvar part = 0; part < 2; part++) begin : g_result
    always_comb begin
      if (c_high[part]) begin
        d_result[part] = c_sign[part] ? 16'h8000 : 16'h7fff;
      end else if (c_low_limit[part] && c_round[part]) begin
        d_result[part] = 16'h7fff;
      end else begin
        d_result[part] = c_low[part] + 16'(c_round[part]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid && !sweep) begin
      res_lane <= c_lane;
      res_word <= {d_result[1], d_result[0]};
    end
  end

endmodule
