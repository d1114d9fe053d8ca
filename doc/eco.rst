==========================================
Camera Speed-Bridge Port ECO Revision Note
==========================================

-----------
1. Revision
-----------

The ECO revision follows the memory subsystem's revised floorplan. Its 265 read-return pins
(``m_axi_rid``, ``m_axi_rdata``, ``m_axi_rresp``, ``m_axi_rlast``, ``m_axi_rvalid`` and
``m_axi_rready``) stand in the northern half of the east edge, from 273.6 to 540.7 um, between
the write-channel pins. Its memory-port budget is 515 ps on every input and output. The RTL,
the netlist's logic, the macros, the clock tree and every other pin are those of the base
revision. The method is given in the Camera Speed-Bridge Port Specification, section 7.8.

``make eco`` builds the revision from the base's routed database (``eco/eco.tcl``), and
``make signoff-eco`` signs it off with ``signoff/csb_port_eco.toml``.

-----------------
2. Instance delta
-----------------

The change to the base, as the sign-off command's frozen check counts it in run r11, is given
in the following table. A cell that was resized and moved counts in both rows.

=====================  ======
Cells                  Count
=====================  ======
Base, placed           82,149
Added                  997
Resized                151
Moved                  262
Removed                458
Added, resized, moved  1.72%
=====================  ======

The added cells are buffers on the new long wires and hold cells. The moved cells are the
port buffers, which follow their pins. The removed cells are the base's hold cells behind
those buffers. No clock buffer or clock gate changed, and no flip-flop was added.

---------------------
3. Memory-port timing
---------------------

The memory-port paths at SS and 515 ps, on the sign-off command's extracted parasitics of run
r11 (``scripts/port_paths.tcl``), have the following setup slack. The worst memory-port
slack is 43.6 ps, on the WREADY fan-out.

===============  ========
Paths            Slack
===============  ========
WREADY fan-out   +43.6 ps
AWREADY fan-out  +50.7 ps
ARREADY fan-out  +46.2 ps
Other inputs     +61.7 ps
Outputs          +85.5 ps
===============  ========

The base revision has 138.8 ps to spare on the same paths at its 420 ps budget (run r09).
Hold is met at every corner in both revisions. The revision's whole sign-off
run (r10) failed only the slew on two pins of one moved net, which the ECO
script now repairs; the fixed revision passed the slack, electrical and frozen
checks (run r11), and its whole run is still to be made. Figures that rest on the typical-only SRAM
views are estimates.
