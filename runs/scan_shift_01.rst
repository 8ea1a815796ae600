.. ============================================================================
.. scan_shift_01.rst
.. Scan shift simulation of the placed tile and top
.. ============================================================================

==============================================
scan_shift_01: scan chains of the placed levels
==============================================

``make scan-sim-tile`` and ``make scan-sim-top`` shift every chain of the
placed netlist (``4_place.v``) in the four-state simulator with the
platform's cell models, at the 10 ns shift period with ``scan_en`` and
``test_mode`` high. The top simulates each of its twelve tile instances with
the placed tile netlist and its SRAMs with the project's macro model. The
platform ships RVT models only, so the simulated copy of each netlist names
the RVT cell in place of its LVT and SLVT twins, which have the same function.

Each chain is first flushed with zeros, which gives its polarity at the
output, and then takes a pattern whose first bit is a one followed by random
bits. The first change at the output gives the chain's length, and every
later bit must equal the input delayed by that length, inverted where the
flush gave a one. The expected lengths are the stitch lines of each level's
placement log, and their sum must equal the scan flops of the netlist. The
inverters that placement repair put on the chains (14, 2, 14 and 8 in the
tile's four) are counted from the netlist, and together with the flops' QN
outputs they must give the polarity that the flush found.

Both levels passed. The lengths are given below.

========== ========= ================== ======== =========== ============
Level      Chains    Length             Clock    Output      Run time
========== ========= ================== ======== =========== ============
tile       0 to 2    1,141              clk      inverted    about 3 s
tile       3         1,139              clk      inverted
top        0 to 23   2,282 (j mod 4 <   clk      true        about 12 s
                     3), 2,278 (j mod
                     4 = 3), two tiles
top        24 to 30  2,288              clk      true
top        31        265                axi_clk  inverted
========== ========= ================== ======== =========== ============

The tile holds 4,562 scan flops and the top 71,025 (16,281 of its own and
twelve tiles). Some lines of the tile's run follow::

    chain 0: length 1141, inverting stages 1155, pattern of 1661 bits inverted
    chain 3: length 1139, inverting stages 1147, pattern of 1661 bits inverted
    scan_shift: 4 passed, 0 failed

The check was run twice on copies of the placed tile netlist with one chain
connection changed, on the flop ``u_kink.t1_high_product[19]``, the 600th
from the output of chain 2. Both runs failed, as shown below.

======================================= ==================================================
Change                                  Result
======================================= ==================================================
none                                    4 passed, 0 failed
SI takes the flop's own D input, as     chain 2: FAIL, output unknown after 1151 zeros
before stitching
SI takes the net one flop further up,   chain 2: FAIL, length 1140, expected 1141
so one flop is skipped
======================================= ==================================================

The simulation runs without timing (no SDF), so it shows the chains'
connections and order, not shift hold. Shift timing is left to the sign-off
timing of the ``shift`` mode. Capture and ATPG patterns are not run.
