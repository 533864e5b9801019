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

  localparam PORT_IDLE = 2'd0;
  localparam PORT_WAIT = 2'd1;
  localparam PORT_DONE = 2'd2;

  reg  [1:0] port_state;
  reg        ack;
  wire       ack_seen;

  slrx_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (clk),
    .d   (access_ack),
    .q   (ack_seen)
  );

  // a new request waits for the core's acknowledge of the previous one to fall,
  // which after a register-side reset may still be on its way
  wire start = (port_state == PORT_IDLE) && reg_req && !ack_seen;

  // The core clears its acknowledge in reset, but one raised just before may still be in the
  // synchronizer. It is ignored until the core reset has been released here, so the request
  // stays up and the core serves the access again.
  wire acknowledged = (port_state == PORT_WAIT) && ack_seen && core_rst_n;

  // the request fields stay in flops while access_req is high, so the core samples them settled
  always @(posedge clk) begin
    if (start) begin
      access_we <= reg_we;
      access_addr <= reg_addr[11:2];
      access_wdata <= reg_wdata;
    end
    if (acknowledged) begin
      reg_rdata <= access_rdata;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      port_state <= PORT_IDLE;
      access_req <= 1'b0;
      ack <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (start) begin
            access_req <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (acknowledged) begin
            access_req <= 1'b0;
            ack <= 1'b1;
            port_state <= PORT_DONE;
          end
        end
        default: begin
          if (!reg_req) begin
            ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  assign reg_ack = ack && rst_n;

endmodule
