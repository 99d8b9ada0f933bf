module bcd_booth_rows #(
  parameter int XW = 16,
  parameter int YW = 16,
  parameter int OW = 32
) (
  input  logic [XW-1:0]           x,
  input  logic [YW-1:0]           y,
  input  logic                    negate,
  output logic [YW/2:0][OW-1:0]   rows
);

  localparam int DIGITS = YW / 2;

  logic [DIGITS-1:0] sign;

  // radix-4 digits of y; each row is offset by 2^XW so that it needs no sign extension
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic          lower;
    logic          one;
    logic          two;
    logic [XW:0]   multiple;
    logic [XW:0]   partial;
    logic [OW-1:0] row;

    if (i == 0) begin : g_low
      assign lower = 1'b0;
    end else begin : g_high
      assign lower = y[2*i-1];
    end

    assign one = y[2*i] ^ lower;
    assign two = (y[2*i+1] & ~y[2*i] & ~lower) | (~y[2*i+1] & y[2*i] & lower);
    assign sign[i] = y[2*i+1] ^ negate;
    assign multiple = one ? {x[XW-1], x} : (two ? {x, 1'b0} : '0);
    assign partial = multiple ^ {(XW+1){sign[i]}};
    assign row = OW'({~partial[XW], partial[XW-1:0]}) << (2 * i);

    // the previous digit's +1 sits in the free bits below this row
    if (i == 0) begin : g_first
      assign rows[i] = row;
    end else begin : g_next
      assign rows[i] = row | (OW'(sign[i-1]) << (2 * i - 2));
    end
  end

  assign rows[DIGITS] = OW'(sign[DIGITS-1]) << (2 * DIGITS - 2);

endmodule
