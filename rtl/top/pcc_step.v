module pcc_step (
    input clk,
    input rst,
    input test_mode,
    input [7:0] gate_next,
    input [15:0] mu,
    input [23:0] delta,
    input [191:0] power_data,
    input [7:0] power_valid,
    output reg [127:0] step_data,
    output reg [7:0] step_valid
);

    localparam DIGITS = 8;
    localparam [4:0] STEP_HOLD = 5'd16;

    wire step_clk;

    // queue of block powers
    reg [191:0] queued_power;
    reg [7:0] pending;
    reg [2:0] issue_lane;
    reg issue;
    reg [23:0] issue_power;

    integer search;
    integer store;

    always @(*) begin
        issue = 1'b0;
        issue_lane = 3'd0;
        for (search = 7; search >= 0; search = search - 1) begin
            if (pending[search]) begin
                issue = 1'b1;
                issue_lane = search[2:0];
            end
        end
        issue_power = queued_power[issue_lane*24 +: 24];
    end

    always @(posedge step_clk) begin
        if (rst) begin
            pending <= 8'd0;
        end else begin
            pending <= (pending & ~(issue ? 8'd1 << issue_lane : 8'd0)) | power_valid;
        end
    end

    always @(posedge step_clk) begin
        for (store = 0; store < 8; store = store + 1) begin
            if (power_valid[store]) begin
                queued_power[store*24 +: 24] <= power_data[store*24 +: 24];
            end
        end
    end

    // divisor
    reg divisor_valid;
    reg [2:0] divisor_lane;
    reg [24:0] divisor;
    reg [15:0] divisor_mu;

    always @(posedge step_clk) begin
        if (rst) begin
            divisor_valid <= 1'b0;
        end else begin
            divisor_valid <= issue;
        end
    end

    always @(posedge step_clk) begin
        divisor_lane <= issue_lane;
        divisor <= {1'b0, issue_power} + {1'b0, delta};
        divisor_mu <= mu;
    end

    // saturation and divider set-up
    wire [DIGITS-1:0] stage_valid;
    wire [3*DIGITS-1:0] stage_lane;
    wire [DIGITS-1:0] stage_saturate;
    wire [25*DIGITS-1:0] stage_divisor;
    wire [27*DIGITS-1:0] stage_triple;
    wire [25*DIGITS-1:0] stage_remainder;
    wire [16*DIGITS-1:0] stage_quotient;

    reg setup_valid;
    reg [2:0] setup_lane;
    reg setup_saturate;
    reg [24:0] setup_divisor;
    reg [26:0] setup_triple;
    reg [24:0] setup_remainder;

    // mu >= P + delta covers a zero divisor and every quotient of 2^16 or more
    always @(posedge step_clk) begin
        if (rst) begin
            setup_valid <= 1'b0;
        end else begin
            setup_valid <= divisor_valid;
        end
    end

    always @(posedge step_clk) begin
        setup_lane <= divisor_lane;
        setup_saturate <= {9'd0, divisor_mu} >= divisor;
        setup_divisor <= divisor;
        setup_triple <= {2'd0, divisor} + {1'b0, divisor, 1'b0};
        setup_remainder <= {9'd0, divisor_mu};
    end

    // restoring division, two quotient bits a stage
    genvar digit;
    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_digit
            wire valid_in;
            wire [2:0] lane_in;
            wire saturate_in;
            wire [24:0] divisor_in;
            wire [26:0] triple_in;
            wire [24:0] remainder_in;
            wire [15:0] quotient_in;

            wire [27:0] shifted;
            wire [27:0] minus_one;
            wire [27:0] minus_two;
            wire [27:0] minus_three;
            wire [7:0] unused_bits;

            reg valid_q;
            reg [2:0] lane_q;
            reg saturate_q;
            reg [24:0] divisor_q;
            reg [26:0] triple_q;
            reg [24:0] remainder_q;
            reg [15:0] quotient_q;

            if (digit == 0) begin : g_first
                assign valid_in = setup_valid;
                assign lane_in = setup_lane;
                assign saturate_in = setup_saturate;
                assign divisor_in = setup_divisor;
                assign triple_in = setup_triple;
                assign remainder_in = setup_remainder;
                assign quotient_in = 16'd0;
            end else begin : g_next
                assign valid_in = stage_valid[digit-1];
                assign lane_in = stage_lane[3*(digit-1) +: 3];
                assign saturate_in = stage_saturate[digit-1];
                assign divisor_in = stage_divisor[25*(digit-1) +: 25];
                assign triple_in = stage_triple[27*(digit-1) +: 27];
                assign remainder_in = stage_remainder[25*(digit-1) +: 25];
                assign quotient_in = stage_quotient[16*(digit-1) +: 16];
            end

            assign shifted = {1'b0, remainder_in, 2'b00};
            assign minus_one = shifted - {3'd0, divisor_in};
            assign minus_two = shifted - {2'd0, divisor_in, 1'b0};
            assign minus_three = shifted - {1'b0, triple_in};
            assign unused_bits = {quotient_in[15:14], minus_one[26:25], minus_two[26:25], minus_three[26:25]};

            always @(posedge step_clk) begin
                if (rst) begin
                    valid_q <= 1'b0;
                end else begin
                    valid_q <= valid_in;
                end
            end

            always @(posedge step_clk) begin
                lane_q <= lane_in;
                saturate_q <= saturate_in;
                divisor_q <= divisor_in;
                triple_q <= triple_in;
                if (!minus_three[27]) begin
                    remainder_q <= minus_three[24:0];
                    quotient_q <= {quotient_in[13:0], 2'd3};
                end else if (!minus_two[27]) begin
                    remainder_q <= minus_two[24:0];
                    quotient_q <= {quotient_in[13:0], 2'd2};
                end else if (!minus_one[27]) begin
                    remainder_q <= minus_one[24:0];
                    quotient_q <= {quotient_in[13:0], 2'd1};
                end else begin
                    remainder_q <= shifted[24:0];
                    quotient_q <= {quotient_in[13:0], 2'd0};
                end
            end

            assign stage_valid[digit] = valid_q;
            assign stage_lane[3*digit +: 3] = lane_q;
            assign stage_saturate[digit] = saturate_q;
            assign stage_divisor[25*digit +: 25] = divisor_q;
            assign stage_triple[27*digit +: 27] = triple_q;
            assign stage_remainder[25*digit +: 25] = remainder_q;
            assign stage_quotient[16*digit +: 16] = quotient_q;
        end
    endgenerate

    // clock gate
    // The normalizer runs while any lane's gate is open or a step is in
    // flight, and for a fixed hold after, so no step is cut short and every
    // valid bit is back at 0 when the clock stops.
    wire in_flight;
    reg [4:0] step_hold;
    reg step_open;

    assign in_flight = (|power_valid) | (|pending) | divisor_valid | setup_valid | (|stage_valid) | (|step_valid);

    always @(posedge clk) begin
        if (rst | (|gate_next) | in_flight) begin
            step_hold <= STEP_HOLD;
        end else if (step_hold != 5'd0) begin
            step_hold <= step_hold - 5'd1;
        end
    end

    always @(posedge clk) begin
        step_open <= rst | (|gate_next) | in_flight | (step_hold != 5'd0);
    end

    pcc_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (step_open),
        .test_enable (test_mode),
        .gclk        (step_clk)
    );

    // outputs held per lane
    wire last_valid;
    wire [2:0] last_lane;
    wire last_saturate;
    wire [15:0] last_quotient;
    wire [76:0] unused_last_stage;

    assign last_valid = stage_valid[DIGITS-1];
    assign last_lane = stage_lane[3*(DIGITS-1) +: 3];
    assign last_saturate = stage_saturate[DIGITS-1];
    assign last_quotient = stage_quotient[16*(DIGITS-1) +: 16];
    assign unused_last_stage = {stage_divisor[25*(DIGITS-1) +: 25], stage_triple[27*(DIGITS-1) +: 27], stage_remainder[25*(DIGITS-1) +: 25]};

    // Each lane's word is written under its own decoded enable. A part
    // select at a variable offset is flattened into a shift that Verilator
    // clips to lane 0, so the flattened copy would lose lanes 1 to 7.
    integer lane;

    always @(posedge step_clk) begin
        if (rst) begin
            step_valid <= 8'd0;
            step_data <= 128'd0;
        end else begin
            step_valid <= last_valid ? 8'd1 << last_lane : 8'd0;
            for (lane = 0; lane < 8; lane = lane + 1) begin
                if (last_valid && last_lane == lane[2:0]) begin
                    step_data[lane*16 +: 16] <= last_saturate ? 16'hffff : last_quotient;
                end
            end
        end
    end

endmodule
