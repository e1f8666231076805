r10: where the added cells come from, and what was recovered
============================================================

Release 1.0 (run r09) routed 117,763 standard cells, 88,753 of them from
synthesis, and its partitions at 52.4% utilization. This record takes each
class of cells that the layout flow added, finds its cause in the routed
databases of release 1.0, and gives what each change did. Every trial ran
the flow to GDS at four threads (``make views``, or ``make views-partition``
where only the partition changed), and is judged on its routed databases by ``make added-cells`` and the flow's
final timing report. The trials are numbered in the order in which they
ran; the last one's settings are release 1.1's, whose clean run is r11.

Causes in release 1.0
---------------------

``make added-cells`` on the routed databases of run r09:

.. list-table::
   :header-rows: 1

   * - Class
     - Partition cells
     - Partition um2
     - Top cells
     - Top um2
   * - synthesis
     - 18,206
     - 421,365
     - 15,929
     - 332,511
   * - fanout and timing repair
     - 3,364
     - 25,046
     - 5,074
     - 46,908
   * - clock tree
     - 924
     - 14,840
     - 623
     - 10,337
   * - hold repair
     - 311
     - 3,487
     - 607
     - 7,738
   * - port buffers
     - 223
     - 1,620
     - 311
     - 3,159
   * - tie cells
     - 534
     - 3,876
     - 20
     - 145
   * - antenna diodes
     - 99
     - 539
     - 506
     - 2,754
   * - scan lockups and chain ends
     - 6
     - 174
     - 25
     - 1,210
   * - standard cells
     - 23,667
     - 470,948
     - 23,095
     - 404,762

Repair buffers by the net that their tree hangs from. In the partition,
2,344 sit on nets of more than 8 loads, where a tree of 8 loads a buffer
needs 2,110: the scan enable (858 buffers for 4,640 loads; 665 at least),
the reset (723 for 4,066; 581) and the BIST data (67 for 257; 38). In
trial 4, whose partition has no trees of its own, the design repair built
the scan enable's tree up to 40 buffers deep in the partition and 24 at the
top, with most buffers driving 4 to 6 loads. The other 952 sit on 864 nets of up to 8 loads, for
slew, load and setup. At the top, 2,680 sit on trees whose least is
1,659: the scan enable (929 for 3,419; 489) and the hub's reset (832 for
2,705; 388); 2,216 sit on 1,228 small nets, most of them the top's long
wires between the partitions and the hub.

Noise. The layout tool's design repair also buffers asynchronous resets
and macro inputs against coupled noise. Run alone on the global placement
of trial 7's partition, it added 995 buffers, and 828 with those cures
turned off. Sign-off has no noise check, but a glitch on an asynchronous
reset is a functional failure, so the cures stay.

The ECO on the routed top. Its first round added 464 buffers for slew,
load and long wires and 372 for setup. It cut every wire over 1,400 um:
413 of them, of which 21 broke the slew or load limit less 5% on the
extracted wires. Its margins were 20% of slew and load and 0.5 ns of setup,
on an extraction that meets sign-off's.

Margins before routing. ``make correlation`` on r09's top, 200 worst of
each (setup at slow, hold at fast), flow estimates on the final global
routes against sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Mean, flow minus sign-off
     - Optimistic error at the 95th percentile
   * - setup slack, slow
     - -0.369 ns
     - 0.263 ns
   * - slew, slow
     - +3.2%
     - 29.2%
   * - load, slow
     - +13.5%
     - 13.4%
   * - hold slack, fast
     - +0.041 ns
     - 0.171 ns

The estimates err on the safe side on average, but not in their tail, which
is what the margins (0.35 ns, 35% of slew, 10% of load) cover.

Tie cells. The partition's 534 tie cells drive 538 pins: 512 SRAM bit-mask
pins (``A_BM``, ``A_BIST_BM``), the 4 ``A_DLY`` pins, 16 data and 6 reset
pins of registers. At 8 loads a tie, 68 would serve them. Synthesis gives
each pin its own tie cell, and the layout tool's design repair splits a
shared tie cell at macro pins back into one a pin (trial 1: 448 removed at
the floorplan, 448 added back at placement; a test with two pins a tie,
1.4 um apart, also split).

Clock tree. The partition's tree has 924 cells and 716 leaves under 110
roots (the clock port and the clock gates); at 8 sinks a leaf the roots need
602 leaves. The top's has 623 cells, 463 leaves against 442.

Hold. In the partition, 255 of the 323 hold chains end on SRAM data inputs
(``A_DIN`` 187, ``A_BIST_DIN`` 68), 46 on scan inputs, 13 on data inputs of
registers and 9 on logic. At the top, 143 end on data inputs of registers,
44 on scan inputs and 35 on the partitions' pins.

Synthesis. The partition's mapped netlist, 18,668 cells and 359,584 um2 of
standard cells (macros aside), in variants of the mapping script:

