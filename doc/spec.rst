Track deskew aligner: design specification
==========================================

The aligner takes 32 tape tracks, one channel bit per track per cycle, finds
each track's sync patterns, decodes and checks the codewords, and buffers up
to four codeword sets per track in SRAM. Logic at the top releases each
codeword set once every live track holds it and streams it as 64-bit words to
the C1/C2 ECC block. The process is IHP SG13G2 and the track clock runs at
115 MHz. What is seen at the ports and registers, including the tape format,
is in the interface document. This document gives the organisation inside.

Levels
------

``deskew_partition`` is hardened once and placed four times as
``u_partition_0`` to ``u_partition_3``. Partition p takes tracks 8p to 8p+7.
``deskew_top`` holds the partitions, the shared aligner and the test logic.

The plan estimated about 77,000 placed cells, 16,000 a partition and 13,000
at the top. The routed block of release 1.1 has 115,099 standard cells
(run r11), against 117,763 in release 1.0 (run r08), counted by the step
that added them with ``make added-cells``. Synthesis alone gives about
88,000, and the first synthesis (run r01) already gave 90,351, so the plan's
count was low from the start. The sizes below use the measured figures.

.. list-table::
   :header-rows: 1

   * - Cells, release 1.0 (r08) and 1.1 (r11)
     - Partition (each of 4)
     - Top
     - Block
   * - synthesis
     - 18,206 and 17,990
     - 15,929 and 15,812
     - 88,753 and 87,772
   * - fanout and timing repair
     - 3,364 and 3,617
     - 5,074 and 4,561
     - 18,530 and 19,029
   * - clock tree
     - 924 and 870
     - 623 and 693
     - 4,319 and 4,173
   * - hold repair
     - 311 and 313
     - 607 and 360
     - 1,851 and 1,612
   * - port buffers
     - 223 and 223
     - 311 and 299
     - 1,203 and 1,191
   * - antenna diodes
     - 99 and 99
     - 506 and 503
     - 902 and 899
   * - tie cells
     - 534 and 88
     - 20 and 22
     - 2,156 and 374
   * - scan lockup latches and chain end flops
     - 6 and 6
     - 25 and 25
     - 49 and 49
   * - standard cells placed
     - 23,667 and 23,206
     - 23,095 and 22,275
     - 117,763 and 115,099

Cells added by the layout flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each class of added cells has a cause in a limit or in the function. The
record of run r10 gives the figures behind each line.

- Fanout and timing repair. The kit's fanout limit of 8 makes the scan
  enable (4,640 loads in a partition), the reset (4,546) and the BIST data
  (257) into buffer trees. A tree of 8 loads a buffer needs 1,284 buffers
  for them; the flow's design repair built 1,648. Since release 1.1 the
  partition builds them itself from the placement of the loads
  (``flow/fanout_trees.tcl``), with 1,352 buffers at placement; the setup
  repair after placement rebuilds part of them, and once routed the
  partition has 266 fewer cells than without them. At the top, the same
  trees along the block's 5.8 mm were rebuilt by the repairs into more
  buffers than the design repair's own (1,893 against 1,761), so the top
  leaves them to the design repair. The rest of the class mends slew and
  load on nets of up to 8 loads, and setup. The layout tool also buffers
  asynchronous resets and macro inputs against coupled noise; sign-off has
  no noise check, but a glitch on an asynchronous reset is a functional
  failure, so these stay (167 buffers at a partition's placement).
- ECO on the routed top. It extracts as sign-off does, so its margins only
  cover the nets that it reroutes: 5% of slew and load and 0.1 ns of setup,
  where release 1.0 kept 20% and 0.5 ns and cut every wire over 1,400 um,
  whether or not it broke a limit (413 wires, of which 21 did). Its first
  round added 52 buffers, against 836 in release 1.0.
- Clock tree. Each of the partition's 110 clock roots (the port and the
  clock gates) needs a leaf for every 8 sinks under it, 602 leaves; the tree
  has 716 (r08) and the rest balances the gated branches. Nothing was
  found to recover.
- Hold repair. In the partition, 255 of the hold chains end on the SRAMs'
  data inputs, whose hold time the macro sets, and 46 on scan inputs for
  shift. At the top, 143 end on register data inputs across the hub and 44
  on scan inputs.
- Port buffers. Sign-off's electrical check asks for a buffer at every
  digital port.
- Antenna diodes. One beside each input of the partition, whose gate the
  top's wires reach without the partition's antenna figures, and at the top
  one beside each partition input and each gate that a partition drives.
- Tie cells. Synthesis gives each tied pin a tie cell of its own, and the
  layout tool's design repair gives each macro pin its own again, even two
  pins 1.4 um apart. 516 of a partition's 534 tied pins are the SRAMs'
  bit-mask and delay pins. Since release 1.1 these are shared after global
  routing, eight pins to a tie cell along the macro's edge
  (``flow/share_ties.tcl``): 86 tie cells a partition.
- Synthesis. The mapped partition holds about 330 buffers and 1,480
  inverters. Keeping every register of the RTL by name, which sign-off's
  register matching needs, costs 1.0% of the cell area; the same-polarity
  rule costs nothing. A higher mapping effort saves 1.0% of the area at
  synthesis, but only 0.5% once routed, inside the 0.6% by which two runs
  differ when only the order of cells changes, with 196 more hold cells;
  the mapping effort stays as it was.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_track``
     - 8.696 ns
     - track datapath, aligner, output stream, memory BIST
   * - ``clk_fabric``
     - 10 ns
     - AHB-Lite register block
   * - ``clk_jtag``
     - 50 ns
     - TAP

``rst_track_n`` is synchronized by two flops at the top (``u_reset_sync``)
and reaches each partition and the hub through two more pipeline registers.
The second stage is copied for each reset tree (each partition's pin, the
registers beside each partition, the hub and the control logic), all of the
same depth, so everything leaves reset in the same cycle. In test mode the synchronizer is bypassed, so the
pin drives the resets directly. ``rst_fabric_n`` and ``rst_jtag_n`` are used as
they come, as asynchronous resets whose release is timed as an input.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - all at their periods
     - test mode 0, ``scan_en`` 0
   * - ``shift``
     - ``clk_track`` and ``clk_fabric`` at 50 ns, same waveform; ``clk_jtag`` 50 ns
     - test mode 1, ``scan_en`` 1, resets inactive
   * - ``capture``
     - all at their periods
     - test mode 1, ``scan_en`` 0, resets inactive
   * - ``mbist``
     - all at their periods
     - test mode 0, ``scan_en`` 0, BIST enable 1

Partition
---------

Each partition holds eight track slices, four SRAM macros
(RM_IHPSG13_1P_512x64_c2_bm_bist) behind the ``sram_512x64`` wrapper, the
memory arbiter, the slot-state sender, the counter read port and the BIST
comparators. Macro m holds local tracks m and m+4 at address
``{track[2], slot[1:0], word[5:0]}``. ``A_DLY`` is tied to 1 and the bit masks
high. ``A_BIST_CLK`` is ``clk_track``.

Track slice
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - input register
     - registers the track's data and valid at the pin
   * - correlator
     - ``WINDOW``-bit window, shifted on each valid bit; distance to FSYNC,
       BSYNC and RESYNC; hit flop one edge after the pattern's last bit entered
   * - sync control
     - hunt, header, data, CRC and BSYNC framing; resync search window
   * - RLL decoder
     - decodes one registered 33-bit codeword, flags invalid words
   * - CRC check
     - even and odd CRC-16 over the payload bytes
   * - framer
     - header check, slot allocation, 64-bit packing, pending write, flags
   * - status counters
     - sync losses, resyncs, bad codewords, dropped sets; 16 bits saturating

