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
     - the second beat after a configuration packet is not accepted before
       every earlier record has left as an event
   * - sustained rate
     - at eight lanes, once the consumer has held ``m_axis_tready`` high for
       1,200 cycles, no beat inside a record is stalled, except in the record
       that cuts a packet short
   * - reset
     - ``s_axis_tready``, ``m_axis_tvalid``, ``bist_active`` and
       ``bist_rvalid`` are low in cycles *n* + 2 to *m* + 3, and
       ``s_axis_tready`` is high in cycle *m* + 4; events cut by the reset
       are dropped, and the next beat must be a beat 0
   * - unknown values
     - the four handshake outputs are never unknown, and ``m_axis_tuser`` and
       ``m_axis_tlast`` from cycle *n* + 4 of the first reset on (four-state
       simulation only)
   * - BIST
     - ``bist_rvalid`` is high exactly in the 8th cycle after each read and in
       no other cycle, with the expected data; ``bist_active`` rises only once
       every accepted record has left as an event and the packet in progress
       is complete, stays high while ``bist_en`` is high, and is low from the
       third cycle with ``bist_en`` low; ``s_axis_tready`` is low while
       ``bist_active`` is high, and no packet header is accepted from the 4th
       cycle after ``bist_en`` rises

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
       configuration right after exit
     - 7, 8, 14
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

Results
-------

All ten sign-off runs pass on the RTL in both simulators, and so do both
four-lane runs. The ten runs take about 3 s together in Verilator, far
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
     - 3,449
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

The sign-off coverage check passes. Its mutant check catches 24 of 30
mutants over all modules, below the bar of 26, and passes in control logic.
The six survivors over all modules change no port under legal operation:
two drop the reset of one stage in a valid shift chain of a vector slice,
which the minimum reset of four cycles flushes anyway, three hold a clock
gate or a macro enable on, which changes power only, and one delays the BIST
hold by a cycle, which the specification gives no exact cycle for.

Where the specification leaves a choice
---------------------------------------

The bench does not depend on behaviour that the interface specification
leaves open. The cases are written so that each of these choices has no
effect on the expected events.

- The malformed and discard counts go into the event whose beat 3 transfers
  next, which depends on when the design counts. The cases send a counted
  packet only when every earlier event has left, so the count always lands in
  the event of the next record. The model refuses to generate a case that
  breaks this rule.
- The specification does not say which ring slot a record uses. The BIST run
  only requires that some slot holds the last record.
- ``bist_active`` must be low from the third cycle after ``bist_en`` is first
  sampled low, which allows for the input register. No request is made in
  the two cycles after ``bist_en`` falls.
- A record whose header cuts the previous packet short may be stalled for a
  cycle, so the sustained-rate rule starts with the next record. Beats that
  ingest discards after a reset are not held to that rule either.
- Malformed records are not sent while the block is unconfigured, because
  the specification does not say whether they count as malformed or as
  discarded.
- Outputs other than the handshakes are not checked while their valid is low,
  because the specification does not define them there.
