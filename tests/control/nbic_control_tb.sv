// AHB slave, bridge and reset testbench of the control unit
`timescale 1ps/1ps
module nbic_control_tb;

  localparam int CORE_PERIOD = 741;
  localparam int AHB_HALF = 1250;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int TILE_RESET_DELAY = 4;
  localparam int WAIT_LIMIT = 400;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam int HUNG = 3;

  localparam logic [31:0] ID_VALUE = 32'h4E42_0108;
  localparam logic [31:0] RESET_STATUS = 32'h0000_0004;
  localparam logic [31:0] MON_CTRL = 32'h0000_0010;
  localparam logic [31:0] BIN_LOCK = 32'h0000_0018;
  localparam logic [31:0] ALLOC_CFG = 32'h0000_0020;
  localparam logic [31:0] MBIST_STATUS = 32'h0000_0030;
  localparam logic [31:0] BIN_BASE = 32'h0000_0400;
  localparam logic [31:0] TILE_BASE = 32'h0000_1000;

  // The allocator stand-in keeps tile BUSY_TILE's bus occupied.
  localparam int BUSY_TILE = 5;
  localparam logic [6:0] TARGET_WORD = 7'h21;
  localparam logic [6:0] OTHER_WORD = 7'h22;
  localparam logic [6:0] ALLOC_WORD = 7'h30;
  localparam logic [6:0] NOTCH_CTRL0 = 7'h10;
  localparam logic [31:0] POISON = 32'hDEAD_0BAD;

  logic core_clk = 1'b0;
  logic ahb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_rst_n = 1'b0;

  always begin
    #(CORE_PERIOD / 2) core_clk = 1'b1;
    #(CORE_PERIOD - CORE_PERIOD / 2) core_clk = 1'b0;
  end

  // The seed sets the phase of ahb_clk against core_clk.
  int seed = 1;
  int ahb_phase;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    ahb_phase = 100 + (seed * 397) % 2400;
    #(ahb_phase);
    forever #AHB_HALF ahb_clk = !ahb_clk;
  end

  int checks = 0;
  int failures = 0;
  int writes_landed = 0;
  int writes_lost = 0;
  realtime start_time;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0t ps: %s", $time, what);
    end
  endtask

  // AHB master signals
  logic hsel = 1'b0;
  logic [31:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [2:0] hburst = 3'b000;
  logic [3:0] hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;

  // Design under test, wired as in the top
  logic core_reset_n;
  logic fabric_reset_n;

  nbic_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(1'b0),
    .rst_n(core_reset_n)
  );

  nbic_reset_sync u_fabric_reset_sync (
    .clk(ahb_clk),
    .rst_in_n(ahb_rst_n),
    .test_mode(1'b0),
    .rst_n(fabric_reset_n)
  );

  logic bridge_start;
  logic bridge_write;
  logic [10:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic bridge_done;
  logic bridge_error;
  logic [31:0] bridge_rdata;
  logic bridge_ready;
  logic core_ready;
  logic xfer_req;
  logic xfer_tag;
  logic xfer_write;
  logic [10:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic xfer_ack;
  logic xfer_ack_tag;
  logic xfer_error;
  logic [31:0] xfer_rdata;
  logic core_quiet;

  nbic_ahb_slave u_ahb_slave (
    .clk(ahb_clk),
    .rst_n(fabric_reset_n),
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
    .bridge_start(bridge_start),
    .bridge_write(bridge_write),
    .bridge_addr(bridge_addr),
    .bridge_wdata(bridge_wdata),
    .bridge_done(bridge_done),
    .bridge_error(bridge_error),
    .bridge_rdata(bridge_rdata),
    .bridge_ready(bridge_ready),
    .core_ready(core_ready)
  );

  nbic_bridge_ahb u_bridge_ahb (
    .clk(ahb_clk),
    .rst_n(fabric_reset_n),
    .start(bridge_start),
    .write(bridge_write),
    .addr(bridge_addr),
    .wdata(bridge_wdata),
    .done(bridge_done),
    .error(bridge_error),
    .rdata(bridge_rdata),
    .ready(bridge_ready),
    .core_ready(core_ready),
    .core_rst_n(core_reset_n),
    .xfer_req(xfer_req),
    .xfer_tag(xfer_tag),
    .xfer_write(xfer_write),
    .xfer_addr(xfer_addr),
    .xfer_wdata(xfer_wdata),
    .xfer_ack(xfer_ack),
    .xfer_ack_tag(xfer_ack_tag),
    .xfer_error(xfer_error),
    .xfer_rdata(xfer_rdata),
    .core_quiet(core_quiet)
  );

  logic reg_req;
  logic reg_write;
  logic [5:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic sw_bin_req;
  logic [7:0] sw_bin_addr;
  logic sw_bin_rvalid;
  logic sw_bin_error;
  logic [31:0] sw_bin_rdata;
  logic sw_tile_req;
  logic sw_tile_write;
  logic [2:0] sw_tile_index;
  logic [6:0] sw_tile_addr;
  logic [31:0] sw_tile_wdata;
  logic sw_tile_ack;
  logic [31:0] sw_tile_rdata;
  logic mon_enable;
  logic [2:0] chain_sel;
  logic [3:0] acc_log2;
  logic [4:0] power_shift;
  logic bin_lock;
  logic [31:0] alloc_cfg;
  logic [31:0] alloc_thresh;
  logic mbist_active = 1'b0;
  logic acc_ready = 1'b1;
  logic bin_stall = 1'b0;

  nbic_bridge_core u_bridge_core (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .xfer_req(xfer_req),
    .xfer_tag(xfer_tag),
    .xfer_write(xfer_write),
    .xfer_addr(xfer_addr),
    .xfer_wdata(xfer_wdata),
    .xfer_ack(xfer_ack),
    .xfer_ack_tag(xfer_ack_tag),
    .xfer_error(xfer_error),
    .xfer_rdata(xfer_rdata),
    .core_quiet(core_quiet),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .bin_lock(bin_lock),
    .acc_ready(acc_ready),
    .mbist_active(mbist_active),
    .bin_req(sw_bin_req),
    .bin_addr(sw_bin_addr),
    .bin_rvalid(sw_bin_rvalid),
    .bin_error(sw_bin_error),
    .bin_rdata(sw_bin_rdata),
    .tile_req(sw_tile_req),
    .tile_write(sw_tile_write),
    .tile_index(sw_tile_index),
    .tile_addr(sw_tile_addr),
    .tile_wdata(sw_tile_wdata),
    .tile_ack(sw_tile_ack),
    .tile_rdata(sw_tile_rdata)
  );

  nbic_regfile u_regfile (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .mon_enable(mon_enable),
    .chain_sel(chain_sel),
    .acc_log2(acc_log2),
    .power_shift(power_shift),
    .bin_lock(bin_lock),
    .alloc_cfg(alloc_cfg),
    .alloc_thresh(alloc_thresh),
    .acc_ready(acc_ready),
    .acc_chain(3'd6),
    .acc_count(16'h1234),
    .mon_busy(1'b0),
    .alloc_status(32'hA110_C000),
    .mbist_active(mbist_active)
  );

  logic tb_req;
  logic tb_write;
  logic [2:0] tb_tile;
  logic [6:0] tb_addr;
  logic [31:0] tb_wdata;
  logic tb_ack;
  logic [31:0] tb_rdata;
  logic [7:0] stage_req;
  logic [7:0] stage_write;
  logic [7:0][7:0] stage_addr;
  logic [7:0][31:0] stage_wdata;
  logic [7:0] stage_ack;
  logic [7:0][31:0] stage_rdata;
  logic [7:0] ctl_req;
  logic [7:0] ctl_write;
  logic [7:0][7:0] ctl_addr;
  logic [7:0][31:0] ctl_wdata;
  logic [7:0] ctl_ack;
  logic [7:0][31:0] ctl_rdata;

  nbic_tile_arbiter u_tile_arbiter (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(1'b0),
    .sw_req(sw_tile_req),
    .sw_write(sw_tile_write),
    .sw_tile(sw_tile_index),
    .sw_addr(sw_tile_addr),
    .sw_wdata(sw_tile_wdata),
    .sw_ack(sw_tile_ack),
    .sw_rdata(sw_tile_rdata),
    .alloc_req(tb_req),
    .alloc_write(tb_write),
    .alloc_tile(tb_tile),
    .alloc_addr(tb_addr),
    .alloc_wdata(tb_wdata),
    .alloc_ack(tb_ack),
    .alloc_rdata(tb_rdata),
    .ctl_req(stage_req),
    .ctl_write(stage_write),
    .ctl_addr(stage_addr),
    .ctl_wdata(stage_wdata),
    .ctl_ack(stage_ack),
    .ctl_rdata(stage_rdata)
  );

  for (genvar k = 0; k < 8; k++) begin : g_tile
    nbic_tile_bus_stage u_bus_stage (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .scan_en(1'b0),
      .req_in(stage_req[k]),
      .write_in(stage_write[k]),
      .addr_in(stage_addr[k]),
      .wdata_in(stage_wdata[k]),
      .ack_out(stage_ack[k]),
      .rdata_out(stage_rdata[k]),
      .ctl_req(ctl_req[k]),
      .ctl_write(ctl_write[k]),
      .ctl_addr(ctl_addr[k]),
      .ctl_wdata(ctl_wdata[k]),
      .ctl_ack(ctl_ack[k]),
      .ctl_rdata(ctl_rdata[k])
    );
  end

  // Request fields of each tile bus
  // The arbiter loads a bus's copy only with a grant to that tile, in the edge that raises its request.
  // The edge must have been out of reset, which clears the request but not the copy.
  logic fields_sampled = 1'b0;
  logic reset_seen = 1'b0;
  logic [7:0] stage_write_last;
  logic [7:0][7:0] stage_addr_last;
  logic [7:0][31:0] stage_wdata_last;
  logic [7:0] fields_reported = '0;
  int field_holds = 0;

  always @(posedge core_clk) begin
    fields_sampled <= reset_seen && core_reset_n;
    if (!core_reset_n) begin
      reset_seen <= 1'b1;
    end
    stage_write_last <= stage_write;
    stage_addr_last <= stage_addr;
    stage_wdata_last <= stage_wdata;
    for (int t = 0; t < 8; t++) begin
      if (fields_sampled && stage_req[t] === 1'b0) begin
        field_holds++;
        if ({stage_write[t], stage_addr[t], stage_wdata[t]}
            !== {stage_write_last[t], stage_addr_last[t], stage_wdata_last[t]} && !fields_reported[t]) begin
          fields_reported[t] <= 1'b1;
          check(1'b0, $sformatf("request fields of tile bus %0d changed without a grant", t));
        end
      end
    end
  end

  // Field clock of the arbiter
  // The request copies load only while a request waits, so the gate must stay shut in every edge
  // at which each request taken so far has gone out on its tile bus and no allocator request arrives.
  // A grant in edge g shows on stage_req after it, so the count of grants up to an edge takes in the
  // stage_req seen at that edge.
  int requests_taken = 0;
  int requests_granted = 0;
  int field_pulses = 0;
  int field_pulses_seen = 0;
  int field_shut_edges = 0;
  int field_open_edges = 0;
  logic field_shut = 1'b0;

  always @(posedge u_tile_arbiter.fields_clk) begin
    field_pulses++;
  end

  always @(posedge core_clk) begin
    int granted;
    granted = requests_granted + $countones(stage_req);
    field_shut <= reset_seen && core_reset_n && requests_taken == granted && tb_req !== 1'b1;
    if (!core_reset_n) begin
      requests_taken = 0;
      requests_granted = 0;
    end else begin
      requests_granted = granted;
      requests_taken = requests_taken + int'(sw_tile_req === 1'b1) + int'(tb_req === 1'b1);
    end
  end

  always @(negedge core_clk) begin
    if (field_shut) begin
      field_shut_edges++;
      if (field_pulses != field_pulses_seen) begin
        check(1'b0, "arbiter field clock ran with no request waiting");
      end
    end else if (field_pulses != field_pulses_seen) begin
      field_open_edges++;
    end
    field_pulses_seen = field_pulses;
  end

  // Field clock of each tile bus stage
  // A stage's copy loads only with its request, so its gate must stay shut in every edge without one.
  logic [7:0] stage_field_pulses = '0;
  logic [7:0] stage_req_edge = '0;
  logic [7:0] stage_fields_reported = '0;
  int stage_field_shut_edges = 0;

  for (genvar k = 0; k < 8; k++) begin : g_stage_field
    always @(posedge g_tile[k].u_bus_stage.fields_clk) begin
      stage_field_pulses[k] <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    stage_req_edge <= stage_req;
  end

  always @(negedge core_clk) begin
    if (reset_seen && core_reset_n) begin
      for (int t = 0; t < 8; t++) begin
        if (stage_req_edge[t] !== 1'b1) begin
          stage_field_shut_edges++;
          if (stage_field_pulses[t] && !stage_fields_reported[t]) begin
            stage_fields_reported[t] = 1'b1;
            check(1'b0, $sformatf("field clock of tile bus stage %0d ran without a request", t));
          end
        end
      end
    end
    stage_field_pulses = '0;
  end

  // Round trip seen by the arbiter
  int core_cycle = 0;
  int request_cycle [8];
  int round_trips = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    for (int t = 0; t < 8; t++) begin
      if (stage_req[t] === 1'b1) begin
        request_cycle[t] <= core_cycle;
      end
      if (core_reset_n && stage_ack[t] === 1'b1) begin
        round_trips++;
        check(core_cycle - request_cycle[t] == 5, "tile bus round trip is not five cycles");
      end
    end
  end

  logic mon_bin_req;
  logic [7:0] mon_bin_addr;
  logic mon_bin_gnt;
  logic mon_bin_rvalid;
  logic [31:0] mon_bin_rdata;
  logic alloc_bin_gnt;
  logic bin_abort;

  assign bin_abort = !acc_ready || mbist_active;

  logic alloc_bin_rvalid;
  logic [31:0] alloc_bin_rdata;

  nbic_bin_arbiter u_bin_arbiter (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .sw_req(sw_bin_req),
    .sw_addr(sw_bin_addr),
    .sw_abort(bin_abort),
    .sw_rvalid(sw_bin_rvalid),
    .sw_error(sw_bin_error),
    .sw_rdata(sw_bin_rdata),
    .alloc_req(1'b0),
    .alloc_addr(8'd0),
    .alloc_gnt(alloc_bin_gnt),
    .alloc_rvalid(alloc_bin_rvalid),
    .alloc_rdata(alloc_bin_rdata),
    .bin_req(mon_bin_req),
    .bin_addr(mon_bin_addr),
    .bin_gnt(mon_bin_gnt),
    .bin_rvalid(mon_bin_rvalid),
    .bin_rdata(mon_bin_rdata)
  );

  // Tile responders
  logic [TILE_RESET_DELAY-1:0] tile_reset_pipe = '0;
  logic tile_rst_n;
  int cycles_since_reset;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      tile_reset_pipe <= '0;
    end else begin
      tile_reset_pipe <= {tile_reset_pipe[TILE_RESET_DELAY-2:0], 1'b1};
    end
  end

  assign tile_rst_n = tile_reset_pipe[TILE_RESET_DELAY-1];

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      cycles_since_reset <= 0;
    end else if (cycles_since_reset < 1000) begin
      cycles_since_reset <= cycles_since_reset + 1;
    end
  end

  // From a random start, the request flops hold any value until the first
  // edge of the core reset has cleared them.
  logic arbiter_reset_done = 1'b0;

  always @(posedge core_clk) begin
    arbiter_reset_done <= !core_reset_n || (arbiter_reset_done && !tile_rst_n);
  end

  logic [31:0] tile_words [8][128];
  logic notch_enabled [8];
  logic notch_owner [8];
  logic [2:0][7:0] ack_pipe;
  logic [7:0][31:0] rdata_next;
  int software_writes_seen = 0;
  logic [31:0] expected_write_data;
  int expected_write_tile;
  logic [6:0] expected_write_word;

  always @(posedge core_clk) begin
    ack_pipe <= {ack_pipe[1:0], 8'd0};
    for (int t = 0; t < 8; t++) begin
      if (!tile_rst_n) begin
        check(!arbiter_reset_done || (ctl_req[t] !== 1'b1), "tile request during the tile reset");
        ack_pipe[0][t] <= 1'b0;
        notch_enabled[t] <= 1'b0;
        notch_owner[t] <= 1'b0;
        for (int w = 0; w < 128; w++) begin
          tile_words[t][w] <= 32'h0;
        end
      end else if (ctl_req[t] === 1'b1) begin
        check(cycles_since_reset >= 16, "tile request within 16 cycles of the core reset");
        ack_pipe[0][t] <= 1'b1;
        rdata_next[t] <= tile_words[t][ctl_addr[t][6:0]];
        if (ctl_write[t] && (ctl_addr[t][6:0] == NOTCH_CTRL0)) begin
          if (notch_enabled[t] && (notch_owner[t] != ctl_addr[t][7])) begin
            rdata_next[t] <= 32'd1;
          end else begin
            rdata_next[t] <= 32'd0;
            tile_words[t][NOTCH_CTRL0] <= ctl_wdata[t];
            notch_enabled[t] <= ctl_wdata[t][0];
            notch_owner[t] <= ctl_wdata[t][0] ? ctl_addr[t][7] : 1'b0;
          end
        end else if (ctl_write[t]) begin
          rdata_next[t] <= 32'd0;
          tile_words[t][ctl_addr[t][6:0]] <= ctl_wdata[t];
        end
        if (ctl_write[t] && !ctl_addr[t][7] && (ctl_addr[t][6:0] != NOTCH_CTRL0)) begin
          software_writes_seen++;
          check(ctl_wdata[t] != POISON, "a refused first write after reset reached a tile");
          if (expected_write_tile >= 0) begin
            check((t == expected_write_tile) && (ctl_addr[t][6:0] == expected_write_word)
                  && (ctl_wdata[t] == expected_write_data), "software write reached a tile altered");
          end
        end
      end else if (ctl_req[t] !== 1'b0) begin
        check(1'b0, "tile request unknown");
      end
    end
  end

  // The tile acknowledges exactly three cycles after the request.
  logic [7:0][31:0] rdata_stage;

  always @(posedge core_clk) begin
    rdata_stage <= rdata_next;
  end

  assign ctl_ack = ack_pipe[2] & {8{tile_rst_n}};

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      ctl_rdata[t] = rdata_stage[t];
    end
  end

  // Allocator stand-in: back-to-back transfers on one tile
  logic alloc_enable = 1'b0;
  logic seed_pending = 1'b0;
  logic alloc_waiting;
  logic alloc_last_write;
  int alloc_done = 0;
  int alloc_round;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      tb_req <= 1'b0;
      alloc_waiting <= 1'b0;
      alloc_round <= 0;
    end else begin
      tb_req <= 1'b0;
      if (tb_ack) begin
        alloc_waiting <= 1'b0;
        alloc_done++;
        if (!alloc_last_write) begin
          check(tb_rdata == 32'hA110_0000 + BUSY_TILE, "allocator read returned another transfer's data");
        end
      end
      if (seed_pending && !alloc_waiting) begin
        seed_pending <= 1'b0;
        tb_req <= 1'b1;
        alloc_waiting <= 1'b1;
        alloc_last_write <= 1'b1;
        tb_write <= 1'b1;
        tb_tile <= 3'd2;
        tb_addr <= NOTCH_CTRL0;
        tb_wdata <= 32'h1234_0001;
      end else if (alloc_enable && (!alloc_waiting || tb_ack)) begin
        tb_req <= 1'b1;
        alloc_waiting <= 1'b1;
        alloc_round <= alloc_round + 1;
        alloc_last_write <= !alloc_round[0];
        tb_write <= !alloc_round[0];
        tb_tile <= 3'(BUSY_TILE);
        tb_addr <= ALLOC_WORD;
        tb_wdata <= 32'hA110_0000 + BUSY_TILE;
      end
    end
  end

  // Bin port stand-in with a fixed three-cycle return
  logic [2:0] bin_return;
  logic [2:0][7:0] bin_return_addr;

  assign mon_bin_gnt = mon_bin_req && acc_ready && !bin_stall;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      bin_return <= '0;
    end else begin
      bin_return <= {bin_return[1:0], mon_bin_req && mon_bin_gnt};
    end
    bin_return_addr <= {bin_return_addr[1:0], mon_bin_addr};
  end

  assign mon_bin_rvalid = bin_return[2];
  assign mon_bin_rdata = {24'hB1B000, bin_return_addr[2]};

  // AHB master tasks, driven and sampled on the falling edge
  task automatic idle_bus();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = '0;
  endtask

  // Starts at a falling edge with the address phase and returns at the
  // falling edge before the transfer's last rising edge.
  task automatic transfer(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output int outcome);
    int waited;
    rdata = 'x;
    outcome = HUNG;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    check(hreadyout === 1'b1, "slave not ready for an address phase");
    @(negedge ahb_clk);
    idle_bus();
    hsize = 3'b010;
    hwdata = write ? wdata : 32'h0;
    waited = 0;
    forever begin
      if (ahb_rst_n !== 1'b1) begin
        outcome = ABORTED;
        return;
      end
      if (hreadyout === 1'b1) begin
        break;
      end
      check(hreadyout === 1'b0, "hreadyout unknown");
      if (waited++ > WAIT_LIMIT) begin
        check(1'b0, "transfer hung");
        return;
      end
      @(negedge ahb_clk);
    end
    rdata = hrdata;
    check(hresp !== 1'bx, "hresp unknown");
    outcome = hresp ? ERROR : OKAY;
  endtask

  task automatic write_word(input logic [31:0] address, input logic [31:0] wdata, output int outcome);
    logic [31:0] unused;
    transfer(1'b1, address, wdata, 3'b010, unused, outcome);
    @(negedge ahb_clk);
  endtask

  task automatic read_word(input logic [31:0] address, output logic [31:0] rdata, output int outcome);
    transfer(1'b0, address, 32'h0, 3'b010, rdata, outcome);
    @(negedge ahb_clk);
  endtask

  task automatic expect_write(input logic [31:0] address, input logic [31:0] wdata, input int expected,
                              input string what);
    int outcome;
    write_word(address, wdata, outcome);
    check(outcome == expected, what);
  endtask

  task automatic expect_read(input logic [31:0] address, input logic [31:0] expected, input string what);
    int outcome;
    logic [31:0] rdata;
    read_word(address, rdata, outcome);
    check((outcome == OKAY) && (rdata === expected), what);
    if ((outcome != OKAY) || (rdata !== expected)) begin
      $display("  read 0x%08h: outcome %0d data 0x%08h, expected 0x%08h", address, outcome, rdata, expected);
    end
  endtask

  function automatic logic [31:0] tile_address(input int tile, input logic [6:0] word);
    return TILE_BASE + 32'(tile) * 32'h200 + 32'(word) * 4;
  endfunction

  // Polls the fabric reset status until both the core and the bridge are ready.
  task automatic wait_ready();
    int outcome;
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      read_word(RESET_STATUS, status, outcome);
      check(outcome == OKAY, "reset status read refused");
      if (status[1:0] == 2'b11) begin
        return;
      end
    end
    check(1'b0, "bridge never became ready");
  endtask

  task automatic wait_fabric_out_of_reset();
    do begin
      @(negedge ahb_clk);
    end while (fabric_reset_n !== 1'b1);
  endtask

  task automatic pulse_fabric_reset();
    ahb_rst_n = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(negedge ahb_clk);
    ahb_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Tests
  task automatic test_registers();
    int outcome;
    logic [31:0] rdata;

    start_time = $time;
    expect_read(32'h0, ID_VALUE, "identity");
    $display("identity read: %0d ahb_clk cycles", int'(($time - start_time) / (2 * AHB_HALF)));
    start_time = $time;
    expect_read(ALLOC_CFG, 32'h0, "allocator configuration reset value");
    $display("register read: %0d ahb_clk cycles", int'(($time - start_time) / (2 * AHB_HALF)));
    expect_read(RESET_STATUS, 32'h3, "reset status after power-up");
    expect_read(MON_CTRL, 32'h0000_0E40, "monitor control reset value");
    expect_read(32'h14, 32'h1234_000D, "monitor status");
    expect_write(MON_CTRL, 32'h0000_0BFB, OKAY, "monitor control write");
    expect_read(MON_CTRL, 32'h0000_0B8B, "monitor control with acc_log2 clamped to 8");
    expect_write(ALLOC_CFG, 32'h1357_9BDF, OKAY, "allocator configuration write");
    expect_read(ALLOC_CFG, 32'h1357_9BDF, "allocator configuration read");
    expect_read(32'h28, 32'hA110_C000, "allocator status");
    expect_read(32'hFC, 32'h0, "unused top register reads zero");

    // Refusals decided at the address phase
    transfer(1'b0, 32'h0, 32'h0, 3'b001, rdata, outcome);
    @(negedge ahb_clk);
    check(outcome == ERROR, "halfword read gets ERROR");
    transfer(1'b1, MON_CTRL, 32'h0, 3'b000, rdata, outcome);
    @(negedge ahb_clk);
    check(outcome == ERROR, "byte write gets ERROR");
    expect_read(MON_CTRL, 32'h0000_0B8B, "byte write changed nothing");
    expect_write(32'h0200, 32'h0, ERROR, "unmapped window gets ERROR");
    read_word(32'h0000_0012, rdata, outcome);
    check(outcome == ERROR, "unaligned read gets ERROR");

    // Bin window
    read_word(BIN_BASE + 32'h20, rdata, outcome);
    check(outcome == ERROR, "bin read without the lock gets ERROR");
    expect_write(BIN_LOCK, 32'h1, OKAY, "lock set");
    expect_read(BIN_BASE + 32'h20, 32'hB1B0_0008, "bin read under the lock");
    expect_read(BIN_BASE + 32'h3FC, 32'hB1B0_00FF, "last bin");
    expect_write(BIN_BASE, 32'h0, ERROR, "bin write gets ERROR");
    acc_ready = 1'b0;
    read_word(BIN_BASE, rdata, outcome);
    check(outcome == ERROR, "bin read without a completed accumulation gets ERROR");
    acc_ready = 1'b1;
    bin_stall = 1'b1;
    fork
      read_word(BIN_BASE + 32'h8, rdata, outcome);
      begin
        repeat (30) @(negedge core_clk);
        acc_ready = 1'b0;
      end
    join
    check(outcome == ERROR, "bin read that loses its accumulation gets ERROR");
    bin_stall = 1'b0;
    acc_ready = 1'b1;
    expect_read(BIN_BASE + 32'h8, 32'hB1B0_0002, "bin read after an abort");
    mbist_active = 1'b1;
    read_word(BIN_BASE, rdata, outcome);
    check(outcome == ERROR, "bin read during MBIST gets ERROR");
    expect_read(MBIST_STATUS, 32'h1, "MBIST status");
    mbist_active = 1'b0;
    expect_write(BIN_LOCK, 32'h0, OKAY, "lock cleared");

    // Tile windows
    for (int t = 0; t < 8; t++) begin
      expect_write(tile_address(t, 7'h7F), 32'h7000_0000 + t, OKAY, "tile write");
    end
    for (int t = 0; t < 8; t++) begin
      start_time = $time;
      expect_read(tile_address(t, 7'h7F), 32'h7000_0000 + t, "tile read");
    end
    $display("tile read: %0d ahb_clk cycles", int'(($time - start_time) / (2 * AHB_HALF)));
  endtask

  task automatic test_owner_refusal();
    int outcome;
    logic [31:0] rdata;

    // The allocator seeds notch 0 of tile 2 first.
    seed_pending = 1'b1;
    repeat (20) @(negedge core_clk);
    @(negedge ahb_clk);
    expect_write(tile_address(2, NOTCH_CTRL0), 32'h5678_0001, ERROR, "write to an allocator notch gets ERROR");
    expect_read(tile_address(2, NOTCH_CTRL0), 32'h1234_0001, "refused write changed nothing");
    expect_write(tile_address(3, NOTCH_CTRL0), 32'h5678_0001, OKAY, "seed of a free notch");
    expect_write(tile_address(3, NOTCH_CTRL0), 32'h0, OKAY, "release by its owner");
  endtask

  int requests_raised = 0;

  always @(posedge xfer_req) begin
    requests_raised++;
  end

  // An acknowledge with the wrong tag is dropped, and the request is raised again.
  task automatic test_wrong_tag();
    int outcome;
    logic [31:0] rdata;
    int acks_before;

    expect_write(tile_address(1, OTHER_WORD), 32'h7A60_0001, OKAY, "set up tag test");
    requests_raised = 0;
    fork
      read_word(tile_address(1, OTHER_WORD), rdata, outcome);
      begin
        @(posedge xfer_ack);
        force u_bridge_core.xfer_ack_tag = !xfer_tag;
        @(negedge xfer_req);
        release u_bridge_core.xfer_ack_tag;
      end
    join
    check((outcome == OKAY) && (rdata == 32'h7A60_0001), "read completes after a wrong tag");
    check(requests_raised == 2, "request raised again after a wrong tag");
    expect_read(tile_address(1, OTHER_WORD), 32'h7A60_0001, "next read after a wrong tag");
  endtask

  // Fabric reset at one cycle of a software transfer to the busy tile
  task automatic fabric_reset_case(input bit write, input int reset_cycle, input bit first_is_write);
    int outcome;
    int first_outcome;
    int read_outcome;
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] final_value;
    logic [31:0] other_value;

    old_value = 32'h0100_0000 + (reset_cycle << 8) + write;
    new_value = 32'h0200_0000 + (reset_cycle << 8) + write;
    other_value = 32'h0300_0000 + (reset_cycle << 8) + write;
    expected_write_tile = -1;
    expect_write(tile_address(BUSY_TILE, TARGET_WORD), old_value, OKAY, "set up old value");
    expect_write(tile_address(BUSY_TILE, OTHER_WORD), other_value, OKAY, "set up other value");
    repeat (reset_cycle % 3) @(negedge ahb_clk);

    expected_write_tile = BUSY_TILE;
    expected_write_word = TARGET_WORD;
    expected_write_data = new_value;
    fork
      begin
        transfer(write, tile_address(BUSY_TILE, TARGET_WORD), new_value, 3'b010, rdata, outcome);
      end
      begin
        repeat (reset_cycle) @(negedge ahb_clk);
        pulse_fabric_reset();
      end
    join
    if (write) begin
      check(outcome == ABORTED || outcome == OKAY, "interrupted write ended");
    end else begin
      check(outcome == ABORTED || (outcome == OKAY && rdata == old_value), "interrupted read ended");
    end
    idle_bus();

    // First cycle after the fabric reset ends
    wait_fabric_out_of_reset();
    if (first_is_write) begin
      transfer(1'b1, tile_address(BUSY_TILE, OTHER_WORD), POISON, 3'b010, rdata, first_outcome);
    end else begin
      transfer(1'b0, tile_address(BUSY_TILE, OTHER_WORD), 32'h0, 3'b010, rdata, first_outcome);
    end
    @(negedge ahb_clk);
    check(first_outcome == ERROR, "first core access after a fabric reset gets ERROR");

    wait_ready();
    expected_write_tile = -1;
    read_word(tile_address(BUSY_TILE, TARGET_WORD), final_value, read_outcome);
    check(read_outcome == OKAY, "read after recovery");
    if (write && outcome == OKAY) begin
      check(final_value == new_value, "completed write landed");
      if (final_value != new_value) begin
        $display("  reset cycle %0d: final 0x%08h old 0x%08h new 0x%08h", reset_cycle, final_value, old_value, new_value);
      end
    end else if (write) begin
      check(final_value == old_value || final_value == new_value, "interrupted write landed intact or not at all");
      if (final_value == new_value) begin
        writes_landed++;
      end else begin
        writes_lost++;
      end
    end else begin
      check(final_value == old_value, "interrupted read changed the register");
    end
    expect_read(tile_address(BUSY_TILE, OTHER_WORD), other_value, "read after recovery returns its own data");
  endtask

  // Core reset at one core cycle of a software transfer to the busy tile
  task automatic core_reset_case(input bit write, input int reset_cycle, input bit with_fabric);
    int outcome;
    int first_outcome;
    logic [31:0] rdata;
    logic [31:0] new_value;

    new_value = 32'h0400_0000 + (reset_cycle << 8) + write;
    expected_write_tile = BUSY_TILE;
    expected_write_word = TARGET_WORD;
    expected_write_data = new_value;
    fork
      begin
        transfer(write, tile_address(BUSY_TILE, TARGET_WORD), new_value, 3'b010, rdata, outcome);
      end
      begin
        repeat (reset_cycle) @(negedge core_clk);
        fork
          pulse_core_reset();
          if (with_fabric) begin
            pulse_fabric_reset();
          end
        join
      end
    join
    if (with_fabric) begin
      check(outcome != HUNG, "interrupted transfer ended");
    end else begin
      check(outcome == OKAY || outcome == ERROR, "transfer at a core reset ends with a response");
    end
    idle_bus();

    // First cycle after the core reset ends
    do begin
      @(negedge ahb_clk);
    end while ((core_reset_n !== 1'b1) || (fabric_reset_n !== 1'b1));
    transfer(1'b0, tile_address(BUSY_TILE, OTHER_WORD), 32'h0, 3'b010, rdata, first_outcome);
    @(negedge ahb_clk);
    check(first_outcome == ERROR, "first core access after a core reset gets ERROR");

    wait_ready();
    expected_write_tile = -1;
    expect_read(tile_address(BUSY_TILE, TARGET_WORD), 32'h0, "tile register reset with the core");
    expect_read(MON_CTRL, 32'h0000_0E40, "register file reset with the core");
    expect_write(tile_address(BUSY_TILE, OTHER_WORD), new_value, OKAY, "write after recovery");
    expect_read(tile_address(BUSY_TILE, OTHER_WORD), new_value, "read after recovery");
  endtask

  // ERROR response shape
  // The first cycle has hreadyout low with hresp high, and the second has both high.
  logic error_first_cycle = 1'b0;
  int error_responses = 0;
  int error_short = 0;

  always @(posedge ahb_clk) begin
    error_first_cycle <= (hreadyout === 1'b0) && (hresp === 1'b1);
    if ((hreadyout === 1'b1) && (hresp === 1'b1)) begin
      if (error_first_cycle) begin
        error_responses++;
      end else begin
        error_short++;
      end
    end
  end

  int acks_raised = 0;
  realtime ack_rise_time;

  always @(posedge xfer_ack) begin
    acks_raised++;
    ack_rise_time = $realtime;
  end

  // Core reset swept over the acknowledge of an access
  localparam int SWEEP_FIRST = 4000;
  localparam int SWEEP_LAST = 20000;
  localparam int SWEEP_STEP = 100;
  localparam int BIN_READ = 0;
  localparam int BIN_WRITE = 1;
  localparam int REGISTER_READ = 2;

  int sweep_accesses = 0;
  int sweep_errors = 0;
  int sweep_wrong = 0;
  int sweep_acknowledged = 0;
  int sweep_tags [2] = '{0, 0};
  int sweep_wrong_tags [2] = '{0, 0};
  int sweep_bin_accesses = 0;
  int sweep_bin_errors = 0;
  int sweep_register_reads = 0;
  int sweep_register_okay = 0;
  realtime ack_earliest = 1.0e9;
  realtime ack_latest = 0.0;

  // One access with core_rst_n falling offset ps after its address phase. The reset lasts its
  // minimum length, and the task returns with the bridge ready again.
  task automatic reset_sweep_case(input int kind, input int offset, input bit tag);
    int outcome;
    logic [31:0] rdata;
    logic [31:0] address;
    logic [31:0] pattern;
    realtime address_phase;
    int acks_before;
    int errors_before;
    int short_before;
    int errors_seen;
    int short_seen;
    bit wrong;

    // Register value and tag
    // The fabric side flips its tag at every core-side access, so a read in between sets the tag.
    pattern = 32'h5A00_0000 + 32'(sweep_accesses);
    if (kind == REGISTER_READ) begin
      expect_write(ALLOC_CFG, pattern, OKAY, "register write before a swept reset");
    end
    if (xfer_tag == tag) begin
      expect_read(MON_CTRL, 32'h0000_0E40, "register read between swept resets");
    end
    address = (kind == REGISTER_READ) ? ALLOC_CFG : BIN_BASE + 32'(4 * (sweep_accesses % 256));

    acks_before = acks_raised;
    errors_before = error_responses;
    short_before = error_short;
    address_phase = $realtime + AHB_HALF;
    fork
      begin
        transfer(kind == BIN_WRITE, address, pattern, 3'b010, rdata, outcome);
        @(negedge ahb_clk);
        errors_seen = error_responses - errors_before;
        short_seen = error_short - short_before;
      end
      begin
        #(AHB_HALF + offset);
        core_rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        core_rst_n = 1'b1;
      end
    join

    // Outcome
    sweep_accesses++;
    sweep_tags[xfer_tag]++;
    check(xfer_tag == tag, "swept access ran with the other tag");
    if (acks_raised != acks_before) begin
      sweep_acknowledged++;
      ack_earliest = (ack_rise_time - address_phase < ack_earliest) ? ack_rise_time - address_phase : ack_earliest;
      ack_latest = (ack_rise_time - address_phase > ack_latest) ? ack_rise_time - address_phase : ack_latest;
    end
    if (outcome == ERROR) begin
      sweep_errors++;
    end
    if (kind == REGISTER_READ) begin
      sweep_register_reads++;
      sweep_register_okay += int'(outcome == OKAY);
      wrong = !((outcome == ERROR) || ((outcome == OKAY) && (rdata === pattern)));
    end else begin
      sweep_bin_accesses++;
      sweep_bin_errors += int'(outcome == ERROR);
      wrong = (outcome != ERROR);
    end
    wrong = wrong || ((outcome == ERROR) && ((errors_seen != 1) || (short_seen != 0)));
    if (wrong) begin
      sweep_wrong++;
      sweep_wrong_tags[tag]++;
      check(1'b0, "access at a swept core reset");
      $display("  %s 0x%04h, tag %0d, reset at +%0d ps: outcome %0d, data 0x%08h, %0d ERROR, %0d short",
               (kind == BIN_WRITE) ? "write" : "read", address[15:0], tag, offset, outcome, rdata, errors_seen,
               short_seen);
    end

    // Recovery
    idle_bus();
    do begin
      @(negedge ahb_clk);
    end while (core_reset_n !== 1'b1);
    wait_ready();
  endtask

  task automatic test_reset_sweep();
    int step;

    step = 0;
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset += SWEEP_STEP) begin
      for (int tag = 0; tag < 2; tag++) begin
        reset_sweep_case(((step + tag) % 2 == 0) ? BIN_READ : BIN_WRITE, offset, tag[0]);
      end
      reset_sweep_case(REGISTER_READ, offset, step[0]);
      step++;
    end
    $display("core reset over the acknowledge: %0d accesses (tag 0: %0d, tag 1: %0d), %0d ERROR, %0d wrong %s",
             sweep_accesses, sweep_tags[0], sweep_tags[1], sweep_errors, sweep_wrong,
             $sformatf("(tag 0: %0d, tag 1: %0d)", sweep_wrong_tags[0], sweep_wrong_tags[1]));
    $display("  reset %0d to %0d ps after the address phase in %0d ps steps, %0d after the acknowledge %s",
             SWEEP_FIRST, SWEEP_LAST, SWEEP_STEP, sweep_acknowledged,
             $sformatf("(acknowledge at %0.0f to %0.0f ps)", ack_earliest, ack_latest));
    $display("  bin window: %0d accesses, %0d ERROR; register reads: %0d, %0d OKAY with their data", sweep_bin_accesses,
             sweep_bin_errors, sweep_register_reads, sweep_register_okay);
    check(sweep_wrong == 0, "core reset over the acknowledge");
    check(sweep_tags[0] > 100 && sweep_tags[1] > 100, "swept accesses too few at one tag");
    check(sweep_acknowledged > 100, "too few swept resets came after the acknowledge");
    check(sweep_register_okay > 0 && sweep_register_okay < sweep_register_reads, "register reads not seen both ways");
  endtask

  int alloc_before;
  int fabric_cycles;
  int core_cycles;

  initial begin
    expected_write_tile = -1;
    idle_bus();
    repeat (6) @(negedge ahb_clk);
    core_rst_n = 1'b1;
    ahb_rst_n = 1'b1;
    repeat (20) @(negedge ahb_clk);

    test_registers();
    test_owner_refusal();
    test_wrong_tag();

    // Length of a tile transfer that waits behind the allocator
    alloc_enable = 1'b1;
    repeat (10) @(negedge ahb_clk);
    start_time = $time;
    expect_write(tile_address(BUSY_TILE, TARGET_WORD), 32'h0, OKAY, "timed write");
    fabric_cycles = int'(($time - start_time) / (2 * AHB_HALF));
    core_cycles = int'(($time - start_time) / CORE_PERIOD);
    $display("tile write behind the allocator: %0d ahb_clk cycles, %0d core_clk cycles", fabric_cycles, core_cycles);

    // Fabric reset in every cycle of a tile transfer that waits behind the allocator
    alloc_before = alloc_done;
    for (int first = 0; first < 2; first++) begin
      for (int write = 0; write < 2; write++) begin
        for (int cycle = 0; cycle <= fabric_cycles + 2; cycle++) begin
          fabric_reset_case(write[0], cycle, first[0]);
        end
      end
    end
    check(alloc_done > alloc_before + 100, "allocator kept the tile bus busy");

    // Core reset alone, and both resets together
    for (int together = 0; together < 2; together++) begin
      for (int write = 0; write < 2; write++) begin
        for (int cycle = 0; cycle <= core_cycles + 4; cycle++) begin
          core_reset_case(write[0], cycle, together[0]);
        end
      end
    end

    alloc_enable = 1'b0;
    repeat (20) @(negedge ahb_clk);
    test_reset_sweep();
    $display("seed %0d, ahb_clk phase %0d ps", seed, ahb_phase);
    $display("interrupted writes: %0d landed, %0d not landed", writes_landed, writes_lost);
    $display("software writes seen at the tiles: %0d, allocator transfers: %0d", software_writes_seen, alloc_done);
    $display("tile bus round trips checked: %0d", round_trips);
    $display("tile bus cycles without a grant whose fields held: %0d", field_holds);
    check(round_trips > 100, "too few tile bus round trips checked");
    $display("arbiter field clock shut in %0d edges, open in %0d", field_shut_edges, field_open_edges);
    check(field_shut_edges > 1000 && field_open_edges > 100, "arbiter field clock too little exercised");
    check(stage_field_shut_edges > 1000, "tile bus stage field clocks too little checked");
    $display("checks: %0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) begin
      $display("CONTROL PASS");
    end else begin
      $display("CONTROL FAIL");
      $fatal(1, "control testbench failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("CONTROL FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
