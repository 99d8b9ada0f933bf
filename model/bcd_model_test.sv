module bcd_model_test;

  import bcd_model::*;
  import bcd_slots::*;

  bcd_slot_gen   gen;
  bcd_slot_model model;
  int            failures;
  int            passes;

  function void check(logic ok, string what);
    if (ok) begin
      passes++;
    end else begin
      failures++;
      $display("MODEL FAIL %s", what);
    end
  endfunction

  // rounding, saturation and bit length
  task automatic arithmetic_checks();
    check(rshr(5, 1) == 3, "rshr(5,1)");
    check(rshr(-5, 1) == -2, "rshr(-5,1)");
    check(rshr(-6, 2) == -1, "rshr(-6,2)");
    check(rshr(-7, 2) == -2, "rshr(-7,2)");
    check(rshr(3, 0) == 3, "rshr(3,0)");
    check(rshr(-3, -2) == -12, "rshr(-3,-2)");
    check(rshr(64'sh7_0000_0000, -14) == 64'sh1_c000_0000_0000, "rshr left 14");
    check(sat(40000, 16) == 32767, "sat high");
    check(sat(-40000, 16) == -32768, "sat low");
    check(sat(-32768, 16) == -32768, "sat edge");
    check(sat(64'sh0800_0000, 28) == 64'sh07ff_ffff, "sat 28");
    check(usat(-1, 16) == 0, "usat low");
    check(usat(64'sh1_0000_0000, 32) == 64'shffff_ffff, "usat 32");
    check(bitlen(0) == 0 && bitlen(1) == 1 && bitlen(255) == 8 && bitlen(256) == 9, "bitlen");
    check(bitlen(32768) == 16, "bitlen 32768");
  endtask

  // a slot with known codes: those sent must be kept and the silent candidates pruned
  task automatic detection_trial(int trial, int shifts, int sent_codes, int silent_codes, real level,
                                 logic strict, output logic exact);
    bcd_plan     plan;
    bcd_slot     slot;
    config_t     cfg;
    frame_t      frame;
    int          map [16];
    int          order [16];
    int          present [8];
    logic [15:0] sent;
    logic [15:0] silent;
    logic [7:0]  present_mask;
    int          agree;
    int          symbols;
    int          other;
    real         ratio;
    real         worst_ratio;
    logic        ok;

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
      do present[i] = gen.rng.below(8); while (present_mask[present[i]]);
      present_mask[present[i]] = 1'b1;
      plan.shift_gain[present[i]] = level * (0.85 + 0.3 * gen.rng.uniform());
    end
    sent = '0;
    silent = '0;
    for (int i = 0; i < sent_codes + silent_codes; i++) begin
      map[order[i]] = present[i % shifts];
      plan.data_shift[order[i]] = present[i % shifts];
      if (i < sent_codes) begin
        sent[order[i]] = 1'b1;
        plan.amplitude[order[i]] = 1.0 / level;
      end else begin
        silent[order[i]] = 1'b1;
      end
    end
    cfg = gen.default_config(map);
    slot = gen.make_slot(plan, cfg, 2'(trial));
    model.run(slot.chips, slot.chan, cfg, slot.tag, 1'b0, frame);

    agree = 0;
    symbols = 0;
    worst_ratio = 1.0;
    for (int k = 0; k < 16; k++)
      if (sent[k]) begin
        for (int n = 0; n < 44; n++) begin
          symbols += 2;
          agree += ((model.est_re[k][n] < 0) == slot.symbol_negative[k][n][0]);
          agree += ((model.est_im[k][n] < 0) == slot.symbol_negative[k][n][1]);
        end
        ratio = real'(model.energy[k]) / slot.expected_energy[k];
        if ((ratio - 1.0) * (ratio - 1.0) > (worst_ratio - 1.0) * (worst_ratio - 1.0))
          worst_ratio = ratio;
      end
    ok = model.keep == present_mask && frame[0][15:0] == sent && frame[0][25:24] == 2'(trial);
    $display("trial %0d: shifts %02h kept %02h sent %04h silent %04h final %04h rounds %0d rs %0d symbols %0d/%0d energy ratio %.3f",
             trial, present_mask, model.keep, sent, silent, model.final_set, model.rounds, model.rs,
             agree, symbols, worst_ratio);
    exact = ok && agree >= symbols * 97 / 100 && worst_ratio > 0.5 && worst_ratio < 1.6;
    if (strict) begin
      check(ok, $sformatf("trial %0d detection", trial));
      check(agree >= symbols * 97 / 100, $sformatf("trial %0d symbol decisions", trial));
      check(worst_ratio > 0.5 && worst_ratio < 1.6, $sformatf("trial %0d energy scale", trial));
      if (!ok)
        $display("%s", model.summary());
    end
  endtask

  // an SF1 burst on one shift, or equal-power QPSK codes on it
  task automatic sf1_trial(int trial, logic burst, int mapped, output logic flagged);
    bcd_plan plan;
    bcd_slot slot;
    config_t cfg;
    frame_t  frame;
    int      map [16];
    int      shift;

    plan = new();
    shift = gen.rng.below(8);
    plan.shift_gain[shift] = 1.0;
    for (int k = 0; k < 16; k++) begin
      map[k] = (k < mapped) ? shift : -1;
      plan.data_shift[k] = shift;
      if (!burst)
        plan.amplitude[k] = 1.0;
    end
    if (burst) begin
      plan.sf1_shift = shift;
      plan.sf1_amplitude = 4.0;
    end
    cfg = gen.default_config(map);
    slot = gen.make_slot(plan, cfg, 2'(trial));
    model.run(slot.chips, slot.chan, cfg, slot.tag, 1'b0, frame);
    flagged = frame[0][16 + shift];
    $display("sf1 trial %0d: %s on shift %0d, %0d codes mapped: final %04h flags %02h rounds %0d",
             trial, burst ? "burst" : "near miss", shift, mapped, model.final_set, model.flags, model.rounds);
    for (int k = 0; k < mapped; k++)
      $display("  code %0d energy %0d kurtosis %.2f", k, model.energy[k],
               (model.sum2[k] > 0) ? 42.0 * real'(model.sum4[k]) / (real'(model.sum2[k]) * real'(model.sum2[k])) : 0.0);
  endtask

  // Two codes on one shift at the low-SNR operating point, where the estimate noise is half the
  // code's power, as equal-power QPSK codes or as an SF1 burst. The uncorrected test is applied to
  // the same sums for comparison.
  task automatic low_snr_trial(int trial, logic burst, output logic flagged, output logic raw_flagged,
                               output real ratio, output real load);
    bcd_plan plan;
    bcd_slot slot;
    config_t cfg;
    frame_t  frame;
    int      map [16];
    int      shift;
    int      codes [2];
    real     s;
    real     s2c;
    real     s4c;
    logic    raw;

    plan = new();
    shift = gen.rng.below(8);
    plan.shift_gain[shift] = 1.0;
    plan.noise_sigma = 3.9;
    codes[0] = 3;
    codes[1] = 9;
    for (int k = 0; k < 16; k++) begin
      map[k] = (k == codes[0] || k == codes[1]) ? shift : -1;
      plan.data_shift[k] = shift;
      if (!burst && map[k] >= 0)
        plan.amplitude[k] = 0.25;
    end
    if (burst) begin
      plan.sf1_shift = shift;
      plan.sf1_amplitude = 1.0;
    end
    cfg = gen.make_config(map, 4, 64, 48, 22);
    slot = gen.make_slot(plan, cfg, 2'(trial));
    model.run(slot.chips, slot.chan, cfg, slot.tag, 1'b0, frame);
    flagged = frame[0][16 + shift];

    raw = model.keep[shift] && model.energy[codes[0]] * 16 <= longint'(cfg.sf1_ratio) * model.energy[codes[1]]
          && model.energy[codes[1]] * 16 <= longint'(cfg.sf1_ratio) * model.energy[codes[0]];
    ratio = 0.0;
    load = 0.0;
    foreach (codes[i]) begin
      raw &= model.pass[codes[i]] && 672 * (model.sum4[codes[i]] >>> 18)
             >= longint'(cfg.sf1_kurt) * (model.sum2[codes[i]] >>> 9) * (model.sum2[codes[i]] >>> 9);
      s = real'(model.noise) * (2.0 ** (24 - model.qexp[codes[i]] - 2 * model.rs)) / real'(model.gain[codes[i]]);
      s2c = real'(model.sum2[codes[i]]) - 42.0 * s;
      s4c = real'(model.sum4[codes[i]]) - 4.0 * s * real'(model.sum2[codes[i]]) + 84.0 * s * s;
      ratio += 0.5 * 42.0 * s4c / (s2c * s2c);
      load += 0.5 * real'(model.energy[codes[i]]) / real'(model.noise);
    end
    raw_flagged = raw;
  endtask

  initial begin
    int   seed;
    int   flagged_bursts;
    int   flagged_misses;
    logic flagged;
    frame_t frame;
    bcd_plan plan;
    bcd_slot slot;
    config_t cfg;
    int   map [16];
    int   sent;
    int   silent;
    int   loaded_exact;
    logic exact;

    failures = 0;
    passes = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    gen = new(64'(seed));
    model = new();

    arithmetic_checks();

    for (int trial = 0; trial < 40; trial++) begin
      sent = 1 + (trial * 5) % 12;
      silent = 1 + trial % 4;
      if (trial % 4 == 3 && sent + silent > 10)
        sent = 10 - silent;
      detection_trial(trial, 1 + trial % 4, sent, silent, 1.0, 1'b1, exact);
    end
    detection_trial(40, 2, 3, 2, 12.0, 1'b1, exact);
    detection_trial(41, 3, 6, 2, 0.5, 1'b1, exact);

    // sixteen candidates on four shifts are beyond what two sweeps a round resolve every time
    loaded_exact = 0;
    for (int trial = 42; trial < 50; trial++) begin
      detection_trial(trial, 4, 12, 4, 1.0, 1'b0, exact);
      loaded_exact += exact;
    end
    $display("loaded: %0d of 8 slots with sixteen candidates on four shifts resolved exactly", loaded_exact);
    check(loaded_exact >= 3, "loaded slots");

    // no candidate: every shift below its threshold
    plan = new();
    for (int k = 0; k < 16; k++)
      map[k] = k % 8;
    cfg = gen.default_config(map);
    slot = gen.make_slot(plan, cfg, 2'd3);
    model.run(slot.chips, slot.chan, cfg, slot.tag, 1'b1, frame);
    check(frame[0] == 32'h1300_0000 && model.rounds == 0, $sformatf("empty slot word 0 %08h", frame[0]));

    flagged_bursts = 0;
    flagged_misses = 0;
    for (int trial = 0; trial < 6; trial++) begin
      sf1_trial(trial, 1'b1, (trial % 2 == 0) ? 16 : 4, flagged);
      flagged_bursts += flagged;
      sf1_trial(trial, 1'b0, (trial % 2 == 0) ? 16 : 4, flagged);
      flagged_misses += flagged;
    end
    $display("sf1: %0d of 6 bursts flagged, %0d of 6 near misses flagged", flagged_bursts, flagged_misses);
    check(flagged_bursts >= 4, "sf1 bursts flagged");
    check(flagged_misses == 0, "sf1 near misses not flagged");

    begin
      int   qpsk_flagged;
      int   qpsk_raw;
      int   burst_flagged;
      int   burst_raw;
      real  qpsk_ratio;
      real  burst_ratio;
      real  qpsk_load;
      real  burst_load;
      real  ratio;
      real  load;
      logic raw_flagged;
      qpsk_flagged = 0;
      qpsk_raw = 0;
      burst_flagged = 0;
      burst_raw = 0;
      qpsk_ratio = 0.0;
      burst_ratio = 0.0;
      qpsk_load = 0.0;
      burst_load = 0.0;
      for (int trial = 0; trial < 100; trial++) begin
        low_snr_trial(trial, 1'b0, flagged, raw_flagged, ratio, load);
        qpsk_flagged += flagged;
        qpsk_raw += raw_flagged;
        qpsk_ratio += ratio / 100.0;
        qpsk_load += load / 100.0;
        low_snr_trial(trial, 1'b1, flagged, raw_flagged, ratio, load);
        burst_flagged += flagged;
        burst_raw += raw_flagged;
        burst_ratio += ratio / 100.0;
        burst_load += load / 100.0;
      end
      $display("low snr sf1: QPSK pairs ENERGY %.0f N, flagged %0d of 100 (uncorrected %0d), ratio %.2f; bursts ENERGY %.0f N, flagged %0d of 100 (uncorrected %0d), ratio %.2f",
               qpsk_load, qpsk_flagged, qpsk_raw, qpsk_ratio, burst_load, burst_flagged, burst_raw, burst_ratio);
      check(qpsk_flagged <= 2 && qpsk_raw >= 50, "low snr QPSK pairs not flagged");
      check(burst_flagged >= 60, "low snr bursts flagged");
    end

    $display("%0d passed, %0d failed", passes, failures);
    if (failures != 0)
      $error("model self-test failed");
    $finish(0);
  end

endmodule
