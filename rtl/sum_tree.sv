// Band sums, total and the scaled combined output.
module sum_tree (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [5:0][43:0] pair_i,
  input  logic [5:0][43:0] pair_q,
  input  logic             pair_valid,
  input  logic             odd,
  input  logic [5:0]       comb_shift,
  output logic             y_valid,
  output logic [31:0]      y_data,
  output logic             y_odd
);

  // Round half up by shift bits, then saturate to 16 bits. The value is
  // doubled first, so that a shift of zero passes it through the same path.
  function automatic logic [15:0] scale(input logic signed [44:0] value, input logic [5:0] shift);
    logic signed [45:0] doubled;
    logic signed [45:0] shifted;
    logic signed [18:0] clamped;
    logic signed [18:0] rounded;
    doubled = {value, 1'b0};
    shifted = doubled >>> shift;
    if (!shifted[45] && (|shifted[44:17]))
      clamped = 19'sd131071;
    else if (shifted[45] && !(&shifted[44:17]))
      clamped = -19'sd131072;
    else
      clamped = {shifted[17], shifted[17:0]};
    rounded = (clamped + 19'sd1) >>> 1;
    if (!rounded[18] && (|rounded[17:15]))
      return 16'h7FFF;
    else if (rounded[18] && !(&rounded[17:15]))
      return 16'h8000;
    else
      return rounded[15:0];
  endfunction

  // BAND SUMS
  // Band A (pairs 0 to 3) and band C (pairs 4 and 5) are each placed in
  // their own band, so that only two sums cross to the centre strip.
  logic signed [44:0] band_a_i;
  logic signed [44:0] band_a_q;
  logic signed [44:0] band_c_i;
  logic signed [44:0] band_c_q;
  logic signed [44:0] total_i;
  logic signed [44:0] total_q;
  logic               band_valid;
  logic               total_valid;

  function automatic logic signed [44:0] widen(input logic [43:0] value);
    return {value[43], value};
  endfunction

  always_ff @(posedge clk) begin
    band_a_i <= widen(pair_i[0]) + widen(pair_i[1]) + widen(pair_i[2]) + widen(pair_i[3]);
    band_a_q <= widen(pair_q[0]) + widen(pair_q[1]) + widen(pair_q[2]) + widen(pair_q[3]);
    band_c_i <= widen(pair_i[4]) + widen(pair_i[5]);
    band_c_q <= widen(pair_q[4]) + widen(pair_q[5]);
  end

  // TOTAL
  always_ff @(posedge clk) begin
    total_i <= band_a_i + band_c_i;
    total_q <= band_a_q + band_c_q;
  end

  // SCALED OUTPUT
  always_ff @(posedge clk) begin
    if (total_valid) begin
      y_data <= {scale(total_q, comb_shift), scale(total_i, comb_shift)};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_valid <= 1'b0;
      total_valid <= 1'b0;
      y_valid <= 1'b0;
      y_odd <= 1'b0;
    end else begin
      band_valid <= pair_valid;
      total_valid <= band_valid;
      y_valid <= total_valid;
      if (total_valid)
        y_odd <= odd;
    end
  end

endmodule
