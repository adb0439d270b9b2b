..
   ------------------------------------------------------------------------------
   design_review.rst
   Failing cases found in design review
   ------------------------------------------------------------------------------

=============================
Boehmite-AMO Design Review
=============================

1 Cases
=======

The Boehmite-AMO Architecture Plan was reviewed before any design work,
apart from its writing, by working concrete cases through it step by step.
Cases DR-1 to DR-11 come from that review. Cases R2-1 to R2-5 come from the same kind of
review of the later detail of the context, scheduler, lock and egress. Cases
R3-1 to R3-3 were found by the project's own bench and flow runs. R4-1 is
the lock change of release 1.3. R4-2 to R4-5 come from a review of that
change in the same way as the first round, and R4-6 from the ECO's
equivalence check and the bench. R5-1 is the power change of release 1.4,
and R5-2 to R5-5 come from a review of that change and from its trial runs.
R6-1 to R6-3 were found by tests at the ports against the requirements and
the Boehmite-AMO Interface, and R6-4 to R6-6 by a review of their fixes and
of the bench that tests them.
The fixes are part of the design described
in the Boehmite-AMO Specification, and the table below gives each failing
case, its severity, the fix and the test or run that covers it.

Bench runs are selected with ``+test=NAME``. The Murphi models
``model/amo_messages.m`` and ``model/amo_lock_pipeline.m`` are run by
``make model``, outside CI, and are described in the Boehmite-AMO
Specification, section 12.

