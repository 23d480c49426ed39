Ports and registers
===================

This is what the neighbours, software and the testbench see of ``lundy_btr``. The
FFT and channel-estimation neighbour pushes resource elements in on the RE
ingress, the demodulator reads stored symbols on the read port and takes burst
descriptors, the timing unit sends frame strobes, and software configures the
block over AHB-Lite. Sizes, budgets and the reasoning behind them are in the
*Lundy-BTR specification*.

Everything on the core clock is described in core edges. A transfer on a
valid/ready pair is accepted at a rising core edge at which both are high. "Edge
k + n" is the n-th rising edge after edge k. Every core output comes from a flop,
and every core data input is registered at the boundary.


Ports
-----

.. list-table:: RE ingress (core clock, notch edges)
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``re_valid``
     - in
     - 1
     - A beat is offered
   * - ``re_ready``
     - out
     - 1
     - The block takes a beat at this edge if ``re_valid`` is high
   * - ``re_data``
     - in
     - 192
     - Four REs of each antenna, 12-bit I and Q (see Formats)
   * - ``re_carrier``
     - in
     - 2
     - Carrier of the beat
   * - ``re_symbol``
     - in
     - 4
     - OFDM symbol in the subframe (0 to 13), taken at ``re_first``
   * - ``re_first``
     - in
     - 1
     - Beat 0 of a carrier-symbol burst
   * - ``re_last``
     - in
     - 1
     - Beat 299 of a carrier-symbol burst

.. list-table:: Read port and descriptors (core clock, west edge)
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rd_req_valid``
     - in
     - 1
     - A read request is offered
   * - ``rd_req_ready``
     - out
     - 1
     - The block takes the request at this edge if ``rd_req_valid`` is high
   * - ``rd_req_carrier``
     - in
     - 2
     - Carrier
   * - ``rd_req_subframe``
     - in
     - 4
     - Subframe of the symbol (0 to 9)
   * - ``rd_req_symbol``
     - in
     - 4
     - Symbol (0 to 13)
   * - ``rd_req_word``
     - in
     - 9
     - Word of the stored symbol (see Formats)
   * - ``rd_rsp_valid``
     - out
     - 1
     - One response, in request order. There is no ready, so the receiver must take it.
   * - ``rd_rsp_data``
     - out
     - 128
     - Stored word, or 0 with an error
   * - ``rd_rsp_error``
     - out
     - 1
     - The requested symbol or word is not readable
   * - ``desc_valid``
     - out
     - 1
     - A descriptor is offered
   * - ``desc_ready``
     - in
     - 1
     - The receiver takes the descriptor at this edge if ``desc_valid`` is high
   * - ``desc_data``
     - out
     - 32
     - Descriptor (see Formats)

.. list-table:: Frame strobes (core clock, south edge)
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``frame_sf_start``
     - in
     - 1
     - Start of a subframe on air. Every edge at which it is high counts as one strobe.
   * - ``frame_sf_num``
     - in
     - 4
     - Number of that subframe (0 to 9), valid with ``frame_sf_start``

.. list-table:: AHB-Lite slave (hclk, south edge)
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ahb_hresetn``
     - in
     - 1
     - Reset of the hclk domain, asserted asynchronously and released synchronously
       to hclk by the fabric. It must stay low for at least three hclk edges.
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
       ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - As the AMBA 3 AHB-Lite Protocol Specification defines them
   * - ``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock``
     - in
     - 3, 4, 1
     - Ignored. A burst is served as a sequence of single transfers.
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - As the AMBA 3 AHB-Lite Protocol Specification defines them

.. list-table:: Clocks, resets and test (south edge)
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``hclk``
     - in
     - 1
     - 400 MHz AHB clock, asynchronous to the core clock
   * - ``pll_ref_clk``
     - in
     - 1
     - 19.2 MHz PLL reference
   * - ``core_clk_out``
     - out
     - 1
     - The core clock, forwarded to the neighbours, which clock the core-domain ports
       from it
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to every clock
   * - ``test_clk``
     - in
     - 1
     - 100 MHz test clock, used in test mode on both trees
   * - ``test_mode``
     - in
     - 1
     - Static. 0 in functional use, 1 to bypass the PLL and the reset synchronizer.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - Scan chains on the test clock

The handshake outputs ``re_ready``, ``rd_req_ready``, ``rd_rsp_valid`` and
``desc_valid`` are low whenever the core is in reset. Once ``desc_valid`` is
high it stays high with the same ``desc_data`` until the descriptor is accepted.
The senders on ``re_valid`` and ``rd_req_valid`` may drop them at any edge, since
only accepted transfers count.


Formats
-------

RE beat
~~~~~~~

