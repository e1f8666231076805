r20: release 1.7, the TopMetal2 grid within the kit's recommended rule
====================================================================

Release 1.6's top drew its TopMetal2 straps 12 um wide and 4 um apart in
each VDD-VSS pair. The kit's recommended rule TM2.bR asks 5 um beside a
TopMetal2 line wider than 5 um over a run of more than 50 um, and each pair
runs the width of the core. Sign-off's run of the kit's deck leaves the
recommended rules out, so it passed that grid. This run redraws the grid,
adds the rule to sign-off's DRC, lays the top out again and signs both
levels off with one ``make signoff`` from a clean checkout. Every layout
step ran at four threads.

The rule and the grid
---------------------

- ``rules/topmetal2.drc`` is the project's KLayout script for TM2.bR, run
  by sign-off's DRC at both levels beside the kit's deck (``[decks] own``
  in each level's sign-off configuration): facing TopMetal2 edges under
  5.0 um apart with a common run of more than 50.0 um, where one of the
  shapes is wider than 5.0 um. Its check is transparent, since the wide
  parts it measures lie on TopMetal2's own edges.
- On release 1.6's top GDS, rebuilt from commit 270244e in a build of its
  own (its routed DEF equal to run r19's, ``dabfd8c6...8844``), the script
  marked 72 edge pairs, two at each of the 36 strap pairs, from x = 10.08
  to 5,829.12 um with their centres at (2,919.6, 38), (2,919.6, 78) and
  on every 40 um. The kit's deck, run where the kit keeps it with
  ``--table=topmetal2`` and its recommended rules on, marked none there
  and none on the new grid: its TM2.bR check is shielded.
- ``make topmetal2-space-test`` (in ``make signoff`` and in CI) draws
  straps and runs the script on them: 12 um straps 4 um apart over 60 um
  (marked), the grid as drawn now, 11 um and 5 um apart (clean), a run of
  only 50 um (clean), a 5.5 um line beside a 2 um one 4.99 um apart
  (marked), a 5 um line beside a 2 um one (clean) and a missing GDS (no
  report). It also runs the kit's deck on the first two and expects no
  marker from it. 8 of 8 cases passed.
- ``flow/top_pdn.tcl`` draws the straps 11 um wide with 5 um between the
  two of a pair. Their centres, the pitch of 40 um and the six taps a rail
  stay. The specification's drop estimate for the tap strap rises from
  0.30% to 0.33%.

Layout
------

The partition's RTL and flow did not change, and its routed DEF is byte for
byte release 1.6's. The top was laid out again from release 1.6's RTL; the
new grid moved the placement. Sign-off's whole run on the working build
then passed every check but the record, and the project's flat timing on
sign-off's parasitics failed setup at one chain end:

.. code-block:: text

  func     slow      -0.1444    -0.1444     0.2936    1/0     FAIL setup, setup TNS

The path runs from partition 1's chain 5 lockup latch, through its output
buffer and one ``sg13g2_buf_8`` over 2.6 mm, to ``scan_end_11`` beside its
``scan_out`` port on the west edge, with a slew of 2.20 ns at the flop.
The top's own view, which takes the partition's side from its Liberty view,
met it by 0.039 ns; flat timing gives the latch's clock and output 0.18 ns
more. A step before the ``scan_out`` hold step (``flow/chain_end_setup.tcl``)
now asks for 0.3 ns more setup at the 24 chain end flops in func, repairs
what falls short (that one endpoint, 31 buffers and one resize) and routes
the touched nets again with no violation. Flat timing then passed every
mode and corner (setup +0.115 ns at slow), and the record was taken again
from sign-off's size, placement, routing, parasitics, slack, corners,
clocks, constrained, exceptions, power and IR checks on that layout, with
the bench figures of the whole run before it (commit 6e2b81b).

Sign-off and checks
-------------------

Commit 6e2b81b was cloned with an empty build folder (a link to a cache
folder) and the locked folder beside the checkout, and ``make signoff``
started at 17:26 UTC. It rebuilt both levels with routed DEFs equal to the
working build's::

  78f82a2b313927770bfb4a037fdd5802e5dc21f3d27eeff82cceeba3c77a6693  deskew_partition_routed.def
  86357d01fb5ffebb519479e6424962ef6eb05773bf160b60668868d107c3bc66  deskew_top_routed.def

The partition's whole sign-off gave SIGNOFF PASS (30 checks, with
``own/topmetal2``). The top's whole sign-off passed lock, design, size,
structure, placement, antenna, grid, bench, equiv, crossings, macros,
parasitics, electrical, slack, corners, coverage, exceptions, clocks,
constrained, sdc, gatesim, routing, power, rtl, ir, lvs and mutants, and
its DRC was still running two hours after the run began, when the release
was handed over. Its verdict, the levels, goals and record checks after
DRC, and the project's own checks, which ``make signoff`` runs after it,
are not part of this record. The own checks below ran on the working
build, whose routed DEFs are the same files, with sign-off's parasitics
from its size, placement, routing, parasitics, slack and IR checks on that
layout; the project's TopMetal2 rule, run alone on its top GDS, found no
marker.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition, whole sign-off (clean run)
     - SIGNOFF PASS, 30 checks, lock, record and ``own/topmetal2`` among them
   * - top, whole sign-off (clean run)
     - 27 checks passed, DRC not ended at hand-over; SIGNOFF PASS (31
       checks) in the log read later
   * - released-set counter bench and its bad input
     - PASS; 4 of 4 cases caught
   * - flat timing on sign-off's parasitics
     - setup +0.115 ns (slow), hold +0.085 ns (fast), 24 chain crossings
       with 25.5 ns of hold
   * - chain flush, zero delay and fast-corner SDF
     - 32 of 32 chains at their stitched lengths, IDCODE 5DE5A001
   * - four-state reset, BIST, BIST with a stuck bit
     - PASS; 5,308 and 5,153 cycles, ID 44534B05; the stuck bit flagged in
       its macro alone
   * - layout check
     - utilization 53.2%, hold buffers 0.74% and 1.23%, island ties, spare
       ports, revision bits 0101
   * - shift drop at 1.25 times
     - partition 0.042% and 0.032%, top 0.561% and 0.568%
   * - stricter antenna deck
     - still running at hand-over, its bad inputs not yet run
   * - TopMetal2 space rule's cases
     - 8 of 8
   * - every other bad-input case (floorplan, gate-level, layout, shift
       drop, flat timing, hand-off, cell classes, added cells, release
       comparison, drop map, worst paths, identification)
     - passed

``--release`` was not run on this build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (r19)
     - Release 1.7
   * - top setup, hold (ns)
     - +0.216, +0.083
     - +0.156, +0.093
   * - flat timing setup (ns)
     - +0.108
     - +0.115
   * - placed cells, all levels
     - 124,428
     - 124,907
   * - top spare islands
     - 52
     - 51 (13,717 um2, 3.09% of the placed cells' area)
   * - top chains
     - 489 to 495 (1.2%)
     - 489 to 495 (1.2%)
   * - top hold buffers
     - 1.56%
     - 1.23%
   * - wire length, top (m)
     - 3.710
     - 3.605
   * - power, top with its partitions (mW)
     - 86.5
     - 87.0
   * - IR drop, top, VDD and VSS
     - 0.417%, 0.414%
     - 0.449%, 0.494%
   * - shift IR drop at 1.25 times, top, VDD and VSS
     - 0.535%, 0.539%
     - 0.561%, 0.568%
   * - slew, load at the top
     - 2.39 ns, 278 fF
     - 2.42 ns, 282 fF

The narrower straps raise the top's drop most on VSS in the hub strip
(0.494%, at x = 4,417 um, below the channel between partitions 2 and 3),
within the 0.8% a level.

On the working build, whose layout is the release's (the routed DEFs are
equal), the metal-only trial (``make revision-eco``) moved revision bit 1
to its tie-high partner: sign-off's frozen check found 0 changes to the
base layers, ports, pins, outline and clock tree, with routing and antenna
passing and 1 net rerouted. The island count (``make spare-cover``) found
that the final register places need 44 of the top's 51 islands, and the
best fresh cover found takes 34.

What was not checked
--------------------

The run's log, read after hand-over, shows that the top's whole sign-off
ended with ``SIGNOFF PASS deskew_top: 31 passed`` before the run was
stopped. Of the own checks after it, the released-set counter bench and
its bad input, flat timing at both corners and the chain flush at zero
delay passed; the rest had not run.

The rule script's own cases and the kit's deck on release 1.6's GDS ran
outside sign-off. ``--release`` was not run. The own checks after the
chain flush, the stricter antenna deck among them, did not run in the
clean run. The first layout of the new grid, before that step, passed the
whole top sign-off's DRC on the working build (``own/topmetal2`` among its
items), and its record check failed only because its figures left the
tolerance, which led to the recorded figures of commit 7baaf5f.
