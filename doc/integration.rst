==========================================
Camera Speed-Bridge Port Integration Notes
==========================================

------------------------
1. The block on the chip
------------------------

The chip carries two copies of ``csb_port``, each a flat hardened block with four cameras, a
port of its own to the memory subsystem and an emulator link of its own. The copies share
``clk_core``. Each copy is delivered with its GDS, LEF, Liberty views, netlist, SPEF and
SDC, for the base revision, the ECO revision and the 1,200 MHz revision ``csb_port-1200``.
The chip takes one of them for both copies: the base or the ECO revision with the
8,533 MT/s frame memory, and ``csb_port-1200`` with the 9,600 MT/s grade. The ports, packet formats and registers
are specified in the Camera Speed-Bridge Port Interface, and the behaviour behind them in the
Camera Speed-Bridge Port Specification.

The block is a strip of 139.05 x 543.24 um (75,537.5 um2) in all three revisions, with its
macros in the same places, so that any revision drops into the same place on the chip.
Cameras connect on the west edge, the memory subsystem on the east edge and the emulator link
on the north edge. Test ports are on the south edge. The camera inputs have a 330 ps budget,
so the PHY adapters must abut the west edge. Every figure of the base and ECO revisions in
these notes comes from the release run r13 at commit afae584, which the release 1.1 run r18
repeated exactly, and every figure of ``csb_port-1200`` from run r18 at commit 5b17606,
unless another run is named.

---------
2. Clocks
---------

The clocks are given in the following table.

============  ==============================================  ==============================================
Port          Functional mode                                 Source
============  ==============================================  ==============================================
``clk_core``  1,066 MHz, and 1,200 MHz for ``csb_port-1200``  the memory controller's clock (the memory's rate / 8)
``clk_link``  250 MHz, asynchronous                           the emulator link
============  ==============================================  ==============================================

``clk_core`` is the clock of the memory subsystem's AXI4 port, and the memory-port budgets
count from the mean clock arrival at the block's port registers. The chip's clock tree must
therefore balance the memory subsystem's port against the block's clock insertion delay, which
the delivered timing views give. In scan shift both clock ports carry the 100 MHz scan clock.

---------
3. Resets
---------

``rst_core_n`` is also the AXI4 ARESETn of the memory subsystem's port that the copy uses. The
chip must drive both from one net, so that both ends of the AXI4 link reset together and no
transaction outlives a reset on one side only. AXI4 requires ARESETn to rise synchronously to
the clock. The block synchronizes its resets, but the memory subsystem's port may not, so the
chip must release ``rst_core_n`` synchronously to ``clk_core``.

Each reset must be held low for at least 16 ``clk_core`` cycles, 5 ``clk_link`` cycles and
21 ns, alone or together, with both clocks running. The 21 ns, which bind at the nominal rates
of either grade, are the five link cycles after the fixed 0.938 ns bound of the reset pin's
path into the other domain. Either reset may be
applied alone, and what that does is given in the specification (section 3.2). After a core
reset the registers hold their reset values, so the emulator must configure the block again.
With ``test_mode`` at 1 the reset ports reach the logic without their synchronizers.

--------------
4. Memory port
--------------

The block is an AXI4 manager with 256-bit data, 40-bit addresses and 4-bit IDs, of which it
uses 0 to 3. The AXI4 signals that it does not have are tied at the memory subsystem to the
values given in the following table.

=====================================  ==========
Signals                                Tied value
=====================================  ==========
AWCACHE, ARCACHE                       4'b0011
AWPROT, ARPROT                         3'b000
AxLOCK, AxQOS, AxREGION, user signals  0
=====================================  ==========

The memory subsystem must accept W data before its AW, as AXI4 allows. The memory-port
budgets are 420 ps on the base revision and 515 ps on the ECO revision and ``csb_port-1200``,
inputs and outputs alike. Each copy writes up to about 73 Gb/s and reads up to about 32 Gb/s. The frame-memory
rings of the four cameras of a copy, and those of the two copies, must not overlap, and the
block does not check this.

