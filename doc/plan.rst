Boleite-RTU specification
=========================

Boleite-RTU is the remote translation unit on the network side of the NIC. Remote
puts and gets arrive on two request ports with a virtual address. The unit looks
each address up in a 2,048-entry translation cache and sends the request out,
translated, on the translated port with the same number. A request that misses is
held in the miss table and its request word is parked in a pending list. One MISS
message for each missing page goes over the fabric to the shared translation agent.
The agent answers with a FILL, which is written to the cache and releases the parked
requests through the replay path. The agent can also revoke translations with a
SHOOTDOWN, which the unit applies to the cache and to the misses in flight before it
acknowledges.

The block is one flat level, ``boleite_rtu``, in ASAP7 at 1.5625 GHz. It holds
about 78,000 standard cells (estimate) and 18 SRAM macros. Field layouts, sizes and
the set hash are defined in ``rtu_pkg``, and everything seen at the ports and
registers is specified in *Boleite-RTU interface*.

Throughput is two translations per cycle when the two lookups fall in different
banks and one per cycle when they fall in the same bank. The hit latency is at most
6 cycles without contention. Distinct-page misses are limited by the miss-table
depth to at most ``MT_ENTRIES`` per fabric round trip.

Units
-----

Every macro, clock gate, clock mux and synchronizer sits behind a wrapper
(``rtu_sram_256x128``, ``rtu_sram_256x32``, ``rtu_regfile_32x46``,
``rtu_clock_gate``, ``rtu_clock_mux`` and ``rtu_sync``). The signals between units
are listed in *Unit interfaces*. All units run on clk_core except the fabric FIFOs
and ``rtu_config``, which cross between clk_core and clk_fab.

=======================  ==============  ===============================================
Unit                     Region          Function
=======================  ==============  ===============================================
``rtu_intake``           always on       Port registers and skid buffers of both request
                                         lanes, set hash, bank arbitration, credits,
                                         reissue of cancelled requests, wake terms
``rtu_cache_bank`` (2)   bank 0, bank 1  Four way macros, read, tag compare, way select,
                                         fill and invalidate writes, replacement state
``rtu_miss_table``       miss table      ``MT_ENTRIES`` entries, registered match of
                                         both lookups, bypass, merge, allocation, entry
                                         state and timers
``rtu_pending``          pending lists   Park queue, 512 parked requests in linked lists
                                         (one list per entry), free list
``rtu_replay``           replay path     Drain of the list of a completed entry and
                                         building of its translated words
``rtu_output``           always on       Per-port merge of lookup results and replays,
                                         output buffers, east port registers
``rtu_fabric``           always on       MISS sending, answer decode, epoch and attempt
                                         checks, timeout, NACK retry with backoff, retry
                                         limit, JOIN
``rtu_shootdown``        always on       Shootdown and reset sweeps of both banks,
                                         marking of entries, acknowledge
``rtu_fabric_fifo`` (2)  south           Two-clock FIFOs, 32 words deep, each over three
                                         32x46 macros
``rtu_config``           always on       AHB-Lite slave on clk_fab, register file in the
                                         core domain, request and acknowledge crossing
``rtu_clock_control``    root            Scan clock muxes, the five regional gates and
                                         their enable registers
=======================  ==============  ===============================================

Hit pipeline
------------

A request is accepted at the edge E0 at which its valid and ready are both high.
The hit latency counts the clk_core edges from E0 to the edge at which the
translation is first presented with valid high on the translated port.

====  =====  ===========================================================================
Edge  Stage  Work
====  =====  ===========================================================================
E0    I0     Request port registers at the west edge
E1    I1     Set hash, bank arbitration, credit check, lookup registers beside each bank
             and beside the miss table
E2    RA     The way macros of the bank latch the set index, the miss table registers
             the lookup keys
E3    TC     Tag compare of the four ways on the macro outputs, registered as per-way
             hit bits and four physical pages. Match of both keys against all entries,
             registered
E4    DC     Match masked with the current entry states, bypass compare, way select,
             decision (hit, park or cancel), replacement update
E5    ST     Steering to the output port of the lane, merge with replays, translated
             word built
E6    OUT    Translated port registers at the east edge
====  =====  ===========================================================================

The set index is nine bits. Bit 0 is the XOR of bit 0 of the virtual page and bit 0
of the context, and selects the bank, so consecutive pages of one context alternate
banks. The upper eight bits index one of 256 sets in the bank and are the XOR of
three 8-bit fields of the page (bits 8:1, 16:9 and 24:17) and the two bytes of the
context. The same page always hashes to the same bank, so two lookups in one cycle
cannot be to the same page.

