.. ============================================================================
.. xcheck_01.rst
.. Four-state reset check of the top RTL
.. ============================================================================

==========================================
xcheck_01: unknown outputs after reset
==========================================

``make xcheck`` simulates the RTL of ``tfp_top`` in the four-state simulator
from an unknown start state. Every register, synchronizer and SRAM word
starts unknown. Both reset pins are low from the start and are released
after their minimum lengths (4 ns for ``rst_n``, 8 ns for ``axi_rst_n``),
with ``test_mode`` and ``scan_en`` low. The testbench then sends frames of 6
to 20 hit words, takes tracks with ``trk_ready`` high 70% of the time,
writes the weights, cut and window with a commit, and keeps reading and
writing random registers with random ``bready`` and ``rready``. The archive
bus takes random words from the first edge.

In the middle of each of 1,500 ``clk`` cycles the testbench checks that
``hit_ready``, ``trk_valid``, ``arc_out_valid`` and every AXI4-Lite ready and
valid are known from the second rising edge of their clock after reset
assertion, where the synchronized reset masks them. ``trk_eof``,
``s_axi_bresp`` and ``s_axi_rresp`` are checked while their valid is high,
and ``res_valid``, ``res_last`` and ``res_frame_end`` of all twelve tiles
from the third edge, where the tile registers take their reset values. The
RTL's own assertions are switched on at the same edge, because their
``disable iff`` terms are unknown while the synchronizers fill. The run fails
on too little traffic (fewer than three frames, no trailer, no tile result
or no read).

The RTL passed with seeds 1 to 4, each in about a second::

    xcheck: 1498 cycles sampled, 143 hit words and 11 frames in, 569 words and 9 trailers out
    xcheck: 1938 tile results, 57 AXI4-Lite writes, 43 reads
    xcheck: 1 samples with unknown outputs before the reset acted
    xcheck: PASS, no unknown control output after reset

The one unknown sample lies before the mask acts, and it shows that the run
does start from an unknown state.

The check was run on two copies of the RTL, each with one reset removed, in
the build folder. Both failed, as shown below.

===================================== ================ ===================================================
Copy                                  Unknown samples  First report
===================================== ================ ===================================================
none                                  0                PASS
``tfp_config.sv`` without the reset   6                ``s_axi_bvalid`` unknown at 12.0 ns, ``axi_clk``
of ``response_valid``                                  edge 6, until the first write response
``tfp_tile.sv`` without the reset of  1,492            ``res_frame_end`` unknown at 7.0 ns, then
``frame_end``                                          ``trk_valid`` from 26.0 ns, no track out
===================================== ================ ===================================================

The run checks one reset sequence, both resets together at their minimum
length. Each reset alone in mid-traffic is covered by the top testbench.
Data outputs (``trk_data``, ``s_axi_rdata``, ``arc_out_data``) are not
judged, and a start state drawn at random in two states was not run.