----------------
5. Emulator link
----------------

The emulator's receiver must take ``link_tx_sot`` as the start of a packet and discard any
packet that a start mark ends early. A reset of either domain can cut a packet on ``link_tx_``,
and the receiver is not reset with the block. After a link reset the frame numbers on the
link can show a gap. In the base and ECO revisions a reset can take the number of a frame
whose FS never left the block; ``csb_port-1200`` gives that number back, and in every
revision an FS that reached the link FIFO and was emptied by the reset keeps its number. The
emulator must therefore take a frame number after a link reset as the start of a new count. Configuration responses are long packets of DT
0x39 on VC 0, sent between the replayed packets. On ``link_rx_`` the emulator must hold each
word until ``link_rx_ready`` takes it, and ``link_rx_ready`` is low during either reset. The
two copies have separate links, so their output VCs may repeat between them.

----------------------
6. Edges and pin order
----------------------

East and west pins are on M4, north and south pins on M5. The pins of each interface, as the
revisions' abstracts place them, are given in the following table in um from the south end
(east and west) or the west end (north and south). Within its span the pin placer puts each
pin near its loads, and each revision's LEF records the exact positions.

========================================  =====  ================  ================  ================
Pins                                      Edge   Base              ECO               csb_port-1200
========================================  =====  ================  ================  ================
``cam0_*``                                west   86.80 to 135.76   same              83.34 to 101.39
``cam1_*``                                west   148.52 to 184.52  same              135.85 to 158.03
``cam2_*``                                west   271.69 to 274.96  same              271.69 to 274.96
``cam3_*``                                west   407.44 to 410.70  same              407.44 to 410.70
``m_axi_r*`` (265 pins)                   east   0.78 to 257.48    274.14 to 540.73  282.54 to 401.96
``m_axi_ar*``                             east   148.91 to 260.75  same              217.36 to 260.75
``rst_core_n``, ``clk_core``              east   270.64, 271.64    same              270.64, 271.64
``m_axi_aw*``                             east   282.54 to 458.03  same              518.80 to 530.22
``m_axi_w*``                              east   285.90 to 336.20  same              407.44 to 490.19
``m_axi_b*``                              east   285.32 to 541.84  same              535.12 to 542.41
``link_*``                                north  4.14 to 76.14     same              31.98 to 90.73
``rst_link_n``, ``clk_link``              north  55.69, 55.79      same              67.31, 64.04
``scan_in[i]``, ``scan_out[i]``           south  3.85 to 135.23    same              3.85 to 135.23
``test_mode``, ``scan_en``                south  55.69, 65.58      same              69.71, 71.15
========================================  =====  ================  ================  ================

The ECO revision follows the memory subsystem's revised floorplan. It moves the read-return
pins from the southern to the northern half of the east edge, between the write pins, and
holds every other pin and the macros where they are. Its ECO note gives the method and the
instance delta.

``csb_port-1200`` keeps the ECO revision's sides, with the read return in the northern half
of the east edge, but is laid out afresh, so its pins stand elsewhere within those sides.
Each memory channel has a part of the east edge of its own, with its READY input at the
middle: ``m_axi_arready`` at 239.00 um, ``m_axi_wready`` at 463.12 um, ``m_axi_awready`` at
526.96 um, and ``link_tx_ready`` at 31.98 um on the north edge. The chip's memory subsystem
must route each channel to its part.

---------------
7. Port budgets
---------------

Every port budget counts from the mean clock arrival at the block's port registers, inputs
and outputs alike, with 0 ps as the least delay. The budgets by mode are given in the
following table.

=======================================  =============  ============  ==========
Ports                                    Clock          Func          Shift
=======================================  =============  ============  ==========
``cam*``                                 ``clk_core``   330 ps        3.0 ns
``m_axi_*``, base revision               ``clk_core``   420 ps        3.0 ns
``m_axi_*``, ECO and ``csb_port-1200``   ``clk_core``   515 ps        3.0 ns
``link_*``                               ``clk_link``   1.6 ns        3.0 ns
resets, ``scan_*``, ``test_mode``        own clock      470 ps        3.0 ns
=======================================  =============  ============  ==========