Each bank takes one lookup per cycle. Two requests in different banks both issue at
I1 in one cycle. Two requests in one bank issue one at a time, the older first, and
requests of equal age alternate between the lanes.

The miss table compares both keys (context and virtual page, 61 bits) against all
entries in TC, against the table as it stood at E2, and registers the match. In DC the
registered match is masked with the current entry states. The at most two entries
allocated at E3 are covered by a bypass compare of each key against their keys. The
registered match bits of those entries are cleared, because they were computed
against the keys that the entries held before the allocation, and the bypass
compare alone decides for them. Same-page misses in consecutive cycles therefore
merge.

The DC decision takes a match with an entry that is not FREE ahead of a cache hit,
because the cache can already hold the fill of an entry that is still draining. The
decisions are as follows.

==========================================  ========  ==================================
Condition at DC                             Decision  Effect
==========================================  ========  ==================================
Match with an entry in SEND, HELD, WAIT or  park      Request joins the tail of that
RETRY                                                 entry's list
Match with an entry in DRAIN                cancel    Request and the younger requests
                                                      of its lane in flight are
                                                      cancelled and reissued by the
                                                      intake once the entry is FREE
No match, cache hit                         hit       Translated word from the selected
                                                      way
No match, cache miss                        park      A FREE entry is allocated in SEND
                                                      and the request heads its new list
==========================================  ========  ==================================

The way macros present their output for one cycle only, so no stage after RA can
hold a lookup. The intake therefore issues a lookup at I1 only with a credit that
reserves a FREE entry, a park place and a place in the output buffer of its lane.
The entry and park reservations are returned when the DC decision is registered. The
output place is kept by a hit until its translated word is accepted at the port, and
returned at DC by a park or a cancel. The intake keeps each request until its DC
decision, so that a cancelled request can be issued again in order. Fill writes,
shootdown sweeps and the reset sweep take I1 slots in the bank that they use.

Miss path
---------

An entry holds the key of its page, a state, an attempt tag of 4 bits, a retry
count, a timer and the head and tail of its list. Its states are listed below.

=====  ===========================================================================
State  Meaning
=====  ===========================================================================
FREE   Not in use. Its key is stale and is masked out at DC.
SEND   Allocated, MISS not yet handed to the fabric engine
HELD   MISS held by the fabric engine, not yet written to the transmit FIFO
WAIT   MISS written with the current attempt tag, timer running
RETRY  The attempt ended without a fill. The MISS is sent again after the backoff.
DRAIN  Completed. The list is replayed with the fill data or with an error status.
=====  ===========================================================================

The attempt tag advances by one whenever the entry leaves WAIT, so each MISS carries
the tag after that of the previous MISS of its entry, a tag returns only after 16
MISSes, and only an entry in WAIT can match an answer with its current tag. The tags
restart at 0 after ``rst_core_n``. The transitions are these.

===========  =====  ====================================================================
From         To     Event
===========  =====  ====================================================================
FREE         SEND   Allocation at DC
RETRY        SEND   The backoff has passed. With a backoff of 0 an attempt that ends
                    goes to SEND at once.
SEND         HELD   The fabric engine takes the MISS into its holding register
HELD         WAIT   MISS written to the transmit FIFO, once the block has joined. The
                    timer starts at the write.
HELD         SEND   A fabric reset, not counted. The attempt tag is kept.
WAIT         DRAIN  FILL with the current tag and epoch. Status OK writes the cache. A
                    fault status writes nothing and the list drains with the fault
                    status.
WAIT         RETRY  NACK with the current tag, an answer with the current tag and a
                    stale epoch, or a timeout, each counted against the retry limit. A
                    shootdown in scope or a fabric reset, not counted.
WAIT         DRAIN  A counted event when the retry count has reached the limit. The list
                    drains with the retry-limit status.
DRAIN        RETRY  A shootdown in scope or a fabric reset, for an entry completed with
                    status OK whose list still holds requests to replay (queued parks
                    included)
DRAIN        FREE   The output stage accepts its last replay. For status OK the fill
                    must also have been written to the cache, and every lookup that
                    read the set before that write must have passed DC and been
                    cancelled.
===========  =====  ====================================================================

