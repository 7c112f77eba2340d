===============================================================
T16: what differs between two runs of the top's global routing
===============================================================

Run M1 found that the top's global routing stage writes a different database
from one run to the next on the same input, with the same log, DEF and
timing reports. T16 ran the stage twice on run T14's tree (``4_cts.odb``),
one run after the other, at 4 threads each, in two scratch folders, with the
settings of commit ad45c9e, and compared the two databases object by object
in OpenROAD's Python session.

==========================================  ===============================
Compared                                    Result
==========================================  ===============================
the whole file (51,480,500 bytes each)      575 bytes differ, in four
                                            places
console output, apart from times and        same
memory
instances: name, master, place and          same, 23,571
orientation
nets: pins, routing rule, order             same, 20,874
routing guides of every net                 same
capacity and usage of every tile on M2      same, 521,560 tiles a layer
to M7
preferred access point of every pin         same, 119,548 pins
==========================================  ===============================

The differing bytes stand at the same offsets in both files and hold counts
and small integers that look like lists of object ids, grouped differently.
Which objects they belong to was not decoded.

Not run: detailed routing from both databases, so whether the difference
reaches the routes is not known. The partition's global routing repeats
exactly (run M1).
