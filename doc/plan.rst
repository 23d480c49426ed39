Lundy-BTR specification
=======================

Lundy-BTR is the LTE-LAA downlink burst tracker of our handset modem. It takes
frequency-domain resource elements (REs) of four 20 MHz unlicensed carriers with
two receive antennas each, keeps the last three OFDM symbols of every carrier,
finds burst starts at symbol 0 or 7, decodes DCI format 1C under the CC-RNTI in
the common search space, and tells the demodulator where each burst starts and
ends. The demodulator reads the stored symbols back through a 128-bit read port,
so a burst that is found late can still be demodulated. The sample-clock PLL sits
inside the block.

We build the block flat in ASAP7 at 983.04 MHz and sign it off as one level,
``lundy_btr``, with the PLL as a black box. What is seen at the ports and
registers is specified in *Ports and registers*, and this document refers to it
for every format and rule that verification needs.


Data flow
---------

::

   RE stream --> btr_ingress --> btr_ring (16 x 256x128) --> read port --> demodulator
                     |                  |
                     v                  v
                btr_detect -------> btr_demap --> soft buffers (4 x 256x32)
                     |                                  |
                     v                                  v
                btr_tracker <---------------- btr_blind (2 x btr_viterbi, 2 x 128x64)
                     |
                     v
                descriptors

A carrier-symbol arrives as a burst of 300 beats, each carrying four REs of both
antennas. Ingress compresses every beat to 8-bit block-floating I/Q and the ring
writes it into that carrier's four banks. The detector taps the uncompressed
stream of symbols 0 and 7, correlates adjacent cell-specific reference signals,
and flags a power step when the metric rises above the carrier's noise floor. The
tracker makes the step a start if it finds the carrier idle when it takes the
result, and an idle carrier's result without a step moves the floor. For every
subframe of a burst in progress, and for a start, the tracker hands the demapper
a job. The demapper decodes the PCFICH to get the control length L,
reads the control region back from the ring, and writes the soft bits of CCE 0 to
15 into the carrier's soft buffer. Once every carrier due in that subframe has its
buffer complete, the two Viterbi engines test six candidates per carrier. The
tracker turns each decoded 1C into an end or abort descriptor.

As an example, take a burst on carrier 1 that starts at symbol 0 of subframe 2.
At the end of that symbol the detector flags a power step, and the tracker, which
holds the carrier idle, issues a START descriptor. The demapper finds L = 2, reads
symbols 0 and 1, and the decoder finds a 1C whose subframe-configuration field
is 0111 (full subframe, burst goes on). In subframe 3 the same happens. In
subframe 4 the 1C carries 1011, which means that the burst ends after nine
symbols of subframe 4, and the tracker issues END for subframe 4, symbol count 9.

.. list-table:: Units
   :header-rows: 1
   :widths: 16 22 50 12

   * - Unit
     - Module
     - Work
     - Planned cells
   * - RE ingress
     - ``btr_ingress``
     - Port registers and skid buffer, burst checks, subframe tagging, compression.
     - 3,000
   * - Symbol ring
     - ``btr_ring``
     - 16 banks, slot tags, bank arbitration, write pipeline, bank output
       registers, the read port and its return buses.
     - 7,000
   * - Start detector
     - ``btr_detect``
     - CRS generation and descrambling, adjacent-CRS correlation, noise floor
       per carrier. One datapath shared by the carriers.
     - 4,500
   * - Control demapper
     - ``btr_demap``
     - PCFICH, channel estimates per RB, MRC or SFBC combining, QPSK soft bits,
       REG deinterleaving.
     - 9,500
   * - Blind decoder
     - ``btr_blind``, ``btr_viterbi``, ``btr_acs``
     - Candidate scheduler, descrambling, de-rate-matching, two tail-biting
       Viterbi engines, traceback, CRC check.
     - 21,000
   * - Burst tracker
     - ``btr_tracker``
     - State per carrier, jobs, descriptor FIFO.
     - 2,500
   * - Register file
     - ``btr_ahb_regs``, ``btr_cfg_cdc``
     - AHB-Lite slave, configuration and status crossings, counters.
     - 3,500
   * - Wrappers
     - ``btr_ram_*``, ``btr_clock_gate``, ``btr_clock_mux``, ``btr_sync``,
       ``btr_reset_sync``, ``lundy_pll``
     - Every SRAM, clock gate, clock mux, synchronizer and the PLL.
     - 200
   * - Total
     -
     -
     - about 51,000

The planned size is 50,000 synthesized cells, buffers and ties aside. The decoder
is the one unit whose size we can move. ``ACS_UNITS`` in ``lundy_pkg`` (64, 32 or
16) sets the states updated per cycle, and after the first synthesis it is set to
the value that brings the count nearest 50,000. No synthesis has been run yet, so
every cell count and cell area below is an estimate.


Symbol ring
-----------

The ring sizes follow from one beat. Four REs of two antennas at 8-bit I and Q
make 4 x 2 x 16 = 128 bits, one SRAM word. Each antenna also needs a 3-bit
exponent per beat, so a beat carries 6 exponent bits, and 16 beats fit in 96 bits
of one word. A symbol of 300 beats therefore takes 300 data words and
ceil(300/16) = 19 exponent words, 134 bits per beat against the 192 bits that
arrive. The exact compression rule and bit layout are given in *Ports and
registers*, section Formats, because the read port returns them unchanged.

Carrier c owns banks 4c to 4c+3, and beats are interleaved over them, so ingress
writes each bank at most every fourth beat of a carrier. Each bank holds 75 data
words of a slot and up to 5 of its exponent words, 80 words per slot. Three slots
use 240 of the 256 words.

.. list-table:: Ring word map (carrier c, slot s = 0, 1, 2)
   :header-rows: 1
   :widths: 40 30 30

   * - Content
     - Bank
     - Address
   * - Data beat b (0 to 299)
     - 4c + (b mod 4)
     - 80 s + floor(b / 4)
   * - Exponent word j (0 to 18)
     - 4c + (j mod 4)
     - 80 s + 75 + floor(j / 4)

