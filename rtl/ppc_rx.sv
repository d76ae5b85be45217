// Phase-conjugation array receiver for 24 hydrophones.
module ppc_rx #(
  parameter int LANES = 6
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // RESETS
  logic core_rst;
  logic reg_rst;

  reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst)
  );

  reset_sync u_reg_rst (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst)
  );

  // REGISTER PORT AND REGISTERS
  logic        acc_valid;
  logic        acc_we;
  logic [7:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic [1:0]  mode;
  logic [5:0]  acq_blocks;
  logic [23:0] mask;
  logic [5:0]  comb_shift;
  logic [4:0]  acq_shift;
  logic [4:0]  mu_acq;
  logic [4:0]  mu_est;
  logic [4:0]  mu_ff;
  logic [4:0]  mu_fb;
  logic [4:0]  kp_shift;
  logic [4:0]  ki_shift;
  logic        set_track;
  logic        block_starting;
  logic        acquired;
  logic        ring_full;
  logic [1:0]  active_mode;
  logic        block_done;
  logic        overflow_set;
  logic        framing_set;
  logic [31:0] pll_freq;

  reg_port u_reg_port (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .core_clk   (core_clk),
    .core_rst_n (core_rst),
    .acc_valid  (acc_valid),
    .acc_we     (acc_we),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_rdata  (acc_rdata)
  );

  reg_file #(
    .LANES (LANES)
  ) u_reg_file (
    .clk          (core_clk),
    .rst_n        (core_rst),
    .acc_valid    (acc_valid),
    .acc_we       (acc_we),
    .acc_addr     (acc_addr),
    .acc_wdata    (acc_wdata),
    .acc_rdata    (acc_rdata),
    .mode         (mode),
    .acq_blocks   (acq_blocks),
    .mask         (mask),
    .comb_shift   (comb_shift),
    .acq_shift    (acq_shift),
    .mu_acq       (mu_acq),
    .mu_est       (mu_est),
    .mu_ff        (mu_ff),
    .mu_fb        (mu_fb),
    .kp_shift     (kp_shift),
    .ki_shift     (ki_shift),
    .set_track    (set_track),
    .block_starting (block_starting),
    .acquired     (acquired),
    .ring_full    (ring_full),
    .active_mode  (active_mode),
    .block_done   (block_done),
    .overflow_set (overflow_set),
    .framing_set  (framing_set),
    .pll_freq     (pll_freq)
  );

  // SAMPLE INPUT
  logic         inst_ready;
  logic [767:0] inst_data;
  logic         inst_done;

  sample_in u_sample_in (
    .clk           (core_clk),
    .rst_n         (core_rst),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .inst_ready    (inst_ready),
    .inst_data     (inst_data),
    .inst_done     (inst_done),
    .framing_set   (framing_set)
  );

  // SEQUENCER
  logic        line_req;
  logic        line_we;
  logic [8:0]  line_addr;
  logic        tap_req;
  logic        tap_we;
  logic [8:0]  tap_addr;
  logic        line_load;
  logic [5:0][63:0] line_data;
  logic [2:0]  op_kind;
  logic        op_first;
  logic        op_last;
  logic        op_save;
  logic [1:0]  op_slot;
  logic [3:0]  op_offset;
  logic        lanes_on;
  logic [23:0] block_mask;
  logic [4:0]  update_shift;
  logic        zero_old;
  logic        block_start;
  logic        parity;
  logic        first_block;
  logic [7:0]  history_entry;
  logic        history_zero;
  logic [2:0]  rotation_index;
  logic        load;
  logic [1:0]  load_slot;
  logic        acq_start;
  logic        acq_next;
  logic        dfe_init;
  logic        dfe_run;
  logic        dfe_train;
  logic        tracking;
  logic [4:0]  block_mu_ff;
  logic [4:0]  block_mu_fb;
  logic [4:0]  block_kp_shift;
  logic [4:0]  block_ki_shift;
  logic [5:0]  block_comb_shift;
  logic        output_odd;
  logic        blk_start;
  logic        sym_valid;
  logic [31:0] sym_soft;
  logic [1:0]  sym_dec;
  logic [31:0] sym_rot;

  block_sequencer #(
    .LANES (LANES)
  ) u_seq (
    .clk              (core_clk),
    .rst_n            (core_rst),
    .mode             (mode),
    .acq_blocks       (acq_blocks),
    .mask             (mask),
    .comb_shift       (comb_shift),
    .acq_shift        (acq_shift),
    .mu_acq           (mu_acq),
    .mu_est           (mu_est),
    .mu_ff            (mu_ff),
    .mu_fb            (mu_fb),
    .kp_shift         (kp_shift),
    .ki_shift         (ki_shift),
    .set_track        (set_track),
    .block_starting   (block_starting),
    .acquired         (acquired),
    .ring_full        (ring_full),
    .active_mode      (active_mode),
    .block_done       (block_done),
    .inst_ready       (inst_ready),
    .inst_data        (inst_data),
    .inst_done        (inst_done),
    .sym_valid        (sym_valid),
    .line_req         (line_req),
    .line_we          (line_we),
    .line_addr        (line_addr),
    .tap_req          (tap_req),
    .tap_we           (tap_we),
    .tap_addr         (tap_addr),
    .line_load        (line_load),
    .line_data        (line_data),
    .op_kind          (op_kind),
    .op_first         (op_first),
    .op_last          (op_last),
    .op_save          (op_save),
    .op_slot          (op_slot),
    .op_offset        (op_offset),
    .lanes_on         (lanes_on),
    .block_mask       (block_mask),
    .update_shift     (update_shift),
    .zero_old         (zero_old),
    .block_start      (block_start),
    .parity           (parity),
    .first_block      (first_block),
    .history_entry    (history_entry),
    .history_zero     (history_zero),
    .rotation_index   (rotation_index),
    .load             (load),
    .load_slot        (load_slot),
    .acq_start        (acq_start),
    .acq_next         (acq_next),
    .dfe_init         (dfe_init),
    .dfe_run          (dfe_run),
    .dfe_train        (dfe_train),
    .tracking         (tracking),
    .block_mu_ff      (block_mu_ff),
    .block_mu_fb      (block_mu_fb),
    .block_kp_shift   (block_kp_shift),
    .block_ki_shift   (block_ki_shift),
    .block_comb_shift (block_comb_shift),
    .output_odd       (output_odd),
    .blk_start        (blk_start)
  );

  // RE-ESTIMATOR AND PROBE
  logic             probe_valid;
  logic [1:0]       probe_dec;
  logic [1:0]       ref_dec;
  logic [5:0][31:0] saved;
  logic [2:0]       decision;
  logic [31:0]      rotation;
  logic             save_select;
  logic             load_valid;
  logic [1:0]       load_lane;
  logic             load_zero;
  logic [2:0][31:0] load_data;

  probe_correlator u_probe (
    .clk         (core_clk),
    .rst_n       (core_rst),
    .acq_start   (acq_start),
    .acq_next    (acq_next),
    .probe_valid (probe_valid),
    .probe_dec   (probe_dec)
  );

  re_estimator #(
    .LANES (LANES)
  ) u_reest (
    .clk            (core_clk),
    .rst_n          (core_rst),
    .scan_en        (scan_en),
    .sym_valid      (sym_valid),
    .sym_dec        (sym_dec),
    .sym_rot        (sym_rot),
    .tracking       (tracking),
    .probe_valid    (probe_valid),
    .probe_dec      (probe_dec),
    .block_start    (block_start),
    .parity         (parity),
    .first_block    (first_block),
    .history_entry  (history_entry),
    .history_zero   (history_zero),
    .rotation_index (rotation_index),
    .save           (op_save),
    .save_slot      (op_slot),
    .save_offset    (op_offset),
    .load           (load),
    .load_slot      (load_slot),
    .saved          (saved),
    .ref_dec        (ref_dec),
    .decision       (decision),
    .rotation       (rotation),
    .save_select    (save_select),
    .load_valid     (load_valid),
    .load_lane      (load_lane),
    .load_zero      (load_zero),
    .load_data      (load_data)
  );

  // BANK PAIRS
  logic [5:0][43:0] pair_i;
  logic [5:0][43:0] pair_q;
  logic [5:0]       pair_valid;

  for (genvar p = 0; p < 6; p++) begin : g_pair
    bank_pair #(
      .LANES (LANES),
      .PAIR  (p)
    ) u_pair (
      .clk          (core_clk),
      .rst_n        (core_rst),
      .scan_en      (scan_en),
      .line_req     (line_req),
      .line_we      (line_we),
      .line_addr    (line_addr),
      .tap_req      (tap_req),
      .tap_we       (tap_we),
      .tap_addr     (tap_addr),
      .line_load    (line_load),
      .line_data    (line_data[p]),
      .op_kind      (op_kind),
      .op_first     (op_first),
      .op_last      (op_last),
      .op_save      (op_save),
      .op_slot      (op_slot),
      .lanes_on     (lanes_on),
      .mask         (block_mask[4 * p +: 4]),
      .update_shift (update_shift),
      .zero_old     (zero_old),
      .decision     (decision),
      .rotation     (rotation),
      .save_select  (save_select),
      .load_valid   (load_valid),
      .load_lane    (load_lane),
      .load_zero    (load_zero),
      .load_data    (load_data[p / 2]),
      .sum_i        (pair_i[p]),
      .sum_q        (pair_q[p]),
      .sum_valid    (pair_valid[p]),
      .saved        (saved[p])
    );
  end

  // COMBINED SUM
  logic        y_valid;
  logic [31:0] y_data;
  logic        y_odd;

  sum_tree u_sum (
    .clk        (core_clk),
    .rst_n      (core_rst),
    .pair_i     (pair_i),
    .pair_q     (pair_q),
    .pair_valid (pair_valid[0]),
    .odd        (output_odd),
    .comb_shift (block_comb_shift),
    .y_valid    (y_valid),
    .y_data     (y_data),
    .y_odd      (y_odd)
  );

  // EQUALIZER
  dfe u_dfe (
    .clk       (core_clk),
    .rst_n     (core_rst),
    .dfe_init  (dfe_init),
    .dfe_run   (dfe_run),
    .dfe_train (dfe_train),
    .ref_dec   (ref_dec),
    .y_valid   (y_valid),
    .y_data    (y_data),
    .y_odd     (y_odd),
    .mu_ff     (block_mu_ff),
    .mu_fb     (block_mu_fb),
    .kp_shift  (block_kp_shift),
    .ki_shift  (block_ki_shift),
    .sym_valid (sym_valid),
    .sym_soft  (sym_soft),
    .sym_dec   (sym_dec),
    .sym_rot   (sym_rot),
    .pll_freq  (pll_freq)
  );

  // SYMBOL OUTPUT
  // Training blocks run the DFE too, but only tracking blocks give symbols.
  logic symbol_valid;

  assign symbol_valid = sym_valid && tracking;

  symbol_out u_symbol_out (
    .clk           (core_clk),
    .rst_n         (core_rst),
    .blk_start     (blk_start),
    .sym_valid     (symbol_valid),
    .sym_soft      (sym_soft),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .overflow_set  (overflow_set)
  );

endmodule
