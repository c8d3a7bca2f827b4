Specification
=============

Purlin-PPU estimates the energy of every pulse record that the readout chip's
record builder triggers. It projects the 1,024 samples of a record onto four
basis vectors and turns the four coefficients into a calibrated 24-bit
energy. The block is one flat IHP SG13G2 hard macro, ``ppu``, with one clock
at 130 MHz (7.692 ns), twelve SRAM macros and a planned 100,000 standard
cells at eight lanes. Records enter on the south edge and events leave on the
north edge. What you see at the ports is defined in *Interface*, and this
document tells you how the block produces it and how it is built and laid
out.

Data flow
---------

A record arrives as a header beat and 128 beats of eight samples each.
``ppu_ingest`` writes the beats into a ring that holds four records and adds
up the first 256 samples to form the baseline. As soon as the header is
accepted, its pixel number and timestamp go north, the energy map is read
there once, and the pixel's basis set returns south. Once the last beat has
been accepted, ``ppu_sequencer`` starts the record and reads one beat from
the ring and one 384-bit row of weights from the basis store in each of 128
steps. ``ppu_sample_path`` subtracts the baseline and broadcasts the eight
differences to four ``ppu_vector_slice`` units, one for each basis vector,
which multiply and accumulate over the whole record. Each slice then shifts,
rounds and saturates its sum to a 32-bit coefficient. ``ppu_energy`` applies
the drift correction and the cubic calibration of the pixel's map entry, and
``ppu_formatter`` sends the four-beat event north.

The event also names the basis set that gave the record's coefficients. The
sequencer holds the record's set select from the start of the record, and
passes it to the energy unit as ``start_set``. The energy unit queues it with
the record's descriptor, and the formatter stores it in its 229-bit event word
and sends it in beat 3, bits ``[27:26]`` (*Interface*, section Events). The
sequencer's set select stays unchanged until the next start, a whole record
later, so the energy unit still sees the record's own set when it copies the
descriptor.

The projection pipeline never stalls. A record starts only when a result slot
downstream is reserved for it, so backpressure on the event stream first
stops new starts, then fills the ring and only then lowers
``s_axis_tready``. No accepted record is lost.

Configuration packets use the same stream. A configuration packet waits at
the input until every earlier record has left as an event, and it takes
effect before the next packet is accepted. Records and configuration are
therefore applied in the order in which they arrive.

Units
-----

Every unit is one module in one file. SRAMs, clock gates and the reset input
stage sit behind wrappers.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - unit
     - function
   * - ``ppu_ingest``
     - Holds the two-entry input slice, parses and checks packets, decodes
       configuration, writes the ring and forms the baseline. Keeps the
       south descriptor queue (slot, baseline, set), the run flag and the
       two drop counts, and drives ``s_axis_tready`` from a register.
   * - ``ppu_ring``
     - Four two-port banks R0 to R3. Port A writes beats as they arrive and
       port B reads them for the projection.
   * - ``ppu_sequencer``
     - Starts the oldest complete record when a result slot is free, issues
       its ring and basis addresses, tags its first and last step and
       passes the record's set to the energy unit.
   * - ``ppu_basis``
     - Six single-port banks B0 to B5. One read returns a 384-bit row of
       eight lanes by four vectors of 12-bit weights.
   * - ``ppu_sample_path``
     - Subtracts the baseline from each sample, which gives 17-bit
       differences, and broadcasts them to the four slices through two
       register stages.
   * - ``ppu_vector_slice`` (four)
     - Handles one basis vector. Eight 17 x 12 radix-4 Booth multipliers
       feed one carry-save tree and a 44-bit carry-save accumulator. At the
       end of a record the slice resolves the sum and shifts, rounds and
       saturates it to a 32-bit coefficient.
   * - ``ppu_energy``
     - Holds the energy map banks M0 and M1, the north descriptor table and
       the in-flight queue, which holds each record's descriptor and set,
       and contains ``ppu_energy_calc``, which forms the drift-corrected
       amplitude and evaluates the cubic.
   * - ``ppu_formatter``
     - Builds the event from tags, coefficients, energy, flags, counts and
       the basis set, and holds the output stage beside the north pins.
   * - ``ppu_bist``
     - Gives BIST access to the sixteen targets with a fixed latency and
       switches the macros between their functional and BIST ports under
       the enable guard.
   * - ``ppu_sram_1p``, ``ppu_sram_2p``
     - Wrap one macro each, with its read capture flops and its enable
       guard.
   * - ``ppu_clock_gate``
     - Wraps ``sg13g2_slgcp_1`` with ``scan_en`` as test enable and forces
       the gate open while reset is asserted.
   * - ``ppu_reset_sync``
     - Registers ``rst_n`` at the pin and distributes it in three stages.

The multipliers are grouped by vector, not by lane. Each slice holds the
eight multipliers of its vector together with its own tree and accumulator,
so no product leaves its slice. The only wide crossing in the datapath is
the 136-bit difference bus, which is registered and sent to all four slices.

