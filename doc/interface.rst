Interface
=========

Purlin-PPU takes triggered pulse records from the record builder on a 128-bit
AXI4-Stream (the ingest stream), projects each record onto four basis
vectors and sends one event with the four coefficients and a calibrated
energy on a 64-bit AXI4-Stream (the event stream). Configuration arrives as
typed packets on the ingest stream. A separate port gives BIST access to all
twelve SRAMs. Everything is synchronous to ``clk``. This page defines what you
see at the ports, fully enough to build a checker from it.

Conventions
-----------

Bit ranges are ``[msb:lsb]``. Every number is two's complement unless it is
called unsigned. A transfer on a stream happens at a rising edge of ``clk``
at which both ``tvalid`` and ``tready`` are high. Cycle *n* is the clock
period that ends with rising edge *n*. Both streams follow AXI4-Stream: a
source never withdraws or changes a beat that it offers until the beat
transfers.

Two operators are used throughout.

``rnd_k(x)``
   Rounds half up by ``k`` bits: ``floor((x + 2^(k-1)) / 2^k)`` for
   ``k`` of 1 or more, and ``x`` itself for ``k`` = 0. The shift is
   arithmetic, so -2.5 rounds to -2 and 2.5 to 3.

``sat_n(x)``
   Clamps ``x`` to the range of an ``n``-bit signed number,
   ``-2^(n-1)`` to ``2^(n-1) - 1``. A saturation point *saturates* when the
   clamp changes the value.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 130 MHz in normal operation, 25 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - reset, active low, sampled on the rising edge of ``clk``
   * - ``s_axis_tdata``
     - in
     - 128
     - ingest beat
   * - ``s_axis_tuser``
     - in
     - 1
     - high on the first beat (the header) of every packet
   * - ``s_axis_tlast``
     - in
     - 1
     - high on the last beat of every packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - ingest beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ingest beat accepted; driven by a register
   * - ``m_axis_tdata``
     - out
     - 64
     - event beat
   * - ``m_axis_tuser``
     - out
     - 1
     - high on beat 0 of every event
   * - ``m_axis_tlast``
     - out
     - 1
     - high on beat 3 of every event
   * - ``m_axis_tvalid``
     - out
     - 1
     - event beat valid; driven by a register
   * - ``m_axis_tready``
     - in
     - 1
     - event beat accepted
   * - ``bist_en``
     - in
     - 1
     - requests BIST mode (level)
   * - ``bist_active``
     - out
     - 1
     - BIST mode is in force and requests are accepted
   * - ``bist_req``
     - in
     - 1
     - one BIST access in this cycle
   * - ``bist_target``
     - in
     - 4
     - macro and port of the access (see BIST)
   * - ``bist_addr``
     - in
     - 9
     - word address
   * - ``bist_write``
     - in
     - 1
     - high for a write, low for a read
   * - ``bist_wdata``
     - in
     - 64
     - write data
   * - ``bist_wmask``
     - in
     - 64
     - write bit mask, 1 writes the bit
   * - ``bist_rdata``
     - out
     - 64
     - read data, valid with ``bist_rvalid``
   * - ``bist_rvalid``
     - out
     - 1
     - read data valid; driven by a register
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; low in normal operation
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

``scan_en`` must be low whenever the block is used through its streams or
its BIST port. Scan shift destroys the state of every register and the
contents of every SRAM, so you reset the block and reload its configuration
after a scan test.

Ingest packets
--------------

Every packet starts with a header beat, marked by ``s_axis_tuser``, whose
bits ``[3:0]`` give its type. Each type has one fixed length, counted in
beats including the header.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 58

   * - type
     - packet
     - beats
     - effect
   * - 1
     - record
     - 129
     - one pulse record, processed into one event
   * - 2
     - basis row write
     - 4
     - writes one 384-bit row of the basis store
   * - 3
     - map write
     - 2
     - writes the 128-bit energy map entry of one pixel
   * - 4
     - control
     - 1
     - sets the coefficient shift and the run flag

Header fields
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - bits
     - types
     - field
   * - ``[3:0]``
     - all
     - packet type
   * - ``[31:16]``
     - 1, 3
     - pixel number, unsigned; 512 or more makes the packet malformed
   * - ``[40:32]``
     - 2
     - basis row address, unsigned (set x 128 + step)
   * - ``[35:32]``
     - 4
     - coefficient shift, unsigned, 0 to 15
   * - ``[36]``
     - 4
     - run flag: 1 sets the block configured, 0 clears it
   * - ``[111:64]``
     - 1
     - timestamp, 48 bits, unsigned, passed through to the event

