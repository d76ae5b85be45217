// One bank pair: delay-line and estimate banks, their lanes and the pair sum.
module bank_pair #(
  parameter int LANES = 12,
  parameter int PAIR  = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         line_req,
  input  logic         line_we,
  input  logic [8:0]   line_addr,
  input  logic         tap_req,
  input  logic         tap_we,
  input  logic [8:0]   tap_addr,
  input  logic         line_load,
  input  logic [63:0]  line_data,
  input  logic [2:0]   op_kind,
  input  logic         op_first,
  input  logic         op_last,
  input  logic         op_save,
  input  logic [1:0]   op_slot,
  input  logic         lanes_on,
  input  logic [3:0]   mask,
  input  logic [4:0]   update_shift,
  input  logic         zero_old,
  input  logic [2:0]   decision,
  input  logic [31:0]  rotation,
  input  logic         save_select,
  input  logic         load_valid,
  input  logic [1:0]   load_lane,
  input  logic         load_zero,
  input  logic [31:0]  load_data,
  output logic [43:0]  sum_i,
  output logic [43:0]  sum_q,
  output logic         sum_valid,
  output logic [31:0]  saved
);

  localparam int PAIR_LANES = LANES / 6;
  localparam bit PAIR_BIT = PAIR[0];

  // DESTINATION REGISTERS
  // Everything from the centre strip is registered again here, because the
  // pair can lie 1.6 mm from its source.
  logic        line_req_q;
  logic        line_we_q;
  logic [8:0]  line_addr_q;
  logic        tap_req_q;
  logic        tap_we_q;
  logic [8:0]  tap_addr_q;
  logic [2:0]  op_kind_q;
  logic        op_first_q;
  logic        op_last_q;
  logic        op_save_q;
  logic [1:0]  op_slot_q;
  logic        lanes_on_q;
  logic [3:0]  mask_q;
  logic [4:0]  update_shift_q;
  logic        zero_old_q;
  logic [2:0]  decision_q;
  logic [31:0] rotation_q;
  logic        save_select_q;
  logic        load_valid_q;
  logic [1:0]  load_lane_q;
  logic        load_zero_q;
  logic [31:0] load_data_q;
  logic [63:0] line_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_req_q <= 1'b0;
      line_we_q <= 1'b0;
      tap_req_q <= 1'b0;
      tap_we_q <= 1'b0;
      op_kind_q <= '0;
      op_first_q <= 1'b0;
      op_last_q <= 1'b0;
      op_save_q <= 1'b0;
      lanes_on_q <= 1'b0;
      load_valid_q <= 1'b0;
    end else begin
      line_req_q <= line_req;
      line_we_q <= line_we;
      tap_req_q <= tap_req;
      tap_we_q <= tap_we;
      op_kind_q <= op_kind;
      op_first_q <= op_first;
      op_last_q <= op_last;
      op_save_q <= op_save;
      lanes_on_q <= lanes_on;
      load_valid_q <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    line_addr_q <= line_addr;
    tap_addr_q <= tap_addr;
    op_slot_q <= op_slot;
    mask_q <= mask;
    update_shift_q <= update_shift;
    zero_old_q <= zero_old;
    decision_q <= decision;
    rotation_q <= rotation;
    save_select_q <= save_select;
    load_lane_q <= load_lane;
    load_zero_q <= load_zero;
    load_data_q <= load_data;
  end

  always_ff @(posedge clk) begin
    if (line_load)
      line_data_q <= line_data;
  end

  // BANKS
  logic [63:0] line_rdata;
  logic [63:0] tap_wdata;
  logic [63:0] tap_rdata;

  sram_512x64 u_dl (
    .clk     (clk),
    .scan_en (scan_en),
    .req     (line_req_q),
    .we      (line_we_q),
    .addr    (line_addr_q),
    .wdata   (line_data_q),
    .rdata   (line_rdata)
  );

  sram_512x64 u_est (
    .clk     (clk),
    .scan_en (scan_en),
    .req     (tap_req_q),
    .we      (tap_we_q),
    .addr    (tap_addr_q),
    .wdata   (tap_wdata),
    .rdata   (tap_rdata)
  );

  // LANES
  logic [43:0] lane_sum_i [PAIR_LANES];
  logic [43:0] lane_sum_q [PAIR_LANES];
  logic        lane_sum_valid [PAIR_LANES];
  logic [31:0] lane_saved [PAIR_LANES];
  logic [63:0] lane_tap_write [PAIR_LANES];

  for (genvar l = 0; l < PAIR_LANES; l++) begin : g_lane
    logic       half;
    logic [1:0] element;
    logic       load_write;

    // At 12 lanes lane l takes half l. At 6 lanes slot s takes m = s mod 2
    // and half s / 2.
    if (PAIR_LANES == 2) begin : g_two
      assign half = l[0];
      assign element = {op_slot_q[0], l[0]};
      assign load_write = load_valid_q && (load_lane_q == {l[0], PAIR_BIT});
    end else begin : g_one
      assign half = op_slot_q[1];
      assign element = {op_slot_q[0], op_slot_q[1]};
      assign load_write = load_valid_q && (load_lane_q[0] == PAIR_BIT);
    end

    mac_lane #(
      .KEEP_OTHER (PAIR_LANES == 1)
    ) u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .enable       (lanes_on_q),
      .op_kind      (op_kind_q),
      .op_first     (op_first_q),
      .op_last      (op_last_q),
      .op_save      (op_save_q),
      .op_half      (half),
      .op_masked    (!mask_q[element]),
      .line_word    (line_rdata),
      .tap_word     (tap_rdata),
      .decision     (decision_q),
      .rotation     (rotation_q),
      .update_shift (update_shift_q),
      .zero_old     (zero_old_q),
      .load_write   (load_write),
      .load_zero    (load_zero_q),
      .load_data    (load_data_q),
      .sum_i        (lane_sum_i[l]),
      .sum_q        (lane_sum_q[l]),
      .sum_valid    (lane_sum_valid[l]),
      .saved        (lane_saved[l]),
      .tap_write    (lane_tap_write[l])
    );
  end

  // PAIR SUM AND WRITE-BACK
  if (PAIR_LANES == 2) begin : g_two_lanes
    assign tap_wdata = {lane_tap_write[1][63:32], lane_tap_write[0][31:0]};
    assign saved = save_select_q ? lane_saved[1] : lane_saved[0];

    always_ff @(posedge clk) begin
      if (lane_sum_valid[0]) begin
        sum_i <= lane_sum_i[0] + lane_sum_i[1];
        sum_q <= lane_sum_q[0] + lane_sum_q[1];
      end
    end
  end else begin : g_one_lane
    assign tap_wdata = lane_tap_write[0];
    assign saved = lane_saved[0];

    always_ff @(posedge clk) begin
      if (lane_sum_valid[0]) begin
        sum_i <= lane_sum_i[0];
        sum_q <= lane_sum_q[0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= lane_sum_valid[0];
  end

endmodule
