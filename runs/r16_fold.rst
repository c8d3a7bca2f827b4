Run 16: ECO 1 folded into the RTL, full scan, and release 1.3
=============================================================

Run 16 lays the eight-lane base out again from RTL that holds ECO 1's
function: event beat 3 bits ``[27:26]`` carry the record's basis set, and
the set registers are ordinary scan flops. The flow changes three steps
after a trace of release 1.2's buffer power. The figures come from ``make
signoff SIGNOFF_FLAGS=--record`` started at commit ``1859155`` from a
clean build folder, with no file that the run reads changed while it ran.
A first record run at ``e8b6dc2`` gave the same figures, and the kit's
extra DRC rules then found the fill's spacing markers on its GDS, which
``1859155`` fixes (section The checks that release 1.2 left out). Trial
figures name their own trial.

The fold
--------

The set field moved from the patches of release 1.2 into ``rtl/``,
``model/``, ``tb/`` and ``tests/cases/`` as ordinary source (``d5added``),
and the copy's path to its own cases left the testbench. Release 1.2's
hand-off, ECO 1's routed netlist, was built again from its own commit
(``make fold-handoff`` clones the repository at ``f764bef`` under
``build/r12``). Its netlist and DEF are byte for byte those of run 15.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - check
     - result
   * - synthesis of the folded RTL against synthesis of release 1.2's
       patched copy
     - the same netlist, byte for byte (MD5 ``5b4444b5``)
   * - ``make fold-bench``: every run of the folded bench on the hand-off
       netlist, with the kit's cell models
     - 11 of 11 passed, 27.8 s
   * - ``make fold-equiv``: the folded RTL's netlist against the hand-off
       netlist, registers matched by ``build/fold/map.tsv``
     - equivalent, with ``scan_en`` held at 0 and ``scan_out`` left out
   * - ``make fold-equiv-selftest``: the same proof on a copy of the
       hand-off netlist whose two set bits of result slot 0 trade D nets
     - fails, naming exactly those two registers

``scripts/fold_map.py`` writes the map of 8 registers from the ECO build's
own assignment records (for example ``u_energy.queue_set[0][0]$_DFFE_PP_``
on ``spare_6_2_25``). The equivalence tool takes no map, so the script
names the spare flops after their registers before the proof
(``tools/README.rst``). Without the names the tool gave no answer after 12
minutes, and on the swapped copy it also ends without a verdict (exit 2),
with the two swapped registers as the points that differ. The bench on
the same swapped copy failed 7 of its 11 runs, and so did the bench on
release 1.2's base netlist without the ECO, so the netlist runs see the
field.

Full scan
---------

The 8 set registers are scan flops like every other register. The flow's
stitching needs no change, since it leaves out the spare flops by name.
The scan flush and the floorplan check now compare the chained flops with
every scan flop outside the pool, as sets, and fail on a spare flop on a
chain (``make scan-shift-selftest`` shows the flush failing on a chained
spare and on an unchained flop).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (floorplan check and scan flush)
     - run 15, base
     - run 16
     - rule
   * - flops on each of the 8 chains
     - 1,712
     - 1,713
     - within 2%
   * - scan flops on a chain
     - 13,696 of 13,696
     - 13,704 of 13,704
     - all
   * - spare flops off the chains
     - 192
     - 192
     - all
   * - shift cycles of the flush, bits checked
     - 1,776, 512
     - 1,777, 512
     - no error

Buffer power
------------

Release 1.2's record found the signal buffers and inverters 0.565 mW over
release 1.1's, with 735 fewer cells. Their instance tables were compared
by name. 0.545 mW of it came from the 40 ``pool_clock_*`` buffers that feed
the spare clock gates, which ``scripts/power_groups.py`` had put with the
signal buffers. They toggle with the clock and drive 13.7 mm of wire
(1.67 pF), and sign-off itself counted them as clock power, which rose by
0.529 mW. Every other prefix together moved by +0.020 mW. The script now
reports them as spare clock buffers, and run 15's record says that its
claim about the tree did not hold.

