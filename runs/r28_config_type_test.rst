..
   ----------------------------------------------------------------------------
   r28_config_type_test.rst : configuration-type test before the ECO
   ----------------------------------------------------------------------------

======================================================
Run r28, the configuration-type test before the ECO
======================================================

1. What was run
===============

The configuration-type test ``tb/csb_config_type_tb.sv`` (commit 28beb75) was extended from
the listed miss of release 1.3 into nine cases, chosen by ``+case``, from the DT 0x39 rule of
section 5.1 of the specification and the packet table of section 2.4 of the interface. Each
case starts with a control frame and, except ``core_reset``, ends by replaying every kept
frame. In every case the bench reads each line header that reaches the frame memory, the five
capture counters of each camera and ERR_CODE, and cameras 2 and 3 have BUF_LINES equal to the
four lines of a frame, so that a DT 0x39 packet that took a line index would drop the frame.

==============  ==========================================================================
Case            DT 0x39 packets sent
==============  ==========================================================================
``inside``      two frames with a clean packet between lines, WC 96 and 40
``outside``     between frames, on another VC inside and outside a frame, and with capture
                disabled: clean, bad CRC, payload PHY error, header PHY error,
                uncorrectable and corrected headers
``errors``      one fault a frame: header PHY error, uncorrectable header, payload PHY
                error, two PHY errors with a bad CRC, bad CRC, PHY error on the CRC word,
                corrected DT bit
``cut``         cut by a sot after 5 words, just before the CRC word, by FE, and by a
                second DT 0x39 packet with a bad CRC
``long``        WC 4,097 to 12,000, clean, with a bad CRC and with a PHY error at byte 4,600
``adjacent``    directly before and after a line, with a bad-CRC line on either side
``queue``       six packets, one of WC 9,000, while frame-memory writes are held back
``link_reset``  ``rst_link_n`` alone, 23 core and 5 link edges, 20 words into a WC 400
                packet on every camera, the frame running on to its FE
``core_reset``  ``rst_core_n`` alone, same length, in mid-packet, then a bad-CRC packet at
                the fourth edge after the release, CFG written again and a clean frame
==============  ==========================================================================

The two reset cases are those of design review row C4: after the link reset the frame must
replay with exactly its other lines, and after the core reset the packet sent at the earliest
edge that the specification takes must be counted although capture is disabled, and the
frame after CFG must be captured clean.

It was run at 0.938 ns on two RTL copies, each by ``make config-type-rtl``: release 1.3's RTL
(the frozen RTL with the frame-number patch, ``build/frame_rtl``) and the RTL with both
patches (``build/patched_rtl``, commit 1854520). The cases were also run in Verilator, as the
sign-off command builds benches. The locked testbench files were not changed.

2. Results
==========

The outcome of each case on both designs is given in the following table, with its misses.

==============  ==================  ==============
Case            Release 1.3 RTL     Both patches
==============  ==================  ==============
``inside``      FAIL, 22 misses     pass
``outside``     FAIL, 16 misses     pass
``errors``      FAIL, 40 misses     pass
``cut``         FAIL, 22 misses     pass
``long``        FAIL, 23 misses     pass
``adjacent``    FAIL, 32 misses     pass
``queue``       FAIL, 26 misses     pass
``link_reset``  FAIL, 23 misses     pass
``core_reset``  FAIL, 26 misses     pass
==============  ==================  ==============

No case had a bench error. Some of the lines on release 1.3's RTL:

    MISS config-type: inside: camera 0 wrote a DT 0x39 packet (WC 96) as line 1 at address 1000023000
    MISS config-type: outside: DT 0x39 packets between frames: camera 0 CRC_ERRORS reads 0, 3 expected
    MISS config-type: link_reset: camera 1 frame 1 (rst_link_n inside a DT 0x39 packet, WC 400, bad CRC) replayed 5 lines, 4 expected (line 3 has DT 0x39)
    MISS config-type: core_reset: DT 0x39 packet at the fourth edge after the core reset: camera 0 CRC_ERRORS reads 0, 1 expected

The nine cases take 10 s in all in the simulator and under 0.5 s each in Verilator after its
build. Four wrong copies of the bench (a wrong expected count, a missing drop, a wrong capture
state, a word one edge late) each gave misses or bench errors on the patched RTL, so the bench
was seen to fail.

3. Notes
========

While the cases were written, three points of the first text of section 5.1 were found
unclear and were made exact: a cut after a payload PHY error counts nothing, a PHY error on a
DT 0x39 header drops the frame only on the camera's VC (an uncorrectable header on any VC), as
for every data type, and the packet takes no line index, so BUF_LINES does not bound it. One
contradiction was found: section 2.4 of the interface said that every long packet's CRC is
checked whatever its VC, while the design, in every release, checks only lines and, from this
patch on, DT 0x39 packets. The interface now says what the design does, and the CRC check of
other long packets that are not stored is an open item for a later RTL change.
