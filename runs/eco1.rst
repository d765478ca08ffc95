Run eco1: ECO 1 on the routed database of release 1.1
======================================================

Run eco1 is ``make eco1 THREADS=8`` in the main build folder, whose release 1.1 stages are a copy
of run clean2's, the database of release 1.1 (run clean3 showed that a rebuild can differ from it a
little). The patches are ``eco/eco1/rtl.patch`` (check field, ``MSG_CONTROL`` [24], ``MSG_CHECK``),
``eco/eco1/capture.patch`` (window capture cancel) and ``eco/eco1/tb.patch`` (benches). The last
pass ran at commit a1e94b2. It did not close timing: the repair rounds do not converge, the
closing round stopped with an error, and no final database, views or sign-off of the ECO exist.
Release 1.2 is not made.

Patch stage
-----------

The patched RTL is synthesised with the base flow's settings (115 s). The patch stage lists the
database, and ``scripts/eco1_patch.py`` finds the 21 added registers
(``eco/eco1/added_registers.txt``) and follows their fan-out to every register D pin, clock-gate
enable and macro input that it reaches. The registers that the window fix changes without an added
register in their cone are named in ``eco/eco1/changed_registers.txt``. The cone of each endpoint
is copied from the new netlist back to registers, ports and macro pins, with the new netlist's
buffers taken as wires. The old cones are swept from their endpoints until only live logic is left.

======================================  ======
patch stage                             count
======================================  ======
endpoints moved (register D pins)       109
endpoints moved (clock-gate enables)    14
gates copied                            898
registers added                         21
enable multiplexers of added registers  9
port buffers of ``bc_rx_data[11:0]``    12
clock leaf buffers                      4
cells removed (9 of them diodes)        600
nets changed                            1,532
======================================  ======

The 898 copied gates and 21 registers (919 cells) are the estimate that the cell goal of the ECO's
configuration doubles. The added registers are not clock-gated. The twelve port registers sit
beside the response register of bits 31 to 12, the rest at the weighted mean of the pins on their
nets, legalised with every cell of release 1.1 locked (largest move 63 um). Every clock leaf near
them already drove eight registers, the Liberty fanout limit, so four leaf buffers copy the nearest
leaf buffer whose parent net has room (43 to 115 um away). The added registers join the scan chains
in two groups, ahead of the nearest core-clock register.

The patched database was proved equal to the patched RTL's netlist before routing, by the sign-off
command's equivalence check on the unrouted database (``make eco1-equiv``, 70 s)::

    PASS  equiv        6 of 6 items passed, 70 s
    registers 7285 of 7285 registers' next states proved equal to the synthesised netlist
    macros 1556 of 1556 macro inputs proved equal to the synthesised netlist

The same check on the database of release 1.1 against the patched netlist fails, as it must
(76 of 7,264 registers differ, ``u_reg_bridge.response_data[0]`` first).

Routing and repair
------------------

The route stage makes each changed net again inside the incremental router's session, repairs slew
and setup on placement estimates with every cell of release 1.1 away from the changed nets held,
routes globally and in detail, and repairs antennas. The repair rounds then extract the wires and
repair setup, hold, slew and capacitance with the same holds.

Four things went wrong before the stages ran through, each fixed in the flow:

- The first routing crashed in ``repair_antennas`` (segmentation fault in ``setDiodeLoc``). The
  sweep had removed nine antenna diodes, and the repair names its diodes by count, so it met a name
  in use. The patch stage now gives the removed diodes' names to the diodes with the highest
  numbers.
- The second left 719 nets without routes: the incremental router had not seen nets made in the
  patch session. Each changed net is now made again in the route session, a new net taking over its
  pins and then its name.
- With hold repaired on estimates, two delay cells went onto the port net of ``bc_tx_ready`` ahead
  of the copied state logic, and the routed path missed setup by 2.04 ns. Hold is now repaired only
  on extracted wires.
- A cell of release 1.1 that the repair sized up could overlap a locked neighbour (``DPL-0033``).
  Such a cell now gets its old master back.

