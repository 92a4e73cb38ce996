    // A start without a scenario: the bench's own carriers, and no receive
    // sample but those that a test gives. The first sample comes at a block
    // boundary of the bench's count, where it fixes the sample phase, so
    // that the design's blocks start at the bench's multiples of 32.
    task automatic start_pattern(input string name, input int offset, input int phase_ps = -1);
        case_name = name;
        case_periods = 0;
        event_count = 0;
        next_event = 0;
        for (int w = 0; w < MAX_WINDOWS; w++) begin
            erle_lines[w] = '0;
        end
        stream_periods = 32'h3FFF_FFFF;
        replica_from = -1;
        replica_to = -1;
        modelled = 1'b0;
        clip_all = 1'b0;
        clip_count = 0;
        exact_first = -1;
        exact_last = -1;
        reference_free = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
            carrier_state[lane] = 32'h6A09_E667 ^ (seed * 32'h0100_0193) ^ (lane * 32'h1F12_3BB5);
            if (carrier_state[lane] == 0) begin
                carrier_state[lane] = 1;
            end
            carrier_mode[lane] = (lane % 4) | ((lane % 2) ? MODE_QPSK : 0);
            carrier_gain[lane] = 5000 + 250 * lane;
            for (int j = 0; j < 5; j++) begin
                symbol_i[lane][j] = 0;
                symbol_q[lane][j] = 0;
            end
        end
        restart_all(offset, phase_ps);
        note($sformatf("%s: clk_tx phase %0d ps", name, tx_phase_ps));

        tail_period = (current_period() / BLOCK + 1) * BLOCK;
        tail_i = 321;
        tail_q = -123;
        wait_period(tail_period + 4);
        tail_period = -1;
    endtask

    // Pattern samples checked against sets that the bench computes. Every
    // set is zero before the sample model_from, and the set of FIFO latency
    // F + f from it on. Both latencies are tried, and one must hold over
    // the whole stretch, until model_match is set again.
    bit modelled = 1'b0;
    int model_from = 0;

    // the two latencies, through a variable bound that keeps the loops over
    // them, and the arithmetic called inside, from being unrolled
    int latency_choices = 2;
    int model_i [2][LANES][TAPS + 2];
    int model_q [2][LANES][TAPS + 2];
    logic [1:0] model_match = 2'b11;
    int model_checked = 0;

    function automatic void model_clear();
        for (int f = 0; f < 2; f++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                for (int t = 0; t < TAPS + 2; t++) begin
                    model_i[f][lane][t] = 0;
                    model_q[f][lane][t] = 0;
                end
            end
        end
        model_from = 32'h3FFF_FFFF;
        model_match = 2'b11;
    endfunction

    function automatic void model_sets_to_coefficients(input int f, input bit zero);
        for (int lane = 0; lane < LANES; lane++) begin
            for (int t = 0; t < TAPS + 2; t++) begin
                coef_i[lane][t] = zero ? 0 : model_i[f][lane][t];
                coef_q[lane][t] = zero ? 0 : model_q[f][lane][t];
            end
        end
    endfunction

    // the sets of each FIFO latency after one adapted block, from zero sets
    function automatic void model_update(input int block, input longint mu, input longint delta,
                                         input logic [LANES-1:0] adapting);
        for (int f = 0; f < latency_choices; f++) begin
            model_sets_to_coefficients(f, 1'b1);
            block_update(block, FIFO_LATENCY + f, mu, delta, adapting);
            for (int lane = 0; lane < LANES; lane++) begin
                for (int t = 0; t < TAPS + 2; t++) begin
                    model_i[f][lane][t] = update_i[lane][t];
                    model_q[f][lane][t] = update_q[lane][t];
                end
            end
        end
        model_from = BLOCK * (block + 2);
    endfunction

    function automatic void check_modelled(input int n, input int out_i, input int out_q);
        int full_i;
        int full_q;
        int expected_i [2];
        int expected_q [2];
        logic [1:0] previous;
        previous = model_match;
        for (int f = 0; f < latency_choices; f++) begin
            model_sets_to_coefficients(f, n < model_from);
            receive_full(n, FIFO_LATENCY + f, full_i, full_q);
            expected_i[f] = sat(full_i, 12);
            expected_q[f] = sat(full_q, 12);
            if (out_i != expected_i[f] || out_q != expected_q[f]) begin
                model_match[f] = 1'b0;
            end
        end
        model_checked++;
        if (previous != 0 && model_match == 0) begin
            fail($sformatf("period %0d: cancel (%0d, %0d), the specification gives (%0d, %0d) at FIFO latency F and (%0d, %0d) at F + 1%s",
                           n, out_i, out_q, expected_i[0], expected_q[0], expected_i[1], expected_q[1],
                           (n < model_from) ? ", every set zero" : ""));
        end
    endfunction

    // checks from the next period on against zero sets
    function automatic void model_start();
        model_clear();
        modelled = 1'b1;
        replica_from = current_period() + 2;
        replica_to = -1;
    endfunction

    // the last samples given still come out against the model
    task automatic model_stop();
        if (replica_from >= 0) begin
            replica_to = current_period();
            wait_samples(LATENCY_LIMIT);
        end
        modelled = 1'b0;
        replica_from = -1;
        replica_to = -1;
    endtask

    // A top-level write takes effect at the fourth clk_core edge after the
    // node takes the status byte at ring edge 6 (Tusker-PCC interface, Ring,
    // Timing). For a packet started at ring edge start, gives that edge's
    // bench cycle, and whether the ring edge is clear of the crossing margin.
    function automatic int write_cycle(input longint start, output bit clear);
        longint status_edge;
        longint since;
        status_edge = start + 7 * RING_PS;
        since = (status_edge - core_reference_ps) % core_ps;
        clear = since > CROSSING_MARGIN_PS && since < core_ps - CROSSING_MARGIN_PS;
        return int'((core_edge_after(status_edge) + 3 * core_ps - core_reference_ps) / core_ps) + 1;
    endfunction

    // period of a bench cycle, and the cycle's place in it (0 or 1)
    function automatic int period_of_cycle(input int at);
        return (at - stream_edge) / 2;
    endfunction

    function automatic int phase_of_cycle(input int at);
        return (at - stream_edge) % 2;
    endfunction

    // a top-level write sent from the first ring edge for which accept says
    // yes, with its landing cycle
    task automatic aimed_write(input int address, input logic [31:0] data, output int landing);
        int status;
        logic [31:0] value;
        longint start;
        bit clear;
        do begin
            @(posedge clk_ring);
            start = ring_edge_after(now_ps() - RING_PS);
            landing = write_cycle(start, clear);
        end while (!clear || !aim_accepts(landing));
        ring_access(1'b1, 0, address, data, status, value, 1'b1);
        if (status != STATUS_ACCEPTED) begin
            fail($sformatf("aimed write to 0x%02x: status %0d", address, status));
        end
    endtask

    // the test's wish for the landing cycle of the next aimed write
    int aim_phase = -1;
    int aim_residue_low = -1;
    int aim_residue_high = -1;
    int aim_lead = 0;

    function automatic bit aim_accepts(input int landing);
        int residue;
        if (aim_phase >= 0 && phase_of_cycle(landing) != aim_phase) begin
            return 1'b0;
        end
        if (aim_residue_low >= 0) begin
            residue = (period_of_cycle(landing) + aim_lead) % BLOCK;
            return residue >= aim_residue_low && residue <= aim_residue_high;
        end
        return 1'b1;
    endfunction
