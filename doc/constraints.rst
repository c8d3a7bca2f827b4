Constraints
===========

The block has one clock, ``clk``, and two timing modes. Each mode has its own
constraint file in ``constraints/``, arranged by clock and then by interface.

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 16 36

   * - mode
     - file
     - period
     - ``scan_en``
     - use
   * - ``func``
     - ``constraints/func.sdc``
     - 7.692 ns
     - 0
     - normal operation at 130 MHz
   * - ``shift``
     - ``constraints/shift.sdc``
     - 40 ns
     - free
     - scan shift at 25 MHz

Synthesis and the layout stages read ``func.sdc``, and sign-off reads both.
The layout reads ``func.sdc`` with the Tcl variable ``::scan_en_free`` set to
1, which leaves ``scan_en`` free, so that repair also sees the shift paths.
It drops the setup check of the paths that start at ``scan_en``, because
``scan_en`` switches only at the shift period, where the shift mode times
them.
After the clock tree is built, the flow sets ``::clock_tree_built`` to 1 and
reads the file again. The clock then becomes propagated and the port delays
are taken against a register that is clocked at the mean arrival of the
tree.

Clock
-----

The clock is defined on the ``clk`` port in both modes. Its uncertainty is
0.23 ns for setup and 0.05 ns for hold, as the specification's targets
require. It covers jitter of the chip's clock and the skew that the tree
builder leaves between the registers of one path. On-chip variation is
applied as a derate of 5% on every cell and net delay, early (0.95) and late
(1.05), in both modes. Setup is judged at the slow corner (1.08 V, 125 C),
and hold at the slow and fast corners.

Ports
-----

Port budgets count from the mean clock arrival at the registers, so a port
delay is the part of the period that the logic outside the block takes. Every
``-min`` delay is 0, which leaves the whole hold margin to the block.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 16 20

   * - ports
     - edge
     - input delay
     - output delay
     - origin
   * - ``s_axis_tdata``, ``tuser``, ``tlast``, ``tvalid``, ``tready``
     - south
     - 3.1 ns
     - 3.1 ns
     - target
   * - ``m_axis_tdata``, ``tuser``, ``tlast``, ``tvalid``, ``tready``
     - north
     - 3.8 ns
     - 3.8 ns
     - target
   * - ``bist_*``
     - north
     - 3.8 ns
     - 3.8 ns
     - target
   * - ``rst_n``
     - south
     - 3.077 ns
     -
     - 40% of 7.692 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - 3.077 ns
     - 3.077 ns
     - 40% of 7.692 ns
   * - every port in shift mode
     - all
     - 16.0 ns
     - 16.0 ns
     - 40% of 40 ns

Inputs are driven by ``sg13g2_buf_2`` and ``clk`` by ``sg13g2_buf_8``, the
chip's clock tree. Every output drives 20 fF. No maximum transition or fanout
is set in the constraints, so the Liberty limits (fanout 8 on IHP) bind.

Event stream ready
~~~~~~~~~~~~~~~~~~

``m_axis_tready`` is the one input that reaches logic before a register. It
drives the load enable of the event output stage (load when the stage is
empty or ready is high), because an AXI4-Stream source must advance on the
edge at which ready is sampled. The path is timed as an ordinary port path,
without an exception. What remains for it inside the block is

   7.692 ns - 3.8 ns (input delay) - 0.23 ns (uncertainty) - 0.30 ns (setup of a scan flop) = 3.36 ns

and it holds the input buffer, the enable gate and the fanout to every flop
of the output stage. The output stage is therefore placed beside the north
pin field. Note that the setup of a scan flop grows with the slew at its
input, so a slow enable net costs twice.

SRAM capture
------------

The read of an SRAM into its capture flop is the longest path of the block.
At the slow corner the kit gives 6.48 ns from clock to read data for the
single-port macro and 6.63 ns for the two-port macro, or 6.80 ns and 6.96 ns
with the late derate. With about 0.30 ns of setup and 0.23 ns of uncertainty
the read leaves

   7.692 ns - 6.96 ns - 0.30 ns - 0.23 ns = 0.20 ns

for the two-port macro (0.36 ns for the single-port one) before any clock
skew and before any wire or cell between the pin and the flop. Every read
data pin must therefore drive exactly one flop placed beside the pin, with
nothing in front of it.

The capture flops are given useful skew instead of an exception. Their
clock may arrive up to about 0.3 ns after the macro's clock pin, which the
flow adds after the tree. That time comes out of the paths that the capture
flops launch, which hold one subtraction at most. A capture flop must never
be clocked before its macro, because every picosecond of early clock there is
lost from the 0.20 ns. ``scripts/check_clock.tcl`` measures this skew on the
built tree at every corner and mode, and fails on a negative one.

Scan shift
----------

The shift mode leaves ``scan_en`` free, so that its own paths are timed at
the 40 ns period with the 16 ns input delay of every port: from the pin
through its buffer tree to the scan enable of every flop, the test enable
of every clock gate and the gates that hold the SRAM enables low. The
functional paths are timed at 40 ns in this mode as well, with far more
margin than in the functional mode.

A chain path runs from one flop's ``Q`` through buffers to the next flop's
``SCD``, and sets up easily in 40 ns. Hold is the concern, at the fast corner
and with 0.05 ns of uncertainty, because neighbouring flops of a chain may
sit on a gated and an ungated leaf of the tree. Hold repair in the flow
covers that skew, so no lockup latch is inserted. A chain input, like
``scan_en``, has about 23.5 ns (40 ns less 16 ns of input delay and 0.23 ns
of uncertainty, less the endpoint's setup) to reach its first flop.

Exceptions
----------

The constraints hold no false path, multicycle path, maximum delay or clock
group. The only exception is the functional mode's case analysis, with its
reason above it in the file.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - mode
     - exception
     - reason
   * - ``func``
     - ``set_case_analysis 0`` on ``scan_en``
     - normal operation never shifts
