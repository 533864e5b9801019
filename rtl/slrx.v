module slrx (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         clk_dec,
  input  wire         rst_dec_n,
  input  wire         clk_reg,
  input  wire         rst_reg_n,

  input  wire         in_tvalid,
  output wire         in_tready,
  input  wire [127:0] in_tdata,
  input  wire [15:0]  in_tkeep,
  input  wire         in_tlast,
  input  wire [23:0]  in_tuser,

  output wire         eg_tvalid,
  input  wire         eg_tready,
  output wire [127:0] eg_tdata,
  output wire [15:0]  eg_tkeep,
  output wire         eg_tlast,

  output wire         eg_desc_tvalid,
  input  wire         eg_desc_tready,
  output wire [127:0] eg_desc_tdata,

  input  wire         reg_req,
  input  wire         reg_we,
  input  wire [11:0]  reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  parameter CIPHER_COLUMNS = 2;

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  // resets
  wire core_rst_n;
  wire dec_rst_n;
  wire reg_rst_n;

  slrx_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  slrx_reset_sync u_rst_dec (
    .clk       (clk_dec),
    .rst_in_n  (rst_dec_n),
    .rst_out_n (dec_rst_n)
  );

  wire core_rst_dec_n;

  slrx_reset_sync u_rst_core_dec (
    .clk       (clk_dec),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_dec_n)
  );

  slrx_reset_sync u_rst_reg (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .rst_out_n (reg_rst_n)
  );

  wire core_rst_reg_n;

  slrx_reset_sync u_rst_core_reg (
    .clk       (clk_reg),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_reg_n)
  );

  // ingress crossing
  wire         pool_ready;
  wire         fifo_valid;
  wire         fifo_ready;
  wire [127:0] fifo_data;
  wire [15:0]  fifo_keep;
  wire         fifo_last;
  wire [23:0]  fifo_user;
  wire         fifo_abort;

  slrx_ingress_fifo u_ingress_fifo (
    .clk_dec     (clk_dec),
    .dec_rst_n   (dec_rst_n),
    .core_rst_dec_n (core_rst_dec_n),
    .in_tvalid   (in_tvalid),
    .in_tready   (in_tready),
    .in_tdata    (in_tdata),
    .in_tkeep    (in_tkeep),
    .in_tlast    (in_tlast),
    .in_tuser    (in_tuser),
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .fifo_valid  (fifo_valid),
    .fifo_ready  (fifo_ready),
    .fifo_data   (fifo_data),
    .fifo_keep   (fifo_keep),
    .fifo_last   (fifo_last),
    .fifo_user   (fifo_user),
    .fifo_abort  (fifo_abort),
    .pool_ready  (pool_ready),
    .test_enable (test_mode)
  );

  // parser
  wire         hdr_valid;
  wire         hdr_ready;
  wire [53:0]  hdr_key;
  wire [15:0]  hdr_length;
  wire [63:0]  hdr_head;
  wire         pay_valid;
  wire         pay_ready;
  wire [127:0] pay_data;
  wire [4:0]   pay_count;
  wire         pay_last;
  wire         pay_truncated;
  wire         ev_block;
  wire         ev_block_malformed;
  wire         ev_subpdu_skipped;

  slrx_parser u_parser (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_enable        (test_mode),
    .fifo_valid         (fifo_valid),
    .fifo_ready         (fifo_ready),
    .fifo_data          (fifo_data),
    .fifo_keep          (fifo_keep),
    .fifo_last          (fifo_last),
    .fifo_user          (fifo_user),
    .fifo_abort         (fifo_abort),
    .hdr_valid          (hdr_valid),
    .hdr_ready          (hdr_ready),
    .hdr_key            (hdr_key),
    .hdr_length         (hdr_length),
    .hdr_head           (hdr_head),
    .pay_valid          (pay_valid),
    .pay_ready          (pay_ready),
    .pay_data           (pay_data),
    .pay_count          (pay_count),
    .pay_last           (pay_last),
    .pay_truncated      (pay_truncated),
    .ev_block           (ev_block),
    .ev_block_malformed (ev_block_malformed),
    .ev_subpdu_skipped  (ev_subpdu_skipped)
  );

  // register port and control
  wire         access_req;
  wire         access_we;
  wire [9:0]   access_addr;
  wire [31:0]  access_wdata;
  wire         access_ack;
  wire [31:0]  access_rdata;

  slrx_register_port u_register_port (
    .clk          (clk_reg),
    .rst_n        (reg_rst_n),
    .core_rst_n   (core_rst_reg_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .access_req   (access_req),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_ack   (access_ack),
    .access_rdata (access_rdata)
  );

  wire         cmd_valid;
  wire         cmd_done;
  wire [1:0]   cmd_op;
  wire [53:0]  cmd_key;
  wire [19:0]  cmd_config;
  wire         cmd_keyed;
  wire [31:0]  cmd_count;
  wire [127:0] cmd_cipher_key;
  wire [9:0]   cmd_result;
  wire [19:0]  cfg_default;
  wire [19:0]  cfg_tick_divider;
  wire         ev_lookup;
  wire         ev_hit;
  wire         ev_evict;
  wire         ev_write;
  wire         ev_write_wait;
  wire         ev_lookup_done;
  wire [3:0]   lookup_latency;
  wire         desc_fire;
  wire [3:0]   desc_status;

  slrx_control u_control (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_enable        (test_mode),
    .access_req         (access_req),
    .access_we          (access_we),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_ack         (access_ack),
    .access_rdata       (access_rdata),
    .cmd_valid          (cmd_valid),
    .cmd_done           (cmd_done),
    .cmd_op             (cmd_op),
    .cmd_key            (cmd_key),
    .cmd_config         (cmd_config),
    .cmd_keyed          (cmd_keyed),
    .cmd_count          (cmd_count),
    .cmd_cipher_key     (cmd_cipher_key),
    .cmd_result         (cmd_result),
    .cfg_default        (cfg_default),
    .cfg_tick_divider   (cfg_tick_divider),
    .pool_ready         (pool_ready),
    .ev_block           (ev_block),
    .ev_block_malformed (ev_block_malformed),
    .ev_subpdu_skipped  (ev_subpdu_skipped),
    .ev_lookup          (ev_lookup),
    .ev_hit             (ev_hit),
    .ev_evict           (ev_evict),
    .ev_write           (ev_write),
    .ev_write_wait      (ev_write_wait),
    .ev_lookup_done     (ev_lookup_done),
    .lookup_latency     (lookup_latency),
    .desc_fire          (desc_fire),
    .desc_status        (desc_status)
  );

  // context pipeline
  wire         cq_valid;
  wire         cq_ready;
  wire [3:0]   cq_status;
  wire [7:0]   cq_index;
  wire [53:0]  cq_key;
  wire [15:0]  cq_length;
  wire [31:0]  cq_count;
  wire         cq_keyed;
  wire [7:0]   cq_head;
  wire [7:0]   cq_tail;
  wire [4:0]   cq_bearer;
  wire         cq_direction;
  wire         cq_pdcp_sn18;
  wire [7:0]   busy_index;
  wire         busy_hit;
  wire         bank_rd_req;
  wire [1:0]   bank_rd_bank;
  wire [7:0]   bank_rd_addr;
  wire         bank_rd_gnt;
  wire [127:0] bank_rd_data;
  wire         link_rd_req;
  wire [7:0]   link_rd_addr;
  wire         link_rd_gnt;
  wire [7:0]   link_rd_next;
  wire         free_valid;
  wire         free_ready;
  wire [7:0]   free_head;
  wire [7:0]   free_tail;
  wire         key_wr_valid;
  wire         key_wr_ready;
  wire [7:0]   key_wr_index;
  wire [127:0] key_wr_data;

  wire         tag_ce;
  wire         tag_we;
  wire [5:0]   tag_addr;
  wire [255:0] tag_wdata;
  wire [255:0] tag_rdata;
  wire         state_ce;
  wire         state_we;
  wire [7:0]   state_addr;
  wire [127:0] state_wdata;
  wire [127:0] state_rdata;
  wire [3:0]   bank_ce;
  wire [3:0]   bank_we;
  wire [31:0]  bank_addr;
  wire [511:0] bank_wdata;
  wire [511:0] bank_rdata;
  wire         link_ce;
  wire         link_we;
  wire [7:0]   link_addr;
  wire [31:0]  link_wdata;
  wire [31:0]  link_rdata;

  slrx_context u_context (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_enable      (test_mode),
    .pool_ready       (pool_ready),
    .hdr_valid        (hdr_valid),
    .hdr_ready        (hdr_ready),
    .hdr_key          (hdr_key),
    .hdr_length       (hdr_length),
    .hdr_head         (hdr_head),
    .pay_valid        (pay_valid),
    .pay_ready        (pay_ready),
    .pay_data         (pay_data),
    .pay_count        (pay_count),
    .pay_last         (pay_last),
    .pay_truncated    (pay_truncated),
    .cmd_valid        (cmd_valid),
    .cmd_done         (cmd_done),
    .cmd_op           (cmd_op),
    .cmd_key          (cmd_key),
    .cmd_config       (cmd_config),
    .cmd_keyed        (cmd_keyed),
    .cmd_count        (cmd_count),
    .cmd_cipher_key   (cmd_cipher_key),
    .cmd_result       (cmd_result),
    .cfg_default      (cfg_default),
    .cfg_tick_divider (cfg_tick_divider),
    .ev_lookup        (ev_lookup),
    .ev_hit           (ev_hit),
    .ev_evict         (ev_evict),
    .ev_write         (ev_write),
    .ev_write_wait    (ev_write_wait),
    .ev_lookup_done   (ev_lookup_done),
    .lookup_latency   (lookup_latency),
    .cq_valid         (cq_valid),
    .cq_ready         (cq_ready),
    .cq_status        (cq_status),
    .cq_index         (cq_index),
    .cq_key           (cq_key),
    .cq_length        (cq_length),
    .cq_count         (cq_count),
    .cq_keyed         (cq_keyed),
    .cq_head          (cq_head),
    .cq_tail          (cq_tail),
    .cq_bearer        (cq_bearer),
    .cq_direction     (cq_direction),
    .cq_pdcp_sn18     (cq_pdcp_sn18),
    .busy_index       (busy_index),
    .busy_hit         (busy_hit),
    .bank_rd_req      (bank_rd_req),
    .bank_rd_bank     (bank_rd_bank),
    .bank_rd_addr     (bank_rd_addr),
    .bank_rd_gnt      (bank_rd_gnt),
    .bank_rd_data     (bank_rd_data),
    .link_rd_req      (link_rd_req),
    .link_rd_addr     (link_rd_addr),
    .link_rd_gnt      (link_rd_gnt),
    .link_rd_next     (link_rd_next),
    .free_valid       (free_valid),
    .free_ready       (free_ready),
    .free_head        (free_head),
    .free_tail        (free_tail),
    .key_wr_valid     (key_wr_valid),
    .key_wr_ready     (key_wr_ready),
    .key_wr_index     (key_wr_index),
    .key_wr_data      (key_wr_data),
    .tag_ce           (tag_ce),
    .tag_we           (tag_we),
    .tag_addr         (tag_addr),
    .tag_wdata        (tag_wdata),
    .tag_rdata        (tag_rdata),
    .state_ce         (state_ce),
    .state_we         (state_we),
    .state_addr       (state_addr),
    .state_wdata      (state_wdata),
    .state_rdata      (state_rdata),
    .bank_ce          (bank_ce),
    .bank_we          (bank_we),
    .bank_addr        (bank_addr),
    .bank_wdata       (bank_wdata),
    .bank_rdata       (bank_rdata),
    .link_ce          (link_ce),
    .link_we          (link_we),
    .link_addr        (link_addr),
    .link_wdata       (link_wdata),
    .link_rdata       (link_rdata)
  );

  // egress and cipher
  wire         key_ce;
  wire         key_we;
  wire [7:0]   key_addr;
  wire [127:0] key_wdata;
  wire [127:0] key_rdata;

  slrx_egress #(
    .CIPHER_COLUMNS (CIPHER_COLUMNS)
  ) u_egress (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_enable    (test_mode),
    .cq_valid       (cq_valid),
    .cq_ready       (cq_ready),
    .cq_status      (cq_status),
    .cq_index       (cq_index),
    .cq_key         (cq_key),
    .cq_length      (cq_length),
    .cq_count       (cq_count),
    .cq_keyed       (cq_keyed),
    .cq_head        (cq_head),
    .cq_tail        (cq_tail),
    .cq_bearer      (cq_bearer),
    .cq_direction   (cq_direction),
    .cq_pdcp_sn18   (cq_pdcp_sn18),
    .busy_index     (busy_index),
    .busy_hit       (busy_hit),
    .bank_rd_req    (bank_rd_req),
    .bank_rd_bank   (bank_rd_bank),
    .bank_rd_addr   (bank_rd_addr),
    .bank_rd_gnt    (bank_rd_gnt),
    .bank_rd_data   (bank_rd_data),
    .link_rd_req    (link_rd_req),
    .link_rd_addr   (link_rd_addr),
    .link_rd_gnt    (link_rd_gnt),
    .link_rd_next   (link_rd_next),
    .free_valid     (free_valid),
    .free_ready     (free_ready),
    .free_head      (free_head),
    .free_tail      (free_tail),
    .key_wr_valid   (key_wr_valid),
    .key_wr_ready   (key_wr_ready),
    .key_wr_index   (key_wr_index),
    .key_wr_data    (key_wr_data),
    .key_ce         (key_ce),
    .key_we         (key_we),
    .key_addr       (key_addr),
    .key_wdata      (key_wdata),
    .key_rdata      (key_rdata),
    .eg_tvalid      (eg_tvalid),
    .eg_tready      (eg_tready),
    .eg_tdata       (eg_tdata),
    .eg_tkeep       (eg_tkeep),
    .eg_tlast       (eg_tlast),
    .eg_desc_tvalid (eg_desc_tvalid),
    .eg_desc_tready (eg_desc_tready),
    .eg_desc_tdata  (eg_desc_tdata),
    .desc_fire      (desc_fire),
    .desc_status    (desc_status)
  );

  // memories
  slrx_sram_64x256 u_tag (
    .clk   (clk_core),
    .test_enable (test_mode),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  slrx_sram_256x128 u_state (
    .clk   (clk_core),
    .test_enable (test_mode),
    .ce    (state_ce),
    .we    (state_we),
    .addr  (state_addr),
    .wdata (state_wdata),
    .rdata (state_rdata)
  );

  slrx_sram_256x128 u_bank0 (
    .clk   (clk_core),
    .test_enable (test_mode),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[7:0]),
    .wdata (bank_wdata[127:0]),
    .rdata (bank_rdata[127:0])
  );

  slrx_sram_256x128 u_bank1 (
    .clk   (clk_core),
    .test_enable (test_mode),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[15:8]),
    .wdata (bank_wdata[255:128]),
    .rdata (bank_rdata[255:128])
  );

  slrx_sram_256x128 u_bank2 (
    .clk   (clk_core),
    .test_enable (test_mode),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[23:16]),
    .wdata (bank_wdata[383:256]),
    .rdata (bank_rdata[383:256])
  );

  slrx_sram_256x128 u_bank3 (
    .clk   (clk_core),
    .test_enable (test_mode),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[31:24]),
    .wdata (bank_wdata[511:384]),
    .rdata (bank_rdata[511:384])
  );

  slrx_sram_256x32 u_link (
    .clk   (clk_core),
    .test_enable (test_mode),
    .ce    (link_ce),
    .we    (link_we),
    .addr  (link_addr),
    .wdata (link_wdata),
    .rdata (link_rdata)
  );

  slrx_sram_256x128 u_key (
    .clk   (clk_core),
    .test_enable (test_mode),
    .ce    (key_ce),
    .we    (key_we),
    .addr  (key_addr),
    .wdata (key_wdata),
    .rdata (key_rdata)
  );

endmodule
