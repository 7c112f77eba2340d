========================
Carpinus-DET integration
========================

Carpinus-DET is the soft-output detector array of the read channel. Eight
detector partitions on the switched supply VDD_DET decode sectors of
equalized samples from the sample buffer, and a top on the always-on supply
VDD dispatches the sectors, collects the LLRs for the LDPC decoder and
sequences the power. The block is a hard macro of 894.368 um by 194 um that
stands between the sample buffer on its north edge and the LDPC decoder on
its south edge. These notes give what the block needs from the SoC around
it. Ports and registers are in the Carpinus-DET interface description, and
function, floorplan and budgets in the Carpinus-DET specification.

Hand-off views
==============

The Makefile builds every view from a clean checkout.
``make carpinus_det-handoff`` writes them to ``build/handoff``, and
``make handoff-check`` reads them back.

==========================================  ======================================
File                                        Contents
==========================================  ======================================
``carpinus_det.gds``                        the top with the eight partitions
                                            merged in
``carpinus_det.lef``                        abstract of the top: outline, pins
                                            and obstructions
``carpinus_det_CORNER.lib``                 timing model of the top at
                                            ``slow`` (SS), ``typical`` (TT) and
                                            ``fast`` (FF)
``carpinus_det.v``, ``det_part.v``          Verilog of the top and of
                                            ``det_part``, with scan
``carpinus_det.spef``, ``det_part.spef``    parasitics of the top and of
                                            ``det_part``
``carpinus_det_MODE.sdc``                   constraints of ``func``, ``det_off``
                                            and ``scan_shift``
``carpinus_det.upf``                        the always-on and detector domains,
                                            their supplies and power states, and
                                            one isolation strategy a partition,
                                            which its clamps implement
``manifest.toml``                           size and sha256 of every file, and
                                            the commit and layout run that built
                                            them
==========================================  ======================================

The kit has no layout for the SRAMs, so the GDS leaves ``fakeram7_128x64``
and ``fakeram7_64x256`` as black boxes (referenced but not defined), and you
must merge their layout into it. The kit's extraction rules have a single
corner, so each SPEF file serves all three corners. Read
``carpinus_det.spef`` first and then ``det_part.spef`` once for each
instance, ``u_part_0`` to ``u_part_7`` (``read_spef -path``). In sta a read
replaces the whole network of every net that it names, so a top read after
the partitions drops the inside half of each net that crosses a partition
pin, and a second read of a partition doubles its wire capacitance.

The read-back loads the LEF and each Liberty file in OpenROAD and checks the
cell, its pins and its arcs. It then times both netlists with their SPEF and
each SDC in sta, one session per mode and corner, and fails on a net with
loads but no parasitics, on an unconstrained endpoint and on any SDC warning,
which is how sta reports a name that matches nothing.

Outline and pins
================

The origin is the south-west corner of the die. The eight partitions,
99.296 um by 164 um each, stand in one row, all in R0, between a 15.5 um strip
along the south edge and a 14.5 um strip along the north edge. The south-west
corner of ``u_part_p`` (p = 0 to 7) lies at x = 25.008 + 109.296p um,
y = 15.5 um, so the channels between partitions are 10 um wide. A 20 um block
at the west end holds the AHB-Lite slave, the power sequencer and the buffers
of the scan ports.
The block routes its signals on M1 to M7 and carries its supplies on M8 and
M9. The abstract obstructs M1 to M9 over the whole outline, so none of your
wires may cross the block.

The pins are grouped by interface on the north, south and west edges, and
the east edge has none. The groups of the north and south edges share a
window 100 um wide at the centre of their edge, and those of the west edge
may stand anywhere along it. The pin placer sets every pin within its span
again at each build, so take the exact coordinates from the abstract
(``carpinus_det.lef``) of the hand-off set.

