// Scan shift through all 36 chains of nbic_top in shift mode
`timescale 1ns/1ps

module nbic_scan_tb;

  localparam int CHAINS = 36;

  // Shift clock at 100 MHz, other clocks held
  logic core_clk = 1'b0;

  initial begin
    #1.0;
    forever begin
      #5.0 core_clk = 1'b1;
      #5.0 core_clk = 1'b0;
    end
  end

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [7:0][47:0] dout;
  logic [7:0] dout_valid;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic tdo;

  nbic_top dut (
    .din0(48'd0), .din1(48'd0), .din2(48'd0), .din3(48'd0),
    .din4(48'd0), .din5(48'd0), .din6(48'd0), .din7(48'd0),
    .din0_valid(1'b0), .din1_valid(1'b0), .din2_valid(1'b0), .din3_valid(1'b0),
    .din4_valid(1'b0), .din5_valid(1'b0), .din6_valid(1'b0), .din7_valid(1'b0),
    .dout0(dout[0]), .dout1(dout[1]), .dout2(dout[2]), .dout3(dout[3]),
    .dout4(dout[4]), .dout5(dout[5]), .dout6(dout[6]), .dout7(dout[7]),
    .dout0_valid(dout_valid[0]), .dout1_valid(dout_valid[1]),
    .dout2_valid(dout_valid[2]), .dout3_valid(dout_valid[3]),
    .dout4_valid(dout_valid[4]), .dout5_valid(dout_valid[5]),
    .dout6_valid(dout_valid[6]), .dout7_valid(dout_valid[7]),
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .ahb_clk(1'b0),
    .ahb_rst_n(1'b1),
    .hsel(1'b0),
    .haddr(32'd0),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'b010),
    .hburst(3'b000),
    .hprot(4'b0011),
    .hwdata(32'd0),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .tck(1'b0),
    .trst_n(1'b0),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(1'b1),
    .test_mode(1'b1)
  );

  // Length and polarity of each chain from the trace
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;

  initial begin
    string path;
    int file;
    int value;
    int polarity;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains file");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d", value, polarity) != 2)
        $fatal(1, "%s has no line for chain %0d", path, chain);
      length[chain] = value;
      inverted[chain] = polarity;
      longest = value > longest ? value : longest;
    end
    $fclose(file);
  end

  // Shift twice the longest chain, so that a full load of random bits comes out of every chain
  logic [CHAINS-1:0] history [];
  int seed = 1;
  int cycles;
  int checked [CHAINS];
  int wrong [CHAINS];
  int failing;
  logic [CHAINS-1:0] expected;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #0.5;
    cycles = 2 * longest + 16;
    history = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected[chain] = history[cycle - length[chain]][chain] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected[chain]) begin
            wrong[chain]++;
            if (wrong[chain] == 1)
              $display("chain %0d: bit %0d out is %b, expected %b", chain,
                       cycle - length[chain], scan_out[chain], expected[chain]);
          end
        end
      end
      history[cycle] = CHAINS'({$urandom, $urandom});
      scan_in = history[cycle];
    end

    failing = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (wrong[chain] != 0 || checked[chain] < length[chain])
        failing++;
    if (failing == 0)
      $display("RESULT PASS %0d chains shifted %0d cycles, every bit out as shifted in (longest %0d)",
               CHAINS, cycles, longest);
    else
      $display("RESULT FAIL %0d of %0d chains shift wrongly", failing, CHAINS);
    $finish;
  end

endmodule
