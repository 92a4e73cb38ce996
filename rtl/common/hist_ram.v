module hist_ram (
    input clk,
    input ce,
    input we,
    input [7:0] addr,
    input [119:0] wdata,
    output [119:0] rdata
);

    wire [127:0] read_word;
    wire [7:0] unused_read_bits;

    fakeram_256x128 u_ram (
        .rd_out(read_word),
        .addr_in(addr),
        .we_in(we),
        .wd_in({8'd0, wdata}),
        .clk(clk),
        .ce_in(ce)
    );

    assign rdata = read_word[119:0];
    assign unused_read_bits = read_word[127:120];

endmodule
