Illinois-BDM interface
======================

The block has three clock domains, each with its own port group. Sample
ports run on ``clk_smp``, the AHB-Lite slave on ``hclk`` and the decoder port
on ``clk_core``. Every input is sampled and every output is driven by a
register on the rising edge of its clock. The specification gives the
function behind each port.

Ports
-----

===================  =====  =========  ===========  ================================================
Port                 Width  Direction  Clock        Description
===================  =====  =========  ===========  ================================================
``clk_core``         1      in         \-           Core clock, 150 MHz (120 MHz in release 2.0)
``rst_core_n``       1      in         async        Core reset, active low
``clk_smp``          1      in         \-           Sample clock, 60 MHz
``rst_smp_n``        1      in         async        Sample reset, active low
``hclk``             1      in         \-           AHB clock, 50 MHz
``hresetn``          1      in         async        AHB reset, active low
``smp_a_data``       32     in         clk_smp      Beam A sample, I in 15:0, Q in 31:16
``smp_a_valid``      1      in         clk_smp      Beam A sample valid
``smp_a_start``      1      in         clk_smp      First sample of a burst (with valid)
``smp_b_data``       32     in         clk_smp      Beam B sample
``smp_b_valid``      1      in         clk_smp      Beam B sample valid
``smp_b_start``      1      in         clk_smp      Beam B burst start
``ahb_hsel``         1      in         hclk         Slave select
``ahb_haddr``        12     in         hclk         Byte address
``ahb_htrans``       2      in         hclk         Transfer type
``ahb_hwrite``       1      in         hclk         Write
``ahb_hsize``        3      in         hclk         Transfer size (only word, 2, is accepted)
``ahb_hburst``       3      in         hclk         Burst type (not used)
``ahb_hprot``        4      in         hclk         Protection (not used)
``ahb_hwdata``       32     in         hclk         Write data
``ahb_hready``       1      in         hclk         Transfer done on the bus
``ahb_hrdata``       32     out        hclk         Read data
``ahb_hreadyout``    1      out        hclk         Slave ready
``ahb_hresp``        1      out        hclk         Response, 1 for ERROR
``ahb_irq``          1      out        hclk         Interrupt, active high, level
``dec_data``         32     out        clk_core     Soft symbol, I in 15:0, Q in 31:16
``dec_first``        1      out        clk_core     First symbol of a burst
``dec_last``         1      out        clk_core     Last symbol of a burst
``dec_snr``          16     out        clk_core     Burst SNR, unsigned, 8 fraction bits
``dec_valid``        1      out        clk_core     Symbol valid
``dec_ready``        1      in         clk_core     Decoder ready
``scan_en``          1      in         \-           Scan shift enable
``test_mode``        1      in         \-           Test mode (reset bypass, SRAMs off)
``scan_in``          8      in         \-           Scan chain inputs
``scan_out``         8      out        \-           Scan chain outputs
===================  =====  =========  ===========  ================================================

In functional mode ``scan_en`` and ``test_mode`` must be held low.

Sample ports
------------

A sample is taken on each ``clk_smp`` edge at which ``smp_x_valid`` is high.
``smp_x_start`` is read only with ``valid`` and marks the first sample of a
burst. There is no ready signal: a sample port never stalls. A start is
ignored in the cases that the specification lists under Bank control, and
every sample is ignored while the logic is in reset.

Decoder port
------------

``dec_data``, ``dec_first``, ``dec_last`` and ``dec_snr`` are valid while
``dec_valid`` is high and are held until the symbol is taken, on an edge at
which both ``dec_valid`` and ``dec_ready`` are high. The decoder may hold
``dec_ready`` low for any time. A burst is exactly 1,024 symbols, the first
with ``dec_first`` and the last with ``dec_last``. Bursts follow each other
in burst-number order, and a burst whose result status is not OK sends no
symbols. ``dec_valid`` is low while the logic is in reset.

A reset of any domain ends the burst on this port, even if the symbol shown
has not been taken. ``dec_valid`` falls at once when ``rst_core_n`` falls,
and on a later ``clk_core`` edge when ``rst_smp_n`` or ``hresetn`` falls.
The symbols taken before that are the first symbols of the burst, in order,
and the rest of the burst and its result are never sent. The first symbol
after the reset carries ``dec_first``. Your decoder must therefore start a
new burst on every ``dec_first`` and drop a burst that ends without
``dec_last``.

AHB-Lite slave
--------------

