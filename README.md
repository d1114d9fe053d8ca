# csb_port, the camera speed-bridge port

`csb_port` takes four CSI-2 cameras at line rate, stores their frames in an
external frame memory over two 256-bit AXI4 channels, and replays them to a
hardware emulator at the emulated line time over a 250 MHz link. Each capture
unit checks the header ECC and the payload CRC-16 and writes lines into a
16-bank line store. A spill mover copies finished lines to the frame memory
and reads frames back, and a re-pacer regenerates frame and line packets with
fresh ECC and contiguous frame numbers, interleaves channels by line, and
drops whole frames when the memory falls behind. The block is one flat ASAP7
level with 20 SRAMs, in a strip about four times as tall as it is wide. It
comes in three revisions: the base at 1,066 MHz, an ECO revision that moves
the AXI4 read-return pins to the northern half of the east edge and raises
the memory-port budget from 420 to 515 ps, and `csb_port-1200`, laid out
afresh at 1,200 MHz for the 9,600 MT/s frame memory with the ECO revision's
pins and budget.

![Routed base revision, cells by unit and pins by interface (run r24)](runs/r24_base_small.png)

**Release 1.2** is signed off at commit 255c27d; the commits after it change
only the run records and documents. It rebuilds the clock trees of all three
revisions, so that every pin of both trees keeps the 50 ps clock-path slew
limit at SS, TT and FF in both modes. The base and the ECO revision keep the
frozen RTL, netlist, floorplan and placement of release 1.0 and are laid out
again from the clock tree on, with the tree held to 58 ps of skew, and the
ECO script runs unchanged on the new base. `csb_port-1200` keeps its RTL
patch and netlist, and its tree is held to 40 ps. One `make signoff` of a
fresh clone of commit 255c27d with an empty build folder gave SIGNOFF PASS
for all three revisions, and every one of the project's own sign-off checks
passed (run r24: 2 hours 57 minutes 50 seconds of wall time, 38.0 GB of
peak memory). Release 1.0 is commit afae584 and release 1.1 commit 5b17606,
and each still builds its revisions from its own commit. The
release notes are in doc/integration.rst, section 11.

The specification is doc/spec.rst, the ports and registers doc/interface.rst,
the chip-level rules and release notes doc/integration.rst, the review of the
plan doc/design_review.rst, the protocol models doc/models.rst and the ECO
revision note doc/eco.rst. The RTL is frozen at commit 29e6414. The 1,200 MHz
revision builds from a copy of it with the patch in rtl_1200/ applied.

## Targets and results

The following table compares the specification's targets with the figures of
the release run of release 1.2 (run r24, commit 255c27d). runs/index.rst
lists every run. Timing is the sign-off command's, on extracted parasitics
with 5% OCV.

| Target | Specification | Base revision | ECO revision | csb_port-1200 |
|---|---|---|---|---|
| Core clock setup, SS | 1,066 MHz (0.938 ns); 1,200 MHz (0.833 ns) for csb_port-1200 | +47.2 ps (reset crossing) | +44.3 ps (reset crossing) | +10.0 ps |
| Hold, both modes, every corner | at least 0 | +10.2 ps at FF | +10.2 ps at FF | +8.4 ps at FF |
| Link clock setup | 250 MHz | met in both modes | met in both modes | met in both modes |
| Scan shift setup, SS | 100 MHz | +654.1 ps | +654.0 ps | +507.5 ps |
| Memory-port budget | 420 ps base, 515 ps ECO and csb_port-1200 | met at 420 ps, +164.1 ps worst (ARREADY fan-out) | met at 515 ps, +62.9 ps worst (ARREADY fan-out) | met at 515 ps, +13.0 ps worst (ARREADY fan-out) |
| Port-register skew | within 30 ps | 19.3 ps | 19.7 ps | 12.9 ps |
| Clock-pin slew at TT | at most 60 ps | 29.8 ps | 30.3 ps | 27.3 ps |
| Clock-tree slew, every pin, corner and mode | at most 50 ps | 41.9, 36.6, 34.6 ps at SS, TT, FF, 0 pins over | 42.2, 36.9, 35.0 ps, 0 pins over | 46.2, 41.5, 39.9 ps, 0 pins over |
| ECO change | at most 3% of cells | | 2.72% (1,851 added, 121 resized, 144 moved; 3.05% with 263 removed) | |
| ECO clock tree, macros, other pins | unchanged | | unchanged, frozen check | |
| Capture throughput | at least 72 Gb/s | 77.17 Gb/s (bench workload) | same RTL | 86.79 Gb/s at 0.833 ns |
| Size | about 50,000 cells, 20 SRAMs | 59,826 cells synthesized, 20 SRAMs | same netlist logic | 59,820 cells from the patched RTL |
| SLVT share | at most 28% of cells | 0% | 0% | 0% |
| Outline | strip about 4:1, 48% start | 3.91:1, 48.0% at the floorplan, 50.9% routed | same outline, 51.0% routed | same outline, 47.99% at the floorplan, 51.1% routed |
| Die area | at most 76,000 um2 | 75,537.5 um2 | 75,537.5 um2 | 75,537.5 um2 |
| Routing layers | M1 to M7 | 0 violations | 0 violations | 0 violations |
| Static IR drop | 3% per rail | 1.01% (estimate) | 1.01% (estimate) | 1.18% (estimate) |
| Coverage | 90% of lines and branches | 99.3% and 98.1% | same bench | 99.2% and 97.8% |
| Hand-off views | load as the chip reads them | pass, SS and FF, both modes | pass | pass |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (r24) | SIGNOFF PASS (r24) | SIGNOFF PASS (r24) |

