=========================================================
T15: why the row crossings avoid the partitions' middle
=========================================================

A reading of run T14's global routing database and one trial of the global
routing stage alone, on T14's tree (``4_cts.odb``), at 4 threads in a
scratch folder. The trial was not built further and changes nothing in the
flow. The figures are the flow's own, on the estimates of global routing at
SS.

The cause
=========

In T14 every long M7 wire of a crossing stood in a channel or in a
partition's outer 2 um, although the partition's abstract obstructs only M1
to M6 (its outer 1.08 um excepted) and leaves M7 free. The capacity map that
global routing writes into the database (its ``dbGCellGrid``) gives, on a row
of tiles at y = 90 um across ``u_part_2``:

==============================  ===============  ===============
M7 tracks a 0.57 um tile        in the channel   over the middle
==============================  ===============  ===============
capacity                        9                9
taken before any signal         3                9
==============================  ===============  ===============

Global routing therefore had no M7 track over any partition's middle. The
channel's 3 tracks are the layer adjustment of 0.25. Between x = 244.5 um and
253 um at that row no shape of any supply net stands on M7. The router's source
(``GlobalRouter::extendObstructions`` in the OpenROAD source read for this,
not checked against the installed build) blocks the top routing layer over a
macro whose obstructions reach the layer under it. The top routes on M2 to
M7, and the partition's obstructions end at M6.

Trial: M8 as the top routing layer, kept free of signals
========================================================

The stage ran with signal layers M2 to M8 and an adjustment of 1.0 on M8, so
that no signal uses M8 and M7 is no longer the top layer:

==============================  ===============  ===============
Figure                          T14              trial
==============================  ===============  ===============
M7 resources, original          1,210,535        2,530,423
M7 tracks taken over the        9 of 9           6 of 9
middle before any signal
long M7 wires of crossings:     0, 9, 12         16, 2, 4
middle, edge, channel
clamp enables' far ends         137.1 to         131.2 to
after the repair                318.2 ps         163.0 ps
pins over the slew limit        0                1 (smp_data[16]
after the repair                                 of u_part_3,
                                                 320.46 ps)
setup after the repair          -62.7 ps         -79.1 ps
hold after the repair           -9.9 ps          -13.1 ps
overflow                        0                0
==============================  ===============  ===============

The clamp enables' slews were read in a session of the slow corner on each
database, at ``u_and_busy/B`` of each clamp. The worst setup path of the
trial is new: ``u_power_seq/run_q`` to ``part_rst_n[5]`` through eight
placement buffers. The trial's further 3 tracks taken over the middle have
no cause found.

What follows
============

The trial shortens the crossings and lowers their estimated slew, but it was
run after the release run of release 1.1 had started, on one tree, and it
leaves setup at global routing 16.4 ps lower and one partition pin over the
slew limit. It is not in the flow. A build with it needs the detailed router
and the hold buffer stage on M2 to M8 as well, and a full run to judge it.
