..
   ----------------------------------------------------------------------------
   r22_skew_bound.rst : base and ECO revision with the 40 ps skew bound
   ----------------------------------------------------------------------------

========================================================
Run r22, base and ECO revision with the 40 ps skew bound
========================================================

1. What was run
===============

The views of run r21's base and ECO revision failed their load (run r21, section 6), because
the unbounded tree gave the timing models an internal clock latency that spans 88 ps on
``clk_core`` and 125 ps on ``clk_link``. ``csb_port-1200``, whose tree is held to 40 ps of
skew, passed. The base of run r20's attempt "C with a 40 ps skew bound" was therefore given
views first, and their load passed at both corners in functional mode:

    clock clk_core  internal latency 341.2 ps early, 389.9 ps late   (SS)
    clock clk_link  internal latency 375.4 ps early, 405.2 ps late   (SS)
    pass  slack         link          worst 75.9 ps through the model
    views load: passed

The bound then moved from the 1,200 MHz revision's settings into the shared clock-tree
settings (commit 2912558), so that all three revisions build the same way. The make rebuilt
the base from the clock tree on and the ECO revision on it, and each was given a whole run of
the sign-off command, side by side on cores 0 to 6 and 7 to 14. Both runs were stopped once
their timing reports were read (section 3), and the bound went back to ``csb_port-1200`` alone
(commit a7ba456).

2. Layouts
==========

The flow's own figures of the bounded base and its ECO revision are given in the following
table, beside those of run r21's unbounded base, in ps.

===========================  ================  ================  ================  ================
Figure                       Base, r21         Base, bounded     ECO, r21          ECO, bounded
===========================  ================  ================  ================  ================
Mean core latency at CTS     330.5             389.9             as its base       as its base
Setup at SS (flow)           +33.0             +7.4              +29.9             +7.9
Hold at FF (flow)            +9.9              +10.5             +9.9              +10.5
Reset crossings (flow)       +59.6, +69.8      +10.9, +11.5      --                --
ECO change                   --                --                1.41%             2.68%
Placed cells                 76,010            77,142            76,240            --
===========================  ================  ================  ================  ================

The bound makes the tree later, so the reset crossings, which count the reset's input delay
from the mean latency against their fixed bound, fall back to about the release's margin. The
ECO revision's change rises to 2.68% of the base's 77,142 cells (1,789 added, 112 resized,
168 moved, 640 removed), within the 3% goal, since the ECO pins' paths keep less margin on
the later tree and its repair adds more hold cells.

3. Sign-off
===========

The sign-off command's setup reports at SS gave the following worst paths, in ps, against
run r21's unbounded layouts.

===============================  ============  ===========  ========  ==========
Path at SS                       Base, r21     Base, bound  ECO, r21  ECO, bound
===============================  ============  ===========  ========  ==========
``rst_core_n`` to the link side  +59.6 (flow)  +0.3         --        -0.6
``rst_link_n`` to the core side  +69.8 (flow)  +6.6         --        +6.7
WREADY fan-out                   +30.5         --           +26.0     +1.2
Worst setup                      +50.2         +0.3         +26.0     -0.6
===============================  ============  ===========  ========  ==========

The bounded tree's mean latency, some 60 ps later than the unbounded one's, comes off the
reset-pin crossings one for one, and the ECO revision's repair on the later tree left the
``rst_core_n`` crossing 0.6 ps short. The ECO revision would fail sign-off, so the base keeps
the unbounded tree of run r21, whose views fail their load as run r21 gives; that miss stands
in signoff/pending. A bound that keeps the views' latency range within the budgets and the
mean latency near release 1.1's 369 ps was not found in this run.

4. A bound of 58 ps
===================

The tree builder named about 58 ps as the bound that leaves it room, so the base was laid out
once more with ``cts_max_skew`` at 58.0 in a scratch copy of the flow (four threads), and read
by the flow's own timing, the clock-tree slew check in functional mode and the views load at
both corners in both modes. The results are given in the following table, in ps.

===============================  ============  ============  ============
Figure                           Unbounded     40 ps         58 ps
===============================  ============  ============  ============
Latency range at CTS             286 - 362     383 - 418     342 - 378
Mean core latency at CTS         330.5         389.9         348.3
Setup at SS (flow)               +33.0         +7.4          +43.6
Reset crossings (flow)           +59.6, +69.8  +10.9, +11.5  +43.6, +56.0
Hold at FF (flow)                +9.9          +10.5         +10.3
Worst clock-tree slew at SS      45.22         47.84         44.94
Views load                       fails         passes        passes
Model latency, ``clk_core``, SS  249 - 338     341 - 390     301 - 354
Model latency, ``clk_link``, SS  201 - 326     375 - 405     324 - 354
===============================  ============  ============  ============

The 58 ps bound meets the slew limit, keeps the reset crossings' margin and lets the views
load, so it is the base's next layout. The ECO script on it changed 2.72% of the base's 77,876 cells
(1,851 added, 121 resized, 144 moved, 263 removed), within the 3% goal but close to it, and
its own report gave +43.0 ps of setup at SS and +66.4 ps on the memory-port inputs. The sign-off command's slack and electrical checks (``--only
slack,electrical,clocks``, from a configuration in the build folder that names these layouts)
passed on both: the worst setup at SS is the ``rst_core_n`` crossing with +47.2 ps in the base
and +44.3 ps in the ECO revision, and hold at FF +10.2 ps in both. Their clock checks had not
ended when this record was written, and no whole run was made, so the committed scripts keep
the base unbounded until one is.

5. Not checked
==============

Both whole runs at 40 ps were stopped after the timing reports, so their other checks and the
project's own checks were not run on those layouts. The 58 ps layouts were read by the sign-off command's slack and electrical checks only. On ``csb_port-1200`` a bound of 60 ps gave the same tree as 40 ps (run r20).
