// Lookahead way allocator, started at each epoch end.
// Fixed partitions keep their quota and the others first get one way each, in
// partition order, while ways remain. Each round then walks every (partition, k) with k
// up to the balance, one candidate per cycle, accumulating the gain from the snapshot,
// and keeps the best by the cross-multiplied compare gain x k' > gain' x k. When no
// balance is left all 8 quotas are installed and the generation bit toggles together.
module way_allocator (
    input             clk,
    input             rst,
    input             scan_en,

    input             start,
    input      [39:0] fixed,
    input   [1535:0]  snapshot,

    output reg [31:0] quota,
    output reg [31:0] install_count,
    output            quota_gen
);

    localparam IDLE    = 4'd0;
    localparam TOTAL   = 4'd1;
    localparam SEED    = 4'd2;
    localparam ROUND   = 4'd3;
    localparam LOAD    = 4'd4;
    localparam SCAN    = 4'd5;
    localparam DRAIN   = 4'd6;
    localparam GRANT   = 4'd7;
    localparam INSTALL = 4'd8;

    reg  [3:0]  state;
    reg  [7:0]  fixed_enable;
    reg  [31:0] ways;
    reg  [3:0]  balance;
    reg  [2:0]  part;
    reg  [3:0]  step;
    reg  [3:0]  index;

    reg         read_valid;
    reg  [2:0]  read_part;
    reg  [3:0]  read_step;
    reg  [15:0] read_count;
    reg  [19:0] gain;

    reg         candidate_valid;
    reg  [2:0]  candidate_part;
    reg  [3:0]  candidate_step;
    reg  [19:0] candidate_gain;

    reg         best_valid;
    reg  [2:0]  best_part;
    reg  [3:0]  best_step;
    reg  [19:0] best_gain;

    reg  [5:0]  fixed_total;
    reg  [15:0] snapshot_count;
    integer     slot;

    wire [7:0]  setting_enable;
    wire [31:0] fixed_ways;
    wire [3:0]  part_ways;
    wire        part_free;
    wire        eligible;
    wire [19:0] gain_next;
    wire [23:0] candidate_weighted;
    wire [23:0] best_weighted;
    wire        better;
    wire        best_clk;
    wire [31:0] granted_ways;

    genvar other;

    // Fixed quotas
    // They are latched in the cycle after the epoch end, so a write in the end cycle,
    // which the answer shows as before the end, is included.
    generate
        for (other = 0; other < 8; other = other + 1) begin : gen_fixed
            assign setting_enable[other] = fixed[5*other+4];
            assign fixed_ways[4*other +: 4] = fixed[5*other +: 4] & {4{fixed[5*other+4]}};
        end
    endgenerate

    always @* begin
        fixed_total = 6'd0;
        for (slot = 0; slot < 8; slot = slot + 1) begin
            fixed_total = fixed_total + {2'd0, fixed_ways[4*slot +: 4]};
        end
    end

    always @(posedge clk) begin
        if (state == TOTAL) begin
            fixed_enable <= setting_enable;
        end
    end

    // Sequencer
    assign part_ways = ways[4*part +: 4];
    assign part_free = ~fixed_enable[part];
    assign eligible = part_free & (step <= balance);

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
        end else if (start) begin
            state <= TOTAL;
        end else begin
            case (state)
                TOTAL: begin
                    state <= SEED;
                end
                SEED: begin
                    if (part == 3'd7) begin
                        state <= ROUND;
                    end
                end
                ROUND: begin
                    if (balance == 4'd0 || fixed_enable == 8'hff) begin
                        state <= INSTALL;
                    end else begin
                        state <= LOAD;
                    end
                end
                LOAD: begin
                    state <= SCAN;
                end
                // The last candidate is compared in the DRAIN cycle.
                SCAN: begin
                    if (~eligible) begin
                        state <= (part == 3'd7) ? DRAIN : LOAD;
                    end
                end
                DRAIN: begin
                    state <= GRANT;
                end
                GRANT: begin
                    state <= ROUND;
                end
                INSTALL: begin
                    state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Ways, balance and scan position
    generate
        for (other = 0; other < 8; other = other + 1) begin : gen_grant
            assign granted_ways[4*other +: 4] = ways[4*other +: 4] + ((best_part == other) ? best_step : 4'd0);
        end
    endgenerate

    always @(posedge clk) begin
        case (state)
            TOTAL: begin
                ways <= fixed_ways;
                balance <= 4'd12 - fixed_total[3:0];
                part <= 3'd0;
            end
            SEED: begin
                if (part_free && balance != 4'd0) begin
                    // Written through a mask, for the reason given in umon_config
                    ways <= (ways & ~(32'hf << (4*part))) | (32'h1 << (4*part));
                    balance <= balance - 4'd1;
                end
                part <= part + 3'd1;
            end
            ROUND: begin
                part <= 3'd0;
            end
            LOAD: begin
                index <= part_ways;
                step <= 4'd1;
            end
            SCAN: begin
                if (eligible) begin
                    index <= index + 4'd1;
                    step <= step + 4'd1;
                end else begin
                    part <= part + 3'd1;
                end
            end
            GRANT: begin
                ways <= granted_ways;
                balance <= balance - best_step;
            end
            default: begin
            end
        endcase
    end

    // Snapshot read
    always @* begin
        snapshot_count = 16'd0;
        for (slot = 0; slot < 96; slot = slot + 1) begin
            if ((slot / 12 == part) && (slot % 12 == index)) begin
                snapshot_count = snapshot_count | snapshot[16*slot +: 16];
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= (state == SCAN) & eligible;
        end
    end

    always @(posedge clk) begin
        read_part <= part;
        read_step <= step;
        read_count <= snapshot_count;
    end

    // Gain of each candidate
    // The gain of k ways is the gain of k - 1 ways plus one more snapshot counter.
    assign gain_next = ((read_step == 4'd1) ? 20'd0 : gain) + {4'd0, read_count};

    always @(posedge clk) begin
        if (rst) begin
            candidate_valid <= 1'b0;
        end else begin
            candidate_valid <= read_valid;
        end
    end

    always @(posedge clk) begin
        if (read_valid) begin
            gain <= gain_next;
            candidate_part <= read_part;
            candidate_step <= read_step;
            candidate_gain <= gain_next;
        end
    end

    // Compare, one candidate per cycle
    assign candidate_weighted = candidate_gain * best_step;
    assign best_weighted = best_gain * candidate_step;
    assign better = ~best_valid | (candidate_weighted > best_weighted);

    always @(posedge clk) begin
        if (rst || state == ROUND) begin
            best_valid <= 1'b0;
        end else if (candidate_valid & better) begin
            best_valid <= 1'b1;
        end
    end

    // The best candidate sits behind a clock gate, so the compare ends at one enable
    // instead of a select on every bit.
    clock_gate u_best_gate (
        .clk         (clk),
        .enable      (candidate_valid & better),
        .test_enable (scan_en),
        .gated_clk   (best_clk)
    );

    always @(posedge best_clk) begin
        best_part <= candidate_part;
        best_step <= candidate_step;
        best_gain <= candidate_gain;
    end

    // Install
    always @(posedge clk) begin
        if (rst) begin
            quota <= {8{4'd12}};
            install_count <= 32'd0;
        end else if (state == INSTALL) begin
            quota <= ways;
            install_count <= install_count + 32'd1;
        end
    end

    assign quota_gen = install_count[0];

endmodule
