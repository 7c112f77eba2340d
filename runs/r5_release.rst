==========================================================
R5: the top on the mended handshakes, a failed release run
==========================================================

Commit a244d17 lets the acknowledge registers of the power sequencer and the
weight bridge follow their synchronized requests while ``det_rst_n`` is
low, so that a ``POWER_CMD`` or ``WEIGHT`` write that meets the reset ends
within the handshake's few cycles. The change is in the top, so the top was
laid out again. ``make signoff RELEASE=1 HANDOFF_RUN=R5`` then ran in a
clean clone of commit 61a6e12 from an empty build folder. The partition was
built and signed off, but the top's flow stopped in its hold buffer stage,
and stopped there again once resumed at commit aa9c60e. No release was made,
and release 1.2 (run R4) stays the latest signed-off one.

Test
====

The test of commit 4149c53 ends the resets run with a power-up given up
inside a 1,800-cycle (2.0 us) ``det_rst_n``, and the xfer_resets run with a
reset of the same length that falls 20 to 80 cycles into a back-to-back
weight reload, at 13 points. On the RTL of a244d17^ (the two files put back
in a copy outside the repository) it fails both steps::

    BENCH FAIL POWER_CMD DOWN written 474 cycles into a 1800-cycle det_rst_n was held for 742 wait states (1341 clk_det cycles) and ended 15 cycles after det_rst_n rose; at most 3 are allowed
    BENCH FAIL weight write 2 of set 10, begun 2 cycles after det_rst_n fell, was held for 1006 wait states (1815 clk_det cycles) and ended 18.5 ns after det_rst_n rose; at most 16 are allowed

On a244d17 every run passes at both levels::

    resets: POWER_CMD DOWN ended 480 cycles into det_rst_n after 0 wait states, CMD_PENDING 0 after 12.0 ns
    transfer resets: 59 writes OKAY and 149 ERROR, 9 begun while STATUS.ON could read either, 10 in wait states at the fall; at most 6 wait states, none past the reset

The throughput and first-LLR figures of the bench are unchanged (7,979,
7,941, 542 and 422 cycles).

Partition from an empty folder
==============================

The partition's RTL and flow are unchanged since R4. A clean clone of
a244d17 built the partition from an empty folder at 8 threads (``make
det_part-views build/det_part/6_final.gds``). Its ``6_final.odb``, its
netlist and its four views are the same files as R4's, its SPEF differs only
in the date line, and its GDS only in the header's date.

First top run
=============

The top from synthesis on the RTL of a244d17, in the build folder of R4,
stopped in the placement stage.
The hclk scan chain ended on two synchronizer first stages, and the stitch
swapped the last two flops for ever; the stage ran for 39 minutes until it
was stopped. Commit af80421 moves the last flop that is no first stage to
the end instead::

    scan: u_weight_bridge/data_q\[16\]$_DFFE_PP_ moved to the end of the hclk chain, past 2 synchronizer first stages

At commit af80421 the top ran from the placement stage to the hand-off set,
and missed the setup target. The
slow session of the hold buffer stage found 21 endpoints under its 60 ps
margin and stopped at +40.9 ps::

    Before the hold buffers at the slow corner: worst setup slack -7.7 ps, worst hold slack 31.1 ps
    Setup repair: 21 endpoints under the 60 ps margin at the slow corner
    Setup repair: worst setup slack 40.9 ps at the slow corner before the new routes
    Timing of 6_final at the slow corner: worst setup slack 32.6 ps, worst hold slack 31.1 ps
    Timing of 6_final at the fast corner: worst setup slack 334.4 ps, worst hold slack 0.4 ps

The failing paths start at the ``pwr_good`` synchronizer and end at the
sequencer's counter and state registers in the west block and at
``part_rst_n[6]``. The synchronizer's output register stood at x = 178 um
and its output inverter at x = 270 um, and that inverter drove both the
state logic in the west block and the eight isolation registers' input
logic along the south strip. Repair buffered the net as one tree through
the south strip, so the state logic, 165 um from the synchronizer, hung at
its far end, 436 ps after the register's output.

The staging stage gives each isolation and reset register its own copy of
its input logic, four gates deep. The reset registers' copies reach the
synchronizer's inverter, but the isolation registers' copies stop one gate
short of it, behind their own inverter and two buffers of synthesis.

Fix
===

Commit 61a6e12 copies the input logic five gates deep, which takes in the
synchronizers' inverters behind the isolation registers too, and stands the
sequencer's ``run_q`` and ``isolate_q`` and the ``pwr_good`` synchronizer's
output register with the sequencer's halfway registers, midway between the
west block and the sample ports. Each of these feeds both the state logic
in the west block and a register beside every partition in one cycle.

Placement trials in a scratch folder, on the first run's floorplan, read the
sequencer's worst endpoints at the placement stage (estimated parasitics,
slow corner):

