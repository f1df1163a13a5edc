// Block floating point compressor for the bin return. Bins pass the port register and a
// four-entry FIFO to the framing stage, which builds the PRB in progress (one for all
// streams) and keeps each stream's upper half of a split DC PRB until its lower half
// completes it. A complete PRB moves to a second buffer together with its exponent,
// taken from an OR over the components' magnitudes, and the output stage shifts, rounds
// and saturates the 24 mantissas into the payload.
module bfp_compress #(
    parameter int STREAMS = 4
) (
    input  logic         clk,
    input  logic         reset,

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
        logic [31:0] data;
    } bin_entry_t;

    // bits 14 to 8 of both magnitudes, the only ones that set the exponent
    function automatic logic [6:0] magnitude_top(input logic [31:0] data);
        magnitude_top = (data[14:8] ^ {7{data[15]}}) | (data[30:24] ^ {7{data[31]}});
    endfunction

    function automatic logic [2:0] exponent(input logic [6:0] top);
        exponent = 3'd0;
        for (int b = 0; b < 7; b++) begin
            if (top[b]) begin
                exponent = 3'(b + 1);
            end
        end
    endfunction

    // shift by e, round half up, saturate to 9 bits
    function automatic logic [8:0] mantissa(input logic [15:0] component, input logic [2:0] e);
        logic signed [16:0] extended;
        logic signed [16:0] shifted;
        logic [8:0]         truncated;
        extended = {component, 1'b0};
        shifted = extended >>> e;
        truncated = shifted[9:1];
        if (truncated == 9'd255) begin
            mantissa = 9'd255;
        end else begin
            mantissa = truncated + 9'(shifted[0]);
        end
    endfunction

    // port register
    logic        bin_ready_q;
    logic        port_valid_q;
    logic [31:0] port_data_q;
    logic [2:0]  port_stream_q;
    logic [3:0]  port_symbol_q;
    logic [11:0] port_index_q;

    // The flop alone would clear one cycle after the reset acts, so the port is gated.
    assign bin_ready = bin_ready_q & ~reset;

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

    // bin FIFO
    // The port can have one bin in flight and one accepted in the current cycle, so the
    // ready flop drops while fewer than three entries are certain to stay free.
    logic [3:0][51:0] fifo_q;
    logic [1:0]       fifo_write_q;
    logic [1:0]       fifo_read_q;
    logic [2:0]       fifo_count_q;
    logic             fifo_push;
    logic             fifo_pop;
    bin_entry_t       port_entry;
    bin_entry_t       head;
    logic             head_valid;

    assign fifo_push = port_valid_q & stream_known & port_pass;
    assign port_entry.stream = port_stream_q;
    assign port_entry.symbol = port_symbol_q;
    assign port_entry.prb = port_prb;
    assign port_entry.position = port_position;
    assign port_entry.data = port_data_q;
    assign head = fifo_q[fifo_read_q];
    assign head_valid = fifo_count_q != 3'd0;

    always_ff @(posedge clk) begin
        if (reset) begin
            fifo_write_q <= '0;
            fifo_read_q <= '0;
            fifo_count_q <= '0;
            bin_ready_q <= 1'b1;
        end else begin
            if (fifo_push) begin
                fifo_write_q <= fifo_write_q + 2'd1;
            end
            if (fifo_pop) begin
                fifo_read_q <= fifo_read_q + 2'd1;
            end
            fifo_count_q <= fifo_count_q + 3'(fifo_push) - 3'(fifo_pop);
            bin_ready_q <= (fifo_count_q + 3'(port_valid_q) + 3'(bin_ready_q)) <= 3'd3;
        end
    end

    always_ff @(posedge clk) begin
        if (fifo_push) begin
            fifo_q[fifo_write_q] <= port_entry;
        end
    end

    // framing state
    logic                       build_active_q;
    logic                       build_upper_q;
    logic                       last_valid_q;
    logic [2:0]                 last_stream_q;
    logic [3:0]                 last_symbol_q;
    logic [8:0]                 last_prb_q;
    logic [3:0]                 last_position_q;
    logic [11:0][31:0]          collect_q;
    logic [6:0]                 collect_top_q;
    logic [STREAMS-1:0]         hold_valid_q;
    logic [STREAMS-1:0][3:0]    hold_symbol_q;
    logic [STREAMS-1:0][8:0]    hold_prb_q;
    logic [STREAMS-1:0][5:0][31:0] hold_data_q;
    logic [STREAMS-1:0][6:0]    hold_top_q;

    // second buffer, complete PRB with its exponent
    logic              second_valid_q;
    logic [2:0]        second_stream_q;
    logic [3:0]        second_symbol_q;
    logic [8:0]        second_prb_q;
    logic [2:0]        second_exponent_q;
    logic [11:0][31:0] second_bins_q;

    // framing rules
    logic            same_prb;
    logic            continues;
    logic            follows_five;
    logic            starts_full;
    logic            starts_upper;
    logic            hold_match;
    logic            finish_full;
    logic            finish_lower;
    logic            finish_upper;
    logic            finish;
    logic            framing_error;
    logic [6:0]      head_top;
    logic [5:0][31:0] stream_hold_data;
    logic [6:0]      stream_hold_top;
    logic [11:0][31:0] built_bins;
    logic [2:0]      built_exponent;

    assign same_prb = last_valid_q & (head.stream == last_stream_q) & (head.symbol == last_symbol_q)
                      & (head.prb == last_prb_q);
    assign continues = build_active_q & same_prb & (head.position == last_position_q + 4'd1);
    assign follows_five = same_prb & (last_position_q == 4'd5);
    assign starts_full = head.position == 4'd0;
    assign starts_upper = (head.position == 4'd6) & ~follows_five;
    assign finish_full = continues & (head.position == 4'd11) & ~build_upper_q;
    assign finish_upper = continues & (head.position == 4'd11) & build_upper_q;
    assign finish_lower = continues & (head.position == 4'd5) & ~build_upper_q & hold_match;
    assign finish = finish_full | finish_lower;
    assign framing_error = ~continues & (build_active_q | ~(starts_full | starts_upper));
    assign head_top = magnitude_top(head.data);

    // a complete PRB waits here while the second buffer is busy
    assign fifo_pop = head_valid & (~finish | ~second_valid_q);

    always_comb begin
        hold_match = 1'b0;
        stream_hold_data = '0;
        stream_hold_top = '0;
        for (int s = 0; s < STREAMS; s++) begin
            if (head.stream == 3'(s)) begin
                hold_match = hold_valid_q[s] & (hold_symbol_q[s] == head.symbol) & (hold_prb_q[s] == head.prb);
                stream_hold_data = hold_data_q[s];
                stream_hold_top = hold_top_q[s];
            end
        end
    end

    // complete PRB, lower half from the collector and upper half from the hold
    always_comb begin
        built_bins = collect_q;
        if (finish_lower) begin
            built_bins[5] = head.data;
            for (int j = 6; j < 12; j++) begin
                built_bins[j] = stream_hold_data[j - 6];
            end
            built_exponent = exponent(collect_top_q | head_top | stream_hold_top);
        end else begin
            built_bins[11] = head.data;
            built_exponent = exponent(collect_top_q | head_top);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            build_active_q <= 1'b0;
            build_upper_q <= 1'b0;
            last_valid_q <= 1'b0;
            hold_valid_q <= '0;
            second_valid_q <= 1'b0;
            err_bin_framing <= 1'b0;
        end else begin
            err_bin_framing <= fifo_pop & framing_error;
            if (fifo_pop) begin
                last_valid_q <= 1'b1;
                if (continues) begin
                    build_active_q <= ~(finish | finish_upper);
                end else begin
                    build_active_q <= starts_full | starts_upper;
                    build_upper_q <= starts_upper;
                end
            end
            for (int s = 0; s < STREAMS; s++) begin
                if (fifo_pop && finish_upper && head.stream == 3'(s)) begin
                    hold_valid_q[s] <= 1'b1;
                end
            end
            if (fifo_pop && finish) begin
                second_valid_q <= 1'b1;
            end else if (!prb_valid || prb_ready) begin
                second_valid_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (fifo_pop) begin
            last_stream_q <= head.stream;
            last_symbol_q <= head.symbol;
            last_prb_q <= head.prb;
            last_position_q <= head.position;
            collect_top_q <= (continues ? collect_top_q : 7'd0) | head_top;
            for (int j = 0; j < 12; j++) begin
                if (head.position == 4'(j)) begin
                    collect_q[j] <= head.data;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < STREAMS; s++) begin
            if (fifo_pop && finish_upper && head.stream == 3'(s)) begin
                hold_symbol_q[s] <= head.symbol;
                hold_prb_q[s] <= head.prb;
                hold_data_q[s] <= {head.data, collect_q[10:6]};
                hold_top_q[s] <= collect_top_q | head_top;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (fifo_pop && finish) begin
            second_stream_q <= head.stream;
            second_symbol_q <= head.symbol;
            second_prb_q <= head.prb;
            second_exponent_q <= built_exponent;
            second_bins_q <= built_bins;
        end
    end

    // output stage
    logic [223:0] packed_payload;

    assign packed_payload[223:216] = {5'd0, second_exponent_q};

    for (genvar j = 0; j < 12; j++) begin : g_pack
        assign packed_payload[215 - 18 * j -: 9] = mantissa(second_bins_q[j][15:0], second_exponent_q);
        assign packed_payload[206 - 18 * j -: 9] = mantissa(second_bins_q[j][31:16], second_exponent_q);
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            prb_valid <= 1'b0;
        end else if (!prb_valid || prb_ready) begin
            prb_valid <= second_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if ((!prb_valid || prb_ready) && second_valid_q) begin
            prb_stream <= second_stream_q;
            prb_symbol <= second_symbol_q;
            prb_index <= second_prb_q;
            prb_payload <= packed_payload;
        end
    end

endmodule