An entry in HELD ignores a shootdown and cannot time out, because its MISS has not
been written. An answer with an old attempt tag is dropped and changes nothing. A
DRAIN entry with nothing left to replay stays in DRAIN when a shootdown or fabric reset arrives,
and is freed as the table gives. An entry completed with an error
status is not recalled by a shootdown, because it delivers no translation. The
attempt tag wraps after 16 MISSes of an entry, so the agent must answer or drop a MISS
before it has received 15 later MISSes of that entry, whatever ended the attempts
between (*Boleite-RTU interface*, section *Fabric messages*).

The timer counts core cycles from the write of the MISS to the transmit FIFO, and a
timeout of *n* cycles (0 is taken as 1) expires *n* running cycles after the write. It
stops while the receive FIFO holds
words that the fabric engine has not read, so that an answer held up inside the
block does not time out. The timeout, the retry limit and the backoff come from the
configuration registers.

A fill with status OK writes the cache word to a way of the set. If the set already
holds the key, that way is rewritten, so that a key is not valid in two ways at once.
Otherwise an invalid way is chosen first, then the way named by the replacement
state of the set.

Pending lists and replay
------------------------

A parked request is kept whole as one 128-bit payload word. The 512 slots are split
by their low bit over the two payload macros, and the two link macros are split the
same way. A link word holds the next pointer of one slot and its free-list link, so
a link is written in one access without a read-modify-write, because the macros have
no write mask. A short queue of free slots is kept in registers and refilled from
the free list in idle cycles. The head and tail of each list are kept in
registers.

Two lookups can both park in one cycle while the pending macros take one park per
cycle. A park queue between DC and the pending macros absorbs the difference. A
place in it is part of the I1 credit, and the count of parks that can still be taken
covers free slots and queue places together. A drain includes the parks of its
entry that are still queued, so no request of a list is left behind.

Once an entry is in DRAIN, the replay path reads its list from the head, one
request per cycle, and builds each translated word from the request and the fill
data. The permission check of a hit is applied to each replay as well. Requests to
one page leave each port in the order in which that port accepted them, and
requests to different pages have no order. Replays win the merge at the output port
over lookup results, and a replay is read only when its port has a place held for
it.

Macro accesses per cycle
~~~~~~~~~~~~~~~~~~~~~~~~

Each pending macro has a single port. The accesses of a park, a replay, a free and
a refill in each cycle are given in the section *Pending macro accesses* of *Unit
interfaces*. The target is one park and one replay per cycle.

Fabric protocol and shootdown
-----------------------------

Each message is one 128-bit word. The block sends MISS, SHOOTDOWN_ACK and JOIN. The
agent sends FILL, NACK, SHOOTDOWN and JOIN_ACK, and its messages arrive in the order
in which it sent them. Layouts and the drop rules are in *Boleite-RTU interface*.

The agent stamps each FILL and NACK with its current shootdown epoch, and each
SHOOTDOWN carries the next epoch. The block keeps the epoch of the last SHOOTDOWN or
JOIN_ACK that it received. An answer with the current attempt tag and another epoch
is stale and sends the entry to RETRY.

The fabric engine reads the receive FIFO in order, and after a SHOOTDOWN it reads
nothing more until it has applied the SHOOTDOWN and its SHOOTDOWN_ACK is the next word
to be written to the transmit FIFO, so SHOOTDOWNs are taken one at a time
(*Boleite-RTU interface*, section *Fabric messages*). The shootdown engine waits until
all fills taken before the SHOOTDOWN have been written, then stalls lookups and
invalidates. A page scope invalidates the matching way of the one set that the page
hashes to. A context or all scope sweeps all 256 sets of both banks. Lookups issue
again once the invalidation is done and the lookups in flight have passed DC. The
entries in scope then move as the transition table says. SHOOTDOWN_ACK is written to
the transmit FIFO once no translation made before the shootdown remains in the
pipeline, the replay path or the output buffers.

JOIN and resets
---------------

After a reset of either domain the block sends JOIN and sends no MISS until the
matching JOIN_ACK arrives. JOIN is sent after the reset sweep, once no translation
made before the reset remains in the pipeline, the replay path or the output
buffers. The agent answers with JOIN_ACK, which carries its current epoch and
follows all answers that it sent earlier to this block. JOIN also acknowledges
every shootdown that the agent sent before it received the JOIN, so the block drops
a SHOOTDOWN_ACK that it had not yet sent at the reset. FILL and NACK are dropped
until the JOIN_ACK arrives, and the agent answers no MISS from before the JOIN after
its JOIN_ACK (*Boleite-RTU interface*, section *Fabric messages*), so entry indexes and
attempt tags that restart after a reset cannot meet an answer from before it. A
SHOOTDOWN that arrives before the JOIN_ACK is applied and acknowledged as usual.

