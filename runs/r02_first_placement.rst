r02: first placement of both levels
===================================

Both levels were synthesized, floorplanned, scan-swapped, globally placed
with the partition's chains stitched, and detail-placed, at ``WINDOW`` = 36
before the change of r01. Timing is the flow's estimate after placement and
the placement repair of slews, with ideal clocks, 5% derates and the 3%
setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - partition
     - ``clk_track``
     - -5.354
     - -123.3
     - -0.505
   * - top
     - ``clk_track``
     - -24.534
     - -3,401.5
     - +0.480
   * - top
     - ``clk_fabric``
     - +1.357
     - 0
     - +0.481
   * - top
     - ``clk_jtag``
     - +1.940
     - 0
     - +0.228

Partition. The worst path ran from the slot sender's round-robin counter
through the selection of one of 32 slot records, spread over all eight
slices, and the fourth-slot trigger arithmetic into ``slot_trigger``, about
13 ns::

  Startpoint: u_slot_sender.next_slot[2]
  Endpoint:   u_slot_sender.slot_trigger
  ...  -5.35   slack (VIOLATED)

The next group starts at the macros: their read data arrives 6.4 ns after
the clock at the slow corner, which leaves about 1.3 ns for the four-way
select, the test-mode bypass and the BIST compare. Fixes taken into the RTL:
the trigger is computed and registered in the slice, the sender selects in
two registered stages, and a register beside each macro takes the read data,
which moves the partition's read latency from three cycles to four.

Top. The worst path ran from the aligner's wait decision through a 16-bit
carry chain in the scheduler and back, over wires of 0.3 pF (more than a
millimetre) in both directions, about 32 ns. The hub's logic was spread over
its whole placement region, and the decision logic held several compares in
series in one cycle. The hub is being pipelined at those points.
