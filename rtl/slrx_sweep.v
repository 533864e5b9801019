module slrx_sweep (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [1:0]   phase,
  input  wire [19:0]  cfg_tick_divider,
  output reg  [11:0]  tick,

  input  wire         flushing,
  output wire         flush_done,

  output reg  [7:0]   sweep_index,
  output wire         sweep_read,
  input  wire         sweep_valid,
  input  wire         sweep_busy,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [127:0] state_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [255:0] tag_rdata,
  output wire         sweep_write,
  output wire [127:0] sweep_wdata,

  output reg          entry_valid,
  input  wire         entry_ready,
  output reg          entry_flushed,
  output reg  [7:0]   entry_index,
  output reg  [53:0]  entry_key,
  output reg  [14:0]  entry_length,
  output wire         entry_keyed,

  output reg          release_valid,
  input  wire         release_ready,
  output reg  [7:0]   release_head,
  output reg  [7:0]   release_tail
);

  // tick counter
  reg [19:0] tick_cycles;

  always @(posedge clk) begin
    if (!rst_n) begin
      tick_cycles <= 20'd0;
      tick <= 12'd0;
    end else if (tick_cycles >= cfg_tick_divider) begin
      tick_cycles <= 20'd0;
      tick <= tick + 12'd1;
    end else begin
      tick_cycles <= tick_cycles + 20'd1;
    end
  end

  // one visit a round: read in cycle 3, decide in cycle 0, write in cycle 1
  reg       reading;
  reg       read_skip;
  reg       read_flush;
  reg       expiring;
  reg [8:0] visits;
  reg [53:0] kept;

  wire read_slot = (phase == 2'd3);
  wire decide_slot = (phase == 2'd0);
  wire write_slot = (phase == 2'd1);
  wire pass_done = flushing && visits[8];

  assign sweep_read = read_slot && !expiring && !entry_valid && !release_valid && !pass_done;
  assign sweep_write = write_slot && expiring;
  assign sweep_wdata = {kept, 74'd0};
  assign entry_keyed = kept[20];
  assign flush_done = pass_done && !reading && !expiring && !entry_valid && !release_valid;

  // age in ticks, modulo 4096, against t-reassembly: tick - opened - limit in one carry-save sum,
  // with 4096 added back when the tick counter has wrapped since the sdu opened
  wire [14:0] held = state_rdata[14:0];
  wire [11:0] opened = state_rdata[54:43];
  wire [11:0] limit = state_rdata[93:82];
  /* verilator lint_off UNUSEDSIGNAL */
  wire [13:0] margin = {2'd0, tick} + {2'b11, ~opened} + {2'b11, ~limit} + 14'd2;
  /* verilator lint_on UNUSEDSIGNAL */
  wire        wrapped = tick < opened;
  wire        old = wrapped ? !(margin[13] && !margin[12]) : !margin[13];
  wire        expire = !read_skip && (held != 15'd0) && (read_flush || old);
  wire        decided = decide_slot && reading;
  wire        advance = (decided && !expire) || sweep_write;

  always @(posedge clk) begin
    if (!rst_n) begin
      sweep_index <= 8'd0;
      reading <= 1'b0;
      expiring <= 1'b0;
      visits <= 9'd0;
      entry_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      if (sweep_read) begin
        reading <= 1'b1;
      end else if (decide_slot) begin
        reading <= 1'b0;
      end

      if (decided && expire) begin
        expiring <= 1'b1;
      end else if (sweep_write) begin
        expiring <= 1'b0;
      end

      if (advance) begin
        sweep_index <= sweep_index + 8'd1;
      end

      if (!flushing) begin
        visits <= 9'd0;
      end else if (advance && read_flush) begin
        visits <= visits + 9'd1;
      end

      if (sweep_write) begin
        entry_valid <= 1'b1;
      end else if (entry_ready) begin
        entry_valid <= 1'b0;
      end

      if (sweep_write) begin
        release_valid <= 1'b1;
      end else if (release_ready) begin
        release_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (sweep_read) begin
      read_skip <= !sweep_valid || sweep_busy;
      read_flush <= flushing;
    end
  end

  // configuration, key flag and reference are written back with the sdu closed, loaded on every
  // visit so that the enable does not wait for the age compare
  always @(posedge clk) begin
    if (decided) begin
      kept <= state_rdata[127:74];
      entry_flushed <= read_flush;
      entry_index <= sweep_index;
      entry_key <= tag_rdata[{sweep_index[1:0], 6'd0} +: 54];
      entry_length <= held;
      release_head <= state_rdata[34:27];
      release_tail <= state_rdata[42:35];
    end
  end

endmodule
