// QPSK decision or training reference, slicer error and phase detector for one soft symbol.
module slicer (
  input  logic [31:0] symbol,       // {Q, I}
  input  logic        training,     // decide by the reference
  input  logic [1:0]  reference,
  output logic [1:0]  decision,     // bit 0 I negative, bit 1 Q negative
  output logic [31:0] error,        // sat16(d - z), {Q, I}
  output logic [17:0] phase_error);

  logic signed [15:0] symbol_i;
  logic signed [15:0] symbol_q;
  logic signed [17:0] difference_i;
  logic signed [17:0] difference_q;
  logic signed [17:0] term_q;
  logic signed [17:0] term_i;

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      saturate = 16'h7FFF;
    end else if (value < -18'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  assign symbol_i = symbol[15:0];
  assign symbol_q = symbol[31:16];

  // DECISION
  assign decision = training ? reference : {symbol_q[15], symbol_i[15]};

  // ERROR
  assign difference_i = (decision[0] ? -18'sd16384 : 18'sd16384) - 18'(symbol_i);
  assign difference_q = (decision[1] ? -18'sd16384 : 18'sd16384) - 18'(symbol_q);
  assign error = {saturate(difference_q), saturate(difference_i)};

  // PHASE DETECTOR
  assign term_q = decision[0] ? -18'(symbol_q) : 18'(symbol_q);
  assign term_i = decision[1] ? -18'(symbol_i) : 18'(symbol_i);
  assign phase_error = term_q - term_i;

endmodule
