..
   ----------------------------------------------------------------------------
   r15_floorplan_1200.rst : floorplan and placement at 1,200 MHz
   ----------------------------------------------------------------------------

=============================================
Run r15, floorplan and placement at 1,200 MHz
=============================================

1. What was run
===============

The 1,200 MHz revision was floorplanned and placed from the released netlist with the
settings of flow/grade1200 (commits 6917694 and 41dafb4), judged at detailed placement on the
placement estimate with ideal clocks, and its constraints were held to the revision's limits
by the early check. Five placements tried to hold the units to the floorplan's regions; the
one without unit regions was taken on to routing (run r16).

2. Floorplan
============

The floorplan sets the release's core, 134.73 x 538.92 um, by script, and places the 20
macros where the release has them. With the released netlist the core started at 48.01%
(11,197.8 um2 of cells after the scan swap and 23,662.1 um2 of macros). The later patched
netlist (run r16) starts it at 47.99% (11,184.1 um2).

The pins were placed as planned, each sender's READY pin at the middle of its channel's part
of the east or north edge:

    m_axi_wready  (139.008, 463.116)   W part 407.4 to 518.8 um
    m_axi_awready (139.008, 526.956)   AW part 518.8 to 535.1 um
    m_axi_arready (139.008, 239.004)   AR part 217.3 to 260.8 um
    link_tx_ready ( 31.980, 543.198)   link_tx_ part 0 to 64.0 um

The registers behind each channel's pins went into a band 4 um deep along its part:

    place:  262 registers of the read_return ports along right 0.52-0.74, 4.0 um deep
    place:  290 registers of the write ports along right 0.75-0.95, 4.0 um deep
    place:   53 registers of the write_address ports along right 0.95-0.98, 4.0 um deep
    place:    5 registers of the write_reply ports along right 0.98-1.00, 4.0 um deep
    place:   53 registers of the read_address ports along right 0.40-0.48, 4.0 um deep
    place:  130 registers of the link_transmit ports along top 0.00-0.46, 4.0 um deep
    place:   35 registers of the link_receive ports along top 0.54-1.00, 4.0 um deep

3. Memory-port classes at placement
===================================

The placed layout without unit regions met every class at 0.833 ns and 515 ps on the
estimate (``scripts/path_classes.tcl``). The release's placed layout, timed the same way in
run r14, is given beside it, in ps.

================  ================  ==============
Class             Release, placed   1,200, placed
================  ================  ==============
WREADY fan-out    +42.7             +66.7
AWREADY fan-out   +7.5              +91.1
ARREADY fan-out   +55.6             +99.8
Memory inputs     +179.2            +213.9
Memory outputs    +69.0             +100.5
Capture logic     -44.9             +41.6
Re-pacer          -3.1              +53.1
Worst path        -44.9             +40.8
================  ================  ==============

Placed estimates of the memory-port classes read 60 to 220 ps better than the routed layout
with its tree (run r14), so they decide only between placements.

4. Unit regions
===============

The floorplan's regions were tried as placement regions, by query on the units' cell names.
The placer keeps every other cell out of a region, so a region must hold its unit's logic as
well as its named registers. The attempts are given in the following table, with the worst
setup slack at 0.833 ns, in ps.

===  ====================================================  ===========  ===========================
Try  Regions                                               Placed WNS   Routed (flow, SS)
===  ====================================================  ===========  ===========================
a    none (port bands only)                                +40.8        +7.9, taken on
b    every unit's named registers in its plan region       -501.9       not routed
c    capture units with their fan-in logic, west band      -248.8       not routed
d    as c, the capture units' outgoing registers free      -224.9       not routed
e    as d, in a band 11.5 um wide (54% full)               -83.5        -43.8
f    as e, with SLVT allowed in a second repair turn       not judged   -44.7, no SLVT filler
===  ====================================================  ===========  ===========================

In try b the regions took 26,000 um2 of the core from the 61,000 unnamed cells, which were
packed into 14,536 um2 between the banks, and the wire length rose from 0.63 to 2.9 million
um. In tries c and d the 21-um west band, reserved for four units that fill 29% of it, left
the arbiter, the spill mover and the re-pacer short of room: the worst path ran from
``u_line_store.rst_q`` through 40 cells of grant logic to ``u_repacer.u_sender.pending[4]``.
In try e the thin regions stretched each capture unit over 135 um of height, and its byte
counter and CRC paths missed by 44 ps after routing. In try f those closed with SLVT, but the
clock tree grew to 14 levels with a mean latency of 444.9 ps against 357.6, which spends
the reset crossing's fixed bound (-44.7 ps on ``u_rst_core_in_link.first_stage``), and the
finish stage stopped because the kit has no SLVT filler in the project's list.

The revision therefore places its units freely, as the release does. Measured on named
cells, the capture units keep 1 to 20% of their cells in their own quarter of the west band
and 43 to 65% in the band as a whole, and 299 to 507 cells each lie in the east band. This
stays an open weakness (signoff/pending, key unit_regions).

5. Constraints
==============

The revision's early check passed on the placed DEF (23 of 23 sdc items). With
``-D core_period_ps=938`` and ``-D axi_delay_ps=420`` it failed as it must:

    FAIL  sdc          21 of 23 items passed
            fail period/func: clk_core: 0.938 ns (at most 0.833, [[timing.clock]] period_ns)
            fail target/clk_core: 0.938 ns (at most 0.833), the shortest period of any mode, against the design's target_ns

    FAIL  sdc          21 of 23 items passed
            fail input_delay/func: m_axi_arready, m_axi_awready, m_axi_bid[0] and 267 more: [0, 0.42] ns as written at SS (min at most 0, max at least 0.515)
            fail output_delay/func: m_axi_araddr[0], m_axi_araddr[10], m_axi_araddr[11] and 395 more: [0, 0.42] ns as written at SS (min at most 0, max at least 0.515)

The constraints stop when a figure is missing or is not a time:

    stopped: Error: func.sdc, 6 constraints: CORE_PERIOD_PS is not set
    stopped: Error: func.sdc, 63 constraints: AXI_DELAY_PS is not set
    stopped: Error: func.sdc, 6 constraints: CORE_PERIOD_PS is 'fast', not a time in ps

6. Not checked
==============

Hold was not judged at placement. The unit-region tries were not routed beyond tries e and f.
