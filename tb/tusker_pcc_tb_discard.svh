    // Adaptation is turned on while the loop steps at every boundary. Every
    // block's gradient then meets a step at the boundary after it and is
    // discarded, so the set keeps swinging between the same two states and
    // every output of the pattern must still follow them. A gradient added
    // to the shifted set changes the next set by a whole update.
    localparam int DISCARD_BLOCKS = 16;
    localparam int STATUS_TRIES = 4;

    task automatic check_discard();
        logic [31:0] value;
        int checked;
        bit seen;
        for (int lane = 0; lane < LANES; lane++) begin
            if (state_delay[0][lane] == state_delay[1][lane]) begin
                fail($sformatf("lane %0d does not step, so no gradient meets a step", lane));
            end
            reg_write(lane_hop(lane), LANE_CTRL, CTRL_ADAPT_LOOP);
        end
        for (int lane = 0; lane < LANES; lane++) begin
            reg_expect(lane_hop(lane), LANE_CTRL, CTRL_ADAPT_LOOP, 32'hFFFF_FFFF, "adaptation on while the loop steps");
        end

        // the adapting bit falls from each boundary until the block's first error
        for (int lane = 0; lane < LANES; lane++) begin
            seen = 1'b0;
            for (int k = 0; k < STATUS_TRIES && !seen; k++) begin
                reg_read(lane_hop(lane), LANE_STATUS, value);
                seen = value[2];
            end
            if (!seen) begin
                fail($sformatf("lane %0d LANE_STATUS never shows adapting while the loop steps", lane));
            end
        end

        checked = stepping_checked;
        stepping = 1'b1;
        replica_from = current_period() + 4;
        replica_to = replica_from + DISCARD_BLOCKS * BLOCK - 1;
        wait_period(replica_to + 8);
        stepping = 1'b0;
        replica_from = -1;
        replica_to = -1;
        note($sformatf("%0d outputs checked while the loop steps with adaptation on, phases %b",
                       stepping_checked - checked, step_phase));
        if (stepping_checked - checked < DISCARD_BLOCKS * BLOCK) begin
            fail($sformatf("only %0d outputs checked while the loop steps with adaptation on",
                           stepping_checked - checked));
        end
    endtask
