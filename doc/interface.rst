..
   ------------------------------------------------------------------------------
   interface.rst
   Ports, formats, registers and ordering of amo
   ------------------------------------------------------------------------------

=======================
Boehmite-AMO Interface
=======================

1 Overview
==========

Boehmite-AMO (block ``amo``) executes remote atomic operations on one or two
adjacent 64-byte lines of memory. Requests arrive on a credit-based 512-bit
fabric port, the unit locks the lines, reads them over a valid/ready memory
port, computes the new words in eight 64-bit lanes, writes the lines back with
byte enables and returns the old data and a status on the fabric egress port.
An APB slave holds identification, control and event counters.

This document gives what is visible at the ports and registers. The internal
design is described in the Boehmite-AMO Specification.

Timing in this document is counted in rising edges of ``clk``. Edge 0 is the
edge at which a header beat is sampled from ``fab_rx_data``. An output that is
"in its register at edge n" is driven from edge n until edge n+1, and the
neighbour samples it at edge n+1. Every signal port is registered at the block
edge, with no logic between pin and flop other than buffers. The two exceptions
are ``mem_rd_req_ready`` and ``mem_wr_ready`` (section 6.1).

The top-level parameters that change the interface are listed in the table
below.

================  =======  ======================================================
Parameter         Value    Meaning
================  =======  ======================================================
NUM_CONTEXTS      32       transaction contexts and initial request credits (24 to 32 are legal)
SCAN_CHAINS       44       width of ``scan_in`` and ``scan_out``, chain 0 for ``pclk`` and chains 1 to 43 for ``clk``
DRAIN_CYCLES      512      longest memory read latency, in ``clk`` cycles (section 6.5)
================  =======  ======================================================

2 Ports
=======

The ports are listed below in the order of the module header. Direction is
seen from the unit. The edge column gives the side of the die that carries
the pin.

=====================  =============  ===  ==========  =====  =====================================================
Port                   Width          Dir  Clock       Edge   Description
=====================  =============  ===  ==========  =====  =====================================================
``clk``                1              in   none        north  core clock, 1.111 ns (900 MHz)
``rst_n``              1              in   async       north  core reset, active low
``pclk``               1              in   none        north  APB clock, 10 ns, asynchronous to ``clk``
``presetn``            1              in   async       north  APB reset, active low
``fab_rx_valid``       1              in   clk         west   request beat valid
``fab_rx_last``        1              in   clk         west   final beat of a request
``fab_rx_data``        512            in   clk         west   header or operand beat
``fab_rx_par``         64             in   clk         west   even parity of each byte of ``fab_rx_data``
``fab_rx_credit``      1              out  clk         west   one request credit per cycle high
``fab_link_up``        1              out  clk         west   credit exchange running
``fab_tx_valid``       1              out  clk         west   response beat valid
``fab_tx_last``        1              out  clk         west   final beat of a response
``fab_tx_hdr``         64             out  clk         west   response header of the beat
``fab_tx_data``        512            out  clk         west   old data of one line, or zero
``fab_tx_par``         64             out  clk         west   even parity of each byte of ``fab_tx_data``
``fab_tx_credit``      1              in   clk         west   one response beat credit per cycle high
``mem_rd_req_valid``   1              out  clk         east   read request valid
``mem_rd_req_addr``    46             out  clk         east   line address
``mem_rd_req_tag``     6              out  clk         east   {context, line}
``mem_rd_req_ready``   1              in   clk         east   controller takes the read request
``mem_rd_valid``       1              in   clk         east   read data valid
``mem_rd_data``        512            in   clk         east   line data
``mem_rd_tag``         6              in   clk         east   tag of the read that the data answers
``mem_rd_err``         1              in   clk         east   the read failed, data is meaningless
``mem_rd_ready``       1              out  clk         east   unit takes read data
``mem_wr_valid``       1              out  clk         east   write request valid
``mem_wr_addr``        46             out  clk         east   line address
``mem_wr_data``        512            out  clk         east   line data
``mem_wr_be``          64             out  clk         east   byte enables
``mem_wr_ready``       1              in   clk         east   controller takes the write request
``apb_psel``           1              in   pclk        north  APB select
``apb_penable``        1              in   pclk        north  APB enable
``apb_pwrite``         1              in   pclk        north  APB write
``apb_paddr``          12             in   pclk        north  byte address
``apb_pwdata``         32             in   pclk        north  write data
``apb_prdata``         32             out  pclk        north  read data
``apb_pready``         1              out  pclk        north  access complete
``apb_pslverr``        1              out  pclk        north  access failed
``scan_en``            1              in   static      north  scan shift enable, 0 in functional mode
``scan_in``            SCAN_CHAINS    in   per chain   north  scan chain inputs
``scan_out``           SCAN_CHAINS    out  per chain   north  scan chain outputs
=====================  =============  ===  ==========  =====  =====================================================

