# csb_port, the camera speed-bridge port

`csb_port` takes four CSI-2 cameras at line rate, stores their frames in an
external frame memory over two 256-bit AXI4 channels, and replays them to a
hardware emulator at the emulated line time over a 250 MHz link. Each capture
unit checks the header ECC and the payload CRC-16 and writes lines into a
16-bank line store; a spill mover copies finished lines to the frame memory
and reads frames back; a re-pacer regenerates frame and line packets with
fresh ECC and contiguous frame numbers, interleaves channels by line, and
drops whole frames when the memory falls behind. The block is one flat
ASAP7 level at 1,066 MHz with 20 SRAMs, in a strip about four times as tall
as it is wide. The base revision is signed off (run r09). The ECO revision,
which moves the AXI4 read-return pins and raises the memory-port budget, is
not signed off yet: its whole run (r10) failed one slew item, whose fix
passed the timing, electrical and frozen checks in run r11, and the whole run
on the fixed revision is still to be made.

![Routed layout of the base revision (run r07)](runs/r07_routed.png)

The specification is doc/spec.rst, the ports and registers doc/interface.rst,
the chip-level rules doc/integration.rst, the review of the plan
doc/design_review.rst, the protocol models doc/models.rst and the ECO
revision note doc/eco.rst. The RTL is frozen at commit 29e6414.

## Targets and results

The following table compares the specification's targets with the measured
figures. Each figure names the run that gave it; runs/index.rst lists the
runs. Timing is the sign-off command's, on extracted parasitics with 5% OCV.

| Target | Specification | Base revision | ECO revision |
|---|---|---|---|
| Core clock setup, SS | 1,066 MHz (0.938 ns) | +14.6 ps (r09) | +12.3 ps (r11) |
| Hold, both modes, every corner | at least 0 | +7.4 ps at FF (r09) | +11.9 ps at FF (r11) |
| Link clock setup | 250 MHz | met in both modes (r09) | met in both modes (r11) |
| Scan shift setup, SS | 100 MHz | +659.0 ps (r09) | +659.0 ps (r11) |
| Memory-port budget | 420 ps base, 515 ps ECO | met at 420 ps, +138.8 ps worst (r09) | met at 515 ps, +43.6 ps worst (r11) |
| Port-register skew | within 30 ps | 22.4 ps (r09) | 22.2 ps (r10) |
| Clock-pin slew at TT | at most 60 ps | 31.7 ps (r09) | 32.5 ps (r10) |
| ECO change | at most 3% of cells | | 1.72% (997 added, 151 resized, 262 moved, r11) |
| ECO clock tree, macros, other pins | unchanged | | unchanged, frozen check (r11) |
| Capture throughput | at least 72 Gb/s | 77.17 Gb/s (bench workload, r09) | same RTL |
| Size | about 50,000 cells, 20 SRAMs | 59,826 cells synthesized, 20 SRAMs (r09) | same netlist logic |
| SLVT share | at most 28% of cells | 0% (r09) | 0% (r11) |
| Outline | strip about 4:1, 48% start | 3.91:1, 48.0% at the floorplan, 51.3% routed (r09) | same outline |
| Routing layers | M1 to M7 | 0 violations (r09) | 0 violations (r10) |
| Static IR drop | 3% per rail | 1.19% (r09, estimate) | 1.18% (r10, estimate) |
| Coverage | 90% of lines and branches | 99.3% and 98.1% (r09) | same bench |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (r09) | SIGNOFF FAIL on one slew item (r10); fixed, r11 partial run passes |

IR drop and every path through an SRAM rest on the SRAMs' typical-only views
and stated power, so those figures are estimates.

## Status

Both revisions are routed to GDS. The base is signed off by `signoff`
(SIGNOFF PASS, run r09), and the project's scan-shift, four-state and SLVT
checks pass on both routed netlists. The ECO revision passed every check of
its whole run (r10) but the slew on two pins of one moved net; the fixed
revision passed slack, electrical and frozen (r11), and its whole run is the
one row of signoff/pending.

Open weaknesses: the reset crossing from `rst_core_n` has only 14.6 ps at SS
in the base, because its bound counts the reset input delay from the mean
clock arrival; most cells are RVT although the plan names LVT flip-flops;
the scan-shift hold check into the other domain's reset synchronizer is
waived, with its reason in constraints/shift.sdc.

## Building and testing

The test command, which CI runs, is

    make -j3 --output-sync=target test

It runs the sign-off command's lock, design, bench and mutant checks, the
flow through detailed placement, the floorplan check, the equivalence check
of the placed netlist against the RTL, and the early sign-off of the placed
DEF. `make signoff` rebuilds both revisions to GDS and runs the sign-off
command and the project's own checks (scan shift, unknown outputs, SLVT
share) on each; `make signoff-base` and `make signoff-eco` run one revision.
`make eco` builds the ECO revision on the base's routed database, `make
views` and `make eco-views` write the hand-off views (GDS, LEF, Liberty,
netlist, SPEF, SDC), and `make model` runs the protocol models.

Build results go to `build/`, which may be a link to a cache folder.

## Tools

The project needs the `signoff` command (sign-off, version 1.6d), OpenROAD,
Verilator, Yosys with read_slang, KLayout, and rumur for the models. The
synthesis, layout, simulation and equivalence tools, their versions and the
steps each runs are listed in tools/README.rst. The ASAP7 kit and its flow
platform are used in place; no kit file is copied into the repository.
