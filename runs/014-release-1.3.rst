Runs 62 to 72: the compact derivative (release 1.3)
===================================================

Release 1.3 adds the sign-off level ``corsica_ldpc_compact``: the 850 MHz decoder with the run-to-limit mode in
its RTL, in a die of at most 41,000 µm² (:doc:`../doc/plan`, *Derivative: the compact outline*). This record
covers the trials of its floorplan in a working build (runs 62 to 64), ``make signoff`` of all five levels on
one clean checkout of the release commit (runs 65 to 67) and the release runs (68 to 72).

Runs 62 and 63: first floorplan
-------------------------------

The first floorplan was the plan's: the die the widest that the goals allow (175.932 µm × 233.010 µm,
40,993.9 µm²), the east bank column at the core's edge, the width left over shared between the sequencer strip
and the channel's strip east of the message macros (14.231 µm each), and the M7 grid moved to 12.24 µm so that a
pair runs over each column. The first pin map kept the south pins' released x and drew the west pins together
below the map macros. The netlist is the patched RTL's at 850 MHz (42,018 cells). The whole flow ran in a few
minutes a stage at 8 threads:

=====================  ==========  ==========  ==========  ==========  ==========
stage (run 62)         placement   tree        global      routed      ECO
                                               route
=====================  ==========  ==========  ==========  ==========  ==========
setup WNS, SS (ps)     -46.1       +89.3       +134.4      +164.9      +165.9
hold WNS, FF (ps)      +5.2        +6.5        -2.5        +0.4        +5.8
placed cells           50,124      49,851      49,852      49,852      
=====================  ==========  ==========  ==========  ==========  ==========

(global route after its repair). Global routing ended with 1,035 tracks of overflow, all horizontal, along the west
bank column's west edge at x = 90.6 µm to 91.2 µm and y = 0 µm to 120 µm (tightest gcell 109% at (91.2, 57.0)),
and detailed routing finished with no violation. The cause is that of run 24: the banks block M1 to M4, and only M6
runs east to west across a column. The nets that cross are the banks' own, the message memory's and repair
buffers between them. The overflow is counted against M6's capacity less the flow's layer adjustment of a quarter
(6 or 7 tracks a gcell against 8 or 9 used, of about 9 on the layer), and release 1.2's 850 MHz base has 1,493
tracks of it in the same place, so the floorplan stayed (DR-68).

In the channel the placed cells take 6,145 µm² of 9,602 µm² of rows, a density of 0.640, against 0.659 as released,
since the channel is 1.2 µm wider and its strip east of the message macros has rows. Outside the macros and halos
the standard cells take 43.5%, against 28.1% as released.

Sign-off on run 62's layout failed one item of ``electrical``::

    FAIL  electrical   12 of 13 items passed, 198 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: det_rst_n

The placer had put a buffer behind ``det_rst_n``, and the clock stage's setup repair took it out with 2,616 other
buffers. The ECO stage now buffers any input that repair left meeting logic (an RVT ``BUFx2`` since DR-66). In run
63 that stage buffered ``det_rst_n`` alone, and sign-off passed 28 checks, failing only ``record`` (no recorded
figures yet): setup 187.6 ps at SS, hold 5.6 ps at FF, drop 1.354%, 136.8 mW.

A review of the floorplan and these runs by a reviewer who had no part in them found DR-63 to DR-70
(:doc:`../doc/design_review`). Two changed the layout. With the south pins at their released x, 17 of the 27
stood below the west bank column and the even message macro, and the clock's root buffer stood 40 µm from
``core_clk`` (DR-64). The first west remap had also halved the pins' spacing (DR-65).

Run 64: the pin map as released
-------------------------------

``scripts/pin_table.py --remap`` now keeps the spacing inside each cluster of pins and closes up only the gaps
between clusters: the south pins end at 86.94 µm, west of the west bank column, and the west pins at 55.98 µm.
The floorplan check holds every pin to its released edge and order and finds no west or south pin beside a macro
at its edge.

=====================  ==========  ==========  ==========  ==========  ==========
stage (run 64)         placement   tree        global      routed      ECO
                                               route
=====================  ==========  ==========  ==========  ==========  ==========
setup WNS, SS (ps)     +15.3       +54.9       +59.0       +107.9      +107.9
hold WNS, FF (ps)      +5.7        +6.5        +1.8        +6.1        +7.0
placed cells           50,291      49,728      49,728      49,755      50,199
=====================  ==========  ==========  ==========  ==========  ==========

(global route before its repair). Global routing left 1,131 tracks of overflow in the same place (tightest gcell
110%), and detailed routing finished with no violation. ``make GRADE=compact signoff`` on this working build
(commit ``ef78246`` with the documents of this record) gave SIGNOFF PASS, 28 checks passed, and every project
check passed with its bad case refused:

==============================  ===============================================================
check                           run 64
==============================  ===============================================================
sign-off                        SIGNOFF PASS, 28 passed; setup 127.3 ps (SS), hold 7.0 ps (FF)
floorplan (placed)              channel 0.639, outside the macros 43.6%, rows in every region,
                                an M7 pair over each column, pins in their released order
layout (routed)                 nothing above M7, SLVT 2.0%, 45.0% outside the macros and halos
clocks, SS                      ``core_clk`` 403.2 to 436.2 ps, skew 33.0 ps; ``det_clk`` 16.4 ps
spares                          73 groups, 1,030 cells (2.05%), farthest cell 17.71 µm
scan shift                      12 chains, 1,273 shifts
reset                           ``reset-x`` PASS; ``reset-mode-x`` PASS
idle power                      7.8% of full load
regression                      13 of 13 runs of the patched RTL, ``reset_detector +seed=2`` among them
mutant proofs                   59 of 59 tasks as wanted (survivors 6, 14, 16, 24, 109 on the patched RTL)
==============================  ===============================================================

