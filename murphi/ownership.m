-- ----------------------------------------------------------------------------
-- ownership.m : message model of slot and frame-buffer ownership
-- ----------------------------------------------------------------------------

-- Sizes and variant switches (model.mk rewrites the lines marked "variant")
const
  CAMERAS      : 2;      -- variant
  CAPTURE      : true;   -- variant
  BUFFERS      : 2;
  MAX_LINES    : 3;      -- variant
  FRAMES       : 2;      -- variant
  CELLS        : 2;
  QUEUE        : 2;      -- variant
  WRITES       : 2;
  LINK_RESETS  : 1;      -- variant
  SHARED_POOL  : false;  -- variant
  POOL         : 4;      -- variant
  REPLAY_DROPS : true;   -- variant
  WAIT_IDLE    : true;   -- variant
  IDLE_DONE    : true;   -- variant
  END_ENTRY    : true;   -- variant

type
  camera_t  : scalarset(CAMERAS);
  buffer_t  : 0..BUFFERS-1;
  line_t    : 0..MAX_LINES-1;
  count_t   : 0..MAX_LINES;
  frame_t   : 0..FRAMES-1;
  fcount_t  : 0..FRAMES;
  cell_t    : 0..CELLS-1;
  ccount_t  : 0..CELLS;
  qindex_t  : 0..QUEUE-1;
  qcount_t  : 0..QUEUE;
  windex_t  : 0..WRITES-1;
  wcount_t  : 0..WRITES;
  handle_t  : 0..1;
  pool_t    : 0..POOL;
  reset_t   : 0..LINK_RESETS;

  -- data carried by a line
  tag_t : record
    frame   : frame_t;
    line    : line_t;
    garbage : boolean;
  end;

  -- capture
  capture_phase_t : enum { CAP_IDLE, CAP_CLAIMING, CAP_FRAME, CAP_DISCARD };
  owner_t         : enum { OWN_FREE, OWN_SPILL };
  cell_rec_t : record
    owner : owner_t;
    tag   : tag_t;
  end;
  capture_t : record
    phase      : capture_phase_t;
    starts     : fcount_t;
    frame      : frame_t;
    buffer     : buffer_t;
    lines      : count_t;
    cell       : array [cell_t] of cell_rec_t;
    write_ptr  : cell_t;
    free_ptr   : cell_t;
    used       : ccount_t;
  end;

  -- line descriptors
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

  -- messages
  claim_req_t : record
    valid : boolean;
    frame : frame_t;
  end;
  claim_ack_t : record
    valid  : boolean;
    ok     : boolean;
    buffer : buffer_t;
  end;
  done_t : record
    valid  : boolean;
    camera : camera_t;
    buffer : buffer_t;
    drop   : boolean;
    lines  : count_t;
  end;
  take_ans_t : record
    valid  : boolean;
    buffer : buffer_t;
    lines  : count_t;
    frame  : frame_t;
  end;
  release_t : record
    valid  : boolean;
    buffer : buffer_t;
  end;
  rb_req_t : record
    valid  : boolean;
    handle : handle_t;
    buffer : buffer_t;
    line   : line_t;
  end;
  rb_done_t : record
    valid  : boolean;
    handle : handle_t;
    line   : line_t;
  end;

  -- frame memory
  write_t : record
    buffer : buffer_t;
    line   : line_t;
    tag    : tag_t;
  end;
  write_queue_t : record
    entry : array [windex_t] of write_t;
    count : wcount_t;
  end;
  read_phase_t : enum { RD_NONE, RD_ADDRESS, RD_DATA };
  read_t : record
    phase  : read_phase_t;
    handle : handle_t;
    buffer : buffer_t;
    line   : line_t;
    data   : tag_t;
  end;

  -- frame table
  entry_state_t : enum { FREE, CAPTURING, COMPLETE, REPLAYING };
  entry_t : record
    state : entry_state_t;
    frame : frame_t;
    lines : count_t;
  end;
  ring_t : record
    entry       : array [buffer_t] of entry_t;
    capture_ptr : buffer_t;
    replay_ptr  : buffer_t;
  end;

  -- re-pacer channel
  replay_phase_t : enum { RP_IDLE, RP_TAKING, RP_WAIT_FS, RP_SENDING, RP_ABORTING };
  handle_state_t : enum { H_FREE, H_REQUESTED, H_FILLED };
  slot_t : record
    state : handle_state_t;
    line  : line_t;
    data  : tag_t;
  end;
  channel_t : record
    phase      : replay_phase_t;
    buffer     : buffer_t;
    lines      : count_t;
    frame      : frame_t;
    next_req   : count_t;
    next_send  : count_t;
    abort      : boolean;
    slot       : array [handle_t] of slot_t;
    numbered   : fcount_t;
    taken_any  : boolean;
    last_taken : frame_t;
  end;

  -- emulator side of the link
  observer_t : record
    in_frame : boolean;
    number   : fcount_t;
    line     : count_t;
  end;

