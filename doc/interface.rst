==================================
Camera Speed-Bridge Port Interface
==================================

This document specifies what is seen at the ports and registers of ``csb_port``. The
behaviour behind them (line store, frame buffers, replay timing, resets) is given in the
Camera Speed-Bridge Port Specification, referred to below as the specification.

--------
1. Ports
--------

1.1 Port list
~~~~~~~~~~~~~

The ports are given in the following table. Budgets are the functional-mode input or output
delays, counted from the mean clock arrival at the port registers. In ``shift`` mode every
port has a 3.0 ns budget against the 10 ns scan clock. Camera ports repeat for N = 0 to 3.

=============  ===  =====  =========  ================  ===========================================================
Name           Dir  Width  Clock      Budget            Meaning
=============  ===  =====  =========  ================  ===========================================================
clk_core       in   1                                   core clock, 1,066 MHz, shared with the memory controller
rst_core_n     in   1      clk_core   470 ps            core reset, active low, also ARESETn of the memory port
clk_link       in   1                                   link clock, 250 MHz, asynchronous to clk_core
rst_link_n     in   1      clk_link   470 ps            link reset, active low
camN_data      in   32     clk_core   330 ps            merged 4-lane stream, byte 0 in bits 7:0
camN_valid     in   1      clk_core   330 ps            word valid
camN_sot       in   1      clk_core   330 ps            first word of a packet, with valid
camN_err       in   1      clk_core   330 ps            PHY error on this word, with valid
m_axi_awid     out  4      clk_core   420 ps (515 ECO)  camera number, 0 to 3
m_axi_awaddr   out  40     clk_core   420 ps (515 ECO)  byte address, 32-byte aligned
m_axi_awlen    out  8      clk_core   420 ps (515 ECO)  beats less one, 0 to 127
m_axi_awsize   out  3      clk_core   420 ps (515 ECO)  always 3'b101 (32 bytes)
m_axi_awburst  out  2      clk_core   420 ps (515 ECO)  always 2'b01 (INCR)
m_axi_awvalid  out  1      clk_core   420 ps (515 ECO)  write address valid
m_axi_awready  in   1      clk_core   420 ps (515 ECO)  write address ready, drives the AW load enable
m_axi_wdata    out  256    clk_core   420 ps (515 ECO)  write data, byte n in bits 8n+7 to 8n
m_axi_wstrb    out  32     clk_core   420 ps (515 ECO)  byte strobes
m_axi_wlast    out  1      clk_core   420 ps (515 ECO)  last beat of a burst
m_axi_wvalid   out  1      clk_core   420 ps (515 ECO)  write data valid
m_axi_wready   in   1      clk_core   420 ps (515 ECO)  write data ready, drives the load enable of 290 W registers
m_axi_bid      in   4      clk_core   420 ps (515 ECO)  response ID
m_axi_bresp    in   2      clk_core   420 ps (515 ECO)  write response
m_axi_bvalid   in   1      clk_core   420 ps (515 ECO)  response valid
m_axi_bready   out  1      clk_core   420 ps (515 ECO)  response ready, from a flip-flop
m_axi_arid     out  4      clk_core   420 ps (515 ECO)  replay channel, 0 to 3
m_axi_araddr   out  40     clk_core   420 ps (515 ECO)  byte address, 32-byte aligned
m_axi_arlen    out  8      clk_core   420 ps (515 ECO)  beats less one, 0 to 127
m_axi_arsize   out  3      clk_core   420 ps (515 ECO)  always 3'b101
m_axi_arburst  out  2      clk_core   420 ps (515 ECO)  always 2'b01
m_axi_arvalid  out  1      clk_core   420 ps (515 ECO)  read address valid
m_axi_arready  in   1      clk_core   420 ps (515 ECO)  read address ready, drives the AR load enable
m_axi_rid      in   4      clk_core   420 ps (515 ECO)  read ID
m_axi_rdata    in   256    clk_core   420 ps (515 ECO)  read data
m_axi_rresp    in   2      clk_core   420 ps (515 ECO)  read response
m_axi_rlast    in   1      clk_core   420 ps (515 ECO)  last beat of a burst
m_axi_rvalid   in   1      clk_core   420 ps (515 ECO)  read data valid
m_axi_rready   out  1      clk_core   420 ps (515 ECO)  read ready, from a flip-flop
link_tx_data   out  128    clk_link   1.6 ns            transmit beat
link_tx_valid  out  1      clk_link   1.6 ns            beat valid
link_tx_sot    out  1      clk_link   1.6 ns            first beat of a packet
link_tx_ready  in   1      clk_link   1.6 ns            beat ready, drives the transmit load enable
link_rx_data   in   32     clk_link   1.6 ns            receive word, byte 0 in bits 7:0
link_rx_valid  in   1      clk_link   1.6 ns            word valid
link_rx_sot    in   1      clk_link   1.6 ns            first word of a packet
link_rx_ready  out  1      clk_link   1.6 ns            word ready, from a flip-flop
scan_in        in   16     core/link  470 ps            chain inputs, chains 0 to 14 on clk_core, 15 on clk_link
scan_out       out  16     core/link  470 ps            chain outputs, each following the last flip-flop of its chain in functional mode too (0 in the RTL)
scan_en        in   1      clk_core   470 ps            scan shift enable, also the clock gates' test enable
test_mode      in   1      clk_core   470 ps            1 selects the reset ports in place of the synchronizers
=============  ===  =====  =========  ================  ===========================================================

