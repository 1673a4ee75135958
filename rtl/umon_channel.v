// Monitor logic in the channel beside the shadow macro.
// A taken sample presented in cycle t is registered here at the end of t, reads the
// macro in t+1 and is updated in t+2 from the macro word or from the write-back buffer,
// which holds every update not yet written. The updated entry goes back into the buffer
// and only the result (partition, hit, recency) leaves for the counters, in t+3.
module umon_channel (
    input              clk,
    input              rst,
    input              scan_en,

    input              take,
    input      [7:0]   take_entry,
    input      [15:0]  take_ptag,
    output             room,

    input      [7:0]   clear_part,

    output             ram_ce,
    output             ram_we,
    output     [7:0]   ram_addr,
    output     [255:0] ram_wdata,
    input      [255:0] ram_rdata,

    output reg         result_hit,
    output reg [3:0]   result_recency,
    output reg [2:0]   result_part
);

    reg          read_valid;
    reg  [7:0]   read_entry;
    reg  [15:0]  read_ptag;

    reg          update_valid;
    reg  [7:0]   update_entry;
    reg  [15:0]  update_ptag;
    reg          update_live;

    wire         live;
    wire         drain_valid;
    wire [7:0]   drain_entry;
    wire         forward_hit;
    wire         forward_miss;
    wire [251:0] forward_slots;
    wire [1:0]   buffered;
    wire         drain_now;
    wire [2:0]   pending;
    wire [3:0]   read_parity;
    wire         parity_ok;
    wire         entry_ok;
    wire [251:0] entry_slots;
    wire [251:0] updated_slots;
    wire         updated_hit;
    wire [3:0]   updated_recency;
    wire [251:0] fresh_slots;
    wire [251:0] new_slots;
    wire         hit;
    wire [3:0]   hit_recency;

    // Room for one more sample
    // We take a sample while the buffered entries plus the samples in the read and update
    // stages, less a drain that is certain this cycle, are at most two. A second sample in
    // a row is then taken over at most one buffered entry, so the buffer cannot overflow
    // while reads hold the port. Updates that overwrite their own entry are still
    // counted, which keeps the rule free of address compares.
    assign drain_now = ~read_valid & (buffered != 2'd0);
    assign pending = {1'b0, buffered} + {2'b00, read_valid} + {2'b00, update_valid} - {2'b00, drain_now};
    assign room = pending < 3'd3;

    // Read stage
    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= take;
        end
    end

    always @(posedge clk) begin
        read_entry <= take_entry;
        read_ptag <= take_ptag;
    end

    // Macro port: a read has it, else the buffer drains
    assign ram_ce = read_valid | drain_valid;
    assign ram_we = ~read_valid;
    assign ram_addr = read_valid ? read_entry : drain_entry;

    umon_shadow_valid u_shadow_valid (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .read_entry (read_entry),
        .read_valid (live),
        .set        (update_valid),
        .set_entry  (update_entry),
        .clear_part (clear_part)
    );

    // Update stage
    always @(posedge clk) begin
        if (rst) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= read_valid;
        end
    end

    always @(posedge clk) begin
        update_entry <= read_entry;
        update_ptag <= read_ptag;
        update_live <= live;
    end

    umon_writeback_buffer u_buffer (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .insert            (update_valid),
        .insert_entry      (update_entry),
        .insert_slots      (new_slots),
        .port_free         (~read_valid),
        .drain_valid       (drain_valid),
        .drain_entry       (drain_entry),
        .drain_word        (ram_wdata),
        .drop_part         (clear_part),
        .next_lookup_entry (read_entry),
        .lookup_hit        (forward_hit),
        .lookup_miss       (forward_miss),
        .lookup_slots      (forward_slots),
        .count             (buffered)
    );

    umon_parity u_read_parity (
        .slots  (ram_rdata[251:0]),
        .parity (read_parity)
    );

    assign entry_slots = forward_slots | (ram_rdata[251:0] & {252{forward_miss}});

    umon_entry_update u_update (
        .slots       (entry_slots),
        .ptag        (update_ptag),
        .new_slots   (updated_slots),
        .hit         (updated_hit),
        .hit_recency (updated_recency)
    );

    // An entry that is not live, or whose word fails parity, is taken as empty. We
    // choose between the update and a fresh entry at the end, so the parity tree runs
    // beside the compare, and an unwritten macro word never reaches the result.
    assign parity_ok = read_parity == ram_rdata[255:252];
    assign entry_ok = forward_hit | (update_live & parity_ok);
    assign fresh_slots = {231'd0, 1'b1, 4'd0, update_ptag};
    assign new_slots = entry_ok ? updated_slots : fresh_slots;
    assign hit = entry_ok & updated_hit;
    assign hit_recency = entry_ok ? updated_recency : 4'd0;

    // Result to the counters
    always @(posedge clk) begin
        if (rst) begin
            result_hit <= 1'b0;
        end else begin
            result_hit <= update_valid & hit;
        end
    end

    always @(posedge clk) begin
        result_recency <= hit_recency;
        result_part <= update_entry[7:5];
    end

endmodule
