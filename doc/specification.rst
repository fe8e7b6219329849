Illinois-BDM specification
==========================

Illinois-BDM takes one burst as it arrives in two overlapping beams, finds the
beam-B copy against beam A in delay, frequency and phase, and sends the
maximal-ratio combination of the two beams to the decoder. It is one hardened
block, ``bdm``, in IHP SG13G2 with eight two-port SRAMs. Release 3.0 runs
``clk_core`` at 150 MHz, and release 2.0 at 120 MHz.
The ports, registers and handshakes that you see from outside are given in
the interface specification. This document gives the function, the number
formats, the units and their pipelines, the clocks and resets, and the
floorplan.

Data flow
---------

Each beam arrives on its own 32-bit sample port (I in bits 15:0, Q in bits
31:16, both signed 16-bit) on ``clk_smp``. A start marker opens a burst of
1,024 samples, which is written into a bank of that beam's sample buffer.
Beam A's bank and beam B's bank of one burst form a bank pair, and there are
two bank pairs (ping and pong). Once both beams of a pair are full, the pair
is handed to the ``clk_core`` side.

On ``clk_core`` the sequencer takes the next descriptor from the host and
runs four steps on the pair:

1. Search. Beam A's unique word (its first 128 samples) is correlated against
   beam B over 64 lags and 4 frequency bins, on samples rounded to 6 bits.
2. Peak. The largest magnitude gives the lag, the bin and the phase.
3. Fine frequency and estimates. A pilot pass over 128 samples of both beams
   measures the remaining frequency error. The amplitudes, weights and SNR
   are computed from beam A's power, the magnitude of the correlation peak
   and each beam's noise power.
4. Combine. The 1,024 samples of beam A and the aligned, derotated samples of
   beam B are weighted, summed and sent to the decoder port.

The per-burst estimates are then returned to the host as a result record, and
the bank pair is released to capture.

Number formats
--------------

All arithmetic is on two's-complement integers. The following operators are
used throughout, and the reference model implements exactly these.

==================  ================================================================
Operator            Definition
==================  ================================================================
``rnd(x, k)``       ``(x + 2**(k-1)) >> k`` with an arithmetic shift (round half up)
``sat(x, w)``       ``x`` clipped to the signed ``w``-bit range
``usat(x, w)``      ``x`` clipped to ``[0, 2**w - 1]``
``x6``              ``sat(rnd(x16, 10), 6)`` for each of I and Q
``x12``             ``sat(rnd(x16, 4), 12)`` for each of I and Q
``|x|^2``           ``re*re + im*im`` of ``x12``, unsigned
==================  ================================================================

Phases are unsigned 16-bit numbers, with 65,536 units to a full cycle. A
phase increment is the same unit per sample.

Sine tables
~~~~~~~~~~~

Two tables are used. Values are ``floor(A * cos(2*pi*i/N) + 0.5)`` and
likewise for sine.

=============  =====  =====  ===============  ============================
Table          N      A      Index            Used by
=============  =====  =====  ===============  ============================
``TABLE8``     256    127    ``phase[15:8]``  rotator
``TABLE10``    1024   511    ``phase[15:6]``  aligner (pilot and combine)
=============  =====  =====  ===============  ============================

Frequency bins
~~~~~~~~~~~~~~

Bin ``k`` (0 to 3) has the phase increment ``inc_k = (2*k - 3) * 128`` (mod
65,536), that is -3/512, -1/512, +1/512 and +3/512 cycle per sample. The bins
are 1/256 cycle per sample apart and cover +-1/128 cycle per sample. A
frequency offset between bins is corrected by the pilot pass (see Aligner).

Capture
-------

``bdm_capture`` (one per beam, ``clk_smp``) registers its sample port. A
sample is taken on each cycle in which ``valid`` is high. A start is a sample
whose ``start`` bit is high. The bank allocator decides what a start means
(see Bank control): it opens a capture into a bank, opens a dropped burst
(counted but not written), or is ignored.

A capture writes exactly 1,024 valid samples, starting with the start sample,
into the given bank at indices 0 to 1,023. A dropped burst counts the same
1,024 samples without writing them. While a beam counts a burst, real or
dropped, further starts in that beam are ignored.

Noise tracker
~~~~~~~~~~~~~

Each capture unit accumulates ``|x12|^2`` over valid samples that are not part
of a burst in its beam. After every 256 such samples the noise estimate is
updated to ``sum >> 8`` (24 bits, unsigned) and the sum restarts. The estimate
is therefore the mean power over the latest complete group of 256 samples
received outside a burst. Its reset value is 0. The estimate at the start of a
burst travels with that burst.

Bank control
------------

``bdm_bank_control`` (``clk_smp``) is the one bank allocator for both beams.
It holds, for each of the two bank pairs, whether the pair is free, and it
numbers bursts with an 8-bit counter that starts at 0 after reset.

A start in either beam, while no burst is open, opens a burst. A burst stays
open through the cycle of its last sample, and a start that does not join the
open burst is ignored. The new burst takes the next burst number and claims
the lowest free pair. If no pair is free, or
``CONTROL.ENABLE`` is low, or the event queue has no free entry, the start
is handled as follows. An entry of the event queue is taken from the cycle in
which the burst that writes it ends.

==========================================  ==========================================
Condition at the first start                Outcome
==========================================  ==========================================
``ENABLE`` low                              Ignored. No number is taken.
Event queue full                            Ignored. No number is taken.
No pair free                                Dropped burst. A number is taken.
Otherwise                                   Capture into the lowest free pair.
==========================================  ==========================================

The other beam's start joins the open burst if it comes while the first beam
has counted fewer than 64 samples of the burst. If both starts come on the
same valid cycle they join with a difference of 0. If the other beam's start
does not come within 64 samples, that beam is marked missing for this burst,
and its starts are ignored until the open burst ends. The start difference
``s`` (signed 8 bits) is the number of valid samples that beam A had counted
when beam B started (positive when B starts later). When beam B starts first,
``s`` is minus the number of samples that beam B had counted when beam A
started.

A burst ends when every beam that joined it has counted its 1,024 samples.
The allocator then writes one event into the event queue to ``clk_core``:

==============  =====  =========================================================
Field           Bits   Meaning
==============  =====  =========================================================
``number``      8      Burst number
``status``      2      0 captured, 1 dropped (also when a beam is missing), 2 beam A missing, 3 beam B missing
``pair``        1      Bank pair (0 for a dropped burst)
``offset``      8      Start difference ``s``, signed (0 unless both joined)
``noise_a``     24     Beam A noise estimate at its start (0 if missing)
``noise_b``     24     Beam B noise estimate at its start (0 if missing)
==============  =====  =========================================================

Events are written in burst-number order, because bursts do not overlap. A
pair that was claimed stays claimed until ``clk_core`` releases it by a
release toggle, whatever the event's status.

Sample buffers
--------------