Descriptors and drops
---------------------

A record holds one ring slot from its header until its last step has been
read. Each slot has a generation bit, which toggles whenever a header takes
the slot. The header sends slot, generation, pixel and timestamp north. The
north side reads the pixel's map entry, stores it with the pixel and
timestamp in the north descriptor table under the slot's index, and returns
slot, generation and set select. The south descriptor queue keeps the set
only if the generation still matches the slot's current one. When the
sequencer starts a record it sends the slot north, and the energy unit
copies the slot's table entry into its in-flight queue. The next header can
then reuse the slot while the record is still in the pipeline.

A record that is dropped (malformed, or cut by a new header) leaves its slot
free and its table entry stale. The next header into that slot overwrites
the entry and toggles the generation, so a set select that returns late for
the dropped record is ignored. Note that one generation bit is enough
because returns come back in header order after a fixed map read of a few
cycles. The last return for a slot is therefore always the one for the
slot's current header, and it arrives more than 128 cycles before that
record can start. The map has no second reader, so it needs no arbitration.

Configuration
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 28 28

   * - state
     - size
     - written by
     - cleared by
   * - coefficient shift
     - 4 bits
     - control packet
     - reset
   * - run flag
     - 1 bit
     - control packet
     - reset and BIST entry
   * - basis store
     - 512 rows of 384 bits
     - basis row write, BIST
     - never (kept through reset)
   * - energy map
     - 512 entries of 128 bits
     - map write, BIST
     - never (kept through reset)

While the run flag is clear, ingest accepts every record whole, writes
nothing into the ring and counts the record in the next event. This is what
protects a record that the record builder was holding across a reset of the
block alone or across BIST. Without the flag, such a record would be
processed with a cleared shift, or with whatever BIST left in the SRAMs, and
give a wrong energy. After a reset or BIST you send the configuration that
is needed and then a control packet that sets the flag. Scan shift destroys
the contents of every SRAM, so a scan test always needs a full reload.

Arithmetic
----------

The widths follow from the sample and weight formats.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - quantity
     - range
     - bits
   * - sample ``s_n``, baseline ``b``
     - -32,768 to 32,767
     - 16
   * - difference ``s_n - b``
     - -65,535 to 65,535
     - 17
   * - weight
     - -2,048 to 2,047
     - 12
   * - product
     - any 17-bit times any 12-bit value
     - 29
   * - record sum of 1,024 products
     - at most 2^38 in magnitude
     - 39, within the 40 that *Interface* allows
   * - accumulator
     - exact record sum
     - 44
   * - coefficient
     - after shift, round and saturation
     - 32

A record adds 2^10 products, so its sum needs ten bits more than one
product. The differences that can occur keep it below 2^37 in magnitude.
The 44-bit accumulator therefore cannot overflow on any record.

Each multiplier recodes the 12-bit weight into six radix-4 Booth digits
(from -2 to 2), so it makes six partial products of the difference. The
negation bit of a negative digit fills the free columns below the next row,
and the last one takes a row of its own, which gives seven rows a multiplier.
Recoding the 17-bit difference instead would take nine digits. The sign of
every partial product is handled by sign generation rather than sign
extension (the inverted sign bit of each row and one correction constant),
and the partial products go straight into the slice's tree without being
resolved, as in "Design of an Efficient MAC Unit for RSA Cryptoprocessors",
section III.2, and "Design of an Optimal RSA Crypto-processor for Embedded
Systems", section V. One constant serves all eight multipliers of a slice.

Every row of the tree and the correction constant are carried at the full
44 bits. A carry-save pair is only correct modulo 2 to the power of its own
width, so a pair formed at the tree's natural width cannot be sign-extended
afterwards. For example, a lone product of -1 kept at 31 bits can leave
S = 2^31 - 1 and C = 0, which adds +2,147,483,647 once extended. At 44
bits the pair is correct modulo 2^44, and because the record sum needs far
fewer bits, the resolved value is exact.

The accumulator keeps a sum vector and a carry vector. Every step adds the
tree's two vectors to them with a 4:2 compressor, so no carry ripples inside
the loop, and the 44-bit carry-propagate addition happens once per record,
in the stage after the last step. The coefficient is then
``sat_32(rnd_shift(acc_v))``. With a shift of 15 the result needs 25 bits,
and with a shift of 0 a large sum saturates.

The energy path works on the pixel's map entry as *Interface* defines it, in
these widths.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - step
     - operands
     - result
   * - drift terms (three in parallel)
     - 16-bit weight times 32-bit coefficient
     - 48-bit product, 34 bits after rounding, saturated to 32
   * - amplitude
     - coefficient and three drift terms
     - 34-bit sum, saturated to 32, then to 24
   * - Horner steps (two)
     - 18-bit term times 24-bit amplitude
     - 42-bit product, 19 bits after rounding, plus an 18-bit coefficient,
       saturated to 18
   * - energy
     - 18-bit term times amplitude, plus ``k0``
     - 43-bit sum, 29 bits after rounding, saturated to 24

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 36 8 20 20

   * - banks
     - macro
     - count
     - size (um)
     - contents
   * - R0 to R3
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 4
     - 685.49 x 219.77
     - four record slots, two samples of every beat in each bank
   * - B0 to B5
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 6
     - 784.48 x 191.34
     - four sets of four vectors, 128 rows per set
   * - M0, M1
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - 784.48 x 191.34
     - one 128-bit map entry for each of 512 pixels

