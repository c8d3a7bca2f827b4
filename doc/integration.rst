Integration notes
=================

The block is delivered as one hard macro, ``ppu``, placed unrotated between
the record builder, which faces its south edge, and the event consumer, which
faces its north edge. It has one clock, one synchronous reset, two
AXI4-Stream ports, a BIST port for its twelve SRAMs and eight scan chains.
The die is 4,279.68 x 1,470.42 um (6.293 mm2), fixed at RTL freeze, with the
core 30 um inside every edge. *Interface* defines the behaviour at the ports,
and the *Specification* gives the port budgets and the floorplan behind them.
The base's RTL carries the basis set in event beat 3, the same field that
release 1.2 handed off as a metal-only ECO on its own base. Figures in these
notes come from run 16 (``runs/r16_fold.rst``), the layout of release 1.3,
unless they name another run. Release 1.7 lays both blocks out again from
the same floorplan (run 20, ``runs/r20_bist_entry.rst``), and its sign-off
figures stand in the README and that record. The four-lane block ``ppu_l4`` has a section of its own.

Views
-----

``make views`` builds every view from the base's routed database and places
it in ``build/flow/views/``. ``make signoff`` rebuilds the base from a clean
build folder, writes the sign-off reports to ``build/signoff/ppu/`` and runs
the view checks below. The views of a metal-only ECO come from ``make
eco-views ECO=<name>`` in ``build/<name>/flow/views/`` (section Spare cells
and metal-only ECOs).

.. list-table::
   :header-rows: 1
   :widths: 20 24 40 16

   * - view
     - file
     - contents
     - make target
   * - layout
     - ``ppu.gds``
     - the full layout with the SRAM macros merged in, and fill
     - ``gds``, ``views``
   * - abstract
     - ``ppu.lef``
     - outline, signal pins with antenna values, TopMetal1 supply pins and
       obstructions
     - ``views``
   * - timing, slow corner
     - ``ppu_slow.lib``
     - functional-mode arcs at 1.08 V and 125 C
     - ``views``
   * - timing, fast corner
     - ``ppu_fast.lib``
     - functional-mode arcs at 1.32 V and -40 C
     - ``views``
   * - netlist
     - ``ppu.v``
     - the routed netlist with scan inserted and stitched
     - ``views``
   * - parasitics
     - ``ppu_slow.spef``, ``ppu_fast.spef``
     - extracted at the slow corner's maximum RC and the fast corner's
       minimum RC
     - ``views``
   * - constraints
     - ``ppu_func.sdc``, ``ppu_shift.sdc``
     - one stand-alone file for each mode
     - ``views``
   * - sign-off reports
     - ``build/signoff/ppu/``
     - the reports of the sign-off run on these views
     - ``signoff``

Each timing corner is written in a session of its own, so no view takes
another corner's delays. The Liberty views hold the functional mode with
``scan_en`` at 0 and the clock tree propagated. ``scan_en`` appears as a pin
with its capacitance and no arcs. ``scan_in[*]`` keep setup and hold arcs to
``clk``, since the chains' first flops are still checked in that mode, and
``scan_out[*]`` have clock-to-output arcs. Shift timing is not in the
models: time scan shift on the netlist with its SPEF and ``ppu_shift.sdc``.
The setup and hold arcs hold the 5% derates of the block's SDC, and the
clock-to-output arcs do not, so apply your own derates to them. The views
were written from constraints without input drivers, so that no driver is
counted into the arcs.

The SPEF files are extracted with the kit's rules and via resistances. The
slow file scales the nominal capacitance by 1.12 and the fast one by 0.88,
as sign-off does, with nominal resistance. The stand-alone SDCs replace the
sign-off installation's helper for the mean clock arrival by the register
clock pin that it picks in this layout, so they need no file outside the
views. In the layout they give the same slack on every port as the mode
files in ``constraints/``.

The fast corner uses the cell library at -40 C and the SRAM models at -55 C,
which are the views that the kit provides at 1.32 V. The abstract obstructs
Metal1 to Metal5 over the whole block. Its only TopMetal1 shapes are the
supply straps, and TopMetal2 is left to you.

View checks
~~~~~~~~~~~

