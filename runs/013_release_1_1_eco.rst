Run 013: release 1.1, the held settings as an ECO
=================================================

Release 1.0 let a write of ``BATCHES`` or a shift register between an
accepted start and the core's copy reach the run. The ``settings`` run of
the bench (``eco/bench.patch``) shows it on the release 1.0 RTL with the
patched bench (``make eco-bench-release``)::

    231.694 ns: busy rose 3 clk cycles after clk was released (start window)
    29966.938 ns: result beat 0 (batch 0 plane 0 row 0 pixels 0-7): got f0e5fafb1d091b0b expected 010b485037d7d9fa
    29971.936 ns: 8 result beats differ from tests/cases/apb.hex
    BENCH FAIL 8 result beats differ from tests/cases/apb.hex

That is the first window, opened with ``clk`` held. A copy of the run that
skipped it and went on to the ``launch`` wait, where ``BATCHES`` is written
to 0 last, stopped with ``BENCH FAIL watchdog: no stream or APB transfer for
50000 clk cycles (0 of 4096 result beats)``, the run that never ends. The
widened premise proof fails on the release 1.0 RTL in a 44-step trace
(``batches_at_take``, ``settings_held``): START accepted with ``BATCHES`` at
1, ``BATCHES`` written to 0 two APB edges later, and the core copies 0.

The fix (``eco/rtl.patch``) adds 38 flip-flops ``held_*`` to ``apb_regs``,
loaded on an accepted start, and the core copies them in place of the
registers. On the patched copy the ``settings`` run passes in 1.0 s, every
other run passes as before, and ``make eco-premise-proof`` proves the
settings properties and the premise (handshake 11 s, settings 64 s,
induction 9 min).

Netlist patch
-------------

The ECO stage starts from the release 1.0 final database, which the flow
rebuilt with run 011's final DEF MD5 (``make check-release-layout``).

- A plain synthesis of the changed RTL rebuilt logic in units that the
  change does not touch (a lane's cells went from 2,810 to 2,800). The patch
  built from it passed every check but ``equiv``, which left one register of
  an unchanged lane undecided (``gen_lane[1].u_mix_lane.low_ri[9]``, 29 of
  30 checks). A patience of 8 did not change that. Synthesis now follows the
  choices of the release build, which builds 254 of 259 operators as before,
  and ``equiv`` proves every register.
- The first patch copied logic whose RTL did not change: a decode of the
  core's take with a fanout of 38 (-121 ps of setup before repair) and then
  a copy of the core reset's test-mode select, with 136 cells and 162
  rewired pins. The generator now mends a copy select by reading the held
  register where the released one was read: 124 cells and 73 rewired pins,
  and setup is met before any repair.
- New cell names kept their brackets unescaped, and the sign-off found 117
  nets of them without parasitics. They are escaped now, as the released
  names are.
- With every new flip-flop on the nearest leaf, 38 sinks went onto the leaf
  that clocks two chain heads, and the scan-input hold at those heads fell
  to -5.2 ps at SS in shift mode. A leaf now takes new sinks up to 24 pins,
  and the leaves of chain heads take none.
- Port nets pulled the new flip-flops to the ``apb_pclk`` pin, 100 um from
  their selects. They are no longer counted, and the flip-flops stand at x
  25 to 31 um beside their selects (DR-19).

Results
-------

The patch stage, the flow's two ECO passes and the final stage took 60 s
on four threads::

    patch: 124 cells added, 0 removed, 73 released pins connected anew
    patch: routed, setup WNS 11.9 ps, TNS 0.0 ps at the slow corner
    eco: shift, before, hold WNS -27.6 ps, TNS -628.1 ps at the fast corner
    eco: shift, 298 crossing delay buffers after 9 rounds
    eco: shift, after, hold WNS 13.3 ps, TNS 0.0 ps at the fast corner
    final: 0 router DRC violations

The functional pass found nothing to repair. The held flip-flops stand
beside the copy selects, so the new crossings from ``apb_pclk`` to ``clk``
had little wire delay, and the shift pass gave them 298 delay buffers, about
8 a flip-flop. After routing they have at least 41.0 ps of hold at FF.

``signoff run signoff/fno_tile_eco.toml --record`` on this layout::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  slack        42 of 42 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    figures: bench_plane_cycles=768 synth_cells=73493 die_area_um2=59550 core_area_um2=57430
      cell_area_um2=13507 wire_length_um=6.7909e+05 power_mw=140.48 period_ns=0.714
      setup_slack_ns=0.008708 hold_slack_ns=0.007462 timed_endpoints=68758 exceptions=13
    SIGNOFF PASS fno_tile: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` kept ports, pins, pin order, outline and placement against the
release 1.0 final DEF. Its figures:

==============  =====
Figure          Value
==============  =====
cells_added     422
cells_removed   0
cells_resized   0
cells_moved     0
nets_rerouted   496
==============  =====

The 422 cells are the patch's 124 and the shift pass's 298 delay buffers.
The mutant draw put two mutants in the changed logic (``start_accept``
stuck at 1 in the loads of ``held_fwd_col_shift`` and ``held_out_shift``),
and the ``settings`` run caught both.

===================  ==============  ==============
Figure               Run 011 (1.0)   Run 013 (1.1)
===================  ==============  ==============
setup at SS          +8.9 ps         +8.7 ps
hold at FF           +7.9 ps         +7.5 ps
placed cells         86,611          87,033
cell area            13,464 um2      13,507 um2
wire length          677,579 um      679,086 um
power at TT          140.46 mW       140.48 mW
drop VDD / VSS       1.78% / 2.29%   1.78% / 2.29%
coverage             99.85 / 99.64   100 / 99.82
mutants              29/30, 20/20    29/30, 20/20
longest scan chain   983             1,020
===================  ==============  ==============

The checks of our own on the same layout passed: floorplan and pins (now on
the routed layout, 29 s), loop report (SS add +96.5, control +26.2, gate
+294.0, broadcast +15.7, stall +238.4 ps; FF +37.2 ps worst), clock report
(insertion 352.2 ps at SS and 214.9 ps at FF, skew 20.4 and 16.4 ps, SRAM
lead 102.0 and 55.7 ps), SLVT 21.81% of 87,049 cells, scan flush through 16
chains of 982 to 1,020 flip-flops (15,751), the four-state reset check on
the routed netlist, and the views check. The loop and clock figures differ
from run 011's because the reports now extract with the via resistances, as
the sign-off does, and the unchanged lanes read the same under both setups.
The project's equivalence check proves the ECO'd netlist and the
resynthesized netlist equal to the patched RTL (30 s and 22 s).

Not checked: no liveness proof that every run ends, the unit benches ran on
the release 1.0 RTL, and the flow does not hold the new crossings to 40 ps
after routing (measured here, DR-21).
