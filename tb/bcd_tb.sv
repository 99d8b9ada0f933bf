`timescale 1ns/1ps

module bcd_tb
`ifdef BENCH_LANES
  #(parameter int LANES = 8)
`endif
  ;

  import bcd_model::*;
  import bcd_slots::*;

  localparam logic [11:0] ID_ADDR         = 12'h000;
  localparam logic [11:0] CTRL_ADDR       = 12'h004;
  localparam logic [11:0] STATUS_ADDR     = 12'h008;
  localparam logic [11:0] SHIFT_THR_ADDR  = 12'h00c;
  localparam logic [11:0] CODE_THR_ADDR   = 12'h010;
  localparam logic [11:0] SF1_RATIO_ADDR  = 12'h014;
  localparam logic [11:0] SF1_KURT_ADDR   = 12'h018;
  localparam logic [11:0] SLOT_COUNT_ADDR = 12'h01c;
  localparam logic [11:0] MAP_ADDR        = 12'h040;
  localparam logic [11:0] CHIPS_ADDR      = 12'h080;
  localparam logic [31:0] ID_VALUE        = 32'h0bcd_0100;

  // ports
  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic        chip_valid;
  logic        chip_ready;
  logic        chip_last;
  logic [1:0]  chip_slot;
  logic [31:0] chip_data;
  logic        chan_valid;
  logic        chan_ready;
  logic        chan_last;
  logic [1:0]  chan_slot;
  logic [31:0] chan_data;
  logic        res_valid;
  logic        res_ready;
  logic        res_last;
  logic [31:0] res_data;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

`ifdef BENCH_LANES
  bcd #(.LANES(LANES)) dut (.*);
