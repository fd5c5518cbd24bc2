// Parent of the clock insertion case

module ocv_parent (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  ocv_block u_block (.clk(clk), .data_in(data_in), .data_out(data_out));
endmodule
