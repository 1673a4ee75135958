// Slot choice at IS.
// Each clock the macros take one lookup, one write from the fill buffer, or nothing,
// and a configuration request may pass without a slot. A lookup waits one clock behind
// a lookup to the same set, and issue stops while the fill buffer, the response queue
// or the bank command queue could not take a result of every operation in flight.
module issue_control #(
    parameter FILL_DEPTH     = 5,
    parameter RESPONSE_DEPTH = 8,
    parameter BANK_DEPTH     = 8
) (
    input        clk,
    input        rst,
    input        active,

    input        cand_valid,
    input  [3:0] cand_op,
    input        cand_same_set1,

    input        is_lookup,
    input        ram_lookup,
    input        rc_lookup,
    input        v1_lookup,
    input        pipe_busy,

    input  [2:0] fill_count,
    input        fill_empty,

    input        config_idle,
    input        config_ready,
    output       config_permit,

    input        response_sent,
    input        bank_taken,
    input        bank_released,

    output       issue_lookup,
    output       issue_other,
    output       issue_fill,
    output       issue_request
);

    reg  [3:0] response_pending;
    reg  [3:0] bank_pending;
    wire [3:0] fill_pending;
    wire       fill_room;
    wire       result_room;
    wire       cand_lookup;
    wire       hold;

    // Room for every operation in flight
    assign fill_pending = {1'b0, fill_count} + is_lookup + ram_lookup + rc_lookup + v1_lookup;
    assign fill_room = (fill_pending < FILL_DEPTH);
    assign result_room = (response_pending < RESPONSE_DEPTH) & (bank_pending < BANK_DEPTH);

    // Same-set hold
    assign cand_lookup = (cand_op < 4'd3);
    assign hold = cand_same_set1 & is_lookup;

    // Slot choice
    assign issue_lookup = active & cand_valid & cand_lookup & ~hold & fill_room & result_room;
    assign issue_other = active & cand_valid & ~cand_lookup & config_ready;
    assign issue_fill = active & ~fill_empty & ~issue_lookup;
    assign issue_request = issue_lookup | issue_other;

    // Configuration waits for an empty pipeline
    assign config_permit = active & cand_valid & ~cand_lookup & ~pipe_busy & result_room & config_idle;

    // Results in flight or queued
    always @(posedge clk) begin
        if (rst) begin
            response_pending <= 4'd0;
            bank_pending <= 4'd0;
        end else begin
            response_pending <= response_pending + issue_request - response_sent;
            bank_pending <= bank_pending + issue_request - bank_taken - bank_released;
        end
    end

endmodule
