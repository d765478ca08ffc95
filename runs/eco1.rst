Runs eco1, eco1b, eco1c and eco1d: ECO 1 on the routed database of release 1.1
==============================================================================

ECO 1 was tried four times, each attempt a different answer to what the one before found. None
closed timing or met the ECO's own rerouted-nets goal. The fourth reached a final database and GDS
that miss setup by 0.543 ns; no views or sign-off of the ECO exist and release 1.2 is not made. The patches are ``eco/eco1/rtl.patch`` (check field,
``MSG_CONTROL`` [24], ``MSG_CHECK``), ``eco/eco1/capture.patch`` (window capture cancel) and
``eco/eco1/tb.patch`` (benches).

=========  =======  ==================================  ============  ===============  ===========
attempt    commit   patch                               worst setup   after repair on  nets
                                                        on routed     extracted wires  rerouted
                                                        wires                          (goal 1,544)
=========  =======  ==================================  ============  ===============  ===========
eco1       a1e94b2  cones copied, tap transfer's state  -0.962 ns     +0.05 ns, then   2,932
                    logic included                      (round 1),    -0.746 and
                                                        -1.270 ns     -1.270 ns once
                                                        (closing)     routed again
eco1b      9d678af  check over the registered word,     -1.144 ns     -0.670 ns        2,329
                    response code gated in place        (round 1)                      (route stage)
eco1c      de92511  check on the word at the port,      -1.915 ns     -0.344 ns, then  2,234
                    registered in ``rx_field_ok``       (round 1),    -0.064 ns        (round 2)
                                                        -1.071 ns
                                                        (round 2),
                                                        -1.152 ns
                                                        (closing)
eco1d      69784d6  as eco1c, a buffer beside each      -0.440 ns     +0.051 ns,       2,245
                    port pin, changed nets routed with  (round 1),                     (route stage)
                    the other wires held                -0.900 ns     +0.071 ns,
                                                        (round 2),    +0.158 ns
                                                        -0.354 ns     (closing)
                                                        (closing),
                                                        -0.543 ns
                                                        (final)
=========  =======  ==================================  ============  ===============  ===========

Attempt 1: run eco1
-------------------

Run eco1 is ``make eco1 THREADS=8`` in the main build folder, whose release 1.1 stages were a copy
of run clean2's, the database of release 1.1. The last pass ran at commit a1e94b2. It did not close
timing: the repair rounds do not converge, and the closing round stopped with an error.

Patch stage
~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~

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

=============================  ===============  =================  ===============  ======
stage                          setup before     setup after        hold after       time
                               (routed wires)   repair (estimate)  repair           (s)
