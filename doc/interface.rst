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
when the frame's start word is accepted.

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
0x24     CURV_WINDOW    RW     0             [17:0] staging ``curv_window``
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
