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

![Routed base revision, cells by unit and pins by interface (run r13)](runs/r13_base_small.png)

**Release 1.1** adds `csb_port-1200` beside the two revisions of release 1.0
(commit afae584), whose RTL and scripts it leaves as they were. In the
release run r18, a fresh clone of commit 5b17606, `make signoff` rebuilt the
base and the ECO revision byte for byte as released and signed them off
again, and the 1,200 MHz revision's sign-off and checks ran beside it in the
same clone and build folder, because the make takes the revisions one after
another and the third would have taken some 70 minutes more. All three gave
SIGNOFF PASS. The release notes are in
doc/integration.rst, section 11.

The specification is doc/spec.rst, the ports and registers doc/interface.rst,
the chip-level rules and release notes doc/integration.rst, the review of the
plan doc/design_review.rst, the protocol models doc/models.rst and the ECO
revision note doc/eco.rst. The RTL is frozen at commit 29e6414. The 1,200 MHz
revision builds from a copy of it with the patch in rtl_1200/ applied.

## Targets and results

The following table compares the specification's targets with the measured
figures: the base and ECO revisions from the release 1.0 run r13 (commit
afae584), whose figures the release 1.1 run r18 repeated exactly, and
`csb_port-1200` from run r18 (commit 5b17606). runs/index.rst lists every run. Timing is the sign-off command's, on
extracted parasitics with 5% OCV.

| Target | Specification | Base revision | ECO revision | csb_port-1200 |
|---|---|---|---|---|
| Core clock setup, SS | 1,066 MHz (0.938 ns); 1,200 MHz (0.833 ns) for csb_port-1200 | +14.6 ps | +12.3 ps | +12.2 ps |
| Hold, both modes, every corner | at least 0 | +7.4 ps at FF | +11.9 ps at FF | +10.6 ps at FF |
| Link clock setup | 250 MHz | met in both modes | met in both modes | met in both modes |
| Scan shift setup, SS | 100 MHz | +659.0 ps | +659.0 ps | +504.2 ps |
| Memory-port budget | 420 ps base, 515 ps ECO and csb_port-1200 | met at 420 ps, +138.8 ps worst | met at 515 ps, +43.6 ps worst | met at 515 ps, +21.8 ps worst (ARREADY fan-out) |
| Port-register skew | within 30 ps | 22.4 ps | 22.2 ps | 15.8 ps |
| Clock-pin slew at TT | at most 60 ps | 31.7 ps | 32.5 ps | 28.2 ps |
| Clock-tree slew, every pin, corner and mode | at most 50 ps | **missed: 71.9, 63.7, 61.4 ps at SS, TT, FF in both modes; 21 pins over at SS** | **missed: 71.9, 63.7, 61.4 ps; 21 pins over at SS** | **missed: 53.5, 51.3, 51.1 ps; 6 pins over at SS** |
| ECO change | at most 3% of cells | | 1.71% (991 added, 151 resized, 262 moved; 2.27% with 458 removed) | |
| ECO clock tree, macros, other pins | unchanged | | unchanged, frozen check | |
| Capture throughput | at least 72 Gb/s | 77.17 Gb/s (bench workload) | same RTL | 86.79 Gb/s at 0.833 ns |
| Size | about 50,000 cells, 20 SRAMs | 59,826 cells synthesized, 20 SRAMs | same netlist logic | 59,820 cells from the patched RTL |
| SLVT share | at most 28% of cells | 0% | 0% | 0% |
| Outline | strip about 4:1, 48% start | 3.91:1, 48.0% at the floorplan, 51.3% routed | same outline, 51.4% routed | same outline, 47.99% at the floorplan, 51.2% routed |
| Die area | at most 76,000 um2 | 75,537.5 um2 | 75,537.5 um2 | 75,537.5 um2 |
| Routing layers | M1 to M7 | 0 violations | 0 violations | 0 violations |
| Static IR drop | 3% per rail | 1.19% (estimate) | 1.18% (estimate) | 1.09% (estimate) |
| Coverage | 90% of lines and branches | 99.3% and 98.1% | same bench | 99.2% and 97.8% |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (r13, r18) | SIGNOFF PASS (r13, r18) | SIGNOFF PASS (r17, r18) |

IR drop and every path through an SRAM rest on the SRAMs' typical-only views
and stated power, so those figures are estimates. The clock-tree slew is
measured by the project's own check (scripts/clock_slew.tcl), which this
release adds. 
## Status

All three revisions are routed to GDS and signed off by `signoff` from one
clean clone at commit 5b17606 (run r18), the base and the ECO revision as in
release 1.0 and `csb_port-1200` for the first time in run r17. The project's
scan-shift, four-state and SLVT checks pass on all three routed netlists. The
new clock-tree slew check fails on all three, so `make signoff` exits with an
error, and signoff/pending lists the misses with their figures and pins:

- In the released base and ECO revisions, 21 clock-tree pins are over the
  50 ps limit at SS (worst 71.9 ps at an SRAM's clock buffer). Their fix is a
  job of its own, because those revisions stay as released.
- In `csb_port-1200`, 6 pins of one gated branch are over it at SS (worst
  53.5 ps) after three tries: sizing the tree's buffers after the tree and on
  extracted wires, and repeaters on long clock wires, which cost setup.
- In `csb_port-1200` the units are not held to the floorplan's regions. Five
  tries at holding the capture units in the west band cost 44 to 502 ps of
  setup at 0.833 ns (run r15), so the units are placed freely.

The other known weaknesses are the following.

- The frozen RTL of the base and ECO revisions takes a frame number when an
  FS is offered, so a link reset before the FS reaches the link FIFO leaves a
  gap in the numbers. The testbench meets that window only at 0.833 ns, and
  `csb_port-1200` carries the fix. An FS that reached the FIFO and is emptied
  by the reset keeps its number in every revision.
- The reset crossings from `rst_core_n` have the least setup slack in the
  base (+14.6 ps) and the ECO revision (+12.3 ps), because their fixed 938 ps
  bound counts the reset input delay from the mean clock arrival. In
  `csb_port-1200` they keep +46.6 ps, and its least setup slack, +12.2 ps
  at SS, is on a capture unit's clock-gate enable.
- The base's read-return inputs have 8.0 ps of hold at FF through the timing
  model, and the camera inputs of `csb_port-1200` 1.1 ps.
- The scan-shift hold check into the other domain's reset synchronizer is
  waived, with its reason in constraints/shift.sdc.

## Building and testing

The test command, which CI runs, is

    make -j3 --output-sync=target test

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through detailed placement, the floorplan check, the
equivalence check of the placed netlist against the RTL, the early sign-off
of the placed DEF against both released revisions' constraints and budgets,
and for `csb_port-1200` its flow through detailed placement, its floorplan
check and its early sign-off. `make signoff` rebuilds all three revisions to
GDS and runs the sign-off command and the project's own checks (scan shift,
unknown outputs, SLVT share, clock-tree slew, and at 1,200 MHz the
memory-port paths) on each. `make signoff-base`, `make signoff-eco` and `make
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
