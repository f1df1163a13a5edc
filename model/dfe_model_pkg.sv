// Bit-exact transaction model of uplink_dfe
package dfe_model_pkg;

  localparam int STREAMS = 3;
  localparam longint FFT_LATENCY = 18;
  localparam int PRB_COUNT_RESET = 273;
  localparam longint POWER_MAX = (64'sd1 <<< 44) - 1;

  // arithmetic helpers

  function automatic logic signed [15:0] saturate16(longint value);
    if (value > 32767) return 16'sh7FFF;
    if (value < -32768) return -16'sh8000;
    return value[15:0];
  endfunction

  function automatic int sign12(int value);
    return ((value & 'hFFF) ^ 'h800) - 'h800;
  endfunction

  function automatic longint sqrt_floor(longint value);
    longint root = 0;
    for (int b = 15; b >= 0; b--) begin
      longint trial = root | (64'sd1 <<< b);
      if (trial * trial <= value) root = trial;
    end
    return root;
  endfunction

  function automatic int isqrt_entry(int k);
    int divisor = (65 + 2 * (k % 32)) << (k / 32);
    int quotient = (1 << 30) / divisor;
    return int'(sqrt_floor(longint'(quotient)));
  endfunction

  function automatic logic signed [15:0] filter_round(logic signed [39:0] acc);
    longint value = longint'(acc);
    longint quotient = value >>> 15;
    longint remainder = value - (quotient <<< 15);
    if (remainder > 16384 || (remainder == 16384 && quotient[0])) quotient++;
    return saturate16(quotient);
  endfunction

  // complex gain, round half up and saturate, result {Q, I}
  function automatic logic [31:0] agc_scale(logic signed [15:0] y_i, logic signed [15:0] y_q,
                                            int gain_i, int gain_q, int shift);
    longint z_i = longint'(y_i) * gain_i - longint'(y_q) * gain_q;
    longint z_q = longint'(y_i) * gain_q + longint'(y_q) * gain_i;
    longint half = (shift > 0) ? (64'sd1 <<< (shift - 1)) : 0;
    logic signed [15:0] out_i = saturate16((z_i + half) >>> shift);
    logic signed [15:0] out_q = saturate16((z_q + half) >>> shift);
    return {out_q, out_i};
  endfunction

  function automatic logic [223:0] compress_prb(logic [31:0] prb_bins [12]);
    int component [24];
    int largest = 0;
    int bit_length = 0;
    int exponent;
    longint half;
    logic [223:0] payload = '0;

    // components, I then Q per position
    for (int p = 0; p < 12; p++) begin
      component[2 * p] = int'(signed'(prb_bins[p][15:0]));
      component[2 * p + 1] = int'(signed'(prb_bins[p][31:16]));
    end

    // exponent from the largest magnitude
    foreach (component[i]) begin
      int magnitude = (component[i] >= 0) ? component[i] : -component[i] - 1;
      if (magnitude > largest) largest = magnitude;
    end
    while ((largest >> bit_length) != 0) bit_length++;
    exponent = (bit_length > 8) ? bit_length - 8 : 0;
    half = (exponent > 0) ? (64'sd1 <<< (exponent - 1)) : 0;

    // udCompParam and mantissas, from bit 223 down
    payload[219:216] = exponent[3:0];
    foreach (component[i]) begin
      longint mantissa = (longint'(component[i]) + half) >>> exponent;
      if (mantissa > 255) mantissa = 255;
      if (mantissa < -256) mantissa = -256;
      payload[215 - 9 * i -: 9] = mantissa[8:0];
    end
    return payload;
  endfunction

  typedef struct {
    longint beat_cycle;
    bit sym_start;
    logic [STREAMS-1:0] lane_valid;
    logic [32*STREAMS-1:0] data;
  } fft_sample_t;

  typedef struct {
    bit had_symbol;
    longint power_sum;
    longint power_last;
    int gain_i;
    int gain_q;
    int gain_shift;
  } agc_state_t;

  class front_model;

    // register image
    // prog_i, prog_q and target are the live AGC values, which change only when a commit
    // copies the staged ones at a marked beat.
    bit [STREAMS-1:0] stream_enable;
    logic signed [15:0] coef [2][13];
    bit active_bank, swap_pending;
    int prog_i [STREAMS], prog_q [STREAMS], target [STREAMS];
    int staged_prog_i [STREAMS], staged_prog_q [STREAMS], staged_target [STREAMS];
    bit commit_pending [STREAMS];

    // status
    int ddc_early_count, sym_odd_count, agc_refused_count;
    longint power_last [STREAMS];
    int gain_i [STREAMS], gain_q [STREAMS], gain_shift [STREAMS];
    fft_sample_t expected [$];

    // beat parity and strobe
    local bit beat_seen;
    local longint last_beat_cycle;
    local bit last_beat_even;
    local bit strobe_pending;
    local bit phase_set;
    local longint last_cycle;

    // per stream state, index [stream][0 for I, 1 for Q]
    local bit active [STREAMS];
    local bit had_symbol [STREAMS];
    local longint power_sum [STREAMS];
    local int line_even [STREAMS][2][24];
    local int line_odd [STREAMS][2][12];
    local int held_odd [STREAMS][2];
    local agc_state_t agc_before_slot [STREAMS];

    function new();
      last_cycle = -1;
      core_reset();
    endfunction

    function void core_reset();
      stream_enable = '0;
      foreach (coef[b, i]) coef[b][i] = '0;
      active_bank = 0;
      swap_pending = 0;
      foreach (prog_i[s]) begin
        prog_i[s] = 'h400;
        prog_q[s] = 0;
        target[s] = 10;
        staged_prog_i[s] = 'h400;
        staged_prog_q[s] = 0;
        staged_target[s] = 10;
        commit_pending[s] = 0;
      end

      ddc_early_count = 0;
      sym_odd_count = 0;
      agc_refused_count = 0;
      foreach (power_last[s]) begin
        power_last[s] = 0;
        gain_i[s] = 1024;
        gain_q[s] = 0;
        gain_shift[s] = 10;
      end

      // samples still in the pipeline never reach the port
      while (expected.size() > 0 && expected[$].beat_cycle + FFT_LATENCY > last_cycle)
        void'(expected.pop_back());

      beat_seen = 0;
      last_beat_cycle = 0;
      last_beat_even = 0;
      strobe_pending = 0;
      phase_set = 0;

      foreach (active[s]) begin
        active[s] = 0;
        had_symbol[s] = 0;
        power_sum[s] = 0;
        for (int c = 0; c < 2; c++) begin
          for (int j = 0; j < 24; j++) line_even[s][c][j] = 0;
          for (int i = 0; i < 12; i++) line_odd[s][c][i] = 0;
          held_odd[s][c] = 0;
        end
      end
    endfunction

    function void arm_swap();
      swap_pending = 1;
    endfunction

    // Staged AGC write of AGC_PROG_I (field 0), AGC_PROG_Q (1) or AGC_TARGET (2). It is refused
    // while the stream's commit is pending, and the function then returns 1.
    function bit write_agc_staged(int s, int field, int value);
      if (commit_pending[s]) begin
        agc_refused_count++;
        return 1;
      end
      case (field)
        0: staged_prog_i[s] = sign12(value);
        1: staged_prog_q[s] = sign12(value);
        default: staged_target[s] = value & 'h1F;
      endcase
      return 0;
    endfunction

    // A second commit while one is pending has no effect.
    function void commit_agc(int s);
      commit_pending[s] = 1;
    endfunction

    local function logic signed [39:0] filter_acc(int s, int c);
      longint acc = 0;
      for (int j = 0; j < 12; j++) begin
        int pre_add = line_even[s][c][j] + line_even[s][c][23 - j];
        acc += longint'(coef[active_bank][j]) * pre_add;
      end
      acc += longint'(coef[active_bank][12]) * line_odd[s][c][11];
      return acc[39:0];
    endfunction

    local function void gain_law(int s);
      longint power = power_sum[s];
      int lead = 0;
      int fraction;
      int k;
      int magnitude;
      int shift;

      power_last[s] = power;
      for (int b = 0; b < 44; b++)
        if (power[b]) lead = b;
      fraction = int'(((power <<< 5) >>> lead) & 31);
      k = 32 * (lead % 2) + fraction;
      magnitude = isqrt_entry(k);

      shift = lead / 2 - (target[s] & 'h1F);
      if (shift < 0) shift = 0;
      if (shift > 15) shift = 15;

      gain_i[s] = (magnitude * sign12(prog_i[s])) >>> 12;
      gain_q[s] = (magnitude * sign12(prog_q[s])) >>> 12;
      gain_shift[s] = shift;
    endfunction

    local function void save_agc(int s);
      agc_before_slot[s].had_symbol = had_symbol[s];
      agc_before_slot[s].power_sum = power_sum[s];
      agc_before_slot[s].power_last = power_last[s];
      agc_before_slot[s].gain_i = gain_i[s];
      agc_before_slot[s].gain_q = gain_q[s];
      agc_before_slot[s].gain_shift = gain_shift[s];
    endfunction

    local function void restore_agc(int s);
      had_symbol[s] = agc_before_slot[s].had_symbol;
      power_sum[s] = agc_before_slot[s].power_sum;
      power_last[s] = agc_before_slot[s].power_last;
      gain_i[s] = agc_before_slot[s].gain_i;
      gain_q[s] = agc_before_slot[s].gain_q;
      gain_shift[s] = agc_before_slot[s].gain_shift;
    endfunction

    function void clock(longint cycle, bit ddc_valid, logic [32*STREAMS-1:0] ddc_data, bit sym_strobe);
      bit marked;
      bit even;
      bit drop_previous;
      fft_sample_t sample;

      last_cycle = cycle;
      if (sym_strobe) strobe_pending = 1;
      if (!ddc_valid) return;

      // beat acceptance
      if (beat_seen && cycle - last_beat_cycle < 4) begin
        ddc_early_count++;
        return;
      end

      // parity and strobe
      marked = strobe_pending;
      strobe_pending = 0;
      even = beat_seen && !last_beat_even;
      drop_previous = marked && beat_seen && last_beat_even && cycle - last_beat_cycle <= 6;
      if (marked) begin
        if (!even && phase_set) sym_odd_count++;
        even = 1;
        phase_set = 1;
      end

      // A strobe on an odd beat right after an even one drops the earlier slot. Its output and
      // its AGC effects are taken back here, and its delay line shift stays.
      if (drop_previous) begin
        foreach (agc_before_slot[s]) restore_agc(s);
        if (expected.size() > 0 && expected[$].beat_cycle == last_beat_cycle)
          void'(expected.pop_back());
      end
      if (even)
        foreach (agc_before_slot[s]) save_agc(s);

      beat_seen = 1;
      last_beat_cycle = cycle;
      last_beat_even = even;

      // bank swap, AGC commit and stream activity at a marked beat
      // The commit lands for every stream, active or not, before the gain law of this beat.
      if (marked) begin
        if (swap_pending) begin
          active_bank = !active_bank;
          swap_pending = 0;
        end
        foreach (commit_pending[s]) begin
          if (commit_pending[s]) begin
            prog_i[s] = staged_prog_i[s];
            prog_q[s] = staged_prog_q[s];
            target[s] = staged_target[s];
            commit_pending[s] = 0;
          end
        end
        foreach (active[s]) active[s] = stream_enable[s];
      end

      sample.beat_cycle = cycle;
      sample.sym_start = marked;
      sample.lane_valid = '0;
      sample.data = '0;

      foreach (active[s]) begin
        int x [2];
        logic signed [15:0] y [2];

        if (!active[s]) continue;
        x[0] = int'(signed'(ddc_data[32 * s +: 16]));
        x[1] = int'(signed'(ddc_data[32 * s + 16 +: 16]));

        // odd beat is held
        if (!even) begin
          held_odd[s] = x;
          continue;
        end

        // shift delay lines and filter
        for (int c = 0; c < 2; c++) begin
          for (int j = 23; j > 0; j--) line_even[s][c][j] = line_even[s][c][j - 1];
          for (int i = 11; i > 0; i--) line_odd[s][c][i] = line_odd[s][c][i - 1];
          line_even[s][c][0] = x[c];
          line_odd[s][c][0] = held_odd[s][c];
          y[c] = filter_round(filter_acc(s, c));
        end

        // gain law on the last active symbol, then this symbol's power
        if (marked) begin
          if (had_symbol[s]) gain_law(s);
          had_symbol[s] = 1;
          power_sum[s] = 0;
        end
        power_sum[s] += longint'(y[0]) * y[0] + longint'(y[1]) * y[1];
        if (power_sum[s] > POWER_MAX) power_sum[s] = POWER_MAX;

        sample.lane_valid[s] = 1;
        sample.data[32 * s +: 32] = agc_scale(y[0], y[1], gain_i[s], gain_q[s], gain_shift[s]);
      end

      if (even && sample.lane_valid != '0) expected.push_back(sample);
    endfunction

  endclass

  typedef struct {
    int symbol;
    int prb;
    logic [223:0] payload;
  } prb_out_t;

  class back_model;

    int prb_count;
    // Sized for eight streams, because with a size that is not a power of two the simulator
    // (Verilator 5.046) loses pushes into an array of queues.
    prb_out_t expected [8][$];
    int prb_skip_count, prb_duplicate_count, prb_range_count, bin_framing_count;

    // drop after reset
    local bit first_taken [STREAMS];
    local int first_symbol [STREAMS];
    local bit dropping [STREAMS];

    // PRB in progress, one for the block
    local bit building;
    local bit build_upper;
    local int build_stream, build_symbol, build_prb, build_next;
    local logic [31:0] build_bins [12];

    // previous framed bin
    local bit last_valid;
    local int last_stream, last_symbol, last_prb, last_position;

    // held upper halves, one per stream
    local bit upper_valid [STREAMS];
    local int upper_symbol [STREAMS], upper_prb [STREAMS];
    local logic [31:0] upper_bins [STREAMS][12];

    // reorder queues
    local bit symbol_open [STREAMS];
    local bit symbol_complete [STREAMS];
    local int current_symbol [STREAMS];
    local int next_prb [STREAMS];
    local bit held_valid [STREAMS][512];
    local logic [223:0] held_payload [STREAMS][512];

    function new();
      core_reset();
    endfunction

    function void core_reset();
      prb_count = PRB_COUNT_RESET;
      prb_skip_count = 0;
      prb_duplicate_count = 0;
      prb_range_count = 0;
      bin_framing_count = 0;

      building = 0;
      last_valid = 0;
      for (int s = 0; s < STREAMS; s++) begin
        expected[s].delete();
        first_taken[s] = 0;
        dropping[s] = 0;
        upper_valid[s] = 0;
        symbol_open[s] = 0;
        symbol_complete[s] = 0;
        next_prb[s] = 0;
        for (int p = 0; p < 512; p++) held_valid[s][p] = 0;
      end
    endfunction

    local function void send_ready(int s);
      while (next_prb[s] < prb_count && held_valid[s][next_prb[s]]) begin
        prb_out_t out;
        out.symbol = current_symbol[s];
        out.prb = next_prb[s];
        out.payload = held_payload[s][next_prb[s]];
        expected[s].push_back(out);
        held_valid[s][next_prb[s]] = 0;
        next_prb[s]++;
      end
    endfunction

    // send what is held below a PRB number, skipping the rest
    local function void skip_below(int s, int limit);
      bit missing = 0;
      for (int p = next_prb[s]; p < limit; p++) begin
        if (held_valid[s][p]) begin
          prb_out_t out;
          out.symbol = current_symbol[s];
          out.prb = p;
          out.payload = held_payload[s][p];
          expected[s].push_back(out);
          held_valid[s][p] = 0;
        end else begin
          missing = 1;
        end
      end
      if (limit > next_prb[s]) next_prb[s] = limit;
      if (missing) prb_skip_count++;
    endfunction

    local function void reorder(int s, int symbol, int prb, logic [223:0] payload);
      if (prb >= prb_count) begin
        prb_range_count++;
        return;
      end

      // same symbol: duplicate if left or held
      if (symbol_open[s] && symbol == current_symbol[s]) begin
        int other = (prb >= 256) ? prb - 256 : prb + 256;
        if (symbol_complete[s] || prb < next_prb[s] || held_valid[s][prb]) begin
          prb_duplicate_count++;
          return;
        end

        // Two PRBs of one symbol in the same queue slot mean that the PRBs missing below the lower one
        // will not come. They are skipped here so that the lower one can leave and free the slot.
        if (held_valid[s][other]) skip_below(s, (prb < other) ? prb : other);
      end else begin
        if (symbol_open[s] && !symbol_complete[s]) skip_below(s, prb_count);
        symbol_open[s] = 1;
        symbol_complete[s] = 0;
        current_symbol[s] = symbol;
        next_prb[s] = 0;
      end

      held_valid[s][prb] = 1;
      held_payload[s][prb] = payload;
      send_ready(s);

      // A symbol is complete once all of its PRBs have left, and it stays complete if the count
      // is raised afterwards.
      if (next_prb[s] >= prb_count) symbol_complete[s] = 1;
    endfunction

    function void bin(int stream, int symbol, int index, logic [31:0] data);
      int s = stream;
      int prb = index / 12;
      int position = index % 12;
      bit continues;
      bit follows_five;
      bit starts;

      // streams that do not exist
      if (s < 0 || s >= STREAMS) return;

      // drop until the symbol number changes after reset
      if (!first_taken[s]) begin
        first_taken[s] = 1;
        first_symbol[s] = symbol;
        dropping[s] = 1;
      end
      if (dropping[s]) begin
        if (symbol == first_symbol[s]) return;
        dropping[s] = 0;
      end

      continues = building && s == build_stream && symbol == build_symbol
                  && prb == build_prb && position == build_next;
      follows_five = last_valid && s == last_stream && symbol == last_symbol
                     && prb == last_prb && last_position == 5;
      last_valid = 1;
      last_stream = s;
      last_symbol = symbol;
      last_prb = prb;
      last_position = position;

      // continue the PRB in progress
      if (continues) begin
        build_bins[position] = data;
        build_next++;
        if (position == 11) begin
          building = 0;
          if (build_upper) begin
            upper_valid[s] = 1;
            upper_symbol[s] = symbol;
            upper_prb[s] = prb;
            upper_bins[s] = build_bins;
          end else begin
            reorder(s, symbol, prb, compress_prb(build_bins));
          end
        end else if (position == 5 && !build_upper && upper_valid[s]
                     && upper_symbol[s] == symbol && upper_prb[s] == prb) begin
          building = 0;
          for (int p = 6; p < 12; p++) build_bins[p] = upper_bins[s][p];
          reorder(s, symbol, prb, compress_prb(build_bins));
        end
        return;
      end

      // anything else ends the PRB in progress
      starts = (position == 0) || (position == 6 && !follows_five);
      if (building || !starts) bin_framing_count++;
      building = 0;
      if (!starts) return;

      // start a PRB or an upper half
      building = 1;
      build_upper = (position == 6);
      build_stream = s;
      build_symbol = symbol;
      build_prb = prb;
      build_next = position + 1;
      foreach (build_bins[p]) build_bins[p] = '0;
      build_bins[position] = data;
    endfunction

  endclass

endpackage