================  ==========================================  ====  =====  =====  =========================
Group             Ports                                       Pins  Edge   Layer  Span
================  ==========================================  ====  =====  =====  =========================
sample stream     ``smp_valid``, ``smp_ready``,               66    north  M5     x = 397.184 to 497.184 um
                  ``smp_data[63:0]``
clk_det domain    ``clk_det``, ``det_rst_n``                  2     north  M5     x = 397.184 to 497.184 um
LLR stream        ``llr_valid``, ``llr_ready``,               66    south  M5     x = 397.184 to 497.184 um
                  ``llr_data[63:0]``
AHB-Lite          ``ahb_*``                                   86    west   M4     y = 0 to 194 um
power handshake   ``pwr_req``, ``pwr_ack``, ``pwr_good``      3     west   M4     y = 0 to 194 um
hclk domain       ``hclk``, ``hresetn``                       2     west   M4     y = 0 to 194 um
scan test         ``scan_en``, ``test_mode``,                 38    west   M4     y = 0 to 194 um
                  ``scan_in[17:0]``, ``scan_out[17:0]``
================  ==========================================  ====  =====  =====  =========================

Supplies
========

===========  ========================================  =========================
Net          Feeds                                     Switched by
===========  ========================================  =========================
``VDD``      the top, its registers, the sequencer     always on
             and the isolation clamps
``VDD_DET``  the eight partitions, and nothing else    the package regulator
``VSS``      both domains                              never
===========  ========================================  =========================

Both supplies are nominally 0.70 V. The slow (0.63 V) and fast (0.77 V)
timing models are corners, not states of the supplies. The partitions'
inputs come from always-on logic and the block has no level shifters, so
VDD_DET must be at the voltage of VDD whenever it is on.

The UPF puts the top in the domain ``PD_AON`` on VDD and VSS, and
``u_part_0`` to ``u_part_7`` in ``PD_DET`` on VDD_DET and VSS. It has no
power switch, because the package regulator switches VDD_DET, and its power
states are ``RUN`` (both supplies on) and ``DETECTOR_OFF`` (VDD_DET off).
Each partition has an isolation strategy of its own (``ISO_DET_0`` to
``ISO_DET_7``), which clamps the partition's outputs to 0 in the top, on VDD,
while the partition's bit of ``clamp_enable`` is high. That bit is the
partition's isolation register, gated by ``test_mode``. The strategies map
onto the 69 clamp gates of each partition that the netlist already holds,
and add no cells. The clamps are ``AND2x2_ASAP7_75t_R`` as synthesized, and
the UPF names every drive of the AND2 in both of the top's Vt flavours,
because slew repair sizes the clamps of long nets. In runs R2 to R6 the two
``scan_out`` clamps of ``u_part_2`` to ``u_part_7`` are ``AND2x4`` or
``AND2x6``.

Bumps
-----

The supplies enter only through 72 bumps, which are the grid's only feed
points. They stand on a 50 um grid centred on the die, in 18 columns at
x = 22.184 + 50c um (c = 0 to 17) and 4 rows at y = 22 + 50r um (r = 0 to 3),
each with a 16 um pad. The bump in column c and row r carries element
(c + r) mod 3 of the list VSS, VDD, VDD_DET. This rule gives the map below,
with 24 bumps of each net, and bumps of every net in
every column. All four rows stand over the partition row, and no bump stands
over a strip.

