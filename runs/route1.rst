Run route1: first routed pass and first full sign-off
====================================================

Run route1 took the RTL of d2226bd from synthesis to GDS on commit 31c642b, with ``make final gds``
at eight threads: the tree on the stitched placement, global routing with repair, detailed routing
with fill, one ECO round and the final database. ``signoff run signoff/tte.toml`` (run signoff1)
then judged it. It was the first run of the detailed routing, ECO and GDS stages.

Flow
----

===================  ===========  =======================================================
stage                time (s)     result
===================  ===========  =======================================================
synthesis            99
placement            272 + 25
scan stitching       62           16 chains, 7,264 flops
clock tree           125          setup +0.112 ns after repair (8 endpoints under the 0.4 ns
                                  margin), 246 hold buffers
global routing       about 480    no overflow, 5,513,407 um; setup -0.205 ns after repair
detailed routing     2,182        0 violations, 4,194,219 um; 26 antenna nets repaired in
                                  two rounds
ECO                  973          14 hold endpoints, 54 nets routed again
GDS                  10
===================  ===========  =======================================================

On the flow's own extraction at nominal capacitance the final database met setup by 0.032 ns and
hold by 0.041 ns. The core clock reached its registers in 2.421 ns with 0.508 ns of skew at the
slow corner, and every lane clock in at most 0.942 ns with at most 0.041 ns of skew.

Sign-off
--------

Lock, design, bench, size, placement, grid, coverage, antenna, corners, macros, constrained,
clocks, exceptions, sdc and mutants passed. Four faults showed up.

* The trunk and split clock nets carried the names of the buffers that drive them
  (``clk_core_trunk_1`` was both). Yosys refused the final netlist::

      ERROR: Cannot add cell `\clk_core_trunk_1' because a signal with the same name was already created

  so rtl, structure, crossings, equiv, gatesim, power and ir could not run, and the SPEF reader
  left the four nets without parasitics (parasitics failed). The nets now get names of their own.

* Setup missed by 0.490 ns at the slow corner (16 endpoints, TNS -3.298 ns), worst from
  ``u_tap_transfer.word[1]`` to ``u_tap_transfer.u_crc.crc[11]``. The path runs through an
  ``sg13g2_nor2_1`` that drives 132 fF and an ``sg13g2_a22oi_1`` that drives 148 fF, with slews of
  1.1 to 1.7 ns. Sign-off takes the kit's nominal rules with the capacitance times 1.12 at the slow
  corner and 0.88 at the fast one, while the flow had repaired on nominal values. Electrical failed
  for the same reason (10 pins over the slew limit, up to 3.149 ns against 2.507 ns, and the
  message memory's ``A_DOUT[7]`` at 75.6 fF against 64 fF), and for the 16 scan outputs, which the
  stitching had joined straight to the last flop of each chain.

* The ECO round's detailed routing rerouted the core clock trunk, which it had not been asked to
  touch, and left ``clk_core_trunk_1`` open between 1008.0 and 1089.6 um on Metal5. The router
  reported no violation, but routing found the open and two Metal5 minimum-area markers at its
  ends, lvs the net in two pieces, and drc the same two places as rule M5.d (minimum Metal5 area
  0.144 um2). The same net was whole in the database before the ECO. Every other rule of the
  kit's deck, the extra rules included, found nothing (drc took 2,761 s).

The fixes that followed are in commit ca1f074. Extraction scales the capacitance per corner as
sign-off does, the tree, global routing and the ECO estimate wires with the same scaling, the ECO
also repairs slew and capacitance and runs only when the routed wires miss, every scan output
gets a buffer at its pin, and the clock nets are renamed.

Not checked
-----------

The Gray report and the scan shift simulation were not run on this database, because the SPEF
reader refused the four clock nets and the final netlist could not be read. In the runs table the
core clock's setup and hold are sign-off's, and the lane and register clocks' setup slacks are the
flow's own, on nominal capacitance.
