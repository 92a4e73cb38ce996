// Probes bound to modules of the design measure what no top-level port
// shows. A probe whose module is missing (a flattened copy, a netlist) is
// simply not bound, and the runs then note that the figure was not measured.
// Every probe samples on the falling edge, where the value of the cycle is
// settled whatever order the simulator gives the rising edge's processes.
package tusker_pcc_tb_probes;

    localparam int LANES = 8;
    localparam int ERROR_LOG = 16;
    localparam int BROADCAST_LIMIT = 3;
    localparam int RING_MARGIN_LIMIT = 1;
    localparam int REPORTS = 3;
    localparam int MAX_FAILURES = 10;

    string test_name = "";
    int failures = 0;

    function automatic void fail(input string what);
        failures++;
        $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, what, $realtime);
        if (failures >= MAX_FAILURES) begin
            $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
            $finish;
        end
    endfunction

    // lane number that follows prefix in an instance path, or -1
    function automatic int lane_in_path(input string path, input string prefix);
        for (int k = 0; k + prefix.len() < path.len(); k++) begin
            if (path.substr(k, k + prefix.len() - 1) == prefix) begin
                return path.getc(k + prefix.len()) - "0";
            end
        end
        return -1;
    endfunction

    // shared error as formed, with the edge that ends the cycle it is formed in
    int formed_probes = 0;
    realtime core_period = 0.0;
    logic [27:0] formed_value [ERROR_LOG];
    realtime formed_time [ERROR_LOG] = '{default: -1.0};
    int formed_next = 0;

    // error at each lane's update engine
    int engine_probes = 0;
    int broadcast_worst [LANES] = '{default: -1};
    int broadcast_seen [LANES] = '{default: 0};
    int broadcast_unmatched [LANES] = '{default: 0};

    function automatic int broadcast_figure();
        int worst;
        worst = -1;
        for (int lane = 0; lane < LANES; lane++) begin
            if (broadcast_worst[lane] > worst) begin
                worst = broadcast_worst[lane];
            end
        end
        return worst;
    endfunction

    // ring reset release to the first byte at each lane
    int ring_probes = 0;
    int ring_margin_least [LANES] = '{default: -1};
    int ring_margin_last [LANES] = '{default: -1};

    function automatic int ring_margin_figure();
        int least;
        least = -1;
        for (int lane = 0; lane < LANES; lane++) begin
            if (ring_margin_least[lane] >= 0 && (least < 0 || ring_margin_least[lane] < least)) begin
                least = ring_margin_least[lane];
            end
        end
        return least;
    endfunction

    // lane gates, for the column ports
    int gate_probes = 0;
    bit gate_open [LANES] = '{default: 1'b0};

    // stops of each lane's gated clock, in clk_core cycles; a stop that a
    // core reset ends is not counted, because the lane is then reset
    int stop_probes = 0;
    int stops_checked [LANES] = '{default: 0};
    int stops_odd [LANES] = '{default: 0};
    int stop_shortest [LANES] = '{default: -1};
    int stop_longest [LANES] = '{default: -1};
    bit stop_length_seen [1024] = '{default: 1'b0};

    // history reads at the lane's ports
    int read_probes = 0;
    int reads_seen [LANES] = '{default: 0};

    // words on the reference bus by their number, written by the bench,
    // and the FIFO's reads while the bench watches them
    localparam int BUS_WORDS = 256;
    logic [191:0] bus_word [BUS_WORDS];
    int bus_index = -1;
    int fifo_probes = 0;
    bit fifo_watch = 1'b0;
    int fifo_words = 0;
    int fifo_slips = 0;

endpackage

