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

``smp_ready`` comes from a register and is low while the clk_det logic is in
reset. Every beat that is transferred is either sent to an engine or
discarded by the dispatcher's rules, so a source that keeps ``smp_valid``
high never waits longer than an engine takes to return a credit.

``llr_valid`` and ``llr_data`` come from registers. The collector holds beats
while ``llr_ready`` is low, and the engines freeze when their skids fill, so
no LLR is lost however long ``llr_ready`` stays low.

Where requests meet
-------------------

+------------------------------------------------+------------------------------------+
| Case                                           | Outcome                            |
+================================================+====================================+
| first beat in the cycle after the same         | accepted; the engine takes it as   |
| engine's last beat                             | its next sector                    |
+------------------------------------------------+------------------------------------+
| first beat in the cycle in which the sequencer | decided on clk_det after the stop  |
| asks the dispatcher to stop                    | is acknowledged: either the sector |
|                                                | is opened and drained whole, or    |
|                                                | the beat is discarded              |
+------------------------------------------------+------------------------------------+
| two first beats for the last free engine       | the first one opens; the second is |
|                                                | discarded                          |
+------------------------------------------------+------------------------------------+
| beat of a sector whose engine is reset         | discarded as an unknown tag        |
+------------------------------------------------+------------------------------------+

AHB-Lite slave
==============

The slave decodes 32-bit transfers in a 4 KB space. It responds with OKAY,
or with a two-cycle ERROR (``ahb_hreadyout`` low with ``ahb_hresp`` high,
then both high). ERROR is given for:

* a transfer whose ``ahb_hsize`` is not 2 (word), or whose address is not
  word-aligned,
* an address that no register decodes,
* a write to a read-only register,
* a weight write while ``STATUS.ON`` is 0.

A read of a write-only register returns 0 with OKAY. A write to
``POWER_CMD`` while the previous command has not been taken, and a weight
write while the previous word has not been taken, are held with wait states
until it has. A transfer in the cycle after ``hresetn`` ends is held with
wait states until the hclk logic has left reset and then completes normally.

Registers
=========

========  =================  ======  ===========  ==================================
Offset    Name               Access  Reset        Fields
========  =================  ======  ===========  ==================================
0x000     ``ID``             RO      0x43440100   identification
0x004     ``POWER_CMD``      WO      0            bit 0 ``UP``, bit 1 ``DOWN``
0x008     ``STATUS``         RO      see below    state and sticky flags
0x00C     ``RESET_CYCLES``   RW      16           7:0 partition reset length in
                                                  clk_det cycles, values under 4
                                                  act as 4
0x010     ``DRAIN_TIMEOUT``  RW      0xFFFF       15:0 drain timeout in units of 16
                                                  clk_det cycles
0x800     ``WEIGHT``         WO                   512 words, 0x800 to 0xFFC
========  =================  ======  ===========  ==================================

POWER_CMD
---------

Writing 1 to ``UP`` issues a power-up command and 1 to ``DOWN`` a power-down
command. A write with both bits or neither bit set issues nothing. What the
sequencer does with each command in each state is in the specification's
power sequence section. A command is taken once, about four clk_det and four
hclk cycles after the write.

STATUS
------

=====  =================  ==============================================
Bit    Name               Meaning
=====  =================  ==============================================
0      ``ON``             sequencer in ``ON``
1      ``OFF``            sequencer in ``OFF``
2      ``CMD_PENDING``    a power command has not been taken yet
3      ``PWR_REQ``        ``pwr_req`` as driven
8      ``DRAIN_TIMEOUT``  sticky: a drain ended by timeout
9      ``POWER_LOST``     sticky: ``pwr_good`` fell while powered
10     ``DISCARD``        sticky: the dispatcher discarded a beat
=====  =================  ==============================================

Bits 0, 1, 3 and 8 to 10 come from clk_det through one synchronizer each, so
they reach ``STATUS`` two or three hclk cycles after they change, and two of
them may change in different reads. Sticky bits clear when a power-up
command is taken in ``OFF``. Other bits read as 0.

WEIGHT
------

The word at offset ``0x800 + 4 * (16s + q)`` is word ``q`` of weight set
``s``, broadcast to every partition. The layout of a set is in the
specification's weights section. A word written while an engine loads the
same set for a new sector reaches the SRAM, and takes effect at that engine's
next sector or at this one, the order being free. Writes reach the partitions
in the order in which they were made.

Power controller
================

``pwr_req`` is high while the sequencer wants VDD_DET. The controller raises
``pwr_ack`` when it has switched the supply on and drops it when it has
switched it off. ``pwr_good`` is high while VDD_DET is valid. Both inputs are
asynchronous. ``pwr_good`` may fall before ``pwr_ack``. VDD_DET must stay
valid for at least 10 ns after ``pwr_good`` falls. ``pwr_req`` is forced high
while ``test_mode`` is high.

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
``busy``           out  1      the engine holds sector data
``llr_valid``      out  1      LLR beat valid
``llr_ready``      in   1      LLR beat ready
``llr_data``       out  64     LLR beat
``scan_en``        in   1      scan shift enable
``test_mode``      in   1      scan test mode
``scan_in``        in   2      scan chain inputs
``scan_out``       out  2      scan chain outputs
=================  ===  =====  ================================================

The top sends a sample beat only when the engine has a credit, so the FIFO
never overflows. While ``rst_n`` is low the partition ignores ``smp_valid``
and ``cfg_valid`` and drives ``llr_valid``, ``smp_credit`` and ``busy`` low.
A broadcast weight merge and a sector-start load of the weight SRAM are
ordered freely, and each finishes within 4 cycles.
