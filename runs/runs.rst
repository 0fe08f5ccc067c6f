Runs
====

One row per layout run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C, 5% OCV, 35 ps
setup uncertainty) with ideal clocks until a tree is built. Area is standard-cell area without taps, fill and
macros. Overflow and DRC count are blank where the run stopped before routing.

The RTL was frozen at commit ``25beb7d``, after run 5, with a core of 197.91 µm × 247.32 µm (48,947 µm², 47.02%
starting utilization, aspect 1.25) in a die of 202.23 µm × 251.64 µm (50,889 µm²). Later RTL changes need a reason
from a report, a review or a failing test. Those of runs 7 and 8 came from the review cases DR-13 to DR-21. Until
run 8 the floorplan script recomputed the outline from the synthesized area, which gave a core of
198.126 µm × 247.590 µm (49,054 µm²) in a die of 202.446 µm × 251.910 µm (50,998 µm²) in run 8. From run 9 on
that outline is fixed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC count
     - cells
     - area (µm²)
     - record
   * - 1
     - working tree before ``1a95791``, N = 3
     - placement
     - +97.2
     - 0
     - +18.4
     -
     -
     - 54,236
     - 8,915
     - :doc:`001-sizing`
   * - 2
     - working tree before ``1a95791``, N = 2
     - placement
     - -13.4
     - -13.4
     - +12.6
     -
     -
     - 46,481
     - 7,407
     - :doc:`001-sizing`
   * - 3
     - ``800ec51``
     - placement
     - +97.9
     - 0
     - +21.1
     -
     -
     - 46,609
     - 7,431
     - :doc:`002-trial-placement`
   * - 4
     - working tree before ``25beb7d``
     - full sign-off
     - +102.0
     - 0
     - -76.0 (shift)
     - 4
     - 0
     - 54,850
     - 8,198
     - :doc:`003-first-signoff`
   * - 5
     - ``25beb7d``
     - full sign-off
     - +72.8
     - 0
     - +9.4
     - 1
     - 0
     - 54,095
     - 8,174
     - :doc:`003-first-signoff`
   * - 6
     - ``8bcca89``, clean checkout
     - ``make signoff``
     - +72.8
     - 0
     - +9.4
     - 1
     - 0
     - 54,095
     - 8,174
     - :doc:`004-make-signoff`
   * - 7
     - ``2fd9f81``
     - routing, sign-off up to ``macros``
     - +94.0
     - 0
     - +7.3
     -
     -
     - 55,093
     - 8,256
     - :doc:`005-review-cases`
   * - 8
     - ``0b9e576``
     - full sign-off
     - +158.8
     - 0
     - +9.7
     - 6
     - 0
     - 54,521
     - 8,216
     - :doc:`005-review-cases`
   * - 9
     - working tree before ``39d8f16``
     - routing and ECO; sign-off's ``slack`` and ``electrical``
     - +59.2 (router's extraction)
     - 0
     - +6.0 (router's extraction)
     -
     - 0
     - 48,325
     - not kept
     - :doc:`006-closure`
   * - 10
     - ``7d808f6``, clean checkout
     - ``make signoff``
     - +71.8
     - 0
     - +5.6
     - 4
     - 0
     - 47,927
     - 7,686
     - :doc:`006-closure`
   * - 11
     - ``662fc99``, clean checkout
     - ``make signoff``
     - +63.8
     - 0
     - +4.3
     - 1
     - 0
     - 48,687
     - 7,712
     - :doc:`006-closure`
   * - 12
     - ``a52e0e5``, run 11's checkout
     - ``signoff run --release``
     - +63.8
     - 0
     - +4.3
     - 1
     - 0
     - 48,687
     - 7,712
     - :doc:`006-closure`
   * - 13
     - ``be9dd0e``, clean checkout
     - ``make signoff``
     - +63.8
     - 0
     - +4.3
     - 1
     - 0
     - 48,687
     - 7,712
     - :doc:`007-release-1.0.1`
   * - 14
     - ``be9dd0e``, run 13's checkout
     - ``signoff run --release``
     - +63.8
     - 0
     - +4.3
     - 1
     - 0
     - 48,687
     - 7,712
     - :doc:`007-release-1.0.1`
   * - 15
     - ``47c7056``, the working checkout
     - ``signoff run --only mutants`` (sign-off 1.6d)
     -
     -
     -
     -
     -
     -
     -
     - :doc:`008-release-1.0.1`
   * - 16
     - ``e2ebbc4``, clean checkout
     - ``make signoff``
     - +63.8
     - 0
     - +4.3
     - 1
     - 0
     - 48,687
     - 7,712
     - :doc:`008-release-1.0.1`
   * - 17
     - ``e2ebbc4``, run 16's checkout
     - ``signoff run --release``
     - +63.8
     - 0
     - +4.3
     - 1
     - 0
     - 48,687
     - 7,712
     - :doc:`008-release-1.0.1`
   * - 18
     - ``2baf326`` with the pin table, 1 GHz
     - global route
     - +30.0
     - 0
     - -9.5
     - 10
     -
     - 48,235
     - 7,701
     - :doc:`009-speed-grade`
   * - 19
     - working tree before ``4d66c1e``, 1 GHz
     - placement
     - -108.5
     -
     -
     -
     -
     - 53,747
     -
     - :doc:`009-speed-grade`
   * - 20
     - working tree before ``4d66c1e``, 1 GHz
     - placement
     - -513.2
     -
     -
     -
     -
     - 49,244
     -
     - :doc:`009-speed-grade`
   * - 21
     - working tree before ``4d66c1e``, 1 GHz
     - placement
     - -182.4
     -
     - +7.9
     -
     -
     - 48,378
     -
     - :doc:`009-speed-grade`
   * - 22
     - working tree before ``4d66c1e``, 1 GHz
     - global route, stopped
     - -897.6
     -
     -
     - about 14,700
     -
     - 52,175
     -
     - :doc:`009-speed-grade`
   * - 23
     - working tree before ``4d66c1e``, 1 GHz
     - placement
     - -432.5
     -
     - +5.8
     -
     -
     - 49,009
     -
     - :doc:`009-speed-grade`
   * - 24
     - working tree before ``4d66c1e``, 1 GHz
     - global route
     - -701.3
     -
     -
     - 8,143
     -
     - 49,647
     -
     - :doc:`009-speed-grade`
   * - 25
     - ``e98b25c``, 1 GHz
     - sign-off without lock, coverage and mutants; DRC and gate simulation stopped
     - +83.9
     - 0
     - +4.5
     - 441
     - 0
     - 48,918
     - 7,752
     - :doc:`009-speed-grade`
   * - 26
     - ``e98b25c``, 850 MHz
     - the same
     - +149.3
     - 0
     - +6.1
     - 1,049
     - 0
     - 48,267
     - 7,724
     - :doc:`009-speed-grade`
   * - 27
     - ``9a6eda3``, 1 GHz
     - sign-off's power, drop and slack; layout and clock checks
     - +116.8
     - 0
     - +5.1
     - 1,054
     - 0
     - 48,856
     - 7,790
     - :doc:`009-speed-grade`
   * - 28
     - ``9a6eda3``, 850 MHz
     - the same
     - +120.0
     - 0
     - +5.4
     - 1,288
     - 0
     - 48,237
     - 7,727
     - :doc:`009-speed-grade`
   * - 29
     - ``9a6eda3``, clean checkout, 850 MHz
     - ``make signoff``
     - +120.0
     - 0
     - +5.4
     - 1,288
     - 0
     - 48,237
     - 7,727
     - :doc:`010-release-1.1`
   * - 30
     - ``9a6eda3``, the same checkout, 1 GHz
     - ``make signoff GRADE=1ghz``
     - +116.8
     - 0
     - +5.1
     - 1,054
     - 0
     - 48,856
     - 7,790
     - :doc:`010-release-1.1`
   * - 31
     - ``9a6eda3``, the same checkout, 850 MHz
     - ``signoff run --release``
     - +120.0
     - 0
     - +5.4
     - 1,288
     - 0
     - 48,237
     - 7,727
     - :doc:`010-release-1.1`
   * - 32
     - ``9a6eda3``, the same checkout, 1 GHz
     - ``signoff run --release``
     - +116.8
     - 0
     - +5.1
     - 1,054
     - 0
     - 48,856
     - 7,790
     - :doc:`010-release-1.1`
   * - 33
     - release 1.1's placements, release 1.0.1's clock stage, 850 MHz
     - finish
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`011-release-1.2`
   * - 34
     - release 1.1's placements, inverters moved, both grades
     - finish
     - +97.2, +70.1 (flow)
     - 0
     - +6.1, +6.8 (flow)
     - 
     - 0
     - 48,206, 48,865
     - 
     - :doc:`011-release-1.2`
   * - 35
     - release 1.1's placements, inverters and extraction estimates, both grades
     - finish
     - +127.8, +71.5 (flow)
     - 0
     - +9.3, +7.1 (flow)
     - 
     - 0
     - 48,504, 48,724
     - 
     - :doc:`011-release-1.2`
   * - 36
     - working tree after ``de5c166``, 850 MHz, four spare-cell trials
     - placement
     - 
     - 
     - 
     - 
     - 
     - 49,238 to 49,470
     - 7,729 to 7,748
     - :doc:`011-release-1.2`
   * - 37
     - trial d of run 36, 850 MHz
     - ``make early``
     - 
     - 
     - 
     - 
     - 
     - 49,470
     - 7,748
     - :doc:`011-release-1.2`
   * - 38
     - ``0b30b94``'s placement, 1 GHz, layer values for the clock stage's repair
     - finish
     - +72.9 (flow)
     - 0
     - +5.6 (flow)
     - 
     - 0
     - 50,585
     - 
     - :doc:`011-release-1.2`
   * - 39
     - ``0b30b94``, clean checkout, 850 MHz
     - ``make signoff`` (stopped in the checks)
     - +133.4
     - 0
     - +5.7
     - 1,493
     - 0
     - 50,428
     - 7,930
     - :doc:`011-release-1.2`
   * - 40
     - ``0b30b94``, the same checkout, 1 GHz
     - ``make signoff GRADE=1ghz`` (stopped)
     - +83.9
     - 0
     - +7.4
     - 1,189
     - 0
     - 51,875
     - 8,055
     - :doc:`011-release-1.2`
   * - 41
     - ``bcfa5e3``, clean checkout, 850 MHz
     - ``make signoff`` (stopped in the checks)
     - +133.4
     - 0
     - +5.7
     - 1,493
     - 0
     - 50,428
     - 7,930
     - :doc:`011-release-1.2`
   * - 42
     - ``bcfa5e3``, the same checkout, 1 GHz
     - ``make signoff GRADE=1ghz`` (stopped)
     - +83.9
     - 0
     - +7.4
     - 1,189
     - 0
     - 51,875
     - 8,055
     - :doc:`011-release-1.2`
   * - 43
     - ``d9c49c9``, clean checkout, 850 MHz
     - ``make signoff``
     - +133.4
     - 0
     - +5.7
     - 1,493
     - 0
     - 50,428
     - 7,930
     - :doc:`011-release-1.2`
   * - 44
     - ``d9c49c9``, the same checkout, 1 GHz
     - ``make signoff GRADE=1ghz``
     - +83.9
     - 0
     - +7.4
     - 1,189
     - 0
     - 51,875
     - 8,055
     - :doc:`011-release-1.2`
   * - 45
     - ``d9c49c9``, the same checkout, 850 MHz
     - ``signoff run --release``
     - +133.4
     - 0
     - +5.7
     - 1,493
     - 0
     - 50,428
     - 7,930
     - :doc:`011-release-1.2`
   * - 46
     - ``d9c49c9``, the same checkout, 1 GHz
     - ``signoff run --release``
     - +83.9
     - 0
     - +7.4
     - 1,189
     - 0
     - 51,875
     - 8,055
     - :doc:`011-release-1.2`
   * - 47
     - runs 39 and 42's layouts with the ECO stage of ``a1c0e14``
     - ECO stage, part of sign-off
     - +133.4 (850 MHz)
     - 0
     - +5.7 (850 MHz)
     - 
     - 0
     - 50,428, 51,875
     - 
     - :doc:`011-release-1.2`
   * - 48
     - ``eco/run_to_limit.tcl`` of ``d98d723`` in three variants, on a copy of the 850 MHz release 1.2 database
     - ECO stage trials (B stopped)
     - +112.4 (flow, A)
     - 0
     - +5.9 (flow, A)
     - 
     - 0 (A, C)
     - 50,428
     - 
     - :doc:`012-release-1.2.1`
   * - 49
     - ``defe5d2``, clean checkout, 850 MHz
     - ``make signoff``, base and ECO levels
     - +133.4
     - 0
     - +5.7
     - 1,493
     - 0
     - 50,428
     - 7,930
     - :doc:`012-release-1.2.1`
   * - 50
     - ``defe5d2``, the same checkout, 1 GHz
     - ``make signoff GRADE=1ghz``, base and ECO levels
     - +83.9
     - 0
     - +7.4
     - 1,189
     - 0
     - 51,875
     - 8,055
     - :doc:`012-release-1.2.1`
   * - 51
     - ``defe5d2``, the same checkout, ``corsica_ldpc``
     - ``signoff run --release``
     - +133.4
     - 0
     - +5.7
     - 1,493
     - 0
     - 50,428
     - 7,930
     - :doc:`012-release-1.2.1`
   * - 52
     - ``defe5d2``, the same checkout, ``corsica_ldpc_eco1``
     - ``signoff run --release``
     - +133.4
     - 0
     - +5.7
     - 
     - 0
     - 50,428
     - 7,930
     - :doc:`012-release-1.2.1`
   * - 53
     - ``defe5d2``, the same checkout, ``corsica_ldpc_1ghz``
     - ``signoff run --release``
     - +83.9
     - 0
     - +7.4
     - 1,189
     - 0
     - 51,875
     - 8,055
     - :doc:`012-release-1.2.1`
   * - 54
     - ``defe5d2``, the same checkout, ``corsica_ldpc_1ghz_eco1``
     - ``signoff run --release``
     - +83.9
     - 0
     - +7.4
     - 
     - 0
     - 51,875
     - 8,055
     - :doc:`012-release-1.2.1`
   * - 55
     - scratch-design ECO stage of the working tree before ``3449010`` in five variants, then as released, on copies of both grades' release 1.2 databases
     - ECO stage trials
     - +112.4 (flow, 850 MHz)
     - 0
     - +5.9 (flow)
     - 
     - 0
     - 50,428 and 51,875
     - 
     - :doc:`013-release-1.2.2`
   * - 56
     - ``59eda88``, clean checkout, 850 MHz
     - ``make signoff``, base and ECO levels
     - +133.4
     - 0
     - +5.7
     - 1,493
     - 0
     - 50,428
     - 7,930
     - :doc:`013-release-1.2.2`
   * - 57
     - ``59eda88``, the same checkout, 1 GHz
     - ``make signoff GRADE=1ghz``, base and ECO levels
     - +83.9
     - 0
     - +7.4
     - 1,189
     - 0
     - 51,875
     - 8,055
     - :doc:`013-release-1.2.2`
   * - 58
     - ``59eda88``, the same checkout, ``corsica_ldpc``
     - ``signoff run --release``
     - +133.4
     - 0
     - +5.7
     - 1,493
     - 0
     - 50,428
     - 7,930
     - :doc:`013-release-1.2.2`
   * - 59
     - ``59eda88``, the same checkout, ``corsica_ldpc_eco1``
     - ``signoff run --release``
     - +133.4
     - 0
     - +5.7
     - 
     - 0
     - 50,428
     - 7,930
     - :doc:`013-release-1.2.2`
   * - 60
     - ``59eda88``, the same checkout, ``corsica_ldpc_1ghz``
     - ``signoff run --release``
     - +83.9
     - 0
     - +7.4
     - 1,189
     - 0
     - 51,875
     - 8,055
     - :doc:`013-release-1.2.2`
   * - 61
     - ``59eda88``, the same checkout, ``corsica_ldpc_1ghz_eco1``
     - ``signoff run --release``
     - +83.9
     - 0
     - +7.4
     - 
     - 0
     - 51,875
     - 8,055
     - :doc:`013-release-1.2.2`
   * - 62
     - working tree before ``496688b``, ``corsica_ldpc_compact``
     - sign-off, SIGNOFF FAIL (``port_buffers``)
     - +187.6
     - 0
     - +5.6
     - 1,035
     - 0
     - 49,852 (flow)
     - 7,916
     - :doc:`014-release-1.3`
   * - 63
     - the same, with the ECO stage's input buffer
     - sign-off, SIGNOFF FAIL (``record`` only)
     - +187.6
     - 0
     - +5.6
     - 1,035
     - 0
     - 49,852 (flow)
     - 7,916
     - :doc:`014-release-1.3`
   * - 64
     - working tree of ``ef78246``, ``corsica_ldpc_compact``
     - ``make GRADE=compact signoff``, SIGNOFF PASS
     - +127.3
     - 0
     - +7.0
     - 1,131
     - 0
     - 50,199
     - 7,885
     - :doc:`014-release-1.3`
   * - 65
     - ``ef78246``, clean checkout, ``corsica_ldpc`` and ``_eco1``
     - ``make signoff``, base and ECO
     - +133.4
     - 0
     - +5.7
     - 1,493
     - 0
     - 50,428
     - 7,930
     - :doc:`014-release-1.3`
   * - 66
     - ``ef78246``, the same checkout, ``corsica_ldpc_1ghz`` and ``_eco1``
     - ``make signoff GRADE=1ghz``, base and ECO
     - +83.9
     - 0
     - +7.4
     - 1,189
     - 0
     - 51,875
     - 8,055
     - :doc:`014-release-1.3`
   * - 67
     - ``ef78246``, the same checkout, ``corsica_ldpc_compact``
     - ``make signoff GRADE=compact``
     - +127.3
     - 0
     - +7.0
     - 1,131
     - 0
     - 50,199
     - 7,885
     - :doc:`014-release-1.3`
   * - 68
     - ``ef78246``, the same checkout, ``corsica_ldpc``
     - ``signoff run --release``
     - +133.4
     - 0
     - +5.7
     - 1,493
     - 0
     - 50,428
     - 7,930
     - :doc:`014-release-1.3`
   * - 69
     - ``ef78246``, the same checkout, ``corsica_ldpc_eco1``
     - ``signoff run --release``
     - +133.4
     - 0
     - +5.7
     - 
     - 0
     - 50,428
     - 7,930
     - :doc:`014-release-1.3`
   * - 70
     - ``ef78246``, the same checkout, ``corsica_ldpc_1ghz``
     - ``signoff run --release``
     - +83.9
     - 0
     - +7.4
     - 1,189
     - 0
     - 51,875
     - 8,055
     - :doc:`014-release-1.3`
   * - 71
     - ``ef78246``, the same checkout, ``corsica_ldpc_1ghz_eco1``
     - ``signoff run --release``
     - +83.9
     - 0
     - +7.4
     - 
     - 0
     - 51,875
     - 8,055
     - :doc:`014-release-1.3`
   * - 72
     - ``ef78246``, the same checkout, ``corsica_ldpc_compact``
     - ``signoff run --release``
     - +127.3
     - 0
     - +7.0
     - 1,131
     - 0
     - 50,199
     - 7,885
     - :doc:`014-release-1.3`
   * - 73
     - working tree after ``015fae0``, 850 MHz (1 GHz and compact in the record)
     - routed; sign-off's timing, power and ``ir`` checks (``ir`` 13.53%)
     - +121.7
     - 0
     - +5.8
     - 2,949
     - 0
     - -
     - 8,383
     - :doc:`015-release-1.4`
   * - 74
     - working tree of ``9526ebd``, 850 MHz (1 GHz and compact in the record)
     - routed; sign-off ``slack``, ``power`` and ``ir``
     - +66.7
     - 0
     - +5.1
     - 2,012
     - 0
     - 52,327
     - -
     - :doc:`015-release-1.4`
   * - 75
     - working tree of ``8131b1f``, 850 MHz and 1 GHz
     - routed (flow slack)
     - +91.8
     - 0
     - +6.9
     - 1,640
     - 0
     - 51,563
     - -
     - :doc:`015-release-1.4`
   * - 76
     - ``f3a2b46``, clean checkout, ``corsica_ldpc``
     - ``make signoff``, SIGNOFF OPEN (``ir``); the ECO stage stopped
     - +114.2
     - 0
     - +1.0
     - 1,640
     - 0
     - 52,216
     - 8,289
     - :doc:`015-release-1.4`
   * - 77
     - ``f3a2b46``, the same checkout, ``corsica_ldpc_1ghz``
     - ``make signoff GRADE=1ghz``, sign-off killed for memory, then SIGNOFF OPEN (``ir``); the ECO stage stopped
     - +92.0
     - 0
     - +5.1
     - 1,234
     - 0
     - 52,377
     - 8,306
     - :doc:`015-release-1.4`
   * - 78
     - ``f3a2b46``, the same checkout, ``corsica_ldpc_compact`` (checks and views again at ``5f110f0``)
     - ``make signoff GRADE=compact``, SIGNOFF OPEN (``ir``)
     - +133.8
     - 0
     - +6.2
     - 1,218
     - 0
     - 52,643
     - 8,288
     - :doc:`015-release-1.4`
   * - 79
     - working tree of ``7b11b39``, 850 MHz and 1 GHz
     - routed (flow slack), ECO stage
     - +81.5
     - 0
     - +5.4
     - 1,911
     - 0
     - 52,594
     - -
     - :doc:`015-release-1.4`
   * - 80
     - ``7b11b39``, clean checkout, ``corsica_ldpc`` and ``_eco1``
     - ``make signoff``, base and ECO, SIGNOFF OPEN (``ir``)
     - +99.3
     - 0
     - +5.1
     - 1,911
     - 0
     - 53,087
     - 8,372
     - :doc:`015-release-1.4`
   * - 81
     - ``7b11b39``, the same checkout, ``corsica_ldpc_1ghz`` and ``_eco1``
     - ``make signoff GRADE=1ghz``, base and ECO, SIGNOFF OPEN (``ir``)
     - +94.9
     - 0
     - +5.9
     - 1,228
     - 0
     - 52,069
     - 8,311
     - :doc:`015-release-1.4`

Runs 11, 13 and 16 give the same layout and figures, since the flow repeats exactly and nothing that it reads
changed between them, and so do runs 28, 29 and 31 (850 MHz) and runs 27, 30 and 32 (1 GHz).

From run 18 on, rows name the speed grade. Runs 19 to 24 are trials of the data-flow floorplan, in a build
folder of their own, and give slack at the stage reached. Runs 25 to 28 give sign-off's slack (SS setup,
FF hold); the overflow is that left on the global routes, which detailed routing cleared.

Runs 39 to 46 give the same layouts and figures, since their final DEFs are equal byte for byte, and so do the
base levels of runs 49 to 54 (release 1.2.1 rebuilds release 1.2's DEFs byte for byte). The ECO levels' rows (52,
54) give sign-off's figures of the ECO'd layout, which has no global route of its own. The same holds for runs 56 to 61 of release
1.2.2 (ECO levels 59 and 61), and for runs 65 to 71 of release 1.3, which rebuild release 1.2.2's DEFs byte for byte.
Runs 62 to 64 are trials of the compact derivative in a working build; run 62's cells are the flow's after
routing, since its sign-off failed before they were recorded. Run 55's figures are the flow's, on the trials' ECO'd databases, and its DRC count
is the write-back's on the stage as released. Run 48's figures are the
flow's, on the trials' ECO'd databases, and trial B was stopped in detailed routing. Runs 33 to 35
and 38 give the flow's own slack after its ECO stage, since sign-off was not run on them. Run 47's figures are
those of its base layouts, which the ECO left as they were in the flow's timing.

Releases
--------

A release is a commit, judged by ``make signoff`` from a clean checkout and then by
``signoff run signoff/corsica_ldpc.toml --release`` on the same checkout, for each speed grade from release 1.1
on, and for each ECO level from release 1.2.1 on. The repository carries no tags, so
this table is the record.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - runs
     - verdict
     - what stays open
     - record
   * - 1.0
     - ``a52e0e5``
     - 11 (on ``662fc99``, the same files but for documents), 12
     - ``make signoff`` SIGNOFF OPEN, release SIGNOFF FAIL
     - the mutant draw over all modules, 25 of 30 against 26
     - :doc:`006-closure`
   * - 1.0.1 candidate
     - ``be9dd0e``
     - 13, 14
     - ``make signoff`` SIGNOFF OPEN, release SIGNOFF FAIL
     - the mutant draw, whose check cannot decide its five survivors; the front-end proof of mutant 16; not
       released
     - :doc:`007-release-1.0.1`
   * - 1.0.1
     - ``e2ebbc4``
     - 16, 17
     - ``make signoff`` SIGNOFF OPEN, release SIGNOFF FAIL
     - the mutant draw, whose check cannot decide its five survivors (each proved by ``make mutant-proofs``)
     - :doc:`008-release-1.0.1`
   * - 1.1
     - ``6057540``
     - 29, 30, 31 and 32, on a clean checkout of ``9a6eda3``, whose files are those of the release but for
       documents, the recorded figures that those runs wrote and one Makefile line that only ``make
       equivalence`` reads
     - ``make signoff`` SIGNOFF OPEN for both grades, release SIGNOFF FAIL for both
     - the mutant draw in both grades, whose check cannot decide its five survivors (each proved by ``make
       mutant-proofs``); the 1 GHz one-iteration probes of the irregular codes under 6.5 edges per cycle
     - :doc:`010-release-1.1`
   * - 1.2
     - ``d9c49c9``
     - 43, 44, 45 and 46, on one clean checkout of the release commit
     - ``make signoff`` SIGNOFF PASS for both grades, release SIGNOFF PASS
     - the 1 GHz one-iteration probes of the irregular codes under 6.5 edges per cycle
     - :doc:`011-release-1.2`
   * - 1.2.1
     - ``defe5d2``
     - 49, 50, 51, 52, 53 and 54, on one clean checkout of the release commit, for the base and ECO levels of
       both grades
     - ``make signoff`` SIGNOFF PASS for all four levels, release SIGNOFF PASS for all four
     - every metal and via mask changes (DR-50); the 1 GHz one-iteration probes of the irregular codes under 6.5
       edges per cycle
     - :doc:`012-release-1.2.1`
   * - 1.2.2
     - ``59eda88``
     - 56, 57, 58, 59, 60 and 61, on one clean checkout of the release commit, for the base and ECO levels of
       both grades
     - ``make signoff`` SIGNOFF PASS for all four levels, release SIGNOFF PASS for all four
     - the stage's fallback drops a whole spare group and chooses by straight distance (DR-56); setup through the
       changed nets up to 35.1 ps lower than release 1.2.1's (DR-57); the 1 GHz one-iteration probes of the
       irregular codes under 6.5 edges per cycle
     - :doc:`013-release-1.2.2`
   * - 1.3
     - ``ef78246``
     - 65 to 72, on one clean checkout of the release commit, for all five levels
     - ``make signoff`` SIGNOFF PASS for all five levels, release SIGNOFF PASS for all five
     - the derivative's SoC grid must be checked for its 13 strap pairs (DR-63); M6 overflow at global route
       cleared by detailed routing (DR-68); DR-56, DR-57 and the 1 GHz one-iteration probes, as in release 1.2.2
     - :doc:`014-release-1.3`
   * - 1.4
     - ``6fc4c0c``
     - 80 and 81 on one clean checkout of ``7b11b39``, and 78 for the derivative, whose inputs the later commits
       leave unchanged; sign-off's bench, coverage and mutant checks again after ``aa7a9ed``, whose longer
       ``reset_repeat`` no layout reads, and ``eco-boxed-spares`` again after ``6fc4c0c``
     - ``make signoff`` SIGNOFF OPEN for all five levels, on the static drop fed at the strap ends; not signed off
     - static drop 11.6% to 15.9% against 3%; the 1 GHz 33/25 probe at 6.481; the derivative's 47.3% outside
       its macros; thin hold; DR-56, DR-73 and DR-75
     - :doc:`015-release-1.4`
