// Epoch cycle counter, epoch count and epoch bit
module umon_epoch (
    input             clk,
    input             rst,
    input             active,

    input      [31:0] epoch_length,
    input             restart,

    output reg        epoch_end,
    output            epoch_bit,
    output reg [31:0] epoch_count
);

    reg  [31:0] elapsed;

    // The end is decided one cycle ahead, so that epoch_end leaves a register for its
    // wide fan-out. A restart in the end cycle itself lets that end stand.
    always @(posedge clk) begin
        if (rst) begin
            elapsed <= 32'd0;
            epoch_end <= 1'b0;
        end else begin
            if (restart | epoch_end) begin
                elapsed <= 32'd0;
            end else if (active) begin
                elapsed <= elapsed + 32'd1;
            end
            epoch_end <= active & ~restart & ~epoch_end & (elapsed + 32'd2 == epoch_length);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            epoch_count <= 32'd0;
        end else if (epoch_end) begin
            epoch_count <= epoch_count + 32'd1;
        end
    end

    assign epoch_bit = epoch_count[0];

endmodule
