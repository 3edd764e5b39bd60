// Unit testbench of the spectral monitor, with the SRAM wrappers and macro models
module tb_monitor;

  localparam int PAIRS = 32768;
  localparam int SLOT_CHAIN [2] = '{2, 5};

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Settings from the command line
  int acc_log2_setting = 2;
  int power_shift_setting = 4;
  int accumulations = 4;
  int reselect_after = -1;
  int mbist_events = 0;
  int read_gap = 0;
  int peak_bin = -1;
  int max_cycles = 200000;
  int seed = 1;
  string log_name = "monitor.log";

  // Stimulus
  logic [47:0] stream_0 [PAIRS];
  logic [47:0] stream_1 [PAIRS];
  logic [47:0] sel_data;
  logic        sel_valid = 1'b0;
  logic        mon_enable = 1'b0;
  logic [2:0]  chain_sel;
  logic [3:0]  acc_log2;
  logic [4:0]  power_shift;
  logic        bin_hold = 1'b0;
  logic        bin_req = 1'b0;
  logic [7:0]  bin_addr = 8'd0;
  logic        mbist_req = 1'b0;
  logic        bist_sel = 1'b0;
  logic        bist_ce = 1'b0;
  logic        bist_we = 1'b0;
  logic [7:0]  bist_addr = 8'd0;
  logic [63:0] bist_wdata = 64'd0;

  // Monitor outputs
  logic [15:0] acc_count;
  logic        acc_ready;
  logic [2:0]  acc_chain;
  logic        busy;
  logic        bin_gnt;
  logic [31:0] bin_rdata;
  logic        bin_rvalid;
  logic        mbist_idle;

  logic [3:0]       capture_ce;
  logic [3:0]       capture_we;
  logic [3:0][7:0]  capture_addr;
  logic [3:0][63:0] capture_wdata;
  logic [3:0][63:0] capture_rdata;
  logic [1:0]       bank_ce;
  logic [1:0]       bank_we;
  logic [1:0][7:0]  bank_addr;
  logic [1:0][31:0] bank_wdata;
  logic [1:0][31:0] bank_rdata;
  logic             delay_wen;
  logic [5:0]       delay_waddr;
  logic [63:0]      delay_wdata;
  logic             delay_ren;
  logic [5:0]       delay_raddr;
  logic [63:0]      delay_rdata;

  nbic_monitor u_monitor (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .sel_data      (sel_data),
    .sel_valid     (sel_valid),
    .mon_enable    (mon_enable),
    .chain_sel     (chain_sel),
    .acc_log2      (acc_log2),
    .power_shift   (power_shift),
    .bin_hold      (bin_hold),
    .acc_count     (acc_count),
    .acc_ready     (acc_ready),
    .acc_chain     (acc_chain),
    .busy          (busy),
    .bin_req       (bin_req),
    .bin_addr      (bin_addr),
    .bin_gnt       (bin_gnt),
    .bin_rdata     (bin_rdata),
    .bin_rvalid    (bin_rvalid),
    .mbist_req     (mbist_req),
    .mbist_idle    (mbist_idle),
    .capture_ce    (capture_ce),
    .capture_we    (capture_we),
    .capture_addr  (capture_addr),
    .capture_wdata (capture_wdata),
    .capture_rdata (capture_rdata),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .bank_rdata    (bank_rdata),
    .delay_wen     (delay_wen),
    .delay_waddr   (delay_waddr),
    .delay_wdata   (delay_wdata),
    .delay_ren     (delay_ren),
    .delay_raddr   (delay_raddr),
    .delay_rdata   (delay_rdata)
  );

  // Memories, written at random through the BIST path while MBIST holds the monitor
  for (genvar bank = 0; bank < 4; bank++) begin : g_capture
    logic [63:0] bist_rdata;

    nbic_capture_bank u_bank (
      .clk        (clk),
      .scan_en    (1'b0),
      .func_ce    (capture_ce[bank]),
      .func_we    (capture_we[bank]),
      .func_addr  (capture_addr[bank]),
      .func_wdata (capture_wdata[bank]),
      .func_rdata (capture_rdata[bank]),
      .bist_sel   (bist_sel),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata),
      .bist_rdata (bist_rdata)
    );
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bin
    logic [31:0] bist_rdata;

    nbic_bin_bank u_bank (
      .clk        (clk),
      .scan_en    (1'b0),
      .func_ce    (bank_ce[bank]),
      .func_we    (bank_we[bank]),
      .func_addr  (bank_addr[bank]),
      .func_wdata (bank_wdata[bank]),
      .func_rdata (bank_rdata[bank]),
      .bist_sel   (bist_sel),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata[31:0]),
      .bist_rdata (bist_rdata)
    );
  end

  logic [63:0] delay_bist_rdata;

  nbic_delay_line u_delay_line (
    .clk        (clk),
    .scan_en    (1'b0),
    .func_wen   (delay_wen),
    .func_waddr (delay_waddr),
    .func_wdata (delay_wdata),
    .func_ren   (delay_ren),
    .func_raddr (delay_raddr),
    .func_rdata (delay_rdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr[5:0]),
    .bist_wdata (bist_wdata),
    .bist_rdata (delay_bist_rdata)
  );

  // Bookkeeping
  int          log_file;
  int          errors = 0;
  longint      cycle = 0;
  int          slot = 0;
  int          sent_index = 0;
  int          sent_slot = 0;
  logic        sent_valid = 1'b0;
  int          published = 0;
  int          transforms = 0;
  int          transforms_since_publish = 0;
  logic        reselected = 1'b0;

  function automatic logic [47:0] stream_word(input int which, input int position);
    return which == 0 ? stream_0[position] : stream_1[position];
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    $fwrite(log_file, "error %0d %s\n", cycle, message);
  endtask

  // Sample source, about 208 valid cycles in 225 with an occasional stop
  int index = 0;
  int stop = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
    end else if (stop > 0) begin
      stop--;
      sel_valid <= 1'b0;
      sel_data <= 48'($urandom());
    end else if ($urandom_range(224) < 208) begin
      sel_valid <= 1'b1;
      sel_data <= stream_word(slot, index);
      sent_index <= index;
      sent_slot <= slot;
      index = (index + 1) % PAIRS;
      if ($urandom_range(999) == 0) begin
        stop = $urandom_range(200);
      end
    end else begin
      sel_valid <= 1'b0;
      sel_data <= 48'($urandom());
    end
  end

  // Capture port: every burst is 1,024 consecutive stream pairs of one chain
  int        written_index;
  int        written_slot;
  logic      written_valid = 1'b0;
  int        burst_start = 0;
  int        burst_slot = 0;
  int        burst_pairs = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int bank = 0; bank < 4; bank++) begin
      if (capture_ce[bank] && capture_we[bank]) begin
        int pair;
        pair = 256 * bank + int'(capture_addr[bank]);
        if (!written_valid) begin
          fail("capture write without a valid sample");
        end else if (capture_wdata[bank] != {16'h0000, stream_word(written_slot, written_index)}) begin
          fail($sformatf("capture pair %0d holds %h, not stream pair %0d", pair, capture_wdata[bank], written_index));
        end
        if (pair == 0) begin
          burst_start = written_index;
          burst_slot = written_slot;
          burst_pairs = 1;
        end else if (pair != burst_pairs || written_index != (burst_start + pair) % PAIRS || written_slot != burst_slot) begin
          fail($sformatf("capture pair %0d out of sequence", pair));
          burst_pairs = -1;
        end else begin
          burst_pairs++;
        end
        if (burst_pairs == 1024) begin
          $fwrite(log_file, "burst %0d %0d %0d\n", cycle, burst_start, SLOT_CHAIN[burst_slot]);
        end
      end
    end
    written_valid <= sel_valid;
    written_index <= sent_index;
    written_slot <= sent_slot;
    if (capture_ce[0] && !capture_we[0] && capture_addr[0] == 8'd0) begin
      transforms++;
      transforms_since_publish++;
      $fwrite(log_file, "transform %0d\n", cycle);
    end
  end

  // Bin writes: the peak bin and the bank that holds each publication
  int last_write_bank = -1;
  int ready_bank_seen = -1;
  logic [15:0] count_seen = 16'd0;
  longint      count_cycle = 0;

  always @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (bank_ce[bank] && bank_we[bank]) begin
        last_write_bank = bank;
        if (int'(bank_addr[bank]) == peak_bin) begin
          $fwrite(log_file, "peak %0d %0d\n", cycle, bank_wdata[bank]);
        end
      end
    end
    if (rst_n && acc_count != count_seen) begin
      if (acc_count != count_seen + 16'd1) begin
        fail("acc_count skipped");
      end
      count_seen <= acc_count;
      count_cycle <= cycle;
      ready_bank_seen = last_write_bank;
      transforms_since_publish = 0;
    end
  end

  // No control output unknown once out of reset
  always @(posedge clk) begin
    if (rst_n && $isunknown({acc_count, acc_ready, acc_chain, busy, bin_gnt, bin_rvalid, mbist_idle,
                             capture_ce, capture_we, bank_ce, bank_we, delay_wen, delay_ren})) begin
      fail("control output unknown");
    end
  end

  // Burst clock of the monitor control
  // With no restart and the monitor not busy no capture is full, so the clock of the burst count and
  // the transform settings must stay shut. The control's copy of chain_sel clears in reset.
  logic [2:0] chain_previous = 3'd0;
  logic       burst_shut = 1'b0;
  int         burst_pulses = 0;
  int         burst_pulses_seen = 0;
  int         burst_shut_edges = 0;

  always @(posedge u_monitor.u_ctrl.burst_clk) begin
    burst_pulses++;
  end

  // Its registers reset synchronously, so it must also run in every reset edge after the first.
  logic       burst_in_reset = 1'b0;
  logic       first_edge_done = 1'b0;

  always @(posedge clk) begin
    burst_shut <= rst_n && mon_enable && !mbist_req && chain_sel == chain_previous && !busy;
    chain_previous <= rst_n ? chain_sel : 3'd0;
    burst_in_reset <= !rst_n && first_edge_done;
    first_edge_done <= 1'b1;
  end

  always @(negedge clk) begin
    if (burst_shut) begin
      burst_shut_edges++;
      if (burst_pulses != burst_pulses_seen) begin
        fail("burst clock of the monitor control ran while idle without a restart");
      end
    end
    if (burst_in_reset && burst_pulses == burst_pulses_seen) begin
      fail("burst clock of the monitor control shut in reset");
    end
    burst_pulses_seen = burst_pulses;
  end

  // Polyphase clocks
  // The hold, total and output point registers load only as the data of a capture read comes
  // through, within ten cycles of the read, so their clocks must stay shut at any other time.
  localparam int POLYPHASE_REACH = 10;
  logic [POLYPHASE_REACH-1:0] read_history = '0;
  int         held_pulses = 0;
  int         total_pulses = 0;
  int         point_pulses = 0;
  int         polyphase_pulses_seen [3] = '{0, 0, 0};
  int         polyphase_shut_edges = 0;

  always @(posedge u_monitor.u_polyphase.held_clk) held_pulses++;
  always @(posedge u_monitor.u_polyphase.total_clk) total_pulses++;
  always @(posedge u_monitor.u_polyphase.point_clk) point_pulses++;

  always @(posedge clk) begin
    read_history <= {read_history[POLYPHASE_REACH-2:0], u_monitor.u_polyphase.reading === 1'b1};
  end

  always @(negedge clk) begin
    int pulses [3];
    string names [3] = '{"held", "total", "point"};
    pulses = '{held_pulses, total_pulses, point_pulses};
    if (rst_n && first_edge_done && read_history == '0) begin
      polyphase_shut_edges++;
      for (int g = 0; g < 3; g++) begin
        if (pulses[g] != polyphase_pulses_seen[g]) begin
          fail($sformatf("polyphase %s clock ran with no capture read in %0d cycles", names[g], POLYPHASE_REACH));
        end
      end
    end
    polyphase_pulses_seen = pulses;
  end

  // Hold: while held with a completed accumulation, its bank is never written
  logic holding = 1'b0;

  always @(posedge clk) begin
    if (holding && acc_ready && ready_bank_seen >= 0) begin
      if (bank_ce[ready_bank_seen] && bank_we[ready_bank_seen]) begin
        fail("held accumulation overwritten");
      end
    end
  end

  // MBIST: idle within a few cycles, every SRAM port quiet while idle
  always @(posedge clk) begin
    if (mbist_idle) begin
      if (capture_ce != 4'd0 || bank_ce != 2'd0 || delay_wen || delay_ren) begin
        fail("SRAM port active while mbist_idle");
      end
    end
  end

  // mbist_idle to the cycle: high from the sixth cycle of mbist_req on, low from the cycle after it falls
  int request_cycles = 0;
  int idle_faults = 0;

  always @(posedge clk) begin
    if (rst_n && mbist_idle !== (request_cycles >= 6)) begin
      idle_faults++;
      if (idle_faults <= 5) begin
        fail($sformatf("mbist_idle is %0d, expected %0d after %0d cycles of mbist_req", mbist_idle,
                       request_cycles >= 6, request_cycles));
      end
    end
    request_cycles <= (rst_n && mbist_req) ? request_cycles + 1 : 0;
  end

  task automatic run_mbist();
    int wait_cycles;
    @(negedge clk);
    mbist_req = 1'b1;
    $fwrite(log_file, "restart %0d mbist\n", cycle);
    wait_cycles = 0;
    while (!mbist_idle) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles == 2 && acc_ready) begin
        fail("acc_ready still high in MBIST");
      end
      if (wait_cycles > 16) begin
        fail("mbist_idle late");
        break;
      end
    end
    @(negedge clk);
    bist_sel = 1'b1;
    repeat (300) begin
      @(negedge clk);
      bist_ce = 1'b1;
      bist_we = 1'b1;
      bist_addr = 8'($urandom());
      bist_wdata = {$urandom(), $urandom()};
    end
    @(negedge clk);
    bist_ce = 1'b0;
    bist_we = 1'b0;
    bist_sel = 1'b0;
    @(negedge clk);
    mbist_req = 1'b0;
    @(negedge clk);
    if (acc_ready) begin
      fail("acc_ready high after MBIST");
    end
  endtask

  // Reader: hold, read all 256 bins, release
  task automatic read_accumulation();
    logic [31:0] values [256];
    int          received;
    int          address;
    string       line;
    @(negedge clk);
    bin_hold = 1'b1;
    holding = 1'b1;
    @(negedge clk);
    if (!acc_ready) begin
      bin_hold = 1'b0;
      holding = 1'b0;
      return;
    end
    received = 0;
    address = 0;
    fork
      begin
        while (address < 256) begin
          bin_req = 1'b1;
          bin_addr = 8'(address);
          @(posedge clk);
          if (bin_gnt) begin
            address++;
          end
          @(negedge clk);
          bin_req = 1'b0;
          if (read_gap > 0) begin
            repeat ($urandom_range(read_gap)) @(negedge clk);
          end
        end
      end
      begin
        while (received < 256) begin
          @(posedge clk);
          if (bin_rvalid) begin
            values[received] = bin_rdata;
            received++;
          end
        end
      end
    join
    line = $sformatf("acc %0d %0d %0d", count_cycle, acc_count, acc_chain);
    for (int bin = 0; bin < 256; bin++) begin
      line = {line, $sformatf(" %0d", values[bin])};
    end
    $fwrite(log_file, "%s\n", line);
    @(negedge clk);
    bin_hold = 1'b0;
    holding = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("acc_log2=%d", acc_log2_setting));
    void'($value$plusargs("power_shift=%d", power_shift_setting));
    void'($value$plusargs("accumulations=%d", accumulations));
    void'($value$plusargs("reselect_after=%d", reselect_after));
    void'($value$plusargs("mbist=%d", mbist_events));
    void'($value$plusargs("read_gap=%d", read_gap));
    void'($value$plusargs("peak_bin=%d", peak_bin));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("log=%s", log_name));
    void'($urandom(seed));
    $readmemh("stream_0.hex", stream_0);
    $readmemh("stream_1.hex", stream_1);
    log_file = $fopen(log_name, "w");
    $fwrite(log_file, "config %0d %0d %0d\n", acc_log2_setting, power_shift_setting, peak_bin);
    acc_log2 = 4'(acc_log2_setting);
    power_shift = 5'(power_shift_setting);
    // The reset must clear the control with the monitor enabled and no chain change, where no restart
    // holds its clocks open.
    chain_sel = 3'd0;
    mon_enable = 1'b1;
    repeat (5) @(negedge clk);
    chain_sel = 3'(SLOT_CHAIN[0]);
    mon_enable = 1'b0;
    rst_n = 1'b1;
    if (acc_ready || busy || mbist_idle || bin_rvalid) begin
      fail("status not idle after reset");
    end
    repeat (3) @(negedge clk);
    mon_enable = 1'b1;
  end

  // Scenario
  int mbist_done = 0;
  int mbist_wait = 0;

  initial begin
    wait (mon_enable);
    mbist_wait = 500 + $urandom_range(4000);
    while (published < accumulations) begin
      @(negedge clk);
      if (acc_count != 16'(published) && !holding) begin
        published = int'(acc_count);
        read_accumulation();
      end
      if (reselect_after >= 0 && !reselected && published >= 1 && transforms_since_publish >= reselect_after && transforms_since_publish > 0) begin
        reselected = 1'b1;
        slot = 1;
        chain_sel = 3'(SLOT_CHAIN[1]);
        $fwrite(log_file, "restart %0d reselect\n", cycle);
      end
      if (mbist_done < mbist_events) begin
        mbist_wait--;
        if (mbist_wait <= 0) begin
          run_mbist();
          mbist_done++;
          mbist_wait = 500 + $urandom_range(4000);
        end
      end
    end
    if (burst_shut_edges == 0) begin
      fail("burst clock never checked shut");
    end
    if (polyphase_shut_edges == 0) begin
      fail("polyphase clocks never checked shut");
    end
    $fwrite(log_file, "end %0d %0d\n", cycle, errors);
    $fclose(log_file);
    $display("monitor bench: %0d accumulations, %0d transforms, %0d errors", published, transforms, errors);
    $finish;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > longint'(max_cycles)) begin
      $display("ERROR watchdog at cycle %0d", cycle);
      $fwrite(log_file, "error %0d watchdog\n", cycle);
      $fclose(log_file);
      $finish;
    end
  end

endmodule
