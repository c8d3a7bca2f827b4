Run 18: metal-only ECO 2 on both blocks, the event sequence count
=================================================================

Run 18 makes one functional change on the released layouts of both blocks,
in metal and via layers alone: event beat 3 bits ``[31:28]`` carry the
event's sequence count, the *k*-th event sent after a reset carrying *k*
mod 16. Every register that the change adds joins a scan chain in the same
metal change. The base layouts are release 1.4's (run 17), rebuilt from
their own files, and are signed off beside the ECO layouts from the same
commit. The figures come from ``make signoff SIGNOFF_FLAGS=--record``
started at commit ``5c3953d`` in a clean checkout with a clean build
folder, with no file that it reads changed while it ran. The release run,
``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of
``d139b9a`` with a clean build folder, repeated the build and passed on
all four configurations (section The release run). Trial figures name
their trial.

The change
----------

The RTL patch (``eco/eco2/rtl.patch``) adds a 4-bit count to the formatter,
behind a clock gate of its own whose enable is the registered pop
(``restart``). The gate opens in reset, as every clock gate of the design
does, and the count clears synchronously. Beat 3 takes the count where it
loads into the output register, as it takes the drop counts, and the count
steps in the next cycle, so ``m_axis_tready`` reaches no new logic.

The patched netlist of each block has 4 new registers and a new clock gate,
and 4 registers change their next state, ``m_axis_tdata[28]`` to
``m_axis_tdata[31]``. The ECO stage (``scripts/eco_patch.py``) took the
cones back to registers and ports:

- the count's next state, its own value plus one, or zero in reset,
- the gate's enable, ``restart`` or reset,
- the difference of each output bit at the data input of its load mux,
  which is the count bit while beat 3 is selected and zero otherwise.

The reset comes late from its buffer tree, so the stage reads it from the
net of that tree nearest the change and gives each output that the reset
forces its own last gate. A development trial of the stage on ``ppu_l4``
with the reset three gates deep, before t1, missed setup by 0.58 ns at the
count's inputs.

Spares used and nets rerouted
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``ppu``
     - ``ppu_l4``
   * - gates
     - 28: 21 mapped, 5 last gates for the reset, a buffer for a far input
       and one for the fanout limit
     - 28: 20 mapped, 5 last gates for the reset and 3 buffers for the
       fanout limit
   * - spares used
     - 34 in 5 clusters: 28 gates, 4 flops, a clock gate and the
       ``scan_en`` buffer
     - 34 in 5 clusters: 28 gates, 4 flops, a clock gate and the
       ``scan_en`` buffer
   * - the count's cluster
     - 6_3: 4 flops, the clock gate, the ``scan_en`` buffer and 11 gates
     - 4_3: 4 flops, the clock gate, the ``scan_en`` buffer and 11 gates
   * - other clusters
     - 6_2 (7), 5_3 (5), 7_3 (3), 5_2 (2)
     - 4_2 (6), 5_3 (6), 3_3 (4), 3_2 (1)
   * - buffers for the fanout limit
     - ``spare_6_2_2`` on the reset tap
     - ``spare_4_2_3`` on the reset tap, ``spare_5_3_3`` and
       ``spare_5_3_2`` on ``beat[1]`` and ``beat[0]``
   * - nets touched by the edits, whose wires were removed
     - 59
     - 57
   * - nets rerouted (sign-off ``[frozen]``)
     - 69
     - 78
   * - cells added, moved, resized, removed
     - 0, 0, 0, 0
     - 0, 0, 0, 0

``make DESIGN=... ECO=eco2 eco-picture`` draws each: the spare clusters in
green, the spares in use in red and the rerouted nets in blue.

.. image:: ../doc/images/ppu_eco2.png
   :alt: ppu with ECO 2: the spares used in five clusters north of the
         basis spine's middle column, and their nets

.. image:: ../doc/images/ppu_l4_eco2.png
   :alt: ppu_l4 with ECO 2: the spares used in five clusters near the
         formatter, and their nets

