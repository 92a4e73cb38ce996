module lane_window #(
    parameter TAPS = 6,
    parameter LINE = TAPS + 9
) (
    input clk,
    input rst,
    input first,
    input second,
    input [10:0] write_position,
    input [119:0] read_data,
    input step_later,
    input step_earlier,
    input jump,
    input [10:0] jump_delay,
    input lookahead,
    output reg hist_rd_en,
    output reg [7:0] hist_rd_addr,
    output [24*LINE-1:0] line,
    output [24*TAPS-1:0] line_next,
    output [23:0] ahead_near,
    output [23:0] ahead_far
);

    // The jump target is the sample that enters the far ahead register one
    // lane period after the boundary, 11 samples past the write position
    // seen two cycles before the boundary.
    localparam [11:0] JUMP_OFFSET = 12'd11;
    localparam [11:0] HISTORY = 12'd1280;
    localparam [13:0] DIVIDE_BY_FIVE = 14'd3277;

    function [23:0] slot_sample;
        input [119:0] word;
        input [2:0] slot;
        begin
            case (slot)
                3'd0: slot_sample = word[23:0];
                3'd1: slot_sample = word[47:24];
                3'd2: slot_sample = word[71:48];
                3'd3: slot_sample = word[95:72];
                default: slot_sample = word[119:96];
            endcase
        end
    endfunction

    function [23:0] swap;
        input [23:0] sample;
        begin
            swap = {sample[11:0], sample[23:12]};
        end
    endfunction

    reg [7:0] read_word;
    reg [2:0] read_slot;
    reg [7:0] tag [0:1];
    reg [1:0] tag_valid;
    reg [1:0] data_valid;
    reg [119:0] buffer [0:1];
    reg [2:0] issue_valid;
    reg [7:0] issue_word [0:2];
    reg [23:0] near;
    reg [23:0] far;
    reg [23:0] tap [0:LINE-1];
    reg [10:0] target_linear;
    reg [7:0] target_word;
    reg [2:0] target_slot;

    // stream samples at the read pointer
    wire entry = read_word[0];
    wire [7:0] word_after = read_word + 8'd1;
    wire current_ok = tag_valid[entry] & data_valid[entry] & (tag[entry] == read_word);
    wire following_ok = tag_valid[~entry] & data_valid[~entry] & (tag[~entry] == word_after);
    wire [2:0] slot_after = read_slot + 3'd1;
    wire [23:0] stream0 = current_ok ? slot_sample(buffer[entry], read_slot) : 24'd0;
    wire [23:0] stream_within = current_ok ? slot_sample(buffer[entry], slot_after) : 24'd0;
    wire [23:0] stream_crossing = following_ok ? buffer[~entry][23:0] : 24'd0;
    wire [23:0] stream1 = (read_slot == 3'd4) ? stream_crossing : stream_within;

    // The read pointer after a later step, no step and an earlier step, and
    // whether the buffer holds each word and the one after it, are
    // registered in the first cycle of the lane period. The pointer and the
    // tags change only at the end of the second, where the step chooses.
    reg [7:0] candidate_word [0:2];
    reg [7:0] candidate_after [0:2];
    reg [2:0] candidate_slot [0:2];
    reg [2:0] candidate_held;
    reg [2:0] candidate_after_held;

    genvar a;
    generate
        for (a = 0; a < 3; a = a + 1) begin : gen_candidate
            localparam [3:0] ADVANCE = a;
            wire [3:0] slot_sum = {1'b0, read_slot} + ADVANCE;
            wire wrap = slot_sum >= 4'd5;
            wire [3:0] slot_wrapped = wrap ? slot_sum - 4'd5 : slot_sum;
            wire unused_slot = slot_wrapped[3];
            wire [7:0] word = read_word + {7'd0, wrap};
            wire [7:0] after = word + 8'd1;
            always @(posedge clk) begin
                if (rst) begin
                    candidate_word[a] <= 8'd0;
                    candidate_after[a] <= 8'd0;
                    candidate_slot[a] <= 3'd0;
                    candidate_held[a] <= 1'b0;
                    candidate_after_held[a] <= 1'b0;
                end else begin
                    candidate_word[a] <= word;
                    candidate_after[a] <= after;
                    candidate_slot[a] <= slot_wrapped[2:0];
                    candidate_held[a] <= tag_valid[word[0]] & (tag[word[0]] == word);
                    candidate_after_held[a] <= tag_valid[~word[0]] & (tag[~word[0]] == after);
                end
            end
        end
    endgenerate

    // read pointer after the line shift
    wire [7:0] word_advanced = step_later ? candidate_word[0] : (step_earlier ? candidate_word[2] : candidate_word[1]);
    wire [7:0] after_advanced = step_later ? candidate_after[0] : (step_earlier ? candidate_after[2] : candidate_after[1]);
    wire [2:0] slot_advanced = step_later ? candidate_slot[0] : (step_earlier ? candidate_slot[2] : candidate_slot[1]);
    wire held_advanced = step_later ? candidate_held[0] : (step_earlier ? candidate_held[2] : candidate_held[1]);
    wire after_held_advanced = step_later ? candidate_after_held[0] : (step_earlier ? candidate_after_held[2] : candidate_after_held[1]);

    // A jump to the position the pointer reaches anyway keeps the buffer and
    // the line, so a resynchronization of a window in step costs nothing.
    wire relocate = jump & ((target_word != word_advanced) | (target_slot != slot_advanced));
    wire [2:0] slot_next = relocate ? target_slot : slot_advanced;
    wire [7:0] word_next = relocate ? target_word : word_advanced;

    // word fetch, one per lane period at most
    wire next_held = ~relocate & held_advanced;
    wire after_held = ~relocate & after_held_advanced;
    wire [2:0] trigger_slot = lookahead ? 3'd3 : 3'd4;
    wire fetch_current = ~next_held;
    wire fetch_after = next_held & ~after_held & (slot_next >= trigger_slot);
    wire fetch = second & (fetch_current | fetch_after);
    wire [7:0] fetch_word = fetch_current ? word_next : after_advanced;
    wire fetch_entry = fetch_word[0];
    wire arrive_entry = issue_word[2][0];
    wire arrive_ok = issue_valid[2] & tag_valid[arrive_entry] & (tag[arrive_entry] == issue_word[2]);

    always @(posedge clk) begin
        if (rst) begin
            read_word <= 8'd0;
            read_slot <= 3'd0;
            tag_valid <= 2'b00;
            data_valid <= 2'b00;
            issue_valid <= 3'b000;
            hist_rd_en <= 1'b0;
            hist_rd_addr <= 8'd0;
        end else begin
            hist_rd_en <= fetch;
            issue_valid <= {issue_valid[1:0], fetch};
            if (fetch) begin
                hist_rd_addr <= fetch_word;
            end
            if (second) begin
                read_word <= word_next;
                read_slot <= slot_next;
            end
            if (arrive_ok) begin
                data_valid[arrive_entry] <= 1'b1;
            end
            if (second & relocate) begin
                tag_valid <= 2'b00;
                data_valid <= 2'b00;
            end
            if (fetch) begin
                tag_valid[fetch_entry] <= 1'b1;
                data_valid[fetch_entry] <= 1'b0;
            end
        end
    end

    // buffer
    always @(posedge clk) begin
        issue_word[0] <= fetch_word;
        issue_word[1] <= issue_word[0];
        issue_word[2] <= issue_word[1];
        if (fetch) begin
            tag[fetch_entry] <= fetch_word;
        end
        if (arrive_ok) begin
            buffer[arrive_entry] <= read_data;
        end
    end

    // jump target
    wire [10:0] write_linear = {1'b0, write_position[10:3], 2'b00} + {3'd0, write_position[10:3]} + {8'd0, write_position[2:0]};
    wire [11:0] target_difference = {1'b0, write_linear} + JUMP_OFFSET - {1'b0, jump_delay};
    wire [11:0] target_wrapped = target_difference[11] ? target_difference + HISTORY : target_difference;
    wire [24:0] target_product = target_linear * DIVIDE_BY_FIVE;
    wire [7:0] target_quotient = target_product[21:14];
    wire [10:0] target_remainder = target_linear - ({1'b0, target_quotient, 2'b00} + {3'd0, target_quotient});
    wire unused_target = ^{target_wrapped[11], target_product[24:22], target_product[13:0], target_remainder[10:3]};

    always @(posedge clk) begin
        target_linear <= target_wrapped[10:0];
        target_word <= target_quotient;
        target_slot <= target_remainder[2:0];
    end

    // ahead registers
    always @(posedge clk) begin
        if (second & ~step_later) begin
            if (relocate) begin
                near <= 24'd0;
                far <= 24'd0;
            end else if (step_earlier) begin
                near <= stream0;
                far <= stream1;
            end else begin
                near <= far;
                far <= stream0;
            end
        end
    end

    // Positions read by a multiplier hold I and Q exchanged in the second
    // cycle of a lane period, so the multipliers need no operand select.
    genvar p;
    generate
        for (p = 0; p < LINE; p = p + 1) begin : gen_tap
            localparam EXCHANGED = (p < TAPS) || (p >= 9);
            wire [23:0] natural = EXCHANGED ? swap(tap[p]) : tap[p];
            wire [23:0] shift_one;
            wire [23:0] shift_two;
            if (p == 0) begin : gen_first
                assign shift_one = near;
                assign shift_two = far;
            end else if (p == 1) begin : gen_second
                assign shift_one = gen_tap[p-1].natural;
                assign shift_two = near;
            end else begin : gen_rest
                assign shift_one = gen_tap[p-1].natural;
                assign shift_two = gen_tap[p-2].natural;
            end
            wire [23:0] shifted = step_later ? natural : (step_earlier ? shift_two : shift_one);
            wire [23:0] held = (first & EXCHANGED) ? swap(tap[p]) : tap[p];
            wire [23:0] tap_next = second ? shifted : held;
            always @(posedge clk) begin
                tap[p] <= tap_next;
            end
            assign line[24*p+23:24*p] = tap[p];
            if (p < TAPS) begin : gen_fir_next
                assign line_next[24*p+23:24*p] = tap_next;
            end
        end
    endgenerate

    assign ahead_near = near;
    assign ahead_far = far;

endmodule
