.. ============================================================================
.. top_vt_eco_06.rst
.. Vt recovery of the release 1.1 top
.. ============================================================================

==================================================
top_vt_eco_06: Vt recovery of the release 1.1 top
==================================================

The recovery stage ran unchanged on the closed top of top_route_05, with
the recovered tile of release 1.0 (``8_vt_eco.def`` ``0787eb2b8b1e...``),
by the flow of commit c9c5bab at ``THREADS=8 CPUS=0-7``. It times the
closed top on OpenROAD's extraction with each via's resistance, as the
sign-off does, and swaps cells in place between flavours of equal
footprint while setup at SS keeps its floor of 9 ps (9 ps more on paths
into the tiles) and hold at FF its start.

1 Results
=========

The stage's report gives the figures below.

============================ =============== ===============
Figure                       Closed          Recovered
============================ =============== ===============
Setup WNS, func SS           +13.1 ps        +9.0 ps
Hold WNS, func FF            +4.4 ps         +7.7 ps
Setup WNS, shift SS          +3,781.2 ps     +3,643.5 ps
Logic cells SLVT / LVT / RVT 11.5 / 13.0 /   1.2 / 8.5 /
                             75.6%           90.3%
Leakage of the top at TT     135.7 uW        36.5 uW
============================ =============== ===============

12,186 cells changed flavour (5,687 L to R, 2,836 SL to L and 3,663 SL to
R), 129 swaps were undone, no net was routed again and none was wired
otherwise. The registers' 1,019 cells and the clock network keep their
cells. The swaps stopped mostly at the archive input registers, whose
paths reached the 9 ps floor.

Before the port budgets were read on the wires (commit c9c5bab), the same
stage on the first build of the release 1.1 flow started at -57.0 ps of
setup on this extraction, where that build's ECO stage had read +11.1 ps,
which first showed the stages' reading of the port budgets to differ from
the sign-off's.
