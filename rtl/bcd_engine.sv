module bcd_engine #(
  parameter int LANES = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  // slot hand-off from the input stage
  input  logic [1:0]    rx_full,
  input  logic [1:0]    rx_tag [2],
  input  logic [1:0]    rx_realign,
  output logic [1:0]    rx_release,
  input  logic          enable,
  // configuration copy
  output logic          cfg_take,
  input  bcd_pkg::cfg_t cfg,
  // receive buffer read port
  output logic          rx_rd_en,
  output logic          rx_rd_sel,
  output logic [8:0]    rx_rd_addr,
  input  logic [31:0]   rx_rd_data,
  // banks
  output logic [3:0]    bank_p0_en,
  output logic [3:0]    bank_p0_we,
  output logic [8:0]    bank_p0_addr [4],
  output logic [31:0]   bank_p0_wdata [4],
  input  logic [31:0]   bank_p0_rdata [4],
  output logic [3:0]    bank_p1_en,
  output logic [8:0]    bank_p1_addr [4],
  input  logic [31:0]   bank_p1_rdata [4],
  // estimate memories
  output logic [1:0]    est_p0_en,
  output logic [1:0]    est_p0_we,
  output logic [8:0]    est_p0_addr [2],
  output logic [31:0]   est_p0_wdata [2],
  input  logic [31:0]   est_p0_rdata [2],
  output logic [1:0]    est_p1_en,
  output logic [8:0]    est_p1_addr [2],
  input  logic [31:0]   est_p1_rdata [2],
  // result frame
  output logic          frame_valid,
  input  logic          frame_ready,
  output logic [31:0]   frame_word [17],
  output logic          slot_done,
  output logic          busy
);

  import bcd_sched_pkg::*;

  localparam int PAIRS = (lanes_used(LANES) + 1) / 2;

  logic                    build_start;
  logic [15:0]             noise;
  logic                    build_rd_en;
  logic [8:0]              build_rd_addr;
  logic                    build_wr_en;
  logic [3:0]              build_wr_code;
  logic [4:0]              build_wr_tap;
  logic [31:0]             build_wr_data;
  logic                    build_done;
  logic [15:0]             active;
  logic [7:0]              keep;
  logic [2:0]              rs;
  logic [15:0][4:0]        qexp;

  logic                    recip_clear;
  logic                    g_valid;
  logic [4:0]              g_code;
  logic [15:0]             g_value;
  logic [31:0][15:0]       recip;
  logic [31:0]             recip_ready;
  logic [15:0][15:0]       gval;

  logic                    slot_start;
  logic [15:0]             cur_set;
  logic                    round_start;
  logic                    upd_valid;
  logic [3:0]              upd_code;
  logic [31:0]             upd_d;
  logic                    round_end;
  logic                    decided;
  logic [15:0]             next_set;
  logic                    settled;
  logic                    finish;
  logic [1:0]              rounds;
  logic [1:0]              tag;
  logic                    realign;
  logic                    frame_done;

  logic [1:0]              mode;
  logic [1:0]              pass;
  logic [15:0]             codes;
  logic [2:0]              term_x;
  logic                    term_valid;
  logic                    term_first;
  logic                    term_last;
  logic                    term_half;

  logic                    fetch_valid;
  logic                    fetch_field;
  logic [3:0]              fetch_code;
  logic [1:0]              fetch_slot;
  logic                    est_field;
  logic [3:0]              est_code;
  logic [1:0]              est_slot;
  logic [3:0]              sel_code;
  logic                    sel_field;
  logic [1:0]              sel_slot;
  logic                    sel_head;
  logic                    sel_tail;
  logic                    sel_first;
  logic [LANES-1:0][31:0]  operand;

  logic [LANES-1:0][4:0]   res_shift;
  logic [15:0]             upd_recip;
  logic                    res_valid;
  logic [3:0]              res_lane;
  logic [31:0]             res_word;
  logic                    est_valid;
  logic [PAIRS-1:0][31:0]  est_word;

  logic [7:0][31:0]        port_data;
  logic [31:0]             source_y;
  logic [LANES:0][31:0]    chain_y;
  logic [LANES:0]          chain_valid;
  logic [LANES:0]          chain_first;
  logic [LANES:0]          chain_last;
  logic [LANES-1:0]        part_next;
  logic [LANES-1:0]        part_valid;
  logic [LANES-1:0][39:0]  part_sum_i;
  logic [LANES-1:0][39:0]  part_carry_i;
  logic [LANES-1:0][39:0]  part_sum_q;
  logic [LANES-1:0][39:0]  part_carry_q;

  bcd_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .rx_full       (rx_full),
    .rx_tag        (rx_tag),
    .rx_realign    (rx_realign),
    .rx_release    (rx_release),
    .enable        (enable),
    .cfg_take      (cfg_take),
    .rx_rd_en      (rx_rd_en),
    .rx_rd_sel     (rx_rd_sel),
    .rx_rd_addr    (rx_rd_addr),
    .rx_rd_data    (rx_rd_data),
    .bank_p0_en    (bank_p0_en),
    .bank_p0_we    (bank_p0_we),
    .bank_p0_addr  (bank_p0_addr),
    .bank_p0_wdata (bank_p0_wdata),
    .bank_p1_en    (bank_p1_en),
    .bank_p1_addr  (bank_p1_addr),
    .est_p0_en     (est_p0_en),
    .est_p0_we     (est_p0_we),
    .est_p0_addr   (est_p0_addr),
    .est_p0_wdata  (est_p0_wdata),
    .est_p1_en     (est_p1_en),
    .est_p1_addr   (est_p1_addr),
    .build_start   (build_start),
    .noise         (noise),
    .build_rd_en   (build_rd_en),
    .build_rd_addr (build_rd_addr),
    .build_wr_en   (build_wr_en),
    .build_wr_code (build_wr_code),
    .build_wr_tap  (build_wr_tap),
    .build_wr_data (build_wr_data),
    .build_done    (build_done),
    .active        (active),
    .rs            (rs),
    .qexp          (qexp),
    .recip_clear   (recip_clear),
    .g_valid       (g_valid),
    .g_code        (g_code),
    .g_value       (g_value),
    .recip         (recip),
    .recip_ready   (recip_ready),
    .gval          (gval),
    .slot_start    (slot_start),
    .cur_set       (cur_set),
    .round_start   (round_start),
    .upd_valid     (upd_valid),
    .upd_code      (upd_code),
    .upd_d         (upd_d),
    .round_end     (round_end),
    .decided       (decided),
    .next_set      (next_set),
    .settled       (settled),
    .finish        (finish),
    .rounds        (rounds),
    .tag           (tag),
    .realign       (realign),
    .frame_done    (frame_done),
    .frame_valid   (frame_valid),
    .frame_ready   (frame_ready),
    .slot_done     (slot_done),
    .busy          (busy),
    .mode          (mode),
    .pass          (pass),
    .codes         (codes),
    .term_x        (term_x),
    .term_valid    (term_valid),
    .term_first    (term_first),
    .term_last     (term_last),
    .term_half     (term_half),
    .fetch_valid   (fetch_valid),
    .fetch_field   (fetch_field),
    .fetch_code    (fetch_code),
    .fetch_slot    (fetch_slot),
    .est_field     (est_field),
    .est_code      (est_code),
    .est_slot      (est_slot),
    .sel_code      (sel_code),
    .sel_field     (sel_field),
    .sel_slot      (sel_slot),
    .sel_head      (sel_head),
    .sel_tail      (sel_tail),
    .sel_first     (sel_first),
    .res_shift     (res_shift),
    .upd_recip     (upd_recip),
    .res_valid     (res_valid),
    .res_lane      (res_lane),
    .res_word      (res_word),
    .est_valid     (est_valid),
    .est_word      (est_word[0])
  );

  bcd_builder u_builder (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (build_start),
    .cfg        (cfg),
    .noise      (noise),
    .rx_rd_en   (build_rd_en),
    .rx_rd_addr (build_rd_addr),
    .rx_rd_data (rx_rd_data),
    .wr_en      (build_wr_en),
    .wr_code    (build_wr_code),
    .wr_tap     (build_wr_tap),
    .wr_data    (build_wr_data),
    .done       (build_done),
    .active     (active),
    .keep       (keep),
    .rs         (rs),
    .qexp       (qexp)
  );

  bcd_recip u_recip (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (recip_clear),
    .g_valid     (g_valid),
    .g_code      (g_code),
    .g_value     (g_value),
    .recip       (recip),
    .recip_ready (recip_ready)
  );

  bcd_decide u_decide (
    .clk         (clk),
    .rst_n       (rst_n),
    .slot_start  (slot_start),
    .cfg         (cfg),
    .noise       (noise),
    .active      (active),
    .keep        (keep),
    .rs          (rs),
    .qexp        (qexp),
    .gval        (gval),
    .cur_set     (cur_set),
    .round_start (round_start),
    .upd_valid   (upd_valid),
    .upd_code    (upd_code),
    .upd_d       (upd_d),
    .round_end   (round_end),
    .decided     (decided),
    .next_set    (next_set),
    .settled     (settled),
    .finish      (finish),
    .rounds      (rounds),
    .tag         (tag),
    .realign     (realign),
    .frame_done  (frame_done),
    .frame_word  (frame_word)
  );

  bcd_window #(
    .LANES (LANES),
    .PAIRS (PAIRS)
  ) u_window (
    .clk         (clk),
    .scan_en     (scan_en),
    .fetch_valid (fetch_valid),
    .fetch_field (fetch_field),
    .fetch_code  (fetch_code),
    .fetch_slot  (fetch_slot),
    .fetch_data  ({est_p1_rdata[1], est_p1_rdata[0]}),
    .est_valid   (est_valid),
    .est_field   (est_field),
    .est_code    (est_code),
    .est_slot    (est_slot),
    .est_word    (est_word),
    .sel_x       (term_x),
    .sel_code    (sel_code),
    .sel_field   (sel_field),
    .sel_slot    (sel_slot),
    .sel_head    (sel_head),
    .sel_tail    (sel_tail),
    .sel_first   (sel_first),
    .set         (cur_set),
    .operand     (operand)
  );

  // lane 0 takes the chips of the filter or the broadcast response of the correlation
  assign source_y = (mode == MODE_FILTER)
                    ? (term_half ? {16'($signed(rx_rd_data[31:24])), 16'($signed(rx_rd_data[23:16]))}
                                 : {16'($signed(rx_rd_data[15:8])), 16'($signed(rx_rd_data[7:0]))})
                    : est_p1_rdata[0];

  assign chain_y[0] = source_y;
  assign chain_valid[0] = term_valid;
  assign chain_first[0] = term_first;
  assign chain_last[0] = term_last;

  for (genvar b = 0; b < 4; b++) begin : g_port
    assign port_data[2*b] = bank_p0_rdata[b];
    assign port_data[2*b+1] = bank_p1_rdata[b];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    bcd_lane #(
      .LANE  (l),
      .LANES (LANES)
    ) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .mode            (mode),
      .pass            (pass),
      .codes           (codes),
      .set             (cur_set),
      .port_data       (port_data),
      .term_x          (term_x),
      .term_valid      (term_valid),
      .term_first      (term_first),
      .term_last       (term_last),
      .sweep_y         (operand[l]),
      .chain_y_in      (chain_y[l]),
      .chain_valid_in  (chain_valid[l]),
      .chain_first_in  (chain_first[l]),
      .chain_last_in   (chain_last[l]),
      .chain_y_out     (chain_y[l+1]),
      .chain_valid_out (chain_valid[l+1]),
      .chain_first_out (chain_first[l+1]),
      .chain_last_out  (chain_last[l+1]),
      .part_next       (part_next[l]),
      .part_valid      (part_valid[l]),
      .part_sum_i      (part_sum_i[l]),
      .part_carry_i    (part_carry_i[l]),
      .part_sum_q      (part_sum_q[l]),
      .part_carry_q    (part_carry_q[l])
    );
  end

  bcd_reduce #(
    .LANES (LANES),
    .PAIRS (PAIRS)
  ) u_reduce (
    .clk          (clk),
    .rst_n        (rst_n),
    .sweep        (mode == MODE_SWEEP),
    .part_valid   (part_valid),
    .part_sum_i   (part_sum_i),
    .part_carry_i (part_carry_i),
    .part_sum_q   (part_sum_q),
    .part_carry_q (part_carry_q),
    .res_shift    (res_shift),
    .res_valid    (res_valid),
    .res_lane     (res_lane),
    .res_word     (res_word),
    .recip        (upd_recip),
    .est_valid    (est_valid),
    .est_word     (est_word)
  );

  // the last accumulate of an update is in the cycle its partials are announced; five cycles later the new
  // estimate stands in the broadcast copies, from which every lane loads it as an operand in that cycle
  logic loop_last;

  assign loop_last = (mode == MODE_SWEEP) && (|part_next);

  // a reset inside the five cycles clears the pipeline, so the window must be out of reset throughout
  a_loop_5: assert property (@(posedge clk) disable iff (!rst_n)
    ($past(loop_last, 5) && $past(rst_n, 5) && $past(rst_n, 4) && $past(rst_n, 3) && $past(rst_n, 2)
     && $past(rst_n, 1)) |-> est_valid);

endmodule