.. list-table::
   :header-rows: 1

   * - Variant
     - Cells
     - Area, standard cells
     - Estimated slack
   * - as released
     - 18,668
     - 359,584 um2
     - 1.09 ns
   * - registers not kept by name
     - 18,620
     - 356,124 um2 (-1.0%)
     - 0.99 ns
   * - same-polarity rule off
     - 18,668
     - 359,584 um2
     - 1.09 ns
   * - lower mapping effort
     - 18,754
     - 360,738 um2 (+0.3%)
     - 1.09 ns
   * - higher mapping effort
     - 18,308
     - 356,022 um2 (-1.0%)
     - 0.31 ns
   * - highest mapping effort
     - 18,239
     - 355,825 um2 (-1.05%)
     - 0.77 ns

Sign-off's register matching needs the registers kept by name. With the
highest effort the routed partition (trial 2) had 0.5% less cell area than
trial 1, inside the 0.6% by which trial 1 itself differed from release 1.0
with nothing changed but the order of the tie cells, and 196 more hold and
570 more repair cells; the effort stays. At the top the highest effort gave
590 fewer cells at synthesis; it was not carried to layout, since the
partition's trial gave no gain that stood out of the noise.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result on the routed levels
   * - 1
     - tie cells shared at the floorplan
     - undone by the design repair at placement, 535 ties
   * - 2
     - 1, with the highest mapping effort
     - partition -0.5% cell area, +196 hold cells; not taken
   * - 3
     - tie cells shared after global routing, with its incremental routing
     - partition 86 ties, 23,219 cells, 467,696 um2, setup +0.207 ns in
       the flow's final report; routed without violations
   * - 4
     - 3 with the new outline (below), margins before routing at the
       correlation's 95th-percentile figures (0.27 ns, 30% slew, 14% load),
       ECO at 5% and 0.1 ns
     - top 5,823 repair cells (release 1.0: 5,074); the ECO added 771
       buffers for setup
   * - 5
     - 4 with release 1.0's margins before routing and at the ECO
     - top 5,141 repair cells
   * - 6
     - 4 with release 1.0's margins before routing, ECO at 5% and 0.1 ns
     - top 4,968 repair cells; the ECO added no setup buffer
   * - 7
     - 6 with the partition's fanout trees
     - partition 23,206 cells, 469,124 um2 (266 fewer cells and 2,997 um2
       less than trial 4's partition, same outline)
   * - 8
     - 7 with fanout trees at the top as well
     - top scan enable and hub reset 978 and 915 buffers, against 929 and
       832 without: the repairs after placement rebuilt the trees along the
       block's length; not taken
   * - 9
     - 7 with the ECO cutting no wire for its length
     - ECO round 1 added 52 buffers (443 in trial 8); top 22,275 cells,
       393,560 um2
   * - 10
     - 9 with the partition's placement repair barred from buffer removal,
       or from buffering
     - nothing beyond the noise (23,118 cells and 0.07% less area; the
       other setting left the run unchanged)

Trial 9's settings are release 1.1's. On its build both whole sign-off runs
passed and recorded their figures (``--record``): the partition with setup
+0.324 ns and hold +0.092 ns in 12 minutes, the top with setup +0.275 ns and
hold +0.096 ns in 56 minutes. The kit's stricter antenna deck, as the
sign-off command's closing notes give it, found 0 markers on its top GDS in
20 minutes. Run r11 is the clean build of the release commit.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Partition, 1.0 and 1.1
     - Top, 1.0 and 1.1
   * - synthesis
     - 18,206 and 17,990
     - 15,929 and 15,812
   * - fanout and timing repair
     - 3,364 and 3,617
     - 5,074 and 4,561
   * - clock tree
     - 924 and 870
     - 623 and 693
   * - hold repair
     - 311 and 313
     - 607 and 360
   * - port buffers
     - 223 and 223
     - 311 and 299
   * - tie cells
     - 534 and 88
     - 20 and 22
   * - antenna diodes
     - 99 and 99
     - 506 and 503
   * - scan lockups and chain ends
     - 6 and 6
     - 25 and 25
   * - standard cells
     - 23,667 and 23,206
     - 23,095 and 22,275
   * - standard cell area
     - 470,948 and 469,124 um2
     - 404,762 and 393,560 um2

The block has 115,099 standard cells, 2,664 fewer than release 1.0, and
2,270,056 um2 of them, 0.8% less. Most of what the flow adds has its
cause in the kit's fanout limit, the SRAMs' hold times, the scan shift,
the sign-off's port-buffer rule and the antenna rule; the tie cells, the
ECO's margins and long-wire cuts, and the partition's high-fanout trees
were the parts without one. In the narrower partition the repairs and
the clock tree take a little more than in the old outline, which is why
the partition's repair class grew.

Outline
-------

The partition was sized from trial 3's routed cell area in the old outline
(467,696 um2): 53% needs 882,445 um2 of rows outside the macros and halos,
which a core 1,355.04 um wide gives (specification, "Floorplan"). The
partition became 1,375.20 by 1,160 um (14.88 um narrower) and the block
5,762.48 by 1,464.06 um (3.94:1, 8.44 mm2). In it the routed cells took
469,124 um2: 53.2% by the layout check, whose window is now 52.5% to 53.5%
and which fails on a partition whose flops are all the larger kind
(57.8%).
