package bcd_sched_pkg;

  localparam int CODES = 16;
  localparam int BANKS = 4;
  localparam int TERMS = 48;
  localparam int MAX_PASSES = 3;

  // lane modes
  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_FILTER = 2'd1;
  localparam logic [1:0] MODE_CORR = 2'd2;
  localparam logic [1:0] MODE_SWEEP = 2'd3;

  // eight bank ports feed at most eight lanes
  function automatic int lanes_used(input int lanes);
    return (lanes < 8) ? lanes : 8;
  endfunction

  function automatic int update_cycles(input int lanes);
    int cycles;
    cycles = (TERMS + lanes_used(lanes) - 1) / lanes_used(lanes);
    return (cycles < 6) ? 6 : cycles;
  endfunction

  function automatic int pass_count(input int lanes);
    return (CODES + lanes_used(lanes) - 1) / lanes_used(lanes);
  endfunction

  // filter and correlation order: the two codes of each bank in turn, even local code first
  function automatic int order_code(input int index);
    int bank;
    int local_code;
    bank = (index / 2) % BANKS;
    local_code = 2 * (index / 8) + index % 2;
    return 4 * bank + local_code;
  endfunction

  // code of a lane in a filter or correlation pass, -1 for none
  function automatic int lane_code(input int lanes, input int lane, input int pass);
    int index;
    index = pass * lanes_used(lanes) + lane;
    if (lane >= lanes_used(lanes) || pass >= pass_count(lanes) || index >= CODES) begin
      return -1;
    end
    return order_code(index);
  endfunction

  // bank port (2 * bank + port) of a code's reads in the filter and correlation passes
  function automatic int code_port(input int code);
    return 2 * (code / 4) + code % 2;
  endfunction

  // sweep term schedule: term g of an update, at cycle x on lane l with g = x * lanes_used + l
  function automatic int lane_term(input int lanes, input int lane, input int x);
    int g;
    g = x * lanes_used(lanes) + lane;
    if (lane >= lanes_used(lanes) || g >= TERMS) begin
      return -1;
    end
    return g;
  endfunction

  function automatic int term_bank(input int g);
    return (g / 2) % BANKS;
  endfunction

  function automatic int term_q(input int g);
    return 2 * ((g / 2) / BANKS) + g % 2;
  endfunction

  function automatic int term_code(input int g);
    return 4 * term_bank(g) + term_q(g) % 4;
  endfunction

  // symbol offset plus one (0, 1, 2 for -1, 0, +1)
  function automatic int term_offset(input int g);
    return term_q(g) / 4;
  endfunction

  // the bank port (2 * bank + port) that a term is read through is g mod 8
  function automatic int port_term(input int lanes, input int bank_port, input int x);
    int g;
    for (int lane = 0; lane < lanes_used(lanes); lane++) begin
      g = lane_term(lanes, lane, x);
      if (g >= 0 && g % 8 == bank_port) begin
        return g;
      end
    end
    return -1;
  endfunction

endpackage
