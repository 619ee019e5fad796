Boleite-RTU interface
=====================

Boleite-RTU takes requests on two request ports at the west edge and returns them
translated on two translated ports at the east edge, one port pair for each lane.
It talks to the translation agent through a fabric port in each direction and is
configured through an AHB-Lite slave, both at the south edge. The function behind
these ports is described in *Boleite-RTU specification*. Field positions and sizes
are those of ``rtu_pkg``. This document describes release 1.3, and says where releases
1.1 and 1.0 differ in their registers. The faults of 1.2 and earlier releases that
1.3 corrects are listed in the release notes.

Ports
-----

All ports are registered at the boundary. An input ready loads only a register, and
all outputs are driven from registers. Budgets are the external input or output
delay, counted from the mean clock arrival at the port registers. Inputs are driven
by BUFx4 (the clocks by BUFx8) and outputs are loaded with 3 fF at the west edge,
8 fF at the east edge and 5 fF at the south edge.

Lane ports are named with N for the lane (0 or 1).

===================  ===  =====  ============  =====  ========
Port                 Dir  Width  Clock         Edge   Budget
===================  ===  =====  ============  =====  ========
``reqN_valid``       in   1      clk_core      west   224 ps
``reqN_ready``       out  1      clk_core      west   224 ps
``reqN_data``        in   128    clk_core      west   224 ps
``xlateN_valid``     out  1      clk_core      east   320 ps
``xlateN_ready``     in   1      clk_core      east   320 ps
``xlateN_data``      out  128    clk_core      east   320 ps
``fab_tx_valid``     out  1      clk_fab       south  458 ps
``fab_tx_ready``     in   1      clk_fab       south  458 ps
``fab_tx_data``      out  128    clk_fab       south  458 ps
``fab_rx_valid``     in   1      clk_fab       south  458 ps
``fab_rx_ready``     out  1      clk_fab       south  458 ps
``fab_rx_data``      in   128    clk_fab       south  458 ps
``ahb_hsel``         in   1      clk_fab       south  333 ps
``ahb_haddr``        in   12     clk_fab       south  333 ps
``ahb_htrans``       in   2      clk_fab       south  333 ps
``ahb_hwrite``       in   1      clk_fab       south  333 ps
``ahb_hsize``        in   3      clk_fab       south  333 ps
``ahb_hwdata``       in   32     clk_fab       south  333 ps
``ahb_hready``       in   1      clk_fab       south  333 ps
``ahb_hreadyout``    out  1      clk_fab       south  333 ps
``ahb_hresp``        out  1      clk_fab       south  333 ps
``ahb_hrdata``       out  32     clk_fab       south  333 ps
``clk_core``         in   1      640 ps        south
``clk_fab``          in   1      833.3 ps      south
``scan_clk``         in   1      4,000 ps      south
``rst_core_n``       in   1      asynchronous  south
``rst_fab_n``        in   1      asynchronous  south
``test_mode``        in   1      static        south
``scan_en``          in   1      scan_clk      south  1,000 ps
``scan_in``          in   16     scan_clk      south  1,000 ps
``scan_out``         out  16     scan_clk      south  1,000 ps
===================  ===  =====  ============  =====  ========

In func mode the scan ports are timed too, at 25% of the period of their chain's
clock: bits 13:0 on clk_core (160 ps) and bits 15:14 on clk_fab (208.3 ps).

A valid/ready pair transfers a word at each rising edge of its clock at which
valid and ready are both high. A sender that raises valid holds it and its data
unchanged until the word is taken. The block raises ``xlate*_valid`` and
``fab_tx_valid`` without waiting for ready, and may lower ``req*_ready`` and
``fab_rx_ready`` at any edge.

A request leaves on the translated port with the number of the port that accepted
it. Translations of requests to one page leave each port in the order in which that
port accepted the requests. Requests to different pages, and requests on different
ports, have no order.

Request and translated words
----------------------------