Each scan chain holds flops of one clock domain only, so its ports belong to
``clk`` or to ``pclk``. The chains are stitched after synthesis, so
``scan_out`` is constant 0 in RTL simulation. ``scan_in`` is ignored while
``scan_en`` is 0.

Payload outputs (``fab_tx_last``, ``fab_tx_hdr``, ``fab_tx_data``,
``fab_tx_par``, the memory addresses, tags, data and byte enables) carry no
meaning while their valid is low and may hold any value. Control outputs
(``fab_link_up``, ``fab_rx_credit``, ``fab_tx_valid``, ``mem_rd_req_valid``,
``mem_wr_valid``, ``mem_rd_ready``, ``apb_pready``, ``apb_pslverr``) are known
(never X) from the end of their domain's reset.

3 Fabric requests
=================

3.1 Beats
---------

A request is a header beat followed by its operand beats. A beat is taken at
every edge at which ``fab_rx_valid`` is high. There is no ready signal because
each request is backed by a credit and a free context. ``fab_rx_last`` is high
on the final beat of a request. Beats of one request may be separated by idle
cycles, and the header of the next request may follow the final beat in the
next cycle.

3.2 Header beat
---------------

The header fields are placed in ``fab_rx_data`` as shown below. Other bits are
reserved and ignored.

=========  ==============  ==========================================================
Bits       Field           Meaning
=========  ==============  ==========================================================
[3:0]      opcode          section 7, codes 10 to 15 are illegal
[4]        two_lines       0 for one line (A), 1 for two lines (A and A+1 modulo 2\ :sup:`46`)
[7:5]      reserved        ignored
[23:8]     transaction id  returned unchanged in each response beat
[31:24]    enables line 0  bit w enables 64-bit word w of line 0
[39:32]    enables line 1  bit w enables 64-bit word w of line 1, ignored for one line
[85:40]    line address A  46 bits, byte address A*64
[511:86]   reserved        ignored
=========  ==============  ==========================================================

3.3 Operand beats
-----------------

Word w of an operand beat is ``fab_rx_data[64*w+63:64*w]``. The beats follow
the header in the order given in the table below, and any other number of
beats is a beat-count error.

=================================  ====================================================  ===============
Opcode                             Operand beats in order                                Expected beats
=================================  ====================================================  ===============
SWAP to XOR, one line              operand line 0                                        2
SWAP to XOR, two lines             operand line 0, operand line 1                        3
CAS, one line                      compare line 0, swap line 0                           3
CAS, two lines                     compare line 0, swap line 0, compare line 1,          5
                                   swap line 1
=================================  ====================================================  ===============

3.4 Parity and request errors
-----------------------------

Each beat carries even parity per byte, so
``^{fab_rx_data[8i+7:8i], fab_rx_par[i]}`` is 0 for each byte i. The unit
handles faulty requests as listed in the table below.

