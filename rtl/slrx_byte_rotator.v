module slrx_byte_rotator (
  input  wire [127:0] data_in,
  input  wire [3:0]   amount,
  output wire [127:0] data_out
);

  // lane i takes byte (i + amount) mod 16, in four rotate steps
  wire [127:0] by_one = amount[0] ? {data_in[7:0], data_in[127:8]} : data_in;
  wire [127:0] by_two = amount[1] ? {by_one[15:0], by_one[127:16]} : by_one;
  wire [127:0] by_four = amount[2] ? {by_two[31:0], by_two[127:32]} : by_two;

  assign data_out = amount[3] ? {by_four[63:0], by_four[127:64]} : by_four;

endmodule
