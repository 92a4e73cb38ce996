module pcc_ring_core #(
    parameter READ_DELAY = 0
) (
    input clk_core,
    input rst_core,
    input allow,
    input req,
    input req_write,
    input [7:0] req_address,
    input [31:0] req_wdata,
    output reg ack,
    output reg [31:0] ack_rdata,
    output reg [1:0] ack_status,
    output reg allow_q,
    output reg [7:0] access_address,
    output reg [31:0] access_wdata,
    output write_strobe,
    input [31:0] read_data,
    input address_ok
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] BUSY = 2'd1;
    localparam [1:0] DONE = 2'd2;

    reg [1:0] state;
    reg [3:0] count;
    reg access_write;
    reg stale;
    reg [1:0] settle;

    wire req_sync;
    wire complete;

    pcc_sync u_sync_req (
        .clk(clk_core),
        .rst(rst_core),
        .d(req),
        .q(req_sync)
    );

    assign complete = state == BUSY && count == READ_DELAY[3:0] && req_sync && allow_q;
    assign write_strobe = complete && access_write;

    // a request already present when reset ends is never served, and
    // allow stays low until the ring half gives it up. the request
    // synchronizer is trusted only once it has refilled after the reset
    always @(posedge clk_core) begin
        if (rst_core) begin
            settle <= 2'd0;
            stale <= 1'b1;
            allow_q <= 1'b0;
        end else begin
            if (settle != 2'd3) begin
                settle <= settle + 2'd1;
            end else if (!req_sync) begin
                stale <= 1'b0;
            end
            allow_q <= allow && !stale;
        end
    end

    // response held without reset, because the ring half may sample it
    // after a core reset has already cleared ack
    always @(posedge clk_core) begin
        if (complete) begin
            ack_rdata <= read_data;
            ack_status <= address_ok ? 2'b01 : 2'b11;
        end
    end

    always @(posedge clk_core) begin
        if (rst_core) begin
            state <= IDLE;
            count <= 4'd0;
            ack <= 1'b0;
            access_write <= 1'b0;
            access_address <= 8'd0;
            access_wdata <= 32'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (req_sync && allow_q) begin
                        access_write <= req_write;
                        access_address <= req_address;
                        access_wdata <= req_wdata;
                        count <= 4'd0;
                        state <= BUSY;
                    end
                end

                BUSY: begin
                    if (!req_sync || !allow_q) begin
                        state <= IDLE;
                    end else if (complete) begin
                        ack <= 1'b1;
                        state <= DONE;
                    end else begin
                        count <= count + 4'd1;
                    end
                end

                default: begin
                    if (!req_sync) begin
                        ack <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
