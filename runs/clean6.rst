Run clean6: release 1.3, clock legs for the SRAMs
=================================================

Run clean6 lays out the RTL of release 1.2 (commit 737188d) again with the flow of commit 818e244,
which hangs each SRAM's clock pins on a leg of delay cells so that they no longer lead the register
mean by 1.0 to 1.6 ns. It ran in a clean clone of da8f0c6 with the flow changes of 818e244 in its
working tree and a build folder that started from a copy of run clean5's databases up to scan
stitching, whose inputs are the same; synthesis and the floorplan ran again and gave the same
content, so every later stage started from clean5's ``5_3_scan.odb``. The scan-stitch reports were
copied with it (the scan shift script reads them). Sign-off run signoff17 is ``signoff run
signoff/tte.toml --record`` on the final database, and the own scripts ran beside it.

Stage times (s), last build of each stage: cts 338, route_global 292, route_detail 1,208, eco_1 802,
eco_2 412, eco_sizing_1 689, eco_sizing_2 313, eco_3 385, eco_4 56, final 73, gds 8.

Verdict::

    SIGNOFF PASS tte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    setup/func/slow_1p08V_125C: 0.16357 ns (at least 0), g_lane[2].u_lane.u_dfe.error_train$_DFF_PN0_/Q
         to _241608_/GATE
    hold/func/fast_1p32V_m40C: 0.068861 ns (at least 0), g_lane[1].u_window.wr_data_q[29]$_DFFE_PN0P_/Q
         to g_lane[1].u_window.u_sram.u_macro/A_DIN[29]

Every own script passed: fourstate, scan-final, gray-slow, gray-fast, gray-faults, clocks-slow,
clocks-fast, clock-faults, utilization, laneclock, model, model-faults, abstract, abstract-faults,
response-code, response-code-faults. The first scan-final run stopped on the missing stage report
(``5_3_scan.chains.txt``), which had not been copied with the databases; with it copied, it passed.

How the legs were set
---------------------

Each leg is built after the clock nets are repaired, one cell at a time (``sg13g2_dlygate4sd3_1``
while more than 0.5 ns is to go, ``sg13g2_buf_2`` after), until the pins lead the register mean by
at most 0.2 ns on placement estimates. Two trials at global route came first: legs built before the
clock net repair to a lead of at most 0.4 ns left the lane 3 window 0.477 ns ahead once a long tap
wire was buffered, and legs built after it to at most 0.3 ns gave 0.571 ns of skew over every leaf
sink at global route, 0.029 ns inside the target. Legs to at most 0.2 ns gave 0.462 ns there, and
this run. Each leg has one delay cell and two to four buffers, 24 cells in all. Hold repair in the
tree stage found 479 endpoints against 243 in clean5 and inserted 601 buffers against 241; the worst
hold path at sign-off ends on an SRAM data input (``A_DIN[29]`` of lane 1's window).

ECO rounds: routed -0.126 ns before ``eco_1``, -0.147 ns before ``eco_2`` (whose repair stopped on
RSZ-0074 in the rebuffer move and repaired again without it), -0.064 ns before ``eco_3``, where the
stage search buffered two ``sg13g2_a221oi_1`` and one ``sg13g2_xnor2_1`` on clock-gate enables
(slews 0.55 to 0.95 ns), and +0.164 ns before ``eco_4``, which left the database as it was.

Figures
-------

Timing (signoff17, extracted, 5% OCV): ``func`` setup +0.164 ns (slow), hold +0.069 ns (fast);
``shift`` setup +3.295 ns (slow), hold +0.069 ns (fast). Clocks (``own-clocks-slow``): clk_core
2.331 ns insertion, skew 0.350 ns over 6,021 registers and 0.523 ns over all 6,031 leaf sinks; the
SRAM clock pins lead the register mean by 0.102 to 0.358 ns, and the read paths have 0.288 to 0.516
ns of slack (windows) and 1.157 and 1.472 ns (one-port memories). Fast corner: 1.073 ns, 0.176 ns
and 0.276 ns. Lanes at most 0.946 ns and 0.036 ns. Gray buses: launch to capture at most 0.498 ns
and spread at most 0.498 ns (slow), 0.206 and 0.214 ns (fast). Power 83.5 mW on the workload run,
33.1 mW of it in the clock network (estimate: SRAMs from their Liberty views). IR drop 0.15% (1.75
mV) on VDD and 0.11% on VSS. Cell area 1,215,550 um2, 65,196 logic cells, 7,288 scan flops.
Coverage 99.2% of lines and 96.7% of branches. Mutants 28 of 30 (survivors 11 and 27) and 20 of 20
in the control draw, where mutant 105 was set aside by the command's rule and redrawn.

The release bars passed on the same database in run signoff18 (``signoff run signoff/tte.toml
--release`` with the record of signoff17): ``SIGNOFF PASS tte: 30 passed; not applicable: frozen,
rebuilt, levels, faults``, the record check among them.

The kit's extra DRC rules ran on the final GDS (``make drc-full``): pass, no marker in any deck,
1,983 s. Not run on this database: a ``make signoff`` in one piece.
