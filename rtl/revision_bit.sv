// One version bit, taken from a tie cell whose partner of the other polarity
// stands beside it
module revision_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  (* keep *)
  sg13g2_tiehi u_tie_high (
    .L_HI(high)
  );

  (* keep *)
  sg13g2_tielo u_tie_low (
    .L_LO(low)
  );

  assign value = VALUE ? high : low;

endmodule
