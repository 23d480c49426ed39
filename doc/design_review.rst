Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in
it, and a second plan review followed once the unit interfaces and behaviour were
fixed. Each row below is one fault that a reviewer showed with a concrete case.
R1 to R14 come from the plan review and S1 to S6 from the second plan review. Rows
whose run has not been made yet say so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Four carriers start in one subframe. One demapper fills the buffers a
       carrier at a time, and engine 1 waits for carriers 2 and 3, so the last
       verdict comes about 4,560 cycles after the first dispatch at L = 1 and
       11,800 at L = 3, against 2,000.
     - high
     - A subframe's candidates are dispatched once every due carrier has its
       buffer complete, and each engine runs its 12 back to back (about 1,920
       cycles). The demapper gets its own bound of 2,000 cycles a carrier.
     - Workload run: 4,621 cycles for 24 candidates at 16 ACS units, 1,155
       scaled to 64. The goal ``blind_cycles_at_64_acs`` is judged only by a
       whole sign-off run, not yet made
   * - R2
     - Any subframe. Nothing removed the PDCCH scrambling, so no candidate
       passes the CC-RNTI CRC except by a false alarm.
     - high
     - The de-rate-matcher descrambles, with generator states for CCE 0, 4, 8
       and 12 prepared by jump-ahead once per carrier and subframe.
     - Every bench run decodes scrambled vectors of the model. A mutant with
       one descrambler bit stuck at 0 survived the bench, so this row is open
   * - R3
     - L = 2, RB 0. With frequency-first numbering every quadruplet after the
       first lands at the wrong index, and nothing gave L.
     - high
     - REGs numbered time first, L from the PCFICH, interleaver sized from L,
       demapping once every symbol from l0 to l0 + L - 1 is readable.
     - Runs ``symbol7`` (L = 1, 2, 3) and ``workload`` (L = 1, 3)
   * - R4
     - A burst from subframe 2 to 5 whose end is signalled in subframe 5. Only
       the start subframe was decoded, so no END was issued.
     - high
     - Demapping and decoding in every subframe of a burst in progress, as well
       as on a start.
     - Run ``multi``: bursts over several subframes ending by (-, Y) and (X, -)
   * - R5
     - A cell with CRS ports 0 and 1 sends the PDCCH with SFBC, and combining on
       the port-0 estimate alone leaves the port-1 term at signal power. A start
       at symbol 7 needs the CRS of symbol 7.
     - high
     - TWO_CRS_PORTS in the configuration, estimates for both ports from the
       first control symbol, SFBC combining across both antennas.
     - Run ``symbol7``: one and two CRS ports, starts at symbol 7
   * - R6
     - ``core_rst_n`` pulsed mid-burst while a clock gate is closed. The gated
       slot tags and tracker state see no edge, so a stale slot reads back
       without error.
     - high
     - Every clock-gate enable is ORed with the domain's reset. Asynchronous
       flops only in the reset synchronizer (DFFASRHQNx1, QN only).
     - Run ``reset_core`` (stale slot reads as error after the reset) and the
       four-state reset check, which passes in both reset orders
   * - R7
     - An AHB access in the first cycle after ``ahb_hresetn`` rises got OKAY
       while a release synchronizer still held the register file in reset.
     - medium
     - The bus flops take ``ahb_hresetn`` directly, since the fabric releases
       it synchronously, and a write in the first transfer after the release
       wins over the reset that the synchronizer still holds on staging and
       CTRL. The release is timed as an AHB input, and the fall reaches the
       held copy and the handshakes only through a two-stage synchronizer.
     - Run ``reset_ahb``: a write and reads in the first cycle after release
   * - R8
     - An ``ahb_hresetn`` between APPLY and the acknowledge let the core capture
       reset or torn values. After ``core_rst_n`` the core ran on reset values
       until the next strobe.
     - medium
     - The held copy has no reset and changes only on APPLY, and no reset cuts a
       handshake short. After its reset the core captures the held copy before
       it raises ``re_ready``.
     - Runs ``reset_core`` and ``reset_ahb``, and the register unit bench with
       either reset at 14 handshake phases
   * - R9
     - A read of subframe 3, symbol 0 after subframe 4, symbol 0 had landed
       matched on carrier and symbol only. A read looked up before an overwrite
       reached its bank after the new beat. Both returned wrong data.
     - medium
     - ``rd_req_subframe`` added and the whole tag compared. The overwrite point
       is the acceptance of ``re_first``, and ingress holds its first write until
       earlier reads have passed.
     - Run ``ring``: 121 reads accepted before an overwrite got old data and 139
       after it got errors, and stale reads of an earlier subframe
   * - R10
     - The locked ceiling of 100,000 cells lets a netlist of far more than the
       planned 50,000 pass the size check.
     - high as raised
     - None. The 50,000 of the requirements is an estimate, the ceiling only
       stops runaway synthesis, and ``ACS_UNITS`` is set to come nearest 50,000.
     - First synthesis: 118,135 logic cells at 64 ACS units, 100,837 at 16, in
       the run table and the README
   * - R11
     - A hand-built trunk to the middle of the L leaves gated branches
       unbalanced (84 ps) and its centre lies on a ring macro, against a port
       window of 51 ps at three corners.
     - medium
     - The tree builder works from the clock-mux output with every gated net,
       SRAM clock pins go on the register tree, and port registers sit on no
       clock gate.
     - Post-tree report of every port register against the mean at SS, TT and
       FF, and the sign-off clock check (not yet run)
   * - R12
     - A 40 x 40 um engine region holds about 9,500 cells at 98% once scan is
       in, before the tree and repair.
     - medium
     - About 52 x 52 um per engine, with the survivor SRAM beside it.
     - Global route 1: every path, the ACS loops included, meets setup with at
       least +0.6 ps at the slow corner with global-route parasitics (ORFS's
       figure). The density of each engine region is not yet judged
   * - R13
     - The read path has one spare cycle, not two, and only M6 runs west over
       the ring, so 16 unmuxed return buses would take most of its tracks.
     - medium
     - Each column muxes its four banks at the output stage, so 512 return wires
       cross in all. One spare cycle is stated.
     - Workload run: ``read_latency`` 6 over every bank and column. Global
       route 1: no overflow anywhere, M6 at 19.2% of its capacity over the die
   * - R14
     - VDD and VSS alternating on one 50 um array give each rail half the
       bumps, so the 3% limit had no margin.
     - medium
     - VDD and VSS each on a 50 um lattice, offset by half a pitch, with 16 um
       pads as source points. Two VDDA bumps over the PLL.
     - Sign-off IR on the first routed database, and our own VDDA check at 2%
       (not yet run)
   * - S1
     - The strobe of subframe s + 1 arrives before the last bursts of subframe s,
       since bursts lag the air time. Those symbols were tagged s + 1, so reads
       and jobs by tag missed them.
     - high
     - Each carrier latches the subframe number at its symbol-0 burst and tags
       symbols 0 to 13 with it.
     - Every bench run strobes inside the previous subframe's bursts and reads
       back by tag; the ingress unit bench checks the tags beat by beat
   * - S2
     - One enabled carrier whose control symbols never arrive held the
       subframe's dispatch, so no carrier was decoded.
     - high
     - Jobs served in readiness order, jobs cut off at the next strobe, and
       decoding closed at the strobe at the latest.
     - Run ``config``: one carrier stops in the middle of a burst while the others
       decode
   * - S3
     - An APPLY during an open handshake rewrote the held copy while the core
       captured it, giving a torn configuration.
     - medium
     - A second APPLY stays pending until the handshake closes, and the held
       copy is frozen while it is open. The capture after a core reset is a
       handshake too.
     - Run ``config`` and the register unit bench (pending and merged APPLYs)
   * - S4
     - The held copy has no reset, so at power-up the core captured undefined
       values, such as enabled carriers with random cell identities.
     - high
     - The held copy loads the reset configuration while both resets are
       asserted, and power-up asserts both for at least 8 hclk cycles.
     - Runs ``ahb`` and ``noise`` (power-up with both resets for 8 hclk cycles, no
       descriptor from the reset configuration), also from random initial state,
       and the four-state reset check
   * - S5
     - In scan capture both domains run from the test clock, so paths between
       core and hclk are real single-clock paths, and no mode timed them.
     - medium
     - A capture mode (``test_mode`` = 1, ``scan_en`` = 0, test clock on both
       trees), timed by our own STA script at SS and FF, and kept on the pending
       list until then.
     - Capture-mode STA run at SS and FF (not yet run)
   * - S6
     - An asynchronous ``core_rst_n`` changed ``re_ready`` and the other handshake
       outputs between core edges, where a neighbour can sample them mid-change.
     - medium
     - Both edges of ``core_rst_n`` are synchronized to the core while the PLL is
       locked.
     - Reset runs in mid-traffic pass. The sign-off crossing check is not yet
       run

