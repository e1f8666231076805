r18: release 1.5, the aligner's run control and reload repaired
===============================================================

Release 1.4, driven at its ports, lost a whole codeword set in two cases
(design review, "Faults of release 1.4 at its ports"). After a quick
disable and enable of the datapath the receivers stayed off until the stop
that followed the disable had ended, and one track's stale count, with no
track owing ``N``, reloaded ``N`` and put the set that the other 31 tracks
wrote out of range. This run repairs both in the RTL, lays both levels out
again and signs them off, once on a working build and then with one ``make
signoff`` from a clean checkout of the release. Every layout step ran at
four threads.

The repairs
-----------

- The receivers follow the enable in the cycle after it changes. The stop
  after a disable still frees every complete slot held at the disable, the
  complete slots of enabled tracks included, blocks range drops while it
  runs, and at its end restarts the aligner when the datapath is enabled
  again. A set written since the enable is complete at the earliest 160
  cycles after its FSYNC, and the stop ends within about 45 cycles.
- In the refresh pass after each load of ``N`` the lanes note which tracks
  hold or write a set from ``N`` to ``N+3`` and which hold or write one not
  older than ``N``. ``N`` stays when the first group is at least half of
  the second, and otherwise the oldest count beyond ``N+3``, which the lanes
  keep in the same pass, is loaded and voted on. A common load costs no
  cycle more.
- The version field is 4 (ID 0x4453_4B04, IDCODE ``32'h4DE5_A001``).

The top bench's run ``+test=repairs`` has two more cases,
``enable_again_quickly`` (2,673 cycles) and ``one_track_older`` (9,738
cycles). Both fail on release 1.4's RTL (no release within 700 cycles, and
``count d0fc released after d100`` with the 31 others erased) and pass on
release 1.5's. The hub's unit bench has two more cases, ``vote`` and
``quick``, which fail on release 1.4's RTL and pass now (20 of 20).

Layouts
-------

The first layout of the repaired RTL (commit 3da185d, build of the working
checkout) passed the partition's whole sign-off with its routed DEF byte
for byte that of r17, since the partition's RTL did not change. At the top
the floorplan check failed: two threshold registers of the configuration
copy were 332 um from the nearest spare island. Global placement had left
them, with seven other cells, over partition 0, and legalization moved them
500 um to the band north of the partitions, after the late spare pass had
judged their reach.

.. code-block:: text

  FAIL spares/reach: 3896 registers, the farthest u_cfg_shadow.cfg_thr_resync\[0\]$_DFF_PP1_
       at 331.7 um from island 41 (150 um at most), beyond: 2

The top's placement now moves cells that global placement leaves over a
partition to just beside its nearest edge where they may stand, stepping
past the regions of other groups (``flow/clear_blocks.tcl``), before the
late spare pass. The first try put the two registers beside partition 0's
west edge, inside the west column's region, which keeps them out, and
legalization moved them again (280 um from an island), so the move now
skips such regions. With that, the floorplan check passed (59 islands).

That layout's sign-off then found the 5.4 mm path from partition 3's BIST
fail flag to the BIST engine 0.68 ns short in func, with a 3.19 ns slew at
one inverter, although every ECO round had reported func clean. The third
round times the shift mode only, and each round judges its own repairs on
estimated wires. A fourth round now times func again on the wires as
routed. It started at -0.649 ns, repaired 8 endpoints and routed with no
violation.

.. code-block:: text

  fail setup/func/slow_1p08V_125C: -0.67866 ns (at least 0),
       g_partition[3].fail[3]$_DFF_PP0_/Q to u_mbist_engine.run_fail[15]$_DFFE_PP0P_/D

The top's mutants first caught 25 of 30 (26 needed). The new survivor let
every record of lane 3 vote, free slots and idle tracks included. A first
answer sent three sets while the ECC block took nothing, so that freed
slots still showed a count in the range of the stale candidate, and caught
the mutant in all four lanes at once, but not in lane 3 alone, whose eight
tracks cannot tip a vote of one track against 31. ``one_track_older`` now
ends with fifteen tracks, three or four in each partition, sending a stale
count against seventeen, so that the four or five tracks of any one lane
tip the vote, and it fails on the mutant in lane 3 alone.

Sign-off and checks
-------------------