+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| Case   | Failing case                                         | Severity  | Fix, or reason for none                      | Covered by                         |
+========+======================================================+===========+==============================================+====================================+
| DR-1   | With the bank taken from the low three line bits,    | serious   | Bank is {A[2:1] XOR f(A), A[0]} with f a     | bench ``workload`` (4 KiB stride   |
|        | single-line atomics one per 4 KiB page all land in   |           | two-bit fold of A[45:3]. Adjacent lines      | at full rate)                      |
|        | bank 0. Lookup, set-write and release need 1.5       |           | still differ, and strides of 8 lines or more |                                    |
|        | accesses per cycle of one single-port bank, which    |           | use four banks.                              |                                    |
|        | caps the rate at one request per 3 cycles.           |           |                                              |                                    |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-2   | With the memory ready inputs reaching only a flop,   | serious   | Each ready input also drives the load enable | bench ``memory`` (ready high two   |
|        | the output register cannot tell that its request was |           | of its output register through one gate and  | cycles on one request, transfers   |
|        | taken at the same edge. It either sends the request  |           | a buffer tree, timed within the 500 ps input | counted, random ready), ready      |
|        | twice, and a duplicate write can overwrite another   |           | budget.                                      | paths in the sign-off timing       |
|        | host's write, or drops valid after each transfer and |           |                                              |                                    |
|        | halves the port rate.                                |           |                                              |                                    |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-3   | A read accepted before a core reset returns hundreds | serious   | After a core reset ``mem_rd_ready`` stays    | bench ``core_reset`` (late data,   |
|        | of cycles later, after the lock clear, when a new    |           | high and ``fab_link_up`` low for             | counter 10, no corruption)         |
|        | request has reused its {context, line} tag. The      |           | DRAIN_CYCLES (512), the controller's longest |                                    |
|        | stale data is taken as the new request's old data.   |           | read latency.                                |                                    |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-4   | A passed CAS sends its response while its write      | serious   | A writing request responds only after its    | bench ``core_reset`` (reset while  |
|        | waits on ``mem_wr_ready``. A core reset then         |           | last write is accepted and its release has   | a passed CAS waits), bench         |
|        | discards the write, and a second host's CAS on the   |           | been accepted by the lock. The credit moves  | ``cas``, model ``amo_messages.m``  |
|        | same word also passes.                               |           | to edge 61, one cycle inside the edge-62     |                                    |
|        |                                                      |           | limit.                                       |                                    |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-5   | A core reset alone leaves the neighbour with its 32  | serious   | ``fab_link_up`` is low from the reset until  | bench ``core_reset`` (neighbour    |
|        | request credits, and 32 more arrive, so a 33rd       |           | the lock clear and read drain. The neighbour | keeps running, outstanding credits |
|        | request finds no context. The egress count restarts  |           | drops its request credits while it is low,   | at most NUM_CONTEXTS)              |
|        | at zero while the neighbour has no reason to resend, |           | and at its rise the unit grants NUM_CONTEXTS |                                    |
|        | and no response leaves.                              |           | and the neighbour returns its egress         |                                    |
|        |                                                      |           | credits.                                     |                                    |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-6   | An upset sets the valid bit of an idle lock entry.   | serious   | A parity error refuses and counts, and when  | bench ``lock_parity`` (injected    |
|        | Every lookup of that slot then fails parity, and     |           | no live context holds the slot, the slot is  | flip, RETRY, counters 9 and 11,    |
|        | since nothing rewrites an entry that nobody owns, 1  |           | scrubbed in a free bank cycle.               | retry granted)                     |
|        | in 512 lines is refused until the next core reset.   |           |                                              |                                    |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-7   | An abort in the egress register at edge 6 is taken   | moderate  | The abort is in the egress register at edge  | bench ``contention`` (assertion on |
|        | at edge 7, one cycle over the limit, and completions |           | 5 and taken at edge 6, with priority over    | uncontended abort latency, aborts  |
|        | collide with aborts at the egress.                   |           | completions.                                 | mixed with completions)            |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-8   | An error response for a header with a parity error   | moderate  | Such a header is dropped with its beats and  | bench ``errors``                   |
|        | carries a transaction id that may be corrupt, and    |           | counted, and its credit is returned without  |                                    |
|        | can complete another outstanding request.            |           | a response. Operand parity errors still      |                                    |
|        |                                                      |           | respond.                                     |                                    |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-9   | A 16 um east zone with about 3,000 flops is 54%      | moderate  | The floorplan step sizes the port zones from | run P4 (zone densities in its      |
|        | flops and about 62% with select logic before repair, |           | their register counts at 55% density. For    | record)                            |
|        | while the lane zone is two-thirds empty.             |           | the synthesis of commit 96028b9 the zones    |                                    |
|        |                                                      |           | are 29.3, 44.6, 120 and 31.2 um from the     |                                    |
|        |                                                      |           | west.                                        |                                    |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-10  | A 70 ps macro clock advance built at SS shrinks to   | moderate  | The advance is sized at FF to at least 60 ps | FF hold at every macro input after |
|        | about 40 ps at FF, leaving under 10 ps of hold slack |           | (135 ps at SS in the built tree).            | clock tree synthesis, in its run   |
|        | at the macro inputs.                                 |           |                                              | record and at sign-off             |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-11  | A clock gate whose enable leaves out the synchronous | moderate  | Every gate enable includes its domain's      | four-state reset simulation,       |
|        | reset never resets its registers, and hold repaired  |           | reset, and the flow repairs hold with        | shift-mode hold at sign-off        |
|        | only with ``scan_en`` at 0 leaves the shift paths    |           | ``scan_en`` free.                            |                                    |
|        | unrepaired.                                          |           |                                              |                                    |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R2-1   | A request that ends in error frees its context while | serious   | A context is freed only when no read of it   | bench ``errors`` (operand parity   |
|        | a read of it is outstanding. The late data then      |           | is outstanding.                              | error with a slow read), model     |
|        | arrives for the context's next user and is taken as  |           |                                              | ``amo_messages.m``                 |
|        | its old data.                                        |           |                                              |                                    |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R2-2   | A two-line masked atomic runs its line 0 pass and    | serious   | Each request waits for all its reads and     | bench ``errors`` (``mem_rd_err``   |
|        | writes line 0 while line 1's read is outstanding.    |           | operand beats before its first ALU pass.     | on line 1, no write), bench        |
|        | Line 1 then returns ``mem_rd_err``, and the request  |           |                                              | ``memory`` (line 1 returned late)  |
|        | reports an error with half its effect in memory.     |           |                                              |                                    |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R2-3   | With egress credits scarce and strict abort          | moderate  | At most one abort is sent before a waiting   | bench ``contention`` (egress       |
|        | priority, a steady stream of aborts takes every      |           | completion.                                  | credit starvation with same-line   |
|        | credit. Completions wait without bound and keep      |           |                                              | traffic)                           |
|        | their contexts.                                      |           |                                              |                                    |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R2-4   | A parity error schedules a scrub of a slot, and a    | serious   | A grant cancels the pending scrub of its     | bench ``lock_parity`` (grant       |
|        | new request is granted the slot before the scrub is  |           | slot.                                        | between refusal and scrub), model  |
|        | written. The scrub clears the new holder's entry,    |           |                                              | ``amo_lock_pipeline.m``            |
|        | and a third request is granted the same line while   |           |                                              |                                    |
|        | the second still holds it.                           |           |                                              |                                    |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R2-5   | Under scarce egress credits, an abort is placed      | serious   | The beats of a response are sent in          | bench ``contention`` and ``cas``   |
|        | between the two beats of a two-line response, and    |           | consecutive cycles, and an abort wins only   | (two-line responses with aborts),  |
|        | the neighbour assembles a response from beats of two |           | between responses.                           | bench ``random``                   |
|        | requests.                                            |           |                                              |                                    |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R3-1   | A header-only request (``fab_rx_last`` on the        | moderate  | Fixed. A header-only request cancels its     | bench ``errors`` (one-beat request |
|        | header) takes its lock. A request to another set of  |           | lookup, takes no lock, sends no read and     | followed at once by one to the     |
|        | the same bank whose header follows at once is        |           | answers ERR_REQUEST, so lock-taking lookups  | same bank), bench ``random`` seeds |
|        | refused, because its lookup finds the bank's         |           | are at least two cycles apart.               | 1 and 2                            |
|        | set-write register still busy.                       |           |                                              |                                    |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R3-2   | A response leaves before the lock has the release of | moderate  | A response of a lock holder waits until the  | bench ``contention`` and           |
|        | its locks. A new request for the line sent after the |           | lock has accepted its release. The part left | ``random`` (a RETRY fails unless   |
|        | response can then be refused.                        |           | open in release 1.2, a release accepted but  | another request on its slot was    |
|        |                                                      |           | not yet written, is fixed by R4-1.           | unanswered when its header was     |
|        |                                                      |           |                                              | sent)                              |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R3-3   | The flow releases ``scan_en`` from case analysis, so | moderate  | The flow constraints bound ``scan_en`` at    | flow timing of each stage, with    |
|        | that repair sees the scan paths, and then times it   |           | half the shift period (5,000 ps), since it   | the ``scan_en`` paths checked      |
|        | against the functional period of 1,111 ps, although  |           | changes only between shift and capture.      | against 5,000 ps                   |
|        | it never changes within a functional cycle.          |           |                                              |                                    |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R4-1   | A request sent at once after the holder's response   | moderate  | A lookup compares each line in its read      | bench ``handoff`` (96 handoffs     |
|        | is refused while the holder's invalid write waits in |           | cycle with the live entries of its bank's    | over every bank, one and two       |
|        | the release queue behind lookups and set-writes. On  |           | release queue, from registers, and a slot    | lines, queue empty, one deep and   |
|        | a contended line every such RETRY costs a fabric     |           | with a live queued release counts as free.   | full, and under the full-rate      |
|        | round trip (specification section 5.5 of release     |           | The first cycle of the grant's set-write     | workload; fails on release 1.2),   |
|        | 1.2).                                                |           | cancels the queued release of the slot       | bench ``contention`` and           |
|        |                                                      |           | (specification section 5.5).                 | ``random`` (RETRY rule of interface|
|        |                                                      |           |                                              | section 11.3), model               |
|        |                                                      |           |                                              | ``amo_lock_pipeline.m``, faults    |
|        |                                                      |           |                                              | ``lock_release_*``                 |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R4-2   | A queued release cancelled by the grant of a new     | serious   | A cancelled entry matches no lookup.         | model ``amo_lock_pipeline.m``      |
|        | holder still frees the slot, so a third request that |           |                                              | (compare of cancelled entries:     |
|        | reads the new holder's entry is granted too, and two |           |                                              | two owners), bench ``handoff``     |
|        | requests own one slot.                               |           |                                              | (probe after each handoff)         |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R4-3   | With the cancel made when a set-write is performed,  | serious   | The cancel acts only in the first cycle of   | model ``amo_lock_pipeline.m``      |
|        | one-beat requests that keep reading a bank hold the  |           | the set-write, before the holder's own       | (own release accepted at the       |
|        | set-write back, a holder that ends in error has its  |           | release can be accepted.                     | decision edge: lock left with no   |
|        | release accepted meanwhile, and its own set-write    |           |                                              | owner)                             |
|        | then cancels it. The slot stays held with no owner   |           |                                              |                                    |
|        | until a core reset.                                  |           |                                              |                                    |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R4-4   | The interface allowed either outcome for any request | moderate  | Interface section 11.3 gives the outcome by  | bench ``contention``, ``random``   |
|        | sent before the holder's response, so a bench could  |           | the edge of the header against the holder's  | and ``handoff``                    |
|        | not catch a grant of a slot that is still held.      |           | last write and its response.                 |                                    |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R4-5   | The RETRY counters were not defined for a refused    | minor     | Counter priority 9, 3, 4, and a line counted | not covered: the bench does not    |
|        | request with one line freed by a queued release and  |           | free does not choose the counter (interface  | compare counters 3 and 4 on such a |
|        | the other held under another tag.                    |           | section 8.3).                                | request                            |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R4-6   | The first RTL of R4-1 took an entry's offset from    | serious   | The offset is taken at the pointer width, so | ECO equivalence check (base block  |
|        | the read pointer one bit wider than the pointer, so  |           | it wraps.                                    | with the written-in change against |
|        | entries past the end of the queue read as not held:  |           |                                              | the new RTL), bench ``handoff``    |
|        | their releases did not free the slot, and their      |           |                                              | (full queue, every position)       |
|        | cancel flags cleared while they waited.              |           |                                              |                                    |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R5-1   | Release 1.3 clocks the 16 register-file macros on    | moderate  | Each register-file port is clocked through   | bench (every run, unchanged),      |
|        | every edge, and the views charge 1.345 pJ per edge   |           | its own clock gate, opened by its enable or  | mutants, run P36 power and macro   |
|        | at each clock pin whatever the enables, 96.9 mW of   |           | the core reset, with scan_en on the test     | clock advance                      |
|        | its 163.1 mW on the workload (run P35).              |           | enable. The old-data write gate opens on     |                                    |
|        |                                                      |           | every read return, a superset of the write   |                                    |
|        |                                                      |           | enable (specification section 13).           |                                    |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R5-2   | The gate cell of the production list drives the      | serious   | A BUFx12f after each gate at the macro pin,  | own clock-slew check, make macro-  |
|        | macro clock pin (27 fF with its wire) at 410 ps of   |           | the gate moved beside it, and the tap aimed  | advance, run P36                   |
|        | slew at SS, 176 ps of delay, and the macros then sit |           | a further 74 ps ahead (specification section |                                    |
|        | 150 to 210 ps behind their aim (first trial tree).   |           | 10.6).                                       |                                    |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R5-3   | With the scan inputs excluded from the functional    | moderate  | Only hops whose launch and capture flops     | sign-off hold in shift at FF, run  |
|        | hold repair, every shift hop gets the 8 ps margin,   |           | share a leaf net get the 8 ps margin; hops   | P36                                |
|        | but hops across leaves lose 9.1 ps or more by the    |           | across leaves keep 20 ps (specification      |                                    |
|        | final block (release 1.3), so they would miss hold   |           | section 11).                                 |                                    |
|        | in shift at FF.                                      |           |                                              |                                    |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R5-4   | The tree stage's reconnections by odb calls leave    | serious   | The split estimates the parasitics again     | trial tree of run P36's flow, run  |
|        | the parasitics stale, and insert_buffer in the split |           | before it inserts buffers.                   | P36                                |
|        | of the upper nets stops the stage with EST-0104, so  |           |                                              |                                    |
|        | no tree is built.                                    |           |                                              |                                    |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R5-5   | The register-to-clock-gate enable paths had no       | minor     | The gated ports are aimed 74 ps earlier, and | sign-off setup at SS, run P36      |
|        | budget: the gate's enable setup (86 ps at SS) and    |           | the worst enable path is reported in run     |                                    |
|        | its clock 74 ps ahead of the macro pin leave about   |           | P36. A copy of the reset near the lanes is   |                                    |
|        | 733 ps, against the 838 ps of the register-to-macro  |           | left for when that path binds.               |                                    |
|        | row of section 11.                                   |           |                                              |                                    |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R6-1   | A stream of 700 two-line CAS at RT 47 ran at 5.11    | serious   | Six old-data lines, and ready contexts       | bench workload (700-request        |
|        | cycles a request. Five old-data lines held 12 cycles |           | picked in turn from the one above the last   | streams at RT 47, 48 and 138, each |
|        | each were too few, so passes waited on them, and the |           | pick (specification sections 6.3 and 7.3).   | response bounded, one stream on    |
|        | lowest-number pick then left higher ready contexts   |           |                                              | slow credits)                      |
|        | waiting up to 3,436 cycles with their locks held,    |           |                                              |                                    |
|        | while later requests on their slots got RETRY.       |           |                                              |                                    |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R6-2   | At 24 contexts, read data tagged with a context from | serious   | Only data of an outstanding read reaches the | bench memory at 24 contexts (make  |
|        | 24 to 31 was counted as stale but also reached the   |           | context table.                               | bench-contexts)                    |
|        | context table, indexed its vectors out of range and  |           |                                              |                                    |
|        | could start a pass and send a DONE with a            |           |                                              |                                    |
|        | transaction id that no request carries.              |           |                                              |                                    |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R6-3   | Header-only requests in every cycle on one lock bank | serious   | A header that is its request's last beat     | bench contention (holder of each   |
|        | kept a grant's set-write waiting until the holder    |           | reads no lock bank, and a waiting set-write  | kind, header-only requests for 25  |
|        | had answered, and a request on the freed slot was    |           | refuses only a lookup of its own set         | to 65 cycles)                      |
|        | then refused.                                        |           | (specification sections 5.3 and 5.4).        |                                    |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R6-4   | The lock pipeline model still refused every lookup   | moderate  | The model spaces the lookups that read the   | make model, outside CI             |
|        | of a bank with a waiting set-write and let lookups   |           | banks and refuses on the slot, and asserts   |                                    |
|        | come in consecutive cycles. With the set-only        |           | that no decision meets a waiting set-write   |                                    |
|        | refusal and no spacing it gives two set-writes       |           | of its slot (specification section 12.3).    |                                    |
|        | pending on one bank, so make model passed on a lock  |           |                                              |                                    |
|        | that the design no longer has.                       |           |                                              |                                    |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R6-5   | With lookups spaced, the refusal by a waiting set-   | minor     | None. It stays as a guard on the decision    | make model (removal gives no       |
|        | write of the same slot can no longer act, yet it     |           | path, and the model asserts that it never    | counterexample), sign-off setup    |
|        | adds an 8:1 select and a 6-bit compare to the one-   |           | acts. Its removal would be a later RTL       |                                    |
|        | cycle decision path.                                 |           | change.                                      |                                    |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R6-6   | Read data under the tag of a read that is queued but | minor     | None in the design. Interface section 11.9   | none, a controller fault           |
|        | not yet accepted on the memory port is taken as that |           | states that a read is outstanding from its   |                                    |
|        | read's data.                                         |           | grant, and a controller returns data only    |                                    |
|        |                                                      |           | for accepted reads.                          |                                    |
+--------+------------------------------------------------------+-----------+----------------------------------------------+------------------------------------+

2 Budgets that held
===================

The review recomputed the die area, the macro fit in the zones, the pin
slots on each edge, the track demand in the middle band, the port budgets, the
single-cycle transports, the paths into and out of the macros, the lock
decision, the context lifetimes at both full rates, the scan chain count and
the macro port use at full rate, and found no fault. Their derivations are
given in the Boehmite-AMO Specification, sections 7, 9, 10 and 11. The static
IR drop was not computed, because the plan fixed no strap pitch, and it is
left to the first IR analysis.
