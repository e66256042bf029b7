Runs
====

``runs.csv`` has a row for every run that decided something, failed ones
too. ``wns_ns`` and ``hold_ns`` are the worst setup and hold slack at the
stage reached (the router's own figures, or sign-off's for a signoff row),
``tns_ns`` the total negative setup slack, ``overflow`` the global-route
edges over their real track count (edges over the adjusted capacity are in
the notes), ``drc`` the router's violations, or the DRC deck's markers for a
signoff row, and ``area_um2`` the design area with the SRAMs. An empty field
was not recorded.

Each ``.rst`` beside it is the record of one run or study: what failed,
why, what followed and the figures before and after. ``signoff.csv`` is
written by ``make signoff SIGNOFF_FLAGS=--record`` and holds the main
figures of the run of record, which sign-off's record check compares later
runs against.

``release-11.rst`` is the record of the first release run of the two-cell
design, which failed sign-off on the IR feed points and the floorplan check
on the north macro row, and ``tr.rst`` that of the trial of both fixes on
the 713-row outline. ``release-15.rst`` is the record of the run of record
of release 1.4 and ``v1.4.rst`` its release note (release-14, its first
start, is recorded in ``closure.rst``); ``release-16.rst`` records the same
sign-off repeated at commit ac9e7d3 with pairing case 1e in the extra bench.
``release-13.rst`` is the record of
the run of record of release 1.3 and ``v1.3.rst`` its release note
(release-12, its first start, is recorded in ``closure.rst``), and
``pairing.rst`` that of the pairing runs before and after the drop mend and
the rx reset mend, and of case 1e. ``release-10.rst`` is the
record of the run of record of release 1.2, and ``v1.2.rst`` its release
note. ``release-9.rst`` and ``v1.1.rst`` are those
of release 1.1, and ``release-7.rst`` and ``v1.0.rst`` those of release
1.0. ``area_um2`` of the release-8 and trial9 rows was first written as the
standard-cell area alone and now holds the design area with the SRAMs, as
the other rows do.
