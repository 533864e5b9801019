module slrx_register_port (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        core_rst_n,

  input  wire        reg_req,
  input  wire        reg_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [31:0] reg_wdata,
  output wire        reg_ack,
  output reg  [31:0] reg_rdata,

  output reg         access_req,
  output reg         access_we,
  output reg  [9:0]  access_addr,
  output reg  [31:0] access_wdata,
  input  wire        access_ack,
  input  wire [31:0] access_rdata
);

  reg  busy;
  wire ack_seen;

  slrx_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (clk),
    .d   (access_ack),
    .q   (ack_seen)
  );

  // a new request waits for the core's acknowledge of the previous one to fall,
  // which after a register-side reset may still be on its way
  wire start = !busy && !access_req && reg_req && !ack_seen;

  // the request fields stay in flops while access_req is high, so the core samples them settled
  always @(posedge clk) begin
    if (start) begin
      access_we <= reg_we;
      access_addr <= reg_addr[11:2];
      access_wdata <= reg_wdata;
    end
    if (access_req && ack_seen) begin
      reg_rdata <= access_rdata;
    end
  end

  // The core clears its acknowledge in reset, but one raised just before may still be in the
  // synchronizer. It is ignored until the core reset has been released here, so the request
  // stays up and the core serves the access again. The core reset falls at any time in a cycle,
  // so access_req alone takes that decision, and reg_ack follows it without a flop of its own.
  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      access_req <= 1'b0;
    end else begin
      if (start) begin
        access_req <= 1'b1;
      end else if (busy && ack_seen && core_rst_n) begin
        access_req <= 1'b0;
      end
      if (access_req) begin
        busy <= 1'b1;
      end else if (!reg_req) begin
        busy <= 1'b0;
      end
    end
  end

  assign reg_ack = busy && !access_req && rst_n;

endmodule
