Run 20: BIST entry that waits out pauses and drops a cutting header
==================================================================

Run 20 makes release 1.7. It mends two faults of ingest's BIST entry that
``ppu`` and ``ppu_l4`` share, lays both blocks out again from the same
floorplans and outlines, and makes ECO 2 in metal again on each new base.
The figures come from ``make signoff SIGNOFF_FLAGS=--record`` started at
commit ``f7190ec`` in a clean checkout with a clean build folder, with no
file that it reads changed while it ran and no stage's content stamp
renewed by hand. Trial figures name their trial.

The changes
-----------

- **Pauses at BIST entry.** Under the BIST hold, ingest cut the packet in
  progress at the first edge with ``s_axis_tready`` high and
  ``s_axis_tvalid`` low. AXI4-Stream lets a source leave ``TVALID`` low
  between any two transfers of a packet (AMBA 4 AXI4-Stream Protocol
  Specification), so a record whose builder
  paused after ``bist_en`` rose was dropped. A 4-bit count now takes the
  cut at the 16th edge in a row with ``s_axis_tready`` high and
  ``s_axis_tvalid`` low; a transfer, or an edge with ``s_axis_tready`` low,
  starts it again. A pause of up to 15 cycles is then part of the packet,
  and a builder that has stopped still never holds the entry up.
- **A header that cuts the packet in progress.** Ingest set its packet
  state again for any header, so under the hold a header that cut the
  packet in progress became the packet in progress, and its packet went
  in. Because ``s_axis_tready`` is set a cycle ahead, such a header can't be
  refused. It now closes the packet and opens none: a bit beside it in the
  input slice marks it, ``s_axis_tready`` is low after it, and the parser
  drops it with the packet that it cuts, counting both as malformed. The
  interface states that exception to the rule that no header transfers
  from edge *n* + 3 on (*Interface*, section BIST).

The bench
---------

The quiet bench (*Verification*, section Quiet bench) follows the packet in
progress at the pins, expects the cut at the 16th idle edge, and has four
new runs: ``record_pause``, ``cut_by_map``, ``cut_by_record`` and
``map_cut``. ``record_gap`` now leaves 16 idle cycles and checks the cut at
the 16th, and the open-packet runs fail when no cut comes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - quiet bench, Verilator
   * - release 1.6 (before the mend)
     - 5 of 16 pass, on ``ppu`` and on ``ppu_l4`` alike. ``record_pause`` drops the record (103 beats left 300
       cycles after ``bist_en``); ``cut_by_map``, ``cut_by_record`` and
       ``map_cut`` see beat 1 of the cutting header's packet transfer after
       it; the five open-packet runs, ``record_gap`` and ``cut_waiting`` see
       no cut at the 16th idle edge, since ``s_axis_tready`` fell at the
       first
   * - release 1.7
     - 16 of 16 pass on ``ppu`` and ``ppu_l4``, also in the project's
       simulator on ``ppu``; the record's ``bench-quiet`` steps passed in
       both simulators on both blocks and on both ECO 2 copies

ECO 2's patch leaves ``ppu_ingest.sv`` as it is, so its copies run the same
ingest; the bench was not run on ECO copies of release 1.6's RTL.

The locked testbench's eleven runs pass on the mended RTL. Two new faults
plant each half of the mend back out and fail the quiet bench as they must
(``bist_first_idle_cut``: "record with pauses not completed";
``bist_cut_header_opens``: "beat 1 transfers at edge 715, after the cut at
edge 712"), and the never-cut fault now fails at the 16th idle edge.

Mutants
-------

The new expressions move the draw of ``ppu``: release 1.6's survivors 2,
24, 28, 105 and 107 are now 3, 25, 29, 104 and 106, and mutant 0, the
state test inverted in the drop of a cutting header, is new. The main
bench never leaves a packet in progress at BIST entry and fails any header
from edge *n* + 3 on, so it can't reach mutants 0 and 104, and ``ppu``
scored 25 of 30 (``signoff run signoff/ppu.toml --only mutants``). Every
configuration now runs the quiet bench's sixteen runs as two extra benches
of the mutant and coverage checks, and ``ppu`` scores 26 of 30 and 19 of 20
(``--only bench,mutants``). A release counts the main bench alone, where
``ppu`` stays at 25 of 30, under the bar. ``ppu_l4``'s draw did not move:
27 of 30 and 19 of 20 with and without the quiet bench.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - trial
     - result
   * - t1: both blocks laid out with the mended RTL, the flow of release
       1.6 and the tie net's reroute taken out (``scripts/signoff_steps.sh``
       in a clean clone of ``625ffb0``)
     - ``ppu``: flow setup +0.279 ns, hold +0.100 ns, fill estimate
       +0.229 ns, 113.16 mW at sign-off's power check; sign-off's
       parasitics check passed on ``ppu`` and ``ppu_eco2`` with no net
       rerouted. ``ppu_l4``: +0.300 ns, hold +0.083 ns. ECO 2 kept
       +0.79 ns at its ends on ``ppu``, and on ``ppu_l4`` missed setup by
       0.331 ns at the count's flop ``spare_4_3_24``: its path ran through
       gates of four clusters, each hop a 440 um wire driven by a
       ``_1`` spare with 1.2 to 1.8 ns slews. The count's four reset gates
       (NOR2) stood in three other clusters, because the spare type check
       counted the mapped cells but not the last gates that the assignment
       adds after them, and the count's own nets weighed as uncritical.
       ``m_axis_tdata[29]`` kept +0.083 ns. The ECO self-test on ``ppu``
       missed setup by 0.704 ns in its route check.
   * - t2: the ECO stage on t1's bases, with the last gates counted, NOR2
       barrable, a new register's cone weighed, and the old net joined at
       a last XOR
     - The first three changes brought the count to +2.2 ns, but the
       mapping, now without NOR2, put an inverter on the old net at each
       insertion point, on the path that the base timed:
       ``m_axis_tdata[31]`` fell to -0.029 ns. With the old net joined at a
       last XOR that the assignment adds, ``ppu_l4``'s ends kept +0.143 ns
       (``m_axis_tdata[29]``) and ``ppu``'s +0.840 ns. Both self-tests
       passed, 8 of 8 steps each. The worst ends ran through the
       formatter's beat select, where the base's repair had left
       ``sg13g2_nor3_1`` and ``sg13g2_inv_1`` drivers with 1.0 to 1.3 ns
       slews on 0.07 to 0.15 pF: 4.3 ns of the path before ECO 2's XOR.
       3,345 of ``ppu_l4``'s 72,342 driven nets had slews over 0.75 ns,
       1,655 over 1.0 ns, against the kit's limit of 2.5 ns.
   * - t3: every signal net held to 0.75 ns at the slow corner in the
       layout sessions (``set_max_transition``), on both blocks
     - ``ppu_l4``: flow setup +0.584 ns, hold +0.054 ns, 76,996 cells
       (72,871 in t1), fill estimate +0.535 ns, 66.79 mW at sign-off's power
       check; ECO 2's ends kept +1.143 to +1.934 ns, and its fill estimate
       gave +0.535 ns. ``ppu``: +0.530 ns, 100,766 cells, but 114.35 mW,
       over its goal of 114 mW. ``ppu`` therefore keeps the kit's limit,
       and the record lays it out as in t1 with t2's ECO stage.

