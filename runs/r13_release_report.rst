Run 13: release run report excerpt
==================================

These are the check lines of ``signoff run signoff/ppu.toml --release`` at
commit ``7d180e0``, on the layout of run 13 that ``make signoff`` had
rebuilt from a clean build folder at commit ``ef955a5``, with the long notes
shortened. The configuration adds the four sign-off faults and lists the
mutant bar in ``signoff/pending`` as a ``tool:`` row
(``runs/r13_ci_mutants.rst``). Nothing failed under that row, since the
proof of mutant 28 finished (17.1 s), so nothing was open. Two earlier
release runs at the same layout were stopped once their mutant check had
failed on that proof. The run's own report is
``build/signoff/ppu_release/report.json`` after the same commands.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        13 of 13 items passed, 18 s
   PASS  size         2 of 2 items passed, 21 s
           note: the design has 74301 of the 200000 cells planned
   PASS  placement    3 of 3 items passed, 57 s
   PASS  coverage     3 of 3 items passed, 66 s
           note: 3 points in constant functions, or in code that constants switch off, are not counted
   PASS  structure    6 of 6 items passed, 76 s
   PASS  grid         7 of 7 items passed, 133 s
   PASS  antenna      1 of 1 items passed, 133 s
   PASS  crossings    2 of 2 items passed, 179 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  macros       11 of 11 items passed, 189 s
   PASS  equiv        6 of 6 items passed, 206 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  parasitics   3 of 3 items passed, 215 s
   PASS  electrical   19 of 19 items passed, 220 s
   PASS  slack        30 of 30 items passed, 225 s
   PASS  corners      12 of 12 items passed, 228 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  mutants      2 of 2 items passed, 297 s
           note: survivor 2 (all): rtl/ppu_vector_slice.sv:57: u_energy.u_calc.gates[1].gate.rst_n stuck at 1 in 'if (!rst_n) begin', in the...
           note: survivor 14 (all): rtl/ppu_clock_gate.sv:15: u_energy.u_calc.gates[1].gate.test_enable stuck at 1 at pin SCE of u_energy.u_...
           note: survivor 24 (all): rtl/ppu_vector_slice.sv:57: g_slice[1].u_slice.multiply_valid stuck at 1 in 'if (!rst_n) begin', in the ...
           note: survivor 29 (all): rtl/ppu_energy.sv:98: 'lookup_valid != '0' stuck at 1, in the logic of u_energy.data_enable
           note: survivor 105 (control): rtl/ppu_vector_slice.sv:76: g_slice[1].u_slice.quad_last stuck at 1
           note: nothing fails under the pending row ppu:mutants:all in signoff 1.6d: remove the row if its fault is mended
   PASS  rtl          6 of 6 items passed, 417 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  gatesim      20 of 20 items passed, 440 s
   PASS  exceptions   3 of 3 items passed, 462 s
   PASS  constrained  19 of 19 items passed, 464 s
   PASS  clocks       10 of 10 items passed, 464 s
   PASS  sdc          20 of 20 items passed, 466 s
   PASS  power        3 of 3 items passed, 711 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  routing      6 of 6 items passed, 885 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 1073 s
           note: static, with ideal supplies: VDD at the 388 points of power.sources; VSS at the 344 points of power.sources
   PASS  lvs          11 of 11 items passed, 1333 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 1393 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       4 of 4 items passed, 54 s
           note: the project is over 3 GB, so its copies lack 550 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ppu: 31 passed; not applicable: frozen, rebuilt, levels

The first release, at commit ``4d44739`` before the faults and the pending
row, passed in the same way with 30 checks (faults had nothing to judge).
