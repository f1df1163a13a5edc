// Half-band decimator of one stream, with two time-shared multipliers for each of I and Q.
// Every even beat starts a slot of seven phases. A one-hot token runs down a shift register
// with the slot and picks the taps, the coefficients and the accumulator loads, so the stream
// needs no counter of its own or shared with others. Multiplier A takes pairs 0 to 6, multiplier B
// pairs 7 to 11 and then the centre tap, each into its own accumulator, and the two partial sums
// are added, rounded half to even and saturated to 16 bits.
module hb_filter (
    input  logic             clk,
    input  logic             reset,
    input  logic             take_even,
    input  logic             take_odd,
    input  logic             sym_start,
    input  logic [31:0]      ddc_q,
    input  logic [13*16-1:0] coef_active,
    output logic             law_start,
    output logic             rnd_valid,
    output logic             rnd_sym_start,
    output logic [15:0]      rnd_i,
    output logic [15:0]      rnd_q
);

    // Arrays indexed [1:0] hold I in element 0 and Q in element 1.

    // slot control
    logic [12:1]     slot_token;
    logic [1:0][7:1] phase;
    logic [1:0]      line_shift;
    logic            beat_mark;
    logic            odd_take;
    logic            slot_mark;
    logic            mark_late;

    // A marked beat fewer than 7 cycles after an even beat can only be a strobe on an odd beat.
    // It drops the older slot in every stream, whether or not the stream takes the marked beat,
    // because a bank swap at that beat would reach the older slot's last phases. The tokens in
    // phases 2 to 7 are cleared one cycle after the marked beat, and phase 1 has priority in the
    // selects until then.
    (* keep *)
    always_ff @(posedge clk) begin
        if (reset) begin
            slot_token <= '0;
            beat_mark <= 1'b0;
        end else begin
            slot_token <= {slot_token[11:8], slot_token[7:2] & ~{6{beat_mark}}, slot_token[1], take_even};
            beat_mark <= sym_start;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (reset) begin
            odd_take <= 1'b0;
            slot_mark <= 1'b0;
            mark_late <= 1'b0;
            law_start <= 1'b0;
        end else begin
            odd_take <= take_odd;
            if (take_even) begin
                slot_mark <= sym_start;
            end
            if (slot_token[7] && !beat_mark) begin
                mark_late <= slot_mark;
            end
            law_start <= slot_token[7] & ~beat_mark & slot_mark;
        end
    end

    // coefficient select, shared by the I and Q multipliers
    logic [15:0] pick_a;
    logic [15:0] pick_b;

    always_comb begin
        pick_a = '0;
        pick_b = '0;
        for (int k = 2; k <= 7; k++) begin
            pick_a |= {16{slot_token[k]}} & coef_active[16*(k-1) +: 16];
        end
        for (int k = 2; k <= 5; k++) begin
            pick_b |= {16{slot_token[k]}} & coef_active[16*(k+6) +: 16];
        end
        pick_b |= {16{slot_token[6]}} & coef_active[16*12 +: 16];
        if (slot_token[1]) begin
            pick_a = coef_active[16*0 +: 16];
            pick_b = coef_active[16*7 +: 16];
        end
    end

    // radix-4 Booth partial products of a 17-bit by 16-bit product, reduced to sum and carry
    // Each row is kept to 18 bits by inverting its sign bit. The rows' sign offsets are summed
    // into a constant, which shares the last row with the negation bits.
    localparam logic [32:0] SIGN_OFFSET = 33'h1_5556_0000;

    function automatic logic [65:0] booth_reduce(input logic [16:0] multiplicand, input logic [15:0] multiplier);
        logic [32:0] row [9];
        logic [32:0] level1 [6];
        logic [32:0] level2 [4];
        logic [32:0] level3 [2];
        logic [32:0] negate;
        logic [2:0]  digit;
        logic        one;
        logic        two;
        logic [17:0] magnitude;
        negate = '0;
        for (int i = 0; i < 8; i++) begin
            digit = {multiplier[2*i+1], multiplier[2*i], (i == 0) ? 1'b0 : multiplier[2*i-1]};
            one = digit[1] ^ digit[0];
            two = (digit == 3'b100) | (digit == 3'b011);
            magnitude = ({18{one}} & {multiplicand[16], multiplicand}) | ({18{two}} & {multiplicand, 1'b0});
            magnitude = magnitude ^ {18{digit[2]}};
            row[i] = 33'({~magnitude[17], magnitude[16:0]}) << (2 * i);
            negate[2*i] = digit[2];
        end
        row[8] = SIGN_OFFSET | negate;
        {level1[1], level1[0]} = carry_save(row[0], row[1], row[2]);
        {level1[3], level1[2]} = carry_save(row[3], row[4], row[5]);
        {level1[5], level1[4]} = carry_save(row[6], row[7], row[8]);
        {level2[1], level2[0]} = carry_save(level1[0], level1[1], level1[2]);
        {level2[3], level2[2]} = carry_save(level1[3], level1[4], level1[5]);
        {level3[1], level3[0]} = carry_save(level2[0], level2[1], level2[2]);
        return carry_save(level3[0], level3[1], level2[3]);
    endfunction

    // 3:2 compressor, returns {carry, sum}
    function automatic logic [65:0] carry_save(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
        logic [31:0] carry;
        carry = (a[31:0] & b[31:0]) | (a[31:0] & c[31:0]) | (b[31:0] & c[31:0]);
        return {carry, 1'b0, a ^ b ^ c};
    endfunction

    // round half to even at 2^15, saturate to 16 bits
    function automatic logic [15:0] round_saturate(input logic [39:0] value);
        logic        increment;
        logic [25:0] rounded;
        increment = value[14] & (value[15] | (|value[13:0]));
        rounded = {value[39], value[39:15]} + 26'(increment);
        if (rounded[25:15] == {11{rounded[25]}}) begin
            return rounded[15:0];
        end
        return rounded[25] ? 16'h8000 : 16'h7fff;
    endfunction

    // datapath registers
    logic [1:0][22:0][15:0] even_line;
    logic [1:0][11:0][15:0] odd_line;
    logic [1:0][15:0]       odd_hold;
    logic [1:0][16:0]       pre_a;
    logic [1:0][16:0]       pre_b;
    logic [1:0][15:0]       coef_a;
    logic [1:0][15:0]       coef_b;
    logic [1:0][32:0]       mul_sum_a;
    logic [1:0][32:0]       mul_carry_a;
    logic [1:0][32:0]       mul_sum_b;
    logic [1:0][32:0]       mul_carry_b;
    logic [1:0][32:0]       mul_product_a;
    logic [1:0][32:0]       mul_product_b;
    logic [1:0][39:0]       acc_a;
    logic [1:0][39:0]       acc_b;
    logic [1:0][39:0]       sum_total;

    for (genvar c = 0; c < 2; c++) begin : g_component
        logic [15:0] sample;
        logic [15:0] tap_a_left;
        logic [15:0] tap_a_right;
        logic [15:0] tap_b_left;
        logic [15:0] tap_b_right;
        logic [39:0] product_a;
        logic [39:0] product_b;

        assign sample = ddc_q[16*c +: 16];

        // Tap select copy of the slot token, one for each component to halve the select fanout.
        // The line shift has its own copy, so the phase 1 select does not wait for a buffer tree
        // across 560 flops.
        (* keep *)
        always_ff @(posedge clk) begin
            if (reset) begin
                phase[c] <= '0;
                line_shift[c] <= 1'b0;
            end else begin
                phase[c] <= {phase[c][6:2] & ~{5{beat_mark}}, phase[c][1], take_even};
                line_shift[c] <= take_even;
            end
        end

        // delay lines
        // e(23) is never stored. Pair 0 is used only in phase 1, before the shift, while it is still e(22).
        // Reset and shift are decoded once into two selects, so each line bit maps to a single AND-OR
        // cell instead of a mux and a reset gate.
        logic              line_load;
        logic              line_hold;
        logic              hold_load;
        logic              hold_keep;
        logic [22:0][15:0] even_shifted;
        logic [11:0][15:0] odd_shifted;

        assign line_load = line_shift[c] & ~reset;
        assign line_hold = ~line_shift[c] & ~reset;
        assign hold_load = odd_take & ~reset;
        assign hold_keep = ~odd_take & ~reset;
        assign even_shifted = {even_line[c][21:0], sample};
        assign odd_shifted = {odd_line[c][10:0], odd_hold[c]};

        always_ff @(posedge clk) begin
            even_line[c] <= ({23*16{line_load}} & even_shifted) | ({23*16{line_hold}} & even_line[c]);
            odd_line[c] <= ({12*16{line_load}} & odd_shifted) | ({12*16{line_hold}} & odd_line[c]);
            odd_hold[c] <= ({16{hold_load}} & sample) | ({16{hold_keep}} & odd_hold[c]);
        end

        // tap select
        // Phase 1 reads the line before it shifts, so its taps sit one place lower.
        always_comb begin
            tap_a_left = '0;
            tap_a_right = '0;
            tap_b_left = '0;
            tap_b_right = '0;
            for (int k = 2; k <= 7; k++) begin
                tap_a_left |= {16{phase[c][k]}} & even_line[c][k-1];
                tap_a_right |= {16{phase[c][k]}} & even_line[c][24-k];
            end
            for (int k = 2; k <= 5; k++) begin
                tap_b_left |= {16{phase[c][k]}} & even_line[c][k+6];
                tap_b_right |= {16{phase[c][k]}} & even_line[c][17-k];
            end
            tap_b_left |= {16{phase[c][6]}} & odd_line[c][11];
            if (phase[c][1]) begin
                tap_a_left = sample;
                tap_a_right = even_line[c][22];
                tap_b_left = even_line[c][6];
                tap_b_right = even_line[c][15];
            end
        end

        // pre-add
        // Outside phases 1 to 7 every select is empty, so the idle products are 0.
        always_ff @(posedge clk) begin
            pre_a[c] <= {tap_a_left[15], tap_a_left} + {tap_a_right[15], tap_a_right};
            pre_b[c] <= {tap_b_left[15], tap_b_left} + {tap_b_right[15], tap_b_right};
        end

        // coefficient copy for each multiplier
        (* keep *)
        always_ff @(posedge clk) begin
            coef_a[c] <= pick_a;
            coef_b[c] <= pick_b;
        end

        // multiply, first stage: partial products to sum and carry
        always_ff @(posedge clk) begin
            {mul_carry_a[c], mul_sum_a[c]} <= booth_reduce(pre_a[c], coef_a[c]);
            {mul_carry_b[c], mul_sum_b[c]} <= booth_reduce(pre_b[c], coef_b[c]);
        end

        // multiply, second stage: carry-propagate add to the 33-bit product
        always_ff @(posedge clk) begin
            mul_product_a[c] <= mul_sum_a[c] + mul_carry_a[c];
            mul_product_b[c] <= mul_sum_b[c] + mul_carry_b[c];
        end

        // accumulate, the first product of a slot loads
        // The load select follows the adder, so the carry chain starts at the accumulator and not
        // behind the buffer tree of the load token.
        assign product_a = {{7{mul_product_a[c][32]}}, mul_product_a[c]};
        assign product_b = {{7{mul_product_b[c][32]}}, mul_product_b[c]};

        always_ff @(posedge clk) begin
            acc_a[c] <= slot_token[4] ? product_a : acc_a[c] + product_a;
            acc_b[c] <= slot_token[4] ? product_b : acc_b[c] + product_b;
        end

        // partial sums
        always_ff @(posedge clk) begin
            sum_total[c] <= acc_a[c] + acc_b[c];
        end
    end

    // round and saturate
    always_ff @(posedge clk) begin
        rnd_i <= round_saturate(sum_total[0]);
        rnd_q <= round_saturate(sum_total[1]);
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            rnd_valid <= 1'b0;
            rnd_sym_start <= 1'b0;
        end else begin
            rnd_valid <= slot_token[12];
            rnd_sym_start <= slot_token[12] & mark_late;
        end
    end

endmodule
