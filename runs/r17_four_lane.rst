Run 17: the four-lane block laid out and signed off, release 1.4
================================================================

Run 17 lays out ``ppu_l4``, the same RTL at four lanes, in an outline of
its own, with the flow scripts of the eight-lane block ``ppu``, and signs
off both blocks from one commit. The make call names the block
(``make DESIGN=ppu_l4``), and ``flow/blocks/ppu_l4.tcl`` holds what differs:
the frozen outline, the unit prefixes under the wrapper's ``u_ppu``, the
spare grid and the thread count. The figures come from ``make signoff
SIGNOFF_FLAGS=--record`` started at commit ``85540b4`` in a clean checkout with a clean
build folder, with no file that it reads changed while it ran, and from
the release run (section The release run). Trial figures name their trial.

The netlist and the outline
---------------------------

Synthesis with the base's settings gave 56,045 cells without the macros,
10,978 registers and 0.978 mm2 of cells (1.138 mm2 with every register
counted as its scan flop), against 77,472 cells, 13,704 registers and
1.503 mm2 with scan for ``ppu``. The register count falls by a fifth
only, since the energy unit, the formatter, BIST and ingest do not
depend on the lane count.

The core at 56% of the cells with scan and the twelve macros is
(1.138 + 1.803) mm2 / 0.56 = 5.25 mm2, which at 3:1 and on the site grid
gives 3,969.60 x 1,326.78 um. With 30 um on every side the die is
4,030.08 x 1,387.26 um, 5.591 mm2. The floorplan stage computed these
figures from the netlist in trial t0, and the first placed netlist froze
them as 8,270 sites and 351 rows. The rebuilt placement at the frozen
outline was the same, byte for byte (``4_place.def``, SHA-256
``120c118c``). ``signoff/ppu_l4.toml`` holds the die to it with a goal of
``die_area_um2`` at most 5,590,769 um2.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - ``ppu``
     - ``ppu_l4``
   * - cells after synthesis, without the macros
     - 77,472
     - 56,045
   * - registers
     - 13,704
     - 10,978
   * - cell area with scan
     - 1.503 mm2
     - 1.138 mm2
   * - core at 56%, 3:1
     - 4,219.68 x 1,410.42 um
     - 3,969.60 x 1,326.78 um
   * - die
     - 4,279.68 x 1,470.42 um, 6.293 mm2
     - 4,030.08 x 1,387.26 um, 5.591 mm2
   * - utilization at the floorplan
     - 55.9%
     - 55.8%
   * - spare pool
     - 12 x 4 clusters, 1,776 cells
     - 9 x 4 clusters, 1,332 cells
   * - placed cells, placed cell area
     - 90,756, 1.618 mm2
     - 67,253, 1.236 mm2

The spare grid keeps the base's share of the placed logic cells (about
1.4%) and its reach of 450 um: at 9 x 4 the grid cells are about 441 x
332 um.

The floorplan
-------------

The floorplan script places the macros as in the base, by query: the ring
along the south edge with its pins facing north and the ingest gap of
420 um between R1 and R2, the basis spine of three columns across the
middle with two channels of 252 um, and the map banks in the north
corners. The ring row takes 3,222 um of the 3,970 um core width and the
spine 2,857 um. Of the 1,327 um height the macro rows take 803 um, which
leaves 260 um for the south slice band and 262 um for the north one under
the map banks (302 and 305 um in the base). The slices' placement regions
were filled to 38 to 39% at placement, against 54 to 58% in the base,
since each slice holds half the lanes.

The spine channels carry the nets that cross the spine. The first placed
netlist has 676 such nets, against 731 in the base's, since the sample bus
halves while the basis addresses, control, scan and repair buffers stay,
so the channels keep the base's size. The pin fields keep their offsets
from the die centre, since the ports are the same, and every field stays
on Metal4.

The first global route after placement:

.. code-block:: text

   ppu_l4  [INFO GRT-9010] 8797 gcell edges exceed the adjusted capacity by 12579 tracks; all have free tracks.
   ppu     [INFO GRT-9010] 12007 gcell edges exceed the adjusted capacity by 15944 tracks; all have free tracks.

The congestion report's worst edges lie along the pin edge of B4, at the
mouth of the western channel (capacity 23, usage 42), where the capture
rows of the south basis banks meet the channel's wires, as in the base.
Setup at global route was -0.594 ns against -0.717 ns in the base, before
the clock tree.

Layout trials
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - trial
     - setup (ns)
     - hold (ns)
     - power (mW)
     - what it decided
   * - t0: outline computed from the netlist, to placement
     - +0.23 (placed)
     - 
     - 
     - the outline fits at 56% and 3:1; frozen at 8,270 sites and 351
       rows
   * - t1: frozen outline, full flow and sign-off (flow of ``1d8b2de``)
     - +0.291, sign-off
     - +0.100, sign-off
     - 67.22
     - every sign-off check passed but the record, which needs a record
       run; every project check passed
   * - run 17: record run of both blocks
     - +0.291, sign-off
     - +0.100, sign-off
     - 67.22
     - release 1.4; the same layout as t1

