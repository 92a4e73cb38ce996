bind pcc_rx tusker_pcc_tb_error_formed probe_error_formed (
    .clk(clk),
    .error_i(error_i),
    .error_q(error_q),
    .error_load(error_load)
);

bind lane_nlms tusker_pcc_tb_error_engine probe_error_engine (
    .clk(clk),
    .error_i(error_i),
    .error_q(error_q)
);

bind pcc_lane tusker_pcc_tb_lane_ports probe_lane_ports (
    .clk_ring(clk_ring),
    .rst_ring(rst_ring),
    .ring_in_valid(ring_in_valid),
    .sample_strobe(sample_strobe),
    .block_strobe(block_strobe),
    .hist_wr_pos(hist_wr_pos)
);

bind pcc_lane_gate tusker_pcc_tb_gate probe_gate (
    .clk_core(clk_core),
    .open(gate_open)
);
