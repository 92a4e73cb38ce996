module pcc_reset_sync (
    input clk,
    input rst_n_async,
    input test_mode,
    output rst
);

    reg stage0;
    reg stage1;

    always @(posedge clk or negedge rst_n_async) begin
        if (!rst_n_async) begin
            stage0 <= 1'b1;
            stage1 <= 1'b1;
        end else begin
            stage0 <= 1'b0;
            stage1 <= stage0;
        end
    end

    // scan controls the reset straight from the pin
    assign rst = test_mode ? ~rst_n_async : stage1;

endmodule