Each JOIN carries a join number, which the JOIN_ACK returns, and the block takes only
the JOIN_ACK with the number of its latest JOIN. Without it, two resets in quick
succession let the JOIN_ACK of the earlier JOIN release the block while an answer to
a MISS from before the second reset is still on its way. The join number is an 8-bit
count of JOINs sent. It restarts at 1 after resets of both domains that overlap in
time, in either order, that is when the core reset is active while the fabric reset's
handshake is still running. A JOIN that a later reset flushes from the transmit FIFO
still counts, so the agent can see numbers skipped.

The resets ``rst_core_n`` and ``rst_fab_n`` are asynchronous at the pins and
synchronized into their own domain. Every register has a synchronous reset, because
no ASAP7 scan flop has an asynchronous one. A reset of one domain alone does the
following.

+------------+------------------------------------+------------------------------------+
| Reset      | Core domain                        | Fabric domain                      |
+============+====================================+====================================+
| rst_core_n | Miss table and lists emptied,      | Both FIFOs flushed through the     |
|            | attempt tags and epoch to 0,       | reset handshake, fab_rx_ready and  |
|            | configuration and counters to      | fab_tx_valid low. AHB transfers    |
|            | their reset values, request and    | end with an ERROR response.        |
|            | translated ports idle. Then the    |                                    |
|            | cache is swept invalid and JOIN is |                                    |
|            | sent.                              |                                    |
+------------+------------------------------------+------------------------------------+
| rst_fab_n  | Cache swept invalid, because a     | Port registers, AHB slave and the  |
|            | shootdown in flight can be lost.   | fabric side of both FIFOs reset.   |
|            | Entries in WAIT, and entries in    | No transfer is accepted.           |
|            | DRAIN with requests left, go to    |                                    |
|            | RETRY. FIFOs flushed. Then JOIN is |                                    |
|            | sent. Configuration and counters   |                                    |
|            | are kept.                          |                                    |
+------------+------------------------------------+------------------------------------+

Neither domain resets a FIFO pointer alone. A reset of either domain takes both
sides of both FIFOs through a four-phase handshake across the crossing, and each
side holds its port idle and its pointers at zero until the other side has
acknowledged, so the synchronized Gray pointers do not see a one-sided jump.

No port accepts a transfer while the logic behind it is in reset. The request ports
stay not ready until the reset sweep has ended. Cache contents are not reset, and
the sweep writes all 256 sets of both banks to invalid.

Protocol models
---------------

The fabric protocol and the lookup pipeline are model-checked at the smallest size
at which requests collide. The message model has two entries, two pages, eight
attempt tags, a retry limit of two, lists of two, two shootdowns, channels three
words deep and four join numbers. It treats a message that a state does not expect
as an error, and checks that no shot-down page is cached or delivered and that
all entries are freed and all shootdowns acknowledged. The rules for an empty DRAIN,
JOIN acknowledging shootdowns, JOIN after the drain and the join number can each be
switched off to show the counterexample that they fix. The model leaves out the
cache sets and ways (one line per page), the context scope, the fault status, the
backoff, node ids and parity.

The pipeline model follows I1 to OUT cycle by cycle for two lanes and two banks,
with the registered match, the bypass, the park queue, cancel and reissue, and the
replay merge. It checks order per port and page and the absence of deadlock. Each
counterexample of either model becomes a testbench run.

Memories
--------

=========================  =====================  =====  ===============================
Use                        Macro                  Count  Instances
=========================  =====================  =====  ===============================
Cache ways, banks 0 and 1  ``fakeram_256x128``    8      ``u_bank0/u_way0..3``,
                                                         ``u_bank1/u_way0..3``
Pending payload            ``fakeram_256x128``    2      ``u_pending/u_payload0..1``
List and free-list links   ``fakeram7_256x32``    2      ``u_pending/u_link0..1``
Fabric FIFOs (1R1W)        ``fakeregfile_32x46``  6      ``u_fab_tx/u_ram0..2``,
                                                         ``u_fab_rx/u_ram0..2``
=========================  =====================  =====  ===============================

