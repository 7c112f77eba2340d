=============================
Carpinus-DET interface
=============================

This is what you see at the ports and registers of ``carpinus_det`` and of
its partition ``det_part``. Function and timing inside the engines are in the
Carpinus-DET specification. Every signal is active high unless its name ends
in ``_n``.

Top ports
=========

=================  ===  =====  =======  =======================================
Port               Dir  Width  Clock    Function
=================  ===  =====  =======  =======================================
``clk_det``        in   1               detector clock, 900 MHz
``det_rst_n``      in   1      async    clk_det domain reset
``hclk``           in   1               AHB-Lite clock, 500 MHz
``hresetn``        in   1      async    hclk domain reset
``smp_valid``      in   1      clk_det  sample beat valid
``smp_ready``      out  1      clk_det  sample beat ready
``smp_data``       in   64     clk_det  sample beat
``llr_valid``      out  1      clk_det  LLR beat valid
``llr_ready``      in   1      clk_det  LLR beat ready
``llr_data``       out  64     clk_det  LLR beat
``ahb_hsel``       in   1      hclk     AHB-Lite select
``ahb_haddr``      in   12     hclk     byte address
``ahb_htrans``     in   2      hclk     transfer type
``ahb_hwrite``     in   1      hclk     write
``ahb_hsize``      in   3      hclk     transfer size
``ahb_hwdata``     in   32     hclk     write data
``ahb_hready``     in   1      hclk     bus ready
``ahb_hreadyout``  out  1      hclk     slave ready
``ahb_hrdata``     out  32     hclk     read data
``ahb_hresp``      out  1      hclk     error response
``pwr_req``        out  1      clk_det  request for VDD_DET
``pwr_ack``        in   1      async    supply switched as requested
``pwr_good``       in   1      async    VDD_DET valid
``scan_en``        in   1               scan shift enable
``test_mode``      in   1               scan test mode
``scan_in``        in   18              scan chain inputs
``scan_out``       out  18              scan chain outputs
=================  ===  =====  =======  =======================================

Sample and LLR streams
======================

Both streams use valid and ready. A beat is transferred in a cycle in which
valid and ready are both high. Once valid is high it stays high, with the
beat unchanged, until the beat is transferred. Ready may change at any time.
The beat formats are in the specification's data formats section.

``smp_ready`` comes from a register, gated by the dispatcher's synchronized
reset. Its timing around ``det_rst_n`` is
given in the specification's resets section. Every beat that is transferred
is either sent to an engine or
discarded by the dispatcher's rules, so a source that keeps ``smp_valid``
high never waits longer than an engine takes to return a credit.

``llr_valid`` comes from a register, gated by the collector's synchronized
reset, and ``llr_data`` from a register. The collector holds beats
while ``llr_ready`` is low, and the engines freeze when their skids fill, so
no LLR is lost however long ``llr_ready`` stays low.

AHB-Lite slave
==============

