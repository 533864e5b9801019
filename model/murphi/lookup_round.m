-- the lookup round cycle by cycle: tags, valid bits, pseudo-LRU, records in flight,
-- state macro slots, writer, sweep, free list and egress

const
  WAYS : 1;             -- one set of one way: every miss evicts
  KEYS : 2;
  NCELL : 3;
  MAXSO : 3;            -- data units of the longest SDU, two units a cell
  REFS : 2;             -- reference COUNT, as the parity of the data PDUs delivered since the install
  NSEG : 5;
  STALL : 12;           -- cycles of egress progress without any progress of the pipeline

type
  way_t : scalarset(WAYS);
  key_t : scalarset(KEYS);
  cell_t : scalarset(NCELL);
  phase_t : 0..3;
  so_t : 0..MAXSO;
  kind_t : enum { COMPLETE, FIRST, MIDDLE, LAST, INSTALL };
  action_t : enum { DELIVER, OPEN, APPEND, DROP };
  job_t : enum { J_IDLE, J_EVICT, J_DROP_OPEN, J_DROP_SEGMENT, J_UNIT, J_NOBUF_OPEN, J_NOBUF_SEGMENT,
                 J_FINISH, J_INSTALL_WAIT, J_INSTALL_DROP };

  segment_t : record
    kind : kind_t;
    so : so_t;
    len : 0..2;
  end;

  state_t : record
    open : boolean;
    so : so_t;
    head : cell_t;
    tail : cell_t;
    ref : 0..REFS-1;
  end;

  list_t : record
    n : 0..2;
    cell : array [0..1] of cell_t;
  end;

  record_t : record
    full : boolean;
    index : way_t;
    key : key_t;
    segment : segment_t;
    evict : boolean;
    old_key : key_t;
    bypass : boolean;
    hit : boolean;
    captured : boolean;
    state : state_t;
    done : boolean;
  end;

  entry_t : record
    deliver : boolean;
    index : way_t;
    list : list_t;
  end;

  machine_t : record
    phase : phase_t;

    -- lookup
    key_valid : boolean;
    key : key_t;
    segment : segment_t;
    compared : boolean;
    hit : boolean;
    way : way_t;
    evict : boolean;
    old_key : key_t;
    tag : array [way_t] of key_t;
    valid : array [way_t] of boolean;
    plru : way_t;

    -- state macro and records in flight, oldest first
    smem : array [way_t] of state_t;
    rec : array [0..1] of record_t;

    -- writer
    job : job_t;
    slot : 0..1;
    action : action_t;
    work : state_t;
    list : list_t;
    old_cells : 0..2;
    units : 0..2;
    wb_valid : boolean;
    wb_index : way_t;
    wb_state : state_t;
    wb_list : list_t;

    -- sweep
    sweep_index : way_t;
    sweep_read : boolean;
    sweep_skip : boolean;
    sweep_expire : boolean;
    sweep_key : key_t;
    sweep_state : state_t;
    sweep_flushing : boolean;
    sweep_pending_entry : boolean;
    sweep_entry_index : way_t;
    sweep_pending_free : boolean;
    sweep_list : list_t;
    flush_visits : 0..WAYS;

    -- free list
    link : array [cell_t] of cell_t;
    free_head : cell_t;
    free_tail : cell_t;
    free_empty : boolean;
    free_next : cell_t;
    next_pending : boolean;
    next_valid : boolean;

    -- completion queue register and egress
    cq_valid : boolean;
    cq : entry_t;
    reader : boolean;
    reader_index : way_t;
    reader_list : list_t;

    -- host command: install of a key, or flush
    command : boolean;
    flush : boolean;
    command_key : key_t;
    command_looked_up : boolean;
    egress_go : boolean;

    -- reference model: each key's state applied in order, one event at a time
    ghost_present : array [key_t] of boolean;
    ghost : array [key_t] of state_t;
    ghost_list : array [key_t] of list_t;
    owned : array [cell_t] of boolean;
    stall : 0..STALL;
  end;

var
  m : machine_t;

-- environment choices: a parser record, a host command, egress progress, an old SDU