The slave decodes ``ahb_haddr[11:0]``. A transfer is taken when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` (NONSEQ or SEQ) are high. IDLE and BUSY
transfers get a zero-wait OKAY response and do nothing.

Every accepted transfer gets one of two responses:

- OKAY with no wait state (``ahb_hreadyout`` stays high), the write taking
  effect or the read data given in the data phase;
- ERROR in two cycles: ``ahb_hresp`` high with ``ahb_hreadyout`` low, then
  ``ahb_hresp`` high with ``ahb_hreadyout`` high. An ERROR transfer has no
  effect.

A transfer gets ERROR when its size is not a word, its address is not word
aligned or not in the map, it reads a write-only register, it writes a
read-only one, or it meets a condition named in the map below. A read of
ERROR returns 0 on ``ahb_hrdata``.

Register map
~~~~~~~~~~~~

======  ==============  ======  ==============================================
Offset  Register        Access  Description
======  ==============  ======  ==============================================
0x000   ``ID``          R       Constant 0x42444D01
0x004   ``CONTROL``     RW      Enables
0x008   ``STATUS``      R/W1C   Queue levels and reset state
0x010   ``DESC``        W       Push a descriptor
0x014   ``RESULT_POP``  W       Pop the head result (any data)
0x020   ``RESULT0``     R       Head result word 0
\...    \...            R       \...
0x03C   ``RESULT7``     R       Head result word 7
======  ==============  ======  ==============================================

``CONTROL`` (reset value 0):

====  ==============  ==========================================================
Bit   Field           Meaning
====  ==============  ==========================================================
0     ``ENABLE``      Starts open bursts only while set
1     ``IRQ_ENABLE``  ``ahb_irq`` is high while set and a result is waiting
====  ==============  ==========================================================

``STATUS`` (read at any time, including while the logic is in reset):

======  ===================  =============================================
Bits    Field                Meaning
======  ===================  =============================================
0       ``IN_RESET``         The block's logic is in reset
1       ``RESET_SEEN``       Sticky, set when the logic enters reset; write 1 to clear
2       ``DESC_FULL``        The descriptor queue holds four descriptors
3       ``RESULT_READY``     The result queue holds at least one result
6:4     ``DESC_LEVEL``       Descriptors waiting (0 to 4)
10:8    ``RESULT_LEVEL``     Results waiting (0 to 4)
======  ===================  =============================================

``RESET_SEEN`` is reset by ``hresetn`` to 1, so that the host sees every
reset.

``DESC`` takes the search base in bits 11:0 (signed, the true delay of
beam B against beam A in samples of the first lag searched). A write gets
ERROR when the queue is full or the logic is in reset.

``RESULT_POP`` gets ERROR when no result is waiting or the logic is in reset.
``RESULT0`` to ``RESULT7`` read the head result without popping it. A read
gets ERROR when no result is waiting or the logic is in reset.

Result record
~~~~~~~~~~~~~

=====  ======  ===================================================================
Word   Bits    Field
=====  ======  ===================================================================
0      7:0     Burst number
0      10:8    Status: 0 OK, 1 DROPPED, 2 MISSING_A, 3 MISSING_B, 4 WINDOW_ERROR
0      31:16   ``snr``, unsigned, 8 fraction bits
1      11:0    Delay of beam B against beam A, ``L + s`` (signed, samples)
1      13:12   Frequency bin ``k``
1      23:16   Start difference ``s`` (signed)
2      15:0    Phase ``angle(C)`` (65,536 units a cycle)
2      31:16   ``inc_fine`` (signed)
3      15:0    ``amp_a``
3      31:16   ``amp_b``
4      23:0    ``noise_a``
5      23:0    ``noise_b``
6      15:0    ``weight_a``
6      26:16   Symbols sent as beam A alone
7      15:0    Core cycles from starting the pair to writing the result (saturated)
=====  ======  ===================================================================

Unused bits read as 0. A record whose status is not OK carries only the
burst number, status, start difference and noise estimates, and every other
field reads 0.

Requests that meet
------------------

========================================================================================================  ===========================================================
Case                                                                                                      Outcome
========================================================================================================  ===========================================================
``DESC`` write while four descriptors wait                                                                ERROR, the queue is unchanged
``RESULT_POP`` or ``RESULTn`` read with no result waiting                                                 ERROR
``CONTROL.ENABLE`` cleared during a burst                                                                 The open burst completes. Later starts are ignored
``CONTROL`` written while the sequencer runs                                                              Takes effect at once, the pair in flight is unaffected
A start within four ``clk_smp`` edges after a ``CONTROL.ENABLE`` write, a pair's release or an event pop  Order is free, the start sees the state before or after it
A start in one beam while the other beam's start is pending                                               Joins if within 64 samples, else that beam is missing
A start in a beam that is counting a burst                                                                Ignored
Starts of both beams in the same valid cycle                                                              Join with a start difference of 0
A descriptor and an event arriving in the same cycle                                                      Order is free, the sequencer pairs them in order
A result written and popped in the same cycle                                                             Order is free, the level counts both
Any reset input low during a transfer                                                                     Logic reset, queues emptied, see the specification
A transfer while the logic is in reset                                                                    ERROR, except reads of ``ID`` and ``STATUS``
A transfer on the first edge after ``hresetn`` rises                                                      Answered as in reset, with ``IN_RESET`` and ``RESET_SEEN`` set
A transfer just after ``rst_core_n`` or ``rst_smp_n`` falls                                               Answered as before the reset within the specification's window, then ERROR. A ``RESULTn`` read returns the queued record (release 1.1; release 1.0 gave zeros). A descriptor it queued is lost
========================================================================================================  ===========================================================
