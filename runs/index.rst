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

===  =======  =======================  ========  ===  =====  ========  ===  ==========
Run  Commit   Stage reached            WNS       TNS  Hold   Overflow  DRC  Cell area
===  =======  =======================  ========  ===  =====  ========  ===  ==========
r01  --       synthesis                +12 est.  0    --     --        --   9,858 um2
r02  --       detailed placement       +35.2     0    -7.2   2 tracks  --   11,109 um2
r03  11a8c0f  detailed placement       +43.4     0    --     6 tracks  --   9,785 um2
r04  11a8c0f  routed, sign-off timing  +25.7     0    -59.0  0         0    9,785 um2
r05  077a778  whole sign-off, stopped  +39.1     0    -89.5  --        --   9,785 um2
===  =======  =======================  ========  ===  =====  ========  ===  ==========

Hold is the worst over both modes; in r04 and r05 it is in shift mode, and
functional hold met at every corner. The r01 and r02 netlists came from working-tree RTL between commits, so no
commit repeats them exactly; their records give the time of the RTL. Cell
area is the synthesized standard-cell area, but for r02, which gives it
after the scan swap.
