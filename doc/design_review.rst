Design review
=============

Before any design work the plan was reviewed by readers who had no part in
writing it. They were given only the requirements and the plan, worked concrete
cases through it, and reported the cases in which it fails. Findings R1 to R13
come from that review and S1 to S5 from a second reading of the plan on the
same terms. The plan was fixed for each of them, and no requirement was eased.

A serious finding would lose data, hang the block or miss a target. A minor one
is a wrong figure or claim in the plan that the design survives. The fix column
names the section of the interface document (Interface of the track deskew
aligner) or of the design specification that now holds the rule. The last
column names the testbench run (``+test=NAME``) or check that covers the case.
Each run named passed on the RTL of the trial netlist, in the testbench's
Verilator runs and in CI, unless the row says open.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The ECC block lowers ``ecc_ready`` for one cycle. With ready registered
       at its pin, the output register advances once more on the stale 1 and
       loses a word, then holds one cycle too long when ready returns and sends
       a word twice.
     - serious
     - ``ecc_ready`` is not registered. It enables the output register and the
       queue pop in the same cycle, which leaves about 4.5 ns for a few gates
       (interface, Output stream. Specification, Read path).
     - ``+test=backpressure``
   * - R2
     - A write is followed at once by a read of ID. With every AHB input
       registered at its pin, the response and read data come from flops loaded
       before the address was seen. Either the data is stale, a wrong size gets
       OKAY and a counter read cannot wait, or every transfer needs a wait
       state.
     - serious
     - The address-phase inputs drive the decode of the response and read-data
       registers directly, with 4.7 ns left for it after the 5.0 ns input
       budget. A bad size or address gets the two-cycle ERROR response
       (interface, AHB-Lite port).
     - ``+test=ahb``
   * - R3
     - ``N`` starts at 0. If the first set on the tape is 0x9000, every set
       looks older than ``N`` and is dropped until the counts wrap, about one
       second of data. If it is 0x1000, 4,096 sets of erased tracks go out
       while the real sets overflow. A header with a bit error can hold a slot
       with a count far ahead.
     - serious
     - ``N`` is loaded from the counts held or being written, by a vote of
       the tracks, after reset, at enable and whenever no enabled track
       holds or writes ``N``. Sets outside ``N`` to ``N+3`` are dropped and
       counted. Headers carry a
       CRC-8 (interface, Header codeword and Release rules).
     - ``+test=wrap`` and ``+test=restart``
   * - R4
     - One track runs 9,000 cycles ahead of a healthy one. If four full slots
       include the one being written, the healthy track is erased in every set
       and the skew tolerance falls to about 8,600 cycles. If it takes four
       complete sets, at 11,500 cycles of skew the track ahead needs a fifth
       slot before its first is read and loses about eight words.
     - serious
     - Slots are allocated at the header. The wait ends once an enabled track
       has all four slots allocated and part of the newest written (amount as
       in S2). A track with no free slot drops the set whole, counts it and is
       erased for it (interface, Reception rules and Release rules).
     - ``+test=skew``
   * - R5
     - Track 9 completes set ``N`` with good CRCs, then loses sync in a long
       dropout before a slower track delivers ``N``. Judged dead, its good set
       is neither read nor flagged and is later dropped as older than ``N``.
       The other way round, a track in a dropout with ``trk_valid`` low at a
       tape stop never loses sync and holds up every later set.
     - serious
     - Every enabled track that holds ``N`` is read whatever its sync state,
       the others are erased, and both lists are fixed at the decision. The
       aligner waits only for tracks writing ``N`` or in sync behind it. FLUSH
       releases the held sets at a tape stop (interface, Release rules and
       Register map).
     - ``+test=dropout`` and ``+test=restart`` with a flush
   * - R6
     - BIST has run once, so a toggle-based start signal stands at 1. A track
       reset alone clears the receiving synchronizer, which then sees the 1 and
       starts a run nobody asked for. A counter read started just before a
       track reset takes the cleared acknowledge as its answer and returns
       cleared data with OKAY, or waits out the whole reset.
     - serious
     - Every crossing uses a four-phase handshake. Each side clears its own
       half on its own reset, a receiver arms once its synchronizer shows
       the request low (its reset value counts as low), and a requester that sees the other side in reset
       withdraws. A waiting counter read then ends with ERROR (specification,
       Crossings).
     - ``+test=resets``
   * - R7
     - ``rst_fabric_n`` rises just after a clock edge, as AHB allows. Behind a
       two-stage synchronizer the register block stays in reset for two more
       edges with ``ahb_readyout`` at 1, and a write in the first cycle gets
       OKAY and is lost. The TAP ignores TMS for two TCK edges in the same way.
     - serious
     - The register block uses ``rst_fabric_n`` directly and its release is
       timed against ``clk_fabric``. The TAP uses ``rst_jtag_n`` directly,
       released with TMS high (interface, Clocks and resets).
     - ``+test=resets``
   * - R8
     - The last BIST run passed. A new start is refused because the datapath
       is enabled, and the old PASS stays on show. If software enables the
       datapath during a run, track writes meet macros on their BIST port and
       are lost, and a pending write can reach a macro in the cycle after
       ``A_BIST_EN`` falls, which the macro forbids.
     - serious
     - A start sets BUSY and clears the result in the asking domain, and only
       the engine's answer (done or refused) clears BUSY. The datapath is held
       off from acceptance until two cycles after ``A_BIST_EN`` falls
       (interface, Memory BIST. Specification, Test).
     - ``+test=bist``
   * - R9
     - With about 30 bits of state per track sent in parallel, a partition
       needs 240 wires plus 64 of read data to the hub. Beside the hub one cut
       carries two partitions, about 630 wires against 714 horizontal tracks on
       Metal3 and Metal5 in a 150 um strip (89%). The 190 um strip this needs
       breaks the 4:1 outline.
     - serious
     - Each partition sends one slot record a cycle with its track and slot
       index, and the hub keeps a copy of all 128 slots at most 36 cycles old.
       The busiest cut falls to about 220 wires (specification, Partition ports
       and Slot copy and aligner).
     - Slot-record ports of the partition, and the top placed with them (runs r02 and r04)
   * - R10
     - A partition chain that ends in its lockup latch launches ``scan_out`` at
       the falling edge, 25 ns into the 50 ns shift period. After the 20 ns
       output budget and 1.5 ns of uncertainty, about 3.5 ns remain for the
       latch and up to 5.4 mm of wire from the far partition to the west pins.
       That leaves under 2 ns of margin at the crossing where hold is expected
       to be hardest.
     - serious
     - Each partition chain ends in its lockup latch and then one top flop on
       ``clk_track`` beside its ``scan_out`` pin, so every scan output leaves a
       rising-edge flop (specification, Test).
     - Shift timing of the scan outputs, open (scan stitching at the top is
       not built yet)
   * - R11
     - After a fabric reset alone nothing starts a configuration copy. The
       track domain keeps the datapath running with the old thresholds,
       although a fabric reset should stop it.
     - serious
     - A copy starts after every write and when either domain leaves reset
       (interface, Configuration copy).
     - ``+test=resets``
   * - R12
     - A track's set is 64 reads of one macro, so one free cycle in every 32
       costs two cycles a set and the drain is 970 words per 1,000 cycles
       before the release overhead. With both tracks of a macro waiting, the
       second pending write waits up to 63 cycles rather than 32, three under
       the 66 that the next word needs.
     - minor
     - The 63-cycle bound is stated, and the drain is budgeted at about 965
       words per 1,000 cycles against the goal of 950 (specification, Memory
       arbitration. Interface, Read latency).
     - ``+test=workload``, drain figure
   * - R13
     - The correlator computes the distance of the older ``WINDOW - 1`` bits a
       cycle ahead, which takes only the newest bit's add and the compare out
       of the popcount's cycle. The tree itself (43 inputs at ``WINDOW`` = 44)
       is still nearly the whole path.
     - minor
     - The popcount is named as the slice's longest path and is timed at
       ``WINDOW`` = 44 in synthesis. An RTL assertion holds the distance that
       the hit flop takes equal to the full-window distance in every cycle
       (specification, Track slice).
     - Correlator timing at ``WINDOW`` = 44 in the synthesis run, and the
       correlator's one-cycle hit assertion, run r01
   * - S1
     - Every track is writing set 100 when software or a fabric reset clears
       ENABLE. Nothing frees those slots, so when the datapath is enabled again
       at count 5000, ``N`` loads 100 and the new sets are dropped as out of
       range. No track reaches a fourth slot, and the aligner waits for set 100
       for good. A track erased while writing ``N`` likewise never gets that
       slot back, and after four such events it has no slot left.
     - serious
     - When the datapath is disabled, the release in progress completes and
       then every slot is freed. At the end of each release the slot for ``N``
       of every erased track is freed and any write into it is abandoned
       (interface, Release rules. Specification, Partition ports).
     - ``+test=restart``
   * - S2
     - Sets are 160 bytes (20 words). Track 5 stops delivering valid bits while
       writing ``N``, and the other tracks fill their slots with ``N`` to
       ``N+3``. A wait that ends at 24 words into the fourth slot never ends,
       every later set is dropped and the stream stops until a flush or reset.
       At 30 words the wait ends with 6 words (396 cycles) left against about
       990 cycles for the release, and good sets are lost.
     - serious
     - The wait ends at ``floor(3L/8)`` words into the newest set, or at once
       for sets under eight words (interface, Release rules. Specification,
       ``slot_trigger`` in Partition ports). The margin is checked below.
     - ``+test=short_sets``
   * - S3
     - After enable, track 0 takes the header of set 0 at cycle 0 and holds the
       whole set by about cycle 4,224. Track 9 is 5,000 cycles behind, well
       within four sets, and has not yet found its first FSYNC. Since it is
       neither writing ``N`` nor in sync, set 0 is released with track 9
       erased, and its good set 0 is then dropped as out of range. With 64-byte
       sets about 600 cycles of skew are enough.
     - serious
     - The aligner also waits for every enabled track that has not accepted a
       header since the datapath was enabled, until the fourth-slot rule ends
       the wait (interface, Release rules).
     - ``+test=skew``
   * - S4
     - A write's data phase is also the address phase of a read of the same
       register. With zero wait states the read returns the old value although
       the write has completed on the bus. Software that starts BIST and reads
       the status at once sees the previous run's DONE and PASS, and takes the
       memories as tested.
     - serious
     - A read whose address phase falls in a write's data phase gets one wait
       state and returns the value after the write, status bits included
       (interface, AHB-Lite port).
     - ``+test=ahb`` and ``+test=bist``
   * - S5
     - The tester loads MBIST_RUN while ``rst_track_n`` is low. The TAP raises
       its request and sets BUSY, but it cannot see the track reset, and after
       the reset the receiver ignores a request it has not yet seen low. Only a
       JTAG reset clears BUSY. A track reset during an accepted run clears the
       engine, whose answer never comes, and BUSY stays set for an AHB start
       too.
     - serious
     - The track reset state is synchronized into the TAP's domain as well as
       the fabric's. A requester that sees the track domain in reset withdraws,
       clears BUSY and reports DONE with ABORTED (specification, Crossings.
       Interface, Memory BIST).
     - ``+test=bist``

