Unit interfaces
===============

The core domain is one pipeline organized by bank, not by lane. Each bank carries at
most one lookup per cycle, with the lane that issued it, so the miss table has two
lookup ports (bank 0 and bank 1). Field layouts, sizes and the set hash are in
``rtu_pkg``. Every signal below is active high. A signal marked *reg* is driven
straight from a register. Per-bank signals are arrays indexed by bank, per-lane
signals arrays indexed by lane.

Clocks and resets
-----------------

``rtu_clock_control`` gives the root clocks and the five regional clocks. Each
region's enable register is loaded with the OR of that region's wake terms and
resets to 1. A wake term raised in cycle *c* opens the gate for the edge *c* + 2, so a
unit raises its term one cycle before the first edge that it needs, and holds it
through the last one.

===================  ==========================================================
Clock                Registers
===================  ==========================================================
``core_clk``         intake, output, fabric engine, shootdown engine, core side
                     of the FIFOs and the configuration, clock control, resets
``bank0_clk``        ``u_bank0``
``bank1_clk``        ``u_bank1``
``mt_clk``           ``u_miss_table``
``pend_clk``         ``u_pending``
``replay_clk``       ``u_replay``
``fab_clk``          fabric side of the FIFOs and the configuration
===================  ==========================================================

``core_reset`` and ``fab_reset`` are synchronous, active high, and held low in test
mode. ``rtu_reset_link`` runs the four-phase handshake that takes both sides of both
FIFOs through reset together, and gives each domain a one-cycle indication that the
other domain was reset (``fab_reset_seen`` in the core domain, ``core_reset_seen``
in the fabric domain).

Lookup pipeline
---------------

================================  =========  =======================================
Signal                            From       Meaning
================================  =========  =======================================
``lookup_valid[b]`` *reg*         intake     I1 lookup for bank *b*, loaded at E1
``lookup_lane[b]`` *reg*          intake     lane of that lookup
``lookup_word[b]`` *reg*          intake     request word of that lookup
``lookup_key[b]`` *reg*           intake     context and virtual page, copy placed
                                             beside the miss table
``tc_hit[b]`` *reg*               bank       some way of the set hit, loaded at E3
``dc_valid[b]`` *reg*             miss tab.  decision for bank *b*, loaded at E4
``dc_action[b]`` *reg*            miss tab.  ``HIT``, ``PARK`` or ``CANCEL``
``dc_entry[b]`` *reg*             miss tab.  entry matched or allocated
``dc_new[b]`` *reg*               miss tab.  the entry was allocated by this lookup
``st_valid[b]`` *reg*             bank       lookup in ST, loaded at E4
``st_lane[b]``, ``st_word[b]``    bank       its lane and request word
``st_ppn[b]``, ``st_perm[b]``     bank       way-selected physical page and
                                             permissions, meaningful for ``HIT``
================================  =========  =======================================

The decision of DC takes every match with an entry that is not FREE ahead of a cache
hit, because the cache may already hold the fill of an entry that has not finished
its drain. A match with an entry in SEND, HELD, WAIT or RETRY parks, a match with an entry
in DRAIN cancels, and a lookup that matches nothing and hit the cache is a hit. The
registered match bits of the entries allocated at E3 are cleared, and the bypass
compare alone decides for them.

A ``CANCEL`` also cancels every younger lookup of that lane between I1 and DC. The
intake keeps each request until its DC decision, reissues the cancelled ones in
order, and issues nothing more on the lane while ``entry_busy[dc_entry]`` is set.

Credits
-------

The intake issues a lookup only when it can reserve an entry, a park place and a
place in the output buffer of the lookup's lane. The reservation is returned when
``dc_valid`` is seen, so the counts below and the reservations change at the same
edge.

===========================  ============  ======================================
Signal                       From          Meaning
===========================  ============  ======================================
``free_entries`` *reg*       miss table    entries in FREE
``entry_busy`` *reg*         miss table    one bit an entry, not FREE
``park_space`` *reg*         pending       parks it can still take, slots and
                                           park queue together
