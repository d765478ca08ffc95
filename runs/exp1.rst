Run exp1: buffers at the scan input pins
========================================

Run exp1 tested the remedy for the one open item of release 1.0, the timing models' miss at the
scan inputs with long port nets. It is an experiment on a copy of the clean1 build and is not part
of the released database.

The ECO's port rule in ``flow/eco.tcl`` buffered an input port only where the port net met logic
directly. In the copy it also buffers every input port whose net reaches a load more than 150 um
from the pin, as the macro output rule already does, and the buffer takes over every load of the
net, antenna diodes included, so that the port net ends at the buffer. The ECO, sizing and final
stages then ran from the detailed routing of clean1 (``8_route.odb``), 3,890 s in all. The first ECO
round buffered 14 of the 16 scan inputs.

=================================  =================  =================
figure                             clean1             exp1
=================================  =================  =================
setup, slow, flow's extraction     +0.190 ns          +0.192 ns
hold, fast, flow's extraction      +0.053 ns          +0.052 ns
model check, ``func`` slow         -22.2 ps           -1.6 ps (PASS)
worst ``scan_in`` difference       -22.2 ps           -1.0 ps
=================================  =================  =================

Only the ``func`` model at the slow corner was written and checked, the corner and mode that missed.
Sign-off, the other three models, the abstract check and the shift simulation were not run on the
copy. Carrying the rule into the flow changes the ECO stage and so the released database, which
then needs a clean ``make signoff`` of its own.

Later on the same copy, the final database was streamed to GDS and passed ``signoff run
signoff/tte.toml`` (30 checks, 1,113 s), and all four models and the abstract check passed, with
the worst model difference at 1.6 ps (slow) and 0.8 ps (fast). Commit 2d45c95 then carried the rule
into the flow, and run clean2 built that commit from a clean checkout: its ECO log equals this run's
but for the run times, and its four model reports equal those of this copy line for line.
