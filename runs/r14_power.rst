Run 14: power recovery and release 1.1
======================================

Run 14 lowers the block's power on the sustained workload from 126.9 mW
(run 13, release 1.0) to 112.9 mW at the typical corner, with the function,
the frequency, the outline and the ports of release 1.0. The figures come
from ``make signoff SIGNOFF_FLAGS=--record`` at commit ``8337e84`` from a
clean build folder, which gave ``SIGNOFF PASS`` with the new power goal of
114 mW. The power tables come from ``scripts/power_groups.py`` on the power
check's instance table (``build/signoff/ppu/power/instances.tsv``) of that
run and of the ``make signoff`` of release 1.0 at commit ``1d2b631``, and the
tree figures from ``scripts/clock_tree.tcl`` on each routed layout with its
sign-off parasitics.

.. image:: ../doc/images/ppu_layout.png
   :alt: routed layout of run 14

Where the power went
--------------------

Half the power of release 1.0 was its clock. Most flip-flops took an edge
in every cycle, although many of them load once per record or per
configuration beat, and the tree held 1,125 delay buffers on the SRAM
capture flops besides its 3,224 buffers. The leaves aimed at 84 ps at the
slow corner, and drove five sinks on average, since the delay chains split
the leaf nets.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - group (typical corner, mW)
     - cells, 1.0
     - cells, 1.1
     - mW, 1.0
     - mW, 1.1
     - change
     - change (%)
   * - SRAMs
     - 12
     - 12
     - 46.350
     - 46.351
     - +0.000
     - 0.0
   * - flip-flops
     - 13,696
     - 13,696
     - 45.111
     - 39.085
     - -6.026
     - -13.4
   * - clock gates
     - 40
     - 56
     - 0.164
     - 0.196
     - +0.033
     - +19.9
   * - clock tree buffers
     - 3,224
     - 2,519
     - 20.330
     - 15.794
     - -4.536
     - -22.3
   * - SRAM capture delay buffers
     - 1,125
     - 0
     - 3.109
     - 0.000
     - -3.109
     - -100.0
   * - SRAM clock buffers
     - 0
     - 12
     - 0.000
     - 0.160
     - +0.160
     -
   * - other buffers and inverters
     - 23,231
     - 20,692
     - 6.693
     - 6.156
     - -0.537
     - -8.0
   * - other logic
     - 256,136
     - 259,576
     - 5.171
     - 5.119
     - -0.051
     - -1.0
   * - total
     - 297,464
     - 296,563
     - 126.927
     - 112.861
     - -14.066
     - -11.1

The counts include antenna diodes, tie cells and fill. Of the flip-flops'
6.0 mW, the formatter gave 2.1 mW, the basis write data 2.0 mW and ingest
1.7 mW.

Changes and causes
------------------

**Clock gates.** Seven register groups now sit behind ``ppu_clock_gate``,
each with its own load condition as the enable: the formatter's two event
slots (454 flops), the basis write data (384), the ingest bus payload (145),
the ingest baseline sums (163) and slot baselines (64), and the record
registers of the sequencer (20) and of the sample path (16). That is 1,246
more flops behind 16 new gates, and 11,822 of the 13,696 are gated now. The
*Specification* (section Clock gates) lists every group. The ingest
baseline pairs load only on the 32 beats that the baseline sums. Each gate
has an assertion that its clock gives an edge only with its enable, and a
sign-off fault that opens it in every cycle, on which the bench fails. The
equivalence check proves the routed netlist against this RTL. Synthesis
gave 77,257 cells, 2,026 fewer than before, since the enable muxes of those
registers are gone.

