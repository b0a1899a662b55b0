Protocol models
===============

The zone state of the block lives in three places: a context in flops, a descriptor cache slot and the DRAM descriptor. Two Murphi models check how these copies, the drain and the spill controller interact before the assigner and descriptor cache RTL are written. ``model/zws_messages.m`` holds the messages between the units, and ``model/zws_pipeline.m`` holds the assigner pipeline cycle by cycle. Both are checked with Rumur.

Running the models
------------------

You run both models with ``make model`` in ``model/`` (or ``make -C model`` from the top). The target fails when either model finds an error or runs past 300 s. Generated C, binaries and logs go to ``build/model/``, and every log holds the full counterexample trace.

You can change any constant of a model for one run, for example to reproduce a counterexample::

   make -C model messages MESSAGES_SET="FAULT_NO_FILL_HOLD=true"
   make -C model pipeline PIPELINE_SET="FAULT_DRAIN_SKIPS_ASSIGNED=true"
   make -C model messages MESSAGES_SET="ZONES=2 SLOTS=1"

Message model
-------------

The model contains the host, one context, the descriptor cache, DRAM with independent AR/R and AW/W/B channels, the drain, the spill controller, the flash scheduler, and FLUSH followed by a core reset and RESUME. DRAM applies a write at any time before its B, writes on different IDs are applied and answered in any order, and a read is served from DRAM when the model fires it, so a fill can overtake a write-back. The flash scheduler reads a buffer at any time between the program request and its release.

.. list-table:: Message model size
   :header-rows: 1

   * - Constant
     - Value
   * - Zones, contexts, cache slots
     - 3, 1, 2
   * - Group buffers, units per group, zone capacity
     - 1, 2, 2 units
   * - Appends in one run, tags in flight
     - 4, 2
   * - Drain write IDs, descriptor writes outstanding
     - 2, 2

Every append is one unit long. The victim slot and the spilled group are chosen freely among the candidates of the best class, which covers the least recently used choice. A message that its receiver does not expect stops the run with an error (a B for a group buffer that is not open, a second program request for a buffer that the scheduler holds, a reused spill reference). The model checks:

* ownership: a zone is in at most one slot, the context refers to an owned slot of its zone, a partial group keeps its slot, and every tag names a slot that still holds its zone;
* data: each assigned offset equals the next offset of the zone, so no offset is given twice or skipped, and an append is rejected only at the capacity;
* order: the scheduler finds every unit of its request in the buffer with the right zone and group, and a QLC or second pSLC request chains to the earlier pSLC parts that hold units 0 to ``first unit - 1``;
* progress: from every reachable state a state with no append, write, fill or program request outstanding can be reached (Rumur liveness), and no state is stuck.

The model leaves out more than one context, lengths above one unit, zone finish, ECC errors, the staging buffer, the capacity of the flash scheduler and reference wrap after 65,536 spills. It names a pSLC part by its reference alone and has a fixed number of buffers, so the rules of the current RTL that a request skips the reference it merges, that every RESUME sets the pool and that a release counts only after its request's transfer are not in it. The model was not run again after those changes to the RTL.

Pipeline model
--------------

The model steps the assigner one core cycle at a time. In every cycle it chooses the inputs: a command (zone and length), a data unit from ingress, a drain step and the end of a descriptor fill. C0 registers the command, C1 compares the zone with the contexts, C2 reads the write pointer, checks the capacity, writes the pointer back and increments the slot's in-flight count, and C3 writes the tag entry and sets its assigned flag. All writes take effect at the end of the cycle. A miss in C1 holds C0 and C1 and leaves C2 empty. The open first evicts a context that neither C1 nor C2 uses, in one cycle, then loads the slot and the context when the fill ends. Data units are staged in command order as soon as the command is in C0. The drain takes the oldest staged unit only when its tag entry is assigned, and it retires the tag after the last unit.

.. list-table:: Pipeline model size
   :header-rows: 1

   * - Constant
     - Value
   * - Zones, contexts, cache slots, tags
     - 2, 1, 1, 2
   * - Append length, zone capacity
     - 1 or 2 units, 3 units
   * - Appends in one run, staged units
     - 3, 2

The model checks that offsets in a zone are consecutive and unique, that C2 never uses a context that holds another zone, that the drain never reads an unassigned tag entry and that the entry holds the offset of its own append, and that every append without a stall reaches the tag store exactly four cycles after its command transfer, so appends accepted in consecutive cycles, of one zone or not, are assigned in consecutive cycles. It also checks the ownership invariants and progress as in the message model. It leaves out the descriptor cache messages, spills and the group buffers.

Results
-------

.. list-table:: Runs with the default constants (2 threads)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Message model
     - 181,834
     - 481,815
     - 4 s
     - no error
   * - Message model, 5 appends
     - 957,955
     - 2,688,147
     - 22 s
     - no error
   * - Pipeline model
     - 124,011
     - 1,083,128
     - 11 s
     - no error
   * - Pipeline model, 4 appends
     - 410,259
     - 3,592,312
     - 36 s
     - no error

Findings
--------

