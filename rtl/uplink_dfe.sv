// Guanabana-DFE uplink path: channel filter, AGC and block-floating-point compressor.
// The DDC enters on the west, filtered samples leave north to the FFT, bins come back
// from the north and leave east to the framer in ascending PRB order. Each stream runs
// on its own gated clock, the register ring on ring_clk.
module uplink_dfe #(
    parameter int STREAMS = 3
) (
    input  logic                   clk,
    input  logic                   rst_n,

    // DDC, west
    input  logic                   ddc_valid,
    input  logic [32*STREAMS-1:0]  ddc_data,

    // FFT samples, north
    output logic                   fft_out_valid,
    output logic [32*STREAMS-1:0]  fft_out_data,
    output logic                   fft_out_sym_start,

    // FFT bin return, north
    input  logic                   fft_bin_valid,
    output logic                   fft_bin_ready,
    input  logic [31:0]            fft_bin_data,
    input  logic [2:0]             fft_bin_stream,
    input  logic [3:0]             fft_bin_symbol,
    input  logic [11:0]            fft_bin_index,

    // framer, east
    output logic                   frm_valid,
    input  logic                   frm_ready,
    output logic [127:0]           frm_data,
    output logic [2:0]             frm_carrier,
    output logic [3:0]             frm_symbol,
    output logic [8:0]             frm_prb,
    output logic                   frm_last,

    // register ring, south
    input  logic                   ring_clk,
    input  logic                   ring_rst_n,
    input  logic                   ring_in_valid,
    input  logic [7:0]             ring_in_data,
    output logic                   ring_out_valid,
    output logic [7:0]             ring_out_data,

    // timing block, south
    input  logic                   sym_strobe,

    // scan, stitched by the flow
    input  logic                   scan_en,
    input  logic [15:0]            scan_in,
    output logic [15:0]            scan_out
);

    // scan chains are stitched after placement
    assign scan_out = '0;

    // core reset: registered at the port, then one stage per unit
    logic rst_port_q;
    logic reset_front;
    logic reset_back;
    logic reset_regs;
    logic [STREAMS-1:0] reset_stream;

    always_ff @(posedge clk) begin
        rst_port_q <= ~rst_n;
    end

    always_ff @(posedge clk) begin
        reset_front <= rst_port_q;
        reset_back <= rst_port_q;
        reset_regs <= rst_port_q;
        reset_stream <= {STREAMS{rst_port_q}};
    end

    // programmed registers and status, core domain
    logic [STREAMS-1:0]      stream_enable;
    logic                    swap_arm;
    logic                    coef_write;
    logic                    coef_write_bank;
    logic [3:0]              coef_write_index;
    logic [15:0]             coef_write_data;
    logic [8:0]              prb_count;
    logic [12*STREAMS-1:0]   agc_prog_i;
    logic [12*STREAMS-1:0]   agc_prog_q;
    logic [5*STREAMS-1:0]    agc_target;
    logic                    active_bank;
    logic                    swap_pending;
    logic [13*16-1:0]        coef_bank0;
    logic [13*16-1:0]        coef_bank1;
    logic [13*16-1:0]        coef_active;
    logic [44*STREAMS-1:0]   agc_power;
    logic [12*STREAMS-1:0]   agc_gain_i;
    logic [12*STREAMS-1:0]   agc_gain_q;
    logic [4*STREAMS-1:0]    agc_gain_shift;

    // error events, one-cycle pulses
    logic                    err_ddc_early;
    logic                    err_sym_odd;
    logic                    err_bin_framing;
    logic [STREAMS-1:0]      err_prb_skip;
    logic [STREAMS-1:0]      err_prb_duplicate;
    logic [STREAMS-1:0]      err_prb_range;

    // DDC input and slot control
    logic                    beat_take;
    logic [32*STREAMS-1:0]   ddc_q;
    logic                    symbol_start;
    logic [STREAMS-1:0]      take_even;
    logic [STREAMS-1:0]      take_odd;
    logic                    take_sym_start;
    logic [STREAMS-1:0]      stream_clock_enable;

    ddc_in #(
        .STREAMS (STREAMS)
    ) u_ddc_in (
        .clk           (clk),
        .reset         (reset_front),
        .ddc_valid     (ddc_valid),
        .ddc_data      (ddc_data),
        .beat_take     (beat_take),
        .ddc_q         (ddc_q),
        .err_ddc_early (err_ddc_early)
    );

    slot_ctrl #(
        .STREAMS (STREAMS)
    ) u_slot_ctrl (
        .clk                 (clk),
        .reset               (reset_front),
        .beat_take           (beat_take),
        .sym_strobe          (sym_strobe),
        .stream_enable       (stream_enable),
        .symbol_start        (symbol_start),
        .take_even           (take_even),
        .take_odd            (take_odd),
        .take_sym_start      (take_sym_start),
        .stream_clock_enable (stream_clock_enable),
        .err_sym_odd         (err_sym_odd)
    );

    coef_bank u_coef_bank (
        .clk              (clk),
        .reset            (reset_front),
        .coef_write       (coef_write),
        .coef_write_bank  (coef_write_bank),
        .coef_write_index (coef_write_index),
        .coef_write_data  (coef_write_data),
        .swap_arm         (swap_arm),
        .symbol_start     (symbol_start),
        .active_bank      (active_bank),
        .swap_pending     (swap_pending),
        .coef_bank0       (coef_bank0),
        .coef_bank1       (coef_bank1),
        .coef_active      (coef_active)
    );

    // per-stream filter and AGC, each on its own gated clock
    logic [STREAMS-1:0]      stream_clk;
    logic [STREAMS-1:0]      rnd_valid;
    logic [STREAMS-1:0]      rnd_sym_start;
    logic [STREAMS-1:0]      law_start;
    logic [32*STREAMS-1:0]   rnd_data;
    logic [STREAMS-1:0]      lane_valid;
    logic [STREAMS-1:0]      lane_sym_start;
    logic [32*STREAMS-1:0]   lane_data;

    for (genvar s = 0; s < STREAMS; s++) begin : g_stream
        clock_gate u_stream_gate (
            .clk         (clk),
            .enable      (stream_clock_enable[s]),
            .test_enable (scan_en),
            .gated_clk   (stream_clk[s])
        );

        hb_filter u_hb_filter (
            .clk         (stream_clk[s]),
            .reset       (reset_stream[s]),
            .take_even   (take_even[s]),
            .take_odd    (take_odd[s]),
            .sym_start   (take_sym_start),
            .ddc_q       (ddc_q[32*s +: 32]),
            .coef_active (coef_active),
            .law_start   (law_start[s]),
            .rnd_valid   (rnd_valid[s]),
            .rnd_sym_start (rnd_sym_start[s]),
            .rnd_i       (rnd_data[32*s +: 16]),
            .rnd_q       (rnd_data[32*s+16 +: 16])
        );

        agc u_agc (
            .clk           (stream_clk[s]),
            .reset         (reset_stream[s]),
            .law_start     (law_start[s]),
            .rnd_valid     (rnd_valid[s]),
            .rnd_sym_start (rnd_sym_start[s]),
            .rnd_i         (rnd_data[32*s +: 16]),
            .rnd_q         (rnd_data[32*s+16 +: 16]),
            .prog_i        (agc_prog_i[12*s +: 12]),
            .prog_q        (agc_prog_q[12*s +: 12]),
            .target        (agc_target[5*s +: 5]),
            .out_valid     (lane_valid[s]),
            .out_sym_start (lane_sym_start[s]),
            .out_i         (lane_data[32*s +: 16]),
            .out_q         (lane_data[32*s+16 +: 16]),
            .power         (agc_power[44*s +: 44]),
            .gain_i        (agc_gain_i[12*s +: 12]),
            .gain_q        (agc_gain_q[12*s +: 12]),
            .gain_shift    (agc_gain_shift[4*s +: 4])
        );
    end

    fft_out #(
        .STREAMS (STREAMS)
    ) u_fft_out (
        .clk               (clk),
        .reset             (reset_front),
        .early_reset       (rst_port_q),
        .lane_valid        (lane_valid),
        .lane_sym_start    (lane_sym_start),
        .lane_data         (lane_data),
        .fft_out_valid     (fft_out_valid),
        .fft_out_sym_start (fft_out_sym_start),
        .fft_out_data      (fft_out_data)
    );

    // bin return: compressor, reorder queues, framer
    logic                    prb_valid;
    logic                    prb_ready;
    logic [2:0]              prb_stream;
    logic [3:0]              prb_symbol;
    logic [8:0]              prb_index;
    logic [223:0]            prb_payload;
    logic [STREAMS-1:0]      queue_in_ready;
    logic [STREAMS-1:0]      queue_out_valid;
    logic [STREAMS-1:0]      queue_out_ready;
    logic [4*STREAMS-1:0]    queue_out_symbol;
    logic [9*STREAMS-1:0]    queue_out_prb;
    logic [224*STREAMS-1:0]  queue_out_payload;

    bfp_compress #(
        .STREAMS (STREAMS)
    ) u_bfp_compress (
        .clk             (clk),
        .reset           (reset_back),
        .early_reset     (rst_port_q),
        .bin_valid       (fft_bin_valid),
        .bin_ready       (fft_bin_ready),
        .bin_data        (fft_bin_data),
        .bin_stream      (fft_bin_stream),
        .bin_symbol      (fft_bin_symbol),
        .bin_index       (fft_bin_index),
        .prb_valid       (prb_valid),
        .prb_ready       (prb_ready),
        .prb_stream      (prb_stream),
        .prb_symbol      (prb_symbol),
        .prb_index       (prb_index),
        .prb_payload     (prb_payload),
        .err_bin_framing (err_bin_framing)
    );

    assign prb_ready = |(queue_in_ready & (STREAMS'(1) << prb_stream));

    for (genvar s = 0; s < STREAMS; s++) begin : g_queue
        reorder_queue u_reorder_queue (
            .clk               (clk),
            .reset             (reset_back),
            .scan_en           (scan_en),
            .prb_count         (prb_count),
            .in_valid          (prb_valid && prb_stream == 3'(s)),
            .in_ready          (queue_in_ready[s]),
            .in_symbol         (prb_symbol),
            .in_prb            (prb_index),
            .in_payload        (prb_payload),
            .out_valid         (queue_out_valid[s]),
            .out_ready         (queue_out_ready[s]),
            .out_symbol        (queue_out_symbol[4*s +: 4]),
            .out_prb           (queue_out_prb[9*s +: 9]),
            .out_payload       (queue_out_payload[224*s +: 224]),
            .err_prb_skip      (err_prb_skip[s]),
            .err_prb_duplicate (err_prb_duplicate[s]),
            .err_prb_range     (err_prb_range[s])
        );
    end

    framer_out #(
        .STREAMS (STREAMS)
    ) u_framer_out (
        .clk           (clk),
        .reset         (reset_back),
        .early_reset   (rst_port_q),
        .queue_valid   (queue_out_valid),
        .queue_ready   (queue_out_ready),
        .queue_symbol  (queue_out_symbol),
        .queue_prb     (queue_out_prb),
        .queue_payload (queue_out_payload),
        .frm_valid     (frm_valid),
        .frm_ready     (frm_ready),
        .frm_data      (frm_data),
        .frm_carrier   (frm_carrier),
        .frm_symbol    (frm_symbol),
        .frm_prb       (frm_prb),
        .frm_last      (frm_last)
    );

    // register ring node and register file
    reg_ring #(
        .STREAMS (STREAMS)
    ) u_reg_ring (
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_rst_n),
        .ring_in_valid     (ring_in_valid),
        .ring_in_data      (ring_in_data),
        .ring_out_valid    (ring_out_valid),
        .ring_out_data     (ring_out_data),
        .clk               (clk),
        .core_reset        (reset_regs),
        .stream_enable     (stream_enable),
        .swap_arm          (swap_arm),
        .coef_write        (coef_write),
        .coef_write_bank   (coef_write_bank),
        .coef_write_index  (coef_write_index),
        .coef_write_data   (coef_write_data),
        .prb_count         (prb_count),
        .agc_prog_i        (agc_prog_i),
        .agc_prog_q        (agc_prog_q),
        .agc_target        (agc_target),
        .symbol_start      (symbol_start),
        .law_start         (|law_start),
        .active_bank       (active_bank),
        .swap_pending      (swap_pending),
        .coef_bank0        (coef_bank0),
        .coef_bank1        (coef_bank1),
        .agc_power         (agc_power),
        .agc_gain_i        (agc_gain_i),
        .agc_gain_q        (agc_gain_q),
        .agc_gain_shift    (agc_gain_shift),
        .err_ddc_early     (err_ddc_early),
        .err_sym_odd       (err_sym_odd),
        .err_bin_framing   (err_bin_framing),
        .err_prb_skip      (|err_prb_skip),
        .err_prb_duplicate (|err_prb_duplicate),
        .err_prb_range     (|err_prb_range)
    );

endmodule
