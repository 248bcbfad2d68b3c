// Ping-pong buffer of the input modes and the gather that broadcasts one mode a cycle to the lanes.
module mode_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cg_test,
  input  logic         run_start,
  input  logic         mode_we,
  input  logic         mode_wbank,
  input  logic [8:0]   mode_waddr,
  input  logic [255:0] mode_wdata,
  input  logic [1:0]   mode_set,
  input  logic [1:0]   mode_clear,
  output logic [1:0]   mode_full,
  input  logic         gather_enable,
  input  logic         gather_bank,
  input  logic [8:0]   gather_addr,      // channel, mode / 8
  input  logic [2:0]   gather_select,    // mode % 8
  output logic [31:0]  broadcast_mode
);

  // BANK FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      mode_full <= 2'b00;
    end else begin
      mode_full <= mode_set | (mode_full & ~mode_clear);
    end
  end

  // MACRO PORTS
  // Macro k is bank k[1], macro k[0] of that bank.
  logic [3:0] write_hit;
  logic [3:0] read_hit;
  logic [3:0] macro_ce;
  logic [7:0] macro_addr [4];
  logic [255:0] macro_rdata [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_hit[k]  = mode_we && (mode_wbank == k[1]) && (mode_waddr[8] == k[0]);
      read_hit[k]   = gather_enable && (gather_bank == k[1]) && (gather_addr[8] == k[0]);
      macro_ce[k]   = write_hit[k] || read_hit[k];
      macro_addr[k] = write_hit[k] ? mode_waddr[7:0] : gather_addr[7:0];
    end
  end

  sram_256x256 u_sram_b0_m0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (write_hit[0]),
    .addr  (macro_addr[0]),
    .wdata (mode_wdata),
    .rdata (macro_rdata[0])
  );

  sram_256x256 u_sram_b0_m1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (write_hit[1]),
    .addr  (macro_addr[1]),
    .wdata (mode_wdata),
    .rdata (macro_rdata[1])
  );

  sram_256x256 u_sram_b1_m0 (
    .clk   (clk),
    .ce    (macro_ce[2]),
    .we    (write_hit[2]),
    .addr  (macro_addr[2]),
    .wdata (mode_wdata),
    .rdata (macro_rdata[2])
  );

  sram_256x256 u_sram_b1_m1 (
    .clk   (clk),
    .ce    (macro_ce[3]),
    .we    (write_hit[3]),
    .addr  (macro_addr[3]),
    .wdata (mode_wdata),
    .rdata (macro_rdata[3])
  );

  // READ TAGS
  logic [3:0] read_macro;
  logic [2:0] read_select;
  logic       read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_macro <= 4'b0000;
      read_valid <= 1'b0;
    end else begin
      read_macro <= read_hit;
      read_valid <= gather_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_select <= gather_select;
  end

  // GATHER SELECT
  // The 8:1 select sits beside each macro, and one-hot macro tags pick between them.
  logic [31:0] macro_mode [4];
  logic [31:0] gathered;

  always_comb begin
    gathered = 32'd0;
    for (int k = 0; k < 4; k++) begin
      macro_mode[k] = macro_rdata[k][32 * read_select +: 32];
      gathered = gathered | (macro_mode[k] & {32{read_macro[k]}});
    end
  end

  // STAGE G: BROADCAST REGISTER
  logic broadcast_clk;

  clock_gate u_gate_broadcast (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (cg_test),
    .gclk        (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    broadcast_mode <= gathered;
  end

endmodule
