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

![Routed base revision, cells by unit and pins by interface (run r32)](runs/r32_base_small.png)

**Release 1.5** is signed off at commit 59423bd: one `make signoff` of a
fresh clone in the project's folder with an empty build folder gave SIGNOFF
PASS for all three revisions with the lock check applied, and every one of
the project's own checks passed on all three (run r32, 1 hour 59 minutes, exit status
0); later commits change documents and run records only. Release 1.5 keeps replay in capture order across a BUF_COUNT write and
lets a frame without lines start at the next due time when a due time falls
during its take (specification, sections 5.2 and 5.5). Each frame's record
carries the wrap of the capture pointer's step, the replay pointer steps with
it and jumps to buffer 0 behind a claim restarted there, and such a claim
waits for the camera's previous frame. The fix is a third RTL patch in eco/,
applied after the other two, and every routed database of release 1.4 gets
it as a functional ECO by one script (eco/replay_fix.tcl) with the clock
tree frozen: 294 cells added and 53 removed (0.44%) on the base and 283 and
62 (0.43%) on `csb_port-1200`, and the pin ECO runs unchanged on the new
base (2.79%). The ring-count test (eight cases, BUF_COUNT written with the
ring empty, with frames stored, after a drop, while a frame's writes are held
on two cameras, around a refused claim and raced cycle by cycle against a
claim and a last write response) and the lineless-frame test (two cases)
pass on the patched RTL at 0.938 and 0.833 ns and on all three new routed
netlists at their own periods; the first four ring-count cases and both
lineless-frame cases fail on release 1.4's RTL and routed netlists (runs r31
and r32).

Release 1.4 keeps DT 0x39 packets out of the frame memory (run r30), and
release 1.3 gives the frame number back after a link reset (run r27).
Release 1.4 is signed off at commit 01b99b0, release 1.2 at commit 255c27d
(run r24), release 1.1 is commit 5b17606 and release 1.0 commit afae584, and
each still builds its revisions from its own commit. The release notes are
in doc/integration.rst, section 11.

The specification is doc/spec.rst, the ports and registers doc/interface.rst,
the chip-level rules and release notes doc/integration.rst, the review of the
plan doc/design_review.rst, the protocol models doc/models.rst and the ECO
note doc/eco.rst. The RTL is frozen at commit 29e6414; make applies the three
patches in eco/ to copies of it, and the release base that the functional
ECOs start from is still synthesized from the frozen RTL.

## Targets and results

The following table compares the specification's targets with the figures of
the release run of release 1.5 (run r32, commit 59423bd), which equal those
of the work build's run r31 but for coverage and mutants, whose tests have
grown since. runs/index.rst lists every run. Timing is the
sign-off command's, on extracted parasitics with 5% OCV.

| Target | Specification | Base revision | ECO revision | csb_port-1200 |
|---|---|---|---|---|
| Core clock setup, SS | 1,066 MHz (0.938 ns); 1,200 MHz (0.833 ns) for csb_port-1200 | +23.3 ps (packet start) | +38.8 ps (FS-write report) | +9.2 ps |
| Hold, both modes, every corner | at least 0 | +9.8 ps at FF | +10.2 ps at FF | +8.1 ps at FF |
| Link clock setup | 250 MHz | met in both modes | met in both modes | met in both modes |
| Scan shift setup, SS | 100 MHz | +655.0 ps | +655.0 ps | +507.5 ps |
| Memory-port budget | 420 ps base, 515 ps ECO and csb_port-1200 | met at 420 ps, +162.8 ps worst (ARREADY fan-out) | met at 515 ps, +57.2 ps worst (ARREADY fan-out; +60.3 ps as the sign-off command reads it) | met at 515 ps, +11.3 ps worst (ARREADY fan-out) |
| Port-register skew | within 30 ps | 19.2 ps | 19.5 ps | 12.9 ps |
| Clock-pin slew at TT | at most 60 ps | 29.8 ps | 30.3 ps | 31.5 ps |
| Clock-tree slew, every pin, corner and mode | at most 50 ps | 43.1 ps worst at SS, 0 pins over | 43.0 ps worst at SS, 0 pins over | 46.2 ps worst at SS, 0 pins over |
| Frame numbers after a link reset | given back unless the FS left in the FIFO | frame-number test passes on the routed netlist | passes | passes at 0.833 ns |
| Configuration-type packets | never stored, CRC checked (section 5.1) | configuration-type test passes on the routed netlist | passes | passes at 0.833 ns |
| Ring pointers across a BUF_COUNT write | replay in capture order (section 5.2) | ring-count test passes on the routed netlist | passes | passes at 0.833 ns |
| Frames without lines | never dropped for missing lines (section 5.5) | lineless-frame test passes on the routed netlist | passes | passes at 0.833 ns |
| Functional ECO change | at most 0.5% of the start's cells, clock tree frozen | 0.44% (294 added, 53 removed, none resized or moved) | | 0.43% (283 added, 62 removed) |
| ECO change | at most 3% of cells | | 2.79% (1,919 added, 122 resized, 143 moved; 3.12% with 264 removed) | |
| ECO clock tree, macros, other pins | unchanged | 36 new sinks only, frozen check | unchanged, frozen check | 36 new sinks only, frozen check |
| Capture throughput | at least 72 Gb/s | 77.17 Gb/s (bench workload) | same RTL | 86.79 Gb/s at 0.833 ns |
| Size | about 50,000 cells, 20 SRAMs | 59,669 cells in the reference netlist, 20 SRAMs | same | same |
| SLVT share | at most 28% of cells | 0% | 0% | 0% |
| Outline | strip about 4:1, 48% start | 3.91:1, 48.0% at the floorplan, 51.0% routed | same outline | same outline, 51.2% routed |
| Die area | at most 76,000 um2 | 75,537.5 um2 | 75,537.5 um2 | 75,537.5 um2 |
| Routing layers | M1 to M7 | 0 violations | 0 violations | 0 violations |
| Static IR drop | 3% per rail | 1.01% (estimate) | 1.01% (estimate) | 1.18% (estimate) |
| Coverage | 90% of lines and branches | 99.2% and 98.2% | same bench | 99.2% and 98.2% |
| Hand-off views | load as the chip reads them | pass, SS and FF, both modes | pass, SS and FF, both modes | pass, SS and FF, both modes |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, lock applied (r32) | SIGNOFF PASS, 30 checks, lock applied (r32) | SIGNOFF PASS, 30 checks, lock applied (r32) |

