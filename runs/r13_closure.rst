Run 13: closure and release 1.0
===============================

Run 13 rebuilt the layout of run 12 with antenna diodes at the input ports,
scan input buffers at their pins, longer SRAM capture chains, a corrected
extraction in the flow and a setup margin for fill, and added fill to the
GDS. The RTL gained assertions only, and synthesis gave the same netlist.
The figures come from ``make signoff SIGNOFF_FLAGS=--record`` at commit
``4d44739``, whose layout the trials below led to.

Changes and causes
------------------

**Antennas at the edge.** The abstract told the chip's router nothing of
the gates behind an input pin. Every input now has an ``sg13g2_antennanp``
beside the first cell that it drives, placed before global routing (287
diodes), and ``scripts/lef_antenna.py`` writes ``ANTENNAGATEAREA`` and
``ANTENNADIFFAREA`` on every pin of the abstract. The kit's antenna deck and
the stricter copy of it (``make antenna-strict``) found no marker on the
block's GDS, before and after the diodes. No ratio between 200 and 220
stands.

**Extraction in the flow.** The flow's extraction took the platform's via
resistance, a tenth of the kit's, and scaled resistance with capacitance, so
the routed fixes saw about a fifth of sign-off's wire resistance. It now
restores the kit's vias and scales capacitance alone by 1.12 and 0.88, as
sign-off does. On the layout with the diodes, the routed fixes then found
-0.63 ns where they had seen -0.03 ns, on the ring capture to baseline
subtraction path, and repaired it. In run 13 the flow's slack after the
routed fixes (+0.208 ns) lay 30 ps under sign-off's (+0.238 ns).

**Scan inputs.** The scan pins stood over the north-east map bank, so their
buffers were legalized 240 um away and the abstract showed that wire as a
0.18 pF pin load. The timing model then missed the flat block by up to
30 ps on the scan inputs. The scan field now lies 940 to 1,000 um from the
east edge, each scan input has its buffer at the pin, and every port path of
the model is within 10 ps of the flat block.

**SRAM capture chains.** The project's clock check found a capture flop of
basis bank 3 and one of ring bank 0 clocked up to 28 ps before their macro
at the fast corner, where the clock tree stage had estimated at least
0.08 ns after it. Routing and extraction took up to 0.13 ns off that
estimate. The chains now aim at 0.15 ns and get six rounds to converge, and
the least capture skew at the fast corner is now +0.037 ns. A trial at
0.18 ns moved one energy map register 0.588 ns from the mean clock arrival,
over the port skew limit of 0.5 ns, so the aim stays at 0.15 ns; the port
skew of run 13 is 0.477 ns.

**Fill and margin.** ``flow/fill.py`` fills the GDS in 200 um tiles up to
each layer's minimum density plus 2%. Timing the routed layout of run 12
with the fill's metal as grounded wires cost the worst setup paths up to
0.14 ns (4.0% more signal capacitance), which would have left run 12's
+0.031 ns below zero. The worst paths were not the sample buses to the
outer slices but the ring capture to baseline subtraction path and the
energy unit's Horner stage, both with weak drivers on long nets, so the
routed fixes now aim at 0.20 ns of setup slack instead of adding a register
stage. They also repair loads and slews before hold, since a hold delay cell
on a long net had broken its capacitance limit (302.5 fF against 300) in a
trial. On the layout of run 13 the same estimate takes the worst setup slack
from +0.238 ns to +0.158 ns (2.7% more signal capacitance, at most 0.116 ns
lost on the 20 worst endpoints).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 12
     - run 13
   * - setup slack, func mode, slow corner (ns)
     - +0.031
     - +0.238
   * - setup slack, func mode, typ corner (ns)
     - +2.060
     - +1.865
   * - setup slack, func mode, fast corner (ns)
     - +2.626
     - +2.413
   * - setup slack, shift mode, slow corner (ns)
     - +20.19
     - +20.50
   * - setup slack, shift mode, typ corner (ns)
     - +21.56
     - +21.92
   * - setup slack, shift mode, fast corner (ns)
     - +22.34
     - +22.52
   * - hold slack, func mode, fast corner (ns)
     - +0.080
     - +0.091
   * - hold slack, func mode, typ corner (ns)
     - +0.130
     - +0.158
   * - hold slack, func mode, slow corner (ns)
     - +0.208
     - +0.230
   * - hold slack, shift mode, fast corner (ns)
     - +0.080
     - +0.106
   * - hold slack, shift mode, typ corner (ns)
     - +0.183
     - +0.183
   * - hold slack, shift mode, slow corner (ns)
     - +0.321
     - +0.261
   * - port skew (ns)
     - 0.304
     - 0.477
   * - clock slew at the registers, typical (ps)
     - 98
     - 78
   * - antenna violations, router check
     - 0
     - 0
   * - antenna markers, kit deck
     - 0
     - 0
   * - antenna markers, stricter deck
     - 0
     - 0
   * - input ports with a diode
     - 0 placed for the pins (16 by repair)
     - 287
   * - DRC markers (main deck) and LVS
     - 0, clean (no fill)
     - 0, clean (filled GDS)
   * - mutants caught, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - placed cells
     - 98,187
     - 100,456
   * - cell area (mm2)
     - 1.704
     - 1.723
   * - power, typical (mW)
     - 124.5
     - 126.9
   * - IR drop VDD / VSS (%)
     - 0.096 / 0.089
     - 0.094 / 0.119

