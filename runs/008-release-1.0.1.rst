Runs 15 to 17: mutant 16's front-end proof, and release 1.0.1
==============================================================

Runs 13 and 14 (``runs/007-release-1.0.1.rst``) judged a first candidate for release 1.0.1, commit ``be9dd0e``,
whose front-end proof of mutant 16 ended undecided. This record covers the sign-off command's mutant check
tried again at a newer version of the command (run 15), the front-end proof as it now decides, and release
1.0.1 at commit ``e2ebbc4``, judged by ``make signoff`` from a clean checkout (run 16) and the release run on the
same checkout (run 17). The RTL, the bench and its cases, the draw and the layout flow are unchanged since
release 1.0.

Run 15: the mutant check at sign-off 1.6d
-----------------------------------------

The sign-off command on this machine is version 1.6d. ``signoff run signoff/corsica_ldpc.toml --only mutants
--out build/signoff/mutants`` on commit ``47c7056`` (the files of ``be9dd0e`` but for documents), at
``patience`` 15, took 222 s and gave the same draw and verdict as before::

    OPEN  mutants      1 of 2 items passed, 222 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
            note: all: set aside by rule, without proof, and redrawn: 15. Each changes only a RAM's idle pins,
            unused reads or order of words, or scan mode

The control draw caught 19 of 20 (at least 14). The survivors are again 6, 14, 16, 24 and 31. The command line
of each survivor's proof (``mutants/proofs/proofN.log.cmd``) is still ``prlimit --cpu=20 ... yosys-abc ...``,
and each log is empty:

=========  ===========================  ================  ============================================
mutant     proof log written            log               check's decision
=========  ===========================  ================  ============================================
6          10:12:07                     empty             undecided, survivor
14         10:12:13                     empty             undecided, survivor
16         10:12:20                     empty             undecided, survivor
24         10:12:21                     empty             undecided, survivor
31         10:13:10                     empty             undecided, survivor
=========  ===========================  ================  ============================================

The check's rule that sets aside a mutant changing only a RAM's idle pins or unused reads, which might have
applied to 24 (its write buses change only while unwritten), did not set it aside. The pending row keeps its
``tool:`` reason and says that 1.6d gave the same.

Mutant 16's front-end proof
---------------------------

The undecided form related the two copies' carry-save sums directly, in three tasks, and each ran out of its
1,200 s. Trial runs, not kept, showed where the difficulty lay: Yices proves in about 2 s that two copies of one
carry-save tree, whose inputs differ by 102 in one term, give totals that differ by 102, but it did not decide in
90 s that a row merge keeps such a difference when each copy's open row holds its own carry-save parts. With
each copy's merge first proved to add up (3.5 s), the relation between the copies took 9 s.

So the proof now follows each word and row with plain sums beside the pipeline, one for each copy, and proves
that each copy's carry-save registers equal its own plain sum. The relation between the copies is stated on the
plain sums alone, with the number n of lane-3 edges of magnitude 2 (the only edges whose Φ differs, by 102) and
the number d of the two chosen Φ values that differ. It is split into 21 claims (``doc/verification.rst``,
Mutant proofs), each proved by k-induction in a task of its own that assumes only claims proved by other tasks.
A second observation port brings out every register that carries no Φ value, the lanes' input registers among
them, so that their equality is itself a claim. Two trials shaped the claims: the mutated rest is claimed to be
at least 432 where n > d, not 432 for each such edge, which took the row task from over 15 minutes to 38 s, and
the word's rest claim assumes the word's sums and chosen values, which took the high word from 917 s to 219 s.

A reachability task assumes every claim and still reaches, in 9 steps, a closed row whose R values differ (two
edges of magnitude 1 and lane 3 at magnitude 2), so the claims do not exclude the case they are about. The bad
case, lane 3 reading Φ(4) as Φ(5), fails at step 9.

``make mutant-proofs`` on the files of ``e2ebbc4``, four tasks at a time, before run 16: 51 of 51 tasks as
wanted, in 11 minutes (29 minutes of processor time). The longest ``m16_front`` tasks were the word rests
(148 s and 178 s); every other ``m16_front`` task took under 60 s.

Run 16: ``make signoff`` from a clean checkout
----------------------------------------------

Run 16 is ``make signoff`` on a clean checkout of ``e2ebbc4``, with ``build/`` empty; it took 76 minutes in all.
The flow repeats exactly, so it gives run 11's layout: ``runs/signoff.csv`` came out as committed, and the views
have run 11's sizes byte for byte. The sign-off command gave::

    OPEN  mutants      1 of 2 items passed, 2479 s
    SIGNOFF OPEN corsica_ldpc (not signed off): 26 passed; open: mutants; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

``core_clk`` setup +63.8 ps, ``det_clk`` setup +474.7 ps, crossings +578.0 ps, hold +4.3 ps and +5.8 ps at FF,
shift setup +942.7 ps (``scripts/clock_slack.py build/signoff/full``), 48,687 placed cells, IR drop 1.26%, power
135.6 mW. Every project check in ``make checks`` passed and every bad case was refused: floorplan, layout and
clock checks, scan shift through 12 chains (1,273 shifts), the four-state reset, idle power, the table check and
the mutant proofs, 51 of 51 tasks as wanted in 11 minutes::

    m16_front        proof_word_rest_high PASS      (wanted PASS)   206.5 s  ok
    readers_vnu      proof_vnu    PASS      (wanted PASS)   314.3 s  ok
    mutant proofs: 51 of 51 tasks as wanted

``make signoff`` ended without an error, for the first time, since every check that it runs passed or stood on
the pending list.

Run 17: the release run
-----------------------

``signoff run signoff/corsica_ldpc.toml --release -j 8 --out build/signoff/release`` on run 16's checkout,
started once run 16's sign-off command had finished and while its project checks ran, judged every check again
with nothing allowed open (43 minutes)::

    FAIL  mutants      1 of 2 items passed, 2572 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL corsica_ldpc (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults

The survivors are again 6, 14, 16, 24 and 31, each proof under the check's 20 s limit, and every one of them is
proved by ``make mutant-proofs`` to change no output. Every other figure equals run 16's, and ``record`` passes
against the committed figures. Release 1.0.1 (commit ``e2ebbc4``) therefore goes to chip integration as not
signed off, with run 16's views.

Not checked
-----------

The release bars need the mutant draw, which stays open for a reason in the check itself. The mutant proofs
assume rows of at most 64 edges at the check-node unit (the loader's row-length check, read but not carried to
the unit by a proof), read the core's wiring of the loader's write buses instead of proving it, and hold scan
enable at 0. Hold at FF stays thin (+4.3 ps), the SPEF views use the kit's nine-metal extraction rules (DR-27),
the drop assumes every M7 strap fed from above (DR-26), and the DRC deck ran on 110 of 546 windows.
