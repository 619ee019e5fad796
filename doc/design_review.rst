Boleite-RTU design review
=========================

The plan was reviewed before design work, with only the requirements and the plan
at hand. Each finding is a case worked step by step through the plan until it
failed, and the plan was changed as the fix column says. A second review of the
plan, after these fixes, found the five cases of the second table. Testbench runs
are named by their ``+test`` argument. The message model and the pipeline model are
the protocol models described in the section *Protocol models* of *Boleite-RTU
specification*.

.. csv-table:: First review
   :header: "", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 3 37 8 30 22

   1, "A late answer to an earlier attempt reached the block after a timeout had sent the MISS again. Its drop caused another resend, so each FILL came one attempt late and the entry ran into the retry limit with each MISS answered.", serious, "An answer with an old attempt tag is dropped without any change of state. Only a NACK, a stale current-tag answer, a timeout or a shootdown leads to RETRY.", "``+test=retry`` with agent delays just above the timeout, check that no entry reaches the limit. The message model."
   2, "After rst_core_n the block restarted its entry indexes, attempt tags and epoch while the agent did not. A FILL for page P from before the reset matched entry 0, now allocated to page Q, and the physical page of P was cached under Q. A shootdown in progress at the reset was never acknowledged.", serious, "JOIN after a reset of either domain, no MISS before JOIN_ACK, FILL and NACK dropped until then. JOIN_ACK carries the agent's epoch and follows its earlier answers.", "``+test=reset_core`` and ``+test=reset_fab`` with answers in flight. The message model."
   3, "The gate enables came only from request valids and occupancy. After reset, and for a shootdown while idle, the bank clocks stayed off, so the sweeps wrote nothing, gated registers missed their reset and the ACK left with the page still cached. The replay gate could close under the last replay.", serious, "Enable registers reset to 1. Wake terms for a pending fill, a sweep and a busy replay, raised a cycle ahead. A gate closes only after the last access of its region.", "Four-state reset simulation. ``+test=shootdown`` with a shootdown while idle, on the RTL and the netlist."
   4, "rst_fab_n reset the write pointer of the receive FIFO alone. The Gray pointer jumped in five bits, the core read a stale word (possibly a SHOOTDOWN), and a SHOOTDOWN already queued was flushed without sweep or ACK.", serious, "Both sides of both FIFOs reset together through a four-phase handshake. After rst_fab_n the cache is swept, WAIT and DRAIN entries are recalled, and JOIN is sent.", "``+test=reset_fab`` in mid-traffic with a SHOOTDOWN queued. The crossing check of sign-off."
   5, "An entry was freed when its list emptied. A same-page request matched in the cycle before was linked onto the freed list and lost, or hit a cycle later and overtook the last replay on its port. A page streamed at one request per cycle kept its entry in DRAIN indefinitely.", serious, "DRAIN takes no parks. A request that meets a DRAIN entry is cancelled with its younger lane requests and reissued after the free, which waits for the last replay to be accepted. Replays win the port merge.", "The pipeline model (order per port and page). ``+test=merge`` with a streamed page."
   6, "Two next pointers shared one 256x32 word, and with no write mask each link was a read-modify-write. A park and a replay took three cycles on one single-port macro, about 0.33 translations per cycle on a lane.", serious, "Link macros split by the low slot bit, one slot per word with its next pointer and free-list link, free slots queued in registers.", "``+test=merge``, check of one park and one replay per cycle."
   7, "The tag compare uses macro outputs that last one cycle. With xlate0_ready low for three cycles the output filled, later stages held and a lookup was lost. A fill kept off a held bank could deadlock a full list.", serious, "A lookup issues at I1 only with a credit for an entry, a park place and an output place. Fill and sweep writes take I1 slots.", "``+test=backpressure`` on both translated ports and on the fabric."
   8, "The kit's fakeram models write the OR of old and new data. The reset sweep left X in all valid bits and a fill over a valid way stored the OR of two tags.", serious, "The project models each macro itself.", "All testbench runs and the gate-level simulation, on the project's models."
   9, "The one-cycle match of 2 x 48 keys of 61 bits with the decision and the allocation enables took 600 to 730 ps in LVT at SS against 640 ps.", serious, "Match registered in TC against the table at E2. DC masks it with the current states and adds a bypass compare for the entries allocated at E3.", "Placed timing run at SS in runs/. ``+test=merge`` with misses to one page in consecutive cycles. The pipeline model."
   10, "Setting MT_ENTRIES for the cell count could take the depth below 46, where at most MT_ENTRIES / 1.01 misses per us fall short of a fixed limit of 45.", serious, "The miss-rate limit is per entry, at least 0.9 misses per us.", "``+test=missrate`` figures and the sign-off goal."
   11, "clk_core through the scan mux, a regional gate, about 200 um of tree to the far end of a bank macro and a fine gate came to about 435 ps in LVT against 380 ps.", serious, "Macros flipped so that their clock pins face the logic band, clock pin below the root, SLVT clock buffers, a budget per tree segment.", "Clock-tree measurement run in runs/, insertion and skew per region at each corner."
   12, "The TC cycle with the way select fanned out and a hop between the two channels of a bank came to about 580 ps in LVT and 697 ps in RVT.", minor, "TC registers per-way hits and pages, the way select moves to DC, the compare is LVT or SLVT, the macros are clocked no later than their result registers.", "Placed timing run at SS in runs/."
   13, "With xlate0_ready held low, a SHOOTDOWN at the head of the receive FIFO waited for its ACK, FILLs queued behind it and their entries timed out to the limit.", minor, "Timers stop while the receive FIFO holds unread words.", "``+test=backpressure`` with a shootdown."
   14, "A one-page shootdown swept all 256 sets and stalled lookups for up to 512 cycles.", minor, "Page scope invalidates only the set of the page.", "``+test=shootdown`` with each scope."
   15, "The always-on units hold about 20% of the registers, more than the 15% clocked at idle that the plan assumed. A failure of the idle limit itself was not shown.", minor, "Under 10% of the registers clocked when idle, with fine gates in the always-on units.", "``+test=idle`` and ``+test=workload`` power measurement."