======  =======  =======================================================================
Bits    Field    Request word
======  =======  =======================================================================
11:0    offset   Byte offset in the 4 KiB page
56:12   vpn      Virtual page number
72:57   context  Address space of the page
73      write    1 for a put, which needs write permission, 0 for a get, which needs
                 read permission
127:74  tag      Carried through unchanged
======  =======  =======================================================================

======  ===================  ===========================================================
Bits    Field                Translated word
======  ===================  ===========================================================
11:0    offset               From the request
51:12   ppn                  Physical page number when the status is OK, else zero
53:52   status               0 OK, 1 FAULT (the agent answered with a fault), 2
                             RETRY_LIMIT (the retry limit was reached), 3 PERMISSION
                             (the permission bit of the access is 0)
56:54                        Zero
127:57  context, write, tag  From the request
======  ===================  ===========================================================

A translation from a cache hit and one from a replay are built alike. When the
translation is OK but its permission bit for the access (bit 73) is 0, the status is
PERMISSION and the physical page is zero.

=======  =======  ===========================
Bits     Field    Cache word
=======  =======  ===========================
0        valid    The way holds a translation
16:1     context
61:17    vpn
101:62   ppn
103:102  perm     Bit 102 read, bit 103 write
127:104           Zero
=======  =======  ===========================

Fabric messages
---------------

A message is one 128-bit word with its opcode in bits 127:124. Bits not listed for
an opcode are sent as zero and ignored when received. Every message that the block
sends carries in ``node`` the value of CONTROL[15:0] when the block takes the message
for sending. After a write of CONTROL, one message that is then waiting for room in a
full transmit FIFO can still carry the old value.

=======  =======  ================================
Bits     Field    MISS, opcode 0x1, block to agent
=======  =======  ================================
123:118  entry    Miss-table entry
117:114  attempt  Attempt tag of the entry
105:90   context
89:45    vpn
15:0     node
=======  =======  ================================

=======  =====  =========================================
Bits     Field  SHOOTDOWN_ACK, opcode 0x2, block to agent
=======  =====  =========================================
123:116  id     From the SHOOTDOWN
113:106  epoch  New epoch of the SHOOTDOWN
15:0     node
=======  =====  =========================================

=======  =====  ========================================================================
Bits     Field  JOIN, opcode 0x3, block to agent
=======  =====  ========================================================================
123:116  join   Join number, one more than that of the previous JOIN modulo 256, and 1
                for the first JOIN after resets of both domains that overlap in time,
                in either order. A JOIN that a later reset flushes from the transmit
                FIFO still counts, so the agent can see numbers skipped.
15:0     node
=======  =====  ========================================================================

=======  =======  ===================================================
Bits     Field    FILL, opcode 0x8, agent to block
=======  =======  ===================================================
123:118  entry    From the MISS
117:114  attempt  From the MISS
113:106  epoch    Current epoch of the agent
105:104  status   0 OK, 1 fault. Values 2 and 3 are taken as a fault.
103:64   ppn      Physical page number
63:62    perm     Bit 62 read, bit 63 write
=======  =======  ===================================================

=======  =======  ================================
Bits     Field    NACK, opcode 0x9, agent to block
=======  =======  ================================
123:118  entry    From the MISS
117:114  attempt  From the MISS
113:106  epoch    Current epoch of the agent
=======  =======  ================================

=======  =======  ======================================================================
Bits     Field    SHOOTDOWN, opcode 0xA, agent to block
=======  =======  ======================================================================
123:116  id       Returned in the SHOOTDOWN_ACK
115:114  scope    0 page (context and vpn match), 1 context (context matches), 2 all.
                  Value 3 is taken as all.
113:106  epoch    New epoch
105:90   context
89:45    vpn
=======  =======  ======================================================================

=======  =====  ====================================
Bits     Field  JOIN_ACK, opcode 0xB, agent to block
=======  =====  ====================================
123:116  join   From the JOIN
113:106  epoch  Current epoch of the agent
=======  =====  ====================================

The block reads the receive FIFO in order and treats each word as follows. The
current tag and epoch are those of the entry and of the block when the word is read.

