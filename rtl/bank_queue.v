// Bank commands in request order, with the command register at the south port.
// A command that finds the queue empty goes straight to the port register, so it is on
// the port one clock after V2. A command is held unchanged until the bank takes it.
module bank_queue #(
    parameter BANK_DEPTH = 8
) (
    input             clk,
    input             rst,
    input             scan_en,

    input             bank_ready,
    output reg        bank_valid,
    output reg [2:0]  bank_op,
    output reg [10:0] bank_set,
    output reg [3:0]  bank_way,
    output reg [7:0]  bank_txn,
    output reg        taken,
    output            released,

    input             v2_valid,
    input             v2_lookup,
    input      [1:0]  v2_op,
    input      [7:0]  v2_txn,
    input      [10:0] v2_set,
    input             v2_hit,
    input             v2_alloc,
    input      [3:0]  v2_way,
    input      [1:0]  v2_state,
    input             v2_victim_dirty
);

    localparam QUEUE_DEPTH = BANK_DEPTH - 1;
    localparam COMMAND_BITS = 26;

    localparam OP_READ = 2'd0;
    localparam OP_WRITE = 2'd1;
    localparam OP_INVALIDATE = 2'd2;

    localparam BANK_READ = 3'd0;
    localparam BANK_WRITE = 3'd1;
    localparam BANK_FILL = 3'd2;
    localparam BANK_FILL_EVICT = 3'd3;
    localparam BANK_WRITE_EVICT = 3'd4;
    localparam BANK_EVICT = 3'd5;

    reg  [2:0]                          new_op;
    reg                                 new_command;
    wire [COMMAND_BITS-1:0]             new_entry;

    reg  [QUEUE_DEPTH-1:0]              head;
    reg  [QUEUE_DEPTH-1:0]              tail;
    reg  [QUEUE_DEPTH-1:0]              level;
    wire                                empty;
    wire                                port_load;
    wire                                push;
    wire                                pop;
    wire [COMMAND_BITS*QUEUE_DEPTH-1:0] entries;
    reg  [COMMAND_BITS-1:0]             head_entry;
    wire [COMMAND_BITS-1:0]             port_entry;

    // Command of the request in BK
    always @* begin
        new_command = 1'b0;
        new_op = BANK_READ;
        if (v2_lookup & v2_hit) begin
            case (v2_op)
                OP_READ: begin
                    new_command = 1'b1;
                    new_op = BANK_READ;
                end
                OP_WRITE: begin
                    new_command = 1'b1;
                    new_op = BANK_WRITE;
                end
                OP_INVALIDATE: begin
                    new_command = (v2_state == 2'd3);
                    new_op = BANK_EVICT;
                end
                // Unreachable: issue marks only opcodes 0 to 2 as lookups, and v2_op is the
                // issued opcode, so v2_lookup never comes with code 3.
                default: begin
                    new_command = 1'b0;
                end
            endcase
        end else if (v2_lookup & v2_alloc) begin
            new_command = 1'b1;
            if (v2_op == OP_READ) begin
                new_op = v2_victim_dirty ? BANK_FILL_EVICT : BANK_FILL;
            end else begin
                new_op = v2_victim_dirty ? BANK_WRITE_EVICT : BANK_WRITE;
            end
        end
    end

    assign new_entry = {v2_txn, v2_way, v2_set, new_op};
    assign released = v2_valid & ~new_command;

    // Queue behind the port register
    // The fill level is a thermometer code, so that a pop decided by bank_ready late in
    // the clock only shifts it.
    assign empty = ~level[0];
    assign port_load = ~bank_valid | bank_ready;
    assign pop = port_load & ~empty;
    assign push = new_command & ~(port_load & empty);

    integer item;

    genvar index;
    generate
        for (index = 0; index < QUEUE_DEPTH; index = index + 1) begin : gen_entry
            wire                    entry_clk;
            reg  [COMMAND_BITS-1:0] entry;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (push & tail[index]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= new_entry;
            end

            assign entries[COMMAND_BITS*index +: COMMAND_BITS] = entry;
        end
    endgenerate

    always @* begin
        head_entry = {COMMAND_BITS{1'b0}};
        for (item = 0; item < QUEUE_DEPTH; item = item + 1) begin
            head_entry = head_entry | (entries[COMMAND_BITS*item +: COMMAND_BITS] & {COMMAND_BITS{head[item]}});
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            head <= {{(QUEUE_DEPTH-1){1'b0}}, 1'b1};
            tail <= {{(QUEUE_DEPTH-1){1'b0}}, 1'b1};
            level <= {QUEUE_DEPTH{1'b0}};
        end else begin
            if (pop) begin
                head <= {head[QUEUE_DEPTH-2:0], head[QUEUE_DEPTH-1]};
            end
            if (push) begin
                tail <= {tail[QUEUE_DEPTH-2:0], tail[QUEUE_DEPTH-1]};
            end
            if (push & ~pop) begin
                level <= {level[QUEUE_DEPTH-2:0], 1'b1};
            end else if (pop & ~push) begin
                level <= {1'b0, level[QUEUE_DEPTH-1:1]};
            end
        end
    end

    // Port register
    assign port_entry = empty ? new_entry : head_entry;

    // A taken command is counted out one clock late, so that bank_ready reaches only
    // registers here at the port.
    always @(posedge clk) begin
        if (rst) begin
            taken <= 1'b0;
        end else begin
            taken <= bank_valid & bank_ready;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            bank_valid <= 1'b0;
        end else if (port_load) begin
            bank_valid <= ~empty | new_command;
        end
    end

    // The fields load whenever the port is free, so that bank_ready only selects.
    always @(posedge clk) begin
        if (port_load) begin
            bank_op <= port_entry[2:0];
            bank_set <= port_entry[13:3];
            bank_way <= port_entry[17:14];
            bank_txn <= port_entry[25:18];
        end
    end

endmodule
