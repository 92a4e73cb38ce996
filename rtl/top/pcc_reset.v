module pcc_reset #(
    parameter LANE_RESET_STAGES = 2
) (
    input clk_core,
    input clk_tx,
    input clk_ring,
    input rst_core_n,
    input rst_tx_n,
    input rst_ring_n,
    input test_mode,
    output rst_core,
    output rst_tx,
    output rst_ring,
    output rst_core_lane,
    output rst_ring_lane
);

    reg [LANE_RESET_STAGES-1:0] core_lane_q;
    reg [LANE_RESET_STAGES-1:0] ring_lane_q;

    pcc_reset_sync u_sync_core (
        .clk(clk_core),
        .rst_n_async(rst_core_n),
        .test_mode(test_mode),
        .rst(rst_core)
    );

    pcc_reset_sync u_sync_tx (
        .clk(clk_tx),
        .rst_n_async(rst_tx_n),
        .test_mode(test_mode),
        .rst(rst_tx)
    );

    pcc_reset_sync u_sync_ring (
        .clk(clk_ring),
        .rst_n_async(rst_ring_n),
        .test_mode(test_mode),
        .rst(rst_ring)
    );

    // lane reset stages
    always @(posedge clk_core) begin
        if (rst_core) begin
            core_lane_q <= {LANE_RESET_STAGES{1'b1}};
        end else begin
            core_lane_q <= {core_lane_q[LANE_RESET_STAGES-2:0], 1'b0};
        end
    end

    always @(posedge clk_ring) begin
        if (rst_ring) begin
            ring_lane_q <= {LANE_RESET_STAGES{1'b1}};
        end else begin
            ring_lane_q <= {ring_lane_q[LANE_RESET_STAGES-2:0], 1'b0};
        end
    end

    assign rst_core_lane = core_lane_q[LANE_RESET_STAGES-1];
    assign rst_ring_lane = ring_lane_q[LANE_RESET_STAGES-1];

endmodule
