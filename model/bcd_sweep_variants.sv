module bcd_sweep_variants;

  import bcd_model::*;
  import bcd_slots::*;

  typedef enum int {
    SPECIFIED,
    STRONGEST_FIRST,
    SYMMETRIC,
    CODE_MAJOR,
    MATCHED_START,
    RELAXED_125,
    RELAXED_150,
    THREE_SWEEPS,
    FOUR_SWEEPS,
    FIVE_SWEEPS,
    SET_HOLDS,
    SECOND_ROUND,
    THREE_ROUNDS,
    SETTLED_8
  } schedule_t;

  localparam int SCHEDULES = 14;
  localparam int TRIALS = 30;

  class schedule_model extends bcd_slot_model;
    schedule_t schedule;
    int        order [16];
    int        sweep_count;
    real       relaxation;

    // codes by falling matched-filter energy, or by index
    function void code_order();
      longint strength [16];
      for (int k = 0; k < code_count; k++) begin
        order[k] = k;
        strength[k] = 0;
        for (int n = 0; n < symbol_count; n++)
          strength[k] += (mf_re[k][n] * mf_re[k][n] + mf_im[k][n] * mf_im[k][n]) >>> 6;
      end
      if (schedule == STRONGEST_FIRST)
        for (int i = 0; i < code_count; i++)
          for (int j = i + 1; j < code_count; j++)
            if (strength[order[j]] > strength[order[i]])
              {order[i], order[j]} = {order[j], order[i]};
    endfunction

    // The specification's update, then a step of the relaxation factor from the old estimate. The
    // statistics are taken here, after the step.
    function void relaxed_update(int k, int n, logic [15:0] set, logic accumulate);
      longint old_re;
      longint old_im;
      longint power;
      old_re = est_re[k][n];
      old_im = est_im[k][n];
      update(k, n, set, 1'b0);
      if (relaxation != 1.0) begin
        est_re[k][n] = sat(old_re + longint'($floor(relaxation * real'(est_re[k][n] - old_re) + 0.5)), 16);
        est_im[k][n] = sat(old_im + longint'($floor(relaxation * real'(est_im[k][n] - old_im) + 0.5)), 16);
      end
      if (accumulate && n % field_symbols <= 20) begin
        power = est_re[k][n] * est_re[k][n] + est_im[k][n] * est_im[k][n];
        sum2[k] += power >>> 12;
        sum4[k] += (power >>> 12) * (power >>> 12);
      end
    endfunction

    function void scheduled_sweeps();
      logic [15:0] set;
      logic [15:0] next_set;
      int          symbol;
      longint      previous [16];
      logic        settled;
      int          tolerance;
      sweep_count = 2;
      if (schedule == THREE_SWEEPS)
        sweep_count = 3;
      if (schedule == FOUR_SWEEPS)
        sweep_count = 4;
      if (schedule == FIVE_SWEEPS)
        sweep_count = 5;
      relaxation = 1.0;
      if (schedule == RELAXED_125)
        relaxation = 1.25;
      if (schedule == RELAXED_150)
        relaxation = 1.5;

      // starting estimates
      for (int k = 0; k < code_count; k++)
        for (int n = 0; n < symbol_count; n++)
          if (schedule == MATCHED_START) begin
            est_re[k][n] = sat(rshr(4096 * mf_re[k][n] * recip[k], 25), 16);
            est_im[k][n] = sat(rshr(4096 * mf_im[k][n] * recip[k], 25), 16);
          end else begin
            est_re[k][n] = 0;
            est_im[k][n] = 0;
          end
      for (int k = 0; k < code_count; k++) begin
        sum2[k] = 0;
        sum4[k] = 0;
        energy[k] = 0;
      end
      pass = '0;
      kurt = '0;
      flags = '0;
      final_set = '0;
      rounds = 0;
      updates = 0;
      for (int r = 0; r < 3; r++)
        round_set[r] = '0;
      code_order();
      if (candidates == '0)
        return;

      // rounds
      set = candidates;
      for (int r = 0; r < 3; r++) begin
        round_set[r] = set;
        rounds = r + 1;
        for (int sweep = 0; sweep < sweep_count; sweep++) begin
          if (sweep == sweep_count - 1)
            for (int k = 0; k < code_count; k++) begin
              sum2[k] = 0;
              sum4[k] = 0;
            end
          if (schedule == CODE_MAJOR) begin
            for (int i = 0; i < code_count; i++)
              if (set[order[i]])
                for (int local_n = 0; local_n < field_symbols; local_n++)
                  for (int f = 0; f < 2; f++)
                    relaxed_update(order[i], field_symbols * f + local_n, set, sweep == sweep_count - 1);
          end else begin
            for (int local_n = 0; local_n < field_symbols; local_n++) begin
              symbol = local_n;
              if (schedule == SYMMETRIC && sweep % 2 == 1)
                symbol = field_symbols - 1 - local_n;
              for (int i = 0; i < code_count; i++)
                if (set[order[i]])
                  for (int f = 0; f < 2; f++)
                    relaxed_update(order[i], field_symbols * f + symbol, set, sweep == sweep_count - 1);
            end
          end
        end
        for (int k = 0; k < code_count; k++)
          previous[k] = leading_bits(energy[k]);
        decide(set);
        next_set = pass;
        final_set = next_set;

        // Loop rules. The specified one runs on while the set or a kept code's energy moves by more
        // than a quarter. SET_HOLDS stops once the set holds, SECOND_ROUND does so from round 1 on.
        tolerance = schedule == SETTLED_8 ? 8 : 4;
        settled = 1'b1;
        for (int k = 0; k < code_count; k++)
          if (next_set[k] && tolerance * (energy[k] > previous[k] ? energy[k] - previous[k] : previous[k] - energy[k]) > energy[k])
            settled = 1'b0;
        if (r == 2)
          break;
        if (schedule == THREE_ROUNDS)
          ;
        else if (schedule == SET_HOLDS) begin
          if (next_set == set)
            break;
        end else if (schedule == SECOND_ROUND) begin
          if (r >= 1 && next_set == set)
            break;
        end else if (r > 0 && next_set == set && settled)
          break;
        set = next_set;
      end
    endfunction

    function void scheduled_run(input bcd_slot slot, input config_t cfg, input schedule_t which, output frame_t words);
      schedule = which;
      load(slot.chips, slot.chan, cfg, slot.tag, 1'b0);
      select_shifts();
      build_responses();
      matched_filter();
      correlate();
      scheduled_sweeps();
      frame(words);
    endfunction
  endclass

  bcd_slot_gen   gen;
  schedule_model model;
  int            good [SCHEDULES][5];
  int            round_sum [SCHEDULES][5];
  real           worst [SCHEDULES][5];
  int            slots [5];
  int            mismatches;

  // groups: symbol_21 plan at delay 8 with chip noise 2.0 and 0.3, and at delay 0 with 0.3, ordinary detection
  // slots, loaded slots
  function void decide_slot(int group, bcd_slot slot, config_t cfg, logic [15:0] sent);
    frame_t reference;
    frame_t words;
    real    error;
    real    largest;
    slots[group]++;
    model.run(slot.chips, slot.chan, cfg, slot.tag, 1'b0, reference);
    for (int s = 0; s < SCHEDULES; s++) begin
      model.scheduled_run(slot, cfg, schedule_t'(s), words);
      round_sum[s][group] += model.rounds;
      if (s == SPECIFIED && words != reference)
        mismatches++;
      largest = 0.0;
      for (int k = 0; k < 16; k++)
        if (sent[k]) begin
          error = 100.0 * (real'(words[1 + k]) - slot.expected_energy[k]) / slot.expected_energy[k];
          if (error < 0.0)
            error = -error;
          if (error > largest)
            largest = error;
        end
      if (largest > worst[s][group])
        worst[s][group] = largest;
      if (words[0][15:0] == sent && (group >= 3 || largest <= 15.0))
        good[s][group]++;
    end
  endfunction

  initial begin
    schedule_t   name;
    int          map [16];
    int          order [16];
    int          present [8];
    config_t     cfg;
    bcd_plan     plan;
    bcd_slot     slot;
    logic [15:0] sent;
    logic [7:0]  present_mask;
    int          shifts;
    int          sent_codes;
    int          silent_codes;
    int          other;
    logic        loaded;
    gen = new(64'd7);
    model = new();
    mismatches = 0;

    // the bench's symbol_21 plan
    for (int k = 0; k < 16; k++)
      map[k] = -1;
    map[0] = 3;
    map[7] = 3;
    map[8] = 3;
    map[9] = 3;
    map[1] = 2;
    map[2] = 4;
    sent = 16'h0287;
    cfg = gen.default_config(map);
    for (int group = 0; group < 3; group++)
      for (int trial = 0; trial < TRIALS; trial++) begin
        plan = new();
        for (int k = 0; k < 16; k++)
          if (map[k] >= 0) begin
            plan.shift_gain[map[k]] = 0.85 + 0.3 * gen.rng.uniform();
            plan.data_shift[k] = map[k];
            if (sent[k])
              plan.amplitude[k] = 1.0;
          end
        plan.shift_gain[3] = 1.0;
        plan.peak[3] = group < 2 ? 8 : 0;
        plan.echo = 0.0;
        plan.noise_sigma = group == 0 ? 2.0 : 0.3;
        plan.amplitude[0] = 6.0;
        slot = gen.make_slot(plan, cfg, 2'(trial));
        decide_slot(group, slot, cfg, sent);
      end

    // detection slots drawn as the model test draws them, the last 40 with 16 candidates on 4 shifts
    for (int trial = 0; trial < 120; trial++) begin
      loaded = trial >= 80;
      shifts = loaded ? 4 : 1 + trial % 4;
      sent_codes = loaded ? 12 : 1 + (trial * 5) % 12;
      silent_codes = loaded ? 4 : 1 + trial % 4;
      if (!loaded && trial % 4 == 3 && sent_codes + silent_codes > 10)
        sent_codes = 10 - silent_codes;
      plan = new();
      for (int k = 0; k < 16; k++) begin
        order[k] = k;
        map[k] = -1;
      end
      for (int k = 15; k > 0; k--) begin
        other = gen.rng.below(k + 1);
        {order[k], order[other]} = {order[other], order[k]};
      end
      present_mask = '0;
      for (int i = 0; i < shifts; i++) begin
        do
          present[i] = gen.rng.below(8);
        while (present_mask[present[i]]);
        present_mask[present[i]] = 1'b1;
        plan.shift_gain[present[i]] = 0.85 + 0.3 * gen.rng.uniform();
      end
      sent = '0;
      for (int i = 0; i < sent_codes + silent_codes; i++) begin
        map[order[i]] = present[i % shifts];
        plan.data_shift[order[i]] = present[i % shifts];
        if (i < sent_codes) begin
          sent[order[i]] = 1'b1;
          plan.amplitude[order[i]] = 1.0;
        end
      end
      cfg = gen.default_config(map);
      slot = gen.make_slot(plan, cfg, 2'(trial));
      decide_slot(loaded ? 4 : 3, slot, cfg, sent);
    end

    // results
    for (int s = 0; s < SCHEDULES; s++) begin
      name = schedule_t'(s);
      $display("schedule %-15s symbol_21 delay 8 noise 2.0: %2d of %0d (%5.1f%%), noise 0.3: %2d of %0d (%5.1f%%), delay 0 noise 0.3: %2d of %0d (%5.1f%%), ordinary: %2d of %0d, loaded: %2d of %0d",
               name.name(), good[s][0], slots[0], worst[s][0], good[s][1], slots[1], worst[s][1], good[s][2], slots[2],
               worst[s][2], good[s][3], slots[3], good[s][4], slots[4]);
      $display("rounds   %-15s symbol_21 %4.2f %4.2f %4.2f, ordinary %4.2f, loaded %4.2f", name.name(),
               real'(round_sum[s][0]) / slots[0], real'(round_sum[s][1]) / slots[1], real'(round_sum[s][2]) / slots[2],
               real'(round_sum[s][3]) / slots[3], real'(round_sum[s][4]) / slots[4]);
    end
    // the specified schedule must reproduce the model, or the other schedules' figures mean nothing
    if (mismatches != 0)
      $fatal(1, "schedule SPECIFIED differs from the model's own frame on %0d slots", mismatches);
    $display("schedule SPECIFIED gives the model's own frame on all %0d slots", slots.sum());
    $finish(0);
  end

endmodule