RE k (0 to 3) of antenna a (0 or 1) lies in ``re_data[24(4a+k)+23 : 24(4a+k)]``
as {Q[11:0], I[11:0]}, two's complement. Beat b (0 to 299) of a carrier-symbol
carries subcarriers 4b to 4b+3. Subcarrier 0 is the lowest of the 1,200 used
subcarriers, DC excluded, as 3GPP TS 36.211 numbers k.

Compression
~~~~~~~~~~~

Each antenna of each beat is compressed on its own. Over its eight 12-bit values
(four I, four Q) the exponent e (0 to 4) is the smallest for which every value
``v >>> e`` lies in -128..127, where ``>>>`` is the arithmetic shift, truncating
toward minus infinity. The mantissa is ``m = v >>> e`` in 8 bits, and the
decompressed value is ``m << e``. For example, the values 1000, -3, 17, 0, 255,
-256, 64, 5 need e = 3, and 1000 becomes 125.

Ring data word
~~~~~~~~~~~~~~

The word of beat b holds RE k of antenna a at bits [16(4a+k)+15 : 16(4a+k)] as
{Q8, I8}.

Ring exponent word
~~~~~~~~~~~~~~~~~~

Exponent word j (0 to 18) covers beats 16j to 16j+15. Beat 16j+i lies at bits
[6i+5 : 6i] as {e_antenna1[2:0], e_antenna0[2:0]}. Bits of beats past 299 and
bits [127:96] are 0.

Read word number
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``rd_req_word``
     - Returns
   * - 0 to 299
     - Data word of beat w
   * - 300 to 318
     - Exponent word w - 300
   * - 319 to 511
     - ``rd_rsp_error`` = 1 with zero data

Descriptor
~~~~~~~~~~

.. list-table:: ``desc_data``
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - [31:30]
     - TYPE. 1 START, 2 END, 3 ABORT.
   * - [29:28]
     - CARRIER
   * - [27:24]
     - SUBFRAME. START, the subframe of the start. END, the subframe that holds
       the last occupied symbol. ABORT, the subframe in which the burst was given up.
   * - [23:20]
     - SYMBOL. START, 0 or 7. END, the number of occupied symbols in that subframe
       (3, 6, 9, 10, 11, 12 or 14). ABORT, 0.
   * - [19:16]
     - SF_CONFIG. END, the 4-bit field that signalled it. Otherwise 0.
   * - [15]
     - 0
   * - [14:0]
     - END, the 1C payload that signalled it. Otherwise 0.

The 1C payload has 15 bits a0 to a14, a0 sent first, and is placed with a0 at
bit 14. The LAA subframe configuration field is a0 to a3, that is payload bits
[14:11] with the most significant bit first (3GPP TS 36.212, section 5.3.3.1.4).
For example, a burst on carrier 0 that starts at symbol 0 of subframe 2 gives
START 0x4200_0000. If the 1C of subframe 4 carries 1011 and otherwise zeros, the
payload is 0x5800 and the descriptor is END 0x849B_5800, nine symbols in
subframe 4.


RE ingress
----------

A beat is accepted when ``re_valid`` and ``re_ready`` are high. A burst runs from
``re_first`` (beat 0) to ``re_last`` (beat 299) on one carrier, and its symbol is
taken from ``re_symbol`` at ``re_first``. Bursts of different carriers may
interleave beat by beat. Outside reset and the cases in `Where requests meet`_,
``re_ready`` stays high, so ingress takes one beat at every edge.

Subframes are tagged per carrier. At the ``re_first`` of its symbol-0 burst a
carrier latches the number of the last frame strobe and tags symbols 0 to 13 of
that subframe with it. A strobe can therefore arrive anywhere among the last
bursts of the previous subframe, since bursts lag the air time by the FFT delay.
The block does not check ``frame_sf_num``, so the sender must keep it within 0 to 9.

A burst is rejected, counted once in ``BURST_ERRORS[c]``, and never becomes
readable when:

* ``re_last`` comes before beat 299, or beat 299 comes without ``re_last``,
* ``re_first`` of the same carrier arrives while its burst is open (the open burst
  is rejected and the new one starts),
* ``re_symbol`` is above 13,
* it is a symbol-0 burst with no frame strobe since the core reset, or a symbol 1
  to 13 burst with no symbol 0 of that carrier since the core reset.

A burst that is too long is rejected at its beat 299. Its later beats, up to its
``re_last`` or the next ``re_first`` of that carrier, are discarded without a
further count.

Beats outside an open burst are accepted and discarded. A run of them counts one
more error, up to the next ``re_first``. Bursts of a disabled carrier are accepted
and discarded with no write, no error and no effect on the ring.


Read port
---------

