module tie_high (
  output logic value
);

  sg13g2_tiehi u_cell (
    .L_HI (value)
  );

endmodule
