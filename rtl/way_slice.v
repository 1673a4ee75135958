// One way of the tag array with its macro. The slice registers each slot beside the
// macro, patches a lookup's read word from its own pending writes, compares the tag and
// holds the word to V2, where it forms the way's new word. Hit-age updates wait in a
// four-entry buffer and drain whenever the macro has no other work, and an entry made
// behind a waiting fill of its set waits for that fill to issue.
module way_slice #(
    parameter FILL_DEPTH = 5
) (
    input                       clk,
    input                       rst,
    input                       scan_en,

    // Slot
    input                       init_write,
    input      [10:0]           init_set,
    input                       issue_lookup,
    input      [10:0]           lookup_set,
    input                       issue_fill,
    input      [FILL_DEPTH-1:0] fill_head,
    input      [10:0]           fill_head_set,
    input                       fill_head_way,

    // RC
    input      [10:0]           is_set,
    input                       v1_match_is,
    input      [FILL_DEPTH-1:0] fill_valid,
    input      [FILL_DEPTH-1:0] fill_match_is,
    input                       head_match_ram,
    input                       ram_lookup,
    input      [29:0]           ram_tag,
    output                      read_valid,
    output     [2:0]            read_owner,
    output     [1:0]            read_age,
    output     [1:0]            read_state,
    output                      read_hit,

    // V1
    input                       rc_lookup,
    input                       rc_forward,
    output reg                  held_parity_error,
    output                      age_full,

    // V2
    input      [10:0]           v1_set,
    input                       fill_form,
    input                       fill_way,
    input      [FILL_DEPTH-1:0] fill_tail,
    input      [FILL_DEPTH-1:0] fill_match_v1,
    input                       alloc_way,
    input      [38:0]           new_line,
    input                       error_inject,
    input                       aging,
    input      [1:0]            aging_base,
    input                       state_write_way,
    input                       state_invalidate,
    input                       age_entry_way,
    output     [29:0]           v1_tag
);

    localparam AGE_DEPTH = 4;

    // Slot registers beside the macro
    reg  [10:0]            slot_set;
    reg                    slot_ce;
    reg                    slot_we;
    reg  [FILL_DEPTH-1:0]  slot_fill;
    reg  [AGE_DEPTH-1:0]   slot_age;
    reg  [38:0]            write_word;
    wire [38:0]            read_word;

    // Age buffer
    reg  [AGE_DEPTH-1:0]            age_valid;
    reg  [FILL_DEPTH*AGE_DEPTH-1:0] age_blocker;
    wire [11*AGE_DEPTH-1:0]         age_sets;
    wire [39*AGE_DEPTH-1:0]         age_words;
    wire [AGE_DEPTH-1:0]            age_ready;
    wire [AGE_DEPTH-1:0]            age_free;
    wire [AGE_DEPTH-1:0]            drain_pick;
    wire [AGE_DEPTH-1:0]            free_pick;
    wire [AGE_DEPTH-1:0]            age_create;
    wire [AGE_DEPTH-1:0]            age_kill;
    wire [AGE_DEPTH-1:0]            age_drain;
    wire                            way_free;
    wire                            drain;
    reg  [10:0]                     drain_set;

    // Fill slots
    reg  [FILL_DEPTH-1:0]    fill_cover;
    wire [39*FILL_DEPTH-1:0] fill_words;
    wire [FILL_DEPTH-1:0]    fill_odd;

    // RC
    wire [AGE_DEPTH-1:0]  age_equal_is;
    reg                   drain_match;
    reg  [AGE_DEPTH-1:0]  age_equal_ram;
    wire [AGE_DEPTH-1:0]  age_match;
    reg  [FILL_DEPTH-1:0] fill_match_ram;
    wire [FILL_DEPTH-1:0] fill_match;
    wire                  flight_match;
    reg  [38:0]           age_match_word;
    reg  [38:0]           fill_match_word;
    wire                  use_age;
    wire                  use_fill;
    wire                  use_flight;
    wire                  use_read;
    wire [38:0]           lookup_word;
    reg  [38:0]           rc_word;
    reg                   rc_odd;
    wire                  rc_clk;

    // V1
    reg                   fresh_fill;
    reg  [FILL_DEPTH-1:0] fresh_slot;
    reg                   fresh_entry;
    reg  [AGE_DEPTH-1:0]  fresh_index;
    reg  [38:0]           fresh_fill_word;
    reg  [38:0]           fresh_entry_word;
    wire [38:0]           held_next;
    reg  [38:0]           v1_word;
    wire                  v1_clk;

    // V2
    wire [1:0]            held_code;
    wire                  held_valid;
    wire [1:0]            held_age;
    wire                  held_parity;
    wire [38:0]           word_age_zero;
    wire [38:0]           word_modified;
    reg  [1:0]            aged_age;
    wire [38:0]           word_aged;
    wire [38:0]           new_word;

    integer item;

    genvar index;

    function [AGE_DEPTH-1:0] lowest_entry;
        input [AGE_DEPTH-1:0] entries;
        begin
            lowest_entry[0] = entries[0];
            lowest_entry[1] = entries[1] & ~entries[0];
            lowest_entry[2] = entries[2] & ~|entries[1:0];
            lowest_entry[3] = entries[3] & ~|entries[2:0];
        end
    endfunction

    // Macro
    tag_sram u_sram (
        .clk   (clk),
        .ce    (slot_ce),
        .we    (slot_we),
        .addr  (slot_set),
        .wdata (write_word),
        .rdata (read_word)
    );

    // Write data comes straight from the chosen fill slot or age entry. Both hold still
    // for the cycle of the write, because a slot is only reused at a later edge.
    always @* begin
        write_word = 39'd0;
        for (item = 0; item < FILL_DEPTH; item = item + 1) begin
            write_word = write_word | (fill_words[39*item +: 39] & {39{slot_fill[item]}});
        end
        for (item = 0; item < AGE_DEPTH; item = item + 1) begin
            write_word = write_word | (age_words[39*item +: 39] & {39{slot_age[item]}});
        end
    end

    // Drain choice
    generate
        for (index = 0; index < AGE_DEPTH; index = index + 1) begin : gen_ready
            assign age_ready[index] = age_valid[index] & ~|age_blocker[FILL_DEPTH*index +: FILL_DEPTH];
        end
    endgenerate

    assign age_free = ~age_valid;
    assign drain_pick = lowest_entry(age_ready);
    assign free_pick = lowest_entry(age_free);
    assign way_free = ~init_write & ~issue_lookup & ~(issue_fill & fill_head_way);
    assign drain = way_free & |age_ready;
    assign age_full = &age_valid;

    always @* begin
        drain_set = 11'd0;
        for (item = 0; item < AGE_DEPTH; item = item + 1) begin
            drain_set = drain_set | (age_sets[11*item +: 11] & {11{drain_pick[item]}});
        end
    end

    // Slot registers
    always @(posedge clk) begin
        if (rst) begin
            slot_ce <= 1'b0;
            slot_we <= 1'b0;
            slot_fill <= {FILL_DEPTH{1'b0}};
            slot_age <= {AGE_DEPTH{1'b0}};
        end else begin
            slot_ce <= init_write | issue_lookup | (issue_fill & fill_head_way) | drain;
            slot_we <= init_write | (~issue_lookup & ((issue_fill & fill_head_way) | drain));
            slot_fill <= {FILL_DEPTH{~init_write & ~issue_lookup & issue_fill & fill_head_way}} & fill_head;
            slot_age <= {AGE_DEPTH{drain}} & drain_pick;
        end
    end

    always @(posedge clk) begin
        if (init_write) begin
            slot_set <= init_set;
        end else if (issue_lookup) begin
            slot_set <= lookup_set;
        end else if (issue_fill & fill_head_way) begin
            slot_set <= fill_head_set;
        end else begin
            slot_set <= drain_set;
        end
    end

    // RC: forwarding, newest source first. The set compares are made a clock ahead
    // against the lookup in the IS register, for the entries and the write in flight as
    // they will stand after the edge, so that the set's wide fan-out stays off the
    // read path.
    generate
        for (index = 0; index < AGE_DEPTH; index = index + 1) begin : gen_age_equal
            assign age_equal_is[index] = (age_sets[11*index +: 11] == is_set);
        end
    endgenerate

    always @(posedge clk) begin
        age_equal_ram <= (age_create & {AGE_DEPTH{v1_match_is}}) | (~age_create & age_equal_is);
        drain_match <= |(drain_pick & age_equal_is);
    end

    // The write in flight is the one in the slot registers. Its compare is registered
    // without the slot choice (the fill buffer's for a fill, ours for a drain), and the
    // slot registers tell which of the two applies, so issue stays off these paths.
    assign flight_match = (|slot_fill & head_match_ram) | (|slot_age & drain_match);

    // The fill slots are matched here as they will stand after the edge, with their valid
    // bits: the slot that V2 fills there matches by the set in V2, and the head slot that
    // issues there drops out. So the read path starts from registers beside the macro.
    always @(posedge clk) begin
        if (rst) begin
            fill_match_ram <= {FILL_DEPTH{1'b0}};
        end else begin
            fill_match_ram <= ({FILL_DEPTH{fill_form & v1_match_is}} & fill_tail)
                            | (~({FILL_DEPTH{fill_form}} & fill_tail) & fill_valid & ~({FILL_DEPTH{issue_fill}} & fill_head) & fill_match_is);
        end
    end

    assign age_match = age_valid & age_equal_ram;
    assign fill_match = fill_match_ram & fill_cover;

    always @* begin
        age_match_word = 39'd0;
        fill_match_word = 39'd0;
        for (item = 0; item < AGE_DEPTH; item = item + 1) begin
            age_match_word = age_match_word | (age_words[39*item +: 39] & {39{age_match[item]}});
        end
        for (item = 0; item < FILL_DEPTH; item = item + 1) begin
            fill_match_word = fill_match_word | (fill_words[39*item +: 39] & {39{fill_match[item]}});
        end
    end

    // The selects come from registers, so the macro's read data passes one AND-OR level.
    assign use_age = |age_match;
    assign use_fill = ~use_age & |fill_match;
    assign use_flight = ~use_age & ~|fill_match & flight_match;
    assign use_read = ~use_age & ~|fill_match & ~flight_match;

    assign lookup_word = (age_match_word & {39{use_age}}) | (fill_match_word & {39{use_fill}})
                       | (write_word & {39{use_flight}}) | (read_word & {39{use_read}});

    clock_gate u_rc_gate (
        .clk         (clk),
        .enable      (ram_lookup),
        .test_enable (scan_en),
        .gated_clk   (rc_clk)
    );

    // Parity of the read word, from the source it came from. Age entries are always
    // even and each fill slot has its flag, so only the macro word needs a parity tree,
    // which runs beside the forwarding select.
    always @(posedge rc_clk) begin
        rc_word <= lookup_word;
        rc_odd <= (use_read & ^read_word) | (use_fill & |(fill_match & fill_odd)) | (use_flight & |(slot_fill & fill_odd));
    end

    // Summary for the victim search, which registers it
    assign read_state = lookup_word[31:30];
    assign read_valid = lookup_word[32];
    assign read_owner = lookup_word[35:33];
    assign read_age = lookup_word[37:36];
    assign read_hit = lookup_word[32] & (lookup_word[29:0] == ram_tag);

    // V1: the ways that the lookup two slots ahead has just changed
    always @* begin
        fresh_fill_word = 39'd0;
        fresh_entry_word = 39'd0;
        for (item = 0; item < FILL_DEPTH; item = item + 1) begin
            fresh_fill_word = fresh_fill_word | (fill_words[39*item +: 39] & {39{fresh_slot[item]}});
        end
        for (item = 0; item < AGE_DEPTH; item = item + 1) begin
            fresh_entry_word = fresh_entry_word | (age_words[39*item +: 39] & {39{fresh_index[item]}});
        end
    end

    assign held_next = (rc_forward & fresh_fill) ? fresh_fill_word :
                       (rc_forward & fresh_entry) ? fresh_entry_word :
                       rc_word;

    clock_gate u_v1_gate (
        .clk         (clk),
        .enable      (rc_lookup),
        .test_enable (scan_en),
        .gated_clk   (v1_clk)
    );

    always @(posedge v1_clk) begin
        v1_word <= held_next;
    end

    // Parity of the word entering V1. The victim search registers it for all 12 ways
    // together, so that V2 starts from one register in its own band.
    always @* begin
        if (rc_forward & fresh_fill) begin
            held_parity_error = |(fill_odd & fresh_slot);
        end else if (rc_forward & fresh_entry) begin
            held_parity_error = 1'b0;
        end else begin
            held_parity_error = rc_odd;
        end
    end

    // V2: new words
    assign held_code = v1_word[31:30];
    assign held_valid = v1_word[32];
    assign held_age = v1_word[37:36];
    assign held_parity = v1_word[38];

    assign word_age_zero = {held_parity ^ held_age[1] ^ held_age[0], 2'b00, v1_word[35:0]};
    assign word_modified = {held_parity ^ held_age[1] ^ held_age[0] ^ held_code[1] ^ held_code[0], 2'b00, v1_word[35:32], 2'b11, v1_word[29:0]};

    // Ages raised by 3 less the victim's age, saturating
    always @* begin
        case (aging_base)
            2'd0: aged_age = 2'd3;
            2'd1: aged_age = (held_age == 2'd0) ? 2'd2 : 2'd3;
            default: aged_age = (held_age == 2'd3) ? 2'd3 : held_age + 2'd1;
        endcase
    end

    assign word_aged = {held_parity ^ held_age[1] ^ held_age[0] ^ aged_age[1] ^ aged_age[0], aged_age, v1_word[35:0]};

    assign new_word = alloc_way ? new_line :
                      state_write_way ? (state_invalidate ? 39'd0 : word_modified) :
                      (aging & held_valid) ? word_aged :
                      v1_word;

    // Held tag, for the victim tag of the response
    assign v1_tag = v1_word[29:0];

    // Fill slots
    // Only a lookup without a parity error makes a fill or an age entry, and every new
    // word keeps the parity of the word it came from, so a stored word can be odd only
    // where ERR_INJECT made it so. Each slot keeps that as a flag.
    generate
        for (index = 0; index < FILL_DEPTH; index = index + 1) begin : gen_fill
            wire        fill_clk;
            reg  [38:0] word;
            reg         odd;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (fill_form & fill_tail[index]),
                .test_enable (scan_en),
                .gated_clk   (fill_clk)
            );

            always @(posedge fill_clk) begin
                word <= new_word;
                odd <= alloc_way & error_inject;
            end

            assign fill_words[39*index +: 39] = word;
            assign fill_odd[index] = odd;
        end
    endgenerate

    // A slot forwards to this way only while no later slot writes the same set here.
    always @(posedge clk) begin
        if (rst) begin
            fill_cover <= {FILL_DEPTH{1'b0}};
        end else if (fill_form) begin
            fill_cover <= (fill_cover & ~({FILL_DEPTH{fill_way}} & fill_match_v1) & ~fill_tail) | ({FILL_DEPTH{fill_way}} & fill_tail);
        end
    end

    // Age entries
    // A hit whose four places are all taken gets no entry, since free_pick is then zero.
    assign age_create = {AGE_DEPTH{age_entry_way}} & free_pick;
    assign age_drain = {AGE_DEPTH{drain}} & drain_pick;

    // An entry's word is at age 0, so its age bits are not stored.
    generate
        for (index = 0; index < AGE_DEPTH; index = index + 1) begin : gen_age
            wire        age_clk;
            reg  [10:0] set;
            reg  [36:0] word;

            assign age_kill[index] = fill_form & fill_way & (set == v1_set);

            clock_gate u_gate (
                .clk         (clk),
                .enable      (age_create[index]),
                .test_enable (scan_en),
                .gated_clk   (age_clk)
            );

            always @(posedge age_clk) begin
                set <= v1_set;
                word <= {word_age_zero[38], word_age_zero[35:0]};
            end

            assign age_sets[11*index +: 11] = set;
            assign age_words[39*index +: 39] = {word[36], 2'b00, word[35:0]};
        end
    endgenerate

    // An entry made behind a waiting write to its set and way keeps that write's slot
    // and drains only after it has issued, so the older write cannot overwrite it.
    always @(posedge clk) begin
        if (rst) begin
            age_valid <= {AGE_DEPTH{1'b0}};
            age_blocker <= {(FILL_DEPTH*AGE_DEPTH){1'b0}};
        end else begin
            age_valid <= age_create | (age_valid & ~age_kill & ~age_drain);
            for (item = 0; item < AGE_DEPTH; item = item + 1) begin
                if (age_create[item]) begin
                    age_blocker[FILL_DEPTH*item +: FILL_DEPTH] <= fill_match_v1 & fill_cover;
                end else if (issue_fill) begin
                    age_blocker[FILL_DEPTH*item +: FILL_DEPTH] <= age_blocker[FILL_DEPTH*item +: FILL_DEPTH] & ~fill_head;
                end
            end
        end
    end

    // Changes made at this edge, for the lookup entering the RC register
    always @(posedge clk) begin
        if (rst) begin
            fresh_fill <= 1'b0;
            fresh_entry <= 1'b0;
        end else begin
            fresh_fill <= fill_form & fill_way;
            fresh_entry <= |age_create;
        end
    end

    always @(posedge clk) begin
        fresh_slot <= fill_tail;
        fresh_index <= free_pick;
    end

endmodule