IR drop and every path through an SRAM rest on the SRAMs' typical-only views
and stated power, so those figures are estimates. The clock-tree slew is
measured by the project's own check (scripts/clock_slew.tcl) on its own
extraction of the routed layout.

## Status

Each revision is routed to GDS and passes the sign-off command and the
project's own checks (scan shift, four-state, SLVT share, clock-tree slew,
and the memory-port paths at 1,200 MHz) in the release run r24, one `make
signoff` from a fresh clone. The clock-tree stage keeps the SRAM clock pins
on the tree as sinks, splits each clock gate whose registers spread over more
than 100 um into one gate for each cluster of at most 60 um, and holds the
tree to 58 ps of skew in the base and the ECO revision and to 40 ps in
`csb_port-1200` (runs r19 to r24, specification section 7.6). The hand-off
views of all three revisions load as the chip reads them. The following items
are open.

- In `csb_port-1200` the units are not held to the floorplan's regions
  (signoff/pending, `unit_regions`). Five tries at holding the capture units
  in the west band cost 44 to 502 ps of setup at 0.833 ns (run r15), so the
  units are placed freely.
- The release run's clone lay outside the project's own folder, so the
  sign-off command found no lock to compare and its lock check was not
  applicable in that run. The lock check of the same commit passed in the
  project's folder (`signoff run --only lock`, run r24) and passes in CI.

The known weaknesses are the following.

- The release 1.2 trees are earlier than those of release 1.1 (mean latency
  340 ps in the base against 369 ps), so a chip balanced to the release 1.1
  views must be balanced again to the release 1.2 views.
- Every path into and out of the SRAMs and register files rests on their
  typical-only views.
- The ECO revision's change is 2.72% of the base's cells, near the 3% goal;
  on the unbounded tree of run r21 it was 1.41%.
- The split cuts a gate's registers along one side only, so a cluster can be
  some 90 um wide, and a copy that falls on an SRAM is moved up to 21 um off
  its cluster's middle. The trees meet the slew limit with these as they are.
- The frozen RTL of the base and ECO revisions takes a frame number when an
  FS is offered, so a link reset before the FS reaches the link FIFO leaves a
  gap in the numbers. `csb_port-1200` carries the fix. An FS that reached
  the FIFO and is emptied by the reset keeps its number in every revision.
- The flow's own equivalence checker ended inconclusive on run r21's routed
  netlists with split clock gates (`make equivalence-eco`, which proved
  release 1.0's ECO netlist), and was not run on the release 1.2 netlists.
  The sign-off command's equiv and rtl checks prove every routed netlist.
- The scan-shift hold check into the other domain's reset synchronizer is
  waived, with its reason in constraints/shift.sdc.

## Building and testing

The test command, which CI runs, is the following; a fresh clone ran it in
14 minutes 25 seconds on an otherwise idle machine (run r24).

    make -j3 --output-sync=target test

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through detailed placement, the floorplan check, the
equivalence check of the placed netlist against the RTL, the early sign-off
of the placed DEF against both released revisions' constraints and budgets,
and for `csb_port-1200` its flow through detailed placement, its floorplan
check and its early sign-off. `make signoff` rebuilds all three revisions to
GDS and runs the sign-off command and the project's own checks (scan shift,
unknown outputs, SLVT share, clock-tree slew, and at 1,200 MHz the
memory-port paths) on each, in two lanes side by side: the base and then the
ECO revision on cores 0 to 6, and `csb_port-1200` on cores 7 to 14, each
sign-off run with 7 jobs (BASE_CPUS, GRADE_CPUS and SIGNOFF_JOBS set them);
from a fresh clone it took 2 hours 58 minutes and at most 38.0 GB of memory
(run r24). `make signoff-base`, `make signoff-eco` and `make
signoff-1200` run one revision. `make eco` builds the ECO revision on the
base's routed database, `make grade-final` lays out `csb_port-1200`, `make
views`, `make eco-views` and `make views-1200` write the hand-off views (GDS,
LEF, Liberty, netlist, SPEF, SDC), `make views-load`, `make eco-views-load`
and `make views-1200-load` read them back as the chip would, `make pictures`
and `make pictures-1200` draw the layouts, and `make model` runs the protocol
models.

Build results go to `build/`, which may be a link to a cache folder.

## Tools

The project needs the `signoff` command (sign-off, version 1.6d), OpenROAD,
Verilator, Yosys with read_slang, KLayout, and rumur for the models. The
synthesis, layout, simulation and equivalence tools, their versions and the
steps each runs are listed in tools/README.rst. The ASAP7 kit and its flow
platform are used in place; no kit file is copied into the repository.
