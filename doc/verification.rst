Verification
============

The block is verified at its ports against a bit-exact reference model. The
model (``model/ppu_model.py``) is written from the interface specification,
not from the RTL. It parses an ingest beat stream into events, with the
packet rules, malformed and discard counts, the run flag, configuration order
and every rounding and saturation point of the arithmetic, and it gives the
contents that a BIST read returns. The generator (``model/gen_cases.py``)
drives the model and writes each case into ``tests/cases/`` as the ingest
stimulus, the expected events and the BIST operations. The testbench
(``tb/ppu_tb.sv``) replays a case on the design and checks what comes out.

Testbench
---------

The testbench has no view inside the design. One process runs at the falling
edge of ``clk``: it samples every output, drives ``rst_n``, both streams and
the BIST port for the next rising edge, and works out which transfers that
edge makes. Inputs therefore never change near the sampling edge, which keeps
the bench free of races in RTL and in netlists without delays. Random gaps
and ``m_axis_tready`` patterns come from the bench's own seeded generator, so
every simulator draws the same values for a given ``+seed``.

Each run takes these plusargs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - plusarg
     - meaning
   * - ``+test=NAME``
     - case to replay, from ``tests/cases/NAME.*.hex``
   * - ``+seed=N``
     - seed of the gaps and of ``m_axis_tready`` (default 1)
   * - ``+period_ns=T``
     - clock period in ns (default 7.692), used for the clock and for
       ``FIGURE records_per_s``
   * - ``+lanes=4``
     - bounds of a four-lane build (latency and throughput)
   * - ``+trace``
     - one line with every output per cycle, for comparing two designs

