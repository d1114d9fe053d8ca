..
   ----------------------------------------------------------------------------
   r20_clock_tree_fix.rst : clock-tree attempts against the slew limit
   ----------------------------------------------------------------------------

===================================================
Run r20, clock-tree attempts against the slew limit
===================================================

1. What was run
===============

Each attempt laid out the clock tree, routing and finish again from the released placement of
its revision (``3_detail.odb``, unchanged since release 1.1), in a scratch copy of the flow
scripts with four threads, and read the clock-tree slew check in functional mode on the
flow's own extraction. The flow's stages gave the same layout at eight threads, which the
make then built from the committed scripts (commits e03d5d4 and the skew bound after it).
Setup and hold are the finish stage's figures on extracted wires (``final slow max`` and
``final fast min``), and the latency is the clock-tree stage's at SS: the builder's range and
the mean over the core registers that the link tree is delayed to.

2. Base revision
================

The attempts on the base are given in the following table, in ps. The first row is the
released layout.

=====================================================  ===========  =====  ======  =====  =============
Attempt                                                Latency      Mean   Setup   Hold   Slew SS, over
=====================================================  ===========  =====  ======  =====  =============
Release (hook-up buffers below the register leaves)    371 - 407    379.8  +16.0   +9.3   71.89, 21
A. Hop limit of 60 um (``-distance_between_buffers``)  451 - 484    455.7  -77.2   +9.8   44.39, 0
B. SRAM clock pins kept on the tree                    322 - 392    366.7  +2.0    +11.1  59.94, 11
B with the hop limit                                   386 - 471    435.5  -46.9   +9.7   45.52, 0
B with the tree builder's own gate copies              322 - 392    366.7  --      --     --
C. B, and clock gates split by register cluster        286 - 362    330.5  +33.0   +9.9   45.22, 0
C with a 40 ps skew bound                              383 - 418    389.9  +7.4    +10.5  47.84, 0
=====================================================  ===========  =====  ======  =====  =============

A limit on the hop length meets the slew limit, but it puts repeaters on every long trunk of
the strip and adds 60 to 75 ps of latency. Both reset-pin crossings count their input delay
from the mean latency against a fixed 938 ps bound, so they failed (-77.2 ps with the hook-up,
-46.9 ps without).

Keeping the SRAM clock pins on the tree removes every SRAM and leaf pin from the list: the
tree builder sizes the SRAMs' branches with their loads. The clock-tree stage's own report,
on the placement estimate before repair, put the SRAM clocks some 160 to 190 ps before the
registers, but on the routed base of attempt C, extracted, the banks arrive 11 to 35 ps before
the core registers' mean (320.8 ps) and the frame tables 28 to 30 ps after it, while the link
FIFO's read clocks arrive 97 ps before the link registers' mean. The eleven gated pins stayed
over. The builder's option to copy clock gates made no copy, so its tree was B's, and that run was stopped after the tree.

Splitting a clock gate by register cluster met the limit at every corner with the most
margin. A gate whose registers spread over more than 100 um gets one copy for each cluster of
at most 60 um along the longer side, placed at the cluster's middle and wired to the same
clock, enable and test enable. The base got 168 copies of 82 gates. The tree's wire fell from
77.7 to 58.8 mm, its mean latency from 379.8 to 330.5 ps, and setup rose to +33.0 ps. The
reset crossings kept +59.6 and +69.8 ps on the flow's extraction, since the tree is earlier.
A skew bound cost the base 26 ps of setup, so the base has none.

3. 1,200 MHz revision
=====================

The attempts on ``csb_port-1200`` are given in the following table, in ps, with its clock
buffer ladder of release 1.1 in every row.

=====================================================  ===========  =====  ======  =====  =============
Attempt                                                Latency      Mean   Setup   Hold   Slew SS, over
=====================================================  ===========  =====  ======  =====  =============
Release (run r18)                                      357 - 393    364.1  +14.6   +10.9  53.49, 6
B. SRAM clock pins kept on the tree                    316 - 390    359.3  +2.4    +1.1   46.05, 0
C. B and split gates                                   339 - 417    383.0  -11.8   +5.3   43.44, 0
C with a 40 ps skew bound                              343 - 377    348.6  +2.1    +9.0   44.03, 0
B with a 40 ps skew bound                              351 - 385    357.4  +2.9    +9.7   (not read)
=====================================================  ===========  =====  ======  =====  =============

Unbounded, the split tree spread the registers over 78 ps and clocked the read-address and
write port registers some 60 ps ahead of the mean arrival, so the ARREADY and WREADY paths
missed by up to 11.8 ps (TNS -232.8 ps) and the ``rst_link_n`` crossing kept only +0.3 ps.
With the skew held to 40 ps, the split tree met every path. The worst paths are then the
read-return inputs and the ARREADY fan-out (+2.1 to +9.3 ps at SS), and each of them carries
hold cells that the fast corner no longer needs: the path from ``m_axi_rdata[10]`` has five
HB cells for 200 ps at SS and keeps +40.1 ps of hold at FF, and the ARREADY path to
``ar_stage_valid`` keeps +38.0 ps of hold behind an HB3 cell of 76 ps.

The sign-off command's slack and electrical checks (``--only slack,electrical,clocks``, stopped
before the clock checks ended, since the whole run of run r21 followed) read this layout at
+10.0 ps of setup at SS, on the WREADY fan-out, and +8.4 ps of hold at FF, both better than
the flow's own figures. Removing those hold cells on extracted wires was tried in a scratch
copy of the routing stage: its first form removed 432 cells without charging a run of cells
for the ones already taken, and hold repair then put 673 back, so the idea was dropped for this
release, which closes without it.

4. ECO revision on the new base
===============================

``make eco`` ran the unchanged ECO script on the routed base of attempt C. It moved the 265
read-return pins north, removed 411 hold cells behind the port buffers and moved 262 port
buffers, and changed 1.41% of the base's 76,010 cells (696 added, 166 resized, 207 moved, 466
removed), against the goal of at most 3%. Its own report gave +29.9 ps of setup at SS, +9.9 ps
of hold at FF and a worst memory-port slack of +31.0 ps on the inputs and +95.1 ps on the
outputs at 515 ps. It held 1,963 clock nets and 1,961 clock cells, the split gates and their
nets among them.

5. Not checked
==============

The slew check ran in functional mode only for each attempt; both modes, which read the same
since case analysis changes no driver of the trees, are read on the chosen layouts in run
r21. The attempts' hold and setup are the flow's figures and were not read by the sign-off
command, except for the one stated above. Attempt B with a skew bound on the 1,200 MHz
revision was not read by the slew check, because attempt C with the bound met it first.
