Run route3: two ECO rounds and driver sizing
============================================

Run route3 continued from the detailed routing of run route2 (``8_route.odb``, unchanged) with the
ECO stages of commits 2aba383 and 5088c46: two ECO rounds, each on its own extraction, then a
sizing stage for the slew misses. ``signoff run signoff/tte.toml`` judged the result twice, as
signoff3 after the second round and as signoff4 after the sizing stage.

ECO rounds
----------

=======================  ==========================  ==========================
figure                   round 1 (from 8_route)      round 2 (from round 1)
=======================  ==========================  ==========================
setup on entry (slow)    -0.187 ns                   -0.427 ns (recovery)
hold on entry (fast)     -0.039 ns                   +0.009 ns
slew and capacitance     23 violations               14 violations
port and pin buffers     7 scan inputs, 23 SRAM      none
                         outputs
repair                   20 buffers, 1 resize,       2 buffers, 1 resize,
                         13 hold buffers             3 hold buffers
nets routed again        284                         33
time                     1,397 s                     532 s
=======================  ==========================  ==========================

The second round found the recovery miss that the first round's slew repair had made (see run
route2) and resized the buffer, which took setup to +0.195 ns. Sign-off then (signoff3) passed
slack, and failed only on gatesim and electrical.

Two faults remained. Ten pins still missed the slew limit by up to 0.106 ns at the slow corner.
``repair_design`` reported them but changed nothing, with the warning::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

since it sizes on wire load models once the SPEF replaces the estimates. A third round of the same
script (``eco_3``, 463 s) confirmed that and was dropped. The sizing stage
(``flow/eco_sizing.tcl``) now takes the violators from ``report_check_types`` on the extracted
wires and sizes up each driver or, for an ``sg13g2_a22oi_1`` or ``sg13g2_nand3_1``, which have no
larger size, puts a buffer after it::

    _227893_ (sg13g2_a22oi_1) buffered
    _218664_: sg13g2_inv_1 -> sg13g2_inv_2
    6 drivers sized up or buffered
    46 nets routed again

The gatesim fault was in the testbench. Every run on the final netlist failed from the first
random start with::

    ERROR 1892.000 ns: afe_rot3 moved by -32 steps at once

The AFE model takes the step from the code of the last change event, and in that start lane 3's
rotator code was already 0 when the reset came, so no event set the reference and the first step
was measured against a random value. The model now takes the code as its reference during reset.
The same starts passed on the synthesized netlist only because its flops drew other values.

Own scripts on the final database
---------------------------------

=========================================  =================================================
script                                     result
=========================================  =================================================
clock insertion and skew, slow             core 2.597 ns / 0.522 ns; lanes at most 0.952 /
                                           0.040 ns
clock insertion and skew, fast             core 1.160 ns / 0.239 ns; lanes at most 0.419 /
                                           0.025 ns
Gray report, slow                          launch to capture at most 0.497 ns, spread at
                                           most 0.424 ns (lane 1 read pointer)
Gray report, fast                          at most 0.207 ns and 0.185 ns
scan shift on the final netlist            all 16 chains, broken copies rejected
=========================================  =================================================
