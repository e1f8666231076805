Integration notes
=================

``deskew_top`` is placed as one hard block of 5,839.28 by 1,464.06 um (3.99:1,
8.55 mm2) since release 1.3; releases 1.1 and 1.2 were 5,762.48 um wide
and release 1.0 5,822 um.
The four partitions sit in a row, and a column about 150 um wide at the west
end holds the AHB-Lite slave, the TAP, test control and the memory BIST
engine. The aligner and its crossbar run along the south edge, centred over
the output stream pins. The LEF of the routed block gives the exact outline
and pin positions.

Release 1.3
-----------

Release 1.3 (run r15, commit named in the README) has release 1.2's
function, laid out again with spare cells for a fix in metal alone
(specification, Spare cells). The block is 76.8 um wider, since each
partition grew by 19.2 um for its spares, so the pins along the north and
south edges and the power taps move east. The pin order, the port budgets
and what software sees are release 1.2's but for the version.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - ID register (0x000)
     - 0x4453_4B02
     - 0x4453_4B03
   * - IDCODE
     - ``32'h2DE5_A001``
     - ``32'h3DE5_A001``
   * - Width of the block
     - 5,762.48 um
     - 5,839.28 um

Software can tell the releases apart by either ID. Release 1.2 added
RELEASED at 0x020 (interface, Register map), and release 1.1 reads ERROR
there.

Release 1.8
-----------

Release 1.8 (commit named in the README) has release 1.7's outline, pins,
port budgets, power grid and partition layout, with its top laid out again
from repaired RTL. It carries version 6, so ID reads 0x4453_4B06 and IDCODE
``32'h6DE5_A001``. After every track has lost sync, one track's set can
still go out alone before the other tracks' headers come, and ``N`` then
stands past it. The other tracks' next sets are now kept, and ``N`` is
voted back to their count (interface, Release rules).

Release 1.7 (commit 6e2b81b) has release 1.6's RTL, version, outline, pins
and port budgets. Its top was laid out again with the TopMetal2 straps 11
um wide and 5 um apart in each pair (see "Power"), and with setup padded
at the chain end flops. Software reads the same ID and IDCODE from 1.6 and
1.7.

Release 1.6 has the outline, the pins and the
port budgets of release 1.3, laid out again from repaired RTL. Release 1.4
repaired nine faults of release 1.3 and kept its version. Release 1.5
changed two release rules of release 1.4 and carried version 4. Release 1.6
changes the range rule and the reload of release 1.5 and carries version 5,
so ID reads 0x4453_4B05 and IDCODE ``32'h5DE5_A001``. When a driver clears
ENABLE and sets it again, or sets it after a fabric reset, the track inputs
are taken again by the time STATUS bit 1 reads 0, and the sets held at the
disable are freed as before. A stale or early count on one track no longer
discards the set that the other tracks hold, whether its header comes
before theirs or after. In releases 1.6 and 1.7 the one exception is a
count that has already gone out alone while no other track was in sync,
after which the other tracks can lose their next sets; release 1.8 keeps
them in that case too. The chain lengths are in the test description.

A metal fix uses the spares that the hand-off's spare maps list
(``build/handoff/deskew_partition/spare_map.csv`` and
``build/handoff/deskew_top/spare_map.csv``, written by ``make views`` from
the routed databases). Each row gives a spare cell's instance, cell, place
in um and island, and for a flop its clock domain, its chain and its
position on the chain. The spare ports of the partitions, with their port
cells and diodes, and the four revision tie pairs are listed there too. A
fix changes the version by moving each changed bit's connection to the
bit's other tie cell, which stands beside the used one. A fix that takes a
spare scan flop keeps it on its chain and leaves the chain files unchanged,
and one that changes the chains writes them again. The spare cells and
their nets are dont_touch in the routed databases, so a fix clears the mark
on what it rewires and sets it again. ``make revision-eco`` changes the
version that way on the routed top, and sign-off's frozen check finds no
change in the base layers (run r16).

