// Failure reporting and random numbers shared by the testbench
package llc_tb_pkg;

  int failures = 0;
  int failure_limit = 20;

  // A run under Verilator stops at its first $error, so the verdict line is printed before it.
  function automatic void fail(string message);
    failures++;
    if (failures == 1) begin
      $display("BENCH FAIL");
    end
    $error("%0t ps: %s", $time, message);
  endfunction

  // xorshift64* generator, so that every simulator sees the same stimulus for one seed
  class llc_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) begin
        state = 64'd1;
      end
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_f491_4f6c_dd1d;
      return product[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [63:0] next64();
      bit [63:0] value;
      value[63:32] = next();
      value[31:0] = next();
      return value;
    endfunction
  endclass

endpackage