Floorplan change at RTL freeze
------------------------------

The 4:1 outline (partitions of 1,390.08 by 1,160 um, block of 5,822 by
1,464.06 um) was read against the budgets on the same terms. Areas, the
macro column's fit, the block's size, the die-area goals, the hub strip's
tracks and the pins on each edge held. Two findings came out of it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The top's VSS drop was already 0.95% against 0.8% in the first
       outline, at the east end of the north band of port buffers, 828 um
       from the nearest tap. With the strip 480 um longer and the same grid
       (TopMetal2 straps of 8 um every 60 um) the outer taps sit about
       970 um from the ends, and the drop rises to about 1.0 to 1.1%.
     - serious
     - The top grid is designed from the drop budget: TopMetal2 straps of
       11 um in pairs every 40 um, a pair over a six-row north band, and the
       taps at a sixth, a half and five sixths of the new width
       (specification, Power grid).
     - sign-off ``ir`` in run r08: 0.41% on VDD and 0.39% on VSS; the shift
       workload at 1.25 times 0.53% and 0.52% (``make shift-ir``)
   * - F2
     - The plan counted two spare cycles on the read path for repeaters at
       the end partitions, but the register beside each macro took one: seven
       cycles of eight. With the 4:1 outline P0's read-data pins are about
       2.13 mm from the crossbar column.
     - minor
     - The plan says seven cycles and one spare. A repeater can go in one
       direction only, and flat timing of the end partitions' read path
       decides whether one is needed (specification, Read path).
     - flat timing on sign-off's parasitics in run r08: P0's read data
       reaches the crossbar register with 2.00 ns of setup slack at the
       slow corner and P3's with 3.39 ns, so no repeater is needed
       (``make flat-timing-signoff``)

