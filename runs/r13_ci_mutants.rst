Run 13: the mutant bar in CI
============================

CI ran on commit ``5f6683b``, whose layout is that of run 13, and failed in
its first step, the sign-off function checks. Every other step passed
(12 passed, 1 failed, 1,553 s). The report's lines:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 20 s
   PASS  coverage     3 of 3 items passed, 23 s
   FAIL  mutants      1 of 2 items passed, 174 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: survivor 28 (all): rtl/ppu_ingest.sv:510: bit 4 of a constant inverted in 'beat_count < 8'(BASELINE_BEATS)', ...

Diagnosis
---------

Mutant 28 changes no output (*Verification*, Known survivors). The sign-off
command replaces it by another draw once its proof finishes, and the score
is then 26 of 30. The proof runs under a CPU limit of 21 s. Its log gives
the time at which it ended in each run that kept a log:

.. list-table::
   :header-rows: 1

   * - run
     - proof of mutant 28
     - score
   * - run 13, ``make signoff``
     - proved in 15.5 s
     - 26 of 30
   * - run 13, ``--release``, with other jobs running
     - proved in 18.5 s
     - 26 of 30
   * - CI in a clean clone at commit ``3d30283``
     - proved in 16.1 s
     - 26 of 30
   * - CI on commit ``5f6683b``
     - cut at the limit, 17.5 s at the step that other runs reached at 14.4 s
     - 25 of 30
   * - mutant check alone, idle machine, next day
     - proved in 15.0 s
     - 26 of 30
   * - run 13, ``make signoff`` again at commit ``ef955a5``
     - proved in 16.3 s
     - 26 of 30
   * - run 13, ``--release`` after it, stopped once the mutant check failed
     - cut, 18.4 s at that step
     - 25 of 30
   * - mutant check alone, on eight of the cores
     - cut, 18.6 s at that step
     - 25 of 30
   * - mutant check alone, with the pending row below
     - cut, 18.1 s at that step
     - 25 of 30 (open)
   * - run 13, ``--release`` with the pending row, stopped
     - cut, 18.0 s at that step
     - 25 of 30 (fails, since a release allows nothing open)
   * - CI in a clean clone at commit ``e7f6fd2``
     - proved in 18.6 s
     - 26 of 30
   * - run 13, ``--release`` at commit ``7d180e0``, with the pending row
     - proved in 17.1 s
     - 26 of 30, release passed
   * - CI in a clean clone at commit ``ccee84a``, with the pending row
     - cut, 18.4 s at that step
     - 25 of 30 (open), CI passed

The proof does the same steps in every run, and only the machine's speed
moves its time. A slowdown of about a fifth is enough to cut it, and on the
same machine a fixed CPU-bound script varied by a fifth or more from one
run to the next. Running the check on fewer cores did not help. The ``patience``
setting does not change that limit (a trial at 12 left it at 21 s), and
nothing in the project's configuration does. The sign-off command's help
says that a proof is given about a minute.

What followed
-------------

The other four survivors of the draw need a view inside the design to be
caught, and the mutant check simulates without assertions. Each of them is
now a ``[[fault]]`` in ``signoff/ppu.toml`` (``tests/faults/``), so the
sign-off command itself shows that the bench on the RTL fails on every one
of them through its assertions:

.. code-block:: text

   PASS  faults       4 of 4 items passed, 68 s
   mutant29_data_gate   caught by bench:run/test=workload: Assertion failed in ppu_tb.dut.u_energy.data_clock_idle
   mutant14_stage_gate  caught by bench:run/test=workload: Assertion failed in ppu_tb.dut.u_energy.u_calc.g_idle_check[2].stage_clock_idle
   mutant24_pair_valid  caught by bench:run/test=workload: Assertion failed in ppu_tb.dut.g_slice[1].u_slice.pair_stage_holds_step
   mutant105_quad_last  caught by bench:run/test=workload: Assertion failed in ppu_tb.dut.g_slice[1].u_slice.done_stage_holds_last_step

That does not move the mutant score. The bar of 26 of 30 still holds only
while the proof of mutant 28 ends within its limit. Since the verdict on the
same design depends on the machine's speed, the bar is listed in
``signoff/pending`` as a fault of the sign-off command (a ``tool:`` row).
A run in which the proof finishes passes with a note on the row, and one in
which it is cut is open on the mutant check alone. The faults check above is
the project's own check that stands in, and the item stays open.
