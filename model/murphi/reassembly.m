-- one receive context and its messages: air, cell pool, completion queue, egress and host

const
  NCELL : 3;
  UNITS : 2;            -- data units in a cell
  MAXLEN : 3;           -- units in the longest SDU
  RLCS : 2;             -- RLC SN of 1 bit, which also names the SDU in the data check
  NET : 2;              -- segments on the air
  CQ : 2;               -- completion queue entries ahead of the reader

  -- COUNT rule, checked over every reference and arrival with a 6-bit SN and a 10-bit COUNT
  SNSPACE : 64;
  HALFSPACE : 32;
  HFNSPACE : 16;
  COUNTSPACE : 1024;

type
  cell_t : scalarset(NCELL);
  slot_t : scalarset(NET);
  id_t : 0..RLCS-1;
  len_t : 0..MAXLEN;
  epoch_t : 0..1;
  si_t : enum { COMPLETE, FIRST, MIDDLE, LAST };
  status_t : enum { DECIPHERED, UNKEYED, SUPERSEDED, EXPIRED, EVICTED, NO_BUFFER, FLUSHED };
  entry_t : enum { E_DECIPHERED, E_UNKEYED, E_DROP };
  action_t : enum { DELIVER, OPEN, APPEND, DROP };
  phase_t : enum { W_IDLE, W_DROP_OPEN, W_DROP_SEGMENT, W_UNIT, W_FINISH, W_NOBUF_OPEN, W_NOBUF_SEGMENT };
  host_t : enum { H_IDLE, H_INSTALL, H_OTHER };

  unit_t : record
    id : id_t;
    offset : 0..MAXLEN-1;
  end;

  chain_t : record
    n : 0..2;
    cell : array [0..1] of cell_t;
  end;

  segment_t : record
    id : id_t;
    si : si_t;
    so : 0..MAXLEN-1;
    len : 1..MAXLEN;
  end;

  -- a drop's status and length are checked when it is issued, so the queue keeps only its place
  descriptor_t : record
    entry : entry_t;
    length : len_t;
    id : id_t;
    epoch : epoch_t;
    chain : chain_t;
  end;

  context_t : record
    valid : boolean;
    keyed : boolean;
    open : boolean;
    sn : id_t;
    next_so : len_t;
    epoch : epoch_t;    -- key in force when the SDU opened
    chain : chain_t;
  end;

  writer_t : record
    phase : phase_t;
    segment : segment_t;
    action : action_t;
    done : len_t;
    cells : chain_t;
    epoch : epoch_t;
  end;

var
  -- air
  sender_id : id_t;
  sender_size : len_t;
  sender_sent : len_t;
  air : array [slot_t] of segment_t;
  air_full : array [slot_t] of boolean;

  -- engine
  ctx : context_t;
  key_epoch : epoch_t;
  writer : writer_t;
  free : array [cell_t] of boolean;
  data : array [cell_t] of array [0..UNITS-1] of unit_t;
  cq : array [0..CQ-1] of descriptor_t;
  cq_count : 0..CQ;
  egress_busy : boolean;
  egress_chain : chain_t;

  -- host
  host : host_t;
  host_keyed : boolean;

  -- units received and not yet reported by a descriptor
  unaccounted : 0..2*MAXLEN;

function cq_free(n : 0..CQ) : boolean;
begin
  return cq_count + n <= CQ;
end;

function air_slot() : boolean;
begin
  for i : slot_t do
    if !air_full[i] then return true; endif;
  endfor;
  return false;
end;

-- the sender never reuses an SN that is still on the air or open in the receiver
function sn_window() : boolean;
begin
  for i : slot_t do
    if air_full[i] & air[i].id = sender_id then return false; endif;
  endfor;
  if ctx.valid & ctx.open then
    if ctx.sn = sender_id then return false; endif;
  endif;
  return true;
end;

function lookups_held() : boolean;
begin
  return host != H_IDLE;
end;

-- egress's busy query for the context's index
function index_busy() : boolean;
begin
  return cq_count > 0 | egress_busy;
end;


