.. ============================================================================
.. ci_checks_01.rst
.. The flow's checks on deliberately broken inputs
.. ============================================================================

=====================================
ci_checks_01: checks on broken inputs
=====================================

Each check of the flow was run once on an input broken for the purpose, to
show that it fails. None of these inputs is kept.

The stage report (``flow/report.tcl`` with ``STRICT=1``, as ``make ci-flow``
runs it) was given a constraint file in which one output delay named a port
that does not exist, so that the outputs it should have covered were left
without a delay. It exited with 1::

    FAILED: unconstrained endpoints:
    root[0]
    root[10]
    ...
    FAILED: constraints that match nothing:
    get_ports no_such_port

The same report on a copy of the placed top in which one SRAM was moved onto
two tiles and one flop's VDD pin was disconnected exited with 1::

    FAILED: macro u_sram\[0\].u_macro is not fixed
    FAILED: macros u_sram\[0\].u_macro and u_tile\[0\] overlap
    FAILED: macros u_sram\[0\].u_macro and u_tile\[2\] overlap
    FAILED: supply pin u_config.read_data\[4\]$_DFFE_PP_/VDD is not on a POWER net
    FAILED: check_placement:
    [WARNING DPL-0005] Overlap check failed (25).

The floorplan check (``scripts/check_floorplan.py``) was given a copy of the
placed tile's DEF with ``res_valid`` moved to the west edge. It exited with
1::

    FAIL  417 signal pins on their edges (1 not, such as res_valid on the
          west edge at 0.76, not east 0.0-1.0)
    1 failed

The Vt share report (``scripts/vt_shares.py``, which each placement and
``make vt-shares`` run) was given the first 20,000 bytes of the routed
tile's DEF without its ``COMPONENTS`` line. It exited with 1, and the
recipes keep that exit through their copy to the report file
(``set -o pipefail``)::

    vt_shares: no COMPONENTS in the DEF

The report of the slacks between the two clocks (``flow/clock_relation.tcl``,
``make clock-relation``) was run on the routed tile with the tile's
functional constraints, which have no ``axi_clk``. It stopped with an
error, and make with it::

    Error: clock_relation.tcl, 30 clock_relation: constraints/tfp_tile.func.sdc has no clock axi_clk
    make: *** [flow/timing.mk:86: stage-clock-relation] Error 1

Given the top's SPEF cut off before its 2,000th net, the same script
stopped at the parasitic annotation check that it shares with flat timing
and the port register clocks (``flow/annotation.tcl``)::

    Error: clock_relation.tcl, 25 clock_relation: unannotated driver arc_in_data[0] not found

The check names an unannotated input port as not found, since it looks the
driver up among pins only; it stops the run all the same.

On the unbroken databases all of these checks pass.
