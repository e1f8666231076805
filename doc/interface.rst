Interface of the track deskew aligner
=====================================

This document gives what is seen at the ports and registers of ``deskew_top``.
A testbench can be written from it alone. It describes release 1.8, which
carries version 6. Release 1.8 keeps the sets of other tracks that come
after one track's count has loaded ``N`` alone, also once that track's set
has gone out alone, and votes on ``N`` again when they outnumber the
tracks that back it.
What changed from release to release is in "Releases" at the end. The internal organisation is in the
design specification, and the derivation of sizes and margins in the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_track``
     - in
     - Track clock, 115 MHz (8.696 ns). Track inputs, output stream, memory BIST.
   * - ``rst_track_n``
     - in
     - Track reset, active low, asynchronous. Released through a two-stage
       synchronizer and a reset pipeline, so the track domain leaves reset a
       few rising edges of ``clk_track`` after the release, all four
       partitions and the aligner in the same cycle.
   * - ``clk_fabric``
     - in
     - Fabric clock, 100 MHz (10 ns). AHB-Lite.
   * - ``rst_fabric_n``
     - in
     - AHB reset (HRESETn), active low. It must be released in step with
       ``clk_fabric`` (input budget 5.0 ns), and the register block is out of
       reset at the first rising edge after the release.
   * - ``clk_jtag``
     - in
     - TCK, 20 MHz (50 ns).
   * - ``rst_jtag_n``
     - in
     - TRST, active low. Released in step with ``clk_jtag`` with ``jtag_tms``
       high. The TAP is out of reset at the first rising edge after the release.

The three clocks are asynchronous to each other.

Track inputs
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``trk_data[31:0]``
     - in
     - Channel bit of track t on bit t, sampled at the rising edge of
       ``clk_track`` when ``trk_valid[t]`` is 1.
   * - ``trk_valid[31:0]``
     - in
     - Bit valid of track t.

The track pins are on the north edge in detector order, track 0 at the west
end. Every input is registered at the pin, so a bit presented in cycle k is taken
by the track at the edge that ends cycle k. Bits are only counted when valid.
While the track domain is in reset, or the datapath is not enabled, or a track
is not enabled, the track's inputs are ignored.

Tape format of one track
~~~~~~~~~~~~~~~~~~~~~~~~

``WINDOW`` is 28 in this design. Each sync pattern is the low ``WINDOW`` bits
of a 44-bit constant, sent most significant bit first.

.. list-table::
   :header-rows: 1

   * - Pattern
     - 44-bit constant
     - Sent at ``WINDOW`` = 28
   * - Forward sync (FSYNC)
     - ``44'h93F_A5AA_3C81``
     - ``28'h5AA_3C81``
   * - Backward sync (BSYNC)
     - ``44'hAE6_FE3B_890B``
     - ``28'hE3B_890B``
   * - Resync (RESYNC)
     - ``44'h721_D269_A9A5``
     - ``28'h269_A9A5``

A codeword set of ``L`` 64-bit words (``L`` from 1 to 64, so 8 to 512 bytes) is
sent as this sequence of valid bits:

1. FSYNC.
2. The header codeword.
3. ``2L`` data codewords. A RESYNC is sent before data codeword ``i`` for
   every ``i`` that is a non-zero multiple of 16 (``i`` counts from 0), so a
   set of 64 words carries seven resyncs.
4. The CRC codeword.
5. BSYNC.

Between sets any bits may be sent. Each codeword is 33 bits, sent bit 32 first.

32/33 code
~~~~~~~~~~

A 32-bit word ``d`` is sent as the 33-bit codeword ``c``. The flag
``z(d)`` is 1 when ``d`` holds 17 or more consecutive zero bits.

- ``c[32] = z(d)``
- ``c[31:0] = d ^ (z(d) ? 32'hAAAA_AAAA : 32'h0)``