Outline of release 1.1
----------------------

The narrower outline of release 1.1 (partitions of 1,375.20 by 1,160 um,
block of 5,762.48 by 1,464.06 um) was read against the same budgets as the
4:1 outline above. The aspect ratio (3.94:1), both die-area goals, the
macro column with its pin channels, the channels between partitions and the
hub strip's tracks held (specification, Floorplan). The grid keeps its
straps; the taps moved with the width. No new finding came out of it:
sign-off's drop at the top is 0.386% on VDD and 0.449% on VSS, 0.56% and
0.64% for the sum at 1.25 times, and P0's read data has 2.41 ns of setup
slack in flat timing (run r11).

ECO 1 after release 1.1
-----------------------

The plan's ECO 1 (the released-set count RELEASED and the revision in ID and
IDCODE, as a change on release 1.1's routed top) was read on the same terms.
The register's read path, its crossing and the revision values held. Four
findings came out of it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - RELEASED wraps only after 65,536 sets. A track sends a full set in
       4,224 cycles, and even a one-word set takes about 100, so the wrap
       needs 6.5 million cycles at best, in a bench that the gate-level runs
       and every mutant repeat.
     - serious
     - A bench of the counter alone drives it through the wrap, about 65,600
       sets, and covers its upper bits. The top bench checks counting,
       resets and the ID values (test description, ECO 1).
     - the counter bench (``make released-count-bench``, at release 1.2
       ``make eco-counter-bench``): every bit seen rising and falling,
       65,600 sets; ``make released-count-bench-test`` fails it with bit 10
       stuck
   * - E2
     - The window of ERROR after a track reset read as a new rule that the
       added select bit cannot build, with its clock unnamed.
     - minor
     - RELEASED ends with ERROR exactly where a COUNT read does, while
       STATUS bit 0 is 1 (the track domain in reset and the 32 ``clk_track``
       cycles after), and reads 0 after that until the first set is sent. No
       new logic (interface, Register map).
     - ``+test=resets`` on the patched bench: reads in reset, in the first
       cycle after it and 14 cycles later end with ERROR, then 0, then 3
   * - E3
     - The top's rows outside the partitions are about 22% cells and the
       rest fill, so no site is free for a new cell until fill comes out,
       and each fill cell taken out would count as a removed cell of the
       start.
     - minor
     - Each new cell goes into the run of fill nearest its place and only
       the fill under it comes out. Fill goes back into every gap after
       routing, and sign-off's frozen check counts no fill (specification,
       ECO 1).
     - sign-off ``frozen`` and ``goals`` on the ECO top
   * - E4
     - The ECO restitches the eight top chains, the one change since release
       1.1 that moves chain lengths, but chain balance and the chain files
       were not run again on the ECO top.
     - minor
     - The chain report and chain files are written again from the ECO's
       database, balance is checked within 5%, and the test description
       takes its lengths from them.
     - ``make eco-checks``: chain balance and the flush through all 32
       chains on the ECO top