Each carrier keeps its last three accepted bursts in slots tagged (subframe,
symbol). A request is accepted when ``rd_req_valid`` and ``rd_req_ready`` are
high and is answered by exactly one response. Responses come in request order.
The whole tag (carrier, subframe, symbol) is compared, and a request whose tag is
not readable at its accepting edge gets ``rd_rsp_error`` = 1 with zero data, in
its place in the order.

A slot becomes readable at most 16 edges after the edge that accepts the
``re_last`` of a good burst. It stops being readable at the edge that accepts the
``re_first`` of a later burst that reuses it. Each accepted ``re_first`` of an
enabled carrier that is not rejected at its start reuses that carrier's oldest
slot, so a burst that is later rejected for its length still costs the oldest
symbol. The three slots are reused in turn, also when the oldest one no longer
holds a readable symbol.

Without contention ``rd_req_ready`` stays high and a request can be accepted at
every edge. The response to a request accepted at edge k then drives
``rd_rsp_valid`` high at edge k + N with N at most 7 (6 planned), whichever bank
holds the word. Contention means an ingress beat of the same carrier within 16
edges before the request or while it is in flight. A request that waits in the
response order behind a contended one counts as contended. Under contention a response
can come later and ``rd_req_ready`` can fall, but the order and the one-response
rule hold.


Detection and decoding
----------------------

Detector
~~~~~~~~

The detector works on the good symbol-0 and symbol-7 bursts of enabled carriers,
from the uncompressed input values. It takes the 200 CRS of antenna port 0 at
subcarriers k = 6m + (CELL_ID mod 6), m = 0 to 199 (3GPP TS 36.211, section
6.10.1.2), on both receive antennas. Each I and Q value y is reduced to a sign and
the magnitude min((z + 8) >> 4, 127), with z = y for y >= 0 and z = -y - 1 for
y < 0, which gives q(m). The CRS sequence of section 6.10.1.1 (slot n_s =
2 x subframe for symbol 0 and 2 x subframe + 1 for symbol 7, l = 0, normal cyclic
prefix), s(m) = (1 - 2c(2m')) + j(1 - 2c(2m' + 1)) with m' = m + 10, is removed
after the product. The detector forms C, the sum over both antennas and m = 0 to
198 of q(m) conj q(m+1) r(m), where r(m) = conj s(m) s(m+1) / 2 is 1, j, -1 or -j.
This is exactly half the sum of h(m) conj h(m+1) for the descrambled
h(m) = q(m) conj s(m). The metric is \|Re C\| + \|Im C\| and needs 25 bits. It
is never negative, and in noise alone its mean grows with the noise power.

At the end of each such burst the carrier gets a result, which the tracker takes
at most 190 edges after the edge that accepts the burst's ``re_last``. The floor F is kept in
eighths of the metric, in 28 bits. The first result after the core reset, or
after the carrier is enabled, sets F = 8 x metric. The next three results update
the floor by F += (8 x metric - F) >>> NOISE_SHIFT whatever the tracker state, and
none of these four is a start. From the fifth result on, the result is a start
when the carrier is idle and metric x 32 > F x THRESHOLD, which is
metric x 4 > floor x THRESHOLD for floor = F / 8. A later result with the carrier
idle and no start updates the floor as above. ``NOISE_FLOOR[c]`` shows the top 16
bits of F.

Jobs and the demapper
~~~~~~~~~~~~~~~~~~~~~

For each carrier the tracker holds a state (idle, active or ending) and gives the
demapper a job for symbol 0 of every subframe while the carrier is active, and
for the symbol (0 or 7) of a start. A carrier whose symbol-0 burst of a subframe
is not good gets no detector result, and so no job and no decoder result, in that
subframe. A job decodes the PCFICH of its first symbol
l0 (3GPP TS 36.211, section 6.7, with the CFI codewords of 3GPP TS 36.212, section
5.3.4) to get L. A CFI of 4 fails the job. Once symbols l0 to l0 + L - 1 are
readable, in any order, the demapper reads the control region and demaps it with
these rules (for l0 = 0 the order is free only between symbols 1 and 2, since a
burst that comes before the symbol 0 of its subframe is tagged with the subframe
before):

* channel estimates per RB from the CRS of symbol l0, port 0, and port 1 when
  TWO_CRS_PORTS is set, on both receive antennas,
* MRC with one port, SFBC (3GPP TS 36.211, section 6.3.4.3) with two,
* REGs numbered time first (section 6.8.5), with the REs of CRS ports 0 and 1
  always skipped in symbol l0,
* PCFICH REGs and the PHICH REGs of normal duration (section 6.9, N_group from
  PHICH_NG) skipped,
* the REG interleaver of section 6.8.5 sized from L, with the cyclic shift by
  CELL_ID,