All other header bits are ignored.

Record
~~~~~~

Beats 1 to 128 carry the 1,024 samples of the record, eight per beat. Sample
*n* (0 to 1023) stands in beat ``n / 8 + 1`` at bits
``[16k+15:16k]`` with ``k = n mod 8``. Samples are signed 16-bit numbers.

Basis row write
~~~~~~~~~~~~~~~

The basis store holds 512 rows of 384 bits. Row ``set x 128 + step`` holds,
for each vector *v* (0 to 3) and lane *l* (0 to 7), the signed 12-bit weight
``basis[set][v][8 x step + l]`` at row bits ``[96v + 12l + 11 : 96v + 12l]``.
Beats 1, 2 and 3 of the packet carry row bits ``[127:0]``, ``[255:128]`` and
``[383:256]``. The row is written once the last beat is accepted, so a
malformed row write changes nothing.

Vector 0 is the mean pulse shape, vector 1 its derivative, and vectors 2 and
3 are the gain-drift shapes.

Map write
~~~~~~~~~

Beat 1 is the pixel's 128-bit map entry.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - bits
     - name
     - meaning
   * - ``[15:0]``
     - ``w1``
     - drift weight of coefficient 1, Q1.14
   * - ``[31:16]``
     - ``w2``
     - drift weight of coefficient 2, Q1.14
   * - ``[47:32]``
     - ``w3``
     - drift weight of coefficient 3, Q1.14
   * - ``[65:48]``
     - ``k0``
     - cubic coefficient 0, Q4.14
   * - ``[83:66]``
     - ``k1``
     - cubic coefficient 1, Q4.14
   * - ``[101:84]``
     - ``k2``
     - cubic coefficient 2, Q4.14
   * - ``[119:102]``
     - ``k3``
     - cubic coefficient 3, Q4.14
   * - ``[121:120]``
     - ``set``
     - basis set used for this pixel's records
   * - ``[127:122]``
     - 
     - stored, not used

Control
~~~~~~~

A control packet is its header alone (``tuser`` and ``tlast`` both high). It
sets the coefficient shift and the run flag. While the run flag is clear the
block is *unconfigured*: it accepts records and discards them, and counts
each well-formed one. The flag is read when a record's header is accepted. The flag is cleared by reset and by entry to BIST mode, so after
either you reload the basis store and the map as needed and send a control
packet with the flag set last. SRAM contents are kept through a reset, so
after a reset alone a control packet is enough.

Malformed packets
~~~~~~~~~~~~~~~~~

A packet is malformed when its type is unknown (0 or 5 to 15), when its
pixel number is 512 or more, when ``tlast`` comes before the type's last
beat, when the type's last beat comes without ``tlast``, or when a header
(``tuser`` high) arrives before the packet's ``tlast``. A malformed packet is
dropped whole: it changes no configuration, writes no basis row or map
entry and produces no event. The beats of a malformed record may remain in
its ring slot, where BIST can read them. It is counted once, as malformed, even while the block is
unconfigured. After a missing ``tlast``, the following beats
are discarded up to and including the next beat with ``tlast``, unless a
header comes first. An unknown type's packet runs to its next ``tlast``: the
beats after its header are discarded up to and including the next beat with
``tlast``, unless a header comes first. A header that cuts a packet short starts a new packet.

Beats with ``tuser`` low that arrive where a header is expected are
discarded without being counted. In particular, after a reset every beat is
discarded until the first one with ``tuser`` high.

Order and configuration
~~~~~~~~~~~~~~~~~~~~~~~

A configuration packet (types 2, 3 and 4) is held at the input until every
record accepted before it has left as a complete event, and takes effect
before the next packet is accepted. Configuration therefore applies to
every later record and to no earlier one. After a configuration header
``s_axis_tready`` falls for at least one cycle and stays low until every
earlier record has left as an event, so the rest of the packet transfers only
after the drain. Records are processed and their events sent in the
order of their headers.

Events
------