The wires were long for two reasons in ``flow/cts.tcl``. Each leaf of the
tree kept one place free for an SRAM clock buffer, so that with the fanout
limit of 8 few leaves had room, and a gate hung on a leaf 96 to 831 um
away. The reach was also measured from the leaf's driver, and the buffer
placed there, though the leaf's wire already reaches its sinks. The spare
clock gates now hang on the tree after the SRAMs have their feeds, on the
leaf with the nearest sink, with the buffer beside that sink.

Four trials followed on the folded RTL, each judged by a full sign-off
run outside the record, except where the flow stopped.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - trial (sign-off)
     - power (mW)
     - setup (ns)
     - hold (ns)
     - finding
   * - t1: folded RTL, release 1.2's flow
     - 113.63
     - +0.313
     - +0.092
     - 37 spare clock buffers, 0.43 mW
   * - t2: spare gates on the leaf with the nearest sink
     - 
     - 
     - 
     - the route stage stopped at -0.787 ns on global routes
   * - t2b: every net routed again after the route stage's repair
     - 113.83
     - met
     - met
     - 21 spare clock buffers, 0.22 mW, but the routed fixes added 887
       buffers
   * - t3: routed fixes on failing paths alone
     - 113.71
     - met
     - met
     - 768 cells added by the routed fixes in place of 1,654
   * - c1: hold repaired in the routed fixes only where the extraction
       missed it
     - 113.70
     - +0.280
     - +0.068
     - kept; 44 cells added by the routed fixes

The slack checks of t2b and t3 passed, and their figures were not read.

In t2 the incremental global route after the route stage's repair looped
one three-pin net, whose pins lie within 4 um, through 1.5 mm of Metal5
around a crowded spot (0.153 pF on an ``sg13g2_a22oi_1``), and the
sample path's difference register missed by 0.787 ns. Routing every net
again after the repair gave +0.467 ns at global route on the same
database. The routed fixes had then met their setup margin of 0.20 ns on
five endpoints by buffering 887 nets across the die (+0.4 mW), and now
change cells of the failing paths alone. Their hold repair, which works on
the global-route estimates, added 724 buffers to a layout whose extracted
hold met its margin (+0.070 against 0.05 ns), and now runs only where the
extraction missed it. The sign-off runs of t2b and t3 were stopped during
their DRC and LVS, once their power and timing had passed.

The spare clock buffers' 0.21 mW was not all kept. Against t1, the signal
buffers and inverters of c1 draw 0.21 mW more, and the ``load_slew``
buffers 0.3 mW more than in run 15 on 150 more cells. The largest of them
(20 to 40 uW each) drive the ring's read and write addresses and the basis
store's address to the banks along the edges, bit 0 of which toggles every
cycle, so their power moves between these buffers and the address flops
from one placement to the next. That is the design's long buses, not a
step of the flow, and it was left as it is.

The base against run 15
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (sign-off)
     - run 15, base
     - run 16
     - bound
   * - setup slack, slow corner (ns)
     - +0.279
     - +0.280
     - 0
   * - setup slack with the fill estimate (ns)
     - +0.234
     - +0.249
     - +0.15
   * - hold slack, fast corner, functional (ns)
     - +0.052
     - +0.068
     - 0
   * - hold slack, fast corner, shift (ns)
     - +0.104
     - +0.077
     - 0
   * - power, typical corner (mW)
     - 113.52
     - 113.70
     - 114
   * - spare clock buffers (mW, count)
     - 0.545, 40
     - 0.222, 21
     -
   * - port skew (ns)
     - 0.213
     - 0.289
     - 0.5
   * - clock slew (ps)
     - 97
     - 108
     - 150
   * - IR drop, worst rail (%)
     - 0.072
     - 0.081
     - 2
   * - placed cells
     - 95,850
     - 96,754
     - 200,000
   * - cell area (mm2)
     - 1.681
     - 1.688
     -
   * - wire length (mm)
     - 8,565.1
     - 8,852.1
     -
   * - latency (cycles), throughput (records/s)
     - 155, 1,007,792
     - 155, 1,007,792
     - 160, 1,000,000
   * - mutants, all and control
     - 26/30, 19/20
     - 26/30, 19/20
     - 26, 14