**SRAM clocks.** The SRAM capture flops used to take their edge late
through chains of ``sg13g2_buf_1`` and ``_2``. The SRAMs now leave the clock
net while the tree is built, and each gets an ``sg13g2_buf_8`` beside its
clock pins, fed from the leaf net of its earliest capture flop. The feed
climbs one level a round until every capture flop comes at least 0.15 ns
after its SRAM at both corners. In the first trial the SRAM pins hung on the
tree net itself, without the buffer. Their clock slew reached 1.36 ns and
the SRAM's clock to read data grew to 7.21 ns, so the buffer was added. On
run 14 every capture flop follows its SRAM by at least 0.153 ns, and the
project's clock check passes at every corner and mode.

**Leaf slew.** The clock tree stage set a fanout limit of 8 on the whole
design. The leaves now take the kit's fanout limit through clusters of
eight sinks, and a slew limit on the clock paths alone sets their aim. The
limit of 0.16 ns gives an aim of 123 ps at the slow corner (84 ps before).
The routed leaves reach 138 ps at the slow corner and 88 ps at the typical
corner, where sign-off allows 150 ps.

Clock tree, before and after
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - run 13
     - run 14
   * - tree buffers, delay buffers, clock gates
     - 3,224, 1,125, 40
     - 2,531 (12 at the SRAMs), 0, 56
   * - cells by size (buf_1, _2, _4, _8, _16)
     - 842, 1,325, 1,360, 694, 128
     - 0, 1,108, 729, 567, 127
   * - levels from ``clk`` to a flop
     - 10 to 20
     - 9 to 10
   * - leaves, mean sinks per leaf
     - 2,747, 5.00
     - 1,999, 6.87
   * - leaves with eight sinks
     - 377
     - 936
   * - tree wire (mm)
     - 389.6
     - 401.6
   * - tree capacitance at the typical corner (pF)
     - 113.6
     - 108.8
   * - insertion delay at the flops, slow (ns)
     - 2.085 to 2.942
     - 2.032 to 2.569
   * - insertion delay at the flops, typical (ns)
     - 1.314 to 1.895
     - 1.320 to 1.747
   * - insertion delay at the flops, fast (ns)
     - 0.889 to 1.328
     - 0.907 to 1.256
   * - clock slew at the flops, slow, typical, fast (ps)
     - 120.4, 77.9, 51.1
     - 137.5, 88.0, 58.0
   * - tree power at the typical corner (mW)
     - 23.6
     - 16.1

The insertion delays are the late arrivals of the rising edge at the flops'
clock pins. Sign-off's mean arrival is 2.098, 1.374 and 0.949 ns at the slow,
typical and fast corners. The tree's wire grew by 3%, since the leaves span
more sinks, but its capacitance fell by 4%, since it has 1,802 fewer cells
to drive. Level 9, which holds most of the leaves, takes 8.2 mW of the
tree's 16.1 mW.

Trials
------

Each change was first judged at the clock tree stage or at global route.
The power figures of the first three trials are estimates: typical corner,
placement parasitics and run 13's activity, which counted 126.0 mW on run
13's own clock tree stage. The routed trials were timed and powered by the
sign-off command's slack, clocks and power checks alone.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - trial
     - setup (ns)
     - power (mW)
     - outcome
   * - release 1.0 netlist, SRAMs on the tree, no buffer
     - +0.251 (tree)
     - 122.7 (est.)
     - SRAM pins on long nets
   * - the same, leaves at 123 ps
     - +0.129 (tree)
     - not estimated
     - SRAM clock slew 1.36 ns
   * - the same, a buffer at each SRAM
     - +0.592 (tree)
     - 119.9 (est.)
     - kept
   * - gated RTL, leaves at 123 ps, routed
     - +0.238
     - 113.2
     - kept, port skew 0.103 ns
   * - gated RTL, leaves at 154 ps (limit 0.20 ns)
     - -0.405 (global route)
     - not run
     - stopped below the route floor of -0.40 ns
   * - gated RTL, leaves at 139 ps (limit 0.18 ns), routed
     - +0.213
     - 111.6
     - left out
   * - run 14 (gated RTL, 123 ps)
     - +0.320
     - 112.9
     - release 1.1