``out_space[l]`` *reg*       output        free places in lane *l*'s buffer,
                                           less those held for replays
===========================  ============  ======================================

Miss path
---------

``rtu_pending`` takes ``PARK`` decisions with ``st_word`` and ``st_lane`` into its park
queue, writes them to the payload and link macros, and keeps the list of each entry.
``rtu_replay`` drains the list of an entry in DRAIN and builds translated words from
the fill data that the miss table gives with the drain. A translated word leaves
through one port:

================================  ============  ======================================
Signal                            From          Meaning
================================  ============  ======================================
``replay_valid`` *reg*            replay        a translated word for ``replay_lane``
``replay_lane``, ``replay_word``  replay        lane and translated word
``replay_ready``                  output        taken this cycle
``replay_busy``                   replay        a replay word read but not yet taken
================================  ============  ======================================

The miss table asks for cache fills through the intake, which gives them an I1 slot
in their bank. The bank reads the set first, picks an invalid way or else the way of
its replacement state, and writes the word in a later slot.

===========================  ============  ======================================
Signal                       From          Meaning
===========================  ============  ======================================
``fill_valid``               miss table    a fill write is wanted
``fill_key``, ``fill_word``  miss table    context and page, and the cache word
``fill_ready``               intake        taken, also while a sweep waits for it
``fill_busy``                intake/bank   a taken fill is not yet written
===========================  ============  ======================================

The shootdown engine starts its sweep only when no fill is wanted or taken and not
yet written, so a fill that the miss table took before a SHOOTDOWN or a fabric reset is
never dropped. The
miss table watches ``fill_busy`` to free an entry only after its fill is written and
the lookups that read the set before the write have passed DC.

Shootdown and fabric
--------------------

The fabric engine decodes the receive FIFO in order and holds the next word while a
shootdown is in progress. The shootdown engine sweeps the banks through the intake's
I1 slots, marks the miss table once, and acknowledges when the sweep has written its
last invalidate and ``replay_busy``, the pipeline and both output buffers are empty.

===============================  ============  ==================================
Signal                           From          Meaning
===============================  ============  ==================================
``sd_valid``, ``sd_ready``       fabric        a SHOOTDOWN to run
``sd_id``, ``sd_epoch``          fabric        its identifier and new epoch
``sd_scope``, ``sd_key``         fabric        scope and match fields
``sd_mark``                      shootdown     one cycle: mark entries in the scope
``sd_ack_valid``, ``_ready``     shootdown     SHOOTDOWN_ACK to send
``sweep_active``                 shootdown     a shootdown, reset or fabric-reset
                                               sweep is running, lookups stall
``quiet``                        shootdown     the reset sweep is done and no older
                                               translation is left, JOIN may go
===============================  ============  ==================================

Configuration
-------------

``rtu_config`` holds the AHB-Lite slave on ``fab_clk`` and the registers on
``core_clk``. The slave passes each transfer to the core side by a request toggle and
takes the answer back by an acknowledge toggle (section *Crossings*). Release 1.1 adds
the transmit parity count, whose signals are these:

============================  ========  ==================================================
Signal                        Clock     Meaning
============================  ========  ==================================================
``tx_parity_word``            fab_clk   one cycle: a word whose parity check failed was
                                        taken at the fabric port, formed at the top as
                                        ``fab_tx_valid & fab_tx_ready & tx_parity_error``
                                        from ``u_fab_tx``'s ``rd_parity_error``
``fab_link_reset``            fab_clk   link reset of the fabric side, from
                                        ``u_reset_link``
``tx_parity_gray_q[2:0]``     fab_clk   events counted in Gray code, one step for each
                                        event, back to 0 only on ``fab_link_reset``
``u_tx_parity_sync``          core_clk  two-flop synchronizer, 3 bits wide
``tx_parity_seen_q[2:0]``     core_clk  synchronized count of the previous cycle in
                                        binary, loaded every cycle, no reset
