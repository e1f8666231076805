r01: trial synthesis and the window size
========================================

The first synthesis of the full RTL ran at ``WINDOW`` = 36, with every register
kept by name, the slow Liberty and the technology LEF for wire estimates.

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
     - Registers
     - Note
   * - partition
     - 18,569
     - 4,237
     - plan 16,000
   * - top's own logic, partitions as black boxes
     - 16,075
     - 3,311
     - plan 13,000
   * - correlator alone, ``WINDOW`` = 36
     - 441
     - ``-``
     - worst path 3.28 ns, ideal clock, no wires
   * - correlator alone, ``WINDOW`` = 44
     - 528
     - ``-``
     - worst path 3.51 ns, ideal clock, no wires

The correlator is not the partition's longest path even at ``WINDOW`` = 44:
the popcount of 43 bits takes 3.5 ns of the 8.435 ns left after uncertainty,
so the window can be chosen for size alone. Each track slice came to about
1,990 cells, of which the three correlators take about 440 and the four
saturating counters about 340. The window moves the correlator by about 11
cells a bit, so no value in the allowed range reaches 16,000. The nearest is
28, which saves about 700 cells a partition.

Decision: ``WINDOW`` is 28. The three 44-bit constants keep their low 28 bits,
whose pairwise distances are 11 to 14. The reset thresholds went from 4 to 3,
so that a random 28-bit window matches a pattern with a probability of about
1.4e-5 (C(28,0..3) / 2^28) rather than 9e-5. The top's own count is over
plan, mostly the 128-record slot copy (about 3,600 registers).
