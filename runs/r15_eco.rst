Run 15: spare cells in the base, ECO 1 in metal alone, and release 1.2
======================================================================

Run 15 adds a pool of spare cells to the base layout and then makes one
functional change on that base by metal alone: event beat 3 bits
``[27:26]`` carry the record's basis set (ECO 1). The figures come from
``make signoff SIGNOFF_FLAGS=--record`` started at commit ``8e9c8fd`` from a
clean build folder, which rebuilt the base and the ECO and signed off both
configurations, ``signoff/ppu.toml`` and ``signoff/ppu_eco1.toml``. While it
ran, the floorplan, clock and clock tree checks learned to count the spare
flops apart and the ECO script learned to give a spare flop's ``Q`` a net
(commits up to ``bacb55c``), and every later step of the run used them. The
flow's own files did not change, so the layouts are those of ``bacb55c``.
Trial figures name their own run.

.. image:: ../doc/images/ppu_eco1.png
   :alt: the spare clusters in green, the spares that ECO 1 uses in red and
         its rerouted nets in blue, over the macros in grey

The picture comes from ``make eco1-picture`` (``scripts/eco_picture.py``)
on the ECO's routed DEF.

The spare pool
--------------

The rule is in *Specification*, section Spare cells: 48 clusters on a
12 x 4 grid over the core, each with 21 gates, a clock gate, four flops, a
diode and ten ties. ``make spare-pool`` read the pool back from the placed
and the routed base.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 18

   * - cell
     - count
     - per cluster
     - area (um2)
   * - ``sg13g2_inv_1``
     - 96
     - 2
     - 522.5
   * - ``sg13g2_buf_2``
     - 96
     - 2
     - 870.9
   * - ``sg13g2_nand2_1``
     - 96
     - 2
     - 696.7
   * - ``sg13g2_nor2_1``
     - 96
     - 2
     - 696.7
   * - ``sg13g2_and2_1``
     - 48
     - 1
     - 435.5
   * - ``sg13g2_or2_1``
     - 48
     - 1
     - 435.5
   * - ``sg13g2_xor2_1``
     - 96
     - 2
     - 1,393.5
   * - ``sg13g2_mux2_1``
     - 144
     - 3
     - 2,612.7
   * - ``sg13g2_a21oi_1``
     - 96
     - 2
     - 870.9
   * - ``sg13g2_o21ai_1``
     - 48
     - 1
     - 435.5
   * - ``sg13g2_a22oi_1``
     - 96
     - 2
     - 1,045.1
   * - ``sg13g2_nand3_1``
     - 48
     - 1
     - 435.5
   * - ``sg13g2_slgcp_1``
     - 48
     - 1
     - 1,480.6
   * - ``sg13g2_sdfrbpq_1``
     - 192
     - 4
     - 12,192.8
   * - ``sg13g2_antennanp``
     - 48
     - 1
     - 261.3
   * - ``sg13g2_tielo``
     - 432
     - 9
     - 3,135.3
   * - ``sg13g2_tiehi``
     - 48
     - 1
     - 348.4
   * - total
     - 1,776
     - 37
     - 27,869.2

Each cluster was legalized into the rows beside its point; the widest took
77.8 um and the tallest 45.4 um, against the rule's 100 um. Every logic cell lay within
348.8 um of a cluster centre (450 um allowed), and the closest two
clusters stood 238.1 um apart. The spare logic cells were 1.37% (1,248 of 90,910) of
the base's logic cells (0.8 to 1.5% allowed).

The spares' clock cost the most care. A first base with the tree built out
to every cluster's clock gate drew 114.71 mW, over the goal of 114 mW,
because the tree took 85 more buffers and 1.5 mW more to reach the
clusters. With each spare clock gate hung on the nearest leaf of the
finished tree, the base drew 113.41 mW, but three flops on a leaf that also
carried a clock gate 500 um away saw a 153.08 ps edge at the typical corner
(150 ps allowed). A buffer beside the leaf driver for every clock gate over
100 um away (20 of 48) cleared that. A base whose spare flops sat in the
scan chains then failed the check that every path is constrained: a flop
behind a closed gate launches nothing, so the 40 chain flops that followed
spare flops had unconstrained scan inputs in both modes. The spare flops
now stay out of the chains with their scan pins tied low.

The base against run 14
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (sign-off)
     - run 14, release 1.1
     - run 15, base
     - bound
   * - setup slack, slow corner (ns)
     - +0.320
     - +0.279
     - 0
   * - setup slack with the fill estimate (ns)
     - +0.272
     - +0.234
     - +0.15
   * - hold slack, fast corner (ns)
     - +0.091
     - +0.052
     - 0
   * - power, typical corner (mW)
     - 112.86
     - 113.52
     - 114
   * - port skew (ns)
     - 0.307
     - 0.213
     - 0.5
   * - clock slew, typical corner (ps)
     - 88
     - 97
     - 150
   * - IR drop, worst rail (%)
     - 0.098
     - 0.072
     - 2
   * - placed cells
     - 95,028
     - 95,850
     - 200,000
   * - cell area (mm2)
     - 1.664
     - 1.681
     -
   * - latency (cycles)
     - 155
     - 155
     - 160
   * - mutants, all and control
     - 26/30, 19/20
     - 26/30, 19/20
     - 26, 14