The severities of S1 to S6 are our own grading of the failing cases.

Review of the release 1.1 changes
---------------------------------

For release 1.1 the plan adds a clock gate to each of the 20 single-port SRAM
wrappers, enabled by the SRAM's chip enable, and puts the scan chains in the order
of the clock tree's leaves once the tree is built. A reviewer who had no part in
the change got the requirements and the changed plan, and showed the four faults
below. Both changes are built and ran in the release 1.1 candidate
(``runs/2026-12-24-release-1.1-candidate.rst``), which gave SIGNOFF PASS. As
reviewed, each gate takes the place of its SRAM's leaf buffer on the ungated core
tree, its enable is the SRAM's chip enable, ``scan_en`` opens it, and its enable
is not ORed with the reset.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - An SRAM's leaf is taken from the nearest register's leaf net, which may lie
       under one of the four datapath gates. A soft buffer tapped under the
       demapper's gate gets no clock edge when the engines read it after the
       demapper has gone idle, keeps returning the last word written, and every
       candidate of that carrier fails its CRC.
     - high
     - The SRAM's gate is joined only to a net of the ungated core tree, so its
       own gate is the only gate on its clock path. The plan of the gates states the rule.
     - ``make sram-clock-path`` traces each SRAM clock pin back to the clock mux
       and passes with exactly one gate on all 24 pins of the candidate's final
       database (it fails on release 1.0.1's, which has none). Sign-off's gate
       simulation runs the bench on the final netlist and passed
   * - P2
     - The gate adds about one buffer delay (30 ps at SS, 18 ps at FF) to the
       SRAM's clock, which is half of the planned 60 and 36 ps offset. At FF a
       register-to-SRAM path then needs 60 ps of delay where it needed 42 ps, so
       the 138 inputs of each ring bank take hold buffers in the channels.
     - medium
     - The gate takes the place of the SRAM's leaf buffer, on the net that drives
       the nearest register's leaf, so the SRAM's clock passes as many stages as
       before.
     - ``scripts/clock_skew`` on the candidate: the SRAM pins' mean is 54.5 ps
       before the registers' at SS and 31.1 ps at FF, against 54.7 and 28.4 ps on
       release 1.0.1. The hold buffers on SRAM inputs were not counted apart
   * - P3
     - If the IR check took the macros' power from the views and the activity, the
       gated SRAMs would read 2.2 mW for all 22, far below the specification's
       45.6 mW, and the IR figures would be too low.
     - medium
     - Sign-off's power check adds the specification's figures (2.5, 0.8 and
       1.2 mW) to each macro's own power, whatever its activity, and its ir
       check loads each instance with that sum.
     - The ir check's instance loads in the candidate run: a ring bank 2.72 mW,
       a soft buffer 0.94 mW, a survivor regfile 1.64 mW
   * - P4
     - The 2.64 mW per SRAM and the 52.8 mW saving rest on the abstract views,
       which charge an idle clock edge as much as an access, and were not marked
       as estimates.
     - low
     - The plan of the gates marks them as estimates.
     - Plan text, *Clocks*

The severities are the reviewer's.

Review of the test-clock leg delay
----------------------------------

In the test modes ``test_clk`` drives both trees, and the hclk tree is reached
about 340 ps before the core tree at SS, so the configuration crossing took some
1,280 hold buffers in shift. The changed plan puts delay buffers on the hclk
mux's test leg, which carries no clock in func, so that the hclk registers are
reached about when the core registers are. A reviewer with only the requirements
and the changed plan showed the six faults below. The change is in the flow
(``flow/test_clock_align.tcl``), judged at the clock-tree and global-route
stages, and not yet in a whole run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - The shift constraints hold ``scan_en`` at 1 on the port, and OpenSTA passes
       no clock through a clock gate whose SE is 1, so sign-off's shift timing
       would leave the gated registers and their scan links untimed.
     - high
     - Sign-off times the registers behind such a gate in the shift mode on its
       own. The flow's shift sessions hold the scan flops' SE pins instead of the
       port, so that its repair sees the same registers. This is not new with
       the leg delay.
     - Sign-off's shift hold at SS, TT and FF passed on release 1.0.1
       (+13.5, +12.2 and +5.42 ps) with the case on the port
   * - T2
     - The chain is counted in steps of 30 and 18 ps, the most that a buffer adds
       inside the tree. A buffer that drives only the next one adds less, so the
       chain falls short and the rest of the gap lands on the crossing again.
     - low
     - The stage measures the first chain's delay from the timer and lengthens
       the chain by that measured step, at SS and FF, whichever allows fewer.
     - Clock-tree trial: the first 10 buffers read 217 ps at SS and 104 ps at FF,
       and 15 went in against a gap of 333 and 182 ps. Shift hold buffers at SS
       1,283 without the chain, 309 with it
   * - T3
     - Core-to-hclk paths had some 340 ps of hold margin in the test modes, and
       with aligned trees they have about none, so they take hold buffers too.
     - low
     - Both directions are repaired in the flow's shift and capture sessions, as
       any path of one clock. The plan says so.
     - The test-mode hold repair's counts in the trials (capture at FF 5 to 18
       buffers)
   * - T4
     - Capture is a mode in the plan, but sign-off times only func and shift.
     - medium
     - Capture stays with the project's own capture STA script, as before this
       change. Sign-off's configuration has two modes.
     - ``scripts/capture_sta`` at SS and FF in the next whole run
   * - T5
     - The plan's clock budget row for the test clock still says the two trees
       are not balanced.
     - low
     - The row is rewritten with the leg delay.
     - Plan text
   * - T6
     - In shift and capture the outputs keep the ideal edge, whose reason (the
       bus outputs leave the hclk tree early) no longer holds.
     - low
     - The outputs are bounded by a max delay of one test period, 10 ns, which a
       later hclk tree does not threaten. The reason in the plan is restated.
     - Sign-off's shift port budgets in the next whole run