function segment_of(s : 0..NSEG) : segment_t;
var g : segment_t;
begin
  undefine g;
  switch s
  case 1: g.kind := COMPLETE; g.so := 0; g.len := 1;
  case 2: g.kind := FIRST; g.so := 0; g.len := 1;
  case 3: g.kind := FIRST; g.so := 0; g.len := 2;
  case 4: g.kind := LAST; g.so := 1; g.len := 1;
  case 5: g.kind := LAST; g.so := 2; g.len := 1;
  else
    error "no such segment";
  endswitch;
  return g;
end;

function fresh() : state_t;
var s : state_t;
begin
  undefine s;
  s.open := false;
  s.ref := 0;
  return s;
end;

function closed(s : state_t) : state_t;
var c : state_t;
begin
  c := s;
  c.open := false;
  undefine c.so;
  undefine c.head;
  undefine c.tail;
  return c;
end;

function empty_list() : list_t;
var l : list_t;
begin
  undefine l;
  l.n := 0;
  return l;
end;

function in_flight(index : way_t) : boolean;
begin
  for i : 0..1 do
    if m.rec[i].full & m.rec[i].index = index then return true; endif;
  endfor;
  return false;
end;

-- egress's busy query: a queue entry or the reader holds the index
function index_busy(index : way_t) : boolean;
begin
  if m.cq_valid & m.cq.index = index then return true; endif;
  return m.reader & m.reader_index = index;
end;

function other_way(w : way_t) : way_t;
var o : way_t;
begin
  o := w;
  for v : way_t do
    if v != w then o := v; endif;
  endfor;
  return o;
end;

-- data position of the writer's next unit, in units from the start of the SDU
function unit_position() : so_t;
begin
  if m.action = APPEND then return m.work.so + m.units; endif;
  return m.units;
end;

procedure reset();
begin
  undefine m;
  m.phase := 0;
  m.key_valid := false;
  m.compared := false;
  for w : way_t do m.valid[w] := false; endfor;
  for w : way_t do m.plru := w; endfor;
  for i : 0..1 do m.rec[i].full := false; endfor;
  m.job := J_IDLE;
  m.wb_valid := false;
  for w : way_t do m.sweep_index := w; endfor;
  m.sweep_read := false;
  m.sweep_expire := false;
  m.sweep_pending_entry := false;
  m.sweep_pending_free := false;
  m.flush_visits := 0;
  -- pool initialized: every cell on the free list
  m.free_empty := true;
  for c : cell_t do
    if m.free_empty then
      m.free_head := c;
      m.free_empty := false;
    else
      m.link[m.free_tail] := c;
    endif;
    m.free_tail := c;
    m.owned[c] := false;
  endfor;
  m.free_next := m.link[m.free_head];
  m.next_pending := false;
  m.next_valid := true;
  m.cq_valid := false;
  m.reader := false;
  m.command := false;
  m.egress_go := false;
  m.stall := 0;
  for k : key_t do m.ghost_present[k] := false; endfor;
end;

startstate "reset"
  reset();
endstartstate;

function same_state(a : state_t; b : state_t) : boolean;
begin
  if a.open != b.open | a.ref != b.ref then return false; endif;
  if a.open then
    return a.so = b.so & a.head = b.head & a.tail = b.tail;
  endif;
  return true;
end;

procedure append_cell(var l : list_t; c : cell_t);
begin
  assert l.n < 2 "SDU longer than two cells";
  l.cell[l.n] := c;
  l.n := l.n + 1;
end;

-- one core cycle; every register takes its next value from the values of this cycle

procedure cycle(arrive_key : key_t; arrive : 0..NSEG; command_key : key_t; command : 0..2; egress : boolean; old : boolean);
var
  go : boolean;
  n : machine_t;
  r : record_t;
  accepted : boolean;
  cq_free : boolean;
  writer_cq : boolean;
  alloc : boolean;
  alloc_ready : boolean;
  free_request : boolean;
  free_head : cell_t;
  free_tail : cell_t;
  free_list : list_t;
  free_by_writer : boolean;
  free_by_sweep : boolean;
  port_busy : boolean;
  write_back : boolean;
  proceed : boolean;
  start : 0..2;
  hit : boolean;
  way : way_t;
  full : 0..2;
  final : state_t;
  position : so_t;
  c : cell_t;
  flushing : boolean;
  ports : 0..4;
