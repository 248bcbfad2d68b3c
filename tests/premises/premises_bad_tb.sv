// Planted fault for the premise assertions: the mixed buffer's flags are driven full at a run
// start. make test-premises passes only when this bench stops with the assertion's message.
module premises_bad_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic       clk = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       run_start = 1'b0;
  logic [1:0] mixw_set = 2'b00;
  logic [1:0] mixed_full = 2'b00;

  fno_tile_premises u_premises (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .run_start  (run_start),
    .mixw_set   (mixw_set),
    .mixed_full (mixed_full)
  );

  always #0.357 clk = ~clk;

  initial begin
    repeat (3) @(negedge clk);
    core_rst_n = 1'b1;
    // a start with both banks empty is legal
    run_start = 1'b1;
    @(negedge clk);
    run_start = 1'b0;
    mixed_full = 2'b10;
    repeat (3) @(negedge clk);
    // the planted fault: a start while bank 1 is still full
    run_start = 1'b1;
    @(negedge clk);
    run_start = 1'b0;
    repeat (3) @(negedge clk);
    $display("planted fault not seen");
    $finish;
  end

endmodule
