Function checks and CI
======================

The sign-off's function checks of ``bd_eval`` (design, testbench, coverage, mutants) first ran on commit 6c339ae.
Design, testbench and coverage passed at once (12 runs in about 6 s, 97.8% of lines and 95.5% of branches). The
mutant check did not start:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 277 s
           error run: with no mutant on, run test=workload of bd_eval_tb does not pass on the RTL as Yosys reads it:
           BENCH FAIL, after: MISMATCH ... got 080483 0c41db 0cedc2 1f7c29 sum 40b049,
           expected 0815fa 0c5c4a 0ceebb 212494 sum 428593

The front end that the check reads RTL with took two writes through a variable part-select
(``lane_rates[24*engine_user +: 24]`` in the rate unit and ``user_shift[5*finish_user +: 5]`` in the channel store)
as writes to the wrong slot. With the rate unit alone converted by hand, users 1 to 3 read 0; with the store's shift
also wrong, every rate came out a few LSB off. Both writes now go through a loop of constant selects, which is the same
logic, and the mutant check passed on commit c187150:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 718 s

It caught 26 of 30 mutants overall and 18 of 20 in control logic. The six survivors are explained one by one in
``tb/mutant_survivors.rst``. None of them can change an output in ``func``. The same analysis found one weakness of
the testbench that no survivor showed: a threshold written into the wrong column is not caught, because normalization
gives every column a similar norm.

The lane's own draw of 30 mutants (over the lane's modules only) caught 22, below the bar of 26, and stays in
``signoff/pending``.

CI
--

``make ci`` on a fresh clone of commit 8816ef7, with an empty HOME, ran its nine steps in 15 min 21 s on 6 threads
and ended with ``9 passed, 0 failed``. The mutant check is most of that (569 s). The lane's function checks run without
mutants in CI, because the top's draw already covers the lane's modules through the same testbench.