In shift mode both clock ports carry the 10 ns scan clock. The budgets in the delivered SDC
name an internal register's clock pin as the reference of each port delay, so that SDC is the
block's own and cannot be read at the chip as it stands. Loaded as a macro, the models give
the slack at the block's pins that is given in the following table, at the revision's budget
(``make views-load``, ``make eco-views-load`` and ``make views-1200-load``, worst of setup and
hold in ps).

==============  ==========  ==========  ==========  ==========  ==========  ==========
Interface       Base, SS    Base, FF    ECO, SS     ECO, FF     1200, SS    1200, FF
==============  ==========  ==========  ==========  ==========  ==========  ==========
Read return     +51.4       +13.6       +21.8       +10.6       +10.6       +9.7
Read address    +58.1       +19.7       +57.7       +19.7       +16.3       +22.2
Write           +51.2       +16.7       +53.3       +19.1       +16.5       +21.3
Cameras         +25.4       +9.8        +25.4       +9.8        +24.0       +14.2
Link            +58.3       +18.2       +58.3       +18.2       +61.2       +20.4
Resets          +58.5       +18.8       +59.5       +19.4       +64.2       +23.5
Test            +70.5       +19.1       +69.3       +18.0       +25.9       +22.1
==============  ==========  ==========  ==========  ==========  ==========  ==========

The figures come from the views of the release 1.5 databases of all three revisions (run
r32), in functional mode; the loads in shift mode passed too. The camera inputs of the base
and the ECO revision keep 9.8 ps of hold through the fast model, and the ECO revision's read
return 10.6 ps.

--------------------
8. Power and IR drop
--------------------

The block's supply pins are its vertical M7 straps (VDD and VSS at 10.8 um pitch), and nothing
in the block is routed above M7. The chip's grid connects to them from above. For analysis the
banks take 2.0 mW each and the four smaller macros 0.8 mW each, 35.2 mW per copy. In the
workload run of release 1.5 (run r32) the sign-off command read 122.3 mW at TT for the
base and 122.4 mW for the ECO revision, of which 96.5 mW come from the SRAMs, and 133.2 mW for
``csb_port-1200`` at 1,200 MHz, of which 103.7 mW come from the SRAMs. The SRAMs' power
tables are typical only, so the figures are estimates.

Static IR drops add across the hierarchy, so the chip's limit is shared between the levels.
The block holds its own drop to 3% per rail, measured from its M7 pins, and used
1.01% (7.0 mV) of it in the base and the ECO revision and 1.18% (8.2 mV) in
``csb_port-1200`` with the workload's activity at 1,200 MHz (estimates, release 1.5). The
chip's grid must hold the drop from the chip's supply to those pins within the chip's limit less 3%.

-------
9. Test
-------

The block has 16 scan chains, stitched by location, whose lengths in the base and the ECO
revision of release 1.5 are given in the following table. Every scan flip-flop inverts, so a
chain of odd length delivers its input inverted at its output.

=============================  ============  ======  ===================================
Chains                         Clock         Length  Ports
=============================  ============  ======  ===================================
0 and 10 to 13                 ``clk_core``  1,262   ``scan_in[i]``, ``scan_out[i]``
6 and 14                       ``clk_core``  1,263   ``scan_in[i]``, ``scan_out[i]``
5                              ``clk_core``  1,264   ``scan_in[i]``, ``scan_out[i]``
8                              ``clk_core``  1,265   ``scan_in[i]``, ``scan_out[i]``
7                              ``clk_core``  1,266   ``scan_in[i]``, ``scan_out[i]``
2                              ``clk_core``  1,267   ``scan_in[i]``, ``scan_out[i]``
4                              ``clk_core``  1,268   ``scan_in[i]``, ``scan_out[i]``
9                              ``clk_core``  1,269   ``scan_in[i]``, ``scan_out[i]``
1 and 3                        ``clk_core``  1,274   ``scan_in[i]``, ``scan_out[i]``
15                             ``clk_link``  450     ``scan_in[15]``, ``scan_out[15]``
=============================  ============  ======  ===================================

