.. ============================================================================
.. top_place_04.rst
.. Top placement after the linker, enumerator and hit writer rework
.. ============================================================================

======================================================
top_place_04: reworked top, reset synchronizers fenced
======================================================

The top was synthesized, floorplanned and placed again after three RTL
changes: the halved linker (1f31614), the smaller enumerator (937dac4) and
the reworked hit writer with one reset synchronizer for each port group
(4a9cb52). The tile's views come from its placed database of
tile_place_02, which did not change.

With the RTL of 937dac4 alone, synthesis gave 50,281 cells and placement
met setup with +48.7 ps. With 4a9cb52 synthesis gives 42,431 cells, of
which 42,262 count against the specification's limit of 51,000 (buffers
and ties aside). Of these, 16,281 are flops and 6,747 inverters, 4,002 of
which invert a flop's QN output, because registers keep their RTL values
and the scan flop has no Q. Placement met setup with +52.3 ps and no failing
endpoint, so no path fails at 0 ps. The plan's reserve of 100 ps was missed
by 42 endpoints.

Two of those were the port handshakes, both from a reset synchronizer that
the RTL places beside its port::

    u_hit_reset.u_sync.stage2   -> hit_ready   +77.8 ps
    u_track_reset.u_sync.stage2 -> trk_valid   +81.4 ps

    ^ u_track_reset.u_sync.stage2$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)   43.8
    v u_track_reset.u_select/Y (AO22x2_ASAP7_75t_SL)                  78.7
    v load_slew4609/Y ... load_slew11729/Y (six buffers)             288.1
    v _44516_/Y (AND2x4_ASAP7_75t_SL)                                322.0
    v output1418/Y (BUFx3_ASAP7_75t_SL)                              437.8

The placer had put the core, hit and track synchronizers side by side in
the channel between tile rows 0 and 1, just east of the spine (about
x = 190 um, y = 176 um), where their reset trees pull them, and each mask
then crossed half the die to its pins. The
floorplan now fences ``u_hit_reset`` and ``u_track_reset`` into the margin
strips beside the hit and track pins (``MARGIN_FENCES``), and each fence
region gets its own name, since two now share an edge. The mask paths then
hold +164.8 ps (``trk_valid``) and +314.6 ps (``hit_ready``, now from
``ready_q``). The reset trees that these synchronizers drive still hold
+161.2 ps into the link lanes and +191.2 ps into the hit writer.

The endpoints left under 100 ps after the fix are given below by register
group (count, worst slack in ps)::

      8   50.5 u_linker.u_out.g_entry[*].value       from trk_ready
     20   62.1 u_linker.g_group[*].near_word
     15   62.2 u_enumerator.g_group[*].u_stream.g_entry[*].entry
      4   74.5 u_enumerator.u_frame_sched.count_l3_total
     28   74.6 u_hit_writer.info_drops[*][*]
      1   81.3 u_linker.g_lane[*].u_lane.count
      1   83.8 u_enumerator.u_frame_sched.claim_bin
      1   88.2 u_hit_writer.ready_q

The worst starts at ``trk_ready`` with its 450 ps budget and fans out to
the output queue's entries, which the placer spread along the channel
between tile rows 2 and 3 (x = 156 to 289 um). A fence of the output queue
beside the track pins overlapped the track reset's fence and detailed
placement failed, so it was not kept. The others are paths inside the link
lane merge, the group streams and the writer's counters, which move from
run to run (the writer's counters are the reason the count of endpoints
under 100 ps rose from 42 to 78). The top's repair still aims at 0 ps
(``SETUP_MARGIN = 0``).

The three placements are compared below.

====================== ============= ============= ==============
Figure                 937dac4       4a9cb52       4a9cb52, fenced
====================== ============= ============= ==============
Synthesized cells      50,281        42,431        42,431
Placed cells           69,157        61,359        60,715
Cell area (um2)        11,842.2      10,815.7      10,797.6
Setup WNS at SS        +48.7 ps      +52.3 ps      +50.5 ps
Setup TNS at SS        0             0             0
Hold WNS at SS         +25.5 ps      +26.4 ps      +25.8 ps
Endpoints under 100 ps --            42            78
RVT / LVT / SLVT       80 / 12 / 9%  76 / 14 / 11% 79 / 11 / 10%
====================== ============= ============= ==============

The early sign-off run on the fenced placement passed its lock, tap,
constraint and exception checks.

Synthesis still reports ``axi_rst_n`` to ``s_axi_arready`` as its latest
path, missed by 58 ps, through the test-mode bypass. The layout's timer
stops the pin at the bypass gate by case analysis, so the path does not
exist in the functional mode. The figures rest on ideal clocks, placement
parasitics, the tile's views and the SRAM's single typical view, so they
are estimates. The fast corner and the shift mode were not timed.