==============================================  ===========================================================================
Fault                                           Outcome
==============================================  ===========================================================================
parity error in any byte of the header beat     request dropped with all its beats up to ``fab_rx_last``, counter 5, credit returned, no response, no lock, no memory access
illegal opcode (10 to 15)                       no lock, no memory access, ERR_REQUEST response, counter 7
``fab_rx_last`` on the header beat              no lock, no memory access, ERR_REQUEST response, counter 7
``fab_rx_last`` on a later beat, too early      no memory write, ERR_REQUEST response, counter 7
``fab_rx_last`` after the expected beat         extra beats consumed and ignored, no memory write, ERR_REQUEST response, counter 7
parity error in an operand beat                 no memory write, ERR_PARITY response, counter 6
==============================================  ===========================================================================

A request with a beat-count error found after the header, or with an operand
parity error, still takes its lock and reads each of its lines once, because
the fault can arrive after the lookup. It writes nothing. If the lock refuses such a request,
its response is RETRY (section 4.2). When a granted request carries more than
one kind of fault, its status is taken in the order below.

1. ERR_REQUEST, for an illegal opcode or a beat-count error.
2. ERR_PARITY, for an operand parity error.
3. ERR_MEMORY, for ``mem_rd_err`` on a read of the request.

A response other than RETRY leaves after the last beat of its request has
been received.

A request sent while ``fab_link_up`` is low, or without a credit, is a protocol
error of the neighbour. The unit takes no lock for it and starts no memory
access, and its other handling is not specified.

4 Fabric responses
==================

4.1 Response header
-------------------

Each response beat carries the header fields shown below in ``fab_tx_hdr``.

=========  ===============  ==========================================================
Bits       Field            Meaning
=========  ===============  ==========================================================
[15:0]     transaction id   from the request header
[18:16]    status           0 DONE, 1 CAS_FAIL, 2 RETRY, 3 ERR_PARITY, 4 ERR_REQUEST, 5 ERR_MEMORY
[19]       line             line of this beat (0 or 1), 0 for single-beat responses
[20]       data valid       1 when the beat carries old data
[23:21]    reserved         0
[31:24]    compare flags    in CAS beats with data, bit w is 1 when word w matched or is not enabled, and 0 in all other beats
[63:32]    reserved         0
=========  ===============  ==========================================================

4.2 Status and beats
--------------------

The number and content of the beats follow from the status, as shown in the
table below.

===========  ==========================  ======================================================================
Status       Beats                       Meaning
===========  ==========================  ======================================================================
DONE         one per line, line 0 first  lines written (a masked atomic always, a CAS whose compares all passed), old data of all eight words
CAS_FAIL     one per line, line 0 first  a compare failed on some line, nothing written, old data of all eight words
RETRY        one                         the lock refused the request, nothing read or written
ERR_PARITY   one                         operand parity error, nothing written
ERR_REQUEST  one                         illegal opcode or beat count, nothing written
ERR_MEMORY   one                         ``mem_rd_err`` on a read of the request, nothing written
===========  ==========================  ======================================================================

Single-beat responses have data valid 0, all data bits 0, compare flags 0 and
``fab_tx_last`` high. ``fab_tx_last`` is high on the final beat of each
response. ``fab_tx_par[i]`` is the even parity of byte i of ``fab_tx_data``,
so zero data carries zero parity.

4.3 Egress order and arbitration
--------------------------------

One beat is sent per egress credit. The beats of one response leave in
consecutive cycles, so a two-beat response starts only when the unit holds two
credits. Completions (all statuses except RETRY) leave in the order in which
their requests finished. A request that writes memory is finished when its
last write has been accepted (``mem_wr_valid`` and ``mem_wr_ready`` high at
one edge). A CAS_FAIL or error response is sent without a write.

The response of a request that holds locks (DONE, CAS_FAIL or ERR_*) leaves
only after the lock unit inside the block has accepted the release of all its
locks. Uncontended, the first beat is in the egress register 3 edges after the
last write has been accepted. A request that the lock refused holds no lock.

RETRY responses leave in the order of their lock decisions. Between two
responses, a waiting RETRY takes the next credit ahead of a waiting
completion, but at most one RETRY is sent while a completion waits. A RETRY is
not placed between the two beats of a response.

5 Credits and link
==================

The credit exchange restarts after each core reset, so that a core reset
alone leaves both sides in agreement. ``fab_link_up`` is low from the reset
until the lock table is cleared and DRAIN_CYCLES cycles have passed since the
reset ended (section 9.1). The rules for the two credit types are listed in
the table below.

