// Block floating point compressor for the bin return. A bin passes the port register and a
// decode register into a four-entry FIFO, and each entry already says how the bin relates to
// the bin before it and to its stream's held upper half. The framing stage applies the
// framing rules to the FIFO head and registers its decisions, and the collector acts on them
// a cycle later: it builds the PRB in progress, holds upper halves of split DC PRBs and moves
// a complete PRB with its exponent to the second buffer, from which the output stage rounds
// the 24 mantissas into the payload. The ready flop also takes the core reset from its port
// register, a cycle ahead of reset, so that fft_bin_ready comes straight from a flop.
module bfp_compress #(
    parameter int STREAMS = 4
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         early_reset,

    input  logic         bin_valid,
    output logic         bin_ready,
    input  logic [31:0]  bin_data,
    input  logic [2:0]   bin_stream,
    input  logic [3:0]   bin_symbol,
    input  logic [11:0]  bin_index,

    output logic         prb_valid,
    input  logic         prb_ready,
    output logic [2:0]   prb_stream,
    output logic [3:0]   prb_symbol,
    output logic [8:0]   prb_index,
    output logic [223:0] prb_payload,

    output logic         err_bin_framing
);

    typedef struct packed {
        logic [2:0]  stream;
        logic [3:0]  symbol;
        logic [8:0]  prb;
        logic [3:0]  position;
        logic [6:0]  top;
        logic [31:0] data;
    } decoded_t;

    typedef struct packed {
        logic               chain;
        logic               after_five;
        logic               hold_match;
        logic [11:0]        position;
        logic [STREAMS-1:0] stream_select;
        logic [2:0]         stream;
        logic [3:0]         symbol;
        logic [8:0]         prb;
        logic [6:0]         top;
        logic [31:0]        data;
    } entry_t;

    // bits 14 to 8 of both magnitudes, the only ones that set the exponent
    function automatic logic [6:0] magnitude_top(input logic [31:0] data);
        magnitude_top = (data[14:8] ^ {7{data[15]}}) | (data[30:24] ^ {7{data[31]}});
    endfunction

    // exponent as a one-hot shift, from the highest bit set in the top bits
    function automatic logic [7:0] exponent_select(input logic [6:0] top);
        exponent_select = 8'd1;
        for (int b = 0; b < 7; b++) begin
            if (top[b]) begin
                exponent_select = 8'd2 << b;
            end
        end
    endfunction

    function automatic logic [2:0] exponent(input logic [6:0] top);
        exponent = 3'd0;
        for (int b = 0; b < 7; b++) begin
            if (top[b]) begin
                exponent = 3'(b + 1);
            end
        end
    endfunction

    // shift, round half up, saturate to 9 bits
    function automatic logic [8:0] mantissa(input logic [15:0] component, input logic [7:0] shift);
        logic [9:0] window;
        window = {component[8:0], 1'b0} & {10{shift[0]}};
        for (int e = 1; e < 8; e++) begin
            window = window | (component[e+8 -: 10] & {10{shift[e]}});
        end
        if (window[9:1] == 9'd255) begin
            mantissa = 9'd255;
        end else begin
            mantissa = window[9:1] + 9'(window[0]);
        end
    endfunction

    // port register
    logic        bin_ready_q;
    logic        port_valid_q;
    logic [31:0] port_data_q;
    logic [2:0]  port_stream_q;
    logic [3:0]  port_symbol_q;
    logic [11:0] port_index_q;

    assign bin_ready = bin_ready_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            port_valid_q <= 1'b0;
        end else begin
            port_valid_q <= bin_valid & bin_ready;
        end
    end

    always_ff @(posedge clk) begin
        port_data_q <= bin_data;
        port_stream_q <= bin_stream;
        port_symbol_q <= bin_symbol;
        port_index_q <= bin_index;
    end

    // PRB and position from the bin index
    // The index over 4 is divided by 3 as (x * 683) >> 11, which is exact below 1024.
    logic [9:0]  quad;
    logic [19:0] quad_scaled;
    logic [8:0]  port_prb;
    logic [1:0]  quad_remainder;
    logic [3:0]  port_position;

    assign quad = port_index_q[11:2];
    assign quad_scaled = (20'(quad) << 9) + (20'(quad) << 7) + (20'(quad) << 5)
                       + (20'(quad) << 3) + (20'(quad) << 1) + 20'(quad);
    assign port_prb = quad_scaled[19:11];
    assign quad_remainder = quad[1:0] + port_prb[1:0];
    assign port_position = {quad_remainder, port_index_q[1:0]};

    // drop after reset until the symbol number changes
    logic [STREAMS-1:0]      drop_seen_q;
    logic [STREAMS-1:0]      drop_done_q;
    logic [STREAMS-1:0][3:0] drop_symbol_q;
    logic                    stream_known;
    logic                    port_pass;

    assign stream_known = 32'(port_stream_q) < STREAMS;

    always_comb begin
        port_pass = 1'b0;
        for (int s = 0; s < STREAMS; s++) begin
            if (port_stream_q == 3'(s)) begin
                port_pass = drop_done_q[s] | (drop_seen_q[s] & (port_symbol_q != drop_symbol_q[s]));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            drop_seen_q <= '0;
            drop_done_q <= '0;
        end else begin
            for (int s = 0; s < STREAMS; s++) begin
                if (port_valid_q && port_stream_q == 3'(s)) begin
                    drop_seen_q[s] <= 1'b1;
                    if (port_pass) begin
                        drop_done_q[s] <= 1'b1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < STREAMS; s++) begin
            if (port_valid_q && port_stream_q == 3'(s) && !drop_seen_q[s]) begin
                drop_symbol_q[s] <= port_symbol_q;
            end
        end
    end

    // decode register
    logic     decode_push_q;
    decoded_t decode_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            decode_push_q <= 1'b0;
        end else begin
            decode_push_q <= port_valid_q & stream_known & port_pass;
        end
    end

    always_ff @(posedge clk) begin
        decode_q.stream <= port_stream_q;
        decode_q.symbol <= port_symbol_q;
        decode_q.prb <= port_prb;
        decode_q.position <= port_position;
        decode_q.top <= magnitude_top(port_data_q);
        decode_q.data <= port_data_q;
    end

    // relation to the previous bin
    // Every pushed bin reaches the framing stage in order, so the bin pushed before is the
    // one the framing rules saw last.
    logic       previous_valid_q;
    logic [2:0] previous_stream_q;
    logic [3:0] previous_symbol_q;
    logic [8:0] previous_prb_q;
    logic [3:0] previous_position_q;
    logic       same_prb;

    assign same_prb = previous_valid_q & (decode_q.stream == previous_stream_q)
                      & (decode_q.symbol == previous_symbol_q) & (decode_q.prb == previous_prb_q);

    always_ff @(posedge clk) begin
        if (reset) begin
            previous_valid_q <= 1'b0;
        end else if (decode_push_q) begin
            previous_valid_q <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (decode_push_q) begin
            previous_stream_q <= decode_q.stream;
            previous_symbol_q <= decode_q.symbol;
            previous_prb_q <= decode_q.prb;
            previous_position_q <= decode_q.position;
        end
    end

    // held upper halves, written by the collector
    logic [STREAMS-1:0]            hold_valid_q;
    logic [STREAMS-1:0][3:0]       hold_symbol_q;
    logic [STREAMS-1:0][8:0]       hold_prb_q;
    logic [STREAMS-1:0][5:0][31:0] hold_data_q;
    logic [STREAMS-1:0][6:0]       hold_top_q;

    // The hold is compared when the bin is pushed. This is early enough: a bin that completes
    // a PRB with the hold follows its positions 0 to 4, and with four entries the last upper
    // half before them has left the collector by the time it is pushed.
    logic hold_match;

    always_comb begin
        hold_match = 1'b0;
        for (int s = 0; s < STREAMS; s++) begin
            if (decode_q.stream == 3'(s)) begin
                hold_match = hold_valid_q[s] & (hold_symbol_q[s] == decode_q.symbol)
                             & (hold_prb_q[s] == decode_q.prb);
            end
        end
    end

    // FIFO entry
    // The one-hot fields are built in plain vectors and stored whole, because Icarus rejects
    // a variable bit select of a struct member on the left.
    entry_t             push_entry;
    logic [11:0]        push_position;
    logic [STREAMS-1:0] push_stream_select;

    always_comb begin
        push_entry.chain = same_prb & (decode_q.position == previous_position_q + 4'd1);
        push_entry.after_five = same_prb & (previous_position_q == 4'd5);
        push_entry.hold_match = hold_match;
        for (int j = 0; j < 12; j++) begin
            push_position[j] = decode_q.position == 4'(j);
        end
        push_entry.position = push_position;
        for (int s = 0; s < STREAMS; s++) begin
            push_stream_select[s] = decode_q.stream == 3'(s);
        end
        push_entry.stream_select = push_stream_select;
        push_entry.stream = decode_q.stream;
        push_entry.symbol = decode_q.symbol;
        push_entry.prb = decode_q.prb;
        push_entry.top = decode_q.top;
        push_entry.data = decode_q.data;
    end

    // bin FIFO
    // The read pointer and the take flag are copied, each copy in its own always_ff with keep
    // so that synthesis leaves them apart. Read pointer copies: 0 for the framing fields,
    // 1 for the tags, 2 and 3 for the data halves.
    localparam int DEPTH = 4;

    entry_t [DEPTH-1:0]    fifo_q;
    logic [DEPTH-1:0]      fifo_write_q;
    logic [3:0][DEPTH-1:0] fifo_read_q;
    logic [2:0]            fifo_count_q;
    logic [2:0]            fifo_count_next;
    logic [2:0]            take_q;
    logic                  take_next;
    logic                  go;
    entry_t                head;

    always_comb begin
        head = '0;
        for (int i = 0; i < DEPTH; i++) begin
            head.chain = head.chain | (fifo_q[i].chain & fifo_read_q[0][i]);
            head.after_five = head.after_five | (fifo_q[i].after_five & fifo_read_q[0][i]);
            head.hold_match = head.hold_match | (fifo_q[i].hold_match & fifo_read_q[0][i]);
            head.position = head.position | (fifo_q[i].position & {12{fifo_read_q[0][i]}});
            head.stream_select = head.stream_select | (fifo_q[i].stream_select & {STREAMS{fifo_read_q[0][i]}});
            head.stream = head.stream | (fifo_q[i].stream & {3{fifo_read_q[1][i]}});
            head.symbol = head.symbol | (fifo_q[i].symbol & {4{fifo_read_q[1][i]}});
            head.prb = head.prb | (fifo_q[i].prb & {9{fifo_read_q[1][i]}});
            head.top = head.top | (fifo_q[i].top & {7{fifo_read_q[2][i]}});
            head.data[15:0] = head.data[15:0] | (fifo_q[i].data[15:0] & {16{fifo_read_q[2][i]}});
            head.data[31:16] = head.data[31:16] | (fifo_q[i].data[31:16] & {16{fifo_read_q[3][i]}});
        end
    end

    // The ready flop counts every bin that can still reach the FIFO (decode register, port
    // register, and one more taken in the next cycle), so the FIFO never holds more than four.
    assign fifo_count_next = fifo_count_q + 3'(decode_push_q) - 3'(take_q[2]);
    assign take_next = go & (fifo_count_next != 3'd0);

    always_ff @(posedge clk) begin
        if (reset) begin
            fifo_write_q <= DEPTH'(1);
            fifo_count_q <= '0;
        end else begin
            if (decode_push_q) begin
                fifo_write_q <= {fifo_write_q[DEPTH-2:0], fifo_write_q[DEPTH-1]};
            end
            fifo_count_q <= fifo_count_next;
        end
    end

    // low from the cycle the reset acts, high in the first cycle after it
    always_ff @(posedge clk) begin
        if (early_reset) begin
            bin_ready_q <= 1'b0;
        end else if (reset) begin
            bin_ready_q <= 1'b1;
        end else begin
            bin_ready_q <= (fifo_count_next + 3'(port_valid_q) + 3'(bin_ready_q)) <= 3'(DEPTH - 1);
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (decode_push_q && fifo_write_q[i]) begin
                fifo_q[i] <= push_entry;
            end
        end
    end

    for (genvar c = 0; c < 4; c++) begin : g_read
        (* keep *)
        always_ff @(posedge clk) begin
            if (reset) begin
                fifo_read_q[c] <= DEPTH'(1);
            end else if (take_q[2]) begin
                fifo_read_q[c] <= {fifo_read_q[c][DEPTH-2:0], fifo_read_q[c][DEPTH-1]};
            end
        end
    end

    // take copies: 0 for the framing state, 1 for the collector decisions, 2 for the FIFO
    for (genvar c = 0; c < 3; c++) begin : g_take
        (* keep *)
        always_ff @(posedge clk) begin
            if (reset) begin
                take_q[c] <= 1'b0;
            end else begin
                take_q[c] <= take_next;
            end
        end
    end

    // framing rules
    logic build_active_q;
    logic build_upper_q;
    logic continues;
    logic starts_full;
    logic starts_upper;
    logic finish_full;
    logic finish_lower;
    logic finish_upper;
    logic finish;
    logic framing_error;

    assign continues = build_active_q & head.chain;
    assign starts_full = head.position[0];
    assign starts_upper = head.position[6] & ~head.after_five;
    assign finish_full = continues & head.position[11] & ~build_upper_q;
    assign finish_upper = continues & head.position[11] & build_upper_q;
    assign finish_lower = continues & head.position[5] & ~build_upper_q & head.hold_match;
    assign finish = finish_full | finish_lower;
    assign framing_error = ~continues & (build_active_q | ~(starts_full | starts_upper));

    always_ff @(posedge clk) begin
        if (reset) begin
            build_active_q <= 1'b0;
            build_upper_q <= 1'b0;
            err_bin_framing <= 1'b0;
        end else begin
            err_bin_framing <= take_q[0] & framing_error;
            if (take_q[0]) begin
                if (continues) begin
                    build_active_q <= ~(finish | finish_upper);
                end else begin
                    build_active_q <= starts_full | starts_upper;
                    build_upper_q <= starts_upper;
                end
            end
        end
    end

    // A taken bin that completes a PRB needs the second buffer free a cycle later. PRBs
    // complete at least six bins apart, so the next bin can be taken at once when the framed
    // or the collected bin completes one. Otherwise it waits until the second buffer is
    // empty or moves on.
    logic collect_finish_q;
    logic second_valid_q;

    assign go = (take_q[1] & finish) | collect_finish_q | ~second_valid_q | ~prb_valid | prb_ready;

    // framing decisions for the collector
    logic                     collect_valid_q;
    logic [10:0]              collect_slot_q;
    logic [STREAMS-1:0]       collect_hold_q;
    logic                     collect_continues_q;
    logic                     collect_lower_q;
    logic [STREAMS-1:0]       collect_stream_q;
    logic [2:0]               collect_stream_id_q;
    logic [3:0]               collect_symbol_q;
    logic [8:0]               collect_prb_q;
    logic [6:0]               collect_data_top_q;
    logic [31:0]              collect_data_q;
    logic [13:0]              lower_select_q;
    logic [11:0][STREAMS-1:0] stream_select_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            collect_valid_q <= 1'b0;
            collect_slot_q <= '0;
            collect_hold_q <= '0;
            collect_finish_q <= 1'b0;
        end else begin
            collect_valid_q <= take_q[1];
            collect_finish_q <= take_q[1] & finish;
            collect_slot_q <= head.position[10:0] & {11{take_q[1]}};
            collect_hold_q <= head.stream_select & {STREAMS{take_q[1] & finish_upper}};
        end
    end

    always_ff @(posedge clk) begin
        collect_continues_q <= continues;
        collect_lower_q <= head.position[5];
        collect_stream_q <= head.stream_select;
        collect_stream_id_q <= head.stream;
        collect_symbol_q <= head.symbol;
        collect_prb_q <= head.prb;
        collect_data_top_q <= head.top;
        collect_data_q <= head.data;
    end

    // A PRB that completes at position 5 takes positions 6 to 11 from the hold. These
    // selects are copied once per mantissa pair of positions 5 to 11.
    for (genvar k = 0; k < 14; k++) begin : g_lower_select
        (* keep *)
        always_ff @(posedge clk) begin
            lower_select_q[k] <= head.position[5];
        end
    end

    for (genvar k = 0; k < 12; k++) begin : g_stream_select
        (* keep *)
        always_ff @(posedge clk) begin
            stream_select_q[k] <= head.stream_select;
        end
    end

    // collector
    logic [10:0][31:0] collect_bins_q;
    logic [6:0]        collect_top_q;

    always_ff @(posedge clk) begin
        for (int j = 0; j < 11; j++) begin
            if (collect_slot_q[j]) begin
                collect_bins_q[j] <= collect_data_q;
            end
        end
        if (collect_valid_q) begin
            collect_top_q <= (collect_continues_q ? collect_top_q : 7'd0) | collect_data_top_q;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            hold_valid_q <= '0;
        end else begin
            hold_valid_q <= hold_valid_q | collect_hold_q;
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < STREAMS; s++) begin
            if (collect_hold_q[s]) begin
                hold_symbol_q[s] <= collect_symbol_q;
                hold_prb_q[s] <= collect_prb_q;
                hold_data_q[s] <= {collect_data_q, collect_bins_q[10:6]};
                hold_top_q[s] <= collect_top_q | collect_data_top_q;
            end
        end
    end

    // complete PRB, lower half from the collector and upper half from the hold
    logic [11:0][31:0] built_bins;
    logic [6:0]        stream_hold_top;
    logic [6:0]        built_top;

    always_comb begin
        stream_hold_top = '0;
        for (int s = 0; s < STREAMS; s++) begin
            stream_hold_top = stream_hold_top | (hold_top_q[s] & {7{collect_stream_q[s]}});
        end
        built_top = collect_top_q | collect_data_top_q | (collect_lower_q ? stream_hold_top : 7'd0);
    end

    for (genvar j = 0; j < 12; j++) begin : g_built
        for (genvar c = 0; c < 2; c++) begin : g_half
            if (j < 5) begin : g_collected
                assign built_bins[j][16*c +: 16] = collect_bins_q[j][16*c +: 16];
            end else if (j == 5) begin : g_five
                assign built_bins[j][16*c +: 16] = lower_select_q[c] ? collect_data_q[16*c +: 16]
                                                                     : collect_bins_q[j][16*c +: 16];
            end else begin : g_held
                logic [15:0]              collected;
                logic [15:0]              held;
                logic [STREAMS-1:0][15:0] stream_held;

                if (j == 11) begin : g_last
                    assign collected = collect_data_q[16*c +: 16];
                end else begin : g_middle
                    assign collected = collect_bins_q[j][16*c +: 16];
                end

                // The stream terms come from a generate loop, because Icarus rejects a variable
                // stream index followed by further selects.
                for (genvar s = 0; s < STREAMS; s++) begin : g_stream
                    assign stream_held[s] = hold_data_q[s][j-6][16*c +: 16] & {16{stream_select_q[2*(j-6)+c][s]}};
                end

                always_comb begin
                    held = '0;
                    for (int s = 0; s < STREAMS; s++) begin
                        held = held | stream_held[s];
                    end
                end

                assign built_bins[j][16*c +: 16] = lower_select_q[2*(j-5)+c] ? held : collected;
            end
        end
    end

    // second buffer, complete PRB with its exponent
    // The one-hot shift is copied per position, each copy driving the 20 select inputs of
    // one mantissa pair.
    logic [2:0]        second_stream_q;
    logic [3:0]        second_symbol_q;
    logic [8:0]        second_prb_q;
    logic [2:0]        second_exponent_q;
    logic [11:0][31:0] second_bins_q;
    logic [11:0][7:0]  second_shift_q;
    logic              output_load;

    assign output_load = second_valid_q & ~prb_valid;

    always_ff @(posedge clk) begin
        if (reset) begin
            second_valid_q <= 1'b0;
        end else if (collect_finish_q) begin
            second_valid_q <= 1'b1;
        end else if (output_load) begin
            second_valid_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (collect_finish_q) begin
            second_stream_q <= collect_stream_id_q;
            second_symbol_q <= collect_symbol_q;
            second_prb_q <= collect_prb_q;
            second_exponent_q <= exponent(built_top);
            second_bins_q <= built_bins;
        end
    end

    for (genvar j = 0; j < 12; j++) begin : g_second_shift
        (* keep *)
        always_ff @(posedge clk) begin
            if (collect_finish_q) begin
                second_shift_q[j] <= exponent_select(built_top);
            end
        end
    end

    // output stage
    // The output register loads only while it is empty, so prb_ready drives no enables.
    logic [223:0] packed_payload;

    assign packed_payload[223:216] = {5'd0, second_exponent_q};

    for (genvar j = 0; j < 12; j++) begin : g_pack
        assign packed_payload[215 - 18 * j -: 9] = mantissa(second_bins_q[j][15:0], second_shift_q[j]);
        assign packed_payload[206 - 18 * j -: 9] = mantissa(second_bins_q[j][31:16], second_shift_q[j]);
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            prb_valid <= 1'b0;
        end else if (output_load) begin
            prb_valid <= 1'b1;
        end else if (prb_ready) begin
            prb_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (output_load) begin
            prb_stream <= second_stream_q;
            prb_symbol <= second_symbol_q;
            prb_index <= second_prb_q;
            prb_payload <= packed_payload;
        end
    end

endmodule
