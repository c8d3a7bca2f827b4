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
   * - ``+trace``
     - one line with every output per cycle, for comparing two designs

The design under test comes from the design description's bench defines.
``PPU_TOP`` names its top module and ``PPU_LANES`` its lane count, ``ppu``
and 8 when they are not defined. The lane count selects the latency limit
and the rate rules of the workload (section Figures).
``designs/ppu_l4.json`` sets them to ``ppu_l4`` and 4.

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
       cycles after the beat that makes the packet countable (*Interface*,
       section Events), and may instead be in the event before that one
   * - sustained rate
     - at eight lanes, once the consumer has held ``m_axis_tready`` high for
       1,200 cycles, no beat inside a record is stalled, except in the record
       that cuts a packet short
   * - reset
     - ``s_axis_tready``, ``m_axis_tvalid``, ``bist_active`` and
       ``bist_rvalid`` are low in cycles *n* + 2 to *m* + 3,
       ``s_axis_tready`` and ``bist_active`` in cycle *n* + 1 too, and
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

Assertions in the RTL
---------------------

Some of the intent is not visible at the ports, so the RTL states it as
concurrent assertions at the end of each module. Every bench run checks them
in both simulators, and a failed assertion fails the run. Synthesis ignores
them. The netlist synthesized from the RTL with the assertions is byte for
byte the one of run 12, and its register record lists every
``checks_armed`` as removed because it has no load.

The handshake checks of a slice are written from its step tags
(``step_valid``, ``step_last``) and its valid bits, with the offer seven
cycles after the step. They start at the first reset, because the power-up
state is random. The flag ``checks_armed`` that starts them has no load, and
synthesis removes it, as it does the SRAM wrappers' ``guard_armed``.

Every clock gate check is clocked on the gated clock and requires the work of
its stage from the valid bits that feed it, not from the gate's enable net.
The gate latches its enable while ``clk`` is low, so the values sampled at a
gated edge are the ones that the gate saw. The checks are off while the
reset is asserted, when every gate is open, and while ``scan_en`` is high.
The gates added for release 1.1 take a register's own load condition as
their enable, so their checks state that condition again. They fail when
the gate opens at any other edge, for example on a stuck test enable, and
the port checks catch a wrong load condition.

.. list-table::
   :header-rows: 1
   :widths: 28 16 44 12

   * - assertion
     - module
     - what it states
     - fails on mutant
   * - ``offer_after_last_step``
     - ``ppu_vector_slice``
     - ``coef_valid`` is high only seven cycles after a step with
       ``step_last``, so a slice offers at most one coefficient set for each
       record, and only after its last step
     - 106
   * - ``offer_for_every_record``
     - ``ppu_vector_slice``
     - every last step that no reset cuts in the next seven cycles is
       offered, so each record gets exactly one coefficient set
     - none
   * - ``multiply_stage_holds_step``, ``pair_``, ``quad_``, ``tree_``
     - ``ppu_vector_slice``
     - each of the four step valid bits is set only one to four cycles after
       a step entered the slice
     - 25
   * - ``done_stage_holds_last_step``, ``resolve_``
     - ``ppu_vector_slice``
     - ``record_done`` and ``resolve_valid`` are set only five and six cycles
       after a last step
     - 106
   * - ``multiply_clock_idle`` and the six other ``*_clock_idle``
     - ``ppu_vector_slice``
     - a stage clock gives an edge only while the stage that feeds it holds a
       step (``step_valid`` for the multiply stage)
     - none
   * - ``first_stage_clock_idle``, ``g_idle_check[2..9].stage_clock_idle``
     - ``ppu_energy_calc``
     - stage clock 1 gives an edge only with ``in_valid``, and stage clock *s*
       only with ``valid[s-1]``
     - 14
   * - ``data_clock_idle``
     - ``ppu_energy``
     - the data clock gives an edge only while a header or map write is on
       the bus, a record start or a coefficient set is offered, or a valid bit
       of the bus, lookup, start or coefficient stages is set
     - 29
   * - ``data_clock_idle``
     - ``ppu_sample_path``
     - the data clock gives an edge only while a step is in the capture,
       difference or broadcast stage (``valid_q[3]`` to ``valid_q[5]``)
     - none
   * - ``data_clock_idle``
     - ``ppu_bist``
     - the data clock gives an edge only once ``bist_en`` is registered or a
       mode change is under way
     - none
   * - ``g_slot[0..1].slot_clock_idle``
     - ``ppu_formatter``
     - a slot's clock gives an edge only when a result is written to that
       slot
     - none
   * - ``g_bank[0..5].din_clock_idle``
     - ``ppu_basis``
     - a bank's write data clock gives an edge only on the row beat that
       carries the bank's half
     - none
   * - ``bus_clock_idle``, ``sum_clock_idle``,
       ``g_slot[0..3].baseline_clock_idle``
     - ``ppu_ingest``
     - the bus payload clock gives an edge only when a header, map entry or
       basis beat is sent, the sum clock only on the first 32 beats of a
       record and while a sum stage is busy, and a slot's baseline clock
       only when the slot's record completes
     - none
   * - ``record_clock_idle``
     - ``ppu_sequencer``
     - the record clock gives an edge only at a record start
     - none
   * - ``baseline_clock_idle``
     - ``ppu_sample_path``
     - the baseline clock gives an edge only one stage before a record's
       first step reaches the capture
     - none
   * - ``bist_switch_guarded``
     - ``ppu_sram_1p``, ``ppu_sram_2p``
     - ``BIST_EN`` of a macro changes only with both of its enables low in the
       cycles before and after
     - none

