r04: top placed timing
======================

Starting point: r02, placed WNS -24.534 ns on ``clk_track``, with the hub's
cells spread over a region 1.7 mm wide and its decision logic in series with
the scheduler. Each step below is one ``make place-top`` on the partition's
abstract from r03.

.. list-table::
   :header-rows: 1

   * - Step
     - Worst ``clk_track`` path
     - WNS (ns)
     - TNS (ns)
   * - hub lanes compare each record with ``N`` once; setup repair after
       detailed placement
     - ``u_aligner.settling`` to ``u_scheduler.current_slot``, 40 levels,
       wires of 0.36 to 0.41 pF
     - -2.474
     - -21.6
   * - release lists taken at the decision, first track loaded a cycle later;
       one-hot lowest-track and length selects
     - inside the hub
     - about -0.9
     - ``-``
   * - reset's second stage copied beside each partition, the hub and the
       control logic; configuration, counter and BIST registers in a box
       beside each partition's pins
     - ``scan_in`` to the far partitions
     - -0.236
     - -0.236
   * - compact hub region (3.79 mm by 121 um) under a 30 um open band, the
       crossbar register in a column at the middle of the read-data pins,
       ports unbuffered
     - ``scan_in[23]`` to ``u_partition_3/scan_in[5]``
     - +0.139
     - 0

Final figures::

  clock clk_track  setup WNS  0.139 ns  TNS 0.000 ns  hold WNS 0.480 ns
  clock clk_fabric setup WNS  1.679 ns  TNS 0.000 ns  hold WNS 0.355 ns
  clock clk_jtag   setup WNS  2.979 ns  TNS 0.000 ns  hold WNS 0.231 ns

The reset registers beside the partitions reach their ``rst_track_n`` pins in
0.73 ns at worst, against the partition's 2.0 ns budget. The hub is 15,330
cells and about 282,000 um2 after placement, more than the plan's 0.25 mm2.

Open: the flow's constraints also time two groups of paths that no sign-off
mode has, because the flow runs with test mode free. The TAP's test-mode
register reaches the partitions' ``test_mode`` pins at -0.36 ns against the
8 ns bound of a crossing, and the reset pin's test bypass reached P3 at -1.68
ns before the reset stages were copied. Both are held constant in every
sign-off mode. They are not in the per-clock figures above, and they make the
repair's result move by about 0.3 ns from run to run.