The correlator computes the distance of the older ``WINDOW - 1`` bits of the
next window a cycle ahead, in a register, so the hit cycle has only the newest
bit's add and the threshold compare. The popcount of ``WINDOW - 1`` bits is then
the correlator's longest path (3.5 ns at ``WINDOW`` = 44 in synthesis, run r01),
which is not the slice's longest. An RTL assertion holds the distance that the
hit flop takes equal, in every cycle, to a direct popcount of the whole window,
so the hit is in its flop on the edge after the pattern's last bit entered.

Each track owns four slots. A slot is free, writing or complete. It records the
set's count, ``L - 1``, its two flags, the words written and an epoch bit that
toggles at each allocation. A slot becomes complete only after its last word
and the CRC codeword are in, and its last word has been written to the macro.

Memory arbitration
~~~~~~~~~~~~~~~~~~

A track packs a 64-bit word in 66 valid cycles at the fastest and holds it in
one pending-write register. Reads have priority. A macro with no read in a
cycle writes one pending word of its two tracks, alternating between them when
both wait. The hub's scheduler leaves every macro one free cycle after any 31
reads of it in a row, so a pending write waits at most 63 cycles.

In test mode each macro's read data is replaced by a register that holds the
last word written to that macro, so no unknown value from a macro reaches a
chain.

Partition ports
~~~~~~~~~~~~~~~

All are on ``clk_track``. Every output but ``spare_out`` leaves a flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk_track``, ``rst_track_n``
     - in
     - clock; reset from the top's pipeline, asynchronous assertion
   * - ``test_mode``, ``scan_en``
     - in
     - test mode (memory read bypass); clock gate test enable
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, out
     - six chains, stitched after placement; ``scan_out`` tied low in RTL
   * - ``trk_data[7:0]``, ``trk_valid[7:0]``
     - in
     - local tracks 0 to 7, straight from the top's pins
   * - ``cfg_run``
     - in
     - receivers running; while 0 every slice hunts and takes no bits, no
       slot is allocated, the slot being written is freed, and complete slots
       stay until a command or the last read frees them
   * - ``cfg_track_en[7:0]``
     - in
     - a disabled track behaves as with ``cfg_run`` 0
   * - ``cfg_thr_fsync[5:0]``, ``cfg_thr_bsync[5:0]``, ``cfg_thr_resync[5:0]``
     - in
     - Hamming thresholds
   * - ``cfg_search[3:0]``
     - in
     - search window ``S``
   * - ``slot_track[2:0]``, ``slot_index[1:0]``
     - out
     - which slot this cycle's record describes; counts 0 to 31 in turn
   * - ``slot_state[1:0]``
     - out
     - 0 free, 1 writing, 2 complete
   * - ``slot_count[15:0]``, ``slot_length[5:0]``
     - out
     - the set's count and ``L - 1``
   * - ``slot_flags[1:0]``
     - out
     - ``{odd_bad, even_bad}``, valid when complete
   * - ``slot_epoch``
     - out
     - toggles at each allocation of this slot
   * - ``slot_trigger``
     - out
     - writing, the track has all four slots allocated, this is the newest, and
       ``words_written >= floor(3L/8)`` or ``L < 8``
   * - ``slot_newest``
     - out
     - this slot is the track's most recent allocation, shown once a header
       has taken a slot since reset and also after the slot is freed, when
       ``slot_count`` still holds the count it last held
   * - ``slot_sync``
     - out
     - the track is in sync: from an accepted FSYNC until a sync loss
   * - ``cmd_valid``, ``cmd_track[2:0]``, ``cmd_slot[1:0]``, ``cmd_drop``
     - in
     - free the slot and abandon any write into it; ``cmd_drop`` also counts a
       dropped set on the track
   * - ``rd_valid``, ``rd_track[2:0]``, ``rd_slot[1:0]``, ``rd_word[5:0]``, ``rd_last``
     - in
     - read one word; ``rd_last`` frees the slot after the read
   * - ``rd_data[63:0]``
     - out
     - the word, on the port four cycles after ``rd_valid`` is on the port
   * - ``cnt_track[2:0]``, ``cnt_sel[1:0]``
     - in
     - counter select
   * - ``cnt_data[15:0]``
     - out
     - the selected counter, two cycles after the select
   * - ``bist_en``
     - in
     - drives ``A_BIST_EN`` of all four macros after one register
   * - ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr[8:0]``, ``bist_data``
     - in
     - BIST port command; ``bist_data`` is copied to all 64 data bits
   * - ``bist_check``, ``bist_expect``
     - in
     - compare the read data of this command with ``{64{bist_expect}}``
   * - ``bist_clear``
     - in
     - clears the sticky fail bits
   * - ``bist_fail[3:0]``
     - out
     - sticky fail bit of each macro
   * - ``spare_in[3:0]``, ``spare_out[3:0]``
     - in, out
     - spare ports for a fix in metal alone, inputs unread and outputs
       driven low (see "Spare cells")

Every input is taken into a register at the partition's edge, except
``clk_track``, ``rst_track_n``, ``test_mode``, ``scan_en``, ``scan_in`` and
``spare_in``, so the paths between the partitions and the top are register
to register.

Top
---

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``deskew_top``
     - ports, reset synchronizer and pipelines, the four partitions
   * - ``hub``
     - slot copy, aligner, read scheduler, crossbar, output queue and stream
   * - ``ahb_regs``
     - AHB-Lite slave and registers, fabric halves of the crossings
   * - ``cfg_shadow``
     - track-domain configuration shadow and counter read agent
   * - ``handshake_req``, ``handshake_ack``
     - the two halves of a four-phase handshake
   * - ``mbist_engine``
     - March C- sequencer with its start arbitration
   * - ``jtag_tap``
     - IEEE 1149.1 TAP
   * - ``cdc_sync``
     - two-flop synchronizer wrapper
   * - ``clock_gate``
     - clock gate wrapper with test enable (sg13g2_slgcp_1)
   * - ``sram_512x64``
     - SRAM macro wrapper

Slot copy and aligner
~~~~~~~~~~~~~~~~~~~~~

Each partition sends one slot record a cycle, so the hub's copy of all 128
slots is refreshed every 32 cycles and is at most 36 cycles old. The copy is
conservative for release: a complete slot stays complete until the hub frees
it. When the hub frees a slot (by the last read or by a command) it marks its
copy free at once and ignores later records of that slot that still carry the
same epoch and a state other than free, since those were sent before the free
took effect.

The rules for ``N``, waiting, erasure, dropping, flush and disable are in the
interface document. A release fixes its read and erase lists at the decision.
The hub then issues one read a cycle, in track order, against credits from
the output queue, and skips a cycle on a macro after 31 reads of it in a row.

The first word of a release follows the event that decides it by at most
115 cycles (interface, Read latency), and the trigger is the longest case.
Counted in edges from the one that takes the word's last bit at the pin, the
track needs 4 to put the word in its pending-write register and up to 64 to
write it, since a pending write waits at most 63 cycles. The slot's record
then reaches the hub's copy within 36 (2 to the partition's port, up to 31
for the slot's turn and 3 through the lane). The reduction register, the
scheduler's lists, its first track and the request register take 4, and the
read path 6 more to the output register::

    4 + 64 + 36 + 4 + 6 = 114 edges

The word is then on ``ecc_data`` in the 115th cycle after the one that
presents the bit. A header is in its slot 5 edges after its last bit and a
CRC codeword is checked after 6, and the last word's write holds a
completion back by at most 30 more, so both stay inside the bound. A flush
reaches the track domain within 22 cycles of its CTRL write, even behind a
copy in progress, and its first word follows 11 edges later.