The twelve macros take 1.803 mm2. *Interface* (section BIST) gives the
address and bit mapping of every bank. The two-port macro is as large as the
single-port one (0.151 against 0.150 mm2), although its capacity is half.

Ring port A and port B never meet on one address in normal operation,
because a slot is written again only after its record has been read. In BIST
mode only one target is accessed in a cycle.

Each read data pin drives exactly one capture flop within about 30 um of the
pin, with no logic in front of it. BIST reads use the same capture flops.
The wrappers tie ``A_DLY`` and ``B_DLY`` to 1. ``MEN`` and ``BIST_MEN`` are
held low from the first reset stage on and while ``scan_en`` is high, and
``BIST_EN`` is cleared in the second reset stage. Otherwise ``BIST_EN``
changes only with ``MEN`` and ``BIST_MEN`` low in the cycle before and the
cycle after, as the macro's datasheet requires. An assertion on the pins of
every macro checks this rule in every testbench run. All signal pins of these
macros are on Metal2 along one long edge, and the macros block Metal1 to
Metal4.

Pipeline and latency
--------------------

Latency is counted as *Interface* defines it, from the edge at which the
last beat of a record transfers.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step (eight lanes)
     - cycles
   * - input slice and sequencer start
     - 2
   * - ring and basis reads
     - 128
   * - address to the far banks
     - 1
   * - SRAM read and capture, baseline subtraction
     - 2
   * - broadcast to the slices (two register stages)
     - 2
   * - two multiply stages, two tree stages, accumulation
     - 5
   * - resolve, then shift, round and saturate (in the slice)
     - 2
   * - coefficients to the energy unit, around the spine
     - 2
   * - drift correction
     - 3
   * - Horner evaluation, three steps of two cycles
     - 6
   * - formatter to ``m_axis_tvalid``
     - 2
   * - total, against the specification's limit of 160
     - 155

Five cycles of margin is little, so every bus stage is counted here as it is
placed. Every bus that runs more than about 1 mm gets a register stage. If
the count passes 157, the sequencer will start a record as soon as its
baseline is known, with reads trailing writes, and abort it on a malformed
tail.

With four lanes (``LANES`` = 4) a record takes 256 read steps. Each ring and
basis address is then read once and held for two cycles, and step bit 0
chooses samples 0 to 3 or 4 to 7, so that addresses stay inside the record's
slot and set. The latency budget becomes 283 cycles, against the limit of
288. The four-lane block (section Four-lane block) is this build.

At eight lanes the ingest stream sets the throughput. A record occupies 129
beats, so the block takes one record every 129 cycles, 1.008 million records
per second at 130 MHz, and the sequencer starts back-to-back records with at
most one idle cycle between them. At four lanes a record takes its 256 read
steps with no idle cycle between records in steady state, as the workload
run measured (run 17), so the block sustains 130 MHz / 256 = 507,812
records per second, above the bright-beam peak of 460,000. The run reports
507,833, since its clock period is 7.692 ns. The testbench measures latency and
throughput in the sustained workload.

Clocking
--------

One clock, ``clk``, drives every register. Functional mode runs it at
130 MHz, and scan shift (``scan_en`` high) at 25 MHz, timed at 40 ns. Both
modes use 0.23 ns of setup uncertainty and 0.05 ns of hold uncertainty.
Setup and hold are checked at the slow corner (1.08 V, 125 C) and at the fast
corner (1.32 V), with 5% on-chip variation. Nothing is asynchronous.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - ports
     - edge
     - input delay (func)
     - output delay (func)
   * - ingest stream ``s_axis_*``
     - south
     - 3.1 ns
     - 3.1 ns
   * - event stream ``m_axis_*``
     - north
     - 3.8 ns
     - 3.8 ns
   * - SRAM BIST ``bist_*``
     - north
     - 3.8 ns
     - 3.8 ns
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - south, north
     - 40% of the period
     - 40% of the period

In shift mode every port gets 40% of the 40 ns period. Budgets count from the
mean clock arrival at the block's registers, with a minimum of 0 ns in both
directions. Every input goes first to a flop beside its pin and every output
comes from one, with one exception. ``m_axis_tready`` drives the load enable
of the event output stage directly (load when not valid or when ready),
because an AXI4-Stream source must advance on the edge at which it samples
ready. The output stage therefore sits beside the north pin field, and the
path inside the block has 7.692 - 3.8 - 0.23 - 0.30 = 3.36 ns after
uncertainty and setup. It is timed as a port path. ``s_axis_tready`` comes from a flop, which is why
the ingest slice is two entries deep. It absorbs the beat that arrives in the
cycle after ingest decides to stall.

