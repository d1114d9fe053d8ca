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
| Core clock, SS with OCV | 1,066 MHz (0.938 ns) | placed, ideal clocks: WNS +43.4 ps | r03 |
| Link clock | 250 MHz | placed, ideal clocks: WNS +1,423 ps | r03 |
| Memory-port budget, closed in the base | 420 ps and 515 ps | placed against 515 ps: met | r03 |
| Camera input budget | 330 ps | placed: met | r03 |
| Capture throughput | at least 72 Gb/s | 77.17 Gb/s (bench workload) | bench at 2210cf7 |
| Size | about 50,000 cells, 20 SRAMs | 59,846 cells, 20 SRAMs | r03 synthesis |
| SLVT share | at most 28% of cells | 0% | r03 |
| Outline | strip about 4:1, 48% start | 3.91:1, 48.0% at the floorplan | r03 |
| Routing layers | M1 to M7 | not routed yet | |
| Static IR drop | 3% per rail | not measured yet | |
| Sign-off | SIGNOFF PASS | not run on a routed layout | |

## Status

Closed: the specification, interface and review table; the Murphi models
(`make model`, outside CI); the RTL of every unit at full size; the
self-checking bench, whose eleven runs pass with mutants passing; synthesis;
floorplan, scan, power grid and placement, whose timing at SS meets the 5%
goal; the floorplan and scan check; equivalence of the placed netlist.

Open: the clock trees, routing, GDS and the whole sign-off run; coverage in
CI; the reset release rule of the interface, which holds from the fourth edge
after the port changes; the items in signoff/pending.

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
