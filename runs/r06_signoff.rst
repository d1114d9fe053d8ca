..
   ----------------------------------------------------------------------------
   r06_signoff.rst : whole sign-off on one routed database
   ----------------------------------------------------------------------------

=====================================
Run r06, whole sign-off, one database
=====================================

1. What was run
===============

``make signoff`` at commit 40dfb78. The flow rebuilt the layout from the
netlist to GDS in about four minutes at eight threads, after the reset
constraints of commit 7f86f9d, and ``signoff run signoff/csb_port.toml`` then
read that one database from 00:29 to 01:43. Nothing rewrote the layout during
the run. The timing sessions read the constraints at 00:56; the constraint
files were edited for the next run at about 01:00, so the exception and SDC
checks judged the files of commit 7f86f9d, as the slack check did.

The project's own checks ran after the command, but on a layout that the same
make call rebuilt at 01:36 from the edited constraints, which is the layout of
run r07. Their results are given with run r07.

2. Verdicts
===========

The verdict was SIGNOFF FAIL, with 20 checks passed. The checks that failed
are given in the following table.

============  ==========================================================
Check         Lines of the report
============  ==========================================================
slack         ``setup/shift/SS``: -2.485 ns, rst_link_n to
              u_rst_link_in_core.first_stage; 2 of 41,368 endpoints
exceptions    ``reasons``: 2 of 8 exceptions have no reason,
              set_false_path at crossings.tcl lines 25 and 41
record        runs/signoff.csv has no row for csb_port
crossings,    only ``pending/*``: nothing failed under the rows of
routing,      earlier runs
drc, lvs,
electrical,
goals
============  ==========================================================

Every other check passed: bench, coverage (99.3% of lines, 98.1% of
branches), mutants (90% and 85%), gatesim, equiv, rtl, structure, size,
placement, macros, grid, power (121.4 mW), ir (1.01%), parasitics, corners,
clocks, sdc and constrained. Routing read 0 violations, and DRC 0 violations
besides 77,083 markers in 13 rules that stock blocks break too. LVS passed
with the SRAMs as black boxes.

3. Figures
==========

The run's timing is given in the following table, in ps.

============  ======  ======  ======
Check         SS      TT      FF
============  ======  ======  ======
func setup    +39.3   +151.3  +212.0
func hold     +31.8   +18.9   +10.2
shift setup   -2,485  -2,379  -2,318
shift hold    +31.8   +18.9   +10.2
============  ======  ======  ======

Clock skew was 32.6 ps, port-register skew 19.1 ps and clock-pin slew
26.1 ps. The mean ``clk_core`` arrival was 340, 256 and 207 ps at SS, TT and
FF. The layout had 79,715 placed cells in 12,920 um2 at 50.9% utilization,
849,723 um of signal wire and no SLVT cell.

4. Causes and fixes
===================

The constraints of commit 7f86f9d put each reset pin's first stage in the
other domain among the synchronizer inputs of crossings.tcl, which both modes
source. That cured the hold misses of run r04, but in scan shift the reset
pins carry the 3 ns port budget, which no one-period bound can hold. Commit
b2b257e moves the reset crossings into the mode files. The functional mode
keeps the bound and drops hold, and scan shift keeps the scan clock's setup
check and drops hold only. A trial on the layout of run r07 with those paths
timed as synchronous in scan shift missed hold by 83 ps at SS, from the skew
between the two trees and the derates on both, so hold stays unchecked there.

The two reasons were comments right above each exception, after a bound with
its own comment. Commit 053a6d8 gives both hold exceptions their reason as
``-comment``.

The record check needs a first run with ``--record``, which run r07 is.