=========================  ======================================================================================
Item                       Rule
=========================  ======================================================================================
request credit             one cycle high on ``fab_rx_credit`` is one credit, and each credit backs one free context
credits at link up         NUM_CONTEXTS pulses in consecutive cycles, starting no earlier than the first cycle with ``fab_link_up`` high
later request credits      one pulse per freed context, at most one per cycle, owed credits are counted and none is lost
freed context              its response has been sent (or its header was dropped), its last beat has been received, no read of it is outstanding, and its locks' release has been accepted inside the unit
neighbour, link down       drops the request credits it holds and sends no request
response credit            one cycle high on ``fab_tx_credit`` is one beat credit
response credit count      0 after reset and while ``fab_link_up`` is low, 8 bits, pulses while the link is down are ignored
neighbour, link up         returns all response credits it can grant, at most 255 outstanding
=========================  ======================================================================================

A request credit pulse follows the last response beat of the request it
stands for by at least one cycle. The number of credit pulses sent since link
up does not exceed NUM_CONTEXTS plus the number of requests that have finished
(last response beat sent, or last beat of a dropped header received) in an
earlier cycle.

6 Memory port
=============

6.1 Handshake
-------------

All three channels are valid/ready. A transfer takes place at each edge at
which valid and ready are both high. A sender holds valid and its payload
stable until the transfer, except that a core reset withdraws the unit's
requests (section 9.1). The receiver may drive ready at any time.

The unit drives ``mem_rd_req_valid`` and ``mem_wr_valid`` from flops. Each
ready input also drives the load enable of its output register through one
gate and a buffer tree in the same cycle. So a request stays in its register
until it is accepted, it is not sent twice, and requests can transfer at
consecutive edges. ``mem_rd_ready`` comes from a flop. It is high whenever the
core is out of reset and low only during a core reset, because every beat of
read data can be written at once (section 6.3). A beat that transferred is not
lost, except to a core reset.

6.2 Read requests
-----------------

``mem_rd_req_addr`` is the line address and ``mem_rd_req_tag`` is
{context[4:0], line}, with the line number (0 or 1 of the request) in bit 0.
A granted request reads each of its lines once. A request that the lock
refuses, a dropped header and an illegal opcode read nothing.

6.3 Read data
-------------

``mem_rd_valid``, ``mem_rd_data``, ``mem_rd_tag`` and ``mem_rd_err`` are
sampled at each transfer. The unit takes a beat at every edge, and data may
return in any order and is matched to its read by tag. Data whose tag has no
outstanding read is accepted, dropped and counted (counter 10). ``mem_rd_err``
high marks the data as meaningless, and its request completes with ERR_MEMORY
(counter 8) after all of its reads have returned.

6.4 Writes
----------

A write carries the line address in ``mem_wr_addr`` and the whole line in
``mem_wr_data``. ``mem_wr_be[8w+7:8w]`` is all ones when word w of the line is
enabled and all zeros otherwise. Data of disabled words is meaningless. Each
line of a writing request is written, even with all byte enables 0. A write
has no response from the controller, and its acceptance completes it from the
unit's point of view.

6.5 Controller obligations
--------------------------

The unit relies on two properties of the memory controller. A read accepted
after a write to the same line has been accepted returns that write's data.
An accepted read returns its data within DRAIN_CYCLES (512) ``clk`` cycles,
not counting cycles in which ``mem_rd_ready`` is low.

7 Operations
============

Each enabled 64-bit word of a line is computed from the old word read from
memory (old) and the word of the operand beat (operand), as listed in the
table below. Disabled words are not written.

====  =====  =====================================================================
Code  Name   New word
====  =====  =====================================================================
0     CAS    swap word, on both lines, only when all enabled compares pass
1     SWAP   operand
2     ADD    old + operand, modulo 2\ :sup:`64`
3     SMIN   smaller of old and operand, as signed 64-bit numbers
4     SMAX   larger of old and operand, as signed 64-bit numbers
5     UMIN   smaller of old and operand, as unsigned 64-bit numbers
6     UMAX   larger of old and operand, as unsigned 64-bit numbers
7     AND    old AND operand
8     OR     old OR operand
9     XOR    old XOR operand
====  =====  =====================================================================

