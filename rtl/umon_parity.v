// Even parity of the four three-slot groups of a shadow entry
module umon_parity (
    input  [251:0] slots,
    output [3:0]   parity
);

    genvar group;

    generate
        for (group = 0; group < 4; group = group + 1) begin : gen_group
            assign parity[group] = ^slots[63*group +: 63];
        end
    endgenerate

endmodule