begin
  n := m;
  if m.phase = 0 then
    n.egress_go := egress;
    go := egress;
  else
    go := m.egress_go;
  endif;
  undefine free_head;
  undefine free_tail;
  undefine free_list;

  -- egress takes the completion queue register; a delivered chain is walked through the
  -- link macro, which the model checks at once, and returned when the reader is done
  accepted := false;
  if go & m.cq_valid & !m.reader then
    accepted := true;
    n.cq_valid := false;
    undefine n.cq;
    if m.cq.deliver then
      n.reader := true;
      n.reader_index := m.cq.index;
      n.reader_list := m.cq.list;
      if m.cq.list.n = 2 then
        assert m.link[m.cq.list.cell[0]] = m.cq.list.cell[1] "chain link broken";
      endif;
    endif;
  endif;
  cq_free := !m.cq_valid | accepted;
  writer_cq := cq_free & !m.sweep_pending_entry;

  -- write-back slot: cycle 0, or cycle 1 when the sweep does not write
  write_back := m.wb_valid & (m.phase = 0 | m.phase = 1 & !m.sweep_expire);

  -- writer
  alloc := false;
  free_by_writer := false;
  alloc_ready := !m.free_empty & (m.free_head = m.free_tail | m.next_valid);
  switch m.job
  case J_IDLE:
    start := 2;
    if m.rec[0].full & !m.rec[0].done then
      start := 0;
    elsif m.rec[1].full & !m.rec[1].done then
      start := 1;
    endif;
    if start < 2 & m.rec[start].captured then
      r := m.rec[start];
      n.slot := start;
      n.units := 0;
      n.old_cells := 0;
      n.list := empty_list();
      if r.hit then
        -- the context bypass: the final state of the record before, else the macro's
        if r.bypass then
          n.work := m.wb_state;
        else
          n.work := r.state;
        endif;
        assert m.ghost_present[r.key] "hit on a key that the table does not hold";
        assert same_state(n.work, m.ghost[r.key]) "record starts from a stale state";
        if n.work.open then
          n.list := m.ghost_list[r.key];
          n.old_cells := m.ghost_list[r.key].n;
        endif;
      else
        assert !m.ghost_present[r.key] "miss on a key that the table holds";
        assert !r.bypass "miss with a bypass";
        n.work := fresh();
        if r.evict then
          assert m.ghost_present[r.old_key] "eviction of a key that the table does not hold";
          assert same_state(r.state, m.ghost[r.old_key]) "eviction reads a stale state";
        endif;
      endif;
      switch r.segment.kind
      case COMPLETE:
        n.action := DELIVER;
        n.job := J_UNIT;
      case FIRST:
        n.action := OPEN;
        if n.work.open then n.job := J_DROP_OPEN; else n.job := J_UNIT; endif;
      case MIDDLE, LAST:
        if n.work.open & n.work.so = r.segment.so then
          n.action := APPEND;
          n.job := J_UNIT;
        else
          n.action := DROP;
          if n.work.open then n.job := J_DROP_OPEN; else n.job := J_DROP_SEGMENT; endif;
        endif;
      case INSTALL:
        n.action := DROP;
        n.job := J_INSTALL_WAIT;
      endswitch;
      if r.evict then n.job := J_EVICT; endif;
      -- a complete SDU builds its own chain beside the open one
      if n.action = DELIVER then
        n.list := empty_list();
        n.old_cells := 0;
      endif;
    endif;

  case J_EVICT:
    r := m.rec[m.slot];
    if writer_cq then
      n.cq_valid := true;
      n.cq.deliver := false;
      n.cq.index := r.index;
      undefine n.cq.list;
      n.cq.list.n := 0;
      if r.state.open then
        free_by_writer := true;
        free_head := r.state.head;
        free_tail := r.state.tail;
        free_list := m.ghost_list[r.old_key];
      endif;
      n.ghost_present[r.old_key] := false;
      undefine n.ghost[r.old_key];
      undefine n.ghost_list[r.old_key];
      switch r.segment.kind
      case COMPLETE, FIRST:
        n.job := J_UNIT;
      case MIDDLE, LAST:
        n.job := J_DROP_SEGMENT;
      case INSTALL:
        n.job := J_INSTALL_WAIT;
      endswitch;
    endif;

  case J_DROP_OPEN:
    if writer_cq then
      n.cq_valid := true;
      n.cq.deliver := false;
      n.cq.index := m.rec[m.slot].index;
      undefine n.cq.list;
      n.cq.list.n := 0;
      free_by_writer := true;
      free_head := m.work.head;
      free_tail := m.work.tail;
      free_list := m.list;
      n.work := closed(m.work);
      n.list := empty_list();
      n.old_cells := 0;
      if m.action = DROP then n.job := J_DROP_SEGMENT; else n.job := J_UNIT; endif;
    endif;

  case J_DROP_SEGMENT:
    if writer_cq then
      n.cq_valid := true;
      n.cq.deliver := false;
      n.cq.index := m.rec[m.slot].index;
      undefine n.cq.list;
      n.cq.list.n := 0;
      n.job := J_FINISH;
    endif;

  case J_UNIT:
    position := unit_position();
    if position % 2 = 0 then
      if m.free_empty then
        if m.action = APPEND then n.job := J_NOBUF_OPEN; else n.job := J_NOBUF_SEGMENT; endif;
      elsif alloc_ready then
        alloc := true;
        c := m.free_head;
        assert !m.owned[c] "cell allocated twice";
        n.owned[c] := true;
        undefine n.link[c];
        if m.list.n > 0 then
          n.link[m.list.cell[m.list.n - 1]] := c;
        endif;
        append_cell(n.list, c);
        n.units := m.units + 1;
      endif;
    else
      assert m.list.n > 0 "unit without a cell";
      n.units := m.units + 1;
    endif;
    if n.units = m.rec[m.slot].segment.len & n.job = J_UNIT then
      n.job := J_FINISH;
    endif;

  case J_NOBUF_OPEN:
    if writer_cq then
      n.cq_valid := true;
      n.cq.deliver := false;
      n.cq.index := m.rec[m.slot].index;
      undefine n.cq.list;
      n.cq.list.n := 0;
      free_by_writer := true;
      free_head := m.list.cell[0];
      free_tail := m.list.cell[m.list.n - 1];
      free_list := m.list;
      n.work := closed(m.work);
      n.list := empty_list();
      n.old_cells := 0;
      n.job := J_NOBUF_SEGMENT;
    endif;

  case J_NOBUF_SEGMENT:
    if writer_cq then
      n.cq_valid := true;
      n.cq.deliver := false;
      n.cq.index := m.rec[m.slot].index;
      undefine n.cq.list;
      n.cq.list.n := 0;
      if m.list.n > m.old_cells then
        free_by_writer := true;
        free_head := m.list.cell[m.old_cells];
        free_tail := m.list.cell[m.list.n - 1];
        free_list := empty_list();
        for k : 0..1 do
          if k >= m.old_cells & k < m.list.n then append_cell(free_list, m.list.cell[k]); endif;
        endfor;
      endif;
      n.list := empty_list();
      for k : 0..1 do
        if k < m.old_cells then append_cell(n.list, m.list.cell[k]); endif;
      endfor;
      n.action := DROP;
      n.job := J_FINISH;
    endif;

  case J_FINISH:
    r := m.rec[m.slot];
    proceed := !m.wb_valid;
    final := m.work;
    if m.action = DELIVER | m.action = APPEND & r.segment.kind = LAST then
      proceed := proceed & writer_cq;
      if proceed then
        n.cq_valid := true;
        n.cq.deliver := true;
        n.cq.index := r.index;
        n.cq.list := m.list;
      endif;
      final.ref := (m.work.ref + 1) % REFS;
      if m.action = APPEND then final := closed(final); endif;
    elsif m.action = OPEN then
      final.open := true;
      final.so := r.segment.len;
      final.head := m.list.cell[0];
      final.tail := m.list.cell[m.list.n - 1];
    elsif m.action = APPEND then
      final.so := m.work.so + r.segment.len;
      final.tail := m.list.cell[m.list.n - 1];
    endif;
    if proceed then
      n.wb_valid := true;
      n.wb_index := r.index;
      n.wb_state := final;
      n.rec[m.slot].done := true;
      n.ghost_present[r.key] := true;
      n.ghost[r.key] := final;
      if !final.open then
        n.ghost_list[r.key] := empty_list();
      elsif m.action = OPEN | m.action = APPEND then
        n.ghost_list[r.key] := m.list;
      endif;
      n.job := J_IDLE;
      undefine n.slot;
      undefine n.action;
      undefine n.work;
      undefine n.list;
      undefine n.old_cells;
      undefine n.units;
    endif;

  case J_INSTALL_WAIT:
    if !index_busy(m.rec[m.slot].index) then
      n.job := J_INSTALL_DROP;
    endif;

  case J_INSTALL_DROP:
    r := m.rec[m.slot];
    proceed := !m.wb_valid & (!m.work.open | writer_cq);
    if proceed then
      if m.work.open then
        n.cq_valid := true;
        n.cq.deliver := false;
        n.cq.index := r.index;
        undefine n.cq.list;
        n.cq.list.n := 0;
        free_by_writer := true;
        free_head := m.work.head;
        free_tail := m.work.tail;
        free_list := m.list;
      endif;
      final := closed(m.work);
      final.ref := 0;
      n.wb_valid := true;
      n.wb_index := r.index;
      n.wb_state := final;
      n.rec[m.slot].done := true;
      n.ghost_present[r.key] := true;
      n.ghost[r.key] := final;
      n.ghost_list[r.key] := empty_list();
      n.job := J_IDLE;
      undefine n.slot;
      undefine n.action;
      undefine n.work;
      undefine n.list;
      undefine n.old_cells;
      undefine n.units;
    endif;
  endswitch;

  -- sweep: read in cycle 3, decide in cycle 0, write in cycle 1
  flushing := m.command & m.flush & !m.rec[0].full & !m.key_valid & m.job = J_IDLE & !m.wb_valid;
  switch m.phase
  case 3:
    if !m.sweep_pending_entry & !m.sweep_pending_free & !(m.command & m.flush & m.flush_visits = WAYS) then
      n.sweep_read := true;
      n.sweep_skip := !m.valid[m.sweep_index] | in_flight(m.sweep_index);
      n.sweep_flushing := flushing;
      if !n.sweep_skip then
        n.sweep_state := m.smem[m.sweep_index];
        n.sweep_key := m.tag[m.sweep_index];
      endif;
    endif;
  case 0:
    if m.sweep_read then
      if !m.sweep_skip then
        assert m.ghost_present[m.sweep_key] "sweep visits a key that the table does not hold";
        assert same_state(m.sweep_state, m.ghost[m.sweep_key]) "sweep reads a stale state";
      endif;
      if !m.sweep_skip & m.sweep_state.open & (old | m.sweep_flushing) then
        n.sweep_expire := true;
      else
        n.sweep_index := other_way(m.sweep_index);
        if m.sweep_flushing then n.flush_visits := m.flush_visits + 1; endif;
        undefine n.sweep_state;
        undefine n.sweep_key;
        undefine n.sweep_skip;
        undefine n.sweep_flushing;
      endif;
      n.sweep_read := false;
    endif;
  case 1:
    if m.sweep_expire then
      n.smem[m.sweep_index] := closed(m.sweep_state);
      n.ghost[m.sweep_key] := closed(m.sweep_state);
      n.ghost_list[m.sweep_key] := empty_list();
      n.sweep_pending_entry := true;
      n.sweep_entry_index := m.sweep_index;
      n.sweep_pending_free := true;
      n.sweep_list := m.ghost_list[m.sweep_key];
      n.sweep_expire := false;
      n.sweep_index := other_way(m.sweep_index);
      if m.sweep_flushing then n.flush_visits := m.flush_visits + 1; endif;
      undefine n.sweep_state;
      undefine n.sweep_key;
      undefine n.sweep_skip;
      undefine n.sweep_flushing;
    endif;
  else
  endswitch;
  if m.sweep_pending_entry & cq_free then
    n.cq_valid := true;
    n.cq.deliver := false;
    n.cq.index := m.sweep_entry_index;
    undefine n.cq.list;
    n.cq.list.n := 0;
    n.sweep_pending_entry := false;
    undefine n.sweep_entry_index;
  endif;

  -- free list: one pop or one chain return a cycle, the writer first
  free_by_sweep := false;
  free_request := free_by_writer;
  if !free_request & !alloc & m.sweep_pending_free then
    free_by_sweep := true;
    free_request := true;
    free_list := m.sweep_list;
    free_head := m.sweep_list.cell[0];
    free_tail := m.sweep_list.cell[m.sweep_list.n - 1];
    n.sweep_pending_free := false;
    undefine n.sweep_list;
  endif;
  if !free_request & !alloc & m.reader & go then
    free_request := true;
    free_list := m.reader_list;
    free_head := m.reader_list.cell[0];
    free_tail := m.reader_list.cell[m.reader_list.n - 1];
    n.reader := false;
    undefine n.reader_index;
    undefine n.reader_list;
  endif;
  port_busy := alloc & m.list.n > 0 | free_request & !m.free_empty;
  if alloc then
    if m.free_head = m.free_tail then
      n.free_empty := true;
      undefine n.free_head;
      undefine n.free_tail;
    else
      n.free_head := m.free_next;
    endif;
    n.next_valid := false;
    undefine n.free_next;
  endif;
  if free_request then
    for k : 0..1 do
      if k < free_list.n then
        assert n.owned[free_list.cell[k]] "cell freed twice";
        n.owned[free_list.cell[k]] := false;
      endif;
    endfor;
    -- the link of a list's last cell means nothing
    undefine n.link[free_tail];
    if m.free_empty then
      n.free_empty := false;
      n.free_head := free_head;
      n.free_tail := free_tail;
      n.next_valid := false;
    else
      n.link[m.free_tail] := free_head;
      n.free_tail := free_tail;
    endif;
  endif;
  -- prefetch of the head's successor: the link macro answers a cycle later
  if m.next_pending then
    n.next_pending := false;
    n.next_valid := true;
  endif;
  if !port_busy & !m.free_empty & !alloc & m.free_head != m.free_tail & !m.next_valid & !m.next_pending then
    port_busy := true;
    n.next_pending := true;
    n.free_next := m.link[m.free_head];
  endif;

  -- state write-back retires the oldest record
  if write_back then
    assert m.rec[0].full & m.rec[0].done & m.rec[0].index = m.wb_index "write-back out of order";
    n.smem[m.wb_index] := m.wb_state;
    n.wb_valid := false;
    if m.rec[0].segment.kind = INSTALL then
      n.command := false;
      undefine n.command_key;
      undefine n.command_looked_up;
      undefine n.flush;
    endif;
    n.rec[0] := n.rec[1];
    undefine n.rec[1];
    n.rec[1].full := false;
    -- the final state stays only for a record that will take it through the bypass
    if !(n.rec[0].full & n.rec[0].bypass & !n.rec[0].done & n.job = J_IDLE) then
      undefine n.wb_state;
      undefine n.wb_index;
    endif;
    if n.job != J_IDLE then
      assert n.slot = 1 "writer on a retired record";
      n.slot := 0;
    endif;
  endif;

  -- flush ends once every context has been visited
  -- it ends outside cycle 3, so that no sweep read sees a valid bit that is being cleared
  if m.command & m.flush & m.flush_visits = WAYS & m.phase != 3 & !m.sweep_read & !m.sweep_expire
     & !m.sweep_pending_entry & !m.sweep_pending_free then
    for w : way_t do n.valid[w] := false; endfor;
    undefine n.tag;
    undefine n.smem;
    for k : key_t do
      assert !m.ghost_present[k] | !m.ghost[k].open "flush leaves an open SDU";
      n.ghost_present[k] := false;
    endfor;
    undefine n.ghost;
    undefine n.ghost_list;
    n.flush_visits := 0;
    n.command := false;
    undefine n.flush;
    undefine n.command_key;
    undefine n.command_looked_up;
  endif;

  -- lookup round
  switch m.phase
  case 1:
    if m.key_valid then
      hit := false;
      way := m.plru;
      for w : way_t do
        if m.valid[w] & m.tag[w] = m.key then
          hit := true;
          way := w;
        endif;
      endfor;
      n.compared := true;
      n.hit := hit;
      n.way := way;
      n.evict := !hit & m.valid[way];
      if n.evict then n.old_key := m.tag[way]; endif;
    endif;
  case 2:
    if m.compared then
      full := 0;
      for i : 0..1 do
        if m.rec[i].full then full := full + 1; endif;
      endfor;
      if full < 2 & (m.hit | !in_flight(m.way)) then
        if !m.hit then
          n.tag[m.way] := m.key;
          n.valid[m.way] := true;
        endif;
        for w : way_t do
          if w != m.way then n.plru := w; endif;
        endfor;
        undefine r;
        r.full := true;
        r.index := m.way;
        r.key := m.key;
        r.segment := m.segment;
        r.evict := m.evict;
        if m.evict then r.old_key := m.old_key; endif;
        r.hit := m.hit;
        r.bypass := in_flight(m.way);
        r.captured := false;
        r.done := false;
        n.rec[full] := r;
        n.key_valid := false;
        undefine n.key;
        undefine n.segment;
      endif;
      n.compared := false;
      undefine n.hit;
      undefine n.way;
      undefine n.evict;
      undefine n.old_key;
    endif;
  case 3:
    -- the state macro answers the read of cycle 2
    for i : 0..1 do
      if m.rec[i].full & !m.rec[i].captured then
        n.rec[i].captured := true;
        -- only a hit without a bypass, or an eviction, uses the macro's word
        if m.rec[i].hit & !m.rec[i].bypass | m.rec[i].evict then
          n.rec[i].state := m.smem[m.rec[i].index];
        endif;
      endif;
    endfor;
    if !m.key_valid then
      if m.command & !m.flush & !m.command_looked_up then
        n.key_valid := true;
        n.key := m.command_key;
        undefine n.segment;
        n.segment.kind := INSTALL;
        n.segment.len := 0;
        n.command_looked_up := true;
      elsif arrive > 0 & !m.command then
        n.key_valid := true;
        n.key := arrive_key;
        n.segment := segment_of(arrive);
      endif;
    endif;
    if !m.command & command > 0 then
      n.command := true;
      n.flush := command = 2;
      if !n.flush then
        n.command_key := command_key;
        n.command_looked_up := false;
      endif;
    endif;
  else
  endswitch;

  -- the state macro has one port
  ports := 0;
  if write_back then ports := ports + 1; endif;
  if m.phase = 1 & m.sweep_expire then ports := ports + 1; endif;
  if m.phase = 3 & n.sweep_read & !m.sweep_read then ports := ports + 1; endif;
  if m.phase = 2 & m.compared & n.rec[0].full & !n.rec[0].captured | m.phase = 2 & m.compared & n.rec[1].full & !n.rec[1].captured then
    ports := ports + 1;
  endif;
  assert ports <= 1 "two state macro accesses in one cycle";

  -- deadlock: work waits while egress runs and nothing moves
  if !(m.rec[0].full | m.command | m.cq_valid | m.reader | m.sweep_pending_free | m.key_valid)
     | n.job != m.job | n.job != J_IDLE & n.units != m.units | write_back | accepted | n.command != m.command
     | n.key_valid != m.key_valid | n.reader != m.reader | n.sweep_pending_free != m.sweep_pending_free then
    n.stall := 0;
  elsif go then
    assert m.stall + 1 < STALL "pipeline makes no progress";
    n.stall := m.stall + 1;
  endif;

  n.phase := (m.phase + 1) % 4;
  m := n;
