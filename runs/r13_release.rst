..
   ----------------------------------------------------------------------------
   r13_release.rst : clean sign-off of both revisions, release 1.0
   ----------------------------------------------------------------------------

===========================================================
Run r13, clean sign-off of both revisions (release 1.0)
===========================================================

1. What was run
===============

A fresh clone of commit afae584, with ``build/`` a link to an empty cache
folder, ran ``make signoff`` once from 06:09 to 08:49 (159 minutes). It
synthesized the RTL, laid out the base to GDS, built the ECO revision on the
base's routed database, ran the sign-off command on the base and the
project's own checks on its layout, then the same for the ECO revision. Both
configurations ran with an empty pending list. The make exited with 0.

Every stage's output of the base was the same, byte for byte, as that of the
working build at the same commit (run r12), and so was the ECO's DEF. The
GDS files differ only in their header's time stamp.

2. Verdicts
===========

Both revisions were signed off:

    SIGNOFF PASS csb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csb_port-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks passed on both routed layouts: the scan shift
through all 16 chains (0 wrong bits in each), the four-state runs on RTL and
routed netlist (412 core and 94 link cycles after reset release with no
unknown control output), and the SLVT share (0% of 82,149 and 82,682 cells
against at most 28%).

3. Timing
=========

The timing of the two revisions is given in the following table, in ps, at
the base's 420 ps and the ECO's 515 ps memory-port budget.

==============  =======  =======  =======  =======  =======  =======
Check           Base SS  Base TT  Base FF  ECO SS   ECO TT   ECO FF
==============  =======  =======  =======  =======  =======  =======
func setup      +14.6    +131.2   +192.0   +12.3    +130.3   +180.0
func hold       +32.6    +19.1    +7.4     +27.2    +19.1    +11.9
shift setup     +659.0   +758.0   +809.7   +659.0   +758.0   +809.7
shift hold      +32.6    +19.1    +7.4     +27.2    +19.1    +11.9
==============  =======  =======  =======  =======  =======  =======

The worst setup path of both revisions is the reset crossing from
``rst_core_n``, as in run r09. On the command's SS parasitics the
memory-port paths have the following setup slack
(``scripts/port_paths.tcl``), in ps.

=========  ==========  ==========  ==========
Paths      Base, 420   Base, 515   ECO, 515
=========  ==========  ==========  ==========
WREADY     +138.8      +43.8       +43.6
AWREADY    +160.5      +65.5       +50.7
ARREADY    +146.5      +51.5       +46.2
inputs     +165.7      +70.7       +61.7
outputs    +239.0      +144.0      +85.5
=========  ==========  ==========  ==========

The sdc check of the ECO revision passed with its own 515 ps entry binding,
as run r12 showed by failing it at 420 ps.

4. Layout figures
=================

The layout figures of the two revisions are given in the following table.

=========================  ==============  ==============
Figure                     Base            ECO
=========================  ==============  ==============
Die area, goal 76,000 um2  75,537.5 um2    75,537.5 um2
Placed cells               82,149          82,682
Cell area                  13,175 um2      13,224 um2
Utilization                51.3%           51.4%
Signal wire                878,376 um      911,539 um
Port-register skew         22.4 ps         22.2 ps
Clock-pin slew, TT         31.7 ps         32.5 ps
Power, TT, workload        121.6 mW        121.6 mW
Leakage                    2.61 mW         2.61 mW
IR drop                    1.19%           1.18%
DRC, judged violations     0               0
=========================  ==============  ==============

The ECO's frozen check passed its seven items, with 991 cells added, 151
resized, 262 moved and 458 removed, 1.71% of 82,149 against the 3% goal
(2.27% with the removed cells), and 2,913 nets routed again.

The pictures of this run (``make pictures``) show the cells by unit and the
pins by interface: r13_base_routed.png and r13_eco_routed.png, where the
read-return pins (red) stand in the northern half of the east edge.

5. Views
========

``make views`` and ``make eco-views`` then wrote both revisions' views from
this run's databases, and ``make views-load`` and ``make eco-views-load``
read them as the chip would. Every pin lay on its edge within its span, the
base's ``m_axi_r*`` from 0.78 to 257.48 um and the ECO's from 274.14 to
540.73 um on the east edge. Each model held 2,028 arcs, and every interface
had positive setup and hold slack through the models at both corners, the
least being +8.0 ps of hold on the base's read-return inputs at FF. The GDS
of each held the 20 SRAMs as empty cells and all 1,028 pin labels on their
pins. The scan-shift paths that only shift mode has are not in the models,
and IR drop and SRAM paths are estimates.

6. Not checked
==============

The antenna check has no rules in the kit. The SRAMs' timing and power views
are typical only.
