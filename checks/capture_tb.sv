// At-speed capture of nbic_top with the AHB ports driven and strobed as the tester does
`timescale 1ns/1ps

module nbic_capture_tb;

  localparam int CHAINS = 36;
  localparam int SHIFT_CYCLES = 16;
  localparam int CYCLES = 4;
  localparam real SHIFT_HALF = 5.0;
  localparam real CAPTURE_PERIOD = 0.741;
  localparam real CAPTURE_HIGH = 0.370;

  logic core_clk = 1'b0;
  logic reset_n = 1'b0;
  logic scan_en = 1'b1;
  logic strobe = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [7:0][47:0] dout;
  logic [7:0] dout_valid;
  logic tdo;

  // AHB inputs and outputs
  logic hsel = 1'b0;
  logic [31:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;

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
    .core_rst_n(reset_n),
    .ahb_clk(1'b0),
    .ahb_rst_n(reset_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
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
    .scan_en(scan_en),
    .test_mode(1'b1)
  );

  int violations;
  int captures;
  int strobes;

  nbic_capture_protocol #(
    .CYCLES(CYCLES),
    .PERIOD(741)
  ) protocol (
    .core_clk(core_clk),
    .test_mode(1'b1),
    .scan_en(scan_en),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .strobe(strobe),
    .violations(violations),
    .captures(captures),
    .strobes(strobes)
  );

  task automatic drive_bus();
    hsel = 1'($urandom);
    haddr = $urandom;
    htrans = 2'($urandom);
    hwrite = 1'($urandom);
    hsize = 3'($urandom);
    hburst = 3'($urandom);
    hprot = 4'($urandom);
    hwdata = $urandom;
    hready = 1'($urandom);
  endtask

  task automatic shift_cycle(input bit change_bus);
    scan_in = CHAINS'({$urandom, $urandom});
    if (change_bus)
      drive_bus();
    #SHIFT_HALF core_clk = 1'b1;
    #SHIFT_HALF core_clk = 1'b0;
  endtask

  int seed = 1;
  bit early_change;
  bit early_strobe;
  realtime capture_time;
  realtime strobe_delay;
  logic hreadyout_strobed;
  logic hresp_strobed;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    early_change = $test$plusargs("early_change");
    early_strobe = $test$plusargs("early_strobe");
    #1.0;

    // Reset through a slow capture, so that the load shifts known values into the rest of each chain
    repeat (CYCLES)
      shift_cycle(1'b0);
    scan_en = 1'b0;
    repeat (2)
      shift_cycle(1'b0);
    reset_n = 1'b1;
    scan_en = 1'b1;

    // Load with the bus changing, then held over the last four shift edges
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++)
      shift_cycle(cycle + CYCLES <= SHIFT_CYCLES);

    // Launch and capture at speed
    scan_en = 1'b0;
    #SHIFT_HALF core_clk = 1'b1;
    #CAPTURE_HIGH core_clk = 1'b0;
    if (early_change)
      hsel = ~hsel;
    #(CAPTURE_PERIOD - CAPTURE_HIGH) core_clk = 1'b1;
    capture_time = $realtime;
    #CAPTURE_HIGH core_clk = 1'b0;

    // Strobe
    if (early_strobe)
      #((CYCLES - 1) * CAPTURE_PERIOD - CAPTURE_HIGH) strobe = 1'b1;
    else
      #(CYCLES * CAPTURE_PERIOD - CAPTURE_HIGH) strobe = 1'b1;
    strobe_delay = $realtime - capture_time;
    hreadyout_strobed = hreadyout;
    hresp_strobed = hresp;
    #1.0 strobe = 1'b0;

    // Unload with the bus free again
    #(SHIFT_HALF - 1.0) scan_en = 1'b1;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++)
      shift_cycle(1'b1);

    if (violations == 0 && captures == 4 && strobes == 1)
      $display("RESULT PASS %0d capture edges with the bus held at least %0d core cycles, outputs strobed %.3f ns after capture (hreadyout %b hresp %b)",
               captures, CYCLES, strobe_delay, hreadyout_strobed, hresp_strobed);
    else
      $display("RESULT FAIL %0d capture protocol violations in %0d capture edges and %0d strobes",
               violations, captures, strobes);
    $finish;
  end

endmodule
