// Top-level testbench of uplink_dfe, checked at the ports against dfe_model_pkg
`timescale 1ns / 1ps

module uplink_dfe_tb;

    import dfe_model_pkg::*;
    import uplink_dfe_tb_pkg::*;

    localparam int LATENCY = 18;
    localparam int LATE_LIMIT = 3;
    localparam int MAX_ERRORS = 10;
    localparam int SHORT_PRBS = 25;
    localparam int FULL_PRBS = 273;
    localparam logic [5:0] OWN_NODE = 6'd1;
    localparam logic [15:0] ALL_STREAMS = 16'((1 << STREAMS) - 1);
    localparam int LAST_STREAM = STREAMS - 1;
    localparam string RUN_NAMES [9] = '{"workload", "orders", "resets", "swap", "agc", "enable",
                                        "prb_errors", "corners", "ring"};

    // register map
    localparam logic [15:0] ADDR_NODE_ID = 16'h0000;
    localparam logic [15:0] ADDR_RING_ERROR = 16'h0001;
    localparam logic [15:0] ADDR_STREAM_ENABLE = 16'h0100;
    localparam logic [15:0] ADDR_BANK_SWAP = 16'h0101;
    localparam logic [15:0] ADDR_BANK_STATUS = 16'h0102;
    localparam logic [15:0] ADDR_PRB_COUNT = 16'h0103;
    localparam logic [15:0] ADDR_ERROR = 16'h0104;
    localparam logic [15:0] ADDR_STREAM_COUNT = 16'h0105;
    localparam logic [15:0] ADDR_COEF0 = 16'h0200;
    localparam logic [15:0] ADDR_COEF1 = 16'h0210;
    localparam logic [15:0] ADDR_AGC = 16'h0300;
    localparam logic [15:0] NODE_ID_VALUE = 16'hD0FE;

    // offsets within a stream's AGC block
    localparam int AGC_PROG_I = 0;
    localparam int AGC_PROG_Q = 1;
    localparam int AGC_TARGET = 2;
    localparam int AGC_COMMIT = 3;
    localparam int AGC_POWER0 = 4;
    localparam int AGC_POWER1 = 5;
    localparam int AGC_POWER2 = 6;
    localparam int AGC_GAIN_I = 8;
    localparam int AGC_GAIN_Q = 9;
    localparam int AGC_GAIN_SHIFT = 10;

    localparam logic [7:0] STATUS_OK = 8'd0;
    localparam logic [7:0] STATUS_ERROR = 8'd1;
    localparam logic [7:0] STATUS_REFUSED = 8'd2;
    localparam logic [7:0] STATUS_UNMAPPED = 8'd3;

    // ERROR bits
    localparam int ERR_DDC_EARLY = 0;
    localparam int ERR_SYM_ODD = 1;
    localparam int ERR_COEF_REFUSED = 2;
    localparam int ERR_PRB_SKIPPED = 3;
    localparam int ERR_PRB_DUPLICATE = 4;
    localparam int ERR_PRB_RANGE = 5;
    localparam int ERR_BIN_FRAMING = 6;
    localparam int ERR_AGC_REFUSED = 7;

    // ports
    logic                   clk = 1'b0;
    logic                   rst_n = 1'b0;
    logic                   ddc_valid = 1'b0;
    logic [32*STREAMS-1:0]  ddc_data = '0;
    logic                   fft_out_valid;
    logic [32*STREAMS-1:0]  fft_out_data;
    logic                   fft_out_sym_start;
    logic                   fft_bin_valid = 1'b0;
    logic                   fft_bin_ready;
    logic [31:0]            fft_bin_data = '0;
    logic [2:0]             fft_bin_stream = '0;
    logic [3:0]             fft_bin_symbol = '0;
    logic [11:0]            fft_bin_index = '0;
    logic                   frm_valid;
    logic                   frm_ready = 1'b1;
    logic [127:0]           frm_data;
    logic [2:0]             frm_carrier;
    logic [3:0]             frm_symbol;
    logic [8:0]             frm_prb;
    logic                   frm_last;
    logic                   ring_clk = 1'b0;
    logic                   ring_rst_n = 1'b0;
    logic                   ring_in_valid = 1'b0;
    logic [7:0]             ring_in_data = '0;
    logic                   ring_out_valid;
    logic [7:0]             ring_out_data;
    logic                   sym_strobe = 1'b0;
    logic                   scan_en = 1'b0;
    logic [15:0]            scan_in = '0;
    logic [15:0]            scan_out;

    uplink_dfe dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .ddc_valid         (ddc_valid),
        .ddc_data          (ddc_data),
        .fft_out_valid     (fft_out_valid),
        .fft_out_data      (fft_out_data),
        .fft_out_sym_start (fft_out_sym_start),
        .fft_bin_valid     (fft_bin_valid),
        .fft_bin_ready     (fft_bin_ready),
        .fft_bin_data      (fft_bin_data),
        .fft_bin_stream    (fft_bin_stream),
        .fft_bin_symbol    (fft_bin_symbol),
        .fft_bin_index     (fft_bin_index),
        .frm_valid         (frm_valid),
        .frm_ready         (frm_ready),
        .frm_data          (frm_data),
        .frm_carrier       (frm_carrier),
        .frm_symbol        (frm_symbol),
        .frm_prb           (frm_prb),
        .frm_last          (frm_last),
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_rst_n),
        .ring_in_valid     (ring_in_valid),
        .ring_in_data      (ring_in_data),
        .ring_out_valid    (ring_out_valid),
        .ring_out_data     (ring_out_data),
        .sym_strobe        (sym_strobe),
        .scan_en           (scan_en),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // clocks
    real period_ns = 1.0;
    real ring_half_ns = 5.015;

    // The ring clock runs 0.3% slow and starts off the core grid, so its edges
    // sweep across every phase of clk during a run.
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.0;
        end
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        #3.37;
        forever begin
            #(ring_half_ns);
            ring_clk = ~ring_clk;
        end
    end

    // reference model
    front_model front;
    back_model back;

    initial begin
        front = new();
        back = new();
    end

    // failure reporting
    string test_name = "";
    bit verbose = 1'b0;
    int error_count = 0;
    string first_error = "";
    longint latency_max = -1;
    longint samples_seen = 0;
    bit bench_done = 1'b0;

    longint cycle = 0;
    longint ring_cycle = 0;
    longint watchdog_cycles = 200000;

    function automatic void end_bench();
        if (bench_done) begin
            return;
        end
        bench_done = 1'b1;
        if (latency_max >= 0) begin
            $display("FIGURE latency_cycles %0d", latency_max);
        end
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d errors, first: %s", test_name, error_count, first_error);
        end
        $finish;
    endfunction

    function automatic void fail(string message);
        if (bench_done) begin
            return;
        end
        $display("ERROR cycle %0d ring %0d: %s", cycle, ring_cycle, message);
        if (error_count == 0) begin
            first_error = message;
        end
        error_count++;
        if (error_count >= MAX_ERRORS) begin
            end_bench();
        end
    endfunction

    // Outputs are captured at the falling edge, inputs at the rising edge. The
    // bench drives inputs only at falling edges, so neither side races the DUT.
    logic                   seen_fft_valid;
    logic [32*STREAMS-1:0]  seen_fft_data;
    logic                   seen_fft_sym_start;
    logic                   seen_bin_ready;
    logic                   seen_frm_valid;
    logic [127:0]           seen_frm_data;
    logic [2:0]             seen_frm_carrier;
    logic [3:0]             seen_frm_symbol;
    logic [8:0]             seen_frm_prb;
    logic                   seen_frm_last;

    always @(negedge clk) begin
        seen_fft_valid = fft_out_valid;
        seen_fft_data = fft_out_data;
        seen_fft_sym_start = fft_out_sym_start;
        seen_bin_ready = fft_bin_ready;
        seen_frm_valid = frm_valid;
        seen_frm_data = frm_data;
        seen_frm_carrier = frm_carrier;
        seen_frm_symbol = frm_symbol;
        seen_frm_prb = frm_prb;
        seen_frm_last = frm_last;
    end

    // core reset as the block sees it: acts two cycles after rst_n
    bit [1:0] rst_history = 2'b00;
    bit core_in_reset = 1'b1;
    bit core_in_reset_last = 1'b1;
    int core_reset_count = 0;
    realtime core_reset_start_time = -1000.0;
    longint core_ready_ring_cycle = -1000;
    bit checks_on = 1'b0;

    function automatic bit core_reset_in_cycle();
        return !rst_history[1];
    endfunction

    // error image: ERROR bits as the block must show them
    logic [7:0] error_image = '0;
    int seen_ddc_early = 0;
    int seen_sym_odd = 0;
    int seen_prb_skip = 0;
    int seen_prb_duplicate = 0;
    int seen_prb_range = 0;
    int seen_bin_framing = 0;

    function automatic void track_count(int count, ref int seen, input int bit_index);
        if (count > seen) begin
            error_image[bit_index] = 1'b1;
        end
        seen = count;
    endfunction

    function automatic void update_error_image();
        track_count(front.ddc_early_count, seen_ddc_early, ERR_DDC_EARLY);
        track_count(front.sym_odd_count, seen_sym_odd, ERR_SYM_ODD);
        track_count(back.prb_skip_count, seen_prb_skip, ERR_PRB_SKIPPED);
        track_count(back.prb_duplicate_count, seen_prb_duplicate, ERR_PRB_DUPLICATE);
        track_count(back.prb_range_count, seen_prb_range, ERR_PRB_RANGE);
        track_count(back.bin_framing_count, seen_bin_framing, ERR_BIN_FRAMING);
    endfunction

    // FFT sample port
    longint sym_start_beat_cycle = -1;
    longint sym_start_latency = -1;
    longint lanes_checked = 0;
    longint lanes_saturated = 0;

    function automatic void check_fft_output();
        fft_sample_t expected_sample;
        longint latency;

        while (front.expected.size() > 0 && front.expected[0].lane_valid == '0) begin
            void'(front.expected.pop_front());
        end

        if (core_in_reset) begin
            if (seen_fft_valid || seen_fft_sym_start) begin
                fail("fft_out_valid or fft_out_sym_start high while the core is in reset");
            end
            if (seen_fft_data != '0) begin
                fail("fft_out_data not 0 while the core is in reset, where no stream has a sample");
            end
            while (front.expected.size() > 0
                   && front.expected[front.expected.size()-1].beat_cycle + LATENCY >= cycle) begin
                void'(front.expected.pop_back());
            end
            return;
        end

        if (seen_fft_valid) begin
            if (front.expected.size() == 0) begin
                fail("fft_out_valid high with no sample expected");
                return;
            end
            expected_sample = front.expected.pop_front();
            latency = cycle - expected_sample.beat_cycle;
            samples_seen++;
            if (latency_max < 0 || latency > latency_max) begin
                latency_max = latency;
            end
            if (latency != LATENCY) begin
                fail($sformatf("sample of the beat at cycle %0d left after %0d cycles, not %0d",
                               expected_sample.beat_cycle, latency, LATENCY));
            end
            if (seen_fft_sym_start && expected_sample.sym_start) begin
                sym_start_beat_cycle = expected_sample.beat_cycle;
                sym_start_latency = latency;
            end
            if (seen_fft_sym_start !== expected_sample.sym_start) begin
                fail($sformatf("fft_out_sym_start %b, expected %b (beat at cycle %0d)",
                               seen_fft_sym_start, expected_sample.sym_start, expected_sample.beat_cycle));
            end
            for (int s = 0; s < STREAMS; s++) begin
                logic [31:0] want;
                want = expected_sample.lane_valid[s] ? expected_sample.data[32*s +: 32] : 32'h0;
                if (expected_sample.lane_valid[s]) begin
                    lanes_checked++;
                    if (want[15:0] inside {16'h7fff, 16'h8000} || want[31:16] inside {16'h7fff, 16'h8000}) begin
                        lanes_saturated++;
                    end
                end
                if (seen_fft_data[32*s +: 32] !== want) begin
                    fail($sformatf("stream %0d sample of the beat at cycle %0d is I %0d Q %0d, expected I %0d Q %0d",
                                   s, expected_sample.beat_cycle,
                                   $signed(seen_fft_data[32*s +: 16]), $signed(seen_fft_data[32*s+16 +: 16]),
                                   $signed(want[15:0]), $signed(want[31:16])));
                end
            end
        end

        if (front.expected.size() > 0
            && cycle > front.expected[0].beat_cycle + LATENCY + LATE_LIMIT) begin
            fail($sformatf("no sample for the even beat at cycle %0d", front.expected[0].beat_cycle));
            void'(front.expected.pop_front());
        end
    endfunction

    // bin port
    longint bins_taken = 0;
    longint bin_stall_cycles = 0;
    longint bins_first_cycle_taken = 0;

    function automatic void watch_bins(bit first_after_reset);
        if (core_in_reset) begin
            if (seen_bin_ready) begin
                fail("fft_bin_ready high while the core is in reset");
            end
            return;
        end
        if (first_after_reset && !seen_bin_ready) begin
            fail("fft_bin_ready low in the first cycle after the core reset");
        end
        if (fft_bin_valid && seen_bin_ready) begin
            back.bin(int'(fft_bin_stream), int'(fft_bin_symbol), int'(fft_bin_index), fft_bin_data);
            bins_taken++;
            if (first_after_reset) begin
                bins_first_cycle_taken++;
            end
        end
        if (fft_bin_valid && !seen_bin_ready) begin
            bin_stall_cycles++;
        end
    endfunction

    // framer port
    bit frm_half_held = 1'b0;
    logic [127:0] frm_first_data;
    logic [2:0] frm_first_carrier;
    logic [3:0] frm_first_symbol;
    logic [8:0] frm_first_prb;
    bit frm_stalled_last = 1'b0;
    logic [127:0] frm_last_data;
    logic [2:0] frm_last_carrier;
    logic [3:0] frm_last_symbol;
    logic [8:0] frm_last_prb;
    logic frm_last_last;
    longint frm_prbs [STREAMS];
    longint frm_prbs_since_reset [STREAMS];
    longint frm_stall_cycles = 0;
    longint prb_leave_cycle [STREAMS][2][512];
    bit record_prb_times = 1'b0;

    function automatic void accept_prb(logic [2:0] carrier, logic [3:0] symbol, logic [8:0] prb,
                                       logic [223:0] payload);
        prb_out_t want;
        int s;
        s = int'(carrier);
        if (s >= STREAMS) begin
            fail($sformatf("PRB on carrier %0d, which does not exist", s));
            return;
        end
        if (back.expected[s].size() == 0) begin
            fail($sformatf("stream %0d sent symbol %0d PRB %0d, none expected", s, symbol, prb));
            return;
        end
        want = back.expected[s].pop_front();
        if (int'(symbol) != want.symbol || int'(prb) != want.prb) begin
            fail($sformatf("stream %0d sent symbol %0d PRB %0d, expected symbol %0d PRB %0d",
                           s, symbol, prb, want.symbol, want.prb));
        end else if (payload !== want.payload) begin
            fail($sformatf("stream %0d symbol %0d PRB %0d payload %h, expected %h",
                           s, symbol, prb, payload, want.payload));
        end
        frm_prbs[s]++;
        frm_prbs_since_reset[s]++;
        if (record_prb_times && symbol < 2) begin
            prb_leave_cycle[s][symbol][prb] = cycle;
        end
    endfunction

    function automatic void watch_framer();
        if (core_in_reset) begin
            if (seen_frm_valid) begin
                fail("frm_valid high while the core is in reset");
            end
            frm_stalled_last = 1'b0;
            return;
        end

        if (frm_stalled_last) begin
            if (!seen_frm_valid || seen_frm_data !== frm_last_data || seen_frm_carrier !== frm_last_carrier
                || seen_frm_symbol !== frm_last_symbol || seen_frm_prb !== frm_last_prb
                || seen_frm_last !== frm_last_last) begin
                fail("framer outputs changed while frm_ready was low");
            end
        end

        if (seen_frm_valid && frm_ready) begin
            if (!frm_half_held) begin
                if (seen_frm_last) begin
                    fail($sformatf("frm_last on the first beat of stream %0d PRB %0d", seen_frm_carrier, seen_frm_prb));
                end else begin
                    frm_half_held = 1'b1;
                    frm_first_data = seen_frm_data;
                    frm_first_carrier = seen_frm_carrier;
                    frm_first_symbol = seen_frm_symbol;
                    frm_first_prb = seen_frm_prb;
                end
            end else begin
                frm_half_held = 1'b0;
                if (!seen_frm_last) begin
                    fail($sformatf("second beat of stream %0d PRB %0d without frm_last", frm_first_carrier, frm_first_prb));
                end else if (seen_frm_carrier !== frm_first_carrier || seen_frm_symbol !== frm_first_symbol
                             || seen_frm_prb !== frm_first_prb) begin
                    fail($sformatf("beats of one PRB disagree: stream %0d symbol %0d PRB %0d, then %0d %0d %0d",
                                   frm_first_carrier, frm_first_symbol, frm_first_prb,
                                   seen_frm_carrier, seen_frm_symbol, seen_frm_prb));
                end else if (seen_frm_data[31:0] !== 32'h0) begin
                    fail($sformatf("second beat of stream %0d PRB %0d has %h below the payload",
                                   frm_first_carrier, frm_first_prb, seen_frm_data[31:0]));
                end else begin
                    accept_prb(frm_first_carrier, frm_first_symbol, frm_first_prb,
                               {frm_first_data, seen_frm_data[127:32]});
                end
            end
        end

        frm_stalled_last = seen_frm_valid && !frm_ready;
        if (frm_stalled_last) begin
            frm_stall_cycles++;
        end
        frm_last_data = seen_frm_data;
        frm_last_carrier = seen_frm_carrier;
        frm_last_symbol = seen_frm_symbol;
        frm_last_prb = seen_frm_prb;
        frm_last_last = seen_frm_last;
    endfunction

    // DDC beat statistics
    longint beats_offered = 0;
    longint beat_first_cycle = -1;
    longint beat_last_cycle = -1;
    longint beats_first_cycle_after_reset = 0;

    // per-cycle bookkeeping of the core clock domain
    always @(posedge clk) begin
        bit first_after_reset;

        core_in_reset = core_reset_in_cycle();
        first_after_reset = 1'b0;
        if (core_in_reset && !core_in_reset_last) begin
            core_reset_count++;
            core_reset_start_time = $realtime;
        end
        if (!core_in_reset && core_in_reset_last) begin
            first_after_reset = 1'b1;
            core_ready_ring_cycle = ring_cycle;
        end

        // A reset acting clears the queues and the half-sent PRB. The model
        // is cleared too, and the bench drops what can no longer leave.
        if (core_in_reset) begin
            if (!core_in_reset_last || cycle == 0) begin
                back.core_reset();
                for (int s = 0; s < STREAMS; s++) begin
                    back.expected[s].delete();
                    frm_prbs_since_reset[s] = 0;
                end
                frm_half_held = 1'b0;
            end
            error_image = '0;
        end

        if (checks_on) begin
            check_fft_output();
        end

        if (core_in_reset) begin
            front.core_reset();
        end else begin
            front.clock(cycle, ddc_valid, ddc_data, sym_strobe);
            if (ddc_valid) begin
                beats_offered++;
                if (beat_first_cycle < 0) begin
                    beat_first_cycle = cycle;
                end
                beat_last_cycle = cycle;
                if (first_after_reset) begin
                    beats_first_cycle_after_reset++;
                end
            end
        end

        if (checks_on) begin
            watch_bins(first_after_reset);
            watch_framer();
        end
        update_error_image();
        if (core_in_reset) begin
            error_image = '0;
        end

        if (cycle > watchdog_cycles) begin
            fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
            end_bench();
        end

        core_in_reset_last = core_in_reset;
        rst_history = {rst_history[0], rst_n};
        cycle++;
    end

    // ring node output
    typedef struct {
        logic [47:0] bytes;
        longint first_cycle;
    } ring_packet_t;

    ring_packet_t ring_received [$];
    logic seen_ring_valid;
    logic [7:0] seen_ring_data;
    logic [47:0] ring_assembly = '0;
    int ring_assembly_count = 0;
    longint ring_assembly_cycle = 0;
    bit [1:0] ring_rst_history = 2'b00;
    bit ring_in_reset = 1'b1;
    bit ring_in_reset_last = 1'b1;
    int ring_reset_count = 0;
    logic [1:0] ring_error_image = '0;

    always @(negedge ring_clk) begin
        seen_ring_valid = ring_out_valid;
        seen_ring_data = ring_out_data;
    end

    always @(posedge ring_clk) begin
        ring_in_reset = !ring_rst_history[1];
        if (ring_in_reset && !ring_in_reset_last) begin
            ring_reset_count++;
        end
        if (ring_in_reset) begin
            ring_error_image = '0;
            ring_assembly_count = 0;
        end

        if (ring_cycle >= 4) begin
            if (ring_in_reset) begin
                if (seen_ring_valid) begin
                    fail("ring_out_valid high while the ring is in reset");
                end
            end else if (seen_ring_valid) begin
                if (ring_assembly_count == 0) begin
                    ring_assembly_cycle = ring_cycle;
                end
                ring_assembly = {ring_assembly[39:0], seen_ring_data};
                ring_assembly_count++;
                if (ring_assembly_count == 6) begin
                    ring_packet_t packet;
                    packet.bytes = ring_assembly;
                    packet.first_cycle = ring_assembly_cycle;
                    ring_received.push_back(packet);
                    ring_assembly_count = 0;
                end
            end else if (ring_assembly_count != 0) begin
                fail($sformatf("ring_out packet cut after %0d bytes", ring_assembly_count));
                ring_assembly_count = 0;
            end
        end

        ring_in_reset_last = ring_in_reset;
        ring_rst_history = {ring_rst_history[0], ring_rst_n};
        ring_cycle++;
    end

    // idle ring bytes carry noise, which the node must ignore
    always @(negedge ring_clk) begin
        if (!ring_in_valid) begin
            ring_in_data = 8'($urandom);
        end
    end

    // DDC driver
    localparam int DDC_OFF = 0;
    localparam int DDC_AIR_RATE = 1;
    localparam int DDC_FIXED = 2;

    localparam int PATTERN_NOISE = 0;
    localparam int PATTERN_EXTREME = 1;
    localparam int PATTERN_ODD = 2;
    localparam int PATTERN_TONE = 3;
    localparam int PATTERN_CONSTANT = 4;

    localparam int PARITY_EVEN = 0;
    localparam int PARITY_ODD = 1;
    localparam int PARITY_ANY = 2;

    int ddc_mode = DDC_OFF;
    int ddc_spacing = 4;
    int ddc_pattern = PATTERN_NOISE;
    longint ddc_next_cycle = 0;
    longint ddc_rate_origin = 0;
    longint ddc_rate_index = 0;
    longint ddc_extra_cycles [$];
    longint ddc_beats = 0;
    bit ddc_hold_data = 1'b0;
    int ddc_amplitude [STREAMS];
    int ddc_amplitude_next [STREAMS];
    bit ddc_amplitude_pending = 1'b0;
    real ddc_phase [STREAMS];
    real ddc_step [STREAMS];
    logic [31:0] ddc_constant [STREAMS];
    logic [32*STREAMS-1:0] ddc_script [$];

    // strobe requests
    bit strobe_request = 1'b0;
    int strobe_parity = PARITY_EVEN;
    int strobe_slot = 0;
    int strobe_lead = 0;
    bit strobe_done = 1'b0;
    bit strobe_now = 1'b0;
    longint marked_beat_cycle = -1;

    // beat parity as the driver expects the block to count it
    bit next_beat_even = 1'b0;
    bit mark_pending = 1'b0;
    longint last_taken_cycle = -100;
    longint last_even_cycle = -100;

    function automatic logic [15:0] extreme_value();
        case ($urandom_range(7))
            0, 1: return 16'h8000;
            2: return 16'h7fff;
            3: return 16'h8001;
            4: return 16'h0000;
            5: return 16'hffff;
            6: return 16'h0001;
            default: return 16'($urandom);
        endcase
    endfunction

    function automatic logic [32*STREAMS-1:0] make_beat();
        logic [32*STREAMS-1:0] beat;
        if (ddc_script.size() > 0) begin
            return ddc_script.pop_front();
        end
        for (int s = 0; s < STREAMS; s++) begin
            int i_value;
            int q_value;
            case (ddc_pattern)
                PATTERN_EXTREME: begin
                    beat[32*s +: 16] = extreme_value();
                    beat[32*s+16 +: 16] = extreme_value();
                end
                PATTERN_ODD: begin
                    beat[32*s +: 16] = 16'(2 * $signed($urandom_range(30)) - 29);
                    beat[32*s+16 +: 16] = 16'(2 * $signed($urandom_range(30)) - 29);
                end
                PATTERN_CONSTANT: begin
                    beat[32*s +: 32] = ddc_constant[s];
                end
                default: begin
                    i_value = $rtoi(ddc_amplitude[s] * $cos(ddc_phase[s]));
                    q_value = $rtoi(ddc_amplitude[s] * $sin(ddc_phase[s]));
                    if (ddc_pattern == PATTERN_NOISE) begin
                        i_value += stimulus::noise(ddc_amplitude[s] / 2);
                        q_value += stimulus::noise(ddc_amplitude[s] / 2);
                    end
                    ddc_phase[s] += ddc_step[s];
                    if (ddc_phase[s] > 6.283185307179586) begin
                        ddc_phase[s] -= 6.283185307179586;
                    end
                    beat[32*s +: 16] = stimulus::clip16(i_value);
                    beat[32*s+16 +: 16] = stimulus::clip16(q_value);
                end
            endcase
        end
        return beat;
    endfunction

    // whether a beat taken in this cycle would suit the requested strobe
    function automatic bit strobe_fits(longint beat_cycle);
        bit parity_fits;
        bit slot_fits;
        parity_fits = (strobe_parity == PARITY_ANY)
                      || (strobe_parity == PARITY_EVEN && next_beat_even)
                      || (strobe_parity == PARITY_ODD && !next_beat_even);
        slot_fits = (strobe_slot == 0) || (beat_cycle - last_even_cycle == strobe_slot);
        return parity_fits && slot_fits;
    endfunction

    function automatic longint air_rate_cycle(longint index);
        // 245.76 Msps on a 1 GHz clock: one beat every 3125/768 cycles
        return ddc_rate_origin + (index * 3125) / 768;
    endfunction

    always @(negedge clk) begin
        bit beat;
        bit extra;
        bit reset_now;

        reset_now = core_reset_in_cycle();
        if (reset_now) begin
            next_beat_even = 1'b0;
            mark_pending = 1'b0;
            last_taken_cycle = -100;
            last_even_cycle = -100;
        end
        beat = (ddc_mode != DDC_OFF) && cycle >= ddc_next_cycle;
        while (ddc_extra_cycles.size() > 0 && ddc_extra_cycles[0] < cycle) begin
            void'(ddc_extra_cycles.pop_front());
        end
        extra = ddc_extra_cycles.size() > 0 && ddc_extra_cycles[0] == cycle;
        sym_strobe = 1'b0;
        ddc_valid = beat || extra;

        // A request with a lead raises the strobe that many cycles ahead of
        // the next beat, and the beat is marked by the pending strobe.
        if (strobe_request && strobe_lead > 0 && !mark_pending && ddc_mode != DDC_OFF
            && ddc_next_cycle - cycle == strobe_lead && strobe_fits(ddc_next_cycle)) begin
            strobe_now = 1'b1;
        end

        if (strobe_now) begin
            sym_strobe = 1'b1;
            strobe_now = 1'b0;
            if (!reset_now) begin
                mark_pending = 1'b1;
            end
        end

        if (beat || extra) begin
            ddc_data = make_beat();
        end else if (!ddc_hold_data) begin
            for (int s = 0; s < STREAMS; s++) begin
                ddc_data[32*s +: 32] = $urandom;
            end
        end

        // the driver follows the block's rule for which beats are taken
        if ((beat || extra) && !reset_now && cycle - last_taken_cycle >= 4) begin
            bit marked;
            bit even;

            marked = mark_pending;
            if (strobe_request && strobe_lead == 0 && !marked && strobe_fits(cycle)) begin
                sym_strobe = 1'b1;
                marked = 1'b1;
            end
            even = marked || next_beat_even;
            if (marked) begin
                marked_beat_cycle = cycle;
                strobe_request = 1'b0;
                strobe_done = 1'b1;
                mark_pending = 1'b0;
                if (ddc_amplitude_pending) begin
                    ddc_amplitude = ddc_amplitude_next;
                    ddc_amplitude_pending = 1'b0;
                end
            end
            if (even) begin
                last_even_cycle = cycle;
            end
            next_beat_even = !even;
            last_taken_cycle = cycle;
            ddc_beats++;
        end

        if (beat) begin
            if (ddc_mode == DDC_AIR_RATE) begin
                ddc_rate_index++;
                ddc_next_cycle = air_rate_cycle(ddc_rate_index);
            end else begin
                ddc_next_cycle = cycle + ddc_spacing;
            end
        end
    end

    // bin driver
    bin_t bin_queue [$];
    bit bin_pause = 1'b0;
    int bin_gap_percent = 0;
    bit bin_ready_last = 1'b0;

    always @(negedge clk) begin
        if (fft_bin_valid && bin_ready_last) begin
            void'(bin_queue.pop_front());
            fft_bin_valid = 1'b0;
        end
        if (!fft_bin_valid) begin
            if (bin_queue.size() > 0 && !bin_pause && int'($urandom_range(99)) >= bin_gap_percent) begin
                fft_bin_valid = 1'b1;
                fft_bin_stream = bin_queue[0].stream;
                fft_bin_symbol = bin_queue[0].symbol;
                fft_bin_index = bin_queue[0].index;
                fft_bin_data = bin_queue[0].data;
            end else if (bin_gap_percent > 0) begin
                fft_bin_stream = 3'($urandom);
                fft_bin_symbol = 4'($urandom);
                fft_bin_index = 12'($urandom);
                fft_bin_data = $urandom;
            end
        end
        bin_ready_last = fft_bin_ready;
    end

    // framer ready driver
    localparam int FRAMER_ALWAYS = 0;
    localparam int FRAMER_RANDOM = 1;
    localparam int FRAMER_STALLS = 2;
    localparam int FRAMER_HOLD = 3;

    int framer_mode = FRAMER_ALWAYS;
    int framer_percent = 100;
    int framer_stall_max = 400;
    int framer_run_max = 100;
    int framer_left = 0;

    always @(negedge clk) begin
        case (framer_mode)
            FRAMER_RANDOM: frm_ready = int'($urandom_range(99)) < framer_percent;
            FRAMER_STALLS: begin
                if (framer_left <= 0) begin
                    frm_ready = !frm_ready;
                    framer_left = frm_ready ? int'($urandom_range(framer_run_max, 1))
                                            : int'($urandom_range(framer_stall_max, framer_stall_max / 4));
                end
                framer_left--;
            end
            FRAMER_HOLD: frm_ready = 1'b0;
            default: frm_ready = 1'b1;
        endcase
    end

    `include "uplink_dfe_tb_tasks.svh"
    `include "uplink_dfe_tb_tests.svh"

    // run selection
    initial begin
        plan = new();
        for (int s = 0; s < STREAMS; s++) begin
            ddc_amplitude[s] = 3000;
            ddc_amplitude_next[s] = 3000;
            ddc_phase[s] = 0.7 * s;
            ddc_step[s] = 0.05 + 0.031 * s;
            frm_prbs[s] = 0;
            frm_prbs_since_reset[s] = 0;
            for (int symbol = 0; symbol < 2; symbol++) begin
                for (int prb = 0; prb < 512; prb++) begin
                    prb_leave_cycle[s][symbol][prb] = -1;
                end
            end
        end
        verbose = $test$plusargs("verbose");
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        $display("uplink_dfe_tb: test %s, clk period %0.3f ns", test_name, period_ns);
        // each run and stream starts its symbol numbers elsewhere
        for (int k = 0; k < $size(RUN_NAMES); k++) begin
            if (RUN_NAMES[k] == test_name) begin
                for (int s = 0; s < STREAMS; s++) begin
                    plan.stream_symbol[s] = (4 * s + k) % 16;
                end
            end
        end

        case (test_name)
            "workload": test_workload();
            "orders": test_orders();
            "resets": test_resets();
            "swap": test_swap();
            "agc": test_agc();
            "enable": test_enable();
            "prb_errors": test_prb_errors();
            "corners": test_corners();
            "ring": test_ring();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        end_bench();
    end

endmodule
