Test description of the track deskew aligner
=============================================

Every flop of ``deskew_top`` except the TAP's own and the spare flops beside
them on ``clk_jtag`` is a scan flop on one of 32 chains, and the sixteen
SRAM macros are tested by a March C- engine on their BIST ports. Both are
reached from the test controller's pins on the west edge. The TAP puts the
block in test mode or starts a BIST run, and ``scan_en``, ``scan_in`` and
``scan_out`` carry the shift. This document is written for the test engineer
who builds the patterns and the test program. Port timing and the register
map are in the interface document.

Test port
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Use in test
   * - ``clk_jtag``
     - in
     - TCK, 20 MHz (50 ns)
   * - ``rst_jtag_n``
     - in
     - TRST, active low, released just after a rising edge of TCK with
       ``jtag_tms`` high
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - TMS and TDI, sampled on the rising edge of TCK
   * - ``jtag_tdo``
     - out
     - TDO, changes on the falling edge of TCK, 0 outside Shift-IR and
       Shift-DR
   * - ``scan_en``
     - in
     - 1 to shift, 0 to capture
   * - ``scan_in[31:0]``
     - in
     - chain inputs, bit c for chain c
   * - ``scan_out[31:0]``
     - out
     - chain outputs, bit c for chain c
   * - ``clk_track``, ``clk_fabric``
     - in
     - shift clocks, driven with one waveform at 50 ns while shifting
   * - ``rst_track_n``, ``rst_fabric_n``
     - in
     - held high during shift and capture

TAP instructions
----------------

The instruction register is four bits long and captures ``4'b0001``. Bits are
shifted least significant first on TDI and TDO.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
     - Effect
   * - IDCODE
     - ``0001``
     - 32 bits, ``32'h6DE5_A001`` in release 1.8 (``32'h5DE5_A001`` in 1.6 and 1.7, ``32'h4DE5_A001`` in 1.5,
       ``32'h3DE5_A001`` in 1.3 and 1.4, ``32'h2DE5_A001`` in 1.2, ``32'h1DE5_A001`` in 1.1). Bits 31:28 are the version, which a fix in
       metal alone can change.
     - selected after a TAP reset
   * - SCAN_MODE
     - ``0100``
     - bypass
     - test mode from its Update-IR until another instruction is updated or
       the TAP is reset
   * - MBIST_RUN
     - ``0101``
     - bypass
     - its Update-IR requests one BIST run
   * - MBIST_STATUS
     - ``0110``
     - 21 bits, taken in Capture-DR
     - result of the last run started from the TAP
   * - BYPASS
     - ``1111`` and every other code
     - 1 bit, captures 0
     -

Entering test mode
------------------

Test mode is a register in the TAP, set at the Update-IR of SCAN_MODE. It
switches the resets of the track domain from the synchronizer to the
``rst_track_n`` pin, opens every clock gate while ``scan_en`` is 1, and
replaces each macro's read data with a register that holds the last word
written to that macro, so no unknown value from a macro reaches a chain. The
BIST compare is held off in test mode.

TRST is released just after a rising edge of TCK with TMS high, which leaves
the TAP in Test-Logic-Reset with IDCODE selected. Each line below is one
rising edge of TCK after that, with TMS and TDI set up while TCK is low and
TDO read just before the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - TMS
     - TDI
     - TDO
     - State after the edge
   * - 1
     - 0
     - 0
     - 0
     - Run-Test/Idle
   * - 2
     - 1
     - 0
     - 0
     - Select-DR-Scan
   * - 3
     - 1
     - 0
     - 0
     - Select-IR-Scan
   * - 4
     - 0
     - 0
     - 0
     - Capture-IR
   * - 5
     - 0
     - 0
     - 0
     - Shift-IR, holding ``0001``
   * - 6
     - 0
     - 0
     - 1
     - Shift-IR
   * - 7
     - 0
     - 0
     - 0
     - Shift-IR
   * - 8
     - 0
     - 1
     - 0
     - Shift-IR
   * - 9
     - 1
     - 0
     - 0
     - Exit1-IR
   * - 10
     - 1
     - 0
     - 0
     - Update-IR
   * - 11
     - 0
     - 0
     - 0
     - Run-Test/Idle, test mode on from this edge

TCK can then stop, or keep running with TMS low, which leaves the TAP in
Run-Test/Idle. Test mode ends with any other instruction, with TRST, or with
five TCK cycles of TMS high. The same path through the states loads
MBIST_RUN and MBIST_STATUS.

Scan chains
-----------

