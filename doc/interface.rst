.. ============================================================================
.. interface.rst
.. Ports, registers and handshake rules of tfp_top
.. ============================================================================

=====================================================
Bujum-TFP triplet fit processor: interface
=====================================================

1 Ports
=======

The ports of ``tfp_top`` are listed below. Data formats are those of the
specification, section 3.

=================== ===== ====== ======== ==========================================================
Port                Dir   Bits   Clock    Meaning
=================== ===== ====== ======== ==========================================================
clk                 in    1      --       core clock, 1.0 GHz
axi_clk             in    1      --       configuration clock, ``clk`` divided by two
rst_n               in    1      --       core reset, active low, asynchronous assertion
axi_rst_n           in    1      --       configuration reset, active low
hit_valid           in    1      clk      hit word valid
hit_ready           out   1      clk      hit word accepted when both are high
hit_data            in    128    clk      two hits
hit_sof             in    1      clk      first word of a frame
hit_eof             in    1      clk      last word of a frame
trk_valid           out   1      clk      track or trailer word valid
trk_ready           in    1      clk      word taken when both are high
trk_data            out   128    clk      track or trailer word
trk_eof             out   1      clk      trailer word
arc_in_valid        in    1      clk      archive word valid
arc_in_data         in    512    clk      archive word
arc_out_valid       out   1      clk      archive word valid, two cycles after input
arc_out_data        out   512    clk      archive word
s_axi_awaddr        in    8      axi_clk  write address (byte)
s_axi_awvalid       in    1      axi_clk
s_axi_awready       out   1      axi_clk
s_axi_wdata         in    32     axi_clk
s_axi_wstrb         in    4      axi_clk
s_axi_wvalid        in    1      axi_clk
s_axi_wready        out   1      axi_clk
s_axi_bresp         out   2      axi_clk  0 OKAY, 2 SLVERR
s_axi_bvalid        out   1      axi_clk
s_axi_bready        in    1      axi_clk
s_axi_araddr        in    8      axi_clk  read address (byte)
s_axi_arvalid       in    1      axi_clk
s_axi_arready       out   1      axi_clk
s_axi_rdata         out   32     axi_clk
s_axi_rresp         out   2      axi_clk  0 OKAY, 2 SLVERR
s_axi_rvalid        out   1      axi_clk
s_axi_rready        in    1      axi_clk
scan_en             in    1      --       scan shift enable
test_mode           in    1      --       bypasses the reset synchronizers
scan_in             in    32     --       scan chain inputs
scan_out            out   32     --       scan chain outputs
=================== ===== ====== ======== ==========================================================

2 Configuration registers
=========================

Registers are 32 bits wide at word-aligned byte addresses. Weights, the cut
and the window are written into staging registers and take effect only when
``COMMIT`` is written. The committed set is copied into a frame's snapshot
when the frame claims its hit buffer (specification, section 5.3).

======== ============== ====== ============= =================================================
Address  Name           Access Reset         Meaning
======== ============== ====== ============= =================================================
0x00     ID             RO     0x54465001    block identifier
0x04     COMMIT         WO     --            writing bit 0 as 1 copies staging to committed
0x08     FRAMES         RO     0             [15:0] frames accepted since ``rst_n``
0x10     W_PHI_123      RW     0             [15:0] staging ``w_phi`` for kind 0
0x14     W_THETA_123    RW     0             [15:0] staging ``w_theta`` for kind 0
0x18     W_PHI_234      RW     0             [15:0] staging ``w_phi`` for kind 1
0x1C     W_THETA_234    RW     0             [15:0] staging ``w_theta`` for kind 1
0x20     CHI2_CUT       RW     0             [15:0] staging ``chi2_cut``
0x24     CURV_WINDOW    RW     0             [17:0] staging ``curv_window``, unsigned
0x30     C_W_PHI_123    RO     0             committed values, in the order of 0x10 to 0x24
0x34     C_W_THETA_123  RO     0
0x38     C_W_PHI_234    RO     0
0x3C     C_W_THETA_234  RO     0
0x40     C_CHI2_CUT     RO     0
0x44     C_CURV_WINDOW  RO     0
======== ============== ====== ============= =================================================