`else
  bcd dut (.*);
`endif

  // clocks
  real    clk_period;
  logic   clk_paused;
  longint cycle;

  // A paused clk stops low after its next falling edge and rises again half a period after the pause ends,
  // as a clock that is not yet running when a reset is released.
  initial begin
    clk = 1'b0;
    clk_paused = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 13.888;
    forever begin
      #(clk_period / 2.0) clk = ~clk;
      if (!clk && clk_paused)
        wait (!clk_paused);
    end
  end

  // pclk phase chosen so that its edges drift against clk
  initial begin
    pclk = 1'b0;
    #7.3;
    forever #20.0 pclk = ~pclk;
  end

  initial cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Inputs change a little after the clock edge that samples them, so that no simulator and no netlist
  // with buffered clocks can see the new value at that edge.
  localparam real drive_delay = 1.0;

  // failures
  int    errors;
  string test;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s (at %0.1f ns, clk cycle %0d)", message, $realtime, cycle);
    $error("%s", message);
  endfunction

  bcd_slot_gen   gen;
  bcd_slot_model model;
  bcd_random     jitter;

  // stream drivers
  typedef struct {
    logic [31:0] data;
    logic        last;
    logic [1:0]  tag;
    int          slot;
    logic        closes;
  } beat_t;

  beat_t   chip_beats [$];
  beat_t   chan_beats [$];
  bcd_slot slots [$];
  real     chip_stall;
  real     chan_stall;
  logic    chip_hold;
  logic    chan_hold;
  longint  chip_accepted;
  longint  chan_accepted;
  longint  chip_hold_at;
  longint  chan_hold_at;

  always @(posedge clk) begin : chip_driver
    beat_t beat;
    if (chip_valid && chip_ready) begin
      beat = chip_beats.pop_front();
      chip_accepted++;
      if (beat.closes)
        slots[beat.slot].chip_done = cycle;
      if (chip_accepted == chip_hold_at)
        chip_hold = 1'b1;
    end
    if (!(chip_valid && !chip_ready)) begin
      #(drive_delay);
      if (chip_beats.size() > 0 && !chip_hold && !jitter.chance(chip_stall)) begin
        chip_valid = 1'b1;
        chip_data = chip_beats[0].data;
        chip_last = chip_beats[0].last;
        chip_slot = chip_beats[0].tag;
      end else begin
        chip_valid = 1'b0;
        chip_last = 1'b0;
      end
    end
  end

  always @(posedge clk) begin : chan_driver
    beat_t beat;
    if (chan_valid && chan_ready) begin
      beat = chan_beats.pop_front();
      chan_accepted++;
      if (beat.closes)
        slots[beat.slot].chan_done = cycle;
      if (chan_accepted == chan_hold_at)
        chan_hold = 1'b1;
    end
    if (!(chan_valid && !chan_ready)) begin
      #(drive_delay);
      if (chan_beats.size() > 0 && !chan_hold && !jitter.chance(chan_stall)) begin
        chan_valid = 1'b1;
        chan_data = chan_beats[0].data;
        chan_last = chan_beats[0].last;
        chan_slot = chan_beats[0].tag;
      end else begin
        chan_valid = 1'b0;
        chan_last = 1'b0;
      end
    end
  end

  // result sink and scoreboard
  bcd_expect expected_q [$];
  logic [31:0] frame_words [17];
  int        frame_fill;
  real       sink_stall;
  logic      sink_hold;
  longint    last_frame_cycle;
  longint    enable_cycle;
  int        frames_received;
  int        frames_since_reset;
  longint    max_slot_cycles;

  // A frame that differs is named by the nearby slots whose chips and estimate give it, if any do. Word 0 is
  // compared without its tag and realigned bits, which come from the pairing and not from the slot's content.
  function automatic logic same_result(logic [31:0] received [17], frame_t frame);
    if (((received[0] ^ frame[0]) & 32'h0cff_ffff) != 0)
      return 1'b0;
    for (int w = 1; w < 17; w++)
      if (received[w] !== frame[w])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void name_crossing(bcd_expect e);
    frame_t frame;
    for (int chips = e.slot.id - 3; chips <= e.slot.id + 3; chips++)
      for (int chan = e.slot.id - 3; chan <= e.slot.id + 3; chan++)
        if (chips >= 0 && chan >= 0 && chips < slots.size() && chan < slots.size() &&
            !(chips == e.slot.id && chan == e.slot.id)) begin
          model.run(slots[chips].chips, slots[chan].chan, e.cfg, e.slot.tag, 1'b0, frame);
          if (same_result(frame_words, frame))
            $display("the frame is the chips of slot %0d (%s) with the estimate of slot %0d (%s)", chips,
                     slots[chips].name, chan, slots[chan].name);
        end
  endfunction

  function automatic void check_frame();
    bcd_expect e;
    int        differ;
    frames_received++;
    frames_since_reset++;
    last_frame_cycle = cycle;
    if (expected_q.size() == 0) begin
      fail($sformatf("unexpected frame, word 0 %08h", frame_words[0]));
      return;
    end
    e = expected_q.pop_front();
    if (!e.started) begin
      fail($sformatf("frame (word 0 %08h) arrived before slot %0d (%s) could start", frame_words[0], e.slot.id,
                     e.slot.name));
      return;
    end
    e.slot.received = frame_words;
    e.slot.arrived = 1'b1;
    differ = 0;
    for (int w = 0; w < 17; w++)
      if (frame_words[w] !== e.frame[w]) begin
        if (differ == 0)
          $display("frame of slot %0d (%s, tag %0d), started at cycle %0d:", e.slot.id, e.slot.name, e.slot.tag,
                   e.start_cycle);
        $display("  word %0d: expected %08h, got %08h", w, e.frame[w], frame_words[w]);
        differ++;
      end
    if (differ != 0) begin
      $display("model: %s", e.summary);
      name_crossing(e);
      fail($sformatf("frame of slot %0d (%s): %0d of 17 words differ", e.slot.id, e.slot.name, differ));
      return;
    end
    if (cycle - e.start_cycle > max_slot_cycles)
      max_slot_cycles = cycle - e.start_cycle;
    $display("frame of slot %0d (%s) matches: mask %04h flags %02h rounds %0d realign %0d, %0d cycles", e.slot.id,
             e.slot.name, e.frame[0][15:0], e.frame[0][23:16], e.frame[0][27:26], e.frame[0][28],
             cycle - e.start_cycle);
  endfunction

  always @(posedge clk) begin : result_sink
    if (res_valid && res_ready) begin
      if (frame_fill < 17)
        frame_words[frame_fill] = res_data;
      frame_fill++;
      if (res_last && frame_fill != 17)
        fail($sformatf("res_last on word %0d of a frame", frame_fill - 1));
      if (!res_last && frame_fill == 17)
        fail("no res_last on word 16 of a frame");
      if (res_last || frame_fill >= 17) begin
        if (res_last && frame_fill == 17)
          check_frame();
        frame_fill = 0;
      end
    end
    #(drive_delay);
    res_ready = !sink_hold && !jitter.chance(sink_stall);
  end

  // Processing of a slot starts, as seen from the ports, in the cycle after the later of two events:
  // its last input beat accepted (on both streams), and the last word of the previous frame accepted.
  // CTRL.ENABLE must be set too. The configuration the frame is checked against is the register copy
  // in that cycle, and slot_cycles runs from that cycle to the acceptance of the frame's last word.
  always @(posedge clk) begin : start_monitor
    bcd_expect e;
    longint    ready_at;
    e = null;
    if (expected_q.size() > 0)
      e = expected_q[0];
    if (rst_n && e != null && reg_ctrl[0]) begin
      if (!e.started && e.slot.chip_done >= 0 && e.slot.chan_done >= 0) begin
        ready_at = e.slot.chip_done;
        if (e.slot.chan_done > ready_at)
          ready_at = e.slot.chan_done;
        if (last_frame_cycle > ready_at)
          ready_at = last_frame_cycle;
        ready_at++;
        if (enable_cycle > ready_at)
          ready_at = enable_cycle;
        if (cycle >= ready_at) begin
          e.started = 1'b1;
          e.start_cycle = ready_at;
          e.cfg = shadow_config();
          model.run(e.slot.chips, e.slot.chan, e.cfg, e.slot.tag, e.realign, e.frame);
          e.summary = model.summary();
        end
      end
    end
  end

  // register copy, as far as the bench has written it
  logic [31:0] reg_ctrl;
  logic [31:0] reg_shift_thr;
  logic [31:0] reg_code_thr;
  logic [31:0] reg_sf1_ratio;
  logic [31:0] reg_sf1_kurt;
  logic [31:0] reg_map [16];
  logic [31:0] reg_chips [16];

  function automatic void shadow_reset();
    reg_ctrl = '0;
    reg_shift_thr = '0;
    reg_code_thr = '0;
    reg_sf1_ratio = '0;
    reg_sf1_kurt = '0;
    for (int k = 0; k < 16; k++) begin
      reg_map[k] = '0;
      reg_chips[k] = '0;
    end
  endfunction

  function automatic void shadow_write(logic [11:0] address, logic [31:0] data);
    int word;
    word = int'(address[11:2]);
    case (word)
      1: begin
        if (data[0] && !reg_ctrl[0])
          enable_cycle = cycle;
        reg_ctrl = {31'd0, data[0]};
      end
      3: reg_shift_thr = {16'd0, data[15:0]};
      4: reg_code_thr = {16'd0, data[15:0]};
      5: reg_sf1_ratio = {16'd0, data[15:0]};
      6: reg_sf1_kurt = {16'd0, data[15:0]};
      default: begin
        if (word >= 16 && word < 32)
          reg_map[word - 16] = data & 32'h17;
        if (word >= 32 && word < 48)
          reg_chips[word - 32] = data;
      end
    endcase
  endfunction

  // value a read of a mapped register returns, from the copy
  function automatic logic [31:0] shadow_read(logic [11:0] address);
    int word;
    word = int'(address[11:2]);
    case (word)
      0: return ID_VALUE;
      1: return reg_ctrl;
      3: return reg_shift_thr;
      4: return reg_code_thr;
      5: return reg_sf1_ratio;
      6: return reg_sf1_kurt;
      default: begin
        if (word >= 16 && word < 32)
          return reg_map[word - 16];
        if (word >= 32 && word < 48)
          return reg_chips[word - 32];
      end
    endcase
    return '0;
  endfunction

  function automatic logic mapped(logic [11:0] address);
    int word;
    word = int'(address[11:2]);
    return word < 8 || (word >= 16 && word < 48);
  endfunction

  function automatic logic access_error(logic write, logic [11:0] address);
    if (!mapped(address))
      return 1'b1;
    return write && (address[11:2] == ID_ADDR[11:2] || address[11:2] == SLOT_COUNT_ADDR[11:2]);
  endfunction

  function automatic config_t shadow_config();
    config_t c;
    c.shift_thr = reg_shift_thr[15:0];
    c.code_thr = reg_code_thr[15:0];
    c.sf1_ratio = reg_sf1_ratio[15:0];
    c.sf1_kurt = reg_sf1_kurt[15:0];
    for (int k = 0; k < 16; k++) begin
      c.code_map[k] = reg_map[k][4:0];
      c.code_chips[k] = reg_chips[k];
    end
    return c;
  endfunction

  // APB master
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output logic aborted);
    int waited;
    aborted = 1'b0;
    error = 1'b0;
    rdata = '0;
    @(posedge pclk);
    #(drive_delay);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #(drive_delay);
    apb_penable = 1'b1;
    waited = 0;
    while (1) begin
      @(posedge pclk or negedge presetn);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("APB %s of %03h hangs", write ? "write" : "read", address));
        break;
      end
    end
    if (!aborted)
      #(drive_delay);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (write && !error && !aborted)
      shadow_write(address, wdata);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    logic        aborted;
    apb_access(1'b1, address, data, unused, error, aborted);
    if (error !== access_error(1'b1, address) || aborted)
      fail($sformatf("APB write of %08h to %03h: pslverr %b, expected %b", data, address, error,
                     access_error(1'b1, address)));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    logic error;
    logic aborted;
    apb_access(1'b0, address, '0, data, error, aborted);
    if (error !== access_error(1'b0, address) || aborted)
      fail($sformatf("APB read of %03h: pslverr %b, expected %b", address, error, access_error(1'b0, address)));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] value, logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, data, value, mask));
  endtask

  // every register against the copy
  task automatic check_registers();
    apb_expect(ID_ADDR, ID_VALUE);
    apb_expect(CTRL_ADDR, reg_ctrl);
    apb_expect(SHIFT_THR_ADDR, reg_shift_thr);
    apb_expect(CODE_THR_ADDR, reg_code_thr);
    apb_expect(SF1_RATIO_ADDR, reg_sf1_ratio);
    apb_expect(SF1_KURT_ADDR, reg_sf1_kurt);
    for (int k = 0; k < 16; k++) begin
      apb_expect(MAP_ADDR + 12'(4 * k), reg_map[k]);
      apb_expect(CHIPS_ADDR + 12'(4 * k), reg_chips[k]);
    end
  endtask

  task automatic load_config(config_t cfg);
    if (reg_shift_thr[15:0] != cfg.shift_thr)
      apb_write(SHIFT_THR_ADDR, {16'd0, cfg.shift_thr});
    if (reg_code_thr[15:0] != cfg.code_thr)
      apb_write(CODE_THR_ADDR, {16'd0, cfg.code_thr});
    if (reg_sf1_ratio[15:0] != cfg.sf1_ratio)
      apb_write(SF1_RATIO_ADDR, {16'd0, cfg.sf1_ratio});
    if (reg_sf1_kurt[15:0] != cfg.sf1_kurt)
      apb_write(SF1_KURT_ADDR, {16'd0, cfg.sf1_kurt});
    for (int k = 0; k < 16; k++) begin
      if (reg_map[k][4:0] != cfg.code_map[k])
        apb_write(MAP_ADDR + 12'(4 * k), {27'd0, cfg.code_map[k]});
      if (reg_chips[k] != cfg.code_chips[k])
        apb_write(CHIPS_ADDR + 12'(4 * k), cfg.code_chips[k]);
    end
  endtask

  // port checks
  logic   rst_seen;
  logic   res_pending;
  logic   res_pending_last;
  logic [31:0] res_pending_data;
  int     clk_since_reset;
  int     pclk_since_reset;
  logic   pready_before;

  always @(negedge rst_n) begin
    rst_seen = 1'b1;
    res_pending = 1'b0;
    if (expected_q.size() > 0)
      $display("rst_n drops %0d expected frames", expected_q.size());
    expected_q.delete();
    frame_fill = 0;
    frames_since_reset = 0;
    shadow_reset();
  end

  always @(posedge clk) begin : port_checks
    if (!rst_n || rst_seen) begin
      if (chip_ready !== 1'b0 || chan_ready !== 1'b0)
        fail("a_ready_in_reset: a stream is ready while rst_n is asserted or one cycle after");
      if (res_valid !== 1'b0)
        fail("a_valid_in_reset: res_valid while rst_n is asserted or one cycle after");
      res_pending = 1'b0;
      clk_since_reset = 0;
    end else begin
      if (res_pending && (res_valid !== 1'b1 || res_data !== res_pending_data || res_last !== res_pending_last))
        fail("a_res_hold: a result word changed or was withdrawn before it was accepted");
      res_pending = res_valid && !res_ready;
      res_pending_data = res_data;
      res_pending_last = res_last;
      clk_since_reset++;
      if (clk_since_reset > 4 && $isunknown({chip_ready, chan_ready, res_valid, res_last}))
        fail($sformatf("a_known_outputs: chip_ready %b chan_ready %b res_valid %b res_last %b", chip_ready,
                       chan_ready, res_valid, res_last));
      if (clk_since_reset > 4 && res_valid === 1'b1 && $isunknown(res_data))
        fail("a_known_outputs: res_data unknown while res_valid");
    end
    if (rst_n)
      rst_seen = 1'b0;
  end

  always @(posedge pclk) begin : apb_checks
    if (!presetn) begin
      pclk_since_reset = 0;
      if (apb_pready !== 1'b0)
        fail("a_pready_in_reset: apb_pready while presetn is asserted");
    end else begin
      pclk_since_reset++;
      if (pclk_since_reset > 4 && $isunknown({apb_pready, apb_pslverr}))
        fail($sformatf("a_known_outputs: apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
      if (apb_pready === 1'b1) begin
        if (!(apb_psel && apb_penable))
          fail("a_pready_in_access: apb_pready outside the access phase");
        if (pready_before)
          fail("a_pready_pulse: apb_pready high for two cycles");
        if (!apb_pwrite && !apb_pslverr && $isunknown(apb_prdata))
          fail("a_known_outputs: apb_prdata unknown when a read completes");
      end
    end
    pready_before = apb_pready === 1'b1;
  end

  // rising pclk edges since rst_n rose
  int pclk_after_release;

  always @(posedge pclk or negedge rst_n)
    if (!rst_n)
      pclk_after_release <= 0;
    else if (pclk_after_release < 1000)
      pclk_after_release <= pclk_after_release + 1;

  // watchdog
  longint watchdog_cycles;

  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the run passed %0d clk cycles, %0d frames outstanding", watchdog_cycles,
                     expected_q.size()));
      $finish(0);
    end

  // slots
  logic [1:0] next_tag;

  function automatic bcd_slot register_slot(bcd_slot slot, string name);
    slot.id = slots.size();
    slot.name = name;
    slots.push_back(slot);
    return slot;
  endfunction

  function automatic bcd_slot new_slot(bcd_plan plan, config_t cfg, string name);
    bcd_slot slot;
    slot = gen.make_slot(plan, cfg, next_tag);
    next_tag++;
    return register_slot(slot, name);
  endfunction

  function automatic bcd_slot junk(string name);
    bcd_slot slot;
    slot = gen.junk_slot(next_tag);
    next_tag++;
    return register_slot(slot, name);
  endfunction

  // count beats of a slot, with last on beat last_at (none when outside the count)
  function automatic void queue_chips(bcd_slot slot, int count = 352, int last_at = 351);
    beat_t beat;
    for (int b = 0; b < count; b++) begin
      beat.data = slot.chips[b % 352];
      beat.last = b == last_at;
      beat.tag = slot.tag;
      beat.slot = slot.id;
      beat.closes = b == count - 1;
      chip_beats.push_back(beat);
    end
  endfunction

  function automatic void queue_chan(bcd_slot slot, int count = 129, int last_at = 128);
    beat_t beat;
    for (int b = 0; b < count; b++) begin
      beat.data = slot.chan[b % 129];
      beat.last = b == last_at;
      beat.tag = slot.tag;
      beat.slot = slot.id;
      beat.closes = b == count - 1;
      chan_beats.push_back(beat);
    end
  endfunction

  function automatic void send(bcd_slot slot);
    queue_chips(slot);
    queue_chan(slot);
  endfunction

  function automatic void expect_frame(bcd_slot slot, logic realign = 1'b0);
    bcd_expect e;
    e = new(slot, realign);
    expected_q.push_back(e);
  endfunction

  function automatic void send_checked(bcd_slot slot, logic realign = 1'b0);
    send(slot);
    expect_frame(slot, realign);
  endfunction

  // code tables: -1 leaves a code disabled
  typedef int table_t [16];

  function automatic table_t spread_table(int first_shift, int shifts, int codes);
    table_t map;
    int shift_list [4];
    shift_list = '{1, 3, 4, 6};
    for (int k = 0; k < 16; k++)
      map[k] = -1;
    for (int k = 0; k < codes; k++)
      map[k] = (first_shift + shift_list[k % shifts]) % 8;
    return map;
  endfunction

  // codes sent at amplitude one, faint ones lower, the rest silent
  function automatic bcd_plan make_plan(table_t map, logic [15:0] sent, logic [15:0] faint = '0,
                                        real faint_amplitude = 0.45);
    bcd_plan plan;
    plan = new();
    for (int k = 0; k < 16; k++)
      if (map[k] >= 0) begin
        plan.shift_gain[map[k]] = 0.85 + 0.3 * gen.rng.uniform();
        plan.data_shift[k] = map[k];
        if (faint[k])
          plan.amplitude[k] = faint_amplitude;
        else if (sent[k])
          plan.amplitude[k] = 1.0;
      end
    return plan;
  endfunction

  function automatic logic [15:0] enabled(table_t map);
    logic [15:0] codes;
    for (int k = 0; k < 16; k++)
      codes[k] = map[k] >= 0;
    return codes;
  endfunction

  function automatic logic [15:0] random_codes(logic [15:0] pool, int count);
    logic [15:0] picked;
    int          k;
    picked = '0;
    for (int n = 0; n < count && picked != pool; n++) begin
      do k = gen.rng.below(16); while (!pool[k] || picked[k]);
      picked[k] = 1'b1;
    end
    return picked;
  endfunction

  // slot whose model run gives the most updates, preferring three rounds with a set that changes each round
  function automatic bcd_slot search_slot(table_t map, config_t cfg, int silent, int faint, int tries, string name,
                                          logic want_last_change = 1'b0);
    bcd_plan     plan;
    bcd_slot     slot;
    bcd_slot     best;
    frame_t      frame;
    logic [15:0] pool;
    logic [15:0] quiet;
    logic [15:0] low;
    int          score;
    int          best_score;
    pool = enabled(map);
    best_score = -1;
    best = null;
    for (int attempt = 0; attempt < tries; attempt++) begin
      quiet = random_codes(pool, silent);
      low = random_codes(pool & ~quiet, faint);
      plan = make_plan(map, pool & ~quiet, low, 0.3 + 0.25 * gen.rng.uniform());
      slot = gen.make_slot(plan, cfg, next_tag);
      model.run(slot.chips, slot.chan, cfg, slot.tag, 1'b0, frame);
      score = model.updates;
      if (model.rounds == 3)
        score += 100000;
      if (want_last_change && model.rounds == 3 && model.final_set != model.round_set[2])
        score += 100000;
      if (score > best_score) begin
        best_score = score;
        best = slot;
      end
      if (best_score >= (want_last_change ? 200000 : 100000) && attempt >= tries / 4)
        break;
    end
    next_tag++;
    return register_slot(best, name);
  endfunction

  function automatic frame_t model_frame(bcd_slot slot, config_t cfg);
    frame_t frame;
    model.run(slot.chips, slot.chan, cfg, slot.tag, 1'b0, frame);
    return frame;
  endfunction

  // waiting
  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_frames(int limit = 200000);
    longint deadline;
    deadline = cycle + limit;
    while ((expected_q.size() > 0 || chip_beats.size() > 0 || chan_beats.size() > 0) && cycle < deadline)
      @(posedge clk);
    if (expected_q.size() > 0)
      fail($sformatf("%0d frames, the first of slot %0d (%s), and %0d/%0d beats still outstanding after %0d cycles",
                     expected_q.size(), expected_q[0].slot.id, expected_q[0].slot.name, chip_beats.size(),
                     chan_beats.size(), limit));
    else if (chip_beats.size() > 0 || chan_beats.size() > 0)
      fail($sformatf("%0d/%0d beats still outstanding after %0d cycles", chip_beats.size(), chan_beats.size(),
                     limit));
  endtask

  function automatic logic head_started();
    if (expected_q.size() == 0)
      return 1'b0;
    return expected_q[0].started;
  endfunction

  task automatic wait_started(int limit = 100000);
    longint deadline;
    deadline = cycle + limit;
    while (!head_started() && cycle < deadline)
      @(posedge clk);
    if (!head_started())
      fail("the next slot did not start");
  endtask

  task automatic wait_accepted(int chip_count, int chan_count, int limit = 50000);
    longint deadline;
    deadline = cycle + limit;
    while ((chip_accepted < chip_count || chan_accepted < chan_count) && cycle < deadline)
      @(posedge clk);
    if (chip_accepted < chip_count || chan_accepted < chan_count)
      fail($sformatf("streams stuck at %0d/%0d beats, waiting for %0d/%0d", chip_accepted, chan_accepted,
                     chip_count, chan_count));
  endtask

  task automatic release_holds();
    chip_hold = 1'b0;
    chan_hold = 1'b0;
    chip_hold_at = -1;
    chan_hold_at = -1;
  endtask

  // resets
  task automatic startup();
    clocks(4);
    #(clk_period * 0.37) rst_n = 1'b1;
    @(posedge pclk);
    #11.0 presetn = 1'b1;
    repeat (4) @(posedge pclk);
    flush_streams();
  endtask

  // after rst_n both streams discard through their next last, which takes a whole slot when they were idle
  function automatic void flush_streams();
    send(junk("discarded after rst_n"));
  endfunction

  // rst_n asserted away from both clock edges, for a number of clk cycles
  task automatic pulse_rst(int length);
    @(posedge clk);
    #(clk_period * 0.3) rst_n = 1'b0;
    clocks(length);
    #(clk_period * 0.4) rst_n = 1'b1;
  endtask

  // after rst_n: wait for the bridge, load the configuration and enable
  task automatic recover(config_t cfg);
    repeat (6) @(posedge pclk);
    load_config(cfg);
    apb_write(CTRL_ADDR, 32'd1);
  endtask

  task automatic apb_settle();
    repeat (6) @(posedge pclk);
  endtask

  // a reset between the directed tests that share one run, each with a cycle budget of its own
  task automatic restart();
    watchdog_cycles = cycle + 400000;
    pulse_rst(3);
    repeat (6) @(posedge pclk);
    flush_streams();
  endtask

  // tests
  task automatic test_workload();
    table_t  map;
    config_t cfg;
    int      count;
    if (!$value$plusargs("slots=%d", count))
      count = 3;
    map = spread_table(0, 4, 16);
    cfg = gen.default_config(map);
    load_config(cfg);
    apb_write(CTRL_ADDR, 32'd1);
    sink_stall = 0.1;
    for (int i = 0; i < count; i++)
      send_checked(search_slot(map, cfg, 1, 2, 24, $sformatf("workload %0d", i)));
    // each slot may take the 48,600 cycles of a slot period, and the first is received before it starts
    wait_frames(48600 * (count + 1));
    $display("FIGURE slot_cycles %0d", max_slot_cycles);
  endtask

  task automatic test_reset_rst_mid();
    table_t  map;
    config_t cfg;
    bcd_slot slot;
    bcd_slot paired;
    bcd_slot following;
    longint  chip_base;
    longint  chan_base;
    map = spread_table(2, 2, 5);
    cfg = gen.default_config(map);
    load_config(cfg);
    apb_write(CTRL_ADDR, 32'd1);
    chip_stall = 0.1;
    chan_stall = 0.1;
    sink_stall = 0.2;
    send_checked(search_slot(map, cfg, 1, 0, 4, "before reset 0"));
    send_checked(search_slot(map, cfg, 1, 0, 4, "before reset 1"));
    while (frames_received == 0 && cycle < watchdog_cycles)
      @(posedge clk);

    // rst_n at chip beat 200 and channel beat 60 of a slot
    chip_base = chip_accepted + chip_beats.size();
    chan_base = chan_accepted + chan_beats.size();
    slot = search_slot(map, cfg, 1, 0, 2, "cut at 200/60");
    send(slot);
    chip_hold_at = chip_base + 200;
    chan_hold_at = chan_base + 60;
    wait_accepted(chip_base + 200, chan_base + 60);
    clocks(3);
    pulse_rst(5);
    release_holds();
    recover(cfg);
    send_checked(search_slot(map, cfg, 1, 0, 4, "after reset 0"));
    send_checked(search_slot(map, cfg, 1, 0, 4, "after reset 1"));
    wait_frames();
    apb_expect(STATUS_ADDR, 32'h0, 32'h7);
    apb_expect(SLOT_COUNT_ADDR, frames_since_reset);

    // All channel beats of a slot accepted and only 200 chip beats, with both sources running on through
    // the pulse. The chip stream discards the rest of its slot and the channel stream the next slot, whose
    // first beats it may have taken already, so the tags pair both streams on the slot after that.
    chip_base = chip_accepted + chip_beats.size();
    chan_base = chan_accepted + chan_beats.size();
    send(junk("cut at 200/129, running"));
    send(junk("lost to the running cut"));
    paired = search_slot(map, cfg, 1, 0, 4, "paired after the running cut");
    following = search_slot(map, cfg, 1, 0, 4, "after the running cut");
    send(paired);
    send(following);
    wait (chip_accepted == chip_base + 200);
    if (chan_accepted < chan_base + 129)
      fail($sformatf("running cut: only %0d channel beats accepted", chan_accepted - chan_base));
    $display("running cut: %0d beats of the next channel slot accepted before the cut",
             chan_accepted - chan_base - 129);
    #(clk_period * 0.3) rst_n = 1'b0;
    clocks(3);
    #(clk_period * 0.4) rst_n = 1'b1;
    expect_frame(paired, 1'b1);
    expect_frame(following);
    recover(cfg);
    wait_frames();
    apb_expect(STATUS_ADDR, 32'h4, 32'h7);
    apb_expect(SLOT_COUNT_ADDR, frames_since_reset);

    // the same cut with both sources held: the channel stream then discards the next slot's beats too, and
    // the tags realign on the slot after it
    chip_base = chip_accepted + chip_beats.size();
    chan_base = chan_accepted + chan_beats.size();
    slot = search_slot(map, cfg, 1, 0, 2, "cut at 200/129");
    send(slot);
    chip_hold_at = chip_base + 200;
    wait_accepted(chip_base + 200, chan_base + 129);
    clocks(3);
    pulse_rst(3);
    release_holds();
    recover(cfg);
    send(search_slot(map, cfg, 1, 0, 2, "discarded by the tags"));
    send_checked(search_slot(map, cfg, 1, 0, 4, "realigned"), 1'b1);
    send_checked(search_slot(map, cfg, 1, 0, 4, "after realign"));
    wait_frames();
    apb_expect(STATUS_ADDR, 32'h4, 32'h7);
    apb_expect(SLOT_COUNT_ADDR, frames_since_reset);
  endtask

  // the access starts, and a reset hits it after delay_ns
  task automatic access_under_reset(logic write, logic [11:0] address, logic [31:0] data, logic use_presetn,
                                    real delay_ns, real length_ns, output logic error, output logic aborted);
    logic [31:0] rdata;
    fork
      apb_access(write, address, data, rdata, error, aborted);
      begin
        @(posedge pclk);
        #(delay_ns);
        if (use_presetn)
          presetn = 1'b0;
        else
          rst_n = 1'b0;
        #(length_ns);
        if (use_presetn)
          presetn = 1'b1;
        else
          rst_n = 1'b1;
      end
    join
  endtask

  task automatic test_reset_apb();
    table_t      map;
    config_t     cfg;
    logic        error;
    logic        aborted;
    logic [31:0] data;
    logic [31:0] previous;
    realtime     start;
    int          length;
    map = spread_table(1, 2, 6);
    cfg = gen.default_config(map);
    load_config(cfg);
    apb_write(CTRL_ADDR, 32'd1);

    // presetn alone, while a slot is processed: the clk side keeps its registers and its slot
    send_checked(search_slot(map, cfg, 1, 0, 4, "across presetn"));
    wait_started();
    clocks(200);
    previous = reg_code_thr;
    access_under_reset(1'b1, CODE_THR_ADDR, previous + 32'd77, 1'b1, 45.0, 100.0, error, aborted);
    if (!aborted)
      fail("presetn during a write: the access was not cut");
    apb_settle();
    apb_read(CODE_THR_ADDR, data);
    if (data != previous && data != previous + 32'd77)
      fail($sformatf("presetn during a write: CODE_THR reads %08h, neither old nor new value", data));
    reg_code_thr = data;
    access_under_reset(1'b0, ID_ADDR, '0, 1'b1, 45.0, 130.0, error, aborted);
    if (!aborted)
      fail("presetn during a read: the access was not cut");
    apb_settle();
    check_registers();
    if (data != previous) begin
      apb_write(CODE_THR_ADDR, previous);
    end
    wait_frames();

    // rst_n alone during a write: pslverr, and the write must not land after the reset
    access_under_reset(1'b1, SHIFT_THR_ADDR, 32'h1234, 1'b0, 8.0, 5 * clk_period, error, aborted);
    if (error !== 1'b1 || aborted)
      fail($sformatf("rst_n during a write: pslverr %b aborted %b", error, aborted));
    apb_settle();
    apb_expect(SHIFT_THR_ADDR, 32'h0);
    apb_expect(CTRL_ADDR, 32'h0);

    // rst_n alone during a read
    access_under_reset(1'b0, ID_ADDR, '0, 1'b0, 48.0, 4 * clk_period, error, aborted);
    if (error !== 1'b1 || aborted)
      fail($sformatf("rst_n during a read: pslverr %b aborted %b", error, aborted));
    apb_settle();
    apb_expect(ID_ADDR, ID_VALUE);

    // a pulse of two clk cycles between two pclk edges, in the setup and in the access phase
    access_under_reset(1'b1, CODE_THR_ADDR, 32'h55, 1'b0, 3.0, 2 * clk_period, error, aborted);
    if (error !== 1'b1 || aborted)
      fail($sformatf("short rst_n pulse in the setup phase: pslverr %b aborted %b", error, aborted));
    apb_settle();
    apb_expect(CODE_THR_ADDR, 32'h0);
    access_under_reset(1'b0, CODE_THR_ADDR, '0, 1'b0, 43.0, 2 * clk_period, error, aborted);
    if (error !== 1'b1 || aborted)
      fail($sformatf("short rst_n pulse in the access phase: pslverr %b aborted %b", error, aborted));
    apb_settle();
    check_registers();

    // The same pulse in every pclk cycle of a write up to the one in which apb_pready is set. A write
    // without a pulse is timed first, in pclk edges from the one that drives its setup phase to the one
    // that samples apb_pready high.
    @(posedge pclk);
    start = $realtime;
    apb_write(CODE_THR_ADDR, 32'h0);
    length = int'($floor(($realtime - start - drive_delay) / 40.0)) - 1;
    if (length < 4)
      fail($sformatf("a write ends after %0d pclk cycles, too soon for pulses within it", length));
    // The bridge sees rst_n through a synchronizer, so a pulse in the last two cycles before the one in
    // which apb_pready is high may also let the write end normally. The reset then clears the register.
    for (int stage = 1; stage < length - 1; stage++) begin
      access_under_reset(1'b1, CODE_THR_ADDR, 32'h66, 1'b0, 40.0 * stage + 3.0, 2 * clk_period, error, aborted);
      if (aborted || (error !== 1'b1 && stage < length - 3))
        fail($sformatf("short rst_n pulse in pclk cycle %0d of %0d of a write: pslverr %b aborted %b", stage,
                       length, error, aborted));
      else if (error !== 1'b1)
        $display("short rst_n pulse in pclk cycle %0d of %0d of a write: pslverr %b", stage, length, error);
      apb_settle();
      apb_expect(CODE_THR_ADDR, 32'h0);
    end
    $display("short rst_n pulses in %0d pclk cycles of a write", length - 2);

    // the streams discard up to the next last after rst_n, so the first slot is lost
    recover(cfg);
    flush_streams();
    send_checked(search_slot(map, cfg, 1, 0, 4, "after rst_n"));
    wait_frames();
    apb_expect(SLOT_COUNT_ADDR, 32'd1);
    presetn_after_request();
  endtask

  task automatic test_reset_first_access();
    table_t      map;
    config_t     cfg;
    logic        error;
    logic        aborted;
    logic [31:0] data;
    map = spread_table(3, 2, 4);
    cfg = gen.default_config(map);

    // an access whose setup phase is the first pclk cycle after presetn is released
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #(35.0) presetn = 1'b1;
    apb_access(1'b0, ID_ADDR, '0, data, error, aborted);
    if (error !== 1'b0 || aborted || data !== ID_VALUE)
      fail($sformatf("first read after presetn: data %08h pslverr %b", data, error));
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    #(35.0) presetn = 1'b1;
    apb_access(1'b1, SF1_RATIO_ADDR, 32'h0000_0031, data, error, aborted);
    if (error !== 1'b0 || aborted)
      fail($sformatf("first write after presetn: pslverr %b", error));
    apb_expect(SF1_RATIO_ADDR, 32'h31);

    // a slot is presented through rst_n: nothing is accepted in reset, and the slot is discarded after it
    wait_accepted(chip_accepted + chip_beats.size(), chan_accepted + chan_beats.size());
    send(junk("presented through rst_n"));
    clocks(20);
    @(posedge clk);
    #(clk_period * 0.2) rst_n = 1'b0;
    clocks(6);
    #(clk_period * 0.9) rst_n = 1'b1;
    clocks(30);
    load_config(cfg);
    apb_write(CTRL_ADDR, 32'd1);
    send_checked(search_slot(map, cfg, 1, 0, 4, "after the discard"));
    wait_frames();

    // an access that starts in the first pclk cycle after rst_n is released: pslverr and no effect, or done
    for (int variant = 0; variant < 2; variant++) begin
      @(posedge pclk);
      #(10.0) rst_n = 1'b0;
      repeat (2) @(posedge pclk);
      #(35.0) rst_n = 1'b1;
      if (variant == 0) begin
        apb_access(1'b1, CODE_THR_ADDR, 32'h0000_0123, data, error, aborted);
        apb_settle();
        apb_expect(CODE_THR_ADDR, error ? 32'h0 : 32'h123);
      end else begin
        apb_access(1'b0, ID_ADDR, '0, data, error, aborted);
        if (!error && data !== ID_VALUE)
          fail($sformatf("read in the first cycle after rst_n: data %08h without pslverr", data));
      end
      if (aborted)
        fail("access after rst_n aborted");
      $display("access in the first pclk cycle after rst_n: pslverr %b", error);
    end

    // and a beat in the first clk cycle after rst_n
    send(junk("presented at the rst_n release"));
    @(posedge clk);
    #(clk_period * 0.5) rst_n = 1'b0;
    clocks(3);
    #(clk_period * 0.95) rst_n = 1'b1;
    recover(cfg);
    send_checked(search_slot(map, cfg, 1, 0, 4, "after the second discard"));
    send_checked(search_slot(map, cfg, 1, 0, 4, "next"));
    wait_frames();
  endtask

  task automatic test_cfg_during_slot();
    table_t      map;
    config_t     cfg;
    config_t     changed;
    bcd_slot     first;
    bcd_slot     second;
    bcd_slot     third;
    frame_t      old_frame;
    frame_t      new_frame;
    map = spread_table(0, 2, 6);
    cfg = gen.default_config(map);
    load_config(cfg);
    apb_write(CTRL_ADDR, 32'd1);

    // both slots carry a faint code, which the raised threshold prunes
    first = search_slot(map, cfg, 0, 1, 6, "during the writes");
    second = search_slot(map, cfg, 0, 1, 6, "after the writes");
    changed = cfg;
    changed.code_thr = cfg.code_thr + 16'd600;
    changed.shift_thr = cfg.shift_thr + 16'd2;
    changed.code_map[1] = 5'h0;
    changed.code_map[4] = {2'b10, 3'(map[1])};
    changed.code_chips[2] = gen.code_chips(9);
    old_frame = model_frame(first, cfg);
    new_frame = model_frame(first, changed);
    if (old_frame == new_frame)
      fail("the new configuration does not change the first slot's frame");
    old_frame = model_frame(second, cfg);
    new_frame = model_frame(second, changed);
    if (old_frame == new_frame)
      fail("the new configuration does not change the second slot's frame");

    send_checked(first);
    send_checked(second);
    wait_started();
    clocks(150);
    load_config(changed);
    if (expected_q.size() != 2)
      fail("the first slot ended previous the writes did, so the test proves nothing");
    wait_frames();

    // written while idle: applies to the next slot
    changed.sf1_ratio = 16'd20;
    changed.code_map[1] = {2'b10, 3'(map[1])};
    load_config(changed);
    third = search_slot(map, changed, 0, 1, 4, "after idle writes");
    send_checked(third);
    wait_frames();
  endtask

  task automatic test_edge_sets();
    table_t  map;
    table_t  none;
    config_t cfg;
    config_t empty_table;
    config_t strict;
    bcd_plan plan;
    bcd_slot slot;
    map = spread_table(0, 3, 9);
    cfg = gen.default_config(map);
    load_config(cfg);
    apb_write(CTRL_ADDR, 32'd1);

    // no shift passes its threshold
    plan = new();
    send_checked(new_slot(plan, cfg, "no shift kept"));

    // shifts kept, but no code enabled in the table
    for (int k = 0; k < 16; k++)
      none[k] = -1;
    empty_table = gen.default_config(none);
    load_config(empty_table);
    send_checked(new_slot(make_plan(map, enabled(map)), empty_table, "no code enabled"));
    wait_frames();

    // every candidate pruned in the first round
    strict = cfg;
    strict.code_thr = 16'hffff;
    load_config(strict);
    send_checked(search_slot(map, strict, 1, 0, 1, "all pruned"));
    wait_frames();

    // a code set that changes in every round
    load_config(cfg);
    slot = search_slot(map, cfg, 1, 3, 60, "set changes each round", 1'b1);
    send_checked(slot);
    send_checked(search_slot(spread_table(0, 3, 9), cfg, 0, 0, 1, "all sent"));
    wait_frames();

    check_two_gains();
    check_late_path();
    check_full_scale();
  endtask

  // the same slot at twice the receive gain: chips and taps doubled, noise power four times
  function automatic bcd_slot doubled(bcd_slot slot, string name);
    bcd_slot twice;
    longint  value;
    twice = new();
    twice.tag = next_tag;
    next_tag++;
    for (int b = 0; b < 352; b++)
      for (int part = 0; part < 4; part++) begin
        value = 2 * longint'($signed(slot.chips[b][8*part +: 8]));
        if (value != sat(value, 8))
          fail($sformatf("chip beat %0d of %s does not fit twice its gain", b, slot.name));
        twice.chips[b][8*part +: 8] = value[7:0];
      end
    for (int b = 0; b < 128; b++)
      for (int part = 0; part < 2; part++) begin
        value = 2 * longint'($signed(slot.chan[b][16*part +: 16]));
        if (value != sat(value, 16))
          fail($sformatf("tap %0d of %s does not fit twice its gain", b, slot.name));
        twice.chan[b][16*part +: 16] = value[15:0];
      end
    value = 4 * longint'(slot.chan[128][15:0]);
    if (value != usat(value, 16))
      fail($sformatf("the noise word of %s does not fit four times its power", slot.name));
    twice.chan[128] = {slot.chan[128][31:16], value[15:0]};
    return register_slot(twice, name);
  endfunction

  // decisions must not depend on the receive gain
  task automatic check_two_gains();
    table_t  map;
    config_t cfg;
    bcd_plan plan;
    bcd_slot low;
    bcd_slot high;
    frame_t  low_frame;
    frame_t  high_frame;
    real     closest;

    // codes 0 and 1 sent on a strong shift and code 3 on a weak one, codes 2 and 4 absent beside them
    for (int k = 0; k < 16; k++)
      map[k] = (k < 3) ? 1 : ((k < 5) ? 4 : -1);
    cfg = gen.default_config(map);
    load_config(cfg);
    plan = make_plan(map, 16'h000b);
    plan.shift_gain[4] = 0.3;
    plan.amplitude[0] = 0.5;
    plan.amplitude[1] = 0.5;
    plan.amplitude[3] = 1.0;
    plan.noise_sigma = 1.0;
    plan.tap_noise = 1.5;
    low = new_slot(plan, cfg, "low gain");
    high = doubled(low, "twice the gain");
    low_frame = model_frame(low, cfg);

    // An energy that did not follow the gain would meet a threshold four times higher at twice the gain,
    // so some code must pass by less than that.
    closest = 1.0e9;
    for (int k = 0; k < 16; k++)
      if (low_frame[0][k] && real'(model.energy[k]) / (real'(cfg.code_thr) * real'(model.noise)) < closest)
        closest = real'(model.energy[k]) / (real'(cfg.code_thr) * real'(model.noise));
    $display("two gains: the weakest code passes at %0.2f times the threshold", closest);
    high_frame = model_frame(high, cfg);
    if (low_frame[0][15:0] != 16'h000b || high_frame[0][23:0] != low_frame[0][23:0] || closest > 4.0)
      fail($sformatf("two gains: word 0 %08h and %08h, expected mask 000b in both, weakest code at %0.2f", low_frame[0],
                     high_frame[0], closest));
    send_checked(low);
    send_checked(high);
    wait_frames();

    // an SF1 burst on the shift of all sixteen codes
    for (int k = 0; k < 16; k++)
      map[k] = 6;
    cfg = gen.default_config(map);
    load_config(cfg);
    plan = new();
    plan.shift_gain[6] = 1.0;
    plan.sf1_shift = 6;
    plan.sf1_amplitude = 2.0;
    plan.noise_sigma = 1.0;
    plan.tap_noise = 1.5;
    low = new_slot(plan, cfg, "sf1 burst, low gain");
    high = doubled(low, "sf1 burst, twice the gain");
    low_frame = model_frame(low, cfg);
    high_frame = model_frame(high, cfg);
    if (low_frame[0][23:16] != 8'h40 || high_frame[0][23:0] != low_frame[0][23:0])
      fail($sformatf("sf1 burst at two gains: word 0 %08h and %08h", low_frame[0], high_frame[0]));
    send_checked(low);
    send_checked(high);
    wait_frames();
  endtask

  // A single path at delay 8 carries code 0 strongly, and code 8 is enabled on the same shift but not sent.
  // The two codes share their first eight chips, so the matched filter of symbol 21, which stops at the
  // field's last chip, sees code 0 in code 8 as well. Code 8 must still be pruned, which holds only because
  // the statistics leave out symbols 21 and 43.
  task automatic check_late_path();
    table_t  map;
    config_t cfg;
    bcd_plan plan;
    bcd_slot slot;
    frame_t  frame;
    for (int k = 0; k < 16; k++)
      map[k] = (k == 0 || k == 8) ? 3 : -1;
    cfg = gen.default_config(map);
    load_config(cfg);
    plan = new();
    plan.shift_gain[3] = 1.0;
    plan.peak[3] = 8;
    plan.echo = 0.0;
    plan.data_shift[0] = 3;
    plan.amplitude[0] = 6.0;
    slot = new_slot(plan, cfg, "path at delay 8");
    frame = model_frame(slot, cfg);
    if (frame[0][15:0] != 16'h0001)
      fail($sformatf("path at delay 8: mask %04h, expected code 0 alone", frame[0][15:0]));
    send_checked(slot);
    wait_frames();
  endtask

  // largest tap part of a shift, as the response builder finds it
  function automatic int tap_peak(bcd_slot slot, int shift);
    int peak;
    int part;
    peak = 0;
    for (int t = 0; t < 16; t++)
      for (int half = 0; half < 2; half++) begin
        part = int'($signed(slot.chan[16*shift + t][16*half +: 16]));
        if (part < 0)
          part = -part;
        if (part > peak)
          peak = part;
      end
    return peak;
  endfunction

  // Three codes on a shift near full scale and code 9 on a shift 24 to 26 dB below it. The slot scale is
  // then 4. Its own exponent keeps about ten bits of the weak row's own correlation, where the strong rows'
  // exponent would leave three.
  task automatic check_full_scale();
    table_t  map;
    config_t cfg;
    bcd_plan plan;
    bcd_slot slot;
    frame_t  frame;
    logic    found;
    real     threshold;
    real     ratio;
    int      codes [4] = '{0, 1, 2, 9};
    int      k;
    plan = new();
    plan.shift_gain[2] = 32767.0 / (1400.0 * 1.1);
    plan.shift_gain[5] = 32768.0 / (1400.0 * 17.8);
    plan.peak[5] = 4;
    plan.echo = 0.0;
    for (int code = 0; code < 16; code++)
      map[code] = -1;
    foreach (codes[i]) begin
      k = codes[i];
      map[k] = (k < 3) ? 2 : 5;
      plan.data_shift[k] = map[k];
      plan.amplitude[k] = (k < 3) ? 0.2 : 1.0;
    end
    cfg = gen.default_config(map);
    load_config(cfg);

    // a strong peak within 1 dB of full scale and the weak one 24 to 26 dB below it
    found = 1'b0;
    for (int attempt = 0; attempt < 60 && !found; attempt++) begin
      slot = gen.make_slot(plan, cfg, next_tag);
      found = tap_peak(slot, 2) >= 29205 && tap_peak(slot, 5) * 15.85 <= tap_peak(slot, 2)
              && tap_peak(slot, 5) * 19.95 >= tap_peak(slot, 2);
    end
    next_tag++;
    slot = register_slot(slot, "weak shift beside full scale");
    if (!found)
      fail($sformatf("no slot with a peak near full scale and one 24 to 26 dB below it: %0d and %0d",
                     tap_peak(slot, 2), tap_peak(slot, 5)));
    frame = model_frame(slot, cfg);
    if (model.rs != 4 || model.qexp[9] >= model.qexp[0])
      fail($sformatf("weak shift beside full scale: slot scale %0d, exponents %0d and %0d", model.rs, model.qexp[0],
                     model.qexp[9]));
    $display("weak shift beside full scale: peaks %0d and %0d, exponents %0d and %0d, own correlations %0d and %0d",
             tap_peak(slot, 2), tap_peak(slot, 5), model.qexp[0], model.qexp[9], model.gain[0], model.gain[9]);

    // every code passes, in the model and by its floating-point energy
    threshold = real'(cfg.code_thr) * real'(model.noise);
    foreach (codes[i]) begin
      k = codes[i];
      ratio = real'(model.energy[k]) / slot.expected_energy[k];
      if (!frame[0][k] || slot.expected_energy[k] <= threshold || ratio < 0.85 || ratio > 1.15)
        fail($sformatf("weak shift beside full scale: code %0d energy %0d against %0.0f, threshold %0.0f, mask %04h",
                       k, model.energy[k], slot.expected_energy[k], threshold, frame[0][15:0]));
    end
    send_checked(slot);
    wait_frames();
  endtask

  task automatic test_sf1();
    table_t  map;
    config_t cfg;
    bcd_plan plan;
    bcd_slot slot;
    frame_t  frame;
    int      shift;

    // sixteen codes on one shift: an SF1 burst, and equal-power QPSK codes that miss on the fourth moment
    shift = 5;
    for (int k = 0; k < 16; k++)
      map[k] = shift;
    cfg = gen.default_config(map);
    load_config(cfg);
    apb_write(CTRL_ADDR, 32'd1);
    for (int attempt = 0; attempt < 8; attempt++) begin
      plan = make_plan(map, '0);
      plan.sf1_shift = shift;
      plan.sf1_amplitude = 4.0;
      slot = gen.make_slot(plan, cfg, next_tag);
      frame = model_frame(slot, cfg);
      if (frame[0][16 + shift])
        break;
    end
    next_tag++;
    send_checked(register_slot(slot, "sf1 burst"));
    if (!frame[0][16 + shift])
      fail("no SF1 burst slot that the model flags");
    slot = new_slot(make_plan(map, '1), cfg, "sf1 near miss, QPSK");
    frame = model_frame(slot, cfg);
    if (frame[0][15:0] != 16'hffff || frame[0][23:16] != 8'h00)
      fail($sformatf("the QPSK slot is no near miss: word 0 %08h", frame[0]));
    send_checked(slot);
    wait_frames();

    // A burst on shift 2 beside strong QPSK codes on shift 6, and a burst with one strong QPSK code added.
    // Only six of the burst's sixteen code dimensions are mapped, and the rest reaches the QPSK codes as
    // interference, so they are sent strong enough to keep their fourth moment low.
    for (int k = 0; k < 16; k++)
      map[k] = (k < 6) ? 2 : ((k < 10) ? 6 : -1);
    cfg = gen.default_config(map);
    load_config(cfg);
    plan = make_plan(map, 16'h03c0);
    for (int k = 6; k < 10; k++)
      plan.amplitude[k] = 3.0;
    plan.sf1_shift = 2;
    plan.sf1_amplitude = 3.0;
    slot = new_slot(plan, cfg, "sf1 burst beside QPSK");
    frame = model_frame(slot, cfg);
    if (frame[0][23:16] != 8'h04)
      fail($sformatf("the burst beside QPSK codes gives flags %02h, not 04", frame[0][23:16]));
    send_checked(slot);
    plan = make_plan(map, 16'h03c0);
    for (int k = 6; k < 10; k++)
      plan.amplitude[k] = 3.0;
    plan.sf1_shift = 2;
    plan.sf1_amplitude = 3.0;
    plan.amplitude[0] = 2.5;
    slot = new_slot(plan, cfg, "sf1 near miss, unequal energy");
    frame = model_frame(slot, cfg);
    if (frame[0][9:0] != 10'h3ff || frame[0][23:16] != 8'h00)
      fail($sformatf("the unequal slot is no near miss: word 0 %08h", frame[0]));
    send_checked(slot);
    wait_frames();

    // Two codes on one shift. Equal-power QPSK codes pass the energy ratio, so only the fourth moment keeps
    // their shift unflagged, and a burst on the shift is flagged.
    for (int k = 0; k < 16; k++)
      map[k] = (k == 3 || k == 9) ? 1 : -1;
    cfg = gen.default_config(map);
    load_config(cfg);
    slot = new_slot(make_plan(map, '1), cfg, "two QPSK codes of equal power");
    frame = model_frame(slot, cfg);
    if (frame[0][15:0] != 16'h0208 || frame[0][23:16] != 8'h00 || model.energy[3] * 16 > cfg.sf1_ratio * model.energy[9]
        || model.energy[9] * 16 > cfg.sf1_ratio * model.energy[3])
      fail($sformatf("two QPSK codes: word 0 %08h, energies %0d and %0d", frame[0], model.energy[3], model.energy[9]));
    send_checked(slot);
    plan = make_plan(map, '0);
    plan.sf1_shift = 1;
    plan.sf1_amplitude = 4.0;
    slot = new_slot(plan, cfg, "sf1 burst on two codes");
    frame = model_frame(slot, cfg);
    if (frame[0][15:0] != 16'h0208 || frame[0][23:16] != 8'h02)
      fail($sformatf("the burst on two codes gives word 0 %08h", frame[0]));
    send_checked(slot);
    wait_frames();
    sf1_silent_group();
    sf1_low_snr();
  endtask

  // The specification's low-SNR point: the estimate noise is half the code's power, so each code brings 84 N
  // over the 42 symbols and ENERGY is about 126 N, with CODE_THR 64, SF1_RATIO 48 and SF1_KURT 22. Two codes
  // share shift 1 on a single path. Slots whose codes lie within 15% of 84 N are kept, twelve of QPSK codes of
  // equal power and twelve of an SF1 burst at four times their amplitude, which gives each code the same
  // energy. The test is a statistic of 42 symbols, so it is required of most slots, not of every one.
  task automatic sf1_low_snr();
    table_t  map;
    config_t cfg;
    bcd_plan plan;
    bcd_slot slot;
    bcd_slot kept [2][$];
    real     load [2];
    real     amplitude;
    logic    fits;
    int      flagged [2];
    int      attempts;
    string   kinds [2] = '{"QPSK pairs", "SF1 bursts"};
    for (int k = 0; k < 16; k++)
      map[k] = (k == 3 || k == 9) ? 1 : -1;
    cfg = gen.make_config(map, 4, 64, 48, 22);
    load_config(cfg);
    for (int burst = 0; burst < 2; burst++) begin
      attempts = 0;
      while (kept[burst].size() < 12 && attempts < 100) begin
        attempts++;
        plan = new();
        plan.shift_gain[1] = 1.0;
        plan.echo = 0.0;
        plan.tap_noise = 1.0;
        plan.noise_sigma = 3.9;
        plan.data_shift[3] = 1;
        plan.data_shift[9] = 1;
        if (burst == 1) begin
          plan.sf1_shift = 1;
          plan.sf1_amplitude = 1.0;
          amplitude = 0.25;
        end else begin
          plan.amplitude[3] = 0.25;
          plan.amplitude[9] = 0.25;
          amplitude = 0.25;
        end
        slot = gen.make_slot(plan, cfg, next_tag);
        fits = 1'b1;
        foreach (load[i]) begin
          load[i] = 42.0 * 2.0 * amplitude * amplitude * gen.response_energy(slot, cfg, (i == 0) ? 3 : 9, 1) / 4096.0
                    / real'(slot.chan[128][15:0]);
          fits &= load[i] > 0.85 * 84.0 && load[i] < 1.15 * 84.0;
        end
        if (fits) begin
          next_tag++;
          kept[burst].push_back(register_slot(slot, $sformatf("low SNR, %s %0d", kinds[burst], kept[burst].size())));
          send_checked(slot);
        end
      end
      if (kept[burst].size() < 12)
        fail($sformatf("low SNR: only %0d %s near 84 N in %0d attempts", kept[burst].size(), kinds[burst], attempts));
    end
    wait_frames();

    foreach (kept[burst]) begin
      flagged[burst] = 0;
      foreach (kept[burst][i]) begin
        slot = kept[burst][i];
        if (!slot.arrived)
          continue;
        flagged[burst] += slot.received[0][17];
        if (slot.received[0][15:0] != 16'h0208)
          fail($sformatf("low SNR: %s, mask %04h, expected 0208", slot.name, slot.received[0][15:0]));
      end
      $display("low SNR: %s flagged in %0d of %0d slots", kinds[burst], flagged[burst], kept[burst].size());
    end
    if (flagged[0] > 1)
      fail($sformatf("low SNR: QPSK pairs flagged as SF1 in %0d of %0d slots", flagged[0], kept[0].size()));
    if (2 * flagged[1] <= kept[1].size())
      fail($sformatf("low SNR: SF1 bursts flagged in only %0d of %0d slots", flagged[1], kept[1].size()));
  endtask

  task automatic test_stalls();
    table_t      map;
    config_t     cfg;
    bcd_slot     slot;
    longint      chip_base;
    longint      chan_base;
    longint      blocked;
    map = spread_table(4, 2, 4);
    cfg = gen.default_config(map);
    load_config(cfg);
    apb_write(CTRL_ADDR, 32'd1);
    chip_stall = 0.3;
    chan_stall = 0.5;
    sink_stall = 0.3;

    // long stalls on both input streams in the middle of a slot
    chip_base = chip_accepted + chip_beats.size();
    chan_base = chan_accepted + chan_beats.size();
    slot = search_slot(map, cfg, 1, 0, 2, "long input stalls");
    send_checked(slot);
    chip_hold_at = chip_base + 100;
    chan_hold_at = chan_base + 50;
    wait_accepted(chip_base + 100, chan_base + 50);
    clocks(3000);
    chip_hold = 1'b0;
    clocks(2000);
    chan_hold = 1'b0;
    release_holds();
    wait_frames();

    // the result stream held for longer than a slot: the input streams must stop, and nothing is lost
    sink_hold = 1'b1;
    for (int i = 0; i < 5; i++)
      send_checked(search_slot(map, cfg, 1, 0, 2, $sformatf("held result %0d", i)));
    blocked = 0;
    for (int c = 0; c < 20000; c++) begin
      @(posedge clk);
      if (chip_valid && !chip_ready)
        blocked++;
    end
    if (blocked < 2000)
      fail($sformatf("chip stream blocked for only %0d of 20000 cycles while results were held", blocked));
    sink_hold = 1'b0;
    wait_frames();
    apb_expect(STATUS_ADDR, 32'h0, 32'h7);

    // tags that disagree: the channel stream is behind, its slot is dropped
    slot = search_slot(map, cfg, 1, 0, 1, "chip stream skipped");
    queue_chan(slot);
    slot = search_slot(map, cfg, 1, 0, 2, "realigned on tags");
    send_checked(slot, 1'b1);
    send_checked(search_slot(map, cfg, 1, 0, 2, "after tag realign"));
    wait_frames();
    apb_expect(STATUS_ADDR, 32'h4, 32'h7);
    apb_write(STATUS_ADDR, 32'h4);
    apb_expect(STATUS_ADDR, 32'h0, 32'h7);

    // an early chip last: the slot is dropped and the next one is realigned
    slot = search_slot(map, cfg, 1, 0, 1, "chip last at beat 100");
    queue_chips(slot, 101, 100);
    queue_chan(slot);
    send_checked(search_slot(map, cfg, 1, 0, 2, "after early last"), 1'b1);
    wait_frames();
    apb_expect(STATUS_ADDR, 32'h1, 32'h3);
    apb_write(STATUS_ADDR, 32'h7);
    apb_expect(STATUS_ADDR, 32'h0, 32'h7);

    // a missing channel last: the stream discards through the next slot's last
    slot = search_slot(map, cfg, 1, 0, 1, "chan last missing");
    queue_chips(slot);
    queue_chan(slot, 129, -1);
    send(search_slot(map, cfg, 1, 0, 1, "chan discarded"));
    send_checked(search_slot(map, cfg, 1, 0, 2, "after missing last"), 1'b1);
    wait_frames();
    apb_expect(STATUS_ADDR, 32'h2, 32'h3);
    apb_write(STATUS_ADDR, 32'h3);
    apb_expect(STATUS_ADDR, 32'h0, 32'h3);
  endtask

  task automatic test_apb_regs();
    table_t      map;
    config_t     cfg;
    logic [31:0] data;
    logic [31:0] value;
    logic        error;
    logic        aborted;
    logic [11:0] holes [8];
    int          busy_seen;

    // reset values
    apb_expect(ID_ADDR, ID_VALUE);
    apb_expect(CTRL_ADDR, 32'h0);
    apb_expect(STATUS_ADDR, 32'h0);
    apb_expect(SLOT_COUNT_ADDR, 32'h0);
    check_registers();

    // read and write with every bit set, then random values
    for (int pass = 0; pass < 3; pass++) begin
      for (int word = 1; word < 48; word++)
        if (mapped(12'(4 * word)) && word != 2 && word != 7) begin
          value = (pass == 0) ? 32'hffff_ffff : ((pass == 1) ? 32'h0 : 32'(gen.rng.next()));
          if (word == 1)
            value[0] = 1'b0;
          apb_write(12'(4 * word), value);
        end
      check_registers();
    end

    // the low address bits are ignored
    apb_write(CODE_THR_ADDR | 12'h3, 32'h0000_0abc);
    apb_expect(CODE_THR_ADDR | 12'h1, 32'h0000_0abc);
    apb_expect(CODE_THR_ADDR, 32'h0000_0abc);

    // unmapped offsets and read-only registers
    holes = '{12'h020, 12'h024, 12'h03c, 12'h0c0, 12'h0fc, 12'h100, 12'h800, 12'hffc};
    foreach (holes[i]) begin
      apb_access(1'b0, holes[i], '0, data, error, aborted);
      if (error !== 1'b1 || data !== 32'h0)
        fail($sformatf("read of unmapped %03h: data %08h pslverr %b", holes[i], data, error));
      apb_write(holes[i], 32'hffff_ffff);
    end
    apb_write(ID_ADDR, 32'h1234_5678);
    apb_write(SLOT_COUNT_ADDR, 32'h0000_0077);
    apb_expect(ID_ADDR, ID_VALUE);
    apb_expect(SLOT_COUNT_ADDR, 32'h0);
    apb_write(STATUS_ADDR, 32'hffff_ffff);
    apb_expect(STATUS_ADDR, 32'h0);
    check_registers();

    // receive buffers fill while processing is disabled
    map = spread_table(2, 2, 4);
    cfg = gen.default_config(map);
    load_config(cfg);
    send_checked(search_slot(map, cfg, 1, 0, 2, "buffered 0"));
    wait_accepted(chip_accepted + chip_beats.size(), chan_accepted + chan_beats.size());
    clocks(20);
    apb_read(STATUS_ADDR, data);
    if (data[10:8] != 3'b010 && data[10:8] != 3'b100)
      fail($sformatf("STATUS %08h with one slot buffered and processing disabled", data));
    send_checked(search_slot(map, cfg, 1, 0, 2, "buffered 1"));
    wait_accepted(chip_accepted + chip_beats.size(), chan_accepted + chan_beats.size());
    clocks(20);
    apb_expect(STATUS_ADDR, 32'h0000_0600, 32'h0000_07ff);
    apb_write(CTRL_ADDR, 32'd1);
    busy_seen = 0;
    for (int poll = 0; poll < 400 && busy_seen == 0 && expected_q.size() > 0; poll++) begin
      apb_read(STATUS_ADDR, data);
      busy_seen += data[8];
    end
    if (busy_seen == 0)
      fail("STATUS busy never seen while two slots were processed");
    wait_frames();
    clocks(20);
    apb_expect(STATUS_ADDR, 32'h0, 32'h0000_07ff);
    apb_expect(SLOT_COUNT_ADDR, 32'd2);

    // sticky framing bits and W1C
    queue_chips(junk("short chip slot"), 20, 19);
    queue_chan(slots[slots.size() - 1]);
    queue_chips(junk("short channel slot"));
    queue_chan(slots[slots.size() - 1], 40, 39);
    send_checked(search_slot(map, cfg, 1, 0, 2, "after short slots"), 1'b1);
    wait_frames();
    apb_read(STATUS_ADDR, data);
    if (data[1:0] != 2'b11)
      fail($sformatf("STATUS %08h after a short chip and a short channel slot", data));
    apb_write(STATUS_ADDR, 32'h1);
    apb_expect(STATUS_ADDR, {30'd0, 2'b10}, 32'h3);
    apb_write(STATUS_ADDR, 32'h2);
    apb_expect(STATUS_ADDR, 32'h0, 32'h3);
    apb_write(STATUS_ADDR, 32'h4);
    apb_expect(STATUS_ADDR, 32'h0, 32'hffff_f8ff);
    apb_expect(SLOT_COUNT_ADDR, 32'd3);
  endtask

  // presetn after the request
  // The read is cut after its request has left the bridge, and the next access starts in the first pclk
  // cycle after the release. That access must wait for the cut request's acknowledge to fall and then
  // complete with its own data. The cut lands at six points of the handshake, and a read and a write
  // follow it in turn. At the nominal clk the acknowledge always arrives before the bridge leaves reset,
  // so the pass is repeated with clk at a third of its rate, slower than pclk, where it arrives after.
  task automatic presetn_after_request();
    logic        error;
    logic        aborted;
    logic [31:0] value;
    real         nominal;
    nominal = clk_period;
    for (int pass = 0; pass < 2; pass++) begin
      clk_period = (pass == 0) ? nominal : 3.0 * nominal;
      for (int attempt = 0; attempt < 6; attempt++) begin
        clocks(4);
        apb_settle();
        access_under_reset(1'b0, ID_ADDR, '0, 1'b1, 82.0 + 5.0 * attempt, 4.0, error, aborted);
        if (!aborted)
          fail($sformatf("presetn %0.1f ns into a read: the access was not cut", 82.0 + 5.0 * attempt));
        if (attempt % 2 == 0) begin
          apb_expect(SF1_RATIO_ADDR, reg_sf1_ratio);
        end else begin
          value = {16'd0, 16'h0100 + 16'(8 * pass + attempt)};
          apb_write(SF1_KURT_ADDR, value);
          apb_expect(SF1_KURT_ADDR, value);
        end
      end
    end
    clk_period = nominal;
    clocks(2);
  endtask

  // silent codes behind a matched estimate
  // Four codes that are not sent share shift 5, whose estimate turns every chip of code 9 to -2000j, so
  // that its response reaches -32000j at tap 15. Their energies are therefore shifted right by 5 bits or
  // less, and they pass the code and ratio tests. Their y and v both round to zero, so z is exactly 0,
  // and the shift must not be flagged although both sides of the moment compare are 0.
  task automatic sf1_silent_group();
    table_t      map;
    config_t     cfg;
    bcd_plan     plan;
    bcd_slot     slot;
    logic [1:0]  phase;
    logic [15:0] real_tap;
    logic [15:0] imag_tap;
    int          shift;
    int          misses;
    shift = 5;
    for (int k = 0; k < 16; k++)
      map[k] = -1;
    map[0] = 2;
    map[2] = 2;
    map[1] = shift;
    map[4] = shift;
    map[9] = shift;
    map[12] = shift;
    cfg = gen.default_config(map);
    cfg.code_thr = 16'd1;
    load_config(cfg);
    for (int attempt = 0; attempt < 8; attempt++) begin
      plan = make_plan(map, 16'h0005);
      slot = gen.make_slot(plan, cfg, next_tag);
      for (int m = 0; m < 16; m++) begin
        phase = cfg.code_chips[9][2*m +: 2];
        real_tap = (phase == 2'd1) ? -16'sd2000 : ((phase == 2'd3) ? 16'sd2000 : 16'd0);
        imag_tap = (phase == 2'd0) ? -16'sd2000 : ((phase == 2'd2) ? 16'sd2000 : 16'd0);
        slot.chan[16 * shift + 15 - m] = {imag_tap, real_tap};
      end
      void'(model_frame(slot, cfg));
      misses = 0;
      for (int k = 0; k < 16; k++)
        if (map[k] == shift) begin
          if (24 - model.qexp[k] - 2 * model.rs > 5)
            misses++;
          if (((model.sum2[k] * model.gain[k]) >>> 20) != 0 || rshr(42 * model.noise, model.qexp[k] + 2 * model.rs - 4) != 0
              || (model.sum4[k] >>> 18) != 0 || !model.pass[k])
            misses++;
          for (int j = 0; j < 16; j++)
            if (map[j] == shift && model.energy[k] * 16 > longint'(cfg.sf1_ratio) * model.energy[j])
              misses++;
        end
      if (model.resp_im[9][15] > -31000 || model.flags[shift])
        misses++;
      if (misses == 0)
        break;
    end
    next_tag++;
    if (misses != 0)
      fail($sformatf("no slot with silent codes at the SF1 boundary: %s", model.summary()));
    send_checked(register_slot(slot, "silent codes behind a matched estimate"));
    wait_frames();
  endtask

  // largest energy error of the sent codes in percent, against the energies of the stimulus
  function automatic real energy_error(bcd_slot slot, logic [15:0] sent, output int worst);
    real error;
    real largest;
    largest = 0.0;
    worst = -1;
    for (int k = 0; k < 16; k++)
      if (sent[k]) begin
        error = 100.0 * (real'(slot.received[1 + k]) - slot.expected_energy[k]) / slot.expected_energy[k];
        if (error < 0.0)
          error = -error;
        if (error > largest || worst < 0) begin
          largest = error;
          worst = k;
        end
      end
    return largest;
  endfunction

  // The specification states no accuracy for ENERGY, so the bench holds every sent code to 15%, the bound of
  // the weak-shift test.
  localparam real ENERGY_BOUND = 15.0;

  // Further sweeps of a slot's first round in the model, after its two, until the decision's mask equals
  // the codes sent; prints the energies of the sent codes and code 8 after each.
  function automatic void symbol_21_sweeps(bcd_slot slot, config_t cfg, logic [15:0] sent);
    frame_t      frame;
    logic [15:0] set;
    string       text;
    frame = model_frame(slot, cfg);
    set = model.round_set[0];
    for (int extra = 1; extra <= 8; extra++) begin
      for (int k = 0; k < 16; k++) begin
        model.sum2[k] = 0;
        model.sum4[k] = 0;
      end
      for (int n = 0; n < 22; n++)
        for (int k = 0; k < 16; k++)
          if (set[k])
            for (int f = 0; f < 2; f++)
              model.update(k, 22 * f + n, set, 1'b1);
      model.decide(set);
      text = "";
      for (int k = 0; k < 16; k++)
        if (sent[k] || k == 8)
          text = {text, $sformatf(" %0d:%0d", k, model.energy[k])};
      $display("%s: sweep %0d of round 0 in the model, pass %04h, energies%s", slot.name, 2 + extra, model.pass, text);
      if (model.pass == sent) begin
        $display("FIGURE symbol_21_sweeps_to_converge %0d (%s)", 2 + extra, slot.name);
        return;
      end
    end
    $display("FIGURE symbol_21_sweeps_to_converge more than 10 (%s)", slot.name);
  endfunction

  // Symbol 21 of each field takes a truncated matched filter and truncated offset-0 correlations (design
  // review S4); before that it took full-length correlations. A path at delay 8 puts half of each symbol 21
  // outside the filter, and absent code 8 shares its first eight chips with code 0.
  // Present codes 7 and 9 lie beside code 8 on the same shift, and codes 1 and 2 on the shifts beside it.
  // Three slots are sent at the bench's usual chip noise and three at a low one, where the code threshold
  // is low too, each beside the same plan with the path at delay 0, where nothing is truncated.
  task automatic test_symbol_21();
    table_t      map;
    config_t     cfg;
    bcd_plan     plan;
    bcd_slot     slot [$];
    logic [15:0] sent;
    real         sigma [2] = '{2.0, 0.3};
    int          delays [2] = '{8, 0};
    real         error;
    real         largest [2];
    int          changed [2];
    int          worst;
    string       misses [$];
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
    load_config(cfg);
    apb_write(CTRL_ADDR, 32'd1);
    foreach (sigma[i])
      for (int trial = 0; trial < 3; trial++)
        foreach (delays[d]) begin
          plan = make_plan(map, sent);
          plan.shift_gain[3] = 1.0;
          plan.peak[3] = delays[d];
          plan.echo = 0.0;
          plan.noise_sigma = sigma[i];
          plan.amplitude[0] = 6.0;
          slot.push_back(new_slot(plan, cfg, $sformatf("path at delay %0d, chip noise %0.1f, trial %0d", delays[d],
                                                       sigma[i], trial)));
          send_checked(slot[slot.size() - 1]);
        end
    wait_frames();

    // every slot is reported before the first failure, which ends the run
    largest = '{0.0, 0.0};
    changed = '{0, 0};
    misses = '{};
    foreach (slot[i]) begin
      if (!slot[i].arrived) begin
        misses.push_back($sformatf("%s: no frame", slot[i].name));
        continue;
      end
      error = energy_error(slot[i], sent, worst);
      $display("%s: mask %04h, largest energy error %0.2f%% (code %0d), code 8 energy %0d, threshold %0d", slot[i].name,
               slot[i].received[0][15:0], error, worst, slot[i].received[9],
               32'(cfg.code_thr) * 32'(slot[i].chan[128][15:0]));
      if (error > largest[i % 2])
        largest[i % 2] = error;
      if (slot[i].received[0][15:0] != sent) begin
        changed[i % 2]++;
        misses.push_back($sformatf("%s: mask %04h, the stimulus sends %04h", slot[i].name, slot[i].received[0][15:0],
                                   sent));
      end
      if (error > ENERGY_BOUND)
        misses.push_back($sformatf("%s: energy of code %0d off by %0.2f%%, more than %0.0f%%", slot[i].name, worst,
                                   error, ENERGY_BOUND));
    end
    // Diagnosis of a changed mask, from the model alone: the same slot's round 0 is continued by further
    // sweeps of the same set, until the mask that its decision would give equals the stimulus's.
    foreach (slot[i])
      if (slot[i].arrived && slot[i].received[0][15:0] != sent)
        symbol_21_sweeps(slot[i], cfg, sent);
    $display("FIGURE symbol_21_energy_error_pct %0.2f at delay 8, %0.2f at delay 0; masks changed in %0d and %0d of %0d slots",
             largest[0], largest[1], changed[0], changed[1], slot.size() / 2);
    foreach (misses[i])
      $display("symbol 21 miss: %s", misses[i]);
    if (misses.size() > 0)
      fail($sformatf("symbol 21: %0d misses, the first: %s", misses.size(), misses[0]));
  endtask

  // chip parts of a slot at the limits of their 8 bits
  function automatic int clipped_chips(bcd_slot slot);
    int count;
    count = 0;
    for (int b = 0; b < 352; b++)
      for (int part = 0; part < 4; part++)
        if (slot.chips[b][8*part +: 8] == 8'h7f || slot.chips[b][8*part +: 8] == 8'h80)
          count++;
    return count;
  endfunction

  // Code 9 on shift 5 and an interferer, code 0 on shift 2, raised in 2 dB steps above it by the gain of its
  // shift. The interferer's taps stop at ten times the nominal 1400, which keeps the chips below full scale,
  // and beyond that the own shift is lowered. A level passes when both codes are found and code 9's energy is
  // within the bench's bound. The range is the last level before the first that fails.
  localparam real STATED_RANGE_DB = 26.0;

  task automatic test_dynamic_range();
    table_t  map;
    config_t cfg;
    bcd_plan plan;
    bcd_slot slot [$];
    real     level [$];
    real     interferer_gain;
    real     own_gain;
    real     error;
    real     range;
    logic    passing;
    int      last_step;
    if (!$value$plusargs("last_step=%d", last_step))
      last_step = 25;
    for (int k = 0; k < 16; k++)
      map[k] = -1;
    map[0] = 2;
    map[9] = 5;
    cfg = gen.default_config(map);
    cfg.code_thr = 16'd100;
    load_config(cfg);
    apb_write(CTRL_ADDR, 32'd1);
    for (int step = 0; step <= last_step; step++) begin
      own_gain = 0.75;
      interferer_gain = own_gain * (10.0 ** (2.0 * step / 20.0));
      if (interferer_gain > 10.0) begin
        own_gain = own_gain * 10.0 / interferer_gain;
        interferer_gain = 10.0;
      end
      plan = make_plan(map, 16'h0201);
      plan.shift_gain[2] = interferer_gain;
      plan.shift_gain[5] = own_gain;
      plan.peak[2] = 0;
      plan.peak[5] = 4;
      plan.echo = 0.0;
      plan.noise_sigma = 0.3;
      plan.tap_noise = 0.5;
      slot.push_back(new_slot(plan, cfg, $sformatf("interferer %0d dB above", 2 * step)));
      if (clipped_chips(slot[step]) != 0)
        fail($sformatf("%s: %0d chip parts at full scale", slot[step].name, clipped_chips(slot[step])));
      send_checked(slot[step]);
      level.push_back(10.0 * $log10(slot[step].expected_energy[0] / slot[step].expected_energy[9]));
    end
    wait_frames();

    range = -1.0;
    passing = 1'b1;
    foreach (slot[step]) begin
      if (!slot[step].arrived) begin
        fail($sformatf("%s: no frame", slot[step].name));
        continue;
      end
      void'(model_frame(slot[step], cfg));
      error = 100.0 * (real'(slot[step].received[10]) - slot[step].expected_energy[9]) / slot[step].expected_energy[9];
      $display("%s: %0.1f dB by the stimulus, mask %04h, code 9 energy %0d against %0.0f (%0.2f%%), RS %0d, Q %0d, G %0d, RECIP %0d",
               slot[step].name, level[step], slot[step].received[0][15:0], slot[step].received[10],
               slot[step].expected_energy[9], error, model.rs, model.qexp[9], model.gain[9], model.recip[9]);
      if (slot[step].received[0][15:0] != 16'h0201 || error > ENERGY_BOUND || error < -ENERGY_BOUND)
        passing = 1'b0;
      else if (passing)
        range = level[step];
    end
    $display("FIGURE dynamic_range_db %0.1f", range);
    if (range < STATED_RANGE_DB)
      fail($sformatf("the own code holds only up to an interferer %0.1f dB above it, less than the stated %0.0f dB", range,
                     STATED_RANGE_DB));
  endtask

  // slot pairing after framing errors
  typedef bcd_slot slot_list_t [$];

  function automatic bcd_slot stray(logic [1:0] tag, string name);
    return register_slot(gen.junk_slot(tag), name);
  endfunction

  function automatic bcd_slot copy_slot(bcd_slot original, string name);
    bcd_slot slot;
    slot = new();
    slot.chips = original.chips;
    slot.chan = original.chan;
    slot.tag = next_tag;
    next_tag++;
    return register_slot(slot, name);
  endfunction

  // Each frame is compared with the model on its own timeslot's chips and estimate. That tells the timeslots
  // apart only if the chips of every other timeslot, against the same estimate, give another frame.
  function automatic slot_list_t make_timeslots(table_t map, config_t cfg, int count);
    slot_list_t timeslot;
    frame_t     own;
    frame_t     crossed;
    for (int n = 0; n < count; n++)
      timeslot.push_back(search_slot(map, cfg, 1, 0, 2, $sformatf("timeslot %0d", n)));
    foreach (timeslot[i]) begin
      model.run(timeslot[i].chips, timeslot[i].chan, cfg, timeslot[i].tag, 1'b0, own);
      foreach (timeslot[j])
        if (j != i) begin
          model.run(timeslot[j].chips, timeslot[i].chan, cfg, timeslot[i].tag, 1'b0, crossed);
          if (crossed == own)
            fail($sformatf("the chips of %s with the estimate of %s give that timeslot's own frame",
                           timeslot[j].name, timeslot[i].name));
        end
    end
    return timeslot;
  endfunction

  task automatic pairing_setup(int count, output config_t cfg, output slot_list_t timeslot);
    table_t map;
    map = spread_table(2, 2, 5);
    cfg = gen.default_config(map);
    load_config(cfg);
    apb_write(CTRL_ADDR, 32'd1);
    timeslot = make_timeslots(map, cfg, count);
  endtask

  // Timeslot 1 comes without its chip last, and the chip source goes straight on with timeslot 2, whose last
  // ends the discard. The chip stream is then two slots ahead, so channel slots 1 and 2 must be dropped and
  // chip slot 3 must meet channel slot 3.
  task automatic test_pair_missing_last();
    config_t    cfg;
    slot_list_t timeslot;
    pairing_setup(8, cfg, timeslot);
    send_checked(timeslot[0]);
    queue_chips(timeslot[1], 352, -1);
    queue_chan(timeslot[1]);
    send(timeslot[2]);
    send_checked(timeslot[3], 1'b1);
    for (int n = 4; n < 8; n++)
      send_checked(timeslot[n]);
    wait_frames();
    apb_expect(STATUS_ADDR, 32'h5, 32'h7);
    apb_expect(SLOT_COUNT_ADDR, 32'd6);
  endtask

  // After timeslot 0, one channel beat with last and the tag of timeslot 3, taken before the chip stream's
  // timeslot 1. It must be dropped as a channel framing error before any tag comparison.
  task automatic test_pair_early_last_stray();
    config_t    cfg;
    slot_list_t timeslot;
    bcd_slot    extra;
    pairing_setup(6, cfg, timeslot);
    send_checked(timeslot[0]);
    wait_frames();
    extra = stray(timeslot[1].tag + 2'd2, "stray channel beat");
    queue_chan(extra, 1, 0);
    wait_accepted(chip_accepted, chan_accepted + 1);
    send_checked(timeslot[1], 1'b1);
    for (int n = 2; n < 6; n++)
      send_checked(timeslot[n]);
    wait_frames();
    apb_expect(STATUS_ADDR, 32'h2, 32'h7);
    apb_expect(SLOT_COUNT_ADDR, 32'd6);
  endtask

  // After a slot pair, a short slot on each stream, taken in the same cycles, with the chip tag one behind
  // the channel tag and both ahead of the next timeslot
  task automatic short_slots_on_both(int beats, output bcd_slot chip_short, output bcd_slot chan_short);
    config_t    cfg;
    slot_list_t timeslot;
    pairing_setup(4, cfg, timeslot);
    send_checked(timeslot[0]);
    wait_frames();
    chip_short = stray(timeslot[1].tag + 2'd1, $sformatf("%0d-beat chip slot", beats));
    chan_short = stray(timeslot[1].tag + 2'd2, $sformatf("%0d-beat channel slot", beats));
    queue_chips(chip_short, beats, beats - 1);
    queue_chan(chan_short, beats, beats - 1);
    for (int n = 1; n < 4; n++)
      send_checked(timeslot[n], n == 1);
    wait_frames();
    if (chip_short.chip_done != chan_short.chan_done)
      fail($sformatf("the short slots' last beats were taken in cycles %0d and %0d, not in one", chip_short.chip_done,
                     chan_short.chan_done));
    apb_expect(SLOT_COUNT_ADDR, 32'd4);
  endtask

  // a one-beat slot is a framing error of its stream and takes no part in the tag comparison
  task automatic test_pair_early_last_one_beat();
    bcd_slot chip_short;
    bcd_slot chan_short;
    short_slots_on_both(1, chip_short, chan_short);
    apb_expect(STATUS_ADDR, 32'h3, 32'h7);
  endtask

  // Both two-beat slots start together, so one may first lose the tag comparison to the other. Each is then
  // dropped by the tags or as a framing error, and at most one by the tags.
  task automatic test_pair_early_last_two_beat();
    bcd_slot     chip_short;
    bcd_slot     chan_short;
    logic [31:0] status;
    short_slots_on_both(2, chip_short, chan_short);
    apb_read(STATUS_ADDR, status);
    if (!((status[0] || status[2]) && (status[1] || status[2]) && (status[0] || status[1])))
      fail($sformatf("STATUS %08h after two two-beat slots", status));
  endtask

  // After rst_n the chip stream ends its discard on a lone last. Later, in one cycle, a one-beat chip slot
  // with the tag of timeslot 1 and the channel stream's lone last are taken.
  task automatic test_pair_early_last_reset();
    config_t    cfg;
    slot_list_t timeslot;
    bcd_slot    lone_chip;
    bcd_slot    lone_chan;
    bcd_slot    chip_short;
    pairing_setup(3, cfg, timeslot);
    wait_accepted(chip_accepted + chip_beats.size(), chan_accepted + chan_beats.size());
    clocks(20);
    pulse_rst(3);
    recover(cfg);
    lone_chip = stray(2'd0, "lone chip last");
    queue_chips(lone_chip, 1, 0);
    wait_accepted(chip_accepted + 1, chan_accepted);
    clocks(5);
    chip_short = stray(timeslot[1].tag, "one-beat chip slot");
    lone_chan = stray(2'd0, "lone channel last");
    queue_chips(chip_short, 1, 0);
    queue_chan(lone_chan, 1, 0);
    send_checked(timeslot[0], 1'b1);
    send_checked(timeslot[1]);
    send_checked(timeslot[2]);
    wait_frames();
    if (chip_short.chip_done != lone_chan.chan_done)
      fail($sformatf("the one-beat chip slot and the lone channel last were taken in cycles %0d and %0d, not in one",
                     chip_short.chip_done, lone_chan.chan_done));
    apb_expect(STATUS_ADDR, 32'h1, 32'h7);
    apb_expect(SLOT_COUNT_ADDR, 32'd3);
  endtask

  // channel timeslots 1 and 2 in full with chip timeslot 2 left out, then both streams from timeslot 3 on
  task automatic chip_skip_tail(slot_list_t timeslot);
    queue_chan(timeslot[1]);
    queue_chan(timeslot[2]);
    for (int n = 3; n < timeslot.size(); n++)
      send_checked(timeslot[n], n == 3);
    wait_frames();
    apb_expect(STATUS_ADDR, 32'h5, 32'h7);
    apb_expect(SLOT_COUNT_ADDR, 32'(timeslot.size() - 2));
  endtask

  // Chip timeslot 1 ends on an early last, or is two beats queued whole at the head, and chip timeslot 2 is left
  // out. Channel slots 1 and 2 must be dropped by tag and chip slot 3 must meet channel slot 3.
  task automatic test_pair_early_skip();
    config_t    cfg;
    slot_list_t timeslot;
    int         early;
    pairing_setup(12, cfg, timeslot);
    early = 10 + gen.rng.below(101);
    $display("chip timeslot 1 ends on beat %0d", early);
    send_checked(timeslot[0]);
    queue_chips(timeslot[1], early + 1, early);
    chip_skip_tail(timeslot);

    // the chip stream holds both beats while it waits for channel beat 128 of timeslot 0
    restart();
    pairing_setup(6, cfg, timeslot);
    chan_hold_at = chan_accepted + chan_beats.size() + 128;
    send_checked(timeslot[0]);
    queue_chips(timeslot[1], 2, 1);
    wait_accepted(chip_accepted + chip_beats.size(), chan_hold_at);
    clocks(10);
    release_holds();
    chip_skip_tail(timeslot);
  endtask

  // Both slots of timeslot 1 end on an early last after they were paired. The channel source leaves out timeslot 2
  // and sends timeslot 3 as one beat with last. Chip slots 2 and 3 must be dropped by tag and chip slot 4 must meet
  // channel slot 4.
  task automatic test_pair_both_early_skip();
    config_t    cfg;
    slot_list_t timeslot;
    pairing_setup(8, cfg, timeslot);
    send_checked(timeslot[0]);
    queue_chips(timeslot[1], 61, 60);
    queue_chan(timeslot[1], 41, 40);

    // both sources pause after these lasts, so that neither stream's next slot meets the other's running slot
    chip_hold_at = chip_accepted + chip_beats.size();
    chan_hold_at = chan_accepted + chan_beats.size();
    wait_accepted(chip_hold_at, chan_hold_at);
    clocks(20);
    apb_expect(STATUS_ADDR, 32'h3, 32'h7);
    release_holds();

    for (int n = 2; n < 4; n++)
      queue_chips(timeslot[n]);
    queue_chan(stray(timeslot[3].tag, "one-beat channel slot"), 1, 0);
    for (int n = 4; n < 8; n++)
      send_checked(timeslot[n], n == 4);
    wait_frames();
    apb_expect(STATUS_ADDR, 32'h7, 32'h7);
    apb_expect(SLOT_COUNT_ADDR, 32'd5);
  endtask

  // While timeslot 1 of one stream waits at its head, a one-beat slot tagged one ahead reaches the head of the
  // other. It must be dropped as a framing error of its stream, with no discard by tag.
  task automatic test_pair_stray_waiting();
    config_t    cfg;
    slot_list_t timeslot;
    pairing_setup(4, cfg, timeslot);
    send_checked(timeslot[0]);
    wait_frames();
    queue_chan(timeslot[1]);
    wait_accepted(chip_accepted, chan_accepted + 2);
    clocks(10);
    queue_chips(stray(timeslot[1].tag + 2'd1, "one-beat chip slot"), 1, 0);
    wait_accepted(chip_accepted + 1, chan_accepted);
    queue_chips(timeslot[1]);
    expect_frame(timeslot[1], 1'b1);
    for (int n = 2; n < 4; n++)
      send_checked(timeslot[n]);
    wait_frames();
    apb_expect(STATUS_ADDR, 32'h1, 32'h7);
    apb_expect(SLOT_COUNT_ADDR, 32'd4);

    // mirrored
    restart();
    pairing_setup(4, cfg, timeslot);
    send_checked(timeslot[0]);
    wait_frames();
    queue_chips(timeslot[1]);
    wait_accepted(chip_accepted + 2, chan_accepted);
    clocks(10);
    queue_chan(stray(timeslot[1].tag + 2'd1, "one-beat channel slot"), 1, 0);
    wait_accepted(chip_accepted, chan_accepted + 1);
    queue_chan(timeslot[1]);
    expect_frame(timeslot[1], 1'b1);
    for (int n = 2; n < 4; n++)
      send_checked(timeslot[n]);
    wait_frames();
    apb_expect(STATUS_ADDR, 32'h2, 32'h7);
    apb_expect(SLOT_COUNT_ADDR, 32'd4);
  endtask

  // Channel timeslot 0 ends on an early last after it was paired, and chip slot 0 is then dropped by tag against
  // channel slot 1, which leaves both streams one slot lost. The chip source sends timeslot 1 as one beat with
  // last and leaves out timeslot 2. Chip slot 3 then meets channel slot 1 at tag distance 2 with the chip stream
  // one slot more lost, so channel slots 1 and 2 must be dropped and chip slot 3 must meet channel slot 3.
  task automatic test_pair_stale_mark();
    config_t    cfg;
    slot_list_t timeslot;
    pairing_setup(12, cfg, timeslot);

    // both sources pause inside timeslot 0, so that its slots are paired before the channel's early last
    chip_hold_at = chip_accepted + chip_beats.size() + 20;
    chan_hold_at = chan_accepted + chan_beats.size() + 20;
    queue_chips(timeslot[0]);
    queue_chan(timeslot[0], 41, 40);
    wait_accepted(chip_hold_at, chan_hold_at);
    clocks(20);
    release_holds();

    queue_chips(timeslot[1], 1, 0);
    queue_chan(timeslot[1]);
    queue_chan(timeslot[2]);
    for (int n = 3; n < 12; n++)
      send_checked(timeslot[n], n == 3);
    wait_frames();
    apb_expect(STATUS_ADDR, 32'h7, 32'h7);
    apb_expect(SLOT_COUNT_ADDR, 32'd9);
  endtask

  // After timeslot 0, the chip source sends timeslots 1 and 3 as one beat with last and leaves out timeslot 2,
  // and the channel source sends timeslot 1 as one beat with last. Chip slot 4 then meets channel slot 2 at tag
  // distance 2 with the chip stream one slot more lost, so channel slots 2 and 3 must be dropped and chip slot 4
  // must meet channel slot 4.
  task automatic test_pair_both_short_skip();
    config_t    cfg;
    slot_list_t timeslot;
    pairing_setup(12, cfg, timeslot);
    send_checked(timeslot[0]);
    queue_chips(timeslot[1], 1, 0);
    queue_chips(timeslot[3], 1, 0);
    queue_chan(timeslot[1], 1, 0);
    queue_chan(timeslot[2]);
    queue_chan(timeslot[3]);
    for (int n = 4; n < 12; n++)
      send_checked(timeslot[n], n == 4);
    wait_frames();
    apb_expect(STATUS_ADDR, 32'h7, 32'h7);
    apb_expect(SLOT_COUNT_ADDR, 32'd9);
  endtask

  // After timeslot 0, the chip source sends timeslots 1 and 3 as one beat with last and leaves out timeslot 2,
  // while the channel source sends every timeslot in full. With the chip stream two slots more lost, tag
  // distance 1 is a chip lead of three, so channel slots 1 to 3 must be dropped and chip slot 4 must meet
  // channel slot 4. The second part does the same on the channel stream.
  task automatic test_pair_three_lost();
    config_t    cfg;
    slot_list_t timeslot;
    pairing_setup(8, cfg, timeslot);
    send_checked(timeslot[0]);
    queue_chips(timeslot[1], 1, 0);
    queue_chips(timeslot[3], 1, 0);
    for (int n = 1; n < 4; n++)
      queue_chan(timeslot[n]);
    for (int n = 4; n < 8; n++)
      send_checked(timeslot[n], n == 4);
    wait_frames();
    apb_expect(STATUS_ADDR, 32'h5, 32'h7);
    apb_expect(SLOT_COUNT_ADDR, 32'd5);

    // mirrored
    restart();
    pairing_setup(8, cfg, timeslot);
    send_checked(timeslot[0]);
    for (int n = 1; n < 4; n++)
      queue_chips(timeslot[n]);
    queue_chan(timeslot[1], 1, 0);
    queue_chan(timeslot[3], 1, 0);
    for (int n = 4; n < 8; n++)
      send_checked(timeslot[n], n == 4);
    wait_frames();
    apb_expect(STATUS_ADDR, 32'h6, 32'h7);
    apb_expect(SLOT_COUNT_ADDR, 32'd5);
  endtask

  // Chip timeslot 1 comes without its last, after it was paired, and timeslot 2's last ends the discard. The chip
  // source then sends timeslot 3 as one beat with last and leaves out timeslot 4. The chip stream is three slots
  // more lost, and tag distance 0 against the waiting channel slot 1 is a chip lead of four, so channel slots 1
  // to 4 must be dropped and chip slot 5 must meet channel slot 5. A missing last counted as one slot pairs chip
  // slot 5 with channel slot 1. The second part does the same on the channel stream.
  task automatic test_pair_missing_short_skip();
    config_t    cfg;
    slot_list_t timeslot;
    pairing_setup(9, cfg, timeslot);
    send_checked(timeslot[0]);
    queue_chips(timeslot[1], 352, -1);
    queue_chips(timeslot[2]);
    queue_chips(timeslot[3], 1, 0);
    for (int n = 1; n < 5; n++)
      queue_chan(timeslot[n]);
    for (int n = 5; n < 9; n++)
      send_checked(timeslot[n], n == 5);
    wait_frames();
    apb_expect(STATUS_ADDR, 32'h5, 32'h7);
    apb_expect(SLOT_COUNT_ADDR, 32'd5);

    // mirrored
    restart();
    pairing_setup(9, cfg, timeslot);
    send_checked(timeslot[0]);
    for (int n = 1; n < 5; n++)
      queue_chips(timeslot[n]);
    queue_chan(timeslot[1], 129, -1);
    queue_chan(timeslot[2]);
    queue_chan(timeslot[3], 1, 0);
    for (int n = 5; n < 9; n++)
      send_checked(timeslot[n], n == 5);
    wait_frames();
    apb_expect(STATUS_ADDR, 32'h6, 32'h7);
    apb_expect(SLOT_COUNT_ADDR, 32'd5);
  endtask

  // After timeslot 0, the channel source sends timeslots 1 to 4 as one beat with last. Its count of four lost
  // slots is held at three, where tag distance 0 is a channel lead of four, so chip slots 1 to 4 must be dropped
  // and chip slot 5 must meet channel slot 5. A count that wrapped to -4 would drop the channel slots instead.
  // The second part does the same on the chip stream.
  task automatic test_pair_four_short();
    config_t    cfg;
    slot_list_t timeslot;
    pairing_setup(8, cfg, timeslot);
    send_checked(timeslot[0]);
    for (int n = 1; n < 5; n++) begin
      queue_chips(timeslot[n]);
      queue_chan(timeslot[n], 1, 0);
    end
    for (int n = 5; n < 8; n++)
      send_checked(timeslot[n], n == 5);
    wait_frames();
    apb_expect(STATUS_ADDR, 32'h6, 32'h7);
    apb_expect(SLOT_COUNT_ADDR, 32'd4);

    // mirrored
    restart();
    pairing_setup(8, cfg, timeslot);
    send_checked(timeslot[0]);
    for (int n = 1; n < 5; n++) begin
      queue_chips(timeslot[n], 1, 0);
      queue_chan(timeslot[n]);
    end
    for (int n = 5; n < 8; n++)
      send_checked(timeslot[n], n == 5);
    wait_frames();
    apb_expect(STATUS_ADDR, 32'h5, 32'h7);
    apb_expect(SLOT_COUNT_ADDR, 32'd4);
  endtask

  // After timeslot 0, the chip source sends timeslots 1 to 4 as one beat with last and leaves out timeslot 5.
  // Only then does the channel source send timeslot 1 as one beat with last. The chip stream is four slots ahead
  // with a count three more lost, where tag distance 0 is a chip lead of four, so channel slots 2 to 5 must be
  // dropped and chip slot 6 must meet channel slot 6. A count held at three as it is summed pairs chip slot 6
  // with channel slot 2.
  task automatic test_pair_chip_four_ahead();
    config_t    cfg;
    slot_list_t timeslot;
    pairing_setup(10, cfg, timeslot);
    send_checked(timeslot[0]);
    for (int n = 1; n < 5; n++)
      queue_chips(timeslot[n], 1, 0);
    wait_accepted(chip_accepted + chip_beats.size(), chan_accepted + chan_beats.size());
    clocks(20);
    queue_chan(timeslot[1], 1, 0);
    for (int n = 2; n < 6; n++)
      queue_chan(timeslot[n]);
    for (int n = 6; n < 10; n++)
      send_checked(timeslot[n], n == 6);
    wait_frames();
    apb_expect(STATUS_ADDR, 32'h7, 32'h7);
    apb_expect(SLOT_COUNT_ADDR, 32'd5);
  endtask

  // the same on the channel stream
  task automatic test_pair_chan_four_ahead();
    config_t    cfg;
    slot_list_t timeslot;
    pairing_setup(10, cfg, timeslot);
    send_checked(timeslot[0]);
    for (int n = 1; n < 5; n++)
      queue_chan(timeslot[n], 1, 0);
    wait_accepted(chip_accepted + chip_beats.size(), chan_accepted + chan_beats.size());
    clocks(20);
    queue_chips(timeslot[1], 1, 0);
    for (int n = 2; n < 6; n++)
      queue_chips(timeslot[n]);
    for (int n = 6; n < 10; n++)
      send_checked(timeslot[n], n == 6);
    wait_frames();
    apb_expect(STATUS_ADDR, 32'h7, 32'h7);
    apb_expect(SLOT_COUNT_ADDR, 32'd5);
  endtask

  // After timeslot 0, the chip source leaves out timeslot 1, sends timeslot 2 without its last and goes straight
  // on with timeslot 3, then sends timeslot 4 as one beat with last. The channel source sends timeslot 2 as one
  // beat with last. Chip slot 2 is dropped by tag against channel slot 3, and its discard takes chip slot 3 too,
  // which must count as a lost slot. Chip slot 5 then meets channel slot 3 at tag distance 2 with the chip stream
  // one slot more lost, so channel slots 3 and 4 must be dropped and chip slot 5 must meet channel slot 5.
  task automatic test_pair_tag_discard_overrun();
    config_t    cfg;
    slot_list_t timeslot;
    pairing_setup(9, cfg, timeslot);
    send_checked(timeslot[0]);
    queue_chips(timeslot[2], 352, -1);
    queue_chips(timeslot[3]);
    queue_chips(timeslot[4], 1, 0);
    queue_chan(timeslot[1]);
    queue_chan(timeslot[2], 1, 0);
    queue_chan(timeslot[3]);
    queue_chan(timeslot[4]);
    for (int n = 5; n < 9; n++)
      send_checked(timeslot[n], n == 5);
    wait_frames();
    apb_expect(STATUS_ADDR, 32'h7, 32'h7);
    apb_expect(SLOT_COUNT_ADDR, 32'd5);
  endtask

  // the same with the streams exchanged
  task automatic test_pair_tag_discard_overrun_chan();
    config_t    cfg;
    slot_list_t timeslot;
    pairing_setup(9, cfg, timeslot);
    send_checked(timeslot[0]);
    queue_chan(timeslot[2], 129, -1);
    queue_chan(timeslot[3]);
    queue_chan(timeslot[4], 1, 0);
    queue_chips(timeslot[1]);
    queue_chips(timeslot[2], 1, 0);
    queue_chips(timeslot[3]);
    queue_chips(timeslot[4]);
    for (int n = 5; n < 9; n++)
      send_checked(timeslot[n], n == 5);
    wait_frames();
    apb_expect(STATUS_ADDR, 32'h7, 32'h7);
    apb_expect(SLOT_COUNT_ADDR, 32'd5);
  endtask

  // APB accesses after rst_n with a slow or late clk
  function automatic string direction(logic write);
    return write ? "write" : "read";
  endfunction

  // The setup phase starts at once, so that the caller picks the pclk edge that first samples apb_psel.
  task automatic bounded_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                                input real limit_ns, output logic [31:0] rdata, output logic error,
                                output int sampled);
    realtime start;
    logic    ended;
    start = $realtime;
    rdata = '0;
    error = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #(drive_delay);
    sampled = pclk_after_release;
    apb_penable = 1'b1;
    ended = 1'b0;
    while (!ended && $realtime - start < limit_ns) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        ended = 1'b1;
        rdata = apb_prdata;
        error = apb_pslverr;
      end
    end
    if (!ended)
      fail($sformatf("APB %s of %03h first sampled at pclk edge %0d after rst_n rose: no apb_pready within %0.0f ns",
                     direction(write), address, sampled, limit_ns));
    #(drive_delay);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // pslverr with prdata 0, or a normal end, up to the third pclk edge after the release, and a normal end from
  // the fourth
  function automatic void judge_access(string trial, string access, int sampled, logic error, logic [31:0] data,
                                       logic [31:0] expected, logic check_data);
    if (error && sampled >= 4)
      fail($sformatf("%s: %s first sampled at pclk edge %0d ends with pslverr", trial, access, sampled));
    else if (error && check_data && data !== 32'h0)
      fail($sformatf("%s: %s ends with pslverr and prdata %08h", trial, access, data));
    else if (!error && check_data && data !== expected)
      fail($sformatf("%s: %s first sampled at pclk edge %0d reads %08h, expected %08h", trial, access, sampled, data,
                     expected));
  endfunction

  // rst_n low for width ns, released release_phase ns after a pclk edge. With clk_delay above 0 the clk
  // stops in the reset and its first rising edge comes clk_delay ns after the release. The first access is
  // first sampled at pclk edge first_edge after the release, and three more follow it at once.
  task automatic first_accesses(real width, real release_phase, real clk_delay, int first_edge);
    real         offset;
    real         limit;
    realtime     release_time;
    longint      cycle_at_release;
    logic [31:0] data;
    logic [31:0] value;
    logic        error;
    int          sampled;
    string       trial;
    trial = $sformatf("rst_n low %0.1f ns, clk %0.3f ns rising %0.0f ns after the release, first access at pclk edge %0d",
                      width, clk_period, clk_delay, first_edge);
    offset = release_phase - width;
    while (offset < drive_delay)
      offset += 40.0;
    @(posedge pclk);
    #(offset);
    rst_n = 1'b0;
    clk_paused = clk_delay > 0.0;
    #(width);
    rst_n = 1'b1;
    release_time = $realtime;
    cycle_at_release = cycle;
    if (clk_delay > 0.0)
      fork
        begin
          #(clk_delay - clk_period / 2.0);
          clk_paused = 1'b0;
          @(posedge clk);
          #(drive_delay);
          if (cycle != cycle_at_release + 1 || $realtime - drive_delay - release_time < clk_delay - 0.01)
            fail($sformatf("%s: clk rose %0d times by %0.1f ns after the release", trial, cycle - cycle_at_release,
                           $realtime - drive_delay - release_time));
        end
      join_none
    if (first_edge > 1) begin
      repeat (first_edge - 1) @(posedge pclk);
      #(drive_delay);
    end

    // the bound is the interface's 16 pclk cycles, plus time for the clk domain to leave reset
    limit = 16 * 40.0 + 32 * clk_period + clk_delay;
    bounded_access(1'b0, CTRL_ADDR, '0, limit, data, error, sampled);
    judge_access(trial, "read of CTRL", sampled, error, data, shadow_read(CTRL_ADDR), 1'b1);
    bounded_access(1'b0, ID_ADDR, '0, limit, data, error, sampled);
    judge_access(trial, "read of ID", sampled, error, data, ID_VALUE, 1'b1);
    value = {16'd0, 16'(gen.rng.next())};
    bounded_access(1'b1, SHIFT_THR_ADDR, value, limit, data, error, sampled);
    judge_access(trial, "write of SHIFT_THR", sampled, error, data, '0, 1'b0);
    if (!error)
      shadow_write(SHIFT_THR_ADDR, value);
    bounded_access(1'b0, SHIFT_THR_ADDR, '0, limit, data, error, sampled);
    judge_access(trial, "read of SHIFT_THR", sampled, error, data, reg_shift_thr, 1'b1);
    apb_settle();
  endtask

  function automatic real release_phase(int index);
    return 3.0 + 11.3 * (index % 4);
  endfunction

  // clk at 9 MHz, slower than pclk
  task automatic test_apb_slow_clock();
    real nominal;
    real widths [6] = '{0.5, 7.0, 40.0, 111.0, 200.0, 330.0};
    nominal = clk_period;
    wait_accepted(chip_accepted + chip_beats.size(), chan_accepted + chan_beats.size());
    clk_period = 111.0;
    clocks(4);
    foreach (widths[i])
      for (int first_edge = 1; first_edge <= 5; first_edge++)
        first_accesses(widths[i], release_phase(i + first_edge), 0.0, first_edge);
    check_registers();
    clk_period = nominal;
    clocks(4);
  endtask

  // clk at its own period, but not yet running when rst_n is released
  task automatic test_apb_late_clock();
    real delays [4] = '{140.0, 200.0, 333.0, 700.0};
    int  edges [4] = '{1, 3, 4, 5};
    wait_accepted(chip_accepted + chip_beats.size(), chan_accepted + chan_beats.size());
    foreach (delays[i])
      foreach (edges[j])
        first_accesses(20.0 + 50.0 * j, release_phase(i + j), delays[i], edges[j]);
    check_registers();
  endtask

  // resets in the rounds
`ifdef BENCH_LANES
  localparam int ENGINE_LANES = LANES;
`else
  localparam int ENGINE_LANES = 6;
`endif
  localparam int USED_LANES = (ENGINE_LANES < 8) ? ENGINE_LANES : 8;
  localparam int UPDATE_CYCLES = ((48 + USED_LANES - 1) / USED_LANES < 6) ? 6 : (48 + USED_LANES - 1) / USED_LANES;

  // after rst_n each stream discards through its next last
  function automatic void end_discard();
    bcd_slot lone;
    lone = stray(2'd0, "lone last");
    queue_chips(lone, 1, 0);
    queue_chan(lone, 1, 0);
  endfunction

  // A slot of four codes is cut by rst_n pulses of 1 ps to three clk periods, at points spread over its
  // sweeps. The sweeps end just before the frame, and take about the model's update count times the update
  // period of the lane count. After some of the cuts, and after the last, a whole slot is checked.
  task automatic test_reset_in_rounds();
    table_t  map;
    config_t cfg;
    bcd_slot reference;
    bcd_slot slot;
    longint  start;
    longint  span;
    longint  first_point;
    longint  last_point;
    longint  offset;
    real     widths [6];
    real     phases [3] = '{0.1, 0.5, 0.85};
    int      points;
    if (!$value$plusargs("points=%d", points))
      points = 40;
    widths = '{0.001, 0.5 * clk_period, clk_period, 1.5 * clk_period, 2.0 * clk_period, 3.0 * clk_period};
    map = spread_table(1, 2, 4);
    cfg = gen.default_config(map);
    load_config(cfg);
    apb_write(CTRL_ADDR, 32'd1);
    reference = search_slot(map, cfg, 0, 1, 8, "reference");
    send_checked(reference);
    wait_started();
    start = expected_q[0].start_cycle;
    wait_frames();
    span = last_frame_cycle - start;
    void'(model_frame(reference, cfg));
    last_point = span - 40;
    first_point = last_point - longint'(model.updates) * UPDATE_CYCLES;
    if (first_point < 0 || model.rounds < 2)
      fail($sformatf("the reference slot takes %0d cycles for %0d updates in %0d rounds", span, model.updates,
                     model.rounds));
    $display("%0d resets from cycle %0d to %0d of the slot's %0d, %0d updates in %0d rounds", points, first_point,
             last_point, span, model.updates, model.rounds);
    watchdog_cycles = cycle + longint'(points) * (span + 4000) + 200000;

    for (int i = 0; i < points; i++) begin
      offset = first_point + (last_point - first_point) * i / (points - 1);
      slot = copy_slot(reference, $sformatf("cut at cycle %0d", offset));
      send(slot);
      expect_frame(slot);
      wait_started();
      start = expected_q[0].start_cycle;
      while (cycle < start + offset)
        @(posedge clk);
      #(clk_period * phases[(i / 6) % 3]);
      rst_n = 1'b0;
      #(widths[i % 6]);
      rst_n = 1'b1;
      end_discard();
      recover(cfg);
      if (i % 8 == 7 || i == points - 1) begin
        send_checked(copy_slot(reference, $sformatf("after the cut at cycle %0d", offset)));
        wait_frames();
        apb_expect(STATUS_ADDR, 32'h0, 32'h7);
        apb_expect(SLOT_COUNT_ADDR, 32'd1);
      end
    end
    send_checked(search_slot(map, cfg, 1, 0, 2, "after the cuts"));
    wait_frames();
  endtask

  task automatic test_xcheck();
    table_t  map;
    config_t cfg;
    map = spread_table(1, 1, 2);
    cfg = gen.default_config(map);
    clocks(20);
    apb_expect(ID_ADDR, ID_VALUE);
    apb_expect(STATUS_ADDR, 32'h0);
    load_config(cfg);
    apb_write(CTRL_ADDR, 32'd1);
    send_checked(search_slot(map, cfg, 1, 0, 1, "four-state"));
    wait_frames();
  endtask

  // Each test runs in a process of its own, so that the simulator compiles it as a separate function.
  // From one process, all tests were inlined into one function that took over 20 minutes to compile.
  localparam string TESTS [32] = '{"workload", "reset_rst_mid", "reset_apb", "reset_first_access",
                                   "cfg_during_slot", "edge_sets", "sf1", "stalls", "apb_regs", "symbol_21",
                                   "dynamic_range", "pair_missing_last", "pair_early_last_stray",
                                   "pair_early_last_one_beat", "pair_early_last_two_beat",
                                   "pair_early_last_reset", "pair_early_skip", "pair_both_early_skip",
                                   "pair_stray_waiting", "pair_stale_mark", "pair_both_short_skip",
                                   "pair_three_lost", "pair_missing_short_skip", "pair_four_short",
                                   "pair_chip_four_ahead", "pair_chan_four_ahead", "pair_tag_discard_overrun",
                                   "pair_tag_discard_overrun_chan", "apb_slow_clock", "apb_late_clock",
                                   "reset_in_rounds", "xcheck"};
  string plan [$];
  string current_test;
  event  test_go;
  int    tests_done = 0;

  initial forever begin
    @(test_go);
    if (current_test == "workload") begin
      test_workload();
      tests_done++;
    end
  end

  initial forever begin
    @(test_go);
    if (current_test == "reset_rst_mid") begin
      test_reset_rst_mid();
      tests_done++;
    end
  end

  initial forever begin
    @(test_go);
    if (current_test == "reset_apb") begin
      test_reset_apb();
      tests_done++;
    end
  end

  initial forever begin
    @(test_go);
    if (current_test == "reset_first_access") begin
      test_reset_first_access();
      tests_done++;
    end
  end

  initial forever begin
    @(test_go);
    if (current_test == "cfg_during_slot") begin
      test_cfg_during_slot();
      tests_done++;
    end
  end

  initial forever begin
    @(test_go);
    if (current_test == "edge_sets") begin
      test_edge_sets();
      tests_done++;
    end
  end

  initial forever begin
    @(test_go);
    if (current_test == "sf1") begin
      test_sf1();
      tests_done++;
    end
  end

  initial forever begin
    @(test_go);
    if (current_test == "stalls") begin
      test_stalls();
      tests_done++;
    end
  end

  initial forever begin
    @(test_go);
    if (current_test == "apb_regs") begin
      test_apb_regs();
      tests_done++;
    end
  end

  initial forever begin
    @(test_go);
    if (current_test == "symbol_21") begin
      test_symbol_21();
      tests_done++;
    end
  end

  initial forever begin
    @(test_go);
    if (current_test == "dynamic_range") begin
      test_dynamic_range();
      tests_done++;
    end
  end

  initial forever begin
    @(test_go);
    if (current_test == "pair_missing_last") begin
      test_pair_missing_last();
      tests_done++;
    end
  end

  initial forever begin
    @(test_go);
    if (current_test == "pair_early_last_stray") begin
      test_pair_early_last_stray();
      tests_done++;
    end
  end

  initial forever begin
    @(test_go);
    if (current_test == "pair_early_last_one_beat") begin
      test_pair_early_last_one_beat();
      tests_done++;
    end
  end

  initial forever begin
    @(test_go);
    if (current_test == "pair_early_last_two_beat") begin
      test_pair_early_last_two_beat();
      tests_done++;
    end
  end

  initial forever begin
    @(test_go);
    if (current_test == "pair_early_last_reset") begin
      test_pair_early_last_reset();
      tests_done++;
    end
  end

  initial forever begin
    @(test_go);
    if (current_test == "pair_early_skip") begin
      test_pair_early_skip();
      tests_done++;
    end
  end

  initial forever begin
    @(test_go);
    if (current_test == "pair_both_early_skip") begin
      test_pair_both_early_skip();
      tests_done++;
    end
  end

  initial forever begin
    @(test_go);
    if (current_test == "pair_stray_waiting") begin
      test_pair_stray_waiting();
      tests_done++;
    end
  end

  initial forever begin
    @(test_go);
    if (current_test == "pair_stale_mark") begin
      test_pair_stale_mark();
      tests_done++;
    end
  end

  initial forever begin
    @(test_go);
    if (current_test == "pair_both_short_skip") begin
      test_pair_both_short_skip();
      tests_done++;
    end
  end

  initial forever begin
    @(test_go);
    if (current_test == "pair_three_lost") begin
      test_pair_three_lost();
      tests_done++;
    end
  end

  initial forever begin
    @(test_go);
    if (current_test == "pair_missing_short_skip") begin
      test_pair_missing_short_skip();
      tests_done++;
    end
  end

  initial forever begin
    @(test_go);
    if (current_test == "pair_four_short") begin
      test_pair_four_short();
      tests_done++;
    end
  end

  initial forever begin
    @(test_go);
    if (current_test == "pair_chip_four_ahead") begin
      test_pair_chip_four_ahead();
      tests_done++;
    end
  end

  initial forever begin
    @(test_go);
    if (current_test == "pair_chan_four_ahead") begin
      test_pair_chan_four_ahead();
      tests_done++;
    end
  end

  initial forever begin
    @(test_go);
    if (current_test == "pair_tag_discard_overrun") begin
      test_pair_tag_discard_overrun();
      tests_done++;
    end
  end

  initial forever begin
    @(test_go);
    if (current_test == "pair_tag_discard_overrun_chan") begin
      test_pair_tag_discard_overrun_chan();
      tests_done++;
    end
  end

  initial forever begin
    @(test_go);
    if (current_test == "apb_slow_clock") begin
      test_apb_slow_clock();
      tests_done++;
    end
  end

  initial forever begin
    @(test_go);
    if (current_test == "apb_late_clock") begin
      test_apb_late_clock();
      tests_done++;
    end
  end

  initial forever begin
    @(test_go);
    if (current_test == "reset_in_rounds") begin
      test_reset_in_rounds();
      tests_done++;
    end
  end

  initial forever begin
    @(test_go);
    if (current_test == "xcheck") begin
      test_xcheck();
      tests_done++;
    end
  end

  initial begin
    int seed;
    rst_n = 1'b0;
    presetn = 1'b0;
    chip_valid = 1'b0;
    chip_last = 1'b0;
    chip_slot = 2'd0;
    chip_data = '0;
    chan_valid = 1'b0;
    chan_last = 1'b0;
    chan_slot = 2'd0;
    chan_data = '0;
    res_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    chip_stall = 0.0;
    chan_stall = 0.0;
    sink_stall = 0.0;
    sink_hold = 1'b0;
    chip_hold = 1'b0;
    chan_hold = 1'b0;
    chip_hold_at = -1;
    chan_hold_at = -1;
    chip_accepted = 0;
    chan_accepted = 0;
    frame_fill = 0;
    frames_received = 0;
    frames_since_reset = 0;
    last_frame_cycle = 0;
    enable_cycle = 0;
    max_slot_cycles = 0;
    next_tag = 2'd0;
    rst_seen = 1'b1;
    res_pending = 1'b0;
    res_pending_data = '0;
    res_pending_last = 1'b0;
    clk_since_reset = 0;
    pclk_since_reset = 0;
    pready_before = 1'b0;
    watchdog_cycles = 400000;
    shadow_reset();
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    gen = new(64'(seed) * 64'd1000003 + 64'(test.len()));
    jitter = new(64'(seed) + 64'd77);
    model = new();
    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, clk_period);

    startup();
    case (test)
      "pairing": plan = '{"pair_missing_last", "pair_early_last_stray", "pair_early_last_one_beat",
                          "pair_early_last_two_beat", "pair_early_last_reset", "pair_early_skip",
                          "pair_both_early_skip", "pair_stray_waiting", "pair_stale_mark",
                          "pair_both_short_skip", "pair_three_lost", "pair_missing_short_skip",
                          "pair_four_short", "pair_chip_four_ahead", "pair_chan_four_ahead",
                          "pair_tag_discard_overrun", "pair_tag_discard_overrun_chan"};
      "apb_clocks": plan = '{"apb_slow_clock", "apb_late_clock"};
      default: plan = '{test};
    endcase
    foreach (plan[index]) begin
      if (!(plan[index] inside {TESTS})) begin
        fail($sformatf("unknown test %s", plan[index]));
        break;
      end
      if (index > 0)
        restart();
      current_test = plan[index];
      -> test_go;
      wait (tests_done == index + 1);
    end

    // nothing more may arrive
    clocks(500);
    if (frame_fill != 0)
      fail($sformatf("a frame of %0d words was left unfinished", frame_fill));
    $display("%0d frames checked, %0d clk cycles", frames_received, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  end

endmodule