**Flush must wait for the buffer releases.** With ``FLUSH_WAITS_RELEASE=false`` the model follows the interface text, in which FLUSH_DONE does not wait for releases and RESUME after a core reset frees every buffer. The run fails with "scheduler reads a unit that is missing or belongs to another group". Zone 0 writes unit 0, FLUSH spills it to pSLC in buffer 0, the flush ends and the core is reset. After RESUME zone 1 takes buffer 0 and its unit is written before the scheduler has read the pSLC copy. The model now ends a flush only when every program request has been released, and the specification should state this (or require firmware to wait until FREE_BUFFERS equals GROUP_BUFFERS before the reset).

**Spill references must not restart at 0 after a core reset.** With ``SPILL_REFERENCE_KEPT=false`` the run fails with "spill reference reused while the scheduler still holds its part". Zone 0's partial group is spilled by FLUSH under reference 0, which goes into its descriptor. After reset and RESUME, zone 1 spills a partial group and gets reference 0 again, while zone 0's part is not yet merged. The model keeps the counter through a core reset. The specification should keep it in a domain that a core reset does not clear, or have firmware load a start value on RESUME.

**The slots must outnumber the long-lived pins.** A slot with a partial group can be chosen as a victim only after its group is spilled, and a spill happens only when a buffer is needed. With one slot and one buffer (``ZONES=2 SLOTS=1``) zone 0 keeps a partial group in its slot, and an append to zone 1 waits for a slot forever. The same happens with two slots and two buffers. The default run (two slots, one context, one buffer) has no deadlock. Only slots held by a context or a partial group stay pinned, so a slot is always found when the number of slots is at least the number of contexts plus the number of group buffers. This is an argument from the model, not a checked result, and the block meets it with 256 slots against at most 40 contexts and 128 buffers. The specification should state this condition next to the sizes.

The pipeline model found no error with the stated stalls.

Decisions forced by the models
------------------------------

These choices are not stated in the specification and were made as follows:

* a spill changes the spill map entry, so it marks the slot dirty, and a flush writes back descriptors only after every partial group is spilled;
* the spill map entry of a zone is cleared when the QLC request of its group is sent;
* a context eviction always marks its slot dirty, also after a rejected append;
* several descriptor write-backs may be outstanding on ID 8, and a fill is held while any of them is for its zone;
* during a flush the spill controller also serves a zone that needs a buffer, so that the in-flight appends can finish;
* C2 increments the in-flight count of the slot. The model also passes with the increment in C3 (``FAULT_INFLIGHT_AT_C3=true``), because the context eviction takes its own cycle before a slot can be chosen;
* an open that needs a context evicts one that neither C1 nor C2 uses, one cycle before the slot and context are loaded.

Counterexamples from deliberate faults
--------------------------------------

Every fault is a constant of its model and is reproduced with ``MESSAGES_SET`` or ``PIPELINE_SET``. Each trace becomes a testbench case.

.. list-table::
   :header-rows: 1

   * - Fault
     - Error
     - Trace and testbench case
   * - ``FAULT_NO_FILL_HOLD`` (no R2 hold)
     - offset given twice or skipped in a zone
     - Zone 1 gets offset 0 and its unit sits in a partial group. Zones 0 and 2 open, which spills zone 1 and evicts its dirty descriptor (write pointer 1, spill reference 0). Zone 1 is appended again, and its fill is served before the write-back reaches DRAM, so it gets offset 0 a second time. Testbench: a DRAM model that applies a descriptor write only when it returns B, with B on ID 8 delayed by 200 cycles, and a rotation over 257 zones that reopens the first zone at once. The reference model checks that no offset is given twice.
   * - ``FAULT_PROGRAM_BEFORE_B``
     - scheduler reads a unit that is missing
     - Zone 1 gets offsets 0 and 1. The QLC request is sent as soon as unit 1 is issued on its ID, and the scheduler reads the buffer before DRAM has applied unit 1. Testbench: a DRAM model that applies a burst only when it returns B, with B delayed 200 cycles on one ID and not on others, and a scheduler model that reads the buffer at once.
   * - ``FAULT_FREE_ON_REQUEST``
     - scheduler reads a unit that belongs to another group
     - After a flush, reset and RESUME, zone 1 writes one unit into buffer 0. Zone 2's append needs a buffer, so zone 1's partial group is spilled and the buffer is freed at the request. Zone 2 writes into it before the scheduler reads the pSLC copy. Testbench: the R1 case, 129 zones in rotation over 128 buffers with releases 1 to 100 us after the request.
   * - ``FAULT_DRAIN_SKIPS_ASSIGNED``
     - drain reads a tag entry that C3 has not written
     - A one-unit append to zone 0 is accepted in cycle 0, its data is staged in cycle 1, and the drain takes the unit in cycle 2, one cycle before C3 writes the tag. Testbench: send the data beats before the command, reuse a tag number that was just completed, and check each drain burst address against the reference model.
   * - ``FAULT_EVICT_UNDER_C2``
     - offset given twice or skipped in a zone
     - Zone 0 and zone 1 commands arrive in consecutive cycles. Zone 1 misses in C1 while zone 0's append is in C2, and the context is evicted in that cycle, so the slot receives the old write pointer. Zone 0 reopens and gets offset 0 again. Testbench: with every context in use, send an append to an open zone followed in the next cycle by an append to a zone with no context whose descriptor is in the cache, then append to the first zone again.
