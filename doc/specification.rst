..
   ------------------------------------------------------------------------------
   specification.rst
   Design specification of the amo block
   ------------------------------------------------------------------------------

===========================
Boehmite-AMO Specification
===========================

1 Overview
==========

Boehmite-AMO is the multi-word remote atomic unit of a fabric-attached memory
controller, which carries four of them, one per pair of DDR5 channels. It
executes a compare-and-swap with per-word enables, or a masked atomic on 64-bit
words (swap, add, signed and unsigned minimum and maximum, AND, OR, XOR), on one
line or two adjacent 64-byte lines. Requests to a line are serialized through a
hashed lock table, and a request that finds its line locked is refused at once
with a retry status and without a memory access.

The block is one flat level, ``amo``, built on ASAP7 with
OpenROAD-flow-scripts. Its main figures are listed in the table below.

==========================================  ==============================================
Item                                        Value
==========================================  ==============================================
core clock ``clk``                          1.111 ns (900 MHz) at SS, 0.63 V, 100 C
APB clock ``pclk``                          10 ns, asynchronous to ``clk``
transaction contexts (NUM_CONTEXTS)         32, legal 24 to 32
SRAM macros                                 24 (16 two-port 64-bit, 8 single-port 28-bit)
request rate                                one single-line masked atomic per 2 cycles, one two-line CAS per 5 cycles
memory round trip covered at full rate      48 cycles at 32 contexts (section 7.1)
instances                                   69,872 standard cells and 24 macros (synthesis of commit 96028b9)
==========================================  ==============================================

Ports, request and response formats, registers and the ordering rules are
given in the Boehmite-AMO Interface. This document describes how the block
meets them.

2 Normal operation
==================

2.1 Masked atomic
-----------------

A request arrives as a header beat followed by one operand beat per line. The
ingress registers each beat at the west edge and checks its byte parity. When
the header is captured (edge 0), the ingress starts a lock lookup, and at edge
1 it allocates a free context and writes the header fields into it. Each
operand beat is written straight from the ingress register into the eight
line-buffer banks, one 64-bit word per lane.

The lock reads the bank of every line of the request at edge 1, registers the
entries at edge 2 and decides at edge 3. A grant marks each line's slot valid
with its tag. The memory port then issues one read per line, tagged with the
context and line number. Read data may return in any order. Each word is
written into its lane's old-data bank, and when all reads and operand
beats of the request have arrived, the scheduler issues one ALU pass per line. A
pass reads the operand and the old word in all eight lanes at once, and each
lane computes its new word. The memory port writes the line back with the byte
enables of the enabled words. When the last write has been accepted, the
release of the request's locks is handed to the lock. Once the lock has
accepted it, the old data goes out as a DONE response, and the context is
freed and its credit returned.

2.2 Compare-and-swap
--------------------

A CAS carries a compare beat and a swap beat per line. Its passes run in two
groups. First, a COMPARE pass per line compares the old words with the compare
words and gives one flag per word. Then, a SWAP pass per line reads the swap
words. The sixteen flags of a two-line CAS are reduced centrally (``amo_commit``)
one cycle after the last flag, and the result gates the writes of both lines.
A CAS that passes writes its swap words and responds DONE. One that fails
writes nothing, releases its locks and responds CAS_FAIL. Both responses carry
the old data and the compare flags of each line.

2.3 Refusals and errors
-----------------------

A request whose line is locked, or whose slot is held by another line, is
refused at edge 3. The refusal is staged at edge 4 and reaches the egress
register at edge 5, so the neighbour takes the RETRY at edge 6. Nothing is
read or written.

A header with a parity error is dropped with its beats and counted, and its
context and credit are returned without a response, because its transaction
id cannot be trusted. An illegal opcode takes no lock and sends no read, and
neither does a header-only request (a header that carries ``fab_rx_last``),
whose beat-count error is known at the header. Both answer ERR_REQUEST. A
beat-count error found after the header comes too late to stop the lookup, so
such a request may take its locks and send its reads, but it writes nothing.

An operand parity error, a wrong beat count or a read error (``mem_rd_err``)
suppresses every ALU pass and write. Once none of its reads is outstanding, the
request releases its locks, and it responds with the error status when the lock
has accepted the release. Section 6.3 gives the status of a request with more
than one error.

3 Units
=======

The units are listed below in the order of the data flow. Each module is in
its own file, and macros, clock gates and synchronizers appear only inside the
wrappers.

=================  ==========================================  =====================================================================
Unit               Module                                      Function
=================  ==========================================  =====================================================================
ingress            ``amo_ingress``                             input registers, parity check, header decode, beat counting, context allocation, operand writes, credit return
context table      ``amo_context``                             NUM_CONTEXTS entries in flops (opcode, lines, address, enables, transaction id, state), free list, scheduler, release queue
lock               ``amo_lock``                                hash, eight lock banks, bank arbitration, check-and-set, in-flight compare, release queues, scrub, clear
memory port        ``amo_mem_port``                            read request queue and register, read data capture, write staging and register, write acceptance
word lane (x8)     ``amo_lane``                                line-buffer bank, old-data bank, ALU pipeline registers, compare flag
ALU                ``amo_alu``                                 one 64-bit word of every opcode
commit             ``amo_commit``                              sixteen-flag reduction, write gating, completion status
response           ``amo_egress``                              abort queue, response staging, abort and completion arbitration, parity, egress registers, credit count
registers          ``amo_regs``                                identification, control, STATUS and 48-bit counters in the ``clk`` domain
APB                ``amo_apb``                                 APB slave and the APB half of the bridge, in the ``pclk`` domain
wrappers           ``amo_sram_lb``, ``amo_sram_od``,            macros, clock gates (``ICGx1_ASAP7_75t_R``) and two-flop synchronizers
                   ``amo_sram_lock``, ``amo_clock_gate``,
                   ``amo_sync``
=================  ==========================================  =====================================================================

4 Memories
==========

The 24 macros are the kit's fake SRAMs, listed in the table below. Their
Liberty views are typical only, so they carry a 10% timing derate, and every
figure in this document that depends on their timing is an estimate.

=============  ======================  =====  ===============  =======================  ================================================
Memory         Macro                   Count  Size (um)        Address                  Contents
=============  ======================  =====  ===============  =======================  ================================================
line buffer    ``fakeregfile_128x64``  8      8.36 x 33.60     {context, line, kind}    operand word (kind 0 operand or compare, 1 swap)
old data       ``fakeregfile_64x64``   8      8.36 x 28.00     {context, line}          old word from memory
lock           ``fakeram7_64x28``      8      14.63 x 6.00     set                      parity, valid, 26-bit tag
=============  ======================  =====  ===============  =======================  ================================================

The macros occupy 2,247 um2 (line buffer), 1,873 um2 (old data) and 702 um2
(lock), 4,822 um2 in all. The line buffer holds 32 contexts x 2 lines x 2
beats, which fills its 128 words, and the old-data bank holds 32 x 2 words. A
context id therefore needs no mapping, and fewer contexts leave words unused.

The two-port macros have a read port and a write port, both clocked by
``clk``. Reads are synchronous, with data valid 218 ps (typical) after the
edge and held until the next read. The setup time is 50 ps. A macro is never
read and written at one address in the same cycle, because the read result
would be undefined. The bench asserts this on all macros, and the design
meets it by construction. A line-buffer word is written only before its
context is scheduled, and an old-data word is written no later than the edge
at which the first ALU pass of its context is registered, one cycle before
the banks are read.

The lock macros are single-port. Each bank does one access per cycle (read or
write), which is why the lock arbitrates its banks (section 5.4).

5 Lock
======

5.1 Hash
--------

A line address A (46 bits) is mapped to a bank, a set and a tag by the folds
below.

