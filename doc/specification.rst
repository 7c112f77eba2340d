==========================
Carpinus-DET specification
==========================

Carpinus-DET is the soft-output detector array of a hard-disk read-channel
SoC. It takes sectors of equalized 6-bit samples from the sample buffer and
returns one 6-bit log-likelihood ratio (LLR) per bit to the LDPC decoder. Eight
identical engines each decode one sector at a time. An engine turns the five
samples around every bit into the 16 branch metrics of an eight-state trellis
with a small network, and then runs a max-log forward-backward (BCJR)
recursion over 128-bit sliding windows.

The engines sit in eight hardened partitions (``det_part``, instances
``u_part_0`` to ``u_part_7``) on the switched supply VDD_DET. The top
(``carpinus_det``) stays on the always-on supply VDD. It holds the sector
dispatcher, the sample fan-out, the LLR collector, the isolation clamps, the
control registers, the weight bridge and the power sequencer. The kit is
ASAP7, and the array runs at 900 MHz.

Ports and registers are specified in the Carpinus-DET interface description.
This document gives the function, the engine's schedule, the arithmetic,
clocks and resets, power sequencing, the modes, the floorplan, the power grid
and the budgets, with the derivation of each size and margin.

Data formats
============

Sample beats
------------

A sample beat is 64 bits wide.

============  =========================================================
Bits          Contents
============  =========================================================
47:0          Eight samples, sample ``i`` in bits ``6i+5:6i``, two's
              complement. Sample 0 is the earliest.
61:48         Sector tag. Bits 52:48 (the five low tag bits) select the
              weight set.
62            ``first``: the first beat of a sector
63            ``last``: the last beat of a sector
============  =========================================================

A sector of N bits is N/8 beats. N must be a multiple of 8 and at least 8.
There is no upper limit, because the engine counts bits only inside a window.
A beat with both ``first`` and ``last`` set is a one-beat sector.

LLR beats
---------

An LLR beat has the same layout. Bits 47:0 hold eight LLRs in bit order, LLR
``i`` in bits ``6i+5:6i``, two's complement in the range -31 to +31. A
positive LLR favours a 1. The tag is the sector's tag, ``first`` marks the
beat with the sector's first eight LLRs and ``last`` the beat with its last
eight. The LLR beats of one sector leave in bit order. Beats of different
sectors may interleave.

Arithmetic
==========

The model in ``model/`` is the bit-exact reference for everything in this
section.

Sample window
-------------

For bit ``k`` of a sector of N samples ``x``, the network sees the window
``(x[k-2], x[k-1], x[k], x[k+1], x[k+2])``, where a sample with an index
outside 0 to N-1 reads as 0.

Network
-------

A weight set holds, for ``HIDDEN`` hidden neurons (3 to 5; the design uses 4)
and 16 outputs:

============  ======  ==============================================
Field         Width   Meaning
============  ======  ==============================================
``w[j][i]``   4       hidden weight, neuron ``j``, window tap ``i``
``b[j]``      4       hidden bias
``a[m][j]``   4       output weight, output ``m``, neuron ``j``
``c[m]``      4       output bias
============  ======  ==============================================

Every field is two's complement. For each bit the network computes:

.. code-block:: text

   u[j]  = 16*b[j] + sum(i = 0..4) w[j][i] * window[i]      (12-bit signed)
   h[j]  = min(15, max(0, u[j]) >> 4)                       (4-bit unsigned)
   v[m]  = 8*c[m] + sum(j < HIDDEN) a[m][j] * h[j]          (11-bit signed)
   bm[m] = min(15, max(0, v[m] >>> 3))                      (4-bit unsigned)

``>>>`` is an arithmetic shift. The sums cannot overflow the stated widths:
``|u| <= 128 + 5*8*32 = 1408`` and ``|v| <= 64 + 5*8*15 = 664``.

Trellis
-------

The trellis has eight states. State ``s`` holds the last three bits, the
newest in bit 0. From state ``s``, input bit ``d`` leads to state
``next(s, d) = ((s << 1) | d) & 7``, along branch ``m = 2*s + d``, whose
metric is ``bm[m]``. Larger metrics are more likely.

State metrics are 8-bit and wrap modulo 256. Two metrics are compared by the
sign of their 8-bit difference:

.. code-block:: text

   maxm(x, y) = x  if ((x - y) mod 256) < 128,  else y

Modulo comparison gives the true maximum while every pair of compared values
lies within 127 of each other. Any state is reached from any other in exactly
three steps, so after three steps the spread of a metric vector is at most
``3 * 15 = 45``, and before that at most ``15 * k`` from an equal start. An
add-compare-select step compares values whose spread is at most
``45 + 15 = 60``, and the LLR compares sums whose spread is at most
``45 + 15 + 45 = 105``. Both are under 128, so 8 bits suffice and no
normalization is needed.

Recursions
----------

Bits are grouped into windows of 128. Window ``w`` of a sector holds bits
``128w`` to ``128w + 127``. The last window, ``K - 1`` with
``K = ceil(N / 128)``, holds ``N - 128(K - 1)`` valid bits. The other bits of
that window are invalid.

Forward metrics ``A[k]`` run through the whole sector:

.. code-block:: text

   A[0] = 0 (all states)
   A[k+1][t] = maxm over the two (s, d) with next(s, d) = t of (A[k][s] + bm[k][2s+d])

Backward metrics of window ``w`` start from a seed at bit ``128(w+1)``. The
seed is all zeros when ``w`` is the sector's last window. Otherwise it is the
warm-up result of window ``w + 1``. For ``k`` from ``128w + 127`` down to
``128w``:

.. code-block:: text

   B[k] = 0 (all states)                                        if k >= N
   B[k][s] = maxm over d of (B[k+1][next(s, d)] + bm[k][2s+d])   otherwise

The warm-up result of window ``v`` is found the same way, from all zeros at
bit ``128(v+1)`` down to bit ``128v``, with metrics held at zero through
invalid bits. It is ``C[128v]``.

LLR
---

For each valid bit ``k``:

.. code-block:: text

   L(d) = maxm over s of (A[k][s] + bm[k][2s+d] + B[k+1][next(s, d)])   (mod 256)
   LLR[k] = clamp((L(1) - L(0)) as 8-bit signed, -31, +31)

Engine
======

Data flow
---------

===============  =====================  ================================================
Unit             Module                 Function
===============  =====================  ================================================
input            ``det_input``          16-beat sample FIFO, one credit per freed beat,
                                        one sample per cycle to the window
window           ``det_window``         five-sample window, zeros outside the sector
network          ``det_network``        hidden layer and 16 quantized outputs
weights          ``det_weights``        weight SRAM, sector-start load, broadcast merge
branch metrics   ``det_bm_buffer``      four 128x64 SRAMs, one window each
recursion        ``det_acs``            one eight-state step per cycle; three instances:
                                        forward, warm-up and backward
forward metrics  ``det_alpha_buffer``   two 128x64 SRAMs, one window of ``A`` each
LLR              ``det_llr``            pipelined LLR from ``A``, ``bm`` and ``B``
reorder          ``det_reorder``        128 x 6-bit buffer, back into bit order
output           ``det_output``         eight LLRs a beat, 2-entry skid toward the top
control          ``det_control``        windows, slots, SRAM addresses and enables
===============  =====================  ================================================

The engine advances one bit per cycle. Each branch-metric word holds the 16
metrics of one bit, ``bm[m]`` in bits ``4m+3:4m``. Each forward-metric word
holds ``A[k]`` for the eight states, state ``s`` in bits ``8s+7:8s``. Both are
stored at the bit's index within its window.

Window slots
------------

The network writes windows one after another into the four branch-metric
SRAMs in rotation. Windows are numbered in the engine without regard to
sectors, so window ``n`` uses branch-metric SRAM ``n mod 4`` and
forward-metric SRAM ``n mod 2``. Each window carries its tag, whether it is
its sector's first or last window, and its count of valid bits.

The recursion units work in slots of 128 cycles. A window passes three
stages, one slot each:

======  ==========================================================
Stage   Work on window ``n``
======  ==========================================================
WU      warm-up reads ``n`` backward from all zeros; its result seeds
        the backward unit for window ``n - 1``
FW      forward reads ``n`` forward and writes ``A`` to forward-metric
        SRAM ``n mod 2``
BW      backward reads ``n`` backward with ``A`` from that SRAM; the LLR
        unit gives the window's LLRs in reverse bit order
======  ==========================================================

In steady state slot ``t`` holds window ``t - 1`` in WU, ``t - 2`` in FW and
``t - 3`` in BW, while the network writes window ``t``. Every SRAM then serves
exactly one unit in each slot.

