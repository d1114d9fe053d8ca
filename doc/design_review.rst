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
515 ps. Rows C1 and C2 are faults later found in the ECO revision's sign-off configuration,
each with a failing case and the runs that cover its fix.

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
| C1      | The ECO revision's 515 ps memory-port      | medium   | The 515 ps entry is in a limits file of    | early runs of the ECO          | closed |
|         | entry stood after the included block       |          | the ECO revision's own, included ahead of  | configuration at 515 ps (pass) |        |
|         | limits. The first matching entry binds, so |          | the block's, and CI runs the ECO           | and 420 ps (fail), run r12;    |        |
|         | the block's 420 ps held, and an ECO SDC    |          | configuration's early check on every       | release run r13                |        |
|         | still at 420 ps would have passed.         |          | landing.                                   |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
| C2      | The frozen check's exception named every   | medium   | The base names each input pin's buffer and | frozen check, runs r12 and r13 | closed |
|         | hold cell (``hold*``, 12,677 in the base), |          | the hold cells behind it after the port,   |                                |        |
|         | where the ECO may touch only the 479 at    |          | and the exception names only the           |                                |        |
|         | and behind the read-return pins, so a hold |          | read-return pins and their cells           |                                |        |
|         | cell changed elsewhere would have passed.  |          | (``m_axi_r*``, ``port_m_axi_r*``).         |                                |        |
+---------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+--------+
