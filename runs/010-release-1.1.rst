Runs 29 to 32: release 1.1, both speed grades
=============================================

Release 1.1, commit ``6057540``, holds both grades, built from one RTL and one flow: the 850 MHz grade (``corsica_ldpc``) and the
1 GHz grade (``corsica_ldpc_1ghz``). Its code, flow and tests are those of commit ``9a6eda3`` (runs 27 and 28 in
:doc:`009-speed-grade`). All four runs below used one clean checkout of ``9a6eda3`` with an empty build folder.
There, ``make final views`` built the 850 MHz grade and its views and ``make GRADE=1ghz final`` the 1 GHz grade,
side by side, so that the 1 GHz grade's abstract comparison would find the 850 MHz views in place rather than
build them while the 850 MHz ``make signoff`` did. Both final DEFs equal those of runs 27 and 28. Then:

- run 29: ``make signoff`` (850 MHz);
- run 30: ``make signoff GRADE=1ghz``, beside run 29;
- run 31: ``signoff run signoff/corsica_ldpc.toml --release -j 8``, once run 29's sign-off command had ended;
- run 32: ``signoff run signoff/corsica_ldpc_1ghz.toml --release -j 8``, once run 30's had ended.

Runs 29 and 30: ``make signoff``
--------------------------------

Both took their flow from the folders built before, then ran the sign-off command with ``--record`` (eight jobs
each, side by side), the project's checks and the views. Run 29 took 84 minutes and run 30 74 minutes. The
sign-off command gave, for each level::

    OPEN  mutants      1 of 2 items passed, 2871 s            (850 MHz; 2987 s at 1 GHz)
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    SIGNOFF OPEN corsica_ldpc (not signed off): 26 passed; open: mutants; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN corsica_ldpc_1ghz (not signed off): 26 passed; open: mutants; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

The survivors are 6, 14, 16, 24 and 31 in both, each proof stopped at the check's 20 s limit. Every figure equals
that of runs 27 and 28 on the same layouts, and both levels' figures now stand in ``runs/signoff.csv``:

=================================  =====================  =====================
figure                             run 29, 850 MHz        run 30, 1 GHz
=================================  =====================  =====================
``core_clk`` setup, SS             +120.0 ps              +116.8 ps
hold, FF                           +5.4 ps                +5.1 ps
port-register skew                 9.7 ps                 15.8 ps
placed cells                       48,237                 48,856
cell area                          7,727 µm²              7,790 µm²
static drop (worst rail)           1.28%                  1.50%
power, full load                   136.2 mW               160.1 mW
idle standard-cell power           7.1% (1.09 mW)         7.3% (1.35 mW)
bench rate, workload               7.209                  7.121
row latency                        10 cycles              10 cycles
die                                202.446 × 251.910 µm   202.446 × 251.910 µm
=================================  =====================  =====================

Every project check passed and every bad case was refused, in both runs: floorplan, layout and clock checks,
scan shift through 12 chains (1,273 shifts), the four-state reset, idle power, the table check, in run 29 the
mutant proofs (51 of 51 tasks as wanted, the longest ``m16_front``'s word rest at 397 s with four other runs
beside it) and the rate probes (the figures of ``doc/plan.rst``, *Throughput*), and in run 30 the abstract
comparison (261 pins and 291 shapes equal to the 850 MHz grade's) with its bad case. Both ``make signoff``
runs ended without an error. Sign-off's DRC deck ran on 110 of the die's 546 windows, as in release 1.0.1.

Runs 31 and 32: the release runs
--------------------------------

Each release run started once its grade's ``make signoff`` had finished its sign-off command, while its
project checks ran, and judged every check again with nothing allowed open (eight jobs each, side by side,
about 52 minutes)::

    FAIL  mutants      1 of 2 items passed, 3030 s            (850 MHz; 3095 s at 1 GHz)
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL corsica_ldpc (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults
    SIGNOFF FAIL corsica_ldpc_1ghz (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults

The survivors are again 6, 14, 16, 24 and 31, and ``make mutant-proofs`` proves each to change no output. Every
other check passes, ``record`` against the figures that runs 29 and 30 wrote, and the goals include the die's
width (202.446 µm) and height (251.910 µm) in both grades. Release 1.1 therefore goes to chip integration as not
signed off in either grade, with the views of runs 29 and 30 and the integration notes in
``doc/integration.rst``.

The ``lock`` check had nothing to compare in this checkout, which has no copy of the locked files beside it. The
working copy, where they stand, passes ``signoff lock``.

Not checked
-----------

The release bars need the mutant draw, which stays open for a reason in the check itself, in both grades. The
mutant proofs assume rows of at most 64 edges at the check-node unit, read the core's wiring of the loader's write
buses instead of proving it, and hold scan enable at 0. At 1 GHz the two irregular one-iteration probes stay under
6.5 edges per cycle (DR-29). Hold at FF stays thin in both grades, the SPEF views use the kit's nine-metal
extraction rules (DR-27), the drop assumes every M7 strap fed from above (DR-26), the DRC deck ran on 110 of 546
windows, and the reset and scan shift simulations use the kit's macro models (DR-37).
