Run clean2: sign-off from a clean checkout with buffered input pins
===================================================================

Run clean2 is one ``make signoff THREADS=8`` in a fresh clone of commit 2d45c95 with an empty build
folder. That commit carries the input-pin rule of run exp1 into the ECO: every input port whose net
reaches a load more than 150 um from the pin gets a buffer beside the pin, and the buffer takes every
load of the net, antenna diodes included. The run built every stage from synthesis to GDS in one
piece, ran ``signoff run signoff/tte.toml`` (run signoff11) and every own script of that commit, the
model and abstract checks of the hand-off views included, and ended with ``exit 0`` after
9,215 s.

Stage times
-----------

==============  ========  ==============  ========
stage           time (s)  stage           time (s)
==============  ========  ==============  ========
synth           112       route_global    435
floorplan       10        route_detail    1,797
scan            2         eco_1           1,137
pdn             14        eco_2           1,030
place_global    491       eco_sizing_1    907
place           40        eco_sizing_2    528
scan_stitch     94        final           105
cts             165       gds             11
==============  ========  ==============  ========

The stages took 6,878 s, the sign-off command 999 s (its last check's end) and the own scripts the
rest. A sign-off
run on a copy of the database of run exp1 shared the machine during placement, and the kit's extra
DRC rules (below) ran beside the own scripts, so these times are longer than those of clean1 for the
same work up to routing.

The ECO's first round buffered 14 of the 16 scan inputs (``scan_in[2]`` to ``[15]``; ``scan_in[0]``
and ``[1]`` lie within 150 um of their first flops) and no other input port, beside the 23 SRAM
output pins that the rule for macro outputs had buffered since run route3. Every stage up to
detailed routing has the inputs of clean1, and the routed database (``8_route.odb``) is the same file,
byte for byte. The ECO log of clean2 equals that of run exp1, which started from clean1's routed
database, but for its run times.

Verdict
-------

::

    SIGNOFF PASS tte: 30 passed; not applicable: frozen, rebuilt, levels, faults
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
    signoff: model pass
    signoff: model-faults pass
    signoff: abstract pass
    signoff: abstract-faults pass

The lock check compared the project's copy of the locked limits through a link beside the clone.
The record check passed, so every main figure lies within 2% of the record of run signoff5.

Against clean1
--------------

=====================================  ==============  ==============
figure                                 clean1          clean2
=====================================  ==============  ==============
setup, ``func``, slow                  +0.190 ns       +0.193 ns
setup, ``shift``, slow                 +0.257 ns       +0.251 ns
hold, both modes, fast                 +0.053 ns       +0.052 ns
power, workload run                    84.0 mW         84.0 mW
static IR drop                         1.8 mV (0.15%)  1.8 mV (0.15%)
signal wire / vias                     4,204,131 um /  4,198,272 um /
                                       518,126         518,170
cell area                              1,207,917 um2   1,208,013 um2
core clock insertion, slow             2.597 ns        2.609 ns
model check, worst difference          -22.2 ps        -1.6 ps
=====================================  ==============  ==============

The new buffers shorten the long scan-input nets, so there is less signal wire than in clean1. The
core clock's latest arrival moved by 12 ps. The ECO rounds resize cells and reroute the wires near
each change, and this run does not isolate which change moved it.

Margins
-------

Clock insertion delay and skew at the registers, extracted, with derates (``make own-clocks-slow``
and ``own-clocks-fast``), against the limits of 2.7 ns and 0.6 ns (core) or 0.5 ns (lanes). The
register clock has no limit.

=========  ======  ==============  ===========  ==============  ===========
clock      corner  insertion (ns)  margin (ns)  skew (ns)       margin (ns)
=========  ======  ==============  ===========  ==============  ===========
clk_core   slow    2.609           0.091        0.520           0.080
clk_core   fast    1.163           1.537        0.238           0.362
clk_lane0  slow    0.938           1.762        0.029           0.471
clk_lane1  slow    0.952           1.748        0.040           0.460
clk_lane2  slow    0.932           1.768        0.033           0.467
clk_lane3  slow    0.938           1.762        0.034           0.466
lanes      fast    at most 0.419   at least     at most 0.025   at least
                                   2.281                        0.475
