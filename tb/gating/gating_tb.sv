`timescale 1ns/1ps

`include "gating_probes.svh"

module gating_tb;

    localparam int LANES = 8;
    localparam int LATENCY = 2;
    localparam int LOG = 16;
    localparam int MAX_PERIODS = 16384;
    localparam int MAX_EVENTS = 256;
    localparam int MAX_READS = 64;
    localparam int MAX_SEGMENTS = 4;
    localparam int MAX_FAILURES = 10;
    localparam int MIN_COMPARED = 256;
    localparam int CORE_PS = 909;
    localparam longint RING_PS = 5000;
    localparam int RING_TIMEOUT = 100;

    // inputs change this long after a clock edge, never on it
    localparam real DRIVE_NS = 0.01;

    // registers
    localparam int TOP_LANE_CLK_EN = 8'h01;
    localparam int TOP_LANE_STATE = 8'h03;
    localparam int STATUS_ACCEPTED = 8'h01;
    localparam int STATUS_REFUSED = 8'h02;

    // event kinds of the case files
    localparam int EVENT_WRITE = 8'h01;
    localparam int EVENT_READ_VALUE = 8'h02;
    localparam int EVENT_WRITE_FIRST = 8'h04;
    localparam int EVENT_WRITE_LATE = 8'h05;
    localparam int EVENT_READ_REFUSED = 8'h06;
    localparam int EVENT_SEED = 8'h10;
    localparam int EVENT_GAIN = 8'h11;
    localparam int EVENT_RESET = 8'h20;
    localparam int EVENT_END = 8'hFF;

    // what the output must show for a receive cycle
    localparam int NONE = 0;
    localparam int ABSENT = 1;
    localparam int EXACT = 2;

    // ports
    logic         clk_core = 1'b0;
    logic         clk_tx = 1'b0;
    logic         clk_ring = 1'b0;
    logic         rst_core_n = 1'b0;
    logic         rst_tx_n = 1'b0;
    logic         rst_ring_n = 1'b0;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [50:0]  scan_in = '0;
    wire  [50:0]  scan_out;
    logic [11:0]  rx_i = '0;
    logic [11:0]  rx_q = '0;
    logic         rx_valid = 1'b0;
    wire  [11:0]  cancel_i;
    wire  [11:0]  cancel_q;
    wire          cancel_valid;
    logic [191:0] ref_data = '0;
    logic         ref_valid = 1'b0;
    logic [7:0]   ring_in_data = '0;
    logic         ring_in_valid = 1'b0;
    wire  [7:0]   ring_out_data;
    wire          ring_out_valid;

    tusker_pcc dut (
        .clk_core(clk_core),
        .clk_tx(clk_tx),
        .clk_ring(clk_ring),
        .rst_core_n(rst_core_n),
        .rst_tx_n(rst_tx_n),
        .rst_ring_n(rst_ring_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .rx_i(rx_i),
        .rx_q(rx_q),
        .rx_valid(rx_valid),
        .cancel_i(cancel_i),
        .cancel_q(cancel_q),
        .cancel_valid(cancel_valid),
        .ref_data(ref_data),
        .ref_valid(ref_valid),
        .ring_in_data(ring_in_data),
        .ring_in_valid(ring_in_valid),
        .ring_out_data(ring_out_data),
        .ring_out_valid(ring_out_valid)
    );

    // run settings
    string test_name;
    string case_name;
    string case_folder;
    int unsigned seed;
    int top_gates;
    int failures = 0;
    int tx_phase_ps;
    int ring_phase_ps;

    // A low phase of clk_ring is stretched by this much once, so that a
    // packet's request meets clk_core at a chosen phase. The ring is idle
    // then, and a longer clk_ring period is what an unrelated clock's
    // drift gives.
    int ring_stretch_ps = 0;
    int aim_offset_ps;
    real watchdog_ns = 80000.0;

    function automatic void finish_run();
        if (failures == 0) begin
            $display("GATING PASS %s", test_name);
        end else begin
            $display("GATING FAIL %s: %0d failures", test_name, failures);
        end
        $finish;
    endfunction

    function automatic void fail(input string what);
        failures++;
        $display("GATING FAIL %s: %s (at %0.3f ns)", test_name, what, $realtime);
        if (failures >= MAX_FAILURES) begin
            finish_run();
        end
    endfunction

    function automatic void note(input string what);
        $display("note %s: %s (at %0.3f ns)", test_name, what, $realtime);
    endfunction

    function automatic int unsigned xorshift(input int unsigned state);
        int unsigned s;
        s = state;
        s = s ^ (s << 13);
        s = s ^ (s >> 17);
        s = s ^ (s << 5);
        return s;
    endfunction

    int unsigned random_state;

    function automatic int unsigned random_below(input int unsigned limit);
        random_state = xorshift(random_state);
        return (limit == 0) ? 0 : (random_state % limit);
    endfunction

    function automatic int sat(input longint value, input int bits);
        longint high;
        longint low;
        high = (longint'(1) <<< (bits - 1)) - 1;
        low = -(longint'(1) <<< (bits - 1));
        return int'((value > high) ? high : ((value < low) ? low : value));
    endfunction

    function automatic int lane_hop(input int lane);
        return (lane < 4) ? lane + 1 : 12 - lane;
    endfunction

    // clocks; clk_tx never shares an edge with clk_core
    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "flush";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("cases=%s", case_folder)) begin
            case_folder = "tests/cases/";
        end
        if (!$value$plusargs("top_gates=%d", top_gates)) begin
            top_gates = -1;
        end
        random_state = 32'h6A09_E667 ^ (seed * 32'h9E37_79B9);
        if (random_state == 0) begin
            random_state = 1;
        end
        repeat (4) begin
            random_state = xorshift(random_state);
        end
        tx_phase_ps = 20 + int'(random_below(CORE_PS - 40)) + CORE_PS * int'(random_below(2));
        ring_phase_ps = int'(random_below(5000));
        aim_offset_ps = 150 + int'(random_below(151));
        note($sformatf("seed %0d, clk_tx phase %0d ps, clk_ring phase %0d ps, requests %0d ps after a clk_core edge",
                       seed, tx_phase_ps, ring_phase_ps, aim_offset_ps));
        fork
            forever begin
                #((CORE_PS - CORE_PS / 2) / 1000.0);
                clk_core = 1'b1;
                #((CORE_PS / 2) / 1000.0);
                clk_core = 1'b0;
            end
            begin
                #((CORE_PS - CORE_PS / 2 + tx_phase_ps) / 1000.0);
                forever begin
                    clk_tx = 1'b1;
                    #(CORE_PS / 1000.0);
                    clk_tx = 1'b0;
                    #(CORE_PS / 1000.0);
                end
            end
            begin
                #(ring_phase_ps / 1000.0);
                forever begin
                    clk_ring = 1'b1;
                    #2.5;
                    clk_ring = 1'b0;
                    #2.5;
                    if (ring_stretch_ps > 0) begin
                        #(ring_stretch_ps / 1000.0);
                        ring_stretch_ps = 0;
                    end
                end
            end
        join_none
    end

    // watchdog
    initial begin
        forever begin
            #1000;
            if ($realtime > watchdog_ns) begin
                fail($sformatf("watchdog: run longer than %0.0f ns", watchdog_ns));
                finish_run();
            end
        end
    end

    // the time passes through a variable, because a simulator may take
    // $realtime as a whole number of units inside an expression
    function automatic longint now_ps();
        realtime moment;
        moment = $realtime;
        return longint'(moment * 1000.0);
    endfunction

    `include "gating_ring.svh"
    `include "gating_stimulus.svh"
    `include "gating_sweep.svh"
    `include "gating_closing.svh"

    // runs, each a scenario of the model with the sample phase it starts in
    task automatic run_case(input string scenario, input int offset);
        load_case(scenario);
        bring_up(offset);
        play_events();
        wait_period(case_periods - 1);
        wait_core(4 * LOG);
        checking = 1'b0;
        report_segments();
    endtask

    function automatic void check_probes();
        int expected_gates;
        int new_gates;
        int kinds [gating_probes::UNKNOWN + 1];
        if (gating_probes::clock_probes != 1 || gating_probes::lane_probes != LANES
            || gating_probes::lane_gate_probes != LANES || gating_probes::history_probes != LANES
            || gating_probes::power_probes != 1 || gating_probes::step_probes != 1
            || gating_probes::broadcast_probes != 1 || gating_probes::access_probes != LANES + 1) begin
            fail($sformatf("probes not bound: %0d clock, %0d lane, %0d lane gate, %0d history, %0d power, %0d step, %0d broadcast, %0d ring access",
                           gating_probes::clock_probes, gating_probes::lane_probes, gating_probes::lane_gate_probes,
                           gating_probes::history_probes, gating_probes::power_probes, gating_probes::step_probes,
                           gating_probes::broadcast_probes, gating_probes::access_probes));
        end
        foreach (kinds[k]) begin
            kinds[k] = 0;
        end
        new_gates = 0;
        for (int g = 0; g < gating_probes::gates; g++) begin
            kinds[gating_probes::gate_kind[g]]++;
            if (gating_probes::gate_kind[g] < gating_probes::NEW_KINDS) begin
                new_gates++;
                if (gating_probes::gate_index[g] < 0) begin
                    fail($sformatf("clock gate %s has no lane or column in its path", gating_probes::gate_path[g]));
                end
            end else if (gating_probes::gate_kind[g] == gating_probes::UNKNOWN) begin
                fail($sformatf("clock gate %s is of no kind that the bench knows", gating_probes::gate_path[g]));
            end
        end
        note($sformatf("clock gates: %0d packer, %0d SRAM, %0d capture, %0d summer column, %0d spine, %0d broadcast column, %0d step; %0d lane, %0d adaptation, %0d FIFO entry",
                       kinds[0], kinds[1], kinds[2], kinds[3], kinds[4], kinds[5], kinds[6], kinds[7], kinds[9], kinds[8]));
        expected_gates = 2 * LANES + LANES + 4 + 1 + 4 + 1;
        if (new_gates != 0 && (kinds[0] != LANES || kinds[1] != LANES || kinds[2] != LANES || kinds[3] != 4
                               || kinds[4] != 1 || kinds[5] != 4 || kinds[6] != 1)) begin
            fail($sformatf("%0d of the top's %0d clock gates found", new_gates, expected_gates));
        end
        if (top_gates >= 0 && new_gates != top_gates) begin
            fail($sformatf("%0d of the top's clock gates found, the run expects %0d", new_gates, top_gates));
        end
        if (kinds[gating_probes::LANE_GATE] != LANES || kinds[gating_probes::ADAPT] != LANES) begin
            fail($sformatf("%0d lane gates and %0d adaptation gates found", kinds[gating_probes::LANE_GATE],
                           kinds[gating_probes::ADAPT]));
        end
    endfunction

    // enables that no check window covers: never unknown, and the SRAM
    // gates' equal to their chip enables outside a core reset
    function automatic void check_enables_always();
        for (int g = 0; g < gating_probes::gates; g++) begin
            if (gating_probes::gate_unknown[g] != 0) begin
                fail($sformatf("enable of %s unknown in %0d cycles", gating_probes::gate_path[g],
                               gating_probes::gate_unknown[g]));
            end
        end
        if (gating_probes::ram_mismatch != 0) begin
            fail($sformatf("an SRAM gate's enable differs from its chip enable in %0d cycles, the last after edge %0d",
                           gating_probes::ram_mismatch, gating_probes::ram_mismatch_edge));
        end
        if (gating_probes::ce_unknown != 0) begin
            fail($sformatf("a history SRAM's chip enable unknown in %0d cycles", gating_probes::ce_unknown));
        end
    endfunction

    initial begin
        #0;
        case (test_name)
            "flush": run_case("gate_flush", 0);
            "enable_alone": run_case("gate_enable_alone", 1);
            "history_gap": run_case("gate_history_gap", 0);
            "reset_core": run_case("gate_reset_core", 1);
            "reset_tx": run_case("gate_reset_tx", 0);
            "reset_ring": run_case("gate_reset_ring", 1);
            "queue": begin
                fork
                    queue_check();
                join_none
                run_case("gate_queue", 0);
                check_closed("at the end of the stream");
            end
            "frozen_power": begin
                fork
                    frozen_check();
                join_none
                run_case("gate_frozen_power", 1);
                check_closed("at the end of the stream");
            end
            "reenable": begin
                fork
                    reenable_check();
                join_none
                run_case("gate_reenable", 0);
                check_closed("at the end of the stream");
            end
            "sweep": begin
                load_case("gate_sweep");
                bring_up(0);
                play_events();
                sweep();
                wait_period(case_periods - 1);
                wait_core(4 * LOG);
                checking = 1'b0;
                report_segments();
            end
            default: fail($sformatf("unknown test '%s'", test_name));
        endcase
        check_probes();
        check_enables_always();
        finish_run();
    end

endmodule
