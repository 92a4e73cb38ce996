module pcc_sync #(
    parameter WIDTH = 1,
    parameter STAGES = 2,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input clk,
    input rst,
    input [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    reg [WIDTH-1:0] stage0;
    reg [WIDTH*(STAGES-1)-1:0] stage1;

    always @(posedge clk) begin
        if (rst) begin
            stage0 <= RESET_VALUE;
        end else begin
            stage0 <= d;
        end
    end

    generate
        if (STAGES > 2) begin : g_long
            always @(posedge clk) begin
                if (rst) begin
                    stage1 <= {(STAGES-1){RESET_VALUE}};
                end else begin
                    stage1 <= {stage1[WIDTH*(STAGES-2)-1:0], stage0};
                end
            end
        end else begin : g_short
            always @(posedge clk) begin
                if (rst) begin
                    stage1 <= RESET_VALUE;
                end else begin
                    stage1 <= stage0;
                end
            end
        end
    endgenerate

    assign q = stage1[WIDTH*(STAGES-1)-1 -: WIDTH];

endmodule
