// Reorder queue of one stream, so that PRBs leave in ascending order within a symbol.
// The next PRB in order goes to a two-entry bypass buffer, and any other PRB of the
// symbol waits in SRAM slot PRB mod 256 until the read side reaches it. A PRB of another
// symbol first closes the current one: the read side sends what is held, in order, and
// skips the PRBs that never came. Decisions are taken from flags that were looked up a
// cycle earlier for the state the decision sees, and the slot table follows the SRAM
// port registers, so neither the table nor a comparison sits in the decision cycle.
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

    // Registers with many loads are copied, each copy in its own always_ff with keep so
    // that synthesis does not merge them. COPIES covers one PRB entry at 24 loads a copy.
    // The read pointer has twice as many, because its multiplexer drives the long wires
    // to the framer.
    localparam int COPIES = 10;
    localparam int POINTER_COPIES = 20;

    // slot lookup with the slot number as two one-hot nibbles
    function automatic logic slot_lookup(input logic [255:0] slots, input logic [15:0] high_nibble,
                                         input logic [15:0] low_nibble);
        logic [15:0] group;
        for (int g = 0; g < 16; g++) begin
            group[g] = |(slots[16*g +: 16] & low_nibble);
        end
        slot_lookup = |(group & high_nibble);
    endfunction

    function automatic logic [15:0] nibble_select(input logic [3:0] nibble);
        nibble_select = 16'd1 << nibble;
    endfunction

    // input register
    // It loads whenever it is empty. It also drives the SRAM write data and the bypass
    // push, so it is freed only in the cycle after a write or bypass decision. A new PRB
    // waits one cycle for its flags.
    logic             inbox_full_q;
    logic             inbox_load_q;
    logic             inbox_pending_q;
    logic             inbox_writing_q;
    logic             inbox_bypass_q;
    logic [3:0]       inbox_symbol_q;
    logic [8:0]       inbox_prb_q;
    logic [223:0]     inbox_payload_q;
    logic [15:0]      inbox_high_nibble_q;
    logic [2:0][15:0] inbox_low_nibble_q;
    logic             inbox_full_next;
    logic             inbox_done;

    assign in_ready = ~inbox_full_q;

    // symbol state
    logic             open_q;
    logic [3:0]       symbol_q;
    logic [8:0]       next_q;
    logic [8:0]       next_plus_q;
    logic [8:0]       next_plus_two_q;
    logic [15:0]      plus_high_nibble_q;
    logic [1:0][15:0] plus_low_nibble_q;
    logic [8:0]       resolved_q;
    logic             complete_q;
    logic             closing_q;
    logic [9:0]       prb_last_q;

    // The nibbles follow next_plus_q a cycle late, so the pointer never moves in two
    // cycles in a row.
    logic [2:0]       nibble_step_q;
    logic [2:0]       nibble_restart_q;

    // A read, a skip, a bypass and the start of a symbol are decided a cycle ahead, from
    // the state the flags below describe.
    logic [2:0]  read_go_q;
    logic        skip_go_q;
    logic        bypass_go_q;
    logic        start_go_q;

    // flags of the read side
    logic        next_held_q;
    logic        next_last_q;
    logic        unresolved_q;

    // flags of the PRB in the input register: in the range, of the current symbol and
    // new to it, of the current symbol and seen before, of another symbol
    logic        in_range_q;
    logic        in_new_q;
    logic        in_again_q;
    logic        in_current_q;
    logic        in_later_q;
    logic        in_taken_q;
    logic        in_order_q;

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

    // bypass buffer, two entries used in turn
    logic [1:0]                   buffer_count_q;
    logic                         write_pointer_q;
    logic [POINTER_COPIES-1:0]    read_pointer_q;
    logic [1:0][COPIES-1:0]       entry_load_q;
    logic [COPIES-1:0]            capture_select_q;
    prb_entry_t [1:0]             entry_q;
    logic                         push;
    logic                         pop;
    logic [1:0]                   buffer_count_next;

    // decisions
    logic [7:0] next_slot;
    logic [7:0] in_slot;
    logic       accepted;
    logic       drop_range;
    logic       drop_duplicate;
    logic       do_bypass;
    logic       do_write;
    logic       do_read;
    logic       do_skip;
    logic       advance;
    logic       start_symbol;
    logic       start_close;

    assign next_slot = next_q[7:0];
    assign in_slot = inbox_prb_q[7:0];
    assign read_issue = mem_request_q & ~mem_write_q;
    assign accepted = inbox_pending_q & in_new_q & ~complete_q;

    assign drop_range = inbox_pending_q & ~in_range_q;
    assign drop_duplicate = inbox_pending_q & (in_again_q | (in_current_q & complete_q));
    assign do_bypass = bypass_go_q;
    assign do_read = read_go_q[0];
    assign do_write = accepted & ~in_order_q & ~in_taken_q & ~do_read;
    assign start_symbol = start_go_q;

    // resolved_q counts the PRBs of the symbol that have left, are held or were skipped.
    // When it reaches N the read side finishes the symbol on its own, and the new PRB
    // just waits, without a skip.
    assign start_close = inbox_pending_q & in_later_q & open_q & ~complete_q & ~closing_q & unresolved_q;

    assign do_skip = skip_go_q;
    assign advance = do_read | do_skip | do_bypass;

    assign inbox_done = drop_range | drop_duplicate | inbox_writing_q | inbox_bypass_q;

    // input register
    // A PRB is pending from the cycle after it was loaded until it is dropped or its
    // write or bypass is decided.
    logic inbox_pending_next;

    assign inbox_full_next = inbox_full_q ? ~inbox_done : in_valid;
    assign inbox_pending_next = inbox_full_q & ~inbox_done & ~do_write & ~do_bypass;

    always_ff @(posedge clk) begin
        if (reset) begin
            inbox_full_q <= 1'b0;
            inbox_pending_q <= 1'b0;
            inbox_bypass_q <= 1'b0;
        end else begin
            inbox_full_q <= inbox_full_next;
            inbox_pending_q <= inbox_pending_next;
            inbox_bypass_q <= do_bypass;
        end
    end

    // The write flag repeats mem_write_q and the load enable repeats ~inbox_full_q, each
    // on a flop of its own so that the decisions see neither load.
    (* keep *)
    always_ff @(posedge clk) begin
        if (reset) begin
            inbox_writing_q <= 1'b0;
        end else begin
            inbox_writing_q <= do_write;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (reset) begin
            inbox_load_q <= 1'b1;
        end else begin
            inbox_load_q <= ~inbox_full_next;
        end
    end

    always_ff @(posedge clk) begin
        if (inbox_load_q) begin
            inbox_symbol_q <= in_symbol;
            inbox_prb_q <= in_prb;
            inbox_payload_q <= in_payload;
            inbox_high_nibble_q <= nibble_select(in_prb[7:4]);
        end
    end

    // one copy of the low nibble for each lookup and one for the slot update
    for (genvar c = 0; c < 3; c++) begin : g_inbox_low
        (* keep *)
        always_ff @(posedge clk) begin
            if (inbox_load_q) begin
                inbox_low_nibble_q[c] <= nibble_select(in_prb[3:0]);
            end
        end
    end

    // symbol state
    always_ff @(posedge clk) begin
        if (reset) begin
            open_q <= 1'b0;
            symbol_q <= '0;
            next_q <= '0;
            next_plus_q <= 9'd1;
            resolved_q <= '0;
            complete_q <= 1'b0;
            closing_q <= 1'b0;
        end else if (start_symbol) begin
            open_q <= 1'b1;
            symbol_q <= inbox_symbol_q;
            next_q <= '0;
            next_plus_q <= 9'd1;
            resolved_q <= '0;
            complete_q <= 1'b0;
        end else begin
            if (start_close) begin
                closing_q <= 1'b1;
            end
            if (advance) begin
                next_q <= next_plus_q;
                next_plus_q <= next_plus_two_q;
                if (next_last_q) begin
                    complete_q <= 1'b1;
                    closing_q <= 1'b0;
                end
            end
            if (do_bypass || do_write || do_skip) begin
                resolved_q <= resolved_q + 9'd1;
            end
        end
    end

    // The PRB two after the next one is ready whenever the pointer may move, because it
    // never moves in two cycles in a row.
    always_ff @(posedge clk) begin
        next_plus_two_q <= next_plus_q + 9'd1;
    end

    // the PRB after the next one, as one-hot nibbles
    for (genvar c = 0; c < 3; c++) begin : g_nibble_step
        (* keep *)
        always_ff @(posedge clk) begin
            if (reset) begin
                nibble_step_q[c] <= 1'b0;
                nibble_restart_q[c] <= 1'b1;
            end else begin
                nibble_step_q[c] <= advance;
                nibble_restart_q[c] <= start_symbol;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (nibble_restart_q[2]) begin
            plus_high_nibble_q <= 16'd1;
        end else if (nibble_step_q[2] && plus_low_nibble_q[0][15]) begin
            plus_high_nibble_q <= {plus_high_nibble_q[14:0], plus_high_nibble_q[15]};
        end
    end

    for (genvar c = 0; c < 2; c++) begin : g_plus_low
        (* keep *)
        always_ff @(posedge clk) begin
            if (nibble_restart_q[c]) begin
                plus_low_nibble_q[c] <= 16'd2;
            end else if (nibble_step_q[c]) begin
                plus_low_nibble_q[c] <= {plus_low_nibble_q[c][14:0], plus_low_nibble_q[c][15]};
            end
        end
    end

    // last PRB number, so that the flags compare without an adder
    always_ff @(posedge clk) begin
        if (prb_count == 9'd0) begin
            prb_last_q <= '0;
        end else begin
            prb_last_q <= 10'(prb_count) - 10'd1;
        end
    end

    // read side flags, for the state after this edge
    // The slot table lags the decisions by a cycle, so a lookup adds the access in the
    // SRAM port registers and the one decided now. Only the PRB after the next one is
    // looked up, and only a write can make it held.
    logic held_plus;
    logic held_zero;
    logic next_held_next;
    logic next_last_next;
    logic unresolved_next;

    assign held_plus = (slot_lookup(slot_valid_q, plus_high_nibble_q, plus_low_nibble_q[0])
                        & (slot_lookup(slot_high_q, plus_high_nibble_q, plus_low_nibble_q[1]) == next_plus_q[8]))
                       | ((do_write | inbox_writing_q) & (inbox_prb_q == next_plus_q));
    assign held_zero = slot_valid_q[0] & ~slot_high_q[0] & ~(read_issue & (mem_addr_q == 8'd0));

    always_comb begin
        if (reset) begin
            next_held_next = 1'b0;
        end else if (start_symbol) begin
            next_held_next = held_zero;
        end else if (advance) begin
            next_held_next = held_plus;
        end else begin
            next_held_next = next_held_q;
        end
        if (reset || start_symbol) begin
            next_last_next = 10'd1 >= 10'(prb_count);
        end else if (advance) begin
            next_last_next = 10'(next_plus_q) >= prb_last_q;
        end else begin
            next_last_next = 10'(next_plus_q) >= 10'(prb_count);
        end
        if (reset || start_symbol) begin
            unresolved_next = prb_count != 9'd0;
        end else if (do_bypass || do_write || do_skip) begin
            unresolved_next = 10'(resolved_q) != prb_last_q;
        end else begin
            unresolved_next = resolved_q != prb_count;
        end
    end

    always_ff @(posedge clk) begin
        next_held_q <= next_held_next;
        next_last_q <= next_last_next;
        unresolved_q <= unresolved_next;
    end

    // input register flags, for the state after this edge
    // Only the PRB itself writes its slot, and a read pending or decided now frees it.
    logic in_taken_next;
    logic in_high_same_next;
    logic in_range_next;
    logic same_symbol_next;
    logic in_below_next;
    logic in_order_next;
    logic in_held_next;
    logic in_new_next;

    assign in_taken_next = slot_lookup(slot_valid_q, inbox_high_nibble_q, inbox_low_nibble_q[0])
                           & ~(read_issue & (mem_addr_q == in_slot)) & ~(do_read & (next_slot == in_slot));
    assign in_high_same_next = slot_lookup(slot_high_q, inbox_high_nibble_q, inbox_low_nibble_q[1])
                               == inbox_prb_q[8];
    assign in_range_next = inbox_prb_q < prb_count;
    assign same_symbol_next = start_symbol | (open_q & (inbox_symbol_q == symbol_q));
    assign in_held_next = in_below_next | (in_taken_next & in_high_same_next);
    assign in_new_next = in_range_next & same_symbol_next & ~in_held_next;

    always_comb begin
        if (start_symbol) begin
            in_below_next = 1'b0;
            in_order_next = inbox_prb_q == 9'd0;
        end else if (advance) begin
            in_below_next = inbox_prb_q <= next_q;
            in_order_next = inbox_prb_q == next_plus_q;
        end else begin
            in_below_next = inbox_prb_q < next_q;
            in_order_next = inbox_prb_q == next_q;
        end
    end

    always_ff @(posedge clk) begin
        in_range_q <= in_range_next;
        in_new_q <= in_new_next;
        in_again_q <= in_range_next & same_symbol_next & in_held_next;
        in_current_q <= in_range_next & same_symbol_next;
        in_later_q <= in_range_next & ~same_symbol_next;
        in_taken_q <= in_taken_next;
        in_order_q <= in_order_next;
    end

    // pointer moves for the next cycle
    // The pointer may move only if it stays now. Reads are started only while the buffer
    // and the reads in flight leave room, not counting an entry that leaves in the same
    // cycle. A bypass push must not meet a read capture in the same edge, so it waits for
    // the reads in flight, which all hold earlier PRBs. A PRB that finds its slot held by
    // PRB p - 256 or p + 256 of its own symbol would wait for ever if the next PRB never
    // comes, because the port is blocked behind it, so the read side skips a missing next
    // PRB while it waits. The skip takes the flags of this cycle, which stay the same when
    // the pointer stays, so that the slot lookup is not in its path. A PRB loaded just now
    // is therefore seen as blocked a cycle later.
    logic may_move;
    logic new_next;
    logic read_go_next;
    logic skip_go_next;
    logic bypass_go_next;
    logic start_go_next;

    assign may_move = ~advance & ~start_symbol & ~reset;
    assign new_next = inbox_pending_next & in_new_next & ~complete_q;
    assign read_go_next = may_move & open_q & ~complete_q & next_held_q
                          & (3'(buffer_count_next) + 3'(read_issue) < 3'd2);
    assign skip_go_next = may_move & ~next_held_q
                          & (closing_q | start_close | (accepted & ~in_order_q & in_taken_q));
    assign bypass_go_next = may_move & new_next & in_order_next
                            & (buffer_count_next != 2'd2) & ~do_read & ~read_issue;

    // A new symbol starts once the current one is complete, or at once if none is open.
    assign start_go_next = ~reset & inbox_pending_next & in_range_next & ~same_symbol_next
                           & (~open_q | complete_q | (advance & next_last_q));

    for (genvar c = 0; c < 3; c++) begin : g_read_go
        (* keep *)
        always_ff @(posedge clk) begin
            read_go_q[c] <= read_go_next;
        end
    end

    always_ff @(posedge clk) begin
        skip_go_q <= skip_go_next;
        bypass_go_q <= bypass_go_next;
        start_go_q <= start_go_next;
    end

    // SRAM port registers, placed next to the macros
    always_ff @(posedge clk) begin
        if (reset) begin
            mem_request_q <= 1'b0;
            mem_write_q <= 1'b0;
            read_capture_q <= 1'b0;
        end else begin
            mem_request_q <= read_go_q[1] | do_write;
            mem_write_q <= do_write;
            read_capture_q <= read_issue;
        end
    end

    always_ff @(posedge clk) begin
        if (read_go_q[1] || do_write) begin
            mem_addr_q <= read_go_q[1] ? next_slot : in_slot;
        end
    end

    // slot state, updated at the SRAM edge of each access
    // The access is registered again as one-hot groups of 16 slots, so that no net
    // reaches more than 32 of the 512 slot flops. A written slot takes the low nibble
    // from the input register, which still holds the PRB. A core reset clears every slot
    // through the same path two cycles later, long before a PRB can reach a decision, and
    // its own flop keeps the reset net off these 32 loads.
    logic        clear_all_q;
    logic [15:0] group_set_q;
    logic [15:0] group_clear_q;
    logic [15:0] group_high_q;
    logic [15:0] read_low_q;

    (* keep *)
    always_ff @(posedge clk) begin
        clear_all_q <= reset;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            group_set_q <= '0;
        end else begin
            group_set_q <= inbox_high_nibble_q & {16{do_write}};
        end
    end

    always_ff @(posedge clk) begin
        if (clear_all_q) begin
            group_clear_q <= '1;
            read_low_q <= '1;
        end else begin
            group_clear_q <= nibble_select(next_q[7:4]) & {16{read_go_q[2]}};
            read_low_q <= nibble_select(next_q[3:0]);
        end
    end

    for (genvar g = 0; g < 16; g++) begin : g_group_high
        (* keep *)
        always_ff @(posedge clk) begin
            group_high_q[g] <= inbox_prb_q[8];
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 256; i++) begin
            if (group_set_q[i / 16] && inbox_low_nibble_q[2][i % 16]) begin
                slot_valid_q[i] <= 1'b1;
            end else if (group_clear_q[i / 16] && read_low_q[i % 16]) begin
                slot_valid_q[i] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 256; i++) begin
            if (group_set_q[i / 16] && inbox_low_nibble_q[2][i % 16]) begin
                slot_high_q[i] <= group_high_q[i / 16];
            end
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
    // Read data is captured exactly one cycle after the SRAM edge that read it. The entry
    // to load and the source are registered a cycle ahead, from the read in the port
    // registers and the bypass decision.
    prb_entry_t read_entry;
    prb_entry_t inbox_entry;
    logic       entry_next;

    assign read_entry.symbol = read_word1[31:28];
    assign read_entry.prb = read_word1[27:19];
    assign read_entry.payload = {read_word0, read_word1[127:32]};
    assign inbox_entry.symbol = inbox_symbol_q;
    assign inbox_entry.prb = inbox_prb_q;
    assign inbox_entry.payload = inbox_payload_q;

    assign push = read_capture_q | inbox_bypass_q;
    assign pop = (buffer_count_q != 2'd0) & out_ready;
    assign buffer_count_next = buffer_count_q + 2'(push) - 2'(pop);
    assign entry_next = write_pointer_q ^ push;

    always_ff @(posedge clk) begin
        if (reset) begin
            buffer_count_q <= '0;
            write_pointer_q <= 1'b0;
        end else begin
            buffer_count_q <= buffer_count_next;
            write_pointer_q <= entry_next;
        end
    end

    for (genvar c = 0; c < POINTER_COPIES; c++) begin : g_read_pointer
        (* keep *)
        always_ff @(posedge clk) begin
            if (reset) begin
                read_pointer_q[c] <= 1'b0;
            end else if (pop) begin
                read_pointer_q[c] <= ~read_pointer_q[c];
            end
        end
    end

    for (genvar c = 0; c < COPIES; c++) begin : g_buffer_select
        (* keep *)
        always_ff @(posedge clk) begin
            capture_select_q[c] <= read_issue;
        end

        for (genvar k = 0; k < 2; k++) begin : g_entry
            (* keep *)
            always_ff @(posedge clk) begin
                entry_load_q[k][c] <= (read_issue | do_bypass) & (entry_next == 1'(k));
            end
        end
    end

    // Copy c of each select drives bits 24c to 24c + 23 of the entry, and copy c of the
    // read pointer bits 12c to 12c + 11.
    for (genvar k = 0; k < 2; k++) begin : g_entry_data
        for (genvar b = 0; b < $bits(prb_entry_t); b++) begin : g_bit
            always_ff @(posedge clk) begin
                if (entry_load_q[k][b / 24]) begin
                    entry_q[k][b] <= capture_select_q[b / 24] ? read_entry[b] : inbox_entry[b];
                end
            end
        end
    end

    prb_entry_t out_entry;

    for (genvar b = 0; b < $bits(prb_entry_t); b++) begin : g_out
        assign out_entry[b] = read_pointer_q[b / 12] ? entry_q[1][b] : entry_q[0][b];
    end

    assign out_valid = buffer_count_q != 2'd0;
    assign out_symbol = out_entry.symbol;
    assign out_prb = out_entry.prb;
    assign out_payload = out_entry.payload;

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