For example, beat 137 of slot 1 of carrier 2 lies in bank 9 at address 114, and
exponent word 5 of that slot lies in bank 9 at address 156. Slots are taken round
robin, and only the slot tag (carrier, subframe, symbol) is seen at the read port.

Three slots are enough because the demapper needs at most L = 3 control symbols
at once. Symbol l0 of a job is overwritten by symbol l0 + 3, which arrives one
symbol period (about 70,200 cycles) after symbol L - 1 at L = 3. The demapper
needs at most 8,000 cycles for all four carriers, so the control region is never
overwritten while it is read.


Read path
---------

The requirement is read data within 7 cycles of the request, from any bank, with
no contention. The ring is placed west of the inner corner, and each column of
four banks muxes its banks at the bank output register. The 128-bit return runs
west on M6 over the macros to the response register next to the west edge, so it
never goes round the inner corner. We plan six register stages after the request
is accepted, which leaves one cycle spare.

.. list-table:: Planned read pipeline
   :header-rows: 1
   :widths: 12 38 50

   * - Edge
     - Register loaded
     - Work in the cycle before
   * - 0
     - Request port register (request accepted)
     - Input delay of 509 ps and the wire from the pin
   * - 1
     - Lookup register, west strip
     - Whole-tag compare against the carrier's three slots, bank and address
   * - 2
     - Bank address register in the column channel
     - Transport east along the spine, up to about 200 um
   * - 3
     - SRAM input (the macro samples its pins)
     - Setup of 50 ps, 55 ps with the 10% derate
   * - 4
     - Bank output register with the 4:1 column mux
     - SRAM read of 218 ps, 240 ps with the derate, then the mux
   * - 5
     - Return register, west strip
     - Transport west on M6, up to about 200 um
   * - 6
     - Response port register (``rd_rsp_valid`` high)
     - Output delay of 509 ps is outside

The M6 load over the ring is the other limit. The ring block is about 178 um
high (two rows and the spine), which gives about 2,780 M6 tracks. At any cut
across the ring the column outputs take 4 x 128 = 512 wires, counting the westward
returns to the read port and the eastward ones to the demapper, and the ingress
write buses add about 250. That is a little over a quarter of the tracks before
the M6 power straps, which is why each column muxes its banks before the return
rather than sending 16 unmuxed buses. There are two write buses because a beat
brings 134 bits and one 128-bit word can be written per bus and cycle. The even
and odd banks each have their own address and low 96 data bits, and share the
high 32, which are forced to zero at the bank that takes the exponent word, since
the SRAM has no write mask. An exponent word always goes to the parity that the beat of that cycle
does not use. Word j with j even is written with beat 16j + 15 (or beat 299),
which lies in an odd bank, and word j with j odd with beat 16j + 16, which lies
in bank 0 of the carrier.


Soft buffers and survivor memories
----------------------------------

Each carrier has one 256x32 soft buffer. Word p (0 to 143) holds REG quadruplet
p of the PDCCH bit block, which belongs to CCE floor(p/9). Its eight bits are
b(8p) to b(8p+7) of 3GPP TS 36.211, section 6.8.2, still scrambled, with bit j at
bits [4j+3:4j] as a 4-bit two's complement soft value saturated to -7..+7. A
positive value means that bit 0 is more likely. QPSK symbol q of the quadruplet
carries bits 2q (I) and 2q+1 (Q). Sixteen CCEs of nine REGs give the 144 words.
A buffer belongs to the demapper until its words are written and then to the
decoder until that carrier's six candidates have finished, so the demapper waits
for a buffer that is still being decoded.

``btr_blind`` meets the demapper and the tracker at the ports below. They are
given here because ``ACS_UNITS`` is a constant of the package, so a value other
than the package's can be built and verified only at this unit. Every input is
registered once on entry, and ``sb_free``, ``res_valid`` and ``round_done`` come
from registers.

.. list-table:: Ports of btr_blind
   :header-rows: 1
   :widths: 28 10 62

   * - Signal
     - Dir
     - Meaning
   * - ``sb_wr_valid``, ``sb_wr_carrier``, ``sb_wr_addr``, ``sb_wr_data``
     - in
     - One soft-buffer word a cycle, words 0 to 9 x min(N_CCE, 16) - 1 of the
       carrier. A word is written only while that carrier's ``sb_free`` is high.
   * - ``dm_done_valid``, ``dm_done_carrier``, ``dm_done_subframe``,
       ``dm_done_half``, ``dm_done_ok``, ``dm_done_cces``
     - in
     - One-cycle pulse after the carrier's last word, with the job's tag, whether
       the job succeeded and its CCE count. It is taken only while ``sb_free`` of
       the carrier is high, and ``sb_free`` falls at the second edge after it, ok
       or not.
   * - ``close_valid``, ``close_subframe``, ``close_half``, ``close_mask``
     - in
     - One-cycle pulse that closes a half, with the mask of the carriers that have
       a job in it. It may come before or after their done. Two closes can wait,
       and a third that finds both places taken is dropped.
   * - ``sb_free[3:0]``
     - out
     - High while the demapper may write the carrier's buffer. It stays low from
       the done until that carrier's result, and rises at the edge at which
       ``res_valid`` rises for it. A carrier in the waiting close's mask whose
       done carries another tag has its buffer released with no result.
   * - ``res_valid``, ``res_carrier``, ``res_subframe``, ``res_half``,
       ``res_found``, ``res_payload``
     - out
     - One-cycle pulse per result, exactly one for each carrier in the mask of a
       dispatched close. A carrier whose job failed, or that has fewer than four
       CCEs, gets not found at once. Results come at most one a cycle.
   * - ``round_done``, ``round_cycles``, ``round_candidates``
     - out
     - One-cycle pulse at the last result of a close, with the edges from its
       dispatch to that result, both counted, and the candidates dispatched.