Each assertion was seen to fail on a copy of the RTL with one fault made by
hand. The four faults that match survivors of the mutant check (mutants 14,
25, 29 and 106) and one fault for each clock gate of release 1.1, which
opens the gate in every cycle, are patches under ``tests/faults/``, listed
as ``[[fault]]`` in ``signoff/ppu.toml``. The sign-off command's faults check plants each in a
copy of the project and requires its bench check to fail, so every sign-off
run and CI repeat them. To repeat one of the others, copy ``rtl/`` to a folder
under ``build/``, make the edit in the copy and run ``tools/sim_bench.sh
verilator OUT sign-off FOLDER``. A
fault in slice 1 alone needs a parameter ``INDEX`` in the copy of
``ppu_vector_slice``, set to ``vector`` in the copy of ``ppu``. Verilator
stops at the first failed assertion, and the project's simulator goes on and
reports the others, so the table gives those of the workload run in the
project's simulator.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - fault in the copy
     - failing assertions
     - port checks in the workload run
   * - slice 1: ``pair_valid <= 1'b1`` outside reset (mutant 25)
     - ``pair_``, ``quad_`` and ``tree_stage_holds_step``
     - pass
   * - slice 1: ``tree_last <= 1'b1`` (mutant 106)
     - ``done_stage_holds_last_step``, ``resolve_stage_holds_last_step``,
       ``offer_after_last_step``
     - pass
   * - ``test_enable`` of energy stage gate 2 tied to 1 (mutant 14)
     - ``g_idle_check[2].stage_clock_idle``
     - pass
   * - ``lookup_valid != '0`` in the energy unit's ``data_enable`` replaced
       by 1 (mutant 29)
     - ``data_clock_idle`` of ``ppu_energy``
     - pass
   * - slice 1: ``multiply_valid`` set by reset
     - ``multiply_``, ``pair_``, ``quad_`` and ``tree_stage_holds_step``
     - pass
   * - slice 1: ``coef_valid`` held low
     - ``offer_for_every_record``
     - fail (events missing)
   * - slice 1: ``test_enable`` of all seven gates tied to 1
     - all seven ``*_clock_idle`` of the slice
     - pass
   * - ``test_enable`` of all nine energy stage gates tied to 1
     - all nine stage clock checks
     - pass
   * - ``data_enable`` of the sample path tied to 1
     - ``data_clock_idle`` of ``ppu_sample_path``
     - pass
   * - ``data_enable`` of the BIST unit tied to 1
     - ``data_clock_idle`` of ``ppu_bist``
     - pass
   * - slice 1: ``quad_valid <= pair_valid`` in reset (mutant 3)
     - none
     - pass

Every run on every faulty copy failed in Verilator, except on the copy of
mutant 3, whose ten runs passed.

Runs
----

The sign-off command runs every run in the table but the last, eleven runs,
in Verilator, from the project's root. ``make bench`` runs them in the
project's simulator, which simulates in four states, and in Verilator, and
prints a verdict for each. The simulator commands are in ``tools/``.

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
   * - ``+test=sets``
     - four pixels in four sets, each moved on by one set after its records,
       and one pixel taken through every change of set between two of its
       own records, with random and long stalls of ``m_axis_tready``; beat 3
       bits ``[27:26]`` of every event are checked against the model
     - none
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
``+period_ns``, from the ``tlast`` of the ninth record to that of the 40th.
``FIGURE latency_cycles`` is the largest number of cycles from the edge at
which a record's last beat transfers to the edge after which its event's
beat 0 is first offered. At eight lanes every record of the window counts.
At four lanes the records back to back queue in the ring, so only the four
records sent apart count, since the specification bounds the latency
without contention. The run fails when the latency exceeds 160 cycles (288
at four lanes), when ingest stalls inside the window at eight lanes, or
when the four-lane block accepts fewer than 500,000 records per second.

The window opens late because of the four-lane block. Its empty ring takes
the first six records at the full ingest rate of one record per 129 cycles,
and the seventh is the first that waits for a free slot. From then on a
record is accepted every 256 cycles. The window starts two records after
that, so both lane counts give their steady rate. The window's command
takes no cycle, so moving it changed no output in any cycle at either lane
count (``+trace``), and the power activity of the workload stays the same.

.. list-table::
   :header-rows: 1
   :widths: 20 24 28 28

   * - block
     - window
     - ``FIGURE records_per_s``
     - bound
   * - ``ppu``
     - 32 records, 3,999 cycles
     - 1,007,792 (129 cycles a record)
     - at least 1,000,000
   * - ``ppu_l4``
     - 32 records, 7,936 cycles
     - 507,833 (256 cycles a record)
     - at least 460,000

These figures come from ``make bench`` and ``make bench-l4`` on the RTL,
in both simulators. Until release 1.3 the window opened at the second
record, and the four-lane figure of 535,988 included the ring's fill.

Four lanes
----------

The four-lane block ``ppu_l4`` (*Specification*, section Four-lane block)
runs the same testbench and cases from its own design description,
``designs/ppu_l4.json``. ``make bench-l4`` runs its eleven runs in both
simulators, and ``signoff run signoff/ppu_l4.toml --only
design,bench,coverage,mutants`` runs the function checks of its sign-off
configuration. ``make signoff`` signs the block off in full, and CI runs the
lock, design, bench, coverage and mutant checks of that configuration and
``make bench-l4``.

