// One row pair of rounded pixels, written a pixel pair a cycle and read a beat at a time.
module out_pair_buffer (
  input  logic        clk,
  input  logic        cg_test,
  input  logic        write_enable,
  input  logic [4:0]  write_pixel,
  input  logic [8:0]  write_even,    // pixel of row 2r
  input  logic [8:0]  write_odd,     // pixel of row 2r+1
  input  logic [2:0]  read_beat,     // beats 0 to 3 are row 2r, beats 4 to 7 row 2r+1
  output logic [71:0] read_pixels
);

  logic [287:0] even_row;
  logic [287:0] odd_row;

  // PIXEL REGISTERS
  // Each pixel pair has its own clock gate, so a write needs no enable select.
  for (genvar p = 0; p < 32; p++) begin : gen_pixel
    logic       pixel_clock;
    logic [8:0] even_pixel;
    logic [8:0] odd_pixel;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && write_pixel == 5'(p)),
      .test_enable (cg_test),
      .gclk        (pixel_clock)
    );

    always_ff @(posedge pixel_clock) begin
      even_pixel <= write_even;
      odd_pixel  <= write_odd;
    end

    assign even_row[9 * p +: 9] = even_pixel;
    assign odd_row[9 * p +: 9]  = odd_pixel;
  end

  // BEAT SELECT
  assign read_pixels = read_beat[2] ? odd_row[72 * read_beat[1:0] +: 72] : even_row[72 * read_beat[1:0] +: 72];

endmodule
