module bcd_multiplier (
  input  logic        clk,
  input  logic        step,
  input  logic        high,
  input  logic [31:0] a,
  input  logic [15:0] b,
  output logic [47:0] product
);

  logic [7:0]             digit;
  logic [9:0][47:0]       rows;
  logic [47:0]            tree_sum;
  logic [47:0]            tree_carry;
  logic [47:0]            sum_q;
  logic [47:0]            carry_q;

  // one byte of b a step, low byte first, which starts a new product
  assign digit = high ? b[15:8] : b[7:0];

  for (genvar i = 0; i < 8; i++) begin : g_row
    logic [47:0] shifted;
    assign shifted = 48'(a) << i;
    assign rows[i] = high ? (shifted << 8) & {48{digit[i]}} : shifted & {48{digit[i]}};
  end

  assign rows[8] = high ? sum_q : '0;
  assign rows[9] = high ? carry_q : '0;

  bcd_csa_tree #(
    .ROWS  (10),
    .WIDTH (48)
  ) u_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk) begin
    if (step) begin
      sum_q <= tree_sum;
      carry_q <= tree_carry;
    end
  end

  // final add, registered the cycle after the high step
  always_ff @(posedge clk) begin
    product <= sum_q + carry_q;
  end

endmodule
