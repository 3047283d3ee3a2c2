// ============================================================================
// zurna_dbe_tb.sv
// Self-checking top-level testbench of zurna_dbe
// ============================================================================
`timescale 1ns/1ps

module zurna_dbe_tb;
  import dbe_tb_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int  MODE_OFF     = 0;   // core in reset, nothing logged
  localparam int  MODE_A       = 1;   // every clk_a rise is a core edge
  localparam int  MODE_B       = 2;   // every clk_b rise is a core edge
  localparam int  MODE_OBSERVE = 3;   // core edges found from smp_valid
  localparam int  MODE_BLIND   = 4;   // constant codes, core edges unknown

  localparam int  SOURCE_RANDOM = 0;
  localparam int  SOURCE_PLANT  = 1;
  localparam int  SOURCE_DC     = 2;
  localparam int  SOURCE_VECTOR = 3;
  localparam int  SOURCE_MARK   = 4;

  localparam bit [7:0] ADDR_ID      = 8'h00;
  localparam bit [7:0] ADDR_CONTROL = 8'h01;
  localparam bit [7:0] ADDR_STATUS  = 8'h02;
  localparam bit [7:0] ADDR_COMMAND = 8'h03;

  localparam int  VECTOR_MAX = 65536;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         clk_a       = 1'b0;
  logic         clk_b       = 1'b0;
  logic         clk_tx      = 1'b0;
  logic         clk_cfg     = 1'b0;
  logic         clk_scan    = 1'b0;
  logic         rst_core_n  = 1'b0;
  logic         rst_tx_n    = 1'b0;
  logic         rst_cfg_n   = 1'b0;
  logic [63:0]  mod_q       = '0;
  logic [95:0]  mod_j       = '0;
  wire  [63:0]  smp_data;
  wire  [3:0]   smp_valid;
  logic [255:0] tx_in_data  = '0;
  logic         tx_in_valid = 1'b0;
  wire  [255:0] tx_out_data;
  wire          tx_out_valid;
  logic         cfg_req     = 1'b0;
  logic         cfg_we      = 1'b0;
  logic [7:0]   cfg_addr    = '0;
  logic [31:0]  cfg_wdata   = '0;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  logic         test_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [15:0]  scan_in     = '0;
  wire  [15:0]  scan_out;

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
    .tx_in_data   (tx_in_data),
    .tx_in_valid  (tx_in_valid),
    .tx_out_data  (tx_out_data),
    .tx_out_valid (tx_out_valid),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  string  test_name = "";
  real    period_a  = 0.941176;
  real    period_b  = 1.333333;
  int     mode      = MODE_OFF;
  int     rate      = 0;
  int     taps_count = 2;
  bit     finished  = 1'b0;

  dbe_channel_checker checkers [4];
  dbe_plant           plants   [4];
  int     source    [4] = '{SOURCE_RANDOM, SOURCE_RANDOM, SOURCE_RANDOM, SOURCE_RANDOM};
  bit     core_live = 1'b0;

  dbe_register_model  registers = new(3);

  // ==========================================================================
  // Clocks
  // ==========================================================================
  bit  run_a    = 1'b1;
  bit  run_b    = 1'b1;
  bit  halted_a = 1'b0;
  bit  halted_b = 1'b0;

  // clk_a edges fall on even picoseconds and clk_b edges on odd ones, and a clk_b rise keeps
  // 8 ps from every clk_a rise, so that sampling 2 ps after a rise always names its clock.
  initial begin : clock_ab
    longint now_ps;
    longint origin_a;
    longint origin_b;
    longint count_a;
    longint count_b;
    longint next_a;
    longint next_b;
    longint next_ps;
    real    half_a;
    real    half_b;
    if ($value$plusargs("period_ns=%f", period_a))
      $display("clk_a period %0.6f ns", period_a);
    half_a   = period_a * 500.0;
    half_b   = period_b * 500.0;
    now_ps   = 0;
    origin_a = 1000;
    origin_b = 1301;
    count_a  = 0;
    count_b  = 0;
    next_a   = origin_a;
    next_b   = origin_b;
    forever begin
      next_ps = now_ps + 500;
      if (!halted_a && next_a < next_ps)
        next_ps = next_a;
      if (!halted_b && next_b < next_ps)
        next_ps = next_b;
      #(real'(next_ps - now_ps) / 1000.0);
      now_ps = next_ps;

      if (!halted_a && now_ps == next_a) begin
        if (count_a % 2 == 0) begin
          if (run_a)
            clk_a = 1'b1;
          else
            halted_a = 1'b1;
        end else begin
          clk_a = 1'b0;
        end
        if (!halted_a) begin
          count_a++;
          next_a = origin_a + 2 * longint'($floor(real'(count_a) * half_a / 2.0 + 0.5));
        end
      end

      if (!halted_b && now_ps == next_b) begin
        if (count_b % 2 == 0) begin
          if (run_b)
            clk_b = 1'b1;
          else
            halted_b = 1'b1;
        end else begin
          clk_b = 1'b0;
        end
        if (!halted_b) begin
          count_b++;
          next_b = origin_b + 2 * longint'($floor(real'(count_b) * half_b / 2.0 + 0.5));
          if (count_b % 2 == 0 && !halted_a)
            for (longint k = (next_b - origin_a) / longint'(2.0 * half_a) - 1;
                 k <= (next_b - origin_a) / longint'(2.0 * half_a) + 1; k++) begin
              longint rise_a;
              rise_a = origin_a + 2 * longint'($floor(real'(2 * k) * half_a / 2.0 + 0.5));
              if (k >= 0 && next_b > rise_a - 8 && next_b < rise_a + 8)
                next_b = rise_a + 9;
            end
        end
      end

      // Restarts
      if (halted_a && run_a) begin
        origin_a = now_ps + 300 + (now_ps % 2);
        if (!halted_b && count_b % 2 == 0 && next_b > origin_a - 8 && next_b < origin_a + 8)
          origin_a += 20;
        count_a  = 0;
        next_a   = origin_a;
        halted_a = 1'b0;
      end
      if (halted_b && run_b) begin
        origin_b = now_ps + 301 - (now_ps % 2);
        count_b  = 0;
        next_b   = origin_b;
        if (!halted_a)
          for (longint k = (next_b - origin_a) / longint'(2.0 * half_a) - 1;
               k <= (next_b - origin_a) / longint'(2.0 * half_a) + 1; k++) begin
            longint rise_a;
            rise_a = origin_a + 2 * longint'($floor(real'(2 * k) * half_a / 2.0 + 0.5));
            if (k >= 0 && next_b > rise_a - 8 && next_b < rise_a + 8)
              next_b = rise_a + 9;
          end
        origin_b = next_b;
        halted_b = 1'b0;
      end
    end
  end

  always #0.5 clk_tx   = ~clk_tx;
  always #2.5 clk_cfg  = ~clk_cfg;
  always #5.0 clk_scan = ~clk_scan;

  // ==========================================================================
  // Core edges, code log and sample checks
  // ==========================================================================
  bit [3:0] last_valid_seen   = '0;
  bit [63:0] last_data_seen   = '0;
  int       edges_after_stop  = 99;
  int       clock_stops       = 0;
  real      last_core_time    = -1.0;
  real      longest_core_gap  = 0.0;
  int       core_edges_a      = 0;
  int       core_edges_b      = 0;
  int       reset_edges       = 0;
  int       output_parity     = -1;
  int       slip_edges_seen   = 0;
  longint   last_output_edge  = -100;

  // Throughput window
  bit       count_samples     = 1'b0;
  longint   count_first_edge  [4];
  longint   count_last_edge   [4];
  int       count_total       [4];

  // Latency probe
  bit       probe_armed       = 1'b0;
  bit       probe_open        = 1'b0;
  int       probe_channel     = 0;
  longint   probe_edge        = 0;
  bit [15:0] probe_baseline   = '0;
  int       probe_count       = 0;
  int       latency_worst     = 0;
  int       latency_output    = 0;
  int       latency_other     = 0;

  // Vector check
  bit [39:0] vector_codes   [VECTOR_MAX];
  int        vector_samples [VECTOR_MAX];
  bit        vector_known   [VECTOR_MAX];
  int        vector_lines   = 0;
  int        vector_config  [16];
  int        vector_next    = 0;
  bit        vector_active  = 1'b0;
  longint    vector_edge0   = -1;
  int        vector_compared = 0;
  int        vector_failed   = 0;

  int        force_dc_edges  = 0;
  bit        mark_next       = 1'b0;

  always @(posedge clk_a) on_rise(0);
  always @(posedge clk_b) on_rise(1);

  task automatic on_rise(input int clock);
    bit [63:0] q;
    bit [95:0] j;
    bit        core;
    q = mod_q;
    j = mod_j;
    #0.002;
    case (mode)
      MODE_A:       core = (clock == 0);
      MODE_B:       core = (clock == 1);
      MODE_OBSERVE: core = (smp_valid != last_valid_seen) || (smp_data != last_data_seen);
      default:      core = 1'b0;
    endcase
    if (mode == MODE_OBSERVE && core)
      stop_check();
    last_valid_seen = smp_valid;
    last_data_seen  = smp_data;
    if (core)
      core_edge(q, j, clock);
    else if (mode == MODE_BLIND)
      blind_check();
    #0.198;
    drive_codes(clock);
  endtask

  task automatic core_edge(input bit [63:0] q, input bit [95:0] j, input int clock);
    longint edge_number;
    int     data;
    edge_number = log_edges;
    log_q[log_index(edge_number)] = q;
    log_j[log_index(edge_number)] = j;
    log_edges = edge_number + 1;

    if (last_core_time >= 0.0 && $realtime - last_core_time < 0.99 * period_a) begin
      fail($sformatf("core cycle of %0.3f ns", $realtime - last_core_time));
    end
    if (last_core_time >= 0.0 && $realtime - last_core_time > longest_core_gap)
      longest_core_gap = $realtime - last_core_time;
    last_core_time  = $realtime;
    if (clock == 0)
      core_edges_a++;
    else
      core_edges_b++;

    if (!rst_core_n)
      reset_edges++;
    else
      reset_edges = 0;
    if (reset_edges >= 1 && smp_valid != 0)
      fail($sformatf("smp_valid %b during rst_core_n", smp_valid));

    if (smp_valid != 0) begin
      if (output_parity < 0) begin
        output_parity = int'(edge_number % 2);
      end else if (int'(edge_number % 2) != output_parity) begin
        if (registers.slips_pending > 0) begin
          registers.slips_pending--;
          slip_edges_seen++;
          output_parity = int'(edge_number % 2);
          slip_cycle.push_back(edge_number - OUTPUT_LATENCY);
          slip_offset.push_back((edge_number - last_output_edge == 1) ? -1 : 1);
        end else begin
          fail($sformatf("samples at edge %0d out of the common decimation phase", edge_number));
        end
      end
      last_output_edge = edge_number;
    end

    if (!core_live)
      return;
    for (int c = 0; c < 4; c++) begin
      data = int'($signed(smp_data[16*c +: 16]));
      checkers[c].observe(edge_number, smp_valid[c], data);
      if (smp_valid[c] && count_samples) begin
        if (count_total[c] == 0)
          count_first_edge[c] = edge_number;
        count_last_edge[c] = edge_number;
        count_total[c]++;
      end
    end
    if (probe_open && smp_valid[probe_channel])
      probe_check(edge_number, int'($signed(smp_data[16*probe_channel +: 16])));
    if (vector_active && smp_valid[0])
      vector_check(edge_number, int'($signed(smp_data[15:0])));
  endtask

  // smp_valid is 0 while the core clock is stopped and for two edges after it restarts
  function automatic void stop_check();
    if (last_core_time >= 0.0 && $realtime - last_core_time > 2.5 * period_b) begin
      clock_stops++;
      edges_after_stop = 0;
      if (last_valid_seen != 0)
        fail($sformatf("smp_valid %b held while the core clock was stopped", last_valid_seen));
    end else if (edges_after_stop < 99) begin
      edges_after_stop++;
    end
    if (edges_after_stop < 2 && smp_valid != 0)
      fail($sformatf("smp_valid %b on edge %0d after the core clock restarted", smp_valid, edges_after_stop + 1));
  endfunction

  function automatic void blind_check();
    for (int c = 0; c < 4; c++)
      if (smp_valid[c] && $signed(smp_data[16*c +: 16]) != DC_SAMPLE)
        fail($sformatf("channel %0d: sample %0d during a constant-code interval, expected %0d",
                       c, $signed(smp_data[16*c +: 16]), DC_SAMPLE));
  endfunction

  // ==========================================================================
  // Code drivers
  // ==========================================================================
  task automatic drive_codes(input int clock);
    bit        drive;
    bit [15:0] q;
    bit [23:0] j;
    bit [63:0] all_q;
    bit [95:0] all_j;
    case (mode)
      MODE_A:       drive = (clock == 0);
      MODE_B:       drive = (clock == 1);
      MODE_OBSERVE: drive = 1'b1;
      default:      drive = (clock == rate);
    endcase
    if (!drive)
      return;
    all_q = mod_q;
    all_j = mod_j;
    for (int c = 0; c < 4; c++) begin
      int kind;
      kind = source[c];
      if (mode == MODE_BLIND || force_dc_edges > 0)
        kind = SOURCE_DC;
      if (mark_next)
        kind = SOURCE_MARK;
      case (kind)
        SOURCE_PLANT: plants[c].next_cycle(q, j);
        SOURCE_DC: begin
          q = {4{4'(DC_CODE)}};
          j = 24'($urandom);
        end
        SOURCE_MARK: begin
          q = 16'hFFFF;
          j = {4{6'h1F}};
        end
        SOURCE_VECTOR: begin
          if (c == 0 && vector_next < vector_lines) begin
            q = vector_codes[vector_next][15:0];
            j = vector_codes[vector_next][39:16];
            if (vector_next == 0)
              vector_edge0 = log_edges;
            vector_next++;
          end else begin
            q = 16'($urandom);
            j = 24'($urandom);
          end
        end
        default: begin
          q = 16'($urandom);
          j = 24'($urandom);
        end
      endcase
      all_q[16*c +: 16] = q;
      all_j[24*c +: 24] = j;
    end
    mark_next = 1'b0;
    if (force_dc_edges > 0 && mode != MODE_BLIND)
      force_dc_edges--;

    // A probe steps the oldest code of one channel against the plant
    if (probe_armed) begin
      probe_baseline = all_q[16*probe_channel +: 16];
      all_q[16*probe_channel +: 4] = (all_q[16*probe_channel +: 4] < 4'd8) ? 4'd15 : 4'd0;
      probe_edge  = log_edges;
      probe_armed = 1'b0;
      probe_open  = 1'b1;
    end
    mod_q = all_q;
    mod_j = all_j;
  endtask

  // First output that differs from the model without the step
  function automatic void probe_check(longint edge_number, int data);
    int     baseline;
    int     taps [12];
    int     qdelay;
    int     jdelay;
    int     odelay;
    longint cm;
    int     latency;
    if (!checkers[probe_channel].current_config(qdelay, jdelay, odelay))
      return;
    cm = sample_cycle(edge_number, odelay);
    if (cm < probe_edge)
      return;
    checkers[probe_channel].current_taps(taps);
    override_edge    = probe_edge;
    override_channel = probe_channel;
    override_q       = probe_baseline;
    baseline = direct_sample(probe_channel, cm, qdelay, jdelay, taps_count, taps);
    override_edge    = -1;
    if (baseline != data) begin
      latency = int'(edge_number + 1 - probe_edge);
      probe_count++;
      if (latency > latency_worst)
        latency_worst = latency;
      if (probe_edge % 2 == output_parity)
        latency_output = latency;
      else
        latency_other = latency;
      probe_open = 1'b0;
    end else if (cm > probe_edge + 12) begin
      fail($sformatf("step at edge %0d changed no sample", probe_edge));
      probe_open = 1'b0;
    end
  endfunction

  function automatic void vector_check(longint edge_number, int data);
    int     qdelay;
    int     jdelay;
    int     odelay;
    longint line;
    if (vector_edge0 < 0 || !checkers[0].current_config(qdelay, jdelay, odelay))
      return;
    line = sample_cycle(edge_number, odelay) - vector_edge0;
    if (line < 0 || line >= vector_lines || !vector_known[line])
      return;
    vector_compared++;
    if (data != vector_samples[line]) begin
      vector_failed++;
      fail($sformatf("channel 0: sample %0d at edge %0d, reference vector line %0d holds %0d",
                     data, edge_number, line, vector_samples[line]));
    end
  endfunction

  // ==========================================================================
  // Transmit bus
  // ==========================================================================
  bit         tx_traffic      = 1'b0;
  int         tx_valid_chance = 50;
  bit         tx_first_word   = 1'b0;
  bit [256:0] tx_captured [4];
  bit         tx_reset_at [4];
  int         tx_after_release = 99;
  int         tx_edges        = 0;
  int         tx_words        = 0;
  int         tx_dropped      = 0;

  always @(negedge clk_tx) begin
    if (tx_traffic) begin
      tx_in_valid = ($urandom_range(99) < tx_valid_chance);
      for (int w = 0; w < 8; w++)
        tx_in_data[32*w +: 32] = $urandom;
    end else begin
      tx_in_valid = 1'b0;
    end
    if (tx_first_word) begin
      tx_in_valid   = 1'b1;
      tx_first_word = 1'b0;
    end
  end

  always @(posedge clk_tx) begin
    for (int i = 3; i > 0; i--) begin
      tx_captured[i] = tx_captured[i-1];
      tx_reset_at[i] = tx_reset_at[i-1];
    end
    tx_captured[0] = {tx_in_valid, tx_in_data};
    tx_reset_at[0] = !rst_tx_n;
    if (!rst_tx_n)
      tx_after_release = 0;
    else if (tx_after_release < 99)
      tx_after_release++;
    if (tx_edges < 99)
      tx_edges++;
  end

  // tx_out after edge k holds the word captured at edge k-1
  always @(negedge clk_tx) begin
    bit loose;
    if (tx_edges >= 3) begin
      loose = (tx_after_release <= 3);
      if (tx_reset_at[0] || tx_reset_at[1]) begin
        if (tx_out_valid)
          fail("tx_out_valid during rst_tx_n");
      end else if (tx_out_data != tx_captured[1][255:0]) begin
        fail($sformatf("tx_out_data differs from tx_in_data two cycles before"));
      end else if (tx_out_valid != tx_captured[1][256]) begin
        if (loose && !tx_out_valid)
          tx_dropped++;
        else
          fail($sformatf("tx_out_valid %0b, expected %0b", tx_out_valid, tx_captured[1][256]));
      end else begin
        if (tx_out_valid)
          tx_words++;
      end
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================
  real       last_ack_time     = -1.0;
  bit        req_at_edge       = 1'b0;
  bit        ack_before        = 1'b0;
  int        cfg_since_release = 0;
  int        cfg_edges         = 0;
  int        cfg_transfers     = 0;
  int        ack_gap           = 0;
  int        ack_gap_min       = 99;

  always @(posedge clk_cfg) begin
    req_at_edge = cfg_req;
    if (cfg_edges < 99)
      cfg_edges++;
    if (!rst_cfg_n)
      cfg_since_release = 0;
    else if (cfg_since_release < 99)
      cfg_since_release++;
  end

  // Protocol, sampled mid-cycle once the power-up reset has reached the port
  always @(negedge clk_cfg) begin
    if (cfg_edges >= 3) begin
      if (!cfg_ack && cfg_rdata != 0)
        fail($sformatf("cfg_rdata %h without cfg_ack", cfg_rdata));
      if (cfg_ack && ack_before)
        fail("cfg_ack high for two cycles");
      if (cfg_ack && !req_at_edge)
        fail("cfg_ack without a request");
      if (cfg_ack && (!rst_cfg_n || cfg_since_release <= 2))
        fail($sformatf("cfg_ack %0d clk_cfg edges after rst_cfg_n", cfg_since_release));
      if (cfg_ack) begin
        if (ack_gap < ack_gap_min)
          ack_gap_min = ack_gap;
        ack_gap = 0;
      end else if (ack_gap < 99) begin
        ack_gap++;
      end
      ack_before = cfg_ack;
    end
  end

  // The one process that drives the port; a request posted at an acknowledge goes out at once
  int        agent_posted  = 0;
  int        agent_done    = 0;
  bit        agent_write   = 1'b0;
  bit [7:0]  agent_address = '0;
  bit [31:0] agent_data    = '0;
  bit [31:0] agent_reply   = '0;

  initial begin : register_agent
    int waited;
    forever begin
      wait (agent_posted != agent_done);
      if ($realtime != last_ack_time)
        @(negedge clk_cfg);
      cfg_req   = 1'b1;
      cfg_we    = agent_write;
      cfg_addr  = agent_address;
      cfg_wdata = agent_write ? agent_data : $urandom;
      waited    = 0;
      forever begin
        @(negedge clk_cfg);
        if (cfg_ack)
          break;
        waited++;
        if (waited > 60) begin
          fail($sformatf("no cfg_ack for address %02h", agent_address));
          break;
        end
      end
      if ($isunknown(cfg_rdata))
        fail($sformatf("cfg_rdata %h unknown for address %02h", cfg_rdata, agent_address));
      agent_reply   = cfg_rdata;
      cfg_req       = 1'b0;
      cfg_we        = 1'b0;
      last_ack_time = $realtime;
      cfg_transfers++;
      if (agent_write)
        registers.write(agent_address, agent_data, log_edges);
      agent_done = agent_posted;
    end
  end

  task automatic cfg_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                            output bit [31:0] reply);
    agent_write   = write;
    agent_address = address;
    agent_data    = data;
    agent_posted++;
    wait (agent_done == agent_posted);
    reply = agent_reply;
  endtask

  task automatic reg_write(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic cfg_read(input bit [7:0] address, output bit [31:0] data);
    cfg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_check(input bit [7:0] address, input string context_text = "");
    bit [31:0] seen;
    bit [31:0] expected;
    cfg_access(1'b0, address, '0, seen);
    if (registers.expected(address, expected)) begin
      if (seen !== expected)
        fail($sformatf("register %02h reads %h, expected %h %s", address, seen, expected, context_text));
    end else begin
      registers.check_masked(address, seen);
    end
  endtask

  task automatic status_read(output bit [31:0] value);
    cfg_access(1'b0, ADDR_STATUS, '0, value);
    registers.check_masked(ADDR_STATUS, value);
  endtask

  // Until STATUS shows the rate settled
  task automatic wait_rate(input int target, input real limit_ns = 3000.0);
    bit [31:0] status;
    real       start;
    start = $realtime;
    forever begin
      status_read(status);
      if (status[0] == target[0] && !status[1])
        break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("STATUS %h: rate %0d not reached", status, target));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================
  task automatic wait_edges(input int count);
    longint target;
    target = log_edges + count;
    while (log_edges < target)
      @(posedge clk_a or posedge clk_b or posedge clk_cfg);
    #0.003;
  endtask

  task automatic wait_ns(input real time_ns);
    #(time_ns);
  endtask

  // Until every channel in the mask has a run of the given length, or the cycle limit
  task automatic wait_runs(input bit [3:0] mask, input int samples, input int limit);
    longint stop;
    bit     done;
    stop = log_edges + limit;
    forever begin
      done = 1'b1;
      for (int c = 0; c < 4; c++)
        if (mask[c] && !(checkers[c].running(log_edges) && checkers[c].run_samples >= samples))
          done = 1'b0;
      if (done)
        break;
      if (log_edges > stop) begin
        for (int c = 0; c < 4; c++)
          if (mask[c] && !(checkers[c].running(log_edges) && checkers[c].run_samples >= samples))
            fail($sformatf("channel %0d: no run of %0d samples within %0d cycles", c, samples, limit));
        break;
      end
      wait_edges(8);
    end
  endtask

  // Until the channel's samples use the given delays, or the cycle limit
  task automatic wait_config(input int channel, input int qdelay, input int jdelay, input int odelay,
                             input int samples, input int limit, input string context_text);
    longint stop;
    stop = log_edges + limit;
    forever begin
      if (checkers[channel].running(log_edges) && checkers[channel].run_samples >= samples &&
          checkers[channel].config_is(qdelay, jdelay, odelay))
        break;
      if (log_edges > stop) begin
        fail($sformatf("channel %0d: samples do not use delays %0d/%0d/%0d %s", channel, qdelay, jdelay,
                       odelay, context_text));
        break;
      end
      wait_edges(8);
    end
  endtask

  task automatic wait_events_settled(input int limit);
    longint stop;
    bit     done;
    stop = log_edges + limit;
    forever begin
      done = 1'b1;
      for (int c = 0; c < 4; c++)
        if (!checkers[c].events_settled())
          done = 1'b0;
      if (done || log_edges > stop)
        break;
      wait_edges(8);
    end
  endtask

  function automatic void set_rate(int new_rate);
    rate = new_rate;
    registers.core_period = (new_rate == 1) ? period_b : period_a;
  endfunction

  function automatic void set_mode(int new_mode);
    mode = new_mode;
    for (int c = 0; c < 4; c++)
      if (checkers[c] != null)
        checkers[c].bridge_limit = (new_mode == MODE_OBSERVE) ? 24 : 0;
    if (new_mode == MODE_A)
      set_rate(0);
    if (new_mode == MODE_B)
      set_rate(1);
  endfunction

  // Constant codes until every sample in flight is constant, then no more logging
  task automatic enter_blind();
    force_dc_edges = 1000000;
    wait_edges(registers.longest_span() + OUTPUT_LATENCY + 24);
    registers.blind = 1'b1;
    for (int c = 0; c < 4; c++)
      checkers[c].set_blind(1'b1);
    set_mode(MODE_BLIND);
  endtask

  // Back to a known rate: the unknown stretch becomes constant entries in the log
  task automatic leave_blind(input int new_rate);
    int span;
    span = registers.longest_span();
    for (int i = 0; i < span + 64; i++) begin
      log_q[log_index(log_edges)] = {16{4'(DC_CODE)}};
      log_j[log_index(log_edges)] = '0;
      log_edges++;
    end
    output_parity = -1;
    set_mode(new_rate == 1 ? MODE_B : MODE_A);
    registers.blind = 1'b0;
    for (int c = 0; c < 4; c++)
      checkers[c].set_blind(1'b0);
    force_dc_edges = span + OUTPUT_LATENCY + 24;
    wait_edges(force_dc_edges + 2);
    force_dc_edges = 0;
  endtask

  function automatic void core_released();
    registers.core_released(log_edges);
    output_parity = -1;
    core_live     = 1'b1;
  endfunction

  function automatic void core_asserted();
    registers.core_asserted(log_edges);
    output_parity = -1;
  endfunction

  task automatic core_reset_pulse(input real length_ns);
    rst_core_n = 1'b0;
    core_asserted();
    #(length_ns);
    rst_core_n = 1'b1;
    mark_next  = 1'b1;
    core_released();
  endtask

  task automatic check_all_registers(input string context_text);
    for (int a = 0; a < 256; a++)
      reg_check(8'(a), context_text);
  endtask

  task automatic program_channel(input int channel, input int qdelay, input int jdelay, input int odelay,
                                 input int taps [12]);
    bit [7:0] base;
    base = 8'h20 * (channel + 1);
    reg_write(base + 0, qdelay);
    reg_write(base + 1, jdelay);
    reg_write(base + 2, odelay);
    for (int i = 0; i < 4 * taps_count; i++)
      reg_write(base + 8 + 8'(i), 32'(taps[i]));
  endtask

  task automatic load_taps(input bit [3:0] mask);
    reg_write(ADDR_COMMAND, {24'd0, mask, 4'd0});
  endtask

  // Every copy read back must hold working taps of a recent sample
  task automatic read_atap(input int channel, output int taps [12]);
    bit [31:0] value;
    for (int i = 0; i < 12; i++) begin
      cfg_read(8'h20 * (channel + 1) + 8'h14 + 8'(i), value);
      registers.check_masked(8'h20 * (channel + 1) + 8'h14 + 8'(i), value);
      taps[i] = int'($signed(value));
      if (core_live && i / 4 < taps_count && !checkers[channel].recent_tap(i, taps[i]))
        fail($sformatf("channel %0d: ATAP %0d reads %0d, not a recent working tap", channel, i, taps[i]));
    end
  endtask

  // A copy read back as it is, for channels that produce no samples to compare against
  task automatic read_atap_words(input int channel, output int taps [12]);
    bit [31:0] value;
    for (int i = 0; i < 12; i++) begin
      cfg_read(8'h20 * (channel + 1) + 8'h14 + 8'(i), value);
      registers.check_masked(8'h20 * (channel + 1) + 8'h14 + 8'(i), value);
      taps[i] = int'($signed(value));
    end
  endtask

  task automatic expect_atap(input int channel, input int expected [12], input string context_text);
    int taps [12];
    read_atap_words(channel, taps);
    for (int i = 0; i < 12; i++)
      if (taps[i] != ((i / 4 < taps_count) ? expected[i] : 0))
        fail($sformatf("channel %0d: ATAP %0d reads %0d %s, expected %0d", channel, i, taps[i], context_text,
                       expected[i]));
  endtask

  // ATAP reads 0 after rst_cfg_n until the first copy arrives
  task automatic expect_atap_cleared(input string context_text);
    int zeros [12] = '{default: 0};
    for (int c = 0; c < 4; c++)
      expect_atap(c, zeros, context_text);
  endtask

  // Until STATUS shows no configuration or load in flight and every copy taken after it
  task automatic wait_transfers(input real limit_ns);
    bit [31:0] status;
    real       start;
    start = $realtime;
    forever begin
      status_read(status);
      if (status[7:4] == 0)
        break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("STATUS %h: transfers still in flight after %0.0f ns", status, limit_ns));
        break;
      end
    end
  endtask

  // Tap count from the register map: taps with k >= ERR_TAPS read 0
  task automatic find_tap_count();
    bit [31:0] value;
    reg_write(8'h20 + 8 + 8, 32'h5A5);
    cfg_read(8'h20 + 8 + 8, value);
    if (value == 32'h5A5) begin
      taps_count = 3;
    end else begin
      reg_write(8'h20 + 8 + 4, 32'h5A5);
      cfg_read(8'h20 + 8 + 4, value);
      taps_count = (value == 32'h5A5) ? 2 : 1;
    end
    if (value != 32'h5A5 && value != 0)
      fail($sformatf("tap register reads %h after writing 5A5", value));
    $display("register map: %0d error-filter taps per phase", taps_count);
    reg_write(8'h20 + 8 + 8, 0);
    reg_write(8'h20 + 8 + 4, 0);
    registers = new(taps_count);
    registers.core_period = period_a;
    for (int c = 0; c < 4; c++) begin
      checkers[c] = registers.checkers[c];
      plants[c]   = new();
    end
  endtask

  // Resets released, register port up; the core stays in reset
  task automatic power_up(input bit check_defaults);
    for (int c = 0; c < 4; c++) begin
      count_first_edge[c] = 0;
      count_last_edge[c]  = 0;
      count_total[c]      = 0;
    end
    #100.3;
    rst_cfg_n = 1'b1;
    rst_tx_n  = 1'b1;
    expect_atap_cleared("after the power-up rst_cfg_n");
    if (check_defaults)
      check_all_registers("after rst_cfg_n");
    find_tap_count();
  endtask

  // rst_cfg_n while rst_core_n holds the core, so that no copy can reach the receivers
  task automatic cfg_reset_core_held(input int scale);
    bit [31:0] status;

    // Nonzero copies in every receiver
    configure_all(scale);
    load_taps(4'b1111);
    wait_events_settled(1000);
    wait_transfers(1000.0);
    wait_ns(200.0);
    for (int c = 0; c < 4; c++)
      expect_atap(c, registers.taps[c], "after a load, before rst_cfg_n");

    rst_core_n = 1'b0;
    core_asserted();
    registers.core_live = 1'b0;
    wait_ns(40.0);
    rst_cfg_n = 1'b0;
    wait_ns(50.0);
    rst_cfg_n = 1'b1;
    registers.cfg_reset(log_edges);
    set_rate(0);
    expect_atap_cleared("after rst_cfg_n with the core in reset");
    status_read(status);
    if (status[11:8] != 0)
      fail($sformatf("STATUS %h marks a copy current before any copy arrived", status));

    // New taps for the first configuration to load, then their copy
    configure_all(-scale);
    wait_rate(0);
    wait_edges(8);
    rst_core_n = 1'b1;
    mark_next  = 1'b1;
    core_released();
    wait_runs(4'b1111, 8, registers.start_bound(0) + 100);
    wait_transfers(1000.0);
    wait_ns(200.0);
    status_read(status);
    if (status[11:8] != 4'hF)
      fail($sformatf("STATUS %h: no current copy after the core left reset", status));
    for (int c = 0; c < 4; c++)
      expect_atap(c, registers.taps[c], "after the first copy following rst_cfg_n");
  endtask

  // Both resets released together: a copy marked current already holds the loaded taps. The
  // wrong copy would show for a few clk_cfg cycles only, so each round reads a different channel
  // first.
  task automatic current_copy_after_release();
    bit [31:0] status;
    bit [31:0] value;
    bit [3:0]  copy_seen;
    int        channel;

    for (int round = 0; round < 2; round++) begin
      // Working taps unlike the TAP reset values
      configure_all(6 + round);
      load_taps(4'b1111);
      wait_events_settled(1000);
      wait_transfers(1000.0);
      wait_ns(200.0);
      for (int c = 0; c < 4; c++)
        expect_atap(c, registers.taps[c], "before both resets");

      rst_core_n = 1'b0;
      core_asserted();
      wait_ns(40.0);
      rst_cfg_n = 1'b0;
      wait_ns(50.0);
      rst_core_n = 1'b1;
      rst_cfg_n  = 1'b1;
      registers.cfg_reset(log_edges);
      core_released();
      set_rate(0);

      // Copies taken before the first configuration's load hold the old taps
      copy_seen = '0;
      for (int i = 0; i < 40; i++) begin
        status_read(status);
        for (int k = 0; k < 4; k++) begin
          channel = (k + 2 * round) % 4;
          if (status[8+channel]) begin
            cfg_read(8'h20 * (channel + 1) + 8'h14, value);
            copy_seen[channel] = 1'b1;
            if ($signed(value) != registers.taps[channel][0])
              fail($sformatf("channel %0d: STATUS %h marks the copy current, ATAP 0 reads %0d, the first configuration loads %0d",
                             channel, status, $signed(value), registers.taps[channel][0]));
          end
        end
      end
      if (copy_seen != 4'hF)
        fail($sformatf("STATUS never marked every copy current after both resets (%b)", copy_seen));
      wait_runs(4'b1111, 8, registers.start_bound(0) + 200);
      for (int c = 0; c < 4; c++)
        expect_atap(c, registers.taps[c], "after both resets");
    end
  endtask

  // rst_core_n released 10 ns before rst_cfg_n under traffic, stepped by 0.41 ns over clk_cfg and
  // the core clock. No configuration leaves the register side before the third clk_cfg edge after
  // rst_cfg_n rises, so the channels count as released there: a valid sample before it, or one
  // built from codes taken in before it, fails, and each channel starts exactly one run.
  task automatic core_before_cfg_release();
    int runs_before [4];
    set_mode(MODE_A);
    for (int step = 0; step < 12; step++) begin
      wait_runs(4'b1111, 8, registers.start_bound(0) + 200);
      for (int c = 0; c < 4; c++)
        runs_before[c] = checkers[c].runs;

      rst_core_n = 1'b0;
      core_asserted();
      wait_ns(40.0);
      rst_cfg_n = 1'b0;
      wait_ns(40.0);
      @(posedge clk_cfg);
      #(1.0 + 0.41 * step);
      rst_core_n = 1'b1;
      wait_ns(10.0);
      rst_cfg_n = 1'b1;
      registers.cfg_reset(log_edges);
      set_rate(0);
      repeat (3)
        @(posedge clk_cfg);
      core_released();

      wait_rate(0);
      wait_runs(4'b1111, 16, registers.start_bound(0) + 200);
      for (int c = 0; c < 4; c++)
        if (checkers[c].runs != runs_before[c] + 1)
          fail($sformatf("channel %0d: %0d runs of valid samples after rst_core_n released before rst_cfg_n (step %0d), expected 1",
                         c, checkers[c].runs - runs_before[c], step));
    end
    $display("rst_core_n released before rst_cfg_n under traffic at 12 phases: one run per channel, no sample before the configuration");
  endtask

  // Products of codes taken before an enable never reach the LMS
  task automatic enable_on_stale_products();
    int held [4][12];

    // Longest product delay, its line full of nonzero products
    for (int c = 0; c < 4; c++)
      reg_write(8'h20 * (c + 1) + 3, 63);
    wait_events_settled(1000);
    wait_edges(200);
    reg_write(ADDR_CONTROL, 32'h00);
    wait_edges(150);

    // Constant codes, so that every product taken after the enables is 0
    for (int c = 0; c < 4; c++)
      source[c] = SOURCE_DC;
    wait_edges(100);
    for (int c = 0; c < 4; c++)
      read_atap_words(c, held[c]);

    for (int c = 0; c < 4; c++) begin
      reg_write(ADDR_CONTROL, registers.control | (32'h10 << c));
      reg_write(8'h20 * (c + 1) + 4, 1);
    end
    wait_runs(4'b1111, 16, registers.start_bound(0) + 300);
    wait_edges(200);
    for (int c = 0; c < 4; c++)
      reg_write(8'h20 * (c + 1) + 4, 0);
    wait_events_settled(1000);
    wait_transfers(1000.0);
    wait_ns(200.0);
    for (int c = 0; c < 4; c++)
      expect_atap(c, held[c], "after adapting on constant codes since the enable");

    for (int c = 0; c < 4; c++) begin
      source[c] = SOURCE_RANDOM;
      reg_write(8'h20 * (c + 1) + 3, 16);
    end
    wait_events_settled(1000);
  endtask

  // Rate settled, then the core leaves reset
  task automatic start_core(input int target_rate);
    if (target_rate == 1)
      reg_write(ADDR_CONTROL, registers.control | 1);
    wait_rate(target_rate);
    set_mode(target_rate == 1 ? MODE_B : MODE_A);
    wait_edges(8);
    rst_core_n = 1'b1;
    core_released();
  endtask

  function automatic void taps_for(int channel, int scale, output int taps [12]);
    foreach (taps[i])
      taps[i] = 0;
    for (int f = 0; f < 4; f++) begin
      taps[f] = scale * (f + 1) * ((channel % 2) ? -1 : 1) + 13 * channel;
      if (taps_count > 1)
        taps[4 + f] = 2 * scale * (4 - f) + 7 * channel;
      if (taps_count > 2)
        taps[8 + f] = -scale * (f + 2);
    end
  endfunction

  task automatic configure_all(input int scale);
    int taps [12];
    for (int c = 0; c < 4; c++) begin
      taps_for(c, scale, taps);
      program_channel(c, 0, 0, 0, taps);
    end
  endtask

  // Core clock from the given clock alone, without a missing edge, for a number of edges
  task automatic expect_core_clock(input int clock, input int edges);
    int a_before;
    int b_before;
    wait_edges(1);
    a_before = core_edges_a;
    b_before = core_edges_b;
    longest_core_gap = 0.0;
    wait_edges(edges);
    if (longest_core_gap > 1.5 * ((clock == 1) ? period_b : period_a))
      fail($sformatf("core edges %0.3f ns apart at rate %s", longest_core_gap, clock ? "B" : "A"));
    if (clock == 0 && core_edges_b != b_before)
      fail($sformatf("%0d core edges from clk_b while rate A was expected", core_edges_b - b_before));
    if (clock == 1 && core_edges_a != a_before)
      fail($sformatf("%0d core edges from clk_a while rate B was expected", core_edges_a - a_before));
  endtask

  function automatic void summary_line(int channel);
    $display("channel %0d: %0d samples checked in %0d runs, %0d mismatches, worst first valid %0d cycles after a start, up to %0d hypotheses",
             channel, checkers[channel].samples_checked, checkers[channel].runs, checkers[channel].mismatches,
             checkers[channel].first_valid_worst, checkers[channel].max_states);
    if (checkers[channel].masked_samples > 0)
      $display("channel %0d: %0d samples masked around %0d core clock stops, at most %0d cycles between samples",
               channel, checkers[channel].masked_samples, clock_stops, checkers[channel].longest_bridge);
  endfunction

  task automatic finish_test(input bit [3:0] need_samples);
    for (int c = 0; c < 4; c++) begin
      if (checkers[c] == null)
        continue;
      summary_line(c);
      if (need_samples[c] && checkers[c].samples_checked == 0)
        fail($sformatf("channel %0d: no sample was checked", c));
    end
    $display("register transfers %0d, transmit words %0d checked, %0d dropped at a reset release",
             cfg_transfers, tx_words, tx_dropped);
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // ==========================================================================
  // Reference vectors
  // ==========================================================================
  task automatic read_vectors(output bit ok);
    int    file;
    string text;
    int    value;
    int    count;
    ok = 1'b1;

    file = $fopen("tests/cases/vec_config.hex", "r");
    if (file == 0) begin
      fail("tests/cases/vec_config.hex cannot be read");
      ok = 1'b0;
      return;
    end
    count = 0;
    while (count < 16 && $fgets(text, file) != 0) begin
      if ($sscanf(text, "%h", value) == 1) begin
        vector_config[count] = value;
        count++;
      end
    end
    $fclose(file);
    if (count != 16) begin
      fail($sformatf("tests/cases/vec_config.hex has %0d lines", count));
      ok = 1'b0;
    end

    file = $fopen("tests/cases/vec_codes.hex", "r");
    if (file == 0) begin
      fail("tests/cases/vec_codes.hex cannot be read");
      ok = 1'b0;
      return;
    end
    vector_lines = 0;
    while (vector_lines < VECTOR_MAX && $fgets(text, file) != 0) begin
      bit [63:0] wide;
      if ($sscanf(text, "%h", wide) == 1) begin
        vector_codes[vector_lines] = wide[39:0];
        vector_lines++;
      end
    end
    $fclose(file);

    file = $fopen("tests/cases/vec_samples.hex", "r");
    if (file == 0) begin
      fail("tests/cases/vec_samples.hex cannot be read");
      ok = 1'b0;
      return;
    end
    count = 0;
    while (count < VECTOR_MAX && $fgets(text, file) != 0) begin
      bit unknown;
      bit digits;
      unknown = 1'b0;
      digits  = 1'b0;
      if (text.len() >= 2 && text.substr(0, 1) == "//")
        continue;
      for (int i = 0; i < text.len(); i++) begin
        if (text[i] == "x" || text[i] == "X")
          unknown = 1'b1;
        if (text[i] != " " && text[i] != "\n" && text[i] != "\r" && text[i] != "\t")
          digits = 1'b1;
      end
      if (!digits)
        continue;
      void'($sscanf(text, "%h", value));
      vector_known[count]   = !unknown;
      vector_samples[count] = int'($signed(16'(value)));
      count++;
    end
    $fclose(file);
    if (count != vector_lines || vector_lines == 0) begin
      fail($sformatf("vector files hold %0d code lines and %0d sample lines", vector_lines, count));
      ok = 1'b0;
    end
  endtask

  // Channel 0 runs the reference vectors after a start
  task automatic vector_run();
    bit ok;
    int taps [12];
    int known;
    read_vectors(ok);
    if (!ok)
      return;
    for (int i = 0; i < 12; i++) begin
      taps[i] = int'($signed(12'(vector_config[4 + i])));
      if (i / 4 >= taps_count && taps[i] != 0) begin
        fail($sformatf("reference vectors use tap %0d, the design has %0d per phase", i / 4, taps_count));
        return;
      end
    end
    known = 0;
    for (int i = 0; i < vector_lines; i++)
      if (vector_known[i])
        known++;

    // New delays so that the channel starts
    reg_write(8'h20, 8'h7F ^ 32'(vector_config[0]));
    wait_runs(4'b0001, 4, registers.start_bound(0) + 200);
    reg_write(8'h23, vector_config[3]);
    for (int i = 0; i < 4 * taps_count; i++)
      reg_write(8'h28 + 8'(i), 32'(taps[i]));
    load_taps(4'b0001);
    reg_write(8'h22, 0);
    reg_write(8'h21, vector_config[1]);
    reg_write(8'h20, vector_config[0]);
    wait_runs(4'b0001, 2, registers.start_bound(0) + 200);
    wait_events_settled(4000);

    vector_next     = 0;
    vector_edge0    = -1;
    vector_compared = 0;
    vector_failed   = 0;
    source[0]       = SOURCE_VECTOR;
    vector_active   = 1'b1;
    wait_edges(vector_lines + OUTPUT_LATENCY + 4);
    vector_active   = 1'b0;
    source[0]       = SOURCE_RANDOM;
    $display("reference vectors: %0d code lines, %0d known samples, %0d compared, %0d differ",
             vector_lines, known, vector_compared, vector_failed);
    if (vector_compared < known / 2 - 8)
      fail($sformatf("only %0d of %0d reference samples compared", vector_compared, known));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Sustained traffic with the plant, throughput and latency
  task automatic run_workload(input int target_rate);
    int  taps [12];
    int  length;
    real throughput;
    power_up(1'b0);
    for (int c = 0; c < 4; c++) begin
      plants[c].sine_amplitude = 6.0;
      plants[c].sine_period    = 1024.0 + 256.0 * c;
      for (int f = 0; f < 4; f++)
        plants[c].true_taps[f] = 200 + 40 * f - 60 * c;
      taps_for(c, 9, taps);
      for (int f = 0; f < 4; f++)
        if (taps_count > 1)
          taps[4 + f] = plants[c].true_taps[(f + 3) % 4];
        else
          taps[f] = plants[c].true_taps[f];
      program_channel(c, 0, 0, 0, taps);
      source[c] = SOURCE_PLANT;
    end
    tx_traffic = 1'b1;
    start_core(target_rate);
    wait_runs(4'b1111, 4, registers.start_bound(0) + 100);

    count_samples = 1'b1;
    length = 4000;
    for (int i = 0; i < length / 250; i++) begin
      wait_edges(120 + (i % 2));
      probe_channel = i % 4;
      probe_armed   = 1'b1;
      wait_edges(130);
      if (probe_open) begin
        fail($sformatf("latency probe %0d saw no changed sample", i));
        probe_open = 1'b0;
      end
    end
    count_samples = 1'b0;
    tx_traffic    = 1'b0;

    throughput = 0.0;
    for (int c = 0; c < 4; c++) begin
      real value;
      if (count_total[c] < 2) begin
        fail($sformatf("channel %0d: no samples counted", c));
        continue;
      end
      value = real'(count_last_edge[c] - count_first_edge[c]) / real'(count_total[c] - 1);
      if (value > throughput)
        throughput = value;
    end
    $display("workload rate %s: %0d samples per channel over %0d core cycles, %0d latency probes (output cycle %0d, other cycle %0d)",
             target_rate ? "B" : "A", count_total[0], count_last_edge[0] - count_first_edge[0], probe_count,
             latency_output, latency_other);
    if (probe_count == 0)
      fail("no latency measured");
    $display("FIGURE cycles_per_sample %0.3f", throughput);
    $display("FIGURE latency_cycles %0d", latency_worst);
    finish_test(4'b1111);
  endtask

  // Input and output delay lines under traffic
  task automatic run_delays();
    // Phases 4 to 7 give every channel each delay of 0 to 3 on both lines
    int plan_q [8][4] = '{'{1, 2, 3, 0}, '{126, 127, 127, 126}, '{0, 127, 0, 3}, '{2, 0, 1, 127},
                          '{0, 1, 2, 3}, '{1, 2, 3, 0}, '{2, 3, 0, 1}, '{3, 0, 1, 2}};
    int plan_j [8][4] = '{'{0, 3, 1, 2}, '{127, 126, 127, 126}, '{127, 0, 0, 126}, '{1, 1, 2, 0},
                          '{1, 0, 3, 2}, '{2, 1, 0, 3}, '{3, 2, 1, 0}, '{0, 3, 2, 1}};
    int plan_o [8][4] = '{'{1, 2, 3, 0}, '{4, 5, 0, 1}, '{1023, 2, 1023, 5}, '{6, 1023, 517, 1023},
                          '{2, 0, 1, 3}, '{0, 3, 2, 1}, '{1, 2, 3, 0}, '{3, 1, 0, 2}};
    power_up(1'b0);
    configure_all(11);
    start_core(0);
    wait_runs(4'b1111, 8, registers.start_bound(0) + 100);

    for (int phase = 0; phase < 8; phase++) begin
      int longest;
      longest = 0;
      for (int c = 0; c < 4; c++) begin
        reg_write(8'h20 * (c + 1) + 0, plan_q[phase][c]);
        reg_write(8'h20 * (c + 1) + 1, plan_j[phase][c]);
        reg_write(8'h20 * (c + 1) + 2, plan_o[phase][c]);
        if (registers.start_bound(c) > longest)
          longest = registers.start_bound(c);
      end
      for (int c = 0; c < 4; c++) begin
        wait_config(c, plan_q[phase][c], plan_j[phase][c], plan_o[phase][c], 24, longest + 400, "");
        $display("delays %0d/%0d/%0d on channel %0d: first valid %0d cycles after the write, %0d samples exact",
                 plan_q[phase][c], plan_j[phase][c], plan_o[phase][c], c, checkers[c].first_valid_delay,
                 checkers[c].run_samples);
      end
    end

    vector_run();
    finish_test(4'b1111);
  endtask

  // Output delay line events: samples compared per ODELAY class
  localparam int ODELAY_CLASSES = 4;
  localparam int ODELAY_MARGIN  = 48;    // samples compared after an event, beyond the delay

  string odelay_class_name    [ODELAY_CLASSES] = '{"1 to 4", "5 to 8", "RAM", "1023"};
  int    odelay_class_samples [ODELAY_CLASSES] = '{default: 0};
  int    odelay_class_events  [ODELAY_CLASSES] = '{default: 0};
  int    odelay_class_fewest  [ODELAY_CLASSES] = '{default: 1 << 30};
  int    event_checked        [4];
  int    event_runs           [4];
  int    event_masked         [4];

  function automatic int odelay_class(int odelay);
    if (odelay == 0)
      return -1;
    if (odelay <= 4)
      return 0;
    if (odelay <= 8)
      return 1;
    if (odelay < 1023)
      return 2;
    return 3;
  endfunction

  function automatic void mark_event();
    for (int c = 0; c < 4; c++) begin
      event_checked[c] = checkers[c].samples_checked;
      event_runs[c]    = checkers[c].runs;
      event_masked[c]  = checkers[c].masked_samples;
    end
  endfunction

  // Every channel compares enough samples with its programmed delays after the event. Without
  // a restart the run goes on, and the samples must outlast the delay so that samples computed
  // after the event leave the line too.
  task automatic expect_after_event(input string event_name, input bit restart);
    longint stop;
    int     need [4];
    int     seen [4];
    int     limit;
    int     class_index;
    bit     done;
    limit = 0;
    for (int c = 0; c < 4; c++) begin
      need[c] = restart ? ODELAY_MARGIN : registers.odelay[c] + ODELAY_MARGIN;
      if (registers.start_bound(c) + 2 * need[c] + 200 > limit)
        limit = registers.start_bound(c) + 2 * need[c] + 200;
    end
    stop = log_edges + limit;

    forever begin
      done = 1'b1;
      for (int c = 0; c < 4; c++) begin
        seen[c] = restart ? checkers[c].run_samples : checkers[c].samples_checked - event_checked[c];
        if (!checkers[c].running(log_edges) || seen[c] < need[c] ||
            !checkers[c].config_is(registers.qdelay[c], registers.jdelay[c], registers.odelay[c]))
          done = 1'b0;
      end
      if (done || log_edges > stop)
        break;
      wait_edges(8);
    end

    for (int c = 0; c < 4; c++) begin
      class_index = odelay_class(registers.odelay[c]);
      if (restart && checkers[c].runs == event_runs[c])
        fail($sformatf("channel %0d: no new run after the %s", c, event_name));
      if (!restart && checkers[c].runs != event_runs[c])
        fail($sformatf("channel %0d, ODELAY %0d: %0d new runs after the %s, expected none", c,
                       registers.odelay[c], checkers[c].runs - event_runs[c], event_name));
      if (!checkers[c].config_is(registers.qdelay[c], registers.jdelay[c], registers.odelay[c]))
        fail($sformatf("channel %0d: samples after the %s do not use delays %0d/%0d/%0d", c, event_name,
                       registers.qdelay[c], registers.jdelay[c], registers.odelay[c]));
      if (seen[c] < need[c])
        fail($sformatf("channel %0d, ODELAY %0d: %0d samples compared after the %s, expected at least %0d",
                       c, registers.odelay[c], seen[c], event_name, need[c]));
      if (class_index >= 0) begin
        odelay_class_samples[class_index] += seen[c];
        odelay_class_events[class_index]++;
        if (seen[c] < odelay_class_fewest[class_index])
          odelay_class_fewest[class_index] = seen[c];
      end
    end
    $display("%s: ODELAY %0d/%0d/%0d/%0d, %0d/%0d/%0d/%0d samples compared after it", event_name,
             registers.odelay[0], registers.odelay[1], registers.odelay[2], registers.odelay[3],
             seen[0], seen[1], seen[2], seen[3]);
  endtask

  // A single clock stop costs every channel two or three samples
  function automatic void expect_stop_loss(string event_name);
    int lost;
    for (int c = 0; c < 4; c++) begin
      lost = checkers[c].masked_samples - event_masked[c];
      if (lost < 2 || lost > 3)
        fail($sformatf("channel %0d: %0d samples lost over the %s, expected 2 or 3", c, lost, event_name));
    end
  endfunction

  // Position of the output stream in half samples: twice the samples of the run plus the edges
  // since the last one
  function automatic int stream_position(int channel);
    return 2 * checkers[channel].run_samples + int'(log_edges - checkers[channel].last_valid_edge);
  endfunction

  // Slips until every channel with a delay has had its sample phase moved after each of the four
  // samples of a word, counted from the first sample of its run. The first slip measures how far
  // the stream moves from the write to the gap, and each later write waits for the clk_cfg
  // cycle that puts its gap before a position not yet covered.
  task automatic odelay_slips(input string event_name);
    bit [3:0] positions [4];
    int       slips;
    int       index;
    int       reference;
    int       issued;
    int       lead;
    longint   slip_edge;
    bit       covered;
    slip_edges_seen = 0;
    reference = 0;
    for (int c = 3; c >= 0; c--) begin
      positions[c] = '0;
      checkers[c].slips_seen = 0;
      if (registers.odelay[c] != 0)
        reference = c;
    end
    mark_event();
    slips   = 0;
    lead    = -1;
    covered = 1'b0;
    while (!covered && slips < 16) begin
      for (int wait_cycles = 0; wait_cycles < 8 && lead >= 0; wait_cycles++) begin
        @(negedge clk_cfg);
        if (!positions[reference][((stream_position(reference) + lead) / 2) % 4])
          break;
      end
      for (int c = 0; c < 4; c++)
        checkers[c].last_gap = 0;
      issued = stream_position(reference);
      reg_write(ADDR_COMMAND, 32'h1);
      slips++;
      wait_edges(40);
      if (slip_edges_seen != slips) begin
        fail($sformatf("%s: %0d slips written, the decimation phase moved %0d times", event_name, slips,
                       slip_edges_seen));
        break;
      end

      slip_edge = slip_cycle[slip_cycle.size() - 1] + OUTPUT_LATENCY;
      covered   = 1'b1;
      for (int c = 0; c < 4; c++) begin
        if (checkers[c].last_gap != 3)
          fail($sformatf("%s: channel %0d, %0d cycles between samples at a slip, expected 3", event_name, c,
                         checkers[c].last_gap));
        if (registers.odelay[c] == 0)
          continue;
        index = checkers[c].run_samples - int'((checkers[c].last_valid_edge - slip_edge) / 2) - 1;
        positions[c][index % 4] = 1'b1;
        if (positions[c] != 4'hF)
          covered = 1'b0;
        if (c == reference)
          lead = 2 * index - issued;
      end
    end
    expect_after_event(event_name, 1'b0);

    if (!covered)
      fail($sformatf("%s: slips after sample positions %b/%b/%b/%b of a word only", event_name, positions[0],
                     positions[1], positions[2], positions[3]));
    for (int c = 0; c < 4; c++)
      if (checkers[c].slips_seen != slips)
        fail($sformatf("%s: channel %0d moved %0d times for %0d slips", event_name, c, checkers[c].slips_seen,
                       slips));
    $display("%s: %0d slips, each seen once by every channel", event_name, slips);
    registers.slips_pending = 0;
    for (int c = 0; c < 4; c++)
      checkers[c].slips_allowed = 0;
  endtask

  task automatic odelay_switch(input int target, input string event_name);
    mark_event();
    set_mode(MODE_OBSERVE);
    reg_write(ADDR_CONTROL, (registers.control & 32'hF0) | 32'(target));
    set_rate(target);
    wait_rate(target);
    expect_core_clock(target, 40);
    set_mode(target == 1 ? MODE_B : MODE_A);
    expect_after_event(event_name, 1'b0);
    expect_stop_loss(event_name);
  endtask

  task automatic write_odelays(input int values [4]);
    for (int c = 0; c < 4; c++)
      reg_write(8'h20 * (c + 1) + 2, values[c]);
  endtask

  // Switches are found from changes at the sample pins. A channel with ODELAY above 0 changes
  // smp_data once per sample, so while smp_valid is held low around a stop it leaves every
  // other core edge unseen. One channel therefore runs at ODELAY 0 through each switch, and
  // the three others cover the classes in turn.
  task automatic zero_odelay(input int channel);
    reg_write(8'h20 * (channel + 1) + 2, 0);
    wait_config(channel, registers.qdelay[channel], registers.jdelay[channel], 0, 16,
                registers.start_bound(channel) + 100, "before a switch");
  endtask

  // ODELAY per step and channel, rotated over the classes 1 to 4, 5 to 8, RAM and 1023
  task automatic run_odelay_events();
    int        plan [4][4] = '{'{3, 8, 37, 1023}, '{1023, 1, 8, 300}, '{516, 1023, 2, 6}, '{5, 775, 1023, 4}};
    int        taps [12];
    int        edges_before;
    bit [31:0] status;
    real       reset_start;
    power_up(1'b0);
    configure_all(6);
    write_odelays(plan[0]);
    mark_event();
    start_core(0);
    expect_after_event("core start", 1'b1);
    odelay_slips("slips at rate A");

    // Disabled, new delays and a load while off, enabled again
    mark_event();
    reg_write(ADDR_CONTROL, 32'h00);
    wait_edges(100);
    write_odelays(plan[1]);
    for (int c = 0; c < 4; c += 2) begin
      taps_for(c, -7, taps);
      for (int i = 0; i < 4 * taps_count; i++)
        reg_write(8'h20 * (c + 1) + 8'h08 + 8'(i), 32'(taps[i]));
    end
    load_taps(4'b0101);
    wait_transfers(1000.0);
    wait_edges(50);
    reg_write(ADDR_CONTROL, 32'hF0);
    expect_after_event("disable and enable", 1'b1);
    odelay_slips("slips after the enable");

    // A to B, then slips at rate B
    zero_odelay(0);
    odelay_switch(1, "switch to rate B");
    odelay_slips("slips at rate B");

    // Configuration load: delays, taps and a tap load together
    mark_event();
    reg_write(8'h40, 3);
    reg_write(8'h61, 2);
    for (int c = 0; c < 4; c++) begin
      taps_for(c, 4 + c, taps);
      for (int i = 0; i < 4 * taps_count; i++)
        reg_write(8'h20 * (c + 1) + 8'h08 + 8'(i), 32'(taps[i]));
    end
    write_odelays(plan[2]);
    load_taps(4'b1111);
    expect_after_event("configuration load", 1'b1);
    wait_events_settled(1000);
    odelay_slips("slips after the load");

    // B to A
    zero_odelay(2);
    odelay_switch(0, "switch to rate A");

    // rst_core_n under traffic, with new delays written during the reset
    mark_event();
    reset_start = $realtime;
    rst_core_n = 1'b0;
    core_asserted();
    write_odelays(plan[3]);
    reg_write(8'h40, 0);
    reg_write(8'h61, 0);
    if ($realtime - reset_start < 40.0)
      wait_ns(40.0 - ($realtime - reset_start));
    rst_core_n = 1'b1;
    mark_next  = 1'b1;
    core_released();
    expect_after_event("rst_core_n", 1'b1);
    odelay_slips("slips after rst_core_n");

    // Switch to a stopped clk_b, which starts again later
    zero_odelay(0);
    mark_event();
    set_mode(MODE_OBSERVE);
    run_b = 1'b0;
    wait_ns(20.0);
    reg_write(ADDR_CONTROL, 32'hF1);
    set_rate(1);
    wait_ns(60.0);
    edges_before = core_edges_a + core_edges_b;
    wait_ns(100.0);
    if (core_edges_a + core_edges_b != edges_before)
      fail($sformatf("%0d core edges while the target clock was stopped", core_edges_a + core_edges_b - edges_before));
    status_read(status);
    if (!status[1])
      fail($sformatf("STATUS %h shows no pending switch with clk_b stopped", status));
    run_b = 1'b1;
    wait_rate(1);
    expect_core_clock(1, 40);
    set_mode(MODE_B);
    expect_after_event("switch to a stopped clk_b", 1'b0);
    expect_stop_loss("switch to a stopped clk_b");

    // Back to A
    odelay_switch(0, "switch back to rate A");

    for (int k = 0; k < ODELAY_CLASSES; k++) begin
      $display("ODELAY %s: %0d samples compared after %0d events, at least %0d after each", odelay_class_name[k],
               odelay_class_samples[k], odelay_class_events[k], odelay_class_fewest[k]);
      if (odelay_class_events[k] == 0)
        fail($sformatf("ODELAY %s was never used", odelay_class_name[k]));
    end
    finish_test(4'b1111);
  endtask

  // Every register, protocol cases and meeting requests
  task automatic run_registers();
    bit [31:0] status;
    int        taps [12];
    int        atap [12];
    bit        seen_busy;
    bit [7:0]  rw_list [$];
    bit [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    int        pdelays [4]  = '{12, 5, 40, 63};
    bit [31:0] clamp_test [4] = '{32'h800, 32'h7FF, 32'h0A5, 32'hEA6};
    int        first_copy [4][12];
    bit [3:0]  copy_seen;

    power_up(1'b1);

    // Core in reset
    status_read(status);
    if (!status[2])
      fail($sformatf("STATUS %h does not show the core in reset", status));

    for (int c = 0; c < 4; c++) begin
      for (int o = 0; o < 5; o++)
        rw_list.push_back(8'h20 * (c + 1) + 8'(o));
      for (int i = 0; i < 12; i++)
        rw_list.push_back(8'h20 * (c + 1) + 8'h08 + 8'(i));
    end
    foreach (rw_list[i])
      for (int p = 0; p < 4; p++) begin
        reg_write(rw_list[i], patterns[p] ^ (32'(i) << 8));
        reg_check(rw_list[i], "after a write");
      end

    // Sign extension of the taps
    for (int k = 0; k < 3; k++) begin
      bit [31:0] samples [4] = '{32'h0000_0800, 32'h0000_07FF, 32'h1234_5ABC, 32'hFFFF_FFFF};
      foreach (samples[s]) begin
        reg_write(8'h48 + 8'(4 * k + 1), samples[s]);
        reg_check(8'h48 + 8'(4 * k + 1), "sign extension");
      end
    end

    // CONTROL without the rate bit, then the rate bit
    reg_write(ADDR_CONTROL, 32'hFFFF_FF0E);
    reg_check(ADDR_CONTROL);
    reg_write(ADDR_CONTROL, 32'h0000_005A);
    reg_check(ADDR_CONTROL);
    reg_write(ADDR_CONTROL, 32'h0000_00F1);
    reg_check(ADDR_CONTROL);
    wait_rate(1);
    reg_write(ADDR_CONTROL, 32'h0000_00F0);
    wait_rate(0);

    // Read-only and write-only registers
    reg_write(ADDR_ID, 32'h0);
    reg_check(ADDR_ID, "after a write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    status_read(status);
    reg_write(ADDR_COMMAND, 32'h0000_0000);
    reg_check(ADDR_COMMAND);

    // Unmapped addresses ignore writes
    for (int a = 0; a < 256; a++)
      if (!dbe_register_model::mapped(8'(a)))
        reg_write(8'(a), 32'hFFFF_FFFF);
    for (int a = 8'h20; a < 8'hA0; a++)
      reg_write(8'(a), (a % 32 == 3) ? 16 : 0);
    check_all_registers("after writes to unmapped addresses");

    // Same address back to back
    reg_write(8'h62, 32'h155);
    reg_check(8'h62, "read right after the write");
    reg_write(8'h62, 32'h2AA);
    reg_write(8'h62, 32'h0);
    reg_check(8'h62, "after two writes back to back");

    // Back-to-back transfers: one every two cycles
    ack_gap_min = 99;
    for (int i = 0; i < 8; i++)
      reg_check(8'(i));
    if (ack_gap_min != 1)
      fail($sformatf("back-to-back transfers acknowledged %0d idle cycles apart", ack_gap_min));

    // Core running
    configure_all(7);
    start_core(0);
    wait_runs(4'b1111, 8, registers.start_bound(0) + 100);
    status_read(status);
    if (status[2] || status[0] || status[1])
      fail($sformatf("STATUS %h with the core running at rate A", status));

    // Every channel shows its update in flight
    for (int c = 0; c < 4; c++) begin
      reg_write(8'h20 * (c + 1) + 3, 16);
      status_read(status);
      seen_busy = status[4+c];
      status_read(status);
      seen_busy |= status[4+c];
      if (!seen_busy)
        fail($sformatf("STATUS never showed the update of channel %0d in flight", c));
    end
    wait_ns(200.0);
    status_read(status);
    if (status[7:4] != 0)
      fail($sformatf("STATUS %h shows updates in flight after they settled", status));

    // A write during a configuration handshake: both reach the core
    reg_write(8'h40, 5);
    reg_write(8'h41, 9);
    status_read(status);
    seen_busy = status[5];
    status_read(status);
    seen_busy |= status[5];
    if (!seen_busy)
      fail("STATUS never showed the update of channel 1 in flight");
    wait_config(1, 5, 9, 0, 16, registers.start_bound(1) + 300, "after two writes during one handshake");
    status_read(status);
    if (status[7:4] != 0)
      fail($sformatf("STATUS %h shows updates in flight after they settled", status));

    // Same address twice: the last write wins in the core
    reg_write(8'h60, 7);
    reg_write(8'h60, 11);
    reg_check(8'h60);
    wait_config(2, 11, 0, 0, 16, registers.start_bound(2) + 300, "after two writes to QDELAY");

    // Taps load on command only; ATAP follows the working taps
    for (int c = 0; c < 4; c++) begin
      taps_for(c, -5 - c, taps);
      for (int i = 0; i < 4 * taps_count; i++)
        reg_write(8'h20 * (c + 1) + 8'h08 + 8'(i), 32'(taps[i]));
    end
    wait_edges(200);
    for (int c = 0; c < 4; c++) begin
      read_atap(c, atap);
      for (int i = 0; i < 4 * taps_count; i++)
        if (atap[i] == registers.taps[c][i] && registers.taps[c][i] != 0)
          fail($sformatf("channel %0d: tap %0d taken over without a load command", c, i));
    end
    for (int c = 0; c < 4; c++) begin
      load_taps(4'b0001 << c);
      status_read(status);
      if (status[8+c])
        fail($sformatf("STATUS %h: copy of channel %0d marked current right after a load command", status, c));
    end
    wait_events_settled(1000);
    wait_ns(200.0);
    status_read(status);
    if (status[11:8] != 4'hF)
      fail($sformatf("STATUS %h: adapted-tap copies not current after the loads", status));
    for (int c = 0; c < 4; c++) begin
      read_atap(c, atap);
      for (int i = 0; i < 12; i++)
        if (atap[i] != ((i / 4 < taps_count) ? registers.taps[c][i] : 0))
          fail($sformatf("ATAP %0d of channel %0d reads %0d, working tap %0d", i, c, atap[i], registers.taps[c][i]));
    end
    reg_write(8'h34, 32'h7FF);
    read_atap(0, atap);
    if (atap[12 - 1] != ((taps_count == 3) ? registers.taps[0][11] : 0))
      fail("a write to ATAP changed it");

    // Loads merge; a load is never lost
    load_taps(4'b1000);
    load_taps(4'b1000);
    load_taps(4'b1010);

    // Adaptation from every tap at the lower clamp, at the upper clamp and in between, with
    // product delays other than the default
    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < 4 * taps_count; i++)
          reg_write(8'h20 * (c + 1) + 8'h08 + 8'(i), clamp_test[(pattern < 2) ? pattern : 2 + (i + c) % 2]);
        load_taps(4'b0001 << c);
        reg_write(8'h20 * (c + 1) + 3, pdelays[c]);
      end
      wait_events_settled(1000);
      for (int c = 0; c < 4; c++)
        reg_write(8'h20 * (c + 1) + 4, 1);
      wait_edges(600);
      status_read(status);
      if (status[11:8] != 0)
        fail($sformatf("STATUS %h: a copy marked current while adapting", status));
      for (int c = 0; c < 4; c++)
        read_atap(c, atap);
      for (int c = 0; c < 4; c++) begin
        reg_write(8'h20 * (c + 1) + 4, 0);
        status_read(status);
        if (status[8+c])
          fail($sformatf("STATUS %h: copy of channel %0d taken while adapting marked current", status, c));
      end

      // The first copy marked current already holds the final taps
      copy_seen = '0;
      for (int i = 0; i < 60 && copy_seen != 4'hF; i++) begin
        status_read(status);
        for (int c = 0; c < 4; c++)
          if (status[8+c] && !copy_seen[c]) begin
            read_atap(c, atap);
            first_copy[c] = atap;
            copy_seen[c]  = 1'b1;
          end
      end
      if (copy_seen != 4'hF)
        fail($sformatf("STATUS never showed current copies after adaptation stopped (%b)", copy_seen));
      wait_events_settled(1000);
      for (int c = 0; c < 4; c++) begin
        checkers[c].current_taps(taps);
        for (int i = 0; i < 12; i++)
          if (copy_seen[c] && first_copy[c][i] != taps[i])
            fail($sformatf("channel %0d: first copy marked current holds tap %0d = %0d, working tap %0d",
                           c, i, first_copy[c][i], taps[i]));
      end
      wait_events_settled(1000);
      wait_ns(200.0);
      status_read(status);
      if (status[11:8] != 4'hF)
        fail($sformatf("STATUS %h: copies not current after adaptation stopped", status));
      for (int c = 0; c < 4; c++) begin
        checkers[c].current_taps(taps);
        read_atap(c, atap);
        for (int i = 0; i < 12; i++)
          if (atap[i] != taps[i])
            fail($sformatf("ATAP %0d of channel %0d reads %0d after adaptation, working tap %0d", i, c, atap[i], taps[i]));
      end
    end

    for (int c = 0; c < 4; c++)
      reg_write(8'h20 * (c + 1) + 3, 16);
    wait_events_settled(1000);
    load_with_start();

    // Unmapped addresses and the full map with the core running
    check_all_registers("with the core running");
    wait_runs(4'b1111, 8, 1000);
    finish_test(4'b1111);
  endtask

  // Sign-sign LMS convergence on the plant
  task automatic run_lms();
    int  true_taps [4] = '{600, -500, 400, 700};
    int  taps [12];
    int  atap [12];
    int  effective [4];
    int  lowest;
    real power_early [3];
    real power_late [3];
    int  sample_value;
    power_up(1'b0);

    // With a zero input the quantizer idles in a limit cycle that absorbs the jitter error. A
    // tone at half the sample rate keeps it busy, and the decimator removes the tone exactly.
    for (int c = 0; c < 4; c++) begin
      plants[c].tone_amplitude = 6.0;
      for (int f = 0; f < 4; f++)
        plants[c].true_taps[f] = true_taps[(f + c) % 4];
      foreach (taps[i])
        taps[i] = 0;
      program_channel(c, 0, 0, 0, taps);
      source[c] = SOURCE_PLANT;
    end
    start_core(0);
    wait_runs(4'b1111, 8, registers.start_bound(0) + 100);

    // Residual power before adaptation
    for (int c = 0; c < 3; c++)
      power_early[c] = 0.0;
    repeat (300) begin
      wait_edges(2);
      for (int c = 0; c < 3; c++) begin
        sample_value = checkers[c].last_sample;
        power_early[c] += real'(sample_value) * real'(sample_value);
      end
    end

    for (int c = 0; c < 3; c++)
      reg_write(8'h20 * (c + 1) + 4, 1);

    // Unrelated writes while adapting
    wait_edges(800);
    reg_write(8'h82, 3);
    reg_write(8'h23, 16);
    reg_write(8'h88, 32'h123);
    reg_write(8'h81, 2);
    reg_write(ADDR_CONTROL, registers.control);
    wait_edges(800);
    reg_write(8'h43, 16);
    reg_write(8'h82, 0);
    reg_write(8'h80, 1);
    wait_edges(4400);

    for (int c = 0; c < 3; c++)
      power_late[c] = 0.0;
    repeat (300) begin
      wait_edges(2);
      for (int c = 0; c < 3; c++) begin
        sample_value = checkers[c].last_sample;
        power_late[c] += real'(sample_value) * real'(sample_value);
      end
    end

    // The plant's error reaches the output one sample after its product, and the decimated
    // residual barely tells lag 0 from lag 1 or 2, so the taps that act on one product are
    // added. Sign-sign taps wander a few tens of LSB around that sum once converged, well
    // within a quarter of these plant weights.
    for (int c = 0; c < 3; c++) begin
      read_atap(c, atap);
      for (int g = 0; g < 4; g++) begin
        effective[g] = 0;
        for (int k = 0; k < taps_count; k++)
          effective[g] += atap[4 * k + (g + k) % 4];
      end
      $display("channel %0d: adapted correction per product phase %0d %0d %0d %0d, plant %0d %0d %0d %0d, residual power %0.1f to %0.1f",
               c, effective[0], effective[1], effective[2], effective[3],
               plants[c].true_taps[0], plants[c].true_taps[1], plants[c].true_taps[2], plants[c].true_taps[3],
               power_early[c] / 300.0, power_late[c] / 300.0);
      for (int g = 0; g < 4; g++) begin
        int gap;
        gap = effective[g] - plants[c].true_taps[g];
        if (gap < 0)
          gap = -gap;
        if (4 * gap > ((plants[c].true_taps[g] < 0) ? -plants[c].true_taps[g] : plants[c].true_taps[g]))
          fail($sformatf("channel %0d: adapted correction %0d for phase %0d, plant %0d", c, effective[g], g,
                         plants[c].true_taps[g]));
      end
      if (power_late[c] * 2.0 > power_early[c])
        fail($sformatf("channel %0d: residual power %0.1f did not fall below half of %0.1f", c,
                       power_late[c] / 300.0, power_early[c] / 300.0));
    end

    // A load while adapting replaces the taps, and adaptation goes on
    foreach (taps[i])
      taps[i] = 0;
    taps[0] = -600;
    for (int i = 0; i < 4 * taps_count; i++)
      reg_write(8'h28 + 8'(i), 32'(taps[i]));
    load_taps(4'b0001);
    lowest = 2048;
    for (int i = 0; i < 40 && lowest > -450; i++) begin
      bit [31:0] value;
      cfg_read(8'h34, value);
      if ($signed(value) < lowest)
        lowest = $signed(value);
    end
    if (lowest > -450)
      fail($sformatf("channel 0: tap 0 read no lower than %0d after loading -600", lowest));
    wait_edges(2000);
    read_atap(0, atap);
    $display("channel 0: tap 0 loaded with -600 while adapting, read %0d, then %0d after 2000 cycles",
             lowest, atap[0]);
    if (atap[0] < lowest + 150)
      fail($sformatf("channel 0: adaptation did not resume after the load (tap 0 at %0d)", atap[0]));

    // A plant error beyond the taps' reach holds every tap at a clamp
    reg_write(8'h80, 0);
    reg_write(8'h81, 0);
    wait_config(3, 0, 0, 0, 8, registers.start_bound(3) + 200, "before the clamp test");
    for (int bound = 0; bound < 2; bound++) begin
      for (int c = 0; c < 4; c++) begin
        for (int f = 0; f < 4; f++)
          plants[c].true_taps[f] = bound ? 7000 : -7000;
        for (int i = 0; i < 4 * taps_count; i++)
          reg_write(8'h20 * (c + 1) + 8'h08 + 8'(i), bound ? 32'h7FF : 32'h800);
        reg_write(8'h20 * (c + 1) + 4, 1);
      end
      load_taps(4'b1111);
      wait_events_settled(1000);
      wait_edges(600);
      for (int c = 0; c < 4; c++) begin
        read_atap(c, atap);
        for (int i = 0; i < 4 * taps_count; i++)
          if ((bound && atap[i] < 2047 - 64) || (!bound && atap[i] > -2048 + 64))
            fail($sformatf("channel %0d: tap %0d at %0d, not held at its clamp", c, i, atap[i]));
      end
    end
    $display("every tap held at both clamps while adapting");

    for (int c = 0; c < 4; c++)
      reg_write(8'h20 * (c + 1) + 4, 0);
    wait_events_settled(1000);
    wait_runs(4'b1111, 8, 3000);
    finish_test(4'b1111);
  endtask

  // Rate switches under traffic
  task automatic run_rate_switch();
    bit [31:0] status;
    int        runs_before [4];
    int        a_before;
    int        target;
    int        taps [12];
    int        loaded [4][12];
    power_up(1'b0);
    configure_all(5);
    taps_for(1, 5, taps);
    program_channel(1, 2, 1, 0, taps);
    taps_for(2, 5, taps);
    program_channel(2, 0, 3, 2, taps);
    start_core(0);
    wait_runs(4'b1111, 8, registers.start_bound(2) + 100);
    for (int c = 0; c < 4; c++)
      runs_before[c] = checkers[c].runs;
    set_mode(MODE_OBSERVE);

    // A to B and back
    reg_write(ADDR_CONTROL, 32'hF1);
    set_rate(1);
    wait_rate(1);
    expect_core_clock(1, 60);
    reg_write(ADDR_CONTROL, 32'hF0);
    set_rate(0);
    wait_rate(0);
    expect_core_clock(0, 60);
    $display("switches A to B to A done");

    // Reversals during a switch, 10 to 40 ns apart
    for (int gap = 0; gap < 4; gap++) begin
      reg_write(ADDR_CONTROL, 32'hF1);
      wait_ns(10.0 * gap);
      reg_write(ADDR_CONTROL, 32'hF0);
      wait_rate(0);
      expect_core_clock(0, 40);
    end
    $display("reversals during a switch done");

    // Target clock stopped: the core clock stops and the switch waits
    run_b = 1'b0;
    wait_ns(20.0);
    reg_write(ADDR_CONTROL, 32'hF1);
    set_rate(1);
    wait_ns(60.0);
    a_before = core_edges_a + core_edges_b;
    wait_ns(100.0);
    if (core_edges_a + core_edges_b != a_before)
      fail($sformatf("%0d core edges while the target clock was stopped", core_edges_a + core_edges_b - a_before));
    status_read(status);
    if (!status[1])
      fail($sformatf("STATUS %h shows no pending switch with clk_b stopped", status));
    run_b = 1'b1;
    wait_rate(1);
    expect_core_clock(1, 60);
    $display("switch to a stopped clk_b completed after it restarted");

    // Reversal while the target is stopped
    run_a = 1'b0;
    wait_ns(20.0);
    reg_write(ADDR_CONTROL, 32'hF0);
    set_rate(0);
    wait_ns(40.0);
    reg_write(ADDR_CONTROL, 32'hF1);
    set_rate(1);
    wait_ns(60.0);
    status_read(status);
    if (!status[1])
      fail($sformatf("STATUS %h shows no pending switch with clk_a stopped", status));
    run_a = 1'b1;
    wait_rate(1);
    expect_core_clock(1, 60);
    $display("reversal with a stopped clk_a ended at rate B");

    // Random requests, many reversed before they complete
    for (int i = 0; i < 32; i++) begin
      target = int'($urandom_range(1));
      reg_write(ADDR_CONTROL, 32'hF0 | 32'(target));
      wait_ns(real'($urandom_range(40)));
    end
    set_rate(target);
    wait_rate(target);
    expect_core_clock(target, 60);
    $display("32 random switch requests ended at rate %s", target ? "B" : "A");

    // Load command while the core clock waits for a stopped clk_b
    reg_write(ADDR_CONTROL, 32'hF0);
    set_rate(0);
    wait_rate(0);
    expect_core_clock(0, 40);
    for (int c = 0; c < 4; c++) begin
      taps_for(c, -3 - c, taps);
      for (int i = 0; i < 4 * taps_count; i++)
        reg_write(8'h20 * (c + 1) + 8'h08 + 8'(i), 32'(taps[i]));
    end
    wait_transfers(1000.0);
    run_b = 1'b0;
    wait_ns(20.0);
    reg_write(ADDR_CONTROL, 32'hF1);
    set_rate(1);
    wait_ns(60.0);
    a_before = core_edges_a + core_edges_b;
    status_read(status);
    if (!status[1])
      fail($sformatf("STATUS %h shows no pending switch with clk_b stopped", status));
    load_taps(4'b1111);
    for (int i = 0; i < 20; i++) begin
      status_read(status);
      if (!status[1] || status[7:4] != 4'hF)
        fail($sformatf("STATUS %h with the core clock stopped: switch and loads should both show pending", status));
    end

    // New taps written after the command, while the load still waits for the core: the load
    // keeps the taps of the command, and the new ones wait for the next load
    for (int c = 0; c < 4; c++) begin
      loaded[c] = registers.taps[c];
      taps_for(c, 2 + c, taps);
      for (int i = 0; i < 4 * taps_count; i++)
        reg_write(8'h20 * (c + 1) + 8'h08 + 8'(i), 32'(taps[i]));
    end
    if (core_edges_a + core_edges_b != a_before)
      fail($sformatf("%0d core edges while the target clock was stopped", core_edges_a + core_edges_b - a_before));
    run_b = 1'b1;
    wait_rate(1);
    expect_core_clock(1, 60);
    wait_events_settled(1000);
    wait_transfers(1000.0);
    wait_ns(200.0);
    for (int c = 0; c < 4; c++)
      expect_atap(c, loaded[c], "after a load written while the core clock was stopped, taps written later");
    wait_runs(4'b1111, 16, 400);
    $display("load command with the core clock stopped: taken once clk_b ran with the taps of the command, samples and ATAP follow it");

    // The later taps on the next load
    load_taps(4'b1111);
    wait_events_settled(1000);
    wait_transfers(1000.0);
    wait_ns(200.0);
    for (int c = 0; c < 4; c++)
      expect_atap(c, registers.taps[c], "after the next load");
    wait_runs(4'b1111, 16, 400);

    // Final rate A
    reg_write(ADDR_CONTROL, 32'hF0);
    set_rate(0);
    wait_rate(0);
    expect_core_clock(0, 40);
    set_mode(MODE_A);
    wait_runs(4'b1111, 16, 400);
    for (int c = 0; c < 4; c++)
      if (checkers[c].runs != runs_before[c])
        fail($sformatf("channel %0d restarted %0d times during rate switches", c, checkers[c].runs - runs_before[c]));
    $display("core edges: %0d from clk_a, %0d from clk_b", core_edges_a, core_edges_b);
    finish_test(4'b1111);
  endtask

  // Each reset alone, in the first cycle after, minimum lengths, together
  task automatic run_resets();
    bit [31:0] status;
    int        taps [12];
    int        atap [12];
    int        runs_before;
    power_up(1'b0);
    configure_all(9);
    taps_for(0, 9, taps);
    program_channel(0, 20, 0, 0, taps);
    taps_for(1, 9, taps);
    program_channel(1, 0, 20, 0, taps);
    taps_for(2, 9, taps);
    program_channel(2, 0, 0, 20, taps);
    tx_traffic = 1'b1;
    start_core(0);
    wait_runs(4'b1111, 8, registers.start_bound(2) + 100);

    // New programmed taps, not loaded: the core keeps the old ones
    for (int c = 0; c < 3; c++) begin
      taps_for(c, -6, taps);
      for (int i = 0; i < 4 * taps_count; i++)
        reg_write(8'h20 * (c + 1) + 8 + 8'(i), 32'(taps[i]));
    end
    wait_edges(300);

    // rst_core_n alone: delays and programmed taps in force again
    rst_core_n = 1'b0;
    core_asserted();
    wait_ns(30.0);
    status_read(status);
    if (!status[2])
      fail($sformatf("STATUS %h does not show the core in reset", status));
    wait_ns(40.0);
    rst_core_n = 1'b1;
    mark_next  = 1'b1;
    core_released();
    wait_runs(4'b1111, 16, registers.start_bound(2) + 100);
    for (int c = 0; c < 3; c++)
      if (!checkers[c].config_is(registers.qdelay[c], registers.jdelay[c], registers.odelay[c]))
        fail($sformatf("channel %0d lost its delays over rst_core_n", c));
    status_read(status);
    if (status[2])
      fail($sformatf("STATUS %h shows the core in reset after release", status));
    wait_ns(200.0);
    read_atap(0, atap);
    for (int i = 0; i < 4 * taps_count; i++)
      if (atap[i] != registers.taps[0][i])
        fail($sformatf("channel 0: ATAP %0d reads %0d after rst_core_n, programmed %0d", i, atap[i], registers.taps[0][i]));
    $display("rst_core_n alone: delays and programmed taps in force again");

    // rst_cfg_n alone: registers and core at defaults, working taps kept
    set_mode(MODE_OBSERVE);
    runs_before = checkers[3].runs;
    wait_edges(50);
    rst_cfg_n = 1'b0;
    wait_ns(70.0);
    @(negedge clk_cfg);
    #1.0;
    rst_cfg_n = 1'b1;
    registers.cfg_reset(log_edges);
    last_ack_time = $realtime;
    reg_check(ADDR_ID, "first request after rst_cfg_n");
    set_rate(0);
    wait_rate(0);
    check_all_registers("after rst_cfg_n alone");
    for (int c = 0; c < 3; c++)
      wait_config(c, 0, 0, 0, 16, registers.start_bound(c) + 200, "after rst_cfg_n alone");
    if (checkers[3].runs != runs_before)
      fail("channel 3 restarted over rst_cfg_n with unchanged delays");
    checkers[0].current_taps(taps);
    read_atap(0, atap);
    for (int i = 0; i < 12; i++)
      if (atap[i] != taps[i])
        fail($sformatf("channel 0: ATAP %0d reads %0d after rst_cfg_n, working tap %0d", i, atap[i], taps[i]));
    set_mode(MODE_A);
    $display("rst_cfg_n alone: registers read defaults, core uses default delays and keeps its working taps");

    // rst_tx_n alone, with a word in the first cycle after
    wait_ns(20.0);
    @(negedge clk_tx);
    #0.2;
    rst_tx_n = 1'b0;
    wait_ns(20.0);
    @(negedge clk_tx);
    #0.3;
    rst_tx_n = 1'b1;
    tx_first_word = 1'b1;
    wait_ns(40.0);
    $display("rst_tx_n alone done");

    // Minimum lengths alone
    configure_all(4);
    wait_runs(4'b1111, 8, 1000);
    core_reset_pulse(40.0);
    wait_runs(4'b1111, 8, registers.start_bound(0) + 100);
    set_mode(MODE_OBSERVE);
    rst_cfg_n = 1'b0;
    wait_ns(50.0);
    rst_cfg_n = 1'b1;
    registers.cfg_reset(log_edges);
    set_rate(0);
    wait_rate(0);
    wait_runs(4'b1111, 8, registers.allowance_cycles() + 200);
    set_mode(MODE_A);
    rst_tx_n = 1'b0;
    wait_ns(4.0);
    rst_tx_n = 1'b1;
    tx_first_word = 1'b1;
    wait_ns(20.0);
    $display("minimum-length resets alone done");

    // ATAP cleared by rst_cfg_n, then the first copy
    cfg_reset_core_held(5);
    $display("rst_cfg_n with the core in reset: every ATAP word read 0, then the loaded taps");

    // All three together at their minimum lengths
    enter_blind();
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    rst_tx_n   = 1'b0;
    core_asserted();
    wait_ns(4.0);
    rst_tx_n = 1'b1;
    wait_ns(36.0);
    rst_core_n = 1'b1;
    wait_ns(10.0);
    rst_cfg_n = 1'b1;
    registers.cfg_reset(log_edges);
    core_released();
    set_rate(0);
    wait_rate(0);
    leave_blind(0);
    configure_all(3);
    load_taps(4'b1111);
    wait_events_settled(1000);
    wait_runs(4'b1111, 16, 1000);
    check_all_registers("after all resets together");
    current_copy_after_release();
    $display("both resets released together: copies marked current compared with the loaded taps");
    core_before_cfg_release();
    tx_traffic = 1'b0;
    finish_test(4'b1111);
  endtask

  // Minimum-length resets swept over handshakes and switches
  task automatic run_reset_phases();
    bit [31:0] status;
    int        runs_before;
    power_up(1'b0);
    configure_all(6);
    start_core(0);
    tx_traffic = 1'b1;
    wait_runs(4'b1111, 8, registers.start_bound(0) + 100);

    // rst_core_n over a configuration handshake
    for (int step = 0; step < 16; step++) begin
      reg_write(8'h42, 1 + (step % 2));
      wait_ns(real'(step) * 2.5);
      core_reset_pulse(40.0);
      wait_runs(4'b1111, 6, registers.start_bound(1) + 100);
      wait_config(1, 0, 0, 1 + (step % 2), 6, registers.start_bound(1) + 100,
                  $sformatf("after rst_core_n %0.1f ns into a handshake", real'(step) * 2.5));
    end
    $display("rst_core_n swept over a configuration handshake");

    // rst_cfg_n over a configuration handshake
    set_mode(MODE_OBSERVE);
    for (int step = 0; step < 8; step++) begin
      runs_before = checkers[3].runs;
      reg_write(8'h42, 3);
      wait_ns(real'(step) * 5.0);
      rst_cfg_n = 1'b0;
      wait_ns(50.0);
      rst_cfg_n = 1'b1;
      registers.cfg_reset(log_edges);
      set_rate(0);
      wait_rate(0);
      wait_runs(4'b1111, 6, registers.allowance_cycles() + 200);
      wait_config(1, 0, 0, 0, 6, registers.start_bound(1) + 100,
                  $sformatf("after rst_cfg_n %0d ns into a handshake", step * 5));
      if (checkers[3].runs != runs_before)
        fail("channel 3 restarted over rst_cfg_n");
    end
    $display("rst_cfg_n swept over a configuration handshake");

    // rst_cfg_n over a rate switch, both directions
    for (int step = 0; step < 24; step++) begin
      if (step % 2 == 1) begin
        reg_write(ADDR_CONTROL, 32'hF1);
        set_rate(1);
        wait_rate(1);
        reg_write(ADDR_CONTROL, 32'hF0);
      end else begin
        reg_write(ADDR_CONTROL, 32'hF1);
      end
      wait_ns(real'(step / 2) * 2.0);
      rst_cfg_n = 1'b0;
      wait_ns(50.0);
      rst_cfg_n = 1'b1;
      registers.cfg_reset(log_edges);
      set_rate(0);
      wait_rate(0);
      expect_core_clock(0, 40);
      wait_runs(4'b1111, 6, 400);
    end
    $display("rst_cfg_n swept over rate switches in both directions");
    set_mode(MODE_A);

    // rst_core_n over a rate switch
    for (int step = 0; step < 12; step++) begin
      int target;
      target = (step % 2 == 0) ? 1 : 0;
      enter_blind();
      reg_write(ADDR_CONTROL, 32'hF0 | target);
      wait_ns(real'(step / 2) * 3.0);
      rst_core_n = 1'b0;
      core_asserted();
      wait_ns(40.0);
      rst_core_n = 1'b1;
      core_released();
      wait_rate(target);
      leave_blind(target);
      wait_runs(4'b1111, 6, 600);
    end
    reg_write(ADDR_CONTROL, 32'hF0);
    set_mode(MODE_OBSERVE);
    wait_rate(0);
    set_mode(MODE_A);
    $display("rst_core_n swept over a rate switch");

    // rst_tx_n over the phases of clk_tx
    for (int step = 0; step < 8; step++) begin
      @(posedge clk_tx);
      #(0.125 * step);
      rst_tx_n = 1'b0;
      wait_ns(4.0);
      rst_tx_n = 1'b1;
      wait_ns(10.0);
    end
    $display("rst_tx_n swept over a clk_tx cycle");

    cfg_reset_core_held(2);
    $display("rst_cfg_n with the core in reset: every ATAP word read 0, then the loaded taps");

    status_read(status);
    if (status[1] || status[0])
      fail($sformatf("STATUS %h after the sweeps, rate A expected", status));
    check_all_registers("after the sweeps");
    wait_runs(4'b1111, 8, 400);
    tx_traffic = 1'b0;
    finish_test(4'b1111);
  endtask

  // Channel gates, decimation phase and slip
  task automatic run_gating();
    int taps [12];
    int held [4][12];
    int runs_before [4];
    power_up(1'b0);
    configure_all(8);
    taps_for(3, 8, taps);
    program_channel(3, 1, 2, 1, taps);
    start_core(0);
    wait_runs(4'b1111, 8, registers.start_bound(3) + 100);

    // Each channel off and on, the others untouched
    for (int gated = 0; gated < 4; gated++) begin
      for (int c = 0; c < 4; c++)
        runs_before[c] = checkers[c].runs;
      reg_write(ADDR_CONTROL, 32'hF0 & ~(32'h10 << gated));
      wait_edges(150);
      reg_write(ADDR_CONTROL, 32'hF0);
      wait_runs(4'b0001 << gated, 16, registers.start_bound(gated) + 100);
      for (int c = 0; c < 4; c++)
        if (c != gated && checkers[c].runs != runs_before[c])
          fail($sformatf("channel %0d restarted while channel %0d was gated", c, gated));
      $display("channel %0d gated off and on, first valid %0d cycles after the enable", gated,
               checkers[gated].first_valid_delay);
    end

    // Short gap
    reg_write(ADDR_CONTROL, 32'h70);
    reg_write(ADDR_CONTROL, 32'hF0);
    wait_runs(4'b1000, 16, registers.start_bound(3) + 100);

    // Core reset with channel 1 disabled, then enabled
    reg_write(ADDR_CONTROL, 32'hD0);
    taps_for(1, -4, taps);
    for (int i = 0; i < 4 * taps_count; i++)
      reg_write(8'h48 + 8'(i), 32'(taps[i]));
    wait_edges(50);
    core_reset_pulse(60.0);
    wait_runs(4'b1101, 8, registers.start_bound(3) + 100);
    wait_edges(100);
    reg_write(ADDR_CONTROL, 32'hF0);
    wait_runs(4'b0010, 16, registers.start_bound(1) + 100);
    $display("channel 1 enabled after a core reset: first valid %0d cycles after the enable",
             checkers[1].first_valid_delay);

    // Slip: every channel moves by one cycle together
    for (int i = 0; i < 3; i++) begin
      slip_edges_seen = 0;
      for (int c = 0; c < 4; c++)
        checkers[c].slips_seen = 0;
      reg_write(ADDR_COMMAND, 32'h1);
      wait_edges(200);
      if (slip_edges_seen != 1)
        fail($sformatf("slip %0d moved the decimation phase %0d times", i, slip_edges_seen));
      for (int c = 0; c < 4; c++)
        if (checkers[c].slips_seen != 1)
          fail($sformatf("slip %0d: channel %0d moved %0d times", i, c, checkers[c].slips_seen));
      $display("slip %0d: every channel moved by one cycle (gap %0d)", i, checkers[0].last_gap);
      registers.slips_pending = 0;
      for (int c = 0; c < 4; c++)
        checkers[c].slips_allowed = 0;
    end

    // Disabled while adapting: the closed gates hold every working tap, and a load still lands
    for (int c = 0; c < 4; c++)
      reg_write(8'h20 * (c + 1) + 4, 1);
    wait_events_settled(1000);
    wait_edges(300);
    reg_write(ADDR_CONTROL, 32'h00);
    wait_edges(150);
    for (int c = 0; c < 4; c++)
      read_atap_words(c, held[c]);
    wait_edges(400);
    for (int c = 0; c < 4; c++)
      expect_atap(c, held[c], "while disabled and adapting");
    for (int c = 0; c < 4; c++) begin
      taps_for(c, 3 + c, taps);
      for (int i = 0; i < 4 * taps_count; i++)
        reg_write(8'h20 * (c + 1) + 8'h08 + 8'(i), 32'(taps[i]));
    end
    load_taps(4'b1111);
    wait_transfers(1000.0);
    for (int c = 0; c < 4; c++)
      expect_atap(c, registers.taps[c], "after a load while disabled");
    wait_edges(400);
    for (int c = 0; c < 4; c++)
      expect_atap(c, registers.taps[c], "long after a load while disabled");
    $display("disabled channels held their working taps while adapting, and took a load");

    // The core reset brings the checkers back to the programmed taps
    for (int c = 0; c < 4; c++)
      reg_write(8'h20 * (c + 1) + 4, 0);
    core_reset_pulse(60.0);
    reg_write(ADDR_CONTROL, 32'hF0);
    wait_runs(4'b1111, 8, registers.start_bound(3) + 200);
    enable_on_stale_products();
    $display("enabled on constant codes while adapting: taps compared with those held before");
    finish_test(4'b1111);
  endtask

  // Transmit bus alone
  task automatic run_tx_bus();
    int chances [4] = '{100, 50, 10, 90};
    power_up(1'b0);
    core_live = 1'b0;
    tx_traffic = 1'b1;
    foreach (chances[i]) begin
      tx_valid_chance = chances[i];
      wait_ns(150.0);
      @(negedge clk_tx);
      #(0.1 * i);
      rst_tx_n = 1'b0;
      wait_ns(4.0 + 3.0 * i);
      rst_tx_n = 1'b1;
      tx_first_word = 1'b1;
      wait_ns(50.0);
    end
    tx_traffic = 1'b0;
    wait_ns(10.0);
    if (tx_words < 200)
      fail($sformatf("only %0d transmit words checked", tx_words));
    finish_test(4'b0000);
  endtask

  // ==========================================================================
  // Reset release at the exact edge
  // ==========================================================================
  real       cfg_rise_time   = 0.0;
  real       cfg_period      = 0.0;
  longint    cfg_rise_count  = 0;
  bit        status_polling  = 1'b0;
  bit        status_idle     = 1'b1;
  longint    status_edges [$];
  bit        status_reset [$];

  always @(posedge clk_cfg) begin
    cfg_period    = $realtime - cfg_rise_time;
    cfg_rise_time = $realtime;
    cfg_rise_count++;
  end

  // A write is acknowledged with cfg_rdata at 0, whatever the register held
  task automatic write_checked(input bit [7:0] address, input bit [31:0] data, input string context_text);
    bit [31:0] reply;
    cfg_access(1'b1, address, data, reply);
    if (reply != 0)
      fail($sformatf("cfg_rdata %h at the acknowledge of a write to %02h %s, expected 0", reply, address,
                     context_text));
  endtask

  // rst_tx_n released at a phase of clk_tx with tx_in_valid high at every edge. Before the release the
  // synchronizer holds either long traffic or a release cut off after 'prior' edges.
  task automatic tx_release(input real phase_ns, input int prior);
    @(posedge clk_tx);
    #(0.3);
    rst_tx_n = 1'b0;
    wait_ns(6.0);
    if (prior > 0) begin
      @(posedge clk_tx);
      #(phase_ns);
      rst_tx_n = 1'b1;
      repeat (prior)
        @(posedge clk_tx);
      #(0.2);
      rst_tx_n = 1'b0;
      wait_ns(4.0);
    end

    @(posedge clk_tx);
    #(phase_ns);
    rst_tx_n = 1'b1;
    for (int k = 1; k <= 6; k++) begin
      @(posedge clk_tx);
      #(0.25);
      if (tx_out_valid !== (k >= 4))
        fail($sformatf("tx_out_valid %b after clk_tx edge %0d from the rst_tx_n release (phase %0.2f ns, %0d edges before), expected %0b",
                       tx_out_valid, k, phase_ns, prior, k >= 4));
    end
  endtask

  // One request driven on the port directly, so that it can be presented in any cycle
  task automatic cfg_present(input bit write, input bit [7:0] address, input bit [31:0] data);
    cfg_req   = 1'b1;
    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = write ? data : $urandom;
  endtask

  task automatic cfg_withdraw();
    cfg_req = 1'b0;
    cfg_we  = 1'b0;
  endtask

  // rst_cfg_n released at a phase of clk_cfg. The request is presented in cycle 'cycle' after the
  // release, or during the reset for cycle 0, and must be acknowledged after edge 3, or after the
  // first edge that samples it if that comes later. Before the reset the port has carried traffic
  // (prior 0), a request has been cut off by the pin (1), or a release has been cut off after one
  // or two edges (2, 3).
  task automatic cfg_release(input real phase_ns, input int cycle, input bit write, input int prior);
    bit [7:0]  address;
    bit [31:0] data;
    real       asserted;
    int        due;
    bit        expected;
    address = write ? 8'h43 : ADDR_ID;
    data    = 32'(20 + 4 * cycle + prior);
    due     = (cycle + 1 > 3) ? cycle + 1 : 3;

    // State before the reset
    case (prior)
      0: begin
        reg_check(ADDR_ID);
        write_checked(8'h43, 32'(40 + cycle), "before rst_cfg_n");
        @(posedge clk_cfg);
        #(1.7);
        rst_cfg_n = 1'b0;
      end
      1: begin
        write_checked(8'h43, 32'(40 + cycle), "before rst_cfg_n");
        @(negedge clk_cfg);
        cfg_present(write, address, data);
        #(2.0);
        rst_cfg_n = 1'b0;
      end
      default: begin
        @(posedge clk_cfg);
        #(0.8);
        rst_cfg_n = 1'b0;
        wait_ns(55.0);
        @(posedge clk_cfg);
        #(phase_ns);
        rst_cfg_n = 1'b1;
        registers.cfg_reset(log_edges);
        repeat (prior - 1)
          @(posedge clk_cfg);
        #(0.4);
        rst_cfg_n = 1'b0;
      end
    endcase
    asserted = $realtime;
    registers.cfg_reset(log_edges);

    // Held in reset: nothing performed or acknowledged
    forever begin
      @(posedge clk_cfg);
      @(negedge clk_cfg);
      if (cycle == 0 && !cfg_req)
        cfg_present(write, address, data);
      if (cfg_ack || cfg_rdata != 0)
        fail($sformatf("cfg_ack %b, cfg_rdata %h during rst_cfg_n", cfg_ack, cfg_rdata));
      if ($realtime - asserted > 52.0)
        break;
    end

    @(posedge clk_cfg);
    #(phase_ns);
    rst_cfg_n = 1'b1;
    registers.cfg_reset(log_edges);
    for (int k = 1; k <= 6; k++) begin
      @(posedge clk_cfg);
      @(negedge clk_cfg);
      expected = (k == due);
      if (cfg_ack !== expected)
        fail($sformatf("cfg_ack %b after clk_cfg edge %0d from the rst_cfg_n release (phase %0.1f ns, request in cycle %0d), expected %0b",
                       cfg_ack, k, phase_ns, cycle, expected));
      if (cfg_ack && cfg_rdata !== (write ? 32'h0 : 32'h5A44_4245))
        fail($sformatf("cfg_rdata %h at the acknowledge after the rst_cfg_n release, %s", cfg_rdata,
                       write ? "expected 0 for a write" : "expected the ID"));
      if (cfg_ack && cfg_req) begin
        cfg_withdraw();
        last_ack_time = $realtime;
        if (write)
          registers.write(address, data, log_edges);
      end
      if (k == cycle)
        cfg_present(write, address, data);
    end
    cfg_withdraw();
    reg_check(8'h43, "after the first request following rst_cfg_n");
  endtask

  // Every STATUS read from the start of the poll, with the clk_cfg edge that performed it
  task automatic status_poll();
    bit [31:0] status;
    status_idle = 1'b0;
    while (status_polling) begin
      status_read(status);
      status_edges.push_back(cfg_rise_count);
      status_reset.push_back(status[2]);
    end
    status_idle = 1'b1;
  endtask

  // rst_core_n released at a phase of the core clock (rate A) while STATUS is read back to back.
  // A read shows the core in reset from the third clk_cfg edge after the pin falls, and out of it
  // from the third clk_cfg edge after the second core edge of the release. The release is placed
  // so that a clk_cfg edge falls between the first and the second core edge, and 'parity' puts a
  // read on the second or the third clk_cfg edge after it, so that a release one core edge early
  // or late shows. With 'prior' set, an earlier release is cut off after one core edge.
  task automatic core_release(input real phase_ns, input int parity, input int prior);
    real    straddled;
    longint asserted_mark;
    longint released_mark;
    longint first_clear;
    real    core_edge;
    real    cfg_next;
    bit     tied;
    bit     expected;
    status_edges.delete();
    status_reset.delete();
    status_polling = 1'b1;
    fork
      status_poll();
    join_none
    wait_ns(12.0);

    rst_core_n = 1'b0;
    core_asserted();
    asserted_mark = cfg_rise_count;
    if (prior > 0) begin
      wait_ns(40.0);
      @(posedge clk_a);
      #(phase_ns);
      rst_core_n = 1'b1;
      mark_next  = 1'b1;
      core_released();
      repeat (prior)
        @(posedge clk_a);
      #(0.1);
      rst_core_n = 1'b0;
      core_asserted();
    end
    wait_ns(40.0);

    // A clk_cfg edge of the chosen parity between the first two core edges
    do begin
      @(posedge clk_cfg);
      #(0.001);
    end while ((cfg_rise_count + 1 - status_edges[$] + parity) % 2 != 0);
    straddled = cfg_rise_time + cfg_period;
    do
      @(posedge clk_a);
    while ($realtime + 2.0 * period_a <= straddled);
    #(phase_ns);
    rst_core_n = 1'b1;
    mark_next  = 1'b1;
    core_released();
    @(posedge clk_a);
    @(posedge clk_a);
    #(0.001);
    core_edge     = $realtime - 0.001;
    released_mark = cfg_rise_count;
    tied = (core_edge - cfg_rise_time < 0.005);
    @(posedge clk_cfg);
    cfg_next = $realtime;
    tied |= (cfg_next - core_edge < 0.005);
    wait_ns(30.0);
    status_polling = 1'b0;
    wait (status_idle);

    // An edge within 5 ps of the core edge may take either side
    first_clear = -1;
    foreach (status_edges[i]) begin
      if (status_edges[i] < asserted_mark + 3)
        continue;
      if (tied && status_edges[i] >= released_mark + 2 && status_edges[i] <= released_mark + 4)
        continue;
      expected = (status_edges[i] < released_mark + 3);
      if (status_reset[i] != expected)
        fail($sformatf("STATUS[2] %0b read at clk_cfg edge %0d after the core's second edge of the rst_core_n release (phase %0.2f ns), expected %0b",
                       status_reset[i], status_edges[i] - released_mark, phase_ns, expected));
      if (!status_reset[i] && first_clear < 0)
        first_clear = status_edges[i] - released_mark;
    end
    $display("rst_core_n released %0.2f ns after a core edge, %0d earlier release cut off: STATUS[2] first read 0 at clk_cfg edge %0d after the second core edge",
             phase_ns, prior, first_clear);
    wait_runs(4'b1111, 8, registers.start_bound(0) + 100);
  endtask

  // A load in the transfer that starts the channel, with ADAPT at 0. STATUS and ATAP are read in
  // turn, and once STATUS[4 + c] reads 0 every ATAP word must hold the loaded taps. A copy is taken
  // once per read-back loop of about six clk_cfg cycles, so each channel's writes start at each
  // of twelve clk_cfg cycles counted from a fixed edge. A wait of a fixed count would not do,
  // because each trial ends a fixed time after its own launch.
  task automatic load_with_start();
    bit [31:0] status;
    bit [31:0] value;
    bit [7:0]  base;
    int        channel;
    int        step;
    int        qdelay;
    int        old_tap;
    int        working [12];
    bit        cleared;
    for (int trial = 0; trial < 48; trial++) begin
      channel = trial % 4;
      step    = (trial / 4) % 12;
      qdelay  = 1 + (trial / 4) % 2;
      base    = 8'h20 * (channel + 1);
      checkers[channel].current_taps(working);
      old_tap = working[0];
      do begin
        @(posedge clk_cfg);
        #0.001;
      end while (cfg_rise_count % 12 != step);

      // The tap write starts a transfer, so that the delay and the load go out together in the next
      reg_write(base + 8'h08, 32'(-1000 + 41 * trial));
      reg_write(base + 8'h00, qdelay);
      load_taps(4'b0001 << channel);

      cleared = 1'b0;
      for (int i = 0; i < 40 && !cleared; i++) begin
        status_read(status);
        if (!status[4+channel]) begin
          cleared = 1'b1;
        end else begin
          cfg_read(base + 8'h14, value);
          registers.check_masked(base + 8'h14, value);
          if ($signed(value) != old_tap && $signed(value) != registers.taps[channel][0])
            fail($sformatf("channel %0d: ATAP 0 reads %0d during a load, neither the old tap %0d nor the loaded %0d",
                           channel, $signed(value), old_tap, registers.taps[channel][0]));
        end
      end
      if (!cleared)
        fail($sformatf("STATUS %h: load of channel %0d still in flight after 40 reads", status, channel));
      expect_atap(channel, registers.taps[channel],
                  $sformatf("after STATUS[%0d] read 0 following a load that started the channel (step %0d)",
                            4 + channel, step));
      wait_config(channel, qdelay, registers.jdelay[channel], registers.odelay[channel], 4,
                  registers.start_bound(channel) + 100, "after a load that started the channel");
      wait_events_settled(1000);
    end
    $display("load with a channel start: ATAP held the loaded taps once STATUS cleared, 12 launch steps on each channel");
  endtask

  // Earliest accepted transfer after each reset pin, and register-side STATUS cases
  task automatic run_reset_release();
    bit [31:0] status;
    bit        seen_pending;
    bit        seen_busy;
    real       tx_phases   [3]  = '{0.05, 0.5, 0.9};
    real       cfg_phases  [3]  = '{0.1, 2.5, 4.9};
    int        cfg_cycles  [12] = '{0, 0, 0, 1, 1, 1, 2, 2, 2, 3, 3, 0};
    int        cfg_priors  [12] = '{0, 1, 2, 3, 0, 2, 3, 0, 2, 3, 0, 1};
    real       core_phases [3]  = '{0.05, 0.47, 0.89};
    power_up(1'b0);

    // Transmit bus
    tx_valid_chance = 100;
    tx_traffic      = 1'b1;
    for (int prior = 0; prior < 3; prior++)
      foreach (tx_phases[p]) begin
        wait_ns(8.0);
        tx_release(tx_phases[p], prior);
      end
    tx_traffic      = 1'b0;
    tx_valid_chance = 50;
    $display("rst_tx_n: first word passed is the one captured at the third clk_tx edge, at 3 phases after traffic and after releases cut off at 1 and 2 edges");

    // Register port
    for (int i = 0; i < 12; i++)
      cfg_release(cfg_phases[i % 3], cfg_cycles[i], i % 2, cfg_priors[i]);
    check_all_registers("after the rst_cfg_n releases");
    $display("rst_cfg_n: first request performed at the third clk_cfg edge, at 3 phases and for requests in cycles 0 to 3");

    // Switch pending while the core clock still runs at the other rate
    for (int target = 1; target >= 0; target--) begin
      reg_write(ADDR_CONTROL, 32'hF0 | target);
      set_rate(target);
      seen_pending = 1'b0;
      for (int i = 0; i < 300; i++) begin
        status_read(status);
        if (status[0] != target[0] && !status[1])
          fail($sformatf("STATUS %h: core clock at rate %s with CONTROL at %s, but no switch pending", status,
                         status[0] ? "B" : "A", target ? "B" : "A"));
        seen_pending |= status[1];
        if (status[0] == target[0] && !status[1])
          break;
        if (i == 299)
          fail($sformatf("STATUS %h: rate %s not reached", status, target ? "B" : "A"));
      end
      if (!seen_pending)
        fail($sformatf("STATUS never showed the switch to rate %s pending", target ? "B" : "A"));
    end

    // Core
    configure_all(6);
    start_core(0);
    wait_runs(4'b1111, 8, registers.start_bound(0) + 100);
    for (int i = 0; i < 8; i++)
      core_release(core_phases[i % 3], (i / 3) % 2, i / 6);

    // Writes that change no register start no transfer
    wait_transfers(1000.0);
    wait_ns(200.0);
    status_read(status);
    if (status[11:8] != 4'hF)
      fail($sformatf("STATUS %h: copies not current with the core settled", status));
    for (int c = 0; c < 4; c++) begin
      write_checked(8'h20 * (c + 1) + 8'h14 + 8'(c), 32'h5A5, "to ATAP");
      write_checked(8'h20 * (c + 1) + 8'h05 + 8'(c % 3), 32'h7FF, "to an unmapped address");
      for (int i = 0; i < 2; i++) begin
        status_read(status);
        if (status[7:4] != 0)
          fail($sformatf("STATUS %h after writes to read-only and unmapped addresses of channel %0d", status, c));
      end
    end

    // PDELAY moves no tap, so the copy stays current through its transfer. The writes are spaced
    // by an odd and an even number of cycles, since a fault may depend on the launch interval.
    for (int round = 0; round < 4; round++)
      for (int c = 0; c < 4; c++) begin
        repeat (round)
          @(posedge clk_cfg);
        write_checked(8'h20 * (c + 1) + 8'h03, 32'(20 + 4 * round + c), "to PDELAY");
        seen_busy = 1'b0;
        for (int i = 0; i < 40; i++) begin
          status_read(status);
          if (!status[8+c])
            fail($sformatf("STATUS %h: copy of channel %0d not current during a PDELAY transfer", status, c));
          seen_busy |= status[4+c];
          if (seen_busy && status[7:4] == 0)
            break;
        end
        if (!seen_busy)
          fail($sformatf("STATUS never showed the PDELAY update of channel %0d in flight", c));
      end

    wait_runs(4'b1111, 8, 1000);
    finish_test(4'b1111);
  endtask

  // ==========================================================================
  // Test selection and watchdog
  // ==========================================================================
  initial begin
    real limit;
    for (int i = 0; i < 4; i++) begin
      tx_captured[i] = '0;
      tx_reset_at[i] = 1'b1;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload_a";
    $display("test %s", test_name);
    case (test_name)
      "workload_a":    limit = 30000.0;
      "workload_b":    limit = 30000.0;
      "delays":        limit = 60000.0;
      "odelay_events": limit = 60000.0;
      "registers":     limit = 60000.0;
      "lms":           limit = 60000.0;
      "rate_switch":   limit = 30000.0;
      "resets":        limit = 30000.0;
      "reset_phases":  limit = 60000.0;
      "gating":        limit = 30000.0;
      "tx_bus":        limit = 10000.0;
      "reset_release": limit = 20000.0;
      default:         limit = 10.0;
    endcase
    fork
      begin
        #(limit);
        if (!finished) begin
          $display("BENCH FAIL: watchdog after %0.0f ns in test %s", limit, test_name);
          $finish;
        end
      end
    join_none
    case (test_name)
      "workload_a":    run_workload(0);
      "workload_b":    run_workload(1);
      "delays":        run_delays();
      "odelay_events": run_odelay_events();
      "registers":     run_registers();
      "lms":           run_lms();
      "rate_switch":   run_rate_switch();
      "resets":        run_resets();
      "reset_phases":  run_reset_phases();
      "gating":        run_gating();
      "tx_bus":        run_tx_bus();
      "reset_release": run_reset_release();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
