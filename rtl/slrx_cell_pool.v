module slrx_cell_pool (
  input  wire        clk,
  input  wire        rst_n,
  output reg         pool_ready,

  output wire        alloc_ready,
  output wire        alloc_none,
  output wire [7:0]  alloc_cell,
  input  wire        alloc_take,
  input  wire        alloc_link,
  input  wire [7:0]  alloc_prev,

  input  wire        writer_free_valid,
  output wire        writer_free_ready,
  input  wire [7:0]  writer_free_head,
  input  wire [7:0]  writer_free_tail,

  input  wire        sweep_free_valid,
  output wire        sweep_free_ready,
  input  wire [7:0]  sweep_free_head,
  input  wire [7:0]  sweep_free_tail,

  input  wire        free_valid,
  output wire        free_ready,
  input  wire [7:0]  free_head,
  input  wire [7:0]  free_tail,

  input  wire        link_rd_req,
  input  wire [7:0]  link_rd_addr,
  output wire        link_rd_gnt,
  output wire [7:0]  link_rd_next,

  output wire        link_ce,
  output wire        link_we,
  output wire [7:0]  link_addr,
  output wire [31:0] link_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0] link_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  // free list: head and tail in flops, the head's successor prefetched
  reg       building;
  reg [7:0] build_cell;
  reg [7:0] head;
  reg [7:0] tail;
  reg       empty;
  reg [7:0] next;
  reg       next_valid;
  reg       next_arriving;

  // link write of a cell just handed out, one cycle after the pop
  reg       chain_pending;
  reg [7:0] chain_addr;
  reg [7:0] chain_cell;

  wire single = (head == tail);
  wire running = pool_ready;

  // port use in order: chain link, prefetch, free, egress read
  wire use_chain = running && chain_pending;
  wire use_prefetch = running && !chain_pending && !empty && !single && !next_valid && !next_arriving;
  wire port_free = running && !chain_pending && !use_prefetch;

  // one chain return a cycle, writer first
  wire       free_any = writer_free_valid || sweep_free_valid || free_valid;
  wire [7:0] return_head = writer_free_valid ? writer_free_head : (sweep_free_valid ? sweep_free_head : free_head);
  wire [7:0] return_tail = writer_free_valid ? writer_free_tail : (sweep_free_valid ? sweep_free_tail : free_tail);
  wire       return_go = running && free_any && (empty || port_free);
  wire       use_free = return_go && !empty;

  assign writer_free_ready = return_go;
  assign sweep_free_ready = return_go && !writer_free_valid;
  assign free_ready = return_go && !writer_free_valid && !sweep_free_valid;

  assign link_rd_gnt = link_rd_req && port_free && !(free_any && !empty);
  assign link_rd_next = link_rdata[7:0];

  // allocation
  wire pop = alloc_take;
  wire [7:0] successor = next_valid ? next : link_rdata[7:0];

  assign alloc_ready = running && !empty && (single || next_valid || next_arriving);
  assign alloc_none = running && empty && !free_any;
  assign alloc_cell = head;

  // link macro
  wire       use_build = !running && building;
  wire       use_egress = link_rd_gnt;
  wire [7:0] build_next = build_cell + 8'd1;

  assign link_ce = use_build || use_chain || use_prefetch || use_free || use_egress;
  assign link_we = use_build || use_chain || use_free;
  assign link_addr = use_build ? build_cell : (use_chain ? chain_addr : (use_prefetch ? head : (use_free ? tail : link_rd_addr)));
  assign link_wdata = {24'd0, use_build ? build_next : (use_chain ? chain_cell : return_head)};

  // after reset every cell is linked to the next, then the pool opens
  always @(posedge clk) begin
    if (!rst_n) begin
      building <= 1'b1;
      build_cell <= 8'd0;
      pool_ready <= 1'b0;
    end else if (use_build) begin
      build_cell <= build_next;
      if (build_cell == 8'd255) begin
        building <= 1'b0;
        pool_ready <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      head <= 8'd0;
      tail <= 8'd255;
      empty <= 1'b0;
      next <= 8'd1;
      next_valid <= 1'b1;
      next_arriving <= 1'b0;
      chain_pending <= 1'b0;
    end else begin
      next_arriving <= use_prefetch;
      chain_pending <= pop && alloc_link;

      if (return_go && (empty || (pop && single))) begin
        head <= return_head;
      end else if (pop && !single) begin
        head <= successor;
      end

      if (return_go) begin
        tail <= return_tail;
      end

      if (return_go) begin
        empty <= 1'b0;
      end else if (pop && single) begin
        empty <= 1'b1;
      end

      // a return onto a single cell makes the returned head its successor
      if (pop || (return_go && empty)) begin
        next_valid <= 1'b0;
      end else if (return_go && single) begin
        next <= return_head;
        next_valid <= 1'b1;
      end else if (next_arriving) begin
        next <= link_rdata[7:0];
        next_valid <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      chain_addr <= alloc_prev;
      chain_cell <= head;
    end
  end

endmodule
