module bcd_csa_tree #(
  parameter int ROWS  = 9,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // each level turns every group of three rows into a sum and a carry row
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);
    localparam int GROUPS = COUNT / 3;

    logic [WIDTH-1:0] in_rows  [COUNT];
    logic [WIDTH-1:0] out_rows [COUNT-GROUPS];

    for (genvar r = 0; r < COUNT; r++) begin : g_in
      if (l == 0) begin : g_first
        assign in_rows[r] = rows[r];
      end else begin : g_next
        assign in_rows[r] = g_level[l-1].out_rows[r];
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;
      assign a = in_rows[3*g];
      assign b = in_rows[3*g+1];
      assign c = in_rows[3*g+2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign out_rows[2*g] = a ^ b ^ c;
      assign out_rows[2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign out_rows[r-GROUPS] = in_rows[r];
    end
  end

  if (LEVELS > 0) begin : g_tree
    assign sum = g_level[LEVELS-1].out_rows[0];
    assign carry = g_level[LEVELS-1].out_rows[1];
  end else if (ROWS == 2) begin : g_two
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : g_one
    assign sum = rows[0];
    assign carry = '0;
  end

endmodule
