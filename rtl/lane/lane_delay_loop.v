module lane_delay_loop (
    input clk,
    input rst,
    input boundary_lead3,
    input boundary_lead2,
    input boundary_lead1,
    input boundary,
    input active,
    input loop_enable,
    input [15:0] threshold,
    input [3:0] hold,
    input write_valid,
    input [10:0] write_value,
    input [35:0] candidate_first,
    input [35:0] candidate_last,
    output reg [10:0] delay,
    output lookahead,
    output [10:0] jump_delay,
    output reg step_later,
    output reg step_earlier,
    output reg jump,
    output reg clear,
    output reg at_min,
    output reg at_max
);

    // The smallest delay at which every word is read after it is complete,
    // and the largest at which every word is read before any of its
    // positions is given to a new sample.
    localparam [10:0] D_MIN = 11'd17;
    localparam [10:0] D_MAX = 11'd1284;

    function [17:0] magnitude;
        input [17:0] value;
        begin
            magnitude = value[17] ? 18'd0 - value : value;
        end
    endfunction

    // ring write, clamped
    reg [10:0] request;
    reg request_valid;
    reg write_last;
    wire [10:0] clamped = (write_value < D_MIN) ? D_MIN : ((write_value > D_MAX) ? D_MAX : write_value);

    always @(posedge clk) begin
        if (rst) begin
            request <= D_MIN;
            write_last <= 1'b0;
        end else begin
            write_last <= write_valid;
            if (write_valid) begin
                request <= clamped;
            end
        end
    end

    assign jump_delay = request_valid ? request : delay;

    // tap energies
    reg [18:0] early;
    reg [18:0] late;
    reg vote_earlier;
    reg vote_later;

    always @(posedge clk) begin
        if (rst) begin
            early <= 19'd0;
            late <= 19'd0;
            vote_earlier <= 1'b0;
            vote_later <= 1'b0;
        end else begin
            if (boundary_lead3) begin
                early <= {1'b0, magnitude(candidate_first[17:0])} + {1'b0, magnitude(candidate_first[35:18])};
                late <= {1'b0, magnitude(candidate_last[17:0])} + {1'b0, magnitude(candidate_last[35:18])};
            end
            if (boundary_lead2) begin
                vote_earlier <= {1'b0, early} > {1'b0, late} + {4'd0, threshold};
                vote_later <= {1'b0, late} > {1'b0, early} + {4'd0, threshold};
            end
        end
    end

    // run of votes and the decision for the coming boundary
    reg [3:0] run_count;
    reg run_earlier;
    reg [10:0] delay_next;

    // A write that lands two cycles before the boundary changed the request
    // after the jump target was formed, so it waits for the next boundary.
    wire take_write = request_valid & ~write_last;
    wire voting = active & loop_enable & (vote_earlier | vote_later);
    wire same_run = (run_count != 4'd0) & (run_earlier == vote_earlier);
    wire [3:0] count_next = same_run ? run_count + 4'd1 : 4'd1;
    wire run_done = count_next >= hold;
    wire room_later = delay < D_MAX;
    wire room_earlier = delay > D_MIN;

    always @(posedge clk) begin
        if (rst) begin
            request_valid <= 1'b0;
            run_count <= 4'd0;
            run_earlier <= 1'b0;
            step_later <= 1'b0;
            step_earlier <= 1'b0;
            jump <= 1'b0;
            clear <= 1'b0;
            at_min <= 1'b0;
            at_max <= 1'b0;
            delay_next <= D_MIN;
            delay <= D_MIN;
        end else begin
            step_later <= 1'b0;
            step_earlier <= 1'b0;
            jump <= 1'b0;
            clear <= 1'b0;
            if (boundary_lead1) begin
                delay_next <= delay;
                if (take_write) begin
                    request_valid <= 1'b0;
                    delay_next <= request;
                    jump <= 1'b1;
                    clear <= 1'b1;
                    run_count <= 4'd0;
                    at_min <= 1'b0;
                    at_max <= 1'b0;
                end else if (~active) begin
                    // an inactive lane resynchronizes its window at every boundary
                    jump <= 1'b1;
                    run_count <= 4'd0;
                    at_min <= 1'b0;
                    at_max <= 1'b0;
                end else if (~voting) begin
                    run_count <= 4'd0;
                    at_min <= 1'b0;
                    at_max <= 1'b0;
                end else if (~run_done) begin
                    run_count <= count_next;
                    run_earlier <= vote_earlier;
                    at_min <= at_min & vote_earlier;
                    at_max <= at_max & vote_later;
                end else begin
                    run_count <= 4'd0;
                    if (vote_later & room_later) begin
                        step_later <= 1'b1;
                        delay_next <= delay + 11'd1;
                        at_min <= 1'b0;
                        at_max <= 1'b0;
                    end else if (vote_earlier & room_earlier) begin
                        step_earlier <= 1'b1;
                        delay_next <= delay - 11'd1;
                        at_min <= 1'b0;
                        at_max <= 1'b0;
                    end else begin
                        at_min <= vote_earlier;
                        at_max <= vote_later;
                    end
                end
            end
            if (boundary) begin
                delay <= delay_next;
            end
            if (write_valid) begin
                request_valid <= 1'b1;
            end
        end
    end

    wire [10:0] delay_after = boundary ? delay_next : delay;
    assign lookahead = delay_after > D_MIN;

endmodule