.. csv-table:: Second review
   :header: "", "Failing case", "Severity", "Fix", "Covered by", "Status"
   :widths: 3 30 7 25 22 13

   16, "Entry 7 is FREE but still holds the key of page P. Q allocates entry 7 at E3 while the match bit 7 of P, registered at E2 against the old key, is 1. DC masks it with the new state and parks P on Q's list, so P gets Q's translation.", serious, "The registered match bits of the entries allocated at E3 are cleared and the bypass compare alone decides for them.", "``+test=merge``, check ``reused_entry_key``. The pipeline model.", "Fixed in the RTL, the check passes (commit ff71003)"
   17, "A shootdown arrives while the last replay of a DRAIN entry is in the output stage. The entry goes to RETRY with an empty list, is not freed again, and its lane stays blocked.", serious, "A shootdown or fabric reset moves a DRAIN entry to RETRY only when requests, queued parks included, are left to replay. Otherwise it stays in DRAIN and is freed when its last replay is accepted.", "``+test=shootdown``, check ``shootdown_last_replay``. The message model.", "Fixed in the RTL, the check passes (commit ff71003)"
   18, "A reset of one domain flushes a SHOOTDOWN or its pending ACK. The agent waits for an acknowledge that does not come.", serious, "JOIN acknowledges every shootdown that the agent sent before receiving it. JOIN is sent after the reset sweep, once no older translation remains in the pipeline, replay path or output stage.", "``+test=reset_core`` and ``+test=reset_fab``, check ``reset_shootdown_ack``. The message model.", "Fixed in the RTL, the check passes (commit ff71003)"
   19, "Misses in both banks in one cycle need two parks, but the pending macros take one park per cycle.", serious, "A park queue between DC and the pending macros. A place in it is part of the I1 credit, and a drain includes the queued parks of its entry.", "``+test=merge``, check ``two_parks_one_cycle``. The pipeline model.", "Fixed in the RTL, the check passes (commit ff71003)"
   20, "Skew was held to 60 ps within each clk_core region, while the limit applies to the whole domain, so registers in two regions could differ by more.", serious, "60 ps held and checked across all clk_core regions together, the always-on branch matched to the gated ones, each region still reported.", "Clock-tree measurement run in runs/.", "Rule in the specification. Measured on the routed design of commit 68cd5de at SS, TT and FF: 34.2, 26.7 and 24.5 ps across all clk_core regions (``make clock-corners``)."

