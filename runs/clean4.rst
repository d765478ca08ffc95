Run clean4: release 1.2 from its sources
========================================

Run clean4 is ``make gds THREADS=8`` in an empty build folder on the RTL of commit 737188d, with the
ECO rounds of commit 7f7b92e (placement estimates for the nets that a repair changes). The stages up
to ``eco_1`` first ran with a global-route estimate in the ECO rounds, which stopped in ``eco_2``
with RSZ-0074 (a net whose stored guides miss a pin, even after a full global route); the rounds
were then run again from ``eco_1``. Sign-off run signoff14 is ``signoff run signoff/tte.toml
--record`` on the final database, and the own scripts ran beside it.

Stage times (s), with a CI run sharing the machine up to detailed routing: synth 159, floorplan 15,
scan 2, pdn 20, place_global 620, place 48, scan_stitch 133, cts 261, route_global 592,
route_detail 2,536, eco_1 1,463, eco_2 776, eco_sizing_1 1,725, eco_sizing_2 583, eco_3 830,
final 135, gds 17.

Verdict::

    SIGNOFF OPEN tte (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record
    fail setup/func/slow_1p08V_125C: -0.082735 ns (at least 0), g_lane[2].u_lane.u_dfe.error_train$_DFF_PN0_/Q
         to _241696_/GATE; 1 of 15121 endpoints miss, by 0.08274 ns in all

Every own script passed: fourstate, scan-final, gray-slow, gray-fast, gray-faults, clocks-slow,
clocks-fast (the all-sink skew miss accepted through its pending row), clock-faults, utilization,
laneclock, model, model-faults, abstract, abstract-faults, response-code, response-code-faults.

Setup through the ECO rounds (flow report, slow corner, extracted): routed -0.298 ns before
``eco_1``, -0.111 ns before ``eco_2`` (repaired to +0.054 ns on the estimates), -0.083 ns before
``eco_3`` (repair found only pin swaps, +0.024 ns on the estimates), -0.083 ns final. The placement
estimate judged the repairs too kindly, as the wire load models had in run trial12.

Clocks (``own-clocks-slow``): clk_core 2.341 ns insertion, skew 0.361 ns over 6,021 registers and
1.435 ns over all 6,031 leaf sinks; lanes at most 0.945 ns and 0.036 ns. Fast corner: 1.070 ns,
0.175 ns and 0.658 ns. Power 83.4 mW, IR drop 0.15%, hold +0.061 ns, shift setup +1.274 ns,
utilization 52.7%, 65,196 logic cells.

Not run: a ``make signoff`` in one piece, the kit's extra DRC rules, the release bars.