The slave decodes 32-bit transfers in a 4 KB space. A transfer starts in a
cycle with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` high, so IDLE and
BUSY are alike and ``ahb_htrans[0]`` is not read. It responds with OKAY,
or with a two-cycle ERROR (``ahb_hreadyout`` low with ``ahb_hresp`` high,
then both high). ERROR is given for:

* a transfer whose ``ahb_hsize`` is not 2 (word), or whose address is not
  word-aligned,
* an address that no register decodes,
* a write to a read-only register,
* a weight write whose address phase finds ``STATUS.ON`` at 0.

The ERROR check is made in the address phase, so a transfer that is then
held with wait states ends OKAY whatever happens meanwhile. A read of a
write-only register returns 0 with OKAY, and bits that a register does not
define read as 0. A write that meets a command or a
weight word still in flight is held with wait states, as the table of
meeting requests below gives. Transfers around ``hresetn`` are given in the
specification's resets section.

Registers
=========

========  =================  ======  ===========  ==================================
Offset    Name               Access  Reset        Fields
========  =================  ======  ===========  ==================================
0x000     ``ID``             RO      0x43440100   identification
0x004     ``POWER_CMD``      WO      0            bit 0 ``UP``, bit 1 ``DOWN``
0x008     ``STATUS``         RO      0x002        state and sticky flags
0x00C     ``RESET_CYCLES``   RW      16           7:0 partition reset length in
                                                  clk_det cycles, values under 4
                                                  act as 4
0x010     ``DRAIN_TIMEOUT``  RW      0xFFFF       15:0 drain timeout in units of 16
                                                  clk_det cycles, 0 ends the drain
                                                  after one cycle
0x800     ``WEIGHT``         WO                   512 words, 0x800 to 0xFFC
========  =================  ======  ===========  ==================================

POWER_CMD
---------

Writing 1 to ``UP`` issues a power-up command and 1 to ``DOWN`` a power-down
command. A write with both bits or neither bit set issues nothing. What the
sequencer does with each command in each state is in the specification's
power sequence section. A command is taken once, about four clk_det and four
hclk cycles after the write. clk_det must run until then, since a command
waits for it, with ``CMD_PENDING`` at 1, and a further ``POWER_CMD`` write is
held in wait states meanwhile. Each write to ``POWER_CMD`` copies
``RESET_CYCLES`` and ``DRAIN_TIMEOUT`` into the command, so a later change of
either applies only to later commands.

STATUS
------

=====  =================  ==============================================
Bit    Name               Meaning
=====  =================  ==============================================
0      ``ON``             sequencer in ``ON``
1      ``OFF``            sequencer in ``OFF`` (not in ``SETTLE``)
2      ``CMD_PENDING``    a power command has been written and not
                          yet acknowledged on clk_det
3      ``PWR_REQ``        the sequencer's ``pwr_req`` register,
                          without the force of ``test_mode``
8      ``DRAIN_TIMEOUT``  sticky: a drain ended by timeout
9      ``POWER_LOST``     sticky: ``pwr_good`` fell while powered
10     ``DISCARD``        sticky: the dispatcher discarded a beat
=====  =================  ==============================================

Bits 0, 1, 3 and 8 to 10 come from clk_det through one synchronizer each, so
they reach ``STATUS`` two or three hclk cycles after they change, and two of
them may change in different reads. ``CMD_PENDING`` is an hclk register.
Sticky bits clear when a power-up command is taken in ``OFF`` and on
``det_rst_n``, and ``hresetn`` leaves them as they are. Other bits read as 0.
After both resets ``STATUS`` reads 0x002 (``OFF`` alone).

``ON`` reaches ``STATUS`` two or three hclk cycles after the sequencer enters
``ON``, and the slave checks weight writes against the same synchronized bit.
Firmware must therefore read ``ON`` at 1 before it writes weights.

WEIGHT
------

The word at offset ``0x800 + 4 * (16s + q)`` is word ``q`` of weight set
``s``, broadcast to every partition. The layout of a set is in the
specification's weights section, which also bounds the time after the write
by which a word has landed in every partition, with both clocks at their
rated periods. A sector whose weight load
starts later uses the word. Writes reach the partitions in the order in which
they were made.

Power controller
================

``pwr_req`` is high while the sequencer wants VDD_DET. The controller raises
``pwr_ack`` when it has switched the supply on and drops it when it has
switched it off. ``pwr_good`` is high while VDD_DET is valid. Both inputs are
asynchronous. ``pwr_good`` may fall before ``pwr_ack``. VDD_DET must stay
valid for at least 10 ns after ``pwr_good`` falls. ``pwr_req`` is forced high
while ``test_mode`` is high. If the controller answers that forced request
with ``pwr_ack`` while the sequencer is in ``OFF``, the sequencer ignores
``pwr_ack`` and ``pwr_good``.

Scan test
=========

Chain ``c`` runs from ``scan_in[c]`` to ``scan_out[c]`` and shifts one bit
at each rising edge of its clock while ``scan_en`` and ``test_mode`` are
high, at a 10 ns period. Chains 0 to 16 shift on clk_det. Chain 17 holds the
top's hclk flip-flops and shifts on hclk, so its two ports are timed against
hclk.

The shift cycle is shared evenly between the SoC's tester or test controller
and the block. Each figure below is an external delay, counted from the
clock edge as it reaches the block's registers (the mean clock arrival, as
for the other ports).

==================  =======  ===========  ===========  ======================
Ports               Clock    Latest       Earliest     What the SoC must meet
==================  =======  ===========  ===========  ======================
``scan_in[16:0]``   clk_det  5.0 ns       0 ns         each input settles by
                                                       5.0 ns after the edge
                                                       and never changes
                                                       before it
``scan_in[17]``     hclk     5.0 ns       0 ns         as above
``scan_out[16:0]``  clk_det  5.0 ns       0 ns         its path from the pin
                                                       to its capture
                                                       register, with that
                                                       register's setup, takes
                                                       at most 5.0 ns, and
                                                       its hold time at the
                                                       pin is at most 0
``scan_out[17]``    hclk     5.0 ns       0 ns         as above
==================  =======  ===========  ===========  ======================

The block keeps the other 5.0 ns, less the setup uncertainty, for its own
paths. The longest of them in run T8, from ``u_part_7`` across the die to
``scan_out[14]``, takes 1.51 ns at the slow corner. Hold is checked at both
corners against an input that changes right at the edge and an output whose
sink needs no hold time after it.

Partition ports
===============

All partition ports are on clk_det. Every output comes from a register beside
its pin.

=================  ===  =====  ================================================
Port               Dir  Width  Function
=================  ===  =====  ================================================
``clk_det``        in   1      clock
``rst_n``          in   1      synchronous reset from the sequencer
``smp_valid``      in   1      sample beat valid; no ready, flow by credits
``smp_data``       in   64     sample beat
``smp_credit``     out  1      one-cycle pulse for each freed FIFO beat
``cfg_valid``      in   1      weight word valid, at least 16 cycles apart
``cfg_addr``       in   9      ``16 * set + word``
``cfg_data``       in   32     weight word
``busy``           out  1      the engine holds sector data: high from
                               the second cycle after a beat stands on
                               the pins until the LLR beat with the
                               beat's bits has been transferred; weight
                               loads and merges do not raise it
``llr_valid``      out  1      LLR beat valid
``llr_ready``      in   1      LLR beat ready
``llr_data``       out  64     LLR beat
``scan_en``        in   1      scan shift enable
``test_mode``      in   1      scan test mode
``scan_in``        in   2      scan chain inputs
``scan_out``       out  2      scan chain outputs
=================  ===  =====  ================================================

The top sends a sample beat only when the engine has a credit, so the FIFO
never overflows. Once ``llr_valid`` is high, it stays high with ``llr_data``
unchanged until the beat is transferred or ``rst_n`` falls.

The partition registers ``rst_n`` once for its own logic, but the raw
``rst_n`` also gates ``smp_valid`` and ``cfg_valid`` and clears ``llr_valid``,
``smp_credit`` and ``busy``. A transfer in a cycle in which ``rst_n`` is low
is ignored, and the three outputs are low from the first edge after
``rst_n`` falls. Call the first cycle in which ``rst_n`` is high again cycle
0. A transfer in cycle 0 is also ignored, because the registered reset still
holds the engine. The partition takes transfers from cycle 1, and the top
sends none before cycle 2, which leaves one cycle of margin.

Where requests meet
===================

Where two requests meet on one port, register or resource, the outcome is
as follows.

+------------------------------------------------+------------------------------------+
| Case                                           | Outcome                            |
+================================================+====================================+
| first beat in the cycle after the same         | accepted; the engine takes it as   |
| engine's last beat                             | its next sector                    |
+------------------------------------------------+------------------------------------+
| first beat near a power-down command           | opened and drained whole, or       |
|                                                | discarded, by the cycle rule in    |
|                                                | the specification's stop and drain |
|                                                | section                            |
+------------------------------------------------+------------------------------------+
| two first beats for the last free engine       | the first one opens; the second is |
|                                                | discarded                          |
+------------------------------------------------+------------------------------------+
| later beat of a sector whose engine is reset   | discarded as an unknown tag; in    |
|                                                | the cycle in which the partition's |
|                                                | ``rst_n`` falls and the two after  |
|                                                | it, the beat may instead be sent   |
|                                                | to the engine, which ignores it    |
+------------------------------------------------+------------------------------------+
| ``POWER_CMD`` write while a command is in      | held with wait states, whatever    |
| flight                                         | its data, until the acknowledge of |
|                                                | the previous command has fallen on |
|                                                | hclk, because the slave sees the   |
|                                                | data only in the data phase        |
+------------------------------------------------+------------------------------------+
| weight write while the previous word is in     | held with wait states until the    |
| flight                                         | previous word's acknowledge has    |
|                                                | fallen on hclk                     |
+------------------------------------------------+------------------------------------+
| power-up command in ``OFF`` while ``pwr_ack``  | taken at once, and the write ends  |
| is still high                                  | as for any other command.          |
|                                                | ``CMD_PENDING``, ``OFF``, ``ON``   |
|                                                | and ``PWR_REQ`` read 0 in          |
|                                                | ``SETTLE`` until ``pwr_ack``       |
|                                                | falls, and a power-down command    |
|                                                | there returns to ``OFF``           |
+------------------------------------------------+------------------------------------+
| last cycle of the drain timeout and 16th empty | the drain ends without the         |
| cycle of the drain in one cycle                | ``DRAIN_TIMEOUT`` flag             |
+------------------------------------------------+------------------------------------+
| weight write held in wait states when          | ends OKAY once the previous word   |
| ``det_rst_n`` asserts                          | is acknowledged, within the few    |
|                                                | cycles of the handshake even while |
|                                                | the reset lasts. Both words are    |
|                                                | dropped                            |
+------------------------------------------------+------------------------------------+
| ``POWER_CMD`` write while ``det_rst_n`` is low | ends as any other write, and the   |
|                                                | command is acknowledged and        |
|                                                | dropped. ``CMD_PENDING`` reads 1   |
|                                                | for about four clk_det and four    |
|                                                | hclk cycles, then 0, and the       |
|                                                | sequencer stays in ``OFF``         |
+------------------------------------------------+------------------------------------+
| weight write near the sequencer's entry into   | decided by ``STATUS.ON`` as the    |
| or exit from ``ON``                            | address phase finds it, two or     |
|                                                | three hclk cycles behind the       |
|                                                | sequencer: ERROR while it reads 0  |
+------------------------------------------------+------------------------------------+
| weight merge and sector-start load waiting for | the merge goes first; otherwise    |
| the weight SRAM in the same cycle              | the later one waits for the        |
|                                                | earlier                            |
+------------------------------------------------+------------------------------------+
| weight word written while an engine loads the  | takes effect at that engine's next |
| same set for a new sector                      | sector or at this one, the order   |
|                                                | being free                         |
+------------------------------------------------+------------------------------------+