-- drops carry no chain: the unit that drops frees the cells itself
procedure push_drop(status : status_t; length : len_t);
var empty : chain_t;
begin
  undefine empty;
  empty.n := 0;
  assert unaccounted >= length "descriptor reports more than was received";
  unaccounted := unaccounted - length;
  assert cq_count < CQ "completion queue overrun";
  cq[cq_count].entry := E_DROP;
  cq[cq_count].chain := empty;
  cq_count := cq_count + 1;
end;

-- a chain returns to the pool with one link write
procedure push_free(chain : chain_t);
begin
  for k : 0..1 do
    if k < chain.n then
      if free[chain.cell[k]] then error "cell freed twice"; endif;
      free[chain.cell[k]] := true;
      undefine data[chain.cell[k]];
    endif;
  endfor;
end;

function join(a : chain_t; b : chain_t) : chain_t;
var c : chain_t;
begin
  c := a;
  for i : 0..1 do
    if i < b.n then
      assert c.n < 2 "chain longer than an SDU";
      c.cell[c.n] := b.cell[i];
      c.n := c.n + 1;
    endif;
  endfor;
  return c;
end;

procedure close_context();
begin
  ctx.open := false;
  undefine ctx.sn;
  undefine ctx.next_so;
  undefine ctx.epoch;
  undefine ctx.chain;
  ctx.chain.n := 0;
end;

procedure clear_writer();
begin
  undefine writer;
  writer.phase := W_IDLE;
end;

procedure invalidate();
begin
  undefine ctx;
  ctx.valid := false;
end;

procedure fresh_context();
begin
  ctx.valid := true;
  ctx.keyed := false;
  close_context();
end;

procedure deliver(id : id_t; length : len_t; epoch : epoch_t; chain : chain_t);
begin
  assert unaccounted >= length "delivery of more than was received";
  unaccounted := unaccounted - length;
  assert cq_count < CQ "completion queue overrun";
  if ctx.keyed then
    cq[cq_count].entry := E_DECIPHERED;
  else
    cq[cq_count].entry := E_UNKEYED;
  endif;
  cq[cq_count].length := length;
  cq[cq_count].id := id;
  cq[cq_count].epoch := epoch;
  cq[cq_count].chain := chain;
  cq_count := cq_count + 1;
end;

-- PDCP receive rule for a received SN against the reference COUNT
function count_of(reference : 0..COUNTSPACE-1; sn : 0..SNSPACE-1) : 0..COUNTSPACE-1;
var r : 0..SNSPACE-1; h : 0..HFNSPACE-1; hfn : 0..HFNSPACE-1;
begin
  r := reference % SNSPACE;
  h := reference / SNSPACE;
  hfn := h;
  if r > sn + HALFSPACE then
    hfn := (h + 1) % HFNSPACE;
  elsif sn >= r + HALFSPACE then
    hfn := (h + HFNSPACE - 1) % HFNSPACE;
  endif;
  return hfn * SNSPACE + sn;
end;

-- from a right reference, every arrival less than half the SN space away gets its COUNT,
-- and the reference stays right
procedure check_count_rule();
var count : 0..COUNTSPACE-1;
begin
  for t : 0..COUNTSPACE-1 do
    for d : 0..SNSPACE-1 do
      if t + d >= HALFSPACE & t + d < COUNTSPACE + HALFSPACE then
        count := count_of(t, (t + d - HALFSPACE) % SNSPACE);
        assert count = t + d - HALFSPACE "COUNT rule gives a wrong HFN";
      endif;
    endfor;
  endfor;
end;

procedure reset_all();
begin
  sender_id := 0;
  sender_size := 0;
  sender_sent := 0;
  undefine air;
  for i : slot_t do air_full[i] := false; endfor;
  invalidate();
  key_epoch := 0;
  clear_writer();
  for c : cell_t do free[c] := true; endfor;
  undefine data;
  undefine cq;
  cq_count := 0;
  egress_busy := false;
  undefine egress_chain;
  host := H_IDLE;
  undefine host_keyed;
  unaccounted := 0;