The memory-port figures of the base and the ECO revision are read by
scripts/port_paths.tcl on the sign-off command's SS parasitics of run r32,
since `make signoff` reads the memory-port paths at 1,200 MHz only. IR drop
and every path through an SRAM rest on the SRAMs' typical-only views and
stated power, so those figures are estimates. The clock-tree slew is measured
by the project's own check (scripts/clock_slew.tcl) on its own extraction of
the routed layout.

## Status

Release 1.5 is signed off. In its release run (run r32, commit 59423bd)
one `make signoff` of a fresh clone in the project's folder, with an empty
build folder, rebuilt everything from the committed files: the delivered
base is the replay ECO on release 1.4's base, which the scripts rebuild from
the release base through the frame-number and configuration-type ECOs; the
ECO revision is the unchanged pin ECO on the new base; and `csb_port-1200`'s
final layout is the configuration-type and replay ECOs on its release 1.2
routed layout, which stays built from the netlist of the frozen RTL with the
frame-number patch alone. All three revisions gave SIGNOFF PASS with 30
checks passed each, the lock check among them. The equivalence and RTL
checks proved every routed netlist equal to the new reference netlist and to
the RTL with the three patches, the frozen checks and change goals passed
(0.44%, 0.43% and 2.79%), the record checks passed against run r31's
figures, and the project's own checks (scan shift over the 19,433
flip-flops, four-state, SLVT share, clock-tree slew, the frame-number,
configuration-type, ring-count and lineless-frame tests, and at 1,200 MHz
the memory-port paths) passed on every layout. The run took 1 hour 59 minutes and
peaked at 45.6 GB of memory with swap. Its first try, at commit ba67313,
was stopped when the lock check failed on a change that the ring-count
test's race case had made to the locked reference model; the case now works
with the model as it is (run r32, section 1.1). The following items are
open.

- In `csb_port-1200` the units are not held to the floorplan's regions
  (signoff/pending, `unit_regions`). Five tries at holding the capture units
  in the west band cost 44 to 502 ps of setup at 0.833 ns (run r15), so the
  units are placed freely.
- A camera long packet that is not stored, other than DT 0x39 (a packet on
  another VC, outside a frame or with capture disabled), passes unchecked
  after its header in every release, and the CRC_ERRORS counter never counts
  it. Interface section 2.4 says what the design does, and checking those
  packets would be an RTL change of a later release.

The known weaknesses are the following.

- The base's worst setup path is the capture unit's packet-start signal of
  release 1.4, +23.3 ps: the gate that joins the line start drives nine loads
  with a 126 ps slew. The replay ECO's changed registers keep +54.3 ps in the
  base and +34.9 ps in `csb_port-1200` on the ECO's own extraction.
- The functional ECOs find terms that the start already carries by
  simulating the start's netlist on random register states. A net that
  differs from a term only in states that the patterns miss would be taken
  for it; the configuration-type ECO's first try did so (run r29), and the
  sign-off command's equivalence and RTL checks, which prove each final
  netlist, caught it.
- The replay ECO's routed layout missed by up to 186.6 ps in the base and
  384.7 ps in `csb_port-1200` before its repair, on new NOR4 gates that drive
  long wires; the repair's resizing closed them (ECO note, section 4).
- The frame-number ECO's eight new clock sinks moved the register that the
  port budgets count from, so every memory-port input class of the base reads
  about 6 ps worse and every output class about 6 ps better than in release
  1.2, with no path changed.
- The release 1.2 trees are earlier than those of release 1.1 (mean latency
  340 ps in the base against 369 ps), so a chip balanced to the release 1.1
  views must be balanced again to the later views.