Spare cells of release 1.3
--------------------------

The plan of release 1.3 (revision cells, spare partition ports and islands
of spare cells for a fix in metal alone, on release 1.2's function laid out
again) was read on the same terms, and its budgets were recomputed. Spare
area of 1 to 2% on 469,124 um2 puts the partition in its present outline at
53.7 to 54.2%. Sized again for 53% it widens by 10 to 18 um, to at most
about 1,393 by 1,160 um (1.616 mm2), and the block to about 5,835 by
1,464 um, 3.99:1 and 8.54 mm2 (specification, Spare cells). Four findings
came out of it. The checks named below are items of the project's
floorplan and scan check and of its check of the routed layout, each with
a bad input that must fail. All four passed on both levels of release 1.3
in run r15.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SC1
     - An island at the top's west end has most of the TAP's registers
       within reach, so its spare scan flops take ``clk_jtag``. The TAP's
       flops are on no chain, since they hold test mode during shift, and
       the shift procedure may stop TCK. The spare flops then have no chain
       to join: stitched into another domain's chain they break its shift,
       and left off every chain they are scan flops on none, which the
       chain trace fails.
     - serious
     - Islands that reach TAP registers hold two plain, unscanned flops on
       ``clk_jtag``, reset by ``rst_jtag_n`` with D tied low, and their scan
       flops take ``clk_track`` or ``clk_fabric`` (specification, Spare
       flops).
     - floorplan and scan check: the item that holds the ``clk_jtag``
       spares off the chains and the spare scan flops on their domain's
       chains
   * - SC2
     - With islands over the slices and the north and south bands alone,
       the pin channels are out of reach of every island. The macro column
       is 784 um wide with 10 um halos, so the middle 505 um of each channel
       is more than 150 um from the nearest island, and the bands beyond
       the macros are 211 um away. The registers at the macro pins there
       have no spare within reach.
     - serious
     - The partition's islands stand on a lattice with three along each
       pin channel, and a late pass after the second global placement adds
       an island for any register then out of reach (specification, Island
       places).
     - floorplan and scan check: the 150 um reach item on both placed
       levels
   * - SC3
     - A slice fix needs a new mode bit from the hub's registers. The
       partition has no spare port, and a new connection across its edge
       needs a port buffer on each side and antenna diodes, which a fix in
       metal alone cannot add. No fix could pass a signal between the top
       and a partition.
     - serious
     - Each partition has ``spare_in[3:0]`` and ``spare_out[3:0]``, with the
       diodes and the port cells (ties and buffers) on both sides
       (specification, Spare partition ports).
     - floorplan and scan check: the spare-port item
   * - SC4
     - The layout's tie repair gives tied pins tie cells of their own, as
       its design repair split the SRAMs' shared ties into one a pin in an
       earlier run, and dead-logic removal takes out cells whose outputs
       drive nothing. A revision bit then gets a tie beside its load and
       loses its partner of the other polarity, so a version change needs a
       new cell. An island's three ties become 21 and its gates, whose
       outputs are open, are removed.
     - serious
     - The revision cells, the islands' gates, ties and diode, the port
       cells and their nets are dont_touch before any repair (specification,
       Dont_touch cells).
     - check of the routed layout: each revision bit's net has exactly one
       tie driver, with its partner beside it; floorplan and scan check:
       dont_touch and tied inputs; ``make revision-eco`` (run r16): bit 2
       changed in metal alone, base layers unchanged by sign-off's frozen
       check

