Runs 48 to 54: the metal-only ECO (release 1.2.1)
=================================================

Release 1.2.1 adds the run-to-limit mode (:doc:`../doc/interface`, *Mode packet*) to both grades of release 1.2
by a metal-only ECO made from spare cells (:doc:`../doc/flow`, *Metal-only ECO*). Run 47
(:doc:`011-release-1.2`) tried the ECO stage on release 1.2's databases. This record covers the trials of
routing the ECO on fewer metal layers (run 48), ``make signoff`` of all four levels on one clean checkout (runs 49
and 50) and the release runs (51 to 54).

Run 48: routing the ECO on fewer layers
---------------------------------------

The ECO of run 47 changed shapes on every metal from M1 to M7, so the stepping changes every metal and via mask.
``scripts/eco_layers.py`` (``make eco-layers``) now measures that: it compares the routing of the ECO'd DEF with
the rebuilt base's shape by shape (a wire, a via with its cut and both pads, a patch) and counts the changed
shapes on each layer. On run 47's 850 MHz ECO (``eco/run_to_limit.tcl`` of ``d98d723``, the stage as released)::

    nets with changed routing 26
    layer V1  shapes 86  nets 25      layer M1  shapes  86  nets 25
    layer V2  shapes 129 nets 22      layer M2  shapes 373  nets 25
    layer V3  shapes 81  nets 19      layer M3  shapes 346  nets 22
    layer V4  shapes 75  nets 13      layer M4  shapes 244  nets 20
    layer V5  shapes 31  nets 9       layer M5  shapes 191  nets 13
    layer V6  shapes 18  nets 4       layer M6  shapes  77  nets 9
                                      layer M7  shapes  27  nets 4

M1 changes only by the lower pads of the new V1 vias (86 shapes on each). A metal stepping that held M5 to M7
and their vias would need six masks fewer. Three variants of the stage were tried on a copy of the 850 MHz release
1.2 database, each in a scratch folder, at the flow's thread count:

- A: the global route of the changed nets limited to M2 to M4 (``set_routing_layers -signal M2-M4`` before the
  incremental global route), detailed routing as before. The written guides of the changed nets lie on M1 to M4
  (``eco_mode_enable``: 2 guides on M1, 4 on M2, 7 on M3, 3 on M4), but the detailed router left them in its
  repair passes: ``eco_is_mode``, a net of about 16 µm between two spare groups, came out with wires up to M7,
  and every layer from V1 to M7 changed again (28 nets).
- B: A with the detailed router's top layer lowered to M4. On the routed database it then took every net's wires
  above M4 for missing and began to route the whole block again: 226,280 violations after its first pass, and
  the run was stopped.
