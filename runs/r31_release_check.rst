==========================================================================
Run r31: release run of the tracker mend, seven configurations
==========================================================================

.. r31_release_check.rst : make signoff from a fresh clone of a64e18d, the grade's sign-off again alone, file compare with run r30

A fresh clone of commit a64e18d, which holds the tracker mend, the grade's
tree settings and the rows of ``runs/signoff.csv`` of run r30, ran ``make
signoff THREADS=8`` with an empty ``build/`` and the limits' folder beside
it, from 19:32:11 to 21:21:25 UTC on 2026-12-23 (1 h 49 min), with no
other large run on the machine. The layouts of all seven configurations
were built in one make with 8 threads (19:32 to 19:52, 20 minutes). The
whole sign-offs with the release bars then ran in two lanes of 6 threads,
with the own checks in one job of 2 threads beside them.

1. Result
=========

The run ended with exit 2. Six whole sign-offs gave SIGNOFF PASS with the
release bars, record check included: ``rfe`` (29 checks), ``rfe-lp``,
``rfe-compact``, ``rfe-eco1``, ``rfe-eco2`` and ``rfe-eco1-metal`` (30
each). The grade's sign-off was ended at about 20:23 by the kernel's
out-of-memory killer (a python3 process of 7.8 GB resident), beside the
derivative's sign-off and the check job, as in release run r24; the make
then failed lane 1. Every own check of the seven configurations passed:
layout checks 6 of 6 each, chain flush (11,434 flops; 11,443 in ECO 2),
the four-state reset check, the proofs of the grade's, the revision's and
the derivative's final netlists (EQUIVALENT, exit 0) and the revision's
edge count (gated 49,334, ideal 49,326).

The grade's whole sign-off was then run again in the same clone, alone on
the machine (``make rfe-1200-whole JUDGE=1 SIGNOFF_THREADS=14``, the
release bars by default), from 21:29 to 21:50 UTC: SIGNOFF PASS with the
release bars, 30 checks.

2. Files
========

Every configuration's final DEF and final netlist equal run r30's byte for
byte, and each final GDS equals run r30's record for record but for the
dates in its BGNLIB and BGNSTR records (15,886,840 records in the base's).

3. Open
=======

- ``make signoff`` as a whole did not pass: with two lanes and the check
  job, two whole sign-offs side by side can still run the machine out of
  memory, as in run r24.
