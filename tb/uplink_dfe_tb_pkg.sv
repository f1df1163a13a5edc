// Stimulus for uplink_dfe_tb: coefficient sets and planned bin sequences
package uplink_dfe_tb_pkg;

    import dfe_model_pkg::STREAMS;

    localparam int ORDER_ASCENDING = 0;
    localparam int ORDER_NATURAL = 1;
    localparam int ORDER_SHUFFLED = 2;

    localparam int BINS_NOISE = 0;
    localparam int BINS_CORNER = 1;

    typedef logic [15:0] coefficient_set_t [13];

    typedef struct packed {
        logic [2:0]  stream;
        logic [3:0]  symbol;
        logic [11:0] index;
        logic [31:0] data;
    } bin_t;

    // one PRB or half PRB, the unit in which streams interleave
    typedef struct {
        int symbol;
        int first;
        int count;
    } unit_t;

    class stimulus;

        static function int noise(int amplitude);
            int sum;
            if (amplitude <= 0) begin
                return 0;
            end
            sum = 0;
            for (int k = 0; k < 3; k++) begin
                sum += int'($urandom_range(2 * amplitude)) - amplitude;
            end
            return sum / 2;
        endfunction

        static function logic [15:0] clip16(int value);
            if (value > 32767) begin
                return 16'h7fff;
            end
            if (value < -32768) begin
                return 16'h8000;
            end
            return 16'(value);
        endfunction

        // 47-tap half-band low-pass, Hamming window, unity gain at DC
        static function coefficient_set_t halfband();
            coefficient_set_t set;
            for (int j = 0; j < 12; j++) begin
                int k;
                real h;
                k = 23 - 2 * j;
                h = $sin(3.141592653589793 * k / 2.0) / (3.141592653589793 * k)
                    * (0.54 - 0.46 * $cos(2.0 * 3.141592653589793 * (2 * j) / 46.0));
                set[j] = 16'($rtoi(h * 32768.0 + (h >= 0.0 ? 0.5 : -0.5)));
            end
            set[12] = 16'd16384;
            return set;
        endfunction

        static function coefficient_set_t random_set(int amplitude);
            coefficient_set_t set;
            for (int j = 0; j < 13; j++) begin
                set[j] = 16'(int'($urandom_range(2 * amplitude)) - amplitude);
            end
            return set;
        endfunction

        static function coefficient_set_t constant_set(logic [15:0] value);
            coefficient_set_t set;
            for (int j = 0; j < 13; j++) begin
                set[j] = value;
            end
            return set;
        endfunction

    endclass

    // Bins planned per stream, then merged into one port planned
    class bin_plan;

        int amplitude = 4000;
        int kind = BINS_NOISE;
        int stream_symbol [STREAMS];
        // Sized for eight streams, because with a size that is not a power of
        // two the simulator (Verilator 5.046) loses pushes into an array of queues.
        unit_t units [8][$];
        bin_t planned [$];
        int lost_prb = -1;

        function new();
            for (int s = 0; s < STREAMS; s++) begin
                stream_symbol[s] = 0;
            end
        endfunction

        function int next_symbol(int stream);
            int symbol;
            symbol = stream_symbol[stream] % 16;
            stream_symbol[stream]++;
            return symbol;
        endfunction

        function void add_unit(int stream, int symbol, int first, int count);
            unit_t unit;
            unit.symbol = symbol;
            unit.first = first;
            unit.count = count;
            units[stream].push_back(unit);
        endfunction

        function void add_prb(int stream, int symbol, int prb);
            if (prb != lost_prb) begin
                add_unit(stream, symbol, 12 * prb, 12);
            end
        endfunction

        // One symbol of a stream, without PRB lost when that is 0 or more.
        // With an odd count the natural and shuffled orders split the DC PRB
        // as the natural FFT order does.
        function void add_symbol(int stream, int symbol, int order, int prbs, int lost = -1);
            int dc;
            bit split;
            int list [$];
            dc = (6 * prbs) / 12;
            split = (prbs % 2) == 1;
            lost_prb = lost;
            case (order)
                ORDER_NATURAL: begin
                    if (split) begin
                        add_unit(stream, symbol, 12 * dc + 6, 6);
                        for (int p = dc + 1; p < prbs; p++) begin
                            add_prb(stream, symbol, p);
                        end
                    end else begin
                        for (int p = dc; p < prbs; p++) begin
                            add_prb(stream, symbol, p);
                        end
                    end
                    for (int p = 0; p < dc; p++) begin
                        add_prb(stream, symbol, p);
                    end
                    if (split) begin
                        add_unit(stream, symbol, 12 * dc, 6);
                    end
                end
                ORDER_SHUFFLED: begin
                    for (int p = 0; p < prbs; p++) begin
                        if (!(split && p == dc)) begin
                            list.push_back(p);
                        end
                    end
                    list.shuffle();
                    if (split) begin
                        add_unit(stream, symbol, 12 * dc + 6, 6);
                    end
                    foreach (list[i]) begin
                        add_prb(stream, symbol, list[i]);
                    end
                    if (split) begin
                        add_unit(stream, symbol, 12 * dc, 6);
                    end
                end
                default: begin
                    for (int p = 0; p < prbs; p++) begin
                        add_prb(stream, symbol, p);
                    end
                end
            endcase
            lost_prb = -1;
        endfunction

        // whole symbols for every stream in the mask, each with its next number
        function void add_symbols(int count, int order, int prbs, int mask);
            for (int k = 0; k < count; k++) begin
                for (int s = 0; s < STREAMS; s++) begin
                    if (mask[s]) begin
                        add_symbol(s, next_symbol(s), order, prbs);
                    end
                end
            end
        endfunction

        // component values that reach every exponent, rounding tie and saturation
        function logic [15:0] corner_component(int pattern, int component);
            case (pattern)
                0: return 16'(int'($urandom_range(511)) - 256);
                1: return component == 3 ? 16'h7fff : 16'($urandom);
                2: return component == 5 ? 16'h8000 : 16'(int'($urandom_range(255)) - 128);
                3: return component == 0 ? 16'h4000 : 16'(128 * (int'($urandom_range(255)) - 128) + 64);
                4: return component == 7 ? 16'h01ff : 16'(2 * (int'($urandom_range(511)) - 256) + 1);
                5: return 16'h0000;
                6: return 16'hffff;
                7: return component == 11 ? 16'h8000 : 16'h7fff;
                8: return 16'($urandom);
                default: return 16'($signed(16'($urandom)) >>> (pattern - 9));
            endcase
        endfunction

        function void make_prb_values(output logic [31:0] values [12]);
            int pattern;
            pattern = int'($urandom_range(24));
            for (int position = 0; position < 12; position++) begin
                if (kind == BINS_CORNER) begin
                    values[position][15:0] = corner_component(pattern, 2 * position);
                    values[position][31:16] = corner_component(pattern, 2 * position + 1);
                end else begin
                    values[position][15:0] = stimulus::clip16(stimulus::noise(amplitude));
                    values[position][31:16] = stimulus::clip16(stimulus::noise(amplitude));
                end
            end
        endfunction

        // Merges the planned units into bins, one unit of each stream in turn
        // (in shuffled turns when mixed is set), so streams meet only between PRBs.
        function void flush(bit mixed);
            int order [$];
            bit left;
            for (int s = 0; s < STREAMS; s++) begin
                order.push_back(s);
            end
            left = 1'b1;
            while (left) begin
                left = 1'b0;
                if (mixed) begin
                    order.shuffle();
                end
                for (int k = 0; k < STREAMS; k++) begin
                    int s;
                    s = order[k];
                    if (units[s].size() > 0) begin
                        unit_t unit;
                        logic [31:0] values [12];
                        unit = units[s].pop_front();
                        make_prb_values(values);
                        for (int i = 0; i < unit.count; i++) begin
                            bin_t item;
                            item.stream = 3'(s);
                            item.symbol = 4'(unit.symbol);
                            item.index = 12'(unit.first + i);
                            item.data = values[(unit.first + i) % 12];
                            planned.push_back(item);
                        end
                        left = left || units[s].size() > 0;
                    end
                end
            end
        endfunction

    endclass

endpackage
