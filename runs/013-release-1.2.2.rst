Runs 55 to 61: the stepping on seven masks (release 1.2.2)
==========================================================

Release 1.2.2 is release 1.2.1's metal-only ECO (the run-to-limit mode, :doc:`012-release-1.2.1`) with V4, M5,
V5, M6, V6 and M7 exactly as the base drew them, so that the stepping needs the lower seven masks alone (V1, M1,
V2, M2, V3, M3, M4). The locked limits of both ECO levels hold those six layers under ``[frozen]``, so that
sign-off's ``frozen`` check judges them. The method is in :doc:`../doc/flow`, section *Metal-only ECO*. This record
covers the trials that led to it (run 55), ``make signoff`` of all four levels on one clean checkout (runs 56 and
57) and the release runs (58 to 61).

Run 55: trials of the stage
---------------------------

Each trial started from the release 1.2 database of the grade, rebuilt byte for byte by release 1.2.1's checkout
(final DEF SHA-256 ``6325a8af...`` at 850 MHz, ``0e96c0f7...`` at 1 GHz), in a scratch folder, with the router at
its fixed thread count of 8. ``scripts/eco_layers.py`` compared each result with the base shape by shape.

1. In place, with the changed nets given the range M2 to M4 (the router's per-net layer setting) and the wires of
   the changed nets that reach above M4 kept, on the whole block (850 MHz). The router took the range as binding
   for the whole net: it tore up the kept nets' wires on M5 to M7 and routed them again on M2 to M4, and it moved
   four neighbours, two of them up to M7. 29 nets changed, and V4 to M7 changed with them (shapes on V4 24, M5
   60, V5 8, M6 31, V6 12, M7 18). A second try with every other net under ``dont_touch`` gave the same result
   shape for shape. The range and ``dont_touch`` do not hold a routed block either.
2. The scratch design, first form: every other net as special wiring, the changed nets with their kept wires and
   their V4 vias standing as M4 pads in their own wiring, the router's top layer at M4 (850 MHz). The router
   routed the branches in 139 s but left one short on M4 against bank 3's macro: ``_02737_``, whose route runs
   on M6 and M7 between its two pieces, came to the router as two pieces of one net, and the router tried to join
   them on M4 across the macro. From then on, where the route above M4 joins pieces that are apart below it, the
   router gets only the piece nearest each new pin, and the others are held.
3. Second form: the pieces split as above. The router routed without a violation in 7 s, but it took away the
   wire to a pad of ``_02737_`` (the pad is no pin, so the router saw a dead end), and the splice refused the
   result: "the landing pad at (86556, 73548) is left without wire on M4".
4. Third form: each landing pad a pin of its piece. Both grades routed clean, and after the splice V4 to M7 were
   unchanged (25 nets at each grade, no neighbour moved). Reading the result back, the wiring check found six dead
   ends: the router had met four pads away from their centres (a wire ending 11 nm beside the via's point). The
   splice now joins each pad's centre to the new wiring inside the pad's own metal.
5. With the spares chosen by the sum of the distances in x and y instead of as the crow flies, the 1 GHz stage
   took spares of group 35 in place of group 25 and the write-back found a joint fault at a pad of the reset net,
   where the router had folded a 3 nm wire into a patch. The join now splits a wire that crosses a pad's centre,
   takes back an end beyond it, or adds a wire from the nearest point; that design then passed too. The release
   keeps release 1.2.1's choice of spares, as the crow flies.
6. The stage as released (``eco/stage.sh``), on both grades, twice, in different folders: the same ECO'd DEF byte
   for byte (850 MHz ``2c80c1b6d68f5ecd...``, 1 GHz ``cdf283ecd8276e14...``), in 57 s each. Sign-off's ``frozen``
   check on the 850 MHz result (``--only frozen``): 9 of 9 items pass, the six held layers 0 changes each, cells
   added, removed, resized and moved 0, nets rerouted 25. A whole sign-off of the 850 MHz ECO level on that result
   (``signoff run signoff/corsica_ldpc_eco1.toml``, in the working build): SIGNOFF PASS, 30 checks passed.
7. The fallback, ``make eco-boxed-spares``, with M2 to M4 barred over the cells of group 28 in the scratch
   design: at 850 MHz the first try left violations on nets of groups 28 and 29 (35 in this trial; 52 when ``make signoff`` ran the same target in run 56), the second one on a net of
   group 35, and the third routed clean with groups 27, 38, 21, 24 and 47; at 1 GHz the second try routed clean.
   V4 to M7 stayed unchanged in both. ``make eco-stage-bad`` refused a changed net with a wire on M5 at the
   splice and a result with an open at the write-back, in both grades.

Runs 56 and 57: ``make signoff`` on the release candidate
---------------------------------------------------------

The candidate for release 1.2.2 is commit ``59eda88``. ``make signoff`` ran for each grade side by side on one
clean clone of it, with ``build/`` a link to an empty folder, from 10:07 to 12:30 (850 MHz, run 56) and to 12:19
(1 GHz, run 57) on 2026-12-22; both exited 0.

The rebuilt bases are release 1.2's::

    build/flow/6_final.def        6325a8af9f9e2a68191ba79e8ffe089cea787497b48b13c5b1832434c7177793  as release 1.2
    build/1ghz/flow/6_final.def   0e96c0f7ea2e85a81b7d41371e6c9b6adb5c31396ccf207e3ad45328bff96cb2  as release 1.2
    build/flow/6_final.gds        63a0e53cc305c75c... without dates, 10,055,540 records, as release 1.2
    build/1ghz/flow/6_final.gds   92811017bd369151... without dates, 10,368,325 records, as release 1.2

(the GDS digests by ``scripts/gds_digest.py``, which leaves out the date stamps). Sign-off and the project's checks:

======================================  ==============================================  ==============================================
check                                   850 MHz (run 56)                                1 GHz (run 57)
======================================  ==============================================  ==============================================
base level                              SIGNOFF PASS, 27 passed                         SIGNOFF PASS, 27 passed
ECO level                               SIGNOFF PASS, 28 passed                         SIGNOFF PASS, 28 passed
``frozen`` (ECO level)                  9 of 9; cells 0, 0, 0, 0; 25 nets rerouted;     9 of 9; the same, 25 nets rerouted
                                        V4, M5, V5, M6, V6, M7 unchanged
ECO stage                               1 try, DEF ``2c80c1b6d68f5ecd...``              1 try, DEF ``cdf283ecd8276e14...``
``eco-layers``                          V1 to M4 changed (25 nets), PASS                V1 to M4 changed (25 nets), PASS
``eco-stage-bad``                       wire on M5 refused at the splice; open          the same (16 wiring faults)
                                        refused at the write-back (5 wiring faults)
``eco-boxed-spares`` (group 28 barred)  3 tries: 52 violations (groups 28, 29), 1       2 tries: 66 violations (groups 28, 25, 54),
                                        (group 35), then clean; V4 to M7 unchanged      then clean; V4 to M7 unchanged
``eco-net-timing`` (func, worst)        setup SS 171.4, FF 665.2; hold SS 78.1, FF      setup SS 110.9, FF 559.3; hold SS 40.1, FF
                                        29.3 ps                                         15.1 ps
``eco-spares``                          13 in use, farthest cell 19.04 µm from a free   13 in use, 19.74 µm
                                        spare flop
``eco-clocks``, SS                      ``core_clk`` skew 40.7 ps                       36.3 ps
``eco-idle-power``                      7.3% of load                                    7.8%
``eco-scan-shift``, ``eco-reset-x``     12 chains, 1,273 shifts; reset PASS             the same
``eco-mode-reset-bad``                  fails at codeword 22, as it must                the same
``eco-compare-views``                   abstract equal; models within 16.91 (SS, see    abstract equal; models within 0.42, 0.27,
                                        DR-58), 0.82, 0.57 ps                           0.17 ps
base checks (``make checks``)           all pass, each bad case refused                 all pass, each bad case refused
======================================  ==============================================  ==============================================

The setup and hold of each level (``scripts/clock_slack.py``) are those of the README's tables: the ECO levels'
worst paths equal their bases'. The ECO levels' recorded figures went into ``runs/signoff.csv`` (wire length
616,573 µm at 850 MHz and 645,499 µm at 1 GHz, against 616,274 and 645,186 for the bases).

Changed-net timing beside release 1.2.1 (``doc/releases.rst``, *Release 1.2.2*) came from ``make eco-net-timing
ECO_REFERENCE=...`` on the same checkout after these runs, with release 1.2.1's ECO database rebuilt by the stage of
``defe5d2`` on a copy of this build's base (the stage's own figures: DEF ``c1353d58dfe6d6e8...`` at 850 MHz,
``258030b09240b694...`` at 1 GHz).

Runs 58 to 61: release runs
---------------------------

On the same checkout, after each grade's ``make signoff``, ``signoff run signoff/LEVEL.toml --release -j 8`` ran
for the base level and then the ECO level of that grade, each with its own ``--out`` (``build/signoff/release``,
``build/eco/signoff/release`` and the 1 GHz grade's), two at a time::

    run  level                     verdict        checks passed   minutes
    58   corsica_ldpc              SIGNOFF PASS   28              43
    59   corsica_ldpc_eco1         SIGNOFF PASS   29              41
    60   corsica_ldpc_1ghz         SIGNOFF PASS   28              39
    61   corsica_ldpc_1ghz_eco1    SIGNOFF PASS   29              46

``record`` passed 21 of 21 in each: every figure recorded by runs 56 and 57 was measured again within its
tolerance. The ECO levels' ``frozen`` check passed again, 9 of 9, and their goals 11 of 11. Excerpt of run 59's
summary::

    PASS  frozen       9 of 9 items passed, 569 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS corsica_ldpc_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Release 1.2.2 is therefore commit ``59eda88``, signed off in all four levels. After it, only documents, the
pictures ``doc/images/layout_eco_*.png`` (``make eco-picture`` on this checkout) and ``runs/signoff.csv`` changed.
``make eco-mutant-proofs`` was not run on this checkout: the patched RTL is release 1.2.1's, where it gave 59 of
59, and the mutant draw's survivors are the same (6, 14, 16, 24 and 109).
