// Unit testbench of the notch section against vectors from the model
module tb;

  localparam int MAX_CYCLES = 200000;

  logic clk = 1'b0;
  logic rst_n;
  logic sample_en;
  logic [47:0] din;
  logic din_valid;
  logic load;
  logic load_enable;
  logic [15:0] load_freq;
  logic [15:0] load_radius;
  logic track_enable;
  logic [3:0] mu;
  logic [47:0] dout;
  logic dout_valid;
  logic busy;
  logic [15:0] freq_now;
  logic switch_out;

  nbic_notch dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_en    (sample_en),
    .scan_en      (1'b0),
    .din          (din),
    .din_valid    (din_valid),
    .dout         (dout),
    .dout_valid   (dout_valid),
    .load         (load),
    .load_enable  (load_enable),
    .load_freq    (load_freq),
    .load_radius  (load_radius),
    .track_enable (track_enable),
    .mu           (mu),
    .busy         (busy),
    .freq_now     (freq_now),
    .switch_out   (switch_out)
  );

  always #5 clk = !clk;

  // Tracking latency, counted outside the design
  logic [5:0] track_age = 6'd63;
  logic track_checked = 1'b0;
  logic busy_before = 1'b0;
  logic [47:0] pole_before = '0;
  int track_updates = 0;

  always @(posedge clk) begin
    track_checked <= rst_n;
    busy_before <= busy;
    pole_before <= {dut.pole_re[0], dut.pole_im[0]};
    if (!rst_n)
      track_age <= 6'd63;
    else if (dut.track_take)
      track_age <= 6'd1;
    else if (track_age != 6'd63)
      track_age <= track_age + 6'd1;
  end

  always @(posedge clk) begin
    if (track_checked && rst_n && !busy_before && ({dut.pole_re[0], dut.pole_im[0]} != pole_before)) begin
      track_updates <= track_updates + 1;
      assert (track_age <= 6'd16)
      else $error("a^8 from tracking first in use %0d cycles after its pair", track_age);
    end
  end

  // Coefficient digits
  // Every stage register holds radix-4 Booth digits {negative, two, one}, and no digit sets both two and one.
  int digit_faults = 0;

  function automatic void check_digits(input logic [23:0] digits, input string name, input int copy);
    for (int d = 0; d < 8; d++) begin
      if (digits[3 * d + 1] === 1'b1 && digits[3 * d] === 1'b1) begin
        digit_faults++;
        if (digit_faults <= 5)
          $error("%s copy %0d digit %0d holds both one and two (%h)", name, copy, d, digits);
      end
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      for (int copy = 0; copy < 4; copy++) begin
        check_digits(dut.zero_re[copy], "zero_re", copy);
        check_digits(dut.zero_im[copy], "zero_im", copy);
        check_digits(dut.first_re[copy], "first_re", copy);
        check_digits(dut.first_im[copy], "first_im", copy);
        check_digits(dut.second_re[copy], "second_re", copy);
        check_digits(dut.second_im[copy], "second_im", copy);
        check_digits(dut.third_re[copy], "third_re", copy);
        check_digits(dut.third_im[copy], "third_im", copy);
        check_digits(dut.pole_re[copy], "pole_re", copy);
        check_digits(dut.pole_im[copy], "pole_im", copy);
      end
    end
  end

  // Launch frequency
  // The sequencer takes a request's frequency in the edge that starts it and holds it until the next start.
  logic [15:0] request_freq = '0;
  logic [15:0] launch_before = '0;
  logic [15:0] request_before = '0;
  logic start_before = 1'b0;
  logic running_before = 1'b0;
  int launch_faults = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      request_freq <= '0;
    else if (load === 1'b1)
      request_freq <= load_freq;
    start_before <= dut.u_sequencer.start;
    launch_before <= dut.u_sequencer.launch_freq;
    request_before <= request_freq;
    running_before <= rst_n === 1'b1 && track_checked;
    if (running_before && rst_n === 1'b1) begin
      if (start_before && dut.u_sequencer.launch_freq !== request_before) begin
        launch_faults++;
        if (launch_faults <= 5)
          $error("launch_freq is %h after a start, the request is %h", dut.u_sequencer.launch_freq, request_before);
      end else if (!start_before && dut.u_sequencer.launch_freq !== launch_before) begin
        launch_faults++;
        if (launch_faults <= 5)
          $error("launch_freq changed without a start, %h to %h", launch_before, dut.u_sequencer.launch_freq);
      end
    end
  end

  // Next coefficient set
  // An aborted lookup must leave the next set alone. A stray write is rewritten
  // before any stage loads it, so the outputs never show it.
  logic [159:0] next_set;
  int set_errors = 0;

  assign next_set = {dut.u_coeff.next_a_im[3], dut.u_coeff.next_a_re[3], dut.u_coeff.next_a_im[2],
                     dut.u_coeff.next_a_re[2], dut.u_coeff.next_a_im[1], dut.u_coeff.next_a_re[1],
                     dut.u_coeff.next_a_im[0], dut.u_coeff.next_a_re[0], dut.u_coeff.next_c_im,
                     dut.u_coeff.next_c_re};

  // Clock gates
  // Every gate must open in some cycle and stay shut in most of them, so a gate whose
  // enable is stuck or inverted fails here even where the registers behind it hide it.
  // Each limit (in percent of the cycles after the first reset) sits well above the gate's
  // share in this stimulus and below that of its inverted enable.
  localparam int GATES = 13;
  localparam string GATE_NAMES [GATES] = '{"coefficient sets", "next set", "tracking capture",
                                           "tracking pair", "tracking product", "tracking step",
                                           "lookup issue", "lookup table", "lookup unit", "lookup product",
                                           "lookup scaled", "radius", "sequencer"};
  localparam int GATE_LIMITS [GATES] = '{12, 50, 12, 12, 12, 35, 45, 45, 45, 45, 45, 5, 10};

  logic [GATES-1:0] gate_clocks;
  logic gates_counted = 1'b0;
  int gate_opens [GATES];
  int gate_cycles = 0;
  int gate_faults = 0;

  assign gate_clocks = {dut.u_sequencer.sequencer_clk, dut.u_radius.radius_clk, dut.u_lookup.scaled_clk,
                        dut.u_lookup.product_clk, dut.u_lookup.unit_clk, dut.u_lookup.table_clk,
                        dut.u_lookup.issue_clk, dut.u_track.step_clk, dut.u_track.product_clk,
                        dut.u_track.pair_clk, dut.u_track.capture_clk, dut.u_coeff.next_clk,
                        dut.u_coeff.stage_clk};

  initial begin
    for (int g = 0; g < GATES; g++) begin
      gate_opens[g] = 0;
    end
  end

  // A gate's clock is high in the first half of every cycle in which it is open
  always @(posedge clk) begin
    #1;
    if (rst_n !== 1'b1) begin
      gates_counted = 1'b1;
    end else if (gates_counted) begin
      gate_cycles++;
      for (int g = 0; g < GATES; g++) begin
        gate_opens[g] += int'(gate_clocks[g] === 1'b1);
      end
    end
  end

  function automatic void check_gates();
    for (int g = 0; g < GATES; g++) begin
      $display("gate %-17s open in %0d of %0d cycles", GATE_NAMES[g], gate_opens[g], gate_cycles);
      if (gate_opens[g] == 0 || gate_opens[g] * 100 > GATE_LIMITS[g] * gate_cycles) begin
        gate_faults++;
        $error("%s gate open in %0d of %0d cycles, limit %0d %%", GATE_NAMES[g], gate_opens[g], gate_cycles,
               GATE_LIMITS[g]);
      end
    end
  endfunction

  // Vectors: inputs [89:0], expected outputs [194:128], compare [254], last [255],
  // expected next set [415:256] as {a^8, a^4, a^2, a, c}
  logic [511:0] vectors [MAX_CYCLES];
  string path;
  int errors = 0;
  int cycle;
  int cycles_run = 0;

  // Gates open in reset
  // The registers behind these gates reset synchronously, so each gate must be open in every reset cycle.
  localparam int RESET_GATES = 7;
  localparam string RESET_GATE_NAMES [RESET_GATES] = '{"datapath", "coefficient sets", "next set", "tracking step",
                                                       "lookup issue", "radius", "sequencer"};

  logic [RESET_GATES-1:0] reset_clocks;
  int reset_faults = 0;

  assign reset_clocks = {dut.u_sequencer.sequencer_clk, dut.u_radius.radius_clk, dut.u_lookup.issue_clk,
                         dut.u_track.step_clk, dut.u_coeff.next_clk, dut.u_coeff.stage_clk, dut.datapath_clk};

  always @(posedge clk) begin
    #1;
    if (rst_n === 1'b0) begin
      for (int g = 0; g < RESET_GATES; g++) begin
        if (reset_clocks[g] !== 1'b1) begin
          reset_faults++;
          if (reset_faults <= 5)
            $error("%s gate shut in reset at cycle %0d", RESET_GATE_NAMES[g], cycles_run);
        end
      end
    end
  end

  // Radius done
  // The powers are done for exactly one cycle after each start.
  logic radius_done_before = 1'b0;
  int done_faults = 0;

  always @(posedge clk) begin
    #1;
    if (rst_n === 1'b1 && radius_done_before && dut.u_radius.done === 1'b1) begin
      done_faults++;
      if (done_faults <= 5)
        $error("radius done high in two cycles in a row at cycle %0d", cycles_run);
    end
    radius_done_before = rst_n === 1'b1 && dut.u_radius.done === 1'b1;
  end

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file");
    end
    $readmemh(path, vectors);
    for (cycle = 0; cycle < MAX_CYCLES; cycle++) begin
      @(negedge clk);
      cycles_run++;
      din = vectors[cycle][47:0];
      din_valid = vectors[cycle][48];
      sample_en = vectors[cycle][49];
      rst_n = vectors[cycle][50];
      load = vectors[cycle][51];
      load_enable = vectors[cycle][52];
      track_enable = vectors[cycle][53];
      mu = vectors[cycle][57:54];
      load_freq = vectors[cycle][73:58];
      load_radius = vectors[cycle][89:74];
      if (vectors[cycle][254] && {freq_now, switch_out, busy, dout_valid, dout} !== vectors[cycle][194:128]) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: dout %h valid %b busy %b switch %b freq %h, expected %h", cycle, dout, dout_valid, busy,
                   switch_out, freq_now, vectors[cycle][194:128]);
        end
      end
      if (vectors[cycle][254] && next_set !== vectors[cycle][415:256]) begin
        set_errors++;
        if (set_errors <= 10) begin
          $display("cycle %0d: next set %h, expected %h", cycle, next_set, vectors[cycle][415:256]);
        end
      end
      if (vectors[cycle][255]) begin
        break;
      end
    end
    check_gates();
    $display("cycles %0d, mismatches %0d, tracking loads checked %0d", cycles_run, errors, track_updates);
    $display("digit faults %0d, launch frequency faults %0d, next set mismatches %0d, gate faults %0d", digit_faults,
             launch_faults, set_errors, gate_faults);
    $display("gates shut in reset %0d, radius done faults %0d", reset_faults, done_faults);
    if (errors == 0 && track_updates > 0 && digit_faults == 0 && launch_faults == 0 && set_errors == 0
        && gate_faults == 0 && reset_faults == 0 && done_faults == 0) begin
      $display("NOTCH UNIT PASS");
    end else begin
      $error("NOTCH UNIT FAIL");
    end
    $finish;
  end

endmodule
