.. ============================================================================
.. exceptions_01.rst
.. Endpoints of every timing exception, and the reset bound narrowed
.. ============================================================================

======================================================
exceptions_01: the endpoints of every timing exception
======================================================

1 Runs
======

``flow/exceptions.tcl`` lists each exception of a mode's constraints with its
file and line, lifts each path exception in turn, counts the endpoints of the
paths that it matches and restores it. A case analysis is given with the
check pins that its constant holds and the cell arcs that it cuts. The
routed netlist and SPEF of each level are read in OpenSTA, the tiles and the
SRAMs by their Liberty views as at sign-off, one session a mode and corner.
The databases were the top's ``7_eco`` of 23 December, 16:38, built on the
tile views of 15:54, and the tile's ``7_eco`` of 16:37. All runs were pinned
to one core::

    make exceptions CPUS=11
    make exceptions-tile CPUS=11
    taskset -c 11 signoff run -j 1 signoff/tfp_tile.toml --only exceptions --out build/h_exc_tile
    taskset -c 11 signoff run -j 1 signoff/tfp_top.toml --only exceptions --out build/h_exc_top

The script was run once on a copy of the tile's functional constraints with
``set_false_path -from [get_ports scan_en]`` added, which it reported as
matching nothing, and once with a ``set_disable_timing`` added, which it
refuses with an error.

2 Which exception excepts thousands
===================================

The whole sign-off run of the top before this work counted 10 exceptions
and 6,402 excepted endpoints. 6,322 of them belong to the two reset
exceptions of ``shift``, 3,161 each::

    constraints/tfp_top.shift.sdc:33
        set_max_delay -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}] 5000
        endpoints      3161
        kinds          1958 flop D, synchronous reset, 921 flop D, 263 clock gate ENA,
                       12 tfp_tile rst_n, 7 output port
        with it: 3740.9 ps at trk_valid, without it: untimed

All but four of these paths pass the bypass input (A2) of one of the four
reset selects, so they are the reset logic of the written reason: registers
with a synchronous reset, registers that the reset reaches through the
handshake masks, clock gate enables, the tiles' reset pins and the masked
ready and valid outputs. The other four end at the first synchronizer
stages, which the reason did not name. Its comment now does.

The exception cannot be narrowed with ``-to`` or ``-through`` so that the
rest is timed normally, because the reset pins have no clock. A path
dropped from the bound goes untimed, and a first stage dropped from it
becomes an unconstrained endpoint. Timing the pins as clocked inputs in
``shift`` was tried in a scratch session, with 550 ps against ``clk`` for
``rst_n`` and 900 ps against ``axi_clk`` for ``axi_rst_n`` and both
exceptions lifted. Setup passed with 7,827.9 ps (SS), but hold failed at
``u_axi_reset.u_sync.stage1$_DFF_P_/D`` by 75.3 ps (SS) and 42.0 ps (FF),
and the pins would need a shift budget of their own. That was not taken
further.

3 Reset bound in functional mode
================================

In ``func`` the reset bound and its hold exception also reached the bypass
input of each reset select, where ``test_mode`` low cuts the arc, so the
timer ended four paths there. Both exceptions were narrowed with ``-to`` to
the D pins of the first synchronizer stages, which is what their reason
states.

============================================= ============= =============
Path                                          Before        After
============================================= ============= =============
reset pins to first stages, bound at SS       +394.1 ps     +394.1 ps
reset pins to first stages, bound at FF       +673.4 ps     +673.4 ps
reset pins to the four bypass inputs          bounded       untimed, cut
============================================= ============= =============

The bypass inputs have no check of their own, and the four first stages
are listed by ``check_setup -unconstrained_endpoints`` alike before and after
the change.

The scan setup exceptions of ``func`` were kept. Without them the top's own
chain heads would miss setup at SS (``u_linker.g_lane[7].u_lane.g_entry[1].value[27]``
by 345.0 ps, ``u_archive_west.g_slice[3].data_q[3]`` by 41.5 ps) on scan
inputs that a low ``scan_en`` leaves unused, and the tiles' scan inputs by up
to 579.3 ps. Their comment now says that the scan input checks of the flops
hold whatever ``scan_en`` is, as those of the tiles' views do.

4 Figures
=========

The counts of the script and of the sign-off command are given below.

===== ===== ============ ================== ================== ==================
Level Mode  Exceptions   Excepted, before   Excepted, after    Sign-off audit
===== ===== ============ ================== ================== ==================
tile  func  1            0                  0                  see below
tile  shift 1            0                  0
top   func  6            80                 72                 50 min (48.7)
top   shift 4            6,322              6,322              42 min (53.9)
===== ===== ============ ================== ================== ==================

The sign-off command, run on the exceptions check alone, counted the same
endpoints for each exception and passed all three items (reasons, paths,
blanket) at both levels::

    tfp_tile  PASS  exceptions   3 of 3 items passed, 1535 s
              figures: exceptions=2 excepted_endpoints=0
    tfp_top   PASS  exceptions   3 of 3 items passed, 8686 s
              figures: exceptions=10 excepted_endpoints=6394 max_delays_ns=6

The tile's run took 25.6 min and the top's 144.9 min, of which the
extraction and the six timing sessions took about 50 min and the audits the
rest. The audit times in brackets are those of the whole sign-off run
before this work. The audit of ``func`` took as long with 72 or 80 excepted
endpoints as that of ``shift`` with 6,322, so its time follows the size of
the design and not the number of excepted endpoints. Narrowing the
exceptions does not shorten it.

Each session of the script took 170 to 225 s at the top (14.8 min for the
four) and 38 to 77 s at the tile (2.8 min).

5 Not checked
=============

The layout flow was not run for this work. The constraint files are inputs
of every stage of the top from synthesis on, so make rebuilds the top after
this change. A rebuild that another session started at 17:06 read the
narrowed file: synthesis gave no constraint warning, and the placed top's
report (``4_report.log``, 17:07) listed no constraint that matches nothing
and no unconstrained endpoint. The first stages are named as the
synthesized netlist names them (``u_*_reset.u_sync.stage1*``).

In ``shift`` the timer passes no clock through the 468 clock gates of the
top (89 in the tile) whose test enable is held at 1, so the registers behind
them are unclocked in these sessions. The reset bounds are path delays and
do not depend on it, and sign-off times those registers.
