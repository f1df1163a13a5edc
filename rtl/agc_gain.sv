// AGC gain law of one stream. At the first sample of a symbol it turns the power of the
// stream's last symbol into a shift and an inverse square root magnitude, and scales the
// programmed complex value by that magnitude. The law takes exactly five cycles from
// law_start, so that sample enters the gain multiply with the new gain: leading group, then
// leading bit and table, then partial products, final add and Booth coding.
module agc_gain (
    input  logic                clk,
    input  logic                reset,
    input  logic                law_start,
    input  logic                power_seen,
    input  logic [43:0]         symbol_power,
    input  logic                power_full,
    input  logic signed [11:0]  prog_i,
    input  logic signed [11:0]  prog_q,
    input  logic [4:0]          target,
    output logic [43:0]         power,
    output logic signed [11:0]  gain_i,
    output logic signed [11:0]  gain_q,
    output logic [3:0]          gain_shift,
    output logic [1:0][17:0]    apply_booth_i,
    output logic [1:0][17:0]    apply_booth_q,
    output logic [1:0][3:0]     apply_shift,
    output logic [14:0]         apply_half,
    output logic [12:0]         apply_mask
);

    // radix-4 Booth digits of a 12-bit value, {negative, two, one} for each digit
    function automatic logic [17:0] booth_digits(input logic [11:0] value);
        logic [12:0] window;
        logic [17:0] digits;
        window = {value, 1'b0};
        for (int k = 0; k < 6; k++) begin
            digits[3*k] = window[2*k+1] ^ window[2*k];
            digits[3*k+1] = window[2*k+2] ? !window[2*k+1] && !window[2*k] : window[2*k+1] && window[2*k];
            digits[3*k+2] = window[2*k+2];
        end
        return digits;
    endfunction

    // rounding half and saturation mask of a shift, see agc
    function automatic logic [14:0] half_of(input logic [3:0] shift);
        return shift == 4'd0 ? 15'd0 : 15'd1 << (shift - 4'd1);
    endfunction

    function automatic logic [12:0] mask_of(input logic [3:0] shift);
        return 13'h1fff << shift;
    endfunction

    function automatic logic [1:0][23:0] carry_save(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
        return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
    endfunction

    // Magnitude times a programmed value, as 24-bit rows reduced to two. Each row keeps its
    // sign bit inverted and the constant row takes the sign correction back out. A digit's
    // negation bit goes into the free low bits of the next row, the last one into the
    // constant row. Each row is built in a plain vector and then stored whole, because Icarus
    // rejects a variable bit select below a variable row index on the left-hand side.
    localparam logic [23:0] SCALE_SIGNS = 24'h55_6000;

    function automatic logic [1:0][23:0] scale_save(input logic [11:0] magnitude, input logic [17:0] digits);
        logic [6:0][23:0] rows;
        logic [23:0]      row;
        logic [4:0][23:0] level1;
        logic [3:0][23:0] level2;
        logic [2:0][23:0] level3;
        logic [13:0]      term;
        for (int k = 0; k < 6; k++) begin
            term = ({14{digits[3*k]}} & {2'b0, magnitude}) | ({14{digits[3*k+1]}} & {1'b0, magnitude, 1'b0});
            term = term ^ {14{digits[3*k+2]}};
            term[13] = !term[13];
            row = 24'(term) << (2 * k);
            if (k > 0) begin
                row[2*k-2] = digits[3*k-1];
            end
            rows[k] = row;
        end
        rows[6] = SCALE_SIGNS | (24'(digits[17]) << 10);

        {level1[1], level1[0]} = carry_save(rows[0], rows[1], rows[2]);
        {level1[3], level1[2]} = carry_save(rows[3], rows[4], rows[5]);
        level1[4] = rows[6];
        {level2[1], level2[0]} = carry_save(level1[0], level1[1], level1[2]);
        level2[3:2] = level1[4:3];
        {level3[1], level3[0]} = carry_save(level2[0], level2[1], level2[2]);
        level3[2] = level2[3];
        return carry_save(level3[0], level3[1], level3[2]);
    endfunction

    // run control, one bit for each of the law's cycles 2 to 4
    logic       law_run;
    logic [2:0] law_step;

    assign law_run = law_start && power_seen;

    always_ff @(posedge clk) begin
        if (reset) begin
            law_step <= '0;
        end else begin
            law_step <= {law_step[1:0], law_run};
        end
    end

    // Load and clear of the applied registers, one copy for each group of at most 30 of them,
    // each in its own always_ff with keep so that synthesis leaves them apart. A core reset
    // reaches these registers through the copies, one cycle later than the rest of the stream,
    // which no sample can see. Groups: 0 and 1 for the I gain, 2 and 3 for the Q gain, 4 for
    // the shift and the mask, 5 for the half, 6 for the symbol power.
    localparam int GROUPS = 7;

    logic [GROUPS-1:0] law_apply;
    logic [GROUPS-1:0] law_clear;

    for (genvar c = 0; c < GROUPS; c++) begin : g_control
        (* keep *)
        always_ff @(posedge clk) begin
            law_apply[c] <= reset || law_step[2];
            law_clear[c] <= reset;
        end
    end

    // leading group of four bits and the nine bits from its top down, cycle 1
    // A saturated power reads as all ones, with the leading one at bit 43, and the selects
    // below take that in last.
    logic [10:0] group_any;
    logic [10:0] group_above;
    logic [10:0] group_leading;
    logic [8:0]  group_window;
    logic [10:0] law_group;
    logic [8:0]  law_window;
    logic [43:0] law_power;

    always_comb begin
        for (int k = 0; k < 11; k++) begin
            group_any[k] = |symbol_power[4*k +: 4];
        end
        for (int k = 0; k < 11; k++) begin
            group_above[k] = |(group_any >> (k + 1));
        end
        group_leading = group_any & ~group_above;
    end

    always_comb begin
        group_window = '0;
        for (int k = 0; k < 11; k++) begin
            for (int j = 0; j < 9; j++) begin
                if (4 * k + j >= 5) begin
                    group_window[j] = group_window[j] | (group_leading[k] & symbol_power[4*k+j-5]);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (law_run) begin
            law_group <= power_full ? 11'h400 : group_leading;
            law_window <= power_full ? '1 : group_window;
        end
    end

    // The power register is cleared through its own copy of the reset.
    always_ff @(posedge clk) begin
        if (law_run || law_clear[6]) begin
            law_power <= law_clear[6] ? '0 : symbol_power | {44{power_full}};
        end
    end

    // leading bit, the five bits below it and the table lookup, cycle 2
    // The live target and programmed value come from the register file across the block, so
    // the law takes them into its own registers here. They were copied in cycle 1, and they
    // hold until the next law starts.
    logic [1:0]        bit_position;
    logic [3:0]        group_index;
    logic [4:0]        fraction;
    logic [11:0]       magnitude;
    logic [5:0]        law_lead;
    logic [11:0]       law_magnitude;
    logic [4:0]        law_target;
    logic [17:0]       law_digits_i;
    logic [17:0]       law_digits_q;

    always_comb begin
        if (law_window[8]) begin
            bit_position = 2'd3;
        end else if (law_window[7]) begin
            bit_position = 2'd2;
        end else if (law_window[6]) begin
            bit_position = 2'd1;
        end else begin
            bit_position = 2'd0;
        end
        fraction = law_window[4'(bit_position) +: 5];
        group_index = '0;
        for (int k = 0; k < 11; k++) begin
            group_index = group_index | ({4{law_group[k]}} & 4'(k));
        end
    end

    agc_isqrt_rom u_isqrt_rom (
        .index ({bit_position[0], fraction}),
        .value (magnitude)
    );

    always_ff @(posedge clk) begin
        law_lead <= {group_index, bit_position};
        law_magnitude <= magnitude;
        law_target <= target;
        law_digits_i <= booth_digits(prog_i);
        law_digits_q <= booth_digits(prog_q);
    end

    // shift and partial products, cycle 3
    logic signed [6:0]  shift_raw;
    logic [3:0]         law_shift;
    logic [1:0][23:0]   law_pair_i;
    logic [1:0][23:0]   law_pair_q;

    assign shift_raw = 7'(law_lead[5:1]) - 7'(law_target);

    always_ff @(posedge clk) begin
        if (shift_raw < 0) begin
            law_shift <= 4'd0;
        end else if (shift_raw > 15) begin
            law_shift <= 4'd15;
        end else begin
            law_shift <= shift_raw[3:0];
        end
        law_pair_i <= scale_save(law_magnitude, law_digits_i);
        law_pair_q <= scale_save(law_magnitude, law_digits_q);
    end

    // final add, cycle 4
    logic [23:0]        product_i;
    logic [23:0]        product_q;
    logic signed [11:0] law_gain_i;
    logic signed [11:0] law_gain_q;

    assign product_i = law_pair_i[0] + law_pair_i[1];
    assign product_q = law_pair_q[0] + law_pair_q[1];

    always_ff @(posedge clk) begin
        law_gain_i <= product_i[23:12];
        law_gain_q <= product_q[23:12];
    end

    // applied gain, cycle 5
    // The gain is also kept as Booth digits, with the rounding half and the saturation mask of
    // its shift, which takes that work out of the gain multiply and its output stage. The
    // digits and the shift have one copy for each component's use in agc.
    logic signed [11:0] applied_gain_i;
    logic signed [11:0] applied_gain_q;
    logic [14:0]        applied_half;

    always_ff @(posedge clk) begin
        if (law_apply[0]) begin
            applied_gain_i <= law_clear[0] ? 12'sd1024 : law_gain_i;
        end
        if (law_apply[2]) begin
            applied_gain_q <= law_clear[2] ? 12'sd0 : law_gain_q;
        end
        if (law_apply[5]) begin
            applied_half <= law_clear[5] ? half_of(4'd10) : half_of(law_shift);
        end
    end

    for (genvar c = 0; c < 2; c++) begin : g_copy
        (* keep *)
        always_ff @(posedge clk) begin
            if (law_apply[c]) begin
                apply_booth_i[c] <= law_clear[c] ? booth_digits(12'sd1024) : booth_digits(law_gain_i);
            end
            if (law_apply[2+c]) begin
                apply_booth_q[c] <= law_clear[2+c] ? booth_digits(12'sd0) : booth_digits(law_gain_q);
            end
            if (law_apply[4]) begin
                apply_shift[c] <= law_clear[4] ? 4'd10 : law_shift;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (law_apply[4]) begin
            apply_mask <= law_clear[4] ? mask_of(4'd10) : mask_of(law_shift);
        end
    end

    assign power = law_power;
    assign gain_i = applied_gain_i;
    assign gain_q = applied_gain_q;
    assign gain_shift = apply_shift[0];
    assign apply_half = applied_half;

endmodule
