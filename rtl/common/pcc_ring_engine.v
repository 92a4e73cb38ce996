module pcc_ring_engine (
    input clk_ring,
    input rst_ring,
    input [7:0] in_data,
    input in_valid,
    output reg [7:0] out_data,
    output reg out_valid,
    input allow,
    input ack,
    input [31:0] ack_rdata,
    input [1:0] ack_status,
    output reg req,
    output reg req_write,
    output reg [7:0] req_address,
    output reg [31:0] req_wdata,
    output reg quiet
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] CAPTURE = 3'd1;
    localparam [2:0] WAIT_ACK_LOW = 3'd2;
    localparam [2:0] ACCESS = 3'd3;
    localparam [2:0] SEND = 3'd4;

    localparam [7:0] STATUS_REFUSED = 8'h02;

    reg [2:0] state;
    reg [2:0] byte_index;
    reg [7:0] head;
    reg [7:0] status;
    reg allow_last;

    wire allow_sync;
    wire ack_sync;
    wire [7:0] head_next;
    wire [7:0] in_head_next;
    wire allow_lost;
    reg [7:0] send_byte;

    pcc_sync u_sync_allow (
        .clk(clk_ring),
        .rst(rst_ring),
        .d(allow),
        .q(allow_sync)
    );

    pcc_sync u_sync_ack (
        .clk(clk_ring),
        .rst(rst_ring),
        .d(ack),
        .q(ack_sync)
    );

    // hop count decremented by every node, modulo 16
    assign head_next = {head[7:4], head[3:0] - 4'd1};
    assign in_head_next = {in_data[7:4], in_data[3:0] - 4'd1};

    // an acknowledge and the fall of allow may resolve one cycle apart,
    // so allow must be seen low twice before an access is given up
    assign allow_lost = !allow_sync && !allow_last;

    always @(*) begin
        case (byte_index)
            3'd0: send_byte = head_next;
            3'd1: send_byte = req_address;
            3'd2: send_byte = req_wdata[31:24];
            3'd3: send_byte = req_wdata[23:16];
            3'd4: send_byte = req_wdata[15:8];
            3'd5: send_byte = req_wdata[7:0];
            default: send_byte = status;
        endcase
    end

    always @(posedge clk_ring) begin
        if (rst_ring) begin
            allow_last <= 1'b0;
            quiet <= 1'b1;
        end else begin
            allow_last <= allow_sync;
            quiet <= !allow_sync && !allow_last && !req && !ack_sync;
        end
    end

    // the request is held without reset, so that a ring reset never
    // changes it while the clk_core half may be taking it
    always @(posedge clk_ring) begin
        if (state == IDLE && in_valid && byte_index == 3'd0) begin
            req_write <= in_data[7];
        end
        if (state == CAPTURE && in_valid) begin
            case (byte_index)
                3'd1: req_address <= in_data;
                3'd2: req_wdata[31:24] <= in_data;
                3'd3: req_wdata[23:16] <= in_data;
                3'd4: req_wdata[15:8] <= in_data;
                3'd5: req_wdata[7:0] <= in_data;
                default: ;
            endcase
        end
        if (state == ACCESS && ack_sync && !req_write && ack_status == 2'b01) begin
            req_wdata <= ack_rdata;
        end
    end

    always @(posedge clk_ring) begin
        if (rst_ring) begin
            state <= IDLE;
            byte_index <= 3'd0;
            head <= 8'd0;
            status <= 8'd0;
            req <= 1'b0;
            out_data <= 8'd0;
            out_valid <= 1'b0;
        end else begin
            out_valid <= 1'b0;
            case (state)
                IDLE: begin
                    if (!in_valid) begin
                        byte_index <= 3'd0;
                    end else if (byte_index == 3'd0 && in_data[3:0] == 4'd0) begin
                        head <= in_data;
                        byte_index <= 3'd1;
                        state <= CAPTURE;
                    end else begin
                        out_valid <= 1'b1;
                        out_data <= (byte_index == 3'd0) ? in_head_next : in_data;
                        byte_index <= (byte_index == 3'd6) ? 3'd0 : byte_index + 3'd1;
                    end
                end

                CAPTURE: begin
                    if (!in_valid) begin
                        byte_index <= 3'd0;
                        state <= IDLE;
                    end else begin
                        if (byte_index == 3'd6) begin
                            status <= in_data;
                            byte_index <= 3'd0;
                            if (!allow_sync) begin
                                status <= STATUS_REFUSED;
                                state <= SEND;
                            end else if (ack_sync) begin
                                state <= WAIT_ACK_LOW;
                            end else begin
                                req <= 1'b1;
                                state <= ACCESS;
                            end
                        end else begin
                            byte_index <= byte_index + 3'd1;
                        end
                    end
                end

                // acknowledge of an earlier access still visible
                WAIT_ACK_LOW: begin
                    if (!allow_sync) begin
                        status <= STATUS_REFUSED;
                        state <= SEND;
                    end else if (!ack_sync) begin
                        req <= 1'b1;
                        state <= ACCESS;
                    end
                end

                ACCESS: begin
                    if (ack_sync) begin
                        req <= 1'b0;
                        status <= {6'd0, ack_status};
                        state <= SEND;
                    end else if (allow_lost) begin
                        req <= 1'b0;
                        status <= STATUS_REFUSED;
                        state <= SEND;
                    end
                end

                default: begin
                    out_valid <= 1'b1;
                    out_data <= send_byte;
                    if (byte_index == 3'd6) begin
                        byte_index <= 3'd0;
                        state <= IDLE;
                    end else begin
                        byte_index <= byte_index + 3'd1;
                    end
                end
            endcase
        end
    end

endmodule