+--------------------------------+-----------------------------------+-----------------+
| Word read                      | Outcome                           | Counted in      |
+================================+===================================+=================+
| Parity error or unknown opcode | Dropped                           | DROP_COUNT      |
+--------------------------------+-----------------------------------+-----------------+
| FILL or NACK before the        | Dropped, no state changes and the | DROP_COUNT      |
| JOIN_ACK                       | timer runs on                     |                 |
+--------------------------------+-----------------------------------+-----------------+
| FILL or NACK with an entry     | Dropped, no state changes and the | not counted     |
| beyond ``MT_ENTRIES``, with an | timer runs on                     |                 |
| old attempt tag, or to an      |                                   |                 |
| entry not in WAIT              |                                   |                 |
+--------------------------------+-----------------------------------+-----------------+
| FILL or NACK with the current  | Entry to RETRY, counted against   | NACK_COUNT      |
| tag and a stale epoch, or NACK | the retry limit                   |                 |
| with the current tag           |                                   |                 |
+--------------------------------+-----------------------------------+-----------------+
| FILL with the current tag and  | Entry to DRAIN. Status OK writes  | FILL_COUNT      |
| epoch                          | the cache.                        |                 |
+--------------------------------+-----------------------------------+-----------------+
| SHOOTDOWN                      | Applied, epoch set to its epoch,  | SHOOTDOWN_COUNT |
|                                | SHOOTDOWN_ACK sent                |                 |
+--------------------------------+-----------------------------------+-----------------+
| JOIN_ACK with the number of    | Joined, epoch set to its epoch    |                 |
| the latest JOIN, while waiting |                                   |                 |
| for it                         |                                   |                 |
+--------------------------------+-----------------------------------+-----------------+
| Any other JOIN_ACK             | Dropped                           | DROP_COUNT      |
+--------------------------------+-----------------------------------+-----------------+

After a SHOOTDOWN the block reads no word until it has applied the SHOOTDOWN and its
SHOOTDOWN_ACK is the next word to be written to the transmit FIFO. With that FIFO full,
the words behind the SHOOTDOWN can be read and applied before the SHOOTDOWN_ACK is
sent. SHOOTDOWNs are read, applied and acknowledged one at a time, in the order sent,
and their number outstanding is not limited. The agent must take the block's words on
``fab_tx`` without waiting for the block to take its own words.

An entry's attempt tag returns after 16 MISSes of that entry, whether its earlier
attempts ended by a timeout, a NACK or a shootdown. The agent must therefore answer or
drop a MISS before it has received 15 later MISSes with the same entry index. A reset
can flush a MISS after it has taken its tag, and ``rst_core_n`` restarts the tags, so
the agent must not answer, after it has sent a JOIN_ACK, a MISS that it received before
that JOIN.

The transmit FIFO generates and checks its parity too. A word whose parity fails there
is sent as it was read and is counted in TX_PARITY_COUNT (section *Transmit parity
count*). Release 1.0 sends it alike but does not report the failure. The first word
that the block sends after a reset of either domain is JOIN.

Configuration registers
-----------------------

The registers are 32 bits wide at byte addresses on the AHB-Lite port. Bits not
listed read as 0 and ignore writes. RO registers are read only. A word write to one of
them is refused with ERROR, where releases 1.1 and 1.0 ignore it and answer OKAY.

=======  ===============  ======  ==============  ======================================
Address  Name             Access  Reset           Fields
=======  ===============  ======  ==============  ======================================
0x000    ID               RO      0x52545501      Identifier
0x004    CONTROL          RW      0x00000000      [15:0] node id
0x008    TIMEOUT          RW      0x00001000      [19:0] core cycles from a MISS to its
                                                  timeout (0 is taken as 1)
0x00C    RETRY            RW      0x00002004      [3:0] retry limit, [15:8] backoff in
                                                  core cycles before a resend
0x010    STATUS           RO      0x00800000      [0] joined, [15:8] epoch, [22:16]
                                                  entries not FREE, [23] a sweep is
                                                  active
