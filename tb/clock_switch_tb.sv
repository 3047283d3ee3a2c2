// ----------------------------------------------------------------
// clock_switch_tb.sv   Rate switches, stops and resets at the clock mux
// ----------------------------------------------------------------
`timescale 1ns/1fs

module clock_switch_tb;

  // The rate A speed grade (RATE_A_FAST) runs clk_a at 1.125 GHz. Its pulse limit is the half
  // period rounded down to the picosecond, as at the base grade.
`ifdef RATE_A_FAST
  localparam realtime HALF_A    = 0.444444;
  localparam realtime MIN_PULSE = 0.444;
`else
  localparam realtime HALF_A    = 0.470588;
  localparam realtime MIN_PULSE = 0.470;
`endif
  localparam realtime HALF_B    = 0.666667;
  localparam realtime HALF_TX   = 0.5;
  localparam realtime HALF_CFG  = 2.5;
  localparam realtime HALF_SCAN = 5.0;
  localparam realtime CFG_RESET = 50.0;
  localparam realtime CORE_RESET = 40.0;
  localparam realtime CLOCK_START = 1.0;
  localparam realtime DONE_LIMIT = 3000.0;
  localparam int      ROUNDS = 20;

  // Pulses of rst_cfg_n under its minimum length, each followed by one of the minimum length
  localparam realtime SHORT_LENGTHS [14] = '{0.4, 1.0, 2.0, 3.5, 5.0, 6.5, 7.5, 8.0, 8.5, 9.0, 10.5, 16.0,
                                             30.0, 48.0};

  // Pulses within this distance of a half period count towards that clock's duty cycle
  localparam realtime DUTY_WINDOW = 0.005;

  logic         clk_a = 1'b0;
  logic         clk_b = 1'b0;
  logic         clk_tx = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         clk_scan = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_tx_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic [63:0]  mod_q = '0;
  logic [95:0]  mod_j = '0;
  logic [63:0]  smp_data;
  logic [3:0]   smp_valid;
  logic [255:0] tx_out_data;
  logic         tx_out_valid;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [15:0]  scan_out;

  logic    run_a = 1'b0;
  logic    run_b = 1'b0;
  logic    rate = 1'b0;
  string   delays = "unnamed";
  int      errors = 0;
  int      requests = 0;
  int      reversals = 0;
  int      stops = 0;
  int      plain = 0;
  int      restarts = 0;
  int      restart_reversals = 0;
  int      reset_phase [3];
  int      cfg_resets = 0;
  int      core_resets = 0;
  int      valid_samples = 0;
  int      short_resets = 0;
  int      short_recovered = 0;

  zurna_dbe dut (
    .clk_a        (clk_a),
    .clk_b        (clk_b),
    .clk_tx       (clk_tx),
    .clk_cfg      (clk_cfg),
    .clk_scan     (clk_scan),
    .rst_core_n   (rst_core_n),
    .rst_tx_n     (rst_tx_n),
    .rst_cfg_n    (rst_cfg_n),
    .mod_q        (mod_q),
    .mod_j        (mod_j),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .tx_in_data   ({8{32'h5a5a_0f0f}}),
    .tx_in_valid  (1'b1),
    .tx_out_data  (tx_out_data),
    .tx_out_valid (tx_out_valid),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out));

  // ----------------------------------------------------------------
  // Clocks; clk_a and clk_b stop and start on request
  // ----------------------------------------------------------------
  // The clocks start once the values set at time 0 have passed through the netlist, so that no
  // first edge meets them.
  initial begin
    #(CLOCK_START);
    run_a = 1'b1;
    run_b = 1'b1;
  end

  always begin
    if (run_a) #(HALF_A) clk_a = ~clk_a;
    else @(run_a);
  end

  always begin
    if (run_b) #(HALF_B) clk_b = ~clk_b;
    else @(run_b);
  end

  initial begin
    #(CLOCK_START);
    fork
      forever #(HALF_TX) clk_tx = ~clk_tx;
      forever #(HALF_CFG) clk_cfg = ~clk_cfg;
      forever #(HALF_SCAN) clk_scan = ~clk_scan;
    join
  end

  always @(posedge clk_cfg) begin
    if (!$isunknown(smp_valid)) valid_samples += $countones(smp_valid);
  end

  // ----------------------------------------------------------------
  // Pulses at the mux output
  // ----------------------------------------------------------------
  // The flat netlist keeps the instance names of the mux cells. The tree root hangs on u_buf_out.
  wire     mux_out = dut.\u_clock_mux.u_buf_out .Y;
  logic    arm = 1'b0;
  logic    armed = 1'b0;
  realtime last_edge = 0.0;
  realtime shortest = 1.0e9;
  realtime shortest_at = 0.0;
  realtime shortest_level [2] = '{1.0e9, 1.0e9};
  realtime last_width = 0.0;
  int      unknown = 0;
  int      short_pulses = 0;
  realtime duty_low [2][2];
  realtime duty_high [2][2];
  int      duty_count [2][2];

  initial begin
    for (int clock = 0; clock < 2; clock++) begin
      for (int level = 0; level < 2; level++) begin
        duty_low[clock][level] = 1.0e9;
        duty_high[clock][level] = -1.0e9;
        duty_count[clock][level] = 0;
      end
    end
  end

  // A pulse is measured from one edge to the next; level is the level it ended.
  task automatic pulse(input logic level, input realtime width);
    realtime half [2];
    half = '{HALF_A, HALF_B};
    if (width < shortest) begin
      shortest = width;
      shortest_at = $realtime;
    end
    if (width < shortest_level[level]) shortest_level[level] = width;
    last_width = width;
    if (width < MIN_PULSE) begin
      short_pulses++;
      if (short_pulses <= 10) begin
        $display("SWITCH %s pulse of %0.3f ps at %0.3f ns", level ? "high" : "low", width * 1000.0, $realtime);
      end
    end
    for (int clock = 0; clock < 2; clock++) begin
      if (width > half[clock] - DUTY_WINDOW && width < half[clock] + DUTY_WINDOW) begin
        duty_count[clock][level]++;
        if (width - half[clock] < duty_low[clock][level]) duty_low[clock][level] = width - half[clock];
        if (width - half[clock] > duty_high[clock][level]) duty_high[clock][level] = width - half[clock];
      end
    end
  endtask

  // Measuring starts at the first clean rising edge after arm is set.
  always @(mux_out) begin
    if (!armed && arm && mux_out === 1'b1) begin
      armed = 1'b1;
    end
    else if (armed) begin
      if ($isunknown(mux_out)) begin
        unknown++;
        if (unknown <= 10) $display("SWITCH unknown mux output at %0.3f ns", $realtime);
      end
      else begin
        pulse(!mux_out, $realtime - last_edge);
      end
    end
    last_edge = $realtime;
  end

  // Delay from the clk_a pin to the mux output in rate A, which is zero if no delays were annotated
  logic    steady_a = 1'b0;
  realtime clk_a_rise = 0.0;
  realtime clk_a_fall = 0.0;
  realtime delay_rise = -1.0;
  realtime delay_fall = -1.0;

  always @(posedge clk_a) clk_a_rise = $realtime;
  always @(negedge clk_a) clk_a_fall = $realtime;

  always @(mux_out) begin
    if (armed && steady_a) begin
      if (mux_out === 1'b1 && $realtime - clk_a_rise < HALF_A) delay_rise = $realtime - clk_a_rise;
      if (mux_out === 1'b0 && $realtime - clk_a_fall < HALF_A) delay_fall = $realtime - clk_a_fall;
    end
  end

  // ----------------------------------------------------------------
  // Branch enables
  // ----------------------------------------------------------------
  // Pin B of each branch gate carries its enable, and the gates keep their names in the netlist.
  wire     enable_a = dut.\u_clock_mux.u_nand_a .B;
  wire     enable_b = dut.\u_clock_mux.u_nand_b .B;
  logic    short_reset = 1'b0;
  logic    both_on = 1'b0;
  realtime both_from = 0.0;
  realtime both_longest = 0.0;
  int      both_short = 0;
  int      both_outside = 0;
  realtime short_length = 0.0;
  int      short_handovers = 0;

  // While both enables are on, the core clock can carry pulses under its minimum (specification,
  // section 8.3). Timing checks there are excused up to 2 ns after, when the data launched by the
  // last such pulse has been taken.
  localparam realtime EXCUSED_AFTER = 2.0;

  always @(enable_a or enable_b) begin
    if (enable_a === 1'b1 && enable_b === 1'b1) begin
      if (!both_on) begin
        both_on = 1'b1;
        both_from = $realtime;
        if (short_reset) begin
          both_short++;
        end
        else begin
          both_outside++;
          if (both_outside <= 10) $display("SWITCH both enables on at %0.3f ns", $realtime);
        end
      end
    end
    else if (both_on) begin
      both_on = 1'b0;
      if ($realtime - both_from > both_longest) both_longest = $realtime - both_from;
      if (short_reset) begin
        $display("SWITCH excused from %0.3f to %0.3f ns: both enables on after a short rst_cfg_n pulse", both_from,
                 $realtime + EXCUSED_AFTER);
      end
      if (short_reset && both_short <= 10) begin
        $display("SWITCH both enables on for %0.1f ps from %0.3f ns, after a %0.1f ns pulse with %0d handovers behind it",
                 ($realtime - both_from) * 1000.0, both_from, short_length, short_handovers);
      end
    end
  end

  // ----------------------------------------------------------------
  // Modulator codes
  // ----------------------------------------------------------------
  // The neighbour drives the codes from the clock that the mux passes, so they change within the
  // west budget after each core edge at the port registers, and rest while the core clock is
  // stopped. The window keeps 20 ps inside the budget, because the budget counts from the mean
  // arrival at the port registers and the edge is taken at one of them.
  localparam realtime CODE_HELD    = 0.060;
  localparam realtime CODE_VALID_A = 0.356;
  localparam realtime CODE_VALID_B = 0.513;

  wire     west_clock = dut.\u_west.q_capture[0]$_DFF_P_ .CLK;
  realtime code_delay;
  int      code_changes [2] = '{0, 0};

  always @(posedge west_clock) begin
    realtime valid;
    valid = 0.0;
    if (west_clock === 1'b1 && enable_a === 1'b1 && enable_b === 1'b0) valid = CODE_VALID_A;
    if (west_clock === 1'b1 && enable_a === 1'b0 && enable_b === 1'b1) valid = CODE_VALID_B;
    if (valid > 0.0) begin
      code_changes[valid == CODE_VALID_B]++;
      code_delay = CODE_HELD + (valid - CODE_HELD) * ($urandom % 1024) / 1023.0;
      mod_q <= #(code_delay) {$urandom, $urandom};
      mod_j <= #(code_delay) {$urandom, $urandom, $urandom};
    end
  end

  // ----------------------------------------------------------------
  // Reset points
  // ----------------------------------------------------------------
  // An asserted reset reaches the synchronous resets of its domain untimed, 0.2 to 0.5 ns after
  // the pin. An assertion is therefore moved off the edges of the domains that it clears:
  // rst_cfg_n to 0.2 ns after a clk_cfg edge at the earliest and 0.7 ns before the next, and
  // rst_core_n to a core edge at the port registers while the core clock runs.
  localparam realtime CFG_CLEAR_AFTER  = 0.2;
  localparam realtime CFG_CLEAR_BEFORE = 0.7;

  realtime cfg_rise = 0.0;
  int      moved_resets = 0;
  realtime moved_most = 0.0;

  always @(posedge clk_cfg) cfg_rise = $realtime;

  function automatic logic cfg_clear();
    return $realtime - cfg_rise >= CFG_CLEAR_AFTER && $realtime - cfg_rise <= 2.0 * HALF_CFG - CFG_CLEAR_BEFORE;
  endfunction

  task automatic clear_of_edges(input logic cfg, input logic core);
    realtime start;
    start = $realtime;
    forever begin
      while (cfg && !cfg_clear()) #(0.05);
      if (core && (enable_a === 1'b1 || enable_b === 1'b1)) begin
        @(posedge west_clock or negedge enable_a or negedge enable_b);
      end
      if (!cfg || cfg_clear()) break;
    end
    if ($realtime > start) begin
      moved_resets++;
      if ($realtime - start > moved_most) moved_most = $realtime - start;
    end
  endtask

  // ----------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    @(posedge clk_cfg);
    #(1.0);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    do begin
      @(posedge clk_cfg);
      #(1.0);
    end while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    cfg_req = 1'b0;
  endtask

  task automatic request(input logic target);
    logic [31:0] unused;
    steady_a = 1'b0;
    access(1'b1, 8'h01, {24'd0, 4'hf, 3'd0, target}, unused);
    requests += (target != rate);
    rate = target;
  endtask

  // Waits until STATUS shows the core clock at the requested rate with no switch pending.
  task automatic wait_done(input string what);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    do begin
      access(1'b0, 8'h02, '0, status);
      if ($realtime - start > DONE_LIMIT) begin
        $display("SWITCH %s did not complete: STATUS %h at %0.3f ns", what, status, $realtime);
        errors++;
        return;
      end
    end while (status[1] !== 1'b0 || status[0] !== rate);
    steady_a = (rate == 1'b0);
  endtask

  task automatic stop_clock(input logic which);
    if (which) begin
      @(negedge clk_b);
      run_b = 1'b0;
    end
    else begin
      @(negedge clk_a);
      run_a = 1'b0;
    end
    stops++;
  endtask

  task automatic start_clock(input logic which);
    if (which) run_b = 1'b1;
    else run_a = 1'b1;
  endtask

  // Phase of a switch at a reset: the old clock still at the output, no clock, or the new clock
  task automatic count_reset_phase(input logic old_rate);
    realtime half [2];
    half = '{HALF_A, HALF_B};
    if ($realtime - last_edge > HALF_B + DUTY_WINDOW) reset_phase[1]++;
    else if (last_width > half[old_rate] - DUTY_WINDOW && last_width < half[old_rate] + DUTY_WINDOW) reset_phase[0]++;
    else reset_phase[2]++;
  endtask

  task automatic cfg_reset();
    clear_of_edges(1'b1, 1'b0);
    rst_cfg_n = 1'b0;
    #(CFG_RESET);
    rst_cfg_n = 1'b1;
    rate = 1'b0;
    cfg_resets++;
  endtask

  task automatic core_reset();
    rst_core_n = 1'b0;
    #(CORE_RESET);
    rst_core_n = 1'b1;
    core_resets++;
  endtask

  // ----------------------------------------------------------------
  // Switches
  // ----------------------------------------------------------------
  // A write is performed at the first clk_cfg edge after cfg_req rises, so
  // restarts and resets are placed from that edge. Their delays step through
  // the handover from round to round, and clk_a and clk_b, being asynchronous
  // to clk_cfg, meet each step at another phase.
  task automatic reset_during_switch(input realtime delay, input logic cfg, input logic core);
    logic old_rate;
    old_rate = rate;
    fork
      request(!rate);
      begin
        wait (cfg_req === 1'b1);
        @(posedge clk_cfg);
        #(delay);
        clear_of_edges(cfg, core);
        count_reset_phase(old_rate);
        fork
          if (cfg) cfg_reset();
          if (core) core_reset();
        join
      end
    join
  endtask

  initial begin
    realtime phase;
    realtime restart_early;
    logic    target;
    if (!$value$plusargs("delays=%s", delays)) delays = "unnamed";
    reset_phase = '{0, 0, 0};

    // power-on, all resets from time 0
    #(CLOCK_START + CFG_RESET);
    rst_cfg_n = 1'b1;
    rst_tx_n = 1'b1;
    arm = 1'b1;
    wait (armed);
    #(CORE_RESET);
    rst_core_n = 1'b1;
    wait_done("start");

    for (int round = 0; round < ROUNDS; round++) begin
      phase = 0.1 + 1.27 * round + 0.037 * ($urandom % 11);
      restart_early = 4.0 - 0.31 * round;

      // plain switches
      request(!rate);
      wait_done("switch");
      request(!rate);
      wait_done("switch");
      plain += 2;

      // reversals, at least two register cycles apart
      request(!rate);
      #(phase);
      request(!rate);
      reversals++;
      wait_done("reversal");
      request(!rate);
      #(0.5 * phase);
      request(!rate);
      reversals++;
      wait_done("reversal");

      // stopped target, restarted later
      stop_clock(!rate);
      request(!rate);
      #(20.0 + 10.0 * phase);
      start_clock(rate);
      restarts++;
      wait_done("restart");

      // stopped target, restarted up to 4 ns before or 2 ns after the reversal's write
      stop_clock(!rate);
      request(!rate);
      target = rate;
      #(30.0);
      fork
        request(!rate);
        begin
          wait (cfg_req === 1'b1);
          #(4.0 - restart_early);
          start_clock(target);
        end
      join
      restart_reversals++;
      wait_done("restart and reversal");

      // resets from the write of a switch on
      reset_during_switch(phase, 1'b1, 1'b0);
      wait_done("cfg reset");
      reset_during_switch(phase + 0.63, 1'b1, 1'b0);
      wait_done("cfg reset");
      reset_during_switch(phase, 1'b0, 1'b1);
      wait_done("core reset");
      reset_during_switch(phase + 0.31, 1'b1, 1'b1);
      wait_done("both resets");
    end

    // Short pulses can let both enables overlap, so the mux output goes unmeasured from each one
    // to the end of the minimum-length reset that follows it. Each pulse starts from a reset with
    // 0 to 3 handovers behind it, so that it meets both branches with both token values.
    for (int length = 0; length < $size(SHORT_LENGTHS); length++) begin
      for (int handovers = 0; handovers < 4; handovers++) begin
        cfg_reset();
        wait_done("reset before a short one");
        for (int switches = 0; switches < handovers; switches++) begin
          request(!rate);
          wait_done("switch before a short reset");
        end
        arm = 1'b0;
        armed = 1'b0;
        short_reset = 1'b1;
        short_length = SHORT_LENGTHS[length];
        short_handovers = handovers;
        @(posedge clk_cfg);
        #(0.1 + 0.293 * length + 1.3 * handovers);
        clear_of_edges(1'b1, 1'b0);
        rst_cfg_n = 1'b0;
        #(SHORT_LENGTHS[length]);
        rst_cfg_n = 1'b1;
        short_resets++;
        #(3.0 + 4.0 * (length % 5));
        cfg_reset();
        short_reset = 1'b0;
        arm = 1'b1;
        wait_done("minimum reset after a short one");
        if (enable_a !== 1'b1 || enable_b !== 1'b0) begin
          $display("SWITCH enables a %b, b %b after a %0.1f ns pulse and a minimum reset, at %0.3f ns", enable_a,
                   enable_b, SHORT_LENGTHS[length], $realtime);
          errors++;
          continue;
        end
        request(1'b1);
        wait_done("switch after a short reset");
        request(1'b0);
        wait_done("switch after a short reset");
        if (enable_a === 1'b1 && enable_b === 1'b0) short_recovered++;
      end
    end

    // verdict
    $display("SWITCH delays %s", delays);
    $display("SWITCH clk_a half period %0.4f ps", HALF_A * 1000.0);
    $display("SWITCH requests %0d, reversals %0d, stops %0d, cfg resets %0d, core resets %0d, valid samples %0d",
             requests, reversals, stops, cfg_resets, core_resets, valid_samples);
    $display("SWITCH kinds: plain %0d, reversed %0d, stopped target restarted later %0d, restarted around a reversal %0d",
             plain, reversals, restarts, restart_reversals);
    $display("SWITCH resets during a switch: old clock at the output %0d, no clock %0d, new clock %0d",
             reset_phase[0], reset_phase[1], reset_phase[2]);
    $display("SWITCH reset assertions moved off clock edges %0d, by up to %0.3f ns", moved_resets, moved_most);
    $display("SWITCH code changes in rate A %0d, in rate B %0d", code_changes[0], code_changes[1]);
    if (code_changes[0] == 0 || code_changes[1] == 0) errors++;
    $display("SWITCH shortest high pulse %0.4f ps, shortest low pulse %0.4f ps", shortest_level[1] * 1000.0,
             shortest_level[0] * 1000.0);
    for (int clock = 0; clock < 2; clock++) begin
      if (duty_count[clock][0] == 0 || duty_count[clock][1] == 0) begin
        $display("SWITCH no steady pulses of clk_%s", clock ? "b" : "a");
        errors++;
        continue;
      end
      $display("SWITCH duty clk_%s: high %+0.4f to %+0.4f ps (%0d), low %+0.4f to %+0.4f ps (%0d)", clock ? "b" : "a",
               duty_low[clock][1] * 1000.0, duty_high[clock][1] * 1000.0, duty_count[clock][1],
               duty_low[clock][0] * 1000.0, duty_high[clock][0] * 1000.0, duty_count[clock][0]);
    end
    $display("SWITCH short cfg resets %0d of %0.1f to %0.1f ns, both enables on after %0d for up to %0.1f ps, %0d recovered through a minimum reset",
             short_resets, SHORT_LENGTHS[0], SHORT_LENGTHS[$size(SHORT_LENGTHS) - 1], both_short,
             both_longest * 1000.0, short_recovered);
    if (short_recovered != short_resets) errors++;
    if (both_outside != 0) begin
      $display("SWITCH both enables on together %0d times outside the short resets", both_outside);
      errors++;
    end
    $display("SWITCH mux delay from clk_a: rise %0.4f ps, fall %0.4f ps", delay_rise * 1000.0, delay_fall * 1000.0);
    if (delay_rise <= 0.0 || delay_fall <= 0.0) begin
      $display("SWITCH no delay from clk_a to the mux output: delays missing");
      errors++;
    end
    $display("SWITCH shortest pulse %0.4f ps at %0.3f ns, %0d under %0.0f ps, %0d unknown", shortest * 1000.0,
             shortest_at, short_pulses, MIN_PULSE * 1000.0, unknown);
    if (errors == 0 && short_pulses == 0 && unknown == 0 && requests >= 200) begin
      $display("SWITCH PASS %0d switch requests, shortest pulse %0.4f ps", requests, shortest * 1000.0);
    end
    else begin
      $display("SWITCH FAIL %0d findings, %0d short pulses, %0d unknown, %0d requests", errors, short_pulses, unknown,
               requests);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(200000.0);
    $display("SWITCH FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