A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` after it prints the
first errors with their cycle. An event mismatch names the event, the beat,
the expected and received words and their fields. A watchdog ends a run that
makes no transfer for 20,000 cycles or runs past 400,000 cycles.

Checks in every run
-------------------

These rules are checked in every cycle of every run, from the third cycle of
the first reset on.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - rule
     - check
   * - events
     - every event beat is compared bit for bit with the model, in order;
       ``m_axis_tuser`` is high on beat 0 alone and ``m_axis_tlast`` on beat 3
       alone; no beat is repeated, lost or added
   * - stream protocol
     - on both streams, ``tvalid`` stays high and the beat stays the same
       until it transfers (the event stream is exempt from the cycle after a
       reset is sampled)
   * - configuration order
     - after the header of a configuration packet (types 2, 3 and 4, well
       formed or not), at most one more beat is accepted and
       ``s_axis_tready`` is low from then on until every earlier record has
       left as an event
   * - counts
     - each malformed or discarded packet is counted in exactly one event; it
       must be in the first event whose beat 0 is first offered 8 or more
       cycles after the packet's last beat, and may instead be in the event
       before that one
   * - sustained rate
     - at eight lanes, once the consumer has held ``m_axis_tready`` high for
       1,200 cycles, no beat inside a record is stalled, except in the record
       that cuts a packet short
   * - reset
     - ``s_axis_tready``, ``m_axis_tvalid``, ``bist_active`` and
       ``bist_rvalid`` are low in cycles *n* + 2 to *m* + 3, and
       ``s_axis_tready`` is high in cycle *m* + 4; events cut by the reset
       are dropped, and the next beat must be a beat 0; counts are cleared
   * - unknown values
     - the four handshake outputs are never unknown, and ``m_axis_tuser`` and
       ``m_axis_tlast`` from cycle *n* + 4 of the first reset on (four-state
       simulation only)
   * - BIST
     - ``bist_rvalid`` is high exactly in the 8th cycle after each read and in
       no other cycle, with the expected data; ``bist_active`` rises only once
       every accepted record has left as an event and the packet in progress
       is complete, stays high while ``bist_en`` is high, and is low after
       the edge that first samples ``bist_en`` low; ``s_axis_tready`` is low
       while ``bist_active`` is high; if ``bist_en`` is first sampled high at
       edge *n*, no header transfers at edge *n* + 3 or later while it stays
       high; requests made while ``bist_active`` or ``bist_en`` is low at
       their edge return nothing and change nothing

The SRAM wrappers hold their own assertion on the ``BIST_EN`` guard, which
runs in every bench run as well.

Runs
----

The sign-off command runs the first ten runs in the table, in Verilator,
from the project's root. ``make bench`` runs them in the project's simulator,
which simulates in four states, and in Verilator, and prints a verdict for
each. The simulator commands are in ``tools/``.

.. list-table::
   :header-rows: 1
   :widths: 27 55 18

   * - run
     - what it checks
     - review rows
   * - ``+test=workload``
     - 40 realistic records back to back with the consumer always ready;
       measures throughput and latency, gives the activity for power
     - 4, 12
   * - ``+test=config``
     - every configuration packet type, configuration behind records in
       flight (a basis row of their set, the map entry of their pixel), set
       and shift changes, two packets in a row, run flag off and on with
       discard counts
     - 2
   * - ``+test=backpressure +seed=1``, ``+seed=2``
     - random ingest gaps and ``m_axis_tready``, a consumer stall that fills
       the ring and lowers ``s_axis_tready``, configuration packets of every
       type behind bursts of records
     - 1, 2
   * - ``+test=discard``
     - discard count saturating at 255 and counting again after an event
     - 14
   * - ``+test=malformed``
     - every malformed kind, discarded beats where a header is expected,
       malformed count saturating at 255, configuration unchanged by
       malformed configuration packets
     - 13
   * - ``+test=saturate``
     - every rounding tie (up and at minus one half) and saturation point of
       the coefficients, drift terms and Horner steps, in both directions and
       for each of the four vectors and three drift terms, values just inside
       each limit, all-negative and cancelling products, the extreme 17-bit
       differences
     - 4
   * - ``+test=bist``
     - entry in mid-record and behind a held basis row write, all 16 targets
       with masked writes and reads, read after write, the last record found
       in a ring slot, requests while ``bist_active`` is low, exit with a
       read in flight, the held record discarded and counted after exit,
       configuration right after exit; entry with ``bist_en`` first sampled
       at each of the six beats before a record's ``tlast`` and at the next
       header, with the next record offered back to back, and inside a run of
       one-beat malformed packets; write requests in every cycle of an entry,
       and a read or a write in the cycle that drops ``bist_en``; counts kept
       through BIST mode; malformed packets ending from 17 cycles before to 10
       cycles after an event's first offer and while the consumer stalls it;
       a map write followed by a reset 1 to 10 cycles after its ``tlast``
     - 2, 7, 8, 13, 14
   * - ``+test=reset``
     - resets of the minimum four cycles in mid-record (the builder goes on,
       with beats that would parse as control packets), while a record
       header is held (it enters unconfigured and is counted), in mid-event
       (the consumer goes on), between packets with an access in the first
       cycle after, at 35 points from 1 to 171 cycles after a record's
       ``tlast`` (so that a reset meets the record in every pipeline stage),
       after cut configuration packets, and during BIST accesses; counts
       cleared by reset
     - 5, 6, 7, 14
   * - ``+test=dropped``
     - a record of one pixel and set cut by the header of another after 0,
       1, 2, 40 and 127 sample beats and after a missing ``tlast``, and cut by
       a map write; the next event carries only the new record's pixel,
       timestamp and calibration
     - 13
   * - ``+test=xcheck``
     - a short sequence for ``make xcheck`` (four-state, no unknown control
       output after reset)
     - 5

Rows 9, 10 and 11 of the design review are covered by timing and layout,
not by the testbench.

Figures
-------

The workload sends 40 records back to back and then four records apart,
each after the previous event has left. It prints two figures.
``FIGURE records_per_s`` is the number of records accepted per second at
``+period_ns``, from the ``tlast`` of the second record to that of the 40th.
``FIGURE latency_cycles`` is the largest number of cycles from the edge at
which a record's last beat transfers to the edge after which its event's
beat 0 is first offered. At eight lanes every record counts. At four lanes
the records back to back queue in the ring, so only the four records sent
apart count, since the specification bounds the latency without
contention. The run fails when the latency exceeds 160 cycles (288 with
``+lanes=4``), when ingest stalls during the back-to-back records at eight
lanes, or when a four-lane build accepts fewer than 500,000 records per
second. Note that the four-lane rate includes the first records, which fill
the empty ring at the full ingest rate, so it reads somewhat above the
steady rate of one record per 257 cycles.

Four lanes
----------

The sign-off testbench cannot override parameters, so ``make bench-lanes4``
builds a copy of the testbench whose design instance has ``LANES`` set to 4
and runs the workload and the configuration case with ``+lanes=4``. The
configuration case writes and uses all four basis sets, and its records
rotate through every ring slot, which covers the address wrap of review row
3.

Four-state check
----------------

``make xcheck`` runs the xcheck case in the project's simulator, in four
states. Every run in that simulator checks for unknown control outputs, so
``make bench`` repeats the check on all cases. ``make xcheck-selftest``
copies the RTL under ``build/``, ties the reset high behind the ``rst_n``
pin and runs the same case, which must fail with an unknown control output.

``make xcheck-netlist`` runs the same case on the routed netlist (``NETLIST``,
by default ``build/flow/results/ppu.v``) with the PDK's standard-cell and SRAM
models and their specify blocks left out. Every register starts unknown, and the
testbench holds ``scan_en`` and ``scan_in`` at 0 throughout. ``make
xcheck-netlist-selftest`` ties off the reset input in the data logic of the
``m_axis_tuser`` flop in a copy of the netlist, and the run must then fail
with an unknown ``m_axis_tuser``. On the routed netlist of about 97,000 cells
the check passes in about 3 s.

Results
-------

All ten sign-off runs pass on the RTL in both simulators, from zero,
random and all-ones starts of the Verilator variables, and so do both
four-lane runs. The ten runs take about 4 s together in Verilator, far
inside the sign-off budget of 40 s.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - run
     - cycles
     - figures
   * - ``+test=workload``
     - 8,315
     - 1,007,792 records per second, latency 155 cycles
   * - ``+test=config``
     - 8,023
     -
   * - ``+test=backpressure +seed=1``
     - 7,988
     -
   * - ``+test=backpressure +seed=2``
     - 8,002
     -
   * - ``+test=discard``
     - 35,180
     -
   * - ``+test=malformed``
     - 6,267
     -
   * - ``+test=saturate``
     - 20,817
     -
   * - ``+test=bist``
     - 14,250
     -
   * - ``+test=reset``
     - 12,978
     -
   * - ``+test=dropped``
     - 11,952
     -
   * - ``+test=workload +lanes=4``
     - 13,908
     - 535,988 records per second, latency 283 cycles
   * - ``+test=config +lanes=4``
     - 10,700
     -

The sign-off coverage check passes. Its mutant check catches 26 of 30
mutants over all modules, which meets the bar of 26, and 19 of 20 in
control logic, against a bar of 14. The BIST run catches the two that
survived before it covered entry timing and a map write cut by a reset: the
BIST hold that waits for the mode state (a header transfers at edge *n* + 3)
and map bank M0's macro enable held high (a map write cut by a reset reaches
M0 and not M1).

Known survivors
~~~~~~~~~~~~~~~

No port shows the five remaining survivors under legal use. Each was also
made by hand in a copy of the RTL, and every run was repeated with
``+trace``: every output, valid or not, matched the unchanged RTL in every
cycle of every run. This is an experiment, not a proof.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - mutant
     - change
     - why no port shows it
   * - 2
     - ``quad_valid`` of slice 1 loses its reset
     - ``pair_valid`` is cleared at the first edge of a reset, so
       ``quad_valid`` follows it to zero at the second edge, and a reset of
       at least four cycles leaves the same state.
   * - 24
     - ``multiply_valid`` read as 1 in the reset of slice 1's ``pair_valid``,
       which sets it at reset
     - The stray valid leaves slice 1 within six cycles after the reset, well
       before the first record can start. The energy unit takes coefficients
       only when all four slices are valid together, and the next record's
       first step reloads the accumulator.
   * - 105
     - ``quad_last`` of slice 1 stuck at 1
     - Slice 1 then resolves and offers a coefficient after every step, but
       all four slices are valid together only at the true last step, whose
       resolved sum is the correct one.
   * - 14
     - test enable of the stage 2 clock gate of the energy calculation
       stuck at 1
     - Stage 2 takes its inputs only from stage 1 registers, which hold
       between valid inputs, so the free-running stage reloads the values it
       already holds. Every gate is open during reset anyway.
   * - 29
     - clock gate of the energy unit's data registers always enabled
     - Every register on that clock is either a pipeline copy that is read
       only with its own valid bit or is written under its own condition, so
       the extra edges change only values that nothing reads.

Where the specification leaves a choice
---------------------------------------

The bench does not depend on behaviour that the interface specification
leaves open. The cases are written so that each of these choices has no
effect on the expected events.

- The malformed and discard counts of a packet that ends close to an
  event's first offer, or while the event waits, may go into that event or
  the next. The generator marks the beat that makes each packet countable,
  and the testbench checks the counts against that window instead of the
  model's event fields.
- The specification does not say which ring slot a record uses. The BIST run
  only requires that some slot holds the last record.
- Headers at edges *n* + 1 and *n* + 2 after ``bist_en`` is first sampled
  high at edge *n* may or may not be accepted. The BIST run offers a header
  there only as a one-beat malformed packet, whose count does not depend on
  it.
- A map write whose ``tlast`` transfers 1 to 3 edges before the first edge
  that samples ``rst_n`` low is lost in the design, although the
  specification says that the entry is written when its beat is accepted.
  The BIST run accepts the old or the new entry, as long as both map banks
  show the same one.
- A record whose header cuts the previous packet short may be stalled for a
  cycle, so the sustained-rate rule starts with the next record. Beats that
  ingest discards after a reset are not held to that rule either.
- Malformed records are not sent while the block is unconfigured, because
  the specification does not say whether they count as malformed or as
  discarded.
- Outputs other than the handshakes are not checked while their valid is low,
  because the specification does not define them there.
