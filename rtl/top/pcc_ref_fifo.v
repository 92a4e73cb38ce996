module pcc_ref_fifo (
    input clk_tx,
    input rst_tx,
    input test_mode,
    input [191:0] ref_data,
    input ref_valid,
    input clk_core,
    input rst_core,
    input rd_en,
    output reg [191:0] rd_data,
    output reg rd_valid,
    output reg running,
    output reg restart,
    output reg error
);

    localparam ENTRIES = 8;
    localparam WORD = 194;
    localparam VALID = 192;
    localparam LAP = 193;
    localparam [3:0] START_FILL = 4'd2;
    localparam [3:0] OVERFLOW_LEAD = 4'd12;

    // write side
    reg [191:0] ref_data_q;
    reg ref_valid_q;
    reg [2:0] tx_reset_delay;
    reg [3:0] write_binary;
    reg [3:0] write_gray;
    reg [3:0] read_binary_tx;
    reg overflow_tx;

    wire core_reset_tx;
    wire write_reset;
    wire [3:0] read_gray_tx;
    wire [3:0] lead_tx;
    wire [ENTRIES-1:0] entry_clock;
    wire [ENTRIES*WORD-1:0] entry_words;

    // read side
    reg [3:0] read_binary;
    reg [3:0] read_gray;
    reg [ENTRIES-1:0] read_select;
    reg start_seen;
    reg fifo_reset_last;

    wire tx_reset_core;
    wire fifo_reset;
    wire overflow_core;
    wire [3:0] write_gray_core;
    reg [3:0] write_binary_core;
    wire [3:0] fill;
    reg [WORD-1:0] read_word;
    wire read;
    wire lap_error;

    integer bit_index;
    integer word_index;

    // reference input registers
    always @(posedge clk_tx) begin
        ref_data_q <= ref_data;
        ref_valid_q <= ref_valid;
    end

    pcc_sync #(
        .RESET_VALUE(1'b1)
    ) u_sync_core_reset (
        .clk(clk_tx),
        .rst(rst_tx),
        .d(rst_core),
        .q(core_reset_tx)
    );

    // write pointer reset
    // rst_tx presets the core-reset synchronizer, so the pointer is reset from
    // the second clk_tx edge of rst_tx. The delay line holds it for three
    // clk_tx cycles after rst_tx falls, so the read side, which sees rst_tx
    // through two clk_core flops, leaves reset first.
    always @(posedge clk_tx) begin
        tx_reset_delay <= {tx_reset_delay[1:0], rst_tx};
    end

    assign write_reset = core_reset_tx || tx_reset_delay[2];

    always @(posedge clk_tx) begin
        if (write_reset) begin
            write_binary <= 4'd0;
            write_gray <= 4'd0;
        end else begin
            write_binary <= write_binary + 4'd1;
            write_gray <= (write_binary + 4'd1) ^ ((write_binary + 4'd1) >> 1);
        end
    end

    // storage, one clock gate per entry, every gate open during reset
    // Each word carries the lap of the write pointer, and reset writes the
    // other lap, so a read of an entry that is not yet written or already
    // written again is seen at the read itself.
    genvar entry;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
            localparam [2:0] INDEX = entry;
            reg [WORD-1:0] word_q;

            pcc_clock_gate u_gate (
                .clk(clk_tx),
                .enable(write_reset || write_binary[2:0] == INDEX),
                .test_enable(test_mode),
                .gclk(entry_clock[entry])
            );

            always @(posedge entry_clock[entry]) begin
                word_q <= {write_reset || write_binary[3], ref_valid_q, ref_data_q};
            end

            assign entry_words[entry*WORD +: WORD] = word_q;
        end
    endgenerate

    // overflow seen by the writer
    // The reader's pointer reaches clk_tx at least two entries late, so a
    // lead of 12 is a certain overflow. It catches overflows of any length,
    // which the read side's 4-bit fill cannot tell from a normal fill.
    pcc_sync #(
        .WIDTH(4)
    ) u_sync_read_gray (
        .clk(clk_tx),
        .rst(write_reset),
        .d(read_gray),
        .q(read_gray_tx)
    );

    always @(*) begin
        read_binary_tx[3] = read_gray_tx[3];
        for (bit_index = 2; bit_index >= 0; bit_index = bit_index - 1) begin
            read_binary_tx[bit_index] = read_binary_tx[bit_index + 1] ^ read_gray_tx[bit_index];
        end
    end

    assign lead_tx = write_binary - read_binary_tx;

    always @(posedge clk_tx) begin
        if (write_reset) begin
            overflow_tx <= 1'b0;
        end else if (lead_tx == OVERFLOW_LEAD) begin
            overflow_tx <= 1'b1;
        end
    end

    pcc_sync u_sync_overflow (
        .clk(clk_core),
        .rst(fifo_reset),
        .d(overflow_tx),
        .q(overflow_core)
    );

    pcc_sync #(
        .RESET_VALUE(1'b1)
    ) u_sync_tx_reset (
        .clk(clk_core),
        .rst(rst_core),
        .d(rst_tx),
        .q(tx_reset_core)
    );

    assign fifo_reset = rst_core || tx_reset_core;

    pcc_sync #(
        .WIDTH(4)
    ) u_sync_write_gray (
        .clk(clk_core),
        .rst(fifo_reset),
        .d(write_gray),
        .q(write_gray_core)
    );

    // read side
    always @(*) begin
        write_binary_core[3] = write_gray_core[3];
        for (bit_index = 2; bit_index >= 0; bit_index = bit_index - 1) begin
            write_binary_core[bit_index] = write_binary_core[bit_index + 1] ^ write_gray_core[bit_index];
        end
    end

    assign fill = write_binary_core - read_binary;
    assign read = rd_en && running && !fifo_reset;

    // one-hot read select keeps the wide mux shallow
    always @(*) begin
        read_word = {WORD{1'b0}};
        for (word_index = 0; word_index < ENTRIES; word_index = word_index + 1) begin
            read_word = read_word | (entry_words[word_index*WORD +: WORD] & {WORD{read_select[word_index]}});
        end
    end

    assign lap_error = read && read_word[LAP] != read_binary[3];

    // start
    // The start is taken a cycle after the fill is seen, which puts the first
    // read half a sample period later and centres the entries' age.
    always @(posedge clk_core) begin
        if (fifo_reset) begin
            read_binary <= 4'd0;
            read_gray <= 4'd0;
            read_select <= {{(ENTRIES-1){1'b0}}, 1'b1};
            start_seen <= 1'b0;
            running <= 1'b0;
            rd_valid <= 1'b0;
        end else begin
            start_seen <= fill >= START_FILL;
            if (start_seen) begin
                running <= 1'b1;
            end
            if (read) begin
                read_binary <= read_binary + 4'd1;
                read_gray <= (read_binary + 4'd1) ^ ((read_binary + 4'd1) >> 1);
                read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
            end
            if (rd_en) begin
                rd_valid <= read && read_word[VALID];
            end
        end
    end

    // entries written without ref_valid, and reads refused, give zero
    always @(posedge clk_core) begin
        if (rd_en) begin
            rd_data <= (read && read_word[VALID]) ? read_word[191:0] : 192'd0;
        end
    end

    // restart and sticky error
    always @(posedge clk_core) begin
        if (rst_core) begin
            fifo_reset_last <= 1'b1;
            restart <= 1'b0;
            error <= 1'b0;
        end else begin
            fifo_reset_last <= fifo_reset;
            restart <= fifo_reset_last && !fifo_reset;
            if (!fifo_reset && (fill[3] || lap_error || overflow_core)) begin
                error <= 1'b1;
            end
        end
    end

endmodule
