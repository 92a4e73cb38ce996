`timescale 1ns/1ps

// One line a change: time in ps, kind (c clocks, i other inputs, o outputs)
// and value in hex. The scan outputs are left out, because the RTL ties them
// low while the netlist shifts its chains.
module lane_traffic (
    input clk_core,
    input clk_ring,
    input rst_core,
    input rst_ring,
    input test_mode,
    input scan_en,
    input [48:0] scan_in,
    input sample_strobe,
    input block_strobe,
    input [10:0] hist_wr_pos,
    input active,
    input ring_allow,
    input hist_rd_en,
    input [7:0] hist_rd_addr,
    input [119:0] hist_rd_data,
    input [17:0] replica_i,
    input [17:0] replica_q,
    input [13:0] err_i,
    input [13:0] err_q,
    input err_valid,
    input [15:0] step,
    input step_valid,
    input [23:0] power,
    input power_valid,
    input [7:0] ring_in_data,
    input ring_in_valid,
    input [7:0] ring_out_data,
    input ring_out_valid,
    input ring_quiet
);

    wire [1:0] clocks = {clk_core, clk_ring};
    wire [242:0] inputs = {rst_core, rst_ring, test_mode, scan_en, scan_in, sample_strobe, block_strobe,
                           hist_wr_pos, active, ring_allow, hist_rd_data, err_i, err_q, err_valid, step,
                           step_valid, ring_in_data, ring_in_valid};
    wire [79:0] outputs = {hist_rd_en, hist_rd_addr, replica_i, replica_q, power, power_valid,
                           ring_out_data, ring_out_valid, ring_quiet};

    string prefix;
    string path;
    string scope;
    int lane = -1;
    int file = 0;

    function automatic longint now_ps();
        return longint'($realtime * 1000.0);
    endfunction

    initial begin
        if ($value$plusargs("traffic=%s", prefix)) begin
            scope = $sformatf("%m");
            for (int index = 0; index + 7 < scope.len(); index++) begin
                if (scope.substr(index, index + 6) == "u_lane_") begin
                    lane = scope.getc(index + 7) - "0";
                end
            end
            if (lane < 0 || lane > 7) begin
                $display("TRAFFIC FAIL no lane number in %s", scope);
                $finish;
            end
            path = $sformatf("%s_%0d.traffic", prefix, lane);
            file = $fopen(path, "w");
            if (file == 0) begin
                $display("TRAFFIC FAIL cannot write %s", path);
                $finish;
            end
            $fwrite(file, "%0d c %h\n", now_ps(), clocks);
            $fwrite(file, "%0d i %h\n", now_ps(), inputs);
            $fwrite(file, "%0d o %h\n", now_ps(), outputs);
            $display("TRAFFIC lane %0d to %s", lane, path);
        end
    end

    always @(clocks) begin
        if (file != 0) begin
            $fwrite(file, "%0d c %h\n", now_ps(), clocks);
        end
    end

    always @(inputs) begin
        if (file != 0) begin
            $fwrite(file, "%0d i %h\n", now_ps(), inputs);
        end
    end

    always @(outputs) begin
        if (file != 0) begin
            $fwrite(file, "%0d o %h\n", now_ps(), outputs);
        end
    end

    final begin
        if (file != 0) begin
            $fclose(file);
        end
    end

endmodule

bind pcc_lane lane_traffic traffic (.*);
