// Ring master, register image and stimulus helpers of uplink_dfe_tb

    // ring master
    task automatic ring_send(logic [47:0] packet, int length, output longint first_cycle);
        first_cycle = -1;
        for (int i = 0; i < length; i++) begin
            @(negedge ring_clk);
            if (i == 0) begin
                first_cycle = ring_cycle;
            end
            ring_in_valid = 1'b1;
            ring_in_data = packet[47 - 8*i -: 8];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 8'($urandom);
    endtask

    task automatic ring_receive(output ring_packet_t packet, output bit received, input int timeout);
        int waited;
        waited = 0;
        while (ring_received.size() == 0 && waited < timeout) begin
            @(negedge ring_clk);
            waited++;
        end
        received = ring_received.size() > 0;
        if (received) begin
            packet = ring_received.pop_front();
        end
    endtask

    task automatic ring_expect_silence(int cycles, string why);
        repeat (cycles) begin
            @(negedge ring_clk);
        end
        while (ring_received.size() > 0) begin
            ring_packet_t stray;
            stray = ring_received.pop_front();
            fail($sformatf("unexpected ring packet %h (%s)", stray.bytes, why));
        end
    endtask

    function automatic logic [47:0] ring_packet(logic [1:0] kind, logic [5:0] node, logic [15:0] address,
                                                logic [15:0] data, logic [7:0] status);
        return {kind, node, address, data, status};
    endfunction

    task automatic ring_access(input bit write, input logic [15:0] address, input logic [15:0] data,
                               output logic [7:0] status, output logic [15:0] read_data, output bit answered,
                               output longint sent_cycle);
        ring_packet_t response;
        logic [15:0] request_data;

        while (ring_received.size() > 0) begin
            response = ring_received.pop_front();
            fail($sformatf("unexpected ring packet %h before a request", response.bytes));
        end

        // a read request carries noise in its data bytes
        request_data = write ? data : 16'($urandom);
        ring_send(ring_packet(write ? 2'd1 : 2'd0, OWN_NODE, address, request_data, 8'h00), 6, sent_cycle);
        ring_receive(response, answered, 400);
        status = 8'hff;
        read_data = 16'h0;
        if (!answered) begin
            fail($sformatf("no response to the %0s of %h", write ? "write" : "read", address));
            return;
        end
        status = response.bytes[7:0];
        read_data = response.bytes[23:8];
        if (response.bytes[47:46] != (write ? 2'd3 : 2'd2) || response.bytes[45:40] != OWN_NODE
            || response.bytes[39:24] != address) begin
            fail($sformatf("response %h does not answer the %0s of %h", response.bytes,
                           write ? "write" : "read", address));
        end
    endtask

    // register map and image
    function automatic bit is_coefficient(logic [15:0] address);
        return (address >= ADDR_COEF0 && address <= ADDR_COEF0 + 12)
               || (address >= ADDR_COEF1 && address <= ADDR_COEF1 + 12);
    endfunction

    function automatic bit is_mapped(logic [15:0] address);
        if (address == ADDR_NODE_ID || address == ADDR_RING_ERROR) begin
            return 1'b1;
        end
        if (address >= ADDR_STREAM_ENABLE && address <= ADDR_STREAM_COUNT) begin
            return 1'b1;
        end
        if (is_coefficient(address)) begin
            return 1'b1;
        end
        if (address >= ADDR_AGC && address < ADDR_AGC + 16 * STREAMS) begin
            return address[3:0] inside {4'h0, 4'h1, 4'h2, 4'h3, 4'h4, 4'h5, 4'h6, 4'h8, 4'h9, 4'ha};
        end
        return 1'b0;
    endfunction

    function automatic bit is_agc_staged(logic [15:0] address);
        return address >= ADDR_AGC && address < ADDR_AGC + 16 * STREAMS
               && int'(address[3:0]) inside {AGC_PROG_I, AGC_PROG_Q, AGC_TARGET};
    endfunction

    function automatic bit is_core_register(logic [15:0] address);
        return is_mapped(address) && address >= ADDR_STREAM_ENABLE;
    endfunction

    function automatic bit coefficient_refused(logic [15:0] address);
        return front.swap_pending || (address[4] == front.active_bank);
    endfunction

    function automatic bit write_refused(logic [15:0] address);
        if (is_coefficient(address)) begin
            return coefficient_refused(address);
        end
        if (is_agc_staged(address)) begin
            return front.commit_pending[int'(address[7:4])];
        end
        return 1'b0;
    endfunction

    function automatic logic [15:0] register_value(logic [15:0] address);
        int s;
        logic [43:0] power;
        if (is_coefficient(address)) begin
            return front.coef[address[4]][address[3:0]];
        end
        if (address >= ADDR_AGC && address < ADDR_AGC + 16 * STREAMS) begin
            s = int'(address[7:4]);
            power = 44'(front.power_last[s]);
            case (int'(address[3:0]))
                AGC_PROG_I: return 16'(front.staged_prog_i[s]) & 16'h0fff;
                AGC_PROG_Q: return 16'(front.staged_prog_q[s]) & 16'h0fff;
                AGC_TARGET: return 16'(front.staged_target[s]) & 16'h001f;
                AGC_COMMIT: return {15'h0, front.commit_pending[s]};
                AGC_POWER0: return power[15:0];
                AGC_POWER1: return power[31:16];
                AGC_POWER2: return {4'h0, power[43:32]};
                AGC_GAIN_I: return 16'(front.gain_i[s]) & 16'h0fff;
                AGC_GAIN_Q: return 16'(front.gain_q[s]) & 16'h0fff;
                AGC_GAIN_SHIFT: return 16'(front.gain_shift[s]) & 16'h000f;
                default: return 16'h0;
            endcase
        end
        case (address)
            ADDR_NODE_ID: return NODE_ID_VALUE;
            ADDR_RING_ERROR: return {14'h0, ring_error_image};
            ADDR_STREAM_ENABLE: return 16'(front.stream_enable);
            ADDR_BANK_STATUS: return {14'h0, front.swap_pending, front.active_bank};
            ADDR_PRB_COUNT: return 16'(back.prb_count);
            ADDR_ERROR: return {8'h0, error_image};
            ADDR_STREAM_COUNT: return 16'(STREAMS);
            default: return 16'h0;
        endcase
    endfunction

    // The model's register image follows a write when its OK response arrives,
    // while the block acts on it a little earlier. Writes to STREAM_ENABLE,
    // BANK_SWAP, the coefficients and AGC_COMMIT are therefore only made by a
    // test thread that has no strobe pending (see start_symbol), and PRB_COUNT
    // only while no bins are in flight.
    function automatic void apply_write(logic [15:0] address, logic [15:0] data);
        int s;
        if (is_coefficient(address)) begin
            front.coef[address[4]][address[3:0]] = data;
            return;
        end
        if (address >= ADDR_AGC && address < ADDR_AGC + 16 * STREAMS) begin
            s = int'(address[7:4]);
            if (is_agc_staged(address)) begin
                void'(front.write_agc_staged(s, int'(address[3:0]), int'(data)));
            end else if (int'(address[3:0]) == AGC_COMMIT && data[0]) begin
                front.commit_agc(s);
            end
            return;
        end
        case (address)
            ADDR_RING_ERROR: ring_error_image &= ~data[1:0];
            ADDR_STREAM_ENABLE: front.stream_enable = data[STREAMS-1:0];
            ADDR_BANK_SWAP: if (data[0]) front.arm_swap();
            ADDR_PRB_COUNT: back.prb_count = int'(data[8:0]);
            ADDR_ERROR: error_image &= ~data[7:0];
            default: ;
        endcase
    endfunction

    // The interface gives no figure for how soon the node sees a core reset
    // begin, so an access sent up to this long before it may answer either way.
    localparam real RESET_START_NS = 70.0;

    // Once the core reset ends, only an access whose last byte is sampled in
    // the first 3 ring cycles after it may still be answered ERROR.
    localparam int RESET_END_RING_CYCLES = 3;

    // One access, judged when its response arrives. Near a core reset the node
    // may answer either way, and a write is only taken into the image when no
    // reset acted while it was open.
    task automatic ring_transaction(input bit write, input logic [15:0] address, input logic [15:0] data,
                                    output logic [7:0] status, output logic [15:0] value, input bit check_data);
        realtime sent_time;
        int resets_before;
        bit answered;
        bit near_reset;
        longint sent_cycle;
        longint last_byte_after_ready;
        logic [7:0] normal_status;
        logic [7:0] want_status;
        logic [15:0] want_data;

        sent_time = $realtime;
        resets_before = core_reset_count;
        ring_access(write, address, data, status, value, answered, sent_cycle);
        if (!answered) begin
            return;
        end

        // byte 5 is sampled at ring edge sent_cycle + 6, counted as ring_cycle counts them
        last_byte_after_ready = sent_cycle + 6 - core_ready_ring_cycle;
        near_reset = is_core_register(address)
                     && (core_reset_start_time > sent_time - RESET_START_NS
                         || last_byte_after_ready <= RESET_END_RING_CYCLES);
        if (!is_mapped(address)) begin
            normal_status = STATUS_UNMAPPED;
        end else if (write && write_refused(address)) begin
            normal_status = STATUS_REFUSED;
        end else begin
            normal_status = STATUS_OK;
        end
        want_status = normal_status;
        if (is_core_register(address) && core_in_reset) begin
            want_status = STATUS_ERROR;
        end
        if (near_reset && (status == STATUS_ERROR || status == normal_status)) begin
            want_status = status;
        end

        if (verbose) begin
            $display("cycle %0d: %0s %h data %h, status %0d value %h", cycle, write ? "write" : "read",
                     address, data, status, value);
        end
        if (status != want_status) begin
            fail($sformatf("%0s of %h answered status %0d, expected %0d", write ? "write" : "read",
                           address, status, want_status));
            return;
        end

        if (status == STATUS_OK) begin
            if (write && core_reset_count == resets_before) begin
                apply_write(address, data);
            end
            want_data = register_value(address);
        end else begin
            want_data = 16'h0;
        end
        if (status == STATUS_REFUSED) begin
            error_image[is_coefficient(address) ? ERR_COEF_REFUSED : ERR_AGC_REFUSED] = 1'b1;
        end
        if (check_data && value !== want_data) begin
            fail($sformatf("%0s of %h returned %h, expected %h", write ? "write" : "read", address, value, want_data));
        end
    endtask

    // Ring work runs in two service processes, one for register accesses and
    // one for raw packets. Tests post jobs and wait, which keeps the
    // simulator from expanding the protocol at every call.
    typedef struct {
        bit write;
        logic [15:0] address;
        logic [15:0] data;
        bit check_data;
    } ring_job_t;

    ring_job_t ring_jobs [$];
    longint ring_jobs_posted = 0;
    longint ring_jobs_finished = 0;
    event ring_job_posted;
    event ring_job_finished;
    logic [7:0] ring_job_status;
    logic [15:0] ring_job_value;

    initial begin
        forever begin
            ring_job_t job;
            while (ring_jobs.size() == 0) begin
                @(ring_job_posted);
            end
            job = ring_jobs[0];
            ring_transaction(job.write, job.address, job.data, ring_job_status, ring_job_value, job.check_data);
            void'(ring_jobs.pop_front());
            ring_jobs_finished++;
            ->ring_job_finished;
        end
    end

    task automatic reg_access(input bit write, input logic [15:0] address, input logic [15:0] data,
                              output logic [7:0] status, output logic [15:0] value, input bit check_data = 1'b1);
        ring_job_t job;
        longint ticket;
        job.write = write;
        job.address = address;
        job.data = data;
        job.check_data = check_data;
        ticket = ring_jobs_posted;
        ring_jobs_posted++;
        ring_jobs.push_back(job);
        ->ring_job_posted;
        while (ring_jobs_finished <= ticket) begin
            @(ring_job_finished);
        end
        status = ring_job_status;
        value = ring_job_value;
    endtask

    logic [47:0] raw_packets [$];
    int raw_lengths [$];
    longint raw_posted = 0;
    longint raw_finished = 0;
    longint raw_first_cycle = 0;
    event raw_posted_event;
    event raw_finished_event;

    initial begin
        forever begin
            while (raw_packets.size() == 0) begin
                @(raw_posted_event);
            end
            ring_send(raw_packets[0], raw_lengths[0], raw_first_cycle);
            void'(raw_packets.pop_front());
            void'(raw_lengths.pop_front());
            raw_finished++;
            ->raw_finished_event;
        end
    end

    // raw packet, or its first bytes when length is below 6
    task automatic ring_raw(input logic [47:0] packet, input int length, output longint first_cycle);
        longint ticket;
        ticket = raw_posted;
        raw_posted++;
        raw_packets.push_back(packet);
        raw_lengths.push_back(length);
        ->raw_posted_event;
        while (raw_finished <= ticket) begin
            @(raw_finished_event);
        end
        first_cycle = raw_first_cycle;
    endtask

    task automatic reg_write(logic [15:0] address, logic [15:0] data);
        logic [7:0] status;
        logic [15:0] value;
        reg_access(1'b1, address, data, status, value);
    endtask

    task automatic reg_read(logic [15:0] address);
        logic [7:0] status;
        logic [15:0] value;
        reg_access(1'b0, address, 16'h0, status, value);
    endtask

    task automatic reg_read_raw(input logic [15:0] address, output logic [15:0] value);
        logic [7:0] status;
        reg_access(1'b0, address, 16'h0, status, value, 1'b0);
        if (status != STATUS_OK) begin
            fail($sformatf("read of %h answered status %0d", address, status));
        end
    endtask

    function automatic logic [15:0] agc_address(int stream, int offset);
        return ADDR_AGC + 16'(16 * stream + offset);
    endfunction

    task automatic check_agc_registers(int stream);
        for (int offset = AGC_POWER0; offset <= AGC_GAIN_SHIFT; offset++) begin
            if (offset != 7) begin
                reg_read(agc_address(stream, offset));
            end
        end
    endtask

    task automatic check_status();
        reg_read(ADDR_ERROR);
        reg_read(ADDR_BANK_STATUS);
        for (int s = 0; s < STREAMS; s++) begin
            check_agc_registers(s);
        end
    endtask

    // With 20 samples a symbol, the gain law at this target leaves an output
    // level of about 2000 rms, so few samples saturate and the filter and gain
    // arithmetic stay visible at the port. The reset target of 10 saturates.
    localparam int LOW_TARGET = 3;

    // staged values and their commit, which lands with the next marked beat
    task automatic program_agc(int stream, int prog_i, int prog_q, int target);
        reg_write(agc_address(stream, AGC_PROG_I), 16'(prog_i) & 16'h0fff);
        reg_write(agc_address(stream, AGC_PROG_Q), 16'(prog_q) & 16'h0fff);
        reg_write(agc_address(stream, AGC_TARGET), 16'(target));
        reg_write(agc_address(stream, AGC_COMMIT), 16'h0001);
    endtask

    task automatic program_bank(int bank, coefficient_set_t set);
        for (int j = 0; j < 13; j++) begin
            reg_write((bank == 0 ? ADDR_COEF0 : ADDR_COEF1) + 16'(j), set[j]);
        end
    endtask

    // Loads the inactive bank and arms the swap, which lands with the next marked beat
    task automatic load_next_bank(coefficient_set_t set);
        program_bank(front.active_bank ? 0 : 1, set);
        reg_write(ADDR_BANK_SWAP, 16'h0001);
    endtask

    // Each stream drops the symbol of its first bin after a core reset, so a
    // lone bin of an earlier symbol goes ahead of the planned ones.
    function automatic void prime_bins();
        for (int s = 0; s < STREAMS; s++) begin
            bin_t item;
            item.stream = 3'(s);
            item.symbol = 4'(plan.stream_symbol[s] + 15);
            item.index = 12'($urandom_range(4095));
            item.data = $urandom;
            bin_queue.push_back(item);
        end
    endfunction

    // resets
    task automatic power_up();
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (8) begin
            @(negedge clk);
        end
        checks_on = 1'b1;
        repeat (6) begin
            @(negedge ring_clk);
        end
        ring_rst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;

        prime_bins();
        repeat (8) begin
            @(negedge ring_clk);
        end
    endtask

    // Holds rst_n low and returns the cycle of the first rising edge; the
    // core is out of reset from that cycle plus 2.
    task automatic core_reset_hold(input int low_cycles, output longint release_cycle);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (low_cycles) begin
            @(negedge clk);
        end
        rst_n = 1'b1;
        release_cycle = cycle;
    endtask

    task automatic wait_cycle(longint target);
        while (cycle < target) begin
            @(negedge clk);
        end
    endtask

    // DDC and symbols
    task automatic ddc_start(int mode, int spacing = 4);
        @(negedge clk);
        ddc_spacing = spacing;
        ddc_rate_origin = cycle + 1;
        ddc_rate_index = 0;
        ddc_next_cycle = cycle + 1;
        ddc_mode = mode;
    endtask

    task automatic ddc_restart_at(longint first_cycle);
        ddc_rate_origin = first_cycle;
        ddc_rate_index = 0;
        ddc_next_cycle = first_cycle;
    endtask

    // Returns once the strobe has marked its beat. Tests request the next strobe
    // only after their register accesses have been answered, so no marked beat
    // falls between a write and its response, and status reads made after
    // settle() see the gain law of the current symbol only.
    task automatic start_symbol(int parity = PARITY_EVEN, int slot = 0);
        strobe_parity = parity;
        strobe_slot = slot;
        strobe_done = 1'b0;
        strobe_request = 1'b1;
        while (!strobe_done) begin
            @(negedge clk);
        end
        strobe_done = 1'b0;
    endtask

    task automatic wait_beats(longint count);
        longint target;
        target = ddc_beats + count;
        while (ddc_beats < target) begin
            @(negedge clk);
        end
    endtask

    // the gain law and the power registers settle well within this after a marked beat
    task automatic settle();
        repeat (48) begin
            @(negedge clk);
        end
    endtask

    task automatic run_symbol(int beats, int parity = PARITY_EVEN, int slot = 0);
        start_symbol(parity, slot);
        wait_beats(beats - 1);
    endtask

    // The next beat, which must come out even (or be marked, with mark_first),
    // is followed 7 cycles later by a beat that a strobe in its own cycle marks
    // as odd. Needs DDC_FIXED at a spacing of 4, which then goes on.
    task automatic odd_strobe_after_seven(input bit mark_first, output longint even_cycle);
        ddc_spacing = 7;
        if (mark_first) begin
            start_symbol(PARITY_ANY);
        end else begin
            wait_beats(1);
        end
        ddc_spacing = 4;
        even_cycle = last_taken_cycle;
        if (last_even_cycle != even_cycle) begin
            fail($sformatf("the beat at cycle %0d ahead of the odd strobe is not even", even_cycle));
        end
        start_symbol(PARITY_ODD);
        if (marked_beat_cycle != even_cycle + 7) begin
            fail($sformatf("odd strobe marked the beat at cycle %0d, not %0d", marked_beat_cycle, even_cycle + 7));
        end
    endtask

    // the amplitudes of every stream change together at the next marked beat
    function automatic void amplitude_at_next_mark(int stream, int value);
        ddc_amplitude_next[stream] = value;
        ddc_amplitude_pending = 1'b1;
    endfunction

    // bins
    bin_plan plan;

    function automatic void take_plan(bit mixed);
        plan.flush(mixed);
        while (plan.planned.size() > 0) begin
            bin_queue.push_back(plan.planned.pop_front());
        end
    endfunction

    function automatic void queue_symbols(int count, int order, int prbs, bit mixed, int mask = -1);
        plan.add_symbols(count, order, prbs, mask);
        take_plan(mixed);
    endfunction

    task automatic wait_bins_taken(longint limit);
        longint start;
        start = cycle;
        while ((bin_queue.size() > 0 || fft_bin_valid) && cycle - start < limit) begin
            @(negedge clk);
        end
        if (bin_queue.size() > 0) begin
            fail($sformatf("%0d bins still not taken after %0d cycles", bin_queue.size(), limit));
        end
    endtask

    function automatic int prbs_expected();
        int total;
        total = 0;
        for (int s = 0; s < STREAMS; s++) begin
            total += back.expected[s].size();
        end
        return total + (frm_half_held ? 1 : 0);
    endfunction

    task automatic wait_prbs_sent(longint limit);
        longint start;
        start = cycle;
        while (prbs_expected() > 0 && cycle - start < limit) begin
            @(negedge clk);
        end
        if (prbs_expected() > 0) begin
            fail($sformatf("%0d PRBs expected at the framer never left", prbs_expected()));
        end
    endtask

    // all queued bins in, every expected PRB out
    task automatic drain_bins();
        wait_bins_taken(200000);
        repeat (200) begin
            @(negedge clk);
        end
        wait_prbs_sent(100000);
    endtask

    // End of every run: traffic drains, nothing is left over, ERROR is as expected.
    task automatic finish_test();
        int open_samples;
        string prb_counts;
        drain_bins();
        reg_read(ADDR_ERROR);
        ddc_mode = DDC_OFF;
        repeat (LATENCY + LATE_LIMIT + 8) begin
            @(negedge clk);
        end
        open_samples = 0;
        for (int i = 0; i < front.expected.size(); i++) begin
            if (front.expected[i].lane_valid != '0) begin
                open_samples++;
            end
        end
        if (open_samples > 0) begin
            fail($sformatf("%0d expected samples never left", open_samples));
        end
        ring_expect_silence(20, "end of run");
        if (samples_seen == 0) begin
            fail("no FFT sample was checked");
        end
        for (int s = 0; s < STREAMS; s++) begin
            if (frm_prbs[s] == 0) begin
                fail($sformatf("stream %0d sent no PRB in the whole run", s));
            end
        end
        prb_counts = "";
        for (int s = 0; s < STREAMS; s++) begin
            prb_counts = {prb_counts, $sformatf(" %0d", frm_prbs[s])};
        end
        $display("test %s: %0d samples, %0d bins, PRBs per stream%s, %0d bin stall and %0d framer stall cycles",
                 test_name, samples_seen, bins_taken, prb_counts, bin_stall_cycles, frm_stall_cycles);
        $display("test %s: %0d of %0d stream samples saturated", test_name, lanes_saturated, lanes_checked);
    endtask

    // common bring-up: both resets, PRB count, bank 1 loaded and armed, AGC and enables
    task automatic bring_up(int prbs, logic [15:0] enables, coefficient_set_t set);
        power_up();
        reg_read(ADDR_NODE_ID);
        reg_write(ADDR_PRB_COUNT, 16'(prbs));
        load_next_bank(set);
        reg_write(ADDR_STREAM_ENABLE, 16'(enables));
    endtask