var
  capture    : array [camera_t] of capture_t;
  queue      : array [camera_t] of queue_t;
  claim_req  : array [camera_t] of claim_req_t;
  claim_ack  : array [camera_t] of claim_ack_t;
  released   : array [camera_t] of ccount_t;
  done       : done_t;
  writes     : array [camera_t] of write_queue_t;
  memory     : array [camera_t] of array [buffer_t] of array [line_t] of tag_t;
  reads      : array [camera_t] of read_t;
  ring       : array [camera_t] of ring_t;
  take       : array [camera_t] of boolean;
  take_ans   : array [camera_t] of take_ans_t;
  release    : array [camera_t] of release_t;
  rb_req     : array [camera_t] of rb_req_t;
  rb_done    : array [camera_t] of rb_done_t;
  channel    : array [camera_t] of channel_t;
  observer   : array [camera_t] of observer_t;
  pool_free  : pool_t;
  link_reset : boolean;
  resets     : reset_t;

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

function queue_free(c : camera_t) : qcount_t;
begin
  return QUEUE - queue[c].count;
end;

procedure push(c : camera_t; d : desc_t);
begin
  assert queue[c].count < QUEUE "descriptor pushed into a full queue";
  queue[c].entry[queue[c].count] := d;
  queue[c].count := queue[c].count + 1;
end;

procedure pop(c : camera_t);
begin
  for i : qindex_t do
    if i + 1 < queue[c].count then
      queue[c].entry[i] := queue[c].entry[i + 1];
    end;
  end;
  queue[c].count := queue[c].count - 1;
  undefine queue[c].entry[queue[c].count];
end;

function rb_idle(c : camera_t) : boolean;
begin
  return reads[c].phase = RD_NONE & (!IDLE_DONE | !rb_done[c].valid);
end;

function slot_ready(c : camera_t; k : line_t) : boolean;
begin
  return channel[c].slot[k % 2].state = H_FILLED & channel[c].slot[k % 2].line = k;
end;

function first_lines_ready(c : camera_t) : boolean;
begin
  for k : line_t do
    if k < min_lines(channel[c].lines) & !slot_ready(c, k) then
      return false;
    end;
  end;
  return true;
end;

function handles_held(c : camera_t) : pool_t;
var n : pool_t;
begin
  n := 0;
  for h : handle_t do
    if channel[c].slot[h].state != H_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function handles_all() : 0..2*CAMERAS;
var n : 0..2*CAMERAS;
begin
  n := 0;
  for c : camera_t do
    n := n + handles_held(c);
  end;
  return n;
end;

procedure free_handles(c : camera_t);
begin
  if SHARED_POOL then
    pool_free := pool_free + handles_held(c);
  end;
  for h : handle_t do
    channel[c].slot[h].state := H_FREE;
    undefine channel[c].slot[h].line;
    undefine channel[c].slot[h].data;
  end;