The copy takes the records of every track, enabled or not. Each track's
length register holds the length, flags and slot of its set ``N``, and then
of ``N+1`` once the scheduler has taken them, so a track with two complete
sets of ``N`` sends the one whose length the register holds. The newest slot
keeps sending its record after it is freed, and the lanes give for it whether
its count is older than ``N`` and whether it is exactly ``N-1``. For every
record they also say whether the count is one to four older than ``N``, which
decides whether an out-of-range set is dropped at once or only while some
track holds or writes ``N``, and whether it lies from ``N`` to ``N+3``. An
advance shifts these flags between records. A skip advances ``N`` as the end of a
release does, without reading anything.

A new ``N`` is voted on in the pass that refreshes the copy after it is
loaded, so the vote costs no cycle when the first candidate is taken. Each
lane notes in two 8-bit masks which of its tracks hold or write a set from
``N`` to ``N+3`` and which hold or write any set, and keeps the oldest count
beyond ``N+3`` as the next candidate. The aligner adds the lanes' counts of
set bits at the end of the pass. A candidate that is turned down costs one
compare of the lane results and one more pass, about 46 cycles.

The vote sees only the sets of its own pass, and the tracks that come later
would otherwise be judged against an ``N`` that one early track brought in.
The copy therefore keeps, for every slot, whether its count lies from ``N``
to ``N+3``, and from that and the newest-set flags it forms three track
masks in every cycle: the tracks that back ``N`` (a set in range, or in sync
with ``N-1`` as the newest), those that take part (backing, or holding or
writing any set) and those that are counted (taking part, or in sync). A
register holds their counts of set bits, compared as ``2 * backing`` against
the others, together with the counted mask that the counts were made from.
A record's range drop looks up its own track in that mask and takes the
comparison with one more counted track where the track was not in it. When
the backing falls below half of the tracks that take part, the aligner loads
``N`` again, once 36 cycles have passed since the last advance, so that the
register shows the copy as it is after the advance. After the eighth
candidate it does not, since the vote would only bring the same count back.
From a load until the end of a release that two or more tracks hold, the
drops need more than half, so one track can never outvote another, and
after that at least half, which lets a track that owes ``N`` and writes it
drop one other track's far count. The aligner notes at the start of each
release whether more than one track holds ``N``. A release that one track
held alone, or a skip, advances ``N`` and keeps the stricter rule, since
``N`` then follows that one track's count.

The receivers follow the datapath's enable, in the cycle after it changes
(``cfg_run``). After a disable the aligner runs on through the release in
progress and then stops. Whenever no release is in progress the copy frees
every busy slot of a disabled track by a command, one per partition per
cycle, and while the aligner stops it frees the complete slots of enabled
tracks as well. The stop ends once no such slot is left and 40 cycles have
passed, which covers the records of the last writes. If the datapath has
been enabled again by then, the stop restarts the aligner, which loads
``N`` afresh. The stop ends within about 45 cycles of its start, and a set
is complete at the earliest 160 cycles after its FSYNC starts, so the stop
frees only the sets held at the disable. The engine's BIST may start as soon as the
receivers are stopped and no release is in progress.

Read path
~~~~~~~~~

Seven cycles from the hub's request register to ``ecc_data``: request register,
partition input register, macro access, the register beside each macro's read
data, partition output register, hub crossbar register, output register. The
macro's read data arrives 6.4 ns after the clock at the slow corner, which
leaves too little of the 8.696 ns period for the four-way macro select and the
wire to the partition's edge, so the plan's first spare cycle went to the
register beside each macro. One spare cycle is left against the limit of
eight. With the 4:1 outline P0's read-data pins are about 2.1 mm from the
crossbar column, and flat timing gives that leg 2.00 ns of setup slack at
the slow corner (run r08), so the end partitions need no repeater. Release
1.1's partitions are 14.88 um narrower, which brings P0's pins about 22 um
closer; flat timing gives the leg 2.41 ns (run r11). The
output queue holds the words in flight plus two, and ``ecc_ready`` enables the
output register and the queue pop within the cycle. An RTL assertion in the
hub holds the request-to-output latency to eight cycles whenever the queue was
empty and ``ecc_ready`` high.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - configuration, fabric to track
     - four-phase handshake with held data
   * - counter read, both ways
     - four-phase handshake with held data
   * - BIST start from AHB or TAP, and its answer
     - four-phase handshake with held result
   * - track reset state, to fabric and to TAP
     - synchronizer
   * - test mode, from the TAP
     - static during test

A four-phase handshake raises the request, waits for the acknowledge, lowers
the request and waits for the acknowledge to fall. Each side clears its own
half on its own reset. A receiver takes a new request only after its
synchronizer has shown the request low, and the synchronizer's reset value
counts as low, so a request still high after the receiver's reset is taken.
The counter value and the BIST answers are registers without reset, so a
track reset that comes after the acknowledge has left still leaves the
requester the answer. A requester that sees the other domain in reset
withdraws (lowers its request) and ends the transfer: a counter read with
ERROR, a BIST request with DONE and ABORTED. Every crossing has a
``set_max_delay`` of at most 8 ns.

Test
----

The TAP's own flops are not on the chains, nor are the spare flops on
``clk_jtag`` (see "Spare cells"). In test mode the reset synchronizer
is bypassed, the clock gates open on ``scan_en`` through their test enable, and
each macro's read data is replaced by the registered copy of its write data.
There are 32 chains, six per partition and eight at the top. Each partition
chain ends in a lockup latch and then one top flop on ``clk_track`` beside its
``scan_out`` pin.

Memory BIST runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
up r0) on all 16 macros at once, ten operations a word on 512 words. The
engine raises ``bist_en``, waits two idle cycles, runs, waits two idle cycles,
lowers ``bist_en`` and waits two more before it lets the datapath run.

Floorplan
---------

Sizes below follow the first synthesis (runs r01 and r02) and are recomputed
whenever the cell count moves by more than a few percent.

Partition
~~~~~~~~~

The four macros (784.48 by 191.34 um each) stand in one column in the middle
of the partition. M0 and M1 face each other across a 110 um pin channel,
since each macro has its signal pins on one long edge. M2 and M3 do the same,
and M1 and M2 stand back to back 10.08 um apart. The column is therefore
4 x 191.34 + 2 x 110 + 10.08 = 995.4 um tall. About 500 nets leave each pin
channel through its two mouths, so soft blockages cover each channel from
both mouths to the middle (392 um each) and keep it for the registers and
buffers at the macro pins. With 60 um channels the global route overflowed
by 8,684 tracks at the mouths (run r05). Track slices 0 to 3 are placed west
of the column and 4 to 7 east of it. The track pins are on the north edge
over their slices, in detector order with track 0 at the west end. Every
other pin is on the south edge, facing the hub.

The outline follows from the cell area and the block's 4:1 shape. For
release 1.0 the routed standard cells took 479,067 um2 (run r07), and the
partition was 1,390.08 by 1,160 um, which routed at 52.4%. For release 1.1
it was sized again from the recovered flow: with the tie cells shared and
the fanout trees built, the routed cells took 467,696 um2 in the old
outline, and 53% of that needs 882,445 um2 of rows outside the macros and
their halos. The core is 1,134 um tall (300 rows), and the macros with their
halos take 654,191 um2 of its rows, so the core is 1,355.04 um wide (2,823
sites), 14.88 um narrower than before. In the narrower outline the denser
placement needs a little more repair and clock buffering: the routed cells
take 469,124 um2, or 53.2% (run r11).