* CCE 0 to 15, or those that exist, written to the carrier's soft buffer.

Jobs are served in the order in which their symbols become readable, so a carrier
whose symbols have not arrived never holds up another. A job that is not done by
the strobe of the next subframe, or that meets a read error in the ring, fails.
The demapper finishes a job within 2,000 edges of the last of its symbols
becoming readable, at L = 3 or less, while the read port is idle and no other job
is waiting.

Blind decoder
~~~~~~~~~~~~~

Decoding of a subframe half (symbol 0 or 7) closes when every enabled carrier has
given its detector result for that symbol, or at the next frame strobe if that
comes first. The decoder then waits for the jobs of the carriers with a job in
that half and decodes the carriers whose job succeeded. Its results come within
2,000 x 64 / ``ACS_UNITS`` edges after the latest of its close, the end of its
last job, and the last result of the half before it. Each carrier has six
candidates, tried in this order: AL4 at CCE 0, 4, 8 and 12, then AL8 at CCE 0 and
8. A candidate that reaches past the carrier's CCE count is skipped.

For each candidate the decoder removes the PDCCH scrambling (3GPP TS 36.211,
section 6.8.2, with c_init = subframe x 2^9 + CELL_ID, and the candidate at CCE n
using the scrambling bits from bit 72n of the bit block), undoes the rate matching
(3GPP TS 36.212, section 5.1.4.2, with E = 288 at AL4 and 576 at AL8), decodes the
tail-biting code of section 5.1.3.1 with K = 31, and checks the CRC of section
5.1.1 with its parity bits scrambled by RNTI (section 5.3.3.2). The result of a
carrier is the first candidate in the order above whose CRC passes, or not found.
Every candidate that exists is dispatched, also after a pass. Each carrier with a
job gets exactly one result per half.

Tracker and descriptors
~~~~~~~~~~~~~~~~~~~~~~~

The tracker acts on decoder results, detector results and frame strobes in the
order in which they arrive. When they arrive in the same core cycle, the decoder
result is taken first, the detector result second and the strobe last. A detector
result that comes with a strobe belongs to a burst that was on air before that
strobe, so it is handled as if the strobe had not yet come.

.. list-table:: Detector results
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Action
   * - Symbol 0 of subframe s, carrier ending with an end subframe other than s
     - Back to idle first, then as below
   * - Symbol 0, idle, start
     - START(c, s, 0), active, job
   * - Symbol 0, active
     - Job
   * - Symbol 7, idle, start
     - START(c, s, 7), active, job
   * - Any other
     - Nothing

.. list-table:: Decoder results of subframe s for an active carrier (3GPP TS 36.213, section 13A)
   :header-rows: 1
   :widths: 18 22 60

   * - SF_CONFIG
     - Meaning
     - Action
   * - 0000 to 0110
     - (-, Y), Y = 14, 12, 11, 10, 9, 6, 3
     - END(c, s+1 mod 10, Y), ending with end subframe s+1
   * - 0111
     - (14, \*)
     - Stays active, misses cleared
   * - 1000 to 1101
     - (X, -), X = 12, 11, 10, 9, 6, 3
     - END(c, s, X), ending with end subframe s
   * - 1110, 1111, or not found
     - reserved or nothing
     - Misses + 1. When misses reach MAX_MISSES (not 0), ABORT(c, s) and idle.

A result for a carrier that is not active is ignored. A START clears the misses.

An ending carrier with end subframe e goes back to idle at the frame strobe with
``frame_sf_num`` = (e + 1) mod 10, which marks the start on air of the subframe
after the last occupied one. Because the bursts lag the strobes, the detector then
sees the carrier idle at the end of that subframe's symbol-0 burst and can flag a
new start there. For example, a burst ended by (X, -) in subframe 4 frees its
carrier at the strobe of subframe 5, and one ended by (-, Y) found in subframe 4
(end subframe 5) frees it at the strobe of subframe 6. A strobe with any other
number leaves the carrier ending. The symbol-0 rule in the first table still
applies to an ending carrier whose strobe was missed. Disabling a carrier does not
change its tracker state, and a disabled carrier that is ending still goes idle at
its freeing strobe.

With the same-cycle order above, a symbol-7 result of the end subframe that comes
with the freeing strobe starts nothing, and the carrier is idle after that cycle.
One that the tracker takes after the freeing strobe finds the carrier idle, so a
power step there gives START(c, s, 7). Strobes that follow the air time come during
the bursts of symbols 11 to 13, long after that result.
A decoder result with (X, -) for subframe s that comes with the strobe of
subframe s+1 gives END and leaves the carrier idle in the same cycle.