- C: A, and the nets that only gain a load (the five ``beat_data`` complements, ``header_go``,
  ``last_iteration`` and the mode flop's output) keep their wires, so that the router adds a branch to each.
  The router did add the branches, and 25 nets changed in place of 26, with 18 shapes on M7 in place of 27, but
  every layer from V1 to M7 still changed.

The router's repair passes need not keep to a net's guides, and lowering its top layer on a routed block tears
up the block. Holding the upper masks therefore needs the changed nets routed in a session of their own, with
every other net's wires fixed as special wiring, and the result spliced into the ECO'd DEF. That was not done,
so release 1.2.1 keeps the stage as run 47 tried it, and its stepping changes all seven metal masks and the six
via masks (below). Variant C's change is not taken either: it would leave the stage's result unchanged in kind,
and the stage of run 47 was already shown by make to repeat byte for byte.

Runs 49 and 50: ``make signoff`` of all four levels
---------------------------------------------------

The candidate for release 1.2.1 is commit ``defe5d2``. Both runs started together on one clean clone of it, with
``build/`` a link to an empty folder: ``make final base-views`` then ``make signoff`` for the 850 MHz grade (run
49), and ``make GRADE=1ghz final`` then, once the 850 MHz views were written, ``make signoff GRADE=1ghz`` (run 50).
Each ``make signoff`` signed off the base level, ran the project's checks and wrote the base views, then ran the
ECO level: the ECO stage on the rebuilt base, the synthesis of the patched RTL, sign-off with ``--record``, the
ECO level's checks and its views. Both exited 0, after 113 minutes (850 MHz) and 99 minutes (1 GHz).

The rebuilt bases are release 1.2's. The final DEFs have the SHA-256 digests of release 1.2's (runs 43 and 44, on
their checkout of ``d9c49c9``), and the GDS files are equal to release 1.2's but for the date stamps of their
library and structures (``scripts/gds_digest.py``)::

    850 MHz  build/flow/6_final.def   6325a8af9f9e2a68191ba79e8ffe089cea787497b48b13c5b1832434c7177793
             build/flow/6_final.gds   63a0e53cc305c75c... without dates, 10,055,540 records, as release 1.2
    1 GHz    build/1ghz/flow/6_final.def  0e96c0f7ea2e85a81b7d41371e6c9b6adb5c31396ccf207e3ad45328bff96cb2
             build/1ghz/flow/6_final.gds  92811017bd369151... without dates, 10,368,325 records, as release 1.2

The 850 MHz ECO'd DEF also equals run 47's make-driven one byte for byte.

Sign-off verdicts and the ``frozen`` check:

==========================  ============  ==========================================================================
level                       verdict       ``frozen``
==========================  ============  ==========================================================================
``corsica_ldpc``            SIGNOFF PASS  not applicable (27 checks passed)
``corsica_ldpc_eco1``       SIGNOFF PASS  base_layers, pins, outline 0 changes; cells added, removed, resized, moved
                                          0; nets rerouted 26 (28 checks passed)
``corsica_ldpc_1ghz``       SIGNOFF PASS  not applicable (27 checks passed)
``corsica_ldpc_1ghz_eco1``  SIGNOFF PASS  base_layers, pins, outline 0 changes; cells added, removed, resized, moved
                                          0; nets rerouted 31 (28 checks passed)
==========================  ============  ==========================================================================

The ECO stage took, at 850 MHz, ``spare_g28_flop``, ``nor0``, ``nor1``, ``nand1``, ``inv0`` and ``inv1``,
``spare_g29_nor0``, ``nor1``, ``aoi21`` and ``inv1``, ``spare_g47_oai21`` and ``inv1`` and ``spare_gate1``; at
1 GHz ``spare_g28_flop``, ``nor0``, ``nor1``, ``nand0``, ``inv0``, ``inv1`` and ``aoi21``, ``spare_g25_nor0``,
``nor1`` and ``inv1``, ``spare_g54_oai21`` and ``inv0`` and ``spare_gate2``. It touched 25 nets in each grade;
the router moved 1 and 6 neighbours as well. Layers changed (``make eco-layers``), shapes added or removed on
each::

    layer       V1   M1   V2   M2   V3   M3   V4   M4   V5   M5   V6   M6   M7
    850 MHz     86   86  129  373   81  346   75  244   31  191   18   77   27
    1 GHz      104  104  174  487  110  472   70  288   30  185   44  115   66

Figures of the four levels (sign-off's, and the project's checks of the same runs):

=========================================  ============  ============  ============  ============
figure                                     850 base      850 ECO       1 GHz base    1 GHz ECO
=========================================  ============  ============  ============  ============
``core_clk`` setup at SS (ps)              +133.4        +133.4        +83.9         +83.9
``det_clk`` setup at SS (ps)               +347.1        +347.1        +301.1        +301.1
bounded paths at SS (ps)                   +541.9        +541.8        +434.5        +434.5
``core_clk`` setup at TT (ps)              +216.3        +216.3        +155.0        +154.1
``core_clk`` hold at FF (ps)               +5.7          +5.7          +7.4          +7.4
``det_clk`` hold at FF (ps)                +10.2         +10.2         +10.2         +10.2
port-register skew, func / shift (ps)      6.4 / 23.6    6.4 / 23.6    10.8 / 16.5   10.8 / 16.4
sign-off's register skew (ps)              39.9          39.9          32.4          32.3
``core_clk`` skew at SS, own check (ps)    40.7          40.7          36.3          36.2
static drop VDD / VSS (%)                  1.26 / 1.28   1.26 / 1.28   1.48 / 1.50   1.48 / 1.50
power at TT, full load (mW)                136.46        136.46        160.47        160.47
idle standard-cell power (%)               7.3           7.3           7.8           7.8
SLVT share (%)                             4.3           4.3           9.1           9.1
placed cells                               50,428        50,428        51,875        51,875
spare cells in use, free                   0, 1,352      13, 1,339     0, 1,352      13, 1,339
farthest cell to a free spare flop (µm)    17.87         19.04         18.98         19.74
wire length (µm)                           616,274       616,544       645,186       645,495
rate, workload (edges per cycle)           7.209         7.209         7.121         7.121
row latency (cycles)                       10            10            10            10
mutants caught, all / control              26/30, 19/20  26/30, 19/20  26/30, 19/20  26/30, 19/20
DRC violations, LVS, router violations     0, pass, 0    0, pass, 0    0, pass, 0    0, pass, 0
=========================================  ============  ============  ============  ============

The project's checks passed in both runs with every bad case refused: floorplan, layout, clocks, spares (placed
and final), hooks, scan shift (12 chains), four-state reset, idle power, the table check and, at 850 MHz, the
mutant proofs (59 of 59 tasks as wanted, ``m109_sequencer`` among them) and the rate probes (unchanged: the 1 GHz
irregular and 33/25 probes at 6.471 and 6.481 edges per cycle, under 6.5), and at 1 GHz the abstract comparison.
The ECO levels' checks passed too: the 22 case files written byte for byte by the patched generator, the patched
model's 54 tests, 13 of 13 bench runs on the patched RTL and the new case failing on the frozen RTL at codeword 8,
the hooks, the spares in use, the layer comparison, the clock check and idle power. Each level's views were
written, and the ECO abstracts equal the bases'.


