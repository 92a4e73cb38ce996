module pcc_lane #(
    parameter TAPS = 4
) (
    input clk_core,
    input clk_ring,
    input rst_core,
    input rst_ring,
    input test_mode,
    input scan_en,
    input [48:0] scan_in,
    output [48:0] scan_out,
    input sample_strobe,
    input block_strobe,
    input [10:0] hist_wr_pos,
    input active,
    input ring_allow,
    output hist_rd_en,
    output [7:0] hist_rd_addr,
    input [119:0] hist_rd_data,
    output [17:0] replica_i,
    output [17:0] replica_q,
    input [13:0] err_i,
    input [13:0] err_q,
    input err_valid,
    input [15:0] step,
    input step_valid,
    output [23:0] power,
    output power_valid,
    input [7:0] ring_in_data,
    input ring_in_valid,
    output [7:0] ring_out_data,
    output ring_out_valid,
    output ring_quiet
);

    localparam TERMS = TAPS + 2;
    localparam LINE = TAPS + 9;

    // chains are stitched after placement
    assign scan_out = 49'd0;
    wire unused_scan = scan_en ^ (^scan_in);

    // reset and ring input registers
    reg core_reset;
    reg ring_reset;
    reg [7:0] ring_data_in;
    reg ring_valid_in;

    always @(posedge clk_core) begin
        core_reset <= rst_core;
    end

    always @(posedge clk_ring) begin
        ring_reset <= rst_ring;
    end

    always @(posedge clk_ring) begin
        if (ring_reset) begin
            ring_valid_in <= 1'b0;
        end else begin
            ring_valid_in <= ring_in_valid;
        end
    end

    always @(posedge clk_ring) begin
        ring_data_in <= ring_in_data;
    end

    // port input registers
    reg strobe_in;
    reg block_in;
    reg active_in;
    reg allow_in;
    reg error_valid_in;
    reg step_valid_in;
    reg [10:0] position_in;
    reg [119:0] read_in;
    reg [13:0] error_i_in;
    reg [13:0] error_q_in;
    reg [15:0] step_in;
    reg active_last;

    always @(posedge clk_core) begin
        if (core_reset) begin
            strobe_in <= 1'b0;
            block_in <= 1'b0;
            active_in <= 1'b0;
            allow_in <= 1'b0;
            error_valid_in <= 1'b0;
            step_valid_in <= 1'b0;
            active_last <= 1'b0;
        end else begin
            strobe_in <= sample_strobe;
            block_in <= block_strobe;
            active_in <= active;
            allow_in <= ring_allow;
            error_valid_in <= err_valid;
            step_valid_in <= step_valid;
            active_last <= active_in;
        end
    end

    always @(posedge clk_core) begin
        position_in <= hist_wr_pos;
        read_in <= hist_rd_data;
        error_i_in <= err_i;
        error_q_in <= err_q;
    end

    // the step is held until the next one
    always @(posedge clk_core) begin
        if (step_valid) begin
            step_in <= step;
        end
    end

    wire activate = active_in & ~active_last;

    // lane period and block timing
    wire second;
    wire boundary_lead3;
    wire boundary_lead2;
    wire boundary_lead1;
    wire boundary;
    wire error_start;
    wire power_start;

    lane_timing u_timing (
        .clk(clk_core),
        .rst(core_reset),
        .strobe(strobe_in),
        .block_start(block_in),
        .second(second),
        .boundary_lead3(boundary_lead3),
        .boundary_lead2(boundary_lead2),
        .boundary_lead1(boundary_lead1),
        .boundary(boundary),
        .error_start(error_start),
        .power_start(power_start)
    );

    // register ring
    wire cfg_adapt_en;
    wire cfg_loop_en;
    wire [15:0] cfg_loop_threshold;
    wire [3:0] cfg_loop_hold;
    wire delay_wr_valid;
    wire [10:0] delay_wr_value;
    wire [10:0] stat_delay;
    wire stat_at_min;
    wire stat_at_max;
    wire stat_adapting;
    wire [4:0] coef_rd_index;
    wire [17:0] coef_rd_data;

    lane_ring_node #(
        .TAPS(TAPS)
    ) u_ring (
        .clk_ring(clk_ring),
        .rst_ring(ring_reset),
        .clk_core(clk_core),
        .rst_core(core_reset),
        .ring_in_data(ring_data_in),
        .ring_in_valid(ring_valid_in),
        .ring_out_data(ring_out_data),
        .ring_out_valid(ring_out_valid),
        .ring_allow(allow_in),
        .ring_quiet(ring_quiet),
        .cfg_adapt_en(cfg_adapt_en),
        .cfg_loop_en(cfg_loop_en),
        .cfg_loop_threshold(cfg_loop_threshold),
        .cfg_loop_hold(cfg_loop_hold),
        .delay_wr_valid(delay_wr_valid),
        .delay_wr_value(delay_wr_value),
        .stat_delay(stat_delay),
        .stat_at_min(stat_at_min),
        .stat_at_max(stat_at_max),
        .stat_adapting(stat_adapting),
        .stat_power(power),
        .coef_rd_index(coef_rd_index),
        .coef_rd_data(coef_rd_data)
    );

    // delay loop
    wire lookahead;
    wire [10:0] jump_delay;
    wire step_later;
    wire step_earlier;
    wire jump;
    wire clear;
    wire [35:0] candidate_first;
    wire [35:0] candidate_last;

    lane_delay_loop u_loop (
        .clk(clk_core),
        .rst(core_reset),
        .boundary_lead3(boundary_lead3),
        .boundary_lead2(boundary_lead2),
        .boundary_lead1(boundary_lead1),
        .boundary(boundary),
        .active(active_in),
        .loop_enable(cfg_loop_en),
        .threshold(cfg_loop_threshold),
        .hold(cfg_loop_hold),
        .write_valid(delay_wr_valid),
        .write_value(delay_wr_value),
        .candidate_first(candidate_first),
        .candidate_last(candidate_last),
        .delay(stat_delay),
        .lookahead(lookahead),
        .jump_delay(jump_delay),
        .step_later(step_later),
        .step_earlier(step_earlier),
        .jump(jump),
        .clear(clear),
        .at_min(stat_at_min),
        .at_max(stat_at_max)
    );

    // history window and tap line
    wire [24*LINE-1:0] line;
    wire [24*TAPS-1:0] line_next;
    wire [23:0] ahead_near;
    wire [23:0] ahead_far;

    lane_window #(
        .TAPS(TAPS),
        .LINE(LINE)
    ) u_window (
        .clk(clk_core),
        .rst(core_reset),
        .first(strobe_in),
        .second(second),
        .write_position(position_in),
        .read_data(read_in),
        .step_later(step_later),
        .step_earlier(step_earlier),
        .jump(jump),
        .jump_delay(jump_delay),
        .lookahead(lookahead),
        .hist_rd_en(hist_rd_en),
        .hist_rd_addr(hist_rd_addr),
        .line(line),
        .line_next(line_next),
        .ahead_near(ahead_near),
        .ahead_far(ahead_far)
    );

    // intermodulation basis and block power
    wire [24*12-1:0] basis;

    lane_im3 u_im3 (
        .clk(clk_core),
        .rst(core_reset),
        .first(strobe_in),
        .second(second),
        .step_later(step_later),
        .step_earlier(step_earlier),
        .power_start(power_start),
        .ahead_near(ahead_near),
        .ahead_far(ahead_far),
        .basis(basis),
        .power(power),
        .power_valid(power_valid)
    );

    // coefficient sets
    wire [36*TERMS-1:0] coefficients;
    wire [36*TERMS-1:0] pending;
    wire pending_valid;

    lane_coef #(
        .TAPS(TAPS)
    ) u_coef (
        .clk(clk_core),
        .rst(core_reset),
        .boundary(boundary),
        .step_later(step_later),
        .step_earlier(step_earlier),
        .clear(clear),
        .activate(activate),
        .pending(pending),
        .pending_valid(pending_valid),
        .read_index(coef_rd_index),
        .coefficients(coefficients),
        .candidate_first(candidate_first),
        .candidate_last(candidate_last),
        .read_data(coef_rd_data)
    );

    // The FIR pipeline still holds products of the old set for a few lane
    // periods after activation, so the replica is held at zero until only
    // the cleared set can reach the port.
    localparam [3:0] MUTE_PERIODS = 4'd8;
    reg [3:0] mute_count;

    always @(posedge clk_core) begin
        if (core_reset | ~active_in) begin
            mute_count <= MUTE_PERIODS;
        end else if (strobe_in && mute_count != 4'd0) begin
            mute_count <= mute_count - 4'd1;
        end
    end

    // replica
    lane_fir #(
        .TAPS(TAPS)
    ) u_fir (
        .clk(clk_core),
        .rst(core_reset),
        .first(strobe_in),
        .mute(mute_count != 4'd0),
        .samples_next(line_next),
        .basis(basis[71:24]),
        .coefficients(coefficients),
        .replica_i(replica_i),
        .replica_q(replica_q)
    );

    // adaptation, regressors delayed 9 lane periods to meet their error
    lane_nlms #(
        .TAPS(TAPS)
    ) u_nlms (
        .clk(clk_core),
        .rst(core_reset),
        .test_mode(test_mode),
        .first(strobe_in),
        .second(second),
        .error_start(error_start),
        .error_i(error_i_in),
        .error_q(error_q_in),
        .error_valid(error_valid_in),
        .regressors(line[24*LINE-1:216]),
        .basis_regressors(basis[287:240]),
        .step(step_in),
        .step_valid(step_valid_in),
        .power_valid(power_valid),
        .adapt_enable(cfg_adapt_en),
        .active(active_in),
        .boundary(boundary),
        .discard(step_later | step_earlier | clear),
        .discard_next(clear),
        .coefficients(coefficients),
        .pending(pending),
        .pending_valid(pending_valid),
        .adapting(stat_adapting)
    );

    wire unused_basis = ^{basis[23:0], basis[239:72]};
    wire unused_line = ^line[215:0];

endmodule
