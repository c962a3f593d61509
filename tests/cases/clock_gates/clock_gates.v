// Two clock gates of the release's cell: one drives two flops directly, the other a clock buffer that drives two.
// The clock report must walk both from CLK to GCLK and count the four sinks behind them. Written for the clock
// report's gate cases; its bad case swaps CLK and GATE of u_gate_buffered in a copy.
module clock_gates (clk, rst_n, scan_en, enable, data_in, data_out);
  input clk;
  input rst_n;
  input scan_en;
  input enable;
  input data_in;
  output data_out;
  wire clock_root;
  wire gated_direct;
  wire gated_tree;
  wire gated_buffered;
  wire launch_q;
  wire direct0_q;
  wire direct1_q;
  wire buffered0_q;
  sg13g2_buf_4 root (.A(clk), .X(clock_root));
  sg13g2_slgcp_1 u_gate_direct (.CLK(clock_root), .GATE(enable), .SCE(scan_en), .GCLK(gated_direct));
  sg13g2_slgcp_1 u_gate_buffered (.CLK(clock_root), .GATE(enable), .SCE(scan_en), .GCLK(gated_tree));
  sg13g2_buf_4 gated_buffer (.A(gated_tree), .X(gated_buffered));
  sg13g2_dfrbpq_1 launch (.CLK(clock_root), .D(data_in), .RESET_B(rst_n), .Q(launch_q));
  sg13g2_dfrbpq_1 direct0 (.CLK(gated_direct), .D(launch_q), .RESET_B(rst_n), .Q(direct0_q));
  sg13g2_dfrbpq_1 direct1 (.CLK(gated_direct), .D(direct0_q), .RESET_B(rst_n), .Q(direct1_q));
  sg13g2_dfrbpq_1 buffered0 (.CLK(gated_buffered), .D(direct1_q), .RESET_B(rst_n), .Q(buffered0_q));
  sg13g2_dfrbpq_1 buffered1 (.CLK(gated_buffered), .D(buffered0_q), .RESET_B(rst_n), .Q(data_out));
endmodule