A CAS compare passes for word w when old equals the compare word or word w is
not enabled. The request passes when all compares of all its lines pass. A
passing CAS writes the swap words of the enabled words of both lines and
responds DONE. A failing CAS writes nothing and responds CAS_FAIL. Both return
the old data and the compare flags of each line. A masked atomic always writes
its enabled words and responds DONE with the old data.

8 APB registers
===============

8.1 Access
----------

The APB slave follows the APB protocol with ``apb_pready`` and
``apb_pslverr``. The registers live in the ``clk`` domain and are reached
through a four-phase request/acknowledge bridge with two-flop synchronizers in
both directions, so ``apb_pready`` stays low for several ``pclk`` cycles. An
access completes within 16 ``pclk`` cycles of its setup phase while both
clocks run and neither domain is in reset. An access to an unmapped address
completes with ``apb_pslverr`` high and ``apb_prdata`` 0, and an access while
the core is in reset does the same (section 9.1). A write to a read-only
register is ignored and completes without error. Addresses are decoded on all
twelve bits of ``apb_paddr``. The core holds an access back for one ``clk``
cycle while a counter carry is pending, which the 16-cycle bound includes.

8.2 Register map
----------------

The registers are listed in the table below. All are 32 bits wide, and
unlisted bits read as 0.

=============  ============  ======  ==========  ================================================================
Address        Name          Access  Reset       Contents
=============  ============  ======  ==========  ================================================================
0x000          ID            RO      0x414D4F01  identification
0x004          CONFIG        RO      fixed       [7:0] NUM_CONTEXTS, [15:8] SCAN_CHAINS
0x008          STATUS        RO      0           [0] link up, [1] lock clear done, [13:8] contexts in use
0x00C          CONTROL       RW      0x1         [0] counters enabled, [1] write 1 to clear all counters (reads 0)
0x100 + 8*k    COUNTk_LO     RO      0           bits [31:0] of counter k, reading it latches bits [47:32] into the HI shadow
0x104 + 8*k    COUNTk_HI     RO      0           [15:0] shadow of bits [47:32] of counter k, one shadow per counter
=============  ============  ======  ==========  ================================================================

8.3 Counters
------------

The twelve event counters are 48 bits wide and wrap. They count while
CONTROL[0] is 1 and hold while it is 0. The events are listed in the table
below.

===  ========================  ===================================================================
k    Counter                   Event
===  ========================  ===================================================================
0    requests                  header received with good parity
1    done                      DONE response sent
2    cas fail                  CAS_FAIL response sent
3    retry, same line          RETRY because a valid entry holds an equal tag (line address bits [28:3])
4    retry, other              RETRY because the slot is held under another tag or by a grant in flight
5    header drops              header dropped for a parity error
6    operand parity            request with an operand parity error
7    illegal requests          request with an illegal opcode or beat count
8    memory errors             read data with ``mem_rd_err`` for an outstanding read
9    lock parity               lookup refused for a parity error in a lock entry (status RETRY)
10   stale data                read data accepted with no outstanding read, and dropped
11   lock scrubs               invalid entry written over a lock entry with a parity error
===  ========================  ===================================================================

Counter 7 counts requests with an illegal opcode and requests with a beat-count
error. Each event is registered once before it reaches its counter, so a
counter shows an event one ``clk`` cycle after it. A RETRY is counted in one of
counters 9, 3 and 4, in that order of priority: 9 if a line has a parity
error in its lock entry, else 3 if a line whose slot is held, and not freed by
an accepted release (section 11.3), holds an equal tag, else 4. A request that
carries several faults of one kind (two faulty operand beats, errors on both
lines) adds at least one to the matching counter, and the exact amount is not
specified. For a request that the lock
refuses, counters 6 and 7 may or may not count its faults.

9 Resets
========

