Release 1.2 metal-only ECO on the routed layout of release 1.1
==============================================================

The refusal of writes to the read-only registers was made on the routed, filled database
of release 1.1 (``build/eco/flow/11_final.odb``) with the spare cells that release 1.0
placed, and with metal alone. ``eco/cone.py`` finds the changed registers against the
routed netlist of 1.1 as it did for 1.1: the bus state's low bit (``u_config.state_q[0]``)
and ``u_config.hresp_q``. The scripts in ``eco/1.2`` then map the change onto spare cells,
choose them, rewire the database, and route the changed nets in a scratch session from
the DEF in which every other net is special, with its wires as special wires. The changed
nets' wiring is spliced into the rewired DEF, which is read back for extraction, reports
and the GDS. No cell is added, removed, resized or moved, and the filler cells stay.

Tries
-----

The tries ran from the working tree between commits ``9252062`` and ``1e7c8d8``, each
through routing and the final reports (about 4 minutes), and only the last was
committed. Timing is the flow's own at SS after extraction. In 1.1 the same report gave
clk_core +8.3, clk_fab +44.1 and crossings (``path delay``) +50.5 ps.

=====  ==============================  ======  ======  ========  ========  =========  =====================
Try    Change                          Spares  Groups  clk_core  clk_fab   Crossings  Layers of the changed
                                                       (ps)      (ps)      (ps)       nets before the ECO
=====  ==============================  ======  ======  ========  ========  =========  =====================
1      whole new cones copied, mapped  27      8       +8.2      -56.7     +8.4       up to M6
       onto the spare types
2      as 1, register pins moved,      29      8       +8.0      -82.5     -7.1       up to M6
       mapping timed from the 1.1
       arrivals
3      one net driven anew (point)     10      3       +8.2      +44.1     +0.3       up to M6
4      reuse only of nets below M5     17      6       +7.9      -307.2    -27.7      M1 to M4
       with 100 ps of slack
5      as 4 at 50 ps                   10      5       +8.0      -132.6    -7.0       M1 to M4
6      spares standing in for other    10      3       +8.1      -93.8     +15.4      M1 to M4
       types through tied inputs
7      choice of spares weighted by    10      2       +8.0      -5.1      -1.2       M1 to M4
       late arrivals
8      as 7 at 80 ps                   17      7       +8.1      -328.7    -29.8      M1 to M4
9      leaves the point does not need  5       2       +8.1      +44.1     +13.9      M1 to M4
       tied off, 50 ps
10     as 9 at 90 ps                   7       2       +8.2      +44.1     +33.3      M1 to M4
=====  ==============================  ======  ======  ========  ========  =========  =====================

Try 1 copied the new cones of both registers from the patched synthesis as 1.1 did (17
gates, 24 reused nets) and mapped them onto the spare types, 27 spares in 8 groups. The
plan never moved the register pins, because the mapped netlist drove its output ports
directly and the script looked only for assignments, so the timing was that of the old
logic with 24 nets loaded. Every reused net gained one or more pins 10 to 35 um away and
was routed again on M2 to M4, and the port path of ``ahb_htrans`` through the address-phase
AND lost 100 ps::

   ahb_htrans[1] -> _085454_/Y (AND3x1, 19.7 fF, 252 ps slew) -> u_config.size_q[1]   -56.7 (VIOLATED)

Try 2 moved the pins and timed the mapping against the arrivals and required times of
the 1.1 layout (``eco/1.2/arrivals.tcl``, less 200 ps for the wires). The new path ran
through six spare gates in groups 22 um apart, and the reused nets were slower still: the
inverter of the fabric reset went from 440 to 627 ps with 23.3 fF on it.

Try 3 searched for one net of the old cone whose loads lead only to the changed
registers and which, driven by some net of the patched synthesis, gives the patched
registers under the patterns (``eco/1.2/rectify.py``). The deepest such net needed 4
copied gates and moved 2 pins, and timing met. But that net and one reused net had wires
on M5 and M6, which would have been lost with their old wiring, so the masks from V4 up
would have changed. From try 4 on, a net is reused only if its wires keep below M5, and
the point must keep below M5 too.