``make check-views`` holds the views to each other. The LEF's pins, the
netlist's ports and the pins of both Liberty files must be the same set with
the same directions and bus widths, the LEF's size must be the frozen
outline, every input pin must carry ``ANTENNAGATEAREA`` and every output pin
``ANTENNADIFFAREA``, the supply pins must be on TopMetal1, the fast model
must hold fast delays and the SDCs must stand alone.
``make check-views-selftest`` feeds it twelve bad copies of the views, each
of which fails.

``make check-models`` compares the timing models with the block. One small
top places a flop on each side of every port, on one clock that also drives
``clk``. It is timed once with the Liberty view and once with the routed
netlist and the SPEF of the same corner, one corner in a session, with the
same derates. Every port path's worst setup and hold slack must agree within
10 ps. The hold slacks of the top are negative because its flops are clocked
at the ``clk`` pin, about 2.3 ns ahead of the block's registers at the slow
corner, which is a property of the small top and not of the block. The
table gives release 1.3's views (run 16).

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 22 22 22

   * - corner
     - check
     - ports
     - worst slack, model top (ns)
     - worst slack, flat top (ns)
     - largest difference (ps)
   * - slow
     - setup
     - 427
     - 1.828 (scan_out[3])
     - 1.834 (scan_out[3])
     - -7.4 (scan_in[0])
   * - slow
     - hold
     - 427
     - -1.520 (bist_wdata[33])
     - -1.521 (bist_wdata[33])
     - +4.1 (scan_in[6])
   * - fast
     - setup
     - 427
     - 5.272 (scan_out[3])
     - 5.274 (scan_out[3])
     - -5.6 (scan_in[0])
   * - fast
     - hold
     - 427
     - -0.727 (bist_wmask[28])
     - -0.727 (bist_wmask[28])
     - +5.3 (scan_in[0])

``make pin-access`` routes a top to the abstract. The top's pins stand on a
die 60 um larger than the block on each side, one pin for each of the
block's, and the router joins them on Metal1 to Metal5 with the block's
obstructions in place. On release 1.3's views (run 16), all 429 nets were
routed and reached every signal pin of the block with no router violation.
``make pin-access-selftest`` moves one pin under the obstruction, where
global routing fails, and one onto its neighbour, which the router reports
as a short. The trial leaves out your clock tree, power grid and the
TopMetal layers, so it shows that every pin can be reached from the edge,
not that your floorplan routes.

Pins
----

Signal pins are on Metal4 (vertical). The table is printed by
``scripts/pin_table.py`` from the abstract, with positions measured from the
die's west edge.

.. list-table::
   :header-rows: 1
   :widths: 24 12 10 22 32

   * - interface
     - edge
     - pins
     - layers
     - position along the edge (um)
   * - clock and reset
     - south
     - 2
     - Metal4
     - 2073.60 to 2078.40
   * - ingest stream
     - south
     - 132
     - Metal4
     - 1950.72 to 2077.44
   * - event stream
     - north
     - 68
     - Metal4
     - 1969.92 to 2034.24
   * - SRAM BIST
     - north
     - 210
     - Metal4
     - 2220.48 to 2749.44
   * - scan
     - north
     - 17
     - Metal4
     - 3280.32 to 3338.88

Every input pin carries an ``sg13g2_antennanp`` diode beside the first cell
that it drives, and the abstract gives each input pin its gate and diode
area and each output pin its driver's diffusion area. The block's timing
assumes that every input is driven by a cell as strong as ``sg13g2_buf_2``,
that ``clk`` is driven by one as strong as ``sg13g2_buf_8``, and that no
output carries more than 20 fF.

Power
-----

The supply pins are TopMetal1 straps of ``VDD`` and ``VSS``, 4 um wide, that
run north to south over the whole height of the die at a pitch of 90 um for
each net. The block draws no TopMetal2. You feed it with TopMetal2 straps
that run east to west across the whole block.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - chip TopMetal2 straps over the block
     - value
   * - nets
     - ``VDD`` and ``VSS``, interleaved
   * - width
     - 10 um
   * - pitch of each net
     - 200 um, so that a ``VDD`` and a ``VSS`` strap alternate every 100 um
   * - position
     - ``VDD`` centred 50 um and ``VSS`` 150 um north of the block's south
       edge, then every 200 um
   * - connection
     - a TopVia2 array at every crossing with a block TopMetal1 strap of the
       same net

