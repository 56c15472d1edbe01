====================================================================
Run r29: release run of releases 1.3 and 1.4, seven configurations
====================================================================

.. r29_release.rst : make signoff from a fresh clone of 9a4f272, file sums, wall time

A fresh clone of commit 9a4f272, which holds every change of the release
1.3 close-out and of release 1.4 to scripts, make rules and settings, and
the derivative's row of ``runs/signoff.csv`` from run r28, ran ``make
signoff THREADS=8`` with an empty ``build/`` and the limits' folder beside
it from 05:11:44 UTC on 2026-12-23, with no other run on the machine. The
layouts of all seven configurations were built in one make with 8 threads
(05:11 to 05:57, 45 minutes). The whole sign-offs then ran with the
release bars (``--release``) in two lanes of 6 threads each, lane 1
``rfe``, ``rfe-1200``, ``rfe-eco1`` and ``rfe-eco1-metal``, lane 2
``rfe-lp``, ``rfe-compact`` and ``rfe-eco2``, with the own checks in one
job of 2 threads beside them.

1. Result
=========

``make signoff`` ended at 09:04:20 with exit 0, after 13,956 s (3 h
53 min). All seven whole sign-offs gave SIGNOFF PASS with the release
bars, and each passed its record check against its row of
``runs/signoff.csv`` (the derivative's against run r28's row). The
verdicts are listed below with their main figures (setup at SS in
``func``, hold at FF, power in the workload at TT); the times are those
of each sign-off's report.

=================== ============= ============ =========== ========== ==========
Configuration       Verdict       Lane, ended  Setup, SS   Hold, FF   Power, TT
=================== ============= ============ =========== ========== ==========
``rfe``             PASS, 29      1, 06:46     +31.9 ps    +4.4 ps    149.2 mW
``rfe-lp``          PASS, 30      2, 06:46     +60.3 ps    +4.2 ps    109.1 mW
``rfe-1200``        PASS, 30      1, 07:35     +12.5 ps    +4.1 ps    169.6 mW
``rfe-compact``     PASS, 30      2, 07:32     +35.8 ps    +2.6 ps    149.9 mW
``rfe-eco1``        PASS, 30      1, 08:22     +31.9 ps    +4.4 ps    149.1 mW
``rfe-eco2``        PASS, 30      2, 08:19     +31.6 ps    +4.4 ps    149.2 mW
``rfe-eco1-metal``  PASS, 30      1, 09:04     +31.9 ps    +4.4 ps    149.1 mW
=================== ============= ============ =========== ========== ==========

The grade's setup slack is at its own period of 833 ps. Every own check
of the seven configurations passed in the check job: the layout checks
(6 of 6 for each of the seven), the chain flush of each final netlist
(seven), the four-state reset check (seven), the proofs of the grade's,
the revision's and the derivative's final netlists against the RTL
(EQUIVALENT, three) and the revision's edge count (gated 50,316 against
50,308 with ``ce`` high and 404,432 free, as in run r24).

2. File sums
============

Every file of ``runs/r17_release.sha256`` was rebuilt byte for byte (19
files, ``sha256sum -c`` exit 0): the base's synthesised netlist, routed
and finished databases, final DEF and netlist, and the same files of both
ECOs, the metal-only ECO and the grade. The revision's five files
(synthesised netlist, routed and finished databases, final DEF and
netlist) equal run r21's. The derivative's floorplan, placed, tree,
routed and finished databases, final DEF and final netlist equal run
r28's (seven files). Its GDS differs from r28's only in the dates of its
library and structure headers: read record by record, all 14,352,892
records are equal once the BGNLIB and BGNSTR dates are set aside. The
released GDS files are not in r17's list for the same reason.

The first layout of the derivative in this clone is byte for byte the one
that run r28 signed off in the working folder, so r28's record stands for
the layout of this commit.

3. Time
=======

The layouts took 45 minutes with 8 threads, against 35 minutes for six in
run r24; the derivative's five stages took about 8 of the 10 more. The
four rounds of sign-offs took 3 h 7 min: 49, 49, 47 and 42 minutes for
the lane 1 sign-offs with 6 threads (the last one alone). A release run of
the seven configurations therefore ends in about 3 h 55 min on this
machine when nothing else runs beside it, above the three hours that the
release 1.3 close-out aimed at for six: lane 1 carries four of the seven.
Memory stayed within the machine's 47 GB; the kernel logged no
out-of-memory kill during this run.
