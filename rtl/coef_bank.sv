// Two coefficient banks and the active-bank select that every stream reads.
// A swap armed by swap_arm takes effect at the next marked beat. The bank select flips at the end
// of the cycle in which that beat is decided, so the marked slot already uses the new bank from
// its first phase. Writes come checked from the register file, never to the active bank and never
// while a swap is pending.
module coef_bank (
    input  logic             clk,
    input  logic             reset,
    input  logic             coef_write,
    input  logic             coef_write_bank,
    input  logic [3:0]       coef_write_index,
    input  logic [15:0]      coef_write_data,
    input  logic             swap_arm,
    input  logic             symbol_start,
    output logic             active_bank,
    output logic             swap_pending,
    output logic [13*16-1:0] coef_bank0,
    output logic [13*16-1:0] coef_bank1,
    output logic [13*16-1:0] coef_active
);

    // Register names avoid the coef_ prefix, which is kept for the per-stream copies.
    logic [12:0][15:0] bank0_data;
    logic [12:0][15:0] bank1_data;
    logic [12:0]       bank_select;
    logic              swap_now;

    assign swap_now = symbol_start & swap_pending;

    always_ff @(posedge clk) begin
        if (reset) begin
            active_bank <= 1'b0;
            swap_pending <= 1'b0;
        end else begin
            if (swap_now) begin
                active_bank <= ~active_bank;
            end
            swap_pending <= ~swap_now & (swap_pending | swap_arm);
        end
    end

    // Copies of active_bank for the 208 selects below, one for each coefficient, so the status
    // bit keeps a small load and no select needs a buffer tree.
    (* keep *)
    always_ff @(posedge clk) begin
        if (reset) begin
            bank_select <= '0;
        end else if (swap_now) begin
            bank_select <= ~bank_select;
        end
    end

    // Reset writes zeros into every coefficient through the write path. Each coefficient then has
    // one load enable, and the reset reaches 26 enables and 16 data bits instead of 416 flops.
    logic [15:0] write_value;

    assign write_value = coef_write_data & ~{16{reset}};

    always_ff @(posedge clk) begin
        for (int i = 0; i < 13; i++) begin
            if (reset || (coef_write && !coef_write_bank && coef_write_index == 4'(i))) begin
                bank0_data[i] <= write_value;
            end
            if (reset || (coef_write && coef_write_bank && coef_write_index == 4'(i))) begin
                bank1_data[i] <= write_value;
            end
        end
    end

    // The active bank never changes while it is active, so a select of the two banks serves as the
    // shared coefficient set, and no third copy of 208 bits is needed.
    assign coef_bank0 = bank0_data;
    assign coef_bank1 = bank1_data;
    for (genvar i = 0; i < 13; i++) begin : g_active
        assign coef_active[16*i +: 16] = bank_select[i] ? bank1_data[i] : bank0_data[i];
    end

endmodule
