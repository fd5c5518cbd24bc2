// Input behind a long clock tree

module ocv_block (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  wire delayed;
  wire clock_1;
  wire clock_2;
  wire clock_3;
  wire clock_4;
  wire clock_5;
  wire clock_6;
  wire clock_7;
  wire clock_8;
  wire clock_9;
  wire clock_10;
  wire clock_11;
  wire clock_12;
  wire clock_13;
  wire clock_14;
  wire clock_15;
  wire clock_16;
  wire clock_17;
  wire clock_18;
  wire clock_19;
  wire clock_20;
  wire clock_21;
  wire clock_22;
  wire clock_23;

  sky130_fd_sc_hd__clkbuf_16 clock_buffer_1 (.A(clk), .X(clock_1));
  sky130_fd_sc_hd__clkbuf_16 clock_buffer_2 (.A(clock_1), .X(clock_2));
  sky130_fd_sc_hd__clkbuf_16 clock_buffer_3 (.A(clock_2), .X(clock_3));
  sky130_fd_sc_hd__clkbuf_16 clock_buffer_4 (.A(clock_3), .X(clock_4));
  sky130_fd_sc_hd__clkbuf_16 clock_buffer_5 (.A(clock_4), .X(clock_5));
  sky130_fd_sc_hd__clkbuf_16 clock_buffer_6 (.A(clock_5), .X(clock_6));
  sky130_fd_sc_hd__clkbuf_16 clock_buffer_7 (.A(clock_6), .X(clock_7));
  sky130_fd_sc_hd__clkbuf_16 clock_buffer_8 (.A(clock_7), .X(clock_8));
  sky130_fd_sc_hd__clkbuf_16 clock_buffer_9 (.A(clock_8), .X(clock_9));
  sky130_fd_sc_hd__clkbuf_16 clock_buffer_10 (.A(clock_9), .X(clock_10));
  sky130_fd_sc_hd__clkbuf_16 clock_buffer_11 (.A(clock_10), .X(clock_11));
  sky130_fd_sc_hd__clkbuf_16 clock_buffer_12 (.A(clock_11), .X(clock_12));
  sky130_fd_sc_hd__clkbuf_16 clock_buffer_13 (.A(clock_12), .X(clock_13));
  sky130_fd_sc_hd__clkbuf_16 clock_buffer_14 (.A(clock_13), .X(clock_14));
  sky130_fd_sc_hd__clkbuf_16 clock_buffer_15 (.A(clock_14), .X(clock_15));
  sky130_fd_sc_hd__clkbuf_16 clock_buffer_16 (.A(clock_15), .X(clock_16));
  sky130_fd_sc_hd__clkbuf_16 clock_buffer_17 (.A(clock_16), .X(clock_17));
  sky130_fd_sc_hd__clkbuf_16 clock_buffer_18 (.A(clock_17), .X(clock_18));
  sky130_fd_sc_hd__clkbuf_16 clock_buffer_19 (.A(clock_18), .X(clock_19));
  sky130_fd_sc_hd__clkbuf_16 clock_buffer_20 (.A(clock_19), .X(clock_20));
  sky130_fd_sc_hd__clkbuf_16 clock_buffer_21 (.A(clock_20), .X(clock_21));
  sky130_fd_sc_hd__clkbuf_16 clock_buffer_22 (.A(clock_21), .X(clock_22));
  sky130_fd_sc_hd__clkbuf_16 clock_buffer_23 (.A(clock_22), .X(clock_23));

  sky130_fd_sc_hd__dlygate4sd3_1 data_delay (.A(data_in), .X(delayed));
  sky130_fd_sc_hd__dfxtp_1 capture (.CLK(clock_23), .D(delayed), .Q(data_out));
endmodule
