module slrx_ingress_fifo (
  input  wire         clk_dec,
  input  wire         dec_rst_n,
  input  wire         core_rst_dec_n,

  input  wire         in_tvalid,
  output wire         in_tready,
  input  wire [127:0] in_tdata,
  input  wire [15:0]  in_tkeep,
  input  wire         in_tlast,
  input  wire [23:0]  in_tuser,

  input  wire         clk_core,
  input  wire         core_rst_n,

  output reg          fifo_valid,
  input  wire         fifo_ready,
  output reg  [127:0] fifo_data,
  output reg  [15:0]  fifo_keep,
  output reg          fifo_last,
  output reg  [23:0]  fifo_user,
  output reg          fifo_abort,

  input  wire         pool_ready,
  input  wire         test_enable
);

  localparam WORD = 169;

  function [3:0] gray_to_binary;
    input [3:0] gray;
    begin
      gray_to_binary[3] = gray[3];
      gray_to_binary[2] = gray[3] ^ gray[2];
      gray_to_binary[1] = gray[3] ^ gray[2] ^ gray[1];
      gray_to_binary[0] = gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
    end
  endfunction

  // Each reset empties the FIFO in a round: the side raises its down flag, the other side
  // stops using the pair and echoes it, and only then is the side's own pointer cleared, so
  // that a Gray pointer never jumps while the other side reads it. A side reads the other's
  // pointer again only once the synchronized copy is 0 in every bit.
  reg        dec_down;
  reg        dec_wait;
  reg        dec_used;
  reg        dec_echo;
  reg [3:0]  write_binary;
  reg [3:0]  write_gray;
  reg        core_down;
  reg        core_echo;
  reg [3:0]  read_binary;
  reg [3:0]  read_gray;
  reg        pool_ready_core;

  wire       core_down_dec;
  wire       core_echo_dec;
  wire [3:0] read_gray_dec;
  wire       pool_ready_dec;
  wire       dec_down_core;
  wire       dec_echo_core;
  wire [3:0] write_gray_core;

  // crossings into the decoder domain
  slrx_sync #(.WIDTH(1)) u_core_down_sync (
    .clk (clk_dec),
    .d   (core_down),
    .q   (core_down_dec)
  );

  slrx_sync #(.WIDTH(1)) u_core_echo_sync (
    .clk (clk_dec),
    .d   (core_echo),
    .q   (core_echo_dec)
  );

  slrx_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk (clk_dec),
    .d   (read_gray),
    .q   (read_gray_dec)
  );

  slrx_sync #(.WIDTH(1)) u_pool_ready_sync (
    .clk (clk_dec),
    .d   (pool_ready_core),
    .q   (pool_ready_dec)
  );

  // crossings into the core domain
  slrx_sync #(.WIDTH(1)) u_dec_down_sync (
    .clk (clk_core),
    .d   (dec_down),
    .q   (dec_down_core)
  );

  slrx_sync #(.WIDTH(1)) u_dec_echo_sync (
    .clk (clk_core),
    .d   (dec_echo),
    .q   (dec_echo_core)
  );

  slrx_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk (clk_core),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  // write side
  reg       ready;
  reg       block_open;
  reg       discard;
  reg [1:0] core_reset_hold;

  wire       both_in_reset = !dec_rst_n && !core_rst_dec_n;
  wire       dec_live = dec_rst_n && !dec_down && !dec_wait && !dec_echo && !core_down_dec;
  wire       dec_round_done = dec_down && core_echo_dec && write_gray == 4'd0 && read_gray_dec == 4'd0;
  wire       write_clear = core_down_dec || (dec_down && core_echo_dec) || both_in_reset;
  wire       accept = in_tvalid && in_tready;
  wire       write = accept && dec_live && !discard;
  wire [3:0] write_binary_next = write_binary + {3'd0, write};
  wire [3:0] used_next = write_binary_next - gray_to_binary(read_gray_dec);
  wire       block_open_next = accept ? !in_tlast : block_open;

  // a block that was open when the core went down is accepted to its end and dropped
  wire       discard_next = block_open_next && (discard || core_down_dec);

  // falls with either reset itself, not at the next clock; the core reset comes through its own
  // synchronizer in clk_dec, which asserts asynchronously
  assign in_tready = ready && dec_rst_n && core_rst_dec_n;

  // decoder round
  // A reset starts a round only if the decoder side was live since the last one, and a round starts
  // only once the core's echo of the last one has fallen, so that an old echo is never taken
  // for a new one. A long reset completes its round before the release.
  always @(posedge clk_dec) begin
    if (both_in_reset) begin
      dec_down <= 1'b1;
      dec_wait <= 1'b0;
      dec_used <= 1'b0;
    end else begin
      if (!dec_rst_n && dec_used) begin
        dec_down <= 1'b1;
        dec_used <= 1'b0;
      end else begin
        if (dec_round_done) begin
          dec_down <= 1'b0;
        end
        if (dec_rst_n && !dec_down && !dec_wait) begin
          dec_used <= 1'b1;
        end
      end
      dec_wait <= (dec_down || dec_wait) && core_echo_dec;
    end
  end

  // echo of a core round
  always @(posedge clk_dec) begin
    if (core_down_dec && write_gray == 4'd0) begin
      dec_echo <= 1'b1;
    end else if (!core_down_dec && read_gray_dec == 4'd0) begin
      dec_echo <= 1'b0;
    end
  end

  // Hold ready low for three cycles after the core reset is released in clk_dec. core_down may
  // reach clk_dec after that release, and by then pool_ready_dec shows the pool as it was after
  // the reset, because a clk_core edge falls within each clk_dec period.
  always @(posedge clk_dec) begin
    if (!core_rst_dec_n) begin
      core_reset_hold <= 2'd3;
    end else if (core_reset_hold != 2'd0) begin
      core_reset_hold <= core_reset_hold - 2'd1;
    end
  end

  always @(posedge clk_dec) begin
    if (!dec_rst_n) begin
      ready <= 1'b0;
      block_open <= 1'b0;
      discard <= 1'b0;
    end else begin
      ready <= dec_live && core_rst_dec_n && core_reset_hold == 2'd0 && pool_ready_dec
               && (discard_next || used_next < 4'd8);
      block_open <= block_open_next;
      discard <= discard_next;
    end
    if (dec_live) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ {1'b0, write_binary_next[3:1]};
    end else if (write_clear) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end
  end

  // storage
  wire [WORD-1:0]   write_word = {in_tuser, in_tlast, in_tkeep, in_tdata};
  wire [8*WORD-1:0] storage;

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : entry
      localparam [2:0] SLOT = slot;

      wire           slot_clk;
      reg [WORD-1:0] word;

      slrx_clock_gate u_clock_gate (
        .clk         (clk_dec),
        .enable      (write && write_binary[2:0] == SLOT),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        word <= write_word;
      end

      assign storage[slot*WORD +: WORD] = word;
    end
  endgenerate

  // read side
  reg block_started;
  reg abort_pending;

  wire            core_live = core_rst_n && !core_down && !core_echo && !dec_down_core;
  wire            core_round_done = dec_echo_core && write_gray_core == 4'd0 && read_gray == 4'd0;
  wire            read_clear = dec_down_core || (core_down && dec_echo_core);
  wire            empty = write_gray_core == read_gray;
  wire            output_free = !fifo_valid || fifo_ready;
  wire            pop = core_live && !empty && output_free && !abort_pending;
  wire            load_abort = abort_pending && output_free;
  wire [WORD-1:0] read_word = storage[read_binary[2:0]*WORD +: WORD];
  wire [3:0]      read_binary_next = read_binary + {3'd0, pop};

  // echo of a decoder round, kept through a core reset
  always @(posedge clk_core) begin
    if (dec_down_core && read_gray == 4'd0) begin
      core_echo <= 1'b1;
    end else if (!dec_down_core && write_gray_core == 4'd0) begin
      core_echo <= 1'b0;
    end
  end

  // The core round ends on any echo, even one left from the last round. Such an echo only comes
  // after a core reset shorter than a clk_core period, while in_tready is still held low for the
  // pool rebuild of the reset before, so nothing can have been written.
  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_down <= 1'b1;
      pool_ready_core <= 1'b0;
      fifo_valid <= 1'b0;
      block_started <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      if (core_round_done) begin
        core_down <= 1'b0;
      end
      pool_ready_core <= pool_ready;
      if (pop || load_abort) begin
        fifo_valid <= 1'b1;
      end else if (fifo_ready) begin
        fifo_valid <= 1'b0;
      end
      if (pop) begin
        block_started <= !read_word[144];
      end else if (load_abort) begin
        block_started <= 1'b0;
      end
      if (load_abort) begin
        abort_pending <= 1'b0;
      end else if (dec_down_core && block_started) begin
        abort_pending <= 1'b1;
      end
    end
    if (core_live) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ {1'b0, read_binary_next[3:1]};
    end else if (read_clear) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
    end
  end

  // output register
  always @(posedge clk_core) begin
    if (pop || load_abort) begin
      fifo_data <= read_word[127:0] & {128{!load_abort}};
      fifo_keep <= read_word[143:128] & {16{!load_abort}};
      fifo_last <= read_word[144] || load_abort;
      fifo_user <= read_word[168:145] & {24{!load_abort}};
      fifo_abort <= load_abort;
    end
  end

endmodule
