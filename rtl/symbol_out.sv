// Soft symbol stream master with a 16-place buffer and whole-block drop.
module symbol_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        blk_start,
  input  logic        sym_valid,
  input  logic [31:0] sym_soft,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  output logic        overflow_set
);

  localparam int PLACES = 16;
  localparam int BLOCK_SYMBOLS = 8;

  // BLOCK ADMISSION
  logic [4:0] count;       // symbols in the buffer, output register included
  logic       block_fits;
  logic       keep_block;
  logic [2:0] kept_index;
  logic       push;

  assign block_fits = (count <= 5'(PLACES - BLOCK_SYMBOLS));
  assign push = sym_valid & keep_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keep_block <= 1'b0;
      kept_index <= 3'd0;
      overflow_set <= 1'b0;
    end else begin
      overflow_set <= blk_start & ~block_fits;
      if (blk_start) begin
        keep_block <= block_fits;
        kept_index <= 3'd0;
      end else begin
        kept_index <= kept_index + 3'(push);
      end
    end
  end

  // BUFFER
  logic [32:0] store [PLACES];
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [32:0] incoming;
  logic        pop;

  assign incoming = {(kept_index == 3'(BLOCK_SYMBOLS - 1)), sym_soft};
  assign pop = m_axis_tvalid & m_axis_tready;

  always_ff @(posedge clk) begin
    if (push) begin
      store[write_ptr] <= incoming;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 4'd0;
      read_ptr <= 4'd0;
      count <= 5'd0;
    end else begin
      write_ptr <= write_ptr + 4'(push);
      read_ptr <= read_ptr + 4'(pop);
      count <= count + 5'(push) - 5'(pop);
    end
  end

  // OUTPUT REGISTER
  // The port registers hold a copy of the oldest entry. The word that follows a
  // transfer is chosen ahead of m_axis_tready, which then only steers the load.
  logic [32:0] following;

  assign following = (count >= 5'd2) ? store[read_ptr + 4'd1] : incoming;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tdata <= 32'd0;
    end else begin
      m_axis_tvalid <= (count + 5'(push) - 5'(pop)) != 5'd0;
      if (pop) begin
        {m_axis_tlast, m_axis_tdata} <= following;
      end else if (!m_axis_tvalid & push) begin
        {m_axis_tlast, m_axis_tdata} <= incoming;
      end
    end
  end

  // BUFFER CHECKS
  no_push_when_full: assert property (
    @(posedge clk) disable iff (!rst_n)
    push |-> (count != 5'(PLACES))
  );

  stable_while_stalled: assert property (
    @(posedge clk) disable iff (!rst_n)
    (m_axis_tvalid & ~m_axis_tready) |=> (m_axis_tvalid & $stable(m_axis_tdata) & $stable(m_axis_tlast))
  );

endmodule
