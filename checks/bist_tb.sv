// March BIST of every SRAM of nbic_top, started and read through the TAP
`timescale 1ns/1ps

module nbic_bist_tb;

  localparam int SRAMS = 7;
  localparam logic [3:0] MBIST_CTRL = 4'h8;
  localparam logic [3:0] MBIST_STATUS = 4'h9;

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

  // Inputs held idle
  logic core_rst_n = 1'b0;
  logic ahb_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic [7:0][47:0] dout;
  logic [7:0] dout_valid;
  logic [35:0] scan_out;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  logic tck;
  logic tms;
  logic tdi;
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
    .core_rst_n(core_rst_n),
    .ahb_clk(ahb_clk),
    .ahb_rst_n(ahb_rst_n),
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

  nbic_jtag_driver u_jtag (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  logic [3:0] captured;
  logic [127:0] shifted;
  logic [76:0] status;
  bit done;
  int failures;
  real started;

  initial begin
    // Resets at their minimum lengths
    u_jtag.stop_clock();
    repeat (16)
      @(negedge core_clk);
    trst_n = 1'b1;
    u_jtag.start_clock();
    @(negedge ahb_clk);
    ahb_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (32)
      @(negedge core_clk);

    // Start
    u_jtag.reset_by_tms();
    u_jtag.shift_ir(MBIST_CTRL, captured);
    u_jtag.shift_dr(1, 128'd1, shifted);
    started = $realtime;

    // Poll for 20 us at most
    do begin
      u_jtag.shift_ir(MBIST_STATUS, captured);
      u_jtag.shift_dr(77, '0, shifted);
      status = shifted[76:0];
      done = 1;
      for (int i = 0; i < SRAMS; i++)
        if (status[11 * i] !== 1'b1)
          done = 0;
    end while (!done && $realtime - started < 20000.0);

    // Each SRAM reads {address, fail, pass, done}
    failures = 0;
    for (int i = 0; i < SRAMS; i++) begin
      $display("SRAM %0d: done %b pass %b fail %b address %h", i, status[11 * i],
               status[11 * i + 1], status[11 * i + 2], status[11 * i + 3 +: 8]);
      if (status[11 * i +: 3] !== 3'b011)
        failures++;
    end
    if (captured[1:0] !== 2'b01)
      failures++;

    if (failures == 0)
      $display("RESULT PASS %0d SRAMs done and passed %.1f us after the start", SRAMS,
               ($realtime - started) / 1000.0);
    else
      $display("RESULT FAIL %0d of %0d SRAMs not done and passed (instruction capture %b)",
               failures, SRAMS, captured);
    $finish;
  end

endmodule