The ECO's registers on the scan chains
--------------------------------------

The stage made the edits of *Integration notes*, section Scan and a
metal-only ECO, for the one cluster that holds the count's flops. A spare
buffer of the cluster takes over one load of the nearest ``scan_en`` leaf
and drives that load, the four flops' scan enables and the clock gate's
test enable, 6 loads, and no ``scan_en`` net drives more than 8. The four
flops are cut into the chain whose band holds the cluster, in one run
between two chain flops, and the stage traced every chain afterwards
against its plan (``reports/scan_chains.rpt``, ``scan_chains.order``).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - edit
     - ``ppu``
     - ``ppu_l4``
   * - ``scan_en`` buffer
     - ``spare_6_3_3``, in place of ``u_energy.table_map[1][38]/SCE``
     - ``spare_4_3_3``, in place of ``u_ppu.u_energy.table_map[2][10]/SCE``
   * - chain and place
     - chain 4, between ``u_energy.table_map[2][110]`` and
       ``u_energy.table_map[1][110]``
     - chain 3, between ``u_ppu.u_energy.table_map[0][111]`` and
       ``u_ppu.u_energy.table_map[1][111]``
   * - order in the chain
     - ``event_count[0]`` to ``[3]`` on ``spare_6_3_23``, ``_22``,
       ``_24``, ``_25``
     - ``event_count[0]`` to ``[3]`` on ``spare_4_3_23``, ``_22``,
       ``_24``, ``_25``
   * - chain lengths
     - 1,717 and seven of 1,713 (0.23% apart)
     - 1,377 on chain 3, the others 1,372 or 1,373 (0.36% apart)

The five new shift paths of each block met hold at the fast corner with
no delay, in the stage's timing with ``scan_en`` free (margin 0.05 ns):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - path
     - ``ppu`` (ns)
     - path
     - ``ppu_l4`` (ns)
   * - chain flop to ``event_count[0]``
     - +0.296
     - chain flop to ``event_count[0]``
     - +0.123
   * - ``[0]`` to ``[1]``
     - +0.231
     - ``[0]`` to ``[1]``
     - +0.301
   * - ``[1]`` to ``[2]``
     - +0.317
     - ``[1]`` to ``[2]``
     - +0.210
   * - ``[2]`` to ``[3]``
     - +0.299
     - ``[2]`` to ``[3]``
     - +0.348
   * - ``event_count[3]`` to the next chain flop
     - +0.088
     - ``event_count[3]`` to the next chain flop
     - +0.212

Sign-off's shift mode, with every corner in its own session, gave the same
hold as the base at the fast corner: +0.077 ns on ``ppu_eco2`` (+0.077 ns
on ``ppu``) and +0.104 ns on ``ppu_l4_eco2`` (+0.105 ns on ``ppu_l4``).
``make scan-shift`` flushed all eight chains of each ECO layout with its
four used spares on them, and ``make floorplan-check`` passed on both,
with its self-test failing each ECO layout once a used spare's scan input
is cut from its chain.

The trials on the way
---------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - trial
     - what it showed
   * - t1: ECO 2 on both blocks, sign-off of both ECO configurations
     - The electrical check failed on both: the reset tap drove 11 loads
       (8 allowed), and on ``ppu_l4`` ``beat[0]`` and ``beat[1]`` drove 9,
       since each already had 8. The stage now counts the base loads of
       every net that the cone reads and, over the limit, puts a spare
       buffer between the net and the new loads, which takes over the
       nearest base load where the net is full. The gate-level run of
       ``ppu_eco2``'s synthesized netlist failed every run from its first
       random start (see below). The stage's timing, the bench, the
       equivalence checks and ``[frozen]`` passed. The run was stopped
       when t2 started.
   * - t2: the fanout fix
     - Both layouts passed the electrical check, with setup and hold as in
       t1, and ``ppu_eco2``'s gate-level run failed as in t1, since the
       bench's fix came after. Two ECO sign-offs beside the record run's
       two layouts then ran the machine out of memory, the kernel ended
       the sign-off of ``ppu_eco2``, and the run was stopped.
   * - run 18: record run of all four configurations
     - every sign-off and project check passed on all four configurations
       (section Sign-off); the ECO layouts are those of t2

