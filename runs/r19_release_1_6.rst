r19: release 1.6, the range rule and the reload repaired
=======================================================

Release 1.5, driven at its ports, still lost a whole codeword set (design
review, "Faults of release 1.5 at its ports"). After an enable, or after
every track had lost sync, one track's header could come first with a
stale or early count and load ``N`` alone, since the vote ran only in the
pass after the load. The other 31 tracks' sets of the next count then came
while that track held or wrote ``N``, lay out of range and were dropped.
This run repairs the rule in the RTL, lays the top out again and signs both
levels off with one ``make signoff`` from a clean checkout. Every layout
step ran at four threads.

The repair
----------

- The copy keeps for every slot whether its count lies from ``N`` to
  ``N+3`` and forms three track masks in every cycle: the tracks that back
  ``N`` (a set in range, or in sync with ``N-1`` as the newest), those that
  take part (backing, or any set held or written) and those that are
  counted (taking part, or in sync). A register holds the comparisons of
  twice the backing with the other two counts.
- An out-of-range set is dropped only while the backing is at least half of
  the counted tracks, the set's own track counted; from a load until ``N``
  first advances, more than half. A set one to four older than ``N`` is
  still dropped at any time once ``N`` has advanced.
- When the backing falls below half of the tracks that take part, the
  aligner loads ``N`` again by the vote, outside a release, not after the
  eighth candidate, and once 36 cycles have passed since the last advance.
  The vote counts every track that holds or writes a set, so that what it
  loads is not turned down at once.
- The version field is 5 (ID 0x4453_4B05, IDCODE ``32'h5DE5_A001``), and
  the metal-only trial moves revision bit 1 (version 5 to 7).

The top bench's run ``+test=repairs`` has one more case,
``first_header_alone`` (11,897 cycles), written from the interface
document. Its five parts put one track's
header 100 to 400 bits ahead of the other 31, with a count 6 to 300 older
or ahead, after a fresh enable and after a header lost on every track.
Release 1.5's RTL fails four of them (the lone set goes out with 31 tracks
erased, and ``C+1``, or ``C+1`` and ``C+2``, are dropped on the 31), and
release 1.6's passes all five. In the fifth (lost header, 250 bits ahead)
the lone set completes and goes out alone before the others' headers come,
which the rules allow, and ``C+1`` then goes out whole on the 31. The
scoreboard gained ``allow_alone`` for that outcome. The hub's unit bench
passes its 20 cases unchanged.

