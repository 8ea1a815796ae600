.. ============================================================================
.. top_relayout_01.rst
.. The top laid out again after the RTL mend
.. ============================================================================

=====================================================================
top_relayout_01: the top from synthesis on, after the RTL mend
=====================================================================

The RTL mend of commit eab05e2 (top_rtl_01) changes two top units, so the
top was built again from synthesis, at ``THREADS=8 CPUS=0-7``. The tile's
inputs did not change, and its layouts came out byte for byte as in release
1.0 (``7_eco.def`` ``e36cbd470204...``, ``8_vt_eco.def``
``0787eb2b8b1e...``).

1 First build: shorts at a channel mouth
========================================

The first build, with the flow of release 1.1, failed in its routing
stage. Global routing ended with 161 tracks of overflow, all in the east
margin strip and the 2 um between it and the tile column, at the mouth of
the channel between tile rows 0 and 1::

    Total         14234191       2087212           14.66%             5 /  5 / 161
    [INFO GRT-9011] Tightest area (286.1, 175.6) (288.4, 177.8) um: 125% of what detailed routing can fill

The detailed route left 20, 19 and 19 shorts after its three calls, all
at x = 285 to 288 um and y = 172 to 184 um, and the extraction refused the
layout (RCX-0577). The clock tree stage had already read 45 sinks of
``u_archive_east.g_slice[1]`` over the 60 ps slew limit there.

The placed database held 226 cells in the 2 um between the tile column
and the east fence over y = 165 to 192 um, most of them inverters. They
were the inverters between the east archive registers' ``QN`` outputs and
the ``arc_out_*`` pins: synthesis names them ``_0442xx_``, so no fence
pattern matched them, and the new netlist's placement drew them to the
channel mouths, between their registers in the fence and the other cells
that they are timed against. Release 1.1's layout had the same inverters
unfenced, and its placement had happened to spread them.

2 Fix
=====

At the floorplan, a cell whose one other signal net reaches a fenced cell
now joins the fence of the pin that it drives or takes (commit 5323777).
That fenced the 513 inverters of the east archive and none elsewhere. The
second build routed clean:

================================ ===================== =====================
Figure                           First build           Second build
================================ ===================== =====================
Global route overflow            161 tracks            3 tracks
Router violations                19 after three calls  0 after one call
Clock slew at TT, tree stage     75.8 ps, 45 over      68.5 ps, 56 over
Clock slew at TT, ECO stage      --                    46.6 ps, 0 over
================================ ===================== =====================

The clock tree stage's slew is read on estimated wires, and the ECO
stage's on extracted ones. Release 1.1's layout read 60.7 ps and 40.0 ps.

3 Results
=========

The flow's timer gives the figures below after the ECO stage, on extracted
wires; the own checks come from ``make clock-targets``,
``make port-clocks-top``, ``make clock-relation`` and ``make
flat-timing``, which ran in signoff_make_04 on this layout (closed top
``7_eco.def`` ``0517d4744bda...``).

========================================= ============================ ============================
Figure                                    Release 1.1 (top_route_05)   This layout
========================================= ============================ ============================
Setup WNS at SS / hold WNS at FF          +12.9 / +8.9 ps              +14.3 / +10.1 ps
Own cells / area                          63,295 / 11,765.0 um2        63,397 / 11,967.3 um2
Hold buffers                              5,854                        5,457
Scan links with a hold buffer             104                          229
Scan lock-up latches                      58                           68
Hold buffers between the clocks           227                          100
Hold buffers at SRAM inputs               4                            157
Taps at SS, late                          347.0, 355.6, 347.5 ps       350.4, 351.4, 342.1 ps
Tap spread at SS / FF                     8.6 / 5.3 ps                 9.3 / 5.1 ps
Mean ``clk`` register arrival at SS       653.0 ps                     648.9 ps
Port registers from their mean, SS / FF   29.9 / 26.6 ps               25.5 / 33.4 ps
Worst crossing hold at FF                 +38.4 / +43.4 ps             +41.2 / +47.0 ps
Flat timing, func SS setup / FF hold      +17.4 / +7.8 ps              +15.6 / +7.8 ps
========================================= ============================ ============================

The crossing row gives ``axi_clk`` to ``clk`` first, then ``clk`` to
``axi_clk``. At the clock tree stage the SRAMs' clock buffers stand 48 to
69 ps ahead of the registers beside them (68 to 83 ps in release 1.1), and the SRAM inputs
took 157 hold buffers where release 1.1 took 4.

The Vt recovery of this top (``make vt-eco-top``, 1,778 s) changed 14,502
cells, to 1.5 / 7.5 / 91.0% SLVT / LVT / RVT of its logic cells (from 15.3
/ 11.2 / 73.6%), with setup +9.0 ps at SS and hold +9.8 ps at FF on the
open extractor's parasitics, and rerouted no net.

A partial sign-off run of the closed top (``--only slack,electrical``,
stopped once its func corners had ended) read setup +15.1 ps at SS and
hold +9.8 ps at FF, against +13.9 and +2.1 ps for release 1.1's layout.
