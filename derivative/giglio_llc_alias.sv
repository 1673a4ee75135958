// The 2 MB derivative under the block's module name, for the project's own gate-level benches
// (scan shift and reset), which instantiate giglio_llc. The ports are the block's.
module giglio_llc (
    input          clk,
    input          rst_n,
    input          req_valid,
    input  [95:0]  req_flit,
    output         req_credit,
    output         rsp_valid,
    output [63:0]  rsp_flit,
    input          rsp_credit,
    output         bank_valid,
    input          bank_ready,
    output [2:0]   bank_op,
    output [10:0]  bank_set,
    output [3:0]   bank_way,
    output [7:0]   bank_txn,
    input          bus_clk,
    input  [575:0] bus_we_in,
    output [575:0] bus_we_out,
    input  [575:0] bus_ew_in,
    output [575:0] bus_ew_out,
    input          scan_en,
    input  [15:0]  scan_in,
    output [15:0]  scan_out
);

    giglio_llc_2m derivative (.*);

endmodule
