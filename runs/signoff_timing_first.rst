First sign-off timing of the routed design
==========================================

The sign-off command's slack, electrical and clocks checks were run on the routed
database of commit ``99db1fb``, with its own extraction and one session for each mode
and corner (``signoff run signoff/boleite_rtu.toml --only slack,electrical,clocks``).

The functional mode meets setup and hold at every corner. The worst slacks read from
its reports (ns)::

   func SS setup 0.0193  hold 0.0212
   func TT setup 0.1133  hold 0.0120
   func FF setup 0.1501  hold 0.0031

The flow's own report gave +12.4 ps of setup at SS and +6.6 ps of hold at FF, so the
two extractions agree within 7 ps on setup and 4 ps on hold.

The shift mode fails hold, and the ports fail the buffer rule::

   fail hold/shift/FF: -0.053255 ns (at least 0), u_fab_rx.wr_gray_q[5]$_DFF_P_/QN to
        u_fab_rx.u_wr_gray_sync.stage0_q[5]$_DFF_P_/D; 105 of 37626 endpoints miss
   fail output_hold/shift/FF: -0.013279 ns (at least 0), u_fab_tx.data0_q[122]$_DFFE_PP_/QN
        to fab_tx_data[122]; 161 of 440 endpoints miss
   fail port_buffers: 290 ports meet logic with no buffer or pad between

In shift both domains are clocked by scan_clk through their clock muxes. The crossings
between clk_core and clk_fab, whose hold checks the functional mode drops, then become
paths of one clock, launched from the fabric tree (about 80 ps) and captured on the
core tree (about 280 ps), and the reset pins and fabric outputs meet the same skew.
Hold repair ran in the functional mode only. The fix is to repair hold with the shift
mode's constraints loaded as well, and to put a buffer on every port in the flow. The
three items stand in signoff/pending until then.

The clocks check had not finished when this record was written.
