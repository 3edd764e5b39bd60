// Allocator testbench against the reference model's rounds
`timescale 1ps/1ps
module allocator_tb;

  localparam int CLK_HALF = 370;
  localparam int RECORD_WORDS = 274;
  localparam int MAX_ROUNDS = 400;
  localparam int BIN_LATENCY = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [31:0] alloc_cfg = '0;
  logic [31:0] alloc_thresh = '0;
  logic [31:0] alloc_status;
  logic freeze = 1'b0;
  logic frozen;
  logic acc_ready = 1'b0;
  logic [2:0] acc_chain = '0;
  logic [15:0] acc_count = '0;
  logic bin_req;
  logic [7:0] bin_addr;
  logic bin_gnt;
  logic [31:0] bin_rdata;
  logic bin_rvalid;
  logic reading;
  logic tb_req;
  logic tb_write;
  logic [2:0] tb_tile;
  logic [6:0] tb_addr;
  logic [31:0] tb_wdata;
  logic tb_ack;
  logic [31:0] tb_rdata;

  logic [31:0] rounds [0:1 + MAX_ROUNDS * RECORD_WORDS];
  logic [31:0] record [0:RECORD_WORDS-1];
  int errors = 0;
  int write_index = 0;
  int stray_requests = 0;
  bit sweep_mode = 1'b0;
  logic [7:0][1:0] sweep_ours;
  logic [7:0][1:0] sweep_released;
  logic [7:0][1:0] sweep_software = '0;

  always #CLK_HALF clk = ~clk;

  nbic_allocator u_allocator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .alloc_cfg(alloc_cfg),
    .alloc_thresh(alloc_thresh),
    .alloc_status(alloc_status),
    .freeze(freeze),
    .frozen(frozen),
    .acc_ready(acc_ready),
    .acc_chain(acc_chain),
    .acc_count(acc_count),
    .bin_req(bin_req),
    .bin_addr(bin_addr),
    .bin_gnt(bin_gnt),
    .bin_rdata(bin_rdata),
    .bin_rvalid(bin_rvalid),
    .reading(reading),
    .tb_req(tb_req),
    .tb_write(tb_write),
    .tb_tile(tb_tile),
    .tb_addr(tb_addr),
    .tb_wdata(tb_wdata),
    .tb_ack(tb_ack),
    .tb_rdata(tb_rdata)
  );

  function automatic void fail(input string message);
    $display("ERROR %s", message);
    errors++;
  endfunction

  // Bin port with random grants and a fixed read latency
  logic [BIN_LATENCY-1:0] return_valid = '0;
  logic [7:0] return_addr [BIN_LATENCY];

  logic grant_allowed = 1'b0;

  always @(negedge clk) begin
    grant_allowed <= ($urandom % 4 != 0);
  end

  assign bin_gnt = bin_req && grant_allowed;

  always @(posedge clk) begin
    return_valid <= {return_valid[BIN_LATENCY-2:0], rst_n && bin_req && bin_gnt};
    return_addr[0] <= bin_addr;
    for (int i = 1; i < BIN_LATENCY; i++) begin
      return_addr[i] <= return_addr[i - 1];
    end
    if (rst_n && bin_req && bin_gnt && !reading) begin
      fail("bin read without reading");
    end
  end

  assign bin_rvalid = return_valid[BIN_LATENCY-1];
  assign bin_rdata = bin_rvalid ? record[18 + return_addr[BIN_LATENCY-1]] : 32'hDEAD_BEEF;

  // Peak record clock
  // A peak record loads only from a bin over the threshold, which reaches stage 4 four edges after
  // it returns, so the records' clock must stay shut in every other edge once a reset has cleared the
  // bin pipeline.
  logic [3:0] over_line = '0;
  logic record_reset_seen = 1'b0;
  logic record_shut = 1'b0;
  int record_pulses = 0;
  int record_pulses_seen = 0;
  int record_shut_edges = 0;
  int record_open_edges = 0;

  always @(posedge u_allocator.record_clk) begin
    record_pulses++;
  end

  always @(posedge clk) begin
    over_line <= {over_line[2:0], bin_rvalid && (bin_rdata > alloc_thresh)};
    record_shut <= record_reset_seen && !over_line[3];
    if (!rst_n) begin
      record_reset_seen <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (record_shut) begin
      record_shut_edges++;
      if (record_pulses != record_pulses_seen) begin
        fail("peak record clock ran without a bin over the threshold in stage 4");
      end
    end else if (record_pulses != record_pulses_seen) begin
      record_open_edges++;
    end
    record_pulses_seen = record_pulses;
  end

  // Round sequencer clock
  // The sequencer is idle as seen at the ports when no round, freeze or sweep is under way, no tile or
  // bin request or acknowledge is out, freeze and the enable bit have not changed since the last edge,
  // and the accumulation count of two edges ago is the one the last round or freeze took. Its clock
  // must then stay shut. Its registers reset synchronously, so it must run in every reset edge after the first.
  logic        sequence_in_reset = 1'b0;
  logic        first_edge_done = 1'b0;
  logic        sequence_reset_last = 1'b0;
  logic        freeze_last = 1'b0;
  logic        enable_last_seen = 1'b0;
  logic [15:0] count_last = '0;
  logic [15:0] count_before = '0;
  logic [15:0] count_taken = '0;
  logic        sequence_shut = 1'b0;
  int          sequence_pulses = 0;
  int          sequence_pulses_seen = 0;
  int          sequence_shut_edges = 0;
  int          sequence_open_edges = 0;

  always @(posedge u_allocator.sequence_clk) begin
    sequence_pulses++;
  end

  always @(posedge clk) begin
    sequence_shut <= record_reset_seen && rst_n && sequence_reset_last && !alloc_status[0] && !frozen
                     && !alloc_status[7] && !tb_req && !bin_req && !tb_ack && !freeze_last
                     && alloc_cfg[0] == enable_last_seen && count_before == count_taken;
    sequence_reset_last <= rst_n;
    sequence_in_reset <= !rst_n && first_edge_done;
    first_edge_done <= 1'b1;
    freeze_last <= freeze;
    enable_last_seen <= alloc_cfg[0];
    count_last <= acc_count;
    count_before <= count_last;
    if (!rst_n) begin
      count_taken <= '0;
    end else if (alloc_status[0] || frozen) begin
      count_taken <= acc_count;
    end
  end

  always @(negedge clk) begin
    if (sequence_shut) begin
      sequence_shut_edges++;
      if (sequence_pulses != sequence_pulses_seen) begin
        fail("round sequencer clock ran while the allocator was idle");
      end
    end else if (sequence_pulses != sequence_pulses_seen) begin
      sequence_open_edges++;
    end
    if (sequence_in_reset && sequence_pulses == sequence_pulses_seen) begin
      fail("round sequencer clock shut in reset");
    end
    sequence_pulses_seen = sequence_pulses;
  end

  // Tile bus with the three-cycle acknowledge
  logic [2:0] ack_pipe = '0;
  logic [31:0] ack_data [3];

  function automatic logic [31:0] register_value(input logic [2:0] tile, input logic [6:0] addr);
    if (sweep_mode) begin
      if (addr == 7'h12 || addr == 7'h1A) begin
        if (sweep_ours[tile][addr[3]] && !sweep_released[tile][addr[3]]) begin
          return 32'h1234_000B;
        end
        return sweep_software[tile][addr[3]] ? 32'h2345_0009 : 32'h0;
      end
      return 32'h0;
    end
    if (tile != record[2][2:0]) begin
      fail($sformatf("read of tile %0d outside the round's chain", tile));
    end
    unique case (addr)
      7'h00: return record[3];
      7'h12: return record[4];
      7'h13: return record[5];
      7'h1A: return record[6];
      7'h1B: return record[7];
      default: return 32'h0;
    endcase
  endfunction

  always @(posedge clk) begin
    ack_pipe <= {ack_pipe[1:0], rst_n && tb_req};
    ack_data[1] <= ack_data[0];
    ack_data[2] <= ack_data[1];
    if (rst_n && tb_req) begin
      if (ack_pipe != 3'd0) begin
        fail("tile request before the previous acknowledge");
      end
      if (frozen) begin
        fail("tile request while frozen");
      end
      if (!tb_write) begin
        ack_data[0] <= register_value(tb_tile, tb_addr);
      end else if (sweep_mode) begin
        if (tb_wdata != 32'd0 || !sweep_ours[tb_tile][tb_addr[3]] || tb_addr[2:0] != 3'd0) begin
          fail($sformatf("sweep write %0d %h %h", tb_tile, tb_addr, tb_wdata));
        end
        sweep_released[tb_tile][tb_addr[3]] <= 1'b1;
        ack_data[0] <= 32'd0;
      end else begin
        if (write_index >= record[11]) begin
          fail($sformatf("unexpected write tile %0d addr %h data %h", tb_tile, tb_addr, tb_wdata));
        end else if ({21'd0, tb_tile, 1'b0, tb_addr} != record[12 + 2 * write_index]
                     || tb_wdata != record[13 + 2 * write_index]) begin
          fail($sformatf("write %0d tile %0d addr %h data %h, model %h %h", write_index, tb_tile, tb_addr,
                         tb_wdata, record[12 + 2 * write_index], record[13 + 2 * write_index]));
        end
        ack_data[0] <= {31'd0, record[8][write_index]};
        write_index++;
      end
    end
  end

  assign tb_ack = ack_pipe[2];
  assign tb_rdata = tb_ack ? ack_data[2] : 32'hDEAD_BEEF;

  // Stray activity
  always @(posedge clk) begin
    if (rst_n && !acc_ready && (tb_req || bin_req) && !sweep_mode) begin
      stray_requests++;
    end
  end

  // Notch count
  // Only the TILE_INFO read of a round loads the notch count, and the round's start clears it.
  logic [1:0] notch_count_last;
  logic in_round_last = 1'b0;
  logic count_checked = 1'b0;
  int count_faults = 0;

  always @(posedge clk) begin
    notch_count_last <= u_allocator.notch_count;
    in_round_last <= u_allocator.state[1] || (u_allocator.state[0] && u_allocator.round_due);
    count_checked <= rst_n;
    if (count_checked && rst_n && !in_round_last && u_allocator.notch_count !== notch_count_last) begin
      count_faults++;
      if (count_faults <= 5) begin
        fail($sformatf("notch_count changed outside a round's register reads, %0d to %0d", notch_count_last,
                       u_allocator.notch_count));
      end
    end
  end

  // Release sweep when the allocator is disabled
  task automatic sweep(input logic [7:0][1:0] ours, input logic [7:0][1:0] software);
    sweep_mode = 1'b1;
    sweep_released = '0;
    sweep_ours = ours;
    sweep_software = software & ~ours;
    @(negedge clk);
    alloc_cfg[0] = 1'b1;
    wait_cycles(3);
    @(negedge clk);
    alloc_cfg[0] = 1'b0;
    wait_cycles(5);
    for (int i = 0; i < 3000 && alloc_status[7]; i++) begin
      wait_cycles(1);
    end
    if (alloc_status[7]) begin
      fail("sweep did not end");
    end
    if (sweep_released != sweep_ours) begin
      fail($sformatf("sweep released %h, owned %h", sweep_released, sweep_ours));
    end
    sweep_mode = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic idle_freeze();
    wait_cycles($urandom % 20);
    @(negedge clk);
    freeze = 1'b1;
    for (int i = 0; i < 40 && !frozen; i++) begin
      wait_cycles(1);
    end
    if (!frozen) begin
      fail("no frozen within 40 cycles of a freeze in IDLE");
    end
    wait_cycles(20);
    @(negedge clk);
    freeze = 1'b0;
    wait_cycles(50);
    if (frozen || alloc_status[0] || write_index != 0) begin
      fail("allocator not idle after a freeze in IDLE");
    end
  endtask

  task automatic run_round(input int number);
    for (int i = 0; i < RECORD_WORDS; i++) begin
      record[i] = rounds[1 + number * RECORD_WORDS + i];
    end
    write_index = 0;
    @(negedge clk);
    alloc_cfg = record[0];
    alloc_thresh = record[1];

    if (record[9][0]) begin
      // Freeze during the bin read, then the same spectrum again after a full accumulation
      acc_chain = record[2][2:0];
      acc_count = acc_count + 16'd1;
      acc_ready = 1'b1;
      wait (reading);
      wait_cycles($urandom % 200);
      @(negedge clk);
      freeze = 1'b1;
      for (int i = 0; i < 40 && !frozen; i++) begin
        wait_cycles(1);
      end
      if (!frozen) begin
        fail("no frozen within 40 cycles");
      end
      if (reading) begin
        fail("reading while frozen");
      end
      wait_cycles(50);
      @(negedge clk);
      freeze = 1'b0;
      wait_cycles(300);
      if (alloc_status[0] || write_index != 0) begin
        fail("round started after MBIST without a new accumulation");
      end
    end

    acc_chain = record[2][2:0];
    acc_count = acc_count + 16'd1;
    acc_ready = 1'b1;
    for (int i = 0; i < 100 && !alloc_status[0]; i++) begin
      wait_cycles(1);
    end
    for (int i = 0; i < 5000 && alloc_status[0]; i++) begin
      wait_cycles(1);
    end
    wait_cycles(2);
    if (write_index != record[11]) begin
      fail($sformatf("round %0d made %0d writes, model %0d", number, write_index, record[11]));
    end
    if (alloc_status != record[10]) begin
      fail($sformatf("round %0d status %h, model %h", number, alloc_status, record[10]));
    end
    wait_cycles($urandom % 20);
  endtask

  string path;
  int round_count;

  initial begin
    if (!$value$plusargs("rounds=%s", path)) begin
      $fatal(1, "TEST FAIL allocator_tb needs +rounds=FILE");
    end
    $readmemh(path, rounds);
    round_count = rounds[0];
    if (round_count > MAX_ROUNDS) begin
      $fatal(1, "TEST FAIL allocator_tb too many rounds");
    end

    wait_cycles(10);
    rst_n = 1'b1;
    wait_cycles(10);
    if (alloc_status !== 32'd0 || frozen !== 1'b0 || reading !== 1'b0 || tb_req !== 1'b0 || bin_req !== 1'b0) begin
      fail("outputs not idle after reset");
    end

    // A sweep before the first round passes over software's notches only, so it writes nothing and
    // leaves the counters that the rounds are checked against at zero.
    sweep('0, 16'($urandom) | 16'h0001);
    if (alloc_status != 32'd0) begin
      fail($sformatf("status %h after a sweep without writes", alloc_status));
    end

    // MBIST can start while no round is under way, so a freeze in IDLE must freeze too.
    idle_freeze();

    for (int number = 0; number < round_count; number++) begin
      run_round(number);
    end

    sweep(16'($urandom), 16'($urandom));

    if (stray_requests != 0) begin
      fail("requests without a completed accumulation");
    end
    if (sequence_shut_edges < 1000 || sequence_open_edges == 0) begin
      fail($sformatf("round sequencer clock checked shut in %0d edges and seen open in %0d", sequence_shut_edges,
                     sequence_open_edges));
    end
    if (record_shut_edges < 1000 || record_open_edges == 0) begin
      fail($sformatf("peak record clock checked shut in %0d edges and seen open in %0d", record_shut_edges,
                     record_open_edges));
    end
    $display("clock gates: round sequencer open in %0d edges, peak records in %0d", sequence_pulses, record_pulses);
    if (errors == 0) begin
      $display("TEST PASS allocator_tb %0d rounds", round_count);
    end else begin
      $fatal(1, "TEST FAIL allocator_tb %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd2_000_000_000);
    $fatal(1, "TEST FAIL allocator_tb watchdog");
  end

endmodule
