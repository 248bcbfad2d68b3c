// Assertions on signals inside fno_tile, bound into the design in the project's own builds of the
// top-level bench (make premises, make lanes). The sign-off's bench does not reach inside the
// design, so they do not run there.
module fno_tile_premises (
  input logic       clk,
  input logic       core_rst_n,
  input logic       run_start,
  input logic [1:0] mixw_set,
  input logic [1:0] mixed_full
);

  // The mixed buffer clears its full flags on run_start as well as on reset. The clear changes
  // nothing when, at run_start, both flags are empty and no bank is being set, because a run
  // starts only after the previous one has read every bank it wrote. The mutant that drops the
  // run_start term survives the bench; this holds the premise of that reasoning in every run.
  mixed_idle_at_start: assert property (@(posedge clk) disable iff (!core_rst_n)
    run_start |-> mixed_full == 2'b00 && mixw_set == 2'b00)
    else $error("PREMISE FAIL mixed buffer full %b, set %b at run_start", mixed_full, mixw_set);

  // The starts checked, so that a run in which the property never applied is seen.
  int starts_checked = 0;

  always @(posedge clk) begin
    if (core_rst_n && run_start) begin
      starts_checked <= starts_checked + 1;
    end
  end

  final begin
    $display("PREMISE run starts checked %0d", starts_checked);
  end

endmodule
