module pcc_bcast (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_mode,
    input  wire [13:0]  error_i,
    input  wire [13:0]  error_q,
    input  wire         error_valid,
    input  wire         error_load,
    input  wire         lane_strobe_early,
    input  wire [7:0]   active,
    input  wire [7:0]   gate_open,
    input  wire [7:0]   gate_next,
    input  wire [127:0] step_data,
    input  wire [7:0]   step_valid,
    output reg  [7:0]   lane_active,
    output wire [111:0] lane_err_i,
    output wire [111:0] lane_err_q,
    output reg  [7:0]   lane_err_valid,
    output reg  [127:0] lane_step,
    output reg  [7:0]   lane_step_valid
);

    reg [13:0] west_error_i;
    reg [13:0] west_error_q;
    reg        west_error_valid;
    wire [13:0] column_error_i [0:3];
    wire [13:0] column_error_q [0:3];

    // west-end error register
    always @(posedge clk) begin
        if (error_load) begin
            west_error_i <= error_i;
            west_error_q <= error_q;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            west_error_valid <= 1'b0;
        end else if (error_load) begin
            west_error_valid <= error_valid;
        end
    end

    // column taps, following the west register by one cycle
    // Each column's gate is open exactly while either of its lanes' gates is.
    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : gen_column
            reg column_open;
            reg [13:0] stage_i;
            reg [13:0] stage_q;
            wire column_clk;

            always @(posedge clk) begin
                column_open <= rst | gate_next[c] | gate_next[c+4];
            end

            pcc_clock_gate u_column_gate (
                .clk         (clk),
                .enable      (column_open),
                .test_enable (test_mode),
                .gclk        (column_clk)
            );

            always @(posedge column_clk) begin
                stage_i <= west_error_i;
                stage_q <= west_error_q;
            end

            assign column_error_i[c] = stage_i;
            assign column_error_q[c] = stage_q;
        end
    endgenerate

    // per-lane active, error valid and step
    // The active bit at the lane port and the error valid beside it change
    // together at a lane period start, and the summer masks with the same bit.
    genvar l;
    generate
        for (l = 0; l < 8; l = l + 1) begin : gen_lane
            assign lane_err_i[14*l+13:14*l] = column_error_i[l%4];
            assign lane_err_q[14*l+13:14*l] = column_error_q[l%4];

            always @(posedge clk) begin
                if (rst) begin
                    lane_active[l] <= 1'b0;
                    lane_err_valid[l] <= 1'b0;
                end else if (lane_strobe_early) begin
                    lane_active[l] <= active[l];
                    lane_err_valid[l] <= active[l] & west_error_valid;
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    lane_step_valid[l] <= 1'b0;
                end else begin
                    lane_step_valid[l] <= step_valid[l] & gate_open[l];
                end
            end

            always @(posedge clk) begin
                if (step_valid[l]) begin
                    lane_step[16*l+15:16*l] <= step_data[16*l+15:16*l];
                end
            end
        end
    endgenerate

endmodule
