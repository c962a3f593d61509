module clock_bad_block (clk, d, q);
  input clk;
  input d;
  output q;

  wire clock_delay1;
  wire clock_delay2;
  wire clock_delay3;
  wire clock_delay4;
  wire clock_delay5;
  wire clock_delay6;
  wire clock_delay7;
  wire clock_delay8;
  wire reset_high;

  // eight delay cells put this one sink several nanoseconds behind the others
  sg13g2_dlygate4sd3_1 delay1 (.A(clk), .X(clock_delay1));
  sg13g2_dlygate4sd3_1 delay2 (.A(clock_delay1), .X(clock_delay2));
  sg13g2_dlygate4sd3_1 delay3 (.A(clock_delay2), .X(clock_delay3));
  sg13g2_dlygate4sd3_1 delay4 (.A(clock_delay3), .X(clock_delay4));
  sg13g2_dlygate4sd3_1 delay5 (.A(clock_delay4), .X(clock_delay5));
  sg13g2_dlygate4sd3_1 delay6 (.A(clock_delay5), .X(clock_delay6));
  sg13g2_dlygate4sd3_1 delay7 (.A(clock_delay6), .X(clock_delay7));
  sg13g2_dlygate4sd3_1 delay8 (.A(clock_delay7), .X(clock_delay8));
  sg13g2_tiehi reset_tie (.L_HI(reset_high));
  sg13g2_dfrbpq_1 capture (.CLK(clock_delay8), .D(d), .RESET_B(reset_high), .Q(q));
endmodule

module clock_bad (clk, rst_n, data_in, data_out);
  input clk;
  input rst_n;
  input data_in;
  output data_out;

  wire clock_root;
  wire launch_q;
  wire block_q;

  sg13g2_buf_4 root (.A(clk), .X(clock_root));
  sg13g2_dfrbpq_1 launch (.CLK(clock_root), .D(data_in), .RESET_B(rst_n), .Q(launch_q));
  clock_bad_block u_block (.clk(clock_root), .d(launch_q), .q(block_q));
  sg13g2_dfrbpq_1 sample (.CLK(clock_root), .D(block_q), .RESET_B(rst_n), .Q(data_out));
endmodule