end;

procedure clear_channel(c : camera_t);
begin
  channel[c].phase := RP_IDLE;
  undefine channel[c].buffer;
  undefine channel[c].lines;
  undefine channel[c].frame;
  undefine channel[c].next_req;
  undefine channel[c].next_send;
  channel[c].abort := false;
end;

function work_finished() : boolean;
begin
  return forall c : camera_t do
           capture[c].starts = FRAMES
         & (capture[c].phase = CAP_IDLE | capture[c].phase = CAP_DISCARD)
         & queue[c].count = 0
         & released[c] = 0
         & capture[c].used = 0
         & !claim_req[c].valid & !claim_ack[c].valid
         & writes[c].count = 0
         & reads[c].phase = RD_NONE
         & !take[c] & !take_ans[c].valid & !release[c].valid
         & !rb_req[c].valid & !rb_done[c].valid
         & channel[c].phase = RP_IDLE
         & (forall b : buffer_t do ring[c].entry[b].state = FREE end)
         end
       & !done.valid
       & !link_reset;
end;

-- ----------------------------------------------------------------------------
-- Camera and capture unit
-- ----------------------------------------------------------------------------

ruleset c : camera_t do

  -- frame start: claim a buffer, or drop at once when no descriptor is free
  rule "camera FS"
    CAPTURE & capture[c].starts < FRAMES
    & (capture[c].phase = CAP_IDLE | capture[c].phase = CAP_DISCARD)
  ==>
  begin
    capture[c].frame := capture[c].starts;
    capture[c].starts := capture[c].starts + 1;
    if queue_free(c) >= 1 then
      capture[c].phase := CAP_CLAIMING;
      claim_req[c].valid := true;
      claim_req[c].frame := capture[c].frame;
    else
      capture[c].phase := CAP_DISCARD;
      undefine capture[c].frame;
    end;
  end;

  rule "capture claim answer"
    claim_ack[c].valid
  ==>
  begin
    assert capture[c].phase = CAP_CLAIMING "claim answer without a claim";
    if claim_ack[c].ok then
      capture[c].phase := CAP_FRAME;
      capture[c].buffer := claim_ack[c].buffer;
      capture[c].lines := 0;
    else
      capture[c].phase := CAP_DISCARD;
      undefine capture[c].frame;
    end;
    claim_ack[c].valid := false;
    undefine claim_ack[c].ok;
    undefine claim_ack[c].buffer;
  end;

  -- good long packet: one cell of words, then a LINE descriptor
  rule "camera line"
    capture[c].phase = CAP_FRAME & capture[c].lines < MAX_LINES
  ==>
  var d : desc_t;
  begin
    if capture[c].used < CELLS & (queue_free(c) >= 2 | (!END_ENTRY & queue_free(c) >= 1)) then
      assert capture[c].cell[capture[c].write_ptr].owner = OWN_FREE
        "capture writes a cell that spill still owns";
      capture[c].cell[capture[c].write_ptr].owner := OWN_SPILL;
      capture[c].cell[capture[c].write_ptr].tag.frame := capture[c].frame;
      capture[c].cell[capture[c].write_ptr].tag.line := capture[c].lines;
      capture[c].cell[capture[c].write_ptr].tag.garbage := false;
      d.kind := LINE;
      d.line := capture[c].lines;
      d.frame := capture[c].frame;
      d.buffer := capture[c].buffer;
      d.cell := capture[c].write_ptr;
      push(c, d);
      capture[c].write_ptr := (capture[c].write_ptr + 1) % CELLS;
      capture[c].used := capture[c].used + 1;
      capture[c].lines := capture[c].lines + 1;
    else
      -- no words or no descriptor: the frame is dropped
      undefine d;
      d.kind := FRAME_DROP;
      d.buffer := capture[c].buffer;
      push(c, d);
      capture[c].phase := CAP_DISCARD;
      undefine capture[c].frame;
      undefine capture[c].buffer;
      undefine capture[c].lines;
    end;
  end;

  -- CRC, ECC, PHY error or a line beyond BUF_LINES
  rule "camera bad packet"
    capture[c].phase = CAP_FRAME
  ==>
  var d : desc_t;
  begin
    undefine d;
    d.kind := FRAME_DROP;
    d.buffer := capture[c].buffer;
    push(c, d);
    capture[c].phase := CAP_DISCARD;
    undefine capture[c].frame;
    undefine capture[c].buffer;
    undefine capture[c].lines;
  end;

  rule "camera FE"
    capture[c].phase = CAP_FRAME | capture[c].phase = CAP_DISCARD
  ==>
  var d : desc_t;
  begin
    if capture[c].phase = CAP_FRAME then
      undefine d;
      d.kind := FRAME_END;
      d.line := capture[c].lines;
      d.frame := capture[c].frame;
      d.buffer := capture[c].buffer;
      push(c, d);
    end;
    capture[c].phase := CAP_IDLE;
    undefine capture[c].frame;
    undefine capture[c].buffer;
    undefine capture[c].lines;
  end;

  rule "capture word release"
    released[c] > 0
  ==>
  begin
    assert capture[c].used > 0 & capture[c].cell[capture[c].free_ptr].owner = OWN_SPILL
      "word release for words that spill does not own";
    capture[c].cell[capture[c].free_ptr].owner := OWN_FREE;
    undefine capture[c].cell[capture[c].free_ptr].tag;
    capture[c].free_ptr := (capture[c].free_ptr + 1) % CELLS;
    capture[c].used := capture[c].used - 1;
    released[c] := released[c] - 1;
  end;

