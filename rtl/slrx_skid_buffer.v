module slrx_skid_buffer #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             rst_n,

  input  wire             in_valid,
  output wire             in_ready,
  input  wire [WIDTH-1:0] in_data,

  output reg              out_valid,
  input  wire             out_ready,
  output reg  [WIDTH-1:0] out_data
);

  reg             spare_valid;
  reg [WIDTH-1:0] spare_data;

  // out_ready only steers the register enables
  wire take = !out_valid || out_ready;

  assign in_ready = !spare_valid;

  always @(posedge clk) begin
    if (take && spare_valid) begin
      out_data <= spare_data;
    end else if (take && in_valid) begin
      out_data <= in_data;
    end
    if (!take && !spare_valid && in_valid) begin
      spare_data <= in_data;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (take) begin
      out_valid <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid) begin
      spare_valid <= 1'b1;
    end
  end

endmodule