The worst setup path is inside the check-node unit's final stage (``rest_magnitude[0]`` to
``message_mag_other[4]``), with 55 ps of clock skew against it: the launching flop's clock arrives at 419.5 ps and
the capturing flop's at 364.0 ps. Run 62's tree, built from the root at the released pin, had left the same logic
187.6 ps.

Runs 65 to 67: ``make signoff`` on the release candidate
--------------------------------------------------------

The candidate for release 1.3 is commit ``ef78246``. ``make signoff`` ran for the 850 MHz grade (run 65), the
1 GHz grade (run 66) and the derivative (run 67) side by side on one clean clone of it, with ``build/`` a link to an
empty folder, from 18:06 to 19:46, 18:08 to 19:41 and 18:29 to 19:18 on 2026-12-22; all three exited 0.

The released levels rebuild release 1.2.2's layouts::

    build/flow/6_final.def        6325a8af9f9e2a68191ba79e8ffe089cea787497b48b13c5b1832434c7177793  as release 1.2.2
    build/1ghz/flow/6_final.def   0e96c0f7ea2e85a81b7d41371e6c9b6adb5c31396ccf207e3ad45328bff96cb2  as release 1.2.2
    build/eco/flow/eco.def        2c80c1b6d68f5ecdc399b6ed72ff750242a5c85061d66c4c71ef8b5330c64d4c  as release 1.2.2
    build/1ghz/eco/flow/eco.def   cdf283ecd8276e148df5ee52682e1da04ff0aa1ad3e38317fd8d1e93ac668ef1  as release 1.2.2
    build/compact/flow/6_final.def 7605eb4e37f5cc4741efe880e909896adabe70f926fc40e8fb8965c877aacb54  as run 64

======================================  ===============================  ===============================  ===============================
check                                   850 MHz (run 65)                 1 GHz (run 66)                   compact (run 67)
======================================  ===============================  ===============================  ===============================
base level                              SIGNOFF PASS, 27 passed          SIGNOFF PASS, 27 passed          SIGNOFF PASS, 27 passed
ECO level                               SIGNOFF PASS, 28 passed          SIGNOFF PASS, 28 passed          none
``frozen`` (ECO level)                  9 of 9, 25 nets rerouted         9 of 9, 25 nets rerouted         -
ECO stage; ``eco-boxed-spares``         1 try; 3 tries, on M4 and below  1 try; 2 tries, on M4 and below  -
spares                                  1,352, 17.87 µm; 13 in use       1,352, 18.98 µm; 13 in use       1,030 (2.05%), 17.71 µm
``core_clk`` skew at SS                 40.7 ps                          36.3 ps                          33.0 ps
idle power                              7.3%                             7.8%                             7.8%
scan shift, reset                       12 chains, 1,273 shifts; PASS    the same                         the same; ``reset-mode-x`` PASS
mutant proofs                           59 of 59 (frozen RTL)            -                                59 of 59 (patched RTL)
regression                              -                                -                                13 of 13
views                                   ECO abstract equal; models       ECO abstract equal; models       built
                                        within 1.28, 0.82, 0.57 ps       within 0.42, 0.27, 0.17 ps
every project check and its bad case    pass, refused                    pass, refused                    pass, refused
======================================  ===============================  ===============================  ===============================

The model comparison of run 65 lists one re-indexed table at SS and one at FF (DR-58, :doc:`../doc/releases`,
*Release 1.3*). ``make picture GRADE=compact`` drew ``doc/images/layout_compact.png`` from run 64's DEF, which run
67 rebuilt byte for byte.

Runs 68 to 72: release runs
---------------------------

On the same checkout, after each grade's ``make signoff``, ``signoff run signoff/LEVEL.toml --release -j 8`` ran
for each level with its own ``--out``, one level of each grade at a time::

    run  level                     verdict        checks passed   minutes
    68   corsica_ldpc              SIGNOFF PASS   28              21
    69   corsica_ldpc_eco1         SIGNOFF PASS   29              22
    70   corsica_ldpc_1ghz         SIGNOFF PASS   28              22
    71   corsica_ldpc_1ghz_eco1    SIGNOFF PASS   29              20
    72   corsica_ldpc_compact      SIGNOFF PASS   28              23

``record`` passed 21 of 21 in each: every figure recorded by runs 65 to 67 was measured again within its
tolerance, the derivative's for the first time. The ECO levels' ``frozen`` check passed again, 9 of 9, and their
goals 11 of 11; the derivative's goals (rate, row latency, die area, width and height) passed 5 of 5. Excerpt of
run 72's summary::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=42018 die_area_um2=40994 core_area_um2=36418 cell_area_um2=7885.4 wire_length_um=5.7779e+05 power_mw=136.6 period_ns=1.176
    SIGNOFF PASS corsica_ldpc_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Release 1.3 is therefore commit ``ef78246``, signed off in all five levels. After it, only documents, the picture
``doc/images/layout_compact.png`` and ``runs/signoff.csv`` (the rows that run 67 recorded for the derivative)
changed. Not run on this checkout: ``make eco-mutant-proofs`` for the ECO levels (the patched RTL is release
1.2.1's, where it gave 59 of 59, and run 67 gave 59 of 59 on the same RTL for the derivative), and ``make
eco-net-timing`` against release 1.2.1's ECO database (the ECO databases are release 1.2.2's byte for byte).
