// A sink clocked through a tri-state buffer, whose output the clock report's walk does not follow: the count of
// clock pins that the port reaches must show the walk one sink short. Written for the clock report's bad case.
module clock_tristate (clk, rst_n, data_in, data_out);
  input clk;
  input rst_n;
  input data_in;
  output data_out;
  wire clock_root;
  wire clock_driven;
  wire enable_low;
  wire launch_q;
  sg13g2_buf_4 root (.A(clk), .X(clock_root));
  sg13g2_tielo enable_tie (.L_LO(enable_low));
  sg13g2_ebufn_2 driver (.A(clock_root), .TE_B(enable_low), .Z(clock_driven));
  sg13g2_dfrbpq_1 launch (.CLK(clock_root), .D(data_in), .RESET_B(rst_n), .Q(launch_q));
  sg13g2_dfrbpq_1 sample (.CLK(clock_driven), .D(launch_q), .RESET_B(rst_n), .Q(data_out));
endmodule
