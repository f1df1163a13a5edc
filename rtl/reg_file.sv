// Core-domain register file behind the ring node. An access starts when the
// synchronized request is seen high, runs once through a short pipeline (capture,
// perform, two read-mux stages) and then holds its read data and status under a
// raised acknowledge until the request falls.
module reg_file #(
    parameter int STREAMS = 4
) (
    input  logic                   clk,
    input  logic                   reset,

    // handshake from the ring node
    input  logic                   request,
    input  logic                   ready_echo,
    input  logic                   ring_write,
    input  logic [15:0]            ring_address,
    input  logic [15:0]            ring_write_data,
    output logic                   ack,
    output logic                   ready,
    output logic [15:0]            read_data,
    output logic [1:0]             status,

    // programmed registers
    output logic [STREAMS-1:0]     stream_enable,
    output logic                   swap_arm,
    output logic                   coef_write,
    output logic                   coef_write_bank,
    output logic [3:0]             coef_write_index,
    output logic [15:0]            coef_write_data,
    output logic [8:0]             prb_count,
    output logic [12*STREAMS-1:0]  agc_prog_i,
    output logic [12*STREAMS-1:0]  agc_prog_q,
    output logic [5*STREAMS-1:0]   agc_target,

    // marked beat and gain law start, for the AGC commit
    input  logic                   symbol_start,
    input  logic                   law_start,

    // status
    input  logic                   active_bank,
    input  logic                   swap_pending,
    input  logic [13*16-1:0]       coef_bank0,
    input  logic [13*16-1:0]       coef_bank1,
    input  logic [44*STREAMS-1:0]  agc_power,
    input  logic [12*STREAMS-1:0]  agc_gain_i,
    input  logic [12*STREAMS-1:0]  agc_gain_q,
    input  logic [4*STREAMS-1:0]   agc_gain_shift,

    // error events
    input  logic                   err_ddc_early,
    input  logic                   err_sym_odd,
    input  logic                   err_bin_framing,
    input  logic                   err_prb_skip,
    input  logic                   err_prb_duplicate,
    input  logic                   err_prb_range
);

    localparam logic [1:0] STATUS_OK = 2'd0;
    localparam logic [1:0] STATUS_REFUSED = 2'd2;

    // handshake and access sequence
    logic ready_q;
    logic perform_q;
    logic read_q;
    logic reply_q;
    logic ack_q;
    logic confirm_q;
    logic start;

    assign start = request && confirm_q && ready_q && ready_echo && !perform_q && !read_q && !reply_q && !ack_q;

    // After a core reset we become ready only once the ring node has echoed our
    // not-ready state and dropped its request, and we start only while the echo is
    // high. A request raised before the reset ends is never performed.
    // Two short resets close together can leave the echo high from the first one
    // while the node has already seen the second and withdrawn its request, so we
    // start only after request and echo have both been high for one more cycle
    // (found by the ring-crossing protocol model).
    always_ff @(posedge clk) begin
        if (reset) begin
            confirm_q <= 1'b0;
        end else begin
            confirm_q <= request && ready_echo;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            ready_q <= 1'b0;
        end else if (!request && !ready_echo) begin
            ready_q <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            perform_q <= 1'b0;
            read_q <= 1'b0;
            reply_q <= 1'b0;
            ack_q <= 1'b0;
        end else begin
            perform_q <= start;
            read_q <= perform_q;
            reply_q <= read_q;
            if (reply_q) begin
                ack_q <= 1'b1;
            end else if (!request) begin
                ack_q <= 1'b0;
            end
        end
    end

    // command capture from the ring domain
    logic        command_write;
    logic [15:0] command_address;
    logic [15:0] command_data;

    always_ff @(posedge clk) begin
        if (start) begin
            command_write <= ring_write;
            command_address <= ring_address;
            command_data <= ring_write_data;
        end
    end

    // Address decode. The ring node sends only mapped addresses and answers
    // the rest itself, so holes in the map need no status here.
    logic [7:0] page;
    logic [7:0] offset;
    logic [3:0] stream;
    logic [3:0] field;
    logic       misc_hit;
    logic       bank_hit;
    logic       agc_hit;
    logic       agc_staged_hit;
    logic       agc_commit_hit;
    logic       coef_refused;
    logic       agc_refused;
    logic       refused;
    logic       write_now;

    logic [12*STREAMS-1:0] staged_prog_i;
    logic [12*STREAMS-1:0] staged_prog_q;
    logic [5*STREAMS-1:0]  staged_target;
    logic [STREAMS-1:0]    commit_pending;

    assign page = command_address[15:8];
    assign offset = command_address[7:0];
    assign stream = offset[7:4];
    assign field = offset[3:0];

    assign misc_hit = page == 8'h01 && offset <= 8'h05;
    assign bank_hit = page == 8'h02 && offset[7:5] == 3'b000 && field <= 4'd12;
    assign agc_hit = page == 8'h03 && int'(stream) < STREAMS;
    assign agc_staged_hit = agc_hit && field <= 4'h2;
    assign agc_commit_hit = agc_hit && field == 4'h3;
    assign coef_refused = bank_hit && command_write && (offset[4] == active_bank || swap_pending);
    assign agc_refused = agc_staged_hit && command_write && |(commit_pending & (STREAMS'(1) << stream));
    assign refused = coef_refused || agc_refused;
    assign write_now = perform_q && command_write;

    // status, judged in the perform cycle
    always_ff @(posedge clk) begin
        if (perform_q) begin
            status <= refused ? STATUS_REFUSED : STATUS_OK;
        end
    end

    // control and error registers
    logic [7:0] error_flags;
    logic [7:0] error_clear;
    logic [7:0] error_events;
    logic       swap_q;
    logic       bank_write_q;

    assign error_clear = write_now && misc_hit && offset[2:0] == 3'd4 ? command_data[7:0] : 8'd0;
    assign error_events = {perform_q && agc_refused, err_bin_framing, err_prb_range, err_prb_duplicate,
                           err_prb_skip, perform_q && coef_refused, err_sym_odd, err_ddc_early};

    always_ff @(posedge clk) begin
        if (reset) begin
            stream_enable <= '0;
            prb_count <= 9'd273;
            error_flags <= '0;
            swap_q <= 1'b0;
            bank_write_q <= 1'b0;
        end else begin
            if (write_now && misc_hit && offset[2:0] == 3'd0) begin
                stream_enable <= command_data[STREAMS-1:0];
            end
            if (write_now && misc_hit && offset[2:0] == 3'd3) begin
                prb_count <= command_data[8:0];
            end
            error_flags <= (error_flags & ~error_clear) | error_events;
            swap_q <= write_now && misc_hit && offset[2:0] == 3'd1 && command_data[0];
            bank_write_q <= write_now && bank_hit && !coef_refused;
        end
    end

    // The write fields come straight from the command registers, which stay put
    // until the next access.
    assign swap_arm = swap_q;
    assign coef_write = bank_write_q;
    assign coef_write_bank = offset[4];
    assign coef_write_index = field;
    assign coef_write_data = command_data;

    // AGC commit event
    // The copy into the live values is made in the cycle in which the gain law of the marked
    // slot starts, so the law for that slot already sees the new values and no law sees a mix.
    // A marked beat that no stream takes starts no law, and a chain like the filter's slot
    // token gives it the same cycle. A later marked beat 4 to 6 cycles on drops the slot, as
    // in the filter, and the copy then waits for the law of the later one. The chain counts
    // from symbol_start, so a stage added ahead of slot_ctrl moves it along with the filter,
    // but a stage added inside the filter needs one here too.
    logic       mark_q;
    logic [7:1] idle_token;
    logic       idle_law_start;
    logic       agc_copy;

    always_ff @(posedge clk) begin
        if (reset) begin
            mark_q <= 1'b0;
            idle_token <= '0;
            idle_law_start <= 1'b0;
        end else begin
            mark_q <= symbol_start;
            idle_token <= {idle_token[6:2] & ~{5{mark_q}}, idle_token[1], symbol_start && stream_enable == '0};
            idle_law_start <= idle_token[7] && !mark_q;
        end
    end

    assign agc_copy = law_start || idle_law_start;

    // AGC staged and live values per stream
    always_ff @(posedge clk) begin
        if (reset) begin
            for (int s = 0; s < STREAMS; s++) begin
                staged_prog_i[12*s +: 12] <= 12'h400;
                staged_prog_q[12*s +: 12] <= 12'h000;
                staged_target[5*s +: 5] <= 5'd10;
            end
        end else begin
            for (int s = 0; s < STREAMS; s++) begin
                if (write_now && agc_staged_hit && int'(stream) == s && !commit_pending[s]) begin
                    case (field)
                        4'h0: staged_prog_i[12*s +: 12] <= command_data[11:0];
                        4'h1: staged_prog_q[12*s +: 12] <= command_data[11:0];
                        4'h2: staged_target[5*s +: 5] <= command_data[4:0];
                        default: ;
                    endcase
                end
            end
        end
    end

    // A commit written while one is pending has no effect, even in the cycle of the copy.
    always_ff @(posedge clk) begin
        if (reset) begin
            commit_pending <= '0;
            for (int s = 0; s < STREAMS; s++) begin
                agc_prog_i[12*s +: 12] <= 12'h400;
                agc_prog_q[12*s +: 12] <= 12'h000;
                agc_target[5*s +: 5] <= 5'd10;
            end
        end else begin
            for (int s = 0; s < STREAMS; s++) begin
                if (commit_pending[s]) begin
                    if (agc_copy) begin
                        commit_pending[s] <= 1'b0;
                        agc_prog_i[12*s +: 12] <= staged_prog_i[12*s +: 12];
                        agc_prog_q[12*s +: 12] <= staged_prog_q[12*s +: 12];
                        agc_target[5*s +: 5] <= staged_target[5*s +: 5];
                    end
                end else if (write_now && agc_commit_hit && int'(stream) == s && command_data[0]) begin
                    commit_pending[s] <= 1'b1;
                end
            end
        end
    end

    // read mux first stage, a word per bank and per stream
    logic [15:0] bank0_entry [16];
    logic [15:0] bank1_entry [16];
    logic [15:0] agc_entry [STREAMS];
    logic [15:0] bank0_word;
    logic [15:0] bank1_word;
    logic [15:0] agc_word [STREAMS];

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            bank0_entry[i] = i < 13 ? coef_bank0[16*(i % 13) +: 16] : 16'd0;
            bank1_entry[i] = i < 13 ? coef_bank1[16*(i % 13) +: 16] : 16'd0;
        end
    end

    always_comb begin
        for (int s = 0; s < STREAMS; s++) begin
            case (field)
                4'h0: agc_entry[s] = {4'd0, staged_prog_i[12*s +: 12]};
                4'h1: agc_entry[s] = {4'd0, staged_prog_q[12*s +: 12]};
                4'h2: agc_entry[s] = {11'd0, staged_target[5*s +: 5]};
                4'h3: agc_entry[s] = {15'd0, commit_pending[s]};
                4'h4: agc_entry[s] = agc_power[44*s +: 16];
                4'h5: agc_entry[s] = agc_power[44*s+16 +: 16];
                4'h6: agc_entry[s] = {4'd0, agc_power[44*s+32 +: 12]};
                4'h8: agc_entry[s] = {4'd0, agc_gain_i[12*s +: 12]};
                4'h9: agc_entry[s] = {4'd0, agc_gain_q[12*s +: 12]};
                4'hA: agc_entry[s] = {12'd0, agc_gain_shift[4*s +: 4]};
                default: agc_entry[s] = 16'd0;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        bank0_word <= bank0_entry[field];
        bank1_word <= bank1_entry[field];
        for (int s = 0; s < STREAMS; s++) begin
            agc_word[s] <= agc_entry[s];
        end
    end

    // read mux second stage
    logic [15:0] misc_word;
    logic [15:0] stream_word;
    logic [15:0] page_word;

    always_comb begin
        case (offset[2:0])
            3'd0: misc_word = 16'(stream_enable);
            3'd2: misc_word = {14'd0, swap_pending, active_bank};
            3'd3: misc_word = {7'd0, prb_count};
            3'd4: misc_word = {8'd0, error_flags};
            3'd5: misc_word = 16'(STREAMS);
            default: misc_word = 16'd0;
        endcase
    end

    always_comb begin
        stream_word = 16'd0;
        for (int s = 0; s < STREAMS; s++) begin
            if (int'(stream) == s) begin
                stream_word = agc_word[s];
            end
        end
    end

    // A coefficient write answers with the written value, since the bank takes it
    // only after this stage.
    always_comb begin
        case (page)
            8'h01: page_word = misc_word;
            8'h02: page_word = command_write ? command_data : (offset[4] ? bank1_word : bank0_word);
            default: page_word = stream_word;
        endcase
    end

    always_ff @(posedge clk) begin
        if (reply_q) begin
            read_data <= status == STATUS_OK ? page_word : 16'd0;
        end
    end

    assign ack = ack_q;
    assign ready = ready_q;

endmodule
