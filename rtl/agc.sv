// AGC of one stream. Each filtered sample is multiplied by the applied complex gain in the
// two gain_ cycles and shifted and saturated to 16 bits in the gain_out_ cycle. The partial
// products go into carry-save form in the first cycle, and the final add, with the rounding
// half, is split between the second cycle and the output cycle. In parallel the sample's
// squares are added to the symbol power in the same three cycles, and the gain law in
// agc_gain reads that power at the first sample of the next symbol.
module agc (
    input  logic                clk,
    input  logic                reset,
    input  logic                law_start,
    input  logic                rnd_valid,
    input  logic                rnd_sym_start,
    input  logic signed [15:0]  rnd_i,
    input  logic signed [15:0]  rnd_q,
    input  logic signed [11:0]  prog_i,
    input  logic signed [11:0]  prog_q,
    input  logic [4:0]          target,
    output logic                out_valid,
    output logic                out_sym_start,
    output logic signed [15:0]  out_i,
    output logic signed [15:0]  out_q,
    output logic [43:0]         power,
    output logic signed [11:0]  gain_i,
    output logic signed [11:0]  gain_q,
    output logic [3:0]          gain_shift
);

    logic [43:0]      power_acc;
    logic             power_full;
    logic             power_seen;
    logic [43:0]      power_landing;
    logic             power_full_landing;
    logic             power_seen_landing;
    logic [1:0][17:0] booth_i;
    logic [1:0][17:0] booth_q;
    logic [1:0][3:0]  shift;
    logic [14:0]      half;
    logic [12:0]      mask;

    agc_gain u_agc_gain (
        .clk           (clk),
        .reset         (reset),
        .law_start     (law_start),
        .power_seen    (power_seen_landing),
        .symbol_power  (power_landing),
        .power_full    (power_full_landing),
        .prog_i        (prog_i),
        .prog_q        (prog_q),
        .target        (target),
        .power         (power),
        .gain_i        (gain_i),
        .gain_q        (gain_q),
        .gain_shift    (gain_shift),
        .apply_booth_i (booth_i),
        .apply_booth_q (booth_q),
        .apply_shift   (shift),
        .apply_half    (half),
        .apply_mask    (mask)
    );

    // three rows into two, one full adder per bit
    function automatic logic [1:0][28:0] gain_save(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c);
        return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
    endfunction

    function automatic logic [1:0][32:0] power_save(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
        return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
    endfunction

    // Radix-4 Booth rows of a sample and a 12-bit gain, placed at their weights in 29 bits.
    // Each row keeps its sign bit inverted, and the constant row of the tree takes the sign
    // extension back out. A digit's negation bit sits in the free low bits of the next row.
    // With flip set the digits are negated, which gives the -yq * gq term of I.
    // Each row is built in a plain vector and then stored whole, because Icarus rejects a
    // variable bit select below a variable row index on the left-hand side.
    function automatic logic [5:0][28:0] booth_rows(input logic [15:0] sample, input logic [17:0] digits, input logic flip);
        logic [5:0][28:0] rows;
        logic [28:0]      row;
        logic [16:0]      term;
        logic             negative;
        logic             negative_last;
        negative_last = 1'b0;
        for (int k = 0; k < 6; k++) begin
            negative = digits[3*k+2] ^ flip;
            term = ({17{digits[3*k]}} & {sample[15], sample}) | ({17{digits[3*k+1]}} & {sample, 1'b0});
            term = term ^ {17{negative}};
            term[16] = !term[16];
            row = 29'(term) << (2 * k);
            if (k > 0) begin
                row[2*k-2] = negative_last;
            end
            rows[k] = row;
            negative_last = negative;
        end
        return rows;
    endfunction

    // Sign correction of twelve rows, and the negation bits of the two last digits, which
    // have no free row below them and are added here as a two-bit number.
    localparam logic [28:0] GAIN_SIGNS = 29'h1556_0000;

    function automatic logic [28:0] gain_constant(input logic negative_a, input logic negative_b);
        return GAIN_SIGNS | (29'(negative_a ^ negative_b) << 10) | (29'(negative_a && negative_b) << 11);
    endfunction

    // thirteen rows into three, four levels
    function automatic logic [2:0][28:0] gain_reduce(input logic [12:0][28:0] rows);
        logic [8:0][28:0] level1;
        logic [5:0][28:0] level2;
        logic [3:0][28:0] level3;
        logic [2:0][28:0] level4;
        for (int g = 0; g < 4; g++) begin
            {level1[2*g+1], level1[2*g]} = gain_save(rows[3*g], rows[3*g+1], rows[3*g+2]);
        end
        level1[8] = rows[12];
        for (int g = 0; g < 3; g++) begin
            {level2[2*g+1], level2[2*g]} = gain_save(level1[3*g], level1[3*g+1], level1[3*g+2]);
        end
        for (int g = 0; g < 2; g++) begin
            {level3[2*g+1], level3[2*g]} = gain_save(level2[3*g], level2[3*g+1], level2[3*g+2]);
        end
        {level4[1], level4[0]} = gain_save(level3[0], level3[1], level3[2]);
        level4[2] = level3[3];
        return level4;
    endfunction

    // Square of a signed sample as nine rows (Baugh-Wooley). The products with the sign bit
    // are negative, so they go in inverted and the constant row takes the inversion back out.
    // The rows are filled through a plain vector for Icarus, as in booth_rows.
    function automatic logic [8:0][32:0] square_rows(input logic [15:0] sample);
        logic [8:0][32:0] rows;
        logic [32:0]      row;
        rows = '0;
        for (int i = 0; i < 15; i++) begin
            row = rows[i % 8];
            row[2*i] = sample[i];
            for (int k = i + 1; k < 15; k++) begin
                row[i+k+1] = sample[i] & sample[k];
            end
            rows[i % 8] = row;
            rows[8][i+16] = !(sample[i] & sample[15]);
        end
        rows[7][30] = sample[15];
        return rows;
    endfunction

    // Correction of both squares, 2 * (2^16 - 2^31), modulo 2^33. The power sum below is
    // exact in 33 bits, because the old low word plus one sample's power stays below 2^33.
    localparam logic [32:0] POWER_SIGNS = 33'h1_0002_0000;

    // nineteen rows into three, five levels
    function automatic logic [2:0][32:0] power_reduce(input logic [18:0][32:0] rows);
        logic [12:0][32:0] level1;
        logic [8:0][32:0]  level2;
        logic [5:0][32:0]  level3;
        logic [3:0][32:0]  level4;
        logic [2:0][32:0]  level5;
        for (int g = 0; g < 6; g++) begin
            {level1[2*g+1], level1[2*g]} = power_save(rows[3*g], rows[3*g+1], rows[3*g+2]);
        end
        level1[12] = rows[18];
        for (int g = 0; g < 4; g++) begin
            {level2[2*g+1], level2[2*g]} = power_save(level1[3*g], level1[3*g+1], level1[3*g+2]);
        end
        level2[8] = level1[12];
        for (int g = 0; g < 3; g++) begin
            {level3[2*g+1], level3[2*g]} = power_save(level2[3*g], level2[3*g+1], level2[3*g+2]);
        end
        for (int g = 0; g < 2; g++) begin
            {level4[2*g+1], level4[2*g]} = power_save(level3[3*g], level3[3*g+1], level3[3*g+2]);
        end
        {level5[1], level5[0]} = power_save(level4[0], level4[1], level4[2]);
        level5[2] = level4[3];
        return level5;
    endfunction

    // partial products and squares, first gain cycle
    logic               gain_prod_valid;
    logic               gain_prod_sym_start;
    logic [12:0][28:0]  rows_i;
    logic [12:0][28:0]  rows_q;
    logic [2:0][28:0]   gain_part_i;
    logic [2:0][28:0]   gain_part_q;
    logic [2:0][32:0]   power_part;
    logic [31:0]        power_word;

    always_ff @(posedge clk) begin
        if (reset) begin
            gain_prod_valid <= 1'b0;
            gain_prod_sym_start <= 1'b0;
        end else begin
            gain_prod_valid <= rnd_valid;
            gain_prod_sym_start <= rnd_valid && rnd_sym_start;
        end
    end

    // zi = yi * gi + yq * (-gq), zq = yi * gq + yq * gi
    always_comb begin
        rows_i[5:0] = booth_rows(rnd_i, booth_i[0], 1'b0);
        rows_i[11:6] = booth_rows(rnd_q, booth_q[1], 1'b1);
        rows_i[12] = gain_constant(booth_i[0][17], !booth_q[1][17]);
        rows_q[5:0] = booth_rows(rnd_i, booth_q[0], 1'b0);
        rows_q[11:6] = booth_rows(rnd_q, booth_i[1], 1'b0);
        rows_q[12] = gain_constant(booth_q[0][17], booth_i[1][17]);
    end

    always_ff @(posedge clk) begin
        gain_part_i <= gain_reduce(rows_i);
        gain_part_q <= gain_reduce(rows_q);
        power_part <= power_reduce({POWER_SIGNS, square_rows(rnd_q), square_rows(rnd_i)});
    end

    // The power sum adds the sample's squares to the low word of the symbol power, which the
    // first sample of a symbol replaces with zero. The word changes at most once a slot, so it
    // is taken here, a cycle ahead of its use.
    always_ff @(posedge clk) begin
        power_word <= rnd_valid && rnd_sym_start ? '0 : power_acc[31:0];
    end

    // low half of the sums, second gain cycle
    // The gain sum takes the rounding half here. Its low 16 bits and their carry are
    // resolved, and the high bits stay in carry-save form until the output cycle.
    logic               gain_sum_valid;
    logic               gain_sum_sym_start;
    logic [1:0][28:0]   gain_first_i;
    logic [1:0][28:0]   gain_first_q;
    logic [1:0][28:0]   gain_pair_i;
    logic [1:0][28:0]   gain_pair_q;
    logic [16:0]        gain_low_next_i;
    logic [16:0]        gain_low_next_q;
    logic [15:0]        gain_low_i;
    logic [15:0]        gain_low_q;
    logic               gain_carry_i;
    logic               gain_carry_q;
    logic [1:0][12:0]   gain_high_i;
    logic [1:0][12:0]   gain_high_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            gain_sum_valid <= 1'b0;
            gain_sum_sym_start <= 1'b0;
        end else begin
            gain_sum_valid <= gain_prod_valid;
            gain_sum_sym_start <= gain_prod_sym_start;
        end
    end

    assign gain_first_i = gain_save(gain_part_i[0], gain_part_i[1], 29'(half));
    assign gain_first_q = gain_save(gain_part_q[0], gain_part_q[1], 29'(half));
    assign gain_pair_i = gain_save(gain_first_i[0], gain_first_i[1], gain_part_i[2]);
    assign gain_pair_q = gain_save(gain_first_q[0], gain_first_q[1], gain_part_q[2]);
    assign gain_low_next_i = gain_pair_i[0][15:0] + gain_pair_i[1][15:0];
    assign gain_low_next_q = gain_pair_q[0][15:0] + gain_pair_q[1][15:0];

    always_ff @(posedge clk) begin
        {gain_carry_i, gain_low_i} <= gain_low_next_i;
        {gain_carry_q, gain_low_q} <= gain_low_next_q;
        gain_high_i <= {gain_pair_i[1][28:16], gain_pair_i[0][28:16]};
        gain_high_q <= {gain_pair_q[1][28:16], gain_pair_q[0][28:16]};
    end

    // power sum, second gain cycle
    logic [1:0][32:0]   power_first;
    logic [1:0][32:0]   power_pair;
    logic [16:0]        power_low_next;
    logic [15:0]        power_low;
    logic               power_carry;
    logic [1:0][16:0]   power_high;
    logic               power_restart;

    assign power_first = power_save(power_part[0], power_part[1], power_part[2]);
    assign power_pair = power_save(power_first[0], power_first[1], 33'(power_word));
    assign power_low_next = power_pair[0][15:0] + power_pair[1][15:0];

    always_ff @(posedge clk) begin
        {power_carry, power_low} <= power_low_next;
        power_high <= {power_pair[1][32:16], power_pair[0][32:16]};
        power_restart <= gain_prod_sym_start;
    end

    // shift and saturate, output cycle
    // The rounding half is already in the sum, so the shift alone rounds half up. The result
    // saturates when the bits above it differ from the sign, and the mask selects the bits
    // 15 to 27 that lie above it for this shift.
    logic [12:0]        gain_top_i;
    logic [12:0]        gain_top_q;
    logic signed [28:0] gain_sum_i;
    logic signed [28:0] gain_sum_q;
    logic signed [28:0] shifted_i;
    logic signed [28:0] shifted_q;
    logic               overflow_i;
    logic               overflow_q;
    logic               gain_out_valid;
    logic               gain_out_sym_start;
    logic signed [15:0] gain_out_i;
    logic signed [15:0] gain_out_q;

    assign gain_top_i = gain_high_i[0] + gain_high_i[1] + 13'(gain_carry_i);
    assign gain_top_q = gain_high_q[0] + gain_high_q[1] + 13'(gain_carry_q);
    assign gain_sum_i = {gain_top_i, gain_low_i};
    assign gain_sum_q = {gain_top_q, gain_low_q};
    assign shifted_i = gain_sum_i >>> shift[0];
    assign shifted_q = gain_sum_q >>> shift[1];
    assign overflow_i = |((gain_sum_i[27:15] ^ {13{gain_sum_i[28]}}) & mask);
    assign overflow_q = |((gain_sum_q[27:15] ^ {13{gain_sum_q[28]}}) & mask);

    always_ff @(posedge clk) begin
        if (reset) begin
            gain_out_valid <= 1'b0;
            gain_out_sym_start <= 1'b0;
        end else begin
            gain_out_valid <= gain_sum_valid;
            gain_out_sym_start <= gain_sum_sym_start;
        end
    end

    always_ff @(posedge clk) begin
        gain_out_i <= overflow_i ? {gain_sum_i[28], {15{!gain_sum_i[28]}}} : shifted_i[15:0];
        gain_out_q <= overflow_q ? {gain_sum_q[28], {15{!gain_sum_q[28]}}} : shifted_q[15:0];
    end

    // symbol power, output cycle
    // The high 12 bits of the power only take the carry out of the low word. Their increment
    // and their all-ones test are registered beside them, since the power changes at most
    // once a slot. A power that passes 2^44 - 1 sets power_full, which holds until the next
    // symbol starts, and the law reads the power as 2^44 - 1 while it is set.
    logic [16:0] power_mid;
    logic [11:0] power_top;
    logic [11:0] power_top_next;
    logic        power_top_ones;

    assign power_mid = power_high[0] + power_high[1] + 17'(power_carry);

    always_comb begin
        if (power_restart) begin
            power_top = '0;
        end else if (power_mid[16]) begin
            power_top = power_top_next;
        end else begin
            power_top = power_acc[43:32];
        end
    end

    // The law reads the power with the sum that lands in its first cycle. A marked beat 7
    // cycles after an even beat starts its law in the very cycle in which that slot's squares
    // are added.
    assign power_landing = gain_sum_valid ? {power_top, power_mid[15:0], power_low} : power_acc;
    assign power_full_landing = gain_sum_valid ? !power_restart && (power_full || (power_mid[16] && power_top_ones)) : power_full;
    assign power_seen_landing = power_seen || gain_sum_valid;

    always_ff @(posedge clk) begin
        if (gain_sum_valid) begin
            power_acc <= power_landing;
            power_full <= power_full_landing;
        end
        power_top_next <= power_acc[43:32] + 12'd1;
        power_top_ones <= &power_acc[43:32];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            power_seen <= 1'b0;
        end else if (gain_sum_valid) begin
            power_seen <= 1'b1;
        end
    end

    assign out_valid = gain_out_valid;
    assign out_sym_start = gain_out_sym_start;
    assign out_i = gain_out_i;
    assign out_q = gain_out_q;

endmodule
