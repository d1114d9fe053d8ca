-- ----------------------------------------------------------------------------
-- pipeline.m : cycle model of frame table and slot handshakes
-- ----------------------------------------------------------------------------

-- Sizes and variant switches (model.mk rewrites the lines marked "variant")
const
  BUFFERS    : 2;
  MAX_LINES  : 3;      -- variant
  FRAMES     : 3;      -- variant
  CELLS      : 2;
  QUEUE      : 2;
  WRITES     : 2;
  IDLE_NEXT  : true;   -- variant
  CLAIM_MASK : true;   -- variant
  FREE_MERGE : true;   -- variant

type
  buffer_t : 0..BUFFERS-1;
  line_t   : 0..MAX_LINES-1;
  count_t  : 0..MAX_LINES;
  frame_t  : 0..FRAMES-1;
  fcount_t : 0..FRAMES;
  cell_t   : 0..CELLS-1;
  ccount_t : 0..CELLS;
  qindex_t : 0..QUEUE-1;
  qcount_t : 0..QUEUE;
  windex_t : 0..WRITES-1;
  wcount_t : 0..WRITES;
  handle_t : 0..1;

  event_t : enum { EV_NONE, EV_FS, EV_LINE, EV_BAD, EV_FE };

  tag_t : record
    frame   : frame_t;
    line    : line_t;
    garbage : boolean;
  end;

  -- capture unit
  capture_phase_t : enum { CAP_IDLE, CAP_CLAIMING, CAP_FRAME, CAP_DISCARD };
  owner_t         : enum { OWN_FREE, OWN_SPILL };
  cell_rec_t : record
    owner : owner_t;
    tag   : tag_t;
  end;
  capture_t : record
    phase     : capture_phase_t;
    starts    : fcount_t;
    frame     : frame_t;
    buffer    : buffer_t;
    lines     : count_t;
    claim_req : boolean;
    free      : ccount_t;
    cell      : array [cell_t] of cell_rec_t;
    write_ptr : cell_t;
    free_ptr  : cell_t;
  end;

  kind_t : enum { LINE, FRAME_END, FRAME_DROP };
  desc_t : record
    kind   : kind_t;
    line   : count_t;
    frame  : frame_t;
    buffer : buffer_t;
    cell   : cell_t;
  end;
  queue_t : record
    entry : array [qindex_t] of desc_t;
    count : qcount_t;
  end;

  -- spill mover
  write_t : record
    buffer : buffer_t;
    line   : line_t;
    tag    : tag_t;
  end;
  read_phase_t : enum { RD_NONE, RD_ADDRESS, RD_WRITE };
  spill_t : record
    free_pulse : boolean;
    writes     : array [windex_t] of write_t;
    write_count: wcount_t;
    done_valid : boolean;
    done_buffer: buffer_t;
    done_drop  : boolean;
    done_lines : count_t;
    read       : read_phase_t;
    handle     : handle_t;
    rd_buffer  : buffer_t;
    rd_line    : line_t;
    rd_data    : tag_t;
    rb_done    : boolean;
    done_handle: handle_t;
    done_line  : line_t;
    rb_idle    : boolean;
  end;

  -- frame table: state flops, one SRAM stage, answer registers
  entry_state_t : enum { FREE, CAPTURING, COMPLETE, REPLAYING };
  op_t          : enum { OP_NONE, OP_CLAIM, OP_DONE, OP_TAKE };
  sram_t : record
    frame : frame_t;
    lines : count_t;
  end;
  table_t : record
    state       : array [buffer_t] of entry_state_t;
    frame       : array [buffer_t] of frame_t;
    sram        : array [buffer_t] of sram_t;
    capture_ptr : buffer_t;
    replay_ptr  : buffer_t;
    take_pend   : boolean;
    claim_mask  : boolean;
    op          : op_t;
    op_buffer   : buffer_t;
    op_frame    : frame_t;
    op_lines    : count_t;
    ack_valid   : boolean;
    ack_ok      : boolean;
    ack_buffer  : buffer_t;
    ans_valid   : boolean;
    ans_buffer  : buffer_t;
    ans_frame   : frame_t;
    ans_lines   : count_t;
  end;

  -- re-pacer channel
  replay_phase_t : enum { RP_IDLE, RP_TAKING, RP_WAIT_FS, RP_SENDING, RP_ABORTING };
  handle_state_t : enum { H_FREE, H_REQUESTED, H_FILLED };
  slot_t : record
    state : handle_state_t;
    line  : line_t;
    data  : tag_t;
  end;
  repacer_t : record
    phase      : replay_phase_t;
    take_pulse : boolean;
    release    : boolean;
    rel_buffer : buffer_t;
    buffer     : buffer_t;
    lines      : count_t;
    frame      : frame_t;
    next_req   : count_t;
    next_send  : count_t;
    abort      : boolean;
    req_valid  : boolean;
    req_handle : handle_t;
    req_line   : line_t;
    slot       : array [handle_t] of slot_t;
    taken_any  : boolean;
    last_taken : frame_t;
  end;

