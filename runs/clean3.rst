Run clean3: release 1.1 rebuilt from a clean checkout
=====================================================

Run clean3 is one ``make signoff THREADS=8`` in a fresh clone of commit b63a312 (release 1.1) with
an empty build folder, made to check that the release still builds as it did. It ran for 9,947 s
and ended with ``make: *** [Makefile:412: signoff] Error 1``: the sign-off command failed its record
check, and every other check of the command and all 14 own scripts passed. Other runs shared the
machine for most of it.

==============  ========  ==============  ========
stage           time (s)  stage           time (s)
==============  ========  ==============  ========
synth           122       route_global    426
floorplan       9         route_detail    2,282
scan            2         eco_1           1,182
pdn             13        eco_2           1,040
place_global    380       eco_sizing_1    1,108
place           33        eco_sizing_2    484
scan_stitch     75        final           132
cts             164       gds             14
==============  ========  ==============  ========

The command's verdict::

    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 14742, recorded as 14744 (within 0.02)
    SIGNOFF FAIL tte (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Cause
-----

The databases of runs clean2 and clean3 are equal up to placement (``2_floorplan.odb`` to
``5_2_place.odb`` have the same SHA-256) and differ from scan stitching on (``5_3_scan.odb`` and
every later database). The chain order and the chain table are the same in both runs. The stitching
removes the scan buffers that it no longer needs in the order of ``lsort -unique`` over OpenROAD
object handles, and a handle is the object's memory address, so the order of removal, and with it the
order in which later stages find and create objects, can change from one run to another. Runs clean1
and clean2 happened to build the same routed database.

The database of run clean3 is a valid implementation of release 1.1 with slightly different figures:

=========================  =================  =================
figure                     release 1.1        clean3
=========================  =================  =================
setup slack (slow)         +0.193 ns          +0.194 ns
hold slack (fast)          +0.052 ns          +0.059 ns
excepted endpoints         14,744             14,742
power                      84.006 mW          84.008 mW
=========================  =================  =================

The flow scripts of release 1.1 are frozen, so the sort was not changed, and the release 1.1
database is the one of runs clean2 and signoff11. ECO 1 starts from that database. The design review
(Status, Open items) lists the effect.