A cache word holds a valid bit, the context (16 bits), the virtual page (45 bits of
a 57-bit address with 4 KiB pages), the physical page (40 bits of a 52-bit address)
and two permission bits. A FIFO word is 138 bits: the 128-bit message, eight parity
bits (even parity over each 16-bit group) and two zero bits, spread over three
macros. Parity is written with the word and checked when it is read. A received
word that fails is dropped and counted in DROP_COUNT. A transmitted word that fails
is sent as read, because the fabric side has no path to report it.

The macros have a typical view only, so their timing arcs are derated by 10% and
the figures that rest on them are estimates. The kit's models of the fakeram
macros write the OR of the old and new word, and the model of the 32x46 register
file has the wrong ports, so the testbench and gate-level simulation use the
models that the project writes for the three macros.

Clocking
--------

========  ================================  ========  ========================
Clock     Source                            Period    Setup / hold uncertainty
========  ================================  ========  ========================
clk_core  NIC clock generator               640 ps    20 / 8 ps
clk_fab   fabric, asynchronous to clk_core  833.3 ps  25 / 8 ps
scan_clk  chip test controller, shift only  4,000 ps  25 / 8 ps
========  ================================  ========  ========================

The clk_core trunk runs from its pin on the south edge straight north to the clock
root at the top of the logic band, in the middle of the macro row. The scan clock
mux of the domain and the five regional gates sit at the root. The gates drive the
regions of bank 0, bank 1, the miss table, the pending lists and the replay path.
The always-on branch feeds the other core units and passes a delay matched to a
regional gate, so that its leaves arrive with the gated ones.

Each gate has one enable register beside it, loaded with the OR of at most four
wake terms of its region. A term raised in cycle *c* opens the gate for edge *c* + 2,
so a unit raises its term one cycle before the first edge that it needs and holds it
through the last one. A gate closes only after the last access of its region. The
enable registers reset to 1, so all gates are open during reset and the synchronous
resets of the gated registers take effect.

=============  =========================================================================
Gate           Wake terms
=============  =========================================================================
bank 0         Request held in the intake, bank 0 lookup between I1 and DC, pending
               fill, active sweep
bank 1         Request held in the intake, bank 1 lookup between I1 and DC, pending
               fill, active sweep
miss table     Request held in the intake, lookup between I1 and DC, an entry not FREE
pending lists  Request held in the intake, park queue not empty, busy replay, free-slot
               queue not full
replay path    An entry in DRAIN, busy replay
=============  =========================================================================

Synthesis adds fine clock gates inside the regions and inside the always-on units,
one for each register enable of at least four bits. Synthesis leaves a multiplexer
where an enable comes from an input port, which it judges too late for a gate, so
the wide words of the always-on units have gates of their own in the RTL: the
request port words (request valid), the translated port and skid words (load of
each), and the input word and the three output stages of each fabric FIFO. The
miss table and the pending lists get no fine gates, because their enables come out
of the one-cycle decision logic late in the cycle, while a gate is clocked about
70 ps before its registers and needs about 80 ps of setup. Their regional gates
close them when the block is idle. When the block is idle, with both clocks
running, no traffic and no outstanding miss, all five regional gates are closed and
under 10% of the registers are clocked. The test enable of every gate, the fine gates
that synthesis adds included, is test_mode.

The insertion delay of clk_core is built to a budget per segment, because a stock
tree through the scan mux, a regional gate and a fine gate reaches about 435 ps in
LVT (estimate) against the limit of 380 ps.

===========================================================  ======
Segment                                                      Budget
===========================================================  ======
Pin to root                                                  90 ps
Scan mux                                                     40 ps
Regional gate, or the matched delay of the always-on branch  35 ps
Region tree                                                  170 ps
Fine gate                                                    40 ps
Total                                                        375 ps
===========================================================  ======

The measured tree of the routed design (commit ``8dc9415``, ``make clock-corners``,
one corner a session with its own extraction) gives the latest arrival and the skew
of the rising edge at the register clock pins, late derate included, as insertion /
skew for each region and corner.

