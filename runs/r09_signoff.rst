..
   ----------------------------------------------------------------------------
   r09_signoff.rst : base revision signed off
   ----------------------------------------------------------------------------

=================================
Run r09, base revision signed off
=================================

1. What was run
===============

The layout of commit eefb397 (input port buffers restored after every
repair), rebuilt from the clock-tree stage on in about three minutes,
then ``signoff run signoff/csb_port.toml --record`` from 03:16 to 04:53 with
an empty pending list, beside run r10. The project's own checks ran on the
same layout.

2. Verdicts
===========

The verdict was SIGNOFF PASS:

    SIGNOFF PASS csb_port: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Record was not applicable because the run wrote runs/signoff.csv. The
electrical check passed all 13 items, so every input has its buffer. The
scan shift through the 16 chains (0 wrong bits in each), the four-state runs
on RTL and routed netlist and the SLVT share check (0% of 82,149 cells)
passed.

3. Figures
==========

The run's timing is given in the following table, in ps.

============  ======  ======  ======
Check         SS      TT      FF
============  ======  ======  ======
func setup    +14.6   +131.2  +192.0
func hold     +32.6   +19.1   +7.4
shift setup   +659.0  +758.0  +809.7
shift hold    +32.6   +19.1   +7.4
============  ======  ======  ======

The worst setup path is still the reset crossing from rst_core_n, which
counts the reset input delay from the mean clock arrival of 369 ps. Clock
skew was 49.6 ps, port-register skew 22.4 ps and clock-pin slew 31.7 ps at
TT. The layout had 82,149 placed cells in 13,175 um2 at 51.3% utilization,
878,376 um of signal wire, 121.6 mW and an IR drop of 1.19%. DRC found no
judged violation besides 78,163 markers in rules that stock blocks break too.

On the command's SS parasitics the memory-port paths have the following
slack (``scripts/port_paths.tcl``), in ps.

=========  ======  ======
Paths      420 ps  515 ps
=========  ======  ======
WREADY     +138.8  +43.8
AWREADY    +160.5  +65.5
ARREADY    +146.5  +51.5
inputs     +165.7  +70.7
outputs    +239.0  +144.0
=========  ======  ======

The layout differs from run r07's only by the port buffers, so the picture of
run r07 stands for it.

4. Weaknesses
=============

The reset crossing from rst_core_n has 14.6 ps at SS. Its bound leaves about
100 ps after the input delay and the tree's mean latency, so a tree some
15 ps slower would break it. Most cells are RVT (69,808 of 82,149, and 12,341
LVT), flip-flops among them, where the plan says LVT flip-flops; timing closed without
the faster flavour, and leakage is 2.6 mW.
