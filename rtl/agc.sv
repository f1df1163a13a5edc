// AGC of one stream. Each filtered sample is multiplied by the applied complex gain in
// cycles 13 and 14, then shifted, rounded half up and saturated to 16 bits in cycle 15.
// In parallel the sample's power is squared and summed into the symbol power, which the
// gain law in agc_gain reads at the first sample of the next symbol.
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

    logic [43:0] power_acc;
    logic        power_seen;
    logic [17:0] booth_i;
    logic [17:0] booth_q;

    agc_gain u_agc_gain (
        .clk          (clk),
        .reset        (reset),
        .law_start    (law_start),
        .power_seen   (power_seen),
        .symbol_power (power_acc),
        .prog_i       (prog_i),
        .prog_q       (prog_q),
        .target       (target),
        .power        (power),
        .gain_i       (gain_i),
        .gain_q       (gain_q),
        .gain_shift   (gain_shift),
        .booth_i      (booth_i),
        .booth_q      (booth_q)
    );

    // Radix-4 Booth product of a sample and three gain digits, each digit coded as
    // {negative, two, one}. Each row keeps its sign bit inverted, and the constant takes
    // the sign extension of the three rows back out.
    function automatic logic [21:0] booth_part(input logic [15:0] sample, input logic [8:0] digits);
        logic [16:0] rows [3];
        logic [2:0]  negative;
        for (int k = 0; k < 3; k++) begin
            logic [16:0] magnitude;
            negative[k] = digits[3*k+2];
            if (digits[3*k]) begin
                magnitude = {sample[15], sample};
            end else if (digits[3*k+1]) begin
                magnitude = {sample, 1'b0};
            end else begin
                magnitude = '0;
            end
            rows[k] = magnitude ^ {17{negative[k]}};
            rows[k][16] = !rows[k][16];
        end
        return 22'(rows[0])
             + {3'b0, rows[1], 2'b0}
             + {1'b0, rows[2], 4'b0}
             + {17'b0, negative[2], 1'b0, negative[1], 1'b0, negative[0]}
             - 22'd1376256;
    endfunction

    // partial products, cycle 13
    logic               gain_prod_valid;
    logic               gain_prod_sym_start;
    logic [3:0]         gain_prod_shift;
    logic signed [21:0] gain_high_ii;
    logic signed [21:0] gain_high_qq;
    logic signed [21:0] gain_high_iq;
    logic signed [21:0] gain_high_qi;
    logic signed [21:0] gain_low_ii;
    logic signed [21:0] gain_low_qq;
    logic signed [21:0] gain_low_iq;
    logic signed [21:0] gain_low_qi;
    logic [14:0]        power_high_i;
    logic [14:0]        power_high_q;
    logic signed [15:0] power_cross_i;
    logic signed [15:0] power_cross_q;
    logic [15:0]        power_low_i;
    logic [15:0]        power_low_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            gain_prod_valid <= 1'b0;
            gain_prod_sym_start <= 1'b0;
        end else begin
            gain_prod_valid <= rnd_valid;
            gain_prod_sym_start <= rnd_valid && rnd_sym_start;
        end
    end

    // Each 16x12 product is taken as two halves of three Booth digits, so a half has
    // three rows, and the halves are added in cycle 14.
    always_ff @(posedge clk) begin
        gain_prod_shift <= gain_shift;
        gain_high_ii <= booth_part(rnd_i, booth_i[17:9]);
        gain_high_qq <= booth_part(rnd_q, booth_q[17:9]);
        gain_high_iq <= booth_part(rnd_i, booth_q[17:9]);
        gain_high_qi <= booth_part(rnd_q, booth_i[17:9]);
        gain_low_ii <= booth_part(rnd_i, booth_i[8:0]);
        gain_low_qq <= booth_part(rnd_q, booth_q[8:0]);
        gain_low_iq <= booth_part(rnd_i, booth_q[8:0]);
        gain_low_qi <= booth_part(rnd_q, booth_i[8:0]);
    end

    // squares from byte halves, y^2 = high^2 * 2^16 + high * low * 2^9 + low^2
    always_ff @(posedge clk) begin
        power_high_i <= $signed(rnd_i[15:8]) * $signed(rnd_i[15:8]);
        power_high_q <= $signed(rnd_q[15:8]) * $signed(rnd_q[15:8]);
        power_cross_i <= $signed(rnd_i[15:8]) * $signed({1'b0, rnd_i[7:0]});
        power_cross_q <= $signed(rnd_q[15:8]) * $signed({1'b0, rnd_q[7:0]});
        power_low_i <= rnd_i[7:0] * rnd_i[7:0];
        power_low_q <= rnd_q[7:0] * rnd_q[7:0];
    end

    // complex sum and sample power, cycle 14
    logic               gain_sum_valid;
    logic               gain_sum_sym_start;
    logic [3:0]         gain_sum_shift;
    logic signed [28:0] gain_sum_i;
    logic signed [28:0] gain_sum_q;
    logic [31:0]        power_sum;

    always_ff @(posedge clk) begin
        if (reset) begin
            gain_sum_valid <= 1'b0;
            gain_sum_sym_start <= 1'b0;
        end else begin
            gain_sum_valid <= gain_prod_valid;
            gain_sum_sym_start <= gain_prod_sym_start;
        end
    end

    always_ff @(posedge clk) begin
        gain_sum_shift <= gain_prod_shift;
        gain_sum_i <= (29'(gain_high_ii) <<< 6) - (29'(gain_high_qq) <<< 6) + 29'(gain_low_ii) - 29'(gain_low_qq);
        gain_sum_q <= (29'(gain_high_iq) <<< 6) + (29'(gain_high_qi) <<< 6) + 29'(gain_low_iq) + 29'(gain_low_qi);
    end

    // The cross terms are negative for negative samples. The sum is taken modulo 2^32,
    // which is exact because the power of one sample is below 2^32.
    always_ff @(posedge clk) begin
        power_sum <= {1'b0, power_high_i, power_low_i}
                   + {{7{power_cross_i[15]}}, power_cross_i, 9'b0}
                   + {1'b0, power_high_q, power_low_q}
                   + {{7{power_cross_q[15]}}, power_cross_q, 9'b0};
    end

    // shift, round and saturate, cycle 15
    logic signed [29:0] scaled_i;
    logic signed [29:0] scaled_q;
    logic [15:0]        rounded_i;
    logic [15:0]        rounded_q;
    logic               gain_out_valid;
    logic               gain_out_sym_start;
    logic signed [15:0] gain_out_i;
    logic signed [15:0] gain_out_q;

    // The shift keeps one bit below the result, and adding that bit rounds half up.
    // Saturation is judged on the shifted value, so only 16 bits take the increment.
    assign scaled_i = $signed({gain_sum_i, 1'b0}) >>> gain_sum_shift;
    assign scaled_q = $signed({gain_sum_q, 1'b0}) >>> gain_sum_shift;
    assign rounded_i = scaled_i[16:1] + 16'(scaled_i[0]);
    assign rounded_q = scaled_q[16:1] + 16'(scaled_q[0]);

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
        if (scaled_i > 30'sd65534) begin
            gain_out_i <= 16'sd32767;
        end else if (scaled_i < -30'sd65537) begin
            gain_out_i <= -16'sd32768;
        end else begin
            gain_out_i <= rounded_i;
        end
        if (scaled_q > 30'sd65534) begin
            gain_out_q <= 16'sd32767;
        end else if (scaled_q < -30'sd65537) begin
            gain_out_q <= -16'sd32768;
        end else begin
            gain_out_q <= rounded_q;
        end
    end

    // symbol power, cycle 15
    logic [32:0] power_low_next;
    logic [11:0] power_high_next;
    logic        power_high_full;
    logic        power_overflow;

    // The upper 12 bits only take the carry, so their increment and all-ones test run
    // beside the 32-bit add and the carry just selects.
    assign power_low_next = {1'b0, power_acc[31:0]} + {1'b0, power_sum};
    assign power_high_next = power_acc[43:32] + 12'd1;
    assign power_high_full = &power_acc[43:32];
    assign power_overflow = power_low_next[32] && power_high_full;

    always_ff @(posedge clk) begin
        if (reset) begin
            power_acc <= '0;
            power_seen <= 1'b0;
        end else if (gain_sum_valid) begin
            power_seen <= 1'b1;
            if (gain_sum_sym_start) begin
                power_acc <= {12'b0, power_sum};
            end else if (power_overflow) begin
                power_acc <= '1;
            end else if (power_low_next[32]) begin
                power_acc <= {power_high_next, power_low_next[31:0]};
            end else begin
                power_acc[31:0] <= power_low_next[31:0];
            end
        end
    end

    assign out_valid = gain_out_valid;
    assign out_sym_start = gain_out_sym_start;
    assign out_i = gain_out_i;
    assign out_q = gain_out_q;

endmodule