``bdm_sample_buffer`` (one per beam) holds four ``bdm_sram_2p`` macros, two
for each bank pair ``p`` (ping 0, pong 1). The two macros of a pair are
interleaved by index parity: ``u_sram_pP_even`` holds the even indices and
``u_sram_pP_odd`` the odd ones, each at address ``index[9:1]``. Port A writes
on ``clk_smp`` and port B reads on ``clk_core``.

At the slow corner the macro needs 7.04 ns from ``B_CLK`` to ``B_DOUT``,
more than the 6.667 ns period, so each read is given two cycles. A reader
presents a request (``read_en``, ``read_pair``, ``read_index``) and gets the
32-bit sample on ``read_data`` with ``read_valid`` exactly five cycles after
the edge that launched the request. The request passes these stages:

====  ==================================  ===============================================================
Edge  Register                            Action
====  ==================================  ===============================================================
0     The reader's request register       The request is presented to the buffer.
1     ``read_enable_q``, ``read_addr_q``  The request is taken, and only the addressed macro is enabled.
2     Macro (``B_CLK``)                   The macro is read. Its word settles during the next two cycles.
3     ``read_settle_q``                   Nothing is captured, and the macro is not read on this edge.
4     ``read_capture_q[m]``               The word is loaded, because ``capture_enable[m]`` is high.
5     ``read_data``, ``read_valid``       The bank mux output is registered for the wire to the readers.
====  ==================================  ===============================================================

Each ``read_capture_q`` register loads on exactly the second edge after its
macro's read edge and holds its word on every other edge. Its load enable
``capture_enable`` is a data enable, and the registers stay on their ungated
clock leaves of the ``read_capture`` group. The functional SDC gives the path
from each macro's ``B_CLK`` to its own capture registers two cycles for setup
and one for hold.

A macro is never read on two consecutive edges. The buffer raises
``read_wait`` when the presented index falls in the macro that is read on
the coming edge (``read_enable_q`` of that macro is high). It then takes no
request, and the reader must hold its request unchanged for the next cycle,
when it is always taken. ``read_wait`` depends only on ``read_pair``,
``read_index`` and ``read_enable_q``, not on ``read_en``. The aligner reads
both buffers in one cycle and holds both requests while either buffer waits,
and the top level offers each of its requests to its buffer only while the
other buffer does not wait, so that a pair of reads is taken together.

A run of consecutive indices alternates between the two macros of a pair,
so it is never held. A wait can only occur where a run starts on the cycle
after a read of the same parity. No reader starts a run that way. The
rotator's run of samples 0 to 127 follows the previous pass's sample 127,
which is odd. Each correlator pass starts after a cycle without a read, and
the aligner starts its pilot and its stream long after the previous reads of
either buffer. The readers therefore never wait, and the five-cycle latency
adds one cycle to the search and one to the stream of each pair. The one
cycle that it adds to the pilot is hidden by the estimates, which run beside
it and take longer. The aligner's read loop, from issue to pop, takes 7
cycles against the 8 entries of its queue, so the stream still takes one
sample a cycle.

``tests/proof/run.sh`` proves on ``bdm_sample_buffer`` by k-induction, from
any inputs and resets of either side, that each ``read_capture_q`` register
loads its macro's word on exactly the second edge after the macro's read
edge and on no other edge, that ``capture_enable`` is high exactly before
that edge, that no macro is read on two consecutive edges, and that a request
is taken exactly when ``read_wait`` is low. The proof leaves the macro's
outputs free. Simulation uses the project's model of the macro
(``tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v``), which drives the inverted
word on ``B_DOUT`` from a read edge until the next ``B_CLK`` edge. The kit's
model puts the word out at the read edge, so a capture one edge early would
pass every simulation with it.

The wrapper ``bdm_sram_2p`` ties ``A_DLY`` and ``B_DLY`` to 1, the BIST inputs
inactive and the bit masks to all ones, and holds both memory enables low while
``test_mode`` is high.

A bank pair is owned by capture until its event is written, and by
``clk_core`` from the event until its release, so no bank is read while it is
written.

Sequencer
---------

``bdm_sequencer`` (``clk_core``) takes events and descriptors in order, one
descriptor for each event. A descriptor holds the search base ``base``
(signed 12 bits), the true beam-to-beam delay of the first lag to search.
For each event it waits until a descriptor is also present, pops both and
acts on the status:

==================  ==================================================================
Event status        Action
==================  ==================================================================
captured            Window check, search, peak, pilot, estimates, combine, result
dropped             Result with status DROPPED
beam A missing      Result with status MISSING_A, pair released
beam B missing      Result with status MISSING_B, pair released
==================  ==================================================================

The bank lag of the first lane is ``lag_low = base - s``. The window check
fails when ``lag_low`` lies outside -64 to 832. The sequencer then returns a
result with status WINDOW_ERROR and releases the pair. Otherwise all reads of
the search lie within -64 to 1,022, and a read below 0 gives a zero sample.

The sequencer counts the cycles from popping the event to writing the
result, and returns the count (saturated to 16 bits) in an OK result. It
waits while the result queue is full. The pair is released on the next
cycle, so a pair takes one cycle more than its count. The throughput figure
is the time from popping the event to releasing the pair, which the
testbench measures at the ports and holds to the count plus one.

Search
------

The search covers bank lags ``L = lag_low`` to ``lag_low + 63`` and bins 0 to
3, and computes for each

``C(L, k) = sum over n = 0..127 of B6[n + L] * conj(ref_k[n])``

where ``B6[i]`` is beam B's sample at bank index ``i`` as ``x6`` (0 outside 0
to 1,023) and ``ref_k[n]`` is beam A's sample ``n`` rotated by bin ``k``.

Rotator
~~~~~~~

``bdm_rotator`` reads beam A's samples 0 to 127 once per pass and forms, for
``a = A6[n]``, ``phase = (inc_k * n) mod 65536`` and ``(c, s)`` from
``TABLE8``:

| ``ref_re = rnd(a_re*c - a_im*s, 7)``
| ``ref_im = rnd(a_im*c + a_re*s, 7)``

so the reference is ``A * exp(+j*phase)``, in 8-bit signed values. The phase
of each pass starts at 0. The NCO phase register is a one-cycle loop.

Correlator
~~~~~~~~~~

``bdm_correlator`` has ``LAGS`` lanes (``LAGS`` = 8). A pass covers one lag
block ``L0`` to ``L0 + LAGS - 1`` and one bin. Lane ``j`` forms

| ``p_re = b_re*r_re + b_im*r_im``
| ``p_im = b_im*r_re - b_re*r_im``

with ``b = B6[n + L0 + j]`` and ``r = ref_k[n]``, and adds it into a 22-bit
signed accumulator (a one-cycle loop). The lanes take beam B from a window
register of ``LAGS`` samples that shifts by one sample each cycle, fed by one
beam-B read a cycle from ``L0 + LAGS`` onward. The four bins are the inner
loop over one lag block: the block's opening window (samples ``L0`` to ``L0 +
LAGS - 1``) is saved once and reloaded for each bin, and the next block's
opening window is copied from the stream in the first ``LAGS`` cycles of the
pass. Only the first block of a burst costs ``LAGS`` extra reads. The order
of passes is lag block 0 to ``64 / LAGS - 1`` (outer) and bin 0 to 3 (inner).

