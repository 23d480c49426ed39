Port and crossing mends
=======================

Six faults at the ports were found after release 1.1: four of function, where
requests meet (a claim of a tag that another slot holds, a start lost after a
missed freeing strobe, control symbols out of order, and ``re_ready`` falling
under a beat at every edge), and two of clock-domain crossing (an asynchronous
assertion of ``ahb_hresetn``, and a core reset under a snapshot read). Each was
mended at its cause in the RTL, and the testbench got a phase for each. This
record gives the runs before and after. The layout of the mended RTL is
recorded in ``runs/2026-12-25-mended-layout.rst``.

Causes and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Fault
     - Cause
     - Mend
   * - Same-tag claim
     - The claim carried only the carrier, so ``btr_ring_tags`` cleared only
       the slot that it reused. Another slot with the tag stayed readable, or
       became readable at its completion after the claim, and the lookup took
       the lowest matching slot.
     - The claim carries its subframe and symbol. ``btr_ring_tags`` retires
       every other slot of the carrier with that tag, readable or completing,
       and both lookups answer the claim's own tag with an error in the claim
       cycle. The demapper takes a counted control symbol out of its ready set
       at such a claim.
   * - Start lost
     - ``btr_detect_result`` decided the start from the tracker's busy flag,
       high for an ending carrier, sampled 35 to 40 cycles before the tracker
       took the result.
     - The detector reports a power step. ``btr_tracker_carrier`` decides START
       or a floor update in the cycle it takes the result, after the decoder
       result and the idle-first rule and before the strobe, and returns the
       floor update to the detector.
   * - Control symbols out of order
     - ``btr_demap`` kept only the latest readable symbol of each carrier and
       ran the PDCCH phase once it was l0 + L - 1 or later.
     - A mask of the readable control symbols of the latest subframe, and every
       symbol from l0 to l0 + L - 1 required.
   * - ``re_ready`` falls
     - ``btr_ring_write`` held the queue for the cycle after each 16th beat,
       for the exponent word, and for the first beat of a burst while any claim
       or drain was pending, so a burst took 319 write cycles.
     - Even and odd banks get write buses of their own, and an exponent word
       goes to the half that the beat of that cycle does not use. The first
       write of a burst waits only while a read of its own slot is queued, as
       a registered busy vector of each read port gives.
   * - ``ahb_hresetn`` assertion
     - The port went straight into the APPLY start, the handshake clear, and
       the synchronous reset of staging and CTRL, so a fall just before an
       edge could leave the held copy partly loaded.
     - A two-stage synchronizer takes the assertion to staging, CTRL,
       PLL_CTRL, the pending requests, the handshake start and clear and the
       held copy. A write in the first transfer after the release wins over
       the synchronized reset, so that transfer keeps zero wait states. The
       bus flops take the port directly, and the write index has no reset. The
       SDC bounds the fall to one hclk period without hold.
   * - Core reset under a snapshot read
     - The core reset cleared the held snapshot at a core edge while the hclk
       read data register could be taking it.
     - The held words have no reset. A core-side valid flag, cleared by the
       core reset and set by a capture, reaches the read data through a
       synchronizer, and the synchronized core reset turns the words off too,
       which also covers a stopped core clock.

Runs before and after
---------------------

Before is the testbench of commit 1851605 built on the RTL of release 1.1's
records (73ba967); after is the same testbench on the mended RTL (b36cdf9, and
60625c0 with the registered busy vector, on which all 12 runs pass too).
Each run was made with ``+period_ns=52.083``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 34 22

   * - Fault
     - Run [phase]
     - Before
     - After
   * - Same-tag claim
     - ``ring`` [same tag, busy], [same tag, ready]
     - FAIL, 358 errors: the first copy answers reads of the tag after the
       claim
     - pass
   * - Start lost
     - ``multi`` [missed strobe], ``config`` [late end]
     - FAIL, 3 errors each: START at symbol 7 instead of 0, DECODES one short
     - pass
   * - Control symbols out of order
     - ``symbol7`` [control order]
     - FAIL: ABORT for all four carriers, then STARTs at symbol 7
     - pass
   * - Claim of a counted control symbol
     - ``symbol7`` [control again]
     - FAIL, with the phase before it failing too
     - pass
   * - ``re_ready`` falls
     - ``bursts`` [ingress rate]
     - FAIL: 1,800 beats took 1,972 edges with ``re_ready`` low at 172; one
       burst alone took 336 edges for 300 beats
     - pass, 1,800 beats in 1,800 edges
   * - ``ahb_hresetn`` assertion
     - ``reset_ahb`` (APPLY trials)
     - FAIL, 3 errors: with the first low edge at W or W + 1 the APPLY is
       discarded, so the carriers read back through the read port are not the
       applied ones
     - pass
   * - Core reset under a snapshot read
     - ``reset_core`` [snapshot read]
     - pass: a simulation with zero delays cannot show a torn read
     - pass
   * - Stopped core clock (review M3)
     - ``reset_core`` [pll reset]
     - FAIL, 194 errors: the snapshot word reads its old value from the fourth
       hclk edge after the loss of lock
     - pass

