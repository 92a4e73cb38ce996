module lane_ring_node #(
    parameter TAPS = 6
) (
    input clk_ring,
    input rst_ring,
    input clk_core,
    input rst_core,
    input [7:0] ring_in_data,
    input ring_in_valid,
    output [7:0] ring_out_data,
    output ring_out_valid,
    input ring_allow,
    output ring_quiet,
    output reg cfg_adapt_en,
    output reg cfg_loop_en,
    output reg [15:0] cfg_loop_threshold,
    output [3:0] cfg_loop_hold,
    output reg delay_wr_valid,
    output reg [10:0] delay_wr_value,
    input [10:0] stat_delay,
    input stat_at_min,
    input stat_at_max,
    input stat_adapting,
    input [23:0] stat_power,
    output [4:0] coef_rd_index,
    input [17:0] coef_rd_data
);

    localparam integer COEF_COUNT = 2 * TAPS;
    localparam [7:0] COEF_END = 8'h10 + COEF_COUNT[7:0];

    wire req;
    wire req_write;
    wire [7:0] req_address;
    wire [31:0] req_wdata;
    wire ack;
    wire [31:0] ack_rdata;
    wire [1:0] ack_status;
    wire allow_q;
    wire [7:0] access_address;
    wire [31:0] access_wdata;
    wire write_strobe;
    reg [31:0] read_data;
    reg address_ok;
    reg [3:0] loop_hold;
    wire [7:0] coef_offset;
    wire [2:0] unused_coef_offset;
    wire [11:0] unused_write_bits;

    pcc_ring_engine u_engine (
        .clk_ring(clk_ring),
        .rst_ring(rst_ring),
        .in_data(ring_in_data),
        .in_valid(ring_in_valid),
        .out_data(ring_out_data),
        .out_valid(ring_out_valid),
        .allow(allow_q),
        .ack(ack),
        .ack_rdata(ack_rdata),
        .ack_status(ack_status),
        .req(req),
        .req_write(req_write),
        .req_address(req_address),
        .req_wdata(req_wdata),
        .quiet(ring_quiet)
    );

    // coefficient data is sampled three cycles after the index is set
    pcc_ring_core #(
        .READ_DELAY(2)
    ) u_core (
        .clk_core(clk_core),
        .rst_core(rst_core),
        .allow(ring_allow),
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

    assign coef_offset = access_address - 8'h10;
    assign coef_rd_index = coef_offset[4:0];
    assign unused_coef_offset = coef_offset[7:5];
    assign unused_write_bits = access_wdata[31:20];

    // register file
    always @(posedge clk_core) begin
        if (rst_core) begin
            cfg_adapt_en <= 1'b0;
            cfg_loop_en <= 1'b0;
            cfg_loop_threshold <= 16'h0200;
            loop_hold <= 4'h4;
            delay_wr_valid <= 1'b0;
            delay_wr_value <= 11'd0;
        end else begin
            delay_wr_valid <= 1'b0;
            if (write_strobe) begin
                case (access_address)
                    8'h00: begin
                        cfg_adapt_en <= access_wdata[0];
                        cfg_loop_en <= access_wdata[1];
                    end
                    8'h01: begin
                        delay_wr_valid <= 1'b1;
                        delay_wr_value <= access_wdata[10:0];
                    end
                    8'h02: begin
                        cfg_loop_threshold <= access_wdata[15:0];
                        loop_hold <= access_wdata[19:16];
                    end
                    default: ;
                endcase
            end
        end
    end

    // a hold of 0 is taken as 1
    assign cfg_loop_hold = (loop_hold == 4'd0) ? 4'd1 : loop_hold;

    always @(*) begin
        address_ok = 1'b0;
        if (access_address < 8'h05) begin
            address_ok = 1'b1;
        end else if (access_address >= 8'h10 && access_address < COEF_END) begin
            address_ok = 1'b1;
        end else if (access_address >= 8'h20 && access_address <= 8'h23) begin
            address_ok = 1'b1;
        end

        case (access_address)
            8'h00: read_data = {30'd0, cfg_loop_en, cfg_adapt_en};
            8'h01: read_data = {21'd0, stat_delay};
            8'h02: read_data = {12'd0, loop_hold, cfg_loop_threshold};
            8'h03: read_data = {29'd0, stat_adapting, stat_at_max, stat_at_min};
            8'h04: read_data = {8'd0, stat_power};
            default: read_data = {{14{coef_rd_data[17]}}, coef_rd_data};
        endcase
    end

endmodule