1.2 Timing at the ports
~~~~~~~~~~~~~~~~~~~~~~~

Every input is registered at its pin with no logic before the flip-flop, and every output
comes from a flip-flop. The READY inputs of channels where the block sends
(``m_axi_awready``, ``m_axi_wready``, ``m_axi_arready``, ``link_tx_ready``) are the exception.
They drive that channel's output-register load enable directly, and a transfer completes at
each edge where VALID and READY are both 1. Once the block raises VALID on such a channel it
holds VALID and the payload stable until the transfer, except at a reset of the domain.

Where the block receives (B, R, ``link_rx_``), its READY output comes from a flip-flop, and a
two-entry skid buffer takes the beats in flight. A beat transfers at each edge where VALID and
READY are both 1, and every such beat is taken. The block may lower READY at any time, for
example to pace R beats to the line store's write rate.

1.3 Ports in reset
~~~~~~~~~~~~~~~~~~

An asserted reset passes two synchronizer flip-flops and a distribution register, so the
outputs keep their values for the first three edges. Every AXI4 VALID and READY output is 0
from the fourth ``clk_core`` edge at which ``rst_core_n`` is sampled low, and camera words are
ignored. ``link_tx_valid`` and ``link_rx_ready`` are 0 from the fourth ``clk_link`` edge at
which either reset is sampled low. These outputs stay 0 until the release, whose timing,
including the first cycle in which each port accepts a transfer, is given in the
specification (section 3.2).

---------------
2. Camera input
---------------

2.1 Words and packets
~~~~~~~~~~~~~~~~~~~~~

A camera sends CSI-2 packets as 32-bit words, byte 0 in bits 7:0. ``camN_valid`` marks each
word, and it may be low between words of a packet. ``camN_sot`` is 1 with the first word of a
packet, the packet header. The camera port has no backpressure. The header fields are given in
the following table.

=====  =========================================
Bits   Field
=====  =========================================
7:0    DI = {VC[1:0], DT[5:0]}, VC in bits 7:6
23:8   WC, 16 bits, least significant byte first
29:24  ECC parity bits P0 to P5 over bits 23:0
31:30  0, not checked
=====  =========================================

A short packet (DT 0x00 to 0x0F) is its header alone. FS (0x00) carries the camera's frame
number in WC, and FE (0x01), LS (0x02) and LE (0x03) are recognized. Other short packets are
ignored. A long packet (DT 0x10 to 0x3F) continues with WC payload bytes and two CRC bytes,
least significant first, packed little-endian in ceil((WC + 2)/4) words. The bytes after the
CRC in the last word are not checked.

2.2 Header ECC
~~~~~~~~~~~~~~