Clock gates
-----------

Every register that holds its value over most cycles sits behind a clock
gate (``ppu_clock_gate``), whose enable is the register's own load
condition. The gates cover 11,822 of the 13,696 flops (86%). Valid bits, the
input and output stages at the ports and the SRAM capture flops are never
gated. A gate is forced open while reset is asserted, so that the registers
behind it clear too. Its test enable is ``scan_en``, so every gated register
shifts. Each gate has an assertion in the RTL that its clock gives an edge
only when its enable is asserted.

.. list-table::
   :header-rows: 1
   :widths: 34 34 12 20

   * - registers
     - enable
     - flops
     - share of the flops
   * - BIST request and return data
     - BIST hold asserted
     - 930
     - 6.8%
   * - energy unit descriptors, queue and coefficient data
     - a bus operation taken or one of their valid bits set
     - 1,933
     - 14.1%
   * - energy calculation stages (nine gates)
     - the valid bit of the stage before
     - 1,229
     - 9.0%
   * - multiplier, pair, quad, tree, accumulator, resolve and coefficient
       stages of each slice (seven gates a slice)
     - the valid bit of the stage before, or the record's end for the
       resolve stage
     - 5,940
     - 43.4%
   * - sample path difference and broadcast stages
     - a step in the capture, difference or broadcast stage
     - 544
     - 4.0%
   * - event slots of the formatter (one gate a slot)
     - result valid and the write pointer on the slot
     - 454
     - 3.3%
   * - basis write data (one gate a bank)
     - a row beat that carries the bank's half
     - 384
     - 2.8%
   * - ingest bus payload (operation, address, data, beat, slot)
     - a header, map entry or basis beat sent north
     - 145
     - 1.1%
   * - ingest baseline sums (pairs, quads, beat sum, total, baseline)
     - one of the first 32 beats of a record, or a sum stage busy
     - 163
     - 1.2%
   * - ingest slot baselines (one gate a slot)
     - the slot's record complete
     - 64
     - 0.5%
   * - sequencer record registers (slot, set, baseline)
     - a record start
     - 20
     - 0.1%
   * - sample path baseline
     - the first step one stage before the capture
     - 16
     - 0.1%

The flop counts are those of release 1.1's RTL. The registers that hold
each record's basis set, in the energy unit's in-flight queue and in the
formatter's event slots, sit behind the gates of those two rows.

The last seven rows were added for release 1.1, because the power check
showed these registers clocked in every cycle while they load once per
record or configuration beat. A gated register that has no reset loads
during reset, since the gate is open then. Its value is never read before
its first load after reset. The pairs of the ingest baseline load only on
the 32 beats that the baseline sums, where they loaded on every ring write
before, since no other stage reads them.

The SRAM reads are the binding paths of the design.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - read path at the slow corner (ns)
     - ring (2P)
     - basis, map (1P)
   * - clock to read data
     - 6.63
     - 6.48
   * - with the 5% late derate
     - 6.96
     - 6.80
   * - capture flop setup (scan flop, about)
     - 0.30
     - 0.30
   * - setup uncertainty
     - 0.23
     - 0.23
   * - total
     - 7.49
     - 7.33
   * - slack before clock skew, against 7.692
     - 0.20
     - 0.36

Clock skew between two leaves of the tree can easily use up this slack, and
a capture flop clocked before its macro would fail. Each macro is therefore
clocked ahead of its capture flops (useful skew). The tree is built for the
registers alone, and each macro then gets a buffer beside its clock pins,
fed from the tree a few levels above its earliest capture flop. The feed
climbs one level at a time until every capture flop comes at least 0.15 ns
after the macro at both the slow and the fast corner, since routing and
extraction took up to 0.13 ns off the estimated skew in earlier layouts.
The lead adds to the read path's slack and is taken from the address and
write paths into the macro, which have several nanoseconds to spare. It
does not threaten hold on the read path, because read data change no
earlier than about 2.3 ns after the macro's clock at the fast corner.
Release 1.0 delayed the capture flops instead, with chains of buffers on
their clock. Those chains took 1,125 buffers and 3.1 mW and moved some port
registers away from the mean clock arrival. A script reads the skew from
each macro's clock pin to its capture flops on the routed tree and fails
wherever a capture flop is clocked before its macro.