The decoder forms ``d = c[31:0] ^ (c[32] ? 32'hAAAA_AAAA : 0)`` and flags the
codeword invalid when ``z(d) != c[32]``. Of the 2^33 codewords exactly 2^32 are
valid. No valid codeword holds a run of more than 16 zeros in ``c[31:0]``.

Words, bytes and codewords
~~~~~~~~~~~~~~~~~~~~~~~~~~

The set's bytes ``b0, b1, ...`` fill the data codewords in order, four a word,
first byte in bits 31:24. The 64-bit word ``k`` of the set is
``{d(2k), d(2k+1)}``, so byte ``b(8k)`` is in bits 63:56.

The set is a twin codeword. The even codeword is bytes ``b0, b2, b4, ...``
and the odd codeword bytes ``b1, b3, b5, ...``. Each has a CRC-16 with the
polynomial x^16 + x^12 + x^5 + 1 (0x1021), initial value 0xFFFF, bits taken
most significant first, no reflection and no final inversion. The CRC
codeword carries ``d = {crc_even, crc_odd}``.

Header codeword
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:16
     - ``count``, the codeword-object count of the set
   * - 15:10
     - ``L - 1``, the length in 64-bit words minus one
   * - 9:8
     - format, always ``2'b01``
   * - 7:0
     - check, CRC-8 with polynomial x^8 + x^2 + x + 1 (0x07), initial value 0,
       most significant bit first, over bits 31:8

A header is trusted when its codeword is valid, its format is ``2'b01`` and its
check matches.

Reception rules
~~~~~~~~~~~~~~~

A track hunts for FSYNC. A pattern is found when the Hamming distance between
the last ``WINDOW`` valid bits and the pattern is at or below that pattern's
threshold. After a track reset the window holds zeros, and across a disable
it keeps the bits taken before. After FSYNC the track frames the header on the
next 33 valid bits.

- An untrusted header counts one sync loss, and the track hunts again from the
  bit after the header.
- A trusted header allocates a slot in the track's buffer (the lowest free one
  of four). With no free slot the set is dropped whole and counted as a
  dropped set. Framing goes on either way, so resync and BSYNC are still
  tracked.
- The expected end of RESYNC ``k`` (before data codeword ``16k``) is the valid
  bit ``p(k) = 33 + 16k*33 + k*WINDOW`` after the last FSYNC bit. A RESYNC
  found whose last bit lies within the search window ``S`` of ``p(k)``
  (``|p - p(k)| <= S``) re-frames the track: the next bit starts data codeword
  ``16k``. When it moves the framing (``p != p(k)``) it counts one resync. A
  RESYNC outside the search window is ignored, and with none found the
  framing carries on unchanged.
- BSYNC is looked for within ``S`` of its expected end. When it is not found
  the track counts one sync loss. The set ends at its expected length either
  way and the track hunts again.
- The set's flags: even bad when the even CRC fails or any data or CRC
  codeword of the set is invalid; odd bad likewise for the odd CRC. Each bad
  half of a set that reaches its CRC codeword counts once in the
  bad-codeword counter (0 to 2 a set), also when the set was dropped or
  abandoned.
- After a re-frame, the later RESYNC and BSYNC positions count from the new
  framing. Only the first RESYNC found inside a search window is taken.
- Hunting starts again after a BSYNC hit, or ``S`` bits after the expected
  BSYNC end when none was found.
- A track is in sync from an FSYNC found while hunting until an untrusted
  header, a missed BSYNC, or its disable.

Output stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ecc_valid``
     - out
     - A word is offered. Never depends on ``ecc_ready`` in the same cycle.
   * - ``ecc_ready``
     - in
     - The ECC block takes the word at the end of any cycle in which
       ``ecc_valid`` and ``ecc_ready`` are both 1.
   * - ``ecc_data[63:0]``
     - out
     - Word ``k`` of the track's set, as in "Words, bytes and codewords".
       All zeros for an erased track.
   * - ``ecc_track[4:0]``
     - out
     - Track number.
   * - ``ecc_count[15:0]``
     - out
     - Codeword-object count of the set.
   * - ``ecc_first``
     - out
     - First word of this track's part of the set.
   * - ``ecc_last``
     - out
     - Last word of this track's part of the set.
   * - ``ecc_flags[2:0]``
     - out
     - ``{erased, odd_bad, even_bad}``, constant over a track's part.

While ``ecc_valid`` is 1 and ``ecc_ready`` is 0 every output is held. A released
set carries every enabled track in ascending track order. A track that holds
the set sends its ``L`` words with its flags. A track that holds two sets of
the count sends one of them whole, with its own length and flags (which one
is free), and both are freed. A track that does not (an erased
track) sends ``L`` words of zero with only ``erased`` set, where ``L`` is the
length of the lowest-numbered track that holds the set. Disabled tracks send
nothing.

Release rules
~~~~~~~~~~~~~

The aligner keeps the next count to release, ``N``, compared modulo 2^16
(count ``a`` is older than ``b`` when ``(b - a) mod 2^16`` lies in 1 to 32767).

