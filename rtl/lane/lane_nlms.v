module lane_nlms #(
    parameter TAPS = 6
) (
    input clk,
    input rst,
    input test_mode,
    input first,
    input second,
    input error_start,
    input [13:0] error_i,
    input [13:0] error_q,
    input error_valid,
    input [24*TAPS-1:0] regressors,
    input [47:0] basis_regressors,
    input [15:0] step,
    input step_valid,
    input power_valid,
    input adapt_enable,
    input active,
    input boundary,
    input discard,
    input discard_next,
    input [36*(TAPS+2)-1:0] coefficients,
    output [36*(TAPS+2)-1:0] pending,
    output reg pending_valid,
    output reg adapting
);

    localparam TERMS = TAPS + 2;

    // Complex taps updated per cycle. Ten taps take two at a time, or a step
    // that arrives at its latest would leave the last tap unwritten at the
    // boundary that loads the set.
    localparam PAIRS = (TERMS > 9) ? 2 : 1;
    localparam ISSUES = TERMS / PAIRS;
    localparam integer LAST_ISSUE = ISSUES - 1;

    // adaptation clock gate
    reg gate_enable;
    reg apply_last;
    reg gradient_ready;
    reg step_ready;
    reg updating;
    reg [2:0] update_valid;
    wire gclk;
    wire busy = adapting | apply_last | gradient_ready | updating | (|update_valid) | pending_valid;

    always @(posedge clk) begin
        if (rst) begin
            gate_enable <= 1'b1;
        end else begin
            gate_enable <= (adapt_enable & active) | busy;
        end
    end

    pcc_clock_gate u_gate (
        .clk(clk),
        .enable(gate_enable),
        .test_enable(test_mode),
        .gclk(gclk)
    );

    // The first error of a block arrives 2 lane periods after the block
    // starts, so a block adapts only if the lane was active at its start.
    reg [3:0] active_history;

    always @(posedge clk) begin
        if (rst) begin
            active_history <= 4'd0;
        end else begin
            active_history <= {active_history[2:0], active};
        end
    end

    wire active_run = active & (&active_history);

    // Error operands: the imaginary part reuses the real-part products with
    // the sample halves exchanged and the in-phase error negated.
    reg signed [14:0] operand_p;
    reg signed [13:0] operand_q;

    always @(posedge gclk) begin
        if (rst) begin
            operand_p <= 15'sd0;
        end else if (second) begin
            operand_p <= {error_i[13], error_i};
        end else if (first) begin
            operand_p <= 15'sd0 - operand_p;
        end
    end

    always @(posedge gclk) begin
        if (second) begin
            operand_q <= error_q;
        end
    end

    // take and restart, seen 4 and 5 cycles after the error
    reg [3:0] take_pipe;
    reg [4:0] start_pipe;

    always @(posedge gclk) begin
        if (rst) begin
            take_pipe <= 4'd0;
            start_pipe <= 5'd0;
        end else begin
            take_pipe <= {take_pipe[2:0], first & error_valid};
            start_pipe <= {start_pipe[3:0], first & error_start};
        end
    end

    wire take_early = take_pipe[2] | take_pipe[3];
    wire restart_early = start_pipe[2] | start_pipe[3];
    wire hold_real = first & start_pipe[3] & apply_last;
    wire hold_imag = second & start_pipe[4] & apply_last;

    // gradient accumulators, one adder per tap for both parts
    wire [31:0] head [0:TERMS-1];

    genvar k;
    generate
        for (k = 0; k < TERMS; k = k + 1) begin : gen_term
            wire [23:0] operand;
            if (k < TAPS) begin : gen_fir
                assign operand = regressors[24*k+23:24*k];
            end else begin : gen_im3
                assign operand = basis_regressors[24*(k-TAPS)+23:24*(k-TAPS)];
            end
            wire signed [6:0] a_low = {1'b0, operand[17:12]};
            wire signed [5:0] a_high = operand[23:18];
            wire signed [6:0] b_low = {1'b0, operand[5:0]};
            wire signed [5:0] b_high = operand[11:6];
            reg signed [21:0] low_p;
            reg signed [20:0] high_p;
            reg signed [20:0] low_q;
            reg signed [19:0] high_q;

            always @(posedge gclk) begin
                low_p <= operand_p * a_low;
                high_p <= operand_p * a_high;
                low_q <= operand_q * b_low;
                high_q <= operand_q * b_high;
            end

            wire signed [26:0] product_sum = {{5{low_p[21]}}, low_p} + {high_p, 6'd0} + {{6{low_q[20]}}, low_q} + {high_q[19], high_q, 6'd0};
            reg signed [26:0] term;

            always @(posedge gclk) begin
                term <= product_sum;
            end

            // Each accumulator has its own take and restart, registered one
            // cycle ahead, since a shared restart reached all of them late.
            reg take;
            reg restart;

            always @(posedge gclk) begin
                if (rst) begin
                    take <= 1'b0;
                    restart <= 1'b0;
                end else begin
                    take <= take_early;
                    restart <= restart_early;
                end
            end

            reg [31:0] accumulator_head;
            reg [31:0] accumulator_other;
            wire [31:0] base = restart ? 32'd0 : accumulator_head;

            always @(posedge gclk) begin
                if (rst) begin
                    accumulator_head <= 32'd0;
                    accumulator_other <= 32'd0;
                end else begin
                    accumulator_head <= accumulator_other;
                    accumulator_other <= base + (take ? {{5{term[26]}}, term} : 32'd0);
                end
            end

            assign head[k] = accumulator_head;
        end
    endgenerate

    // Held gradient in update order: tap 0 and the last FIR tap first, since
    // the delay loop votes on them three cycles before the boundary.
    function integer order_tap;
        input integer position;
        begin
            if (position == 0) begin
                order_tap = 0;
            end else if (position == 1) begin
                order_tap = TAPS - 1;
            end else if (position < TAPS) begin
                order_tap = position - 1;
            end else begin
                order_tap = position;
            end
        end
    endfunction

    function integer order_position;
        input integer tap;
        begin
            if (tap == 0) begin
                order_position = 0;
            end else if (tap == TAPS - 1) begin
                order_position = 1;
            end else if (tap < TAPS) begin
                order_position = tap + 1;
            end else begin
                order_position = tap;
            end
        end
    endfunction

    reg [31:0] held_i [0:TERMS-1];
    reg [31:0] held_q [0:TERMS-1];

    genvar o;
    generate
        for (o = 0; o < TERMS; o = o + 1) begin : gen_held
            localparam integer TAP = order_tap(o);
            wire [31:0] next_i;
            wire [31:0] next_q;
            if (o + PAIRS < TERMS) begin : gen_shift
                assign next_i = held_i[o+PAIRS];
                assign next_q = held_q[o+PAIRS];
            end else begin : gen_end
                assign next_i = 32'd0;
                assign next_q = 32'd0;
            end
            always @(posedge gclk) begin
                if (hold_real) begin
                    held_i[o] <= head[TAP];
                end else if (updating) begin
                    held_i[o] <= next_i;
                end
                if (hold_imag) begin
                    held_q[o] <= head[TAP];
                end else if (updating) begin
                    held_q[o] <= next_q;
                end
            end
        end
    endgenerate

    // block control
    reg discard_pending;
    reg [3:0] issue;
    wire start_update = gradient_ready & (step_ready | step_valid) & ~updating;

    always @(posedge gclk) begin
        if (rst | ~active) begin
            adapting <= 1'b0;
            apply_last <= 1'b0;
            discard_pending <= 1'b0;
            gradient_ready <= 1'b0;
            step_ready <= 1'b0;
            updating <= 1'b0;
            issue <= 4'd0;
        end else begin
            if (first & error_start) begin
                apply_last <= adapting;
                adapting <= adapt_enable & active_run & ~discard_pending;
                discard_pending <= 1'b0;
            end
            if (boundary & discard) begin
                adapting <= 1'b0;
            end
            if (boundary & discard_next) begin
                discard_pending <= 1'b1;
            end
            if (hold_imag) begin
                gradient_ready <= 1'b1;
            end
            if (power_valid) begin
                step_ready <= 1'b0;
            end
            if (step_valid) begin
                step_ready <= 1'b1;
            end
            if (start_update) begin
                gradient_ready <= 1'b0;
                step_ready <= 1'b0;
                updating <= 1'b1;
                issue <= 4'd0;
            end else if (updating) begin
                issue <= issue + 4'd1;
                if (issue == LAST_ISSUE[3:0]) begin
                    updating <= 1'b0;
                end
            end
        end
    end

    // update pipeline: byte products, scaled sum, add, saturation
    reg [3:0] issue_1;
    reg [3:0] issue_2;
    reg [3:0] issue_3;

    always @(posedge gclk) begin
        if (rst | ~active) begin
            update_valid <= 3'b000;
        end else begin
            update_valid <= {update_valid[1:0], updating};
        end
        issue_1 <= issue;
        issue_2 <= issue_1;
        issue_3 <= issue_2;
    end

    wire signed [16:0] step_signed = {1'b0, step};
    wire [36*PAIRS-1:0] result_flat;

    genvar q;
    genvar part;
    generate
        for (q = 0; q < PAIRS; q = q + 1) begin : gen_pair
            // tap of this slot one cycle after issue
            reg [35:0] base_pair;
            integer t;
            always @(*) begin
                base_pair = 36'd0;
                for (t = 0; t < TERMS; t = t + 1) begin
                    if ({28'd0, issue_1} * PAIRS + q == t) begin
                        base_pair = coefficients[36*order_tap(t) +: 36];
                    end
                end
            end
            for (part = 0; part < 2; part = part + 1) begin : gen_part
                wire [31:0] gradient = (part == 0) ? held_i[q] : held_q[q];
                wire signed [8:0] byte_0 = {1'b0, gradient[7:0]};
                wire signed [8:0] byte_1 = {1'b0, gradient[15:8]};
                wire signed [8:0] byte_2 = {1'b0, gradient[23:16]};
                wire signed [7:0] byte_3 = gradient[31:24];
                reg signed [25:0] product_0;
                reg signed [25:0] product_1;
                reg signed [25:0] product_2;
                reg signed [24:0] product_3;
                reg signed [27:0] scaled;
                reg signed [17:0] base;

                always @(posedge gclk) begin
                    product_0 <= step_signed * byte_0;
                    product_1 <= step_signed * byte_1;
                    product_2 <= step_signed * byte_2;
                    product_3 <= step_signed * byte_3;
                end

                wire signed [48:0] full = {{23{product_0[25]}}, product_0} + {{15{product_1[25]}}, product_1, 8'd0} + {{7{product_2[25]}}, product_2, 16'd0} + {product_3, 24'd0};
                wire unused_full = ^full[20:0];

                always @(posedge gclk) begin
                    scaled <= full[48:21];
                    base <= base_pair[18*part+17:18*part];
                end

                reg signed [28:0] sum;

                always @(posedge gclk) begin
                    sum <= {{11{base[17]}}, base} + {scaled[27], scaled};
                end

                wire fits = (sum[28:17] == 12'h000) || (sum[28:17] == 12'hfff);
                wire [17:0] result = fits ? sum[17:0] : (sum[28] ? 18'h20000 : 18'h1ffff);

                assign result_flat[18*(2*q+part)+17:18*(2*q+part)] = result;
            end
        end
    endgenerate

    // pending set, written by tap
    reg [17:0] pending_reg [0:2*TERMS-1];

    genvar w;
    generate
        for (w = 0; w < TERMS; w = w + 1) begin : gen_pending
            localparam integer SLOT = order_position(w);
            localparam integer ISSUE = SLOT / PAIRS;
            localparam integer PAIR = SLOT % PAIRS;
            always @(posedge gclk) begin
                if (update_valid[2] & (issue_3 == ISSUE[3:0])) begin
                    pending_reg[2*w] <= result_flat[18*(2*PAIR)+17:18*(2*PAIR)];
                    pending_reg[2*w+1] <= result_flat[18*(2*PAIR+1)+17:18*(2*PAIR+1)];
                end
            end
            assign pending[36*w+17:36*w] = pending_reg[2*w];
            assign pending[36*w+35:36*w+18] = pending_reg[2*w+1];
        end
    endgenerate

    // The set counts as pending from its first write, when the taps that
    // the delay loop votes on are in place. The others follow before the
    // boundary.
    always @(posedge gclk) begin
        if (rst | ~active | boundary) begin
            pending_valid <= 1'b0;
        end else if (update_valid[2] & (issue_3 == 4'd0)) begin
            pending_valid <= 1'b1;
        end
    end

endmodule
