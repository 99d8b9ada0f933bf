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

endmodule

// The new estimate of an update must stand in every lane pair's broadcast copy within LIMIT cycles of the
// update's last accumulate. Updates end in order, so the n-th estimate belongs to the n-th last accumulate.
module bcd_loop_check #(
  parameter int LANES = 8,
  parameter int PAIRS = 4,
  parameter int LIMIT = 5
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   sweep,
  input logic [LANES-1:0]       part_next,
  input logic                   est_valid,
  input logic [PAIRS-1:0][31:0] est_word
);

  longint cycle = 0;
  longint waiting [$];
  logic   copies_equal;
  string  problem;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      waiting.delete();
    end else begin
      copies_equal = 1'b1;
      for (int pair = 1; pair < PAIRS; pair++)
        copies_equal &= est_word[pair] == est_word[0];
      problem = "";
      if (est_valid && waiting.size() == 0)
        problem = "an estimate without an update";
      else if (est_valid && !copies_equal)
        problem = "broadcast copies that differ";
      if (est_valid && waiting.size() > 0)
        void'(waiting.pop_front());
      if (waiting.size() > 0 && cycle - waiting[0] >= LIMIT)
        problem = $sformatf("no estimate %0d cycles after the last accumulate", cycle - waiting[0]);
      a_loop_5: assert (problem == "")
        else $error("a_loop_5: %s", problem);
      if (sweep && (|part_next))
        waiting.push_back(cycle);
    end
  end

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
  .clk       (clk),
  .rst_n     (rst_n),
  .sweep     (mode == bcd_sched_pkg::MODE_SWEEP),
  .part_next (part_next),
  .est_valid (est_valid),
  .est_word  (est_word)
);