At the end of each pass the ``LAGS`` accumulators are copied to a holding
register for the peak search, so the next pass starts at once.

Peak search
~~~~~~~~~~~

``bdm_peak_search`` forms ``|C|^2 = C_re^2 + C_im^2`` (unsigned) for every
lane of every pass on one shared pipelined unit, and keeps the largest. A
value replaces the kept one only when it is strictly larger, so among equal
values the first in the order (pass, then lane 0 to ``LAGS - 1``) wins. It
keeps ``C``, ``L`` and ``k`` of the peak.

During the first pass it also sums beam A's unique-word power ``P_A = sum over
n = 0..127 of |A12[n]|^2`` (31 bits, unsigned).

After the last pass the kept ``C`` goes through the CORDIC, which gives the
phase ``phi = angle(C)`` (16 bits).

CORDIC
~~~~~~

``bdm_cordic`` (parameter ``WIDTH``, the signed width of its inputs) is a
vectoring CORDIC of 16 iterations, each over two cycles (shift, then add),
so its result is ready 43 cycles after the start. For an input ``(x, y)``:

1. If ``x < 0``, set ``x = -x``, ``y = -y`` and ``z = 32768``. Otherwise
   ``z = 0``. Internal values are ``WIDTH + 2`` bits wide.
2. For ``i`` = 0 to 15: if ``y >= 0``, then ``x = x + (y >> i)``, ``y = y - (x
   >> i)`` and ``z = z + ATAN[i]``; otherwise ``x = x - (y >> i)``, ``y = y + (x
   >> i)`` and ``z = z - ATAN[i]``. Both updates use the old ``x`` and ``y``, and
   the shifts are arithmetic.
3. The angle is ``z mod 65536``, and the magnitude is ``(x * 39797) >> 16``
   (``39797 / 65536`` is about ``1 / 1.64676``). An input of (0, 0) gives the
   angle 0 and the magnitude 0, and the unit flags it from the start on
   ``zero_input``.

``ATAN[i] = floor(atan(2**-i) * 65536 / (2*pi) + 0.5)``, so ``ATAN[0]`` is
8192.

Aligner
-------

``bdm_aligner`` reads beam B at the found lag ``L``, rounds it to 12 bits and
derotates it. It runs a pilot pass, then the combine stream.

Pilot pass
~~~~~~~~~~

The pilot covers the 128 samples from ``n0 = max(0, -L)``, so that beam B
lies inside its bank for every one of them. For ``n`` = ``n0`` to ``n0 +
127``, with ``b = B12[n + L]``, ``a = A12[n]``, ``phase = (inc_k * n) mod
65536`` and ``(c, s)`` from ``TABLE10``:

| ``d_re = rnd(b_re*c + b_im*s, 9)``
| ``d_im = rnd(b_im*c - b_re*s, 9)``
| ``p = d * conj(a)``, that is ``p_re = d_re*a_re + d_im*a_im`` and ``p_im =
  d_im*a_re - d_re*a_im``

``z1`` is the sum of ``p`` over ``n`` = ``n0`` to ``n0 + 63`` and ``z2``
over ``n0 + 64`` to ``n0 + 127`` (each 32 bits, signed). The CORDIC (``WIDTH``
= 32) gives ``phi1 = angle(z1)`` and ``phi2 = angle(z2)``. Then

| ``delta = phi2 - phi1``, taken as signed 16 bits
| ``inc_fine = delta >> 6`` (arithmetic, signed 16 bits)
| ``theta0 = (phi1 - (n0 + 32) * inc_fine) mod 65536``
| ``inc = (inc_k + inc_fine) mod 65536``

Where ``z1`` or ``z2`` is 0, the pilot can't measure a frequency.
``inc_fine`` is then 0 and ``theta0`` is ``angle(z1 + z2)``.

The pilot removes the frequency error left between bins. A residual of half
a bin (1/512 cycle per sample) would otherwise turn the phase of beam B by
two cycles over the burst, and the beams would cancel in parts of it.

Combine stream
~~~~~~~~~~~~~~

The stream covers ``n`` = 0 to 1,023 in 16 segments of 64 symbols. The NCO
starts with ``phase = theta0`` and the increment ``inc`` of the pilot, and
adds ``inc`` after every symbol. For each ``n``, with ``(c, s)`` from
``TABLE10`` at the current phase, the aligner reads ``A12[n]`` and, where ``0
<= n + L <= 1023``, ``b = B12[n + L]`` and derotates it:

| ``B'_re = rnd(b_re*c + b_im*s, 9)``
| ``B'_im = rnd(b_im*c - b_re*s, 9)``

(13 bits, signed). Where ``n + L`` lies outside the bank, nothing is read and
the symbol is marked as beam A alone. The aligner passes ``A12[n]``,
``B'[n]`` and the mark to the combiner, and stalls when the combiner is not
ready.

Phase tracking
~~~~~~~~~~~~~~

The pilot sees only 128 samples, so at low SNR its frequency error can still
turn beam B by a large angle over 1,024 samples. The aligner therefore tracks
the phase of beam B against beam A during the stream. For every symbol where
beam B is present it forms ``p = B' * conj(a)`` as in the pilot, and sums it
over each segment ``m`` into ``zs_m`` (32 bits, signed). The CORDIC gives
``e_m = angle(zs_m)`` as signed 16 bits. At the first symbol of segment ``m``
(for ``m`` from 2 on), before that symbol's phase is used, the correction
from segment ``m - 2`` is applied:

| ``phase = (phase + (e_(m-2) >> KP)) mod 65536``
| ``inc = (inc + (e_(m-2) >> KI)) mod 65536``

with arithmetic shifts, ``KP`` = 1 and ``KI`` = 10. The two-segment delay
leaves the CORDIC a whole segment to finish while the next one streams.

Estimates
---------

``bdm_combiner`` computes the estimates once per burst on one shared
sequential divider (40-bit dividend, 25-bit divisor, unsigned, quotient
``floor``), a sequential integer square root and a sequential multiplier.
With ``N_A`` and ``N_B`` the noise estimates of the event, ``P_A`` beam A's
unique-word power, ``|C|`` the CORDIC magnitude of the peak's ``C`` (21 bits)
and ``L`` the peak's bank lag:

=============  ========================================================================  ======
Figure         Definition                                                                Bits
=============  ========================================================================  ======
``mean_a``     ``P_A >> 7``                                                              24
``amp_a``      ``floor(sqrt(max(mean_a - N_A, 0)))``                                     12
``r_a``        ``floor(sqrt(mean_a))``                                                   12
``m``          ``128 + min(L, 0)``, the products of ``C`` that lie in the bank           8
``amp_b``      ``usat((|C| << 12) / max(m * r_a, 1), 12)``                               12
``w_a``        ``usat((amp_a << 16) / max(N_A, 1), 24)``                                 24
``w_b``        ``usat((amp_b << 16) / max(N_B, 1), 24)``                                 24
``weight_a``   32768 if ``w_a + w_b`` is 0, else ``((w_a << 15) / (w_a + w_b))``         16
``weight_b``   ``32768 - weight_a``                                                      16
``snr_a``      ``usat((amp_a * amp_a << 8) / max(N_A, 1), 16)``                          16
``snr_b``      ``usat((amp_b * amp_b << 8) / max(N_B, 1), 16)``                          16
``snr``        ``usat(snr_a + snr_b, 16)``, unsigned with 8 fraction bits                16
=============  ========================================================================  ======

``amp_a`` is beam A's amplitude, taken from its unique-word power less its
noise. ``amp_b`` is beam B's amplitude at the correlation peak: ``|C|``
divided by the number of products ``m`` and by beam A's rms ``r_a``, with
``<< 12`` for the 6-bit samples of the search against the 12-bit samples of
``r_a``. Where the window holds beam B's copy and beam A is strong, ``amp_b``
is beam B's amplitude. Where nothing in the window correlates with beam A,
``|C|`` is a peak of noise, and ``amp_b`` and beam B's weight stay small.
``r_a`` includes beam A's noise, so a weak beam A does not set ``amp_b`` to 0
and beam B keeps its weight. At a negative bank lag ``C`` sums only the ``m``
products whose beam-B sample lies in the bank, and ``m`` counts them. A
dividend that exceeds 40 bits is never formed, because every operand above
fits.

Combiner
--------

For each symbol, separately for I and Q:

| ``y = sat(rnd(weight_a * a + weight_b * b, 11), 16)`` where beam B is present
| ``y = sat(a * 16, 16)`` where the symbol is beam A alone

with ``a = A12[n]`` and ``b = B'[n]``. Symbol 0 carries ``dec_first`` and
symbol 1,023 ``dec_last``. Every symbol carries the burst's ``snr``. The
output goes through a skid buffer to the ``dec_*`` port, which follows a
valid/ready handshake. The combiner counts the symbols that are beam A alone.

Result
------

The sequencer writes one result record for each event into the result queue
(eight 32-bit words; the interface specification gives the layout). For a
status other than OK only the burst number, status, start difference and
noise estimates are filled, and every other field is 0.

Throughput
----------

A burst pair takes 5,557 core cycles in release 3.0 (5,524 in release 2.0),
from the pop of its event to the release of its pair, against the limit of
5,600. The steps on that path follow one another as in the cycle ledger
below, measured on the workload run of the testbench. The pilot pass starts
with the estimates, and its reads and two CORDIC runs end well before them,
which keeps the pilot off the path. Only the search depends on ``LAGS``, so
by the ledger a pair takes 3,533 cycles with ``LAGS`` = 16 and 9,641 with
``LAGS`` = 4, which misses the limit.

=========================  ===========  ===========  =====  ===============================================
Step                       Release 2.0  Release 3.0  Added  Reason
=========================  ===========  ===========  =====  ===============================================
Window check               2            2            0
Search                     4,112        4,114        2      32 passes of 128 cycles and the lanes' fill
                                                            and drain, one cycle longer for the five-cycle
                                                            read and one for the lanes' product stage
Peak                       64           64           0      Squarer on the last dump (21), CORDIC (43)
Estimates                  303          333          30     Release 2.0 takes a root, six divisions of 42
                                                            and two squares of 18. Release 3.0 takes the
                                                            same, with the root of ``mean_a`` (12) and the
                                                            product ``m * r_a`` (18) ahead of the ``amp_b``
                                                            division, each a one-cycle loop. The
                                                            ``weight_a`` division takes one cycle instead
                                                            of 42 when ``w_a + w_b`` is 0, so the pair is
                                                            then 41 cycles shorter
Stream start               1            1            0
Combine stream             1,040        1,041        1      1,024 symbols and the read, queue and pipeline
                                                            latency, one cycle longer for the five-cycle read
Result and release         2            2            0
Total                      5,524        5,557        33
=========================  ===========  ===========  =====  ===============================================

The interleaved read never waits on these paths: every run of consecutive
indices alternates between the two macros of a pair, and each run starts
at least a cycle after the last read of the macro that it begins in. The
loops cut for 6.667 ns (the divider and square-root steps, the CORDIC) keep
one cycle an iteration. The pilot's zero test of ``z1`` and ``z2`` is taken
from the CORDIC's own start register instead of a 64-bit compare, which
keeps the same result and timing. The pilot pass is two cycles later, which
stays hidden beside the estimates.

A register that you add inside an iterative unit is charged once for each
of its iterations on this path. One in the divider step, for example, adds
40 cycles to each of the six divisions. A stage in the correlator lanes
costs one cycle per search, because the passes follow one another without a
gap, and a stage in a feed-forward pipeline of the peak or the stream costs
one cycle.

Two limits stand beside the ledger. The tracking CORDIC must finish within
55 cycles of its start (43 now), or every segment boundary of the stream
stalls. The aligner's read loop, from issue to pop, must stay within 7
cycles unless its queue is made deeper, and takes exactly 7 with the
five-cycle read.

Clocks and crossings
--------------------

=============  =========  ==============================================
Clock          Period     Source
=============  =========  ==============================================
``clk_core``   6.667 ns   Chip PLL, 150 MHz (8.333 ns in release 2.0)
``clk_smp``    16.666 ns  Channelizer, no known phase to ``clk_core``
``hclk``       20.0 ns    Fabric clock, asynchronous
=============  =========  ==============================================

The three clocks are asynchronous to each other.

===================  ============  ===============================================
From                 To            Scheme
===================  ============  ===============================================
``clk_smp``          ``clk_core``  Event queue (``bdm_async_fifo``, Gray pointers)
``clk_core``         ``clk_smp``   Release toggles, one per pair (``bdm_sync``)
``hclk``             ``clk_core``  Descriptor queue (``bdm_async_fifo``)
``clk_core``         ``hclk``      Result queue (``bdm_async_fifo``)
``hclk``             ``clk_smp``   ``CONTROL.ENABLE`` (``bdm_sync``, quasi-static)
``clk_smp``          ``clk_core``  Sample data through the SRAM (ownership above)
every domain         every other   Reset requests (``bdm_sync``, see Resets)
===================  ============  ===============================================

Each queue is four entries deep. Its storage registers are written in the
writing domain and read in the reading domain through a mux selected by the
reading domain's own pointer, which only moves once the synchronized Gray
write pointer shows the entry. The storage registers have no reset, since
the pointers alone mark which words hold entries.

Resets
------

Each clock has its own reset input: ``rst_core_n``, ``rst_smp_n`` and
``hresetn``. Any one of them resets the whole block except the AHB bus
interface, because every crossing has state at both ends:

