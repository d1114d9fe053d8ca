======================================
Model Checks of the Ownership Protocol
======================================

1. Design
=========

Four units pass slots, capture-buffer words, frame buffers and frame-table entries between
them: the capture units, the spill mover with the frame memory behind its AXI4 port, the
frame table and the re-pacer. Each resource has exactly one owner at a time, and an owner
passes it on only by a message of the unit interfaces. Two Murphi models check this protocol
at the smallest sizes at which requests collide. Both are built and run by ``make model``
(rules in ``murphi/model.mk``, build folder ``build/murphi``), which generates the verifier
with Rumur, compiles it with ``gcc -O2 -mcx16`` and runs it on four threads. The target is
outside CI.

Every model checks four properties:

- Ownership. No resource is owned by two agents, and nothing is reused before every AXI
  access that uses it has finished.
- Data. The line sent from a slot is the line of the frame that the re-pacer requested, and
  the words that spill writes out are the line its descriptor names.
- Order. A channel takes frames in capture order and passes over none, and frame numbers on
  the link count up by one.
- Progress. No reachable state is without progress while work is pending.

A message that arrives in a state that does not expect it is reported as an error.

2. Message Model
================

2.1 Agents and messages
-----------------------

``murphi/ownership.m`` treats each unit as an agent that reacts to one message at a time, in
any order that the interfaces allow. The agents and the messages they exchange are listed in
the following table.

=================  =============================================================================
Agent              Messages
=================  =============================================================================
Camera             FS, good line, bad packet (CRC, ECC, PHY error, line beyond ``BUF_LINES``), FE
Capture unit       claim request, LINE, FRAME_END and FRAME_DROP descriptors, takes word release
Spill mover        word release, AXI write burst, ``done`` (complete or drop), accepts ``rb_req``,
                   AXI read burst, slot write, ``rb_done``, ``rb_idle`` under ``rb_abort``
Frame memory       B in order per AWID, R in order per ARID, any order across IDs, R delayed
                   without bound and never cancelled
Frame table        claim answer, accepts ``done``, take answer, accepts release
Re-pacer channel   take, ``rb_req``, FS at its due time or a whole-frame drop, line, FE, release,
                   ``rb_abort``
Link               link reset alone (assert, release)
=================  =============================================================================

Frame memory holds a tag (frame, line) for each line of each buffer. A written line is
undefined until its B response arrives, and a buffer's lines become undefined when the buffer
is freed, so a read that is early or stale returns data that the data check rejects.

Progress is checked as deadlock: with a bounded number of frames, the only state allowed to
have no enabled rule is the one in which every frame has been replayed or dropped and every
resource is free. A frame whose FS falls due before its lines arrive is dropped, and that
drop would end any wait. Deadlock freedom is therefore checked a second time with the memory
always in time, where a frame waits for its lines instead of being dropped.

2.2 Runs
--------

The runs of the message model are given in the following table. Counts and times were
measured with ``make model`` on four threads. The time is that of the verifier alone.

======================  =======  =======  ======  =====  ======  ======  ==========  ====  ===================
Run                     Cameras  Capture  Frames  Lines  Resets  Drops   States      Time  Result
======================  =======  =======  ======  =====  ======  ======  ==========  ====  ===================
ownership_ring          1        yes      3       3      1       yes     1,056,456   4 s   pass
ownership_pair          2        yes      1       3      1       yes     489,071     5 s   pass
ownership_quad          4        no       1       2      0       yes     1,282,975   61 s  pass
ownership_quad_in_time  4        no       1       2      0       no      163,185     8 s   pass
ownership_shared_pool   4        no       1       2      0       no      127,209     6 s   deadlock, expected
======================  =======  =======  ======  =====  ======  ======  ==========  ====  ===================

Every run uses two frame buffers per ring, two capture-buffer cells, a descriptor queue of two
entries, two write bursts in flight per camera and one read in flight per channel. "Frames" is
the number of frame starts each camera sends and "Lines" the most lines per frame. A frame may
have 0 to the given number of lines. ``ownership_shared_pool`` replaces the two reserved
read-back slots of each channel by a shared pool of four slots.

2.3 What the message model leaves out
-------------------------------------

- A line is one capture-buffer cell and one write and one read burst. The separate line header
  beat, the word count and the bank layout are not modelled.
- Error responses (BRESP, RRESP), START, STOP and configuration.
- Due times are a free event, not a count of cycles.
- The camera sends no packet while a claim is open, and no FS inside a frame.
- The words of a failing line, which capture rewinds, are never handed over and are left out.
- The link FIFO and its credit.
- The four-camera runs replace capture and the write side by frames that appear complete in
  frame memory, and have one frame per channel and no link reset. Two cameras with two frames
  each and capture did not finish in five minutes (3.6 GB of states), so the pair run has one
  frame per camera and the ring run covers buffer reuse on one camera.