- A track's newest set is the count of its last trusted header that took a
  slot, whether the set was then kept or dropped.
- ``N`` is loaded after a track reset, when the datapath is enabled, and
  whenever no enabled track holds or is writing ``N`` and either no enabled
  track in sync has ``N-1`` as its newest set, or the trigger or a flush
  stands. The enabled tracks then vote on candidates. The first is the oldest
  count that they hold or are writing. A candidate ``c`` is loaded when the
  tracks that hold or write a set from ``c`` to ``c+3`` are at least half of
  the tracks that hold or write any set. Otherwise the next candidate is the
  oldest count held or written that is more than three ahead of ``c``. The
  eighth candidate in a row is loaded in any case. For example, with 31
  tracks writing ``C`` and one track a stale ``C-10``, the candidate
  ``C-10`` has one track of 32 and ``C`` is loaded, while a count jump on
  every track loads the new count at once.
- A track backs ``N`` when it holds or writes a set from ``N`` to ``N+3``, or
  is in sync with ``N-1`` as its newest set. The counted tracks are those
  that back ``N``, hold or write any set, or are in sync.
- A set whose count is one to four older than ``N``, when its header comes or
  at any later time, is dropped and counted as a dropped set on its track.
  Any other set whose count lies outside ``N`` to ``N+3`` is dropped while
  some enabled track holds or is writing ``N`` and the tracks that back ``N``
  are at least half of the counted tracks, the set's own track always
  counted. While no track holds or writes ``N``, such a set is kept, so that
  a count jump on every track loads ``N`` with the new count. Both drops
  need more backing after a load of ``N``, as the next rule gives.
- From a load of ``N`` until a release of a set that two or more tracks
  hold ends, a set of either kind is dropped only when the tracks that back
  ``N`` are more than half of the counted tracks, the set's own track
  counted. ``N`` advancing after a release that one track held alone, or
  after a skip, does not end this. A count that one track alone has brought
  in therefore never drops another track's set, also after that track's set
  has gone out alone and ``N`` has moved past the others' count.
- When the tracks that back ``N`` are fewer than half of the tracks that back
  ``N`` or hold or write a set, ``N`` is loaded again by the vote. This
  waits until 36 cycles have passed since ``N`` last advanced, and does not
  happen while a release is in progress or when ``N`` was the eighth
  candidate. For example, when one track's header comes first after an
  enable, or after every track has lost sync, and loads its count alone, the
  other tracks' sets of ``C`` are kept, and ``C`` is voted in once two of
  them hold or write it. The lone track's set is then dropped if it lies
  outside ``N`` to ``N+3``. If it completed first and went out alone, with the
  others erased, their sets of ``C`` are kept in the same way, though older
  than ``N`` or far from it, and ``C`` is voted in.
- The aligner waits for every enabled track that is writing ``N``, that is in
  sync with its newest set older than ``N`` (judged against ``N`` as it
  moves), or that has not accepted a header since the datapath was enabled.
  It releases ``N`` when every track it waits for holds ``N`` complete.
- It stops waiting, and erases the tracks still missing, when an enabled track
  has all four slots allocated and has written ``floor(3L/8)`` words into the
  newest, or at once for a newest set under eight words.
- A release ends once the aligner has issued the read of its last word, or
  that word's zeros for an erased track. With ``ecc_ready`` 1 from then on,
  the ECC block takes the word 6 cycles later, or up to 9 cycles later while
  earlier words still wait in the output queue.
- When a release ends, the slot for ``N`` of every erased track is freed and
  any write still going into it is abandoned. ``N`` then advances by one.
- A flush releases every held set in count order without waiting, erasing the
  missing tracks, until no enabled track holds a complete set. A flush while
  the datapath is disabled does nothing.
- A count that no enabled track holds complete when its release is decided
  (by the trigger or a flush) is skipped without output, and ``N`` advances by
  one. Sets of that count still being written are then out of range and
  dropped. A count exactly ``N + 32768`` counts as out of range.
- When the datapath is disabled, the track inputs are ignored at once, every
  track hunts again and a set being written is abandoned. The release in
  progress completes, and then every slot of every track is freed and ``N``
  is loaded again. If ENABLE is set again before that release has completed,
  the sets held complete at the disable stay held, every other slot is
  freed, and every track hunts afresh from the disable. If it is set again
  later, the sets held at the disable are still freed, and the track inputs
  are taken from the copy that sets ENABLE on, so a set that starts once
  STATUS bit 1 reads 0 after that write is received.