The height stays: the macro column and its two pin channels set it, with
rows above and below the column for the wires that pass it. The width is
where the cells are, in the slice bands beside the column, which each lose
about 7.4 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 1,375.20 by 1,160 um, 1.595 mm2 (goal 1.62 mm2)
   * - core
     - 1,355.04 by 1,134.0 um (300 rows), margins 10.08 um east and west,
       11.34 um south and 14.66 um north
   * - macro column
     - 995.4 um tall, centred on the row grid: 68.04 um of rows below it and
       70.56 um above, or 63 and 66 um after its halos
   * - slice bands
     - 275.1 um west and 275.4 um east of the column after its halos
   * - rows outside the macros and halos
     - 882,424 um2
   * - routed utilization
     - 53.2% (52.4% in release 1.0)

The clock pin sits in the middle of the south edge, under the macro column,
so that the tree starts from the centre of the partition. Near the west end
of that edge, where it was first placed, the slow corner's insertion delay
reached 2.18 ns; from the middle it reaches 1.80 ns, with the same tree
settings. The top's tree feeds each partition from the hub strip directly
below, so a central pin also shortens the top's branches.

Read data leaves each SRAM on its bottom edge and runs to the read-port
register in the pin channel. The SRAM's Liberty is characterized up to 64 fF
of load on those pins, so a read-data net that spans more than 150 um gets a
buffer at the macro pin once the clock tree stands (84 of 256 nets in r07).

The partition routes on Metal1 to Metal5. Its grid has Metal1 rails, Metal5
straps across the macros' Metal4 supply pins, and TopMetal1 straps (2.2 um
at a 50.16 um pitch) that are the partition's supply pins.

Top
~~~

The block is 5,762.48 by 1,464.06 um, 3.94 to 1 and 8.44 mm2 (goal 8.6 mm2;
5,822 um wide and 3.98 to 1 in release 1.0).
From west to east it holds a 150 um column for the AHB registers, the TAP,
test control and the BIST engine, then P0 to P3 in a row with plain
30.24 um channels between them. A strip 257 um tall along the south edge,
under the partitions, holds the reset and configuration pipelines and the
hub, centred over the ``ecc_*`` pins. A band of six rows (22.68 um) along the
north edge, above the partitions, holds the buffers of the track inputs,
since every port has a buffer beside its pin. The band is two rows taller
than the buffers need, so that a VDD and a VSS strap of the top grid both
cross it (see "Power grid").

.. list-table::
   :header-rows: 1

   * - Dimension
     - Sum (um)
   * - width
     - 10.08 + 150.24 + 4 x 1,375.20 + 3 x 30.24 + 10.64 = 5,762.48
   * - height
     - 11.34 + 257.04 + 1,160 + 0.46 + 22.68 + 12.54 = 1,464.06

The strip sets the block's height. The partitions' abstracts block Metal1
to Metal5, and TopMetal1 runs north to south, so every wire along the block
stays in the strip on Metal3 and Metal5, the only horizontal signal layers.
With a 151 um strip, 715 nets crossed the middle of the hub where the global
router counted 650 tracks, and it overflowed (run r06). At 257 um (68 rows)
the strip has 1,224 horizontal tracks (612 each on Metal3 and Metal5 at
0.42 um), and the hub region grows shorter, so fewer of its own nets run
along it. In the routed top of release 1.1, 755 to 784 nets cross the
strip's middle (x = 2,500 to 2,881 um), 64% of its tracks, and 562 at
x = 3,300 and 3,800 um (run r11). These are the
hub's wires to the four partitions and to the bus and test column; the
cells that release 1.1 recovered leave them as many, so the strip keeps
its height. Its rows hold 22% cells, since the wires and not the cells
set it.

The hub came to about 15,300 cells and 282,000 um2 after placement, so its
region is 2.02 mm by 227 um at a density of 0.6, under a 30 um band kept
open along the top of the strip for the wires to the partitions' pins. The
crossbar register has a column of its own at the middle of the partitions'
read-data pins. Each partition has a box of pipeline registers beside its
south pins: the last reset stage, its configuration, counter-select and BIST
registers, and the registers that take its counter and fail bits back.

The top's clock tree reads each partition's clock latency from its timing
view (0.9 to 1.8 ns at the slow corner) and reaches the partitions' clock
pins that much earlier than its own registers. In scan shift the tester
pulses the three clocks together, and the bus and TAP trees reach their
registers about 2.0 ns before the track tree does (2.68 ns against 0.67 and
0.45 ns at the slow corner in run r08). After the tree, a hold repair under
the shift mode's constraints therefore adds delay on the paths from those
two domains into track registers (66 endpoints in run r08).

Power grid
~~~~~~~~~~

The top routes up to TopMetal1, and TopMetal2 carries only power. Its straps
run east to west in pairs, VDD then VSS 16 um apart, a pair every 40 um, each
strap 11 um wide, so that the two of a pair lie 5 um apart: the kit's
recommended rule TM2.bR asks 5 um beside a TopMetal2 line wider than 5 um
over a run of more than 50 um, and each pair runs the width of the core.
Sign-off runs that rule beside the kit's deck (``rules/topmetal2.drc``).
Over the partitions they join the partitions' TopMetal1
supply pins, and over the west column, the channels and the hub strip they
join the top's own TopMetal1 straps (2.2 um every 50.16 um), which run north
to south and feed the Metal1 rails. The taps, three a rail on each long
edge, sit at a sixth, a half and five sixths of the width (973.2, 2,919.6
and 4,866.1 um). In the north they are on the outermost pair that crosses the
partitions' supply pins (VDD at y = 1,390 um, VSS at 1,406 um), and in the
south on the first pair of the hub strip (30 and 46 um). The pair above the
north taps lies over the six-row band of port buffers, which a single pair
can only cross because the band is 22.68 um tall.

The width follows from the drop budget of 0.8% of 1.08 V, or 8.6 mV, at
1.25 times the functional workload. In release 1.1 (run r11) each partition
draws 14.53 mW and the top's own cells 22.6 mW (80.72 mW in all), almost
all of it in the hub strip, so at 1.25 times a partition draws 16.8 mA and
the strip 26.2 mA. The north taps feed about half of the partitions'
current, 11.2 mA each, or 5.6 mA to each side over the 960 um to the next
tap or the end. If all of it ran along the tap's own strap, whose
resistance is 0.0145 ohm a square over the strap's width W, the drop at its
far end would be::

    I x (0.0145 / W) x L / 2 = 5.6 mA x (0.0145 / 11 um) x 960 um / 2 = 3.5 mV,

or 0.33% for W = 11 um (0.30% for 12 um), against 0.46% for the first
grid's 8 um. The current then reaches the tap straps through the
partitions' own TopMetal1 pins, 14 straps a rail of 2.2 um, over up to
580 um, which adds about 0.15%. Both together leave half of the budget for
the straps that share the current and for the Metal1 rails. Two straps of 11 um
every 40 um cover 55% of TopMetal2, inside its density window of 25% to
70%. Sign-off measures 0.453% on VDD and 0.438% on VSS at the top and
0.054% and 0.041% in the partition (run r21); the sum at 1.25 times is
0.63% and 0.60%, against 2% a rail. The scan shift workload is in the
integration notes.

The first grid had no VSS strap over the north band. The band's port
buffers then drew their current along the Metal1 rails from the nearest
channel, and the drop reached 0.95% at the band's east end (run r07).

Wire estimates and the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~

Placement, the clock tree and the repairs estimate wires with the layer
values that ``flow/set_rc.tcl`` derives from the kit's extraction rules and
the technology LEF at each corner: resistance from the rules, capacitance
from the rules' tables at the layer's pitch between wires on the layers
below and above, scaled by 1.12 and 0.88 at the slow and fast corners as
sign-off scales its extraction, and cut resistance from the LEF (20 ohms on
Via1 to Via4). The share of neighbouring tracks that hold a wire is a
fitted number, 0.25 at the top and 0 in the partition, chosen where the
estimates of a routed level meet sign-off's extraction. The platform's own
values gave each cut 2 ohms and wrote that into the database, where the
ECO's extraction then found it (run r08).

