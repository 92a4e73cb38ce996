module tusker_pcc (
    input  wire         clk_core,
    input  wire         clk_tx,
    input  wire         clk_ring,
    input  wire         rst_core_n,
    input  wire         rst_tx_n,
    input  wire         rst_ring_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [50:0]  scan_in,
    output wire [50:0]  scan_out,
    input  wire [11:0]  rx_i,
    input  wire [11:0]  rx_q,
    input  wire         rx_valid,
    output wire [11:0]  cancel_i,
    output wire [11:0]  cancel_q,
    output wire         cancel_valid,
    input  wire [191:0] ref_data,
    input  wire         ref_valid,
    input  wire [7:0]   ring_in_data,
    input  wire         ring_in_valid,
    output wire [7:0]   ring_out_data,
    output wire         ring_out_valid
);

    // resets
    wire rst_core;
    wire rst_tx;
    wire rst_ring;
    wire rst_core_lane;
    wire rst_ring_lane;

    // lane gates and history
    wire [7:0] lane_gclk;
    wire [7:0] gate_open;
    wire [7:0] gate_next;
    wire [7:0] hist_next;
    wire [7:0] ring_allow;
    wire [7:0] active;
    wire [7:0] hist_en;
    wire [7:0] refilled;
    wire [7:0] ring_quiet;

    // lane ports
    wire [7:0]   hist_rd_en;
    wire [63:0]  hist_rd_addr;
    wire [959:0] hist_rd_data;
    wire [143:0] replica_i;
    wire [143:0] replica_q;
    wire [191:0] lane_power;
    wire [7:0]   lane_power_valid;
    wire [7:0]   lane_active;
    wire [111:0] lane_err_i;
    wire [111:0] lane_err_q;
    wire [7:0]   lane_err_valid;
    wire [127:0] lane_step;
    wire [7:0]   lane_step_valid;

    // ring, in ring order from the top node through the lanes
    wire [7:0] ring_lane_in_data [0:7];
    wire [7:0] ring_lane_in_valid;
    wire [7:0] ring_lane_out_data [0:7];
    wire [7:0] ring_lane_out_valid;

    // scan chains through the lanes in ring order
    wire [48:0] lane_scan_in [0:7];
    wire [48:0] lane_scan_out [0:7];

    // registers of the top node
    wire [7:0]  lane_clk_en;
    wire [7:0]  lane_active_req;
    wire [15:0] mu;
    wire [23:0] delta;

    // reference fifo
    wire         fifo_rd_en;
    wire [191:0] fifo_rd_data;
    wire         fifo_rd_valid;
    wire         fifo_running;
    wire         fifo_restart;
    wire         fifo_error;

    // timing
    wire        rx_window;
    wire        rx_phase_error;
    wire        sample_load;
    wire        sample_read;
    wire [10:0] sample_position;
    wire        lane_strobe_early;
    wire [3:0]  column_sample_strobe;
    wire [3:0]  column_block_strobe;
    wire [43:0] column_position;
    wire [3:0]  column_open;

    // receive path
    wire        rx_valid_q;
    wire [20:0] sum_i;
    wire [20:0] sum_q;
    wire [13:0] error_i;
    wire [13:0] error_q;
    wire        error_valid;
    wire        error_load;
    wire        overload_set;

    // step
    wire [191:0] power_data;
    wire [7:0]   power_valid;
    wire [127:0] step_data;
    wire [7:0]   step_valid;

    assign column_open = gate_open[3:0] | gate_open[7:4];

    pcc_reset u_reset (
        .clk_core      (clk_core),
        .clk_tx        (clk_tx),
        .clk_ring      (clk_ring),
        .rst_core_n    (rst_core_n),
        .rst_tx_n      (rst_tx_n),
        .rst_ring_n    (rst_ring_n),
        .test_mode     (test_mode),
        .rst_core      (rst_core),
        .rst_tx        (rst_tx),
        .rst_ring      (rst_ring),
        .rst_core_lane (rst_core_lane),
        .rst_ring_lane (rst_ring_lane)
    );

    pcc_ref_fifo u_fifo (
        .clk_tx    (clk_tx),
        .rst_tx    (rst_tx),
        .test_mode (test_mode),
        .ref_data  (ref_data),
        .ref_valid (ref_valid),
        .clk_core  (clk_core),
        .rst_core  (rst_core),
        .rd_en     (fifo_rd_en),
        .rd_data   (fifo_rd_data),
        .rd_valid  (fifo_rd_valid),
        .running   (fifo_running),
        .restart   (fifo_restart),
        .error     (fifo_error)
    );

    pcc_ring_node u_ring (
        .clk_ring        (clk_ring),
        .rst_ring        (rst_ring),
        .clk_core        (clk_core),
        .rst_core        (rst_core),
        .ring_in_data    (ring_in_data),
        .ring_in_valid   (ring_in_valid),
        .lane_out_data   (ring_lane_in_data[0]),
        .lane_out_valid  (ring_lane_in_valid[0]),
        .lane_ret_data   (ring_lane_out_data[4]),
        .lane_ret_valid  (ring_lane_out_valid[4]),
        .ring_out_data   (ring_out_data),
        .ring_out_valid  (ring_out_valid),
        .lane_clk_en     (lane_clk_en),
        .lane_active_req (lane_active_req),
        .mu              (mu),
        .delta           (delta),
        .lane_state      ({active, refilled, gate_open}),
        .top_status      ({fifo_error, fifo_running, rx_phase_error}),
        .overload_set    (overload_set)
    );

    pcc_timing u_timing (
        .clk                  (clk_core),
        .rst                  (rst_core),
        .rx_valid_q           (rx_valid_q),
        .fifo_running         (fifo_running),
        .column_open          (column_open),
        .rx_window            (rx_window),
        .rx_phase_error       (rx_phase_error),
        .fifo_rd_en           (fifo_rd_en),
        .sample_load          (sample_load),
        .sample_read          (sample_read),
        .sample_position      (sample_position),
        .lane_strobe_early    (lane_strobe_early),
        .column_sample_strobe (column_sample_strobe),
        .column_block_strobe  (column_block_strobe),
        .column_position      (column_position)
    );

    pcc_rx u_rx (
        .clk          (clk_core),
        .rst          (rst_core),
        .rx_i         (rx_i),
        .rx_q         (rx_q),
        .rx_valid     (rx_valid),
        .rx_window    (rx_window),
        .sum_i        (sum_i),
        .sum_q        (sum_q),
        .rx_valid_q   (rx_valid_q),
        .cancel_i     (cancel_i),
        .cancel_q     (cancel_q),
        .cancel_valid (cancel_valid),
        .error_i      (error_i),
        .error_q      (error_q),
        .error_valid  (error_valid),
        .error_load   (error_load),
        .overload_set (overload_set)
    );

    pcc_summer u_summer (
        .clk         (clk_core),
        .rst         (rst_core),
        .test_mode   (test_mode),
        .replica_i   (replica_i),
        .replica_q   (replica_q),
        .lane_active (lane_active),
        .gate_next   (gate_next),
        .sum_i       (sum_i),
        .sum_q       (sum_q)
    );

    pcc_bcast u_bcast (
        .clk               (clk_core),
        .rst               (rst_core),
        .test_mode         (test_mode),
        .error_i           (error_i),
        .error_q           (error_q),
        .error_valid       (error_valid),
        .error_load        (error_load),
        .lane_strobe_early (lane_strobe_early),
        .active            (active),
        .gate_open         (gate_open),
        .gate_next         (gate_next),
        .step_data         (step_data),
        .step_valid        (step_valid),
        .lane_active       (lane_active),
        .lane_err_i        (lane_err_i),
        .lane_err_q        (lane_err_q),
        .lane_err_valid    (lane_err_valid),
        .lane_step         (lane_step),
        .lane_step_valid   (lane_step_valid)
    );

    pcc_power u_power (
        .clk              (clk_core),
        .rst              (rst_core),
        .gate_open        (gate_open),
        .lane_power       (lane_power),
        .lane_power_valid (lane_power_valid),
        .power_data       (power_data),
        .power_valid      (power_valid)
    );

    pcc_step u_step (
        .clk         (clk_core),
        .rst         (rst_core),
        .test_mode   (test_mode),
        .gate_next   (gate_next),
        .mu          (mu),
        .delta       (delta),
        .power_data  (power_data),
        .power_valid (power_valid),
        .step_data   (step_data),
        .step_valid  (step_valid)
    );

    // ring and scan order
    assign ring_lane_in_data[1] = ring_lane_out_data[0];
    assign ring_lane_in_valid[1] = ring_lane_out_valid[0];
    assign ring_lane_in_data[2] = ring_lane_out_data[1];
    assign ring_lane_in_valid[2] = ring_lane_out_valid[1];
    assign ring_lane_in_data[3] = ring_lane_out_data[2];
    assign ring_lane_in_valid[3] = ring_lane_out_valid[2];
    assign ring_lane_in_data[7] = ring_lane_out_data[3];
    assign ring_lane_in_valid[7] = ring_lane_out_valid[3];
    assign ring_lane_in_data[6] = ring_lane_out_data[7];
    assign ring_lane_in_valid[6] = ring_lane_out_valid[7];
    assign ring_lane_in_data[5] = ring_lane_out_data[6];
    assign ring_lane_in_valid[5] = ring_lane_out_valid[6];
    assign ring_lane_in_data[4] = ring_lane_out_data[5];
    assign ring_lane_in_valid[4] = ring_lane_out_valid[5];

    assign lane_scan_in[0] = scan_in[48:0];
    assign lane_scan_in[1] = lane_scan_out[0];
    assign lane_scan_in[2] = lane_scan_out[1];
    assign lane_scan_in[3] = lane_scan_out[2];
    assign lane_scan_in[7] = lane_scan_out[3];
    assign lane_scan_in[6] = lane_scan_out[7];
    assign lane_scan_in[5] = lane_scan_out[6];
    assign lane_scan_in[4] = lane_scan_out[5];
    assign scan_out[48:0] = lane_scan_out[4];
    assign scan_out[50:49] = 2'b00;

    // the clk_tx chains are stitched after placement
    wire [1:0] unused_scan_in = scan_in[50:49];

    // the refill counters clear while the fifo is not running
    wire unused_fifo_restart = fifo_restart;

    // lane 0
    pcc_lane_gate u_gate_0 (
        .clk_core   (clk_core),
        .rst_core   (rst_core),
        .test_mode  (test_mode),
        .clk_en     (lane_clk_en[0]),
        .active_req (lane_active_req[0]),
        .refilled   (refilled[0]),
        .ring_quiet (ring_quiet[0]),
        .gclk       (lane_gclk[0]),
        .gate_open  (gate_open[0]),
        .gate_next  (gate_next[0]),
        .hist_next  (hist_next[0]),
        .ring_allow (ring_allow[0]),
        .active     (active[0]),
        .hist_en    (hist_en[0])
    );

    pcc_history u_hist_0 (
        .clk             (clk_core),
        .rst             (rst_core),
        .test_mode       (test_mode),
        .hist_next       (hist_next[0]),
        .hist_en         (hist_en[0]),
        .fifo_running    (fifo_running),
        .sample_load     (sample_load),
        .sample_read     (sample_read),
        .sample_valid    (fifo_rd_valid),
        .sample_data     (fifo_rd_data[23:0]),
        .sample_position (sample_position),
        .sample_strobe   (column_sample_strobe[0]),
        .lane_rd_en      (hist_rd_en[0]),
        .lane_rd_addr    (hist_rd_addr[7:0]),
        .lane_rd_data    (hist_rd_data[119:0]),
        .refilled        (refilled[0])
    );

    pcc_lane u_lane_0 (
        .clk_core       (lane_gclk[0]),
        .clk_ring       (clk_ring),
        .rst_core       (rst_core_lane),
        .rst_ring       (rst_ring_lane),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (lane_scan_in[0]),
        .scan_out       (lane_scan_out[0]),
        .sample_strobe  (column_sample_strobe[0]),
        .block_strobe   (column_block_strobe[0]),
        .hist_wr_pos    (column_position[10:0]),
        .active         (lane_active[0]),
        .ring_allow     (ring_allow[0]),
        .hist_rd_en     (hist_rd_en[0]),
        .hist_rd_addr   (hist_rd_addr[7:0]),
        .hist_rd_data   (hist_rd_data[119:0]),
        .replica_i      (replica_i[17:0]),
        .replica_q      (replica_q[17:0]),
        .err_i          (lane_err_i[13:0]),
        .err_q          (lane_err_q[13:0]),
        .err_valid      (lane_err_valid[0]),
        .step           (lane_step[15:0]),
        .step_valid     (lane_step_valid[0]),
        .power          (lane_power[23:0]),
        .power_valid    (lane_power_valid[0]),
        .ring_in_data   (ring_lane_in_data[0]),
        .ring_in_valid  (ring_lane_in_valid[0]),
        .ring_out_data  (ring_lane_out_data[0]),
        .ring_out_valid (ring_lane_out_valid[0]),
        .ring_quiet     (ring_quiet[0])
    );

    // lane 1
    pcc_lane_gate u_gate_1 (
        .clk_core   (clk_core),
        .rst_core   (rst_core),
        .test_mode  (test_mode),
        .clk_en     (lane_clk_en[1]),
        .active_req (lane_active_req[1]),
        .refilled   (refilled[1]),
        .ring_quiet (ring_quiet[1]),
        .gclk       (lane_gclk[1]),
        .gate_open  (gate_open[1]),
        .gate_next  (gate_next[1]),
        .hist_next  (hist_next[1]),
        .ring_allow (ring_allow[1]),
        .active     (active[1]),
        .hist_en    (hist_en[1])
    );

    pcc_history u_hist_1 (
        .clk             (clk_core),
        .rst             (rst_core),
        .test_mode       (test_mode),
        .hist_next       (hist_next[1]),
        .hist_en         (hist_en[1]),
        .fifo_running    (fifo_running),
        .sample_load     (sample_load),
        .sample_read     (sample_read),
        .sample_valid    (fifo_rd_valid),
        .sample_data     (fifo_rd_data[47:24]),
        .sample_position (sample_position),
        .sample_strobe   (column_sample_strobe[1]),
        .lane_rd_en      (hist_rd_en[1]),
        .lane_rd_addr    (hist_rd_addr[15:8]),
        .lane_rd_data    (hist_rd_data[239:120]),
        .refilled        (refilled[1])
    );

    pcc_lane u_lane_1 (
        .clk_core       (lane_gclk[1]),
        .clk_ring       (clk_ring),
        .rst_core       (rst_core_lane),
        .rst_ring       (rst_ring_lane),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (lane_scan_in[1]),
        .scan_out       (lane_scan_out[1]),
        .sample_strobe  (column_sample_strobe[1]),
        .block_strobe   (column_block_strobe[1]),
        .hist_wr_pos    (column_position[21:11]),
        .active         (lane_active[1]),
        .ring_allow     (ring_allow[1]),
        .hist_rd_en     (hist_rd_en[1]),
        .hist_rd_addr   (hist_rd_addr[15:8]),
        .hist_rd_data   (hist_rd_data[239:120]),
        .replica_i      (replica_i[35:18]),
        .replica_q      (replica_q[35:18]),
        .err_i          (lane_err_i[27:14]),
        .err_q          (lane_err_q[27:14]),
        .err_valid      (lane_err_valid[1]),
        .step           (lane_step[31:16]),
        .step_valid     (lane_step_valid[1]),
        .power          (lane_power[47:24]),
        .power_valid    (lane_power_valid[1]),
        .ring_in_data   (ring_lane_in_data[1]),
        .ring_in_valid  (ring_lane_in_valid[1]),
        .ring_out_data  (ring_lane_out_data[1]),
        .ring_out_valid (ring_lane_out_valid[1]),
        .ring_quiet     (ring_quiet[1])
    );

    // lane 2
    pcc_lane_gate u_gate_2 (
        .clk_core   (clk_core),
        .rst_core   (rst_core),
        .test_mode  (test_mode),
        .clk_en     (lane_clk_en[2]),
        .active_req (lane_active_req[2]),
        .refilled   (refilled[2]),
        .ring_quiet (ring_quiet[2]),
        .gclk       (lane_gclk[2]),
        .gate_open  (gate_open[2]),
        .gate_next  (gate_next[2]),
        .hist_next  (hist_next[2]),
        .ring_allow (ring_allow[2]),
        .active     (active[2]),
        .hist_en    (hist_en[2])
    );

    pcc_history u_hist_2 (
        .clk             (clk_core),
        .rst             (rst_core),
        .test_mode       (test_mode),
        .hist_next       (hist_next[2]),
        .hist_en         (hist_en[2]),
        .fifo_running    (fifo_running),
        .sample_load     (sample_load),
        .sample_read     (sample_read),
        .sample_valid    (fifo_rd_valid),
        .sample_data     (fifo_rd_data[71:48]),
        .sample_position (sample_position),
        .sample_strobe   (column_sample_strobe[2]),
        .lane_rd_en      (hist_rd_en[2]),
        .lane_rd_addr    (hist_rd_addr[23:16]),
        .lane_rd_data    (hist_rd_data[359:240]),
        .refilled        (refilled[2])
    );

    pcc_lane u_lane_2 (
        .clk_core       (lane_gclk[2]),
        .clk_ring       (clk_ring),
        .rst_core       (rst_core_lane),
        .rst_ring       (rst_ring_lane),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (lane_scan_in[2]),
        .scan_out       (lane_scan_out[2]),
        .sample_strobe  (column_sample_strobe[2]),
        .block_strobe   (column_block_strobe[2]),
        .hist_wr_pos    (column_position[32:22]),
        .active         (lane_active[2]),
        .ring_allow     (ring_allow[2]),
        .hist_rd_en     (hist_rd_en[2]),
        .hist_rd_addr   (hist_rd_addr[23:16]),
        .hist_rd_data   (hist_rd_data[359:240]),
        .replica_i      (replica_i[53:36]),
        .replica_q      (replica_q[53:36]),
        .err_i          (lane_err_i[41:28]),
        .err_q          (lane_err_q[41:28]),
        .err_valid      (lane_err_valid[2]),
        .step           (lane_step[47:32]),
        .step_valid     (lane_step_valid[2]),
        .power          (lane_power[71:48]),
        .power_valid    (lane_power_valid[2]),
        .ring_in_data   (ring_lane_in_data[2]),
        .ring_in_valid  (ring_lane_in_valid[2]),
        .ring_out_data  (ring_lane_out_data[2]),
        .ring_out_valid (ring_lane_out_valid[2]),
        .ring_quiet     (ring_quiet[2])
    );

    // lane 3
    pcc_lane_gate u_gate_3 (
        .clk_core   (clk_core),
        .rst_core   (rst_core),
        .test_mode  (test_mode),
        .clk_en     (lane_clk_en[3]),
        .active_req (lane_active_req[3]),
        .refilled   (refilled[3]),
        .ring_quiet (ring_quiet[3]),
        .gclk       (lane_gclk[3]),
        .gate_open  (gate_open[3]),
        .gate_next  (gate_next[3]),
        .hist_next  (hist_next[3]),
        .ring_allow (ring_allow[3]),
        .active     (active[3]),
        .hist_en    (hist_en[3])
    );

    pcc_history u_hist_3 (
        .clk             (clk_core),
        .rst             (rst_core),
        .test_mode       (test_mode),
        .hist_next       (hist_next[3]),
        .hist_en         (hist_en[3]),
        .fifo_running    (fifo_running),
        .sample_load     (sample_load),
        .sample_read     (sample_read),
        .sample_valid    (fifo_rd_valid),
        .sample_data     (fifo_rd_data[95:72]),
        .sample_position (sample_position),
        .sample_strobe   (column_sample_strobe[3]),
        .lane_rd_en      (hist_rd_en[3]),
        .lane_rd_addr    (hist_rd_addr[31:24]),
        .lane_rd_data    (hist_rd_data[479:360]),
        .refilled        (refilled[3])
    );

    pcc_lane u_lane_3 (
        .clk_core       (lane_gclk[3]),
        .clk_ring       (clk_ring),
        .rst_core       (rst_core_lane),
        .rst_ring       (rst_ring_lane),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (lane_scan_in[3]),
        .scan_out       (lane_scan_out[3]),
        .sample_strobe  (column_sample_strobe[3]),
        .block_strobe   (column_block_strobe[3]),
        .hist_wr_pos    (column_position[43:33]),
        .active         (lane_active[3]),
        .ring_allow     (ring_allow[3]),
        .hist_rd_en     (hist_rd_en[3]),
        .hist_rd_addr   (hist_rd_addr[31:24]),
        .hist_rd_data   (hist_rd_data[479:360]),
        .replica_i      (replica_i[71:54]),
        .replica_q      (replica_q[71:54]),
        .err_i          (lane_err_i[55:42]),
        .err_q          (lane_err_q[55:42]),
        .err_valid      (lane_err_valid[3]),
        .step           (lane_step[63:48]),
        .step_valid     (lane_step_valid[3]),
        .power          (lane_power[95:72]),
        .power_valid    (lane_power_valid[3]),
        .ring_in_data   (ring_lane_in_data[3]),
        .ring_in_valid  (ring_lane_in_valid[3]),
        .ring_out_data  (ring_lane_out_data[3]),
        .ring_out_valid (ring_lane_out_valid[3]),
        .ring_quiet     (ring_quiet[3])
    );

    // lane 4
    pcc_lane_gate u_gate_4 (
        .clk_core   (clk_core),
        .rst_core   (rst_core),
        .test_mode  (test_mode),
        .clk_en     (lane_clk_en[4]),
        .active_req (lane_active_req[4]),
        .refilled   (refilled[4]),
        .ring_quiet (ring_quiet[4]),
        .gclk       (lane_gclk[4]),
        .gate_open  (gate_open[4]),
        .gate_next  (gate_next[4]),
        .hist_next  (hist_next[4]),
        .ring_allow (ring_allow[4]),
        .active     (active[4]),
        .hist_en    (hist_en[4])
    );

    pcc_history u_hist_4 (
        .clk             (clk_core),
        .rst             (rst_core),
        .test_mode       (test_mode),
        .hist_next       (hist_next[4]),
        .hist_en         (hist_en[4]),
        .fifo_running    (fifo_running),
        .sample_load     (sample_load),
        .sample_read     (sample_read),
        .sample_valid    (fifo_rd_valid),
        .sample_data     (fifo_rd_data[119:96]),
        .sample_position (sample_position),
        .sample_strobe   (column_sample_strobe[0]),
        .lane_rd_en      (hist_rd_en[4]),
        .lane_rd_addr    (hist_rd_addr[39:32]),
        .lane_rd_data    (hist_rd_data[599:480]),
        .refilled        (refilled[4])
    );

    pcc_lane u_lane_4 (
        .clk_core       (lane_gclk[4]),
        .clk_ring       (clk_ring),
        .rst_core       (rst_core_lane),
        .rst_ring       (rst_ring_lane),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (lane_scan_in[4]),
        .scan_out       (lane_scan_out[4]),
        .sample_strobe  (column_sample_strobe[0]),
        .block_strobe   (column_block_strobe[0]),
        .hist_wr_pos    (column_position[10:0]),
        .active         (lane_active[4]),
        .ring_allow     (ring_allow[4]),
        .hist_rd_en     (hist_rd_en[4]),
        .hist_rd_addr   (hist_rd_addr[39:32]),
        .hist_rd_data   (hist_rd_data[599:480]),
        .replica_i      (replica_i[89:72]),
        .replica_q      (replica_q[89:72]),
        .err_i          (lane_err_i[69:56]),
        .err_q          (lane_err_q[69:56]),
        .err_valid      (lane_err_valid[4]),
        .step           (lane_step[79:64]),
        .step_valid     (lane_step_valid[4]),
        .power          (lane_power[119:96]),
        .power_valid    (lane_power_valid[4]),
        .ring_in_data   (ring_lane_in_data[4]),
        .ring_in_valid  (ring_lane_in_valid[4]),
        .ring_out_data  (ring_lane_out_data[4]),
        .ring_out_valid (ring_lane_out_valid[4]),
        .ring_quiet     (ring_quiet[4])
    );

    // lane 5
    pcc_lane_gate u_gate_5 (
        .clk_core   (clk_core),
        .rst_core   (rst_core),
        .test_mode  (test_mode),
        .clk_en     (lane_clk_en[5]),
        .active_req (lane_active_req[5]),
        .refilled   (refilled[5]),
        .ring_quiet (ring_quiet[5]),
        .gclk       (lane_gclk[5]),
        .gate_open  (gate_open[5]),
        .gate_next  (gate_next[5]),
        .hist_next  (hist_next[5]),
        .ring_allow (ring_allow[5]),
        .active     (active[5]),
        .hist_en    (hist_en[5])
    );

    pcc_history u_hist_5 (
        .clk             (clk_core),
        .rst             (rst_core),
        .test_mode       (test_mode),
        .hist_next       (hist_next[5]),
        .hist_en         (hist_en[5]),
        .fifo_running    (fifo_running),
        .sample_load     (sample_load),
        .sample_read     (sample_read),
        .sample_valid    (fifo_rd_valid),
        .sample_data     (fifo_rd_data[143:120]),
        .sample_position (sample_position),
        .sample_strobe   (column_sample_strobe[1]),
        .lane_rd_en      (hist_rd_en[5]),
        .lane_rd_addr    (hist_rd_addr[47:40]),
        .lane_rd_data    (hist_rd_data[719:600]),
        .refilled        (refilled[5])
    );

    pcc_lane u_lane_5 (
        .clk_core       (lane_gclk[5]),
        .clk_ring       (clk_ring),
        .rst_core       (rst_core_lane),
        .rst_ring       (rst_ring_lane),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (lane_scan_in[5]),
        .scan_out       (lane_scan_out[5]),
        .sample_strobe  (column_sample_strobe[1]),
        .block_strobe   (column_block_strobe[1]),
        .hist_wr_pos    (column_position[21:11]),
        .active         (lane_active[5]),
        .ring_allow     (ring_allow[5]),
        .hist_rd_en     (hist_rd_en[5]),
        .hist_rd_addr   (hist_rd_addr[47:40]),
        .hist_rd_data   (hist_rd_data[719:600]),
        .replica_i      (replica_i[107:90]),
        .replica_q      (replica_q[107:90]),
        .err_i          (lane_err_i[83:70]),
        .err_q          (lane_err_q[83:70]),
        .err_valid      (lane_err_valid[5]),
        .step           (lane_step[95:80]),
        .step_valid     (lane_step_valid[5]),
        .power          (lane_power[143:120]),
        .power_valid    (lane_power_valid[5]),
        .ring_in_data   (ring_lane_in_data[5]),
        .ring_in_valid  (ring_lane_in_valid[5]),
        .ring_out_data  (ring_lane_out_data[5]),
        .ring_out_valid (ring_lane_out_valid[5]),
        .ring_quiet     (ring_quiet[5])
    );

    // lane 6
    pcc_lane_gate u_gate_6 (
        .clk_core   (clk_core),
        .rst_core   (rst_core),
        .test_mode  (test_mode),
        .clk_en     (lane_clk_en[6]),
        .active_req (lane_active_req[6]),
        .refilled   (refilled[6]),
        .ring_quiet (ring_quiet[6]),
        .gclk       (lane_gclk[6]),
        .gate_open  (gate_open[6]),
        .gate_next  (gate_next[6]),
        .hist_next  (hist_next[6]),
        .ring_allow (ring_allow[6]),
        .active     (active[6]),
        .hist_en    (hist_en[6])
    );

    pcc_history u_hist_6 (
        .clk             (clk_core),
        .rst             (rst_core),
        .test_mode       (test_mode),
        .hist_next       (hist_next[6]),
        .hist_en         (hist_en[6]),
        .fifo_running    (fifo_running),
        .sample_load     (sample_load),
        .sample_read     (sample_read),
        .sample_valid    (fifo_rd_valid),
        .sample_data     (fifo_rd_data[167:144]),
        .sample_position (sample_position),
        .sample_strobe   (column_sample_strobe[2]),
        .lane_rd_en      (hist_rd_en[6]),
        .lane_rd_addr    (hist_rd_addr[55:48]),
        .lane_rd_data    (hist_rd_data[839:720]),
        .refilled        (refilled[6])
    );

    pcc_lane u_lane_6 (
        .clk_core       (lane_gclk[6]),
        .clk_ring       (clk_ring),
        .rst_core       (rst_core_lane),
        .rst_ring       (rst_ring_lane),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (lane_scan_in[6]),
        .scan_out       (lane_scan_out[6]),
        .sample_strobe  (column_sample_strobe[2]),
        .block_strobe   (column_block_strobe[2]),
        .hist_wr_pos    (column_position[32:22]),
        .active         (lane_active[6]),
        .ring_allow     (ring_allow[6]),
        .hist_rd_en     (hist_rd_en[6]),
        .hist_rd_addr   (hist_rd_addr[55:48]),
        .hist_rd_data   (hist_rd_data[839:720]),
        .replica_i      (replica_i[125:108]),
        .replica_q      (replica_q[125:108]),
        .err_i          (lane_err_i[97:84]),
        .err_q          (lane_err_q[97:84]),
        .err_valid      (lane_err_valid[6]),
        .step           (lane_step[111:96]),
        .step_valid     (lane_step_valid[6]),
        .power          (lane_power[167:144]),
        .power_valid    (lane_power_valid[6]),
        .ring_in_data   (ring_lane_in_data[6]),
        .ring_in_valid  (ring_lane_in_valid[6]),
        .ring_out_data  (ring_lane_out_data[6]),
        .ring_out_valid (ring_lane_out_valid[6]),
        .ring_quiet     (ring_quiet[6])
    );

    // lane 7
    pcc_lane_gate u_gate_7 (
        .clk_core   (clk_core),
        .rst_core   (rst_core),
        .test_mode  (test_mode),
        .clk_en     (lane_clk_en[7]),
        .active_req (lane_active_req[7]),
        .refilled   (refilled[7]),
        .ring_quiet (ring_quiet[7]),
        .gclk       (lane_gclk[7]),
        .gate_open  (gate_open[7]),
        .gate_next  (gate_next[7]),
        .hist_next  (hist_next[7]),
        .ring_allow (ring_allow[7]),
        .active     (active[7]),
        .hist_en    (hist_en[7])
    );

    pcc_history u_hist_7 (
        .clk             (clk_core),
        .rst             (rst_core),
        .test_mode       (test_mode),
        .hist_next       (hist_next[7]),
        .hist_en         (hist_en[7]),
        .fifo_running    (fifo_running),
        .sample_load     (sample_load),
        .sample_read     (sample_read),
        .sample_valid    (fifo_rd_valid),
        .sample_data     (fifo_rd_data[191:168]),
        .sample_position (sample_position),
        .sample_strobe   (column_sample_strobe[3]),
        .lane_rd_en      (hist_rd_en[7]),
        .lane_rd_addr    (hist_rd_addr[63:56]),
        .lane_rd_data    (hist_rd_data[959:840]),
        .refilled        (refilled[7])
    );

    pcc_lane u_lane_7 (
        .clk_core       (lane_gclk[7]),
        .clk_ring       (clk_ring),
        .rst_core       (rst_core_lane),
        .rst_ring       (rst_ring_lane),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (lane_scan_in[7]),
        .scan_out       (lane_scan_out[7]),
        .sample_strobe  (column_sample_strobe[3]),
        .block_strobe   (column_block_strobe[3]),
        .hist_wr_pos    (column_position[43:33]),
        .active         (lane_active[7]),
        .ring_allow     (ring_allow[7]),
        .hist_rd_en     (hist_rd_en[7]),
        .hist_rd_addr   (hist_rd_addr[63:56]),
        .hist_rd_data   (hist_rd_data[959:840]),
        .replica_i      (replica_i[143:126]),
        .replica_q      (replica_q[143:126]),
        .err_i          (lane_err_i[111:98]),
        .err_q          (lane_err_q[111:98]),
        .err_valid      (lane_err_valid[7]),
        .step           (lane_step[127:112]),
        .step_valid     (lane_step_valid[7]),
        .power          (lane_power[191:168]),
        .power_valid    (lane_power_valid[7]),
        .ring_in_data   (ring_lane_in_data[7]),
        .ring_in_valid  (ring_lane_in_valid[7]),
        .ring_out_data  (ring_lane_out_data[7]),
        .ring_out_valid (ring_lane_out_valid[7]),
        .ring_quiet     (ring_quiet[7])
    );

endmodule
