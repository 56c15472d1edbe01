=========================================================
Run r24: release run of release 1.3, two sign-offs a time
=========================================================

.. r24_release.rst : make signoff from a fresh clone of c4b5fa4, file sums, an out-of-memory kill

A fresh clone of commit c4b5fa4, which holds every change of the release
1.3 close-out to scripts and make rules (ECO patches applied exactly,
sign-offs two side by side, CI steps side by side), ran ``make signoff
THREADS=8`` with an empty ``build/`` and the limits' folder beside it from
23:36:49 UTC on 2026-12-22. The layouts of all six configurations were
built in one make with 8 threads (23:37 to 00:12, 35 minutes). The whole
sign-offs then ran in two lanes of 6 threads each, lane 1 ``rfe``,
``rfe-1200`` and ``rfe-eco2``, lane 2 ``rfe-lp``, ``rfe-eco1`` and
``rfe-eco1-metal``, with the own checks in one job of 2 threads beside
them.

1. Result
=========

``make signoff`` ended at 02:49:20 with exit 2, after 11,551 s (3 h
12 min). Five whole sign-offs gave SIGNOFF PASS with the release bars, and
the sixth, ``rfe-eco1``'s, was killed (section 2). The verdicts are listed
below, with their main figures (setup at SS, hold at FF, power in the
workload at TT). Each passed its record check against its row of
``runs/signoff.csv``.

=================== ============= ============ =========== ========== ==========
Configuration       Verdict       Lane, ended  Setup, SS   Hold, FF   Power, TT
=================== ============= ============ =========== ========== ==========
``rfe``             PASS, 29      1, 01:06     +31.9 ps    +4.4 ps    149.2 mW
``rfe-lp``          PASS, 30      2, 01:05     +60.3 ps    +4.2 ps    109.1 mW
``rfe-1200``        PASS, 30      1, 02:01     +12.5 ps    +4.1 ps    169.6 mW
``rfe-eco1``        killed 01:16  2            -           -          -
``rfe-eco1-metal``  PASS, 30      2, 02:10     +31.9 ps    +4.4 ps    149.1 mW
``rfe-eco2``        PASS, 30      1, 02:49     +31.6 ps    +4.4 ps    149.2 mW
=================== ============= ============ =========== ========== ==========

Every own check of the six configurations passed in the check job: layout
checks (6 of 6 each), chain flush of each final netlist, four-state reset
check, the proofs of the grade's and the revision's final netlists
(EQUIVALENT) and the revision's edge count (gated 50,316 against 50,308
with ``ce`` high and 404,432 free).

2. The out-of-memory kill
=========================

At 01:16 the kernel's out-of-memory killer ended a 12.7 GB process of
``rfe-eco1``'s sign-off, eleven minutes after it started, and the make
target of that sign-off ended with ``Killed``. Beside the two sign-offs
and the check job, a layout rebuild of the base and the compact derivative
(8 threads, about 3.5 GB) was running in another build folder of the same
machine. One whole sign-off had peaked at 19.6 GB (measured for finding 2),
so two side by side leave about 8 GB, and the rebuild took it. The
release run's own design caused no fault; the machine must carry no other
large run while ``make signoff`` runs, as the Makefile's note says.

The sign-off of ``rfe-eco1`` was then run alone in the same clone, at the
same commit and on the same files, with the release bars (``make
eco1-whole JUDGE=1 SIGNOFF_THREADS=6``, 02:31 to 03:21, beside the compact
derivative's sign-off from 02:52). It gave SIGNOFF PASS with 30 checks,
setup +31.9 ps at SS, hold +4.4 ps at FF and 149.1 mW, its record check
against ``runs/signoff.csv`` among them. So every configuration of release
1.3 has passed with the release bars on the files of this clone, but not
within one ``make signoff`` that ended with exit 0, which the release
still needs.

3. File sums
============

Every file of ``runs/r17_release.sha256`` was rebuilt byte for byte (19
files, ``sha256sum -c`` exit 0), and the revision's five files (synthesised
netlist, routed and finished databases, final DEF and netlist) equal run
r21's, so the ECO patch that was made again to apply exactly
(``eco/eco1.patch``) gave the ECOs' netlists and layouts of run r17.

4. Time
=======

The layouts took 35 minutes with 8 threads and the three rounds of two
sign-offs 2 h 37 min, each sign-off 44 to 55 minutes with 6 threads,
against about 3.5 hours for six sign-offs one after another before. A
release run of the six therefore ends in about 3 hours and 15 minutes on
this machine when nothing else runs beside it.
