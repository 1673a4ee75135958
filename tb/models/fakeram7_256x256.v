// Behavioural model of the kit's 256x256 single-port SRAM, with a plain write
module fakeram7_256x256 (
    output reg [255:0] rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [255:0] wd_in,
    input              clk,
    input              ce_in
);

    reg [255:0] mem [0:255];

    // A cycle without ce_in leaves the output unknown, as the kit's view does.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= 256'bx;
        end
    end

endmodule
