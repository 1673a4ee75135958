// One register stage of the pass-through bus, on the bus clock and without reset
module bus_register (
    input              clk,
    input      [575:0] d,
    output reg [575:0] q
);

    always @(posedge clk) begin
        q <= d;
    end

endmodule
