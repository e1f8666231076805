r14: release 1.2
================

Commit c1b7066 was cloned with an empty build folder (a link to a cache
folder) and the locked folder beside the checkout, on a newly set-up
machine, and ``make signoff`` ran once, at four threads a step. It rebuilt
both levels of release 1.1, applied ECO 1, signed off the partition and the
ECO top, and ran the ECO's own checks, the project's checks on the ECO top
and every bad-input case. It ended with exit 0 after 2 hours 28 minutes
(104 minutes in run r13); the ECO top's ``drc`` step alone took 78 minutes
(4,659 s) on this machine, most of it in two of the kit's extra rule sets
on one core each, which ``--release`` leaves out at this size. The
``--release`` runs followed on the same build. Release 1.2 is this commit.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition, whole sign-off
     - SIGNOFF PASS, 30 checks, lock and record among them
   * - ECO top, whole sign-off
     - SIGNOFF PASS, 32 checks, frozen, goals, lock and record among them
   * - ECO equivalence (routed ECO top against the patched synthesis)
     - EQUIVALENT
   * - frozen exceptions written again from the ECO
     - equal to the committed file
   * - counter bench and its bad-input cases
     - PASS, 65,600 sets, every bit seen rising and falling; 4 of 4 cases
       caught
   * - ``make eco-checks``
     - 13 passed, 0 failed
   * - ``make eco-checks-test``
     - 7 passed, 0 failed
   * - last line of bad-input cases, ``worst-paths-test`` and
       ``identification-test`` among them
     - every test passed (``worst-paths-test`` 9 of 9,
       ``identification-test`` 11 of 11)
   * - ``make signoff``
     - exit 0
   * - partition, ``--release``
     - SIGNOFF PASS, 30 checks (17 minutes)
   * - ECO top, ``--release``
     - SIGNOFF PASS, 32 checks (33 minutes)

Every figure that sign-off records (``runs/signoff.csv``) came out equal
to run r12's at both levels, and so did the ECO's own: cells added 423,
removed 248, resized 0, moved 0, nets rerouted 1,867; top setup +0.272 ns,
hold +0.070 ns, slew 2.446 ns, load 278.7 fF, drop 0.387% and 0.449%,
80.83 mW; flat timing +0.134 ns and +0.070 ns; chains 426 to 434; BIST
5,308 and 5,153 cycles; hold buffers 1.15%; shift drop at 1.25 times 0.506%
and 0.566%; mutants 26 of 30 and 16 of 20; coverage 99.1% and 96.0%. The top
bench's eleven runs took 34.7 s of simulation in the ECO top's sign-off. The
layouts of run r13 were not kept, so they could not be compared byte for
byte. For later runs, the SHA-256 of this run's routed DEFs and of the
ECO's plan::

  86e821a16b5a030dab03be153cd6459b8c367c0da6566208bad765e35ad54c02  deskew_partition_routed.def
  3e4302914e8bc8ed3ce1ed1aa13c210429a0a2bebd72199476b76d3fbbc6d2a6  deskew_top_routed.def (release 1.1)
  703e339e6bb2fd8b748bab546d4c17dba1df39ebe5a539904acb74a5e445abaa  deskew_top_routed.def (ECO top)
  f5038c83c3ce1a798cb8f6a0879c6d9c98acbbc1333dcef3dc9f34583965a625  plan.json (ECO)

Release bars::

  SIGNOFF PASS deskew_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS deskew_top_eco: 32 passed; not applicable: rebuilt, faults

CI on a fresh clone of commit c1b7066 with an empty ``HOME`` passed 14
steps in 17 minutes 6 seconds, run beside this ``make signoff``.

The 90 ps of flat setup slack
-----------------------------

Runs r12 and r13 left open why the worst flat setup path lost 90 ps with
the ECO. It is the path from ``u_partition_2``'s chain-end lockup latch
through the partition's output buffer and two inverters of the top to the
capture flop ``scan_end_15``, timed in the functional mode; it is also the
ECO top's worst path in its own sign-off (+0.272 ns, with the partition as
a timing view). Its cells and their places are release 1.1's, and the
lengths of its three nets are within 2 um of release 1.1's (1,200 and
1,453 um across the hub strip).

To compare the two tops on equal terms, release 1.1's top was extracted by
sign-off alone on this build (``signoff run signoff/deskew_top.toml -D
impl=build/impl --only parasitics``, by hand) and both tops were timed flat
in the functional mode at the slow corner with ``scripts/flat_timing.sh``
(``FLAT_MODES=func FLAT_CORNERS=slow``, each top's sign-off SPEF):

.. list-table::
   :header-rows: 1

   * - Stage of the path
     - Release 1.1 (ns)
     - ECO top (ns)
   * - lockup latch to Q
     - 0.454
     - 0.454
   * - partition output buffer (load 0.160 and 0.165 pF)
     - 0.850
     - 0.870
   * - first inverter of the top (load 0.338 and 0.351 pF)
     - 1.245
     - 1.288
   * - second inverter (load 0.325 and 0.346 pF)
     - 0.556
     - 0.582
   * - wire to ``scan_end_15``
     - 0.151
     - 0.165
   * - capture clock, less setup time
     - 10.134
     - 10.146
   * - slack
     - +0.224
     - +0.134

``scripts/spef_coupling.py`` splits each net's extracted capacitance into
grounded and coupling parts and lists the neighbours whose coupling changed
(sign-off's SPEF at the slow corner, whose unit is 1.12 pF)::

  net _00573_ (partition output): total 0.0704 -> 0.0747, coupling 0.0388 -> 0.0462
  net net4478 (first inverter):   total 0.2660 -> 0.2773, coupling 0.1746 -> 0.1943
  net net4479 (second inverter):  total 0.2891 -> 0.3073, coupling 0.1558 -> 0.1906
    largest new neighbours: eco_net_185 +0.0125, eco_net_160 +0.0111,
    eco_net_307 +0.0085, net6604 +0.0147, net6580 +0.0099, net6594 +0.0068

``eco_net_*`` are the nets of the copied cones and ``net6575`` and above
the nets of the ECO's repair buffers (release 1.1's top ends at
``net6574``). The ECO's new wires along the hub strip took tracks beside
these three long nets, where release 1.1 had other nets further off or
none, so their coupling rose by 8 to 39 fF and their grounded part fell a
little. The path's three drivers then take 20, 43 and 26 ps longer, the wire
14 ps; the later capture clock (+19 ps) and setup (+7 ps) give back 12 ps.
That is the 90 ps. Nothing else of the path changed.

The flat timing runs in the layout tool's timer. OpenSTA on the same
netlists and parasitics reads this path with 95 and 96 ps more slack in both tops
(+0.319 ns and +0.230 ns); both read the same wire capacitance, so the
difference lies in their delay calculation. The check keeps the layout
tool's, the lower, figure.

The kit's antenna deck, made stricter as in run r12 so that a driver that
only a higher metal joins counts for nothing, ran by hand with KLayout on
this run's ECO top GDS: its 32 rule categories gave 0 markers, in 35
minutes.
