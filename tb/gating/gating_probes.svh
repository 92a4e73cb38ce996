// Probes bound into the design by tests/probes/gating_probes.sv. Each one
// samples on the falling edge of an ungated clk_core and stamps what it sees
// with the number of rising clk_core edges so far, so that a value stamped
// with edge n is the one that edge n left behind.
package gating_probes;

    localparam int LANES = 8;
    localparam int MAX_GATES = 64;

    // kinds of clock gate by instance path; the first seven are the top's
    // gates of release 1.2
    localparam int PACKER = 0;
    localparam int RAM = 1;
    localparam int CAPTURE = 2;
    localparam int SUMMER_COLUMN = 3;
    localparam int SPINE = 4;
    localparam int BCAST_COLUMN = 5;
    localparam int STEP = 6;
    localparam int NEW_KINDS = 7;
    localparam int LANE_GATE = 7;
    localparam int FIFO_ENTRY = 8;
    localparam int ADAPT = 9;
    localparam int UNKNOWN = 10;

    int core_edge = 0;
    int clock_probes = 0;

    // enable checks are held off across a core reset, while every gate is
    // forced open
    bit armed = 1'b0;

    // lane outputs, at the lane's ports
    int lane_probes = 0;
    int lane_edge [LANES] = '{default: -1};
    logic lane_read [LANES];
    logic lane_power [LANES];
    int lane_read_edge [LANES] = '{default: -1};
    int lane_power_edge [LANES] = '{default: -1};
    int lane_read_interval [LANES] = '{default: 0};
    int lane_power_interval [LANES] = '{default: 0};

    // lane gates
    int lane_gate_probes = 0;
    bit gate_open [LANES] = '{default: 1'b0};
    int open_rise [LANES] = '{default: -1};
    int open_fall [LANES] = '{default: -1};
    bit hist_open [LANES] = '{default: 1'b0};
    int hist_fall [LANES] = '{default: -1};

    // chip enable of each history SRAM
    int history_probes = 0;
    bit ce_now [LANES] = '{default: 1'b0};
    int ce_high [LANES] = '{default: -1};
    int ce_unknown = 0;

    // qualified block power into the step normalizer, and its steps out
    int power_probes = 0;
    int power_high [LANES] = '{default: -1};
    int power_count [LANES] = '{default: 0};
    int power_queued [LANES] = '{default: -1};
    int step_probes = 0;
    int step_busy = -1;
    int step_count [LANES] = '{default: 0};
    int queue_depth [256] = '{default: -1};

    // steps at the lanes' ports, after the broadcast's mask
    int broadcast_probes = 0;
    int broadcast_count [LANES] = '{default: 0};

    // ring accesses in clk_core: the edge after which each node's access
    // completes, by hop
    int access_probes = 0;
    int access_edge [LANES + 1] = '{default: -1};
    int access_count [LANES + 1] = '{default: 0};

    // clock gates
    int gates = 0;
    string gate_path [MAX_GATES];
    int gate_kind [MAX_GATES];
    int gate_index [MAX_GATES];
    bit gate_enable [MAX_GATES];
    int gate_high [MAX_GATES];
    int gate_low [MAX_GATES];
    int gate_unknown [MAX_GATES];
    int ram_mismatch = 0;
    int ram_mismatch_edge = -1;

    // number that follows prefix in an instance path, or -1
    function automatic int number_after(input string path, input string prefix);
        int value;
        int k;
        for (int start = 0; start + prefix.len() < path.len(); start++) begin
            if (path.substr(start, start + prefix.len() - 1) == prefix) begin
                value = 0;
                k = start + prefix.len();
                if (path.getc(k) < "0" || path.getc(k) > "9") begin
                    return -1;
                end
                while (k < path.len() && path.getc(k) >= "0" && path.getc(k) <= "9") begin
                    value = 10 * value + (path.getc(k) - "0");
                    k++;
                end
                return value;
            end
        end
        return -1;
    endfunction

    function automatic bit has(input string path, input string part);
        for (int start = 0; start + part.len() <= path.len(); start++) begin
            if (path.substr(start, start + part.len() - 1) == part) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic int register_gate(input string path);
        int g;
        g = gates;
        if (g >= MAX_GATES) begin
            return -1;
        end
        gates++;
        gate_path[g] = path;
        gate_high[g] = -1;
        gate_low[g] = -1;
        gate_unknown[g] = 0;
        gate_index[g] = -1;
        if (has(path, ".u_fifo.")) begin
            gate_kind[g] = FIFO_ENTRY;
        end else if (has(path, ".u_hist_") && has(path, ".u_packer_gate")) begin
            gate_kind[g] = PACKER;
            gate_index[g] = number_after(path, ".u_hist_");
        end else if (has(path, ".u_hist_") && has(path, ".u_ram_gate")) begin
            gate_kind[g] = RAM;
            gate_index[g] = number_after(path, ".u_hist_");
        end else if (has(path, ".u_summer.") && has(path, ".u_capture_gate")) begin
            gate_kind[g] = CAPTURE;
            gate_index[g] = number_after(path, "gen_lane[");
        end else if (has(path, ".u_summer.") && has(path, ".u_column_gate")) begin
            gate_kind[g] = SUMMER_COLUMN;
            gate_index[g] = number_after(path, "gen_column[");
        end else if (has(path, ".u_summer.") && has(path, ".u_spine_gate")) begin
            gate_kind[g] = SPINE;
            gate_index[g] = 0;
        end else if (has(path, ".u_bcast.") && has(path, ".u_column_gate")) begin
            gate_kind[g] = BCAST_COLUMN;
            gate_index[g] = number_after(path, "gen_column[");
        end else if (has(path, ".u_step.") && has(path, ".u_step_gate")) begin
            gate_kind[g] = STEP;
            gate_index[g] = 0;
        end else if (has(path, ".u_lane_") && has(path, ".u_nlms.")) begin
            gate_kind[g] = ADAPT;
            gate_index[g] = number_after(path, ".u_lane_");
        end else if (number_after(path, ".u_gate_") >= 0) begin
            gate_kind[g] = LANE_GATE;
            gate_index[g] = number_after(path, ".u_gate_");
        end else begin
            gate_kind[g] = UNKNOWN;
        end
        return g;
    endfunction