The trial at 139 ps saved another 1.6 mW, but it cost 25 ps of setup slack
and moved the port skew from 0.10 to 0.40 ns against the limit of 0.5 ns,
with a clock skew of 0.65 ns, so it was left out. The trial at 154 ps lost
its setup on the global routes on the path from the sample path's baseline
register to the difference stage, which repair had strung with buffers. The
port skew of run 14 (0.307 ns) differs from that of the first routed trial
(0.103 ns) on an RTL that changed only the ingest slot baselines from one
array to one register a slot.

Sign-off report
---------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        13 of 13 items passed, 14 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  placement    3 of 3 items passed, 40 s
   PASS  structure    6 of 6 items passed, 62 s
   PASS  coverage     3 of 3 items passed, 67 s
   PASS  antenna      1 of 1 items passed, 90 s
   PASS  grid         7 of 7 items passed, 97 s
   PASS  macros       11 of 11 items passed, 149 s
   PASS  crossings    2 of 2 items passed, 150 s
   PASS  parasitics   3 of 3 items passed, 166 s
   PASS  electrical   19 of 19 items passed, 167 s
   PASS  equiv        6 of 6 items passed, 170 s
   PASS  slack        30 of 30 items passed, 170 s
   PASS  corners      12 of 12 items passed, 174 s
   PASS  mutants      2 of 2 items passed, 238 s
           note: survivor 2 (all): rtl/ppu_vector_slice.sv:57: u_energy.u_calc.gates[1].gate.rst_n stuck at 1 ...
           note: survivor 14 (all): rtl/ppu_clock_gate.sv:15: u_energy.u_calc.gates[1].gate.test_enable stuck at 1 ...
           note: survivor 24 (all): rtl/ppu_vector_slice.sv:57: g_slice[1].u_slice.multiply_valid stuck at 1 ...
           note: survivor 28 (all): rtl/ppu_energy.sv:98: 'lookup_valid != '0' stuck at 1, in the logic of u_energy.data_enable
           note: survivor 105 (control): rtl/ppu_vector_slice.sv:76: g_slice[1].u_slice.quad_last stuck at 1
   PASS  rtl          6 of 6 items passed, 268 s
   PASS  exceptions   3 of 3 items passed, 342 s
   PASS  constrained  19 of 19 items passed, 342 s
   PASS  clocks       10 of 10 items passed, 343 s
   PASS  sdc          20 of 20 items passed, 343 s
   PASS  gatesim      20 of 20 items passed, 371 s
   PASS  power        3 of 3 items passed, 544 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  routing      6 of 6 items passed, 712 s
   PASS  ir           2 of 2 items passed, 835 s
   PASS  lvs          11 of 11 items passed, 1043 s
   PASS  drc          3 of 3 items passed, 1120 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       11 of 11 items passed, 115 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ppu: 30 passed; not applicable: frozen, rebuilt, levels, record

figures: power_mw=112.86 setup_slack_ns=0.31951 hold_slack_ns=0.091166, port
skew 0.307 ns, clock slew 88.0 ps, IR drop 0.098% (``VDD``) and 0.079%
(``VSS``), 95,028 placed cells and 1.664 mm2 of cells (1.7235 mm2 in run 13).

Release run
-----------

