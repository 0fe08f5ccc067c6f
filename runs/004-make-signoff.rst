Run 6: make signoff from a clean checkout
=========================================

``make signoff`` ran on a clean checkout of commit ``8bcca89``, with an empty build folder and an empty HOME. It
rebuilt every stage (synthesis, floorplan, power grid, placement, clock tree, routing, final DEF and merged GDS),
ran the whole sign-off command and then the project's own checks. The layout came out the same as run 5: 54,095
placed cells, setup +72.8 ps, hold +9.4 ps, IR drop 1.29%.

Sign-off's verdict lines:

::

    PASS  slack        42 of 42 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      1 of 2 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF FAIL corsica_ldpc (not signed off): 26 passed; failed: record; open: mutants;
        not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` had nothing to compare in that checkout's folder, and ``record`` failed because ``runs/signoff.csv`` did
not exist yet. The target now passes ``--record``, and a second whole run on the same layout wrote
``runs/signoff.csv``. ``mutants`` stays open as ``signoff/pending`` says.

That second run failed ``exceptions``, because the functional SDC had been edited in between: the driving cell was
put inside a conditional so that the timing views could leave it out, and sign-off then read five exceptions
without their comments and ten as matching no path::

    FAIL  exceptions   1 of 3 items passed
          fail reasons: 5 of 16 exceptions have no reason ... set_max_delay at constraints/corsica_ldpc.func.sdc:63 ...

The SDC was restored to its state at ``8bcca89``, and the views script now reads a copy without the driving-cell
line instead. ``--only sdc,constrained,exceptions --record`` then passed all three checks and left the recorded
figures unchanged (16 exceptions over both modes, 485 excepted endpoints).

The project's own checks, each followed by its bad case, which each refused:

::

    check_floorplan: PASS
    check_layout: SLVT 917 of 54095 cells, 1.7%
    check_layout: placed utilization 51.2% (cells, taps and macros over the core)
    check_layout: PASS
    check_clocks: SS core_clk sinks 9497 insertion 332.7 to 383.6 mean 367.1 skew 50.9 ps,
                  256 port registers within 10.0 ps of the mean
    check_clocks: PASS at SS, TT and FF
    SCAN SHIFT PASS: 12 chains, 1270 shifts
    RESET X PASS: control outputs known at 1265 core_clk and 930 det_clk edges
    idle_power_pct 9.4 (limit 15)

The make target ended in error only because of the sign-off verdict.
