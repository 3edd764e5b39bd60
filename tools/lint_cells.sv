// Port declarations of the kit cells that the RTL instantiates, for lint only

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

module INVx2_ASAP7_75t_L (
  input  logic A,
  output logic Y
);
endmodule

module AO22x2_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);
endmodule
