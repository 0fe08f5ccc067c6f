Runs 13 and 14: a candidate for release 1.0.1
=============================================

Release 1.0 failed on one check alone, the mutant draw over all modules: 25 of 30 caught against 26, with five
survivors (6, 14, 16, 24 and 31) that change no output but that the check's own equivalence proof left
undecided. Release 1.0.1 gives that proof more time where the configuration allows it, proves the survivors
with the project's own formal proofs, and is judged again from a clean checkout. The RTL, the bench and its
cases, the draw and the layout flow are unchanged. Runs 13 and 14 judged a first candidate, ``be9dd0e``; the
release itself is ``e2ebbc4`` (``runs/008-release-1.0.1.rst``).

The check's own proof at patience 15
------------------------------------

``patience`` in ``signoff/corsica_ldpc.toml`` went from 3 to 15, so that each survivor's proof, about a minute
at patience 1 by the check's help, would get at least 15 minutes. ``signoff run signoff/corsica_ldpc.toml
--only mutants --out build/signoff/mutants`` on commit ``e5268eb`` took 292 s and gave the same draw and the
same verdict::

    OPEN  mutants      1 of 2 items passed, 292 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

The proof of each survivor still ran under a fixed limit of 20 s of processor time, as its command line in
``mutants/proofs/proofN.log.cmd`` shows (``prlimit --cpu=20 ... dprove``), the same as at patience 3 in
run 12, and each log was empty:

=========  ===========================  ================  ============================================
mutant     proof started                log               check's decision
=========  ===========================  ================  ============================================
6          06:11:37                     empty             undecided, survivor
14         06:11:39                     empty             undecided, survivor
16         06:11:50                     empty             undecided, survivor
24         06:11:50                     empty             undecided, survivor
31         06:12:49                     empty             undecided, survivor
=========  ===========================  ================  ============================================

None was proved equivalent, so no mutant was drawn in place of one, and the draw stays at 25 of 30. Raising
``patience`` does not reach this limit, so the item stays open for a reason in the check itself, and the
pending row now starts with ``tool:`` (DR-28). ``patience`` stays at 15, with its reason in a comment.

Own proofs
----------

``make mutant-proofs`` (``doc/verification.rst``, Mutant proofs) runs 32 tasks in SymbiYosys. In run 13 29 of
them ended as wanted: every ``proof_*`` task but the three of ``m16_front`` passes, and every ``bad_*`` task fails on its bad
case. The proofs of 6, 31, 14 and 24 are complete, the spacing of row closes that 14 rests on is proved from the
loader's map checks, and the readers of the check-node unit's messages are proved to use position and
magnitudes only with a valid message. Mutant 16 is proved from the closed-row registers on. Its front-end
proof stays undecided: the induction step that relates the carry-save Φ sums of the two copies did not finish
in 1,200 s per task::

    m16_front        proof_sums   TIMEOUT   (wanted PASS)  1201.6 s  FAILED
    m16_front        proof_word   TIMEOUT   (wanted PASS)  1201.8 s  FAILED
    m16_front        proof_rows   TIMEOUT   (wanted PASS)  1202.3 s  FAILED
    mutant proofs: 29 of 32 tasks as wanted

=========================  =========================================  ======  ===============  =========
proof                      survivor and claim                         tasks   result           longest
=========================  =========================================  ======  ===============  =========
``m06_m31_final``          6 and 31, correction stages                3       as wanted        5 s
``m14_final``              14, position whenever a message is valid   3       as wanted        2 s
``m14_cnu``                14, closed rows two cycles apart           2       as wanted        2 s
``m14_rows``               14, row ends two cycles apart from the     7       as wanted        19 s
                           loader's map checks
``m16_final``              16, from the closed-row registers on       3       as wanted        3 s
``m16_front``              16, front end to the closed-row registers  4       3 time-outs      1,202 s
``readers_msg_mem``        14 and 16, message memory                  2       as wanted        4 s
``readers_vnu``            14 and 16, variable-node unit              2       as wanted        342 s
``m24_loader``             24, loader outputs                         2       as wanted        34 s
``m24_readers``            24, map memory and LLR banks               4       as wanted        3 s
=========================  =========================================  ======  ===============  =========

The times are those of run 13's ``make checks``, four tasks at a time. Together the proofs take well over five
minutes, mostly ``m16_front``'s limit, so they run in ``make checks`` and not in ``make ci``.

Run 13: ``make signoff`` from a clean checkout
----------------------------------------------

Run 13 is ``make signoff`` on a clean checkout of ``be9dd0e``, with ``build/`` empty. The flow repeats exactly,
so it gives run 11's layout: every figure in ``runs/signoff.csv`` came out as committed, and the views have run
11's sizes byte for byte. The sign-off command gave::

    OPEN  mutants      1 of 2 items passed, 2164 s
    SIGNOFF OPEN corsica_ldpc (not signed off): 26 passed; open: mutants; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

``core_clk`` setup +63.8 ps, ``det_clk`` setup +474.7 ps, crossings +578.0 ps, hold +4.3 ps and +5.8 ps at FF,
shift setup +942.7 ps, 48,687 placed cells, IR drop 1.26%, power 135.6 mW. Every project check in
``make checks`` passed and every bad case was refused, except ``make mutant-proofs`` with the three time-outs
above, so ``make signoff`` ended with an error, as it must while a check fails.

Run 14: the release run
-----------------------

``signoff run signoff/corsica_ldpc.toml --release -j 8 --out build/signoff/release`` on run 13's checkout,
started once run 13's sign-off command had finished and while its project checks ran, judged every check
again with nothing allowed open::

    FAIL  mutants      1 of 2 items passed, 2134 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL corsica_ldpc (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults

The survivors are again 6, 14, 16, 24 and 31, each proof again under the 20 s limit. Every other figure equals
run 13's, and ``record`` passes against the committed figures. The candidate ``be9dd0e`` was not released: its
front-end proof of mutant 16 was still undecided. Release 1.0.1 is commit ``e2ebbc4``, judged by runs 16 and 17
(``runs/008-release-1.0.1.rst``).

Not checked
-----------

The release bars need the mutant draw, which stays open for a reason in the check itself. The front-end proof
of mutant 16 is undecided, so its argument still rests on reading the minimum tree and the Φ sums. The mutant
proofs assume rows of at most 64 edges at the check-node unit (the loader's row-length check, read but not
carried to the unit by a proof), read the core's wiring of the loader's write buses instead of proving it, and
hold scan enable at 0. Hold at FF stays thin (+4.3 ps), the SPEF views use the kit's nine-metal extraction rules
(DR-27), the drop assumes every M7 strap fed from above (DR-26), and the DRC deck ran on 110 of 546 windows.