A close is dispatched once every carrier in its mask has given its done with the
same tag and the previous close's results are all out.

Each engine has one 128x64 two-port survivor SRAM. A word holds one trellis step,
the 64 decisions of the 64 states. The 128 words form four regions of 32 steps,
of which a pass over the 31 steps uses 31. Passes write the regions in turn, and
the traceback of a candidate reads the region of its last pass while the next
candidate writes the other three. This is what lets traceback overlap the next
candidate.


Blind decoder budget
--------------------

Format 1C for the CC-RNTI carries 15 bits, so with the 16-bit CRC K = 31 and the
rate-1/3 tail-biting code gives 93 coded bits and 31 trellis steps per pass. With
64 ACS units the engine does one step per cycle, and three passes take 93 cycles.
An AL4 candidate has E = 288 soft bits (36 soft-buffer words) and an AL8 one 576
(72 words). We plan about 160 cycles per candidate, which requires the load of
the next candidate to overlap the passes, and the traceback to overlap the next
candidate's passes.

A subframe with four carriers has 24 candidates, six per carrier. Engine 0 takes
carriers 0 and 1 and engine 1 carriers 2 and 3, each running its 12 back to back,
so a round takes 12 x 160 = 1,920 cycles against the 2,000 of the requirement.
The margin is 80 cycles (4%). At 16 ACS units a step takes four cycles, so a
candidate takes about 640 cycles and a round about 7,700. The throughput goal
scales the measured figure by ``ACS_UNITS`` / 64.

All 24 candidates exist only when every carrier has at least 16 CCEs. At L = 1
the first symbol has two REGs per RB (the CRS of ports 0 and 1 take the other
REs), 200 in all, less 4 for the PCFICH and 3 per PHICH group.

.. list-table:: CCEs at L = 1, 100 RBs
   :header-rows: 1

   * - PHICH N_g
     - PHICH groups
     - Free REGs
     - CCEs
   * - 1/6
     - 3
     - 187
     - 20
   * - 1/2
     - 7
     - 175
     - 19
   * - 1
     - 13
     - 157
     - 17
   * - 2
     - 25
     - 121
     - 13

At L = 2 or 3 the later symbols add 300 REGs each, so every carrier has more than
16 CCEs. Only L = 1 with N_g = 2 drops candidates (AL4 at CCE 12 and AL8 at CCE
8), leaving four per carrier.


ACS loop
--------

The add-compare-select loop is the one path that cannot be pipelined, because
each trellis step needs the metrics of the step before. The loop runs from the
path-metric register through a 12-bit add, a 12-bit compare and the select back
to the register. Of the 1,017 ps period, 30 ps go to uncertainty, and the 5% OCV
derates on data and clock leave about 940 ps. We expect about 550 ps of logic at
SS, which leaves about 390 ps for the butterfly wiring among the 64 registers.

Twelve bits are enough because the metrics are compared modulo 2^12. An AL8
candidate repeats each coded bit at most ceil(576/93) = 7 times, so a soft sum
stays within 7 x 7 = 49 in magnitude, provided the de-rate-matcher does not
saturate it lower. A branch metric of three sums lies within 147 in magnitude,
and two branch metrics differ by at most 294. With six memory stages the spread
of the path metrics is at most 6 x 294 = 1,764, and twice that is below 4,096.
The best-state search and any normalization therefore stay out of the loop.

Each engine gets a region of about 52 x 52 um with its survivor SRAM beside it.
About 9,500 cells with scan and repair at an estimated 0.15 um2 a cell fill
about 1,425 um2 of its 2,704 um2, and no butterfly wire is longer than the
region's diagonal of about 74 um.


Demapper budget
---------------

The demapper must finish a carrier within 2,000 cycles of the last control
symbol becoming readable at L = 3, so four carriers take at most 8,000 cycles,
about a ninth of a symbol. The work is set by the REs it must combine: 16 CCEs of
36 REs give 576 PDCCH REs, and the channel estimate takes the 200 CRS of port 0
in the first control symbol, or 400 with port 1 as well. At one RE (both
antennas) per cycle that is about 980 cycles, which leaves about 1,000 for the
PCFICH decision, pipeline fill and the cycles lost to the read port, which has
priority over the demapper at the banks.


Port budgets
------------

Budgets count from the mean clock arrival at the registers. The core period is
1,017.25 ps, and 30 ps of setup uncertainty is taken from what is left inside.

.. list-table:: Port budgets
   :header-rows: 1

   * - Group
     - Budget outside
     - Left inside
   * - RE ingress
     - 40%, 407 ps
     - 580 ps
   * - Read port and descriptors
     - 50%, 509 ps
     - 478 ps
   * - Frame strobes (input only)
     - 45%, 458 ps
     - 529 ps
   * - AHB-Lite (hclk, 2.5 ns)
     - 1.25 ns
     - 1.22 ns
   * - Scan (test, 10 ns)
     - 50%, 5 ns
     - 4.97 ns

Every core data port is registered at the boundary, and port registers sit within
10 um of their pins on an ungated clock. All port registers on the three edges
must arrive within max(5% of the period, 30 ps), that is 51 ps, of the mean at
SS, TT and FF. Every input is driven by BUFx2_ASAP7_75t_R and every output loaded
with 10 fF in the SDC.


Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 30 16 12 28

   * - Clock
     - Source
     - Period
     - Modes
     - Use
   * - ``core``
     - ``u_pll/clk_out`` through ``u_core_clock_mux``
     - 1.01725 ns (983.04 MHz)
     - func
     - everything but the register file
   * - ``hclk``
     - port ``hclk`` through ``u_hclk_mux``
     - 2.5 ns (400 MHz)
     - func
     - AHB register file
   * - ``ref``
     - port ``pll_ref_clk``
     - 52.083 ns (19.2 MHz)
     - func
     - PLL reference only, no registers
   * - ``test``
     - port ``test_clk``
     - 10 ns (100 MHz)
     - shift, capture
     - both trees, through the bypass muxes
   * - ``core_clk_out``
     - generated on the port from the core mux output
     - as ``core``
     - all
     - forwarded to the neighbours