At the start of a slot every window moves one stage on. WU takes windows
strictly in order: it takes the next window if that window is complete, that
is, if the network has written its last valid bit, and otherwise holds a
bubble. A slot starts under these rules:

#. The previous slot has ended.
#. If the next window is complete, WU takes it.
#. Otherwise, if the window that last entered WU was its sector's last
   window, and some stage still holds a window, WU takes a bubble.
#. Otherwise, if FW holds its sector's last window, WU keeps its window and
   reads it again, FW takes a bubble and BW takes the last window. WU then
   holds the next sector's first window, which must not reach BW before the
   warm-up of its successor.
#. Otherwise the slot waits for the next window to complete.

Rules 3 and 4 let a sector drain while the next sector's samples are late,
without waiting for them. A slot never starts with every stage empty. A slot
that ends without a new start retires the window in BW, and the windows in
WU and FW wait, with no SRAM access, for the next start. The rules keep the
backward unit's seed ready: when window ``n`` enters BW, window ``n + 1`` has
already passed WU, unless ``n`` is its sector's last window, whose seed is
zero.

The network may write the first bit of window ``n`` only when window
``n - 4`` has left BW. A sector's last window always takes a full slot in each
stage, however few valid bits it has, so the rotation of SRAMs and of reorder
addresses never changes. The network writes nothing for invalid bits, and the
warm-up and backward units hold zero metrics through them. The forward unit
still steps through them and writes their ``A``, which no valid LLR uses. The
reorder buffer reads out all 128 positions of every window and passes only
the valid ones to the output unit.

SRAM access offsets
-------------------

Within a slot the cycles are numbered ``c = 0`` to 127. An access at offset
``c`` presents its address in cycle ``c``, and the registered read data is
used in cycle ``c + 2``.

===============  ==============================  ==============================
Unit             Branch-metric SRAM              Forward-metric SRAM
===============  ==============================  ==============================
network          writes bit ``c`` whenever it
                 is produced (any cycle)
warm-up          reads address ``127 - c`` at
                 ``c``
forward          reads address ``c`` at ``c``    writes address ``c`` at
                                                 ``c + 2``
backward         reads address ``127 - c`` at    reads address ``127 - c`` at
                 ``c``                           ``c + 2``
===============  ==============================  ==============================

The forward unit's last two writes fall in cycles 0 and 1 of the next slot.
The backward unit reads that SRAM only from cycle 2, and its own last two
reads fall in cycles 0 and 1 of the slot after, before the forward unit
writes that SRAM again from cycle 2. Every branch-metric access of a slot ends
in cycle 127, so the network can write a freed SRAM from the next cycle. No
SRAM ever sees two accesses in one cycle, and the RTL asserts this for each
SRAM.

Stalls
------

The engine has three stalls.

* Output. When the output skid has no free entry for a beat that could be
  completed in the next cycle, the advance enable falls for the next cycle and
  every stage holds, SRAM accesses included. The enable is a register, so it
  drives clock gates directly. A macro's read data is valid only until its
  next clock edge, so each branch-metric and forward-metric SRAM keeps a word
  read just before a stall in a register of its own and passes it on at the
  next advancing edge.
* Input. While samples of the current sector are still due and the FIFO is
  empty, only the input and the window hold. The network's stages keep
  moving and pass bubbles, so the bits already in the network still reach
  the SRAM. After a sector's last sample the window feeds zeros for the last
  two bits and the engine drains with no further input.
* Network. The whole network holds only while its next write would begin a
  window whose branch-metric SRAM is not yet free.

The weight SRAM, its sector-start loads and its merges are outside all three
stalls and always end in a fixed number of cycles.

Sectors in one engine
---------------------

An engine takes the first beat of its next sector as soon as the previous
sector's last beat has been accepted. The next sector's first bit enters the
network once the network holds no bit of the previous sector and the new
sector's weight set has been loaded. After a short last window both happen
while the network waits for the SRAM of its next window, so the overlap costs
nothing. When the sector's length is a multiple of 128, the network's drain
and the weight load cost about 9 cycles at each sector boundary.

A 36,000-bit sector is 282 windows, the last with 32 valid bits, so it holds
an engine for 282 x 128 = 36,096 cycles of input and hides the boundary.
With every engine busy the array delivers at most
8 x 36,000 / 36,096 x 1,000 = 7,979 LLRs per 1,000 cycles. The throughput
target assumes the source of the workload run: beats interleaved round robin
over the open sectors, and each next first beat sent in the cycle after a
last beat.

Drain time
----------

With ``llr_ready`` high, an engine's ``busy`` falls within
1,000 + 128 (k - 1) clk_det cycles after the last beat of its last sector
reaches the partition, that is, after the cycle in which that beat stands on
the partition's ``smp_valid`` and ``smp_data`` pins. Here k is the number of
sectors with beats in the FIFO at that cycle, from 1 to 16. For one sector
the bound covers 16 beats in the FIFO (128 cycles), a wait for a free SRAM
(128), the three stages (384), the reorder buffer (128) and the pipelines.
Each further sector in the FIFO adds 128 cycles, because its last window
takes a full slot in each stage however few bits it has, so 16 one-beat
sectors sent back to back take up to 2,920 cycles. A beat that passes the
dispatcher without waiting for a credit stands on the partition's pins three
cycles after the cycle of its transfer on ``smp_valid`` and ``smp_ready``.
From the top's ports the bound is therefore 1,003 + 128 (k - 1) cycles after
that transfer, plus any cycles in which the beat waited in the dispatcher.

``busy`` is high while any unit holds sector data, and ignores weight loads
and merges. With ``llr_ready`` high and the FIFO empty, the first LLR beat
leaves the partition 542 cycles after the first sample beat reaches it when
the first window is full, and 422 cycles after it for an 8-bit sector. The
last LLR beat leaves about 650 cycles after the last sample beat when the
last window is full, and sooner after a shorter one. ``busy`` falls between
about 540 and 900 cycles after the last beat, depending on the FIFO's fill
and the length of the last window.

Weights
=======

The weight SRAM (``fakeram7_64x256``) holds 32 sets of two 256-bit lines.
Set ``s`` occupies lines ``2s`` and ``2s + 1``. Within a set the 512 bits are
numbered from bit 0 of line ``2s`` to bit 255 of line ``2s + 1``. The fields
stand at fixed places, whatever ``HIDDEN`` is:

==============  ==========================  ==========
Field           Bits                        Count
==============  ==========================  ==========
``w[j][i]``     ``20j + 4i`` + 3:0          5 x 5
``b[j]``        ``100 + 4j`` + 3:0          5
``a[m][j]``     ``120 + 20m + 4j`` + 3:0    16 x 5
``c[m]``        ``440 + 4m`` + 3:0          16
unused          511:504                     8
==============  ==========================  ==========

Fields of neurons ``j >= HIDDEN`` are ignored. At ``HIDDEN = 5`` the set uses
504 of its 512 bits.

Firmware writes weights as 32-bit words by AHB-Lite broadcast. Word ``q``
(0 to 15) of set ``s`` holds set bits ``32q + 31:32q`` and reaches every
partition on ``cfg_addr = 16s + q``. The SRAM has no write mask, so each word
is merged into its line by a read, a merge and a write, which take 3 cycles.
A sector-start load reads the set's two lines in 4 cycles. A merge and a load
never overlap, and the interface description gives their order. A merge
waits for at most one load, so a word lands in the SRAM at most 6 cycles
after the partition registers it. The weight bridge leaves at least 16
clk_det cycles between words, so a merge always ends before the next word
arrives. A weight change takes effect at the next sector that starts in that
engine.

With both clocks at their rated periods, a word has landed in the weight SRAM
of every partition within 16 clk_det cycles (17.8 ns) of the hclk edge at
which its AHB-Lite write completes. The
bridge's request passes a two-stage synchronizer, so the bridge takes the
word at most 4 cycles (4.4 ns) after the write completes. A word written
right behind another may wait instead for the 16-cycle spacing after the
previous take. The previous word's handshake (its acknowledge to hclk, the
fall of its request on clk_det and the fall of the acknowledge on hclk) takes
at least 12.2 ns from that take to the completion of the next write, so the
spacing ends at most 17.8 - 12.2 = 5.6 ns after the completion. Pair ``k`` of
partitions (``2k`` and ``2k + 1``) sees ``cfg_valid`` ``k + 1`` cycles after
the take, registers the word at the next edge, and the merge lands at most 6
cycles later. For pair 3 that is 11 cycles (12.2 ns) after the take, and
5.6 + 12.2 = 17.8 ns in all. A sector whose weight load starts after that
uses the word.

