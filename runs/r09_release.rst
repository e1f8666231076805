r09: release 1.0
================

Release 1.0 is commit b04c147. From a clean checkout of it, with an empty
build folder, ``make signoff`` built both levels to GDS and their hand-off
views, ran the whole sign-off of the partition and then of the top, and then
every check of the project's own with its bad-input cases. Beside it,
``signoff run ... --release`` ran at both levels on the same build. The
layouts came out the same as in r08: every figure below equals r08's.
``make signoff`` took 92 minutes on this machine at four threads a step,
most of it in the top's DRC.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - partition, whole (``make signoff``)
     - SIGNOFF PASS, 29 checks; lock not applicable (the checkout had no
       locked limits beside it)
   * - top, whole (``make signoff``)
     - SIGNOFF PASS, 31 checks, lock and record among them
   * - partition, ``--release``
     - SIGNOFF PASS, 29 checks; lock not applicable, as above
   * - top, ``--release``
     - SIGNOFF PASS, 31 checks, lock and record among them
   * - own checks (``make signoff``)
     - all passed: flat timing in every mode at both corners (5 and 5),
       scan shift at zero delay and with fast-corner delays, reset, BIST
       and BIST with a faulty macro, the layout checks of both levels (6 and
       7), shift IR, the floorplan checks (16 and 20), the cell count and
       the drop map, then every bad-input case (each seen to fail)

Release bars::

  deskew_partition: mutants all 96.667 % (at least 85), 29 of 30 caught (1 set aside)
  deskew_partition: mutants control 85 % (at least 70), 17 of 20 caught (2 others proved equivalent, 1 set aside)
  deskew_top: mutants all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
  deskew_top: mutants control 75 % (at least 70), 15 of 20 caught (2 others proved equivalent, 1 set aside)
  SIGNOFF PASS deskew_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS deskew_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table:: Margins held against the limits
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Limit
   * - setup slack, worst mode and corner
     - +0.176 ns (SRAM read data, func, slow)
     - +0.513 ns (partition pipeline to hub, func, slow)
     - 0
   * - hold slack, worst mode and corner
     - +0.089 ns
     - +0.070 ns
     - 0
   * - worst slew, slow corner
     - 0.353 ns at an SRAM address pin, whose limit is 0.595 ns
     - 1.974 ns (``load_slew1347/A``)
     - 2.507 ns, less at macro pins
   * - worst load, slow corner
     - 255.8 fF (``load_slew1780/X``)
     - 240.6 fF (``max_length7263/X``)
     - 300 fF
   * - static drop, functional workload
     - 0.059% VDD, 0.050% VSS
     - 0.408% VDD, 0.387% VSS
     - 0.8% a level
   * - static drop, shift workload at 1.25 times
     - 0.041% VDD, 0.028% VSS
     - 0.528% VDD, 0.522% VSS
     - 0.8% a level
   * - flat timing on sign-off's parasitics
     - setup +0.269 ns (slow), hold +0.071 ns (fast), chain crossings
       25.2 ns of hold
     -
     - 0

The ten worst setup and hold endpoints of each level in every mode, at the
slow and the fast corner, with what limits each, are in
`r09 worst paths <r09_worst_paths.rst>`_, written by ``make worst-paths``
(added after the release commit) from this run's sign-off netlists and
parasitics. In short, the partition's setup is limited by the SRAM's read
data, 6.4 ns after the clock at the slow corner, and its hold by clock skew
between slice registers; the top's setup by the wires between the
partitions' pipeline registers and the hub, each with three to six
repeaters, and its hold by the hold repair's margin in the aligner.
