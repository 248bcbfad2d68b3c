// The proof's first step, around the miter named by the MITER macro, for a model with one clock.
module step_environment;

  `MITER u_miter (
    .initial_step ($initstate)
  );

endmodule