======  ========  ==========  ==========  ==========  ==========
Column  x (um)    y = 22 um   y = 72 um   y = 122 um  y = 172 um
======  ========  ==========  ==========  ==========  ==========
0       22.184    VSS         VDD         VDD_DET     VSS
1       72.184    VDD         VDD_DET     VSS         VDD
2       122.184   VDD_DET     VSS         VDD         VDD_DET
3       172.184   VSS         VDD         VDD_DET     VSS
4       222.184   VDD         VDD_DET     VSS         VDD
5       272.184   VDD_DET     VSS         VDD         VDD_DET
6       322.184   VSS         VDD         VDD_DET     VSS
7       372.184   VDD         VDD_DET     VSS         VDD
8       422.184   VDD_DET     VSS         VDD         VDD_DET
9       472.184   VSS         VDD         VDD_DET     VSS
10      522.184   VDD         VDD_DET     VSS         VDD
11      572.184   VDD_DET     VSS         VDD         VDD_DET
12      622.184   VSS         VDD         VDD_DET     VSS
13      672.184   VDD         VDD_DET     VSS         VDD
14      722.184   VDD_DET     VSS         VDD         VDD_DET
15      772.184   VSS         VDD         VDD_DET     VSS
16      822.184   VDD         VDD_DET     VSS         VDD
17      872.184   VDD_DET     VSS         VDD         VDD_DET
======  ========  ==========  ==========  ==========  ==========

The block meets its IR drop limit from the bumps inward, so the package must
deliver the nominal supply at every bump.

Straps
------

Your bumps land on the block's M9, which runs north-south in straps 1.6 um
wide. Each bump column has a band of eleven straps at a pitch of 4.0 um,
centred on the column and reaching 20.8 um to either side of it, and one
VDD_DET strap stands midway between neighbouring columns
(x = 62.2 + 50c um, c = 0 to 15).

The five straps within 8 um of a column lie under its pads. They are cut
into one segment for each bump row, with gaps of 1.2 um at y = 47, 97 and
147 um, and each segment carries the net of its row's bump, so a pad meets
only straps of its own net. The block's IR drop analysis feeds each bump
into these five straps at the bump's height and 6 um above and below it, so
your connection to the pad must reach them there.

In columns 1 to 17 the six outer straps of each band are split at y = 97 um
and carry VDD, VSS or VDD_DET by half, as the specification's Straps section
gives. Column 0 stands in the gap between the west block and partition 0.
Its three west straps stand at offsets -5 to -3 (x = 2.184, 6.184 and
10.184 um), over the west block, and carry VDD, VSS and VDD over the whole
height. Column 0 has no straps at offsets +3 to +5. The supply pins of the abstract hold every strap.

Power control
=============

The power controller connects through ``pwr_req``, ``pwr_ack`` and
``pwr_good``. A power-up runs as follows:

#. Firmware writes the power-up command, and the block raises ``pwr_req``.
#. Your controller switches VDD_DET on, raises ``pwr_ack``, and holds
   ``pwr_good`` high while VDD_DET is valid.
#. Once the block sees both high, it holds the partitions in reset with
   isolation on for ``RESET_CYCLES`` clk_det cycles, releases the reset, and
   releases the isolation 4 cycles later. ``STATUS.ON`` then reads 1.
#. Firmware reloads the weights, as given under Firmware below.

At a power-down the block stops taking new sectors and drains the open ones.
It then isolates the partitions, holds them in reset, and drops ``pwr_req``
one cycle after the isolation, so your controller may remove VDD_DET at
once. The controller drops ``pwr_ack`` when the supply is off.

Your controller must meet these rules:

* ``pwr_ack`` and ``pwr_good`` may change at any time, but must be free of
  glitches. A pulse on ``pwr_good`` that the block catches is taken as a loss
  of power.
* ``pwr_good`` may fall before ``pwr_ack``.
* VDD_DET must stay valid for at least 10 ns after ``pwr_good`` falls. A fall
  of ``pwr_good`` from the partitions' reset at power-up to the end of a
  drain sets ``STATUS.POWER_LOST``. The block then turns the isolation on and
  resets the partitions at the third or fourth clk_det edge after the fall
  (4.4 ns at most), and drops ``pwr_req`` one cycle later. The clk_det clock
  must therefore run whenever VDD_DET is on.

