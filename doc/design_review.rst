=======================================
Camera Speed-Bridge Port Design Review
=======================================

The plan was reviewed against the requirements before design work began, and a second review
later worked further cases through it. Every fault shown with a failing case has a row in the
following table: R1 to R9 from the first review and S1 to S6 from the second, all six of which
held for the plan. Each fix is part of the specification. A row is closed when its covering
runs pass. The bench runs and the protocol models passed at commit 4ac8f13, the floorplan
check and the placed READY fan-out report come from layout run r03, and the bank count from run
r01 (see runs/). On the routed layout of run r07, with the sign-off command's extraction at
SS, the READY fan-out paths have 139.9 ps to spare at the base's 420 ps budget and 44.9 ps at
515 ps. Rows E1 and E2 are faults later found in the ECO revision's sign-off configuration,
each with a failing case and the runs that cover its fix.

Rows G1 to G5 come from the review of the 1,200 MHz speed grade, which worked the grade's
budgets through the plan and the release run's figures. Rows P1 to P5 come from two reviews
of the RTL patch of that revision (now in eco/), each given the specification and the change
alone: the first review showed P1 and P2 in the patch's first form, and the second, on the
patch as it stands, found P3 and the behaviour that P4 and P5 record. Rows T1 to T5 come from
a review of the clock-tree rebuild of release 1.2 (section 7.6 of the specification), given
the requirements, the plan and the change alone. Rows F1 to F4 come from a review of the
functional ECO of release 1.3 (section 7.11 of the specification), which worked it through
the plan, the patch, the pin ECO script, the sign-off configurations and the make graph. Rows
C1 to C4 come from a review of the configuration-type ECO of release 1.4, which worked it
through the plan, the capture unit's RTL, the make fragments, the sign-off configurations and
the specification. Rows V1 to V4 come from a review of the replay ECO of release 1.5, given
the requirements and the plan with the change alone, which searched the ring rule with a
model of one camera at BUF_COUNT 1 to 4 and worked the rule for frames without lines cycle
by cycle.

