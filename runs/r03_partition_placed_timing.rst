r03: partition placed timing
============================

Starting point: r02, placed WNS -5.354 ns on ``clk_track``. The RTL was
changed at the causes the placed paths showed, one group at a time, with the
placement redone after each (``make place-partition``, four threads).

.. list-table::
   :header-rows: 1

   * - Step
     - Worst path
     - Slack (ns)
   * - ``WINDOW`` 28, before the changes
     - macro read data to ``rd_data``
     - -3.85
   * - trigger in the slice, two-stage record select, register beside each
       macro, one-hot arbiter
     - shared slot select to the slices
     - -1.95
   * - a slot counter in each slice
     - command decode to the slices
     - -0.75
   * - free commands decoded into a register of their own
     - ``search`` to the framing logic
     - -2.13
   * - configuration copied into each slice
     - BIST expect fan-out
     - -0.006
   * - BIST compare reduced per macro
     - ``scan_en`` (4.5 ns budget) through 20 buffers in series
     - -1.47

The last two groups of misses were not in the logic. ``scan_en`` fans out to
about 4,500 scan flops, and the placement repair buffered it, like the reset,
as a chain of 20 buffers rather than a tree. The flow's constraints gave
``scan_en`` the functional 4.5 ns budget, although it only changes while
shifting at 50 ns and sign-off times it in shift mode alone (it is held in
every other mode). The flow now gives it a window of five functional periods.
The reset now leaves a pipeline register beside each partition's pin, which
gives the partition a 2.0 ns input budget and most of the cycle for its
tree. A setup repair after detailed placement finished the job::

  cells 22195 standard cell area 451332 um2
  clock clk_track setup WNS 0.594595 ns TNS 0.000 ns hold WNS 0.114361 ns

  Endpoint                                  Required  Actual   Slack
  g_track[3].u_slice.u_framer.even_half[28]/RESET_B   8.10    6.63    1.47 (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - setup WNS (ns)
     - -5.354
     - +0.595
   * - setup TNS (ns)
     - -123.3
     - 0
   * - hold WNS (ns)
     - -0.505
     - +0.114
   * - recovery WNS (ns)
     - ``-``
     - +1.47
   * - cells after synthesis
     - 18,569
     - 18,769
   * - placed cell area (um2)
     - 432,803
     - 451,332
   * - utilization at placement
     - 44.7%
     - 46.6%

Not checked here: clock tree, routing, hold at the fast corner with
propagated clocks. The SRAM's ``A_DOUT`` pins report a capacitance limit that
no load meets (the Liberty gives it in the wrong unit); sign-off will need an
entry for it.