0x014    HIT_COUNT        RW      0               Lookups decided as hits
0x018    MISS_COUNT       RW      0               Entries allocated
0x01C    MERGE_COUNT      RW      0               Lookups parked on an entry that was
                                                  already allocated
0x020    FILL_COUNT       RW      0               FILLs that moved an entry to DRAIN
0x024    NACK_COUNT       RW      0               Answers with the current tag that
                                                  were a NACK or carried a stale
                                                  epoch, including one that ends the
                                                  miss at the retry limit
0x028    TIMEOUT_COUNT    RW      0               Timeouts
0x02C    ERROR_COUNT      RW      0               Translated words with a status
                                                  other than OK, counted as each
                                                  enters the output buffer of its
                                                  port, which can be before the port
                                                  takes it
0x030    DROP_COUNT       RW      0               Words dropped by the rules above
0x034    SHOOTDOWN_COUNT  RW      0               SHOOTDOWNs applied
0x038    CAPABILITY       RO      ``MT_ENTRIES``  [6:0] miss-table entries
0x03C    TX_PARITY_COUNT  RW      0               Words read from the transmit FIFO
                                                  whose parity check failed (release
                                                  1.1)
=======  ===============  ======  ==============  ======================================

The counters (0x014 to 0x034, and TX_PARITY_COUNT at 0x03C) are 32 bits wide and
wrap from 0xFFFFFFFF to 0. A write of any value clears the counter, and events of the
cycle in which it is cleared are counted after the clear. HIT_COUNT,
MISS_COUNT and MERGE_COUNT can advance by two in one cycle. A retry limit of *n*
allows *n* resends after counted events. The next counted event drains the list with
RETRY_LIMIT, so with a limit of 0 the first counted event ends the miss. A MISS
resent after a shootdown or a fabric reset does not count, and the entry keeps its
count of earlier counted events.

After ``rst_core_n``, STATUS reads 0x00800000 during the reset sweep and then 0 until
the JOIN_ACK arrives. After ``rst_fab_n`` alone, bit 0 is 0 until the JOIN_ACK and bit
23 is set while the sweep runs, and the epoch and the count of entries not FREE keep
their values (0x00000500 after the sweep with epoch 5 and no entry in use).

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high.
IDLE and BUSY get a zero-wait OKAY. A word access (``ahb_hsize`` of 2, address bits
1:0 zero) to a mapped address, other than the refused writes listed below, is answered
with OKAY after wait states, while the
request crosses to the core domain and its acknowledge returns, and completes within
12 clk_fab cycles of its address phase. A write takes effect in the core domain
before ``ahb_hreadyout`` rises. The following get the two-cycle ERROR response
(``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high) and change nothing:

- any size other than a word, and a misaligned or unmapped address (above 0x03C)
- a word write to ID (0x000), STATUS (0x010) or CAPABILITY (0x038)
- any transfer while the core domain is in reset

For a refused size, address or write, and for a transfer whose address phase finds the
core domain seen in reset, the ERROR response starts in the second cycle after the
address phase. A transfer that is already in its wait states when the view of the core
reset rises gets ERROR too, starting in any cycle up to its 12-cycle completion limit
(section *Resets at the ports*). A refused write leaves the next transfer unaffected,
and reads of the three registers are answered with OKAY as before. ``ahb_hrdata`` is
defined only in the last cycle of a read answered with OKAY. Releases 1.1 and 1.0
ignore a word write to ID, STATUS or CAPABILITY and answer it with OKAY, and refuse
every other size there, as 1.2 does. In release 1.0 the mapped range ends at 0x038,
and 0x03C is answered with ERROR.

Transmit parity count
---------------------

TX_PARITY_COUNT counts the words read from the transmit FIFO whose parity check
failed. A word counts once, when it is delivered, that is when the fabric port takes
it (``fab_tx_valid`` and ``fab_tx_ready`` high at a rising edge of clk_fab). It is still sent as it was read,
and the fabric messages and ports are the same as in release 1.0.

