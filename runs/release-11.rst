Release-11, the first layout of the two-cell design
===================================================

``make release JD_THREADS=4 SIGNOFF_JOBS=8`` ran on 2026-12-23 in a clean
clone of commit 5b9d0c9. The RTL is the one frozen for release 1.3 at
17c8de4 (ROT_CELLS = 2, the replay schedule), on the outline that 5b9d0c9
derived for it. That outline has 711 rows and a die of 2,412.24 x 1,967.56
um (4.746 mm2), and its factor channel is widened to 100 um at the expense
of the wide channel, now 80 um. The run was stopped after sign-off and the floorplan check, both of
which had failed.

The build folder of this run no longer exists, and none of its report lines
were kept in the repository. The figures below are the ones written down at
the time in ``runs/runs.csv``, the README and the messages of commits
0178642 and f5b43fb. The rest of the reports are no longer available.

What failed
-----------

Sign-off gave SIGNOFF FAIL with 28 checks passed and one failed. DRC (0
markers), LVS, timing at every corner, the bench, coverage, mutants and the
RTL comparison passed. The IR check failed because the ``[power]`` feed
points in ``signoff/jd.toml`` still named the met5 straps of release 1.2's
769-row outline, so it found no wire under them and gave no drop. Release-8
failed in the same way (``runs/release-8.rst``). The feed points are written
by ``scripts/supply_sources.py`` from a layout's ``2_pdn.def``, and nothing
writes them again when the outline moves.

The floorplan check then rejected the north macro row. The check requires
each north macro to lie within a halo (10 um) of the north core edge, and
the row stood 10.5 um from it. The starting utilization, 48.3% by the check,
was within its two points.

The fix
-------

Commit 0178642 takes the core to 713 rows (die 2,412.24 x 1,973.00 um,
4.759 mm2). 712 rows leave the north macro row off the 6.9 um rule
(``doc/floorplan.rst``, Vertical placement), and 713 is the next height at
which it meets the rule within its halo. Commit f5b43fb writes the feed
points again with ``scripts/supply_sources.py`` from the ``2_pdn.def`` of
the 713-row outline. Both were tried on trial tr (``runs/tr.rst``).

=================================  ==========================  ==========================
figure                             release-10 (1.2, R = 3)     release-11 (R = 2)
=================================  ==========================  ==========================
rows, die                          769, 2,412.24 x             711, 2,412.24 x
                                   2,125.32 um                 1,967.56 um
synthesized cells                  67,804                      55,096
clk_core setup / hold, sign-off    +1.806 / +0.128 ns          +1.418 / +0.118 ns
power at tt, workload run          158.4 mW                    143.9 mW
last chip to last symbol           43,356 cycles               44,679 cycles
global route overflow              3,042 edges, 4,695 tracks   6,825 edges, 9,037 tracks
DRC markers                        0                           0
IR drop                            0.57% VDD, 0.58% VSS        failed, no figure
floorplan check                    pass, 47.5%                 north macro row
                                                               rejected, 48.3%
sign-off                           PASS, 29 checks             FAIL, 28 passed
=================================  ==========================  ==========================

The overflow is counted against the adjusted capacity. On both runs no
gcell edge was over its full capacity, and detailed routing ended with no
violation.

Not run
-------

The run stopped before the correlation of the global-route estimates with
extraction, the stage margins, the equivalence of the ECO netlist with the
RTL, the scan shift, the four-state reset check, the hand-off views and
sign-off's release bars. The RC fit and the stage margins therefore have no
figure on a two-cell layout yet, and ``runs/signoff.csv`` still holds the
figures of release-10.
