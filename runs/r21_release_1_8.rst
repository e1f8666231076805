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

What was not checked
--------------------

The clean run of the release commit, which decides the sign-off, had not
started when this record was written.
