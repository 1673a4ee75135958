// Writes the all-zero word to every set of the tag macros after reset
module init_sequencer (
    input             clk,
    input             rst,
    output            active,
    output            init_write,
    output reg [10:0] init_set
);

    reg done;

    always @(posedge clk) begin
        if (rst) begin
            init_set <= 11'd0;
            done <= 1'b0;
        end else if (!done) begin
            init_set <= init_set + 11'd1;
            done <= (init_set == 11'd2047);
        end
    end

    assign init_write = ~done;
    assign active = done;

endmodule
