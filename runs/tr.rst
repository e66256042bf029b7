Trial tr, the 713-row outline
=============================

Trial tr tried the two fixes that followed run release-11
(``runs/release-11.rst``) before a full release run. It is the layout of
commit f5b43fb, which has the 713-row outline of 0178642 (die 2,412.24 x
1,973.00 um, 4.759 mm2) and the IR feed points that
``scripts/supply_sources.py`` wrote from that outline's ``2_pdn.def``. The flow ran through ``make eco``, and the
layout was judged by the floorplan check and by sign-off's size, grid,
placement, macros, power and ir checks. CI run ci18 ran beside its
sign-off.

The build folder of this trial no longer exists, and none of its report
lines were kept in the repository. The figures below are the ones written
down at the time in ``runs/runs.csv`` and the README. The rest of the
reports are no longer available.

Results
-------

All six sign-off checks passed. The IR check found a wire under every feed
point and gave 0.65% on VDD and 0.61% on VSS, against 3% a rail, with
143.6 mW at tt. The floorplan check passed in full. The north macro row lies
within its halo of the core edge, and the starting utilization is 47.4%
(0.7612 mm2 of cells over 1.6060 mm2 free).

The flow's own report after the ECO gives setup slack +1.00 ns and hold
slack +0.10 ns. Global routing left 5,922 gcell edges over the adjusted
capacity by 7,716 tracks, none over the full capacity, with the logic band
13.6 um taller than at 711 rows.

=================================  ==========================  ==========================
figure                             release-11 (711 rows)       tr (713 rows)
=================================  ==========================  ==========================
die                                2,412.24 x 1,967.56 um      2,412.24 x 1,973.00 um
logic band                         551.8 um                    565.4 um
north macro row                    10.5 um from the core       within its halo
                                   edge, rejected
starting utilization, check        48.3%                       47.4%
IR drop                            failed, no figure           0.65% VDD, 0.61% VSS
power at tt                        143.9 mW                    143.6 mW
setup / hold slack                 +1.418 / +0.118 ns,         +1.00 / +0.10 ns, the
                                   sign-off                    flow after the ECO
global route overflow              6,825 edges, 9,037 tracks   5,922 edges, 7,716 tracks
=================================  ==========================  ==========================

The overflow is counted against the adjusted capacity, as above.

Not checked
-----------

Only six of sign-off's checks ran. Timing at every corner, the electrical
and clock checks, DRC, LVS, antennas, routing, the bench, coverage, mutants
and the RTL comparison have no figure on the 713-row layout, and its slack is
the flow's, not sign-off's. The router's violation count after the ECO was
not recorded. The correlation with extraction and the stage margins did not
run either. These wait for the release run of release 1.3 on this outline.
