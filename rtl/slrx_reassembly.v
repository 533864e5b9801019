module slrx_reassembly (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         rec_valid,
  input  wire         rec_install,
  input  wire         rec_hit,
  input  wire         rec_evict,
  input  wire         rec_bypass,
  input  wire [7:0]   rec_index,
  input  wire [53:0]  rec_key,
  input  wire [53:0]  rec_old_key,
  input  wire [39:0]  rec_head,
  input  wire [15:0]  rec_length,
  input  wire [127:0] state_rdata,
  input  wire [19:0]  cfg_default,
  output wire         pending_free,

  output reg          wb_valid,
  output reg  [7:0]   wb_index,
  output reg  [127:0] wb_state,
  input  wire         wb_done,

  input  wire [11:0]  tick,

  input  wire         pay_valid,
  output wire         pay_ready,
  input  wire [127:0] pay_data,
  input  wire [4:0]   pay_count,
  input  wire         pay_last,
  input  wire         pay_truncated,

  input  wire [19:0]  cmd_config,
  input  wire         cmd_keyed,
  input  wire [31:0]  cmd_count,
  input  wire [127:0] cmd_cipher_key,

  output wire [7:0]   busy_index,
  input  wire         busy_hit,

  output wire         key_wr_valid,
  input  wire         key_wr_ready,
  output wire [7:0]   key_wr_index,
  output wire [127:0] key_wr_data,

  input  wire         sweep_entry_valid,
  output wire         sweep_entry_ready,
  input  wire         sweep_entry_flushed,
  input  wire [7:0]   sweep_entry_index,
  input  wire [53:0]  sweep_entry_key,
  input  wire [14:0]  sweep_entry_length,
  input  wire         sweep_entry_keyed,

  output reg          cq_valid,
  input  wire         cq_ready,
  output reg  [3:0]   cq_status,
  output reg  [7:0]   cq_index,
  output reg  [53:0]  cq_key,
  output reg  [15:0]  cq_length,
  output reg  [31:0]  cq_count,
  output reg          cq_keyed,
  output reg  [7:0]   cq_head,
  output reg  [7:0]   cq_tail,
  output reg  [4:0]   cq_bearer,
  output reg          cq_direction,
  output reg          cq_pdcp_sn18,

  input  wire         alloc_ready,
  input  wire         alloc_none,
  input  wire [7:0]   alloc_cell,
  output wire         alloc_take,
  output wire         alloc_link,
  output wire [7:0]   alloc_prev,

  output reg          release_valid,
  input  wire         release_ready,
  output reg  [7:0]   release_head,
  output reg  [7:0]   release_tail,

  output wire [3:0]   bank_ce,
  output wire [3:0]   bank_we,
  output wire [31:0]  bank_addr,
  output wire [511:0] bank_wdata,
  input  wire [511:0] bank_rdata,

  input  wire         bank_rd_req,
  input  wire [1:0]   bank_rd_bank,
  input  wire [7:0]   bank_rd_addr,
  output wire         bank_rd_gnt,
  output wire [127:0] bank_rd_data,

  output reg          ev_write,
  output reg          ev_write_wait
);

  localparam [3:0] STATUS_DECIPHERED = 4'd0;
  localparam [3:0] STATUS_UNKEYED = 4'd1;
  localparam [3:0] STATUS_CONTROL = 4'd2;
  localparam [3:0] STATUS_SUPERSEDED = 4'd3;
  localparam [3:0] STATUS_EXPIRED = 4'd4;
  localparam [3:0] STATUS_EVICTED = 4'd5;
  localparam [3:0] STATUS_NO_BUFFER = 4'd6;
  localparam [3:0] STATUS_TRUNCATED = 4'd7;
  localparam [3:0] STATUS_MALFORMED = 4'd8;
  localparam [3:0] STATUS_FLUSHED = 4'd9;

  localparam [2:0] ACTION_DELIVER = 3'd0;
  localparam [2:0] ACTION_OPEN = 3'd1;
  localparam [2:0] ACTION_APPEND = 3'd2;
  localparam [2:0] ACTION_SUPERSEDE = 3'd3;
  localparam [2:0] ACTION_MALFORMED = 3'd4;
  localparam [2:0] ACTION_INSTALL = 3'd5;

  localparam [1:0] WRITER_IDLE = 2'd0;
  localparam [1:0] WRITER_DATA = 2'd1;
  localparam [1:0] WRITER_TAIL = 2'd2;
  localparam [1:0] WRITER_FINISH = 2'd3;

  reg [1:0] writer;

  // record waiting for the writer, with the state read of cycle 2
  reg         pend_valid;
  reg         pend_install;
  reg         pend_hit;
  reg         pend_evict;
  reg         pend_bypass;
  reg [7:0]   pend_index;
  reg [53:0]  pend_key;
  reg [53:0]  pend_old_key;
  reg [39:0]  pend_head;
  reg [15:0]  pend_length;
  reg [127:0] pend_state;
  reg [19:0]  pend_default;

  assign pending_free = !pend_valid;

  always @(posedge clk) begin
    if (rec_valid) begin
      pend_install <= rec_install;
      pend_hit <= rec_hit;
      pend_evict <= rec_evict;
      pend_bypass <= rec_bypass;
      pend_index <= rec_index;
      pend_key <= rec_key;
      pend_old_key <= rec_old_key;
      pend_head <= rec_head;
      pend_length <= rec_length;
      pend_state <= state_rdata;
      pend_default <= cfg_default;
    end
  end

  // state the record starts from: a miss starts fresh, a bypass takes its predecessor's final state
  wire [127:0] fresh = {32'd0, 1'b0, 1'b0, pend_default, 74'd0};
  wire [127:0] work = !pend_hit ? fresh : (pend_bypass ? wb_state : pend_state);

  wire [14:0] work_held = work[14:0];
  wire [11:0] work_sn = work[26:15];
  wire        work_open = (work_held != 15'd0);
  wire        rlc12 = work[74];
  wire        pdcp18 = work[75];

  // rlc header
  wire [7:0] byte0 = pend_head[7:0];
  wire [7:0] byte1 = pend_head[15:8];
  wire [7:0] byte2 = pend_head[23:16];
  wire [7:0] byte3 = pend_head[31:24];
  wire [7:0] byte4 = pend_head[39:32];

  wire [1:0]  si = byte0[7:6];
  wire        segment_offset = si[1];
  wire [2:0]  header = segment_offset ? (rlc12 ? 3'd4 : 3'd3) : ((si[0] && rlc12) ? 3'd2 : 3'd1);
  wire [11:0] sn = rlc12 ? {byte0[3:0], byte1} : {6'd0, byte0[5:0]};
  wire [15:0] so_field = rlc12 ? {byte2, byte3} : {byte1, byte2};
  wire [15:0] length = pend_length;
  wire [15:0] data_length = length - {13'd0, header};
  wire        short_header = length < {13'd0, header};
  wire        short_data = length <= {13'd0, header};
  wire        short_pdcp = length < {13'd0, header} + (pdcp18 ? 16'd3 : 16'd2);
  wire        malformed = short_data || (!segment_offset && short_pdcp) || (segment_offset && so_field == 16'd0);
  wire        continues = work_open && (sn == work_sn) && (so_field == {1'b0, work_held});

  reg [2:0] action;

  always @(*) begin
    if (pend_install) begin
      action = ACTION_INSTALL;
    end else if (malformed) begin
      action = ACTION_MALFORMED;
    end else if (si == 2'b00) begin
      action = ACTION_DELIVER;
    end else if (si == 2'b01) begin
      action = ACTION_OPEN;
    end else if (continues) begin
      action = ACTION_APPEND;
    end else begin
      action = ACTION_SUPERSEDE;
    end
  end

  wire appending = (action == ACTION_APPEND);

  // pdcp header of a new sdu, the bytes after the rlc header
  wire        pdcp_dc = header[1] ? byte2[7] : byte1[7];
  wire [17:0] pdcp_long = header[1] ? {byte2[1:0], byte3, byte4} : {byte1[1:0], byte2, byte3};
  wire [11:0] pdcp_short = header[1] ? {byte2[3:0], byte3} : {byte1[3:0], byte2};
  wire [17:0] pdcp_sn = pdcp18 ? pdcp_long : {6'd0, pdcp_short};

  // lane placement: payload byte 0 goes to lane (so - header) mod 16, worked out for both
  // starting offsets so that only the last select waits for the decision
  wire [3:0]  lane = work_held[3:0];
  wire [3:0]  shift_append = lane - {1'b0, header};
  wire [3:0]  shift_new = 4'd0 - {1'b0, header};
  wire [3:0]  shift = appending ? shift_append : shift_new;
  wire [15:0] low_lanes = appending ? ~(16'hffff << shift_append) : ~(16'hffff << shift_new);
  wire [15:0] kept_lanes = appending ? ~(16'hffff << lane) : 16'd0;
  wire        skip = appending ? (lane < {1'b0, header}) : 1'b1;

  // eviction of a valid victim is reported before anything else of the record
  wire [14:0] victim_held = pend_state[14:0];
  wire        victim_open = (victim_held != 15'd0);

  wire cq_free = !cq_valid || cq_ready;
  wire writer_slot = cq_free && !sweep_entry_valid;
  wire release_free = !release_valid || release_ready;

  wire start_ready = !pend_evict || (writer_slot && (!victim_open || release_free));
  wire start = (writer == WRITER_IDLE) && pend_valid && start_ready;
  wire start_evict = start && pend_evict;

  // record being written
  reg         act_install;
  reg [2:0]   act_action;
  reg         act_last;
  reg [7:0]   act_index;
  reg [53:0]  act_key;
  reg [127:0] act_state;
  reg [2:0]   act_header;
  reg [15:0]  act_data_length;
  reg         act_short;
  reg [14:0]  act_so;
  reg [11:0]  act_sn;
  reg         act_dc;
  reg [17:0]  act_pdcp_sn;
  reg [3:0]   act_amount;
  reg [3:0]   act_shift;
  reg [15:0]  act_low_lanes;
  reg [15:0]  act_kept_lanes;
  reg         act_skip;

  always @(posedge clk) begin
    if (start) begin
      act_install <= pend_install;
      act_action <= action;
      act_last <= (si == 2'b10);
      act_index <= pend_index;
      act_key <= pend_key;
      act_state <= work;
      act_header <= header;
      act_data_length <= data_length;
      act_short <= short_header;
      act_so <= appending ? work_held : 15'd0;
      act_sn <= sn;
      act_dc <= appending ? work[73] : pdcp_dc;
      act_pdcp_sn <= appending ? work[72:55] : pdcp_sn;
      act_amount <= 4'd0 - shift;
      act_shift <= shift;
      act_low_lanes <= low_lanes;
      act_kept_lanes <= kept_lanes;
      act_skip <= skip;
    end
  end

  wire act_writes = (act_action == ACTION_DELIVER) || (act_action == ACTION_OPEN) || (act_action == ACTION_APPEND);
  wire act_open = (act_state[14:0] != 15'd0);

  // payload stream: one beat a cycle, rotated, then merged into a 16-byte word of the sdu
  reg         nobuf;
  reg         truncated;
  reg         beat_first;
  reg         boundary_pending;
  reg         need_cell;
  reg         chained;
  reg         popped;
  reg  [1:0]  bank;
  reg  [7:0]  current_cell;
  reg  [7:0]  new_head;
  reg  [15:0] received;
  reg         open_done;

  wire in_data = (writer == WRITER_DATA);
  wire in_tail = (writer == WRITER_TAIL);
  wire writing = act_writes && !nobuf;

  wire [4:0] lane_end = pay_count + {1'b0, act_shift};
  wire       main_word = !(beat_first && act_skip);
  wire       extra_word = pay_last && (lane_end > 5'd16);
  wire       cut_beat = pay_last && pay_truncated;
  wire       beat_writes = writing && !cut_beat && (main_word || extra_word);

  wire want = in_data ? (pay_valid && beat_writes) : (in_tail && writing);
  wire want_cell = want && need_cell;
  wire dry = want_cell && alloc_none;

  // a first segment that finds the pool dry returns the chain of the sdu it supersedes, then
  // waits for those cells, because the finish would drop that sdu anyway
  wire lend = dry && (act_action == ACTION_OPEN) && act_open && !open_done;
  wire lend_go = lend && writer_slot && release_free;

  wire blocked = want_cell && !alloc_ready && (!alloc_none || lend);
  wire lost = dry && !lend;

  wire take_beat = in_data && pay_valid && !blocked;
  wire word_go = want && !blocked && !lost;
  wire pop = word_go && need_cell;

  assign pay_ready = in_data && !blocked;
  assign alloc_take = pop;
  assign alloc_link = chained;
  assign alloc_prev = current_cell;

  // the boundary read goes out with every beat until the first word is written, so that it
  // does not wait for the beat's length; a read that no word follows is dropped
  wire word_extra = in_tail || !main_word;
  wire boundary_read = in_data && pay_valid && writing && boundary_pending;

  always @(posedge clk) begin
    if (start) begin
      nobuf <= 1'b0;
      truncated <= 1'b0;
      beat_first <= 1'b1;
      boundary_pending <= (kept_lanes != 16'd0);
      need_cell <= !appending || (work_held[5:0] == 6'd0);
      chained <= appending;
      popped <= 1'b0;
      bank <= appending ? work_held[5:4] : 2'd0;
      current_cell <= work[42:35];
      received <= 16'd0;
    end else begin
      if (lost) begin
        nobuf <= 1'b1;
      end
      if (take_beat) begin
        beat_first <= 1'b0;
        received <= received + {11'd0, pay_count};
        if (pay_last) begin
          truncated <= pay_truncated;
        end
      end
      if (word_go) begin
        boundary_pending <= 1'b0;
        bank <= bank + 2'd1;
        need_cell <= (bank == 2'd3);
        chained <= 1'b1;
      end
      if (pop) begin
        current_cell <= alloc_cell;
        popped <= 1'b1;
        if (!popped) begin
          new_head <= alloc_cell;
        end
      end
    end
  end

  wire [127:0] rotated;

  slrx_byte_rotator u_byte_rotator (
    .data_in  (pay_data),
    .amount   (act_amount),
    .data_out (rotated)
  );

  reg [127:0] beat_now;
  reg [127:0] beat_before;

  always @(posedge clk) begin
    if (take_beat) begin
      beat_now <= rotated;
      beat_before <= beat_now;
    end
  end

  // word write, the cycle after its beat
  reg       word_valid;
  reg       word_extra_lanes;
  reg       word_boundary;
  reg [1:0] word_bank;
  reg [7:0] word_cell;

  always @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_go;
    end
  end

  always @(posedge clk) begin
    if (word_go) begin
      word_extra_lanes <= word_extra;
      word_boundary <= boundary_pending;
      word_bank <= bank;
      word_cell <= pop ? alloc_cell : current_cell;
    end
  end

  // the boundary word is read in the beat's cycle and merged as it comes out of the bank
  wire [127:0] boundary = bank_rdata[128*word_bank +: 128];
  wire [127:0] word;

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_lane
      wire from_boundary = word_boundary && act_kept_lanes[i];
      wire from_before = !word_extra_lanes && act_low_lanes[i];
      assign word[8*i +: 8] = from_boundary ? boundary[8*i +: 8] : (from_before ? beat_before[8*i +: 8] : beat_now[8*i +: 8]);
    end
  endgenerate

  // banks: the writer first, an egress read only on a bank the writer leaves free
  reg  [1:0] egress_bank;
  wire [3:0] writer_bank;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_bank
      wire write_here = word_valid && (word_bank == i);
      wire read_here = boundary_read && (bank == i);
      wire egress_here = bank_rd_req && (bank_rd_bank == i);
      assign writer_bank[i] = write_here || read_here;
      assign bank_ce[i] = write_here || read_here || egress_here;
      assign bank_we[i] = write_here;
      assign bank_addr[8*i +: 8] = write_here ? word_cell : (read_here ? current_cell : bank_rd_addr);
      assign bank_wdata[128*i +: 128] = word;
    end
  endgenerate

  assign bank_rd_gnt = bank_rd_req && !writer_bank[bank_rd_bank];
  assign bank_rd_data = bank_rdata[128*egress_bank +: 128];

  always @(posedge clk) begin
    egress_bank <= bank_rd_bank;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ev_write <= 1'b0;
      ev_write_wait <= 1'b0;
    end else begin
      ev_write <= take_beat && writing && !lost && !cut_beat;
      ev_write_wait <= in_data && writing && pay_valid && blocked;
    end
  end

  // count and sdu length, one cycle after the start
  reg        count_up;
  reg        count_down;
  reg        count_greater;
  reg        hfn_wraps_up;
  reg        hfn_wraps_down;
  reg [19:0] hfn_up;
  reg [19:0] hfn_down;
  reg [15:0] total;

  wire        sn18 = act_state[75];
  wire [31:0] reference = act_state[127:96];
  wire [18:0] received_sn = {1'b0, act_pdcp_sn};
  wire [18:0] reference_sn = {1'b0, sn18 ? reference[17:0] : {6'd0, reference[11:0]}};
  wire [18:0] ahead = received_sn - reference_sn;
  wire [18:0] behind = reference_sn - received_sn;
  wire [19:0] hfn = sn18 ? {6'd0, reference[31:18]} : reference[31:12];

  always @(posedge clk) begin
    count_down <= !ahead[18] && (sn18 ? ahead[17] : ahead[11]);
    count_up <= !behind[18] && (sn18 ? (behind[17] && behind[16:0] != 17'd0) : (behind[11] && behind[10:0] != 11'd0));
    count_greater <= !ahead[18] && (ahead != 19'd0);
    hfn_wraps_up <= sn18 ? (&hfn[13:0]) : (&hfn);
    hfn_wraps_down <= (hfn == 20'd0);
    hfn_up <= hfn + 20'd1;
    hfn_down <= hfn - 20'd1;
    total <= {1'b0, act_so} + act_data_length;
  end

  wire [19:0] hfn_next = count_up ? hfn_up : (count_down ? hfn_down : hfn);
  wire [31:0] counted = sn18 ? {hfn_next[13:0], act_pdcp_sn} : {hfn_next, act_pdcp_sn[11:0]};
  wire        advances = count_up ? !hfn_wraps_up : (count_down ? hfn_wraps_down : count_greater);
  wire        reference_valid = act_state[95];
  wire [31:0] count = reference_valid ? counted : {14'd0, act_pdcp_sn};
  wire        moves = !reference_valid || advances;

  // outcome
  wire act_deliver = (act_action == ACTION_DELIVER);
  wire act_first = (act_action == ACTION_OPEN);
  wire act_append = (act_action == ACTION_APPEND);
  wire act_supersede = (act_action == ACTION_SUPERSEDE);
  wire act_malformed = (act_action == ACTION_MALFORMED);
  wire completes = !truncated && !nobuf && (act_deliver || (act_append && act_last));
  wire data_pdu = completes && act_dc;

  wire need_wait = act_install;
  wire need_open = act_install ? act_open : (!truncated && ((act_open && (act_first || act_supersede)) || (act_append && nobuf)));
  wire need_segment = truncated || act_malformed || act_supersede || act_deliver || (act_writes && nobuf) || (act_append && act_last);
  wire need_key = act_install && cmd_keyed;

  reg waited;
  reg segment_done;
  reg key_done;

  wire item_wait = need_wait && !waited;
  wire item_open = need_open && !open_done;
  wire item_segment = need_segment && !segment_done;
  wire item_key = need_key && !key_done;

  wire in_finish = (writer == WRITER_FINISH);
  wire step_wait = in_finish && item_wait;
  wire step_open = in_finish && !item_wait && item_open;
  wire step_segment = in_finish && !item_wait && !item_open && item_segment;
  wire step_key = in_finish && !item_wait && !item_open && !item_segment && item_key;

  wire own_busy = cq_valid && (cq_index == act_index);
  wire wait_go = step_wait && !busy_hit && !own_busy;

  wire segment_release = popped && (truncated || (nobuf && !act_append));
  wire open_go = step_open && writer_slot && release_free;
  wire segment_go = step_segment && writer_slot && (!segment_release || release_free);
  wire key_go = step_key && key_wr_ready;

  wire wb_free = !wb_valid || wb_done;
  wire items_left = item_wait || (item_open && !open_go) || (item_segment && !segment_go) || (item_key && !key_go);
  wire finish = in_finish && !items_left && wb_free;

  assign busy_index = act_index;
  assign key_wr_valid = step_key;
  assign key_wr_index = act_index;
  assign key_wr_data = cmd_cipher_key;

  always @(posedge clk) begin
    if (start) begin
      waited <= 1'b0;
      open_done <= 1'b0;
      segment_done <= 1'b0;
      key_done <= 1'b0;
    end else begin
      if (wait_go) begin
        waited <= 1'b1;
      end
      if (open_go || lend_go) begin
        open_done <= 1'b1;
      end
      if (segment_go) begin
        segment_done <= 1'b1;
      end
      if (key_go) begin
        key_done <= 1'b1;
      end
    end
  end

  // writer sequence
  wire has_beats = !pend_install && (length != 16'd0);
  wire data_end = take_beat && pay_last;
  wire tail_word = word_go && main_word && extra_word;

  always @(posedge clk) begin
    if (!rst_n) begin
      writer <= WRITER_IDLE;
      pend_valid <= 1'b0;
    end else begin
      if (rec_valid) begin
        pend_valid <= 1'b1;
      end else if (start) begin
        pend_valid <= 1'b0;
      end
      case (writer)
        WRITER_IDLE: begin
          if (start) begin
            writer <= has_beats ? WRITER_DATA : WRITER_FINISH;
          end
        end
        WRITER_DATA: begin
          if (data_end) begin
            writer <= tail_word ? WRITER_TAIL : WRITER_FINISH;
          end
        end
        WRITER_TAIL: begin
          if (!blocked) begin
            writer <= WRITER_FINISH;
          end
        end
        default: begin
          if (finish) begin
            writer <= WRITER_IDLE;
          end
        end
      endcase
    end
  end

  // final state of the record
  wire [127:0] closed = {act_state[127:15], 15'd0};
  wire [127:0] counted_state = {moves ? count : reference, 1'b1, act_state[94:0]};

  reg [127:0] final_state;

  always @(*) begin
    final_state = act_state;
    if (act_install) begin
      final_state = {cmd_count, 1'b1, cmd_keyed, cmd_config, 74'd0};
    end else if (truncated || act_malformed) begin
      final_state = open_done ? closed : act_state;
    end else if (act_supersede) begin
      final_state = closed;
    end else if (act_deliver) begin
      final_state = data_pdu ? counted_state : act_state;
    end else if (nobuf) begin
      final_state = closed;
    end else if (act_first) begin
      final_state = {act_state[127:74], act_dc, act_pdcp_sn, tick, current_cell, new_head, act_sn, act_data_length[14:0]};
    end else if (act_last) begin
      final_state = data_pdu ? {counted_state[127:15], 15'd0} : closed;
    end else begin
      final_state = {act_state[127:43], current_cell, act_state[34:15], total[14:0]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else if (finish) begin
      wb_valid <= 1'b1;
    end else if (wb_done) begin
      wb_valid <= 1'b0;
    end
  end

  // loaded through the whole finish, so that the wide enable does not wait for the last item
  always @(posedge clk) begin
    if (in_finish && wb_free) begin
      wb_index <= act_index;
      wb_state <= final_state;
    end
  end

  // descriptors: sweep first, then the writer's eviction, open sdu and segment in turn
  reg [3:0]  segment_status;
  reg [15:0] segment_length;

  wire [15:0] received_data = (received < {13'd0, act_header}) ? 16'd0 : received - {13'd0, act_header};

  always @(*) begin
    if (truncated) begin
      segment_status = STATUS_TRUNCATED;
      segment_length = received_data;
    end else if (act_malformed) begin
      segment_status = STATUS_MALFORMED;
      segment_length = act_short ? 16'd0 : act_data_length;
    end else if (act_supersede) begin
      segment_status = STATUS_SUPERSEDED;
      segment_length = act_data_length;
    end else if (nobuf) begin
      segment_status = STATUS_NO_BUFFER;
      segment_length = act_data_length;
    end else begin
      segment_status = !act_dc ? STATUS_CONTROL : (act_state[94] ? STATUS_DECIPHERED : STATUS_UNKEYED);
      segment_length = total;
    end
  end

  wire [3:0] open_status = act_install ? STATUS_FLUSHED : (act_append ? STATUS_NO_BUFFER : STATUS_SUPERSEDED);
  wire [7:0] open_tail = act_append ? current_cell : act_state[42:35];

  assign sweep_entry_ready = cq_free;

  always @(posedge clk) begin
    if (!rst_n) begin
      cq_valid <= 1'b0;
    end else if ((cq_free && sweep_entry_valid) || start_evict || open_go || lend_go || segment_go) begin
      cq_valid <= 1'b1;
    end else if (cq_ready) begin
      cq_valid <= 1'b0;
    end
  end

  // The writer's fields load whenever it holds the slot, since cq_valid alone says that an
  // entry was made. A lend waits on the pool's empty flag, and as a load enable that path
  // missed setup by 60 ps at global route (run rel12-a).
  always @(posedge clk) begin
    if (cq_free && sweep_entry_valid) begin
      cq_status <= sweep_entry_flushed ? STATUS_FLUSHED : STATUS_EXPIRED;
      cq_index <= sweep_entry_index;
      cq_key <= sweep_entry_key;
      cq_length <= {1'b0, sweep_entry_length};
      cq_count <= 32'd0;
      cq_keyed <= sweep_entry_keyed;
    end else if (start_evict) begin
      cq_status <= STATUS_EVICTED;
      cq_index <= pend_index;
      cq_key <= pend_old_key;
      cq_length <= {1'b0, victim_held};
      cq_count <= pend_state[95] ? pend_state[127:96] : 32'd0;
      cq_keyed <= pend_state[94];
    end else if (writer_slot && !step_segment) begin
      cq_status <= open_status;
      cq_index <= act_index;
      cq_key <= act_key;
      cq_length <= {1'b0, act_state[14:0]};
      cq_count <= 32'd0;
      cq_keyed <= act_state[94];
    end else if (writer_slot) begin
      cq_status <= segment_status;
      cq_index <= act_index;
      cq_key <= act_key;
      cq_length <= segment_length;
      cq_count <= data_pdu ? count : 32'd0;
      cq_keyed <= act_state[94];
      cq_head <= act_deliver ? new_head : act_state[34:27];
      cq_tail <= current_cell;
      cq_bearer <= act_state[80:76];
      cq_direction <= act_state[81];
      cq_pdcp_sn18 <= act_state[75];
    end
  end

  // cells the record gives back
  always @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else if ((start_evict && victim_open) || open_go || lend_go || (segment_go && segment_release)) begin
      release_valid <= 1'b1;
    end else if (release_ready) begin
      release_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (start_evict && victim_open) begin
      release_head <= pend_state[34:27];
      release_tail <= pend_state[42:35];
    end else if (release_free && !step_segment) begin
      release_head <= act_state[34:27];
      release_tail <= open_tail;
    end else if (release_free) begin
      release_head <= new_head;
      release_tail <= current_cell;
    end
  end

endmodule