3. Pipeline Model
=================

3.1 Stages
----------

``murphi/pipeline.m`` advances every unit by one core clock edge per step. Each unit reads the
registers of the cycle and writes its own next values, so a value written by a later stage is
seen one cycle late, exactly as in the RTL. The inputs of a cycle are free: the camera packet,
whether a B or an R response arrives, and whether the channel's FS falls due. The model
covers one camera ring and one replay channel, and the stages are listed in the following
table.

=================  ==========================================================================
Unit               Registers and timing
=================  ==========================================================================
Capture            ``claim_req`` level held until the answer, free-cell count, descriptor queue
Spill, write side  pops one descriptor per cycle, word release pulse one cycle later, B in
                   order, ``done_valid`` held until granted
Frame table        state flops and pointers updated in the arbitration cycle, one SRAM access
                   in the next cycle, take answer register one cycle after that
Arbiter            one SRAM access per cycle, ``done`` before take before claim, release uses
                   the flops only and goes beside a grant
Spill, read side   ``rb_req`` accepted when no read is in flight and ``rb_abort`` is low, R after
                   a free delay, one cycle of slot writes, ``rb_done`` pulse, ``rb_idle`` register
Re-pacer           take pulse, prefetch two lines ahead, FS or drop at the due time, release
                   pulse, waits for ``rb_idle`` under ``rb_abort``
=================  ==========================================================================

Progress is checked as a liveness property: from every reachable state, a state in which all
frames are finished must stay reachable.

3.2 Runs
--------

The pipeline run is given in the following table, measured with ``make model``.

========  ======  =====  ========  =======  ====  ======
Run       Frames  Lines  Buffers   States   Time  Result
========  ======  =====  ========  =======  ====  ======
pipeline  4       3      2         174,044  12 s  pass
========  ======  =====  ========  =======  ====  ======

3.3 What the pipeline model leaves out
--------------------------------------

- Other cameras. Their claims and done messages only add stall cycles at the frame table
  arbiter.
- Link reset, which takes the same abort path as a drop in this model's scope.
- Line-store arbitration and word timing: a line is read or written in one cycle.
- AXI latency beyond a free delay, and the link FIFO.

4. Decisions
============

The models could not be written without the following rules. Each one holds in the RTL and
is stated in the specification.

1. Each replay channel owns two read-back slots, reserved before its first prefetch, and line
   ``k`` of a frame goes to the channel's slot ``k mod 2``. No slot is shared between
   channels.
2. Deadlock freedom must not depend on the due-time drop. With a shared pool and drops
   enabled the checker finds no deadlock (788,024 states at four channels) because every
   stuck frame is dropped at its due time, so the run without drops is the one that decides.
3. On a drop or a link reset the re-pacer raises ``rb_abort`` and frees the channel's slots,
   and releases its frame buffer, only when ``rb_idle`` is high. The frame table must never
   see a release while a read of that buffer is outstanding.
4. ``rb_idle`` is low while any of the following exists for the channel: a request accepted
   and not yet issued, an AXI read in flight, slot writes still to be granted, or an
   ``rb_done`` not yet taken by the re-pacer. While ``rb_abort`` is high the re-pacer ignores
   ``rb_done``. In any other state without a frame, ``rb_done`` is an error.
5. ``rb_idle`` is a register that is low whenever a request of the channel is taken on the
   same edge. A request accepted on the edge at which ``rb_abort`` rises therefore keeps
   ``rb_idle`` low in the following cycle.
6. Spill accepts no ``rb_req`` while ``rb_abort`` is high, and the re-pacer withdraws
   ``rb_req_valid`` when it raises ``rb_abort``. A request accepted on that same edge is
   completed and its data discarded.
7. A link reset alone abandons only a frame whose FS has been sent. It does not clear the
   re-pacer's channel registers directly, because the frame table, spill and the AXI port are
   not reset with it. It starts the abort sequence of rules 3 to 6 instead. In the model a
   taken frame whose FS has not been sent is kept, frame numbers are kept, and an FS that falls
   due during the link reset drops its frame. The specification (section 5.6) abandons that
   taken frame as well, through the same abort sequence, and the RTL follows the
   specification. The model does not check that variant.
8. The frame table holds a claim unanswered while the entry at the camera's capture pointer is
   still capturing, that is while the previous frame's ``done`` has not arrived. It answers
   ok when that entry is free and fail when it is complete or replaying. A camera therefore
   has at most one frame between claim and ``done``, and a dropped frame's buffer is reused by
   the next frame.