Two probes of the same case with other settings, not kept in the bench,
showed what the rules leave: a lone count two ahead lies within ``N`` to
``N+3`` of the others' count, so it is kept and goes out with the others
erased when ``N`` reaches it, and after a lost header with the lone header
200 bits ahead, the lone set (six older than the others' count) went out
alone, after ``C-1``, before their headers came. Both are listed in the
README.

Layout
------

The partition's RTL did not change, and its routed DEF is byte for byte
release 1.5's. The top grew by 1,610 synthesized cells (20,808), for the
per-slot range flags, the three masks, their counts and the comparisons.

The first clean ``make signoff`` of the repaired RTL (commit 2952acb) gave
SIGNOFF PASS at both levels (30 and 31 checks), and then the project's flat
timing on sign-off's parasitics failed shift hold at three chain outputs:

.. code-block:: text

  shift    fast       3.2894     0.0000    -0.0097    0/10    FAIL hold
      -0.010 scan_out[16]
      -0.004 scan_out[14]
      -0.004 scan_out[3]

The chain end flops at the top drive ``scan_out`` through the port buffer.
The port budget is counted from the register nearest the mean clock
arrival, which across the hierarchy is a partition register whose clock
comes later than the top register that the top's own view takes, so the
same paths met hold at the top (+0.043 ns in the flow's view). A last ECO
step on the routed top (``flow/port_hold.tcl``) now asks for 0.3 ns more
hold at every ``scan_out`` in shift, repairs only the endpoints that then
fall short (26, with 53 hold buffers, +0.215 ns over the stricter need) and
routes the touched nets again with no violation. The flow's flat timing on
the working build then passed every mode and corner.

The second clean run (commit 16869a1) passed sign-off at both levels and
the flat timing, and then the four-state reset check failed:

.. code-block:: text

  scan_out           32  test             12               0            400  FAIL

Outside shift a top chain drives ``scan_out`` from its last flop, and this
layout's chain 31 ended on ``u_mbist_engine.fabric_answer[10]``, which has
no reset and keeps its value until the BIST engine answers. Release 1.5's
chains had happened to end on flops with a reset. The stitch now moves, in
a top chain whose last flop has no reset, the nearest earlier flop that has
one, of the same domain and not a synchronizer stage, to the end
(``flow/scan_stitch.tcl``). Chain lengths do not change.

Sign-off and checks
-------------------

The first two clean runs (commits 2952acb and 16869a1) passed sign-off
at both levels and stopped at the project's own checks, as above. The
layout of the third differed from the second, so the top's recorded wire
length (4.6% longer) and excepted endpoints (1,318) were taken again from
sign-off's checks on the clean build of b6fe7da, whose layout the release
commit 2d40919 rebuilds byte for byte, and recorded. Commit 2d40919 was
cloned with an empty build folder (a link to a cache folder) and the
locked folder beside the checkout, and ``make signoff`` ran and ended with
exit 0 in 1 hour 59 minutes 10 seconds (beside other runs on the machine) at four threads a layout step. Its routed DEFs::

  78f82a2b313927770bfb4a037fdd5802e5dc21f3d27eeff82cceeba3c77a6693  deskew_partition_routed.def
  dabfd8c60735ae056625c72f0dce60733fa000dfb5c738c025cd5e10c6fd8844  deskew_top_routed.def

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
     - setup +0.108 ns (slow), hold +0.085 ns (fast), 24 chain crossings
       with 25.6 ns of hold
   * - chain flush, zero delay and fast-corner SDF
     - 32 of 32 chains at their stitched lengths, IDCODE 5DE5A001
   * - four-state reset, BIST, BIST with a stuck bit
     - PASS; 5,308 and 5,153 cycles, ID 44534B05; the stuck bit flagged in
       its macro alone
   * - layout check
     - utilization 53.2%, hold buffers 0.74% and 1.56%, island ties, spare
       ports, revision bits 0101
   * - shift drop at 1.25 times
     - partition 0.042% and 0.032%, top 0.535% and 0.539%
   * - stricter antenna deck
     - PASS at both levels, 31 rule categories, 0 markers; its 4 bad
       inputs caught
   * - every other bad-input case
     - passed
   * - CI on a fresh clone of b6fe7da, empty ``HOME``
     - 12 steps passed in 1,034 s, beside a clean run

``--release`` was not run on this build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (r18)
     - Release 1.6
   * - top setup, hold (ns)
     - +0.109, +0.075
     - +0.216, +0.083
   * - flat timing setup (ns)
     - +0.074
     - +0.108
   * - synthesized cells, top
     - 19,198
     - 20,808
   * - placed cells, all levels
     - 122,845
     - 124,428
   * - top spare islands
     - 59 (3.78%)
     - 52 (2.93%)
   * - top chains
     - 468 to 479 (2.3%)
     - 489 to 495 (1.2%)
   * - top hold buffers
     - 1.18%
     - 1.56%
   * - power, top with its partitions (mW)
     - 86.4
     - 86.5
   * - IR drop, top, VDD and VSS
     - 0.435%, 0.414%
     - 0.417%, 0.414%
   * - slew, load at the top
     - 2.41 ns, 267 fF
     - 2.39 ns, 278 fF

The top's worst setup path at slow (+0.216 ns) runs from the configuration
copy's FSYNC threshold to partition 3's threshold register over the hub
strip, and the next eight are partition chain outputs into their chain end
flops at the top (``make worst-paths``). Hold buffers rose from 1.18% to
1.56% of the top's cells, 53 of them from the ``scan_out`` step.

On the clean build of b6fe7da, whose layout is the release's, the
metal-only trial (``make revision-eco``) moved revision bit 1 to its
tie-high partner: sign-off's frozen check found 0 changes to the base
layers, ports, pins, outline and clock tree, with routing and antenna
passing and 1 net rerouted. The island count (``make spare-cover``) found
that the final register places need 43 of the top's 52 islands and 28 of
the partition's 34, and the best fresh covers found take 34 and 31.


What was not checked
--------------------

The hub's unit bench and the probes above ran outside sign-off. The first
clean run's own checks stopped at the flat timing and the second's at the
reset check, so their later own checks were not run; the third ran them
all.
