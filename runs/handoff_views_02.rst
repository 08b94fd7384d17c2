Hand-off views of release 1.0, read back
========================================

``make handoff`` and ``make handoff-readback`` ran on the build of
``release_1_0`` in the same checkout, after ``make signoff``. Revision A's
folder was made while the top sign-offs ran, and revision B's after the
GDS XORs, which ``make signoff`` had already run, so make was told not to
run them again (``-o xor-lane_pair-revb -o xor-lphy_top-revb``). The frozen
results come from the sign-off runs of ``release_1_0``.

Before the read-back could pass on pins, the pin read-back had to learn that
a LEF pin may hold metal that touches its GDS pin shape. The views now move a
via's enclosure that touches a pin into that pin (``lphy_top_hold_01``,
routing), and the first read-back of ``lane_pair``'s abstract reported it::

    readback_pins: pin shape on 50/251 differs at (10.32,0.24;10.344,0.275) (LEF only)
    readback_pins: pin pipe_tx_data[37]: LEF label at 10.332,0.2575 lies on no GDS shape of its net

The script now counts GDS metal of the pin's layer that touches the pin shape
as part of the pin. Its bad-input case, a LEF pin moved by one track, still
fails.

Results
-------

======================================  ==========================  ==========================
part                                    revision A                  revision B
======================================  ==========================  ==========================
LEF against GDS pins, ``lane_pair``     pass, 635 pins              pass, 635 pins
LEF against GDS pins, ``lphy_top``      pass, 4,241 pins            pass, 4,241 pins
netlists in the 12 bench runs           12 of 12 pass               12 of 12 pass
top's SS Liberty against flat timing    fail, 2,228 figures beyond  fail, 2,228 figures beyond
                                        5 ps                        5 ps
======================================  ==========================  ==========================

The timing part, revision A::

    readback_compare: revA lphy_top SS: early: 2133 ports, 1037 within 5 ps, model minus flat from -8.8 to +135.9 ps
    readback_compare: revA lphy_top SS: hold: 2100 ports, 2083 within 5 ps, model minus flat from -18.5 to +1.6 ps
    readback_compare: revA lphy_top SS: late: 2133 ports, 1036 within 5 ps, model minus flat from -9.4 to +147.3 ps
    readback_compare: revA lphy_top SS: setup: 2100 ports, 2082 within 5 ps, model minus flat from -0.1 to +20.8 ps
    readback_compare: revA lphy_top SS: 2228 differences beyond 5 ps FAIL

Against hierarchical timing, with the partitions' Liberty in place of their
netlists, the PIPE transmit outputs come out 10.1 ps early (earliest) and
13.4 ps early (latest) in the top's view, and every figure of the top's own
registers agrees within 5 ps on the setup and hold side. The largest
differences against flat timing are on the scan outputs (up to 147 ps),
where flat timing leaves the wire unannotated at the partition edge, as in
``handoff_views_01``. Neither cause was mended for this release, and the
integration notes tell the chip to allow 40 ps more on the PIPE transmit
arcs.

``make handoff-readback-selftest`` on the same build::

    case moved_pin: fails, as it must
    case slow_arc: fails, as it must
    case revision: fails, as it must
    case frozen_stale: fails, as it must

Not checked
-----------

- The TT and FF Liberty files, shift mode and the SDCs.
- The netlists from random start states. The read-back runs them from X
  only, where the sign-off's gate-level check also starts them at random.
