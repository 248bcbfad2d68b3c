// First stage of a two-flop synchronizer that can take a change of its input one edge late.
module sync_stage_model (
  input  logic clk,
  input  logic d,
  input  logic late,   // keep the old value at this edge
  output logic meta
);

  // A change is held back for one edge at most, as after metastability that resolved to the old value.
  logic held_back;

  always_ff @(posedge clk) begin
    if (late && !held_back) begin
      held_back <= d != meta;
    end else begin
      meta      <= d;
      held_back <= 1'b0;
    end
  end

endmodule