``tx_parity_delta[2:0]``      core_clk  synchronized count in binary less
                                        ``tx_parity_seen_q`` modulo 8, and 0 while
                                        ``core_link_hold``
``tx_parity_delta_q[2:0]``    core_clk  ``tx_parity_delta`` registered, no reset
``tx_parity_ones_q[6:0]``     core_clk  bit *k* set when count bits 4\ *k* + 4 to
                                        4\ *k* + 7 are all one, registered every cycle,
                                        no reset
``tx_parity_count_q[31:0]``   core_clk  TX_PARITY_COUNT
============================  ========  ==================================================

``tx_parity_count_q`` is cleared by ``core_reset``. A write to 0x03C loads it with
``tx_parity_delta_q``, so the events that reach the add in the cycle of the clear are
counted after it. In every other cycle it adds ``tx_parity_delta_q`` and wraps. The read
mux returns it at ``REG_TX_PARITY_COUNT`` (0x03C), and the legal range of the slave ends
there instead of at ``REG_CAPABILITY``.

The add has one clk_core cycle and is split so that its long carry does not follow the
low bits. Bits 3:0 take a 4-bit add of the count and ``tx_parity_delta_q``. A bit above
flips when that add carries out and every bit between bit 4 and it is one, which is
read from ``tx_parity_ones_q`` for whole blocks of four and from the count within the
bit's own block. ``tx_parity_ones_q`` lags the count by a cycle. That is safe because
bits 4 and up change only on a carry, a write or a reset, each of which leaves bits 3:0
at 7 or less, and a carry needs them at 9 or more with at most 7 events, so no carry
comes in the cycle after such a change. The transmit parity unit test checks this at
every carry. Block 6 is never read and is left out by synthesis.

The core side takes the difference in every cycle, so the 3-bit count is read correctly
while fewer than 8 events arrive between two samples. The fabric port takes at most one
word per clk_fab cycle (833.3 ps) and the core side samples every 640 ps, so no more
than a few events are ever in flight in the crossing.

``tx_parity_gray_q`` jumps to 0 on the link reset, which can change more than one bit.
The handshake gives ``fab_link_reset`` only while the core side holds, after a reset of
either domain, and releases the hold only after the zero value has crossed, as for the
FIFO pointers. While it holds, ``tx_parity_delta`` is 0 and ``tx_parity_seen_q`` still
follows the synchronized value, so when the hold ends the two agree and the jump is
never counted. For the same reason a failure delivered while the core side holds is not
counted.

In release 1.0 both fabric FIFOs check parity on the macro output and move the result
with the word through the three output places. From release 1.1 the transmit FIFO
(``CHECK_AT_OUTPUT`` set on ``u_fab_tx``) moves the eight parity bits and two pad bits
with the word instead (``check0_q`` to ``check2_q``) and checks the word in place 0, so
the check starts at a register rather than at the macro's late output. The flag is the
same in every cycle. The receive FIFO is unchanged.

Release 1.2 adds a term to the slave's ``legal`` decode. ``read_only`` is set when
``address_q`` is ``REG_ID``, ``REG_STATUS`` or ``REG_CAPABILITY``, and a transfer is legal
only if it is not a write with ``read_only`` set. In ``BUS_DECODE`` such a write takes the
path of any illegal transfer: the state moves to ``BUS_ERROR`` with ``hresp_q`` high, and
the request toggle is never raised, so no core register is written and the core domain
sees nothing of it. Only the next state of ``state_q[0]`` and of ``hresp_q`` changes.

Release 1.3 keeps the decode and answers a transfer that a fabric reset cuts
consistently. ``request_q`` is raised only outside a fabric reset and is kept until its
acknowledge returns, in a fabric reset too. It is dropped without one only after the
core side has been seen busy for two cycles (``core_busy_q``). While it is out,
``hreadyout_q`` stays low, so ``address_q``, ``write_q`` and ``wdata_q`` cannot load. A
transfer in its wait states whose request is not out gets the two-cycle ERROR when the
reset arrives. From the third cycle of the reset (``fab_reset_age``), with no request
out, the bus state is set to idle without being read, and ``hresp_q`` only completes a
second ERROR cycle, so an unknown state at power-up is cleared. ``ack_q`` is cleared by
the core reset alone.

