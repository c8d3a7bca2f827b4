Integration notes
=================

The block is delivered as one hard macro, ``ppu``, placed unrotated between
the record builder, which faces its south edge, and the event consumer, which
faces its north edge. It has one clock, one synchronous reset, two
AXI4-Stream ports, a BIST port for its twelve SRAMs and eight scan chains.
The planned die is about 4,454 x 1,525 um, and the abstract view gives the
final size. *Interface* defines the behaviour at the ports, and the
*Specification* gives the port budgets and the floorplan behind them.

Views
-----

``make views`` builds every view from the routed database and places it in
``build/flow/views/``. ``make signoff`` writes the sign-off reports to
``build/signoff/ppu/``.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - view
     - file
     - contents
   * - layout
     - ``ppu.gds``
     - the full layout, with the SRAM macros merged in
   * - abstract
     - ``ppu.lef``
     - outline, signal pins, TopMetal1 supply pins and obstructions
   * - timing, slow corner
     - ``ppu_slow.lib``
     - arcs at 1.08 V and 125 C, for setup
   * - timing, fast corner
     - ``ppu_fast.lib``
     - arcs at 1.32 V, for hold
   * - netlist
     - ``ppu.v``
     - the routed netlist with scan inserted and stitched
   * - parasitics
     - ``ppu.spef``
     - parasitics extracted from the routed layout
   * - constraints
     - ``ppu.sdc``
     - the functional-mode constraints as the flow wrote them; the
       mode files themselves are ``constraints/func.sdc`` and
       ``constraints/shift.sdc``
   * - sign-off reports
     - ``build/signoff/ppu/``
     - the reports of the sign-off run on these views

The fast corner uses the cell library at -40 C and the SRAM models at -55 C,
which are the views that the kit provides at 1.32 V. The abstract obstructs
Metal1 to Metal5 over the whole block. Its only TopMetal1 shapes are the
supply straps, and TopMetal2 is left to you.

Pins
----

Signal pins are on Metal4 (vertical), with Metal2 as a second layer where a
field is dense.

.. list-table::
   :header-rows: 1
   :widths: 18 48 12 10 12

   * - group
     - ports
     - edge
     - pins
     - layer
   * - clock, reset
     - ``clk``, ``rst_n``
     - south, centre
     - 2
     - Metal4
   * - ingest stream
     - ``s_axis_tdata[127:0]``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``, ``s_axis_tready``
     - south, centre
     - 132
     - Metal4, Metal2
   * - event stream
     - ``m_axis_tdata[63:0]``, ``m_axis_tuser``, ``m_axis_tlast``,
       ``m_axis_tvalid``, ``m_axis_tready``
     - north, centre
     - 68
     - Metal4, Metal2
   * - SRAM BIST
     - ``bist_*``
     - north, east of the event stream
     - 210
     - Metal4, Metal2
   * - scan
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - north, east end
     - 17
     - Metal4
   * - supply
     - ``VDD``, ``VSS``
     - whole die
     - straps
     - TopMetal1

The block's timing assumes that every input is driven by a cell as strong as
``sg13g2_buf_2``, that ``clk`` is driven by one as strong as
``sg13g2_buf_8``, and that no output carries more than 20 fF.

Power
-----

The supply pins are TopMetal1 straps of ``VDD`` and ``VSS`` that run north to
south over the whole height of the die. The block draws no TopMetal2. You
feed it with TopMetal2 straps that run east to west across the whole block.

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

The block is fed only at those crossings, and its IR drop is computed from
the crossing points alone, not from the full length of every strap. The
static IR-drop limit of 3% per rail covers the whole path from the chip's
supply to each cell of the block. The drops of the two levels add, so the
limit is shared. The chip's share is 1%, so every crossing point must stay
within 1% of the supply (12 mV at the nominal 1.2 V). The block's share,
from the crossing points to its cells, is 2%.

The kit's rule TM2.bR asks for 5 um between two TopMetal2 lines when one of
them is wider than 5 um and they run side by side for more than 50 um. The
straps above are 10 um wide, so the rule applies to them and to every
TopMetal2 line of yours beside them, rings included. At the pitch above,
neighbouring straps are 90 um apart. The block has no TopMetal2 shape, so
its own sign-off cannot check this rule, and the chip's check must cover it.

Clock
-----

``clk`` is driven by your clock tree. Inside the block one tree runs from
the ``clk`` pin at the south centre to a root at the die centre and on to
every register. In functional mode the clock runs at 130 MHz, and in scan
shift at 25 MHz.

The port budgets in the *Specification* (section Clocking) count from the
mean clock arrival at the block's registers, and each gives the share of the
period that your side of the path may use. For example, the logic that
drives ``m_axis_tready`` may take up to 3.8 ns from that arrival to the pin.
Both directions are budgeted with a minimum of 0 ns, so an input may change
as early as the mean arrival, and an output may change from that time on.
Your hold timing must allow for that. The Liberty views give every arc from
the ``clk`` pin with the block's own tree included, so a chip-level timing
run needs no further adjustment. When you plan your tree, you get the full
budgets if the registers next to the block are clocked at the block's mean
register arrival, which is the arrival at the ``clk`` pin plus the block's
insertion delay.

In scan shift every port has 40% of the 40 ns period, for your side as for
the block's.

Reset and streams
-----------------

``rst_n`` is active low and synchronous to ``clk``, so drive it from a
register on the same clock. Hold it low for at least the number of edges
that *Interface* (section Reset) gives, which also says when the first beat
is accepted afterwards. SRAM contents are kept through a reset, so after a
reset you only send a control packet that sets the run flag.

Each side can be reset alone. If the record builder is reset in the middle
of a record, the block drops the cut record and counts it as malformed once
the builder starts a new packet. If the block is reset alone, the builder
may go on sending. The block discards beats until one with ``s_axis_tuser``
high, and it discards and counts records until a control packet sets the
run flag. If the consumer is reset alone, the block keeps offering its
current beat as AXI4-Stream requires, and the consumer finds the start of the
next event by ``m_axis_tuser``. An event that a reset of the block cuts is
never completed.

Scan
----

The block has eight scan chains, from ``scan_in[k]`` to ``scan_out[k]``,
with ``scan_en`` as the shift enable. Connect them to your scan controller
and keep ``scan_en`` low whenever the block is used through its streams or
its BIST port. Capture cycles run with ``scan_en`` low, in the functional
mode. Shift destroys every register's state and the contents of every SRAM,
so after a scan test you reset the block and reload its whole configuration.