At the slow corner a wire on Metal4 has 0.44 ohm and 0.198 fF per um, on
Metal5 0.44 ohm and 0.179 fF. The kit's load limit of 300 fF binds long
before the slew limit of 2.507 ns: a ``sg13g2_buf_4`` (about 1.1 kohm) could
drive 3.3 mm of Metal4 within the slew limit even with the routed wire's
cuts, but 300 fF less 10% is reached at 1,340 um on Metal4 and 1,480 um on
Metal5. Release 1.0's ECO therefore buffered every wire longer than
1,400 um. On extracted wires the load check finds each such wire itself:
of the 413 wires over 1,400 um on the routed top, 21 broke the load or slew
limit less 5%, so since release 1.1 the ECO cuts no wire for its length
alone.

After routing, ECO rounds repair slew, load, setup and hold with
parasitics extracted as sign-off extracts them, the third under the shift
mode's constraints and the fourth in func again on the wires as routed.
They also give back the input buffers that earlier repairs had merged into
their loads. A step at the top then asks for 0.3 ns more setup than the
constraints at the 24 chain end flops in func (``flow/chain_end_setup.tcl``)
and repairs the paths that fall short. Each of these flops sits beside its
``scan_out`` port on the west edge and takes a partition's chain output, a
lockup latch open in the low phase, over up to 4.5 mm. The partition's
Liberty view gives that output earlier than the partition's own clock tree
and output buffer do in flat timing, by 0.18 ns on the 2.6 mm path from
partition 1's chain 5, so the top's own view needs that much more margin
there. The step adds 31 buffers (run r20). A last step at the top pads hold at the 32 ``scan_out`` ports
in shift by 0.3 ns more than the constraints ask (``flow/port_hold.tcl``).
Their budget is counted from the register nearest the mean clock arrival,
which in flat timing is a partition register whose clock comes later than
that of the top register that the top's own view takes, so on release
1.6's first layout the chain ends met hold at the top and missed it by up
to 0.010 ns in flat timing. Their extraction meets sign-off's
(2.67 against 2.645 ns on the slowest net of run r08), so their margins
only cover the nets that each round reroutes before the next: 5% of slew
and load and 0.1 ns of setup (``flow/eco_settings.mk``). Release 1.0 kept
20% and 0.5 ns there, on top of the margins before routing, and its first
round added 836 buffers, 372 of them for setup; release
1.1's added 52 (run r10).

The margins of the repairs before routing (0.35 ns of setup, 10% of load
and 35% of slew) come from the signed residual of the flow's estimates on
the routed top against sign-off's extraction (``make correlation``, 200
worst endpoints, nets and pins of release 1.0's top). On average the
estimates err on the safe side (setup 0.37 ns pessimistic), but at the
95th percentile they read 0.263 ns of setup, 29.2% of slew and 13.4% of
load better than sign-off. Margins set to those figures (0.27 ns, 30%,
14%) left the routed top with 855 more repair cells, since the ECO then
added 771 buffers for setup that the repairs before routing had done with
fewer (run r10), so the earlier margins stay.

Clocking and budgets
--------------------

At 8.696 ns the 3% setup uncertainty is 0.261 ns, which leaves 8.435 ns for
a register-to-register path at the slow corner. Every path between a
partition and the top runs from a register to a register, so a wire of up to
about 2.7 mm (hub to the far corner of P0 or P3) has a whole cycle. The
partition's budgets for its hub-facing ports are half a cycle (4.5 ns) each
side.

.. list-table::
   :header-rows: 1

   * - Interface
     - External budget
     - Left inside the block
   * - track inputs
     - 3.5 ns
     - 8.696 - 3.5 - 0.261 = 4.9 ns for the pin, the wire into the
       partition and its input register
   * - ``ecc_*`` outputs
     - 3.9 ns
     - 4.5 ns from the output register to the pin
   * - ``ecc_ready``
     - 3.9 ns
     - 4.5 ns for the output register's enable and the queue pop
   * - AHB-Lite
     - 5.0 ns
     - 10 - 5.0 - 0.3 = 4.7 ns for the address decode into the response
       registers
   * - test port
     - 20 ns
     - 50 - 20 - 1.5 = 28.5 ns

The read path takes seven of the eight cycles allowed (see "Read path"). The
drain rate is 64 words in 66 cycles on a 64-word set, 970 per 1,000, less the
release overhead. The workload run measures 969.

Each crossing between the three clocks has a ``set_max_delay`` of 8 ns with
clock latency ignored, and no hold check, so the handshakes see their data
settled within one period of the slowest receiver.

Details of the implementation
-----------------------------

These follow from the RTL and its unit benches. They are invisible at the
ports except through timing.

- A slot record on the partition's port shows its slot as it was two edges
  earlier, and the hub's lane takes three more edges into the copy, so the
  copy is at most 36 cycles old. A free by
  ``cmd_*`` or ``rd_last`` changes the slot's state at the third edge after
  the command is on the port.
- The hub stores for each slot its state, its epoch and whether its count is
  ``N`` or ``N + 1``. Each count is compared with ``N`` once, in the lane that
  takes the partition's records. A hub-only fourth state marks slots that
  the hub freed, until a record with a new epoch or a free state arrives.
- The hub ignores a track's records for 8 cycles after it is enabled, and
  records with ``slot_trigger`` for 15 cycles after any free that it issued,
  since those may predate the free.
- Advances of ``N`` are at least 36 cycles apart, longer than a full round of
  records, so each decision sees records taken after the previous release.
- Each partition registers its configuration once more inside, so a change of
  enable, search window or thresholds takes effect in all slices in the same
  cycle.
- Every register behind a clock gate also sees clock edges during reset: the
  gate's enable is forced on while its domain is in reset.
- The BIST engine waits 4 cycles with the datapath held before it raises
  ``bist_en``, 2 idle cycles after, and 12 cycles after the last command
  before it reads the fail bits. It releases the hold 2 cycles after
  ``A_BIST_EN`` has fallen at the macros. A run takes 5,143 cycles from
  acceptance to answer.
- A ``handshake_req`` waits after its own reset until the acknowledge is seen
  low, so an acknowledge left from before the reset is never taken as an
  answer. A ``handshake_ack`` raises the acknowledge only while the request is
  still high, so an answer to a requester that was reset in the meantime is
  dropped.

ECO 1 (release 1.2)
-------------------

This section describes release 1.2 as it is built from its commit,
c1b7066. Release 1.3 has the change in ``rtl/``, and the make targets,
patches and configuration named below exist only at that commit; the
scripts of the ECO's stages stay in ``eco/`` for a later ECO.

Release 1.2 is release 1.1 with one functional change, made on release
1.1's routed top as an ECO. The partition, the outline, the pins, the
TopMetal2 grid and the place of every cell that stays are release 1.1's.
The RTL, benches, constraints and flow scripts of release 1.1 stay as they
are, so make still rebuilds release 1.1. The change is a patch in ``eco/``
that make applies to copies under ``build/eco/src``.

The change
~~~~~~~~~~

RELEASED (interface, Register map) is a 16-bit counter in ``cfg_shadow``,
cleared by the track reset. ``hub_stream`` marks the end of a set: once the
scheduler has sent the whole release (``release_done``), the word of its
parity that leaves with no other word of that parity outstanding is the
set's last, and ``set_sent`` pulses one cycle after the ECC block takes it.
A release that sends nothing never sets that flag, so a skipped count is
not counted. A read of 0x020 runs exactly like a COUNT read. The bus side
holds one more select bit, ``count_released``, beside the counter address,
and the track side takes the counter into the holding register in place of
a partition's counter when the answer is due. The crossing is the counter
address's (qualified, held while the handshake runs). ID and IDCODE carry
version 2.