end;

-- without the capture side a frame appears complete in frame memory at once
ruleset c : camera_t; n : count_t do
  rule "frame captured"
    !CAPTURE & capture[c].starts < FRAMES
    & ring[c].entry[ring[c].capture_ptr].state = FREE
  ==>
  var b : buffer_t;
  begin
    b := ring[c].capture_ptr;
    for k : line_t do
      if k < n then
        memory[c][b][k].frame := capture[c].starts;
        memory[c][b][k].line := k;
        memory[c][b][k].garbage := false;
      end;
    end;
    ring[c].entry[b].state := COMPLETE;
    ring[c].entry[b].frame := capture[c].starts;
    ring[c].entry[b].lines := n;
    ring[c].capture_ptr := (b + 1) % BUFFERS;
    capture[c].starts := capture[c].starts + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Spill mover, write side
-- ----------------------------------------------------------------------------

ruleset c : camera_t do

  -- read the line's words, release them and issue its write burst
  rule "spill line"
    queue[c].count > 0 & queue[c].entry[0].kind = LINE & writes[c].count < WRITES
  ==>
  var d : desc_t;
      w : write_t;
  begin
    d := queue[c].entry[0];
    assert capture[c].cell[d.cell].owner = OWN_SPILL
         & capture[c].cell[d.cell].tag.frame = d.frame
         & capture[c].cell[d.cell].tag.line = d.line
      "line store words do not hold the descriptor's line";
    assert ring[c].entry[d.buffer].state = CAPTURING
      "write to a frame buffer that capture does not own";
    w.buffer := d.buffer;
    w.line := d.line;
    w.tag := capture[c].cell[d.cell].tag;
    writes[c].entry[writes[c].count] := w;
    writes[c].count := writes[c].count + 1;
    undefine memory[c][d.buffer][d.line];
    released[c] := released[c] + 1;
    pop(c);
  end;

  -- FRAME_END and FRAME_DROP wait for every write response of the camera
  rule "spill frame done"
    queue[c].count > 0 & queue[c].entry[0].kind != LINE
    & writes[c].count = 0 & !done.valid
  ==>
  begin
    done.valid := true;
    done.camera := c;
    done.buffer := queue[c].entry[0].buffer;
    done.drop := queue[c].entry[0].kind = FRAME_DROP;
    if queue[c].entry[0].kind = FRAME_END then
      done.lines := queue[c].entry[0].line;
    end;
    pop(c);
  end;

  -- write response, in order per AWID
  rule "memory B"
    writes[c].count > 0
  ==>
  var w : write_t;
  begin
    w := writes[c].entry[0];
    memory[c][w.buffer][w.line] := w.tag;
    for i : windex_t do
      if i + 1 < writes[c].count then
        writes[c].entry[i] := writes[c].entry[i + 1];
      end;
    end;
    writes[c].count := writes[c].count - 1;
    undefine writes[c].entry[writes[c].count];
  end;