Top
===

Dispatcher
----------

The dispatcher holds an input skid buffer, a table of open sectors with one
entry for each engine, and one credit counter for each engine. A sector is
open from its first beat to its last. Each engine's counter starts at 16, one
credit for each FIFO beat, falls for each beat sent and rises for each
``smp_credit`` pulse.

The beat at the head of the skid buffer is handled as follows.

+------------------------------------------+------------------------------------------+
| Beat                                     | Action                                   |
+==========================================+==========================================+
| first beat, detector on, not stopping,   | sent to the lowest-numbered engine with  |
| tag not open, an engine with no open     | no open sector, when that engine has a   |
| sector                                   | credit; the sector opens                 |
+------------------------------------------+------------------------------------------+
| later beat, tag open                     | sent to that sector's engine when it has |
|                                          | a credit; a last beat closes the sector  |
+------------------------------------------+------------------------------------------+
| first beat whose tag is already open     | discarded                                |
+------------------------------------------+------------------------------------------+
| first beat when every engine has an open | discarded                                |
| sector                                   |                                          |
+------------------------------------------+------------------------------------------+
| first beat while stopping for a drain,   | discarded                                |
| or while the detector is off             |                                          |
+------------------------------------------+------------------------------------------+
| later beat whose tag is not open         | discarded                                |
+------------------------------------------+------------------------------------------+

A discarded beat is accepted and dropped, and sets the sticky ``DISCARD``
status bit, so no beat can hang the stream. A beat waits only for a credit,
which a running engine always returns. ``smp_ready`` around a reset is given
in the resets section.

Each assertion of a partition's reset closes that engine's open sector,
returns its credits to 16 and flushes its collector skid. Later beats of a
closed sector's tag are discarded as unknown. The dispatcher sees the reset
through its own copy of the sequencer's run state, which trails the
partition's ``rst_n`` by up to two cycles. In the cycle in which ``rst_n``
falls and the two after it, a later beat of the open sector can still be sent
to the engine. The partition ignores it, because it is in reset.

Fan-out, collector and long runs
--------------------------------

The fan-out carries each beat with a one-hot engine select through two
register stages, the first at the dispatcher and the second duplicated for
the west and east halves, so that no wire between registers is longer than
250 um. The partitions register their inputs.

The collector registers each partition's clamped outputs beside the
partition and holds its LLR beats in a 4-entry skid. It merges partitions 0
to 3 and 4 to 7 round-robin into one merge register for each half, passes
each half through a skid register toward the centre, and there merges the
halves, alternating while both have a beat, into the output register that
drives ``llr_valid`` and ``llr_data``. The output register has a spare entry
behind it. ``llr_ready`` to each partition comes from a register beside it.
The collector passes one beat a cycle, and a beat reaches the top's port 5
cycles after it leaves the partition while ``llr_ready`` is high.

Every other signal that runs along the row is registered on the way as
well, so that no wire between registers is longer than 250 um.

==============================  ===================================  ==============================
Run                             Registers                            Latency
==============================  ===================================  ==============================
sample beat to its partition    fan-out stage at the dispatcher,     3 cycles from the transfer on
                                one stage for each half              ``smp_*`` to the partition's
                                                                     pins, if the beat does not
                                                                     wait for a credit
``smp_credit`` to its counter   one beside the partition, one        3 cycles
                                halfway
weight word to pair ``k``       the bridge's word register, one      ``k + 1`` cycles after the
(partitions ``2k``, ``2k+1``)   beside each pair                     bridge takes the word
``busy`` to the drain decision  one beside each partition, a chain   3 cycles for partition 0, 6
                                of one per pair westward, one at     for partition 7
                                the sequencer
collector's held beats to the   a chain of one per pair westward,    5 cycles from partition 7's
drain decision                  one at the sequencer                 first register
stop acknowledge, open sectors  one halfway, one at the sequencer    2 cycles
and fan-out empty, dispatcher
to sequencer
first-beat enable, stop,        one halfway, then the dispatcher's   2 cycles after the sequencer's
sticky clear and run state,     own register                         decision register
sequencer to dispatcher
partition ``rst_n`` and         one pair beside each partition,      1 cycle after the decision
isolation                       fed by the decision registers and    register, or 1 cycle after
                                the synchronized ``pwr_good``        the synchronized fall of
                                                                     ``pwr_good``
``pwr_req``                     the decision register, then the      1 cycle after the decision
                                output register                      register
==============================  ===================================  ==============================

A credit spent on a beat for an empty FIFO is back in its counter about 15
cycles later, 8 of them while the engine serializes the beat, so the 16
credits of each engine cover the loop with room to spare. The drain's
16-cycle hold in the power sequence is longer than the ``busy`` and
held-beat chains.

Clamps
------

Every partition output (``llr_valid``, ``llr_data``, ``smp_credit``,
``busy`` and ``scan_out``) passes one AND gate on VDD that forces it to 0
while the clamp enable is high. A partition's clamp enable is its own
isolation register, which the sequencer keeps beside the partition, gated by
``test_mode``, so the clamps are open during scan test. One register for each
partition keeps the enable of its 69 clamp gates local.

Power sequence
==============

The power sequencer runs on clk_det under ``det_rst_n``. It owns
``pwr_req``, the isolation registers, the partitions' ``rst_n`` and the
dispatcher's stop request. ``pwr_ack`` and ``pwr_good`` are synchronized on
clk_det.

Firmware issues power-up and power-down as separate commands (``POWER_CMD``
register). Each command crosses to clk_det by a request and acknowledge
handshake and is taken once. The on or off state is held only in the
sequencer, so a reset of the hclk domain issues no command and never moves the
supply, the isolation or the engines.

=============  ==================================  ===================================
State          Outputs                             Leaves when
=============  ==================================  ===================================
``OFF``        isolation on, ``rst_n`` low,        power-up command: to ``REQUEST``,
               ``pwr_req`` low                     or to ``SETTLE`` while ``pwr_ack``
                                                   is high
``SETTLE``     as ``OFF``                          ``pwr_ack`` low: to ``REQUEST``;
                                                   power-down command: to ``OFF``
``REQUEST``    ``pwr_req`` high                    ``pwr_ack`` and ``pwr_good`` high:
                                                   to ``RESET``
``RESET``      ``rst_n`` low, isolation on         ``RESET_CYCLES`` cycles: to
                                                   ``RELEASE``
``RELEASE``    ``rst_n`` high, isolation on        4 cycles: to ``ON``
``ON``         isolation off, dispatcher enabled   power-down command: to ``STOP``
``STOP``       dispatcher stop request             dispatcher acknowledges: to
                                                   ``DRAIN``
``DRAIN``      first beats discarded               empty for 16 cycles, or timeout:
                                                   to ``ISOLATE``
``ISOLATE``    isolation on, ``rst_n`` low         next cycle: to ``DROP``
``DROP``       ``pwr_req`` low                     ``pwr_ack`` low: to ``OFF``
=============  ==================================  ===================================

Isolation, ``rst_n`` and ``pwr_req`` change one cycle after their state,
because each passes a decision register and then the register beside each
partition or the ``pwr_req`` output register. The dispatcher's controls
follow two cycles after their state (Fan-out, collector and long runs).
``RELEASE`` therefore holds ``rst_n`` high with isolation on for 4 cycles
before isolation falls.

Commands
--------

``RESET_CYCLES`` and ``DRAIN_TIMEOUT`` are copied with the command when
``POWER_CMD`` is written, and the sequencer uses the copy that came with the
command it takes: the reset length of the power-up taken in ``OFF`` and the
timeout of the power-down taken in ``ON``. Every command is taken within a
few cycles of the write, so a ``POWER_CMD`` write never waits for the power
controller. A power-up command taken in ``OFF`` while ``pwr_ack`` is still
high, as after a ``det_rst_n`` reset in ``ON``, goes to ``SETTLE``, which
keeps ``pwr_req`` low until ``pwr_ack`` falls. Sticky status bits clear when
a power-up command is taken in ``OFF``. After power-up, firmware reloads the
weights.

A power-down command in ``SETTLE`` goes back to ``OFF``, and one in
``REQUEST``, ``RESET`` or ``RELEASE`` goes to ``ISOLATE``, as a drain is not
needed before ``ON``. A power-up command in any state but ``OFF``, and a
power-down command in ``OFF``, ``STOP``, ``DRAIN``, ``ISOLATE`` or ``DROP``,
is taken and ignored.

While ``test_mode`` forces ``pwr_req`` high in ``OFF``, the sequencer ignores
``pwr_ack`` and ``pwr_good``. If the controller answers with ``pwr_ack``, a
power-up command written meanwhile waits in ``SETTLE`` until ``pwr_ack``
falls.