Descriptors go through a FIFO of 8 entries. A descriptor that finds it full is
dropped and counted in ``DESC_DROPS``, and the tracker state moves on as if it had
been sent. Descriptors of one carrier leave in event order, and the order between
carriers is free.


Register file
-------------

The slave is AHB-Lite with 32-bit data over 4 KB (``ahb_haddr[11:0]``). OKAY
responses have zero wait states. Only 32-bit transfers (``ahb_hsize`` = 2) to
word-aligned addresses are served. Any other size, a misaligned address or an
unmapped address gets the two-cycle ERROR response of the AMBA 3 AHB-Lite
Protocol Specification, and the transfer has no effect. Writes to read-only
registers are ignored with OKAY. IDLE and BUSY transfers get OKAY and have no
effect. A read right after a write to the same register returns the written
value. Reserved bits read 0, and writes to them are ignored.

.. list-table:: Register map
   :header-rows: 1
   :widths: 13 17 12 14 44

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4C42_5452
     - "LBTR"
   * - 0x004
     - VERSION
     - RO
     - 0x0001_0000
     - [31:16] major (1), [15:0] minor (0)
   * - 0x008
     - CTRL
     - RW
     - 0
     - [0] APPLY, [1] SNAPSHOT
   * - 0x00C
     - STATUS
     - RO
     - live
     - [0] PLL_LOCK, [1] CORE_RUNNING, [2] CONFIG_VALID, [3] HANDSHAKE_OPEN
   * - 0x010
     - PLL_CTRL
     - RW
     - 0
     - [0] RESET
   * - 0x014
     - TRACK_CFG
     - RW, staging
     - 0x000A_FFFC
     - [15:0] RNTI, [19:16] MAX_MISSES
   * - 0x018
     - DETECT_CFG
     - RW, staging
     - 0x0000_0318
     - [7:0] THRESHOLD, [10:8] NOISE_SHIFT
   * - 0x020 + 4c
     - CARRIER_CFG[c], c = 0 to 3
     - RW, staging
     - 0x0000_4000
     - [8:0] CELL_ID, [12] TWO_CRS_PORTS, [14:13] PHICH_NG, [16] ENABLE
   * - 0x040 + 16c
     - STARTS[c]
     - RO, snapshot
     - 0
     - [15:0] bursts started
   * - 0x044 + 16c
     - ENDS[c]
     - RO, snapshot
     - 0
     - [15:0] bursts ended
   * - 0x048 + 16c
     - ABORTS[c]
     - RO, snapshot
     - 0
     - [15:0] bursts aborted
   * - 0x04C + 16c
     - BURST_ERRORS[c]
     - RO, snapshot
     - 0
     - [15:0] rejected bursts and runs of stray beats
   * - 0x080 + 4c
     - NOISE_FLOOR[c]
     - RO, snapshot
     - 0
     - [15:0] top 16 bits of the detector's floor
   * - 0x090
     - DESC_DROPS
     - RO, snapshot
     - 0
     - [15:0] descriptors lost to a full FIFO
   * - 0x094
     - DECODES
     - RO, snapshot
     - 0
     - [15:0] 1C decoded with a good CRC, all carriers
   * - 0x098
     - BLIND_CYCLES
     - RO, snapshot
     - 0
     - [15:0] cycles of the last decoding round, [31:16] candidates dispatched in it
   * - 0x09C
     - ACS_UNITS
     - RO
     - constant
     - [7:0] the ``ACS_UNITS`` parameter (64, 32 or 16)

The unmapped words are 0x01C, 0x030 to 0x03C, and 0x0A0 to 0xFFC.

.. list-table:: Fields
   :header-rows: 1
   :widths: 26 74

   * - Field
     - Meaning
   * - CTRL.APPLY
     - Write 1 to request a configuration transfer. Reads 1 while an APPLY is
       pending or its handshake is open, also when that handshake runs across an
       hclk reset. Writing 0 has no effect.
   * - CTRL.SNAPSHOT
     - Write 1 to request a status snapshot. Reads 1 until it completes. Writing 0
       has no effect.
   * - STATUS.PLL_LOCK
     - PLL lock, synchronized to hclk. A read whose address phase is at the first
       or second hclk edge with ``ahb_hresetn`` high returns 0, and from the third
       the lock state.
   * - STATUS.CORE_RUNNING
     - Core out of reset, synchronized to hclk
   * - STATUS.CONFIG_VALID
     - The core holds a configuration captured since its reset
   * - STATUS.HANDSHAKE_OPEN
     - A configuration handshake is open
   * - PLL_CTRL.RESET
     - 1 holds the PLL in reset, which stops the core clock and resets the core
   * - RNTI
     - CC-RNTI for the CRC mask, reset 0xFFFC
   * - MAX_MISSES
     - Decoder misses before ABORT, reset 10, 0 never aborts
   * - THRESHOLD
     - Start threshold on metric over floor in units of 1/4, reset 24 (6.0)
   * - NOISE_SHIFT
     - Shift of the floor filter, reset 3
   * - CELL_ID
     - Physical cell identity, 0 to 503, reset 0
   * - TWO_CRS_PORTS
     - 1 when the cell sends CRS on ports 0 and 1, reset 0
   * - PHICH_NG
     - PHICH N_g, 0 for 1/6, 1 for 1/2, 2 for 1, 3 for 2, reset 2
   * - ENABLE
     - Carrier enabled, reset 0
   * - BLIND_CYCLES
     - A decoding round is the set of candidates dispatched for one subframe half.
       The cycle count runs from the edge that dispatches the round's first
       candidate to the edge of its last result, both counted, and saturates at
       0xFFFF. The register keeps the last round with at least one candidate.