The count is kept in the core domain, and a failure reaches it through a crossing. A
failure delivered at least 4 clk_fab cycles before the address phase of a read is
included in the value that the read returns. A failure delivered after
``ahb_hreadyout`` rises at the end of the read is not, and one delivered in between
may or may not be. As with the other counters, a failure that reaches the core domain
in the cycle of a write to 0x03C is counted after the clear and is not lost.

The crossing carries the count of failures modulo 8, so the count is exact only while
clk_core runs at no less than a sixth of the clk_fab frequency whenever the fabric port
takes words. With clk_core stopped or slower, more than 7 failures between two core
samples are undercounted by a multiple of 8.

The ID register has no revision field and reads 0x52545501 in every release. Software
tells the releases apart by two transfers, made more than 16 clk_fab cycles after the
last edge of ``rst_core_n`` and after the first three clk_fab edges that follow the
release of ``rst_fab_n`` (section *Resets at the ports*):

=====================================  =======  =======  =======
Transfer                               1.0      1.1      1.2
=====================================  =======  =======  =======
Word write of any value to ID (0x000)  OKAY     OKAY     ERROR
Word read of 0x03C                     ERROR    OKAY     OKAY
=====================================  =======  =======  =======

Neither transfer changes any state, in any release. Release 1.3 answers both as 1.2
does, and differs from it only in the corrections listed in the release notes.

Resets at the ports
-------------------

A reset is held for at least 8 cycles of its clock, with both clocks running.
An AHB-Lite transfer gets ERROR while the fabric domain sees the core domain in
reset. That view follows ``rst_core_n`` within 16 clk_fab cycles of each of its
edges. A transfer within 16 clk_fab cycles of either edge can get either response,
and all transfers between the two windows get ERROR. The slave is in reset from the fourth clk_fab edge after ``rst_fab_n`` falls up to the
third edge after it rises. A transfer whose address phase is taken in that window gets
the two-cycle ERROR, reads of every register included, starting in the first cycle
after the address phase. With no transfer presented, ``ahb_hreadyout`` is high and
``ahb_hresp`` low. A transfer whose address phase is taken at one of the first three
edges after the fall, or that is still in its wait states at the fourth, gets OKAY with
its full effect, within its 12-cycle completion limit, if its request has already
crossed to the core domain. Otherwise it
gets ERROR, starting by the first cycle after the fourth edge, and changes nothing.
Which of the two it gets depends on the phase between the clocks, so software must
expect either. After these
edges the fabric domain can still see the core domain in reset while the FIFO reset
handshake runs, which ends as ``fab_rx_ready`` rises. A transfer whose address phase is
taken at an edge at which ``fab_rx_ready`` is still low gets either ERROR, starting in
the second cycle after the address phase, or the response it gets outside a reset. From
the first edge at which ``fab_rx_ready`` is high, transfers behave as outside a reset.

+------------------+---------------------------------+---------------------------------+
| Port             | rst_core_n                      | rst_fab_n                       |
+==================+=================================+=================================+
| ``req*_ready``   | Low, and after the release low  | Can go low while the sweep runs |
|                  | until the reset sweep ends, at  |                                 |
|                  | most 300 clk_core cycles        |                                 |
+------------------+---------------------------------+---------------------------------+
| ``xlate*_valid`` | Low. A word that was not taken  | Translations in flight are      |
|                  | is lost.                        | delivered                       |
+------------------+---------------------------------+---------------------------------+
| ``fab_tx_valid`` | Low until the FIFO reset        | Low until the FIFO reset        |
|                  | handshake ends, then JOIN first | handshake ends, then JOIN first |
+------------------+---------------------------------+---------------------------------+
| ``fab_rx_ready`` | Low until the FIFO reset        | Low until the FIFO reset        |
|                  | handshake ends                  | handshake ends                  |
+------------------+---------------------------------+---------------------------------+
| AHB-Lite         | ERROR for all transfers.        | ERROR for a transfer taken in   |
|                  | Registers and counters to their | reset. A transfer cut by the    |
|                  | reset values.                   | reset gets OKAY with its effect |
|                  |                                 | or ERROR without. Registers     |
|                  |                                 | and counters are kept.          |
+------------------+---------------------------------+---------------------------------+

