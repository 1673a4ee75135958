// Configuration requests and the pipeline's own registers.
// A configuration request (or a reserved opcode) starts only when every earlier request
// has passed V2. Its access takes three clocks: the address and data are set up, the
// monitor's registers are read or written through its configuration port, DROP_COUNT and
// ERR_INJECT are here, and any other address is an error. The request then issues and
// carries the result to its response, which the result registers hold until then.
module config_registers (
    input             clk,
    input             rst,

    input      [3:0]  cand_op,
    input      [39:0] cand_payload,
    input             permit,
    output            idle,
    output            ready,

    output reg        cfg_valid,
    output reg        cfg_write,
    output reg [7:0]  cfg_addr,
    output reg [31:0] cfg_wdata,
    input             cfg_done,
    input      [31:0] cfg_rdata,
    input             cfg_error,
    input             cfg_epoch,
    input             quota_gen,

    input             age_dropped,
    input             inject_used,
    output reg        error_inject,

    output reg [31:0] result_data,
    output reg        result_error,
    output reg        result_monitor,
    output reg        result_epoch,
    output reg        result_quota_gen
);

    localparam STATE_IDLE = 2'd0;
    localparam STATE_SETUP = 2'd1;
    localparam STATE_ACCESS = 2'd2;
    localparam STATE_DONE = 2'd3;

    localparam ADDR_DROP_COUNT = 8'h03;
    localparam ADDR_ERR_INJECT = 8'h05;

    reg  [1:0]  state;
    reg         access_config;
    reg         access_monitor;
    reg  [31:0] drop_count;
    wire        cand_config;
    wire        cand_write;
    wire [7:0]  cand_addr;
    wire        monitor_addr;
    reg  [31:0] local_data;
    reg         local_error;

    // Request in hand
    assign cand_config = (cand_op == 4'd3) | (cand_op == 4'd4);
    assign cand_write = (cand_op == 4'd3);
    assign cand_addr = cand_payload[7:0];
    assign monitor_addr = (cand_addr == 8'h00) | (cand_addr == 8'h01) | (cand_addr == 8'h02) | (cand_addr == 8'h04)
                        | ((cand_addr >= 8'h08) & (cand_addr <= 8'h1f))
                        | cand_addr[7];

    assign idle = (state == STATE_IDLE);
    assign ready = (state == STATE_DONE);

    // The monitor checks a write in the setup clock, from the address and data that hold
    // still from then on, so cfg_valid follows one clock after the request is taken.
    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_IDLE;
            cfg_valid <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (permit) begin
                        state <= STATE_SETUP;
                    end
                    cfg_valid <= 1'b0;
                end
                STATE_SETUP: begin
                    state <= STATE_ACCESS;
                    cfg_valid <= access_monitor;
                end
                STATE_ACCESS: begin
                    state <= STATE_DONE;
                    cfg_valid <= 1'b0;
                end
                default: begin
                    state <= STATE_IDLE;
                    cfg_valid <= 1'b0;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (idle) begin
            access_config <= cand_config;
            access_monitor <= cand_config & monitor_addr;
            cfg_write <= cand_write;
            cfg_addr <= cand_addr;
            cfg_wdata <= cand_payload[39:8];
        end
    end

    // Pipeline registers
    always @* begin
        local_data = 32'd0;
        local_error = 1'b1;
        if (access_config & (cfg_addr == ADDR_DROP_COUNT)) begin
            local_data = cfg_write ? 32'd0 : drop_count;
            local_error = cfg_write;
        end else if (access_config & (cfg_addr == ADDR_ERR_INJECT)) begin
            local_data = cfg_write ? 32'd0 : {31'd0, error_inject};
            local_error = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            drop_count <= 32'd0;
        end else if (age_dropped & (drop_count != 32'hffffffff)) begin
            drop_count <= drop_count + 32'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            error_inject <= 1'b0;
        end else if ((state == STATE_ACCESS) & access_config & cfg_write & (cfg_addr == ADDR_ERR_INJECT)) begin
            error_inject <= cfg_wdata[0];
        end else if (inject_used) begin
            error_inject <= 1'b0;
        end
    end

    // Result
    always @(posedge clk) begin
        if (state == STATE_ACCESS) begin
            result_data <= local_data;
            result_error <= local_error;
            result_monitor <= access_monitor;
            result_quota_gen <= quota_gen;
        end else if ((state == STATE_DONE) & access_monitor & cfg_done) begin
            result_data <= cfg_rdata;
            result_error <= cfg_error;
            result_epoch <= cfg_epoch;
        end
    end

endmodule
