lane_pair sign-off after the receive recovery changes
=====================================================

The partition was built again from the RTL after two changes of its own:
every SKP_END carries the transmit width code in byte 7, which ``lane_tx``
sends and ``lane_rx`` recognises, and ``lane_rd`` drops a SKP word only where
the word read in its place is a SKP or the SKP_END. Its core was then sized
for the 24% of cell growth that the layouts show, which makes the die
47.952 x 97.2 um and the final utilization 52.0% (53.1% at the old height).
Both revisions were signed off with ``--record``, which wrote their figures
to ``runs/signoff.csv``. Revision B is the same four AO21 spares as before,
placed again by the ECO script on the new revision A database.

Report lines::

    lane_pair       SIGNOFF PASS lane_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    lane_pair_revb  SIGNOFF PASS lane_pair_revb: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
    lane_pair_revb  XOR PASS build/revb/lane_pair/final.gds against build/lane_pair/final.gds

==========================  ========================  =============  =============
figure                      ``lane_pair_signoff_03``  revision A     revision B
==========================  ========================  =============  =============
setup / hold slack (ps)     +96.3 / +13.6             +66.7 / +16.3  +66.7 / +16.3
IR drop                     0.25%                     0.25%          0.25%
power (mW)                  22.2                      22.21          22.21
cells at synthesis          9,193                     9,273          9,265
mutants, all / control      26/30, 15/20              28/30, 16/20   27/30, 16/20
coverage, lines / branches  not recorded              100% / 99.0%   100% / 99.0%
==========================  ========================  =============  =============

Flat timing of both levels, which reads hold inside a partition a few
picoseconds worse than the partition alone, passes at +7.1 ps at FF
(``lphy_top_route_02``).