The block's IR drop is computed from those crossings alone (388 for ``VDD``
and 344 for ``VSS``, listed in ``signoff/ppu.power.toml``), not from the
full length of every strap. The static IR-drop limit of 3% per rail covers
the whole path from the chip's supply to each cell of the block. The drops
of the two levels add, so the limit is shared. The chip's share is 1%, so
every crossing point must stay within 1% of the supply (12 mV at the nominal
1.2 V). The block's share, from the crossing points to its cells, is 2%, and
the block uses 0.081% (0.97 mV) on ``VDD`` and 0.059% (0.70 mV) on ``VSS`` at
113.7 mW on the sustained workload (run 16). Of that power, 46.4 mW is the
SRAMs', 39.0 mW the flip-flops', 16.2 mW the clock's (tree, clock gates and
the buffers of the SRAM and spare clocks) and 12.1 mW the rest of the
logic's.

The kit's rule TM2.bR asks for 5 um between two TopMetal2 lines when one of
them is wider than 5 um and they run side by side for more than 50 um. The
straps above are 10 um wide, so the rule applies to them and to every
TopMetal2 line of yours beside them, rings included. At the pitch above,
neighbouring straps are 90 um apart. The block has no TopMetal2 shape, so
its own sign-off cannot check this rule, and the chip's check must cover it.

Clock
-----

``clk`` is driven by your clock tree. Inside the block one tree runs from
the ``clk`` pin at the south centre to every register. In functional mode
the clock runs at 130 MHz, and in scan shift at 25 MHz. The insertion delay
below is the mean arrival at the block's registers after the ``clk`` pin,
from the sign-off run of run 16. The tree is the same in both modes. Every
register on a port path is clocked within 0.289 ns of that mean (the port
skew, against the sign-off limit of 0.5 ns), and the clock slew at the
registers is at most 108 ps at the typical corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - corner
     - functional mode (ns)
     - scan shift (ns)
   * - slow (1.08 V, 125 C)
     - 2.304
     - 2.304
   * - typical (1.2 V, 25 C)
     - 1.492
     - 1.492
   * - fast (1.32 V, -40 C)
     - 1.024
     - 1.024

The port budgets in the *Specification* (section Clocking) count from that
mean arrival, and each gives the share of the period that your side of the
path may use. For example, the logic that drives ``m_axis_tready`` may take
up to 3.8 ns from that arrival to the pin. Both directions are budgeted with
a minimum of 0 ns, so an input may change as early as the mean arrival, and
an output may change from that time on. Your hold timing must allow for
that. The Liberty views give every arc from the ``clk`` pin with the block's
own tree included, so a chip-level timing run needs no further adjustment.
You get the full budgets if the registers next to the block are clocked at
the block's mean register arrival, which is the arrival at the ``clk`` pin
plus the insertion delay above.

In scan shift every port has 40% of the 40 ns period, for your side as for
the block's.

Reset and streams
-----------------

``rst_n`` is active low and synchronous to ``clk``, so drive it from a
register on the same clock. Hold it low for at least 4 consecutive rising
edges, which covers the block's three-stage reset distribution and the SRAM
enable guard. ``s_axis_tready`` rises three edges after ``rst_n`` is first
sampled high, so the first beat can be accepted at the fourth. SRAM contents
are kept through a reset, so after a reset you only send a control packet
that sets the run flag. *Interface* (section Reset) gives the cycle-exact
behaviour.

Each side can be reset alone. If the record builder is reset in the middle
of a record, the block drops the cut record and counts it as malformed once
the builder starts a new packet, or once BIST entry cuts it. If the block is reset alone, the builder
may go on sending. The block discards beats until one with ``s_axis_tuser``
high, and it discards and counts records until a control packet sets the
run flag. If the consumer is reset alone, the block keeps offering its
current beat as AXI4-Stream requires, and the consumer finds the start of the
next event by ``m_axis_tuser``. An event that a reset of the block cuts is
never completed.

BIST
----

