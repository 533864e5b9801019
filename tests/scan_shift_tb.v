`timescale 1ns/10ps

module scan_shift_tb;

  parameter CYCLES = 1100;
  parameter SEED = 1;

  reg clock;
  reg reset_n;
  reg [15:0] scan_in;
  wire [15:0] scan_out;

  wire in_tready;
  wire eg_tvalid;
  wire [127:0] eg_tdata;
  wire [15:0] eg_tkeep;
  wire eg_tlast;
  wire eg_desc_tvalid;
  wire [127:0] eg_desc_tdata;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // one tester clock on all three clock ports
  slrx dut (
    .clk_core(clock),
    .rst_core_n(reset_n),
    .clk_dec(clock),
    .rst_dec_n(reset_n),
    .clk_reg(clock),
    .rst_reg_n(reset_n),
    .in_tvalid(1'b0),
    .in_tready(in_tready),
    .in_tdata(128'd0),
    .in_tkeep(16'd0),
    .in_tlast(1'b0),
    .in_tuser(24'd0),
    .eg_tvalid(eg_tvalid),
    .eg_tready(1'b1),
    .eg_tdata(eg_tdata),
    .eg_tkeep(eg_tkeep),
    .eg_tlast(eg_tlast),
    .eg_desc_tvalid(eg_desc_tvalid),
    .eg_desc_tready(1'b1),
    .eg_desc_tdata(eg_desc_tdata),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(12'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 100 MHz, low for the first half of each cycle
  initial begin
    clock = 1'b0;
    forever begin
      #5 clock = 1'b1;
      #5 clock = 1'b0;
    end
  end

  // Sample scan_out, then drive the next bits, 4 ns ahead of each rising edge. A line
  // "cycle scan_in scan_out" per cycle; the script finds each chain's delay and polarity.
  integer cycle;
  integer seed;
  reg [15:0] sampled;
  initial begin
    reset_n = 1'b1;
    scan_in = 16'd0;
    seed = SEED;
    #1;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      sampled = scan_out;
      scan_in = $random(seed);
      $display("SHIFT %0d %b %b", cycle, scan_in, sampled);
      #10;
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
