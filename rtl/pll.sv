// Second-order carrier loop with the sine and cosine table of the derotator.
module pll (
  input  logic        clk, rst_n,
  input  logic        init,
  input  logic        error_valid,
  input  logic [17:0] phase_error,
  input  logic [4:0]  kp_shift, ki_shift,
  input  logic        rotation_load,
  output logic [31:0] rotation,     // {SIN, COS} of PH[31:24]
  output logic [31:0] frequency);

  localparam logic [31:0] ROTATION_START = 32'h0000_4000;

  logic               frequency_step;
  logic               phase_step;
  logic        [31:0] phase;
  logic signed [29:0] scaled_error;    // pd * 4096
  logic signed [29:0] integral;
  logic signed [29:0] proportional;
  logic        [1:0]  quadrant;
  logic        [5:0]  position;
  logic signed [15:0] near;
  logic signed [15:0] far;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  // Quarter wave: round(16384 * sin(2 * pi * k / 256)) for k = 0..64.
  function automatic logic [14:0] quarter_sine(input logic [6:0] index);
    case (index)
      7'd0: quarter_sine = 15'd0;
      7'd1: quarter_sine = 15'd402;
      7'd2: quarter_sine = 15'd804;
      7'd3: quarter_sine = 15'd1205;
      7'd4: quarter_sine = 15'd1606;
      7'd5: quarter_sine = 15'd2006;
      7'd6: quarter_sine = 15'd2404;
      7'd7: quarter_sine = 15'd2801;
      7'd8: quarter_sine = 15'd3196;
      7'd9: quarter_sine = 15'd3590;
      7'd10: quarter_sine = 15'd3981;
      7'd11: quarter_sine = 15'd4370;
      7'd12: quarter_sine = 15'd4756;
      7'd13: quarter_sine = 15'd5139;
      7'd14: quarter_sine = 15'd5520;
      7'd15: quarter_sine = 15'd5897;
      7'd16: quarter_sine = 15'd6270;
      7'd17: quarter_sine = 15'd6639;
      7'd18: quarter_sine = 15'd7005;
      7'd19: quarter_sine = 15'd7366;
      7'd20: quarter_sine = 15'd7723;
      7'd21: quarter_sine = 15'd8076;
      7'd22: quarter_sine = 15'd8423;
      7'd23: quarter_sine = 15'd8765;
      7'd24: quarter_sine = 15'd9102;
      7'd25: quarter_sine = 15'd9434;
      7'd26: quarter_sine = 15'd9760;
      7'd27: quarter_sine = 15'd10080;
      7'd28: quarter_sine = 15'd10394;
      7'd29: quarter_sine = 15'd10702;
      7'd30: quarter_sine = 15'd11003;
      7'd31: quarter_sine = 15'd11297;
      7'd32: quarter_sine = 15'd11585;
      7'd33: quarter_sine = 15'd11866;
      7'd34: quarter_sine = 15'd12140;
      7'd35: quarter_sine = 15'd12406;
      7'd36: quarter_sine = 15'd12665;
      7'd37: quarter_sine = 15'd12916;
      7'd38: quarter_sine = 15'd13160;
      7'd39: quarter_sine = 15'd13395;
      7'd40: quarter_sine = 15'd13623;
      7'd41: quarter_sine = 15'd13842;
      7'd42: quarter_sine = 15'd14053;
      7'd43: quarter_sine = 15'd14256;
      7'd44: quarter_sine = 15'd14449;
      7'd45: quarter_sine = 15'd14635;
      7'd46: quarter_sine = 15'd14811;
      7'd47: quarter_sine = 15'd14978;
      7'd48: quarter_sine = 15'd15137;
      7'd49: quarter_sine = 15'd15286;
      7'd50: quarter_sine = 15'd15426;
      7'd51: quarter_sine = 15'd15557;
      7'd52: quarter_sine = 15'd15679;
      7'd53: quarter_sine = 15'd15791;
      7'd54: quarter_sine = 15'd15893;
      7'd55: quarter_sine = 15'd15986;
      7'd56: quarter_sine = 15'd16069;
      7'd57: quarter_sine = 15'd16143;
      7'd58: quarter_sine = 15'd16207;
      7'd59: quarter_sine = 15'd16261;
      7'd60: quarter_sine = 15'd16305;
      7'd61: quarter_sine = 15'd16340;
      7'd62: quarter_sine = 15'd16364;
      7'd63: quarter_sine = 15'd16379;
      7'd64: quarter_sine = 15'd16384;
      default: quarter_sine = 15'd0;
    endcase
  endfunction

  // LOOP FILTER
  // Both gain shifts are taken into registers with the error, so the two
  // 32-bit additions that follow start straight from flops.
  assign scaled_error = {phase_error, 12'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral <= '0;
      proportional <= '0;
      frequency_step <= 1'b0;
      phase_step <= 1'b0;
      frequency <= '0;
      phase <= '0;
    end else if (init) begin
      integral <= '0;
      proportional <= '0;
      frequency_step <= 1'b0;
      phase_step <= 1'b0;
      frequency <= '0;
      phase <= '0;
    end else begin
      frequency_step <= error_valid;
      phase_step <= frequency_step;
      if (error_valid) begin
        integral <= scaled_error >>> ki_shift;
        proportional <= scaled_error >>> kp_shift;
      end
      if (frequency_step) begin
        frequency <= frequency + 32'(integral);
      end
      if (phase_step) begin
        phase <= phase + frequency + 32'(proportional);
      end
    end
  end

  // SINE AND COSINE
  assign quadrant = phase[31:30];
  assign position = phase[29:24];
  assign near = 16'(quarter_sine({1'b0, position}));
  assign far = 16'(quarter_sine(7'd64 - {1'b0, position}));

  always_comb begin
    case (quadrant)
      2'd0: begin
        cosine = far;
        sine = near;
      end
      2'd1: begin
        cosine = -near;
        sine = far;
      end
      2'd2: begin
        cosine = -far;
        sine = -near;
      end
      default: begin
        cosine = near;
        sine = -far;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= ROTATION_START;
    end else if (init) begin
      rotation <= ROTATION_START;
    end else if (rotation_load) begin
      rotation <= {sine, cosine};
    end
  end

endmodule
