module bcd_window #(
  parameter int LANES = 8,
  parameter int PAIRS = 4
) (
  input  logic                    clk,
  input  logic                    scan_en,
  // old estimates fetched from the estimate memories
  input  logic                    fetch_valid,
  input  logic                    fetch_field,
  input  logic [3:0]              fetch_code,
  input  logic [1:0]              fetch_slot,
  input  logic [1:0][31:0]        fetch_data,
  // new estimates from the reduction
  input  logic                    est_valid,
  input  logic                    est_field,
  input  logic [3:0]              est_code,
  input  logic [1:0]              est_slot,
  input  logic [PAIRS-1:0][31:0]  est_word,
  // term being loaded into the lanes
  input  logic [2:0]              sel_x,
  input  logic [3:0]              sel_code,
  input  logic                    sel_field,
  input  logic [1:0]              sel_slot,
  input  logic                    sel_head,
  input  logic                    sel_tail,
  input  logic                    sel_first,
  input  logic [15:0]             set,
  output logic [LANES-1:0][31:0]  operand
);

  import bcd_sched_pkg::*;

  localparam int CYCLES = update_cycles(LANES);

  // minus 4096 in place of an estimate makes the matched output term add 4096 * Y
  localparam logic [31:0] MATCHED_OPERAND = 32'h0000_f000;

  function automatic int term_of(input int lane, input int x);
    return (x < CYCLES) ? lane_term(LANES, lane, x) : -1;
  endfunction

  // lowest lane that reads a code, whose pair's copy of a new estimate is stored
  function automatic int home_pair(input int code);
    int g;
    for (int lane = 0; lane < lanes_used(LANES); lane++) begin
      for (int x = 0; x < CYCLES; x++) begin
        g = lane_term(LANES, lane, x);
        if (g >= 0 && term_code(g) == code) begin
          return lane / 2;
        end
      end
    end
    return 0;
  endfunction

  // codes whose estimates a lane reads in the sweeps
  function automatic logic [15:0] codes_read(input int lane);
    logic [15:0] mask;
    int g;
    mask = '0;
    for (int x = 0; x < CYCLES; x++) begin
      g = lane_term(LANES, lane, x);
      if (g >= 0) begin
        mask[term_code(g)] = 1'b1;
      end
    end
    return mask;
  endfunction

  localparam int HOME [16] = '{home_pair(0), home_pair(1), home_pair(2), home_pair(3),
                               home_pair(4), home_pair(5), home_pair(6), home_pair(7),
                               home_pair(8), home_pair(9), home_pair(10), home_pair(11),
                               home_pair(12), home_pair(13), home_pair(14), home_pair(15)};

  logic [1:0][15:0][3:0][31:0] slot_word;
  logic [1:0][PAIRS-1:0][31:0] bus;

  // write buses
  // a fetch and a new estimate of one field never come in the same cycle
  for (genvar f = 0; f < 2; f++) begin : g_bus
    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      assign bus[f][pair] = (fetch_valid && fetch_field == 1'(f)) ? fetch_data[f] : est_word[pair];
    end
  end

  // storage, clocked per word on writes
  for (genvar f = 0; f < 2; f++) begin : g_field
    for (genvar j = 0; j < 16; j++) begin : g_code
      for (genvar s = 0; s < 4; s++) begin : g_slot
        logic        write;
        logic        word_clk;
        logic [31:0] word_q;

        assign write = (fetch_valid && fetch_field == 1'(f) && fetch_code == 4'(j) && fetch_slot == 2'(s))
                       || (est_valid && est_field == 1'(f) && est_code == 4'(j) && est_slot == 2'(s));

        bcd_clkgate u_gate (
          .clk     (clk),
          .en      (write),
          .scan_en (scan_en),
          .gclk    (word_clk)
        );

        always_ff @(posedge word_clk) begin
          word_q <= bus[f][HOME[j]];
        end

        assign slot_word[f][j][s] = word_q;
      end
    end
  end

  // operand of each lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int TERM [8] = '{term_of(l, 0), term_of(l, 1), term_of(l, 2), term_of(l, 3),
                                term_of(l, 4), term_of(l, 5), term_of(l, 6), term_of(l, 7)};
    localparam int PAIR = (l / 2 < PAIRS) ? l / 2 : PAIRS - 1;

    localparam logic [15:0] CODES_READ = codes_read(l);

    logic [3:0]  code;
    logic [1:0]  offset;
    logic        present;
    logic [1:0]  slot;
    logic [31:0] stored;
    logic        bypass;
    logic        zero;
    logic        matched;

    always_comb begin
      present = 1'b0;
      code = '0;
      offset = '0;
      for (int x = 0; x < 8; x++) begin
        if (sel_x == 3'(x) && TERM[x] >= 0) begin
          present = 1'b1;
          code = 4'(term_code(TERM[x]));
          offset = 2'(term_offset(TERM[x]));
        end
      end
    end

    assign slot = sel_slot + offset - 2'd1;

    always_comb begin
      stored = '0;
      for (int j = 0; j < 16; j++) begin
        if (CODES_READ[j] && code == 4'(j)) begin
          stored = slot_word[sel_field][j][slot];
        end
      end
    end

    // a new estimate is read from its broadcast copy in the cycle it is written
    assign bypass = est_valid && est_field == sel_field && est_code == code && est_slot == slot;

    assign matched = (code == sel_code) && (offset == 2'd1);

    // terms outside the set or the field, and estimates not yet made in the first sweep, are zero
    assign zero = !present || !set[code] || (offset == 2'd0 && sel_head) || (offset == 2'd2 && sel_tail)
                  || (sel_first && (offset == 2'd2 || (offset == 2'd1 && code > sel_code)));

    always_comb begin
      if (present && matched) begin
        operand[l] = MATCHED_OPERAND;
      end else if (zero) begin
        operand[l] = '0;
      end else if (bypass) begin
        operand[l] = est_word[PAIR];
      end else begin
        operand[l] = stored;
      end
    end
  end

endmodule
