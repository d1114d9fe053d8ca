..
   ----------------------------------------------------------------------------
   index.rst : table of the layout runs
   ----------------------------------------------------------------------------

==========
Runs 
==========

Each run that decided something has a record beside this table. Slack is at
the slow corner, from the stage's own timing report, in ps. A dash marks a
figure that the stage does not give.

===  =======  ========================  ========  ======  =====  ========  ===  ==========
Run  Commit   Stage reached             WNS       TNS     Hold   Overflow  DRC  Cell area
===  =======  ========================  ========  ======  =====  ========  ===  ==========
r01  --       synthesis                 +12 est.  0       --     --        --   9,858 um2
r02  --       detailed placement        +35.2     0       -7.2   2 tracks  --   11,109 um2
r03  11a8c0f  detailed placement        +43.4     0       --     6 tracks  --   9,785 um2
r04  11a8c0f  routed, sign-off timing   +25.7     0       -59.0  0         0    9,785 um2
r05  077a778  whole sign-off, stopped   +39.1     0       -89.5  --        --   9,785 um2
r06  40dfb78  whole sign-off            -2,485    -4,960  +10.2  0         0    12,920 um2
r07  053a6d8  whole sign-off            +14.2     0       +7.9   0         0    13,177 um2
r08  38641be  ECO, whole sign-off       +16.9     0       +11.6  0         0    13,226 um2
r09  eefb397  whole sign-off, PASS      +14.6     0       +7.4   0         0    13,175 um2
r10  a1aa8a4  ECO, whole sign-off       +13.0     0       +11.9  0         0    13,224 um2
r11  8634c54  ECO, partial sign-off     +12.3     0       +11.9  --        --   --
r12  afae584  ECO, partial sign-off     +12.3     0       +11.9  --        --   --
r13  afae584  clean run, base, PASS     +14.6     0       +7.4   0         0    13,175 um2
r13  afae584  clean run, ECO, PASS      +12.3     0       +11.9  0         0    13,224 um2
r14  5206fde  what-if at 0.833 ns       -61.4     --      --     --        --   --
r15  41dafb4  1200, detailed placement  +40.8     0       --     --        --   11,431 um2
r16  41dafb4  1200, partial sign-off    +6.9      0       +9.5   0         0    --
r17  f17aaf6  1200, whole sign-off      +9.1      0       +9.8   0         0    13,057 um2
r18  5b17606  clean run, base, PASS     +14.6     0       +7.4   0         0    13,175 um2
r18  5b17606  clean run, ECO, PASS      +12.3     0       +11.9  0         0    13,224 um2
r18  5b17606  clean run, 1200, PASS     +12.2     0       +10.6  0         0    13,090 um2
r19  5b17606  release layouts read      --        --      --     --        --   --
r20  e03d5d4  tree attempts, routed     +33.0     0       +9.9   --        --   --
r21  3af65ed  whole sign-off, base      +50.2     0       +10.2  0         0    12,731 um2
r21  3af65ed  whole sign-off, ECO       +26.0     0       +10.2  0         0    12,751 um2
r21  3af65ed  whole sign-off, 1200      +10.0     0       +8.4   0         0    13,067 um2
r22  2912558  bounded base, ECO timing  -0.6      --      --     --        --   --
r23  40089fe  whole sign-off, base      +47.2     0       +10.2  0         0    12,871 um2
r23  40089fe  whole sign-off, ECO       +44.3     0       +10.2  0         0    12,977 um2
r24  255c27d  release run, base, PASS   +47.2     0       +10.2  0         0    12,871 um2
r24  255c27d  release run, ECO, PASS    +44.3     0       +10.2  0         0    12,977 um2
r24  255c27d  release run, 1200, PASS   +10.0     0       +8.4   0         0    13,067 um2
r25  0af5067  frame-number test         --        --      --     --        --   --
r26  e89df88  whole sign-off, base      +39.8     0       +10.2  0         0    12,890 um2
r26  e89df88  sign-off, ECO, PASS       +44.7     0       +10.2  0         0    12,997 um2
r27  0a150ca  release run, base, PASS   +39.8     0       +10.2  0         0    12,890 um2
r27  0a150ca  release run, ECO, PASS    +44.7     0       +10.2  0         0    12,997 um2
r27  0a150ca  release run, 1200, PASS   +10.0     0       +8.4   0         0    13,067 um2
r28  1854520  config-type test, RTL     --        --      --     --        --   --
r29  7d6f156  whole sign-off, base      +23.3     0       +10.2  0         0    12,908 um2
r29  7d6f156  whole sign-off, ECO       +45.6     0       +10.2  0         0    13,018 um2
r29  7d6f156  whole sign-off, 1200      +8.7      0       +8.4   0         0    13,085 um2
r30  01b99b0  release run, base, PASS   +23.3     0       +10.2  0         0    12,908 um2
r30  01b99b0  release run, ECO, PASS    +45.6     0       +10.2  0         0    13,018 um2
r30  01b99b0  release run, 1200, PASS   +8.7      0       +8.4   0         0    13,085 um2
r31  a259cff  sign-off, base, PASS      +23.3     0       +9.8   0         0    12,941 um2
r31  a259cff  sign-off, ECO, PASS       +38.8     0       +10.2  0         0    13,052 um2
r31  a259cff  sign-off, 1200, PASS      +9.2      0       +8.1   0         0    13,118 um2
r32  59423bd  release run, base, PASS   +23.3     0       +9.8   0         0    12,941 um2
r32  59423bd  release run, ECO, PASS    +38.8     0       +10.2  0         0    13,052 um2
r32  59423bd  release run, 1200, PASS   +9.2      0       +8.1   0         0    13,118 um2
===  =======  ========================  ========  ======  =====  ========  ===  ==========

