// Sample stream slave with framing check and a one-instant buffer.
module sample_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic         inst_ready,
  output logic [767:0] inst_data,
  input  logic         inst_done,
  output logic         framing_set
);

  localparam int BEATS = 12;
  localparam logic [3:0] LAST_BEAT = 4'(BEATS - 1);

  // BEAT CLASSES
  logic       accept;
  logic [3:0] beat;        // index of the next kept beat
  logic       discarding;  // dropping beats up to the next tlast
  logic       complete;
  logic       early_last;
  logic       missing_last;

  assign accept = s_axis_tvalid & s_axis_tready;
  assign complete = accept & ~discarding & (beat == LAST_BEAT) & s_axis_tlast;
  assign early_last = accept & ~discarding & (beat != LAST_BEAT) & s_axis_tlast;
  assign missing_last = accept & ~discarding & (beat == LAST_BEAT) & ~s_axis_tlast;

  // FRAMING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 4'd0;
      discarding <= 1'b0;
      framing_set <= 1'b0;
    end else begin
      framing_set <= early_last | missing_last;
      if (accept) begin
        if (discarding) begin
          discarding <= ~s_axis_tlast;
        end else if (s_axis_tlast | missing_last) begin
          beat <= 4'd0;
          discarding <= missing_last;
        end else begin
          beat <= beat + 4'd1;
        end
      end
    end
  end

  // BUFFER STATE
  // The ready flag is a register, so it is low in reset and rises in the first
  // cycle after the reset is released.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inst_ready <= 1'b0;
      s_axis_tready <= 1'b0;
    end else if (complete) begin
      inst_ready <= 1'b1;
      s_axis_tready <= 1'b0;
    end else if (inst_done) begin
      inst_ready <= 1'b0;
      s_axis_tready <= 1'b1;
    end else begin
      s_axis_tready <= ~inst_ready;
    end
  end

  // BEAT STORE
  for (genvar j = 0; j < BEATS; j++) begin : g_beat
    always_ff @(posedge clk) begin
      if (accept & ~discarding & (beat == 4'(j))) begin
        inst_data[64*j +: 64] <= s_axis_tdata;
      end
    end
  end

endmodule
