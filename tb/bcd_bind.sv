// every memory: port 1 never reads the word that port 0 writes in the same cycle
module bcd_sram_check (
  input logic       clk,
  input logic       p0_en,
  input logic       p0_we,
  input logic [8:0] p0_addr,
  input logic       p1_en,
  input logic [8:0] p1_addr
);

  // the macro returns unknown data for such a read
  a_bank_ports: assert property (@(posedge clk) !(p0_en && p0_we && p1_en && p0_addr == p1_addr))
    else $error("a_bank_ports: %m writes and reads word %0d in one cycle", p0_addr);

endmodule

// every memory port that has more than one user serves at most one of them in a cycle
module bcd_port_check (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] build_p0,
  input logic [3:0] stream_p0,
  input logic [3:0] result_p0,
  input logic [3:0] sweep_p0,
  input logic [3:0] stream_p1,
  input logic [3:0] sweep_p1,
  input logic       estimate_build,
  input logic       estimate_update,
  input logic       receive_build,
  input logic       receive_filter
);

  logic [3:0] bank_shared;
  logic       estimate_shared;
  logic       receive_shared;
  longint     busy_cycles = 0;

  always_comb begin
    for (int b = 0; b < 4; b++)
      bank_shared[b] = !$onehot0({build_p0[b], stream_p0[b], result_p0[b], sweep_p0[b]})
                       || (stream_p1[b] && sweep_p1[b]);
    estimate_shared = estimate_build && estimate_update;
    receive_shared = receive_build && receive_filter;
  end

  a_bank_ports: assert property (@(posedge clk) disable iff (!rst_n)
                                 bank_shared == '0 && !estimate_shared && !receive_shared)
    else $error("a_bank_ports: two users of one port in banks %b, EST0 %b, receive buffer %b", bank_shared,
                estimate_shared, receive_shared);

  always @(posedge clk)
    if (rst_n && (|{build_p0, stream_p0, result_p0, sweep_p0, stream_p1, sweep_p1, estimate_build, estimate_update,
                   receive_build, receive_filter}))
      busy_cycles++;

  final
    $display("bound a_bank_ports: %0d cycles with shared ports in use checked", busy_cycles);

endmodule

// Every new estimate must be an operand at every lane within LIMIT cycles of its update's last accumulate.
// Updates end in order, so the n-th reduction result and the n-th broadcast belong to the n-th last
// accumulate. At that cycle each lane that takes the code's estimates in its schedule must find the new
// value at its operand input, through the bypass of the broadcast or in the window's stored word, whether
// or not it reads it then. Every lane read of that word in the 2U cycles after must return it too. The
// bypass is taken here by the window's rule, so a window that loses it fails only where a lane reads the
// word in that cycle, which the schedule gives at 8 lanes.
module bcd_loop_check #(
  parameter int LANES = 8,
  parameter int PAIRS = 4,
  parameter int LIMIT = 5
) (
  input logic                               clk,
  input logic                               rst_n,
  input logic                               sweep,
  input logic [LANES-1:0]                   part_next,
  input logic                               result_valid,
  input logic [31:0]                        result,
  input logic                               est_valid,
  input logic                               est_field,
  input logic [3:0]                         est_code,
  input logic [1:0]                         est_slot,
  input logic [PAIRS-1:0][31:0]             est_word,
  input logic [1:0][15:0][3:0][31:0]        stored,
  input logic                               term_valid,
  input logic [2:0]                         term_x,
  input logic [3:0]                         sel_code,
  input logic                               sel_field,
  input logic [1:0]                         sel_slot,
  input logic                               sel_head,
  input logic                               sel_tail,
  input logic                               sel_first,
  input logic [15:0]                        set,
  input logic [LANES-1:0][31:0]             operand
);

  // term schedule of the sweeps
  localparam int L = (LANES < 8) ? LANES : 8;
  localparam int U = ((48 + L - 1) / L < 6) ? 6 : (48 + L - 1) / L;

  function automatic int term_at(int lane, int x);
    int g;
    g = x * L + lane;
    return (lane < L && x < U && g < 48) ? g : -1;
  endfunction

  function automatic int code_of(int g);
    return 4 * ((g / 2) % 4) + (2 * ((g / 2) / 4) + g % 2) % 4;
  endfunction

  function automatic int delta_of(int g);
    return (2 * ((g / 2) / 4) + g % 2) / 4 - 1;
  endfunction

  function automatic logic reads_code(int lane, int code);
    for (int x = 0; x < U; x++)
      if (term_at(lane, x) >= 0 && code_of(term_at(lane, x)) == code)
        return 1'b1;
    return 1'b0;
  endfunction

  typedef struct {
    logic        field;
    logic [3:0]  code;
    logic [1:0]  slot;
    logic [31:0] value;
    longint      due;
  } estimate_t;

  longint      cycle = 0;
  longint      estimates = 0;
  longint      inputs = 0;
  longint      reads = 0;
  longint      accumulates [$];
  logic [31:0] results [$];
  estimate_t   made [$];
  estimate_t   fresh;
  string       problem;
  int          g;
  int          delta;
  int          pair;
  logic        forced_zero;
  logic [1:0]  slot;
  logic [31:0] seen;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      accumulates.delete();
      results.delete();
      made.delete();
    end else begin
      problem = "";
      if (sweep && result_valid)
        results.push_back(result);

      // the broadcast takes the oldest result
      if (est_valid) begin
        if (accumulates.size() == 0 || results.size() == 0) begin
          problem = "an estimate without an update";
        end else begin
          fresh.field = est_field;
          fresh.code = est_code;
          fresh.slot = est_slot;
          fresh.value = results.pop_front();
          fresh.due = accumulates.pop_front() + LIMIT;
          made.push_back(fresh);
          estimates++;
        end
      end
      if (accumulates.size() > 0 && cycle - accumulates[0] >= LIMIT)
        problem = $sformatf("no new estimate at the lanes %0d cycles after the last accumulate",
                            cycle - accumulates[0]);
      while (made.size() > 0 && cycle >= made[0].due + 2 * U)
        void'(made.pop_front());

      // the word each lane finds for D of the estimate at its due cycle
      foreach (made[i])
        if (made[i].due == cycle)
          for (int lane = 0; lane < L; lane++)
            if (reads_code(lane, made[i].code)) begin
              inputs++;
              pair = (lane / 2 < PAIRS) ? lane / 2 : PAIRS - 1;
              if (est_valid && est_field == made[i].field && est_code == made[i].code && est_slot == made[i].slot)
                seen = est_word[pair];
              else
                seen = stored[made[i].field][made[i].code][made[i].slot];
              if (seen !== made[i].value && problem == "")
                problem = $sformatf("lane %0d finds %08h for code %0d field %0d slot %0d, %0d cycles after the last accumulate, not the new estimate %08h",
                                    lane, seen, made[i].code, made[i].field, made[i].slot, LIMIT, made[i].value);
            end

      // every operand read of a new estimate after its due cycle
      if (sweep && term_valid)
        for (int lane = 0; lane < L; lane++) begin
          g = term_at(lane, int'(term_x));
          if (g >= 0) begin
            delta = delta_of(g);
            forced_zero = !set[code_of(g)] || (delta == -1 && sel_head) || (delta == 1 && sel_tail)
                          || (sel_first && (delta == 1 || (delta == 0 && code_of(g) > int'(sel_code))));
            slot = sel_slot + 2'(delta);
            if (!forced_zero && !(delta == 0 && code_of(g) == int'(sel_code)))
              foreach (made[i])
                if (cycle >= made[i].due && made[i].field == sel_field && int'(made[i].code) == code_of(g)
                    && made[i].slot == slot) begin
                  reads++;
                  if (operand[lane] !== made[i].value && problem == "")
                    problem = $sformatf("lane %0d reads %08h for code %0d field %0d slot %0d, %0d cycles after the last accumulate, not the new estimate %08h",
                                      lane, operand[lane], code_of(g), sel_field, slot, cycle - made[i].due + LIMIT,
                                      made[i].value);
                end
          end
        end

      a_loop_5: assert (problem == "")
        else $error("a_loop_5: %s", problem);
      if (sweep && (|part_next))
        accumulates.push_back(cycle);
    end
  end

  final
    $display("bound a_loop_5: %0d estimates, %0d lane inputs and %0d lane reads checked", estimates, inputs, reads);

endmodule

// The candidate set C and the slot scale RS (specification, Shift selection and scale) are fixed once for a
// slot: after the builder's start they change at most once, when the shift scan has ended, and hold until the
// next start.
module bcd_candidates_check (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic [15:0] active,
  input logic [2:0]  rs
);

  logic [15:0] last_active;
  logic [2:0]  last_rs;
  logic        baseline = 1'b1;
  int          changes = 0;
  longint      slots = 0;
  longint      settled = 0;

  // the cycle after reset or a start only takes the cleared values as the baseline
  always @(posedge clk) begin
    if (!rst_n || start) begin
      baseline <= 1'b1;
      changes = 0;
      if (rst_n)
        slots++;
    end else if (baseline) begin
      baseline <= 1'b0;
    end else if (active !== last_active || rs !== last_rs) begin
      changes++;
      if (changes == 1)
        settled++;
      a_candidates_once: assert (changes <= 1)
        else $error("a_candidates_once: the candidate set or the slot scale changed %0d times in one slot, now %04h and RS %0d",
                    changes, active, rs);
    end
    last_active <= active;
    last_rs <= rs;
  end

  final
    $display("bound a_candidates_once: %0d builder starts, %0d of them with a new candidate set or scale", slots, settled);

endmodule

bind bcd_sram bcd_sram_check u_sram_check (
  .clk     (clk),
  .p0_en   (p0_en),
  .p0_we   (p0_we),
  .p0_addr (p0_addr),
  .p1_en   (p1_en),
  .p1_addr (p1_addr)
);

bind bcd_ctrl bcd_port_check u_port_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .build_p0        (build_p0),
  .stream_p0       (stream_p0),
  .result_p0       (result_p0),
  .sweep_p0        (sweep_p0),
  .stream_p1       (stream_p1),
  .sweep_p1        (sweep_p1),
  .estimate_build  (build_wr_q),
  .estimate_update (est_valid && !update_q[9].field),
  .receive_build   (build_phase_q),
  .receive_filter  (rx_en_q)
);

bind bcd_engine bcd_loop_check #(.LANES(LANES), .PAIRS(PAIRS)) u_loop_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .sweep        (mode == bcd_sched_pkg::MODE_SWEEP),
  .part_next    (part_next),
  .result_valid (u_reduce.c_valid),
  .result       (u_reduce.d_estimate),
  .est_valid    (est_valid),
  .est_field    (est_field),
  .est_code     (est_code),
  .est_slot     (est_slot),
  .est_word     (est_word),
  .stored       (u_window.slot_word),
  .term_valid   (term_valid),
  .term_x       (term_x),
  .sel_code     (sel_code),
  .sel_field    (sel_field),
  .sel_slot     (sel_slot),
  .sel_head     (sel_head),
  .sel_tail     (sel_tail),
  .sel_first    (sel_first),
  .set          (cur_set),
  .operand      (operand)
);

bind bcd_builder bcd_candidates_check u_candidates_check (
  .clk    (clk),
  .rst_n  (rst_n),
  .start  (start),
  .active (active),
  .rs     (rs)
);
