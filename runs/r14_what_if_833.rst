..
   ----------------------------------------------------------------------------
   r14_what_if_833.rst : release layouts timed at 0.833 ns
   ----------------------------------------------------------------------------

===========================================
Run r14, release layouts timed at 0.833 ns
===========================================

1. What was run
===============

The release build of commit afae584 (run r13) was timed with the
constraints of commit 5206fde, which take the core period and the memory
budget from the revision, at ``CORE_PERIOD_PS=833`` and ``AXI_DELAY_PS=515``.
``scripts/path_classes.tcl`` reported the worst setup path of each path
class at SS, twice:

- the ECO revision's routed layout as sign-off read it in run r13 (its
  layout database and SS parasitics), with the built clock tree;
- the release's placed layout (``3_detail.def``) on the placement estimate,
  with ideal clocks.

Nothing was laid out again. The first is the revision's starting point,
because it has the ECO revision's pins and budget.

2. Routed ECO revision at 0.833 ns
==================================

The worst path of each class on the routed ECO layout is given in the
following table, in ps, with the count of failing endpoints (575 in all).

================  =======  =======  ===========================================================
Class             Slack    Failing  Worst path
================  =======  =======  ===========================================================
WREADY fan-out    -61.4    290      m_axi_wready to u_spill.u_writer.m_axi_wdata[199]
AWREADY fan-out   -54.3    54       m_axi_awready to u_spill.u_writer.m_axi_awaddr[17]
ARREADY fan-out   -58.8    53       m_axi_arready to u_spill.u_reader.m_axi_araddr[14]
Memory inputs     -43.3    23       m_axi_rdata[142] to u_spill.u_r_skid.seen_data[145]
Memory outputs    -19.5    1        u_spill.u_r_skid.pin_ready to m_axi_rready
Camera inputs     +117.7   0        cam3_data[19] to u_cap3.pin_data[19]
Link ports        +1433.7  0        link_tx_ready to u_link_fifo.rd_ptr_gray[5]
Spine to groups   +33.8    0        u_line_store.write_row[6] to g_group[7].row[14]
Groups to banks   +377.3   0        g_group[4].wdata[72] to g_bank[8] wd_in[72]
Banks to groups   +260.9   0        g_bank[5] rd_out[40] to g_group[2].rdata_q[40]
Groups to spine   +48.9    0        g_group[2].rdata_q[90] to u_line_store.rdata[90]
Spine to spill    +507.6   0        u_line_store.rdata[17] to u_spill.u_writer.return_data[17]
Arbiter loop      +213.3   0        u_arbiter.rd_mask[0] to u_arbiter.wr_mask[3]
Crossbar write    +51.5    0        u_spill.u_reader.ls_wr_valid to u_line_store.write_data[73]
Capture logic     -48.5    74       u_cap2.word_data[3] to u_cap2.crc_acc[3]
Re-pacer          -21.0    9        u_repacer.u_sender.ls_rd_bank[0] to u_sender.pending[4]
Scan inputs       +8.2     0        scan_in[2] to u_cap1.g_queue[3].entry_info[15]
Scan outputs      +143.2   0        u_cap1.g_queue[5].entry_info[20] to scan_out[2]
Reset crossings   +22.2    0        rst_core_n to u_rst_core_in_link.first_stage
================  =======  =======  ===========================================================

The five memory-port classes fail by the amounts that the review of the
speed grade foretold (about -61, -54, -59, -43 and -20 ps): each path keeps
the delay that it had at 0.938 ns and loses the 105 ps by which the cycle
shrinks. The read pipeline, the arbiter loop and the crossbar buses keep at
least 33 ps at 0.833 ns, so no read stage and no part of the grant loop
needs a change of the RTL. The capture unit's CRC and byte-count logic and
the re-pacer's sender fail by up to 49 ps. They are single-cycle logic
inside one unit and are left to sizing and threshold choice after placement.
The reset crossing from ``rst_core_n`` keeps +22.2 ps, because its bound is
fixed at 938 ps and does not shrink with the period.

3. Placed release layout at 0.833 ns
=====================================

On the placement estimate with ideal clocks, the same classes read as
follows, in ps.

================  ======
Class             Slack
================  ======
WREADY fan-out    +42.7
AWREADY fan-out   +7.5
ARREADY fan-out   +55.6
Memory inputs     +179.2
Memory outputs    +69.0
Capture logic     -44.9
Re-pacer          -3.1
Spine to groups   +15.4
Groups to spine   +6.6
================  ======

The placed estimate leaves out the clock tree and the port buffers, and the
base's read-return pins lie in the south, so it misses the memory-port
failures that the routed layout shows by 60 to 220 ps. Placed estimates of
memory-port paths are therefore read only beside routed ones in the later
runs.

4. Plan
=======

The revision's floorplan follows from the table of section 2:

1. Every memory channel gets a part of the east edge of its own. The
   read return sits beside the middle of the edge's northern half, the
   write data, write address and write response above it, and the read
   address just below the clock pin. Each sender's READY pin stands at the
   middle of its channel's part.
2. The registers behind every channel's pins are held in a band 4 um deep
   along that part of the edge, so the READY fan-out reaches them over at
   most half the channel's length and the read-return registers sit at
   their pins.
3. The capture and re-pacer failures are left to repair with free LVT.
   SLVT is kept out unless LVT is not enough.
4. The clock tree is built as in the release, whose mean latency keeps the
   fixed reset-crossing bound.

5. Not checked
==============

Hold was not read, since nothing was built. The SRAM paths rest on the
typical-only views.