endpackage

// rising edges of clk_core; the SRAM gates' enables are compared with their
// chip enables here, after both were sampled on the falling edge before
module gating_probe_clock (
    input wire clk_core
);
    import gating_probes::*;

    initial begin
        clock_probes++;
    end

    always @(posedge clk_core) begin
        for (int g = 0; g < gates; g++) begin
            if (armed && gate_kind[g] == RAM && gate_index[g] >= 0 && gate_index[g] < LANES
                && gate_enable[g] != ce_now[gate_index[g]]) begin
                ram_mismatch++;
                ram_mismatch_edge = core_edge;
            end
        end
        core_edge++;
    end
endmodule

// a lane's hist_rd_en and power_valid, on the lane's own gated clock, so
// that what the last edge before the gate closed left stays visible
module gating_probe_lane (
    input wire clk,
    input wire hist_rd_en,
    input wire power_valid
);
    import gating_probes::*;

    int lane;

    initial begin
        lane = number_after($sformatf("%m"), ".u_lane_");
        lane_probes++;
    end

    always @(negedge clk) begin
        if (lane >= 0 && lane < LANES) begin
            lane_edge[lane] = core_edge;
            lane_read[lane] = hist_rd_en;
            lane_power[lane] = power_valid;
            if (hist_rd_en === 1'b1) begin
                if (lane_read_edge[lane] >= 0) begin
                    lane_read_interval[lane] = core_edge - lane_read_edge[lane];
                end
                lane_read_edge[lane] = core_edge;
            end
            if (power_valid === 1'b1) begin
                if (lane_power_edge[lane] >= 0) begin
                    lane_power_interval[lane] = core_edge - lane_power_edge[lane];
                end
                lane_power_edge[lane] = core_edge;
            end
        end
    end
endmodule

module gating_probe_lane_gate (
    input wire clk_core,
    input wire gate_open,
    input wire hist_en
);
    import gating_probes::*;

    int lane;

    initial begin
        lane = number_after($sformatf("%m"), ".u_gate_");
        lane_gate_probes++;
    end

    always @(negedge clk_core) begin
        if (lane >= 0 && lane < LANES) begin
            if (gating_probes::gate_open[lane] && gate_open !== 1'b1) begin
                open_fall[lane] = core_edge;
            end else if (!gating_probes::gate_open[lane] && gate_open === 1'b1) begin
                open_rise[lane] = core_edge;
            end
            if (hist_open[lane] && hist_en !== 1'b1) begin
                hist_fall[lane] = core_edge;
            end
            gating_probes::gate_open[lane] = gate_open === 1'b1;
            hist_open[lane] = hist_en === 1'b1;
        end
    end
endmodule

module gating_probe_history (
    input wire clk,
    input wire ce
);
    import gating_probes::*;

    int lane;

    initial begin
        lane = number_after($sformatf("%m"), ".u_hist_");
        history_probes++;
    end

    always @(negedge clk) begin
        if (lane >= 0 && lane < LANES) begin
            if (armed && $isunknown(ce)) begin
                ce_unknown++;
            end
            ce_now[lane] = ce === 1'b1;
            if (ce === 1'b1) begin
                ce_high[lane] = core_edge;
            end
        end
    end
endmodule

module gating_probe_power (
    input wire       clk,
    input wire [7:0] power_valid
);
    import gating_probes::*;

    initial begin
        power_probes++;
    end

    always @(negedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (power_valid[lane] !== 1'b0) begin
                power_high[lane] = core_edge;
                power_count[lane]++;
            end
        end
    end
endmodule

// the normalizer's clock is ungated clk_core here; the depth of its queue
// (powers captured or waiting) is kept for the last 256 edges
module gating_probe_step (
    input wire       clk,
    input wire [7:0] power_valid,
    input wire [7:0] pending,
    input wire       divisor_valid,
    input wire       setup_valid,
    input wire [7:0] stage_valid,
    input wire [7:0] step_valid
);
    import gating_probes::*;

    initial begin
        step_probes++;
    end

    always @(negedge clk) begin
        int depth;
        if ({power_valid, pending, divisor_valid, setup_valid, stage_valid, step_valid} !== '0) begin
            step_busy = core_edge;
        end
        depth = $countones(power_valid | pending);
        queue_depth[core_edge % 256] = depth;
    end

    always @(negedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (step_valid[lane] === 1'b1) begin
                step_count[lane]++;
            end
        end
    end
endmodule

module gating_probe_broadcast (
    input wire       clk,
    input wire [7:0] lane_step_valid
);
    import gating_probes::*;

    initial begin
        broadcast_probes++;
    end

    always @(negedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (lane_step_valid[lane] === 1'b1) begin
                broadcast_count[lane]++;
            end
        end
    end
endmodule

// the top level's node at hop 0, a lane's at its place in ring order
module gating_probe_access (
    input wire clk,
    input wire complete
);
    import gating_probes::*;

    int hop;

    initial begin
        int lane;
        lane = number_after($sformatf("%m"), ".u_lane_");
        hop = (lane < 0) ? 0 : (lane < 4) ? lane + 1 : 12 - lane;
        access_probes++;
    end

    always @(negedge clk) begin
        if (complete === 1'b1) begin
            access_edge[hop] = core_edge;
            access_count[hop]++;
        end
    end
endmodule

module gating_probe_gate (
    input wire clk,
    input wire enable
);
    import gating_probes::*;

    int g;

    initial begin
        g = register_gate($sformatf("%m"));
    end

    always @(negedge clk) begin
        if (g >= 0) begin
            gate_enable[g] = enable === 1'b1;
            if (enable === 1'b1) begin
                gate_high[g] = core_edge;
            end else if (enable === 1'b0) begin
                gate_low[g] = core_edge;
            end else if (armed) begin
                gate_unknown[g]++;
            end
        end
    end
endmodule