The first random start
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's gate-level runs start from random values. On ``ppu_eco2``'s
synthesized netlist the first seed failed all eleven runs, each with
coefficients slightly off on the first event of basis set 0. Release 1.4's
synthesized netlist fails in the same way on 8 of 100 seeds (7, 15, 22, 44,
48, 86, 88 and 96 of the workload run), and its RTL from random starts on 6
of 100 (66 of 1,100 runs), so the change did not cause it.

The testbench presents its first beat while the first reset goes on. Where
ingest's ready register powers up high, the block takes that beat at the
reset's second edge and discards it, as *Interface*, section Reset, allows.
The beat is the header of basis row 0 of set 0, so the row is never
written, and its power-up contents reach every event of set 0. Zeroing
address 0 of the six basis banks at time 0 made a failing seed pass, and a
watch on the banks showed no write there. A source that keeps TVALID low
in reset, as AXI4-Stream requires, never meets it. ECO 2's bench patch
holds the stream until the first reset ends. The base testbench is locked
and keeps the weakness, and sign-off's seeds 1 to 3 pass on the base.

Sign-off
--------

The run gave these verdicts and step counts:

.. code-block:: text

   SIGNOFF PASS ppu_l4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ppu_eco2: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS ppu_l4_eco2: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS ppu: 30 passed; not applicable: frozen, rebuilt, levels, record
   signoff: ppu: 23 steps passed
   signoff: ppu_l4: 23 steps passed
   signoff: ppu_eco2: 27 steps passed
   signoff: ppu_l4_eco2: 27 steps passed
   signoff: common: 7 steps passed
   signoff: ppu: 0 steps failed: none

and for each ECO configuration:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 717 s     (ppu_eco2; 480 s for ppu_l4_eco2)
   PASS  goals        9 of 9 items passed, 0 s       (10 of 10 for ppu_l4_eco2, with its outline)
   PASS  faults       3 of 3 items passed, 48 s      (54 s)
   PASS  electrical   19 of 19 items passed

No step failed, was open or did not run, in any configuration. The run
took 1 h 46 min. The record check wrote the 15 figures of each ECO
configuration, which ``runs/signoff.csv`` did not hold, and the bases'
figures came out as run 17 recorded them. Beside each ECO's sign-off, the
project's checks proved the patched RTL equal to the ECO's synthesized
netlist (``make eco-equiv``), ran the patched bench in both simulators,
compared the copy's events with the locked ones, ran the four-state check
on the copy's RTL and on the routed netlist, and ran every check of the
base on the ECO's layout and views.

``[frozen]`` of both ECO configurations keeps the ports, pins, pin order,
outline, base layers and clock tree of release 1.4's routed DEF, with no
exception, and the goals hold the cells added, moved and resized to 0.

The release run
---------------

The release run repeats the build from a clean checkout of ``d139b9a``,
which holds the record's CSV (commit ``56f1974``) and differs from it in
documents alone, with a clean build folder, beside the locked files:
``make signoff SIGNOFF_FLAGS=--release``. Each configuration's sign-off in
it is the ``--release`` run on that build, and its record check compares
this build's figures with the record run's.

.. code-block:: text

   SIGNOFF PASS ppu_l4_eco2: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS ppu_eco2: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS ppu_l4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ppu: 31 passed; not applicable: frozen, rebuilt, levels
   signoff: ppu: 23 steps passed
   signoff: ppu_l4: 23 steps passed
   signoff: ppu_eco2: 27 steps passed
   signoff: ppu_l4_eco2: 27 steps passed
   signoff: common: 7 steps passed
   signoff: ppu: 0 steps failed: none
   signoff: ppu_l4: 0 steps failed: none
   signoff: ppu_eco2: 0 steps failed: none
   signoff: ppu_l4_eco2: 0 steps failed: none
   signoff: common: 0 steps failed: none