9.1 Core reset alone
--------------------

``rst_n`` passes a two-flop synchronizer and becomes the synchronous core
reset. The core reset takes effect at the second or third ``clk`` edge after
``rst_n`` falls, and all core ports are idle from the following edge, so
within four edges. Transfers at earlier edges are valid and are then lost with
the state behind them. While the core is in reset, the outputs listed below
hold the values shown, and no port takes a transfer.

=====================  ========  =============================================================
Output                 Value     Note
=====================  ========  =============================================================
``fab_link_up``        0         the neighbour drops its request credits
``fab_rx_credit``      0
``fab_tx_valid``       0         a response not yet sent is lost
``mem_rd_req_valid``   0         a request not yet accepted is withdrawn
``mem_wr_valid``       0         a write not yet accepted is withdrawn and not performed
``mem_rd_ready``       0         the controller holds its data until the reset ends
``apb_pslverr``        1         on each core access, with ``apb_prdata`` 0
=====================  ========  =============================================================

The reset clears all contexts, lock entries, counters, credit counts and the
HI shadows, and sets CONTROL to its reset value. The APB side keeps running. When the reset ends,
``mem_rd_ready`` rises within four edges of the rise of ``rst_n``, and read
data for reads accepted before the reset returns and is dropped as stale
(counter 10). The lock table is cleared in 64 cycles. ``fab_link_up`` rises
when the clear is done and DRAIN_CYCLES cycles have passed with
``mem_rd_ready`` high, between 512 and 520 edges after the rise of ``rst_n``.
The request credits then follow as in section 5.

An APB access whose setup phase starts at least 5 ``pclk`` cycles after
``rst_n`` falls, and at least one ``pclk`` cycle before ``rst_n`` rises,
completes with ``apb_pslverr`` high. One that starts at least 5 ``pclk``
cycles after ``rst_n`` rises completes normally. An access that starts in the
5 cycles after the fall, or from one cycle before the rise to 5 cycles after
it, completes in one of the two ways, and a write that completes with an error has no effect that outlasts
the reset. The core performs no access whose request was raised before the
reset, however short the reset, and such an access completes with
``apb_pslverr`` high.

9.2 APB reset alone
-------------------

``presetn`` passes a two-flop synchronizer in the ``pclk`` domain. The APB
reset takes effect within four ``pclk`` edges of the fall of ``presetn``, and
``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 from then until the
reset ends. The core keeps running and its registers and counters keep their
values. An access in progress when the reset takes effect is abandoned without
a completion. Its write, if any, is performed once with its address and data or
not at all, and no other register is accessed. Because ``presetn`` passes a
two-flop synchronizer, an access already in its access phase when ``presetn``
falls may still be started and is then performed once. The first access whose
setup phase starts after ``presetn`` rises completes normally.

9.3 Both resets
---------------

The two resets are independent. They may overlap in any way and be released
in either order, provided each meets its minimum length. The outcome is
that of each reset alone, and once both have ended an APB access completes as
described in section 9.1 for the end of the core reset.

9.4 Minimum lengths
-------------------

The minimum reset lengths are given in the table below. Both clocks must run
during a reset of either domain. Outside a reset, ``pclk`` may stop while no
APB access is in progress, and ``clk`` while no request is in the unit. An
access started meanwhile completes once both clocks run.

===========  ===============  ========================================================================
Reset        Minimum low      Reason
===========  ===============  ========================================================================
``rst_n``    64 ``clk``       the bridge needs about 35 ``clk``, for the APB side to see the core inactive through its synchronizer, and the rest is margin
``presetn``  8 ``pclk``       the bridge needs about 2 ``pclk``, for the reset to pass its synchronizer, and the rest is margin
===========  ===============  ========================================================================

10 Timing figures
=================

The latencies a testbench needs are collected in the table below. Figures of
resets, credits and the APB bridge are given in sections 5, 8 and 9. Latencies
marked uncontended assume a free egress with a credit in hand, ready high on
the memory channels and no other work in the unit.