Outline and neighbours
----------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Ports
     - Budget
   * - North
     - read-channel front end
     - ``trk_data[31:0]``, ``trk_valid[31:0]`` in detector order
     - input 3.5 ns
   * - South, centred
     - ECC block
     - ``ecc_*`` output stream, ``clk_track``, ``rst_track_n``
     - 3.9 ns both ways
   * - West
     - fabric
     - ``ahb_*``, ``clk_fabric``, ``rst_fabric_n``
     - 5.0 ns both ways
   * - West
     - test controller
     - ``clk_jtag``, ``rst_jtag_n``, ``jtag_*``, ``scan_en``, ``scan_in[31:0]``,
       ``scan_out[31:0]``
     - 20 ns both ways
   * - East
     - none
     - no pins
     -

Every output leaves a flop next to its pin, and every data input is registered
at its pin. The exceptions are ``ecc_ready`` and the AHB address-phase inputs,
which are used within the cycle. The slave decodes 12 address bits, so the
fabric gives it a 4 KB region. HBURST, HPROT and HMASTLOCK are not ports.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reset
     - Release
   * - ``clk_track``
     - 8.696 ns (115 MHz)
     - ``rst_track_n``
     - Asynchronous. A two-stage synchronizer inside takes the track domain
       out of reset on the second or third rising edge after the release.
   * - ``clk_fabric``
     - 10 ns (100 MHz)
     - ``rst_fabric_n`` (HRESETn)
     - Must be released in step with ``clk_fabric`` within the 5.0 ns input
       budget. The register block is out of reset at the first rising edge
       after the release, and the first transfer after it is taken normally.
   * - ``clk_jtag``
     - 50 ns (20 MHz)
     - ``rst_jtag_n`` (TRST)
     - Must be released in step with ``clk_jtag`` with ``jtag_tms`` high. The
       TAP is out of reset at the first rising edge after the release.

The three clocks are asynchronous to each other. Each reset can be asserted
alone at any time. A track reset empties the buffers and holds ``ecc_valid``
low, while the registers keep their values and are copied back into the track
domain when it ends. A fabric reset returns the registers to their reset
values, which stops the datapath until software sets ENABLE again. A JTAG reset
puts the TAP in Test-Logic-Reset and turns test mode off.

The clock trees start at the clock ports. The mean arrival at the
registers that face the ports, which the port budgets count from, is (run
r11; release 1.0 had 2.68, 0.67 and 0.45 ns at the slow corner):

.. list-table::
   :header-rows: 1

   * - Clock port
     - Slow (1.08 V, 125 C)
     - Typical (1.2 V, 25 C)
     - Fast (1.32 V, -40 C)
   * - ``clk_track``
     - 2.18 ns
     - 1.40 ns
     - 0.96 ns
   * - ``clk_fabric``
     - 1.07 ns
     - 0.66 ns
     - 0.43 ns
   * - ``clk_jtag``
     - 0.47 ns
     - 0.31 ns
     - 0.21 ns

Inside each partition the registers see ``clk_track`` 1.68 ns (slow), 1.09 ns
(typical) and 0.75 ns (fast) after the partition's clock pin (1.80, 1.13 and
0.75 ns in release 1.0), and the top's tree feeds the partitions' pins that
much earlier than its own registers. The figures are sign-off's, from run
r11.

For scan shift, ``clk_track`` and ``clk_fabric`` must run at 20 MHz with the
same waveform, with ``clk_jtag`` also at 20 MHz. Capture runs every clock at
its functional period.

Output stream
-------------

A word moves at every rising edge of ``clk_track`` at which ``ecc_valid`` and
``ecc_ready`` are both 1. ``ecc_valid`` never depends on ``ecc_ready``, and
every output is held while ``ecc_valid`` is 1 and ``ecc_ready`` is 0. The ECC
block can lower ``ecc_ready`` in any cycle without loss.

``ecc_ready`` is not registered. It enables the output register and the queue
pop in the same cycle, because a registered ready would lose one word and send
another twice at every stall. The ECC block must therefore deliver it within
the 3.9 ns input budget.

