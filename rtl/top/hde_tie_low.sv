// Tie-low cell wrapper

module hde_tie_low (
  output logic tie
);

  // A kit cell, so that synthesis keeps the net and the logic it feeds.
  sg13g2_tielo u_tie (
    .L_LO(tie)
  );

endmodule
