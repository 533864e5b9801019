`timescale 1ns/1ps

module ingress_fifo_tb;

  localparam real CORE_PERIOD = 1.162574;
  localparam real DEC_PERIOD = 2.034505;
  localparam int POOL_CYCLES = 256;
  localparam int MAX_BEATS = 1 << 20;
  localparam int MAX_RESETS = 1 << 14;
  localparam int REPORT_LIMIT = 20;

  // a beat written before a decoder reset may still leave in the cycles that dec_down takes to
  // reach the core: one clk_dec period to be set and up to three clk_core edges to cross
  localparam real DEC_RESET_REACH = DEC_PERIOD + 4.0 * CORE_PERIOD + 0.01;

  int episodes = 300;
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("FIFO_RESET FAIL at %0.3f ns: %s", $realtime, text);
  endtask

  // clocks
  logic clk_core = 0;
  logic clk_dec = 0;

  initial begin
    #(($urandom % 1000) * CORE_PERIOD / 1000.0);
    forever #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  end

  initial begin
    #(($urandom % 1000) * DEC_PERIOD / 1000.0);
    forever #(DEC_PERIOD / 2.0) clk_dec = !clk_dec;
  end

  // resets at the pins, and their synchronizers with a release of one or two cycles
  logic rst_core_n = 0;
  logic rst_dec_n = 0;
  logic [2:0] core_stages;
  logic [2:0] dec_stages;
  logic [2:0] core_dec_stages;
  wire core_rst_n = core_stages[1];
  wire dec_rst_n = dec_stages[1];
  wire core_rst_dec_n = core_dec_stages[1];

  // bit 2 marks the first edge after the release, at which the first stage may stay low
  function automatic logic [2:0] release_step(input logic [2:0] stages);
    return {1'b1, stages[0], stages[2] || ($urandom % 2 == 0)};
  endfunction

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      core_stages <= 3'b000;
    else
      core_stages <= release_step(core_stages);
  end

  always @(posedge clk_dec or negedge rst_dec_n) begin
    if (!rst_dec_n)
      dec_stages <= 3'b000;
    else
      dec_stages <= release_step(dec_stages);
  end

  always @(posedge clk_dec or negedge rst_core_n) begin
    if (!rst_core_n)
      core_dec_stages <= 3'b000;
    else
      core_dec_stages <= release_step(core_dec_stages);
  end

  // cell pool: rebuilt after every core reset
  logic pool_ready = 0;
  int pool_count = 0;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      pool_ready <= 1'b0;
      pool_count <= 0;
    end else if (pool_count < POOL_CYCLES) begin
      pool_count <= pool_count + 1;
    end else begin
      pool_ready <= 1'b1;
    end
  end

  // design
  logic in_tvalid = 0;
  wire in_tready;
  logic [127:0] in_tdata = 0;
  logic in_tlast = 0;
  wire fifo_valid;
  logic fifo_ready = 0;
  wire [127:0] fifo_data;
  wire [15:0] fifo_keep;
  wire fifo_last;
  wire [23:0] fifo_user;
  wire fifo_abort;

  slrx_ingress_fifo dut (
    .clk_dec        (clk_dec),
    .dec_rst_n      (dec_rst_n),
    .core_rst_dec_n (core_rst_dec_n),
    .in_tvalid      (in_tvalid),
    .in_tready      (in_tready),
    .in_tdata       (in_tdata),
    .in_tkeep       (16'hFFFF),
    .in_tlast       (in_tlast),
    .in_tuser       (24'd0),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .fifo_valid     (fifo_valid),
    .fifo_ready     (fifo_ready),
    .fifo_data      (fifo_data),
    .fifo_keep      (fifo_keep),
    .fifo_last      (fifo_last),
    .fifo_user      (fifo_user),
    .fifo_abort     (fifo_abort),
    .pool_ready     (pool_ready),
    .test_enable    (1'b0)
  );

  // reset record
  realtime dec_reset_at [MAX_RESETS];
  realtime core_reset_at [MAX_RESETS];
  int dec_resets = 0;
  int core_resets = 0;

  // beats as accepted: each carries its number, block and place in the block
  realtime accepted_at [MAX_BEATS];
  int beat_block [MAX_BEATS];
  int beat_index [MAX_BEATS];
  bit beat_last [MAX_BEATS];
  bit block_cut_by_core [MAX_BEATS];
  int accepted = 0;

  // decoder: a block is offered with in_tvalid held, and restarted after a decoder reset
  bit sending = 1;
  int block_number = 0;
  int block_length = 1;
  int block_place = 0;
  int gap_percent = 0;

  task automatic next_beat();
    in_tvalid <= 1'b1;
    in_tdata <= {64'd0, 8'(block_place), 24'(block_number), 32'(accepted)};
    in_tlast <= block_place == block_length - 1;
  endtask

  always @(posedge clk_dec) begin
    if (!rst_dec_n || !dec_rst_n) begin
      in_tvalid <= 1'b0;
      block_place = 0;
    end else if (in_tvalid && in_tready) begin
      accepted_at[accepted] = $realtime;
      beat_block[accepted] = block_number;
      beat_index[accepted] = block_place;
      beat_last[accepted] = in_tlast;
      accepted++;
      if (in_tlast) begin
        block_number++;
        block_place = 0;
        block_length = 1 + $urandom % 6;
      end else begin
        block_place++;
      end
      if ((block_place != 0 || sending) && $urandom % 100 >= gap_percent)
        next_beat();
      else
        in_tvalid <= 1'b0;
    end else if (!in_tvalid && (block_place != 0 || sending) && $urandom % 100 >= gap_percent) begin
      next_beat();
    end
  end

  // a block abandoned by a decoder reset is never finished: the next one gets a new number
  always @(negedge rst_dec_n) begin
    if (block_place != 0) begin
      block_number++;
      block_length = 1 + $urandom % 6;
    end
  end

  // core side: output taken at a varying rate
  int ready_percent = 100;
  int delivered = 0;
  int last_number = -1;
  bit core_open = 0;
  int core_block = 0;
  int core_place = 0;

  always @(posedge clk_core)
    fifo_ready <= $urandom % 100 < ready_percent;

  // a beat counts as handed to the core at the first edge that shows it valid
  realtime offered_at = 0;
  bit fresh = 1;

  always @(posedge clk_core) begin
    if (fresh && fifo_valid)
      offered_at = $realtime;
    fresh = !fifo_valid || fifo_ready || !core_rst_n;
  end

  function automatic bit reset_between(input realtime first, input realtime second, input bit core);
    if (core) begin
      for (int i = core_resets - 1; i >= 0; i--)
        if (core_reset_at[i] > first && core_reset_at[i] <= second)
          return 1;
    end else begin
      for (int i = dec_resets - 1; i >= 0; i--)
        if (dec_reset_at[i] > first && dec_reset_at[i] <= second)
          return 1;
    end
    return 0;
  endfunction

  function automatic bit droppable(input int number);
    return reset_between(accepted_at[number], $realtime, 0) || reset_between(accepted_at[number], $realtime, 1)
           || block_cut_by_core[beat_block[number]];
  endfunction

  always @(posedge clk_core) begin
    int number;
    int block;
    int place;
    #0;
    if (core_rst_n && fifo_valid && fifo_ready) begin
      if (fifo_abort) begin
        if (!fifo_last)
          fail("abort beat without fifo_last");
        if (!core_open)
          fail("abort with no block open");
        core_open = 1'b0;
      end else begin
        number = int'(fifo_data[31:0]);
        block = int'(fifo_data[55:32]);
        place = int'(fifo_data[63:56]);
        if (number >= accepted || number < 0) begin
          fail($sformatf("beat %0d was never written", number));
        end else if (number <= last_number) begin
          fail($sformatf("beat %0d (block %0d, beat %0d) delivered again or out of order, after beat %0d",
                         number, block, place, last_number));
        end else begin
          if (block != beat_block[number] || place != beat_index[number] || fifo_last != beat_last[number])
            fail($sformatf("beat %0d delivered with other contents", number));
          for (int skipped = last_number + 1; skipped < number; skipped++)
            if (!droppable(skipped))
              fail($sformatf("beat %0d lost with no reset after it was written", skipped));
          for (int i = dec_resets - 1; i >= 0; i--)
            if (dec_reset_at[i] > accepted_at[number] && offered_at > dec_reset_at[i] + DEC_RESET_REACH)
              fail($sformatf("beat %0d written before the decoder reset at %0.3f ns handed to the core %0.3f ns after it",
                             number, dec_reset_at[i], offered_at - dec_reset_at[i]));
          if (reset_between(accepted_at[number], offered_at, 1))
            fail($sformatf("beat %0d written before a core reset delivered after it", number));
          last_number = number;
        end
        if (place == 0) begin
          if (core_open)
            fail($sformatf("block %0d starts while block %0d is open, with no abort", block, core_block));
        end else if (!core_open || block != core_block || place != core_place + 1) begin
          fail($sformatf("beat %0d of block %0d follows %s", place, block,
                         core_open ? $sformatf("beat %0d of block %0d", core_place, core_block) : "no open block"));
        end
        core_open = !fifo_last;
        core_block = block;
        core_place = place;
        delivered++;
      end
    end
  end

  // Gray pointers: a move other than one step forward must not meet a reader on the far side
  // until the far copy shows the new value in every bit
  function automatic logic [3:0] gray_step(input logic [3:0] gray);
    logic [3:0] binary;
    binary = {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]} + 4'd1;
    return binary ^ {1'b0, binary[3:1]};
  endfunction

  logic [3:0] write_before = 0;
  logic [3:0] read_before = 0;
  bit write_jump = 0;
  bit read_jump = 0;

  always @(posedge clk_dec) begin
    #0;
    if (dut.write_gray != write_before && dut.write_gray != gray_step(write_before))
      write_jump = 1'b1;
    write_before = dut.write_gray;
    if (read_jump && dut.read_gray_dec == dut.read_gray)
      read_jump = 1'b0;
    if (read_jump && dut.dec_live)
      fail($sformatf("the decoder side uses a copy of the read pointer (%b) that is still moving to %b",
                     dut.read_gray_dec, dut.read_gray));
  end

  always @(posedge clk_core) begin
    #0;
    if (dut.read_gray != read_before && dut.read_gray != gray_step(read_before))
      read_jump = 1'b1;
    read_before = dut.read_gray;
    if (write_jump && dut.write_gray_core == dut.write_gray)
      write_jump = 1'b0;
    if (write_jump && dut.core_live)
      fail($sformatf("the core side uses a copy of the write pointer (%b) that is still moving to %b",
                     dut.write_gray_core, dut.write_gray));
  end

  // the core side goes live after its reset only once the decoder side has echoed core_down,
  // so that the decoder drops the rest of an open block even if a short core_down escapes it
  bit core_echoed = 0;

  always @(negedge rst_core_n)
    core_echoed = dut.dec_echo;

  always @(posedge clk_dec)
    if (dut.dec_echo)
      core_echoed = 1'b1;

  always @(posedge clk_core) begin
    #0;
    if (dut.core_live && !core_echoed)
      fail("the core side is live after a core reset that the decoder side has not echoed");
  end

  // in_tready: low in either reset, and from a core reset until the pool is ready again
  bit pool_wait = 1;
  realtime pool_wait_since = 0;

  always @(negedge rst_core_n) begin
    core_reset_at[core_resets] = $realtime;
    core_resets++;
    pool_wait = 1'b1;
    pool_wait_since = $realtime;
    core_open = 1'b0;
    if (block_place != 0)
      block_cut_by_core[block_number] = 1'b1;
  end

  always @(posedge pool_ready)
    pool_wait = 1'b0;

  always @(negedge rst_dec_n) begin
    dec_reset_at[dec_resets] = $realtime;
    dec_resets++;
  end

  always @(posedge clk_dec or negedge clk_dec or posedge in_tready) begin
    if (in_tready && (!rst_dec_n || !rst_core_n))
      fail($sformatf("in_tready high while %s is asserted", !rst_dec_n ? "rst_dec_n" : "rst_core_n"));
    else if (in_tready && pool_wait)
      fail($sformatf("in_tready high %0.3f ns after a core reset, before the pool is ready", $realtime - pool_wait_since));
  end

  // in_tready after a decoder reset: the first clk_dec edge after the release at the pin that
  // can take a beat
  int rise_bound = 32;
  int rise_any = 0;
  int rise_long = 0;
  int rises = 0;

  task automatic measure_rise(input realtime width);
    int cycles = 0;
    while (!in_tready && cycles < 400) begin
      @(posedge clk_dec);
      cycles++;
      if (!rst_dec_n || !rst_core_n || !pool_ready)
        return;
    end
    if (!in_tready) begin
      fail("in_tready still low 400 clk_dec cycles after a decoder reset, with the pool ready");
      return;
    end
    rises++;
    if (cycles > rise_bound)
      fail($sformatf("in_tready up %0d clk_dec cycles after a decoder reset of %0.3f ns, bound %0d", cycles, width, rise_bound));
    if (cycles > rise_any)
      rise_any = cycles;
    if (width >= 60.0 && cycles > rise_long)
      rise_long = cycles;
  endtask

  // a reset pin never moves within 5 ps of a clock edge, where the order of events in one time
  // step would decide the outcome
  realtime core_edge_at = 0;
  realtime dec_edge_at = 0;

  always @(posedge clk_core or negedge clk_core)
    core_edge_at = $realtime;

  always @(posedge clk_dec or negedge clk_dec)
    dec_edge_at = $realtime;

  task automatic clear_of_edges();
    while ($realtime - core_edge_at < 0.005 || core_edge_at + CORE_PERIOD / 2.0 - $realtime < 0.005
           || $realtime - dec_edge_at < 0.005 || dec_edge_at + DEC_PERIOD / 2.0 - $realtime < 0.005)
      #0.007;
  endtask

  // reset pulses of one side, of both, and close pairs, at random widths and phases
  task automatic pulse(input bit core, input realtime width);
    clear_of_edges();
    if (core)
      rst_core_n = 1'b0;
    else
      rst_dec_n = 1'b0;
    #(width);
    clear_of_edges();
    if (core)
      rst_core_n = 1'b1;
    else
      rst_dec_n = 1'b1;
    if (!core && rst_core_n && pool_ready)
      fork
        measure_rise(width);
      join_none
  endtask

  function automatic realtime pick_width();
    if ($urandom % 2)
      return 0.2 + ($urandom % 3300) / 1000.0;
    return 5.0 + ($urandom % 75000) / 1000.0;
  endfunction

  task automatic episode();
    int kind = $urandom % 7;
    realtime first = pick_width();
    realtime second = pick_width();
    realtime apart = 0.5 + ($urandom % 40000) / 1000.0;
    case (kind)
      0: pulse(0, first);
      1: pulse(1, first);
      2: begin
        fork
          pulse(0, first);
          begin
            #(($urandom % 20000) / 1000.0);
            pulse(1, second);
          end
        join
      end
      3: begin
        pulse(0, first);
        #(apart);
        pulse(0, second);
      end
      4: begin
        pulse(1, first);
        #(apart);
        pulse(1, second);
      end
      5: begin
        pulse(0, first);
        #(apart);
        pulse(1, second);
      end
      default: begin
        pulse(1, first);
        #(apart);
        pulse(0, second);
      end
    endcase
  endtask

  // watch for a stall: beats waiting with the pool ready and both sides out of reset
  int last_delivered = 0;
  int still = 0;

  always @(posedge clk_core) begin
    if (delivered != last_delivered || accepted == last_number + 1 || !pool_ready || !rst_dec_n) begin
      still <= 0;
      last_delivered <= delivered;
    end else begin
      still <= still + 1;
      if (still == 2000)
        for (int waiting = last_number + 1; waiting < accepted; waiting++)
          if (!droppable(waiting)) begin
            fail($sformatf("no beat delivered in 2000 clk_core cycles with beat %0d waiting", waiting));
            break;
          end
    end
  end

  initial begin
    int seed = 0;
    void'($value$plusargs("episodes=%d", episodes));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rise_bound=%d", rise_bound));
    #40;
    rst_dec_n = 1'b1;
    #3;
    rst_core_n = 1'b1;
    for (int n = 0; n < episodes; n++) begin
      case ($urandom % 4)
        0: #(20.0 + ($urandom % 100000) / 1000.0);
        1: #(300.0 + ($urandom % 300000) / 1000.0);
        default: #(($urandom % 20000) / 1000.0);
      endcase
      gap_percent = ($urandom % 3 == 0) ? 0 : $urandom % 60;
      ready_percent = ($urandom % 3 == 0) ? 100 : 5 + $urandom % 95;
      episode();
    end

    // finish the open block, then let everything drain
    sending = 0;
    ready_percent = 100;
    #2000;
    wait (pool_ready && !in_tvalid);
    #2000;
    for (int skipped = last_number + 1; skipped < accepted; skipped++)
      if (!droppable(skipped))
        fail($sformatf("beat %0d never delivered", skipped));
    if (core_open)
      fail($sformatf("block %0d left open with no abort", core_block));
    if (delivered == 0)
      fail("no beat delivered");
    if (errors == 0)
      $display("FIFO_RESET PASS seed %0d: %0d decoder and %0d core resets, %0d of %0d beats delivered; in_tready up by edge %0d of clk_dec after a decoder reset, by edge %0d after one of 60 ns or more (%0d releases)",
               seed, dec_resets, core_resets, delivered, accepted, rise_any, rise_long, rises);
    else
      $display("FIFO_RESET FAIL seed %0d: %0d errors in %0d decoder and %0d core resets", seed, errors,
               dec_resets, core_resets);
    $finish;
  end

endmodule
