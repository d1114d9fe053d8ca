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

![Routed base revision, cells by unit and pins by interface (run r26)](runs/r26_base_small.png)

**Release 1.3** is signed off at commit 0a150ca (run r27): one `make
signoff` of a fresh clone gave SIGNOFF PASS for all three revisions. It
gives the frame number back after a link reset in the base and ECO
databases: a link reset between an FS offer and that FS beat's write into
the link FIFO no longer leaves a gap in the numbers on the link. The fix is
the RTL patch in eco/, which `csb_port-1200` has carried since release 1.1
and which is now the function of every revision. The base and ECO databases
get it as a functional ECO, a script on the routed base of release 1.2
(eco/frame_number.tcl) that adds 138 cells (0.18%) with the clock tree
frozen, and the pin ECO runs unchanged on the new base (2.74%). A directed
test, which puts a link reset in each cycle around an FS offer with the link
FIFO free, full and behind a configuration response, fails on the release
1.2 RTL and routed base and passes on the patched RTL and on both new routed
netlists (runs r25 and r26).

Release 1.2 is signed off at commit 255c27d (run r24), release 1.1 is
commit 5b17606 and release 1.0 commit afae584, and each still builds its
revisions from its own commit. The release notes are in
doc/integration.rst, section 11.

The specification is doc/spec.rst, the ports and registers doc/interface.rst,
the chip-level rules and release notes doc/integration.rst, the review of the
plan doc/design_review.rst, the protocol models doc/models.rst and the ECO
note doc/eco.rst. The RTL is frozen at commit 29e6414; make applies the patch
in eco/ to a copy of it, and the release base that the functional ECO starts
from is still synthesized from the frozen RTL.

## Targets and results

The following table compares the specification's targets with the figures of
the release run of release 1.3 (run r27, commit 0a150ca), which equal those
of runs r26 (base and ECO revision) and r24 (`csb_port-1200`).
runs/index.rst lists every run. Timing is the sign-off command's, on extracted
parasitics with 5% OCV.

| Target | Specification | Base revision | ECO revision | csb_port-1200 |
|---|---|---|---|---|
| Core clock setup, SS | 1,066 MHz (0.938 ns); 1,200 MHz (0.833 ns) for csb_port-1200 | +39.8 ps (FS-write report) | +44.7 ps (reset crossing) | +10.0 ps |
| Hold, both modes, every corner | at least 0 | +10.2 ps at FF | +10.2 ps at FF | +8.4 ps at FF |
| Link clock setup | 250 MHz | met in both modes | met in both modes | met in both modes |
| Scan shift setup, SS | 100 MHz | +654.1 ps | +654.0 ps | +507.5 ps |
| Memory-port budget | 420 ps base, 515 ps ECO and csb_port-1200 | met at 420 ps, +157.7 ps worst (ARREADY fan-out) | met at 515 ps, +63.1 ps worst (ARREADY fan-out) | met at 515 ps, +13.0 ps worst (ARREADY fan-out) |
| Port-register skew | within 30 ps | 19.3 ps | 19.6 ps | 12.9 ps |
| Clock-pin slew at TT | at most 60 ps | 29.8 ps | 30.1 ps | 27.3 ps |
| Clock-tree slew, every pin, corner and mode | at most 50 ps | 41.9, 36.5, 34.6 ps at SS, TT, FF, 0 pins over | 42.0, 36.7, 34.7 ps, 0 pins over | 46.2, 41.5, 39.9 ps, 0 pins over |
| Frame numbers after a link reset | given back unless the FS left in the FIFO | frame-number test passes on the routed netlist | passes | passes (run r25) |
| Frame-number ECO change | at most 0.5% of cells, clock tree frozen | 0.18% (138 added, none resized, moved or removed) | | |
| ECO change | at most 3% of cells | | 2.74% (1,873 added, 122 resized, 143 moved; 3.08% with 264 removed) | |
| ECO clock tree, macros, other pins | unchanged | eight new sinks only, frozen check | unchanged, frozen check | |
| Capture throughput | at least 72 Gb/s | 77.17 Gb/s (bench workload) | same RTL | 86.79 Gb/s at 0.833 ns |
| Size | about 50,000 cells, 20 SRAMs | 59,820 cells in the reference netlist, 20 SRAMs | same | 59,820 cells |
| SLVT share | at most 28% of cells | 0% | 0% | 0% |
| Outline | strip about 4:1, 48% start | 3.91:1, 48.0% at the floorplan, 50.9% routed | same outline, 51.1% routed | same outline, 47.99% at the floorplan, 51.1% routed |
| Die area | at most 76,000 um2 | 75,537.5 um2 | 75,537.5 um2 | 75,537.5 um2 |
| Routing layers | M1 to M7 | 0 violations | 0 violations | 0 violations |
| Static IR drop | 3% per rail | 1.01% (estimate) | 1.01% (estimate) | 1.18% (estimate) |
| Coverage | 90% of lines and branches | 99.2% and 97.8% | same bench | 99.2% and 97.8% |
| Hand-off views | load as the chip reads them | pass, SS and FF, both modes (r26) | pass (r26) | pass (r24) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (r27) | SIGNOFF PASS (r27) | SIGNOFF PASS (r27) |

IR drop and every path through an SRAM rest on the SRAMs' typical-only views
and stated power, so those figures are estimates. The clock-tree slew is
measured by the project's own check (scripts/clock_slew.tcl) on its own
extraction of the routed layout.

## Status