The layout of release 1.3 then showed one more fault of the plan, in its
size row. It is open.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SC5
     - The top's registers lie along the 5.8 mm hub strip, 257 um deep,
       and in the west column. Every one within 150 um of an island took
       53 islands, 3.44% of the top's cells, where 2% allows 30. For the
       registers' final places 38 of the 53 would do, and the best fresh
       cover found takes 35 (2.3%). No cover of 30 was found, and none is
       ruled out.
     - minor
     - None in release 1.3. The reach is kept over the budget, since it
       decides whether a fix can be made in metal at all (specification,
       Size and outline).
     - floorplan and scan check: the contents item reports the share;
       ``make spare-cover`` (run r16)

Fourth-slot margin
------------------

The fourth-slot rule must stop the wait early enough that the track furthest
ahead can keep writing until the release of ``N`` frees a slot. After the rule
fires, that track still writes ``L - floor(3L/8)`` words at 66 cycles each at
the fastest, and then the CRC codeword, BSYNC, the next FSYNC and the next
header (122 cycles at ``WINDOW`` = 28) before it needs another slot. In the
worst case its slot for ``N`` is read last, so the whole release has to fit. A
release takes one cycle per word on each of the 32 tracks plus the skipped
macro cycles, and we add the 115 cycles within which its first word follows
the rule (interface, Read latency). The table gives a few lengths, with
``ecc_ready`` held at 1.