Runs 51 to 54: release runs
---------------------------

On the same checkout, after each grade's ``make signoff``, ``signoff run signoff/LEVEL.toml --release -j 8`` ran
for the base level and then the ECO level of that grade, each with its own ``--out`` (``build/signoff/release``,
``build/eco/signoff/release`` and the 1 GHz grade's), two at a time::

    run  level                     verdict        checks passed   minutes
    51   corsica_ldpc              SIGNOFF PASS   28              33
    52   corsica_ldpc_eco1         SIGNOFF PASS   29              32
    53   corsica_ldpc_1ghz         SIGNOFF PASS   28              33
    54   corsica_ldpc_1ghz_eco1    SIGNOFF PASS   29              34

The release runs add ``record`` to ``make signoff``'s checks: every figure recorded by runs 49 and 50 in
``runs/signoff.csv`` was measured again within its tolerance. The ECO levels' ``frozen`` check passed again with
the same figures (0 cells added, removed, resized or moved; 26 and 31 nets rerouted), and their goals (rate,
latency, outline, and no cell added, removed, moved or resized) passed. The mutant draw gave 26 of 30 and 19 of 20
in all four. Setup and hold equal runs 49 and 50's.

Excerpt of run 54's summary (``corsica_ldpc_1ghz_eco1``; run 52's has the same lines at 850 MHz)::

    PASS  frozen       3 of 3 items passed, 380 s
    PASS  equiv        6 of 6 items passed, 459 s
    PASS  lvs          7 of 7 items passed, 589 s
    PASS  rtl          6 of 6 items passed, 890 s
    PASS  gatesim      24 of 24 items passed, 1415 s
    PASS  drc          3 of 3 items passed, 1975 s
    PASS  mutants      2 of 2 items passed, 2064 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS corsica_ldpc_1ghz_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Release 1.2.1 is therefore commit ``defe5d2``, signed off in all four levels.

After the release runs
----------------------

The checks that joined ``make signoff-eco`` after the candidate (commits ``dfafabd`` and ``6cf2a63``, which change
no file that a stage or sign-off reads) ran on the same checkout, fast-forwarded to ``6cf2a63``, on the build of
runs 49 and 50; no stage was rebuilt. For each grade, ``make eco-scan-shift eco-reset-x eco-mode-reset-bad
eco-compare-views eco-compare-views-bad``:

======================================  ==============================================  ==============================================
check                                   850 MHz                                         1 GHz
======================================  ==============================================  ==============================================
scan shift, ECO'd netlist               12 chains traced whole, 1,273 shifts, PASS      12 chains traced whole, 1,273 shifts, PASS
four-state reset, patched RTL           PASS, 1,265 ``core_clk`` and 930 ``det_clk``    PASS, the same
                                        edges
``run_to_limit`` without the mode's     fails at codeword 22, 10 iterations             the same, at 1.0 ns
reset                                   against 1, as it must
abstract against the base's             equal: outline, 261 pins, 291 shapes            equal
timing models, largest arc change       0.23 ps SS, 0.14 TT, 0.10 FF                    5.30 ps SS, 3.48 TT, 2.21 FF
model with a pin renamed                refused, as it must                             refused, as it must
======================================  ==============================================  ==============================================

At 1 GHz the largest changes are the setup and hold arcs of ``s_axis_tdata[94]`` against ``det_clk``; at 850 MHz
the delay to ``status_valid``. No arc or pin is added or removed, and no pin capacitance changes.

``make eco-mutant-proofs`` on the patched copy: 59 of 59 tasks as wanted, the same proofs and bad cases that ``make
mutant-proofs`` ran on the frozen RTL in run 49, so the survivors 6, 14, 16, 24 and 109 of the ECO levels' draw are
proved on the RTL that those levels sign off. A trial run of the same copy by hand on the 1 GHz grade's patched
source, before the target existed, gave 59 of 59 as well.

The pictures ``doc/images/layout_eco_850mhz.png`` and ``layout_eco_1ghz.png`` were drawn from the ECO'd DEFs and
netlists of runs 49 and 50 with the spares of ``make eco-spares`` ringed (``scripts/layout_picture.py --in-use``,
as ``make eco-picture`` runs it).
