r05: partition routed, first whole sign-off
===========================================

The partition went from the placed database of r03 through the clock tree,
repair after the tree, global and detailed routing, fill and GDS, and its
timing views were written one corner a session. Then the sign-off command ran
whole on it once (``signoff run signoff/deskew_partition.toml``, four cores,
35 minutes).

Global route. On the floorplan of r03 the global route overflowed by 8,684
tracks, all horizontal, at the four mouths of the two 60 um pin channels.
About 500 nets leave each channel through its mouths (176 to the south
edge, 171 west, 93 east, 53 to the other channel), which is about the raw
Metal3 and Metal5 capacity there, while the placer had filled the channels to
50 to 57% with logic.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflow (tracks)
     - Placed WNS (ns)
   * - 60 um channels, 40 um mouth blockages
     - 8,684
     - +0.59
   * - 60 um channels, whole channel blocked
     - 4,040
     - -0.13
   * - 90 um channels, whole channel blocked
     - 265
     - -0.19
   * - 110 um channels, blockages from both mouths to the middle
     - 31
     - +0.20
   * - the same, with lighter capacity reductions on Metal2 to Metal5 at
       global route
     - 0
     - +0.20

The last row was taken. The clock tree has 937 buffers over 4,543 sinks,
fanout 8 at most, with the macros on the register tree. Detailed routing
ended with no violations after 10 iterations.

Sign-off (excerpt)::

  PASS  slack        72 of 72 items passed
  PASS  clocks       20 of 20 items passed
  PASS  electrical   37 of 37 items passed
  PASS  routing      6 of 6 items passed
  PASS  antenna      1 of 1 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  coverage     3 of 3 items passed
  FAIL  mutants      1 of 2 items passed
        fail all: 33.333 % (at least 85), 10 of 30 caught
  SIGNOFF FAIL deskew_partition (not signed off): 27 passed; failed: mutants, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
   * - func
     - 0.392 / 2.635 / 3.161
     - 0.227 / 0.152 / 0.070
   * - shift
     - 2.350 / 2.798 / 3.063
     - 0.227 / 0.152 / 0.070
   * - capture
     - 0.594 / 2.635 / 3.161
     - 0.227 / 0.152 / 0.070
   * - mbist
     - 0.392 / 2.635 / 3.161
     - 0.227 / 0.152 / 0.070

Other figures: clock latency 1.886 ns, clock skew 0.270 ns, port skew
0.137 ns, static IR drop 0.053% on VDD and 0.048% on VSS (share 0.8%), power
14.78 mW on the workload, 0 DRC markers over 862 rules, line coverage 94.9%
and branch coverage 91.3%. The utilization by the specification's definition
is 49.5% (476,750 um2 of cells over 962,316 um2 of rows outside the macros and
halos), under the planned 53%.

What failed. ``mutants``: the partition's own draw, simulated through the
top's bench, caught 10 of 30; this run used the bench from before the
survivors of the top's draw were answered, so the figure may be stale.
``record``: ``runs/signoff.csv`` has no row yet. Both stand in
``signoff/pending``. Not checked: metal density fill, and the stricter
antenna deck for the partition's edge. The hold margin at the fast corner,
0.070 ns, is under the flow's 0.1 ns margin.