Release 1.3 is released. Its base and ECO databases carry the frame-number
give-back as a functional ECO on the release 1.2 routed base, whose netlist
and layout the scripts rebuild byte for byte; the ECO revision is the
unchanged pin ECO on the new base; and `csb_port-1200` keeps its release 1.2
layout, whose netlist equals the new reference netlist byte for byte. In the
release run (run r27), from a fresh clone in the project's folder with an
empty build folder, all three revisions gave SIGNOFF PASS with the lock
check applied, the equivalence and RTL checks proved every routed netlist
equal to the reference netlist and the patched RTL, the frozen checks and
both change goals passed, and the project's own checks (scan shift over the
19,389 flip-flops, four-state, SLVT share, clock-tree slew, the frame-number
test and at 1,200 MHz the memory-port paths) passed on every layout. The run
took 3 hours 10 minutes and at most 43.3 GB of memory, with a testbench
being compiled beside it, and at most 38.9 GB once that had ended. The following items are open.

- A camera long packet of data type 0x39 inside a captured frame is written
  to the frame memory as a line, where the specification (section 5.1) and
  the interface (section 2.4) say it is not stored. The RTL is unchanged by
  this release, so every revision has it. The directed test
  `csb_config_type_tb` stays in as a listed miss: on the patched RTL each of
  the eight frames that carry such a packet (two on each camera) is replayed
  with five lines for four, while its control frames replay exactly and no
  counter or error code moves. `make config-type`, part of the test command,
  passes only while the test fails on that rule alone.
- In `csb_port-1200` the units are not held to the floorplan's regions
  (signoff/pending, `unit_regions`). Five tries at holding the capture units
  in the west band cost 44 to 502 ps of setup at 0.833 ns (run r15), so the
  units are placed freely.

The known weaknesses are the following.

- The base's worst setup path is now the new FS-write report, +39.8 ps,
  which reads the sender's next state in its last gate.
- The eight new clock sinks moved the register that the port budgets count
  from, so every memory-port input class of the base reads about 6 ps worse
  and every output class about 6 ps better than in release 1.2, with no path
  changed.
- The release 1.2 trees are earlier than those of release 1.1 (mean latency
  340 ps in the base against 369 ps), so a chip balanced to the release 1.1
  views must be balanced again to the later views.
- Every path into and out of the SRAMs and register files rests on their
  typical-only views.
- The ECO revision's change is 2.74% of the delivered base's cells, near the
  3% goal.
- The split cuts a gate's registers along one side only, so a cluster can be
  some 90 um wide, and a copy that falls on an SRAM is moved up to 21 um off
  its cluster's middle. The trees meet the slew limit with these as they are.
- An FS that reached the link FIFO and is emptied by the reset keeps its
  number in every revision, so one number is missing then.
- The frame-number test fills the FIFO in the middle of another channel's
  line, so an FS whose own beat waits for room at a packet boundary is not
  exercised on its own.
- The mutant check left five survivors outside the patch in release 1.2 and
  in run r26. The capture queue test now catches the two in the capture
  units' queue pointers and the read-back test the one in the spill reader's
  idle report. The one in a capture unit's FS check cannot change any
  output, since the claim handshake never leaves a frame's end pending
  without its claim, but the command's proof, which cuts the units apart,
  does not show it. The one in the frame table's base step only makes each
  later claim three cycles slower, which no figure of the specification
  bounds, so no test can fail on it. The one survivor in the patch's own
  lines is caught by the frame-number test's response case (run r26).
- The flow's own equivalence checker ends inconclusive on routed netlists
  with split clock gates: on run r21's, and on the delivered base of run r26
  against the patched RTL (no relation found between 3,334 registers). The
  sign-off command's equiv and rtl checks prove every routed netlist.
- The scan-shift hold check into the other domain's reset synchronizer is
  waived, with its reason in constraints/shift.sdc.

## Building and testing

The test command, which CI runs, is the following; a fresh clone ran it in
14 minutes 18 seconds (run r27, commit 906a379).

    make -j3 --output-sync=target test

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the patched RTL, with the directed frame-number, capture queue and
read-back tests beside the testbench, the flow through detailed placement, the floorplan check, the
equivalence check of the placed netlist against the RTL, the early sign-off
of the placed DEF against both released revisions' constraints and budgets,
and for `csb_port-1200` its flow through detailed placement, its floorplan
check and its early sign-off, and the listed miss of `csb_config_type_tb`
(`make config-type`). `make signoff` builds the release netlist and
the reference netlist of the patched RTL, then rebuilds all three revisions
to GDS, the delivered base by the frame-number ECO on the release base, and
runs the sign-off command and the project's own checks (scan shift, unknown
outputs, SLVT share, clock-tree slew, the frame-number test on the routed
netlist, and at 1,200 MHz the memory-port paths) on each, in two lanes side
by side: the base and then the
ECO revision on cores 0 to 6, and `csb_port-1200` on cores 7 to 14, each
sign-off run with 7 jobs (BASE_CPUS, GRADE_CPUS and SIGNOFF_JOBS set them);
from a fresh clone it took 3 hours 10 minutes and at most 43.3 GB of memory,
38.9 GB with no other build beside it (run r27). `make signoff-base`, `make signoff-eco` and `make
signoff-1200` run one revision. `make reference` builds the reference
netlist, `make frame-fix` the delivered base on the release base's routed
database, `make eco` the ECO revision on the delivered base, `make
frame-number-rtl` and `make frame-number-netlist` run the frame-number test
on an RTL file list or a layout's netlist, `make grade-final` lays out `csb_port-1200`, `make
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
