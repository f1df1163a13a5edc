// Four-state run of uplink_dfe in Icarus, with stream 1 disabled from reset
`timescale 1ns/1ps

module four_state_tb;

    localparam int STREAMS = 3;
    localparam int CYCLES = 12000;
    localparam int SECOND_RESET = 6000;
    localparam logic [STREAMS-1:0] ENABLED = 3'b101;
    localparam int PRBS = 4;
    localparam int SYMBOL_BEATS = 96;

    logic                  clk = 1'b0;
    logic                  ring_clk = 1'b0;
    logic                  rst_n = 1'b0;
    logic                  ring_rst_n = 1'b0;
    logic                  ddc_valid = 1'b0;
    logic [32*STREAMS-1:0] ddc_data = '0;
    logic                  sym_strobe = 1'b0;
    logic                  fft_bin_valid = 1'b0;
    logic [31:0]           fft_bin_data = '0;
    logic [2:0]            fft_bin_stream = '0;
    logic [3:0]            fft_bin_symbol = '0;
    logic [11:0]           fft_bin_index = '0;
    logic                  frm_ready = 1'b0;
    logic                  ring_in_valid = 1'b0;
    logic [7:0]            ring_in_data = '0;
    logic                  scan_en = 1'b0;
    logic [15:0]           scan_in = '0;

    logic                  fft_out_valid;
    logic [32*STREAMS-1:0] fft_out_data;
    logic                  fft_out_sym_start;
    logic                  fft_bin_ready;
    logic                  frm_valid;
    logic [127:0]          frm_data;
    logic [2:0]            frm_carrier;
    logic [3:0]            frm_symbol;
    logic [8:0]            frm_prb;
    logic                  frm_last;
    logic                  ring_out_valid;
    logic [7:0]            ring_out_data;
    logic [15:0]           scan_out;

    uplink_dfe #(
        .STREAMS (STREAMS)
    ) dut (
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
    // The ring period is not a multiple of the core period, so the ring edges drift across the
    // core cycle as they would in the radio.
    always #0.5 clk = ~clk;

    initial begin
        #2.9;
        forever #4.985 ring_clk = ~ring_clk;
    end

    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // DDC beats 4 cycles apart with a 5-cycle gap every 14 beats, and a strobe with every
    // SYMBOL_BEATS-th beat, so every strobe lands on the same parity
    int gap = 0;
    int beat = 0;

    always @(negedge clk) begin
        ddc_valid = 1'b0;
        sym_strobe = 1'b0;
        if (gap == 0) begin
            ddc_valid = 1'b1;
            for (int s = 0; s < STREAMS; s++) begin
                ddc_data[32*s +: 32] = $urandom;
            end
            sym_strobe = (beat % SYMBOL_BEATS) == 0;
            beat = beat + 1;
            gap = (beat % 14 == 0) ? 4 : 3;
        end else begin
            gap = gap - 1;
        end
    end

    // bin return, PRBS ascending PRBs a symbol with the streams in turn
    logic bins_on = 1'b0;
    int   bin_position = 0;
    int   bin_prb = 0;
    int   bin_stream = 0;
    int   bin_symbol = 0;

    always @(negedge clk) begin
        if (fft_bin_valid && fft_bin_ready) begin
            bin_position = bin_position + 1;
            if (bin_position == 12) begin
                bin_position = 0;
                bin_stream = bin_stream + 1;
                if (bin_stream == STREAMS) begin
                    bin_stream = 0;
                    bin_prb = bin_prb + 1;
                    if (bin_prb == PRBS) begin
                        bin_prb = 0;
                        bin_symbol = (bin_symbol + 1) % 16;
                    end
                end
            end
        end
        if (!fft_bin_valid || fft_bin_ready) begin
            fft_bin_valid = bins_on && ($urandom % 8 != 0);
            fft_bin_data = $urandom;
            fft_bin_stream = 3'(bin_stream);
            fft_bin_symbol = 4'(bin_symbol);
            fft_bin_index = 12'(12 * bin_prb + bin_position);
        end
        frm_ready = $urandom % 4 != 0;
    end

    // ring master
    int responses = 0;
    int ring_byte = 0;
    logic [7:0] ring_head;

    always @(negedge ring_clk) begin
        if (ring_out_valid === 1'b1) begin
            if (ring_byte == 0) begin
                ring_head = ring_out_data;
            end
            ring_byte = ring_byte + 1;
            if (ring_byte == 6) begin
                ring_byte = 0;
                if (ring_head[7:6] >= 2'd2 && ring_head[5:0] == 6'd1) begin
                    responses = responses + 1;
                end
            end
        end else begin
            ring_byte = 0;
        end
    end

    int ring_timeouts = 0;

    task automatic ring_packet(input logic [1:0] kind, input logic [5:0] node, input logic [15:0] address,
                               input logic [15:0] data);
        logic [47:0] packet;
        packet = {kind, node, address, data, 8'h00};
        for (int i = 0; i < 6; i++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = packet[47 - 8*i -: 8];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = $urandom;
    endtask

    task automatic ring_access(input bit write, input logic [15:0] address, input logic [15:0] data);
        int answered;
        int waited;
        answered = responses;
        ring_packet(write ? 2'd1 : 2'd0, 6'd1, address, data);
        waited = 0;
        while (responses == answered && waited < 100) begin
            @(negedge ring_clk);
            waited = waited + 1;
        end
        if (responses == answered) begin
            ring_timeouts = ring_timeouts + 1;
        end
    endtask

    // register programming after each core reset
    // A ring access takes about 180 core cycles, so only a few coefficients are written. The bins
    // start as soon as PRB_COUNT is set.
    task automatic program_block();
        ring_access(1'b1, 16'h0100, 16'(ENABLED));
        ring_access(1'b1, 16'h0103, 16'(PRBS));
        bins_on = 1'b1;
        for (int i = 0; i < 13; i += 4) begin
            ring_access(1'b1, 16'h0210 + 16'(i), 16'(1000 * i + 300));
        end
        ring_access(1'b1, 16'h0101, 16'h0001);
        for (int s = 0; s < STREAMS; s += 2) begin
            ring_access(1'b1, 16'h0302 + 16'(16 * s), 16'd3);
            ring_access(1'b1, 16'h0303 + 16'(16 * s), 16'h0001);
        end
    endtask

    // Reads and passing packets between the programming, until the given cycle.
    task automatic ring_traffic(input int last_cycle);
        int step;
        step = 0;
        while (cycle < last_cycle) begin
            case (step % 6)
                0: ring_access(1'b0, 16'h0000, 16'h0);
                1: ring_access(1'b0, 16'h0104, 16'h0);
                2: ring_access(1'b0, 16'h0102, 16'h0);
                3: ring_access(1'b0, 16'h0308 + 16'(16 * (step % STREAMS)), 16'h0);
                4: ring_access(1'b0, 16'h0304 + 16'(16 * (step % STREAMS)), 16'h0);
                default: ring_packet(2'd1, 6'd5, 16'h0100, 16'h00ff);
            endcase
            step = step + 1;
        end
    endtask

    // control outputs, known from the end of the reset sequence on
    localparam int CONTROLS = 7;
    logic checking = 1'b0;
    int   checked = 0;
    int   unknown [CONTROLS];
    real  first_unknown [CONTROLS];
    logic [CONTROLS-1:0] control;
    string control_name [CONTROLS] = '{"fft_out_valid", "fft_out_sym_start", "fft_bin_ready",
                                       "frm_valid", "frm_last", "ring_out_valid", "scan_out"};

    assign control = {$isunknown(scan_out), $isunknown(ring_out_valid), $isunknown(frm_last),
                      $isunknown(frm_valid), $isunknown(fft_bin_ready), $isunknown(fft_out_sym_start),
                      $isunknown(fft_out_valid)};

    initial begin
        for (int i = 0; i < CONTROLS; i++) begin
            unknown[i] = 0;
            first_unknown[i] = 0.0;
        end
    end

    always @(negedge clk) begin
        if (checking) begin
            checked = checked + 1;
            for (int i = 0; i < CONTROLS; i++) begin
                if (control[i]) begin
                    if (unknown[i] == 0) begin
                        first_unknown[i] = $realtime;
                    end
                    unknown[i] = unknown[i] + 1;
                end
            end
        end
    end

    // Valid samples and PRB beats with unknown data are counted for the record only.
    int unknown_samples = 0;
    int unknown_beats = 0;

    always @(negedge clk) begin
        if (checking && fft_out_valid === 1'b1 && $isunknown(fft_out_data)) begin
            unknown_samples = unknown_samples + 1;
        end
        if (checking && frm_valid === 1'b1 && $isunknown({frm_data, frm_carrier, frm_symbol, frm_prb})) begin
            unknown_beats = unknown_beats + 1;
        end
    end

    int samples = 0;
    int beats = 0;

    always @(negedge clk) begin
        samples = samples + (fft_out_valid === 1'b1);
        beats = beats + (frm_valid === 1'b1 && frm_ready);
    end

    // reset sequence, traffic and a second core reset in mid-run
    // Stream 1 stays disabled throughout, so its clock gate is open only while the core reset
    // is active (design review, R5).
    initial begin
        int failures;

        repeat (20) begin
            @(negedge clk);
        end
        rst_n = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;

        // Both resets end 2 cycles of their own clock after release.
        repeat (2) begin
            @(posedge ring_clk);
        end
        repeat (2) begin
            @(posedge clk);
        end
        @(negedge clk);
        checking = 1'b1;

        program_block();
        ring_traffic(SECOND_RESET - 200);

        // Bins stop before the reset, so that PRB_COUNT is written again with none in flight.
        bins_on = 1'b0;
        wait (cycle >= SECOND_RESET);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (8) begin
            @(negedge clk);
        end
        rst_n = 1'b1;
        bin_position = 0;
        bin_prb = 0;
        bin_stream = 0;
        bin_symbol = (bin_symbol + 5) % 16;

        program_block();
        ring_traffic(CYCLES);

        checking = 1'b0;
        failures = 0;
        for (int i = 0; i < CONTROLS; i++) begin
            if (unknown[i] == 0) begin
                $display("pass  %-18s  known in all %0d cycles", control_name[i], checked);
            end else begin
                $display("FAIL  %-18s  unknown in %0d of %0d cycles, first at %0.1f ns", control_name[i],
                         unknown[i], checked, first_unknown[i]);
                failures = failures + 1;
            end
        end
        $display("note  traffic             %0d cycles, %0d FFT samples, %0d framer beats, %0d ring responses",
                 checked, samples, beats, responses);
        $display("note  unknown data        %0d valid samples, %0d framer beats with unknown bits",
                 unknown_samples, unknown_beats);
        if (ring_timeouts > 0) begin
            $display("note  ring                %0d requests without a response", ring_timeouts);
        end
        if (samples == 0 || beats == 0 || responses == 0) begin
            $display("FAIL  traffic             a port carried nothing, so the run proves little");
            failures = failures + 1;
        end
        if (failures > 0) begin
            $fatal(1, "four_state: %0d failures", failures);
        end
        $display("four_state: every control output known after reset");
        $finish;
    end

endmodule
