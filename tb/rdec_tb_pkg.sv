`timescale 1ns/1ps

package rdec_tb_pkg;

  int unsigned errors = 0;
  int unsigned error_limit = 20;

  function automatic void fail(string message);
    errors++;
    $display("%0.3f ns ERROR %s", $realtime, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // xorshift32, so runs repeat whatever seeds the simulator's own generator
  function automatic int unsigned random_next(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned random_seed(int unsigned seed, int unsigned salt);
    int unsigned state;
    state = (seed * 32'h9e3779b9) ^ (salt * 32'h85ebca6b) ^ 32'h2545f491;
    if (state == 0)
      state = 32'h1;
    return state;
  endfunction

endpackage
