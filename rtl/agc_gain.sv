// AGC gain law of one stream. At the first sample of a symbol it turns the power of the
// stream's last symbol into a shift and an inverse square root magnitude, and scales the
// programmed complex value by that magnitude. The law takes exactly cycles 8 to 12 of the
// new symbol's first slot, so that sample enters the gain multiply with the new gain.
module agc_gain (
    input  logic                clk,
    input  logic                reset,
    input  logic                law_start,
    input  logic                power_seen,
    input  logic [43:0]         symbol_power,
    input  logic signed [11:0]  prog_i,
    input  logic signed [11:0]  prog_q,
    input  logic [4:0]          target,
    output logic [43:0]         power,
    output logic signed [11:0]  gain_i,
    output logic signed [11:0]  gain_q,
    output logic [3:0]          gain_shift,
    output logic [17:0]         booth_i,
    output logic [17:0]         booth_q
);

    // radix-4 Booth digits of a gain, {negative, two, one} for each digit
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

    // run control, one bit for each of cycles 9 to 12
    logic [3:0] law_step;

    always_ff @(posedge clk) begin
        if (reset) begin
            law_step <= '0;
        end else begin
            law_step <= {law_step[2:0], law_start && power_seen};
        end
    end

    // power snapshot and leading one, cycle 8
    logic [5:0]  lead_position;
    logic [43:0] law_power;
    logic [5:0]  law_lead;

    always_comb begin
        lead_position = '0;
        for (int i = 1; i < 44; i++) begin
            if (symbol_power[i]) begin
                lead_position = 6'(i);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            law_power <= '0;
        end else if (law_start && power_seen) begin
            law_power <= symbol_power;
        end
    end

    always_ff @(posedge clk) begin
        if (law_start && power_seen) begin
            law_lead <= lead_position;
        end
    end

    // The stages of cycles 9 to 11 have no enables, because their inputs hold still
    // between laws. The applied gain takes their results in cycle 12.

    // table lookup and shift, cycle 9
    logic [48:0]       power_window;
    logic signed [6:0] shift_raw;
    logic [11:0]       magnitude;
    logic [11:0]       law_magnitude;
    logic [3:0]        law_shift;

    assign power_window = {law_power, 5'b0} >> law_lead;
    assign shift_raw = 7'(law_lead[5:1]) - 7'(target);

    agc_isqrt_rom u_isqrt_rom (
        .index ({law_lead[0], power_window[4:0]}),
        .value (magnitude)
    );

    always_ff @(posedge clk) begin
        law_magnitude <= magnitude;
        if (shift_raw < 0) begin
            law_shift <= 4'd0;
        end else if (shift_raw > 15) begin
            law_shift <= 4'd15;
        end else begin
            law_shift <= shift_raw[3:0];
        end
    end

    // magnitude times programmed value, cycles 10 and 11
    // One multiplier serves both components, I in cycle 10 and Q in cycle 11.
    logic signed [11:0] prog_select;
    logic signed [24:0] product;
    logic signed [11:0] law_product;
    logic signed [11:0] law_gain_i;

    assign prog_select = law_step[1] ? prog_i : prog_q;
    assign product = $signed({1'b0, law_magnitude}) * prog_select;

    always_ff @(posedge clk) begin
        law_product <= product[23:12];
        law_gain_i <= law_product;
    end

    // applied gain, cycle 12
    // The gain is also kept as Booth digits, which takes the digit coding out of the
    // gain multiply in cycle 13.
    logic signed [11:0] applied_gain_i;
    logic signed [11:0] applied_gain_q;
    logic [3:0]         applied_shift;
    logic [17:0]        applied_booth_i;
    logic [17:0]        applied_booth_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            applied_gain_i <= 12'sd1024;
            applied_gain_q <= 12'sd0;
            applied_shift <= 4'd10;
            applied_booth_i <= booth_digits(12'sd1024);
            applied_booth_q <= booth_digits(12'sd0);
        end else if (law_step[3]) begin
            applied_gain_i <= law_gain_i;
            applied_gain_q <= law_product;
            applied_shift <= law_shift;
            applied_booth_i <= booth_digits(law_gain_i);
            applied_booth_q <= booth_digits(law_product);
        end
    end

    assign power = law_power;
    assign gain_i = applied_gain_i;
    assign gain_q = applied_gain_q;
    assign gain_shift = applied_shift;
    assign booth_i = applied_booth_i;
    assign booth_q = applied_booth_q;

endmodule
