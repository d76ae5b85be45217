// PRBS15 probe symbols shifted into the decision history during acquisition.
module probe_correlator (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       acq_start,        // load probe symbols 0 to 135
  input  logic       acq_next,         // shift in the next 8 symbols
  output logic       probe_valid,
  output logic [1:0] probe_dec
);

  logic [14:0] prbs;
  logic [7:0]  remaining;
  logic        bit_i;
  logic        bit_q;

  // Two generator steps per symbol, the first giving the I sign and the
  // second the Q sign.
  assign bit_i = prbs[14] ^ prbs[13];
  assign bit_q = prbs[13] ^ prbs[12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prbs <= '1;
      remaining <= '0;
    end else if (acq_start) begin
      prbs <= '1;
      remaining <= 8'd136;
    end else if (acq_next) begin
      remaining <= 8'd8;
    end else if (remaining != '0) begin
      prbs <= {prbs[12:0], bit_i, bit_q};
      remaining <= remaining - 8'd1;
    end
  end

  assign probe_valid = (remaining != '0);
  assign probe_dec = {bit_q, bit_i};

endmodule
