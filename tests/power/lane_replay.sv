`timescale 1ps/1fs

// Clocks are applied at their recorded time and every other input 1 fs
// later, because in the RTL run those inputs were launched by the same edges
// and the lane's registers sampled the old values. Outputs are compared 2 fs
// after each recorded change.
module lane_replay;

    reg clk_core = 1'b0;
    reg clk_ring = 1'b0;
    reg [242:0] inputs = '0;
    wire [79:0] outputs;
    wire [48:0] scan_out;

    wire rst_core;
    wire rst_ring;
    wire test_mode;
    wire scan_en;
    wire [48:0] scan_in;
    wire sample_strobe;
    wire block_strobe;
    wire [10:0] hist_wr_pos;
    wire active;
    wire ring_allow;
    wire [119:0] hist_rd_data;
    wire [13:0] err_i;
    wire [13:0] err_q;
    wire err_valid;
    wire [15:0] step;
    wire step_valid;
    wire [7:0] ring_in_data;
    wire ring_in_valid;
    wire hist_rd_en;
    wire [7:0] hist_rd_addr;
    wire [17:0] replica_i;
    wire [17:0] replica_q;
    wire [23:0] power;
    wire power_valid;
    wire [7:0] ring_out_data;
    wire ring_out_valid;
    wire ring_quiet;

    assign {rst_core, rst_ring, test_mode, scan_en, scan_in, sample_strobe, block_strobe, hist_wr_pos, active,
            ring_allow, hist_rd_data, err_i, err_q, err_valid, step, step_valid, ring_in_data,
            ring_in_valid} = inputs;
    assign outputs = {hist_rd_en, hist_rd_addr, replica_i, replica_q, power, power_valid, ring_out_data,
                      ring_out_valid, ring_quiet};

    pcc_lane u_lane (
        .clk_core(clk_core),
        .clk_ring(clk_ring),
        .rst_core(rst_core),
        .rst_ring(rst_ring),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .sample_strobe(sample_strobe),
        .block_strobe(block_strobe),
        .hist_wr_pos(hist_wr_pos),
        .active(active),
        .ring_allow(ring_allow),
        .hist_rd_en(hist_rd_en),
        .hist_rd_addr(hist_rd_addr),
        .hist_rd_data(hist_rd_data),
        .replica_i(replica_i),
        .replica_q(replica_q),
        .err_i(err_i),
        .err_q(err_q),
        .err_valid(err_valid),
        .step(step),
        .step_valid(step_valid),
        .power(power),
        .power_valid(power_valid),
        .ring_in_data(ring_in_data),
        .ring_in_valid(ring_in_valid),
        .ring_out_data(ring_out_data),
        .ring_out_valid(ring_out_valid),
        .ring_quiet(ring_quiet)
    );

    string path;
    string saif_file;
    real check_from_ns;
    real from_ns;
    real to_ns;
    longint end_ps;
    int checked = 0;
    int mismatches = 0;
    int events = 0;

    initial begin
        if (!$value$plusargs("traffic=%s", path) || !$value$plusargs("check_from_ns=%f", check_from_ns)
            || !$value$plusargs("activity_from_ns=%f", from_ns) || !$value$plusargs("activity_to_ns=%f", to_ns)
            || !$value$plusargs("activity_saif=%s", saif_file) || to_ns <= from_ns) begin
            $display("REPLAY FAIL traffic, check_from_ns, activity_from_ns, activity_to_ns or activity_saif missing");
            $finish;
        end
        end_ps = longint'(to_ns * 1000.0);
    end

    // one reader of the file per kind of line
    task automatic follow(input byte kind, input real offset_ps);
        int file;
        int fields;
        longint time_ps;
        byte seen;
        reg [242:0] value;
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("REPLAY FAIL cannot read %s", path);
            $finish;
        end
        while (!$feof(file)) begin
            fields = $fscanf(file, "%d %c %h\n", time_ps, seen, value);
            if (fields != 3) begin
                if (!$feof(file)) begin
                    $display("REPLAY FAIL unparsed line in %s after %0d events", path, events);
                    $finish;
                end
                break;
            end
            if (seen != kind) begin
                continue;
            end
            if (time_ps >= end_ps) begin
                break;
            end
            if (time_ps + offset_ps > $realtime) begin
                #(time_ps + offset_ps - $realtime);
            end
            events++;
            case (kind)
                "c": {clk_core, clk_ring} = value[1:0];
                "i": inputs = value;
                default: begin
                    if ($realtime >= check_from_ns * 1000.0) begin
                        checked++;
                        if (outputs !== value[79:0]) begin
                            mismatches++;
                            if (mismatches <= 10) begin
                                $display("REPLAY mismatch at %0d ps: netlist %h, RTL %h", time_ps, outputs,
                                         value[79:0]);
                            end
                        end
                    end
                end
            endcase
        end
        $fclose(file);
    endtask

    initial begin
        #0.5;
        fork
            follow("c", 0.0);
            follow("i", 0.001);
            follow("o", 0.002);
        join_none
    end

    initial begin
        #1;
        wait (from_ns > 0.0);
        #(from_ns * 1000.0 - $realtime);
        $dumpfile(saif_file);
        $dumpvars(0, u_lane);
        $display("ACTIVITY from_ns %0.3f", $realtime / 1000.0);
        #(to_ns * 1000.0 - $realtime);
        $display("ACTIVITY to_ns %0.3f", $realtime / 1000.0);
        $display("REPLAY %0d outputs checked, %0d mismatches", checked, mismatches);
        $finish;
    end

endmodule
