Layout of f8865f9 from an empty build folder (stopped before sign-off)
======================================================================

The layouts with the buffer ECO's clock-pin slew step
(``runs/2026-12-26-clock-pin-slew.rst`` and
``runs/2026-12-26-clock-pin-slew-2.rst``) were made on an earlier build
machine, from commits that this history does not hold, and on a copy of an
earlier layout's build folder. This run lays out commit f8865f9, whose flow is
that of the second of them but for one comment, from an empty build folder on
this machine, with sign-off and the project's scripts meant to follow in the
same make. The session ends during the buffer ECO's incremental route, which stops
the run, so it has no sign-off and no script result.

Flow
----

A clean clone of f8865f9 in ``/work/rc16``, with ``build`` a link to the empty
folder ``/var/cache/lundy-rc16``::

   make signoff SIGNOFF_ARGS="--record -j 14"

.. list-table:: Stage times (s), from the make's log (ecobuf started at 10:42 UTC)
   :header-rows: 1

   * - netlist
     - synth
     - floorplan
     - place
     - cts
     - grt
     - route
     - eco
     - ecobuf
     - finish
     - total
   * - 548
     - 56
     - 352
     - 1,978
     - 2,623
     - 2,588
     - 6,148
     - 1,636
     - not ended
     - not run
     - 5 h 35 min when this was written

The project's ``make test`` ran beside the netlist to place stages in a clone of
its own (commit 15ddfeb, ``FLOW_CORES=6``: 10 passed, 0 failed in 3,367 s), so
those stages' times are not comparable. Detailed routing ran alone with the
flow's 12 threads and took 6,148 s, against 3,481 s for the layout of d73fa48
(``runs/2026-12-25-clock-tree-layout.rst``) on the earlier machine; the cause
was not looked into.

The stages repeated the layout of d73fa48 where the record of that run gives a
figure: the tree stage's gate feeds (11 feed buffers, the same five gates and
lengths) and its balance (776 buffers in four rounds, aimed arrival at SS min
554.0, mean 568.9, max 583.5 ps), the global-route stage's report (worst setup
-10.49 ps), the router (36,540 violations after the first iteration, 0 at the
end) and the threshold-swap ECO (-3.10 ps left at SS). The buffer ECO then read
as in ``runs/2026-12-26-clock-pin-slew-2.rst``::

   ECO view func typical: before setup 153.82 ps, hold 11.41 ps, 0 slew pins, 1 clock pins over 60 ps
   ECO: clock slew 72.0 ps at u_ring/u_bank_1/demap_valid$_SDFF_PN0_/CLK, a buffer beside it, now 6.9 ps
   ECO: 1 clock pins buffered for slew

Its first round read every view as that record gives, with 32 edits, and each
view after them positive with no slew pin and no clock pin over 60 ps::

   ECO view func slow: after setup 1.85 ps, hold 25.99 ps, 0 slew pins
   ECO view func fast: after setup 220.43 ps, hold 5.47 ps, 0 slew pins
   ECO view shift fast: after setup 4678.61 ps, hold 5.15 ps, 0 slew pins
   ECO round 1: 32 edits

(these are the views' figures on the unrouted edits; that record gives the
figures of the routed result). The incremental route of those edits read 201
violations after its first iteration and was at 50% of its second when this
record was written (11:52 UTC); the end of the session stops it.

Not run
-------

Everything after the buffer ECO's first round: the end of its incremental route and
report views, the finish stage, sign-off, the project's scripts, the hand-off
and a release run. The signed-off layout of the mended RTL stays the one of
``runs/2026-12-26-clock-pin-slew-2.rst``, made on an earlier build machine
with the flow of f8865f9 but for one comment.
