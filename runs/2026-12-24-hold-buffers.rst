Hold buffers by where they sit, and scan chains by clock leaf
=============================================================

The power and area split (``runs/2026-12-24-power-split.rst``) put 11,098 hold
buffers and 809 um2 on the routed release 1.0.1 candidate, and the hold-buffer
target of the next release asks for at most half of them. This record finds
where they sit, changes the one thing that places most of them, and judges the
change at the clock-tree stage.

Where they sit
--------------

``scripts/hold_sinks.tcl`` reads a database and, for every register data pin
(D or SI), counts the hold buffers (``hold`` and a number, in any module) in series ahead of it and whether
the register that drives the chain hangs on the same clock leaf net as the one
it feeds. On the final database of the candidate run (checkout of commit
8759b84, ``runs/2026-12-24-release-1.0.1-run.rst``)::

   LUNDY_ODB=.../6_final.odb openroad -no_init -no_splash -threads 1 -exit scripts/hold_sinks.tcl
   hold buffers: 11098
     master BUFx2_ASAP7_75t_R: 11098
   hold buffers in series chains ahead of a register's D or SI: 8362
   register data pins: D 14367, SI 14364

The script stops with an error and exit code 1 on a missing database and on a
database without hold buffers (both run, the second on the synthesis database).

.. list-table:: Register data pins by the hold buffers ahead of them (candidate, final database)
   :header-rows: 1

   * - Pin
     - Driver's clock leaf
     - No buffer
     - 1 buffer
     - 2 to 7 buffers
     - Buffers
   * - SI
     - same leaf net
     - 6,074
     - 91
     - 0
     - 91
   * - SI
     - other leaf net
     - 3,003
     - 3,827
     - 1,335
     - 7,636
   * - D
     - any
     - 14,072
     - 80
     - 215 (2 or 3)
     - 630

On the final database of the release 1.0.1 run (``runs/2026-12-24-release-1.0.1.rst``)
the script reads the same 11,098 buffers and the same SI rows; only the D rows
differ by a few pins, where the buffer ECO's delay buffers stand.

Five more SI pins, fed from the scan port buffers, have one buffer each. The
other 2,736 buffers stand where a net branches, ahead of several loads. So
7,636 of the 11,098 hold buffers (69%) sit on scan links between two flops on
different leaf nets, and a link inside one leaf almost never needs one. The
chains are stitched by placement after global placement (``flow/scan_stitch.tcl``),
before the tree exists, so 8,170 of the 14,348 links from flop to flop cross from one
leaf to another. Such a link has only the tree above the two leaves in common; at
FF it pays for the 8 ps of hold uncertainty, the derate on the uncommon part of
the tree, the skew between the leaves and the flow's 15 ps repair margin, and the
scan flop's QN-to-SI path is short. The functional repair in the clock-tree stage
times these links too, since the flow leaves ``scan_en`` free.

The change
----------

``flow/scan_restitch.tcl`` runs in the clock-tree stage (``flow/cts_post.tcl``)
after the tree is built and balanced and before any hold repair. Each chain
keeps its flops, its ports and its port buffers; only the order inside it
changes: the flops on one leaf net follow each other in a serpentine of 5 um
columns, and the leaves follow a serpentine of 20 um columns over their centres.
A synchronizer's first stage stays directly ahead of its second stage, so no
chain ends on a first stage. The SI pins are rewired without moving any cell;
a buffer that placement had put on a scan link and that is left without a load is
removed. Read on the candidate's clock-tree database in a session of its own,
and then again on the result, it gave::

   Scan restitch: 16 chains, links across leaves 8170 -> 1076, length 72146 -> 42227 um, 7012 buffers removed
   Scan restitch: 16 chains, links across leaves 1076 -> 1076, length 42227 -> 42227 um, 0 buffers removed

(the 7,012 buffers there were that database's hold buffers on the old links; the
second pass shows that the order is stable). With chain 3's output buffer removed
from that database, the script stops (``Scan restitch: chain 3 lacks a port
buffer``, exit code 1).

Trial at the clock-tree stage
-----------------------------

The clock-tree stage ran with the change on a copy of the candidate's build
folder up to placement (every stage up to ``place`` up to date by
``make flow-dry-run``), at 3 threads beside the release run. The stage's log
reads::

   Scan restitch: 16 chains, links across leaves 8170 -> 1076, length 72145 -> 42230 um, 66 buffers removed

(66 repair buffers of placement on the old links). The hold repair of each step
against the candidate's same stage:

.. list-table:: Hold buffers inserted in the clock-tree stage
   :header-rows: 1

   * - Step
     - Candidate (8759b84)
     - With the restitch
   * - functional repair after the tree (1,044 endpoints with the restitch, 5,279 before)
     - 8,072
     - 2,154
   * - shift mode, FF
     - 1,003
     - 886
   * - shift mode, SS
     - 1,281
     - 1,280
   * - capture mode, SS and FF
     - 0 and 5
     - 0 and 0
   * - hold buffers in the stage's database (``scripts/hold_sinks.tcl``)
     - 10,361
     - 4,320
   * - hold buffers added by the repair at global route (trial run on to that stage)
     - 737
     - 270

In the trial's database 13,217 SI links stay inside a leaf (50 of them with one
buffer) and 1,075 cross leaves (586 with buffers, 892 buffers in all).

What is left
------------

The 1,280 buffers of the shift repair at SS serve 93 endpoints, all in
``u_cfg_cdc`` (``pending_cfg_q[*]`` and the snapshot request synchronizer): in
the test modes the test clock drives both the hclk tree and the core tree, which
are not balanced against each other, and the hclk registers are clocked about
340 ps before the core registers at SS (``Hold repair shift slow: before -344.0
ps``). Lining the two trees up in the test modes is a change of the clock
structure and is not made here.

At global route the trial read a worst setup slack of -3.69 ps (-2.00 ps in the
release 1.0.1 run at the same stage, which ended at +2.38 ps after routing and the
ECOs), a wire length of 995,192 um against 1,029,788 um, and 41,524 um2 of design
area against 41,999 um2 (macros included).

The trial's detailed routing ran afterwards from that global route at 12 threads
and ended with 0 violations in 1 h 0 min (34.4 GB peak); its timing was not read.

Not done here: the trial stopped after detailed routing, so the hold buffers that
the ECO stages add, the setup after routing, the area and
the sign-off figures are not measured with the change. It has had no whole run.
