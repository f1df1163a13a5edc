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
        program_agc(1, 700, 300, 9);
        program_agc(LAST_STREAM, -1024, 0, 10);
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
        program_agc(1, 800, 200, 9);
        program_agc(2, 1100, -100, 10);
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

    task automatic test_resets();
        watchdog_cycles = 150000;
        bring_up(SHORT_PRBS, ALL_STREAMS, stimulus::halfband());
        program_agc(1, 800, 200, 9);
        program_agc(2, 1100, -100, 10);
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

        queue_symbols(2, ORDER_ASCENDING, SHORT_PRBS, 1'b1);
        while (bin_queue.size() > 0) begin
            run_symbol(40);
        end
        finish_test();
        if (core_reset_count != 2 || ring_reset_count != 1) begin
            fail($sformatf("expected 2 core resets and 1 ring reset in traffic, saw %0d and %0d",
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
        reg_write(ADDR_ERROR, 16'h007f);
        finish_test();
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

        watchdog_cycles = 120000;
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

        // random programmed gains and targets, so the gain multipliers see every digit pattern
        for (int k = 0; k < 16; k++) begin
            for (int s = 0; s < STREAMS; s++) begin
                program_agc(s, int'($urandom_range(4095)) - 2048, int'($urandom_range(4095)) - 2048,
                            int'($urandom_range(14, 4)));
                amplitude_at_next_mark(s, int'($urandom_range(12000, 100)));
            end
            run_symbol(24);
        end
        settle();
        check_status();
        finish_test();
    endtask

    // streams idle from reset, enabled later, idle across a core reset
    task automatic test_enable();
        longint release_cycle;

        watchdog_cycles = 120000;
        bring_up(SHORT_PRBS, ALL_STREAMS & ~(16'd1 << LAST_STREAM), stimulus::halfband());
        program_agc(LAST_STREAM, 800, 0, 9);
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

        // stream 0 idle for two symbols keeps its delay lines and gain
        reg_write(ADDR_STREAM_ENABLE, ALL_STREAMS & ~16'd1);
        run_symbol(40);
        for (int s = 0; s < STREAMS; s++) begin
            amplitude_at_next_mark(s, s == 0 ? 200 : 5000);
        end
        run_symbol(40);
        settle();
        check_agc_registers(0);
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

    task automatic test_prb_errors();
        longint sent_before [STREAMS];

        watchdog_cycles = 150000;
        bring_up(SHORT_PRBS, ALL_STREAMS, stimulus::halfband());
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
        finish_test();
        for (int s = 0; s < STREAMS; s++) begin
            if (frm_prbs[s] - sent_before[s] != 2 * SHORT_PRBS) begin
                fail($sformatf("stream %0d sent %0d PRBs after the errors, not %0d", s,
                               frm_prbs[s] - sent_before[s], 2 * SHORT_PRBS));
            end
        end
    endtask

    // rounding ties, saturation, early beats, AGC shifts 0 and 15, compressor corners
    function automatic int leading_one(longint value);
        for (int b = 62; b >= 0; b--) begin
            if (value[b]) begin
                return b;
            end
        end
        return 0;
    endfunction

    task automatic test_corners();
        coefficient_set_t centre;
        bit shift_zero_seen;
        bit shift_max_seen;
        int target;

        watchdog_cycles = 120000;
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
            reg_read(agc_address(s, AGC_PROG_I));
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
                     16'h0303, 16'h0307, 16'h030b, 16'h030f, agc_address(STREAMS, AGC_PROG_I),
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
        reg_read(ADDR_COEF1 + 16'd2);
        reg_read(ADDR_STREAM_ENABLE);
        reg_read(ADDR_PRB_COUNT);

        // traffic, so that the run also measures latency
        prime_bins();
        reg_write(ADDR_PRB_COUNT, 16'(SHORT_PRBS));
        load_next_bank(stimulus::halfband());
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
