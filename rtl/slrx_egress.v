module slrx_egress #(
  parameter CIPHER_COLUMNS = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,

  input  wire         cq_valid,
  output wire         cq_ready,
  input  wire [3:0]   cq_status,
  input  wire [7:0]   cq_index,
  input  wire [53:0]  cq_key,
  input  wire [15:0]  cq_length,
  input  wire [31:0]  cq_count,
  input  wire         cq_keyed,
  input  wire [7:0]   cq_head,
  input  wire [7:0]   cq_tail,
  input  wire [4:0]   cq_bearer,
  input  wire         cq_direction,
  input  wire         cq_pdcp_sn18,

  input  wire [7:0]   busy_index,
  output wire         busy_hit,

  output wire         bank_rd_req,
  output wire [1:0]   bank_rd_bank,
  output wire [7:0]   bank_rd_addr,
  input  wire         bank_rd_gnt,
  input  wire [127:0] bank_rd_data,

  output wire         link_rd_req,
  output wire [7:0]   link_rd_addr,
  input  wire         link_rd_gnt,
  input  wire [7:0]   link_rd_next,

  output reg          free_valid,
  input  wire         free_ready,
  output reg  [7:0]   free_head,
  output reg  [7:0]   free_tail,

  input  wire         key_wr_valid,
  output wire         key_wr_ready,
  input  wire [7:0]   key_wr_index,
  input  wire [127:0] key_wr_data,

  output wire         key_ce,
  output wire         key_we,
  output wire [7:0]   key_addr,
  output wire [127:0] key_wdata,
  input  wire [127:0] key_rdata,

  output wire         eg_tvalid,
  input  wire         eg_tready,
  output wire [127:0] eg_tdata,
  output wire [15:0]  eg_tkeep,
  output wire         eg_tlast,

  output wire         eg_desc_tvalid,
  input  wire         eg_desc_tready,
  output wire [127:0] eg_desc_tdata,

  output reg          desc_fire,
  output reg  [3:0]   desc_status
);

  localparam ENTRY_BITS = 130;
  localparam DESC_BITS = 116;
  localparam BEAT_BITS = 148;

  localparam STATUS_DECIPHERED = 4'd0;
  localparam STATUS_CONTROL = 4'd2;

  localparam READER_IDLE = 2'd0;
  localparam READER_KEY_READ = 2'd1;
  localparam READER_KEY_WAIT = 2'd2;
  localparam READER_RUN = 2'd3;

  // completion queue
  reg [ENTRY_BITS-1:0] queue_entry [0:7];
  reg [7:0]            queue_index [0:7];
  reg [7:0]            queue_valid;
  reg [2:0]            queue_write;
  reg [2:0]            queue_read;
  reg [3:0]            queue_count;

  wire queue_push = cq_valid && cq_ready;
  wire queue_pop;

  assign cq_ready = !queue_count[3];

  always @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_write] <= {cq_status, cq_key, cq_length, cq_count, cq_keyed,
                                   cq_head, cq_tail, cq_bearer, cq_direction, cq_pdcp_sn18};
      queue_index[queue_write] <= cq_index;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 8'd0;
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      if (queue_push || queue_pop) begin
        queue_valid <= (queue_valid & ~({7'd0, queue_pop} << queue_read)) | ({7'd0, queue_push} << queue_write);
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 4'd1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 4'd1;
      end
    end
  end

  wire [ENTRY_BITS-1:0] head_entry = queue_entry[queue_read];
  wire [7:0]   head_index = queue_index[queue_read];
  wire [3:0]   head_status = head_entry[129:126];
  wire [53:0]  head_key = head_entry[125:72];
  wire [15:0]  head_length = head_entry[71:56];
  wire [31:0]  head_count = head_entry[55:24];
  wire         head_keyed = head_entry[23];
  wire [7:0]   head_cell = head_entry[22:15];
  wire [7:0]   head_tail = head_entry[14:7];
  wire [4:0]   head_bearer = head_entry[6:2];
  wire         head_direction = head_entry[1];
  wire         head_sn18 = head_entry[0];
  wire         head_delivered = (head_status <= STATUS_CONTROL);
  wire         head_has_data = head_delivered && (head_length != 16'd0);
  wire [12:0]  head_beats = {1'b0, head_length[15:4]} + {12'd0, (head_length[3:0] != 4'd0)};
  wire [9:0]   head_cells_after = head_length[15:6] - {9'd0, (head_length[5:0] == 6'd0)};

  // descriptor queue
  reg  [1:0]   reader_state;
  wire         reader_idle = (reader_state == READER_IDLE);
  wire         desc_in_valid = (queue_count != 4'd0) && reader_idle;
  wire         desc_in_ready;
  wire [DESC_BITS-1:0] desc_in_data = {head_has_data, head_keyed, head_count, head_length, head_key, head_index, head_status};

  assign queue_pop = desc_in_valid && desc_in_ready;

  wire                 desc_queue_valid;
  wire                 desc_queue_ready;
  wire [DESC_BITS-1:0] desc_queue_data;

  slrx_fifo #(
    .WIDTH (DESC_BITS),
    .DEPTH (2)
  ) u_desc_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (desc_in_valid),
    .in_ready    (desc_in_ready),
    .in_data     (desc_in_data),
    .out_valid   (desc_queue_valid),
    .out_ready   (desc_queue_ready),
    .out_data    (desc_queue_data)
  );

  wire                 desc_out_valid;
  wire [DESC_BITS-1:0] desc_out_data;

  slrx_skid_buffer #(
    .WIDTH (DESC_BITS)
  ) u_desc_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (desc_queue_valid),
    .in_ready  (desc_queue_ready),
    .in_data   (desc_queue_data),
    .out_valid (desc_out_valid),
    .out_ready (eg_desc_tready),
    .out_data  (desc_out_data)
  );

  // valid outputs fall with the reset itself, not at the next edge
  assign eg_desc_tvalid = desc_out_valid && rst_n;
  assign eg_desc_tdata = {13'd0, desc_out_data[DESC_BITS-2:0]};

  reg desc_fire_data;

  always @(posedge clk) begin
    desc_status <= desc_out_data[3:0];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      desc_fire <= 1'b0;
      desc_fire_data <= 1'b0;
    end else begin
      desc_fire <= eg_desc_tvalid && eg_desc_tready;
      desc_fire_data <= eg_desc_tvalid && eg_desc_tready && desc_out_data[DESC_BITS-1];
    end
  end

  // reader of one delivered entry
  reg [7:0]   reader_index;
  reg         reader_ciphered;
  reg         reader_sn18;
  reg [31:0]  reader_count;
  reg [4:0]   reader_bearer;
  reg         reader_direction;
  reg [7:0]   reader_head;
  reg [7:0]   reader_tail;
  reg [15:0]  last_keep;
  reg [127:0] cipher_key;

  reg [12:0]  reads_left;
  reg [1:0]   read_word;
  reg         read_first;
  reg [9:0]   cells_left;
  reg [7:0]   read_cell;
  reg [7:0]   next_cell;
  reg         next_valid;
  reg         link_needed;
  reg         link_wait;

  reg [12:0]  blocks_left;
  reg [11:0]  block_number;

  reg         key_write_pending;
  reg [7:0]   key_write_index;
  reg [127:0] key_write_data;

  wire        reader_run = (reader_state == READER_RUN);
  wire        key_read = (reader_state == READER_KEY_READ) && !key_write_pending;

  wire [15:0] head_keep = (head_length[3:0] == 4'd0) ? 16'hffff : ~(16'hffff << head_length[3:0]);

  // data queue credit, counting the read in flight
  reg  [2:0]  data_count;
  reg         read_pending;
  wire        data_credit = ({1'b0, data_count} + {3'd0, read_pending}) < 4'd4;

  // the last word of a cell waits for the next pointer, so the request never drops before its grant
  wire last_cell = (cells_left == 10'd0);
  wire next_known = next_valid || link_wait;
  wire [7:0] next_pointer = next_valid ? next_cell : link_rd_next;
  wire pointer_ok = (read_word != 2'd3) || last_cell || next_known;

  assign bank_rd_req = reader_run && (reads_left != 13'd0) && pointer_ok && data_credit;
  assign bank_rd_bank = read_word;
  assign bank_rd_addr = read_cell;

  wire read_grant = bank_rd_req && bank_rd_gnt;
  wire cell_step = read_grant && (read_word == 2'd3) && !last_cell;

  assign link_rd_req = reader_run && link_needed;
  assign link_rd_addr = read_cell;

  wire link_grant = link_rd_req && link_rd_gnt;

  wire       cipher_start_valid = reader_run && (blocks_left != 13'd0);
  wire       cipher_start_ready;
  wire       cipher_start = cipher_start_valid && cipher_start_ready;
  wire [127:0] counter_block = {reader_count, reader_bearer, reader_direction, 26'd0, 52'd0, block_number};

  wire reader_done = reader_run && (reads_left == 13'd0) && (blocks_left == 13'd0) && (!free_valid || free_ready);

  always @(posedge clk) begin
    if (queue_pop) begin
      reader_index <= head_index;
      reader_ciphered <= (head_status == STATUS_DECIPHERED);
      reader_sn18 <= head_sn18;
      reader_count <= head_count;
      reader_bearer <= head_bearer;
      reader_direction <= head_direction;
      reader_head <= head_cell;
      reader_tail <= head_tail;
      last_keep <= head_keep;
    end
    if (reader_state == READER_KEY_WAIT) begin
      cipher_key <= key_rdata;
    end
    if (queue_pop && head_delivered) begin
      read_cell <= head_cell;
    end else if (cell_step) begin
      read_cell <= next_pointer;
    end
    if (link_wait && !cell_step) begin
      next_cell <= link_rd_next;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reader_state <= READER_IDLE;
      reads_left <= 13'd0;
      read_word <= 2'd0;
      read_first <= 1'b0;
      cells_left <= 10'd0;
      next_valid <= 1'b0;
      link_needed <= 1'b0;
      link_wait <= 1'b0;
      blocks_left <= 13'd0;
      block_number <= 12'd0;
    end else begin
      case (reader_state)
        READER_IDLE: begin
          if (queue_pop && head_delivered) begin
            reader_state <= (head_status == STATUS_DECIPHERED) ? READER_KEY_READ : READER_RUN;
          end
        end
        READER_KEY_READ: begin
          if (key_read) begin
            reader_state <= READER_KEY_WAIT;
          end
        end
        READER_KEY_WAIT: begin
          reader_state <= READER_RUN;
        end
        default: begin
          if (reader_done) begin
            reader_state <= READER_IDLE;
          end
        end
      endcase

      if (queue_pop && head_delivered) begin
        reads_left <= head_beats;
        read_word <= 2'd0;
        read_first <= 1'b1;
        cells_left <= head_cells_after;
        next_valid <= 1'b0;
        link_needed <= (head_length > 16'd64);
        link_wait <= 1'b0;
        blocks_left <= (head_status == STATUS_DECIPHERED) ? head_beats : 13'd0;
        block_number <= 12'd0;
      end else begin
        if (read_grant) begin
          reads_left <= reads_left - 13'd1;
          read_word <= read_word + 2'd1;
          read_first <= 1'b0;
        end

        // chain walk, the next pointer is fetched while the current cell is read
        link_wait <= link_grant;
        if (cell_step) begin
          cells_left <= cells_left - 10'd1;
          next_valid <= 1'b0;
          link_needed <= (cells_left != 10'd1);
        end else begin
          if (link_grant) begin
            link_needed <= 1'b0;
          end
          if (link_wait) begin
            next_valid <= 1'b1;
          end
        end

        if (cipher_start) begin
          blocks_left <= blocks_left - 13'd1;
          block_number <= block_number + 12'd1;
        end
      end
    end
  end

  // free the chain once its last word has been read
  always @(posedge clk) begin
    if (reader_done) begin
      free_head <= reader_head;
      free_tail <= reader_tail;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else if (reader_done) begin
      free_valid <= 1'b1;
    end else if (free_ready) begin
      free_valid <= 1'b0;
    end
  end

  // key macro, install writes go ahead of the reader's read
  assign key_wr_ready = !key_write_pending;
  assign key_ce = key_write_pending || key_read;
  assign key_we = key_write_pending;
  assign key_addr = key_write_pending ? key_write_index : reader_index;
  assign key_wdata = key_write_data;

  always @(posedge clk) begin
    if (key_wr_valid && key_wr_ready) begin
      key_write_index <= key_wr_index;
      key_write_data <= key_wr_data;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      key_write_pending <= 1'b0;
    end else begin
      key_write_pending <= key_wr_valid && key_wr_ready;
    end
  end

  // context query
  reg [7:0] queue_match;

  integer entry;
  always @(*) begin
    for (entry = 0; entry < 8; entry = entry + 1) begin
      queue_match[entry] = queue_valid[entry] && (queue_index[entry] == busy_index);
    end
  end

  assign busy_hit = (queue_match != 8'd0) || (!reader_idle && (reader_index == busy_index));

  // read data queue, written in the cycle after the grant
  reg [BEAT_BITS-1:0] data_entry [0:3];
  reg [1:0]           data_write;
  reg [1:0]           data_read;
  reg [15:0]          pending_keep;
  reg                 pending_first;
  reg                 pending_last;
  reg                 pending_ciphered;
  reg                 pending_sn18;

  wire data_pop;

  always @(posedge clk) begin
    if (read_grant) begin
      pending_keep <= (reads_left == 13'd1) ? last_keep : 16'hffff;
      pending_first <= read_first;
      pending_last <= (reads_left == 13'd1);
      pending_ciphered <= reader_ciphered;
      pending_sn18 <= reader_sn18;
    end
    if (read_pending) begin
      data_entry[data_write] <= {pending_sn18, pending_ciphered, pending_first, pending_last, pending_keep, bank_rd_data};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      data_write <= 2'd0;
      data_read <= 2'd0;
      data_count <= 3'd0;
    end else begin
      read_pending <= read_grant;
      if (read_pending) begin
        data_write <= data_write + 2'd1;
      end
      if (data_pop) begin
        data_read <= data_read + 2'd1;
      end
      if (read_pending && !data_pop) begin
        data_count <= data_count + 3'd1;
      end else if (data_pop && !read_pending) begin
        data_count <= data_count - 3'd1;
      end
    end
  end

  wire [BEAT_BITS-1:0] beat = data_entry[data_read];
  wire         beat_sn18 = beat[147];
  wire         beat_ciphered = beat[146];
  wire         beat_first = beat[145];
  wire         beat_last = beat[144];
  wire [15:0]  beat_keep = beat[143:128];
  wire [127:0] beat_data = beat[127:0];

  // keystream
  wire         keystream_valid;
  wire [127:0] keystream;
  reg  [23:0]  keystream_previous;

  slrx_cipher #(
    .CIPHER_COLUMNS (CIPHER_COLUMNS)
  ) u_cipher (
    .clk         (clk),
    .rst_n       (rst_n),
    .start_valid (cipher_start_valid),
    .start_ready (cipher_start_ready),
    .start_key   (cipher_key),
    .start_block (counter_block),
    .out_valid   (keystream_valid),
    .out_ready   (data_pop && beat_ciphered),
    .out_data    (keystream)
  );

  // a first beat waits until its descriptor has been offered. The offered count lags a
  // transfer by one cycle, so the difference is compared as a signed number.
  reg  [4:0] offered_count;
  reg  [4:0] started_count;
  wire [4:0] offered_now = offered_count + {4'd0, desc_out_valid && desc_out_data[DESC_BITS-1]};
  wire [4:0] offered_ahead = offered_now - started_count;
  wire       descriptor_offered = (offered_ahead != 5'd0) && !offered_ahead[4];

  always @(posedge clk) begin
    if (!rst_n) begin
      offered_count <= 5'd0;
      started_count <= 5'd0;
    end else begin
      if (desc_fire_data) begin
        offered_count <= offered_count + 5'd1;
      end
      if (data_pop && beat_first) begin
        started_count <= started_count + 5'd1;
      end
    end
  end

  // keystream aligned to the pdcp header
  wire [127:0] aligned;
  wire [127:0] plain;

  genvar lane;
  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : g_lane
      wire [7:0] after_two;
      wire [7:0] after_three;
      wire       header_lane;
      if (lane >= 3) begin : g_body
        assign after_two = keystream[127 - 8 * (lane - 2) -: 8];
        assign after_three = keystream[127 - 8 * (lane - 3) -: 8];
        assign header_lane = 1'b0;
      end else if (lane == 2) begin : g_third
        assign after_two = keystream[127:120];
        assign after_three = keystream_previous[7:0];
        assign header_lane = beat_first && beat_sn18;
      end else begin : g_header
        assign after_two = keystream_previous[15 - 8 * lane -: 8];
        assign after_three = keystream_previous[23 - 8 * lane -: 8];
        assign header_lane = beat_first;
      end
      wire xor_lane = beat_ciphered && !header_lane;
      assign aligned[8 * lane +: 8] = beat_sn18 ? after_three : after_two;
      assign plain[8 * lane +: 8] = (beat_data[8 * lane +: 8] ^ (aligned[8 * lane +: 8] & {8{xor_lane}})) & {8{beat_keep[lane]}};
    end
  endgenerate

  wire beat_in_ready;
  wire beat_valid = (data_count != 3'd0);
  wire keystream_ok = !beat_ciphered || keystream_valid;
  wire order_ok = !beat_first || descriptor_offered;
  wire beat_send = beat_valid && keystream_ok && order_ok;

  assign data_pop = beat_send && beat_in_ready;

  always @(posedge clk) begin
    if (data_pop && beat_ciphered) begin
      keystream_previous <= keystream[23:0];
    end
  end

  wire         beat_out_valid;
  wire [144:0] beat_out;

  slrx_skid_buffer #(
    .WIDTH (145)
  ) u_beat_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (beat_send),
    .in_ready  (beat_in_ready),
    .in_data   ({beat_last, beat_keep, plain}),
    .out_valid (beat_out_valid),
    .out_ready (eg_tready),
    .out_data  (beat_out)
  );

  assign eg_tvalid = beat_out_valid && rst_n;
  assign eg_tlast = beat_out[144];
  assign eg_tkeep = beat_out[143:128];
  assign eg_tdata = beat_out[127:0];

endmodule