and for each configuration:

.. code-block:: text

   PASS  lock         3 of 3 items passed     (bases; 2 of 2 for each ECO configuration)
   PASS  record       17 of 17 items passed   (all four)
   PASS  frozen       6 of 6 items passed     (ppu_eco2 602 s, ppu_l4_eco2 445 s)
   PASS  goals        9 of 9 items passed     (10 of 10 for ppu_l4_eco2)
   PASS  faults       3 of 3 items passed     (ppu_eco2 39 s, ppu_l4_eco2 43 s; 12 of 12 on ppu)

All 107 steps passed, none was open, skipped or failed, and the run took
1 h 23 min 52 s on the machine with nothing else running (13:40 to 15:04
UTC). Every recorded figure of the four configurations came out as the
record run wrote it, and the filled GDS of each of the four is the record
run's, byte for byte (SHA-256 ``5dddb0b7`` ``ppu``, ``a9f12546``
``ppu_l4``, ``eaafbe40`` ``ppu_eco2``, ``8b18241b`` ``ppu_l4_eco2``), so
the stricter antenna deck's result on the record's ECO GDS holds for the
release's.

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
     - +0.280
     - +0.280
     - +0.291
     - +0.291
   * - setup with the fill estimate (ns, at least +0.15)
     - +0.249
     - +0.252
     - +0.234
     - +0.237
   * - worst setup at the ECO's ends, stage timing (ns)
     -
     - +0.533
     -
     - +0.458
   * - hold, fast corner, functional (ns)
     - +0.068
     - +0.068
     - +0.100
     - +0.100
   * - hold, fast corner, shift (ns)
     - +0.077
     - +0.077
     - +0.105
     - +0.104
   * - port skew (ns)
     - 0.289
     - 0.289
     - 0.206
     - 0.206
   * - clock slew, typical corner (ps)
     - 108
     - 108
     - 99
     - 99
   * - static IR drop, worst rail
     - 0.081%
     - 0.081%
     - 0.066%
     - 0.066%
   * - wire length (mm)
     - 8,852.1
     - 8,858.8
     - 7,311.5
     - 7,324.0
   * - power, typical corner (mW)
     - 113.70
     - 113.68
     - 67.22
     - 67.22

The ECO's own paths, from the count's flops and the reset tap to the
output register and the count, keep over 0.45 ns of setup in the stage's
timing, so each ECO layout's worst path is its base's own and its setup
slack the base's.