Lines from the run before::

   BENCH FAIL bursts [ingress rate]: re_valid high at every edge of segments 47 to 49, but 1800 beats took 1972 edges with re_ready low at 172 of them (first at edge 101113)
   BENCH FAIL multi [missed strobe]: descriptor START carrier 2 subframe 9 symbol 7 ... expected START carrier 2 subframe 9 symbol 0
   BENCH FAIL symbol7 [control order]: descriptor ABORT carrier 0 subframe 9 symbol 0 ... expected END carrier 0 subframe 2 symbol 14
   BENCH FAIL reset_core [pll reset]: snapshot word 05c reads 00000001 with its address phase at hclk edge 4 after the loss of lock, expected 0

The unit benches got their own checks, each run once on the RTL before its
mend: the ring bench (stalls of ``ing_ready`` over 600 and 2,400 beats: 36 and
152 before, 0 after; same-tag claims: 679 and 670 mismatches before), the
ingress bench (each claim's tag), the demapper bench (symbols l0, l0 + 2,
l0 + 1: 103 errors before), the detector and tracker benches (an ending carrier
taken back to idle at symbol 0, with the old detector rule put in front of the
new tracker), and the register bench (staging reset within two edges of the
fall, APPLY lost at W and W + 1, held snapshot changed with no request open: 17
failures before). ``make unit`` runs them all.

The crossing check
------------------

``signoff run --only crossings`` reads the final database, so it ran on
floorplan databases, which hold the same netlist. With the RTL of 73ba967, the
fall of ``ahb_hresetn`` bounded as in the mended SDC, and the port named as a
reset, the check failed::

   FAIL  crossings    13 of 14 items passed, 96 s
     fail reset/ahb_hresetn: ahb_hresetn to u_ahb_regs.apply_pending_q: stage 1 of 2 (u_ahb_regs.apply_pending_q) must feed one flip-flop of its own clock and nothing else, and feeds u_ahb_regs.apply_active_q, u_ahb_regs.apply_pending_q, u_ahb_regs.held_cfg[0] and 84 more

The port reached 218 endpoints there, 83 of them in ``held_cfg`` and 83 in
``staging_q``. On the floorplan of b36cdf9 with the committed entries it passed
16 of 16 items. The port reaches the first stage of ``u_hresetn_sync``, which
the reset entry verifies, and the bus flops (``write_q``, the two error flops,
27 bits of the read data and the PLL lock synchronizer), which an entry of
scheme other lists with its reason and which the check prints as not verified.

Review
------

A review of the mends (``doc/design_review.rst``, *Review of the port and
crossing mends*) found four faults. Two were mended in the RTL of b36cdf9: the
write index lost its reset (M2) and snapshot reads also wait for the
synchronized core reset (M3). M1 (a symbol-7 result taken after the freeing
strobe can start a burst) is now stated in the specification, and M4 was
already met by the RTL.

Not shown
---------

- No simulation here has delays, so none shows a torn held copy or a torn
  snapshot read. The mends of those two faults rest on their structure and on
  the crossing check.
- A control symbol whose slot is reused by another symbol of its carrier
  (a fourth burst of the carrier inside the job) stays in the demapper's ready
  set, so the job reads a reused slot, meets a read error and fails, where
  waiting would also fail at the next strobe. No run covers it.