Density per layer, drawn and with fill (run 13, ``ppu_density.tsv``):

.. list-table::
   :header-rows: 1

   * - layer
     - drawn (%)
     - with fill (%)
     - kit minimum (%)
   * - Activ
     - 32.61
     - 37.00
     - 35
   * - GatPoly
     - 22.90
     - 22.90
     - 15
   * - Metal1
     - 26.91
     - 37.00
     - 35
   * - Metal2
     - 16.01
     - 37.00
     - 35
   * - Metal3
     - 21.74
     - 37.00
     - 35
   * - Metal4
     - 19.23
     - 37.00
     - 35
   * - Metal5
     - 15.61
     - 37.00
     - 35
   * - TopMetal1
     - 9.02
     - 27.00
     - 25
   * - TopMetal2
     - 0.00
     - 0.00
     - 25

The kit's density rules ran on the filled GDS of run 13 through the
sign-off command (``make density``), and only TopMetal2's global minimum
failed, as it must while the chip owns that layer:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1663 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (2139.84, 735.21) in ppu

Sign-off report
---------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        13 of 13 items passed, 18 s
   PASS  size         2 of 2 items passed, 20 s
           note: the design has 74301 of the 200000 cells planned
   PASS  coverage     3 of 3 items passed, 47 s
           note: 3 points in constant functions, or in code that constants switch off, are not counted
   PASS  placement    3 of 3 items passed, 47 s
   PASS  structure    6 of 6 items passed, 78 s
   PASS  antenna      1 of 1 items passed, 110 s
   PASS  grid         7 of 7 items passed, 117 s
   PASS  crossings    2 of 2 items passed, 179 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  macros       11 of 11 items passed, 179 s
   PASS  equiv        6 of 6 items passed, 196 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  parasitics   3 of 3 items passed, 208 s
   PASS  electrical   19 of 19 items passed, 210 s
   PASS  slack        30 of 30 items passed, 215 s
   PASS  corners      12 of 12 items passed, 219 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  mutants      2 of 2 items passed, 296 s
           note: survivor 2 (all): rtl/ppu_vector_slice.sv:57: u_energy.u_calc.gates[1].gate.rst_n stuck at 1 in 'if (!rst_n) begin', in the...
           note: survivor 14 (all): rtl/ppu_clock_gate.sv:15: u_energy.u_calc.gates[1].gate.test_enable stuck at 1 at pin SCE of u_energy.u_...
           note: survivor 24 (all): rtl/ppu_vector_slice.sv:57: g_slice[1].u_slice.multiply_valid stuck at 1 in 'if (!rst_n) begin', in the ...
           note: survivor 29 (all): rtl/ppu_energy.sv:98: 'lookup_valid != '0' stuck at 1, in the logic of u_energy.data_enable
           note: survivor 105 (control): rtl/ppu_vector_slice.sv:76: g_slice[1].u_slice.quad_last stuck at 1
   PASS  rtl          6 of 6 items passed, 341 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  gatesim      20 of 20 items passed, 424 s
   PASS  exceptions   3 of 3 items passed, 431 s
   PASS  constrained  19 of 19 items passed, 432 s
   PASS  clocks       10 of 10 items passed, 432 s
   PASS  sdc          20 of 20 items passed, 433 s
   PASS  power        3 of 3 items passed, 680 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  routing      6 of 6 items passed, 937 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 1078 s
           note: static, with ideal supplies: VDD at the 388 points of power.sources; VSS at the 344 points of power.sources
   PASS  lvs          11 of 11 items passed, 1360 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 1442 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ppu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Not run or not met
------------------

- The kit's extra DRC rules were not run, as at a release of this size.
- TopMetal2 density is 0% against the kit's global minimum of 25%; the
  layer belongs to the chip, and *Integration notes* say what its fill must
  add. The density rules are therefore off in the sign-off configuration
  and were run once on their own.
- The mutant score has no margin: the sign-off's mutant check runs without
  assertions, and no port shows the survivors (*Verification*). A
  ``--release`` run started while the antenna decks and the project's checks
  loaded the machine left the proof of mutant 28 undecided (25 of 30) and was
  stopped. It was started again on an otherwise idle machine, and other
  jobs were started only after its mutant check had passed (26 of 30).
- The fill's effect on timing is an estimate with the fill extracted as
  grounded wires (``make fill-timing``); sign-off does not see fill.