end;

-- ----------------------------------------------------------------------------
-- Frame table
-- ----------------------------------------------------------------------------

ruleset c : camera_t do

  -- a claim waits while the previous frame's done is still to come
  rule "table claim"
    claim_req[c].valid & !claim_ack[c].valid
    & ring[c].entry[ring[c].capture_ptr].state != CAPTURING
  ==>
  var b : buffer_t;
  begin
    b := ring[c].capture_ptr;
    claim_ack[c].valid := true;
    if ring[c].entry[b].state = FREE then
      ring[c].entry[b].state := CAPTURING;
      ring[c].entry[b].frame := claim_req[c].frame;
      ring[c].entry[b].lines := 0;
      claim_ack[c].ok := true;
      claim_ack[c].buffer := b;
    else
      claim_ack[c].ok := false;
    end;
    claim_req[c].valid := false;
    undefine claim_req[c].frame;
  end;

  rule "table take"
    take[c]
  ==>
  var b : buffer_t;
  begin
    b := ring[c].replay_ptr;
    assert ring[c].entry[b].state = COMPLETE "take of a head that is not complete";
    assert !take_ans[c].valid "take answer overrun";
    ring[c].entry[b].state := REPLAYING;
    take_ans[c].valid := true;
    take_ans[c].buffer := b;
    take_ans[c].lines := ring[c].entry[b].lines;
    take_ans[c].frame := ring[c].entry[b].frame;
    take[c] := false;
  end;

  rule "table release"
    release[c].valid
  ==>
  var b : buffer_t;
  begin
    b := release[c].buffer;
    assert b = ring[c].replay_ptr & ring[c].entry[b].state = REPLAYING
      "release of a buffer the re-pacer does not own";
    assert !(reads[c].phase != RD_NONE & reads[c].buffer = b)
      "buffer freed while an AXI read of it is outstanding";
    ring[c].entry[b].state := FREE;
    undefine ring[c].entry[b].frame;
    undefine ring[c].entry[b].lines;
    for k : line_t do
      undefine memory[c][b][k];
    end;
    ring[c].replay_ptr := (b + 1) % BUFFERS;
    release[c].valid := false;
    undefine release[c].buffer;
  end;

end;

rule "table done"
  done.valid
==>
var c : camera_t;
    b : buffer_t;
begin
  c := done.camera;
  b := done.buffer;
  assert b = ring[c].capture_ptr & ring[c].entry[b].state = CAPTURING
    "done for a buffer that is not capturing";
  assert writes[c].count = 0 "buffer passed on with writes outstanding";
  if done.drop then
    ring[c].entry[b].state := FREE;
    undefine ring[c].entry[b].frame;
    undefine ring[c].entry[b].lines;
    for k : line_t do
      undefine memory[c][b][k];
    end;
  else
    ring[c].entry[b].state := COMPLETE;
    ring[c].entry[b].lines := done.lines;
    ring[c].capture_ptr := (b + 1) % BUFFERS;
  end;
  done.valid := false;
  undefine done.camera;
  undefine done.buffer;
  undefine done.drop;
  undefine done.lines;
end;

-- ----------------------------------------------------------------------------
-- Re-pacer channel
-- ----------------------------------------------------------------------------

