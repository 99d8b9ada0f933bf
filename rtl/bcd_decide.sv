module bcd_decide (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              slot_start,
  input  bcd_pkg::cfg_t     cfg,
  input  logic [15:0]       noise,
  input  logic [15:0]       active,
  input  logic [7:0]        keep,
  input  logic [2:0]        rs,
  input  logic [15:0][4:0]  qexp,
  input  logic [15:0][15:0] gval,
  input  logic [15:0]       cur_set,
  input  logic              round_start,
  input  logic              upd_valid,
  input  logic [3:0]        upd_code,
  input  logic [31:0]       upd_d,
  input  logic              round_end,
  output logic              decided,
  output logic [15:0]       next_set,
  output logic              settled,
  input  logic              finish,
  input  logic [1:0]        rounds,
  input  logic [1:0]        tag,
  input  logic              realign,
  output logic              frame_done,
  output logic [31:0]       frame_word [17]
);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    WAIT,
    ENERGY,
    GROUP,
    SCAN,
    RATIO
  } state_t;

  function automatic logic [3:0] lowest(input logic [15:0] mask);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (mask[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  state_t             state_q;
  logic [6:0]         count_q;
  logic [2:0]         phase_q;
  logic [2:0]         shift_q;
  logic [2:0]         phase;
  logic [4:0]         slot;

  // per-code statistics, S4 holding ENERGY once the round is decided
  logic [24:0]        s2_q [16];
  logic [43:0]        s4_q [16];
  logic [15:0]        stale_q;
  logic [3:0]         read_code;
  logic [24:0]        s2_read;
  logic [43:0]        s4_read;
  logic               write_en;
  logic               write_s2;
  logic [3:0]         write_code;
  logic [24:0]        write_s2_data;
  logic [43:0]        write_s4_data;

  // statistics pipeline
  logic               valid_q [5];
  logic [3:0]         code_q  [5];
  logic [31:0]        update_q;
  logic [31:0]        real_sum;
  logic [31:0]        real_carry;
  logic [31:0]        imag_sum;
  logic [31:0]        imag_carry;
  logic [31:0]        real_sum_q;
  logic [31:0]        real_carry_q;
  logic [31:0]        imag_sum_q;
  logic [31:0]        imag_carry_q;
  logic [31:0]        power_sum;
  logic [31:0]        power_carry;
  logic [31:0]        power;
  logic [19:0]        scaled_q;
  logic [19:0]        scaled_d_q;
  logic [19:0]        scaled_e_q;
  logic [19:0]        square_in;
  logic [39:0]        square_sum;
  logic [39:0]        square_carry;
  logic [39:0]        square_sum_q;
  logic [39:0]        square_carry_q;
  logic [39:0]        square_q;
  logic [24:0]        old_s2_q;
  logic [43:0]        old_s4_q;
  logic [24:0]        new_s2;
  logic [43:0]        new_s4;
  logic               forward;

  // decision datapath
  logic               mul_step;
  logic               mul_high;
  logic [31:0]        mul_a;
  logic [15:0]        mul_b;
  logic [47:0]        product;
  logic [31:0]        threshold_q;
  logic [18:0]        noise42_q;
  logic [24:0]        sel_s2_q;
  logic [25:0]        sel_s4_q;
  logic [15:0]        sel_g_q;
  logic [5:0]         sel_amount_q;
  logic [3:0]         sel_code_q;
  logic               sel_member_q;
  logic [3:0]         back_code_q;
  logic               back_member_q;
  logic [18:0]        excess;
  logic [15:0]        corrected_q;
  logic               positive_q;
  logic [25:0]        fourth;
  logic [38:0]        moment;
  logic [38:0]        moment_base;
  logic [38:0]        moment_square;
  logic [25:0]        moment_fourth;
  logic [38:0]        moment_sum;
  logic [38:0]        moment_next;
  logic [39:0]        coarse_source;
  logic [5:0]         coarse_amount;
  logic [61:0]        coarse;
  logic [39:0]        coarse_q;
  logic               coarse_high_q;
  logic [2:0]         fine_q;
  logic               round_q;
  logic [39:0]        fine;
  logic [33:0]        rounded;
  logic [31:0]        energy_q;
  logic [15:0]        pass_q;
  logic [15:0]        kurt_q;
  logic [15:0]        remaining_q;
  logic [3:0]         scan_code_q;
  logic               scan_valid_q;
  logic [31:0]        low_q;
  logic [31:0]        high_q;
  logic               group_ok_q;
  logic               group_any_q;
  logic [15:0]        group;
  logic [7:0]         flags_q;
  logic [15:0]        next_set_q;
  logic               decided_q;
  logic [12:0]        previous_q [16];
  logic [4:0]         lead;
  logic [4:0]         drop;
  logic [31:0]        previous;
  logic [32:0]        difference;
  logic [31:0]        change;
  logic               moved;
  logic               settled_q;

  // result frame
  logic               frame_done_q;
  logic [15:0]        mask_q;
  logic [1:0]         rounds_q;
  logic [1:0]         tag_q;
  logic               realign_q;

  // update path: squares of both parts
  always_ff @(posedge clk) begin
    update_q <= upd_d;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 5; i++) begin
        valid_q[i] <= 1'b0;
      end
    end else begin
      valid_q[0] <= upd_valid;
      for (int i = 1; i < 5; i++) begin
        valid_q[i] <= valid_q[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    code_q[0] <= upd_code;
    for (int i = 1; i < 5; i++) begin
      code_q[i] <= code_q[i-1];
    end
  end

  bcd_square #(.WIDTH(16), .SIGNED(1'b1)) u_square_real (
    .value (update_q[15:0]),
    .sum   (real_sum),
    .carry (real_carry)
  );

  bcd_square #(.WIDTH(16), .SIGNED(1'b1)) u_square_imag (
    .value (update_q[31:16]),
    .sum   (imag_sum),
    .carry (imag_carry)
  );

  always_ff @(posedge clk) begin
    real_sum_q <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q <= imag_sum;
    imag_carry_q <= imag_carry;
  end

  // P = I^2 + Q^2 reaches 2^31 only for -32768 in both parts, so 32 bits hold it
  bcd_csa_tree #(.ROWS(4), .WIDTH(32)) u_power (
    .rows  ({imag_carry_q, imag_sum_q, real_carry_q, real_sum_q}),
    .sum   (power_sum),
    .carry (power_carry)
  );

  assign power = power_sum + power_carry;

  always_ff @(posedge clk) begin
    scaled_q <= power[31:12];
    scaled_d_q <= scaled_q;
    scaled_e_q <= scaled_d_q;
  end

  // (P >> 12)^2 in updates. In the decision y^2, z^2 and G^2, each held for the two steps that use it.
  always_comb begin
    square_in = scaled_q;
    if (state_q == ENERGY) begin
      case (phase)
        3'd5: square_in = 20'(corrected_q + energy_q[15:0]);
        3'd3, 3'd4: square_in = 20'(sel_g_q);
        default: square_in = 20'(corrected_q);
      endcase
    end
  end

  bcd_square #(.WIDTH(20), .SIGNED(1'b0)) u_square_scaled (
    .value (square_in),
    .sum   (square_sum),
    .carry (square_carry)
  );

  always_ff @(posedge clk) begin
    square_sum_q <= square_sum;
    square_carry_q <= square_carry;
    square_q <= square_sum_q + square_carry_q;
  end

  // read, add and write back. An update right behind one of the same code takes the new sums.
  assign read_code = (state_q == ENERGY) ? slot[3:0] : (state_q == SCAN) ? scan_code_q : code_q[3];
  assign s2_read = s2_q[read_code] & {25{~stale_q[read_code]}};
  assign s4_read = s4_q[read_code] & {44{~stale_q[read_code]}};
  assign forward = valid_q[4] && code_q[4] == code_q[3];
  assign new_s2 = old_s2_q + 25'(scaled_e_q);
  assign new_s4 = old_s4_q + 44'(square_q);

  // old_s4_q is idle while ENERGY runs, so it carries the moment sum of the decision
  always_ff @(posedge clk) begin
    old_s2_q <= forward ? new_s2 : s2_read;
    if (state_q == ENERGY) begin
      old_s4_q <= 44'(moment_next);
    end else begin
      old_s4_q <= forward ? new_s4 : s4_read;
    end
  end

  // one write port: updates, the energy of each code, and the clear at slot start
  always_comb begin
    write_en = 1'b0;
    write_s2 = 1'b0;
    write_code = code_q[4];
    write_s2_data = new_s2;
    write_s4_data = new_s4;
    if (state_q == CLEAR) begin
      write_en = 1'b1;
      write_code = count_q[3:0];
      write_s4_data = '0;
    end else if (state_q == ENERGY) begin
      write_en = (phase == 3'd1) && (slot != 5'd0) && (slot <= 5'd16);
      write_code = back_code_q;
      write_s4_data = 44'(energy_q);
    end else if (valid_q[4]) begin
      write_en = 1'b1;
      write_s2 = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (write_en && write_code == 4'(k)) begin
        s4_q[k] <= write_s4_data;
        if (write_s2) begin
          s2_q[k] <= write_s2_data;
        end
      end
    end
  end

  // S2 and S4 read as zero until written in the round
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_q <= '1;
    end else if (slot_start || round_start) begin
      stale_q <= '1;
    end else if (write_en && state_q != CLEAR) begin
      stale_q[write_code] <= 1'b0;
    end
  end

  // decision sequence, six cycles a code in ENERGY
  assign phase = phase_q;
  assign slot = count_q[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else if (state_q == ENERGY && phase_q != 3'd5) begin
      phase_q <= phase_q + 3'd1;
    end else begin
      phase_q <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      count_q <= '0;
      shift_q <= '0;
    end else if (slot_start) begin
      state_q <= CLEAR;
      count_q <= '0;
    end else begin
      count_q <= count_q + 7'd1;
      case (state_q)
        CLEAR: begin
          if (count_q == 7'd15) begin
            state_q <= IDLE;
          end
        end
        WAIT: begin
          if (count_q == 7'd7) begin
            state_q <= ENERGY;
            count_q <= '0;
          end
        end
        ENERGY: begin
          count_q <= count_q + 7'(phase_q == 3'd5);
          if (count_q == 7'd17 && phase_q == 3'd0) begin
            state_q <= GROUP;
            shift_q <= '0;
          end
        end
        GROUP: begin
          state_q <= SCAN;
        end
        SCAN: begin
          count_q <= '0;
          if (remaining_q == '0 && !scan_valid_q) begin
            if (group_any_q && group_ok_q) begin
              state_q <= RATIO;
            end else begin
              state_q <= (shift_q == 3'd7) ? IDLE : GROUP;
              shift_q <= shift_q + 3'd1;
            end
          end
        end
        RATIO: begin
          if (count_q == 7'd3) begin
            state_q <= (shift_q == 3'd7) ? IDLE : GROUP;
            shift_q <= shift_q + 3'd1;
          end
        end
        default: begin
          if (round_end) begin
            state_q <= WAIT;
            count_q <= '0;
          end
        end
      endcase
    end
  end

  // Multiplier slots. WAIT forms CODE_THR * N and 42 * N. ENERGY takes three products a code, each
  // low then high: S2 * G of this code, SF1_KURT * z^2 of the one before, and (S4 >> 18) * (G^2 >> 7)
  // of this code, whose high step falls in the next code's first cycle.
  always_comb begin
    mul_step = 1'b0;
    mul_high = 1'b0;
    mul_a = 32'(noise);
    mul_b = cfg.code_thr;
    case (state_q)
      WAIT: begin
        mul_step = (count_q < 7'd4);
        mul_high = count_q[0];
        if (count_q[1]) begin
          mul_b = 16'd42;
        end
      end
      ENERGY: begin
        mul_high = ~phase[0];
        case (phase)
          3'd1, 3'd2: begin
            mul_step = (slot < 5'd16);
            mul_a = 32'(sel_s2_q);
            mul_b = sel_g_q;
          end
          3'd3, 3'd4: begin
            mul_step = (slot != 5'd0) && (slot <= 5'd16);
            mul_a = square_q[31:0];
            mul_b = cfg.sf1_kurt;
          end
          3'd5: begin
            mul_step = (slot < 5'd16);
            mul_a = 32'(sel_s4_q);
            mul_b = square_q[22:7];
          end
          default: begin
            mul_step = (slot != 5'd0) && (slot <= 5'd16);
            mul_a = 32'(sel_s4_q);
            mul_b = square_q[22:7];
          end
        endcase
      end
      RATIO: begin
        mul_step = (count_q < 7'd2);
        mul_high = count_q[0];
        mul_a = low_q;
        mul_b = cfg.sf1_ratio;
      end
      default: begin
      end
    endcase
  end

  bcd_multiplier u_multiplier (
    .clk     (clk),
    .step    (mul_step),
    .high    (mul_high),
    .a       (mul_a),
    .b       (mul_b),
    .product (product)
  );

  always_ff @(posedge clk) begin
    if (state_q == WAIT && count_q == 7'd3) begin
      threshold_q <= product[31:0];
    end
    if (state_q == WAIT && count_q == 7'd5) begin
      noise42_q <= product[21:3];
    end
  end

  // per code, every six cycles: select, then shift, round and clamp v in cycle 2 and the energy in cycle 5
  always_ff @(posedge clk) begin
    if (state_q == ENERGY && phase == 3'd0) begin
      sel_s2_q <= s2_read;
      sel_s4_q <= s4_read[43:18];
      sel_g_q <= (cur_set[slot[3:0]] && !gval[slot[3:0]][15]) ? gval[slot[3:0]] : 16'd0;
      sel_amount_q <= 6'd45 - 6'(qexp[slot[3:0]]) - 6'({rs, 1'b0});
      sel_code_q <= slot[3:0];
      sel_member_q <= cur_set[slot[3:0]];
      back_code_q <= sel_code_q;
      back_member_q <= sel_member_q;
    end
    if (state_q == ENERGY && (phase == 3'd1 || phase == 3'd4)) begin
      coarse_q <= coarse[39:0];
      coarse_high_q <= |coarse[61:40];
      fine_q <= coarse_amount[2:0];
      round_q <= (coarse_amount > 6'd21);
    end
    if (state_q == ENERGY && (phase == 3'd2 || phase == 3'd5)) begin
      if (coarse_high_q || fine[39:33] != '0 || rounded[33]) begin
        energy_q <= 32'hffff_ffff;
      end else begin
        energy_q <= rounded[32:1];
      end
    end
  end

  // rshr by 24 - Q - 2 RS is taken as a right shift of the product times 2^22 by 45 - Q - 2 RS,
  // which leaves one bit below the result for rounding and covers left shifts too. The same shifter
  // forms v = rshr(42 N, Q + 2 RS - 4) two cycles after each select.
  assign coarse_source = (phase == 3'd1) ? 40'({noise42_q, 3'd0}) : product[39:0];
  assign coarse_amount = (phase == 3'd1) ? 6'd62 - sel_amount_q : sel_amount_q;
  assign coarse = {coarse_source, 22'd0} >> {coarse_amount[5:3], 3'd0};
  assign fine = coarse_q >> fine_q;
  assign rounded = {1'b0, fine[32:0]} + 34'(round_q);

  // y = G S2 >> 20 and z = y - v, v still in energy_q, which also gives y back one cycle later
  assign excess = {3'b000, product[35:20]} - {1'b0, energy_q[17:0]};

  always_ff @(posedge clk) begin
    if (state_q == ENERGY && phase == 3'd4) begin
      corrected_q <= excess[15:0];
      positive_q <= !excess[18] && excess != '0;
    end
  end

  // 672 f + 32 z^2 - 32 y^2 of the code before: y^2 in cycle 1, f in cycle 2, z^2 in cycle 3.
  // A code with z <= 0 starts from 2^38 - 1 instead of 32 y^2, which leaves the sum negative.
  assign moment = old_s4_q[38:0];
  assign fourth = product[40:15];
  assign moment_base = (phase == 3'd2) ? ~moment : moment;
  assign moment_square = (phase == 3'd3) ? 39'(square_q[31:0]) << 5 : 39'd0;
  assign moment_fourth = (phase == 3'd2) ? fourth : 26'd0;
  assign moment_sum = moment_base + moment_square + (39'(moment_fourth) << 9) + (39'(moment_fourth) << 7)
                      + (39'(moment_fourth) << 5) + 39'(phase == 3'd2);

  always_comb begin
    if (phase != 3'd1) begin
      moment_next = moment_sum;
    end else if (positive_q) begin
      moment_next = 39'(square_q[31:0]) << 5;
    end else begin
      moment_next = 39'h3f_ffff_ffff;
    end
  end

  // energy and pass a code after its select, the moment test two codes after
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_q <= '0;
      kurt_q <= '0;
    end else if (state_q == ENERGY) begin
      if (phase == 3'd1 && slot != 5'd0 && slot <= 5'd16) begin
        pass_q[back_code_q] <= back_member_q && (energy_q > threshold_q);
      end
      if (phase == 3'd0 && slot >= 5'd2) begin
        kurt_q[4'(slot - 5'd2)] <= !moment[38] && (product <= 48'(moment[37:0]));
      end
    end
  end

  // Energies of the previous round in code order, shifted once for every code decided. Each keeps
  // its eight leading bits and the number of bits dropped below them, which is enough for a test
  // at a quarter of the energy and saves 300 registers.
  always_comb begin
    lead = '0;
    for (int i = 0; i < 32; i++) begin
      if (energy_q[i]) begin
        lead = 5'(i);
      end
    end
  end

  assign drop = (lead > 5'd7) ? lead - 5'd7 : 5'd0;

  always_ff @(posedge clk) begin
    if (state_q == ENERGY && phase == 3'd1 && slot != 5'd0 && slot <= 5'd16) begin
      for (int k = 0; k < 15; k++) begin
        previous_q[k] <= previous_q[k+1];
      end
      previous_q[15] <= {drop, 8'(energy_q >> drop)};
    end
  end

  assign previous = 32'(previous_q[0][7:0]) << previous_q[0][12:8];
  assign difference = {1'b0, energy_q} - {1'b0, previous};
  assign change = difference[32] ? 32'(-difference) : difference[31:0];
  assign moved = {change, 2'b00} > {2'b00, energy_q};

  // a kept code whose energy moved by more than a quarter keeps the loop going, from round 1 on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled_q <= 1'b1;
    end else if (state_q == WAIT) begin
      settled_q <= 1'b1;
    end else if (state_q == ENERGY && phase == 3'd1 && slot != 5'd0 && slot <= 5'd16) begin
      if (back_member_q && energy_q > threshold_q && moved) begin
        settled_q <= 1'b0;
      end
    end
  end

  assign settled = settled_q;

  // SF1 per shift: every candidate passes, and the energies and moments agree
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      group[k] = active[k] && (cfg.code_map[k][2:0] == shift_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining_q <= '0;
      scan_valid_q <= 1'b0;
      group_ok_q <= 1'b0;
      group_any_q <= 1'b0;
      flags_q <= '0;
    end else if (slot_start) begin
      flags_q <= '0;
      scan_valid_q <= 1'b0;
    end else begin
      if (state_q == GROUP) begin
        remaining_q <= group;
        group_ok_q <= 1'b1;
        group_any_q <= (group != '0);
        flags_q[shift_q] <= 1'b0;
      end
      if (state_q == SCAN) begin
        scan_valid_q <= (remaining_q != '0);
        if (remaining_q != '0) begin
          remaining_q[lowest(remaining_q)] <= 1'b0;
        end
        if (scan_valid_q) begin
          group_ok_q <= group_ok_q & pass_q[scan_code_q] & kurt_q[scan_code_q];
        end
      end
      if (state_q == RATIO && count_q == 7'd3) begin
        flags_q[shift_q] <= keep[shift_q] && (product >= {12'd0, high_q, 4'd0});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == GROUP) begin
      low_q <= '1;
      high_q <= '0;
    end
    if (state_q == SCAN) begin
      scan_code_q <= lowest(remaining_q);
      if (scan_valid_q) begin
        if (s4_read[31:0] < low_q) begin
          low_q <= s4_read[31:0];
        end
        if (s4_read[31:0] > high_q) begin
          high_q <= s4_read[31:0];
        end
      end
    end
  end

  // decision out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided_q <= 1'b0;
      next_set_q <= '0;
    end else if (slot_start) begin
      decided_q <= 1'b0;
      next_set_q <= '0;
    end else begin
      decided_q <= 1'b0;
      if ((state_q == SCAN && remaining_q == '0 && !scan_valid_q && !(group_any_q && group_ok_q)) ||
          (state_q == RATIO && count_q == 7'd3)) begin
        if (shift_q == 3'd7) begin
          decided_q <= 1'b1;
          next_set_q <= pass_q & cur_set;
        end
      end
    end
  end

  assign decided = decided_q;
  assign next_set = next_set_q;

  // result frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done_q <= 1'b0;
      mask_q <= '0;
      rounds_q <= '0;
      tag_q <= '0;
      realign_q <= 1'b0;
    end else if (slot_start) begin
      frame_done_q <= 1'b0;
    end else if (finish) begin
      frame_done_q <= 1'b1;
      mask_q <= next_set_q;
      rounds_q <= rounds;
      tag_q <= tag;
      realign_q <= realign;
    end
  end

  assign frame_done = frame_done_q;
  assign frame_word[0] = {3'd0, realign_q, rounds_q, tag_q, flags_q, mask_q};

  for (genvar k = 0; k < 16; k++) begin : g_energy_word
    assign frame_word[k+1] = s4_q[k][31:0];
  end

endmodule
