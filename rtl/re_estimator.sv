// Decision history, block rotations and the three error banks.
module re_estimator #(
  parameter int LANES = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             sym_valid,
  input  logic [1:0]       sym_dec,
  input  logic [31:0]      sym_rot,
  input  logic             tracking,
  input  logic             probe_valid,
  input  logic [1:0]       probe_dec,
  input  logic             block_start,
  input  logic             parity,
  input  logic             first_block,
  input  logic [7:0]       history_entry,
  input  logic             history_zero,
  input  logic [2:0]       rotation_index,
  input  logic             save,
  input  logic [1:0]       save_slot,
  input  logic [3:0]       save_offset,
  input  logic             load,
  input  logic [1:0]       load_slot,
  input  logic [5:0][31:0] saved,
  output logic [1:0]       ref_dec,
  output logic [2:0]       decision,
  output logic [31:0]      rotation,
  output logic             save_select,
  output logic             load_valid,
  output logic [1:0]       load_lane,
  output logic             load_zero,
  output logic [2:0][31:0] load_data
);

  localparam int BANK_LANES = LANES / 3;
  localparam logic [1:0] LAST_LANE = 2'(BANK_LANES - 1);
  localparam logic [5:0] LAST_LOAD = 6'(16 * BANK_LANES - 1);

  // Element of an error-bank word from the pair bit, the slot and the lane
  // within the pair.
  function automatic logic [2:0] bank_element(input logic pair_bit, input logic [1:0] slot,
                                              input logic lane);
    if (BANK_LANES == 4)
      return {pair_bit, slot[0], lane};
    else
      return {pair_bit, slot[0], slot[1]};
  endfunction

  // DECISION HISTORY
  // Entry 0 is the newest decision. Entry n is offset 6 - 2n once the block's
  // eighth decision is in. Offsets down to -262 are read, so 135 entries
  // hold every decision that predict and update use. The DFE's decisions
  // enter only in tracking. A training block keeps the probe symbols that
  // were shifted in at its start.
  logic [134:0][1:0] history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      history <= '0;
    else if (sym_valid && tracking)
      history <= {history[133:0], sym_dec};
    else if (probe_valid)
      history <= {history[133:0], probe_dec};
  end

  // BLOCK ROTATIONS
  logic [31:0] rotations [8];
  logic [2:0]  rotation_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rotation_count <= '0;
    else if (block_start)
      rotation_count <= '0;
    else if (sym_valid)
      rotation_count <= rotation_count + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (sym_valid)
      rotations[rotation_count] <= sym_rot;
  end

  // TRAINING DECISION
  // Symbol n of a training block is the probe symbol at offset 2n - 8,
  // which is history entry 7 - n.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ref_dec <= '0;
    else
      ref_dec <= history[3'd7 - rotation_count];
  end

  // DECISION OPERAND
  // The history is read in two registered steps, eight entries per group
  // and then the group, to keep the 135-way select out of one cycle.
  logic [135:0][1:0] history_padded;
  logic [16:0][1:0]  group;
  logic [4:0]        group_index;
  logic              group_zero;
  logic [2:0]        group_rotation;

  assign history_padded = {2'b00, history};

  always_ff @(posedge clk) begin
    for (int g = 0; g < 17; g++)
      group[g] <= history_padded[8 * g + int'(history_entry[2:0])];
    group_index <= history_entry[7:3];
    group_zero <= history_zero;
    group_rotation <= rotation_index;
  end

  always_ff @(posedge clk) begin
    decision <= {group_zero, (group_index < 5'd17) ? group[group_index] : 2'b00};
    rotation <= rotations[group_rotation];
  end

  // SAVED SAMPLES
  // Each lane holds its saved sample for a whole slot, and the lanes of a
  // bank are written one per cycle, selected at the pair and again here.
  logic       save_active;
  logic [1:0] save_count;
  logic [1:0] save_slot_held;
  logic [3:0] save_offset_held;
  logic       save_now;
  logic [1:0] save_lane_now;
  logic [1:0] save_slot_now;
  logic [3:0] save_offset_now;

  assign save_now = save || save_active;
  assign save_lane_now = save ? 2'd0 : save_count;
  assign save_slot_now = save ? save_slot : save_slot_held;
  assign save_offset_now = save ? save_offset : save_offset_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      save_active <= 1'b0;
      save_count <= '0;
    end else if (save_now) begin
      save_active <= (save_lane_now != LAST_LANE);
      save_count <= save_lane_now + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (save) begin
      save_slot_held <= save_slot;
      save_offset_held <= save_offset;
    end
  end

  logic       save_valid_1;
  logic       save_valid_2;
  logic [1:0] save_lane_1;
  logic [1:0] save_lane_2;
  logic [1:0] save_slot_1;
  logic [1:0] save_slot_2;
  logic [3:0] save_offset_1;
  logic [3:0] save_offset_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      save_valid_1 <= 1'b0;
      save_valid_2 <= 1'b0;
    end else begin
      save_valid_1 <= save_now;
      save_valid_2 <= save_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    save_lane_1 <= save_lane_now;
    save_slot_1 <= save_slot_now;
    save_offset_1 <= save_offset_now;
    save_lane_2 <= save_lane_1;
    save_slot_2 <= save_slot_1;
    save_offset_2 <= save_offset_1;
  end

  assign save_select = save_lane_1[1];

  // ERROR-STORE LOADS
  logic       load_active;
  logic [5:0] load_count;
  logic [1:0] load_slot_held;
  logic       load_now;
  logic [5:0] load_step;
  logic [1:0] load_slot_now;

  assign load_now = load || load_active;
  assign load_step = load ? 6'd0 : load_count;
  assign load_slot_now = load ? load_slot : load_slot_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_count <= '0;
    end else if (load_now) begin
      load_active <= (load_step != LAST_LOAD);
      load_count <= load_step + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      load_slot_held <= load_slot;
  end

  // The read data leave from the banks' capture registers, so the control
  // that goes with them waits for the read.
  logic       load_valid_1;
  logic       load_valid_2;
  logic [5:3] load_step_1;
  logic [5:3] load_step_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid_1 <= 1'b0;
      load_valid_2 <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      load_valid_1 <= load_now;
      load_valid_2 <= load_valid_1;
      load_valid <= load_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    load_step_1 <= load_step[5:3];
    load_step_2 <= load_step_1;
    load_lane <= load_step_2[5:4];
    load_zero <= first_block && !load_step_2[3];
  end

  // ERROR BANKS
  // All three banks follow one address sequence. Word {l, q} holds element
  // 8b + l at slot q, and offset o of a block of parity c is slot 16c + o.
  logic       bank_req;
  logic       bank_we;
  logic [7:0] bank_addr;
  logic [4:0] load_position;

  assign load_position = {parity, 4'b0000} + {1'b0, load_step[3:0]} + 5'd24;

  always_comb begin
    if (load_now) begin
      bank_req = 1'b1;
      bank_we = 1'b0;
      bank_addr = {bank_element(load_step[4], load_slot_now, load_step[5]), load_position};
    end else begin
      bank_req = save_valid_2;
      bank_we = 1'b1;
      bank_addr = {bank_element(save_lane_2[0], save_slot_2, save_lane_2[1]), parity, save_offset_2};
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_err
    logic [31:0] bank_wdata;

    assign bank_wdata = save_lane_2[0] ? saved[2 * b + 1] : saved[2 * b];

    sram_256x32 u_err (
      .clk     (clk),
      .scan_en (scan_en),
      .req     (bank_req),
      .we      (bank_we),
      .addr    (bank_addr),
      .wdata   (bank_wdata),
      .rdata   (load_data[b])
    );
  end

endmodule