.. csv-table:: Review of the release 1.1 change (transmit parity count)
   :header: "", "Failing case", "Severity", "Fix", "Covered by", "Status"
   :widths: 3 30 7 25 22 13

   21, "The constraints of release 1.0 name their synchronizers one by one, so the path from ``u_config.tx_parity_gray_q`` to ``u_tx_parity_sync.stage0_q`` was timed as an ordinary clk_fab to clk_core path, with a closest edge pair 0.1 ps apart and a slack of -162.6 ps, and the skew across its three bits was not bounded.", serious, "The ECO's copy of the functional constraints adds the new synchronizer to the Gray-code set: a 640 ps maximum delay without clock latency and no hold check (``eco/constraints.patch``).", "Flow timing of the routed ECO: crossing paths +50.5 ps at SS (commit da824ec).", "Fixed in the ECO's constraints"
   22, "With clk_core stopped while the fabric side drains, 10 failing words taken read back as 2, because the three-bit Gray count aliases after 8 events. At a clock ratio above about 6 (clk_fab over clk_core) a burst of 200 failures was undercounted.", minor, "None in 1.1. The count is exact when clk_core runs at its specified frequency, which the specification requires while the fabric side takes words.", "Reviewer's simulation of the configuration unit at the two clock ratios. No bench run.", "Open, stated as a condition of use"
   23, "The subtract of the synchronized count and the 32-bit add took 13 cells and 533 ps in one clk_core cycle before wires, 58 ps of slack before derating and skew.", serious, "The new events are registered before the add (``tx_parity_delta_q``), and the carry above bit 4 reads registered blocks of four (``tx_parity_ones_q``) instead of a ripple through the count. The read-visibility rule of four clk_fab cycles still holds.", "Flow timing of the routed ECO: clk_core +8.3 ps at SS (commit da824ec). The transmit parity unit test checks the registered blocks at every carry.", "Fixed in the ECO's RTL patch"
   24, "The new Gray flops load ``fab_tx_ready``, a port with a 458 ps input delay, and placed near the configuration logic they would add a long wire to that port's paths.", minor, "New cells are placed at the mean place of their drivers and loads, so the Gray flops stand beside the transmit FIFO's output stage. The ECO's sizing may buffer a net that the cone joined, which isolates the new loads on ``fab_tx_ready``'s paths.", "Flow timing of the routed ECO: clk_fab +44.1 ps at SS (commit da824ec).", "Fixed by the placement and sizing"

The change was reviewed with the requirements, the register specification and the RTL
patch at hand. The reviewer's simulation found no fault in a burst of one failure per
clk_fab cycle (500 of 500 counted), in either reset alone, in a clear racing an event,
in the wrap, in the first read after reset, in the AHB responses at 0x03C and 0x040, or in
scan and test mode.