Every record that is well formed and arrives while the block is configured
gives one event of four 64-bit beats.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - beat
     - bits
     - content
   * - 0
     - ``[15:0]``
     - pixel number
   * - 0
     - ``[63:16]``
     - timestamp
   * - 1
     - ``[31:0]``
     - coefficient ``a0``
   * - 1
     - ``[63:32]``
     - coefficient ``a1``
   * - 2
     - ``[31:0]``
     - coefficient ``a2``
   * - 2
     - ``[63:32]``
     - coefficient ``a3``
   * - 3
     - ``[23:0]``
     - energy ``E``
   * - 3
     - ``[24]``
     - a coefficient saturated
   * - 3
     - ``[25]``
     - a saturation point of the energy path saturated
   * - 3
     - ``[27:26]``
     - basis set of the record's coefficients
   * - 3
     - ``[31:28]``
     - sequence count in ECO 2's layouts, zero in the base layouts
   * - 3
     - ``[47:32]``
     - baseline ``b``
   * - 3
     - ``[55:48]``
     - malformed packets counted since the previous event, unsigned, saturating at 255
   * - 3
     - ``[63:56]``
     - records discarded while unconfigured since the previous event, unsigned, saturating at 255

Bits ``[27:26]`` give the basis set whose vectors formed the record's
coefficients. It is the ``set`` field of the pixel's map entry as it stood
when the record's header was accepted. A map write for that pixel waits
until the record has left as an event, so it changes the set of later
records only.

Bits ``[31:28]`` depend on the layout. The base layouts send zero there. ECO 2's layouts send the event's sequence count, with which a merger
of several chips' event streams can see a lost event. The *k*-th event that
the block sends after a reset ends (*k* = 0, 1, 2, ...) carries *k* mod 16,
unsigned, whatever the backpressure. Reset clears the count, so the first
event after a reset carries 0 even when the reset cut an event short. BIST
entry and exit keep the count.

``m_axis_tuser`` is high on beat 0 and ``m_axis_tlast`` on beat 3. The
malformed and discard counts are taken into an event, and restarted, at the
rising edge at which its beat 2 transfers, when beat 3 loads into the output
register. A malformed packet is counted 3 cycles after the beat that makes it
malformed transfers: its header for an unknown type, a pixel number of 512 or
more or a header with ``tlast``, an early ``tlast``, the type's last beat when
it lacks ``tlast``, or the header that cuts it. A header that BIST entry
drops is counted with the packet that it cuts. A discarded record is counted
3 cycles after its last beat. A configuration packet that waits for earlier
records is counted after their events. A packet that BIST entry cuts is
counted within 5 cycles of the edge that cuts it, or of the edge at which its
header is taken when the header waits for a free ring slot. A packet for
which that beat transfers 8 or more cycles before the event's beat 0 is first
offered is therefore counted in that event, and one for which that beat
transfers at or after the edge at which the event's beat 3 transfers is
counted in a later event. A packet that ends between the two can be
counted in that event or in the next one, and that order is free. Every
counted packet appears in exactly one event.

The testbench allows exactly that window. Beat 2 transfers 3 or more cycles
after beat 0 is first offered and before beat 3 transfers, so the edge at
which the formatter takes the counts always lies inside it.

Arithmetic
----------

Baseline
~~~~~~~~

``b = rnd_8(s_0 + s_1 + ... + s_255)``, the mean of the first 256 samples
rounded half up. It always fits in 16 bits.

Coefficients
~~~~~~~~~~~~

With ``set`` from the pixel's map entry and ``shift`` from the last control
packet, each vector *v* gives an exact sum over the record

``acc_v = sum over n of (s_n - b) x basis[set][v][n]``

and the coefficient ``a_v = sat_32(rnd_shift(acc_v))``. The differences
``s_n - b`` are 17-bit numbers and ``acc_v`` needs at most 40 bits.

Energy
~~~~~~

With the map entry of the record's pixel:

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - step
     - value
     - meaning
   * - 1
     - ``d_i = sat_32(rnd_14(w_i x a_i))`` for i = 1, 2, 3
     - drift terms
   * - 2
     - ``A = sat_32(a0 + d_1 + d_2 + d_3)``
     - drift-corrected amplitude
   * - 3
     - ``x = sat_24(A)``
     - amplitude for the cubic
   * - 4
     - ``h2 = sat_18(k2 + rnd_23(k3 x x))``
     - first Horner step
   * - 5
     - ``h1 = sat_18(k1 + rnd_23(h2 x x))``
     - second Horner step
   * - 6
     - ``E = sat_24(rnd_14(h1 x x + k0))``
     - energy