The header ECC is the CSI-2 v1.x Hamming code. Each header bit Di has a 6-bit column, and parity
bit Pj is the XOR of the bits whose column has bit j set. The columns are given in the
following table.

===  ======  ===  ======  ===  ======  ===  ======
Bit  Column  Bit  Column  Bit  Column  Bit  Column
===  ======  ===  ======  ===  ======  ===  ======
D0   0x07    D6   0x16    D12  0x26    D18  0x34
D1   0x0B    D7   0x19    D13  0x29    D19  0x38
D2   0x0D    D8   0x1A    D14  0x2A    D20  0x1F
D3   0x0E    D9   0x1C    D15  0x2C    D21  0x2F
D4   0x13    D10  0x23    D16  0x31    D22  0x37
D5   0x15    D11  0x25    D17  0x32    D23  0x3B
===  ======  ===  ======  ===  ======  ===  ======

The syndrome is the received parity XOR the parity computed from the received bits 23:0. A
syndrome of 0 means no error. A syndrome equal to a column flips that header bit, and a
syndrome with one bit set marks an error in that parity bit only. Both are corrected and
counted in ECC_CORRECTED. Any other syndrome is uncorrectable and counted in ECC_ERRORS. For
example, header bits 23:0 = 0x01F037 give parity 0x3F.

2.3 Payload CRC
~~~~~~~~~~~~~~~

The payload CRC is CRC-16 with polynomial x^16 + x^12 + x^5 + 1, reflected (least significant
bit first, 0x8408), initial value 0xFFFF and no final XOR, over the WC payload bytes. The check
value of the ASCII string "123456789" is 0x6F91. A long packet whose CRC differs is counted in
CRC_ERRORS.

2.4 Packet handling
~~~~~~~~~~~~~~~~~~~

Every packet on a camera port is parsed, and its header ECC is checked and counted, whatever
its VC and whether capture is enabled. The payload CRC is checked and counted for every line
of a captured frame and for every DT 0x39 long packet, on any VC and whether capture is
enabled or not. Another long packet that is not stored is passed over after its header, and
its CRC is not checked. Only the packets of a frame on the camera's input VC with capture
enabled are stored (specification, section 5.1). The outcome of each irregular input is given
in the following table.

=======================================  ============================================================
Input                                    Outcome
=======================================  ============================================================
``camN_err`` on a word of a packet       the packet is bad, and a frame that it belongs to is dropped
uncorrectable header                     words are discarded until the next sot, and a frame in progress is dropped
sot before the end of a long packet      the long packet is bad and ends, the sot word starts a new packet
words after a packet's end without sot   ignored
``camN_err`` on a word outside a packet  ignored
line with WC above 4,096                 its frame is dropped
long packet of DT 0x39                   not stored, its CRC checked, a frame kept (specification, section 5.1)
``camN_err`` on a DT 0x39 header         the packet is bad and unchecked, and a frame in progress on its VC is dropped
``camN_err`` on a DT 0x39 payload word   counted in CRC_ERRORS, with no drop
sot before the end of a DT 0x39 packet   the packet ends unchecked, the sot word starts a new packet, no drop
FE outside a frame, FS inside a frame    FE is ignored, FS drops the frame in progress and the one it starts
FS after a drop, before the dropped FE   starts a new frame, as outside a frame
FS while the previous claim is open      the frame that this FS starts is dropped and counted in CAP_DROPS
=======================================  ============================================================

-------------------
3. AXI4 memory port
-------------------

3.1 Fixed values
~~~~~~~~~~~~~~~~

The block is an AXI4 manager with 256-bit data and 40-bit addresses. AxLOCK, AxCACHE, AxPROT,
AxQOS, AxREGION and the user signals are not ports and are tied at the memory subsystem (Camera
Speed-Bridge Port Integration Notes, section 4). The values that the block uses are given in
the following table.

==========  ========================================
Field       Value
==========  ========================================
AWID, ARID  camera or replay channel number, 0 to 3
AxSIZE      3'b101, 32 bytes
AxBURST     2'b01, INCR
AxLEN       0 to 127, never crossing a 4 KB boundary
AxADDR      32-byte aligned
==========  ========================================

3.2 Writes
~~~~~~~~~~