The configuration case writes and uses all four basis sets, and its records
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

Quiet bench
-----------

The cases of the main testbench never leave a packet open when ``bist_en``
rises, never pause inside a packet then, and a reset there never meets a
BIST read in flight. A second, directed testbench, ``tb/ppu_quiet_tb.sv``,
drives the block at its ports for those rules of the interface: BIST entry
with a packet in progress that pauses, stops or is cut short by the next
header (section BIST), and the four handshake outputs after edge *n* of a
reset (section Reset). It checks the ports alone and builds its stimulus
from the interface, with no model. ``make bench-quiet`` runs its sixteen
runs in both simulators (``DESIGN=ppu_l4`` for the four-lane block), and
``make eco-bench-quiet ECO=eco2`` runs them on ECO 2's copy.

Every run loads the 128 basis rows of set 0, one map entry and the run
flag. In every cycle it checks that no header transfers from edge *n* + 3
on while ``bist_en`` is high, but for one that cuts the packet in progress,
that ``bist_rvalid`` comes exactly 8 cycles after each read with the
expected data, that ``bist_active`` falls after ``bist_en`` is sampled low
and is never high with ``s_axis_tready``, the event framing and stalls, and
that no handshake output is unknown. The bench follows the packet in
progress at the pins: a header without ``tlast`` opens it, and ``tlast``,
the cut or a header under the hold closes it. While ``bist_en`` is high it
counts the edges in a row, from *n* + 2 on, with the packet open,
``s_axis_tready`` high and ``s_axis_tvalid`` low, takes the 16th for the
cut, and from the edge after a cut, or after a header that cuts the packet
in progress, requires ``s_axis_tready`` low and no beat transferred. Beat 3
bits ``[31:28]`` and the arithmetic are not checked.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - scenario and checks
   * - ``cut_record``, ``cut_basis``, ``cut_map_header``, ``cut_map_beat``
     - a record after beat 40, a basis row write after beat 1, a map write
       after its header, or a map write whose beat 1 lacks ``tlast``, left
       open with the record builder quiet, then ``bist_en`` raised. The cut
       must come, at the 16th idle edge, ``s_axis_tready`` must stay low
       after it, and ``bist_active`` must rise within 300 cycles with nothing
       offered. A map write then offered must wait through BIST mode, BIST
       reads must show the old map entry (and the old basis row), and after
       the exit the next event must count exactly one malformed packet.
   * - ``cut_unknown``
     - the same for types 0 and 7 with 0, 1 and 2 beats after the header,
       six rounds with a reset between them
   * - ``cut_waiting``
     - the ring filled with ``m_axis_tready`` low, then a lone record
       header taken into the input slice and the builder quiet, then
       ``bist_en``. The cut must come within 40 cycles. After
       ``m_axis_tready`` rises, every record's event must leave before
       ``bist_active`` rises, and the cut header must be counted once over
       the events up to the first one after BIST mode
   * - ``record_continues``
     - ``bist_en`` raised with beat 40 of a record whose beats keep coming.
       The record must complete without a stall and its event leave before
       ``bist_active`` rises
   * - ``record_pause``
     - the same with pauses of 1, 15 and 1 cycles after beats 41, 60 and
       100, the first at edge *n* + 2. The record must not be cut, must
       complete with no stall beyond the pauses, and must give its event
       before ``bist_active`` rises
   * - ``record_gap``
     - the same with a pause of 16 cycles after beat 59. The record must be
       cut at the pause's 16th edge, give no event, and the rest of its
       beats must be discarded uncounted after BIST mode
   * - ``cut_by_map``, ``cut_by_record``
     - ``bist_en`` raised with beat 20 (beat 39) of a record, and a map
       write (a record) offered after beat 40, so that its header transfers
       at edge *n* + 21 (*n* + 2). That header must transfer there, and
       nothing after it while ``bist_en`` is high; ``bist_active`` must rise
       with no event, BIST reads must show the old map entry, and after the
       exit the next event must count two malformed packets. A second BIST
       entry must still read the old map entry.
   * - ``map_cut``
     - a record, then a map write header that waits at the input behind it,
       then ``bist_en``, then the next record's header in place of the map
       write's beat. The first record's event must leave, the header must
       transfer once the map write is taken and nothing after it, BIST reads
       and a second entry must show the old map entry, and the event after
       the exit must count two malformed packets
   * - ``reset_event``, ``reset_bist_read``, ``reset_bist_mode``,
       ``reset_header``
     - a reset with an event beat offered and ``m_axis_tready`` low, with
       eight BIST reads in flight, in BIST mode with ``bist_en`` held, and
       with a header offered and ``s_axis_tready`` high. The four handshake
       outputs must be low at edge *n* + 1 through *m* + 3, and only the read
       due at edge *n* may return

The power-up reset is held to the closure rule from edge *n* + 4 on, and
every later reset from edge *n* + 1. Run 20 (``runs/r20_bist_entry.rst``, section The bench) gives the
results on the mended RTL and on the RTL before it.

Eight faults plant one half of a mend back out, or mutant 104 of the
mutant check's draw, and are listed as ``[[fault]]`` in ``signoff/ppu.toml`` (all
but the survivor in ``signoff/ppu_l4.toml`` too). The pin's reset left out
of ``s_axis_tready`` must fail the main bench's check of cycle *n* + 1. The
pin's reset left out of ``bist_active``, ``m_axis_tvalid`` or
``bist_rvalid``, the cut taken out, the cut at the first idle edge, a header
under the hold that opens a packet of its own, and mutant 104 must each fail
the quiet bench, with the message that names the rule.