=============================  ===============  =================  ===============  ======
route (placement estimates)    (not routed)     -0.618 ns [#]_     (not repaired)   1,479
repair round 1                 -0.962 ns        +0.054 ns          +0.051 ns        981
repair round 2                 -0.746 ns        +0.053 ns          +0.051 ns        962
closing round                  -1.270 ns        stopped            (not reached)    --
=============================  ===============  =================  ===============  ======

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

What attempt 1 left
~~~~~~~~~~~~~~~~~~~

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

Start database of the later attempts: run rebuild1
--------------------------------------------------

Run rebuild1 is ``make gds THREADS=8`` in an empty build folder at commit e43b0c4, whose frozen
flow scripts are those of release 1.1. Its final database equals that of run clean2 byte for byte
(SHA-256 5fb440ebb865...), so attempts 2 and 3 start from the database of release 1.1 itself.
Stage times in s, with other runs on the machine from detailed routing on: synth 155, floorplan 10,
scan 2, pdn 12, place_global 558, place 43, scan_stitch 116, cts 218, route_global 575,
route_detail 2,471, eco_1 1,732, eco_2 1,358, eco_sizing_1 1,341, eco_sizing_2 680, final 98,
gds 12.

Attempt 2: run eco1b, the response code gated in place
------------------------------------------------------

Attempt 1 copied the tap transfer's state logic because every one of its registers lies behind the
response match. Run eco1b (commit 9d678af) keeps that logic: the patched RTL keeps the check result
``rx_check_ok`` as one net (a ``keep`` attribute), the patch stage copies only its cone, and an AND
gate of it and the output of ``rx_data[31]`` takes over that register's loads of release 1.1
(``eco/eco1/gated_registers.txt``; the scan path stays on the register). A failing response then
reads as a code that is neither ACK nor NACK, which the existing decode drops, as release 1.2
specifies; the equivalence check proves it register by register.

==========================================  =========
patch stage, run eco1b                      count
==========================================  =========
endpoints moved (D pins and gate enables)   105
gates copied                                654
registers added                             21
loads of ``rx_data[31]`` gated              2
cells added / removed                       701 / 413
nets changed                                1,173
==========================================  =========

The patched database was proved equal to the patched RTL before routing (``make eco1-equiv``:
7,285 registers, 6 of 6 items). The route stage took 2,408 s with other runs on the machine. The
frozen check on its database (``--only frozen``, with the exception list of attempt 1, whose
names no longer all match, so the check itself failed on that list) gave cells added 809, removed
404, resized 26, moved 0 and nets rerouted 2,329, against the goal of 1,544: the detailed router
routed about 1,150 neighbouring nets again.

Setup missed by 1.144 ns on the routed wires (start of repair round 1, hold -0.072 ns), at
``u_tap_transfer.word[1]``, from ``rx_data[22]`` through the copied check and the response decode
of release 1.1 (slow corner, extracted)::

    rx_data[22] clock to Q, 0.106 pF, slew 0.675 ns       0.793
    three XNOR2 levels of the check bit                   1.379
    AND2, NOR4, NAND4, NOR4, OR2 (compare, disable)       1.730
    eco1_gate_675 (AND2)                                  0.424
    16 levels of the response decode of release 1.1       4.175
    arrival 10.941 ns, required 9.797 ns                 -1.144

The copied check logic, unsized, put 3.5 ns ahead of a decode that release 1.1 had sized to meet
the cycle with its own margin. Repair round 1 on extracted wires reached -0.670 ns (5 cells
resized, 20 pins swapped) with every cell of release 1.1 off the changed nets held. The run was
stopped there: with the decode held, sizing alone could not win back 1.1 ns, so the check was
moved ahead of a register instead (attempt 3).

Holding the wires of untouched nets
-----------------------------------

The sign-off tool's notes on ECOs give a way to keep the router off untouched nets: make each such
net special, with its shapes as special wires, route the changed nets, and take the special wires
away again. It was tried on copies of the routed database of release 1.1 (run rebuild1,
``8_route.odb``) with a scratch script, not committed: the wires of the 682 signal nets driven from
a 150 um square at the die centre were removed, and the 76,425 other routed signal nets were held.

- In the run that finished, detailed routing took 511 s, stopped at 39 violations (37 Metal2
  spacing, 2 shorts) against held wires after its fifth iteration, and every held net came back
  with its wires unchanged: of 77,119 signal nets exactly the 682 differ. The remaining violations
  would need the nets that the router's report names to be released and routed again.
- Three more runs of the same kind, read from the ``.odb`` as that one was, stopped with a
  segmentation fault in the router's write-back of pin access points
  (``drt::io::Writer::updateDbAccessPoints``); one with the stored access points cleared first
  finished, but every held net had lost its wires. The same notes say that the method works from
  a DEF and crashes from an ``.odb``; the route from a DEF, with the routed changed nets spliced
  back, was not tried in this session.

Attempt 3: run eco1c, the check registered at the port
------------------------------------------------------

Run eco1c (``make eco1 THREADS=8`` in the main build folder at commit de92511, on the database of
run rebuild1) makes the check on the word at ``bc_rx_data`` and registers its result in
``rx_field_ok`` beside the response register, so that the response decode reads a register and one
AND gate more than in release 1.1 (chapter Back channel, Implementation). The block behaves as
before, cycle for cycle: a sign-off run of the patched RTL at that commit (``--only
lock,design,bench,coverage,mutants``) passed the bench (20 of 20 runs), coverage (99.2% of lines,
96.5% of branches) and mutants (28 of 30 and 20 of 20, survivors 12 and 26 as before).

==========================================  =========
patch stage, run eco1c                      count
==========================================  =========
endpoints moved (D pins and gate enables)   105
gates copied                                645
registers added                             10
port buffers of ``bc_rx_data[11:0]``        12
clock leaf buffers                          3
loads of ``rx_data[31]`` gated              2
cells added / removed                       680 / 413
nets changed                                1,145
==========================================  =========

Stage times in s: synth 151, patch 38, equivalence 47 (PASS, 7,285 registers), route 2,728,
repair round 1 1,723 (with other runs on the machine). After repair round 1 the frozen and
equivalence checks passed (``--only frozen,equiv -D database=build/eco1/9_eco_1``)::

    PASS  equiv        6 of 6 items passed, 100 s
    PASS  frozen       7 of 7 items passed, 160 s
    figures: cells_added 746, cells_removed 404, cells_resized 15, cells_moved 0, nets_rerouted 2231

The response decode now meets timing. What misses is the new port path: the word arrives at
4.0 ns after the clock at the port registers, and release 1.1 put a hold delay cell and a small
input buffer ahead of every response register, which now drive the check as well (start of repair
round 2, slow corner, extracted, clock of the port registers 2.314 ns)::

    input external delay                                  6.314
    hold22332 (dlygate4sd3_1), release 1.1                0.588
    input21370 (buf_1), release 1.1, 0.136 pF             0.699
    check: two XNOR2, XOR2, A221OI, NAND3B, OR4, NOR4     2.955
    arrival 10.562 ns, required 9.491 ns                 -1.071

Round 1 repaired the path from -1.915 to -0.344 ns on extracted wires and round 2 from -1.071 to
-0.064 ns; each time the changed nets, routed again, gave back the gain: the closing round found
-1.152 ns on the wires of round 2 (hold +0.055 ns) and was stopped there, at the end of the working
session. Repair round 2 took 1,838 s. The frozen and equivalence checks passed on the database of
round 2 too (``-D database=build/eco1/9_eco_sizing_2``: cells added 747, removed 404, resized 15,
moved 0, nets rerouted 2,234). The other misses at
the start of round 2 were three bits of the register bridge's read data (-0.29 ns at most, cones
copied for ``MSG_CHECK``), repaired in the same round. Hold met (+0.055 ns) in both rounds.