Each captured line k is written as two bursts issued back to back on AW, the payload burst to
buffer base + k x 8,192 and then the line header burst to buffer base + k x 8,192 + 4,096. The
layout is given in the specification (section 5.3). The payload burst has AWLEN = ceil(WC/32) -
1. Its WSTRB is all ones except on the last beat, which has its low (WC mod 32) bytes set when
WC mod 32 is not 0. The header burst has AWLEN = 0 and WSTRB all ones. A line with WC = 0 sends
the header burst only. Data in bytes whose strobe is 0 is free.

3.3 Reads
~~~~~~~~~

Each replayed line k is read as two bursts on the channel's ARID. The header beat (ARLEN = 0)
is read at buffer base + k x 8,192 + 4,096, and after its R beat the payload burst
(ARLEN = ceil(WC/32) - 1) at buffer base + k x 8,192. A line with WC = 0 reads the header beat
only. The WC and DT used are those of the returned header beat, with the guards of the
specification (section 5.5).

3.4 Order and outstanding limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's ordering and limits are as follows:

- Writes of one camera are issued in line order, and cameras interleave by line.
- W bursts follow the order of AW, without interleaving. The W beats of a burst may be
  presented before, with or after its AW, so the memory must accept W before AW.
- WVALID and RREADY may be low between beats of a burst.
- At most 8 write bursts per camera are outstanding (AW accepted, B not yet received), 32 in
  all.
- At most one read burst per channel is outstanding, 4 in all. R beats of different IDs may
  interleave, and R beats of one ID must return in order.
- The block needs no order between the read and write channels. A frame is read back only
  after all its write responses, and its buffer is written again only after all its reads
  have returned.

A B or R with an ID that has nothing outstanding is outside this interface, and the block's
behaviour then is not specified.

3.5 Error responses
~~~~~~~~~~~~~~~~~~~

Every BRESP or RRESP other than OKAY is counted in AXI_ERRORS of the camera given by the ID,
once per response beat. A write error drops the frame that the line belongs to, and CAP_DROPS
counts it. A read error before the frame's FS drops the frame at replay, and REPLAY_DROPS
counts it. After FS the line is sent with the data as returned.

----------------
4. Link transmit
----------------

4.1 Beats
~~~~~~~~~

``link_tx_`` carries 128-bit beats at 250 MHz. Every packet starts on a new beat, with
``link_tx_sot`` at 1 on its first beat and 0 on the others. ``link_tx_valid`` may be low
between beats of a packet. The beats are given in the following table.

======================  ====================  ============================================================
Packet                  Beat                  Contents
======================  ====================  ============================================================
short (FS, FE, LS, LE)  1                     [31:0] header (DI, WC, fresh ECC), [127:32] 0
long                    1                     [31:0] header (DI, WC, fresh ECC), [127:32] 0
long                    2 to 1 + ceil(WC/16)  payload byte n in beat 1 + n/16, bits 8(n mod 16)+7 to 8(n mod 16)
long                    2 + ceil(WC/16)       [15:0] CRC received from the camera, [127:16] 0
======================  ====================  ============================================================

Payload bytes beyond WC in the last payload beat are 0. A long packet with WC = 0 is its header
and footer beats.

4.2 Packets and order
~~~~~~~~~~~~~~~~~~~~~

Each replayed frame is sent as FS, its lines and FE, and each line as LS, the long packet and
LE. The regenerated headers carry the channel's output VC and a fresh ECC. The WC of FS and FE
is the channel's replay frame number, and the WC of LS and LE is the line number, counted from
1. Long packets carry the captured DT and WC. Lines of different channels interleave by whole
line (LS to LE), and FS and FE packets of different channels interleave with them.

A packet is cut only by a reset. The receiver must take every ``link_tx_sot`` as the start of
a packet and discard any packet that a start mark ends early.

Frame numbers count up by one for each frame of a channel whose FS is sent, from 1 and
wrapping from 0xFFFF to 1. After a link reset the next FS of a channel skips a number only
when the reset emptied that number's FS from the link FIFO before the link read it, and then
it skips exactly one. A frame whose FS was offered but not yet written into the FIFO gives
its number back, and the channel's next FS carries it. All three revisions of release 1.3
behave so. In release 1.2 the base and ECO revisions also skipped the number of such a frame
(Camera Speed-Bridge Port Specification, section 5.6).