Setup uncertainty is 30 ps and hold uncertainty 8 ps on every clock. ``core`` and
``hclk`` are asynchronous to each other, and the PLL lock output is asynchronous
to both. The PLL divides 19.2 MHz by 5 and multiplies by 256, which gives
983.04 MHz, 32 times the 30.72 Msps sample rate. The dividers are tied to
``PLL_DIV_REF`` and ``PLL_DIV_FB`` in ``lundy_pkg``, so they are static in every
state. The PLL reset comes from ``PLL_CTRL.RESET``, whose reset value is 0, so an
hclk reset never stops the core clock. We model ``clk_out`` as held low until
``lock`` rises.

The core tree is built by the tree builder from the output of
``u_core_clock_mux``, gated nets included. Flops and clock buffers are LVT, and
the tree is routed on M5 to M7 with a non-default rule. The hclk tree covers the
register file only. Clock gates are placed on each Viterbi engine, the demapper
datapath and the detector datapath, and every gate enable is ORed with the
domain's reset so that gated registers see the reset edges. Port registers sit on
no clock gate.

Each of the 20 single-port SRAMs (the 16 ring banks and the 4 soft buffers) has a
clock gate of its own inside its wrapper, enabled by the SRAM's chip enable and
opened by ``scan_en``. A macro with its chip enable low does nothing and holds
its read data, so the gate removes only clock edges on which the SRAM would not
act. The SRAM views put 1.345 pJ on every clock edge whatever the chip enable, so
each of these SRAMs draws an estimated 2.64 mW at 983.04 MHz when it runs free,
52.8 mW for the 20. These figures rest on the abstract views and are estimates,
like the views' timing. Sign-off's power check adds the specification's macro figures
(2.5, 0.8 and 1.2 mW) to the views' own power of each macro instance whatever its
activity, so that part of the macro load does not fall with the gates, and the IR
check draws the same power, so the macros' IR load stays at least at those
figures. On the workload their chip enables are high 3.5% (ring banks) and 0.55% (soft
buffers) of the cycles. The gate's enable is not ORed with the reset: nothing in
an SRAM is reset, and its chip enable is low while the core is in reset. The two
survivor register files are not gated: their views draw 0.31 mW each. Both
enables reach their gate from a register or through the few gates of the soft
buffers' select, as they reach the macro's chip enable today.

Clock tree
~~~~~~~~~~

The tree builder puts the four clock gates on a short tree of their own, two
buffers below the root, and builds each gate's subtree and the ungated registers'
tree separately. Each of these is balanced within itself, but not against the
others. On route 2 the branch means at SS lay between 463 ps and 550 ps and the
registers spread over 125 ps, because the demapper's registers cover most of the
die and its subtree is the deepest. In the layout of 60625c0 the gates' own tree
reached the demapper's gate, 29 um from the root buffer, over two buffers and
nets of 143, 70 and 243 um of routed wire, and that branch came about 100 ps
after the registers' tree at sign-off. Each top-level gate therefore takes its
clock from a BUFx24 of its own beside the root buffer, with a further BUFx24
every 60 um on the way to it, and the buffers of the gates' tree are taken off.
The SRAMs' own gates stay on the register tree (below).

The leaf sizes and the balance read the parasitics of a global route of the
placed design, not the placement estimate. On the placed tree of 60625c0 the
estimate read the means of the gated branches and of the ungated registers
within 7 ps of each other, while its global route read the demapper's branch
latest (mean 671.5 ps at SS against 592.3 to 626.2 ps for the other gated
branches), as sign-off did on the routed database. Each edit is routed
incrementally before the next reading.

The tree builder characterizes a single buffer and so puts a BUFx24 on every
leaf, although the median leaf drives about 14 fF. Before the balance each leaf
buffer takes the smallest of BUFx4f, BUFx6f, BUFx8, BUFx12f, BUFx16f and BUFx24
that keeps the slew at its sinks within 45 ps at SS on the placement estimate
(``flow/clock_leaf_size.tcl``), once the tree builder's dummy loads, which only
even out leaf loads for its own balance, are taken off. On the candidate's placement that gave 312 BUFx4f
and 506 BUFx6f among 829 leaves and took the leaves from 363 to 105 um2. A leaf
whose sinks are still over 45 ps on the global route then takes the next size,
in up to three passes: in the layout of 60625c0 two sinks of a leaf sized on
the estimate alone had 75.6 ps at SS after routing.

A register placed far from the other loads of its leaf can still end a long
branch of the leaf's routed net. The buffer ECO on the routed database therefore
puts a BUFx2 (LVT) beside each register or clock gate whose clock pin is over
58 ps at TT (60 ps allowed), so that the long wire ends at the buffer's input
(``flow/eco_buffers_view.tcl``). In the layout of d73fa48 one register 40 um
from the other 13 loads of its leaf had 72.0 ps at TT where they had 32 ps. A
buffer costs its own delay in the skew, so pins within the limit keep their
wire: with a 50 ps threshold a synchronizer flop at 54.4 ps, 126 um from its
hclk leaf, took a buffer and came 29 ps later at SS, which took the hclk
registers' skew from 22.6 to 51.8 ps.

The spread is why we balance the core tree after it is built (``flow/cts_balance.tcl``).
The clock mux's AO21 first gets two BUFx24 beside it, one for every tree cell
that it drove and one for the forwarded clock's wire to ``core_clk_out``, which
was most of its 47 fF. Its slew had been 120 to 250 ps at SS, and taking that
load off brought the mean register arrival from 621 ps to 523 ps at SS in
build 2. Then delay buffers (BUFx2,
LVT like the tree) go in ahead of tree cells from the root down. Each cell gets
as many as the latest sink below it allows at both corners, counting 30 ps a
buffer at SS and 18 ps at FF, which is the most one added in the first trials,
so that no branch overshoots. The target is the latest register arrival, and
four rounds bring every register to within about two buffers of it. A cell that
drives both tree cells and sinks is held back by its latest child, so each of
its own sinks then takes the buffers that it lacks by itself; in the layout of
60625c0 one port register left so was 117.6 ps ahead of the port registers' mean. Balancing at
SS alone left 56 ps of register spread at FF, since the long wires of the
demapper's subtree do not speed up with the cells, so both corners are aimed at.

