module lane_coef #(
    parameter TAPS = 6
) (
    input clk,
    input rst,
    input boundary,
    input step_later,
    input step_earlier,
    input clear,
    input activate,
    input [36*(TAPS+2)-1:0] pending,
    input pending_valid,
    input [4:0] read_index,
    output [36*(TAPS+2)-1:0] coefficients,
    output [35:0] candidate_first,
    output [35:0] candidate_last,
    output reg [17:0] read_data
);

    localparam TERMS = TAPS + 2;
    localparam ELEMENTS = 2 * TERMS;
    localparam integer IM3_BASE = 16;

    reg [17:0] coef [0:ELEMENTS-1];
    wire [17:0] source [0:ELEMENTS-1];
    wire [17:0] shifted [0:ELEMENTS-1];

    // set being loaded
    genvar e;
    generate
        for (e = 0; e < ELEMENTS; e = e + 1) begin : gen_source
            assign source[e] = pending_valid ? pending[18*e+17:18*e] : coef[e];
            assign coefficients[18*e+17:18*e] = coef[e];
        end
    endgenerate

    assign candidate_first = {source[1], source[0]};
    assign candidate_last = {source[2*TAPS-1], source[2*TAPS-2]};

    // delay step shift, vacated tap zeroed
    genvar t;
    generate
        for (t = 0; t < TAPS; t = t + 1) begin : gen_fir_shift
            wire [35:0] below;
            wire [35:0] above;
            if (t > 0) begin : gen_below
                assign below = {source[2*t-1], source[2*t-2]};
            end else begin : gen_first
                assign below = 36'd0;
            end
            if (t < TAPS - 1) begin : gen_above
                assign above = {source[2*t+3], source[2*t+2]};
            end else begin : gen_last
                assign above = 36'd0;
            end
            wire [35:0] moved = step_later ? above : (step_earlier ? below : {source[2*t+1], source[2*t]});
            assign shifted[2*t] = moved[17:0];
            assign shifted[2*t+1] = moved[35:18];
        end
    endgenerate

    localparam IM0 = 2 * TAPS;
    localparam IM1 = 2 * TAPS + 2;

    assign shifted[IM0] = step_later ? source[IM1] : (step_earlier ? 18'd0 : source[IM0]);
    assign shifted[IM0+1] = step_later ? source[IM1+1] : (step_earlier ? 18'd0 : source[IM0+1]);
    assign shifted[IM1] = step_later ? 18'd0 : (step_earlier ? source[IM0] : source[IM1]);
    assign shifted[IM1+1] = step_later ? 18'd0 : (step_earlier ? source[IM0+1] : source[IM1+1]);

    // active set
    integer i;

    always @(posedge clk) begin
        for (i = 0; i < ELEMENTS; i = i + 1) begin
            if (rst | activate | (boundary & clear)) begin
                coef[i] <= 18'd0;
            end else if (boundary) begin
                coef[i] <= shifted[i];
            end
        end
    end

    // readback
    reg [4:0] index_q;
    reg [17:0] selected;

    always @(*) begin
        selected = 18'd0;
        for (i = 0; i < ELEMENTS; i = i + 1) begin
            if (i < 2 * TAPS) begin
                if ({27'd0, index_q} == i) begin
                    selected = coef[i];
                end
            end else begin
                if ({27'd0, index_q} == i - 2 * TAPS + IM3_BASE) begin
                    selected = coef[i];
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            index_q <= 5'd0;
            read_data <= 18'd0;
        end else begin
            index_q <= read_index;
            read_data <= selected;
        end
    end

endmodule
