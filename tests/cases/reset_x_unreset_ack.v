module reset_x_unreset_ack;

  // The register port's busy flop, which drives reg_ack, keeps its power-up x through the first reset, as it
  // would without a reset: forced to x until the port's synchronized reset is released.
  initial begin
    force reset_x_tb.dut.u_register_port.busy = 1'bx;
    wait (reset_x_tb.dut.u_register_port.rst_n === 1'b1);
    release reset_x_tb.dut.u_register_port.busy;
  end

endmodule