Read as real numbers, with ``k0`` to ``k3`` in their Q4.14 scale, the energy
is close to ``k0 + k1 x + k2 x^2 / 2^23 + k3 x^3 / 2^46``.

Flag bit 24 is set when any of the four ``a_v`` saturates, and bit 25 when
any of ``d_1`` to ``d_3``, ``A``, ``x``, ``h2``, ``h1`` or ``E`` saturates.

Throughput and latency
----------------------

With the consumer holding ``m_axis_tready`` high, the block accepts records
back to back, one beat every cycle, so a record takes 129 cycles. That is
1.008 million records per second at 130 MHz with eight lanes. With four
lanes a record takes its 256 read cycles with no idle cycle between
records in steady state (run 17), so the block accepts 130 MHz / 256 =
507,812 records per second. The workload run reports 507,833 at its clock
period of 7.692 ns.

Latency is counted from the rising edge at which a record's last beat
transfers to the rising edge after which its event's beat 0 is first
offered (``m_axis_tvalid`` high). Without contention it is at most 160
cycles with eight lanes and at most 288 with four. A record is without
contention when ``m_axis_tready`` has stayed high since the previous record's
last beat transferred, and the previous record's event was first offered
before this record's last beat transferred or, at eight lanes, the previous
record was itself without contention. The testbench prints it as
``FIGURE latency_cycles`` and the throughput as ``FIGURE records_per_s``.

Backpressure on the event stream stops new records from starting, then
fills the ring of four records, then lowers ``s_axis_tready``. No accepted
record is lost.

BIST
----

Raise ``bist_en`` and hold it high to enter BIST mode. The block completes
the packet in progress (a held configuration packet takes effect), accepts
no further packet, waits until every accepted record has left as an event,
switches the SRAMs to their BIST ports and raises ``bist_active``. While
``bist_active`` is high, ``s_axis_tready`` is low and one request can be made
every cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - target
     - macro and port
     - data bits
   * - 0 to 3
     - ring bank R0 to R3, port A
     - ``[31:0]``, bank word ``{sample 2k+1, sample 2k}`` of bank k
   * - 4 to 7
     - ring bank R0 to R3, port B
     - ``[31:0]``
   * - 8 to 13
     - basis bank B0 to B5
     - ``[63:0]``, row bits ``[64j+63:64j]`` of bank Bj
   * - 14
     - map bank M0
     - ``[63:0]``, entry bits ``[63:0]``
   * - 15
     - map bank M1
     - ``[63:0]``, entry bits ``[127:64]``

Ring slot *s* (0 to 3) holds beat *j* of its record (1 to 128) at address
``128 s + j - 1``. The records that go into the ring take its slots in turn,
from slot 0 after a reset, and the slot of a dropped record goes to the next
one. Basis row *r* is at address *r* of each basis bank, and
the map entry of pixel *p* at address *p* of both map banks.

A request is made in a cycle in which ``bist_req`` is high and is taken at
the rising edge that ends it, if ``bist_active`` and ``bist_en`` are both
high at that edge. Any other request is ignored. For a read, ``bist_rvalid`` is high with the
data in exactly the 8th cycle after the request's cycle, and in no other
cycle. Ring reads return zero in bits ``[63:32]``. A write changes the bits
whose mask bit is 1 and returns nothing. Requests take effect in order, so a
read after a write to the same word returns the written data.

BIST entry starts whenever ``bist_en`` is high and the block is out of
reset, also right after a reset. If ``bist_en`` is high when a reset ends, no
header transfers after the reset while it stays high. If ``bist_en`` is first sampled high at
edge *n*, no header transfers at edge *n* + 3 or later while it stays high,
with the one exception below, and the packet in progress is completed. Its
beats may come with pauses, as AXI4-Stream allows. A packet whose header has
transferred and whose ``tlast`` has not is cut when, from edge *n* + 2 on,
16 edges in a row have ``s_axis_tready`` high and ``s_axis_tvalid`` low: it is
cut at the 16th. An edge with a transfer, or with ``s_axis_tready`` low,
starts the count again, so a pause of 15 cycles or less never cuts a packet.
The record builder must therefore pause for no more than 15 cycles in a row
inside a packet while ``bist_en`` is high. A cut packet is dropped as
malformed, and ``s_axis_tready`` is low after the edge that cuts it, so no
further beat transfers while ``bist_en`` stays high. A packet that never
gets its ``tlast``, because the record builder was reset in mid-packet for
example, therefore never holds BIST entry up.