As an example, a set of 64 words on 32 enabled tracks comes out as 2,048 words
in ascending track order. Each track's part starts with ``ecc_first`` and ends
with ``ecc_last``, and an erased track sends 64 words of zero with only its
erased flag set. The fields are defined in the interface document (Interface of
the track deskew aligner, Output stream).

Power
-----

The block is fed on TopMetal2, which carries only power at the top level,
in straps 11 um wide that run east to west, VDD and VSS in pairs every
40 um, the two of a pair 5 um apart. Each rail has six taps, three on each
long edge, at a sixth, a half and five sixths of the width. The chip grid
must reach them there.

.. list-table::
   :header-rows: 1

   * - Rail
     - Taps on the south edge (x, y in um)
     - Taps on the north edge (x, y in um)
   * - VDD
     - (973.2, 30.0), (2,919.6, 30.0), (4,866.1, 30.0)
     - (973.2, 1,390.0), (2,919.6, 1,390.0), (4,866.1, 1,390.0)
   * - VSS
     - (973.2, 46.0), (2,919.6, 46.0), (4,866.1, 46.0)
     - (973.2, 1,406.0), (2,919.6, 1,406.0), (4,866.1, 1,406.0)

Each point lies on the centre line of an 11 um strap, which runs the whole
width of the core.

The static IR drop limit is split between the levels, because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Static drop at the functional workload
   * - Partition
     - 0.8%
   * - Top
     - 0.8%
   * - Sum times 1.25
     - 2.0%, the limit per rail

The functional workload is all 32 tracks streaming, at the slow corner. The
scan shift workload (half the flops toggling at 20 MHz in all four partitions)
is held to the same split. Measured in run r21, at 1.25 times each workload:

.. list-table::
   :header-rows: 1

   * - Workload
     - Rail
     - Partition
     - Top
     - Sum (2% at most)
   * - functional, 87.9 mW (sign-off)
     - VDD
     - 0.068%
     - 0.566%
     - 0.63%
   * -
     - VSS
     - 0.051%
     - 0.548%
     - 0.60%
   * - scan shift (own analysis)
     - VDD
     - 0.042%
     - 0.562%
     - 0.60%
   * -
     - VSS
     - 0.032%
     - 0.568%
     - 0.60%

The worst case is the top's VDD under the functional workload, at a clock
buffer in the west column. Under the shift
workload the top's drop is largest where each partition's current enters the top's grid, at the
partitions' centres, and along the west column, the furthest point from a
tap (``runs/deskew_top_ir_shift_vss.png``, with the VDD map beside it;
black where the partitions' own analysis applies). These figures are
measured from the taps inward, so the chip grid must hold its own drop up
to the taps.

Layers
------

The partitions route on Metal1 to Metal5, with their supply grid on Metal5 and
TopMetal1. The top routes signals on Metal1 to TopMetal1 and keeps TopMetal2
for power only. Every signal layer is in use across the block, so chip-level
signals should route around it.

Test access
-----------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
``4'b0001``. ``jtag_tdo`` comes from a flop on the falling edge of ``clk_jtag``
and is driven 0 outside Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - ``4'b0001``, selected after reset
     - 32 bits, ``32'h6DE5_A001`` in release 1.8 (``32'h5DE5_A001`` in 1.6 and 1.7, ``32'h4DE5_A001`` in 1.5, ``32'h3DE5_A001`` in 1.3 and 1.4, ``32'h2DE5_A001`` in 1.2, ``32'h1DE5_A001`` in 1.1)
   * - SCAN_MODE
     - ``4'b0100``
     - bypass. Test mode is on from Update-IR until another instruction is
       updated or the TAP is reset.
   * - MBIST_RUN
     - ``4'b0101``
     - bypass. Update-IR requests a BIST run.
   * - MBIST_STATUS
     - ``4'b0110``
     - 21 bits, bit 0 BUSY, 1 DONE, 2 PASS, 3 REFUSED, 4 ABORTED, 20:5 the
       fail bits
   * - BYPASS
     - ``4'b1111`` and every other code
     - 1 bit