The top bench, patched like the RTL, checks RELEASED against its model in
every run: in the workload and under back-pressure, around each reset alone
and in the first cycle after it, with ERROR in reset and in its window, and
both ID values at AHB and through the TAP. The wrap from 0xFFFF to 0 takes
65,536 sets, millions of cycles, so a bench of ``cfg_shadow`` alone
(``tests/unit/released_count``, ``make released-count-bench``) drives the
counter through it and covers its upper bits: every bit is seen to rise and
fall, and a read during counting falls inside its bracket.

Cones
~~~~~

The patched RTL is synthesized with release 1.1's script, and
``eco/cones.py`` compares that netlist with release 1.1's routed netlist,
register by register. Both are simulated on the same random values at every
register output, port and partition output, and a point whose values agree
is proved equal on decision diagrams, or by a SAT sweep of the two cones in
one miter where a diagram grows too large. The routed netlist is the
reference, not release 1.1's synthesis: the layout's repairs moved
inverters between cells, so that one gate kept its name and computed the
complement. A first build against the synthesis broke bit 1 of ID that way,
and the equivalence check found it.

.. list-table::
   :header-rows: 1

   * - Registers whose function changed
     - Cause
   * - ``u_ahb_regs``: ``ahb_rdata[1:0]``
     - ID value
   * - ``u_ahb_regs``: ``write_phase``, ``error_wait``, ``ahb_readyout``,
       ``ahb_resp``, ``count_wait``, ``count_start_pending``,
       ``count_address[6:0]``
     - 0x020 is now in the map and starts a counter read
   * - ``u_cfg_shadow``: ``count_value[15:0]``
     - the holding register takes RELEASED
   * - ``u_jtag_tap``: ``dr_shift[29:28]``
     - IDCODE value
   * - new: ``u_ahb_regs.count_released``, ``u_cfg_shadow.released_count[15:0]``,
       ``u_hub.u_stream.issue_done[1:0]``, ``u_hub.u_stream.set_sent``
     - the counter, its select bit and the end of a set

The cone of each of the 33 changed registers and 20 new ones is taken from
the new netlist back to signals that the routed top already carries: a
register, a port behind its buffer, a partition output, or a gate whose
output is proved equal to the new gate's. That leaves 207 gates to copy,
reading 155 existing signals. Synthesis buffers are left out.

Placement, chains and trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's rows outside the partitions are about 22% cells and the rest
fill. Each new cell goes to the mean of the nets it joins, and of the
registers of the module it feeds, which pull as much as two nets. It then
takes the nearest run of fill that is wide enough, and only the fill under
it comes out (359 fill cells). Every other cell keeps its place. Fill goes
back into every gap after routing.

The new flops are scan flops. Each takes the clock leaf, the reset net and
the scan enable of the nearest existing register of the same net that has
room under the fanout limit of 8. The clock leaves are at most 150 um away.
Where the nearest reset net with room was further than 60 um, the nearest
register of that reset moved onto a new leaf buffer beside the new flops,
which happened twice. Each flop goes into the chain link of its own clock
domain that it lengthens least, at most eight a chain, so no lockup latch
is needed. The eight top chains are 426 to 434 flops (release 1.1: 426 and
427), 1.9% apart against the limit of 5%.

Routing and repair
~~~~~~~~~~~~~~~~~~

Routing runs in the router's incremental mode: the wires of every net that
the ECO touched (482) are removed and routed again on Metal2 to TopMetal1.
The repair then works on extracted parasitics with release 1.1's cells and
port nets held, so only new cells change size and only buffers go in,
each into the fill nearest to where the repair wanted it. It is a script of
its own (``eco/eco_repair.tcl``) with the released stage's commands and
margins, since the released stage takes out all fill and legalizes with
every cell free to move, which the frozen placement forbids. The repair's
buffers leave the group of the register that drives them: that group's
region is a strip of three rows along a partition, and a buffer placed in it
once sat 1.4 mm from its load and broke the slew limit. It runs three times
at the released stage's margins (5% of slew and load, 0.1 ns of setup,
0.01 ns of hold): in the functional mode, in shift for the hold of the new
chain links, and again for what the placement into fill moved. The copied
multiplexer of ``count_value`` reads the four partitions' counters along the
5.5 mm strip, which is where most of the 194 buffers went. Release 1.1's
cones carried 133 repair cells for the same wires, and they went with the
dead gates.

The ECO's own targets
~~~~~~~~~~~~~~~~~~~~~

Sign-off's frozen check compares the ECO top with release 1.1's routed top
and counts no fill. The bounds come from the cone sizes above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - cells added
     - 450
     - 207 copied gates, 20 flops, up to 20 leaf buffers (one a flop), and
       up to 200 repair buffers, one and a half times the 133 that release
       1.1 carried on the cones that the ECO replaces
   * - cells removed
     - 255
     - the gates of release 1.1's routed netlist that only the changed
       registers read (``cones.txt``); no other may go
   * - cells resized
     - 0
     - release 1.1's cells are held
   * - cells moved
     - 0
     - as above
   * - nets rerouted
     - 2,000
     - the nets of the ECO's pins (482 in the ECO, and those of the repair's
       194 buffers) and about as many neighbours that the router moves

Release 1.1's partition views serve the ECO top unchanged. The except list
of the frozen check (``signoff/deskew_top_eco.except.toml``) is written by
``make eco-except`` from the ECO's report, and ``make signoff`` fails where
it differs from the committed file.

Spare cells (release 1.3)
-------------------------

Release 1.3 has release 1.2's function, with ECO 1 folded into the RTL, and
is laid out again from synthesis. ECO 1 placed new cells into fill, and a
change that places cells needs new base-layer masks as well as metal ones.
After tapeout a fix should cost the metal masks only, so it must find every
cell it needs already in place, with its inputs tied and its output open,
and only rewire. Release 1.3 puts three things into the base layers for
that: revision cells that set the version, spare ports on every partition,
and islands of spare gates and flops within reach of every register. The
RTL gains the revision cells and the spare ports, and the layout adds the
rest. A later fix on release 1.3 is judged by sign-off's frozen check with
the base layers held.

Revision cells
~~~~~~~~~~~~~~

The version field (ID bits 3:0 and IDCODE bits 31:28) is four bits from
``rtl/revision_bit.sv``, instanced as ``g_revision[b].u_bit`` for bit b in
``deskew_top``. Each instance holds a tie-high cell ``u_tie_high``
(``sg13g2_tiehi``) and a tie-low cell ``u_tie_low`` (``sg13g2_tielo``). The
bit's net is driven by the one that gives its value, and the other's output
is left open. The layout places each pair abutted near the register block
and the TAP, which hold the bit's two loads. A fix changes a bit by moving
the net's Metal1 connection from one tie to its partner, and ID and IDCODE
change together. For version 6, bits 2 and 1 take their tie-high cells and
bits 3 and 0 their tie-low cells.

Spare partition ports
~~~~~~~~~~~~~~~~~~~~~

A fix in a track slice may need a new signal from the hub's registers, or
may need to send one back. The partition's pins are fixed in its abstract,
and a connection across its edge also needs a port buffer on each side and
antenna diodes (see "Cells added by the layout flow"), which lie in the base
layers. Each partition therefore has ``spare_in[3:0]`` and
``spare_out[3:0]``, on its south edge with the other control pins. A slice
fix needs at most a new control bit or a small field. A mode bit and its
strobe, or a 2-bit field and its strobe, take up to three inputs, and the
fourth is kept in reserve. The same fix may return up to four new status or
event bits, hence four outputs.

