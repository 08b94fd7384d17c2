The partition's minimum for scan_en, from the top's distribution
================================================================

Release 1.3 timed ``scan_en`` as a signal in shift mode (``scan_enable_01``).
The partition alone then missed hold by 0.4 ps at SS and TT at
``spare_4_flop_clk_rx/SE`` (revision B 0.3 ps), with the plan's minimum input
delay of 0 at the partition's pin, and both partitions and the three tops
were SIGNOFF OPEN on it (``release_1_3``). This run settles where that minimum
comes from. All figures below were made on release 1.3's layouts (the build
of ``release_1_3``, commit ``3496caa``), whose RTL and layouts are also those
of release 1.2.

The budget
----------

The plan gave 0 at both levels, because the test controller's register may
stand next to the block. That holds at the top's pin. A partition's pin is
driven only through the top's distribution of ``scan_en``, and the plan's
maximum at that pin (5,000 ps) already counts the top's 3,000 ps of it. The
minimum did not count the top's share. Douala-LPHY design review, row 27,
keeps the finding.

Flat timing (``scripts/flat_timing.tcl``, commit ``edb1f29``) now measures,
for each partition and each clock, how long after the mean clock arrival of
that partition's registers ``scan_en`` reaches the pin's loads inside the
partition, at the earliest. That is the same reference that the partition's
own input delay counts from. Shift mode, revision A, ps:

======  =================  ===============  ==================
corner  ``clk_core``       ``clk_rx``       earliest partition
======  =================  ===============  ==================
SS      109.6              125.6            ``u_pair5``
TT      83.6               95.5             ``u_pair5``
FF      67.2               78.0             ``u_pair5``
======  =================  ===============  ==================

The partition's minimum is now 30 ps against both clocks, in its shift SDC
and in the port budget of both partition configurations: 30 ps of the
67.2 ps at FF, which leaves 37 ps to later changes of the top. Flat timing
fails when ``scan_en`` reaches a partition sooner than the minimum that the
partition's shift SDC sets. The sign-off does not judge whether the levels'
budgets match, so this is the project's own check.

The check on a bad input
------------------------

With the partition's minimum raised to 500 ps in a copy of its shift SDC,
flat timing at FF fails as it must::

    flat_timing: shift FF scan_en reaches the partitions 67.2 ps after their mean clk_core arrival at the earliest (u_pair5), against a minimum of 500 ps
    flat_timing: scan_en reaches u_pair5 sooner than the partition's minimum input delay against clk_core
    flat_timing: shift FF scan_en reaches the partitions 78.0 ps after their mean clk_rx arrival at the earliest (u_pair5), against a minimum of 500 ps
    flat_timing: scan_en reaches u_pair5 sooner than the partition's minimum input delay against clk_rx
    flat_timing: shift FF FAIL

The own-check self-test keeps this as case ``flat_scan_enable_early``.

The partition with the new minimum
----------------------------------

``signoff run signoff/lane_pair.toml --only timing`` on the same layouts,
and the same for ``lane_pair_revb``, each with its own output folder: every
timing check passed on both (SIGNOFF PARTIAL, as ``--only`` leaves the rest
out). The first try failed the ``sdc`` check, because the configuration's
port budget for ``scan_*`` still said a minimum of at most 0::

    fail input_delay/shift: scan_en: [0.03, 5] ns against the mean clock arrival at SS (min at most 0, max at least 5)

Both configurations now give ``scan_en`` its own shift-mode budget of
[0.03, 5.0] ns ahead of the ``scan_*`` entry. ``scan_en`` to SE, from
``make endpoint-classes`` on those runs, setup / hold in ps:

=============  ==================  ==================
partition      SS                  FF
=============  ==================  ==================
revision A     +4,175.5 / +29.6    +4,539.0 / +31.4
revision B     +4,176.4 / +29.7    +4,539.4 / +31.4
=============  ==================  ==================

The worst is still ``spare_4_flop_clk_rx/SE``, 30 ps better than with a
minimum of 0. The layouts do not change, and the release runs again from a
clean checkout (``release_1_3_2``).

In the release run (``release_1_3_2``) the own-check self-test's case
``flat_scan_enable_early`` failed as it must on the release build, and both
partitions were signed off with this minimum.