``test_mode`` forces ``pwr_req`` high after its register and opens the
clamps, so that the partitions' chains reach the scan ports. VDD_DET must
therefore be good before scan shifting starts and stay on until the test
ends, because the open clamps would pass the outputs of an unpowered
partition into the top. If the block is off, it ignores your ``pwr_ack`` and
``pwr_good`` in answer to the forced request, and a power-up command written
meanwhile waits, with ``pwr_req`` low behind the force, until ``pwr_ack``
falls. ``STATUS.PWR_REQ`` shows the
request without the force.

Clocks
======

===========  ==========  =============  =======================================
Port         Frequency   Scan shift     Note
===========  ==========  =============  =======================================
``clk_det``  900 MHz     100 MHz        must run while VDD_DET is on, and
                                        from a ``POWER_CMD`` write until
                                        ``STATUS.CMD_PENDING`` reads 0
``hclk``     500 MHz     100 MHz        AHB-Lite fabric clock
===========  ==========  =============  =======================================

The two clocks are asynchronous, and you need no phase relation between
them.

The table below gives the insertion delay of each clock port, that is, the
mean clock arrival at the block's port registers as sign-off measures it.
The port budgets count from this arrival, so balance the registers on your
side of each interface to the clock at the port plus this delay. Release
1.3's run R6 measured the table. The port registers of each clock stood
within 16.6 ps of their mean at every corner. Release 1.2's run R4 gave
647.9 ps, 492.7 ps and 401.7 ps for ``clk_det`` and 81.5 ps, 59.6 ps and
47.8 ps for ``hclk``.

===========  ================  ======  ===============
Port         Corner            Run     Insertion delay
===========  ================  ======  ===============
``clk_det``  slow (SS)         R6      666.6 ps
``clk_det``  typical (TT)      R6      503.2 ps
``clk_det``  fast (FF)         R6      407.3 ps
``hclk``     slow (SS)         R6      79.6 ps
``hclk``     typical (TT)      R6      58.3 ps
``hclk``     fast (FF)         R6      46.7 ps
===========  ================  ======  ===============

The timing views give each clock pin the earliest and latest clock arrival
at the same registers, measured from the pin and without on-chip variation,
as its ``min_clock_tree_path`` and ``max_clock_tree_path``. A clock tree tool
that reads them as the block's insertion delay therefore balances your
registers to the port registers. The registers inside the partitions never
meet your logic, so the views leave them out. Balance to the rise values,
because the port registers take the rising edge. The fall values of
``clk_det`` stand about 75 ps higher at SS in run R6 (rise 639.8 ps to
677.1 ps, fall 713.5 ps to 757.1 ps; R4: rise 619.8 ps to 656.8 ps, fall
686.8 ps to 737.5 ps).

Resets
======

Both resets are synchronized inside the block, so you may assert and release
them at any time, but each acts only while its clock runs.

=============  ================  ==============================================
Reset          Minimum length    What you see afterwards
=============  ================  ==============================================
``det_rst_n``  4 clk_det cycles  ``smp_ready`` low while the reset lasts, then
                                 partitions isolated and in reset and
                                 ``pwr_req`` low. Firmware must power up and
                                 reload the weights.
``hresetn``    4 hclk cycles     registers at their reset values. The
                                 detector keeps running and the supply is not
                                 touched.
=============  ================  ==============================================

At power-on, hold both resets low for at least their minimum lengths, and
release ``det_rst_n`` no earlier than ``hresetn``. The block's request
registers on hclk then hold their reset values before the clk_det side first
samples them. In the other order the first samples of the two request
synchronizers are arbitrary. The block recovers from that, but a four-state
simulation of the SoC cannot show it, because the weight bridge's spacing
counter stays unknown.

Port budgets
============

Each budget below is the share of the cycle that the SoC may take outside
the block, counted from the mean clock arrival at the block's port registers
(Clocks). The minimum is 0 on every port. The block is timed with a
``BUFx4_ASAP7_75t_R`` driving each input and a 5 fF load on each output.