The SRAM BIST port reaches every word of the twelve macros. Raise
``bist_en`` to enter BIST mode. The block completes the packet in progress,
whose beats may pause for up to 15 cycles in a row. It drops the packet as
malformed once 16 cycles in a row have ``s_axis_tready`` high and
``s_axis_tvalid`` low, so the record builder must not pause longer inside a
packet while ``bist_en`` is high; a builder that stops in mid-packet
therefore never holds BIST entry up. The block accepts no further header: one
that the builder offers in place of a beat of the packet in progress
transfers, and is dropped and counted as malformed with that packet. It
raises ``bist_active`` once the SRAMs are switched over. A request made while ``bist_active`` and ``bist_en`` are both
high is taken, and a read returns its data with ``bist_rvalid`` in exactly
the 8th cycle after the request. Drop ``bist_en`` to leave BIST mode. The
block then switches the SRAMs back and accepts packets again, unconfigured,
so you reload the configuration. A reset also ends BIST mode. *Interface*
(section BIST) gives the targets, addresses and timing.

Scan
----

The block has eight scan chains, from ``scan_in[k]`` to ``scan_out[k]``,
with ``scan_en`` as the shift enable. Every register of the design, those
of the basis set field included, is on one of them, and the spare flops are
not. The
chains are of nearly equal length (*Specification*, section Scan), so a
full load takes as many shift cycles as the longest chain has flops, at
up to 25 MHz. The chain order is in the scan-inserted netlist of the
hand-off. ``scan_en`` and the scan ports are timed at 40% of the 40 ns shift
period. Connect them to your scan controller and keep ``scan_en`` low
whenever the block is used through its streams or its BIST port. Capture
cycles run with ``scan_en`` low, in the functional mode. Shift destroys
every register's state and the contents of every SRAM, so after a scan test
you reset the block and reload its whole configuration. The scan pins sit
on the north edge between the BIST field and the north-east map bank, and
each scan input has its buffer at the pin.

Spare cells and metal-only ECOs
-------------------------------

The base layout carries a pool of spare cells, 48 clusters on a 12 x 4 grid
(*Specification*, section Spare cells). ``make spare-pool`` reads the pool
back from the placed and the routed DEF and reports its types, counts, area
and spread. A functional change after the layout is frozen is made on these
spares with metal and via layers alone, starting from the base's routed
database in ``build/flow/``.

Every ECO has a name, which the make targets take as ``ECO=<name>`` (for
example ``ECO=eco2``, the default). Its patches stand in ``eco/<name>/``, and
``eco/eco.mk`` applies them to a copy of the sources under
``build/<name>/src/``. Its layout, views and reports go to
``build/<name>/flow/``. For the four-lane block, give ``DESIGN=ppu_l4`` as
well: the ECO then starts from ``build/ppu_l4/flow/`` and builds under
``build/ppu_l4/<name>/``. To make a change:

1. Write it as patches of ``rtl/``, ``tb/``, ``tests/`` and ``model/`` in
   ``eco/<name>/``, against the base's sources. ``eco/eco.mk`` copies these
   folders and ``design.json`` and applies every patch. The copy's
   ``design.json`` keeps paths relative to the copy, for the simulator
   scripts, which run inside it. ``design_root.json`` beside it holds the
   same description with paths from the project's root, for a sign-off
   configuration. The base's own sources stay as they are.
2. Verify the copy before any layout, with ``make eco-model``, ``make
   eco-bench`` and ``make eco-xcheck`` (*Verification*, section Metal-only
   ECOs).
3. Run ``make eco-layout ECO=<name>``, which writes the ECO's routed DEF. It
   synthesizes the copy with the base's synthesis script and then runs the
   stages below on the base's routed database.
4. Run ``make eco-gds`` and ``make eco-views`` for the filled GDS and the
   views, and ``make eco-xcheck-netlist`` on the ECO's routed netlist.
   ``make spare-pool-eco`` checks the pool after the ECO and lists the spares
   in use, and ``make eco-picture`` draws them with the rerouted nets.
5. Sign off with a configuration of the ECO's own, copied from release 1.2's
   (``git show f764bef:signoff/ppu_eco1.toml``). It includes the base's
   limits, keeps the base's IR-drop and power goals, names
   ``build/<name>/src/design_root.json`` as its design and the ECO's netlist
   and layout in ``build/<name>/flow/``, and adds a ``[frozen]`` table and
   three goals of its own. The ``[frozen]`` start is the base's routed DEF,
   and the table keeps ``ports``, ``pins``, ``pin_order``, ``outline``,
   ``base_layers`` and ``clock_tree``. The goals ``cells_added``,
   ``cells_moved`` and ``cells_resized`` each have a maximum of 0. Then run
   the view checks and the project checks on the ECO's results, as
   ``scripts/signoff_steps.sh`` runs them on the base, with the ECO's build
   folder in place of ``build/flow``.