====================================  ========  ========  ==========  ==========
Placement                             count_q   state_q   part_rst_n  isolate[k]
====================================  ========  ========  ==========  ==========
first run (depth 4)                   +17.1 ps  +35.4 ps  +28.0 ps    +41.1 ps
depth 5                               +192.5    +140.5    +24.9       +7.7
depth 5, synchronizer halfway         +130.3    +147.6    +116.8      +7.8
depth 5, synchronizer and             +104.0    +170.4    +22.0       +37.6
``isolate_q`` halfway
depth 5, synchronizer, ``isolate_q``  +81.4     +119.5    +196.9      +45.4
and ``run_q`` halfway (61a6e12)
====================================  ========  ========  ==========  ==========

A first trial at depth 4, with the three synchronizers of the west ports
fixed in the west block, read -49.3 ps at the placement stage on
``count_q[14]``, since the shared inverter then stood east among the
isolation copies.

Release run
===========

::

    git clone <repository> rel5
    cd rel5
    ln -s <empty folder> build
    make signoff RELEASE=1 HANDOFF_RUN=R5

It ran at commit 61a6e12, clean, and ended with status 2 after 4,882 s.
Beside it ran CI in another clean clone for its first 16 minutes.

=========================  ==========  ==========================================
Branch                     Time        Result
=========================  ==========  ==========================================
partition flow, from       2,245 s     passed
synthesis to the views
partition sign-off         1,184 s     SIGNOFF PASS det_part, 29 passed, the
(``-j 7``)                             record within 2% of R4's
top flow, from synthesis   2,635 s     FAILED in the hold buffer stage
top sign-off, own checks   not run
=========================  ==========  ==========================================

The partition's sign-off figures are R4's: setup +90.4 ps at SS, hold
+4.1 ps at FF, 41.357 mW.

The top's placement stage read the sequencer as the trial of 61a6e12 did
(``place: clk_det WNS 22.3 ps``), and the clock balance left +70.7 ps of
setup at SS before the hold repair, against -8.0 ps in the first run. The
fast session of the hold buffer stage added 70 cells for 71 endpoints under
the 2 ps margin at FF and routed 467 nets again. Detailed routing then
stopped in its second optimization iteration::

    [INFO DRT-0199]   Number of violations = 108.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_weight_bridge/cfg_data\[63\]$_DFF_P_/SI does not have access point

Commit aa9c60e makes the stage route again every signal net of such a pin's
cell and run detailed routing once more, in the same session. ``git pull``
brought the clone to aa9c60e and the same ``make signoff`` resumed it; the
partition's flow was up to date, and its sign-off passed again (1,212 s).
The top's flow ran from the hold buffer stage, which now passed the pin,
but detailed routing ended after 64 iterations with 104 violations, and the
stage stopped (1,997 s)::

    Hold buffers: u_weight_bridge/cfg_data\[63\]$_DFF_P_/SI has no access point, so the nets of u_weight_bridge/cfg_data\[63\]$_DFF_P_ are routed again
    Hold buffers: detailed routing left 104 violations

Of the 104, 100 are M1 and M2 spacing faults between clock nets, mostly the
first nets below the taps (``clknet_0_clknet_tap_west``,
``clknet_0_clknet_tap_north_6``, ``clknet_0_hclk`` and others) and the
rails, spread along the die, 3 are end-of-line keep-outs and 1 a cut
spacing fault. The first attempt already read 108 after its first iteration,
so they do not come from the retry. At three of the spots that were read
(x = 2.3, 9.9 and 241.7 um) the failed database has a clock buffer of the
tree (``clkbuf_4_2_0_hclk``, ``clkbuf_4_6_0_clknet_tap_west``,
``clkbuf_2_3__f_clknet_tap_south_1``) beside a dummy clock load of the tree
builder (``clkload1``, ``clkload36``, ``clkload24``). The four clock nets of
the most violations that were read (``clknet_0_hclk``,
``clknet_0_clknet_tap_west``, ``clknet_0_clknet_tap_north_6`` and
``clknet_0_clknet_tap_south_2``) carry the tree builder's non-default rules
(``CTS_NDR_0`` to ``CTS_NDR_5``), and no cell on them moved between the
routed hold stage's database and the failed one. The top's detailed
routing stage of the same run ended with 0 violations. Their cause was not found. The stage
routes no clock net again, and the first run's fast session, on the old
placement, ended with 0 violations.

What was not run or checked
===========================

- The top at commit aa9c60e has no routed database without violations, no
  sign-off and no hand-off set, and the own checks did not run. Whether the
  new placement meets the setup target after routing is not known.
- The retry of commit aa9c60e was seen to pass the pin access fault once; it
  was not seen to give a clean route.
- The 104 violations were read from the stage's routing report only; the
  failed database (``5_5_hold_fast_failed.odb``) was not studied.
- No timed ``make signoff`` from an empty folder finished.
