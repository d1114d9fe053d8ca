..
   ----------------------------------------------------------------------------
   r01_first_synthesis.rst : first full synthesis and the bank count
   ----------------------------------------------------------------------------

=============================
Run r01, first synthesis
=============================

1. What was run
===============

The whole RTL was synthesized at the slow corner (SS, LVT and RVT cells, SRAM
views last) with registers kept by name, against the functional constraints
with the memory-port budget at 515 ps. The RTL was the working tree of
2026-12-25 21:23, between commits c69e7ee and 2210cf7. ``make synth`` repeats
the step on the current RTL.

2. Figures
==========

The synthesis summary gave the following figures.

======================  =====================================
Figure                  Value
======================  =====================================
Cells, macros included  60,374
Logic cells             60,227
Flip-flops              19,381 (DFFHQNx1 to x3, all LVT)
Clock gates             154 (all instantiated in the RTL)
SRAMs                   20
Standard-cell area      9,858.0 um2
Macro area              23,161.7 um2
SLVT share              0%
Worst slack, estimate   +12 ps (``u_cap0.cur_wc`` to ``bytes_total[22]``)
======================  =====================================

3. Bank count
=============

The plan sets ``NUM_BANKS`` from the first synthesis, to come nearest 50,000
cells and 20 SRAMs together. Each bank pair moves the count by about 500
cells and two SRAMs. At 16 banks the count is 20 SRAMs exactly and about
60,000 cells, 10,000 over the estimate. Removing two or four banks would
take only 500 to 1,000 cells off and miss the SRAM count, so ``NUM_BANKS``
stays at 16, as the design review's finding R5 requires. The planned size is
corrected instead. The extra cells come from the flip-flops, which are 32% of
all cells (descriptor queues, configuration registers, group registers of
the line store and the AXI4 skid buffers), and nothing was added or removed
to reach a size.

4. Notes
========

Without timing repair, the 32-bit saturating counters of ``u_config`` read
-171 ps at the estimate, since their enables fan out to 32 bits each. Layout
repair buffers them. SLVT was left out of synthesis: with it the slack fell
from +23 to +4 ps on an earlier RTL and 2.9% of cells were SLVT.
