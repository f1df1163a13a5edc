// DDC input: takes a beat when the previous taken beat is at least 4 cycles old.
module ddc_in #(
    parameter int STREAMS = 4
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  ddc_valid,
    input  logic [32*STREAMS-1:0] ddc_data,
    output logic                  beat_take,
    output logic [32*STREAMS-1:0] ddc_q,
    output logic                  err_ddc_early
);

    // beats taken 1, 2 and 3 cycles ago
    logic [3:1] recent_take;

    assign beat_take = ddc_valid & ~reset & ~|recent_take;

    always_ff @(posedge clk) begin
        if (reset) begin
            recent_take <= '0;
            err_ddc_early <= 1'b0;
        end else begin
            recent_take <= {recent_take[2:1], beat_take};
            err_ddc_early <= ddc_valid & |recent_take;
        end
    end

    // The streams read ddc_q only in the cycle after a taken beat, so it loads every cycle.
    // This keeps beat_take, which is late from the port, off 32 x STREAMS enables.
    always_ff @(posedge clk) begin
        ddc_q <= ddc_data;
    end

endmodule