Results
-------

All eleven runs pass on the RTL in both simulators, with the assertions in
place. In Verilator they also pass from zero, all-ones and random starts of
its variables (seeds 1 to 3), and in the project's simulator from three
random two-state starts of the design. The eleven runs take about 4 s
together in Verilator, far inside the sign-off budget of 40 s.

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
   * - ``+test=sets``
     - 13,084
     -

The sign-off coverage check passes, at 99.364% of lines and 98.973% of
branches in the assertion run below. The mutant check has a bar of 26 of 30
over all modules and 14 of 20 in control logic. The assertion run is the
sign-off command's bench, coverage and mutant checks alone (``--only
bench,coverage,mutants``) on the RTL with the assertions, and the repeat run
is its mutant check alone on the same RTL. Mutant numbers are those of each
run's own draw.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - run
     - all modules
     - control logic
     - survivors
   * - run 12, sign-off
     - 26 of 30
     - 19 of 20
     - 2, 14, 24, 29, 105
   * - assertion run
     - 25 of 30 (fails)
     - 19 of 20
     - 2, 14, 24, 28, 29, 105
   * - repeat run
     - 26 of 30
     - 19 of 20
     - 2, 14, 24, 29, 105
   * - run 13, sign-off
     - 26 of 30
     - 19 of 20
     - 2, 14, 24, 29, 105
   * - run 13, CI on commit ``5f6683b``
     - 25 of 30 (fails)
     - 19 of 20
     - 2, 14, 24, 28, 29, 105
   * - run 13, sign-off again
     - 26 of 30
     - 19 of 20
     - 2, 14, 24, 29, 105
   * - release 1.1 RTL, mutant check alone
     - 26 of 30
     - 19 of 20
     - 2, 14, 24, 28, 105
   * - release 1.4 RTL, mutant check alone
     - 26 of 30
     - 19 of 20
     - 2, 14, 24, 28, 105
   * - release 1.4 RTL, ``ppu_l4``, mutant check alone
     - 27 of 30
     - 19 of 20
     - 9, 16, 23, 92
   * - release 1.6 RTL, mutant check alone
     - 26 of 30
     - 18 of 20
     - 2, 14, 24, 28, 105, 107
   * - release 1.6 RTL, ``ppu_l4``, mutant check alone
     - 27 of 30
     - 19 of 20
     - 9, 16, 24, 93
   * - release 1.7 RTL, mutant check with the main bench alone
     - 25 of 30 (fails)
     - 18 of 20
     - 0, 3, 14, 25, 29, 104, 106
   * - release 1.7 RTL, mutant check with the quiet bench
     - 26 of 30
     - 19 of 20
     - 3, 14, 25, 29, 106
   * - release 1.7 RTL, ``ppu_l4``, mutant check with the quiet bench, and
       with the main bench alone
     - 27 of 30
     - 19 of 20
     - 9, 16, 24, 93

The assertions do not change the score. The mutant check simulates each
mutant on a netlist that the sign-off command writes from the RTL with the
assertions removed, and the testbench cannot reach inside the design, so
only a port can catch a mutant there. The assertions catch mutants 14, 25, 29
and 106 in the bench on the RTL, as the faults made by hand show, but that
does not count in the mutant check.

Up to release 1.0 the bar of 26 rested on the proof of one mutant that
changes no output (``beat_count < 8'(BASELINE_BEATS)`` with bit 4 of the
constant inverted, mutant 28 of that draw). The check cuts each proof at
21 s of CPU, and that proof took 15 to 19 s, so it was cut in the assertion
run, in the CI run on commit ``5f6683b`` and in five later runs, which then
scored 25 of 30 (``runs/r13_ci_mutants.rst``). The clock gates of release
1.1 moved that expression into the enable of the baseline sums, and the draw
no longer holds it. In the draw of the release 1.1 RTL, mutant 7 (a bit of
a compressor input in the energy calculation inverted, which no output
shows) is the one proved equivalent, in 0.02 s, and the mutant that the
release 1.0 draw numbered 29 is now 28. The gates were added for power, and
the move of the draw follows from them.

In the faults check, the bench on the RTL fails on mutants 14, 25, 29 and 106
through the assertions, and the quiet bench on mutant 104. That shows the
tests that catch them, but the mutant score stays 26 of 30.

The mutant check runs the quiet bench as two extra benches
(``[[extra_bench]]`` in each configuration), since the main bench's cases
never leave a packet in progress at BIST entry and its check fails any
header that transfers from edge *n* + 3 on. A release counts the main
bench alone, and there ``ppu`` scores 25 of 30, under the bar.

The BIST run catches the two mutants that survived before it covered entry
timing and a map write cut by a reset: the BIST hold that waits for the mode
state (a header transfers at edge *n* + 3) and map bank M0's macro enable
held high (a map write cut by a reset reaches M0 and not M1).

Known survivors
~~~~~~~~~~~~~~~

