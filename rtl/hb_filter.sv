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
    logic [12:1] slot_token;
    logic        slot_mark;
    logic        mark_late;

    // A marked beat fewer than 7 cycles after an even beat can only be a strobe on an odd beat.
    // It drops the older slot in every stream, whether or not the stream takes the marked beat,
    // because a bank swap at that beat would reach the older slot's last phases. The older slot's
    // tokens are cleared as the marked beat's token is set, so two slots never share a cycle.
    (* keep *)
    always_ff @(posedge clk) begin
        if (reset) begin
            slot_token <= '0;
        end else begin
            slot_token <= {slot_token[11:7], slot_token[6:1] & ~{6{sym_start}}, take_even};
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (reset) begin
            slot_mark <= 1'b0;
            mark_late <= 1'b0;
            law_start <= 1'b0;
        end else begin
            if (take_even) begin
                slot_mark <= sym_start;
            end
            if (slot_token[7]) begin
                mark_late <= slot_mark;
            end
            law_start <= slot_token[7] & slot_mark;
        end
    end

    // coefficient select, shared by the I and Q multipliers
    logic [15:0] pick_a;
    logic [15:0] pick_b;

    always_comb begin
        pick_a = '0;
        pick_b = '0;
        for (int k = 1; k <= 7; k++) begin
            pick_a |= {16{slot_token[k]}} & coef_active[16*(k-1) +: 16];
        end
        for (int k = 1; k <= 5; k++) begin
            pick_b |= {16{slot_token[k]}} & coef_active[16*(k+6) +: 16];
        end
        pick_b |= {16{slot_token[6]}} & coef_active[16*12 +: 16];
    end

    // radix-4 Booth digits of a coefficient, {negative, two, one} for each digit
    function automatic logic [23:0] booth_digits(input logic [15:0] multiplier);
        logic [2:0]  window;
        logic [23:0] digits;
        for (int i = 0; i < 8; i++) begin
            window = {multiplier[2*i+1], multiplier[2*i], (i == 0) ? 1'b0 : multiplier[2*i-1]};
            digits[3*i] = window[1] ^ window[0];
            digits[3*i+1] = (window == 3'b100) | (window == 3'b011);
            digits[3*i+2] = window[2];
        end
        return digits;
    endfunction

    // radix-4 Booth partial products of a 17-bit by 16-bit product, reduced to sum and carry
    // Each row is kept to 18 bits by inverting its sign bit. The rows' sign offsets are summed
    // into a constant, which shares the last row with the negation bits.
    localparam logic [32:0] SIGN_OFFSET = 33'h1_5556_0000;

    function automatic logic [65:0] booth_reduce(input logic [16:0] multiplicand, input logic [23:0] digits);
        logic [32:0] row [9];
        logic [32:0] level1 [6];
        logic [32:0] level2 [4];
        logic [32:0] level3 [2];
        logic [32:0] negate;
        logic [17:0] magnitude;
        negate = '0;
        for (int i = 0; i < 8; i++) begin
            magnitude = ({18{digits[3*i]}} & {multiplicand[16], multiplicand}) | ({18{digits[3*i+1]}} & {multiplicand, 1'b0});
            magnitude = magnitude ^ {18{digits[3*i+2]}};
            row[i] = 33'({~magnitude[17], magnitude[16:0]}) << (2 * i);
            negate[2*i] = digits[3*i+2];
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

    // round half to even at 2^15 and saturate to 16 bits, from bits 39 to 14 of the sum and the
    // OR of the bits below
    // The range is judged before the round-up. The two only disagree at 32767 rounding up, which
    // saturates anyway, so the increment needs 16 bits instead of 26.
    function automatic logic [15:0] round_saturate(input logic [25:0] value, input logic sticky);
        logic increment;
        increment = value[0] & (value[1] | sticky);
        if (value[25:16] != {10{value[25]}}) begin
            return value[25] ? 16'h8000 : 16'h7fff;
        end
        if (value[16:1] == 16'h7fff) begin
            return 16'h7fff;
        end
        return value[16:1] + 16'(increment);
    endfunction

    // datapath registers
    logic [1:0][6:1]        phase;
    logic [1:0]             pre_first;
    logic [1:0][22:0]       line_fill;
    logic [1:0][3:0]        acc_load;
    logic [1:0][23:0][15:0] even_line;
    logic [1:0][11:0][15:0] odd_line;
    logic [1:0][15:0]       odd_hold;
    logic [1:0][16:0]       pre_a;
    logic [1:0][16:0]       pre_b;
    logic [1:0][23:0]       coef_a;
    logic [1:0][23:0]       coef_b;
    logic [1:0][32:0]       mul_sum_a;
    logic [1:0][32:0]       mul_carry_a;
    logic [1:0][32:0]       mul_sum_b;
    logic [1:0][32:0]       mul_carry_b;
    logic [1:0][32:0]       mul_product_a;
    logic [1:0][32:0]       mul_product_b;
    logic [1:0][39:0]       acc_a;
    logic [1:0][39:0]       acc_b;
    logic [1:0][25:0]       sum_total;
    logic [1:0]             sum_sticky;

    for (genvar c = 0; c < 2; c++) begin : g_component
        logic [15:0] sample;

        assign sample = ddc_q[16*c +: 16];

        // Tap select copy of the slot token, one for each component to halve the select fanout,
        // with its own copy of phase 1 for the pre-add select and a load register for each half
        // of each accumulator.
        (* keep *)
        always_ff @(posedge clk) begin
            if (reset) begin
                phase[c] <= '0;
                pre_first[c] <= 1'b0;
            end else begin
                phase[c] <= {phase[c][5:1] & ~{5{sym_start}}, take_even};
                pre_first[c] <= take_even;
            end
        end

        // The load registers follow the token every cycle and have no reset of their own, which
        // takes the stream's reset tree off the accumulators' select path. The token is 0 in
        // reset, so they are 0 from the second reset cycle on.
        (* keep *)
        always_ff @(posedge clk) begin
            acc_load[c] <= {4{slot_token[3] & ~sym_start}};
        end

        // delay lines
        // Both lines shift at the end of the cycle in which the even beat is taken. They have no
        // reset and load only at a shift, so synthesis gates their clock and take_even reaches a
        // clock gate instead of 576 flops. line_fill marks the entries written since the reset,
        // entry i of both lines after i + 1 shifts, and an entry that is not filled moves on as 0,
        // so the first shift after a reset leaves only zeros behind the new samples.
        logic [23:0][15:0] even_shifted;
        logic [11:0][15:0] odd_shifted;

        assign even_shifted[0] = sample;
        assign odd_shifted[0] = odd_hold[c];

        for (genvar i = 1; i < 24; i++) begin : g_even
            assign even_shifted[i] = even_line[c][i-1] & {16{line_fill[c][i-1]}};
        end

        for (genvar i = 1; i < 12; i++) begin : g_odd
            assign odd_shifted[i] = odd_line[c][i-1] & {16{line_fill[c][i-1]}};
        end

        (* keep *)
        always_ff @(posedge clk) begin
            if (reset) begin
                line_fill[c] <= '0;
            end else if (take_even) begin
                line_fill[c] <= {line_fill[c][21:0], 1'b1};
            end
        end

        always_ff @(posedge clk) begin
            if (take_even) begin
                even_line[c] <= even_shifted;
                odd_line[c] <= odd_shifted;
            end
        end

        // The held sample clears through its own load.
        always_ff @(posedge clk) begin
            if (reset || take_odd) begin
                odd_hold[c] <= sample & ~{16{reset}};
            end
        end

        // tap select, one phase ahead
        // Phase k registers the taps of phase k + 1, and phase 1 adds its own pair straight from
        // the lines.
        logic [15:0] next_a_left;
        logic [15:0] next_a_right;
        logic [15:0] next_b_left;
        logic [15:0] next_b_right;
        logic [15:0] tap_a_left;
        logic [15:0] tap_a_right;
        logic [15:0] tap_b_left;
        logic [15:0] tap_b_right;

        always_comb begin
            next_a_left = '0;
            next_a_right = '0;
            next_b_left = '0;
            next_b_right = '0;
            for (int k = 1; k <= 6; k++) begin
                next_a_left |= {16{phase[c][k]}} & even_line[c][k];
                next_a_right |= {16{phase[c][k]}} & even_line[c][23-k];
            end
            for (int k = 1; k <= 4; k++) begin
                next_b_left |= {16{phase[c][k]}} & even_line[c][k+7];
                next_b_right |= {16{phase[c][k]}} & even_line[c][16-k];
            end
            next_b_left |= {16{phase[c][5]}} & odd_line[c][11];
        end

        always_ff @(posedge clk) begin
            tap_a_left <= next_a_left;
            tap_a_right <= next_a_right;
            tap_b_left <= next_b_left;
            tap_b_right <= next_b_right;
        end

        // pre-add
        // Outside phases 1 to 7 the tap registers hold 0, so the idle products are 0.
        logic [16:0] first_a;
        logic [16:0] first_b;
        logic [16:0] later_a;
        logic [16:0] later_b;

        assign first_a = {even_line[c][0][15], even_line[c][0]} + {even_line[c][23][15], even_line[c][23]};
        assign first_b = {even_line[c][7][15], even_line[c][7]} + {even_line[c][16][15], even_line[c][16]};
        assign later_a = {tap_a_left[15], tap_a_left} + {tap_a_right[15], tap_a_right};
        assign later_b = {tap_b_left[15], tap_b_left} + {tap_b_right[15], tap_b_right};

        always_ff @(posedge clk) begin
            pre_a[c] <= pre_first[c] ? first_a : later_a;
            pre_b[c] <= pre_first[c] ? first_b : later_b;
        end

        // coefficient copy for each multiplier, as Booth digits
        (* keep *)
        always_ff @(posedge clk) begin
            coef_a[c] <= booth_digits(pick_a);
            coef_b[c] <= booth_digits(pick_b);
        end

        // multiply, first stage: partial products to sum and carry
        always_ff @(posedge clk) begin
            {mul_carry_a[c], mul_sum_a[c]} <= booth_reduce(pre_a[c], coef_a[c]);
            {mul_carry_b[c], mul_sum_b[c]} <= booth_reduce(pre_b[c], coef_b[c]);
        end

        // long adders
        // 0 and 1 add the product rows of A and B, 2 and 3 are the accumulators, 4 adds the
        // partial sums. Each is cut into eight blocks, which add for both carry-ins, and a
        // three-level prefix over the block carries picks the sums. The block sums and the prefix
        // nodes are kept, because synthesis otherwise folds them back into one ripple chain.
        localparam int BLOCKS = 8;
        logic [4:0][39:0] add_left;
        logic [4:0][39:0] add_right;
        logic [4:0][39:0] add_total;

        assign add_left[0] = 40'(mul_sum_a[c]);
        assign add_right[0] = 40'(mul_carry_a[c]);
        assign add_left[1] = 40'(mul_sum_b[c]);
        assign add_right[1] = 40'(mul_carry_b[c]);
        assign add_left[2] = acc_a[c];
        assign add_right[2] = {{7{mul_product_a[c][32]}}, mul_product_a[c]};
        assign add_left[3] = acc_b[c];
        assign add_right[3] = {{7{mul_product_b[c][32]}}, mul_product_b[c]};
        assign add_left[4] = acc_a[c];
        assign add_right[4] = acc_b[c];

        for (genvar n = 0; n < 5; n++) begin : g_adder
            localparam int WIDTH = (n < 2) ? 33 : 40;
            // carry out of each block and then of each group of blocks, for a carry-in of 0 and of 1
            logic [3:0][BLOCKS-2:0] group_zero;
            logic [2:0][BLOCKS-2:0] group_one;

            for (genvar b = 0; b < BLOCKS; b++) begin : g_block
                localparam int LOW = b * WIDTH / BLOCKS;
                localparam int SIZE = (b + 1) * WIDTH / BLOCKS - LOW;
                localparam int OUT = (b < BLOCKS - 1) ? SIZE + 1 : SIZE;
                logic [OUT-1:0] left;
                logic [OUT-1:0] right;
                (* keep *)
                logic [OUT-1:0] sum_zero;

                assign left = OUT'(add_left[n][LOW +: SIZE]);
                assign right = OUT'(add_right[n][LOW +: SIZE]);
                assign sum_zero = left + right;

                if (b == 0) begin : g_first
                    assign add_total[n][LOW +: SIZE] = sum_zero[SIZE-1:0];
                    assign group_zero[0][b] = sum_zero[SIZE];
                    assign group_one[0][b] = sum_zero[SIZE];
                end else begin : g_select
                    (* keep *)
                    logic [OUT-1:0] sum_one;

                    assign sum_one = left + right + 1'b1;
                    assign add_total[n][LOW +: SIZE] = group_zero[3][b-1] ? sum_one[SIZE-1:0] : sum_zero[SIZE-1:0];

                    if (b < BLOCKS - 1) begin : g_carry
                        assign group_zero[0][b] = sum_zero[SIZE];
                        assign group_one[0][b] = sum_one[SIZE];
                    end
                end
            end

            // Group b at level l + 1 covers blocks b - 2^(l+1) + 1 to b. A group that reaches
            // block 0 has no carry-in, so only its carry for 0 is formed.
            for (genvar l = 0; l < 3; l++) begin : g_level
                for (genvar b = 0; b < BLOCKS - 1; b++) begin : g_group
                    if (b < (1 << l)) begin : g_pass
                        assign group_zero[l+1][b] = group_zero[l][b];

                        if (l < 2) begin : g_next
                            assign group_one[l+1][b] = group_one[l][b];
                        end
                    end else begin : g_merge
                        (* keep *)
                        logic carry_zero;

                        assign carry_zero = group_zero[l][b] | group_one[l][b] & group_zero[l][b - (1 << l)];
                        assign group_zero[l+1][b] = carry_zero;

                        if (b < (2 << l) && l < 2) begin : g_low
                            assign group_one[l+1][b] = carry_zero;
                        end else if (b >= (2 << l)) begin : g_high
                            (* keep *)
                            logic carry_one;

                            assign carry_one = group_zero[l][b] | group_one[l][b] & group_one[l][b - (1 << l)];
                            assign group_one[l+1][b] = carry_one;
                        end
                    end
                end
            end

            if (WIDTH < 40) begin : g_unused
                assign add_total[n][39:WIDTH] = '0;
            end
        end

        // multiply, second stage: carry-propagate add to the 33-bit product
        always_ff @(posedge clk) begin
            mul_product_a[c] <= add_total[0][32:0];
            mul_product_b[c] <= add_total[1][32:0];
        end

        // accumulate, the first product of a slot loads
        // The load select follows the adder, so the carry chain starts at the accumulator.
        always_ff @(posedge clk) begin
            acc_a[c][19:0] <= acc_load[c][0] ? add_right[2][19:0] : add_total[2][19:0];
            acc_a[c][39:20] <= acc_load[c][1] ? add_right[2][39:20] : add_total[2][39:20];
            acc_b[c][19:0] <= acc_load[c][2] ? add_right[3][19:0] : add_total[3][19:0];
            acc_b[c][39:20] <= acc_load[c][3] ? add_right[3][39:20] : add_total[3][39:20];
        end

        // partial sums, down to the bit below the rounding point and the OR of the rest
        always_ff @(posedge clk) begin
            sum_total[c] <= add_total[4][39:14];
            sum_sticky[c] <= |add_total[4][13:0];
        end
    end

    // round and saturate
    always_ff @(posedge clk) begin
        rnd_i <= round_saturate(sum_total[0], sum_sticky[0]);
        rnd_q <= round_saturate(sum_total[1], sum_sticky[1]);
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
