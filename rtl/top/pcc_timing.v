module pcc_timing (
    input  wire        clk,
    input  wire        rst,
    input  wire        rx_valid_q,
    input  wire        fifo_running,
    input  wire [3:0]  column_open,
    output wire        rx_window,
    output reg         rx_phase_error,
    output reg         fifo_rd_en,
    output reg         sample_load,
    output reg         sample_read,
    output reg  [10:0] sample_position,
    output reg         lane_strobe_early,
    output reg  [3:0]  column_sample_strobe,
    output reg  [3:0]  column_block_strobe,
    output reg  [43:0] column_position
);

    // {word, slot} position, slot 0..4, so it wraps at 1,280
    function [10:0] next_position;
        input [10:0] position;
        begin
            if (position[2:0] == 3'd4) begin
                next_position = {position[10:3] + 8'd1, 3'd0};
            end else begin
                next_position = {position[10:3], position[2:0] + 3'd1};
            end
        end
    endfunction

    reg        locked;
    reg        odd;
    reg [10:0] lane_position_early;
    reg [4:0]  lane_block_count;
    reg        odd_before_start;

    wire lock_now = rx_valid_q & ~locked;
    wire period_start = locked & ~odd;

    assign rx_window = ~locked | ~odd;

    // phase lock
    always @(posedge clk) begin
        if (rst) begin
            locked <= 1'b0;
            odd <= 1'b0;
        end else begin
            locked <= locked | rx_valid_q;
            odd <= lock_now | ~odd;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            rx_phase_error <= 1'b0;
        end else if (rx_valid_q & locked & odd) begin
            rx_phase_error <= 1'b1;
        end
    end

    // Before the lock the fifo is read at the free-running phase and the
    // entries are dropped, so it never overflows. When the lock moves the
    // read phase, the read is moved in the direction that gives the fifo the
    // latency it would have had if reading had started in the locked phase,
    // so the reference latency does not depend on when the lock came.
    always @(posedge clk) begin
        if (rst) begin
            odd_before_start <= 1'b0;
        end else if (~fifo_running) begin
            odd_before_start <= odd;
        end
    end

    // fifo read and history samples
    always @(posedge clk) begin
        if (rst) begin
            fifo_rd_en <= 1'b0;
            sample_load <= 1'b0;
            sample_read <= 1'b0;
            sample_position <= 11'd0;
        end else begin
            fifo_rd_en <= odd & fifo_running & ~(lock_now & ~odd_before_start);
            sample_load <= period_start;
            sample_read <= fifo_rd_en;
            if (period_start) begin
                sample_position <= next_position(sample_position);
            end
        end
    end

    // lane timing, one cycle ahead of the lane ports
    // Lane period m starts two cycles before the receive input register
    // holds sample m, so the first lane period after the lock is period 2.
    always @(posedge clk) begin
        if (rst) begin
            lane_strobe_early <= 1'b0;
            lane_position_early <= 11'd2;
            lane_block_count <= 5'd2;
        end else begin
            lane_strobe_early <= lock_now | period_start;
            if (period_start) begin
                lane_position_early <= next_position(lane_position_early);
                lane_block_count <= lane_block_count + 5'd1;
            end
        end
    end

    // column registers driving the lane ports
    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : gen_column
            always @(posedge clk) begin
                if (rst | ~column_open[c]) begin
                    column_sample_strobe[c] <= 1'b0;
                    column_block_strobe[c] <= 1'b0;
                    column_position[11*c+10:11*c] <= 11'd0;
                end else begin
                    column_sample_strobe[c] <= lane_strobe_early;
                    column_block_strobe[c] <= lane_strobe_early & (lane_block_count == 5'd0);
                    column_position[11*c+10:11*c] <= lane_position_early;
                end
            end
        end
    endgenerate

endmodule
