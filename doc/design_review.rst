Design review
=============

The plan was reviewed before design work by working concrete cases through
it step by step and recomputing its budgets. Each finding below comes with
the case that fails, and the plan was changed to remove every one of them. Rows
13 and 14 come from a second review of the revised plan, rows 15 to 19
from the review of the four-lane block's layout (release 1.4), and rows 20
to 24 from the review of the plan for metal-only ECO 2 (release 1.5). The last column
holds the result of the test or run that covers the row, from the sign-off
run and project checks recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - 1
     - With ``m_axis_tready`` registered at the pin and the consumer holding
       it high, the formatter learns of the transfer of beat 0 one cycle
       late and offers it again. The event then has five beats and
       ``m_axis_tlast`` lands on the wrong one. Lowering ``m_axis_tvalid``
       instead would break AXI4-Stream.
     - high
     - ``m_axis_tready`` drives the load enable of the output stage
       directly. The stage sits beside the north pins and its path is timed
       as a port path.
     - bench run ``+test=backpressure``, placed and routed timing of
       ``m_axis_tready``
     - passed: protocol checker on every run; m_axis_tready port path met at sign-off
   * - 2
     - ``s_axis_tready`` comes from a register, so it falls one cycle after
       ingest decides to stall (configuration header, full ring, BIST). The
       beat that arrives in that cycle overwrites a one-entry slice.
     - high
     - The ingest slice holds two entries.
     - bench runs ``+test=backpressure`` and ``+test=config``
     - passed
   * - 3
     - At four lanes a record takes 256 steps, and the addresses
       ``set x 128 + step`` and ``128 s + step`` run into the next set and
       slot (slot 3 and set 3 read slot 0 and set 0 in their second half).
     - high
     - At four lanes each address is read once and held for two cycles, and
       step bit 0 selects the half of the beat.
     - ``make bench-l4`` (``ppu_l4``)
     - passed: 283 cycles, every event equal to the model
   * - 4
     - A carry-save pair kept at the tree's own 31 bits and then extended
       into the 44-bit accumulator is wrong. A single product of -1 can give
       S = 2^31 - 1 and C = 0, which adds +2,147,483,647.
     - medium
     - The sign-generation constants and every compressor row are carried
       at the full 44 bits.
     - bench runs ``+test=saturate`` and ``+test=workload`` against the
       model
     - passed
   * - 5
     - Registers behind a clock gate that opens only on activity see no edge
       during a synchronous reset. They keep stale or unknown values, and a
       stale valid or last tag sends a false event.
     - high
     - ``ppu_clock_gate`` is forced open during reset, and valid bits sit
       on ungated clocks.
     - xcheck, bench run ``+test=reset``
     - passed: no unknown control output on the RTL and on the routed netlist
   * - 6
     - A reset of the block alone at beat 60 of a record and beat 2 of an
       event leaves the handshakes live while reset is distributed. The
       builder's beat 61 is then parsed as a header and can match a short
       configuration type, and the consumer sees a six-beat event.
     - high
     - The handshake outputs are cleared from the first reset stage.
       ``s_axis_tuser`` and ``m_axis_tuser`` mark first beats, and ingest
       discards beats after a reset until one with ``s_axis_tuser`` high.
     - bench run ``+test=reset``
     - passed
   * - 7
     - A reset during a BIST write clears ``BIST_EN`` and ``BIST_MEN`` on the
       same edge, so ``BIST_EN`` changes next to an access. In scan shift the
       BIST enables toggle beside accesses in every macro.
     - medium
     - ``MEN`` and ``BIST_MEN`` are low from the first reset stage and while
       ``scan_en`` is high, and ``BIST_EN`` is cleared one stage later. SRAM
       contents are not kept through shift.
     - SRAM ``BIST_EN`` guard assertion in every bench run, bench run
       ``+test=bist``, scan flush script
     - passed: no assertion fired; the scan flush saw every enable low
   * - 8
     - ``bist_en`` rises while a basis-write header waits for the drain.
       The write and the switch to BIST then happen in the same cycle, or
       the write is masked and the rest of the packet is applied after
       BIST.
     - medium
     - BIST entry first completes a held configuration packet and waits for
       a packet boundary.
     - bench run ``+test=bist``
     - passed
   * - 9
     - A ring read at the slow corner needs 6.63 x 1.05 + 0.30 + 0.23 =
       7.49 ns of the 7.692 ns period. The 0.2 ns left is less than the
       skew that a gated capture branch can add, so the path fails.
     - high
     - The capture flops are placed within about 30 um of the macro, never
       gated, hung on the macro's clock branch and clocked up to about
       0.3 ns after it. A script fails any capture flop clocked before its
       macro.
     - placed and routed timing of the twelve macro read paths,
       capture-skew script
     - passed: setup met at sign-off (+0.031 ns worst, on another path); every capture flop clocked 0.036 ns or more after its macro
   * - 10
     - The north-south traffic over the basis spine (difference bus,
       results of slices 2 and 3, the map entry down and back, basis write
       data and BIST) adds up to about 960 wires, far more than two 80 um
       channels can take.
     - medium
     - The map entry stays in the north and only the set select goes south.
       Coefficients are resolved in the slices, and BIST and configuration
       writes go around the ends of the spine. The channels are sized for
       the remaining 200 wires.
     - global-route congestion map and overflow at the first placement
     - passed after the channels were widened to 252 um for the 587 measured crossing nets; no overflow
   * - 11
     - At 3:1 a 7 mm2 die leaves a 6.64 mm2 core, which holds 1.91 mm2 of
       cells at 56%. If the planned 1.8 mm2 of cells excludes scan, which
       adds 11 to 13%, the die grows to about 7.15 mm2.
     - medium
     - Trial synthesis counts cells with scan flops. A cell area above
       1.9 mm2 at eight lanes revises the plan before the outline is fixed.
     - placement report (cell area with scan, utilization, die)
     - passed: 1.519 mm2 with scan flops, die 6.293 mm2
   * - 12
     - The register stages that the 1 mm rule adds (far bank address, far
       bank data, broadcast, slice 3 to the energy unit, energy unit to
       formatter) were missing from the latency table, which then comes to
       158 of 160 cycles.
     - medium
     - The energy unit and the formatter sit at the north centre, the
       coefficients are resolved in the slices, and every bus stage is
       listed (155 of 160). An early start with reads trailing writes is
       kept as a fallback.
     - bench run ``+test=workload`` (``FIGURE latency_cycles``),
       ``make bench-l4`` (``ppu_l4``)
     - passed: 155 cycles
   * - 13
     - A dropped record left its entry in the north descriptor queue, so
       later events carried the pixel and timestamp of an earlier header. A set select that returned late after a cut could also be
       taken by the next record.
     - high
     - The north descriptor table is indexed by ring slot and each slot has
       a generation bit. The header sends slot, generation, pixel and
       timestamp north, the map lookup returns slot, generation and set, and
       the south keeps the set only if the generation matches. At record
       start the energy unit copies the slot's entry into its in-flight
       queue.
     - bench runs ``+test=dropped`` and ``+test=malformed``
     - passed
   * - 14
     - After a reset of the block alone, or after BIST, a record that the
       builder was already holding is processed with cleared configuration
       and gives a wrong energy.
     - high
     - A run flag, cleared by reset and by BIST entry and set by a control
       packet. Records that arrive while it is clear are discarded and
       counted in event beat 3, bits ``[63:56]``.
     - bench runs ``+test=reset`` and ``+test=bist``
     - passed
   * - 15
     - The IR-drop feed points of the eight-lane block lie on a grid up to
       4,263 um east and 1,450 um north. On the smaller four-lane die many
       fall outside it and the rest miss its straps, so the drop would be
       judged against feeds that the chip never gives.
     - medium
     - The feed points of ``ppu_l4`` come from its own routed DEF, through
       ``make power-sources``, into ``signoff/ppu_l4.power.toml``.
     - ``signoff run signoff/ppu_l4.toml``, grid and IR drop (run 17)
     - passed: 0.066% at its 324 and 324 feed points
   * - 16
     - The flow settings, the floorplan check and the views check held one
       frozen outline, the eight-lane block's, so a four-lane layout in that
       outline would pass and one in its own would fail.
     - medium
     - Each block's outline stands in its own settings file
       (``flow/blocks``), and both checks read the block's.
     - the floorplan and views checks of both blocks in ``make signoff``
       (run 17); the floorplan check fails the four-lane layout against the
       eight-lane outline
     - passed
   * - 17
     - CI built and checked only the eight-lane layout, so a change that
       breaks the four-lane flow, its timing or its proof would land unseen.
     - medium
     - CI runs the four-lane block's function checks, its flow through
       detailed routing with the same route checks, and its equivalence
       proof, side by side with the eight-lane block's.
     - ``.ci/run`` (run 17)
     - passed: 15 of 15 steps at ``eab9937`` in 12 min 41 s
   * - 18
     - The record check compared a run with its own record, since the
       release run read the CSV that the same build had just written.
     - low
     - The release run reads a CSV recorded by one ``make signoff`` and is
       run on the build of a second one, from a clean checkout of the
       commit that holds the CSV.
     - ``signoff run ... --release`` for both blocks (run 17)
     - passed: 17 of 17 recorded figures of each block equal
   * - 19
     - At four lanes the workload's rate window opened while the ring was
       still filling, so the bench reported 535,988 records/s, above the
       507,833 that 256 cycles a record allow at 7.692 ns.
     - medium
     - The window opens once the ring is full at four lanes, through the
       case generator, with the records and their order unchanged.
     - ``+test=workload`` on both blocks (run 17)
     - passed: 507,833 records/s at four lanes, 1,007,792 at eight
   * - 20
     - Six events go out, then a reset comes in mid-traffic. Registers
       clear synchronously because every clock gate opens in reset, so a
       spare clock gate whose enable is only "event sent" stays closed
       through the reset, and the first event after it carries 6.
     - high
     - The spare gate's enable is "step or reset", and the ECO stage maps
       the gate's enable with the rest of the change.
     - the reset run of the patched bench on the copy's RTL and on each ECO
       layout's netlist; the fault ``eco2_count_reset`` (run 18)
     - passed: the reset run on both copies, in both simulators and on both ECO netlists; the fault fails the reset, backpressure and BIST runs
   * - 21
     - The consumer holds ``m_axis_tready`` low during event 0 while event
       1 fills the formatter's second slot. A count that steps at that write
       gives events 0 and 1 the same number, and one that steps at the load
       puts spare logic on the ``m_axis_tready`` port path.
     - high
     - The count is read where beat 3 loads, as the drop counts are, and
       steps on the registered pop one cycle later.
     - both backpressure runs of the patched bench; the fault
       ``eco2_count_on_entry``; setup on both ECO layouts (run 18)
     - passed: both backpressure runs; the fault fails them; setup +0.280 and +0.291 ns, as the bases'
   * - 22
     - The cluster's four flop scan enables and its gate's test enable join
       the nearest ``scan_en`` net, which already drives eight loads, so
       the net drives 13 and breaks the kit's fanout limit.
     - high
     - A spare buffer of the cluster drives the five scan enables, hung on a
       ``scan_en`` leaf in place of one of its loads.
     - sign-off's electrical check and the floorplan check on both ECO
       layouts (run 18)
     - passed: 19 of 19 electrical items on both; widest ``scan_en`` net 8 loads
   * - 23
     - The count's flops sit in one cluster, and the chains are
       north-to-south bands about 550 um wide, so spreading them over the
       eight chains needs scan nets of 1.4 mm and more from single-drive
       spare flops.
     - medium
     - The flops join the chain whose band holds their cluster, which the
       2% balance allows.
     - the ECO stage's chain report and the scan flush on both ECO layouts
       (run 18)
     - passed: chain 4 of ``ppu`` at 1,717 flops and chain 3 of ``ppu_l4`` at 1,377, each within 0.4% of the others; all eight chains flushed
   * - 24
     - New cases for the wrap, the reset and BIST take the bench from
       eleven runs to fourteen, past the twelve that sign-off allows.
     - medium
     - The scenarios go into existing runs, whose expected events the
       patched model rewrites.
     - the function checks of both ECO configurations (run 18)
     - passed: eleven runs, 14 of 14 bench items on both ECO configurations

The review also checked these parts of the plan and found them to hold: the
baseline, difference, product and accumulator widths, the 129-cycle record
period, the separation of ring port A and port B addresses at eight lanes,
the ordering of configuration between records, the pin counts per edge and
scan shift at 25 MHz.
