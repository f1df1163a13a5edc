// Runs of uplink_dfe_tb, one task per +test= name

    // sustained workload: air rate, full symbols, bins back to back
    task automatic test_workload();
        longint first_mark;
        real sample_interval;
        real prb_interval;
        real interval_sum;
        int interval_count;

        watchdog_cycles = 90000;
        ddc_hold_data = 1'b1;
        for (int s = 0; s < STREAMS; s++) begin
            ddc_amplitude[s] = 2200 + 500 * s;
            ddc_amplitude_next[s] = ddc_amplitude[s];
            plan.stream_symbol[s] = 0;
        end
        bring_up(FULL_PRBS, ALL_STREAMS, stimulus::halfband());
        for (int s = 0; s < STREAMS; s++) begin
            program_agc(s, 1000 - 40 * s, 60 * s - 90, 8);
        end

        record_prb_times = 1'b1;
        plan.amplitude = 3000;
        queue_symbols(1, ORDER_NATURAL, FULL_PRBS, 1'b0);
        queue_symbols(1, ORDER_NATURAL, FULL_PRBS, 1'b0);

        ddc_start(DDC_AIR_RATE);
        start_symbol(PARITY_ANY);
        first_mark = ddc_beats;
        settle();
        check_status();

        // a symbol of 8768 input samples
        wait_beats(first_mark + 8767 - ddc_beats);
        start_symbol(PARITY_EVEN);
        settle();
        check_status();
        wait_beats(64);

        drain_bins();

        sample_interval = real'(beat_last_cycle - beat_first_cycle) / real'(beats_offered - 1);
        interval_sum = 0.0;
        interval_count = 0;
        for (int s = 0; s < STREAMS; s++) begin
            for (int prb = 0; prb < FULL_PRBS; prb++) begin
                if (prb_leave_cycle[s][0][prb] >= 0 && prb_leave_cycle[s][1][prb] >= 0) begin
                    interval_sum += real'(prb_leave_cycle[s][1][prb] - prb_leave_cycle[s][0][prb]);
                    interval_count++;
                end
            end
        end
        if (interval_count != STREAMS * FULL_PRBS) begin
            fail($sformatf("only %0d PRBs left in both symbols", interval_count));
        end else begin
            // one symbol apart, so each difference spans FULL_PRBS intervals of its stream
            prb_interval = interval_sum / interval_count / FULL_PRBS;
            $display("FIGURE sample_interval_cycles %0.4f", sample_interval);
            $display("FIGURE stream_prb_interval_cycles %0.2f", prb_interval);
        end
        if (bin_stall_cycles != 0) begin
            $display("note: the bin port stalled for %0d cycles", bin_stall_cycles);
        end
        finish_test();
    endtask

    // natural, ascending and shuffled orders, streams mixed per PRB, long framer stalls
    task automatic test_orders();
        longint start;

        watchdog_cycles = 250000;
        bring_up(SHORT_PRBS, ALL_STREAMS, stimulus::halfband());
        program_agc(0, 1024, 0, LOW_TARGET);
        program_agc(1, 700, 300, LOW_TARGET);
        program_agc(LAST_STREAM, -1024, 0, LOW_TARGET + 1);
        ddc_start(DDC_FIXED, 4);
        start_symbol(PARITY_ANY);

        // 22 symbols of 25 PRBs per stream: every queue slot is reused while the queues are full
        for (int k = 0; k < 22; k++) begin
            queue_symbols(1, (k % 3 == 2) ? ORDER_SHUFFLED : ((k % 2 == 1) ? ORDER_ASCENDING : ORDER_NATURAL),
                          SHORT_PRBS, 1'b1);
        end

        // Hold the framer until the queues are full and the bin port stalls,
        // then let it take a beat in about 3% of cycles, slower than bins come,
        // so the queues stay full while PRBs leave, then stall it in long stretches.
        framer_mode = FRAMER_HOLD;
        start = cycle;
        while (bin_queue.size() > 0) begin
            run_symbol(40);
            if (framer_mode == FRAMER_HOLD && (bin_stall_cycles > 500 || cycle - start > 30000)) begin
                framer_percent = 3;
                framer_mode = FRAMER_RANDOM;
                start = cycle;
            end
            if (framer_mode == FRAMER_RANDOM && cycle - start > 6000) begin
                framer_stall_max = 600;
                framer_run_max = 120;
                framer_mode = FRAMER_STALLS;
            end
        end
        if (bin_stall_cycles == 0) begin
            fail("the bin port never stalled, so the full-queue case was not reached");
        end

        // Each stream alone fills its queue and is then read slowly while its
        // bins keep coming, which the shared bin port cannot do with all streams.
        framer_mode = FRAMER_ALWAYS;
        wait_prbs_sent(20000);
        for (int s = 0; s < STREAMS; s++) begin
            longint stalls_before;
            stalls_before = bin_stall_cycles;
            queue_symbols(13, ORDER_NATURAL, SHORT_PRBS, 1'b0, 1 << s);
            framer_mode = FRAMER_HOLD;
            start = cycle;
            while (bin_stall_cycles - stalls_before < 200 && cycle - start < 20000) begin
                run_symbol(40);
            end
            if (bin_stall_cycles == stalls_before) begin
                fail($sformatf("stream %0d alone never filled its queue", s));
            end
            framer_percent = 3;
            framer_mode = FRAMER_RANDOM;
            while (bin_queue.size() > 0) begin
                run_symbol(40);
            end
            framer_mode = FRAMER_ALWAYS;
            wait_prbs_sent(20000);
        end
        settle();
        check_status();
        finish_test();
    endtask

    // A core reset in mid-traffic with a write open on the ring. The first
    // strobe after it falls on a beat that would have been even or odd.
    task automatic core_reset_in_traffic(bit even_first_strobe);
        longint release_cycle;
        int resets_before;

        run_symbol(40);
        wait_beats(12);
        resets_before = core_reset_count;
        fork
            reg_write(agc_address(0, AGC_TARGET), 16'd3);
            begin
                while (!ring_in_valid) begin
                    @(negedge ring_clk);
                end
                repeat (6) begin
                    @(negedge ring_clk);
                end
                // bins stop once the reset holds the port, so one waits through it
                fork
                    begin
                        repeat (4) begin
                            @(negedge clk);
                        end
                        bin_pause = 1'b1;
                    end
                join_none
                core_reset_hold(24, release_cycle);
                // A beat in the first cycle after the reset and one 3 cycles
                // later, which is early only if the first was taken.
                ddc_restart_at(release_cycle + 9);
                ddc_extra_cycles = '{release_cycle + 2, release_cycle + 5};
            end
        join
        if (core_reset_count == resets_before) begin
            fail("core reset did not act");
        end

        // a ring access in the first ring cycle after the reset ends
        wait_cycle(release_cycle + 2);
        reg_write(ADDR_PRB_COUNT, 16'(SHORT_PRBS));
        repeat (8) begin
            @(negedge ring_clk);
        end
        reg_read(agc_address(0, AGC_TARGET));
        reg_write(ADDR_PRB_COUNT, 16'(SHORT_PRBS));
        reg_read(ADDR_ERROR);
        load_next_bank(stimulus::halfband());
        program_agc(0, 1024, 0, LOW_TARGET);
        program_agc(1, 800, 200, LOW_TARGET);
        program_agc(2, 1100, -100, LOW_TARGET + 1);
        reg_write(ADDR_STREAM_ENABLE, ALL_STREAMS);
        bin_pause = 1'b0;

        start_symbol(even_first_strobe ? PARITY_EVEN : PARITY_ODD);
        wait_beats(39);
        run_symbol(40);
        settle();
        check_status();
    endtask

    // A ring reset in mid-traffic withdraws an open coefficient write. A
    // packet offered during the reset is dropped, and one in the first
    // cycle after it is taken.
    task automatic ring_reset_in_traffic();
        longint sent_cycle;
        longint release_ring_cycle;
        logic [15:0] address;
        logic [15:0] old_value;
        logic [15:0] new_value;
        logic [15:0] read_back;
        int bank;

        ring_raw(ring_packet(2'd0, OWN_NODE, ADDR_NODE_ID, 16'h0, 8'h0), 3, sent_cycle);
        ring_expect_silence(30, "short packet");
        ring_error_image[1] = 1'b1;
        reg_read(ADDR_RING_ERROR);

        bank = front.active_bank ? 0 : 1;
        address = (bank == 0 ? ADDR_COEF0 : ADDR_COEF1) + 16'd4;
        old_value = front.coef[bank][4];
        new_value = old_value ^ 16'h5a5a;
        ring_raw(ring_packet(2'd1, OWN_NODE, address, new_value, 8'h0), 6, sent_cycle);
        ring_rst_n = 1'b0;
        repeat (3) begin
            @(negedge ring_clk);
        end
        ring_raw(ring_packet(2'd0, OWN_NODE, ADDR_NODE_ID, 16'h0, 8'h0), 6, sent_cycle);
        ring_rst_n = 1'b1;
        release_ring_cycle = ring_cycle;
        @(negedge ring_clk);
        if (ring_cycle != release_ring_cycle + 1) begin
            fail("ring reset release lost its cycle");
        end

        // first byte lands in release_ring_cycle + 2, the first cycle out of reset
        reg_write(agc_address(2, AGC_TARGET), 16'd9);
        reg_read(ADDR_RING_ERROR);
        reg_read_raw(address, read_back);
        if (read_back !== old_value && read_back !== new_value) begin
            fail($sformatf("withdrawn write left %h at %h, neither %h nor %h", read_back, address, old_value, new_value));
        end
        front.coef[bank][4] = read_back;
        reg_write(ADDR_BANK_SWAP, 16'h0001);
        run_symbol(40);
        run_symbol(40);
        settle();
        check_status();
    endtask

    // A core reset while every queue is full, the bin port is held off and the
    // framer has taken the first beat of a PRB but not its second. The reset
    // clears the queues and the half-sent PRB, and each stream then drops its
    // bins until a new symbol begins.
    task automatic core_reset_queues_full();
        longint release_cycle;
        longint stalls_before;
        longint start;
        int framer_mode_before;
        int tries;

        drain_bins();
        framer_mode_before = framer_mode;
        framer_mode = FRAMER_HOLD;
        queue_symbols(6, ORDER_NATURAL, SHORT_PRBS, 1'b1);
        stalls_before = bin_stall_cycles;
        start = cycle;
        while (bin_stall_cycles - stalls_before < 300 && cycle - start < 30000) begin
            run_symbol(40);
        end
        if (bin_stall_cycles == stalls_before) begin
            fail("the queues never filled ahead of the core reset");
        end

        // one beat through, so that the reset finds a PRB half sent
        tries = 0;
        while (!frm_half_held && tries < 8) begin
            while (!seen_frm_valid) begin
                @(negedge clk);
            end
            framer_mode = FRAMER_ALWAYS;
            @(negedge clk);
            framer_mode = FRAMER_HOLD;
            repeat (2) begin
                @(negedge clk);
            end
            tries++;
        end
        if (!frm_half_held) begin
            fail("the framer took no single beat ahead of the core reset");
        end

        bin_pause = 1'b1;
        core_reset_hold(16, release_cycle);
        wait_cycle(release_cycle + 2);
        framer_mode = framer_mode_before;
        reg_write(ADDR_PRB_COUNT, 16'(SHORT_PRBS));
        load_next_bank(stimulus::halfband());
        program_agc(0, 1024, 0, LOW_TARGET);
        program_agc(1, 800, 200, LOW_TARGET);
        program_agc(2, 1100, -100, LOW_TARGET + 1);
        reg_write(ADDR_STREAM_ENABLE, ALL_STREAMS);
        bin_pause = 1'b0;
        queue_symbols(2, ORDER_ASCENDING, SHORT_PRBS, 1'b1);

        start_symbol(PARITY_ANY);
        wait_beats(39);
        while (bin_queue.size() > 0) begin
            run_symbol(40);
        end
        drain_bins();
        settle();
        check_status();
        for (int s = 0; s < STREAMS; s++) begin
            if (frm_prbs_since_reset[s] == 0) begin
                fail($sformatf("stream %0d sent no PRB after the reset with full queues", s));
            end
        end
    endtask

    // Marks the beat at first_beat with a strobe lead cycles ahead of it, and
    // reports whether fft_out_sym_start came with that beat's sample exactly
    // LATENCY cycles later.
    task automatic strobe_ahead(int lead, int parity, longint first_beat, string what);
        int errors_before;
        longint marked;

        errors_before = error_count;
        strobe_parity = parity;
        strobe_slot = 0;
        strobe_lead = lead;
        strobe_done = 1'b0;
        strobe_request = 1'b1;
        while (!strobe_done) begin
            @(negedge clk);
        end
        strobe_done = 1'b0;
        strobe_lead = 0;
        marked = marked_beat_cycle;
        if (first_beat >= 0 && marked != first_beat) begin
            fail($sformatf("strobe %0d cycles ahead marked the beat at cycle %0d, not %0d", lead, marked, first_beat));
        end
        wait_cycle(marked + LATENCY + LATE_LIMIT + 1);
        if (sym_start_beat_cycle != marked || sym_start_latency != LATENCY) begin
            fail($sformatf("fft_out_sym_start for the beat at cycle %0d not seen %0d cycles later", marked, LATENCY));
        end
        wait_beats(30);
        $display("strobe %0d cycles ahead of %0s (beat at cycle %0d): fft_out_sym_start on its sample %0d cycles later, samples matched: %0s",
                 lead, what, marked, sym_start_latency, error_count == errors_before ? "pass" : "FAIL");
    endtask

    // A core reset acts in the very cycle in which a sample would leave, for
    // odd leads the sample of a marked beat. The first beat after the reset is
    // then marked by a strobe in its own cycle or 1, 2 or 3 cycles ahead, with
    // a bank swap armed.
    task automatic first_symbol_after_reset(int lead);
        longint release_cycle;
        longint first_beat;
        longint even_beat;

        if (lead % 2 == 1) begin
            start_symbol();
            even_beat = marked_beat_cycle;
        end else begin
            wait_beats(1);
            while (next_beat_even) begin
                wait_beats(1);
            end
            even_beat = last_even_cycle;
        end
        wait_cycle(even_beat + LATENCY - 2);
        rst_n = 1'b0;
        ddc_mode = DDC_OFF;
        repeat (12) begin
            @(negedge clk);
        end
        rst_n = 1'b1;
        release_cycle = cycle;
        wait_cycle(release_cycle + 2);
        reg_write(ADDR_PRB_COUNT, 16'(SHORT_PRBS));
        load_next_bank(stimulus::random_set(12000));
        reg_write(ADDR_STREAM_ENABLE, ALL_STREAMS);
        @(negedge clk);
        first_beat = cycle + 6;
        ddc_spacing = 4;
        ddc_restart_at(first_beat);
        ddc_mode = DDC_FIXED;
        strobe_ahead(lead, PARITY_ANY, first_beat, "the first beat after a core reset");
    endtask

    // A short core reset while beats keep coming every 4 cycles. rst_n goes low
    // for low_cycles cycles, starting due cycles before a sample would leave.
    // With one cycle and due 3, the core is in reset for a single cycle and the
    // sample would leave in the first cycle after it. Beats go on through the
    // reset to idle streams, so any sample before the next marked beat fails.
    task automatic short_core_reset(int low_cycles, int due, int lead);
        longint even_beat;
        longint release_cycle;
        int errors_before;
        int resets_before;
        bit sample_due;

        errors_before = error_count;
        resets_before = core_reset_count;
        wait_beats(1);
        while (next_beat_even) begin
            wait_beats(1);
        end
        even_beat = last_even_cycle;
        sample_due = 1'b0;
        foreach (front.expected[i]) begin
            sample_due |= front.expected[i].beat_cycle == even_beat && front.expected[i].lane_valid != '0;
        end
        if (!sample_due) begin
            fail($sformatf("no sample expected for the even beat at cycle %0d ahead of the short reset", even_beat));
        end

        wait_cycle(even_beat + LATENCY - due);
        rst_n = 1'b0;
        repeat (low_cycles) begin
            @(negedge clk);
        end
        rst_n = 1'b1;
        release_cycle = cycle;
        wait_cycle(release_cycle + 2);
        if (core_reset_count != resets_before + 1) begin
            fail($sformatf("rst_n low for %0d cycles did not reset the core", low_cycles));
        end

        // streams stay idle until the next marked beat
        load_next_bank(stimulus::random_set(12000));
        reg_write(ADDR_STREAM_ENABLE, ALL_STREAMS);
        strobe_ahead(lead, PARITY_ANY, -1, "the first marked beat after a short core reset");
        $display("rst_n low %0d cycles from cycle %0d, %0d cycles before the sample of the beat at cycle %0d was due: no sample until the next marked beat, samples matched: %0s",
                 low_cycles, even_beat + LATENCY - due, due, even_beat, error_count == errors_before ? "pass" : "FAIL");
    endtask

    task automatic test_resets();
        watchdog_cycles = 150000;
        bring_up(SHORT_PRBS, ALL_STREAMS, stimulus::halfband());
        program_agc(0, 1024, 0, LOW_TARGET);
        program_agc(1, 800, 200, LOW_TARGET);
        program_agc(2, 1100, -100, LOW_TARGET + 1);
        framer_mode = FRAMER_RANDOM;
        framer_percent = 70;
        queue_symbols(16, ORDER_NATURAL, SHORT_PRBS, 1'b1);
        ddc_start(DDC_AIR_RATE);
        start_symbol(PARITY_ANY);
        wait_beats(39);
        run_symbol(40);
        settle();
        check_status();

        core_reset_in_traffic(1'b1);
        core_reset_in_traffic(1'b0);

        // a later strobe on an odd beat
        run_symbol(40, PARITY_ODD);
        settle();
        reg_read(ADDR_ERROR);
        reg_write(ADDR_ERROR, 16'h007f);
        reg_read(ADDR_ERROR);

        ring_reset_in_traffic();
        core_reset_queues_full();

        drain_bins();
        for (int lead = 0; lead <= 3; lead++) begin
            first_symbol_after_reset(lead);
        end

        // short resets, the due sample during or just after them
        short_core_reset(1, 3, 0);
        short_core_reset(1, 4, 1);
        short_core_reset(1, 5, 2);
        short_core_reset(2, 3, 3);
        short_core_reset(2, 4, 0);
        short_core_reset(3, 3, 1);
        short_core_reset(3, 5, 2);
        reg_write(ADDR_PRB_COUNT, 16'(SHORT_PRBS));
        ddc_restart_at(cycle + 2);
        ddc_mode = DDC_AIR_RATE;
        prime_bins();

        queue_symbols(2, ORDER_ASCENDING, SHORT_PRBS, 1'b1);
        while (bin_queue.size() > 0) begin
            run_symbol(40);
        end
        finish_test();
        if (core_reset_count != 14 || ring_reset_count != 1) begin
            fail($sformatf("expected 14 core resets and 1 ring reset, saw %0d and %0d",
                           core_reset_count, ring_reset_count));
        end
        if (bins_first_cycle_taken < 2 || beats_first_cycle_after_reset < 2) begin
            fail($sformatf("bins taken %0d and beats %0d in the first cycle after a core reset, not 2 each",
                           bins_first_cycle_taken, beats_first_cycle_after_reset));
        end
        for (int s = 0; s < STREAMS; s++) begin
            if (frm_prbs_since_reset[s] == 0) begin
                fail($sformatf("stream %0d sent no PRB after the last core reset", s));
            end
        end
    endtask

    // bank swap, and writes refused by the active and the armed bank
    task automatic test_swap();
        watchdog_cycles = 100000;
        bring_up(SHORT_PRBS, ALL_STREAMS, stimulus::halfband());
        for (int s = 0; s < STREAMS; s++) begin
            program_agc(s, 1024, 0, LOW_TARGET);
        end
        reg_read(ADDR_BANK_STATUS);
        queue_symbols(3, ORDER_ASCENDING, SHORT_PRBS, 1'b1);
        ddc_start(DDC_AIR_RATE);
        start_symbol(PARITY_ANY);
        settle();
        reg_read(ADDR_BANK_STATUS);

        program_bank(0, stimulus::random_set(6000));
        reg_write(ADDR_COEF1 + 16'd3, 16'h1234);
        reg_read(ADDR_COEF1 + 16'd3);
        reg_read(ADDR_ERROR);
        reg_write(ADDR_ERROR, 16'h0004);
        reg_read(ADDR_ERROR);

        // armed: both banks refuse writes and a second arm changes nothing
        reg_write(ADDR_BANK_SWAP, 16'h0001);
        reg_read(ADDR_BANK_STATUS);
        reg_write(ADDR_COEF0 + 16'd5, 16'h0bad);
        reg_write(ADDR_COEF1 + 16'd5, 16'h0bad);
        reg_write(ADDR_BANK_SWAP, 16'h0001);
        reg_write(ADDR_BANK_SWAP, 16'h0000);
        reg_read(ADDR_BANK_SWAP);
        reg_read(ADDR_BANK_STATUS);
        reg_read(ADDR_ERROR);
        if (front.active_bank != 1'b1 || !front.swap_pending) begin
            fail("swap not pending on bank 0 before the boundary");
        end

        start_symbol();
        settle();
        reg_read(ADDR_BANK_STATUS);
        if (front.active_bank != 1'b0) begin
            fail("swap did not land at the marked beat");
        end
        for (int j = 0; j < 13; j++) begin
            reg_read(ADDR_COEF0 + 16'(j));
            reg_read(ADDR_COEF1 + 16'(j));
        end
        wait_beats(20);

        // back and forth with fresh sets, and once with none
        for (int k = 0; k < 4; k++) begin
            if (k == 2) begin
                reg_write(ADDR_BANK_SWAP, 16'h0001);
            end else begin
                load_next_bank(k == 3 ? stimulus::halfband() : stimulus::random_set(9000));
            end
            reg_read(ADDR_BANK_STATUS);
            start_symbol();
            wait_beats(30);
            reg_read(ADDR_BANK_STATUS);
        end

        // A swap marked by a strobe in the beat's cycle or up to 3 cycles
        // ahead, while the slot before it still reads its coefficients. Every
        // coefficient differs between the banks, so a single one taken from
        // the wrong bank shows in the samples.
        for (int lead = 0; lead <= 3; lead++) begin
            coefficient_set_t set;
            int bank;
            bank = front.active_bank ? 0 : 1;
            set = stimulus::random_set(9000);
            for (int j = 0; j < 13; j++) begin
                while (set[j] == front.coef[!bank][j] || set[j] == front.coef[bank][j]) begin
                    set[j] = 16'(int'($urandom_range(18000)) - 9000);
                end
            end
            load_next_bank(set);
            strobe_ahead(lead, PARITY_EVEN, -1, "a bank swap");
            reg_read(ADDR_BANK_STATUS);
            if (front.active_bank != bank) begin
                fail($sformatf("bank %0d not active after the swap", bank));
            end
        end
        reg_write(ADDR_ERROR, 16'h00ff);
        finish_test();
    endtask

    function automatic int leading_one(longint value);
        for (int b = 62; b >= 0; b--) begin
            if (value[b]) begin
                return b;
            end
        end
        return 0;
    endfunction

    task automatic read_agc_value(int stream, int offset, output logic [15:0] value);
        reg_read_raw(agc_address(stream, offset), value);
    endtask

    // Every stream changes its programmed value from (2047, 0) to (0, 2047),
    // I first and Q second, with a gain law between the two writes. Only the
    // commit makes the staged values live, and it lands at the next marked beat.
    task automatic agc_commit_check();
        int target_old [STREAMS];
        int target_new [STREAMS];
        int errors_before;
        logic [7:0] status;
        logic [15:0] value;
        logic [15:0] gain_i;
        logic [15:0] gain_q;

        // two symbols of one amplitude, so the laws below see a steady power
        for (int s = 0; s < STREAMS; s++) begin
            amplitude_at_next_mark(s, 2500 + 400 * s);
        end
        run_symbol(40);
        run_symbol(40);
        settle();

        // (2047, 0) committed, with a target for a shift of about 10
        for (int s = 0; s < STREAMS; s++) begin
            target_old[s] = leading_one(front.power_last[s]) / 2 - 10;
            target_old[s] = target_old[s] < 0 ? 0 : target_old[s];
            target_new[s] = target_old[s] + 1;
            program_agc(s, 2047, 0, target_old[s]);
            reg_read(agc_address(s, AGC_COMMIT));
        end
        run_symbol(40);
        settle();

        // I first, then a boundary: the law still uses (2047, 0)
        errors_before = error_count;
        for (int s = 0; s < STREAMS; s++) begin
            reg_read(agc_address(s, AGC_COMMIT));
            reg_write(agc_address(s, AGC_PROG_I), 16'h0000);
            reg_read(agc_address(s, AGC_PROG_I));
        end
        run_symbol(40);
        settle();
        for (int s = 0; s < STREAMS; s++) begin
            check_agc_registers(s);
            read_agc_value(s, AGC_GAIN_I, gain_i);
            read_agc_value(s, AGC_GAIN_Q, gain_q);
            if (gain_i == 16'h0 && gain_q == 16'h0) begin
                fail($sformatf("stream %0d shows a zero gain after a law between the staged I and Q writes", s));
            end
        end

        // Q and the target, then another boundary without a commit
        for (int s = 0; s < STREAMS; s++) begin
            reg_write(agc_address(s, AGC_PROG_Q), 16'd2047);
            reg_write(agc_address(s, AGC_TARGET), 16'(target_new[s]));
        end
        run_symbol(40);
        settle();
        for (int s = 0; s < STREAMS; s++) begin
            check_agc_registers(s);
        end
        $display("agc staged I written alone, then Q and target, with a gain law after each: live gain kept (2047, 0) and the old target, never zero: %0s",
                 error_count == errors_before ? "pass" : "FAIL");

        // commit, then refused writes and a second commit while it is pending
        errors_before = error_count;
        for (int s = 0; s < STREAMS; s++) begin
            reg_write(agc_address(s, AGC_COMMIT), 16'h0001);
            read_agc_value(s, AGC_COMMIT, value);
            if (value != 16'h0001) begin
                fail($sformatf("stream %0d AGC_COMMIT reads %h while pending", s, value));
            end
            for (int offset = AGC_PROG_I; offset <= AGC_TARGET; offset++) begin
                reg_access(1'b1, agc_address(s, offset), 16'h0123, status, value);
                if (status != STATUS_REFUSED) begin
                    fail($sformatf("stream %0d staged write of %h answered %0d while the commit is pending",
                                   s, agc_address(s, offset), status));
                end
                reg_read(agc_address(s, offset));
            end
            reg_write(agc_address(s, AGC_COMMIT), 16'h0001);
            reg_read(agc_address(s, AGC_COMMIT));
            check_agc_registers(s);
        end
        reg_read_raw(ADDR_ERROR, value);
        if (!value[ERR_AGC_REFUSED]) begin
            fail("ERROR.agc_refused not set by staged writes while a commit is pending");
        end
        reg_read(ADDR_ERROR);
        $display("agc commit pending: AGC_COMMIT reads 1, staged writes refused and kept, agc_refused set: %0s",
                 error_count == errors_before ? "pass" : "FAIL");

        // the commit lands at the next marked beat, with the target
        errors_before = error_count;
        start_symbol();
        settle();
        for (int s = 0; s < STREAMS; s++) begin
            check_agc_registers(s);
            reg_read(agc_address(s, AGC_COMMIT));
            read_agc_value(s, AGC_GAIN_I, gain_i);
            read_agc_value(s, AGC_GAIN_Q, gain_q);
            if (gain_i != 16'h0 || gain_q == 16'h0) begin
                fail($sformatf("stream %0d gain I %h Q %h after committing (0, 2047)", s, gain_i, gain_q));
            end
        end

        // the second commit left nothing pending: a staged write is taken and stays staged
        for (int s = 0; s < STREAMS; s++) begin
            reg_write(agc_address(s, AGC_PROG_I), 16'd700);
            reg_write(agc_address(s, AGC_TARGET), 16'(target_old[s]));
        end
        run_symbol(40);
        settle();
        for (int s = 0; s < STREAMS; s++) begin
            check_agc_registers(s);
            reg_read(agc_address(s, AGC_COMMIT));
        end
        reg_write(ADDR_ERROR, 16'h0001 << ERR_AGC_REFUSED);
        reg_read(ADDR_ERROR);
        $display("agc commit landed at the next marked beat with the target, and a second commit had no effect: %0s",
                 error_count == errors_before ? "pass" : "FAIL");
    endtask

    // the programmed value whose product with magnitude gives gain, or -4096 if none does
    function automatic int prog_for_gain(int magnitude, int gain);
        for (int prog = -2048; prog < 2048; prog++) begin
            if ((magnitude * prog) >>> 12 == gain) begin
                return prog;
            end
        end
        return -4096;
    endfunction

    // Every stream's applied gain, I and Q, steps through values that give each
    // radix-4 digit position every 3-bit window it can have. The input is a
    // constant (2800, 800) through the centre tap alone, so every filter output
    // is exactly (1400, 400). A symbol of 1024 beats then has a power just above
    // 2^30, the gain law takes the largest magnitude (4064), and target 7 gives
    // shift 8, where no sample saturates and a single wrong digit still moves
    // the output. The symbols are long enough for the ring accesses between
    // them, and each lasts exactly 1024 beats, so every law sees that power.
    localparam int SWEEP_BEATS = 1024;
    localparam longint SWEEP_POWER = 512 * (1400 * 1400 + 400 * 400);

    task automatic agc_digit_sweep();
        coefficient_set_t centre;
        int digit_gains [8] = '{1546, 496, 1341, -109, 838, -923, -1880, -1313};
        int errors_before;
        int want_i [STREAMS];
        int want_q [STREAMS];
        longint mark_beats;

        centre = stimulus::constant_set(16'h0);
        centre[12] = 16'd16384;
        load_next_bank(centre);
        for (int s = 0; s < STREAMS; s++) begin
            ddc_constant[s] = {16'd800, 16'd2800};
        end
        ddc_pattern = PATTERN_CONSTANT;
        start_symbol();
        mark_beats = ddc_beats;
        for (int k = 0; k < 2; k++) begin
            wait_beats(mark_beats + SWEEP_BEATS - 1 - ddc_beats);
            start_symbol();
            mark_beats = ddc_beats;
        end
        settle();

        errors_before = error_count;
        for (int s = 0; s < STREAMS; s++) begin
            if (front.power_last[s] != SWEEP_POWER) begin
                fail($sformatf("digit sweep: stream %0d power %0d, not the planned %0d", s, front.power_last[s],
                               SWEEP_POWER));
            end
        end
        for (int j = 0; j <= $size(digit_gains); j++) begin
            for (int s = 0; s < STREAMS; s++) begin
                want_i[s] = j == $size(digit_gains) ? -2032 : digit_gains[(j + s) % $size(digit_gains)];
                want_q[s] = j == $size(digit_gains) ? 2031 : digit_gains[(j + s + 3) % $size(digit_gains)];
                program_agc(s, prog_for_gain(4064, want_i[s]), prog_for_gain(4064, want_q[s]), 7);
            end
            wait_beats(mark_beats + SWEEP_BEATS - 1 - ddc_beats);
            start_symbol();
            mark_beats = ddc_beats;
            settle();
            for (int s = 0; s < STREAMS; s++) begin
                if (front.gain_i[s] != want_i[s] || front.gain_q[s] != want_q[s] || front.gain_shift[s] != 8) begin
                    fail($sformatf("digit sweep: stream %0d law gave gain (%0d, %0d) shift %0d, not (%0d, %0d) shift 8",
                                   s, front.gain_i[s], front.gain_q[s], front.gain_shift[s], want_i[s], want_q[s]));
                end
            end
        end
        check_status();
        ddc_pattern = PATTERN_NOISE;
        $display("agc gain digits: %0d gain pairs per stream at shift 8 without saturation, samples matched: %0s",
                 $size(digit_gains) + 1, error_count == errors_before ? "pass" : "FAIL");
    endtask

    // Every stream's gain law reads each of the 64 entries of the inverse square
    // root table once. With only the centre tap at one half, a slot's output is
    // half the odd sample taken 12 slots earlier, so symbols of one slot each
    // give the law a power of exactly that output squared. Each planned power is
    // the first square inside the interval of its table index, at a leading one
    // of 20 or 21, and the one sample of the symbol that starts the law shows the
    // magnitude read.
    localparam int TABLE_LAG = 12;

    task automatic agc_table_sweep();
        coefficient_set_t centre;
        int root [64];
        int order [STREAMS][64];
        int errors_before;
        logic [32*STREAMS-1:0] beat;

        for (int k = 0; k < 64; k++) begin
            int lead;
            longint low;
            longint width;
            lead = k < 32 ? 20 : 21;
            width = longint'(1) << (lead - 5);
            low = (longint'(1) << lead) + (k % 32) * width;
            root[k] = $rtoi($sqrt(real'(low)));
            while (longint'(root[k]) * root[k] < low) begin
                root[k]++;
            end
            if (longint'(root[k]) * root[k] >= low + width) begin
                fail($sformatf("table sweep: no square inside the interval of index %0d", k));
            end
        end
        for (int s = 0; s < STREAMS; s++) begin
            for (int i = 0; i < 64; i++) begin
                order[s][i] = (i + 21 * s) % 64;
            end
        end

        errors_before = error_count;
        centre = stimulus::constant_set(16'h0);
        centre[12] = 16'd16384;
        load_next_bank(centre);
        for (int s = 0; s < STREAMS; s++) begin
            program_agc(s, 2047 - 300 * s, 500 * s - 600, 0);
        end
        start_symbol();

        // Odd beats carry the planned outputs, doubled, and even beats zeros. The
        // odd beats after the plan keep a sample in the symbol of the last law.
        for (int i = 0; i <= 64 + TABLE_LAG + 1; i++) begin
            beat = '0;
            for (int s = 0; s < STREAMS; s++) begin
                beat[32*s +: 16] = i < 64 ? 16'(2 * root[order[s][i]]) : 16'd3000;
            end
            ddc_script.push_back(beat);
            ddc_script.push_back('0);
        end
        wait_beats(1);

        for (int m = 1; m <= 64 + TABLE_LAG + 1; m++) begin
            run_symbol(2);
            if (m > TABLE_LAG && m <= 64 + TABLE_LAG) begin
                for (int s = 0; s < STREAMS; s++) begin
                    longint want;
                    want = longint'(root[order[s][m - TABLE_LAG - 1]]) * root[order[s][m - TABLE_LAG - 1]];
                    if (front.power_last[s] != want) begin
                        fail($sformatf("table sweep: stream %0d law %0d ran on power %0d, not the planned %0d",
                                       s, m, front.power_last[s], want));
                    end
                end
            end
        end
        ddc_script.delete();
        $display("agc table: %0d gain laws per stream, one on each entry of the inverse square root table, samples matched: %0s",
                 64, error_count == errors_before ? "pass" : "FAIL");
    endtask

    // traffic stopped and drained, then a core reset
    task automatic quiet_core_reset();
        longint release_cycle;
        ddc_mode = DDC_OFF;
        drain_bins();
        core_reset_hold(4, release_cycle);
        wait_cycle(release_cycle + 2);
    endtask

    // every stream's input at (1000, -700), beats every 4 cycles from 4 cycles on
    task automatic start_constant_input();
        for (int s = 0; s < STREAMS; s++) begin
            ddc_constant[s] = {16'(-700), 16'(1000)};
        end
        ddc_pattern = PATTERN_CONSTANT;
        ddc_spacing = 4;
        ddc_restart_at(cycle + 4);
        ddc_mode = DDC_FIXED;
    endtask

    // odd strobe 7 cycles after an even beat, noise on every stream
    task automatic agc_odd_strobe_noise();
        longint even_cycle;
        int errors_before;

        errors_before = error_count;
        load_next_bank(stimulus::random_set(4000));
        for (int s = 0; s < STREAMS; s++) begin
            program_agc(s, int'($urandom_range(4095)) - 2048, int'($urandom_range(4095)) - 2048, LOW_TARGET);
            amplitude_at_next_mark(s, 2000 + 1000 * s);
        end
        ddc_pattern = PATTERN_NOISE;
        ddc_spacing = 4;
        ddc_mode = DDC_FIXED;
        run_symbol(24);
        run_symbol(24);
        while (!next_beat_even) begin
            wait_beats(1);
        end
        odd_strobe_after_seven(1'b0, even_cycle);
        settle();
        check_status();
        run_symbol(24);
        settle();
        check_status();
        ddc_restart_at(cycle + 2);
        ddc_mode = DDC_AIR_RATE;
        $display("agc odd strobe 7 cycles after the even beat at cycle %0d, noise: slot kept, law on the whole symbol, samples matched: %0s",
                 even_cycle, error_count == errors_before ? "pass" : "FAIL");
    endtask

    // After a core reset, with only the centre tap at 32767 and every input at
    // (1000, -700), the first nonzero filter output is the 13th slot's, because
    // the centre tap reads the odd sample of 12 slots before. Symbols of 8 and 16
    // beats put that slot on the even beat after the second symbol, and the beat
    // 7 cycles later is marked as odd. The law there runs on that one slot's power.
    // The law on that power has L = 20 and f = 13, so ISQRT is 3435 and the gain
    // for a programmed 1024 is 3435 * 1024 / 4096, rounded down.
    localparam longint SEVEN_POWER = 1000 * 1000 + 700 * 700;
    localparam int SEVEN_GAIN = 858;

    task automatic agc_odd_strobe_centre();
        coefficient_set_t centre;
        longint even_cycle;
        int errors_before;

        errors_before = error_count;
        quiet_core_reset();
        centre = stimulus::constant_set(16'h0);
        centre[12] = 16'h7fff;
        load_next_bank(centre);
        reg_write(ADDR_STREAM_ENABLE, 16'h0001);
        start_constant_input();
        run_symbol(8, PARITY_ANY);
        run_symbol(16);
        odd_strobe_after_seven(1'b0, even_cycle);
        settle();

        reg_read(ADDR_ERROR);
        check_agc_registers(0);
        if (front.power_last[0] != SEVEN_POWER || front.gain_i[0] != SEVEN_GAIN || front.gain_q[0] != 0
            || front.gain_shift[0] != 0) begin
            fail($sformatf("centre tap case: model law on power %0d gave (%0d, %0d) shift %0d, not %0d and (%0d, 0) shift 0",
                           front.power_last[0], front.gain_i[0], front.gain_q[0], front.gain_shift[0],
                           SEVEN_POWER, SEVEN_GAIN));
        end
        wait_beats(16);
        $display("agc odd strobe 7 cycles after the even beat at cycle %0d, centre tap: law on power %0d, samples matched: %0s",
                 even_cycle, front.power_last[0], error_count == errors_before ? "pass" : "FAIL");
    endtask

    // The same 7 cycles between the first two marked beats after a core reset.
    // Only pair 0 is set, so the first slot's output is its own input. Target 0
    // gives shift 10, where the samples after the law show its gain unsaturated.
    task automatic agc_odd_strobe_first();
        coefficient_set_t pair;
        longint even_cycle;
        int errors_before;

        errors_before = error_count;
        quiet_core_reset();
        pair = stimulus::constant_set(16'h0);
        pair[0] = 16'h7fff;
        load_next_bank(pair);
        for (int s = 0; s < STREAMS; s++) begin
            program_agc(s, 1024, 0, 0);
        end
        reg_write(ADDR_STREAM_ENABLE, ALL_STREAMS);
        start_constant_input();
        odd_strobe_after_seven(1'b1, even_cycle);
        settle();

        reg_read(ADDR_ERROR);
        for (int s = 0; s < STREAMS; s++) begin
            check_agc_registers(s);
            if (front.power_last[s] != SEVEN_POWER || front.gain_i[s] != SEVEN_GAIN || front.gain_q[s] != 0
                || front.gain_shift[s] != 10) begin
                fail($sformatf("first marks case: stream %0d model law on power %0d gave (%0d, %0d) shift %0d",
                               s, front.power_last[s], front.gain_i[s], front.gain_q[s], front.gain_shift[s]));
            end
        end
        wait_beats(16);
        ddc_pattern = PATTERN_NOISE;
        $display("agc odd strobe 7 cycles after the first marked beat at cycle %0d: law on its slot's power, samples matched: %0s",
                 even_cycle, error_count == errors_before ? "pass" : "FAIL");
    endtask

    // gain law at symbol boundaries, most of them in an 8-cycle slot
    task automatic test_agc();
        int low [STREAMS];
        int high [STREAMS];
        int changes [STREAMS];
        int gain_before [STREAMS];
        int slot;
        int prog_i [4] = '{1024, 900, -700, 2047};
        int prog_q [4] = '{0, -300, 500, -2048};
        int target [4] = '{10, 8, 9, 6};

        watchdog_cycles = 260000;
        bring_up(SHORT_PRBS, ALL_STREAMS, stimulus::halfband());
        for (int s = 0; s < STREAMS; s++) begin
            program_agc(s, prog_i[s % 4], prog_q[s % 4], target[s % 4]);
        end
        queue_symbols(2, ORDER_NATURAL, SHORT_PRBS, 1'b1);
        for (int s = 0; s < STREAMS; s++) begin
            low[s] = 150 + 50 * s;
            high[s] = 9000 + 2500 * s;
            changes[s] = 0;
        end

        ddc_start(DDC_AIR_RATE);
        start_symbol(PARITY_ANY);
        settle();
        check_status();

        for (int k = 0; k < 10; k++) begin
            wait_beats(40);
            for (int s = 0; s < STREAMS; s++) begin
                amplitude_at_next_mark(s, (s + k) % 2 == 0 ? high[s] : low[s]);
            end
            for (int s = 0; s < STREAMS; s++) begin
                gain_before[s] = front.gain_i[s] * 65536 + front.gain_q[s] * 16 + front.gain_shift[s];
            end
            slot = (k == 4 || k == 7) ? 9 : 8;
            start_symbol(PARITY_EVEN, slot);
            settle();
            for (int s = 0; s < STREAMS; s++) begin
                if (front.gain_i[s] * 65536 + front.gain_q[s] * 16 + front.gain_shift[s] != gain_before[s]) begin
                    changes[s]++;
                end
            end
            check_status();
            if (k == 5) begin
                program_agc(0, 1500, -700, 7);
                program_agc(2, 600, 600, 11);
            end
        end
        for (int s = 0; s < STREAMS; s++) begin
            if (changes[s] < 5) begin
                fail($sformatf("stream %0d gain changed at only %0d of 10 boundaries", s, changes[s]));
            end
        end

        agc_commit_check();

        // Random programmed gains and targets, so the gain multipliers see every
        // digit pattern. The amplitude changes every other symbol, and in the
        // symbol after a change a low target keeps most samples below saturation,
        // where a wrong gain digit shows.
        for (int k = 0; k < 24; k++) begin
            for (int s = 0; s < STREAMS; s++) begin
                program_agc(s, int'($urandom_range(4095)) - 2048, int'($urandom_range(4095)) - 2048,
                            k % 2 == 1 ? int'($urandom_range(6, 0)) : int'($urandom_range(14, 4)));
                if (k % 2 == 0) begin
                    amplitude_at_next_mark(s, int'($urandom_range(12000, 100)));
                end
            end
            run_symbol(24);
        end
        settle();
        check_status();
        agc_digit_sweep();
        agc_table_sweep();
        agc_odd_strobe_noise();
        agc_odd_strobe_centre();
        agc_odd_strobe_first();
        finish_test();
    endtask

    // streams idle from reset, enabled later, idle across a core reset
    task automatic test_enable();
        longint release_cycle;

        watchdog_cycles = 120000;
        bring_up(SHORT_PRBS, ALL_STREAMS & ~(16'd1 << LAST_STREAM), stimulus::halfband());
        for (int s = 0; s < LAST_STREAM; s++) begin
            program_agc(s, 1024, 0, LOW_TARGET);
        end
        program_agc(LAST_STREAM, 800, 0, LOW_TARGET);
        queue_symbols(4, ORDER_ASCENDING, SHORT_PRBS, 1'b1);
        ddc_start(DDC_AIR_RATE);
        start_symbol(PARITY_ANY);
        wait_beats(39);
        run_symbol(40);
        settle();
        check_agc_registers(LAST_STREAM);

        // the last stream joins at the marked beat after the write, not before
        reg_write(ADDR_STREAM_ENABLE, ALL_STREAMS);
        wait_beats(10);
        run_symbol(40);
        run_symbol(40);
        settle();
        check_status();

        // Stream 0 idle for two symbols keeps its delay lines and gain. A
        // commit made while it is idle still lands at the next marked beat.
        reg_write(ADDR_STREAM_ENABLE, ALL_STREAMS & ~16'd1);
        run_symbol(40);
        program_agc(0, 1300, -400, 6);
        reg_read(agc_address(0, AGC_COMMIT));
        for (int s = 0; s < STREAMS; s++) begin
            amplitude_at_next_mark(s, s == 0 ? 200 : 5000);
        end
        run_symbol(40);
        settle();
        check_agc_registers(0);
        reg_read(agc_address(0, AGC_COMMIT));
        reg_write(agc_address(0, AGC_PROG_I), 16'd900);
        reg_write(ADDR_STREAM_ENABLE, ALL_STREAMS);
        run_symbol(40);
        run_symbol(40);
        settle();
        check_status();

        // two strobes between beats merge into one mark
        while (!(cycle == last_taken_cycle + 1 && next_beat_even)) begin
            @(negedge clk);
        end
        strobe_now = 1'b1;
        @(negedge clk);
        @(negedge clk);
        strobe_now = 1'b1;
        wait_beats(40);
        settle();
        check_status();

        // stream 1 idle through a core reset, then enabled
        reg_write(ADDR_STREAM_ENABLE, ALL_STREAMS & ~16'd2);
        run_symbol(40);
        run_symbol(40);
        bin_pause = 1'b1;
        core_reset_hold(20, release_cycle);
        ddc_restart_at(release_cycle + 2);
        repeat (8) begin
            @(negedge ring_clk);
        end
        reg_read(ADDR_STREAM_ENABLE);
        check_agc_registers(1);
        reg_write(ADDR_PRB_COUNT, 16'(SHORT_PRBS));
        load_next_bank(stimulus::halfband());
        reg_write(ADDR_STREAM_ENABLE, ALL_STREAMS);
        bin_pause = 1'b0;
        queue_symbols(2, ORDER_NATURAL, SHORT_PRBS, 1'b1);
        start_symbol(PARITY_ANY);
        wait_beats(39);
        run_symbol(40);
        run_symbol(40);
        settle();
        check_status();
        while (bin_queue.size() > 0) begin
            run_symbol(40);
        end
        finish_test();
    endtask

    // per stream: a skipped PRB, duplicates, PRBs out of range and broken framing
    function automatic void add_faulty_symbols(int s);
        int symbol;
        int dc;
        dc = (6 * SHORT_PRBS) / 12;

        for (int k = 0; k <= s % 2; k++) begin
            plan.add_symbol(s, plan.next_symbol(s), ORDER_NATURAL, SHORT_PRBS);
        end

        // one PRB missing, found when the next symbol starts
        symbol = plan.next_symbol(s);
        for (int p = 0; p < SHORT_PRBS; p++) begin
            if (p != 3 + s) begin
                plan.add_prb(s, symbol, p);
            end
        end

        // PRB 10 again after it left, and PRB 0 again once the symbol is complete
        symbol = plan.next_symbol(s);
        for (int p = 0; p < SHORT_PRBS; p++) begin
            plan.add_prb(s, symbol, p);
            if (p == 15) begin
                plan.add_prb(s, symbol, 10);
            end
        end
        plan.add_prb(s, symbol, 0);

        // PRB 15 again while it is held behind PRBs 1 to 14
        symbol = plan.next_symbol(s);
        plan.add_prb(s, symbol, 15);
        plan.add_prb(s, symbol, 0);
        plan.add_prb(s, symbol, 15);
        for (int p = 1; p < SHORT_PRBS; p++) begin
            if (p != 15) begin
                plan.add_prb(s, symbol, p);
            end
        end

        // PRBs at and far beyond the count
        symbol = plan.next_symbol(s);
        for (int p = 0; p < SHORT_PRBS; p++) begin
            plan.add_prb(s, symbol, p);
            if (p == 8) begin
                plan.add_prb(s, symbol, SHORT_PRBS + s);
            end
            if (p == 20) begin
                plan.add_prb(s, symbol, 340);
            end
        end

        // a PRB cut short, a stray bin, and an upper half broken by a new PRB
        symbol = plan.next_symbol(s);
        for (int p = 0; p < SHORT_PRBS; p++) begin
            if (p == 2) begin
                plan.add_unit(s, symbol, 24, 8);
            end else begin
                plan.add_prb(s, symbol, p);
            end
            if (p == 9) begin
                plan.add_unit(s, symbol, 12 * 17 + 4, 1);
            end
            if (p == 14) begin
                plan.add_unit(s, symbol, 12 * 20 + 6, 3);
            end
        end

        // an upper half replaced by the DC one before either closes
        symbol = plan.next_symbol(s);
        plan.add_unit(s, symbol, 12 * 5 + 6, 6);
        plan.add_unit(s, symbol, 12 * dc + 6, 6);
        for (int p = dc + 1; p < SHORT_PRBS; p++) begin
            plan.add_prb(s, symbol, p);
        end
        for (int p = 0; p < dc; p++) begin
            plan.add_prb(s, symbol, p);
        end
        plan.add_unit(s, symbol, 12 * dc, 6);

        plan.add_symbol(s, plan.next_symbol(s), ORDER_ASCENDING, SHORT_PRBS);
    endfunction

    // With N = 273 a PRB p of 256 or more shares slot p - 256. When PRB k
    // below 16 is lost, PRB 256 + k finds its slot free and a later PRB finds
    // its slot held by PRB p - 256 of the same symbol, which only the same-slot
    // rule resolves. Without it the bin port stays low and every stream hangs.
    task automatic lost_low_prb(int order, int lost, int stream = 0);
        longint sent_before [STREAMS];
        logic [15:0] error_value;
        int errors_before;
        int symbol;

        errors_before = error_count;
        for (int s = 0; s < STREAMS; s++) begin
            sent_before[s] = frm_prbs[s];
        end
        for (int s = 0; s < STREAMS; s++) begin
            if (s == stream) begin
                symbol = plan.next_symbol(s);
                plan.add_symbol(s, symbol, order, FULL_PRBS, lost);
            end else begin
                plan.add_symbol(s, plan.next_symbol(s), order, FULL_PRBS);
            end
        end
        take_plan(1'b1);
        while (bin_queue.size() > 0) begin
            run_symbol(40);
        end
        drain_bins();

        for (int s = 0; s < STREAMS; s++) begin
            if (frm_prbs[s] - sent_before[s] != FULL_PRBS - (s == stream ? 1 : 0)) begin
                fail($sformatf("stream %0d sent %0d PRBs with PRB %0d lost on stream %0d, not %0d", s,
                               frm_prbs[s] - sent_before[s], lost, stream, FULL_PRBS - (s == stream ? 1 : 0)));
            end
        end
        reg_read_raw(ADDR_ERROR, error_value);
        if (!error_value[ERR_PRB_SKIPPED]) begin
            fail($sformatf("ERROR.prb_skipped not set after PRB %0d was lost", lost));
        end
        reg_read(ADDR_ERROR);
        reg_write(ADDR_ERROR, 16'h0001 << ERR_PRB_SKIPPED);
        $display("lost PRB %0d of symbol %0d on stream %0d, %0s order, N = %0d: all streams went on, %0d PRBs left in order, prb_skipped set: %0s",
                 lost, symbol, stream, order == ORDER_NATURAL ? "natural" : "ascending", FULL_PRBS,
                 frm_prbs[stream] - sent_before[stream], error_count == errors_before ? "pass" : "FAIL");
    endtask

    // N = 2 has no split PRB, and natural order returns PRB 1 ahead of PRB 0.
    // With N = 1 the only PRB holds DC, so natural order returns its upper half
    // and then its lower half, and each PRB completes its symbol. The count
    // only goes down here, because the interface leaves open whether a symbol
    // completed under a smaller count is still complete after a larger one is
    // written.
    task automatic smallest_counts();
        longint sent_before [STREAMS];
        int errors_before;

        errors_before = error_count;
        for (int s = 0; s < STREAMS; s++) begin
            sent_before[s] = frm_prbs[s];
        end
        for (int prbs = 2; prbs >= 1; prbs--) begin
            reg_write(ADDR_PRB_COUNT, 16'(prbs));
            queue_symbols(3, ORDER_NATURAL, prbs, 1'b1);
            queue_symbols(2, ORDER_ASCENDING, prbs, 1'b1);
            queue_symbols(2, ORDER_SHUFFLED, prbs, 1'b1);
            while (bin_queue.size() > 0) begin
                run_symbol(40);
            end
            drain_bins();
            reg_read(ADDR_ERROR);
        end
        for (int s = 0; s < STREAMS; s++) begin
            if (frm_prbs[s] - sent_before[s] != 7 * (1 + 2)) begin
                fail($sformatf("stream %0d sent %0d PRBs with PRB_COUNT 2 and 1, not %0d", s,
                               frm_prbs[s] - sent_before[s], 7 * (1 + 2)));
            end
        end
        $display("PRB_COUNT 2 and 1: seven symbols of each count in natural, ascending and shuffled order on every stream, all PRBs left in order: %0s",
                 error_count == errors_before ? "pass" : "FAIL");
    endtask

    task automatic test_prb_errors();
        longint sent_before [STREAMS];
        int lost_low [5] = '{0, 1, 7, 14, 15};

        watchdog_cycles = 400000;
        bring_up(SHORT_PRBS, ALL_STREAMS, stimulus::halfband());
        for (int s = 0; s < STREAMS; s++) begin
            program_agc(s, 1024, 0, LOW_TARGET);
        end
        framer_mode = FRAMER_RANDOM;
        framer_percent = 80;
        bin_gap_percent = 15;
        ddc_start(DDC_AIR_RATE);
        start_symbol(PARITY_ANY);

        for (int s = 0; s < STREAMS; s++) begin
            add_faulty_symbols(s);
        end
        take_plan(1'b1);
        while (bin_queue.size() > 0) begin
            run_symbol(40);
        end
        drain_bins();
        if (back.prb_skip_count == 0 || back.prb_duplicate_count == 0 || back.prb_range_count == 0
            || back.bin_framing_count == 0) begin
            fail($sformatf("error cases not reached: skipped %0d duplicate %0d range %0d framing %0d",
                           back.prb_skip_count, back.prb_duplicate_count, back.prb_range_count,
                           back.bin_framing_count));
        end
        reg_read(ADDR_ERROR);
        reg_write(ADDR_ERROR, 16'h0078);
        reg_read(ADDR_ERROR);

        // every stream carries on
        for (int s = 0; s < STREAMS; s++) begin
            sent_before[s] = frm_prbs[s];
        end
        queue_symbols(2, ORDER_NATURAL, SHORT_PRBS, 1'b1);
        while (bin_queue.size() > 0) begin
            run_symbol(40);
        end
        drain_bins();
        for (int s = 0; s < STREAMS; s++) begin
            if (frm_prbs[s] - sent_before[s] != 2 * SHORT_PRBS) begin
                fail($sformatf("stream %0d sent %0d PRBs after the errors, not %0d", s,
                               frm_prbs[s] - sent_before[s], 2 * SHORT_PRBS));
            end
        end

        // the smallest counts: two PRBs, then a single PRB split around DC
        smallest_counts();

        // one PRB lost below 16 with the full count, in both orders
        reg_write(ADDR_PRB_COUNT, 16'(FULL_PRBS));
        foreach (lost_low[i]) begin
            lost_low_prb(ORDER_ASCENDING, lost_low[i]);
        end
        foreach (lost_low[i]) begin
            lost_low_prb(ORDER_NATURAL, lost_low[i]);
        end

        // Every other queue too, in ascending order, where PRBs 3 to 255 wait
        // in their slots while PRB 2 is missing.
        for (int s = 1; s < STREAMS; s++) begin
            lost_low_prb(ORDER_ASCENDING, 2, s);
        end
        finish_test();
    endtask

    // Every stream holds -32768 in I and Q through a bank of 32767. Once the lines
    // hold only that input, each filter output is (-32768, -32768) and adds
    // exactly 2^31 to the power, which passes 2^44 - 1 after 8192 such samples
    // and must stay there. The law at the next marked beat runs on the saturated
    // value, and the short symbol after it shows that the saturation has cleared.
    localparam int SATURATED_SAMPLES = 8300;

    task automatic power_saturation();
        int errors_before;

        errors_before = error_count;
        for (int s = 0; s < STREAMS; s++) begin
            ddc_constant[s] = 32'h8000_8000;
            program_agc(s, 1024 + 500 * s, -300 * s, 10);
        end
        ddc_pattern = PATTERN_CONSTANT;
        load_next_bank(stimulus::constant_set(16'h7fff));
        run_symbol(2 * SATURATED_SAMPLES);
        run_symbol(40);
        settle();
        check_status();
        for (int s = 0; s < STREAMS; s++) begin
            if (front.power_last[s] != POWER_MAX) begin
                fail($sformatf("stream %0d power %0d after %0d full-scale samples, not saturated", s,
                               front.power_last[s], SATURATED_SAMPLES));
            end
        end
        run_symbol(40);
        settle();
        check_status();
        $display("agc power saturated at 2^44 - 1 after %0d full-scale samples, law on the saturated power, then cleared: %0s",
                 SATURATED_SAMPLES, error_count == errors_before ? "pass" : "FAIL");
    endtask

    // rounding ties, saturation, early beats, AGC shifts 0 and 15, compressor corners

    task automatic test_corners();
        coefficient_set_t centre;
        bit shift_zero_seen;
        bit shift_max_seen;
        int target;

        watchdog_cycles = 160000;
        centre = stimulus::constant_set(16'h0);
        centre[12] = 16'd16384;
        bring_up(SHORT_PRBS, ALL_STREAMS, centre);
        plan.kind = BINS_CORNER;
        queue_symbols(4, ORDER_SHUFFLED, SHORT_PRBS, 1'b1);
        ddc_pattern = PATTERN_ODD;
        ddc_start(DDC_AIR_RATE);
        start_symbol(PARITY_ANY);
        wait_beats(59);
        run_symbol(60);

        // beats 1, 2 and 3 cycles after a taken beat are dropped
        for (int gap = 1; gap <= 3; gap++) begin
            while (cycle != last_taken_cycle + 1) begin
                @(negedge clk);
            end
            ddc_extra_cycles.push_back(last_taken_cycle + gap);
            wait_beats(3);
        end
        settle();
        reg_read(ADDR_ERROR);

        // a strobe on an odd beat re-phases the slots and sets sym_odd
        run_symbol(40, PARITY_ODD);
        run_symbol(40);
        settle();
        reg_read(ADDR_ERROR);
        reg_write(ADDR_ERROR, 16'h0003);
        reg_read(ADDR_ERROR);

        // full-scale inputs through banks of -32768 and +32767
        ddc_pattern = PATTERN_EXTREME;
        load_next_bank(stimulus::constant_set(16'h8000));
        program_agc(0, 2047, 0, 31);
        program_agc(1, 1024, 0, 0);
        program_agc(2, -2048, -2048, 12);
        shift_zero_seen = 1'b0;
        shift_max_seen = 1'b0;
        for (int k = 0; k < 4; k++) begin
            if (k == 2) begin
                load_next_bank(stimulus::constant_set(16'h7fff));
            end
            run_symbol(40);
            settle();
            shift_zero_seen |= front.gain_shift[0] == 0;
            shift_max_seen |= front.gain_shift[1] == 15;
        end
        check_status();
        if (!shift_zero_seen || !shift_max_seen) begin
            fail("AGC shifts 0 and 15 were not both reached");
        end

        // the last stream aimed at a shift of 2, where AGC rounding ties are common
        target = leading_one(front.power_last[LAST_STREAM]) / 2 - 2;
        program_agc(LAST_STREAM, 1024, 0, target < 0 ? 0 : target);
        load_next_bank(stimulus::random_set(20000));
        for (int k = 0; k < 3; k++) begin
            run_symbol(40);
        end
        settle();
        check_status();
        power_saturation();
        ddc_pattern = PATTERN_NOISE;
        while (bin_queue.size() > 0) begin
            run_symbol(40);
        end
        finish_test();
    endtask

    // ring node: register map, pass-through, overrun, short packets, core reset
    task automatic pass_through(logic [47:0] packet);
        longint sent_cycle;
        ring_packet_t seen;
        bit received;
        ring_raw(packet, 6, sent_cycle);
        ring_receive(seen, received, 40);
        if (!received) begin
            fail($sformatf("packet %h was not passed on", packet));
        end else if (seen.bytes !== packet) begin
            fail($sformatf("packet %h passed on as %h", packet, seen.bytes));
        end else if (seen.first_cycle != sent_cycle + 1) begin
            fail($sformatf("packet %h passed on after %0d cycles, not 1", packet, seen.first_cycle - sent_cycle));
        end
    endtask

    task automatic test_ring();
        logic [15:0] unmapped [$];
        logic [15:0] read_only [$];
        longint sent_cycle;
        longint release_cycle;

        watchdog_cycles = 150000;
        power_up();

        // reset values of every register
        reg_read(ADDR_NODE_ID);
        reg_read(ADDR_RING_ERROR);
        for (int a = 0; a < 6; a++) begin
            reg_read(ADDR_STREAM_ENABLE + 16'(a));
        end
        for (int j = 0; j < 13; j++) begin
            reg_read(ADDR_COEF0 + 16'(j));
            reg_read(ADDR_COEF1 + 16'(j));
        end
        for (int s = 0; s < STREAMS; s++) begin
            reg_read(agc_address(s, AGC_PROG_I));
            reg_read(agc_address(s, AGC_PROG_Q));
            reg_read(agc_address(s, AGC_TARGET));
            reg_read(agc_address(s, AGC_COMMIT));
            check_agc_registers(s);
        end

        // unused bits read 0 and ignore writes
        reg_write(ADDR_STREAM_ENABLE, 16'hfff0);
        reg_write(ADDR_STREAM_ENABLE, 16'hffff);
        reg_write(ADDR_STREAM_ENABLE, 16'h0000);
        reg_write(ADDR_PRB_COUNT, 16'hfe00 | 16'(SHORT_PRBS));
        reg_read(ADDR_PRB_COUNT);
        for (int s = 0; s < STREAMS; s++) begin
            reg_write(agc_address(s, AGC_PROG_I), 16'hf800 | 16'(s));
            reg_write(agc_address(s, AGC_PROG_Q), 16'h07ff - 16'(s));
            reg_write(agc_address(s, AGC_TARGET), 16'hffe0 | 16'(7 + s));
            reg_write(agc_address(s, AGC_COMMIT), 16'hfffe);
            reg_read(agc_address(s, AGC_PROG_I));
            reg_read(agc_address(s, AGC_COMMIT));
        end
        reg_write(ADDR_COEF1 + 16'd12, 16'h8001);
        reg_write(ADDR_COEF1 + 16'd0, 16'h7ffe);
        reg_read(ADDR_COEF1 + 16'd12);

        // read-only registers ignore writes and answer OK
        read_only = '{ADDR_NODE_ID, ADDR_BANK_STATUS, ADDR_STREAM_COUNT, agc_address(0, AGC_POWER0),
                      agc_address(1, AGC_POWER2), agc_address(2, AGC_GAIN_I),
                      agc_address(LAST_STREAM, AGC_GAIN_SHIFT)};
        foreach (read_only[i]) begin
            reg_write(read_only[i], 16'h5a5a);
            reg_read(read_only[i]);
        end

        // unmapped addresses
        unmapped = '{16'h0002, 16'h00ff, 16'h0106, 16'h01ff, 16'h020d, 16'h020f, 16'h021d, 16'h0220,
                     16'h0307, 16'h030b, 16'h030f, agc_address(STREAMS, AGC_PROG_I),
                     agc_address(STREAMS, AGC_GAIN_SHIFT), 16'h0400, 16'h8104, 16'hffff};
        foreach (unmapped[i]) begin
            reg_read(unmapped[i]);
            reg_write(unmapped[i], 16'h0001);
        end

        // packets for other nodes, and every response, pass on unchanged
        pass_through(ring_packet(2'd0, 6'd0, ADDR_NODE_ID, 16'h1234, 8'h00));
        pass_through(ring_packet(2'd1, 6'd2, ADDR_STREAM_ENABLE, 16'h000f, 8'h00));
        pass_through(ring_packet(2'd1, 6'd63, ADDR_BANK_SWAP, 16'h0001, 8'h00));
        pass_through(ring_packet(2'd2, OWN_NODE, ADDR_STREAM_ENABLE, 16'h000f, 8'h00));
        pass_through(ring_packet(2'd3, OWN_NODE, ADDR_BANK_SWAP, 16'h0000, 8'h03));
        pass_through(ring_packet(2'd3, 6'd5, 16'hbeef, 16'hcafe, 8'h02));
        reg_read(ADDR_STREAM_ENABLE);
        reg_read(ADDR_BANK_STATUS);

        // a packet that arrives while the node answers is dropped
        for (int k = 0; k < 2; k++) begin
            fork
                reg_read(ADDR_PRB_COUNT);
                begin
                    while (!ring_in_valid) begin
                        @(negedge ring_clk);
                    end
                    repeat (6) begin
                        @(negedge ring_clk);
                    end
                    if (k == 0) begin
                        ring_raw(ring_packet(2'd1, OWN_NODE, ADDR_STREAM_ENABLE, 16'h0005, 8'h00), 6, sent_cycle);
                    end else begin
                        ring_raw(ring_packet(2'd0, 6'd9, ADDR_NODE_ID, 16'h0000, 8'h00), 6, sent_cycle);
                    end
                end
            join
            ring_expect_silence(40, "packet during a response");
            ring_error_image[0] = 1'b1;
            reg_read(ADDR_RING_ERROR);
            reg_read(ADDR_STREAM_ENABLE);
        end

        // a packet cut short is dropped
        ring_raw(ring_packet(2'd1, OWN_NODE, ADDR_STREAM_ENABLE, 16'h0003, 8'h00), 4, sent_cycle);
        ring_expect_silence(30, "short packet");
        ring_error_image[1] = 1'b1;
        reg_read(ADDR_RING_ERROR);
        reg_read(ADDR_STREAM_ENABLE);
        reg_write(ADDR_RING_ERROR, 16'h0001);
        reg_write(ADDR_RING_ERROR, 16'h0002);
        reg_read(ADDR_RING_ERROR);

        // A commit with no marked beat stays pending, and staged writes are
        // refused, until a core reset clears it with the staged values.
        reg_write(agc_address(1, AGC_COMMIT), 16'h0001);
        reg_read(agc_address(1, AGC_COMMIT));
        reg_write(agc_address(1, AGC_PROG_Q), 16'h0321);
        reg_read(agc_address(1, AGC_PROG_Q));

        // during a core reset only the node's own registers answer
        @(negedge clk);
        rst_n = 1'b0;
        repeat (8) begin
            @(negedge ring_clk);
        end
        reg_read(ADDR_NODE_ID);
        reg_read(ADDR_RING_ERROR);
        reg_read(ADDR_STREAM_ENABLE);
        reg_read(ADDR_PRB_COUNT);
        reg_write(agc_address(1, AGC_TARGET), 16'd5);
        reg_write(ADDR_COEF1 + 16'd2, 16'd77);
        reg_write(ADDR_STREAM_ENABLE, ALL_STREAMS);
        @(negedge clk);
        rst_n = 1'b1;
        release_cycle = cycle;
        repeat (8) begin
            @(negedge ring_clk);
        end
        reg_read(agc_address(1, AGC_TARGET));
        reg_read(agc_address(1, AGC_COMMIT));
        reg_read(agc_address(1, AGC_PROG_I));
        reg_read(ADDR_COEF1 + 16'd2);
        reg_read(ADDR_STREAM_ENABLE);
        reg_read(ADDR_PRB_COUNT);

        // traffic, so that the run also measures latency
        prime_bins();
        reg_write(ADDR_PRB_COUNT, 16'(SHORT_PRBS));
        load_next_bank(stimulus::halfband());
        for (int s = 0; s < STREAMS; s++) begin
            program_agc(s, 1024, 0, LOW_TARGET);
        end
        reg_write(ADDR_STREAM_ENABLE, ALL_STREAMS);
        queue_symbols(2, ORDER_NATURAL, SHORT_PRBS, 1'b1);
        ddc_start(DDC_AIR_RATE);
        start_symbol(PARITY_ANY);
        wait_beats(39);
        while (bin_queue.size() > 0) begin
            run_symbol(40);
        end
        settle();
        check_status();
        finish_test();
    endtask