end;

startstate "reset"
  check_count_rule();
  reset_all();
endstartstate;

-- sender: SDUs of 1 or 3 units cut into segments of any length; the air reorders and loses them

procedure send(si : si_t; so : len_t; length : len_t);
var done : boolean;
begin
  done := false;
  for i : slot_t do
    if !done & !air_full[i] then
      air[i].id := sender_id;
      air[i].si := si;
      air[i].so := so;
      air[i].len := length;
      air_full[i] := true;
      done := true;
    endif;
  endfor;
end;

ruleset size : 1..MAXLEN; length : 1..MAXLEN do
  rule "send first segment"
    sender_size = 0 & (size = 1 & length = 1 | size = 3 & length = 1) & air_slot() & sn_window()
  ==>
  begin
    if length = size then
      send(COMPLETE, 0, length);
      sender_id := (sender_id + 1) % RLCS;
    else
      send(FIRST, 0, length);
      sender_size := size;
      sender_sent := length;
    endif;
  end;
endruleset;

ruleset length : 1..MAXLEN do
  rule "send next segment"
    sender_size > 0 & sender_sent + length <= sender_size & (length = 1 | sender_sent = 1) & air_slot()
  ==>
  begin
    if sender_sent + length = sender_size then
      send(LAST, sender_sent, length);
      sender_id := (sender_id + 1) % RLCS;
      sender_size := 0;
      sender_sent := 0;
    else
      send(MIDDLE, sender_sent, length);
      sender_sent := sender_sent + length;
    endif;
  end;
endruleset;

ruleset i : slot_t do
  rule "segment lost on the air"
    air_full[i]
  ==>
  begin
    air_full[i] := false;
    undefine air[i];
  end;
endruleset;

-- writer: take a segment and decide from the reassembly table

ruleset i : slot_t do
  rule "writer takes a segment"
    air_full[i] & writer.phase = W_IDLE & !lookups_held()
  ==>
  var s : segment_t;
  begin
    s := air[i];
    air_full[i] := false;
    undefine air[i];
    if !ctx.valid then fresh_context(); endif;
    unaccounted := unaccounted + s.len;
    writer.segment := s;
    writer.done := 0;
    writer.cells.n := 0;
    writer.epoch := key_epoch;
    switch s.si
    case COMPLETE:
      writer.action := DELIVER;
      writer.phase := W_UNIT;
    case FIRST:
      writer.action := OPEN;
      if ctx.open then writer.phase := W_DROP_OPEN; else writer.phase := W_UNIT; endif;
    case MIDDLE, LAST:
      if ctx.open & ctx.sn = s.id & ctx.next_so = s.so then
        writer.action := APPEND;
        writer.phase := W_UNIT;
      else
        writer.action := DROP;
        if ctx.open then writer.phase := W_DROP_OPEN; else writer.phase := W_DROP_SEGMENT; endif;
      endif;
    else
      error "segment kind not handled";
    endswitch;
  end;
endruleset;

rule "writer drops the open SDU as superseded"
  writer.phase = W_DROP_OPEN & cq_free(1)
==>
begin
  assert ctx.open "superseded without an open SDU";
  push_drop(SUPERSEDED, ctx.next_so);
  push_free(ctx.chain);
  close_context();
  if writer.action = DROP then writer.phase := W_DROP_SEGMENT; else writer.phase := W_UNIT; endif;
end;

rule "writer drops the segment as superseded"
  writer.phase = W_DROP_SEGMENT & cq_free(1)
==>
begin
  push_drop(SUPERSEDED, writer.segment.len);
  clear_writer();
end;

procedure write_unit(c : cell_t);
var position : 0..MAXLEN;
begin
  position := writer.done;
  if writer.action = APPEND then position := position + writer.segment.so; endif;
  data[c][position % UNITS].id := writer.segment.id;
  data[c][position % UNITS].offset := position;
  writer.done := writer.done + 1;
  if writer.done = writer.segment.len then writer.phase := W_FINISH; else writer.phase := W_UNIT; endif;
end;