The layout of release 1.3 is a new run of the flow. Its scan chains hold 1,373 flops on
chains 0 to 12 and 1,362 on chain 13 (clk_core), and 348 on chains 14 and 15 (clk_fab),
19,907 in all (*Boleite-RTU integration*, section *Test mode and scan*). The chains of
the ECO layouts of 1.1 and 1.2 are described at commit ``c96f201``.

Crossings
---------

Every path between ``core_clk`` and ``fab_clk`` is listed below, with the instance names
that the top gives the units (``u_fab_tx``, ``u_fab_rx``, ``u_reset_link``, ``u_config``).
A synchronized signal changes one bit at a time at its source and enters the other domain
at the first stage named. A qualified signal is held stable by its source while a
synchronized request or acknowledge says that it is read, and goes to ordinary registers
of the other domain. Both kinds are bounded by a maximum delay, and neither needs a hold
check.

==================================  ===========  ==============================================  ==============
Source register                     Clock        First stage or destination                      Scheme
==================================  ===========  ==============================================  ==============
``u_fab_tx/wr_gray_q[5:0]``         core_clk     ``u_fab_tx/u_wr_gray_sync/stage0_q``            synchronizer
``u_fab_tx/rd_gray_q[5:0]``         fab_clk      ``u_fab_tx/u_rd_gray_sync/stage0_q``            synchronizer
``u_fab_rx/wr_gray_q[5:0]``         fab_clk      ``u_fab_rx/u_wr_gray_sync/stage0_q``            synchronizer
``u_fab_rx/rd_gray_q[5:0]``         core_clk     ``u_fab_rx/u_rd_gray_sync/stage0_q``            synchronizer
``u_fab_tx/u_ram0..2`` words        core_clk     read on ``fab_clk`` inside the macro            qualified
``u_fab_rx/u_ram0..2`` words        fab_clk      read on ``core_clk`` inside the macro           qualified
``u_reset_link/core_req_q``         core_clk     ``u_reset_link/u_core_req_sync/stage0_q``       reset
``u_reset_link/core_ack_q``         core_clk     ``u_reset_link/u_core_ack_sync/stage0_q``       reset
``u_reset_link/core_hold_q``        core_clk     ``u_reset_link/u_core_hold_sync/stage0_q``      reset
``u_reset_link/fab_req_q``          fab_clk      ``u_reset_link/u_fab_req_sync/stage0_q``        reset
``u_reset_link/fab_ack_q``          fab_clk      ``u_reset_link/u_fab_ack_sync/stage0_q``        reset
``u_config/request_q``              fab_clk      ``u_config/u_request_sync/stage0_q``            synchronizer
``u_config/ack_q``                  core_clk     ``u_config/u_ack_sync/stage0_q``                synchronizer
``u_config/address_q``,             fab_clk      ``u_config/rdata_q``, ``ack_q``, the settings   qualified
``write_q``, ``wdata_q``                         and ``counter_q``
``u_config/rdata_q``                core_clk     ``u_config/hrdata_q``                           qualified
``u_config/tx_parity_gray_q[2:0]``  fab_clk      ``u_config/u_tx_parity_sync/stage0_q``          synchronizer
==================================  ===========  ==============================================  ==============

The FIFO words are written to a place that the read side reaches only after the write
pointer has crossed, and a place is written again only after the read pointer has
crossed back. The configuration address and data are loaded at least one cycle before
``request_q`` rises and change only after the acknowledge has fallen, and ``rdata_q``
is loaded on the edge that raises ``ack_q``. A FIFO pointer jumps to zero only while the
other side holds, as the handshake above ensures, so the Gray codes change one bit at a
time whenever they are read. The transmit parity count (release 1.1) jumps to zero only
while the core side holds and ignores what it reads then (section *Configuration*).

