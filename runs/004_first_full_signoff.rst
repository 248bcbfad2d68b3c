Run 004: first full sign-off run
================================

``signoff run signoff/fno_tile.toml`` on the layout of run 003 (commit
``6a326c8``), 21 minutes. The verdict was ``SIGNOFF FAIL``: 26 checks passed,
and three failed.

::

    FAIL  structure    3 of 6 items passed, 41 s
            fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_3, scan_lockup_4
            fail constant_output: 19 constant outputs not listed under [[allow]] ...: apb_prdata[13], ...
            fail unread_input: 21 unread inputs not listed under [[allow]] ...: apb_pstrb[2], apb_pstrb[3], apb_pwdata[13], ...
    FAIL  crossings    1 of 2 items passed, 103 s
            fail unlisted/func: 840 crossings with no [[crossing]] entry: ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for fno_tile: run once with --record, and commit it

Diagnosis and fix
-----------------

- The two latches are the scan lockup latches where a chain passes from APB
  flip-flops to core flip-flops. The constant outputs and unread inputs are
  the APB data bits above bit 12 and the upper write strobes, which no
  register uses. Each is now listed under ``[[allow]]`` with its reason.
- The crossings had no entries yet. The start request, acknowledge and status
  bits are two-flop synchronizers, the settings are held data qualified by
  the start, the core-ready bit follows the core reset, and each reset's
  asynchronous assertion reaches its whole domain (listed as ``other``, which
  the check takes on its reason). With these entries ``structure`` and
  ``crossings`` pass (7 of 7 and 8 of 8).
- The record needs a run with ``--record``, which run 005 is.

Figures of the passing checks
-----------------------------

=========================  ==============================================
Figure                     Value
=========================  ==============================================
setup slack                +11.6 ps (func, SS)
hold slack                 +8.2 ps (func, FF)
clock skew, latency        17.5 ps, 338.8 ps
clock-pin slew (TT)        29.8 ps
placed cells               85,668; utilization 67.5%
power (TT, workload)       140.7 mW, of which 100.1 mW macros (estimate)
static drop                1.95% (13.6 mV), fed over the whole M8 straps
equivalence, RTL           pass; 1,770 of 49,820 points rest on 20,000
                           random cycles (the lanes' partial products)
gate-level bench           20 of 20 runs on both netlists
DRC, LVS, routing          pass (LVS traces metal to pins; no device
                           extraction on ASAP7)
=========================  ==============================================

The drop in this run was fed over the whole M8 straps, which is the tool's
default. The plan feeds it only where the chip's M9 straps cross, so run 005
gives the sources at those crossings.
