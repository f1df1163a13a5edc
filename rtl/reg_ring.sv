// Register ring node and register file, with the crossings between ring_clk and
// clk. The request, the acknowledge, core_ready and its echo pass through
// synchronizers. Write, address and data cross held under the request, read data
// and status held under the acknowledge.
module reg_ring #(
    parameter int STREAMS = 4
) (
    // ring, south
    input  logic                   ring_clk,
    input  logic                   ring_rst_n,
    input  logic                   ring_in_valid,
    input  logic [7:0]             ring_in_data,
    output logic                   ring_out_valid,
    output logic [7:0]             ring_out_data,

    // core
    input  logic                   clk,
    input  logic                   core_reset,

    // programmed registers
    output logic [STREAMS-1:0]     stream_enable,
    output logic                   swap_arm,
    output logic                   coef_write,
    output logic                   coef_write_bank,
    output logic [3:0]             coef_write_index,
    output logic [15:0]            coef_write_data,
    output logic [8:0]             prb_count,
    output logic [12*STREAMS-1:0]  agc_prog_i,
    output logic [12*STREAMS-1:0]  agc_prog_q,
    output logic [5*STREAMS-1:0]   agc_target,

    // marked beat and gain law start, for the AGC commit
    input  logic                   symbol_start,
    input  logic                   law_start,

    // status
    input  logic                   active_bank,
    input  logic                   swap_pending,
    input  logic [13*16-1:0]       coef_bank0,
    input  logic [13*16-1:0]       coef_bank1,
    input  logic [44*STREAMS-1:0]  agc_power,
    input  logic [12*STREAMS-1:0]  agc_gain_i,
    input  logic [12*STREAMS-1:0]  agc_gain_q,
    input  logic [4*STREAMS-1:0]   agc_gain_shift,

    // error events
    input  logic                   err_ddc_early,
    input  logic                   err_sym_odd,
    input  logic                   err_bin_framing,
    input  logic                   err_prb_skip,
    input  logic                   err_prb_duplicate,
    input  logic                   err_prb_range
);

    // ring reset, port register and one stage
    logic ring_rst_port_q;
    logic ring_reset;

    always_ff @(posedge ring_clk) begin
        ring_rst_port_q <= ~ring_rst_n;
        ring_reset <= ring_rst_port_q;
    end

    // handshake signals, named by the domain that drives them
    logic        ring_request;
    logic        ring_write;
    logic [15:0] ring_address;
    logic [15:0] ring_write_data;
    logic        core_request;
    logic        core_ack;
    logic        core_ready;
    logic [15:0] core_read_data;
    logic [1:0]  core_status;
    logic        ring_ack;
    logic        ring_ready;
    logic        ready_echo;

    // The synchronizers are never reset. Each must show the far side's real level
    // after a reset of its own side, or a stale request or acknowledge would look low.
    sync_2ff u_request_sync (
        .clk   (clk),
        .reset (1'b0),
        .d     (ring_request),
        .q     (core_request)
    );

    sync_2ff u_ack_sync (
        .clk   (ring_clk),
        .reset (1'b0),
        .d     (core_ack),
        .q     (ring_ack)
    );

    sync_2ff u_ready_sync (
        .clk   (ring_clk),
        .reset (1'b0),
        .d     (core_ready),
        .q     (ring_ready)
    );

    sync_2ff u_echo_sync (
        .clk   (clk),
        .reset (1'b0),
        .d     (ring_ready),
        .q     (ready_echo)
    );

    ring_node #(
        .STREAMS (STREAMS)
    ) u_ring_node (
        .clk             (ring_clk),
        .reset           (ring_reset),
        .reset_port      (ring_rst_port_q),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .core_request    (ring_request),
        .core_write      (ring_write),
        .core_address    (ring_address),
        .core_write_data (ring_write_data),
        .core_ack        (ring_ack),
        .core_ready      (ring_ready),
        .core_read_data  (core_read_data),
        .core_status     (core_status)
    );

    reg_file #(
        .STREAMS (STREAMS)
    ) u_reg_file (
        .clk               (clk),
        .reset             (core_reset),
        .request           (core_request),
        .ready_echo        (ready_echo),
        .ring_write        (ring_write),
        .ring_address      (ring_address),
        .ring_write_data   (ring_write_data),
        .ack               (core_ack),
        .ready             (core_ready),
        .read_data         (core_read_data),
        .status            (core_status),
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
        .law_start         (law_start),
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
        .err_prb_skip      (err_prb_skip),
        .err_prb_duplicate (err_prb_duplicate),
        .err_prb_range     (err_prb_range)
    );

endmodule