end;

ruleset arrive_key : key_t; arrive : 0..NSEG; command_key : key_t; command : 0..2; egress : boolean; old : boolean do
  rule "cycle"
    (m.phase = 3 & !m.key_valid & !m.command | arrive = 0)
    & (m.phase = 3 & !m.command | command = 0)
    & (m.phase = 0 | !egress)
    & (m.phase = 0 & m.sweep_read & !m.sweep_skip & !m.sweep_flushing & m.sweep_state.open | !old)
  ==>
  begin
    cycle(arrive_key, arrive, command_key, command, egress, old);
  end;
endruleset;

-- the free list holds exactly the cells that nothing owns

function free_list_right() : boolean;
var c : cell_t; seen : 0..NCELL; owned : 0..NCELL;
begin
  owned := 0;
  for k : cell_t do
    if m.owned[k] then owned := owned + 1; endif;
  endfor;
  if m.free_empty then return owned = NCELL; endif;
  c := m.free_head;
  seen := 1;
  while m.owned[c] = false & c != m.free_tail & seen < NCELL do
    c := m.link[c];
    seen := seen + 1;
  endwhile;
  return !m.owned[c] & c = m.free_tail & seen = NCELL - owned;
end;

invariant "free list holds exactly the free cells"
  free_list_right();

invariant "prefetched successor is the head's link"
  m.next_valid & !m.free_empty & m.free_head != m.free_tail -> m.free_next = m.link[m.free_head];

invariant "at most two records in flight, in lookup order"
  m.rec[1].full -> m.rec[0].full;
