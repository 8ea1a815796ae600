.. ============================================================================
.. top_cts_01.rst
.. The top's clock structure tried at the clock tree stage
.. ============================================================================

================================================================
top_cts_01: trunk, taps and regions of the top's clock, by trial
================================================================

The top was rebuilt from its placed database (release 1.0's, byte for byte)
with a clock trunk built by script and trees grown by the builder below its
taps. Each trial ran the clock tree stage alone at 7 threads, on estimated
wires, and the figures below are read right after the trees were built,
before repair, unless a row says otherwise. Arrivals are at SS, late, with
the 5% derate; FF arrivals are early. The trials ran on working versions of
flow/clock_trunk.tcl and flow/cts.tcl; the last row is the flow as
committed with release 1.1's settings.

1 Trials
========

The mean ``clk`` arrival over the top's 16,016 registers is the figure
that the structure had to bring from about 700 ps to 500 ps.

================================================================ ========= ========== ===========
Trial                                                            Taps, SS  Registers  Hold buffers
                                                                 (ps)      mean (ps)  at the tree
================================================================ ========= ========== ===========
Release 1.0: one tree from the pin                               none      713.1      8,910
Trunk of ``BUFx12f`` at 80 um, three taps, every sink on the     378-383   726.0
tap of its band, gated nets built first
Same, trunk at 120 um                                            347-351   694 to 713
Same, clock gates split at a 25 or 40 um reach                   347-355   706 to 715
South band on a root of its own fed from the spine's foot,       355-359   659.7
margin strips on roots fed from the taps, buffers ahead of each
root to the taps' mean
Same, the builder held to RVT while it builds                    355-358   701.5
Same, trunk of ``INVx13`` at 100 um                              328-337   670.8      12,245
Same, clock gates split at 25 um                                 326-338   669.8      7,721
Margin roots fed from the root itself                            409-419   741.4
Margin roots fed from a buffer of their own beside the root,     345-356   659.2
sinks over 70 um from the spine's axis on the margin roots
Builder options: clusters of 30, skew 40 ps, cluster span 30 um  328-336   662 to 676
Committed: ``BUFx12f`` trunk at 120 um, gates split at 40 um     360-364   667.8      5,507
with copies merged back, regions as above, scan order
================================================================ ========= ========== ===========

The taps stay within 15 ps of each other in every trial with equal
branches; with the ``BUFx12f`` trunk they lie within 4 ps at SS and FF, and within
9 ps on extracted wires after the ECO stage, where the taps' own trees
differ.

2 Where the latency goes
========================

The trunk from the pin to the taps is 36 um along the foot of the die, 327
um up the spine and 150 um down or up a branch: 513 um in five trunk and
two branch stages. Each stage of ``BUFx12f`` and up to 120 um of M7 takes
40 to 55 ps at SS, so the taps stand at 345 to 365 ps. Inverters at 100 um
brought the taps 20 ps earlier, but the registers no earlier and setup at
the clock tree stage 30 ps worse, so the trunk keeps buffers.

Below the taps the builder takes 300 to 330 ps to the registers, in six to
eight levels of RVT buffers at 35 to 55 ps each. The deepest branches end
at the archive slices in the margin strips, whose 64 registers a gate span
up to 180 um of their fence, and at the tiles' clock pins, which it
balances against 208 ps of insertion in the tile. Splitting the clock gates
shortened the gated trees but not the taps' trees, whose depth the builder
sets by its own balance. Margin roots fed from the root through its own net
loaded the root with six lines and made the taps 70 ps later.

The mean therefore stays at about 660 ps on estimated wires and 653 ps on
extracted ones (top_route_05), against the target of 500 ps. Three
different structures (taps with bands, taps with regions fed from the taps,
taps with regions fed from the trunk) and the builder's options were tried,
so the target stays in signoff/pending with this figure and cause. A
shallower tree would need faster clock cells than the RVT that the Vt plan
gives them.

3 What the trials changed
=========================

The split clock gates, the scan order and the regions cut the hold buffers
at the tree from 8,910 to 5,507, although the latency changed little. A
split copy that legalizing left over 40 um from its registers broke the
clock slew at TT (103.7 ps at an archive register, 49 sinks over 60 ps), so
such copies are merged back into their gate (one in the committed run).
The builder, which resizes earlier trees' cells from every library, is held
to RVT while it builds; lifting that mark afterwards first freed the
``HB1xp67`` delay cells for repair, which the flow now bars again.