The current draws leave five survivors on ``ppu`` and four on ``ppu_l4``
with the quiet bench, and seven on ``ppu`` with the main bench alone, as a
release counts them. Two of those seven lie in ingest's cut at BIST entry.
Mutant 0 inverts the state test in the drop of a header that cuts the
packet in progress under the BIST hold, so the cut packet's ring slot is
never freed and BIST entry hangs. Mutant 104 takes the cut of a packet
left open under the hold while its record header still waits in the input
slice for a free ring slot (``!head_present`` stuck at 1 in
``cut_applied``); the header then opens a packet that never ends, and BIST
entry hangs. No case of the main bench reaches either, and the quiet
bench's ``cut_by_map``, ``cut_by_record`` and ``map_cut`` runs catch mutant 0
and its ``cut_waiting`` run mutant 104 (fault ``mutant105_cut_applied``).
For every other survivor no case kills it, because the
analysis below finds no port that shows them under legal use. Each one either changes no
output at all once the legal reset has acted, or changes an output only
in cycles in which the interface leaves it undefined (a coefficient or
read data while its valid bit is low). The assertions in the RTL fail on mutants 14, 25, 29 and 106 in the
bench on the RTL, but the mutant check runs without assertions, so they
stay survivors there. Proofs and faults keep in their names the number that
their mutant had in the draw that first held it: ``ppu-m2``, ``ppu-m24``
and ``ppu-m28`` are mutants 3, 25 and 29 of this draw, ``ppu-m105`` and
``mutant105_quad_last`` are mutant 106, and ``mutant105_cut_applied`` is
mutant 104. A survivor is settled by a proof at its unit's ports
(section Mutant proofs) or stays open with its cause.

.. list-table::
   :header-rows: 1
   :widths: 9 8 33 20 30

   * - block
     - mutant
     - change
     - settled by
     - status
   * - ``ppu``
     - 3
     - ``quad_valid`` of slice 1 loses its reset
     - proof ``ppu-m2``
     - proved
   * - ``ppu``
     - 25
     - slice 1's ``pair_valid`` is high in every cycle outside reset
     - proof ``ppu-m24``
     - proved
   * - ``ppu``
     - 0
     - the drop of a header that cuts the packet in progress under the BIST
       hold frees no ring slot
     - the quiet bench
     - caught in the mutant check by the quiet bench; survives at a release
   * - ``ppu``
     - 104
     - ``cut_applied`` taken while a cut record's header waits in the input
       slice
     - the quiet bench, fault ``mutant105_cut_applied``
     - caught in the mutant check by the quiet bench; survives at a release
   * - ``ppu``
     - 106
     - ``quad_last`` of slice 1 stuck at 1
     - proofs ``ppu-m105`` and ``ppu-m105-energy``
     - proved at the slice's and at the energy unit's ports
   * - ``ppu``
     - 14
     - test enable of the energy calculation's stage 2 clock gate stuck
       at 1
     - proof ``ppu-m14``
     - proved
   * - ``ppu``
     - 29
     - clock gate of the energy unit's data registers always enabled
     - proof ``ppu-m28``
     - proved
   * - ``ppu_l4``
     - 9
     - BIST_EN register of map bank M0 loses its reset
     - proof ``ppu_l4-m9``
     - proved
   * - ``ppu_l4``
     - 16
     - reset term of slice 2's coefficient clock gate inverted
     - proofs ``ppu_l4-m16`` and ``ppu_l4-m16-energy``
     - proved at the slice's and at the energy unit's ports
   * - ``ppu_l4``
     - 24
     - slice 0's ``pair_valid`` stuck at 1 at every reader
     - proof ``ppu_l4-m23``
     - proved
   * - ``ppu_l4``
     - 93
     - the ring's BIST read enable is high on writes too
     - proof ``ppu_l4-m92``
     - proved

Two survivors of the slice change what the energy unit sees, so each has
a second proof on the energy unit.

- Mutant 106 makes slice 1 offer a coefficient after every step. The slice
  proof shows that slice 1 still offers at every step where the unchanged
  slice offers, with the same coefficient. The energy proof gives slice 1
  extra offers at any time, with any coefficient, and shows the energy
  unit's outputs unchanged. The extra offers open the data clock but never
  complete a set (``&coef_valid``).
- Mutant 16 lets slice 2's ``coef`` follow the resolved sum and the shift
  in every cycle. The slice proof shows that ``coef`` and ``coef_sat`` are
  unchanged in every cycle in which ``coef_valid`` is high. The energy
  proof lets slice 2's coefficient take any value while the slices do not
  offer, and shows the energy unit's outputs unchanged.

Mutant 93 of ``ppu_l4`` reads the ring during a BIST write, so the capture flops, and
a few cycles later ``bist_rdata``, show the written word while
``bist_rvalid`` is low. A read refills every stage of the return path
before its own ``bist_rvalid``, and a functional read of port B refills
the capture flop before the sample path takes it, which its proof
confirms.

Mutant 29 opens the energy unit's data clock in every cycle, so the
pipeline copies of the bus, the record start and the coefficients follow
their inputs while their valid bits are low. At the energy unit's ports
this shows on ``set_slot`` and ``set_generation`` while ``set_valid`` is
low. A trace with a header slot of 1 on the bus, no header sent, shows
both outputs at 1 in the mutant and at 0 in the unchanged unit from the
fifth cycle after the core reset ends. The energy harness finds the same
counterexample in cycle 9 when it compares them in every cycle. Ingest
reads them only through its own two stages and only with
``set_q_valid[1]``, so no port of the block shows the difference. The energy proof therefore compares those two
outputs only with ``set_valid``. The mutant also changes what the
calculation's first stage loads in a reset, which reaches
``result_energy`` only while ``result_valid`` is low (see mutant 14).

