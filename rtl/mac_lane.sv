// Complex multiply-accumulate lane with its error store.
module mac_lane #(
  parameter bit KEEP_OTHER = 1'b0      // the lane owns both halves of the estimate word
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [2:0]  op_kind,
  input  logic        op_first,
  input  logic        op_last,
  input  logic        op_save,
  input  logic        op_half,
  input  logic        op_masked,
  input  logic [63:0] line_word,
  input  logic [63:0] tap_word,
  input  logic [2:0]  decision,        // {zero, Q negative, I negative}
  input  logic [31:0] rotation,
  input  logic [4:0]  update_shift,
  input  logic        zero_old,
  input  logic        load_write,
  input  logic        load_zero,
  input  logic [31:0] load_data,
  output logic [43:0] sum_i,
  output logic [43:0] sum_q,
  output logic        sum_valid,
  output logic [31:0] saved,
  output logic [63:0] tap_write
);

  localparam logic [2:0] OP_COMBINE = 3'd1;
  localparam logic [2:0] OP_TAP     = 3'd2;
  localparam logic [2:0] OP_DEROT   = 3'd3;
  localparam logic [2:0] OP_UPDATE  = 3'd4;

  localparam logic [15:0] PLUS_ONE  = 16'h4000;
  localparam logic [15:0] MINUS_ONE = 16'hC000;

  // Round half up by 14 + amount bits. The value is clamped to 19 bits
  // before the last halving, which keeps every later saturation exact.
  // Predict and update sums stay below 2^39, so bits 43:40 are not read.
  function automatic logic signed [18:0] round_shift(input logic signed [43:0] value,
                                                     input logic [4:0] amount);
    logic signed [26:0] shifted;
    logic signed [19:0] clamped;
    logic signed [19:0] rounded;
    shifted = value[39:13];
    shifted = shifted >>> amount;
    if (!shifted[26] && (|shifted[25:18]))
      clamped = 20'sd262143;
    else if (shifted[26] && !(&shifted[25:18]))
      clamped = -20'sd262144;
    else
      clamped = {shifted[18], shifted[18:0]};
    rounded = (clamped + 20'sd1) >>> 1;
    return rounded[18:0];
  endfunction

  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (!value[19] && (|value[18:15]))
      return 16'h7FFF;
    else if (value[19] && !(&value[18:15]))
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  logic gclk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // OPERAND SELECT
  logic [31:0] store [16];             // error store, read at entry 0
  logic [31:0] line_half;
  logic [31:0] tap_half;
  logic [31:0] decision_word;
  logic [31:0] a_next;
  logic [31:0] b_next;
  logic        conj_next;
  logic        negate_next;

  assign line_half = op_half ? line_word[63:32] : line_word[31:0];
  assign tap_half = op_half ? tap_word[63:32] : tap_word[31:0];

  always_comb begin
    if (decision[2])
      decision_word = '0;
    else
      decision_word = {decision[1] ? MINUS_ONE : PLUS_ONE, decision[0] ? MINUS_ONE : PLUS_ONE};
  end

  // A masked element gets zero on both operands, so that an unwritten
  // estimate word cannot turn its zero product unknown in simulation.
  always_comb begin
    a_next = '0;
    b_next = '0;
    conj_next = 1'b1;
    negate_next = 1'b0;
    case (op_kind)
      OP_COMBINE: begin
        if (!op_masked) begin
          a_next = line_half;
          b_next = tap_half;
        end
      end
      OP_TAP: begin
        a_next = tap_half;
        b_next = decision_word;
        conj_next = 1'b0;
        negate_next = 1'b1;
      end
      OP_DEROT: begin
        a_next = store[0];
        b_next = rotation;
      end
      OP_UPDATE: begin
        a_next = store[0];
        b_next = decision_word;
      end
      default: ;
    endcase
  end

  // OPERAND STAGE
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic        s1_valid;
  logic        s1_first;
  logic        s1_last;
  logic        s1_conj;
  logic        s1_negate;
  logic [2:0]  s1_kind;

  always_ff @(posedge gclk) begin
    operand_a <= a_next;
    operand_b <= b_next;
    s1_conj <= conj_next;
    s1_negate <= negate_next;
    if (op_kind == OP_COMBINE && op_save)
      saved <= line_half;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_last <= 1'b0;
      s1_kind <= '0;
    end else begin
      s1_valid <= (op_kind != '0);
      s1_first <= op_first;
      s1_last <= op_last;
      s1_kind <= op_kind;
    end
  end

  // PRODUCTS
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [31:0] product_rr;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_ir;
  logic signed [31:0] product_ri;
  logic               s2_valid;
  logic               s2_first;
  logic               s2_last;
  logic               s2_conj;
  logic               s2_negate;
  logic [2:0]         s2_kind;

  assign a_re = operand_a[15:0];
  assign a_im = operand_a[31:16];
  assign b_re = operand_b[15:0];
  assign b_im = operand_b[31:16];

  always_ff @(posedge gclk) begin
    product_rr <= a_re * b_re;
    product_ii <= a_im * b_im;
    product_ir <= a_im * b_re;
    product_ri <= a_re * b_im;
    s2_conj <= s1_conj;
    s2_negate <= s1_negate;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      s2_last <= 1'b0;
      s2_kind <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_first <= s1_first;
      s2_last <= s1_last;
      s2_kind <= s1_kind;
    end
  end

  // COMPLEX ADD
  logic signed [32:0] term_i_next;
  logic signed [32:0] term_q_next;
  logic signed [32:0] term_i;
  logic signed [32:0] term_q;
  logic               s3_valid;
  logic               s3_first;
  logic               s3_last;
  logic               s3_negate;
  logic [2:0]         s3_kind;

  always_comb begin
    if (s2_conj) begin
      term_i_next = product_rr + product_ii;
      term_q_next = product_ir - product_ri;
    end else begin
      term_i_next = product_rr - product_ii;
      term_q_next = product_ir + product_ri;
    end
  end

  always_ff @(posedge gclk) begin
    term_i <= term_i_next;
    term_q <= term_q_next;
    s3_negate <= s2_negate;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_first <= 1'b0;
      s3_last <= 1'b0;
      s3_kind <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_first <= s2_first;
      s3_last <= s2_last;
      s3_kind <= s2_kind;
    end
  end

  // ACCUMULATOR
  logic signed [43:0] addend_i;
  logic signed [43:0] addend_q;
  logic signed [43:0] base_i;
  logic signed [43:0] base_q;
  logic signed [43:0] acc_i;
  logic signed [43:0] acc_q;
  logic               done;
  logic [2:0]         done_kind;

  // A subtraction adds the inverted term with a carry in.
  always_comb begin
    addend_i = 44'(term_i) ^ {44{s3_negate}};
    addend_q = 44'(term_q) ^ {44{s3_negate}};
    base_i = s3_first ? 44'sd0 : acc_i;
    base_q = s3_first ? 44'sd0 : acc_q;
  end

  always_ff @(posedge gclk) begin
    if (s3_valid) begin
      acc_i <= base_i + addend_i + 44'(s3_negate);
      acc_q <= base_q + addend_q + 44'(s3_negate);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      done_kind <= '0;
    end else begin
      done <= s3_valid && s3_last;
      done_kind <= s3_kind;
    end
  end

  // RESULTS
  // The accumulator holds a finished sum for one cycle only, because the
  // next sum loads its first term right behind it.
  logic               combine_done;
  logic               derot_done;
  logic               update_done;
  logic signed [18:0] error_i;
  logic signed [18:0] error_q;
  logic signed [18:0] delta_i;
  logic signed [18:0] delta_q;
  logic               delta_valid;
  logic               delta_half;

  assign combine_done = done && (done_kind == OP_COMBINE);
  assign derot_done = done && (done_kind == OP_DEROT);
  assign update_done = done && (done_kind == OP_UPDATE);
  assign error_i = round_shift(acc_i, 5'd0);
  assign error_q = round_shift(acc_q, 5'd0);

  always_ff @(posedge gclk) begin
    if (combine_done) begin
      sum_i <= acc_i;
      sum_q <= acc_q;
    end
    if (update_done) begin
      delta_i <= round_shift(acc_i, update_shift);
      delta_q <= round_shift(acc_q, update_shift);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      delta_valid <= 1'b0;
    end else begin
      sum_valid <= combine_done;
      delta_valid <= update_done;
    end
  end

  // Eight decisions of 2^14 against 16-bit errors bound an update sum by
  // 2^33, and 256 taps plus the derotation bound a predict sum by 2^39.
  assert property (@(posedge gclk) disable iff (!rst_n)
    (derot_done || update_done) |-> (acc_i[43:39] == {5{acc_i[39]}} && acc_q[43:39] == {5{acc_q[39]}}));

  // ERROR STORE
  // Every access comes in position order, so the store rotates instead of
  // being addressed. Loads and errors enter at entry 15 and push the store on
  // by one. Every update operation reads entry 0 and moves it to entry 15.
  logic        store_shift;
  logic [31:0] store_in;

  assign store_shift = derot_done || load_write || (op_kind == OP_UPDATE);

  always_comb begin
    if (derot_done)
      store_in = {saturate(20'(error_q)), saturate(20'(error_i))};
    else if (load_write)
      store_in = load_zero ? '0 : load_data;
    else
      store_in = store[0];
  end

  always_ff @(posedge gclk) begin
    if (store_shift) begin
      for (int i = 0; i < 15; i++)
        store[i] <= store[i + 1];
      store[15] <= store_in;
    end
  end

  // NEW TAP
  logic [31:0]        old_word;
  logic [31:0]        other_word;
  logic signed [15:0] old_i;
  logic signed [15:0] old_q;
  logic [15:0]        new_i;
  logic [15:0]        new_q;

  assign old_word = delta_half ? tap_word[63:32] : tap_word[31:0];
  assign other_word = delta_half ? tap_word[31:0] : tap_word[63:32];
  assign old_i = zero_old ? 16'sd0 : old_word[15:0];
  assign old_q = zero_old ? 16'sd0 : old_word[31:16];
  assign new_i = saturate(20'(old_i) + 20'(delta_i));
  assign new_q = saturate(20'(old_q) + 20'(delta_q));

  // A lane that takes both halves carries the half of each operation along
  // to the new tap. Otherwise the half is fixed.
  generate
    if (KEEP_OTHER) begin : g_word
      logic [4:0] half_pipe;

      always_ff @(posedge gclk) begin
        half_pipe <= {half_pipe[3:0], op_half};
      end

      assign delta_half = half_pipe[4];

      always_ff @(posedge gclk) begin
        if (delta_valid)
          tap_write <= delta_half ? {new_q, new_i, other_word} : {other_word, new_q, new_i};
      end
    end else begin : g_half
      logic [31:0] tap_new;

      assign delta_half = op_half;

      always_ff @(posedge gclk) begin
        if (delta_valid)
          tap_new <= {new_q, new_i};
      end

      assign tap_write = {tap_new, tap_new};
    end
  endgenerate

endmodule
