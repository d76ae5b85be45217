// Block schedule, ring writes and the working copies of the control registers.
module block_sequencer #(
  parameter int LANES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  mode,
  input  logic [5:0]  acq_blocks,
  input  logic [23:0] mask,
  input  logic [5:0]  comb_shift,
  input  logic [4:0]  acq_shift,
  input  logic [4:0]  mu_acq,
  input  logic [4:0]  mu_est,
  input  logic [4:0]  mu_ff,
  input  logic [4:0]  mu_fb,
  input  logic [4:0]  kp_shift,
  input  logic [4:0]  ki_shift,
  output logic        set_track,
  output logic        block_starting,
  output logic        acquired,
  output logic        ring_full,
  output logic [1:0]  active_mode,
  output logic        block_done,
  input  logic        inst_ready,
  input  logic [767:0] inst_data,
  output logic        inst_done,
  input  logic        sym_valid,
  output logic        line_req,
  output logic        line_we,
  output logic [8:0]  line_addr,
  output logic        tap_req,
  output logic        tap_we,
  output logic [8:0]  tap_addr,
  output logic        line_load,
  output logic [5:0][63:0] line_data,
  output logic [2:0]  op_kind,
  output logic        op_first,
  output logic        op_last,
  output logic        op_save,
  output logic [1:0]  op_slot,
  output logic [3:0]  op_offset,
  output logic        lanes_on,
  output logic [23:0] block_mask,
  output logic [4:0]  update_shift,
  output logic        zero_old,
  output logic        block_start,
  output logic        parity,
  output logic        first_block,
  output logic [7:0]  history_entry,
  output logic        history_zero,
  output logic [2:0]  rotation_index,
  output logic        load,
  output logic [1:0]  load_slot,
  output logic        acq_start,
  output logic        acq_next,
  output logic        dfe_init,
  output logic        dfe_run,
  output logic        dfe_train,
  output logic        tracking,
  output logic [4:0]  block_mu_ff,
  output logic [4:0]  block_mu_fb,
  output logic [4:0]  block_kp_shift,
  output logic [4:0]  block_ki_shift,
  output logic [5:0]  block_comb_shift,
  output logic        output_odd,
  output logic        blk_start
);

  localparam int SLOTS = 24 / LANES;
  localparam logic [1:0] LAST_SLOT = 2'(SLOTS - 1);
  localparam logic [6:0] DRAIN_LAST = 7'd15;
  localparam logic [6:0] LOAD_LAST = 7'(16 * LANES / 3 + 8 - 1);
  localparam logic [6:0] SETTLE_LAST = 7'd3;

  localparam logic [2:0] OP_NONE    = 3'd0;
  localparam logic [2:0] OP_COMBINE = 3'd1;
  localparam logic [2:0] OP_TAP     = 3'd2;
  localparam logic [2:0] OP_DEROT   = 3'd3;
  localparam logic [2:0] OP_UPDATE  = 3'd4;

  localparam logic [1:0] MODE_IDLE    = 2'd0;
  localparam logic [1:0] MODE_ACQUIRE = 2'd1;
  localparam logic [1:0] MODE_TRACK   = 2'd2;

  typedef enum logic [3:0] {
    IDLE,
    START,
    PREP,
    COMBINE,
    GAP,
    DRAIN,
    LOAD,
    PREDICT,
    SETTLE,
    UPDATE,
    FINISH
  } state_t;

  state_t     state;
  logic [3:0] sweep;
  logic [1:0] slot;
  logic [8:0] tap;
  logic [3:0] position;
  logic [6:0] wait_count;
  logic [7:0] ring_pointer;
  logic       writing;
  logic       owed;
  logic [3:0] decisions;
  logic       idle_before;
  logic       acq_continues;
  logic [5:0] acq_index;
  logic       acq_final;

  // MODE AT BLOCK START
  // The first block of an acquisition correlates and every later one trains.
  // Each block compares its own copy of ACQ_BLOCKS with its place in the
  // acquisition.
  logic [1:0] mode_now;
  logic [5:0] acq_total;
  logic       acq_block;
  logic       acq_begin;
  logic [5:0] acq_index_next;
  logic       acq_final_next;

  assign mode_now = (mode == 2'd3) ? MODE_IDLE : mode;
  assign acq_total = (acq_blocks == '0) ? 6'd1 : acq_blocks;
  assign acq_block = (mode_now == MODE_ACQUIRE);
  assign acq_begin = acq_block && !acq_continues;
  assign acq_index_next = acq_begin ? 6'd0 : acq_index + 6'd1;
  assign acq_final_next = acq_block && ({1'b0, acq_index_next} + 7'd1 >= {1'b0, acq_total});

  // RING WRITES
  // An instant is written as soon as it is buffered while idle, after every
  // sweep but the last, and after the last sweep at any time before the next
  // block combines. A block start from idle wins over a new write.
  logic start_ready;
  logic write_allowed;
  logic write_begin;

  assign start_ready = (mode_now != MODE_IDLE) && ring_full && !writing;

  always_comb begin
    case (state)
      IDLE:    write_allowed = !start_ready;
      GAP:     write_allowed = 1'b1;
      COMBINE: write_allowed = 1'b0;
      default: write_allowed = owed;
    endcase
  end

  assign write_begin = write_allowed && inst_ready && !writing;

  // COMMANDS
  logic       line_req_next;
  logic       line_we_next;
  logic [8:0] line_addr_next;
  logic       tap_req_next;
  logic       tap_we_next;
  logic [8:0] tap_addr_next;
  logic [2:0] kind_next;
  logic       first_next;
  logic       last_next;
  logic       save_next;
  logic [9:0] history_offset;
  logic       tap_end;
  logic       position_end;
  logic       slot_end;

  assign tap_end = (tap[7:0] == 8'd255);
  assign position_end = (position == 4'd15);
  assign slot_end = (slot == LAST_SLOT);

  // Entry (6 - o + k) / 2 of the history holds dh[o - k] for position
  // o = position - 8. An odd offset has no decision.
  assign history_offset = 10'd14 + {1'b0, tap} - {6'b0, position};

  always_comb begin
    line_req_next = 1'b0;
    line_we_next = 1'b0;
    line_addr_next = {slot[0], ring_pointer + tap[7:0]};
    tap_req_next = 1'b0;
    tap_we_next = 1'b0;
    tap_addr_next = {slot[0], tap[7:0]};
    kind_next = OP_NONE;
    first_next = 1'b0;
    last_next = 1'b0;
    save_next = 1'b0;

    if (write_begin || writing) begin
      line_req_next = 1'b1;
      line_we_next = 1'b1;
      line_addr_next = {writing, ring_pointer};
    end

    case (state)
      COMBINE: begin
        line_req_next = 1'b1;
        tap_req_next = 1'b1;
        kind_next = OP_COMBINE;
        first_next = (slot == 2'd0) && (tap[7:0] == 8'd0);
        last_next = slot_end && tap_end;
        save_next = (tap[7:0] == 8'd0);
      end
      PREDICT: begin
        if (!tap[8]) begin
          tap_req_next = 1'b1;
          kind_next = OP_TAP;
          first_next = (tap[7:0] == 8'd0);
        end else begin
          kind_next = OP_DEROT;
          last_next = 1'b1;
        end
      end
      UPDATE: begin
        if (!tap[8]) begin
          kind_next = OP_UPDATE;
          first_next = (position == 4'd0);
          last_next = position_end;
          tap_req_next = (position == 4'd6);
        end
        // Tap k is written in the window of tap k + 1, once its rounded sum
        // has passed the lane.
        if (tap != '0 && position == 4'd8) begin
          tap_req_next = 1'b1;
          tap_we_next = 1'b1;
          tap_addr_next = {slot[0], tap[7:0] - 8'd1};
        end
      end
      default: ;
    endcase
  end

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      sweep <= '0;
      slot <= '0;
      tap <= '0;
      position <= '0;
      wait_count <= '0;
      output_odd <= 1'b0;
      owed <= 1'b0;
    end else begin
      if (write_begin || writing)
        owed <= owed && !writing;

      case (state)
        IDLE: begin
          if (start_ready)
            state <= START;
        end

        START: begin
          if (mode_now == MODE_IDLE)
            state <= IDLE;
          else
            state <= PREP;
        end

        PREP: begin
          if (!owed && !writing)
            state <= COMBINE;
        end

        COMBINE: begin
          tap <= {1'b0, tap[7:0] + 8'd1};
          if (tap_end) begin
            slot <= slot + 2'd1;
            if (slot_end) begin
              slot <= '0;
              sweep <= sweep + 4'd1;
              output_odd <= sweep[0];
              if (sweep == 4'd15) begin
                owed <= 1'b1;
                wait_count <= '0;
                state <= DRAIN;
              end else begin
                state <= GAP;
              end
            end
          end
        end

        GAP: begin
          if (writing)
            state <= COMBINE;
        end

        DRAIN: begin
          wait_count <= wait_count + 7'd1;
          if (wait_count >= DRAIN_LAST && (!dfe_run || decisions == 4'd8)) begin
            wait_count <= '0;
            slot <= '0;
            state <= LOAD;
          end
        end

        LOAD: begin
          wait_count <= wait_count + 7'd1;
          if (wait_count == LOAD_LAST) begin
            tap <= '0;
            position <= '0;
            state <= (dfe_run ? PREDICT : UPDATE);
          end
        end

        PREDICT: begin
          tap <= tap + 9'd1;
          if (tap[8]) begin
            tap <= '0;
            position <= position + 4'd1;
            if (position_end) begin
              wait_count <= '0;
              state <= SETTLE;
            end
          end
        end

        // Four idle cycles let the last error reach the lane store before the
        // first update operation reads it.
        SETTLE: begin
          wait_count <= wait_count + 7'd1;
          if (wait_count == SETTLE_LAST)
            state <= UPDATE;
        end

        UPDATE: begin
          position <= position + 4'd1;
          if (position_end)
            tap <= tap + 9'd1;
          if (tap[8] && position == 4'd8) begin
            position <= '0;
            tap <= '0;
            wait_count <= '0;
            if (slot_end) begin
              slot <= '0;
              state <= FINISH;
            end else begin
              slot <= slot + 2'd1;
              state <= LOAD;
            end
          end
        end

        FINISH: begin
          state <= START;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // WRITE PROGRESS AND RING POINTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      ring_pointer <= '0;
      ring_full <= 1'b0;
    end else begin
      writing <= write_begin;
      if (writing) begin
        ring_pointer <= ring_pointer + 8'd1;
        if (ring_pointer == 8'd255)
          ring_full <= 1'b1;
      end
    end
  end

  // DECISIONS OF THE BLOCK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      decisions <= '0;
    else if (state == START)
      decisions <= '0;
    else if (sym_valid && decisions != 4'd8)
      decisions <= decisions + 4'd1;
  end

  // BLOCK START
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_before <= 1'b1;
      acq_continues <= 1'b0;
      acq_index <= '0;
      acq_final <= 1'b0;
      acquired <= 1'b0;
      parity <= 1'b0;
      first_block <= 1'b0;
      zero_old <= 1'b0;
      active_mode <= MODE_IDLE;
      dfe_run <= 1'b0;
      dfe_train <= 1'b0;
      tracking <= 1'b0;
      lanes_on <= 1'b0;
      block_start <= 1'b0;
      blk_start <= 1'b0;
      acq_start <= 1'b0;
      acq_next <= 1'b0;
      dfe_init <= 1'b0;
    end else begin
      block_start <= 1'b0;
      blk_start <= 1'b0;
      acq_start <= 1'b0;
      acq_next <= 1'b0;
      dfe_init <= 1'b0;

      if (state == IDLE)
        idle_before <= 1'b1;

      if (state == FINISH && acq_final)
        acquired <= 1'b1;

      if (state == START) begin
        if (mode_now == MODE_IDLE) begin
          acq_continues <= 1'b0;
          active_mode <= MODE_IDLE;
          dfe_run <= 1'b0;
          dfe_train <= 1'b0;
          tracking <= 1'b0;
          lanes_on <= 1'b0;
        end else begin
          idle_before <= 1'b0;
          first_block <= idle_before;
          parity <= !parity;
          acq_continues <= acq_block && !acq_final_next;
          acq_index <= acq_index_next;
          acq_final <= acq_final_next;
          zero_old <= acq_begin;
          active_mode <= mode_now;
          dfe_run <= !acq_begin;
          dfe_train <= acq_block && !acq_begin;
          tracking <= (mode_now == MODE_TRACK);
          lanes_on <= 1'b1;
          block_start <= 1'b1;
          blk_start <= (mode_now == MODE_TRACK);
          acq_start <= acq_begin;
          acq_next <= acq_block && !acq_begin;
          dfe_init <= acq_begin;
          if (acq_begin)
            acquired <= 1'b0;
        end
      end
    end
  end

  // Working copies feed only datapath and the DFE while a block runs, so
  // they are left without reset.
  always_ff @(posedge clk) begin
    if (state == START && mode_now != MODE_IDLE) begin
      block_mask <= mask;
      block_comb_shift <= comb_shift;
      if (acq_begin)
        update_shift <= acq_shift;
      else if (acq_block)
        update_shift <= mu_acq;
      else
        update_shift <= mu_est;
      block_mu_ff <= mu_ff;
      block_mu_fb <= mu_fb;
      block_kp_shift <= kp_shift;
      block_ki_shift <= ki_shift;
    end
  end

  // Decoded from state, so that the register file sees the change of mode
  // before the next block start samples it.
  assign set_track = (state == FINISH) && acq_final;
  assign block_starting = (state == START);
  assign block_done = (state == FINISH);

  // OUTPUT REGISTERS
  // The bank commands leave at once. The lane operation waits three cycles
  // more, for the bank read, and the history index one cycle, for the
  // two-step history select.
  logic        stage;
  logic [11:0] op_delay [3];
  logic [11:0] history_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_req <= 1'b0;
      line_we <= 1'b0;
      tap_req <= 1'b0;
      tap_we <= 1'b0;
      stage <= 1'b0;
      line_load <= 1'b0;
      load <= 1'b0;
      for (int i = 0; i < 3; i++)
        op_delay[i] <= '0;
      {op_kind, op_first, op_last, op_save, op_slot, op_offset} <= '0;
    end else begin
      line_req <= line_req_next;
      line_we <= line_we_next;
      tap_req <= tap_req_next;
      tap_we <= tap_we_next;
      stage <= write_begin;
      line_load <= write_begin || writing;
      load <= (state == LOAD) && (wait_count == '0);
      op_delay[0] <= {kind_next, first_next, last_next, save_next, slot, sweep};
      op_delay[1] <= op_delay[0];
      op_delay[2] <= op_delay[1];
      {op_kind, op_first, op_last, op_save, op_slot, op_offset} <= op_delay[2];
    end
  end

  always_ff @(posedge clk) begin
    line_addr <= line_addr_next;
    tap_addr <= tap_addr_next;
    load_slot <= slot;
    history_delay <= {history_offset[8:1], history_offset[0], position[3:1]};
    {history_entry, history_zero, rotation_index} <= history_delay;
  end

  // INSTANT TO THE PAIRS
  // The input buffer is released one cycle after the write begins. The even
  // beats leave for the pairs at once and the odd beats are held here for
  // one cycle, so that each pair needs only one 64-bit bus.
  logic [383:0] odd_beats;

  always_ff @(posedge clk) begin
    if (stage) begin
      for (int p = 0; p < 6; p++)
        odd_beats[64 * p +: 64] <= inst_data[128 * p + 64 +: 64];
    end
  end

  always_comb begin
    for (int p = 0; p < 6; p++)
      line_data[p] = stage ? inst_data[128 * p +: 64] : odd_beats[64 * p +: 64];
  end

  assign inst_done = stage;

  // The input buffer is released only while it holds an instant.
  assert property (@(posedge clk) disable iff (!rst_n) inst_done |-> inst_ready);

endmodule