The tree's leaves drive clusters of eight sinks, the kit's fanout limit,
which binds clock nets too. Their slew aim follows from the sign-off limit
of 150 ps at the clock pins at the typical corner. The routed tree of
release 1.0 had 1.55 times the typical slew at the slow corner (120 ps
against 78 ps). The leaves aim at 123 ps at the slow corner (four fifths of
a clock-path limit of 0.16 ns). Routed, they reach 138 ps at the slow corner
and 88 ps at the typical corner in run 14, 41% under the limit. An aim of 139 ps
saved another 1.6 mW in a trial but cost 25 ps of setup slack and moved the
port skew from 0.10 to 0.40 ns, against its limit of 0.5 ns, so it is not
used.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. Let edge *n* be the first
edge at which it is sampled low. ``ppu_reset_sync`` registers it at the pin
and passes it through three stages.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - stage
     - takes effect at
     - clears
   * - pin
     - edge *n*
     - ``s_axis_tready``, ``m_axis_tvalid``, ``bist_active`` and
       ``bist_rvalid``, which take ``rst_n`` itself into the value that they
       load
   * - 1
     - edge *n* + 1
     - the same four, the packet tracking at the ingest pins, and holds
       ``MEN`` and ``BIST_MEN`` of every macro low
   * - 2
     - edge *n* + 2
     - ``BIST_EN`` of every macro
   * - 3
     - edge *n* + 3
     - every other register (valid bits, pointers, counters, the run flag
       and the coefficient shift), with every clock gate forced open

No port offers or accepts a transfer while the logic behind it is in reset,
so the four handshake outputs are low from the cycle after edge *n*. SRAM
contents are kept.

The minimum length comes from the SRAM enable guard. Every register that
reset clears has a synchronous reset, and every gate is open in stage 3, so
one edge of the last stage is enough for the logic. ``BIST_EN``, however, changes at edge *n* + 2
and must see ``MEN`` and ``BIST_MEN`` low until the end of cycle *n* + 4, the
cycle after the one in which its new value first appears. The first stage
holds the enables low for as many cycles as ``rst_n`` is low, so ``rst_n``
must be sampled low at four edges, *n* to *n* + 3. When ``rst_n`` is first
sampled high at edge *m*, the registers of the third stage leave reset at
edge *m* + 3, and ``s_axis_tready`` rises after that edge. *Interface* (section Reset) gives
these rules as you see them at the ports, and what happens to a record or an
event that a reset cuts.

BIST and mode changes
---------------------

When ``bist_en`` rises, the block finishes any configuration packet that it
holds, stops accepting packets at the next packet boundary and drains every
record and event. Ingest tracks packet boundaries at its pins. A packet in
progress may pause, and a 4-bit count of the edges in a row with
``s_axis_tready`` high and ``s_axis_tvalid`` low cuts it at the 16th, so a
packet whose beats have stopped before its ``tlast`` cannot hold the entry
up. A header that transfers inside the packet in progress under the hold
closes that packet and opens none: a bit beside it in the input slice marks
it, and the parser drops it with the packet that it cuts. It then switches the macros to their BIST ports with the
guard cycles described under Memories, clears the run flag and raises
``bist_active``. Requests are accepted only while ``bist_active`` is high,
and read data return after the fixed latency that *Interface* states. The
BIST traffic to the ring banks goes around the ends of the basis spine
through register stages, and every target has the same latency.

Dropping ``bist_en`` reverses the sequence. The block returns unconfigured,
with whatever BIST left in the SRAMs, so you reload the configuration and
then set the run flag. A reset ends BIST mode.

Floorplan
---------

The outline is about 3:1, with its long axis east to west between the record
builder to the south and the event consumer to the north. Its size comes
from the first placed netlist at 56% utilization (cells with scan and macros
over the core) and is fixed at RTL freeze. Until then, every figure in this
section is planned.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - item (planned)
     - area
   * - twelve macros
     - 1.803 mm2
   * - standard cells with scan
     - 1.8 mm2
   * - placed total
     - 3.60 mm2
   * - core at 56%, 3:1
     - 6.43 mm2, about 4,394 x 1,465 um
   * - die, with 30 um on every side for the core ring
     - 6.79 mm2, about 4,454 x 1,525 um

The specification's ceiling is 7 mm2. The largest 3:1 core whose die stays
under it is about 4,463 x 1,488 um (6.64 mm2), which at 56% holds 3.72 mm2,
or 1.91 mm2 of cells beside the macros. Trial synthesis therefore counts
cells and area with the scan flops. If the placed cell area with scan passes
1.9 mm2 at eight lanes, the plan is revised before the outline is fixed.

The RTL was frozen at commit ``66708c8``, and the first placed netlist
fixed the outline with it. A later RTL change needs a reason from a report,
a review or a failing test. Synthesis gave
79,283 cells with 13,696 registers, all of them counted as scan flops, and
1.519 mm2 of cells, well under the 1.9 mm2 trigger, so eight lanes stand.
Four lanes would have given about 53,000 cells, further from the planned
100,000.

