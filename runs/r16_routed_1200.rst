..
   ----------------------------------------------------------------------------
   r16_routed_1200.rst : routed 1,200 MHz revision, testbench fault and patch
   ----------------------------------------------------------------------------

=============================================================
Run r16, routed 1,200 MHz revision, testbench fault and patch
=============================================================

1. What was run
===============

The placement of run r15 without unit regions was routed to GDS (commit 41dafb4) and run
through ``signoff run --only slack,electrical,clocks`` and then a whole sign-off run. The
whole run failed the testbench, so the RTL got a patch for this revision (rtl_1200/), which
two reviews worked through. The patched netlist was laid out again, and the clock-tree slew
check, new in this job, was run on the released layouts and on the revision's.

2. First routed layout
======================

The flow's own timing on extracted wires met at both corners, and sign-off passed slack and
electrical on the layout:

    final slow max: worst 7.9 tns 0.0
    final fast min: worst 9.8 tns 0.0
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed

Sign-off's worst setup at SS was +6.9 ps on the reset crossing from ``rst_link_n``, the WREADY
and ARREADY fan-out paths had +13.8 ps, and hold at FF had +9.5 ps. The tree's mean latency
was 357.6 ps at SS, so the reset crossings kept their fixed bound.

3. Testbench fault at 0.833 ns
==============================

The whole run failed one run of the unchanged testbench, on RTL and on both netlists:

    FAIL  bench        14 of 15 items passed
            fail run/test=reset_link: BENCH FAIL (1 failures), after: FAIL 38956.289 ns:
            link packet DT 00 VC 3 WC 4: frame number 4, expected 2

It failed with every testbench seed tried, 1 to 8 (frame number 4 or 5 where 2 was due),
and passed with all of them at 0.938 ns. A frame takes its number when its FS is offered to
the output scheduler, and the FS beat is written into the link FIFO some cycles later. A
link reset in between abandons the frame with its number spent, so the number never reaches
the link. At 0.833 ns the test's resets fall into that window twice on one channel, and the
testbench accepts only one missing number.

The patch gives the number back. Its first form compared the frame number with the successor
of the sent number. The first review showed two faults in it with failing cases (design
review rows P1 and P2): a reset in the grant cycle, one cycle after it or while the FIFO was
full still lost the number, and a CLEAR at the 0xFFFF wrap was not seen. The patch as it
stands has the sender report each FS beat in step with its FIFO write, and the channel keeps
a flag from the offer to that report, which CLEAR also clears. The second review ran a
cycle-level testbench of the re-pacer with the real link FIFO and found no functional fault,
only a broken column in a port list (row P3, realigned, with the synthesized netlist the same
byte for byte). Both reviews noted that an FS written into the FIFO and then emptied by the
reset keeps its number (row P4), and that the frozen RTL of the released revisions keeps the
window that the patch closes (row P5).

The testbench results with the patch are given in the following table.

=========================  ==================  ==================
Runs                       0.833 ns            0.938 ns
=========================  ==================  ==================
All eleven runs, seed 1    pass                reset runs pass
``reset_link``, seeds 2-5  pass                not run
``workload``               86.79 Gb/s          77.17 Gb/s
=========================  ==================  ==================

4. Patched netlist
==================

Synthesis of the patched copy with the release's settings grew the cell area by 39 um2, which
would have started the fixed core at 48.07%. Built like the release's netlist, from the
choices file that the release run writes, it came to 9,770.6 um2 against the release's
9,784.9 um2, and the core starts at 47.99%:

    floorplan: cells 11184.1 um2, macros 23662.1 um2, core 134.73 x 538.92 um, die 139.05 x 543.24 um

Eight flip-flops were added (a flag in each channel and the sender's four write reports).
Laid out with repair on the routes at 15 and 10 ps past zero, the flow's timing was +9.9 ps
of setup at SS and +10.0 ps of hold at FF.

5. Clock-tree slew
==================

The new check reads the slew at every pin of both trees at SS, TT and FF in both modes. On
the released layouts (run r13's base and ECO) it found 21 pins over the 50 ps limit at SS, 8
at TT and 7 at FF, the worst 71.9 ps at ``macro_clock15198/A``, the buffer that hangs an SRAM
clock pin below the nearest register leaf. The ECO revision has the same pins within 0.02 ps.
These are listed in signoff/pending. Run with the limit set to 40 ps, the check failed with
222 readings over it, and at 75 ps it passed. The worst slew of each tree is given in the
following table, in ps. Both modes read the same, since case analysis changes no driver of
the trees.

==========================  =========  =========  =========
Layout, tree                SS         TT         FF
==========================  =========  =========  =========
Base, ``clk_core``          71.89      63.71      61.40
Base, ``clk_link``          44.43      38.89      36.74
ECO, ``clk_core``           71.91      63.72      61.40
ECO, ``clk_link``           44.46      38.91      36.76
1200 (run r18), clk_core    53.49      51.30      51.09
1200 (run r18), clk_link    40.44      35.00      32.86
==========================  =========  =========  =========

The enable and test-enable pins of the clock gates are data pins, which the clock-path limit
does not cover; the check reports them apart (up to 244 ps at SS) without judging them. The revision's first patched layout had 17 pins
over at SS, the worst 64.4 ps at ``clkbuf_3_1__f__021694_/A``, all on gated branches whose
96-um hops the tree builder left with slow edges.

The tree's buffers on such nets now step up to BUFx16f and BUFx24 where their loads see more
than 45 ps at SS, once after the tree on the placement estimate and once on extracted wires
before the last repair. Repeaters on clock wires over 60 and 85 um were tried as well; they
inserted 115 and 30 buffers and left setup at -43.6 and +0.7 ps, so they were dropped. The
results are given in the following table.

================================  =========  ===========  ======================
Layout                            Setup, SS  Hold, FF     Clock pins over 50 ps
================================  =========  ===========  ======================
Patched, no sizing                +9.9       +10.0        17, worst 64.4 ps
Sizing, repair at 15 and 10 ps    +4.6       +11.2        5, worst 52.2 ps
Sizing, repair at 25 and 20 ps    +14.6      +10.9        see run r17
================================  =========  ===========  ======================

Setup and hold are the flow's figures on extracted wires. A change of a register's name
in the patch moved the whole layout, which then missed by 25.8 ps, so the slack of one
netlist draw is worth some 30 ps and the repair now aims 25 and 20 ps past zero.

6. Not checked
==============

The frame-number patch was reviewed and tested by the testbench, not proved against the
released RTL, since it changes the function on purpose. Its netlists are proved against the
patched RTL by the sign-off command's equiv and rtl checks.
