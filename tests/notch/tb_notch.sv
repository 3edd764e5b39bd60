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

  // Vectors: inputs [89:0], expected outputs [194:128], compare [254], last [255]
  logic [255:0] vectors [MAX_CYCLES];
  string path;
  int errors = 0;
  int cycle;
  int cycles_run = 0;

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
      if (vectors[cycle][255]) begin
        break;
      end
    end
    $display("cycles %0d, mismatches %0d, tracking loads checked %0d", cycles_run, errors, track_updates);
    if (errors == 0 && track_updates > 0) begin
      $display("NOTCH UNIT PASS");
    end else begin
      $error("NOTCH UNIT FAIL");
    end
    $finish;
  end

endmodule
