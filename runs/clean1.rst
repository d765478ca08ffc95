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

Later passes on the same database
---------------------------------

The clone was brought to later commits and ``make signoff`` run again in it. No stage input had
changed, so no stage was redone, and each pass ran the sign-off command and the own scripts of its
commit on the database of the first pass. A symbolic link beside the clone gave the lock check the
locked limits to compare.

======  =========  =========  ==========================================================
pass    commit     sign-off   own scripts
======  =========  =========  ==========================================================
1       ec4538b    signoff7   all 10 pass
2       49fa05e    signoff8   all pass but ``model`` (up to 187.2 ps against 10 ps)
3       02f3da7    signoff9   all pass but ``model``, listed in ``signoff/pending``
======  =========  =========  ==========================================================

Pass 2 brought the bench cases for the two surviving mutants, the hand-off views with the model and
abstract checks, and margin columns in the clock and Gray reports. Pass 3 brought the timing
models' correction for the drivers and loads of the port constraints.

Release bars
------------

Run signoff10 ran ``signoff run signoff/tte.toml --release`` on the same database at commit
02f3da7, in 963 s::

    SIGNOFF PASS tte: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release counts the main bench alone for mutants (28 of 30 and 20 of 20 caught, survivors 12 and
26) and leaves out the kit's extra DRC rules at this size, which ran on their own below.

Gray pointer buses
------------------

``make own-gray-slow`` and ``own-gray-fast`` in pass 3, on the extracted database with propagated
clocks. Delay is launch to capture without clock latency, spread the latest late arrival at the six
first-stage D pins less the earliest early arrival, and the margins are to 6.0 ns and 1.0 ns. ::

    slow corner
    bus            bits launch    capture    delay_min  delay_max   spread delay_margin spread_margin  result
    lane0_wr_gray     6 clk_lane0 clk_core       0.415      0.491    0.205        5.509         0.795  pass
    lane0_rd_gray     6 clk_core  clk_lane0      0.352      0.468    0.378        5.532         0.622  pass
    lane1_wr_gray     6 clk_lane1 clk_core       0.392      0.484    0.218        5.516         0.782  pass
    lane1_rd_gray     6 clk_core  clk_lane1      0.335      0.497    0.424        5.503         0.576  pass
    lane2_wr_gray     6 clk_lane2 clk_core       0.403      0.477    0.199        5.523         0.801  pass
    lane2_rd_gray     6 clk_core  clk_lane2      0.346      0.453    0.370        5.547         0.630  pass
    lane3_wr_gray     6 clk_lane3 clk_core       0.430      0.484    0.183        5.516         0.817  pass
    lane3_rd_gray     6 clk_core  clk_lane3      0.342      0.474    0.394        5.526         0.606  pass

    fast corner
    lane0_wr_gray     6 clk_lane0 clk_core       0.171      0.204    0.089        5.796         0.911  pass
    lane0_rd_gray     6 clk_core  clk_lane0      0.146      0.197    0.169        5.803         0.831  pass
    lane1_wr_gray     6 clk_lane1 clk_core       0.164      0.202    0.092        5.798         0.908  pass
    lane1_rd_gray     6 clk_core  clk_lane1      0.141      0.207    0.185        5.793         0.815  pass
    lane2_wr_gray     6 clk_lane2 clk_core       0.167      0.200    0.088        5.800         0.912  pass
    lane2_rd_gray     6 clk_core  clk_lane2      0.145      0.193    0.167        5.807         0.833  pass
    lane3_wr_gray     6 clk_lane3 clk_core       0.175      0.198    0.077        5.802         0.923  pass
    lane3_rd_gray     6 clk_core  clk_lane3      0.143      0.199    0.175        5.801         0.825  pass

Lane-clock simulation
---------------------

``make own-laneclock`` in pass 3, on the RTL, 40,000 core cycles in data mode from 61.2 us, with a
0.625 ns phase step on lane 1 at edge 22,120. Fill is in buffer entries. ::

    lane  ppm   skew (UI)  fill min  fill max  overflow  underflow attempts  rotator steps (expected)
    0     -200   0.30      16        17        0         0                   410 (410)
    1      -70   7.55       9        10        0         0                   146 (143)
    2       90  16.20       0         1        0         0                   184 (184)
    3      200   4.80      12        13        0         0                   409 (410)

    lane  tags exact/early/late/missing  misaligned words  aligned blocks  symbol errors (first 8 / step / other)
    0     410/0/0/0                      0                 31 of 31        0 / 0 / 0
    1     146/0/0/0                      0                 31 of 31        0 / 18 / 0
    2     184/0/0/0                      0                 31 of 31        0 / 0 / 0
    3     409/0/0/0                      0                 31 of 31        0 / 0 / 0

    Lane 1 clock phase step of 0.625 ns (16.0/256 UI) at edge 22120: peak phase error 16.6/256 UI,
    back within 4/256 UI after 214 symbols.
    STATUS 0000001d: state 13, lane down 0000, overflow 0000, training failures 0.

The mirrored case (lanes at +200, -200, +130 and -20 ppm) held fills of 3 to 4, 15 to 16, 12 to 13
and 0 to 1 with no overflow or underflow, and the two broken cases (a dropped edge and a lane offset
beyond the buffer) were rejected. The run ends with ``LANECLOCK PASS``.

Hand-off checks
---------------

The model check of pass 3 (``make check-model``), model slack less flat slack, worst port::

    func_slow:  worst difference -22.2 ps (scan_in[11] fall clk_lane0 setup), 0 unmatched, limit 10 ps: FAIL
    func_fast:  worst difference -8.4 ps (scan_in[11] rise clk_lane0 setup), 0 unmatched, limit 10 ps: PASS
    shift_slow: worst difference -22.2 ps (scan_in[11] fall clk_lane0 setup), 0 unmatched, limit 10 ps: FAIL
    shift_fast: worst difference -8.4 ps (scan_in[11] rise clk_lane0 setup), 0 unmatched, limit 10 ps: PASS

Apart from the scan inputs the largest difference is 1.6 ps (``rst_lane3_n``). Pass 2, with the
models as the writer gave them, had 15.3 ps at the core ports and 187.2 ps at ``scan_in[13]``. The
miss stands in ``signoff/pending``, and the integration notes give its cause. The planted fault, one
setup value of ``afe_sample2[3]`` moved by 50 ps, was caught. The abstract check passed::

    keepout: free on every layer
    route: all 314 signal pins routed from the top ports, no violations
    supply: all 29 VDD straps joined from TopMetal2
    supply: all 30 VSS straps joined from TopMetal2
    ABSTRACT PASS

and caught both of its planted faults (an obstruction in the keep-out and a buried ``dec_valid``).

Extra DRC rules
---------------

``make drc-full`` ran sign-off's DRC check once on the final GDS of pass 1 with the kit's extra
rules switched on in a copy of the configuration (``--only drc``, its own output folder). It took
2,890 s and ran 862 rules, against 590 without the extra rules. ::

    PASS  drc          3 of 3 items passed, 2890 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

No marker was found in any of the deck's reports (front end, back end, wells and six parts of the
extra rules), so nothing had to be fixed and the GDS stands as streamed. The SRAM macros are the
kit's layouts and are not checked inside, and density is not part of the check.