The power goal leaves 0.30 mW. The mutant check drew the same five
survivors as in run 15 (2, 14, 24, 28 and 105). The clock slew rose from
97 to 108 ps (150 ps allowed), at an SRAM capture flop of the energy
unit's first bank; that was not traced further. The layout is the
same as trial c1's and the first record run's, byte for byte in the DEF
and the routed netlist. The fill fix changed only the filled GDS.

The four-lane block
-------------------

``signoff run signoff/ppu_l4.toml --only design,bench,coverage,mutants``
runs the same bench files on ``ppu_l4`` from ``designs/ppu_l4.json``.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - ``ppu_l4``
     - bound
   * - throughput (records/s)
     - 535,988
     - 460,000
   * - latency (cycles)
     - 283
     - 288
   * - bench, 11 runs in Verilator
     - all pass, 18 s
     - 12 runs, 40 s
   * - lines, branches
     - 99.4%, 99.0%
     - 90%
   * - mutants, all and control
     - 27/30, 19/20
     - the base's bar

The throughput of 535,988 includes the ring's fill, and the steady rate is
507,833 records/s (*Verification*, section Figures).

Its four survivors were not given better tests in this release: 9 (a
reset stage stuck at 1 in the energy unit's bank BIST enable), 16 (the
reset term of a slice's coefficient clock gate inverted), 23 (a slice's
``pair_valid`` stuck at 1) and 92 (a BIST write request stuck at 0 in the
ring's read enable).

The ECO stage's self-test
-------------------------

``make eco-selftest`` builds a test ECO on the routed base
(``tests/eco_selftest/rtl.patch``: the record's ring slot in beat 3 bits
``[29:28]`` and a count of events in ``[31:30]``, 10 new registers behind
gated and free clocks, one reading its own output, with a synchronous
reset). On c1's base it passed 6 of 6 in 4.5 minutes: the layout with 93
nets rerouted, the pool check after it (52 spares in 6 clusters), the
route check, the patched RTL against its netlist, the routed layout
against that netlist in the sign-off command's equivalence check, and a
change of logic alone refused by the stage ("the new netlist adds no
register"). The test found two faults in ``scripts/eco_patch.py``. A
changed register's difference was formed from the whole D, so the late
select of its load mux from ``m_axis_tready`` ran through four spare gates
(-0.906 ns), and a spare clock gate was chosen without regard to the base
gate's enable (-0.54 ns). Both are fixed.

The checks that release 1.2 left out
------------------------------------

Each ran once, outside ``make signoff``, on the release's layout.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - check
     - layout
     - result
   * - the kit's extra DRC rules (``make extra-drc``,
       ``signoff/ppu_extra.toml``, ``--only drc``)
     - the first record run's filled GDS
     - 185 markers, all on the filler spacing rules: M2Fil.b 104, M3Fil.b 3,
       M4Fil.b 20, M5Fil.b 8, TM1Fil.b 50; the other rules of five of its six
       decks found nothing, and the sixth was stopped unfinished after 1 h 50 min
       once the cause was known
   * - the same deck of filler rules, run on its own as a trial
     - the fill-fixed GDS
     - 0 markers
   * - the kit's extra DRC rules
     - the release's filled GDS
     - PASS, 0 markers in all six decks, the filler rules among them
       (2 h 14 min, ``--only drc`` on the same GDS as the record run's)
   * - ``make density``
     - the first record run's filled GDS
     - fails only TM2.c, TopMetal2's global minimum of 25%, which the
       chip's straps and fill provide, as in every release
   * - ``make density``
     - the release's filled GDS
     - fails only TM2.c, as above (3 of 4 items passed)
   * - ``make antenna-strict``
     - the unfilled GDS of trial c1
     - 0 markers

The filler markers had one cause. The fill (``flow/fill.py``) fills each
polygon of the free area from an origin of its own, so the boxes of two
polygons that meet at a corner or across a narrow gap stood closer than
the fill spacing, for example 0.35 um apart on Metal2 diagonally (0.42 um
required) and 2.6 um on TopMetal1 (3 um). The fill now drops every box of a
pass that stands closer than the pass's spacing to a neighbour, 11 lots on
the release's layout (the largest 236 boxes on Metal2 and 93 on TopMetal1),
and the later passes fill the room again. Every layer still reaches its
density, and the main rules, LVS and the record check pass on the new GDS.
The DEF and the routed netlist are the same as before the fix, so the
unfilled GDS and the strict antenna result carry over; trial c1's unfilled
GDS differs from the release's only in the dates of its library and cell
records.


Sign-off
--------

``make signoff`` ended with these lines:

.. code-block:: text

   SIGNOFF PASS ppu: 30 passed; not applicable: frozen, rebuilt, levels, record
   signoff: 20 steps passed: base-layout route-check signoff-ppu check-views
     check-models pin-access floorplan topmetal2 clock-check scan-shift
     scan-shift-selftest spare-pool spare-pool-selftest power-groups
     power-groups-selftest clock-tree clock-tree-selftest xcheck
     xcheck-netlist signoff-ppu-l4
   signoff: 0 steps failed: none
   signoff: 0 steps did not run: none

The sign-off run took 33 minutes, beside CI and the extra DRC rules. Its
faults check passed 12 of 12, the swapped-set fault among them, and the
model check agreed within 7.4 ps on every port path. The four-lane block's
function checks passed in 2 minutes. ``make fill-timing`` then gave
+0.249 ns with fill (2.5% more signal net capacitance, at most 0.082 ns
lost on the 20 worst endpoints). The first record run at ``e8b6dc2`` ended
with the same lines, and its fill estimate was +0.254 ns.

``signoff run signoff/ppu.toml --release`` then ran on the same layout:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ppu: 31 passed; not applicable: frozen, rebuilt, levels

CI (``.ci/run``) ran twice in a clean clone with an empty HOME, beside the
sign-off runs: at ``e8b6dc2``, 23 steps passed and 0 failed in 32.1 min,
and at ``1859155``, 23 passed and 0 failed in 34.6 min, over the aim of 30
minutes while three other runs shared the machine.

What failed or was not checked
------------------------------

- The power goal leaves 0.30 mW. The spare clock buffers saved 0.21 mW,
  and the signal buffers on the SRAM address buses gave it back; their
  power moves with the placement, and it was not pursued.
- The clock slew rose from 97 to 108 ps (150 ps allowed) at an SRAM
  capture flop, and the port skew from 0.213 to 0.289 ns (0.5 ns
  allowed); neither was traced.
- The four survivors of the four-lane block's mutant check have no better
  test yet, and the base's five survivors stand as in release 1.2, with
  the bar met exactly (26 of 30).
- A metal-only ECO still leaves its registers off the chains; the
  integration notes give the metal edits, which the ECO script does not
  make.
- The fold's equivalence proof and its bench runs on release 1.2's
  hand-off are not in CI or ``make signoff``, since they need release 1.2
  built from its commit (``make fold-handoff``, about 12 minutes); they
  ran once, here.
- The self-test's bad input for the ECO stage is a change that the stage
  refuses. A layout with a wrong edit was not used as a bad input, since
  only the sign-off command's equivalence check tells it from a good one.
- CI took 34.6 min, over the aim of 30, on a shared machine.
- ``ppu_l4`` has no layout, so its outline, timing and power are unknown.
