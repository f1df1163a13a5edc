// Framer output: serves the queues round-robin and sends each PRB as two beats. A
// skid register behind the output flops takes the beat in flight when the framer
// stalls, so frm_ready only drives the output enables and the queues see registered
// handshakes.
module framer_out #(
    parameter int STREAMS = 4
) (
    input  logic                    clk,
    input  logic                    reset,

    input  logic [STREAMS-1:0]      queue_valid,
    output logic [STREAMS-1:0]      queue_ready,
    input  logic [4*STREAMS-1:0]    queue_symbol,
    input  logic [9*STREAMS-1:0]    queue_prb,
    input  logic [224*STREAMS-1:0]  queue_payload,

    output logic                    frm_valid,
    input  logic                    frm_ready,
    output logic [127:0]            frm_data,
    output logic [2:0]              frm_carrier,
    output logic [3:0]              frm_symbol,
    output logic [8:0]              frm_prb,
    output logic                    frm_last
);

    typedef struct packed {
        logic [127:0] data;
        logic [2:0]   carrier;
        logic [3:0]   symbol;
        logic [8:0]   prb;
        logic         last;
    } beat_t;

    // stream selection
    logic       second_beat_q;
    logic [2:0] selected_q;
    logic [2:0] pointer_q;
    logic [2:0] grant;
    logic       grant_valid;
    logic [2:0] stream;

    always_comb begin
        grant = pointer_q;
        grant_valid = 1'b0;
        for (int step = STREAMS; step >= 1; step--) begin
            if (queue_valid[(32'(pointer_q) + step) % STREAMS]) begin
                grant = 3'((32'(pointer_q) + step) % STREAMS);
                grant_valid = 1'b1;
            end
        end
    end

    assign stream = second_beat_q ? selected_q : grant;

    // beat assembly
    logic [223:0] payload;
    logic [3:0]   symbol;
    logic [8:0]   prb;
    beat_t        beat;
    logic         skid_valid_q;
    beat_t        skid_q;
    logic         out_valid_q;
    beat_t        out_q;
    logic         push;
    logic         out_free;

    always_comb begin
        payload = '0;
        symbol = '0;
        prb = '0;
        for (int s = 0; s < STREAMS; s++) begin
            if (stream == 3'(s)) begin
                payload = queue_payload[224*s +: 224];
                symbol = queue_symbol[4*s +: 4];
                prb = queue_prb[9*s +: 9];
            end
        end
    end

    assign beat.data = second_beat_q ? {payload[95:0], 32'd0} : payload[223:96];
    assign beat.carrier = stream;
    assign beat.symbol = symbol;
    assign beat.prb = prb;
    assign beat.last = second_beat_q;

    assign push = ~skid_valid_q & (second_beat_q | grant_valid);
    assign out_free = ~out_valid_q | frm_ready;

    // the queue is released with the second beat
    always_comb begin
        queue_ready = '0;
        for (int s = 0; s < STREAMS; s++) begin
            if (selected_q == 3'(s)) begin
                queue_ready[s] = second_beat_q & ~skid_valid_q;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            second_beat_q <= 1'b0;
            selected_q <= '0;
            pointer_q <= 3'(STREAMS - 1);
        end else if (push) begin
            second_beat_q <= ~second_beat_q;
            if (second_beat_q) begin
                pointer_q <= selected_q;
            end else begin
                selected_q <= grant;
            end
        end
    end

    // output and skid registers
    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid_q <= 1'b0;
            skid_valid_q <= 1'b0;
        end else if (out_free) begin
            out_valid_q <= skid_valid_q | push;
            skid_valid_q <= 1'b0;
        end else if (push) begin
            skid_valid_q <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (out_free) begin
            if (skid_valid_q) begin
                out_q <= skid_q;
            end else if (push) begin
                out_q <= beat;
            end
        end
        if (!out_free && push) begin
            skid_q <= beat;
        end
    end

    // The flop alone would clear one cycle after the reset acts, so the port is gated.
    assign frm_valid = out_valid_q & ~reset;
    assign frm_data = out_q.data;
    assign frm_carrier = out_q.carrier;
    assign frm_symbol = out_q.symbol;
    assign frm_prb = out_q.prb;
    assign frm_last = out_q.last;

endmodule