.. list-table::
   :header-rows: 1

   * - Port
     - Inside the partition
     - At the top (partition p)
   * - ``spare_in[k]``
     - the flow's input diode (``port_diode_*``) and buffer
       ``spare_in_buffer_<k>`` with its output open
     - tie-low ``u_partition_<p>_spare_in_tie_<k>`` driving buffer
       ``u_partition_<p>_spare_in_buffer_<k>``
   * - ``spare_out[k]``
     - buffer ``spare_out_buffer_<k>`` driven by tie-low
       ``spare_out_tie_<k>``
     - buffer ``u_partition_<p>_spare_out_buffer_<k>`` with its output open,
       and the flow's antenna diode beside its input

A fix uses a spare input by moving the top buffer's input from its tie to
the new signal and taking the partition buffer's output into the new logic,
and a spare output the other way round. The port nets and their diodes stay
as routed. The spare ports are not registered at the partition's edge, so a
fix keeps the paths between the levels register to register with a spare
flop at each end.

Island contents
~~~~~~~~~~~~~~~

Most fixes after tapeout are in control logic: a missing qualifier on an
enable, an inverted condition, or a signal that is needed one cycle later.
Each comes down to a few gates of two or three inputs and at most a flop or
two, beside the logic that it mends. An island holds one of each gate that
such fixes reduce to, in the smallest drive, two flops, and the cells that a
new wire may need. It is one row of abutted cells, 69.12 um long and
261.3 um2.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Use in a fix
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - a qualifier ANDed or ORed into an enable
   * - ``inv_0``, ``inv_1``
     - ``sg13g2_inv_1``
     - an inverted condition, or the polarity after a NAND or NOR
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - a choice between the old value and a new one, or a hold
   * - ``aoi21``, ``oai21``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - a qualifier merged into an existing AND-OR term in one gate
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - a polarity under control, a compare or a parity term
   * - ``buffer``
     - ``sg13g2_buf_4``
     - a new wire that a small gate should not drive alone
   * - ``delay``
     - ``sg13g2_dlygate4sd3_1``
     - a hold fix on a new short path
   * - ``diode``
     - ``sg13g2_antennanp``, unconnected
     - an antenna diode for a new long wire on a gate input
   * - ``flop_0``, ``flop_1``
     - ``sg13g2_sdfrbpq_1``
     - a one-cycle delay, an edge detect or a 2-bit state

The gates have 19 inputs, and with the two flops' D inputs that makes 21.
All are tied low by three ``sg13g2_tielo`` cells, since a tie may drive at
most 8 loads, the kit's fanout limit. The gates' outputs are open. The cells
are named ``spare_<n>_<kind>``, the ties ``spare_<n>_tie_<j>`` for j from 0
to 2, and the tie nets ``spare_<n>_low_<j>``. Islands that reach TAP
registers also hold two plain flops (see "Spare flops"), 25.92 um more,
whose D inputs go on the same ties (23 loads).

A typical control fix takes a few gates and one flop from the nearest
island. ECO 1 shows the other end of the range. Its cones copied 207 gates
and 20 flops, 16 of them the counter, into release 1.1's top: an
incrementer, the read multiplexer's extra select and the ERROR and
acknowledge gating, mapped to NAND, NOR, AOI, OAI, XOR and multiplexer
gates, inverters and buffers. Its repair then added 194 buffers. At eight
logic gates and two flops an island, the same change would take the gates
of 26 islands and the flops of 10, and the single ``buf_4`` of each island
along the way would have to stand in for the repair's buffers. A fix of
that size would therefore draw on many islands along the hub strip.

Island places
~~~~~~~~~~~~~

Every register of a level must lie within 150 um of an island, measured as
Manhattan distance from the register's centre to the island's outline. A
new wire of that length adds about 30 fF at 0.198 fF per um on Metal4 (see
"Wire estimates and the ECO"), which the island's gates drive without a
repair buffer, and a metal fix cannot add one.

A regular lattice gives the order of magnitude. For a Manhattan reach r, an
island the size of a point covers a diamond of area ``2r^2``, and a row
island of length L covers ``2r^2 + 2rL``. Both shapes tile the plane, so a
lattice needs at least the area to cover divided by one island's share. At
r = 150 um and L = 69 um that share is 45,000 um2 for a point and
65,700 um2 for a row.

.. list-table::
   :header-rows: 1

   * - Rows of the partition
     - Area (um2)
     - Point islands
     - Row islands
   * - each slice band, 275 by 1,134 um
     - 312,000
     - 6.9
     - 4.7
   * - north and south bands together, 805 by 66 and 63 um
     - 104,000
     - 2.3
     - 1.6
   * - each pin channel, 805 by 90 um between the halos
     - 72,400
     - 1.6
     - 1.1
   * - all rows outside the macros and halos
     - 882,424
     - 19.6
     - 13.4

A partition thus needs at least 14 islands, and strips narrower than 2r
waste part of each cover. A pin channel's rows are 90 um tall, so an island
in it covers only 69 + 300 - 90 = 279 um of the channel's length, and the
784 um channel takes three.

The islands are placed in two passes (``flow/spare_cells.tcl``). The first
runs after the first global placement, before the chains are stitched. In
the partition it starts from seeds that the floorplan gives
(``flow/partition_spares.tcl``): two columns of five islands over each slice
band, three islands in each boundary band above and below the macro column
and three along each pin channel, 32 in all. This lattice leaves no point of
any row more than 148 um from an island, so it holds wherever later steps
move a register. The top's registers lie along the 5.8 mm hub strip, in the
port-buffer bands and in the west column, and a lattice over all its rows
would take over a hundred islands. There the first pass scores the places
of a 20 um grid by the registers of the first global placement that they
bring within 150 um, and takes the best place again and again until every
register is covered. In the partition the same search finds nothing left to
cover after the seeds. Each island is laid out as one row on the nearest
free legal run and fixed there, and the soft blockages of the pin channels
keep other cells out, but not islands.

The second global placement moves registers again, at the top by up to
about 100 um in the west column. A late pass after it adds an island for
every register then more than 143 um from one (148 um in the partition),
which leaves room for legalization and repair. Its scan flops are spliced
into the nearest link of their domain's chain, never between the two stages
of a synchronizer, and the stitch report's lengths are updated. The chain
end flops that the stitch adds at the top are fixed beside their
``scan_out`` pins, where the west column's islands reach them. The 150 um
reach is checked on the placed and routed levels.

Spare flops
~~~~~~~~~~~

An island's two scan flops are on the clock that the registers around them
use. In the partition that is ``clk_track``. At the top each island takes
the domain, ``clk_track`` or ``clk_fabric``, of most of the registers within
its reach. The flops join their domain's clock root net, its reset net and
the scan enable before the clock tree is built, so the tree balances them
like any other sink, and a fix that uses one adds no skew. The stitcher then
puts them on that domain's chains, and once a fix uses them they are
tested without a new stitch. They are not dont_touch, because the tree
builder stops at a dont_touch flop and would leave its clock pin off the
tree. The floorplan and scan check holds that each island still has both.

The TAP's registers at the top's west end are on ``clk_jtag``. An island
that reaches them also holds two plain flops, ``spare_<n>_jtag_flop_0`` and
``spare_<n>_jtag_flop_1`` (``sg13g2_dfrbpq_1``), on ``clk_jtag`` and reset
by ``rst_jtag_n``, with D tied low. They stay off the chains. The TAP's own
flops are on no chain, since they hold test mode during shift, and the
shift procedure may stop TCK, so a chain through ``clk_jtag`` flops could
not shift.

Dont_touch cells
~~~~~~~~~~~~~~~~

