// One way slice with the real logic that drives its slot and fill inputs. Every other input
// of the slice is a port here, and fill_form can rise only with a lookup in V1, as in the block.
// With FREE_INIT set, initialization may end in any cycle (init_start) and init_set is free,
// which includes the real sequence and spares a proof its 2,048 cycles. WAYS is the width
// of the fill masks and must match the fill buffer's own (12 in the block, 16 in the 2 MB
// derivative, whose fill buffer has a parameter of that name).
module way_slice_unit #(
    parameter WAY = 2,
    parameter WAYS = 12,
    parameter FREE_INIT = 0
) (
    input             clk,
    input             rst,
    input             scan_en,
    input             init_start,
    input  [10:0]     init_free_set,

    input             cand_valid,
    input  [3:0]      cand_op,
    input  [2:0]      cand_part,
    input  [7:0]      cand_txn,
    input  [40:0]     cand_payload,
    input             cand_same_set1,
    input             cand_same_set2,
    input             cand_same_line1,
    input             cand_same_line2,
    input             config_idle,
    input             config_ready,
    input             response_sent,
    input             bank_taken,
    input             bank_released,

    input             form,
    input  [WAYS-1:0] fill_mask,
    input             alloc_way,
    input  [38:0]     new_line,
    input             error_inject,
    input             aging,
    input  [1:0]      aging_base,
    input             state_write_way,
    input             state_invalidate,
    input             age_entry_way,

    output            read_valid,
    output [2:0]      read_owner,
    output [1:0]      read_age,
    output [1:0]      read_state,
    output            read_hit,
    output            held_parity_error,
    output            age_full,
    output [29:0]     v1_tag
);

    localparam FILL_DEPTH = 5;

    wire                  active;
    wire                  init_write;
    wire [10:0]           init_set;
    wire                  issue_lookup;
    wire                  issue_other;
    wire                  issue_fill;
    wire                  issue_request;
    wire                  config_permit;

    wire                  is_valid;
    wire                  is_lookup;
    wire [3:0]            is_op;
    wire [2:0]            is_part;
    wire [10:0]           is_set;
    wire [29:0]           is_tag;
    wire                  ram_valid;
    wire                  ram_lookup;
    wire [29:0]           ram_tag;
    wire                  ram_forward;
    wire                  ram_same_line;
    wire                  rc_valid;
    wire                  rc_lookup;
    wire [2:0]            rc_part;
    wire                  rc_forward;
    wire                  v1_valid;
    wire                  v1_lookup;
    wire [1:0]            v1_op;
    wire [2:0]            v1_part;
    wire [10:0]           v1_set;
    wire [29:0]           v1_lookup_tag;
    wire                  v2_valid;
    wire                  v2_lookup;
    wire [3:0]            v2_op;
    wire [7:0]            v2_txn;
    wire [10:0]           v2_set;

    wire                  fill_form;
    wire [FILL_DEPTH-1:0] fill_tail;
    wire [FILL_DEPTH-1:0] fill_head;
    wire [10:0]           fill_head_set;
    wire [WAYS-1:0]       fill_head_mask;
    wire                  fill_empty;
    wire [FILL_DEPTH-1:0] fill_valid;
    wire [FILL_DEPTH-1:0] fill_match_is;
    wire                  v1_match_is;
    wire                  fill_head_match_ram;
    wire [FILL_DEPTH-1:0] fill_match_v1;

    assign fill_form = v1_lookup & form;

    generate
        if (FREE_INIT != 0) begin : gen_free_init
            reg done;

            always @(posedge clk) begin
                if (rst) begin
                    done <= 1'b0;
                end else if (init_start) begin
                    done <= 1'b1;
                end
            end

            assign active = done;
            assign init_write = ~done;
            assign init_set = init_free_set;
        end else begin : gen_init
            init_sequencer u_init (
                .clk        (clk),
                .rst        (rst),
                .active     (active),
                .init_write (init_write),
                .init_set   (init_set)
            );
        end
    endgenerate

    issue_control #(
        .FILL_DEPTH (FILL_DEPTH)
    ) u_issue (
        .clk            (clk),
        .rst            (rst),
        .active         (active),
        .cand_valid     (cand_valid),
        .cand_op        (cand_op),
        .cand_same_set1 (cand_same_set1),
        .is_lookup      (is_lookup),
        .v1_lookup      (v1_lookup),
        .pipe_busy      (is_valid | ram_valid | rc_valid | v1_valid),
        .fill_empty     (fill_empty),
        .fill_form      (fill_form),
        .config_idle    (config_idle),
        .config_ready   (config_ready),
        .config_permit  (config_permit),
        .response_sent  (response_sent),
        .bank_taken     (bank_taken),
        .bank_released  (bank_released),
        .issue_lookup   (issue_lookup),
        .issue_other    (issue_other),
        .issue_fill     (issue_fill),
        .issue_request  (issue_request)
    );

    request_pipe u_pipe (
        .clk             (clk),
        .rst             (rst),
        .issue_lookup    (issue_lookup),
        .issue_other     (issue_other),
        .cand_op         (cand_op),
        .cand_part       (cand_part),
        .cand_txn        (cand_txn),
        .cand_payload    (cand_payload),
        .cand_same_set1  (cand_same_set1),
        .cand_same_set2  (cand_same_set2),
        .cand_same_line1 (cand_same_line1),
        .cand_same_line2 (cand_same_line2),
        .is_valid        (is_valid),
        .is_lookup       (is_lookup),
        .is_op           (is_op),
        .is_part         (is_part),
        .is_set          (is_set),
        .is_tag          (is_tag),
        .ram_valid       (ram_valid),
        .ram_lookup      (ram_lookup),
        .ram_tag         (ram_tag),
        .ram_forward     (ram_forward),
        .ram_same_line   (ram_same_line),
        .rc_valid        (rc_valid),
        .rc_lookup       (rc_lookup),
        .rc_part         (rc_part),
        .rc_forward      (rc_forward),
        .v1_valid        (v1_valid),
        .v1_lookup       (v1_lookup),
        .v1_op           (v1_op),
        .v1_part         (v1_part),
        .v1_set          (v1_set),
        .v1_tag          (v1_lookup_tag),
        .v2_valid        (v2_valid),
        .v2_lookup       (v2_lookup),
        .v2_op           (v2_op),
        .v2_txn          (v2_txn),
        .v2_set          (v2_set)
    );

    fill_buffer #(
        .FILL_DEPTH (FILL_DEPTH)
    ) u_fill (
        .clk            (clk),
        .rst            (rst),
        .form           (fill_form),
        .form_set       (v1_set),
        .form_mask      (fill_mask),
        .tail           (fill_tail),
        .issue          (issue_fill),
        .head           (fill_head),
        .head_set       (fill_head_set),
        .head_mask      (fill_head_mask),
        .empty          (fill_empty),
        .valid          (fill_valid),
        .is_set         (is_set),
        .match_is       (fill_match_is),
        .v1_match_is    (v1_match_is),
        .head_match_ram (fill_head_match_ram),
        .v1_set         (v1_set),
        .match_v1       (fill_match_v1)
    );

    way_slice #(
        .FILL_DEPTH (FILL_DEPTH)
    ) u_slice (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .init_write        (init_write),
        .init_set          (init_set),
        .issue_lookup      (issue_lookup),
        .lookup_set        (cand_payload[10:0]),
        .issue_fill        (issue_fill),
        .fill_head         (fill_head),
        .fill_head_set     (fill_head_set),
        .fill_head_way     (fill_head_mask[WAY]),
        .ram_lookup        (ram_lookup),
        .ram_tag           (ram_tag),
        .is_set            (is_set),
        .v1_match_is       (v1_match_is),
        .fill_valid        (fill_valid),
        .fill_match_is     (fill_match_is),
        .head_match_ram    (fill_head_match_ram),
        .read_valid        (read_valid),
        .read_owner        (read_owner),
        .read_age          (read_age),
        .read_state        (read_state),
        .read_hit          (read_hit),
        .rc_lookup         (rc_lookup),
        .rc_forward        (rc_forward),
        .held_parity_error (held_parity_error),
        .age_full          (age_full),
        .v1_set            (v1_set),
        .fill_form         (fill_form),
        .fill_way          (fill_mask[WAY]),
        .fill_tail         (fill_tail),
        .fill_match_v1     (fill_match_v1),
        .alloc_way         (alloc_way),
        .new_line          (new_line),
        .error_inject      (error_inject),
        .aging             (aging),
        .aging_base        (aging_base),
        .state_write_way   (state_write_way),
        .state_invalidate  (state_invalidate),
        .age_entry_way     (age_entry_way),
        .v1_tag            (v1_tag)
    );

endmodule