Attempt 4: run eco1d, pin buffers and held wires
------------------------------------------------

Run eco1d (``make eco1 THREADS=8`` in the main build folder, patch stage at commit 86dd011 and the
route stages of commit 69784d6, on the database of run rebuild1) adds two things to attempt 3: each
input port that copied logic reads gets a buffer of its own beside the pin, ahead of release 1.1's
hold delay and input buffer (``port_net`` in ``flow/eco1_patch.tcl``), and the changed nets are
routed in detail with the wires of every other net held (``flow/eco1_held_route.py``).

==========================================  =========
patch stage, run eco1d                      count
==========================================  =========
cells added / removed                       700 / 413
nets changed                                1,165
equivalence before routing                  PASS (56 s)
==========================================  =========

The route stage now ends after global routing of the changed nets (``8_route_global``); its repair
on placement estimates ended at -0.618 ns on ``scan_out[9]``, a path of release 1.1 that estimates
misjudge, as in eco1c. 35 nets of cells of release 1.1 that the repair sized up are routed again.

The held route works as the sign-off tool's notes on ECOs describe: a scratch database is read
from a DEF of the stage's database, every routed signal net there is made special with its shapes
as special wires, and the router routes only the nets without wires. The routed wires are copied
back into the stage's database opcode for opcode, each copy compared with its source shape for
shape. Three findings shaped the script: the router keeps the nets that it read in the first run
of a session, so a net released from the held ones stayed special to it and each pass needs a
session of its own; global-route guides over the box of a long net's pins made one guide-tile
iteration run for more than ten minutes on one thread; and each released net keeps the guides that
release 1.1 stored, with a guide joined to each pin added, which the router accepted.

========  ====================  =============  ==========  ===================================
pass      nets routed           violations     time        held nets named and released
========  ====================  =============  ==========  ===================================
1         1,279                 740            614 s       278 (542 shorts, 198 spacing, Metal2)
2         1,557                 22             1,090 s     22
3         1,579                 4              708 s       kept for the finishing stage
========  ====================  =============  ==========  ===================================