The planned size counts the cells of the placed block. Placement, the clock
tree and timing repair brought the 79,283 synthesized cells to 100,456 placed
cells (run 13, without fill cells), within 1% of the planned 100,000. The
clock gates of release 1.1 take the netlist to 77,257 cells and the layout
to 95,028 (run 14), since the gated registers lose their enable muxes and
the tree its delay chains. The
sign-off limits set the cell count's ceiling at 200,000, twice the plan,
since synthesis settings alone move the count by half. The ceiling guards
against growth and is not a second plan.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - item (RTL freeze)
     - value
   * - core at 56%, 3:1
     - 4,219.68 x 1,410.42 um, 5.951 mm2
   * - die, with 30 um on every side
     - 4,279.68 x 1,470.42 um, 6.293 mm2
   * - utilization at the floorplan, cells with scan and macros
     - 55.9%
   * - spine channels
     - 252 um each, for the 587 nets that cross the spine
   * - map banks
     - in the two north corners, pins facing south

Metal5 is the only signal layer over a macro, and it runs east to west, so no
wire crosses a macro from north to south. Single rows of macros along the
two long edges would need 9,018 um of edge (2,742 um for the ring and 6,276
um for the eight single-port banks), more than the 8,788 um that the two long
sides of the core give. The
macros therefore stand in three groups, each facing the logic that uses it,
with no macro rotated.

1. The ring R0 to R3 stands along the south edge, mirrored (MX) so that its
   pins face north. R0 and R1 are placed west of the ingest pin field and R2
   and R3 east of it. Ingest, the baseline, the south descriptor queue and
   the sequencer sit in the gap between R1 and R2.
2. The basis banks B0 to B5 form a back-to-back spine across the middle of
   the core, in three columns. B0 to B2 (vectors 0 and 1) face north and B3
   to B5 (vectors 2 and 3) face south. Slices 0 and 1 sit in the band north
   of the spine and slices 2 and 3 in the band south of it, each over the
   macro pins that hold its vector.
3. The map banks M0 and M1 stand along the north edge, one on each side of
   the north pin field, with their pins facing south. The energy unit and
   the formatter sit between them at the north centre, beside the event
   pins.

From south to north the macro rows take 220 um (ring), 383 um (spine) and
191 um (map) of the 1,465 um core height. That leaves about 335 um for each
of the two slice bands before halos.

The two channels between the spine's columns carry only the difference bus,
the basis addresses, the clock trunk, reset and control, about 200 wires or
100 a channel. A north-south wire in a channel uses Metal2 or Metal4 (0.48 um
pitch). The layout flow's global-route adjustments leave 35% of Metal2 and
85% of Metal4, which is 2.5 tracks per micrometre, and half of them is left
to the cells placed in the channel. A channel for 100 wires is therefore
planned at 80 um. The coefficients of slices 2 and 3, the BIST traffic to the
south banks and the configuration data for B0 to B2 go around the ends of the
spine, through register stages. Halos and channel widths are then set from
the global-route congestion map of the first placement.

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 46

   * - edge
     - pin field
     - pins
     - position (planned)
   * - south
     - ``clk``, ``rst_n``, ingest stream
     - 134
     - centre, between R1 and R2
   * - north
     - event stream
     - 68
     - centre, between M0 and M1
   * - north
     - SRAM BIST
     - 210
     - east of the event stream, west of M1
   * - north
     - scan
     - 17
     - east end

That is 134 pins on the south edge and 295 on the north. Pins are on Metal4
(vertical) at a spacing of two tracks or more, with Metal2 as a second layer
where a field would be too dense. The pin script places each field from the
die centre by query, so the fields can move with the outline.

Four-lane block
~~~~~~~~~~~~~~~

``ppu_l4`` is laid out by the same scripts in an outline of its own, sized
by the same rule from its own netlist: 56% utilization of the cells with
scan and the twelve macros over the core, about 3:1, with 30 um on every
side. The flow takes the block from the make call (``make DESIGN=ppu_l4``),
and its outline, unit prefixes, spare grid and thread count stand in
``flow/blocks/ppu_l4.tcl``. Synthesis with the base's settings gives the
figures below (run 17).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - item
     - ``ppu``
     - ``ppu_l4``
   * - cells after synthesis, without the macros
     - 77,472
     - 56,045
   * - registers, each counted as a scan flop
     - 13,704
     - 10,978
   * - cell area with scan
     - 1.503 mm2
     - 1.138 mm2
   * - spare pool
     - 48 clusters, 1,920 cells (run 19)
     - 36 clusters, 1,440 cells (run 19)
   * - placed cell area, with the spare pool
     - 1.618 mm2
     - 1.236 mm2
   * - placed cells
     - 90,756
     - 67,253
   * - twelve macros
     - 1.803 mm2
     - 1.803 mm2

The spare pool follows the base's rule scaled to the logic: about 1.6% of
the placed logic cells, every logic cell within 450 um of a cluster. At
four lanes that is a grid of 9 x 4 clusters, about 441 x 332 um apart.

