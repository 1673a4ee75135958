// Request fields on their way from IS to the bank command and the response.
// Stage registers are named after the edge that loads them, so the request in rc_ is
// in its V1 cycle. Here we also decide whether a lookup takes the V2 result of the
// lookup two slots ahead in its V1 input. Only the lookup then in V2 can be to the same
// set, and the count of requests between the two tells which compare from RX applies.
module request_pipe (
    input             clk,
    input             rst,

    input             issue_lookup,
    input             issue_other,
    input      [3:0]  cand_op,
    input      [2:0]  cand_part,
    input      [7:0]  cand_txn,
    input      [40:0] cand_payload,
    input             cand_same_set1,
    input             cand_same_set2,
    input             cand_same_line1,
    input             cand_same_line2,

    output reg        is_valid,
    output reg        is_lookup,
    output reg [3:0]  is_op,
    output reg [2:0]  is_part,
    output reg [10:0] is_set,
    output reg [29:0] is_tag,

    output reg        ram_valid,
    output reg        ram_lookup,
    output reg [29:0] ram_tag,

    output            ram_forward,
    output            ram_same_line,

    output reg        rc_valid,
    output reg        rc_lookup,
    output reg [2:0]  rc_part,
    output reg        rc_forward,

    output reg        v1_valid,
    output reg        v1_lookup,
    output     [1:0]  v1_op,
    output reg [2:0]  v1_part,
    output reg [10:0] v1_set,
    output reg [29:0] v1_tag,

    output reg        v2_valid,
    output reg        v2_lookup,
    output reg [3:0]  v2_op,
    output reg [7:0]  v2_txn,
    output reg [10:0] v2_set
);

    reg  [7:0]  is_txn;
    reg         is_same_set1;
    reg         is_same_set2;
    reg         is_same_line1;
    reg         is_same_line2;

    reg  [3:0]  ram_op;
    reg  [10:0] ram_set;
    reg  [2:0]  ram_part;
    reg  [7:0]  ram_txn;
    reg         ram_same_set1;
    reg         ram_same_set2;
    reg         ram_same_line1;
    reg         ram_same_line2;

    reg  [3:0]  rc_code;
    reg  [7:0]  rc_txn;
    reg  [10:0] rc_set;
    reg  [29:0] rc_tag;

    reg  [3:0]  v1_code;
    reg  [7:0]  v1_txn;

    // Valid and kind
    always @(posedge clk) begin
        if (rst) begin
            is_valid <= 1'b0;
            is_lookup <= 1'b0;
            ram_valid <= 1'b0;
            ram_lookup <= 1'b0;
            rc_valid <= 1'b0;
            rc_lookup <= 1'b0;
            v1_valid <= 1'b0;
            v1_lookup <= 1'b0;
            v2_valid <= 1'b0;
            v2_lookup <= 1'b0;
        end else begin
            is_valid <= issue_lookup | issue_other;
            is_lookup <= issue_lookup;
            ram_valid <= is_valid;
            ram_lookup <= is_lookup;
            rc_valid <= ram_valid;
            rc_lookup <= ram_lookup;
            v1_valid <= rc_valid;
            v1_lookup <= rc_lookup;
            v2_valid <= v1_valid;
            v2_lookup <= v1_lookup;
        end
    end

    // Fields
    always @(posedge clk) begin
        is_op <= cand_op;
        is_part <= cand_part;
        is_txn <= cand_txn;
        is_set <= cand_payload[10:0];
        is_tag <= cand_payload[40:11];
        is_same_set1 <= cand_same_set1;
        is_same_set2 <= cand_same_set2;
        is_same_line1 <= cand_same_line1;
        is_same_line2 <= cand_same_line2;

        ram_op <= is_op;
        ram_part <= is_part;
        ram_txn <= is_txn;
        ram_set <= is_set;
        ram_tag <= is_tag;
        ram_same_set1 <= is_same_set1;
        ram_same_set2 <= is_same_set2;
        ram_same_line1 <= is_same_line1;
        ram_same_line2 <= is_same_line2;

        rc_code <= ram_op;
        rc_part <= ram_part;
        rc_txn <= ram_txn;
        rc_set <= ram_set;
        rc_tag <= ram_tag;

        v1_code <= rc_code;
        v1_part <= rc_part;
        v1_txn <= rc_txn;
        v1_set <= rc_set;
        v1_tag <= rc_tag;

        v2_op <= v1_code;
        v2_txn <= v1_txn;
        v2_set <= v1_set;
    end

    assign v1_op = v1_code[1:0];

    // Forwarding from the lookup two slots ahead
    assign ram_forward = ram_lookup & v1_lookup & (rc_valid ? ram_same_set2 : ram_same_set1);
    assign ram_same_line = rc_valid ? ram_same_line2 : ram_same_line1;

    always @(posedge clk) begin
        if (rst) begin
            rc_forward <= 1'b0;
        end else begin
            rc_forward <= ram_forward;
        end
    end

endmodule