Power moved by group as follows (``scripts/power_groups.py`` on the power
check's instance tables of both runs).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - group (mW)
     - run 14
     - run 15
     - change
   * - flip-flops
     - 39.085
     - 39.094
     - +0.009
   * - clock gates
     - 0.196
     - 0.290
     - +0.094
   * - clock tree buffers
     - 15.794
     - 15.771
     - -0.023
   * - SRAM clock buffers
     - 0.160
     - 0.164
     - +0.004
   * - other buffers and inverters
     - 6.156
     - 6.721
     - +0.565
   * - other logic
     - 5.119
     - 5.128
     - +0.009

The tree, with the 40 buffers that feed spare clock gates, costs no more
than release 1.1's. The 48 spare clock gates add 0.09 mW. The signal
buffers and inverters draw 0.57 mW more, although there are 735 fewer of
them (19,957 against 20,692); which nets carry the difference was not
traced.

Correction (run 16, ``runs/r16_fold.rst``): 0.545 mW of the 0.565 mW was
the 40 ``pool_clock_*`` buffers that feed the spare clock gates, which the
power table counted with the signal buffers. They toggle with the clock,
so the spares' clock cost about 0.64 mW over release 1.1's tree, not
nothing, and the other signal buffers moved by +0.020 mW.

ECO 1
-----

The change stands in ``eco/eco1/`` as patches of the RTL, the model, the
testbench and the cases, which ``eco/eco1.mk`` applies to a copy under
``build/eco1/src/``. The sequencer holds the set of the record in flight
from its start until the next start, so the energy unit queues it beside
the record's descriptor (``queue_set``), and the formatter stores it with
the event in each slot and puts it in beat 3. The patched netlist has 8 new
registers, and two registers change their next state, ``m_axis_tdata[26]``
and ``m_axis_tdata[27]``.

``make eco1`` synthesized the copy, and ``scripts/eco_patch.py`` took the
cones of the 8 new registers and of the two changed ones back to registers,
ports and macros. A changed register keeps its old logic and takes only the
difference that the new registers bring, at the one data input of its load
mux that reaches no port. The cone mapped onto 22 spare gates, and two spare
buffers went beside the drivers of two long inputs, so ECO 1 uses 35 spares
in four clusters: 24 gates, 8 flops and 3 clock gates. The edits touched 67
nets, whose wires alone were removed before routing; the router moved
neighbouring wires too, and sign-off counts 110 nets rerouted.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - cluster
     - spares used
     - for
   * - 6_1
     - 2 ``buf_2``
     - the long inputs from the sequencer
   * - 5_2
     - 2 ``buf_2``, 3 ``mux2_1``, the clock gate, 2 flops
     - event slot 0's set, behind slot 0's clock enable
   * - 6_2
     - ``inv_1``, 2 ``nand2_1``, 3 ``mux2_1``, the clock gate, 4 flops
     - ``queue_set``, behind the energy unit's data clock enable
   * - 5_3
     - 2 ``inv_1``, ``nand2_1``, 2 ``nor2_1``, 2 ``xor2_1``, 2 ``a21oi_1``,
       2 ``a22oi_1``, the clock gate, 2 flops
     - event slot 1's set, the head mux and the two differences

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (sign-off)
     - base
     - ECO 1
     - bound
   * - setup slack, slow corner (ns)
     - +0.279
     - +0.279
     - 0
   * - hold slack, fast corner, functional (ns)
     - +0.052
     - +0.042
     - 0
   * - hold slack, fast corner, shift (ns)
     - +0.104
     - +0.042
     - 0
   * - power, typical corner (mW)
     - 113.52
     - 113.53
     - 114
   * - port skew (ns)
     - 0.213
     - 0.212
     - 0.5
   * - wire length (mm)
     - 8,565.1
     - 8,575.1
     -
   * - cells added, moved, resized, removed
     -
     - 0, 0, 0, 0
     - 0, 0, 0
   * - nets rerouted
     -
     - 110
     -

The ECO's worst setup path is the base's own, in the sample path. Its hold
slack fell by 10 ps on a path that the router's moves touched; it was not
traced further.

The sign-off lines of the frozen base and the goals on the ECO:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 507 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 39 s

``[frozen]`` keeps the ports, pins, pin order, outline, base layers and
clock tree of ``build/flow/results/ppu.def``. The change needs no new clock
sink, since each used flop is clocked by its cluster's clock gate, which
the base's tree already reaches, so ``clock_tree`` is kept with no
exception. The two tie cells whose every load moved to a design net now
drive an empty net, which the ECO left in place.

The trials on the way
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - trial (flow timing, slow corner)
     - worst setup (ns)
     - cause
   * - per-slot set table (16 new flops), cones copied whole, 10 x 4
       clusters, each gate on the nearest spare of its type
     - -13.5
     - 74 gates spread over the die, single-strength gates driving 1 to 2
       mm of wire
   * - difference form and placement by moves and swaps, 12 x 4 clusters
     - -0.68
     - 52 gates, still up to 1.1 mm apart, one XOR per cluster
   * - the set taken from the sequencer (8 new flops)
     - +0.11
     - 22 gates within 450 um
   * - the difference at D, on a base whose ``m_axis_tready`` path holds a
       0.68 ns hold delay
     - -0.22
     - the XOR sat after the load mux, whose select comes from the port
   * - the difference at the load mux's data input
     - the base's own
     - kept

The timing model check
----------------------

Release 1.1 listed the model check as open: the slow view's hold of
``m_axis_tready`` was 39.1 ps more pessimistic than the flat block. Three
attempts were made on run 14's layout.

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - attempt
     - slow hold, worst difference
     - finding
   * - the view written from exactly the check's constraints
     - -39.1 ps (``m_axis_tready``)
     - the Liberty came out unchanged, so the constraints and the case
       analysis are not the cause
   * - OpenSTA's own model writer, one corner a session, no drivers
     - +148.1 ps, and +393.2 ps on setup
     - setup and hold written as single values; it can't stand in
   * - the layout tool's joint-input credit turned off (``set_joint_inputs 0``)
     - +4.7 ps (``bist_req``)
     - passes
     
Both timers take the same ``when`` arc of the load mux's
``sg13g2_a22oi_1`` (0.1294 ns in the table). Its A1 carries the select of
B2 through an inverter, and the layout tool credits two inputs that carry one signal
as switching together (-34.9 ps on the delay), which OpenSTA, the sign-off
timer, does not. Every layout and view session now turns that credit off.
On this run's base the views agree with the flat block within 6.1 ps on
every port path, and on ECO 1's within 6.6 ps, and the row left
``signoff/pending``.

Sign-off
--------

``make signoff`` ended with these lines:

.. code-block:: text

   SIGNOFF PASS ppu: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS ppu_eco1: 31 passed; not applicable: rebuilt, levels, record
   signoff: 32 steps passed: base-layout route-check signoff-ppu ...
   signoff: 1 steps failed: eco1-check-models
   signoff: 0 steps did not run: none

The model check on ECO 1 stopped on two spare tie cells that the ECO had
emptied of loads: their nets carry no wire, so no parasitics, and the
check took them for unannotated drivers. The check now skips a driver
whose net has no load (``53dbc12``), and run alone on the same views it
passed with every port path within 6.6 ps. Its self-test still fails all
four bad inputs. Every other project check passed on the base and on the
ECO, among them the view checks, the routing trial of the abstract (429 of
429 pins), the floorplan and scan checks, the scan shift through all eight
chains, the clock and capture-skew check, the spare pool check (and its
ECO mode, 35 spares used in 4 clusters), the power and clock tree reports
and the four-state runs on the RTL and the routed netlists. ``make
eco1-bench`` passed its eleven runs in both simulators. ``make fill-timing``
on the base gave +0.234 ns with fill.

``signoff run signoff/ppu_eco1.toml --release`` then ran on the same layout:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ppu_eco1: 32 passed; not applicable: rebuilt, levels

CI (``.ci/run``) ran in a clean clone with an empty HOME at ``bacb55c``,
beside the sign-off run: 23 steps passed and 0 failed in 27.6 min, ECO 1's
layout, bench and frozen base among them.

What failed or was not checked
------------------------------

- The base's hold slack fell from +0.091 to +0.052 ns and its setup slack
  from +0.320 to +0.279 ns against run 14, and ECO 1's hold to +0.042 ns;
  all meet their bounds. The paths that moved were not traced.
- The power goal leaves 0.47 mW on ECO 1. The signal buffers and inverters
  draw 0.57 mW more than in run 14 for a reason not traced.
- The spare flops stay out of the scan chains, so ECO 1's 8 new registers
  are not scanned.
- ECO 1 left two spare tie cells driving empty nets; the ECO script does
  not yet remove a tie that loses its last load.
- The ECO script handles changes that add registers and whose old logic
  equals the new one with the new registers at zero. The equivalence checks
  prove that for ECO 1; other changes need more of the script.
- ``make density``, ``make antenna-strict`` and the kit's extra DRC rules
  were not run on release 1.2.
- The spare pool's share is 1.46% at placement, close to the rule's 1.5%.
