// Two-flop synchronizer for a single-bit level.
module sync_2ff (
    input  logic clk,
    input  logic reset,
    input  logic d,
    output logic q
);

    logic sync_meta;
    logic sync_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            sync_meta <= 1'b0;
            sync_q <= 1'b0;
        end else begin
            sync_meta <= d;
            sync_q <= sync_meta;
        end
    end

    assign q = sync_q;

endmodule
