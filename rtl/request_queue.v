// Request port, request queue and credit return.
// A flit is registered at the port together with its same-set and same-line compares
// against the two requests before it. It issues straight from that register when the
// queue is empty, and otherwise waits in the queue, whose oldest entry sits in a front
// register. Every request that issues frees one entry and so returns one credit.
module request_queue #(
    parameter QUEUE_DEPTH = 16
) (
    input             clk,
    input             rst,
    input             scan_en,
    input             active,

    input             req_valid,
    input      [95:0] req_flit,
    output reg        req_credit,

    input             issue,
    output            cand_valid,
    output     [3:0]  cand_op,
    output     [2:0]  cand_part,
    output     [7:0]  cand_txn,
    output     [40:0] cand_payload,
    output            cand_same_set1,
    output            cand_same_set2,
    output            cand_same_line1,
    output            cand_same_line2
);

    localparam ENTRY_BITS = 60;
    localparam STORE_DEPTH = QUEUE_DEPTH - 1;
    localparam COUNT_BITS = 5;

    wire [3:0]  flit_op;
    wire [10:0] flit_set;
    wire [29:0] flit_tag;
    wire        flit_lookup;
    wire        flit_config;
    wire [40:0] flit_payload;
    wire        accept;
    wire        same_set1;
    wire        same_set2;
    wire        same_line1;
    wire        same_line2;

    reg  [10:0] last_set1;
    reg  [10:0] last_set2;
    reg  [29:0] last_tag1;
    reg  [29:0] last_tag2;
    reg         last_lookup1;
    reg         last_lookup2;

    reg                               rx_valid;
    reg  [ENTRY_BITS-1:0]             rx_entry;

    reg                               front_valid;
    reg  [ENTRY_BITS-1:0]             front_entry;
    wire                              front_clk;
    wire                              front_issue;
    wire                              front_free;
    wire                              rx_issue;
    wire                              rx_to_front;
    reg  [STORE_DEPTH-1:0]            head;
    reg  [STORE_DEPTH-1:0]            tail;
    reg  [COUNT_BITS:0]               count;
    wire [COUNT_BITS:0]               count_next;
    reg                               store_empty;
    wire                              push;
    wire                              pop;
    wire [ENTRY_BITS*STORE_DEPTH-1:0] entries;
    reg  [ENTRY_BITS-1:0]             head_entry;
    wire [ENTRY_BITS-1:0]             cand_entry;

    reg  [COUNT_BITS:0]               credit_pending;
    wire                              credit_pulse;

    // Flit fields
    assign flit_op = req_flit[3:0];
    assign flit_set = req_flit[25:15];
    assign flit_tag = req_flit[55:26];
    assign flit_lookup = (flit_op < 4'd3);
    assign flit_config = (flit_op == 4'd3) | (flit_op == 4'd4);
    assign flit_payload = flit_config ? {1'b0, req_flit[95:56]} : req_flit[55:15];
    assign accept = req_valid & active;

    // Compares against the two requests before
    assign same_set1 = flit_lookup & last_lookup1 & (flit_set == last_set1);
    assign same_set2 = flit_lookup & last_lookup2 & (flit_set == last_set2);
    assign same_line1 = same_set1 & (flit_tag == last_tag1);
    assign same_line2 = same_set2 & (flit_tag == last_tag2);

    always @(posedge clk) begin
        if (rst) begin
            last_lookup1 <= 1'b0;
            last_lookup2 <= 1'b0;
        end else if (accept) begin
            last_lookup1 <= flit_lookup;
            last_lookup2 <= last_lookup1;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            last_set1 <= flit_set;
            last_set2 <= last_set1;
            last_tag1 <= flit_tag;
            last_tag2 <= last_tag1;
        end
    end

    // Port register
    always @(posedge clk) begin
        if (rst) begin
            rx_valid <= 1'b0;
        end else begin
            rx_valid <= accept;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            rx_entry <= {same_line2, same_line1, same_set2, same_set1, flit_payload, req_flit[14:4], flit_op};
        end
    end

    // Queue: a front register and a store behind it. The candidate is the front entry,
    // or the port register when the queue is empty, so issue sees registers only and
    // the store's read multiplexer stays off the path to the slot choice.
    assign front_issue = issue & front_valid;
    assign rx_issue = issue & ~front_valid;
    assign front_free = ~front_valid | front_issue;
    assign pop = front_free & ~store_empty;
    assign rx_to_front = front_free & store_empty & rx_valid & ~rx_issue;
    assign push = rx_valid & ~rx_issue & ~rx_to_front;

    integer item;

    genvar index;
    generate
        for (index = 0; index < STORE_DEPTH; index = index + 1) begin : gen_entry
            wire                  entry_clk;
            reg  [ENTRY_BITS-1:0] entry;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (push & tail[index]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= rx_entry;
            end

            assign entries[ENTRY_BITS*index +: ENTRY_BITS] = entry;
        end
    endgenerate

    always @* begin
        head_entry = {ENTRY_BITS{1'b0}};
        for (item = 0; item < STORE_DEPTH; item = item + 1) begin
            head_entry = head_entry | (entries[ENTRY_BITS*item +: ENTRY_BITS] & {ENTRY_BITS{head[item]}});
        end
    end

    assign count_next = count + push - pop;

    always @(posedge clk) begin
        if (rst) begin
            head <= {{(STORE_DEPTH-1){1'b0}}, 1'b1};
            tail <= {{(STORE_DEPTH-1){1'b0}}, 1'b1};
            count <= {(COUNT_BITS+1){1'b0}};
            store_empty <= 1'b1;
            front_valid <= 1'b0;
        end else begin
            if (pop) begin
                head <= {head[STORE_DEPTH-2:0], head[STORE_DEPTH-1]};
            end
            if (push) begin
                tail <= {tail[STORE_DEPTH-2:0], tail[STORE_DEPTH-1]};
            end
            count <= count_next;
            store_empty <= ~push & (pop ? (count == 1) : store_empty);
            front_valid <= (front_valid & ~front_issue) | pop | rx_to_front;
        end
    end

    clock_gate u_front_gate (
        .clk         (clk),
        .enable      (pop | rx_to_front),
        .test_enable (scan_en),
        .gated_clk   (front_clk)
    );

    always @(posedge front_clk) begin
        front_entry <= pop ? head_entry : rx_entry;
    end

    // Candidate for issue
    assign cand_entry = front_valid ? front_entry : rx_entry;
    assign cand_valid = front_valid | rx_valid;
    assign cand_op = cand_entry[3:0];
    assign cand_part = cand_entry[6:4];
    assign cand_txn = cand_entry[14:7];
    assign cand_payload = cand_entry[55:15];
    assign cand_same_set1 = cand_entry[56];
    assign cand_same_set2 = cand_entry[57];
    assign cand_same_line1 = cand_entry[58];
    assign cand_same_line2 = cand_entry[59];

    // Credits
    assign credit_pulse = active & (credit_pending != 0);

    always @(posedge clk) begin
        if (rst) begin
            credit_pending <= QUEUE_DEPTH;
            req_credit <= 1'b0;
        end else begin
            credit_pending <= credit_pending - credit_pulse + issue;
            req_credit <= credit_pulse;
        end
    end

endmodule