// error at the subtractor's output in the cycle that it is formed, taken by
// the west-end register at the end of the cycle when error_load is high
module tusker_pcc_tb_error_formed (
    input wire        clk,
    input wire [13:0] error_i,
    input wire [13:0] error_q,
    input wire        error_load
);
    import tusker_pcc_tb_probes::*;

    realtime last_edge = -1.0;

    initial begin
        formed_probes++;
    end

    // a clock held low for whole cycles leaves its period as it was
    always @(negedge clk) begin
        if (last_edge >= 0.0 && (core_period == 0.0 || $realtime - last_edge < 1.5 * core_period)) begin
            core_period = $realtime - last_edge;
        end
        last_edge = $realtime;
        if (error_load === 1'b1 && !$isunknown({error_i, error_q})) begin
            formed_value[formed_next] = {error_i, error_q};
            formed_time[formed_next] = $realtime;
            formed_next = (formed_next + 1) % ERROR_LOG;
        end
    end
endmodule

// error at the update engine's input. Each new value is matched with the
// latest error formed with that value, and the cycles between the two are
// the broadcast latency. An error formed more than two cycles before the
// lane's clock started after a gate opened is not counted, because no clock
// could take it on time.
module tusker_pcc_tb_error_engine (
    input wire        clk,
    input wire [13:0] error_i,
    input wire [13:0] error_q
);
    import tusker_pcc_tb_probes::*;

    int lane;
    logic [27:0] last_value;
    bit have_last = 1'b0;
    int reports = 0;
    realtime last_edge = -1.0;
    realtime running_since = 0.0;

    initial begin
        lane = lane_in_path($sformatf("%m"), "u_lane_");
        engine_probes++;
    end

    always @(negedge clk) begin
        logic [27:0] value;
        int found;
        int cycles;
        value = {error_i, error_q};
        if (last_edge < 0.0 || $realtime - last_edge > 1.5 * core_period) begin
            running_since = $realtime;
        end
        last_edge = $realtime;
        if (have_last && !$isunknown(value) && value != last_value && lane >= 0 && core_period > 0.0) begin
            found = -1;
            for (int k = 0; k < ERROR_LOG; k++) begin
                if (formed_time[k] >= 0.0 && formed_time[k] < $realtime && formed_value[k] == value
                    && (found < 0 || formed_time[k] > formed_time[found])) begin
                    found = k;
                end
            end
            if (found < 0) begin
                broadcast_unmatched[lane]++;
            end else if (formed_time[found] >= running_since - 2.0 * core_period) begin
                cycles = $rtoi(($realtime - formed_time[found]) / core_period + 0.5);
                broadcast_seen[lane]++;
                if (cycles > broadcast_worst[lane]) begin
                    broadcast_worst[lane] = cycles;
                end
                if (cycles > BROADCAST_LIMIT && reports < REPORTS) begin
                    reports++;
                    fail($sformatf("error (%0d, %0d) reached lane %0d's update engine %0d cycles after it was formed (limit %0d)",
                                   $signed(value[27:14]), $signed(value[13:0]), lane, cycles, BROADCAST_LIMIT));
                end
            end
        end
        last_value = value;
        have_last = !$isunknown(value);
    end
endmodule

// Counted at the lane's ports, from the first cycle with rst_ring low to the
// first cycle with ring_in_valid high. The lane registers both before its
// node sees them, so this is also the number of cycles from the node leaving
// reset to the first byte reaching it.
module tusker_pcc_tb_lane_ports (
    input wire        clk_ring,
    input wire        rst_ring,
    input wire        ring_in_valid,
    input wire        sample_strobe,
    input wire        block_strobe,
    input wire [10:0] hist_wr_pos
);
    import tusker_pcc_tb_probes::*;

    int lane;
    bit in_reset = 1'b0;
    bit counting = 1'b0;
    int count;
    bit column_gated = 1'b0;
    int reports = 0;

    initial begin
        lane = lane_in_path($sformatf("%m"), "u_lane_");
        ring_probes++;
    end

    // ring reset margin
    always @(negedge clk_ring) begin
        if (rst_ring === 1'b1) begin
            in_reset = 1'b1;
            counting = 1'b0;
        end else if (rst_ring === 1'b0 && lane >= 0) begin
            if (in_reset) begin
                in_reset = 1'b0;
                counting = 1'b1;
                count = 0;
            end
            if (counting && ring_in_valid === 1'b1) begin
                counting = 1'b0;
                ring_margin_last[lane] = count;
                if (ring_margin_least[lane] < 0 || count < ring_margin_least[lane]) begin
                    ring_margin_least[lane] = count;
                end
                if (count < RING_MARGIN_LIMIT) begin
                    fail($sformatf("the first ring byte after a ring reset reached lane %0d's node %0d cycles after it left reset (at least %0d)",
                                   lane, count, RING_MARGIN_LIMIT));
                end
            end else if (counting) begin
                count++;
            end
        end
    end

    // While both lanes of a column are gated, the column's strobes and
    // write position stay at 0. The gates must be closed at two ring edges
    // in a row, far longer than the one cycle the column registers take.
    always @(negedge clk_ring) begin
        bit gated;
        gated = gate_probes == LANES && lane >= 0 && !gate_open[lane % 4] && !gate_open[lane % 4 + 4];
        if (gated && column_gated && {sample_strobe, block_strobe, hist_wr_pos} !== '0 && reports < REPORTS) begin
            reports++;
            fail($sformatf("lane %0d's column is gated, yet its port has sample_strobe %b, block_strobe %b, hist_wr_pos %0d",
                           lane, sample_strobe, block_strobe, hist_wr_pos));
        end
        column_gated = gated;
    end
endmodule

module tusker_pcc_tb_gate (
    input wire clk_core,
    input wire open
);
    import tusker_pcc_tb_probes::*;

    int lane;

    initial begin
        lane = lane_in_path($sformatf("%m"), "u_gate_");
        gate_probes++;
    end

    always @(negedge clk_core) begin
        if (lane >= 0) begin
            gate_open[lane] = open === 1'b1;
        end
    end
endmodule

// Every stop of a lane's gated clock must last an even number of clk_core
// cycles, so that the lane's first edge after it falls in the phase of the
// sample period that its registers were left in. The gated clock's edge
// of a cycle has passed by the falling edge of clk_core.
module tusker_pcc_tb_gate_stops (
    input wire clk_core,
    input wire gclk,
    input wire rst_core
);
    import tusker_pcc_tb_probes::*;

    int lane;
    bit pulsed = 1'b0;
    int stopped = 0;
    bit reset_seen = 1'b0;
    int reports = 0;

    initial begin
        lane = lane_in_path($sformatf("%m"), "u_gate_");
        stop_probes++;
    end

    always @(posedge gclk) begin
        pulsed = 1'b1;
    end

    always @(negedge clk_core) begin
        if (lane >= 0 && pulsed) begin
            if (stopped > 0 && !reset_seen) begin
                stops_checked[lane]++;
                stop_length_seen[(stopped < 1023) ? stopped : 1023] = 1'b1;
                if (stop_shortest[lane] < 0 || stopped < stop_shortest[lane]) begin
                    stop_shortest[lane] = stopped;
                end
                if (stopped > stop_longest[lane]) begin
                    stop_longest[lane] = stopped;
                end
                if (stopped % 2 != 0) begin
                    stops_odd[lane]++;
                    if (reports < REPORTS) begin
                        reports++;
                        fail($sformatf("lane %0d's clock stopped for %0d clk_core cycles, an odd number", lane, stopped));
                    end
                end
            end
            stopped = 0;
            reset_seen = 1'b0;
        end else if (lane >= 0) begin
            stopped++;
            if (rst_core !== 1'b0) begin
                reset_seen = 1'b1;
            end
        end
        pulsed = 1'b0;
    end
endmodule

// A lane reads its history only in the second cycle of a lane period, so
// hist_rd_en is never 1 in a cycle of the lane's clock with sample_strobe
// at 1.
module tusker_pcc_tb_read_phase (
    input wire clk_core,
    input wire sample_strobe,
    input wire hist_rd_en
);
    import tusker_pcc_tb_probes::*;

    int lane;
    int reports = 0;

    initial begin
        lane = lane_in_path($sformatf("%m"), "u_lane_");
        read_probes++;
    end

    always @(negedge clk_core) begin
        if (lane >= 0 && hist_rd_en === 1'b1) begin
            reads_seen[lane]++;
            if (sample_strobe === 1'b1 && reports < REPORTS) begin
                reports++;
                fail($sformatf("lane %0d reads its history in the first cycle of a lane period", lane));
            end
        end
    end
endmodule

// While the bench watches, every valid word that the FIFO hands on must be
// the bus word after the one before it. A word is found by its value among
// the last words on the bus.
module tusker_pcc_tb_fifo_reads (
    input wire         clk_core,
    input wire         rd_en,
    input wire         rd_valid,
    input wire [191:0] rd_data,
    input wire         running
);
    import tusker_pcc_tb_probes::*;

    bit taken = 1'b0;
    int last = -1;
    int reports = 0;

    initial begin
        fifo_probes++;
    end

    always @(negedge clk_core) begin
        int found;
        if (!fifo_watch || running !== 1'b1) begin
            last = -1;
        end else if (taken && rd_valid === 1'b1) begin
            found = -1;
            for (int back = 0; back < BUS_WORDS && bus_index - back >= 0 && found < 0; back++) begin
                if (bus_word[(bus_index - back) % BUS_WORDS] === rd_data) begin
                    found = bus_index - back;
                end
            end
            fifo_words++;
            if (last >= 0 && found != last + 1) begin
                fifo_slips++;
                if (reports < REPORTS) begin
                    reports++;
                    fail((found < 0) ? $sformatf("the FIFO handed on a word that was never on the bus, after word %0d", last)
                                     : $sformatf("the FIFO handed on word %0d after word %0d", found, last));
                end
            end
            last = found;
        end
        taken = rd_en === 1'b1;
    end
endmodule
