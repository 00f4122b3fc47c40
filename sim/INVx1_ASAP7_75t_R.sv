// Behavioural simulation model of the ASAP7 inverter.
module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule
