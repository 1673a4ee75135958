// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

    // Chain lengths, inversions and clocks, written by signoff/scripts/scan_chains.py
    `include "scan_chains.svh"

    localparam int pattern_bits = 64;
    localparam realtime half_period = 5.0;

    logic clk = 1'b0;
    logic bus_clk = 1'b0;
    logic scan_en = 1'b1;
    logic [chain_count-1:0] scan_in = '0;
    wire [chain_count-1:0] scan_out;

    int compared [chain_count];
    int mismatches [chain_count];

    // Shift clocks at 100 MHz, the bus clock a quarter period late
    always #(half_period) clk = ~clk;
    initial begin
        #(half_period / 2);
        forever #(half_period) bus_clk = ~bus_clk;
    end

    giglio_llc dut (
        .clk(clk),
        .rst_n(1'b1),
        .req_valid(1'b0),
        .req_flit('0),
        .req_credit(),
        .rsp_valid(),
        .rsp_flit(),
        .rsp_credit(1'b0),
        .bank_valid(),
        .bank_ready(1'b0),
        .bank_op(),
        .bank_set(),
        .bank_way(),
        .bank_txn(),
        .bus_clk(bus_clk),
        .bus_we_in('0),
        .bus_we_out(),
        .bus_ew_in('0),
        .bus_ew_out(),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // One shifter and checker per chain
    // The flops capture on one edge of the chain's clock, and the testbench drives scan_in
    // and samples scan_out on the other. A bit driven in cycle n leaves the chain in cycle
    // n + length, inverted once for every inversion along the chain.
    for (genvar chain = 0; chain < chain_count; chain++) begin : gen_chain
        wire chain_clock = chain_on_bus_clock[chain] ? bus_clk : clk;
        bit sent [$];
        int cycle = 0;

        always @(chain_clock) begin
            if (chain_clock == chain_on_falling_edge[chain]) begin
                if (cycle >= chain_length[chain] && cycle < chain_length[chain] + pattern_bits) begin
                    automatic bit expected = sent[cycle - chain_length[chain]] ^ chain_inverts[chain];
                    compared[chain]++;
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain]++;
                        if (mismatches[chain] <= 4) begin
                            $error("chain %0d, bit %0d: scan_out %b, expected %b",
                                   chain, cycle - chain_length[chain], scan_out[chain], expected);
                        end
                    end
                end
                if (cycle < pattern_bits) begin
                    automatic bit value = 1'($urandom);
                    sent.push_back(value);
                    scan_in[chain] = value;
                end
                cycle++;
            end
        end
    end

    // Summary
    initial begin
        int longest;
        int failed;
        longest = 0;
        failed = 0;
        foreach (chain_length[chain]) begin
            longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
        end
        repeat (longest + pattern_bits + 4) @(posedge clk);
        foreach (chain_length[chain]) begin
            $display("chain %2d: %0d flops, %0d of %0d bits compared, %0d mismatches",
                     chain, chain_length[chain], compared[chain], pattern_bits, mismatches[chain]);
            if (compared[chain] != pattern_bits || mismatches[chain] != 0) begin
                failed++;
            end
        end
        $display("FIGURE scan_shift_chains_failed %0d", failed);
        if (failed != 0) begin
            $error("FAIL scan_shift: %0d of %0d chains lost the pattern", failed, chain_count);
        end else begin
            $display("PASS scan_shift: %0d chains, %0d bits each", chain_count, pattern_bits);
        end
        $finish;
    end

endmodule