========================  =========  ===============  ===============  ===============
Domain and region         Registers  SS (ps)          TT (ps)          FF (ps)
========================  =========  ===============  ===============  ===============
clk_core all regions      18997      303.3 / 31.0     234.7 / 24.6     199.6 / 23.0
clk_core always-on        7205       303.3 / 30.2     234.7 / 23.2     199.6 / 20.2
clk_core bank 0           1489       291.2 / 18.9     225.9 / 15.8     191.9 / 14.3
clk_core bank 1           1489       291.9 / 17.9     225.2 / 13.5     190.8 / 14.1
clk_core miss table       4876       290.0 / 9.5      229.1 / 9.5      198.0 / 10.7
clk_core pending lists    3224       290.7 / 11.9     223.4 / 11.5     188.4 / 11.5
clk_core replay path      714        292.5 / 20.1     226.3 / 12.0     193.4 / 9.4
clk_fab                   660        212.4 / 13.2     166.0 / 12.5     141.5 / 12.5
========================  =========  ===============  ===============  ===============

Clock buffers are SLVT, which costs a few hundred cells of the SLVT share. The skew
limit of 60 ps holds between the earliest and the latest register of all clk_core
regions together, not within each region alone. Insertion delay and skew are still
reported for each region. clk_fab and scan_clk are held to the same insertion and
skew limits within their domains.

The crossings between clk_core and clk_fab are the two FIFOs (Gray pointers through
two-flop synchronizers), the configuration request and acknowledge, and the reset
indications. Each is bounded by a maximum delay of 640 ps, the shorter period, with
hold not checked, and not by clock groups.

Scan has 16 chains, 14 on clk_core and 2 on clk_fab, inserted after synthesis and
stitched by location after global placement. Once the clock tree is built, each chain
is reordered so that the flops of one clock leaf follow each other. Neighbours on
different leaves see the skew between them on their scan-in hold check, and before the
reorder they took about two thirds of the design's hold buffers. In the RTL
``scan_out`` is tied low. The chains stay within
one clock domain, so no lock-up latch is needed, and no chain ends on the first
stage of a synchronizer. In shift, scan_clk reaches all registers through the clock
mux at the root of each domain, each clock gate passes the clock through its test
enable, and the synchronized resets are held inactive.

Modes
-----

=====  =========  =======  =========================
Mode   test_mode  scan_en  Clocks
=====  =========  =======  =========================
func   0          0        clk_core and clk_fab
shift  1          1        scan_clk on all registers
=====  =========  =======  =========================

Floorplan
---------

The core is a rectangle at 62% utilization with a width of 1.5 times its height.
The area is derived from the LEF sizes of the macros and an average cell area.

================  ======================================================================
Area              Item
================  ======================================================================
14,045 um2        Ten ``fakeram_256x128``, 16.72 x 84.0 um each
702 um2           Two ``fakeram7_256x32``, 8.36 x 42.0 um each
613 um2           Six ``fakeregfile_32x46``, 6.08 x 16.8 um each
about 11,700 um2  78,000 standard cells at about 0.15 um2 each after scan, tree, taps
                  and repair (estimate)
about 27,060 um2  Sum
about 43,650 um2  Core at 62% utilization
================  ======================================================================

At 3:2 the core is about 256 um wide and 171 um high. These figures set the first
floorplan.

The outline was fixed at RTL freeze from the routed run of the frozen RTL on a trial
outline of 267.408 x 176.850 um (runs table, clock gating, 62.81% there). The die is
at 3:2, and the core is inset by 2.16 um (eight rows) on every side.

==============  ===================================================================
Area            Item
==============  ===================================================================
14,143.6 um2    Standard cells of the routed design, taps and fill left out
200.3 um2       Tap cells
15,359.9 um2    The 18 macros
29,703.8 um2    Sum
47,909 um2      Core at 62% utilization
47,868.2 um2    Core of 269.028 x 177.930 um, on the site and row grid (62.05%)
49,822.8 um2    Die of 273.376 x 182.250 um, width over height 1.500
==============  ===================================================================

The core height is 659 rows of 0.27 um and the width 4,982 sites of 0.054 um. From
then on the outline is one of the specification's limits, held by the goal
``die_area_um2`` of at most 49,822.8 um2 and by the outline check, which also
requires the routed utilization to stay within one point of 62%.

The ten tall macros stand in one row along the north edge of the core, flush with
it. From west to east they are the four ways of bank 0, the four ways of bank 1 and
the two payload macros. Their pins are on one long side, on M4, so they are placed
as five face-to-face pairs, the west macro of each pair in R180 and the east one in
MX. The clock, address and control pins are then at the south end, next to the logic
band and the clock root. Each pair faces a channel of about 15 um that holds the tag
compare and the write path of its ways, and the pinless sides of neighbouring pairs
abut. The row is 10 x 16.72 + 5 x 15 = 242 um long, which leaves about 14 um of the
core width. The logic band below the row is about 87 um high.

