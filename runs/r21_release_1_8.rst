r21: release 1.8, the protection after a load kept through a lone release
=========================================================================

Release 1.7 was driven at its ports after every track had lost sync. One
track's set came first and went out alone with the other 31 tracks
erased, since no track was waited for. ``N`` then stood past that track's
count, and the protection after a load, under which a set is dropped only
when more than half of the counted tracks back ``N``, had ended with that
advance. With the lone count one to three ahead of the others', their next
sets were one to four older than ``N`` and dropped at once, and often the
sets after them too. With the lone track writing ``N`` next, the first
other track's far set was dropped at a tie of one against one.

The aligner now notes at the start of each release whether two or more
tracks hold ``N``, and the protection ends only at the end of such a
release. A release that one track held alone, or a skip, keeps it (design
review, F13). The version field is 6. Every layout step ran at four
threads.

Bench
-----

``lone_set_out_alone`` in ``+test=repairs`` drives five parts from a
common start (``C-1`` out whole, then ``C`` with a spoiled header on every
track): a lone count one, two and three ahead (tracks 3, 12 and 29, the
others 651, 500 and 800 bits behind) and a tie with the track that writes
``N`` (track 20 six older against track 9, track 7 300 older against track
26). On release 1.7's RTL every part failed:

.. code-block:: text

  track 3 ahead by 1, others 651 bits behind: FAIL, first lone_set_out_alone: track 0 count 4101 received at cycle 2179 and never released
  track 12 ahead by 2, others 500 bits behind: FAIL, first release_order: count 4902 released after 48ff
  track 29 ahead by 3, others 800 bits behind: FAIL, first release_order: count 5102 released after 50ff
  track 20 older by 6, tie with track 9: FAIL, first no_erasure: track 9 erased for count 5901
  track 7 older by 300, tie with track 26: FAIL, first no_erasure: track 26 erased for count 6101
  counters of every track: FAIL, first lone_set_drop_counts: track 1 counter 3 reads 5, expected 0

On release 1.8's RTL all five parts and the counters pass (18,615 cycles),
and so do the other 13 cases of ``+test=repairs``, the other eleven runs
of the top bench and the hub's unit bench (20 of 20).

Layout
------

The partition's RTL did not change and its netlist and routed DEF are
release 1.7's. The top was synthesized again (20,863 cells, 20,808 before)
and laid out with release 1.7's flow. Its placement's wire length came
within 2% of release 1.7's (2.94 m against 2.88 m at global placement),
but the placed setup repair took a different course: it removed 908
buffers and inserted 2,976, where release 1.7's resized cells only. The
clock tree came out slower, with ``clk_track`` at 1.17 to 3.22 ns of
latency against 0.71 to 2.52 ns, and the hold repair that followed needs
twice the buffers. Every target is met.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7 (r20)
     - Release 1.8, working build
   * - top setup, hold (ns)
     - +0.156, +0.093
     - +0.131, +0.101
   * - flat timing setup at slow, hold at fast (ns)
     - +0.115, +0.085
     - +0.129, +0.085
   * - placed cells, all levels
     - 124,907
     - 125,092
   * - top spare islands
     - 51 (13,717 um2, 3.09%)
     - 58 (15,840 um2, 3.27%)
   * - top chains
     - 489 to 495 (1.2%)
     - 489 to 501 (2.4%)
   * - top hold buffers
     - 1.23%
     - 2.52%
   * - wire length, top (m)
     - 3.605
     - 3.996
   * - shift IR drop at 1.25 times, top, VDD and VSS
     - 0.561%, 0.568%
     - 0.562%, 0.568%
   * - slew, load at the top
     - 2.42 ns, 282 fF
     - 2.40 ns, 273 fF

Sign-off and checks
-------------------

On the working build the top's whole sign-off passed every check up to
DRC but LVS, whose item for the partition found no sign-off of the
partition's GDS in that build (the partition's final stage had run again
there with an equal routed DEF). The project's own checks passed on the
layout: flat timing, chain flush at zero delay and with the fast SDF (32
of 32, IDCODE 6DE5A001), reset, BIST (5,308 and 5,153 cycles, ID
44534B06) and BIST with a stuck bit, the layout check (revision bits
0110), the floorplan check, shift drop, and every bad-input case that
ran.