Tries 4 to 8 sought the threshold of slack at which a reused net may gain a pin. A high
threshold left no decoded address net to reuse, so the cone was rebuilt from the address
registers and weak inverters (``INVxp33``) through up to seven spare levels. A low one
loaded decodes on the crossing paths, which had 50 ps. The cells of one spare group are
one of each type, so a cone of five NAND2 needed five groups; in try 6 an AOI21 with B
low, an OAI21 with A2 low and an AOI22 or OAI22 with one pair low stand for a NAND2,
and an OAI22 with B2 low for an OAI21, which brought the cone into three groups. In try 7
the gates on late paths choose first and their nets weigh more, which brought it into
two groups next to the registers. What was left was the late leaf ``_105921_``: the spare
gate that read the address registers directly loaded them, and the path through them to
that leaf lost 68 ps::

   u_config.address_q[6] -> _105921_/Y (OR5x1, 687 ps, 619 in 1.1) -> spare_4_aoi21x1 -> spare_4_aoi22x1
       -> eco__111944_ -> u_config.state_q[0]/D                                               -5.1 (VIOLATED)

Try 9 ties off each leaf of the copied cone that the point does not need where the
rest of the logic decides the registers anyway, the latest leaves first (7 leaves at 50 ps,
the address bits among them, since the legal-address term of the old logic already
refuses every misaligned address and every address above 0x03C). Try 10 raises the threshold to 90 ps, which keeps the
decode on the crossing paths free of new pins.

Result
------

Try 10 is the ECO layout of commit ``1e7c8d8``. The plan drives the C input of the AO221
``eco__111944_`` anew, in place of the layout net ``_048002_``, from the patched
synthesis's net ``_049891_`` (a copied cone of 14 gates reading 9 layout nets, 11 leaves
tied off), mapped onto 7 spare cells in groups 3 and 4, the two nearest the configuration
unit. One pin moves. ``_048002_`` is the output of the OR5 ``_105921_``, and the new cone
reads it as one of its 9 nets, so the change takes the form of the old term combined
with the read-only decode. No gate of the old logic loses its loads, and the list of
unloaded gates that the rewiring writes (``build/eco12/flow/eco12_unloaded.txt``) is
empty. Inputs of the used spares that the change does not use stay on their group's
tie-low net.

==============================================  ===================================
Figure                                          ECO layout of ``1e7c8d8``
==============================================  ===================================
Spares used                                     7 of 664 logic spares in groups 3 and
                                                4: 2 AOI21 (one as an inverter, A1
                                                and A2 low), 1 AOI22, 1 INV, 2 NOR2,
                                                1 OAI21
Nets rerouted                                   18 (7 new, the 9 that the cone reads,
                                                and the tie nets of groups 3 and 4)
Router                                          0 violations, global-route overflow of
                                                1 track on 1 edge; 244 um of wire on
                                                M2 to M4
New paths, flow timing at SS                    +61.5 ps (state_q[0]), +66.0 ps (hresp_q)
Flow timing at SS, before and after             clk_core +8.3 / +8.2, clk_fab +44.1 /
                                                +44.1, crossings +50.5 / +33.3 ps
Hold, flow timing at FF                         clk_core +5.2 / +5.2, clk_fab +11.0 / +11.0
Layers that differ from 1.1 (GDS)               M2, V1, V2, M3, V3, M4; base layers
                                                and V4 up equal
Equivalence with the patched RTL                RTL, gating and layout jobs EQUIVALENT
==============================================  ===================================

The crossing path that lost most is ``u_config.address_q[5]`` to
``u_config.tx_parity_count_q[21]`` (640 ps maximum delay), from +52.7 to +33.3 ps, through
the reused AND4 ``eco__091761_``. The tie-offs rest on random patterns, so the proof
carries them: ``make spare-equivalence`` proves the patched RTL equal to the ECO's routed
netlist.

Not run here: the mutant, coverage and gate-level runs outside the sign-off command, and
a second choice of point; the candidates nearer the registers had wires on M5.
