Run 010: scan shift timed with both clocks synchronous
======================================================

The shift constraints of run 009 treated ``clk`` and ``apb_pclk`` as
unrelated. They bounded the paths between them to one shift period and took
away their hold check, which also removed the hold check of the lockup-latch
crossings that the chains depend on. The tester drives both clocks from one
timing set, so the ``shift`` constraints now time them as synchronous clocks,
with no exception between them. This run covers the four layouts that it
took to close that, each built in a separate build folder with 4 threads and
judged with ``signoff run signoff/fno_tile.toml --only timing``. The last one
is the layout of commit ``2fe6445``. A review of the change then widened the
crossings' hold margin, which gave the layout of run 011.

Cause and fix
-------------

On run 009's layout, with the sign-off's parasitics, 39 endpoints missed
hold at FF in shift mode, all on paths from ``apb_pclk`` to ``clk``::

    u_tile_ctrl.u_sync_request.meta$_DFF_P_/D           -152.33 (VIOLATED)
    u_tile_ctrl.cfg_fwd_row_shift[2]$_SDFFE_PP0P_/D     -132.08 (VIOLATED)

The ``apb_pclk`` registers were clocked at about 52 ps and the ``clk``
registers at about 226 ps. The fixes, in the order tried:

- **Equal trees (a).** Delay buffers at the root of the ``apb_pclk`` tree
  brought its mean arrival to that of the ``clk`` registers at FF, at the
  tree stage. The flop-to-flop crossings then met hold, but the scan inputs
  of the two chains that start at APB flip-flops missed it: they are
  budgeted against ``clk``, and once routed the ``apb_pclk`` registers came
  7 ps later than the ``clk`` mean at FF and 25 ps later at SS::

      fail hold/shift/SS: -0.079001 ns, scan_in[3] to u_apb_regs.u_sync_acknowledge.q$_DFF_P_/SI
      fail hold/shift/FF: -0.042788 ns, scan_in[4] to u_apb_regs.read_flop[6]$_SDFFE_PP0P_/SI

- **Shift pass of the ECO stage (b).** A second ECO pass with the
  ``shift`` constraints repaired the 8 misses with the resizer's hold
  repair, 79 buffers. That broke the functional mode: there a scan input has
  286 ps of port budget and one core period to an APB flip-flop, and the
  hold buffers took it to 967 ps. Setup missed by 269 ps at SS. Repairing
  every endpoint under the 10 ps margin instead of only the crossings had
  taken 2,851 buffers, so the pass looks only at paths between the clocks.
- **APB clock lead (c).** The ``apb_pclk`` registers now run 55 ps ahead of
  the ``clk`` registers at FF (setting ``apb_lead_fast``), so the scan
  inputs meet hold at the APB flip-flops without delay, and the misses move
  to the paths from ``apb_pclk`` to ``clk``. The resizer fixed them at the
  ``clk`` flip-flops' D pins with 199 buffers, where the synchronous core
  reset also arrives, and the functional mode missed setup on the reset::

      fail setup/func/SS: -0.059777 ns, u_core_reset_sync.held$_DFF_PN0_/QN to u_tile_ctrl.cfg_mix_shift[4]$_SDFFE_PP0P_/D; 24 of 34199 endpoints miss

- **Delay at the launching flip-flop (d).** The shift pass now adds delay
  buffers at the output of each APB flip-flop that launches a miss, one a
  round, until every crossing has the 10 ps margin at FF and SS. It took 8
  rounds and 214 buffers at 39 flip-flops, and 255 nets were routed again
  with no marker. Those outputs reach only the ``clk`` side, which is
  bounded to one core period in the functional mode, and the APB side,
  which has 5 ns. The pass stops the flow if a miss is launched by a port or
  by a ``clk`` register.

- **Wider margin (run 011).** Repaired to 10 ps, the crossings let
  ``apb_pclk`` reach the pin at most 10 ps before ``clk``, less than a
  tester's two channels or the chip's two trees can promise (DR-12 in
  ``doc/design_review.rst``). The shift pass now repairs them to 40 ps
  (``shift_hold_margin``): 324 buffers at the same 39 flip-flops in 11
  rounds, 365 nets routed again, no marker. Paths launched by a port or by
  ``clk`` keep the 10 ps margin, and the pass stops if one misses it. The
  scan inputs at the APB chain heads, at +13.4 ps in the flow's timing, are
  now the limit in the other direction.

Figures
-------

Slack in ps from the sign-off, in the worst mode.

==========================  =======  ======  ======  ======  ======
Figure                      Run 009  (a)     (b)     (c)     (d)
==========================  =======  ======  ======  ======  ======
setup at SS, func           +10.9    +9.3    -269.0  -59.8   +8.7
hold at SS, shift           --       -79.0   +27.7   +26.9   +25.2
hold at FF, shift           -152.3   -42.8   +8.6    +7.7    +7.8
shift hold misses at FF     39       8       0       0       0
==========================  =======  ======  ======  ======  ======

The run 009 column is the new constraints on run 009's layout, timed in a
session of our own with the sign-off's parasitics. Hold at FF in shift mode
of (b) to (d) is a path within ``clk``, the same as in the functional mode.

Not checked here
----------------

OpenROAD's timer passes no rising edge through a clock gate whose test
enable is held at 1, so in shift mode ``make path-report`` leaves the 14,148
endpoints behind the clock gates untimed. The router's timer, which runs the
shift pass, does give those flip-flops a clock there (seen on a lane
accumulator flip-flop). The sign-off times them too, and its slack check
passed on (d).