Counters are 16 bits wide, saturate at 0xFFFF, and are cleared by the core reset
only. STARTS, ENDS and ABORTS count the tracker's events, including those whose
descriptor was dropped. The snapshot registers show the counters as captured by the last completed
SNAPSHOT, and read 0 before the first one. A snapshot register read while
CTRL.SNAPSHOT reads 1 returns 0.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

Software writes the staging registers and then sets CTRL.APPLY. The hclk side
keeps a held copy of the configuration, which has no reset of its own. The write
that sets CTRL.APPLY takes effect at the hclk edge that ends its data phase, and
the APPLY is pending from that edge. A pending APPLY starts at the next hclk edge
at which no handshake is open and the register file is not in reset (see `APPLY
and the hclk reset`_), so with no handshake open it starts at the first edge after
the write. That edge copies staging into
the held copy and opens a four-phase handshake. The core captures the held copy
and acknowledges, and the held copy does not change while the handshake is open.
While the core runs, a handshake closes within 40 hclk cycles of its start. The
core takes the new configuration into use at the first frame strobe after the
capture. Once CTRL.APPLY reads 0, the capture has happened, so the next strobe
switches. Bursts, jobs and candidates that run across the switch may use either
configuration.

After its own reset the core asks for the held copy. Once the hclk side sees
the core out of reset, it opens a handshake without copying staging, whether
``ahb_hresetn`` is asserted or not. The first capture after a core reset is used
at once, sets CONFIG_VALID, and only then is ``re_ready`` raised. An APPLY written
while the core is in reset opens its handshake then, with staging copied, and
that handshake is the first capture, so the core starts on the applied
configuration.

While both resets are asserted, the held copy loads the reset configuration and
any request is cleared. The reset configuration is the reset value of every
staging field above, with all carriers disabled, and it is also what the core
uses before its first capture.

SNAPSHOT works the same way in the other direction. The core copies its live
counters, noise floors and last decoding round into a held snapshot and
acknowledges, and the snapshot registers read that copy.


Resets
------

.. list-table:: One reset alone
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Inside
     - At the ports
   * - ``core_rst_n``
     - All ring slots become invalid, bursts in flight are dropped, every tracker
       returns to idle, the descriptor FIFO empties, jobs and candidates are
       dropped, the detector floors are cleared, the counters clear, the held
       snapshot is marked invalid, and CONFIG_VALID falls. An open configuration
       handshake completes.
     - ``re_ready``, ``rd_req_ready``, ``rd_rsp_valid`` and ``desc_valid`` are
       low. Requests accepted before the reset get no response. The hclk side
       runs on. A snapshot read returns the old word or 0 while the reset reaches
       the hclk side, and 0 if its address phase is at the fourth hclk edge after
       the core edge at which the core enters reset, or later. Once a read has
       returned 0 this way, every snapshot read returns 0 until the next SNAPSHOT
       completes.
   * - ``ahb_hresetn``
     - Staging, CTRL, PLL_CTRL and the hclk side of the register file return to
       their reset values two edges late, and a pending APPLY or SNAPSHOT is
       discarded then. An open handshake is not cut short, and the held copy
       keeps its value. CTRL.APPLY reads 1 until a handshake that an APPLY opened
       before the reset closes (see `APPLY and the hclk reset`_).
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY, and a transfer
       presented during reset has no effect. The core keeps running on the
       configuration it last captured.
   * - ``PLL_CTRL.RESET`` = 1
     - The PLL loses lock, which asserts the core reset at once and stops the
       core clock.
     - ``core_clk_out`` stops low. The core outputs keep their last values until
       the clock returns. Snapshot reads return 0 from the fourth hclk edge after
       the loss of lock until the next SNAPSHOT completes.