clk_reg    slow    0.845           -            0.016           -
clk_reg    fast    0.379           -            0.018           -
=========  ======  ==============  ===========  ==============  ===========

The worst path of each mode and corner in signoff11 (slack in ns)::

    func  slow setup  +0.193  g_lane[1].u_lane.u_dfe.error_value[7] -> _241320_/GATE (clock gate enable)
    func  fast hold   +0.052  g_lane[0].u_lane.u_dfe.first_table[85] -> g_lane[1].u_lane.u_ted.previous_level[0]/SCD
    func  fast setup  +2.598  bc_tx_ready -> u_tap_transfer.word[1]
    func  slow hold   +0.161  g_lane[3].u_lane.u_dfe.first_table[88] -> u_reg_bridge.response_data[29]/SCD
    shift slow setup  +0.251  rst_core_n -> u_tap_transfer.taps[56]/RESET_B (6.0 ns bound on the reset)
    shift fast hold   +0.052  g_lane[0].u_lane.u_dfe.first_table[85] -> g_lane[1].u_lane.u_ted.previous_level[0]/SCD
    shift fast setup  +3.873  rst_core_n -> u_tap_transfer.taps[56]/RESET_B
    shift slow hold   +0.161  g_lane[3].u_lane.u_dfe.first_table[88] -> u_reg_bridge.response_data[29]/SCD

The core clock's insertion delay keeps the least margin of any target, 0.091 ns.

Gray pointer buses
------------------

``make own-gray-slow`` and ``own-gray-fast`` in clean2, on the extracted database with propagated
clocks. Delay is launch to capture without clock latency, spread the latest late arrival at the six
first-stage D pins less the earliest early arrival, and the margins are to 6.0 ns and 1.0 ns. ::

    slow corner
    bus            bits launch    capture    delay_min  delay_max   spread delay_margin spread_margin  result
    lane0_wr_gray     6 clk_lane0 clk_core       0.415      0.491    0.205        5.509         0.795  pass
    lane0_rd_gray     6 clk_core  clk_lane0      0.352      0.468    0.379        5.532         0.621  pass
    lane1_wr_gray     6 clk_lane1 clk_core       0.392      0.484    0.218        5.516         0.782  pass
    lane1_rd_gray     6 clk_core  clk_lane1      0.335      0.497    0.425        5.503         0.575  pass
    lane2_wr_gray     6 clk_lane2 clk_core       0.403      0.477    0.199        5.523         0.801  pass
    lane2_rd_gray     6 clk_core  clk_lane2      0.346      0.453    0.371        5.547         0.629  pass
    lane3_wr_gray     6 clk_lane3 clk_core       0.430      0.484    0.183        5.516         0.817  pass
    lane3_rd_gray     6 clk_core  clk_lane3      0.342      0.474    0.395        5.526         0.605  pass

    fast corner
    lane0_wr_gray     6 clk_lane0 clk_core       0.171      0.204    0.089        5.796         0.911  pass
    lane0_rd_gray     6 clk_core  clk_lane0      0.146      0.197    0.169        5.803         0.831  pass
    lane1_wr_gray     6 clk_lane1 clk_core       0.164      0.202    0.092        5.798         0.908  pass
    lane1_rd_gray     6 clk_core  clk_lane1      0.141      0.207    0.185        5.793         0.815  pass
    lane2_wr_gray     6 clk_lane2 clk_core       0.167      0.200    0.088        5.800         0.912  pass
    lane2_rd_gray     6 clk_core  clk_lane2      0.145      0.193    0.168        5.807         0.832  pass
    lane3_wr_gray     6 clk_lane3 clk_core       0.175      0.198    0.077        5.802         0.923  pass
    lane3_rd_gray     6 clk_core  clk_lane3      0.143      0.199    0.175        5.801         0.825  pass

