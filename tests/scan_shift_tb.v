// Scan shift test of a placed or final netlist
`timescale 1ns/10ps

module scan_shift_tb;

    localparam integer CHAINS = 16;
    localparam integer PATTERN = 64;
    localparam real PERIOD = 5.0;
    localparam real CORE_PERIOD = 1.0;
    localparam integer SCAN_EN_CYCLES = 5;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg scan_en = 1'b0;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    uplink_dfe dut (
        .clk      (clk),
        .ring_clk (ring_clk),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    integer length [0:CHAINS-1];
    reg on_ring [0:CHAINS-1];
    integer checked [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer scan_en_errors = 0;

    // scan_en timing
    // The flow times scan_en paths as five core cycles long, so after every change of scan_en the
    // clocks must stay quiet for five core cycles.
    realtime last_change = -1.0e6;

    always @(scan_en) begin
        if ($realtime - last_change < SCAN_EN_CYCLES * CORE_PERIOD) begin
            $display("scan_en changed again %0.2f ns after its last change", $realtime - last_change);
            scan_en_errors = scan_en_errors + 1;
        end
        last_change = $realtime;
    end

    always @(posedge clk or posedge ring_clk) begin
        if ($realtime - last_change < SCAN_EN_CYCLES * CORE_PERIOD) begin
            $display("clock edge %0.2f ns after a change of scan_en", $realtime - last_change);
            scan_en_errors = scan_en_errors + 1;
        end
    end

    // Pattern: alternating bits, then a single one whose place differs from chain to chain. The
    // alternating half shows a wrong inversion count, the single one a wrong length or a swapped chain.
    function pattern(input integer chain, input integer position);
        begin
            if (position < PATTERN / 2)
                pattern = position % 2 == 0;
            else
                pattern = position == PATTERN / 2 + chain;
        end
    endfunction

    // chain listing of the stitch stage: chain, clock, length, first flop, last flop
    task read_chains(input [8*1024-1:0] path);
        integer file;
        integer fields;
        integer chain;
        integer chain_length;
        reg [8*16-1:0] clock_name;
        reg [8*1024-1:0] line;
        reg [8*1024-1:0] first;
        reg [8*1024-1:0] last;
        begin
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                length[chain] = 0;
            file = $fopen(path, "r");
            if (file == 0) begin
                $display("cannot open the chain listing %0s", path);
                $finish;
            end
            while ($fgets(line, file) > 0) begin
                fields = $sscanf(line, "%d %s %d %s %s", chain, clock_name, chain_length, first, last);
                if (fields == 5 && chain >= 0 && chain < CHAINS) begin
                    length[chain] = chain_length;
                    on_ring[chain] = clock_name == "ring_clk";
                end
            end
            $fclose(file);
        end
    endtask

    // Shifts the pattern through the chains of one clock and compares scan_out after every edge. The
    // other clock stays low, so a flop of the wrong domain breaks its chain. Every chain returns the
    // pattern exactly its listed length later, inverted once for each flop because SDFH has only QN.
    task shift(input ring);
        integer cycles;
        integer cycle;
        integer chain;
        integer position;
        reg expected;
        begin
            cycles = 0;
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                if (on_ring[chain] == ring && length[chain] + PATTERN > cycles)
                    cycles = length[chain] + PATTERN;

            for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
                for (chain = 0; chain < CHAINS; chain = chain + 1)
                    if (on_ring[chain] == ring)
                        scan_in[chain] = cycle < PATTERN ? pattern(chain, cycle) : 1'b0;
                #(PERIOD / 2);
                if (ring)
                    ring_clk = 1'b1;
                else
                    clk = 1'b1;
                #(PERIOD / 2);
                ring_clk = 1'b0;
                clk = 1'b0;

                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                    position = cycle - length[chain] + 1;
                    if (on_ring[chain] == ring && position >= 0 && position < PATTERN) begin
                        expected = pattern(chain, position) ^ (length[chain] % 2);
                        checked[chain] = checked[chain] + 1;
                        if (scan_out[chain] !== expected) begin
                            if (mismatches[chain] < 3)
                                $display("chain %0d: scan_out is %b for pattern bit %0d, expected %b",
                                         chain, scan_out[chain], position, expected);
                            mismatches[chain] = mismatches[chain] + 1;
                        end
                    end
                end
            end
        end
    endtask

    reg [8*1024-1:0] chains_path;
    integer chain;
    integer failed;

    initial begin
        if (!$value$plusargs("chains=%s", chains_path)) begin
            $display("no chain listing given (+chains=PATH)");
            $finish;
        end
        read_chains(chains_path);
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            checked[chain] = 0;
            mismatches[chain] = 0;
        end

        #(PERIOD);
        scan_en = 1'b1;
        #(SCAN_EN_CYCLES * CORE_PERIOD);
        shift(1'b0);
        shift(1'b1);
        #(PERIOD);
        scan_en = 1'b0;
        #(SCAN_EN_CYCLES * CORE_PERIOD);

        // per chain
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] == 0 || checked[chain] != PATTERN || mismatches[chain] != 0)
                failed = failed + 1;
            $display("chain %2d  %-8s  %5d flops  %3d bits checked  %3d mismatches  %0s", chain,
                     on_ring[chain] ? "ring_clk" : "clk", length[chain], checked[chain],
                     mismatches[chain],
                     length[chain] == 0 || checked[chain] != PATTERN || mismatches[chain] != 0 ? "FAIL" : "pass");
        end
        $display("scan_en held for %0d core cycles around each change: %0s", SCAN_EN_CYCLES,
                 scan_en_errors == 0 ? "pass" : "FAIL");
        if (failed == 0 && scan_en_errors == 0)
            $display("scan shift PASS");
        else
            $display("scan shift FAIL: %0d of %0d chains", failed, CHAINS);
        $finish;
    end

endmodule
