// Configuration registers of the utility monitor and their access port.
// An access is decoded in its cfg_valid cycle and takes effect at the end of that cycle,
// and its answer is registered for cfg_done one cycle later. The check of a write is made
// a cycle ahead, since the address and data hold still from the cycle before cfg_valid.
// Refused writes and unknown addresses change nothing and answer with cfg_error and
// data 0.
module umon_config (
    input             clk,
    input             rst,

    input             cfg_valid,
    input             cfg_write,
    input      [7:0]  cfg_addr,
    input      [31:0] cfg_wdata,
    output reg        cfg_done,
    output reg [31:0] cfg_rdata,
    output reg        cfg_error,
    output reg        cfg_epoch,

    input             epoch_bit,
    input      [31:0] epoch_count,
    input      [31:0] install_count,
    input      [31:0] quota,
    output     [2:0]  hit_read_part,
    output     [3:0]  hit_read_recency,
    input      [15:0] hit_read_count,

    input             skipped,

    output reg [31:0] epoch_length,
    output            epoch_restart,
    output     [47:0] offsets,
    output     [7:0]  offset_clear,
    output     [39:0] fixed
);

    reg  [47:0] offset_value;
    reg  [39:0] fixed_value;
    reg  [31:0] skip_count;

    wire        is_epoch_length;
    wire        is_epoch_count;
    wire        is_quota_gen;
    wire        is_skip_count;
    wire        is_offset;
    wire        is_fixed;
    wire        is_quota;
    wire        is_hits;
    wire        known;
    wire        writable;
    wire [2:0]  part;
    wire [3:0]  fixed_replaced;
    wire [3:0]  fixed_written;
    wire [6:0]  fixed_sum;
    wire [39:0] fixed_merged;
    wire        fixed_too_large;
    wire        refused;
    reg         write_refused;
    wire        write_accepted;
    wire        error;

    reg  [31:0] read_data;
    reg  [6:0]  fixed_enabled;
    reg  [6:0]  fixed_total;
    integer     other;

    // Address decode
    assign part = cfg_addr[2:0];
    assign is_epoch_length = cfg_addr == 8'h00;
    assign is_epoch_count = cfg_addr == 8'h01;
    assign is_quota_gen = cfg_addr == 8'h02;
    assign is_skip_count = cfg_addr == 8'h04;
    assign is_offset = cfg_addr[7:3] == 5'b00001;
    assign is_fixed = cfg_addr[7:3] == 5'b00010;
    assign is_quota = cfg_addr[7:3] == 5'b00011;
    assign is_hits = cfg_addr[7] & (cfg_addr[3:0] < 4'd12);
    assign known = is_epoch_length | is_epoch_count | is_quota_gen | is_skip_count | is_offset | is_fixed | is_quota | is_hits;
    assign writable = is_epoch_length | is_offset | is_fixed;

    assign hit_read_part = cfg_addr[6:4];
    assign hit_read_recency = cfg_addr[3:0];

    // Fixed quota check against the settings with this write in place
    // The sum of the enabled quotas is registered. It follows a write one clock later,
    // which is still ahead of the setup clock of the next access.
    always @* begin
        fixed_enabled = 7'd0;
        for (other = 0; other < 8; other = other + 1) begin
            fixed_enabled = fixed_enabled + ({3'd0, fixed_value[5*other +: 4]} & {7{fixed_value[5*other+4]}});
        end
    end

    always @(posedge clk) begin
        fixed_total <= fixed_enabled;
    end

    assign fixed_replaced = fixed_value[5*part +: 4] & {4{fixed_value[5*part+4]}};
    assign fixed_written = cfg_wdata[3:0] & {4{cfg_wdata[4]}};
    assign fixed_sum = fixed_total - {3'd0, fixed_replaced} + {3'd0, fixed_written};
    assign fixed_too_large = (cfg_wdata[3:0] > 4'd12) | (fixed_sum > 7'd12);
    assign fixed_merged = (fixed_value & ~(40'h1f << (5*part))) | ({35'd0, cfg_wdata[4:0]} << (5*part));

    assign refused = ~writable | (is_epoch_length & (cfg_wdata < 32'd4096)) | (is_fixed & fixed_too_large);

    always @(posedge clk) begin
        write_refused <= refused;
    end

    assign error = cfg_write ? write_refused : ~known;
    assign write_accepted = cfg_valid & cfg_write & ~write_refused;

    // Registers
    assign epoch_restart = write_accepted & is_epoch_length;
    assign offset_clear = {8{write_accepted & is_offset}} & (8'd1 << part);
    assign fixed = fixed_value;
    assign offsets = offset_value;

    always @(posedge clk) begin
        if (rst) begin
            epoch_length <= 32'd65536;
            offset_value <= {6'd7, 6'd6, 6'd5, 6'd4, 6'd3, 6'd2, 6'd1, 6'd0};
            fixed_value <= 40'd0;
        end else begin
            if (epoch_restart) begin
                epoch_length <= cfg_wdata;
            end
            // Written through a mask, as fixed_value is. A part-select write at a register
            // index reaches the mutation netlist as a select at a negative base, and the
            // simulator gets that select wrong.
            if (write_accepted & is_offset) begin
                offset_value <= (offset_value & ~(48'h3f << (6*part))) | ({42'd0, cfg_wdata[5:0]} << (6*part));
            end
            if (write_accepted & is_fixed) begin
                fixed_value <= fixed_merged;
            end
        end
    end

    // Skipped samples, saturating
    always @(posedge clk) begin
        if (rst) begin
            skip_count <= 32'd0;
        end else if (skipped & ~(&skip_count)) begin
            skip_count <= skip_count + 32'd1;
        end
    end

    // Read data
    always @* begin
        read_data = 32'd0;
        if (is_epoch_length) begin
            read_data = epoch_length;
        end
        if (is_epoch_count) begin
            read_data = epoch_count;
        end
        if (is_quota_gen) begin
            read_data = install_count;
        end
        if (is_skip_count) begin
            read_data = skip_count;
        end
        if (is_offset) begin
            read_data = {26'd0, offset_value[6*part +: 6]};
        end
        if (is_fixed) begin
            read_data = {27'd0, fixed_value[5*part +: 5]};
        end
        if (is_quota) begin
            read_data = {28'd0, quota[4*part +: 4]};
        end
        if (is_hits) begin
            read_data = {16'd0, hit_read_count};
        end
    end

    // Answer
    always @(posedge clk) begin
        if (rst) begin
            cfg_done <= 1'b0;
            cfg_rdata <= 32'd0;
            cfg_error <= 1'b0;
            cfg_epoch <= 1'b0;
        end else begin
            cfg_done <= cfg_valid;
            cfg_rdata <= (cfg_valid & ~cfg_write & known) ? read_data : 32'd0;
            cfg_error <= cfg_valid & error;
            cfg_epoch <= epoch_bit;
        end
    end

endmodule
