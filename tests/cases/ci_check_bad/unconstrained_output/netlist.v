// Register between two ports

module ci_case (
    input  clk,
    input  data_in,
    output data_out
);

    wire data_buffered;
    wire data_registered;

    sky130_fd_sc_hd__buf_1 u_input (.A(data_in), .X(data_buffered));
    sky130_fd_sc_hd__dfxtp_1 u_register (.CLK(clk), .D(data_buffered), .Q(data_registered));
    sky130_fd_sc_hd__buf_1 u_output (.A(data_registered), .X(data_out));

endmodule
