// Beat parity, symbol marking, stream activity and stream clock enables.
// A taken beat is marked when a strobe came at or before it and no earlier beat took that strobe.
// A marked beat is even, and any other beat has the opposite parity of the beat before it. Each
// stream reloads its activity from stream_enable at a marked beat, and that beat already follows
// the new value. The strobe and the beat are both registered at their ports, so the decisions
// are made one cycle after the beat and have the rest of that cycle to reach every stream.
module slot_ctrl #(
    parameter int STREAMS = 4
) (
    input  logic               clk,
    input  logic               reset,
    input  logic               beat_take,
    input  logic               sym_strobe,
    input  logic [STREAMS-1:0] stream_enable,
    output logic               symbol_start,
    output logic [STREAMS-1:0] take_even,
    output logic [STREAMS-1:0] take_odd,
    output logic               take_sym_start,
    output logic [STREAMS-1:0] stream_clock_enable,
    output logic               err_sym_odd
);

    logic               strobe_port;
    logic               strobe_pending;
    logic               last_even;
    logic               mark_seen;
    logic [STREAMS-1:0] active;
    logic               strobe_seen;
    logic               even;

    // strobe port register, cleared like the DDC port in reset
    always_ff @(posedge clk) begin
        strobe_port <= sym_strobe & ~reset;
    end

    // beat decisions
    assign strobe_seen = strobe_port | strobe_pending;
    assign symbol_start = beat_take & strobe_seen;
    assign take_sym_start = symbol_start;
    assign even = strobe_seen | ~last_even;

    for (genvar s = 0; s < STREAMS; s++) begin : g_take
        assign take_even[s] = beat_take & (strobe_seen ? stream_enable[s] : ~last_even & active[s]);
        assign take_odd[s] = beat_take & ~strobe_seen & last_even & active[s];
    end

    // Parity starts as if an even beat came before, so the first beat after reset is odd
    // unless it is marked.
    always_ff @(posedge clk) begin
        if (reset) begin
            strobe_pending <= 1'b0;
            last_even <= 1'b1;
            mark_seen <= 1'b0;
            active <= '0;
            err_sym_odd <= 1'b0;
        end else begin
            strobe_pending <= strobe_seen & ~beat_take;
            if (beat_take) begin
                last_even <= even;
            end
            if (symbol_start) begin
                mark_seen <= 1'b1;
                active <= stream_enable;
            end
            err_sym_odd <= symbol_start & last_even & mark_seen;
        end
    end

    // stream clock enables
    // The gate stays open for 31 cycles after a stream goes idle, so its in-flight slots finish
    // and its valid registers are 0 before the clock stops. Reset, stream_enable and the activity
    // flag also open it directly, because a registered enable would miss a one-cycle reset and a
    // marked beat in the cycle in which stream_enable rises.
    logic [STREAMS-1:0][4:0] drain_count;

    always_ff @(posedge clk) begin
        for (int s = 0; s < STREAMS; s++) begin
            if (reset || stream_enable[s] || active[s]) begin
                drain_count[s] <= 5'd31;
            end else if (drain_count[s] != 5'd0) begin
                drain_count[s] <= drain_count[s] - 5'd1;
            end
        end
    end

    always_comb begin
        for (int s = 0; s < STREAMS; s++) begin
            stream_clock_enable[s] = reset | stream_enable[s] | active[s] | (drain_count[s] != 5'd0);
        end
    end

endmodule
