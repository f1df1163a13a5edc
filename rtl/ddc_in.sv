// DDC input: registers the port, then takes a beat when the previous taken beat is at least 4 cycles old.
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

    // port register
    // A beat offered in a reset cycle is dropped here, so the beat decision needs no reset term.
    // The streams read ddc_q only in the cycle in which its beat is taken, so it loads every cycle
    // and beat_take stays off 32 x STREAMS enables.
    logic port_valid;

    always_ff @(posedge clk) begin
        port_valid <= ddc_valid & ~reset;
        ddc_q <= ddc_data;
    end

    // beats taken 1, 2 and 3 cycles ago
    logic [3:1] recent_take;

    assign beat_take = port_valid & ~|recent_take;

    always_ff @(posedge clk) begin
        if (reset) begin
            recent_take <= '0;
            err_ddc_early <= 1'b0;
        end else begin
            recent_take <= {recent_take[2:1], beat_take};
            err_ddc_early <= port_valid & |recent_take;
        end
    end

endmodule
