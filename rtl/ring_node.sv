// Register ring node, ring_clk domain. Packets for other nodes and responses go
// out again one cycle later, and requests for node 1 are taken off the ring and get
// one response packet. NODE_ID, RING_ERROR and unmapped addresses are answered
// here. Core registers are handed to the core over a request and acknowledge
// handshake, or answered ERROR while the core is not ready.
module ring_node #(
    parameter int STREAMS = 4
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        reset_port,

    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,

    // to the core, held while the request is high
    output logic        core_request,
    output logic        core_write,
    output logic [15:0] core_address,
    output logic [15:0] core_write_data,

    // from the core through synchronizers
    input  logic        core_ack,
    input  logic        core_ready,

    // held by the core while its acknowledge is high
    input  logic [15:0] core_read_data,
    input  logic [1:0]  core_status
);

    localparam logic [5:0]  NODE = 6'd1;
    localparam logic [15:0] NODE_ID = 16'hD0FE;

    localparam logic [1:0] STATUS_OK = 2'd0;
    localparam logic [1:0] STATUS_ERROR = 2'd1;
    localparam logic [1:0] STATUS_UNMAPPED = 2'd3;

    typedef enum logic [1:0] {
        RX_PASS,
        RX_TAKE,
        RX_DROP
    } rx_mode_t;

    typedef enum logic [1:0] {
        ANSWER_IDLE,
        ANSWER_WAIT,
        ANSWER_REQUEST,
        ANSWER_SEND
    } answer_t;

    logic [2:0]  rx_count;
    rx_mode_t    rx_mode;
    answer_t     answer;
    logic [2:0]  send_count;
    logic        request_q;
    logic        write;
    logic [15:0] address;
    logic [15:0] data;
    logic [1:0]  status;
    logic [1:0]  ring_error;

    // packet framing
    logic busy;
    logic first_byte;
    logic header_take;
    logic take_last;
    logic overrun_event;
    logic short_event;

    assign busy = answer != ANSWER_IDLE;
    assign first_byte = ring_in_valid && rx_count == 3'd0;
    assign header_take = ring_in_data[7] == 1'b0 && ring_in_data[5:0] == NODE;
    assign take_last = ring_in_valid && rx_count == 3'd5 && rx_mode == RX_TAKE;
    assign overrun_event = first_byte && busy;
    assign short_event = !ring_in_valid && rx_count != 3'd0;

    always_ff @(posedge clk) begin
        if (reset) begin
            rx_count <= '0;
            rx_mode <= RX_PASS;
        end else if (ring_in_valid) begin
            rx_count <= rx_count == 3'd5 ? 3'd0 : rx_count + 3'd1;
            if (rx_count == 3'd0) begin
                if (busy) begin
                    rx_mode <= RX_DROP;
                end else if (header_take) begin
                    rx_mode <= RX_TAKE;
                end else begin
                    rx_mode <= RX_PASS;
                end
            end
        end else begin
            rx_count <= '0;
        end
    end

    // core register map, decoded here so that unmapped addresses answer
    // UNMAPPED even while the core is in reset
    logic [7:0] page;
    logic [7:0] offset;
    logic       agc_field;
    logic       core_hit;

    assign page = address[15:8];
    assign offset = address[7:0];

    always_comb begin
        case (offset[3:0])
            4'h0, 4'h1, 4'h2, 4'h3, 4'h4, 4'h5, 4'h6, 4'h8, 4'h9, 4'hA: agc_field = 1'b1;
            default: agc_field = 1'b0;
        endcase
    end

    assign core_hit = (page == 8'h01 && offset <= 8'h05)
                   || (page == 8'h02 && offset[7:5] == 3'b000 && offset[3:0] <= 4'd12)
                   || (page == 8'h03 && int'(offset[7:4]) < STREAMS && agc_field);

    // node registers
    logic [1:0]  error_clear;
    logic [1:0]  ring_error_next;
    logic [15:0] local_data;
    logic [1:0]  local_status;

    assign error_clear = take_last && write && address == 16'h0001 ? data[1:0] : 2'b00;
    assign ring_error_next = (ring_error & ~error_clear) | {short_event, overrun_event};

    always_comb begin
        local_data = '0;
        local_status = STATUS_UNMAPPED;
        if (address == 16'h0000) begin
            local_data = NODE_ID;
            local_status = STATUS_OK;
        end else if (address == 16'h0001) begin
            local_data = {14'b0, ring_error_next};
            local_status = STATUS_OK;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            ring_error <= '0;
        end else begin
            ring_error <= ring_error_next;
        end
    end

    // answer sequence
    always_ff @(posedge clk) begin
        if (reset) begin
            answer <= ANSWER_IDLE;
            request_q <= 1'b0;
            send_count <= '0;
        end else begin
            case (answer)
                ANSWER_IDLE: begin
                    if (take_last && core_hit) begin
                        answer <= ANSWER_WAIT;
                    end else if (take_last) begin
                        answer <= ANSWER_SEND;
                    end
                end

                // An acknowledge still high here belongs to a request withdrawn by a
                // ring reset, so we wait for it to fall before raising ours.
                ANSWER_WAIT: begin
                    if (!core_ready) begin
                        answer <= ANSWER_SEND;
                    end else if (!core_ack) begin
                        request_q <= 1'b1;
                        answer <= ANSWER_REQUEST;
                    end
                end

                ANSWER_REQUEST: begin
                    if (core_ack || !core_ready) begin
                        request_q <= 1'b0;
                        answer <= ANSWER_SEND;
                    end
                end

                ANSWER_SEND: begin
                    if (send_count == 3'd6) begin
                        send_count <= '0;
                        answer <= ANSWER_IDLE;
                    end else begin
                        send_count <= send_count + 3'd1;
                    end
                end

                default: begin
                    answer <= ANSWER_IDLE;
                end
            endcase
        end
    end

    // packet buffer, reused for the response
    always_ff @(posedge clk) begin
        if (first_byte && !busy && header_take) begin
            write <= ring_in_data[6];
        end

        if (ring_in_valid && rx_mode == RX_TAKE) begin
            case (rx_count)
                3'd1: address[15:8] <= ring_in_data;
                3'd2: address[7:0] <= ring_in_data;
                3'd3: data[15:8] <= ring_in_data;
                3'd4: data[7:0] <= ring_in_data;
                default: ;
            endcase
        end

        // An acknowledge wins over core_ready low when both are seen, because it
        // proves the access was performed before the core reset.
        if (take_last && !core_hit) begin
            data <= local_data;
            status <= local_status;
        end else if (answer == ANSWER_REQUEST && core_ack) begin
            data <= core_read_data;
            status <= core_status;
        end else if ((answer == ANSWER_WAIT || answer == ANSWER_REQUEST) && !core_ready) begin
            data <= '0;
            status <= STATUS_ERROR;
        end
    end

    // ring output
    logic       send_byte;
    logic       pass_byte;
    logic [7:0] response_byte;

    assign send_byte = answer == ANSWER_SEND && send_count != 3'd6;
    assign pass_byte = ring_in_valid && (rx_count == 3'd0 ? !busy && !header_take : rx_mode == RX_PASS);

    always_comb begin
        case (send_count)
            3'd0: response_byte = {1'b1, write, NODE};
            3'd1: response_byte = address[15:8];
            3'd2: response_byte = address[7:0];
            3'd3: response_byte = data[15:8];
            3'd4: response_byte = data[7:0];
            default: response_byte = {6'b0, status};
        endcase
    end

    // The output register clears from the port stage of the reset, one cycle
    // ahead of the rest, so ring_out_valid is already low in the first cycle the
    // ring is in reset.
    always_ff @(posedge clk) begin
        if (reset || reset_port) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= '0;
        end else begin
            ring_out_valid <= send_byte || pass_byte;
            if (send_byte) begin
                ring_out_data <= response_byte;
            end else if (pass_byte) begin
                ring_out_data <= ring_in_data;
            end
        end
    end

    assign core_request = request_q;
    assign core_write = write;
    assign core_address = address;
    assign core_write_data = data;

endmodule
