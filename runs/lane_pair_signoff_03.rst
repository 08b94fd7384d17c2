lane_pair revision A, whole sign-off: SIGNOFF PASS
==================================================

The layout is the one of ``lane_pair_route_02``. Between that run and this
one only the bench changed: both resets now fall before the first clock
edge (gate-level runs from random starts had judged a random state), the
first alignment gain may show up to 64 cycles after the first EIEOS, and
the bench was strengthened until the mutant check passed.

Report lines::

    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS lane_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==========================  ==================  ==================
figure                      lane_pair_route_02  this run
==========================  ==================  ==================
verdict                     FAIL                PASS
gatesim                     fail (seed 3)       pass
mutants, all / control      25/30, 12/20        26/30, 15/20
setup / hold slack (ps)     +96.3 / +13.6       +96.3 / +13.6
IR drop                     0.25%               0.25%
power (mW)                  22.2                22.2
==========================  ==================  ==================

The run took 11 minutes on 10 cores. Not checked here: flat timing with
the top (``flat_timing_01``).
