// Reset synchronizer, synchronizer and test clock multiplexer testbench
`timescale 1ps/1ps
module sync_tb;

  logic clk = 1'b0;
  logic rst_in_n = 1'b1;
  logic test_mode = 1'b0;
  logic rst_n;
  logic d = 1'b0;
  logic q;
  logic func_clk = 1'b0;
  logic clk_out;
  int errors = 0;

  nbic_reset_sync u_reset_sync (
    .clk(clk),
    .rst_in_n(rst_in_n),
    .test_mode(test_mode),
    .rst_n(rst_n)
  );

  nbic_sync u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(d),
    .q(q)
  );

  nbic_clock_mux u_clock_mux (
    .func_clk(func_clk),
    .test_clk(clk),
    .test_mode(test_mode),
    .clk_out(clk_out)
  );

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR %s", message);
      errors++;
    end
  endfunction

  task automatic tick();
    #370 clk = 1'b1;
    #370 clk = 1'b0;
  endtask

  initial begin
    // Assertion after two edges
    #1 rst_in_n = 1'b0;
    tick();
    tick();
    check(rst_n === 1'b0, "reset not asserted after two edges");
    tick();
    check(q === 1'b0, "synchronizer not reset");

    // Release after two edges
    #100 rst_in_n = 1'b1;
    check(rst_n === 1'b0, "release not synchronized");
    tick();
    check(rst_n === 1'b0, "release after one edge");
    tick();
    check(rst_n === 1'b1, "release not seen after two edges");

    // Two-flop latency
    d = 1'b1;
    tick();
    check(q === 1'b0, "synchronizer passed data in one edge");
    tick();
    check(q === 1'b1, "synchronizer did not pass data in two edges");

    // Assertion in mid-cycle, on the second edge after it
    #100 rst_in_n = 1'b0;
    #1 check(rst_n === 1'b1, "reset asserted without an edge");
    tick();
    check(rst_n === 1'b1, "reset asserted after one edge");
    tick();
    check(rst_n === 1'b0, "reset not asserted after two edges in mid-cycle");
    #100 rst_in_n = 1'b1;
    tick();
    tick();

    // Test bypass
    test_mode = 1'b1;
    #10 rst_in_n = 1'b0;
    #1 check(rst_n === 1'b0, "bypass does not follow the pin low");
    #10 rst_in_n = 1'b1;
    #1 check(rst_n === 1'b1, "bypass does not follow the pin high");

    // Clock selection
    for (int i = 0; i < 8; i++) begin
      func_clk = i[0];
      clk = i[1];
      test_mode = i[2];
      #1 check(clk_out === (test_mode ? clk : func_clk), $sformatf("clock mux case %0d", i));
    end

    if (errors == 0) begin
      $display("TEST PASS sync_tb");
    end else begin
      $fatal(1, "TEST FAIL sync_tb %0d errors", errors);
    end
    $finish;
  end

endmodule
