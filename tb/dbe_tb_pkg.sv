// ============================================================================
// dbe_tb_pkg.sv
// Channel model, plant and code log of the testbench
// ============================================================================
`timescale 1ns/1ps

package dbe_tb_pkg;

  // --------------------------------------------------------------------------
  // Arithmetic and pipeline constants
  // --------------------------------------------------------------------------
  localparam int SINC_TAPS      = 13;
  localparam int HALFBAND_TAPS  = 11;
  localparam int SINC     [SINC_TAPS]     = '{1, 4, 10, 20, 31, 40, 44, 40, 31, 20, 10, 4, 1};
  localparam int HALFBAND [HALFBAND_TAPS] = '{3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3};

  localparam int OUTPUT_LATENCY = 18;      // u(c_m) register edge to the output register edge
  localparam int TAP_MIN        = -2048;
  localparam int TAP_MAX        = 2047;
  localparam int LMS_DELAY      = 11;      // updated taps act on sample cycle c_m + 11

  localparam int DC_CODE        = 9;       // level 3
  localparam int DC_SAMPLE      = 6144;    // y for a constant level of 3

  localparam real CONFIG_ALLOWANCE_NS = 150.0;   // register write to the core copy, bench bound
  localparam int  START_BOUND    = 48;      // start to first valid sample at zero delays
  localparam int  IDLE_MARGIN    = 12;      // core edges for an enable bit to cross

  localparam int EVENT_SLOTS    = 6;
  localparam int EVENT_LOAD     = 1;
  localparam int EVENT_ADAPT    = 2;
  localparam int EVENT_PDELAY   = 3;

  // --------------------------------------------------------------------------
  // Code log, one entry per core edge
  // --------------------------------------------------------------------------
  localparam int LOG_SIZE = 8192;

  bit [63:0] log_q [LOG_SIZE];
  bit [95:0] log_j [LOG_SIZE];
  longint    log_edges = 0;

  // Latency probe: replaces the quantizer codes of one channel at one edge
  longint    override_edge    = -1;
  int        override_channel = 0;
  bit [15:0] override_q       = '0;

  int        error_count      = 0;
  int        error_limit      = 40;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR %0.3f ns: %s", $realtime, text);
    else if (error_count == error_limit + 1)
      $display("ERROR further errors not shown");
  endfunction

  // Slips of the decimation phase: output cycle after the slip and its extra cycles
  longint    slip_cycle  [$];
  int        slip_offset [$];

  // Output cycle of the sample presented after an edge; the output delay counts samples
  function automatic longint sample_cycle(longint edge_number, int odelay);
    longint current;
    longint cycle;
    int     extra;
    current = edge_number - OUTPUT_LATENCY;
    cycle   = current - 2*odelay;
    if (odelay == 0)
      return current;
    for (int pass = 0; pass < 3; pass++) begin
      extra = 0;
      foreach (slip_cycle[i])
        if (slip_cycle[i] > cycle && slip_cycle[i] <= current)
          extra += slip_offset[i];
      cycle = current - 2*odelay - extra;
    end
    return cycle;
  endfunction

  function automatic longint log_index(longint cycle);
    return cycle % LOG_SIZE;
  endfunction

  function automatic int pin_q(int channel, longint n);
    longint    cycle;
    bit [15:0] word;
    cycle = n >>> 2;
    if (cycle < 0)
      return DC_CODE;
    word = log_q[log_index(cycle)][16*channel +: 16];
    if (cycle == override_edge && channel == override_channel)
      word = override_q;
    return int'(word[4*int'(n & 3) +: 4]);
  endfunction

  function automatic int pin_j(int channel, longint n);
    longint   cycle;
    bit [5:0] raw;
    cycle = n >>> 2;
    if (cycle < 0)
      return 0;
    raw = log_j[log_index(cycle)][24*channel + 6*int'(n & 3) +: 6];
    return int'($signed(raw));
  endfunction

  function automatic int level(int channel, longint n, int qdelay);
    return 2 * pin_q(channel, n - 4*qdelay) - 15;
  endfunction

  function automatic int product(int channel, longint n, int qdelay, int jdelay);
    return (level(channel, n, qdelay) - level(channel, n - 3, qdelay)) * pin_j(channel, n - 4*jdelay);
  endfunction

  function automatic int sign(int value);
    return (value > 0) ? 1 : ((value < 0) ? -1 : 0);
  endfunction

  function automatic int clamp_tap(int value);
    return (value > TAP_MAX) ? TAP_MAX : ((value < TAP_MIN) ? TAP_MIN : value);
  endfunction

  function automatic int saturate_sample(longint acc);
    longint y;
    y = (acc + 8192) >>> 14;
    if (y > 32767)
      y = 32767;
    if (y < -32768)
      y = -32768;
    return int'(y);
  endfunction

  // Earliest pin cycle that the sample of output cycle cm depends on
  function automatic longint earliest_code_cycle(longint cm, int qdelay, int jdelay, int taps_count);
    longint first_x;
    longint first_q;
    longint first_j;
    first_x = 4*cm + 3 - (SINC_TAPS - 1) - 4*(HALFBAND_TAPS - 1);
    first_q = first_x - (taps_count - 1) - 3 - 4*qdelay;
    first_j = first_x - (taps_count - 1) - 4*jdelay;
    return ((first_q < first_j) ? first_q : first_j) >>> 2;
  endfunction

  // Stateless sample computation with fixed taps (w[f][k] at 4k+f)
  function automatic int direct_sample(int channel, longint cm, int qdelay, int jdelay,
                                       int taps_count, int taps [12]);
    longint acc;
    longint u;
    longint n;
    int     s;
    int     x;
    acc = 0;
    for (int i = 0; i < HALFBAND_TAPS; i++) begin
      if (HALFBAND[i] == 0)
        continue;
      u = 0;
      for (int t = 0; t < SINC_TAPS; t++) begin
        n = 4*(cm - i) + 3 - t;
        s = 0;
        for (int k = 0; k < taps_count; k++)
          s += taps[4*k + int'(n & 3)] * product(channel, n - k, qdelay, jdelay);
        x = 256 * level(channel, n, qdelay) - ((s + 512) >>> 10);
        u += SINC[t] * x;
      end
      acc += HALFBAND[i] * u;
    end
    return saturate_sample(acc);
  endfunction

  // ==========================================================================
  // One hypothesis of a channel's state
  // ==========================================================================
  class dbe_channel_state;
    int     channel;
    int     taps_count;
    int     qdelay;
    int     jdelay;
    int     odelay;
    int     pdelay;
    bit     adapt;
    int     config_index;
    int     taps [12];

    // LMS updates computed but not yet in force
    int     pending_count;
    longint pending_cycle [8];
    int     pending_delta [8][12];
    longint load_cycle;

    int     x_ring [16];
    int     u_ring [16];
    longint next_cycle;
    longint first_u;
    int     applied;

    function new(int channel_index, int tap_count);
      channel       = channel_index;
      taps_count    = tap_count;
      qdelay        = 0;
      jdelay        = 0;
      odelay        = 0;
      pdelay        = 16;
      adapt         = 0;
      config_index  = 0;
      pending_count = 0;
      load_cycle    = -1;
      next_cycle    = 0;
      first_u       = 0;
      applied       = 0;
      foreach (taps[i])
        taps[i] = 0;
      foreach (x_ring[i])
        x_ring[i] = 0;
      foreach (u_ring[i])
        u_ring[i] = 0;
      foreach (pending_cycle[i])
        pending_cycle[i] = 0;
      foreach (pending_delta[i, j])
        pending_delta[i][j] = 0;
    endfunction

    function dbe_channel_state copy();
      dbe_channel_state other;
      other = new(channel, taps_count);
      other.qdelay        = qdelay;
      other.jdelay        = jdelay;
      other.odelay        = odelay;
      other.pdelay        = pdelay;
      other.adapt         = adapt;
      other.config_index  = config_index;
      other.taps          = taps;
      other.pending_count = pending_count;
      other.pending_cycle = pending_cycle;
      other.pending_delta = pending_delta;
      other.load_cycle    = load_cycle;
      other.x_ring        = x_ring;
      other.u_ring        = u_ring;
      other.next_cycle    = next_cycle;
      other.first_u       = first_u;
      other.applied       = applied;
      return other;
    endfunction

    function longint signature();
      longint h;
      h = 64'hcbf29ce484222325;
      h = (h ^ longint'(qdelay + 128*jdelay + 16384*odelay)) * 64'h100000001b3;
      h = (h ^ longint'(pdelay + 64*adapt + 128*applied)) * 64'h100000001b3;
      h = (h ^ next_cycle) * 64'h100000001b3;
      foreach (taps[i])
        h = (h ^ longint'(taps[i])) * 64'h100000001b3;
      for (int i = 0; i < pending_count; i++) begin
        h = (h ^ pending_cycle[i]) * 64'h100000001b3;
        for (int j = 0; j < 12; j++)
          h = (h ^ longint'(pending_delta[i][j])) * 64'h100000001b3;
      end
      foreach (x_ring[i])
        h = (h ^ longint'(x_ring[i])) * 64'h100000001b3;
      foreach (u_ring[i])
        h = (h ^ longint'(u_ring[i])) * 64'h100000001b3;
      return h;
    endfunction

    function void restart_at(longint cycle);
      next_cycle = cycle;
      first_u    = cycle + 3;
    endfunction

    function void load_taps(const ref int programmed [12], input longint cycle);
      for (int i = 0; i < 12; i++)
        taps[i] = (i < 4*taps_count) ? programmed[i] : 0;
      load_cycle = cycle;
    endfunction

    // Sample cycle next_cycle: taps in force, x(4c..4c+3), u(c)
    function void process_cycle();
      longint c;
      longint n;
      int     s;
      int     u;
      int     keep;
      c = next_cycle;

      // LMS updates that reach the taps
      keep = 0;
      for (int i = 0; i < pending_count; i++) begin
        if (pending_cycle[i] <= c) begin
          if (load_cycle != pending_cycle[i])
            for (int j = 0; j < 12; j++)
              taps[j] = clamp_tap(taps[j] + pending_delta[i][j]);
        end else begin
          pending_cycle[keep] = pending_cycle[i];
          pending_delta[keep] = pending_delta[i];
          keep++;
        end
      end
      pending_count = keep;

      // Correction
      for (int k = 0; k < 4; k++) begin
        n = 4*c + k;
        s = 0;
        for (int t = 0; t < taps_count; t++)
          s += taps[4*t + k] * product(channel, n - t, qdelay, jdelay);
        x_ring[int'(n & 15)] = 256 * level(channel, n, qdelay) - ((s + 512) >>> 10);
      end

      // Decimator 1
      u = 0;
      for (int i = 0; i < SINC_TAPS; i++)
        u += SINC[i] * x_ring[int'((4*c + 3 - i) & 15)];
      u_ring[int'(c & 15)] = u;
      next_cycle = c + 1;
    endfunction

    function bit can_sample(longint cm);
      return (cm < next_cycle) && (cm - (HALFBAND_TAPS - 1) >= first_u);
    endfunction

    // Decimator 2
    function int sample(longint cm);
      longint acc;
      acc = 0;
      for (int i = 0; i < HALFBAND_TAPS; i++)
        acc += longint'(HALFBAND[i]) * longint'(u_ring[int'((cm - i) & 15)]);
      return saturate_sample(acc);
    endfunction

    // Sign-sign LMS for the sample y of output cycle cm
    function void adapt_update(longint cm, int y);
      int     group;
      longint n0;
      int     delta [12];
      bit     any;
      if (!adapt || pending_count >= 8)
        return;
      group = ((pdelay < 12) ? 12 : pdelay) - 10;
      n0 = 4*(cm - group);
      any = 0;
      foreach (delta[i])
        delta[i] = 0;
      for (int f = 0; f < 4; f++)
        for (int k = 0; k < taps_count; k++) begin
          delta[4*k + f] = sign(y) * sign(product(channel, n0 + f - k, qdelay, jdelay));
          if (delta[4*k + f] != 0)
            any = 1;
        end
      if (!any)
        return;
      pending_cycle[pending_count] = cm + LMS_DELAY;
      pending_delta[pending_count] = delta;
      pending_count++;
    endfunction
  endclass

  // ==========================================================================
  // Checker of one channel's samples
  // ==========================================================================
  class dbe_channel_checker;
    int     channel;
    int     taps_count;
    dbe_channel_state states [$];

    // Run configurations the core copy may hold: delays written since the last confirmed one
    int     candidate_q [$];
    int     candidate_j [$];
    int     candidate_o [$];
    longint candidate_edge [$];

    // Changes that take effect at an unknown cycle within [low, high]
    bit     event_active [EVENT_SLOTS];
    int     event_kind   [EVENT_SLOTS];
    int     event_value  [EVENT_SLOTS];
    int     event_taps   [EVENT_SLOTS][12];
    longint event_low    [EVENT_SLOTS];
    longint event_high   [EVENT_SLOTS];

    // Runs of valid samples
    bit     in_run;
    longint last_valid_edge;
    int     run_samples;
    int     runs;
    int     samples_checked;
    int     mismatches;
    int     slips_allowed;
    int     slips_seen;
    longint last_gap;
    int     bridge_limit;
    int     masked_samples;
    longint longest_bridge;

    // Start, for the first-valid bound
    bit     trigger_pending;
    longint trigger_edge;
    int     trigger_allowance;
    int     trigger_candidate;
    longint code_floor;
    longint first_valid_delay;
    longint first_valid_worst;

    // Valid samples must not appear
    bit     idle;
    longint idle_from_edge;
    bit     blind;

    // Last checked sample, and the working taps over recent samples
    int     last_sample;
    int     max_states;
    int     tap_history [256][12];
    int     history_count;

    function new(int channel_index, int tap_count);
      channel           = channel_index;
      taps_count        = tap_count;
      in_run            = 0;
      last_valid_edge   = -100;
      run_samples       = 0;
      runs              = 0;
      samples_checked   = 0;
      mismatches        = 0;
      slips_allowed     = 0;
      slips_seen        = 0;
      last_gap          = 0;
      bridge_limit      = 0;
      masked_samples    = 0;
      longest_bridge    = 0;
      trigger_pending   = 0;
      trigger_edge      = 0;
      trigger_allowance = 0;
      trigger_candidate = 0;
      code_floor        = -1;
      first_valid_delay = -1;
      first_valid_worst = 0;
      idle              = 0;
      idle_from_edge    = 0;
      blind             = 0;
      last_sample       = 0;
      max_states        = 0;
      history_count     = 0;
      foreach (tap_history[i, j])
        tap_history[i][j] = 0;
      foreach (event_active[i])
        event_active[i] = 0;
      foreach (event_kind[i])
        event_kind[i] = 0;
      foreach (event_value[i])
        event_value[i] = 0;
      foreach (event_low[i])
        event_low[i] = 0;
      foreach (event_high[i])
        event_high[i] = 0;
      foreach (event_taps[i, j])
        event_taps[i][j] = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Register side
    // ------------------------------------------------------------------------

    // Core reset: one state from the registers, as the first configuration loads them
    function void core_reset(int qdelay, int jdelay, int odelay, int pdelay, bit adapt,
                             const ref int programmed [12], input longint edge_number);
      dbe_channel_state state;
      state = new(channel, taps_count);
      state.qdelay = qdelay;
      state.jdelay = jdelay;
      state.odelay = odelay;
      state.pdelay = pdelay;
      state.adapt  = adapt;
      state.load_taps(programmed, -1);
      states = {};
      states.push_back(state);
      candidate_q    = {};
      candidate_j    = {};
      candidate_o    = {};
      candidate_edge = {};
      candidate_q.push_back(qdelay);
      candidate_j.push_back(jdelay);
      candidate_o.push_back(odelay);
      candidate_edge.push_back(edge_number);
      foreach (event_active[i])
        event_active[i] = 0;
      in_run = 0;
    endfunction

    // A configuration the core may take from now on; an equal older one is superseded
    function void note_delays(int qdelay, int jdelay, int odelay, longint edge_number);
      for (int i = candidate_q.size() - 1; i >= 0; i--)
        if (candidate_q[i] == qdelay && candidate_j[i] == jdelay && candidate_o[i] == odelay) begin
          if (i == candidate_q.size() - 1)
            return;
          candidate_q.delete(i);
          candidate_j.delete(i);
          candidate_o.delete(i);
          candidate_edge.delete(i);
          foreach (states[s])
            if (states[s].config_index > i)
              states[s].config_index--;
            else if (states[s].config_index == i)
              states[s].config_index = candidate_q.size();
        end
      candidate_q.push_back(qdelay);
      candidate_j.push_back(jdelay);
      candidate_o.push_back(odelay);
      candidate_edge.push_back(edge_number);
    endfunction

    function void add_event(int kind, int value, const ref int programmed [12],
                            input longint low, input longint high);
      int slot;
      slot = -1;
      for (int i = 0; i < EVENT_SLOTS; i++)
        if (!event_active[i] && slot < 0)
          slot = i;
      if (slot < 0) begin
        fail($sformatf("channel %0d: testbench event slots exhausted", channel));
        return;
      end
      foreach (states[s])
        states[s].applied &= ~(1 << slot);
      event_active[slot] = 1;
      event_kind[slot]   = kind;
      event_value[slot]  = value;
      event_taps[slot]   = programmed;
      event_low[slot]    = low;
      event_high[slot]   = high;
    endfunction

    function bit events_settled();
      foreach (event_active[i])
        if (event_active[i])
          return 0;
      return 1;
    endfunction

    // Start expected; with floor, no new run may use codes from before it
    function void start_trigger(longint edge_number, int allowance, bit floor);
      trigger_pending   = 1;
      trigger_edge      = edge_number;
      trigger_allowance = allowance;
      trigger_candidate = candidate_q.size() - 1;
      if (floor)
        code_floor = edge_number - 3;
    endfunction

    function void set_idle(bit value, longint from_edge);
      idle           = value;
      idle_from_edge = from_edge;
    endfunction

    function void set_blind(bit value);
      blind  = value;
      in_run = 0;
      trigger_pending = 0;
      code_floor      = -1;
    endfunction

    function int current_config(output int qdelay, output int jdelay, output int odelay);
      if (states.size() == 0)
        return 0;
      qdelay = states[0].qdelay;
      jdelay = states[0].jdelay;
      odelay = states[0].odelay;
      return 1;
    endfunction

    // Taps of the first surviving hypothesis
    function void current_taps(output int taps [12]);
      foreach (taps[i])
        taps[i] = 0;
      if (states.size() > 0)
        taps = states[0].taps;
    endfunction

    // ------------------------------------------------------------------------
    // Sample side
    // ------------------------------------------------------------------------
    function void apply_event(dbe_channel_state state, int slot, longint cycle);
      case (event_kind[slot])
        EVENT_LOAD:   state.load_taps(event_taps[slot], cycle);
        EVENT_ADAPT:  state.adapt  = event_value[slot][0];
        EVENT_PDELAY: state.pdelay = event_value[slot];
        default: ;
      endcase
      state.applied |= (1 << slot);
    endfunction

    // Bring every state to its output cycle for the edge, splitting on open events
    function void advance(longint edge_number);
      dbe_channel_state work [$];
      dbe_channel_state state;
      dbe_channel_state other;
      longint target;
      longint cycle;
      work   = states;
      states = {};
      while (work.size() > 0) begin
        state  = work.pop_front();
        target = sample_cycle(edge_number, state.odelay);
        while (state.next_cycle <= target) begin
          cycle = state.next_cycle;
          for (int e = 0; e < EVENT_SLOTS; e++) begin
            if (!event_active[e] || state.applied[e] || cycle < event_low[e])
              continue;
            if (cycle >= event_high[e]) begin
              apply_event(state, e, cycle);
            end else begin
              other = state.copy();
              apply_event(other, e, cycle);
              work.push_back(other);
            end
          end
          state.process_cycle();
        end
        states.push_back(state);
      end
    endfunction

    function void merge_states();
      dbe_channel_state kept [$];
      bit seen [longint];
      longint key;
      foreach (states[s]) begin
        key = states[s].signature();
        if (!seen.exists(key)) begin
          seen[key] = 1;
          kept.push_back(states[s]);
        end
      end
      states = kept;
      if (states.size() > max_states)
        max_states = states.size();
    endfunction

    function void retire_events();
      bit all_applied;
      for (int e = 0; e < EVENT_SLOTS; e++) begin
        if (!event_active[e])
          continue;
        all_applied = 1;
        foreach (states[s])
          if (!states[s].applied[e])
            all_applied = 0;
        if (all_applied && states.size() > 0) begin
          event_active[e] = 0;
          foreach (states[s])
            states[s].applied &= ~(1 << e);
        end
      end
    endfunction

    // New run: every state with every candidate configuration
    function void start_run(longint edge_number);
      dbe_channel_state fresh [$];
      dbe_channel_state state;
      longint cm;
      foreach (states[s])
        for (int i = 0; i < candidate_q.size(); i++) begin
          state = states[s].copy();
          state.qdelay       = candidate_q[i];
          state.jdelay       = candidate_j[i];
          state.odelay       = candidate_o[i];
          state.config_index = i;
          cm = sample_cycle(edge_number, state.odelay);
          state.restart_at(cm - (HALFBAND_TAPS - 1) - 3);
          fresh.push_back(state);
        end
      states = fresh;
      in_run         = 1;
      run_samples    = 0;
      runs++;
    endfunction

    // Drop candidate configurations older than every surviving state's
    function void confirm_candidates();
      int oldest;
      if (states.size() == 0 || candidate_q.size() <= 1)
        return;
      oldest = candidate_q.size();
      foreach (states[s])
        if (states[s].config_index < oldest)
          oldest = states[s].config_index;
      if (oldest == 0)
        return;
      repeat (oldest) begin
        void'(candidate_q.pop_front());
        void'(candidate_j.pop_front());
        void'(candidate_o.pop_front());
        void'(candidate_edge.pop_front());
      end
      foreach (states[s])
        states[s].config_index -= oldest;
      trigger_candidate = (trigger_candidate > oldest) ? trigger_candidate - oldest : 0;
    endfunction

    // Earliest pin cycle a new run with this configuration may use
    function longint code_limit(int index);
      longint limit;
      limit = code_floor;
      if (index < candidate_edge.size() && candidate_edge[index] - 3 > limit)
        limit = candidate_edge[index] - 3;
      return limit;
    endfunction

    function void observe(longint edge_number, bit valid, int data);
      dbe_channel_state survivors [$];
      longint cm;
      longint gap;
      int     predicted;
      bit     new_run;
      bit     early_codes;
      string  expected;

      if (trigger_pending && !blind && edge_number - trigger_edge > trigger_allowance) begin
        fail($sformatf("channel %0d: no new run of valid samples %0d cycles after the start at edge %0d",
                       channel, trigger_allowance, trigger_edge));
        trigger_pending = 0;
      end

      if (!valid)
        return;

      if (idle && edge_number >= idle_from_edge)
        fail($sformatf("channel %0d: valid sample at edge %0d while disabled or in reset", channel, edge_number));

      if (blind) begin
        if (data != DC_SAMPLE)
          fail($sformatf("channel %0d: sample %0d during a constant-code interval, expected %0d",
                         channel, data, DC_SAMPLE));
        last_valid_edge = edge_number;
        return;
      end

      // Run bookkeeping; around a clock stop whole samples may be masked
      gap = edge_number - last_valid_edge;
      new_run = !in_run || (gap > 3 && !(gap % 2 == 0 && gap <= bridge_limit));
      if (!new_run && gap > 3) begin
        masked_samples += int'(gap / 2) - 1;
        if (gap > longest_bridge)
          longest_bridge = gap;
        for (longint skipped = last_valid_edge + 2; skipped < edge_number; skipped += 2)
          adapt_masked(skipped);
      end else if (!new_run && gap != 2) begin
        if (slips_allowed > 0) begin
          slips_allowed--;
          slips_seen++;
          last_gap = gap;
        end else begin
          fail($sformatf("channel %0d: %0d cycles between samples at edge %0d", channel, gap, edge_number));
        end
      end
      if (new_run)
        start_run(edge_number);

      advance(edge_number);

      // Compare
      expected    = "";
      early_codes = 0;
      foreach (states[s]) begin
        cm = sample_cycle(edge_number, states[s].odelay);
        if (!states[s].can_sample(cm))
          continue;
        predicted = states[s].sample(cm);
        if (expected.len() == 0)
          expected = $sformatf("%0d (delays %0d/%0d/%0d)", predicted, states[s].qdelay,
                               states[s].jdelay, states[s].odelay);
        if (predicted != data)
          continue;
        if (new_run && earliest_code_cycle(cm, states[s].qdelay, states[s].jdelay, taps_count) <
                       code_limit(states[s].config_index)) begin
          early_codes = 1;
          continue;
        end
        survivors.push_back(states[s]);
      end

      if (survivors.size() == 0) begin
        mismatches++;
        if (early_codes)
          fail($sformatf("channel %0d: first valid sample at edge %0d depends on codes taken before its start",
                         channel, edge_number));
        else
          fail($sformatf("channel %0d: sample %0d at edge %0d, expected %s%s", channel, data, edge_number, expected,
                         (states.size() > 1) ? $sformatf(" or %0d other hypotheses", states.size() - 1) : ""));
      end else begin
        states = survivors;
        if (new_run && trigger_pending) begin
          int newest;
          newest = -1;
          foreach (states[s])
            if (states[s].config_index > newest)
              newest = states[s].config_index;
          if (newest >= trigger_candidate) begin
            first_valid_delay = edge_number - trigger_edge;
            if (first_valid_delay > first_valid_worst)
              first_valid_worst = first_valid_delay;
            trigger_pending = 0;
          end
        end
        foreach (states[s]) begin
          cm = sample_cycle(edge_number, states[s].odelay);
          states[s].adapt_update(cm, data);
        end
        merge_states();
        retire_events();
        confirm_candidates();
        last_sample = data;
        tap_history[history_count % 256] = states[0].taps;
        history_count++;
      end

      if (new_run)
        code_floor = -1;
      samples_checked++;
      run_samples++;
      last_valid_edge = edge_number;
    endfunction

    // A masked sample still updates the taps inside the channel
    function void adapt_masked(longint edge_number);
      longint cm;
      advance(edge_number);
      foreach (states[s]) begin
        cm = sample_cycle(edge_number, states[s].odelay);
        if (states[s].can_sample(cm))
          states[s].adapt_update(cm, states[s].sample(cm));
      end
      merge_states();
    endfunction

    // A read-back copy holds working taps of some recent sample
    function bit recent_tap(int index, int value);
      int count;
      if (history_count == 0 || states.size() == 0)
        return value == 0;
      foreach (states[s])
        if (states[s].taps[index] == value)
          return 1;
      count = (history_count < 256) ? history_count : 256;
      for (int i = 0; i < count; i++)
        if (tap_history[i][index] == value)
          return 1;
      return 0;
    endfunction

    function bit running(longint edge_number);
      return in_run && (edge_number - last_valid_edge <= 3);
    endfunction

    // The samples are explained by these delays (a delay the samples cannot show leaves several)
    function bit config_is(int qdelay, int jdelay, int odelay);
      foreach (states[s])
        if (states[s].qdelay == qdelay && states[s].jdelay == jdelay && states[s].odelay == odelay)
          return 1;
      return 0;
    endfunction
  endclass


  // ==========================================================================
  // Register map as the bench expects it, and its effect on the channels
  // ==========================================================================
  class dbe_register_model;
    int                 taps_count;
    bit [31:0]          control;
    int                 qdelay [4];
    int                 jdelay [4];
    int                 odelay [4];
    int                 pdelay [4];
    bit                 adapt  [4];
    int                 taps   [4][12];
    dbe_channel_checker checkers [4];
    bit                 core_live;
    bit                 blind;
    real                core_period;
    int                 slips_pending;

    function new(int tap_count);
      taps_count    = tap_count;
      core_live     = 0;
      blind         = 0;
      core_period   = 0.941176;
      slips_pending = 0;
      reset_values();
      for (int c = 0; c < 4; c++)
        checkers[c] = new(c, tap_count);
    endfunction

    function void reset_values();
      control = 32'hF0;
      for (int c = 0; c < 4; c++) begin
        qdelay[c] = 0;
        jdelay[c] = 0;
        odelay[c] = 0;
        pdelay[c] = 16;
        adapt[c]  = 0;
        for (int i = 0; i < 12; i++)
          taps[c][i] = 0;
      end
    endfunction

    static function bit tap_address(bit [7:0] address, output int channel, output int index);
      channel = int'(address[7:5]) - 1;
      index   = int'(address[4:0]) - 8;
      return address >= 8'h20 && address < 8'hA0 && address[4:0] >= 5'h08 && address[4:0] < 5'h14;
    endfunction

    static function bit atap_address(bit [7:0] address, output int channel, output int index);
      channel = int'(address[7:5]) - 1;
      index   = int'(address[4:0]) - 20;
      return address >= 8'h20 && address < 8'hA0 && address[4:0] >= 5'h14;
    endfunction

    static function bit mapped(bit [7:0] address);
      int channel;
      int index;
      return address < 8'h04 || tap_address(address, channel, index) || atap_address(address, channel, index) ||
             (address >= 8'h20 && address < 8'hA0 && address[4:0] <= 5'h04);
    endfunction

    // Expected read value; 0 where only a mask is known (STATUS, ATAP)
    function bit expected(bit [7:0] address, output bit [31:0] value);
      int channel;
      int index;
      value = '0;
      if (address == 8'h00) begin
        value = 32'h5A44_4245;
        return 1;
      end
      if (address == 8'h01) begin
        value = control;
        return 1;
      end
      if (address == 8'h02 || atap_address(address, channel, index))
        return 0;
      if (tap_address(address, channel, index)) begin
        if (index / 4 < taps_count)
          value = 32'(taps[channel][index]);
        return 1;
      end
      if (address >= 8'h20 && address < 8'hA0) begin
        channel = int'(address[7:5]) - 1;
        case (address[4:0])
          5'h00: value = 32'(qdelay[channel]);
          5'h01: value = 32'(jdelay[channel]);
          5'h02: value = 32'(odelay[channel]);
          5'h03: value = 32'(pdelay[channel]);
          5'h04: value = 32'(adapt[channel]);
          default: value = '0;
        endcase
      end
      return 1;
    endfunction

    // STATUS and ATAP: unused bits and sign extension
    function void check_masked(bit [7:0] address, bit [31:0] seen);
      int channel;
      int index;
      if (address == 8'h02 && (seen & 32'hFFFF_F008) != 0)
        fail($sformatf("STATUS %h has unused bits set", seen));
      if (atap_address(address, channel, index)) begin
        if (index / 4 >= taps_count && seen != 0)
          fail($sformatf("ATAP %02h of a missing tap reads %h", address, seen));
        if (seen[31:11] != {21{seen[11]}})
          fail($sformatf("ATAP %02h reads %h, not sign-extended", address, seen));
      end
    endfunction

    function int allowance_cycles();
      return int'($ceil(CONFIG_ALLOWANCE_NS / core_period));
    endfunction

    function int start_bound(int channel);
      int longest;
      longest = (qdelay[channel] > jdelay[channel]) ? qdelay[channel] : jdelay[channel];
      return allowance_cycles() + longest + 2 * odelay[channel] + START_BOUND;
    endfunction

    function int longest_span();
      int longest;
      int span;
      longest = 0;
      for (int c = 0; c < 4; c++) begin
        span = ((qdelay[c] > jdelay[c]) ? qdelay[c] : jdelay[c]) + 2 * odelay[c];
        if (span > longest)
          longest = span;
      end
      return longest;
    endfunction

    function void set_control(bit [31:0] data, longint edge_number);
      for (int c = 0; c < 4; c++) begin
        if (core_live && control[4+c] && !data[4+c])
          checkers[c].set_idle(1, edge_number + IDLE_MARGIN);
        if (core_live && !control[4+c] && data[4+c]) begin
          checkers[c].set_idle(0, 0);
          if (!blind)
            checkers[c].start_trigger(edge_number, start_bound(c), 1);
        end
      end
      control = data & 32'hF1;
    endfunction

    // A write that reached the register file
    function void write(bit [7:0] address, bit [31:0] data, longint edge_number);
      int     channel;
      int     index;
      int     value;
      bit     delays;
      longint low;
      longint high;
      low  = edge_number - 17;
      high = edge_number + allowance_cycles();

      if (address == 8'h01) begin
        set_control(data, edge_number);
        return;
      end

      if (address == 8'h03) begin
        if (data[0] && core_live) begin
          slips_pending++;
          for (int c = 0; c < 4; c++)
            checkers[c].slips_allowed++;
        end
        for (int c = 0; c < 4; c++)
          if (data[4+c] && core_live)
            checkers[c].add_event(EVENT_LOAD, 0, taps[c], low, high);
        return;
      end

      if (tap_address(address, channel, index)) begin
        if (index / 4 < taps_count)
          taps[channel][index] = int'($signed(data[11:0]));
        return;
      end

      if (address < 8'h20 || address >= 8'hA0 || address[4:0] > 5'h04)
        return;
      channel = int'(address[7:5]) - 1;
      delays  = 0;
      case (address[4:0])
        5'h00: begin
          value  = int'(data[6:0]);
          delays = (value != qdelay[channel]);
          qdelay[channel] = value;
        end
        5'h01: begin
          value  = int'(data[6:0]);
          delays = (value != jdelay[channel]);
          jdelay[channel] = value;
        end
        5'h02: begin
          value  = int'(data[9:0]);
          delays = (value != odelay[channel]);
          odelay[channel] = value;
        end
        5'h03: begin
          value = int'(data[5:0]);
          if (value != pdelay[channel] && core_live)
            checkers[channel].add_event(EVENT_PDELAY, value, taps[channel], low, high);
          pdelay[channel] = value;
        end
        default: begin
          if (data[0] != adapt[channel] && core_live)
            checkers[channel].add_event(EVENT_ADAPT, int'(data[0]), taps[channel], low, high);
          adapt[channel] = data[0];
        end
      endcase
      if (delays && core_live) begin
        checkers[channel].note_delays(qdelay[channel], jdelay[channel], odelay[channel], edge_number);
        if (control[4+channel] && !blind)
          checkers[channel].start_trigger(edge_number, start_bound(channel), 0);
      end
    endfunction

    // rst_cfg_n: the register file returns to its defaults and the core follows
    function void cfg_reset(longint edge_number);
      set_control(32'hF0, edge_number);
      for (int c = 0; c < 4; c++) begin
        bit [7:0] base;
        base = 8'h20 * (c + 1);
        write(base + 0, 0, edge_number);
        write(base + 1, 0, edge_number);
        write(base + 2, 0, edge_number);
        write(base + 3, 16, edge_number);
        write(base + 4, 0, edge_number);
        for (int i = 0; i < 12; i++)
          taps[c][i] = 0;
      end
    endfunction

    // Core reset released: the first configuration loads the programmed taps
    function void core_released(longint edge_number);
      for (int c = 0; c < 4; c++) begin
        checkers[c].core_reset(qdelay[c], jdelay[c], odelay[c], pdelay[c], adapt[c], taps[c], edge_number);
        checkers[c].set_idle(!control[4+c], edge_number + IDLE_MARGIN);
        if (control[4+c] && !blind)
          checkers[c].start_trigger(edge_number, start_bound(c), 1);
      end
      core_live = 1;
    endfunction

    function void core_asserted(longint edge_number);
      for (int c = 0; c < 4; c++)
        checkers[c].set_idle(1, edge_number + 2);
    endfunction
  endclass

  // ==========================================================================
  // First-order error-feedback quantizer with a jitter error
  // ==========================================================================
  class dbe_plant;
    real    integrator;
    int     history [3];
    int     true_taps [4];
    real    sine_amplitude;
    real    sine_period;
    real    tone_amplitude;
    longint sample_index;

    function new();
      integrator     = 0.0;
      sine_amplitude = 0.0;
      sine_period    = 1024.0;
      tone_amplitude = 0.0;
      sample_index   = 0;
      foreach (history[i])
        history[i] = 1;
      foreach (true_taps[i])
        true_taps[i] = 0;
    endfunction

    function void next_cycle(output bit [15:0] codes, output bit [23:0] jitter);
      real input_value;
      real sum;
      real error;
      int  level_now;
      int  transition;
      int  j;
      for (int k = 0; k < 4; k++) begin
        input_value = sine_amplitude * $sin(6.283185307179586 * real'(sample_index) / sine_period);
        if (sample_index % 2 == 0)
          input_value += tone_amplitude;
        else
          input_value -= tone_amplitude;
        sum = integrator + input_value;
        level_now = 2 * int'($floor(sum / 2.0)) + 1;
        if (level_now > 15)
          level_now = 15;
        if (level_now < -15)
          level_now = -15;
        transition = level_now - history[2];
        j = int'($urandom_range(63)) - 32;
        error = -(real'(true_taps[k]) / 262144.0) * real'(transition) * real'(j);
        integrator = integrator + input_value - real'(level_now) - error;
        history[2] = history[1];
        history[1] = history[0];
        history[0] = level_now;
        codes[4*k +: 4]  = 4'((level_now + 15) / 2);
        jitter[6*k +: 6] = 6'(j);
        sample_index++;
      end
    endfunction
  endclass

endpackage
