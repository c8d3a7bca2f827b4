Run 12: sign-off report excerpt
===============================

These are the check lines of the sign-off run on the layout of run 12
(``signoff run signoff/ppu.toml --record``), with the long notes shortened.
The full report is ``build/signoff/ppu/report.json`` after ``make signoff``.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        13 of 13 items passed, 18 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  placement    3 of 3 items passed, 55 s
   PASS  structure    6 of 6 items passed, 88 s
   PASS  coverage     3 of 3 items passed, 92 s
   PASS  antenna      1 of 1 items passed, 142 s
   PASS  grid         7 of 7 items passed, 147 s
   PASS  crossings    2 of 2 items passed, 197 s
   PASS  macros       11 of 11 items passed, 208 s
   PASS  equiv        6 of 6 items passed, 217 s
           note: compared only with scan_en = 0
   PASS  parasitics   3 of 3 items passed, 264 s
   PASS  electrical   19 of 19 items passed, 278 s
   PASS  slack        30 of 30 items passed, 288 s
   PASS  corners      12 of 12 items passed, 289 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  mutants      2 of 2 items passed, 305 s
   PASS  rtl          6 of 6 items passed, 400 s
           note: compared only with scan_en = 0
   PASS  gatesim      20 of 20 items passed, 413 s
   PASS  exceptions   3 of 3 items passed, 434 s
   PASS  clocks       10 of 10 items passed, 435 s
   PASS  constrained  19 of 19 items passed, 435 s
   PASS  sdc          20 of 20 items passed, 440 s
   PASS  power        3 of 3 items passed, 521 s
   PASS  routing      6 of 6 items passed, 762 s
   PASS  ir           2 of 2 items passed, 818 s
           note: static, with ideal supplies: VDD at the 388 points of power.sources; VSS at the 344 points of power.sources
   PASS  lvs          11 of 11 items passed, 1001 s
   PASS  drc          3 of 3 items passed, 1053 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ppu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
