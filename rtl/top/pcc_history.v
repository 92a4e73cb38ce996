module pcc_history (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_mode,
    input  wire         hist_next,
    input  wire         hist_en,
    input  wire         fifo_running,
    input  wire         sample_load,
    input  wire         sample_read,
    input  wire         sample_valid,
    input  wire [23:0]  sample_data,
    input  wire [10:0]  sample_position,
    input  wire         sample_strobe,
    input  wire         lane_rd_en,
    input  wire [7:0]   lane_rd_addr,
    output wire [119:0] lane_rd_data,
    output reg          refilled
);

    reg        input_load;
    reg        input_read;
    reg [23:0] input_data;
    reg [10:0] input_position;
    reg [23:0] slot [0:4];
    reg [7:0]  write_word;
    reg        write_pending;
    reg [10:0] refill_count;
    reg        packer_open;

    wire packer_clk;
    wire ram_clk;

    // packer clock gate
    // The gate opens a cycle ahead of hist_en and closes a cycle after it, so
    // the first sample after the lane opens is taken and the clears of the
    // pending write and the refill count take effect before it closes.
    always @(posedge clk) begin
        packer_open <= rst | hist_next | hist_en;
    end

    pcc_clock_gate u_packer_gate (
        .clk         (clk),
        .enable      (packer_open),
        .test_enable (test_mode),
        .gclk        (packer_clk)
    );

    // input register
    always @(posedge packer_clk) begin
        if (rst) begin
            input_load <= 1'b0;
            input_read <= 1'b0;
        end else begin
            input_load <= sample_load & hist_en;
            input_read <= sample_load & sample_read;
        end
    end

    // an entry read without valid, or a period without a read, is a zero sample
    always @(posedge packer_clk) begin
        if (sample_load & hist_en) begin
            input_data <= (sample_read & sample_valid) ? sample_data : 24'd0;
            input_position <= sample_position;
        end
    end

    // packer
    genvar s;
    generate
        for (s = 0; s < 5; s = s + 1) begin : gen_slot
            localparam [2:0] SLOT = s;

            always @(posedge packer_clk) begin
                if (input_load & hist_en & (input_position[2:0] == SLOT)) begin
                    slot[s] <= input_data;
                end
            end
        end
    endgenerate

    always @(posedge packer_clk) begin
        if (input_load & hist_en & (input_position[2:0] == 3'd4)) begin
            write_word <= input_position[10:3];
        end
    end

    // The completed word waits for the first cycle of the next lane period,
    // which the lane never uses for reads.
    always @(posedge packer_clk) begin
        if (rst | ~hist_en) begin
            write_pending <= 1'b0;
        end else if (input_load & (input_position[2:0] == 3'd4)) begin
            write_pending <= 1'b1;
        end else if (sample_strobe) begin
            write_pending <= 1'b0;
        end
    end

    // refill count of samples read since the fifo last started
    // The count clears as soon as the fifo stops, so the replica is masked
    // during a fifo restart and not only after it.
    always @(posedge packer_clk) begin
        if (rst | ~hist_en | ~fifo_running) begin
            refill_count <= 11'd0;
            refilled <= 1'b0;
        end else if (input_load & input_read & ~refilled) begin
            refill_count <= refill_count + 11'd1;
            refilled <= refill_count == 11'd1290;
        end
    end

    // ram port: write in the first cycle of a lane period, lane read in the second
    wire ram_ce = hist_en & (sample_strobe ? write_pending : lane_rd_en);
    wire ram_we = sample_strobe & write_pending;
    wire [7:0] ram_addr = sample_strobe ? write_word : lane_rd_addr;
    wire [119:0] ram_wdata = {slot[4], slot[3], slot[2], slot[1], slot[0]};

    // SRAM clock gate
    // The SRAM is clocked only in the cycles of its chip enable, so its pins
    // see the same edges at every access.
    pcc_clock_gate u_ram_gate (
        .clk         (clk),
        .enable      (rst | ram_ce),
        .test_enable (test_mode),
        .gclk        (ram_clk)
    );

    hist_ram u_ram (
        .clk   (ram_clk),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (ram_wdata),
        .rdata (lane_rd_data)
    );

endmodule
