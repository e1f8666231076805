r16: release 1.3 from a clean checkout, and a metal-only trial
==============================================================

Run r15 signed off release 1.3 but stopped in its last line of bad-input
cases, which commit ba5420c mended on the same build. This run builds the
release again from a clean checkout and runs ``make signoff`` whole. It
then tries the base layers with a metal-only change of a revision bit,
counts the islands that the routed registers need, and runs the kit's
antenna deck made stricter, which r15 left out. Every step ran at four
threads.

Sign-off and checks
-------------------

Commit 41635da, whose build inputs are those of ba5420c (it changes only
the README and ``runs/``), was cloned with an empty build folder (a link to
a cache folder) and the locked folder beside the checkout, and ``make
signoff`` ran once. The routed DEFs are byte for byte those of r15::

  28f9db47e782dc0c5ded1696095094b7ebb95bc233cbd9092e140224a293378e  deskew_partition_routed.def
  c37b97a46b02acf234b6c9e420f13ae418e2a952579f11e6e728f74bb8d5602a  deskew_top_routed.def

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition, whole sign-off
     - SIGNOFF PASS, 30 checks, lock and record among them; drc 25 minutes
   * - top, whole sign-off
     - SIGNOFF PASS, 31 checks, lock, levels and record among them; drc
       93 minutes
   * - released-set counter bench and its bad input
     - PASS; 4 of 4 cases caught
   * - flat timing on sign-off's parasitics
     - setup +0.112 ns (slow), hold +0.068 ns (fast), 24 chain crossings
       with 25.6 ns of hold
   * - chain flush, zero delay and fast-corner SDF
     - 32 of 32 chains at their stitched lengths, IDCODE 3DE5A001
   * - four-state reset, BIST, BIST with a stuck bit
     - PASS; 5,308 and 5,153 cycles, ID 44534B03; the stuck bit flagged in
       its macro alone
   * - layout check
     - utilization 53.4%, hold buffers 0.83% and 1.54%, island ties, spare
       ports, revision bits 0011
   * - shift drop at 1.25 times
     - partition 0.044% and 0.030%, top 0.543% and 0.546%
   * - every bad-input case, the last line included
     - passed, the chain-file case with 17 of 17
   * - ``make signoff``
     - exit 0 after 2 hours 40 minutes
   * - partition, ``--release``
     - SIGNOFF PASS, 30 checks
   * - top, ``--release``
     - SIGNOFF PASS, 31 checks

Every recorded figure equals r15's, and sign-off's record check held them
to ``runs/signoff.csv`` (15 of 15 items for the partition, 19 of 19 for the
top). The top bench's eleven runs took 39.0 s of simulation.

Excerpts of the two sign-off reports::

  PASS  slack        84 of 84 items passed, 253 s
  PASS  ir           2 of 2 items passed, 1079 s
  PASS  lvs          10 of 10 items passed, 1457 s
  PASS  drc          3 of 3 items passed, 5578 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS deskew_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS deskew_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

A metal-only trial
------------------

``make revision-eco`` took the routed top of this build, moved revision
bit 2 from its tie-low cell to the tie-high beside it (version 3 to 7) and
routed that net alone again (``eco/revision_eco.tcl``). The first try
stopped with ODB-0370: the database refuses to disconnect a pin of a
dont_touch cell. The script now clears the mark on the tie pair and the
bit's net, makes the move and sets the mark again, and the specification
and the integration notes say that a fix must do the same. The router
routed the net again on Metal2 and Metal3 in under two seconds, and
sign-off judged the result against the routed top
(``eco/revision_eco.toml``)::

  revision bit 2: net _07042_ moved from g_revision\[2\].u_bit.u_tie_low to g_revision\[2\].u_bit.u_tie_high
  PASS  antenna      1 of 1 items passed, 81 s
  PASS  frozen       6 of 6 items passed, 93 s
          pass base_layers: 0 changes
          pass ports: 0 changes
          pass pins: 0 changes
          pass pin_order: 0 changes
          pass outline: 0 changes
          pass clock_tree: 0 changes
  PASS  routing      6 of 6 items passed, 233 s
          pass opens: 0 of 23296 signal nets open
          pass rules: 0 violations
          pass shorts: 0 shorts
  figures: cells_added=0 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=1

The frozen check counts one cell removed: in its netlist of the changed
top the tie-low cell drives nothing, while its base-layer comparison finds
no change. The function, the equivalence and the other checks were not
run, since the version changes on purpose.

Islands that the routed registers need
--------------------------------------

``make spare-cover`` reads the routed DEFs (``scripts/spare_cover.py``),
the partition's first::

  4535 registers, 32 islands placed, the farthest register 143.5 um from one
  placed islands that the final places need: 28
  fresh cover of the final places: 29 islands (greedy 32)
  lower bound: 16 registers pairwise over 372.9 um apart
  3533 registers, 53 islands placed, the farthest register 142.7 um from one
  placed islands that the final places need: 38
  fresh cover of the final places: 35 islands (greedy 41)
  lower bound: 21 registers pairwise over 372.9 um apart

At the top the 53 placed islands could be 38 for the registers' final
places, and a fresh search finds 35, about 2.3% of the top's cells, still
above the 2% (30 islands) of the plan. The lower bound of 21 does not rule
30 out, so the aim is missed without proof that it can't be met. The
partition's lattice of 32 stays, since it holds the reach wherever the
second placement moves a register.

Stricter antenna deck
---------------------

The kit's antenna deck credits a net with its diode whatever layer joins
it. ``make strict-antenna`` (``scripts/strict_antenna.py``) writes a copy
that judges each layer's ratio on the connections made up to that layer, so
a driver that only a higher metal joins protects nothing below it, and runs
it with KLayout on the partition's GDS and on the top's GDS with the four
partitions and their SRAMs merged::

  strict_antenna PASS: build/impl/deskew_partition/orfs/results/ihp-sg13g2/deskew_partition/routed/6_final.gds deskew_partition, 31 rule categories, 0 markers
  strict_antenna PASS: build/impl/deskew_top/orfs/results/ihp-sg13g2/deskew_top/routed/6_final.gds deskew_top, 31 rule categories, 0 markers

Its bad inputs (``make strict-antenna-test``) are a Metal1 plate on an
inverter's input without a diode, the same plate with a driver joined on
Metal2 alone, which the kit's deck passes and the copy fails, a missing GDS
and a deck without the lines to change. Both levels and the bad inputs
took 37 minutes. In this run's build the case of the kit's deck first
missed, because KLayout read its relative report path from the input's
folder. The case now passes absolute paths, and all five were then
caught. Both targets now end ``make signoff``, and in this run they ran on
its build after ``make signoff``.
