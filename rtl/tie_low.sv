module tie_low (
  output logic value
);

  sg13g2_tielo u_cell (
    .L_LO (value)
  );

endmodule