=======================================================  ==============================================================
Figure                                                   Value
=======================================================  ==============================================================
RETRY response in the egress register, uncontended       edge 5 (taken by the neighbour at edge 6)
ERR_REQUEST of a request taking no lock, uncontended     edge 9, or 7 edges after the last beat when that is later (illegal opcode or header-only request)
first read request in its output register, uncontended   edge 4 (accepted at edge 5)
second read request of a two-line request, uncontended   edge 6 (accepted at edge 7)
round trip RT                                            from the read's acceptance edge to its data's transfer edge D
write request in its output register, uncontended        edge D+4 for a single-line masked atomic (accepted at edge D+5)
response after the last write accepted at edge W         in the egress register at edge W+3, uncontended, or later
request credit after the response, uncontended           one edge after the response's last beat
request rate at the fabric port                          one single-line masked atomic per 2 cycles, one two-line CAS per 5 cycles
=======================================================  ==============================================================

For a lone single-line ADD with RT = 47, the read is accepted at edge 5, D is
52, W is 57, the response is in the egress register at edge 60 and the credit
at edge 61. These edges were measured in simulation of commit 96028b9. The
bench workload run of commit 21956b0 measures the two request rates over
streams of 700 requests, timed between requests 80 and 620, at 2.000 cycles
(RT 47 and 48) and 5.000 cycles (RT 47, 48 and 138), with every response at
its uncontended latency.

The single-line masked rate holds for a round trip of up to
2 x NUM_CONTEXTS - 16 cycles (48 at 32 contexts, 32 at 24), because the
credit at edge RT + 14 must be registered by edge 2 x NUM_CONTEXTS - 2. The
two-line CAS rate holds for a round trip of up to 5 x NUM_CONTEXTS - 22
cycles (138 at 32 contexts, 98 at 24), because its credit at edge RT + 20
must be registered by edge 5 x NUM_CONTEXTS - 2. The derivation is given in
the Boehmite-AMO Specification, section 7.

11 Ordering
===========

This section gives the outcome wherever two requests, or a request and
another event, meet on one address or resource. Where it says that the order
is free, the testbench must accept any order.

11.1 One line
-------------

Two requests whose lines overlap are never granted at the same time. The lock
is taken at the decision (edge 3) and released after the holder's last write is
accepted, or after its CAS_FAIL or error. The holder's response leaves only
after the release has been accepted (section 4.3). A request whose lookup reads
the slot while it is held, or while an earlier grant of the slot has not yet
been written to the table, receives RETRY and has no effect on memory. Lookups
are decided in the order of their headers, and each decision sees all earlier
grants. Because the release follows the last write, a later holder of the line
reads the data that the earlier holder wrote (section 11.4).

11.2 One lock slot
------------------

Lines that differ but map to the same bank and set share one lock slot, and
they are serialized in the same way as one line, with RETRY counted in counter 4,
or in counter 3 when their tags (line address bits [28:3]) are equal.
The two lines of one request always map to different banks, and a request
does not conflict with itself.

11.3 A release against a lookup
-------------------------------

The lock accepts a release into a queue per bank and writes the invalid entry
in a later cycle free of clears, lookups and set-writes. A lookup compares
each of its lines with the releases queued in that line's bank, and a slot
whose release has been accepted counts as free, whether or not its invalid
entry has been written. The holder's response leaves only after its release
has been accepted. A request whose header is captured at or after the edge at
which the holder's response enters the egress register is therefore never
refused for that holder's lock. It can still receive RETRY for another
request that holds or has been granted the same slot (sections 11.1 and
11.2), or for a lock entry with bad parity (section 11.10).

Seen at the ports, the outcome for a request R on a slot that another
request H holds is fixed as follows, with the edges at which R's header is
captured.

==================================================  ============================================
R's header captured                                 Outcome for R
==================================================  ============================================
before H's last write is accepted on ``mem_wr``     RETRY
(for an H that writes nothing: before its last
read data is accepted)
from then on, before H's response enters the        RETRY or granted
egress register
at or after the edge at which H's response          granted, unless another request has taken
enters the egress register                          the slot in the meantime (sections 11.1, 11.2)
==================================================  ============================================

