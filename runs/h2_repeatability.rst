==================================================
H2: why release 1.0's layout did not repeat
==================================================

Release 1.0's run R2 built the same layouts as runs R1, P5 and T10 on this
machine. A build of commit 94cc371, whose stage inputs are those of 924e0cd,
by ``make signoff RELEASE=1`` in a clean clone on another machine of the same
kind (15 cores) gave SIGNOFF PASS at both levels in 12,790 s, but other
layouts:

=====================================  ==================  ==================
Figure                                 R2                  Other machine
=====================================  ==================  ==================
Partition setup and hold               +90.5, +8.1 ps      +84.0, +8.1 ps
Partition placed cells, hold buffers   34,069, 4,163       34,097, 4,189
Partition utilization, wire            53.02%, 187,862 um  53.04%, 187,652 um
Top setup and hold                     +55.6, +1.2 ps      +73.7, +8.4 ps
Top skew and latency                   24.7, 709.0 ps      29.6, 723.9 ps
Top placed cells, hold buffers         24,632, 454         24,703, 504
=====================================  ==================  ==================

The hold buffer counts of the top are the cell report's of that time, which
missed the buffers inside the top's modules (run H1's record).

The first stage that differs
============================

The other machine's hashes were compared with R2's build:

=============================  =====================================================
File                           Result
=============================  =====================================================
``det_part/1_synth.v``         differs, but only in Yosys's ``src`` attributes
``carpinus_det/1_synth.v``     differs, but only in Yosys's ``src`` attributes
``det_part/3_1_global_place``  the same file
``det_part/6_final.v``         differs
=============================  =====================================================

The ``src`` attributes hold the path of the clone. Two builds of R2's top
netlist here, from ``/work/main`` and from the release clone, have the same
hash once the attribute lines are dropped
(``0ffb615d...`` for the top), and the partition's floorplan database built
from the stripped netlist is the same file as R2's. Global placement is the
same, so the layouts part after it. Only those four hashes were at hand from
the other machine, so the stage could not be found by comparison alone.

R2's stages after global placement were run again here from R2's own input
databases, at eight threads while other runs loaded the machine (load about
15). Scan chains, repair, legalization, clock tree, timing repair and global
routing gave R2's files. Detailed routing and later stages were not run
again.

The timing repair stage after the tree then gave two different databases
from the same input: in 23 runs, 12 gave R2's
(``606b44d1...``) and 11 another (``619f7f40...``), at eight threads as at
one or four, with and without address randomization, and with other
environments and folder names. The two runs' logs differ in one line,
``optimize_mirroring`` after the repair::

    [INFO DPL-0020] Mirrored 12044 instances
    [INFO DPL-0020] Mirrored 12043 instances

With ``optimize_mirroring`` left out, seven runs of the same stage (one, four
and eight threads, address randomization off in one, a 50 kB environment in
two) all gave one database, ``e089d28f...``. The command chooses
differently from one run to the next, so R1's and R2's layouts equalled
P5's because those runs happened to choose alike. On the other machine a
different choice moved the cells that the global route repair and
everything after it saw. The legalization stage also ran the command, and
gave the same database in six runs from R2's input.

The fix
=======

- The flow no longer runs ``optimize_mirroring``, in the legalization and the
  timing repair stages. It shortened the wires by 1.6% and 1.9% at those
  stages (R2: 143,431.8 um to 141,170.7 um of HPWL at legalization), which
  the rebuilt levels must absorb.
- The synthesized netlists are written without the ``src`` attributes, so
  that every clone gives the same netlist.
- The thread counts of the layout stages (``THREADS``, ``TOP_THREADS``,
  ``TOP_ROUTE_THREADS``) are set only on make's command line, never from the
  environment.
- ``make signoff`` lists the hash of every stage product of both levels in
  ``build/stage_hashes.txt`` (``make stage-hashes``), so that a build
  elsewhere can be compared with a release stage by stage.

Since then, a build of commit fec47e2 from an empty build folder wrote the
same clock tree database as run P6's build of 1e56ffa, synthesis to the tree
all run again in other sessions and with the merged stage scripts, and the
same database after the repair as a rerun of that stage on P6's tree
(``ffa66ca6...``).

Not run
=======

Detailed routing, the hold stages and the final stage were not repeated, and
no other machine was at hand, so whether the rest of the flow repeats from
one machine to the next is not shown here.