``signoff run signoff/ppu.toml --release`` at commit ``11dd533``, on the
same layout and with the check-models row in ``signoff/pending``, passed
with nothing open. Its check lines are:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        13 of 13 items passed, 16 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  coverage     3 of 3 items passed, 23 s
   PASS  placement    3 of 3 items passed, 43 s
   PASS  structure    6 of 6 items passed, 72 s
   PASS  grid         7 of 7 items passed, 108 s
   PASS  antenna      1 of 1 items passed, 112 s
   PASS  crossings    2 of 2 items passed, 185 s
   PASS  parasitics   3 of 3 items passed, 198 s
   PASS  electrical   19 of 19 items passed, 200 s
   PASS  macros       11 of 11 items passed, 200 s
   PASS  slack        30 of 30 items passed, 209 s
   PASS  corners      12 of 12 items passed, 211 s
   PASS  equiv        6 of 6 items passed, 213 s
   PASS  mutants      2 of 2 items passed, 292 s
   PASS  exceptions   3 of 3 items passed, 433 s
   PASS  rtl          6 of 6 items passed, 434 s
   PASS  gatesim      20 of 20 items passed, 434 s
   PASS  clocks       10 of 10 items passed, 434 s
   PASS  constrained  19 of 19 items passed, 435 s
   PASS  sdc          20 of 20 items passed, 436 s
   PASS  power        3 of 3 items passed, 640 s
   PASS  routing      6 of 6 items passed, 801 s
   PASS  ir           2 of 2 items passed, 1019 s
   PASS  lvs          11 of 11 items passed, 1273 s
   PASS  drc          3 of 3 items passed, 1392 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       11 of 11 items passed, 124 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ppu: 31 passed; not applicable: frozen, rebuilt, levels

Project checks
--------------

The project's checks in ``make signoff`` passed but one. The floorplan and
scan targets, the TopMetal2 check, the clock and SRAM capture skew at every
corner and mode, the scan flush through all eight chains, the four-state
runs on the RTL and the routed netlist, the view checks, the power table
and the clock tree report with their self-tests all passed. The routing
trial of the abstract did not run in ``make signoff``, since its make call
stopped at the failed model check. It ran alone afterwards on the same
views and passed: 429 of 429 block pins reached, 0 router violations.

The timing model check failed on one port path. The slow-corner hold of
``m_axis_tready`` is -0.6837 ns on the Liberty view and -0.6446 ns on the
flat block, 39.1 ps apart against a tolerance of 10 ps. Every other port
path agrees within 7.7 ps. The view is written by the layout tool, and the
flat block is timed by OpenSTA. On the same netlist, parasitics and
constraints, the layout tool's timer puts the hold path of
``m_axis_tready`` 42 ps faster than OpenSTA, all of it on the B2 to Y arc of
one ``sg13g2_a22oi_1`` in the event output stage's load mux (0.090 against
0.123 ns). That cell has state-dependent arcs for B2, and the two timers
were taken to choose differently among them; run 15 found that both take
the same arc and the layout tool adds a joint-input credit
(``runs/r15_eco.rst``). The path runs through a 0.51 ns hold delay
cell that the repair on the global routes put at the pin, so in run 13 this
path was not the port's worst. A view written by OpenSTA's own model writer
missed the flat block by up to 197 ps on setup, so it cannot stand in. The
difference makes the view pessimistic for the chip's hold fixing on this
one input and does not hide a miss. It stands in ``signoff/pending``.

Fill, density and antennas
--------------------------

The fill's estimated effect (``make fill-timing``, fill as grounded wires)
takes the worst setup slack at the slow corner from +0.320 ns to +0.272 ns
and adds 2.6% to the signal nets' capacitance. The largest loss on the 20
worst endpoints is 0.090 ns, so run 14 meets setup with fill by this
estimate and keeps the 0.15 ns margin that release 1.1 asks for. The kit's
density rules ran on the filled GDS (``make density``), and only
TopMetal2's global minimum (TM2.c) failed, as in run 13, since the chip
owns that layer. The sign-off antenna check found no violation.
The stricter copy of the kit's antenna deck (``make antenna-strict``), which
flags every net that the kit's own deck flags, found no marker on the
block's GDS in 1,976 s. The kit's own deck did not run on run 14.

CI
--

``.ci/run`` in a clean clone of commit ``681b4bc``, with an empty ``HOME``
and its build folder under ``/var/cache``, passed in 22.7 minutes: 16 steps
passed and none failed. The model check's step was open, as
``signoff/pending`` lists it, with the same 39.1 ps on ``m_axis_tready``.

What was not run
----------------

The kit's extra DRC rules did not run, as in release 1.0. The power figure
rests on the SRAMs' Liberty models and leaves glitches out.
