=============================================================
P4: det_part rebuilt from a clean checkout and signed off
=============================================================

A fresh clone of commit eb6e2c5 ran ``make signoff`` with an empty build
folder. It took the partition from synthesis to GDS and its views at 8
threads, then ran the partition's whole ``signoff run``, which gave
``SIGNOFF PASS det_part: 27 passed``. The run was then stopped in the top's
stages, since the top's flow had changed after that commit (run T5). Its
typical view was built afterwards in the same clone, because ``make signoff``
did not ask for it (mended in commit d66e544).

Figures
=======

=============================  ====================  ====================
Figure                         P3                    P4
=============================  ====================  ====================
Setup slack, worst             +55.5 ps (func, SS)   +48.7 ps (func, SS)
Hold slack, worst              +7.8 ps (FF)          +8.2 ps (FF)
Clock skew, latency            66.9 ps, 317.4 ps     65.6 ps, 316.1 ps
Clock slew, worst              48.3 ps               43.1 ps
Placed cells                   31,860                31,853
Cell area                      4,588.9 um2           4,588.1 um2
Utilization                    50.8%                 50.8%
Power, workload (estimate)     41.25 mW              41.25 mW
IR drop                        0.59%                 0.59%
DRC, router violations         0, 0                  0, 0
=============================  ====================  ====================

Stage times at 8 threads: synthesis 94 s, floorplan to legalization 240 s,
clock tree and repair 155 s, global route 619 s, detailed route 5,162 s,
extraction, hold swaps and final database 224 s, GDS 17 s, views 133 s. The
sign-off run took about 25 minutes beside the top's detailed routing.

Repeatability
=============

The clean build's databases equal P3's up to the clock tree
(``4_1_clock_tree.odb`` is the same file) and differ from the repair after
the tree onward, by seven cells in the end. The repair stage, run again on
P3's own clock-tree database at 6 threads, writes exactly the clean build's
database, as the clean build did at 8. P3's databases were written in an
earlier session, and what changed since was not found. The partition that the
committed flow builds is therefore P4's, and the top of run T6 is built on it.