While the PLL is locked, both edges of ``core_rst_n`` pass the core reset
synchronizer, so the core enters and leaves reset at the third core edge after
``core_rst_n`` changes, and the handshake outputs change at the edge after that.
Transfers accepted before then are lost with the rest of the core state.

At power-up both resets must be asserted together for at least 8 hclk cycles,
with hclk running and the PLL running or not. This loads the reset configuration
into the held copy.

APPLY and the hclk reset
~~~~~~~~~~~~~~~~~~~~~~~~

``ahb_hresetn`` is asserted asynchronously, so it can fall just before any hclk
edge. The bus interface takes it at once. From the first edge F with
``ahb_hresetn`` low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY, and a
transfer whose address phase is at an edge with ``ahb_hresetn`` low has no effect.
A write whose address phase came before F takes effect at the end of its data
phase as usual.

Staging, CTRL, PLL_CTRL, the pending requests, the start of a handshake and the
held copy see the reset through a two-stage synchronizer, so that a fall close to
an edge can never leave the held copy partly loaded. Staging, CTRL, PLL_CTRL and
the pending requests run on as usual at F and F + 1, and take their reset values
at every edge from F + 2 up to the second edge after the release. An open
handshake is not cut short by this reset alone. A
write in the data phase of the first transfer after the release still takes
effect. An assertion inside the synchronizer's setup window counts from that edge
or the next, which is why the port row asks for three edges low.

``ahb_hresetn`` can fall anywhere between the write that sets CTRL.APPLY and the
core's acknowledge, while the core runs on. For a write whose data phase ends at
edge W, with no handshake open before it, the cases are these:

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - First edge F with ``ahb_hresetn`` low
     - APPLY at F + 2
     - Outcome
   * - W - 1 or earlier
     - not written
     - The write's address phase saw the reset, so it has no effect. No
       handshake opens, the held copy keeps its value, and the core keeps its
       configuration.
   * - W or later
     - started at W + 1
     - The handshake starts at W + 1 with the whole staging copy in the held
       copy, and completes whether the acknowledge comes during the reset or
       after it. The core switches to the applied configuration at the first
       strobe after the capture.

An APPLY that waits behind an open handshake stays pending. It starts at F or
F + 1 if that handshake has closed by then, and is discarded at F + 2 otherwise,
while the open handshake completes with the held copy that it started with. In
every case the core uses either the configuration that it had or the complete
applied one, never a mix of fields from the two, and a later core reset captures
the same held copy.

After the release, staging, PLL_CTRL and CTRL.SNAPSHOT read their reset values,
and the first transfer is served as after any hclk reset. CTRL.APPLY reads 0 when
the write was lost or the APPLY discarded. A handshake that started before the
reset shows in STATUS.HANDSHAKE_OPEN and in CTRL.APPLY, which both read 1 until
it closes, as the field text of CTRL.APPLY gives. Both read 0 at the latest 40
hclk cycles after the release. CTRL.APPLY then stays 0 until the next APPLY, and
STATUS.HANDSHAKE_OPEN until the next APPLY or core reset, and a new APPLY starts
as usual. For example, software that sets CTRL.APPLY and loses the bus to a reset
in the next cycle finds staging at its reset values and CTRL.APPLY at 1 until the
handshake closes, and the core still switches to the applied configuration at the
next strobe.

First cycle after each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``ahb_hresetn`` rises, the register file serves the transfer whose address
phase is presented at the first hclk edge with ``ahb_hresetn`` high, with zero
wait states. A write in that transfer takes effect although staging and CTRL are
still being reset at the end of its data phase.

STATUS.PLL_LOCK comes through a two-stage synchronizer that the hclk reset
clears, so the first two reads after the release return 0 in that field, as its
field text gives. They still complete with zero wait states and OKAY.
CORE_RUNNING, CONFIG_VALID and HANDSHAKE_OPEN follow the core side through an
hclk reset alone, so they are valid from the first cycle.

After the core leaves reset, ``rd_req_ready`` rises at the first edge with the
core out of reset, and a request accepted then gets ``rd_rsp_error``, since no
slot is readable. A frame strobe is taken from that edge on. ``re_ready`` stays
low until the core has captured the held copy. ``desc_valid`` stays low until a
descriptor is due.

