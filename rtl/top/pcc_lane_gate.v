module pcc_lane_gate (
    input clk_core,
    input rst_core,
    input test_mode,
    input clk_en,
    input active_req,
    input refilled,
    input ring_quiet,
    output gclk,
    output gate_open,
    output gate_next,
    output hist_next,
    output reg ring_allow,
    output reg active,
    output reg hist_en
);

    localparam [1:0] CLOSED = 2'd0;
    localparam [1:0] OPEN = 2'd1;
    localparam [1:0] CLOSING = 2'd2;

    reg [1:0] state;
    reg [3:0] close_count;
    reg closed_odd;
    reg gate_request_q;
    reg gate_enable_q;

    wire quiet_sync;
    wire running;

    pcc_sync u_sync_quiet (
        .clk(clk_core),
        .rst(rst_core),
        .d(ring_quiet),
        .q(quiet_sync)
    );

    // The gate reopens only after an even number of cycles closed, so every
    // stop of the lane's clock is a whole number of sample periods and the
    // lane's period state keeps its phase across it.
    always @(posedge clk_core) begin
        // leaving reset, the gate closes as if the enable had just fallen
        if (rst_core) begin
            state <= CLOSING;
            close_count <= 4'd0;
            closed_odd <= 1'b0;
            gate_request_q <= 1'b1;
        end else begin
            closed_odd <= state == CLOSED && !closed_odd;
            case (state)
                CLOSED: begin
                    if (clk_en && closed_odd) begin
                        state <= OPEN;
                        gate_request_q <= 1'b1;
                    end
                end

                OPEN: begin
                    if (!clk_en) begin
                        state <= CLOSING;
                        close_count <= 4'd0;
                    end
                end

                // the gate stays open until the lane's ring half is quiet
                default: begin
                    if (close_count != 4'd8) begin
                        close_count <= close_count + 4'd1;
                    end else if (quiet_sync) begin
                        state <= clk_en ? OPEN : CLOSED;
                        gate_request_q <= clk_en;
                    end
                end
            endcase
        end
    end

    // enable flop beside the gate, forced open during reset
    always @(posedge clk_core) begin
        if (rst_core) begin
            gate_enable_q <= 1'b1;
        end else begin
            gate_enable_q <= gate_request_q;
        end
    end

    pcc_clock_gate u_gate (
        .clk(clk_core),
        .enable(gate_enable_q),
        .test_enable(test_mode),
        .gclk(gclk)
    );

    assign gate_open = gate_enable_q;
    assign gate_next = gate_request_q;
    assign running = state == OPEN && clk_en && gate_enable_q;
    assign hist_next = running;

    always @(posedge clk_core) begin
        if (rst_core) begin
            ring_allow <= 1'b0;
            active <= 1'b0;
            hist_en <= 1'b0;
        end else begin
            ring_allow <= running && hist_en;
            active <= running && active_req && refilled;
            hist_en <= running;
        end
    end

endmodule
