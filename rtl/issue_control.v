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
    input        v1_lookup,
    input        pipe_busy,

    input        fill_empty,
    input        fill_form,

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

    reg  [3:0] fill_pending;
    reg  [3:0] response_pending;
    reg  [3:0] bank_pending;
    wire [3:0] fill_next;
    wire [3:0] response_next;
    wire [3:0] bank_next;
    wire       lookup_no_write;
    reg        fill_room;
    reg        result_room;
    wire       cand_lookup;
    wire       hold;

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

    // Room for every operation in flight
    // Fill slots are counted with a reservation for every lookup from IS to V1. A lookup
    // gives its reservation back when it leaves V1 without a write, and a write when it
    // issues. The room flags are registers, decided from the counts after the edge, so the
    // slot choice starts from registers only.
    assign lookup_no_write = v1_lookup & ~fill_form;
    assign fill_next = fill_pending + issue_lookup - issue_fill - lookup_no_write;
    assign response_next = response_pending + issue_request - response_sent;
    assign bank_next = bank_pending + issue_request - bank_taken - bank_released;

    always @(posedge clk) begin
        if (rst) begin
            fill_pending <= 4'd0;
            response_pending <= 4'd0;
            bank_pending <= 4'd0;
            fill_room <= 1'b1;
            result_room <= 1'b1;
        end else begin
            fill_pending <= fill_next;
            response_pending <= response_next;
            bank_pending <= bank_next;
            fill_room <= (fill_next < FILL_DEPTH);
            result_room <= (response_next < RESPONSE_DEPTH) & (bank_next < BANK_DEPTH);
        end
    end

endmodule