The pins ``rst_core_n`` and ``rst_fab_n`` enter at ``u_core_reset/u_pin_sync/stage0_q``
and ``u_fab_reset/u_pin_sync/stage0_q``. They are asynchronous to every clock and are
not paths between the two domains.

Lookup path internals
---------------------

These signals run among ``rtu_intake``, the two ``rtu_cache_bank`` instances,
``rtu_output`` and ``rtu_shootdown``.

===============================  ============  ======================================
Signal                           From          Meaning
===============================  ============  ======================================
``access_valid[b]`` *reg*        intake        fill or sweep access in bank *b*'s I1
                                               slot, loaded at E1
``access_write[b]`` *reg*        intake        the access writes
``access_sweep[b]`` *reg*        intake        the access is a sweep's, and a write
                                               stores a zero word
``access_set[b]`` *reg*          intake        set in the bank (hash bits 8 to 1),
                                               also for a lookup
``access_ways[b]`` *reg*         intake        ways written
``fill_held_key`` *reg*          intake        context and page of the fill taken from
                                               the miss table, held while ``fill_busy``
``fill_held_word`` *reg*         intake        its cache word
``lane_cancel[l]``               intake        a ``CANCEL`` of lane *l* is at DC, and
                                               the banks drop the lane's lookups in
                                               I1, RA and TC at the next edge
``out_reserved[l]`` *reg*        intake        lookups of lane *l* from I1 to DC
``lookup_busy``                  intake        a lookup is between I1 and DC
===============================  ============  ======================================

===============================  ============  ======================================
Signal                           From          Meaning
===============================  ============  ======================================
``fill_way_valid[b]`` *reg*      bank          way choice of a fill read, loaded at E4
``fill_way[b]`` *reg*            bank          way to write: the way that holds the
                                               page, else the lowest invalid way, else
                                               the pseudo-LRU victim
``sweep_result_valid[b]`` *reg*  bank          result of a sweep read, loaded at E4
``sweep_result_set[b]`` *reg*    bank          its set
``sweep_result_ways[b]`` *reg*   bank          valid ways whose context (context scope)
                                               or context and page match
===============================  ============  ======================================

The replacement state is a three-bit tree pseudo-LRU per set, kept in registers in
each bank. Lookup hits and fill reads update it at E4, and an invalidate of all four
ways clears it.

===============================  ============  ======================================
Signal                           From          Meaning
===============================  ============  ======================================
``sweep_valid[b]``               shootdown     sweep access for bank *b*'s I1 slot,
                                               which always wins the slot
``sweep_write[b]``               shootdown     the access writes invalid
``sweep_set[b]``                 shootdown     set of the access
``sweep_ways[b]``                shootdown     ways written
``sweep_key`` *reg*              shootdown     context and page compared by a sweep
                                               read
``sweep_context_only`` *reg*     shootdown     compare the context alone
``cache_ready`` *reg*            shootdown     the sweep after ``core_reset`` has
                                               written every set, request ports may
                                               open
``drain_mark``                   shootdown     one cycle: mark every word in both
                                               output buffers
``drain_pending``                output        a marked word has not left its port
===============================  ============  ======================================

===============================  ============  ======================================
Wake term                        From          Region and condition
===============================  ============  ======================================
``intake_bank0_wake`` *reg*,     intake        bank *b*: a request waits, a lookup or
``intake_bank1_wake`` *reg*                    access is in I1, or a fill for the bank
                                               is held
``intake_mt_wake`` *reg*         intake        miss table: a request waits or a
                                               lookup is in I1
``bank0_busy_wake``,             bank          its own bank: an access is in RA or TC
``bank1_busy_wake``
``shootdown_bank_wake`` *reg*    shootdown     both banks: a shootdown is taken, waits
                                               for a fill or sweeps
``shootdown_mt_wake`` *reg*      shootdown     miss table: the cycles before and at
                                               ``sd_mark``
===============================  ============  ======================================

Miss path internals
-------------------

Miss table and fabric engine:

