// FFT sample output register. A lane without a sample in this cycle drives 0.
// The register also takes the core reset from its port register, a cycle ahead of reset, so
// that it is clear in the first cycle of a reset and every output still comes from a register.
// It holds the clear through the unit stage as well, because with a one-cycle reset the AGC's
// output registers still hold a sample in the cycle after the port stage.
module fft_out #(
    parameter int STREAMS = 4
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  early_reset,
    input  logic [STREAMS-1:0]    lane_valid,
    input  logic [STREAMS-1:0]    lane_sym_start,
    input  logic [32*STREAMS-1:0] lane_data,
    output logic                  fft_out_valid,
    output logic                  fft_out_sym_start,
    output logic [32*STREAMS-1:0] fft_out_data
);

    logic                  fft_q_valid;
    logic                  fft_q_sym_start;
    logic [32*STREAMS-1:0] fft_q_data;
    logic                  clear;

    assign clear = early_reset || reset;

    always_ff @(posedge clk) begin
        if (clear) begin
            fft_q_valid <= 1'b0;
            fft_q_sym_start <= 1'b0;
        end else begin
            fft_q_valid <= |lane_valid;
            fft_q_sym_start <= |(lane_valid & lane_sym_start);
        end
    end

    // Reset clears the lanes through their selects, so no lane shows data without a valid.
    logic [STREAMS-1:0] lane_take;

    assign lane_take = lane_valid & ~{STREAMS{clear}};

    always_ff @(posedge clk) begin
        for (int s = 0; s < STREAMS; s++) begin
            fft_q_data[32*s +: 32] <= lane_take[s] ? lane_data[32*s +: 32] : 32'b0;
        end
    end

    assign fft_out_valid = fft_q_valid;
    assign fft_out_sym_start = fft_q_sym_start;
    assign fft_out_data = fft_q_data;

endmodule