The layout stages are these.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - stage
     - what it does
   * - ``scripts/eco_patch.py cone``
     - compares the copy's synthesized netlist with the base's. It finds the
       registers that the change adds and the registers whose next state
       they reach, and writes their logic cones back to registers, ports and
       macros. A register that the change reaches keeps its old ``D`` net,
       and only the difference that the new registers bring is added,
       through an XOR. A new clock gate becomes a point of its own, whose
       enable cone maps with the rest. It refuses a change that adds no
       register, removes one, gives a new register an asynchronous reset,
       or reaches an output port through logic alone.
   * - mapping (``tools/eco_map.sh``)
     - maps the cones onto the spare cell types
   * - ``scripts/eco_patch.py assign``
     - puts the new registers on free spare flops, one cluster's clock gate
       for each clock, and the gates on free spares, by wire length, with
       the nets on an already timed path weighted most: every net of a
       changed register's difference, from the base's registers to the
       insertion point at its ``D`` pin or load mux input. A cone input whose
       driver is far from its new loads gets a spare buffer beside the
       driver. It plans the scan edits of each cluster that it uses
       (section Scan and a metal-only ECO) and writes the edits as database
       commands.
   * - ``flow/spare_eco.tcl``
     - applies the edits to the routed database, reroutes only the nets
       that they touched, holds every new shift path to the hold margin at
       the fast corner, with a spare delay where needed, traces the chains
       against the plan, stops if any cell was added, moved or resized,
       checks antennas and writes the layout

Both steps of ``scripts/eco_patch.py`` read netlists, Liberty and DEF
through ``scripts/eco_netlist.py``. A spare is free while all its inputs
sit on its cluster's tie nets. Spare gates are single drive strength, so
keep an ECO's logic near the clusters that it uses and read the timing
report of the ECO stage before sign-off. A small test ECO keeps these
stages working on both blocks in ``make signoff`` (*Verification*, section
Metal-only ECOs).

Scan and a metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~

Every register that an ECO places on a spare flop joins a scan chain, and
the ECO stage makes the edits itself, by query on the base's routed layout.
For each cluster whose flops the ECO uses:

1. One of the cluster's spare buffers (``sg13g2_buf_2``) takes over the
   ``scan_en`` leaf load nearest it. The buffer's input joins that leaf, and
   its output drives the load it took over, the used flops' ``SCE`` and the
   ``SCE`` of the cluster's spare clock gate. The leaf keeps its count of
   loads and the buffer drives six at most, so no ``scan_en`` net exceeds 8
   loads.
2. The used flops are cut into the chain whose band holds the cluster, as
   one run before the chain flop nearest them. The first spare's ``SCD``
   takes that flop's old scan input, each spare's ``Q`` feeds the next
   spare's ``SCD``, and the last spare's ``Q`` feeds the chain flop's
   ``SCD``.
3. The cluster's clock gate takes its enable from the change. A register
   behind a gate of the base shares that gate's enable, a new clock gate of
   the patched netlist has its enable cone mapped onto spare gates, and a
   free-running register gets the cluster's tie-high net. Each of these
   opens in reset, as every clock gate of the design does, because the
   registers clear synchronously.

The stage stops and names the register when it finds no buffer, leaf or
chain for it. After routing it times each new shift path (into the run,
along it and out of it), and a path whose hold slack at either corner is
under the routed fixes' margin of 0.05 ns gets a free spare buffer near its
capture pin as a delay before the stage routes again. It then traces the
routed layout's chains against its plan and writes their order to
``reports/scan_chains.rpt`` and ``reports/scan_chains.order`` in the ECO's
build folder. ``make eco-views`` copies both into the views beside the
netlist, which carries the same order. Generate the test patterns from the
ECO's netlist.

