module lane_fir #(
    parameter TAPS = 6
) (
    input clk,
    input rst,
    input first,
    input mute,
    input [24*TAPS-1:0] samples_next,
    input [47:0] basis,
    input [36*(TAPS+2)-1:0] coefficients,
    output reg [17:0] replica_i,
    output reg [17:0] replica_q
);

    localparam TERMS = TAPS + 2;

    // The window's taps are copied into local operand registers from the
    // same next values, so the multipliers get the whole cycle after the
    // route from the window.
    reg [23:0] operand_tap [0:TAPS-1];

    genvar k;
    generate
        for (k = 0; k < TAPS; k = k + 1) begin : gen_operand
            always @(posedge clk) begin
                operand_tap[k] <= samples_next[24*k+23:24*k];
            end
        end
    endgenerate

    // Operands arrive with I and Q exchanged in the second cycle, so each
    // multiplier gives real-part terms in the first cycle and imaginary-part
    // terms in the second. Each product is formed as two halves of the sample.
    reg signed [24:0] low_a [0:TERMS-1];
    reg signed [23:0] high_a [0:TERMS-1];
    reg signed [24:0] low_b [0:TERMS-1];
    reg signed [23:0] high_b [0:TERMS-1];

    generate
        for (k = 0; k < TERMS; k = k + 1) begin : gen_term
            wire [23:0] operand;
            if (k < TAPS) begin : gen_fir
                assign operand = operand_tap[k];
            end else begin : gen_im3
                assign operand = basis[24*(k-TAPS)+23:24*(k-TAPS)];
            end
            wire signed [17:0] coef_i = coefficients[36*k+17:36*k];
            wire signed [17:0] coef_q = coefficients[36*k+35:36*k+18];
            wire signed [6:0] a_low = {1'b0, operand[17:12]};
            wire signed [5:0] a_high = operand[23:18];
            wire signed [6:0] b_low = {1'b0, operand[5:0]};
            wire signed [5:0] b_high = operand[11:6];
            always @(posedge clk) begin
                low_a[k] <= coef_i * a_low;
                high_a[k] <= coef_i * a_high;
                low_b[k] <= coef_q * b_low;
                high_b[k] <= coef_q * b_high;
            end
        end
    endgenerate

    // column sums in two groups of terms
    localparam SPLIT = TERMS / 2;

    reg signed [28:0] part_low_a [0:1];
    reg signed [27:0] part_high_a [0:1];
    reg signed [28:0] part_low_b [0:1];
    reg signed [27:0] part_high_b [0:1];
    reg signed [28:0] next_low_a [0:1];
    reg signed [27:0] next_high_a [0:1];
    reg signed [28:0] next_low_b [0:1];
    reg signed [27:0] next_high_b [0:1];
    integer g;
    integer j;

    always @(*) begin
        for (g = 0; g < 2; g = g + 1) begin
            next_low_a[g] = 29'sd0;
            next_high_a[g] = 28'sd0;
            next_low_b[g] = 29'sd0;
            next_high_b[g] = 28'sd0;
        end
        for (j = 0; j < TERMS; j = j + 1) begin
            g = (j < SPLIT) ? 0 : 1;
            next_low_a[g] = next_low_a[g] + {{4{low_a[j][24]}}, low_a[j]};
            next_high_a[g] = next_high_a[g] + {{4{high_a[j][23]}}, high_a[j]};
            next_low_b[g] = next_low_b[g] + {{4{low_b[j][24]}}, low_b[j]};
            next_high_b[g] = next_high_b[g] + {{4{high_b[j][23]}}, high_b[j]};
        end
    end

    always @(posedge clk) begin
        for (g = 0; g < 2; g = g + 1) begin
            part_low_a[g] <= next_low_a[g];
            part_high_a[g] <= next_high_a[g];
            part_low_b[g] <= next_low_b[g];
            part_high_b[g] <= next_high_b[g];
        end
    end

    // both groups and both halves of the sample
    wire signed [35:0] low_a_sum = {{7{part_low_a[0][28]}}, part_low_a[0]} + {{7{part_low_a[1][28]}}, part_low_a[1]};
    wire signed [35:0] high_a_sum = {{2{part_high_a[0][27]}}, part_high_a[0], 6'd0} + {{2{part_high_a[1][27]}}, part_high_a[1], 6'd0};
    wire signed [35:0] low_b_sum = {{7{part_low_b[0][28]}}, part_low_b[0]} + {{7{part_low_b[1][28]}}, part_low_b[1]};
    wire signed [35:0] high_b_sum = {{2{part_high_b[0][27]}}, part_high_b[0], 6'd0} + {{2{part_high_b[1][27]}}, part_high_b[1], 6'd0};
    reg signed [35:0] total_a;
    reg signed [35:0] total_b;

    always @(posedge clk) begin
        total_a <= low_a_sum + high_a_sum;
        total_b <= low_b_sum + high_b_sum;
    end

    // Real-part terms reach total_a and total_b in the second cycle of a
    // lane period. Each of the last two stages has its own copy of that
    // phase to keep the select local.
    reg real_part;
    reg imaginary_part;

    always @(posedge clk) begin
        if (rst) begin
            real_part <= 1'b0;
            imaginary_part <= 1'b0;
        end else begin
            real_part <= first;
            imaginary_part <= first;
        end
    end

    reg signed [35:0] total;

    always @(posedge clk) begin
        total <= real_part ? total_a - total_b : total_a + total_b;
    end

    // scale and saturate
    wire [35:0] total_bits = total;
    wire unused_total = ^total_bits[11:0];
    wire fits = (total_bits[35:29] == 7'h00) || (total_bits[35:29] == 7'h7f);
    wire [17:0] saturated = fits ? total_bits[29:12] : (total_bits[35] ? 18'h20000 : 18'h1ffff);
    reg [17:0] held_i;

    always @(posedge clk) begin
        if (imaginary_part) begin
            replica_i <= mute ? 18'd0 : held_i;
            replica_q <= mute ? 18'd0 : saturated;
        end else begin
            held_i <= saturated;
        end
    end

endmodule
