// Register port front end on reg_clk and its crossing into the core domain.
module reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        acc_valid,
  output logic        acc_we,
  output logic [7:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata
);

  // REG_CLK SIDE
  logic        request;      // level to the core, high from start until the acknowledge is seen
  logic        ack_seen;     // core acknowledge, synchronized
  logic        ack_pending;  // read data loaded, reg_ack follows
  logic        held_we;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;
  logic [31:0] rdata_hold;   // core_clk register
  logic        core_ack;     // core_clk register
  logic        start;
  logic        finish;

  sync_2ff u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // A core reset can pull the acknowledge down in the cycle after it was seen,
  // while the host still holds reg_req, so ack_pending also blocks a new start.
  assign start = reg_req & ~request & ~ack_pending & ~reg_ack & ~ack_seen;
  assign finish = request & ack_seen;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      ack_pending <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request <= start | (request & ~ack_seen);
      ack_pending <= finish;
      reg_ack <= (ack_pending | reg_ack) & reg_req;
    end
  end

  // Held address, data and read data have no reset, so that a reset of either
  // domain alone never changes what the other side is still reading.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      held_we <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (finish) begin
      reg_rdata <= rdata_hold;
    end
  end

  // CORE_CLK SIDE
  localparam int SETTLE_CYCLES = 7;

  logic       request_seen;
  logic [2:0] settle_count;
  logic       settled;
  logic       capture;

  sync_2ff u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // After a core reset the request is ignored for seven cycles. A reg_clk side
  // that saw the acknowledge just before the reset drops its request within two
  // reg_clk cycles, and the wait keeps that access from being performed twice.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle_count <= 3'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign settled = (settle_count == 3'(SETTLE_CYCLES));
  assign capture = request_seen & settled & ~acc_valid & ~core_ack;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acc_valid <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      acc_valid <= capture;
      core_ack <= acc_valid | (core_ack & request_seen);
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture) begin
      acc_we <= held_we;
      acc_addr <= held_addr;
      acc_wdata <= held_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (acc_valid) begin
      rdata_hold <= acc_rdata;
    end
  end

  // HANDSHAKE CHECKS
  request_rises_after_ack_falls: assert property (
    @(posedge reg_clk) disable iff (!reg_rst_n)
    $rose(request) |-> $past(!ack_seen)
  );

  request_falls_on_ack: assert property (
    @(posedge reg_clk) disable iff (!reg_rst_n)
    $fell(request) |-> $past(ack_seen)
  );

  core_ack_falls_after_request: assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    $fell(core_ack) |-> $past(!request_seen)
  );

endmodule