When the PLL locks again after a loss of lock, the core clock returns with the
core in reset, and the handshake outputs are cleared at the first core edge. A
neighbour that samples a stale ready high at that edge must not count the
transfer, so the neighbours must treat a stopped ``core_clk_out`` as a reset of
their side of the ports.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Ingress write, read port and demapper on one bank in one edge
     - Ingress first, then the read port, then the demapper. A read delayed this
       way keeps its place in the order. Ingress waits only for reads of a slot
       that it reuses, as the next row gives.
   * - A read and a burst that reuses the read's slot
     - A read accepted before the edge that accepts the reusing ``re_first``
       returns the old data. Ingress holds its first write into the slot, with
       ``re_ready`` low for at most 7 edges, until those reads have passed their
       bank. A read accepted at that edge or later gets an error.
   * - A read of a burst still arriving, or of a rejected burst
     - Error. Between the acceptance of ``re_last`` and readability (at most 16
       edges) either outcome is allowed.
   * - A read of the same symbol of an earlier subframe
     - The whole tag is compared. The read returns the data of that subframe only
       while its slot is still held, and an error after it has been reused.
   * - A burst claimed with a tag that another slot of the carrier holds
     - The older slot stops being readable at the claim, as if it were reused.
   * - A job while the decoder still owns the carrier's soft buffer
     - The demapper waits. If the job is not done by the strobe of the next
       subframe it fails, and the carrier's result is not found.
   * - Descriptor FIFO full
     - The new descriptor is dropped and counted in ``DESC_DROPS``. The tracker
       state still moves on.
   * - Descriptors of different carriers
     - Free order. Each carrier's descriptors keep their event order.
   * - A burst of wrong length, a ``re_first`` inside an open burst, a symbol
       above 13, or no subframe yet
     - Rejected and counted as in RE ingress. An accepted ``re_first`` has already
       reused the oldest slot. ``re_ready`` can fall soon after a ``re_first``
       inside an open burst: for two edges after one, and for at most two edges
       for each such ``re_first`` when several come close together.
   * - Symbols out of order
     - Each burst is stored under its own tag. The demapper waits for its
       symbols in any order. A burst of subframe s that arrives after the
       symbol 0 of subframe s + 1 on that carrier is tagged s + 1.
   * - ``frame_sf_start`` at the same edge as the ``re_first`` of a symbol-0 burst
     - Free. The burst may take the old or the new subframe number.
   * - AHB transfer to an unmapped address, of another size, or misaligned
     - Two-cycle ERROR, no effect.
   * - AHB transfer during ``ahb_hresetn``
     - OKAY with ``ahb_hreadyout`` high, no effect.
   * - APPLY while a handshake is open
     - The APPLY stays pending and starts after the handshake closes. Two or more
       APPLYs while pending make one transfer.
   * - A staging write while an APPLY is pending
     - Free whether this transfer takes it. The next one always does.
   * - SNAPSHOT while one is in progress
     - No further effect.
   * - ``ahb_hresetn`` or ``core_rst_n`` during an open handshake
     - The handshake completes with the held copy unchanged. After a core reset
       the core asks for the held copy again.
   * - ``ahb_hresetn`` between an APPLY write and its acknowledge
     - The write has no effect, with the held copy unchanged, or its handshake
       starts and completes, as `APPLY and the hclk reset`_ gives by edge. An
       APPLY waiting behind an open handshake may be discarded. The core never
       uses a mix of two configurations, and the handshake closes without
       software.
   * - ``core_rst_n`` during a snapshot read
     - The old word or 0. The held snapshot words never change outside a
       snapshot handshake, and the read turns them off once the hclk side sees
       the reset.
   * - Configuration switch at a frame strobe with traffic in flight
     - Work that runs across the switch may use either configuration.


Measured figures
----------------

The testbench prints three figures from its workload run.

``read_latency`` is the largest N over the uncontended reads of the run, where a
request accepted at edge k has ``rd_rsp_valid`` driven high at edge k + N. A
testbench that samples at edges sees it at edge k + N + 1. The reads must cover
every carrier, all four banks of each, and both data and exponent words. The
limit is 7.

``acs_units`` is the value of the ACS_UNITS register.

``blind_cycles`` is BLIND_CYCLES[15:0], read after a SNAPSHOT that follows the
last END descriptor of the measured subframe, before any later round is
dispatched. The measured subframe is set up so that its round has all 24
candidates:

* all four carriers are enabled with a burst in progress or starting, and each
  has at least 16 CCEs,
* each carrier's 1C lies at AL8, CCE 8, the last candidate in the order, with an
  SF_CONFIG that ends the burst (0000 to 0110 or 1000 to 1101), so that every
  carrier's result shows as an END descriptor.

The testbench checks that BLIND_CYCLES[31:16] reads 24. It also holds the
register to a bound that it observes itself. With t_control the edge that
accepts the last ``re_last`` of the subframe's control symbols and t_end the
first edge at which the last of the four END descriptors is offered,
``blind_cycles`` must not exceed t_end - t_control. The throughput goal is
``blind_cycles`` x ``acs_units`` / 64 at most 2,000.