Every spare cell and net but the scan flops is dont_touch: the revision
pairs and their nets, the islands' gates, ties, diode and tie nets, and the
cells and nets of the spare ports. The revision cells are marked at the
first layout step, ahead of the floorplan's tie repair and dead-logic
removal, and the other cells as they are made. The layout would otherwise
undo them. Its design repair gives tied pins tie cells of their own, and in
an earlier run it split the SRAMs' shared ties into one a pin, even for two
pins 1.4 um apart (see "Cells added by the layout flow"). On a revision bit
the repair would put a tie beside each load, and dead-logic removal would
take out the partner, whose output drives nothing. The version bit would be
left without its partner, and a version change would need a new cell. On an
island the repair would turn three ties into 21, and the gates with open
outputs would go as dead logic.

The database refuses to rewire a dont_touch cell or net, so a fix clears
the mark on the cells and nets it rewires, makes the change and sets the
mark again. ``eco/revision_eco.tcl`` does this for a revision bit (see
"A metal-only trial" below).

Size and outline
~~~~~~~~~~~~~~~~

Spare area aims at 1 to 2% of each level's standard-cell area. The ties
and buffers behind the spare ports and the revision pairs add 87 um2 in the
partition and 406 um2 at the top, about 0.1% at most, so the islands take
the budget.

.. list-table::
   :header-rows: 1

   * - Level
     - Standard-cell area
     - 1 to 2%
     - Islands of 261.3 um2
     - Release 1.3
   * - partition
     - 469,124 um2 (release 1.1)
     - 4,691 to 9,382 um2
     - 18 to 35
     - 32 islands, 8,361 um2, 1.73% of the routed 483,089 um2
   * - top
     - 397,087 um2 (release 1.2)
     - 3,971 to 7,942 um2
     - 15 to 30
     - 53 islands, 4 of them with ``clk_jtag`` flops, 14,239 um2,
       3.44% of the routed 413,378 um2

The partition's 32 islands stay inside the budget. At the top the reach
sets the count. Its registers lie along the 5.8 mm hub strip, 257 um deep,
and in the west column, and the second global placement moves them again,
so the first pass's 40 islands and the late pass's 13 come to 3.44% of the
top's cells, above the aim of 2%. The figures are those of run r15.

The aim of 2% allows 30 islands at the top. ``make spare-cover`` counts
what the routed registers need (``scripts/spare_cover.py``). Of the 53
placed islands, 38 still reach every register at its final place, and the
other 15 are left over from the registers' moves. A fresh cover of the
final places, from a greedy search with pruning and exchanges on a 10 um
grid, takes 35 islands, about 2.3%. No cover of 30 was found. Registers
that lie pairwise more than 372.9 um apart need an island each, which gives
a lower bound of only 21, so 30 is not ruled out either. A pass that placed
the islands after the second global placement could come near 35, but the
spare flops would then miss the stitch. Under 2% would otherwise take
islands without some of the cells above or a reach beyond 150 um, and we
took neither, since the reach decides whether a fix can be made in metal
at all. The partition's 32 lattice islands could be 28 for its final
places (29 from a fresh search), and the lattice keeps its reach whatever
the second placement moves.

The top's rows outside the partitions are about 22% cells, so its spares
need no room of their own. The partition is sized again, as for release 1.1,
for 53% routed utilization with the spares counted. In release 1.1's outline
the spares would raise it to 53.7 to 54.2%. At 53% the cells need 11,600 to
20,400 um2 more rows than the 882,424 um2 of release 1.1, which the 1,134 um
core height turns into 10 to 18 um of width. The partition is then at most
about 1,393 by 1,160 um, 1.616 mm2, inside the goal of 1.62 mm2, which
allows about 1,396 um at this height. The block widens four times as much,
to about 5,835 by 1,464 um, 3.99:1 and 8.54 mm2, inside the 3.9 to 4.1 strip
and the 8.6 mm2 goal, with the channels between partitions kept at 30.24 um
(at most 40 um). The routed utilization must come out at 52.75 to 53.5%.
With 2% of spares, 52.75% would need a partition 1,397 um wide, so the aim's
lower end is also the edge of the die-area goal.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
   * - partition outline
     - 1,394.40 by 1,160 um, 1.618 mm2
   * - routed utilization
     - 53.4%, 483,089 of 904,197 um2
   * - block outline
     - 5,839.28 by 1,464.06 um, 3.99:1, 8.549 mm2

Checks and hand-off
~~~~~~~~~~~~~~~~~~~

The project's floorplan and scan check holds on both placed levels that
every register lies within 150 um of an island (the pin channels included),
that each island has its contents with every input tied and the right cells
dont_touch, that the spare scan flops are on their domain's chains and the
``clk_jtag`` spares on none, and that the spare ports have their cells and
diodes. After routing a check holds that each revision bit's net has exactly
one tie driver, with its partner of the other polarity beside it. Each item
has a bad input that must fail. The hand-off adds a spare map for each
level, written from the routed database: every spare cell with its cell, x,
y and clock domain, each scan flop's chain and position, the spare ports
and the revision cells' names and places.

A metal-only trial
~~~~~~~~~~~~~~~~~~

``make revision-eco`` tries the base layers on the routed top. It moves
revision bit 1 from its tie-high cell to the tie-low beside it (version 6
to 4), which is the smallest fix that a later release can make, and routes
that net alone again (``eco/revision_eco.tcl``). Sign-off's frozen check
then compares the result with the routed top, with the base layers, ports,
pins, outline and clock tree held (``eco/revision_eco.toml``), and its
routing and antenna checks run on it. The function and the equivalence
change with the version on purpose, so the trial is not a release and the
other checks are not run. Runs r16 and r17 moved bit 2 of version 3, run
r18 bit 0 of version 4, run r19 gives the results on version 5 and run r21
on version 6.

RTL freeze
----------

The RTL is frozen as of commit a464b59, the last one that changed ``rtl/``.
The first full pass through clock trees, routing, GDS and sign-off at both
levels (runs r05 to r07) called for no change to it: every failure it found
was met in the constraints, the floorplan, the flow or the testbench. The
4:1 outline, the new grid and the release (runs r08 and r09) did not change
it either, nor did the area recovery and the outline of release 1.1 (runs
r10 and r11). From here on, an RTL change needs a reason from a report, a review or a failing
test, and its run record names that reason.

ECO 1 changed no file under ``rtl/``: its RTL was ``eco/rtl.patch`` on a
copy.

Release 1.3 changes ``rtl/`` for the metal-only fix that it prepares (see
"Spare cells"). ECO 1's patch is folded into the sources, so they carry
release 1.2's function, and the revision cells and the spare ports are
added.

Release 1.4 changes ``rtl/`` to repair nine faults that release 1.3 showed at
its ports: the two bits after an untrusted header in the FSYNC search, the
newest set's age as ``N`` moves, two sets of one count on a track, the reload
of ``N`` by one track's count, a forced release of a count that no track holds
complete, the datapath's and a track's disable during a release, a track's
first header after its own enable, and the answer registers behind the
counter and BIST handshakes. The version field stays 3, since the repair was
to change nothing else, and a new layout carries it.

Release 1.5 changes ``rtl/`` so that the receivers start again as soon as the
datapath is enabled after a disable, and so that a newly loaded ``N`` is
voted on by the tracks. Its version field is 4.

Release 1.6 changes ``rtl/`` so that the sets of tracks whose headers come
after one track's count has loaded ``N`` alone are kept, and ``N`` is voted
on again when they outnumber the tracks that back it. Its version field
is 5. Release 1.7 is release 1.6 with the top laid out again.

Release 1.8 changes ``rtl/`` so that those sets are also kept once the lone
track's set has gone out alone, or ``N`` has been skipped, before the other
tracks' headers come. Its version field is 6.