Passes 2 and 3 were started by hand with the script of commit 69784d6 (the driver had been stopped
to change the guides of released nets); a pass depends only on the stage's database and the
released list, so the result is the one that the driver gives.

The held route leaves the held wires as they were, but a route that is clean beside special wires
is not always clean beside the same shapes as regular wires: the finishing stage's detailed router,
on the whole database, found 138 violations where the held route's last pass had reported 4, and
repaired them in three iterations; two rounds of antenna repair followed (32 nets, then 1). The
finishing stage took 2,457 s. The frozen check passes on the held route's database (``--only
frozen``) and the frozen and equivalence checks on the routed one (``--only frozen,equiv``):

==========================================  ==================  ==================
frozen check, run eco1d                     ``8_route_held``    ``8_route``
==========================================  ==================  ==================
cells added / removed / resized / moved     762 / 404 / 9 / 0   762 / 404 / 9 / 0
nets rerouted (goal 1,544)                  1,974               2,245
==========================================  ==================  ==================

The sign-off count of rerouted nets takes in every net of release 1.1 that the database no longer
has and every new net with wires, besides the nets whose wires changed (counted here on the
databases with a scratch script, not committed: on ``8_route_held`` 404 nets are gone, 762 are new
and 808 of release 1.1's nets changed, 465 of them because the patch changed their pins; on
``8_route_global``, before detailed routing, 909). So the patch alone, routed with no neighbour
moved, counts 404 + 762 + 465 = 1,631, over the goal of 1,544: the goal, set before the first run
as 2% of the signal nets, cannot be met by this patch however it is routed. The held route did what
it was for, with 343 nets of release 1.1 whose pins did not change routed again (294 of them
released), and the finishing stage's router gave back most of it (2,245 after it, 271 more).

Timing on the routed database (start of repair round 1, slow corner, extracted): setup -0.440 ns at
``u_reg_bridge.response_data[5]`` (the read of ``MSG_CHECK``, cones copied), -0.28 ns at
``rx_field_ok`` (the port path, -1.915 ns in eco1c), -0.16 to -0.10 ns at three more bits of the
read data; hold +0.051 ns; no slew or capacitance miss. Round 1 repaired all nine setup misses to
+0.051 ns on the extracted wires with four cells sized up and eight pin swaps, and one hold buffer,
and routed 62 nets again (round 1 took 1,011 s). The frozen and equivalence checks pass on its
database (cells added 767, removed 404, resized 10, moved 0, nets rerouted 2,262).

Round 2 started at -0.900 ns at ``u_reg_bridge.response_data[3]`` (``rx_field_ok`` met): the read
multiplexer of ``MSG_CHECK``, copied cells placed beside the tap transfer, reaches the register
bridge over long wires from small cells, and the last two (``sg13g2_o21ai_1`` into 0.093 pF, 1.65 ns,
and ``sg13g2_a21oi_2`` into 0.133 pF, 1.24 ns) had been routed longer than in the round before. Round
2 repaired it to +0.071 ns on extracted wires (six cells sized up, five pin swaps, one hold buffer)
and routed 33 nets again (round 2 took 933 s).

