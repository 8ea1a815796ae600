.. ============================================================================
.. handoff_01.rst
.. Hand-off views of both recovered levels
.. ============================================================================

==================================================
handoff_01: hand-off views of the recovered levels
==================================================

``make handoff THREADS=8 CPUS=0-7`` at commit 405c6e4 wrote the views of
the recovered tile (tile_vt_eco_03) and the recovered top (top_vt_eco_03)
into ``build/handoff/tfp_tile`` and ``build/handoff/tfp_top``, and
scripts/check_handoff.py passed both sets::

    check_handoff: tfp_tile: 11 views, manifest build/handoff/tfp_tile/MANIFEST.txt
    check_handoff: tfp_top: 11 views, manifest build/handoff/tfp_top/MANIFEST.txt

======================== ============= ==============
View                     tfp_tile      tfp_top
======================== ============= ==============
GDS                      42.4 MB       251.2 MB
LEF                      69.7 kB       235.9 kB
Netlist                  7.9 MB        66.0 MB
Liberty SS               1.08 MB       3.76 MB
Liberty TT               1.09 MB       3.74 MB
Liberty FF               1.12 MB       3.70 MB
SPEF (each corner)       26.7 MB       153.5 MB
SDC ``func`` / ``shift`` 203.7 kB      655.6 / 652.6 kB
======================== ============= ==============

The tile's LEF is byte for byte the closed tile's. The SPEF of the three
corners is one extraction, since the kit gives one set of extraction rules.

The tile's functional SDC was also read back once by hand in OpenSTA, with
the hand-off netlist and SS SPEF and nothing else: it read without an
error and timed the tile at +3.1 ps of setup at SS, on the tile of
tile_vt_eco_02 (3 ps floor), as the flow's timer had read it (+3.0 ps).
That read-back is not part of the make target.
