r17: release 1.4, the repaired RTL laid out and signed off
==========================================================

Release 1.3, driven at its ports against the interface document and the
requirements, showed nine faults in its RTL (design review, "Faults of
release 1.3 at its ports"). This run repairs them, lays both levels out
again, and signs them off. Every layout step ran at four threads, as
before.

How it ran
----------

All steps ran in one build folder (a link to a cache folder), with the
locked folder beside the checkout. ``make views`` laid out both levels
from commit 684fd54, whose RTL, constraints and flow are those of the
release. The later commits change benches, documents, pictures and
``runs/signoff.csv`` only, and the checkout was moved forward to them on
the same build, so nothing was laid out again. On that build the figure
checks of each level were run first (``--only`` the size, placement,
slack, power, routing, bench, exception and goal checks), their figures
were written to ``runs/signoff.csv`` with ``scripts/record_figures.py``,
and the whole sign-off of each level then ran once: the partition at
commit 66cec2e, the top at commit 008194b. The project's own checks and
their bad inputs ran on the same build beside and after the top's
sign-off. ``make signoff`` as one command from a clean checkout was not
run for this release.

The routed DEFs of the build::

  78f82a2b313927770bfb4a037fdd5802e5dc21f3d27eeff82cceeba3c77a6693  deskew_partition_routed.def
  8c52a3013ce1c7bac1ba009d16d424e8a5ced9d3e45b7012a0dab4dbbd432dff  deskew_top_routed.def

Previews
--------

The first layout of the repaired RTL (commit 0712cd3, with the partition
as it is in the release) signed the partition off in every check but the
record, whose figures had moved (setup +0.639 ns against +0.053). The top's
sign-off, run without its DRC on that layout, failed two checks:

- Electrical: one ``sg13g2_buf_1`` drove 302 fF (limit 300). Its load was
  a hold buffer that the last repair round had placed 1.1 mm away beside
  its flop, after that round's load and slew repair. Each round now runs
  the load and slew repair again after the hold repair (``flow/eco.tcl``).
  The release's layout has no load or slew miss.
- Mutants: 25 of 30 caught, 26 needed. One survivor (a lane's N-1 flag
  left unshifted when ``N`` advances as the record passes) was visible at
  the ports in one phase of the record order, and the top bench's case
  ``owed_count_kept`` now sweeps every phase. With the mutant it fails in
  one step of 33, with the right RTL it passes.

The hub's unit bench then found that sets of a skipped count still being
written could complete and come out later (11 of 31 dropped), and the
range rule gained its "one to four older than ``N``" clause (commit
65e865b) before the release's layout.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition, whole sign-off
     - SIGNOFF PASS, 30 checks, lock and record among them
   * - top, whole sign-off
     - SIGNOFF PASS, 31 checks, lock, levels and record among them; drc 75 minutes
   * - released-set counter bench and its bad input
     - PASS; 4 of 4 cases caught
   * - flat timing on sign-off's parasitics
     - setup +0.278 ns (slow), hold +0.085 ns (fast), 24 chain crossings
       with 25.4 ns of hold
   * - chain flush, zero delay and fast-corner SDF
     - 32 of 32 chains at their stitched lengths, IDCODE 3DE5A001
   * - four-state reset, BIST, BIST with a stuck bit
     - PASS; 5,308 and 5,153 cycles, ID 44534B03; the stuck bit flagged in
       its macro alone
   * - layout check
     - utilization 53.2%, hold buffers 0.74% and 1.84%, island ties, spare
       ports, revision bits 0011
   * - shift drop at 1.25 times
     - partition 0.042% and 0.032%, top 0.535% and 0.538%
   * - stricter antenna deck
     - 0 markers on the partition and on the top with its partitions
       merged; 5 of 5 bad inputs caught
   * - every other bad-input case
     - passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r16)
     - Release 1.4
   * - partition setup, hold (ns)
     - +0.053, +0.090
     - +0.639, +0.085
   * - top setup, hold (ns)
     - +0.127, +0.083
     - +0.282, +0.078
   * - synthesized cells, partition and top
     - 18,674 and 16,800
     - 18,908 and 18,467
   * - placed cells, all levels
     - 120,901
     - 121,754
   * - partition utilization
     - 53.4%
     - 53.2%
   * - spare islands, partition and top
     - 32 (1.73%) and 53 (3.44%)
     - 34 (1.91%) and 58 (3.90%)
   * - top chains
     - 439 to 445 (1.4%)
     - 452 to 472 (4.2%)
   * - power, top with its partitions (mW)
     - 85.7
     - 84.5

The partition's setup slack grew from +0.053 to +0.639 ns. Its worst path
still starts at an SRAM's read data (macro 0), and why the new layout gives
it more room was not studied. The top's synthesis grew by 1,667 cells. The
repair adds to the slot copy the slot of each track's length register, the
newest set's flags and the command that frees a disabled track's slots, and
to the aligner the stop sequence; the split by module was not measured. The
top's chains are still within the 5% bar, at 4.2%. Its spare islands take
3.90% of its cells, further above the plan's 1 to 2% than release 1.3's
(review finding SC5).

The top bench's twelve runs took 38.4 s of simulation in the top's
sign-off (40 s is the aim). Its mutants are 26 of 30 (16 of 20 in control
logic), the partition's 29 of 30 (17 of 20).

What was not checked
--------------------

``make signoff`` did not run as one command from a clean checkout, and
``--release`` was not run. The hub's unit bench and the partition's unit
benches (``tests/unit/hub/run.sh``, ``tests/unit/partition/run.sh``) ran on
the release's RTL outside sign-off (18 of 18, and 30 runs passing). The own
checks that read the top's sign-off parasitics (flat timing, the timed
chain flush, the shift drop and its map, the worst paths) ran while the
top's sign-off was in its DRC, on the parasitics that it had written.

The metal-only trial (``make revision-eco``) moved revision bit 2 to its
tie-high partner on the routed top: sign-off's frozen check found 0 changes
to the base layers, ports, pins, outline and clock tree, with routing and
antenna passing, 2 nets rerouted and the tie-low left driving nothing. The
island count (``make spare-cover``) found that the final register places
need 41 of the top's 58 islands and 28 of the partition's 34; the best
fresh covers found take 35 and 31.
