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
as it is wide. It is not signed off.

![Placed layout (run r03)](runs/r03_placement.png)

The specification is doc/spec.rst, the ports and registers doc/interface.rst,
the chip-level rules doc/integration.rst, the review of the plan
doc/design_review.rst and the protocol models doc/models.rst.

## Targets and results

The following table compares the specification's targets with the measured
figures. Each figure names the run that gave it; runs/index.rst lists the
runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock setup, SS with OCV | 1,066 MHz (0.938 ns) | +25.7 ps (sign-off timing, extracted) | r04 |
| Hold, func, every corner | at least 0 | +9.8 ps at FF | r04 |
| Hold, scan shift | at least 0 | -59.0 ps at SS on the reset pins (pending) | r04 |
| Link clock setup | 250 MHz | met in both modes | r04 |
| Memory-port budget, closed in the base | 420 ps and 515 ps | laid out against 515 ps; READY fan-out +133 ps at 515 ps | r03, r04 |
| Port-register skew | within 30 ps | 19.5 ps | r04 |
| Clock-pin slew at TT | at most 60 ps | 27.4 ps | r04 |
| Capture throughput | at least 72 Gb/s | 77.17 Gb/s (bench workload) | r05 |
| Size | about 50,000 cells, 20 SRAMs | 59,846 cells synthesized, 20 SRAMs | r03 |
| SLVT share | at most 28% of cells | 0% | r04 |
| Outline | strip about 4:1, 48% start | 3.91:1, 48.0% at the floorplan | r03 |
| Routing layers | M1 to M7 | M1 to M7, 0 overflow, 0 router violations | r04 |
| Static IR drop | 3% per rail | 1.01% VDD, 0.95% VSS (estimate) | r05 |
| Coverage | 90% of lines and branches | 99.3% and 98.1% | r05 |
| Sign-off | SIGNOFF PASS | not reached; see signoff/pending | r05 |

## Status

The design is not signed off. Closed: the specification, interface and
review table; the Murphi models (`make model`, outside CI); the RTL of every
unit at full size; the self-checking bench, whose eleven runs pass with
coverage and mutants passing; synthesis; floorplan, scan, power grid and
placement; clock trees, routing with no overflow or router violation, and
the GDS merge; functional timing at every corner.

Open, each with its figure in signoff/pending: hold in scan shift on the
two reset pins; LVS, DRC and the routing check, which the first whole
sign-off run (r05) did not finish on one database; the crossings entry fixed
after r05; the project's scan-shift and four-state checks on the routed
netlist. The RTL is not frozen yet, and the ECO revision is not built.

## Building and testing

The test command, which CI runs, is

    make -j3 --output-sync=target test

It runs the sign-off command's lock, design, bench and mutant checks, the
flow through detailed placement, the floorplan check, the equivalence check
of the placed netlist against the RTL, and the early sign-off of the placed
DEF. `make signoff` runs the whole sign-off; `make model` runs the protocol
models; `make checks` runs the project's own checks (scan shift, unknown
outputs, SLVT share) on the placed design.

Build results go to `build/`, which may be a link to a cache folder.

## Tools

The project needs the `signoff` command (sign-off, version 1.6d), OpenROAD,
Verilator, Yosys with read_slang, KLayout, and rumur for the models. The
synthesis, layout, simulation and equivalence tools, their versions and the
steps each runs are listed in tools/README.rst. The ASAP7 kit and its flow
platform are used in place; no kit file is copied into the repository.
