// Tile unit bench: drives one vector a cycle and compares the tile's outputs with the model's
module tb_tile;

  parameter int NOTCHES = 2;
  parameter int MAX_CYCLES = 300000;

  // Vector fields, nibble aligned so that an input can be given as x
  localparam int WIDTH = 188;

  logic [WIDTH-1:0] vectors [MAX_CYCLES];

  logic        clk = 1'b0;
  logic        rst_n;
  logic [47:0] din;
  logic        din_valid;
  logic [47:0] dout;
  logic        dout_valid;
  logic        ctl_req;
  logic        ctl_write;
  logic [7:0]  ctl_addr;
  logic [31:0] ctl_wdata;
  logic [31:0] ctl_rdata;
  logic        ctl_ack;
  logic [3:0]  scan_out;

  nbic_tile #(
    .NOTCHES (NOTCHES)
  ) dut (
    .core_clk   (clk),
    .core_rst_n (rst_n),
    .din        (din),
    .din_valid  (din_valid),
    .dout       (dout),
    .dout_valid (dout_valid),
    .ctl_req    (ctl_req),
    .ctl_write  (ctl_write),
    .ctl_addr   (ctl_addr),
    .ctl_wdata  (ctl_wdata),
    .ctl_rdata  (ctl_rdata),
    .ctl_ack    (ctl_ack),
    .scan_in    (4'd0),
    .scan_out   (scan_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0)
  );

  always #5 clk = ~clk;

  task automatic apply(input logic [WIDTH-1:0] vector);
    rst_n = vector[185];
    din_valid = vector[184];
    din = vector[183:136];
    ctl_req = vector[132];
    ctl_write = vector[128];
    ctl_addr = vector[127:120];
    ctl_wdata = vector[119:88];
  endtask

  // Register clock gate
  // The register file's gate may open only in the three cycles after a request, in the
  // reset and for a load issued to a section, and it must be shut in every other cycle.
  logic [2:0] request_history = '0;
  logic [2:0] reset_history = '1;
  logic register_may_open = 1'b1;
  int register_opens = 0;
  int register_faults = 0;

  always @(posedge clk) begin
    request_history <= {request_history[1:0], ctl_req !== 1'b0};
    reset_history <= {reset_history[1:0], rst_n !== 1'b1};
  end

  always @(negedge clk) begin
    register_may_open = (|request_history) || (|reset_history) || (dut.load_next != '0);
  end

  always @(posedge clk) begin
    #1;
    if (dut.u_regs.register_clk !== 1'b0) begin
      register_opens++;
      if (!register_may_open) begin
        register_faults++;
        if (register_faults <= 5) $display("register clock gate open with no request, reset or load at %0t", $time);
      end
    end
  end

  // Meter snapshot clock gates
  // A window is at least eight pairs (window_log2 of 4) and ends in one cycle, so a meter's snapshot
  // gate must stay shut for seven cycles after each opening.
  localparam int WINDOW_MIN_PAIRS = 8;
  int snapshot_opens [NOTCHES];
  int snapshot_faults [NOTCHES];

  for (genvar n = 0; n < NOTCHES; n++) begin : g_snapshot
    logic meter_reset_seen = 1'b0;
    int since_open = WINDOW_MIN_PAIRS;

    initial begin
      snapshot_opens[n] = 0;
      snapshot_faults[n] = 0;
    end

    always @(posedge clk) begin
      #1;
      if (dut.g_meter[n].u_meter.rst_n !== 1'b1) begin
        meter_reset_seen = dut.g_meter[n].u_meter.rst_n === 1'b0 || meter_reset_seen;
        since_open = WINDOW_MIN_PAIRS;
      end else if (meter_reset_seen) begin
        if (dut.g_meter[n].u_meter.snapshot_clk !== 1'b0) begin
          snapshot_opens[n]++;
          if (since_open < WINDOW_MIN_PAIRS) begin
            snapshot_faults[n]++;
            if (snapshot_faults[n] <= 5) $display("snapshot clock gate of meter %0d open again %0d cycles after it opened at %0t",
                                                  n, since_open, $time);
          end
          since_open = 1;
        end else if (since_open < WINDOW_MIN_PAIRS) begin
          since_open++;
        end
      end
    end
  end

  // Radius squares
  // The squares have no reset and hold the products of the operand a cycle before, also in the
  // cycle after a one-cycle reset, although no output shows them then.
  logic [15:0] operand_before;
  logic reset_seen = 1'b0;
  logic squares_armed = 1'b0;
  int square_faults = 0;

  always @(negedge clk) begin
    if (squares_armed && {dut.g_section[0].u_notch.u_radius.square_high, dut.g_section[0].u_notch.u_radius.square_low}
        !== {24'(operand_before) * 24'(operand_before[15:8]), 24'(operand_before) * 24'(operand_before[7:0])}) begin
      square_faults++;
      if (square_faults <= 5) $display("radius squares do not follow the operand %h at %0t", operand_before, $time);
    end
    operand_before = dut.g_section[0].u_notch.u_radius.operand;
    squares_armed = reset_seen;
    if (dut.g_section[0].u_notch.u_radius.rst_n === 1'b0) begin
      reset_seen = 1'b1;
    end
  end

  int errors = 0;
  int checked = 0;
  int outputs = 0;
  int cycles;
  string path;

  task automatic compare(input int cycle, input logic [WIDTH-1:0] vector);
    logic check;
    logic known;
    logic        want_valid;
    logic [47:0] want_dout;
    logic        want_ack;
    logic [31:0] want_rdata;
    check = vector[187];
    known = vector[186];
    want_valid = vector[84];
    want_dout = vector[83:36];
    want_ack = vector[32];
    want_rdata = vector[31:0];
    if (known && $isunknown({dout_valid, ctl_ack, ctl_rdata, scan_out})) begin
      errors++;
      if (errors <= 20) $display("cycle %0d: unknown control output valid=%b ack=%b rdata=%h",
                                 cycle, dout_valid, ctl_ack, ctl_rdata);
    end
    if (check) begin
      checked++;
      if (dout_valid !== want_valid || (want_valid && dout !== want_dout)) begin
        errors++;
        if (errors <= 20) $display("cycle %0d: dout %b %h, model %b %h",
                                   cycle, dout_valid, dout, want_valid, want_dout);
      end
      if (ctl_ack !== want_ack || ctl_rdata !== want_rdata) begin
        errors++;
        if (errors <= 20) $display("cycle %0d: ack %b rdata %h, model %b %h",
                                   cycle, ctl_ack, ctl_rdata, want_ack, want_rdata);
      end
      if (want_valid) outputs++;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors=FILE");
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles=N");
    if (cycles > MAX_CYCLES) $fatal(1, "%0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
    $readmemh(path, vectors, 0, cycles - 1);
    apply(vectors[0]);
    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(posedge clk);
      #1;
      compare(cycle, vectors[cycle]);
      apply(vectors[cycle]);
    end
    $display("TILE cycles %0d checked %0d pairs %0d errors %0d", cycles, checked, outputs, errors);
    $display("register clock gate open in %0d cycles, %0d of them without cause", register_opens, register_faults);
    if (register_opens == 0) $display("register clock gate never opened");
    $display("radius square faults %0d", square_faults);
    for (int n = 0; n < NOTCHES; n++) begin
      $display("snapshot clock gate of meter %0d open in %0d cycles, %0d of them too soon", n, snapshot_opens[n],
               snapshot_faults[n]);
      if (snapshot_faults[n] != 0) errors++;
    end
    if (errors != 0 || register_faults != 0 || register_opens == 0 || square_faults != 0) $fatal(1, "TILE FAIL");
    $display("TILE PASS");
    $finish;
  end

endmodule
