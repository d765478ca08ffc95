Run trial12: the check-field sources through the base flow
==========================================================

Run trial12 is ``make gds THREADS=8`` in an empty build folder at commit 84bb21f, the first commit
whose sources carry the response check field and the window capture cancel. Its purpose was to see,
before the six RTL corrections were ready, whether the base flow closes the block with the check
field laid out from the sources, and to test the flow's changes on a routed database. The RTL of the
release differs from that of this run in the six corrections, so its database is not the release's.

Stage times
-----------

==============  ========  ==============  ========
stage           time (s)  stage           time (s)
==============  ========  ==============  ========
synth           74        route_global    404
floorplan       8         route_detail    2,167
scan            1         eco_1           791
pdn             9         eco_2           419
place_global    218       eco_sizing_1    663
place           25        eco_sizing_2    359
scan_stitch     62        final           73
cts             134       gds             8
==============  ========  ==============  ========

Detailed routing ended with no violation. The trial tree of the CTS stage gave the core clock 2.572 ns
of insertion and 0.492 ns of skew at its registers, and 1.540 ns over every leaf sink once the ten
SRAM clock pins are counted (``scripts/clock_latency.tcl``, slow corner, placement estimates).

Result
------

The sign-off command, run from a copy of the configuration pointed at this build, failed slack on one
endpoint::

    fail setup/func/slow_1p08V_125C: -0.067498 ns (at least 0), g_lane[1].u_lane.u_dfe.error_value[7]$_DFF_PN0_/Q
         to _242811_/GATE; 1 of 15089 endpoints miss, by 0.0675 ns in all

It also failed crossings on the entry for ``g_lane[*].u_ebuf.u_lane_sync.q``, which names a
synchronizer that this run's RTL does not have yet. Size, structure, placement, macros, grid, routing,
antenna, corners, parasitics, clocks, electrical, sdc, constrained and exceptions passed.

The endpoint is a clock gate inside lane 1's LMS gate, the tightest path of release 1.1 too. Its path
runs through an ``sg13g2_xnor2_1`` that drives 97 fF with a slew of 1.25 ns (1.124 ns of delay). The
library has no larger xnor, so only a buffer helps. The second ECO round had repaired the endpoint to
+0.072 ns, and the routed database was back at -0.068 ns.

Cause and fix
-------------

The ECO rounds read the extracted parasitics and repair on them. Each net that a repair changes loses
its extracted network, and with no estimate set up the resizer times it on wire load models, which
leave out the wire::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

A repair therefore judged its own changes too kindly, and the gain vanished once the nets were routed.
A third round after the sizing rounds was tried twice on this database, each followed by the final
stage:

=================================================  ===============  ==============
third round                                        repair's view    after routing
=================================================  ===============  ==============
sizing and pin swaps, wire load models for the     +0.123 ns        -0.045 ns
changed nets (4 pin swaps, 8 nets routed again)
all moves, global-route estimates for the changed  +0.114 ns        +0.118 ns
nets (1 buffer, 2 resized, 6 pin swaps, 22 nets)
=================================================  ===============  ==============

With ``estimate_parasitics -global_routing`` after ``global_route -start_incremental`` and the
extracted parasitics read again over the estimates, the repair's view and the routed result agree
within 4 ps on this database. Commit 78f1edc put this into every ECO round and added the third round (``eco_3``, from
the second sizing round, at 0.1 ns of setup margin) ahead of the final stage. On the database of run clean4 the global-route estimate stopped with RSZ-0074, and commit 7f7b92e uses placement estimates instead (run clean4).

Not run
-------

The sign-off command's lock, design, bench, coverage, mutants, gatesim, equiv, rtl, power, ir, drc and
lvs checks and the own scripts were not run on this database.