var
  capture : capture_t;
  queue   : queue_t;
  spill   : spill_t;
  memory  : array [buffer_t] of array [line_t] of tag_t;
  table   : table_t;
  repacer : repacer_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function min_lines(n : count_t) : count_t;
begin
  if n < 2 then
    return n;
  end;
  return 2;
end;

function slot_ready(k : line_t) : boolean;
begin
  return repacer.slot[k % 2].state = H_FILLED & repacer.slot[k % 2].line = k;
end;

function first_lines_ready() : boolean;
begin
  for k : line_t do
    if k < min_lines(repacer.lines) & !slot_ready(k) then
      return false;
    end;
  end;
  return true;
end;

procedure clear_slots(var r : repacer_t);
begin
  for h : handle_t do
    r.slot[h].state := H_FREE;
    undefine r.slot[h].line;
    undefine r.slot[h].data;
  end;
end;

procedure clear_frame(var r : repacer_t);
begin
  r.phase := RP_IDLE;
  undefine r.buffer;
  undefine r.lines;
  undefine r.frame;
  undefine r.next_req;
  undefine r.next_send;
  r.abort := false;
end;

function work_finished() : boolean;
begin
  return capture.starts = FRAMES
       & (capture.phase = CAP_IDLE | capture.phase = CAP_DISCARD)
       & queue.count = 0 & !spill.free_pulse & capture.free = CELLS
       & spill.write_count = 0 & !spill.done_valid
       & spill.read = RD_NONE & !spill.rb_done
       & table.op = OP_NONE & !table.take_pend & !table.ack_valid & !table.ans_valid
       & repacer.phase = RP_IDLE & !repacer.release & !repacer.take_pulse
       & (forall b : buffer_t do table.state[b] = FREE end);
end;

-- ----------------------------------------------------------------------------
-- One core clock edge
-- ----------------------------------------------------------------------------

-- Every unit reads the registers of the cycle and writes its own next copy.
ruleset event : event_t; b_ready : boolean; r_ready : boolean; due : boolean do
rule "clock"
  -- inputs that change nothing are left out; no packet arrives during a claim
  (event != EV_FS
     | (capture.starts < FRAMES & (capture.phase = CAP_IDLE | capture.phase = CAP_DISCARD)))
  & ((event != EV_LINE & event != EV_BAD) | capture.phase = CAP_FRAME)
  & (event != EV_FE | capture.phase = CAP_FRAME | capture.phase = CAP_DISCARD)
  & (!b_ready | spill.write_count > 0)
  & (!r_ready | spill.read = RD_ADDRESS)
  & (!due | repacer.phase = RP_WAIT_FS)
==>
var
  next_capture : capture_t;
  next_queue   : queue_t;
  next_spill   : spill_t;
  next_memory  : array [buffer_t] of array [line_t] of tag_t;
  next_table   : table_t;
  next_repacer : repacer_t;
  d            : desc_t;
  w            : write_t;
  alloc        : boolean;
  freed        : boolean;
  grant        : op_t;
  changed      : boolean;
  b            : buffer_t;
  h            : handle_t;
  accept       : boolean;
  popped       : boolean;
