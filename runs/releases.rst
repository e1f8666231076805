Releases
========

Each release is one commit from which ``make signoff`` rebuilds both levels
and signs them off. An older release is built from its own commit with an
empty build folder and the locked folder beside the checkout::

    git checkout c1b7066    # release 1.2
    make signoff

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - What changed
   * - 1.0
     - b04c147
     - r09
     - first signed-off release, the 4:1 outline
   * - 1.1
     - e495e85
     - r11
     - area recovered at its causes, partitions at 53% utilization
   * - 1.2
     - c1b7066
     - r14
     - ECO 1 on release 1.1's routed top: RELEASED at 0x020, version 2
   * - 1.3
     - ba5420c
     - r15, r16
     - base-layer respin of release 1.2 with ECO 1 in the RTL, version 3
       from metal-programmable revision cells, spare ports on each
       partition and spare-cell islands at both levels
   * - 1.4
     - 3bc2cf6
     - r17
     - nine faults of release 1.3's RTL repaired and both levels laid out
       again, version 3 unchanged; signed off level by level on one build,
       not from a clean checkout
   * - 1.5
     - 7f75e54
     - r18
     - the receivers start again with the enable, and the tracks vote on a
       newly loaded ``N``; version 4; the top laid out again with cells
       cleared off the partitions and a fourth ECO round; signed off by
       one ``make signoff`` from a clean checkout, and ``--release``
       passed at both levels
   * - 1.6
     - 2d40919
     - r19
     - out-of-range sets dropped only while the tracks that back ``N``
       are at least half of the counted ones (more than half after a load),
       and ``N`` voted on again when its backing is outnumbered; version 5;
       the top laid out again with hold padded at the scan outputs; signed off by
       one ``make signoff`` from a clean checkout; ``--release`` not run
   * - 1.7
     - 6e2b81b
     - r20
     - the top's TopMetal2 straps 11 um wide and 5 um apart in each pair,
       within the kit's recommended rule TM2.bR, which sign-off now runs;
       the top laid out again with setup padded at the chain end flops;
       RTL, version and partition layout as in 1.6; signed off by one
       ``make signoff`` from a clean checkout; ``--release`` not run
   * - 1.8
     - named in the README
     - r21
     - the protection after a load of ``N`` kept through a release that one
       track held alone and through a skip; version 6; the top laid out
       again; partition layout as in 1.7

Release 1.2 and ECO 1
---------------------

Release 1.2 is release 1.1 with ECO 1, made on release 1.1's routed top: a
read-only register RELEASED at 0x020 counts the codeword sets that the
output stream has sent, and ID and IDCODE carry version 2. The partition,
the outline, the pins and the place of every cell that stays are release
1.1's. At commit c1b7066 the ECO's RTL and bench changes were patches in
``eco/`` that make applied to copies of the sources, and the ECO was a
sequence of scripted stages on the routed database: the cones of the
changed registers found against release 1.1's routed netlist, placed into
the fill beside the logic they join, new flops on existing clock leaves and
on the top's chains, incremental routing and a repair with release 1.1's
cells held (specification, "ECO 1"). The scripts that a later ECO can use
stay in ``eco/``.

On a build of release 1.1 whose routed databases were those of run r11, the
whole sign-off of the ECO top ended in ``SIGNOFF PASS`` with its frozen
table and its own goals judged (run r12). From a clean checkout of c1b7066
``make signoff`` rebuilt both levels of release 1.1, applied the ECO and
gave ``SIGNOFF PASS`` for the partition (30 checks) and the ECO top (32
checks), with every own check passing and every recorded figure equal to
run r12's; ``--release`` passed at both levels (run r14).

.. list-table::
   :header-rows: 1

   * - ECO 1
     - Cells added
     - Cells removed
     - Cells resized
     - Cells moved
     - Nets rerouted
   * - bound (specification, "ECO 1")
     - 450
     - 255
     - 0
     - 0
     - 2,000
   * - run r12
     - 423: 207 cone gates, 20 flops, 2 reset leaf buffers, 194 repair
       buffers
     - 248 dead gates
     - 0
     - 0
     - 1,867

Release 1.2's figures where they differ from release 1.1's (runs r12 and
r14): top setup +0.272 ns (1.1: +0.275), hold +0.070 ns (+0.096); flat
timing setup +0.134 ns (+0.224), the 90 ps lost to the coupling of the
ECO's new wires to a chain end's long wires; slew 2.446 ns (2.409) and
load 278.7 fF (273.6) at the top; IR drop 0.387% and 0.449% (0.386%,
0.449%) at 80.83 mW (80.7); 115,278 standard cells (115,099); top chains
426 to 434 (426 to 427); top coverage 96.0% of branches (95.9%).

ECO 1 left these known weaknesses, which release 1.3 removes by building
the function from the RTL again:

- ECO 1's repair put 194 buffers on the wires of the copied cones, where
  release 1.1 carried 133 on the cones that they replace. Most were on the
  copied multiplexer of ``count_value``, whose inputs come from the four
  partitions along the 5.5 mm hub strip (run r12).
- The ECO's cone comparison rested on simulation, decision diagrams and a
  SAT sweep of its own; the equivalence check of the routed ECO top against
  the patched RTL's synthesis was the proof (run r12).