- A track's own disable acts on that track in the same way. Its complete sets
  are freed once no release is in progress, and a release in progress still
  sends its part of the set. Enabled again before that, the track keeps them
  and its new sets take other slots. A track's disable and enable do not
  count as a datapath enable for the first-header rule.

Read latency
~~~~~~~~~~~~

A word reaches ``ecc_data`` at most 8 cycles after the aligner's read request
when no output back-pressure is present. Once ``N`` is loaded, the first word
of a release is on ``ecc_data`` at most 115 cycles after the header,
completion, trigger or flush that decides it, while ``ecc_ready`` is 1. The
cycles are counted from the one that presents the last bit of the header, of
the CRC codeword or of the word that meets the trigger, and for a flush from
the end of its CTRL write. For 15 cycles after the aligner frees a slot, in a
release or for a dropped set, it does not see the trigger, so each such free
can delay a release by the trigger by up to 32 cycles more.

The steady drain is about 965 words per 1,000 cycles while released words
wait and ``ecc_ready`` is 1, for 64-word sets on all 32 tracks (968 measured
at the ports). Each release adds about 6 cycles and ``N`` advances at most
once in 36 cycles, so releases of few words, from short sets on few tracks,
drain more slowly. Sets of 16 to 27 words on all 32 tracks skip no macro
cycle and drain at 991 to 996 words per 1,000 cycles.

AHB-Lite port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ahb_sel``
     - in
     - HSEL
   * - ``ahb_addr[11:0]``
     - in
     - HADDR, byte address
   * - ``ahb_trans[1:0]``
     - in
     - HTRANS; bit 1 set (NONSEQ or SEQ) starts a transfer
   * - ``ahb_write``
     - in
     - HWRITE
   * - ``ahb_size[2:0]``
     - in
     - HSIZE; only ``3'b010`` (32 bits) is legal
   * - ``ahb_wdata[31:0]``
     - in
     - HWDATA, in the data phase
   * - ``ahb_ready``
     - in
     - HREADY of the bus
   * - ``ahb_readyout``
     - out
     - HREADYOUT
   * - ``ahb_resp``
     - out
     - HRESP, 1 is ERROR
   * - ``ahb_rdata[31:0]``
     - out
     - HRDATA

A transfer is taken in its address phase when ``ahb_sel``, ``ahb_trans[1]`` and
``ahb_ready`` are 1. Register reads and writes complete with zero wait states,
with one exception: a read whose address phase falls in the data phase of a
write that is answered OKAY gets one wait state, so that it returns the value
after the write, status bits included. A transfer with a size other than 32
bits, or an address that is not in the map, gets the two-cycle ERROR response
(``ahb_readyout`` 0 and ``ahb_resp`` 1, then both 1) and changes nothing. While
``rst_fabric_n`` is low ``ahb_readyout`` is 1, ``ahb_resp`` is 0 and no transfer
is taken. The first transfer after the release is taken normally.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4453_4B06
     - identification, bits 3:0 the version
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 ENABLE, datapath enable. Bit 1 FLUSH, write 1 to flush; reads 1
       until the track domain has taken the request.
   * - 0x008
     - THRESH
     - RW
     - 0x0003_0303
     - bits 5:0 FSYNC, 13:8 BSYNC, 21:16 RESYNC Hamming threshold
   * - 0x00C
     - SEARCH
     - RW
     - 4
     - bits 3:0 resync and BSYNC search window ``S`` in bits
   * - 0x010
     - TRACK_EN
     - RW
     - 0xFFFF_FFFF
     - bit t enables track t
   * - 0x014
     - BIST_CTRL
     - WO
     - 0
     - bit 0 START, write 1 to request a memory BIST run; reads 0
   * - 0x018
     - BIST_STATUS
     - RO
     - 0
     - bit 0 BUSY, 1 DONE, 2 PASS, 3 REFUSED, 4 ABORTED, bits 31:16 fail
       bit of each macro (bit 16 + 4p + m for macro m of partition p)
   * - 0x01C
     - STATUS
     - RO
     - see text
     - bit 0 the track domain is in reset; bit 1 a configuration copy is in
       progress
   * - 0x400 + 16t + 4c
     - COUNT
     - RO
     - 0
     - counter ``c`` of track ``t`` in bits 15:0: 0 sync losses, 1 resyncs,
       2 bad codewords, 3 dropped sets. 16 bits, saturating, cleared only by a
       track reset.
   * - 0x020
     - RELEASED
     - RO
     - 0
     - bits 15:0 the number of codeword sets that the output stream has sent
       since the track domain last left reset, modulo 2^16