::

   f(A)    = A[4:3] ^ A[6:5] ^ ... ^ A[44:43] ^ {1'b0, A[45]}                      (2 bits)
   bank(A) = { A[2:1] ^ f(A), A[0] }                                                (3 bits)
   set(A)  = A[8:3] ^ A[14:9] ^ A[20:15] ^ A[26:21] ^ A[32:27] ^ A[38:33]
             ^ A[44:39] ^ {5'b0, A[45]}                                             (6 bits)
   tag(A)  = A[28:3]                                                                (26 bits)

Adjacent lines differ in A[0], so the two lines of a request always fall in
different banks. A stream of lines at any power-of-two stride from 8 to 2^44
lines spreads over four banks, and sequential lines spread over all eight.
With ``line[2:0]`` as the bank, one request per 4 KiB page would put every
lookup, set-write and release into bank 0. Because the tag is not the whole
line address, it does not identify a line. A valid entry refuses any line that
maps to its slot, and the tag only decides which RETRY counter is raised.

5.2 Entry
---------

An entry is 28 bits, laid out as shown below. An invalid entry, as written by
the clear, a release or a scrub, is all zeros.

=======  ======  ================================================
Bits     Field   Meaning
=======  ======  ================================================
[25:0]   tag     tag(A) of the holder
[26]     valid   slot held
[27]     parity  even parity over [26:0], so the XOR of all 28 bits is 0
=======  ======  ================================================

5.3 Check-and-set
-----------------

A lookup starts while the header is in the ingress register. The banks of its
lines are read at edge 1, their entries are registered at edge 2, and the
decision is registered at edge 3. The request is granted only if, for each of
its lines, the entry is not valid or its slot has a live queued release that
was accepted at edge 1 or earlier (section 5.5), its parity is good, and no earlier grant on the same bank and
set has a set-write that this lookup's read could not see.
The last condition is the in-flight compare. A grant stays in it until its
set-write has been performed, and it is compared with each lookup whose banks
were read before that write. All lines are granted or none.

The decision is fixed at one cycle from the registered bank data, including
the in-flight compare, because a second cycle would let a lookup decide
without seeing the grant made in the cycle before it, and two requests could
then own overlapping lines. The decision path is estimated at 600 to 740 ps at
SS (section 11).

A grant is followed by a set-write of each line (valid with its tag) and is
recorded in the context's held table (bank and set of each line). The
set-write stays in its bank's register until it is performed, and a lookup of
the same bank and set whose read came before the write is refused.

A header with a parity error or an illegal opcode cancels its lookup one
cycle after it starts, and a request that arrives while the link is down
takes no lock. A header that is also its request's last beat
(``fab_rx_last``) is cancelled in the same way and reads no bank at all.
Every other header is followed by at least one more beat, so banks are read
for lookups at most every other cycle and a set-write waits at most one
cycle. A lookup is therefore refused for a set-write only when both are on
the same slot, which the earlier grant holds anyway, and never because its
bank still holds the previous grant's set-write. With lookups spaced, even
that refusal cannot act (section 12.3), and it stays as a guard.

5.4 Bank arbitration
--------------------

Each bank serves one access per cycle, in the priority order below.

========  ===========  ===============================================================
Priority  Access       Note
========  ===========  ===============================================================
1         clear        only after a core reset, all banks together
2         lookup       fixed timing, never waits, none for a header that is its last beat
3         set-write    waits while a lookup uses the bank, one cycle at most
4         release      per-bank queue, drains in cycles free of the above
5         scrub        one pending per slot, cancelled by a grant of that slot
========  ===========  ===============================================================

A granted line costs three accesses of its bank (lookup, set-write, release).
At one single-line request every 2 cycles that is 1.5 accesses per cycle, so
full rate needs the lines spread over at least two banks, which the hash gives
for sequential lines and for power-of-two strides.

5.5 Release
-----------

A request releases its locks after its last write has been accepted, or when
its CAS_FAIL or error response is decided. The context unit queues the release
in the order of the responses and offers the head to the lock from a
register. The release request names the context, and the lock looks up the
held table and queues an invalid write for each held slot in that bank's
release queue (four entries a bank). A refused (RETRY) request holds no lock
and has no release.

The response of a lock holder leaves only after the lock has accepted the
release of all its locks, so the lock has the release in hand before the
neighbour sees the response. The queued invalid write is performed in a later
cycle free of clears, lookups and set-writes, and until then the entry still
reads valid. A lookup therefore compares each of its lines with the live
releases queued in that line's bank. A slot with a live queued release counts
as free, whether or not its invalid write has been performed, so a request sent
at once after the holder's response is granted.

An entry of a release queue is held from the edge at which its release is
accepted until the edge at which it leaves the queue, and the queue's read
pointer and count tell which entries are held. A held entry is live unless a
grant of its slot has cancelled it. The comparison is made in the read cycle,
between edges 1 and 2 of the lookup, from registers only: the read pointers,
counts, entries and cancel flags of the queues and the lookup's own bank and
set. Its result is registered with the bank data at edge 2, one flag per
line, so the decision at edge 3 adds only one gate to the check-and-set. A
release accepted at edge 1 of the lookup or earlier frees the slot for it. A
release accepted at edge 2 or 3 is not seen, and the lookup is refused as
before. No such request can follow a response, because the holder's response
enters the egress register at least one edge after its release is accepted,
and the next header is captured after that.

When a grant takes a slot whose release is still queued, that queued invalid
write must not be performed after the new set-write, or it would erase the new
holder's lock. In the first cycle of a set-write, which is the cycle after the
grant, every held entry of the same bank and set is therefore cancelled. A
cancelled entry matches no later lookup, since the slot now belongs to the new
holder. It stays in the queue in its place and leaves it in its turn without a
bank access, so it still counts towards a full queue. It waits for a cycle
free of clears, lookups and set-writes like any release. An invalid write of
the slot that is performed before the cancel, at the grant's edge at the
latest, comes before the set-write as well, because a bank's release queue
does not drain while its set-write waits, so it cannot erase the new entry.

The cancel must never hit the release of the set-write's own holder. That
release is accepted two or more cycles after the decision, because the context
unit offers it only once the decision is registered, so it is not yet in the
queue in the first cycle of the set-write. A set-write waits at most one cycle
for its bank (section 5.3), so it is performed before its holder's release
can reach the queue, and that release then clears the entry in its turn.
Each slot therefore has at most one live queued release, that of its last
holder.

The table below gives the outcome of a lookup of a slot whose entry is valid
when its bank is read, for each case in which it meets a release of that slot.
Edges are those of the lookup (section 6.1).

================================================  ==================================================
Case                                              Outcome
================================================  ==================================================
release accepted at edge 1 or earlier, invalid    the slot is free; the first cycle of the grant's
write still queued at edge 3                      set-write cancels the queued write
release accepted at edge 1 or earlier, invalid    the slot is free; nothing is left to cancel
write performed at edge 2 or 3
invalid write and lookup in one cycle             never occurs: the lookup has the bank, and the
                                                  invalid write waits
release accepted at edge 2 or later               RETRY (counter 3 or 4)
queued release already cancelled by another       RETRY (counter 3 or 4): the slot belongs to that
grant                                             grant
release queued, but another grant of the slot     RETRY by the in-flight compare (counter 4); that
has a set-write that the read could not see       grant's set-write has cancelled the queued write
release of the same set in another bank           no effect: each line is compared only with the
                                                  queue of its own bank
two-line request, one line's slot released, the   granted; both set-writes are made, and the one
other free                                        over the released slot cancels its queued write
two-line request, one line's slot released, the   RETRY; nothing is written, and the queued release
other held                                        stays live
entry with bad parity                             RETRY for parity (counter 9) even with a queued
                                                  release; the release is performed, and a scrub is
                                                  scheduled if no live context holds the slot
scrub of the slot pending                         RETRY for parity if the entry read has bad parity;
                                                  if a release or the scrub wrote it invalid before
                                                  the read, granted, and the grant cancels the scrub
================================================  ==================================================

A line counted free does not choose the RETRY counter. A refused lookup
raises counter 9 if a line has bad parity, else counter 3 if a line that is
not counted free holds an equal tag, else counter 4.

A scrub is scheduled only for an entry read with bad parity, and a released
context no longer counts as a live holder, so a scrub and a queued release of
one slot can both be pending. Both write the entry invalid and the release
queue goes first. A grant of the slot cancels both, and whether the scrub is
written, and counted in counter 11, then depends on whether the grant comes
before it.

Three ways of giving the lookup the accepted release were weighed. Invalid
writes could take the bank ahead of lookups, but a lookup would then have to
wait, which breaks the fixed lookup timing on which the in-flight compare and
the abort at edge 5 rest. The compare could be made at the decision, against
the queue in the decision cycle, but that puts a bank select and a 6-bit
compare on the check-and-set path and misses an invalid write performed at
edge 2 unless a record of it is kept. The compare in the read cycle, with the
cancel in the first cycle of the set-write, keeps the decision one gate longer
and needs a cancel flag for each queue entry, a flag for each line of the
lookup and a record of each bank's set-write register from the cycle before.
It was chosen as the smallest change that keeps the lookup timing. The lock
unit synthesized alone grows from 8,515 to 9,320 cells, 42 of them registers,
and from 1,850 to 1,977 um2 with its macros. Because
every input of the new logic is a register, the change can also be written
into a routed block without touching the timing of the lock's existing paths
beyond the one gate. A compare that also took the release accepted in the read
cycle, or a cancel at the edge at which the set-write is performed, would need
the lock's internal decodes of the release and of the bank arbitration as
inputs, and the latter would also need the lock to hold back a release while
its own set-write waits.

The context is freed only after the lock has accepted the release, because the
release reads the context's held table, which a new request in that context
would overwrite.

5.6 Parity and scrub
--------------------

A lookup that reads an entry with bad parity is refused and counted. If no
live context holds a line in that bank and set, a scrub (an invalid write) of
the slot is scheduled at the lowest bank priority. Without the scrub, an upset
that sets the valid bit of an idle entry would refuse 1 in 512 of all lines
until the next core reset, because no release ever rewrites an entry that
nobody owns. A grant of the slot cancels its pending scrub, so a scrub never
clears the entry of a newer holder.

5.7 Clear
---------

After each core reset the lock writes all 64 sets of every bank to zero, one
set per cycle in all eight banks, which takes 64 cycles. STATUS[1] reports the
clear done, and ``fab_link_up`` waits for it.

6 Pipeline
==========

6.1 Single-line masked atomic
-----------------------------

The timeline of a single-line masked atomic without contention is given in
the table below. Edges are counted from the capture of the header in the
ingress register. RT is the memory round trip from the acceptance of the read
to the transfer of its data, 47 cycles in the workload. A transport across
the die takes one cycle between registers at its two ends. The events at the
ports and the release are measured in simulation of commit 96028b9 (a lone ADD
with ready high on every channel), and the internal edges follow from the
pipeline registers.

=======  ========  ==========================================================================
Edge     RT = 47   Event
=======  ========  ==========================================================================
0        0         header in the ingress register
1        1         operand in the ingress register, context allocated, lock banks read
2        2         lock data registered, operand written to the line-buffer banks
3        3         check-and-set decided and registered
4        4         read request in the memory-port output register (east), abort staged
5        5         read request accepted, abort in the egress register
5+RT     52        read data in the memory-port input register (D)
6+RT     53        old data written to the old-data banks, ALU command registered
7+RT     54        line-buffer and old-data banks read
8+RT     55        ALU result registered in each lane
9+RT     56        write request in the output register (east), old data staged for the egress (west)
10+RT    57        write accepted (W)
11+RT    58        release request registered
12+RT    59        release accepted by the lock
13+RT    60        response beat in the egress register
14+RT    61        context freed, credit registered
=======  ========  ==========================================================================

The scheduler picks the context straight from its last read return, so the
ALU command is registered at the edge at which the old data is written. The
write acceptance reaches the release request register one edge later, and the
lock accepts the release at the next edge.

The ALU takes the old word from the old-data bank once per line and sends it
both east with the write and west to the egress staging.

6.2 Two-line CAS
----------------

The timeline of a two-line CAS that passes, without contention, is given
below, measured in the same simulation. Its four operand beats arrive at edges
1 to 4. The address of line 1 is incremented in a cycle of its own, so the
second read request enters the output register one cycle after the first has
been accepted.

=======  ========  ==========================================================================
Edge     RT = 47   Event
=======  ========  ==========================================================================
3        3         both lines granted
5, 7     5, 7      reads of line 0 and line 1 accepted
7+RT     54        line 1 data in the input register, all reads returned
8+RT     55        COMPARE line 0 registered (old data of line 1 written at the same edge)
9+RT     56        COMPARE line 1
10+RT    57        SWAP line 0, flags of line 0 registered
11+RT    58        SWAP line 1, flags of line 1 registered
12+RT    59        reduction registered (``amo_commit``)
13+RT    60        write of line 0 in the output register, gated by the reduction
14+RT    61        write of line 1 in the output register, line 0 accepted
15+RT    62        line 1 accepted (W)
17+RT    64        release accepted by the lock
18+RT    65        first response beat, line 0 (line 1 at 66)
20+RT    67        context freed, credit registered
=======  ========  ==========================================================================

A two-line masked atomic follows the same read timing and has its writes
accepted at edges 59 and 60, its release accepted at 62, its response beats at
63 and 64 and its credit at 65.

6.3 Scheduler
-------------

A context becomes ready when it is granted, all its beats have arrived, no
read of it is outstanding, and it has not been scheduled. The scheduler
registers one ALU pass per cycle, broadcast to all eight lanes, in the order
given below. Ready contexts are picked in turn by context number, starting
above the last pick, so a ready context waits for at most NUM_CONTEXTS - 1
other picks. When no context is ready, a context whose last read returns in
that cycle is picked straight from the return. A pick waits while the staging
that its passes will fill has no room (section 7.3), and a lowest-number pick
would then let low contexts, freed and reallocated first, hold back a ready
higher one for as long as a stream lasts. Because the passes wait for all reads and operand beats,
no line of a request is written before a read of the other line could still
fail.

=======  ========================================================  ===================================================
Opcode   Passes in order                                           Banks read per pass
=======  ========================================================  ===================================================
masked   OPERAND line 0, OPERAND line 1                            line buffer {ctx, line, 0}, old data {ctx, line}
CAS      COMPARE line 0, COMPARE line 1, SWAP line 0, SWAP line 1  COMPARE as OPERAND, SWAP line buffer {ctx, line, 1}
=======  ========================================================  ===================================================

A request with an operand parity error, a wrong beat count or a read error gets
no pass. Once no read of it is outstanding, it releases its locks, and it
responds with its error when the lock has accepted the release. The status is
ERR_REQUEST if the request has an opcode or beat-count error, else ERR_PARITY
if it has an operand parity error, else ERR_MEMORY. A context is freed only
when its response has been sent (or its header was dropped), its last beat has
arrived, no read of it is outstanding, and the lock has accepted its release.
Freeing a context with a read outstanding would hand that read's late data to
the context's next user.

6.4 Egress
----------

Responses are staged at the west edge in completion order. A RETRY goes ahead
of a waiting completion, because the abort latency is part of the interface,
but at most one RETRY is sent while a completion waits, so that completions
are not starved when egress credits are scarce. The choice is made only
between responses, and the two beats of a response leave in consecutive
cycles. A completion of a lock holder is sent only after the lock has accepted
its release (section 5.5). RETRY responses wait in an abort queue with room
for every context (section 7.3).

7 Context lifetime and throughput
=================================

7.1 Context budget
------------------

A credit registered at edge c is taken by the neighbour at edge c+1, and the
header that uses it can be captured at edge c+2. With NUM_CONTEXTS contexts
and one request every 2 cycles, a context is reused every 2 x NUM_CONTEXTS
cycles, so its credit must be registered no later than edge
2 x NUM_CONTEXTS - 2. For 32 contexts that is edge 62. The single-line masked
atomic registers its credit at edge RT + 14 (section 6.1), so the round trip
covered at full rate is

::

   RT + 14 <= 2 x NUM_CONTEXTS - 2        =>        RT <= 2 x NUM_CONTEXTS - 16

which is 48 cycles at 32 contexts and 32 at 24. With the 47-cycle round trip
the credit is registered at edge 61 of the 62 allowed, one cycle inside the
limit. Counted from the edge at which the read request appears in its output
register (edge 4), the covered round trip is one cycle longer, 49 cycles at 32
contexts. Each context removed shortens the covered round trip by 2 cycles.

A two-line CAS every 5 cycles reuses a context every 5 x NUM_CONTEXTS cycles,
so its credit must be registered by edge 5 x NUM_CONTEXTS - 2. It registers
its credit at edge RT + 20 (edge 67 with RT = 47), so the CAS rate holds for a
round trip of up to

::

   RT + 20 <= 5 x NUM_CONTEXTS - 2        =>        RT <= 5 x NUM_CONTEXTS - 22

which is 138 cycles at 32 contexts and 98 at 24. The single-line rate is the
binding one.

NUM_CONTEXTS stays at 32. The throughput goals at a 47-cycle round trip need
it, because 24 contexts cover only 32 cycles at full rate. The block size does
not decide the choice, since every value from 24 to 32 gives more than 50,000
instances.

The Boehmite-AMO Requirements (opening paragraph) estimate the block at about
50,000 instances. Synthesis at NUM_CONTEXTS 32 gives 69,872 standard cells,
16,325 of them flops against the 12,600 of the Boehmite-AMO Architecture Plan
(section 10). Most of the extra flops are the 32-entry read-request queue,
the write staging and the egress old-data lines (section 7.3), which the rates
above need. The planned size is therefore 69,872 standard cells at synthesis,
and about 88,000 in the routed block once scan, the clock tree, hold repair,
taps and port buffers are added (87,723 in runs P26 and P27), plus the 24 macros.

The bench measures both intervals in the workload run over streams of 700
requests, timed between requests 80 and 620 so that neither the start nor
the drain enters the figure, at RT 47, at RT 48 and at the top of each
covered round trip (48 for the masked rate and 138 for the CAS rate at 32
contexts), and fails when a request is refused or answered later than its
uncontended latency plus NUM_CONTEXTS request intervals. It prints the worst
intervals as ``FIGURE masked_interval_cycles`` and ``FIGURE
cas2_interval_cycles``. At commit 21956b0 it reports 2.000 cycles per
single-line masked atomic, for sequential lines and for a 4 KiB stride, and
5.000 cycles per two-line CAS, each response at its uncontended latency
(61 and 62 cycles for the masked streams, 66, 67 and 157 for the CAS
streams).

7.2 Resources at full rate
--------------------------

At full rate the fabric port itself sets the interval. A single-line masked
atomic is 2 beats (one every 2 cycles), and a two-line CAS is 5 beats (one
every 5 cycles). The table below gives the use of each shared resource per
cycle at both rates, and none exceeds one access per cycle.

==================================  ==========================  ==========================
Resource (accesses per cycle)       masked, 1 line, every 2     CAS, 2 lines, every 5
==================================  ==========================  ==========================
ingress beats                       1.0                         1.0
lock, all banks                     1.5                         1.2
lock, busiest bank                  0.75 (two banks or more)    0.6 (one line per bank)
memory read requests                0.5                         0.4
memory read data                    0.5                         0.4
memory writes                       0.5                         0.4
line-buffer write port              0.5                         0.8
line-buffer read port               0.5                         0.8
old-data write port                 0.5                         0.4
old-data read port                  0.5                         0.4
ALU passes                          0.5                         0.8
egress beats                        0.5                         0.4
contexts in use (RT = 47)           31.5 of 32                  13.8 of 32
==================================  ==========================  ==========================

The contexts in use are the credit round trip (c + 2 cycles) divided by the
request interval, 63 / 2 and 69 / 5.

7.3 Staging
-----------

Every queue between the units is sized so that full rate never waits on it.
The scheduler reserves the write place, the old-data line and the response
entry that a pass will fill when it picks the pass, and a pass waits until
all of them have room. The sizes are listed in the table below. The peak use
of the write staging is from the bench workload run of commit 96028b9.

An old-data line is reserved by the pass that fills it and returned when its
response beat leaves the egress. Measured from the reserving pass to the
first cycle in which the line can be reserved again, it is held 9 cycles for
a single-line masked atomic, 10 for each line of a two-line masked atomic and
12 for each line of a two-line CAS (simulation of commit 79b617e with RT = 47,
no contention). The lines needed at a request rate are the lines per request
times the holding time divided by the request interval:

=================================  ========  =========  ============
Request at its fabric beat rate    Interval  Lines      Lines needed
=================================  ========  =========  ============
single-line masked atomic          2         1 x 9      4.5
two-line masked atomic             3         2 x 10     6.7
two-line CAS                       5         2 x 12     4.8
=================================  ========  =========  ============

Six lines cover both full rates, with 1.5 lines to spare at the masked rate
and 1.2 at the CAS rate. With five, a stream of 700 two-line CAS ran at 5.38 to
5.50 cycles per request at round trips of 20 to 138 cycles. A two-line masked
atomic at the rate of its three beats would need 6.7 lines and runs at one
per 3.3 cycles with six. The requirements give no rate for it, and a seventh
line would take the first utilization of the frozen outline past 52%
(section 10.1).

==============================  ====================  =================================================================
Queue                           Entries               Reason
==============================  ====================  =================================================================
read requests (memory port)     32                    one per context, so a grant never waits on ``mem_rd_req_ready``
write staging (memory port)     3 + output register   all reserved at the peak of the masked rate, and 2 entries drop that rate to one request per 2.33 cycles
old-data lines (egress)         6                     4.8 needed at the full two-line CAS rate, 4.5 at the masked rate
response descriptors (egress)   8                     completions waiting for a credit
aborts (egress)                 32                    one per context
releases (context unit)         8                     in response order, one per response descriptor
releases (lock, per bank)       4                     invalid writes waiting for a free bank cycle
==============================  ====================  =================================================================

``mem_rd_ready`` comes from a flop and is low only during a core reset. Read
data never has to wait, because the old-data bank of every lane has a write
port of its own, and every beat goes from the input register straight into
the banks. So the unit never lowers ready to stop a transfer, and no skid
buffer is built behind it. Beats in flight when a core reset begins are lost
with the state they belong to.

8 Clocks and resets
===================

8.1 Clocks and crossings
------------------------

``clk`` (1.111 ns) clocks every core register, including the counters.
``pclk`` (10 ns) clocks only the APB slave and the APB half of the bridge. The
clocks are asynchronous, and the signals that cross are listed in the table
below.

=======================  ===========  ===========================================================
Signal                   Direction    Crossing
=======================  ===========  ===========================================================
bridge request           pclk->clk    level, two-flop synchronizer
address, write, data     pclk->clk    held stable while the request is high, sampled only after the synchronized request
bridge acknowledge       clk->pclk    level, two-flop synchronizer
read data, error         clk->pclk    held stable while the acknowledge is high
core active              clk->pclk    level, two-flop synchronizer, low while the core is in reset
``rst_n``                async->clk   two-flop synchronizer, output is the core reset
``presetn``              async->pclk  two-flop synchronizer, output is the APB reset
=======================  ===========  ===========================================================

The bridge is four-phase. The APB half registers the access and raises the
request, the core performs the access in one cycle and raises the
acknowledge, the APB half completes the access and lowers the request, and the
core lowers the acknowledge. The core holds an access back for one cycle while
a counter carry is pending, so that a counter is never read between the
increments of its two halves. An access takes about 6 ``pclk`` cycles, and the
interface bound is 16. Writes to read-only registers are ignored and complete
without an error.

8.2 Resets
----------

The RTL has no asynchronous reset, because no ASAP7 scan flop has one. Each
reset input passes a two-flop synchronizer clocked in its own domain, and the
output is that domain's synchronous reset (``reset``, active high). A reset
therefore needs its clock running for its whole minimum length. Every clock
gate's enable includes its domain's reset, so that gated registers reset too.

A core reset alone clears every context, lock entry, credit count and counter,
and idles every core port (values in the Boehmite-AMO Interface, section 9.1).
A request pending on ``mem_wr`` is withdrawn, which is why a writing request
responds only after its write is accepted. When the reset ends,
``mem_rd_ready`` rises at once, so reads issued before the reset return and
are dropped as stale, while the lock is cleared and ``fab_link_up`` stays low
for DRAIN_CYCLES (512) cycles. A context is reused only after the link rises,
so no stale read can be taken for a new request's data. The link then returns
NUM_CONTEXTS credits, and the neighbour, which dropped its request credits
while the link was down, returns its response credits.

An APB reset alone leaves the core running. The APB half lowers its request
and drives ``apb_pready`` and ``apb_pslverr`` low. The core lowers its
acknowledge when it sees the request fall, and an access already seen by the
core is performed once with its held address and data, which the reset does
not clear while the request is high. Because ``presetn`` passes a two-flop
synchronizer, an access already in its access phase when ``presetn`` falls can
still raise its request and is then performed once. The APB half's view of
the acknowledge restarts as busy, so its first access after the reset waits
until it has seen the acknowledge low.

After a core reset the core performs no request raised before the reset. Its
core active output stays low until it has seen the bridge request low, and
the APB half ends an access that finds core active low with ``apb_pslverr``.
The request synchronizer in the core has no reset, so it shows the true
request level during and right after the reset.

Neither rule depends on a handshake finishing inside the reset, so the bridge
itself needs little of the minimum lengths, as listed in the table below. The
minimums keep a wide margin over these figures. Both clocks must run during
either reset, and the two resets may overlap in any way.

===========  ==============  =================  ==================================================================
Reset        Minimum low     Bridge needs       Reason
===========  ==============  =================  ==================================================================
``rst_n``    64 ``clk``      about 35 ``clk``   core active low long enough to pass the APB half's synchronizer
``presetn``  8 ``pclk``      about 2 ``pclk``   the reset through its own synchronizer
===========  ==============  =================  ==================================================================

9 Modes and scan
================

The block has two modes, listed below. Sign-off holds ``scan_en`` by case
analysis in each mode.

=======  ===========  ===============  ===========  =====================================
Mode     ``scan_en``  ``clk`` period   ``pclk``     Port budgets
=======  ===========  ===============  ===========  =====================================
func     0            1.111 ns         10 ns        section 11, scan ports at half of 1.111 ns
shift    1            10 ns            10 ns        every port at half of the 10 ns period
=======  ===========  ===============  ===========  =====================================

Scan is full scan with ``SDFH`` flops, at most 400 flops per chain and one
clock domain per chain. Chain ends are kept away from the first stage of a
synchronizer. The ASAP7 scan flops have only an inverted output, so the chains
invert, and the scan shift test accounts for it. Clock gates are
``ICGx1_ASAP7_75t_R`` cells behind ``amo_clock_gate``, with ``scan_en`` on the
test enable, and they gate the context entries, the lane pipeline registers
and the counters. The flow repairs hold with ``scan_en`` left free, so that
shift paths are repaired as well as functional ones.

The chain count follows from the flop count, one set of chains per domain.

::

   chains = ceil(clk flops / 400) + ceil(pclk flops / 400)

The synthesis of commit 96028b9 has 16,325 flops, 77 of them in the ``pclk``
domain and 16,248 in the ``clk`` domain, which need 41 + 1 chains. SCAN_CHAINS
is 44. Chain 0 holds the ``pclk`` flops, and chains 1 to 43 hold the ``clk``
flops, about 378 each, with room for about 950 more flops (6%) before a chain
passes 400.

Chains are stitched by placement and ordered again once the tree is built.
Each chain keeps its flops and its first and last flop, visits the flops of one
clock leaf in a row, so that few shift paths cross leaves and need hold
buffers, and goes on to the nearest flop of the leaf in hand or of the nearest
leaf group. A hop over 20 um is then taken out where reversing the stretch up
to another hop shortens the chain and adds no hop across leaves. Scan wire
was 72 mm in run P24, with the leaf groups in the order in which the chain
first met them, and one 80 um hop loaded the inverted output of a fabric
output register.

The flow times ``scan_en``, which reaches every scan flop, against half the
shift period (5,000 ps) and not against the functional period, because it
changes only between shift and capture, never within a functional cycle.

10 Floorplan
============

The outline and the zones below are set by the floorplan step from the
synthesis of commit 96028b9. Densities, track use and slot use are estimates
until the placement of that run is reported.

10.1 Outline
------------

The synthesized area is given in the table below. The die is sized with every
flop counted at the size of its scan twin, because the scan swap after the
floorplan would otherwise push the first utilization above its target.

=======================================  ============  ============
Item                                     Count         Area (um2)
=======================================  ============  ============
flops                                    16,325
other standard cells                     53,547
standard cells, as synthesized           69,872        9,795
standard cells, flops as scan flops      69,872        10,985
macros                                   24            4,822
total for the outline                                  15,807
=======================================  ============  ============

At 50% utilization the core is 225.1 x 140.4 um. With a 2.16 um margin on every
side the die is 229.4 x 144.7 um (aspect 1.59), with the long side east-west.
The outline was fixed at RTL freeze, and the die area goal (33,200 um2) keeps
it for later RTL as long as the first utilization is within 2 points of 50%,
the window of the floorplan check. The RTL of release 1.4, with the lock
change of section 5.5 and the macro clock gates of section 13, sizes to
11,147 um2 of scan-sized cells and 50.5% of that core. The sixth old-data
line of section 7.3 adds about 540 flops. Seven lines gave 11,701 um2 and
52.3% (52.05% in the first floorplan), where a new outline at 50% would be
34,560 um2, over the goal.

10.2 Zones
----------

The floorplan follows the data flow from west to east, in the zones listed
below.

============  ==========  ==============================================================================
Zone          Width (um)  Contents
============  ==========  ==============================================================================
west ports    29.32       fabric input and output registers, parity, credit logic, abort queue, egress staging
control       44.55       ingress decode, context table, lock with its eight banks as a 2 x 4 array in the middle band, APB and registers under the north pins
word lanes    120.00      eight lane columns at a 15 um pitch
east ports    31.20       read request queue and register, read data register, write staging and register
============  ==========  ==============================================================================

The port zones are sized from their register counts at 55% density before
repair, with 4,436 flops in the west zone and 4,725 in the east zone. The
control zone takes what is left, and it must hold at least the lock array
with its halos.

10.3 Macros
-----------

Each lane column holds its line-buffer macro flush with the north edge and its
old-data macro flush with the south edge, with the lane's ALU between them. The
15 um pitch leaves a 6.6 um channel beside each 8.36 um macro, and the macro's
pin side faces that channel. The middle band between the macro rows is 140.4 -
33.6 - 28.0 = 78.8 um high. The eight lock banks (14.63 x 6.0 um) form a 2 x 4
array of 29.3 x 24 um in the control zone's middle band, next to the context
table. Macros block M1 to M4 over their area. The channel between the two lock
columns carries the banks' pin wires only, and its row segments are removed
after the tap cells are placed, with those of the halo bands above and below
the array. In run P25 a lock register placed in the 2.2 um of row left there
got a clock branch routed round the banks, with 67.2 ps of clock slew at TT.
No M5 strap crosses that width, so the segments' rails reach the grid along
M1 only, and in run P36 a clock buffer in the band below the array saw 37 mV
of VSS drop.

The east-west buses (operands east, read data west, write data east, old data
west) carry about 1,000 wires at any cut. They run on M4 and M6 in the middle
band (1,641 M4 and 1,231 M6 tracks) and on M6 over the macros (962 tracks),
about 3,830 tracks in all, so they use about 26% before the power stripes take
their share.

10.4 Pins
---------

The pins are placed on the sides listed below, in bit order matching their
registers.

============  ===========================================  ======  ================================
Edge          Ports                                        Pins    Layers and slots
============  ===========================================  ======  ================================
west          fabric ingress (580) and egress (643)        1,223   M4 and M6, 5,276 slots (23%)
east          memory read request, read data, write        1,199   M4 and M6, 5,276 slots (23%)
north, west   APB (81), scan (2 x 44 + 1), resets, pclk    173     vertical layers
north centre  ``clk``                                      1       vertical layers
============  ===========================================  ======  ================================

The slots are 144.7 um of edge at the M4 pitch of 48 nm (3,015) and the M6
pitch of 64 nm (2,261).

10.5 Power grid
---------------

The grid uses M1 and M2 rails under the standard-cell rows, M5 and M6
stripes, and M8 and M9 straps, which are also the connection to the parent.
Each macro's M4 power pins are joined by a macro grid to the stripes above.
Signals route on M2 to M7. The static IR drop must stay within 3% per rail,
with 2 mW per line-buffer or old-data macro and 0.5 mW per lock macro (36 mW
of macros in all), and the logic power taken from the workload run's
activity. The stripe and strap pitches are set from the first IR analysis
and are listed in the table below. Each pitch holds one VDD and one VSS
stripe.

=====  ============  =========  ================================================
Layer  Width (um)    Pitch      Connection
=====  ============  =========  ================================================
M1/M2  0.018         0.54       rails under the rows
M5     0.216         5.4        joined to the rails, and every 2.16 um over a
                                 macro, joined to its M4 pins
M6     0.16          10.8       joined to M5
M8     1.5           5.4        joined to M5 by via stacks of seven cut rows
M9     1.5           5.4        block supply pins, joined to M8
=====  ============  =========  ================================================

A stack from M5 to M8 under a full 1.5 um strap would leave M6 landing pads
1.46 um tall, over the 640 nm maximum width of M6, so each stack keeps seven
rows of cuts (pads of 500 and 522 nm).

The core grid stops at a halo of 1.08 um around each macro, and a rail that
lies on that edge gets no vias. The standard-cell rows therefore end one row
further out, 1.35 um from the macro. With the rows at 1.08 um, the VSS rail
below the lock array was fed only at its ends, 48.6 um apart, and run P37
read 4.08% of VSS drop there and 3.59% of VDD drop on the rail above the
array. Run P38, with the rows at 1.35 um, read 1.62% and 1.95%.

10.6 Clock tree
---------------

The ``clk`` tree starts at the north-centre pin. Port registers must see the
clock within 55 ps of the mean arrival, because the port budgets are counted
from it.

Macro inputs need 50 ps of hold at every corner (55 ps with the 10% derate),
plus 8 ps of hold uncertainty. The shortest path from a register into a macro
is estimated at about 30 ps at FF, so without help about 1,550 macro input
pins (the write masks are tied) would fail hold by about 33 ps and need
thousands of hold buffers. Instead the
macro clock pins are clocked ahead of the registers that drive them. The
advance is sized at FF, where hold binds and a buffer delay shrinks to about
60% of its SS value. It must be at least 60 ps at FF, which leaves about 27 ps
of hold slack. An advance built as 70 ps at SS would shrink to about 40 ps at
FF and leave about 7 ps. The paths into the macros are checked for setup with
the advance (section 11).

Every pin of the clock trees, from the clock pin through buffers, clock gates
and leaves to the register and macro clock pins, must see at most 100 ps of
transition at every corner and in both modes. The SDC of each mode sets it
with ``set_max_transition -clock_path``. A tenth of the 1,111 ps period is
111 ps, and the limit keeps 11 ps of that for the error of the placement
estimate with which the tree is built. Release 1.3 had no such limit, and 107
of its tree pins read over 100 ps at SS (run P35), 96 of them the leaf inputs
on the upper nets of the egress line trees. The tree builder does not hold its
nets to this limit, so the steps below do, and the own clock-slew check reads
every tree pin of the final layout.

The tree is built in ten steps, each a script of the flow.

1. The SRAM clock sinks are taken off the clock net, so that the tree builder
   balances registers and clock gates only. A register-file port behind its
   own clock gate (section 13) is reached through that gate, whose clock
   input is then the sink.
2. The tree builder makes an H-tree for the free registers and one for the
   clock gates, with sub-trees below each gate, from ``BUFx12f`` and
   ``BUFx24`` cells with a buffer at least every 30 um. Its clock wires are
   estimated on M5, the lowest clock layer with a resistance near that of the
   routed tree.
3. A ``BUFx12f`` at the ``clk`` pin takes the wire to the root buffers. The
   port's driver, a ``BUFx2`` in the SDC, read 123.5 ps on that wire at SS in
   release 1.3. A ``BUFx24`` at the centre of the root's loads then takes
   them over, so that the wire from the pin carries one input. The macro feeds
   of step 9 hang on the first tree net, and in run P40, without this buffer,
   the first tree buffer and 16 feeds about 55 um from the pin read up to
   159.5 ps at SS.
4. A leaf buffer that stands more than 15 um from the centre of its registers
   is set on that centre, or on its nearest register where the centre lies on
   a macro keep-out. The tree builder places a leaf at the centre of its
   cluster, and where that falls on a macro the legalizer takes the buffer to
   the nearest free row, which can be on the far side. In run P24 the leaves of
   lane 1's result registers stood 53 um away, across the old-data macros, and
   the far registers saw 61.4 ps of clock slew at TT against the 60 ps limit.
5. An upper net that drives eight or more leaf buffers over more than 40 um
   keeps its driver, and its leaves are shared out, at most five to a group,
   among new ``BUFx24`` cells at the centres of their groups. The egress line
   trees' upper nets drive 14 leaves over about 150 um of wire from one end,
   and their far leaves read up to 204.8 ps at TT in release 1.3, with 12 ps
   at the driver, because the wire's resistance sits ahead of the whole load.
6. Where a tree net's farthest load is more than 70 um from its driver, its
   loads beyond 40 um are grouped by place, at most 40 um apart, and each
   group is moved to a ``BUFx24`` of its own, which stands halfway between the
   driver of the long net's input and its group and so splits the wire evenly.
   The far loads keep their number of tree stages: each buffer is fed by a copy
   of the driver of the long net's input, placed beside that driver and fed
   from the same net, so the wire to the buffer loads the copy alone and the
   upper net keeps its loads and its reach. Where that driver is no tree
   buffer, the buffer hangs on the long net's input itself, and a net driven
   by a clock gate or by the root hub takes the buffer in series. Such wires read up to
   124.4 ps at SS once routed where the placement estimate had read 60 ps (run
   P40), so the rule is drawn on distance rather than on the estimate.
7. Each leaf buffer and each clock gate is moved, as a whole, onto the tree
   net whose latency at its place brings its registers to the mean arrival.
   A net takes at most one moved unit, so that no upper net of the tree
   gathers the extra wire of many moves, and a leaf buffer is never moved onto
   a net that clocks registers itself, which would chain leaves one below the
   other. The target net's driver must lie within 60 um of the unit, because a
   tap pin near the unit can end a long wire whose far end sees a slow edge.
   A register still more than 35 ps from the mean is then moved to a nearby
   leaf of the same gate whose registers sit at the mean. A register that the
   tree builder left on an upper net (one that drives four or more tree
   cells) is moved to a leaf within 40 um, because the upper net's long wire
   gives its clock pin a slow edge.
8. The west edge is the far end of the free tree, and its leaves stay 25 to
   65 ps after the mean arrival. The fabric inputs count from the mean, so a
   late capture register needs that much more hold delay at FF, which costs
   about twice as much setup at SS. Groups of up to four such leaves within
   30 um are therefore fed by a ``BUFx24`` of their own from an earlier tap
   within 60 um, aimed 5 ps ahead of the mean.
9. Each macro is fed by a ``BUFx12f`` beside a tap of the free tree that is
   ahead of every clock gate, and a lock bank gets a ``BUFx24`` at its clock
   pin. A feed longer than 50 um gets a ``BUFx12f`` halfway, because its wire
   sets the slew at its end (122.5 ps at SS in release 1.3). A gated port's
   clock gate stands at the macro pin with a ``BUFx12f`` after it, since the
   gate cell of the production list drove the 25 fF pin with over 400 ps of
   slew at SS in the first trial tree of release 1.4, and the feed drives the
   two gates of a macro directly. The taps are chosen 155 ps ahead of the mean
   arrival at SS, 40 ps more for a gated macro, so that every macro starts
   early. Each of five passes then adds a ``BUFx4`` trim at the macro where it
   is over 12 ps early against the aim of 135 ps, takes one away where it is
   late, and in the first three passes moves a late feed without a trim to an
   earlier tap. Moving the
   feeds alone did not converge, because every move loads the taps of other
   feeds. The long wire to the macro loads the feed alone and slows no other
   branch.
10. Each scan chain keeps its flops and its ends and visits the flops of one
   leaf in a row. The next leaf is the nearest, with 1 um added for each
   picosecond by which it is clocked later than the leaf in hand, so that most
   hops across leaves go to a leaf clocked no later.

Each step that reconnects pins by odb calls tells the timer and estimates the
parasitics again before it reads arrivals, and prints the largest change that
the full update made. In the first trial tree of release 1.4 the register
arrivals were already fresh after every balance pass (0.000 ps), but the new
feed buffers of step 8 read up to 31.7 ps stale at their outputs until the
timer was told, so step 8 measured each buffer's delay wrongly for the next
group before.

A register that sits across a macro from its leaf can still get a branch that
the router takes round the macro. The ECO after routing gives a register whose
clock pin reads over 54 ps of slew a ``BUFx4`` of its own beside it (Boehmite-AMO
Flow, section 8). In run P25 this was one register, in the channel between the
lock macro columns, at 67.2 ps at TT.

Clock nets route on M4 to M7 with the default width and spacing. A rule of
double width and spacing on the trunk (the tree nets that drive only other
tree cells) left over 5,000 rectangle-only violations on M4 and M5 after the
router's second pass in run P8. The tree builder's own rule of double spacing
on its upper nets, which runs up to P10 kept, is turned off as well, because
the timing estimate after global routing cannot see it. In run P10 those nets
read 15 to 25% more capacitance there than extracted, which made most of the
global-route arrival error at the worst endpoints.
The table below gives the tree of run P8 after these steps, with placement
parasitics and M5 clock wires. Its figures are estimates until extraction.

=========================================  ===============  ===============
Figure (ps)                                SS               FF
=========================================  ===============  ===============
mean register arrival                      408.9            248.1
register spread, standard deviation        24.5             19.8
port registers, range about the mean       -15.3 to +49.5   -6.9 to +48.6
macro clock pins, range about the mean     -169 to -123     -106 to -75
=========================================  ===============  ===============

11 Timing budgets
=================

The SDCs count every port budget from the mean clock arrival. The setup
uncertainty is 33 ps, the hold uncertainty is 8 ps, the derates are 5% on
cells and nets and 10% on the macros, every input is driven by
``BUFx2_ASAP7_75t_R`` and every output loads 4 fF. The budgets at the ports
are derived in the table below, where the port register may see the clock up
to 55 ps from the mean.

======================  ==============  ===========  ===============================================
Interface               Budget (ps)     Left (ps)    Left for
======================  ==============  ===========  ===============================================
fabric in, west         722 of 1111     301          buffers, wire and setup of the input register
fabric out, west        722 of 1111     301          clock-to-output of the register, buffers, wire
memory in, east         500 of 1111     523          buffers, wire and setup
memory out, east        500 of 1111     523          clock-to-output, buffers, wire
memory ready, east      500 of 1111     523          one gate and a tree to 676 load enables
APB, north              4500 of 10000   5412         no concern
scan, func              555 of 1111     468          no concern
======================  ==============  ===========  ===============================================

The fabric figures, 722 ps of 1,111 (65%), leave room for a pin-to-flop path
only if the port registers sit in the 18 um west zone, within about 20 um of
their pins. The ready paths are the exception to registered ports. Each ready
input goes through one gate and a buffer tree to the load enables of its
output register, 623 flops for ``mem_wr`` and 53 for ``mem_rd_req``. The path
is estimated at about 330 ps at SS, which leaves about 190 ps of the 523 ps.

Every port has its own buffer within 20 um of its pin, so that the driver
model of an input and the load of an output see a short wire, and every longer
wire hangs on a cell that repair can size. Global placement pulls a port
buffer towards the registers that it feeds, and in run P22 it left the
memory read-data buffers up to 141 um from their east pins, with up to 339 ps
of slew at SS on wires that no repair could reach. The flow therefore sets
each port buffer that is farther away back at its pin before the placement is
sized. An input buffer whose registers lie more than 60 um from the pin then
drives that whole wire, and it is a ``BUFx4``, because in run P23 the final
route gave one 136 um read-data wire 32.7 fF where the route before the ECO
had 19.6 fF, and a ``BUFx2`` reached 366 ps of slew at SS. In run P24 the
ECO's slew repair put a ``BUFx2`` 10 um behind several of these buffers, and
the router ran the 123 um wires on M2 along the die margin below the
old-data macros, where two of them ended at 329 and 326 ps. The margin between
core and die edge carries no pin on M2 or M3, so those layers are kept out of
it before global routing, and the ECO judges the wires of its new buffers by
their length (Boehmite-AMO Flow, section 8). Runs P25 to P27 read no pin over
the limit at any corner (worst 282.8 ps at SS in P27).

The internal budgets that set the floorplan are listed below. All are
estimates until the placed timing of commit 96028b9 is reported, and those
through macros rest on the typical-only SRAM views, so they remain estimates
after it.

=====================================  ===========  ============================================
Path                                   Left (ps)    Estimate
=====================================  ===========  ============================================
register to macro input                838          transport of up to 200 um, 460 to 560 with repeaters
register to macro clock-gate enable    733          port enable and reset term, beside the macro pin
macro output to lane register          943          64-bit ALU and compare, with the macro's 240 ps clock-to-output
lock data to decision register         1078         check-and-set, 600 to 740
register to register, one transport    1078         up to 200 um, 460 to 560 with repeaters
=====================================  ===========  ============================================

The register-to-macro figure is 1,111 ps less a 135 ps advance at SS, 55 ps
of macro setup, 33 ps of uncertainty and about 50 ps of clock-to-output. A
gated port's clock gate sees the clock about 74 ps before its macro pin, and
its enable needs about 86 ps of setup at SS, which leaves 733 ps. The
macro-to-register figure is 1,111 ps plus the advance, less 240 ps (218 ps
with the derate), 33 ps of uncertainty and about 30 ps of setup.

Each stage of the flow repairs setup to a margin that covers the slack that
the next stage loses. The losses were measured in run P10, where each stage's
slack is read where its closing hook ends. A margin is the measured loss plus
5 ps, rounded up to 5 ps, and at least 10 ps, as derived below. The global-route
margin covers single paths as well as the worst slack, because the estimate
after global routing cannot see every detour of the router. In run P14 the 500
worst endpoints lost 10.1 ps at the median, 38.6 ps at the 99th percentile and
40.9 ps at most from that estimate to sign-off, the most on a chain of
high-fanout select nets in the egress. The global-route margin is set to 40 ps from the 99th
percentile rather than from the single worst path, which it does not cover.
The worst-slack loss from global to detailed routing was 26.6 ps in runs P25
and P27.

==========================  ==============  ============================================  ===========
Stage                       Next stage      Loss (ps)                                     Margin (ps)
==========================  ==============  ============================================  ===========
placement                   clock tree      16.1 (P10)                                    25
clock tree                  global route    1.5 (P10)                                     10
global route                detailed route  38.6 at the 99th percentile of paths (P14)    40
detailed route              final           0.0 (P10)                                     10
==========================  ==============  ============================================  ===========

The hold margin is 20 ps at every stage for the functional paths. It covers
the hold loss from global routing to the extracted block at FF, which in run
P10 was 13.3 ps at the 99th percentile and 21.8 ps at most over the 3,095
endpoints that ended within 25 ps of a miss. That loss comes from clock
arrivals that move between the estimate and the extraction, which a scan shift
hop from one flop to the next on the same leaf does not see. On release 1.3,
which repaired every path to 20 ps, 8,516 of the block's 15,395 hold buffers sat
on such hops, and every one of those hops read at least 8.3 ps of hold at FF
on the final block with its buffers taken away (run P35). The scan inputs of
hops inside one leaf are therefore repaired to a margin of their own, 8 ps,
after the functional paths at the tree stage. After global routing the
resizer refuses edits in the flow's hook (EST-0104), so those hops are left
to the timing edits, which buffer any endpoint under 0 ps. Hops across leaves
see the arrivals move and keep 20 ps, since on release 1.3 they lost at least
9.1 ps from the margin by the final block. Run P36 ended with +2.7 ps of hold
at FF in shift mode.
The per-layer RC is fitted to the block's own extraction.

12 Protocol models
==================

12.1 Runs
---------

Two Murphi models check the protocol rules that the bench can only sample.
``make model`` translates each one with Rumur, runs the verifier on 4 threads
with a limit of 300 s, and passes only on "No error found". The models are not
part of CI. The table below gives the results of the message model as it
stands at commit 96028b9 and of the lock pipeline model with the release rule
of section 5.5 and the lookup spacing of section 5.3.

=============================  ==============  ==========  ============
Model                          Checks          States      Time (s)
=============================  ==============  ==========  ============
``model/amo_messages.m``       message order   829,582     38
``model/amo_lock_pipeline.m``  lock cycles     50,644      10
=============================  ==============  ==========  ============

12.2 Message model
------------------

The message model follows requests, lock slots, memory reads and writes,
responses and credits as messages, one step per message, without cycle
timing. It has 2 hosts with one outstanding request each, 2 contexts, 2 lines,
1 egress credit and 1-bit data. It starts from two configurations, with a lock
slot per line or with both lines sharing one slot, and injects one fault per
run (core reset, header or operand parity, early last, illegal opcode,
``mem_rd_err`` or a lock entry upset). It checks that one writer holds each
line, that a granted lock stays set, that memory and every old value returned
match a serial reference, that request credits never exceed the contexts and
egress credits never exceed the grant, and that the unit drains. Every cover
point of the model is reached.

Larger variants were run with the sizes changed by hand, and all of them pass,
as listed below. They are not run by ``make model``.

=====================  ==================  ============
Variant                States (millions)   Time (s)
=====================  ==================  ============
two faults per run     4.73                241
2-bit data             6.26                284
3 contexts             6.79                203
=====================  ==================  ============

The model makes the following decisions where the design leaves a choice.

* A live holder of a slot is a granted context whose release the lock has not
  yet accepted. The lock takes the release in the step that decides the
  response and writes the slot later, and a queued release still refuses
  lookups, which is the rule of release 1.2. The model therefore does not
  cover a grant over a queued release (section 5.5), which the lock pipeline
  model covers cycle by cycle (section 12.3).
* An error response may release the locks before the other reads of the
  request return. Only the freeing of the context waits for them.
* A request that the lock refuses answers RETRY, even if an operand error
  arrives later.
* A two-beat response may start with one credit and hold the egress until the
  second arrives. The design waits for both credits, which is one of the
  orders covered.
* Aborts sent while a completion waits are counted, and the count restarts
  when the first beat of a completion leaves.
* A core reset may leave a two-line write half done, or an accepted write
  without a response. The memory value then stands, and the reference takes
  it.

Each protocol rule has a switch in the model, and each switch turned off gives
a counterexample. The counterexamples were run at commit 96028b9, and each one
is covered in simulation by the bench run named in the table below.

========================================  ==============================================  ===============================
Rule switched off                         Counterexample                                  Bench run
========================================  ==============================================  ===============================
context freed only after its reads        stale read data taken by a context              ``errors``
ALU passes only after all reads           error response for a request that wrote         ``errors``, ``memory``
one abort ahead of a waiting completion   completion overtaken by two aborts              ``contention``
no abort between the beats of a response  beat between the two beats of a response        ``contention``, ``cas``
scrub cancelled by a grant                granted lock no longer set                      ``lock_parity``
read drain before link up                 stale read data taken by a context              ``core_reset``
request credits dropped at link down      request credits exceed the contexts             ``core_reset``
egress credits returned at link up        deadlock                                        ``core_reset``
DONE only after the write is accepted     memory differs from the reference               ``core_reset``, ``cas``
========================================  ==============================================  ===============================

The model leaves out cycle timing, bank arbitration and the in-flight compare
(which the lock pipeline model covers), read-request backpressure, word
enables, separate compare and swap beats, beats after the expected count,
the pacing of credit pulses, the APB side and the counters.

12.3 Lock pipeline model
------------------------

The lock pipeline model steps the lock unit one clock edge at a time. It
contains the bank reads, the registered entries with their release flags, the
decision with its in-flight compare, the set-write registers with their slip
behind lookups, the release queues with their cancel flags, the scrub and the
clear. It has 3 contexts, 4 lines and 2 banks holding 3 slots. Lines 0 and 2
share a slot, and a two-line request takes lines L and L+1 modulo 4. A release
queue holds two entries. A lookup that reads the banks never follows another
in the next cycle, as in the design (section 5.3). The model starts from
every combination of empty, held and corrupt entries, which also stands for a
core reset in mid-traffic, and a parity upset may hit any entry between two
edges unless a live holder has written it. Its check explores 50,644 states
in about 10 s.

The release rules of section 5.5 are modelled as the design implements them.
Each line of a lookup is compared in the read cycle with the live entries of
its bank's release queue, and the result is registered with the entry at edge
2. The decision reads only registers. In the first cycle of a set-write, every
held entry of its slot is cancelled, and a cancelled entry leaves the queue in
its turn without a bank write. A holder's release is offered at the edge after
its decision at the earliest and accepted one edge later, as the context unit
does.

The model checks that no two contexts own a line, that a request holds both
its locks or none, and that a granted entry reads held until its release is
accepted. It checks that no entry reads held without a live holder or a live
queued release, that a queued release is cancelled only by a later grant of
its slot, and that no queued invalid write or scrub clears the entry of a live
holder. A live queued release must have no live holder, except in the first
cycle of a new grant's set-write, and no slot may have two live queued
releases. A lookup must be granted when each of its slots has good parity, no
live holder in the read cycle or at the decision, and no set-write waiting in
the bank or performed on the slot after the read. No decision may meet a
waiting set-write of its own slot, and no release may reach the queue while
its own set-write waits. Finally, every lock must be released and every
queued write performed.

The cover points of the lookup and the scrub are a set-write slipping behind a
lookup, a refusal by the in-flight compare, a grant cancelling a pending
scrub, a scrub written, a two-line grant and a release refused by a full
queue. The cover points of the release are listed in the table below with the
case of section 5.5 that each one reaches. Every cover point is reached.

===============================================  ====================================================
Cover point                                      Case
===============================================  ====================================================
grant over a queued release                      release accepted at edge 1 or earlier, invalid
                                                 write still queued at edge 3
grant over a release written after the read      invalid write performed at edge 2 or 3
release accepted at edge 2 refuses               release accepted at edge 2
release accepted at edge 3 refuses               release accepted at edge 3
cancelled release refuses                        queued release already cancelled by another grant
in-flight compare refuses over a queued release  another grant's set-write not seen by the read
two-line grant over a queued release             two-line request, the other line free
two-line refusal over a queued release           two-line request, the other line held
parity refuses over a queued release             entry with bad parity
set-write cancels a queued release               cancel in the first cycle of the set-write
cancelled entry leaves the queue                 cancelled entry leaving without a bank access
release held back by a cancelled entry           cancelled entry counted towards a full queue
===============================================  ====================================================

The model leaves out lookups during the table clear (the link is down then),
cancelled lookups, an upset of an entry that a live holder has written, more
than one corrupt entry at a time and the event counters. A header that is its
request's last beat reads no bank, and a lookup cancelled for a parity error
or an illegal opcode reads its banks like a refused lookup and changes
nothing else.

Each mechanism of the lock was removed from the model in turn. The removals
that give a counterexample are listed in the table below with the bench run
whose traffic exercises the case on the design. The bench judges these cases
through the responses and memory contents, not through the lock's internals.

================================  ======================================================  ================
Mechanism removed                 Counterexample                                          Bench run
================================  ======================================================  ================
lookup spacing                    a lookup read in the cycle after another is decided     contention
                                  while the first's set-write of its slot still waits,
                                  with the set-write refusal on the slot or on the bank
in-flight compare                 two lookups of one line two cycles apart, where the     contention
                                  first's set-write lands just after the second's read,
                                  and both are granted
set-write above release           a set-write waits behind a queued release, and its      random
                                  holder's own release reaches the queue before it
grant cancels scrub               a repair delayed behind lookups clears a later grant    lock_parity
                                  of its slot
holder check before a scrub       an entry upset between its owner's read and set-write   lock_parity
                                  is scrubbed and the owner's lock erased
release compare                   a lookup sent after the holder's release was accepted   handoff
                                  is refused while the invalid write is queued
compare in the read cycle         a compare at the decision misses the invalid write      handoff
                                  performed at edge 2, and the lookup is refused
compare of live entries only      a lookup read after a new grant's set-write matches     handoff
                                  the cancelled entry and is granted over the new
                                  holder
cancel in the first cycle         a grant over a queued release leaves that release       handoff
                                  live beside the new holder
silent exit of cancelled entries  the cancelled entry writes the slot invalid when it     handoff
                                  leaves and erases the new holder's entry
late release of the holder        a release accepted at its own decision edge reaches     errors
                                  the queue while its set-write waits
================================  ======================================================  ================

The release compare and the compare in the read cycle break only the check
that a lookup of free slots is granted, so the compare makes the grant
possible and takes no part in keeping one owner per line.

The refusal of a lookup by a waiting set-write gives no counterexample when
removed. With lookups spaced, a set-write waits at most one cycle, and no
decision meets a waiting set-write of its own slot, which the model asserts.
The refusal therefore never acts. The design keeps it on the decision path as
a guard, at the cost of an 8:1 select and a 6-bit compare per line.

The release queue above the scrub gives no counterexample when removed. A
scrub that passes a queued release of its slot writes the same invalid entry,
and a later grant of the slot cancels the release in the first cycle of its
set-write. The design keeps the release queue first.


13 Power
========

13.1 Budget
-----------

The workload power is the figure of sign-off's power check: the final netlist with its extracted
parasitics, at TT, with the activity of the bench's workload run, plus the 36 mW that the
requirements assume for the macros (2 mW for each line-buffer or old-data bank and 0.5 mW for
each lock bank). Release 1.3 drew 163.1 mW so. The budget of release 1.4 is 155.0 mW, 5% under
it, and the table below gives release 1.3's split by class from run P35, which is the base of
every saving predicted in this section. All figures rest on the typical-only SRAM views and are
estimates.

========================================  ==========  ==============================================
Class                                     mW (P35)    Drawn by
========================================  ==========  ==============================================
macro clock pins                          96.9        40 pins, 1.345 pJ on every edge, enabled or not
assumed macro power                       36.0        the requirements' figure, added by sign-off
clock tree cells and nets                 10.0        2,126 buffers and 103 gates; the last level of
                                                      the free tree draws half of it
register clock pins                       6.9         16,367 flops, 5,774 of them clocked every edge
combinational logic                       5.0
macro leakage                             3.1
register data                             2.5
hold buffers                              0.7         15,395 cells
port buffers                              0.7
========================================  ==========  ==============================================

13.2 Measures
-------------

The macro clock pins are the one class large enough to pay for the budget, so every port of the
16 register-file macros is clocked through its own gate (``amo_clock_gate``, with ``scan_en`` on
the test enable), opened by the port's enable or the core reset. Run P35 predicts 57.7 mW of
saving from the enables' duty on the workload, 29.4% for the line buffers and 21.7% for the
old-data banks. The old-data write enable waits on the lookup of the outstanding reads, which left
32 ps of setup at SS in release 1.3, so the write gate opens on every read return instead, which
the enable is a part of. The gates stand at the macro pins, ahead of the registers' clock like
the macros themselves (section 10.6).

The hold buffers cost little power but one cell in six of the block. Scan shift hops inside one
clock leaf are repaired to their own 8 ps margin (section 11), which run P35 predicts will remove
most of the 8,516 buffers on such hops, and the chains visit the leaves toward earlier clocks,
which reduces the 3,401 buffers on hops across leaves.

13.3 Measures left out
----------------------

The measures below were weighed with run P35's figures and left out for the reason given.

======================================  ==========  ====================================================
Measure                                 Saving      Reason
======================================  ==========  ====================================================
gates on the lock banks' clock pins     17.3 mW     ``ce_in`` left 28.7 ps of setup at SS in release 1.3,
                                                    and a gate ahead of the macro clock takes more;
                                                    the lock macro's bit-flip injection of the bench
                                                    model acts on the next edge, which a gate would move
gates on the read-request queue, the    \-          already gated in release 1.3, where they save
write staging and the egress old-data               5.9 mW on the workload
lines (section 7.3)
gates on the four 512-bit port and      at most     their bits change on 11 to 25% of cycles, and the
bank-interface data registers           0.47 mW     enables would lie on the fabric and memory port
                                        each        paths, inside the port budgets of section 11
gates on the lock queue and set-write   0.1 mW      too small for a gate and its enable logic
entries, ``waiting_q``,                 each
``outstanding_q``
operand isolation of the ALU            \-          combinational logic draws 5.0 mW in all, and the
                                                    lanes' logic is already behind the command and
                                                    result gates
======================================  ==========  ====================================================
