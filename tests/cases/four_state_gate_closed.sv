// uplink_dfe stand-in whose stream clock gates follow the stream enables alone, so a stream that
// is disabled from reset never sees the core reset (design review, R5). The four-state run must
// find fft_out_valid unknown.
module uplink_dfe #(
    parameter int STREAMS = 3
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   ddc_valid,
    input  logic [32*STREAMS-1:0]  ddc_data,
    output logic                   fft_out_valid,
    output logic [32*STREAMS-1:0]  fft_out_data,
    output logic                   fft_out_sym_start,
    input  logic                   fft_bin_valid,
    output logic                   fft_bin_ready,
    input  logic [31:0]            fft_bin_data,
    input  logic [2:0]             fft_bin_stream,
    input  logic [3:0]             fft_bin_symbol,
    input  logic [11:0]            fft_bin_index,
    output logic                   frm_valid,
    input  logic                   frm_ready,
    output logic [127:0]           frm_data,
    output logic [2:0]             frm_carrier,
    output logic [3:0]             frm_symbol,
    output logic [8:0]             frm_prb,
    output logic                   frm_last,
    input  logic                   ring_clk,
    input  logic                   ring_rst_n,
    input  logic                   ring_in_valid,
    input  logic [7:0]             ring_in_data,
    output logic                   ring_out_valid,
    output logic [7:0]             ring_out_data,
    input  logic                   sym_strobe,
    input  logic                   scan_en,
    input  logic [15:0]            scan_in,
    output logic [15:0]            scan_out
);

    localparam logic [STREAMS-1:0] ENABLED = 3'b101;

    logic rst_port_q;
    logic reset;

    always_ff @(posedge clk) begin
        rst_port_q <= ~rst_n;
        reset <= rst_port_q;
    end

    // streams
    logic [STREAMS-1:0] stream_clk;
    logic [STREAMS-1:0] lane_valid;

    for (genvar s = 0; s < STREAMS; s++) begin : g_stream
        clock_gate u_stream_gate (
            .clk         (clk),
            .enable      (ENABLED[s]),
            .test_enable (scan_en),
            .gated_clk   (stream_clk[s])
        );

        always_ff @(posedge stream_clk[s]) begin
            if (reset) begin
                lane_valid[s] <= 1'b0;
            end else begin
                lane_valid[s] <= ddc_valid;
            end
        end
    end

    // outputs
    always_ff @(posedge clk) begin
        if (rst_port_q) begin
            fft_out_valid <= 1'b0;
            fft_out_sym_start <= 1'b0;
        end else begin
            fft_out_valid <= |lane_valid;
            fft_out_sym_start <= sym_strobe;
        end
        fft_bin_ready <= ~reset;
    end

    assign fft_out_data = '0;
    assign frm_valid = 1'b0;
    assign frm_data = '0;
    assign frm_carrier = '0;
    assign frm_symbol = '0;
    assign frm_prb = '0;
    assign frm_last = 1'b0;
    assign scan_out = '0;

    always_ff @(posedge ring_clk) begin
        ring_out_valid <= ring_in_valid & ring_rst_n;
        ring_out_data <= ring_in_data;
    end

endmodule
