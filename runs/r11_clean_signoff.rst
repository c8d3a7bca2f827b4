Runs 11 and 12: clean rebuild and sign-off
==========================================

``make signoff`` removed the build folder, rebuilt every stage from the
committed sources in about 15 minutes and ran the sign-off command and the
project's checks. Sign-off passed 28 checks, among them DRC, LVS, IR drop,
slack in both modes at every corner, clocks and electrical. It failed the
mutant bar (25 of 30, where one mutant that changes no output was left
undecided by its proof) and the record check, since ``runs/signoff.csv`` had
no row yet. Of the project's checks the clock check failed at the fast
corner:

.. code-block:: text

   check_clock: fast func FAIL u_basis.g_bank[1].u_bank.u_macro port A, 64 capture flops,
                skew -0.008 to 0.136 ns

The capture delay chains were sized at the slow corner, and at the fast
corner they shrink more than the tree's own spread, so one flop of B1 was
clocked 8 ps before its macro. Run 12 measures each capture leaf's early
skew after the chains are in and adds one ``sg13g2_buf_1`` to any chain
whose flops come within 0.08 ns of their macro.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 12
   * - capture skew at the fast corner (ns)
     - -0.008 (B1)
     - +0.036 or more
   * - project clock check
     - fail
     - pass
   * - sign-off setup / hold (ns)
     - +0.074 / +0.087
     - +0.031 / +0.080
   * - placed cells
     - 97,353
     - 98,187
   * - cell area (mm2)
     - 1.694
     - 1.704

Run 12 is the layout of the final sign-off run, whose figures the README
gives. The scan flush moved 512 bits through the eight chains, the
four-state check found no unknown control output after reset, and no
TopMetal2 shape was found in the GDS.