+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| Finding | Failing case                               | Severity | Fix or reason for none                     | Covering test or run           | Status |
+=========+============================================+==========+============================================+================================+========+
| R1      | Four channels each prefetch line 0 into    | high     | Eight read-back slots, two owned by each   | four_channels, Murphi          | closed |
|         | the four read-back slots. No channel holds |          | channel at all times, so no channel waits  | ownership model                |        |
|         | two lines, no FS is sent and replay stops, |          | for a slot that another holds.             |                                |        |
|         | after which capture drops every frame.     |          |                                            |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| R2      | A frame of FS, one line and FE, or of FS   | medium   | A frame starts when its first two lines,   | replay_drop                    | closed |
|         | and FE only, waits for a second line that  |          | or all of them when it has fewer, are in   |                                |        |
|         | never comes, and every later frame of the  |          | the line store. An empty frame sends FS    |                                |        |
|         | channel waits behind it.                   |          | and FE.                                    |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| R3      | A slow frame memory returns a frame's      | medium   | Each frame has an FS due time, and a frame | replay_drop                    | closed |
|         | first lines after its FS is due. The plan  |          | whose first lines are not in the line      |                                |        |
|         | sends FS late and shifts every later       |          | store by then is dropped whole without a   |                                |        |
|         | frame, where a whole-frame drop is         |          | frame number. A late line in a started     |                                |        |
|         | required.                                  |          | frame stretches the line period and is     |                                |        |
|         |                                            |          | counted.                                   |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| R4      | Four banks and two 14-um channels fill the | medium   | 12-um channels, columns at x = 20.00,      | floorplan check script         | closed |
|         | 95-um array to within 0.12 um, and four    |          | 48.72, 69.56 and 98.28 um, rows at y = 74, | (scripts/check_floorplan.tcl)  |        |
|         | rows fill 358 um with no gap, so the 2-um  |          | 162, 268 and 356 um, at least 4 um between |                                |        |
|         | halos collide.                             |          | macros.                                    |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| R5      | At about 500 cells per bank pair, the bank | high     | The bank count is chosen to come nearest   | first synthesis record (runs/) | closed |
|         | count nearest 50,000 cells from a          |          | 50,000 cells and 20 SRAMs together, so 16  |                                |        |
|         | 47,000-cell estimate is 20. That gives 24  |          | is expected. If the cell count is still    |                                |        |
|         | SRAMs, an array that does not fit, and     |          | off, the planned size is corrected, and no |                                |        |
|         | logic added only to reach a size.          |          | logic is added or removed.                 |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| R6      | ``rst_core_n`` alone after 40 beats of a   | high     | ``rst_core_n`` is also ARESETn of the      | reset_core                     | closed |
|         | 128-beat write burst. After release the    |          | memory subsystem's port, so both ends of   |                                |        |
|         | new burst's beats complete the old one,    |          | the AXI4 link reset together. The          |                                |        |
|         | ``WLAST`` is misplaced, and stale B and R  |          | Integration Notes state it.                |                                |        |
|         | arrive on reused IDs.                      |          |                                            |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| R7      | ``rst_link_n`` alone in mid-line loses the | high     | A reset seen in the other domain resets    | reset_link, reset_core         | closed |
|         | FIFO's words while the re-pacer continues  |          | that side's crossing state, and the        |                                |        |
|         | the cut line. Configuration words sent     |          | re-pacer abandons the frame in progress.   |                                |        |
|         | during a core reset, or while the          |          | ``link_rx_ready`` is added, low during     |                                |        |
|         | synchronizer still holds the link logic,   |          | either reset and while a command is held.  |                                |        |
|         | are taken and lost.                        |          |                                            |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| R8      | An asynchronously asserted synchronizer    | high     | Each reset passes two plain flip-flops for | reset_core, reset_link,        | closed |
|         | output reaches thousands of                |          | assertion and release, then a timed        | reset_both                     |        |
|         | synchronous-reset flip-flops untimed. Near |          | distribution register in each unit. No     |                                |        |
|         | an edge ``AWADDR`` and ``AWLEN`` clear     |          | flip-flop has an asynchronous reset.       |                                |        |
|         | while ``AWVALID`` stays high, and a burst  |          |                                            |                                |        |
|         | to address 0 is accepted in reset.         |          |                                            |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| R9      | With ``WREADY`` registered at its pin, the | high     | READY of a sending channel drives its      | axi_stalls, link_stalls,       | closed |
|         | W registers learn of a transfer one cycle  |          | output registers' load enable directly     | timing report of the READY     |        |
|         | late, so a beat is sent twice or lost.     |          | (290 flip-flops on W), closed against 515  | fan-out paths                  |        |
|         |                                            |          | ps. Receiving channels have a READY        |                                |        |
|         |                                            |          | flip-flop and a two-entry skid buffer.     |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| S1      | A frame is dropped while the AXI4 read of  | high     | On a drop, a STOP abandon or a link reset, | replay_drop, reset_link,       | closed |
|         | its line 2 into slot 9 is outstanding. The |          | the channel raises ``rb_abort`` and keeps  | Murphi ownership model         |        |
|         | slots are reused for the next frame, and   |          | its slots, buffer and table entry until    |                                |        |
|         | the late beats are sent as its line 2 with |          | ``rb_idle`` shows that its reads have      |                                |        |
|         | valid ECC and no error. A link reset alone |          | finished. Their data is discarded.         |                                |        |
|         | does the same.                             |          |                                            |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| S2      | Four cameras finish 4,096-byte lines       | medium   | Each camera's 8 KiB is one circular word   | crc_drop                       | closed |
|         | together, then each sends a 64-byte line   |          | buffer with a queue of line descriptors,   |                                |        |
|         | and another long line. The last camera's   |          | and space is checked word by word. The     |                                |        |
|         | first slot is still draining and its       |          | worst case peaks at 437 of 512 words.      |                                |        |
|         | second holds the short line, so the frame  |          |                                            |                                |        |
|         | is dropped within the rated load.          |          |                                            |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| S3      | ``rst_core_n`` alone cuts a 257-beat       | high     | ``link_tx_sot`` marks the first beat of    | reset_core                     | closed |
|         | packet on ``link_tx_`` after 100 beats.    |          | every packet, and the receiver ends an     |                                |        |
|         | The emulator's receiver, not reset, takes  |          | incomplete packet at the next start mark.  |                                |        |
|         | the next frame's packets as the rest of    |          |                                            |                                |        |
|         | the old payload and stays misaligned.      |          |                                            |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| S4      | Four sensors all on VC 0 replay either as  | high     | Each camera has its own replay channel and | four_channels, config          | closed |
|         | one VC 0 stream that changes scene every   |          | a configured output VC, stored with each   |                                |        |
|         | frame, or as four interleaved streams all  |          | frame and used in the regenerated headers. |                                |        |
|         | labelled VC 0.                             |          | Two enabled cameras cannot share an output |                                |        |
|         |                                            |          | VC (ERR_CODE 0x05).                        |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| S5      | A frame holds two 256-byte embedded-data   | high     | Lines are stored at a fixed 8 KiB pitch    | four_channels                  | closed |
|         | lines and 1,080 lines of 2,400 bytes. Only |          | with a header beat holding WC, DT, input   |                                |        |
|         | its total length and line count are        |          | VC, CRC and line number, and the slot      |                                |        |
|         | stored, so no line's start, length or data |          | carries these outside its payload.         |                                |        |
|         | type can be recovered for replay.          |          |                                            |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| S6      | A camera sends 1,200 lines into buffers    | high     | A line whose index reaches BUF_LINES is    | crc_drop                       | closed |
|         | sized for 1,080. Lines from 1,081 on       |          | not written and drops its frame, and       |                                |        |
|         | overwrite the next buffer's stored frame,  |          | CAP_DROPS counts it.                       |                                |        |
|         | which then replays without an error.       |          |                                            |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| E1      | The ECO revision's 515 ps memory-port      | medium   | The 515 ps entry is in a limits file of    | early runs of the ECO          | closed |
|         | entry stood after the included block       |          | the ECO revision's own, included ahead of  | configuration at 515 ps (pass) |        |
|         | limits. The first matching entry binds, so |          | the block's, and CI runs the ECO           | and 420 ps (fail), run r12;    |        |
|         | the block's 420 ps held, and an ECO SDC    |          | configuration's early check on every       | release run r13                |        |
|         | still at 420 ps would have passed.         |          | landing.                                   |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| E2      | The frozen check's exception named every   | medium   | The base names each input pin's buffer and | frozen check, runs r12 and r13 | closed |
|         | hold cell (``hold*``, 12,677 in the base), |          | the hold cells behind it after the port,   |                                |        |
|         | where the ECO may touch only the 479 at    |          | and the exception names only the           |                                |        |
|         | and behind the read-return pins, so a hold |          | read-return pins and their cells           |                                |        |
|         | cell changed elsewhere would have passed.  |          | (``m_axi_r*``, ``port_m_axi_r*``).         |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| G1      | At 515 ps and 0.938 ns the ECO revision    | high     | Each memory channel has its own part of    | path-class report at 515 ps of | closed |
|         | had WREADY +43.6, AWREADY +50.7, ARREADY   |          | the east edge, its READY pin at the        | the placed and routed          |        |
|         | +46.2, inputs +61.7 and outputs +85.5 ps.  |          | middle, and every channel's registers in a | revision, runs r14 to r16;     |        |
|         | At 0.833 ns each loses 105 ps and fails,   |          | 4 um band along its pins, the read-return  | sign-off timing, runs r17 and  |        |
|         | the inputs because the read-return         |          | registers and RREADY's beside their pins.  | r18                            |        |
|         | registers sat up to 270 um from their      |          | Repair on the routes aims past zero.       |                                |        |
|         | northern pins.                             |          |                                            |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| G2      | A reset-crossing bound taken from the link | high     | Both reset-pin crossings keep a fixed 938  | sign-off timing of the reset   | closed |
|         | clock or the 20 ns minimum reset is over   |          | ps bound in every revision, with the       | crossings, runs r17 and r18;   |        |
|         | the locked 0.938 ns, and one in the shared |          | reason beside it. The first loads stand at | base and ECO rebuilt byte for  |        |
|         | constraints would change the base and the  |          | the pin, the tree's mean latency stays     | byte, run r18                  |        |
|         | ECO. The path spends 839 ps before any     |          | near the release's (364 ps), and the       |                                |        |
|         | cell.                                      |          | minimum reset length of 21 ns is derived   |                                |        |
|         |                                            |          | from the bound.                            |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| G3      | The locked limits allow a core period up   | high     | The revision's own limits file, included   | early check failing at 938 ps  | closed |
|         | to 0.938 ns and a memory delay from 0.42   |          | ahead of the block's, binds 0.833 ns and   | and at 420 ps, run r15; CI     |        |
|         | ns, so an SDC that falls back to 938 and   |          | 0.515 ns in func. The constraints read     | early check of the revision    |        |
|         | 420 ps signs a 1,066 MHz layout off as the |          | both figures from the mode's variables     |                                |        |
|         | 1,200 MHz grade.                           |          | with no default and stop when one is       |                                |        |
|         |                                            |          | unset.                                     |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| G4      | An RTL change for the grade in the shared  | high     | The base and ECO build from the frozen     | clean make signoff rebuilding  | closed |
|         | RTL rebuilds a different base and ECO, and |          | RTL. The grade's patch (rtl_1200/) is      | the base and ECO byte for byte |        |
|         | the ECO script then runs on a base it was  |          | applied to a copy that only csb_port-1200  | beside the revision, run r18   |        |
|         | not written for. A clock gate on the W     |          | builds, was reviewed (rows P1 and P2),     |                                |        |
|         | registers would put a gate on a port path. |          | passes the unchanged testbench and is      |                                |        |
|         |                                            |          | proved against its netlists. No clock gate |                                |        |
|         |                                            |          | is added.                                  |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| G5      | The release netlist fills the core to      | medium   | The revision sets the release outline by   | floorplan record, 47.99% at    | closed |
|         | 48.0%. A netlist 2.7% larger needs a       |          | script and synthesizes its patched RTL     | the start, run r15; die area   |        |
|         | 76,190 um2 die at 48%, over the 76,000 um2 |          | like the release's netlist, which keeps    | in sign-off, runs r17 and r18  |        |
|         | goal, or starts the fixed outline above    |          | the area (11,184.1 against 11,197.8 um2    |                                |        |
|         | 48%.                                       |          | after the scan swap). Timing is won by     |                                |        |
|         |                                            |          | placement and repair.                      |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| P1      | With the first form of the frame-number    | medium   | The sender reports each FS beat in step    | second review's cycle-level    | closed |
|         | patch, a link reset in the cycle in which  |          | with its FIFO write. The channel's flag is | runs (reset in the pick, grant |        |
|         | the FS was granted, one cycle after it, or |          | cleared only by that report with the link  | and write cycles, FIFO full);  |        |
|         | while the sender waited for FIFO room      |          | side out of reset, and a link reset in     | reset_link at 0.833 ns, sign-  |        |
|         | still lost the number: the link showed FS  |          | FRAME_ACTIVE or FRAME_ENDING with the flag | off runs r17 and r18           |        |
|         | 4 and then FS 6.                           |          | set gives the number back.                 |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| P2      | With the first form, a CLEAR after the     | low      | The flag, which CLEAR clears, replaces the | second review's wrap cases     | closed |
|         | offer of FS 0xFFFF left the guard          |          | comparison. A CLEAR in the reset's own     | with CLEAR at each offset      |        |
|         | (frame_number equal to the successor of    |          | cycle still wins.                          |                                |        |
|         | sent_number) true, so the first FS after a |          |                                            |                                |        |
|         | link reset carried 0xFFFF where CLEAR      |          |                                            |                                |        |
|         | requires 1.                                |          |                                            |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| P3      | The new port of the re-pacer's two         | low      | The port lists are realigned. The change   | synthesized netlist compared   | closed |
|         | instances broke the column of their port   |          | is white space alone, and the synthesized  | with the unaligned one         |        |
|         | lists.                                     |          | netlist is the same byte for byte.         |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| P4      | An FS written into the link FIFO and then  | low      | None in RTL: the core side cannot see      | second review's flush case;    | open   |
|         | emptied by a link reset keeps its number,  |          | whether the beat left the FIFO, and        | reset_link; the frame-number   |        |
|         | so a reset that cuts such an FS leaves a   |          | closing it needs a report from the link    | test requires the gap (runs    |        |
|         | gap, and two in a row leave two (FS 1, 2,  |          | side. The specification states the         | r25, r26)                      |        |
|         | 5). The testbench accepts one missing      |          | behaviour (section 5.6).                   |                                |        |
|         | number after a reset.                      |          |                                            |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| P5      | The frozen RTL of the base and ECO         | medium   | Release 1.3 adds the patch's logic to the  | frame-number test: fails on    | closed |
|         | revisions takes the number at the FS       |          | routed base as a functional ECO            | the release 1.2 base (run      |        |
|         | offer, so a link reset between the offer   |          | (specification section 7.11), and the ECO  | r25), passes on both release   |        |
|         | and the FIFO write leaves a gap at any     |          | revision is built on it.                   | 1.3 routed netlists (run r26)  |        |
|         | clock period. The testbench meets that     |          |                                            |                                |        |
|         | window only at 0.833 ns.                   |          |                                            |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| T1      | A clean build of the base and the ECO      | high     | None in the flow, since this job lays the  | sign-off of the base and the   | open   |
|         | revision no longer gives the release 1.1   |          | base out again from the tree on and the    | ECO revision, runs r23 and     |        |
|         | layout: the clock-tree stage is shared, so |          | ECO runs on the new base. The release      | r24; views of release 1.2      |        |
|         | from the tree on the base changes (82      |          | notes of 1.2 give the new latency and      |                                |        |
|         | gates split into 168 copies, no SRAM hook- |          | views, and the chip must balance the       |                                |        |
|         | up buffers, a 58 ps skew bound), and its   |          | memory port against the release 1.2 views. |                                |        |
|         | mean clock latency at SS moves from 369.4  |          |                                            |                                |        |
|         | to 340.0 ps. A chip balanced to the        |          |                                            |                                |        |
|         | release 1.1 views would lose that much on  |          |                                            |                                |        |
|         | the memory-port inputs.                    |          |                                            |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| T2      | The split cuts clusters along the longer   | low      | Not changed in this release, whose layouts | clock-tree slew check, runs    | open   |
|         | side of a gate's register box only. The    |          | pass the slew check with 41.9 to 46.2 ps   | r21 and r24                    |        |
|         | lane gates of u_cap3 (boxes of about 92 x  |          | at SS. The specification states the rule   |                                |        |
|         | 105 um) keep clusters some 92 um wide, and |          | as built.                                  |                                |        |
|         | csb_port-1200 has six of 88 to 90 um, so a |          |                                            |                                |        |
|         | hop of 80 um or more can remain on the     |          |                                            |                                |        |
|         | other axis.                                |          |                                            |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| T3      | The middle of a cluster can fall inside an | low      | Not changed; legalization always finds a   | clock-tree slew check, runs    | open   |
|         | SRAM or its halo (19 of 250 copies in the  |          | place today. A copy's place is not clamped | r21                            |        |
|         | base, 32 of 236 at 1,200 MHz), and         |          | to the rows beside a macro.                |                                |        |
|         | legalization then moves the copy up to     |          |                                            |                                |        |
|         | 21.2 um from its cluster.                  |          |                                            |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| T4      | With the SRAM clock pins as tree sinks and | low      | The base's tree is held to 58 ps of skew:  | macro clock arrival, run r23;  | closed |
|         | no skew bound, the link FIFO's read clocks |          | the read clocks arrive 22 and 31 ps after  | views load, run r24            |        |
|         | arrive 97 ps before the link registers'    |          | the link registers' mean, the models'      |                                |        |
|         | mean in the base, so hold out of the       |          | internal latency spans 29.6 ps on clk_link |                                |        |
|         | register files rests on their typical-only |          | and 52.5 ps on clk_core, and the views     |                                |        |
|         | clock-to-output, and the views' internal   |          | load. Paths through the macros stay marked |                                |        |
|         | latency spans 125 ps on clk_link.          |          | as estimates.                              |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| T5      | The first form of run r20's record left    | low      | The record gives them.                     | run r20 record                 | closed |
|         | out the ECO revision, the scan-shift mode  |          |                                            |                                |        |
|         | of the slew check and what was still       |          |                                            |                                |        |
|         | unchecked.                                 |          |                                            |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| F1      | The base and ECO configurations name the   | high     | Both configurations describe the patched   | equiv and rtl checks of both   | closed |
|         | frozen RTL and the release synthesis. The  |          | RTL at 0.938 ns and name its synthesis,    | revisions, whole sign-off run  |        |
|         | ECO'd netlist has eight registers that     |          | the reference netlist, built once before   | r26                            |        |
|         | neither has and a new next-state function  |          | the lanes split. The release base is still |                                |        |
|         | on the 64 frame-number bits, so the        |          | synthesized from the frozen RTL.           |                                |        |
|         | equivalence and RTL checks fail on both    |          |                                            |                                |        |
|         | revisions.                                 |          |                                            |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| F2      | The pin ECO's start, the ECO revision's    | high     | The frame-number ECO writes a folder of    | frame-number test on both      | closed |
|         | frozen start and the base's sign-off,      |          | its own, and the pin ECO's start, the ECO  | routed netlists and the ECO    |        |
|         | checks and views read the release base.    |          | revision's frozen start and the base's     | revision's frozen check and    |        |
|         | The make would deliver release 1.2's ECO   |          | sign-off, checks, views and pictures read  | change goal against the new    |        |
|         | revision without the fix, and with only    |          | it.                                        | base, run r26                  |        |
|         | the start moved the change goal would      |          |                                            |                                |        |
|         | count both ECOs.                           |          |                                            |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| F3      | The pin ECO's frozen table keeps the clock | medium   | The base's own frozen table keeps ports,   | frozen check and change goal   | closed |
|         | tree, logic and placement. The functional  |          | pins, outline, the clock tree less the     | of the base, run r26           |        |
|         | ECO adds eight clock sinks and logic, so   |          | eight named sinks, and placement, and not  |                                |        |
|         | clock_tree and logic fail.                 |          | logic. A goal bounds added, resized, moved |                                |        |
|         |                                            |          | and removed cells at 0.5%. The ECO         |                                |        |
|         |                                            |          | replaces no cell, so placement needs no    |                                |        |
|         |                                            |          | exception.                                 |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| F4      | A fresh synthesis of the patched RTL maps  | medium   | The ECO script writes the patch's own      | change report of the ECO, 138  | closed |
|         | untouched logic differently (run r16), so  |          | logic from the base's registers by name.   | cells added and none resized,  |        |
|         | a port of the netlist difference would     |          | The reference netlist serves the proof and | moved or removed, run r26      |        |
|         | change some 200 cells or more, beyond 0.5% |          | the new registers' names only.             |                                |        |
|         | of 77,876.                                 |          |                                            |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| C1      | With the patched RTL taken as every patch  | high     | The 1,200 MHz layout is built from the     | the 13 stages of csb_port-1200 | closed |
|         | in eco/, the second patch changes the      |          | netlist of the frozen RTL with the         | equal to run r27's build, and  |        |
|         | 1,200 MHz revision's netlist, so make lays |          | frame-number patch alone, named as such.   | the configuration-type test    |        |
|         | it out again from a netlist that has the   |          | The synthesis of the RTL with both patches | failing on that start, run r29 |        |
|         | fix. The ECO would then change nothing and |          | has a folder of its own and serves the     |                                |        |
|         | its checks would count against an          |          | configurations and the proofs only.        |                                |        |
|         | unchecked layout.                          |          |                                            |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| C2      | With only the configuration's files moved, | high     | Every reader of the revision's final       | configuration-type test on the | closed |
|         | the 1,200 MHz revision's own checks,       |          | layout, its checks, memory-port paths,     | routed netlist of each         |        |
|         | memory-port paths, views and pictures      |          | views and pictures included, reads the     | delivered layout, and the      |        |
|         | would still read the release 1.2 layout,   |          | ECO's folder. The old folder is only the   | views' load check from the new |        |
|         | without the fix.                           |          | ECO's start.                               | folder, run r29                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| C3      | With the line decode alone changed, a PHY  | medium   | A DT 0x39 packet's header is checked as    | configuration-type test with   | closed |
|         | error on a DT 0x39 header drops the frame  |          | any other, and its payload CRC is checked  | an error on the header word,   |        |
|         | while the same error on a payload word is  |          | and counted. A bad header drops the frame  | on a payload word and a bad    |        |
|         | not seen, and no CRC is checked, against   |          | on its VC, while a PHY error on a payload  | CRC, runs r28 and r29          |        |
|         | the interface's rule for every camera      |          | word or a bad CRC is counted in CRC_ERRORS |                                |        |
|         | packet.                                    |          | and leaves the frame (specification,       |                                |        |
|         |                                            |          | section 5.1).                              |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| C4      | A core reset leaves capture disabled until | medium   | After a link reset in mid-packet the frame | reset cases of the             | closed |
|         | CFG is written, and a link reset leaves    |          | must replay with exactly its other lines.  | configuration-type test, on    |        |
|         | the capture units running, so reset cases  |          | After a core reset the earliest word that  | the RTL of release 1.3 and on  |        |
|         | built on an FS after the reset pass on the |          | the specification takes is sent, CFG is    | the RTL with both patches, run |        |
|         | old and the fixed design alike.            |          | written again, and the next frame with a   | r28                            |        |
|         |                                            |          | DT 0x39 packet must be captured clean.     |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| V1      | BUF_COUNT 4 to 1 while frame B's write     | high     | A flag per camera is set by the claim and  | ring-count test, case hold:    | closed |
|         | responses are outstanding in buffer 1, and |          | cleared when the frame's last write        | fails on the patch without the |        |
|         | frame C's FS during the hold. C's claim is |          | response is taken, and a claim waits while | flag, passes with it on the    |        |
|         | restarted at buffer 0, finds it FREE and   |          | it is set, also when restarted at buffer 0 | RTL and both routed netlists,  |        |
|         | is answered at once, the restart is        |          | (specification, section 5.2).              | run r31                        |        |
|         | recorded at buffer 1, the replay pointer   |          |                                            |                                |        |
|         | jumps to 0, and B is never replayed.       |          |                                            |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| V2      | The plan did not say what a refused claim  | medium   | A refused claim moves no pointer and       | ring-count test, case refused, | closed |
|         | does. With BUF_COUNT 4 to 1 and buffer 0   |          | records nothing, as the design does        | run r31                        |        |
|         | COMPLETE, a refused claim that recorded a  |          | (specification, section 5.2).              |                                |        |
|         | restart or moved the capture pointer would |          |                                            |                                |        |
|         | make the replay pointer wait at a FREE     |          |                                            |                                |        |
|         | buffer or skip a stored frame.             |          |                                            |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| V3      | FRAME_TIME 0 was accepted and undefined,   | low      | LINE_TIME and FRAME_TIME of 0 act as 1, as | lineless-frame short,          | closed |
|         | so a frame without lines had no next due   |          | the design does (interface, section 6.3).  | FRAME_TIME 0 to 13, run r32    |        |
|         | time to start at.                          |          |                                            |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| V4      | A BUF_COUNT write and a claim or a last    | low      | The order is free and frames replay in     | ring-count race, 24 claim and  | closed |
|         | write response in one cycle: the claim or  |          | capture order either way (interface,       | 24 response offsets, both      |        |
|         | the step uses the old or the new count, so |          | section 7).                                | claim outcomes seen, run r32   |        |
|         | a frame's buffer depends on a one-cycle    |          |                                            |                                |        |
|         | race.                                      |          |                                            |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
