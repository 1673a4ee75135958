// Fill and state-write buffer, control part.
// Writes decided at V2 wait here in order until issue gives them a slot. The words
// themselves stay in the way slices, one store per slot and way, and this part keeps
// each slot's set and way mask and tells the slices which slots hold their lookup's set.
module fill_buffer #(
    parameter FILL_DEPTH = 5
) (
    input                       clk,
    input                       rst,

    input                       form,
    input      [10:0]           form_set,
    input      [11:0]           form_mask,
    output reg [FILL_DEPTH-1:0] tail,

    input                       issue,
    output reg [FILL_DEPTH-1:0] head,
    output reg [10:0]           head_set,
    output reg [11:0]           head_mask,

    output                      empty,
    output reg [FILL_DEPTH-1:0] valid,

    input      [10:0]           is_set,
    output     [FILL_DEPTH-1:0] match_is,
    output                      v1_match_is,
    output reg                  head_match_ram,
    input      [10:0]           v1_set,
    output     [FILL_DEPTH-1:0] match_v1
);

    reg  [11*FILL_DEPTH-1:0] sets;
    reg  [12*FILL_DEPTH-1:0] masks;

    integer slot;

    // Slots
    always @(posedge clk) begin
        if (rst) begin
            valid <= {FILL_DEPTH{1'b0}};
            head <= {{(FILL_DEPTH-1){1'b0}}, 1'b1};
            tail <= {{(FILL_DEPTH-1){1'b0}}, 1'b1};
        end else begin
            valid <= (valid & ~({FILL_DEPTH{issue}} & head)) | ({FILL_DEPTH{form}} & tail);
            if (issue) begin
                head <= {head[FILL_DEPTH-2:0], head[FILL_DEPTH-1]};
            end
            if (form) begin
                tail <= {tail[FILL_DEPTH-2:0], tail[FILL_DEPTH-1]};
            end
        end
    end

    always @(posedge clk) begin
        for (slot = 0; slot < FILL_DEPTH; slot = slot + 1) begin
            if (form & tail[slot]) begin
                sets[11*slot +: 11] <= form_set;
                masks[12*slot +: 12] <= form_mask;
            end
        end
    end

    // Head of the buffer
    always @* begin
        head_set = 11'd0;
        head_mask = 12'd0;
        for (slot = 0; slot < FILL_DEPTH; slot = slot + 1) begin
            head_set = head_set | (sets[11*slot +: 11] & {11{head[slot]}});
            head_mask = head_mask | (masks[12*slot +: 12] & {12{head[slot]}});
        end
    end

    assign empty = ~|valid;

    // Slots of the set in IS, for the slices' forwarding at RC, and waiting slots of the
    // set in V2
    genvar index;
    generate
        for (index = 0; index < FILL_DEPTH; index = index + 1) begin : gen_match
            assign match_is[index] = (sets[11*index +: 11] == is_set);
            assign match_v1[index] = valid[index] & ~(issue & head[index]) & (sets[11*index +: 11] == v1_set);
        end
    endgenerate

    assign v1_match_is = (v1_set == is_set);

    // The head slot against the set in IS, for a fill that issues in this clock. It is
    // registered here, once for all ways, and the slices' slot registers tell whether
    // that fill took them.
    always @(posedge clk) begin
        head_match_ram <= |(head & match_is);
    end

endmodule
