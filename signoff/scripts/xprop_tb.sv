// Control outputs of the final netlist after reset, from an all-X start
`timescale 1ns/1ps

module xprop_tb;

    localparam int reset_cycles = 16;
    localparam int checked_cycles = 4000;

    logic clk = 1'b0;
    logic bus_clk = 1'b0;
    logic rst_n = 1'b0;
    wire req_credit;
    wire rsp_valid;
    wire bank_valid;

    always #0.5555 clk = ~clk;
    always #0.625 bus_clk = ~bus_clk;

    // The mesh stop and the fabric stay quiet, and the bank takes every command.
    giglio_llc dut (
        .clk(clk),
        .rst_n(rst_n),
        .req_valid(1'b0),
        .req_flit('0),
        .req_credit(req_credit),
        .rsp_valid(rsp_valid),
        .rsp_flit(),
        .rsp_credit(1'b0),
        .bank_valid(bank_valid),
        .bank_ready(1'b1),
        .bank_op(),
        .bank_set(),
        .bank_way(),
        .bank_txn(),
        .bus_clk(bus_clk),
        .bus_we_in('0),
        .bus_we_out(),
        .bus_ew_in('0),
        .bus_ew_out(),
        .scan_en(1'b0),
        .scan_in('0),
        .scan_out()
    );

    // Reset, then every cycle checked
    initial begin
        int unknown_cycles;
        unknown_cycles = 0;
        repeat (reset_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        for (int cycle = 0; cycle < checked_cycles; cycle++) begin
            @(negedge clk);
            if ($isunknown({req_credit, rsp_valid, bank_valid})) begin
                unknown_cycles++;
                if (unknown_cycles <= 4) begin
                    $error("cycle %0d after reset: req_credit %b, rsp_valid %b, bank_valid %b",
                           cycle, req_credit, rsp_valid, bank_valid);
                end
            end
        end
        $display("FIGURE xprop_unknown_cycles %0d", unknown_cycles);
        if (unknown_cycles != 0) begin
            $error("FAIL xprop: control outputs unknown in %0d of %0d cycles after reset", unknown_cycles, checked_cycles);
        end else begin
            $display("PASS xprop: control outputs known in all %0d cycles after reset", checked_cycles);
        end
        $finish;
    end

endmodule