Sign-off
--------

The record run, ``make signoff SIGNOFF_FLAGS=--record`` in a clean
checkout of ``f7190ec`` with a clean build folder under ``/var/cache``,
gave:

.. code-block:: text

   SIGNOFF PASS ppu_l4: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS ppu_eco2: 30 passed; not applicable: lock, rebuilt, levels, record
   SIGNOFF PASS ppu_l4_eco2: 30 passed; not applicable: lock, rebuilt, levels, record
   SIGNOFF PASS ppu: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   signoff: ppu: 24 steps passed
   signoff: ppu_l4: 24 steps passed
   signoff: ppu_eco2: 28 steps passed
   signoff: ppu_l4_eco2: 28 steps passed
   signoff: common: 7 steps passed
   (each with 0 steps open, 0 failed and 0 that did not run)

The run took 1 h 39 min (06:09 to 07:48 UTC) with nothing else running
but short checks. The faults check passed 20 of 20 on ``ppu``, 7 of 7 on
``ppu_l4`` and 3 of 3 on each ECO configuration; the spare-pool steps gave
shares of 1.57% and 1.46% of the placed logic cells as placed (bound 0.8 to
1.6%), and every fill estimate and its self-test passed.

The clone had no lock folder beside it, so the lock check read N/A there.
``signoff run signoff/<configuration>.toml --only lock`` in the main
checkout at the same commit passed on all four configurations (3, 3, 2 and
2 items). No stage's content stamp was renewed by hand, and the layouts of
``ppu`` and ``ppu_l4`` repeat trials t1 and t3 exactly (flow setup
+0.279 ns and +0.584 ns, 95,762 and 76,996 cells). ``runs/signoff.csv``
holds the figures that the record wrote.

Timing and power
----------------

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - figure (sign-off)
     - ``ppu``
     - ``ppu_eco2``
     - ``ppu_l4``
     - ``ppu_l4_eco2``
   * - setup, slow corner (ns)
     - +0.322
     - +0.322
     - +0.575
     - +0.575
   * - setup with the fill estimate (ns, at least +0.15)
     - +0.229
     - +0.229
     - +0.535
     - +0.535
   * - worst setup at the ECO's ends, stage timing (ns)
     -
     - +0.840
     -
     - +1.143
   * - hold, fast corner, both modes (ns)
     - +0.093
     - +0.093
     - +0.045
     - +0.045
   * - shift setup, slow corner (ns)
     - +8.650
     - +8.632
     - +13.957
     - +13.956
   * - port skew, functional and shift (ns)
     - 0.241, 0.276
     - 0.241, 0.276
     - 0.108, 0.332
     - 0.108, 0.667
   * - clock slew, typical corner (ps)
     - 92
     - 92
     - 118
     - 118
   * - static IR drop, worst rail
     - 0.069%
     - 0.069%
     - 0.065%
     - 0.065%
   * - placed cells
     - 95,762
     - 95,762
     - 76,996
     - 76,996
   * - power, typical corner (mW)
     - 113.16
     - 113.15
     - 66.79
     - 66.78
   * - nets rerouted by the ECO
     -
     - 73
     -
     - 128

``ppu_l4``'s clock slew is 118 ps against 96 ps in run 19 (at most
150 ps), and its hold +0.045 ns against +0.090 ns. Neither was traced to its
cause. Its fill estimate gives +0.575 ns bare and +0.535 ns with the fill,
and ``ppu``'s +0.322 ns and +0.229 ns. ``ppu_l4_eco2``'s shift port skew of
0.667 ns (at most 1.2 ns) is at the count's spare flops, whose cluster clock
gate sits on the tree as the base placed it.
