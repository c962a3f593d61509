module bpr_axis_out
  import bpr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fifo_valid,
  input  logic [127:0] fifo_data,
  output logic         fifo_pop,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready
);

  logic        beat_index;
  logic [63:0] beat_data;
  logic        send;
  logic        take;
  logic [63:0] skid_data;
  logic        skid_valid;
  logic        skid_last;

  // beat source, paced by flops only
  assign beat_data = beat_index ? fifo_data[63:0] : fifo_data[127:64];
  assign send = fifo_valid & ~skid_valid;
  assign fifo_pop = send & beat_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= 1'b0;
    end else if (send) begin
      beat_index <= ~beat_index;
    end
  end

  // m_axis_tready reaches only the output register's load enable and skid_valid
  assign take = m_axis_tvalid & m_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata <= '0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (take || !m_axis_tvalid) begin
      m_axis_tvalid <= skid_valid | send;
      if (skid_valid) begin
        m_axis_tdata <= skid_data;
        m_axis_tlast <= skid_last;
      end else if (send) begin
        m_axis_tdata <= beat_data;
        m_axis_tlast <= beat_index;
      end
    end
  end

  // the skid register loads from flops alone; only its valid bit sees m_axis_tready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
      skid_last <= 1'b0;
    end else if (send && m_axis_tvalid) begin
      skid_data <= beat_data;
      skid_last <= beat_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= m_axis_tvalid & ~m_axis_tready & (skid_valid | send);
    end
  end

endmodule