The version field, ID bits 3:0 and IDCODE bits 31:28, is metal-programmable.
Each of its four bits is taken from a tie cell that has a partner of the
other polarity beside it, so a later fix in metal alone can change the
version. Both values always carry the same version.

Writes to RO registers, to COUNT and to RELEASED are ignored with an OKAY
response. Unused bits read 0. An access whose address is not a multiple of
four gets ERROR. STATUS bit 0 stays 1 for 32 ``clk_track`` cycles after a
track reset ends, so that the TAP's slower clock always sees the reset. A
COUNT or RELEASED read in that time ends with ERROR, and a BIST start is
answered with DONE and ABORTED. A COUNT or RELEASED read waits
(``ahb_readyout`` 0) until the track domain answers, which takes a few
``clk_track`` cycles. The value read is the count at a cycle between the
start of the read and its end. If the track domain is in reset when the read
starts or while it waits, the read ends with the ERROR response. A track reset
that comes just after the track domain has answered ends the read either with
ERROR or OKAY with the value read before the reset.

RELEASED counts a released set once, when the ECC block takes the set's last
word (the word with ``ecc_last`` of the highest enabled track in the set),
releases of a flush included. A count that is skipped without output is not
counted. RELEASED reads 0 from the end of a track reset until the first
set is sent, wraps from 0xFFFF to 0, and is cleared only by a track reset. For
example, after 70,000 sets it reads 4,464.

Configuration copy
~~~~~~~~~~~~~~~~~~

Every write to CTRL, THRESH, SEARCH or TRACK_EN, and the end of a reset of
either the fabric or the track domain, starts a copy of all five fields into
the track domain. A write during a copy is taken in the next copy. The track
domain uses the configuration from the copy on, never a mixture.

Memory BIST
~~~~~~~~~~~

A start from BIST_CTRL or from the TAP sets BUSY and clears DONE, PASS,
REFUSED, ABORTED and the fail bits in the asking domain (a start while BUSY is
ignored). The engine refuses a start while the datapath is enabled or a
release is in progress; the answer then sets DONE and REFUSED. Otherwise it
runs March C- on all sixteen macros at once and answers DONE, with PASS when
no fail bit is set. A run takes under 6,000 ``clk_track`` cycles. When starts
from both domains meet, the engine takes the fabric's first and refuses the
other if it is still running when the second is seen. A track reset during a
run, or while a request waits, ends it with DONE and ABORTED in the asking
domain. A track reset just after the engine has answered leaves the asking
domain either that answer or DONE and ABORTED. With TCK stopped, or too slow
to see the 32 ``clk_track`` cycles for which STATUS bit 0 stays 1 after a
track reset, the TAP may not see the reset. Its request is then taken again
when the track domain leaves reset and run whole, with the datapath held off
as in any run, and MBIST_STATUS shows that run's result. During a run the
datapath is held off whatever CTRL says.

The CTRL write that clears ENABLE and a BIST start cross to the track domain by
separate handshakes. Software clears ENABLE, waits until STATUS bit 1 reads 0,
and only then starts BIST, or the start can be refused.

Test port
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``jtag_tms``
     - in
     - TMS, sampled on the rising edge of ``clk_jtag``
   * - ``jtag_tdi``
     - in
     - TDI, sampled on the rising edge
   * - ``jtag_tdo``
     - out
     - TDO, from a flop on the falling edge; 0 outside Shift-IR and Shift-DR
   * - ``scan_en``
     - in
     - Scan shift enable
   * - ``scan_in[31:0]``
     - in
     - Chain inputs
   * - ``scan_out[31:0]``
     - out
     - Chain outputs

The TAP follows IEEE 1149.1 with a 4-bit instruction register (capture value
``4'b0001``).

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - ``4'b0001`` (after reset)
     - 32 bits, ``32'h5DE5_A001``, bits 31:28 the version (see
       "Register map")
   * - SCAN_MODE
     - ``4'b0100``
     - bypass; test mode is on from Update-IR until another instruction is
       updated or the TAP is reset
   * - MBIST_RUN
     - ``4'b0101``
     - bypass; Update-IR of this instruction requests a BIST run
   * - MBIST_STATUS
     - ``4'b0110``
     - 21 bits, captured in Capture-DR: bit 0 BUSY, 1 DONE, 2 PASS,
       3 REFUSED, 4 ABORTED, 20:5 the fail bits
   * - BYPASS
     - ``4'b1111`` and every other code
     - 1 bit, captures 0

