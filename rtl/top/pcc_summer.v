module pcc_summer (
    input  wire         clk,
    input  wire         rst,
    input  wire [143:0] replica_i,
    input  wire [143:0] replica_q,
    input  wire [7:0]   lane_active,
    input  wire [7:0]   gate_open,
    output reg  [20:0]  sum_i,
    output reg  [20:0]  sum_q
);

    reg [17:0] capture_i [0:7];
    reg [17:0] capture_q [0:7];
    reg [18:0] column_i [0:3];
    reg [18:0] column_q [0:3];
    reg [19:0] pair_i [0:1];
    reg [19:0] pair_q [0:1];
    reg [19:0] pair_near_i [0:1];
    reg [19:0] pair_near_q [0:1];
    reg [19:0] pair_west_i [0:1];
    reg [19:0] pair_west_q [0:1];
    reg [20:0] total_i;
    reg [20:0] total_q;

    // Disabled lanes are captured as zero while their gate is still open,
    // and during the core reset, so a closed column holds a zero sum.
    genvar l;
    generate
        for (l = 0; l < 8; l = l + 1) begin : gen_lane
            always @(posedge clk) begin
                if (gate_open[l] | rst) begin
                    capture_i[l] <= lane_active[l] ? replica_i[18*l+17:18*l] : 18'd0;
                    capture_q[l] <= lane_active[l] ? replica_q[18*l+17:18*l] : 18'd0;
                end
            end
        end
    endgenerate

    // north and south lane of each column
    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : gen_column
            always @(posedge clk) begin
                if (gate_open[c] | gate_open[c+4] | rst) begin
                    column_i[c] <= {capture_i[c][17], capture_i[c]} + {capture_i[c+4][17], capture_i[c+4]};
                    column_q[c] <= {capture_q[c][17], capture_q[c]} + {capture_q[c+4][17], capture_q[c+4]};
                end
            end
        end
    endgenerate

    // pairs of columns, then two spine stages toward the west end
    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : gen_pair
            always @(posedge clk) begin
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
    always @(posedge clk) begin
        total_i <= {pair_west_i[0][19], pair_west_i[0]} + {pair_west_i[1][19], pair_west_i[1]};
        total_q <= {pair_west_q[0][19], pair_west_q[0]} + {pair_west_q[1][19], pair_west_q[1]};
        sum_i <= total_i;
        sum_q <= total_q;
    end

endmodule