SRAM clock pins are taken off the tree before it is built, and each SRAM is hung
on a leaf buffer of its own beside its clock pin, driven from the same net as
the nearest register's leaf. For a gated SRAM the clock gate takes the place of
that leaf buffer. Its clock input is taken off the tree before it is built and
joined afterwards to the net that drives the leaf buffer of the nearest register
on the ungated core tree, never to a net inside a gated branch, and the gate
stands beside the SRAM's clock pin. The SRAM's clock then passes the same number
of stages as before, its own gate being the only gate on the way, and the balance
aims the SRAM's clock pin behind the gate at the same offset. The gate is sized up
to ICGx5 there, because the wrapper's ICGx1 would drive the macro's 25 fF clock
pin with about 185 ps of slew at TT, where 60 ps is allowed (ICGx5: about 48 ps).
The planned SRAM latency is 60 ps before the registers'
target at SS and 36 ps at FF. The SRAM inputs need about 50 ps of hold, and on
route 2 every path into an SRAM had at least 280 ps of setup slack at SS and
every path out of one at least 420 ps, so clocking the SRAMs early costs nothing
that binds.

.. list-table:: Clock tree budget, at the registers' clock pins
   :header-rows: 1
   :widths: 14 20 20 46

   * - Clock
     - Insertion, SS / FF
     - Skew, SS / FF
     - Basis
   * - ``core``
     - 650 / 360 ps
     - 50 / 50 ps
     - 5% of the period for skew. With the derates at 5% early and late, the
       part of the tree below the root buffer (about 500 ps of 600 at SS) costs
       10% of itself, 50 ps, on a path between two branches. With the 30 ps of
       setup uncertainty, 130 ps of the 1,017 ps period go to the clock, and
       every register path keeps 887 ps at SS.
   * - ``hclk``
     - 300 / 170 ps
     - 30 / 30 ps
     - 2,500 ps period with 1,250 ps port budgets, so the tree is sized for its
       227 registers and hold, not for setup.
   * - ``test``
     - as ``core`` and ``hclk``
     - as ``core`` and ``hclk``
     - The test clock drives both trees through the muxes. Delay buffers on the
       hclk mux's test leg bring the hclk tree's mean up to the core tree's
       (see *Test modes*), and the paths between the trees meet hold by the
       flow's repair in shift and capture, in both directions.

Hold is what the tree costs most. At FF a path between two branches pays the
8 ps of hold uncertainty, about 30 ps for the derates on the uncommon part of the
tree, the skew, the flop's hold time, and the flow's 15 ps repair margin, so
direct register-to-register paths across branches take hold buffers even in a
perfectly balanced tree. ``scripts/clock_skew`` measures insertion and skew per
clock, kind of sink and branch at one corner, and its figures on the routed
database are in the run records.


Modes and resets
----------------

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 12 10 26 40

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Timed by
   * - func
     - 0
     - 0
     - core from the PLL, hclk, ref
     - sign-off, SS and FF
   * - shift
     - 1
     - 1
     - test on both trees
     - sign-off, SS and FF
   * - capture
     - 1
     - 0
     - test on both trees
     - our own capture STA script, SS and FF

In capture mode both trees run from ``test_clk``, so the paths between the core
and hclk domains, which are asynchronous crossings in func, become ordinary
single-clock paths at 10 ns. Sign-off times func and shift only, so we time
capture with our own STA script, and the mode stays on the pending list until
that script has run clean.

Under ``test_clk`` the hclk tree (about 230 ps at SS) would be reached about
340 ps before the core tree, so every path from the register file into the core
would fail hold by about that much, which the functional constraints cannot see.
On release 1.0.1 the 83 configuration words and request stages of that crossing
took about 1,280 hold buffers in shift at SS. Once the core tree is built
and balanced, the flow therefore puts delay buffers on the hclk mux's test leg,
between the gated ``test_clk`` and the mux's output gate. Their number is the
difference of the two trees' mean register latency below their muxes, in whole
buffers, at SS and at FF, whichever gives fewer. The stage counts a first chain
in the balance steps of 30 and 18 ps and then lengthens it by the step that the
timer reads on that chain (about 15 buffers of some 22 ps at SS and 10 ps at FF
on the placement estimate). The test leg carries no clock in func, where ``test_mode`` is 0, so the
functional clocks and their timing do not change. In shift and capture the hclk
registers are then reached about when the core registers are, and the paths
between the two domains become ordinary paths of one clock tree in both
directions. After the functional repair the flow repairs hold in shift and in the capture
configuration, in one session for each mode and corner (``flow/mode_hold.tcl``),
because sign-off times each mode at one corner and the port budgets count from
that corner's mean register arrival. Its buffers land on the paths between the
two trees, in both directions, and on port paths, which func bounds as crossings
or does not use. The
shift sessions put the case of ``scan_en`` on the scan flops' SE pins rather than
on the port, since OpenSTA passes no clock through an ICG whose SE is held at 1.
In shift and
capture the functional inputs count from the mean register arrival, like every
port in func. The outputs keep the ideal edge under a max delay of one test period,
10 ns, which the later hclk tree leaves far from binding.

``core_rst_n`` reaches the core through ``u_core_reset_sync``. While the PLL is
locked both of its edges pass a two-flop synchronizer and a release stage, so
port handshake outputs never change between core edges. Loss of lock asserts the
core reset at once, with the core clock stopped. ``ahb_hresetn`` is asserted
asynchronously and released synchronously by the AHB fabric. It clears the bus
flops of the register file directly, and reaches staging, CTRL, the handshakes and
the held copy only through the two-flop ``u_hresetn_sync``, so that a fall just
before an edge cannot load part of the held copy. In test mode the synchronizer passes ``core_rst_n`` straight
through. Registers use synchronous reset because no ASAP7 scan flop has an
asynchronous one, and only ``btr_reset_sync`` uses asynchronous-reset flops
(DFFASRHQNx1, QN only), which stay off the chains. What each reset does at the
ports is specified in *Ports and registers*.


