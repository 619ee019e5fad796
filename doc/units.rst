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
its drain. A match with an entry in SEND, WAIT or RETRY parks, a match with an entry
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

===========================  ============  ======================================
Signal                       From          Meaning
===========================  ============  ======================================
``replay_valid`` *reg*       replay        a translated word for ``replay_lane``
``replay_lane``, ``replay_word``  replay   lane and translated word
``replay_ready``             output        taken this cycle
``replay_busy``              replay        a replay word read but not yet taken
===========================  ============  ======================================

The miss table asks for cache fills through the intake, which gives them an I1 slot
in their bank. The bank reads the set first, picks an invalid way or else the way of
its replacement state, and writes the word in a later slot.

===========================  ============  ======================================
Signal                       From          Meaning
===========================  ============  ======================================
``fill_valid``               miss table    a fill write is wanted
``fill_key``, ``fill_word``  miss table    context and page, and the cache word
``fill_ready``               intake        taken
``fill_busy``                intake/bank   a taken fill is not yet written
===========================  ============  ======================================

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
