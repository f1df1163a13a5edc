// Framer output: serves the queues round-robin and sends each PRB as two beats. The next
// queue is picked a cycle ahead among the queues not being served, and taken when the
// second beat leaves. The choice is registered as one-hot selects, copied per group of
// payload bits, so that the beat multiplexer starts at flops. A skid register behind the
// output flops takes the beat in flight when the framer stalls, so frm_ready only drives
// the output enables, and each queue is released by a flop of its own. The output valid
// also takes the core reset from its port register, a cycle ahead of reset, so that it
// is clear in the first cycle of a reset and frm_valid comes straight from a flop.
module framer_out #(
    parameter int STREAMS = 4
) (
    input  logic                    clk,
    input  logic                    reset,
    input  logic                    early_reset,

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

    // The first beat takes payload bits 223 to 96 in eight groups of 16, the second bits
    // 95 to 0 in six groups, and each group has its own copy of the stream select. The
    // skid flag has a copy for every 12 bits of a beat.
    localparam int FIRST_GROUPS = 8;
    localparam int SECOND_GROUPS = 6;
    localparam int SKID_COPIES = 13;

    // stream selection
    logic                                  sending_q;
    logic                                  second_beat_q;
    logic [2:0]                            carrier_q;
    logic [STREAMS-1:0]                    pointer_q;
    logic [STREAMS-1:0]                    header_select_q;
    logic [STREAMS-1:0][FIRST_GROUPS-1:0]  first_select_q;
    logic [STREAMS-1:0][SECOND_GROUPS-1:0] second_select_q;
    logic [STREAMS-1:0]                    release_q;
    logic                                  skid_valid_q;
    logic [SKID_COPIES-1:0]                skid_hold_q;
    logic                                  out_valid_q;
    logic [2:0]                            push_q;
    logic                                  push;
    logic                                  finish;
    logic                                  out_free;
    logic [STREAMS-1:0]                    candidates;
    logic [STREAMS-1:0]                    grant;
    logic [2:0]                            grant_carrier;
    logic                                  grant_valid_q;
    logic [STREAMS-1:0]                    grant_q;
    logic [2:0]                            grant_carrier_q;
    logic                                  choose;

    // A beat is pushed while a PRB is sent and the skid register is empty. The flag is
    // registered from the next state, in a copy for the state and one for each kind of
    // select.
    assign push = push_q[0];
    assign finish = push & second_beat_q;
    assign out_free = ~out_valid_q | frm_ready;

    // While a PRB is sent, its own queue still shows it, so only the others are candidates.
    assign candidates = queue_valid & ~(pointer_q & {STREAMS{sending_q}});

    // round-robin from the stream after the one served last
    always_comb begin
        grant = '0;
        for (int p = 0; p < STREAMS; p++) begin
            if (pointer_q[p]) begin
                for (int step = STREAMS; step >= 1; step--) begin
                    if (candidates[(p + step) % STREAMS]) begin
                        grant = STREAMS'(1) << ((p + step) % STREAMS);
                    end
                end
            end
        end
    end

    always_comb begin
        grant_carrier = '0;
        for (int s = 0; s < STREAMS; s++) begin
            if (grant[s]) begin
                grant_carrier = 3'(s);
            end
        end
    end

    // A grant made in the cycle of a choice is stale, but it is never used: the next
    // choice comes with the second beat at the earliest.
    always_ff @(posedge clk) begin
        if (reset) begin
            grant_valid_q <= 1'b0;
        end else begin
            grant_valid_q <= candidates != '0;
        end
    end

    always_ff @(posedge clk) begin
        grant_q <= grant;
        grant_carrier_q <= grant_carrier;
    end

    assign choose = (~sending_q | finish) & grant_valid_q;

    // next state
    logic               sending_next;
    logic               second_beat_next;
    logic [STREAMS-1:0] header_select_next;
    logic               skid_valid_next;

    always_comb begin
        if (choose) begin
            sending_next = 1'b1;
            second_beat_next = 1'b0;
            header_select_next = grant_q;
        end else if (push) begin
            sending_next = ~second_beat_q;
            second_beat_next = ~second_beat_q;
            header_select_next = header_select_q & {STREAMS{~second_beat_q}};
        end else begin
            sending_next = sending_q;
            second_beat_next = second_beat_q;
            header_select_next = header_select_q;
        end
        if (out_free) begin
            skid_valid_next = 1'b0;
        end else begin
            skid_valid_next = skid_valid_q | push;
        end
    end

    for (genvar c = 0; c < 3; c++) begin : g_push
        (* keep *)
        always_ff @(posedge clk) begin
            if (reset) begin
                push_q[c] <= 1'b0;
            end else begin
                push_q[c] <= sending_next & ~skid_valid_next;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            sending_q <= 1'b0;
            second_beat_q <= 1'b0;
            header_select_q <= '0;
            pointer_q <= STREAMS'(1) << (STREAMS - 1);
        end else begin
            sending_q <= sending_next;
            second_beat_q <= second_beat_next;
            header_select_q <= header_select_next;
            if (choose) begin
                pointer_q <= grant_q;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (choose) begin
            carrier_q <= grant_carrier_q;
        end
    end

    // A queue is released in the cycle its second beat is pushed.
    always_ff @(posedge clk) begin
        if (reset) begin
            release_q <= '0;
        end else begin
            release_q <= header_select_next & {STREAMS{sending_next & second_beat_next & ~skid_valid_next}};
        end
    end

    assign queue_ready = release_q;

    // Each select copy has its own always_ff with keep, because synthesis would otherwise
    // merge the copies into one flop with a buffer tree behind it.
    for (genvar s = 0; s < STREAMS; s++) begin : g_select
        for (genvar g = 0; g < FIRST_GROUPS; g++) begin : g_first
            (* keep *)
            always_ff @(posedge clk) begin
                if (reset) begin
                    first_select_q[s][g] <= 1'b0;
                end else if (choose) begin
                    first_select_q[s][g] <= grant_q[s];
                end else if (push_q[1]) begin
                    first_select_q[s][g] <= 1'b0;
                end
            end
        end

        for (genvar g = 0; g < SECOND_GROUPS; g++) begin : g_second
            (* keep *)
            always_ff @(posedge clk) begin
                if (reset) begin
                    second_select_q[s][g] <= 1'b0;
                end else if (choose) begin
                    second_select_q[s][g] <= 1'b0;
                end else if (push_q[2]) begin
                    second_select_q[s][g] <= ~second_beat_q & header_select_q[s];
                end
            end
        end
    end

    // beat assembly
    // The fields are gathered in plain vectors and the struct is written whole by this one
    // process, because Icarus rejects part selects of a struct member on the left and a
    // variable stream index followed by a group index.
    logic [FIRST_GROUPS-1:0]  stream_first_select;
    logic [SECOND_GROUPS-1:0] stream_second_select;
    logic [127:0]             beat_data;
    logic [3:0]               beat_symbol;
    logic [8:0]               beat_prb;
    beat_t                    beat;

    always_comb begin
        beat_data = '0;
        beat_symbol = '0;
        beat_prb = '0;
        for (int s = 0; s < STREAMS; s++) begin
            stream_first_select = first_select_q[s];
            stream_second_select = second_select_q[s];
            for (int g = 0; g < FIRST_GROUPS; g++) begin
                beat_data[16*g +: 16] = beat_data[16*g +: 16]
                                      | (queue_payload[224*s + 96 + 16*g +: 16] & {16{stream_first_select[g]}});
            end
            for (int g = 0; g < SECOND_GROUPS; g++) begin
                beat_data[32 + 16*g +: 16] = beat_data[32 + 16*g +: 16]
                                           | (queue_payload[224*s + 16*g +: 16] & {16{stream_second_select[g]}});
            end
            beat_symbol = beat_symbol | (queue_symbol[4*s +: 4] & {4{header_select_q[s]}});
            beat_prb = beat_prb | (queue_prb[9*s +: 9] & {9{header_select_q[s]}});
        end
        beat.data = beat_data;
        beat.carrier = carrier_q;
        beat.symbol = beat_symbol;
        beat.prb = beat_prb;
        beat.last = second_beat_q;
    end

    // output and skid registers
    // The skid register follows the beat while it is empty, and the output register
    // loads whenever it is free, so frm_ready reaches only the output enables.
    beat_t out_q;
    beat_t skid_q;

    always_ff @(posedge clk) begin
        if (early_reset || reset) begin
            out_valid_q <= 1'b0;
        end else if (out_free) begin
            out_valid_q <= skid_valid_q | push;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            skid_valid_q <= 1'b0;
        end else begin
            skid_valid_q <= skid_valid_next;
        end
    end

    for (genvar c = 0; c < SKID_COPIES; c++) begin : g_skid_hold
        (* keep *)
        always_ff @(posedge clk) begin
            if (reset) begin
                skid_hold_q[c] <= 1'b0;
            end else begin
                skid_hold_q[c] <= skid_valid_next;
            end
        end
    end

    for (genvar b = 0; b < $bits(beat_t); b++) begin : g_beat_bit
        always_ff @(posedge clk) begin
            if (out_free) begin
                out_q[b] <= skid_hold_q[b / 12] ? skid_q[b] : beat[b];
            end
            if (!skid_hold_q[b / 12]) begin
                skid_q[b] <= beat[b];
            end
        end
    end

    assign frm_valid = out_valid_q;
    assign frm_data = out_q.data;
    assign frm_carrier = out_q.carrier;
    assign frm_symbol = out_q.symbol;
    assign frm_prb = out_q.prb;
    assign frm_last = out_q.last;

endmodule
