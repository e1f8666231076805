r08: the 4:1 outline, wire estimates and the top grid
=====================================================

The block was 5,342 by 1,566 um (3.41:1) in r07, against the 4:1 strip of
the requirements, and the top's whole sign-off failed on one slew and on
its VSS drop. This run changed the outline of both levels, the top's power
grid and the wire values that the flow estimates with, and took both levels
through their whole sign-off runs.

Outline. The partition became 1,390.08 by 1,160 um, the same area turned
wider than tall, and the block 5,822 by 1,464.06 um (3.98:1). The north
band of port buffers grew from four rows to six so that a VDD and a VSS
strap both cross it. The partition's clock pin moved from near the west end
of its south edge to the middle, under the macro column.

Slew miss. The slow-corner slew of 2.645 ns on ``_14999_/A1`` against
2.507 ns (the r07 miss, on another pin) came from the ECO's own extraction.
The platform's wire values give each cut 2 ohms and the flow writes them
into the database, and the ECO's extraction takes cut resistance from the
database. On the same 1.66 mm net it saw 1.10 ns where sign-off saw
2.645 ns, with the same 0.54 pF. Restoring the technology LEF's values
before the extraction (20 ohms on Via1 to Via4) gave 2.67 ns, and the ECO
then repaired 83 slew and 57 load misses in its first round.

Estimates. Placement, the tree and the repairs now estimate wires from the
kit's extraction rules and cut resistances at each corner
(``flow/set_rc.tcl``). ``make correlation`` compares the flow's estimates
on the routed top with sign-off's extraction of it, at the slow corner for
setup and the fast one for hold. The 20 worst setup endpoints, in ns:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Before
     - After
     - Sign-off
   * - ``u_cfg_shadow.count_value[6]`` D
     - 1.824
     - 0.300
     - 0.512
   * - ``u_mbist_engine.run_fail[13]`` SCD
     - 1.489
     - -0.089
     - 0.538
   * - ``g_partition[3].count_track[1]`` D
     - 0.755
     - -1.498
     - 0.566
   * - ``g_partition[3].bist_addr_q[5]`` D
     - 2.111
     - 0.941
     - 0.581
   * - ``ecc_data[47]``
     - 1.572
     - 0.296
     - 0.682

.. list-table::
   :header-rows: 1

   * - Flow against sign-off, 20 worst of each
     - Before (platform values)
     - After (``flow/set_rc.tcl``)
   * - setup slack at slow, mean and largest difference
     - +0.725 ns, +1.530 ns
     - -0.612 ns, -2.280 ns
   * - slew at slow
     - -37.7%, -66.2%
     - -12.2%, -43.7%
   * - load at slow
     - -17.6%, -55.7%
     - +11.7%, +33.1%
   * - hold slack at fast
     - +0.143 ns, +0.255 ns
     - +0.093 ns, +0.175 ns

Before, the flow saw every long path up to 1.5 ns better than sign-off did.
After, it errs on the safe side. The largest differences are on nets that
the ECO buffered after the global route, whose estimates still follow the
old routes. The top's margins (0.35 ns, 10% of load, 35% of slew) were sized
from the residual of the same comparison on the r07 top, 95% of the
endpoints, nets and pins. The long-wire length of the ECO follows from the
load limit (specification, "Wire estimates and the ECO"): 1,400 um.

Grid. TopMetal2 straps are 12 um every 40 um in VDD-VSS pairs (8 um every
60 um before), one pair lies over the north band, and the taps moved to a
sixth, a half and five sixths of the new width.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - block outline
     - 5,342 x 1,566.12 um, 3.41:1, 8.37 mm2
     - 5,822 x 1,464.06 um, 3.98:1, 8.52 mm2
   * - partition outline
     - 1,270.08 x 1,270 um, 1.613 mm2
     - 1,390.08 x 1,160 um, 1.612 mm2
   * - partition utilization (routed)
     - 53.3%
     - 52.4%
   * - partition insertion delay, slow, largest
     - 2.18 ns
     - 1.80 ns
   * - partition sign-off setup / hold
     - +0.361 / +0.083 ns
     - +0.176 / +0.089 ns
   * - top sign-off setup / hold
     - +0.381 / +0.098 ns
     - +0.513 / +0.070 ns
   * - top slew misses at slow
     - 1 pin, 2.544 ns
     - none
   * - top drop, functional workload (sign-off, 0.8% at most)
     - VDD 0.52%, VSS 0.95%
     - VDD 0.41%, VSS 0.39%
   * - top drop, shift workload x 1.25 (own analysis)
     - VDD 0.70%, VSS 0.72%
     - VDD 0.53%, VSS 0.52%
   * - strict antenna deck on the top's GDS
     - not run
     - 0 markers

The partition's setup slack fell from +0.361 to +0.176 ns. Its worst path is
now an SRAM read (``g_macro[0]`` ``A_DOUT[13]`` to the word register), whose
6.4 ns clock-to-data at the slow corner leaves the least of the period.

Both whole runs then passed: the partition with 30 checks (SIGNOFF PASS),
the top with 30 (SIGNOFF PASS), its DRC on the GDS with the renamed via
cells merged. Excerpts::

  PASS  slack        84 of 84 items passed, 142 s
  PASS  electrical   37 of 37 items passed, 137 s
  PASS  ir           2 of 2 items passed, 678 s
          drop/VDD 0.40806 % (at most 0.8), 4.41 mV at clkbuf_leaf_25_clk_track (11.98, 862.331)
          drop/VSS 0.38676 % (at most 0.8), 4.18 mV at u_partition_3 (5121.06, 846.72)
  PASS  lvs          10 of 10 items passed, 903 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
          die_area_um2 8.5238e+06 (at most 8.6e+06)
  SIGNOFF PASS deskew_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's run recorded its figures (``--record``), so its record check was
not compared. The partition's main bench changed after its run, and its
next run records the new bench figures.

Not run in this record: the stricter antenna deck on the partition alone
(the top's GDS holds all four copies), and gate-level simulation with
delays.