Each insertion lengthens one chain by one flop. The chains may differ by 2%
of the longest one, which allows 34 extra flops on one chain of ``ppu`` and
27 on ``ppu_l4``. Note that the unused flops behind an opened clock gate
are clocked in shift too, and load their tied-low ``D``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 40

   * - block
     - ECO 2 registers
     - chain, length
     - cut in before
   * - ``ppu``
     - ``event_count[3:0]`` on ``spare_6_3_22`` to ``_25``
     - 4, 1,717
     - ``u_energy.table_map[1][110]``
   * - ``ppu_l4``
     - ``event_count[3:0]`` on ``spare_4_3_22`` to ``_25``
     - 3, 1,377
     - ``u_ppu.u_energy.table_map[1][111]``

The scan flush (``make scan-shift``) and the floorplan check (``make
floorplan-check``) take a spare flop whose ``D`` no tie cell drives as used.
Both fail unless every used spare is on a chain and every unused spare is
off the chains. Run them on an ECO with its build folder, for example
``make BUILD=build/eco2/flow ECO=eco2 scan-shift``.

Fill, density and antennas
--------------------------

The block's GDS is filled. ``flow/fill.py`` adds fill in 200 um tiles on
Activ, GatPoly, Metal1 to Metal5 and TopMetal1, away from cell outlines on
the front-end layers and away from every macro's obstructed layers, with the
kit's fill spacing to drawn shapes. It fills each layer only up to its
minimum density plus 2%, and places the shapes farthest from wires first, so
that fill adds as little capacitance as it can. A box that stands closer
than its pass's spacing to a neighbour of the same pass is dropped, and
the later passes fill the room again, so the kit's filler rules hold.
``make gds`` writes each layer's density to
``build/flow/results/ppu_density.tsv``. The table gives run 16's.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - layer
     - drawn (%)
     - fill (%)
     - total (%)
     - kit minimum (%)
     - kit maximum (%)
   * - Activ
     - 32.53
     - 4.47
     - 37.00
     - 35
     - 55
   * - GatPoly
     - 22.98
     - 0.00
     - 22.98
     - 15
     - -
   * - Metal1
     - 26.77
     - 10.23
     - 37.00
     - 35
     - 60
   * - Metal2
     - 15.99
     - 21.01
     - 37.00
     - 35
     - 60
   * - Metal3
     - 21.62
     - 15.38
     - 37.00
     - 35
     - 60
   * - Metal4
     - 19.13
     - 17.87
     - 37.00
     - 35
     - 60
   * - Metal5
     - 15.69
     - 21.31
     - 37.00
     - 35
     - 60
   * - TopMetal1
     - 9.02
     - 17.98
     - 27.00
     - 25
     - 70
   * - TopMetal2
     - 0.00
     - 0.00
     - 0.00
     - 25
     - 70

