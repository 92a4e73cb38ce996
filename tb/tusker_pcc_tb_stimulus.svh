    // scenario files of the reference model
    localparam int MAX_PERIODS = 20480;
    localparam int MAX_EVENTS = 512;
    localparam int WINDOW = 1024;
    localparam int MAX_WINDOWS = MAX_PERIODS / WINDOW;
    localparam int EVENT_WRITE = 8'h01;
    localparam int EVENT_READ_VALUE = 8'h02;
    localparam int EVENT_READ_LANE = 8'h03;
    localparam int EVENT_SEED = 8'h10;
    localparam int EVENT_GAIN = 8'h11;
    localparam int EVENT_RESET = 8'h20;
    localparam int EVENT_END = 8'hFF;

    string case_name;
    logic [23:0] rx_words [MAX_PERIODS];
    logic [79:0] events [MAX_EVENTS];
    logic [191:0] refcheck [MAX_PERIODS / 64];
    logic [155:0] erle_lines [MAX_WINDOWS];
    logic [51:0] lane_lines [LANES];
    int case_periods = 0;
    int stream_periods = 0;
    int event_count = 0;

    function automatic int event_period(input int index);
        return int'(events[index][79:56]);
    endfunction

    function automatic int event_kind(input int index);
        return int'(events[index][55:48]);
    endfunction

    task automatic load_case(input string name);
        case_name = name;
        for (int p = 0; p < MAX_PERIODS; p++) begin
            rx_words[p] = '0;
        end
        for (int k = 0; k < MAX_EVENTS; k++) begin
            events[k] = '1;
        end
        for (int w = 0; w < MAX_WINDOWS; w++) begin
            erle_lines[w] = '0;
        end
        for (int k = 0; k < MAX_PERIODS / 64; k++) begin
            refcheck[k] = '0;
        end
        $readmemh({case_folder, name, ".rx.hex"}, rx_words);
        $readmemh({case_folder, name, ".events.hex"}, events);
        $readmemh({case_folder, name, ".refcheck.hex"}, refcheck);
        $readmemh({case_folder, name, ".erle.hex"}, erle_lines);
        $readmemh({case_folder, name, ".lanes.hex"}, lane_lines);
        event_count = 0;
        while (event_count < MAX_EVENTS && event_kind(event_count) != EVENT_END) begin
            event_count++;
        end
        if (event_count == MAX_EVENTS || event_period(event_count) > MAX_PERIODS || event_period(event_count) == 0) begin
            fail($sformatf("scenario %s: no end event in its events file", name));
            case_periods = 0;
        end else begin
            case_periods = event_period(event_count);
        end
        stream_periods = case_periods;
        note($sformatf("scenario %s: %0d periods, %0d events", name, case_periods, event_count));
    endtask

    // reference carriers, the reference model's generator
    localparam int SHAPING [5] = '{-1, 2, 6, 2, -1};
    localparam int MODE_QPSK = 4;

    int unsigned carrier_state [LANES];
    int carrier_mode [LANES];
    int carrier_gain [LANES];
    int symbol_i [LANES][5];
    int symbol_q [LANES][5];
    int history_i [LANES][DEPTH];
    int history_q [LANES][DEPTH];

    function automatic void carrier_next(input int lane, input int index, output int x_i, output int x_q);
        int unsigned value;
        int f_i;
        int f_q;
        int r_i;
        int r_q;
        carrier_state[lane] = xorshift(carrier_state[lane]);
        value = carrier_state[lane];
        for (int j = 4; j > 0; j--) begin
            symbol_i[lane][j] = symbol_i[lane][j - 1];
            symbol_q[lane][j] = symbol_q[lane][j - 1];
        end
        if (carrier_mode[lane] & MODE_QPSK) begin
            symbol_i[lane][0] = (value & 1) ? 2 : -2;
            symbol_q[lane][0] = (value & 2) ? 2 : -2;
        end else begin
            symbol_i[lane][0] = 2 * int'(value & 3) - 3;
            symbol_q[lane][0] = 2 * int'((value >> 2) & 3) - 3;
        end
        f_i = 0;
        f_q = 0;
        for (int j = 0; j < 5; j++) begin
            f_i += SHAPING[j] * symbol_i[lane][j];
            f_q += SHAPING[j] * symbol_q[lane][j];
        end

        // rotation by a multiple of fs/4
        case (((carrier_mode[lane] & 3) * index) % 4)
            0: begin r_i = f_i;  r_q = f_q;  end
            1: begin r_i = -f_q; r_q = f_i;  end
            2: begin r_i = -f_i; r_q = -f_q; end
            default: begin r_i = f_q; r_q = -f_i; end
        endcase
        x_i = sat((carrier_gain[lane] * r_i) >>> 8, 12);
        x_q = sat((carrier_gain[lane] * r_q) >>> 8, 12);
    endfunction

    // sample periods, counted from the first receive sample
    int cycle = 0;
    bit stream_on = 1'b0;
    int stream_edge = 0;
    int carrier_event = 0;
    int ref_period = -1;
    int refcheck_failures = 0;

    function automatic int current_period();
        if (!stream_on || cycle < stream_edge) begin
            return -1;
        end
        return (cycle - stream_edge) / 2;
    endfunction

    // While a clock is held, the words are numbered by clk_tx cycle rather
    // than by sample period, so that reference sample n stays the word n - F
    // for as long as the FIFO loses and repeats nothing.
    bit reference_free = 1'b0;

    // reference bus, one word in each sample period
    always @(posedge clk_tx) begin
        logic [191:0] word;
        int period;
        int x_i;
        int x_q;
        int lane;
        word = '0;
        period = current_period();
        if (reference_free && ref_period >= 0 && period >= 0) begin
            period = ref_period + 1;
        end
        if (period >= 0 && period < stream_periods) begin
            if (period != ref_period + 1) begin
                fail($sformatf("reference word of period %0d follows period %0d", period, ref_period));
            end
            ref_period = period;
            while (carrier_event < event_count && event_period(carrier_event) <= period) begin
                lane = int'(events[carrier_event][47:40]);
                if (event_kind(carrier_event) == EVENT_SEED && lane < LANES) begin
                    carrier_state[lane] = events[carrier_event][31:0];
                    carrier_mode[lane] = int'(events[carrier_event][39:32]);
                    for (int j = 0; j < 5; j++) begin
                        symbol_i[lane][j] = 0;
                        symbol_q[lane][j] = 0;
                    end
                end else if (event_kind(carrier_event) == EVENT_GAIN && lane < LANES) begin
                    carrier_gain[lane] = int'(events[carrier_event][31:0]);
                end
                carrier_event++;
            end
            for (lane = 0; lane < LANES; lane++) begin
                carrier_next(lane, period, x_i, x_q);
                word[24 * lane +: 24] = {x_i[11:0], x_q[11:0]};
                history_i[lane][period % DEPTH] = x_i;
                history_q[lane][period % DEPTH] = x_q;
            end
            if (period < case_periods && period % 64 == 0 && word != refcheck[period / 64]) begin
                refcheck_failures++;
                if (refcheck_failures <= 3) begin
                    fail($sformatf("reference word of period %0d differs from the scenario's refcheck file", period));
                end
            end
            tusker_pcc_tb_probes::bus_word[period % tusker_pcc_tb_probes::BUS_WORDS] = word;
            tusker_pcc_tb_probes::bus_index = period;
            ref_data <= word;
            ref_valid <= 1'b1;
        end else begin
            ref_data <= '0;
            ref_valid <= 1'b0;
        end
    end

    // receive stream
    bit wrong_phase_request = 1'b0;
    bit drop_next_sample = 1'b0;
    int exact_first = -1;
    int exact_last = -1;
    int replica_from = -1;
    int replica_to = -1;
    bit core_loose = 1'b0;

    int log_edge [LOG];
    int log_mode [LOG];
    int log_period [LOG];
    int log_rx_i [LOG];
    int log_rx_q [LOG];

    initial begin
        for (int entry = 0; entry < LOG; entry++) begin
            log_edge[entry] = -1000;
            log_mode[entry] = NONE;
            log_period[entry] = -1;
            log_rx_i[entry] = 0;
            log_rx_q[entry] = 0;
        end
    end

    function automatic bit window_exact(input int period);
        return erle_lines[period / WINDOW][154];
    endfunction

    // receive input past the scenario, a pattern unrelated to the carriers
    function automatic int pattern_i(input int period);
        return ((period * 37) & 1023) - 512;
    endfunction

    function automatic int pattern_q(input int period);
        return ((period * 91) & 1023) - 512;
    endfunction

    // overloaded codes, numbered as in the reference model
    function automatic void clip_value(input int code, inout int v_i, inout int v_q);
        case (code)
            0: v_i = -2048;
            1: v_i = 2047;
            2: v_q = -2048;
            default: v_q = 2047;
        endcase
    endfunction

    function automatic bit overloaded(input int v_i, input int v_q);
        return v_i == -2048 || v_i == 2047 || v_q == -2048 || v_q == 2047;
    endfunction

    // pattern samples replaced by overloaded codes, at offsets from clip_base
    localparam int MAX_CLIPS = 32;
    int clip_base = 0;
    int clip_count = 0;
    int clip_offset [MAX_CLIPS];
    int clip_code [MAX_CLIPS];

    // Outside the periods from open_from to open_to every pattern sample is
    // overloaded, I on even periods and Q on odd ones, so that no error is
    // used for adaptation while the other half still shows the replicas.
    bit clip_all = 1'b0;
    int open_from = -1;
    int open_to = -1;

    function automatic void pattern_sample(input int period, output int v_i, output int v_q);
        v_i = pattern_i(period);
        v_q = pattern_q(period);
        if (clip_all && !(period >= open_from && period <= open_to)) begin
            clip_value((period % 2 == 0) ? 0 : 2, v_i, v_q);
        end
        for (int k = 0; k < clip_count; k++) begin
            if (period == clip_base + clip_offset[k]) begin
                clip_value(clip_code[k], v_i, v_q);
            end
        end
    endfunction

    // single samples past the scenario: one accepted sample, a clipped one
    // in the rejected cycle of a period, and clipped values in empty periods
    int tail_period = -1;
    int tail_i = 0;
    int tail_q = 0;
    int rejected_code = -1;
    int empty_code = -1;

    task automatic drive_receive();
        int entry;
        int period;
        int mode;
        int v_i;
        int v_q;
        entry = (cycle + 1) % LOG;
        mode = core_loose ? LOOSE : NONE;
        period = -1;
        if (stream_on && cycle >= stream_edge && ((cycle - stream_edge) % 2) == 0
            && (cycle - stream_edge) / 2 >= case_periods && (cycle - stream_edge) / 2 < stream_periods
            && replica_from >= 0 && (cycle - stream_edge) / 2 >= replica_from
            && (replica_to < 0 || (cycle - stream_edge) / 2 <= replica_to)) begin
            // receive pattern past the scenario, checked against the frozen sets
            period = (cycle - stream_edge) / 2;
            mode = REPLICA;
            pattern_sample(period, v_i, v_q);
            rx_i <= 12'(v_i);
            rx_q <= 12'(v_q);
            rx_valid <= 1'b1;
        end else if (stream_on && cycle >= stream_edge && ((cycle - stream_edge) % 2) == 0
            && (cycle - stream_edge) / 2 < case_periods) begin
            period = (cycle - stream_edge) / 2;
            v_i = $signed(rx_words[period][23:12]);
            v_q = $signed(rx_words[period][11:0]);
            if (drop_next_sample) begin
                mode = DROP;
                drop_next_sample = 1'b0;
            end else if (!core_loose) begin
                mode = (window_exact(period) || (period >= exact_first && period <= exact_last)) ? EXACT : CANCEL;
            end
            rx_i <= rx_words[period][23:12];
            rx_q <= rx_words[period][11:0];
            rx_valid <= 1'b1;
        end else if (stream_on && cycle >= stream_edge && ((cycle - stream_edge) % 2) == 0
            && (cycle - stream_edge) / 2 == tail_period) begin
            period = tail_period;
            mode = EXACT;
            v_i = tail_i;
            v_q = tail_q;
            rx_i <= 12'(v_i);
            rx_q <= 12'(v_q);
            rx_valid <= 1'b1;
        end else if (stream_on && rejected_code >= 0 && cycle >= stream_edge && ((cycle - stream_edge) % 2) == 1) begin
            mode = DROP;
            v_i = 700;
            v_q = -700;
            clip_value(rejected_code, v_i, v_q);
            rejected_code = -1;
            rx_i <= 12'(v_i);
            rx_q <= 12'(v_q);
            rx_valid <= 1'b1;
        end else if (stream_on && wrong_phase_request) begin
            wrong_phase_request = 1'b0;
            mode = DROP;
            v_i = 1000;
            v_q = -1000;
            rx_i <= 12'd1000;
            rx_q <= -12'sd1000;
            rx_valid <= 1'b1;
        end else if (empty_code >= 0) begin
            v_i = 0;
            v_q = 0;
            clip_value(empty_code, v_i, v_q);
            rx_i <= 12'(v_i);
            rx_q <= 12'(v_q);
            rx_valid <= 1'b0;
        end else begin
            v_i = 0;
            v_q = 0;
            rx_i <= 12'(cycle * 7);
            rx_q <= 12'(cycle * 13);
            rx_valid <= 1'b0;
        end
        log_edge[entry] = cycle + 1;
        log_mode[entry] = mode;
        log_period[entry] = period;
        log_rx_i[entry] = v_i;
        log_rx_q[entry] = v_q;
    endtask

    // windows of 1,024 samples, against the model's bounds
    longint window_rx [MAX_WINDOWS];
    longint window_out [MAX_WINDOWS];
    int window_outputs [MAX_WINDOWS];
    int window_open = -1;
    int windows_checked = 0;

    function automatic real erle_of(input longint rx_energy, input longint out_energy);
        return 10.0 * $log10((rx_energy + 1.0) / (out_energy + 1.0));
    endfunction

    function automatic void window_clear();
        for (int w = 0; w < MAX_WINDOWS; w++) begin
            window_rx[w] = 0;
            window_out[w] = 0;
            window_outputs[w] = 0;
        end
        window_open = -1;
    endfunction

    function automatic void window_check(input int w);
        logic [3:0] flags;
        longint rx_energy;
        longint cancel_max;
        longint cancel_min;
        int lower;
        int upper;
        flags = erle_lines[w][155:152];
        rx_energy = longint'(erle_lines[w][151:112]);
        cancel_max = longint'(erle_lines[w][111:72]);
        cancel_min = longint'(erle_lines[w][71:32]);
        lower = int'($signed(erle_lines[w][31:16]));
        upper = int'($signed(erle_lines[w][15:0]));
        $display("note %s: window %0d: %0d outputs, ERLE %0.1f dB (bounds %0.2f to %0.2f dB, flags %b)", test_name, w,
                 window_outputs[w], erle_of(window_rx[w], window_out[w]), lower / 100.0, upper / 100.0, flags);
        if (flags[2:0] == 0) begin
            return;
        end
        windows_checked++;
        if (window_rx[w] != rx_energy) begin
            fail($sformatf("window %0d: %0d outputs with receive energy %0d, the model's valid samples have %0d", w,
                           window_outputs[w], window_rx[w], rx_energy));
        end
        if (flags[0] && window_out[w] > cancel_max) begin
            fail($sformatf("window %0d: ERLE %0.2f dB, expected at least %0.2f dB (cancelled energy %0d > %0d)", w,
                           erle_of(window_rx[w], window_out[w]), lower / 100.0, window_out[w], cancel_max));
        end
        if (flags[1] && window_out[w] < cancel_min) begin
            fail($sformatf("window %0d: ERLE %0.2f dB, expected at most %0.2f dB (cancelled energy %0d < %0d)", w,
                           erle_of(window_rx[w], window_out[w]), upper / 100.0, window_out[w], cancel_min));
        end
    endfunction

    function automatic void window_add(input int period, input int r_i, input int r_q, input int o_i, input int o_q);
        int w;
        w = period / WINDOW;
        if (w >= MAX_WINDOWS) begin
            return;
        end
        while (window_open >= 0 && window_open < w) begin
            window_check(window_open);
            window_open++;
        end
        if (window_open < 0) begin
            window_open = w;
        end
        window_rx[w] += longint'(r_i) * r_i + longint'(r_q) * r_q;
        window_out[w] += longint'(o_i) * o_i + longint'(o_q) * o_q;
        window_outputs[w]++;
    endfunction

    // outputs, checked in every cycle
    int latency = -1;
    bit x_checks = 1'b0;
    bit armed = 1'b0;
    int core_reset_edges = 0;
    bit measuring = 1'b0;
    int measure_count = 0;
    int measure_first = 0;
    int measure_last = 0;
    int outputs_seen = 0;
    int exact_failures = 0;

    task automatic check_outputs();
        int capture;
        int entry;
        int mode;
        int out_i;
        int out_q;
        if (x_checks) begin
            if ($isunknown(cancel_valid)) begin
                fail("cancel_valid unknown");
            end else if (cancel_valid && $isunknown({cancel_i, cancel_q})) begin
                fail("cancel_i/q unknown while cancel_valid");
            end
        end
        if (!rst_core_n) begin
            core_reset_edges++;
        end else begin
            core_reset_edges = 0;
        end
        if (core_reset_edges >= 3 && cancel_valid === 1'b1) begin
            fail("cancel_valid high during core reset");
        end
        out_i = $signed(cancel_i);
        out_q = $signed(cancel_q);

        // latency from the first sample that comes through
        if (latency < 0) begin
            if (armed && cancel_valid === 1'b1) begin
                for (int delay = 1; delay < 16 && latency < 0; delay++) begin
                    entry = (cycle - delay) % LOG;
                    if (log_edge[entry] == cycle - delay && (log_mode[entry] == EXACT || log_mode[entry] == LOOSE)
                        && log_rx_i[entry] == out_i && log_rx_q[entry] == out_q) begin
                        latency = delay;
                    end
                end
                if (latency < 0) begin
                    fail("first cancel_valid matches no receive sample of the last 15 cycles");
                end else if (latency != LATENCY) begin
                    fail($sformatf("latency %0d cycles from rx_valid to cancel_valid, expected %0d (limit %0d)",
                                   latency, LATENCY, LATENCY_LIMIT));
                end
            end
            if (latency < 0) begin
                return;
            end
        end

        capture = cycle - latency;
        entry = capture % LOG;
        mode = (log_edge[entry] == capture) ? log_mode[entry] : NONE;
        case (mode)
            NONE: begin
                if (cancel_valid === 1'b1) begin
                    fail("cancel_valid without a receive sample");
                end
            end
            DROP: begin
                if (cancel_valid === 1'b1) begin
                    fail($sformatf("receive sample captured at cycle %0d (period %0d) came out, but must be dropped", capture, log_period[entry]));
                end
            end
            REPLICA: begin
                if (cancel_valid !== 1'b1) begin
                    fail($sformatf("receive sample of period %0d has no output after %0d cycles", log_period[entry],
                                   latency));
                end else if (stepping) begin
                    check_stepping(log_period[entry], out_i, out_q);
                end else if (modelled) begin
                    check_modelled(log_period[entry], out_i, out_q);
                end else begin
                    check_replica(log_period[entry], out_i, out_q);
                end
            end
            LOOSE: begin
                if (cancel_valid === 1'b1 && log_period[entry] >= 0) begin
                    window_add(log_period[entry], log_rx_i[entry], log_rx_q[entry], out_i, out_q);
                end
            end
            default: begin
                if (cancel_valid !== 1'b1) begin
                    fail($sformatf("receive sample of period %0d has no output after %0d cycles", log_period[entry],
                                   latency));
                end else begin
                    outputs_seen++;
                    if (mode == EXACT && (out_i != log_rx_i[entry] || out_q != log_rx_q[entry])) begin
                        exact_failures++;
                        if (exact_failures <= 3) begin
                            fail($sformatf("period %0d: cancel (%0d, %0d), expected the receive sample (%0d, %0d)",
                                           log_period[entry], out_i, out_q, log_rx_i[entry], log_rx_q[entry]));
                        end
                    end
                    window_add(log_period[entry], log_rx_i[entry], log_rx_q[entry], out_i, out_q);
                    if (measuring) begin
                        if (measure_count == 0) begin
                            measure_first = cycle;
                        end
                        measure_last = cycle;
                        measure_count++;
                    end
                end
            end
        endcase
    endtask

    always @(posedge clk_core) begin
        if (core_reference_ps < 0) begin
            core_reference_ps = now_ps();
        end
        cycle = cycle + 1;
        check_outputs();
        drive_receive();
    end