4.3 Configuration response
~~~~~~~~~~~~~~~~~~~~~~~~~~

A register read is answered by a long packet with VC 0, DT 0x39 and WC 6 (three beats). Its
payload bytes are addr[7:0], addr[15:8], data[7:0], data[15:8], data[23:16] and data[31:24],
and its footer holds the CRC of those six bytes. A response is sent between packets, never
inside a line's LS, long packet and LE. Responses leave in the order of their requests.

---------------
5. Link receive
---------------

5.1 Configuration packets
~~~~~~~~~~~~~~~~~~~~~~~~~

``link_rx_`` carries 32-bit words at 250 MHz, byte 0 in bits 7:0, with ``link_rx_sot`` at 1 on
the header word. The header has the camera format (section 2.1), and its ECC is checked and
corrected in the same way. Configuration packets have DT 0x39, and their VC is ignored. The two
packets are given in the following table. The CRC is that of section 2.3 over the payload
bytes.

============  ==  ========================  ========================
Packet        WC  Word 1                    Word 2
============  ==  ========================  ========================
Write         6   {data[15:0], addr[15:0]}  {CRC[15:0], data[31:16]}
Read request  2   {CRC[15:0], addr[15:0]}   none
============  ==  ========================  ========================

5.2 Handshake and errors
~~~~~~~~~~~~~~~~~~~~~~~~

A word transfers at each ``clk_link`` edge where ``link_rx_valid`` and ``link_rx_ready`` are
both 1. After the last word of a configuration packet, ``link_rx_ready`` falls and stays 0
until the core has executed the command. Words taken before it falls are kept. Commands are
executed one at a time in arrival order. The handling of other input is given in the following
table.

======================================  ===========================================
Input                                   Outcome
======================================  ===========================================
packet of another DT                    taken and ignored
DT 0x39 with a CRC error or another WC  discarded, ERR_CODE 0x06
uncorrectable header                    discarded up to the next sot, ERR_CODE 0x06
sot before the end of a DT 0x39 packet  that packet discarded, ERR_CODE 0x06
words after a packet's end without sot  ignored
======================================  ===========================================

------------
6. Registers
------------

6.1 Address format
~~~~~~~~~~~~~~~~~~

Registers are 32 bits wide, at 16-bit addresses in the segment, core and register format of the
Cryptech core address map (address format). An address has 3 bits of segment, 5 bits of core
and 8 bits of register. Segment 0, core 0 holds the global registers at 0x0000 to 0x00FF.
Segment 1, core c+1 holds camera c at 0x2100 + 0x100 x c. Every other address is unmapped,
including those inside these cores that hold no register (0x0003 to 0x0007, for example).
Reading an unmapped address returns 0, and reading or writing one records ERR_CODE 0x03.

6.2 Global registers
~~~~~~~~~~~~~~~~~~~~

The global registers are given in the following table.

=======  ========  ======  ==========  ===========================================================
Address  Name      Access  Reset       Meaning
=======  ========  ======  ==========  ===========================================================
0x0000   NAME0     RO      0x63736220  "csb "
0x0001   NAME1     RO      0x706F7274  "port"
0x0002   VERSION   RO      0x302E3130  "0.10"
0x0008   ERR_CODE  RO      0x00000000  [31:24] code, [23:8] address, [7:0] value, first error kept
0x0009   STATUS    RO      0x00000000  [3:0] camera replaying (REGWEN = 0), [7:4] capture enabled
0x000A   GCMD      WO                  [5:0] sparse command, CLEAR_ERR only
=======  ========  ======  ==========  ===========================================================

6.3 Camera registers
~~~~~~~~~~~~~~~~~~~~

The registers of camera c are given in the following table, by offset from 0x2100 + 0x100 x c.
Bits not listed read 0 and ignore writes.

