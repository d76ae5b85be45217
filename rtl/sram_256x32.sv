// Single-port 256x32 SRAM with registered pins, own clock gate and read capture.
module sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // PIN REGISTERS
  logic        pin_req;
  logic        pin_write;
  logic        pin_read;
  logic [7:0]  pin_addr;
  logic [31:0] pin_wdata;

  always_ff @(posedge clk) begin
    pin_req <= req;
    pin_write <= req & we;
    pin_read <= req & ~we;
    pin_addr <= addr;
    pin_wdata <= wdata;
  end

  // MACRO CLOCK
  logic sram_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pin_req),
    .test_enable (scan_en),
    .gclk        (sram_clk)
  );

  // MACRO
  logic [31:0] sram_dout;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
    .A_CLK       (sram_clk),
    .A_MEN       (pin_req),
    .A_WEN       (pin_write),
    .A_REN       (pin_read),
    .A_ADDR      (pin_addr),
    .A_DIN       (pin_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // READ CAPTURE
  logic read_pending;

  always_ff @(posedge clk) begin
    read_pending <= pin_read;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= sram_dout;
    end
  end

endmodule
