// Control and status registers of the core domain.
module reg_file #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        acc_valid,
  input  logic        acc_we,
  input  logic [7:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,
  output logic [1:0]  mode,
  output logic [5:0]  acq_blocks,
  output logic [23:0] mask,
  output logic [5:0]  comb_shift,
  output logic [4:0]  acq_shift,
  output logic [4:0]  mu_acq,
  output logic [4:0]  mu_est,
  output logic [4:0]  mu_ff,
  output logic [4:0]  mu_fb,
  output logic [4:0]  kp_shift,
  output logic [4:0]  ki_shift,
  input  logic        set_track,
  input  logic        block_starting,
  input  logic        acquired,
  input  logic        ring_full,
  input  logic [1:0]  active_mode,
  input  logic        block_done,
  input  logic        overflow_set,
  input  logic        framing_set,
  input  logic [31:0] pll_freq
);

  // ADDRESS MAP
  localparam logic [7:0]  ADDR_ID       = 8'h00;
  localparam logic [7:0]  ADDR_CTRL     = 8'h01;
  localparam logic [7:0]  ADDR_MASK     = 8'h02;
  localparam logic [7:0]  ADDR_GAIN0    = 8'h03;
  localparam logic [7:0]  ADDR_GAIN1    = 8'h04;
  localparam logic [7:0]  ADDR_STATUS   = 8'h05;
  localparam logic [7:0]  ADDR_BLOCKS   = 8'h06;
  localparam logic [7:0]  ADDR_PLL_FREQ = 8'h07;
  localparam logic [7:0]  ADDR_CONFIG   = 8'h08;

  localparam logic [31:0] BLOCK_ID      = 32'h5050_4331;
  localparam logic [1:0]  MODE_TRACK    = 2'd2;

  // WRITE DECODE
  logic write;
  logic write_ctrl;
  logic write_mask;
  logic write_gain0;
  logic write_gain1;
  logic write_status;

  assign write = acc_valid & acc_we;
  assign write_ctrl = write & (acc_addr == ADDR_CTRL);
  assign write_mask = write & (acc_addr == ADDR_MASK);
  assign write_gain0 = write & (acc_addr == ADDR_GAIN0);
  assign write_gain1 = write & (acc_addr == ADDR_GAIN1);
  assign write_status = write & (acc_addr == ADDR_STATUS);

  // CTRL
  // A host write wins over the sequencer's switch to tracking, in the same
  // cycle and in any cycle since the last acquisition block started.
  logic ctrl_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_written <= 1'b0;
    end else if (write_ctrl) begin
      ctrl_written <= 1'b1;
    end else if (block_starting) begin
      ctrl_written <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= 2'd0;
      acq_blocks <= 6'd32;
    end else if (write_ctrl) begin
      mode <= acc_wdata[1:0];
      acq_blocks <= acc_wdata[9:4];
    end else if (set_track && !ctrl_written) begin
      mode <= MODE_TRACK;
    end
  end

  // MASK AND GAINS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= 24'hFF_FFFF;
    end else if (write_mask) begin
      mask <= acc_wdata[23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_shift <= 6'd12;
      acq_shift <= 5'd8;
      mu_est <= 5'd9;
      mu_acq <= 5'd8;
    end else if (write_gain0) begin
      comb_shift <= acc_wdata[5:0];
      acq_shift <= acc_wdata[12:8];
      mu_est <= acc_wdata[20:16];
      mu_acq <= acc_wdata[28:24];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_ff <= 5'd7;
      mu_fb <= 5'd11;
      kp_shift <= 5'd2;
      ki_shift <= 5'd7;
    end else if (write_gain1) begin
      mu_ff <= acc_wdata[4:0];
      mu_fb <= acc_wdata[12:8];
      kp_shift <= acc_wdata[20:16];
      ki_shift <= acc_wdata[28:24];
    end
  end

  // STICKY STATUS
  // A new event in the cycle of a write-one-to-clear leaves the bit set.
  logic overflow;
  logic framing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      framing <= 1'b0;
    end else begin
      overflow <= overflow_set | (overflow & ~(write_status & acc_wdata[1]));
      framing <= framing_set | (framing & ~(write_status & acc_wdata[2]));
    end
  end

  // BLOCK COUNT
  logic [31:0] blocks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks <= 32'd0;
    end else if (block_done) begin
      blocks <= blocks + 32'd1;
    end
  end

  // READ MUX
  always_comb begin
    acc_rdata = 32'd0;
    case (acc_addr)
      ADDR_ID:       acc_rdata = BLOCK_ID;
      ADDR_CTRL:     acc_rdata = {22'd0, acq_blocks, 2'd0, mode};
      ADDR_MASK:     acc_rdata = {8'd0, mask};
      ADDR_GAIN0:    acc_rdata = {3'd0, mu_acq, 3'd0, mu_est, 3'd0, acq_shift, 2'd0, comb_shift};
      ADDR_GAIN1:    acc_rdata = {3'd0, ki_shift, 3'd0, kp_shift, 3'd0, mu_fb, 3'd0, mu_ff};
      ADDR_STATUS:   acc_rdata = {26'd0, active_mode, ring_full, framing, overflow, acquired};
      ADDR_BLOCKS:   acc_rdata = blocks;
      ADDR_PLL_FREQ: acc_rdata = pll_freq;
      ADDR_CONFIG:   acc_rdata = 32'(LANES);
      default:       acc_rdata = 32'd0;
    endcase
  end

endmodule