The record's figures of the top (``runs/signoff.csv``) come from sign-off's
size, placement, routing, parasitics, slack, corners, clocks, constrained,
exceptions, power and IR checks on the working build, with the bench
figures of a bench run with the new case. Those runs give the top's own
power alone (26.37 mW); the recorded 87.89 mW adds the partitions' 61.52
mW from run r20, whose partition is the same.

On the working build, whose layout is the release's, the metal-only trial
(``make revision-eco``) moved revision bit 1 from its tie-high cell to the
tie-low beside it (version 6 to 4): sign-off's frozen check passed 6 of 6
items, with routing and antenna passing and 1 net rerouted. The island
count (``make spare-cover``) found that the final register places need 44
of the top's 58 islands, and the best fresh cover found takes 39.

CI and the channel rule
-----------------------

CI on a fresh clone of the release commit failed one step. Its top
placement runs on the views of the placed partition, not the routed one,
and there global placement left ``u_cfg_shadow.cfg_track_en[3]`` over
partition 0. The move off the partition took it to 5 um past the block's
east edge, into the middle of the 30 um channel to partition 1, and the
late spare pass stopped:

.. code-block:: text

  cells moved off hardened blocks: 11
  [ERROR FLW-0931] register u_cfg_shadow.cfg_track_en\[3\]$_DFF_PP1_ at (1568.12, 910.151) has no island place within reach

No island fits in a channel, and the nearest free rows lie some 500 um
away. Commit 9cc80c5 keeps the channels between two blocks clear in that
move (``flow/clear_blocks.tcl``), so such a cell goes to the nearest edge
with room, here the strip under the partitions. A channel position only
ever lengthens a move that ended in a channel, and after global placement
of the release's layout no cell stands in a channel, so the release's
layout does not change: the top placed again at 9cc80c5 on a copy of the
working build gave a placed DEF byte for byte the release's
(``b6aa6d58...``), and ``make`` then found every later stage up to date.
CI's top placement, early sign-off and floorplan check passed with it.

Clean run
---------

Commit fed9d26 was cloned with an empty build folder (a link to a cache
folder) and the locked folder beside the checkout, and ``make signoff``
started at 23:12 UTC with an empty ``HOME``. It rebuilt both levels with
routed DEFs equal to the working build's::

  78f82a2b313927770bfb4a037fdd5802e5dc21f3d27eeff82cceeba3c77a6693  deskew_partition_routed.def
  784e0cdd94f51c0335306f549405a7957eb42f192a8d897784c40c5c5b78eccc  deskew_top_routed.def

.. code-block:: text

  SIGNOFF PASS deskew_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS deskew_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's record check passed 15 of 15 items, with 87.89 mW of power
measured against the 87.89 mW recorded. Its DRC (0 markers, with
``own/topmetal2``) took 93 minutes. The top's IR drop was 0.453% on VDD,
at a clock buffer in the west column, and 0.438% on VSS, and its bench's
twelve runs took 77.5 s of simulation; coverage 99.2% of lines and 96.3%
of branches, mutants 26 of 30 and 16 of 20 in control logic, as in
release 1.7.

The own checks after it passed as on the working build: the released-set
counter's bench and its bad input, flat timing at both corners, the chain
flush at zero delay and with the fast SDF, reset, BIST and BIST with a
stuck bit, the layout check, shift drop and its map, cell classes, added
cells, worst paths, and the bad-input cases of the floorplan check, the
gate-level checks, the layout check, shift drop, flat timing, hand-off,
cell classes, added cells, release comparison, drop map, worst paths and
identification. The last group, the stricter antenna deck, its bad
inputs and the TopMetal2 space rule's cases, started at 02:14 UTC and was
still running when the release was handed over.

What was not checked
--------------------

The clean run's last group of own checks had not ended at hand-over, so
release 1.8 is not signed off by it. On the working build, with the same
routed DEFs, the stricter antenna deck found 0 markers on both levels;
its bad inputs were not run there. The TopMetal2 space rule's cases
passed in CI on 9cc80c5. ``--release`` was not run.