In release 1.2 chains 0 to 13 held 1,262 flip-flops and chain 14 1,263. The frame-number ECO
of release 1.3 put its eight flip-flops into chains 5 and 8 (one each) and 7 and 9 (three
each), the configuration-type ECO of release 1.4 its eight into chains 1 and 3 (two each) and
6, 7, 8 and 9 (one each), and the replay ECO of release 1.5 its 36 into chains 1 and 3 (ten
each), 4 (six), 2 (five), 9 (three) and 5 and 8 (one each), so chains 2, 6, 8, 9 and 14 now
deliver their input inverted. The ECO revision has the base's chains. ``csb_port-1200`` was
stitched by location afresh with 19,389 scan flip-flops, and its two ECOs added 44 more, so
that chains 0 to 14 of ``clk_core`` hold 1,262 to 1,280 flip-flops each and chain 15 of
``clk_link`` 450, and the inversion of each chain follows its length. The scan-chain report
of ``make signoff`` gives each chain's length.

In shift mode ``scan_en`` and ``test_mode`` are 1, and ``scan_en`` is also the test enable of
every clock gate. A scan shift through every chain of each revision's routed netlist (16
chains, 0 wrong bits) is part of ``make signoff``.

------------------
10. Hand-off views
------------------

``make views`` writes the base revision's views from the replay ECO's database,
``make eco-views`` those of the ECO revision and ``make views-1200`` those of
``csb_port-1200`` from its replay ECO's database, each a routed database. The views are given in the
following table.

======================  ===============================================================
View                    Made from
======================  ===============================================================
``csb_port.gds``        the routed DEF merged with the kit's cell layouts
``csb_port.lef``        the routed database, abstract with pins and obstructions up to M7
``csb_port_slow.lib``   the routed database, SPEF and func constraints at SS, 0.63 V, 100 C
``csb_port_fast.lib``   the routed database, SPEF and func constraints at FF
``csb_port.v``          the routed database, without fill and taps
``csb_port.spef``       extraction of the routed database
``csb_port_func.sdc``   the functional constraints at the revision's memory-port budget
``csb_port_shift.sdc``  the scan-shift constraints
======================  ===============================================================

Each timing model is written in a session of its own and without the driving cell of the
block's constraints, so that the chip's own drivers count once. ``make views-load``,
``make eco-views-load`` and ``make views-1200-load`` read the views as the chip would: the abstract and each model, one
corner a session, with the block as a macro in a wrapper, the constraints of each mode moved
onto the macro's clock pin, and the GDS with the kit's cells. On the three release 1.5
databases (run r32, from the release build), as on those of releases 1.3 and 1.4, every pin
lay on its edge within its span, each model held 2,028 arcs (465 setup, 465 hold and 1,090
clock-to-output), no pin but the ten constant outputs went unconstrained, and the GDS held
the 20 SRAMs as black boxes and all 1,028 pin labels on their pins. Every slack in section 7
was positive through the models of all three revisions, at both corners in both modes. The
base's models give an internal clock latency of 301.1 to 353.6 ps on ``clk_core`` and 324.0
to 353.7 ps on ``clk_link`` at SS.

The views have the following limits.

- The SRAM views are typical only, so every arc through an SRAM and the IR drop are
  estimates. The SRAMs have no drawn layout, and their cells in the GDS are empty.
- Both models are written with the functional constraints, so scan-shift paths that exist
  only in shift mode (the reset bypass under ``test_mode``) are not in them.
- The models leave out the block's exceptions on internal pins, so the two reset crossings
  show as failing paths between the clocks at the chip. They are bounded inside the block,
  and the chip must not time them.
- The SDC names internal pins as references and cannot be read at the chip unchanged.

-----------------
11. Release notes
-----------------