The closing round started at -0.354 ns, again at ``response_data[3]`` (-0.05 ns at
``response_data[0]``, everything else met; hold +0.051 ns), and repaired with its margin of
0.25 ns to +0.158 ns on extracted wires (six cells sized up, six pin swaps), routing 24 nets again.
Each round's reroute of the few nets that it changed cost the read path of ``MSG_CHECK`` between
0.4 and 1.0 ns, and each round gave back less (-0.440, -0.900, -0.354 ns at the round starts).
The closing round took 1,006 s, the final stage 186 s and the GDS 19 s; the ECO ran to a final
database and GDS for the first time. Its timing on the extracted wires of the final stage (the
flow's own report, not a sign-off run):

==========  ===================  =================
clock       setup, slow corner   hold, fast corner
==========  ===================  =================
clk_core    -0.543 ns            +0.052 ns
clk_lane0   +4.291 ns            +0.138 ns
clk_lane1   +3.937 ns            +0.134 ns
clk_lane2   +4.223 ns            +0.121 ns
clk_lane3   +4.426 ns            +0.128 ns
clk_reg     +8.437 ns            +0.078 ns
==========  ===================  =================

The total negative slack is -0.591 ns, at ``response_data[3]`` (-0.543 ns) and ``response_data[0]``
(-0.05 ns). The path shows why the rounds did not converge::

    u_reg_bridge.bus_addr[1], at (1,645, 257) um, clock to Q, 0.132 pF       0.824
    eight copied gates and two repair buffers                                2.242
    eco1_cell_551 (nand4_1) at (935, 711) um                                 1.03
    eco1_cell_552 (o21ai_1) at (1,132, 639) um, 0.093 pF                     1.66
    eco1_cell_557 (a21oi_2) at (1,398, 510) um, 0.133 pF                     1.24
    u_reg_bridge.response_data[3] at (1,728, 185) um, arrival 10.23 ns      -0.543

The patch stage places every copied cell in free rows near the tap transfer's logic, as the plan
asks for the check; the cones that it copies for the read data of ``MSG_CHECK`` start and end in the
register bridge, 800 um away, so the path crosses the die twice through unsized cells. Each repair
round sized up the bridge's address flops first, and the flow then set them back because the larger
flop overlapped a neighbour (three of five in the closing round, three of three in round 2), so the
rounds' gains on extracted wires rested partly on sizes that were then undone.

.. image:: eco1d_cells.png
   :alt: die of the ECO's final database with its macros, the 807 cells that the ECO added in green
         and the cells of the path to response_data[3] in red, joined in path order

The picture (``runs/eco1d_cells.png``, generated) shows the final database of run eco1d: the 807
cells that are not in release 1.1's database (copied cones, port buffers, clock leaves, repair
buffers and antenna diodes) in green, spread from the centre to the north port pins and the macros'
edges, and the path to ``response_data[3]`` in red, from the register bridge at the south-east to
the copied cells at the centre and back. It was made by ``scripts/eco1_cells_image.py``: ``openroad
-python -exit scripts/eco1_cells_image.py build/eco1/final.odb build/tte/final.odb cells.json`` with
the path's cells in order, then ``$PYTHON_EXE scripts/eco1_cells_image.py --draw cells.json
runs/eco1d_cells.png 900``.


What remains
------------

The functional part of ECO 1 is complete and checked (specification, patches, bench, coverage,
mutants, the new cases against the frozen RTL, equivalence of the patched database before and after
routing, the frozen check with its listed exceptions and no start cell moved). Timing and the
rerouted-nets goal are not met after four attempts, and both stand in ``signoff/pending`` with their
best figures:

- Setup: with the pin buffers of eco1d the port path to ``rx_field_ok`` meets timing, and the
  final database misses by -0.543 ns (clk_core, slow corner, the flow's report) on the read data of
  ``MSG_CHECK``, whose copied cells lie 800 um from the register bridge that they serve. Not yet
  tried, and well founded by that path: place each copied cell by its own cone's registers (the
  read-data cones by the register bridge, the check by the port), and keep the repair from sizing
  cells of release 1.1, so that it sizes and buffers the copied cells instead of flops that are
  then set back. One form of the second was tried on eco1d's round 2 database, a closing round with
  every cell of release 1.1 held by ``dont_touch`` (working copy, not committed): the repair stopped
  at once with RSZ-0074 (no buffer tree from the global routes of ``bus_addr[0]``, whose driver was
  held), so the restriction has to leave the drivers' nets to the repair and bar only the resizing,
  for instance by restoring the masters after each repair move rather than after the whole repair.
  No sign-off run of the ECO database was made.
- Rerouted nets: the patch itself counts 1,631 against the goal of 1,544 (above), so no routing
  method can meet the goal with it. A smaller patch would: one that keeps a gate of release 1.1
  where the copied cone has a gate of the same function on the same inputs, so that fewer nets are
  removed and made. The best figure on a routed database is 2,231 (eco1c, round 1), with 2,245 for
  eco1d.

A full re-implementation from the patched RTL would close timing with the margins of release 1.1,
but it moves every cell, so it cannot pass this configuration's frozen check and needs a new
sign-off of the whole block. As long as the ECO's misses have known causes and untried remedies
(the repair rounds of eco1d for timing, a smaller patch for the rerouted nets), the ECO stays the
better route; the goal on rerouted nets is the one that a re-implementation would not help either,
since it would reroute every net.