The layout sessions of ``ppu_l4`` hold every signal net to a slew of
0.75 ns at the slow corner, a tenth of the clock period, where the kit's
cells allow 2.5 ns and ``ppu`` keeps that limit. With the kit's limit the
base's repair left 1.0 to 1.3 ns slews on weak drivers of long wires, among
them the formatter's beat select, which ECO 2's paths to the output
registers run through. The limit costs 5.7% more cells, and the block's
power comes to 66.79 mW against its goal of 67.5 mW (run 20); on ``ppu`` it
came to 114.35 mW, over that block's goal of 114 mW.

The core at 56% is (1.138 + 1.803) mm2 / 0.56 = 5.25 mm2, which at 3:1
gives 3,969.60 x 1,326.78 um (8,270 sites and 351 rows). The first placed
netlist fixed this outline (run 17).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - item (frozen)
     - ``ppu``
     - ``ppu_l4``
   * - core
     - 4,219.68 x 1,410.42 um, 5.951 mm2
     - 3,969.60 x 1,326.78 um, 5.267 mm2
   * - die, with 30 um on every side
     - 4,279.68 x 1,470.42 um, 6.293 mm2
     - 4,030.08 x 1,387.26 um, 5.591 mm2
   * - utilization at the floorplan
     - 55.9%
     - 55.8%
   * - spine channels
     - 252 um each
     - 252 um each
   * - ring row, spine and map row heights
     - 220, 392 and 191 um
     - 220, 392 and 191 um
   * - slice bands, south and north of the spine
     - 302 and 305 um under the map banks
     - 260 and 262 um under the map banks

The macros stand as in the base. The ring row needs 3,222 um of the
3,970 um core width (four banks of 685 um, the 420 um ingest gap and two
30 um gaps), and the spine 2,857 um. The three macro rows take 803 um of
the 1,327 um height, which leaves 260 um for the south slice band and
262 um for the north one under the map banks, against 302 and 305 um in
the base. Each slice band holds half the base's lanes, so the bands are
filled to about the same density (38 to 39% of the held regions at
placement, against 54 to 58% in the base). The outline therefore holds the
macros and the placed cells at 56% and 3:1, and no dimension needed a
revision.

The spine channels are sized from the nets that cross the spine. The
first placed netlist of ``ppu_l4`` has 676 of them against 731 in the
base's, since the sample bus halves while the basis addresses, control,
scan and repair buffers stay. The channels therefore keep 300 wires each
and 252 um. The first global route showed the same picture as the base's:
8,797 gcell edges over their adjusted capacity by 12,579 tracks (12,007 by
15,944 in the base), all with free tracks, the worst along the pin edge of
B4 at the mouth of the western channel.