The logic band follows the data flow from west to east. The intake is at the west
edge, next to the request pins. The miss table sits in the center directly south of
the two banks, so that both bank results and the allocation write-back stay short.
The lookup keys are registered beside it, not fanned out from the bank channels,
because the center is the most congested spot. The replay path and the output stage
are at the east edge, next to the translated pins. The fabric engine, the shootdown
engine and the configuration block are in the south center. The two link macros
stand on the south edge under the payload macros, and the six FIFO macros stand on
the south edge beside the fabric pins. The clk_core pin is on the south edge
directly below the clock root.

Signals route on M1 to M7. The power grid uses M1 and M2 rails, M5 and M6 straps
(also over the macros, whose supply pins are on M4) and M7 straps, which are the
supply pins of the block. The static IR drop limit is 2% of 0.7 V, 14 mV per rail.
The analysis assumes 3 mW for each 256x128 macro, 1.5 mW for each 256x32 and 0.8 mW
for each 32x46, 37.8 mW in all (estimates).

Spare cells and ECO
~~~~~~~~~~~~~~~~~~~

Spare logic cells are placed for later metal-only changes. After global placement,
83 groups are spread on a grid over the core at its aspect, and a group whose grid
point falls on a macro moves beside it, so the macro channels get spares too. Each
group holds a tie-low cell, INVx2, BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, AOI22x1
and OAI22x1 (RVT), named ``spare_<group>_<cell>``, with every input tied low. They are
dont_touch, so repair keeps them. The 747 cells take 72.6 um2, 0.54% of the standard
cells at global placement, and raise the routed utilization by 0.15 points. No spare
flop is placed, because a flop outside the RTL would stand outside the scan chains and
outside the register pairing of the equivalence proofs.

The ECO stage runs on the routed database. It times all four scenes, a script turns
the reports into edits (one Vt step faster on the cells of a failing setup path, delay
cells ahead of a failing hold endpoint, and repair_design for slew and capacitance),
and the edits are applied with an incremental global and detailed route. With nothing
to fix, the routed database is carried over unchanged. ``make eco-case`` plants a hold
miss on a copy of the routed design and shows the stage mend it.

Sizes and margins
-----------------

Miss-table depth
~~~~~~~~~~~~~~~~

Each entry completes at most one miss per fabric round trip plus the time spent
inside the block. With the agent model's round trip set to 1.0 us, measured from
the acceptance of the MISS on fab_tx to the presentation of the FILL on fab_rx, the
time inside the block is about 16 core cycles and 7 fabric cycles, about 16 ns
(estimate). It counts the MISS write and its pointer crossing, the receive crossing
and decode, the drain of a one-request list, the free and the next allocation. One
entry then gives about 0.98 misses per us. The specification's limit of 0.9 misses
per us for each entry allows up to 111 ns inside the block, about seven times the
estimate. The fabric port carries one word per clk_fab cycle, far more than the
misses need. The measured figure comes from the ``missrate`` run.

Output buffer
~~~~~~~~~~~~~

Each translated port has a buffer of 8 words ahead of its port register and the
skid register behind it. A lookup takes a place in the buffer of its lane when it
issues at E1, and releases it when the word moves on to the port register, at E6 at
the earliest. The free count is a register, so the intake issues on it at E7. A
place is therefore held for six issue cycles, and six places keep a lane at one
translation per cycle. One place is kept for the replay path and the eighth is
margin.

Park queue
~~~~~~~~~~

Each lookup reserves a park place when it issues and returns it when its decision
is registered at E4, so the intake can use the place again for the issue at E5. A
reservation is therefore held for four issue cycles, and two lookups per cycle hold
eight places. The park queue holds 8 places, which keeps both lanes issuing at full
rate while no park is queued. Queued parks lower the issue rate until the pending
macros have written them, one per cycle.

Port budgets
~~~~~~~~~~~~

Each budget counts from the mean clock arrival at the port registers. The path
inside the block gets the period less the external delay and the setup
uncertainty. It must hold the clock-to-output or setup of the port register, the
wire to the pin and the 5% derate.

================================  ========  ==============  =====================
Ports                             Period    External delay  Left inside the block
================================  ========  ==============  =====================
Requests, west                    640 ps    224 ps          396 ps
Translated, east                  640 ps    320 ps          300 ps
Fabric, south                     833.3 ps  458 ps          350 ps
AHB-Lite, south                   833.3 ps  333 ps          475 ps
Scan, func mode, clk_core chains  640 ps    160 ps          460 ps
Scan, func mode, clk_fab chains   833.3 ps  208.3 ps        600 ps
All ports in shift                4,000 ps  1,000 ps        2,975 ps
================================  ========  ==============  =====================

