// Saturating hit counters per partition and recency, with the epoch snapshot.
// One counter can count per cycle. Each partition has one incrementer, fed by a
// recency select that also serves the configuration read. At an epoch end every
// counter is copied to the snapshot and halved. A count made in that same cycle is
// applied to the halved value, and its request carries the new epoch bit.
module hit_counters (
    input           clk,
    input           rst,
    input           scan_en,

    input           update,
    input  [2:0]    update_part,
    input  [3:0]    update_recency,

    input           epoch_end,

    input  [2:0]    read_part,
    input  [3:0]    read_recency,
    output [15:0]   read_count,

    output [1535:0] snapshot
);

    wire [3:0]   select_recency;
    wire [11:0]  recency_select;
    wire [127:0] row_counts;

    genvar part;
    genvar recency;

    // Recency select
    // The configuration port reads only while no request is in the monitor, so it can
    // share the select.
    assign select_recency = update ? update_recency : read_recency;

    generate
        for (recency = 0; recency < 12; recency = recency + 1) begin : gen_recency_select
            assign recency_select[recency] = select_recency == recency;
        end
    endgenerate

    assign read_count = row_counts[16*read_part +: 16];

    generate
        for (part = 0; part < 8; part = part + 1) begin : gen_part
            wire [191:0] counts;
            wire [15:0]  base;
            wire [15:0]  incremented;
            wire         update_here;
            wire         snapshot_clock;

            reg  [15:0]  row_count;
            integer      index;

            // Increment
            always @* begin
                row_count = 16'd0;
                for (index = 0; index < 12; index = index + 1) begin
                    row_count = row_count | ({16{recency_select[index]}} & counts[16*index +: 16]);
                end
            end

            assign row_counts[16*part +: 16] = row_count;
            assign base = epoch_end ? {1'b0, row_count[15:1]} : row_count;
            assign incremented = (&base) ? base : base + 16'd1;
            assign update_here = update & (update_part == part);

            clock_gate u_snapshot_gate (
                .clk         (clk),
                .enable      (epoch_end),
                .test_enable (scan_en),
                .gated_clk   (snapshot_clock)
            );

            // Counters
            for (recency = 0; recency < 12; recency = recency + 1) begin : gen_counter
                reg  [15:0] count;
                reg  [15:0] snapshot_count;
                wire        counter_clock;
                wire        counts_here = update_here & recency_select[recency];

                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (rst | epoch_end | counts_here),
                    .test_enable (scan_en),
                    .gated_clk   (counter_clock)
                );

                always @(posedge counter_clock) begin
                    if (rst) begin
                        count <= 16'd0;
                    end else if (counts_here) begin
                        count <= incremented;
                    end else begin
                        count <= {1'b0, count[15:1]};
                    end
                end

                always @(posedge snapshot_clock) begin
                    snapshot_count <= count;
                end

                assign counts[16*recency +: 16] = count;
                assign snapshot[16*(12*part+recency) +: 16] = snapshot_count;
            end
        end
    endgenerate

endmodule
