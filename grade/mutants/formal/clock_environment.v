// A clock that toggles at every step of the proof, around the miter named by the MITER macro.
module clock_environment (
  input clk
);

  `MITER u_miter (
    .initial_step ($initstate),
    .clk          (clk)
  );

  reg clk_before = 1'b0;

  always @($global_clock) begin
    clk_before <= clk;
  end

  always @* begin
    if (!$initstate) begin
      assume (clk != clk_before);
    end
  end

endmodule