Stop and drain
--------------

Count the cycle in which the sequencer takes the power-down command as
cycle 0. The sequencer is in ``STOP`` from cycle 1, and the dispatcher takes
the stop at the end of cycle 2. From cycle 3 it discards every first beat at
the head of its skid buffer. A first beat transferred on ``smp_*`` in cycle 1
or earlier reaches the head by cycle 2 and, if its engine has a credit, opens
its sector, which the drain then waits for. A first beat transferred in cycle
2 or later is discarded, and so is one that still waits for a credit in
cycle 3. The acknowledge reaches the sequencer in cycle 5, and ``DRAIN``
starts in cycle 6.

The drain is decided on clk_det after the dispatcher has acknowledged the
stop, so a first beat already in flight is either in the tag table or has
been discarded. Empty means no open sector, an empty fan-out, every
partition's ``busy`` low and an empty collector, held for 16 cycles, which is
longer than any of these takes to reach the sequencer (Fan-out, collector and
long runs). ``DRAIN`` lasts at most ``DRAIN_TIMEOUT`` x 16 cycles. A drain
that ends by this timeout sets the sticky ``DRAIN_TIMEOUT`` status bit, and a
``DRAIN_TIMEOUT`` of 0 ends the drain after one cycle with the bit set. If the
16th empty cycle is also the timeout's last cycle, the drain ends without the
bit.

Loss of power
-------------

A fall of ``pwr_good`` in ``RESET``, ``RELEASE``, ``ON``, ``STOP`` or
``DRAIN`` sets the sticky ``POWER_LOST`` status bit and sends the sequencer to
``DROP``. The synchronized fall bypasses the decision registers, so
isolation turns on and ``rst_n`` falls at the third clk_det edge after the
fall of ``pwr_good``, and ``pwr_req`` falls at the fourth. VDD_DET must stay
valid for at least 10 ns after ``pwr_good`` falls.

From the isolation edge the clamps hold every partition output at 0, so the
first registers, the ``busy`` chain and the credit counters see nothing more
from the partitions. The beats that the collector's first registers took
before that edge are valid. At the next edge the partition reset flushes the
first registers and skids, as every partition reset does. Beats already past
the skids, in the merge, centre and output registers (at most eight), are
kept and leave in order, one a cycle while ``llr_ready`` is high. With
``llr_ready`` high, ``llr_valid`` has therefore fallen by the twelfth edge
after the fall of ``pwr_good``.

Clocks, resets and modes
========================

Clocks
------

========  ==========  =====================  ==================================
Clock     Port        Period                 Domain
========  ==========  =====================  ==================================
clk_det   clk_det     1.111 ns; 10 ns in     partitions, dispatcher, fan-out,
                      scan shift             collector, weight broadcast,
                                             power sequencer
hclk      hclk        2.0 ns; 10 ns in scan  AHB-Lite slave, registers, hclk
                      shift                  side of the crossings
========  ==========  =====================  ==================================

The clocks are asynchronous. Every crossing goes through ``det_sync``, a
two-stage synchronizer, or a handshake qualified by one:

===========================  =========  ======================================
Crossing                     Direction  Scheme
===========================  =========  ======================================
power command                hclk to    request and acknowledge, command held
                             clk_det    stable while the request is high
weight word                  hclk to    request and acknowledge, address and
                             clk_det    data held stable while the request is
                                        high
status bits                  clk_det    one synchronizer per bit
                             to hclk
``pwr_ack``, ``pwr_good``    outside    synchronizer on clk_det
``det_rst_n``, ``hresetn``   outside    synchronizer in their own domain
===========================  =========  ======================================

The registers that hold a command, a weight address or weight data are not
reset, so a reset of either side cannot change them while the other side
samples them.

A latency from a signal that passes a synchronizer counts edges of the
receiving clock from the change, the first edge after the change being the
first. A change that comes too close to that edge can be missed by the
synchronizer's first stage, and every such latency is then one cycle longer.

Clock trees
-----------

Each partition builds its own clk_det tree, with its SRAMs hung on the
register tree at the depth of their nearest leaf. Each SRAM's tap is then
moved up the delay buffers above that leaf until its clock leads the earliest
register that drives it by 60 ps at the slow corner (about 40 ps at the fast
corner), which covers the SRAM's hold time of 50 ps. The SRAMs' paths in and
out have hundreds of picoseconds of setup slack, so the lead costs them
nothing that binds. Its view gives the insertion
delay from the ``clk_det`` pin to its registers (271 to 350 ps at the slow
corner, 310 ps taken as the mean).

At the top, clk_det branches from one buffer beside the port to:

* a trunk to the eight partition pins in the north strip, a binary tree of
  equal arms with a repeater at most every 60 um, so that every pin sees the
  same delay;
* eight taps along the north strip and eight along the south strip, one at the
  centre of each of eight windows of equal width, fed by an equal-arm trunk of
  the same kind along the strip. The south trunk is fed across the partition
  row above the middle channel;
* one tap for the west block's registers, fed along the north strip.

Each tap has a tree of its own below it, so that no leaf net runs far along a
strip. Delay buffers, first ahead of each strip's trunk and then at each tap,
bring the registers of every tap to the same mean arrival at the slow corner,
within 12 ps, with the partitions' registers counted by the view's insertion
delay. No tree crosses the partition row, and a top
register and a partition register that exchange data are clocked together, so
neither side of a boundary path pays for the other's insertion. hclk has one
tree in the west block. The trees are built to 60 ps of slew at every clock pin
at the slow corner.

The long trunk wires come out faster or slower once routed than the tree stage
and global routing estimate them, by up to 90 ps between the strips. After
detailed routing, the groups are therefore balanced again on the extracted
parasitics: clock buffers are swapped from LVT to RVT, which keeps their
layout and routes, nearest the port first, until no tap and not the
partitions lag the latest group by more than 6 ps at the slow corner.

Hold is then repaired on the same parasitics, each corner in a session of its
own with the parasitics read ahead of the constraints, as sign-off times it:
first by swapping LVT cells on a short path to RVT at the fast corner, undoing
at the slow corner each swap that takes setup under 10 ps, and where a path's
cells are RVT already, as on the sample inputs into the dispatcher's spare
register, by hold buffers at the fast and then the slow corner. The margin is
2 ps, for the change that the buffers' own routes bring. Paths across the
partition boundary get 20 ps of hold uncertainty instead of 8 ps, because flat
timing reads them up to 11.4 ps below the top alone at the fast corner. The
buffers are placed in the gaps of the fill with the clock tree's drivers held
in place, and only the nets that meet a new or moved cell are routed again.
The clock nets that keep their wires lose the clock tree's non-default rules
for the time of that routing, because the router reads their tapered pin
ends as spacing faults against the rails and rips the nets up.

The slow corner's session then repairs setup on the extracted routes, to a
margin of 60 ps, by threshold swaps and larger cells alone, so that every
move is judged on the routes' own parasitics. The long control paths across
the die, from ``u_power_seq/run_q`` to ``part_rst_n[7]`` and from the reset
synchronizer in the north strip to ``u_collect`` in the south strip, lost 45
to 87 ps from the tree's estimates to the routes in run T11, because the
router put their nets on M2 to M4 and the row crossing on M3. A cell that is
only swapped keeps its wires.

Resets
------

No ASAP7 scan flip-flop has an asynchronous reset, so every reset is
synchronized and applied synchronously.

================  ===============  ====================  ==========================
Reset             Domain           Minimum length        What it does alone
================  ===============  ====================  ==========================
``det_rst_n``     clk_det at the   4 clk_det cycles      sequencer to ``OFF``:
                  top                                    isolation on, partitions
                                                         in reset, ``pwr_req`` low,
                                                         all at one edge; tags
                                                         closed, credits to 16,
                                                         fan-out and collector
                                                         emptied; sticky status
                                                         bits cleared
``hresetn``       hclk             4 hclk cycles         registers to their reset
                                                         values; no command is
                                                         issued; supply, isolation
                                                         and engines keep running
``rst_n``         partition        2 clk_det cycles      engine emptied; SRAM
                  (from the                              contents kept
                  sequencer)
================  ===============  ====================  ==========================

Each port reset passes a two-stage synchronizer, so the logic behind it
enters and leaves reset two or three cycles after the port changes. The
lengths above cover that synchronizer and the one cycle that clears every
register. Every pipeline and handshake on clk_det is cleared by one cycle of
reset, and each handshake with hclk recovers by itself:

* While ``det_rst_n`` holds the clk_det side in reset, each acknowledge
  follows its request, so a command or weight word is acknowledged within
  the handshake's few cycles and dropped, however long the reset lasts. A
  request still high when the reset ends stays acknowledged and is dropped
  too. A dropped power command leaves the sequencer in ``OFF`` until a new
  power-up command. A weight write that the slave holds in wait states behind
  a dropped word ends OKAY once that word is acknowledged, because its ERROR
  check was made in its address phase, and its own word is dropped in the
  same way. The acknowledge needs clk_det to run.
* After ``hresetn``, a request in flight falls. A command or word that the
  clk_det side had already seen is carried out, and one it had not seen is
  lost. No reset creates a command.

At power-on, ``det_rst_n`` must rise no earlier than ``hresetn``, after both
have been low for their minimum lengths. The request registers on hclk then
hold their reset values before the clk_det side first samples them. Released
the other way round, the first samples of the two request synchronizers are
arbitrary. The rules above make that harmless, but a four-state simulation
cannot show it, because an unknown request leaves the weight bridge's spacing
counter unknown.

The ports behave as follows around a reset, with edges counted as in the
clocks section.

=================  ==========================================  ==========================================
Port               When the reset asserts                      When the reset ends
=================  ==========================================  ==========================================
``smp_ready``      falls just after the second clk_det edge    rises at the third clk_det edge after
                   after ``det_rst_n`` falls, with the         ``det_rst_n`` rises, so the first beat is
                   dispatcher's reset; a beat transferred      transferred at the fourth edge
                   at that edge or before it, and not yet
                   sent to an engine, is dropped
``llr_valid``      falls at the same edge                      rises with the first LLR beat
``pwr_req``,       ``pwr_req`` falls, isolation turns on and   stay so until a power-up command
isolation,         ``rst_n`` falls at the third clk_det edge
``rst_n``          after ``det_rst_n`` falls, one edge after
                   ``smp_ready`` (``pwr_req`` stays high
                   while ``test_mode`` is high)
AHB-Lite slave     a transfer still in wait states when the    a transfer captured while the
                   synchronized ``hresetn`` falls ends OKAY    synchronized ``hresetn`` is still low is
                   in the next cycle and has no effect; one    held with wait states for up to 3 hclk
                   whose address phase falls at the first or   cycles; it has no effect, except that one
                   second hclk edge after ``hresetn`` falls    at the last two hclk edges before
                   may be carried out or have no effect        ``hresetn`` rises may be carried out
=================  ==========================================  ==========================================

``smp_ready`` and ``llr_valid`` are registers gated by the synchronized
reset of the dispatcher and of the collector, so each falls in the same cycle
in which its unit enters reset.
No port accepts a transfer while the logic behind it is in reset. The 3-cycle hold of the AHB-Lite slave
covers its synchronizer, so a transfer in the first cycle after ``hresetn``
rises is completed normally. A transfer whose address phase falls while
``hresetn`` itself is low ends OKAY with at most 3 wait states and has no
effect, except at the first two hclk edges after ``hresetn`` falls and the
last two before it rises, where it may be carried out or have no effect,
because the synchronizer's delay decides it. The partition's own reset timing is given with its ports in the
interface description. The sequencer's 4-cycle ``RELEASE`` and the stages to
the dispatcher keep every transfer to a partition well after it leaves
reset. While ``test_mode`` is high the partition's reset register is
bypassed, so that a scan pattern sets the engine's reset for the capture
cycle.

Modes
-----

==============  ==============  ================================================
Mode            Name            What differs
==============  ==============  ================================================
functional      ``func``        both clocks at speed, isolation off
detector off    ``det_off``     isolation on at the clamp enables; in the
                                partition, ``rst_n`` held low
scan shift      ``scan_shift``  ``scan_en`` and ``test_mode`` at 1, both clocks
                                at 10 ns, clamps open, ``pwr_req`` high
==============  ==============  ================================================

``test_mode`` forces ``pwr_req`` high after its register, so a shifting
sequencer never asks for VDD_DET to be removed. VDD_DET must be good before
shifting starts. Every flip-flop is a scan flip-flop. Each partition has two
chains, which form top chains 0 to 15 (partition ``p`` has chains ``2p`` and
``2p + 1``). Chain 16 holds the top's clk_det flip-flops and chain 17 its hclk
flip-flops. No chain ends on a synchronizer's first stage. Clock gates are
the kit's ICG with ``scan_en`` on their test enable.

A partition's chains are stitched by location after placement and again
after its clock tree is built. The second stitch walks the tree depth first
and takes the flip-flops leaf net by leaf net, so that most neighbours in a
chain share their last clock buffer. A shift path between such neighbours
carries no on-chip variation of an unshared clock path, and needs no hold
buffer. The chain order that the shift simulation reads is the second one.

Floorplan
=========

The die is 894.368 um by 194 um (4.61:1), with the sample buffer on its north
edge and the LDPC decoder on its south edge. The eight partitions, 99.296 um by
164 um each, stand in one row, all in R0, 10 um apart, because samples
enter every partition from the north and LLRs leave it to the south. A
14.5 um strip along the north edge holds the dispatcher at the centre, the
sample fan-out and the weight broadcast. A 15.5 um strip along the south edge
holds the collector and the output register at the centre. A 20 um block at
the west end holds the registers, the weight bridge, the sequencer and the
pins of the west edge.

The clamp on each partition output and the top's first register behind it
stand in the strip beside that output's pin. Those of ``llr_valid`` and
``llr_data`` are in the south strip, and those of ``smp_credit`` and ``busy``
in the north strip, where the clamps of ``scan_out`` also stand.

============================  ===================================  ===============
Region                        x (um)                               y (um)
============================  ===================================  ===============
south strip                   0 to 894.368                         0 to 15.5
west block                    0 to 20                              15.5 to 179.5
partition ``p`` (0 to 7)      25.008 + 109.296p to 124.304 +       15.5 to 179.5
                              109.296p
north strip                   0 to 894.368                         179.5 to 194
============================  ===================================  ===============

The strips run the whole length of the die, and the west block fills the west
end between them. The width is 20 + 5 + 8 x 99.296 + 7 x 10 + 5 = 894.368 um, that
is, the west block and eight partitions with seven channels between them and
5 um at each end of the row, before the row is put on the M5 tracks (Strips,
west block and channels). The height is 15.5 + 164 + 14.5 = 194 um. The
floorplan stage reads the partition's width and height from the abstract that
the top reads and derives the die, the row and the bump grid from them, and
every later stage takes the positions of the partitions and the die from the
database. Top signals use M1 to M7, and M8 and M9 carry only power.

Partition size
--------------

A partition must end at 53% utilization after routing, counted as the area of
its cells, taps and SRAMs over its core. The outline is sized from release
1.1's routed partition (run P7) and from the registers that keep SRAM read
data across a stall (Stalls), which add 190 um2 to the synthesized cells.

================================================  ==========
Item                                              Area (um2)
================================================  ==========
six ``fakeram7_128x64``, 16.72 um x 21.6 um each  2,166.9
one ``fakeram7_64x256``, 33.25 um x 46.8 um       1,556.1
standard cells and taps after routing, P7         4,432
read data kept across a stall, synthesized        190
total                                             8,345
================================================  ==========

The standard cells include the scan flip-flops, the tree, the repair buffers
and P7's 169 hold cells. At 53% these areas need 15,745 um2 of core. The core
stands 1.08 um inside the outline on every side. The height stays at 164 um,
which gives 599 rows of 0.27 um, and so 15,745 um2 needs 97.4 um of sites.
The outline is 99.296 um by 164 um (16,284.5 um2), whose core of 599 rows of
1,798 sites (0.054 um) holds 15,702.7 um2. The same areas then fill 53.1% of
it, and run R6's routed partition fills 53.10%. The cell
report of the routed partition (``make cell-report``) fails outside 52.5% to
53.5%. The width and a 10 um channel give a pitch of 109.296 um, which is a
multiple of 48 nm, so the partitions stay on the top's M5 tracks with
channels of exactly 10 um (Strips, west block and channels).

The area comes from the width rather than the height. Each 4 um off a
partition shortens by 32 um the sample and LLR buses that run the whole row
in the strips. The four bump rows stand 150 um apart from the first to the
last over the partition row (Bumps), 6.5 um and 7.5 um from the strips. The
6.8 um that a shorter partition would need would leave the outer rows about
3 um from the strips, under a 16 um pad. A narrower partition keeps the
rows, the strips and the straps as they are, and only the bump columns move.
The SRAM columns take 89.7 um of the west edge and 91.1 um of the east edge
(90.8 um and 93.3 um with their keep-outs), so both fit either way.

