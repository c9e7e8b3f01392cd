Design review record
====================

The plan was reviewed before design work by reviewers who had no part in
it and had only the statement of work and the plan. Each finding below has
the case that failed, its severity, the fix or the reason for none, and
the test or run that covers it. A second reading of the plan gave the
cases S1 to S5, and the specification's own changes to the plan are D1 to
D4. Bench runs are named as ``+test=NAME`` of the top-level testbench, and
the Murphi models are those of the protocol models document.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Homes reserved late for duplicates: two homes and one seed with
       two in-window stubs in two layers, every candidate waits for a home.
     - high
     - Candidates are fixed by the screen, and a seed is admitted only
       with homes for all of them.
     - messages model; ``homes`` (64 seeds, two in-window stubs in layer 1)
   * - R2
     - One slot per list entry: 80 seeds with two-entry lists need 640
       slots.
     - high
     - The stub screen tests every entry before admission, and only kept
       stubs take update slots.
     - ``workload`` (``event_interval_cycles`` at most 432)
   * - R3
     - A duplicate built from the updated state held both stubs of a layer.
     - high
     - The two children of a parting node are granted in consecutive
       cycles from the one pre-layer state in the issue register.
     - ``parting``; pipeline model
   * - R4
     - The fourth candidate depended on which sibling started first.
     - high
     - Candidates are numbered at the screen in stub order and the cap of
       four is applied in that order.
     - ``parting`` and ``random`` (same seeds behind load and stalls)
   * - R5
     - Three back-to-back parked grants overflowed a two-entry write
       buffer.
     - high
     - The grant order reads the store only in a cycle with no continuing
       return, so there is no write buffer.
     - pipeline model; RTL assertion of one store access a cycle
   * - R6
     - A parked grant's stub address was inside the SRAM word.
     - high
     - The parked queue holds each node's next layer and stub address in
       flops.
     - RTL assertion on the stub address at every grant
   * - R7
     - The update schedule took 24 cycles, not 22, and a stage has about
       780 ps, not 880.
     - medium
     - A slot returns exactly 24 cycles after its grant, and the worker
       runs a modulo reservation table in 20 cycles.
     - RTL assertion of the 24-cycle return; placed timing runs
   * - R8
     - A core reset alone paired the five streams with the wrong events.
     - high
     - After a core reset each intake discards up to its next delimiter,
       and an event is admitted only when its five delimiters agree.
     - ``core_reset``; messages model
   * - R9
     - Events with no seeds and seeds with no work never finished.
     - high
     - An event slot is freed once its seeds are screened and ended. A
       seed with no candidate ends at admission as a not-fitted track.
     - ``empty``
   * - R10
     - A change of the cuts could not be tied to one event.
     - high
     - Two configuration banks by event slot, loaded at admission, and
       the ``APPLIED`` register names the first event with new values.
     - ``config``
   * - R11
     - The AHB-Lite slave answered from stale registers and lost the first
       transfer after a fabric reset.
     - high
     - The address phase is registered and read data is muxed in the data
       phase. A transfer during the internal reset is held, then completed.
     - ``fabric_reset``
   * - R12
     - A block at 3% IR drop on top of the chip grid's own drop.
     - medium
     - The statement of work gives 3% per rail to this one-level macro, so
       the limit stays. The block is fed only where the chip's M8 straps
       cross its M7 straps, at the pitch in the integration notes.
     - ``signoff`` ir with those feed points (not yet run)
   * - S1
     - 129 stubs in one layer, or more seeds than the queue holds, stall
       the event before admission for good.
     - high
     - At most 128 seeds and 128 stubs per layer are stored per event.
       Later ones are accepted, discarded and counted, and list entries
       beyond the stored stubs are out of window.
     - ``capacity``
   * - S2
     - After a core reset, tracks already sent of the aborted event merge
       into the next event at the track merger.
     - high
     - The first track beat after every core reset is a delimiter with the
       abort flag, and the receiver discards the tracks before it.
     - ``core_reset``
   * - S3
     - 80 seeds whose lists of eight entries fall in different layers meet
       the 224-entry bound per layer but need 640 screen cycles.
     - high
     - Independent lanes over a ring of 24 seeds. Each lane goes through
       the ring at its own pace and writes its kept stubs into the seed's
       entry, and a seed leaves in order once all four lanes have written
       it. The specification bounds the screen time by the ring's rule
       (300 cycles, 297 for the bench case) and derives the depth. Not yet
       built or measured.
     - ``screen`` measures it
   * - S4
     - After a fabric reset, the core keeps old cuts when an even number of
       transfers had happened.
     - high
     - Transfers repeat without end, so after a reset of either side the
       next transfer carries the fabric's current values.
     - ``fabric_reset`` after odd and even transfer counts
   * - S5
     - After a core reset, one event's stubs lie in different halves of
       the four banks.
     - high
     - Each intake records the half of each stored event, and event control
       keeps the half of each layer for every admitted event.
     - ``core_reset``
   * - D1
     - Configuration banks chosen by event-number parity: after a mismatch
       discard, events 8 and 10 are admitted back to back into one bank.
     - high
     - The bank is the event slot, which alternates with admission.
     - ``core_reset``, ``config``
   * - D2
     - A home fixed to each candidate leaves homes idle while a group has
       not parted.
     - low
     - Homes are reservations counted at admission. A parked node takes
       the store row at the parked queue's tail, which is free because
       nodes never outnumber reservations.
     - messages and pipeline models
   * - D3
     - A sender that starts with the core has no delimiter ahead of its
       first event, which the resynchronization would discard.
     - medium
     - Senders begin with one delimiter after reset, and the intake
       discards it.
     - every bench run starts so
   * - D4
     - The reciprocal of S at or below 0 was undefined.
     - low
     - S is taken as 1, which gives the largest reciprocal.
     - worker unit test; ``random``
