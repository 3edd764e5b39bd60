// Control outputs of nbic_top after reset, run from an unknown start with no samples
`timescale 1ns/1ps

module nbic_xprop_tb;

  // Clocks
  logic core_clk = 1'b0;
  logic ahb_clk = 1'b0;

  initial begin
    #0.1;
    forever begin
      #0.370 core_clk = 1'b1;
      #0.371 core_clk = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever #1.25 ahb_clk = ~ahb_clk;
  end

  // Inputs
  // Sample data is left unknown, because only the valid strobes may steer control.
  logic core_rst_n = 1'b0;
  logic ahb_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic [7:0][47:0] din = 'x;
  logic [7:0] din_valid = '0;
  logic [7:0][47:0] dout;
  logic [7:0] dout_valid;
  logic [35:0] scan_out;

  logic        hsel;
  logic [31:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  logic tck;
  logic tms;
  logic tdi;
  logic tdo;

  nbic_top dut (
    .din0(din[0]), .din1(din[1]), .din2(din[2]), .din3(din[3]),
    .din4(din[4]), .din5(din[5]), .din6(din[6]), .din7(din[7]),
    .din0_valid(din_valid[0]), .din1_valid(din_valid[1]),
    .din2_valid(din_valid[2]), .din3_valid(din_valid[3]),
    .din4_valid(din_valid[4]), .din5_valid(din_valid[5]),
    .din6_valid(din_valid[6]), .din7_valid(din_valid[7]),
    .dout0(dout[0]), .dout1(dout[1]), .dout2(dout[2]), .dout3(dout[3]),
    .dout4(dout[4]), .dout5(dout[5]), .dout6(dout[6]), .dout7(dout[7]),
    .dout0_valid(dout_valid[0]), .dout1_valid(dout_valid[1]),
    .dout2_valid(dout_valid[2]), .dout3_valid(dout_valid[3]),
    .dout4_valid(dout_valid[4]), .dout5_valid(dout_valid[5]),
    .dout6_valid(dout_valid[6]), .dout7_valid(dout_valid[7]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ahb_clk(ahb_clk),
    .ahb_rst_n(ahb_rst_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_in(36'd0),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  nbic_ahb_master u_ahb (
    .ahb_clk(ahb_clk),
    .ahb_rst_n(ahb_rst_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp)
  );

  nbic_jtag_driver u_jtag (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  // Watch from the end of reset
  bit watching = 0;
  int samples = 0;
  int unknown = 0;

  always @(negedge core_clk) begin
    if (watching) begin
      samples++;
      if ($isunknown({dout_valid, hreadyout, hresp, tdo})) begin
        unknown++;
        if (unknown <= 5)
          $display("unknown at %.3f ns: dout_valid %b hreadyout %b hresp %b tdo %b",
                   $realtime, dout_valid, hreadyout, hresp, tdo);
      end
    end
  end

  logic [31:0] value;
  logic [127:0] idcode;
  int outcome;

  initial begin
    // Every reset at its minimum, TCK held
    u_jtag.stop_clock();
    repeat (16)
      @(negedge core_clk);
    trst_n = 1'b1;
    u_jtag.start_clock();
    @(negedge ahb_clk);
    ahb_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    watching = 1;

    // Idle, then one bus read and one IDCODE read
    repeat (300)
      @(negedge core_clk);
    u_ahb.read_word(32'h0000_0000, value, outcome);
    $display("ID read %h, outcome %0d", value, outcome);
    u_jtag.reset_by_tms();
    u_jtag.shift_dr(32, '0, idcode);
    $display("IDCODE %h", idcode[31:0]);
    repeat (300)
      @(negedge core_clk);

    if (unknown == 0 && samples > 0)
      $display("RESULT PASS %0d samples, none unknown", samples);
    else
      $display("RESULT FAIL %0d of %0d samples unknown", unknown, samples);
    $finish;
  end

endmodule
