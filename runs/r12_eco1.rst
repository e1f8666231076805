r12: ECO 1 on release 1.1's routed top
======================================

ECO 1 adds the released-set count RELEASED at 0x020 and raises ID and
IDCODE to version 2 (interface, "Releases"). It ran as the scripted stages
of ``make eco-top`` on a build of release 1.1 whose routed databases are
byte for byte those of run r11, and was signed off there with the
configuration ``signoff/deskew_top_eco.toml``. The partition is release
1.1's, with its r11 sign-off.

Cones
-----

``eco/cones.py`` found 93 points that differ between release 1.1's routed
netlist and the patched RTL's synthesis: the D pins of 33 registers and the
clock, reset and D pins of 20 new flops (specification, "ECO 1"). No point
was left undecided. Their cones need 207 gates that the routed top lacks;
155 signals of the routed top serve as they are.

The first build compared the patched synthesis with release 1.1's
synthesis instead of its routed netlist. The ECO top then read ID as
0x4453_4B00. The equivalence check of the routed ECO netlist against the
patched synthesis failed on ``ahb_rdata[0]`` and ``ahb_rdata[1]``::

  Verdict: NOT-EQUIVALENT (exit 1) ... the designs differ at ahb_rdata[0]
  in frame 2; suspect cell eco_12 (sg13g2_o21ai_1)

The copied gate read ``_19968_``, which in the synthesis inverts
``_06880_``. In the routed top the repair after placement had put two
inverters in front of it (``rebuffer159``, ``rebuffer387``, ``rebuffer160``),
so the gate of the same name gives ``_06880_`` itself. Two of the 155
reused signals were complemented that way. Against the routed netlist the
cones take 207 gates instead of 210, and the routed ECO top is proved equal
to the patched synthesis (``make eco-equivalence``, and sign-off's
``equiv``).

Placement and repair
--------------------

The first placement put each new cell at the mean of its pins and let
detailed placement legalize it. With every other cell locked and the rows
full of fill, 107 cells were moved over 12 rows, one by 1,245 um. Taking
out only the fill under each new cell, in the run of fill nearest its
place, left every cell within a few rows of its place (359 fill cells out).
A new flop at the mean of its D and Q pins sat up to 1.4 mm from the
registers of its own module, and its reset leaf with room was 1,364 um
away, so each new cell is now pulled by its module's registers as well.

Without repair the copied multiplexer of ``count_value`` drove the
partitions' counters along the hub strip with minimum-size gates:

.. list-table::
   :header-rows: 1

   * - ECO top
     - Setup, slow
     - Hold, fast
     - Slew
     - Cells added
   * - no repair
     - -13.058 ns
     - +0.093 ns
     - 7.7 ns against 2.507
     - 231
   * - repair, 5% and 0.1 ns, two rounds
     - +0.051 ns
     - +0.101 ns
     - one pin at 2.622 ns
     - 428
   * - repair, 15% and 0.3 ns, three rounds
     - not signed off
     - not signed off
     - not signed off
     - 659
   * - repair, 5% and 0.3 ns, three rounds
     - not signed off
     - not signed off
     - not signed off
     - 626
   * - final: 5% and 0.1 ns, three rounds, module pull, buffers out of the
       pipeline strips
     - +0.272 ns
     - +0.070 ns
     - within the limit
     - 423

The pin at 2.622 ns was an existing buffer fed by a repair buffer that the
repair had put into the group of its driving register, whose region is a
three-row strip along a partition: the buffer went into that strip,
1.4 mm from its load. The repair's buffers now leave that group. The
larger margins cost 200 to 450 more buffers for no need, so the released
stage's margins stay.

Sign-off
--------

The whole run of ``signoff/deskew_top_eco.toml`` on this build:

::

  PASS  frozen       7 of 7 items passed
          note: placement: frozen.except allows 248 changes
          note: clock_tree: frozen.except allows 20 changes
  PASS  equiv        6 of 6 items passed
  PASS  slack        84 of 84 items passed
  PASS  electrical   37 of 37 items passed
  PASS  mutants      2 of 2 items passed (26 of 30, 16 of 20)
  PASS  drc          3 of 3 items passed
  PASS  goals        7 of 7 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS deskew_top_eco: 32 passed; not applicable: rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Top
     - Release 1.1 (r11)
     - Release 1.2 (r12)
   * - setup, slow corner
     - +0.275 ns
     - +0.272 ns
   * - hold, fast corner
     - +0.096 ns
     - +0.070 ns
   * - worst slew, slow (limit 2.507 ns)
     - 2.409 ns
     - 2.446 ns
   * - worst load (limit 300 fF)
     - 273.6 fF
     - 278.7 fF
   * - drop, VDD and VSS, functional workload
     - 0.386% and 0.449%
     - 0.387% and 0.449%
   * - power
     - 80.72 mW
     - 80.83 mW
   * - placed cells
     - 22,275
     - 22,454 (22,450 standard cells)
   * - standard-cell area
     - 393,560 um2
     - 397,087 um2
   * - wire length
     - 3.728 m
     - 3.755 m
   * - cells added, removed, resized, moved
     - ``-``
     - 423, 248, 0, 0
   * - nets rerouted
     - ``-``
     - 1,867
   * - mutants (all, control)
     - 26 of 30, 15 of 20
     - 26 of 30, 16 of 20
   * - coverage (lines, branches)
     - 99.1%, 95.9%
     - 99.1%, 96.0%