1. The domain's own reset asserts its logic asynchronously through its reset
   synchronizer (``bdm_reset_sync``).
2. Each other domain sees the reset through a two-stage ``bdm_sync`` of that
   reset input and asserts its own logic reset on its next edges, through the
   same reset synchronizer. The assertion is therefore synchronous in every
   domain that is not itself in reset, and no register of a running domain
   changes between edges.
3. Every domain releases its logic reset two edges after all three reset
   inputs are high and synchronized.

The AHB bus interface (the response registers and ``STATUS.RESET_SEEN``)
follows ``hresetn`` alone and is reset by it directly, without a
synchronizer. The AHB protocol releases ``hresetn`` just after a rising edge
of ``hclk``, and the functional constraints time that release, so the
interface answers a transfer sampled on the first ``hclk`` edge after it.
While the block's logic is in reset, that interface answers every transfer
to the queues with an ERROR response, so no transfer is accepted while the
logic behind it is in reset. In ``test_mode`` every reset synchronizer passes
its own reset input through.

A fall of ``rst_core_n`` or ``rst_smp_n`` reaches the AHB side through a
two-stage synchronizer, so the interface goes on answering as before for a
short window. Counting from the first rising ``hclk`` edge after the fall, a
transfer sampled on edges 1 and 2 is answered as before the reset, one on
edge 3 is answered either way, and from edge 4 on ``IN_RESET`` is set and
the queues answer ERROR. A ``RESULT`` read in the window returns the record
as it was queued, because the reset clears the queue's pointers but not its
words. Release 1.0 cleared the words with the writing domain's reset and
answered such a read with zeros, and release 1.1 corrects this (R5-1 in the
design review). A descriptor or pop accepted in the window is lost
with the queues, and ``STATUS.RESET_SEEN`` tells the host so. ``ahb_irq``
falls on the first ``hclk`` edge after ``IN_RESET`` rises and stays low
while the logic is in reset, so it never rises for a result that the reset
has cleared.

A reset of any domain therefore drops the pair in flight, empties all three
queues, frees both pairs and restarts the burst numbers at 0. The sample ports
ignore samples, and the decoder port holds ``dec_valid`` low, while their
logic is in reset.

Each reset input must be held low for at least 80 ns, four cycles of
``hclk``, the slowest clock, so that every other domain's synchronizer sees it.
All three clocks must run while any reset input is low and for at least 5
cycles of each clock after the last reset input rises, and the logic leaves
reset within those 5 cycles. Outside these windows any clock may stop.
Nothing is lost, and each crossing completes on its receiving clock's next
edges. A reset reaches another domain only on that
domain's own edges: two for the stages of the peer synchronizer, one more
when its first stage goes metastable, and two for the reset synchronizer. A
domain whose clock is stopped misses a reset of another domain, and its end
of each crossing then delivers stale pointers and toggles when its clock
restarts.

Each reset input is timed as data of the domains that it crosses into, each
crossing bounded to one period of the receiving clock (6.667 ns into
``clk_core``). The source of a reset outside the block is a register of its
own clock, and its budget is a fifth of that clock's period: 1.333 ns for
``rst_core_n``, 3.333 ns for ``rst_smp_n`` and 4.0 ns for ``hresetn``. The
input delay counts from the mean arrival of the source's clock, so little of
the bound is left for the route into ``clk_core``. The two first stages that
sample ``hresetn`` and ``rst_smp_n`` in ``clk_core``
(``u_sync_core_from_hclk.stage[0]`` and ``u_sync_core_from_smp.stage[0]``)
are therefore placed beside their pins, each driven by a buffer of its own
on the pin's net, ahead of the input buffer and of any cell that hold repair
adds for the other domains.

Clock gating
------------

Every register bank that is idle for part of each burst pair is clocked
through a ``bdm_clock_gate`` (``sg13g2_slgcp_1``) of its own, whose test
enable is ``scan_en``, so every gate is open in the shift mode. An enable is
formed from registers of its unit or of the sequencer (a start pulse, a
busy or valid flag, a state), never from sample data. It is high in the
cycle before every edge on which a register behind the gate must change,
which includes the edge that clears a one-cycle pulse or a write enable and
the edge that acts on a start pulse. A pipeline stage that holds no sample
keeps its last contents while its gate is closed, where release 1.1 loaded
idle values, and nothing reads a stage whose valid flag is low. The ports
therefore show exactly what release 1.1 shows, on every edge.

The table gives each bank with its gate instance, the terms of its enable,
the register bits behind it and how often it is open on the workload run.
For ``clk_core`` the share is of the 5,524 cycles of a pair in release 2.0. For
``clk_smp`` it is of the 3,072 sample cycles in which one burst pair
arrives at the rated load. Release 1.1 had only the correlator and queue
gates.