.. csv-table:: Review of the release 1.2 change (read-only registers refuse writes)
   :header: "", "Failing case", "Severity", "Fix", "Covered by", "Status"
   :widths: 3 30 7 25 22 13

   25, "The table by which software tells the releases apart is said to hold outside a core reset. The fabric side still sees the core domain in reset for up to 16 clk_fab cycles after rst_core_n rises, and the fabric reset refuses every transfer in its first cycles after rst_fab_n rises (row 26). A word write to ID in either window gets ERROR from 1.0 and 1.1, which then read as 1.2, and a word read of 0x03C gets ERROR from 1.1 and 1.2, which then read as 1.0.", minor, "The table is stated for transfers more than 16 clk_fab cycles after the last edge of rst_core_n and after the window of row 26.", "A configuration case that runs both probe transfers in each window and after it, on all three releases.", "Fixed in the specification. The bench's config run makes a refused write on the 17th clk_fab edge after rst_core_n (check ``read_only_after_core_reset``). The probes inside the windows are not run on 1.0 and 1.1."
   26, "No rule covers the first clk_fab cycles after rst_fab_n rises. The unit refuses every transfer whose address phase comes while its synchronized fabric reset is still high, which by design lasts two cycles past the pin. A word read of ID, STATUS, CAPABILITY or 0x03C there gets ERROR in every release, although the reads of these registers are specified as OKAY, and the ERROR starts in the first cycle after the address phase instead of the second.", minor, "None in the RTL, which behaves as in 1.1 and 1.0. *Resets at the ports* states the number of cycles after rst_fab_n rises in which every transfer gets ERROR, and that this ERROR starts in the first cycle after the address phase.", "A fabric reset case with a read and a word write of each read-only register in the last cycle of the synchronized reset and in the first cycle after it.", "Fixed in the specification (three clk_fab edges after rst_fab_n). The bench's config run makes a refused write in the first clk_fab cycle after rst_fab_n and checks that its ERROR starts in the first cycle after the address phase (checks ``read_only_after_fabric_reset`` and ``read_only_error_shape``). A read in that window is not run."
   27, "The rule that the ERROR response starts in the second cycle after the address phase follows the whole list, the core reset included. A read of CONTROL whose core-busy view rose k cycles after its address phase (k from 2 to 6) got its ERROR k + 1 cycles after the address phase, 7 at the latest.", minor, "The rule is limited to the refused decodes and to a transfer whose address phase finds the core domain seen in reset. Within 16 clk_fab cycles of rst_core_n falling, an ERROR can start in any cycle up to the 12-cycle completion limit.", "A core reset case with the busy view rising in each wait state of a read and of a write.", "Fixed in the specification. The bench checks the cycle in which the ERROR starts for refused decodes, for every transfer in a core reset and for the refused writes right after each reset (checks ``read_only_error_shape`` and ``read_only_in_core_reset``). The case with the busy view rising in a wait state is not run."
   28, "The opening of *Configuration registers* says that a write to a RO register is refused and that releases 1.1 and 1.0 answer it with OKAY, and the release 1.2 notes say the same. A byte, halfword or doubleword write to ID, STATUS or CAPABILITY gets ERROR in every release, so a test written from that sentence expects OKAY from 1.1. The sentence that a word access to a mapped address gets OKAY also lacks an exception for the refused writes listed after it.", minor, "Both places say word write, and the OKAY sentence excepts the transfers listed after it.", "Text only. The size cases of the configuration test expect ERROR on all three releases.", "Fixed in the specification and in the release notes of 1.2."
   29, "*Resets at the ports* says what a transfer gets at the first three clk_fab edges after rst_fab_n rises and, for the AHB-Lite port, nothing after them, so a fabric reset alone reads as leaving every later transfer to the normal rules. The fabric reset also restarts the FIFO reset handshake, during which the core domain holds and the fabric domain sees it held. A read of TIMEOUT at the fourth edge after rst_fab_n rises gets ERROR from the second cycle in every release, as the bench's config run shows by reading until the first OKAY, and software written from the text takes it for a fault.", minor, "None in the RTL. *Resets at the ports* states that a transfer taken while ``fab_rx_ready`` is still low after the three edges can get ERROR, from the second cycle after the address phase, and that transfers from the first edge with ``fab_rx_ready`` high behave as outside a reset.", "The config run after each fabric reset: every ERROR of a read taken with ``fab_rx_ready`` low starts in the second cycle, and the first read taken with it high gets OKAY and the kept TIMEOUT.", "Fixed in the specification. The bench's config run checks it after each of its three fabric resets (check ``read_only_after_fabric_reset``). The specification gives no bound for the length of the window."

Row 29 was found while the bench's checks for rows 26 and 27 were made to time the
ERROR, after the review. The change was reviewed with *Boleite-RTU interface*, the release 1.2 section of the
release notes and the RTL patch of commit ``6c87424``. The configuration unit of
releases 1.0, 1.1 and 1.2 was simulated side by side with 4,091 directed and random
transfers, each checked against the interface rules. No fault was found in the refused
word writes to the three registers (ERROR from the second cycle after the address phase,
no request to the core domain, no register changed), in transfers whose address phase
falls in the second cycle of an ERROR (2,634 cases) or in the last cycle of an OKAY
(650), in refused writes after OKAY reads and writes and after an unmapped, wrong-size or
misaligned ERROR, in the first cycle after the synchronized fabric reset ends and after
the core-busy view falls, in transfers while the core domain is seen in reset, in non-word and misaligned writes next to 0x000, 0x010 and 0x038
(ERROR in every release), in the aliases of the three addresses in bits 11:6, in reads of
the three registers and of 0x03C, in writes and read-back of the read-write registers and
counters, or in the two probe transfers outside the windows of row 25. The unit does not
use ``test_mode``, and the change alters only the next state of the bus state's low bit
and of ``hresp``, so scan and test mode add no case.

