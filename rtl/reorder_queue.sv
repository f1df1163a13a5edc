// Reorder queue of one stream, so that PRBs leave in ascending order within a symbol.
// The next PRB in order goes straight to a two-entry bypass buffer, and any other PRB
// of the symbol waits in SRAM slot PRB mod 256 until the read side reaches it. A PRB
// of another symbol first closes the current one: the read side sends what is held,
// in order, and skips the PRBs that never came.
module reorder_queue (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic [8:0]   prb_count,

    input  logic         in_valid,
    output logic         in_ready,
    input  logic [3:0]   in_symbol,
    input  logic [8:0]   in_prb,
    input  logic [223:0] in_payload,

    output logic         out_valid,
    input  logic         out_ready,
    output logic [3:0]   out_symbol,
    output logic [8:0]   out_prb,
    output logic [223:0] out_payload,

    output logic         err_prb_skip,
    output logic         err_prb_duplicate,
    output logic         err_prb_range
);

    typedef struct packed {
        logic [3:0]   symbol;
        logic [8:0]   prb;
        logic [223:0] payload;
    } prb_entry_t;

    // input register
    // It also drives the SRAM write data, so it is freed only at the write edge.
    logic         inbox_full_q;
    logic         inbox_writing_q;
    logic [3:0]   inbox_symbol_q;
    logic [8:0]   inbox_prb_q;
    logic [223:0] inbox_payload_q;
    logic         inbox_take;
    logic         inbox_done;

    assign in_ready = ~inbox_full_q;
    assign inbox_take = in_valid & ~inbox_full_q;

    // symbol state
    logic        open_q;
    logic [3:0]  symbol_q;
    logic [8:0]  next_q;
    logic [8:0]  resolved_q;
    logic        complete_q;
    logic        closing_q;

    // slot state, PRB bit 8 tells PRB p from p + 256
    logic [255:0] slot_valid_q;
    logic [255:0] slot_high_q;

    // SRAM port and read pipeline
    logic         mem_request_q;
    logic         mem_write_q;
    logic [7:0]   mem_addr_q;
    logic         read_capture_q;
    logic         read_issue;
    logic [127:0] read_word0;
    logic [127:0] read_word1;
    logic         sram_clk;

    // bypass buffer
    logic         head_valid_q;
    logic         tail_valid_q;
    prb_entry_t   head_q;
    prb_entry_t   tail_q;

    // read side
    logic [7:0] next_slot;
    logic       next_held;
    logic       pop;
    logic [2:0] buffer_used;
    logic       buffer_room;
    logic       next_last;
    logic       do_read;

    assign next_slot = next_q[7:0];
    assign next_held = slot_valid_q[next_slot] & (slot_high_q[next_slot] == next_q[8]);
    assign read_issue = mem_request_q & ~mem_write_q;

    // an entry that leaves in this cycle already makes room for a read
    assign buffer_used = 3'(head_valid_q) + 3'(tail_valid_q) + 3'(read_issue) + 3'(read_capture_q) - 3'(pop);
    assign buffer_room = buffer_used < 3'd2;
    assign next_last = (10'(next_q) + 10'd1) >= 10'(prb_count);
    assign do_read = open_q & ~complete_q & next_held & buffer_room;

    // input side
    logic [7:0] in_slot;
    logic       inbox_pending;
    logic       slot_taken;
    logic       slot_same;
    logic       in_range;
    logic       same_symbol;
    logic       duplicate;
    logic       in_order;
    logic       bypass_room;
    logic       drop_range;
    logic       drop_duplicate;
    logic       do_bypass;
    logic       do_write;
    logic       start_symbol;
    logic       start_close;
    logic       slot_blocked;
    logic       do_skip;

    assign in_slot = inbox_prb_q[7:0];
    assign inbox_pending = inbox_full_q & ~inbox_writing_q;
    assign slot_taken = slot_valid_q[in_slot];
    assign slot_same = slot_taken & (slot_high_q[in_slot] == inbox_prb_q[8]);
    assign in_range = inbox_prb_q < prb_count;
    assign same_symbol = open_q & (inbox_symbol_q == symbol_q);
    assign duplicate = complete_q | (inbox_prb_q < next_q) | slot_same;
    assign in_order = inbox_prb_q == next_q;

    // A bypass push must not meet a read capture in the same edge, so it waits for
    // the reads in flight, which all hold earlier PRBs.
    assign bypass_room = ~tail_valid_q & ~read_issue & ~read_capture_q;

    assign drop_range = inbox_pending & ~in_range;
    assign drop_duplicate = inbox_pending & in_range & same_symbol & duplicate;
    assign do_bypass = inbox_pending & in_range & same_symbol & ~duplicate & in_order & bypass_room;
    assign do_write = inbox_pending & in_range & same_symbol & ~duplicate & ~in_order & ~slot_taken & ~do_read;
    assign start_symbol = inbox_pending & in_range & ~same_symbol & (~open_q | complete_q);

    // resolved_q counts the PRBs of the symbol that have left, are held or were skipped.
    // When it reaches N the read side finishes the symbol on its own, and the new PRB
    // just waits, without a skip.
    assign start_close = inbox_pending & in_range & ~same_symbol & open_q & ~complete_q & ~closing_q
                         & (resolved_q != prb_count);

    // A PRB that finds its slot held by PRB p - 256 or p + 256 of its own symbol would
    // wait for ever if the next PRB never comes, because the port is blocked behind it.
    // The read side therefore moves on while it waits, skipping a missing next PRB.
    assign slot_blocked = inbox_pending & in_range & same_symbol & ~duplicate & ~in_order & slot_taken;
    assign do_skip = (closing_q | slot_blocked) & ~next_held;

    assign inbox_done = drop_range | drop_duplicate | do_bypass | inbox_writing_q;

    // input register
    always_ff @(posedge clk) begin
        if (reset) begin
            inbox_full_q <= 1'b0;
            inbox_writing_q <= 1'b0;
        end else begin
            if (inbox_take) begin
                inbox_full_q <= 1'b1;
            end else if (inbox_done) begin
                inbox_full_q <= 1'b0;
            end
            inbox_writing_q <= do_write;
        end
    end

    always_ff @(posedge clk) begin
        if (inbox_take) begin
            inbox_symbol_q <= in_symbol;
            inbox_prb_q <= in_prb;
            inbox_payload_q <= in_payload;
        end
    end

    // symbol state
    always_ff @(posedge clk) begin
        if (reset) begin
            open_q <= 1'b0;
            symbol_q <= '0;
            next_q <= '0;
            resolved_q <= '0;
            complete_q <= 1'b0;
            closing_q <= 1'b0;
        end else if (start_symbol) begin
            open_q <= 1'b1;
            symbol_q <= inbox_symbol_q;
            next_q <= '0;
            resolved_q <= '0;
            complete_q <= 1'b0;
        end else begin
            if (start_close) begin
                closing_q <= 1'b1;
            end
            if (do_read || do_skip || do_bypass) begin
                next_q <= next_q + 9'd1;
                if (next_last) begin
                    complete_q <= 1'b1;
                    closing_q <= 1'b0;
                end
            end
            if (do_bypass || do_write || do_skip) begin
                resolved_q <= resolved_q + 9'd1;
            end
        end
    end

    // slot state
    always_ff @(posedge clk) begin
        if (reset) begin
            slot_valid_q <= '0;
        end else begin
            for (int i = 0; i < 256; i++) begin
                if (do_write && in_slot == 8'(i)) begin
                    slot_valid_q[i] <= 1'b1;
                end else if (do_read && next_slot == 8'(i)) begin
                    slot_valid_q[i] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 256; i++) begin
            if (do_write && in_slot == 8'(i)) begin
                slot_high_q[i] <= inbox_prb_q[8];
            end
        end
    end

    // SRAM port registers, placed next to the macros
    always_ff @(posedge clk) begin
        if (reset) begin
            mem_request_q <= 1'b0;
            mem_write_q <= 1'b0;
            read_capture_q <= 1'b0;
        end else begin
            mem_request_q <= do_read | do_write;
            mem_write_q <= do_write;
            read_capture_q <= read_issue;
        end
    end

    always_ff @(posedge clk) begin
        if (do_read || do_write) begin
            mem_addr_q <= do_read ? next_slot : in_slot;
        end
    end

    // SRAM column
    clock_gate u_sram_gate (
        .clk         (clk),
        .enable      (mem_request_q),
        .test_enable (scan_en),
        .gated_clk   (sram_clk)
    );

    sram_256x128 u_sram_word0 (
        .clk   (sram_clk),
        .ce    (mem_request_q),
        .we    (mem_write_q),
        .addr  (mem_addr_q),
        .wdata (inbox_payload_q[223:96]),
        .rdata (read_word0)
    );

    sram_256x128 u_sram_word1 (
        .clk   (sram_clk),
        .ce    (mem_request_q),
        .we    (mem_write_q),
        .addr  (mem_addr_q),
        .wdata ({inbox_payload_q[95:0], inbox_symbol_q, inbox_prb_q, 19'd0}),
        .rdata (read_word1)
    );

    // bypass buffer
    prb_entry_t read_entry;
    prb_entry_t inbox_entry;
    prb_entry_t push_entry;
    logic       push;
    logic       head_load_tail;
    logic       head_load_push;
    logic       tail_load_push;

    assign read_entry.symbol = read_word1[31:28];
    assign read_entry.prb = read_word1[27:19];
    assign read_entry.payload = {read_word0, read_word1[127:32]};
    assign inbox_entry.symbol = inbox_symbol_q;
    assign inbox_entry.prb = inbox_prb_q;
    assign inbox_entry.payload = inbox_payload_q;

    // read data is captured exactly one cycle after the SRAM edge that read it
    assign push = read_capture_q | do_bypass;
    assign push_entry = read_capture_q ? read_entry : inbox_entry;
    assign pop = head_valid_q & out_ready;
    assign head_load_tail = pop & tail_valid_q;
    assign head_load_push = push & (~head_valid_q | (pop & ~tail_valid_q));
    assign tail_load_push = push & head_valid_q & (~pop | tail_valid_q);

    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid_q <= 1'b0;
            tail_valid_q <= 1'b0;
        end else begin
            head_valid_q <= (head_valid_q & ~pop) | tail_valid_q | push;
            tail_valid_q <= (tail_valid_q & ~pop) | tail_load_push;
        end
    end

    always_ff @(posedge clk) begin
        if (head_load_tail) begin
            head_q <= tail_q;
        end else if (head_load_push) begin
            head_q <= push_entry;
        end
        if (tail_load_push) begin
            tail_q <= push_entry;
        end
    end

    assign out_valid = head_valid_q;
    assign out_symbol = head_q.symbol;
    assign out_prb = head_q.prb;
    assign out_payload = head_q.payload;

    // error pulses
    always_ff @(posedge clk) begin
        if (reset) begin
            err_prb_skip <= 1'b0;
            err_prb_duplicate <= 1'b0;
            err_prb_range <= 1'b0;
        end else begin
            err_prb_skip <= start_close | (do_skip & ~closing_q);
            err_prb_duplicate <= drop_duplicate;
            err_prb_range <= drop_range;
        end
    end

endmodule