ruleset c : camera_t do

  rule "repacer take"
    channel[c].phase = RP_IDLE & !take[c] & !release[c].valid
    & ring[c].entry[ring[c].replay_ptr].state = COMPLETE
  ==>
  begin
    take[c] := true;
    channel[c].phase := RP_TAKING;
  end;

  rule "repacer take answer"
    take_ans[c].valid
  ==>
  begin
    assert channel[c].phase = RP_TAKING "take answer while not taking";
    assert !channel[c].taken_any | take_ans[c].frame > channel[c].last_taken
      "frames taken out of capture order";
    assert forall b : buffer_t do
             ring[c].entry[b].state != COMPLETE | ring[c].entry[b].frame > take_ans[c].frame
           end
      "an older complete frame is passed over";
    channel[c].taken_any := true;
    channel[c].last_taken := take_ans[c].frame;
    channel[c].phase := RP_WAIT_FS;
    channel[c].buffer := take_ans[c].buffer;
    channel[c].lines := take_ans[c].lines;
    channel[c].frame := take_ans[c].frame;
    channel[c].next_req := 0;
    channel[c].next_send := 0;
    take_ans[c].valid := false;
    undefine take_ans[c].buffer;
    undefine take_ans[c].lines;
    undefine take_ans[c].frame;
  end;

  -- prefetch at most two lines ahead of the line being sent
  rule "repacer rb_req"
    (channel[c].phase = RP_WAIT_FS | channel[c].phase = RP_SENDING)
    & !channel[c].abort & !rb_req[c].valid
    & channel[c].next_req < channel[c].lines
    & channel[c].next_req < channel[c].next_send + 2
    & channel[c].slot[channel[c].next_req % 2].state = H_FREE
    & (!SHARED_POOL | pool_free > 0)
  ==>
  var h : handle_t;
  begin
    h := channel[c].next_req % 2;
    if SHARED_POOL then
      pool_free := pool_free - 1;
    end;
    channel[c].slot[h].state := H_REQUESTED;
    channel[c].slot[h].line := channel[c].next_req;
    rb_req[c].valid := true;
    rb_req[c].handle := h;
    rb_req[c].buffer := channel[c].buffer;
    rb_req[c].line := channel[c].next_req;
    channel[c].next_req := channel[c].next_req + 1;
  end;

  rule "repacer rb_done"
    rb_done[c].valid
  ==>
  var h : handle_t;
  begin
    h := rb_done[c].handle;
    switch channel[c].phase
    case RP_WAIT_FS, RP_SENDING:
      assert channel[c].slot[h].state = H_REQUESTED & channel[c].slot[h].line = rb_done[c].line
        "rb_done for a slot that was not requested";
      channel[c].slot[h].state := H_FILLED;
    case RP_ABORTING:
      -- late completion of an aborted frame, ignored
    else
      error "rb_done while the channel holds no frame";
    end;
    rb_done[c].valid := false;
    undefine rb_done[c].handle;
    undefine rb_done[c].line;
  end;

  -- FS due time: start the frame, or drop it when its first lines are missing
  rule "repacer FS due"
    channel[c].phase = RP_WAIT_FS
    & (REPLAY_DROPS | (first_lines_ready(c) & !link_reset))
  ==>
  begin
    if first_lines_ready(c) & !link_reset then
      assert !observer[c].in_frame "FS inside a frame";
      assert observer[c].number = channel[c].numbered "frame numbers out of step";
      channel[c].numbered := channel[c].numbered + 1;
      observer[c].number := channel[c].numbered;
      observer[c].in_frame := true;
      observer[c].line := 0;
      channel[c].phase := RP_SENDING;
    else
      channel[c].phase := RP_ABORTING;
      channel[c].abort := true;
      rb_req[c].valid := false;
      undefine rb_req[c].handle;
      undefine rb_req[c].buffer;
      undefine rb_req[c].line;
    end;
  end;

  rule "repacer send line"
    channel[c].phase = RP_SENDING & !link_reset
    & channel[c].next_send < channel[c].lines
    & slot_ready(c, channel[c].next_send)
  ==>
  var h : handle_t;
  begin
    h := channel[c].next_send % 2;
    assert !channel[c].slot[h].data.garbage
         & channel[c].slot[h].data.frame = channel[c].frame
         & channel[c].slot[h].data.line = channel[c].next_send
      "line sent from a slot holding another frame's or line's data";
    assert observer[c].in_frame & observer[c].line = channel[c].next_send
      "line out of order on the link";
    observer[c].line := observer[c].line + 1;
    channel[c].slot[h].state := H_FREE;
    undefine channel[c].slot[h].line;
    undefine channel[c].slot[h].data;
    if SHARED_POOL then
      pool_free := pool_free + 1;
    end;
    channel[c].next_send := channel[c].next_send + 1;
  end;

  rule "repacer FE"
    channel[c].phase = RP_SENDING & !link_reset
    & channel[c].next_send = channel[c].lines & !release[c].valid
  ==>
  begin
    assert observer[c].in_frame & observer[c].line = channel[c].lines "FE before the last line";
    assert rb_idle(c) "frame released with read-back outstanding";
    observer[c].in_frame := false;
    undefine observer[c].line;
    release[c].valid := true;
    release[c].buffer := channel[c].buffer;
    clear_channel(c);
  end;

  -- slots and buffer go back only after the last read of the frame has ended
  rule "repacer abort complete"
    channel[c].phase = RP_ABORTING & !release[c].valid
    & (!WAIT_IDLE | rb_idle(c))
  ==>
  begin
    free_handles(c);
    release[c].valid := true;
    release[c].buffer := channel[c].buffer;
    clear_channel(c);
  end;

