Run clean1: sign-off from a clean checkout
==========================================

Run clean1 is one ``make signoff THREADS=8`` in a fresh clone of commit ec4538b with an empty build
folder, the first with the frozen outline taken from the floorplan script rather than derived from
the synthesized area. It built every stage from synthesis to GDS in one piece, ran
``signoff run signoff/tte.toml`` (run signoff7) and every own script of that commit, and ended with
``exit 0`` after 7,198 s.

Stage times
-----------

==============  ========  ==============  ========
stage           time (s)  stage           time (s)
==============  ========  ==============  ========
synth           87        route_global    395
floorplan       7         route_detail    1,565
scan            1         eco_1           1,323
pdn             9         eco_2           441
place_global    279       eco_sizing_1    847
place           25        eco_sizing_2    551
scan_stitch     56        final           106
cts             130       gds             12
==============  ========  ==============  ========

The stages took 5,834 s, the sign-off command 1,004 s and the own scripts the rest.

Verdict
-------

::

    SIGNOFF PASS tte: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff: fourstate pass
    signoff: scan-final pass
    signoff: gray-slow pass
    signoff: gray-fast pass
    signoff: gray-faults pass
    signoff: clocks-slow pass
    signoff: clocks-fast pass
    signoff: clock-faults pass
    signoff: utilization pass
    signoff: laneclock pass

The lock check had nothing to compare in a clone outside the project's workplace. The record check
passed, so every main figure lies within 2% of the record of run signoff5.

Against route3
--------------

Nothing differs. The floorplan report gives the derived and the frozen die as the same 2,256.96 x
1,504.44 um, and global routing ended at -0.332 ns (TNS -2.240 ns) as in route2. Run signoff8, the
second pass below on the same database, gives every figure of the record of signoff5 to the digits
recorded.

=====================================  ==============  ==============
figure                                 route3          clean1
=====================================  ==============  ==============
setup, ``func``, slow                  +0.190 ns       +0.190 ns
setup, ``shift``, slow                 +0.257 ns       +0.257 ns
hold, both modes, fast                 +0.053 ns       +0.053 ns
power, workload run                    84.0 mW         84.0 mW
static IR drop                         1.8 mV (0.15%)  1.8 mV (0.15%)
signal wire / vias                     4,204,131 um /  4,204,131 um /
                                       518,126         518,126
cell area                              1,207,917 um2   1,207,917 um2
=====================================  ==============  ==============

Margins
-------

The margin columns come from the clock report of the second pass, whose script adds them to the
same measurement. Clock insertion delay and skew at the registers, extracted, with derates (``make own-clocks-slow``
and ``own-clocks-fast``), against the limits of 2.7 ns and 0.6 ns (core) or 0.5 ns (lanes). The
register clock has no limit.

=========  ======  ==============  ===========  ==============  ===========
clock      corner  insertion (ns)  margin (ns)  skew (ns)       margin (ns)
=========  ======  ==============  ===========  ==============  ===========
clk_core   slow    2.597           0.103        0.522           0.078
clk_core   fast    1.159           1.541        0.239           0.361
clk_lane0  slow    0.938           1.762        0.029           0.471
clk_lane1  slow    0.952           1.748        0.040           0.460
clk_lane2  slow    0.932           1.768        0.033           0.467
clk_lane3  slow    0.938           1.762        0.034           0.466
lanes      fast    at most 0.419   at least     at most 0.025   at least
                                   2.281                        0.475
clk_reg    slow    0.847           -            0.015           -
clk_reg    fast    0.380           -            0.019           -
=========  ======  ==============  ===========  ==============  ===========

The worst path of each mode and corner (slack in ns)::

    func  slow setup  +0.190  g_lane[1].u_lane.u_dfe.error_value[7] -> _241320_/GATE (clock gate enable)
    func  fast hold   +0.053  g_lane[2].u_lane.u_ffe.s4_raw[5] -> g_lane[2].u_window.wr_data_q[6]/SCD
    func  fast setup  +2.598  bc_tx_ready -> u_tap_transfer.word[1]
    func  slow hold   +0.164  g_lane[3].u_lane.u_dfe.first_table[88] -> u_reg_bridge.response_data[29]/SCD
    shift slow setup  +0.257  rst_core_n -> u_tap_transfer.taps[56]/RESET_B (6.0 ns bound on the reset)
    shift fast hold   +0.053  g_lane[2].u_lane.u_ffe.s4_raw[5] -> g_lane[2].u_window.wr_data_q[6]/SCD
    shift fast setup  +3.875  rst_core_n -> u_tap_transfer.taps[56]/RESET_B
    shift slow hold   +0.164  g_lane[3].u_lane.u_dfe.first_table[88] -> u_reg_bridge.response_data[29]/SCD

No margin moved against route3, since the database is the same. The core clock's insertion delay
keeps the least margin of any target.