Review of the port and crossing mends
-------------------------------------

Six mends changed the plan: the ring's write path split into even and odd banks so
that ingress takes a beat at every edge, a claim that retires every slot holding
its tag, the start decision moved to where the tracker takes a detector result,
demapper readiness over every control symbol, ``ahb_hresetn`` taken through a
synchronizer, and a valid flag in place of the held snapshot's core reset. A
reviewer with only the requirements, the plan and the specification showed the
four faults below and ten unclear places. The specification now states the
reuse order of the slots, that symbol 0 comes first among the control symbols,
and that an hclk reset alone does not cut a handshake short, and the plan's
exception counts include the new status synchronizer. The other unclear places
were already answered by the specification (the read of ``CTRL.SNAPSHOT`` during
an open handshake, demapper reads in the hold of a reused slot) or concern
pipeline depths that the plan does not derive.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - A carrier ends with (X, -) in subframe 4, and the strobe of subframe 5
       comes before the tracker takes the symbol-7 result of subframe 4. The
       carrier is idle by then, so a power step there gives START(c, 4, 7) inside
       the burst that has just ended.
     - medium
     - None in the RTL. The outcome follows the documented rule that a result
       acts on the state in which the tracker takes it, and the specification
       now states it. Strobes that follow the air time come during the bursts of
       symbols 11 to 13, long after that result.
     - Specification text, *Tracker and descriptors*. No bench run sends such
       an early strobe
   * - M2
     - The fall of ``ahb_hresetn`` close to an edge clears some bits of the
       write index and not the write flag, so a write to DETECT_CFG lands in
       CTRL, sets APPLY, and the held copy takes a staging copy that software
       never applied.
     - medium
     - The write index has no reset and loads every cycle, so a transfer at
       that edge is whole or dropped.
     - Structure only: a simulation with zero delays cannot show it. The
       crossing check lists the bus flops under their own entry
   * - M3
     - At power-up with the PLL not running, or after PLL_CTRL.RESET, the core
       clock stops, so the core-side snapshot valid flag is never cleared and a
       snapshot read returns the old or an undefined word.
     - medium
     - Snapshot reads also need the synchronized core reset released, which
       asserts without the core clock.
     - Run ``reset_core``, snapshot read across PLL_CTRL.RESET
   * - M4
     - The even and odd banks share the high 32 write-data bits, and the SRAM
       has no write mask, so an exponent word written beside a beat could store
       the beat's high bits, which a read of words 300 to 318 must give as 0.
     - medium
     - Already in the RTL: the shared bits are forced to zero at the bank that
       takes the exponent word. The plan now says so.
     - Run ``ring`` reads words 300 to 318 and compares all 128 bits

The severities are the reviewer's.

