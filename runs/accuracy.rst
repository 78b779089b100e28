Lane accuracy runs
==================

The accuracy table of the lane numerics (section "Accuracy") took its figures from ten runs of the accuracy script
that drew one dependent form alone, stream 1 = j x stream 0, while its rows name the equal, -1 and -j forms as well.
Two groups of the named kinds exceeded it: a -1 form group whose full-rank user 2 is 0.1032 bit/s/Hz off at 40 dB
against the table's 0.015, and a weak-stream group whose user 0 is 0.3506 off against 0.33. The section "Identity
reflector and pivot row" gave 0.022 for a full-rank user beside a kept dependent direction.

The change
----------

``model/accuracy.py`` now draws each dependent form as a kind of its own (``--forms``, default ``1,j,-1,-j``) and can
draw a subset of the kinds (``--kinds``). The dependent stream is built from stream 0's integers, so it is exact in the
16-bit input. Each dependent kind prints a row for its full-rank users and one for its dependent users, and counts the
groups in which the lane gave a dependent user's second stream a reflector. One draw of a dependent group feeds both
rows. With ``--forms=j`` every row but the dependent users' repeats the old script for the same seed and size, which
was compared at ``--groups 30 --seed 3`` only. The old script drew the dependent users' row from a second set of
groups, so that row of the old runs cannot be repeated.

``tests/cases/accuracy_groups.txt`` holds the two groups, and ``python3 tests/cases/check_accuracy_groups.py`` gives::

    group 1: 16'hB3FF user 2 beat 7.80768 reference 7.90330 error 0.0956 ok
    group 1: 16'h9720 user 2 beat 20.89885 reference 21.00194 error 0.1031 ok
    group 1: 16'h7A71 user 2 beat 34.18449 reference 34.28767 error 0.1032 ok
    group 2: 16'h7A71 user 0 beat 28.49382 reference 28.14319 error 0.3506 ok

It exits non-zero on a copy with one expect value changed by 1e-5, on one with 100 added to a sample of user 3 (three
lines MISMATCH), on a stream short of one pair, on an empty file and on a missing one.

Runs
----

Every run used one thread (``OMP_NUM_THREADS=1``), four at a time. The main runs used the script as
of the commit that added ``--forms``, the rare-group runs the commit that added ``--kinds``. Without ``--kinds`` both
draw the same groups (the same output, byte for byte, at ``--groups 3 --seed 3 --forms=j``).

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - run
     - command
     - time a seed
   * - main
     - ``python3 -m model.accuracy --groups 10000 --seed S``, S = 1 to 8
     - 24 to 27 min
   * - rare groups
     - ``python3 -m model.accuracy --groups 50000 --seed S --kinds=dependent,weak --forms=-1,-j``, S = 11 to 14
     - 34 to 35 min

Some of the runs' lines, each after its seed::

    seed 2:  dependent -1 kept      1 of 10000 groups kept a dependent user's second direction
    seed 5:  dependent -1 full kept 3.09e-02 1.29e-02        2    0.0776    0.0786    0.0788    0.0788    0.0788
    seed 12: dependent -1 kept      4 of 50000 groups kept a dependent user's second direction
    seed 12: dependent -1 full kept 2.86e-02 1.47e-02        8    0.0888    0.0903    0.0905    0.0905    0.0905
    seed 12: dependent -1 own kept  4.80e-02 5.82e-05        8    0.0662    0.0683    0.4722    2.2677    5.0692

The -1 form kept a direction in one group each of seeds 2, 5, 6 and 8 and in 3, 4, 3 and 5 of seeds 11 to 14, 19 of
280,000 groups. No run kept one in the equal (80,000 groups), j (80,000) or -j form (280,000). The weak row's largest
error came from seed 7 (0.3572 at 40 dB), and the rare-group runs reached 0.3415.

Before and after
----------------

Largest rate error at 0 to 40 dB of the strongest user, in bit/s/Hz. The figures before are release 1.7's, rounded up
from ten runs of 10,000 groups (j form alone). The figures after are the largest of the runs above, as printed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - users
     - before
     - after
   * - full rank, spreads 0 to 30 dB, other users of repeated and dependent groups
     - 0.015
     - 0.0141 (equal, j and -j groups), 0.0905 (-1 groups, 0.1032 in the test group)
   * - weak second stream and the other users of its group
     - 0.33
     - 0.3572
   * - dependent users at 0, 10, 20, 30, 40 dB
     - 0.011, 0.068, 0.55, 2.5, 5.5
     - equal 0.0088; j 0.0097, 0.0579, 0.4820, 2.2956, 5.2313; -1 0.0662, 0.0711, 0.5746, 2.5429, 5.4838; -j 0.0110,
       0.0599, 0.5008, 2.3669, 5.3671
   * - kept direction, dependent user at 0 dB / full-rank user beside it
     - 0.057 / 0.022 (-1 and -j)
     - 0.0662 / 0.0905 (-1 alone)

Not run or not checked
----------------------

- No RTL, testbench, layout or sign-off run. Only the model was run, so that the design's beats equal the model's bit
  for bit for the two groups was not checked here.
- The figures are not bounds. The weak row rose from 0.3339 after four main seeds to 0.3572 after eight, and the -1
  rows rest on 19 groups.
- The old runs' dependent-user row cannot be repeated with the new script, and the old figures were not run again.
- The script's count of kept directions looks at the lane's identity flags alone. That the reference drops the same
  direction was not checked group by group.