The pin fields keep their offsets from the die centre, since the ports and
their counts are the same. On the narrower die the BIST field ends 590 um
west of M1 and the scan field 125 um west of it, and no field needs a
second layer (38% of the BIST field's slots are taken).

Spare cells
-----------

The base layout holds a pool of spare cells, so that a functional change
after the layout is made in metal alone. The pool is placed after the first
global placement, before scan stitching, and is found by name: every spare
is ``spare_<column>_<row>_<index>``, and no script finds one by its place.

The pool is a grid of 12 x 4 clusters over the core, one at the centre of
each cell of the grid, about 352 um apart both ways. A grid point that falls
on a macro or its halo moves to the nearest free place outside it. Each
cluster holds the 29 cells below and its 11 tie cells, legalized into the
rows beside its point.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - cell
     - count
     - use
   * - ``sg13g2_inv_1``, ``sg13g2_buf_2``
     - 2 each
     - inversions, and buffers beside the driver of a long ECO net
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - decodes
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_nand3_1``
     - 1 each
     - enables
   * - ``sg13g2_xor2_1``
     - 4
     - the difference of a changed register (see below), four of them
       beside one cluster
   * - ``sg13g2_mux2_1``
     - 3
     - recirculating enables of new registers
   * - ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``
     - 2 each
     - AOI, the design's most common cells
   * - ``sg13g2_o21ai_1``
     - 1
     - OAI
   * - ``sg13g2_slgcp_1``
     - 1
     - clock gate of the cluster's flops
   * - ``sg13g2_sdfrbpq_1``
     - 4
     - new registers
   * - ``sg13g2_antennanp``
     - 1
     - a diode for an ECO net that breaks the antenna rule
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 10 and 1
     - ties, seven inputs at most each

The 48 clusters hold 1,344 spare logic cells (gates, clock gates and flops),
1.57% of the base's logic cells as placed and 1.46% once routed (run 19).
The rule that the pool check holds is 0.8 to 1.6%, every cluster within a box of 80 um, and every logic
cell within 450 um (Manhattan) of a cluster centre, with the grid of 352 um
giving 352 um at most before a cluster moves off a macro.

Every spare gate takes its inputs from a tie cell of its own cluster and
drives no net. Repair never touches the spares, their ties or the tie nets
(``dont_touch``).

The flops are clocked from the tree through their cluster's clock gate,
whose ``GATE`` and test enable are tied low, so they cost no clock power
until an ECO opens the gate. Each clock gate hangs on the nearest leaf of
the finished tree, through a buffer beside the leaf's driver where it stands
over 100 um away, since a tree built out to every cluster cost 1.5 mW and a
long wire on a leaf slowed its edge. The clock gates are sinks of the base's
tree, so an ECO that uses them leaves the tree as it is. A flop behind a
closed gate launches nothing that timing can check, so the spare flops
hold ``D``, ``SCD`` and ``SCE`` low and stay out of the scan chains. A
register that an ECO builds on a spare flop joins a chain in the same metal
change (*Integration notes*, section Scan and a metal-only ECO). The tree builder refuses a fixed sink, so the clock tree
step lifts the spares' ``dont_touch`` while it builds the tree and sets it
again after.

A metal-only change can't add an antenna diode. The router on the ECO's
nets jumps layers where a wire would break the antenna rule, which cleared
every violation in the ECO trials, and the diode of each cluster stands for
a net that still fails, which the ECO then joins to it.

A metal-only ECO takes its logic from the pool as *Integration notes*
describe. A register whose next state changes keeps its old ``D`` net, and
the ECO adds only the difference that the new registers bring, through one
XOR beside the register. This holds where the old logic equals the new one
with the new registers at zero, which the equivalence checks of the ECO's
netlist prove.

Power grid
----------

The grid has three levels. Metal1 rails follow the cell rows. Metal5 straps
run east to west and cross the macros' Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``), to which they connect by vias, and
``VDDARRAY!`` joins ``VDD``. TopMetal1 straps run north to south over the
whole die and are the block's supply pins. TopMetal2 stays with the chip, so
the block draws no TopMetal2 shape. Note that Metal5 straps take tracks from
the only signal layer over the macros, so their pitch is kept as wide as the
IR-drop budget allows. The strap widths and pitches are set in the grid
script.

The static IR-drop limit is 3% per rail. The chip and the block share it,
because their drops add, and the block's drop is computed from the points at
which the chip's TopMetal2 straps cross its TopMetal1 straps. *Integration
notes* give the chip's strap pitch and the share of each level.

Scan
----

The block has full scan. Every register of the base, those that carry each
record's basis set included, is a scan flop in one of eight chains, from
``scan_in[k]`` to ``scan_out[k]``. The chains are stitched by placement
after the first global placement, so that each chain links neighbouring
flops, and their lengths differ by no more than 2% of the longest chain (or
by one flop, where that is more). The chains shift at 25 MHz with
``scan_en`` high, which reaches every flop through its own buffer tree.
While ``scan_en`` is high the SRAM enables are held low, and the contents of
the SRAMs are not kept.

The unused spare flops (``spare_*``, section Spare cells) stay out of the
chains by rule. Their ``D``, ``SCD`` and ``SCE`` are tied low, and their
cluster's clock gate is closed. A spare flop that an ECO uses joins the
chain whose band holds its cluster, which may then be up to 34 flops longer
than the others on ``ppu`` and 27 on ``ppu_l4`` within the 2% rule.

Two project scripts hold the layout to these rules. Both count the chained
flops, the spares that an ECO uses and the unused spares, and both fail
unless every scan flop outside the spare pool and every used spare flop is
on a chain and every unused spare flop is off the chains. The scan
flush (``scripts/scan_shift.py``) traces all eight chains on the routed
netlist, shifts a random pattern through each of them and checks that
``MEN`` stays low. The floorplan check (``scripts/check_floorplan.py``) also
holds the chain lengths to the rule above and fails on any flop without
scan.

Four-lane block
---------------

The same design at ``LANES`` = 4 is a second hard macro, ``ppu_l4``, for
chips that need only the bright-beam peak of 460,000 records per second.
``rtl/ppu_l4.sv`` holds ``ppu`` with ``LANES`` = 4 and nothing else. The
block therefore has the ports, clock, reset, modes and port budgets of
``ppu`` on the same edges, the same twelve macros and the same event
format, the set field included. The basis store still holds four sets of
four vectors of 1,024 weights.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - item
     - ``ppu_l4``
   * - design description
     - ``designs/ppu_l4.json``, with the bench defines ``PPU_TOP`` =
       ``ppu_l4`` and ``PPU_LANES`` = 4
   * - sign-off configuration and limits
     - ``signoff/ppu_l4.toml``, which includes the locked
       ``signoff/ppu_l4.limits.toml``
   * - planned size
     - about 67,000 placed cells, a third off the eight-lane block, with a
       ceiling of 134,000
   * - throughput
     - at least 460,000 records per second (section Pipeline and latency)
   * - latency
     - at most 288 cycles
   * - outline
     - about 3:1 between the same neighbours, 56% utilization of its own
       placed netlist, under 7 mm2, fixed at its own freeze

Its floorplan follows the eight-lane one (ring south, basis spine across
the middle, map north), re-sized from its own netlist, where the shorter
long axis shortens every bus. Section Floorplan gives its outline, frozen at
4,030.08 x 1,387.26 um, and the block is signed off in full beside
``ppu`` (run 17).