Scan: chain ``6p+k`` (k from 0 to 5) runs through partition p, chains 24 to 31
through the top. Shift at 20 MHz with ``scan_en`` 1 in test mode. Chain lengths
and lockup latches are listed in the test description.

Resets of one domain
--------------------

- A track reset empties every buffer, restarts the aligner, clears the track
  counters, holds ``ecc_valid`` low and ignores the track inputs. The fabric
  registers keep their values and are copied again when it ends.
- A fabric reset returns the registers to their reset values. The copy that
  follows disables the datapath through ENABLE, as a CTRL write does
  (Release rules). A CTRL write whose address phase is at the first or
  second rising edge of ``clk_fabric`` after the release is carried by that
  copy, so the copy does not disable the datapath.
- A JTAG reset puts the TAP in Test-Logic-Reset with IDCODE selected and test
  mode off.

Releases
--------

Release 1.2 is release 1.1 with ECO 1, which adds RELEASED and changes both
identification values. Nothing else at the ports or registers differs.
Release 1.3 has release 1.2's function, built again from the RTL with spare
cells in its base layers for a later fix in metal alone. At the ports and
registers it differs from release 1.2 only in the version, and its scan
chains also hold the spare flops. Release 1.4 repairs nine faults of release
1.3 in the release rules, the FSYNC search and the crossings (design review,
"Faults of release 1.3 at its ports") and keeps version 3. Release 1.5
changes two release rules of release 1.4: the track inputs are taken again as
soon as ENABLE is set after a disable, where release 1.4 ignored them until
about 40 cycles after the disable, and ``N`` is loaded by the vote, where
release 1.4 loaded the oldest count. It carries version 4. Release 1.6
changes the range rule and the reload of release 1.5. Out-of-range sets are
dropped only while the tracks that back ``N`` are at least half of the
counted tracks (more than half after a load), where release 1.5 dropped them
whenever a track held or wrote ``N``, and ``N`` is voted on again when the
tracks that back it become fewer than half of those that hold a set. The
vote itself counts every track that holds or writes a set, where release
1.5 left out those whose sets were older than the candidate. It carries
version 5. Release 1.7 has release 1.6's function and version, with the top
laid out again. Release 1.8 changes when the protection after a load ends.
In release 1.6 and 1.7 it ended when ``N`` first advanced, also by a
release that one track held alone or by a skip, and the other tracks' next
sets could then be dropped against an ``N`` that only that track had
reached. In release 1.8 it ends with a release that two or more tracks
hold. It carries version 6.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
     - Release 1.3
     - Release 1.4
     - Release 1.5
     - Release 1.6
     - Release 1.7
     - Release 1.8
   * - Commit of the repository
     - e495e85
     - c1b7066
     - ba5420c
     - 3bc2cf6
     - 7f75e54
     - 2d40919
     - 6e2b81b
     - named in the README
   * - ID register
     - 0x4453_4B01
     - 0x4453_4B02
     - 0x4453_4B03
     - 0x4453_4B03
     - 0x4453_4B04
     - 0x4453_4B05
     - 0x4453_4B05
     - 0x4453_4B06
   * - IDCODE
     - ``32'h1DE5_A001`` (version 1)
     - ``32'h2DE5_A001`` (version 2)
     - ``32'h3DE5_A001`` (version 3)
     - ``32'h3DE5_A001`` (version 3)
     - ``32'h4DE5_A001`` (version 4)
     - ``32'h5DE5_A001`` (version 5)
     - ``32'h5DE5_A001`` (version 5)
     - ``32'h6DE5_A001`` (version 6)
   * - Offset 0x020
     - not in the map (ERROR)
     - RELEASED
     - RELEASED
     - RELEASED
     - RELEASED
     - RELEASED
     - RELEASED
     - RELEASED
   * - Scan chains
     - lengths in the test description of release 1.1
     - chains 24 to 31 changed, lengths in the test description of release
       1.2
     - all 32 stitched again with the spare flops, lengths in the test
       description of release 1.3
     - laid out again, lengths in the README of release 1.4
     - laid out again, lengths in the test description of release 1.5
     - top laid out again, lengths in the test description of release 1.6
     - top laid out again, lengths in the test description of release 1.7
     - top laid out again, lengths in the test description
