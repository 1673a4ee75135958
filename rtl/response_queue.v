// Response assembly, response queue and the response credit counter.
// Every request leaves the V2 register in order and its response is written here in
// the BK cycle. A response goes out only against a credit, straight from BK when the
// queue is empty.
module response_queue #(
    parameter RESPONSE_DEPTH = 8
) (
    input             clk,
    input             rst,
    input             scan_en,
    input             active,

    input             rsp_credit,
    output reg        rsp_valid,
    output reg [63:0] rsp_flit,
    output            sent,

    input             v2_valid,
    input             v2_lookup,
    input      [3:0]  v2_op,
    input      [7:0]  v2_txn,
    input             v2_hit,
    input      [3:0]  v2_way,
    input      [1:0]  v2_state,
    input             v2_victim_valid,
    input             v2_victim_dirty,
    input      [29:0] v2_victim_tag,
    input             v2_error,
    input             v2_no_alloc,
    input             v2_dropped,
    input             v2_quota_gen,
    input             out_skipped,
    input             out_epoch,

    input      [31:0] result_data,
    input             result_error,
    input             result_monitor,
    input             result_epoch,
    input             result_quota_gen
);

    localparam FLIT_BITS = 59;
    localparam COUNT_BITS = 3;

    wire [FLIT_BITS-1:0]                lookup_flit;
    wire [FLIT_BITS-1:0]                other_flit;
    wire [FLIT_BITS-1:0]                new_flit;
    wire                                config_read;

    reg  [RESPONSE_DEPTH-1:0]           head;
    reg  [RESPONSE_DEPTH-1:0]           tail;
    reg  [COUNT_BITS:0]                 count;
    wire                                empty;
    wire                                push;
    wire                                pop;
    wire [FLIT_BITS*RESPONSE_DEPTH-1:0] entries;
    reg  [FLIT_BITS-1:0]                head_flit;

    reg  [7:0]                          credits;

    // Flits
    assign lookup_flit = {v2_quota_gen, out_epoch, out_skipped, v2_dropped, v2_no_alloc, v2_error, 2'b00,
                          v2_victim_tag, v2_victim_dirty, v2_victim_valid, v2_state, v2_way, v2_hit, v2_op, v2_txn};
    assign config_read = (v2_op == 4'd4);
    assign other_flit = {result_quota_gen, result_monitor ? result_epoch : out_epoch, 3'b000, result_error,
                         config_read ? result_data : 32'd0, 9'd0, v2_op, v2_txn};
    assign new_flit = v2_lookup ? lookup_flit : other_flit;

    // Queue
    assign empty = (count == 0);
    assign sent = (credits != 8'd0) & (~empty | v2_valid);
    assign pop = sent & ~empty;
    assign push = v2_valid & ~(sent & empty);

    integer item;

    genvar index;
    generate
        for (index = 0; index < RESPONSE_DEPTH; index = index + 1) begin : gen_entry
            wire                 entry_clk;
            reg  [FLIT_BITS-1:0] entry;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (push & tail[index]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= new_flit;
            end

            assign entries[FLIT_BITS*index +: FLIT_BITS] = entry;
        end
    endgenerate

    always @* begin
        head_flit = {FLIT_BITS{1'b0}};
        for (item = 0; item < RESPONSE_DEPTH; item = item + 1) begin
            head_flit = head_flit | (entries[FLIT_BITS*item +: FLIT_BITS] & {FLIT_BITS{head[item]}});
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            head <= {{(RESPONSE_DEPTH-1){1'b0}}, 1'b1};
            tail <= {{(RESPONSE_DEPTH-1){1'b0}}, 1'b1};
            count <= {(COUNT_BITS+1){1'b0}};
        end else begin
            if (pop) begin
                head <= {head[RESPONSE_DEPTH-2:0], head[RESPONSE_DEPTH-1]};
            end
            if (push) begin
                tail <= {tail[RESPONSE_DEPTH-2:0], tail[RESPONSE_DEPTH-1]};
            end
            count <= count + push - pop;
        end
    end

    // Port
    always @(posedge clk) begin
        if (rst) begin
            rsp_valid <= 1'b0;
        end else begin
            rsp_valid <= sent;
        end
    end

    always @(posedge clk) begin
        if (sent) begin
            rsp_flit <= {5'd0, empty ? new_flit : head_flit};
        end
    end

    // Credits
    always @(posedge clk) begin
        if (rst) begin
            credits <= 8'd0;
        end else begin
            credits <= credits + (active & rsp_credit) - sent;
        end
    end

endmodule
