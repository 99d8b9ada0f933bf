module bcd_square #(
  parameter int WIDTH  = 16,
  parameter bit SIGNED = 1'b1
) (
  input  logic [WIDTH-1:0]   value,
  output logic [2*WIDTH-1:0] sum,
  output logic [2*WIDTH-1:0] carry
);

  localparam int BITS = SIGNED ? WIDTH - 1 : WIDTH;
  localparam int HALF = BITS / 2 + 1;
  localparam int ROWS = SIGNED ? HALF + 1 : HALF;

  logic [BITS-1:0]               magnitude;
  logic [BITS-1:0][2*WIDTH-1:0]  partial;
  logic [ROWS-1:0][2*WIDTH-1:0]  rows;

  // a negative value is squared as its complement x = -v - 1, so v*v = x*x + 2x + 1
  if (SIGNED) begin : g_signed
    logic negative;
    assign negative = value[WIDTH-1];
    assign magnitude = value[BITS-1:0] ^ {BITS{negative}};
    assign rows[HALF] = negative ? (2*WIDTH)'({magnitude, 1'b1}) : '0;
  end else begin : g_unsigned
    assign magnitude = value;
  end

  // folded square: bit i alone at 2i, pairs i < j once at i + j + 1
  for (genvar i = 0; i < BITS; i++) begin : g_partial
    logic [2*WIDTH-1:0] diagonal;
    logic [2*WIDTH-1:0] pairs;
    assign diagonal = (2*WIDTH)'(magnitude[i]) << (2 * i);
    assign pairs = ((2*WIDTH)'(magnitude >> (i + 1)) & {(2*WIDTH){magnitude[i]}}) << (2 * i + 2);
    assign partial[i] = diagonal | pairs;
  end

  // rows i and i + HALF never overlap, so they share one tree input
  for (genvar i = 0; i < HALF; i++) begin : g_row
    if (i + HALF < BITS) begin : g_pair
      assign rows[i] = partial[i] | partial[i+HALF];
    end else begin : g_single
      assign rows[i] = partial[i];
    end
  end

  bcd_csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (2 * WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