11.1 Release 1.5
~~~~~~~~~~~~~~~~

Release 1.5 keeps replay in capture order across a BUF_COUNT write and lets a frame without
lines start when a due time falls during its take, in all three revisions. Up to release 1.4
the replay pointer stepped modulo the BUF_COUNT of the moment while a claim restarted at
buffer 0, so after a write of BUF_COUNT the two pointers could walk different rings. Replay
then stopped, or skipped stored frames and sent them late and out of order. Now each frame's
record carries the wrap of the capture pointer's step, the replay pointer steps with it, and
it moves to buffer 0 once it has passed the frames stored before a claim restarted there
(specification section 5.2, interface section 6.3). A claim restarted at buffer 0 waits for
the camera's previous frame, as every claim does. A frame without lines whose take was
answered after a due time now starts at the next due time rather than being dropped
(specification section 5.5, rule 3). No port, pin, budget or cycle count of any interface
changes, and with BUF_COUNT left as written before START the block behaves as in release 1.4.

The change is a third RTL patch, applied after the other two, added to each routed database
of release 1.4 as a functional ECO by one script (specification section 7.13). The revisions
of the release are given in the following table.

=================  ==========================================================  ============================
Revision           Database                                                    Changed cells
=================  ==========================================================  ============================
Base               release 1.4's base with the replay ECO                       294 added, 53 removed, 0.44%
ECO                the unchanged pin ECO on the new base                       2.79%
``csb_port-1200``  release 1.4's layout with the replay ECO                     283 added, 62 removed, 0.43%
=================  ==========================================================  ============================

What changed in each database is given in the following table, from the release runs r30
(release 1.4) and r32 (release 1.5); run r31 gave the same release 1.5 figures.

=================================  ==========  ==========  ==========  ==========
Figure                             Base, 1.4   Base, 1.5   1200, 1.4   1200, 1.5
=================================  ==========  ==========  ==========  ==========
Placed cells                       78,176      78,417      79,554      79,775
Scan flip-flops                    19,397      19,433      19,397      19,433
Cell area                          12,908 um2  12,941 um2  13,085 um2  13,118 um2
Setup at SS                        +23.3 ps    +23.3 ps    +8.7 ps     +9.2 ps
Hold at FF                         +10.2 ps    +9.8 ps     +8.4 ps     +8.1 ps
Port-register skew                 19.3 ps     19.2 ps     12.9 ps     12.9 ps
Worst clock-tree slew at SS        41.9 ps     43.1 ps     46.2 ps     46.2 ps
=================================  ==========  ==========  ==========  ==========

The 36 new flip-flops of each database sit on existing ``clk_core`` leaves, so the trees and
the clock arrivals at the block's pins are those of release 1.4, and a chip balanced to the
release 1.2 to 1.4 views needs no new balance. The scan chains of the base and the ECO
revision are given in section 9. The base's worst setup path is still the capture unit's
packet-start signal (+23.3 ps).

The hand-off views of all three revisions are written from the new databases (section 10).
The release run r32, one ``make signoff`` of a fresh clone of commit 59423bd in the project's
folder with an empty build folder, gave SIGNOFF PASS for all three revisions with the lock
check applied, and the project's own checks passed on all three, the ring-count and
lineless-frame tests on each routed netlist at its own period among them. Its databases have
the digests of the work build's run r31, its figures equal that run's, and the views that it
wrote were read back as the chip reads them.

11.2 Release 1.4
~~~~~~~~~~~~~~~~

Release 1.4 keeps a camera's long packets of the reserved configuration type (DT 0x39) out of
the frame memory in all three revisions. Up to release 1.3 such a packet inside a captured frame
was stored as a line, so its frame was replayed with one line too many, and no DT 0x39 payload
had its CRC checked. Now such a packet takes no line index, descriptor entry or line-store
word, on any VC and whether capture is enabled or not. Its header ECC is counted as any other,
its CRC is checked, and a CRC mismatch or a PHY error in its payload counts once in CRC_ERRORS
with no drop (specification section 5.1, interface section 2.4). Only a bad header drops a
frame, as for every data type. No port, pin, budget or cycle count of any interface changes,
and for lines and every other data type the block behaves as in release 1.3.