Chain ``6p+k`` runs through partition p as its chain k, and chains 24 to 31
hold the top's own flops. The partition has one clock, so its chains are all
on ``clk_track``. At the top the chains were cut from the flops in the order
``clk_fabric``, then ``clk_track``, so only chain 24 crosses between domains.
Since release 1.6 each of the top's chains ends on a flop with a functional
reset, because outside shift its last flop drives ``scan_out`` and a flop
without one would leave the port unknown after reset.

Since release 1.3 the chains also hold the spare scan flops, two in each
spare island (specification, "Spare cells"), named ``spare_<n>_flop_0`` and
``spare_<n>_flop_1``. They are stitched with the other flops of their
clock domain, on ``clk_track`` in the partition and on ``clk_track`` or
``clk_fabric`` at the top. Their D inputs are tied low, so they capture 0
until a fix uses them. The islands beside the TAP also hold two plain flops
on ``clk_jtag`` each, ``spare_<n>_jtag_flop_0`` and
``spare_<n>_jtag_flop_1``. Like the TAP's own flops, which hold test mode
during shift, they are on no chain, since TCK may stop while the chains
shift. They are reset by TRST, their D inputs are
tied low and their outputs drive nothing, so they hold 0 once TRST has been
released. The spare map of each level, which comes with the hand-off views,
lists every spare cell with its cell, place and clock domain, and each
spare scan flop's chain and position in it.

