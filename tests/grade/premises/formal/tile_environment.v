// What the proof assumes of the tile's surroundings, around the harness that holds the properties.
module tile_environment (
  input         clk,
  input         rst_n,
  input         apb_pclk,
  input         apb_presetn,

  input [63:0]  act_tdata,
  input         act_tvalid,
  input         act_tlast,
  input [255:0] wgt_tdata,
  input         wgt_tvalid,
  input         wgt_tlast,
  input [63:0]  res_tdata,
  input         res_tvalid,
  input         res_tlast,
  input         out_tready,

  input [11:0]  apb_paddr,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input [31:0]  apb_pwdata,
  input [3:0]   apb_pstrb,

  input         scan_en,
  input         test_mode,
  input [15:0]  scan_in,

  input [3:0]   sync_late
);

  fno_tile_formal u_harness (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .act_tdata   (act_tdata),
    .act_tvalid  (act_tvalid),
    .act_tlast   (act_tlast),
    .wgt_tdata   (wgt_tdata),
    .wgt_tvalid  (wgt_tvalid),
    .wgt_tlast   (wgt_tlast),
    .res_tdata   (res_tdata),
    .res_tvalid  (res_tvalid),
    .res_tlast   (res_tlast),
    .out_tready  (out_tready),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .sync_late   (sync_late)
  );

  // CLOCKS
  // clk toggles at every step of the proof, so a core cycle is two steps. apb_pclk is free, which
  // lets its edges fall anywhere against clk but never more than once a core cycle.
  reg clk_before = 1'b0;
  reg apb_before = 1'b0;

  always @($global_clock) begin
    clk_before <= clk;
    apb_before <= apb_pclk;
  end

  wire clk_rise = clk && !clk_before;
  wire apb_rise = apb_pclk && !apb_before;

  always @* begin
    if (!$initstate) begin
      assume (clk != clk_before);
    end
  end

  // RESETS
  // Both resets are low at power-up. Each stays low for at least 16 clk and 6 apb_pclk cycles
  // once asserted, the minimum length of the specification.
  reg       rst_before     = 1'b0;
  reg       presetn_before = 1'b0;
  reg [4:0] rst_clk_edges  = 5'd0;
  reg [2:0] rst_apb_edges  = 3'd0;
  reg [4:0] presetn_clk_edges = 5'd0;
  reg [2:0] presetn_apb_edges = 3'd0;

  always @($global_clock) begin
    rst_before     <= rst_n;
    presetn_before <= apb_presetn;
    if (rst_n) begin
      rst_clk_edges <= 5'd0;
      rst_apb_edges <= 3'd0;
    end else begin
      if (clk_rise && rst_clk_edges != 5'd31) begin
        rst_clk_edges <= rst_clk_edges + 5'd1;
      end
      if (apb_rise && rst_apb_edges != 3'd7) begin
        rst_apb_edges <= rst_apb_edges + 3'd1;
      end
    end
    if (apb_presetn) begin
      presetn_clk_edges <= 5'd0;
      presetn_apb_edges <= 3'd0;
    end else begin
      if (clk_rise && presetn_clk_edges != 5'd31) begin
        presetn_clk_edges <= presetn_clk_edges + 5'd1;
      end
      if (apb_rise && presetn_apb_edges != 3'd7) begin
        presetn_apb_edges <= presetn_apb_edges + 3'd1;
      end
    end
  end

  always @* begin
    if ($initstate) begin
      assume (!rst_n && !apb_presetn);
    end else begin
      if (rst_n && !rst_before) begin
        assume (rst_clk_edges >= 5'd16 && rst_apb_edges >= 3'd6);
      end
      if (apb_presetn && !presetn_before) begin
        assume (presetn_clk_edges >= 5'd16 && presetn_apb_edges >= 3'd6);
      end
    end
  end

  // FUNCTIONAL MODE
  always @* begin
    assume (!scan_en && !test_mode);
  end

endmodule