The block has full scan in 32 chains, six per partition and eight at the top.
Chain ``6p+k`` (``k`` from 0 to 5) runs from ``scan_in[6p+k]`` to
``scan_out[6p+k]`` through partition ``p``, and chains 24 to 31 run through the
top. A scan test goes as follows:

1. Load SCAN_MODE through the TAP.
2. Hold ``rst_track_n``, ``rst_fabric_n`` and ``rst_jtag_n`` high. In test mode
   the reset synchronizer is bypassed, so ``rst_track_n`` reaches the flops
   directly.
3. Shift at 20 MHz with ``scan_en`` at 1.
4. Capture with ``scan_en`` at 0, at the functional periods.

The TAP's own flops are not on the chains, which keeps test mode set while the
chains shift. In test mode each SRAM's read data is replaced by a register that
holds the last word written to it, so the macros put no unknown value on a
chain. The chains are stitched after placement. The test description lists
the length and lockup latches of every chain in its chain tables, and the
hand-off holds a file for each chain with its cells in shift order
(``build/handoff/chains/chain_NN.txt`` and ``summary.rst``, written by
``make chain-files``).

Memory BIST
-----------

The engine runs March C- on all sixteen SRAM macros at once, on ``clk_track``
at 115 MHz, and finishes in under 6,000 cycles (about 52 us). It is started by
MBIST_RUN from the TAP or by START in BIST_CTRL from AHB, and the result is read
from MBIST_STATUS or BIST_STATUS. The engine refuses a start while the datapath
is enabled or a release is in progress, and a track reset during a run ends it
with DONE and ABORTED (with TCK stopped the TAP's request may instead run again
after the reset, as the interface document says). A run from AHB looks like
this:

1. Write 0 to CTRL (0x004) to stop the datapath.
2. Write 1 to BIST_CTRL (0x014).
3. Read BIST_STATUS (0x018) until DONE (bit 1) is set. PASS is bit 2, and bit
   ``16 + 4p + m`` flags macro ``m`` of partition ``p``.
4. If REFUSED (bit 3) is set, the datapath had not yet stopped. Repeat from
   step 2.

A read right after the start already shows BUSY, because such a read gets one
wait state and returns the value after the write.

Hand-off views
--------------

``make views`` builds both levels to GDS and writes their views into
``build/handoff/LEVEL/``. Each comes from the routed database of the same
run.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Checked with
   * - GDS
     - ``deskew_top.gds`` with the four partitions merged,
       ``deskew_partition.gds``
     - sign-off's DRC and LVS at each level
   * - LEF abstract
     - ``LEVEL.lef``, pins, blockages and supply pins
     - the top's layout and sign-off read the partition's
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``, each
       written in a session with that corner alone, from constraints
       without driving cells
     - the top's sign-off times the partitions by them (corners check)
   * - Netlist
     - ``LEVEL.v``, routed
     - sign-off's equivalence and gate-level simulation
   * - SPEF
     - ``LEVEL.spef``, the flow's extraction with the kit's rules
     - flat timing of the block
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``,
       ``LEVEL_mbist.sdc``: the constraints of each mode as the timer
       resolved them, with port budgets as numbers and the case analysis
       set, so that each stands alone
     - each is read in a fresh timer session with the handed-off Liberty,
       netlist and SPEF alone, must read without a warning and must give the
       same worst setup and hold slack as the source constraints
       (``make views-sdc``)
   * - Scan chains
     - ``chains/chain_NN.txt`` for the 32 chains, ``chains/summary.rst``
     - traced through both routed netlists and compared with the stitch
       reports (``make chain-files``)
   * - Spare map
     - ``LEVEL/spare_map.csv``: spare cells, spare ports and revision cells
       with their places, and each spare flop's domain and chain position
     - written from the routed database, and fails on a level without
       spares or with a spare scan flop on no chain (``make spare-map``)

The port budgets of each SDC count from a register's clock pin inside the
block, so they need the netlist beside them. The views of a release come
from the run and commit that the README names for it.
