module pcc_summer (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_mode,
    input  wire [143:0] replica_i,
    input  wire [143:0] replica_q,
    input  wire [7:0]   lane_active,
    input  wire [7:0]   gate_next,
    output reg  [20:0]  sum_i,
    output reg  [20:0]  sum_q
);

    // A stage's clock gate stays open for its depth below the mask plus one
    // cycle after the last of its lanes' gates has closed, so the masked
    // zeros reach it and no stale partial sum is held.
    localparam [2:0] CAPTURE_HOLD = 3'd1;
    localparam [2:0] COLUMN_HOLD = 3'd2;
    localparam [2:0] SPINE_HOLD = 3'd7;

    wire [17:0] capture_i [0:7];
    wire [17:0] capture_q [0:7];
    wire [18:0] column_i [0:3];
    wire [18:0] column_q [0:3];
    reg [19:0] pair_i [0:1];
    reg [19:0] pair_q [0:1];
    reg [19:0] pair_near_i [0:1];
    reg [19:0] pair_near_q [0:1];
    reg [19:0] pair_west_i [0:1];
    reg [19:0] pair_west_q [0:1];
    reg [20:0] total_i;
    reg [20:0] total_q;

    wire [7:0] capture_clk;
    wire [3:0] column_clk;
    wire spine_clk;

    // lane input stages
    // Disabled lanes are captured as zero while their gate is still open,
    // and during the core reset, so a closed column holds a zero sum.
    genvar l;
    generate
        for (l = 0; l < 8; l = l + 1) begin : gen_lane
            reg [2:0] capture_hold;
            reg capture_open;
            reg [17:0] stage_i;
            reg [17:0] stage_q;

            always @(posedge clk) begin
                if (rst | gate_next[l]) begin
                    capture_hold <= CAPTURE_HOLD;
                end else if (capture_hold != 3'd0) begin
                    capture_hold <= capture_hold - 3'd1;
                end
            end

            always @(posedge clk) begin
                capture_open <= rst | gate_next[l] | (capture_hold != 3'd0);
            end

            pcc_clock_gate u_capture_gate (
                .clk         (clk),
                .enable      (capture_open),
                .test_enable (test_mode),
                .gclk        (capture_clk[l])
            );

            always @(posedge capture_clk[l]) begin
                stage_i <= lane_active[l] ? replica_i[18*l+17:18*l] : 18'd0;
                stage_q <= lane_active[l] ? replica_q[18*l+17:18*l] : 18'd0;
            end

            assign capture_i[l] = stage_i;
            assign capture_q[l] = stage_q;
        end
    endgenerate

    // north and south lane of each column
    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : gen_column
            reg [2:0] column_hold;
            reg column_open;
            reg [18:0] stage_i;
            reg [18:0] stage_q;

            always @(posedge clk) begin
                if (rst | gate_next[c] | gate_next[c+4]) begin
                    column_hold <= COLUMN_HOLD;
                end else if (column_hold != 3'd0) begin
                    column_hold <= column_hold - 3'd1;
                end
            end

            always @(posedge clk) begin
                column_open <= rst | gate_next[c] | gate_next[c+4] | (column_hold != 3'd0);
            end

            pcc_clock_gate u_column_gate (
                .clk         (clk),
                .enable      (column_open),
                .test_enable (test_mode),
                .gclk        (column_clk[c])
            );

            always @(posedge column_clk[c]) begin
                stage_i <= {capture_i[c][17], capture_i[c]} + {capture_i[c+4][17], capture_i[c+4]};
                stage_q <= {capture_q[c][17], capture_q[c]} + {capture_q[c+4][17], capture_q[c+4]};
            end

            assign column_i[c] = stage_i;
            assign column_q[c] = stage_q;
        end
    endgenerate

    // spine stages
    reg [2:0] spine_hold;
    reg spine_open;

    always @(posedge clk) begin
        if (rst | (|gate_next)) begin
            spine_hold <= SPINE_HOLD;
        end else if (spine_hold != 3'd0) begin
            spine_hold <= spine_hold - 3'd1;
        end
    end

    always @(posedge clk) begin
        spine_open <= rst | (|gate_next) | (spine_hold != 3'd0);
    end

    pcc_clock_gate u_spine_gate (
        .clk         (clk),
        .enable      (spine_open),
        .test_enable (test_mode),
        .gclk        (spine_clk)
    );

    // pairs of columns, then two spine stages toward the west end
    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : gen_pair
            always @(posedge spine_clk) begin
                pair_i[p] <= {column_i[2*p][18], column_i[2*p]} + {column_i[2*p+1][18], column_i[2*p+1]};
                pair_q[p] <= {column_q[2*p][18], column_q[2*p]} + {column_q[2*p+1][18], column_q[2*p+1]};
                pair_near_i[p] <= pair_i[p];
                pair_near_q[p] <= pair_q[p];
                pair_west_i[p] <= pair_near_i[p];
                pair_west_q[p] <= pair_near_q[p];
            end
        end
    endgenerate

    // total at the west end, registered again beside the subtractor
    always @(posedge spine_clk) begin
        total_i <= {pair_west_i[0][19], pair_west_i[0]} + {pair_west_i[1][19], pair_west_i[1]};
        total_q <= {pair_west_q[0][19], pair_west_q[0]} + {pair_west_q[1][19], pair_west_q[1]};
        sum_i <= total_i;
        sum_q <= total_q;
    end

endmodule