begin
  next_capture := capture;
  next_queue := queue;
  next_spill := spill;
  next_memory := memory;
  next_table := table;
  next_repacer := repacer;

  -- ------------------------------------------------------------------
  -- spill: descriptor pop
  popped := false;
  next_spill.free_pulse := false;
  if queue.count > 0 then
    d := queue.entry[0];
    if d.kind = LINE & spill.write_count < WRITES then
      assert capture.cell[d.cell].owner = OWN_SPILL
           & capture.cell[d.cell].tag.frame = d.frame
           & capture.cell[d.cell].tag.line = d.line
        "line store words do not hold the descriptor's line";
      assert table.state[d.buffer] = CAPTURING "write to a buffer that capture does not own";
      w.buffer := d.buffer;
      w.line := d.line;
      w.tag := capture.cell[d.cell].tag;
      next_spill.writes[spill.write_count] := w;
      next_spill.write_count := spill.write_count + 1;
      undefine next_memory[d.buffer][d.line];
      next_spill.free_pulse := true;
      popped := true;
    elsif d.kind != LINE & spill.write_count = 0 & !spill.done_valid then
      next_spill.done_valid := true;
      next_spill.done_buffer := d.buffer;
      next_spill.done_drop := d.kind = FRAME_DROP;
      if d.kind = FRAME_END then
        next_spill.done_lines := d.line;
      end;
      popped := true;
    end;
  end;
  if popped then
    for i : qindex_t do
      if i + 1 < queue.count then
        next_queue.entry[i] := queue.entry[i + 1];
      end;
    end;
    next_queue.count := queue.count - 1;
    undefine next_queue.entry[next_queue.count];
  end;

  -- spill: write response, in order
  if b_ready & spill.write_count > 0 then
    w := spill.writes[0];
    next_memory[w.buffer][w.line] := w.tag;
    for i : windex_t do
      if i + 1 < next_spill.write_count then
        next_spill.writes[i] := next_spill.writes[i + 1];
      end;
    end;
    next_spill.write_count := next_spill.write_count - 1;
    undefine next_spill.writes[next_spill.write_count];
  end;

  -- ------------------------------------------------------------------
  -- frame table: arbiter and state flops (done, then take, then claim)
  grant := OP_NONE;
  changed := false;
  if spill.done_valid then
    grant := OP_DONE;
  elsif table.take_pend then
    grant := OP_TAKE;
  elsif capture.claim_req & !(CLAIM_MASK & table.claim_mask)
        & table.state[table.capture_ptr] != CAPTURING then
    grant := OP_CLAIM;
  end;
  next_table.claim_mask := false;
  next_table.ack_valid := false;
  undefine next_table.ack_ok;
  undefine next_table.ack_buffer;
  next_table.op := grant;
  undefine next_table.op_buffer;
  undefine next_table.op_frame;
  undefine next_table.op_lines;

  switch grant
  case OP_DONE:
    b := spill.done_buffer;
    assert b = table.capture_ptr & table.state[b] = CAPTURING
      "done for a buffer that is not capturing";
    assert spill.write_count = 0 "buffer passed on with writes outstanding";
    changed := true;
    if spill.done_drop then
      next_table.state[b] := FREE;
      undefine next_table.frame[b];
      next_table.op := OP_NONE;
      for k : line_t do
        undefine next_memory[b][k];
      end;
    else
      next_table.state[b] := COMPLETE;
      next_table.capture_ptr := (b + 1) % BUFFERS;
      next_table.op_buffer := b;
      next_table.op_lines := spill.done_lines;
    end;
    next_spill.done_valid := false;
    undefine next_spill.done_buffer;
    undefine next_spill.done_drop;
    undefine next_spill.done_lines;
  case OP_TAKE:
    b := table.replay_ptr;
    assert table.state[b] = COMPLETE "take of a head that is not complete";
    next_table.state[b] := REPLAYING;
    changed := true;
    next_table.op_buffer := b;
    next_table.take_pend := false;
  case OP_CLAIM:
    b := table.capture_ptr;
    next_table.claim_mask := true;
    next_table.ack_valid := true;
    if table.state[b] = FREE then
      changed := true;
      next_table.state[b] := CAPTURING;
      next_table.frame[b] := capture.frame;
      next_table.op_buffer := b;
      next_table.op_frame := capture.frame;
      next_table.ack_ok := true;
      next_table.ack_buffer := b;
    else
      next_table.op := OP_NONE;
      next_table.ack_ok := false;
    end;
  else
  end;

  -- release needs no SRAM access and updates the flops beside a grant
  if repacer.release then
    assert !(changed & b = repacer.rel_buffer)
      "release and a grant change one entry in one cycle";
    b := repacer.rel_buffer;
    assert b = table.replay_ptr & table.state[b] = REPLAYING
      "release of a buffer the re-pacer does not own";
    assert !(spill.read != RD_NONE & spill.rd_buffer = b)
      "buffer freed while an AXI read of it is outstanding";
    next_table.state[b] := FREE;
    undefine next_table.frame[b];
    for k : line_t do
      undefine next_memory[b][k];
    end;
    next_table.replay_ptr := (b + 1) % BUFFERS;
  end;
  if repacer.take_pulse then
    assert !table.take_pend "second take while one is open";
    next_table.take_pend := true;
  end;

  -- frame table: SRAM stage (one access per cycle), take answer register
  next_table.ans_valid := false;
  undefine next_table.ans_buffer;
  undefine next_table.ans_frame;
  undefine next_table.ans_lines;
  switch table.op
  case OP_CLAIM:
    next_table.sram[table.op_buffer].frame := table.op_frame;
    next_table.sram[table.op_buffer].lines := 0;
  case OP_DONE:
    next_table.sram[table.op_buffer].lines := table.op_lines;
  case OP_TAKE:
    next_table.ans_valid := true;
    next_table.ans_buffer := table.op_buffer;
    next_table.ans_frame := table.sram[table.op_buffer].frame;
    next_table.ans_lines := table.sram[table.op_buffer].lines;
  else
  end;

  -- ------------------------------------------------------------------
  -- capture: claim answer
  if table.ack_valid then
    assert capture.phase = CAP_CLAIMING "claim answer without a claim";
    next_capture.claim_req := false;
    if table.ack_ok then
      next_capture.phase := CAP_FRAME;
      next_capture.buffer := table.ack_buffer;
      next_capture.lines := 0;
    else
      next_capture.phase := CAP_DISCARD;
      undefine next_capture.frame;
    end;
  end;

  -- capture: camera packet
  alloc := false;
  undefine d;
  switch event
  case EV_FS:
    if capture.phase = CAP_IDLE | capture.phase = CAP_DISCARD then
      next_capture.frame := capture.starts;
      next_capture.starts := capture.starts + 1;
      if queue.count < QUEUE then
        next_capture.phase := CAP_CLAIMING;
        next_capture.claim_req := true;
      else
        next_capture.phase := CAP_DISCARD;
        undefine next_capture.frame;
      end;
    end;
  case EV_LINE:
    if capture.phase = CAP_FRAME & capture.lines < MAX_LINES then
      if capture.free > 0 & queue.count + 2 <= QUEUE then
        assert capture.cell[capture.write_ptr].owner = OWN_FREE
          "capture writes a cell that spill still owns";
        next_capture.cell[capture.write_ptr].owner := OWN_SPILL;
        next_capture.cell[capture.write_ptr].tag.frame := capture.frame;
        next_capture.cell[capture.write_ptr].tag.line := capture.lines;
        next_capture.cell[capture.write_ptr].tag.garbage := false;
        d.kind := LINE;
        d.line := capture.lines;
        d.frame := capture.frame;
        d.buffer := capture.buffer;
        d.cell := capture.write_ptr;
        next_capture.write_ptr := (capture.write_ptr + 1) % CELLS;
        next_capture.lines := capture.lines + 1;
        alloc := true;
      else
        d.kind := FRAME_DROP;
        d.buffer := capture.buffer;
      end;
    end;
  case EV_BAD:
    if capture.phase = CAP_FRAME then
      d.kind := FRAME_DROP;
      d.buffer := capture.buffer;
    end;
  case EV_FE:
    if capture.phase = CAP_FRAME then
      d.kind := FRAME_END;
      d.line := capture.lines;
      d.frame := capture.frame;
      d.buffer := capture.buffer;
    elsif capture.phase = CAP_DISCARD then
      next_capture.phase := CAP_IDLE;
    end;
  else
  end;
  if !isundefined(d.kind) then
    assert next_queue.count < QUEUE "descriptor pushed into a full queue";
    next_queue.entry[next_queue.count] := d;
    next_queue.count := next_queue.count + 1;
    if d.kind != LINE then
      next_capture.phase := d.kind = FRAME_END ? CAP_IDLE : CAP_DISCARD;
      undefine next_capture.frame;
      undefine next_capture.buffer;
      undefine next_capture.lines;
    end;
  end;

  -- capture: word release from spill
  freed := spill.free_pulse;
  if freed then
    assert capture.cell[capture.free_ptr].owner = OWN_SPILL
      "word release for words that spill does not own";
    next_capture.cell[capture.free_ptr].owner := OWN_FREE;
    undefine next_capture.cell[capture.free_ptr].tag;
    next_capture.free_ptr := (capture.free_ptr + 1) % CELLS;
  end;

  -- one update of the free count for both ends of the buffer
  if FREE_MERGE then
    next_capture.free := capture.free + (freed ? 1 : 0) - (alloc ? 1 : 0);
  elsif freed then
    next_capture.free := capture.free + 1;
  elsif alloc then
    next_capture.free := capture.free - 1;
  end;

  -- ------------------------------------------------------------------
  -- spill: read-back request, read data, slot write
  accept := repacer.req_valid & spill.read = RD_NONE & !repacer.abort;
  next_spill.rb_done := false;
  undefine next_spill.done_handle;
  undefine next_spill.done_line;
  switch spill.read
  case RD_NONE:
    if accept then
      assert table.state[repacer.buffer] = REPLAYING
        "read of a frame buffer the re-pacer does not own";
      next_spill.read := RD_ADDRESS;
      next_spill.handle := repacer.req_handle;
      next_spill.rd_buffer := repacer.buffer;
      next_spill.rd_line := repacer.req_line;
    end;
  case RD_ADDRESS:
    if r_ready then
      if isundefined(memory[spill.rd_buffer][spill.rd_line].frame) then
        next_spill.rd_data.garbage := true;
        next_spill.rd_data.frame := 0;
        next_spill.rd_data.line := 0;
      else
        next_spill.rd_data := memory[spill.rd_buffer][spill.rd_line];
      end;
      next_spill.read := RD_WRITE;
    end;
  case RD_WRITE:
    h := spill.handle;
    if !repacer.abort then
      assert repacer.phase != RP_IDLE & repacer.phase != RP_TAKING
           & repacer.buffer = spill.rd_buffer
           & repacer.slot[h].state = H_REQUESTED
           & repacer.slot[h].line = spill.rd_line
        "read data written into a slot that its request no longer owns";
      next_repacer.slot[h].data := spill.rd_data;
      next_spill.rb_done := true;
      next_spill.done_handle := h;
      next_spill.done_line := spill.rd_line;
    end;
    next_spill.read := RD_NONE;
    undefine next_spill.handle;
    undefine next_spill.rd_buffer;
    undefine next_spill.rd_line;
    undefine next_spill.rd_data;
  end;

  -- rb_idle is a register; the correct form loads it from the next state
  if IDLE_NEXT then
    next_spill.rb_idle := next_spill.read = RD_NONE;
  else
    next_spill.rb_idle := spill.read = RD_NONE;
  end;

  -- ------------------------------------------------------------------
  -- re-pacer
  next_repacer.take_pulse := false;
  next_repacer.release := false;
  undefine next_repacer.rel_buffer;
  if accept then
    next_repacer.req_valid := false;
    undefine next_repacer.req_handle;
    undefine next_repacer.req_line;
  end;

  if table.ans_valid then
    assert repacer.phase = RP_TAKING "take answer while not taking";
    assert !repacer.taken_any | table.ans_frame > repacer.last_taken
      "frames taken out of capture order";
    assert table.ans_frame = table.frame[table.ans_buffer]
      "take answer does not hold the entry's frame";
    next_repacer.taken_any := true;
    next_repacer.last_taken := table.ans_frame;
    next_repacer.phase := RP_WAIT_FS;
    next_repacer.buffer := table.ans_buffer;
    next_repacer.lines := table.ans_lines;
    next_repacer.frame := table.ans_frame;
    next_repacer.next_req := 0;
    next_repacer.next_send := 0;
  end;

  if spill.rb_done then
    h := spill.done_handle;
    switch repacer.phase
    case RP_WAIT_FS, RP_SENDING:
      assert repacer.slot[h].state = H_REQUESTED & repacer.slot[h].line = spill.done_line
        "rb_done for a slot that was not requested";
      next_repacer.slot[h].state := H_FILLED;
    case RP_ABORTING:
    else
      error "rb_done while the channel holds no frame";
    end;
  end;

  switch repacer.phase
  case RP_IDLE:
    if table.state[table.replay_ptr] = COMPLETE then
      next_repacer.take_pulse := true;
      next_repacer.phase := RP_TAKING;
    end;
  case RP_WAIT_FS, RP_SENDING:
    -- prefetch
    if !repacer.req_valid & !repacer.abort
       & repacer.next_req < repacer.lines
       & repacer.next_req < repacer.next_send + 2
       & repacer.slot[repacer.next_req % 2].state = H_FREE then
      h := repacer.next_req % 2;
      next_repacer.slot[h].state := H_REQUESTED;
      next_repacer.slot[h].line := repacer.next_req;
      next_repacer.req_valid := true;
      next_repacer.req_handle := h;
      next_repacer.req_line := repacer.next_req;
      next_repacer.next_req := repacer.next_req + 1;
    end;
    if repacer.phase = RP_WAIT_FS & due then
      if first_lines_ready() then
        next_repacer.phase := RP_SENDING;
      else
        next_repacer.phase := RP_ABORTING;
        next_repacer.abort := true;
        next_repacer.req_valid := false;
        undefine next_repacer.req_handle;
        undefine next_repacer.req_line;
      end;
    elsif repacer.phase = RP_SENDING then
      if repacer.next_send < repacer.lines then
        if slot_ready(repacer.next_send) then
          h := repacer.next_send % 2;
          assert !repacer.slot[h].data.garbage
               & repacer.slot[h].data.frame = repacer.frame
               & repacer.slot[h].data.line = repacer.next_send
            "line sent from a slot holding another frame's or line's data";
          next_repacer.slot[h].state := H_FREE;
          undefine next_repacer.slot[h].line;
          undefine next_repacer.slot[h].data;
          next_repacer.next_send := repacer.next_send + 1;
        end;
      else
        next_repacer.release := true;
        next_repacer.rel_buffer := repacer.buffer;
        clear_frame(next_repacer);
      end;
    end;
  case RP_ABORTING:
    if spill.rb_idle then
      clear_slots(next_repacer);
      next_repacer.release := true;
      next_repacer.rel_buffer := repacer.buffer;
      clear_frame(next_repacer);
    end;
  else
  end;

  capture := next_capture;
  queue := next_queue;
  spill := next_spill;
  memory := next_memory;
  table := next_table;
  repacer := next_repacer;
