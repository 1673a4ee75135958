// Tag macro of one way, 2048 words of 39 bits
module tag_sram (
    input         clk,
    input         ce,
    input         we,
    input  [10:0] addr,
    input  [38:0] wdata,
    output [38:0] rdata
);

    fakeram7_2048x39 u_ram (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
