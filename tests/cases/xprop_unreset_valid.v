// Netlist whose rsp_valid flop holds its own value and never sees the reset, so that
// rsp_valid stays unknown after reset while req_credit and bank_valid are cleared
module giglio_llc (clk, rst_n, req_valid, req_flit, req_credit, rsp_valid, rsp_flit, rsp_credit,
    bank_valid, bank_ready, bank_op, bank_set, bank_way, bank_txn, bus_clk, bus_we_in, bus_we_out,
    bus_ew_in, bus_ew_out, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input req_valid;
 input [95:0] req_flit;
 output req_credit;
 output rsp_valid;
 output [63:0] rsp_flit;
 input rsp_credit;
 output bank_valid;
 input bank_ready;
 output [2:0] bank_op;
 output [10:0] bank_set;
 output [3:0] bank_way;
 output [7:0] bank_txn;
 input bus_clk;
 input [575:0] bus_we_in;
 output [575:0] bus_we_out;
 input [575:0] bus_ew_in;
 output [575:0] bus_ew_out;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;
 wire credit_next;
 wire valid_hold;

 NAND2xp5_ASAP7_75t_R credit_gate (.A(rst_n), .B(req_valid), .Y(credit_next));
 SDFHx1_ASAP7_75t_R credit_flop (.CLK(clk), .D(credit_next), .SE(scan_en), .SI(scan_in[0]), .QN(req_credit));
 SDFHx1_ASAP7_75t_R bank_flop (.CLK(clk), .D(credit_next), .SE(scan_en), .SI(req_credit), .QN(bank_valid));
 INVx1_ASAP7_75t_R valid_loop (.A(rsp_valid), .Y(valid_hold));
 SDFHx1_ASAP7_75t_R valid_flop (.CLK(clk), .D(valid_hold), .SE(scan_en), .SI(bank_valid), .QN(rsp_valid));
endmodule