======  ===============  ======  ==========  ======  ===================================================
Offset  Name             Access  Reset       Locked  Meaning
======  ===============  ======  ==========  ======  ===================================================
0x00    CFG              RW      0x00000000  yes     [0] capture enable, [2:1] input VC, [4:3] output VC
0x01    RING_BASE_LO     RW      0x00000000  yes     [31:13] ring base bits 31:13, [12:0] read 0
0x02    RING_BASE_HI     RW      0x00000000  yes     [7:0] ring base bits 39:32
0x03    BUF_LINES        RW      0x00000438  yes     [15:0] lines per frame buffer (1,080)
0x04    BUF_COUNT        RW      0x00000004  yes     [5:0] buffers in the ring, 1 to 32
0x05    LINE_TIME        RW      0x00001000  yes     [23:0] core cycles between line starts
0x06    FRAME_TIME       RW      0x00100000  yes     [27:0] core cycles between frame starts
0x08    CMD              WO                  no      [5:0] sparse command, START, STOP or CLEAR
0x09    REGWEN           RO      0x00000001          [0] 0 while the camera replays
0x10    FRAMES_CAPTURED  RO      0x00000000          frames made replayable
0x11    CAP_DROPS        RO      0x00000000          frames dropped at capture
0x12    FRAMES_SENT      RO      0x00000000          frames replayed
0x13    REPLAY_DROPS     RO      0x00000000          frames dropped or abandoned at replay
0x14    LATE_LINES       RO      0x00000000          lines whose data was not in the line store when they fell due
0x15    CRC_ERRORS       RO      0x00000000          long packets with a payload CRC error
0x16    ECC_CORRECTED    RO      0x00000000          headers corrected
0x17    ECC_ERRORS       RO      0x00000000          uncorrectable headers
0x18    AXI_ERRORS       RO      0x00000000          AXI4 error responses
======  ===============  ======  ==========  ======  ===================================================

Reads of GCMD and CMD return 0. Writes to RO registers are ignored without an error. CFG is
sampled at each FS, the ring registers at each buffer claim, and LINE_TIME and FRAME_TIME
while the channel replays. A write to BUF_COUNT is checked on bits 5:0, and a value of 0 or
above 32 is discarded with ERR_CODE 0x04. A CFG write that sets capture enable with the output
VC of another camera whose capture is enabled is discarded with ERR_CODE 0x05. BUF_LINES = 0
is accepted, and then every frame with a line is dropped as overlong.

BUF_COUNT may be written while frames are stored, and they replay in capture order. A claim
whose capture pointer lies at or beyond BUF_COUNT uses buffer 0. The replay pointer follows the
capture pointer's buffers, and moves to buffer 0 once it has passed every frame stored before
that claim (specification, section 5.2). A LINE_TIME or FRAME_TIME of 0 acts as 1, a due
time in every cycle.

6.4 Commands
~~~~~~~~~~~~

Commands are sparse 6-bit codes written to bits 5:0 of GCMD or CMD, as in the OpenTitan KMAC
register map (CMD register). Bits 31:6 of the write are ignored. The codes are given in the
following table.

========  ====  =========  ============================================================
Register  Code  Name       Action
========  ====  =========  ============================================================
GCMD      0x16  CLEAR_ERR  ERR_CODE to 0
CMD       0x1D  START      replay enabled, REGWEN to 0 at once, first FS due FRAME_TIME later
CMD       0x2E  STOP       replay ends after the frame in progress, then REGWEN to 1
CMD       0x31  CLEAR      the camera's counters to 0, replay frame number back to 1
========  ====  =========  ============================================================

Every other value, 0 and a code of the other register included, is discarded with ERR_CODE
0x01. START while the camera replays, including while a STOP is completing, has no effect and
no error. STOP while the camera is idle has no effect and no error.

6.5 Lock
~~~~~~~~

REGWEN of a camera reads 0 from the execution of START until the channel is idle after STOP,
as with the CFG_REGWEN register of the OpenTitan KMAC register map. While it is 0, a write to
CFG, RING_BASE_LO, RING_BASE_HI, BUF_LINES, BUF_COUNT, LINE_TIME or FRAME_TIME is discarded
with ERR_CODE 0x02. CMD is never locked.