Timing exceptions
-----------------

In func the only paths between ``core`` and ``hclk`` are the crossings of the
configuration and snapshot handshakes, the status levels and the reset
synchronizer. The SDC names their endpoints by instance, as leaf pins, and
checks each pattern against the pin count that the RTL gives: one first stage
per ``btr_sync``, the 83 bits of ``cfg_t``, the 24 snapshot bits of the read
data and three clear and preset pins of ``btr_reset_sync``. A pattern that finds
another count stops the SDC with an error, so a renamed or added register cannot
widen or narrow an exception unseen. Any other path between the two clocks stays
timed as a path between unrelated clocks, where sign-off shows it. The scan
chain on the hclk tree is timed against hclk at both of its ports for the same
reason. Every crossing is bounded to one core period, counted without clock
latency, and has no hold check, because the synchronizers and the handshakes
absorb the skew. No exception is a blanket false path.

The endpoint counts below come from an OpenROAD session on the routed route-2
database with the corrected ECO, with the SS Liberty and no parasitics. An
endpoint is counted once for each exception whose paths reach it. Shift and
capture run both trees from ``test_clk``, so they have no crossing exceptions.

.. list-table:: Timing exceptions by mode
   :header-rows: 1
   :widths: 10 30 16 10 34

   * - Mode
     - Covers
     - Kind
     - Endpoints
     - Reason
   * - func
     - from ``core_rst_n``
     - max delay, 1 core period
     - 3
     - Asynchronous reset port. The bound gives the first stages of
       ``u_core_reset_sync`` and ``u_ahb_regs/u_core_port_sync`` a clean edge.
       The third endpoint is the test-mode input of the reset mux, where
       ``test_mode`` at 0 stops the path.
   * - func
     - from ``core_rst_n``
     - false path, hold
     - 3
     - Hold has no meaning on an asynchronous input.
   * - func
     - falling edge from ``ahb_hresetn``
     - max delay, 1 hclk period
     - not counted
     - Asynchronous assertion. It reaches ``u_ahb_regs/u_hresetn_sync`` and the
       bus flops, which the next edge clears again and whose loads take them a
       cycle later. The release stays under the AHB input budget.
   * - func
     - as above
     - false path, hold
     - not counted
     - Hold has no meaning on an asynchronous assertion.
   * - func
     - through ``u_pll/lock``
     - max delay, 1 core period
     - 4
     - ``lock`` rises an unmodelled time after ``PLL_CTRL.RESET`` falls. The
       bound reaches ``u_ahb_regs/u_pll_lock_sync`` and the three clear and
       preset pins of ``u_core_reset_sync``.
   * - func
     - hclk to ``u_cfg_cdc/u_*_receive/u_req_sync/stage1_q*/D``
     - max delay, 1 core period
     - 2
     - Each request is held until its acknowledge returns, and enters a
       ``btr_sync`` first stage.
   * - func
     - as above
     - false path, hold
     - 2
     - The synchronizer absorbs the skew.
   * - func
     - hclk to ``u_cfg_cdc/pending_cfg_q*/D`` (79) and
       ``u_cfg_cdc/cfg_load_enables*/D`` (4)
     - max delay, 1 core period
     - 83
     - The held copy changes only while the handshake is closed, two core edges
       or more before core captures it. Synthesis names the four carrier
       enables of ``pending_cfg_q`` after the output they drive.
   * - func
     - as above
     - false path, hold
     - 83
     - The capture waits for the synchronized request.
   * - func
     - hclk to ``u_core_reset_sync/u_stage1/RESETN``, ``u_stage2/SETN`` and
       ``u_release/RESETN``
     - false path, hold
     - 3
     - ``PLL_CTRL.RESET`` reaches these pins only through the PLL. The lock
       bound limits the paths, and the release passes the three flops.
   * - func
     - core to ``u_ahb_regs/u_*_send/u_ack_sync``, ``u_need_config_sync``,
       ``u_core_reset_sync`` and ``u_snapshot_valid_sync``, ``stage1_q*/D``
     - max delay, 1 core period
     - 5
     - The acknowledges are held until their request falls, and the other three
       are levels, each into a ``btr_sync`` first stage.
   * - func
     - as above
     - false path, hold
     - 5
     - The synchronizer absorbs the skew.
   * - func
     - core to ``u_ahb_regs/hrdata[23:0]``, ``D`` pins
     - max delay, 1 core period
     - 24
     - The held snapshot has no reset and changes only at a capture, while a
       snapshot handshake is open. The read data register takes it only while
       none is pending or open and the synchronized valid flag, which a core
       reset clears, is high.
   * - func
     - as above
     - false path, hold
     - 24
     - The read waits for the closed handshake.
   * - func
     - from ``scan_in*``
     - max delay, 1 core period
     - 16
     - The scan ports carry no data with ``scan_en`` at 0. The bound keeps the
       chain ends near their pins.
   * - func
     - to ``scan_out*``
     - max delay, 1 core period
     - 16
     - As for the scan inputs.
   * - func
     - ``test_mode`` 0 and ``scan_en`` 0
     - case analysis
     - none
     - Selects the PLL and hclk. Only sign-off holds ``scan_en``, and the flow
       leaves it free so that shift paths get hold repair at the core clock.
   * - shift
     - from the functional inputs
     - max delay, 10 ns
     - 6,106
     - The tester holds the functional inputs while it shifts.
   * - shift
     - to the functional outputs
     - max delay, 10 ns
     - 199
     - The tester ignores the functional outputs while it shifts.
   * - shift
     - ``test_mode`` 1 and ``scan_en`` 1
     - case analysis
     - none
     - Selects ``test_clk`` on both trees and the scan inputs of every flop.
   * - capture
     - from the functional inputs
     - max delay, 10 ns
     - 6,106
     - The tester applies the functional inputs as in shift.
   * - capture
     - to the functional outputs
     - max delay, 10 ns
     - 199
     - The tester strobes the functional outputs as in shift.
   * - capture
     - ``test_mode`` 1 and ``scan_en`` 0
     - case analysis
     - none
     - Selects ``test_clk`` on both trees and the functional inputs of every
       flop.

