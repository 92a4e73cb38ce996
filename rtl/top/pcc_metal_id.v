// Revision byte of the ID register, set in metal.
// Each bit has a pair of tie cells, one high and one low, kept through
// synthesis and layout beside the ring node's read multiplexer. The bit's
// net joins the cell of its value, so a metal change moves one short wire
// from one tie output to the other and needs no spare gate. The unused cell
// of each pair has its output open.
module pcc_metal_id #(
    parameter [7:0] VALUE = 8'h02
) (
    output [7:0] revision
);

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_bit
            wire high;
            wire low;

            TIEHIx1_ASAP7_75t_R u_high (
                .H(high)
            );

            TIELOx1_ASAP7_75t_R u_low (
                .L(low)
            );

            if (VALUE[bit_index]) begin : g_one
                assign revision[bit_index] = high;
            end else begin : g_zero
                assign revision[bit_index] = low;
            end
        end
    endgenerate

endmodule
