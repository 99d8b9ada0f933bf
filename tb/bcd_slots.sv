package bcd_slots;

  import bcd_model::*;

  // xorshift generator, so that stimulus does not depend on the simulator's own random numbers
  class bcd_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int below(int n);
      return int'(next() % 64'(n));
    endfunction

    function logic chance(real p);
      return uniform() < p;
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

    function real gauss();
      real u1;
      real u2;
      u1 = uniform();
      u2 = uniform();
      if (u1 < 1.0e-12)
        u1 = 1.0e-12;
      return $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
    endfunction
  endclass

  // a slot as it crosses the two input streams
  class bcd_slot;
    chip_words_t chips;
    chan_words_t chan;
    logic [1:0]  tag;
    string       name;
    int          id;
    logic        symbol_negative [16][44][2];
    real         expected_energy [16];
    logic [31:0] received [17];
    logic        arrived;

    // acceptance of the slot's last beats, in clk cycles
    longint      chip_done;
    longint      chan_done;

    function new();
      chip_done = -1;
      chan_done = -1;
      arrived = 1'b0;
      tag = 0;
      id = 0;
      name = "";
    endfunction
  endclass

  // a frame the bench waits for, and the configuration its slot started with
  class bcd_expect;
    bcd_slot     slot;
    logic        realign;
    logic        started;
    longint      start_cycle;
    config_t     cfg;
    frame_t      frame;
    string       summary;

    function new(bcd_slot expected_slot, logic expected_realign);
      slot = expected_slot;
      realign = expected_realign;
      started = 1'b0;
      start_cycle = -1;
      summary = "";
    endfunction
  endclass

  // what a slot carries over the air
  class bcd_plan;
    real  shift_gain [8];
    int   peak [8];
    real  amplitude [16];
    int   data_shift [16];
    int   sf1_shift;
    real  sf1_amplitude;
    real  noise_sigma;
    real  tap_noise;
    real  echo;
    int   noise_word;

    function new();
      for (int s = 0; s < 8; s++) begin
        shift_gain[s] = 0.0;
        peak[s] = -1;
      end
      for (int k = 0; k < 16; k++) begin
        amplitude[k] = 0.0;
        data_shift[k] = 0;
      end
      sf1_shift = -1;
      sf1_amplitude = 0.0;
      noise_sigma = 2.0;
      tap_noise = 3.0;
      echo = 0.3;
      noise_word = -1;
    endfunction
  endclass

  class bcd_slot_gen;
    bcd_random rng;
    logic [1:0] scramble [16];

    // loop bounds as properties, so that the simulator keeps the loops
    int chip_count;
    int shift_count;
    int tap_count;
    int code_count;
    int response_length;
    int symbol_count;

    function new(longint unsigned seed);
      bcd_random cell_rng;
      chip_count = 704;
      shift_count = 8;
      tap_count = 16;
      code_count = 16;
      response_length = 31;
      symbol_count = 44;
      rng = new(seed);
      cell_rng = new(64'd8);
      for (int m = 0; m < tap_count; m++)
        scramble[m] = 2'(cell_rng.below(4));
    endfunction

    // orthogonal variable spreading codes of length 16 times the cell's scrambling code
    function logic [31:0] code_chips(int code);
      logic [31:0] word;
      logic [1:0] phase;
      for (int m = 0; m < tap_count; m++) begin
        phase = ($countones(code & m) % 2 == 1) ? 2'd2 : 2'd0;
        word[2*m +: 2] = phase + scramble[m];
      end
      return word;
    endfunction

    // thresholds and a table mapping code k to shift map[k]; a negative shift disables the code
    function config_t make_config(int map [16], int shift_thr, int code_thr, int sf1_ratio, int sf1_kurt);
      config_t cfg;
      cfg = '0;
      cfg.shift_thr = 16'(shift_thr);
      cfg.code_thr = 16'(code_thr);
      cfg.sf1_ratio = 16'(sf1_ratio);
      cfg.sf1_kurt = 16'(sf1_kurt);
      for (int k = 0; k < code_count; k++) begin
        cfg.code_chips[k] = code_chips(k);
        if (map[k] >= 0)
          cfg.code_map[k] = {1'b1, 1'b0, 3'(map[k])};
        else
          cfg.code_map[k] = 5'(rng.below(8));
      end
      return cfg;
    endfunction

    function config_t default_config(int map [16]);
      return make_config(map, 4, 1000, 48, 20);
    endfunction

    function longint round_sat(real x, int w);
      longint v;
      v = longint'($floor(x + 0.5));
      return sat(v, w);
    endfunction

    // Channel estimate of a shift, a strongest path and a decaying tail plus estimation noise. The path lies
    // on one of the first three taps unless the plan places it.
    function void make_taps(bcd_plan plan, ref real tap_re [8][16], ref real tap_im [8][16]);
      int peak;
      real scale;
      real angle;
      real magnitude;
      for (int s = 0; s < shift_count; s++) begin
        peak = (plan.peak[s] >= 0) ? plan.peak[s] : rng.below(3);
        scale = plan.shift_gain[s] * 1400.0;
        for (int t = 0; t < tap_count; t++) begin
          magnitude = 0.0;
          if (plan.shift_gain[s] > 0.0) begin
            if (t == peak)
              magnitude = scale * (0.9 + 0.2 * rng.uniform());
            else
              magnitude = scale * plan.echo * rng.uniform() * $exp(-0.6 * ((t > peak) ? t - peak : peak - t));
          end
          angle = 6.283185307179586 * rng.uniform();
          tap_re[s][t] = magnitude * $cos(angle) + plan.tap_noise * rng.gauss();
          tap_im[s][t] = magnitude * $sin(angle) + plan.tap_noise * rng.gauss();
        end
      end
    endfunction

    // chips of one slot: every code's symbols through its response, each field on its own
    function bcd_slot make_slot(bcd_plan plan, config_t cfg, logic [1:0] tag);
      bcd_slot slot;
      real tap_re [8][16];
      real tap_im [8][16];
      real resp_re [16][31];
      real resp_im [16][31];
      real chip_re [704];
      real chip_im [704];
      real sym_re;
      real sym_im;
      real part_re;
      real part_im;
      int field_end;
      int shift;
      logic [1:0] phase;
      longint noise_word;
      longint value_re;
      longint value_im;

      slot = new();
      slot.tag = tag;
      make_taps(plan, tap_re, tap_im);
      for (int i = 0; i < chip_count; i++) begin
        chip_re[i] = 0.0;
        chip_im[i] = 0.0;
      end

      // responses from the exact taps and the table's chips
      for (int k = 0; k < code_count; k++) begin
        shift = plan.data_shift[k];
        for (int t = 0; t < response_length; t++) begin
          resp_re[k][t] = 0.0;
          resp_im[k][t] = 0.0;
          for (int m = 0; m < tap_count; m++)
            if (t - m >= 0 && t - m <= 15) begin
              phase = cfg.code_chips[k][2*m +: 2];
              case (phase)
                2'd0: begin part_re = tap_re[shift][t-m];  part_im = tap_im[shift][t-m];  end
                2'd1: begin part_re = -tap_im[shift][t-m]; part_im = tap_re[shift][t-m];  end
                2'd2: begin part_re = -tap_re[shift][t-m]; part_im = -tap_im[shift][t-m]; end
                default: begin part_re = tap_im[shift][t-m]; part_im = -tap_re[shift][t-m]; end
              endcase
              resp_re[k][t] += part_re;
              resp_im[k][t] += part_im;
            end
        end
      end

      // spread symbols
      for (int k = 0; k < code_count; k++) begin
        slot.expected_energy[k] = 0.0;
        for (int t = 0; t < response_length; t++)
          slot.expected_energy[k] += resp_re[k][t] * resp_re[k][t] + resp_im[k][t] * resp_im[k][t];
        slot.expected_energy[k] *= 42.0 * 2.0 * plan.amplitude[k] * plan.amplitude[k] / 4096.0;
        if (plan.amplitude[k] > 0.0)
          for (int n = 0; n < symbol_count; n++) begin
            slot.symbol_negative[k][n][0] = rng.chance(0.5);
            slot.symbol_negative[k][n][1] = rng.chance(0.5);
            sym_re = slot.symbol_negative[k][n][0] ? -plan.amplitude[k] : plan.amplitude[k];
            sym_im = slot.symbol_negative[k][n][1] ? -plan.amplitude[k] : plan.amplitude[k];
            field_end = 352 * (n / 22) + 351;
            for (int t = 0; t < response_length; t++)
              if (16 * n + t <= field_end) begin
                chip_re[16*n + t] += (sym_re * resp_re[k][t] - sym_im * resp_im[k][t]) / 256.0;
                chip_im[16*n + t] += (sym_re * resp_im[k][t] + sym_im * resp_re[k][t]) / 256.0;
              end
          end
      end

      // spreading factor 1: a random QPSK chip through the shift's channel
      if (plan.sf1_shift >= 0)
        for (int i = 0; i < chip_count; i++) begin
          sym_re = rng.chance(0.5) ? plan.sf1_amplitude : -plan.sf1_amplitude;
          sym_im = rng.chance(0.5) ? plan.sf1_amplitude : -plan.sf1_amplitude;
          field_end = 352 * (i / 352) + 351;
          for (int t = 0; t < tap_count; t++)
            if (i + t <= field_end) begin
              chip_re[i + t] += (sym_re * tap_re[plan.sf1_shift][t] - sym_im * tap_im[plan.sf1_shift][t]) / 256.0;
              chip_im[i + t] += (sym_re * tap_im[plan.sf1_shift][t] + sym_im * tap_re[plan.sf1_shift][t]) / 256.0;
            end
        end

      for (int b = 0; b < chip_count / 2; b++) begin
        for (int c = 0; c < 2; c++) begin
          value_re = round_sat(chip_re[2*b + c] + plan.noise_sigma * rng.gauss(), 8);
          value_im = round_sat(chip_im[2*b + c] + plan.noise_sigma * rng.gauss(), 8);
          slot.chips[b][16*c +: 8] = value_re[7:0];
          slot.chips[b][16*c + 8 +: 8] = value_im[7:0];
        end
      end
      for (int s = 0; s < shift_count; s++)
        for (int t = 0; t < tap_count; t++) begin
          value_re = round_sat(tap_re[s][t], 16);
          value_im = round_sat(tap_im[s][t], 16);
          slot.chan[16*s + t] = {value_im[15:0], value_re[15:0]};
        end
      if (plan.noise_word >= 0)
        noise_word = plan.noise_word;
      else
        noise_word = usat(longint'($floor(16.0 * (2.0 * plan.noise_sigma * plan.noise_sigma + 1.0 / 6.0) + 0.5)), 16);
      slot.chan[128] = {16'(rng.next()), noise_word[15:0]};
      return slot;
    endfunction

    // energy of code k's response through the rounded taps of a shift, as the stimulus sent them
    function real response_energy(bcd_slot slot, config_t cfg, int k, int shift);
      real energy;
      real part_re;
      real part_im;
      real tap_re;
      real tap_im;
      logic [1:0] phase;
      energy = 0.0;
      for (int t = 0; t < response_length; t++) begin
        part_re = 0.0;
        part_im = 0.0;
        for (int m = 0; m < tap_count; m++)
          if (t - m >= 0 && t - m <= 15) begin
            tap_re = real'($signed(slot.chan[16*shift + t - m][15:0]));
            tap_im = real'($signed(slot.chan[16*shift + t - m][31:16]));
            phase = cfg.code_chips[k][2*m +: 2];
            case (phase)
              2'd0: begin part_re += tap_re;  part_im += tap_im;  end
              2'd1: begin part_re -= tap_im;  part_im += tap_re;  end
              2'd2: begin part_re -= tap_re;  part_im -= tap_im;  end
              default: begin part_re += tap_im; part_im -= tap_re; end
            endcase
          end
        energy += part_re * part_re + part_im * part_im;
      end
      return energy;
    endfunction

    // random payload that fills the 32-bit words, for slots that are meant to be dropped
    function bcd_slot junk_slot(logic [1:0] tag);
      bcd_slot slot;
      slot = new();
      slot.tag = tag;
      for (int b = 0; b < chip_count / 2; b++)
        slot.chips[b] = 32'(rng.next());
      for (int b = 0; b < 129; b++)
        slot.chan[b] = 32'(rng.next());
      return slot;
    endfunction
  endclass

endpackage
