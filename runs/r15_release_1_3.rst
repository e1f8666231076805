r15: release 1.3, spare cells
=============================

Release 1.3 lays release 1.2's function out again with spare cells for a
fix in metal alone: ECO 1 folded into ``rtl/`` and the benches, version 3,
revision tie pairs, four spare ports on each partition and islands of spare
cells at both levels (specification, "Spare cells (release 1.3)"). This run
took the layout from the first placement with spares to a release. Every
step ran at four threads, the CI at two.

Sources against release 1.2
---------------------------

The fold left ``rtl/`` and the benches equal to release 1.2's patched
copies, and ``signoff lock`` passes (commit 832b1e0). After it, ``git diff
832b1e0 -- rtl tb tests/unit/partition/partition_tb.sv`` holds these
changes and nothing else:

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/deskew_pkg.sv``
     - ``VERSION = 4'd3``, ID 0x4453_4B03, IDCODE 32'h3DE5_A001
   * - ``rtl/revision_bit.sv`` (new)
     - a tie-high and a tie-low cell, the bit taken from one of them
   * - ``rtl/deskew_top.sv``
     - four ``revision_bit`` instances (``g_revision[b].u_bit``) into
       ``ahb_regs`` and ``jtag_tap``; ``spare_in`` tied low and
       ``spare_out`` open at each partition
   * - ``rtl/ahb_regs.sv``, ``rtl/jtag_tap.sv``
     - a ``version`` input for ID[3:0] and IDCODE[31:28]
   * - ``rtl/deskew_partition.sv``
     - ``spare_in[3:0]``, unread, and ``spare_out[3:0]``, driven low
   * - ``tb/deskew_tb.sv``
     - the version 3 values; ``revision_bits_ahb`` and
       ``revision_bits_tap`` check ID[3:0] and IDCODE[31:28]
   * - ``tests/unit/partition/partition_tb.sv``
     - ``spare_in`` driven with changing values, ``spare_out`` checked low
       in every cycle of every test

Islands
-------

The first layout placed islands greedily over the registers of the first
global placement, with a reach of 130 um. The partition took 45 islands,
11,757 um2 or 2.5% of its cells, and after the second global placement one
read-port register stood 281 um from any island, in the middle of the
M0/M1 pin channel, where placement had moved it. A lattice over the
partition's rows replaced the greedy choice there: two columns of five
islands over each slice band, three in each boundary band and three along
each pin channel, 32 islands and no point of any row more than 148 um from
one. At the top a lattice over all rows would take over a hundred islands,
so the greedy choice stayed, and 57 registers ended beyond 150 um: the
second global placement moves the west column's registers by up to about
100 um, and the chain end flops that the stitch adds were drawn into the
channels between partitions. A late pass after the second global placement
now adds islands for registers then beyond 143 um and splices their flops
into the nearest chain link of their domain, and the chain end flops are
fixed beside their pins. Two of the late pass's first splices parted a
synchronizer's stages and its lengths were missing from the stitch report;
both were mended before this record's figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Spare area
     - Share of the routed cells
     - Farthest register (placed)
   * - partition
     - 32 (lattice), late pass none
     - 8,361 um2
     - 1.73% of 483,089 um2
     - 143.5 um
   * - top
     - 40 first pass, 13 late, 4 with ``clk_jtag`` flops
     - 14,239 um2
     - 3.44% of 413,378 um2
     - 142.7 um

The top's spare area is above the plan's 2%, because the reach and not the
budget sets its count (specification, "Size and outline").

Read paths of the partition
---------------------------

With the spares in, sign-off read the partition's setup slack at
-0.195 ns. The worst paths ran from the SRAMs' read data to the read-port
registers: the macros were now clocked 0.22 ns after those registers
(1.76 ns against 1.54 ns at the slow corner), where release 1.1's tree
happened to clock them 0.28 ns before. The macro clock pins are now moved
two levels up the tree after it is built, and one ECO round on the routed
partition repairs every path within 0.3 ns of failing, since its own
extraction read the worst path 0.24 ns better than sign-off. Setup came to
+0.199 ns, and +0.053 ns once the spare port diodes moved to the spare cell
step and shifted the placement; that is this release's figure.

Sign-off and checks
-------------------