The port registers sit at their edge of the block, and an input ready loads only a
register of its skid buffer.

Lookup timing
~~~~~~~~~~~~~

The macro clock-to-output is 218 ps in its typical view, raised by 10% to 240 ps.
Of the 620 ps that the period leaves after the setup uncertainty, 380 ps remain in TC
for the wire in the channel, the 61-bit compare and the setup of the hit registers.
The whole TC cycle is estimated at about 500 ps, so the way select is moved to DC,
the compare uses LVT or SLVT, and the bank macros are clocked no later than their
result registers. Placed timing at SS gives the measured figure.

A match of both keys against 48 entries with the decision and the allocation enables
in one cycle was estimated at 600 to 730 ps in LVT at SS, above the 620 ps left. The
match is therefore registered in TC, and DC holds only the mask, the bypass compare,
the way select and the decision.

The enable path of a regional gate is launched at the leaves, at up to 380 ps, and
captured beside the root after the pin segment and the scan mux, at about 130 ps.
It gets 640 - 250 - 20 = 370 ps. After the derate, the setup of the enable register
and the wire from the intake at the west edge, about 290 ps are left for logic, so
each wake term is a register and the enable is one OR of them.

Idle power
~~~~~~~~~~

The idle power limit is 15% of the sustained full-load standard-cell power. At full
load nearly all registers are clocked and the data toggles. When idle, the data is
still, the trunk runs to the five closed gates and to the always-on branch, and the
leakage stays. The always-on units hold about 20% of the registers, so their fine
gates must bring the clocked share under 10%. That keeps the register clock power at
idle under a tenth of its full-load value, and the rest of the 15% must cover the
trunk and the leakage. The registers clocked when idle are the synchronizers, the
enable registers, the port handshake registers and the configuration crossing. The
share of registers clocked and the two powers come from the ``idle`` and
``workload`` runs on the placed design.

Sizing parameter
----------------

The miss-table depth ``MT_ENTRIES`` sets the size of the block more than any other
choice. It was planned at 48 and is accepted from 16 to 64, and it is read from
CAPABILITY. The first synthesis of the full RTL gave 96,035 cells at 48 entries, and
an entry costs about 830 cells, against the 470 of the plan, because each entry
keeps its key, a deadline, an attempt count and its state beside its own match and
timer compares, and every register with an enable keeps a multiplexer. The miss
table and the pending lists get no fine clock gates (clocking section), so the cost
of an entry stays. ``MT_ENTRIES`` is therefore 40, which gives 78,068 cells with the
fine gates of the other units, nearest the 78,000 of the plan. The miss-rate limit is
stated for each entry, so it holds at any depth in the range.
The synthesis runs are recorded in runs/.

RTL freeze
----------

The RTL is frozen at commit ``7d72caf`` (40 entries, fine clock gates outside the
miss table and the pending lists). The outline of the floorplan section was fixed
from a routed run of that RTL. A later change to the RTL needs a reason from a
report, a review or a failing test, and is recorded in runs/.

One change has been made since the freeze. Commit ``9d33f2f`` declares the port and
skid words of the output stage and the port word of the intake packed
(``logic [1:0][127:0]``), because the sign-off rtl check read the unpacked two-lane
arrays, whose lanes are written under separate gated clocks, as memories and could
not map them. Behaviour, cell count and register count are unchanged.

Figures
-------

The testbench prints these figures, which the specification's limits hold.

===========================  ======================  ===================================
Figure                       Limit                   Run
===========================  ======================  ===================================
``translations_per_kcycle``  at least 1,980          ``workload``: all hits, lanes
                                                     alternating banks, over a steady
                                                     window of at least 4,000 cycles
``hit_latency_cycles``       at most 6               ``latency``: uncontended hits, the
                                                     longest seen
``misses_per_us``            at least 0.9 per entry  ``missrate``: distinct-page misses
                                                     per us with a 1.0 us round trip
``miss_table_entries``                               ``missrate``: ``MT_ENTRIES`` of the
                                                     design
===========================  ======================  ===================================

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV. The
SLVT share (at most 32% of instances), insertion delay and skew, utilization and
outline, and idle power are measured by the project's scripts.