Unused bits read as zero. ``s_axi_wstrb`` selects the bytes written. A write
to a read-only or unmapped address, and a read of an unmapped or write-only
address, has no effect and answers SLVERR; such a read returns zero.
Address bits 1:0 are ignored, and write data above a register's width are
dropped. Writing ``COMMIT`` with bit 0 clear, or with ``s_axi_wstrb[0]``
clear, answers OKAY and has no effect. ``FRAMES`` counts the start words
accepted at the hit port and wraps at 65,536.

3 Transfer timing
=================

The hit port and the track port follow the valid and ready rules of AXI4-Stream:
a word moves on a ``clk`` edge at which both are high, and a valid word is held
until it moves. ``hit_ready`` comes from a register and does not depend on
``hit_valid``.

The AXI4-Lite slave holds one write address and one write data beat, taken in
either order or on one edge. ``s_axi_awready`` is high while no write address
is held and ``s_axi_wready`` while no data beat is held, also while a write
response waits. A write is applied on the first ``axi_clk`` edge after both
halves are held and the previous write response has been taken, and
``s_axi_bvalid`` rises on that edge. A read address is taken while no read
response is waiting. ``s_axi_rdata`` carries the register values as they stood
before the edge that took the address, and ``s_axi_rvalid`` rises on that edge.

4 Where requests meet
=====================

The outcome of each case in which requests meet on one resource is given
below. Frame rules are those of the specification, section 3.1.

=================================== ===========================================================
Case                                Outcome
=================================== ===========================================================
AXI4-Lite read and write taken on   The read returns the value before the write, because the
one edge                            write is applied one edge later. A read taken on the edge
                                    that applies the write also returns the old value. A read
                                    taken after the edge at which ``s_axi_bvalid`` rises
                                    returns the new value.
Staging write during a frame        No frame is affected until the next COMMIT.
COMMIT during a frame               Frames that claim their buffer on or after the ``clk``
                                    edge that applies the COMMIT use the new set. Frames
                                    already started, and those in the enumerator, tiles and
                                    linker, keep their snapshot.
Start word on the edge that         The frame uses the new set.
applies a COMMIT
Both hit buffers full               Between frames ``hit_ready`` stays low until the
                                    enumerator returns the buffer that the next frame needs.
                                    Words of an open frame are still accepted, because its
                                    buffer is already claimed.
Write queue of a layer full         ``hit_ready`` falls once the two-word input buffer can
                                    fill, and rises when the queue drains. No hit is lost.
                                    A hit into the upper half of a word takes its layer's
                                    SRAM port for three cycles (specification, section 5.3).
Full bin                            The 17th and later hits of a bin in one frame are dropped
                                    and counted in ``hit_drops``. Their indexes stay used.
Pairing-buffer overflow             Passing results beyond the four entries of a doublet are
                                    dropped and counted in ``pair_drops`` of the trailer
                                    (specification, section 5.4).
``trk_ready`` low for a long time   ``trk_valid`` holds its word. The linker queues fill and
                                    hold the tile groups, the enumerator stops and returns no
                                    buffer, and ``hit_ready`` falls at the next frame
                                    boundary. No track, result or hit is lost, and the
                                    archive bus and the AXI4-Lite slave keep working.
Start word inside an open frame     The word is accepted. The open frame ends before it and
                                    gets one ``malformed`` count. ``hit_ready`` stays low until
                                    the next frame's buffer is free, and the word then starts
                                    that frame, which takes the set committed on or before
                                    the edge at which the buffer is claimed.
Word outside a frame                Dropped and charged to the next frame's ``malformed``
                                    count, an end word included.
``rst_n`` during a hit transfer     ``hit_ready`` is low from the second ``clk`` edge after
                                    ``rst_n`` falls. Words accepted up to that edge are
                                    discarded with their frame. ``trk_valid`` falls up to one
                                    edge before or after that edge, because the two ports
                                    have synchronizers of their own.
``axi_rst_n`` during a transfer     Every AXI4-Lite ready and valid is low from the second
                                    ``axi_clk`` edge after ``axi_rst_n`` falls. A held write
                                    is not applied and its response is not sent, except a
                                    write due on that second edge, which is applied there
                                    without a response and cleared by the reset on the
                                    third. If it is a COMMIT, a frame that claims its buffer
                                    in that ``axi_clk`` cycle takes the committed set. Frames
                                    already started keep their snapshot.
Archive word during ``rst_n``       Passes unchanged, two cycles after input.
=================================== ===========================================================