end;

-- ----------------------------------------------------------------------------
-- Spill mover, read-back side
-- ----------------------------------------------------------------------------

ruleset c : camera_t do

  -- accept a request and issue its AR (one line in flight per channel)
  rule "spill rb_req"
    rb_req[c].valid & reads[c].phase = RD_NONE & !channel[c].abort
  ==>
  begin
    assert ring[c].entry[rb_req[c].buffer].state = REPLAYING
      "read of a frame buffer the re-pacer does not own";
    reads[c].phase := RD_ADDRESS;
    reads[c].handle := rb_req[c].handle;
    reads[c].buffer := rb_req[c].buffer;
    reads[c].line := rb_req[c].line;
    rb_req[c].valid := false;
    undefine rb_req[c].handle;
    undefine rb_req[c].buffer;
    undefine rb_req[c].line;
  end;

  -- read data, delayed without bound and never cancelled
  rule "memory R"
    reads[c].phase = RD_ADDRESS
  ==>
  begin
    if isundefined(memory[c][reads[c].buffer][reads[c].line].frame) then
      reads[c].data.garbage := true;
      reads[c].data.frame := 0;
      reads[c].data.line := 0;
    else
      reads[c].data := memory[c][reads[c].buffer][reads[c].line];
    end;
    reads[c].phase := RD_DATA;
  end;

  -- words into the slot through write port 4, then rb_done
  rule "spill slot write"
    reads[c].phase = RD_DATA & !rb_done[c].valid
  ==>
  var h : handle_t;
  begin
    h := reads[c].handle;
    if !channel[c].abort then
      assert channel[c].phase != RP_IDLE & channel[c].phase != RP_TAKING
           & channel[c].buffer = reads[c].buffer
           & channel[c].slot[h].state = H_REQUESTED
           & channel[c].slot[h].line = reads[c].line
        "read data written into a slot that its request no longer owns";
      channel[c].slot[h].data := reads[c].data;
      rb_done[c].valid := true;
      rb_done[c].handle := h;
      rb_done[c].line := reads[c].line;
    end;
    reads[c].phase := RD_NONE;
    undefine reads[c].handle;
    undefine reads[c].buffer;
    undefine reads[c].line;
    undefine reads[c].data;
  end;

