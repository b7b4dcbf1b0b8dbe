Function checks
===============

The sign-off command's function checks on commit 7d72307 (top) failed in two places::

    fail clock/scan_clk: period_ns is 10.0; no run toggled it (null says so)
    fail all: 80 % (at least 85), 24 of 30 caught

The survivors were a counter sum with several engines in one cycle, round-robin order in the completion merge and
in an engine's pending reads, an address bit of one tag SRAM, the scan clock mux, and the stale-line index. The
bench gained exact counter totals, fairness checks, an aliasing case of two lines, a stale-line case, and a
capture phase on scan_clk at 10 ns, each seen to fail on its mutant planted by hand. The next draw passed.
The partition's draw passed from the start (30 of 30 and 19 of 20 in control logic on its first run).
Coverage passed at both levels (partition lines 100%, branches 99.5%).

On the mended RTL and its new cases (commits d034b80 and 0cce698), ``make ci-function-engine`` and
``ci-function-top`` passed at both levels: mutants 30 of 30 and 20 of 20 in control logic at each (25 drawn at the
top and 13 in the partition set aside by rule and redrawn), lines 100% and branches 99.5% (partition) and 99.7%
(top); the one branch not reached at either level is ``rtl/engine/step_decide.v:328``. No mutant survived either
draw, although the engines' invalidate-only logic is constant in the top's runs since the top holds
``disp_invalidate`` low.
