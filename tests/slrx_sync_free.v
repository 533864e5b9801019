module slrx_sync #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  reg [WIDTH-1:0] previous;
  reg [WIDTH-1:0] stage1;
  reg [WIDTH-1:0] stage2;
  integer         late_percent [0:WIDTH-1];
  integer         edges;
  integer         i;

  // Each bit takes one or two cycles: a late first stage keeps the value that d had at the
  // previous edge, as a path near the bound or a slow metastable resolution would. Every bit
  // is always early, always late or either at random, chosen afresh every 4096 edges.
  task pick;
    for (i = 0; i < WIDTH; i = i + 1) begin
      case ($urandom % 3)
        0: late_percent[i] = 0;
        1: late_percent[i] = 100;
        default: late_percent[i] = 50;
      endcase
    end
  endtask

  initial begin
    edges = 0;
    pick;
  end

  always @(posedge clk) begin
    for (i = 0; i < WIDTH; i = i + 1) begin
      stage1[i] <= ($urandom % 100 < late_percent[i]) ? previous[i] : d[i];
    end
    previous <= d;
    stage2 <= stage1;
    edges = edges + 1;
    if (edges % 4096 == 0) begin
      pick;
    end
  end

  assign q = stage2;

endmodule