end;

-- ----------------------------------------------------------------------------
-- Link reset alone
-- ----------------------------------------------------------------------------

-- a started frame is abandoned, a taken frame that has not started is kept
rule "link reset"
  !link_reset & resets < LINK_RESETS
==>
begin
  link_reset := true;
  resets := resets + 1;
  for c : camera_t do
    observer[c].in_frame := false;
    undefine observer[c].line;
    if channel[c].phase = RP_SENDING then
      channel[c].phase := RP_ABORTING;
      channel[c].abort := true;
      rb_req[c].valid := false;
      undefine rb_req[c].handle;
      undefine rb_req[c].buffer;
      undefine rb_req[c].line;
    end;
  end;
end;

rule "link reset release"
  link_reset
==>
begin
  link_reset := false;
end;

-- ----------------------------------------------------------------------------
-- End of work
-- ----------------------------------------------------------------------------

-- the only rule left once every frame has been replayed or dropped
rule "finished"
  work_finished()
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  undefine capture;
  undefine queue;
  undefine claim_req;
  undefine claim_ack;
  undefine done;
  undefine writes;
  undefine memory;
  undefine reads;
  undefine ring;
  undefine take_ans;
  undefine release;
  undefine rb_req;
  undefine rb_done;
  undefine channel;
  undefine observer;
  for c : camera_t do
    capture[c].phase := CAP_IDLE;
    capture[c].starts := 0;
    capture[c].write_ptr := 0;
    capture[c].free_ptr := 0;
    capture[c].used := 0;
    for i : cell_t do
      capture[c].cell[i].owner := OWN_FREE;
    end;
    queue[c].count := 0;
    claim_req[c].valid := false;
    claim_ack[c].valid := false;
    released[c] := 0;
    writes[c].count := 0;
    reads[c].phase := RD_NONE;
    ring[c].capture_ptr := 0;
    ring[c].replay_ptr := 0;
    for b : buffer_t do
      ring[c].entry[b].state := FREE;
    end;
    take[c] := false;
    take_ans[c].valid := false;
    release[c].valid := false;
    rb_req[c].valid := false;
    rb_done[c].valid := false;
    clear_channel(c);
    for h : handle_t do
      channel[c].slot[h].state := H_FREE;
    end;
    channel[c].numbered := 0;
    channel[c].taken_any := false;
    observer[c].in_frame := false;
    observer[c].number := 0;
  end;
  done.valid := false;
  pool_free := POOL;
  link_reset := false;
  resets := 0;
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

invariant "every AXI write targets a buffer that capture owns"
  forall c : camera_t do
    forall i : windex_t do
      i >= writes[c].count | ring[c].entry[writes[c].entry[i].buffer].state = CAPTURING
    end
  end;

invariant "every AXI read targets a buffer that the re-pacer owns"
  forall c : camera_t do
    reads[c].phase = RD_NONE | ring[c].entry[reads[c].buffer].state = REPLAYING
  end;

invariant "a replaying buffer belongs to its channel"
  forall c : camera_t do
    forall b : buffer_t do
      ring[c].entry[b].state != REPLAYING
      | (channel[c].phase != RP_IDLE & channel[c].phase != RP_TAKING & channel[c].buffer = b)
      | (channel[c].phase = RP_TAKING & take_ans[c].valid & take_ans[c].buffer = b)
      | (release[c].valid & release[c].buffer = b)
    end
  end;

invariant "at most one capturing buffer per camera"
  forall c : camera_t do
    forall b : buffer_t do
      ring[c].entry[b].state != CAPTURING | b = ring[c].capture_ptr
    end
  end;

invariant "shared slots are conserved"
  !SHARED_POOL
  | pool_free + handles_all() = POOL;

invariant "a descriptor always remains for the end of a claimed frame"
  forall c : camera_t do
    capture[c].phase != CAP_FRAME | queue_free(c) >= 1
  end;