The layout of release 1.8 is stitched with the spare flops in, as every
layout since release 1.3. Its partition is release 1.5's layout. The
lengths below are from the stitch reports (``scan_chains.rpt``) of the
partition and the top, and the scan shift simulation (see "Gate-level
checks") measures every one of them (run r21).
A shift length counts the clock cycles from a bit at ``scan_in`` to the
same bit at ``scan_out``. Lockup latches add no cycle.

.. list-table:: Chains through the partitions, release 1.8 (as in releases 1.5 to 1.7)
   :header-rows: 1

   * - Partition chain k
     - Chains (bit of ``scan_in`` and ``scan_out``)
     - Flops in the partition
     - Shift length
   * - 0
     - 0, 6, 12, 18
     - 770
     - 771
   * - 1
     - 1, 7, 13, 19
     - 770
     - 771
   * - 2
     - 2, 8, 14, 20
     - 770
     - 771
   * - 3
     - 3, 9, 15, 21
     - 769
     - 770
   * - 4
     - 4, 10, 16, 22
     - 772
     - 773
   * - 5
     - 5, 11, 17, 23
     - 770
     - 771

.. list-table:: Chains of the top's own flops, release 1.8
   :header-rows: 1

   * - Chain
     - Clock domains in shift order
     - Flops
     - Lockup latches
     - Shift length
   * - 24
     - ``clk_fabric`` (220 flops), then ``clk_track`` (279)
     - 499
     - 1
     - 499
   * - 25
     - ``clk_track``
     - 491
     - 0
     - 491
   * - 26
     - ``clk_track``
     - 489
     - 0
     - 489
   * - 27
     - ``clk_track``
     - 491
     - 0
     - 491
   * - 28
     - ``clk_track``
     - 490
     - 0
     - 490
   * - 29
     - ``clk_track``
     - 495
     - 0
     - 495
   * - 30
     - ``clk_track``
     - 491
     - 0
     - 491
   * - 31
     - ``clk_track``
     - 501
     - 0
     - 501

A file for each chain, written for building patterns, comes with the
hand-off views (``make chain-files``, into ``build/handoff/chains/``). It
gives the chain's ports (``scan_in[c]`` to ``scan_out[c]``), its shift
length and every cell in shift order by its full instance name, with each
lockup latch and the clock phase in which it is open. The script traces the
chains through the routed netlists of both levels, from ``scan_out`` back
through each scan input, and fails where that disagrees with the stitch
reports or where a scan flop is on no chain or on two. The spare flops on
``clk_jtag`` are plain flops, which it does not count as scan flops.

.. list-table::
   :header-rows: 1

   * - Chains c
     - Lockup latches
     - Domain crossings
   * - 6p + k
     - 1, ``u_partition_p/scan_lockup_k_end``, open while ``clk_track`` is low
     - 0
   * - 24
     - 1, ``scan_lockup_24_0``, open while ``clk_fabric`` is low
     - 1, ``clk_fabric`` to ``clk_track``
   * - 25 to 31
     - 0
     - 0

A pattern takes as many shift cycles as the longest chain's shift length,
at 50 ns each, plus its capture pulses.

Lockup latches
~~~~~~~~~~~~~~

A lockup latch is an ``sg13g2_dllrq_1`` whose gate is the clock pin of the
flop before it. It is open while that clock is low, so it passes the flop's
new value at the falling edge and holds it through the next rising edge. The
next flop then has half a shift cycle of hold margin, whatever the skew
between the two clock trees.

There are 25 of them. Every partition chain ends in one (``scan_lockup_k_end``
inside the partition), because the partition was hardened before the top's
clock tree existed, and its last flop and the top flop that follows it sit on
different trees. Chain 24 has the other one (``scan_lockup_24_0``) between its
last ``clk_fabric`` flop and its first ``clk_track`` flop. In shift mode the
two clocks share a waveform, but they reach their flops through separate
trees of different latency.

Top flop after each partition chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After its lockup latch, each partition chain passes one plain flop of the top
(``scan_end_c`` for chain c, on ``clk_track``, placed beside the
``scan_out[c]`` pin). Without it, ``scan_out`` would leave the lockup latch at
the falling edge and cross up to 5.4 mm of wire from the far partition inside
the output budget. With it, every scan output leaves a rising-edge flop next
to its pin, and the long wire lies between two stages of the shift. The flop
counts as one cycle of the chain's length. It has no reset, so ``scan_out``
is unknown after power-up until the first rising edge of ``clk_track``.

Shift and capture
-----------------

1. Enter test mode as above. Hold ``rst_track_n`` and ``rst_fabric_n`` high.
   Let at least one TCK period (50 ns) pass after Update-IR before the first
   ``clk_track`` edge, since the test mode signal is timed to reach every
   partition within that time and not within a track cycle.
2. Set ``scan_en`` to 1 and pulse ``clk_track`` and ``clk_fabric`` together,
   50 ns a cycle, high in the second half. Apply ``scan_in`` while the clocks
   are low and compare ``scan_out`` just before the next rising edge. The
   bit applied before rising edge n appears at ``scan_out`` before rising
   edge n + L, where L is the chain's shift length. A load takes as many
   cycles as the longest chain's shift length.
3. Set ``scan_en`` to 0 and give the capture pulses, with the clocks at their
   functional periods (the capture mode of the constraints).
4. Set ``scan_en`` to 1 and shift again. The captured state comes out while
   the next pattern goes in.

Memory BIST
-----------

The engine runs March C- on all sixteen macros at once and compares every
read beside its macro (specification, Test). A run takes 5,143 ``clk_track``
cycles from acceptance to the answer (specification, Details of the
implementation), and the limit is 6,000.

A start is refused while the datapath is enabled or a release is in
progress, and a track reset during a run ends it with ABORTED, unless TCK
is stopped or too slow to see the reset, when the request is run again after
it (interface, Memory BIST). So the track
domain must be out of reset (STATUS bit 0 reads 0, which it does 32
``clk_track`` cycles after a track reset ends) and CTRL.ENABLE must be 0 with
the copy finished (STATUS bit 1 reads 0). Both hold once the three resets
have ended and 32 ``clk_track`` cycles have passed.

From the TAP:

1. Load MBIST_RUN. Its Update-IR requests the run.
2. Load MBIST_STATUS, then repeat Capture-DR and 21 bits of Shift-DR until
   DONE reads 1.
3. The run passed when PASS is 1 and every fail bit is 0.

From AHB, write 1 to BIST_CTRL (0x014) and read BIST_STATUS (0x018) until
DONE is 1. The two registers report the same fields.

.. list-table::
   :header-rows: 1

   * - Field
     - MBIST_STATUS bits
     - BIST_STATUS bits
   * - BUSY
     - 0
     - 0
   * - DONE
     - 1
     - 1
   * - PASS
     - 2
     - 2
   * - REFUSED
     - 3
     - 3
   * - ABORTED
     - 4
     - 4
   * - fail bit of macro m of partition p
     - 5 + 4p + m
     - 16 + 4p + m

Macro m of partition p is ``u_partition_p`` / ``g_macro[m].u_sram.u_macro``,
which holds local tracks m and m + 4 of that partition.

Gate-level checks
-----------------

Three simulations run on the netlists in four states, starting from X, with
the kit's cell and SRAM models at zero delay. Each is started by a make
target and ends with a line ``PASS`` or ``FAIL``. Each also has a case in
``tests/cases/`` that feeds it a bad input and expects the ``FAIL``
(``make gate-sim-test``).

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Fails on
   * - ``make scan-shift``
     - Resets, reads IDCODE, loads SCAN_MODE, flushes every chain with
       zeros, shifts a single 1 to measure each length, then 0011 repeated
       over twice the longest chain
     - a length other than the stitch report's, a wrong bit, or any unknown
       bit at ``scan_out``
   * - ``make reset-check``
     - Holds all three resets from time zero with the clocks running,
       releases them as the interface asks, and watches every output for
       400 ``clk_track`` cycles
     - an unknown bit on any output after reset, or a control output unknown
       or away from its reset value during reset
   * - ``make bist-gate``
     - Runs BIST from the TAP, then from AHB, and reads the status each way
     - a fail bit, no PASS, REFUSED or ABORTED, or more than 6,000 cycles
       from the start to the status read that shows DONE

Zero-delay simulation can lose a bit where a clock passes more tree buffers
at the capturing flop than at the launching one. The chains of the routed
partition, whose tree is built, came out at their reported lengths, so no
delay was added to the flop outputs. The top's own chains are checked the
same way once the top is routed.

The control outputs are ``ecc_valid``, ``ahb_readyout``, ``ahb_resp`` and
``jtag_tdo``, with reset values 0, 1, 0 and 0. The interface gives no output a
value that may be left free while invalid, so the data outputs (``ecc_data``,
``ecc_track``, ``ecc_count``, ``ecc_first``, ``ecc_last``, ``ecc_flags``,
``ahb_rdata``) and ``scan_out`` must also be known once the resets end.

Results
~~~~~~~

The checks ran through ``scripts/gate_sim.sh`` (``make scan-shift
reset-check bist-gate bist-fault gate-sim-test``) on the routed netlists of
both levels in run r08, with the lengths from the stitch reports of the
same build, and again on release 1.1's netlists in run r11 with the same
results. On release 1.2's top (``make eco-checks`` at commit c1b7066, run
r12) they gave the same results with the chain lengths of the ECO's chain
report, IDCODE ``32'h2DE5_A001``, and ID read as 0x4453_4B02 over AHB
before the BIST runs. On release 1.3 (run r15) every chain flushed at its
length with the spare flops in, IDCODE read ``32'h3DE5_A001`` and ID
0x4453_4B03, and BIST took 5,308 cycles from the TAP and 5,153 from AHB. On
release 1.5 (run r18) the same checks gave the same results with IDCODE
``32'h4DE5_A001`` and ID 0x4453_4B04, on releases 1.6 (run r19) and
1.7 (run r20) with IDCODE ``32'h5DE5_A001`` and ID 0x4453_4B05, and on
release 1.8 (run r21) with IDCODE ``32'h6DE5_A001`` and ID 0x4453_4B06.
The BIST bench reads ID only when it is given the value to expect, and the
scan bench takes the IDCODE to expect the same way; each fails on a wrong
value (``make identification-test``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - 32 of 32 chains at their reported lengths, no unknown or wrong bit.
       IDCODE read ``32'h6DE5_A001`` (release 1.8).
   * - Reset
     - no output unknown after reset, and the control outputs at their reset
       values during it
   * - BIST from the TAP
     - pass on all 16 macros, MBIST_STATUS ``21'h000006``, DONE seen 5,308
       cycles after Update-IR. The status is read every 26 TCK cycles, about
       150 ``clk_track`` cycles.
   * - BIST from AHB
     - pass on all 16 macros, BIST_STATUS ``32'h0000_0006``, DONE seen 5,153
       cycles after the BIST_CTRL write
   * - BIST with a faulty macro (``make bist-fault``)
     - bit 0 of the read data of macro 2 of partition 1 held at 0 in the
       testbench's SRAM model: both runs end with DONE and without PASS, and
       fail bit 6 alone is set. MBIST_STATUS reads ``21'h000802`` and
       BIST_STATUS ``32'h0040_0002``, which name ``u_partition_1`` /
       ``g_macro[2]``. The cycle counts are those of the passing runs.
   * - Bad inputs
     - each check failed as it should. Chains 1, 7, 13 and 19 were broken
       where one partition flop's scan input was tied low. Chains 4, 10, 16
       and 22 measured 756 against a report of 757. ``ahb_rdata`` stayed
       unknown after reset when one of its flops lost its reset. With bit 0
       of macro 1 of partition 2 held at 0, the passing BIST check failed on
       fail bit 9. The faulty-macro check failed with no fault injected and
       with the fault in another macro than the one expected.

These simulations run at zero delay. The chain flush also runs with the
fast corner's delays (``make scan-shift-sdf``), the one at which hold is
tightest: an SDF of each routed level in shift mode, from the fast Liberty
and sign-off's fast-corner parasitics, annotated at the min values into the
top and into each of the four partition copies, with every timing check of
the cells active and a violated check turning its flop or latch unknown.
In runs r08 and r11 all 32 chains flushed at their lengths with no unknown or
wrong bit and no violated check, so the lockup latches and the chain crossings
from the partitions into the top hold at 20 MHz. The run fails when a lockup
latch or a crossing buffer is made 30 ns slow, when a chain end flop's hold
limit is raised by 30 ns, or when an SDF entry is not applied. The SRAM
model's timing checks are written without their conditions, since the
model puts them on the clock only, and the path from ``A_BIST_CLK`` to
``A_DOUT``, which has no Liberty arc, keeps the model's 1 ns. Neither lies on
a chain in shift.
