// Two-flop synchronizer
module sync_2ff (
    input      clk,
    input      d,
    output reg q
);

    reg first;

    always @(posedge clk) begin
        first <= d;
        q <= first;
    end

endmodule