.. list-table::
   :header-rows: 1
   :widths: 30 34 18 8 10

   * - Bank (gate)
     - Enable
     - On
     - Bits
     - Share
   * - Rotator (``u_rotator.u_pass_clock_gate``)
     - ``pass_start``, ``a_read_en``, ``arrive_enable``, ``sample_valid``, ``ref_valid``
     - From a pass start until its last sample leaves
     - 257
     - 74%
   * - Correlator lanes (``u_correlator.u_lane_clock_gate``)
     - ``busy``
     - Search
     - 716
     - 74%
   * - Correlator holding register (``u_correlator.u_hold_clock_gate``)
     - ``hold_capture``
     - End of each pass
     - 367
     - 0.6%
   * - Correlator saved window (``u_correlator.u_saved_clock_gate``)
     - ``saved_capture``
     - Saving a lag block's opening window
     - 96
     - 0.2%
   * - Peak squarer and kept peak (``u_peak_search.u_squarer_clock_gate``)
     - ``dump_valid``, ``scanning``, the valid flags of the squarer stages, ``cordic_start``
     - From a dump until its squares have drained
     - 361
     - 12%
   * - Unique-word power sum (``u_peak_search.u_power_clock_gate``)
     - ``a_power_valid`` while the count runs, ``peak_valid``
     - First pass, and the peak
     - 39
     - 2.3%
   * - Peak CORDIC (``u_peak_search.u_cordic.u_clock_gate``)
     - ``start``, a phase other than idle, ``done``
     - From the start until ``done`` falls
     - 212
     - 0.8%
   * - Aligner pipeline and control (``u_aligner.u_pipe_clock_gate``)
     - ``pilot_start``, ``stream_start``, ``pilot_active``, ``streaming``, ``valid_6``, ``valid_7``, ``cordic_start``
     - Pilot, and stream until three cycles after its last symbol
     - 867
     - 22%
   * - Aligner pilot results (``u_aligner.u_result_clock_gate``)
     - ``pilot_start``, ``cordic_done`` while ``pilot_active``, ``pilot_finish``
     - On those pulses
     - 51
     - 4 cycles
   * - Aligner queue entry ``i``, 8 banks (``u_aligner.g_entry[i].u_entry_clock_gate``)
     - ``arrival`` into entry ``i``
     - Writing the entry
     - 49 each
     - 2.6% each
   * - Aligner CORDIC (``u_aligner.u_cordic.u_clock_gate``)
     - ``start``, a phase other than idle, ``done``
     - Two pilot halves and 16 segments
     - 178
     - 14%
   * - Combiner estimates (``u_combiner.u_estimate_clock_gate``)
     - ``estimate_start``, a step other than ``STEP_IDLE``, ``estimate_done``
     - From ``estimate_start`` until ``estimate_done`` falls
     - 279
     - 5.5%
   * - Combiner symbol pipeline and decoder port (``u_combiner.u_pipe_clock_gate``)
     - ``estimate_start``, ``symbol_valid``, ``valid_1`` to ``valid_3``, ``skid_valid``, ``dec_valid``, ``stream_done``
     - Stream, and while the decoder holds a symbol
     - 272
     - 19%
   * - Sequencer event fields (``u_sequencer.u_event_clock_gate``)
     - ``take``
     - Taking an event and its descriptor
     - 78
     - 1 cycle
   * - Sequencer result record (``u_sequencer.u_result_clock_gate``)
     - ``STATE_WRITE``
     - Writing the result
     - 256
     - 1 cycle
   * - Result queue word ``i``, 4 banks (``u_ahb_regs.u_result_fifo.g_word[i].u_gate``)
     - A write into word ``i``
     - Writing the result
     - 256 each
     - 1 cycle in 4 pairs
   * - Capture noise tracker, 2 banks (``u_capture_a.u_noise_clock_gate``, ``u_capture_b.u_noise_clock_gate``)
     - ``noise_take``, ``round_valid_q``, ``square_valid_q``
     - Valid samples outside a burst, and two cycles after
     - 136 each
     - 63%
   * - Capture write port, 2 banks (``u_capture_a.u_write_clock_gate``, ``u_capture_b.u_write_clock_gate``)
     - ``taking``, ``write_en_q``
     - The beam's burst, and one cycle after
     - 44 each
     - 33%
   * - Buffer write registers of pair ``p``, 4 banks (``u_buffer_a.g_write[p].u_write_clock_gate``, ``u_buffer_b.g_write[p].u_write_clock_gate``)
     - A write into pair ``p``, ``write_half_en_q``
     - A burst into the pair, and one cycle after
     - 43 each
     - 17% each
   * - Bank events and noise estimates (``u_bank_control.u_event_clock_gate``)
     - ``burst_end``, ``a_burst_done``, ``b_burst_done``
     - The end of each beam's burst
     - 115
     - 2 cycles a burst
   * - Event queue word ``i``, 4 banks (``u_event_fifo.g_word[i].u_gate``)
     - A write into word ``i``
     - Writing the event
     - 67 each
     - 1 cycle in 4 bursts
   * - Descriptor queue word ``i``, 4 banks on ``hclk`` (``u_ahb_regs.u_desc_fifo.g_word[i].u_gate``)
     - A write into word ``i``
     - Writing a descriptor
     - 12 each
     - 1 cycle in 4 descriptors

Of the 7,162 register bits, 6,408 are behind these 43 gates. The other 754
stay on their free-running clocks: 517 on ``clk_core``, 159 on ``clk_smp``
and 78 on ``hclk``. They are the sample buffers' read sides, the control of
the correlator, the sequencer's state and counters, ``pilot_done``, the
queue pointers, the sample port registers, the AHB slave and every
synchronizer. The ``read_capture`` registers and the macros' clock pins are
never gated, because they belong to the skew schedule below and their
branch has no room for a gate's delay. The rest of a buffer's read side is
busy through the search, the pilot and the stream, which leaves too little
idle time to pay for a gate. ``scripts/clock_gate_bits.py`` counts the bits
behind each gate from the elaborated RTL.

A gate acts on the clock alone, so a reset clears a gated bank at once,
whether its gate is open or not. Every enable is formed in the reset domain
of the registers behind it and is low once that reset has acted, so a reset
in mid-operation leaves no bank partly updated. ``CONTROL.ENABLE`` decides
only whether a start opens a burst, and no enable depends on it.
``make gating-check`` runs every bench run on release 1.1's RTL and on this
RTL side by side. It fails where an output differs on any edge, or where a
register differs other than in a stage that holds no sample, which
``tests/gating/qualified.txt`` lists with its valid flag.

An enable that is high more often than its bank needs changes no output, so
neither comparison can see it. The extra bench of the sign-off configuration
therefore checks every gate that release 2.0 adds against the table above.
In each cycle of a bank's idle phase, which is every cycle outside its On
column, the enable must be low while ``scan_en`` is low. The gated clock must
not rise in a cycle in which the gate is closed or the bank is idle. Each
check counts the cycles in which it was active and fails a run in which it
never was. ``make gating-idle-bad`` shows the enable check failing on a rotator
gate that is enabled on every edge.

Scan test
---------

Every register except the spare flops is a scan flop on one of eight chains,
and the chip drives ``clk_core``, ``clk_smp`` and ``hclk`` from its one test
clock of 25 MHz while ``test_mode`` is high. In ``test_mode`` every reset
synchronizer passes its reset input, and the SRAMs are disabled. A scan
test alternates two modes:

=========  ===========  =============  ======================================
Mode       ``scan_en``  ``test_mode``  Constraints
=========  ===========  =============  ======================================
Shift      1            1              ``constraints/bdm_shift.sdc``
Capture    0            1              ``constraints/bdm_capture.sdc``
=========  ===========  =============  ======================================

In capture the registers take their functional inputs, the clock gates
follow their enables, and paths between the three clocks are timed as
paths of one clock. The chip's test-clock tree sets the skew between the
three clock ports, which the block does not own. The chip must keep that
skew within 0.15 ns, and the capture constraints add it to the uncertainty
of every path between two of the clocks. The three ports lie within 877 um
of each other on the south edge, so one branch of the chip's tree can meet
this budget, and it is a quarter of the skew that the block allows itself.

The first stage of a synchronizer captures another clock's register or a
reset input as it stands at the capture edge, so its value depends on the
skew between the ports. The test program must therefore mask the captured
value of every synchronizer first stage: the 18 Gray pointer bits of the
three queues, the 2 release toggles, ``CONTROL.ENABLE`` and the 6 reset
inputs of the peer synchronizers, 27 flops in all. The capture constraints
bound these paths to one test-clock period, measured without clock latency,
and give them no hold check. ``make capture-mask`` writes the list with each
flop's chain and position (``bdm_capture_mask.csv`` in the hand-off views),
and fails where the constraints and the netlist disagree on which flops are
first stages. Every other path, the queue words that the reading clock
selects included, meets setup and hold in capture with the skew budget in.

Floorplan
---------

