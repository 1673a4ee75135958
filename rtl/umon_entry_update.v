// Partial-tag compare and move to front over the 12 slots of one shadow entry.
// A hit moves its slot to recency 0 and ages the valid slots that were newer than it.
// A miss fills the lowest invalid slot, or the slot at recency 11 when all are valid,
// and ages every other valid slot. The entry is taken as read. The channel replaces
// the result when the entry failed its checks, which keeps the parity tree off this path.
//
// Entry word: slot s holds its partial tag in bits [21s+15:21s], its recency in
// [21s+19:21s+16] and its valid bit in 21s+20. Bit 252+g is the even parity of bits
// [63g+62:63g], which cover slots 3g to 3g+2. The parity bits are added on the way
// into the macro, so this module sees only bits [251:0].
module umon_entry_update (
    input  [251:0] slots,
    input  [15:0]  ptag,
    output [251:0] new_slots,
    output         hit,
    output [3:0]   hit_recency
);

    wire [11:0] slot_valid;
    wire [11:0] slot_hit;
    wire [11:0] slot_oldest;
    wire [11:0] fill_choice;
    wire [11:0] fill_slot;

    reg  [3:0]  recency_of_hit;
    integer     index;

    genvar slot;

    // Compare
    generate
        for (slot = 0; slot < 12; slot = slot + 1) begin : gen_compare
            assign slot_valid[slot] = slots[21*slot+20];
            assign slot_hit[slot] = slot_valid[slot] & (slots[21*slot +: 16] == ptag);
            assign slot_oldest[slot] = slot_valid[slot] & (slots[21*slot+16 +: 4] == 4'd11);
        end
    endgenerate

    assign hit = |slot_hit;

    // Valid slots hold distinct partial tags, so at most one slot hits.
    always @* begin
        recency_of_hit = 4'd0;
        for (index = 0; index < 12; index = index + 1) begin
            recency_of_hit = recency_of_hit | ({4{slot_hit[index]}} & slots[21*index+16 +: 4]);
        end
    end

    assign hit_recency = recency_of_hit;

    // Slot to fill on a miss
    assign fill_choice = (&slot_valid) ? slot_oldest : ~slot_valid;
    assign fill_slot = {12{~hit}} & fill_choice & (~fill_choice + 12'd1);

    // Move to front
    generate
        for (slot = 0; slot < 12; slot = slot + 1) begin : gen_update
            wire [15:0] tag = slots[21*slot +: 16];
            wire [3:0]  recency = slots[21*slot+16 +: 4];
            wire        newer_than_hit = recency < recency_of_hit;
            wire        ages = slot_valid[slot] & (~hit | newer_than_hit);
            wire        to_front = slot_hit[slot] | fill_slot[slot];
            wire [3:0]  new_recency = to_front ? 4'd0 : (ages ? recency + 4'd1 : recency);

            assign new_slots[21*slot +: 16] = fill_slot[slot] ? ptag : tag;
            assign new_slots[21*slot+16 +: 4] = new_recency;
            assign new_slots[21*slot+20] = slot_valid[slot] | fill_slot[slot];
        end
    endgenerate

endmodule
