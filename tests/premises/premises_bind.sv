// Binds the premise assertions into every fno_tile of the project's own bench builds.
bind fno_tile fno_tile_premises u_premises (
  .clk        (clk),
  .core_rst_n (core_rst_n),
  .run_start  (run_start),
  .mixw_set   (mixw_set),
  .mixed_full (mixed_full)
);
