// Numbered bus word source and checker for one direction of the pass-through bus
module llc_bus_stream #(
  parameter int LANE = 0
) (
  input  logic         bus_clk,
  output logic [575:0] word_in,
  input  logic [575:0] word_out
);
  import llc_tb_pkg::*;

  longint edges = 0;
  longint checked = 0;
  int     errors = 0;

  // Field 0 carries the word number, and every other field is a fixed function of it.
  function automatic logic [575:0] word(longint number);
    logic [575:0] value;
    bit [31:0] field;
    value[31:0] = number[31:0];
    for (int i = 1; i < 18; i++) begin
      field = number[31:0] * 32'h9e37_79b9 + 32'(i) * 32'h85eb_ca6b + 32'(LANE) * 32'hc2b2_ae35;
      field = field ^ (field >> 15);
      value[32*i +: 32] = field;
    end
    return value;
  endfunction

  initial begin
    word_in = word(0);
  end

  // Word n is driven at edge n, registered at edge n+1 and seen at edge n+2.
  always @(posedge bus_clk) begin
    edges = edges + 1;
    if (edges >= 3) begin
      checked++;
      if (word_out !== word(edges - 2)) begin
        errors++;
        if (errors <= 5) begin
          fail($sformatf("bus lane %0d: word %0d expected at bus edge %0d, got number %0d", LANE,
                         edges - 2, edges, word_out[31:0]));
        end
      end
    end
    word_in <= word(edges);
  end

endmodule