Sign-off 2 counted 13 exceptions and 6,581 excepted endpoints over func and
shift. Capture is not a sign-off mode. Sign-off counts an exception once for
each SDC line that sets it, and counts the four case analyses too. At that time
the crossings were set in a loop, two lines for both directions, so the 13 were
the four case analyses, seven path exceptions in func and two in shift. The
endpoints were 276 in func and 6,305 in shift, as the table below shows.
Counted the same way in the session above, the named lists give 20 exceptions
and 6,576 endpoints. Sign-off has not yet read them. The same 117 endpoints
between the clocks are excepted as before, with the same bound (the session
found no slack among them changed), but five entries fall away. The three reset synchronizer pins are now bounded by the lock bound alone,
and the first stage of ``u_core_port_sync`` only by the two ``core_rst_n``
exceptions.

.. list-table:: Excepted endpoints, sign-off 2 and the named lists
   :header-rows: 1
   :widths: 40 30 30

   * - Exceptions
     - Sign-off 2
     - Named lists
   * - ``core_rst_n``, bound and hold
     - 3 + 3
     - 3 + 3
   * - ``u_pll/lock``, bound
     - 4
     - 4
   * - hclk into core, bound and hold
     - 88 + 88 (83 held copy, 2 requests, 3 reset pins)
     - 2 + 2, 83 + 83, 3 (hold only)
   * - core into hclk, bound and hold
     - 29 + 29 (24 snapshot, 4 synchronizers, ``u_core_port_sync``)
     - 5 + 5, 24 + 24
   * - scan ports, bounds
     - 16 + 16
     - 16 + 16
   * - func
     - 276 (9 exceptions, 7 lines)
     - 273 (14 exceptions), and the two ``ahb_hresetn`` exceptions, not counted
   * - shift, functional port bounds
     - 6,106 + 199
     - 6,106 + 199
   * - total
     - 6,581 (13 exceptions)
     - 6,578 (20 exceptions), and the two ``ahb_hresetn`` exceptions

Sign-off counts its own way. Its early run on the placed database of commit
60625c0 reads 22 exceptions, the two of the ``ahb_hresetn`` fall among them, and
6,197 excepted endpoints.


Scan
----

The design has full scan with 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``. The ports are declared in the RTL with ``scan_out`` tied to 0,
and the flow swaps in scan flops and stitches the chains by placement. Once the
tree is built, each chain is put in the order of the tree's leaves, so that
consecutive flops hang on one leaf net wherever they can, before any hold repair:
a scan link between two leaves has only the tree above them in common and needs
hold buffers at FF, one inside a leaf almost never does. Each chain
stays within one clock tree, and the chains are shared between the core and hclk
trees in proportion to their flops, which gives the register file about one
chain. At the planned size of about 16,000 flops a chain is about 1,000 flops
long, so one load takes about 10 us at 100 MHz. ``test_mode`` is static in every
mode, and ``scan_en`` opens every clock gate.


Floorplan
---------

The die is an L. The outer box is W x H with W = 1.6 H, and the northeast notch
of 0.4 W by 0.45 H is left for the FFT neighbour, so the L covers
(1 - 0.4 x 0.45) W H = 0.82 W H = 1.312 H^2. Starting utilization is 53%, counted
as synthesized cell area plus macro area over the L's core area, with the PLL at
its 40 x 40 um outline and its 5 um keep-out ring counted as free.

.. list-table:: Macro area
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - fakeram_256x128
     - 16
     - 16.72 x 84.0
     - 22,472
   * - fakeram7_256x32
     - 4
     - 8.36 x 42.0
     - 1,404
   * - fakeregfile_128x64
     - 2
     - 8.36 x 33.6
     - 562
   * - lundy_pll
     - 1
     - 40 x 40
     - 1,600
   * - Total
     -
     -
     - 26,038

The outline follows from the cell area A_cell of the first synthesis:

  H = sqrt((A_cell + 26,038 um2) / (0.53 x 1.312)),  W = 1.6 H

Until that synthesis we take A_cell as an estimate of 7,500 um2 (50,000 cells at
about 0.15 um2). That gives an L area of 63,280 um2, H = 219.6 um and
W = 351.4 um, with a notch of 140.6 x 98.8 um and the inner corner at
(210.8, 120.8). Every further 1,000 um2 of cells adds about 1,890 um2 to the L.
These are core dimensions, and the die adds the floorplan's core margin on every
side. The outline is recomputed from the first synthesis and becomes the goal on
``die_area_um2`` at RTL freeze. The die is a polygon if the flow carries one
through routing, and otherwise a rectangle with the notch blocked for placement
and on every layer. Note that scan insertion, the clock tree and repair add cell
area after synthesis, so the placed utilization will be higher than 53%.

The first synthesis at 16 ACS units gave 13,628.5 um2 of cells, and the macros
measure 26,039.8 um2 in the database. The floorplan script solves the formula for
the core inset by its 2.16 um margin and snaps the result to the rows and the M5
grid: the die is 389.664 x 243.540 um with the notch's corner at
(234.144, 134.190), so the notch is 155.520 x 109.350 um. The L covers
94,898.8 - 17,006.1 = 77,892.7 um2, and its core of 75,175.9 um2 starts at 52.8%
utilization. Sign-off reads ``die_area_um2`` from the die's outer box,
389.664 x 243.540 = 94,898.8 um2, so that is the figure for the goal at RTL
freeze.

