bind pcc_lane_gate tusker_pcc_tb_gate_stops probe_gate_stops (
    .clk_core(clk_core),
    .gclk(gclk),
    .rst_core(rst_core)
);

bind pcc_lane tusker_pcc_tb_read_phase probe_read_phase (
    .clk_core(clk_core),
    .sample_strobe(sample_strobe),
    .hist_rd_en(hist_rd_en)
);

bind pcc_ref_fifo tusker_pcc_tb_fifo_reads probe_fifo_reads (
    .clk_core(clk_core),
    .rd_en(rd_en),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .running(running)
);
