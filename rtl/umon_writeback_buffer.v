// Two-entry write-back buffer of the shadow macro, with forwarding.
// An updated entry is inserted at the end of its update cycle. When the buffer already
// holds the same entry we overwrite it in place, so the buffer never holds one entry
// twice and a lookup matches at most one slot. A slot drains into the macro in a cycle
// whose port no read needs, and a sample-offset write drops the slots of its partition.
// The lookup is matched one cycle ahead, against the slots as they will stand, so the
// forwarding select leaves a register.
module umon_writeback_buffer (
    input          clk,
    input          rst,
    input          scan_en,

    input          insert,
    input  [7:0]   insert_entry,
    input  [251:0] insert_slots,

    input          port_free,
    output         drain_valid,
    output [7:0]   drain_entry,
    output [255:0] drain_word,

    input  [7:0]   drop_part,

    input  [7:0]   next_lookup_entry,
    output         lookup_hit,
    output reg     lookup_miss,
    output [251:0] lookup_slots,

    output [1:0]   count
);

    reg  [1:0]   slot_valid;
    reg  [7:0]   slot_entry_0;
    reg  [7:0]   slot_entry_1;
    reg  [251:0] slot_data_0;
    reg  [251:0] slot_data_1;

    wire [1:0]   draining;
    wire [1:0]   insert_match;
    wire [1:0]   slot_free;
    wire [1:0]   load;
    wire [1:0]   dropped;
    wire [1:0]   valid_next;
    wire [1:0]   match_next;
    wire         insert_match_lookup;
    wire [3:0]   parity_0;
    wire [3:0]   parity_1;
    reg  [1:0]   lookup_match;
    wire         gated_clock_0;
    wire         gated_clock_1;

    // Drain, lower slot first
    assign draining[0] = port_free & slot_valid[0];
    assign draining[1] = port_free & slot_valid[1] & ~slot_valid[0];
    assign drain_valid = |slot_valid;
    assign drain_entry = slot_valid[0] ? slot_entry_0 : slot_entry_1;
    assign drain_word = slot_valid[0] ? {parity_0, slot_data_0} : {parity_1, slot_data_1};

    umon_parity u_parity_0 (
        .slots  (slot_data_0),
        .parity (parity_0)
    );

    umon_parity u_parity_1 (
        .slots  (slot_data_1),
        .parity (parity_1)
    );

    // Insert: same entry in place, else the lower free slot
    assign insert_match[0] = slot_valid[0] & (slot_entry_0 == insert_entry);
    assign insert_match[1] = slot_valid[1] & (slot_entry_1 == insert_entry);
    assign slot_free = ~slot_valid | draining;
    assign load[0] = insert & (insert_match[0] | (~insert_match[1] & slot_free[0]));
    assign load[1] = insert & (insert_match[1] | (~insert_match[0] & ~slot_free[0] & slot_free[1]));

    assign dropped[0] = |(drop_part & (8'd1 << slot_entry_0[7:5]));
    assign dropped[1] = |(drop_part & (8'd1 << slot_entry_1[7:5]));

    assign valid_next = ~dropped & (load | (slot_valid & ~draining));

    always @(posedge clk) begin
        if (rst) begin
            slot_valid <= 2'b00;
        end else begin
            slot_valid <= valid_next;
        end
    end

    // Slot words
    clock_gate u_gate_0 (
        .clk         (clk),
        .enable      (load[0]),
        .test_enable (scan_en),
        .gated_clk   (gated_clock_0)
    );

    clock_gate u_gate_1 (
        .clk         (clk),
        .enable      (load[1]),
        .test_enable (scan_en),
        .gated_clk   (gated_clock_1)
    );

    always @(posedge gated_clock_0) begin
        slot_entry_0 <= insert_entry;
        slot_data_0 <= insert_slots;
    end

    always @(posedge gated_clock_1) begin
        slot_entry_1 <= insert_entry;
        slot_data_1 <= insert_slots;
    end

    // Forwarding
    // The compares with the entry being inserted and with the stored ones run side by side,
    // and the insert only chooses between them.
    assign insert_match_lookup = (insert_entry == next_lookup_entry);
    assign match_next[0] = valid_next[0] & (load[0] ? insert_match_lookup : (slot_entry_0 == next_lookup_entry));
    assign match_next[1] = valid_next[1] & (load[1] ? insert_match_lookup : (slot_entry_1 == next_lookup_entry));

    // The miss is a register of its own, so the channel's choice between the buffer and
    // the macro word is a single AND-OR from registers. At most one slot matches.
    always @(posedge clk) begin
        if (rst) begin
            lookup_match <= 2'b00;
            lookup_miss <= 1'b1;
        end else begin
            lookup_match <= match_next;
            lookup_miss <= ~|match_next;
        end
    end

    assign lookup_hit = |lookup_match;
    assign lookup_slots = (slot_data_0 & {252{lookup_match[0]}}) | (slot_data_1 & {252{lookup_match[1]}});

    assign count = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]};

endmodule
