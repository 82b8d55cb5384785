Make signoff 6: release 1.1 with the view corners check
=======================================================

``make signoff`` ran from a fresh clone of commit ``90578c3`` with an empty build folder, on eight threads, beside CI on four. The commit adds the view corners check and its bad case to the run (three steps) and changes no source of a layout. All 25 steps passed, in 68 minutes (4,051 s, the sum of the steps' wall times).

The layouts are those of make-signoff-4 and make-signoff-5: the ECO partition's DEF has sha256 ``0f8b776c63568a44...``, and the top's files equal the release files (``cluster_unchanged``). The figures equal make-signoff-5's:

- ``signoff_partition`` (464 s): SIGNOFF PASS prs_partition-state_limit, 30 checks; setup +2.9 ps at SS, hold +9.7 ps at FF, 37.15 mW.
- ``signoff_cluster`` (1,326 s): SIGNOFF OPEN prs_cluster-state_limit, 30 checks pass, frozen open (tool, as in ``signoff/pending``); setup +9.2 ps, hold +6.7 ps, 252.26 mW.
- ``flat_timing`` met in both modes at SS and FF; ``flat_skew`` 64.7 ps at SS and 57.2 ps at FF, the top's mean -4.5 and -2.5 ps; ``flat_ir`` 2.134% VDD and 2.172% VSS; ``hot_spots`` worst 1.90 (estimates); scan shift, BIST, four-state, floorplan, targets, reconcile, maps and virus pass.
- ``partition_view_corners``, ``cluster_view_corners``: met (fast over slow 0.492 to 0.591 and 0.499 to 0.582); ``view_corners_case``: the fast view made from the slow one fails as it must.

The release bars, the DRC seeds and the bad-input targets were not run on this build: its layout files are those of make-signoff-5, where they ran (``make-signoff-5.rst``).