Trial t1 went through the stages with these flow figures (slow corner):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - stage
     - setup (ns)
     - hold (ns)
     - cells
     - utilization
   * - clock tree
     - +0.400
     - +0.100
     - 70,082
     - 58.5%
   * - global route, before repair
     - -1.489
     - -0.064
     - 70,369
     - 58.5%
   * - global route, repaired
     - +0.268
     - -0.025
     - 
     - 58.8%
   * - detailed route
     - +0.157
     - +0.017
     - 71,732
     - 58.8%
   * - routed fixes
     - +0.247
     - +0.102
     - 72,876
     - 58.9%

The two endpoints at -1.489 ns after the global route had slew and load
misses on long nets, which the route stage's repair mended (4 slew and 13
load misses, 421 buffers).

The record run
--------------

``make signoff SIGNOFF_FLAGS=--record`` built both blocks side by side
(8 threads for ``ppu``, 6 for ``ppu_l4``), signed each off in turn and ran
every project check on each. Its last lines:

.. code-block:: text

   SIGNOFF PASS ppu_l4: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ppu: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   signoff: ppu: 23 steps passed
   signoff: ppu_l4: 23 steps passed
   signoff: common: 4 steps passed: antenna-selftest pending-match-selftest power-groups-selftest xcheck-selftest
   signoff: common: 1 steps failed: spare-pool-selftest

The lock check had nothing to compare in that checkout, which stood
outside the project's folder, and the record check wrote the figures that
it had no record for. The layout of ``ppu_l4`` was the same as trial t1's,
figure for figure, and that of ``ppu`` the same as run 16's.

The spare pool check's self-test failed in all 35 of its cases with
``can't read the settings .../selftest/blocks/ppu.tcl``. Its settings
files stand alone, and the check had looked for a block file beside every
settings file it was given. It now reads one only where the settings
source it, as ``flow/settings.tcl`` does (``eab9937``), and the self-test
passed again at that commit. The pool checks of both layouts had passed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (sign-off and project checks)
     - ``ppu``
     - ``ppu_l4``
     - bound
   * - setup slack, slow corner (ns)
     - +0.280
     - +0.291
     - 0
   * - setup slack with the fill estimate (ns)
     - +0.249
     - +0.234
     - +0.15
   * - hold slack, fast corner, functional (ns)
     - +0.068
     - +0.100
     - 0
   * - hold slack, fast corner, shift (ns)
     - +0.077
     - +0.105
     - 0
   * - port skew (ns)
     - 0.289
     - 0.206
     - 0.5
   * - clock slew (ps)
     - 108
     - 99
     - 150
   * - clock insertion, slow corner (ns)
     - 1.996 to 2.723
     - 1.856 to 2.494
     - 
   * - IR drop, worse rail
     - 0.081% (0.97 mV)
     - 0.066% (0.79 mV)
     - 2%
   * - power, typical corner (mW)
     - 113.70
     - 67.22
     - 114 and 67.5
   * - placed cells, cell area
     - 96,754, 1.688 mm2
     - 72,876, 1.301 mm2
     - 
   * - utilization after routing
     - 58.7%
     - 58.9%
     - 
   * - wire length (m)
     - 8.85
     - 7.31
     - 
   * - model against flat block, largest difference (ps)
     - 7.4
     - 8.3
     - 10
   * - top routed to the abstract
     - 429 of 429 pins
     - 429 of 429 pins
     - all
   * - scan chains
     - 8 of 1,713 flops
     - 8 of 1,372 to 1,373 flops
     - within 2%
   * - spare pool share
     - 1.36%
     - 1.36%
     - 0.8 to 1.5%
   * - throughput (records/s)
     - 1,007,792
     - 507,833
     - 1,000,000 and 460,000
   * - latency (cycles)
     - 155
     - 283
     - 160 and 288
   * - mutants
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 26, 14

Power
-----

The four-lane block draws 67.22 mW on the sustained workload, 46.47 mW
(41%) under the base's 113.70 mW.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - group (mW)
     - ``ppu``
     - ``ppu_l4``
     - difference
   * - SRAMs
     - 46.35
     - 17.39
     - -28.96
   * - flip-flops
     - 39.01
     - 28.82
     - -10.18
   * - clock tree buffers
     - 15.59
     - 13.33
     - -2.26
   * - other buffers and inverters
     - 6.93
     - 3.99
     - -2.94
   * - other logic
     - 5.14
     - 3.04
     - -2.10
   * - clock gates, SRAM and spare clock buffers
     - 0.68
     - 0.65
     - -0.03
   * - total
     - 113.70
     - 67.22
     - -46.47

