`timescale 1ns/1ps

module slrx_tb;

  localparam int INGRESS_DEPTH = 32768;
  localparam int CONTROL_DEPTH = 8192;
  localparam int DESC_DEPTH = 16384;
  localparam int DATA_DEPTH = 65536;
  localparam real DEC_PERIOD = 2.034505;
  localparam real REG_PERIOD = 10.0;
  localparam longint WATCHDOG_NS = 4000000;

  // ports
  logic clk_core = 0;
  logic clk_dec = 0;
  logic clk_reg = 0;
  logic rst_core_n = 0;
  logic rst_dec_n = 0;
  logic rst_reg_n = 0;

  logic in_tvalid = 0;
  wire in_tready;
  logic [127:0] in_tdata = 0;
  logic [15:0] in_tkeep = 0;
  logic in_tlast = 0;
  logic [23:0] in_tuser = 0;

  wire eg_tvalid;
  logic eg_tready = 0;
  wire [127:0] eg_tdata;
  wire [15:0] eg_tkeep;
  wire eg_tlast;
  wire eg_desc_tvalid;
  logic eg_desc_tready = 0;
  wire [127:0] eg_desc_tdata;

  logic reg_req = 0;
  logic reg_we = 0;
  logic [11:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;

  slrx dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_dec(clk_dec),
    .rst_dec_n(rst_dec_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .in_tdata(in_tdata),
    .in_tkeep(in_tkeep),
    .in_tlast(in_tlast),
    .in_tuser(in_tuser),
    .eg_tvalid(eg_tvalid),
    .eg_tready(eg_tready),
    .eg_tdata(eg_tdata),
    .eg_tkeep(eg_tkeep),
    .eg_tlast(eg_tlast),
    .eg_desc_tvalid(eg_desc_tvalid),
    .eg_desc_tready(eg_desc_tready),
    .eg_desc_tdata(eg_desc_tdata),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files
  logic [191:0] ingress_mem [INGRESS_DEPTH];
  logic [191:0] control_mem [CONTROL_DEPTH];
  logic [271:0] desc_mem [DESC_DEPTH];
  logic [191:0] data_mem [DATA_DEPTH];
  logic [31:0] counts [4];
  int n_ingress;
  int n_control;
  int n_desc;
  int n_data;
  string test_name;
  string folder;

  real core_period = 1.162574;
  longint core_cycle = 0;
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("error at %0.1f ns, core cycle %0d: %s", $realtime, core_cycle, text);
    if (errors >= 8) begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $finish;
    end
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.3;
    forever #(DEC_PERIOD / 2.0) clk_dec = ~clk_dec;
  end

  initial begin
    #0.7;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  initial begin
    #(WATCHDOG_NS * 1.0);
    $display("error: watchdog expired at %0t ns", $realtime);
    $display("BENCH FAIL: watchdog in run %s", test_name);
    $finish;
  end

  // egress ready drivers
  int ready_mode [2] = '{1, 1};
  int ready_probability [2] = '{128, 128};

  always @(posedge clk_core) begin
    case (ready_mode[0])
      0: eg_tready <= 1'b0;
      1: eg_tready <= 1'b1;
      default: eg_tready <= ($urandom % 256) < ready_probability[0];
    endcase
    case (ready_mode[1])
      0: eg_desc_tready <= 1'b0;
      1: eg_desc_tready <= 1'b1;
      default: eg_desc_tready <= ($urandom % 256) < ready_probability[1];
    endcase
  end

  // ingress driver, the decoder side of the stream
  int ingress_pos = 0;
  int ingress_done = 0;
  int tokens_given = 0;
  int tokens_used = 0;
  int gap_count = 0;
  bit block_open = 0;

  function automatic int next_block(input int pos);
    int i;
    i = pos;
    while (i < n_ingress && !ingress_mem[i][168])
      i++;
    return i + 1;
  endfunction

  always @(posedge clk_dec) begin
    int pos;
    int gap;
    logic [191:0] word;
    bit present;
    if (!rst_dec_n) begin
      // the decoder is reset too: it abandons the block it was sending
      in_tvalid <= 1'b0;
      if (block_open) begin
        pos = next_block(ingress_pos);
        ingress_done <= ingress_done + pos - ingress_pos;
        ingress_pos <= pos;
        block_open <= 1'b0;
      end
      gap_count <= 0;
    end else begin
      pos = ingress_pos;
      gap = gap_count;
      present = in_tvalid;
      if (in_tvalid && in_tready) begin
        ingress_done <= ingress_done + 1;
        block_open <= !in_tlast;
        pos = pos + 1;
        gap = 0;
        present = 1'b0;
      end
      if (!present && pos < n_ingress) begin
        word = ingress_mem[pos];
        if (gap < int'(word[183:176])) begin
          gap = gap + 1;
        end else if (!word[169]) begin
          present = 1'b1;
        end else if (tokens_given > tokens_used) begin
          tokens_used <= tokens_used + 1;
          present = 1'b1;
        end
        if (present) begin
          in_tdata <= word[127:0];
          in_tkeep <= word[143:128];
          in_tuser <= word[167:144];
          in_tlast <= word[168];
        end
      end
      in_tvalid <= present;
      ingress_pos <= pos;
      gap_count <= gap;
    end
  end

  // descriptor and data scoreboard
  bit matched [DESC_DEPTH];
  bit absent [DESC_DEPTH];
  longint accept_cycle [DESC_DEPTH];
  int desc_next = 0;
  int desc_total = 0;
  int data_next = 0;
  longint last_desc_cycle = 0;

  function automatic bit desc_equal(input int index, input logic [127:0] seen);
    logic [271:0] entry;
    logic [127:0] value;
    logic [127:0] mask;
    entry = desc_mem[index];
    value = entry[127:0];
    mask = entry[255:128];
    if (entry[269] && index > 0) begin
      value[81:66] = matched[index - 1] && !absent[index - 1] ? 16'd0 : desc_mem[index - 1][81:66];
    end
    return ((seen ^ value) & mask) == 0;
  endfunction

  function automatic string desc_text(input logic [127:0] d);
    return $sformatf("status %0d context %0d key %014h length %0d count %08h keyed %0d reserved %h",
                     d[3:0], d[11:4], d[65:12], d[81:66], d[113:82], d[114], d[127:115]);
  endfunction

  bit verbose = 0;

  task automatic take_desc(input logic [127:0] seen);
    int j;
    int found;
    bit skip_ok;
    if (verbose)
      $display("descriptor %0d at core cycle %0d: %s", desc_total, core_cycle, desc_text(seen));
    while (desc_next < n_desc && matched[desc_next])
      desc_next++;
    found = -1;
    skip_ok = 1'b1;
    for (j = desc_next; j < n_desc && j <= desc_next + 1024; j++) begin
      if (matched[j])
        continue;
      if ((skip_ok || j - int'(desc_mem[j][267:256]) <= desc_next) && desc_equal(j, seen)) begin
        found = j;
        break;
      end
      if (!desc_mem[j][268])
        skip_ok = 1'b0;
    end
    if (found < 0) begin
      if (desc_next < n_desc)
        fail($sformatf("descriptor %0d: expected %s, seen %s", desc_total,
                       desc_text(desc_mem[desc_next][127:0]), desc_text(seen)));
      else
        fail($sformatf("descriptor %0d not expected: %s", desc_total, desc_text(seen)));
      return;
    end
    // once the descriptor that follows an optional one is in, the optional one is absent
    if (desc_mem[found][269] && found > 0 && !matched[found - 1]) begin
      matched[found - 1] = 1'b1;
      absent[found - 1] = 1'b1;
    end
    matched[found] = 1'b1;
    accept_cycle[found] = core_cycle;
    while (desc_next < n_desc && matched[desc_next])
      desc_next++;
    desc_total++;
    last_desc_cycle = core_cycle;
  endtask

  // keystream spacing of deciphered PDUs with eg_tready held high
  longint beat_cycle = 0;
  bit spacing_valid = 0;
  longint spacing_sum = 0;
  longint spacing_count = 0;

  task automatic take_data(input logic [127:0] tdata, input logic [15:0] tkeep, input logic tlast);
    logic [191:0] entry;
    logic [127:0] byte_mask;
    int index;
    if (data_next >= n_data) begin
      fail($sformatf("data beat %0d not expected: keep %04h last %0d data %032h", data_next,
                     tkeep, tlast, tdata));
      return;
    end
    entry = data_mem[data_next];
    for (int i = 0; i < 16; i++)
      byte_mask[8 * i +: 8] = {8{entry[128 + i]}};
    index = int'(entry[175:160]);
    if (entry[145]) begin
      if (!matched[index] && !(eg_desc_tvalid && desc_equal(index, eg_desc_tdata)))
        fail($sformatf("data beat %0d: first beat of the PDU of descriptor %0d before that descriptor",
                       data_next, index));
      spacing_valid = entry[146] && ready_mode[0] == 1;
    end else if (entry[146] && spacing_valid && ready_mode[0] == 1) begin
      spacing_sum += core_cycle - beat_cycle;
      spacing_count++;
    end else begin
      spacing_valid = 1'b0;
    end
    beat_cycle = core_cycle;
    if (tkeep != entry[143:128] || tlast != entry[144] || ((tdata ^ entry[127:0]) & byte_mask) != 0)
      fail($sformatf("data beat %0d (descriptor %0d): expected keep %04h last %0d data %032h, seen keep %04h last %0d data %032h",
                     data_next, index, entry[143:128], entry[144], entry[127:0] & byte_mask,
                     tkeep, tlast, tdata & byte_mask));
    data_next++;
  endtask

  // egress monitors
  logic desc_hold = 0;
  logic [127:0] desc_held = 0;
  logic data_hold = 0;
  logic [144:0] data_held = 0;

  // the descriptor of a PDU is offered at least one cycle before its first beat: at the edge
  // where that beat first shows, the descriptor went across at an earlier edge or was
  // already waiting at the previous one
  task automatic check_first_offer();
    logic [191:0] entry;
    int index;
    if (data_next >= n_data)
      return;
    entry = data_mem[data_next];
    if (!entry[145])
      return;
    index = int'(entry[175:160]);
    if (!(matched[index] && accept_cycle[index] < core_cycle) && !(desc_hold && desc_equal(index, desc_held)))
      fail($sformatf("data beat %0d: first beat of the PDU of descriptor %0d offered before that descriptor had been offered for a cycle",
                     data_next, index));
  endtask

  // outputs are judged once the power-on reset has reached every synchronizer
  bit checking = 0;

  initial #30 checking = 1'b1;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (checking && eg_tvalid)
        fail("eg_tvalid high while rst_core_n is asserted");
      if (checking && eg_desc_tvalid)
        fail("eg_desc_tvalid high while rst_core_n is asserted");
      desc_hold <= 1'b0;
      data_hold <= 1'b0;
    end else begin
      if (desc_hold && (!eg_desc_tvalid || eg_desc_tdata !== desc_held))
        fail("eg_desc_tvalid or eg_desc_tdata changed before the transfer");
      if (data_hold && (!eg_tvalid || {eg_tlast, eg_tkeep, eg_tdata} !== data_held))
        fail("eg_tvalid or the data beat changed before the transfer");
      if (eg_tvalid && !data_hold)
        check_first_offer();
      if (eg_desc_tvalid && eg_desc_tready)
        take_desc(eg_desc_tdata);
      if (eg_tvalid && eg_tready)
        take_data(eg_tdata, eg_tkeep, eg_tlast);
      desc_hold <= eg_desc_tvalid && !eg_desc_tready;
      desc_held <= eg_desc_tdata;
      data_hold <= eg_tvalid && !eg_tready;
      data_held <= {eg_tlast, eg_tkeep, eg_tdata};
    end
  end

  // no ingress transfer while either side is in reset
  always @(posedge clk_dec) begin
    if (checking && (!rst_dec_n || !rst_core_n) && in_tready)
      fail($sformatf("in_tready high while %s is asserted", !rst_dec_n ? "rst_dec_n" : "rst_core_n"));
  end

  // four-phase handshake, no acknowledge in reset
  logic req_seen = 0;
  logic ack_seen = 0;

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      if (checking && reg_ack)
        fail("reg_ack high while rst_reg_n is asserted");
      ack_seen <= 1'b0;
      req_seen <= 1'b0;
    end else begin
      if (reg_ack && !ack_seen && !req_seen)
        fail("reg_ack rose with no request");
      if (!reg_ack && ack_seen && req_seen)
        fail("reg_ack fell while reg_req was still high");
      ack_seen <= reg_ack;
      req_seen <= reg_req;
    end
  end

  // register host, driving and sampling on the falling edge of clk_reg
  int access_timeout = 40000;
  bit reg_now = 0;
  realtime reg_release_time = 0;

  task automatic reg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit ok);
    int waited;
    ok = 1'b0;
    rdata = 0;
    // right after a release of rst_reg_n the request goes out in the same falling edge
    if (!(reg_now && $realtime == reg_release_time))
      @(negedge clk_reg);
    reg_now = 1'b0;
    while (!rst_reg_n || reg_ack)
      @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      if (!rst_reg_n) begin
        reg_req = 1'b0;
        return;
      end
      if (waited > access_timeout) begin
        fail($sformatf("register access to %03h not acknowledged", addr));
        reg_req = 1'b0;
        return;
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    // the host may keep the request up a little after the acknowledge
    repeat ($urandom % 3)
      @(negedge clk_reg);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      if (!rst_reg_n)
        return;
      if (waited > access_timeout) begin
        fail($sformatf("reg_ack of the access to %03h never fell", addr));
        return;
      end
    end while (reg_ack);
    ok = 1'b1;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] rdata);
    bit ok;
    reg_access(1'b0, addr, 32'd0, rdata, ok);
  endtask

  bit background_done = 1;

  task automatic background_access(input bit we, input logic [11:0] addr, input logic [31:0] value,
                                   input logic [31:0] mask);
    logic [31:0] rdata;
    bit ok;
    reg_access(we, addr, we ? value : 32'd0, rdata, ok);
    if (!we && (!ok || (rdata & mask) != (value & mask)))
      fail($sformatf("background read of %03h: expected %08h under mask %08h, seen %08h%s",
                     addr, value, mask, rdata, ok ? "" : " (not completed)"));
    background_done = 1'b1;
  endtask

  // resets asserted between edges and released just after a falling edge
  task automatic drive_reset(input int domain, input bit assert_it);
    case (domain)
      0: begin
        if (assert_it) begin
          @(posedge clk_core);
          #(core_period * 0.3);
          rst_core_n = 1'b0;
        end else begin
          @(negedge clk_core);
          rst_core_n = 1'b1;
        end
      end
      1: begin
        if (assert_it) begin
          @(posedge clk_dec);
          #(DEC_PERIOD * 0.3);
          rst_dec_n = 1'b0;
        end else begin
          @(negedge clk_dec);
          rst_dec_n = 1'b1;
        end
      end
      default: begin
        if (assert_it) begin
          @(posedge clk_reg);
          #(REG_PERIOD * 0.3);
          rst_reg_n = 1'b0;
        end else begin
          @(negedge clk_reg);
          rst_reg_n = 1'b1;
          reg_now = 1'b1;
          reg_release_time = $realtime;
        end
      end
    endcase
  endtask

  function automatic int progress(input int which);
    case (which)
      0: return desc_next;
      1: return data_next;
      default: return ingress_done;
    endcase
  endfunction

  task automatic wait_progress(input int which, input int target, input longint timeout);
    longint start;
    start = core_cycle;
    while (progress(which) < target) begin
      @(posedge clk_core);
      if (core_cycle - start > timeout) begin
        fail($sformatf("%s: %0d of %0d after %0d core cycles",
                       which == 0 ? "descriptors" : which == 1 ? "data beats" : "ingress beats",
                       progress(which), target, timeout));
        return;
      end
    end
  endtask

  // figures
  int figure_desc_start = 0;
  longint figure_desc_cycle = 0;

  // limits of the figures; the keystream one is the top of the range for two cipher columns
  localparam real LOOKUP_INTERVAL_LIMIT = 4.0;
  localparam int LOOKUP_LATENCY_LIMIT = 6;
  localparam real PAYLOAD_LIMIT = 1.0;
  localparam real KEYSTREAM_LIMIT = 22.0;

  task automatic figure(input int id, input int phase);
    logic [31:0] first;
    logic [31:0] second;
    real value;
    case (id)
      1: begin
        // mean spacing of descriptor transfers over a window of back-to-back one-beat PDUs,
        // each of which takes one lookup, so lookup sets the pace
        if (phase == 1) begin
          figure_desc_start = desc_total;
          figure_desc_cycle = last_desc_cycle;
        end else if (desc_total > figure_desc_start) begin
          value = real'(last_desc_cycle - figure_desc_cycle) / real'(desc_total - figure_desc_start);
          $display("FIGURE lookup_interval_cycles %0.3f", value);
          if (value > LOOKUP_INTERVAL_LIMIT)
            fail($sformatf("lookup interval %0.3f cycles, limit %0.1f", value, LOOKUP_INTERVAL_LIMIT));
        end
      end
      2: begin
        // the engine's own maximum, read before any install, flush or eviction
        reg_read(12'h098, first);
        $display("FIGURE lookup_latency_cycles %0d", first[3:0]);
        if (first[3:0] > LOOKUP_LATENCY_LIMIT)
          fail($sformatf("lookup latency %0d cycles, limit %0d", first[3:0], LOOKUP_LATENCY_LIMIT));
      end
      3: begin
        // WRITE_CYCLES over WRITE_BEATS, both counted from reset
        reg_read(12'h0A0, first);
        reg_read(12'h09C, second);
        if (second == 0)
          fail("WRITE_BEATS is 0 after the workload");
        else begin
          value = real'(first) / real'(second);
          $display("FIGURE payload_cycles_per_beat %0.3f", value);
          if (value > PAYLOAD_LIMIT)
            fail($sformatf("payload write %0.3f cycles per beat, limit %0.1f", value, PAYLOAD_LIMIT));
        end
      end
      default: begin
        // mean spacing of successive beats of one deciphered PDU, taken in take_data
        if (spacing_count == 0)
          fail("no deciphered PDU was delivered with eg_tready held high");
        else begin
          value = real'(spacing_sum) / real'(spacing_count);
          $display("FIGURE keystream_cycles_per_block %0.3f", value);
          if (value > KEYSTREAM_LIMIT)
            fail($sformatf("keystream %0.3f cycles per block, limit %0.1f", value, KEYSTREAM_LIMIT));
        end
      end
    endcase
  endtask

  // control program
  longint mark_cycle = 0;

  initial begin
    logic [191:0] op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] rdata;
    bit ok;
    int pc;
    int tries;
    longint start;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME");
      $finish;
    end
    folder = {"tests/cases/", test_name, "/"};
    verbose = $test$plusargs("verbose");
    $readmemh({folder, "counts.hex"}, counts);
    $readmemh({folder, "ingress.hex"}, ingress_mem);
    $readmemh({folder, "control.hex"}, control_mem);
    $readmemh({folder, "desc.hex"}, desc_mem);
    $readmemh({folder, "data.hex"}, data_mem);
    n_ingress = counts[0];
    n_control = counts[1];
    n_desc = counts[2];
    n_data = counts[3];
    for (int i = 0; i < DESC_DEPTH; i++) begin
      matched[i] = 1'b0;
      absent[i] = 1'b0;
    end
    $display("run %s: %0d beats, %0d steps, %0d descriptors, %0d data beats, clk_core %0.6f ns",
             test_name, n_ingress, n_control, n_desc, n_data, core_period);

    // power-on reset, each domain released on its own clock
    #40;
    drive_reset(2, 1'b0);
    drive_reset(1, 1'b0);
    drive_reset(0, 1'b0);

    for (pc = 0; pc < n_control; pc++) begin
      op = control_mem[pc];
      a = op[159:128];
      b = op[127:96];
      c = op[95:64];
      d = op[63:32];
      case (op[191:184])
        8'h00: begin
          if (!background_done)
            fail("background register access still open at the end");
          while (desc_next < n_desc && (matched[desc_next] || desc_mem[desc_next][268]))
            desc_next++;
          if (desc_next < n_desc)
            fail($sformatf("%0d descriptors missing, next expected %s", n_desc - desc_next,
                           desc_text(desc_mem[desc_next][127:0])));
          if (data_next < n_data)
            fail($sformatf("%0d data beats missing", n_data - data_next));
          if (ingress_done != n_ingress && ingress_pos < n_ingress)
            fail($sformatf("ingress stopped at beat %0d of %0d", ingress_pos, n_ingress));
          break;
        end
        8'h01: begin
          reg_access(1'b1, a[11:0], b, rdata, ok);
          if (!ok)
            fail($sformatf("write of %08h to %03h was not completed", b, a[11:0]));
        end
        8'h02: begin
          reg_access(1'b0, a[11:0], 32'd0, rdata, ok);
          if (!ok || (rdata & c) != b)
            fail($sformatf("read of %03h: expected %08h under mask %08h, seen %08h", a[11:0], b, c, rdata));
        end
        8'h03, 8'h12: begin
          background_done = 1'b0;
          fork
            background_access(op[191:184] == 8'h03, a[11:0], b, c == 0 ? 32'hFFFFFFFF : c);
          join_none
          #0;
        end
        8'h04: begin
          start = core_cycle;
          while (!background_done && core_cycle - start < a)
            @(posedge clk_core);
          if (!background_done)
            fail($sformatf("background register access not finished in %0d core cycles", a));
        end
        8'h05: begin
          if (background_done)
            fail("command was acknowledged while it should still wait");
        end
        8'h06: tokens_given += a;
        8'h07: begin
          wait_progress(0, a, b);
          if (c != 0 && a > 0 && accept_cycle[a - 1] - mark_cycle < c)
            fail($sformatf("descriptor %0d came %0d core cycles after the mark, expected at least %0d",
                           a - 1, accept_cycle[a - 1] - mark_cycle, c));
        end
        8'h08: wait_progress(1, a, b);
        8'h09: begin
          if (b[0]) begin
            while (core_cycle < mark_cycle + a)
              @(posedge clk_core);
          end else begin
            repeat (a) @(posedge clk_core);
          end
        end
        8'h0A: wait_progress(2, a, b);
        8'h0B: begin
          ready_mode[a] = b;
          ready_probability[a] = c;
        end
        8'h0C: drive_reset(a, b[0]);
        8'h0D: begin
          tries = 0;
          do begin
            reg_access(1'b0, a[11:0], 32'd0, rdata, ok);
            tries++;
            if (ok && (rdata & c) == b)
              break;
            repeat (4) @(negedge clk_reg);
          end while (tries < d);
          if (!ok || (rdata & c) != b)
            fail($sformatf("poll of %03h: expected %08h under mask %08h, last seen %08h", a[11:0], b, c, rdata));
        end
        8'h0E: mark_cycle = core_cycle;
        8'h11: begin
          start = core_cycle;
          do
            @(posedge clk_core);
          while (!(a[0] ? eg_desc_tvalid : eg_tvalid) && core_cycle - start < b);
          if (!(a[0] ? eg_desc_tvalid : eg_tvalid))
            fail($sformatf("%s not raised in %0d core cycles", a[0] ? "eg_desc_tvalid" : "eg_tvalid", b));
        end
        8'h0F: figure(a, b);
        default: fail($sformatf("unknown step %02h at %0d", op[191:184], pc));
      endcase
    end

    if (pc >= n_control)
      fail("control program has no end step");
    if (ready_mode[0] == 1 && spacing_count > 0)
      $display("deciphered beats: %0.3f core cycles apart on average", real'(spacing_sum) / real'(spacing_count));
    $display("run %s: %0d descriptors and %0d data beats checked in %0d core cycles",
             test_name, desc_total, data_next, core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  end

endmodule