==============================  =======  =========================
Ports                           Clock    SoC share of the cycle
==============================  =======  =========================
``smp_*`` (sample buffer)       clk_det  500 ps of 1,111 ps
``llr_*`` (LDPC decoder)        clk_det  445 ps of 1,111 ps
``ahb_*`` (fabric)              hclk     1.0 ns of 2.0 ns
``scan_in[16:0]``,              clk_det  5.0 ns of 10 ns, in scan
``scan_out[16:0]``                       shift only
``scan_in[17]``,                hclk     5.0 ns of 10 ns, in scan
``scan_out[17]``                         shift only
==============================  =======  =========================

The shares hold for both directions of each stream, ``smp_ready`` and
``llr_ready`` included. The scan shares are the tester budget of the
interface description's scan test section. Outside scan shift every path
from or to a scan port is bounded to one shift period.

``pwr_ack``, ``pwr_good``, ``det_rst_n`` and ``hresetn`` are asynchronous.
``pwr_req`` comes from a register in the clk_det domain. ``scan_en`` and
``test_mode`` have no budget. The constraints hold them at 0 in the
functional modes and at 1 in scan shift, and no capture mode is timed.

Sample buffer and LDPC decoder
==============================

The sample buffer sends each sector as N/8 beats in bit order, where N is a
multiple of 8 and at least 8. It must keep to these rules:

* At most eight sectors are open at once. A sector is open from the transfer
  of its first beat to the transfer of its last.
* Beats of different open sectors may interleave in any order.
* The tag of an open sector differs from the tag of every other open sector.
  A tag can be used again once the last LLR beat of its sector has been
  transferred on ``llr_*``.
* The five low bits of the tag select the weight set.

To reach the throughput target you keep eight sectors open, interleave their
beats round robin, and send each new sector's first beat in the cycle after
another sector's last beat. The target is measured with that order.

The dispatcher never stalls on a beat that it cannot use. It accepts and
drops these beats, and sets ``STATUS.DISCARD``:

* a first beat whose tag is already open,
* a first beat while eight sectors are open,
* a first beat while the detector is off or draining for a power-down,
* a later beat whose tag is not open. This includes every later beat of a
  sector whose first beat was dropped, and of a sector whose engine was reset.

A dropped sector gives no LLRs, and the sample buffer must send it again
from its first beat. ``smp_ready`` falls only while the beat at the head of
the dispatcher waits for a credit of its engine, or while the clk_det logic
is in reset.

The LDPC decoder receives each sector's LLR beats in bit order, tagged as the
samples were, with beats of different sectors interleaved. It may hold
``llr_ready`` low for any time without loss, but the engines then stall and
the sample stream stops. After a loss of power or a ``det_rst_n``, a sector
that was in flight ends without its last beat, and the decoder must discard
it. After a loss of power up to eight LLR beats that the block took before it
isolated the partitions still arrive, and they are correct.

Scan
====

The block has 18 scan chains on ``scan_in[17:0]`` and ``scan_out[17:0]``.
Keep ``test_mode`` high for the whole test and ``scan_en`` high while
shifting, with both clocks at no more than 100 MHz. In functional operation
both inputs must be low. ``test_mode`` opens the clamps, so that the
partition chains reach the ports, and VDD_DET must be good before shifting
starts (Power control).

==============  =======  =========================================  ======
Chain           Clock    Flip-flops                                 Length
==============  =======  =========================================  ======
``2p``          clk_det  first chain of partition ``p`` (0 to 7)    2,536
``2p + 1``      clk_det  second chain of partition ``p``            2,537
16              clk_det  the top's clk_det flip-flops               4,021
17              hclk     the top's hclk flip-flops                  149
==============  =======  =========================================  ======

The lengths are those of release 1.3's run R6, whose netlists are the ones
in the hand-off set. Chain 16 is the longest, so a full load takes 4,021
shift cycles (40.2 us at 100 MHz). The tester budget of the scan ports is in the
Port budgets table.

