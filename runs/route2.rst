Run route2: sign-off's corners in the flow
=========================================

Run route2 rebuilt the design from the stitched placement on commit ca1f074, with the fixes that
run route1 called for: the clock nets under names of their own, a buffer on every scan output,
extraction with the capacitance scaled per corner as sign-off scales it, the same scaling in the
estimates of the tree, global routing and the ECO, and the trunk's non-default rule lifted for the
ECO's routing. ``signoff run signoff/tte.toml`` (run signoff2) judged the result.

Flow
----

With the scaled estimates the tree's repair ended at +0.026 ns and global routing's at -0.332 ns
(TNS -2.240 ns, 20 endpoints), against +0.112 ns and -0.205 ns in route1. Global routing again
left no overflow. Detailed routing took 1,590 s and ended with no violation after 17 antenna nets
were repaired. On the routed wires the ECO found::

    routed: worst setup slack -0.187 ns, worst hold slack -0.039 ns
    routed: 23 slew and capacitance violations

and repaired them (20 buffers for slew and capacitance, one resized cell for setup, 12 hold
buffers), which it estimated at +0.070 ns. 108 nets were routed again.

Sign-off
--------

Run signoff2 passed 26 checks, among them gatesim (22 of 22 runs on both netlists), equiv, rtl,
crossings, routing, lvs, drc (main, front-end and well rules), antenna, power (84.0 mW) and ir
(0.15%, 1.8 mV). The trunk stayed whole through the ECO. Three checks failed.

=============  ===========================================================================
check          miss
=============  ===========================================================================
structure      12 unread inputs, ``bc_rx_data[11:0]``, which the specification leaves
               unchecked; they are now listed with that reason
slack          recovery -0.412 ns (20 endpoints, TNS -5.235 ns), ``u_core_reset.sync_stage2``
               and ``rst_core_n`` to the reset pins of ``u_tap_transfer.taps``
electrical     12 pins over the slew limit (worst 2.783 ns against 2.507 ns), five message
               memory outputs over 64 fF (worst 77.9 fF), five scan inputs without a buffer
=============  ===========================================================================

The recovery miss came from the ECO itself. Its slew repair put an ``sg13g2_buf_1`` into the core
reset's distribution, sized on an estimate of a net that did not exist yet, and the routed net
gave it 1.10 ns::

    0.17    3.78 ^ place16997/X (sg13g2_buf_16)
    1.10    4.89 ^ fanout22312/X (sg13g2_buf_1)
    0.61    5.49 ^ place16917/X (sg13g2_buf_8)

A trial ``repair_timing`` on the extracted database resized that one cell and ended at +0.193 ns.
The ECO therefore runs twice, each round on its own extraction of the last routed database, and
a round first buffers input ports that meet logic directly and SRAM outputs whose loads lie more
than 150 um away (commit 2aba383).