Every mode at the slow and fast corners, generated by
``scripts/release_compare.py`` from the ``report.json`` of the whole runs of
r11 and r12:

.. list-table::
   :header-rows: 1

   * - deskew_top
     - 1.1 (r11)
     - 1.2 (r12)
   * - func, slow: setup / hold slack
     - +0.275 / +0.328 ns
     - +0.272 / +0.289 ns
   * - func, fast: setup / hold slack
     - +2.140 / +0.096 ns
     - +2.147 / +0.070 ns
   * - shift, slow: setup / hold slack
     - +2.967 / +0.328 ns
     - +2.967 / +0.289 ns
   * - shift, fast: setup / hold slack
     - +3.282 / +0.096 ns
     - +3.282 / +0.070 ns
   * - capture, slow: setup / hold slack
     - +0.275 / +0.328 ns
     - +0.272 / +0.289 ns
   * - capture, fast: setup / hold slack
     - +2.140 / +0.096 ns
     - +2.147 / +0.070 ns
   * - mbist, slow: setup / hold slack
     - +0.275 / +0.328 ns
     - +0.272 / +0.289 ns
   * - mbist, fast: setup / hold slack
     - +2.140 / +0.096 ns
     - +2.147 / +0.070 ns
   * - worst slew, slow
     - 2.409 of 2.507 ns
     - 2.446 of 2.507 ns
   * - worst load, slow
     - 273.6 of 300 fF
     - 278.7 of 300 fF
   * - static drop VDD / VSS
     - 0.386% / 0.449%
     - 0.387% / 0.449%
   * - power on the workload
     - 80.72 mW
     - 80.83 mW
   * - standard cells placed
     - 22,275
     - 22,450
   * - standard cell area
     - 393,560 um2
     - 397,087 um2
   * - die
     - 5,762.48 by 1,464.06 um
     - 5,762.48 by 1,464.06 um

The shift workload's drop at 1.25 times (``make shift-ir``) is 0.506% on
VDD and 0.566% on VSS at the top, as in r11.

The worst hold at the fast corner is now on a path of the new logic's
neighbourhood at +0.070 ns; the hold margin of the repair is 0.01 ns, as in
release 1.1's stage. The new flops sit on clock leaves up to 150 um away,
which moves their arrival by a few picoseconds at most; the clocks check
passed in every mode.

The project's own checks on the ECO top (``make eco-checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the ECO top (release 1.1 in brackets)
   * - flat timing, slow
     - setup +0.134 ns (+0.224) in func, capture and mbist, hold +0.284
       ns; P0 to P3 read data 2.13, 2.75, 5.03 and 4.02 ns of setup
   * - flat timing, fast
     - setup +2.209 ns, hold +0.070 ns (+0.070); the 24 chain crossings
       into the top with 25.3 ns of hold
   * - scan shift, zero delay and fast-corner SDF
     - 32 chains at their lengths, IDCODE ``2de5a001``; no violated timing
       check
   * - reset
     - pass
   * - BIST from the TAP and from AHB
     - pass, 5,308 and 5,153 cycles, ID read 0x4453_4B02; with a stuck bit,
       ``u_partition_1/g_macro[2]`` alone
   * - layout checks
     - top chains 426 to 434 flops (1.8%; 426 to 427), hold buffers 389
       cells and 1.15% of the cell area (360, 1.08%), channels 30.24 um
   * - shift IR at 1.25 times
     - top 0.506% (VDD) and 0.566% (VSS), as release 1.1
   * - added cells
     - class ``eco`` 209 cells (207 copied gates and 2 reset leaf buffers),
       1,990 um2; repair 4,593 (4,561), hold 389 (360)
   * - chain files and mode constraints
     - 32 chains traced, 21,547 scan flops; each mode's SDC read back alone
       with the same slack
   * - equivalence (``make eco-equivalence``)
     - the routed ECO top equal to the patched RTL's synthesis, in mode
       replace with ``scan_en`` held at 0

The worst flat setup path is the one of release 1.1, from
``u_partition_2``'s chain-end lockup latch to the top's ``scan_end_15`` in
the functional mode, with 90 ps less (+0.134 ns against +0.224 ns). Why it
lost 90 ps was not traced here; run r14 traces it to the coupling of the
ECO's new wires to the path's long nets.

The kit's antenna deck, made stricter so that a driver that only a higher
metal joins counts for nothing, found 0 markers in the ECO top's GDS (run by
hand with KLayout, 18 minutes), as in release 1.1.

What was not run here: the ``--release`` runs and a clean checkout's
``make signoff``, which are in run r13.