The block is a rectangle of 2:1 with its long edge to the south. The outline
follows from the starting utilization of 52%, taken as the standard cells
after scan replacement plus the macros over the core area at the floorplan:

==========================================  =======================
Quantity                                    Value
==========================================  =======================
Standard cells after scan replacement       873,543 um2
Eight macros (685.49 x 219.77 um each)      1,205,201 um2
Core area, the sum over 0.52 on the rows    3,997,548 um2 (52.0%)
Core (width x height, 2:1)                  2,827.68 x 1,413.72 um
Die, with a margin of 22.56 x 11.34 um      2,872.80 x 1,436.40 um
Die area                                    4,126,490 um2
==========================================  =======================

The die is exactly 2:1 as well, because chip integration reserves a 2:1
slot. The margin is three rows (11.34 um) above and below the core and 47
sites (22.56 um) either side, which keeps the core on the site and row grids
and makes the die's width exactly twice its height. The floorplan check
asserts both ratios.

Beam A's four macros form a column against the west edge and beam B's
against the east edge, flush with the north edge, which faces the pad ring.
In each column two pairs of macros face each other, their pins toward a
shared channel of 120 um, and the backs of the pairs are 20 um apart. A
column is 1,139 um high (four macros of 219.77 um, two channels and one gap),
which leaves a band of 275 um along the south edge for the capture units,
the AHB slave and the port registers. The correlator, peak search, aligner
and combiner lie between the columns, so both beams' read data have the same
short run. Each macro has a halo of 40 um, and the gap between the backs of
a pair is a hard placement blockage.

Every port is on the south edge, west to east and least significant bit
first: ``smp_a_*``, ``clk_smp`` and ``rst_smp_n``, ``smp_b_*``, the scan
ports with ``clk_core`` and ``rst_core_n`` at the middle of the edge,
``hclk``, ``hresetn`` and ``ahb_*``, then ``dec_*``. Nothing is placed on
the north and east edges. Signals route on Metal1 to Metal5.

The power grid has Metal1 rails under the rows, TopMetal1 straps (the
block's supply pins) and Metal5 stripes over the macros across their Metal4
supply pins. There is no TopMetal2 in the block, because that layer belongs
to the chip, whose TopMetal2 straps feed the block where they cross its
TopMetal1 straps.

Spare cells
~~~~~~~~~~~

From release 2.0 on, groups of spare cells let you repair a logic fault
found after tape-out by changing the metal and via masks alone. The flow
adds them after global placement and scan stitching
(``flow/spare_cells.tcl``), and detailed placement legalizes them with the
rest.

The groups lie on a grid over the standard-cell area, which is the core less
the macros, their 40 um halos and the hard blockages between the backs of
the pairs. The core is cut into equal tiles no larger than 212 um square
(150 um times the square root of two), which gives 14 by 7 tiles of 202.0 x
202.0 um, and each tile that holds standard-cell area gets one group at its
centre. No point of a tile is then more than 143 um from its centre. A tile
whose centre lies in a keep-out gets its group at the nearest place inside
the tile where a group fits, such as a channel between two macros, and the
group is dropped again if the neighbouring groups already reach every point
that it serves. Every point of the standard-cell area is within 150 um, in a
straight line, of a group's centre. The groups follow from the floorplan
alone, so every layout on this floorplan gets the same groups.

Each group holds these cells:

===================  =====  =========  ==============================================
Cell                 Count  Area       Inputs
===================  =====  =========  ==============================================
``sg13g2_nand2_1``   2      14.5 um2   Tied low
``sg13g2_nor2_1``    2      14.5 um2   Tied low
``sg13g2_inv_1``     2      10.9 um2   Tied low
``sg13g2_mux2_1``    1      18.1 um2   Tied low
``sg13g2_a21o_1``    1      12.7 um2   Tied low
``sg13g2_buf_2``     1      9.1 um2    Tied low
``sg13g2_dfrbpq_1``  1      49.0 um2   ``D``, ``RESET_B`` and ``CLK`` tied low
``sg13g2_tielo``     3      21.8 um2   Drive the 20 inputs above, at most 8 each
``sg13g2_tiehi``     1      7.3 um2    None, output left open as a constant one
Group                14     157.9 um2
===================  =====  =========  ==============================================

Every output except those of the tie-low cells is left unconnected. The
flop is held in reset and has no clock, so it is neither a clock sink nor
part of a scan chain, and it is a plain flop, so scan stitching passes it
by. A cell is named ``spare_GROUP_KIND_N`` (for example
``spare_r03c07_nand2_0``), where the group ``rRRcCC`` is the tile's row from
the south and column from the west, and a tie net ``spare_GROUP_low_N``.
Every spare cell and tie net carries ``dont_touch``, so repair and buffer
removal leave them alone. The flops and the tie net that reaches each flop
are the exception, because the clock tree builder stops on a ``dont_touch``
register. Before an ECO connects a spare, it must clear ``dont_touch`` on the
cell and on the tie net that it disconnects.

The figures below are those of release 2.0's base of record (run 32). The share is
taken of release 1.1's 1,019,598 um2 of standard cells, which leaves out
fill and antenna diodes as the hold-buffer budget does.

==============================================  ======================================
Quantity                                        Release 2.0
==============================================  ======================================
Groups                                          78
Spare cells                                     1,092
Spare cell area                                 12,313 um2 (1.21%)
Largest distance from the area to a group       145.0 um
Largest distance from a placed cell to a group  143.6 um (routed layout)
==============================================  ======================================

The floorplan check asserts the groups and their mix, that every spare input
is tied by its own group's tie cell and every output is open, that every
spare but the flops is ``dont_touch``, and that every placed cell is within
150 um of a group. It excludes the spare flops, by their name, from the rule
that every register is a scan flop.

Clock tree and skew schedule
----------------------------

At the slow corner the macro's clock-to-output is 6.56 to 6.70 ns (7.04 ns
with the 5% derate), more than the 6.667 ns period, so each macro is read in
two cycles (see Sample buffers) and its read path needs neither an early
macro clock nor a late capture. The macro's address and enable inputs still
have one cycle, with over 3 ns to spare, and its input hold is large (0.85
ns on ``B_ADDR`` and 1.0 ns on ``A_DIN`` at slow). The schedule therefore
clocks the macros early for hold alone:

================  =============================================  ========  ========  =============================================  ============================================
Group             Sinks                                          Slow      Fast      Gains the time                                 Gives it up
================  =============================================  ========  ========  =============================================  ============================================
``sram_read``     ``B_CLK`` of the 8 macros (``clk_core``)       -0.30 ns  -0.14 ns  Hold at ``B_ADDR``, ``B_MEN`` and ``B_REN``    Setup of ``B_ADDR``, ``B_MEN`` and ``B_REN``
``read_capture``  The 208 read-capture registers (``clk_core``)  0         0         Nothing: its own ungated leaves (R6-1)         Nothing
``sram_write``    ``A_CLK`` of the 8 macros (``clk_smp``)        -0.60 ns  -0.29 ns  Hold at ``A_DIN``, ``A_ADDR`` and the enables  Setup of the write paths (16.7 ns period)
================  =============================================  ========  ========  =============================================  ============================================

