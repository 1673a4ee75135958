// Victim search over the 12 ways of a set.
// The way summaries of a lookup are registered here at the RC edge. When the lookup two
// slots ahead is to the same set, its V2 result, formed in that same clock, replaces
// them, so V1 starts from plain registers. V1 counts each partition's ways, compares
// the counts with the quotas and forms the candidate mask of the first rule that
// applies, and registers the hit way's age and state and the parity flags of all ways.
// V2 takes the oldest candidate and decides every change of the lookup.
module victim_select (
    input              clk,

    // RC
    input              ram_forward,
    input              ram_same_line,
    input      [11:0]  way_valid,
    input      [35:0]  way_owner,
    input      [23:0]  way_age,
    input      [23:0]  way_state,
    input      [11:0]  way_hit,

    // V1
    input      [2:0]   rc_part,
    input      [11:0]  way_parity_error,
    input      [31:0]  quota,
    input              quota_gen,

    // V2
    input              v1_lookup,
    input      [1:0]   v1_op,
    input      [2:0]   v1_part,
    input      [29:0]  v1_tag,
    input      [359:0] way_tag,
    input      [11:0]  way_age_full,
    input              error_inject,
    output     [11:0]  alloc_ways,
    output             aging,
    output reg [1:0]   aging_base,
    output     [11:0]  state_write_ways,
    output             state_invalidate,
    output     [11:0]  age_entry_ways,
    output     [38:0]  new_line,
    output             fill_form,
    output     [11:0]  fill_mask,
    output             inject_used,
    output             age_dropped,

    // Result for the bank command and the response
    output reg         v2_hit,
    output reg         v2_alloc,
    output reg [3:0]   v2_way,
    output reg [1:0]   v2_state,
    output reg         v2_victim_valid,
    output reg         v2_victim_dirty,
    output reg [29:0]  v2_victim_tag,
    output reg         v2_error,
    output reg         v2_no_alloc,
    output reg         v2_dropped,
    output reg         v2_quota_gen
);

    localparam OP_READ = 2'd0;
    localparam OP_WRITE = 2'd1;
    localparam OP_INVALIDATE = 2'd2;
    localparam STATE_MODIFIED = 2'd3;

    // Ways as the lookup in V1 sees them
    reg  [11:0] valid;
    reg  [35:0] owner;
    reg  [23:0] age;
    reg  [23:0] state;
    reg  [11:0] hit_ways;

    // Counts and quotas
    reg  [11:0] owned [0:7];
    reg  [7:0]  over;
    reg  [11:0] own_ways;
    reg  [11:0] over_ways;
    wire [3:0]  own_count;
    wire [3:0]  own_quota;
    wire        no_alloc;
    wire        under;
    wire        any_invalid;
    wire [11:0] candidates;
    reg  [1:0]  hit_age;
    reg  [1:0]  hit_state;

    // V1 register
    reg  [11:0] v1_valid;
    reg  [35:0] v1_owner;
    reg  [23:0] v1_age;
    reg  [23:0] v1_state;
    reg  [11:0] v1_hit_ways;
    reg  [11:0] v1_candidates;
    reg         v1_invalid_pick;
    reg         v1_no_alloc;
    reg         v1_quota_gen;
    reg         v1_error;
    reg         v1_hit;
    reg  [1:0]  v1_hit_age;
    reg  [1:0]  v1_hit_state;

    // V2
    wire        error;
    wire        hit;
    wire        is_read;
    wire        is_write;
    wire        is_invalidate;
    reg  [11:0] age_three;
    reg  [11:0] age_two;
    reg  [11:0] age_one;
    reg  [11:0] oldest;
    wire [11:0] victim;
    wire        alloc;
    reg  [1:0]  victim_state;
    reg  [29:0] victim_tag;
    wire        state_write;
    wire        needs_entry;
    wire        hit_full;
    wire        victim_valid;
    wire [1:0]  new_code;
    reg  [11:0] post_valid;
    reg  [35:0] post_owner;
    reg  [23:0] post_age;
    reg  [23:0] post_state;

    integer way;
    integer part;

    // One sum of 12 rows, so that synthesis builds a compressor tree
    function [3:0] count_ways;
        input [11:0] ways;
        begin
            count_ways = {3'd0, ways[0]} + {3'd0, ways[1]} + {3'd0, ways[2]} + {3'd0, ways[3]}
                       + {3'd0, ways[4]} + {3'd0, ways[5]} + {3'd0, ways[6]} + {3'd0, ways[7]}
                       + {3'd0, ways[8]} + {3'd0, ways[9]} + {3'd0, ways[10]} + {3'd0, ways[11]};
        end
    endfunction

    function [3:0] encode_way;
        input [11:0] ways;
        integer bit_index;
        begin
            encode_way = 4'd0;
            for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1) begin
                encode_way = encode_way | ({4{ways[bit_index]}} & bit_index[3:0]);
            end
        end
    endfunction

    // Lowest set bit, in groups of four to keep the priority shallow
    function [3:0] lowest_of_four;
        input [3:0] ways;
        begin
            lowest_of_four[0] = ways[0];
            lowest_of_four[1] = ways[1] & ~ways[0];
            lowest_of_four[2] = ways[2] & ~|ways[1:0];
            lowest_of_four[3] = ways[3] & ~|ways[2:0];
        end
    endfunction

    function [11:0] lowest_way;
        input [11:0] ways;
        begin
            lowest_way[3:0] = lowest_of_four(ways[3:0]);
            lowest_way[7:4] = lowest_of_four(ways[7:4]) & {4{~|ways[3:0]}};
            lowest_way[11:8] = lowest_of_four(ways[11:8]) & {4{~|ways[7:0]}};
        end
    endfunction

    function [1:0] raised_age;
        input [1:0] current;
        input [1:0] base;
        begin
            case (base)
                2'd0: raised_age = 2'd3;
                2'd1: raised_age = (current == 2'd0) ? 2'd2 : 2'd3;
                default: raised_age = (current == 2'd3) ? 2'd3 : current + 2'd1;
            endcase
        end
    endfunction

    // V1 input register. A way that the lookup ahead filled is hit only by the same
    // line, and a way that it invalidated is not hit at all.
    always @(posedge clk) begin
        if (ram_forward) begin
            valid <= post_valid;
            owner <= post_owner;
            age <= post_age;
            state <= post_state;
            hit_ways <= (alloc_ways & {12{ram_same_line}}) | (way_hit & ~alloc_ways & post_valid);
        end else begin
            valid <= way_valid;
            owner <= way_owner;
            age <= way_age;
            state <= way_state;
            hit_ways <= way_hit;
        end
    end

    // Ways of each partition
    always @* begin
        for (part = 0; part < 8; part = part + 1) begin
            for (way = 0; way < 12; way = way + 1) begin
                owned[part][way] = valid[way] & (owner[3*way +: 3] == part[2:0]);
            end
            over[part] = count_ways(owned[part]) > quota[4*part +: 4];
        end
        for (way = 0; way < 12; way = way + 1) begin
            own_ways[way] = valid[way] & (owner[3*way +: 3] == rc_part);
            over_ways[way] = valid[way] & over[owner[3*way +: 3]];
        end
    end

    assign own_count = count_ways(own_ways);
    assign own_quota = quota[4*rc_part +: 4];
    assign no_alloc = (own_quota == 4'd0) & (own_count == 4'd0);
    assign under = (own_count < own_quota);
    assign any_invalid = ~&valid;

    // Rules 2 to 4
    // A partition over its quota owns at least one way, so any over-quota partition
    // stands for a nonempty over_ways, and the test skips the per-way select.
    assign candidates = any_invalid ? ~valid :
                        ~under ? own_ways :
                        |over ? over_ways :
                        12'hfff;

    // Age and state of the hit way, a clock ahead of the decisions that need them
    always @* begin
        hit_age = 2'd0;
        hit_state = 2'd0;
        for (way = 0; way < 12; way = way + 1) begin
            hit_age = hit_age | (age[2*way +: 2] & {2{hit_ways[way]}});
            hit_state = hit_state | (state[2*way +: 2] & {2{hit_ways[way]}});
        end
    end

    always @(posedge clk) begin
        v1_valid <= valid;
        v1_owner <= owner;
        v1_age <= age;
        v1_state <= state;
        v1_hit_ways <= hit_ways;
        v1_candidates <= candidates;
        v1_invalid_pick <= any_invalid;
        v1_no_alloc <= no_alloc;
        v1_quota_gen <= quota_gen;
        v1_error <= |way_parity_error;
        v1_hit <= |hit_ways;
        v1_hit_age <= hit_age;
        v1_hit_state <= hit_state;
    end

    // V2 decisions
    assign error = v1_error;
    assign hit = v1_hit;
    assign is_read = (v1_op == OP_READ);
    assign is_write = (v1_op == OP_WRITE);
    assign is_invalidate = (v1_op == OP_INVALIDATE);

    always @* begin
        for (way = 0; way < 12; way = way + 1) begin
            age_three[way] = v1_candidates[way] & (v1_age[2*way +: 2] == 2'd3);
            age_two[way] = v1_candidates[way] & (v1_age[2*way +: 2] == 2'd2);
            age_one[way] = v1_candidates[way] & (v1_age[2*way +: 2] == 2'd1);
        end
        if (v1_invalid_pick) begin
            aging_base = 2'd3;
            oldest = v1_candidates;
        end else if (|age_three) begin
            aging_base = 2'd3;
            oldest = age_three;
        end else if (|age_two) begin
            aging_base = 2'd2;
            oldest = age_two;
        end else if (|age_one) begin
            aging_base = 2'd1;
            oldest = age_one;
        end else begin
            aging_base = 2'd0;
            oldest = v1_candidates;
        end
    end

    // Lowest way among the oldest
    assign victim = lowest_way(oldest);

    assign alloc = v1_lookup & ~error & ~hit & ~v1_no_alloc & (is_read | is_write);
    assign aging = alloc & (aging_base != 2'd3);
    assign alloc_ways = {12{alloc}} & victim;
    assign victim_valid = alloc & ~v1_invalid_pick;

    always @* begin
        victim_state = 2'd0;
        victim_tag = 30'd0;
        for (way = 0; way < 12; way = way + 1) begin
            victim_state = victim_state | (v1_state[2*way +: 2] & {2{victim[way]}});
            victim_tag = victim_tag | (way_tag[30*way +: 30] & {30{victim[way]}});
        end
    end

    assign state_write = v1_lookup & ~error & hit & (is_invalidate | (is_write & (v1_hit_state != STATE_MODIFIED)));
    assign needs_entry = v1_lookup & ~error & hit & ~state_write & (v1_hit_age != 2'd0);

    // The hit way makes its entry only where it has a free place, so the full flags
    // come here for the drop flag and the forwarded age, and never go back to the slices
    // in this clock.
    assign hit_full = |(v1_hit_ways & way_age_full);
    assign age_dropped = needs_entry & hit_full;
    assign age_entry_ways = {12{needs_entry}} & v1_hit_ways;
    assign state_write_ways = {12{state_write}} & v1_hit_ways;
    assign state_invalidate = is_invalidate;

    assign fill_form = alloc | state_write;
    assign fill_mask = aging ? 12'hfff : (alloc_ways | state_write_ways);

    // New line: tag, E or M, owner, age 2
    assign new_code = is_read ? 2'd2 : 2'd3;
    assign new_line = {^{v1_tag, new_code, 1'b1, v1_part, 2'b10} ^ error_inject, 2'b10, v1_part, 1'b1, new_code, v1_tag};
    assign inject_used = alloc & error_inject;

    // Ways after this lookup, for the same-set lookup two slots behind
    always @* begin
        for (way = 0; way < 12; way = way + 1) begin
            post_valid[way] = v1_valid[way];
            post_owner[3*way +: 3] = v1_owner[3*way +: 3];
            post_age[2*way +: 2] = v1_age[2*way +: 2];
            post_state[2*way +: 2] = v1_state[2*way +: 2];
            if (alloc_ways[way]) begin
                post_valid[way] = 1'b1;
                post_owner[3*way +: 3] = v1_part;
                post_age[2*way +: 2] = 2'd2;
                post_state[2*way +: 2] = new_code;
            end else if (state_write_ways[way]) begin
                post_valid[way] = ~is_invalidate;
                post_age[2*way +: 2] = 2'd0;
                post_state[2*way +: 2] = STATE_MODIFIED;
            end else if (age_entry_ways[way] & ~way_age_full[way]) begin
                post_age[2*way +: 2] = 2'd0;
            end else if (aging & v1_valid[way]) begin
                post_age[2*way +: 2] = raised_age(v1_age[2*way +: 2], aging_base);
            end
        end
    end

    // Result
    always @(posedge clk) begin
        v2_hit <= hit & ~error;
        v2_alloc <= alloc;
        v2_way <= error ? 4'd0 : encode_way(v1_hit_ways | alloc_ways);
        v2_state <= (hit & ~error) ? v1_hit_state : 2'd0;
        v2_victim_valid <= victim_valid;
        v2_victim_dirty <= victim_valid & (victim_state == STATE_MODIFIED);
        v2_victim_tag <= {30{victim_valid}} & victim_tag;
        v2_error <= error;
        v2_no_alloc <= ~error & ~hit & v1_no_alloc & (is_read | is_write);
        v2_dropped <= age_dropped;
        v2_quota_gen <= v1_quota_gen;
    end

endmodule
