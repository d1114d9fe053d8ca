..
   ----------------------------------------------------------------------------
   r23_signoff_58ps.rst : whole sign-off of the base and ECO revision at 58 ps
   ----------------------------------------------------------------------------

==================================================================
Run r23, whole sign-off of the base and the ECO revision at 58 ps
==================================================================

1. What was run
===============

Commit 40089fe set the base's clock-tree skew bound to 58 ps (``cts_max_skew`` in
flow/backend_settings.tcl), as run r22, section 4, chose it; ``csb_port-1200`` keeps its own
40 ps. ``make`` rebuilt the base from the clock-tree stage on and the ECO revision on it, in
the work build, on cores 0 to 7 with 8 threads, in 4 minutes 11 seconds. The stages before the
tree were not redone, since their inputs did not change. The routed DEF, database and netlist
of the base and the DEF and netlist of the ECO revision came out the same, byte for byte, as
those of run r22's layout with the 58 ps bound.

Each revision was then signed off by a whole run of the sign-off command with ``--record``,
side by side: the base on cores 0 to 6 with 7 jobs (73 minutes 31 seconds) and the ECO
revision on cores 7 to 14 with 8 jobs (74 minutes 22 seconds). runs/signoff.csv holds their
figures (commit 255c27d). The memory-port paths were read by ``scripts/port_paths.tcl`` on the
sign-off command's SS parasitics of each layout, and the clock arrivals at the SRAMs and
register files by ``scripts/macro_clocks.tcl`` on the base's; that script stops with a
failure on an unreadable parasitics file, which was seen once.

The project's own checks and the views were not run on these layouts in this run; run r24,
the release run, and the views runs after it give them.

2. Verdicts
===========

    SIGNOFF PASS csb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csb_port-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO revision passed its frozen check against the new base and its change goal at 2.72% of
the base's 77,876 cells (1,851 added, 121 resized, 144 moved; 263 removed). The record check
had nothing to judge, since each run wrote its figures.

3. Timing
=========

The sign-off command's worst slack of each mode and corner is given in the following table,
in ps, beside run r21's unbounded base.

==============  ==========  =======  =======  =======  =======  =======  =======
Check           Base SS,    Base SS  Base TT  Base FF  ECO SS   ECO TT   ECO FF
                r21
==============  ==========  =======  =======  =======  =======  =======  =======
func setup      +50.2       +47.2    +153.9   +215.6   +44.3    +154.8   +215.4
func hold       +32.6       +31.7    +17.9    +10.2    +31.7    +17.9    +10.2
shift setup     +659.7      +654.1   +754.9   +807.9   +654.0   +754.9   +807.9
==============  ==========  =======  =======  =======  =======  =======  =======

The worst setup path at SS in both revisions is the ``rst_core_n`` crossing into
``u_rst_core_in_link`` (+47.2 and +44.3 ps), then the ``rst_link_n`` crossing (+55.9 and
+54.4 ps). The worst register path of the base is a capture unit's CRC update
(``u_cap1.word_data[7]`` to ``u_cap1.crc_acc[3]``, +67.7 ps), and the ECO revision's worst
memory-port path the ARREADY fan-out (+62.9 ps). The worst hold path at FF is
``u_cap2.lines_started[10]`` to ``u_cap2.cur_line[9]`` (+10.2 ps) in both.

The tree's mean register arrival at SS is 340.0 ps on ``clk_core`` and 344.4 ps on
``clk_link`` in the base (324.0 ps in run r21, 369.4 ps in release 1.1), the registers'
arrivals span 41.3 ps, and the port-register skew is 19.3 ps in the base and 19.7 ps in the
ECO revision. The clock-pin slew at TT is 29.8 and 30.3 ps.

The memory-port classes on the sign-off command's SS parasitics (``scripts/port_paths.tcl``)
have the following worst setup slack, in ps.

================  ==========  ==========  ==========
Paths             Base, 420   Base, 515   ECO, 515
================  ==========  ==========  ==========
WREADY            +208.7      +113.7      +110.8
AWREADY           +176.9      +81.9       +72.6
ARREADY           +164.1      +69.1       +62.5
inputs            +217.8      +122.8      +77.9
outputs           +256.4      +161.4      +123.8
================  ==========  ==========  ==========

Against run r21 the WREADY fan-out gains some 80 ps in the base. The budgets count from the
mean register arrival, which the bound moves, and the paths were not read further in this
run to split the gain between the launch and capture clocks.

4. Macro clocks
===============

On the base's SS parasitics, the clocks of the 18 SRAMs and of the link FIFO's two register
files arrive 10.7 to 39.3 ps after the core registers' mean of 340.0 ps, and the FIFO's read
clocks 22.3 and 31.0 ps after the link registers' mean of 344.4 ps. In run r20's unbounded
base the read clocks arrived 97 ps before that mean.

5. Layout figures
=================

=========================  ==============  ==============  ==============
Figure                     Base, r21       Base            ECO
=========================  ==============  ==============  ==============
Placed cells               76,010          77,876          79,464
Cell area                  12,730.5 um2    12,871.4 um2    12,977.5 um2
Utilization                50.7%           50.9%           51.0%
Signal wire                869,675 um      866,725 um      901,623 um
Power, TT, workload        122.0 mW        122.2 mW        122.3 mW
IR drop                    1.31%           1.01%           1.01%
DRC, judged violations     0               0               0
=========================  ==============  ==============  ==============

6. Not checked
==============

The project's own checks (scan shift, four-state, SLVT share, clock-tree slew), the views and
their loads were not run in this run. The SRAMs' timing and power views are typical only, so
paths through them, the power and the IR drop are estimates. The antenna check has no rules in
the kit.