The review of release 1.3 was made on the specification and the RTL of that release.
The status column gives what was done after it.

.. csv-table:: Review of the release 1.3 corrections
   :header: "", "Failing case", "Severity", "Fix", "Covered by", "Status"
   :widths: 3 30 7 25 22 13

   30, "An entry moves from HELD to WAIT on ``miss_sent``, which follows the edge that loads the MISS into the fabric engine's transmit word (``tx_data``), not the write into the transmit FIFO. While ``tx_ready`` is low the MISS waits there with its timer running. In a fabric reset the core side holds the FIFO from the start of the reset handshake, ``joined`` stays 1 until ``fab_reset_seen``, and a MISS handed over in that time is loaded. With TIMEOUT 16, a retry limit of 0, an empty receive FIFO and ``rst_fab_n`` low for 100 clk_fab cycles, that entry times out and its list drains with RETRY_LIMIT, although its MISS was never written and the entry should have gone from HELD to SEND without a count. With the transmit FIFO full because the agent holds ``fab_tx_ready`` low, a MISS in ``tx_data`` times out in the same way, and a shootdown in that time recalls it and a second MISS is sent.", serious, "``miss_sent`` is raised by the write of a MISS into the FIFO (``tx_valid`` and ``tx_ready`` with a MISS in ``tx_data``), and the entry stays in HELD until then. The meaning of ``miss_sent`` in *Unit interfaces*, section *Miss path internals*, is corrected to match.", "``+test=reset_fab`` with MISSes handed over during the hold, TIMEOUT below the reset length and a retry limit of 0, checking that no timeout and no RETRY_LIMIT comes from a MISS loaded in the hold. ``+test=backpressure`` with the transmit FIFO full and a shootdown.", "Fixed in the RTL (commit ``cc1e15d``). The three checks pass and fail on the RTL before the fix"
   31, "``timeout_zero`` and ``backoff_zero`` are registered from TIMEOUT and RETRY, so they lag the values by one clk_core cycle while the adds use the new values at once. In the first cycle after a write of TIMEOUT 0 takes effect in the core domain, ``timeout_deadline`` is the timer plus 0, and a MISS whose last HELD cycle falls there gets a deadline equal to the timer. With the timer running, that deadline comes round only when the 20-bit timer wraps, after 2^20 running cycles (about 671 us). A backoff written from 32 to 0 does the same to an attempt that ends in that cycle, which waits in RETRY as long. A TIMEOUT written from 0 to 4 gives a MISS in that cycle a timeout of 5, which is neither value.", minor, "The limits are registered together with their flags, or the zero is decoded in the cycle of the add, so that each deadline uses one value. The window is one clk_core cycle after each such write and no translation is wrong, but it is the fault that release 1.3 lists as corrected.", "A miss-table unit case that writes TIMEOUT and RETRY to 0 and back while MISSes are loaded and attempts end in each of the first cycles after the write, checking that every deadline follows the old or the new value.", "Fixed in the RTL (commit ``cc1e15d``), the unit case passes and fails on the RTL before the fix"
   32, "The DRAIN-to-FREE rule in *Boleite-RTU specification*, section *Miss path*, asks for the fill to have been written, so an entry completed with a fault or RETRY_LIMIT status, which writes nothing, is never freed by it. The paragraph below the table says that a DRAIN entry with nothing left to replay is freed when its last replay is accepted, and *Unit interfaces* gives a third form with edges at ``free_valid``. For an entry completed with OK whose only request is replayed while its fill waits behind another fill in the intake, the paragraph frees it at the acceptance, while the table and the RTL (``replayed``, ``fill_owed``) free it two edges after the fill's write takes its I1 slot.", minor, "The rule is stated once in the transition table, with the fill and the lookups that read the set only for status OK, and the paragraph and the signal table refer to it.", "``+test=merge`` with a fault and a RETRY_LIMIT completion, and with the last replay of an OK entry accepted before, in and after the cycle of its fill's write slot.", "Fixed in the specification. The merge checks pass. A last replay before its fill's write is not reached from the ports"
   33, "The release 1.3 notes (row FILL before a SHOOTDOWN) and *Unit interfaces*, section *Miss path*, say that a fill read before a SHOOTDOWN or a fabric reset is always written. This holds for a fill that the miss table has taken. A FILL read from the receive FIFO that waits in the fabric engine's ``word`` register, or in its answer register while ``answer_ready`` is low behind an earlier fill, is lost at ``fab_reset_seen``. ``word_valid`` is cleared, or the entry leaves WAIT with a new tag and the answer is then dropped as an old attempt, and the page is asked for again after the JOIN_ACK. The RTL follows the plan's rule that entries in WAIT go to RETRY at a fabric reset, so only a check written from the notes fails.", minor, "None in the RTL. The notes and *Unit interfaces* say a fill taken by the miss table, and *Resets at the ports* says that a FILL not yet taken by the miss table at a fabric reset is lost and its MISS is sent again.", "``+test=reset_fab`` with a FILL held in the answer register by a waiting fill when the reset is seen, checking one more MISS with a new tag and no cache write from the lost FILL.", "Fixed in the documents. ``fill_lost_in_fabric_reset`` passes, as it did before"
   34, "*Miss path* bounds the reuse of an attempt tag only by the timeout, but a shootdown recall restarts the timer and is not counted. Entry 0 sends MISS tag 0 for page P and the agent holds its answer. Fifteen SHOOTDOWNs in scope each recall the entry in WAIT (tags 1 to 15), tag 15 is answered with FILL OK, and the entry is freed with its tag back at 0 and allocated to page Q. The held FILL for tag 0, sent after the last SHOOTDOWN with the current epoch, matches, and Q is completed and cached with the physical page of P. No timeout expired, so the stated condition is met. The condition itself (a timeout longer than the time in which the agent answers 15 later MISS messages) gives an agent model no bound that it can keep.", minor, "An agent rule in *Fabric messages* that rules out an answer after its tag has returned, covering recalls as well as timeouts, for example that a MISS is answered before the agent sends its next SHOOTDOWN and within a stated number of clk_core cycles below 15 timeouts. Minor because only an agent that answers across 15 shootdowns reaches it.", "The message model with recalls by shootdown and an agent that may hold an answer. ``+test=retry`` with an agent that holds one answer across 16 MISSes of its entry.", "Fixed in the documents. The named tests were not run"
   35, "*Fabric messages* and *Where requests meet* give each message the node id in force when it is written to the transmit FIFO. The fabric engine puts ``node_id`` into ``tx_data`` when it loads the word, and a word can wait there while the agent holds ``fab_tx_ready`` low with the FIFO full. A CONTROL write that completes in that time leaves the waiting MISS with the old node id, although it is written to the FIFO after the write.", minor, "None in the RTL. *Fabric messages* gives each message the node id in force when the block takes it for sending, and says that after a CONTROL write one message waiting for room in a full transmit FIFO can still carry the old value. *Where requests meet* gives the timeout alone. An answer sent to the old node id is lost, and the MISS is sent again after its timeout.", "``+test=backpressure`` with a CONTROL write while a MISS waits behind a full transmit FIFO, checking the node of that MISS.", "Fixed in the documents. The named test was not run."
   36, "*Fabric messages* says that after a SHOOTDOWN the block reads no word until its SHOOTDOWN_ACK is written to the transmit FIFO. ``shootdown_busy`` falls when the acknowledge is loaded into ``tx_data``, so with the FIFO full the block reads and applies the words behind the SHOOTDOWN (a FILL, whose translation can leave on a translated port) while its SHOOTDOWN_ACK still waits.", minor, "None in the RTL. *Fabric messages*, *Boleite-RTU specification* (section *Fabric protocol and shootdown*) and rule 9 of *Protocol models* say that the block reads on once it has applied the SHOOTDOWN and its SHOOTDOWN_ACK is the next word to be written, so that with the FIFO full the words behind it can be read and applied first. A FILL sent after the SHOOTDOWN carries a current translation, and the acknowledges leave in order.", "``+test=backpressure`` with the transmit FIFO full, a SHOOTDOWN and a FILL behind it, checking that the FILL's translation can leave before the SHOOTDOWN_ACK is on ``fab_tx`` and that a second SHOOTDOWN holds the words behind it.", "Fixed in the documents. The named test was not run."