Commit 7f75e54 was cloned with an empty build folder (a link to a cache
folder) and the locked folder beside the checkout, and ``make signoff``
ran and ended with exit 0 in 91 minutes 50 seconds at four threads a
layout step. A first clean run of the same commit had passed both levels'
sign-off when its machine was shut down during the project's checks, and
its logs were lost; the figures here are the second run's. Its routed
DEFs are byte for byte those of the first run and of the working build,
and the partition's those of r17::

  78f82a2b313927770bfb4a037fdd5802e5dc21f3d27eeff82cceeba3c77a6693  deskew_partition_routed.def
  5ca7c211595fb7c3097cee981b4aa347d7d2f24e4fe3eed4f7f1b62a31e0e940  deskew_top_routed.def

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition, whole sign-off
     - SIGNOFF PASS, 30 checks, lock and record among them
   * - top, whole sign-off
     - SIGNOFF PASS, 31 checks, lock, levels and record among them
   * - released-set counter bench and its bad input
     - PASS; 4 of 4 cases caught
   * - flat timing on sign-off's parasitics
     - setup +0.074 ns (slow), hold +0.085 ns (fast), 24 chain crossings
       with 25.5 ns of hold
   * - chain flush, zero delay and fast-corner SDF
     - 32 of 32 chains at their stitched lengths, IDCODE 4DE5A001
   * - four-state reset, BIST, BIST with a stuck bit
     - PASS; 5,308 and 5,153 cycles, ID 44534B04; the stuck bit flagged in
       its macro alone
   * - layout check
     - utilization 53.2%, hold buffers 0.74% and 1.18%, island ties, spare
       ports, revision bits 0100
   * - shift drop at 1.25 times
     - partition 0.042% and 0.032%, top 0.535% and 0.539%
   * - stricter antenna deck
     - PASS at both levels, 31 rule categories, 0 markers; its 4 bad
       inputs caught
   * - every other bad-input case
     - passed
   * - partition, ``--release``, on the same build
     - SIGNOFF PASS, 30 checks
   * - top, ``--release``, on the same build
     - SIGNOFF PASS, 31 checks
   * - CI on a fresh clone of 7f75e54, empty ``HOME``
     - 12 steps passed in 1,822 s, beside the sign-off

Sign-off notes in both ``--release`` runs that the kit's extra DRC rules
are left out at a release of over 10,000 cells. The whole runs in ``make
signoff`` gave no such note, and their ``drc`` passed (2,536 s at the
top).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (r17)
     - Release 1.5
   * - top setup, hold (ns)
     - +0.282, +0.078
     - +0.109, +0.075
   * - flat timing setup (ns)
     - +0.278
     - +0.074
   * - synthesized cells, top
     - 18,467
     - 19,198
   * - placed cells, all levels
     - 121,754
     - 122,845
   * - top spare islands
     - 58 (3.90%)
     - 59 (3.78%)
   * - top chains
     - 452 to 472 (4.2%)
     - 468 to 479 (2.3%)
   * - top hold buffers
     - 1.84%
     - 1.18%
   * - power, top with its partitions (mW)
     - 84.5
     - 86.4
   * - IR drop, top, VDD and VSS
     - 0.424%, 0.413%
     - 0.435%, 0.414%
   * - slew, load at the top
     - 2.42 ns, 276 fF
     - 2.41 ns, 267 fF

The top's synthesis grew by 731 cells for the vote (two 8-bit masks, their
counts and the candidate search in each lane, the totals and the round
counter in the aligner) and the run control. The top's setup slack fell
from +0.282 to +0.109 ns, and flat timing from +0.278 to +0.074 ns. At
the top the eight worst setup paths at slow (+0.109 to +0.146 ns) are
the recovery checks from the hub's reset register to the reset pins of
the slot copy and of spare island 52, each limited by about 0.27 ns of
clock skew; the ninth has +0.266 ns (``make worst-paths`` in the clean
run). No change was tried for them. The partition is release 1.4's
layout and its figures are r17's.

On the clean run's build, the metal-only trial (``make revision-eco``) moved revision bit 0 to its
tie-high partner: sign-off's frozen check found 0 changes to the base
layers, ports, pins, outline and clock tree, with routing and antenna
passing and 1 net rerouted. The island count (``make spare-cover``) found
that the final register places need 43 of the top's 59 islands and 28 of
the partition's 34; the best fresh covers found take 39 and 31.

What was not checked
--------------------

The hub's unit bench ran on the release's RTL
outside sign-off (20 of 20). The top bench's twelve runs took 23.8 s
of simulation in the top's sign-off, and 39 to 45 s in earlier runs beside
other work, against the 40 s aim. Flat timing, the
shift drop and the layout check above ran first on the working build,
whose layout is the same, and then again in the clean ``make signoff``.
