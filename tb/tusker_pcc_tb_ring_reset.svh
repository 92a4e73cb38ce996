    // first cycle after a ring reset alone
    localparam int RING_FIRST_EDGE = 6;
    localparam int RING_SWEEP_EDGES = 8;
    localparam logic [31:0] RING_FIRST_VALUE = 32'h000C_0C00;

    // rst_ring_n low for its minimum length, released just after an edge
    task automatic ring_pin_reset();
        @(posedge clk_ring);
        #(DRIVE_NS) rst_ring_n = 1'b0;
        repeat (4) @(posedge clk_ring);
        #(DRIVE_NS) rst_ring_n = 1'b1;
    endtask

    // The pin is released just after edge 0, so its synchronizer clears at
    // edge 2 and the top level's node, three cycles later, takes its first
    // byte at edge 6. Byte 0 of a top-level packet is sent to be taken at
    // edge 1 to 8 after one reset each. Its address is not listed, and its
    // other bytes have a hop count of 15, so pieces cut by the reset reach
    // no node.
    task automatic ring_first_cycle();
        int status;
        logic [31:0] value;
        int first_edge;
        first_edge = -1;
        ring_partial_allowed = 1'b1;
        for (int edge_index = 1; edge_index <= RING_SWEEP_EDGES; edge_index++) begin
            ring_pin_reset();
            repeat (edge_index - 1) @(posedge clk_ring);
            ring_access(1'b0, 0, 8'h0F, 32'h0F0F_0F0F, status, value, 1'b1);
            if (edge_index < RING_FIRST_EDGE && status >= 0) begin
                fail($sformatf("top-level packet taken at edge %0d after the ring reset came back with status %0d, the node leaves reset for edge %0d",
                               edge_index, status, RING_FIRST_EDGE));
            end else if (edge_index >= RING_FIRST_EDGE && status != STATUS_UNKNOWN) begin
                fail($sformatf("top-level packet taken at edge %0d after the ring reset: status %0d, expected %0d",
                               edge_index, status, STATUS_UNKNOWN));
            end
            if (status >= 0 && first_edge < 0) begin
                first_edge = edge_index;
            end
            wait_samples(8);
        end
        ring_partial_allowed = 1'b0;
        note($sformatf("first ring edge handled after a ring reset: %0d", first_edge));
        if (first_edge < 0) begin
            fail("no top-level packet was handled after the ring resets");
            return;
        end

        // a lane write from the node's first cycle passes every lane
        ring_pin_reset();
        repeat (first_edge - 1) @(posedge clk_ring);
        ring_access(1'b1, lane_hop(4), LANE_LOOP_CFG, RING_FIRST_VALUE, status, value, 1'b1);
        if (status != STATUS_ACCEPTED) begin
            fail($sformatf("lane 4 write in the first ring cycle after the reset: status %0d, expected accepted", status));
        end
        reg_expect(lane_hop(4), LANE_LOOP_CFG, RING_FIRST_VALUE, 32'hFFFF_FFFF, "LOOP_CFG written in the first ring cycle");
        if (tusker_pcc_tb_probes::ring_probes == LANES) begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (tusker_pcc_tb_probes::ring_margin_last[lane] < 2 * lane_hop(lane)
                    || (lane_hop(lane) == 1 && tusker_pcc_tb_probes::ring_margin_last[lane] != 2)) begin
                    fail($sformatf("the write reached lane %0d's node %0d cycles after it left reset, the interface gives %0d%s",
                                   lane, tusker_pcc_tb_probes::ring_margin_last[lane], 2 * lane_hop(lane),
                                   (lane_hop(lane) == 1) ? "" : " or more"));
                end
            end
        end
    endtask

    function automatic void ring_margin_report();
        if (tusker_pcc_tb_probes::ring_probes != LANES) begin
            note($sformatf("ring reset margin not measured, %0d of %0d lane probes bound",
                           tusker_pcc_tb_probes::ring_probes, LANES));
        end else if (tusker_pcc_tb_probes::ring_margin_figure() < 0) begin
            fail("ring reset margin: no byte reached a lane after a ring reset");
        end else begin
            $display("FIGURE ring_reset_margin_cycles %0d", tusker_pcc_tb_probes::ring_margin_figure());
        end
    endfunction
