`timescale 1ns/1fs

module reset_x_tb;

  parameter HOLD_NS = 50.0;
  parameter SETTLE_NS = 20.0;
  parameter AFTER_CYCLES = 400;

  reg clk_core;
  reg clk_dec;
  reg clk_reg;
  reg rst_core_n;
  reg rst_dec_n;
  reg rst_reg_n;

  wire in_tready;
  wire eg_tvalid;
  wire [127:0] eg_tdata;
  wire [15:0] eg_tkeep;
  wire eg_tlast;
  wire eg_desc_tvalid;
  wire [127:0] eg_desc_tdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  // idle inputs
  slrx dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_dec(clk_dec),
    .rst_dec_n(rst_dec_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    clk_core = 1'b0;
    forever #0.581287 clk_core = !clk_core;
  end

  initial begin
    clk_dec = 1'b0;
    #0.3;
    forever #1.0172525 clk_dec = !clk_dec;
  end

  initial begin
    clk_reg = 1'b0;
    #0.7;
    forever #5.0 clk_reg = !clk_reg;
  end

  // checks on the falling edge of clk_core
  reg checking;
  reg settled;
  integer samples;
  integer bad;
  reg [8*40-1:0] first_problem;
  realtime first_time;

  task note;
    input [8*40-1:0] problem;
    begin
      if (bad == 0) begin
        first_problem = problem;
        first_time = $realtime;
      end
      bad = bad + 1;
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      samples = samples + 1;
      if (^{in_tready, eg_tvalid, eg_desc_tvalid, reg_ack, scan_out} === 1'bx) begin
        if (in_tready !== 1'b0 && in_tready !== 1'b1) note("in_tready is unknown");
        else if (eg_tvalid !== 1'b0 && eg_tvalid !== 1'b1) note("eg_tvalid is unknown");
        else if (eg_desc_tvalid !== 1'b0 && eg_desc_tvalid !== 1'b1) note("eg_desc_tvalid is unknown");
        else if (reg_ack !== 1'b0 && reg_ack !== 1'b1) note("reg_ack is unknown");
        else note("scan_out is unknown");
      end else if (settled) begin
        if ((!rst_dec_n || !rst_core_n) && in_tready) note("in_tready is 1 in reset");
        else if (!rst_core_n && eg_tvalid) note("eg_tvalid is 1 in reset");
        else if (!rst_core_n && eg_desc_tvalid) note("eg_desc_tvalid is 1 in reset");
        else if (!rst_reg_n && reg_ack) note("reg_ack is 1 in reset");
      end
    end
  end

  task start_check;
    begin
      samples = 0;
      bad = 0;
      checking = 1'b1;
    end
  endtask

  task report;
    input [8*24-1:0] name;
    begin
      checking = 1'b0;
      if (samples == 0)
        $display("FAIL %0s: no samples", name);
      else if (bad)
        $display("FAIL %0s: %0s at %0.3f ns, %0d of %0d samples bad", name, first_problem, first_time, bad, samples);
      else
        $display("PASS %0s: control outputs known in %0d samples", name, samples);
    end
  endtask

  // Each reset is held for HOLD_NS. Outputs are judged from power-up plus SETTLE_NS, and from the
  // moment of assertion for a later reset, whose port values are checked after SETTLE_NS.
  task hold_and_release;
    input [1:0] which;
    begin
      #(HOLD_NS - SETTLE_NS);
      report(which == 0 ? "held all" : which == 1 ? "held rst_dec_n" : which == 2 ? "held rst_core_n" : "held rst_reg_n");
      rst_dec_n = 1'b1;
      rst_core_n = 1'b1;
      rst_reg_n = 1'b1;
      settled = 1'b0;
      start_check;
      repeat (AFTER_CYCLES) @(posedge clk_core);
      report(which == 0 ? "after all" : which == 1 ? "after rst_dec_n" : which == 2 ? "after rst_core_n" : "after rst_reg_n");
    end
  endtask

  initial begin
    checking = 1'b0;
    settled = 1'b0;
    rst_dec_n = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;

    // power-up
    #(SETTLE_NS);
    settled = 1'b1;
    start_check;
    hold_and_release(0);

    // each reset alone
    #3.1;
    start_check;
    rst_dec_n = 1'b0;
    #(SETTLE_NS);
    settled = 1'b1;
    hold_and_release(1);

    #3.1;
    start_check;
    rst_core_n = 1'b0;
    #(SETTLE_NS);
    settled = 1'b1;
    hold_and_release(2);

    #3.1;
    start_check;
    rst_reg_n = 1'b0;
    #(SETTLE_NS);
    settled = 1'b1;
    hold_and_release(3);

    $display("RESET_X END");
    $finish;
  end

  initial begin
    #10000;
    $display("FAIL reset_x: watchdog at 10 us");
    $finish;
  end

endmodule
