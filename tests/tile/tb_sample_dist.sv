// Sample distribution bench: input registers, tile reset delay and the selection tree
module tb_sample_dist;

  logic             clk = 1'b0;
  logic             rst_n;
  logic [7:0][47:0] din;
  logic [7:0]       din_valid;
  logic [7:0][47:0] tile_din;
  logic [7:0]       tile_din_valid;
  logic [7:0]       tile_rst_n;
  logic [2:0]       chain_sel;
  logic [47:0]      sel_data;
  logic             sel_valid;

  nbic_sample_dist dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .din            (din),
    .din_valid      (din_valid),
    .tile_din       (tile_din),
    .tile_din_valid (tile_din_valid),
    .tile_rst_n     (tile_rst_n),
    .chain_sel      (chain_sel),
    .sel_data       (sel_data),
    .sel_valid      (sel_valid)
  );

  always #5 clk = ~clk;

  // Reference history, newest first
  localparam int HISTORY = 10;

  logic [47:0] data_history  [HISTORY][8];
  logic        valid_history [HISTORY][8];
  logic [2:0]  sel_history   [HISTORY];
  logic        reset_history [HISTORY];
  int          errors = 0;
  int          selected = 0;

  task automatic check(input int cycle);
    logic reset_expected;
    reset_expected = reset_history[2];
    if (tile_rst_n !== {8{reset_expected}}) begin
      errors++;
      $display("cycle %0d: tile_rst_n %b, expected %b", cycle, tile_rst_n, reset_expected);
    end
    for (int chain = 0; chain < 8; chain++) begin
      if (tile_din_valid[chain] !== (valid_history[1][chain] & reset_history[5])) begin
        errors++;
        $display("cycle %0d: chain %0d valid %b", cycle, chain, tile_din_valid[chain]);
      end
      if (tile_din_valid[chain] && tile_din[chain] !== data_history[1][chain]) begin
        errors++;
        $display("cycle %0d: chain %0d data %h", cycle, chain, tile_din[chain]);
      end
    end
    // The tree selects with chain_sel of the cycle in which the pair is in the input register
    if (&{reset_history[1], reset_history[2], reset_history[3], reset_history[4],
          reset_history[5], reset_history[6], reset_history[7], reset_history[8]}) begin
      if (sel_valid !== valid_history[4][sel_history[3]]) begin
        errors++;
        $display("cycle %0d: sel_valid %b", cycle, sel_valid);
      end
      if (sel_valid && sel_data !== data_history[4][sel_history[3]]) begin
        errors++;
        $display("cycle %0d: sel_data %h", cycle, sel_data);
      end
      selected += sel_valid;
    end
  endtask

  initial begin
    rst_n = 1'b0;
    din_valid = '0;
    din = 'x;
    chain_sel = '0;
    for (int cycle = 0; cycle < 4000; cycle++) begin
      @(posedge clk);
      #1;
      for (int age = HISTORY - 1; age > 0; age--) begin
        data_history[age] = data_history[age - 1];
        valid_history[age] = valid_history[age - 1];
        sel_history[age] = sel_history[age - 1];
        reset_history[age] = reset_history[age - 1];
      end
      if (cycle > 12) check(cycle);
      rst_n = !(cycle < 6 || (cycle % 700 > 690));
      for (int chain = 0; chain < 8; chain++) begin
        din_valid[chain] = ($urandom_range(224) < 208);
        din[chain] = din_valid[chain] ? {$urandom, $urandom} : 'x;
      end
      if ($urandom_range(50) == 0) chain_sel = 3'($urandom_range(7));
      for (int chain = 0; chain < 8; chain++) begin
        data_history[0][chain] = din[chain];
        valid_history[0][chain] = din_valid[chain];
      end
      sel_history[0] = chain_sel;
      reset_history[0] = rst_n;
    end
    $display("SAMPLE DIST selected %0d errors %0d", selected, errors);
    if (errors != 0 || selected == 0) $fatal(1, "SAMPLE DIST FAIL");
    $display("SAMPLE DIST PASS");
    $finish;
  end

endmodule