============================================  ============  ======================================
Signal                                        From          Meaning
============================================  ============  ======================================
``miss_valid`` *reg*                          miss table    a MISS to send, held until taken
``miss_ready`` *reg*                          fabric        taken, the entry moves to HELD
``miss_sent`` *reg*                           fabric        the held MISS was written to the
                                                            transmit FIFO at the last edge, the
                                                            entry moves to WAIT
``miss_entry``, ``miss_attempt``              miss table    entry and attempt tag of that MISS
``miss_key``                                  miss table    its context and virtual page
``answer_valid`` *reg*                        fabric        FILL or NACK received after JOIN_ACK
``answer_ready`` *reg*                        miss table    room for a cache fill and a drain job
``answer_entry``, ``answer_attempt``          fabric        entry and attempt tag fields
``answer_nack``                               fabric        the answer is a NACK
``answer_stale``                              fabric        its epoch is not the current epoch
``answer_status``, ``answer_ppn``             fabric        FILL fields, with ``answer_perm``
``timer_hold`` *reg*                          fabric        a received word is unread or held before
                                                            the miss table, timers stop
``sd_scope``, ``sd_key``                      fabric        also read by the miss table, stable
                                                            from ``sd_valid`` until the acknowledge
``mark_busy`` *reg*                           miss table    a mark is taken but not yet applied
``entry_drain`` *reg*                         miss table    one bit an entry, in DRAIN
``timeout_limit``, ``retry_limit``            config        read by the miss table, with
                                                            ``backoff_cycles``. The timeout and
                                                            the backoff are registered there with
                                                            their zero flags, so they apply one
                                                            cycle after the register write.
============================================  ============  ======================================

A JOIN acknowledges every SHOOTDOWN that the agent sent before it, so a SHOOTDOWN_ACK
lost in a fabric reset is never sent again.

Miss table, pending lists and replay:

============================================  ============  ======================================
Signal                                        From          Meaning
============================================  ============  ======================================
``drain_valid``                               miss table    a drain job at the head of the queue
``drain_ready`` *reg*                         replay        taken
``drain_entry``, ``drain_status``             miss table    entry and completion status
``drain_ppn``, ``drain_perm``                 miss table    fill data
``drain_live``                                miss table    the entry has not left DRAIN since the
                                                            job was queued, else the job is dropped
``free_valid`` *reg*                          replay        one cycle: the output took the last
                                                            word of ``free_entry``'s list, which
                                                            frees the entry as the DRAIN to FREE
                                                            row of the specification gives
``free_entry`` *reg*                          replay        entry to free
``list_unread`` *reg*                         pending       one bit an entry: parked requests not
                                                            yet read for replay, queued parks
                                                            included
``list_valid``, ``list_entry`` *reg*          replay        walk this entry's list
``list_end`` *reg*                            pending       one cycle: the walk has ended and every
                                                            word it read has been delivered
``word_valid`` *reg*                          pending       a parked request on ``word_data``
``word_data``                                 pending       payload macro output
``word_lane``, ``word_last`` *reg*            pending       its lane, last word of the list
``word_credit`` *reg*                         replay        one cycle: a buffer place is free again,
                                                            the pending lists start with six
============================================  ============  ======================================

Counts and clock requests:

============================================  ============  ======================================
Signal                                        From          Meaning
============================================  ============  ======================================
``count_miss[b]`` *reg*                       miss table    one cycle: a lookup allocated an entry
``count_merge[b]`` *reg*                      miss table    one cycle: a lookup parked on an entry
``count_timeout`` *reg*                       miss table    one cycle: a timeout
``count_error`` *reg*                         replay        one cycle: a replay with a status other
                                                            than OK was taken
``count_fill``, ``count_nack`` *reg*          fabric        one cycle: a FILL or NACK was taken
``count_drop`` *reg*                          fabric        one cycle: a word with a parity error or
                                                            an unknown opcode was dropped
``count_shootdown`` *reg*                     fabric        one cycle: a SHOOTDOWN was taken
``mt_wake``                                   miss table    miss-table region
``mt_pend_wake``                              miss table    pending-lists region
``mt_replay_wake``                            miss table    replay region
``pend_wake``                                 pending       pending-lists region
``replay_wake``                               replay        replay region
============================================  ============  ======================================

