module lane_im3 (
    input clk,
    input rst,
    input first,
    input second,
    input step_later,
    input step_earlier,
    input power_start,
    input [23:0] ahead_near,
    input [23:0] ahead_far,
    output [24*12-1:0] basis,
    output reg [23:0] power,
    output reg power_valid
);

    localparam BASIS_LINE = 12;

    function [23:0] swap;
        input [23:0] sample;
        begin
            swap = {sample[11:0], sample[23:12]};
        end
    endfunction

    function [11:0] saturate12;
        input [14:0] value;
        begin
            if (value[14:11] == 4'b0000 || value[14:11] == 4'b1111) begin
                saturate12 = value[11:0];
            end else if (value[14]) begin
                saturate12 = 12'h800;
            end else begin
                saturate12 = 12'h7ff;
            end
        end
    endfunction

    // Boundary history, one bit per lane period: an earlier step moves two
    // samples at once, and the one that skips the far register gets its
    // basis from the spare cycle of the next lane period.
    reg earlier_1;
    reg earlier_2;
    reg earlier_3;
    reg later_1;

    always @(posedge clk) begin
        if (rst) begin
            earlier_1 <= 1'b0;
            earlier_2 <= 1'b0;
            earlier_3 <= 1'b0;
            later_1 <= 1'b0;
        end else if (second) begin
            earlier_1 <= step_earlier;
            earlier_2 <= earlier_1;
            earlier_3 <= earlier_2;
            later_1 <= step_later;
        end
    end

    // input select
    wire [23:0] operand = (first & earlier_1) ? ahead_near : ahead_far;

    // squares
    wire signed [11:0] operand_i = operand[23:12];
    wire signed [11:0] operand_q = operand[11:0];
    reg [23:0] sample_1;
    reg [22:0] square_i;
    reg [22:0] square_q;
    wire signed [23:0] product_ii = operand_i * operand_i;
    wire signed [23:0] product_qq = operand_q * operand_q;
    wire unused_square = product_ii[23] | product_qq[23];

    always @(posedge clk) begin
        sample_1 <= operand;
        square_i <= product_ii[22:0];
        square_q <= product_qq[22:0];
    end

    // energy
    wire [23:0] energy = {1'b0, square_i} + {1'b0, square_q};
    reg [23:0] sample_2;
    reg [12:0] magnitude;

    always @(posedge clk) begin
        sample_2 <= sample_1;
        magnitude <= energy[23:11];
    end

    // partial products, magnitude split at bit 7
    wire signed [11:0] sample_i = sample_2[23:12];
    wire signed [11:0] sample_q = sample_2[11:0];
    wire signed [7:0] magnitude_low = {1'b0, magnitude[6:0]};
    wire signed [6:0] magnitude_high = {1'b0, magnitude[12:7]};
    reg signed [19:0] low_i;
    reg signed [19:0] low_q;
    reg signed [18:0] high_i;
    reg signed [18:0] high_q;

    always @(posedge clk) begin
        low_i <= sample_i * magnitude_low;
        low_q <= sample_q * magnitude_low;
        high_i <= sample_i * magnitude_high;
        high_q <= sample_q * magnitude_high;
    end

    // scale and saturate
    wire signed [25:0] cube_i = {{6{low_i[19]}}, low_i} + {high_i, 7'd0};
    wire signed [25:0] cube_q = {{6{low_q[19]}}, low_q} + {high_q, 7'd0};
    wire unused_cube = ^{cube_i[10:0], cube_q[10:0]};
    wire [23:0] basis_new = {saturate12(cube_i[25:11]), saturate12(cube_q[25:11])};

    // Basis line aligned with the tap line. The basis of a sample is ready
    // when it enters tap 0, except around an earlier step, where it goes
    // straight to tap 1 or is written one cycle after the shift.
    reg [23:0] basis_reg [0:BASIS_LINE-1];
    reg [23:0] basis_spare;
    wire direct = step_earlier | earlier_1 | earlier_2;

    always @(posedge clk) begin
        if (second & step_later) begin
            basis_spare <= basis_new;
        end
    end

    genvar p;
    generate
        for (p = 0; p < BASIS_LINE; p = p + 1) begin : gen_basis
            localparam EXCHANGED = (p == 1) || (p == 2) || (p >= 10);
            wire [23:0] natural = EXCHANGED ? swap(basis_reg[p]) : basis_reg[p];
            if (p == 0) begin : gen_first
                always @(posedge clk) begin
                    if (second & ~step_later) begin
                        basis_reg[p] <= later_1 ? basis_spare : basis_new;
                    end else if (first & earlier_3) begin
                        basis_reg[p] <= basis_new;
                    end
                end
            end else if (p == 1) begin : gen_second
                always @(posedge clk) begin
                    if (second) begin
                        if (step_later) begin
                            basis_reg[p] <= natural;
                        end else if (direct) begin
                            basis_reg[p] <= basis_new;
                        end else begin
                            basis_reg[p] <= gen_basis[0].natural;
                        end
                    end else if (first) begin
                        basis_reg[p] <= swap(basis_reg[p]);
                    end
                end
            end else begin : gen_rest
                wire [23:0] shift_two;
                if (p == 2) begin : gen_two
                    assign shift_two = gen_basis[0].natural;
                end else begin : gen_more
                    assign shift_two = gen_basis[p-2].natural;
                end
                always @(posedge clk) begin
                    if (second) begin
                        basis_reg[p] <= step_later ? natural : (step_earlier ? shift_two : gen_basis[p-1].natural);
                    end else if (first & EXCHANGED) begin
                        basis_reg[p] <= swap(basis_reg[p]);
                    end
                end
            end
            assign basis[24*p+23:24*p] = basis_reg[p];
        end
    endgenerate

    // block power of tap 0, energies carried with the ahead and tap samples
    reg [23:0] energy_near;
    reg [23:0] energy_tap;
    reg [28:0] power_sum;

    always @(posedge clk) begin
        if (second & ~step_later) begin
            energy_near <= energy;
            energy_tap <= (step_earlier | earlier_1) ? energy : energy_near;
        end else if (first & earlier_2) begin
            energy_near <= energy;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            power_sum <= 29'd0;
            power_valid <= 1'b0;
        end else begin
            power_valid <= power_start;
            if (first) begin
                power_sum <= (power_start ? 29'd0 : power_sum) + {5'd0, energy_tap};
            end
        end
    end

    always @(posedge clk) begin
        if (power_start) begin
            power <= power_sum[28:5];
        end
    end

endmodule
