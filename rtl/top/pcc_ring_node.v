module pcc_ring_node #(
    parameter RING_RESET_DELAY = 3
) (
    input clk_ring,
    input rst_ring,
    input clk_core,
    input rst_core,
    input [7:0] ring_in_data,
    input ring_in_valid,
    output [7:0] lane_out_data,
    output lane_out_valid,
    input [7:0] lane_ret_data,
    input lane_ret_valid,
    output reg [7:0] ring_out_data,
    output reg ring_out_valid,
    output reg [7:0] lane_clk_en,
    output reg [7:0] lane_active_req,
    output reg [15:0] mu,
    output reg [23:0] delta,
    input [23:0] lane_state,
    input [2:0] top_status,
    input overload_set
);

    // The ID's upper three bytes are constants; its revision byte comes
    // from tie cells that a metal change can set (pcc_metal_id).
    localparam [23:0] ID_UPPER = 24'h5043_43;
    localparam [7:0] ID_REVISION = 8'h02;

    wire req;
    wire req_write;
    wire [7:0] req_address;
    wire [31:0] req_wdata;
    wire ack;
    wire [31:0] ack_rdata;
    wire [1:0] ack_status;
    wire allow_q;
    wire engine_quiet;
    wire [7:0] access_address;
    wire [31:0] access_wdata;
    wire write_strobe;
    reg [31:0] read_data;
    reg [31:0] scratch;
    reg rx_overload;
    wire address_ok;
    wire unused_engine_quiet;
    reg [RING_RESET_DELAY-1:0] ring_reset_q;
    wire ring_reset;
    wire [7:0] id_revision;

    pcc_metal_id #(
        .VALUE(ID_REVISION)
    ) u_metal_id (
        .revision(id_revision)
    );

    // the node leaves reset with the lanes, whose ring reset passes
    // through the lane reset stages and the lane's input register
    always @(posedge clk_ring) begin
        if (rst_ring) begin
            ring_reset_q <= {RING_RESET_DELAY{1'b1}};
        end else begin
            ring_reset_q <= {ring_reset_q[RING_RESET_DELAY-2:0], 1'b0};
        end
    end

    assign ring_reset = ring_reset_q[RING_RESET_DELAY-1];

    pcc_ring_engine u_engine (
        .clk_ring(clk_ring),
        .rst_ring(ring_reset),
        .in_data(ring_in_data),
        .in_valid(ring_in_valid),
        .out_data(lane_out_data),
        .out_valid(lane_out_valid),
        .allow(allow_q),
        .ack(ack),
        .ack_rdata(ack_rdata),
        .ack_status(ack_status),
        .req(req),
        .req_write(req_write),
        .req_address(req_address),
        .req_wdata(req_wdata),
        .quiet(engine_quiet)
    );

    assign unused_engine_quiet = engine_quiet;

    // return path to the ports
    always @(posedge clk_ring) begin
        if (ring_reset) begin
            ring_out_data <= 8'd0;
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_data <= lane_ret_data;
            ring_out_valid <= lane_ret_valid;
        end
    end

    pcc_ring_core #(
        .READ_DELAY(0)
    ) u_core (
        .clk_core(clk_core),
        .rst_core(rst_core),
        .allow(1'b1),
        .req(req),
        .req_write(req_write),
        .req_address(req_address),
        .req_wdata(req_wdata),
        .ack(ack),
        .ack_rdata(ack_rdata),
        .ack_status(ack_status),
        .allow_q(allow_q),
        .access_address(access_address),
        .access_wdata(access_wdata),
        .write_strobe(write_strobe),
        .read_data(read_data),
        .address_ok(address_ok)
    );

    assign address_ok = access_address < 8'h08;

    // register file
    always @(posedge clk_core) begin
        if (rst_core) begin
            lane_clk_en <= 8'h00;
            lane_active_req <= 8'h00;
            mu <= 16'h0800;
            delta <= 24'h00_0400;
            scratch <= 32'd0;
        end else if (write_strobe) begin
            case (access_address)
                8'h01: lane_clk_en <= access_wdata[7:0];
                8'h02: lane_active_req <= access_wdata[7:0];
                8'h04: mu <= access_wdata[15:0];
                8'h05: delta <= access_wdata[23:0];
                8'h07: scratch <= access_wdata;
                default: ;
            endcase
        end
    end

    // sticky overload flag, write one to clear
    // A set in the cycle of a clearing write wins, so no clip is lost.
    always @(posedge clk_core) begin
        if (rst_core) begin
            rx_overload <= 1'b0;
        end else if (overload_set) begin
            rx_overload <= 1'b1;
        end else if (write_strobe && access_address == 8'h06 && access_wdata[3]) begin
            rx_overload <= 1'b0;
        end
    end

    always @(*) begin
        case (access_address)
            8'h00: read_data = {ID_UPPER, id_revision};
            8'h01: read_data = {24'd0, lane_clk_en};
            8'h02: read_data = {24'd0, lane_active_req};
            8'h03: read_data = {8'd0, lane_state};
            8'h04: read_data = {16'd0, mu};
            8'h05: read_data = {8'd0, delta};
            8'h06: read_data = {28'd0, rx_overload, top_status};
            8'h07: read_data = scratch;
            default: read_data = 32'd0;
        endcase
    end

endmodule
