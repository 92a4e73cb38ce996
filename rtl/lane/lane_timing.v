module lane_timing (
    input clk,
    input rst,
    input strobe,
    input block_start,
    output second,
    output boundary_lead3,
    output reg boundary_lead2,
    output reg boundary_lead1,
    output reg boundary,
    output error_start,
    output power_start
);

    // The position lags the lane period by one while the registered strobe
    // is high. The line takes the first sample of a block 6 lane periods
    // ahead of the block (position 25), and its error is taken 2 periods
    // after the block starts (position 1).
    localparam [4:0] LINE_START = 5'd25;
    localparam [4:0] LEAD3_START = 5'd23;
    localparam [4:0] ERROR_START = 5'd1;

    reg strobe_last;
    reg [4:0] position;

    always @(posedge clk) begin
        if (rst) begin
            strobe_last <= 1'b0;
        end else begin
            strobe_last <= strobe;
        end
    end

    assign second = strobe_last;

    // block position
    always @(posedge clk) begin
        if (rst) begin
            position <= 5'd0;
        end else if (strobe) begin
            position <= block_start ? 5'd0 : position + 5'd1;
        end
    end

    // boundary pipeline
    assign boundary_lead3 = strobe & (position == LEAD3_START);

    always @(posedge clk) begin
        if (rst) begin
            boundary_lead2 <= 1'b0;
            boundary_lead1 <= 1'b0;
            boundary <= 1'b0;
        end else begin
            boundary_lead2 <= boundary_lead3;
            boundary_lead1 <= boundary_lead2;
            boundary <= boundary_lead1;
        end
    end

    assign error_start = strobe & (position == ERROR_START);
    assign power_start = strobe & (position == LINE_START);

endmodule
