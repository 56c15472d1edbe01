================================================
Run r11: rebuild from a clean checkout, compared
================================================

.. r11_clean_rebuild.rst : base and ECO layouts rebuilt from an empty build folder

A fresh clone of commit c3ad223 with an empty ``build/`` ran
``make finish THREADS=8`` (base), then ``make eco1`` and ``make eco2``. Each
output was compared byte for byte with the layout that its whole sign-off
judged (base: run r08; ECOs: runs r09 and r10). The whole sign-off itself
was not run again on the rebuilt files.

Result
======

The comparison is given in the table below.

=================== ============================== ==============================
Configuration       Identical                      Different
=================== ============================== ==============================
base                ``syn/rfe.v``, ``route.odb``,  ``final.gds``: 1,170 bytes,
                    ``final.def``, ``final.v``     all in the date fields of its
                                                   library and structure records
ECO 2               ``route.odb``, ``final.def``,  -
                    ``final.v``
ECO 1               ``route.odb``, ``final.def``,  -
                    ``final.v``
=================== ============================== ==============================

The base rebuild took about 10 minutes on 8 threads. Since the sign-off
reads the final DEF, the final netlist, the synthesised netlist and the
committed sources, the sign-off results of runs r08 and r10 hold for the
layouts that the committed files rebuild.

Fault found
===========

``make eco1`` and ``make eco2`` started side by side in one folder both
rewrote the base's content stamps, and one of them failed on a stamp file
that the other had moved (``mv: cannot stat 'build/syn/rfe.v.sha256.new'``).
Run one make at a time in a folder (``make -j`` within one make is not
affected, since each stamp has one rule). The failed ECO 1 build was run
again alone; it synthesised the base again, since its stamp had been
deleted, and the netlist came out byte for byte the same.

Not run
=======

The release run, ``make signoff`` from a clean checkout with the whole
sign-off of all three configurations in one command (about 2.5 hours), was
not run.