Hold is the worst over both modes; in r04 and r05 it is in shift mode, and
functional hold met at every corner. From r06 on, WNS and hold are the
sign-off command's over both modes and every corner (r06's WNS is scan-shift
setup on the reset pins), DRC counts the deck's judged violations, and cell
area is the placed standard-cell area that the command reports; r08 is the
ECO revision built on the r07 base at the 515 ps budget. The r01 and r02 netlists came from working-tree RTL between commits, so no
commit repeats them exactly; their records give the time of the RTL. Cell
area is the synthesized standard-cell area, but for r02, which gives it
after the scan swap. Run r13 is the clean ``make signoff`` of release 1.0,
both revisions from one fresh clone. Run r14 times the release's routed ECO layout at the
1,200 MHz revision's 0.833 ns and 515 ps without laying it out again. Runs r15 to r17 are the
``csb_port-1200`` revision: r15 at detailed placement on the estimate with ideal clocks, r16
the sign-off command's slack and electrical checks on its first routed layout, r17 the whole
run on the patched layout. Run r18 is the clean run of release 1.1, all three revisions from
one fresh clone. Run r19 reads the release 1.1 layouts for the causes of the clock-tree slew misses, r20
lays out the clock-tree attempts from the released placements (its row gives the base's
chosen attempt on the flow's extraction), and r21 signs off each revision's release 1.2 layout
in a whole run of its own, on layouts that commit 3af65ed rebuilds byte for byte. Run r22
tries the 1,200 MHz revision's skew bound on the base and the ECO revision, whose sign-off
timing then misses by 0.6 ps in the ECO revision, which its WNS gives (+0.3 ps in the base). Run r23
signs off the base and the ECO revision in whole runs with the 58 ps bound that commit 40089fe
sets for the base, and run r24 is the release run of release 1.2, all three revisions from one
``make signoff`` of a fresh clone. Run r25 runs the directed frame-number test on the frozen
and the patched RTL and on the release 1.2 base and 1,200 MHz routed netlists, before the
frame-number ECO, and run r26 adds the ECO to the release base and signs off both databases
of release 1.3 in the work build, the base's verdict open only on its new goal's record. Run
r27 is the release run of release 1.3, all three revisions from one ``make signoff`` of a
fresh clone in the project's folder. Run r28 runs the configuration-type test on release 1.3's
RTL and on the RTL with both patches, before the configuration-type ECO, and run r29 adds that
ECO to release 1.3's base and to ``csb_port-1200``'s routed layout and signs off all three
databases of release 1.4 in the work build, the base's and ``csb_port-1200``'s verdicts failing
only the record of the figures that the ECO moved. Run r30 is the release run of release 1.4, all three
revisions from one ``make signoff`` of a fresh clone in the project's folder. Run r31 adds the replay ECO to release 1.4's base and to
``csb_port-1200``'s final layout and signs off all three databases of release 1.5 in the work
build. Run r32 is the release run of release 1.5, all three revisions from one ``make signoff`` of
a fresh clone in the project's folder.