Pending macro accesses
----------------------

Slot *s* lives at address *s*\ [8:1] of ``u_payload``\ *p* and ``u_link``\ *p*, where
*p* is *s*\ [0], the parity of the slot. The link word of a parked slot holds the next
slot of its list in bits 8:0 and the lane of that next slot in bit 9. The link word of
a free slot holds the next free slot of the same parity in bits 18:10 and a valid bit
in bit 19. Each entry keeps its head slot, the lane of the head and its tail slot in
registers. A park therefore writes the new request into its own slot and the new link
into the old tail, and a link is never read before it is written.

The parity of a park is fixed as it enters the park queue: the opposite of the previous
park of the same entry, so every list alternates between the two halves. A park of
parity *p* writes ``u_payload``\ *p* and the link of its old tail in ``u_link``\ *~p*.
A replay reads the link of one slot while it reads the payload of the slot before it,
which has the other parity, so it also takes one payload macro and the link macro of
the other parity. A park waits while the replay reads the payload macro of its parity;
after that one cycle the two stay in step and share the four macros.

Each parity has its own free slots: a pool of four in registers, the slots never used
since reset, counted without any access, and a free list through its link macro. A
slot returns to its pool in the cycle in which its payload is read. A pool that holds
fewer than two slots is refilled from the never-used slots, else by a pop of its free
list. A pool that holds more than two pushes one slot onto its free list. Pushes and
pops use a link macro that the park and the replay leave idle. A pop reads the free
head, puts it in the pool in the same cycle and takes the next head from the macro
output, so pops can follow each other in every cycle. A park takes the other parity
only when its own has no free slot left at all.

================================  =====================  ==========================  ==========
Access                            Payload macro          Link macro                  Priority
================================  =====================  ==========================  ==========
Park into slot *n*, tail *t*      write *n*              write *t*: next *n*, lane   payload 2,
                                                                                     link 1
Replay read of slot *s*           read *s*, a cycle      read *s* unless it is the   payload 1,
                                  after its link read    tail                        link 2
Free of slot *s*                  none, *s* returns to   none                        none
                                  its pool
Refill from never-used slots      none                   none                        none
Free-list push of slot *r*                               write *r*: the free head    3
Free-list pop                                            read the free head          3
================================  =====================  ==========================  ==========

On a macro the lower priority waits. The link read of the replay takes its address
from the link macro output of the previous read, so one list is walked at one slot a
cycle.
The pools and the word credits set the other limits: a slot waits for a place in its
pool, and the replay buffer holds six words, one more than the five cycles that a
credit takes to come back.

With a park of slot *n*\ :sub:`j` on entry A and a replay of slots *s*\ :sub:`k` of
entry B in every cycle, even slots written as *e* and odd ones as *o*:

=========  =========================  =========================  =========================  =========================
Cycle      ``u_payload0``             ``u_payload1``             ``u_link0``                ``u_link1``
=========  =========================  =========================  =========================  =========================
*c*        read *s*\ :sub:`1` (*e*)   write *n*\ :sub:`2` (*o*)  write *n*\ :sub:`1` (*e*)  read *s*\ :sub:`2` (*o*)
*c* + 1    write *n*\ :sub:`3` (*e*)  read *s*\ :sub:`2` (*o*)   read *s*\ :sub:`3` (*e*)   write *n*\ :sub:`2` (*o*)
*c* + 2    read *s*\ :sub:`3` (*e*)   write *n*\ :sub:`4` (*o*)  write *n*\ :sub:`3` (*e*)  read *s*\ :sub:`4` (*o*)
=========  =========================  =========================  =========================  =========================

Slot *s*\ :sub:`1` enters the even pool in cycle *c* while the park takes an odd slot,
and the other way round in the next cycle. Parks alone leave the link macro of their
own parity idle, which a pop of that parity uses, and replays alone leave the link
macro of the slot just read idle, which a push of that parity uses.
