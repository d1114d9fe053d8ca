# csb_port, the camera speed-bridge port

`csb_port` takes four CSI-2 cameras at line rate, stores their frames in an
external frame memory over two 256-bit AXI4 channels, and replays them to a
hardware emulator at the emulated line time over a 250 MHz link. Each capture
unit checks the header ECC and the payload CRC-16 and writes lines into a
16-bank line store. A spill mover copies finished lines to the frame memory
and reads frames back, and a re-pacer regenerates frame and line packets with
fresh ECC and contiguous frame numbers, interleaves channels by line, and
drops whole frames when the memory falls behind. The block is one flat ASAP7
level at 1,066 MHz with 20 SRAMs, in a strip about four times as tall as it
is wide. It comes in two revisions: the base, and an ECO revision that moves
the AXI4 read-return pins to the northern half of the east edge and raises
the memory-port budget from 420 to 515 ps.

![Routed base revision, cells by unit and pins by interface (run r13)](runs/r13_base_small.png)

**Release 1.0** is commit afae584. One `make signoff` from a clean checkout
of that commit (run r13) gave SIGNOFF PASS for both revisions, and the
project's own checks passed on both layouts. Later commits change only
documents, run records, pictures and the scripts that read the views, so
`make signoff` rebuilds the same layouts from them. The release notes are in
doc/integration.rst, section 11.

The specification is doc/spec.rst, the ports and registers doc/interface.rst,
the chip-level rules and release notes doc/integration.rst, the review of the
plan doc/design_review.rst, the protocol models doc/models.rst and the ECO
revision note doc/eco.rst. The RTL is frozen at commit 29e6414.

## Targets and results

The following table compares the specification's targets with the measured
figures of the release run r13 (commit afae584) for both revisions;
runs/index.rst lists every run. Timing is the sign-off command's, on
extracted parasitics with 5% OCV.

| Target | Specification | Base revision | ECO revision |
|---|---|---|---|
| Core clock setup, SS | 1,066 MHz (0.938 ns) | +14.6 ps | +12.3 ps |
| Hold, both modes, every corner | at least 0 | +7.4 ps at FF | +11.9 ps at FF |
| Link clock setup | 250 MHz | met in both modes | met in both modes |
| Scan shift setup, SS | 100 MHz | +659.0 ps | +659.0 ps |
| Memory-port budget | 420 ps base, 515 ps ECO | met at 420 ps, +138.8 ps worst | met at 515 ps, +43.6 ps worst |
| Port-register skew | within 30 ps | 22.4 ps | 22.2 ps |
| Clock-pin slew at TT | at most 60 ps | 31.7 ps | 32.5 ps |
| ECO change | at most 3% of cells | | 1.71% (991 added, 151 resized, 262 moved; 2.27% with 458 removed) |
| ECO clock tree, macros, other pins | unchanged | | unchanged, frozen check |
| Capture throughput | at least 72 Gb/s | 77.17 Gb/s (bench workload) | same RTL |
| Size | about 50,000 cells, 20 SRAMs | 59,826 cells synthesized, 20 SRAMs | same netlist logic |
| SLVT share | at most 28% of cells | 0% | 0% |
| Outline | strip about 4:1, 48% start | 3.91:1, 48.0% at the floorplan, 51.3% routed | same outline, 51.4% routed |
| Die area | at most 76,000 um2 | 75,537.5 um2 | 75,537.5 um2 |
| Routing layers | M1 to M7 | 0 violations | 0 violations |
| Static IR drop | 3% per rail | 1.19% (estimate) | 1.18% (estimate) |
| Coverage | 90% of lines and branches | 99.3% and 98.1% | same bench |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

IR drop and every path through an SRAM rest on the SRAMs' typical-only views
and stated power, so those figures are estimates.

## Status

Both revisions are routed to GDS and signed off by `signoff` from one
clean `make signoff` (run r13, commit afae584), and the project's scan-shift,
four-state and SLVT checks pass on both routed netlists. signoff/pending is
empty. The hand-off views of both revisions are built by `make views` and
`make eco-views` and read back as the chip would by `make views-load` and
`make eco-views-load`. Nothing is open.

The known weaknesses are the following.

- The reset crossing from `rst_core_n` has only 14.6 ps at SS in the base
  (12.3 ps in the ECO), because its bound counts the reset input delay from
  the mean clock arrival.
- The base's read-return inputs have 8.0 ps of hold at FF through the timing
  model.
- The units are not held to the floorplan's regions, and the capture units
  spread into the south zone and the east band.
- The scan-shift hold check into the other domain's reset synchronizer is
  waived, with its reason in constraints/shift.sdc.

## Building and testing

The test command, which CI runs, is

    make -j3 --output-sync=target test

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through detailed placement, the floorplan check, the
equivalence check of the placed netlist against the RTL, and the early
sign-off of the placed DEF against both revisions' constraints and budgets.
`make signoff` rebuilds both revisions to GDS and runs the sign-off command
and the project's own checks (scan shift, unknown outputs, SLVT share) on
each. `make signoff-base` and `make signoff-eco` run one revision.
`make eco` builds the ECO revision on the base's routed database, `make
views` and `make eco-views` write the hand-off views (GDS, LEF, Liberty,
netlist, SPEF, SDC), `make views-load` and `make eco-views-load` read them
back as the chip would, `make pictures` draws both layouts, and `make model`
runs the protocol models.

Build results go to `build/`, which may be a link to a cache folder.

## Tools

The project needs the `signoff` command (sign-off, version 1.6d), OpenROAD,
Verilator, Yosys with read_slang, KLayout, and rumur for the models. The
synthesis, layout, simulation and equivalence tools, their versions and the
steps each runs are listed in tools/README.rst. The ASAP7 kit and its flow
platform are used in place; no kit file is copied into the repository.