The kit's density rules pass on the filled GDS on every layer but
TopMetal2, whose global minimum of 25% the block can't meet because the
layer belongs to the chip (run 16's density run). Your straps and fill must
bring TopMetal2 to at least 25% over the block. The straps above cover 10%
of it, so your fill must add at least 15% in the gaps between them, keeping
the TM2.bR spacing to the straps. The sign-off configuration leaves density
off for this reason, and its DRC and LVS run on the filled GDS.

Sign-off extracts parasitics from the database, which holds no fill. The
fill's effect on setup was estimated by extracting the routed layout with the
fill's metal shapes added as grounded wires, which overstates their
capacitance, and timing it at the slow corner (``scripts/fill_timing.tcl``).
On the routed layout of run 16 the fill adds 2.5% to the signal nets'
capacitance and takes the worst setup slack at the slow corner from
+0.280 ns to +0.249 ns. The largest loss on the 20 worst endpoints is
0.082 ns. The routed fixes keep 0.20 ns of setup margin in the flow for
this reason, so the block meets setup with fill by this estimate.

Antennas inside the block are clean: the router's check finds none, and a
stricter copy of the kit's antenna deck, which counts a diode only on the
layers that already join it to the gate (``make antenna-strict``), finds no
marker on the block's GDS. It flags every net that the kit's own deck
flags. Your router sees the antenna values of every
pin in the abstract, and every input already has its diode.

Four-lane block
---------------

``ppu_l4`` is the same design at four lanes, for chips that need only the
bright-beam peak of 460,000 records per second. It has the ports, clock,
reset, modes, port budgets, event format and twelve SRAMs of ``ppu``, on
the same edges, and everything in these notes holds for it except the
figures below. Its die is 4,030.08 x 1,387.26 um (5.591 mm2), with the core
30 um inside every edge. A record takes 256 cycles, so it sustains 130 MHz /
256 = 507,812 records per second (507,833 as the workload run reports it at
7.692 ns, run 17), with a latency of 283 cycles.

``make views-l4`` (or ``make DESIGN=ppu_l4 views``) builds its views into
``build/ppu_l4/flow/views/``, under the names of the table in section Views
with ``ppu_l4`` in place of ``ppu``, and ``make signoff`` writes its
sign-off reports to ``build/signoff/ppu_l4/``. The same view checks run on
them. Figures come from run 17 (``runs/r17_four_lane.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``ppu``
     - ``ppu_l4``
   * - die
     - 4,279.68 x 1,470.42 um
     - 4,030.08 x 1,387.26 um
   * - typical power, sustained workload
     - 113.70 mW
     - 67.22 mW (SRAMs 17.39, flip-flops 28.82, clock tree 13.33)
   * - IR drop, worse rail
     - 0.081% (0.97 mV)
     - 0.066% (0.79 mV)
   * - feed points, ``VDD`` and ``VSS``
     - 388 and 344 (``signoff/ppu.power.toml``)
     - 324 and 324 (``signoff/ppu_l4.power.toml``)
   * - model against flat block, largest difference
     - 7.4 ps
     - 8.3 ps
   * - top routed to the abstract
     - 429 of 429 pins
     - 429 of 429 pins

The chip's TopMetal2 straps over ``ppu_l4`` follow section Power: the
same nets, width, pitch and offsets from the block's south edge, which on
the shorter die gives seven straps of each net. Its pins stand at these positions, from
the die's west edge (``scripts/pin_table.py``):

.. list-table::
   :header-rows: 1
   :widths: 24 12 10 22 32

   * - interface
     - edge
     - pins
     - layers
     - position along the edge (um)
   * - clock and reset
     - south
     - 2
     - Metal4
     - 1948.80 to 1953.60
   * - ingest stream
     - south
     - 132
     - Metal4
     - 1825.92 to 1952.64
   * - event stream
     - north
     - 68
     - Metal4
     - 1845.12 to 1909.44
   * - SRAM BIST
     - north
     - 210
     - Metal4
     - 2095.68 to 2437.44
   * - scan
     - north
     - 17
     - Metal4
     - 3030.72 to 3089.28

What was run and what was not
-----------------------------

- The sign-off configuration leaves the kit's extra DRC rules out, as the
  sign-off command does at a release of over 10,000 cells. The main rules,
  LVS and antennas ran on the filled GDS. The extra rules ran on their own
  on run 16's filled GDS (``make extra-drc``, ``runs/r16_fold.rst``).
- The density rules ran on run 16's filled GDS, outside the sign-off
  configuration, and failed only on TopMetal2.
- The Liberty views agree with the flat block within 6.6 ps on every
  port path. Release 1.1's views were 39.1 ps pessimistic on the
  slow-corner hold of ``m_axis_tready``, since the layout tool, which
  writes them, credited two inputs of one gate that carry one signal as
  switching together; every view session now turns that credit off.
- The fast corner's SRAM timing comes from the kit's SRAM model at -55 C
  beside the cells at -40 C, the only fast views that the kit provides.
- Power and IR drop are computed at the typical corner. The SRAMs' power
  comes from their Liberty models, so the power figure is an estimate.
- The fill's timing effect is an estimate, as described above.
- The four-lane block ``ppu_l4`` went through the same sign-off and
  project checks as ``ppu`` (run 17). Its extra DRC rules, density rules
  and stricter antenna deck ran on its GDS outside sign-off, as for the
  base (section Fill, density and antennas).
- ECO 2's layouts of both blocks (run 18) went through the same sign-off
  and project checks as their bases. On their GDS, outside sign-off, the
  extra DRC rules and the stricter antenna deck found no marker, and the
  density rules failed only on TopMetal2, as on the bases.
- The registers that a metal-only ECO adds join the scan chains (section
  Scan and a metal-only ECO). Their new shift paths are held to the hold
  margin in the ECO stage's own timing and in sign-off's shift mode.