Commit 251819f was cloned with an empty build folder (a link to a cache
folder) and the locked folder beside the checkout, and ``make signoff`` ran
once at four threads a step. It built both levels, signed off the partition
and then the top, and ran the project's own checks and their bad inputs.
Its routed DEFs are byte for byte those of the build before it from
903e51d, which differs only in the crossing entry and the documents::

  28f9db47e782dc0c5ded1696095094b7ebb95bc233cbd9092e140224a293378e  deskew_partition_routed.def
  c37b97a46b02acf234b6c9e420f13ae418e2a952579f11e6e728f74bb8d5602a  deskew_top_routed.def

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition, whole sign-off
     - SIGNOFF PASS, 30 checks, lock and record among them; drc 28 minutes
   * - top, whole sign-off
     - SIGNOFF PASS, 31 checks, lock, levels and record among them; drc
       96 minutes, most of it in two of the kit's extra rule sets
   * - released-set counter bench and its bad input
     - PASS, 65,600 sets; 4 of 4 cases caught
   * - flat timing on sign-off's parasitics
     - setup +0.112 ns (slow), hold +0.068 ns (fast), 24 chain crossings
       with 25.6 ns of hold
   * - chain flush, zero delay and fast-corner SDF
     - 32 of 32 chains at their stitched lengths, IDCODE 3DE5A001
   * - four-state reset, BIST, BIST with a stuck bit
     - PASS; 5,308 and 5,153 cycles, ID 44534B03; ``u_partition_1``
       ``g_macro[2]`` alone flagged
   * - layout check
     - utilization 53.4%, chains 765 to 766 and 439 to 445, hold buffers
       0.83% and 1.54%, island ties, spare ports, revision bits 0011
   * - shift drop at 1.25 times
     - partition 0.044% and 0.030%, top 0.543% and 0.546%
   * - floorplan check, every bad input
     - 16 of 16 caught; layout check 13 of 13; spare map 5 of 5; every
       other case of the last line passed
   * - ``make signoff``
     - exit 2 after 2 hours 35 minutes, in the last line of bad-input
       cases: the chain-file case expected release 1.2's chain 4 of 755
       flops where the check, which failed as it should, read 766. Commit
       ba5420c takes the expected length from the stitch report, and the
       rest of that line (chain files 17 of 17, BIST fault, timed flush,
       spare map, cell classes, added cells, release comparison, IR map,
       worst paths, identification) then passed on the same build
   * - partition, ``--release``
     - SIGNOFF PASS, 30 checks
   * - top, ``--release``
     - SIGNOFF PASS, 31 checks

.. list-table:: Against release 1.2 (run r14)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - partition setup, hold
     - +0.324, +0.092 ns
     - +0.053, +0.090 ns
   * - top setup, hold
     - +0.272, +0.070 ns
     - +0.127, +0.083 ns
   * - top slew, load
     - 2.446 ns, 278.7 fF
     - 2.400 ns, 280.6 fF
   * - IR drop, functional (partition; top VDD, VSS)
     - 0.061%; 0.387%, 0.449%
     - 0.052%; 0.426%, 0.424%
   * - power, top with the partitions
     - 80.83 mW
     - 85.71 mW
   * - partition utilization
     - 53.2%
     - 53.4%
   * - standard cells placed
     - 115,278
     - 120,901, 3,032 of them spares
   * - top chains
     - 426 to 434
     - 439 to 445
   * - spares (partition; top)
     - none
     - 32 islands, 8,361 um2, 1.73%; 53 islands, 14,239 um2, 3.44%

The kit's stricter antenna deck, which passed on release 1.2's top, was not
run in this record; run r16 ran it on this run's GDS.

Runs before this one failed in three places that are mended: sign-off's
``constrained`` check found ``spare_in`` without an input delay (the spare
ports now take the hub ports' budgets), its ``crossings`` check found the
RELEASED select missing from the top's qualified crossing, which the ECO's
configuration had held, and ``record`` held the new figures to release
1.2's, which ``scripts/record_figures.py`` now writes into
``runs/signoff.csv`` from the sign-off reports. The CI's floorplan check at
global placement read a register 215 um from an island, from a place off
the rows that legalization leaves; the check now measures such a register
from the nearest row.

Pictures
--------

Both levels as routed, with the spare islands in red, the spare port cells
in blue and the revision tie pairs in green (``make spare-pictures``,
written by ``scripts/spare_picture.py``):

.. image:: deskew_partition_spares.png
   :width: 500

.. image:: deskew_top_spares.png
   :width: 900