::

   y=H  +-------------------------------+
        | row N: 8 x 256x128            |   notch
        | MY|ch|R0 MY|ch|R0 ...         |   (FFT neighbour)
        |== spine: write bus, demapper reads ==+  <- RE pins
        | row S: 8 x 256x128            | ingress, detector   RE pins
   read | (carrier c = column c)        | demapper, soft buffers x4
   port | south strip: AHB regs, CDC    | engines + survivors   [PLL]
   y=0  +-------------------------------------------------------+
          south edge: AHB, frame strobes, resets, test      ref, core_clk_out

The west part (0.6 W by H, about 46,300 um2) holds the ring in two rows of
eight, each row made of MY | channel | R0 pairs with 12 um channels. Two pin faces
share each channel, and the outer faces of a pair are backs. Carrier c owns the
pair in column c of both rows, column 0 being the westmost. A row is
4 x (2 x 16.72 + 12) = 181.8 um wide and 84 um high, which leaves about 29 um of
the west part's width for the west strip (read port and descriptor registers,
tracker) and the gap beside the notch edge, and 51.6 um of height for the spine,
the south strip (register file and crossings) and the north margin. The spine
runs between the rows level with the inner corner. Bank logic and output
registers sit in the channels. With the ring's 22,472 um2 and about 13,200 cells
the west part comes to about 53%.

The short leg (0.4 W by 0.55 H, about 16,980 um2) holds ingress and detector at
the inner corner next to the RE pins, then the demapper with the four soft buffers,
and the two engine regions with their survivor SRAMs towards the south edge. The
PLL sits in the southeast corner with its pins facing north. Its keep-out ring
makes a 50 x 50 um hard placement blockage, with routing blockages on M1 to M7
except the pin access lanes to the north, and the clock muxes sit just north of
it. The detailed router reaches a macro pin only through a via, so M6 stays open
over the PLL's pin strip (its top 0.432 um), where each M5 pin takes its via. The cells of these units (about 38,000), the soft buffers, the survivor SRAMs
and the PLL fill about 55% of the short leg, slightly more than the west part.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 30 20 14 36

   * - Edge
     - Groups
     - Pins
     - Layers
   * - Notch, both inner edges (about 239 um)
     - RE ingress
     - 202
     - M4 and M6 on the vertical edge, M5 and M7 on the horizontal one
   * - West (about 220 um)
     - Read port, descriptors
     - 185
     - M4 and M6
   * - South (about 300 um west of the PLL keep-out)
     - AHB, frame strobes, clocks and resets, test
     - 139
     - M5 and M7

Pins of each group are spread along their edge near the logic that they feed. At
about one pin per 1.2 um on the busiest edge, pin count does not limit the
outline. Signals use M1 to M7, and M8 and M9 carry power only. The SRAMs have all
signal pins on their west edge on M4 and obstruct M1 to M4, so they are placed R0
or MY, never rotated.


Power grid
----------

VDD and VSS use M1 and M2 rails, M5 and M6 straps over logic and macros (macro
grids reach the SRAMs' M4 pins), and an M8 and M9 mesh. We assume a bump array
with VDD and VSS each on a 50 um lattice, the two lattices offset by half a pitch,
with 16 um pads, and each pad is taken as source points on the M9 straps under it.
The rows are 25 um apart and alternate between the nets. Ten rows fit whole pads
on the 243.5 um height, centred with 9.3 um to spare at each edge, so each net has
five rows and a row within 35 um of the south edge, where the SRAMs draw most.
With nine rows, VSS had four and none below 46 um, and its drop near the soft
buffers was 3.58%.
The PLL's LEF puts VDD, VSS and VDDA as M8 bars, so the block's M8 straps stop at
the PLL edge and its M9 straps drop onto the bars. VDDA has its own two bumps over
the PLL and its keep-out ring, where no logic draws current, and its own M9 straps
onto the VDDA bars. VDDA never touches VDD.

.. list-table:: IR budget at SS (0.63 V)
   :header-rows: 1

   * - Rail
     - Load
     - Limit
     - Current
   * - VDD and VSS
     - logic about 60 mW (estimate), macros 45.6 mW, PLL 0.5 mA
     - 3%, 18.9 mV each
     - about 168 mA
   * - VDDA
     - PLL 2 mA
     - 2%, 12.6 mV
     - 2 mA

The macro load is 16 x 2.5 + 4 x 0.8 + 2 x 1.2 = 45.6 mW. Together with the logic
estimate that is about 1.7 W/mm2 over the L. About 25 VDD bumps fall on the L, so
each feeds about 7 mA. VDDA carries 1 mA per bump, and 12.6 mV at 2 mA allows
6.3 ohm from the bumps to the PLL's bars, which two short M9 straps meet with a
wide margin. Sign-off counts the PLL at 2.5 mA on VDD and VSS as well as VDDA,
which overstates its VDD load by 2 mA, and it checks 3% on every rail. The 2%
limit on VDDA is held by our own check.


Memories
--------

.. list-table:: Macros
   :header-rows: 1
   :widths: 16 8 26 18 32

   * - Use
     - Count
     - Macro
     - Size (um)
     - Wrapper
   * - Symbol ring
     - 16
     - fakeram_256x128, single port
     - 16.72 x 84.0
     - ``btr_ram_sp_256x128``
   * - Soft buffer
     - 4
     - fakeram7_256x32, single port
     - 8.36 x 42.0
     - ``btr_ram_sp_256x32``
   * - Survivor
     - 2
     - fakeregfile_128x64, two port
     - 8.36 x 33.6
     - ``btr_ram_tp_128x64``
   * - PLL
     - 1
     - ``lundy_pll``, black box with our LEF, Liberty and stub
     - 40 x 40
     - none

The SRAM Liberty views are typical only (read 218 ps, setup and hold 50 ps), so
they carry a 10% derate, and every timing figure that rests on them is an
estimate. Each bank arbitrates ingress writes first, then the read port, then the
demapper.