TX_PARITY_COUNT follows the counters, with these two cases for a failure that was
delivered but has not yet reached the count:

* ``rst_core_n`` alone clears the count to 0. A failure in flight at the reset, or
  delivered while the core domain holds for the FIFO reset handshake, is not counted.
* ``rst_fab_n`` alone keeps the count. Every failure delivered before the fabric reset
  is counted, and none is delivered during it because ``fab_tx_valid`` is low.

A word that a port did not take during a reset stays with its sender and is taken
once the port is ready again. Words in the FIFOs at the reset are lost. A FILL or
NACK that the block has read but that the miss table has not taken when the core
domain sees ``rst_fab_n`` is lost too, and its entry sends its MISS again with a new
attempt tag after the JOIN_ACK. A request
offered in the first cycle after ``rst_core_n`` rises is taken after the sweep and
misses, because the cache is invalid. Its MISS follows the JOIN_ACK.

Where requests meet
-------------------

================================  ======================================================
Case                              Outcome
================================  ======================================================
Same page, both lanes, one cycle  Cannot be looked up in one cycle, because a page
                                  hashes to one bank and a bank takes one lookup per
                                  cycle. The older request goes first and equal ages
                                  alternate between lanes.
Same page, both lanes             Both hit, or share one entry and one MISS. Each leaves
                                  on the port of its lane in that port's order. There is
                                  no order between the ports.
Same page, one lane               Translations leave in acceptance order. Misses merge
                                  onto one entry, in consecutive cycles too, and one
                                  MISS is sent.
Fill and lookup of its page       A lookup that meets the entry in SEND, HELD, WAIT or
                                  RETRY parks. One that meets it in DRAIN is cancelled with
                                  the younger requests of its lane and reissued once the
                                  entry is FREE, and then hits. No lookup hits the new
                                  cache word before the replays of its page are
                                  accepted.
Shootdown and fill                A FILL read before the SHOOTDOWN is written to the
                                  cache before the invalidation, which removes it if it
                                  is in scope. A FILL read after it carries the new
                                  epoch and is kept. A FILL with an older epoch sends
                                  its entry to RETRY.
Shootdown and a held replay       SHOOTDOWN_ACK waits until the held replay is accepted.
                                  If it was the last request of its entry, the entry is
                                  then freed. If requests remain, the entry goes to
                                  RETRY and they leave after a new FILL.
Shootdown and lookups             Lookups stall from the start of the invalidation until
                                  it is done and the lookups in flight have passed DC. A
                                  later lookup of a page in scope misses the cache.
Replay and hit on one port        The replay wins and the hit waits in the output
                                  buffer. They are for different pages, so no order
                                  applies.
Two merges in one cycle           The lookups are in different banks, so they are for
                                  different pages and entries. Both park, bank 0 first,
                                  and each list keeps its order.
Configuration write in traffic    A new timeout applies to MISS messages written after
                                  the write completes, and a MISS written earlier keeps
                                  the timeout in force when it was written. A new retry
                                  limit or backoff applies to the counted events read
                                  after the write completes.
JOIN_ACK or FILL during a reset   Not taken, because ``fab_rx_ready`` is low. Once
                                  taken, a FILL or NACK is dropped until the JOIN_ACK of
                                  the latest JOIN, and a JOIN_ACK of an earlier JOIN is
                                  dropped.
Answer with an old attempt tag    Dropped without a count. The entry, its timer and
                                  its retry count are unchanged.
Current tag, stale epoch          The entry goes to RETRY, the retry count advances, and
                                  the MISS is sent again with a new attempt tag after
                                  the backoff.
Timeout and answer                The timer stops while the answer waits unread in the
                                  receive FIFO. A timeout in the cycle in which the
                                  answer becomes readable wins, and the answer is then
                                  dropped as an old attempt.
Reset during a shootdown          The SHOOTDOWN_ACK is not sent. The JOIN that follows
                                  the reset acknowledges the shootdown.
================================  ======================================================
