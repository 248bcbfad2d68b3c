// Ping-pong buffer of the mixed modes between the lanes and the inverse engine.
module mixed_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run_start,
  input  logic         mixw_we,
  input  logic         mixw_bank,
  input  logic [8:0]   mixw_addr,
  input  logic [255:0] mixw_data,
  input  logic [1:0]   mixw_set,
  input  logic         inv_rd_en,
  input  logic         inv_rd_bank,
  input  logic [8:0]   inv_rd_addr,
  input  logic [1:0]   inv_clear,
  output logic [255:0] mixed_rdata,
  output logic [1:0]   mixed_full
);

  // BANK FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      mixed_full <= 2'b00;
    end else begin
      mixed_full <= mixw_set | (mixed_full & ~inv_clear);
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
      write_hit[k]  = mixw_we && (mixw_bank == k[1]) && (mixw_addr[8] == k[0]);
      read_hit[k]   = inv_rd_en && (inv_rd_bank == k[1]) && (inv_rd_addr[8] == k[0]);
      macro_ce[k]   = write_hit[k] || read_hit[k];
      macro_addr[k] = write_hit[k] ? mixw_addr[7:0] : inv_rd_addr[7:0];
    end
  end

  sram_256x256 u_sram_b0_m0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (write_hit[0]),
    .addr  (macro_addr[0]),
    .wdata (mixw_data),
    .rdata (macro_rdata[0])
  );

  sram_256x256 u_sram_b0_m1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (write_hit[1]),
    .addr  (macro_addr[1]),
    .wdata (mixw_data),
    .rdata (macro_rdata[1])
  );

  sram_256x256 u_sram_b1_m0 (
    .clk   (clk),
    .ce    (macro_ce[2]),
    .we    (write_hit[2]),
    .addr  (macro_addr[2]),
    .wdata (mixw_data),
    .rdata (macro_rdata[2])
  );

  sram_256x256 u_sram_b1_m1 (
    .clk   (clk),
    .ce    (macro_ce[3]),
    .we    (write_hit[3]),
    .addr  (macro_addr[3]),
    .wdata (mixw_data),
    .rdata (macro_rdata[3])
  );

  // READ SELECT
  logic [3:0] read_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_macro <= 4'b0000;
    end else begin
      read_macro <= read_hit;
    end
  end

  always_comb begin
    mixed_rdata = 256'd0;
    for (int k = 0; k < 4; k++) begin
      mixed_rdata = mixed_rdata | (macro_rdata[k] & {256{read_macro[k]}});
    end
  end

endmodule
