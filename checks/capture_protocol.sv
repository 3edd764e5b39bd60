// Tester protocol on the AHB ports in capture mode
`timescale 1ps/1ps

module nbic_capture_protocol #(
  parameter int CYCLES = 4,
  parameter int PERIOD = 741
) (
  input  logic        core_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  input  logic        strobe,
  output int          violations,
  output int          captures,
  output int          strobes
);

  logic [78:0] bus;

  assign bus = {hsel, haddr, htrans, hwrite, hsize, hburst, hprot, hwdata, hready};

  // Core edges since the last bus change
  int edges;
  int changed;

  always @(bus)
    changed = edges;

  // Bus held before every capture edge
  int held_violations;
  time captured;

  always @(posedge core_clk) begin
    if (test_mode && !scan_en) begin
      assert (edges - changed >= CYCLES)
      else begin
        held_violations <= held_violations + 1;
        $error("AHB inputs changed %0d core cycles before the capture edge at %0d ps, %0d needed",
               edges - changed, $time, CYCLES);
      end
      captured <= $time;
      captures <= captures + 1;
    end
    edges <= edges + 1;
  end

  // Outputs strobed after the capture
  // The clock stops after the capture pulses, so the four cycles to the strobe are counted in time
  // at the at-speed period.
  int strobe_violations;

  always @(posedge strobe) begin
    if (test_mode && !scan_en && captures > 0) begin
      strobes <= strobes + 1;
      assert ($time - captured >= CYCLES * PERIOD)
      else begin
        strobe_violations <= strobe_violations + 1;
        $error("AHB outputs strobed %0d ps after the capture edge, %0d ps needed",
               $time - captured, CYCLES * PERIOD);
      end
    end
  end

  assign violations = held_violations + strobe_violations;

endmodule