The change is a second RTL patch, applied after the frame-number patch, added to each routed
database as a functional ECO by one script rather than by a new layout (specification section
7.12). The revisions of the release are given in the following table.

=================  ==========================================================  ==============
Revision           Database                                                    Changed cells
=================  ==========================================================  ==============
Base               release 1.3's base with the configuration-type ECO           162, 0.21%
ECO                the unchanged pin ECO on the new base                       2.78%
``csb_port-1200``  release 1.2's layout with the configuration-type ECO         159, 0.20%
=================  ==========================================================  ==============

What changed in each database is given in the following table, from the release runs r27
(release 1.3) and r30 (release 1.4); run r29 gave the same release 1.4 figures.

=================================  ==========  ==========  ==========  ==========
Figure                             Base, 1.3   Base, 1.4   1200, 1.3   1200, 1.4
=================================  ==========  ==========  ==========  ==========
Placed cells                       78,014      78,176      79,395      79,554
Scan flip-flops                    19,389      19,397      19,389      19,397
Cell area                          12,890 um2  12,908 um2  13,067 um2  13,085 um2
Setup at SS                        +39.8 ps    +23.3 ps    +10.0 ps    +8.7 ps
Hold at FF                         +10.2 ps    +10.2 ps    +8.4 ps     +8.4 ps
Port-register skew                 19.3 ps     19.3 ps     12.9 ps     12.9 ps
Worst clock-tree slew at SS        41.9 ps     41.9 ps     46.2 ps     46.2 ps
=================================  ==========  ==========  ==========  ==========

The eight new flip-flops of each database sit on existing ``clk_core`` leaves, so the trees,
their latencies and the clock arrivals at the block's pins are those of release 1.3, and a
chip balanced to the release 1.2 or 1.3 views needs no new balance. Scan chains 1 and 3 of the
base and the ECO revision each hold two more flip-flops and chains 6 to 9 one more (section
9). The base's worst setup path is now the capture unit's new packet-start signal (+23.3 ps).
The memory-port slack of every class of the base equals release 1.3's, and the ECO revision's
worst memory-port path is the ARREADY fan-out at +64.0 ps (ECO note, section 7).

The hand-off views of all three revisions are written from the new databases (section 10).
The release run r30, one ``make signoff`` of a fresh clone of commit 01b99b0 in the project's
folder with an empty build folder, gave SIGNOFF PASS for all three revisions with the lock
check applied, and the project's own checks passed on all three. Its figures equal those of
the work build's run r29 that the table gives, and the views that it wrote from the release
build were read back as the chip reads them.

11.3 Release 1.3
~~~~~~~~~~~~~~~~

Release 1.3 gives the frame number back after a link reset in the base and ECO databases.
In release 1.2 those revisions took a frame's number when its FS was offered to the sender,
so a link reset between that offer and the FS beat's write into the link FIFO left a gap in
the numbers that the emulator sees. Now a frame whose FS beat had not entered the FIFO gives
its number back, and the channel's next FS carries it, as ``csb_port-1200`` has done since
release 1.1 (specification section 5.6). A number is missing only where the reset emptied an
FS from the FIFO before the link read it. No port, pin, budget or cycle count of any interface
changes.

The change is the RTL patch of ``csb_port-1200``, now the function of every revision, added
to the routed base of release 1.2 as a functional ECO rather than a new layout (specification
section 7.11). The revisions of the release are given in the following table.

=================  ===================================================  =============
Revision           Database                                             Changed cells
=================  ===================================================  =============
Base               release 1.2's routed base with the frame-number ECO  138, 0.18%
ECO                the unchanged pin ECO on the new base                2.74%
``csb_port-1200``  release 1.2's layout, unchanged                      none
=================  ===================================================  =============

