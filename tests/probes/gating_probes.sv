bind tusker_pcc gating_probe_clock probe_clock (
    .clk_core(clk_core)
);

bind pcc_lane gating_probe_lane probe_lane (
    .clk(clk_core),
    .hist_rd_en(hist_rd_en),
    .power_valid(power_valid)
);

bind pcc_lane_gate gating_probe_lane_gate probe_lane_gate (
    .clk_core(clk_core),
    .gate_open(gate_open),
    .hist_en(hist_en)
);

bind pcc_history gating_probe_history probe_history (
    .clk(clk),
    .ce(u_ram.ce)
);

bind pcc_power gating_probe_power probe_power (
    .clk(clk),
    .power_valid(power_valid)
);

bind pcc_step gating_probe_step probe_step (
    .clk(clk),
    .power_valid(power_valid),
    .pending(pending),
    .divisor_valid(divisor_valid),
    .setup_valid(setup_valid),
    .stage_valid(stage_valid),
    .step_valid(step_valid)
);

bind pcc_bcast gating_probe_broadcast probe_broadcast (
    .clk(clk),
    .lane_step_valid(lane_step_valid)
);

bind pcc_ring_core gating_probe_access probe_access (
    .clk(clk_core),
    .complete(complete)
);

bind pcc_clock_gate gating_probe_gate probe_gate (
    .clk(clk),
    .enable(enable)
);