Firmware
========

Power-up:

#. Set ``RESET_CYCLES`` and ``DRAIN_TIMEOUT`` if their reset values do not
   suit you. Each ``POWER_CMD`` write takes a copy of both, so set them
   first. Read ``STATUS``, because its sticky bits clear when the power-up
   command is taken.
#. Write 1 to ``POWER_CMD.UP``. While ``pwr_ack`` is still high from the
   last power-down, the block waits with ``OFF``, ``ON`` and ``PWR_REQ`` at 0
   before it raises ``pwr_req``.
#. Poll ``STATUS`` until ``ON`` is 1. The block waits for ``pwr_ack`` and
   ``pwr_good`` without a time limit, so give up after your own time-out and
   write 1 to ``POWER_CMD.DOWN``. A give-up before ``pwr_req`` has risen
   returns the block to ``OFF`` at once.
#. Reload all 512 weight words at ``0x800`` to ``0xFFC``. A weight write made
   before ``STATUS.ON`` reads 1 gets ERROR. The slave inserts wait states so
   that words reach the partitions at least 16 clk_det cycles apart, so a
   full reload takes at least 8,192 clk_det cycles (9.1 us).
#. Let the sample buffer start sending sectors.

You can rewrite weight words at any time while ``ON`` is 1. Each engine uses
the new values from the next sector that it starts.

Power-down:

#. Stop the sample buffer from starting new sectors, and let it finish the
   open ones. First beats that arrive during the drain are dropped, and an
   open sector that never ends holds the drain until its time-out.
#. Write 1 to ``POWER_CMD.DOWN``.
#. Poll ``STATUS`` until ``OFF`` is 1. ``DRAIN_TIMEOUT`` set means that the
   drain was cut short and sectors in flight may have been lost. Set
   ``DRAIN_TIMEOUT`` above the drain bound of the specification's drain time
   section, which grows with the number of sectors queued in an engine,
   because a drain that times out drops them. Wait for ``OFF`` before the
   next power-up, because a power-up command taken before it is ignored.

The weights are lost with VDD_DET, so every power-up is followed by a full
reload. If ``STATUS.POWER_LOST`` sets, the block has isolated and reset the
partitions on its own and released VDD_DET. Discard the sectors in flight,
wait for ``OFF``, and power up again. After ``det_rst_n`` the block is off
with its sticky bits cleared, and you power it up the same way. After
``hresetn`` alone the detector keeps running, but ``RESET_CYCLES`` and
``DRAIN_TIMEOUT`` are back at their reset values.

What rests on estimates
=======================

The kit's SRAM models (``fakeram7_128x64`` and ``fakeram7_64x256``) are
typical-only, and three kinds of figure rest on them.

* Timing. Every path to or from an SRAM lies inside a partition. It carries
  a further 10% derate, and its slack is an estimate. The partitions' SRAM
  hold buffers, about five on each SRAM input, are sized on the same models.
  No port path passes an SRAM, so the top's timing models do not depend on
  them.
* Power. The analysis takes 1.5 mW for each 128x64 SRAM and 3 mW for each
  64x256, 12 mW a partition and 96 mW for the array, in place of a power
  model.
* IR drop. The drops are computed from that power, so they are estimates as
  well.

The figures below are those of release 1.3's run R6. Release 1.2's run R4
gave 342.7 mW as well, and release 1.1's run R3 339.7 mW and 41.00 mW.

=========================  ====  ====================================  =====
Figure                     Run   Value (estimate)                      Limit
=========================  ====  ====================================  =====
workload power, block      R6    342.7 mW
workload power, partition  R6    41.36 mW
IR drop, top               R6    VDD 1.10%, VSS 1.31%, VDD_DET 1.28%   1.6%
IR drop, partition         R6    0.49%                                 0.8%
=========================  ====  ====================================  =====
