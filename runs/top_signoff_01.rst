.. ============================================================================
.. top_signoff_01.rst
.. First whole sign-off of the routed top
.. ============================================================================

==========================================
top_signoff_01: first whole top sign-off
==========================================

The routed top of top_route_01 (``7_eco.def``, ``final.gds`` and the
synthesized netlist) was given to the whole sign-off once, on eight cores,
with ``patience = 3`` because the top is read flat with its twelve routed
tiles::

    signoff run -j 8 signoff/tfp_top.toml

The supply was fed at the bump arrays of the specification, section 8.5,
as five points along 16 um of each bump's M9 strap.

1 Results
=========

The checks that had ended when this record was written are given below.

============ ======== ============================================================
Check        Result   Figure or cause
============ ======== ============================================================
lock         PASS
size         PASS
structure    FAIL     16 constant outputs (``trk_data[127:112]``), 19 unread inputs
design       PASS
bench        PASS
coverage     PASS
equiv        PASS     with ``scan_en`` at 0
rtl          PASS
gatesim      FAIL     synthesized netlist, 12 of 12 runs from a random start state
lvs          PASS     metal traced to the pins; SRAM taken as its LEF pins
mutants      PASS     two survivors noted
crossings    FAIL     24 paths from ``scan_in`` to the tiles' ``scan_in`` in ``func``
placement    PASS
electrical   FAIL     1,050 pins over their slew limit at SS, on the tiles' inputs
parasitics   PASS
slack        FAIL     setup -528.6 ps at SS, hold -48.3 ps at FF
corners      PASS
grid         PASS
drc          PASS     348 of 1,740 windows; stock-block rules not judged
============ ======== ============================================================

The slack and slew failures have one cause. The repair stages of the flow
read the standard cells' libraries only, so no path into a tile or an SRAM
was timed after placement, and the broadcast nets to the tiles were never
buffered for the tiles' pins::

    setup/func/SS: -0.52864 ns, u_issue_pipe.tile_dbl_a_data[65]$_DFF_P_/QN
        to u_tile[10]/dbl_a_data[65]; 1892 of 38062 endpoints miss
    hold/func/FF: -0.048294 ns, u_hit_writer.g_queue[2].u_queue.lower_hit[44]$_DFF_P_/QN
        to u_sram[4].u_macro/wd_in[44]; 634 of 38086 endpoints miss
    slew/func/SS: 1050 pins over; worst u_tile[11]/iss_hit[36] 1.827 ns (at most 0.3197)

The worst setup path runs through twelve ``BUFx2`` slew buffers that
placement had put on the net before the tiles' views were dropped. The fix
and the route that follows it are recorded in top_route_02. The other
failures are not of the layout: the constant outputs and unread inputs need
their ``[[allow]]`` entries, the scan inputs of the tiles a ``[[crossing]]``
entry, and the synthesized netlist sends a track word in its first cycle
from a random start state, which the routed netlist does not.

2 Not judged
============

The timing audits of the constraints ran for about 25 minutes a mode and
corner on one core, and the checks behind them (clocks with the port skew,
power, ir, routing, the record and the levels) had not reported when this
record was written, so the top's static drop and its port skew at sign-off
are not known yet. The flow's own figure for the port registers of ``clk``
is a spread of 69 ps late at SS, against the sign-off's 30 ps.

The SRAM has only a typical view and no drawn layout, so its paths are
estimates and its cell in the GDS is empty. The tiles are timed by their
views, not flat. Each failure stands in ``signoff/pending``.