What changed in the base's database is given in the following table, from the release runs
r24 (release 1.2) and r27 (release 1.3).

=================================  ===========  ===========
Figure                             Release 1.2  Release 1.3
=================================  ===========  ===========
Placed cells                       77,876       78,014
Scan flip-flops                    19,381       19,389
Cell area                          12,871 um2   12,890 um2
Setup at SS                        +47.2 ps     +39.8 ps
Hold at FF                         +10.2 ps     +10.2 ps
Port-register skew                 19.3 ps      19.3 ps
Worst clock-tree slew at SS        41.9 ps      41.9 ps
=================================  ===========  ===========

The eight new flip-flops sit on existing ``clk_core`` leaves, so the trees, their latencies
and the clock arrivals at the block's pins are those of release 1.2, and a chip balanced to
the release 1.2 views needs no new balance. Scan chains 5 and 8 each hold one more flip-flop
and chains 7 and 9 three more (section 9). The worst setup path of the base is now the new
FS-write report in the re-pacer (+39.8 ps). The memory-port slack of each class is within
about 6 ps of release 1.2's, because the register that the budgets count from moved with the
new sinks (ECO note, section 5).

The release was signed off by one ``make signoff`` of a fresh clone of commit 0a150ca in the
project's folder with an empty build folder (run r27): SIGNOFF PASS for ``csb_port``,
``csb_port-eco`` and ``csb_port-1200``, the lock check among the checks, and the project's
own checks passed on all three. The run took 3 hours 10 minutes 4 seconds with a peak of
43.3 GB of memory, reached while a testbench was compiled beside it, and 38.9 GB after
that had ended.

11.4 Release 1.2
~~~~~~~~~~~~~~~~

Release 1.2 rebuilds the clock trees of all three revisions, so that every pin of both trees
keeps the 50 ps clock-path slew limit at SS, TT and FF in both modes. Release 1.1 missed it at
21 pins of the base and the ECO revision (up to 71.9 ps) and at 6 pins of ``csb_port-1200``
(up to 53.5 ps). The tree now keeps the SRAM clock pins as its own sinks, in place of the
hook-up buffers below the register leaves, splits each clock gate whose registers spread
over more than 100 um into one gate for each cluster of them, and holds the tree's skew to a
bound (specification section 7.6). The RTL, the netlists, the floorplans and the placements
are those of release 1.1. The revisions of the release are given in the following table.

=================  ===============================================  ===========  ==============
Revision           Laid out again                                   Core clock   Memory port
=================  ===============================================  ===========  ==============
Base               from the clock tree on, with a 58 ps skew bound  1,066 MHz    420 ps
ECO                the unchanged ECO script on the new base         1,066 MHz    515 ps
``csb_port-1200``  from the clock tree on, with a 40 ps skew bound  1,200 MHz    515 ps
=================  ===============================================  ===========  ==============

What changed in the base's database and its timing is given in the following table, from the
sign-off runs of release 1.1 (run r18) and release 1.2 (runs r23 and r24).

=================================  ===========  ================
Figure                             Release 1.1  Release 1.2
=================================  ===========  ================
Clock gates                        154          322 (168 copies)
Placed cells                       82,149       77,876
Cell area                          13,175 um2   12,871.4 um2
Mean clock latency at SS           369 ps       340 ps
Setup at SS                        +14.6 ps     +47.2 ps
Hold at FF                         +7.4 ps      +10.2 ps
Port-register skew                 22.4 ps      19.3 ps
Worst clock-tree slew at SS        71.9 ps      41.9 ps
=================================  ===========  ================

The chip's clock tree balances the memory subsystem's port against the block's insertion
delay (section 2), so it must be balanced again to the release 1.2 views, which give the new
trees: the base's mean register arrival at SS is 29 ps earlier than release 1.1's. The
base's timing models now span 52.5 ps of internal latency on ``clk_core`` and 29.6 ps on
``clk_link``, and every interface keeps positive slack through the views of all three
revisions (section 7). The ECO revision's change against its new base, 2.72% of the base's
cells, and its memory-port slack are given in the ECO note.