- Every path into and out of the SRAMs and register files rests on their
  typical-only views.
- The ECO revision's change is 2.79% of the delivered base's cells, near the
  3% goal.
- The split cuts a gate's registers along one side only, so a cluster can be
  some 90 um wide, and a copy that falls on an SRAM is moved up to 21 um off
  its cluster's middle. The trees meet the slew limit with these as they are.
- An FS that reached the link FIFO and is emptied by the reset keeps its
  number in every revision, so one number is missing then.
- The frame-number test fills the FIFO in the middle of another channel's
  line, so an FS whose own beat waits for room at a packet boundary is not
  exercised on its own.
- The ring-count test's response race sweeps the last write response from 60
  core cycles before to 55 after the BUF_COUNT write's packet is taken on
  `link_rx`. The cycle at which the write reaches the frame table is not seen
  at the ports, so which offsets met it in one cycle is inferred from the
  sweep's width, not observed; the claim race shows both outcomes at the
  ports.
- The read-back latency bound of specification section 2.3 (250 core cycles)
  is derived from the line rates with reads taken one after another; it was
  not searched over every order in which the frame memory may return data.
- The mutant check of the release run caught 30 of 30 mutants and 19 of 20
  control mutants in each revision (run r32). The survivor, in a capture
  unit's FS check, cannot change any output, since the claim handshake never
  leaves a frame's end pending without its claim, but the command's proof,
  which cuts the units apart, does not show it. The survivor of run r31 in
  camera 2's capture flag is caught by the ring-count test's `hold_camera2`
  case.
- The flow's own equivalence checker ends inconclusive on routed netlists
  with split clock gates: on run r21's, and on the delivered base of run r26
  against the patched RTL (no relation found between 3,334 registers), and it
  was not run on the release 1.4 and 1.5 databases. The sign-off command's
  equiv and rtl checks prove every routed netlist.
- The scan-shift hold check into the other domain's reset synchronizer is
  waived, with its reason in constraints/shift.sdc.

## Building and testing

The test command, which CI runs, is the following; a fresh clone ran it in
7 minutes 26 seconds with an empty home folder (commit a2f5df7, run r32).

    make -j3 --output-sync=target test

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL with the three patches, with the directed frame-number,
capture queue, read-back, configuration-type, ring-count and lineless-frame
tests beside the testbench, the flow through detailed placement, the
floorplan check, the equivalence check of the placed netlist against the
RTL, the early sign-off of the placed DEF against both released revisions'
constraints and budgets, for `csb_port-1200` its flow through detailed
placement, its floorplan check and its early sign-off, the ten cases of
`csb_config_type_tb` on the RTL (`make config-type`), and the ring-count and
lineless-frame tests on the RTL at 0.938 and 0.833 ns (`make replay-tests`).
`make signoff` builds the release netlist and the reference netlist of the
RTL with the three patches, then rebuilds all three revisions to GDS, the
delivered base by the frame-number, configuration-type and replay ECOs on
the release base and the final layout of `csb_port-1200` by the
configuration-type and replay ECOs on its routed layout, and runs the
sign-off command and the project's own checks (scan shift, unknown outputs,
SLVT share, clock-tree slew, the frame-number, configuration-type,
ring-count and lineless-frame tests on the routed netlist at the revision's
period, and at 1,200 MHz the memory-port paths) on each, in two lanes side by
side: the base and then the ECO revision on cores 0 to 6, and
`csb_port-1200` on cores 7 to 14, each sign-off run with 7 jobs (BASE_CPUS,
GRADE_CPUS and SIGNOFF_JOBS set them); from a fresh clone it took 1 hour 59 minutes
and at most 45.6 GB of memory with swap (run r32). `make signoff-base`, `make
signoff-eco` and `make signoff-1200` run one revision. `make reference`
builds the reference netlist, `make frame-fix` release 1.3's base on the
release base's routed database, `make type-fix` release 1.4's base on it,
`make replay-fix` the delivered base on that, `make eco` the ECO revision on
the delivered base, `make frame-number-rtl`, `make frame-number-netlist`,
`make config-type-rtl`, `make config-type-netlist`, `make ring-count-rtl`,
`make ring-count-netlist`, `make lineless-frame-rtl` and `make
lineless-frame-netlist` run the directed tests on an RTL file list or a
layout's netlist, `make grade-final` lays out `csb_port-1200` and adds its
functional ECOs, `make views`, `make eco-views` and `make views-1200` write
the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC), `make
views-load`, `make eco-views-load` and `make views-1200-load` read them back
as the chip would, `make pictures` and `make pictures-1200` draw the
layouts, and `make model` runs the protocol models.

Build results go to `build/`, which may be a link to a cache folder.

## Tools

The project needs the `signoff` command (sign-off, version 1.6d), OpenROAD,
Verilator, Yosys with read_slang, KLayout, and rumur for the models. The
synthesis, layout, simulation and equivalence tools, their versions and the
steps each runs are listed in tools/README.rst. The ASAP7 kit and its flow
platform are used in place; no kit file is copied into the repository.
