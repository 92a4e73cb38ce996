module pcc_power (
    input  wire         clk,
    input  wire         rst,
    input  wire [7:0]   gate_open,
    input  wire [191:0] lane_power,
    input  wire [7:0]   lane_power_valid,
    output reg  [191:0] power_data,
    output reg  [7:0]   power_valid
);

    // column capture of each lane's block power
    genvar l;
    generate
        for (l = 0; l < 8; l = l + 1) begin : gen_lane
            always @(posedge clk) begin
                if (rst) begin
                    power_valid[l] <= 1'b0;
                end else begin
                    power_valid[l] <= lane_power_valid[l] & gate_open[l];
                end
            end

            always @(posedge clk) begin
                if (lane_power_valid[l] & gate_open[l]) begin
                    power_data[24*l+23:24*l] <= lane_power[24*l+23:24*l];
                end
            end
        end
    endgenerate

endmodule
