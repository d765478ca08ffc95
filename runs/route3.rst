Run route3: two ECO rounds and driver sizing
============================================

Run route3 continued from the detailed routing of run route2 (``8_route.odb``, unchanged) with the
ECO stages of commits 2aba383, 5088c46 and 046bf8c: two ECO rounds, each on its own extraction,
then the sizing stage for the slew misses. ``signoff run signoff/tte.toml`` judged it three times,
as signoff3 after the second ECO round, signoff4 after a first, single sizing pass and signoff5
after the two sizing rounds of commit 046bf8c.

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

With this single sizing pass, run signoff4 passed 28 checks and failed electrical on one pin,
``u_tap_transfer.u_sram.u_macro/A_DIN[16]``, at 0.620 ns against the SRAM input's limit of
0.595 ns, a net that the pass had rerouted. The stage therefore runs twice, each round on its own
extraction, and holds cell pins at 2.25 ns, 10% under Liberty's limit. The first round sized up or
buffered eight drivers and routed 67 nets again (819 s), the second sized up one inverter and routed
two nets (420 s). The final database has setup +0.190 ns and hold +0.053 ns on the flow's own
extraction.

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
clock insertion and skew, fast             core 1.159 ns / 0.239 ns; lanes at most 0.419 /
                                           0.025 ns
Gray report, slow                          launch to capture at most 0.497 ns, spread at
                                           most 0.424 ns (lane 1 read pointer)
Gray report, fast                          at most 0.207 ns and 0.185 ns
scan shift on the final netlist            all 16 chains, broken copies rejected
=========================================  =================================================

Sign-off
--------

Run signoff5, on the final database of commit 046bf8c, gave::

    SIGNOFF PASS tte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.190 ns in ``func`` and +0.257 ns in ``shift`` at the slow corner, hold +0.053 ns at
the fast corner, 84.0 mW on the workload run, a static drop of 0.15% (1.8 mV), 4,204,131 um of
signal wire and 518,126 vias. The DRC check ran the kit's main, front-end and well rules and left
out the extra rules, as the configuration sets for a design of this size. The record check does not
apply to a run that writes ``runs/signoff.csv``.

The worst path of each mode and corner in signoff5 (slack in ns; the fast-corner setup and the
slow-corner hold are listed for completeness)::

    func  slow setup  +0.190  g_lane[1].u_lane.u_dfe.error_value[7] -> _241320_ (clock gate enable)
    func  fast hold   +0.053  g_lane[2].u_lane.u_ffe.s4_raw[5] -> g_lane[2].u_window.wr_data_q[6] (scan path)
    func  fast setup  +2.598  bc_tx_ready -> u_tap_transfer.word[1]
    func  slow hold   +0.164  g_lane[3].u_lane.u_dfe.first_table[88] -> u_reg_bridge.response_data[29]
    shift slow setup  +0.257  rst_core_n -> u_tap_transfer.taps[56] (6.0 ns bound on the reset)
    shift fast hold   +0.053  g_lane[2].u_lane.u_ffe.s4_raw[5] -> g_lane[2].u_window.wr_data_q[6]
    shift fast setup  +3.875  rst_core_n -> u_tap_transfer.taps[56]
    shift slow hold   +0.165  g_lane[3].u_lane.u_dfe.first_table[88] -> u_reg_bridge.response_data[29]

The tightest setup path is still a clock-gate enable inside a lane's LMS gate, whose clock pin is
reached before the registers behind it, so the enable loses part of the cycle.

A second run on the same database without writing the record (signoff6) compared its figures with
``runs/signoff.csv`` and gave ``SIGNOFF PASS tte: 30 passed; not applicable: frozen, rebuilt,
levels, faults``.