.. list-table::
   :header-rows: 1

   * - ``L`` (words)
     - Rule fires at (words)
     - Cycles left
     - Release (cycles)
   * - 1
     - 0 (at the header)
     - 188
     - 147
   * - 8
     - 3
     - 452
     - 371
   * - 20
     - 7
     - 980
     - 755
   * - 64
     - 24
     - 2,762
     - 2,227

The smallest margin over every length from 1 to 64 is 41 cycles, at ``L`` = 1.
With ``ecc_ready`` low for long, a track can still run out of slots. It then
drops the set whole, as R4 describes.

Faults of release 1.3 at its ports
----------------------------------

Release 1.3 was driven at its ports against the interface document and the
requirements, and nine faults came out, all in the RTL. Release 1.4 repairs
them (specification, RTL freeze). Each has a case in the top bench's run
``+test=repairs`` that fails on release 1.3's RTL and passes on release
1.4's. The faults inside a partition also have cases in the partition bench
(``rehunt``, ``disable`` and ``newest``, run after ``control``), and the
hub's unit bench has cases for F2 to F8 (``skip``, ``reload``, ``duplicate``,
``restart`` and ``toggle``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - An FSYNC that ends on the first or second bit after an untrusted
       header is missed, because the header check answers two cycles after
       the header's last bit and the framing ignores hits until then.
     - minor
     - The sync control notes a hit on the bit in between and starts the
       next header from it when the header is rejected.
     - ``hunt_after_header``; partition ``rehunt``
   * - F2
     - A track's newest set is judged against ``N`` only when its record
       comes, and a dropped set's slot sends none, so after a count jump a
       live track is not waited for and its set is lost, or a release waits
       for a track whose newest set is not older.
     - serious
     - The partition keeps sending the newest slot's record after the slot
       is freed, and the copy judges it at every record and at every
       advance.
     - ``newest_set``; partition ``newest``; hub ``reload``
   * - F3
     - With two complete sets of one count a track sends one set's length
       and flags with the other's words, marked good.
     - serious
     - The length register also holds the slot it came from, the scheduler
       reads that slot, and a second set of the count does not displace it.
     - ``twin_sets``; hub ``duplicate``
   * - F4
     - One track's stale or early count reloads ``N``, and the sets that the
       other tracks hold or are about to write fall out of range.
     - serious
     - ``N`` is kept while a track in sync still owes it, and sets outside
       the range wait, unless one to four older than ``N``, while no track
       holds or writes ``N``. A reload is voted on (F11).
     - ``reload_keeps_sets``; hub ``reload`` and ``jump``
   * - F5
     - A flush or the trigger that decides a count no track holds complete
       sends an all-erased release.
     - minor
     - The count is skipped without output, and its sets still being
       written are dropped as one older than ``N``.
     - ``skip_without_output``; hub ``skip``
   * - F6
     - After a datapath disable the receivers run until the release in
       progress completes, and a new enable before that keeps them running
       with no slot freed.
     - serious
     - The receivers stop at once. Complete slots stay, and the copy frees
       them by command once no release is in progress. The receivers start
       again with the enable (F10).
     - ``datapath_disable``; partition ``disable``; hub ``restart``
   * - F7
     - A track enabled again through TRACK_EN is waited for until its first
       header.
     - serious
     - The first-header flag is cleared only while the datapath is disabled.
     - ``track_enable_again``; hub ``toggle``
   * - F8
     - A track's own disable and enable during a release lets its next set
       overwrite the slot that the release still reads.
     - serious
     - As F6: a disabled track keeps its complete slots until no release is
       in progress.
     - ``track_toggle_in_release``; partition ``disable``; hub ``toggle``
   * - F9
     - A track reset just after the acknowledge of a COUNT read or a BIST
       answer gives the requester the reset value of the answer register.
     - minor
     - The counter value and the BIST answers are registers without reset.
     - ``reset_after_acknowledge``