Mutant 14 lets stage 2 of the energy calculation load in every cycle.
Stage 1 loads in every reset cycle, including the last one, and the
unchanged stage 2 then holds the previous value until the next record, so
in the first cycle after each reset the register inputs of stage 2 differ
from its outputs while the gate's enable is low. The free-running stage
loads that value, and each later reset moves the difference one stage on,
up to ``energy`` while ``out_valid`` is low. A record refills every stage
behind it before its own valid bit, so no valid output changes. The
formatter loads the result into its queue in a reset too, but a queue
slot is sent only after a result has written it, and while the output
stage is idle it shows beat 0, which holds no field of the calculation.
These reads in ingest and the formatter are argued from the RTL, and no
proof covers them.
The earlier proof of mutant 14 held stage 2 equal from the first reset
on, which is false in that cycle, and ended undecided because the
counterexample lies beyond the depth that the search reached in its
time.

Mutant proofs
~~~~~~~~~~~~~

``make mutant-proofs`` proves each survivor listed above equal to the
unchanged design at the ports of its unit, under the rules
that the block's legal use gives those ports. ``tests/mutants/`` holds
one patch for each mutant, made to the RTL as the sign-off command
describes the mutant, and one harness for each unit. The script
``tests/mutants/prove.py`` builds the unit twice, once from ``rtl/`` and
once from a copy with the patch applied, and checks the harness's
assertions on the pair. It prints one verdict for each proof and fails
on any proof that is not proved, an undecided one included, except a proof
that ``tests/mutants/proofs.json`` lists as open with its verdict and
reason. Such a proof is reported as open while it ends as listed, and
fails the run once it ends otherwise, proved included, so that the list
never keeps a settled item. No proof is listed so at present.

The unit is synthesized flat by Yosys. Each clock gate becomes an enable
of the registers behind it, which load at a rising edge of ``clk`` exactly
when the gate's enable or test enable is high before that edge, as the
kit's latch gate does. Each SRAM port is cut out and replaced by a model
of that port in both designs. The model requires both designs to make
the same writes and to read the same address when both read, and it
gives each design its own read register, loaded from one arbitrary word
on a read and written through on a write with read enable, as the kit's
model does. It also requires ``BIST_EN`` to change only with both of the
port's enables low in the cycle before and after. Both designs start from
the same state, every register at zero, as the sign-off command's own
equivalence analysis does, and the harness then applies a legal reset.
The proof of mutant 14 starts both designs in the same arbitrary state
instead (``any_start``), so it covers every power-up state. The energy
unit proofs start at zero, because the merging of equal registers below
does not work from an arbitrary start and PDR then ends undecided.

The energy calculation contains six multipliers, which the solver cannot
compare across the two designs in the time limit. A proof can cut
combinational modules (``cut``: the Booth rows, the compressor trees and
the prefix adders) and replace each cut instance by one free result that
both designs share while their operands agree. This allows more behaviour
than the real cells, so a proof holds for the real ones too, and the
script refuses to cut a module that holds a register, latch or memory.

ABC folds the harness's assumptions into the assertions, merges the
registers that hold the same value in both designs, searches 30 cycles
for a counterexample and then runs PDR for at most 120 s
(``PROOF_SECONDS``). A proof can add lemmas (``lemmas``), each a group
of registers that must be equal in both designs while a condition from
the harness is high, and the proof must prove them too. The calculation
and energy unit proofs compare each pipeline stage while its valid bit
is set and the descriptor table, the queue and the held coefficients in
every cycle, which together are inductive. ``make mutant-proofs`` runs
three proofs at once (``PROOF_JOBS``), each on one core.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit and harness
     - rules of legal use at the unit's ports
   * - ``ppu_vector_slice``, ``slice_harness.sv``
     - ``rst_n`` low from the first cycle and for at least four edges each
       time (*Interface*, section Reset), ``scan_en`` low. The step tags
       are low after any edge with ``rst_n`` low, because the sample path's
       tag registers take the same reset. ``step_first`` and ``step_last``
       come only with ``step_valid``, and every step but a record's first
       follows a step, because the sequencer issues a record's steps back
       to back. The data inputs and the shift are free.
   * - ``ppu_energy_calc``, ``calc_harness.sv``
     - the same reset, and ``in_valid`` low after any edge with the reset
       low, because the energy unit's ``coef_q_valid`` takes the same
       reset. The data inputs are free.
   * - ``ppu_energy`` behind the slices' offers (``energy_offers.sv``),
       ``energy_harness.sv``
     - the three reset stages. The bus, the record start, the offers, the
       mode and the BIST enables are low after any edge with the core
       reset low. All four slices offer together, because they take the
       same step tags from one register of the sample path. The bus is
       sent only while the mode has been functional for two cycles, the
       BIST enables only while it has been BIST for two cycles, and the
       mode changes only two cycles after the last bus transfer, because a
       BIST entry waits until ingest is idle. Data are free. For mutant
       106 the mutant's slice 1 may also offer at any other time, and for
       mutants 106 and 16 the mutant's slice may show any coefficient
       while the slices do not offer (``mutant_parameters``).
   * - ``ppu_sram_1p``, ``sram_harness.sv``
     - the three reset stages of ``ppu_reset_sync`` from a legal
       ``rst_n``. The mode and both enables are low after any edge with
       the core reset low, as the registers that drive them are. A port's
       enable is high only while the mode has selected that port for at
       least two cycles, as the BIST unit's guard cycles ensure (section
       BIST and mode changes of the specification). Addresses and data are
       free.
   * - ``ppu_bist`` with ``ppu_ring`` (``bist_ring.sv``),
       ``bist_harness.sv``
     - the same reset stages. The functional ring ports are idle after any
       edge with the core reset low, and are used only while the ring is in
       normal operation, until ingest and the sequencer report it idle
       (``drained``) during a BIST entry. The BIST port is free.

