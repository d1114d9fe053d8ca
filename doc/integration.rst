==========================================
Camera Speed-Bridge Port Integration Notes
==========================================

------------------------
1. The block on the chip
------------------------

The chip carries two copies of ``csb_port``, each a flat hardened block with four cameras, a
port of its own to the memory subsystem and an emulator link of its own. The copies share
``clk_core``. Each copy is delivered with its GDS, LEF, Liberty views, netlist, SPEF and
SDC, for the base revision and for the ECO revision. The ports, packet formats and registers
are specified in the Camera Speed-Bridge Port Interface, and the behaviour behind them in the
Camera Speed-Bridge Port Specification.

The block is a strip of 139.05 x 543.24 um (layout run r07). Cameras connect
on the west edge, the memory subsystem on the east edge and the emulator link on the north
edge. Test ports are on the south edge. The camera inputs have a 330 ps budget, so the PHY
adapters must abut the west edge. The link ports have 1.6 ns.

---------
2. Clocks
---------

The clocks are given in the following table.

============  =====================  ==============================================
Port          Functional mode        Source
============  =====================  ==============================================
``clk_core``  1,066 MHz              the memory controller's clock (8,533 MT/s / 8)
``clk_link``  250 MHz, asynchronous  the emulator link
============  =====================  ==============================================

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

Each reset must be held low for at least 16 ``clk_core`` cycles and 5 ``clk_link`` cycles
(20 ns at the nominal rates), alone or together, with both clocks running. Either reset may be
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
budgets are 420 ps on the base revision and 515 ps on the ECO revision, inputs and outputs
alike. Each copy writes up to about 73 Gb/s and reads up to about 32 Gb/s. The frame-memory
rings of the four cameras of a copy, and those of the two copies, must not overlap, and the
block does not check this.

----------------
5. Emulator link
----------------

The emulator's receiver must take ``link_tx_sot`` as the start of a packet and discard any
packet that a start mark ends early. A reset of either domain can cut a packet on ``link_tx_``,
and the receiver is not reset with the block. Configuration responses are long packets of DT
0x39 on VC 0, sent between the replayed packets. On ``link_rx_`` the emulator must hold each
word until ``link_rx_ready`` takes it, and ``link_rx_ready`` is low during either reset. The
two copies have separate links, so their output VCs may repeat between them.

----------------------
6. Edges and pin order
----------------------

East and west pins are on M4, north and south pins on M5. The order of the pin groups on each
edge is given in the following table, as a share of the edge from its south or west end.
Within a group the positions are chosen by the pin placer and recorded in each revision's LEF.

=====  ============  ============================================================
Edge   Span          Pins
=====  ============  ============================================================
west   0 to 1        ``cam0_`` to ``cam3_``, camera 0 at the south, each in its own quarter
east   0 to 0.48     ``m_axi_ar*`` and ``m_axi_r*`` (base revision)
east   0.48 to 0.52  ``clk_core``, ``rst_core_n``
east   0.52 to 1     ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``, and ``m_axi_r*`` in the ECO revision
north  0 to 1        ``link_tx_*``, ``link_rx_*``, with ``clk_link`` and ``rst_link_n`` at 0.40 to 0.60
south  0 to 1        ``scan_in[i]`` and ``scan_out[i]`` in pairs by index, ``scan_en`` and ``test_mode`` at 0.40 to 0.60
=====  ============  ============================================================

The ECO revision follows the memory subsystem's revised floorplan. It moves the 265 read-return
pins (``m_axi_rid``, ``m_axi_rdata``, ``m_axi_rresp``, ``m_axi_rlast``, ``m_axi_rvalid`` and
``m_axi_rready``) from the southern to the northern half of the east edge, between the write
pins. The ``m_axi_ar*`` pins, the other edges' pins and the macros stay where they are.

--------------------
7. Power and IR drop
--------------------

The block's supply pins are its vertical M7 straps (VDD and VSS at 10.8 um pitch), and nothing
in the block is routed above M7. The chip's grid connects to them from above. For analysis the
banks take 2.0 mW each and the four smaller macros 0.8 mW each, 35.2 mW per copy. In the workload run
the sign-off command read 121.4 mW at TT for the whole block (run r06), of which 96.5 mW come
from the SRAMs' own power tables, which are typical only, so the figure is an estimate.

Static IR drops add across the hierarchy, so the chip's limit is shared between the levels.
The block holds its own drop to 3% per rail, measured from its M7 pins. The chip's grid must
hold the drop from the chip's supply to those pins within the chip's limit less 3%.

-------
8. Test
-------

The block has 16 scan chains. Chains 0 to 14 are clocked by ``clk_core`` and chain 15 by
``clk_link``, and the chains invert. In shift mode ``scan_en`` and ``test_mode`` are 1, and
``scan_en`` is also the test enable of every clock gate. The shift budget is 3.0 ns at every
port.

-----------------
9. Hand-off views
-----------------

``make views`` writes the base revision's views and ``make eco-views`` those of the ECO
revision, each from its routed database. The views are given in the following table.

======================  ===============================================================
View                    Contents
======================  ===============================================================
``csb_port.gds``        the layout, with the SRAMs as empty cells of their LEF outlines
``csb_port.lef``        the abstract, pins and obstructions up to M7
``csb_port_slow.lib``   timing model at SS, 0.63 V, 100 C, on extracted wires
``csb_port_fast.lib``   timing model at FF, on extracted wires
``csb_port.v``          the routed netlist, without fill and taps
``csb_port.spef``       the extracted parasitics
``csb_port_func.sdc``   functional constraints at the revision's memory-port budget
``csb_port_shift.sdc``  scan-shift constraints
======================  ===============================================================

Each timing model is written in a session of its own and without the driving cell of the
block's constraints, so that the chip's own drivers count once. The SRAM views are typical
only, so every arc through an SRAM in the models is an estimate. The models leave out the
block's exceptions that name internal pins, which makes them pessimistic on the reset inputs.