function new_cell() : boolean;
begin
  if writer.action = APPEND then
    return (writer.done + writer.segment.so) % UNITS = 0;
  endif;
  return writer.done % UNITS = 0;
end;

rule "writer places a unit in its cell"
  writer.phase = W_UNIT & !new_cell()
==>
begin
  if writer.cells.n > 0 then
    write_unit(writer.cells.cell[writer.cells.n - 1]);
  else
    assert writer.action = APPEND & ctx.open "unit without a cell";
    write_unit(ctx.chain.cell[ctx.chain.n - 1]);
  endif;
end;

ruleset c : cell_t do
  rule "writer takes a cell from the pool"
    writer.phase = W_UNIT & new_cell() & free[c]
  ==>
  begin
    free[c] := false;
    writer.cells.cell[writer.cells.n] := c;
    writer.cells.n := writer.cells.n + 1;
    write_unit(c);
  end;
endruleset;

rule "writer finds the pool empty"
  writer.phase = W_UNIT & new_cell() & forall c : cell_t do !free[c] endforall
==>
begin
  if writer.action = APPEND then
    writer.phase := W_NOBUF_OPEN;
  else
    writer.phase := W_NOBUF_SEGMENT;
  endif;
end;

-- no buffer: the open SDU that the segment belongs to goes first, then the segment
rule "writer drops the open SDU for no buffer"
  writer.phase = W_NOBUF_OPEN & cq_free(1)
==>
begin
  assert ctx.open "append without an open SDU";
  push_drop(NO_BUFFER, ctx.next_so);
  push_free(join(ctx.chain, writer.cells));
  writer.cells.n := 0;
  undefine writer.cells.cell;
  close_context();
  writer.phase := W_NOBUF_SEGMENT;
end;

rule "writer drops the segment for no buffer"
  writer.phase = W_NOBUF_SEGMENT & cq_free(1)
==>
begin
  push_drop(NO_BUFFER, writer.segment.len);
  push_free(writer.cells);
  clear_writer();
end;

rule "writer finishes the segment"
  writer.phase = W_FINISH & cq_free(1)
==>
var s : segment_t;
begin
  s := writer.segment;
  switch writer.action
  case DELIVER:
    deliver(s.id, s.len, writer.epoch, writer.cells);
  case OPEN:
    ctx.open := true;
    ctx.sn := s.id;
    ctx.next_so := s.len;
    ctx.epoch := writer.epoch;
    ctx.chain := writer.cells;
  case APPEND:
    if s.si = LAST then
      deliver(s.id, ctx.next_so + s.len, ctx.epoch, join(ctx.chain, writer.cells));
      close_context();
    else
      ctx.next_so := ctx.next_so + s.len;
      ctx.chain := join(ctx.chain, writer.cells);
    endif;
  else
    error "finish of a dropped segment";
  endswitch;
  clear_writer();
end;

-- sweep and eviction; both wait while the context has a record in flight

rule "sweep expires the open SDU"
  ctx.valid & ctx.open & writer.phase = W_IDLE & !lookups_held() & cq_free(1)
==>
begin
  push_drop(EXPIRED, ctx.next_so);
  push_free(ctx.chain);
  close_context();
end;

procedure evict();
var length : len_t;
begin
  length := 0;
  if ctx.open then length := ctx.next_so; endif;
  push_drop(EVICTED, length);
  push_free(ctx.chain);
  invalidate();
end;

rule "another key's miss evicts the context"
  ctx.valid & writer.phase = W_IDLE & !lookups_held() & cq_free(1)
==>
begin
  evict();
end;

-- host commands; data lookups are held from the command's own lookup to its end

ruleset keyed : boolean do
  rule "host installs this link"
    host = H_IDLE
  ==>
  begin
    if !ctx.valid then fresh_context(); endif;
    host := H_INSTALL;
    host_keyed := keyed;
  end;
endruleset;

-- the install waits for the context's records, queue entries and reader, then ends an open SDU
rule "install drops the open SDU as flushed and writes key and configuration"
  host = H_INSTALL & writer.phase = W_IDLE & !index_busy() & cq_free(1)
