module pcc_rx (
    input  wire        clk,
    input  wire        rst,
    input  wire [11:0] rx_i,
    input  wire [11:0] rx_q,
    input  wire        rx_valid,
    input  wire        rx_window,
    input  wire [20:0] sum_i,
    input  wire [20:0] sum_q,
    output reg         rx_valid_q,
    output reg  [11:0] cancel_i,
    output reg  [11:0] cancel_q,
    output reg         cancel_valid,
    output wire [13:0] error_i,
    output wire [13:0] error_q,
    output wire        error_valid,
    output wire        error_load,
    output wire        overload_set
);

    function [11:0] saturate_12;
        input [17:0] value;
        begin
            if (value[17:11] == {7{value[17]}}) begin
                saturate_12 = value[11:0];
            end else begin
                saturate_12 = {value[17], {11{~value[17]}}};
            end
        end
    endfunction

    function [13:0] saturate_14;
        input [17:0] value;
        begin
            if (value[17:13] == {5{value[17]}}) begin
                saturate_14 = value[13:0];
            end else begin
                saturate_14 = {value[17], {13{~value[17]}}};
            end
        end
    endfunction

    reg [11:0] rx_i_q;
    reg [11:0] rx_q_q;

    // input registers
    always @(posedge clk) begin
        rx_i_q <= rx_i;
        rx_q_q <= rx_q;
    end

    always @(posedge clk) begin
        if (rst) begin
            rx_valid_q <= 1'b0;
        end else begin
            rx_valid_q <= rx_valid;
        end
    end

    // rounding constant 8 sits in the zero bits below the shifted sample
    wire [21:0] difference_i = {{6{rx_i_q[11]}}, rx_i_q, 4'b1000} - {sum_i[20], sum_i};
    wire [21:0] difference_q = {{6{rx_q_q[11]}}, rx_q_q, 4'b1000} - {sum_q[20], sum_q};

    wire [17:0] full_i = difference_i[21:4];
    wire [17:0] full_q = difference_q[21:4];
    wire [7:0] unused_fraction = {difference_i[3:0], difference_q[3:0]};

    wire accept = rx_valid_q & rx_window;

    // a clipped sample's error goes out as an empty sample's
    wire overload_i = (rx_i_q == 12'h800) | (rx_i_q == 12'h7ff);
    wire overload_q = (rx_q_q == 12'h800) | (rx_q_q == 12'h7ff);
    wire overload = overload_i | overload_q;

    // output registers
    always @(posedge clk) begin
        if (rx_window) begin
            cancel_i <= saturate_12(full_i);
            cancel_q <= saturate_12(full_q);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            cancel_valid <= 1'b0;
        end else begin
            cancel_valid <= accept;
        end
    end

    assign error_i = saturate_14(full_i);
    assign error_q = saturate_14(full_q);
    assign error_valid = accept & ~overload;
    assign overload_set = accept & overload;
    assign error_load = rx_window;

endmodule