9. The frame table ignores a camera's ``claim_req`` in the cycle after it answered that
   camera, because ``claim_req`` is a register that falls only one cycle after the answer.
10. At FS, capture claims only if a descriptor entry is free, and otherwise drops the frame
    without a claim. A LINE descriptor is pushed only when two entries are free, so that
    FRAME_END or FRAME_DROP always finds one.
11. The free-word count of the capture buffer is one register with one update per cycle:
    the words freed by spill are added and the words of a starting line are subtracted in the
    same cycle.
12. Spill holds a FRAME_END or FRAME_DROP at the head of the camera's queue until every write
    response of that camera has arrived, and only then sends ``done``. The camera's next
    lines wait behind it.
13. The frame table grants one SRAM access per cycle, ``done`` first, then take, then claim,
    and updates the buffer states in the arbitration cycle. A release changes the state flops
    only, beside a grant, and never the entry that the grant changes.

5. Counterexamples
==================

Each fault below was found by the checker in a variant of a model that breaks one decision.
``make model`` runs every variant and fails unless it reports its fault, and each trace is a
directed testbench case. The variants are listed in the following table.

===========================  ========  ====================================================  =======
Variant                      Decision  Reported fault                                        States
===========================  ========  ====================================================  =======
ownership_shared_pool        1         deadlock                                              127,209
ownership_free_before_idle   3         buffer freed while an AXI read of it is outstanding   1,336
ownership_idle_ignores_done  4         ``rb_done`` while the channel holds no frame          1,985
ownership_no_end_entry       10        no descriptor left for the end of a claimed frame     14
pipeline_stale_idle          5         buffer freed while an AXI read of it is outstanding   3,129
pipeline_claim_unmasked      9         claim answer without a claim                          1,944
pipeline_split_free          11        free count differs from the cells spill does not own  17
===========================  ========  ====================================================  =======

5.1 Shared read-back pool
-------------------------

Four cameras each complete a frame of two lines. Each channel takes its frame and prefetches
line 0, which fills the four shared slots, and all four reads return. No channel can request
line 1, no FS can be sent, and no slot is ever freed. Test: four synchronized cameras on four
channels, frames of two lines or more, memory always in time, several frames replayed on
every channel.

5.2 Buffer freed before the read ends
-------------------------------------

A frame of one line is captured and taken, and the channel's read of line 0 is accepted. The
FS falls due before R arrives, so the frame is dropped, and the re-pacer frees its slot and
releases the buffer at once. The buffer is free while its read is outstanding, and the late
beats would land in a slot that the next frame owns. Test: stall R of a line past its frame's
due time, then replay the next frame into the same slots and check that every line belongs
to its frame. Repeat with a link reset in place of the due time.

5.3 Pending ``rb_done`` after an abort
--------------------------------------

The read of line 0 completes and spill writes the slot, but ``rb_done`` has not been taken
when the FS falls due. The frame is dropped, the re-pacer sees no read in flight, frees
everything and goes idle, and then receives ``rb_done`` for a frame it no longer holds.
Test: let the last word of a line reach the line store in the cycle before its frame's due
time.

5.4 Descriptor queue full at FE
-------------------------------

With LINE pushed on one free entry, two lines fill a queue of two entries while spill is
busy, and the frame's FE or a following bad packet finds no entry. Test: hold AWREADY low
while a camera sends more lines than the descriptor queue has entries, then FE, and check
that the frame is dropped and counted and that the next frame is captured.

5.5 Stale ``rb_idle``
---------------------

In the cycle in which the FS falls due and the frame is dropped, spill accepts the channel's
pending ``rb_req``. ``rb_idle`` was loaded from the state before the accept, so it reads high
in the next cycle. The re-pacer frees the slot and releases the buffer while the read is
outstanding. Test: drop a frame at its due time in the cycle in which its first ``rb_req`` is
accepted.

5.6 Claim answered twice
------------------------

Frames 0 and 1 fill both buffers of the ring. The FS of frame 2 claims, and the frame table
answers fail. ``claim_req`` is still high in the next cycle, so the claim is answered again
and the capture unit, already discarding, receives an answer it did not ask for. Test: a
camera with every buffer full that sends FS, checking one counted drop and a correct claim
for the next frame.

5.7 Free count update lost
--------------------------

A line starts in the cycle in which spill's word release for the previous line arrives. With
two separate updates of the free count, one of them is lost and the count no longer matches
the words that spill does not own, so capture later overwrites words that spill has not read.
Test: a short line that starts in the cycle of the previous line's release.