- The route and repair stages read the names of the start cells from the patch stage's listing
  as a Tcl list, which dropped the escapes of bracketed names. Those cells were neither held nor
  locked, and 27 of them moved (the five that the frozen check names are tie cells by the lane 2
  window, moved by 1.9 to 5.8 um along their rows). The
  names are now read as they stand, and the last pass moved none.

The last pass, at a1e94b2:

=============================  ===============  ================  ===============  ======
stage                          setup before     setup after       hold after       time
                               (routed wires)   repair (estimate)  repair          (s)
=============================  ===============  ================  ===============  ======
route (placement estimates)    (not routed)     -0.618 ns [#]_    (not repaired)   1,479
repair round 1                 -0.962 ns        +0.054 ns         +0.051 ns        981
repair round 2                 -0.746 ns        +0.053 ns         +0.051 ns        962
closing round                  -1.270 ns        stopped           (not reached)    --
=============================  ===============  ================  ===============  ======

.. [#] On ``scan_out[9]``, a path of release 1.1 that placement estimates misjudge.

Each round repairs the copied logic to its margin on the extracted wires of the changed nets'
old routes and the placement estimates of the nets it changes, and routes the changed nets again.
The routed result then misses again, by 0.75 to 1.3 ns. The worst paths start at ``bc_tx_ready``
(input budget 4.0 ns) or at the response register and run through 11 to 13 levels of copied state
logic of the tap transfer (``state``, ``word``, and through them the CRC-16 register) to a register
at the die centre. Release 1.1 had 1.05 ns of slack on the same path from ``bc_tx_ready``, with
the same number of levels of its own cone, sized by the base flow. The copied cone comes from a
synthesis that knows neither the port budget nor the places, so it reaches the port input early in
its depth, and every reroute of its long nets through the crowded centre moves its delay by several
tenths of a nanosecond. The closing round, with a setup margin of 0.25 ns, stopped in its repair
(``ODB-0373 Attempt to connect iterm to dont_touch net _009292_``): a buffer was to be inserted
on a net that the round holds.

The sign-off command's frozen, equivalence and goal checks were run on the database of repair
round 2 (``signoff run signoff/tte_eco1.toml --only frozen,equiv,goals -D
database=build/eco1/9_eco_sizing_2``)::

    PASS  frozen       7 of 7 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 140 s
    FAIL  goals        2 of 6 items passed, 0 s
            fail nets_rerouted: 2932 (at most 1544)

The three limits' own goals on die area and throughput need figures that a run of these checks
alone does not make, and report errors there.

=================  ========  ======================  ==================
figure             measured  goal                    result
=================  ========  ======================  ==================
cells added        1,032     at most 1,838           met
cells removed      591       (excepted by name)      --
cells resized      16        --                      --
cells moved        0         0                       met
nets rerouted      2,932     at most 1,544 (2%)      missed (3.8%)
=================  ========  ======================  ==================

The patch itself changes 1,532 nets, and the detailed router routes neighbouring nets again in the
crowded centre, so the 2% goal is missed with this flow even before timing closes.

What remains
------------

The functional part of the ECO is complete and checked: the patched RTL passes the whole bench,
coverage (99.2% of lines, 96.5% of branches) and mutants (28 of 30 and 20 of 20, survivors 12 and
26 as in release 1.1) in a sign-off run at commit 1842478 (``--only lock,design,bench,coverage,mutants``), the
new cases fail on the frozen RTL (``make eco1-own-frozen-cases``), and the patched database is
proved equal to the patched RTL before and after routing. What is missing is timing closure and the
rerouted-nets goal. A check on the database of round 1's start, with round 1's repair and then
incremental global routing, gave -0.080 ns on placement estimates of the changed nets and
+1.067 ns on global-route parasitics of all nets, against -0.746 ns once the round had routed in
detail: neither estimate foresees the detailed routes of the changed nets through the crowded
centre. The next attempt can route the changed critical nets before their last repair and repair
on their extracted wires alone, place the copied state logic of the tap transfer nearer its port
(``bc_tx_ready``) and its endpoints, and hold the wires of the untouched nets so that the router
does not route neighbours again. A full re-implementation from the
patched RTL would close timing as release 1.1 did, at the cost of moving every cell and of a new
sign-off of the whole block; it is the better route if the ECO cannot meet both the timing and the
2% goal within three well-founded attempts, of which this run is the first.