The release was signed off by one ``make signoff`` of a fresh clone of commit 255c27d with an
empty build folder (run r24): SIGNOFF PASS for ``csb_port``, ``csb_port-eco`` and
``csb_port-1200``, and the project's own checks passed on all three. The run took 2 hours
57 minutes 50 seconds with a peak of 38.0 GB of memory. Its lock check was not applicable,
since the clone lay outside the project's folder; the lock check of the same commit passed
there.

11.5 Release 1.1
~~~~~~~~~~~~~~~~

Release 1.1 adds ``csb_port-1200`` for the 9,600 MT/s frame memory, at a core clock of
1,200 MHz, with the ECO revision's sides and 515 ps memory-port budget. Its clean ``make
signoff`` beside the two released revisions, in one clean clone, is run r18, and its own whole sign-off run r17
gave SIGNOFF PASS, as did run r18 for all three revisions. It delivers the views of section 10
from its own routed database
(``make views-1200``), which ``make views-1200-load`` reads as the chip would. The revisions
of the release are given in the following table.

=================  ==========================================  ===========  ==============
Revision           Read-return pins                            Core clock   Memory port
=================  ==========================================  ===========  ==============
Base               east edge, southern half                    1,066 MHz    420 ps
ECO                east edge, northern half                    1,066 MHz    515 ps
``csb_port-1200``  east edge, northern half, own part          1,200 MHz    515 ps
=================  ==========================================  ===========  ==============

The base and ECO revisions are rebuilt byte for byte as released, from the frozen RTL and
their scripts. ``csb_port-1200`` is built from the frozen RTL with one patch (the frame number
of section 5), and from its own floorplan, placement, clock tree and routing. Its known
weaknesses, beside those of release 1.0 that it shares, are the following.

- Six clock-tree pins of one gated branch have up to 53.5 ps of slew at SS, over the 50 ps
  limit of the clock-tree stage. The released revisions have 21 such pins, up to 71.9 ps.
  The sign-off command's clock checks, which judge the clock-pin slew at TT, passed.
- The units' cells are not held to the plan's regions. The capture units spread over the
  west band and into the east band, because holding them cost up to 502 ps at 0.833 ns.
- The memory-port paths keep +21.8 to +69.2 ps at 515 ps, the least on the ARREADY fan-out,
  and the block's least setup slack is +12.2 ps at SS, on a capture unit's clock-gate enable.
- The camera inputs have 1.1 ps of hold at FF through the fast model, the least of any
  interface at the block's pins.

11.6 Release 1.0
~~~~~~~~~~~~~~~~

Release 1.0 is commit afae584, whose clean ``make signoff`` (run r13) signed off both
revisions. It delivers the views of section 10 for the two revisions given in the following
table.

========  ==========================================  =============  ==============
Revision  Read-return pins                            Memory port    Sign-off
========  ==========================================  =============  ==============
Base      east edge, southern half                    420 ps         SIGNOFF PASS
ECO       east edge, northern half                    515 ps         SIGNOFF PASS
========  ==========================================  =============  ==============

The project's own checks passed on both revisions (scan shift through all 16 chains, the
four-state runs, SLVT share 0%). The known weaknesses are the following.

- The reset crossing from ``rst_core_n`` has the least setup slack, +14.6 ps in the base and
  +12.3 ps in the ECO revision at SS, because its bound counts the reset's input delay from
  the tree's mean latency (369 ps). A clock tree some 15 ps slower would break it.
- The base's read-return inputs have +8.0 ps of hold through the fast model, the least of any
  interface at the block's pins.
- The units' cells are not held to the regions of the plan. Only the read-return registers
  are, and the placer spread the capture units into the south zone and the east band's
  southern half, as the run's pictures show. Timing closed with that placement.
- The scan-shift hold check into the other domain's reset synchronizer is waived, with its
  reason in the shift constraints.
- The SRAM views are typical only, so paths through them, the power and the IR drop are
  estimates.
