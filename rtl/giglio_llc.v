// Top level of Giglio-LLC, the tag pipeline and utility monitor of one cache slice
module giglio_llc #(
    parameter QUEUE_DEPTH = 8
) (
    input          clk,
    input          rst_n,

    input          req_valid,
    input  [95:0]  req_flit,
    output         req_credit,

    output         rsp_valid,
    output [63:0]  rsp_flit,
    input          rsp_credit,

    output         bank_valid,
    input          bank_ready,
    output [2:0]   bank_op,
    output [10:0]  bank_set,
    output [3:0]   bank_way,
    output [7:0]   bank_txn,

    input          bus_clk,
    input  [575:0] bus_we_in,
    output [575:0] bus_we_out,
    input  [575:0] bus_ew_in,
    output [575:0] bus_ew_out,

    input          scan_en,
    input  [15:0]  scan_in,
    output [15:0]  scan_out
);

    localparam FILL_DEPTH = 5;
    localparam RESPONSE_DEPTH = 8;
    localparam BANK_DEPTH = 8;

    // Reset and initialization
    wire         rst_sync;
    wire         rst;
    wire         active;
    wire         init_write;
    wire [10:0]  init_set;

    // Request queue and issue
    wire         cand_valid;
    wire [3:0]   cand_op;
    wire [2:0]   cand_part;
    wire [7:0]   cand_txn;
    wire [40:0]  cand_payload;
    wire         cand_same_set1;
    wire         cand_same_set2;
    wire         cand_same_line1;
    wire         cand_same_line2;
    wire         issue_lookup;
    wire         issue_other;
    wire         issue_fill;
    wire         issue_request;
    wire         pipe_busy;

    // Request pipeline
    wire         is_valid;
    wire         is_lookup;
    wire [3:0]   is_op;
    wire [2:0]   is_part;
    wire [10:0]  is_set;
    wire [29:0]  is_tag;
    wire         ram_valid;
    wire         ram_lookup;
    wire [29:0]  ram_tag;
    wire         rc_valid;
    wire         rc_lookup;
    wire [2:0]   rc_part;
    wire         ram_forward;
    wire         ram_same_line;
    wire         rc_forward;
    wire         v1_valid;
    wire         v1_lookup;
    wire [1:0]   v1_op;
    wire [2:0]   v1_part;
    wire [10:0]  v1_set;
    wire [29:0]  v1_tag;
    wire         v2_valid;
    wire         v2_lookup;
    wire [3:0]   v2_op;
    wire [7:0]   v2_txn;
    wire [10:0]  v2_set;

    // Way slices
    wire [11:0]  way_valid;
    wire [35:0]  way_owner;
    wire [23:0]  way_age;
    wire [23:0]  way_state;
    wire [11:0]  way_hit;
    wire [11:0]  way_parity_error;
    wire [11:0]  way_age_full;
    wire [359:0] way_tag;

    // Fill buffer
    wire [FILL_DEPTH-1:0] fill_tail;
    wire [FILL_DEPTH-1:0] fill_head;
    wire [10:0]           fill_head_set;
    wire [11:0]           fill_head_mask;
    wire                  fill_empty;
    wire [FILL_DEPTH-1:0] fill_valid;
    wire [FILL_DEPTH-1:0] fill_match_is;
    wire                  v1_match_is;
    wire                  fill_head_match_ram;
    wire [FILL_DEPTH-1:0] fill_match_v1;

    // Victim search
    wire [11:0]  alloc_ways;
    wire         aging;
    wire [1:0]   aging_base;
    wire [11:0]  state_write_ways;
    wire         state_invalidate;
    wire [11:0]  age_entry_ways;
    wire [38:0]  new_line;
    wire         fill_form;
    wire [11:0]  fill_mask;
    wire         inject_used;
    wire         age_dropped;
    wire         v2_hit;
    wire         v2_alloc;
    wire [3:0]   v2_way;
    wire [1:0]   v2_state;
    wire         v2_victim_valid;
    wire         v2_victim_dirty;
    wire [29:0]  v2_victim_tag;
    wire         v2_error;
    wire         v2_no_alloc;
    wire         v2_dropped;
    wire         v2_quota_gen;

    // Configuration
    wire         config_permit;
    wire         config_idle;
    wire         config_ready;
    wire         error_inject;
    wire [31:0]  result_data;
    wire         result_error;
    wire         result_monitor;
    wire         result_epoch;
    wire         result_quota_gen;

    // Queues
    wire         response_sent;
    wire         bank_taken;
    wire         bank_released;

    // Utility monitor
    wire         out_valid;
    wire         out_skipped;
    wire         out_epoch;
    wire         cfg_valid;
    wire         cfg_write;
    wire [7:0]   cfg_addr;
    wire [31:0]  cfg_wdata;
    wire         cfg_done;
    wire [31:0]  cfg_rdata;
    wire         cfg_error;
    wire         cfg_epoch;
    wire [31:0]  quota;
    wire         quota_gen;

    assign scan_out = 16'd0;

    // Bus registers
    bus_register u_bus_we (
        .clk (bus_clk),
        .d   (bus_we_in),
        .q   (bus_we_out)
    );

    bus_register u_bus_ew (
        .clk (bus_clk),
        .d   (bus_ew_in),
        .q   (bus_ew_out)
    );

    // Reset
    sync_2ff u_rst_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (rst_sync)
    );

    assign rst = ~rst_sync;

    init_sequencer u_init (
        .clk        (clk),
        .rst        (rst),
        .active     (active),
        .init_write (init_write),
        .init_set   (init_set)
    );

    // Requests
    request_queue #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_request (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .active          (active),
        .req_valid       (req_valid),
        .req_flit        (req_flit),
        .req_credit      (req_credit),
        .issue           (issue_request),
        .cand_valid      (cand_valid),
        .cand_op         (cand_op),
        .cand_part       (cand_part),
        .cand_txn        (cand_txn),
        .cand_payload    (cand_payload),
        .cand_same_set1  (cand_same_set1),
        .cand_same_set2  (cand_same_set2),
        .cand_same_line1 (cand_same_line1),
        .cand_same_line2 (cand_same_line2)
    );

    assign pipe_busy = is_valid | ram_valid | rc_valid | v1_valid;

    issue_control #(
        .FILL_DEPTH     (FILL_DEPTH),
        .RESPONSE_DEPTH (RESPONSE_DEPTH),
        .BANK_DEPTH     (BANK_DEPTH)
    ) u_issue (
        .clk            (clk),
        .rst            (rst),
        .active         (active),
        .cand_valid     (cand_valid),
        .cand_op        (cand_op),
        .cand_same_set1 (cand_same_set1),
        .is_lookup      (is_lookup),
        .v1_lookup      (v1_lookup),
        .pipe_busy      (pipe_busy),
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
        .v1_tag          (v1_tag),
        .v2_valid        (v2_valid),
        .v2_lookup       (v2_lookup),
        .v2_op           (v2_op),
        .v2_txn          (v2_txn),
        .v2_set          (v2_set)
    );

    // Tag ways
    genvar way;
    generate
        for (way = 0; way < 12; way = way + 1) begin : gen_way
            way_slice #(
                .FILL_DEPTH (FILL_DEPTH)
            ) u_slice (
                .clk                (clk),
                .rst                (rst),
                .scan_en            (scan_en),
                .init_write         (init_write),
                .init_set           (init_set),
                .issue_lookup       (issue_lookup),
                .lookup_set         (cand_payload[10:0]),
                .issue_fill         (issue_fill),
                .fill_head          (fill_head),
                .fill_head_set      (fill_head_set),
                .fill_head_way      (fill_head_mask[way]),
                .ram_lookup         (ram_lookup),
                .ram_tag            (ram_tag),
                .is_set             (is_set),
                .v1_match_is        (v1_match_is),
                .fill_valid         (fill_valid),
                .fill_match_is      (fill_match_is),
                .head_match_ram     (fill_head_match_ram),
                .read_valid         (way_valid[way]),
                .read_owner         (way_owner[3*way +: 3]),
                .read_age           (way_age[2*way +: 2]),
                .read_state         (way_state[2*way +: 2]),
                .read_hit           (way_hit[way]),
                .rc_lookup          (rc_lookup),
                .rc_forward         (rc_forward),
                .held_parity_error  (way_parity_error[way]),
                .age_full           (way_age_full[way]),
                .v1_set             (v1_set),
                .fill_form          (fill_form),
                .fill_way           (fill_mask[way]),
                .fill_tail          (fill_tail),
                .fill_match_v1      (fill_match_v1),
                .alloc_way          (alloc_ways[way]),
                .new_line           (new_line),
                .error_inject       (error_inject),
                .aging              (aging),
                .aging_base         (aging_base),
                .state_write_way    (state_write_ways[way]),
                .state_invalidate   (state_invalidate),
                .age_entry_way      (age_entry_ways[way]),
                .v1_tag             (way_tag[30*way +: 30])
            );
        end
    endgenerate

    // Fills and state writes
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

    // Victim search
    victim_select u_victim (
        .clk              (clk),
        .ram_forward      (ram_forward),
        .ram_same_line    (ram_same_line),
        .way_valid        (way_valid),
        .way_owner        (way_owner),
        .way_age          (way_age),
        .way_state        (way_state),
        .way_hit          (way_hit),
        .rc_part          (rc_part),
        .quota            (quota),
        .quota_gen        (quota_gen),
        .v1_lookup        (v1_lookup),
        .v1_op            (v1_op),
        .v1_part          (v1_part),
        .v1_tag           (v1_tag),
        .way_tag          (way_tag),
        .way_parity_error (way_parity_error),
        .way_age_full     (way_age_full),
        .error_inject     (error_inject),
        .alloc_ways       (alloc_ways),
        .aging            (aging),
        .aging_base       (aging_base),
        .state_write_ways (state_write_ways),
        .state_invalidate (state_invalidate),
        .age_entry_ways   (age_entry_ways),
        .new_line         (new_line),
        .fill_form        (fill_form),
        .fill_mask        (fill_mask),
        .inject_used      (inject_used),
        .age_dropped      (age_dropped),
        .v2_hit           (v2_hit),
        .v2_alloc         (v2_alloc),
        .v2_way           (v2_way),
        .v2_state         (v2_state),
        .v2_victim_valid  (v2_victim_valid),
        .v2_victim_dirty  (v2_victim_dirty),
        .v2_victim_tag    (v2_victim_tag),
        .v2_error         (v2_error),
        .v2_no_alloc      (v2_no_alloc),
        .v2_dropped       (v2_dropped),
        .v2_quota_gen     (v2_quota_gen)
    );

    // Configuration
    config_registers u_config (
        .clk              (clk),
        .rst              (rst),
        .cand_op          (cand_op),
        .cand_payload     (cand_payload[39:0]),
        .permit           (config_permit),
        .idle             (config_idle),
        .ready            (config_ready),
        .cfg_valid        (cfg_valid),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_done         (cfg_done),
        .cfg_rdata        (cfg_rdata),
        .cfg_error        (cfg_error),
        .cfg_epoch        (cfg_epoch),
        .quota_gen        (quota_gen),
        .age_dropped      (age_dropped),
        .inject_used      (inject_used),
        .error_inject     (error_inject),
        .result_data      (result_data),
        .result_error     (result_error),
        .result_monitor   (result_monitor),
        .result_epoch     (result_epoch),
        .result_quota_gen (result_quota_gen)
    );

    // Responses
    response_queue #(
        .RESPONSE_DEPTH (RESPONSE_DEPTH)
    ) u_response (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .active           (active),
        .rsp_credit       (rsp_credit),
        .rsp_valid        (rsp_valid),
        .rsp_flit         (rsp_flit),
        .sent             (response_sent),
        .v2_valid         (v2_valid),
        .v2_lookup        (v2_lookup),
        .v2_op            (v2_op),
        .v2_txn           (v2_txn),
        .v2_hit           (v2_hit),
        .v2_way           (v2_way),
        .v2_state         (v2_state),
        .v2_victim_valid  (v2_victim_valid),
        .v2_victim_dirty  (v2_victim_dirty),
        .v2_victim_tag    (v2_victim_tag),
        .v2_error         (v2_error),
        .v2_no_alloc      (v2_no_alloc),
        .v2_dropped       (v2_dropped),
        .v2_quota_gen     (v2_quota_gen),
        .out_skipped      (out_skipped),
        .out_epoch        (out_epoch),
        .result_data      (result_data),
        .result_error     (result_error),
        .result_monitor   (result_monitor),
        .result_epoch     (result_epoch),
        .result_quota_gen (result_quota_gen)
    );

    // Bank commands
    bank_queue #(
        .BANK_DEPTH (BANK_DEPTH)
    ) u_bank (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .bank_ready      (bank_ready),
        .bank_valid      (bank_valid),
        .bank_op         (bank_op),
        .bank_set        (bank_set),
        .bank_way        (bank_way),
        .bank_txn        (bank_txn),
        .taken           (bank_taken),
        .released        (bank_released),
        .v2_valid        (v2_valid),
        .v2_lookup       (v2_lookup),
        .v2_op           (v2_op[1:0]),
        .v2_txn          (v2_txn),
        .v2_set          (v2_set),
        .v2_hit          (v2_hit),
        .v2_alloc        (v2_alloc),
        .v2_way          (v2_way),
        .v2_state        (v2_state),
        .v2_victim_dirty (v2_victim_dirty)
    );

    // Utility monitor
    utility_monitor u_umon (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .active      (active),
        .look_valid  (is_valid),
        .look_sample (is_lookup & (is_op[1:0] != 2'd2)),
        .look_part   (is_part),
        .look_set    (is_set),
        .look_ptag   (is_tag[15:0]),
        .out_valid   (out_valid),
        .out_skipped (out_skipped),
        .out_epoch   (out_epoch),
        .cfg_valid   (cfg_valid),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_done    (cfg_done),
        .cfg_rdata   (cfg_rdata),
        .cfg_error   (cfg_error),
        .cfg_epoch   (cfg_epoch),
        .quota       (quota),
        .quota_gen   (quota_gen)
    );

endmodule
