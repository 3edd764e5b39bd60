// TAP and MBIST testbench
`timescale 1ps/1ps
module mbist_tb;

  localparam int TCK_HALF = 10000;
  localparam int CORE_HALF = 370;
  localparam logic [31:0] IDCODE_VALUE = 32'h14E4_3001;
  localparam int STUCK_BIN_ADDR = 8'h5A;
  localparam int STUCK_CAPTURE_ADDR = 8'h21;
  localparam int STUCK_DELAY_ADDR = 6'h2C;

  logic core_clk = 1'b0;
  logic core_rst_in_n = 1'b1;
  logic core_rst_n;
  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  logic mbist_run;
  logic [76:0] mbist_status;
  logic mbist_active;
  logic mbist_req;
  logic mbist_idle;
  logic freeze;
  logic frozen;
  logic [6:0] bist_sel_copy;
  logic bist_sel;

  assign bist_sel = bist_sel_copy[0];

  logic [3:0] capture_bist_ce;
  logic [3:0] capture_bist_we;
  logic [3:0][7:0] capture_bist_addr;
  logic [3:0][63:0] capture_bist_wdata;
  logic [3:0][63:0] capture_bist_rdata;
  logic [1:0] bin_bist_ce;
  logic [1:0] bin_bist_we;
  logic [1:0][7:0] bin_bist_addr;
  logic [1:0][31:0] bin_bist_wdata;
  logic [1:0][31:0] bin_bist_rdata;
  logic delay_bist_ce;
  logic delay_bist_we;
  logic [5:0] delay_bist_addr;
  logic [63:0] delay_bist_wdata;
  logic [63:0] delay_bist_rdata;

  logic inject_faults = 1'b0;
  int errors = 0;
  int idle_delay = 0;
  int frozen_delay = 0;

  always #CORE_HALF core_clk = ~core_clk;

  // Design under test
  nbic_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_in_n(core_rst_in_n),
    .test_mode(1'b0),
    .rst_n(core_rst_n)
  );

  nbic_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .mbist_run(mbist_run),
    .mbist_status(mbist_status)
  );

  nbic_mbist_ctrl u_mbist (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(1'b0),
    .mbist_run(mbist_run),
    .mbist_status(mbist_status),
    .mbist_active(mbist_active),
    .mbist_req(mbist_req),
    .mbist_idle(mbist_idle),
    .freeze(freeze),
    .frozen(frozen),
    .bist_sel(bist_sel_copy),
    .capture_bist_ce(capture_bist_ce),
    .capture_bist_we(capture_bist_we),
    .capture_bist_addr(capture_bist_addr),
    .capture_bist_wdata(capture_bist_wdata),
    .capture_bist_rdata(capture_bist_rdata),
    .bin_bist_ce(bin_bist_ce),
    .bin_bist_we(bin_bist_we),
    .bin_bist_addr(bin_bist_addr),
    .bin_bist_wdata(bin_bist_wdata),
    .bin_bist_rdata(bin_bist_rdata),
    .delay_bist_ce(delay_bist_ce),
    .delay_bist_we(delay_bist_we),
    .delay_bist_addr(delay_bist_addr),
    .delay_bist_wdata(delay_bist_wdata),
    .delay_bist_rdata(delay_bist_rdata)
  );

  for (genvar i = 0; i < 4; i++) begin : g_capture
    logic [63:0] func_rdata;
    nbic_capture_bank u_bank (
      .clk(core_clk),
      .scan_en(1'b0),
      .func_ce(1'b0),
      .func_we(1'b0),
      .func_addr(8'd0),
      .func_wdata(64'd0),
      .func_rdata(func_rdata),
      .bist_sel(bist_sel_copy[i]),
      .bist_ce(capture_bist_ce[i]),
      .bist_we(capture_bist_we[i]),
      .bist_addr(capture_bist_addr[i]),
      .bist_wdata(capture_bist_wdata[i]),
      .bist_rdata(capture_bist_rdata[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_bin
    logic [31:0] func_rdata;
    nbic_bin_bank u_bank (
      .clk(core_clk),
      .scan_en(1'b0),
      .func_ce(1'b0),
      .func_we(1'b0),
      .func_addr(8'd0),
      .func_wdata(32'd0),
      .func_rdata(func_rdata),
      .bist_sel(bist_sel_copy[4 + i]),
      .bist_ce(bin_bist_ce[i]),
      .bist_we(bin_bist_we[i]),
      .bist_addr(bin_bist_addr[i]),
      .bist_wdata(bin_bist_wdata[i]),
      .bist_rdata(bin_bist_rdata[i])
    );
  end

  logic [63:0] delay_func_rdata;
  nbic_delay_line u_delay (
    .clk(core_clk),
    .scan_en(1'b0),
    .func_wen(1'b0),
    .func_waddr(6'd0),
    .func_wdata(64'd0),
    .func_ren(1'b0),
    .func_raddr(6'd0),
    .func_rdata(delay_func_rdata),
    .bist_sel(bist_sel_copy[6]),
    .bist_ce(delay_bist_ce),
    .bist_we(delay_bist_we),
    .bist_addr(delay_bist_addr),
    .bist_wdata(delay_bist_wdata),
    .bist_rdata(delay_bist_rdata)
  );

  // Stuck bits
  // Bin bank 1 bit 3 stuck at one, capture bank 2 bit 60 and delay line bit 17 stuck at zero.
  always @(negedge core_clk) begin
    if (inject_faults) begin
      g_bin[1].u_bank.u_ram.mem[STUCK_BIN_ADDR][3] = 1'b1;
      g_capture[2].u_bank.u_ram.mem[STUCK_CAPTURE_ADDR][60] = 1'b0;
      u_delay.u_ram.mem[STUCK_DELAY_ADDR][17] = 1'b0;
    end
  end

  // Decoder fault
  // A write to the last word of capture bank 0 also writes word 0. Only the descending elements of
  // March C- see it, after {up r1 w0} has cleared word 0 and {down r0 w1} starts at the last word.
  logic inject_decoder = 1'b0;
  logic alias_write = 1'b0;

  always @(posedge core_clk) begin
    alias_write <= inject_decoder && g_capture[0].u_bank.ram_ce && g_capture[0].u_bank.ram_we
                   && g_capture[0].u_bank.ram_addr == 8'hFF;
  end

  always @(negedge core_clk) begin
    if (alias_write) begin
      g_capture[0].u_bank.u_ram.mem[0] = g_capture[0].u_bank.u_ram.mem[255];
    end
  end

  // Monitor and allocator stand-ins
  int idle_count = 0;
  int frozen_count = 0;

  always @(posedge core_clk) begin
    if (!mbist_req) begin
      idle_count <= 0;
    end else if (idle_count < 1000) begin
      idle_count <= idle_count + 1;
    end
    if (!freeze) begin
      frozen_count <= 0;
    end else if (frozen_count < 1000) begin
      frozen_count <= frozen_count + 1;
    end
  end

  assign mbist_idle = mbist_req && (idle_count > idle_delay);
  assign frozen = freeze && (frozen_count > frozen_delay);

  // Sequencing checks
  // The synchronizer passes its random start value for two edges, so the checks wait for the first reset.
  logic bist_sel_last = 1'b0;
  logic core_reset_seen = 1'b0;
  always @(posedge core_clk) begin
    bist_sel_last <= bist_sel;
    if (!core_rst_n) begin
      core_reset_seen <= 1'b1;
    end
    if (core_rst_n && core_reset_seen) begin
    if (bist_sel && !(mbist_idle && frozen && mbist_active)) begin
      $display("ERROR bist_sel while the monitor or allocator is active");
      errors++;
    end
    if (bist_sel_copy != {7{bist_sel}}) begin
      $display("ERROR wrapper selects disagree: %b", bist_sel_copy);
      errors++;
    end
    if (!bist_sel_last && bist_sel && (idle_count <= idle_delay || frozen_count <= frozen_delay)) begin
      $display("ERROR bist_sel rose before idle and frozen");
      errors++;
    end
    if (core_rst_n && !mbist_active && (|capture_bist_ce || |bin_bist_ce || delay_bist_ce)) begin
      $display("ERROR March engine active outside MBIST");
      errors++;
    end
    end
  end

  // Clock gates of the sequence and the March engines
  // Outside MBIST the sequence and every engine hold, so once a reset has cleared them their clocks
  // must stay shut in every edge that leaves mbist_active low. The edge that starts MBIST raises it.
  int sequence_pulses = 0;
  int engine_pulses = 0;
  int sequence_pulses_seen = 0;
  int engine_pulses_seen = 0;
  int gate_shut_edges = 0;
  int engine_open_edges = 0;
  logic gates_shut = 1'b0;

  always @(posedge u_mbist.sequence_clk) begin
    sequence_pulses++;
  end

  for (genvar i = 0; i < 4; i++) begin : g_capture_clock
    always @(posedge u_mbist.g_capture[i].u_march.engine_clk) begin
      engine_pulses++;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_bin_clock
    always @(posedge u_mbist.g_bin[i].u_march.engine_clk) begin
      engine_pulses++;
    end
  end

  always @(posedge u_mbist.u_delay_march.engine_clk) begin
    engine_pulses++;
  end

  always @(posedge core_clk) begin
    gates_shut <= core_reset_seen && core_rst_n && !mbist_active;
  end

  always @(negedge core_clk) begin
    if (gates_shut && !mbist_active) begin
      gate_shut_edges++;
      if (sequence_pulses != sequence_pulses_seen) begin
        $display("ERROR MBIST sequence clock ran outside MBIST");
        errors++;
      end
      if (engine_pulses != engine_pulses_seen) begin
        $display("ERROR March engine clock ran outside MBIST");
        errors++;
      end
    end else if (engine_pulses != engine_pulses_seen) begin
      engine_open_edges++;
    end
    sequence_pulses_seen = sequence_pulses;
    engine_pulses_seen = engine_pulses;
  end

  // Sequence clock in reset
  // The sequence registers reset only through their gate, so it must be open in every reset edge.
  logic reset_at_edge = 1'b0;
  int sequence_pulses_in_reset = 0;
  int reset_edges = 0;

  always @(posedge core_clk) begin
    reset_at_edge = !core_rst_n;
  end

  always @(negedge core_clk) begin
    if (reset_at_edge) begin
      reset_edges++;
      if (sequence_pulses == sequence_pulses_in_reset) begin
        $display("ERROR MBIST sequence clock shut in a reset edge");
        errors++;
      end
    end
    sequence_pulses_in_reset = sequence_pulses;
  end

  // SRAM clock gates
  // Each SRAM's clock must pulse in exactly the edges in which its wrapper enables an access, so a
  // gate stuck open fails here too, though the SRAM ignores an edge without its enable.
  int sram_pulses [7];
  int sram_pulses_seen [7];
  int sram_accesses = 0;
  int sram_idle_edges = 0;
  logic [6:0] sram_enable;

  for (genvar i = 0; i < 4; i++) begin : g_capture_ram_clock
    always @(posedge g_capture[i].u_bank.ram_clk) begin
      sram_pulses[i]++;
    end
    assign sram_enable[i] = g_capture[i].u_bank.ram_ce;
  end

  for (genvar i = 0; i < 2; i++) begin : g_bin_ram_clock
    always @(posedge g_bin[i].u_bank.ram_clk) begin
      sram_pulses[4 + i]++;
    end
    assign sram_enable[4 + i] = g_bin[i].u_bank.ram_ce;
  end

  always @(posedge u_delay.ram_clk) begin
    sram_pulses[6]++;
  end
  assign sram_enable[6] = u_delay.ram_wen | u_delay.ram_ren;

  logic [6:0] sram_enable_at_edge;

  always @(posedge core_clk) begin
    sram_enable_at_edge = sram_enable;
  end

  always @(negedge core_clk) begin
    if (core_reset_seen && !$isunknown(sram_enable_at_edge)) begin
      for (int i = 0; i < 7; i++) begin
        if (sram_pulses[i] - sram_pulses_seen[i] != int'(sram_enable_at_edge[i])) begin
          $display("ERROR SRAM %0d clock pulsed %0d times in an edge with enable %b", i,
                   sram_pulses[i] - sram_pulses_seen[i], sram_enable_at_edge[i]);
          errors++;
        end
        if (sram_enable_at_edge[i]) begin
          sram_accesses++;
        end else begin
          sram_idle_edges++;
        end
      end
    end
    sram_pulses_seen = sram_pulses;
  end

  // TAP access
  task automatic tap_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic tap_move(input logic tms_value);
    logic unused;
    tap_cycle(tms_value, 1'b0, unused);
  endtask

  // Shift n bits from Run-Test/Idle through a register and back to Run-Test/Idle.
  task automatic shift_register(input bit ir, input int n, input logic [127:0] data_in,
                                output logic [127:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_move(1'b1);
    if (ir) begin
      tap_move(1'b1);
    end
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < n; i++) begin
      tap_cycle(i == n - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic load_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic [127:0] out_bits;
    shift_register(1'b1, 4, {124'd0, code}, out_bits);
    captured = out_bits[3:0];
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR %s", message);
      errors++;
    end
  endtask

  task automatic read_status(output logic [76:0] status);
    logic [3:0] captured;
    logic [127:0] out_bits;
    load_instruction(4'h9, captured);
    shift_register(1'b0, 77, '0, out_bits);
    status = out_bits[76:0];
  endtask

  task automatic run_mbist(output logic [76:0] status);
    logic [3:0] captured;
    logic [127:0] out_bits;
    load_instruction(4'h8, captured);
    shift_register(1'b0, 1, 128'd1, out_bits);
    status = '0;
    for (int poll = 0; poll < 40; poll++) begin
      read_status(status);
      if (status[0] && status[11] && status[22] && status[33] && status[44] && status[55] && status[66]) begin
        break;
      end
    end
  endtask

  // Core reset swept over a status capture
  // The delay runs from the fall of core_rst_in_n to the capture edge. A reset that falls more than
  // three core cycles and two TCK cycles before the capture has crossed into TCK.
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CAPTURE_EARLIEST = -5000;
  localparam int CAPTURE_LATEST = 55000;
  localparam int CAPTURE_STEP = 1000;
  localparam int RESET_CROSSED = 45000;
  localparam logic [10:0] GROUP_PASSED = 11'b000_0000_0011;

  int sweep_captures = 0;
  int sweep_passed = 0;
  int sweep_zero = 0;
  int sweep_wrong = 0;
  int sweep_wrong_groups = 0;
  int passed_latest = CAPTURE_EARLIEST;
  int zero_earliest = CAPTURE_LATEST;

  task automatic reset_capture_case(input int delay, output bit run_passed);
    logic [76:0] first_status;
    logic [76:0] swept_status;
    logic [76:0] last_status;
    logic [127:0] bits;
    logic [10:0] group;
    bit passed;
    bit zero;
    int wrong_groups;

    // Passed run with MBIST_STATUS left selected
    run_mbist(first_status);
    run_passed = 1'b1;
    for (int i = 0; i < 7; i++) begin
      run_passed = run_passed && (first_status[11 * i +: 11] === GROUP_PASSED);
      check(first_status[11 * i +: 11] === GROUP_PASSED, $sformatf("SRAM %0d before a swept reset: %b", i,
                                                         first_status[11 * i +: 11]));
    end
    if (!run_passed) begin
      return;
    end

    // One Run-Test/Idle cycle, then the scan captures at its third edge, 70 ns after the start.
    fork
      begin
        tap_move(1'b0);
        shift_register(1'b0, 77, '0, bits);
        swept_status = bits[76:0];
      end
      begin
        #(7 * TCK_HALF - delay);
        core_rst_in_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        core_rst_in_n = 1'b1;
      end
    join

    // Swept capture
    sweep_captures++;
    passed = 1'b1;
    zero = 1'b1;
    wrong_groups = 0;
    for (int i = 0; i < 7; i++) begin
      group = swept_status[11 * i +: 11];
      passed = passed && (group === GROUP_PASSED);
      zero = zero && (group === '0);
      wrong_groups += int'(group !== GROUP_PASSED && group !== '0);
    end
    if (wrong_groups > 0) begin
      sweep_wrong++;
      sweep_wrong_groups += wrong_groups;
      check(1'b0, $sformatf("capture %0d ps after the core reset: %0d groups neither passed nor zero, status %h",
                            delay, wrong_groups, swept_status));
    end
    if (delay < 0) begin
      check(passed, $sformatf("capture %0d ps before the core reset lost the result", -delay));
    end
    if (delay > RESET_CROSSED) begin
      check(zero, $sformatf("capture %0d ps after the core reset kept the result", delay));
    end
    if (passed) begin
      sweep_passed++;
      passed_latest = (delay > passed_latest) ? delay : passed_latest;
    end
    if (zero) begin
      sweep_zero++;
      zero_earliest = (delay < zero_earliest) ? delay : zero_earliest;
    end

    // Every field reads 0 after the reset.
    shift_register(1'b0, 77, '0, bits);
    last_status = bits[76:0];
    check(last_status === '0, $sformatf("status after a core reset: %h", last_status));
  endtask

  task automatic test_reset_capture_sweep();
    bit run_passed;

    // Without a passed run there is no result to lose, so the sweep stops at the first failed run.
    for (int delay = CAPTURE_EARLIEST; delay <= CAPTURE_LATEST; delay += CAPTURE_STEP) begin
      reset_capture_case(delay, run_passed);
      if (!run_passed) begin
        check(1'b0, $sformatf("core reset sweep stopped at %0d ps: the run before the reset did not pass", delay));
        break;
      end
    end
    $display("core reset over a status capture: %0d captures, %0d passed, %0d zero, %0d wrong (%0d groups)",
             sweep_captures, sweep_passed, sweep_zero, sweep_wrong, sweep_wrong_groups);
    $display("  captures %0d to %0d ps after the reset in %0d ps steps, passed up to %0d ps, zero from %0d ps",
             CAPTURE_EARLIEST, CAPTURE_LATEST, CAPTURE_STEP, passed_latest, zero_earliest);
    check(sweep_passed > 0 && sweep_zero > 0, "swept captures not seen both ways");
  endtask

  logic [76:0] status;
  logic [3:0] captured;
  logic [127:0] out_bits;
  logic [10:0] field;
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    idle_delay = 5 + ($urandom(seed) % 200);
    frozen_delay = 1 + ($urandom % 50);

    // Reset with TCK stopped
    #1;
    trst_n = 1'b0;
    core_rst_in_n = 1'b0;
    #(3 * TCK_HALF);
    check(u_tap.state == u_tap.TEST_LOGIC_RESET, "TAP not in Test-Logic-Reset with TCK stopped");
    check(u_tap.instruction == 4'h1, "IDCODE not selected after trst_n");
    check(mbist_run == 1'b0, "MBIST start pulse high after trst_n");
    check(tdo == 1'b0, "TDO unknown or high after trst_n");
    #(20 * CORE_HALF);
    core_rst_in_n = 1'b1;
    #(40 * CORE_HALF);
    check(bist_sel == 1'b0, "wrappers not on the functional path after reset");
    check(mbist_active == 1'b0, "MBIST active after reset");
    check(mbist_req == 1'b0 && freeze == 1'b0, "monitor or allocator held after reset");
    trst_n = 1'b1;
    tap_move(1'b0);

    // IDCODE and instruction capture
    shift_register(1'b0, 32, '0, out_bits);
    check(out_bits[31:0] == IDCODE_VALUE, $sformatf("IDCODE read %h", out_bits[31:0]));
    load_instruction(4'hF, captured);
    check(captured == 4'b0001, $sformatf("IR capture %b", captured));

    // BYPASS
    shift_register(1'b0, 9, 128'h1B5, out_bits);
    check(out_bits[8:0] == 9'h16A, $sformatf("BYPASS shifted %h", out_bits[8:0]));
    load_instruction(4'h3, captured);
    shift_register(1'b0, 9, 128'h0C3, out_bits);
    check(out_bits[8:0] == 9'h186, $sformatf("unused code not BYPASS %h", out_bits[8:0]));

    // Clean run
    run_mbist(status);
    for (int i = 0; i < 7; i++) begin
      field = status[11 * i +: 11];
      check(field == 11'b000_0000_0011, $sformatf("SRAM %0d clean status %b", i, field));
    end
    #(40 * CORE_HALF);
    check(!mbist_active && !bist_sel && !mbist_req && !freeze, "MBIST did not release");

    // Faulty run
    inject_faults = 1'b1;
    run_mbist(status);
    for (int i = 0; i < 7; i++) begin
      field = status[11 * i +: 11];
      if (i == 5) begin
        check(field == {8'(STUCK_BIN_ADDR), 3'b101}, $sformatf("bin bank 1 status %b", field));
      end else if (i == 2) begin
        check(field == {8'(STUCK_CAPTURE_ADDR), 3'b101}, $sformatf("capture bank 2 status %b", field));
      end else if (i == 6) begin
        check(field == {8'(STUCK_DELAY_ADDR), 3'b101}, $sformatf("delay line status %b", field));
      end else begin
        check(field == 11'b000_0000_0011, $sformatf("SRAM %0d status %b", i, field));
      end
    end
    inject_faults = 1'b0;

    // Decoder fault run
    inject_decoder = 1'b1;
    run_mbist(status);
    for (int i = 0; i < 7; i++) begin
      field = status[11 * i +: 11];
      if (i == 0) begin
        check(field == {8'h00, 3'b101}, $sformatf("capture bank 0 decoder fault status %b", field));
      end else begin
        check(field == 11'b000_0000_0011, $sformatf("SRAM %0d status %b with the decoder fault", i, field));
      end
    end
    inject_decoder = 1'b0;

    test_reset_capture_sweep();

    // A zero update starts nothing
    load_instruction(4'h8, captured);
    shift_register(1'b0, 1, 128'd0, out_bits);
    #(400 * CORE_HALF);
    check(!mbist_active, "an update of zero started MBIST");

    // Start while the core is in reset
    core_rst_in_n = 1'b0;
    #(10 * CORE_HALF);
    shift_register(1'b0, 1, 128'd1, out_bits);
    #(10 * CORE_HALF);
    core_rst_in_n = 1'b1;
    #(400 * CORE_HALF);
    check(!mbist_active && !bist_sel, "start during core reset acted");
    read_status(status);
    check(status == '0, "status not cleared by core reset");

    // Reset in mid-run
    load_instruction(4'h8, captured);
    shift_register(1'b0, 1, 128'd1, out_bits);
    wait (bist_sel);
    #(($urandom % 2000) * 2 * CORE_HALF);
    core_rst_in_n = 1'b0;
    // The synchronizer asserts on its second edge and the sequence's flops clear on the third.
    #(8 * CORE_HALF);
    check(!bist_sel && !mbist_active && !mbist_req && !freeze, "core reset did not end MBIST");
    core_rst_in_n = 1'b1;

    // TAP reset with TCK stopped in mid-scan
    load_instruction(4'h8, captured);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b0);
    trst_n = 1'b0;
    #(TCK_HALF);
    check(u_tap.state == u_tap.TEST_LOGIC_RESET && u_tap.instruction == 4'h1, "trst_n in Shift-DR");
    trst_n = 1'b1;

    check(reset_edges > 0, $sformatf("sequence clock checked in %0d reset edges", reset_edges));
    check(sram_accesses > 1000 && sram_idle_edges > 1000,
          $sformatf("SRAM clocks checked in %0d accesses and %0d idle edges", sram_accesses, sram_idle_edges));
    check(gate_shut_edges > 1000 && engine_open_edges > 1000,
          $sformatf("gated clocks checked shut in %0d edges, engines seen running in %0d", gate_shut_edges,
                    engine_open_edges));
    $display("clock gates: sequence open in %0d edges, the seven March engines in %0d together", sequence_pulses,
             engine_pulses);

    if (errors == 0) begin
      $display("TEST PASS mbist_tb");
    end else begin
      $fatal(1, "TEST FAIL mbist_tb %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd1_000_000_000);
    $fatal(1, "TEST FAIL mbist_tb watchdog");
  end

endmodule