Release 2.0 clocked ``sram_read`` 0.60 ns early and ``read_capture`` 0.25 ns
late for its one-cycle read. In release 3.0 ``sram_read`` keeps half of that
offset for the input hold, and ``read_capture`` keeps its own leaves at no
offset, since the bank-mux stage after it has one cycle.

The ``hclk`` tree is brought in 0.35 ns before the ``clk_core`` mean, where
release 2.0 brought all three trees to one mean for the scan modes. The
input delay of ``hresetn`` counts from the mean ``hclk`` arrival, and its
crossing into ``clk_core`` is bounded to 6.667 ns without clock latency, so
its first stage has 6.667 ns less that mean, the 4.0 ns budget and the
stage's setup (0.33 ns) for its 0.15 ns path. Capture-mode hold from
``hclk`` into ``clk_core`` pays for it, about 0.16 ns at fast, where release
2.0 had 0.27 ns.

Every other sink is unscheduled. That includes the one-cycle loops (the
correlator accumulators and the NCO phases), which can't lend time, and
every port register. An offset is measured from the mean arrival at the
unscheduled registers of the same clock at the same corner. The offsets
come from buffer delay in the macro branches and the capture leaves, so the
fast offset is the slow one times 0.48, the ratio of ``sg13g2_buf_8``'s
delay at the two corners (0.168 ns at fast and 0.344 ns at slow, at 0.17 ns
input slew and 0.31 pF). Each group must lie within 150 ps of its offset at
both corners. Synthesis keeps 208 of the 256 capture bits, because the
rounding to 12 bits never reads the three low bits of I and Q.

The mean ``clk_core`` latency must lie between 1.8 ns and 2.4 ns. The
tree builder's fastest root gives about 2.2 ns on release 3.0's 5,959
sinks, and the ``sram_write`` branches of ``clk_smp``, which follows that
mean, need about 1.8 ns to reach across the die and still arrive 0.60 ns
early. Above 2.4 ns the ``hresetn`` first stage would miss its bound (the
``hclk`` mean 0.35 ns earlier, plus 4.0 ns, 0.15 ns and 0.33 ns, within
6.667 ns), and the latest sinks would near the 2.7 ns insertion-delay
limit. Skew among unscheduled sinks of each clock is at most
0.6 ns. Hold is repaired at the slow and the fast corner in both modes, and
the hold buffers must stay within 8% of the standard-cell area.

Each repair's hold margin follows the error of its parasitic estimate
against sign-off's extraction, which was measured by class of endpoint on
run 10. Both estimates read hold optimistic, by little on registers and
scan paths and by up to 0.28 ns on the SRAM write pins:

========================  ==============  ==================
Endpoints                 After the tree  After global route
========================  ==============  ==================
Registers, scan, ports    0.05 ns         0.08 ns
SRAM write pins           0.20 ns         0.30 ns
SRAM read pins            0.15 ns         0.15 ns
Event queue words         0.05 ns         0.15 ns
========================  ==============  ==================

The larger margins are a hold uncertainty on the clock pins of the class
for the repair alone. Every cell
that drives clock pins is a buffer, because a delay cell driving the macros'
clock pins gives a slow edge there and raises the macro's hold time.

The last repair is an ECO on the routed database in four stages. Each
stage is timed on the parasitics that sign-off extracts from the database
that the stage before it routed, takes all of its decisions before it
changes the netlist, and times no net after changing it. The first stage
mends slow clock edges: a clock buffer with more than 0.20 ns of slew at
the slow corner at a clock pin becomes ``sg13g2_buf_8``, and a clock gate
with more than 0.20 ns of slew at its output, which can't be resized, gets
``sg13g2_buf_8`` beside it. It also resizes or buffers the drivers of nets
over their slew or capacitance limit and shares out the loads of nets over
the fanout limit. The second stage delays early gated branches (see below),
the third repairs hold in the shift mode, and the fourth setup and hold in
the functional mode, each with a 0.05 ns margin. After each hold repair,
an endpoint that it leaves under the margin gets ``sg13g2_dlygate4sd1_1``
cells ahead of its pin, where its setup slack allows. Only the new and
resized cells are legalized, and only the nets that they touch are routed
again.

Schedule as built
~~~~~~~~~~~~~~~~~

The figures below are those of release 3.0's layout (run 48), measured with
the parasitics that sign-off extracted. ``make skew-schedule`` measures them
and writes the same table as the hand-off view ``skew_schedule.csv``. A
latency is the late arrival of the rising clock edge at a sink, with the 5%
derate of the constraints.

================  ============  =====  ======  ========  ================  =========  ========
Group             Clock         Sinks  Corner  Latency   Unscheduled mean  Offset     Planned
================  ============  =====  ======  ========  ================  =========  ========
``sram_read``     ``clk_core``  8      slow    1.732 ns  2.103 ns          -0.370 ns  -0.30 ns
\                                      fast    0.757 ns  0.921 ns          -0.165 ns  -0.14 ns
``read_capture``  ``clk_core``  208    slow    2.076 ns  2.103 ns          -0.026 ns  0
\                                      fast    0.902 ns  0.921 ns          -0.019 ns  0
``sram_write``    ``clk_smp``   8      slow    1.777 ns  2.495 ns          -0.719 ns  -0.60 ns
\                                      fast    0.784 ns  1.093 ns          -0.309 ns  -0.29 ns
================  ============  =====  ======  ========  ================  =========  ========

Every group lies within 150 ps of its offset at both corners. The farthest
is ``sram_write`` at slow, 119 ps early of -0.60 ns.

Each clock's insertion delay is its latest arrival at any sink, scheduled
groups included. Mean latency and skew are taken over its unscheduled
sinks. The ECO buffers any clock gate whose output edge is over 0.20 ns at
slow, and then delays a clock gate whose registers arrive more than 0.40 ns
before the latest unscheduled register of its clock. In run 48 it delayed
six gates of ``clk_smp``.

============  =================  ==================  ==================  ==================
Clock         Unscheduled sinks  Insertion delay     Mean latency        Skew
                                 (slow, fast)        (slow, fast)        (slow, fast)
============  =================  ==================  ==================  ==================
``clk_core``  5,970              2.312, 1.013 ns     2.103, 0.921 ns     0.444, 0.196 ns
``clk_smp``   1,077              2.713, 1.201 ns     2.495, 1.093 ns     0.471, 0.226 ns
``hclk``      132                1.934, 0.832 ns     1.883, 0.811 ns     0.083, 0.036 ns
============  =================  ==================  ==================  ==================

Parameters
----------

==========  =======  ===========================================================
Parameter   Value    Meaning
==========  =======  ===========================================================
``LAGS``    8        Lanes of the correlator, lags per pass (4, 8 or 16 allowed)
==========  =======  ===========================================================
