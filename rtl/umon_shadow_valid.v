// Valid flop of each of the 256 shadow entries, one clock gate per partition.
// An entry becomes valid when its first update is inserted into the write-back buffer.
// A sample-offset write clears all 32 entries of its partition in one clock, so the
// macro words they leave behind are never read as live.
module umon_shadow_valid (
    input        clk,
    input        rst,
    input        scan_en,

    input  [7:0] read_entry,
    output       read_valid,

    input        set,
    input  [7:0] set_entry,

    input  [7:0] clear_part
);

    wire [255:0] entry_valid;
    wire [31:0]  set_mask;

    genvar part;

    assign set_mask = 32'd1 << set_entry[4:0];

    generate
        for (part = 0; part < 8; part = part + 1) begin : gen_part
            reg  [31:0] valid_bits;
            wire        set_here;
            wire        clear_here;
            wire        gated_clock;

            assign set_here = set & (set_entry[7:5] == part);
            assign clear_here = rst | clear_part[part];

            clock_gate u_gate (
                .clk         (clk),
                .enable      (set_here | clear_here),
                .test_enable (scan_en),
                .gated_clk   (gated_clock)
            );

            always @(posedge gated_clock) begin
                if (clear_here) begin
                    valid_bits <= 32'd0;
                end else begin
                    valid_bits <= valid_bits | set_mask;
                end
            end

            assign entry_valid[32*part +: 32] = valid_bits;
        end
    endgenerate

    assign read_valid = entry_valid[read_entry];

endmodule