Each SRAM has a keep-out of 2.16 um beside it, which keeps cells off the
pins' M4 access, and of 1.08 um (four rows) above and below it, and the
SRAMs of a column stand 1.08 um apart, so that the gap gets no rows.

The SRAMs are clocked ahead of the registers that drive them (Clock trees),
so their inputs need no hold buffers at any corner. That rests on the
typical-only SRAM models and is an estimate.

Size of the built design
------------------------

The plan counted 231,000 placed cells, 27,000 in each partition and 15,000
at the top. The cell report (``make cell-report``) counts the placed cells
of each level by origin. Release 1.3's run R6 gives:

=========================  ==========  ========  ===================
Origin                     Partition   Top       Die (8 partitions
                                                 and the top)
=========================  ==========  ========  ===================
synthesized cells          26,735      16,974    230,854
taps and end cells         1,925       3,305     18,705
clock tree                 1,303       542       10,966
hold buffers               201         191       1,799
timing and slew repair     1,152       2,697     11,913
total                      31,316      23,709    274,237
=========================  ==========  ========  ===================

Release 1.2's run R4 placed the same cells in each partition and 23,720 at
the top. Release 1.1's run R3 placed 30,290 cells in each partition and 23,635 at the
top, 265,955 in all, and release 1.0's run R2 34,069, 24,632 and 297,184, of
which 34,352 were hold buffers, mostly on the SRAM inputs and on the scan
paths between neighbouring flip-flops (run P5's record). The synthesized
cells are 0.1% below the plan. The count goes by
the names that each tool gives the cells it adds, by the leaf name of cells
that a tool puts inside one of the top's modules, and every other cell
counts as synthesized.

Strips, west block and channels
-------------------------------

Over a partition only M7 is free to the top, and M7 runs north-south, so
every long east-west wire of the top runs in a strip, on M4 and M6. M2 is left
to the strip's own cells. Each strip is high enough that its long wires take
less than half of its M4 and M6 tracks (48 nm and 64 nm pitch). The other half
is left to vias of the grid, pin access and the wires that turn into the
partition pins. The busiest cut of each strip is as follows.

=====  ======  ======  ====================================================  =====
Strip  Height  Tracks  Long wires at the busiest cut                         Share
=====  ======  ======  ====================================================  =====
north  14.5    528     about 220: the beat and engine selects into and out   42%
                       of a second fan-out stage (2 x 68), the weight
                       broadcast (42), scan (26), and resets, ``busy`` and
                       ``smp_credit`` (about 15)
south  15.5    564     about 200: three LLR buses of 66 bits beside the      35%
                       merge of one half
=====  ======  ======  ====================================================  =====

The south strip is 1 um taller for its cells. Beside each partition it holds
the first registers, the ``llr_ready`` register and a 4-entry skid, about 330
scan flip-flops of 0.3645 um2, which fill about 1 um of rows along the
partition's 109.296 um pitch.

The west block holds the hclk domain, the weight bridge, the power sequencer
and the buffers of the scan ports, and brings 129 pins to the west edge: 86
of AHB-Lite, 3 of the power handshake, ``hclk``, ``hresetn`` and 38 of scan.
Its width comes from what the 45 um block of run T8's routed top held, clock
tree, repair and hold buffers included.

=================  ===========================================  =========
Need               Run T8                                       Width
=================  ===========================================  =========
cells              1,524 cells of 223.5 um2, 3.0% of the        3.5 um
                   block, 96% of it within 25 um of the west
                   edge
pins               129 on M4, from y = 87.9 um to 192.9 um,     no bound
                   0.53 um apart at least
vertical wires     185 across the busiest cut (y = 137 um),     7.6 um
                   169 on M3 and 16 on M5
bump column 0      three straps of the whole height over the    9.6 um
                   block
=================  ===========================================  =========

At the placement's target density of 60%, the cells need 372 um2 of rows,
which is 3.5 um of width along the 105 um of edge that the pins take. The
pins stand on M4, and their wires reach the cells by turning onto M3 and M5.
With at most half of the M3 (36 nm pitch) and M5 (48 nm pitch) tracks taken,
the share that the strips keep, the busiest cut's 185 wires need 7.6 um. The
5 um gap east of the block has no rows and carried another 500 um of
vertical M3 in run T8, so that estimate has margin.

The bump grid sets the rest. The block's M8 is fed by three M9 straps of
column 0 that stand over it, VDD, VSS and VDD at a pitch of 4 um (Straps),
which take at least 9.6 um. The die reaches the specification's goal of
180,000 um2 at a block of 53.4 um. From 10 um to 53.4 um the block's width
moves the largest distance from the middle of a partition to the nearest bump
column between 20.4 um and 25.0 um. The block is 20 um, and the die has 18
columns. Column 0 stands at x = 22.184 um, in the gap west of partition 0,
and its three straps over the block stand at offsets -5 to -3 (x = 2.2 to
10.2 um). The middle of partition 2 lies 21.1 um from the nearest column.
The block is more than twice as wide as its cells and wires need. It holds
its cells at about 7% of its 3,280 um2, and the die is 173,507.4 um2. The
outline is then 4.61:1. At a height of 194 um the area goal caps the width
at 927.8 um, or 4.78:1, so no outline within the goal comes closer to 5:1.

The channels are 10 um wide, under the specification's limit of 12 um,
and hold no logic. The partitions' pins stand on their own M5 tracks, and
the router reaches a pin only where it also lies on one of the top's, at
0.012 + 0.048k um, so the west edge of every partition must lie on a
multiple of 48 nm. The row starts at the first such x past the west block
and its 5 um gap, 25.008 um, and the channel is the narrowest of at least
10 um that keeps the partitions' pitch a multiple of 48 nm. A pitch of
99.296 + 10 = 109.296 um is 2,277 tracks, so the channel is exactly 10 um. The
east margin takes up the 8 nm by which the row starts past 25 um and is
4.992 um.

About 20 signal nets cross the partition row between the strips, among them
the isolation enables of the clamps in the north strip, whose registers stand
in the south strip, and controls of the collector. The channels hold no rows,
so such a net runs about 170 um with no buffer on the way. The repair at
global routing buffers it as if a repeater could stand midway, and the
legalizer then moves that repeater to the strip at one end. On M3 in a
channel such a crossing took seven far ends to 457.5 ps in run T9, and nine
to 455.4 ps behind ``BUFx16f`` drivers in run T12, against the limit of
320 ps. Routing the crossings at twice the width and spacing on M3 to M7 was
tried in run T10 and left detailed routing at 12 violations.

Global routing therefore keeps M3 and M5 out of the channels, the gap east of
the west block and the east margin, and out of the outer 2 um of each
partition beside them, which the partition's abstract leaves free below M7
(1.08 um of it). A crossing then runs on M7, with about a third of M3's
resistance per um, in a channel or at a partition's edge: global routing
blocks the top routing layer over a macro whose obstructions reach the layer
under it, so the top's M7 has no track over a partition's middle (run T15).
With M8 as the top routing layer and kept free of signals, 16 of 22 crossings
ran over the partitions' middles in a trial at global routing, but setup
there read 16.4 ps lower and one partition pin 0.46 ps over the slew limit;
the flow does not use it. On run T12's tree the
clamp enables' crossings moved from about 170 um of M3 to about 170 um of M7,
and their far ends on the estimates of global routing went from about
398 ps to 222 ps. In run T13 the crossings ran on M7 in the channels and at
the partitions' edges, but the clamp enable of ``u_clamp_2`` ran its 163 um
on the track next to a net of ``u_collect``, so that 32 fF of its 51 fF was
coupling, and its far end reached 367.6 ps. The global routing stage
therefore also gives every signal net with pins in both strips, 19 of them,
a rule of 0.096 um spacing on M6 and M7, one free track on either side, and
routes those nets again after its slew repair. The hold buffer stage keeps
the same regions for the nets that it routes again, and gives the rule to
any new crossing net.

The partitions' timing views carry no slew limit of their own, so the top's
constraints put the kit's limit of 320 ps on every pin, the partitions' pins
included. Without it nothing bounded the slew that the top delivers into a
partition, and run T9 drove a partition's scan input at 1.9 ns.

Inside a partition
------------------

The SRAMs stand along the west and east edges with their pins facing the
logic, in data-flow order from north to south. The weight SRAM stands in the
north-east corner, where the input, window and network units take the band
between the two columns' pin faces (x = 20 um to 63.5 um). The four
branch-metric SRAMs stand on the west edge from the north corner down, so
that the network writes them across that band and the recursion units below
it read them. The two forward-metric SRAMs stand in the south-east corner.
The forward unit writes them from the middle, and the LLR unit reads them,
beside the reorder and output units and the LLR pins on the south edge. The
sample, control and test pins take the north edge between the keep-outs of
the west column and the weight SRAM, and the LLR pins the south edge from
the same west end to the keep-out of the forward-metric SRAMs. The
floorplan finds both spans from the placed SRAMs.

The cells fill about 40% of the 11,554 um2 of rows outside the SRAMs'
keep-outs. A placement density of 0.50 spreads them over the south third as
well, where the LLR and output units stand, and leaves room beside every
SRAM for its hold buffers, about 2,780 in the north and 730 beside the
forward-metric SRAMs.

Three placement trials on this outline decided the layout (run P5). At a
density of 0.60, the forward-metric SRAMs in the south-east corner gave a
worst slack between registers of +219.5 ps, and the earlier columns (every
SRAM in the north 57% of the outline) +184.1 ps. The worst path of every
trial was the unbuffered ``scan_en`` fan-out, which the tree stage repairs.
It read -65.8 ps and -14.2 ps at 0.60, and +56.5 ps in the south-east layout
at 0.50, which kept +218.5 ps between registers.

Every pin of the kit's SRAMs lies on the macro's west edge, on M4, and the
macro obstructs M1 to M4. The SRAMs on the east edge therefore stand in R0 and
those on the west edge are mirrored (MY), so that all pins face the logic, and
the partition's M5 and M6 wires cross over them. A partition routes on M1 to
M6 and carries its VDD_DET and VSS pins on M6 straps.

Power grid
==========

Bumps
-----

The supplies enter only through bumps of VDD, VDD_DET and VSS, which are the
grid's only feed points (``power.sources`` in the sign-off configuration).
The bumps stand on a 50 um grid centred on the die. Every column carries a
band of M9 straps that reaches 20.8 um to either side (Straps), and the grid
has as many columns as keep every band on the die. (894.368 - 2 x 20.8) / 50
leaves room for 17 pitches, so there are 18 columns, at x = 22.184 + 50c um
(c = 0 to 17). The 4 rows, centred on the die's height, stand at
y = 22 + 50r um (r = 0 to 3), 72 bumps in all. The bump in column c and row r
carries element (c + r) mod 3 of the list VSS, VDD, VDD_DET. Every column
therefore carries every net, and along every row and every column each net
has every third bump.

=====  ========  ==============  ==============  ==============
Row    y (um)    c mod 3 = 0     c mod 3 = 1     c mod 3 = 2
=====  ========  ==============  ==============  ==============
0      22        VSS             VDD             VDD_DET
1      72        VDD             VDD_DET         VSS
2      122       VDD_DET         VSS             VDD
3      172       VSS             VDD             VDD_DET
=====  ========  ==============  ==============  ==============

This gives 24 bumps of each net. The middle of every partition
(x = 74.656 + 109.296p um) lies at most 21.1 um from a bump column,
and every column has bumps of VDD_DET and of VSS. With one net to a column,
same-net columns would stand 150 um apart against the partitions' pitch of
109.296 um, and some partitions would have no VDD_DET or no VSS column over
them.

The four rows all lie over the partition row, 6.5 um from the south strip and
7.5 um from the north strip. No bump lies over a strip. Along the end rows
each strip has a VDD bump and a VSS bump every 150 um, and the middle rows'
VDD and VSS bumps reach the strips through M9 (Straps). Column 0 stands in
the gap between the west block and partition 0, 2.824 um west of the
partition, and its three west straps stand over the west block.

The feed points of a bump are the points of the M9 straps of its net under its
16 um pad: the five straps within 8 um of the column, each at the bump's
height and 6 um above and below it.

Straps
------

* M8 runs east-west, in straps 2.0 um wide with 1.0 um spacing, the densest
  that the deck allows. Over the partition row the straps alternate VDD_DET
  and VSS and run at least from x = 25.4 um to 893.0 um, across the
  channels, that is, from the first strap of column 0 that lies wholly over
  the row to the outermost strap of column 17. Over the strips and the west
  block they alternate VDD and VSS.
* M9 runs north-south, in straps 1.6 um wide. Around each bump column stand
  eleven straps at a pitch of 4.0 um, and one more stands midway between
  columns.
* The five straps under a bump are cut into one segment for each bump row,
  with 1.2 um gaps at y = 47, 97 and 147 um. Each segment carries the net of
  its row's bump, so every bump centre lies on a strap of its own net. The
  VDD and VSS segments of rows 0 and 3 run on into the strips, and VDD_DET
  segments stay over the partition row.
* The six outer straps of each band are cut at y = 97 um into a south and a
  north half. A half whose middle-row bump (row 1 for the south half, row 2
  for the north half) is VDD or VSS carries that net, which takes that bump
  to the strip beside it. Otherwise the half carries VSS at offsets -5, -3
  and +4 straps and VDD_DET at -4, +3 and +5. The strap midway between
  columns carries VDD_DET. The partition grid keeps the top's grid out of
  the channels, and a strap that straddles a partition's edge keeps only
  its part over the partition, so the power stage draws every such strap
  again over the row's whole height at its full width, and takes off a
  narrower piece and its vias first. In run T12 the VDD_DET strap at
  x = 762.2 um, across the east edge of ``u_part_6``, was 1.208 um wide.
* Every M9 strap joins the M8 straps of its own net that it crosses. VDD M9
  crosses the partition row with no via, so a VDD bump of a middle row joins
  its band by an M9 bar 1.0 um wide across the band at the bump's height.
  VSS bumps of the middle rows get the same bar. A bar is narrower than the
  straps to keep each crossing within the deck's M9 width limit.
* Over the west block only VDD and VSS have M8. Column 0 has VDD, VSS and
  VDD straps of the whole height over the block, and none at +3 to +5. The
  power stage stands the three straps at offsets -5 to -3 where they fit
  over the block, as they do (x = 2.184, 6.184 and 10.184 um), and otherwise
  moves them west by whole pitches until they do. Column 0's row 1 VDD
  segments join the easternmost of them, a VDD strap, by a bar, and its row 2
  VDD_DET segments join the VDD_DET strap midway between columns 0 and 1
  (x = 47.184 um) by another.
* The VSS straps of both levels meet in M8 and M9, so the VSS of the
  partitions and that of the top are one net in metal.
* The top reaches each partition's M6 supply pins with M7 stubs from its M8
  VDD_DET and VSS straps. No VDD shape reaches below M8 over a partition, and
  the partitions route only to M6, so every partition grid joins VDD_DET
  only.
* The M7 stubs are 0.544 um wide and stand in pairs every 10.8 um, a VSS
  stub 0.616 um east of each VDD_DET stub. The pair nearest the middle of each
  partition (48.4 um from its west edge) straddles it, each stub 0.036 um from
  the middle, so the first VDD_DET stub's centre stands
  (48.4 - 0.308) mod 10.8 = 4.892 um from the partition's west edge. The
  power stage derives this offset from the partition's width and stops if a
  pair misses the middle of a partition.
* In the strips and the west block, M5 feeders run north-south from the rails
  to the M8 straps, one of each net every 5.4 um. The short rows beside each
  channel, about 6 um wide, get a feeder of each net in turn every 0.75 um up
  to the nearest M8 strap of its net. A feeder joins an M8 strap through a
  0.16 um square M6 pad and a 0.032 um M7 stub across the strap, since one
  stacked via as tall as the strap would draw M6 over the deck's 640 nm
  width limit.

IR drop
-------

Static drop in a resistive grid is proportional to the current drawn, and so
at a fixed supply to the power. The specification's limit of 3% at 1.25 times
the workload's power is therefore 3% / 1.25 = 2.4% at the workload's own
power, with all eight engines decoding random-data sectors. At a partition's
cells the drops of the two levels add, so the 2.4% is shared between them.

=========================  ==========================================  =====
Level                      Path                                        Limit
=========================  ==========================================  =====
partition (``det_part``)   from its M6 supply pins to its cells        0.8%
top (``carpinus_det``)     from the bumps through M9, M8 and M7 to     1.6%
                           the partition pins and the top's cells
both, at a partition cell                                              2.4%
=========================  ==========================================  =====

The top takes the larger share because its current runs tens of microns along
the M8 straps to the nearest bump of its net, and through the thin M9
straps, while a partition's current runs only from its M6 straps down to the
rails. Each limit holds on every supply net of its level. VDD feeds only the
top's cells, which see only the top's share.

The analysis takes the cells' power from the activity of the top testbench's
workload run (``+test=workload``), and adds 1.5 mW for each 128x64 SRAM and
3 mW for the 64x256, that is, 12 mW a partition and 96 mW for the array. The
drops come from the ir check of each level's sign-off run.

At the top, the ir check reads each partition from its abstract. It draws the
partition's current at the middle of each of its M6 supply pins and joins
those points inside the partition, so the top's share runs from the bumps to
the middle of every partition. This is why a stub pair straddles the middle
of each partition (Straps). Without it, the current runs several microns
along each 0.288 um pin, which costs about 5 mV of the 11.2 mV that the top
may drop at 0.7 V.

The top's own cells draw most of their current in the south strip, which
holds the collector and the first registers. A strip has bumps of VDD and
VSS only every 150 um along the end row beside it, and its current runs
along two M8 straps of each net and down the M5 feeders to the rails, so the
strips, not the partitions, take the top's largest drop of VDD and VSS. Most
of it builds up in the short rows beside the channels, whose rails are cut
within 2 um of a partition, which is why those rows get the dense feeders.

Budgets
=======

Timing
------

Every timing target holds at SS, 0.63 V and 100 C with 5% on-chip variation,
early and late, on cells and nets, and hold is also met at FF. Setup uncertainty
is 30 ps on clk_det and 60 ps on hclk, and hold uncertainty 8 ps on both. The
SRAM models are typical-only, so SRAM cells get a further 10% derate, and
every slack on a path to or from an SRAM is an estimate. At most 25% of the
cells of each level are SLVT.

Port budgets
------------

Each port budget is an external delay, counted from the mean clock arrival at
the registers behind the ports. The path inside then gets the period less the
external delay and the setup uncertainty. The minimum external delay is 0 on
every port, so hold is checked against a source or a sink that changes right
at the clock edge.

The top's budgets are the specification's locked limits.

=============================  =======  ========  ======  ==========================================
Ports                          Clock    External  Inside  Register at the ports
=============================  =======  ========  ======  ==========================================
``smp_*``, both directions     clk_det  500 ps    581 ps  dispatcher's input skid, north centre
``llr_*``, both directions     clk_det  445 ps    636 ps  collector's output register, south centre
``ahb_*``, both directions     hclk     1.0 ns    940 ps  AHB-Lite slave, west block
=============================  =======  ========  ======  ==========================================

``pwr_ack``, ``pwr_good``, ``det_rst_n`` and ``hresetn`` are asynchronous and
go straight to a synchronizer, so they have no budget. ``pwr_req`` comes from
a register and is read asynchronously by the power controller. The scan ports
have no budget in the limits. They are timed in scan shift alone, against the
tester budget in the interface description's scan test section, and in the
other modes each path from or to them is bounded to one shift period.

A partition's budgets follow from what stands outside its pins, and hold in
every mode.

=========  ========  ======  =================================================
Ports      External  Inside  Outside the partition
=========  ========  ======  =================================================
inputs     550 ps    531 ps  clock-to-output of the top register that drives
                             the pin, and up to 250 um of buffered wire
outputs    600 ps    481 ps  the clamp gate, the wire to the top's first
                             register in the strip, and that register's setup
=========  ========  ======  =================================================

Every partition input that is timed at speed must therefore come from a top
register at most 250 um of wire from its pin. The fan-out's second stage is
such a register for ``smp_valid`` and ``smp_data``, and the collector's
``llr_ready`` register stands beside the partition. The weight broadcast's
register beside each pair of partitions, and the reset and isolation
registers beside each partition, serve ``cfg_*`` and ``rst_n`` in the same
way. Every partition output comes
from a flip-flop beside its pin, so the 481 ps inside are mostly margin for
the skew between the partition's clock tree and the top's. Neither level's
sign-off compares the two budgets, so the flat timing script times these paths
whole.

Hold buffers and power
----------------------

Hold repair adds a cell only where the layout calls for one. In each
partition the scan chains are stitched a second time after the clock tree,
leaf net by leaf net, so that a shift path leaves its leaf buffer only where
a chain passes to the next leaf (4,036 of 4,681 links share one in run P6).
Each SRAM is clocked 60 ps at SS ahead of the earliest register that drives
it. The kit's hold-delay cells (``HB1xp67`` to ``HB4xp67``, RVT) are allowed
in hold repair alone, and only where they leave 150 ps of setup, since one
adds about 100 ps at SS for its 40 ps at FF. The margins come from measured
differences: 7 ps after the tree, the 6.7 ps that run R2's worst hold path
lost from global to detailed routing, and 4 ps on the routes, 2 ps for the
final extraction and 2 ps for flat timing. At the top the partitions' outputs
are left to the routed stages, which give the partition boundary 20 ps of
hold uncertainty (Clock trees), and the routes keep a 2 ps margin. Every
stage after the tree reads its parasitics or estimates ahead of the
constraints, as sign-off does, because the SDC picks the register that the
port budgets count from as it is read.

Run H1 splits R2's workload power by cell group. The SRAMs draw 29.9 mW of
each partition's 41.2 mW on their typical-only models and the locked
per-macro figures, and are no part of this target. Of the logic, the hold
buffers draw 0.272 mW in each partition and 0.083 mW at the top, 2.26 mW in
the array, against 102.2 mW of logic in all (8 x 11.30 mW and the top's
11.85 mW). The fixes take out the hold buffers and nothing else, and run P6
measured 0.03 mW a partition that its longer chains and unmirrored placement
add back, so the breakdown supports a reduction of about 2.0 mW.

=================================  =================  =========  =========  =========  =========
Target                             Limit              R2         R3         R4         R6
=================================  =================  =========  =========  =========  =========
hold cells in a partition          at most 2,000      4,163      169        201        201
hold cells at the top              fewer than 454     1,048      217        193        191
partition utilization after        53% +/- 0.5        53.02%     53.30%     53.10%     53.10%
routing
setup at SS, partition             at least +50 ps    +90.5 ps   +80.8 ps   +90.4 ps   +90.4 ps
setup at SS, top                   at least +50 ps    +55.6 ps   +68.1 ps   +60.4 ps   +83.3 ps
array workload power (estimate)    below 341.7 mW     341.7 mW   339.7 mW   342.7 mW   342.7 mW
array logic power (estimate)       1.8 mW below R2's  102.2 mW   100.2 mW   102.7 mW   102.7 mW
=================================  =================  =========  =========  =========  =========

Release 1.1's run R3 met every target. It built again the layouts of runs P7
and T14 from an empty build folder and signed them off under the release
bars (its record). Run P6 missed the setup target at +45.7 ps on one input
path through a hold-delay cell (its record), and the setup margin of the
hold-delay cells comes from it. R3 counted each partition at 41.004 mW and
the top's own cells at 11.703 mW. Its logic, all but the SRAMs, drew
100.24 mW, 1.97 mW below R2's 102.21 mW: 1.82 mW from the partitions and
0.15 mW from the top, whose hold buffers drew 0.039 mW against R2's
0.083 mW.

Release 1.2's run R4 misses both power targets. Each partition draws
41.357 mW, 0.353 mW more than in R3, and the top's own cells 11.822 mW,
so the array draws 342.7 mW and its logic 102.72 mW, 0.51 mW above R2's.
R4's partition holds the 384 registers and six clock gates that keep SRAM
read data across a stall (Stalls), 108 more clock tree cells and 32 more
hold cells than R3's, on an outline 2.5 um wider. By cell group (run R4's
record), the partition's clock network adds 0.154 mW, its registers
0.088 mW, the SRAMs' Liberty rows 0.057 mW and its other logic 0.049 mW, and
the top's other logic along the 20 um longer die adds 0.148 mW. Every other
target holds.

Release 1.3's run R6 has the partition of R4 and a top that differs from
R4's in the two acknowledge registers of the clk_det handshakes and in its
layout. The top's own cells draw 0.008 mW more than in R4, so the array
still draws 342.7 mW (342.686 mW against 342.678 mW), and both power targets
are still missed. Every other target holds.

Targets
-------

Each target is given once above, and the table says where and what measures
it. The throughput target is given only here.

=====================  ===============================  ===================================
Target                 Given in                         Measured by
=====================  ===============================  ===================================
clocks and corners     Clocks, Timing                   sign-off of each level in every
                                                        mode, flat timing script
port budgets           Port budgets                     sign-off of each level
utilization            Partition size                   floorplan check of the partition
channels               Strips, west block and channels  floorplan check of the top
SLVT share             Timing                           floorplan check of each level
static IR drop         IR drop                          sign-off ir check of each level
throughput             at least 7,900 LLRs per 1,000    top testbench, workload run
                       clk_det cycles; ceiling in       (``FIGURE llr_per_kcycle``)
                       Sectors in one engine
=====================  ===============================  ===================================