Most of the difference is the SRAMs. At four lanes a record takes 256
cycles in place of 129, and each ring and basis address is read once and
held for two cycles, so the banks are read about half as often, and the
workload's records arrive at half the rate. The flip-flops lose a fifth of
their number (11,122 against 13,896 scan and spare flops) and toggle less
often, and the clock tree, which still reaches every register, loses the
least. The signal buffers and the logic shrink with the lanes and their
buses.

The kit's extra decks
---------------------

The extra DRC rules, the density rules and the stricter antenna deck ran
on ``ppu_l4``'s GDS of trial t1, outside sign-off
(``signoff/ppu_l4_extra.toml``, ``signoff/ppu_l4_density.toml``,
``scripts/antenna_strict.sh``). The filled GDS of run 17's record is the
same file, byte for byte (SHA-256 ``a9f12546``), and its unfilled stream
has the same records but for the dates in its library and cell headers.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - deck
     - result
     - time
   * - extra rules (``make extra-drc``)
     - 862 rules, no marker in any of the six extra decks or the main ones
     - 2 h 5 min
   * - density (``make density``)
     - fails only TM2.c, TopMetal2's global minimum of 25%, which the
       chip's straps and fill provide
     - 31 min
   * - stricter antenna deck (``make antenna-strict``)
     - no marker
     - 45 min

Mutant survivors
----------------

The draws of both blocks were run again on release 1.4's RTL (``ppu``: 26
of 30, 19 of 20, survivors 2, 14, 24, 28 and 105; ``ppu_l4``: 27 of 30,
19 of 20, survivors 9, 16, 23 and 92). For the survivors whose proofs
passed, no case can kill them, since the proof shows that none changes its
unit's ports under legal use. Mutant 14's proof was undecided and mutant 28
had no proof, so this was not shown for them. ``make mutant-proofs`` proves
each one, where it can, equal to the design at its unit's ports under the
interface's rules (*Verification*, section Known survivors). It took 5.4
minutes on one core, and ``make mutant-proofs-selftest``, which must find
a counterexample on a fault that a port shows, 1.7 minutes.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - mutant
     - proof
     - result
   * - ``ppu`` 2, 24
     - at the slice
     - proved
   * - ``ppu`` 105, ``ppu_l4`` 16
     - at the slice
     - proved at the slice's ports; the energy unit's side is argued
   * - ``ppu_l4`` 23
     - at the slice
     - proved
   * - ``ppu_l4`` 9
     - at the SRAM wrapper
     - proved
   * - ``ppu_l4`` 92
     - at the BIST unit with the ring
     - proved
   * - ``ppu`` 14
     - at the energy calculation
     - undecided within 60 s of PDR, listed as open in
       ``tests/mutants/proofs.json``
   * - ``ppu`` 28
     - none
     - open: a first harness on the energy unit found a counterexample in
       cycle 9 that was not traced

The release run
---------------

The release run repeats the build from a clean checkout of ``eab9937``,
the commit after the CSV's with the spare pool check's fix, with a clean
build folder: ``make signoff SIGNOFF_FLAGS=--release``, so that each
block's sign-off run in it is the ``--release`` run on that build and its
record check compares this build's figures with the record run's.

.. code-block:: text

   SIGNOFF PASS ppu_l4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ppu: 31 passed; not applicable: frozen, rebuilt, levels
   signoff: ppu: 23 steps passed
   signoff: ppu_l4: 23 steps passed
   signoff: common: 6 steps passed: antenna-selftest mutant-proofs-selftest pending-match-selftest power-groups-selftest spare-pool-selftest xcheck-selftest
   signoff: ppu: 0 steps failed: none
   signoff: ppu_l4: 0 steps failed: none
   signoff: common: 0 steps failed: none

All 52 steps passed, none was skipped, and the run took 1 h 28 min on the
machine alone.

Every recorded figure of both blocks came out as the record run wrote it
(17 of 17 record items on each), so the two runs
built the same layouts. The lock check passed there, as the checkout stood
beside the locked files.

CI
--

``.ci/run`` in a clean clone at ``eab9937``, with an empty ``HOME`` and
nothing else running on the machine, passed 15 steps and failed none in
12 min 41 s. The two flows ran side by side (7.2 min for ``ppu_l4`` at 6
threads, 7.8 min for ``ppu`` at 8), beside the function checks of both
blocks and the mutant proofs (4.8 min).

What failed or was not run
--------------------------

- In the record run, the spare pool check's self-test failed, as described
  above, and passed in the release run.
- The proof of mutant 14 ends undecided and stays open, and mutant 28 has
  no proof (section Mutant survivors).
- The extra decks ran on trial t1's GDS, which is also the filled GDS of
  the record run and of the release run, byte for byte, and not on a GDS
  of their own.