Because ``s_axis_tready`` is set a cycle ahead, a header that the record
builder offers where a beat of the packet in progress is due transfers. This
is the exception: a header that transfers at edge *n* + 2 or later while a
packet is in progress ends that packet and starts none. The packet in
progress is dropped and counted as malformed, as a packet cut short by a
header is, and the header is dropped and counted as malformed too.
``s_axis_tready`` is low after that edge, so nothing more of the header's
packet transfers while ``bist_en`` stays high. Its other beats, sent after
``bist_en`` falls, arrive where a header is expected and are discarded
without being counted (section Malformed packets).
If ``bist_en`` falls before ``bist_active``
rises, the entry is abandoned and the block accepts packets again with its
configuration kept. A packet cut by then stays dropped, and one can still be
cut, or a header dropped, up to edge *k* + 2 when ``bist_en`` is first
sampled low at edge *k*. The run flag is cleared when ``bist_active`` rises. The
malformed and discard counts are kept through BIST mode, and so is the
sequence count of ECO 2's layouts.

Drop ``bist_en`` to leave BIST mode. If ``bist_en`` is first sampled low
at edge *n*, ``bist_active`` is low after edge *n*, reads already made still
return, and the block then switches the
SRAMs back and accepts packets again. It comes back unconfigured, and the
SRAM contents are whatever BIST left, so you reload the configuration. A
reset ends BIST mode.

Reset
-----

``rst_n`` is synchronous and active low. Let edge *n* be the first rising
edge at which ``rst_n`` is sampled low.

- ``s_axis_tready``, ``m_axis_tvalid``, ``bist_active`` and ``bist_rvalid``
  are low after edge *n*, so no beat and no BIST request transfers at edge
  *n* + 1 or later while the reset lasts. An event that was being offered is
  withdrawn there.
- Every other register is cleared by edge *n* + 3: valid bits, pointers,
  counters, the run flag and the coefficient shift. SRAM contents are kept.
- ``rst_n`` must stay low for at least 4 consecutive rising edges. That
  covers the three-stage reset distribution and the SRAM enable guard.

Let edge *m* be the first rising edge at which ``rst_n`` is sampled high
again. ``s_axis_tready`` rises after edge *m* + 3, so the first beat can be
accepted at edge *m* + 4. The block is then unconfigured and discards beats
until one with ``s_axis_tuser`` high.

A configuration packet whose last beat transfers at edge *n* or at one of
the three edges before it may or may not take effect. From four edges before
edge *n* it has taken effect, and both map banks always agree.

A record cut by a reset is lost, and the record builder may go on sending
the rest of it: ingest discards those beats. An event cut by a reset is not
completed, so the consumer finds the next event by ``m_axis_tuser``. Both
streams are independent of the other side's reset.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - configuration packet while records are in flight
     - the packet waits until every earlier event has left, then applies to
       every later record
   * - two configuration packets in a row
     - applied in order
   * - map write for a pixel whose record is in the ring
     - cannot happen: the write waits for the record's event
   * - ``bist_en`` while a configuration packet is held
     - the packet takes effect first, then BIST entry proceeds
   * - ``bist_en`` in mid-record
     - the record completes and gives its event before ``bist_active`` rises,
       also when its beats pause for up to 15 cycles in a row
   * - ``bist_en`` in mid-record, and the next header cuts the record
     - the record and the header are dropped and counted as malformed, and
       ``s_axis_tready`` is low after the header (section BIST)
   * - ``bist_en`` falls while a BIST read is in flight
     - the read still returns at its fixed latency
   * - port A and port B of one ring bank on one address
     - never in normal operation (a slot is written only after its record
       has been read); in BIST mode one target is accessed per cycle
   * - header cuts a record or configuration packet
     - the cut packet is dropped and counted, the header starts a new
       packet, and only the new packet's pixel and timestamp reach an event
   * - record while the event stream is stalled
     - accepted while a ring slot is free; with the ring full, the header
       and at most one more beat are taken into the input slice before
       ``s_axis_tready`` falls, and wait there. Beyond those two beats a
       record is never stalled.
   * - reset during a BIST access
     - a write taken at edge *n* - 2 or later may or may not complete, and an
       earlier one has completed. The SRAM enables are low from edge *n* + 1
       and the BIST switch changes only after that
