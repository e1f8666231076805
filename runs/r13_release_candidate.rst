r13: release 1.2 from a clean checkout
=======================================

Commit fbc7229 was cloned with an empty build folder and the locked folder
beside the checkout, and ``make signoff`` ran once, at four threads a step.
It rebuilt both levels of release 1.1, applied ECO 1, signed off the
partition and the ECO top, and ran the ECO's own checks and the project's
checks on the ECO top. It took 104 minutes. The routed DEFs of the
partition, of release 1.1's top and of the ECO top, the ECO's plan and its
report are byte for byte those of run r12, and release 1.1's routed DEFs
those of run r11.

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
   * - counter bench and its stuck-bit case
     - PASS, 65,600 sets, every bit seen rising and falling; the case
       caught
   * - ``make eco-checks``
     - 13 passed, 0 failed (the figures of run r12)
   * - ``make eco-checks-test``
     - 6 passed, 0 failed
   * - last line of bad-input cases
     - stopped at ``worst-paths-test``: 8 of 9 cases caught, the top-SPEF
       case missed
   * - partition, ``--release``
     - SIGNOFF PASS, 30 checks (8 minutes)
   * - ECO top, ``--release``
     - SIGNOFF PASS, 32 checks (25 minutes)

``worst-paths-test`` read the parasitics of release 1.1's top sign-off,
which release 1.2's ``make signoff`` no longer writes, so its case that
feeds the top's SPEF in place of the partition's failed on a missing file
instead of on the wrong one::

  missed: top_spef, exit 1
    | paths error build/signoff/deskew_top/parasitics/slow_1p08V_125C.spef missing or empty

The fault was in the Makefile's list, not in the test. Commit 21ec6d6 runs
the test on the ECO top's sign-off folder, with the other bad-input cases
of the ECO top. On the same build it then caught all 9 cases, and
``identification-test``, which the stopped line had not reached, caught
all 11.

Release bars::

  SIGNOFF PASS deskew_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS deskew_top_eco: 32 passed; not applicable: rebuilt, faults

CI on a fresh clone of commit 4406b84 (21ec6d6 with the ECO's tool note in
a file of its own) with an empty ``HOME`` passed 14 steps in 18 minutes
13 seconds, run beside the top's ``--release`` run.

What is open: ``make signoff`` has not yet run whole from a clean checkout
of 21ec6d6 or a later commit, so release 1.2 is not yet tagged. Every sign-off and every check
that it runs passed on this build. Run r14 is that run, of commit c1b7066.
