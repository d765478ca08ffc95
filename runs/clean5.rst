Run clean5: release 1.2 signed off
==================================

Run clean5 is ``make gds THREADS=8`` in an empty build folder of a clean clone, on the RTL of commit
737188d. It started at commit b4db8d8 and was restarted as the ECO rounds changed: at 939e22c during
scan stitching, at 742f4cf during ``eco_3`` and at 7ecb8f2 during ``eco_1``. A stage is redone when
the digest of its inputs changes, so every stage of the final database was built from the inputs of
commit 7ecb8f2. ``eco_1`` and ``eco_2`` were built again at 7ecb8f2; ``eco_2`` gave a database of the
same content as before, so the sizing rounds were not redone. Sign-off run signoff15 is ``signoff run
signoff/tte.toml --record`` on the final database at commit 620ea4d, whose only change to the build's
inputs is the pending file, and the own scripts ran beside it.

Stage times (s), last build of each stage: synth 66, floorplan 5, scan 1, pdn 8, place_global 215,
place 16, scan_stitch 45, cts 105, route_global 257, route_detail 1,461, eco_1 892, eco_2 430,
eco_sizing_1 741, eco_sizing_2 328, eco_3 386, eco_4 62, final 68, gds 8.

Verdict::

    SIGNOFF PASS tte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    setup/func/slow_1p08V_125C: 0.12774 ns (at least 0), g_lane[2].u_lane.u_dfe.error_value[7]$_DFF_PN0_/Q
         to _241705_/GATE
    hold/func/fast_1p32V_m40C: 0.061401 ns (at least 0),
         g_lane[2].u_lane.u_loop_filter.s8_proportional[4]$_DFF_PN0_/Q to ...s8_proportional[0]$_DFF_PN0_/SCD

Every own script passed: fourstate, scan-final, gray-slow, gray-fast, gray-faults, clocks-slow,
clocks-fast (the all-sink skew miss accepted through its pending row), clock-faults, utilization,
laneclock, model, model-faults, abstract, abstract-faults, response-code, response-code-faults.

Closing the last endpoint
-------------------------

The routed slack at the start of each ECO round equals run clean4's: -0.298 ns before ``eco_1``,
-0.111 ns before ``eco_2`` and -0.083 ns before ``eco_3``, at ``_241696_/GATE``, the enable of an LMS
clock gate of lane 2. Read on the extracted wires of ``9_eco_sizing_2``, its path ends in an
``sg13g2_a221oi_1`` (``_237515_``) that drives 44 fF to one load 96 um away (Manhattan distance of the cells), with a slew of
0.931 ns and 0.804 ns of delay; every earlier stage has a slew under 0.31 ns. The library has no
larger a221oi, and the repair does not rebuffer a net with one load.

- At 939e22c, ``eco_3`` could also clone drivers and split loads. The repair again made only pin
  swaps (8), cloned nothing, and ``eco_3`` ended at -0.083 ns routed.
- At 7ecb8f2, ``eco_3`` first searches every missing path for a logic stage whose output slew passes
  0.5 ns and puts an ``sg13g2_buf_4`` beside its driver that takes the net's loads
  (``flow/eco_stages.tcl``). It found ``_237515_/Y`` alone. Routed, the a221oi drives 4 fF (0.151 ns),
  the buffer drives the wire (0.274 ns, slew 0.089 ns), the clock gate's setup falls from 0.388 to
  0.212 ns, and the endpoint has +0.448 ns. ``eco_4`` found the extraction met (+0.128 ns, hold
  +0.061 ns, no slew or capacitance miss) and left the database as it was.

The repair of ``eco_3`` ran on a pessimistic view of the buffered net: the driver's net keeps its
name, so the extracted parasitics of the whole former wire were read over its estimate, and the
repair saw -0.323 ns on the path where the routed result has +0.448 ns. It made 8 pin swaps and
inserted one buffer; 19 nets were routed again.

Figures
-------

Timing (signoff15, extracted, 5% OCV): ``func`` setup +0.128 ns (slow), hold +0.061 ns (fast);
``shift`` setup +3.317 ns (slow), hold +0.061 ns (fast). Clocks (``own-clocks-slow``): clk_core 2.341
ns insertion, skew 0.361 ns over 6,021 registers and 1.435 ns over all 6,031 leaf sinks; lanes at
most 0.945 ns and 0.036 ns. Fast corner: 1.070 ns, 0.175 ns and 0.658 ns. Gray buses: launch to
capture at most 0.514 ns and spread at most 0.490 ns (slow), 0.211 and 0.212 ns (fast). Power 83.4
mW on the workload run, 33.0 mW of it in the clock network (estimate: SRAMs from their Liberty
views). IR drop 0.15% (1.77 mV) on VDD and 0.11% on VSS. Utilization 52.7%, 65,196 logic cells,
7,288 scan flops in 16 chains. Coverage 99.2% of lines and 96.7% of branches. Mutants 28 of 30
(survivors 11 and 27) and 20 of 20 in the control draw, where mutant 105 was set aside by the
command's rule and redrawn.

The kit's extra DRC rules, which the sign-off configuration leaves out above 10,000 cells, ran on the
final GDS (``make drc-full``, the command's drc check alone with them switched on): pass, no marker
in any deck, 2,321 s. The release bars passed on the same database in run signoff16 (``signoff run
signoff/tte.toml --release`` at commit b3c06de): ``SIGNOFF PASS tte: 30 passed; not applicable:
frozen, rebuilt, levels, faults``, the record check among them.