The planted faults (a bus launched late, one bit missing, one bus unmeasured) were all caught.

Lane-clock simulation
---------------------

``make own-laneclock`` in clean2, on the RTL (unchanged since run clean1), 40,000 core cycles in data
mode from 61.2 us, with a 0.625 ns phase step on lane 1 at edge 22,120. Fill is in buffer entries. ::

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
beyond the buffer) were rejected. The run ends with ``LANECLOCK PASS``, with the same tables as in
clean1.

Hand-off checks
---------------

The model check (``make check-model``), model slack less flat slack, worst port::

    func_slow:  worst difference -1.6 ps (rst_lane3_n rise clk_lane3 setup), 0 unmatched, limit 10 ps: PASS
    func_fast:  worst difference -0.8 ps (rst_lane3_n rise clk_lane3 setup), 0 unmatched, limit 10 ps: PASS
    shift_slow: worst difference -1.6 ps (rst_lane3_n rise clk_core setup), 0 unmatched, limit 10 ps: PASS
    shift_fast: worst difference -0.8 ps (rst_lane3_n rise clk_lane3 setup), 0 unmatched, limit 10 ps: PASS

The scan inputs now differ by at most 1.0 ps (slow) and 0.7 ps (fast), against 22.2 ps and 8.4 ps in
clean1. The reports of all four equal those of the copy of run exp1, line for line. The planted
fault, one setup value of ``afe_sample2[3]`` moved by 50 ps, was caught at -50.4 ps. The abstract
check passed::

    keepout: free on every layer
    route: all 314 signal pins routed from the top ports, no violations
    supply: all 29 VDD straps joined from TopMetal2
    supply: all 30 VSS straps joined from TopMetal2
    ABSTRACT PASS

and caught both of its planted faults (an obstruction in the keep-out and a buried ``dec_valid``).

The shift simulation on the final netlist (``make own-scan-final``) shifted a pattern through each
of the 16 chains (546, 545 x 4, 546, 545 x 5, 295 x 4 and 87 flops) and rejected its two broken copies. The
four-state reset simulation passed and rejected its early-release case.

Record and release runs
-----------------------

Run signoff12 ran ``signoff run signoff/tte.toml --record`` on the same database at commit a65da66,
in 1,325 s, and wrote its figures to ``runs/signoff.csv``::

    SIGNOFF PASS tte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check does not apply to the run that writes the record. Against the record of run
signoff5 the setup slack moved from 0.1899 to 0.1926 ns, hold from 0.0528 to 0.0523 ns, power from
84.003 to 84.006 mW, cell area from 1,207,920 to 1,208,010 um2 and signal wire from 4,204,130 to
4,198,270 um.

Run signoff13 ran ``signoff run signoff/tte.toml --release`` on the same database at commit 4353de6,
which holds that record, in 988 s::

    SIGNOFF PASS tte: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release counts the main bench alone for mutants (28 of 30 and 20 of 20 caught, survivors 12 and
26), compared every main figure with the new record, and leaves out the kit's extra DRC rules at
this size, which ran on their own below.

Extra DRC rules
---------------

``make drc-full`` ran sign-off's DRC check once on the final GDS of clean2 with the kit's extra rules
switched on in a copy of the configuration (``--only drc``, its own output folder), beside the own
scripts and the record run. It took 3,312 s and ran 862 rules (540 back end, 41 front end, 9 wells,
272 in six parts of the extra rules). ::

    PASS  drc          3 of 3 items passed, 3312 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

No report of the deck holds a marker, so the GDS stands as streamed. The SRAM macros are the kit's
layouts and are not checked inside, and density is not part of the check.