The slice and calculation harnesses compare the valid output in every
cycle and the data outputs whenever the unchanged unit's valid output is
high. The energy harness compares ``set_valid``, ``set_select``,
``result_valid``, ``map_data`` and every result field but the energy in
every cycle, ``set_slot`` and ``set_generation`` with ``set_valid``, and
``result_energy`` and ``result_energy_sat`` with ``result_valid``. For
mutant 106 the slice harness allows extra offers and requires
only that every offer of the unchanged slice is matched. The SRAM harness
compares ``dout`` in every cycle and the macro pins through the port
model. The BIST harness compares ``bist_active``, ``bist_rvalid``, ``hold``
and ``entered`` in every cycle, ``bist_rdata`` with ``bist_rvalid``, and
the ring's read data three cycles after each functional read, when the
sample path takes it, unless a reset comes first and clears the sample
path's valid bit.

``make mutant-proofs-selftest`` runs each harness on a fault that a port
does show, and each proof must then find a counterexample. The faults
are the slice's first step no longer restarting the sum, the energy
calculation losing the amplitude's saturation, the energy unit starting
its calculation one cycle before its coefficients, an SRAM wrapper whose
``BIST_EN`` never rises, and BIST writes that never reach the ring.

The last run of both targets gave these results, on the RTL of release
1.4 with ``SIM_OUT`` under ``build/``, three proofs at once. ``make
mutant-proofs`` passed 11 of 11 in 5.2 minutes (14.9 minutes of CPU), and
``make mutant-proofs-selftest`` passed 11 of 11 in 2.3 minutes. The
energy unit proofs spend most of their time merging equal registers
before PDR, which then takes 5 to 38 s. Each time below is one proof's
own, from synthesis to verdict.

.. list-table::
   :header-rows: 1
   :widths: 18 22 34 14 12

   * - proof
     - unit
     - result
     - time
     - self-test
   * - ``ppu-m28``
     - ``ppu_energy``, wrapper
     - proved, energy with ``result_valid``
     - 257 s
     - refuted
   * - ``ppu-m105-energy``
     - ``ppu_energy``, wrapper
     - proved, slice 1 offers at any time
     - 275 s
     - refuted
   * - ``ppu_l4-m16-energy``
     - ``ppu_energy``, wrapper
     - proved
     - 131 s
     - refuted
   * - ``ppu-m14``
     - ``ppu_energy_calc``
     - proved from any start
     - 62 s
     - refuted
   * - ``ppu-m2``
     - ``ppu_vector_slice``, 8 lanes
     - proved
     - 38 s
     - refuted
   * - ``ppu-m24``
     - ``ppu_vector_slice``, 8 lanes
     - proved
     - 47 s
     - refuted
   * - ``ppu-m105``
     - ``ppu_vector_slice``, 8 lanes
     - proved, extra offers allowed
     - 21 s
     - refuted
   * - ``ppu_l4-m16``
     - ``ppu_vector_slice``, 4 lanes
     - proved
     - 10 s
     - refuted
   * - ``ppu_l4-m23``
     - ``ppu_vector_slice``, 4 lanes
     - proved
     - 36 s
     - refuted
   * - ``ppu_l4-m9``
     - ``ppu_sram_1p``
     - proved
     - 3 s
     - refuted
   * - ``ppu_l4-m92``
     - ``ppu_bist`` with ``ppu_ring``
     - proved
     - 22 s
     - refuted

Basis set field
~~~~~~~~~~~~~~~

The testbench compares bits ``[47:0]`` of beat 3 on every event, so the set
in bits ``[27:26]`` and the zero bits ``[31:28]`` are checked in every run.
The sets case adds records in all four sets and one pixel that makes all
twelve changes of set. The fault ``tests/faults/set_bits.patch`` queues the
set with its two bits swapped. It is a ``[[fault]]`` of ``signoff/ppu.toml``,
so the faults check requires the bench to fail on it. On the RTL, seven of
the eleven runs fail on it, each at its first event of set 1 or 2.

Release 1.2 carried the same field as a metal-only ECO. Three targets
hold the RTL to that hand-off. ``make fold-handoff`` builds release 1.2's
ECO layout from a clone at its commit under ``build/r12/``, ``make
fold-bench`` runs every bench run on its routed netlist, and ``make
fold-equiv`` proves the synthesized netlist of ``rtl/`` equal to it, with
the ECO's registers matched by a map that ``scripts/fold_map.py`` writes
from the ECO's own records. ``make fold-equiv-selftest`` swaps the D nets
of the two set bits of one event slot in a copy of that netlist, and the
proof must then fail at exactly those two registers. Run 16 gives the
results (``runs/r16_fold.rst``).

CI and listed checks
~~~~~~~~~~~~~~~~~~~~