end;
end;

-- ----------------------------------------------------------------------------
-- Start state (every register after reset)
-- ----------------------------------------------------------------------------

startstate
begin
  undefine capture;
  undefine queue;
  undefine spill;
  undefine memory;
  undefine table;
  undefine repacer;
  capture.phase := CAP_IDLE;
  capture.starts := 0;
  capture.claim_req := false;
  capture.free := CELLS;
  capture.write_ptr := 0;
  capture.free_ptr := 0;
  for i : cell_t do
    capture.cell[i].owner := OWN_FREE;
  end;
  queue.count := 0;
  spill.free_pulse := false;
  spill.write_count := 0;
  spill.done_valid := false;
  spill.read := RD_NONE;
  spill.rb_done := false;
  spill.rb_idle := true;
  for b : buffer_t do
    table.state[b] := FREE;
  end;
  table.capture_ptr := 0;
  table.replay_ptr := 0;
  table.take_pend := false;
  table.claim_mask := false;
  table.op := OP_NONE;
  table.ack_valid := false;
  table.ans_valid := false;
  repacer.take_pulse := false;
  repacer.release := false;
  repacer.req_valid := false;
  clear_frame(repacer);
  clear_slots(repacer);
  repacer.taken_any := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every AXI write targets a buffer that capture owns"
  forall i : windex_t do
    i >= spill.write_count | table.state[spill.writes[i].buffer] = CAPTURING
  end;

invariant "every AXI read targets a buffer that the re-pacer owns"
  spill.read = RD_NONE | table.state[spill.rd_buffer] = REPLAYING;

invariant "free count matches the cells that spill does not own"
  capture.free = (capture.cell[0].owner = OWN_FREE ? 1 : 0)
               + (capture.cell[1].owner = OWN_FREE ? 1 : 0);

invariant "at most one capturing buffer"
  forall b : buffer_t do
    table.state[b] != CAPTURING | b = table.capture_ptr
  end;

liveness "every frame can still be replayed or dropped"
  work_finished();