Power by group (``make power-groups`` on each sign-off's instance table):

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - group (mW)
     - ``ppu``
     - ``ppu_eco2``
     - ``ppu_l4``
     - ``ppu_l4_eco2``
   * - SRAMs
     - 46.351
     - 46.340
     - 17.393
     - 17.390
   * - flip-flops
     - 39.006
     - 39.003
     - 28.822
     - 28.822
   * - clock gates
     - 0.291
     - 0.291
     - 0.279
     - 0.279
   * - clock tree buffers
     - 15.590
     - 15.590
     - 13.332
     - 13.332
   * - SRAM and spare clock buffers
     - 0.389
     - 0.389
     - 0.369
     - 0.369
   * - other buffers and inverters
     - 6.931
     - 6.931
     - 3.987
     - 3.989
   * - other logic
     - 5.139
     - 5.139
     - 3.039
     - 3.039
   * - total
     - 113.696
     - 113.682
     - 67.221
     - 67.221

The ECO moves no group by more than 0.011 mW, within the goals of 114 mW
and 67.5 mW. The count's flops are clocked only in the cycle after a pop,
and their gate's clock pin was already a sink of the base's tree. The
activity of each ECO configuration comes from the patched bench's
workload run, which is one cycle longer, and the SRAMs' 0.011 mW on
``ppu`` was not traced further.

Mutant survivors
----------------

``make mutant-proofs`` now proves all eleven listed survivors of both
blocks equal at their units' ports, in 5.2 minutes with three proofs at
once, and ``make mutant-proofs-selftest`` finds each proof's fault in 2.3
minutes (*Verification*, section Mutant proofs).

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - mutant
     - proof
     - finding
   * - 14 (``ppu``)
     - PDR, 23 s (62 s in all)
     - proved from any start state at the energy calculation's ports. A
       property that the registers behind the gate hold their value while
       its enable is low is false: stage 1 loads in the last reset cycle,
       so in the first cycle after each reset stage 2's ``D`` differs from
       its ``Q``. Each stage is compared while its valid bit is set.
   * - 28 (``ppu``)
     - PDR, 38 s (257 s)
     - the first harness's counterexample in cycle 9 is a difference of
       ``set_slot`` and ``set_generation`` while ``set_valid`` is low,
       which ingest never reads. The proof compares those two with
       ``set_valid`` and every other output in every cycle.
   * - 105, energy side (``ppu``)
     - PDR, 32 s (275 s)
     - proved behind a wrapper that lets the mutant's slice offer what the
       slice proof allows
   * - 16, energy side (``ppu_l4``)
     - PDR, 5 s (131 s)
     - the same

The step from a unit's ports to the block's ports is argued for mutants 14
and 28, not proved, and the energy proofs start from all-zero registers.
None of this changes the mutant scores, 26 of 30 for ``ppu`` and 27 of 30
for ``ppu_l4``, since the mutant check counts a survivor that no case
kills.

The kit's extra decks on the ECO GDS
------------------------------------

After the release run, the kit's extra DRC rules, its density rules and
the stricter antenna deck ran on the filled GDS of both ECO layouts,
outside sign-off, each configuration's ECO build named as the build
folder: ``make DESIGN=ppu ECO=eco2 BUILD=build/eco2/flow extra-drc`` (and
``density``, ``antenna-strict``), and ``make DESIGN=ppu_l4 ECO=eco2
BUILD=build/ppu_l4/eco2/flow`` with the same targets. The extra rules and
the density rules ran on the release run's build; the stricter antenna
deck ran on the record run's build, whose ECO GDS are the release's, byte
for byte.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - deck
     - result
     - time
   * - extra rules, ``ppu_eco2``
     - PASS: 862 rules, 0 markers; the GDS holds every shape and cell of
       the database
     - 1 h 20 min
   * - extra rules, ``ppu_l4_eco2``
     - PASS: 862 rules, 0 markers
     - 1 h 6 min
   * - density, ``ppu_eco2``
     - 590 rules; fails only TM2.c, TopMetal2's global minimum of 25%,
       which the chip's straps and fill provide, as on every base
     - 19 min
   * - density, ``ppu_l4_eco2``
     - the same: fails only TM2.c
     - 21 min
   * - stricter antenna deck, ``ppu_eco2``
     - no marker
     - 40 min
   * - stricter antenna deck, ``ppu_l4_eco2``
     - no marker
     - 31 min

The first extra-rule and density runs of ``ppu_eco2`` went beside those of
``ppu_l4_eco2``, four runs of several decks each, and the machine ran out
of memory: the kernel ended one deck of the extra rules and the density
run of ``ppu_eco2``. Both ran again, the extra rules beside the last deck
of ``ppu_l4_eco2`` and the density rules beside them, with at least 14 GB
left free, and their results are those above.

What failed or was not checked
------------------------------

- The first tries of the extra DRC rules and the density rules on
  ``ppu_eco2``'s GDS ran out of memory, four deck runs side by side, and
  the kernel ended them; they ran again afterwards and passed (section
  The kit's extra decks on the ECO GDS).
- The base testbench, which is locked, still presents its first beat in
  reset (section The first random start). Sign-off's seeds pass on the
  bases.
- The shift hold of the new paths was judged by the stage's timing and by
  sign-off's shift mode, not by a separate flush at the fast corner's
  delays. The scan flush is a zero-delay simulation.
- The trials of t1 and t2 ran in the project's build folder while other
  runs went on, and t2 was stopped, so their sign-off figures beyond those
  quoted were not read.