A project check that ``signoff/pending`` lists counts as open in ``make
signoff`` only when it fails as its row says. ``scripts/pending_match.py`` holds the
check's log and report to the row. The step fails on any other failure, on
a crash, on a missing or partial report, and on a pass while the row is
still listed. The timing model check of each block can be listed, under
the key ``models`` for ``ppu`` and ``l4-models`` for ``ppu_l4``. For the
timing model check, the reason opens with the failing
path as ``<corner>-corner <check> of <port>:``, and the first figure in
picoseconds, written with one decimal as the comparison prints it, is the
largest difference that stays open. The words "more pessimistic" or "more
optimistic" also fix the sign of the difference, which is the model minus
the flat block. A row lists one path, so a second path over the tolerance
fails the step. ``make pending-match-selftest`` runs the matcher on small made-up
logs and reports, one for each of these failures. The file lists no row in
this release.

Metal-only ECOs
---------------

A metal-only ECO (*Integration notes*, section Spare cells and metal-only
ECOs) is verified on its patched copy under ``build/<name>/src/``, with
``ECO=<name>`` on each target (and ``DESIGN=ppu_l4`` for the four-lane
block, whose copies stand under ``build/ppu_l4/<name>/src/``). The first
three run before any layout.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - target
     - check
   * - ``make eco-model``
     - regenerates the copy's cases from its model and compares them with
       the copy's ``tests/cases/``
   * - ``make eco-bench``
     - every run of the copy's design description, in both simulators,
       inside the copy
   * - ``make eco-xcheck``
     - the four-state check on the copy's RTL
   * - ``make eco-xcheck-netlist``
     - the four-state check on the ECO's routed netlist

A small test ECO under ``tests/eco_selftest/``, which is never applied to
``rtl/``, keeps the ECO scripts working. ``make signoff`` builds it on the
freshly routed layout of each block with ``make eco-selftest`` (and
``DESIGN=ppu_l4``), proves it and shows that the stage refuses a change
that it can't make.

ECO 2, the sequence count
~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 2 (``eco/eco2/``) numbers the events in beat 3 bits ``[31:28]``. Its
model patch numbers the events sent since the last reset, modulo 16, and
the patched generator writes the expected events of every case in the
copy. The bench keeps its eleven runs, and each scenario goes into a run
that exists.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - scenario
   * - ``workload``
     - 44 events, so the count wraps twice
   * - ``reset``
     - six events, then a reset in mid-record, after which the next event
       must carry 0
   * - ``bist``
     - the count kept through BIST entry and exit
   * - ``backpressure``
     - a reset, then events 0 and 1 behind a consumer that holds
       ``m_axis_tready`` low for 700 cycles, so event 1 is queued while
       beat 3 of event 0 waits

The generator appends the new records and commands to each case, so every
locked case is the start of its copy. The patched bench also checks the
count against the events that it has seen since the last reset.

``make eco2-events`` (with ``ECO=eco2``) compares the copy's cases with the
locked ones: the stimulus must start with the locked stimulus, and every
locked event must come back changed in beat 3 bits ``[31:28]`` alone, with
those bits counting 0, 1, 2, ... from each reset. ``make
eco2-events-selftest`` shows it failing on the base's zeros, on a flipped
beat 0 bit, on a count that ignores resets and on a changed stimulus word.

Three faults of each ECO configuration (``signoff/ppu_eco2.toml``,
``signoff/ppu_l4_eco2.toml``) must fail the patched bench.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - fault
     - runs that fail on the eight-lane copy
   * - the count's gate left closed in reset (``eco2_count_reset``)
     - ``reset``, both ``backpressure`` runs, ``bist``
   * - the count stepped when an event enters the queue
       (``eco2_count_on_entry``)
     - both ``backpressure`` runs, ``sets``
   * - the count stopped at 15 (``eco2_count_stops``)
     - every run of more than 16 events

No fault clears the count on BIST entry, since the formatter has no BIST
signal to misuse. The BIST case's expected events cover that rule. Note
that the patched bench takes the copy's cases from the folder that its
lane count names, and falls back to ``tests/cases`` when that folder is
missing, where it then fails on the counts rather than stopping at once.

The patched bench also holds the stream until the first reset ends. The
base testbench presents its first stimulus beat while the first reset goes
on. Since ``s_axis_tready`` takes the pin's reset into the value that it
loads, it is low in cycle *n* + 1 of the first reset too, and the locked
base testbench checks that in every reset. From random two-state starts of
the design in the project's simulator, seeds 1 to 100 of the workload,
configuration, BIST and reset runs all passed on the RTL (400 runs), and
seeds 1 to 20 of the workload run on the synthesized netlist of ``ppu``
(run 19). The RTL before the mend failed the new check on 5 of the 100
workload seeds, each in cycle 2.

CI runs ``eco-model``, ``eco-bench`` and ``eco2-events`` on both copies,
and the comparison's self-test.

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
- The BIST run requires only that some ring slot holds the last record,
  although the interface gives the slot that each record takes.
- Headers at edges *n* + 1 and *n* + 2 after ``bist_en`` is first sampled
  high at edge *n* may or may not be accepted. The BIST run offers a header
  there only as a one-beat malformed packet, whose count does not depend on
  it.
- A map write whose ``tlast`` transfers at edge *n* of a reset or up to three
  edges before it may or may not take effect. The BIST run accepts the old
  or the new entry, as long as both map banks show the same one.
- A record whose header cuts the previous packet short may be stalled for a
  cycle, so the sustained-rate rule starts with the next record. Beats that
  ingest discards after a reset are not held to that rule either.
- Malformed records are not sent while the block is unconfigured, because
  the specification does not say whether they count as malformed or as
  discarded.
- Outputs other than the handshakes are not checked while their valid is low,
  because the specification does not define them there.
