Runs
====

Each run that decided something has a short record beside this table. Slack
is at the slow corner (setup) and the worst of both corners (hold), in ns,
from the flow's own report unless the record says sign-off. Area is the
standard-cell area in um2, macros excluded. A dash means the stage did not
produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - `r01 trial synthesis <r01_trial_synthesis.rst>`_
     - partition
     - synthesis
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 346,052 (18,569 cells)
   * - `r01 trial synthesis <r01_trial_synthesis.rst>`_
     - top
     - synthesis
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 273,688 (16,075 cells)
   * - `r02 first placement <r02_first_placement.rst>`_
     - partition
     - global and detailed placement
     - -5.354
     - -123.3
     - -0.505
     - ``-``
     - ``-``
     - 432,803
   * - `r02 first placement <r02_first_placement.rst>`_
     - top
     - global and detailed placement
     - -24.534
     - -3,401.5
     - +0.228
     - ``-``
     - ``-``
     - 357,159
   * - `r03 partition placed timing <r03_partition_placed_timing.rst>`_
     - partition
     - placement and setup repair
     - +0.595
     - 0
     - +0.114
     - ``-``
     - ``-``
     - 451,332
   * - `r04 top placed timing <r04_top_placed_timing.rst>`_
     - top
     - placement and setup repair
     - +0.139
     - 0
     - +0.231
     - ``-``
     - ``-``
     - 364,870
   * - `r05 partition routed <r05_partition_routed_signoff.rst>`_
     - partition
     - routed, GDS, whole sign-off (FAIL: mutants, record)
     - +0.392
     - 0
     - +0.070
     - 0
     - 0
     - 476,750
   * - `r06 top routed <r06_top_routed.rst>`_
     - top
     - routed, GDS (flow's report)
     - +0.004
     - 0
     - +0.063
     - 0
     - 0
     - 392,828
   * - `r07 closure <r07_closure.rst>`_
     - partition
     - routed, GDS, whole sign-off (PASS)
     - +0.361
     - 0
     - +0.083
     - 0
     - 0
     - 479,067
   * - `r07 closure <r07_closure.rst>`_
     - top
     - routed, ECO, GDS, whole sign-off (FAIL: electrical, ir)
     - +0.381
     - 0
     - +0.098
     - 0
     - 0
     - 402,282
   * - `r08 outline and estimates <r08_outline_and_estimates.rst>`_
     - partition
     - routed, GDS, whole sign-off (PASS), sign-off's slack
     - +0.176
     - 0
     - +0.089
     - 0
     - 0
     - 470,947
   * - `r08 outline and estimates <r08_outline_and_estimates.rst>`_
     - top
     - routed, ECO, GDS, whole sign-off (PASS), sign-off's slack
     - +0.513
     - 0
     - +0.070
     - 0
     - 0
     - 404,762
   * - `r09 release <r09_release.rst>`_
     - partition
     - clean build of the release commit, whole and release sign-off (PASS)
     - +0.176
     - 0
     - +0.089
     - 0
     - 0
     - 470,947
   * - `r09 release <r09_release.rst>`_
     - top
     - clean build of the release commit, whole and release sign-off (PASS)
     - +0.513
     - 0
     - +0.070
     - 0
     - 0
     - 404,762
   * - `r10 area recovery <r10_area_recovery.rst>`_
     - partition
     - ten trials of the flow to GDS; the last one's whole sign-off (PASS,
       figures recorded), sign-off's slack
     - +0.324
     - 0
     - +0.092
     - 0
     - 0
     - 469,124
   * - `r10 area recovery <r10_area_recovery.rst>`_
     - top
     - ten trials of the flow to GDS; the last one's whole sign-off (PASS,
       figures recorded), sign-off's slack
     - +0.275
     - 0
     - +0.096
     - 0
     - 0
     - 393,560
   * - `r11 release 1.1 <r11_release.rst>`_
     - partition
     - clean build of the release commit, whole and release sign-off
     - +0.324
     - 0
     - +0.092
     - 0
     - 0
     - 469,124
   * - `r11 release 1.1 <r11_release.rst>`_
     - top
     - clean build of the release commit, whole and release sign-off
     - +0.275
     - 0
     - +0.096
     - 0
     - 0
     - 393,560
   * - `r12 ECO 1 <r12_eco1.rst>`_
     - top
     - ECO 1 on release 1.1's routed top, four builds; the last one's whole
       sign-off (PASS, figures recorded), sign-off's slack
     - +0.272
     - 0
     - +0.070
     - 0
     - 0
     - 397,087
   * - `r13 release 1.2 candidate <r13_release_candidate.rst>`_
     - partition
     - clean build of fbc7229, whole and release sign-off
     - +0.324
     - 0
     - +0.092
     - 0
     - 0
     - 469,124
   * - `r13 release 1.2 candidate <r13_release_candidate.rst>`_
     - top (ECO 1)
     - clean build of fbc7229, whole and release sign-off
     - +0.272
     - 0
     - +0.070
     - 0
     - 0
     - 397,087
   * - `r14 release 1.2 <r14_release_1_2.rst>`_
     - partition
     - clean build of c1b7066, whole and release sign-off
     - +0.324
     - 0
     - +0.092
     - 0
     - 0
     - 469,124
   * - `r14 release 1.2 <r14_release_1_2.rst>`_
     - top (ECO 1)
     - clean build of c1b7066, whole and release sign-off; the cause of the
       90 ps of flat setup slack
     - +0.272
     - 0
     - +0.070
     - 0
     - 0
     - 397,087
   * - `r15 release 1.3 <r15_release_1_3.rst>`_
     - partition
     - clean build of the release commit with spare cells, whole and
       release sign-off
     - +0.053
     - 0
     - +0.090
     - 0
     - 0
     - 483,089
   * - `r15 release 1.3 <r15_release_1_3.rst>`_
     - top
     - clean build of the release commit with spare cells, whole and
       release sign-off
     - +0.127
     - 0
     - +0.083
     - 0
     - 0
     - 413,378
   * - `r16 release 1.3 clean <r16_release_1_3_clean.rst>`_
     - partition
     - clean build, whole make signoff with exit 0, release sign-off
     - +0.053
     - 0
     - +0.090
     - 0
     - 0
     - 483,089
   * - `r16 release 1.3 clean <r16_release_1_3_clean.rst>`_
     - top
     - clean build, whole make signoff with exit 0, release sign-off,
       metal-only trial (top)
     - +0.127
     - 0
     - +0.083
     - 0
     - 0
     - 413,378
   * - `r17 release 1.4 <r17_release_1_4.rst>`_
     - partition
     - the repaired RTL laid out, whole sign-off on the release's build
     - +0.639
     - 0
     - +0.085
     - 0
     - 0
     - 480,889
   * - `r17 release 1.4 <r17_release_1_4.rst>`_
     - top
     - the repaired RTL laid out, whole sign-off on the release's build
     - +0.282
     - 0
     - +0.078
     - 0
     - 0
     - 438,452
   * - `r18 release 1.5 <r18_release_1_5.rst>`_
     - partition
     - clean build, whole make signoff with exit 0; layout byte for byte
       r17's
     - +0.639
     - 0
     - +0.085
     - 0
     - 0
     - 480,889
   * - `r18 release 1.5 <r18_release_1_5.rst>`_
     - top
     - clean build, whole make signoff with exit 0, metal-only trial
     - +0.109
     - 0
     - +0.075
     - 0
     - 0
     - 459,230
   * - `r19 release 1.6 <r19_release_1_6.rst>`_
     - partition
     - clean build, whole make signoff with exit 0; layout byte for byte
       r18's
     - +0.639
     - 0
     - +0.085
     - 0
     - 0
     - 480,889
   * - `r19 release 1.6 <r19_release_1_6.rst>`_
     - top
     - clean build, whole make signoff with exit 0 after two clean runs
       stopped at the flat timing and the reset check, metal-only trial
     - +0.216
     - 0
     - +0.083
     - 0
     - 0
     - 478,713
   * - `r20 release 1.7 <r20_release_1_7.rst>`_
     - partition
     - clean build, whole make signoff; layout byte for byte r19's
     - +0.639
     - 0
     - +0.085
     - 0
     - 0
     - 480,889
   * - `r20 release 1.7 <r20_release_1_7.rst>`_
     - top
     - clean build, whole make signoff, after the working build's flat
       timing found one chain end short; metal-only trial on the working
       build
     - +0.156
     - 0
     - +0.093
     - 0
     - 0
     - 484,508
   * - `r21 release 1.8 <r21_release_1_8.rst>`_
     - partition
     - clean build, make signoff; layout byte for byte r20's
     - +0.639
     - 0
     - +0.085
     - 0
     - 0
     - 480,889
   * - `r21 release 1.8 <r21_release_1_8.rst>`_
     - top
     - clean build, make signoff with SIGNOFF PASS at both levels, its
       last group of own checks not ended; routed DEF equal to the working
       build's; CI's placement fixed after it with the layout unchanged
     - +0.131
     - 0
     - +0.101
     - 0
     - 0
     - 489,155
