// Fractionally spaced decision-feedback equalizer with LMS taps, carrier loop and QPSK slicer.
module dfe (
  input  logic        clk, rst_n,
  input  logic        dfe_init, dfe_run, dfe_train,
  input  logic [1:0]  ref_dec,
  input  logic        y_valid,
  input  logic [31:0] y_data,
  input  logic        y_odd,
  input  logic [4:0]  mu_ff, mu_fb, kp_shift, ki_shift,
  output logic        sym_valid,
  output logic [31:0] sym_soft,
  output logic [1:0]  sym_dec,
  output logic [31:0] sym_rot,
  output logic [31:0] pll_freq);

  // SCHEDULE
  // Steps count from the cycle after the odd output. An operation issued at
  // step s is written back at step s + LATENCY.
  localparam int LATENCY         = 4;
  localparam int FORWARD_FIRST   = 1;
  localparam int FORWARD_LAST    = FORWARD_FIRST + 15;
  localparam int FEEDBACK_FIRST  = FORWARD_LAST + 1;
  localparam int FEEDBACK_LAST   = FEEDBACK_FIRST + 31;
  localparam int ROTATE_STEP     = FEEDBACK_LAST + 1;
  localparam int ERROR_STEP      = ROTATE_STEP + LATENCY + 2;  // strobe, then the error register
  localparam int FB_UPDATE_FIRST = ERROR_STEP + 1;
  localparam int FB_UPDATE_LAST  = FB_UPDATE_FIRST + 31;
  localparam int FF_UPDATE_FIRST = FB_UPDATE_LAST + 1;
  localparam int FF_UPDATE_LAST  = FF_UPDATE_FIRST + 15;
  localparam int LAST_STEP       = FF_UPDATE_LAST + LATENCY + 1;

  localparam logic [2:0] DEST_NONE      = 3'd0;
  localparam logic [2:0] DEST_FILTERED  = 3'd1;
  localparam logic [2:0] DEST_EQUALIZED = 3'd2;
  localparam logic [2:0] DEST_ROTATED   = 3'd3;
  localparam logic [2:0] DEST_FF_TAP    = 3'd4;
  localparam logic [2:0] DEST_FB_TAP    = 3'd5;

  localparam logic [1:0] SCALE_FIXED    = 2'd0;
  localparam logic [1:0] SCALE_FF       = 2'd1;
  localparam logic [1:0] SCALE_FB       = 2'd2;

  localparam logic [511:0] FF_START     = 512'h4000 << (9 * 32);

  localparam int ACC_WIDTH    = 37;  // 16 complex terms of up to 2^31
  localparam int SCALED_WIDTH = ACC_WIDTH - 13;

  function automatic logic [15:0] saturate(input logic signed [SCALED_WIDTH:0] value);
    if (value > 32767) begin
      saturate = 16'h7FFF;
    end else if (value < -32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  function automatic logic [15:0] decision_value(input logic filled, input logic negative);
    if (!filled) begin
      decision_value = 16'h0000;
    end else if (negative) begin
      decision_value = 16'hC000;
    end else begin
      decision_value = 16'h4000;
    end
  endfunction

  // STATE
  logic [15:0][31:0] y_line;        // Y[0] newest
  logic [15:0][31:0] ff_tap;        // f[0..15]
  logic [32:1][31:0] fb_tap;        // g[1..32]
  logic [32:1][1:0]  decision_line; // D[1] newest
  logic [32:1]       decision_filled;
  logic [6:0]        step;
  logic [31:0]       filtered;      // v
  logic [31:0]       equalized;     // z
  logic [31:0]       rotated_error; // er
  logic [31:0]       error_hold;    // e

  logic              accept;
  logic              start;
  logic              write_equalized;

  // Training reference
  logic              pending_training;
  logic [1:0]        pending_reference;
  logic              training;
  logic [1:0]        reference;

  // Issue stage
  logic              issue_valid;
  logic              issue_load;
  logic              issue_conjugate;
  logic              issue_negate;
  logic [1:0]        issue_scale;
  logic [2:0]        issue_dest;
  logic [31:0]       issue_a;
  logic [31:0]       issue_b;
  logic              rotate_y;
  logic              pass_ff;
  logic              pass_fb;
  logic              rotate_decisions;
  logic [31:0]       decision_operand;

  // Operand registers
  logic              operand_valid;
  logic              operand_load;
  logic              operand_conjugate;
  logic              operand_negate;
  logic [1:0]        operand_scale;
  logic [2:0]        operand_dest;
  logic signed [15:0] operand_a_i;
  logic signed [15:0] operand_a_q;
  logic signed [15:0] operand_b_i;
  logic signed [15:0] operand_b_q;

  // Product registers
  logic              product_valid;
  logic              product_load;
  logic              product_conjugate;
  logic              product_negate;
  logic [1:0]        product_scale;
  logic [2:0]        product_dest;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_qq;
  logic signed [31:0] product_iq;
  logic signed [31:0] product_qi;

  // Accumulator
  logic              acc_valid;
  logic [1:0]        acc_scale;
  logic [2:0]        acc_dest;
  logic signed [ACC_WIDTH-1:0] acc_i;
  logic signed [ACC_WIDTH-1:0] acc_q;
  logic signed [ACC_WIDTH-1:0] term_i_first;
  logic signed [ACC_WIDTH-1:0] term_i_second;
  logic signed [ACC_WIDTH-1:0] term_q_first;
  logic signed [ACC_WIDTH-1:0] term_q_second;
  logic signed [ACC_WIDTH-1:0] acc_base_i;
  logic signed [ACC_WIDTH-1:0] acc_base_q;

  // Scaling
  logic              scaled_valid;
  logic [2:0]        scaled_dest;
  logic [4:0]        scale_shift;
  logic signed [SCALED_WIDTH-1:0] scaled_i;
  logic signed [SCALED_WIDTH-1:0] scaled_q;

  // Writeback
  logic signed [SCALED_WIDTH:0] rounded_i;
  logic signed [SCALED_WIDTH:0] rounded_q;
  logic signed [SCALED_WIDTH:0] ff_sum_i;
  logic signed [SCALED_WIDTH:0] ff_sum_q;
  logic signed [SCALED_WIDTH:0] fb_sum_i;
  logic signed [SCALED_WIDTH:0] fb_sum_q;
  logic [31:0]       rounded_word;
  logic [31:0]       ff_next;
  logic [31:0]       fb_next;
  logic              write_ff;
  logic              write_fb;

  // Slicer and loop
  logic [1:0]        decision;
  logic [31:0]       slicer_error;
  logic [17:0]       phase_error;
  logic [31:0]       rotation;

  // SEQUENCER
  assign accept = y_valid && dfe_run && !dfe_init && step == '0;
  assign start = accept && y_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (dfe_init) begin
      step <= '0;
    end else if (start) begin
      step <= 7'(FORWARD_FIRST);
    end else if (step == 7'(LAST_STEP)) begin
      step <= '0;
    end else if (step != '0) begin
      step <= step + 7'd1;
    end
  end

  // TRAINING REFERENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_training <= 1'b0;
      pending_reference <= '0;
    end else if (dfe_init) begin
      pending_training <= 1'b0;
      pending_reference <= '0;
    end else if (start) begin
      pending_training <= dfe_train;
      pending_reference <= ref_dec;
    end
  end

  // ISSUE
  assign decision_operand = {decision_value(decision_filled[32], decision_line[32][1]),
                             decision_value(decision_filled[32], decision_line[32][0])};

  always_comb begin
    issue_valid = 1'b0;
    issue_load = 1'b0;
    issue_conjugate = 1'b0;
    issue_negate = 1'b0;
    issue_scale = SCALE_FIXED;
    issue_dest = DEST_NONE;
    issue_a = '0;
    issue_b = '0;
    rotate_y = 1'b0;
    pass_ff = 1'b0;
    pass_fb = 1'b0;
    rotate_decisions = 1'b0;

    // v: f[j] * Y[j]
    if (step >= 7'(FORWARD_FIRST) && step <= 7'(FORWARD_LAST)) begin
      issue_valid = 1'b1;
      issue_load = step == 7'(FORWARD_FIRST);
      issue_dest = step == 7'(FORWARD_LAST) ? DEST_FILTERED : DEST_NONE;
      issue_a = ff_tap[15];
      issue_b = y_line[15];
      rotate_y = 1'b1;
      pass_ff = 1'b1;
    end

    // z: -g[j] * D[j]
    if (step >= 7'(FEEDBACK_FIRST) && step <= 7'(FEEDBACK_LAST)) begin
      issue_valid = 1'b1;
      issue_load = step == 7'(FEEDBACK_FIRST);
      issue_negate = 1'b1;
      issue_a = fb_tap[32];
      issue_b = decision_operand;
      pass_fb = 1'b1;
      rotate_decisions = 1'b1;
    end

    // z: + v * conj(r)
    if (step == 7'(ROTATE_STEP)) begin
      issue_valid = 1'b1;
      issue_conjugate = 1'b1;
      issue_dest = DEST_EQUALIZED;
      issue_a = filtered;
      issue_b = rotation;
    end

    // er: e * r
    if (step == 7'(ERROR_STEP)) begin
      issue_valid = 1'b1;
      issue_load = 1'b1;
      issue_dest = DEST_ROTATED;
      issue_a = error_hold;
      issue_b = rotation;
    end

    // g[j] update: e * conj(D[j])
    if (step >= 7'(FB_UPDATE_FIRST) && step <= 7'(FB_UPDATE_LAST)) begin
      issue_valid = 1'b1;
      issue_load = 1'b1;
      issue_conjugate = 1'b1;
      issue_scale = SCALE_FB;
      issue_dest = DEST_FB_TAP;
      issue_a = error_hold;
      issue_b = decision_operand;
      rotate_decisions = 1'b1;
    end

    // f[j] update: er * conj(Y[j])
    if (step >= 7'(FF_UPDATE_FIRST) && step <= 7'(FF_UPDATE_LAST)) begin
      issue_valid = 1'b1;
      issue_load = 1'b1;
      issue_conjugate = 1'b1;
      issue_scale = SCALE_FF;
      issue_dest = DEST_FF_TAP;
      issue_a = rotated_error;
      issue_b = y_line[15];
      rotate_y = 1'b1;
    end
  end

  // OPERANDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_load <= 1'b0;
      operand_conjugate <= 1'b0;
      operand_negate <= 1'b0;
      operand_scale <= SCALE_FIXED;
      operand_dest <= DEST_NONE;
      operand_a_i <= '0;
      operand_a_q <= '0;
      operand_b_i <= '0;
      operand_b_q <= '0;
    end else begin
      operand_valid <= issue_valid && !dfe_init;
      operand_load <= issue_load;
      operand_conjugate <= issue_conjugate;
      operand_negate <= issue_negate;
      operand_scale <= issue_scale;
      operand_dest <= issue_dest;
      operand_a_i <= issue_a[15:0];
      operand_a_q <= issue_a[31:16];
      operand_b_i <= issue_b[15:0];
      operand_b_q <= issue_b[31:16];
    end
  end

  // MULTIPLY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_load <= 1'b0;
      product_conjugate <= 1'b0;
      product_negate <= 1'b0;
      product_scale <= SCALE_FIXED;
      product_dest <= DEST_NONE;
      product_ii <= '0;
      product_qq <= '0;
      product_iq <= '0;
      product_qi <= '0;
    end else begin
      product_valid <= operand_valid && !dfe_init;
      product_load <= operand_load;
      product_conjugate <= operand_conjugate;
      product_negate <= operand_negate;
      product_scale <= operand_scale;
      product_dest <= operand_dest;
      product_ii <= operand_a_i * operand_b_i;
      product_qq <= operand_a_q * operand_b_q;
      product_iq <= operand_a_i * operand_b_q;
      product_qi <= operand_a_q * operand_b_i;
    end
  end

  // ACCUMULATE
  // a * b is (ii - qq, iq + qi) and a * conj(b) is (ii + qq, qi - iq).
  assign term_i_first = product_negate ? -ACC_WIDTH'(product_ii) : ACC_WIDTH'(product_ii);
  assign term_i_second = (product_conjugate ^ product_negate) ? ACC_WIDTH'(product_qq) : -ACC_WIDTH'(product_qq);
  assign term_q_first = product_negate ? -ACC_WIDTH'(product_qi) : ACC_WIDTH'(product_qi);
  assign term_q_second = (product_conjugate ^ product_negate) ? -ACC_WIDTH'(product_iq) : ACC_WIDTH'(product_iq);
  assign acc_base_i = product_load ? '0 : acc_i;
  assign acc_base_q = product_load ? '0 : acc_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      acc_scale <= SCALE_FIXED;
      acc_dest <= DEST_NONE;
      acc_i <= '0;
      acc_q <= '0;
    end else begin
      acc_valid <= product_valid && !dfe_init;
      acc_scale <= product_scale;
      acc_dest <= product_dest;
      if (product_valid) begin
        acc_i <= acc_base_i + term_i_first + term_i_second;
        acc_q <= acc_base_q + term_q_first + term_q_second;
      end
    end
  end

  // SCALE
  // Rounding by 2^s is split into a floor shift by s - 1 here and a half step
  // with the last shift at writeback. Both floor, so the result is exact.
  always_comb begin
    case (acc_scale)
      SCALE_FF: scale_shift = mu_ff;
      SCALE_FB: scale_shift = mu_fb;
      default: scale_shift = 5'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      scaled_dest <= DEST_NONE;
      scaled_i <= '0;
      scaled_q <= '0;
    end else begin
      scaled_valid <= acc_valid && !dfe_init;
      scaled_dest <= acc_dest;
      scaled_i <= $signed(acc_i[ACC_WIDTH-1:13]) >>> scale_shift;
      scaled_q <= $signed(acc_q[ACC_WIDTH-1:13]) >>> scale_shift;
    end
  end

  // ROUND AND WRITE BACK
  assign rounded_i = ((SCALED_WIDTH + 1)'(scaled_i) + 1) >>> 1;
  assign rounded_q = ((SCALED_WIDTH + 1)'(scaled_q) + 1) >>> 1;
  assign rounded_word = {saturate(rounded_q), saturate(rounded_i)};

  assign ff_sum_i = (SCALED_WIDTH + 1)'($signed(ff_tap[15][15:0])) + rounded_i;
  assign ff_sum_q = (SCALED_WIDTH + 1)'($signed(ff_tap[15][31:16])) + rounded_q;
  assign ff_next = {saturate(ff_sum_q), saturate(ff_sum_i)};

  assign fb_sum_i = (SCALED_WIDTH + 1)'($signed(fb_tap[32][15:0])) - rounded_i;
  assign fb_sum_q = (SCALED_WIDTH + 1)'($signed(fb_tap[32][31:16])) - rounded_q;
  assign fb_next = {saturate(fb_sum_q), saturate(fb_sum_i)};

  assign write_equalized = scaled_valid && scaled_dest == DEST_EQUALIZED;
  assign write_ff = scaled_valid && scaled_dest == DEST_FF_TAP;
  assign write_fb = scaled_valid && scaled_dest == DEST_FB_TAP;

  // The training reference moves over together with z, so that sym_dec
  // changes with sym_soft and not at the next odd output.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filtered <= '0;
      equalized <= '0;
      training <= 1'b0;
      reference <= '0;
      rotated_error <= '0;
      sym_valid <= 1'b0;
    end else if (dfe_init) begin
      filtered <= '0;
      equalized <= '0;
      training <= 1'b0;
      reference <= '0;
      rotated_error <= '0;
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= write_equalized;
      if (scaled_valid && scaled_dest == DEST_FILTERED) begin
        filtered <= rounded_word;
      end
      if (write_equalized) begin
        equalized <= rounded_word;
        training <= pending_training;
        reference <= pending_reference;
      end
      if (scaled_valid && scaled_dest == DEST_ROTATED) begin
        rotated_error <= rounded_word;
      end
    end
  end

  // SAMPLE LINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_line <= '0;
    end else if (dfe_init) begin
      y_line <= '0;
    end else if (accept) begin
      y_line <= {y_line[14:0], y_data};
    end else if (rotate_y) begin
      y_line <= {y_line[14:0], y_line[15]};
    end
  end

  // FEEDFORWARD TAPS
  // The line rotates once per term, so after 16 terms every tap is back in place.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ff_tap <= FF_START;
    end else if (dfe_init) begin
      ff_tap <= FF_START;
    end else if (write_ff) begin
      ff_tap <= {ff_tap[14:0], ff_next};
    end else if (pass_ff) begin
      ff_tap <= {ff_tap[14:0], ff_tap[15]};
    end
  end

  // FEEDBACK TAPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_tap <= '0;
    end else if (dfe_init) begin
      fb_tap <= '0;
    end else if (write_fb) begin
      fb_tap <= {fb_tap[31:1], fb_next};
    end else if (pass_fb) begin
      fb_tap <= {fb_tap[31:1], fb_tap[32]};
    end
  end

  // DECISION LINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_line <= '0;
      decision_filled <= '0;
    end else if (dfe_init) begin
      decision_line <= '0;
      decision_filled <= '0;
    end else if (step == 7'(LAST_STEP)) begin
      decision_line <= {decision_line[31:1], decision};
      decision_filled <= {decision_filled[31:1], 1'b1};
    end else if (rotate_decisions) begin
      decision_line <= {decision_line[31:1], decision_line[32]};
      decision_filled <= {decision_filled[31:1], decision_filled[32]};
    end
  end

  // SLICER
  slicer u_slicer (
    .symbol      (equalized),
    .training    (training),
    .reference   (reference),
    .decision    (decision),
    .error       (slicer_error),
    .phase_error (phase_error));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_hold <= '0;
    end else if (dfe_init) begin
      error_hold <= '0;
    end else if (sym_valid) begin
      error_hold <= slicer_error;
    end
  end

  // CARRIER LOOP
  pll u_pll (
    .clk           (clk),
    .rst_n         (rst_n),
    .init          (dfe_init),
    .error_valid   (sym_valid),
    .phase_error   (phase_error),
    .kp_shift      (kp_shift),
    .ki_shift      (ki_shift),
    .rotation_load (start),
    .rotation      (rotation),
    .frequency     (pll_freq));

  // OUTPUTS
  assign sym_soft = equalized;
  assign sym_dec = decision;
  assign sym_rot = rotation;

  // ASSERTIONS
  // The sum tree spaces outputs by at least 500 cycles, so an output never
  // arrives while a symbol is being processed.
  assert property (@(posedge clk) (y_valid && dfe_run && !dfe_init) |-> step == '0);

endmodule
