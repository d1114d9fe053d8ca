==========================================
Camera Speed-Bridge Port ECO Revision Note
==========================================

-----------
1. Revision
-----------

The ECO revision follows the memory subsystem's revised floorplan. Its 265 read-return pins
(``m_axi_rid``, ``m_axi_rdata``, ``m_axi_rresp``, ``m_axi_rlast``, ``m_axi_rvalid`` and
``m_axi_rready``) stand in the northern half of the east edge, between the write-channel pins.
Its memory-port budget is 515 ps on every input and output. The RTL, the netlist's logic, the
macros, the clock tree and every other pin are those of the base revision. The method is given
in the Camera Speed-Bridge Port Specification, section 7.8.

``make eco`` builds the revision from the base's routed database, and ``make signoff-eco``
signs it off with its own configuration. Release 1.2 lays the base out again from the clock
tree on (Integration Notes, section 11.1), and the unchanged ECO script runs on that base.
All figures in this note come from the sign-off run r23 of release 1.2, unless another run is
named.

-------
2. Pins
-------

The moved pins are on M4 of the east edge. Their positions in each revision, read from the
revisions' abstracts, are given in the following table.

========  ================================  =================
Revision  ``m_axi_r*``, um from the south    Share of the edge
========  ================================  =================
Base      0.78 to 257.48                    0.001 to 0.474
ECO       274.14 to 540.73                  0.505 to 0.995
========  ================================  =================

In the ECO revision the pins are spread evenly over the northern half from 2 um above
mid-height, each on a free M4 track at least three tracks from every pin that stays, in the
order of their registers' height. Ten of them (``m_axi_rid``, ``m_axi_rvalid``,
``m_axi_rresp``, ``m_axi_rlast`` and two data bits) lie between 274.1 and 282.5 um, inside the
span of ``clk_core`` and ``rst_core_n`` but clear of both pins. Every other pin is where the
base has it.

-----------------
3. Instance delta
-----------------

The change to the base, as the sign-off command's frozen check counts it, is given in the
following table. A cell that was resized and moved counts in both rows.

===============================  ======
Cells                            Count
===============================  ======
Base, placed                     77,876
Added                            1,851
Resized                          121
Moved                            144
Removed                          263
Added, resized, moved            2.72%
Added, resized, moved, removed   3.05%
===============================  ======

The goal of at most 3% counts added, resized and moved cells, and 2.72% is measured against it.
The added cells are buffers on the new long wires and hold cells. The moved cells are the
port buffers of the read-return inputs, which follow their pins. The removed cells are the 145
hold cells behind those buffers, which the script takes out, and 118 cells that the later
repair removed. No clock buffer or clock gate changed,
the base's split clock gates and their nets among them, and no flip-flop was added. On run
r21's base, whose tree had no skew bound, the same script changed 1.41% of 76,010 cells, and
in release 1.1 1.71% of 82,149; the split of the added cells between wire and hold buffers was
not counted in either run.

The base names each input pin's buffer ``port_<port>`` and the hold cells behind it
``port_<port>_hold<k>``. The frozen check holds ports, clock tree, logic, placement, pins and
outline to the base, and excuses only the read-return pins and the cells named after them
(``m_axi_r*``, ``port_m_axi_r*``). Its items are given in the following table.

==========  =======================================================
Item        Result
==========  =======================================================
ports       0 changes
clock_tree  0 changes
logic       0 changes
placement   0 changes beyond those of the excepted read-return cells
pins        0 changes beyond the 265 excepted read-return pins
outline     0 changes
listed      every excepted name matches a change
==========  =======================================================

---------------------
4. Memory-port timing
---------------------

The memory-port paths at SS, on the sign-off command's extracted parasitics of each revision
(``scripts/port_paths.tcl``), have the setup slack given in the following table.

===============  ============  ============  ============
Paths            Base, 420 ps  Base, 515 ps  ECO, 515 ps
===============  ============  ============  ============
WREADY fan-out   +208.7 ps     +113.7 ps     +110.8 ps
AWREADY fan-out  +176.9 ps     +81.9 ps      +72.6 ps
ARREADY fan-out  +164.1 ps     +69.1 ps      +62.5 ps
Other inputs     +217.8 ps     +122.8 ps     +77.9 ps
Outputs          +256.4 ps     +161.4 ps     +123.8 ps
===============  ============  ============  ============

The worst memory-port slack of the ECO revision is +62.9 ps as the sign-off command reads it,
on the ARREADY fan-out to ``u_spill.u_reader.m_axi_arlen[2]``. ``scripts/port_paths.tcl``,
which loads the slow corner alone, reads the class 0.4 ps worse. The revision's worst setup path is the ``rst_core_n``
reset crossing, +44.3 ps. The base has +69.1 ps on the same class at 515 ps, so the ECO keeps
most of the base's margin; the other inputs, the moved read-return pins among them, keep +77.9 ps
against the base's +122.8 ps. Hold is met at every corner in both revisions, +10.2 ps at FF. Figures that
rest on the typical-only SRAM views are estimates.
