package bcd_model;

  typedef logic [31:0] word_t;
  typedef word_t chip_words_t [352];
  typedef word_t chan_words_t [129];
  typedef word_t frame_t [17];

  // configuration copy of a slot, in register units
  typedef struct packed {
    logic [15:0]       shift_thr;
    logic [15:0]       code_thr;
    logic [15:0]       sf1_ratio;
    logic [15:0]       sf1_kurt;
    logic [15:0][4:0]  code_map;
    logic [15:0][31:0] code_chips;
  } config_t;

  // rounding and saturation
  function automatic longint rshr(longint x, int s);
    if (s > 0)
      return (x + (longint'(1) <<< (s - 1))) >>> s;
    if (s == 0)
      return x;
    return x <<< (-s);
  endfunction

  function automatic longint sat(longint x, int w);
    longint hi;
    longint lo;
    hi = (longint'(1) <<< (w - 1)) - 1;
    lo = -(longint'(1) <<< (w - 1));
    if (x > hi)
      return hi;
    if (x < lo)
      return lo;
    return x;
  endfunction

  function automatic longint usat(longint x, int w);
    longint hi;
    hi = (longint'(1) <<< w) - 1;
    if (x > hi)
      return hi;
    if (x < 0)
      return 0;
    return x;
  endfunction

  function automatic int bitlen(longint x);
    int n;
    n = 0;
    while (x > 0) begin
      n++;
      x = x >>> 1;
    end
    return n;
  endfunction

  function automatic longint abs64(longint x);
    return (x < 0) ? -x : x;
  endfunction

  // code chip m of a quarter-turn phase word times a complex value
  function automatic void rotate(input logic [1:0] phase, input longint re, input longint im,
                                 output longint out_re, output longint out_im);
    case (phase)
      2'd0: begin out_re = re;  out_im = im;  end
      2'd1: begin out_re = -im; out_im = re;  end
      2'd2: begin out_re = -re; out_im = -im; end
      default: begin out_re = im; out_im = -re; end
    endcase
  endfunction

  function automatic word_t pack_complex(longint re, longint im);
    word_t w;
    w[15:0] = re[15:0];
    w[31:16] = im[15:0];
    return w;
  endfunction

  class bcd_slot_model;

    // Loop bounds are properties rather than constants, so that the simulator compiles loops instead
    // of unrolling them into megabytes of code.
    int        beat_count;
    int        shift_count;
    int        tap_count;
    int        code_count;
    int        response_length;
    int        symbol_count;
    int        field_symbols;

    // decoded inputs
    longint    chip_re [704];
    longint    chip_im [704];
    longint    tap_re [8][16];
    longint    tap_im [8][16];
    longint    noise;
    config_t   cfg;
    logic [1:0] tag;
    logic      realign;

    // shift selection and responses
    longint    shift_energy [8];
    longint    shift_peak [8];
    logic [7:0]  keep;
    logic [15:0] candidates;
    int        rs;
    longint    resp_re [16][31];
    longint    resp_im [16][31];
    longint    rkk [16];
    int        qexp [16];

    // matched filter and correlations, delta index is delta + 1
    longint    mf_re [16][44];
    longint    mf_im [16][44];
    longint    corr_re [16][16][3];
    longint    corr_im [16][16][3];
    longint    gain [16];
    longint    recip [16];
    // truncated offset-0 correlations of symbol 21 (taps 0 to 15), and their reciprocals
    longint    corr0t_re [16][16];
    longint    corr0t_im [16][16];
    longint    gain_t [16];
    longint    recip_t [16];

    // sweeps and decision
    longint    est_re [16][44];
    longint    est_im [16][44];
    longint    sum2 [16];
    longint    sum4 [16];
    longint    energy [16];
    logic [15:0] pass;
    logic [15:0] kurt;
    logic [15:0] final_set;
    logic [7:0]  flags;
    int        rounds;
    logic [15:0] round_set [3];
    int        updates;

    function new();
      beat_count = 352;
      shift_count = 8;
      tap_count = 16;
      code_count = 16;
      response_length = 31;
      symbol_count = 44;
      field_symbols = 22;
    endfunction

    function void load(input chip_words_t chips, input chan_words_t chan, input config_t config_copy,
                       input logic [1:0] slot_tag, input logic slot_realign);
      for (int b = 0; b < beat_count; b++) begin
        chip_re[2*b]     = longint'($signed(chips[b][7:0]));
        chip_im[2*b]     = longint'($signed(chips[b][15:8]));
        chip_re[2*b + 1] = longint'($signed(chips[b][23:16]));
        chip_im[2*b + 1] = longint'($signed(chips[b][31:24]));
      end
      for (int s = 0; s < shift_count; s++)
        for (int t = 0; t < tap_count; t++) begin
          tap_re[s][t] = longint'($signed(chan[16*s + t][15:0]));
          tap_im[s][t] = longint'($signed(chan[16*s + t][31:16]));
        end
      noise = longint'(chan[128][15:0]);
      cfg = config_copy;
      tag = slot_tag;
      realign = slot_realign;
    endfunction

    function logic [2:0] code_shift(int k);
      return cfg.code_map[k][2:0];
    endfunction

    // shift selection, candidate set and scale
    function void select_shifts();
      longint peak;
      longint limit;
      peak = 0;
      limit = (longint'(cfg.shift_thr) * noise) <<< 8;
      for (int s = 0; s < shift_count; s++) begin
        shift_energy[s] = 0;
        shift_peak[s] = 0;
        for (int t = 0; t < tap_count; t++) begin
          shift_energy[s] += tap_re[s][t] * tap_re[s][t] + tap_im[s][t] * tap_im[s][t];
          if (abs64(tap_re[s][t]) > shift_peak[s])
            shift_peak[s] = abs64(tap_re[s][t]);
          if (abs64(tap_im[s][t]) > shift_peak[s])
            shift_peak[s] = abs64(tap_im[s][t]);
        end
        keep[s] = shift_energy[s] > limit;
        if (keep[s] && shift_peak[s] > peak)
          peak = shift_peak[s];
      end
      for (int k = 0; k < code_count; k++)
        candidates[k] = cfg.code_map[k][4] && keep[code_shift(k)];
      rs = bitlen(peak) - 11;
      if (rs < 0)
        rs = 0;
    endfunction

    // code responses, their energy and row exponents
    function void build_responses();
      longint full_re;
      longint full_im;
      longint part_re;
      longint part_im;
      for (int k = 0; k < code_count; k++) begin
        rkk[k] = 0;
        for (int t = 0; t < response_length; t++) begin
          full_re = 0;
          full_im = 0;
          for (int m = 0; m < tap_count; m++)
            if (t - m >= 0 && t - m <= 15) begin
              rotate(cfg.code_chips[k][2*m +: 2], tap_re[code_shift(k)][t - m],
                     tap_im[code_shift(k)][t - m], part_re, part_im);
              full_re += part_re;
              full_im += part_im;
            end
          resp_re[k][t] = sat(rshr(full_re, rs), 16);
          resp_im[k][t] = sat(rshr(full_im, rs), 16);
          rkk[k] += resp_re[k][t] * resp_re[k][t] + resp_im[k][t] * resp_im[k][t];
        end
        qexp[k] = bitlen(rkk[k]) - 11;
        if (qexp[k] < 8)
          qexp[k] = 8;
      end
    endfunction

    // matched filter, symbol 21 of each field stops at the field's last chip
    function void matched_filter();
      longint acc_re;
      longint acc_im;
      int first;
      int field_end;
      for (int k = 0; k < code_count; k++)
        for (int n = 0; n < symbol_count; n++) begin
          first = 16 * n;
          field_end = 352 * (n / 22) + 351;
          acc_re = 0;
          acc_im = 0;
          for (int t = 0; t < response_length; t++)
            if (first + t <= field_end) begin
              acc_re += resp_re[k][t] * chip_re[first + t] + resp_im[k][t] * chip_im[first + t];
              acc_im += resp_re[k][t] * chip_im[first + t] - resp_im[k][t] * chip_re[first + t];
            end
          mf_re[k][n] = sat(rshr(acc_re, qexp[k] + rs - 8), 16);
          mf_im[k][n] = sat(rshr(acc_im, qexp[k] + rs - 8), 16);
        end
    endfunction

    // correlations at symbol offsets -1, 0 and +1, and reciprocals
    function void correlate();
      longint acc_re;
      longint acc_im;
      int u;
      for (int k = 0; k < code_count; k++)
        for (int j = 0; j < code_count; j++)
          for (int d = -1; d <= 1; d++) begin
            acc_re = 0;
            acc_im = 0;
            for (int t = 0; t < response_length; t++) begin
              u = t - 16 * d;
              if (u >= 0 && u <= 30) begin
                acc_re += resp_re[k][t] * resp_re[j][u] + resp_im[k][t] * resp_im[j][u];
                acc_im += resp_re[k][t] * resp_im[j][u] - resp_im[k][t] * resp_re[j][u];
              end
            end
            corr_re[k][j][d + 1] = sat(rshr(acc_re, qexp[k]), 16);
            corr_im[k][j][d + 1] = sat(rshr(acc_im, qexp[k]), 16);
          end
      // symbol 21 of each field: its matched filter ends at the field's last chip, tap 15
      for (int k = 0; k < code_count; k++)
        for (int j = 0; j < code_count; j++) begin
          acc_re = 0;
          acc_im = 0;
          for (int t = 0; t <= 15; t++) begin
            acc_re += resp_re[k][t] * resp_re[j][t] + resp_im[k][t] * resp_im[j][t];
            acc_im += resp_re[k][t] * resp_im[j][t] - resp_im[k][t] * resp_re[j][t];
          end
          corr0t_re[k][j] = sat(rshr(acc_re, qexp[k]), 16);
          corr0t_im[k][j] = sat(rshr(acc_im, qexp[k]), 16);
        end
      for (int k = 0; k < code_count; k++) begin
        gain[k] = corr_re[k][k][1];
        recip[k] = reciprocal(gain[k]);
        gain_t[k] = corr0t_re[k][k];
        recip_t[k] = reciprocal(gain_t[k]);
      end
    endfunction

    function longint reciprocal(longint g);
      if (g <= 0)
        return 65535;
      return usat((longint'(1) <<< 25) / g, 16);
    endfunction

    // one Gauss-Seidel update of code k at global symbol n
    function void update(int k, int n, logic [15:0] set, logic accumulate);
      longint acc_re;
      longint acc_im;
      longint r_re;
      longint r_im;
      longint d_re;
      longint d_im;
      longint power;
      int field;
      int local_n;
      field = n / 22;
      local_n = n - 22 * field;
      acc_re = 4096 * mf_re[k][n];
      acc_im = 4096 * mf_im[k][n];
      for (int j = 0; j < code_count; j++) begin
        if (!set[j])
          continue;
        for (int d = -1; d <= 1; d++) begin
          if (j == k && d == 0)
            continue;
          if (local_n + d < 0 || local_n + d > 21)
            continue;
          if (local_n == 21 && d == 0) begin
            r_re = corr0t_re[k][j];
            r_im = corr0t_im[k][j];
          end else begin
            r_re = corr_re[k][j][d + 1];
            r_im = corr_im[k][j][d + 1];
          end
          d_re = est_re[j][n + d];
          d_im = est_im[j][n + d];
          acc_re -= r_re * d_re - r_im * d_im;
          acc_im -= r_re * d_im + r_im * d_re;
        end
      end
      acc_re = sat(acc_re, 28);
      acc_im = sat(acc_im, 28);
      est_re[k][n] = sat(rshr(acc_re * (local_n == 21 ? recip_t[k] : recip[k]), 25), 16);
      est_im[k][n] = sat(rshr(acc_im * (local_n == 21 ? recip_t[k] : recip[k]), 25), 16);
      updates++;
      if (accumulate && local_n <= 20) begin
        power = est_re[k][n] * est_re[k][n] + est_im[k][n] * est_im[k][n];
        sum2[k] += power >>> 12;
        sum4[k] += (power >>> 12) * (power >>> 12);
      end
    endfunction

    // fourth-moment ratio with the estimate noise removed, multiplied by 16 G^2
    function logic fourth_moment(int k);
      longint y;
      longint v;
      longint z;
      longint f;
      y = (sum2[k] * gain[k]) >>> 20;
      v = rshr(42 * noise, qexp[k] + 2 * rs - 4);
      z = y - v;
      f = ((sum4[k] >>> 18) * ((gain[k] * gain[k]) >>> 7)) >>> 15;
      if (z <= 0)
        return 1'b0;
      return 672 * f + 32 * z * z >= longint'(cfg.sf1_kurt) * z * z + 32 * y * y;
    endfunction

    // energies, pruning and SF1 flags of a round
    function void decide(logic [15:0] set);
      longint limit;
      longint emax;
      longint emin;
      logic mapped;
      logic ok;
      limit = longint'(cfg.code_thr) * noise;
      for (int k = 0; k < code_count; k++) begin
        if (set[k])
          energy[k] = usat(rshr(sum2[k] * gain[k], 24 - qexp[k] - 2 * rs), 32);
        else
          energy[k] = 0;
        pass[k] = set[k] && (energy[k] > limit);
        kurt[k] = set[k] && fourth_moment(k);
      end
      for (int s = 0; s < shift_count; s++) begin
        mapped = 0;
        ok = keep[s];
        emax = 0;
        emin = 64'h7fff_ffff_ffff;
        for (int k = 0; k < code_count; k++)
          if (candidates[k] && code_shift(k) == s) begin
            mapped = 1;
            if (!pass[k])
              ok = 0;
            if (energy[k] > emax)
              emax = energy[k];
            if (energy[k] < emin)
              emin = energy[k];
            if (!kurt[k])
              ok = 0;
          end
        if (mapped && ok && emax * 16 > longint'(cfg.sf1_ratio) * emin)
          ok = 0;
        flags[s] = mapped && ok;
      end
    endfunction

    // an energy with every bit below its eight leading ones cleared
    function longint leading_bits(longint value);
      int drop;
      drop = 0;
      while ((value >> drop) >= 256)
        drop++;
      return (value >> drop) << drop;
    endfunction

    // a kept code whose energy moved by more than a quarter since the last round
    function logic settled(logic [15:0] next_set, longint previous [16]);
      for (int k = 0; k < code_count; k++)
        if (next_set[k] && 4 * (energy[k] > previous[k] ? energy[k] - previous[k] : previous[k] - energy[k]) > energy[k])
          return 1'b0;
      return 1'b1;
    endfunction

    function void sweeps();
      logic [15:0] set;
      logic [15:0] next_set;
      longint      previous [16];
      for (int k = 0; k < code_count; k++)
        for (int n = 0; n < symbol_count; n++) begin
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
      if (candidates == '0)
        return;
      set = candidates;
      for (int r = 0; r < 3; r++) begin
        round_set[r] = set;
        rounds = r + 1;
        for (int sweep = 0; sweep < 2; sweep++) begin
          if (sweep == 1)
            for (int k = 0; k < code_count; k++) begin
              sum2[k] = 0;
              sum4[k] = 0;
            end
          for (int local_n = 0; local_n < field_symbols; local_n++)
            for (int k = 0; k < code_count; k++)
              if (set[k])
                for (int f = 0; f < 2; f++)
                  update(k, 22 * f + local_n, set, sweep == 1);
        end
        for (int k = 0; k < code_count; k++)
          previous[k] = leading_bits(energy[k]);
        decide(set);
        next_set = pass;
        final_set = next_set;
        if ((r > 0 && next_set == set && settled(next_set, previous)) || r == 2)
          break;
        set = next_set;
      end
    endfunction

    function void frame(output frame_t words);
      words[0] = '0;
      words[0][15:0] = final_set;
      words[0][23:16] = flags;
      words[0][25:24] = tag;
      words[0][27:26] = 2'(rounds);
      words[0][28] = realign;
      for (int k = 0; k < code_count; k++)
        words[1 + k] = word_t'(energy[k]);
    endfunction

    function void run(input chip_words_t chips, input chan_words_t chan, input config_t config_copy,
                      input logic [1:0] slot_tag, input logic slot_realign, output frame_t words);
      load(chips, chan, config_copy, slot_tag, slot_realign);
      select_shifts();
      build_responses();
      matched_filter();
      correlate();
      sweeps();
      frame(words);
    endfunction

    function string summary();
      string text;
      text = $sformatf("keep %02h candidates %04h rs %0d rounds %0d sets %04h %04h %04h final %04h flags %02h",
                       keep, candidates, rs, rounds, round_set[0], round_set[1], round_set[2], final_set, flags);
      for (int k = 0; k < code_count; k++)
        if (candidates[k])
          text = {text, $sformatf("\n  code %0d: q %0d g %0d recip %0d energy %0d s2 %0d s4 %0d",
                                  k, qexp[k], gain[k], recip[k], energy[k], sum2[k], sum4[k])};
      return text;
    endfunction

  endclass

endpackage
