// Utility monitor: shadow tags of the sampled sets, hit counters, epochs and allocator.
// Every request is presented once in cycle t and answered in t+4, without stalls. A
// sample finds its shadow entry in the channel beside the macro, and its result reaches
// the counters in t+3, the update point. An epoch end in that cycle counts as before
// the update, so the answer carries the new bit. A sample that could overfill the
// write-back buffer is skipped instead.
module utility_monitor (
    input         clk,
    input         rst,
    input         scan_en,
    input         active,

    input         look_valid,
    input         look_sample,
    input  [2:0]  look_part,
    input  [10:0] look_set,
    input  [15:0] look_ptag,

    output reg    out_valid,
    output reg    out_skipped,
    output reg    out_epoch,

    input         cfg_valid,
    input         cfg_write,
    input  [7:0]  cfg_addr,
    input  [31:0] cfg_wdata,
    output        cfg_done,
    output [31:0] cfg_rdata,
    output        cfg_error,
    output        cfg_epoch,

    output [31:0] quota,
    output        quota_gen
);

    wire [47:0]   offsets;
    wire [5:0]    part_offset;
    wire          candidate;
    wire          room;
    wire          take;

    reg  [2:0]    stage_valid;
    reg  [2:0]    stage_skipped;

    wire          ram_ce;
    wire          ram_we;
    wire [7:0]    ram_addr;
    wire [255:0]  ram_wdata;
    wire [255:0]  ram_rdata;

    wire          result_hit;
    wire [3:0]    result_recency;
    wire [2:0]    result_part;

    wire          epoch_end;
    wire          epoch_bit;
    wire [31:0]   epoch_count;
    wire [31:0]   epoch_length;
    wire          epoch_restart;
    wire [7:0]    offset_clear;
    wire [39:0]   fixed;
    wire [31:0]   install_count;
    wire [2:0]    hit_read_part;
    wire [3:0]    hit_read_recency;
    wire [15:0]   hit_read_count;
    wire [1535:0] snapshot;

    // Sample decision
    assign part_offset = offsets[6*look_part +: 6];
    assign candidate = look_valid & look_sample & (look_set[5:0] == part_offset);
    assign take = candidate & room;

    // Requests on their way to the update point
    always @(posedge clk) begin
        if (rst) begin
            stage_valid <= 3'd0;
            stage_skipped <= 3'd0;
        end else begin
            stage_valid <= {stage_valid[1:0], look_valid};
            stage_skipped <= {stage_skipped[1:0], candidate & ~room};
        end
    end

    // Answer
    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_skipped <= 1'b0;
            out_epoch <= 1'b0;
        end else begin
            out_valid <= stage_valid[2];
            out_skipped <= stage_skipped[2];
            out_epoch <= epoch_bit ^ epoch_end;
        end
    end

    // Shadow tags
    umon_sram u_sram (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (ram_wdata),
        .rdata (ram_rdata)
    );

    umon_channel u_channel (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .take           (take),
        .take_entry     ({look_part, look_set[10:6]}),
        .take_ptag      (look_ptag),
        .room           (room),
        .clear_part     (offset_clear),
        .ram_ce         (ram_ce),
        .ram_we         (ram_we),
        .ram_addr       (ram_addr),
        .ram_wdata      (ram_wdata),
        .ram_rdata      (ram_rdata),
        .result_hit     (result_hit),
        .result_recency (result_recency),
        .result_part    (result_part)
    );

    // Counters and epochs
    hit_counters u_counters (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .update         (result_hit),
        .update_part    (result_part),
        .update_recency (result_recency),
        .epoch_end      (epoch_end),
        .read_part      (hit_read_part),
        .read_recency   (hit_read_recency),
        .read_count     (hit_read_count),
        .snapshot       (snapshot)
    );

    umon_epoch u_epoch (
        .clk          (clk),
        .rst          (rst),
        .active       (active),
        .epoch_length (epoch_length),
        .restart      (epoch_restart),
        .epoch_end    (epoch_end),
        .epoch_bit    (epoch_bit),
        .epoch_count  (epoch_count)
    );

    // Registers
    umon_config u_config (
        .clk              (clk),
        .rst              (rst),
        .cfg_valid        (cfg_valid),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_done         (cfg_done),
        .cfg_rdata        (cfg_rdata),
        .cfg_error        (cfg_error),
        .cfg_epoch        (cfg_epoch),
        .epoch_bit        (epoch_bit),
        .epoch_count      (epoch_count),
        .install_count    (install_count),
        .quota            (quota),
        .hit_read_part    (hit_read_part),
        .hit_read_recency (hit_read_recency),
        .hit_read_count   (hit_read_count),
        .skipped          (stage_skipped[2]),
        .epoch_length     (epoch_length),
        .epoch_restart    (epoch_restart),
        .offsets          (offsets),
        .offset_clear     (offset_clear),
        .fixed            (fixed)
    );

    // Allocator
    way_allocator u_allocator (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .start         (epoch_end),
        .fixed         (fixed),
        .snapshot      (snapshot),
        .quota         (quota),
        .install_count (install_count),
        .quota_gen     (quota_gen)
    );

endmodule