Faults of release 1.4 at its ports
----------------------------------

Release 1.4 was driven at its ports in the same way, and two more faults
came out, both in the aligner and both losing a whole codeword set. Release
1.5 repairs them, and each has a case in ``+test=repairs`` that fails on
release 1.4's RTL and passes on release 1.5's.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F10
     - ENABLE cleared and set again within about 40 cycles, or a fabric
       reset followed by a CTRL write that sets it. The receivers stay off
       until the stop after the disable has ended, and a set that starts as
       soon as STATUS bit 1 reads 0 is lost on every track.
     - serious
     - The receivers follow the enable at once. The stop still frees the
       sets held at the disable and then restarts the aligner.
     - ``enable_again_quickly``
   * - F11
     - With no track owing ``N``, one track's stale count is the oldest
       held or written and reloads ``N``, and the set that the other 31
       tracks write falls out of range and is dropped.
     - serious
     - The tracks vote on each loaded ``N``, and a count that fewer than
       half of them back gives way to the oldest count beyond its range.
     - ``one_track_older``

Faults of release 1.5 at its ports
----------------------------------

Release 1.5 was driven at its ports in the same way. The vote of F11 runs
once, in the pass after a load, and counts only the sets held or written in
that pass. Release 1.6 repairs the fault below, and its case in
``+test=repairs`` fails on release 1.5's RTL and passes on release 1.6's.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F12
     - After an enable, or after every track has lost sync, one track's
       header comes first with a stale or early count and loads ``N``
       alone. The other 31 tracks' headers of ``C+1`` come while that track
       holds or writes ``N``, lie out of range and are dropped, and ``C+1``
       (with ``C+2`` too when the lone count is ahead) never goes out with
       their data.
     - serious
     - Out-of-range sets are dropped only while the tracks that back ``N``
       are at least half of the counted tracks, and more than half from a
       load until the first advance. ``N`` is voted on again when the
       tracks that back it become fewer than half of those that hold a set,
       and the vote counts every track that holds a set.
     - ``first_header_alone``

Faults of release 1.7 at its ports
----------------------------------

Release 1.7, with release 1.6's RTL, was driven at its ports in the same
way, after every track had lost sync. The cases of F12 pass as long as the
lone track's set has not gone out. Release 1.8 repairs the fault below, and
its case in ``+test=repairs`` fails on release 1.7's RTL and passes on
release 1.8's.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F13
     - After every track has lost sync, no track is waited for, and one
       track's lone set goes out alone with the others erased. ``N`` then
       stands past that track's count, and the protection after a load has
       ended with the advance. With the lone count one to three ahead, the
       other 31 tracks' next sets are one to four older than ``N`` and
       dropped, and often the sets after them too. With the lone track
       writing ``N`` next, the first other track's far set is dropped at a
       tie of one against one.
     - serious
     - The protection after a load ends only with a release that two or
       more tracks hold. A release held by one track alone, or a skip,
       keeps it, so the others' sets are kept until ``N`` is voted again.
     - ``lone_set_out_alone``