==>
begin
  assert ctx.valid "install writes a context that another key has taken";
  if ctx.open then
    push_drop(FLUSHED, ctx.next_so);
    push_free(ctx.chain);
    close_context();
  endif;
  ctx.keyed := host_keyed;
  if host_keyed then key_epoch := 1 - key_epoch; endif;
  host := H_IDLE;
  undefine host_keyed;
end;

rule "host installs another link into this index"
  host = H_IDLE & writer.phase = W_IDLE & cq_free(1)
==>
begin
  if ctx.valid then evict(); endif;
  host := H_OTHER;
end;

rule "other install writes its key"
  host = H_OTHER & !index_busy()
==>
begin
  key_epoch := 1 - key_epoch;
  host := H_IDLE;
end;

rule "host flushes"
  host = H_IDLE & writer.phase = W_IDLE & cq_free(1)
==>
begin
  if ctx.valid & ctx.open then
    push_drop(FLUSHED, ctx.next_so);
    push_free(ctx.chain);
  endif;
  invalidate();
end;

-- egress and the pool's free port

rule "egress takes a descriptor"
  cq_count > 0 & !egress_busy
==>
var d : descriptor_t; c : cell_t;
begin
  d := cq[0];
  for i : 0..CQ-1 do
    if i + 1 < CQ then cq[i] := cq[i + 1]; endif;
  endfor;
  undefine cq[CQ-1];
  cq_count := cq_count - 1;
  switch d.entry
  case E_DECIPHERED, E_UNKEYED:
    assert d.chain.n = (d.length + UNITS - 1) / UNITS "chain does not fit the length";
    for k : 0..MAXLEN-1 do
      if k < d.length then
        c := d.chain.cell[k / UNITS];
        assert !isundefined(data[c][k % UNITS].id) "delivered a unit never written";
        assert data[c][k % UNITS].id = d.id & data[c][k % UNITS].offset = k "delivered data out of place";
      endif;
    endfor;
    if d.entry = E_DECIPHERED then
      assert d.epoch = key_epoch "deciphered with a key that it was not received under";
    endif;
    egress_busy := true;
    egress_chain := d.chain;
  else
    if d.chain.n != 0 then error "drop descriptor that carries a chain"; endif;
  endswitch;
end;

rule "egress returns the chain"
  egress_busy
==>
begin
  push_free(egress_chain);
  egress_busy := false;
  undefine egress_chain;
end;

-- every cell has exactly one owner

function owners(c : cell_t) : 0..8;
var n : 0..8;
begin
  n := 0;
  if free[c] then n := n + 1; endif;
  if ctx.valid & ctx.open then
    for k : 0..1 do
      if k < ctx.chain.n & ctx.chain.cell[k] = c then n := n + 1; endif;
    endfor;
  endif;
  if writer.phase != W_IDLE then
    for k : 0..1 do
      if k < writer.cells.n & writer.cells.cell[k] = c then n := n + 1; endif;
    endfor;
  endif;
  for i : 0..CQ-1 do
    if i < cq_count then
      for k : 0..1 do
        if k < cq[i].chain.n & cq[i].chain.cell[k] = c then n := n + 1; endif;
      endfor;
    endif;
  endfor;
  if egress_busy then
    for k : 0..1 do
      if k < egress_chain.n & egress_chain.cell[k] = c then n := n + 1; endif;
    endfor;
  endif;
  return n;
end;

invariant "every cell has exactly one owner"
  forall c : cell_t do owners(c) = 1 endforall;

-- every received unit is held, being written, or reported once

function held() : 0..2*MAXLEN;
var n : 0..2*MAXLEN;
begin
  n := 0;
  if ctx.valid & ctx.open then n := ctx.next_so; endif;
  if writer.phase != W_IDLE then n := n + writer.segment.len; endif;
  return n;
end;

invariant "no data lost without a descriptor"
  unaccounted = held();

liveness "the engine drains"
  writer.phase = W_IDLE & host = H_IDLE & cq_count = 0 & !egress_busy;