The exact edge at which a release frees the slot inside the unit is given in
the specification (section 5.5). A slot freed by H's release and then taken
by another request G is held by G, and the table applies again with G as the
holder.

A header-only request takes no lock (section 3.4) and reads no lock bank,
and every other request has at least two beats, so a grant's set-write waits
at most one cycle for its bank. A lookup that meets a waiting set-write is
refused only when both are on the same slot, which the earlier grant holds.
A lookup is therefore never refused because the set-write of the previous
grant is still waiting for its bank, whatever the mix of headers.

11.4 Read after write
---------------------

The unit issues a read of a line only while it holds the line's lock, and it
releases the lock only after its write to the line has been accepted. So a
read of a line is not requested before the previous write to that line has
been accepted, and the unit has at most one write to a line pending. The
controller's read-after-write guarantee (section 6.5) then makes each granted
request see the results of all earlier granted requests on its lines. A write
withdrawn by a core reset is not performed.

11.5 Two lines of one request
-----------------------------

Both lines are granted or neither is. The two reads may be requested and may
return in either order. No line is written before both reads have returned and
all operand beats have arrived. If either read returns ``mem_rd_err``, or the
CAS reduction fails on either line, neither line is written. The order of the
two writes is free. The response beats are line 0 then line 1, in consecutive
cycles, after the second write has been accepted.

11.6 Responses against aborts at the egress
-------------------------------------------

A RETRY does not split a two-beat response. When a completion and a RETRY wait
for one credit, the RETRY goes first, and at most one RETRY goes ahead of a
waiting completion. Aside from these rules, responses of different requests
leave in any order, and the testbench matches them by transaction id.

11.7 Credits
------------

A request credit is returned only after the context behind it is free, and
the bound on outstanding credits in section 5 holds in each cycle. Two
contexts freed in one cycle give credit pulses in two cycles. A response beat
is sent only with a response credit in hand, and response credits that arrive
while ``fab_link_up`` is low are ignored.

11.8 Counters read while counting
---------------------------------

A read of COUNTk_LO returns the counter as it was at one ``clk`` cycle during
the access, and latches bits [47:32] of that same value, so a LO read followed
by a HI read gives a consistent 48-bit value. A read of HI without a preceding
LO read returns the last latched value. An event counted at or before the
cycle sampled is included. A read whose setup phase starts at least one
``pclk`` cycle after the port activity that shows an event (a response beat,
the last beat of a dropped header, a stale data beat) includes that event. An
event in the same cycle as a clear may or may not be counted. Each counter has
its own HI shadow, which only a read of its LO and a core reset change, so a
clear (CONTROL[1]) leaves the shadows as they were.

11.9 Stale read data
--------------------

Read data counts as stale only when no read with its tag is outstanding. A
read is outstanding from the grant that queues it until its data is taken, so
data under the tag of a read that is queued but not yet accepted on
``mem_rd_req`` is taken as that read's data. A controller that meets section
6.5 returns data only for reads that it has accepted, so the case arises
only from a fault of the controller. A context with a read outstanding is not freed, even after its error response
has been sent, so data for a request that ended in error is consumed without
being counted, and does not reach the next user of the context. Data that
returns after a core reset is stale because the reset cleared all
outstanding reads, and it is dropped before ``fab_link_up`` rises.

11.10 Lock parity scrub against a grant
---------------------------------------

A lookup that finds a lock entry with bad parity is refused with RETRY
(counter 9). When no live context holds a line in that slot, an invalid entry
is written to it in a later free bank cycle (counter 11). A grant of the slot
before the scrub is written cancels the scrub, so the new holder's entry is
kept. A retry of the refused request after the scrub is written is granted.

11.11 Resets
------------

A core reset alone loses all requests in the unit without a response.
Responses already sent stand, and each DONE response reports writes that were
accepted before the reset. A write accepted before the reset may have no
response. Credits restart from link up, and the neighbour must not use credits
granted before the reset. An APB reset alone does not change any request or
counter. With both resets the outcomes combine as in section 9.3.