6.6 ERR_CODE
~~~~~~~~~~~~

ERR_CODE holds an error code in bits 31:24 and its information in bits 23:0, as the ERR_CODE
register of the OpenTitan KMAC register map. It keeps the first error until CLEAR_ERR, and
later errors are not recorded over it. A write is checked for an unmapped address first,
then for the lock and then for its value, and only the first failed check is recorded. The
codes are given in the following table.

====  ================================================  ==============  ===================
Code  Cause                                             Address [23:8]  Value [7:0]
====  ================================================  ==============  ===================
0x01  command value that is not a code of its register  register        written bits 7:0
0x02  write to a locked register                        register        0
0x03  read or write of an unmapped address              address         0
0x04  BUF_COUNT of 0 or above 32                        register        written bits 7:0
0x05  output VC already used by an enabled camera       register        requested output VC
0x06  bad configuration packet                          0               0
====  ================================================  ==============  ===================

6.7 Counters
~~~~~~~~~~~~

Counters are 32 bits wide, saturate at 0xFFFFFFFF, and are cleared by CLEAR of their camera.
Every event is counted, also when two events of one counter fall in one cycle. The instant
at which each counter counts is given in the following table.

===============  ============================================================
Counter          Counts when
===============  ============================================================
FRAMES_CAPTURED  a frame becomes COMPLETE, after its last write response
CAP_DROPS        a frame is dropped at capture or by a write error, once per frame
FRAMES_SENT      the output scheduler takes a frame's FE (specification, section 5.5), after which a link reset can cut only the FE beat
REPLAY_DROPS     a frame is dropped at its due time or by a read error, or abandoned by STOP or a link reset
LATE_LINES       a late line is offered to the output scheduler, when its data arrives
CRC_ERRORS       a line or a DT 0x39 packet ends with a CRC mismatch, or a DT 0x39 packet with a PHY error in its payload
ECC_CORRECTED    a header is corrected, in a data or parity bit
ECC_ERRORS       a header is uncorrectable
AXI_ERRORS       a B or R beat of the camera's ID has a response other than OKAY
===============  ============================================================

------------------------
7. Simultaneous requests
------------------------

Where requests can meet on one address or resource, the outcome is given in the following
table. Where the order is free, the testbench must accept any order.

============================================  ============================================================
Requests                                      Outcome
============================================  ============================================================
read and write to one bank in one cycle       the side that lost the last conflict gets the bank, the other waits a cycle (write wins first after reset), no data effect
read and write to one slot or capture word    cannot meet, because a word is read only after its writer passed it on and written only after its read returned
configuration write to a locked camera        discarded, ERR_CODE 0x02
command value that is not a valid code        discarded, ERR_CODE 0x01
START while replaying                         no effect, no error
B and R in one cycle                          both taken, handled independently, two error responses of one camera count 2
AW and AR in one cycle                        both may be valid together, each completes independently, order between them free
W and AW of one burst                         order free, W bursts follow the AW order
counter increment and CLEAR in one cycle      CLEAR wins, the counter reads 0 and the increment is lost
counter increment and read in one cycle       the read returns the value before the increment
two events of one counter in one cycle        both counted
two cameras claim the frame table at once     both served in a free order, each from its own ring, so both frames are captured
claim and release of one buffer at once       the claim sees the buffer FREE or not, order free
BUF_COUNT write and a claim in one cycle      the claim uses the old or the new count, order free, and frames replay in capture order either way
BUF_COUNT write and a last write response     the capture pointer advances with the old or the new count, order free, and frames replay in capture order either way
configuration write and read to one register  cannot meet, commands run one at a time in arrival order, so a read after a write returns the written value or, if the write was discarded, the old one
error and CLEAR_ERR                           cannot meet, both come from commands, in arrival order
two channels' lines due at once               round-robin by whole line, order between them free
read-back requests of several channels        taken one at a time in round-robin order, and a request whose channel is still reading its previous line holds the others behind it (specification, section 2.3)
configuration response and a due line         the response goes between packets, order free
configuration packet during a reset           not taken, ``link_rx_ready`` is 0
============================================  ============================================================
