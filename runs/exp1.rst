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
