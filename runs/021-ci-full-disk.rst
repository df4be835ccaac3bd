CI on a full disk
=================

The CI run of commit ``b580910`` failed after 1,938 s with exit 2. Every
sign-off step before it passed, and so did the floorplan and scan check and
the assertion self-tests. The equivalence proof of the placed netlist then
ended undecided after 883 s, where the run of ``e966077`` had proved it in
22 s.

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search reached the
   end of its disk budget; no-proof no relation between the registers was found
   eqcheck: exit 2 after 883 s

Diagnosis
---------

The disk that holds the build folders had 1.3 GB free. Old trial layouts and
the build folders of earlier record and release runs filled it, and the proof
ran out of working space. The commit changed only records and documents
after ``e966077``, so the netlist and the RTL under proof were those of the
passing run. The slow early sign-off (532 s for the exceptions item, against
392 s) came from the same full disk.

Fix
---

The old build folders were deleted, which left 93 GB free. ``.ci/run`` now
stops before ``make ci`` when less than 10 GB is free for ``build/``
(``CI_MIN_FREE_GB`` sets the figure), so that a full disk is named as the
cause. With ``CI_MIN_FREE_GB=100000`` it stopped as it must.

.. code-block:: text

   CI: 93 GB free for build/, at least 100000 GB needed
   CI: too little free disk for build/

A fresh clone of ``b580910``, with an empty home folder, then passed
``.ci/run`` in 1,143 s, of which the early sign-off of the placed DEF took
543 s after the flow. ``.ci/run`` now calls ``make -j 3`` with its output
kept by target, so that the bench and mutants run beside the flow and the
assertion self-tests. A fresh clone with both changes passed in 743 s. The
lock is not compared in these clones, since they stand alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Free disk
     - Equivalence of the placed netlist
     - CI
   * - ``b580910``, failed landing
     - 1.3 GB
     - undecided after 883 s
     - exit 2 after 1,938 s
   * - ``b580910``, fresh clone
     - 93 GB
     - equivalent after 31 s
     - pass in 1,143 s
   * - ``b580910`` with the new ``.ci/run``, fresh clone
     - 91 GB
     - equivalent after 27 s
     - pass in 743 s
